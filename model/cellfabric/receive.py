"""What one framed receiver and its FEC decoder report for one cell."""

from collections import deque
from dataclasses import dataclass, field

from . import rs
from .cell import DATA_BYTES, HEADER_BYTES, Header, TYPE_DATA, TYPE_IDLE_UNSYNC, parse_header
from .code8b10b import K28_5

VIOLATION_LIMIT = 127  # cell_viol is 7 bits and saturates
LOSS_WINDOW = 64
LOSS_VIOLATIONS = 34  # more than this many in the window declares loss


@dataclass
class RxCell:
    """Summary and corrected data of one cell, as fec_dec reports it.

    nerr is 0 when the cell is uncorrectable, and data then holds the
    received bytes uncorrected. hdr_ok is fec_ok with a good CRC and a type
    from 1 to 3.
    """
    comma_miss: bool
    violations: int
    fec_ok: bool
    nerr: int
    crc_ok: bool
    hdr_ok: bool
    header: Header
    data: bytes  # 110 bytes, header then payload
    raw: bytes = b""  # 126 received codeword bytes
    positions: list = field(default_factory=list)

    @property
    def payload(self):
        return self.data[HEADER_BYTES:DATA_BYTES]

    @property
    def hdr_word(self):
        """cell_hdr: header bytes 0 to 4, byte 0 in bits 39:32."""
        return int.from_bytes(self.data[:5], "big")


def _summarize(comma_miss, violations, raw):
    result = rs.decode(raw)
    data = result.corrected[:DATA_BYTES]
    header, crc_ok = parse_header(data)
    hdr_ok = result.ok and crc_ok and TYPE_DATA <= header.type <= TYPE_IDLE_UNSYNC
    return RxCell(comma_miss, min(violations, VIOLATION_LIMIT), result.ok, result.nerr, crc_ok,
                  hdr_ok, header, data, bytes(raw), result.positions)


def receive_cell(lane0_decoded, lane1_decoded):
    """Summarize one framed cell from its 64 decoded code groups per lane.

    A comma is present when the group at the comma position decodes to K28.5,
    with or without a disparity error. Violations count every group of the
    cell with a violation or a disparity error. A K character inside the
    codeword enters the RS decoder as its byte value.
    """
    if len(lane0_decoded) != 64 or len(lane1_decoded) != 64:
        raise ValueError("a cell has 64 code groups per lane")
    comma_miss = False
    for first in (lane0_decoded[0], lane1_decoded[0]):
        if first.violation or first.byte != K28_5 or not first.is_k:
            comma_miss = True
    violations = sum(d.violation or d.disparity_error for d in lane0_decoded)
    violations += sum(d.violation or d.disparity_error for d in lane1_decoded)
    raw = bytearray()
    for first, second in zip(lane0_decoded[1:], lane1_decoded[1:]):
        raw.append(first.byte)
        raw.append(second.byte)
    return _summarize(comma_miss, violations, raw)


def receive_symbols(symbols):
    """Summary of a cell received with no line errors, from its 128 symbols."""
    comma_miss = symbols[0] != (K28_5, True) or symbols[1] != (K28_5, True)
    return _summarize(comma_miss, 0, bytes(byte for byte, _ in symbols[2:]))


# LOSS RULES

class LossRules:
    """The two loss-of-link rules of one framed link.

    Feed every cell's decoded lanes through lanes() and every summary through
    cell(). Both return True when the link is declared lost. The state clears
    after a loss, because the link is then no longer framed.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.windows = [deque(maxlen=LOSS_WINDOW), deque(maxlen=LOSS_WINDOW)]
        self.counts = [0, 0]
        self.previous_bad = False

    def lane_symbol(self, lane, decoded):
        window = self.windows[lane]
        if len(window) == LOSS_WINDOW:
            self.counts[lane] -= window[0]
        error = int(decoded.violation or decoded.disparity_error)
        window.append(error)
        self.counts[lane] += error
        return self.counts[lane] > LOSS_VIOLATIONS

    def lanes(self, lane0_decoded, lane1_decoded):
        """Violation rule over one cell. Returns the lane symbol index of the loss, or None."""
        for index, (first, second) in enumerate(zip(lane0_decoded, lane1_decoded)):
            hit = self.lane_symbol(0, first)
            hit = self.lane_symbol(1, second) or hit
            if hit:
                self.reset()
                return index
        return None

    def cell(self, rx):
        """Comma rule: a second consecutive cell with a comma miss that was also uncorrectable."""
        bad = rx.comma_miss and not rx.fec_ok
        lost = bad and self.previous_bad
        self.previous_bad = bad
        if lost:
            self.reset()
        return lost
