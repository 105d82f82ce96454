"""Per-link statistics counters predicted from cell summaries and slot events."""

from . import fabric

WIDTH = 32

# COUNTER TABLE

# Index, name and what is counted. The index is the counter's word offset
# within its link.
COUNTERS = [
    (0, "cells", "cells completed by the decoder"),
    (1, "cells_corrected", "correctable cells with at least one byte corrected"),
    (2, "cells_uncorrectable", "cells the decoder could not correct"),
    (3, "bytes_corrected", "bytes corrected, summed over correctable cells"),
    (4, "header_failures", "correctable cells whose CRC or type failed"),
    (5, "violations", "code violations and disparity errors, saturated at 127 per cell"),
    (6, "cells_dropped", "incomplete cells dropped by the decoder"),
    (7, "link_losses", "losses declared by the receiver"),
    (8, "forwarded", "input event 1, data cell forwarded"),
    (9, "idle_received", "input event 2, idle cell received"),
    (10, "discard_epoch", "input event 3, epoch differs from the active page's"),
    (11, "discard_source", "input event 4, source differs from every naming entry"),
    (12, "discard_no_entry", "input event 5, no enabled entry names the input"),
    (13, "missing_while_live", "input event 6, live link without a valid cell"),
    (14, "cells_not_live", "input event 7, cell present but link not live"),
    (15, "out_data", "output event 0, data cell sent"),
    (16, "out_idle", "output events 1 to 8, idle or unsynchronized idle cell sent"),
    (17, "out_fills", "output cells cut short with K30.7"),
    (18, "out_parity_errors", "output event 2, calendar parity error"),
]

NAMES = [name for _, name, _ in COUNTERS]
INDEX = {name: index for index, name, _ in COUNTERS}

_IN_COUNTER = {
    fabric.IN_FORWARDED: INDEX["forwarded"],
    fabric.IN_IDLE: INDEX["idle_received"],
    fabric.IN_EPOCH: INDEX["discard_epoch"],
    fabric.IN_SOURCE: INDEX["discard_source"],
    fabric.IN_NO_ENTRY: INDEX["discard_no_entry"],
    fabric.IN_MISSING: INDEX["missing_while_live"],
    fabric.IN_NOT_LIVE: INDEX["cells_not_live"],
}


class Counters:
    """Counters of every link, wrapping at 2^32. Link n also holds output n's counters."""

    def __init__(self, links=fabric.LINKS):
        self.values = [[0] * len(COUNTERS) for _ in range(links)]

    def _add(self, link, index, amount=1):
        row = self.values[link]
        row[index] = (row[index] + amount) & ((1 << WIDTH) - 1)

    def cell(self, link, rx):
        """One decoder summary (cell_start)."""
        self._add(link, INDEX["cells"])
        if not rx.fec_ok:
            self._add(link, INDEX["cells_uncorrectable"])
        elif rx.nerr:
            self._add(link, INDEX["cells_corrected"])
            self._add(link, INDEX["bytes_corrected"], rx.nerr)
        if rx.fec_ok and not rx.hdr_ok:
            self._add(link, INDEX["header_failures"])
        if rx.violations:
            self._add(link, INDEX["violations"], rx.violations)

    def drop(self, link):
        self._add(link, INDEX["cells_dropped"])

    def loss(self, link):
        self._add(link, INDEX["link_losses"])

    def slot(self, result):
        """One slot's events (ev_strobe)."""
        for link, code in enumerate(result.in_codes):
            if code in _IN_COUNTER:
                self._add(link, _IN_COUNTER[code])
        for output, code in enumerate(result.out_codes):
            if code == fabric.OUT_DATA:
                self._add(output, INDEX["out_data"])
            else:
                self._add(output, INDEX["out_idle"])
            if code == fabric.OUT_PARITY:
                self._add(output, INDEX["out_parity_errors"])
        for output, cut in enumerate(result.fill):
            if cut:
                self._add(output, INDEX["out_fills"])

    def get(self, link, name):
        return self.values[link][INDEX[name]]

    def snapshot(self, link):
        return dict(zip(NAMES, self.values[link]))

    def clear(self, link=None):
        for row in (self.values if link is None else [self.values[link]]):
            row[:] = [0] * len(row)
