import os

CASES_DIR = os.path.normpath(os.path.join(os.path.dirname(__file__), "..", "cases"))

# 8B/10B FROM THE PUBLISHED SUB-BLOCK TABLES

# Each table line gives the RD- and RD+ sub-blocks in wire order (abcdei or fghj).
VALID_K = [(28, y) for y in range(8)] + [(23, 7), (27, 7), (29, 7), (30, 7)]
K_BYTES = [(y << 5) | x for x, y in VALID_K]


def _load_subblocks():
    six = {}
    four = {}
    with open(os.path.join(CASES_DIR, "code8b10b_table.txt")) as table:
        for line in table:
            fields = line.split()
            if not fields:
                continue
            kind, group, index, minus, plus = fields
            target = six if kind == "5b6b" else four
            target[(group, int(index))] = (minus, plus)
    return six, four


SIX, FOUR = _load_subblocks()


def _disparity(bits):
    return bits.count("1") - bits.count("0")


def _pick(column, rd):
    return column[0] if rd < 0 else column[1]


def _after(bits, rd):
    return rd if _disparity(bits) == 0 else -rd


def encode_bits(byte, is_k, rd):
    """Return the code group as the string abcdeifghj and the new running disparity."""
    x = byte & 0x1F
    y = byte >> 5
    if is_k:
        if (x, y) not in VALID_K:
            raise ValueError("not a valid K character")
        six_column = SIX[("K", 28)] if x == 28 else SIX[("D", x)]
        four_column = FOUR[("K", y)]
    else:
        six_column = SIX[("D", x)]
        four_column = FOUR[("D", y)]
    six = _pick(six_column, rd)
    rd = _after(six, rd)
    if not is_k and y == 7:
        if (rd < 0 and x in (17, 18, 20)) or (rd > 0 and x in (11, 13, 14)):
            four_column = FOUR[("A", 7)]
    four = _pick(four_column, rd)
    rd = _after(four, rd)
    return six + four, rd


def bits_to_code(bits):
    return sum(1 << index for index, bit in enumerate(bits) if bit == "1")


def code_to_bits(code):
    return "".join("1" if (code >> index) & 1 else "0" for index in range(10))


def encode(byte, is_k, rd):
    bits, rd = encode_bits(byte, is_k, rd)
    return bits_to_code(bits), rd


def all_characters():
    for byte in range(256):
        yield byte, False
    for byte in K_BYTES:
        yield byte, True


def build_decode_table():
    """Map every code group to (byte, is_k, {rd columns it is valid in})."""
    table = {}
    for byte, is_k in all_characters():
        for rd in (-1, 1):
            code, _ = encode(byte, is_k, rd)
            entry = table.setdefault(code, (byte, is_k, set()))
            if entry[:2] != (byte, is_k):
                raise AssertionError("code group %03x is not unique" % code)
            entry[2].add(rd)
    return table


DECODE_TABLE = build_decode_table()


def decode(code, rd):
    """Return (byte, is_k, violation, disparity_error, new_rd); new_rd is None after a violation."""
    entry = DECODE_TABLE.get(code)
    if entry is None:
        return None, None, True, False, None
    byte, is_k, columns = entry
    if rd in columns:
        return byte, is_k, False, False, encode(byte, is_k, rd)[1]
    (column,) = columns
    return byte, is_k, False, True, encode(byte, is_k, column)[1]


# GF(2^8), POLYNOMIAL 0x11D

def _slow_mul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        b >>= 1
        a <<= 1
        if a & 0x100:
            a ^= 0x11D
    return product


PRODUCTS = [_slow_mul(a, b) for a in range(256) for b in range(256)]


def gf_mul(a, b):
    return PRODUCTS[(a << 8) | b]


def gf_pow(a, exponent):
    result = 1
    for _ in range(exponent % 255 if a else exponent):
        result = gf_mul(result, a)
    return result


ALPHA_POWERS = [gf_pow(2, i) for i in range(255)]

# RS(126,110)

PARITY = 16
CODEWORD = 126
MESSAGE = 110


def generator():
    """g(x) with roots alpha^0 to alpha^15, highest coefficient first."""
    poly = [1]
    for i in range(PARITY):
        root = ALPHA_POWERS[i]
        shifted = poly + [0]
        scaled = [0] + [gf_mul(c, root) for c in poly]
        poly = [a ^ b for a, b in zip(shifted, scaled)]
    return poly


GENERATOR = generator()


def rs_parity(message):
    """Remainder of m(x) x^16 by g(x), highest coefficient first."""
    assert len(message) == MESSAGE
    remainder = list(message) + [0] * PARITY
    for index in range(MESSAGE):
        factor = remainder[index]
        if factor:
            for offset, coefficient in enumerate(GENERATOR):
                remainder[index + offset] ^= gf_mul(coefficient, factor)
    return remainder[MESSAGE:]


def evaluate(codeword, point):
    """c(point) with codeword[0] the coefficient of the highest power."""
    value = 0
    for coefficient in codeword:
        value = gf_mul(value, point) ^ coefficient
    return value


def syndromes(codeword):
    return [evaluate(codeword, ALPHA_POWERS[i]) for i in range(PARITY)]


def is_codeword(word):
    return len(word) == CODEWORD and not any(syndromes(word))


def distance(first, second):
    return sum(1 for a, b in zip(first, second) if a != b)


# CRC-8, POLYNOMIAL 0x07, XOROUT 0x55

def crc8(data, xorout=0x55):
    crc = 0
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = ((crc << 1) ^ 0x07) & 0xFF if crc & 0x80 else (crc << 1) & 0xFF
    return crc ^ xorout


def header_bytes(epoch, slot, cell_type, source, reserved=0):
    first_five = [
        epoch & 0xFF,
        (slot >> 4) & 0xFF,
        ((slot & 0xF) << 4) | (cell_type & 0xF),
        (source >> 4) & 0xFF,
        ((source & 0xF) << 4) | (reserved & 0xF),
    ]
    return first_five + [crc8(first_five)]
