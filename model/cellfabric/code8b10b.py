"""IBM 8b/10b code, checked as whole code groups.

A code group is a violation when it is not the encoding of any character at
either running disparity, and a disparity error when it is an encoding only
at the running disparity that the receiver does not hold. After a disparity
error the running disparity follows the received group. After a violation the
decoder returns byte 0 (not K), and the running disparity goes positive when
the group has more ones than zeros, negative when it has fewer, and is kept
when it is balanced.
"""

from dataclasses import dataclass

K28_5 = 0xBC
K30_7 = 0xFE
K_CODES = (0x1C, 0x3C, 0x5C, 0x7C, 0x9C, 0xBC, 0xDC, 0xFC, 0xF7, 0xFB, 0xFD, 0xFE)


@dataclass(frozen=True, slots=True)
class Decoded:
    byte: int
    is_k: bool
    violation: bool
    disparity_error: bool
    rd: int

    @property
    def error(self):
        return self.violation or self.disparity_error


# SUB-BLOCK TABLES

# Code bits in wire order (abcdei, fghj), column for RD- then RD+.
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

_FOUR = [
    ("1011", "0100"), ("1001", "1001"), ("0101", "0101"), ("1100", "0011"),
    ("1101", "0010"), ("1010", "1010"), ("0110", "0110"), ("1110", "0001"),
]
_FOUR_A7 = ("0111", "1000")
_FOUR_K = [
    ("1011", "0100"), ("0110", "1001"), ("1010", "0101"), ("1100", "0011"),
    ("1101", "0010"), ("0101", "1010"), ("1001", "0110"), ("0111", "1000"),
]


def _pick(column, rd):
    return column[0] if rd < 0 else column[1]


def _after(bits, rd):
    ones = bits.count("1")
    return rd if 2 * ones == len(bits) else -rd


def _encode_text(byte, is_k, rd):
    x = byte & 0x1F
    y = byte >> 5
    if is_k and byte not in K_CODES:
        raise ValueError("0x%02X is not a K character" % byte)

    six = _pick(_SIX_K28 if is_k and x == 28 else _SIX[x], rd)
    rd = _after(six, rd)

    if is_k:
        four_column = _FOUR_K[y]
    elif y == 7 and ((rd < 0 and x in (17, 18, 20)) or (rd > 0 and x in (11, 13, 14))):
        four_column = _FOUR_A7
    else:
        four_column = _FOUR[y]
    four = _pick(four_column, rd)
    return six + four, _after(four, rd)


def _to_code(text):
    return sum(1 << index for index, bit in enumerate(text) if bit == "1")


# TABLES

def _index(is_k, rd, byte):
    return (int(is_k) << 9) | ((rd > 0) << 8) | byte


def _build_tables():
    encode_table = [None] * 1024
    owners = {}
    for is_k, characters in ((False, range(256)), (True, K_CODES)):
        for byte in characters:
            for rd in (-1, 1):
                text, new_rd = _encode_text(byte, is_k, rd)
                code = _to_code(text)
                encode_table[_index(is_k, rd, byte)] = (code, new_rd)
                owner = owners.setdefault(code, (byte, is_k, {}))
                if owner[:2] != (byte, is_k):
                    raise AssertionError("code group 0x%03X is ambiguous" % code)
                owner[2][rd] = new_rd

    decode_table = [None] * 2048
    for code in range(1024):
        for rd in (-1, 1):
            owner = owners.get(code)
            if owner is None:
                ones = bin(code).count("1")
                following = 1 if ones > 5 else -1 if ones < 5 else rd
                entry = Decoded(0, False, True, False, following)
            elif rd in owner[2]:
                entry = Decoded(owner[0], owner[1], False, False, owner[2][rd])
            else:
                entry = Decoded(owner[0], owner[1], False, True, owner[2][-rd])
            decode_table[((rd > 0) << 10) | code] = entry
    return encode_table, decode_table


_ENCODE, _DECODE = _build_tables()


# ENCODE AND DECODE

def encode(byte, is_k, rd):
    """Return (code10, new_rd) for one character. Bit 0 of code10 is code bit a."""
    entry = _ENCODE[_index(is_k, rd, byte)] if 0 <= byte <= 0xFF else None
    if entry is None:
        raise ValueError("0x%02X is not a K character" % byte)
    return entry


def decode(code10, rd):
    """Decode one received code group at running disparity rd (-1 or +1)."""
    return _DECODE[((rd > 0) << 10) | (code10 & 0x3FF)]


def valid_characters():
    """Every character of the code as (byte, is_k), data first."""
    return [(byte, False) for byte in range(256)] + [(byte, True) for byte in K_CODES]
