import pytest

from helpers import one_source, reference_events, decode, compress
from tce import packets
from tce.encoder import (
    SourceEncoder, ScheduledDrops, CreditModel, KIND_DATA, KIND_CONFIG, KIND_RESTART,
)
from tce.records import (
    atoms, target, waypoint, context, timestamp, config, reserved,
    TO_SOURCE, TO_TOP, SOURCE_CONTROL, SOURCE_FLUSH_IDLE, TOP_MAX_MATCH,
    EV_ATOM, EV_TARGET, EV_CONTEXT, EV_TIMESTAMP, EV_OVERFLOW, EV_RESTART,
)


def stream_bytes(words):
    data = bytearray()
    for word in words:
        if word.kind == KIND_DATA:
            data += packets.word_bytes(word.data)
    return bytes(data)


def test_packet_formats():
    assert packets.atom_packet([1, 0, 1]) == bytes([0x12, 0b101])
    assert packets.atom_packet([1] * 9) == bytes([0x18, 0xFF, 0x01])
    assert packets.atom_packet([0, 1] * 8) == bytes([0x1F, 0xAA, 0xAA])
    assert packets.address_packet(0x20, 0x1234, 0x1234, False) == bytes([0x20])
    assert packets.address_packet(0x20, 0x1235, 0x1234, False) == bytes([0x21, 0x35])
    assert packets.address_packet(0x30, 0x010000, 0x00FFFF, False) == bytes([0x33, 0x00, 0x00, 0x01])
    assert packets.address_packet(0x20, 1 << 63, 0, False) == bytes([0x28]) + (1 << 63).to_bytes(8, "little")
    assert packets.address_packet(0x20, 0x1234, 0x1234, True) == bytes([0x28, 0x34, 0x12]) + bytes(6)
    assert packets.context_packet(0xAABBCCDDEEFF) == bytes([0x40, 0xFF, 0xEE, 0xDD, 0xCC, 0xBB, 0xAA])
    assert packets.timestamp_packet(100, 100, False) == bytes([0x51, 0x00])
    assert packets.timestamp_packet(0x10100, 0x100, False) == bytes([0x53, 0x00, 0x00, 0x01])
    assert packets.timestamp_packet(99, 100, False) == bytes([0x68, 99]) + bytes(7)
    assert packets.timestamp_packet(101, 100, True) == bytes([0x68, 101]) + bytes(7)
    assert packets.overflow_packet(300) == bytes([0x70, 0x2C, 0x01])
    assert packets.overflow_packet(70000) == bytes([0x70, 0xFF, 0xFF])


def test_packet_format_check_fails_on_a_wrong_prefix():
    with pytest.raises(AssertionError):
        assert packets.address_packet(0x20, 0x1235, 0x1234, False) == bytes([0x22, 0x35, 0x12])


def test_restart_word_then_context_then_records():
    encoder, words = one_source([context(0x42), timestamp(500), target(0x1000)])
    assert words[0].kind == KIND_RESTART
    data = stream_bytes(words)
    assert data[:7] == packets.context_packet(0x42)
    assert data[7:14] == packets.context_packet(0x42)
    assert data[14] == 0x68 and data[23] == 0x28


def test_atom_packets_fill_and_flush():
    records = [atoms(0xFF, 8), atoms(0x0F, 8), atoms(0x3, 5), atoms(0x1, 12), target(0x10)]
    encoder, words = one_source(records)
    data = stream_bytes(words)[7:]
    assert data[:3] == packets.atom_packet([1] * 12 + [0] * 4)
    assert data[3:5] == packets.atom_packet([1, 1, 0, 0, 0])
    assert data[5:7] == packets.atom_packet([1] + [0] * 11)[:2]
    assert data[5:8] == packets.atom_packet([1] + [0] * 11)
    assert data[8] == 0x28


def test_configuration_and_reserved_records_leave_atoms_open():
    records = [atoms(0x1, 2), config(TO_SOURCE, 9, 0), reserved(12), config(TO_TOP, TOP_MAX_MATCH, 5),
               atoms(0x2, 2), target(0x10)]
    encoder, words = one_source(records)
    data = stream_bytes(words)[7:]
    assert data[:2] == packets.atom_packet([1, 0, 0, 1])
    assert [word.kind for word in words].count(KIND_CONFIG) == 1


def test_configuration_word_goes_ahead_of_queued_bytes():
    records = [timestamp(1 << 60), target(1 << 62), config(TO_TOP, TOP_MAX_MATCH, 9)]
    encoder, words = one_source(records)
    kinds = [word.kind for word in words]
    configuration = kinds.index(KIND_CONFIG)
    assert words[configuration].cycle == 3
    assert KIND_DATA in kinds[configuration + 1:]
    assert words[configuration].data == config(TO_TOP, TOP_MAX_MATCH, 9).data & ((1 << 64) - 1)


@pytest.mark.parametrize("flush_idle, gap, padded", [(8, 7, False), (8, 8, True), (1, 1, True), (0, 1, True),
                                                     (30, 29, False)])
def test_flush_idle_pads_a_partial_word(flush_idle, gap, padded):
    records = [config(TO_SOURCE, SOURCE_FLUSH_IDLE, flush_idle), context(0x1234), target(0x55, gap=gap),
               target(0x56, gap=200)]
    encoder, words = one_source(records)
    data = [word for word in words if word.kind == KIND_DATA]
    # restart context and the first context fill 14 bytes, so the second word holds 6
    second = packets.word_bytes(data[1].data)
    assert (second[6:8] == bytes(2)) == padded


def test_trace_enable_ignores_records_but_not_configuration():
    records = [context(0x66), config(TO_SOURCE, SOURCE_CONTROL, 0), target(0x10), context(0x77),
               config(TO_TOP, TOP_MAX_MATCH, 3), config(TO_SOURCE, SOURCE_CONTROL, 1), target(0x20)]
    encoder, words = one_source(records)
    events = decode_source(words)
    assert (EV_TARGET, 0x10) not in events and (EV_CONTEXT, 0x77) not in events
    assert (EV_TARGET, 0x20) in events
    assert [word.kind for word in words].count(KIND_CONFIG) == 1
    assert encoder.last_context == 0x66


def test_context_ignored_by_trace_enable_is_not_sent_after_a_restart():
    from tce.records import Reset
    records = [context(0x66), config(TO_SOURCE, SOURCE_CONTROL, 0), context(0x77),
               config(TO_SOURCE, SOURCE_CONTROL, 1), Reset(gap=20, source=False), target(0x20)]
    encoder, words = one_source(records)
    assert encoder.expected_events()[-2:] == [(EV_CONTEXT, 0x66), (EV_TARGET, 0x20)]


def test_at_most_sixteen_bytes_a_cycle():
    encoder = SourceEncoder()
    encoder._emit(bytes(16), [])
    with pytest.raises(AssertionError):
        encoder._emit(bytes(1), [])


def decode_source(words, source=0):
    compressor = compress([words] if source == 0 else [[]] * source + [words])
    decoder = decode([beat.data for beat in compressor.beats])
    return decoder.source_events(source)


def test_drop_episode_and_recovery_order():
    records = [context(0x100), timestamp(1000), target(0x4000_0000), atoms(0b11, 2)]
    records += [atoms(0b1, 1), target(0x4000_0010), context(0x200), timestamp(1100), target(0x4000_0020)]
    records += [target(0x4000_0030), timestamp(1200), waypoint(0x4000_0040)]
    first_drop = 4
    resume = 8
    encoder, words = one_source(records, ScheduledDrops([(first_drop, resume)]))

    dropped = [index for entry, index in encoder.log if entry == "dropped"]
    assert dropped == [4, 5, 6, 7, 8]
    assert ("overflow", 5) in encoder.log
    events = decode_source(words)
    tail = events[events.index((EV_TARGET, 0x4000_0000)) + 1:]
    assert tail[:2] == [(EV_ATOM, 1), (EV_ATOM, 1)]
    assert tail[2:4] == [(EV_OVERFLOW, 5), (EV_CONTEXT, 0x200)]
    assert tail[4:] == [(EV_TARGET, 0x4000_0030), (EV_TIMESTAMP, 1200), (3, 0x4000_0040)]

    data = stream_bytes(words)
    after = data.index(packets.overflow_packet(5)) + 3 + 7
    assert data[after] == 0x28 and data[after + 9] == 0x68
    assert events == reference_events(records, encoder.log)


def test_resume_in_an_idle_cycle_still_sends_the_overflow():
    records = [target(0x10), target(0x20), target(0x30, gap=10)]
    encoder, words = one_source(records, ScheduledDrops([(1, 4)]))
    assert ("overflow", 1) in encoder.log
    assert decode_source(words) == reference_events(records, encoder.log)


def test_reference_check_fails_when_a_drop_is_not_counted():
    records = [context(0x100), target(0x10), target(0x20), target(0x30), timestamp(7)]
    encoder, words = one_source(records, ScheduledDrops([(2, 3)]))
    log = [entry for entry in encoder.log if entry[0] != "overflow"] + [("overflow", 1)]
    with pytest.raises(AssertionError):
        assert decode_source(words) == reference_events(records, log)


def test_credit_model_hysteresis_gives_one_overflow_per_episode():
    records = []
    for index in range(600):
        records.append(target((index & 0xFF) << 56 | index))
        records.append(timestamp(0xF000_0000_0000_0000 - index * 0x10000))
    records.append(context(0x99, gap=100))
    encoder, words = one_source(records, CreditModel(depth=16))
    log = encoder.log
    episodes = [value for entry, value in log if entry == "overflow"]
    assert len(episodes) >= 3
    runs = []
    run = 0
    for entry, value in log:
        if entry == "admitted":
            run += 1
        elif entry == "dropped" and run:
            runs.append(run)
            run = 0
    assert min(runs[1:]) >= 2
    assert sum(episodes) == sum(1 for entry, _ in log if entry == "dropped")
    assert decode_source(words) == reference_events(records, log)


def test_source_reset_cuts_a_packet_and_restarts():
    from tce.records import Reset
    records = [context(0x5), atoms(0x3, 9), target(0x1234_5678_9ABC_DEF0), timestamp(77),
               Reset(gap=1), target(0x1234_5678_9ABC_DEF8), timestamp(80)]
    encoder, words = one_source(records)
    assert [word.kind for word in words].count(KIND_RESTART) == 2
    assert any(packet.lost and packet.remaining < len(packet.data) for packet in encoder.packets)
    events = decode_source(words)
    assert events == encoder.expected_events()
    restart = len(events) - 1 - events[::-1].index((EV_RESTART, 0))
    assert events[restart + 1:] == [(EV_CONTEXT, 0), (EV_TARGET, 0x1234_5678_9ABC_DEF8), (EV_TIMESTAMP, 80)]
    assert (EV_TIMESTAMP, 77) not in events


def test_core_reset_keeps_the_last_context():
    from tce.records import Reset
    records = [context(0x5), target(0x10), Reset(gap=20, source=False), target(0x20)]
    encoder, words = one_source(records)
    assert encoder.expected_events()[-4:] == [(EV_RESTART, 0), (EV_RESTART, 0), (EV_CONTEXT, 0x5), (EV_TARGET, 0x20)]


@pytest.mark.parametrize("source", [True, False])
def test_context_in_the_reset_clear_state_is_sent_after_the_restart(source):
    from tce.records import Reset
    records = [context(0x5), target(0x10), Reset(gap=20, source=source, ignored=(target(0x30), context(0x88))),
               target(0x20)]
    encoder, words = one_source(records)
    assert encoder.expected_events()[-2:] == [(EV_CONTEXT, 0x88), (EV_TARGET, 0x20)]
    assert (EV_TARGET, 0x30) not in encoder.expected_events()


@pytest.mark.parametrize("source", [True, False])
def test_context_in_the_first_cycle_after_a_reset_is_in_the_restart_context(source):
    from tce.records import Reset
    records = [context(0x5), target(0x10), Reset(gap=20, source=source, ignored=(context(0x88),)),
               context(0x99), target(0x20)]
    encoder, words = one_source(records)
    assert encoder.expected_events()[-3:] == [(EV_CONTEXT, 0x99), (EV_CONTEXT, 0x99), (EV_TARGET, 0x20)]

    # the top's restart for all sources after a core reset is not modelled here
    events = decode_source(words)
    restart = len(events) - 1 - events[::-1].index((EV_RESTART, 0))
    assert events[restart + 1:] == [(EV_CONTEXT, 0x99), (EV_CONTEXT, 0x99), (EV_TARGET, 0x20)]


@pytest.mark.parametrize("source", [True, False])
def test_context_in_the_second_cycle_after_a_reset_is_only_its_own_packet(source):
    from tce.records import Reset
    records = [context(0x5), target(0x10), Reset(gap=20, source=source, ignored=(context(0x88),)),
               context(0x99, gap=1), target(0x20)]
    encoder, words = one_source(records)
    assert encoder.expected_events()[-3:] == [(EV_CONTEXT, 0x88), (EV_CONTEXT, 0x99), (EV_TARGET, 0x20)]
    assert decode_source(words)[-3:] == [(EV_CONTEXT, 0x88), (EV_CONTEXT, 0x99), (EV_TARGET, 0x20)]


@pytest.mark.parametrize("source", [True, False])
def test_credit_after_a_reset_counts_the_restart_word_and_its_context(source):
    from tce.records import Reset
    encoder = SourceEncoder(CreditModel(depth=24, pop_rate=0.0))
    encoder.step()
    # 23 entries below full, less the restart word, the 7-byte context taken whole and the two held back
    assert encoder.policy.credit(encoder) == 19
    encoder.run([target(0x10), target(0x20), Reset(gap=3, source=source)], tail=0)
    encoder.step()
    assert encoder.policy.credit(encoder) == 19


@pytest.mark.parametrize("depth", [8, 16, 24])
def test_byte_queue_holds_fifo_depth_words(depth):
    from collections import deque
    policy = CreditModel(depth=depth, pop_rate=0.0)
    encoder = SourceEncoder(policy)
    largest = 9
    room = 8 * depth - 10 - largest
    encoder.queue = deque([(0, None)] * (room // 8 * 8))
    policy.occupancy_seen = lambda: 0
    policy.full_threshold = 8 * depth
    assert policy.admit(encoder, target(0x10), largest)
    encoder.queue = deque([(0, None)] * (room // 8 * 8 + 1))
    assert not policy.admit(encoder, target(0x10), largest)


def test_sixteen_atoms_after_an_open_packet_send_both_packets():
    records = [atoms(0x1, 1), atoms(0xAAAA, 16), atoms(0x5555, 16), context(0x5A7E_0000_1616)]
    encoder, words = one_source(records)
    assert [packet.data for packet in encoder.packets[1:]] == [
        bytes([0x10, 0x01]), bytes([0x1F, 0xAA, 0xAA]), bytes([0x1F, 0x55, 0x55]), packets.context_packet(0x5A7E_0000_1616)]
    assert decode_source(words) == reference_events(records, encoder.log)


def test_full_atom_packet_is_not_held_for_the_next_record():
    encoder = SourceEncoder()
    encoder.run([atoms(0x7, 3)], tail=0)
    encoder.step(atoms(0x1234, 16), 1)
    assert [packet.data for packet in encoder.packets[1:]] == [bytes([0x12, 0x07]), bytes([0x1F, 0x34, 0x12])]
    assert encoder.cycle_bytes == 5 and not encoder.open_atoms


def test_atom_record_writes_at_most_six_bytes_within_its_count():
    encoder = SourceEncoder()
    encoder.run([atoms(0x7FFF, 15)], tail=0)
    counted = encoder.committed_bytes() + encoder._largest(atoms(0xFFFF, 16))
    encoder.step(atoms(0xFFFF, 16), 1)
    assert encoder.cycle_bytes == 6 <= counted
