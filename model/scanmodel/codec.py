"""8b/10b line code with running disparity."""

# 5b/6b codes as (RD- code, RD+ code), bits written abcdei from the left
_SIX = [
    ("100111", "011000"), ("011101", "100010"), ("101101", "010010"), ("110001", "110001"),
    ("110101", "001010"), ("101001", "101001"), ("011001", "011001"), ("111000", "000111"),
    ("111001", "000110"), ("100101", "100101"), ("010101", "010101"), ("110100", "110100"),
    ("001101", "001101"), ("101100", "101100"), ("011100", "011100"), ("010111", "101000"),
    ("011011", "100100"), ("100011", "100011"), ("010011", "010011"), ("110010", "110010"),
    ("001011", "001011"), ("101010", "101010"), ("011010", "011010"), ("111010", "000101"),
    ("110011", "001100"), ("100110", "100110"), ("010110", "010110"), ("110110", "001001"),
    ("001110", "001110"), ("101110", "010001"), ("011110", "100001"), ("101011", "010100"),
]
_SIX_K28 = ("001111", "110000")

# 3b/4b codes, bits written fghj from the left
_FOUR_DATA = [
    ("1011", "0100"), ("1001", "1001"), ("0101", "0101"), ("1100", "0011"),
    ("1101", "0010"), ("1010", "1010"), ("0110", "0110"), ("1110", "0001"),
]
_FOUR_DATA_A7 = ("0111", "1000")
_FOUR_K = [
    ("1011", "0100"), ("0110", "1001"), ("1010", "0101"), ("1100", "0011"),
    ("1101", "0010"), ("0101", "1010"), ("1001", "0110"), ("0111", "1000"),
]

K28_5 = 0xBC
K28_3 = 0x7C
K27_7 = 0xFB
K29_7 = 0xFD
VALID_K = {0x1C | (y << 5) for y in range(8)} | {0xF7, 0xFB, 0xFD, 0xFE}


class CodeError(ValueError):
    pass


def _disparity(bits):
    return 2 * bits.count("1") - len(bits)


def encode_symbol(byte, k, rd):
    """Return (code, new_rd); code is an int with bit a in bit 0 (sent first)."""
    x = byte & 0x1F
    y = byte >> 5
    if k and byte not in VALID_K:
        raise CodeError(f"K.{x}.{y} is not a control symbol")

    column = 0 if rd < 0 else 1
    six = (_SIX_K28 if k and x == 28 else _SIX[x])[column]
    if _disparity(six) != 0:
        rd = -rd

    column = 0 if rd < 0 else 1
    if k:
        four = _FOUR_K[y][column]
    elif y == 7 and ((rd < 0 and x in (17, 18, 20)) or (rd > 0 and x in (11, 13, 14))):
        four = _FOUR_DATA_A7[column]
    else:
        four = _FOUR_DATA[y][column]
    if _disparity(four) != 0:
        rd = -rd

    bits = six + four
    code = sum(1 << i for i, bit in enumerate(bits) if bit == "1")
    return code, rd


def _build_decode_table():
    table = {}
    for rd in (-1, 1):
        for k in (False, True):
            for byte in range(256):
                if k and byte not in VALID_K:
                    continue
                code, new_rd = encode_symbol(byte, k, rd)
                table[(code, rd)] = (byte, k, new_rd)
    return table


_DECODE = _build_decode_table()
_ANY_RD = {code: value for (code, _), value in _DECODE.items()}


def decode_symbol(code, rd):
    """Return (byte, k, new_rd, error) where error is None, 'code' or 'disparity'."""
    entry = _DECODE.get((code, rd))
    if entry is not None:
        return entry[0], entry[1], entry[2], None
    entry = _ANY_RD.get(code)
    if entry is not None:
        return entry[0], entry[1], entry[2], "disparity"
    return 0, False, rd, "code"


def code_bits(code):
    return [(code >> i) & 1 for i in range(10)]


def _build_encode_table():
    table = {}
    for rd in (-1, 1):
        for byte in range(256):
            table[(byte, False, rd)] = encode_symbol(byte, False, rd)
        for byte in VALID_K:
            table[(byte, True, rd)] = encode_symbol(byte, True, rd)
    return table


_ENCODE = _build_encode_table()


class Encoder:
    def __init__(self, rd=-1):
        self.rd = rd

    def symbol(self, byte, k=False):
        code, self.rd = _ENCODE[(byte, bool(k), self.rd)]
        return code


# Comma patterns 0011111 and 1100000 in transmit order
COMMAS = ((0, 0, 1, 1, 1, 1, 1), (1, 1, 0, 0, 0, 0, 0))


def find_commas(bits):
    """Bit positions where a comma starts."""
    found = []
    for i in range(len(bits) - 6):
        if tuple(bits[i:i + 7]) in COMMAS:
            found.append(i)
    return found
