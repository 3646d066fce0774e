import pytest

from helpers import one_source, reference_events, decode, compress
from tce.encoder import CreditModel
from tce.records import target, context

# words freed per clk_src cycle with one pop per core cycle
FULL_RATE = 1066 / 1200


def overloaded_targets(count=600):
    # every byte of the address changes, so each target is a 9-byte packet
    records = []
    address = 0x9100_0000_0000_0000
    for _ in range(count):
        address = sum(((address >> (8 * index)) + 1 & 0xFF) << (8 * index) for index in range(8))
        records.append(target(address))
    records.append(context(0x77, gap=100))
    return records


def episode_ends(depth, pop_rate):
    """The credit in bytes (8 x free words) in every cycle in which an episode ends."""
    records = overloaded_targets()
    policy = CreditModel(depth=depth, pop_rate=pop_rate)
    ends = []
    resume = policy.resume

    def watched(encoder, cycle):
        ended = resume(encoder, cycle)
        if ended:
            ends.append(8 * policy.free_words(encoder))
        return ended

    policy.resume = watched
    encoder, words = one_source(records, policy)
    overflows = [value for name, value in encoder.log if name == "overflow"]
    assert len(overflows) >= 3 and len(ends) == len(overflows)
    assert sum(overflows) == sum(1 for name, _ in encoder.log if name == "dropped")

    beats = [beat.data for beat in compress([words]).beats]
    assert decode(beats).source_events(0) == reference_events(records, encoder.log)
    return ends


@pytest.mark.parametrize("depth", [16, 24])
def test_slow_read_ends_at_half_the_depth(depth):
    ends = episode_ends(depth, FULL_RATE / 4)
    assert all(8 * (depth // 2) <= credit < 8 * (depth // 2) + 8 for credit in ends), ends


@pytest.mark.parametrize("depth", [16, 24])
def test_full_read_ends_at_40_bytes(depth):
    ends = episode_ends(depth, FULL_RATE)
    assert all(40 <= credit < 48 for credit in ends), ends


# At depth 8 half the depth is 32 bytes, below the floor of 40, so the floor decides at any read rate.
@pytest.mark.parametrize("pop_rate", [FULL_RATE / 4, FULL_RATE / 2, FULL_RATE], ids=["quarter", "half", "full"])
def test_depth_8_ends_at_40_bytes(pop_rate):
    ends = episode_ends(8, pop_rate)
    assert all(40 <= credit < 48 for credit in ends), ends


# every recovery but the last is followed by an admitted record before the next overflow packet
@pytest.mark.parametrize("depth", [8, 10, 16, 24])
@pytest.mark.parametrize("pop_rate", [FULL_RATE / 4, FULL_RATE / 2, FULL_RATE], ids=["quarter", "half", "full"])
def test_record_after_every_recovery(depth, pop_rate):
    encoder, _ = one_source(overloaded_targets(), CreditModel(depth=depth, pop_rate=pop_rate))
    runs = []
    for name, _ in encoder.log:
        if name == "overflow":
            runs.append(0)
        elif name == "admitted" and runs:
            runs[-1] += 1
    assert len(runs) >= 3 and all(count > 0 for count in runs[:-1]), runs


# A pop rate of 0.75 frees exactly 6 words in every 8 cycles and 0.625 exactly 5.
@pytest.mark.parametrize("pop_rate, mark", [(0.75, 40), (0.625, 64)], ids=["six", "five"])
def test_rate_window_needs_6_of_8(pop_rate, mark):
    ends = episode_ends(16, pop_rate)
    assert all(mark <= credit < mark + 8 for credit in ends), ends
