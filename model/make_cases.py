#!/usr/bin/env python3
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from tce.records import (
    atoms, target, waypoint, context, timestamp, config, reserved,
    TO_SOURCE, TO_TOP, SOURCE_CONTROL, SOURCE_FLUSH_IDLE,
    TOP_CONTROL, TOP_PRIORITY, TOP_AGE_LIMIT, TOP_BURST_LIMIT, TOP_MAX_MATCH, TOP_IDLE_CLOSE,
)
from tce.programs import block_loop, uniform_loop, full_size, regap, first_gap, seeded
from tce import hexfiles
from tce.scenario import decoder_system

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
MAX_RECORDS = 4096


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
            elif pick < 84:
                records.append(config(TO_SOURCE, SOURCE_FLUSH_IDLE, rng.choice((0, 1, 2, 8, 8, 8, 20, 60)), gap=gap))
            elif pick < 86:
                records.append(config(TO_SOURCE, SOURCE_CONTROL, 0, gap=gap))
                records += [target(address + 4 * step, gap=rng.randrange(3)) for step in range(rng.randrange(1, 6))]
                records.append(config(TO_SOURCE, SOURCE_CONTROL, 1))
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
        # tracing enabled again and a closing target, which flushes any open atom packet
        streams[source] = records[:1198] + [config(TO_SOURCE, SOURCE_CONTROL, 1), target(address + 0x100, gap=4)]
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
