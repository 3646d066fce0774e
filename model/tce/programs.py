import random

from .records import atoms, target, timestamp

TIME_STEP = 0x25


def block_loop(base, blocks, iterations, rng, atom_count=8, span=0x40, gap=0, time_every=0, time=0x1000):
    """A loop of basic blocks: an atom record then a taken target per block.

    The blocks, their atoms and the timestamp delta are the same in every
    iteration, so the packet bytes repeat and the words repeat with them.
    """
    body = []
    for block in range(blocks):
        body.append((rng.getrandbits(atom_count), base + span * block + rng.randrange(0, span, 4)))
    records = []
    for iteration in range(iterations):
        for number, (bits, address) in enumerate(body):
            records.append(atoms(bits, atom_count, gap=gap))
            records.append(target(address, gap=gap))
            if time_every and number % time_every == time_every - 1:
                time += TIME_STEP
                records.append(timestamp(time, gap=gap))
    return records, time


def uniform_loop(base, blocks, iterations, gap=0):
    """Blocks of four bytes each (two atom bytes, a one-byte target), so the word period is blocks / 2."""
    records = []
    for iteration in range(iterations):
        for block in range(blocks):
            records.append(atoms(0xA5 ^ block, 8, gap=gap))
            records.append(target(base + (block & 0xFF), gap=gap))
    return records


def full_size(count, rng, start=0, gap=0, atoms_every=0):
    """Records of nine-byte packets: full addresses and falling, so full, timestamps.

    With atoms_every set, an atom record of 12 atoms opens a packet that the
    next full-size record flushes, which gives that record the largest output
    of 12 bytes.
    """
    records = []
    time = 0xF000_0000_0000_0000 - start * 0x1_0000
    for index in range(start, start + count):
        if atoms_every and index % atoms_every == 0:
            records.append(atoms(rng.getrandbits(12), 12, gap=gap))
        if index % 2:
            time -= 0x1_0000 + rng.getrandbits(12)
            records.append(timestamp(time, gap=gap))
        else:
            records.append(target(rng.getrandbits(56) | ((index & 0xFF) << 56), gap=gap))
    return records


def regap(records, gap):
    return [type(record)(record.data, gap) for record in records]


def first_gap(records, gap):
    if not records:
        return records
    return [type(records[0])(records[0].data, gap)] + records[1:]


def seeded(name):
    return random.Random(sum(ord(character) * 131 ** i for i, character in enumerate(name)) & 0xFFFFFFFF)
