from .compressor import Arbiter, Compressor, CoreReset
from .decoder import Decoder
from .encoder import SourceEncoder

CORE_RESET_GAP = 400


class System:
    """Four encoders, the merge, the compressor and a decoder, end to end.

    A core reset is a Reset(source=False) at the same place in every stream.
    The merge of each stretch between core resets starts from the restart
    words, and the pipeline has drained before the next core reset.
    """

    def __init__(self, streams, policies=None, flush_idle=8):
        policies = list(policies or []) + [None] * 4
        self.streams = [list(stream) for stream in streams] + [[] for _ in range(4 - len(streams))]
        self.encoders = [SourceEncoder(policies[i], flush_idle=flush_idle) for i in range(4)]

    def encode(self):
        words = [encoder.run(stream) for encoder, stream in zip(self.encoders, self.streams)]
        stretches = [self._stretches(encoder, source_words) for encoder, source_words in zip(self.encoders, words)]
        count = len(stretches[0])
        assert all(len(parts) == count for parts in stretches), "core resets differ between sources"
        merged = []
        cycle = 0
        for part in range(count):
            merged.append(CoreReset(cycle))
            arbiter = Arbiter([stretches[source][part] for source in range(4)], start_cycle=cycle + 1)
            merged += arbiter.merge()
            cycle = arbiter.cycle + CORE_RESET_GAP
        self.merged = merged
        self.compressor = Compressor()
        self.beats = [beat.data for beat in self.compressor.run(merged)]
        return self.beats

    def decode(self, beats=None):
        self.decoder = Decoder()
        self.decoder.run(self.beats if beats is None else beats)
        return self.decoder

    def run(self):
        self.encode()
        return self.decode()

    @staticmethod
    def _stretches(encoder, words):
        bounds = encoder.core_restarts + [len(words)]
        parts = []
        for start, end in zip(bounds, bounds[1:]):
            base = words[start].cycle
            parts.append([type(word)(word.cycle - base, word.kind, word.data) for word in words[start:end]])
        return parts

    def expected(self, source):
        return self.encoders[source].expected_events()

    def decoded(self, source):
        return self.decoder.source_events(source)
