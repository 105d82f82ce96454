"""The switching element, stepped by the slot that the deskew buffers are read for.

Cycle timing is not modelled, except for the arrival offsets when a step
is given the clk_sym cycle in which each cell completed. A loss passed to a
step is taken to have happened while the previous step's cells were on the
wire, so a data cell that the previous step sent from the lost link is
marked as cut short by K30.7.
"""

from dataclasses import dataclass, field

from .cell import (HEADER_BYTES, DATA_BYTES, Header, TYPE_DATA, TYPE_IDLE, TYPE_IDLE_UNSYNC,
                   ZERO_PAYLOAD, build_cell)

LINKS = 8
OUTPUTS = 8
RING_ENTRIES = 16
LATENCY_SLOTS = 6

# SLOT TIMER
SLOT_CYCLES = 128
READ_DELAY = 245      # cell complete to cycle 0 of its slot, for the acquiring link
EVENT_LATENCY = 7     # cell complete to the core's cell event
OFFSET_RANGE = 512    # offsets are stored from -512 to 511

# TAG WINDOW
TAG_WINDOW = 8
LANDED_INSIDE = 0
LANDED_JUST_OUTSIDE = 1
LANDED_OUTSIDE = 2

# INPUT EVENT CODES

IN_NONE = 0  # link not live and no cell
IN_FORWARDED = 1
IN_IDLE = 2
IN_EPOCH = 3
IN_SOURCE = 4
IN_NO_ENTRY = 5
IN_MISSING = 6  # link live but no valid cell
IN_NOT_LIVE = 7  # cell present but link not live

# OUTPUT EVENT CODES

OUT_DATA = 0
OUT_DISABLED = 1
OUT_PARITY = 2
OUT_NOT_LIVE = 3
OUT_MISSING = 4
OUT_IDLE_CELL = 5
OUT_EPOCH = 6
OUT_SOURCE = 7
OUT_UNSYNC = 8
OUT_TEST_MODE = 9  # output in a transmit test mode, no cell sent


# CALENDAR ENTRY

ENABLE = 1 << 15


def make_entry(port, source, enable=True):
    return (ENABLE if enable else 0) | ((port & 7) << 12) | (source & 0xFFF)


def entry_fields(entry):
    """(enable, port, source) of a 16-bit entry."""
    return bool(entry & ENABLE), (entry >> 12) & 7, entry & 0xFFF


def landing(header_slot, read_slot, slots):
    """Where an event of cell header_slot lands against the tag window while read_slot is read."""
    if not 0 <= header_slot < slots:
        return None
    place = (header_slot - read_slot - 1) % slots
    if place < TAG_WINDOW:
        return LANDED_INSIDE
    if place in (8, 9, 10) or place >= slots - 2:
        return LANDED_JUST_OUTSIDE
    return LANDED_OUTSIDE


def _even_parity(byte):
    return bin(byte).count("1") & 1


def with_parity(entry):
    """The 18-bit stored word: bit 16 covers bits 7:0 and bit 17 covers bits 15:8."""
    entry &= 0xFFFF
    return entry | (_even_parity(entry & 0xFF) << 16) | (_even_parity(entry >> 8) << 17)


def parity_ok(word):
    return with_parity(word & 0xFFFF) == word


class Calendar:
    """Two pages of slots x outputs stored words. Both pages start at zero."""

    def __init__(self, slots=4096, outputs=OUTPUTS):
        self.slots = slots
        self.outputs = outputs
        self.pages = [[0] * (slots * outputs) for _ in range(2)]

    def _address(self, slot, output):
        if not (0 <= slot < self.slots and 0 <= output < self.outputs):
            raise IndexError("calendar slot %r output %r out of range" % (slot, output))
        return slot * self.outputs + output

    def write(self, page, slot, output, entry):
        self.pages[page][self._address(slot, output)] = with_parity(entry)

    def read(self, page, slot, output):
        return self.pages[page][self._address(slot, output)]

    def store(self, page, slot, output, word):
        """Store an 18-bit word as it is, parity bits included."""
        self.pages[page][self._address(slot, output)] = word & 0x3FFFF

    def flip_bit(self, page, slot, output, bit):
        """Upset one stored bit (0 to 17), for parity-error runs."""
        self.pages[page][self._address(slot, output)] ^= 1 << bit


# SLOT RESULTS

@dataclass
class EgressCell:
    """One output cell.

    link is the input whose data the cell carries, or None for an idle cell.
    cut is set by the following step when the link was lost while this cell
    was sent, so that its tail went out as K30.7.
    """
    header: Header
    payload: bytes
    link: int = None
    cut: bool = False

    def symbols(self):
        return build_cell(self.header, self.payload)


@dataclass
class SlotResult:
    """Everything the element decides for one read slot.

    slot is the read slot, or None while the timer is not acquired. outputs
    holds the cell each output sends, stamped with slot (slot + 6), or None
    for an output in a transmit test mode. in_codes
    and out_codes are the slot event codes. fill[o] is set when output o's
    cell of the previous step was cut short with K30.7. ports[o] is the port
    field of output o's calendar entry whatever the code (ev_out_port), and 0
    while the timer is not acquired.
    """
    slot: int
    outputs: list
    in_codes: list
    out_codes: list
    fill: list
    committed: bool = False
    live: list = field(default_factory=list)
    ports: list = field(default_factory=list)


@dataclass
class _RingEntry:
    slot: int
    epoch: int
    type: int
    source: int
    payload: bytes


# ELEMENT

class Fabric:
    """Deskew rings, slot timer, calendar pages, epoch flip and crossbar.

    slots is the wrap length, 4096 in the product and a smaller power of two
    for short runs (SLOT_BITS in the RTL). Slot arithmetic is modulo slots.
    """

    def __init__(self, slots=4096, links=LINKS, read_delay=READ_DELAY):
        if slots < 2 or slots > 4096 or slots & (slots - 1):
            raise ValueError("slots must be a power of two up to 4096, got %r" % slots)
        self.slots = slots
        self.links = links
        self.read_delay = read_delay
        self.offsets = [None] * links
        self.stale_drops = 0
        self.outside_drops = 0
        self.calendar = Calendar(slots, OUTPUTS)
        self.active_page = 0
        self.requested_page = 0
        self.page_epoch = [0, 0]
        self.sym_in_reset = False
        self._clear_fabric()

    def _clear_fabric(self):
        self.acquired = False
        self.next_slot = None
        self.quiet_slots = 0
        self.expected = None       # completion cycle of an on-time cell of the next slot
        self.late_event = None     # completion cycle of the first late cell under this timer
        self.acquire_after = None  # earliest completion cycle that may acquire after a late drop
        self.recent = []           # (cycle, link, slot) of the counted cells of recent steps
        self.live = [False] * self.links
        self.missing_slots = [0] * self.links
        self.outside_slots = [0] * self.links
        self.unsync = [False] * self.links
        self.rings = [[None] * RING_ENTRIES for _ in range(self.links)]
        self.previous_outputs = [None] * OUTPUTS

    # PAGE STATE

    @property
    def armed(self):
        return self.requested_page != self.active_page

    @property
    def shadow_page(self):
        return 1 - self.active_page

    @property
    def active_epoch(self):
        return self.page_epoch[self.active_page]

    @property
    def armed_epoch(self):
        return self.page_epoch[self.requested_page] if self.armed else None

    # HOST PORT

    def write_shadow(self, slot, output, entry):
        """Shadow window write. Returns False (error flag) when refused."""
        if self.armed or self.sym_in_reset:
            return False
        self.calendar.write(self.shadow_page, slot, output, entry)
        return True

    def read_shadow(self, slot, output):
        return self.calendar.read(self.shadow_page, slot, output)

    def read_page(self, page, slot, output):
        return self.calendar.read(page, slot, output)

    def arm(self, epoch):
        """Arm a flip to the shadow page with a new epoch. Returns False when refused."""
        if self.armed or self.sym_in_reset:
            return False
        shadow = self.shadow_page
        self.page_epoch[shadow] = epoch & 0xFF
        self.requested_page = shadow
        return True

    # RESETS

    def sym_reset(self):
        """Assert the clk_sym reset. Timer, live links and rings clear, page state stays."""
        self.sym_in_reset = True
        self._clear_fabric()

    def sym_release(self):
        self.sym_in_reset = False

    def dec_reset(self):
        """A clk_dec reset invalidates every ring entry, and links rejoin at the next wrap."""
        self.live = [False] * self.links
        self.unsync = [False] * self.links
        self.rings = [[None] * RING_ENTRIES for _ in range(self.links)]

    def board_reset(self):
        """Board reset clears the page state and the offsets too. Calendar contents are kept."""
        self.active_page = 0
        self.requested_page = 0
        self.page_epoch = [0, 0]
        self.offsets = [None] * self.links
        self.sym_in_reset = False
        self._clear_fabric()

    # ARRIVAL OFFSETS

    @property
    def latest_offset(self):
        """Latest offset at which a link's cell is still read: its event comes by cycle 127 of the slot before."""
        return self.read_delay - EVENT_LATENCY - 1

    def read_start(self, slot_cycle):
        """clk_sym cycle in which the timer reads cycle 0 of a slot whose on-time cell completes in slot_cycle."""
        return slot_cycle + self.read_delay

    @staticmethod
    def _counted(cell, framed):
        return (cell is not None and framed and cell.hdr_ok
                and cell.header.type in (TYPE_DATA, TYPE_IDLE))

    def acquiring_link(self, cells, framed=None, arrival=None):
        """The link whose cell acquires the timer in a step with these cells, or None.

        Without arrival cycles it is the lowest-numbered link with a counted
        cell. With them it is the earliest counted cell, the lowest-numbered
        link among equals, at or after acquire_after following a late drop.
        """
        framed = [True] * self.links if framed is None else list(framed)
        candidates = [i for i, cell in enumerate(cells) if self._counted(cell, framed[i])]
        if arrival is None:
            return candidates[0] if candidates else None
        candidates = [i for i in candidates if arrival[i] is not None
                      and (self.acquire_after is None or arrival[i] >= self.acquire_after)]
        return min(candidates, key=lambda i: (arrival[i], i)) if candidates else None

    def _measure(self, link, cycle, on_time):
        """Offset of one counted cell against the acquired timer, stored as the RTL stores it."""
        if self.late_event is not None and cycle >= self.late_event + 2:
            return
        offset = cycle - on_time
        if -OFFSET_RANGE <= offset < OFFSET_RANGE:
            self.offsets[link] = offset
        if self.latest_offset < offset < OFFSET_RANGE:
            if self.late_event is None or cycle < self.late_event:
                self.late_event = cycle

    # SLOT STEP

    def step(self, slot, cells, framed=None, lost=None, unsync=None, rx_test=None, tx_mode=None,
             arrival=None, acquire=True, events=None):
        """Run one read slot.

        cells[i] is the RxCell that link i completed for this slot, or None.
        framed[i] is the receiver's framed flag at the read (all True when
        omitted). lost[i] is set when link i was declared lost since the
        previous step. Before acquisition slot must be the header slot of the
        acquiring cell, and afterwards it must count up by one modulo slots.
        While the timer is not acquired the rings are written but not read,
        every input reports event 0 and every output sends an unsynchronized
        idle cell with slot field 0.

        self.unsync[i] follows the cells of link i. A cell with a good header
        sets it when of type unsynchronized idle and clears it when of type
        data or idle, and any other cell or None leaves it. unsync, when
        given, is the flag of each link at the gather cycle of this slot and
        replaces the tracked flags, for links that run far enough ahead to
        have completed a later cell by then. A live named link with no ring
        entry reports output code 5 instead of 4 while its flag is set.

        rx_test[i] is the core's receive test flag of link i from cycle 0 of
        this slot. While it is set the link is taken as not framed, it is not
        live, its ring holds nothing and its cells are not stored. The drop
        of live cuts no cell in flight, also when a loss is passed with it,
        because the cells in the ring arrived whole. After the flag goes the
        link joins at a slot 0 as any link does. tx_mode[o] is the transmit
        mode request of output o at the decision of this slot. Any mode but
        0 makes the output send no cell and report code 9 ahead of every
        other code, also while the timer is not acquired. Its entry names
        no input, so a link named only by outputs in a test mode reports
        input code 5.

        arrival[i], when given, is the clk_sym cycle in which link i's cell
        of this step completed (decoder word 62), or None. The model then
        keeps the timer phase and the arrival offsets. A step without the
        timer acquires from acquiring_link(), with the link's stored offset.
        Every counted cell measured under the acquired timer stores its
        offset. A cell later than latest_offset is not stored in the ring.
        The first such cell drops the timer 10 cycles after it completed and
        invalidates every offset, and cells completing from 2 cycles after
        it are not measured. A step whose decision (cycle 10) comes after
        the drop sends unsynchronized idle cells, after its join and commit
        if those came before it, and the next counted cell completing at
        least 3 cycles after the late one (acquire_after) acquires with no
        offset. The caller steps slots in the order the timer reads them, and
        when a cell of a later slot completes first it passes acquire=False
        to the steps before that slot, which then only record their cells.

        Every link counts the slots read under the acquired timer in which it
        was live and had no ring entry for the slot. The count is cleared when
        the link is not live or has its entry, and at an acquisition, a drop
        and the clk_sym reset. A link whose count reaches a whole wrap leaves
        live after that slot's decision and after its quiet count.
        """
        if self.sym_in_reset:
            raise RuntimeError("clk_sym is in reset")
        links = self.links
        if len(cells) != links:
            raise ValueError("step needs one cell entry per link")
        framed = [True] * links if framed is None else list(framed)
        lost = [False] * links if lost is None else list(lost)
        rx_test = [False] * links if rx_test is None else [bool(flag) for flag in rx_test]
        tx_test = [False] * OUTPUTS if tx_mode is None else [mode != 0 for mode in tx_mode]
        if len(framed) != links or len(lost) != links or len(rx_test) != links:
            raise ValueError("framed, lost and rx_test need one flag per link")
        if len(tx_test) != OUTPUTS:
            raise ValueError("tx_mode needs one mode per output")
        framed = [flag and not test for flag, test in zip(framed, rx_test)]
        if arrival is not None:
            arrival = list(arrival)
            if len(arrival) != links:
                raise ValueError("arrival needs one cycle entry per link")
        if events is not None:
            events = [list(pairs or ()) for pairs in events]
            if len(events) != links:
                raise ValueError("events needs one list per link")

        # unsynchronized idle flags
        if unsync is None:
            for i, cell in enumerate(cells):
                if cell is not None and cell.hdr_ok:
                    if cell.header.type == TYPE_IDLE_UNSYNC:
                        self.unsync[i] = True
                    elif cell.header.type in (TYPE_DATA, TYPE_IDLE):
                        self.unsync[i] = False
        else:
            if len(unsync) != links:
                raise ValueError("unsync needs one flag per link")
            self.unsync = [bool(flag) for flag in unsync]

        # receive test modes
        for i in range(links):
            if rx_test[i]:
                self.live[i] = False
                self.rings[i] = [None] * RING_ENTRIES

        # losses and fills
        fill = [False] * OUTPUTS
        for i in range(links):
            if lost[i] and not rx_test[i]:
                self.live[i] = False
                self.rings[i] = [None] * RING_ENTRIES
                for o, previous in enumerate(self.previous_outputs):
                    if previous is not None and previous.link == i:
                        previous.cut = True
                        fill[o] = True

        # ring writes
        # An unsynchronized idle cell names no slot, so it is never stored.
        for i, cell in enumerate(cells):
            if rx_test[i]:
                continue
            if cell is not None and cell.hdr_ok and cell.header.type in (TYPE_DATA, TYPE_IDLE):
                h = cell.header
                self.rings[i][h.slot % RING_ENTRIES] = _RingEntry(
                    h.slot, h.epoch, h.type, h.source, bytes(cell.data[HEADER_BYTES:DATA_BYTES]))

        # timer
        counted = [self._counted(cell, framed[i]) and arrival is not None and arrival[i] is not None
                   for i, cell in enumerate(cells)]
        recent = self.recent
        self.recent = ([(arrival[i], i, cells[i].header.slot) for i in range(links) if counted[i]]
                       + recent)[:RING_ENTRIES * links]
        if not self.acquired:
            link = self.acquiring_link(cells, framed, arrival) if acquire else None
            if link is None:
                return self._unsynchronized(fill, tx_test)
            if cells[link].header.slot != slot:
                raise ValueError("acquiring cell carries slot %d, step is for slot %d"
                                 % (cells[link].header.slot, slot))
            self.acquired = True
            self.quiet_slots = 0
            self.missing_slots = [0] * links
            self.outside_slots = [0] * links
            if arrival is not None:
                self.expected = arrival[link] - (self.offsets[link] or 0)
                self.late_event = None
                self.acquire_after = None
                # Other cells completing from two cycles after the acquiring
                # one are measured, those of earlier slots among them.
                for cycle, other, other_slot in recent:
                    if cycle >= arrival[link] + 2:
                        back = (slot - other_slot) % self.slots
                        self._measure(other, cycle, self.expected - SLOT_CYCLES * back)
                for i in range(links):
                    if counted[i] and i != link and arrival[i] >= arrival[link] + 2:
                        self._measure(i, arrival[i], self.expected)
        elif slot != self.next_slot:
            raise ValueError("step is for slot %d, the timer reads slot %d" % (slot, self.next_slot))
        elif arrival is not None and self.expected is not None:
            for i in range(links):
                if counted[i]:
                    self._measure(i, arrival[i], self.expected)
        self.next_slot = (slot + 1) % self.slots

        # A late cell's tag is never written, because its event comes after
        # the tag read of its slot.
        if self.expected is not None and arrival is not None:
            for i in range(links):
                entry = self.rings[i][slot % RING_ENTRIES]
                if (counted[i] and arrival[i] - self.expected > self.latest_offset
                        and entry is not None and entry.slot == slot):
                    self.rings[i][slot % RING_ENTRIES] = None

        # late drop before this slot's decision
        late_drop = False
        if self.late_event is not None:
            drop_cycle = self.late_event + 3 + EVENT_LATENCY - self.read_start(self.expected)
            late_drop = drop_cycle <= 10

        # ring read, every entry invalidated as it is read
        index = slot % RING_ENTRIES
        entries = []
        for ring in self.rings:
            entry = ring[index]
            ring[index] = None
            entries.append(entry if entry is not None and entry.slot == slot else None)

        # joins and commit at slot 0
        committed = False
        if slot == 0 and (not late_drop or drop_cycle > 1):
            for i in range(links):
                entry = entries[i]
                if framed[i] and entry is not None and entry.type in (TYPE_DATA, TYPE_IDLE):
                    self.live[i] = True
            if self.armed and (not late_drop or drop_cycle > 2):
                votes = [entries[i].epoch for i in range(links)
                         if self.live[i] and entries[i] is not None
                         and entries[i].type in (TYPE_DATA, TYPE_IDLE)]
                if votes and all(epoch == self.armed_epoch for epoch in votes):
                    self.active_page = self.requested_page
                    committed = True

        if late_drop:
            self.stale_drops += 1
            self.acquire_after = self.late_event + 3
            self.offsets = [None] * links
            self._clear_timer()
            result = self._unsynchronized(fill, tx_test)
            result.committed = committed
            return result

        result = self._forward(slot, entries, fill, committed, tx_test)
        decided = None if self.expected is None else self.read_start(self.expected) + 10
        if self.expected is not None:
            self.expected += SLOT_CYCLES

        # outside counts, on live as it stands in cycle 10
        outside_drop = False
        if events is not None:
            anyone = any(self.live)
            for i in range(links):
                places = [landing(h, s, self.slots) for h, s in events[i]]
                places = [place for place in places if place is not None]
                if (self.live[i] or not anyone or not framed[i] or lost[i]
                        or any(place != LANDED_JUST_OUTSIDE for place in places)):
                    self.outside_slots[i] = 0
                elif places:
                    self.outside_slots[i] += 1
                    if self.outside_slots[i] >= self.slots:
                        outside_drop = True

        # acquisition dropped after a whole wrap with no live link
        if any(self.live):
            self.quiet_slots = 0
        else:
            self.quiet_slots += 1
            if self.quiet_slots >= self.slots:
                self._clear_timer()

        # live link with no tag of its own for a whole wrap
        # The leave follows the quiet count of this slot, so a link that
        # leaves here first counts as not live in the next slot's quiet count.
        if self.acquired:
            for i in range(links):
                if not self.live[i] or entries[i] is not None:
                    self.missing_slots[i] = 0
                else:
                    self.missing_slots[i] += 1
                    if self.missing_slots[i] >= self.slots:
                        self.live[i] = False

        if outside_drop and self.acquired:
            self.outside_drops += 1
            self.offsets = [None] * links
            self._clear_timer()
            if decided is not None:
                self.acquire_after = decided + 3 - EVENT_LATENCY
        return result

    def _clear_timer(self):
        self.acquired = False
        self.next_slot = None
        self.quiet_slots = 0
        self.expected = None
        self.late_event = None
        self.live = [False] * self.links
        self.missing_slots = [0] * self.links
        self.outside_slots = [0] * self.links

    def _idle(self, slot):
        egress_slot = (slot + LATENCY_SLOTS) % self.slots
        return EgressCell(Header(self.active_epoch, egress_slot, TYPE_IDLE, 0), ZERO_PAYLOAD)

    def _unsynchronized(self, fill, tx_test):
        # The slot field of an unsynchronized idle is meaningless and is sent as 0.
        self.previous_outputs = [None] * OUTPUTS
        header = Header(self.active_epoch, 0, TYPE_IDLE_UNSYNC, 0)
        outputs = [None if test else EgressCell(header, ZERO_PAYLOAD) for test in tx_test]
        out_codes = [OUT_TEST_MODE if test else OUT_UNSYNC for test in tx_test]
        return SlotResult(None, outputs, [IN_NONE] * self.links, out_codes, fill,
                          False, list(self.live), [0] * OUTPUTS)

    def _forward(self, slot, entries, fill, committed, tx_test):
        active = self.active_page
        epoch = self.active_epoch
        egress_slot = (slot + LATENCY_SLOTS) % self.slots
        outputs = []
        out_codes = []
        ports = []
        forwarded = [False] * self.links
        named = [False] * self.links

        for o in range(OUTPUTS):
            word = self.calendar.read(active, slot, o)
            enable, port, source = entry_fields(word)
            entry = entries[port] if port < self.links else None
            if not parity_ok(word):
                code = OUT_PARITY
            elif not enable:
                code = OUT_DISABLED
            else:
                if port < self.links and not tx_test[o]:
                    named[port] = True
                if port >= self.links or not self.live[port]:
                    code = OUT_NOT_LIVE
                elif entry is None:
                    code = OUT_IDLE_CELL if self.unsync[port] else OUT_MISSING
                elif entry.type != TYPE_DATA:
                    code = OUT_IDLE_CELL
                elif entry.epoch != epoch:
                    code = OUT_EPOCH
                elif entry.source != source:
                    code = OUT_SOURCE
                else:
                    code = OUT_DATA
            if tx_test[o]:
                code = OUT_TEST_MODE
            if code == OUT_DATA:
                forwarded[port] = True
                header = Header(entry.epoch, egress_slot, TYPE_DATA, entry.source)
                outputs.append(EgressCell(header, entry.payload, port))
            elif code == OUT_TEST_MODE:
                outputs.append(None)
            else:
                outputs.append(self._idle(slot))
            out_codes.append(code)
            ports.append(port)
        self.previous_outputs = outputs

        in_codes = []
        for i in range(self.links):
            entry = entries[i]
            if not self.live[i]:
                code = IN_NONE if entry is None else IN_NOT_LIVE
            elif entry is None:
                code = IN_MISSING
            elif entry.type != TYPE_DATA:
                code = IN_IDLE
            elif forwarded[i]:
                code = IN_FORWARDED
            elif not named[i]:
                code = IN_NO_ENTRY
            elif entry.epoch != epoch:
                code = IN_EPOCH
            else:
                code = IN_SOURCE
            in_codes.append(code)

        return SlotResult(slot, outputs, in_codes, out_codes, fill, committed, list(self.live), ports)
