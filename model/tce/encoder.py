from collections import deque
from dataclasses import dataclass

from . import packets
from .records import (
    ATOMS, TARGET, WAYPOINT, CONTEXT, TIMESTAMP, CONFIG, DATA_TYPES, TO_SOURCE,
    SOURCE_CONTROL, SOURCE_FLUSH_IDLE, TRACE_ENABLE, TIMESTAMP_ENABLE, ADDRESS_FULL, Reset,
    EV_ATOM, EV_TARGET, EV_WAYPOINT, EV_CONTEXT, EV_TIMESTAMP, EV_OVERFLOW, EV_RESTART,
)

KIND_DATA = 0
KIND_CONFIG = 1
KIND_PAD = 2
KIND_RESTART = 3

RECOVERY_BYTES = 10
HELD_BACK_WORDS = 2
CYCLE_BYTES = 16
PAD_WORD_IDLE = 16
FAST_LOW_WATER_BYTES = 40
RATE_WINDOW = 8
RATE_COUNT = 6

LARGEST = {ATOMS: 3, TARGET: 9, WAYPOINT: 9, CONTEXT: 7, TIMESTAMP: 9}


@dataclass
class FifoWord:
    cycle: int
    kind: int
    data: int = 0


@dataclass
class Packet:
    data: bytes
    events: list
    remaining: int = 0
    lost: bool = False


class AdmitAll:
    """Admission that never fails: the FIFO is taken to be popped fast enough."""

    def tick(self, encoder, cycle, written):
        pass

    def admit(self, encoder, record, largest):
        return True

    def resume(self, encoder, cycle):
        return True

    def reset(self, encoder):
        pass


class ScheduledDrops:
    """Drop windows given as (first, resume) pairs of clk_src cycles.

    Records in [first, resume) fail admission, and an open episode ends in the
    first cycle outside every window.
    """

    def __init__(self, windows):
        self.windows = sorted(windows)

    def tick(self, encoder, cycle, written):
        pass

    def admit(self, encoder, record, largest):
        cycle = encoder.cycle
        return not any(first <= cycle < resume for first, resume in self.windows)

    def resume(self, encoder, cycle):
        return not any(first <= cycle < resume for first, resume in self.windows)

    def reset(self, encoder):
        pass


class CreditModel:
    """FIFO credit seen by the write side, with a fixed pop rate on the read side.

    The read side pops at most one word per clk_src cycle at the given average
    rate, and the pointers take sync_cycles to cross each way. This stands in
    for the real clock crossing, so the drop points it gives are approximate.
    """

    def __init__(self, depth=16, pop_rate=1066.0 / 1200.0, sync_cycles=3, margin=1, low_water_bytes=None,
                 fast_low_water_bytes=FAST_LOW_WATER_BYTES):
        assert sync_cycles >= 2, "the rate window takes each freed word a cycle before the credit does"
        self.depth = depth
        if low_water_bytes is None:
            low_water_bytes = max(8 * (depth // 2), fast_low_water_bytes)
        self.low_water_bytes = low_water_bytes
        self.fast_low_water_bytes = fast_low_water_bytes
        self.pop_rate = pop_rate
        self.sync_cycles = sync_cycles
        self.full_threshold = depth - margin
        self.queue_bytes = 8 * depth
        self.reset(None)

    def reset(self, encoder):
        # A reset of either side empties the FIFO, and the restart word is the first entry after it.
        cycle = encoder.cycle if encoder is not None else 0
        self.entries = deque([cycle])
        self.written = 1
        self.popped = 0
        self.popped_history = deque([0] * self.sync_cycles)
        self.pop_credit = 0.0
        self.freed = deque([False] * RATE_WINDOW, maxlen=RATE_WINDOW)

    def occupancy_seen(self):
        return self.written - self.popped_history[0]

    def tick(self, encoder, cycle, written):
        if written is not None:
            self.entries.append(cycle)
            self.written += 1

        # an empty FIFO banks at most one pop
        self.pop_credit += self.pop_rate
        if self.entries and cycle - self.entries[0] >= self.sync_cycles and self.pop_credit >= 1.0:
            self.entries.popleft()
            self.popped += 1
            self.pop_credit -= 1.0
        self.pop_credit = min(1.0, self.pop_credit)

        self.popped_history.append(self.popped)
        self.popped_history.popleft()

        # The partition shifts a freed word into its rate window one cycle before its credit counts
        # the word, so the window takes it from the next stage of the delay line.
        self.freed.append(self.popped_history[1] > self.popped_history[0])

    def full_rate(self):
        return sum(self.freed) >= RATE_COUNT

    # a partial word counts as a whole word in both tests
    def free_words(self, encoder):
        committed = -(-encoder.committed_bytes() // 8) + len(encoder.config_pending)
        return self.full_threshold - self.occupancy_seen() - committed

    def credit(self, encoder):
        return self.free_words(encoder) - HELD_BACK_WORDS

    def admit(self, encoder, record, largest):
        if record.kind == CONFIG:
            return self.free_words(encoder) >= HELD_BACK_WORDS
        committed = encoder.committed_bytes()
        words = -(-(committed + largest) // 8) + len(encoder.config_pending)
        fits_fifo = self.full_threshold - self.occupancy_seen() - HELD_BACK_WORDS >= words
        fits_queue = 8 * -(-committed // 8) + largest + RECOVERY_BYTES <= self.queue_bytes
        return fits_fifo and fits_queue

    # The free words include the two held back, as the partition's credit does.
    def resume(self, encoder, cycle):
        credit = 8 * self.free_words(encoder)
        if credit >= self.low_water_bytes:
            return True
        return self.full_rate() and credit >= self.fast_low_water_bytes


class SourceEncoder:
    """Record decoder, encoders and byte packer of one source partition, per clk_src cycle."""

    def __init__(self, policy=None, flush_idle=8, pad_words=True):
        self.policy = policy or AdmitAll()
        self.pad_words = pad_words
        self.flush_idle = flush_idle
        self.trace_enable = 1
        self.timestamp_enable = 1
        self.address_full = 0
        self.cycle = 0
        self.words = []
        self.packets = []
        self.stream = []
        self.log = []
        self.core_restarts = []
        self.last_context = 0
        self.reset(source=False)

    def _clear(self):
        self.open_atoms = []
        self.open_atom_events = []
        self.previous_address = 0
        self.previous_time = 0
        self.full_address = True
        self.full_time = True
        self.restart_context = True
        self.queue = deque()
        self.config_pending = []
        self.idle = 0
        self.write_idle = 0
        self.last_pad = True
        self.drop_count = 0
        self.episode = False
        self.episode_start = None
        self.cycle_bytes = 0

    def committed_bytes(self):
        open_bytes = len(packets.atom_packet(self.open_atoms)) if self.open_atoms else 0
        return len(self.queue) + open_bytes

    # packets into the byte queue

    def _emit(self, data, events):
        packet = Packet(bytes(data), list(events), remaining=len(data))
        self.packets.append(packet)
        self.stream.append(packet)
        for byte in data:
            self.queue.append((byte, packet))
        self.cycle_bytes += len(data)
        assert self.cycle_bytes <= CYCLE_BYTES, "more than 16 bytes in one cycle"

    def _flush_atoms(self):
        if self.open_atoms:
            self._emit(packets.atom_packet(self.open_atoms), self.open_atom_events)
            self.open_atoms = []
            self.open_atom_events = []

    def _send_context(self):
        self._emit(packets.context_packet(self.last_context), [(EV_CONTEXT, self.last_context)])
        self.restart_context = False

    def _encode(self, record):
        kind = record.kind
        if kind == ATOMS:
            taken = [(record.atom_bits >> i) & 1 for i in range(record.atom_count)]
            if len(self.open_atoms) + len(taken) > 16:
                self._flush_atoms()
            self.open_atoms += taken
            self.open_atom_events += [(EV_ATOM, bit) for bit in taken]
            if len(self.open_atoms) == 16:
                self._flush_atoms()
            return
        self._flush_atoms()
        if kind in (TARGET, WAYPOINT):
            header = packets.TARGET_HEADER if kind == TARGET else packets.WAYPOINT_HEADER
            event = EV_TARGET if kind == TARGET else EV_WAYPOINT
            full = self.full_address or self.address_full
            self._emit(packets.address_packet(header, record.address, self.previous_address, full),
                       [(event, record.address)])
            self.previous_address = record.address
            self.full_address = False
        elif kind == CONTEXT:
            self._emit(packets.context_packet(record.context), [(EV_CONTEXT, record.context)])
        elif kind == TIMESTAMP:
            self._emit(packets.timestamp_packet(record.address, self.previous_time, self.full_time),
                       [(EV_TIMESTAMP, record.address)])
            self.previous_time = record.address
            self.full_time = False

    def _largest(self, record):
        if record.kind == CONFIG:
            return 0
        return LARGEST[record.kind]

    def _taken(self, record):
        if record.kind == TIMESTAMP and not self.timestamp_enable:
            return False
        return record.kind in DATA_TYPES and self.trace_enable

    def _counted(self, record):
        if record.kind == CONFIG:
            return record.destination != TO_SOURCE
        return self._taken(record)

    def _count_drop(self, index, record):
        self.drop_count += 1
        self.log.append(("dropped", index))

    def _recover(self):
        self._emit(packets.overflow_packet(self.drop_count), [(EV_OVERFLOW, min(self.drop_count, packets.COUNT_LIMIT))])
        self._send_context()
        self.log.append(("overflow", self.drop_count))
        self.drop_count = 0
        self.episode = False
        self.full_address = True
        self.full_time = True

    def _record(self, record, index):
        kind = record.kind
        if kind == CONFIG and record.destination == TO_SOURCE:
            if record.register == SOURCE_CONTROL:
                self.trace_enable = int(bool(record.value & TRACE_ENABLE))
                self.timestamp_enable = int(bool(record.value & TIMESTAMP_ENABLE))
                self.address_full = int(bool(record.value & ADDRESS_FULL))
            elif record.register == SOURCE_FLUSH_IDLE:
                self.flush_idle = record.value & 0xFF
            self.log.append(("source_config", index))
            return
        # reserved types, data while trace_enable is 0 and timestamps while timestamp_enable is 0
        if kind != CONFIG and not self._taken(record):
            self.log.append(("ignored", index))
            return

        if self.episode:
            self._count_drop(index, record)
            return

        if not self.policy.admit(self, record, self._largest(record)):
            self._flush_atoms()
            self.episode = True
            self.episode_start = self.cycle
            self._count_drop(index, record)
            return

        self.log.append(("admitted", index))
        if kind == CONFIG:
            self.config_pending.append(record.config_word)
        else:
            self._encode(record)

    def _write(self):
        flush_idle = max(1, self.flush_idle)
        if self.config_pending:
            return FifoWord(self.cycle, KIND_CONFIG, self.config_pending.pop(0))
        if len(self.queue) >= 8 or (self.queue and self.idle >= flush_idle):
            data = bytearray()
            while self.queue and len(data) < 8:
                byte, packet = self.queue.popleft()
                data.append(byte)
                packet.remaining -= 1
            data += bytes(8 - len(data))
            return FifoWord(self.cycle, KIND_DATA, packets.bytes_word(bytes(data)))
        if self.pad_words and not self.last_pad and self.write_idle >= PAD_WORD_IDLE:
            return FifoWord(self.cycle, KIND_PAD, 0)
        return None

    def step(self, record=None, index=None):
        self.cycle_bytes = 0
        written = self._write()
        if written is not None:
            self.words.append(written)
            self.last_pad = written.kind == KIND_PAD
            self.write_idle = 0
        else:
            self.write_idle += 1

        queued = len(self.queue)
        # a context record writes the last context whether admitted or dropped, but not while trace_enable is 0
        if record is not None and record.kind == CONTEXT and self.trace_enable:
            self.last_context = record.context

        # the restart's context packet is formed after the register write of the first cycle
        if self.restart_context:
            self._send_context()

        if self.episode and self.cycle != self.episode_start and self.policy.resume(self, self.cycle):
            if record is not None and self._counted(record):
                self._count_drop(index, record)
                record = None
            self._recover()
        if record is not None:
            self._record(record, index)

        if self.cycle_bytes or len(self.queue) > queued:
            self.idle = 0
        else:
            self.idle += 1
        self.policy.tick(self, self.cycle, written)
        self.cycle += 1

    def reset(self, source=True):
        for packet in self.packets:
            if packet.remaining:
                packet.lost = True
        if source:
            self.last_context = 0
            self.trace_enable = 1
            self.timestamp_enable = 1
            self.address_full = 0
            self.flush_idle = 8
        self._clear()
        if not source:
            self.core_restarts.append(len(self.words))
        self.words.append(FifoWord(self.cycle, KIND_RESTART, 0))
        self.stream.append(("restart", source))
        self.log.append(("restart", self.cycle))
        self.policy.reset(self)

    def run(self, items, tail=64):
        for index, item in enumerate(items):
            for _ in range(item.gap):
                self.step()
            if isinstance(item, Reset):
                self.reset(item.source)
                for record in item.ignored:
                    if record.kind == CONTEXT and self.trace_enable:
                        self.last_context = record.context
                continue
            self.step(item, index)
        for _ in range(tail):
            self.step()
        return self.words

    def expected_events(self):
        events = []
        for entry in self.stream:
            if isinstance(entry, tuple):
                # a core reset also gives the top's restart token for all sources
                events += [(EV_RESTART, 0)] * (1 if entry[1] else 2)
            elif not entry.lost:
                events += entry.events
        return events
