"""Deterministic error injection on codeword bytes, cell symbols and lane code groups.

Every random choice comes from the random.Random passed in, so a seed
reproduces the same pattern.
"""

from .cell import CODEWORD_BYTES
from .code8b10b import K30_7, K28_5, decode

LANE_SYMBOLS = 64


# POSITIONS

def codeword_lane(position):
    """(lane, lane symbol index) of codeword byte position (cell symbol position + 2)."""
    symbol = position + 2
    return symbol % 2, symbol // 2


def lane_position(lane, index):
    """Codeword byte position of lane symbol index, or None for the comma."""
    symbol = 2 * index + lane
    return symbol - 2 if symbol >= 2 else None


def random_positions(rng, count, length=CODEWORD_BYTES):
    return sorted(rng.sample(range(length), count))


def burst_positions(lane, start, length):
    """Codeword positions hit by a burst of length symbols on one lane from lane index start."""
    positions = [lane_position(lane, index) for index in range(start, start + length)]
    return [p for p in positions if p is not None and p < CODEWORD_BYTES]


# BYTE ERRORS

def byte_errors(codeword, positions, rng, values=None):
    """XOR a nonzero value into each given codeword position. Returns (bytes, values)."""
    damaged = bytearray(codeword)
    if values is None:
        values = [rng.randrange(1, 256) for _ in positions]
    for position, value in zip(positions, values):
        damaged[position] ^= value
    return bytes(damaged), list(values)


def symbol_errors(symbols, positions, rng, values=None):
    """Byte errors on the codeword part of a cell's 128 symbols. Returns (symbols, values)."""
    damaged = list(symbols)
    if values is None:
        values = [rng.randrange(1, 256) for _ in positions]
    for position, value in zip(positions, values):
        byte, is_k = damaged[position + 2]
        damaged[position + 2] = (byte ^ value, is_k)
    return damaged, list(values)


# CODE GROUP ERRORS

def lane_burst(codes, start, length, rng, values=None):
    """Replace length code groups of one lane from index start.

    Random replacements always differ from the group they replace. A
    replacement can still decode to the same byte (the other disparity's
    group), so a burst of n groups gives at most n byte errors.
    """
    damaged = list(codes)
    for offset in range(length):
        index = start + offset
        if values is not None:
            damaged[index] = values[offset] & 0x3FF
        else:
            replacement = rng.randrange(1023)
            damaged[index] = replacement if replacement < codes[index] else replacement + 1
    return damaged


def comma_hit(codes, index=0, bit=None, rng=None):
    """Flip one bit of the code group at index (the K28.5 when index is 0)."""
    if bit is None:
        bit = rng.randrange(10)
    damaged = list(codes)
    damaged[index] ^= 1 << bit
    return damaged


def code_errors(codes, indices, rng):
    """Flip one random bit in each of the given code groups."""
    damaged = list(codes)
    for index in indices:
        damaged[index] ^= 1 << rng.randrange(10)
    return damaged


# FILL

def k30_fill(symbols, start):
    """Replace cell symbols from start to the end with K30.7, as a transmitter does on link loss."""
    return list(symbols[:start]) + [(K30_7, True)] * (len(symbols) - start)


def is_comma(code):
    """True when a code group decodes to K28.5, with or without a disparity error."""
    decoded = decode(code, -1)
    return decoded.is_k and decoded.byte == K28_5
