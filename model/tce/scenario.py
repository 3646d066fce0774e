from .encoder import ScheduledDrops
from .programs import block_loop, full_size, seeded, regap
from .records import (
    Reset, atoms, target, waypoint, context, timestamp, config, reserved,
    TO_TOP, TOP_MAX_MATCH, TOP_IDLE_CLOSE,
)
from .system import System


def every_packet(base):
    """Atoms of every count, addresses of every prefix length, deltas of every size."""
    records = [context(0xABCDEF000000 | base)]
    for count in range(1, 17):
        records.append(atoms(0x9C35 >> (count % 5), count))
        records.append(waypoint(base))
    address = base
    for length in range(9):
        address ^= 0x5A << (8 * length) if length else 0
        records.append(target(address))
    time = 0x1000
    for length in range(1, 9):
        time += 1 << (8 * length - 5)
        records.append(timestamp(time))
    records.append(timestamp(time - 3))
    records.append(reserved(11, 0x77))
    records.append(timestamp(time - 3))
    return records


def repeated_words(base, count):
    """Two atom bytes and two one-byte addresses per three records, so every word is the same."""
    records = []
    for _ in range(count * 2):
        records += [atoms(0xF0, 8), target(base), waypoint(base)]
    return records


def decoder_streams():
    rng = seeded("decoder")
    loop, _ = block_loop(0x8000_0000, 7, 6, rng, atom_count=5)

    source0 = every_packet(0x0123_4567_89AB_CDEF)
    source0 += [target(0x8000_0000)] + repeated_words(0x8000_0000, 40)
    source0.append(config(TO_TOP, TOP_MAX_MATCH, 12))
    source0 += loop
    source0.append(config(TO_TOP, TOP_MAX_MATCH, 255))
    source0.append(config(TO_TOP, TOP_IDLE_CLOSE, 6))
    source0 += regap(loop, 3)
    source0.append(target(0x8000_1000, gap=200))

    source1 = [context(0x1111, gap=600)] + loop + loop[:25]
    source1.append(Reset(gap=0))
    source1 += every_packet(0x0123_4567_0000_0000)[:12] + loop[:20]

    source2 = [context(0x2222, gap=900)] + full_size(9, rng)
    source2.append(Reset(gap=1))
    source2 += [target(0x8200_0000), timestamp(0x55)]

    source3 = [context(0x3333, gap=1100)] + full_size(120, rng) + [target(0x8300_0000, gap=50)]
    source3 += every_packet(0x0300_0000_0000_0000)[:20]

    streams = [source0, source1, source2, source3]
    for source, stream in enumerate(streams):
        stream.append(Reset(gap=100, source=False))
        stream += [context(0x4444 + source, gap=10 * source)] + repeated_words(0x8400_0000 + source, 6)
        stream.append(target(0x8400_0100 + source))
    drops = [None, None, None, ScheduledDrops([(1160, 1200)])]
    return streams, drops


def decoder_system():
    streams, drops = decoder_streams()
    system = System(streams, drops)
    system.run()
    return system
