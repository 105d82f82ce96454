"""Cell layout: two commas, six header bytes, 104 payload bytes, 16 RS parity bytes."""

from dataclasses import dataclass

from . import rs
from .code8b10b import K28_5
from .crc8 import crc8

CELL_SYMBOLS = 128
CELL_WORDS = 64
HEADER_BYTES = 6
PAYLOAD_BYTES = 104
DATA_BYTES = 110
CODEWORD_BYTES = 126

TYPE_DATA = 1
TYPE_IDLE = 2
TYPE_IDLE_UNSYNC = 3

COMMA = (K28_5, True)
ZERO_PAYLOAD = bytes(PAYLOAD_BYTES)


@dataclass(frozen=True)
class Header:
    epoch: int
    slot: int
    type: int
    source: int
    reserved: int = 0

    def __post_init__(self):
        for name, width in (("epoch", 8), ("slot", 12), ("type", 4), ("source", 12), ("reserved", 4)):
            value = getattr(self, name)
            if not 0 <= value < (1 << width):
                raise ValueError("header %s %r does not fit in %d bits" % (name, value, width))


# HEADER

def header_bytes(h):
    first = bytes((
        h.epoch,
        h.slot >> 4,
        ((h.slot & 0xF) << 4) | h.type,
        h.source >> 4,
        ((h.source & 0xF) << 4) | h.reserved,
    ))
    return first + bytes((crc8(first),))


def parse_header(b):
    """Return (Header, crc_ok) from the first six header bytes."""
    if len(b) < HEADER_BYTES:
        raise ValueError("header needs %d bytes, got %d" % (HEADER_BYTES, len(b)))
    header = Header(
        epoch=b[0],
        slot=(b[1] << 4) | (b[2] >> 4),
        type=b[2] & 0xF,
        source=(b[3] << 4) | (b[4] >> 4),
        reserved=b[4] & 0xF,
    )
    return header, crc8(bytes(b[:5])) == b[5]


# CELL

def codeword(h, payload):
    """The 126 codeword bytes (cell symbols 2 to 127)."""
    if len(payload) != PAYLOAD_BYTES:
        raise ValueError("payload has %d bytes, got %d" % (PAYLOAD_BYTES, len(payload)))
    data = header_bytes(h) + bytes(payload)
    return data + rs.encode(data)


def build_cell(h, payload):
    """The 128 cell symbols as (byte, is_k)."""
    return [COMMA, COMMA] + [(byte, False) for byte in codeword(h, payload)]


def idle_cell(epoch, slot, unsync=False):
    cell_type = TYPE_IDLE_UNSYNC if unsync else TYPE_IDLE
    return build_cell(Header(epoch, slot, cell_type, 0), ZERO_PAYLOAD)


def cell_words(symbols):
    """64 two-byte words, symbol 2w in bits 7:0 and symbol 2w+1 in bits 15:8."""
    return [symbols[2 * w][0] | (symbols[2 * w + 1][0] << 8) for w in range(len(symbols) // 2)]


def word_symbols(words, k_flags=None):
    """Inverse of cell_words. k_flags holds two bits per word, lane 1 in bit 1."""
    symbols = []
    for w, word in enumerate(words):
        flags = k_flags[w] if k_flags is not None else (3 if w == 0 else 0)
        symbols.append((word & 0xFF, bool(flags & 1)))
        symbols.append((word >> 8, bool(flags & 2)))
    return symbols
