from tce.encoder import SourceEncoder
from tce.compressor import Arbiter, Compressor
from tce.decoder import Decoder
from tce.records import (
    ATOMS, TARGET, WAYPOINT, CONTEXT, TIMESTAMP,
    EV_ATOM, EV_TARGET, EV_WAYPOINT, EV_CONTEXT, EV_TIMESTAMP, EV_OVERFLOW, EV_RESTART,
)


def record_events(record):
    if record.kind == ATOMS:
        return [(EV_ATOM, (record.atom_bits >> i) & 1) for i in range(record.atom_count)]
    if record.kind == TARGET:
        return [(EV_TARGET, record.address)]
    if record.kind == WAYPOINT:
        return [(EV_WAYPOINT, record.address)]
    if record.kind == CONTEXT:
        return [(EV_CONTEXT, record.context)]
    if record.kind == TIMESTAMP:
        return [(EV_TIMESTAMP, record.address)]
    return []


def reference_events(records, log):
    """Events a decoder must give for one source without resets, from the records and the admission log alone.

    The stream must end with a non-atom record, because atoms still open at the
    end are never sent.
    """
    # a context record in the first cycle is already in the restart's context packet
    last_context = 0
    if records and records[0].gap == 0 and records[0].kind == CONTEXT:
        last_context = records[0].context
    events = [(EV_RESTART, 0), (EV_RESTART, 0), (EV_CONTEXT, last_context)]
    seen = -1
    ignored = {value for entry, value in log if entry == "ignored"}
    for entry, value in log:
        if entry in ("admitted", "dropped", "ignored", "source_config"):
            for index in range(seen + 1, value + 1):
                if records[index].kind == CONTEXT and index not in ignored:
                    last_context = records[index].context
            seen = max(seen, value)
        if entry == "admitted":
            events += record_events(records[value])
        elif entry == "overflow":
            events += [(EV_OVERFLOW, min(value, 0xFFFF)), (EV_CONTEXT, last_context)]
    return events


def assert_round_trip(system, beats=None):
    decoder = system.decode(beats)
    for source in range(4):
        decoded = decoder.source_events(source)
        expected = system.expected(source)
        assert decoded == expected, f"source {source}: first difference at event " + str(
            next((i for i, (a, b) in enumerate(zip(decoded, expected)) if a != b), min(len(decoded), len(expected))))


def one_source(records, policy=None, flush_idle=8):
    encoder = SourceEncoder(policy, flush_idle=flush_idle)
    words = encoder.run(records)
    return encoder, words


def compress(words_by_source):
    sources = list(words_by_source) + [[] for _ in range(4 - len(words_by_source))]
    merged = Arbiter(sources, start_cycle=1).merge()
    compressor = Compressor()
    from tce.compressor import CoreReset
    compressor.run([CoreReset(0)] + merged)
    return compressor


def decode(beats, parse=True):
    decoder = Decoder(parse)
    decoder.run(beats)
    return decoder
