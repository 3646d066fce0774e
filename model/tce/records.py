from dataclasses import dataclass

ATOMS = 1
TARGET = 2
WAYPOINT = 3
CONTEXT = 4
TIMESTAMP = 5
CONFIG = 6

DATA_TYPES = (ATOMS, TARGET, WAYPOINT, CONTEXT, TIMESTAMP)

TO_SOURCE = 0
TO_TOP = 1

# source registers
SOURCE_CONTROL = 0
SOURCE_FLUSH_IDLE = 1

# control bits
TRACE_ENABLE = 0x1
TIMESTAMP_ENABLE = 0x2
ADDRESS_FULL = 0x4

# top registers
TOP_CONTROL = 0
TOP_PRIORITY = 1
TOP_AGE_LIMIT = 2
TOP_BURST_LIMIT = 3
TOP_MAX_MATCH = 4
TOP_IDLE_CLOSE = 5

MASK64 = (1 << 64) - 1
MASK48 = (1 << 48) - 1


@dataclass(frozen=True)
class Record:
    data: int
    gap: int = 0

    @property
    def kind(self):
        return self.data & 0xF

    @property
    def atom_count(self):
        return ((self.data >> 8) & 0xF) + 1

    @property
    def atom_bits(self):
        return (self.data >> 16) & ((1 << self.atom_count) - 1)

    @property
    def address(self):
        return (self.data >> 64) & MASK64

    @property
    def context(self):
        return (self.data >> 64) & MASK48

    @property
    def destination(self):
        return (self.data >> 8) & 1

    @property
    def register(self):
        return (self.data >> 12) & 0xF

    @property
    def value(self):
        return (self.data >> 32) & 0xFFFFFFFF

    @property
    def config_word(self):
        return self.data & MASK64


@dataclass(frozen=True)
class Reset:
    """Reset of the FIFO write side before the next record.

    A source reset also clears the last context and the source registers,
    which a core reset passed through the handshake leaves alone. Records in
    ``ignored`` arrive while the write side is in the clear state: they are not
    encoded or counted, but a context among them writes the last context.
    """
    gap: int = 0
    source: bool = True
    ignored: tuple = ()


def atoms(bits, count, gap=0):
    assert 1 <= count <= 16
    bits &= (1 << count) - 1
    return Record(ATOMS | ((count - 1) << 8) | (bits << 16), gap)


def target(address, gap=0):
    return Record(TARGET | ((address & MASK64) << 64), gap)


def waypoint(address, gap=0):
    return Record(WAYPOINT | ((address & MASK64) << 64), gap)


def context(identifier, gap=0):
    return Record(CONTEXT | ((identifier & MASK48) << 64), gap)


def timestamp(time, gap=0):
    return Record(TIMESTAMP | ((time & MASK64) << 64), gap)


def config(destination, register, value, gap=0):
    return Record(CONFIG | (destination << 8) | (register << 12) | ((value & 0xFFFFFFFF) << 32), gap)


def reserved(kind, payload=0, gap=0):
    assert kind == 0 or kind >= 7
    return Record(kind | (payload << 4), gap)


# decoded events
EV_ATOM = 1
EV_TARGET = 2
EV_WAYPOINT = 3
EV_CONTEXT = 4
EV_TIMESTAMP = 5
EV_OVERFLOW = 6
EV_RESTART = 7
