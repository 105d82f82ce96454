"""RS(126,110) over GF(2^8), shortened from RS(255,239), generator roots alpha^0 to alpha^15.

Codeword byte 0 (cell symbol 2) is the coefficient of x^125 and byte 125 the
coefficient of x^0.
"""

from dataclasses import dataclass, field

from . import gf

N = 126
K = 110
PARITY = 16
T = 8

_EXP = gf.EXP
_LOG = gf.LOG


# GENERATOR

def _generator():
    poly = [1]
    for i in range(PARITY):
        root = gf.power(i)
        poly = [a ^ gf.mul(b, root) for a, b in zip(poly + [0], [0] + poly)]
    return poly


GENERATOR = _generator()  # highest coefficient first, monic

# Remainder update for one feedback byte, held as a 128-bit integer with the
# highest coefficient in the top byte.
_FEEDBACK = [int.from_bytes(bytes(gf.mul(c, f) for c in GENERATOR[1:]), "big") for f in range(256)]
_MASK = (1 << (8 * PARITY)) - 1
_SYNDROME_ROWS = [gf.mul_row(gf.power(i)) for i in range(PARITY)]


# ENCODER

def encode(data):
    """Return the 16 parity bytes for 110 data bytes."""
    if len(data) != K:
        raise ValueError("RS encoder takes %d bytes, got %d" % (K, len(data)))
    remainder = 0
    for byte in data:
        feedback = (remainder >> (8 * PARITY - 8)) ^ byte
        remainder = ((remainder << 8) & _MASK) ^ _FEEDBACK[feedback]
    return remainder.to_bytes(PARITY, "big")


def syndromes(codeword):
    """S_i = c(alpha^i) for i = 0 to 15."""
    if len(codeword) != N:
        raise ValueError("RS codeword has %d bytes, got %d" % (N, len(codeword)))
    result = []
    for row in _SYNDROME_ROWS:
        value = 0
        for byte in codeword:
            value = row[value] ^ byte
        result.append(value)
    return result


# DECODER

@dataclass
class RsResult:
    ok: bool
    corrected: bytes
    nerr: int = 0
    positions: list = field(default_factory=list)
    values: list = field(default_factory=list)


def _berlekamp_massey(syndrome):
    locator = [1]
    previous = [1]
    length = 0
    gap = 1
    previous_discrepancy = 1
    for n in range(PARITY):
        discrepancy = syndrome[n]
        for i in range(1, length + 1):
            if i < len(locator):
                discrepancy ^= gf.mul(locator[i], syndrome[n - i])
        if discrepancy == 0:
            gap += 1
            continue
        scale = gf.div(discrepancy, previous_discrepancy)
        update = [0] * gap + [gf.mul(scale, c) for c in previous]
        size = max(len(locator), len(update))
        updated = [(locator[i] if i < len(locator) else 0) ^ (update[i] if i < len(update) else 0)
                   for i in range(size)]
        if 2 * length <= n:
            previous = locator
            previous_discrepancy = discrepancy
            length = n + 1 - length
            gap = 1
        else:
            gap += 1
        locator = updated
    while len(locator) > 1 and locator[-1] == 0:
        locator.pop()
    return locator, length


def _evaluate(poly, log_x):
    """poly (lowest coefficient first) at the field element alpha^log_x."""
    value = 0
    for i, coefficient in enumerate(poly):
        if coefficient:
            value ^= _EXP[(_LOG[coefficient] + i * log_x) % 255]
    return value


def decode(codeword):
    """Bounded-distance decoding of one received codeword.

    The result is ok exactly when a codeword of the shortened code lies within
    8 byte errors of the input, and that codeword is then unique because the
    minimum distance is 17. Berlekamp-Massey gives the locator and its LFSR
    length L. The word is uncorrectable unless L is at most 8, the locator has
    degree L, and the Chien search finds exactly L roots among the 126 valid
    positions. Forney gives the error values. Because the outcome depends only
    on the input and not on the decoding method, the RTL decoder must give the
    same ok flag, corrected bytes and error count on every input, beyond the
    bound too.
    """
    received = bytes(codeword)
    syndrome = syndromes(received)
    if not any(syndrome):
        return RsResult(True, received)

    locator, length = _berlekamp_massey(syndrome)
    degree = len(locator) - 1
    if length > T or degree != length:
        return RsResult(False, received)

    # Chien search over the valid positions only
    positions = []
    for power in range(N):
        if _evaluate(locator, -power % 255) == 0:
            positions.append(N - 1 - power)
    if len(positions) != degree:
        return RsResult(False, received)

    # Forney, with the first root at alpha^0
    evaluator = [0] * PARITY
    for i, s in enumerate(syndrome):
        if s:
            for j, c in enumerate(locator):
                if i + j < PARITY:
                    evaluator[i + j] ^= gf.mul(s, c)
    derivative = [locator[i] if i % 2 else 0 for i in range(1, len(locator))]
    corrected = bytearray(received)
    values = {}
    for position in positions:
        power = N - 1 - position
        numerator = gf.mul(gf.power(power), _evaluate(evaluator, -power % 255))
        value = gf.div(numerator, _evaluate(derivative, -power % 255))
        values[position] = value
        corrected[position] ^= value

    # A locator that passes the checks above always yields a codeword with
    # nonzero error values, so a failure here is a model bug.
    if 0 in values.values() or any(syndromes(corrected)):
        raise AssertionError("RS decoder produced a non-codeword")
    positions.sort()
    return RsResult(True, bytes(corrected), degree, positions, [values[p] for p in positions])
