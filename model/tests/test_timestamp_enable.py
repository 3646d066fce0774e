from dataclasses import replace

import pytest

import make_cases
from helpers import one_source, reference_events
from tce import packets
from tce.encoder import SourceEncoder, AdmitAll, ScheduledDrops, CreditModel, KIND_DATA
from tce.records import (
    Record, Reset, atoms, target, context, timestamp, config, reserved,
    CONFIG, TIMESTAMP, DATA_TYPES, TO_SOURCE, SOURCE_CONTROL, SOURCE_FLUSH_IDLE, TRACE_ENABLE, TIMESTAMP_ENABLE,
    EV_TARGET, EV_TIMESTAMP, EV_OVERFLOW,
)

OFF = config(TO_SOURCE, SOURCE_CONTROL, TRACE_ENABLE)
ON = config(TO_SOURCE, SOURCE_CONTROL, TRACE_ENABLE | TIMESTAMP_ENABLE)


def time_packets(encoder):
    return [packet.data for packet in encoder.packets if packet.data[0] >> 4 in (5, 6)]


def sent_times(encoder):
    return [value for kind, value in encoder.expected_events() if kind == EV_TIMESTAMP]


def logged(encoder, entry):
    return [value for name, value in encoder.log if name == entry]


def idle_for_ignored_timestamps(items):
    """The items with each timestamp that timestamp_enable ignores replaced by an idle cycle, and the idle tail."""
    enabled = True
    result = []
    carry = 0
    for item in items:
        if isinstance(item, Reset):
            enabled = enabled or item.source
            result.append(replace(item, gap=item.gap + carry))
            carry = 0
            continue
        if item.kind == TIMESTAMP and not enabled:
            carry += item.gap + 1
            continue
        if item.kind == CONFIG and item.destination == TO_SOURCE and item.register == SOURCE_CONTROL:
            enabled = bool(item.value & TIMESTAMP_ENABLE)
        result.append(Record(item.data, item.gap + carry))
        carry = 0
    return result, carry


def assert_same_as_idle(items, make_policy, encoder_type=SourceEncoder):
    encoder = encoder_type(make_policy())
    words = encoder.run(items)
    idle_items, tail = idle_for_ignored_timestamps(items)
    idle = SourceEncoder(make_policy())
    idle_words = idle.run(idle_items, tail=64 + tail)
    assert words == idle_words
    assert encoder.expected_events() == idle.expected_events()
    return encoder


def test_reset_value_encodes_timestamps():
    encoder, _ = one_source([timestamp(100), ON, timestamp(130)])
    assert encoder.timestamp_enable == 1
    assert time_packets(encoder) == [packets.timestamp_packet(100, 0, True), bytes([0x51, 30])]


def test_ignored_timestamp_is_not_encoded_or_counted():
    records = [timestamp(100), OFF, timestamp(200), target(0x10), timestamp(300)]
    encoder, _ = one_source(records)
    assert sent_times(encoder) == [100]
    assert logged(encoder, "ignored") == [2, 4]
    assert not logged(encoder, "dropped")


def test_new_value_applies_from_the_next_record():
    records = [timestamp(100), OFF, timestamp(150), ON, timestamp(170)]
    assert all(record.gap == 0 for record in records)
    encoder, _ = one_source(records)
    assert sent_times(encoder) == [100, 170]
    assert time_packets(encoder)[-1] == bytes([0x51, 70])


@pytest.mark.parametrize("value, traced, stamped", [(0, False, False), (1, True, False), (2, False, False),
                                                    (3, True, True), (0xFFFFFFFF, True, True),
                                                    (0xFFFFFFFD, True, False)])
def test_control_value_sets_both_bits(value, traced, stamped):
    records = [timestamp(100), config(TO_SOURCE, SOURCE_CONTROL, value), target(0x40), timestamp(140), ON,
               target(0x80)]
    encoder, _ = one_source(records)
    assert (encoder.expected_events().count((EV_TARGET, 0x40)) == 1) == traced
    assert (140 in sent_times(encoder)) == stamped


def test_delta_after_enable_is_from_the_last_timestamp_sent():
    # one ignored value above and one below the last one sent: either taken as previous would change the packet
    records = [timestamp(1000), OFF, timestamp(5000), timestamp(10), ON, timestamp(1300)]
    encoder, _ = one_source(records)
    assert time_packets(encoder) == [packets.timestamp_packet(1000, 0, True), bytes([0x52, 0x2C, 0x01])]


def test_timestamp_below_the_last_one_sent_is_full_after_enable():
    records = [timestamp(1000), OFF, timestamp(10), ON, timestamp(900)]
    encoder, _ = one_source(records)
    assert time_packets(encoder)[-1] == packets.timestamp_packet(900, 0, True)


def test_full_timestamp_stays_due_after_an_overflow():
    records = [timestamp(1000), OFF, target(0x10), target(0x20), timestamp(1010), target(0x30)]
    records += [timestamp(1020 + index) for index in range(6)] + [ON, timestamp(1100), timestamp(1101)]
    encoder, _ = one_source(records, ScheduledDrops([(3, 6)]))
    assert logged(encoder, "overflow") == [2]
    assert time_packets(encoder)[1:] == [packets.timestamp_packet(1100, 0, True), bytes([0x51, 1])]


@pytest.mark.parametrize("source", [True, False])
def test_full_timestamp_stays_due_after_a_restart(source):
    records = [timestamp(1000), OFF, Reset(gap=20, source=source), timestamp(1010), timestamp(1011), ON,
               timestamp(1100)]
    encoder, _ = one_source(records)
    if source:
        # the source reset sets timestamp_enable again
        assert sent_times(encoder)[-4:] == [1000, 1010, 1011, 1100]
        assert time_packets(encoder)[-3] == packets.timestamp_packet(1010, 0, True)
    else:
        assert sent_times(encoder)[-2:] == [1000, 1100]
        assert time_packets(encoder)[-1] == packets.timestamp_packet(1100, 0, True)


def test_core_reset_keeps_timestamp_enable_and_source_reset_sets_it():
    encoder = SourceEncoder()
    encoder.run([OFF, Reset(gap=10, source=False)], tail=0)
    assert encoder.timestamp_enable == 0
    encoder.run([Reset(gap=10, source=True)], tail=0)
    assert encoder.timestamp_enable == 1


def test_atoms_on_both_sides_share_one_packet():
    records = [atoms(0b11, 2), OFF, timestamp(5), atoms(0b101, 3), timestamp(6), atoms(0b1, 1), target(0x10)]
    encoder, _ = one_source(records)
    atom_packets = [packet.data for packet in encoder.packets if packet.data[0] >> 4 == 1]
    assert atom_packets == [packets.atom_packet([1, 1, 1, 0, 1, 1])]


def test_ignored_timestamp_starts_no_episode():
    # every cycle of the drop window brings an ignored timestamp
    records = [target(0x10), OFF] + [timestamp(200 + index) for index in range(6)] + [target(0x20)]
    encoder, _ = one_source(records, ScheduledDrops([(2, 8)]))
    assert not logged(encoder, "dropped") and not logged(encoder, "overflow")
    assert [value for kind, value in encoder.expected_events() if kind == EV_TARGET] == [0x10, 0x20]


@pytest.mark.parametrize("resume_record, counted", [(timestamp(300), 3), (target(0x50), 4)])
def test_ignored_timestamp_in_an_episode_and_its_last_cycle_is_not_counted(resume_record, counted):
    # records arrive in cycles 0 to 9, and the episode from cycle 3 ends in cycle 8
    records = [OFF, target(0x10), atoms(0b1, 1), target(0x20), timestamp(100), target(0x30),
               timestamp(200), target(0x40), resume_record, target(0x60)]
    encoder, _ = one_source(records, ScheduledDrops([(3, 8)]))
    assert logged(encoder, "overflow") == [counted]
    assert sum(1 for kind, value in encoder.expected_events() if kind == EV_OVERFLOW) == 1
    assert set(logged(encoder, "ignored")) >= {4, 6}
    assert encoder.expected_events() == reference_events(records, encoder.log)


def test_ignored_timestamps_take_no_credit():
    burst = [target((index << 56) | 0x1234) for index in range(30)]
    stamped = [OFF]
    for record in burst:
        stamped += [timestamp(0x77), record]
    plain, _ = one_source([OFF] + burst, CreditModel(depth=24, pop_rate=0.0))
    mixed, _ = one_source(stamped, CreditModel(depth=24, pop_rate=0.0))
    admitted = len(logged(plain, "admitted"))
    assert 0 < admitted < len(burst)
    assert len(logged(mixed, "admitted")) == admitted


def test_partial_word_is_padded_through_ignored_timestamps():
    # restart context, context and a full target leave 7 bytes in the third word
    records = [context(0x1234), target(0x55), OFF] + [timestamp(900 + index) for index in range(20)]
    records.append(target(0x56))
    encoder, words = one_source(records)
    data = [packets.word_bytes(word.data) for word in words if word.kind == KIND_DATA]
    assert data[2][7] == 0x00
    assert data[3][:2] == bytes([0x21, 0x56])


STREAMS = {
    "mid traffic": [context(0x5), timestamp(100), atoms(0x3, 2), OFF, timestamp(7), atoms(0x1, 3),
                    target(0x1000), *[timestamp(300 + index) for index in range(12)], target(0x1008, gap=3),
                    config(TO_SOURCE, SOURCE_FLUSH_IDLE, 2), timestamp(9), target(0x1010, gap=1), timestamp(11),
                    reserved(9), ON, timestamp(180), target(0x2000, gap=30)],
    "resets": [timestamp(100), OFF, target(0x10), Reset(gap=5, source=False), timestamp(150), target(0x20),
               timestamp(160), Reset(gap=5), timestamp(170), OFF, timestamp(180), ON, timestamp(190),
               target(0x30, gap=20)],
}


@pytest.mark.parametrize("name", sorted(STREAMS))
@pytest.mark.parametrize("policy", ["all", "drops"])
def test_ignored_timestamp_acts_as_an_idle_cycle(name, policy):
    make_policy = {"all": AdmitAll, "drops": lambda: ScheduledDrops([(4, 9), (14, 16)])}[policy]
    assert_same_as_idle(STREAMS[name], make_policy)


def test_idle_check_fails_when_a_timestamp_is_not_ignored():
    class Encoder(SourceEncoder):
        def _taken(self, record):
            return record.kind in DATA_TYPES and self.trace_enable

    with pytest.raises(AssertionError):
        assert_same_as_idle(STREAMS["mid traffic"], AdmitAll, Encoder)


def case_streams():
    streams = make_cases.timestamp_enable()
    return [streams[source] for source in range(4)]


@pytest.mark.parametrize("source", range(4))
def test_case_ignored_timestamps_act_as_idle_cycles(source):
    assert_same_as_idle(case_streams()[source], lambda: CreditModel(24, 1066 / 1200))


def test_case_timestamp_values_are_unique_and_ignored_ones_lie_outside_those_sent():
    for records in case_streams():
        values = [record.address for record in records if record.kind == TIMESTAMP]
        assert len(values) == len(set(values))

        # before the reset phase, where the bench applies no reset
        encoder, _ = one_source(records)
        sent = [value for kind, value in encoder.expected_events() if kind == EV_TIMESTAMP]
        arrival = 0
        for index, record in enumerate(records):
            arrival += record.gap + 1
            if arrival >= make_cases.RESET_PHASE:
                break
            if record.kind == TIMESTAMP and index in logged(encoder, "ignored"):
                assert record.address < min(sent) or record.address > max(sent)


def test_case_writes_control_with_a_timestamp_in_the_next_cycle():
    found = set()
    for records in case_streams():
        for record, following in zip(records, records[1:]):
            if record.kind == CONFIG and record.register == SOURCE_CONTROL and record.destination == TO_SOURCE:
                if following.kind == TIMESTAMP and following.gap == 0:
                    found.add(record.value & (TRACE_ENABLE | TIMESTAMP_ENABLE))
    assert found == {0, TRACE_ENABLE, TIMESTAMP_ENABLE, TRACE_ENABLE | TIMESTAMP_ENABLE}


# Source 1 shares the drain with three busy sources here, so it is read at about half the core rate.
def test_case_overload_ignores_timestamps_in_episodes():
    records = case_streams()[1]
    encoder = SourceEncoder(CreditModel(24, 0.5))
    resumes = []
    recover = encoder._recover

    def noted_recover():
        resumes.append(encoder.cycle)
        recover()

    encoder._recover = noted_recover
    encoder.run(records)

    arrival = {}
    cycle = 0
    for index, record in enumerate(records):
        cycle += record.gap
        arrival[cycle] = index
        cycle += 1
    ignored = set(logged(encoder, "ignored"))
    in_episode = 0
    episode = False
    for entry, value in encoder.log:
        if entry == "dropped":
            episode = True
        elif entry == "overflow":
            episode = False
        elif entry == "ignored" and episode and records[value].kind == TIMESTAMP:
            in_episode += 1
    at_resume = [cycle for cycle in resumes if arrival.get(cycle) in ignored]
    assert len(resumes) >= 5 and in_episode >= 5 and at_resume
    assert sum(logged(encoder, "overflow")) == len(logged(encoder, "dropped"))


@pytest.mark.parametrize("source", [0, 2, 3])
def test_case_light_sources_drop_nothing(source):
    encoder, _ = one_source(case_streams()[source], CreditModel(24, 0.5))
    assert not logged(encoder, "dropped")
