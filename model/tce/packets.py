from .records import MASK64, MASK48

PAD = 0x00
ATOM_HEADER = 0x10
TARGET_HEADER = 0x20
WAYPOINT_HEADER = 0x30
CONTEXT_HEADER = 0x40
DELTA_HEADER = 0x50
FULL_TIME_HEADER = 0x68
OVERFLOW_HEADER = 0x70

COUNT_LIMIT = 0xFFFF


def little_endian(value, count):
    return bytes((value >> (8 * i)) & 0xFF for i in range(count))


def atom_packet(taken):
    count = len(taken)
    assert 1 <= count <= 16
    bits = 0
    for i, bit in enumerate(taken):
        bits |= (bit & 1) << i
    return bytes([ATOM_HEADER | (count - 1)]) + little_endian(bits, (count + 7) // 8)


def address_length(address, previous):
    for length in range(9):
        if (address >> (8 * length)) == (previous >> (8 * length)):
            return length
    return 8


def address_packet(header, address, previous, full):
    length = 8 if full else address_length(address, previous)
    return bytes([header | length]) + little_endian(address, length)


def context_packet(identifier):
    return bytes([CONTEXT_HEADER]) + little_endian(identifier & MASK48, 6)


def timestamp_packet(time, previous, full):
    if full or time < previous:
        return bytes([FULL_TIME_HEADER]) + little_endian(time, 8)
    delta = time - previous
    length = max(1, (delta.bit_length() + 7) // 8)
    return bytes([DELTA_HEADER | length]) + little_endian(delta, length)


def overflow_packet(count):
    return bytes([OVERFLOW_HEADER]) + little_endian(min(count, COUNT_LIMIT), 2)


def packet_length(header):
    kind = header >> 4
    low = header & 0xF
    if header == PAD:
        return 1
    if kind == 1:
        return 1 + (low + 1 + 7) // 8
    if kind in (2, 3) and low <= 8:
        return 1 + low
    if header == CONTEXT_HEADER:
        return 7
    if kind == 5 and 1 <= low <= 8:
        return 1 + low
    if header == FULL_TIME_HEADER:
        return 9
    if header == OVERFLOW_HEADER:
        return 3
    return None


def word_bytes(word):
    return little_endian(word & MASK64, 8)


def bytes_word(data):
    assert len(data) == 8
    return int.from_bytes(data, "little")
