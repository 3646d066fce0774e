from . import packets
from .compressor import HISTORY_WORDS
from .records import (
    MASK64, EV_ATOM, EV_TARGET, EV_WAYPOINT, EV_CONTEXT, EV_TIMESTAMP, EV_OVERFLOW, EV_RESTART,
)


class DecodeError(Exception):
    pass


class PacketParser:
    def __init__(self, source, events):
        self.source = source
        self.events = events
        self.restart()

    def restart(self):
        self.pending = bytearray()
        self.previous_address = 0
        self.previous_time = 0

    def _event(self, kind, value):
        self.events.append((self.source, kind, value))

    def feed(self, data):
        for byte in data:
            if not self.pending and byte == packets.PAD:
                continue
            self.pending.append(byte)
            length = packets.packet_length(self.pending[0])
            if length is None:
                raise DecodeError(f"source {self.source}: reserved header {self.pending[0]:#04x}")
            if len(self.pending) == length:
                self._packet(bytes(self.pending))
                self.pending = bytearray()

    def _packet(self, packet):
        header = packet[0]
        kind = header >> 4
        body = int.from_bytes(packet[1:], "little")
        if kind == 1:
            for i in range((header & 0xF) + 1):
                self._event(EV_ATOM, (body >> i) & 1)
        elif kind in (2, 3):
            length = header & 0xF
            keep = MASK64 ^ ((1 << (8 * length)) - 1)
            address = (self.previous_address & keep) | body
            self.previous_address = address
            self._event(EV_TARGET if kind == 2 else EV_WAYPOINT, address)
        elif header == packets.CONTEXT_HEADER:
            self._event(EV_CONTEXT, body)
        elif kind == 5:
            self.previous_time = (self.previous_time + body) & MASK64
            self._event(EV_TIMESTAMP, self.previous_time)
        elif header == packets.FULL_TIME_HEADER:
            self.previous_time = body
            self._event(EV_TIMESTAMP, body)
        elif header == packets.OVERFLOW_HEADER:
            self._event(EV_OVERFLOW, body)


class Decoder:
    def __init__(self, parse=True):
        self.parse = parse
        self.events = []
        self.history = []
        self.words = [[] for _ in range(4)]
        self.parsers = [PacketParser(source, self.events) for source in range(4)]

    def _append(self, source, word):
        self.history.append(word)
        if len(self.history) > HISTORY_WORDS:
            del self.history[0]
        self.words[source].append(word)
        if self.parse:
            self.parsers[source].feed(packets.word_bytes(word))

    def beat(self, data):
        if (data >> 30) & ((1 << 34) - 1):
            raise DecodeError(f"beat {data:#034x}: bits [63:30] are not zero")
        second = (data >> 22) & 3
        if not data & 1 and second == 0:
            raise DecodeError(f"beat {data:#034x}: no token")
        if data & 1:
            source = (data >> 1) & 3
            distance = (data >> 3) & 0x7FF
            length = (data >> 14) & 0xFF
            if distance == 0 or length == 0 or distance > len(self.history):
                raise DecodeError(f"beat {data:#034x}: match of distance {distance}, length {length} "
                                  f"with {len(self.history)} words of history")
            for _ in range(length):
                self._append(source, self.history[-distance])
        if second == 1:
            self._append((data >> 24) & 3, (data >> 64) & MASK64)
        elif second == 2:
            mask = (data >> 26) & 0xF
            if not mask:
                raise DecodeError(f"beat {data:#034x}: restart with an empty mask")
            if mask == 0xF:
                self.history = []
            for source in range(4):
                if mask >> source & 1:
                    self.parsers[source].restart()
                    self.events.append((source, EV_RESTART, 0))
        elif second == 3:
            raise DecodeError(f"beat {data:#034x}: reserved second token")

    def run(self, beats):
        for data in beats:
            self.beat(data)
        return self.events

    def source_events(self, source):
        return [(kind, value) for event_source, kind, value in self.events if event_source == source]
