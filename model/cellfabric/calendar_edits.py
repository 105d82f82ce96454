import math

from .fabric import OUTPUTS, Calendar, parity_ok

# REGISTERS

LAST_STATUS = 0x000007
FLIP = 0x000010
COPY_STATUS = 0x000012
COPY_FIRST = 0x000013

FLIP_ARM = 1 << 8
FLIP_COPY = 1 << 9

ERROR_VALUE = 0xDEAD0BAD

# QSPI COMMANDS

CMD_WRITE = 0x02
CMD_READ = 0x0B
CMD_BURST_WRITE = 0x32
CMD_BURST_READ = 0x6B

# WINDOWS, first and last word

SHADOW_FIRST = 0x100000
SHADOW_LAST = 0x107FFF
PACKED_FIRST = 0x108000
PACKED_LAST = 0x10BFFF
PAGE_FIRST = 0x200000
PAGE_LAST = 0x20FFFF

WINDOWS = {
    "shadow": (SHADOW_FIRST, SHADOW_LAST),
    "packed": (PACKED_FIRST, PACKED_LAST),
    "page": (PAGE_FIRST, PAGE_LAST),
}

BURST_WINDOWS = {
    "write": ("shadow", "packed"),
    "read": ("shadow", "packed", "page"),
}

# PAGE COPY
# COPY_PIPELINE is an allowance for the port A read latency and the last
# write, not a count taken from the RTL. Set COPY_CYCLES to the measured
# figure when a testbench needs the exact end of a copy.

CALENDAR_SLOTS = 4096
COPY_PIPELINE = 4
COPY_CYCLES = CALENDAR_SLOTS + COPY_PIPELINE
CLK_MGMT_PERIOD_US = 0.040

# PORT TIME

SCLK_PERIOD_US = 1 / 3
FRAMING_US = 0.42
WRITE_CYCLES = 16
READ_CYCLES = 26
HEADER_CYCLES = 8  # command and address
DUMMY_CYCLES = 8
WORD_CYCLES = 8
PAGE_ENTRIES = CALENDAR_SLOTS * OUTPUTS
PACKED_WORDS = CALENDAR_SLOTS * OUTPUTS // 2


# ADDRESSES

def shadow_address(slot, output):
    _check_slot(slot)
    if not 0 <= output < OUTPUTS:
        raise ValueError("output %r out of range" % output)
    return SHADOW_FIRST | slot << 3 | output


def packed_address(slot, pair):
    _check_slot(slot)
    if not 0 <= pair < OUTPUTS // 2:
        raise ValueError("output pair %r out of range" % pair)
    return PACKED_FIRST | slot << 2 | pair


def page_address(page, slot, output):
    _check_slot(slot)
    if page not in (0, 1) or not 0 <= output < OUTPUTS:
        raise ValueError("page %r output %r out of range" % (page, output))
    return PAGE_FIRST | page << 15 | slot << 3 | output


def _check_slot(slot):
    if not 0 <= slot < CALENDAR_SLOTS:
        raise ValueError("slot %r out of range" % slot)


def window_of(address):
    for name, (first, last) in WINDOWS.items():
        if first <= address <= last:
            return name
    return None


def window_last(name):
    return WINDOWS[name][1]


def burst_words(start, count, kind):
    """(address, allowed) of each word of a burst of count words from start.

    A word is allowed only when start lies in a window that the burst kind
    may use and the word's address has not run past the end of that window.
    """
    if kind not in BURST_WINDOWS:
        raise ValueError("burst kind must be 'write' or 'read', got %r" % kind)
    window = window_of(start)
    allowed_window = window in BURST_WINDOWS[kind]
    words = []
    for index in range(count):
        address = (start + index) & 0xFFFFFF
        allowed = allowed_window and start + index <= window_last(window)
        words.append((address, allowed))
    return words


# PORT TIME

def _transfer_us(cycles):
    return cycles * SCLK_PERIOD_US + FRAMING_US


def _copy_polls(copy_cycles):
    # The copy runs from the access of the start write, after its last data
    # nibble. Each poll reads COPY_STATUS at its access start, after the
    # address phase, and the polls follow one another back to back.
    start_write = _transfer_us(WRITE_CYCLES)
    poll = _transfer_us(READ_CYCLES)
    copy_end = WRITE_CYCLES * SCLK_PERIOD_US + copy_cycles * CLK_MGMT_PERIOD_US
    first_sample = start_write + HEADER_CYCLES * SCLK_PERIOD_US
    return max(0, math.ceil((copy_end - first_sample) / poll)) + 1


def port_time_us(operation, n=None, copy_cycles=None):
    """Port time in microseconds at the rated SCLK.

    n is the number of transfers for 'single_write' and 'single_read'
    (default 1), of words for 'burst_write' and 'burst_read', of entries for
    'page_single_writes' (default a whole page), of packed words for
    'page_burst' (default a whole page), of COPY_STATUS polls for 'copy'
    (default the polls until the copy is seen done), and of one-word bursts
    for 'edit' and 'edit_with_copy'. copy_cycles defaults to COPY_CYCLES.
    """
    write = _transfer_us(WRITE_CYCLES)
    read = _transfer_us(READ_CYCLES)
    copy_cycles = COPY_CYCLES if copy_cycles is None else copy_cycles

    if operation in ("single_write", "single_read"):
        return (1 if n is None else n) * (write if operation == "single_write" else read)
    if operation == "page_single_writes":
        return (PAGE_ENTRIES if n is None else n) * write
    if operation == "page_burst":
        return port_time_us("burst_write", PACKED_WORDS if n is None else n)
    if operation == "copy":
        return write + (_copy_polls(copy_cycles) if n is None else n) * read

    if n is None:
        raise ValueError("%s needs a count" % operation)
    if operation == "burst_write":
        return _transfer_us(HEADER_CYCLES + n * WORD_CYCLES)
    if operation == "burst_read":
        return _transfer_us(HEADER_CYCLES + DUMMY_CYCLES + n * WORD_CYCLES)
    if operation == "edit":
        return n * port_time_us("burst_write", 1) + read + write
    if operation == "edit_with_copy":
        return port_time_us("copy", copy_cycles=copy_cycles) + port_time_us("edit", n)
    raise ValueError("unknown operation %r" % operation)


# HOST VIEW OF THE CALENDAR

class Edits:
    """Calendar edits as the host sees them through the register port.

    Cycle timing is not modelled. A copy advances only through copy_run, and
    a burst is taken whole, with the words that the port drops named by the
    caller. The power-up state is that of a board reset. calendar may be a
    shared fabric.Calendar. The copy then covers its slots, and an address
    of a slot beyond them raises IndexError.
    """

    def __init__(self, calendar=None, slots=CALENDAR_SLOTS):
        self.calendar = Calendar(slots, OUTPUTS) if calendar is None else calendar
        self.board_reset()

    # PAGE STATE

    @property
    def armed(self):
        return self.requested_page != self.active_page

    @property
    def shadow_page(self):
        return 1 - self.active_page

    def arm(self, epoch):
        """FLIP write with bit 8 set. Returns the error flag."""
        return self.write(FLIP, FLIP_ARM | (epoch & 0xFF))[1]

    def commit(self):
        """The fabric commits the armed flip, as clk_mgmt sees it."""
        if not self.armed:
            raise RuntimeError("no flip is armed")
        self.active_page = self.requested_page
        self.pages_unknown = False

    # RESETS

    def board_reset(self):
        self.active_page = 0
        self.requested_page = 0
        self.page_epoch = [0, 0]
        self.sym_in_reset = False
        self.pages_unknown = True

        self.copy_busy = False
        self.copy_unfinished = False
        self.copy_parity_errors = 0
        self.copy_first = None
        self.copy_source = 0
        self.copy_next_slot = 0

        self.last_in_reset = False
        self.last_error = False
        self.write_dropped = False
        self._clear_status()

    def soft_reset(self):
        self.last_in_reset = False
        self.last_error = False
        self.write_dropped = False
        self._clear_status()

    def sym_reset(self, begin=True):
        """Assert (begin) or release the clk_sym reset as clk_mgmt sees it."""
        self.sym_in_reset = bool(begin)
        if begin and self.copy_busy:
            self.copy_busy = False
            self.copy_unfinished = True

    # PAGE COPY

    def copy_start(self):
        """FLIP write with bit 9 set. Returns the error flag."""
        return self.write(FLIP, FLIP_COPY)[1]

    def copy_run(self, cycles=None):
        """Advance a running copy by cycles slots, or to its end. Returns the slots copied."""
        if not self.copy_busy:
            return 0
        remaining = self.calendar.slots - self.copy_next_slot
        count = remaining if cycles is None else max(0, min(cycles, remaining))
        target = self.shadow_page
        for slot in range(self.copy_next_slot, self.copy_next_slot + count):
            for output in range(OUTPUTS):
                word = self.calendar.read(self.copy_source, slot, output)
                if not parity_ok(word):
                    self.copy_parity_errors += 1
                    if self.copy_first is None:
                        self.copy_first = (slot, output)
                self.calendar.store(target, slot, output, word)
        self.copy_next_slot += count
        if self.copy_next_slot == self.calendar.slots:
            self.copy_busy = False
            self.copy_unfinished = False
        return count

    def _copy_refused(self):
        return self.armed or self.sym_in_reset or self.copy_busy or self.pages_unknown

    def _begin_copy(self):
        self.copy_busy = True
        self.copy_parity_errors = 0
        self.copy_first = None
        self.copy_source = self.active_page
        self.copy_next_slot = 0

    # SINGLE ACCESSES

    def write(self, address, data):
        """Single write. Returns (bus read data, error flag)."""
        return self._single(address, True, data & 0xFFFFFFFF)

    def read(self, address):
        """Single read. Returns (data, error flag)."""
        if address == LAST_STATUS:
            return self.last_status_read(), False
        return self._single(address, False, 0)

    def _single(self, address, write, data):
        if address == LAST_STATUS:
            data, error, in_reset = ERROR_VALUE, True, False
        else:
            data, error = self._core_access(address, write, data)
            in_reset = error and self.sym_in_reset
        if write:
            self.write_dropped = False
        self._complete(error, in_reset)
        return data, error

    def _core_access(self, address, write, data):
        if not 0 <= address <= 0xFFFFFF:
            raise ValueError("address %r is not a 24-bit word address" % address)
        if address == FLIP:
            return self._flip(write, data)
        if address in (COPY_STATUS, COPY_FIRST):
            if write:
                return ERROR_VALUE, True
            return (self.copy_status() if address == COPY_STATUS else self.copy_first_value()), False

        window = address >> 20
        if window not in (1, 2):
            raise ValueError("address 0x%06X lies outside the calendar registers" % address)
        name = window_of(address)
        if name is None or (name == "page" and write):
            return ERROR_VALUE, True

        if name == "page":
            if self.copy_busy:
                return ERROR_VALUE, True
            page, slot, output = address >> 15 & 1, address >> 3 & 0xFFF, address & 7
            return _unpacked(self.calendar.read(page, slot, output)), False

        if self.armed or self.sym_in_reset or self.copy_busy:
            return ERROR_VALUE, True
        page = self.shadow_page
        if name == "shadow":
            slot, output = address >> 3 & 0xFFF, address & 7
            if write:
                self.calendar.write(page, slot, output, data & 0xFFFF)
                return 0, False
            return _unpacked(self.calendar.read(page, slot, output)), False
        slot, pair = address >> 2 & 0xFFF, address & 3
        if write:
            self.calendar.write(page, slot, 2 * pair, data & 0xFFFF)
            self.calendar.write(page, slot, 2 * pair + 1, data >> 16 & 0xFFFF)
            return 0, False
        low = self.calendar.read(page, slot, 2 * pair) & 0xFFFF
        high = self.calendar.read(page, slot, 2 * pair + 1) & 0xFFFF
        return high << 16 | low, False

    def _flip(self, write, data):
        if not write:
            return self.flip_value(), False
        arm, copy = bool(data & FLIP_ARM), bool(data & FLIP_COPY)
        if arm and copy:
            return ERROR_VALUE, True
        if arm:
            if self.armed or self.sym_in_reset or self.copy_busy:
                return ERROR_VALUE, True
            shadow = self.shadow_page
            self.page_epoch[shadow] = data & 0xFF
            self.requested_page = shadow
        elif copy:
            if self._copy_refused():
                return ERROR_VALUE, True
            self._begin_copy()
        return 0, False

    # REGISTER VALUES

    def flip_value(self):
        """FLIP read, with clk_sym taken to have seen the requested page."""
        return (self.copy_busy << 20 | 1 << 19 | self.requested_page << 18 | self.active_page << 17
                | self.armed << 16 | self.page_epoch[self.shadow_page] << 8
                | self.page_epoch[self.active_page])

    def copy_status(self):
        return (self.copy_parity_errors << 16 | self.pages_unknown << 2
                | self.copy_unfinished << 1 | self.copy_busy)

    def copy_first_value(self):
        if self.copy_first is None:
            return 0
        slot, output = self.copy_first
        return 1 << 31 | slot << 3 | output

    # BURSTS

    def burst_write(self, start, words, cut_nibbles=0, dropped=()):
        """Burst write of whole words, then a word cut short after cut_nibbles.

        dropped holds the indexes of whole words that arrived while an access
        was in progress. A word refused for its address needs no bus, so it is
        refused even when its index is also in dropped. Returns 'written',
        'refused' or 'dropped' for each whole word.
        """
        if not 0 <= cut_nibbles <= 7:
            raise ValueError("a cut word has 1 to 7 nibbles, got %r" % cut_nibbles)
        dropped = set(dropped)
        if not dropped <= set(range(len(words))):
            raise ValueError("dropped names a word that the burst does not carry")
        layout = burst_words(start, len(words) + (1 if cut_nibbles else 0), "write")
        outcomes = []

        for index, data in enumerate(words):
            address, allowed = layout[index]
            if not allowed:
                self._complete(True, False)
                self._count_burst(address, refused=True)
                outcomes.append("refused")
            elif index in dropped:
                self.write_dropped = True
                self._count_burst(address, refused=False)
                outcomes.append("dropped")
            else:
                error = self._single(address, True, data & 0xFFFFFFFF)[1]
                if error:
                    self._count_burst(address, refused=True)
                outcomes.append("refused" if error else "written")

        if cut_nibbles:
            self._count_burst(layout[-1][0], refused=False)
        return outcomes

    def burst_read(self, start, count, not_ready=()):
        """Burst read of count words. Returns the data latched for each word.

        not_ready holds the indexes of words whose fetch had not completed at
        their latch. A word outside its window has no fetch and is refused
        whatever not_ready says.
        """
        not_ready = set(not_ready)
        data = []

        for index, (address, allowed) in enumerate(burst_words(start, count, "read")):
            if not allowed:
                self._complete(True, False)
                self._count_burst(address, refused=True)
                data.append(ERROR_VALUE)
            elif index in not_ready:
                self._count_burst(address, refused=False)
                data.append(0)
            else:
                value, error = self._single(address, False, 0)
                if error:
                    self._count_burst(address, refused=True)
                data.append(value)
        return data

    # LAST_STATUS

    def _clear_status(self):
        self.reset_seen = True
        self.burst_refused = False
        self.burst_dropped = False
        self.burst_first = None

    def _complete(self, error, in_reset):
        self.last_error = bool(error)
        self.last_in_reset = bool(in_reset)

    def _count_burst(self, address, refused):
        if refused:
            self.burst_refused = True
        else:
            self.burst_dropped = True
        if self.burst_first is None:
            self.burst_first = address

    @property
    def last_status(self):
        """LAST_STATUS as a read would return it, without the read-clear."""
        return ((self.burst_first or 0) << 8 | self.burst_dropped << 5 | self.burst_refused << 4
                | self.reset_seen << 3 | self.write_dropped << 2 | self.last_in_reset << 1
                | self.last_error)

    def last_status_read(self):
        value = self.last_status
        self.reset_seen = False
        self.burst_refused = False
        self.burst_dropped = False
        self.burst_first = None
        return value


def _unpacked(word):
    return (0 if parity_ok(word) else 1 << 31) | word


def unpack(value):
    """(entry of output 2k, entry of output 2k + 1) of a packed word."""
    return value & 0xFFFF, value >> 16 & 0xFFFF


def pack(low, high):
    return (high & 0xFFFF) << 16 | low & 0xFFFF
