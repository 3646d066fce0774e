#!/usr/bin/env python3
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from tce.records import (
    atoms, target, waypoint, context, timestamp, config, reserved,
    TO_SOURCE, TO_TOP, SOURCE_CONTROL, SOURCE_FLUSH_IDLE, TRACE_ENABLE, TIMESTAMP_ENABLE, ADDRESS_FULL,
    TOP_CONTROL, TOP_PRIORITY, TOP_AGE_LIMIT, TOP_BURST_LIMIT, TOP_MAX_MATCH, TOP_IDLE_CLOSE,
)
from tce.programs import block_loop, uniform_loop, full_size, regap, first_gap, seeded
from tce import hexfiles
from tce.scenario import decoder_system

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
MAX_RECORDS = 4096

# control values with tracing on
TIMESTAMPS_OFF = TRACE_ENABLE
TIMESTAMPS_ON = TRACE_ENABLE | TIMESTAMP_ENABLE
WHOLE_TIMESTAMPS_OFF = TIMESTAMPS_OFF | ADDRESS_FULL
WHOLE_TIMESTAMPS_ON = TIMESTAMPS_ON | ADDRESS_FULL


def workload():
    streams = {}
    for source in range(4):
        rng = seeded(f"workload{source}")
        records = [context(0x10000 + source)]
        inner, time = block_loop(0x4000_0000 + (source << 24), 5, 12, rng, time_every=5)
        outer, time = block_loop(0x4010_0000 + (source << 24), 7, 1, rng, atom_count=6, time_every=7, time=time)
        while len(records) < 1800:
            records += inner + outer
        # one idle cycle in nine sets the load to about 0.25 words per cycle
        streams[source] = [record if index % 9 else type(record)(record.data, 1)
                           for index, record in enumerate(records[:1800])]
    return streams


def latency():
    rng = seeded("latency")
    records = []
    # a context and a repeated target fill exactly one word, so no word waits for a flush
    for _ in range(64):
        records += [context(rng.getrandbits(48), gap=40), target(0x7600_0000)]
    return {0: records}


def source_reset():
    streams = {}
    for source in range(4):
        rng = seeded(f"source_reset{source}")
        records = [context(0x20000 + source)]
        for window in range(4):
            if window == source:
                loop, _ = block_loop(0x5000_0000 + (source << 24), 9, 30, rng, atom_count=11)
                records += loop
            else:
                records += full_size(16, rng, start=window * 16, gap=30, atoms_every=5)
        streams[source] = records
    return streams


def core_reset():
    streams = {}
    for source in range(4):
        rng = seeded(f"core_reset{source}")
        records = [context(0x30000 + source)]
        loop, _ = block_loop(0x6000_0000 + (source << 24), 11, 30, rng, gap=1, time_every=4)
        records += loop
        records += full_size(200, rng, gap=2, atoms_every=3)
        streams[source] = records
    return streams


def overload():
    rng = seeded("overload")
    records = [context(0x40000)]
    first = full_size(700, rng, atoms_every=7)
    for index in range(23, len(first), 23):
        first.insert(index, context(0x40000 + index))
    records += first
    records.append(target(0x7000_0000, gap=400))
    steady = full_size(900, rng, start=700)
    for index in range(101, len(steady), 101):
        steady.insert(index, context(0x41000 + index))
    records += steady
    records.append(context(0x4FFFF, gap=400))
    records += [atoms(0x5, 3), target(0x7000_0040), timestamp(0x10), waypoint(0x7000_0080)]
    return {0: records}


def burst():
    streams = {}
    for source in (0, 1):
        rng = seeded(f"burst{source}")
        records = [context(0x50000 + source)]
        for episode in range(8):
            size = 4 + (episode % 2) * 4
            burst_records = full_size(size, rng, start=episode * 16, atoms_every=16)
            records += first_gap(burst_records, 300 + 37 * source)
            more, _ = block_loop(0x7100_0000 + (source << 24), 4, 2, rng, gap=1)
            records += more
        streams[source] = records
    return streams


def backpressure():
    streams = {}
    for source in range(4):
        rng = seeded(f"backpressure{source}")
        records = [context(0x60000 + source)]
        loop, time = block_loop(0x7200_0000 + (source << 24), 13, 8, rng, gap=1, time_every=6)
        records += loop
        records += full_size(120, rng, gap=3, atoms_every=4)
        loop, _ = block_loop(0x7280_0000 + (source << 24), 6, 20, rng, time_every=3, time=time)
        records += loop
        streams[source] = records
    return streams


def config_run():
    rng = seeded("config")
    loop, time = block_loop(0x7300_0000, 9, 6, rng)
    source0 = [context(0x70000)]
    source0 += loop + loop[:60]
    source0.append(config(TO_TOP, TOP_MAX_MATCH, 4))
    source0 += loop[60:] + loop
    source0.append(config(TO_TOP, TOP_MAX_MATCH, 0))
    source0 += loop
    source0.append(config(TO_TOP, TOP_MAX_MATCH, 255))
    source0 += loop[:40]
    source0.append(config(TO_TOP, TOP_CONTROL, 0))
    source0 += loop[40:] + loop
    source0.append(config(TO_TOP, TOP_CONTROL, 1))
    source0 += loop
    source0.append(config(TO_TOP, TOP_PRIORITY, 0b00_11_01_00))
    source0.append(config(TO_TOP, TOP_AGE_LIMIT, 4))
    source0.append(config(TO_TOP, TOP_BURST_LIMIT, 2))
    source0 += regap(loop, 1)
    source0.append(config(TO_TOP, TOP_BURST_LIMIT, 0))
    source0.append(config(TO_TOP, TOP_AGE_LIMIT, 0))
    source0 += regap(loop, 1)
    source0.append(config(TO_TOP, TOP_IDLE_CLOSE, 1))
    source0 += regap(loop, 2)
    source0.append(config(TO_TOP, TOP_IDLE_CLOSE, 0))
    source0 += regap(loop, 2)
    source0.append(config(TO_TOP, TOP_IDLE_CLOSE, 32))
    source0.append(config(TO_TOP, 9, 0xFFFFFFFF))
    source0.append(config(TO_TOP, TOP_PRIORITY, 0))
    source0.append(config(TO_TOP, TOP_AGE_LIMIT, 16))
    source0.append(config(TO_TOP, TOP_BURST_LIMIT, 16))

    source0.append(config(TO_SOURCE, SOURCE_FLUSH_IDLE, 1))
    source0 += [context(0x70001 + i, gap=3) for i in range(8)]
    source0.append(config(TO_SOURCE, SOURCE_FLUSH_IDLE, 0))
    source0 += [timestamp(time + 0x100 * i, gap=2) for i in range(1, 9)]
    source0.append(config(TO_SOURCE, SOURCE_FLUSH_IDLE, 30))
    source0 += [target(0x7300_1000 + 8 * i, gap=20) for i in range(8)]
    source0 += [target(0x7300_2000 + 8 * i, gap=40) for i in range(4)]
    source0.append(config(TO_SOURCE, SOURCE_FLUSH_IDLE, 255))
    source0 += [waypoint(0x7300_3000 + 8 * i, gap=100) for i in range(4)]
    source0.append(config(TO_SOURCE, 7, 0))
    source0.append(config(TO_SOURCE, SOURCE_FLUSH_IDLE, 8, gap=300))
    source0 += [atoms(0x3, 2), reserved(9, 0x1234)]
    source0.append(config(TO_SOURCE, SOURCE_CONTROL, 0))
    source0 += [target(0x7300_4000 + 8 * i) for i in range(16)]
    source0.append(config(TO_TOP, TOP_MAX_MATCH, 7))
    source0.append(config(TO_SOURCE, SOURCE_CONTROL, 1))
    source0 += [target(0x7300_5000 + 8 * i) for i in range(8)]
    source0.append(config(TO_TOP, TOP_MAX_MATCH, 255))
    source0.append(context(0x7FFFF, gap=20))

    streams = {0: source0}
    for source in (1, 2, 3):
        rng = seeded(f"config{source}")
        records = [context(0x71000 + source)]
        if source == 1:
            records.append(config(TO_TOP, TOP_CONTROL, 0))
            records.append(config(TO_TOP, TOP_MAX_MATCH, 1))
        loop, _ = block_loop(0x7400_0000 + (source << 24), 7, 14, rng, gap=3, time_every=7)
        records += loop
        streams[source] = records
    return streams


def matches():
    rng = seeded("matches")
    records = [context(0x80000)]
    long_loop, _ = block_loop(0x75_0000_0000, 23, 13, rng, atom_count=8, span=1 << 32)
    records += long_loop
    records += uniform_loop(0x7510_0000, 8, 20)
    records += uniform_loop(0x7520_0000, 16, 8)
    records += uniform_loop(0x7530_0000, 6, 30)
    records += regap(long_loop[:200], 1)
    return {0: records, 1: first_gap(records, 1500)}


def random_run(seed):
    streams = {}
    for source in range(4):
        rng = seeded(f"random{seed}source{source}")
        writes = 0
        address = 0x7700_0000_0000 + (source << 36)
        time = 0x1_0000
        records = [context(0x90000 + (seed << 8) + source)]
        while len(records) < 1200:
            gap = rng.choice((0, 0, 0, 0, 1, 2, 3, rng.randrange(4, 40), rng.randrange(40, 120)))
            pick = rng.randrange(100)
            if pick < 12:
                loop, time = block_loop(address & ~0xFFF, rng.randrange(2, 9), rng.randrange(2, 6), rng,
                                        atom_count=rng.randrange(1, 17), gap=rng.choice((0, 0, 1)),
                                        time_every=rng.choice((0, 3, 5)), time=time)
                records += first_gap(loop, gap)
            elif pick < 35:
                count = rng.randrange(1, 17)
                records.append(atoms(rng.getrandbits(count), count, gap=gap))
            elif pick < 60:
                # change the low 0 to 8 bytes of the address
                width = rng.choice((0, 1, 1, 2, 2, 3, 4, 6, 8))
                address ^= rng.getrandbits(8 * width) if width else 0
                maker = target if rng.randrange(4) else waypoint
                records.append(maker(address, gap=gap))
            elif pick < 68:
                records.append(context(rng.getrandbits(48), gap=gap))
            elif pick < 80:
                if rng.randrange(8):
                    time += rng.getrandbits(rng.choice((4, 8, 16, 24, 40, 63))) + 1
                else:
                    time -= rng.getrandbits(12) + 1
                time &= (1 << 64) - 1
                records.append(timestamp(time, gap=gap))
            elif pick < 82:
                records.append(config(TO_SOURCE, SOURCE_FLUSH_IDLE, rng.choice((0, 1, 2, 8, 8, 8, 20, 60)), gap=gap))
            elif pick < 86:
                # control writes that set and clear timestamp_enable, half of them after a few targets
                # with tracing off, and most of them followed by a timestamp in the next cycle
                if rng.randrange(2):
                    records.append(config(TO_SOURCE, SOURCE_CONTROL, 0, gap=gap))
                    records += [target(address + 4 * step, gap=rng.randrange(3)) for step in range(rng.randrange(1, 6))]
                    gap = 0
                control = rng.choice((TIMESTAMPS_OFF, TIMESTAMPS_ON))
                # every other write sets address_full, which draws nothing, so the records stay as they were
                writes += 1
                if writes % 2:
                    control |= ADDRESS_FULL
                records.append(config(TO_SOURCE, SOURCE_CONTROL, control, gap=gap))
                if rng.randrange(4):
                    time = (time + rng.getrandbits(rng.choice((4, 12, 24))) + 1) & ((1 << 64) - 1)
                    records.append(timestamp(time))
            elif pick < 92:
                register = rng.choice((TOP_CONTROL, TOP_PRIORITY, TOP_AGE_LIMIT, TOP_BURST_LIMIT,
                                       TOP_MAX_MATCH, TOP_IDLE_CLOSE, rng.randrange(6, 16)))
                value = rng.getrandbits(32) if register != TOP_CONTROL else rng.choice((0, 1, 1, 1))
                records.append(config(TO_TOP, register, value, gap=gap))
                if register == TOP_CONTROL and value == 0:
                    records.append(config(TO_TOP, TOP_CONTROL, 1, gap=rng.randrange(20, 200)))
            elif pick < 94:
                records.append(config(TO_SOURCE, rng.randrange(2, 16), rng.getrandbits(32), gap=gap))
            else:
                records.append(reserved(rng.choice((0, 7, 8, 9, 12, 15)), rng.getrandbits(120), gap=gap))
        # tracing and timestamps enabled again and a closing target, which flushes any open atom packet
        streams[source] = records[:1198] + [config(TO_SOURCE, SOURCE_CONTROL, TIMESTAMPS_ON), target(address + 0x100, gap=4)]
    return streams


# timestamp_enable: the traffic of each source up to RESET_PHASE, then the reset phase, in which the
# bench applies a core reset and resets sources 0 and 2 alone
RESET_PHASE = 4000
TIMESTAMPS_AGAIN = 1300


def cycles(records):
    return sum(record.gap + 1 for record in records)


def place_at(records, cycle):
    """The gap before the next record that puts it in the given cycle, counted from the first of records."""
    gap = cycle - cycles(records) - 1
    assert gap >= 0, f"records reach cycle {cycles(records)}, past {cycle}"
    return gap


class IgnoredTimes:
    """Values for timestamps sent while timestamp_enable is 0, never equal to a value that is sent.

    Values above every sent timestamp and values below every sent timestamp alternate, so an encoder
    that took one of them as the previous timestamp would send the next delta wrong or in full.
    """

    def __init__(self, source):
        self.high = 0xE000_0000_0000_0000 | (source << 56)
        self.low = 0x100 + (source << 12)
        self.count = 0

    def __call__(self, above=None):
        self.count += 1
        if above is None:
            above = self.count % 2
        if above:
            return self.high + 0x1_0000 * self.count + 0x33
        return self.low + self.count


def full_targets(count, rng, tag):
    # full addresses: the top byte changes every record
    return [target(rng.getrandbits(56) | (((tag + index) & 0xFF) << 56)) for index in range(count)]


def timestamps_mid_traffic(rng):
    base = 0x7800_0000
    ignored = IgnoredTimes(0)
    records = [context(0xA0000)]
    loop, sent = block_loop(base, 6, 6, rng, gap=1, time_every=3, time=0x3_0000)
    records += loop

    # atoms on both sides of an ignored timestamp, then a fill in a run of ignored timestamps
    splits = [(3, 5), (7, 9), (1, 15), (12, 6), (16, 2), (2, 2), (9, 4), (5, 11)]
    for step, (first, second) in enumerate(splits):
        records.append(config(TO_SOURCE, SOURCE_CONTROL, TIMESTAMPS_OFF, gap=2))
        records.append(timestamp(ignored(above=1)))
        records.append(atoms(rng.getrandbits(first), first, gap=1))
        records.append(timestamp(ignored(above=0)))
        records.append(atoms(rng.getrandbits(second), second))
        records.append(target(base + 0x1000 + 0x40 * step + rng.randrange(0, 0x40, 4), gap=1))
        records += [timestamp(ignored()) for _ in range((4, 12, 20, 30)[step % 4])]
        records.append(waypoint(base + 0x1800 + 0x40 * step))
        records.append(config(TO_SOURCE, SOURCE_CONTROL, TIMESTAMPS_ON, gap=1))

        # delta of step + 1 bytes from the last timestamp sent
        sent += (1 << (8 * step + 4)) + 0x11 * (step + 1)
        records.append(timestamp(sent))
        loop, sent = block_loop(base + 0x2000 + 0x100 * step, 3, 2, rng, gap=1, time_every=2, time=sent)
        records += loop

    # control values with trace_enable at 0, and writes in consecutive cycles
    records.append(config(TO_SOURCE, SOURCE_CONTROL, 0, gap=3))
    records += [target(base + 0x3000), timestamp(ignored()), atoms(0x5, 3)]
    records.append(config(TO_SOURCE, SOURCE_CONTROL, TIMESTAMP_ENABLE))
    records += [timestamp(ignored()), target(base + 0x3040), context(0xA0001)]
    records.append(config(TO_SOURCE, SOURCE_CONTROL, TIMESTAMPS_ON))
    sent += 0x1234
    records += [timestamp(sent), target(base + 0x3080, gap=1)]
    records.append(config(TO_SOURCE, SOURCE_CONTROL, TIMESTAMPS_OFF, gap=2))
    records.append(config(TO_SOURCE, SOURCE_CONTROL, TIMESTAMPS_ON))
    sent += 0x77
    records.append(timestamp(sent))
    records.append(config(TO_SOURCE, SOURCE_CONTROL, TIMESTAMPS_ON, gap=2))
    records.append(config(TO_SOURCE, SOURCE_CONTROL, TIMESTAMPS_OFF))
    records += [timestamp(ignored(above=0)), target(base + 0x30C0, gap=1)]

    # a timestamp below the last one sent is sent in full, one above it as a delta
    records.append(config(TO_SOURCE, SOURCE_CONTROL, TIMESTAMPS_ON, gap=2))
    records.append(timestamp(sent - 0x999))
    sent -= 0x999
    records.append(config(TO_SOURCE, SOURCE_CONTROL, TIMESTAMPS_OFF, gap=2))
    records += [timestamp(ignored(above=1), gap=1) for _ in range(3)]
    records.append(config(TO_SOURCE, SOURCE_CONTROL, TIMESTAMPS_ON, gap=1))
    sent += 0x5_0000
    records.append(timestamp(sent))

    # fills with flush_idle at 2 and at 20, the idle cycles filled with ignored timestamps
    for flush_idle, runs in ((2, (1, 3, 6, 7, 10)), (20, (12, 19, 25, 30))):
        records.append(config(TO_SOURCE, SOURCE_FLUSH_IDLE, flush_idle, gap=40))
        records.append(config(TO_SOURCE, SOURCE_CONTROL, TIMESTAMPS_OFF))
        for index, run in enumerate(runs):
            records.append(target(base + 0x4000 + 0x100 * flush_idle + 8 * index, gap=1))
            records += [timestamp(ignored()) for _ in range(run)]
        records.append(config(TO_SOURCE, SOURCE_CONTROL, TIMESTAMPS_ON, gap=1))
        sent += 0x40
        records.append(timestamp(sent))
        records.append(target(base + 0x4800 + flush_idle, gap=1))
    records.append(config(TO_SOURCE, SOURCE_FLUSH_IDLE, 8, gap=40))
    records.append(target(base + 0x5000, gap=1))
    return records, sent


def timestamps_overloaded(rng):
    ignored = IgnoredTimes(1)
    records = [context(0xA1000)]
    loop, sent = block_loop(0x7900_0000, 5, 4, rng, gap=1, time_every=2, time=0x5_0000)
    records += loop
    records.append(config(TO_SOURCE, SOURCE_CONTROL, TIMESTAMPS_OFF, gap=4))

    # Bursts of full-size targets from an empty FIFO, each two records longer than the one before,
    # and a run of 40 ignored timestamps behind each. An episode lasts at least the 12 words that
    # the FIFO must drain, so the bursts that end within an episode leave its end to a cycle that
    # brings an ignored timestamp.
    for burst, length in enumerate(range(14, 42, 2)):
        burst_records = []
        for index, record in enumerate(full_targets(length, rng, burst * 48)):
            if index % 5 == 2:
                burst_records.append(atoms(rng.getrandbits(12), 12))
            burst_records.append(record)
            if burst % 2 and index >= 12 and index % 3 == 0:
                burst_records.append(timestamp(ignored()))
        if burst == 9:
            burst_records.insert(20, context(0xA1100 + burst))
        records += first_gap(burst_records, 80)
        records += [timestamp(ignored()) for _ in range(40)]

    # sustained overload at about 7.4 bytes a cycle, above the 7.1 that the core rate drains
    steady = []
    for index, record in enumerate(full_targets(300, rng, 0xC0)):
        if index % 7 == 0:
            steady.append(atoms(rng.getrandbits(12), 12))
        steady.append(record)
        if index % 9 == 4:
            steady.append(timestamp(ignored()))
        if index % 60 == 30:
            steady.append(context(0xA1200 + index))
    records += first_gap(steady, 80)
    records += [timestamp(ignored()) for _ in range(40)]

    # a full timestamp stays due after the overflow packet while timestamps are ignored
    records += [timestamp(ignored(), gap=2) for _ in range(5)]
    records.append(config(TO_SOURCE, SOURCE_CONTROL, TIMESTAMPS_ON, gap=30))
    sent += 0x100
    records.append(timestamp(sent))
    loop, sent = block_loop(0x7910_0000, 5, 4, rng, gap=1, time_every=2, time=sent)
    records += loop
    records.append(target(0x7920_0000, gap=1))
    return records, sent


def timestamps_credit(rng):
    base = 0x7A00_0000
    ignored = IgnoredTimes(2)
    records = [context(0xA2000)]
    loop, sent = block_loop(base, 4, 4, rng, gap=1, time_every=2, time=0x7_0000)
    records += loop

    # Twelve full-size targets from an empty FIFO take 144 of the 161 bytes of credit, so two
    # more 12-byte records would start an episode. The ignored timestamps behind them must not.
    for burst in range(4):
        records.append(config(TO_SOURCE, SOURCE_CONTROL, TIMESTAMPS_OFF, gap=200))
        burst_records = full_targets(12, rng, 0x40 + 16 * burst)
        records += first_gap(burst_records, 200)
        records += [timestamp(ignored()) for _ in range(30)]
        records.append(config(TO_SOURCE, SOURCE_CONTROL, TIMESTAMPS_ON, gap=150))
        sent += 0x10 << (8 * burst)
        records.append(timestamp(sent))
        loop, sent = block_loop(base + 0x1000 * (burst + 1), 3, 2, rng, gap=1, time_every=2, time=sent)
        records += loop

    # atoms and fills around ignored timestamps with trace_enable toggled as well
    for step in range(12):
        value = (TIMESTAMPS_OFF, 0, TIMESTAMP_ENABLE, TIMESTAMPS_OFF)[step % 4]
        records.append(config(TO_SOURCE, SOURCE_CONTROL, value, gap=3))
        count = rng.randrange(1, 17)
        records.append(atoms(rng.getrandbits(count), count, gap=rng.randrange(2)))
        records += [timestamp(ignored(), gap=rng.randrange(2)) for _ in range(rng.randrange(1, 4))]
        count = rng.randrange(1, 17)
        records.append(atoms(rng.getrandbits(count), count, gap=rng.randrange(2)))
        records.append(waypoint(base + 0x8000 + 0x20 * step, gap=rng.randrange(3)))
        records += [timestamp(ignored(), gap=rng.randrange(2)) for _ in range(rng.randrange(0, 20))]
        records.append(config(TO_SOURCE, SOURCE_CONTROL, TIMESTAMPS_ON, gap=rng.randrange(3)))
        sent += rng.getrandbits(rng.choice((4, 12, 20, 36))) + 1
        records.append(timestamp(sent, gap=rng.randrange(2)))
        records.append(target(base + 0x9000 + 0x20 * step, gap=rng.randrange(4)))
    return records, sent


def timestamps_random(rng):
    address = 0x7B00_0000_0000
    ignored = IgnoredTimes(3)
    sent = 0x9_0000
    control = TIMESTAMPS_ON
    records = [context(0xA3000)]
    while cycles(records) < RESET_PHASE - 400:
        gap = rng.choice((0, 0, 0, 1, 2, 3, rng.randrange(4, 30)))
        pick = rng.randrange(100)
        if pick < 25:
            count = rng.randrange(1, 17)
            records.append(atoms(rng.getrandbits(count), count, gap=gap))
        elif pick < 45:
            address ^= rng.getrandbits(8 * rng.choice((0, 1, 1, 2, 3, 4)))
            maker = target if rng.randrange(4) else waypoint
            records.append(maker(address, gap=gap))
        elif pick < 50:
            records.append(context(rng.getrandbits(48), gap=gap))
        elif pick < 75:
            if control == TIMESTAMPS_ON:
                if rng.randrange(8):
                    sent += rng.getrandbits(rng.choice((4, 8, 16, 28))) + 1
                else:
                    sent -= rng.getrandbits(8) + 1
                records.append(timestamp(sent, gap=gap))
            else:
                records.append(timestamp(ignored(), gap=gap))
        elif pick < 90:
            # a timestamp in the cycle after most control writes
            control = rng.choice((0, TRACE_ENABLE, TIMESTAMP_ENABLE, TIMESTAMPS_ON, TIMESTAMPS_ON))
            records.append(config(TO_SOURCE, SOURCE_CONTROL, control, gap=gap))
            if rng.randrange(4):
                if control == TIMESTAMPS_ON:
                    sent += rng.getrandbits(rng.choice((4, 12, 24))) + 1
                    records.append(timestamp(sent))
                else:
                    records.append(timestamp(ignored()))
        elif pick < 94:
            records.append(config(TO_SOURCE, SOURCE_FLUSH_IDLE, rng.choice((1, 2, 8, 8, 20)), gap=gap))
        else:
            records.append(reserved(rng.choice((0, 7, 9, 15)), rng.getrandbits(120), gap=gap))
    records.append(config(TO_SOURCE, SOURCE_CONTROL, TIMESTAMPS_ON, gap=2))
    records.append(config(TO_SOURCE, SOURCE_FLUSH_IDLE, 8))
    records.append(target(address + 0x100, gap=2))
    return records, sent


def reset_phase(source, rng, sent):
    """Timestamps off on every source, on again TIMESTAMPS_AGAIN cycles later; the bench resets in between."""
    base = 0x7C00_0000 + (source << 24)
    records = [config(TO_SOURCE, SOURCE_CONTROL, TIMESTAMPS_OFF)]
    # light enough that no FIFO fills while the top holds every source through its bucket clear
    loop, time = block_loop(base, 5, 27, rng, gap=3, time_every=2, time=sent + 0x1_0000)
    records += loop
    records.append(config(TO_SOURCE, SOURCE_CONTROL, TIMESTAMPS_ON, gap=place_at(records, TIMESTAMPS_AGAIN)))
    time += 0x321
    records.append(timestamp(time))
    loop, time = block_loop(base + 0x1000, 5, 6, rng, gap=3, time_every=2, time=time)
    records += loop
    records.append(target(base + 0x2000, gap=1))
    return records


def timestamp_enable():
    builders = (timestamps_mid_traffic, timestamps_overloaded, timestamps_credit, timestamps_random)
    streams = {}
    for source, build in enumerate(builders):
        rng = seeded(f"timestamp_enable{source}")
        records, sent = build(rng)
        tail = reset_phase(source, rng, sent)
        streams[source] = records + first_gap(tail, place_at(records, RESET_PHASE))
    return streams


# address_full: the traffic of each source up to ADDRESS_PHASE, then the reset phase, in which the
# bench applies a core reset and resets sources 0 and 2 alone, as in the timestamp_enable run
ADDRESS_PHASE = 3400
OVERLOAD_START = 900
ADDRESSES_AGAIN = 1500

# context identifiers that open the parts of the overload on source 1, in this order
OVERLOAD_MARKS = {"light, delta": 0xB1A00, "light, whole": 0xB1A01, "light, after": 0xB1A02,
                  "heavy, delta": 0xB1B00, "heavy, whole": 0xB1B01, "heavy, after": 0xB1B02, "bursts": 0xB1C00}


def change_bytes(address, count, rng):
    """The address with byte count - 1 changed and the bytes above it kept, so the delta is count bytes."""
    if count == 0:
        return address
    shift = 8 * (count - 1)
    low = rng.getrandbits(shift) if shift else 0
    byte = (((address >> shift) & 0xFF) + rng.randrange(1, 256)) & 0xFF
    return (address >> (shift + 8) << (shift + 8)) | (byte << shift) | low


def addresses_mid_traffic(rng):
    base = 0x7D00_0000
    records = [context(0xB0000)]
    loop, time = block_loop(base, 6, 4, rng, gap=1, time_every=3, time=0x3_0000)
    records += loop
    address = base + 0x1000

    # An address in the cycle before and in the cycle after each write. After a set the delta would
    # be one or two bytes, and after a clear the address differs from the last one sent in step + 1
    # bytes. Timestamps are on in even steps. In steps 1 and 5 an open atom packet stands between
    # the address before the set and the write, and the address after it flushes the packet.
    for step in range(8):
        stamped = step % 2 == 0
        before = target if step % 4 < 2 else waypoint
        after = waypoint if step % 4 < 2 else target
        records.append(before(address, gap=2))
        if step in (1, 5):
            records.append(atoms(rng.getrandbits(12), 12))
        records.append(config(TO_SOURCE, SOURCE_CONTROL, WHOLE_TIMESTAMPS_ON if stamped else WHOLE_TIMESTAMPS_OFF))
        address = change_bytes(address, 1 + step % 2, rng)
        records.append(after(address))
        time += 0x40
        records += [atoms(rng.getrandbits(5), 5, gap=1), timestamp(time)]
        records.append(target(address, gap=1))
        address = change_bytes(address, 1, rng)
        records += [waypoint(address), atoms(rng.getrandbits(3), 3), target(address)]
        address = change_bytes(address, 2, rng)
        records.append(before(address, gap=1))
        records.append(config(TO_SOURCE, SOURCE_CONTROL, TIMESTAMPS_ON if stamped else TIMESTAMPS_OFF))
        address = change_bytes(address, step + 1, rng)
        records.append(after(address))
        records += [atoms(rng.getrandbits(8), 8, gap=1), target(change_bytes(address, 1, rng))]
        address = change_bytes(address, 1, rng)
        loop, time = block_loop(base + 0x2000 + 0x100 * step, 3, 2, rng, gap=1, time_every=2, time=time)
        records += loop

    # writes in consecutive cycles, the same address again, and control values with trace_enable at 0
    records.append(config(TO_SOURCE, SOURCE_CONTROL, WHOLE_TIMESTAMPS_ON, gap=3))
    records.append(config(TO_SOURCE, SOURCE_CONTROL, TIMESTAMPS_ON))
    records += [target(address), target(address)]
    records.append(config(TO_SOURCE, SOURCE_CONTROL, TIMESTAMPS_ON, gap=2))
    records.append(config(TO_SOURCE, SOURCE_CONTROL, WHOLE_TIMESTAMPS_ON))
    records += [target(address), waypoint(address), target(address + 4)]
    records.append(config(TO_SOURCE, SOURCE_CONTROL, ADDRESS_FULL, gap=2))
    records += [target(address + 0x100), context(0xB0001), atoms(0x5, 3)]
    records.append(config(TO_SOURCE, SOURCE_CONTROL, WHOLE_TIMESTAMPS_OFF))
    records += [target(address + 0x104), timestamp(time + 0x7777)]
    records.append(config(TO_SOURCE, SOURCE_CONTROL, TIMESTAMP_ENABLE | ADDRESS_FULL, gap=1))
    records += [waypoint(address + 0x108), timestamp(time + 0x8888)]
    records.append(config(TO_SOURCE, SOURCE_CONTROL, TIMESTAMPS_OFF))
    records += [target(address + 0x10C), waypoint(address + 0x10C)]
    records.append(config(TO_SOURCE, SOURCE_CONTROL, TIMESTAMPS_ON, gap=2))
    time += 0x100
    records += [timestamp(time), target(address + 0x200, gap=1)]

    # partial words with whole addresses, padded after flush_idle at 2 and at 20
    records.append(config(TO_SOURCE, SOURCE_CONTROL, WHOLE_TIMESTAMPS_ON, gap=20))
    for flush_idle, gaps in ((2, (1, 2, 3, 7, 10)), (20, (12, 19, 25, 30))):
        records.append(config(TO_SOURCE, SOURCE_FLUSH_IDLE, flush_idle, gap=40))
        for index, gap in enumerate(gaps):
            records.append(target(address + 0x300 + 0x10 * flush_idle + 8 * index, gap=gap))
    records.append(config(TO_SOURCE, SOURCE_FLUSH_IDLE, 8, gap=40))
    records.append(config(TO_SOURCE, SOURCE_CONTROL, TIMESTAMPS_ON, gap=1))
    records.append(target(address + 0x400, gap=1))
    return records


def overload_targets(count, rng, address, changed, atoms_every=0):
    """Targets in consecutive cycles that each change the given number of low bytes."""
    records = []
    for index in range(count):
        if atoms_every and index % atoms_every == atoms_every - 1:
            records.append(atoms(rng.getrandbits(12), 12))
        address = change_bytes(address, changed, rng)
        records.append(target(address))
    return records, address


def addresses_overloaded(rng):
    records = [context(0xB1000)]
    loop, _ = block_loop(0x7E00_0000, 5, 4, rng, gap=1, time_every=2, time=0x5_0000)
    records += loop
    address = 0x7E10_0000

    # Targets of one or two changed bytes with an atom record after every fifth, 3 bytes a cycle with
    # the bit at 0 and 8 with it at 1, against the 7.1 that the core rate drains. The overload starts
    # once sources 0 and 2 have finished their own traffic, so that with the bit at 0 none of it is
    # dropped.
    records.append(context(OVERLOAD_MARKS["light, delta"], gap=place_at(records, OVERLOAD_START)))
    light, address = overload_targets(240, rng, address, 2, atoms_every=6)
    records += light
    records.append(context(OVERLOAD_MARKS["light, whole"], gap=120))
    records.append(config(TO_SOURCE, SOURCE_CONTROL, WHOLE_TIMESTAMPS_ON))
    light, address = overload_targets(240, rng, address, 2, atoms_every=6)
    records += light
    records.append(config(TO_SOURCE, SOURCE_CONTROL, TIMESTAMPS_ON))
    records.append(context(OVERLOAD_MARKS["light, after"]))
    tail, address = overload_targets(40, rng, address, 1)
    records += tail

    # targets of seven changed bytes, 8 bytes a cycle with the bit at 0 and 9 with it at 1
    records.append(context(OVERLOAD_MARKS["heavy, delta"], gap=120))
    heavy, address = overload_targets(240, rng, address, 7)
    records += heavy
    records.append(config(TO_SOURCE, SOURCE_CONTROL, WHOLE_TIMESTAMPS_ON))
    records.append(context(OVERLOAD_MARKS["heavy, whole"]))
    heavy, address = overload_targets(240, rng, address, 7)
    records += heavy
    records.append(config(TO_SOURCE, SOURCE_CONTROL, TIMESTAMPS_ON))
    records.append(context(OVERLOAD_MARKS["heavy, after"]))
    tail, address = overload_targets(40, rng, address, 1)
    records += tail

    # Bursts of full-size targets from an empty FIFO, each two records longer than the one before,
    # then a write that sets or clears the bit and targets of one changed byte. An episode starts
    # about 18 records into a burst. The same write also comes after every second record from the
    # 17th on, so that any episode of three records or more in the burst holds a write.
    records.append(context(OVERLOAD_MARKS["bursts"], gap=120))
    for burst in range(6):
        value = TIMESTAMPS_ON if burst % 2 else WHOLE_TIMESTAMPS_ON
        burst_records = full_targets(20 + 2 * burst, rng, 0x20 * burst)
        for position in range(len(burst_records) - 1, 15, -2):
            burst_records.insert(position, config(TO_SOURCE, SOURCE_CONTROL, value))
        records += first_gap(burst_records, 80)
        records.append(config(TO_SOURCE, SOURCE_CONTROL, value))
        tail, address = overload_targets(20, rng, address, 1)
        records += tail
    records.append(config(TO_SOURCE, SOURCE_CONTROL, TIMESTAMPS_ON, gap=2))

    loop, _ = block_loop(0x7E20_0000, 5, 4, rng, gap=1, time_every=2, time=0x6_0000)
    records += first_gap(loop, 80)
    return records


def addresses_without_timestamps(rng):
    base = 0x7F00_0000
    records = [context(0xB2000)]
    loop, time = block_loop(base, 4, 4, rng, gap=1, time_every=2, time=0x7_0000)
    records += loop

    # the bit set through loops with timestamps off, whose ignored timestamps must leave the idle
    # count and the previous timestamp alone, and fills of words that end in whole addresses
    for step, flush_idle in enumerate((8, 2, 20, 8)):
        records.append(config(TO_SOURCE, SOURCE_FLUSH_IDLE, flush_idle, gap=30))
        records.append(config(TO_SOURCE, SOURCE_CONTROL, WHOLE_TIMESTAMPS_OFF))
        loop, _ = block_loop(base + 0x1000 * (step + 1), 4, 3, rng, atom_count=rng.randrange(1, 17),
                             gap=rng.choice((0, 1, 3)), time_every=2, time=0xE000_0000 + step)
        records += loop
        records += [waypoint(base + 0x1000 * (step + 1) + 0x800 + 8 * index, gap=flush_idle + index) for index in range(4)]
        records.append(config(TO_SOURCE, SOURCE_CONTROL, TIMESTAMPS_ON, gap=3))
        time += 0x1_0000
        records.append(timestamp(time))
        loop, time = block_loop(base + 0x1000 * (step + 1) + 0x400, 3, 2, rng, gap=1, time_every=2, time=time)
        records += loop
    records.append(config(TO_SOURCE, SOURCE_FLUSH_IDLE, 8, gap=30))
    records.append(target(base + 0x8000, gap=1))
    return records


def addresses_random(rng):
    address = 0x7F80_0000_0000
    time = 0x9_0000
    records = [context(0xB3000)]
    while cycles(records) < ADDRESS_PHASE - 400:
        gap = rng.choice((0, 0, 0, 1, 2, 3, rng.randrange(4, 30)))
        pick = rng.randrange(100)
        if pick < 25:
            count = rng.randrange(1, 17)
            records.append(atoms(rng.getrandbits(count), count, gap=gap))
        elif pick < 50:
            address = change_bytes(address, rng.choice((0, 1, 1, 2, 2, 3, 4)), rng)
            maker = target if rng.randrange(4) else waypoint
            records.append(maker(address, gap=gap))
        elif pick < 55:
            records.append(context(rng.getrandbits(48), gap=gap))
        elif pick < 70:
            time += rng.getrandbits(rng.choice((4, 8, 16))) + 1
            records.append(timestamp(time, gap=gap))
        elif pick < 90:
            # an address in the cycle after most control writes
            records.append(config(TO_SOURCE, SOURCE_CONTROL, rng.randrange(8), gap=gap))
            if rng.randrange(4):
                address = change_bytes(address, rng.choice((0, 1, 2)), rng)
                maker = target if rng.randrange(4) else waypoint
                records.append(maker(address))
        elif pick < 94:
            records.append(config(TO_SOURCE, SOURCE_FLUSH_IDLE, rng.choice((1, 2, 8, 8, 20)), gap=gap))
        else:
            records.append(reserved(rng.choice((0, 7, 9, 15)), rng.getrandbits(120), gap=gap))
    records.append(config(TO_SOURCE, SOURCE_CONTROL, TIMESTAMPS_ON, gap=2))
    records.append(config(TO_SOURCE, SOURCE_FLUSH_IDLE, 8))
    records.append(target(address + 0x100, gap=2))
    return records


def address_reset_phase(source, rng):
    """The bit set on sources 0 and 2 and clear on 1 and 3, then set on all four ADDRESSES_AGAIN cycles later."""
    base = 0x7F40_0000 + (source << 20)
    first = (WHOLE_TIMESTAMPS_ON, TIMESTAMPS_ON, WHOLE_TIMESTAMPS_OFF, TIMESTAMPS_OFF)[source]
    records = [config(TO_SOURCE, SOURCE_CONTROL, first)]
    # light enough that no FIFO fills while the top holds every source through its bucket clear
    loop, time = block_loop(base, 5, 14, rng, atom_count=4, gap=7, time_every=2, time=0xA_0000 + (source << 16))
    records += loop
    records.append(config(TO_SOURCE, SOURCE_CONTROL, WHOLE_TIMESTAMPS_ON, gap=place_at(records, ADDRESSES_AGAIN)))
    loop, time = block_loop(base + 0x1000, 5, 4, rng, atom_count=4, gap=7, time_every=2, time=time)
    records += loop
    records.append(config(TO_SOURCE, SOURCE_CONTROL, TIMESTAMPS_ON, gap=2))
    records.append(target(base + 0x2000))
    return records


def address_full():
    builders = (addresses_mid_traffic, addresses_overloaded, addresses_without_timestamps, addresses_random)
    streams = {}
    for source, build in enumerate(builders):
        rng = seeded(f"address_full{source}")
        records = build(rng)
        tail = address_reset_phase(source, rng)
        streams[source] = records + first_gap(tail, place_at(records, ADDRESS_PHASE))
    return streams


RUNS = {
    "workload": workload,
    "latency": latency,
    "source_reset": source_reset,
    "core_reset": core_reset,
    "overload": overload,
    "burst": burst,
    "backpressure": backpressure,
    "config": config_run,
    "matches": matches,
    "random1": lambda: random_run(1),
    "random2": lambda: random_run(2),
    "timestamp_enable": timestamp_enable,
    "address_full": address_full,
}


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    for run, build in RUNS.items():
        for old in CASES.glob(f"{run}_src*.hex"):
            old.unlink()
        for source, records in build().items():
            assert len(records) <= MAX_RECORDS, f"{run} source {source}: {len(records)} records"
            hexfiles.write_records(CASES / f"{run}_src{source}.hex", records, f"{run} source {source}")

    system = decoder_system()
    for source in range(4):
        assert system.decoded(source) == system.expected(source), f"decoder scenario, source {source}"
    hexfiles.write_beats(CASES / "decoder_beats.hex", system.beats, "decoder check beats")
    hexfiles.write_events(CASES / "decoder_events.hex", system.decoder.events, "decoder check events")


if __name__ == "__main__":
    main()
