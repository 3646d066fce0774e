import math
from dataclasses import dataclass, field

from .encoder import KIND_DATA, KIND_CONFIG, KIND_PAD, KIND_RESTART
from .records import (
    TOP_CONTROL, TOP_PRIORITY, TOP_AGE_LIMIT, TOP_BURST_LIMIT, TOP_MAX_MATCH, TOP_IDLE_CLOSE,
)

POSITION_MASK = 0x7FFF
HISTORY_WORDS = 2048
MAX_DISTANCE = HISTORY_WORDS - 1
BANKS = 8
ROWS = 128
WAYS = 4

SOURCE_PERIOD_PS = 833.333
CORE_PERIOD_PS = 938.086
CROSSING_CYCLES = 4


@dataclass
class MergedWord:
    cycle: int
    source: int
    kind: int
    data: int = 0


@dataclass
class CoreReset:
    cycle: int


@dataclass
class Beat:
    cycle: int
    data: int


@dataclass
class Token:
    kind: str
    source: int = 0
    word: int = 0
    distance: int = 0
    length: int = 0
    mask: int = 0


class TopRegisters:
    def __init__(self):
        self.compress_enable = 1
        self.priority = 0
        self.age_limit = 16
        self.burst_limit = 16
        self.max_match = 255
        self.idle_close = 32

    def write(self, word):
        register = (word >> 12) & 0xF
        value = (word >> 32) & 0xFFFFFFFF
        if register == TOP_CONTROL:
            self.compress_enable = value & 1
        elif register == TOP_PRIORITY:
            self.priority = value & 0xFF
        elif register == TOP_AGE_LIMIT:
            self.age_limit = value & 0xFF
        elif register == TOP_BURST_LIMIT:
            self.burst_limit = value & 0xFF
        elif register == TOP_MAX_MATCH:
            self.max_match = value & 0xFF
        elif register == TOP_IDLE_CLOSE:
            self.idle_close = value & 0xFF


def bucket_index(word):
    index = 0
    for shift in range(0, 63, 7):
        index ^= (word >> shift) & 0x7F
    return index ^ ((word >> 63) & 1)


def word_tag(word):
    return ((word >> 16) ^ (word & 0xFFFF)) & ((1 << 48) - 1)


def beat_data(match=None, second=None):
    data = 0
    if match is not None:
        assert 1 <= match.distance <= MAX_DISTANCE and 1 <= match.length <= 255
        data |= 1 | (match.source << 1) | (match.distance << 3) | (match.length << 14)
    if second is not None:
        if second.kind == "literal":
            data |= (1 << 22) | (second.source << 24) | (second.word << 64)
        else:
            data |= (2 << 22) | (second.mask << 26)
    assert data, "a beat must hold a token"
    return data


class Arbiter:
    """Merge of the four source queues, one word per clk_core cycle.

    Word arrival at the top is estimated from the clk_src write cycle and a
    fixed crossing latency, so merge cycles are approximate.
    """

    def __init__(self, sources, start_cycle=0):
        self.queues = [list(words) for words in sources]
        self.registers = TopRegisters()
        self.cycle = start_cycle

    @staticmethod
    def arrival(write_cycle, start_cycle):
        return start_cycle + math.ceil((write_cycle + 1) * SOURCE_PERIOD_PS / CORE_PERIOD_PS) + CROSSING_CYCLES

    def merge(self):
        queues = []
        for words in self.queues:
            arrivals = [(self.arrival(word.cycle, self.cycle), word) for word in words if word.kind != KIND_PAD]
            queues.append(arrivals)
        heads = [0] * 4
        head_since = [None] * 4
        current = None
        grants = 0
        merged = []
        cycle = self.cycle
        while any(heads[i] < len(queues[i]) for i in range(4)):
            ready = []
            for i in range(4):
                if heads[i] < len(queues[i]) and queues[i][heads[i]][0] <= cycle:
                    if head_since[i] is None:
                        head_since[i] = max(queues[i][heads[i]][0], cycle)
                    ready.append(i)
            if not ready:
                cycle += 1
                continue
            registers = self.registers
            age_limit = max(1, registers.age_limit)
            burst_limit = max(1, registers.burst_limit)
            aged = [i for i in ready if cycle - head_since[i] >= age_limit]

            def rank(i):
                return (-((registers.priority >> (2 * i)) & 3), head_since[i], i)

            # the wait counter of a head saturates at 255 cycles, where class decides
            def aged_rank(i):
                return (-min(cycle - head_since[i], 255), -((registers.priority >> (2 * i)) & 3), i)

            # an aged head wins over a burst and over every class, and starts a new burst
            if aged:
                choice = min(aged, key=aged_rank)
                grants = 1
            elif current in ready and grants < burst_limit:
                choice = current
                grants += 1
            else:
                choice = min(ready, key=rank)
                grants = grants + 1 if choice == current else 1
            current = choice
            word = queues[choice][heads[choice]][1]
            heads[choice] += 1
            head_since[choice] = None
            merged.append(MergedWord(cycle, choice, word.kind, word.data))
            if word.kind == KIND_CONFIG:
                if choice == 0:
                    registers.write(word.data)
                cycle += 1
            cycle += 1
        self.cycle = cycle
        return merged


@dataclass
class InFlight:
    word: MergedWord
    position: int = 0
    enable: int = 1
    max_match: int = 255
    role: str = "literal"
    plan: int = 0
    last: bool = False
    lanes: dict = field(default_factory=dict)
    distances: dict = field(default_factory=dict)
    lane_data: dict = field(default_factory=dict)


@dataclass
class Plan:
    open: bool = False
    number: int = 0
    source: int = 0
    count: int = 0
    lanes: dict = field(default_factory=dict)


@dataclass
class Match:
    open: bool = False
    number: int = 0
    source: int = 0
    live: set = field(default_factory=set)
    length: int = 0
    distances: dict = field(default_factory=dict)
    idle: int = 0


class Compressor:
    """Top pipeline from the merge register to the beat, per clk_core cycle.

    A word merged in cycle m is in cycle 2 (bucket read, configuration write)
    at m + 1, selects candidates and plans its lanes at m + 3, meets its banks
    at m + 4 and is compared at m + 7. Its beat, if any, is formed at m + 8.
    A close found by the compare reaches the lane plan one cycle later.
    """

    def __init__(self):
        self.beats = []
        self.tokens = []
        self.statistics = {"data_words": 0, "literals": 0, "matched_words": 0, "matches": 0, "restarts": 0,
                           "write_bank_drops": 0, "lane_bank_drops": 0}
        self._reset_state()

    def _reset_state(self):
        self.registers = TopRegisters()
        self.buckets = [[(0, 0, 0)] * WAYS for _ in range(ROWS)]
        self.history = [0] * HISTORY_WORDS
        self.position = 0
        self.pipeline = {}
        self.plan = Plan()
        self.match = Match()
        self.close = None

    # cycle 2: configuration, position

    def _stage2(self, word):
        if word.kind == KIND_CONFIG:
            if word.source == 0:
                self.registers.write(word.data)
            return None
        if word.kind == KIND_PAD:
            return None
        if word.kind == KIND_RESTART:
            word = MergedWord(word.cycle, word.source, word.kind, 1 << word.source)
        flight = InFlight(word, enable=self.registers.compress_enable, max_match=self.registers.max_match)
        if word.kind == KIND_DATA:
            flight.position = self.position
            self.position = (self.position + 1) & POSITION_MASK
            self.statistics["data_words"] += 1
        return flight

    # cycle 4: candidates, bucket write-back, lane plan

    def _candidates(self, flight):
        word = flight.word.data
        position = flight.position
        index = bucket_index(word)
        row = self.buckets[index]
        tag = word_tag(word)
        kept = {}
        distances = {}
        banks = set()
        for way, (valid, candidate, way_tag) in enumerate(row):
            distance = (position - candidate) & POSITION_MASK
            if not valid or way_tag != tag or not 1 <= distance <= MAX_DISTANCE:
                continue
            if distance % BANKS == 0:
                self.statistics["write_bank_drops"] += 1
                continue
            if candidate % BANKS in banks:
                self.statistics["lane_bank_drops"] += 1
                continue
            banks.add(candidate % BANKS)
            kept[way] = candidate % HISTORY_WORDS
            distances[way] = distance
        self.buckets[index] = [(1, position, tag)] + row[:WAYS - 1]
        return kept, distances

    def _stage4(self, flight, close):
        plan = self.plan
        live = plan.open and not (close is not None and close == plan.number)
        if flight is None:
            plan.open = live
            return
        is_data = flight.word.kind == KIND_DATA
        kept, distances = self._candidates(flight) if is_data else ({}, {})
        continuing = is_data and flight.enable and live and flight.word.source == plan.source
        opening = is_data and flight.enable and not continuing and bool(kept)
        count = plan.count if continuing else 0
        flight.last = count + 1 >= flight.max_match
        flight.plan = plan.number
        if continuing:
            flight.role = "continue"
            flight.lanes = dict(plan.lanes)
            plan.open = not flight.last
        elif opening:
            flight.role = "open"
            flight.lanes = dict(kept)
            flight.distances = distances
            plan.number = (plan.number + 1) % 8
            flight.plan = plan.number
            plan.open = not flight.last
            plan.source = flight.word.source
        else:
            plan.open = False
        if continuing or opening:
            plan.count = count + 1
            plan.lanes = {lane: (position + 1) % HISTORY_WORDS for lane, position in flight.lanes.items()}

    # cycle 5: history write and lane reads

    def _stage5(self, flight):
        for lane, position in flight.lanes.items():
            flight.lane_data[lane] = self.history[position]
        if flight.word.kind == KIND_DATA:
            self.history[flight.position % HISTORY_WORDS] = flight.word.data

    # cycle 8: compares, continue or end, tokens

    def _stage8(self, flight):
        match = self.match
        valid = flight is not None
        is_data = valid and flight.word.kind == KIND_DATA
        is_restart = valid and flight.word.kind == KIND_RESTART
        last = valid and flight.last
        hits = {lane for lane, data in flight.lane_data.items() if data == flight.word.data} if is_data else set()
        belongs = is_data and flight.role == "continue" and match.open and flight.plan == match.number
        hit_continue = match.live & hits if belongs else set()
        hit_open = hits if is_data and flight.role == "open" else set()
        extend = bool(hit_continue) and not last
        finish = bool(hit_continue) and last
        start = bool(hit_open) and not last
        start_short = bool(hit_open) and last and not match.open
        close_old = match.open and valid and not hit_continue
        close_idle = match.open and not valid and match.idle + 1 >= self.registers.idle_close
        literal = is_data and not (extend or finish or start or start_short)

        tokens = []
        if start_short:
            tokens.append(Token("match", flight.word.source, distance=flight.distances[min(hit_open)], length=1))
        elif finish:
            tokens.append(Token("match", match.source, distance=match.distances[min(hit_continue)],
                                length=match.length + 1))
        elif close_old or close_idle:
            tokens.append(Token("match", match.source, distance=match.distances[min(match.live)],
                                length=match.length))
        if literal:
            tokens.append(Token("literal", flight.word.source, word=flight.word.data))
        elif is_restart:
            tokens.append(Token("restart", mask=flight.word.data & 0xF))

        close = None
        if (valid and not (extend or start)) or close_idle:
            close = flight.plan if valid else match.number

        if extend:
            match.idle = 0
        elif start:
            match.open = True
            match.idle = 0
        elif valid or close_idle:
            match.open = False
        elif match.open:
            match.idle += 1
        if extend:
            match.live = hit_continue
            match.length += 1
        elif start:
            match.live = hit_open
            match.length = 1
            match.number = flight.plan
            match.source = flight.word.source
            match.distances = dict(flight.distances)

        for token in tokens:
            if token.kind == "match":
                self.statistics["matches"] += 1
                self.statistics["matched_words"] += token.length
            elif token.kind == "literal":
                self.statistics["literals"] += 1
            else:
                self.statistics["restarts"] += 1
        return tokens, close

    def _beat(self, cycle, tokens):
        if tokens:
            self.tokens += tokens
            match = tokens[0] if tokens[0].kind == "match" else None
            second = tokens[-1] if tokens[-1].kind != "match" else None
            self.beats.append(Beat(cycle, beat_data(match, second)))

    def _core_reset(self, cycle):
        self._reset_state()
        self._beat(cycle, [Token("restart", mask=0xF)])

    def run(self, stream, drain=600):
        items = sorted(stream, key=lambda item: item.cycle)
        if not items:
            return self.beats
        merged = {}
        resets = set()
        for item in items:
            if isinstance(item, CoreReset):
                resets.add(item.cycle)
            else:
                assert item.cycle not in merged, "two words merged in one cycle"
                merged[item.cycle] = item
        for cycle in range(items[0].cycle, items[-1].cycle + drain):
            if cycle in resets:
                self._core_reset(cycle)
                continue
            close = self.close
            self._stage4(self.pipeline.get(cycle - 3), close)
            flight = self.pipeline.get(cycle - 4)
            if flight is not None:
                self._stage5(flight)
            tokens, self.close = self._stage8(self.pipeline.pop(cycle - 7, None))
            self._beat(cycle + 1, tokens)
            word = merged.get(cycle - 1)
            if word is not None:
                flight = self._stage2(word)
                if flight is not None:
                    self.pipeline[cycle - 1] = flight
        return self.beats
