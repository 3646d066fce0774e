import pytest

import make_cases
from helpers import one_source, assert_round_trip
from tce import packets
from tce.encoder import SourceEncoder, AdmitAll, ScheduledDrops, CreditModel
from tce.programs import seeded
from tce.records import (
    Reset, atoms, target, waypoint, config,
    CONFIG, CONTEXT, TARGET, WAYPOINT, TO_SOURCE, SOURCE_CONTROL, TRACE_ENABLE, TIMESTAMP_ENABLE, ADDRESS_FULL,
)
from tce.system import System

WHOLE = config(TO_SOURCE, SOURCE_CONTROL, TRACE_ENABLE | TIMESTAMP_ENABLE | ADDRESS_FULL)
DELTA = config(TO_SOURCE, SOURCE_CONTROL, TRACE_ENABLE | TIMESTAMP_ENABLE)
CORE_RATE = 1066 / 1200


def address_packets(encoder):
    return [packet.data for packet in encoder.packets if packet.data[0] >> 4 in (2, 3)]


def other_packets(encoder):
    return [packet.data for packet in encoder.packets if packet.data[0] >> 4 not in (2, 3)]


def whole(header, address):
    return bytes([header | 8]) + address.to_bytes(8, "little")


def logged(encoder, entry):
    return [value for name, value in encoder.log if name == entry]


def is_control(record):
    return record.kind == CONFIG and record.destination == TO_SOURCE and record.register == SOURCE_CONTROL


def without_bit(records):
    """The records with address_full cleared in every control write."""
    return [type(record)(record.data & ~(ADDRESS_FULL << 32), record.gap) if is_control(record) else record
            for record in records]


def reference_lengths(records):
    """Byte counts of the address packets of a stream with no drop and no reset, from the records alone."""
    traced, bit, previous, due = True, False, 0, True
    lengths = []
    for record in records:
        if is_control(record):
            traced, bit = bool(record.value & TRACE_ENABLE), bool(record.value & ADDRESS_FULL)
        elif record.kind in (TARGET, WAYPOINT) and traced:
            lengths.append(8 if bit or due else packets.address_length(record.address, previous))
            previous, due = record.address, False
    return lengths


def assert_lengths(records, encoder_type=SourceEncoder):
    encoder = encoder_type(AdmitAll())
    encoder.run(records)
    assert [packet[0] & 0xF for packet in address_packets(encoder)] == reference_lengths(records)
    return encoder


def test_reset_value_sends_deltas():
    encoder, _ = one_source([target(0x7000_1234), target(0x7000_1250)])
    assert encoder.address_full == 0
    assert address_packets(encoder) == [whole(0x20, 0x7000_1234), bytes([0x21, 0x50])]


def test_set_bit_sends_every_address_whole():
    records = [target(0x1000), WHOLE, target(0x1010), waypoint(0x1010), target(0x1014), waypoint(0x1014)]
    encoder, _ = one_source(records)
    assert address_packets(encoder) == [whole(0x20, 0x1000), whole(0x20, 0x1010), whole(0x30, 0x1010),
                                        whole(0x20, 0x1014), whole(0x30, 0x1014)]


def test_new_value_applies_from_the_next_record():
    records = [target(0x1000), target(0x1004), WHOLE, target(0x1008), waypoint(0x100C), DELTA, target(0x1010)]
    assert all(record.gap == 0 for record in records)
    encoder, _ = one_source(records)
    assert address_packets(encoder)[1:] == [bytes([0x21, 0x04]), whole(0x20, 0x1008), whole(0x30, 0x100C),
                                            bytes([0x21, 0x10])]


@pytest.mark.parametrize("value, traced, bit", [(0, False, False), (1, True, False), (3, True, False),
                                                (4, False, True), (5, True, True), (6, False, True), (7, True, True),
                                                (0xFFFFFFFF, True, True), (0xFFFFFFFB, True, False)])
def test_control_value_sets_all_three_bits(value, traced, bit):
    records = [target(0x40), config(TO_SOURCE, SOURCE_CONTROL, value), target(0x44)]
    encoder, _ = one_source(records)
    assert encoder.address_full == int(bit)
    assert encoder.trace_enable == int(traced)
    assert encoder.timestamp_enable == int(bool(value & TIMESTAMP_ENABLE))
    expected = [whole(0x20, 0x40)]
    if traced:
        expected.append(whole(0x20, 0x44) if bit else bytes([0x21, 0x44]))
    assert address_packets(encoder) == expected


def test_delta_after_clear_is_from_the_last_address_sent():
    records = [target(0x1111_0000), WHOLE, target(0x2222_3344), DELTA, target(0x2222_3355)]
    encoder, _ = one_source(records)
    assert address_packets(encoder)[-1] == bytes([0x21, 0x55])


@pytest.mark.parametrize("bit", [False, True])
def test_whole_address_after_an_overflow_either_way(bit):
    records = [target(0x1000), WHOLE if bit else DELTA, target(0x1004), target(0x1008), target(0x100C),
               target(0x1010), target(0x1014), target(0x1018)]
    # the targets of cycles 3 and 4 are dropped, and the one of cycle 5, where the episode ends, is counted too
    encoder, _ = one_source(records, ScheduledDrops([(3, 5)]))
    assert logged(encoder, "overflow") == [3]
    lengths = [packet[0] & 0xF for packet in address_packets(encoder)]
    assert lengths == ([8, 8, 8, 8] if bit else [8, 1, 8, 1])


@pytest.mark.parametrize("source", [True, False])
def test_restart_sends_a_whole_address_and_only_a_source_reset_clears_the_bit(source):
    records = [target(0x1000), WHOLE, target(0x1004), Reset(gap=20, source=source), target(0x1008), target(0x100C)]
    encoder, _ = one_source(records)
    lengths = [packet[0] & 0xF for packet in address_packets(encoder)]
    assert lengths == ([8, 8, 8, 1] if source else [8, 8, 8, 8])
    assert encoder.address_full == int(not source)


def test_other_packets_and_events_do_not_change():
    records = make_cases.address_full()[3]
    plain = SourceEncoder()
    plain.run(without_bit(records))
    changed = SourceEncoder()
    changed.run(records)
    assert other_packets(changed) == other_packets(plain)
    assert changed.expected_events() == plain.expected_events()
    longer = [(len(a), len(b)) for a, b in zip(address_packets(changed), address_packets(plain)) if a != b]
    assert longer and all(length == 9 and length > other for length, other in longer)


def test_admission_counts_an_address_at_nine_bytes_either_way():
    class Recorded(AdmitAll):
        def __init__(self):
            self.largest = []

        def admit(self, encoder, record, largest):
            if record.kind in (TARGET, WAYPOINT):
                self.largest.append(largest)
            return True

    for control in (DELTA, WHOLE):
        policy = Recorded()
        one_source([control, target(0x10), atoms(0x3, 2), waypoint(0x14), target(0x14)], policy)
        assert policy.largest == [9, 9, 9]


def test_sustained_overload_drops_only_with_the_bit_set():
    burst, _ = make_cases.overload_targets(300, seeded("overload test"), 0x7E10_0000, 2, atoms_every=6)
    dropped = {}
    for control in (DELTA, WHOLE):
        encoder, _ = one_source([control] + burst, CreditModel(24, CORE_RATE))
        dropped[control] = len(logged(encoder, "dropped"))
    assert dropped[DELTA] == 0 and dropped[WHOLE] > 0


def test_length_check_fails_when_the_bit_is_ignored():
    class Encoder(SourceEncoder):
        def _record(self, record, index):
            super()._record(record, index)
            self.address_full = 0

    records = [target(0x1000), WHOLE, target(0x1004), DELTA, target(0x1008)]
    assert_lengths(records)
    with pytest.raises(AssertionError):
        assert_lengths(records, Encoder)


def case_streams():
    streams = make_cases.address_full()
    return [streams[source] for source in range(4)]


@pytest.mark.parametrize("source", range(4))
def test_case_address_lengths(source):
    records = case_streams()[source]
    encoder = assert_lengths(records)
    plain = SourceEncoder(AdmitAll())
    plain.run(without_bit(records))
    # addresses sent whole that a delta of fewer bytes would have carried
    shorter = sum(1 for a, b in zip(address_packets(encoder), address_packets(plain)) if len(a) == 9 and len(b) < 9)
    assert shorter >= 40


def test_case_round_trip_with_overload():
    system = System(case_streams(), [None, CreditModel(24, CORE_RATE), None, None])
    system.encode()
    assert_round_trip(system)


def test_case_writes_with_an_address_in_the_cycle_before_and_after():
    found = set()
    for records in case_streams():
        for index, record in enumerate(records[1:-1], 1):
            if not is_control(record) or not record.value & TRACE_ENABLE:
                continue
            kind = "set" if record.value & ADDRESS_FULL else "clear"
            stamped = bool(record.value & TIMESTAMP_ENABLE)
            if records[index - 1].kind in (TARGET, WAYPOINT) and record.gap == 0:
                found.add((kind, "before", stamped))
            if records[index + 1].kind in (TARGET, WAYPOINT) and records[index + 1].gap == 0:
                found.add((kind, "after", stamped))
    assert found == {(kind, side, stamped) for kind in ("set", "clear") for side in ("before", "after")
                     for stamped in (False, True)}


def overload_parts(records):
    marks = {value: name for name, value in make_cases.OVERLOAD_MARKS.items()}
    starts = [(index, marks[record.context]) for index, record in enumerate(records)
              if record.kind == CONTEXT and record.context in marks]
    return [(name, index, starts[number + 1][0] if number + 1 < len(starts) else len(records))
            for number, (index, name) in enumerate(starts)]


def test_case_overload_drops_more_with_the_bit_set():
    records = case_streams()[1]
    encoder, _ = one_source(records, CreditModel(24, CORE_RATE))
    dropped = logged(encoder, "dropped")
    parts = {name: sum(1 for index in dropped if first <= index < end) for name, first, end in overload_parts(records)}
    assert parts["light, delta"] == 0 and parts["light, whole"] > 0
    assert parts["heavy, whole"] > parts["heavy, delta"] > 0
    assert sum(logged(encoder, "overflow")) == len(dropped)


@pytest.mark.parametrize("source", [0, 2, 3])
def test_case_light_sources_drop_nothing(source):
    encoder, _ = one_source(case_streams()[source], CreditModel(24, 0.5))
    assert not logged(encoder, "dropped")
