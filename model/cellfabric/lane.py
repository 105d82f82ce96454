"""Striping of cell symbols over the two lanes and 8b/10b per lane."""

from . import code8b10b


def stripe(symbols):
    """Split cell symbols into (lane0, lane1). Symbol k travels on lane k mod 2."""
    return list(symbols[0::2]), list(symbols[1::2])


def merge(lane0, lane1):
    """Interleave two lanes back into cell order."""
    symbols = []
    for first, second in zip(lane0, lane1):
        symbols.append(first)
        symbols.append(second)
    return symbols


class LaneEncoder:
    """One lane's 8b/10b encoder. The running disparity carries over between calls."""

    def __init__(self, rd=-1):
        self.rd = rd

    def encode(self, symbols):
        codes = []
        rd = self.rd
        for byte, is_k in symbols:
            code, rd = code8b10b.encode(byte, is_k, rd)
            codes.append(code)
        self.rd = rd
        return codes


class LaneDecoder:
    """One lane's 8b/10b decoder. The running disparity carries over between calls."""

    def __init__(self, rd=-1):
        self.rd = rd

    def decode(self, codes):
        decoded = []
        rd = self.rd
        for code in codes:
            result = code8b10b.decode(code, rd)
            rd = result.rd
            decoded.append(result)
        self.rd = rd
        return decoded


def serialize(codes):
    """Bits in wire order, bit 0 of each code group first."""
    return [(code >> bit) & 1 for code in codes for bit in range(10)]


def deserialize(bits, offset=0):
    """Code groups from a bit list, starting at bit offset."""
    codes = []
    for start in range(offset, len(bits) - 9, 10):
        codes.append(sum(bits[start + bit] << bit for bit in range(10)))
    return codes
