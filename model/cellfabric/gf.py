"""GF(2^8) over x^8+x^4+x^3+x^2+1 with alpha = 0x02."""

POLY = 0x11D
ALPHA = 0x02

# LOG AND ANTILOG TABLES

# EXP is doubled so that LOG[a] + LOG[b] needs no reduction.
EXP = [0] * 510
LOG = [0] * 256
_value = 1
for _exponent in range(255):
    EXP[_exponent] = EXP[_exponent + 255] = _value
    LOG[_value] = _exponent
    _value <<= 1
    if _value & 0x100:
        _value ^= POLY
del _value, _exponent

_ROWS = {}


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def div(a, b):
    if b == 0:
        raise ZeroDivisionError("division by zero in GF(2^8)")
    if a == 0:
        return 0
    return EXP[LOG[a] + 255 - LOG[b]]


def power(value, exponent=None):
    """alpha^value, or value^exponent when both arguments are given."""
    if exponent is None:
        return EXP[value % 255]
    if value == 0:
        return 1 if exponent == 0 else 0
    return EXP[(LOG[value] * exponent) % 255]


def inverse(a):
    if a == 0:
        raise ZeroDivisionError("0 has no inverse in GF(2^8)")
    return EXP[255 - LOG[a]]


def mul_row(a):
    """The 256 products a*x as a list indexed by x, cached."""
    row = _ROWS.get(a)
    if row is None:
        row = _ROWS[a] = [mul(a, x) for x in range(256)]
    return row
