import random

import pytest

from scanmodel import codec
from scanmodel.codec import K27_7, K28_3, K28_5, K29_7, VALID_K

ALL_SYMBOLS = [(b, False) for b in range(256)] + [(b, True) for b in sorted(VALID_K)]


def disparity(code):
    ones = bin(code).count("1")
    return 2 * ones - 10


@pytest.mark.parametrize("rd", [-1, 1])
def test_every_code_word_balanced_or_two(rd):
    for byte, k in ALL_SYMBOLS:
        code, new_rd = codec.encode_symbol(byte, k, rd)
        d = disparity(code)
        assert d in (0, 2 * -rd), (byte, k, rd, d)
        assert new_rd == (rd if d == 0 else -rd)


@pytest.mark.parametrize("rd", [-1, 1])
def test_decode_of_encode_is_identity(rd):
    for byte, k in ALL_SYMBOLS:
        code, new_rd = codec.encode_symbol(byte, k, rd)
        assert codec.decode_symbol(code, rd) == (byte, k, new_rd, None)


def test_code_words_are_distinct():
    seen = {}
    for rd in (-1, 1):
        for byte, k in ALL_SYMBOLS:
            code, _ = codec.encode_symbol(byte, k, rd)
            assert seen.setdefault(code, (byte, k)) == (byte, k)


def random_stream(rng, length):
    specials = [K28_5, K28_3, K27_7, K29_7]
    return [(rng.choice(specials), True) if rng.random() < 0.2 else (rng.randrange(256), False)
            for _ in range(length)]


def encode_stream(symbols):
    encoder = codec.Encoder()
    bits = []
    for byte, k in symbols:
        bits.extend(codec.code_bits(encoder.symbol(byte, k)))
    return bits


def longest_run(bits):
    best = run = 1
    for a, b in zip(bits, bits[1:]):
        run = run + 1 if a == b else 1
        best = max(best, run)
    return best


def test_no_run_longer_than_five_and_bounded_disparity():
    rng = random.Random(5)
    bits = encode_stream(random_stream(rng, 20000))
    assert longest_run(bits) <= 5

    # Running sum from RD- is 0 or 2 at every symbol end and varies by 6 at most
    total = 0
    sums = []
    for i, bit in enumerate(bits):
        total += 1 if bit else -1
        sums.append(total)
        if i % 10 == 9:
            assert total in (0, 2)
    assert max(sums) - min(sums) <= 6


def test_every_pair_of_symbols_keeps_run_limit():
    for rd in (-1, 1):
        for first, k1 in ALL_SYMBOLS:
            code, middle = codec.encode_symbol(first, k1, rd)
            head = codec.code_bits(code)
            for second, k2 in ((0x00, False), (0xFF, False), (K28_5, True), (0x07, False), (0xF8, False)):
                tail = codec.code_bits(codec.encode_symbol(second, k2, middle)[0])
                assert longest_run(head + tail) <= 5


def test_comma_only_in_k28_5():
    rng = random.Random(6)
    symbols = random_stream(rng, 20000)
    bits = encode_stream(symbols)
    placed = {10 * i for i, (byte, k) in enumerate(symbols) if k and byte == K28_5}
    assert set(codec.find_commas(bits)) == placed


def test_a_and_s_and_t_carry_no_comma():
    for byte in (K28_3, K27_7, K29_7):
        for rd in (-1, 1):
            code, _ = codec.encode_symbol(byte, True, rd)
            assert codec.find_commas(codec.code_bits(code)) == []


def test_known_code_words():
    # K28.5 and D21.5 as printed in every 8b/10b table, abcdei fghj
    assert codec.code_bits(codec.encode_symbol(K28_5, True, -1)[0]) == [0, 0, 1, 1, 1, 1, 1, 0, 1, 0]
    assert codec.code_bits(codec.encode_symbol(K28_5, True, 1)[0]) == [1, 1, 0, 0, 0, 0, 0, 1, 0, 1]
    assert codec.code_bits(codec.encode_symbol(0xB5, False, -1)[0]) == [1, 0, 1, 0, 1, 0, 1, 0, 1, 0]


def test_errors_are_reported():
    code, _ = codec.encode_symbol(0x00, False, -1)
    assert codec.decode_symbol(code, 1)[3] == "disparity"
    invalid = [c for c in range(1024) if c not in codec._ANY_RD]
    assert invalid
    for c in invalid:
        assert codec.decode_symbol(c, -1)[3] == "code"


def test_control_symbol_must_exist():
    with pytest.raises(codec.CodeError):
        codec.encode_symbol(0x00, True, -1)
