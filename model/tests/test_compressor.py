import pytest

from helpers import decode
from tce.compressor import (
    Compressor, CoreReset, MergedWord, Token, beat_data, bucket_index, word_tag, TopRegisters,
)
from tce.decoder import DecodeError
from tce.encoder import KIND_DATA, KIND_CONFIG, KIND_RESTART
from tce.records import config, TO_TOP, TOP_CONTROL, TOP_MAX_MATCH, TOP_IDLE_CLOSE

MASK64 = (1 << 64) - 1


def run(words, start=1, spacing=1):
    stream = [CoreReset(0)]
    cycle = start
    for item in words:
        if item is None:
            cycle += 1
            continue
        source, kind, data = item
        stream.append(MergedWord(cycle, source, kind, data))
        cycle += spacing
    compressor = Compressor()
    compressor.run(stream)
    return compressor


def data(source, word):
    return (source, KIND_DATA, word)


def top_config(register, value):
    return (0, KIND_CONFIG, config(TO_TOP, register, value).data & MASK64)


def matches(compressor):
    return [token for token in compressor.tokens if token.kind == "match"]


def replayed(compressor, source=0):
    return decode([beat.data for beat in compressor.beats], parse=False).words[source]


def test_hash_and_tag():
    assert bucket_index(0) == 0
    assert bucket_index(1 << 63) == 1
    assert bucket_index(0x7F) == 0x7F
    assert bucket_index(0x7F | (0x7F << 7)) == 0
    assert word_tag(0x1234_5678_9ABC_DEF0) == (0x1234_5678_9ABC ^ 0xDEF0)


def test_beat_format():
    beat = beat_data(Token("match", 2, distance=5, length=7), Token("literal", 3, word=0xABCD))
    assert beat & 1 and (beat >> 1) & 3 == 2 and (beat >> 3) & 0x7FF == 5 and (beat >> 14) & 0xFF == 7
    assert (beat >> 22) & 3 == 1 and (beat >> 24) & 3 == 3 and beat >> 64 == 0xABCD
    assert (beat >> 30) & ((1 << 34) - 1) == 0
    restart = beat_data(None, Token("restart", mask=0b0100))
    assert (restart >> 22) & 3 == 2 and (restart >> 26) & 0xF == 0b0100


def test_literals_only_for_distinct_words():
    words = [data(0, 0x1000 + i) for i in range(20)]
    compressor = run(words)
    assert not matches(compressor)
    assert replayed(compressor) == [0x1000 + i for i in range(20)]


def test_repeated_word_gives_an_overlapping_match_of_distance_one():
    words = [data(0, 0xAAAA_5555_1234_0000)] * 40 + [data(0, 0x77)]
    compressor = run(words)
    found = matches(compressor)
    assert found and found[0].distance == 1 and found[0].length > 1
    assert replayed(compressor) == [word[2] for word in words]


def test_period_of_eight_words_never_matches():
    body = [data(0, 0x5000 + i * 0x10001) for i in range(8)]
    compressor = run(body * 6)
    assert not matches(compressor)
    assert compressor.statistics["write_bank_drops"] > 0


def test_period_of_four_words_keeps_the_lower_way():
    body = [data(0, 0x6000 + i * 0x10001) for i in range(4)]
    compressor = run(body * 12)
    assert compressor.statistics["lane_bank_drops"] > 0
    assert all(token.distance == 4 for token in matches(compressor))
    assert replayed(compressor) == [word[2] for word in body * 12]


def test_max_match_limits_the_length():
    body = [data(0, 0x7000 + i * 0x10001) for i in range(5)]
    compressor = run([top_config(TOP_MAX_MATCH, 6), None] + body * 10)
    lengths = [token.length for token in matches(compressor)]
    assert max(lengths) == 6
    assert replayed(compressor) == [word[2] for word in body * 10]


def test_idle_close_sends_the_match_token_alone():
    body = [data(0, 0x8000 + i * 0x10001) for i in range(3)]
    compressor = run([top_config(TOP_IDLE_CLOSE, 4), None] + body * 3 + [None] * 20 + [data(0, 0x99)])
    alone = [beat.data for beat in compressor.beats if beat.data & 1 and not (beat.data >> 22) & 3]
    assert alone
    assert replayed(compressor) == [word[2] for word in body * 3] + [0x99]


def test_another_source_closes_the_match():
    body = [data(0, 0x9000 + i * 0x10001) for i in range(3)]
    words = body * 4 + [data(1, 0x4242)] + body
    compressor = run(words)
    decoder = decode([beat.data for beat in compressor.beats], parse=False)
    assert decoder.words[0] == [word[2] for word in body * 5]
    assert decoder.words[1] == [0x4242]
    assert all(token.source == 0 for token in matches(compressor))


def test_restart_closes_the_match_in_the_same_beat():
    body = [data(1, 0xA000 + i * 0x10001) for i in range(3)]
    words = body * 4 + [(1, KIND_RESTART, 0)] + body
    compressor = run(words)
    both = [beat.data for beat in compressor.beats if beat.data & 1 and (beat.data >> 22) & 3 == 2]
    assert len(both) == 1 and (both[0] >> 26) & 0xF == 0b0010


def test_compression_off_sends_literals():
    body = [data(0, 0xB000 + i * 0x10001) for i in range(3)]
    words = [top_config(TOP_CONTROL, 0), None] + body * 4 + [top_config(TOP_CONTROL, 1), None] + body * 4
    compressor = run(words)
    literals = [token for token in compressor.tokens if token.kind == "literal"]
    assert len(literals) >= 12 and matches(compressor)
    assert replayed(compressor) == [word[2] for word in body * 8]


def test_configuration_from_other_sources_is_discarded():
    registers = TopRegisters()
    body = [data(1, 0xC000 + i * 0x10001) for i in range(3)]
    words = [(1, KIND_CONFIG, config(TO_TOP, TOP_CONTROL, 0).data & MASK64), None] + body * 4
    compressor = run(words)
    assert compressor.registers.compress_enable == registers.compress_enable
    assert matches(compressor)


def test_back_to_back_repeats_need_the_bucket_forwarding():
    words = [data(0, 0xD00D), data(0, 0xE00E)] * 8
    compressor = run(words)
    assert matches(compressor)
    assert matches(compressor)[0].distance == 2


def test_core_reset_restarts_every_source_and_empties_the_history():
    body = [MergedWord(1 + i, 0, KIND_DATA, 0xF000 + (i % 3) * 0x10001) for i in range(9)]
    after = [MergedWord(500 + i, 0, KIND_DATA, 0xF000 + (i % 3) * 0x10001) for i in range(9)]
    compressor = Compressor()
    compressor.run([CoreReset(0)] + body + [CoreReset(400)] + after)
    restarts = [beat for beat in compressor.beats if (beat.data >> 22) & 3 == 2 and (beat.data >> 26) & 0xF == 0xF]
    assert len(restarts) == 2
    later = [token for token in compressor.tokens[compressor.tokens.index(Token("restart", mask=0xF), 1):]
             if token.kind == "match"]
    assert all(token.distance <= 3 for token in later)
    decoder = decode([beat.data for beat in compressor.beats], parse=False)
    assert decoder.words[0][9:] == [word.data for word in after]


def test_decoder_rejects_bad_beats():
    literal = beat_data(None, Token("literal", 0, word=5))
    decoder = decode([literal], parse=False)
    with pytest.raises(DecodeError):
        decoder.beat(literal | (1 << 40))
    with pytest.raises(DecodeError):
        decoder.beat(0)
    with pytest.raises(DecodeError):
        decoder.beat(beat_data(Token("match", 0, distance=3, length=1)))
    with pytest.raises(DecodeError):
        decoder.beat(3 << 22)
    with pytest.raises(DecodeError):
        decode([beat_data(None, Token("literal", 0, word=0x90))])


def test_aged_heads_win_over_bursts_and_classes():
    from tce.compressor import Arbiter
    from tce.encoder import FifoWord
    from tce.records import TOP_PRIORITY, TOP_AGE_LIMIT, TOP_BURST_LIMIT
    age_limit = 60
    settings = [(TOP_CONTROL, 0), (TOP_PRIORITY, 0xE4), (TOP_AGE_LIMIT, age_limit), (TOP_BURST_LIMIT, 8)]
    sources = [[FifoWord(0, KIND_CONFIG, config(TO_TOP, register, value).data & MASK64) for register, value in settings]]
    sources[0] += [FifoWord(1, KIND_DATA, 0x1000 + index) for index in range(600)]
    sources += [[FifoWord(1, KIND_DATA, (source << 32) + index) for index in range(600)] for source in range(1, 4)]
    merged = Arbiter(sources, start_cycle=1).merge()
    window = [word for word in merged if 100 <= word.cycle < 1000]
    for source in range(4):
        cycles = [word.cycle for word in window if word.source == source]
        assert cycles, f"source {source} is never granted"
        # three other aged heads may be granted first
        assert max(later - earlier for earlier, later in zip(cycles, cycles[1:])) <= age_limit + 3


@pytest.mark.parametrize("age_limit", [1, 2])
def test_small_age_limit_grants_every_busy_source(age_limit):
    from tce.compressor import Arbiter
    from tce.encoder import FifoWord
    from tce.records import TOP_PRIORITY, TOP_AGE_LIMIT, TOP_BURST_LIMIT
    settings = [(TOP_PRIORITY, 0xE4), (TOP_AGE_LIMIT, age_limit), (TOP_BURST_LIMIT, 8)]
    sources = [[FifoWord(0, KIND_CONFIG, config(TO_TOP, register, value).data & MASK64) for register, value in settings]]
    sources[0] += [FifoWord(1, KIND_DATA, 0x1000 + index) for index in range(400)]
    sources += [[FifoWord(1, KIND_DATA, (source << 32) + index) for index in range(400)] for source in range(1, 4)]
    merged = Arbiter(sources, start_cycle=1).merge()

    # every source has a word queued for the whole window
    window = [word for word in merged if 20 <= word.cycle < 400]
    assert all(word.kind == KIND_DATA for word in window)
    for source in range(4):
        cycles = [word.cycle for word in window if word.source == source]
        assert len(cycles) >= len(window) // 4 - 1, f"source {source} is granted {len(cycles)} times"
        assert max(later - earlier for earlier, later in zip(cycles, cycles[1:])) <= 4
