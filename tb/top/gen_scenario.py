#!/usr/bin/env python3
import argparse
import bisect
import json
import math
import os
import random
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from cellfabric import cell, code8b10b, counters, fabric, inject, lane, prbs, receive, rs  # noqa: E402
from cellfabric import calendar_edits  # noqa: E402

LINKS = 8
SLOT_NS = 1280
CYCLE_NS = 10
SYMBOL_NS = 20
LANE_SYMBOLS = 64

# QSPI timing, shared with the testbench
HOST_START_NS = 20000
SCLK_HALF_NS = 167
CS_GAP_NS = 250
WRITE_NS = SCLK_HALF_NS + 16 * 2 * SCLK_HALF_NS + CS_GAP_NS
READ_NS = SCLK_HALF_NS + 26 * 2 * SCLK_HALF_NS + CS_GAP_NS
WRITE_RISE_NS = SCLK_HALF_NS + 15 * 2 * SCLK_HALF_NS    # CS_N low to the last data rise
READ_RISE_NS = SCLK_HALF_NS + 7 * 2 * SCLK_HALF_NS      # CS_N low to the last address rise
BUS_NS = 120                                            # pin synchronizer and decode

# register map, word addresses
REG_ID = 0x000000
REG_STATUS = 0x000002
REG_ALARM = 0x000003
REG_ALARM_MASK = 0x000004
REG_DOMAIN_RST = 0x000005
REG_FLIP = 0x000010
FLIP_ARMED = 1 << 16
FLIP_ECHO = 1 << 19
REG_TIMER = 0x000011
REG_LINK_BASE = 0x000020
REG_OFFSET_BASE = 0x000030
SHADOW_BASE = 0x100000
COUNTER_BASE = 0x300000
PAGE_BASE = 0x200000
CAPTURE_BASE = 0x400000
CAPTURE_WORDS = 20             # words read of each capture, word 63 included
PROCEDURE_WORDS = 4            # words read besides word 63 in a capture procedure
CAPTURE_MARGIN_NS = 100        # from a capture's first or last word to a reset's effect
COUNTER_CLEAR = 31
ID_VALUE = 0x4354444D

STATUS_READY = 0x00000007      # ref and both locks good, no domain in reset (under 0x7F)
STATUS_RUNNING = 0xFFFF0080    # every link framed and live, timer acquired
STATUS_ARMED = 0x00000100

# DOMAIN_RST bits and the links and outputs behind each domain
DOMAINS = {
    "left": (1 << 0, range(0, 4)),
    "right": (1 << 1, range(4, 8)),
    "sym": (1 << 2, range(0, 8)),
    "dec": (1 << 3, range(0, 8)),
    "soft": (1 << 4, range(0)),
}

# host operations
(OP_WRITE, OP_READ, OP_POLL, OP_DEADLINE, OP_WRITE_CHECKED, OP_END, OP_SHOW, OP_WAIT_UNTIL, OP_READ_ANY,
 OP_WRITE_RETRY, OP_TIMER, OP_READ_REFUSED, OP_COUNTER, OP_CAPTURE, OP_READ_AFTER, OP_ONCE,
 OP_PRELOAD) = range(1, 18)
OP_LANE_POLL, OP_LANE_COUNTS, OP_KEEP, OP_SAME, OP_FIELDS, OP_DWELL, OP_TAP_WORD = range(21, 28)
OP_EYE_MARGIN = 28

# checking modes, with the number of alternate cells in bits 7:4
MODE_NONE, MODE_EXACT, MODE_PRE, MODE_CHOICE, MODE_CHOICE_FILL = 0, 1, 2, 3, 4

# line window flags
WINDOW_UNSYNC, WINDOW_LINE, WINDOW_RESTART, WINDOW_REACQUIRE, WINDOW_TEST, WINDOW_NO_CELL = 1, 2, 4, 8, 16, 32
# WINDOW_IGNORE: no cell is judged. WINDOW_REFERENCE: the timer may be taken
# again with no offset, and the phase after the window is judged against the
# link that the next reference timer read names.
WINDOW_IGNORE, WINDOW_REFERENCE = 64, 128

# ELEMENT TIMING
# The timer is placed from the acquiring link, so every element event can be
# put on the stream's time axis. The read delay puts each output cell 6 slots
# after the acquiring link's cell, counted from its later lane, within the
# latency window. TX_NS runs from the start of cycle 11 (tx_start) to the
# first comma bit at the pad, and LOSS_NS from a static input to the cycle in
# which the lost register is first set, 35 lane symbols and 215 ns of receive
# pipeline. Both were measured against the core's slot timer in a debug run.
# The timer itself sits up to 25 ns off the 6-slot mark, mostly by the clk_dec
# cycle in which the acquiring link's cell event is taken. Scenarios that aim
# an event at one cycle give that offset as output_phase_ps, measured in a run
# of the same scenario.
READ_DELAY = 245
TX_NS = 106
LOSS_NS = 700 + 215
SUMMARY_LEAD_NS = 62 * 20   # word 0 with the decoder summary, 62 clk_dec cycles before the cell event
RESTART_NS = 6000           # reference back to clk_sym released, LOCK_HOLD = 64 in the testbench
RESTART_LEAD_NS = 400       # an output lane may frame again from this before a restart
RESTART_TAIL_NS = 10000     # to this after its release
RETRAIN_MIN_NS = 30000
RETRAIN_MAX_NS = 110000
RESTART_STEP_NS = 40.0      # largest output phase step over a restart
# The decoder keeps a cell only if it takes the cell's word 0 from the fourth
# clk_dec edge after rst_dec_n rises, about 110 ns after the aimed release.
# Word 0 is taken about 280 ns after the later lane starts and 4,730 ns
# before the cell event, so a cell whose event comes less than DEC_KEEP_NS
# after the aimed release is lost. Measured to within 40 ns in soak seed 1008.
DEC_KEEP_NS = 4930
DECIDE_CYCLE = 9
MARGIN_NS = 60
# A cell event lies on the timer that the acquiring link's own event set, so
# it is uncertain only by the clk_dec cycle in which it crosses and the
# parity rounding of an acquisition.
EVENT_MARGIN_NS = 30
MAX_DELAY_CHANGES = 16
MAX_WANDER_POINTS = 28

# LANDINGS
# An event that states where it lands names the read index of the acquiring
# link's timer, the cycle and the slack in cycles. The testbench probes the
# chip: the core's lost register of a stopped link, the reset of a domain
# (4 for the management reset of a soft or board reset), the last
# reference edge, and the last data rise of a flip arm or a counter clear.
# Each landing also carries the nominal time of that cycle, so that the
# testbench takes only probes within half a wrap of it, because the timer
# position repeats every wrap.
LAND_STOP, LAND_RESET, LAND_REFERENCE, LAND_ARM, LAND_CLEAR = 1, 2, 3, 4, 5
LAND_DOMAINS = {"left": 0, "right": 1, "sym": 2, "dec": 3, "soft": 4, "board": 4}
MAX_LANDINGS = 64

# ALARM TIMING
# Windows for the alarm pins, in ns from the event. A static input is declared
# lost after at least 35 lane symbols and about 0.9 us, and the loss reaches
# link_alarm_n through two synchronizer flops, the ALARM bit and the pin flop.
# The reference is declared lost when its divided clock (80 ns per level) has
# not changed for 8 clk_mgmt cycles, and ref_alarm_n is one flop after that
# (480 ns from the last reference edge at most). alarm_n is one more flop
# behind, and can fall earlier, because a PLL that loses its input sets the
# lock bit of ALARM after a few missing cycles. A write takes effect within three cycles of synchronizer, two of
# the register access and the pin flop.
ALARM_PINS = {"alarm_n": 0, "ref_alarm_n": 1, "link_alarm_n": 2}
LINK_ALARM_NS = (700, 1200)
REF_ALARM_NS = (235, 480)
REF_ALARM_ANY_NS = (0, 520)
REF_RETURN_NS = 240
WRITE_EFFECT_NS = 280

# AIMED ACCESSES
# RELEASE_NS estimates the delay from the reference's return to each domain's
# release, for the host's time line only. An aimed read starts from the first
# lock-hold edge of the reset controller, and its last address rise comes
# RELEASE_CYCLES - ACCESS_CYCLES clk_mgmt cycles after that edge for cycle 1.
# Only that difference was measured, with the release probes of the
# testbench, which also check every aimed access.
MGMT_PERIOD_NS = 40.001
MGMT_FIRST_EDGE_NS = 17.3 + 20.0
RELEASE_NS = {"left": 4640, "right": 4640, "sym": 4780, "dec": 4780}
MGMT_RELEASE_NS = 175
AIM_DOMAINS = {"left": 0, "right": 1, "sym": 2, "dec": 3, "board": 4, "sym_seen": 5}
OP_AIM = 20
OP_CAPTURE_STEPS = 50
OP_BOARD_RESET = 18
# sym_seen counts at the core from the edge at which clk_mgmt sees clk_sym out
# of reset, two cycles after the release of rst_sym_n, and the core takes a
# request one cycle after the port.
RELEASE_CYCLES = {"left": 88, "right": 88, "sym": 92, "dec": 92, "sym_seen": 93}   # from the first lock hold edge
ACCESS_CYCLES = 4


# PAIR COUNTERS
# The update of decision s is made at the strobe of slot s + 1, which clk_dec
# takes in cycle 13 or 14 of that read slot, and is written in step 19 of the
# next sweep. A host read reaches the statistics unit about 300 ns after its
# last address rise and is served in steps 20 to 23 of a sweep, up to 58
# clk_dec cycles later, so it sees every update whose strobe came before the
# step 19 just ahead of it. A pair clear arrives about 300 ns after its last
# data rise, and the zeroing sweep starts at the next step 0 and keeps the
# update taken in its own step 19. The windows give the strobe times, from
# the last rise, in which either outcome can happen, with 200 to 300 ns to
# spare at each end.
STROBE_CYCLE = 14
STROBE_MARGIN_NS = 60
PAIR_READ_NS = (-300, 1700)
PAIR_CLEAR_NS = (-600, 1400)
# The acquiring link's cells complete exactly 30 ns after the gather cycle of
# the read two slots before their own, because the timer is set from them.
# Other links are placed from their pair delays, which leaves the clk_dec
# grid (20 ns) and the jitter uncertain.
UNSYNC_MARGIN_NS = (20, 40)
TAKEN, MAYBE, LOST = 2, 1, 0
ANY = "any"


def source_of(link):
    return (0x5A0 + 0x123 * link) & 0xFFF


def parse_slots(text, slots):
    if text == "all":
        return set(range(slots))
    chosen = set()
    for part in text.split(","):
        first, _, last = part.partition("-")
        chosen.update(range(int(first), int(last or first) + 1))
    return chosen


def calendar_entry(page, slot, output):
    """Entry of one page description, or 0 for a disabled entry."""
    if slot not in page["enabled"] or output not in page["outputs"]:
        return 0
    if "map" in page:
        link = page["map"][output]
        if link is None:
            return 0
        source = source_of(link) ^ (0x800 if output in page["bad_source"] else 0)
        return fabric.make_entry(link, source)
    index = slot * 8 + output
    if index % 23 == page.get("disable_phase", 5):
        return 0
    link = (output * (1 + slot % 3) + slot + page["shift"]) % LINKS
    source = source_of(link)
    if index % 29 == page.get("mismatch_phase", 11):
        source ^= 0x800
    return fabric.make_entry(link, source)


# TIMING

class Timing:
    """Element events on the stream's time axis, in ns.

    Only a scenario that fixes its acquiring link can place events, because
    the slot timer follows that link's arrival.
    """

    def __init__(self, stream_start, pair_delay, acquiring, phase=0.0, candidates=None, changes=None):
        self.start = stream_start
        self.pair_delay = pair_delay
        self.acquiring = acquiring
        self.phase = phase
        self.candidates = [acquiring] if candidates is None else candidates
        self.changes = changes or {}     # link: [(first cell, lane-0 delay, lane-1 delay)], in cell order

    def delay(self, link, lane_index, index=0):
        """Pair delay in force for cell index of a link."""
        value = self.pair_delay[2 * link + lane_index]
        for first, *lanes in self.changes.get(link, []):
            if index >= first:
                value = lanes[lane_index]
        return value

    def arrival(self, link, index, lane_index=0):
        return self.start + index * SLOT_NS + self.delay(link, lane_index, index)

    def done(self, link, index=0):
        return max(self.delay(link, 0, index), self.delay(link, 1, index))

    def output(self, egress_index):
        # the timer free-runs from its acquisition, whatever the acquiring link's later delay
        return self.start + egress_index * SLOT_NS + self.done(self.acquiring) + self.phase

    def cycle(self, index, cycle_number):
        return self.output(index + fabric.LATENCY_SLOTS) - TX_NS - (11 - cycle_number) * CYCLE_NS

    def span(self, index, cycle_number):
        """Earliest and latest time of a cycle over every link that may have taken the timer."""
        base = self.cycle(index, cycle_number) - self.done(self.acquiring)
        times = [base + self.done(link) for link in self.candidates]
        return min(times) - STROBE_MARGIN_NS, max(times) + STROBE_MARGIN_NS

    def event(self, link, index):
        return (self.cycle(index, 0) - READ_DELAY * CYCLE_NS
                + self.done(link, index) - self.done(self.acquiring))

    def reads_after(self, time_ns, cycle_number=DECIDE_CYCLE):
        """Read indices whose cycle comes after time_ns, with a second candidate near the edge."""
        index = math.floor((time_ns - self.cycle(0, cycle_number)) / SLOT_NS) + 1
        candidates = [index]
        if self.cycle(index, cycle_number) - time_ns < MARGIN_NS:
            candidates.append(index + 1)
        if time_ns - self.cycle(index - 1, cycle_number) < MARGIN_NS:
            candidates.insert(0, index - 1)
        return candidates

    def at(self, place, slots, base_wrap):
        """Time of {"wrap", "slot", "cycle"}, wraps counted from a flip's wrap."""
        index = (base_wrap + place["wrap"]) * slots + place.get("slot", 0)
        return self.cycle(index, place.get("cycle", 0))


# STIMULUS

class Stream:
    """Cells, line errors and the receiver's view of every link."""

    def __init__(self, scenario, slots, total):
        self.slots = slots
        self.total = total
        self.codes = [[[] for _ in range(2)] for _ in range(LINKS)]
        self.received = [[None] * total for _ in range(LINKS)]
        self.injected = []
        self.beyond = []
        self.rng = random.Random(scenario["seed"])
        self.epochs = [[0] * total for _ in range(LINKS)]
        self.headers = {}
        self.damage = {}
        self.sent = {}
        self.untold = {}
        self.renumbered = None     # (first index, slots lower) of an upstream renumbering

    def stamp_epochs(self, flips):
        for flip in flips:
            for link in range(LINKS):
                start = flip["wrap"] * self.slots
                if link == flip.get("lagging_link"):
                    start += flip.get("lag_wraps", 1) * self.slots
                for index in range(start, self.total):
                    self.epochs[link][index] = flip["epoch"]

    def override(self, first, last, cell_type, slot_offset, links=range(LINKS)):
        """Idle or unsynchronized idle cells from an upstream stage, with its own slot numbers."""
        for index in range(first, min(last, self.total)):
            for link in links:
                self.headers[(link, index)] = (cell_type, (index + slot_offset) % self.slots)

    def add_damage(self, link, index, kind, **details):
        self.damage.setdefault((link, index), []).append(dict(kind=kind, **details))

    def header(self, link, index):
        if (link, index) in self.headers:
            cell_type, slot = self.headers[(link, index)]
            return cell.Header(epoch=self.epochs[link][index], slot=slot, type=cell_type, source=0)
        if self.renumbered is not None and index >= self.renumbered[0]:
            return cell.Header(epoch=self.epochs[link][index], slot=(index - self.renumbered[1]) % self.slots,
                               type=cell.TYPE_DATA, source=source_of(link))
        return cell.Header(epoch=self.epochs[link][index], slot=index % self.slots, type=cell.TYPE_DATA,
                           source=source_of(link))

    def build(self):
        for link in range(LINKS):
            encoders = [lane.LaneEncoder(), lane.LaneEncoder()]
            decoders = [lane.LaneDecoder(), lane.LaneDecoder()]
            for index in range(self.total):
                header = self.header(link, index)
                # drawn for idle cells too, so that an override leaves the other payloads alone
                payload = bytes(self.rng.randrange(256) for _ in range(cell.PAYLOAD_BYTES))
                if header.type != cell.TYPE_DATA:
                    payload = cell.ZERO_PAYLOAD
                symbols = cell.build_cell(header, payload)
                damages = self.damage.get((link, index), [])
                if damages:
                    self.sent[(link, index)] = bytes(byte for byte, _ in symbols[2:])
                clean = symbols
                for damage in damages:
                    if damage["kind"] == "untold":
                        # its own generator, so that every other draw stays as in the told copy
                        own = random.Random(damage["seed"])
                        positions = own.sample(range(cell.CODEWORD_BYTES), damage["symbols"])
                        symbols, _ = inject.symbol_errors(symbols, positions, own)
                    elif damage["kind"] == "miscorrect":
                        symbols = self.miscorrect(symbols, damage)
                    elif damage["kind"] == "beyond":
                        positions = self.rng.sample(range(cell.CODEWORD_BYTES), damage["symbols"])
                        symbols, _ = inject.symbol_errors(symbols, positions, self.rng)
                lanes = [encoder.encode(part) for encoder, part in zip(encoders, lane.stripe(symbols))]
                for damage in damages:
                    lanes = self.apply(lanes, damage)
                for lane_index in range(2):
                    self.codes[link][lane_index].extend(lanes[lane_index])
                decoded = [decoder.decode(codes) for decoder, codes in zip(decoders, lanes)]
                self.received[link][index] = receive.receive_cell(*decoded)
                if any(damage["kind"] == "untold" for damage in damages):
                    self.untold[(link, index)] = self.received[link][index]
                    # the bytes on the wire are valid code groups, so only this cell differs
                    fresh = [lane.LaneEncoder(), lane.LaneEncoder()]
                    parts = [encoder.encode(part) for encoder, part in zip(fresh, lane.stripe(clean))]
                    self.received[link][index] = receive.receive_cell(
                        *[lane.LaneDecoder().decode(codes) for codes in parts])

    def miscorrect(self, symbols, damage):
        # Half of a weight-17 codeword plus one symbol moves the cell to within
        # 8 symbols of another codeword, so the decoder corrects it there.
        unit = bytearray(cell.DATA_BYTES)
        unit[damage["byte"]] = damage["value"]
        pattern = bytes(unit) + rs.encode(bytes(unit))
        support = [position for position, value in enumerate(pattern) if value]
        damaged = list(symbols)
        for position in support[:9]:
            byte, is_k = damaged[position + 2]
            damaged[position + 2] = (byte ^ pattern[position], is_k)
        return damaged

    def apply(self, lanes, damage):
        lanes = [list(codes) for codes in lanes]
        kind = damage["kind"]
        if kind == "comma":
            lane_index = damage["lane"]
            lanes[lane_index] = inject.comma_hit(lanes[lane_index], 0, damage["bit"])
        elif kind == "burst":
            for lane_index, start in damage["starts"]:
                lanes[lane_index] = inject.lane_burst(lanes[lane_index], start, damage["length"], self.rng)
        elif kind == "dead":
            lanes = [[0] * LANE_SYMBOLS, [0] * LANE_SYMBOLS]
        elif kind == "stop":
            first = damage["symbol"]
            lanes = [codes[:first] + [0] * (LANE_SYMBOLS - first) for codes in lanes]
        elif kind == "uncorrectable":
            indices = self.rng.sample(range(1, LANE_SYMBOLS), 7)
            for lane_index in range(2):
                lanes[lane_index] = inject.code_errors(lanes[lane_index], indices, self.rng)
        elif kind == "violations":
            for lane_index in range(2):
                for index in range(damage["first"], LANE_SYMBOLS, damage["every"]):
                    lanes[lane_index][index] = violation_group(lanes[lane_index], index)
        return lanes


# LINE VIOLATIONS
VIOLATION_FIRST = 4
VIOLATION_EVERY = 8
# A group that is no code group at either running disparity, with as many
# ones as the group it replaces, so that the decoder's running disparity and
# the groups after it decode as sent. It is chosen so that no comma sequence
# forms with its neighbours, which would move the receiver's word boundary.
VIOLATION_GROUPS = [code for code in range(1024)
                    if code8b10b.decode(code, -1).violation and code8b10b.decode(code, 1).violation]
COMMA_BITS = ("0011111", "1100000")


def violation_group(codes, index):
    ones = bin(codes[index]).count("1")
    for code in (code for code in VIOLATION_GROUPS if bin(code).count("1") == ones):
        bits = "".join(str(bit) for bit in lane.serialize(codes[max(index - 1, 0):index] + [code]
                                                              + codes[index + 1:index + 2]))
        if not any(comma in bits for comma in COMMA_BITS):
            return code
    raise SystemExit("no violation group fits between 0x%03X and 0x%03X" % (codes[index - 1], codes[index + 1]))


def plan_errors(stream, errors, first, last):
    """In-bound errors on a share of the cells between two stream indices."""
    rng = random.Random(errors["seed"])
    kinds = errors["kinds"]
    chosen = errors.get("links", list(range(LINKS)))
    for index in range(first, last):
        for link in range(LINKS):
            if link not in chosen:
                continue
            if rng.random() >= errors["share"]:
                continue
            kind = rng.choice(kinds)
            if kind == "comma":
                stream.add_damage(link, index, "comma", lane=rng.randrange(2), bit=rng.randrange(10))
            elif kind == "burst_one_lane":
                lane_index = rng.randrange(2)
                stream.add_damage(link, index, "burst", length=8,
                                  starts=[(lane_index, rng.randrange(1, LANE_SYMBOLS - 8 + 1))])
            elif kind == "burst_both_lanes":
                start = rng.randrange(1, LANE_SYMBOLS - 4 + 1)
                other = min(max(start + rng.choice([-1, 0, 0, 1]), 1), LANE_SYMBOLS - 4)
                stream.add_damage(link, index, "burst", length=4, starts=[(0, start), (1, other)])
            stream.injected.append((link, index, kind))


def plan_beyond(stream, beyond, first, last):
    """Cells beyond the code's bound: uncorrectable ones and miscorrected ones."""
    rng = random.Random(beyond["seed"])
    chosen = set()
    for kind, count in (("beyond", beyond["uncorrectable"]), ("miscorrect", beyond.get("miscorrected", 0))):
        while count:
            link = rng.choice(beyond["links"])
            index = rng.randrange(first, last)
            if (link, index) in chosen or (link, index) in stream.damage or index % stream.slots == 0:
                continue
            chosen.add((link, index))
            if kind == "beyond":
                stream.add_damage(link, index, kind, symbols=rng.randrange(9, 16))
            else:
                stream.add_damage(link, index, kind, byte=rng.randrange(5), value=rng.randrange(1, 256))
            stream.beyond.append((link, index, kind))
            count -= 1


# LANE DIAGNOSTICS
# LINK_MODE n and LANE_CONTROL n,l in page 0, the lane window in 0x5xxxxx.
# MODE_NS is the time from the last data rise of a LINK_MODE write to the
# request in clk_sym, through the bus and the configuration snapshot, and
# MODE_AIM_NS the value an aimed write is placed with. A write that is not
# aimed, and does not follow another mode write, waits MODE_SYNC_NS beyond
# the host's estimated time, so that a poll that took longer than estimated
# cannot put the mode change after the source segments and windows placed
# from that estimate.
REG_LINK_MODE = 0x000040
REG_LANE_CONTROL = 0x000050
LANE_WINDOW = 0x500000
RX_MODES = {"normal": 0, "check": 1, "hold": 2}
TX_MODES = {"normal": 0, "send": 1, "loopback": 2}
SOURCE_KINDS = {"cells": 0, "prbs": 1, "slip": 2, "cable": 3}
PIN_KINDS = {"prbs": 1, "echo": 2}
MODE_NS = (100, 900)
MODE_AIM_NS = 400
MODE_SYNC_NS = 20000
UI_NS = 2.0
LANE_CELL_BITS = LANE_SYMBOLS * 10
# compared-bit range of a lane read: from the clear write (or the read that
# showed its echo) less the first margin, to the clear write plus the second
DWELL_MARGIN_NS = (2000, 1000)
TEST_WINDOW_MARGIN_NS = 200
# The receive budget leaves +-320 ps of the eye for phase wander after
# training, and the DELAYF model steps 25 ps a tap.
WANDER_MARGIN_PS = 320
TAP_PS = 25


def lane_address(link, lane, word):
    return LANE_WINDOW | (link << 4) | (lane << 3) | word


def mode_word(mode):
    return (mode["rx"] | (mode["rx_pattern"] << 2) | (mode["rx_invert"] << 3) | (mode["tx"] << 4)
            | (mode["tx_pattern"] << 6) | (mode["tx_invert"] << 7))


def pattern_bit(value):
    if value not in (7, 31):
        raise SystemExit("pattern %r, PRBS-7 or PRBS-31 expected" % value)
    return int(value == 31)


def chosen_links(description):
    links = description.get("links", "all")
    return list(range(LINKS)) if links == "all" else list(links)


def chosen_lanes(description):
    return [(link, lane) for link in chosen_links(description) for lane in description.get("lanes", [0, 1])]


class Diagnostics:
    """Host steps, sources and pin checks of the lane diagnostics.

    Keeps every link's mode register and every lane's control register as
    the host last wrote them, so that each read can be given the toggle
    levels and each mode change its time.
    """

    def __init__(self, host, stream_start_ns):
        self.host = host
        self.start = stream_start_ns
        self.modes = [dict(rx=0, rx_pattern=0, rx_invert=0, tx=0, tx_pattern=0, tx_invert=0) for _ in range(LINKS)]
        self.mode_events = []
        self.control = [dict(tap=0, override=0) for _ in range(16)]
        self.clears = [0] * 16
        self.inserts = [0] * 16
        self.segments = [[] for _ in range(16)]
        self.pins = []
        self.open_pins = {}
        self.watches = []
        self.open_watches = {}
        self.lane_checks = []
        self.fields = []
        self.prbs_from = [None] * 16
        self.slips = []
        self.no_cells = []
        self.eye = None
        self.tap_step = None
        self.synced = None

    # REGISTERS

    def mode(self, step, place):
        links = chosen_links(step)
        if "at" in step:
            self.host.at(place(step["at"]) - WRITE_RISE_NS - MODE_AIM_NS, "the mode write")
        elif self.synced != len(self.host.operations):
            self.host.at(self.host.time_ns + MODE_SYNC_NS, "the mode write")
        for link in links:
            old = dict(self.modes[link])
            new = self.modes[link]
            for name, table in (("rx", RX_MODES), ("tx", TX_MODES)):
                if name in step:
                    new[name] = table[step[name]]
                if name + "_pattern" in step:
                    new[name + "_pattern"] = pattern_bit(step[name + "_pattern"])
                if name + "_invert" in step:
                    new[name + "_invert"] = int(bool(step[name + "_invert"]))
            rise = self.host.time_ns + WRITE_RISE_NS
            self.mode_events.append(dict(link=link, rise=rise, old=old, new=dict(new),
                                         no_cell=step.get("no_cell", new["tx"] == TX_MODES["send"])))
            self.host.add(OP_WRITE, REG_LINK_MODE + link, mode_word(new))
        self.synced = len(self.host.operations)

    def lane(self, step):
        for link, lane in chosen_lanes(step):
            pair = 2 * link + lane
            control = self.control[pair]
            if "tap" in step:
                control["tap"] = step["tap"]
            if "override" in step:
                control["override"] = int(bool(step["override"]))
            value = control["tap"] | (control["override"] << 7)
            if step.get("clear"):
                value |= 1 << 8
                self.clears[pair] ^= 1
            if step.get("insert"):
                value |= 1 << 9
                self.inserts[pair] ^= 1
            self.host.add(OP_WRITE, REG_LANE_CONTROL + pair, value)

    def lane_poll(self, step):
        for link, lane in chosen_lanes(step):
            self.host.add(OP_LANE_POLL, lane_address(link, lane, 3), self.clears[2 * link + lane] << 30, 1 << 30,
                          step.get("limit_us", 200))

    def insert_poll(self, step):
        for link, lane in chosen_lanes(step):
            self.host.add(OP_POLL, lane_address(link, lane, 3), self.inserts[2 * link + lane] << 28, 1 << 28)

    def lane_counts(self, step):
        for link, lane in chosen_lanes(step):
            # a planted error range shows that the lane reads can fail
            planted = step.get("plant", {}).get("%d,%d" % (link, lane))
            self.lane_check(link, lane, dict(step, errors=planted) if planted else step)

    def lane_check(self, link, lane, step, period_bits=0):
        pair = 2 * link + lane
        flags = 1 << 5 | self.clears[pair] << 6 | 1 << 7 | self.inserts[pair] << 8
        if "locked" in step:
            flags |= 1 | int(step["locked"]) << 1
        if step.get("dwell", True):
            flags |= 1 << 2
        if period_bits:
            flags |= 1 << 3
        if step.get("word2"):
            flags |= 1 << 4
        if not step.get("compared_read", True):
            flags |= 1 << 9
        errors = step.get("errors", [0, 0])
        if errors == "slip":
            slip = [slip for slip in self.slips if slip["pair"] == pair][-1]
            errors = list(slip_error_range(slip))
            print("slip on input pair %d at sequence bit %d: %d to %d errors predicted"
                  % (pair, slip["position"], errors[0], errors[1]))
            # a planted offset shows that the slip count can fail
            errors = [value + step.get("slip_offset", 0) for value in errors]
        losses = step.get("losses", [0, 0])
        margin = step.get("margin_ns", DWELL_MARGIN_NS)
        compared = step.get("compared", [0, 0xFFFFFFFF])
        reads = 2 + int(bool(step.get("word2"))) + int(step.get("compared_read", True))
        self.host.add(OP_LANE_COUNTS, lane_address(link, lane, 0), 0, reads, len(self.lane_checks))
        self.lane_checks.append([flags, errors[0], errors[1], losses[0], losses[1], margin[0], margin[1],
                                 period_bits, compared[0], compared[1], 0, 0])

    def keep(self, step):
        address, slot = step
        self.host.add(OP_KEEP, int(address, 0), 0, 0, slot)

    def same(self, step):
        address, slot, mask = step
        self.host.add(OP_SAME, int(address, 0), 0, int(mask, 0), slot)

    def tap_read(self, step):
        """Word 5 of each lane against the tap of its DELAYF, and LANE_CONTROL against the host's writes.

        With chosen, word 4 of the lane must also hold that tap as the chosen
        tap of a valid eye, which a lane that trained on its line shows.
        """
        value, mask = (int(word, 0) for word in step.get("word5", ["0x80000100", "0x80000100"]))
        for link, lane in chosen_lanes(step):
            pair = 2 * link + lane
            # a planted offset shows that the tap check can fail
            offset = step.get("plant", {}).get("%d,%d" % (link, lane), 0)
            self.host.add(OP_TAP_WORD, lane_address(link, lane, 5), value, mask & ~0x7F, pair | ((offset & 0xFF) << 8))
            if step.get("chosen"):
                self.host.add(OP_TAP_WORD, lane_address(link, lane, 4), 1 << 31, 1 << 31,
                              pair | ((offset & 0xFF) << 8) | (16 << 16))
            control = self.control[pair]
            written = (control["tap"] | (control["override"] << 7) | (self.clears[pair] << 16)
                       | (self.inserts[pair] << 17))
            self.host.add(OP_READ, REG_LANE_CONTROL + pair, written, 0x300FF)

    def eye_margin(self, step):
        """Word 4 of each lane: the chosen tap at least the wander from either end of a kept clean run.

        The kept word is word 4 of the same lane after a training on a clean
        line, whose run ends lie within one training step inside the eye's
        true ends, so the margin to them is never larger than the eye leaves.
        """
        margin = math.ceil(step.get("margin_ps", WANDER_MARGIN_PS) / TAP_PS)
        for (link, lane_index), slot in zip(chosen_lanes(step), step["kept"]):
            self.host.add(OP_EYE_MARGIN, lane_address(link, lane_index, 4), margin + step.get("plant", 0), 0, slot)

    def field_read(self, address, fields):
        self.host.add(OP_FIELDS, address, 0, 0, len(self.fields))
        self.fields.append(len(fields))
        for shift, width, low, high in fields:
            self.fields += [shift | (width << 8), max(low, 0), min(high, (1 << width) - 1)]

    # STIMULUS SOURCES

    def source(self, step):
        kind = SOURCE_KINDS[step["kind"]]
        when = self.host.time_ns + step.get("after_ns", 0)
        if kind == SOURCE_KINDS["slip"]:
            bit = math.ceil((when - self.start) / UI_NS)
        else:
            bit = math.ceil((when - self.start) / SLOT_NS) * LANE_CELL_BITS
        for link, lane in chosen_lanes(step):
            pair = 2 * link + lane
            setting = kind | (pattern_bit(step.get("pattern", 31)) << 4) | (int(bool(step.get("invert"))) << 5)
            setting |= lane << 6
            argument = 0
            if kind == SOURCE_KINDS["cable"]:
                argument = round(step.get("delay_ns", 2.0) * 1000)
                setting |= int(step.get("adaptive", True)) << 8
            if self.segments[pair] and self.segments[pair][-1][0] >= bit:
                raise SystemExit("source segments of input pair %d out of order" % pair)
            self.segments[pair].append((bit, setting, argument))
            if kind == SOURCE_KINDS["prbs"]:
                self.prbs_from[pair] = (bit, step.get("pattern", 31), bool(step.get("invert")))
            if kind == SOURCE_KINDS["slip"]:
                if self.prbs_from[pair] is None:
                    raise SystemExit("the slip on input pair %d has no PRBS before it" % pair)
                first, pattern, invert = self.prbs_from[pair]
                self.slips.append(dict(pair=pair, bit=bit, position=bit - first, pattern=pattern, invert=invert,
                                       time_ns=self.start + bit * UI_NS))

    def cells_gone(self, total):
        """(link, index) of every cell that a source other than cells replaces on either lane."""
        gone = set()
        for pair in range(16):
            kind = SOURCE_KINDS["cells"]
            previous = 0
            for bit, setting, _ in self.segments[pair] + [(total * LANE_CELL_BITS, SOURCE_KINDS["cells"], 0)]:
                if kind != SOURCE_KINDS["cells"]:
                    for index in range(previous // LANE_CELL_BITS, min(total, bit // LANE_CELL_BITS + 1)):
                        gone.add((pair // 2, index))
                if setting & 0xF != SOURCE_KINDS["slip"]:
                    kind = setting & 0xF
                previous = bit
        return gone

    # PIN CHECKS AND TAP WATCHES

    def pins_start(self, step):
        start = self.host.time_ns + step.get("after_ns", 0)
        kind = PIN_KINDS[step.get("kind", "prbs")]
        entries = []
        pins = step.get("outputs", []) + [16 + pair for pair in step.get("inputs", [])]
        # an echo compares an output pair with the input pair of the same number unless told another
        sources = step.get("echo_of", [pin % 16 for pin in pins])
        for pin, source in zip(pins, sources):
            setting = kind | (pattern_bit(step.get("pattern", 31)) << 4) | (int(bool(step.get("invert"))) << 5)
            if step.get("seed"):
                setting |= 1 << 8 | (pin % 2) << 9
            errors = step.get("errors", [0, 0])
            losses = step.get("losses", [0, 0])
            latency = step.get("latency_bits", [40, 1500])
            lock_by = start + step["lock_within_ns"] if "lock_within_ns" in step else 0
            entries.append([pin, setting, round(start), 0, round(lock_by), errors[0], errors[1], losses[0],
                            losses[1], source, latency[0] | (latency[1] << 16), step.get("min_bits", 1000)])
        self.pins += entries
        self.open_pins[step["name"]] = entries

    def no_cell(self, step):
        """An output from which no whole cell may leave, from now to the end of the run."""
        for output in step["outputs"]:
            self.no_cells.append(([output], self.host.time_ns + step.get("after_ns", 0), 4.0e9, WINDOW_NO_CELL))

    def pins_end(self, name, before_ns=0):
        for entry in self.open_pins.pop(name):
            entry[3] = round(self.host.time_ns - before_ns)

    def watch_start(self, step):
        entries = []
        for pair in step["pairs"]:
            entries.append([pair, round(self.host.time_ns), 0, int(step.get("rule", "still") == "host"),
                            step.get("tap", 0)])
        self.watches += entries
        self.open_watches[step["name"]] = entries

    def watch_end(self, name):
        for entry in self.open_watches.pop(name):
            entry[2] = round(self.host.time_ns)

    # EYE

    def eye_scan(self, step):
        """Every eighth tap and the taps on both edges of the model eye, each cleared, settled and counted."""
        link, lane = self.eye["link"], self.eye["lane"]
        # a planted copy tells the checks another eye than the one in the DELAYF
        told = self.eye.get("told", self.eye)
        first, last = told["first"], told["last"]
        taps = set(range(0, 128, step.get("every", 8))) | {first - 1, first, last, last + 1}
        period_bits = round(self.eye["period_ns"] / UI_NS)
        dwell = step.get("dwell_ns", 5000)
        for tap in sorted(tap for tap in taps if 0 <= tap <= 127):
            self.lane(dict(links=[link], lanes=[lane], tap=tap, override=True, clear=True))
            self.lane_poll(dict(links=[link], lanes=[lane], limit_us=step.get("limit_us", 100)))
            self.host.add(OP_DWELL, data=dwell)
            clean = first <= tap <= last
            check = dict(locked=True, margin_ns=step.get("margin_ns", [1000, 1000]),
                         errors=[0, 0] if clean else [1, 0xFFFFFFFF])
            self.lane_check(link, lane, check, 0 if clean else period_bits)

    def trained_eye(self, step):
        """Window word 4 against the model eye, within one training step."""
        link, lane = self.eye["link"], self.eye["lane"]
        told = self.eye.get("told", self.eye)
        first, last = told["first"], told["last"]
        tap_step = self.tap_step
        centre = (first + last) // 2
        self.field_read(lane_address(link, lane, 4),
                        [(0, 7, first - tap_step, first + tap_step), (8, 7, last - tap_step, last + tap_step),
                         (16, 7, centre - tap_step, centre + tap_step), (31, 1, 1, 1)])

    # TEST MODES IN THE MODEL

    def test_disturbances(self, timing, slots):
        """A receive test mode as a disturbance of its link.

        live falls at the first cycle 0 after the request reaches clk_sym,
        with no cut cell, and after the return to normal the link retrains and
        rejoins at a wrap.
        """
        result = []
        for link in range(LINKS):
            entry = None
            for event in self.mode_events:
                if event["link"] != link or (event["old"]["rx"] != 0) == (event["new"]["rx"] != 0):
                    continue
                if event["new"]["rx"] != 0:
                    entry = event["rise"]
                    continue
                result.append(self.test_disturbance(link, entry, event["rise"], timing, slots))
                entry = None
            if entry is not None:
                result.append(self.test_disturbance(link, entry, None, timing, slots))
        return result

    @staticmethod
    def test_disturbance(link, entry, leave, timing, slots):
        effect = indices_between(timing, entry + MODE_NS[0], entry + MODE_NS[1], 0)
        rejoin = []
        last = None
        if leave is not None:
            rejoin = rejoin_wraps(leave + MODE_NS[0] + RETRAIN_MIN_NS, leave + MODE_NS[1] + RETRAIN_MAX_NS,
                                  timing, slots)
            last = indices_between(timing, leave + MODE_NS[0], leave + MODE_NS[1], 0)[-1]
        return Disturbance("test", [link], effect, rejoin, range(0), leave=last)

    def transmit_tests(self, timing):
        """(output, first decisions in a test mode, first decisions back in normal or None, no-cell flag)."""
        result = []
        for output in range(8):
            entry = None
            for event in self.mode_events:
                if event["link"] != output or (event["old"]["tx"] != 0) == (event["new"]["tx"] != 0):
                    continue
                decided = indices_between(timing, event["rise"] + MODE_NS[0], event["rise"] + MODE_NS[1],
                                          DECIDE_CYCLE)
                if event["new"]["tx"] != 0:
                    entry = (decided, event["no_cell"])
                    continue
                result.append((output, entry[0], decided, entry[1]))
                entry = None
            if entry is not None:
                result.append((output, entry[0], None, entry[1]))
        return result


def indices_between(timing, first_ns, last_ns, cycle_number):
    """Read indices whose cycle may be the first one after a time between first_ns and last_ns."""
    first = timing.reads_after(first_ns, cycle_number)[0]
    last = timing.reads_after(last_ns, cycle_number)[-1]
    return list(range(first, last + 1))


def test_windows(transmit_tests, timing):
    """Line windows of the outputs in a transmit test mode, in ns."""
    windows = []
    for output, entry, leave, no_cell in transmit_tests:
        first = timing.output(entry[0] + fabric.LATENCY_SLOTS) - TEST_WINDOW_MARGIN_NS
        last = 4.0e9 if leave is None else timing.output(leave[-1] + fabric.LATENCY_SLOTS) + TEST_WINDOW_MARGIN_NS
        windows.append(([output], first, last, WINDOW_UNSYNC | WINDOW_LINE | WINDOW_TEST))
        if no_cell:
            first = timing.output(entry[-1] + fabric.LATENCY_SLOTS) + TEST_WINDOW_MARGIN_NS
            last = 4.0e9 if leave is None else timing.output(leave[0] + fabric.LATENCY_SLOTS) - TEST_WINDOW_MARGIN_NS
            windows.append(([output], first, last, WINDOW_NO_CELL))
    return windows


def transmit_state(transmit_tests, output, index):
    """TAKEN while an output is surely in normal mode at decision index, LOST in a test mode, MAYBE around a change."""
    for tested, entry, leave, _ in transmit_tests:
        if tested != output or index < entry[0]:
            continue
        if leave is None or index < leave[0]:
            return LOST if index >= entry[-1] else MAYBE
        if index < leave[-1]:
            return MAYBE
    return TAKEN


# SLIP PREDICTION

def slip_error_range(slip):
    """Lowest and highest error count of the lane checker for one bit lost from the sequence.

    The receiver's chunk phase (5 values) and the place of the slip in the
    checker's 32-cycle window (32 values) are not known at the pins, so the
    model's checker is run from every pair of them. Each run must lose its
    lock once, at the slip, and count nothing after it relocks.
    """
    pattern = prbs.PRBS31 if slip["pattern"] == 31 else prbs.PRBS7
    position = slip["position"]
    lead = 64 * prbs.WINDOW_CYCLES * prbs.CHUNK_BITS
    if position < lead + prbs.CHUNK_BITS * prbs.WINDOW_CYCLES:
        raise SystemExit("the slip comes %d bits after the sequence starts, too early for the prediction" % position)
    bits = prbs.drop_bit(prbs.sequence(pattern, int(slip["invert"]), slip["pair"] % 2, position + 4000), position)
    counts = []
    for phase in range(prbs.CHUNK_BITS):
        for offset in range(prbs.WINDOW_CYCLES):
            first = position - lead - phase - prbs.CHUNK_BITS * offset
            stream = bits[first:]
            stream = stream[:len(stream) // prbs.CHUNK_BITS * prbs.CHUNK_BITS]
            checker = prbs.Checker(pattern, int(slip["invert"]))
            checker.run_chunks(prbs.pack(stream))
            slip_cycle = (position - first) // prbs.CHUNK_BITS
            if (checker.lock_losses != 1 or not checker.locked or checker.losses[0] < slip_cycle
                    or checker.locks[0] >= slip_cycle):
                raise SystemExit("the model's checker does not lose its lock once at the slip (phase %d, offset %d)"
                                 % (phase, offset))
            counts.append(checker.errors)
    return min(counts), max(counts)


# DISTURBANCES

class Disturbance:
    """A loss or reset whose exact slot the model cannot know.

    effect lists the candidate first read index that sees it, rejoin the
    candidate wraps at which the links are live again (first index of the
    wrap), and loose the indices where the undisturbed outcome is also
    accepted.
    """

    def __init__(self, kind, links, effect, rejoin, loose, dead=(), skip=None, outputs=(), window=None, leave=None):
        self.kind = kind
        self.leave = leave
        self.links = set(links)
        self.effect = effect
        self.rejoin = rejoin
        self.loose = loose
        self.dead = set(dead)
        self.skip = skip
        self.outputs = set(outputs)
        self.window = window


def rejoin_wraps(first_ns, last_ns, timing, slots):
    """Wraps whose slot 0 can be the first one read with the links back."""
    first = math.ceil((first_ns - timing.cycle(0, 0)) / (slots * SLOT_NS))
    last = math.ceil((last_ns - timing.cycle(0, 0)) / (slots * SLOT_NS))
    return list(range(first, last + 1))


def outage_span(outage, part):
    """Stream indices of one part of an outage.

    dead: the wire is static. cut: cells that may still be in the deskew ring
    or on an output when the loss is declared. down: from the cut until the
    wrap that the scenario names, by which the receiver must have retrained.
    """
    first = outage["from"]
    if part == "dead":
        return range(first, first + outage["cells"])
    # A link 1.5 slots ahead of the acquiring link has its cells read up to 7.5
    # slots after they arrive, so the cut reaches eight cells back.
    reach = fabric.LATENCY_SLOTS + 2
    if part == "cut":
        return range(first - reach, first)
    if part == "early":
        return range(first - reach, first + outage["cells"])
    return range(first - reach, outage["rejoin_wrap"] * outage["slots"])


# TAG WINDOW LANDINGS

class Landings:
    """Where every link's cell events land against the core's tag window.

    Events are placed on the timer that the model follows, which keeps the
    phase of the first acquisition until an outside count drops it. The
    next event then takes the timer with no offset, so the phase follows
    that link from there. phases lists the links that may have taken it.
    """

    def __init__(self, timing, stream, slots):
        self.timing = timing
        self.stream = stream
        self.slots = slots
        self.phases = [(timing.acquiring, 0)]    # (link, cell index of the acquisition)
        self.drops = []                          # (read index, phases that may follow it)

    def shift(self, phase):
        link, index = phase
        return self.timing.done(link, index) - self.timing.done(self.timing.acquiring)

    def read_of(self, time_ns, phase):
        """Read index in progress at time_ns, and the ns since its cycle 0."""
        start = self.timing.cycle(0, 0) + self.shift(phase)
        index = math.floor((time_ns - start) / SLOT_NS)
        return index, time_ns - start - index * SLOT_NS

    def event_time(self, link, index):
        return self.timing.event(link, index) + fabric.EVENT_LATENCY * CYCLE_NS

    def good(self, link, index, cells_gone):
        if not 0 <= index < self.stream.total or (link, index) in cells_gone:
            return None
        received = self.stream.received[link][index]
        if (received is None or not received.hdr_ok
                or received.header.type not in (cell.TYPE_DATA, cell.TYPE_IDLE)):
            return None
        return received

    def place(self, link, index, read_index, read_slot):
        """Slots that may be read at the event of a link's cell, with read_slot read at read_index."""
        event = self.event_time(link, index)
        slots = set()
        for phase in self.phases:
            read, since = self.read_of(event, phase)
            reads = {read}
            if since < EVENT_MARGIN_NS:
                reads.add(read - 1)
            if SLOT_NS - since < EVENT_MARGIN_NS:
                reads.add(read + 1)
            slots |= {(read_slot - (read_index - other)) % self.slots for other in reads}
        return slots

    def landing(self, link, index, header_slot, read_index, read_slot):
        places = {fabric.landing(header_slot, slot, self.slots)
                  for slot in self.place(link, index, read_index, read_slot)}
        if len(places) > 1:
            raise SystemExit("the event of link %d cell %d (slot %d) lies within %d ns of a read boundary,"
                             " where it lands both inside and outside the tag window"
                             % (link, index, header_slot, EVENT_MARGIN_NS))
        return places.pop()

    def events(self, read_index, read_slot, cells_gone, counting, live):
        """(header slot, read slot) of every good event between cycle 10 of the read before and of this one."""
        events = []
        for link in range(LINKS):
            pairs = []
            for index in range(read_index - 2, read_index + 8):
                received = self.good(link, index, cells_gone)
                if received is None:
                    continue
                event = self.event_time(link, index)
                sides = set()
                for phase in self.phases:
                    read, since = self.read_of(event, phase)
                    update = read + (since >= 10 * CYCLE_NS)
                    sides.add(update)
                    if abs(since - 10 * CYCLE_NS) < EVENT_MARGIN_NS:
                        sides.add(read + (since < 10 * CYCLE_NS))
                if read_index not in sides:
                    continue
                header_slot = received.header.slot
                place = self.landing(link, index, header_slot, read_index, read_slot)
                if len(sides) > 1 and (counting[link] or place == fabric.LANDED_JUST_OUTSIDE and not live[link]):
                    raise SystemExit("the event of link %d cell %d lies within %d ns of cycle 10, so the slot"
                                     " of its outside count is not known" % (link, index, EVENT_MARGIN_NS))
                if min(sides) == read_index:
                    slot = (read_slot - (read_index - self.read_of(event, self.phases[0])[0])) % self.slots
                    pairs.append((header_slot, slot))
            events.append(pairs)
        return events

    def dropped(self, read_index, cells_gone):
        """An outside count dropped the timer in cycle 10 of a read: find the events that may take it."""
        earliest = max(self.timing.cycle(read_index, 10) + self.shift(phase) for phase in self.phases)
        earliest += 3 * CYCLE_NS
        candidates = []
        for link in range(LINKS):
            for index in range(read_index, read_index + 8):
                if self.good(link, index, cells_gone) is None:
                    continue
                event = self.event_time(link, index)
                if abs(event - earliest) < EVENT_MARGIN_NS:
                    raise SystemExit("the event of link %d cell %d comes within %d ns of the first cycle that may"
                                     " acquire after the outside drop in read %d"
                                     % (link, index, EVENT_MARGIN_NS, read_index))
                if event > earliest:
                    candidates.append((event, link, index))
                    break
        if not candidates:
            raise SystemExit("no good cell follows the outside drop in read %d" % read_index)
        first = min(candidates)[0]
        self.phases = [(link, index) for event, link, index in sorted(candidates) if event - first < 40.0]
        self.drops.append((read_index, list(self.phases)))


# REFERENCE MODEL

def run_view(stream, flips, outages, disturbances, view, unsync=None, transmit_tests=(), upsets=(), timing=None,
             outside=None):
    """Step the model over the stream under one way of resolving the disturbances.

    steady: nothing is ever lost or reset, only static cells are missing.
    early: an outage's loss takes effect on the first cell it can reach and
    the link rejoins as soon as its cells are good again. (effect, rejoin):
    every disturbance takes effect at that candidate read index and its links
    are live again from that candidate wrap. Returns the slot results (None
    while clk_sym is in reset), the commit indices and the reads after which
    the timer was dropped. unsync gives each link's unsynchronized idle flag
    at the gather cycle of every read, or None when the model is to follow
    each link's cell of the read. The model stops at a board reset, and every
    later result is None. timing, when given, places each link's cell
    events against the tag window and has the model keep the outside count,
    and every outside drop is added to the list outside as (read index,
    [(link, cell index)] of the cells that may take the timer next).
    """
    slots = stream.slots
    model = fabric.Fabric(slots=slots)
    landings = None if timing is None else Landings(timing, stream, slots)
    results = []
    commits = []
    drops = []
    flip_number = 0
    pending = True
    in_reset = False
    board = min([disturbance.effect[min(view[0], len(disturbance.effect) - 1)] if isinstance(view, tuple)
                 else disturbance.effect[-1] for disturbance in disturbances if disturbance.kind == "board"]
                + [stream.total])
    for index in range(stream.total):
        if index >= board:
            results.append(None)
            continue
        for when, page, slot, output, bit in upsets:
            if when == index:
                model.calendar.flip_bit(page, slot, output, bit)
        if pending and flip_number < len(flips) and index >= 1 and not in_reset:
            flip = flips[flip_number]
            for slot, output, value in flip["writes"]:
                if not model.write_shadow(slot, output, value):
                    raise SystemExit("model refused a shadow write")
            if not model.arm(flip["epoch"]):
                raise SystemExit("model refused the arm of flip %d" % flip_number)
            pending = False
        cells = [stream.received[link][index] for link in range(LINKS)]
        framed = [True] * LINKS
        lost = [False] * LINKS
        for outage in outages:
            link = outage["link"]
            if index in outage_span(outage, "dead"):
                cells[link] = None
            if view == "steady":
                continue
            span = outage_span(outage, "early" if view == "early" else "down")
            lost[link] = lost[link] or index == span.start
            if index in span:
                framed[link] = False
        skip = False
        rx_test = [False] * LINKS
        for disturbance in disturbances:
            for link in range(LINKS):
                if (link, index) in disturbance.dead and view != "steady":
                    cells[link] = None
            if view in ("steady", "early"):
                continue
            if disturbance.kind == "test":
                # the link is in its receive test mode until the request goes, then retrains
                effect = disturbance.effect[min(view[0], len(disturbance.effect) - 1)]
                leave = disturbance.leave if disturbance.leave is not None else stream.total + 1
                rejoin = (disturbance.rejoin[min(view[1], len(disturbance.rejoin) - 1)] * slots
                          if disturbance.rejoin else stream.total + 1)
                for link in disturbance.links:
                    rx_test[link] = rx_test[link] or effect <= index < leave
                    if effect <= index < rejoin - 1:
                        framed[link] = False
                continue
            if disturbance.kind == "short":
                # a test mode of a few cycles in one read, and the loss in that read or the next
                read, loss, in_mode = disturbance.short
                rejoin = disturbance.rejoin[min(view[1], len(disturbance.rejoin) - 1)] * slots
                for link in disturbance.links:
                    rx_test[link] = rx_test[link] or (index == read and in_mode)
                    lost[link] = lost[link] or index == loss
                    if read <= index < rejoin - 1:
                        framed[link] = False
                continue
            if not disturbance.rejoin:
                continue
            effect = disturbance.effect[min(view[0], len(disturbance.effect) - 1)]
            rejoin = disturbance.rejoin[min(view[1], len(disturbance.rejoin) - 1)] * slots
            if disturbance.skip is not None and effect <= index < effect + disturbance.skip:
                skip = True
            if effect <= index < rejoin - 1 and disturbance.kind != "dec":
                for link in disturbance.links:
                    framed[link] = False
                    lost[link] = lost[link] or index == effect
            if index == effect and disturbance.kind == "dec":
                model.dec_reset()
        if skip:
            if not in_reset:
                model.sym_reset()
                in_reset = True
            results.append(None)
            continue
        if in_reset:
            model.sym_release()
            in_reset = False
        tx_mode = [0] * 8
        if isinstance(view, tuple):
            for output, entry, leave, _ in transmit_tests:
                first = entry[min(view[0], len(entry) - 1)]
                last = stream.total + 1 if leave is None else leave[min(view[0], len(leave) - 1)]
                if first <= index < last:
                    tx_mode[output] = 1
        if model.acquired:
            slot = model.next_slot
        else:
            eligible = [c for link, c in enumerate(cells) if c is not None and framed[link] and c.hdr_ok
                        and c.header.type in (cell.TYPE_DATA, cell.TYPE_IDLE)]
            slot = eligible[0].header.slot if eligible else index % slots
        events = None
        if model.acquired:
            # TAG WINDOW
            # An event writes its tag only when (h - s - 1) mod 2^SLOT_BITS < 8,
            # with s the slot being read, 1 to 4 slots before the cell's own read
            # for links within 1.5 slots. The model's ring would still find a
            # cell numbered up to 15 ahead, so a cell outside the window is
            # withheld. Without landings every cell numbered 8 to slots - 4
            # ahead is, and cells 5 to 7 ahead, inside the window for some
            # links and outside it for others, are kept.
            for link, received in enumerate(cells):
                if (received is not None and received.hdr_ok
                        and received.header.type in (cell.TYPE_DATA, cell.TYPE_IDLE)):
                    ahead = (received.header.slot - model.next_slot) % slots
                    if landings is None:
                        withheld = 8 <= ahead <= slots - 4
                    else:
                        withheld = landings.landing(link, index, received.header.slot, index,
                                                    model.next_slot) != fabric.LANDED_INSIDE
                    if withheld:
                        cells[link] = None
            if landings is not None:
                gone = {(link, other) for link in range(LINKS) for other in range(index - 2, index + 8)
                        if any(other in outage_span(outage, "dead") and outage["link"] == link
                               for outage in outages)
                        or any((link, other) in disturbance.dead for disturbance in disturbances)}
                events = landings.events(index, model.next_slot, gone, model.outside_slots, model.live)
        acquired = model.acquired
        outside_drops = model.outside_drops
        result = model.step(slot, cells, framed=framed, lost=lost,
                            unsync=None if unsync is None else unsync[index], rx_test=rx_test, tx_mode=tx_mode,
                            events=events)
        results.append(result)
        if acquired and not model.acquired:
            drops.append(index)
        if model.outside_drops != outside_drops:
            landings.dropped(index, gone)
            if outside is not None:
                outside.append(landings.drops[-1])
        if result.committed:
            commits.append(index)
            flip_number += 1
            pending = True
    return results, commits, drops


# HOST PROGRAM

class Host:
    """Operations for the testbench's QSPI host, with an estimate of when each one ends."""

    def __init__(self, start_ns):
        self.operations = []
        self.time_ns = start_ns
        self.refusing = []     # intervals in which clk_sym is in reset

    def add(self, operation, address=0, data=0, mask=0, argument=0):
        self.operations.append((operation, address, data & 0xFFFFFFFF, mask & 0xFFFFFFFF, argument))
        if operation == OP_WRITE:
            self.time_ns += WRITE_NS - CS_GAP_NS + (argument or CS_GAP_NS)
        elif operation in (OP_READ, OP_POLL, OP_READ_ANY, OP_TIMER, OP_READ_REFUSED, OP_COUNTER, OP_SHOW,
                           OP_READ_AFTER, OP_ONCE):
            self.time_ns += READ_NS
        elif operation == OP_CAPTURE:
            self.time_ns += (2 + CAPTURE_WORDS) * READ_NS
        elif operation == OP_CAPTURE_STEPS:
            self.time_ns += (3 + PROCEDURE_WORDS) * READ_NS
        elif operation == OP_WRITE_CHECKED:
            self.time_ns += WRITE_NS + READ_NS
        elif operation == OP_BOARD_RESET:
            self.time_ns += argument
        elif operation == OP_LANE_POLL:
            self.time_ns += 2 * READ_NS
        elif operation == OP_LANE_COUNTS:
            self.time_ns += mask * READ_NS
        elif operation in (OP_KEEP, OP_SAME, OP_FIELDS, OP_TAP_WORD):
            self.time_ns += READ_NS
        elif operation == OP_EYE_MARGIN:
            self.time_ns += READ_NS
        elif operation == OP_DWELL:
            self.time_ns += data
        elif operation == OP_WRITE_RETRY:
            for first, last in self.refusing:
                if first <= self.time_ns + WRITE_RISE_NS < last:
                    self.time_ns = last
            self.time_ns += WRITE_NS + READ_NS

    def wait_until(self, time_ns):
        self.time_ns = max(self.time_ns, time_ns)

    def at(self, time_ns, what):
        """Start the next transfer at an exact time, with room for a slow poll before it."""
        if self.time_ns > time_ns - 2000:
            raise SystemExit("host is busy until %.0f ns, too late for %s at %.0f ns" % (self.time_ns, what, time_ns))
        self.add(OP_WAIT_UNTIL, data=round(time_ns))
        self.time_ns = time_ns


def counter_address(link, index):
    return COUNTER_BASE | (link << 8) | index


def capture_address(link, entry, word):
    return CAPTURE_BASE | (link << 10) | (entry << 6) | word


def capture_count_address(link):
    return CAPTURE_BASE | (1 << 16) | (link << 10)


def mgmt_edge_after(time_ns, offset_ns=10.0):
    """offset_ns after the first clk_mgmt rising edge at or after time_ns."""
    edge = math.ceil((time_ns - MGMT_FIRST_EDGE_NS) / MGMT_PERIOD_NS)
    return MGMT_FIRST_EDGE_NS + edge * MGMT_PERIOD_NS + offset_ns


class AlarmPlan:
    """Expected alarm pin levels: changes inside windows and steady levels between them."""

    def __init__(self):
        self.items = {pin: [] for pin in range(3)}

    def expect(self, expectations, first_ns, last_ns):
        for name, what in expectations.items():
            pin = ALARM_PINS[name]
            if what in ("rise", "fall"):
                self.items[pin].append((first_ns, "edge", what == "rise", last_ns))
            elif what in ("high", "low"):
                self.items[pin].append((first_ns, "level", what == "high", last_ns))
            else:
                raise SystemExit("alarm expectation %r for %s" % (what, name))

    def checks(self, end_ns):
        """(pin, kind, level, first, last): kind 0 holds the level, kind 1 changes to it once."""
        words = []
        for pin, items in self.items.items():
            state = None
            since = None
            for first, kind, level, last in sorted(items):
                if kind == "level":
                    if state is None:
                        state, since = level, first
                    elif state != level:
                        raise SystemExit("%s expected %s at %.0f ns while it is %s"
                                         % (list(ALARM_PINS)[pin], "high" if level else "low", first,
                                            "high" if state else "low"))
                    continue
                if state is None:
                    state, since = not level, first
                if state == level:
                    raise SystemExit("%s cannot change to %s at %.0f ns, it is there already"
                                     % (list(ALARM_PINS)[pin], "high" if level else "low", first))
                if first < since:
                    raise SystemExit("alarm windows of %s overlap at %.0f ns" % (list(ALARM_PINS)[pin], first))
                words.append((pin, 0, state, since, first))
                words.append((pin, 1, level, first, last))
                state, since = level, last
            if state is not None:
                words.append((pin, 0, state, since, end_ns))
        return words


# CALENDAR EDITS
# The host's copies, bursts and status reads, with every expected value from
# the edits model, which holds both 4,096-slot pages as the RTL does. The
# fabric model sees only the slots of the short calendar, and a flip built by
# copy and edit hands it the whole shadow page at the arm. While a reset
# leaves the end of a copy uncertain, a second model takes the other end and
# every read accepts either.
OP_BURST_WRITE, OP_BURST_READ, OP_COPY, OP_UPSET, OP_MARK, OP_RESET_AT, OP_AIM_RELEASE, OP_AIMED_WRITE = range(40, 48)
REG_LAST_STATUS = 0x000007
REG_COPY_STATUS = 0x000012
REG_COPY_FIRST = 0x000013
FLIP_COPY = 1 << 9
SCLK_NS = 2 * SCLK_HALF_NS
FRAMING_NS = SCLK_HALF_NS + CS_GAP_NS
BURST_CAPACITY = 131072        # words of burst.hex that the testbench holds
# The copy runs from a few cycles after the start write's last data rise
# (pin synchronizer, port, register bus and core). Its end is taken from
# COPY_CYCLES of the model.
COPY_START_NS = (60, 400)
COPY_MARGIN_NS = 2000          # an access during a copy ends this long before the copy can end
ALARM_PARITY = 1 << 3
SYM_STOP_NS = (-100, 300)      # a DOMAIN_RST write's effect to the copy's stop, around the write's placed time
REF_STOP_NS = (0, 700)         # from the last reference edge to the copy's stop
FETCH_CYCLES = 1               # a burst read's first fetch after the bus access a single read would make
BOARD_RESTART_NS = 3840        # management release to clk_sym out of reset as clk_mgmt sees it (96 cycles, measured)
ALARM_CROSSING_NS = 1000       # from a forwarding decision to its ALARM bit, with room to spare
SCALE = SCLK_NS / (1000.0 * calendar_edits.SCLK_PERIOD_US)    # the testbench's SCLK against the rated 3 MHz


def transfer_ns(cycles):
    return cycles * SCLK_NS + FRAMING_NS


def entry_of_beyond(slot, output):
    """Entries of slots past the short calendar, which only the copy and the bursts see."""
    return fabric.make_entry((slot * 3 + output) % LINKS, (slot * 5 + output * 0x111) & 0xFFF, enable=bool(slot & 1))


class CalendarPlan:
    """Host steps of the calendar edits and their expected values."""

    def __init__(self, host, timing, slots, pages, events, aims, place, used):
        self.host = host
        self.timing = timing
        self.slots = slots
        self.pages = pages
        self.events = events
        self.aims = aims
        self.place = place
        self.used = used
        self.models = [calendar_edits.Edits()]
        self.words = []
        self.marks = {}
        self.mark_notes = []
        self.upsets = []
        self.alarm_reads = []
        self.copy = None           # (earliest start, latest start) of a running copy
        self.edited = 0
        self.edit_limit_us = None
        self.last_clear = 0.0
        self.stopped = None        # slots copied by the last stopped copy, at least and at most, and its page
        self.notes = []

    # MODEL VIEWS

    @property
    def model(self):
        return self.models[0]

    def views(self):
        return self.models

    def both(self, function):
        return [function(view) for view in self.views()]

    @staticmethod
    def state(view):
        return (view.calendar.pages[0], view.calendar.pages[1], view.copy_status(), view.copy_first,
                view.copy_next_slot, view.copy_source, view.last_status, view.active_page, view.requested_page,
                view.page_epoch, view.sym_in_reset)

    def join(self):
        kept = []
        for view in self.models:
            if all(self.state(view) != self.state(other) for other in kept):
                kept.append(view)
        if len(kept) != len(self.models):
            self.notes.append("%d models left of %d at %.0f ns" % (len(kept), len(self.models), self.host.time_ns))
        self.models = kept

    def other_access(self, error=False, in_reset=False):
        """A completed access to a register outside the edits model, for LAST_STATUS bits 1:0."""
        for view in self.views():
            view._complete(error, in_reset)

    # COPY TIMING

    def copy_started(self, rise_ns):
        self.copy = (rise_ns + COPY_START_NS[0], rise_ns + COPY_START_NS[1])

    def copy_end(self):
        cycles = calendar_edits.COPY_CYCLES * MGMT_PERIOD_NS
        return self.copy[0] + cycles, self.copy[1] + cycles

    def settle(self, access_ns):
        """Finish a copy in the models once an access surely comes after its end."""
        if self.copy is None:
            return
        earliest, latest = self.copy_end()
        if access_ns > latest + COPY_MARGIN_NS:
            self.both(lambda view: view.copy_run())
            self.copy = None
            self.join()
        elif access_ns > earliest - COPY_MARGIN_NS:
            raise SystemExit("an access at %.0f ns lies within %.0f ns of the copy's end (%.0f to %.0f ns)"
                             % (access_ns, COPY_MARGIN_NS, earliest, latest))

    def stop_copy(self, stop_ns):
        """Slots copied by a stop between two times, one model for each end."""
        if self.copy is None:
            return None
        first = max(0, math.floor((stop_ns[0] - self.copy[1]) / MGMT_PERIOD_NS))
        last = min(calendar_edits.CALENDAR_SLOTS, math.ceil((stop_ns[1] - self.copy[0]) / MGMT_PERIOD_NS))
        if last >= calendar_edits.CALENDAR_SLOTS:
            raise SystemExit("the copy may have ended before the stop at %.0f ns" % stop_ns[1])
        self.stopped = (first, last, self.model.shadow_page)
        from copy import deepcopy
        later = [deepcopy(view) for view in self.models] if last != first else []
        for view in self.models:
            view.copy_run(first)
        for view in later:
            view.copy_run(last)
        self.models += later
        self.copy = None
        self.notes.append("copy stopped after %d to %d slots" % (first, last))
        return first, last

    # TRANSFERS

    def block(self, values):
        start = len(self.words)
        self.words.extend(value & 0xFFFFFFFF for value in values)
        if len(self.words) + 1 > BURST_CAPACITY:
            raise SystemExit("%d burst words, more than the testbench holds" % len(self.words))
        return start + 1

    def burst_write(self, start, words, cut=0, cut_word=0):
        self.settle(self.host.time_ns + transfer_ns(16))
        block = self.block(list(words) + [cut_word])
        self.host.add(OP_BURST_WRITE, start, len(words), cut, block)
        self.host.time_ns += transfer_ns(8 + 8 * len(words) + cut)
        return self.both(lambda view: view.burst_write(start, list(words), cut))

    def burst_read(self, start, count, compare=None, plant=None, ignorable=False, boundary=False):
        """Burst read against the models; compare(index) says whether a word is checked."""
        self.settle(self.host.time_ns + transfer_ns(16))
        data = self.both(lambda view: view.burst_read(start, count))
        values = []
        for index in range(count):
            outcomes = sorted({words[index] for words in data[1:]} - {data[0][index]})
            if len(outcomes) > 1:
                raise SystemExit("word %d of the burst read from %06x has %d outcomes"
                                 % (index, start, len(outcomes) + 1))
            first = data[0][index]
            other = outcomes[0] if outcomes else first
            if plant is not None and plant.get("swap"):
                # the outcomes exchanged, to show that the check of a copy's end can fail
                first, other = other, first
            elif plant is not None and index == plant["word"]:
                first ^= int(plant["xor"], 0)
                other = first
            checked = compare is None or compare(index)
            values += [first, other, 0xFFFFFFFF if checked else 0]
        block = self.block(values)
        self.host.add(OP_BURST_READ, start, count, int(ignorable) << 1 | int(boundary) << 2, block)
        self.host.time_ns += transfer_ns(16 + 8 * count)
        return data

    def read(self, address, mask=0xFFFFFFFF, plant=0):
        """Single read of a register or entry, against the models."""
        self.settle(self.host.time_ns + transfer_ns(8))
        results = self.both(lambda view: view.read(address))
        value, error = results[0]
        for other, other_error in results[1:]:
            if other_error != error:
                raise SystemExit("the models disagree on a refusal of %06x" % address)
            mask &= ~(value ^ other)
        if error:
            self.host.add(OP_READ_REFUSED, address)
        else:
            self.host.add(OP_READ, address, value ^ plant, mask)
        return value

    def write(self, address, value):
        self.settle(self.host.time_ns + transfer_ns(16))
        self.host.add(OP_WRITE, address, value)
        return self.both(lambda view: view.write(address, value))

    def status(self, plant=0):
        return self.read(REG_LAST_STATUS, plant=plant)

    # PAGE CONTENT

    def page_entry(self, name, slot, output):
        if slot < self.slots:
            return calendar_entry(self.pages[name], slot, output)
        return entry_of_beyond(slot, output) if self.pages[name].get("beyond") else 0

    def page_slots(self, description):
        text = description.get("slots", "0-%d" % (self.slots - 1))
        return sorted(parse_slots(text, calendar_edits.CALENDAR_SLOTS))

    def page_number(self, name):
        if name == "active":
            return self.model.active_page
        if name == "shadow":
            return self.model.shadow_page
        return int(name)

    # HOOKS OF THE FLIP STEPS

    def shadow_write(self, slot, output, value):
        if self.used:
            self.both(lambda view: view.write(calendar_edits.shadow_address(slot, output), value))

    def preload(self, entries):
        """The testbench writes the whole shadow page straight into its RAMs."""
        if not self.used:
            return
        for view in self.views():
            page = view.shadow_page
            for slot in range(calendar_edits.CALENDAR_SLOTS):
                for output in range(8):
                    index = slot * 8 + output
                    view.calendar.write(page, slot, output, entries[index] if index < len(entries) else 0)

    def arm(self, epoch, checked, mark=None):
        if not self.used:
            return
        for view in self.views():
            if view.arm(epoch):
                raise SystemExit("the edits model refuses the arm of epoch 0x%02x" % epoch)
            if checked:
                view.read(REG_LAST_STATUS)
        if mark is not None:
            limit = self.edit_limit_us or calendar_edits.port_time_us("edit", self.edited) + 0.1
            self.mark(mark + " and arm", mark, limit)

    def commit(self):
        if self.used:
            self.both(lambda view: view.commit())

    def board_reset(self):
        if self.used:
            self.copy = None
            self.both(lambda view: view.board_reset())

    def shadow_content(self):
        """The shadow page of the short calendar as the fabric model must be told it at an arm."""
        view = self.model
        content = {}
        for slot in range(self.slots):
            for output in range(8):
                word = view.calendar.read(view.shadow_page, slot, output)
                if any(other.calendar.read(other.shadow_page, slot, output) != word for other in self.views()):
                    raise SystemExit("the shadow page is uncertain at slot %d output %d at the arm" % (slot, output))
                if not fabric.parity_ok(word):
                    raise SystemExit("slot %d output %d of the shadow page has a parity error at the arm"
                                     % (slot, output))
                content[(slot, output)] = word & 0xFFFF
        return content

    # STEPS

    def step(self, step):
        action = step["cal"]
        getattr(self, "step_" + action)(step)

    def step_copy(self, step):
        """Copy start and COPY_STATUS polls until the copy is done."""
        self.settle(self.host.time_ns)
        if "mark" in step:
            self.mark(step["mark"])
        start_ns = self.host.time_ns
        self.copy_started(start_ns + WRITE_RISE_NS)
        for view in self.views():
            if view.copy_start():
                raise SystemExit("the edits model refuses the copy at %.0f ns" % start_ns)
            view.copy_run()
            view.read(REG_COPY_STATUS)
        expected = self.model.copy_status()
        if any(view.copy_status() != expected for view in self.views()):
            raise SystemExit("the models disagree on COPY_STATUS after the copy")
        expected ^= int(step.get("plant_status", "0"), 0)
        model_ns = calendar_edits.port_time_us("copy") * 1000.0 * SCALE
        polls = round((model_ns - transfer_ns(16)) / transfer_ns(26))
        # one poll more than the model's figure, for the start latency and the poll phase
        limit = model_ns + transfer_ns(26)
        if "limit_us" in step:
            # a planted limit shows that the port time check can fail
            limit = step["limit_us"] * 1000.0
        self.host.add(OP_COPY, 0, expected, 0xFFFFFFFF, round(limit))
        self.copy = None
        self.host.time_ns = start_ns + transfer_ns(16) + polls * transfer_ns(26)
        self.mark_notes.append("copy at %.0f ns: model %.2f us at 3 MHz, %.2f us at the testbench's SCLK, limit %.2f us"
                               % (start_ns, calendar_edits.port_time_us("copy"), model_ns / 1000.0, limit / 1000.0))

    def step_copy_start(self, step):
        """Copy start without waiting, or a refused start with the expected LAST_STATUS."""
        model = self.model
        if not (model.armed or model.sym_in_reset or model.copy_busy or model.pages_unknown):
            # the copy's progress at a later reset is taken from this time
            self.host.at(math.ceil(self.host.time_ns + 12000), "the copy start")
        self.settle(self.host.time_ns + transfer_ns(16))
        rise = self.host.time_ns + WRITE_RISE_NS
        errors = self.write(REG_FLIP, FLIP_COPY)
        if len(set(error for _, error in errors)) != 1:
            raise SystemExit("the models disagree on a copy start")
        if not errors[0][1]:
            self.copy_started(rise)
        if step.get("status", True):
            self.status(int(step.get("plant_status", "0"), 0))

    def step_copy_wait(self, step):
        if self.copy is None:
            raise SystemExit("the host waits for a copy at %.0f ns, but none runs" % self.host.time_ns)
        self.host.add(OP_POLL, REG_COPY_STATUS, 0, 1)
        self.host.time_ns = max(self.host.time_ns, self.copy_end()[1] + COPY_MARGIN_NS) + transfer_ns(26)
        self.settle(self.host.time_ns)
        self.other_access()
        self.registers(step)

    def during_copy(self, what):
        if self.copy is None:
            raise SystemExit("%s: no copy runs" % what)
        if self.host.time_ns > self.copy_end()[0] - COPY_MARGIN_NS:
            raise SystemExit("%s at %.0f ns comes after the copy may have ended (%.0f ns)"
                             % (what, self.host.time_ns, self.copy_end()[0]))

    def registers(self, step):
        plant = step.get("plant", {})
        self.read(REG_COPY_STATUS, plant=int(plant.get("copy_status", "0"), 0))
        self.read(REG_COPY_FIRST, plant=int(plant.get("copy_first", "0"), 0))

    def step_registers(self, step):
        self.registers(step)
        if step.get("flip_register"):
            # bit 19 follows clk_sym, which the edits model takes as settled
            self.read(REG_FLIP, mask=0x1F7FFFF)

    def step_status(self, step):
        self.status(int(step.get("plant", "0"), 0))

    def step_upset(self, step):
        """One stored bit inverted at an exact time, away from any read of the slot."""
        when = self.place(step["at"])
        self.host.at(when, "the upset")
        page = self.page_number(step.get("page", "active"))
        slot, output, bit = step["slot"], step["output"], step["bit"]
        self.host.add(OP_UPSET, page << 15 | slot << 3 | output, bit)
        for view in self.views():
            view.calendar.flip_bit(page, slot, output, bit)
        read = self.timing.reads_after(when)
        if len(read) != 1:
            raise SystemExit("the upset at %.0f ns lies near a calendar read" % when)
        if slot < self.slots:
            self.upsets.append((read[0], page, slot, output, bit))

    def step_read(self, step):
        """Burst reads of a run of entries, or of a run of addresses."""
        plant = step.get("plant")
        if "start" in step:
            start, count = int(step["start"], 0), step["count"]
            compare = None
            if "compare" in step:
                checked = set(step["compare"])
                compare = lambda index: index in checked    # noqa: E731
            self.burst_read(start, count, compare, plant, step.get("ignorable", False))
            return
        window = step.get("window", "page")
        page = self.page_number(step.get("page", "shadow")) if window == "page" else None
        addresses = []
        for slot in self.page_slots(step):
            if window == "packed":
                addresses += [calendar_edits.packed_address(slot, pair) for pair in range(4)]
            elif window == "shadow":
                addresses += [calendar_edits.shadow_address(slot, output) for output in range(8)]
            else:
                addresses += [calendar_edits.page_address(page, slot, output) for output in range(8)]
        size = step.get("burst", 64)
        runs = []
        for address in addresses:
            if runs and address == runs[-1][0] + runs[-1][1] and runs[-1][1] < size:
                runs[-1][1] += 1
            else:
                runs.append([address, 1])
        done = 0
        for start, count in runs:
            word_plant = plant if plant is not None and plant.get("swap") else None
            if plant is not None and "word" in plant and done <= plant["word"] < done + count:
                word_plant = dict(plant, word=plant["word"] - done)
            self.burst_read(start, count, None, word_plant, step.get("ignorable", False), step.get("boundary", False))
            done += count

    def step_read_boundary(self, step):
        """The slots around the end of the last stopped copy, read back against both models."""
        if self.stopped is None:
            raise SystemExit("no copy was stopped")
        first, last, page = self.stopped
        around = step.get("around", 4)
        slots = "%d-%d" % (max(0, first - around), min(calendar_edits.CALENDAR_SLOTS - 1, last + around))
        # the first model has copied fewer slots, so its words must follow the other's
        self.step_read(dict(step, slots=slots, page=str(page), boundary=len(self.models) > 1))

    def step_write_page(self, step):
        """A page description written into the shadow page by packed or plain bursts."""
        window = step.get("window", "packed")
        size = step.get("burst", 128)
        words = []
        for slot in self.page_slots(step):
            if window == "packed":
                for pair in range(4):
                    words.append((calendar_edits.packed_address(slot, pair),
                                  calendar_edits.pack(self.page_entry(step["page"], slot, 2 * pair),
                                                      self.page_entry(step["page"], slot, 2 * pair + 1))))
            else:
                for output in range(8):
                    words.append((calendar_edits.shadow_address(slot, output),
                                  self.page_entry(step["page"], slot, output)))
        run = []
        for address, value in words + [(None, None)]:
            if run and (address != run[0][0] + len(run) or len(run) == size):
                outcomes = self.burst_write(run[0][0], [word for _, word in run])
                if any(outcome != "written" for view in outcomes for outcome in view):
                    raise SystemExit("the model refuses a page burst from %06x" % run[0][0])
                run = []
            if address is not None:
                run.append((address, value))

    def step_burst_write(self, step):
        start = int(step["start"], 0)
        words = [int(word, 0) if isinstance(word, str) else word for word in step["words"]]
        cut = step.get("cut", 0)
        self.burst_write(start, words[:len(words) - (1 if cut else 0)], cut, words[-1] if cut else 0)

    def scattered(self, count, seed):
        """Entries at distinct slots drawn over the whole calendar, every second one sent as a packed word."""
        rng = random.Random(seed)
        slots = rng.sample(range(calendar_edits.CALENDAR_SLOTS), count)
        return [[slot, rng.randrange(8), "packed" if number % 2 else "shadow"] for number, slot in enumerate(slots)]

    def shadow_entry(self, slot, output):
        entries = {view.calendar.read(view.shadow_page, slot, output) & 0xFFFF for view in self.views()}
        if len(entries) != 1:
            raise SystemExit("the shadow page is uncertain at slot %d output %d" % (slot, output))
        return entries.pop()

    def step_edit(self, step):
        """Scattered entries, each its own one-word burst, packed or plain, then one LAST_STATUS read."""
        if "mark" in step:
            self.mark(step["mark"])
        name = step["page"]
        entries = step["entries"] if "entries" in step else self.scattered(step["scattered"], step["seed"])
        for number, (slot, output, form) in enumerate(entries):
            if "scattered" in step and self.page_entry(name, slot, output) == self.shadow_entry(slot, output):
                raise SystemExit("the edit of slot %d output %d leaves the entry as it was" % (slot, output))
            if number == step.get("untold"):
                # sent on the wire only, to show that the cell checks see a lost edit
                self.host.add(OP_BURST_WRITE, calendar_edits.shadow_address(slot, output), 1, 0,
                              self.block([self.page_entry(name, slot, output), 0]))
                self.host.time_ns += transfer_ns(16)
                continue
            if form == "single":
                self.write(calendar_edits.shadow_address(slot, output), self.page_entry(name, slot, output))
            elif form == "packed":
                pair = output // 2
                halves = [self.page_entry(name, slot, 2 * pair), self.page_entry(name, slot, 2 * pair + 1)]
                if step.get("keep_partner"):
                    # the other entry of the word goes back as the shadow page holds it
                    halves[1 - output % 2] = self.shadow_entry(slot, output ^ 1)
                self.burst_write(calendar_edits.packed_address(slot, pair), [calendar_edits.pack(*halves)])
            else:
                self.burst_write(calendar_edits.shadow_address(slot, output), [self.page_entry(name, slot, output)])
        self.edited = len(entries)
        self.notes.append("edit of %d entries of page %s, %d in packed words, last burst ending at %.0f ns"
                          % (len(entries), name, sum(form == "packed" for _, _, form in entries), self.host.time_ns))
        self.edit_limit_us = step.get("limit_us")
        self.status(int(step.get("plant", "0"), 0))

    def step_single(self, step):
        """A single access that the model may refuse; a write is followed by a LAST_STATUS read."""
        address = int(step["address"], 0)
        if step.get("during_copy"):
            self.during_copy("access to %06x" % address)
        if "data" in step:
            self.write(address, int(step["data"], 0))
            self.status(int(step.get("plant", "0"), 0))
        else:
            self.read(address, plant=int(step.get("plant", "0"), 0))

    def step_arm(self, step):
        """An arm outside the flip steps, which the model may refuse, with its LAST_STATUS."""
        if step.get("during_copy"):
            self.during_copy("the arm")
        self.write(REG_FLIP, 0x100 | step["epoch"])
        self.status(int(step.get("plant", "0"), 0))

    def step_poll_commit(self, step):
        """FLIP polled until the armed flip commits, where the fabric model has stopped."""
        self.host.add(OP_POLL, REG_FLIP, 0, FLIP_ARMED, 0)
        self.host.time_ns += step.get("expect_ns", 200000)
        self.other_access()
        self.commit()
        self.read(REG_FLIP, mask=0x1F7FFFF)

    def step_sym_reset(self, step):
        """clk_sym held in reset through DOMAIN_RST, with calendar steps during the reset and after it."""
        event = {"reset": "sym", "time_ns": self.place(step["at"]), "hold_ns": step["hold_ns"]}
        self.host.at(event["time_ns"] - WRITE_RISE_NS - BUS_NS, "the clk_sym reset")
        self.host.add(OP_WRITE, REG_DOMAIN_RST, DOMAINS["sym"][0])
        self.other_access()
        self.stop_copy((event["time_ns"] + SYM_STOP_NS[0], event["time_ns"] + SYM_STOP_NS[1]))
        self.both(lambda view: view.sym_reset(True))
        for item in step.get("during", []):
            self.step(item)
        release = event["time_ns"] + event["hold_ns"]
        self.host.at(release - WRITE_RISE_NS - BUS_NS, "the clk_sym release")
        self.host.add(OP_WRITE, REG_DOMAIN_RST, 0)
        self.other_access()
        self.both(lambda view: view.sym_reset(False))
        event["release_ns"] = release
        self.events.append(event)
        for item in step.get("after", []):
            self.step(item)

    # RESETS
    # Each reset may carry one access aimed at the first clk_mgmt cycle after
    # it ends. After the board and soft reset that is the transfer whose CS_N
    # falls just after the management reset ends, started from a probe of
    # that release. After a reference outage it is the access that the core
    # takes in the first cycle in which clk_mgmt sees clk_sym out of reset,
    # placed from the lock hold like the other aimed accesses.

    def aimed_rise(self, access):
        if access["cal"] in ("copy_start", "arm", "burst_write", "write_page", "edit"):
            return WRITE_RISE_NS
        if access["cal"] == "single" and "data" in access:
            return WRITE_RISE_NS
        return READ_RISE_NS

    def after_release(self, step, earliest_ns, either, mgmt_ns=None):
        """The access aimed at the first cycle after the management reset, then the steps after it."""
        sym_ns = None if mgmt_ns is None else mgmt_ns + BOARD_RESTART_NS
        if "aim" in step:
            aim = step["aim"]
            self.host.add(OP_AIM_RELEASE, AIM_DOMAINS["board"], 5, argument=round(earliest_ns))
            self.host.time_ns = self.host.time_ns + 1000 if mgmt_ns is None else mgmt_ns + 5
            if sym_ns is not None:
                # clk_sym restarts after the board reset, and the aimed access reaches the bus
                # either well before clk_mgmt sees it out of reset or well after
                reached = self.host.time_ns + self.aimed_rise(aim["access"]) + BUS_NS
                if abs(reached - sym_ns) < 500:
                    raise SystemExit("the access aimed at the board release reaches the bus within 500 ns of the"
                                     " end of the clk_sym reset")
                if reached > sym_ns:
                    self.both(lambda view: view.sym_reset(False))
            self.aims.append((AIM_DOMAINS["board"], round(earliest_ns), *aim.get("expect", aim["cycles"])))
            if either:
                # The port may take the first transfer or ignore it whole, so
                # the second model leaves it out.
                from copy import deepcopy
                ignored = [deepcopy(view) for view in self.models]
                self.step(dict(aim["access"], ignorable=True))
                self.models += ignored
                self.join()
                self.notes.append("transfer at the board release taken or ignored, second model from %.0f ns"
                                  % self.host.time_ns)
            else:
                self.step(aim["access"])
        if sym_ns is not None:
            self.host.wait_until(sym_ns + 2000)
            self.both(lambda view: view.sym_reset(False))
        for item in step.get("after", []):
            self.step(item)

    def aimed_write(self, access, rise_offset, rise_ns):
        """A copy start or a burst write whose first word completes at an aimed edge."""
        if access["cal"] == "copy_start":
            address, words, count = REG_FLIP, [FLIP_COPY], 0
        else:
            address = int(access["start"], 0)
            words = [int(word, 0) if isinstance(word, str) else word for word in access["words"]]
            count = len(words)
        self.host.add(OP_AIMED_WRITE, address, count, 0, self.block([round(rise_offset)] + words))
        self.host.time_ns = rise_ns + (SCLK_HALF_NS + FRAMING_NS if count == 0
                                       else 8 * (count - 1) * SCLK_NS + SCLK_HALF_NS + FRAMING_NS)
        self.both(lambda view: view.sym_reset(False))
        if count == 0:
            errors = self.both(lambda view: view.write(REG_FLIP, FLIP_COPY)[1])
            if len(set(errors)) != 1:
                raise SystemExit("the models disagree on the aimed copy start")
            if not errors[0]:
                self.copy_started(rise_ns)
            self.status(int(access.get("plant_status", "0"), 0))
        else:
            self.both(lambda view: view.burst_write(address, words))

    def step_soft_reset(self, step):
        if "at" in step:
            self.host.at(self.place(step["at"]) - WRITE_RISE_NS - BUS_NS, "the soft reset")
        else:
            # an exact time, from which the aim check looks for the release
            self.host.at(math.ceil(self.host.time_ns + 12000), "the soft reset")
        time_ns = self.host.time_ns + WRITE_RISE_NS + BUS_NS
        self.host.add(OP_WRITE, REG_DOMAIN_RST, DOMAINS["soft"][0], argument=step.get("gap_ns", 100))
        self.host.time_ns += step.get("gap_ns", 100) - CS_GAP_NS
        self.other_access()
        self.both(lambda view: view.soft_reset())
        self.events.append({"reset": "soft", "time_ns": time_ns, "release_ns": time_ns})
        self.after_release(step, time_ns, False)

    def step_board_reset(self, step):
        """Board reset at an exact time, in the middle of a copy or of a burst that the step names."""
        when = self.place(step["at"])
        release = mgmt_edge_after(when + step.get("hold_ns", 2000), 5.0)
        hold = round(release - when)
        if "burst" in step:
            # the reset falls inside the burst, which the host sends on
            self.host.add(OP_RESET_AT, 0, round(when), argument=hold)
            self.host.at(when - step["burst_lead_ns"], "the burst cut by the board reset")
            burst = step["burst"]
            start = int(burst["start"], 0)
            words = [int(word, 0) if isinstance(word, str) else word for word in burst["words"]]
            first_word_ns = self.host.time_ns + WRITE_RISE_NS
            taken = [index for index in range(len(words)) if first_word_ns + index * 8 * SCLK_NS + BUS_NS < when - 200]
            late = [index for index in range(len(words)) if first_word_ns + index * 8 * SCLK_NS < when + 200]
            if len(taken) != len(late):
                raise SystemExit("a burst word completes within 200 ns of the board reset at %.0f ns" % when)
            self.settle(self.host.time_ns)
            self.host.add(OP_BURST_WRITE, start, len(words), 0, self.block(words + [0]))
            self.host.time_ns += transfer_ns(8 + 8 * len(words))
            self.both(lambda view: view.burst_write(start, words[:len(taken)]))
            self.notes.append("burst from %06x cut by the board reset after %d of %d words" % (start, len(taken),
                                                                                           len(words)))
            self.host.wait_until(release)
        else:
            self.host.at(when, "the board reset")
            self.host.add(OP_BOARD_RESET, argument=hold)
            self.host.time_ns = release
            self.stop_copy((when - MGMT_PERIOD_NS, when + MGMT_PERIOD_NS))
        self.copy = None
        self.both(lambda view: view.board_reset())
        self.both(lambda view: view.sym_reset(True))
        self.events.append({"reset": "board", "time_ns": when, "hold_ns": hold, "release_ns": release + RESTART_NS})
        self.after_release(step, when, True, release + MGMT_RELEASE_NS)

    def step_ref_loss(self, step):
        """Reference outage, with steps during it and an access aimed at the end of the clk_sym reset."""
        when = self.place(step["at"])
        event = {"ref_loss": step["outage_ns"], "time_ns": when}
        if "aim" in step:
            # the return is put 10 ns after a clk_mgmt edge, so that the restart lands on the same edges
            event["ref_loss"] = mgmt_edge_after(when + event["ref_loss"]) - when
        back = when + event["ref_loss"]
        event["release_ns"] = back + RESTART_NS
        self.host.refusing.append((when, event["release_ns"]))
        self.events.append(event)
        if "burst" in step:
            burst = step["burst"]
            self.host.at(when - step["burst_lead_ns"], "the burst across the reference loss")
            start = int(burst["start"], 0)
            words = [int(word, 0) if isinstance(word, str) else word for word in burst["words"]]
            first_word_ns = self.host.time_ns + WRITE_RISE_NS + BUS_NS
            before = [index for index in range(len(words))
                      if first_word_ns + index * 8 * SCLK_NS < when + REF_STOP_NS[0]]
            after = [index for index in range(len(words))
                     if first_word_ns + index * 8 * SCLK_NS > when + REF_STOP_NS[1]]
            if len(before) + len(after) != len(words):
                raise SystemExit("a burst word completes within the stop window of the reference loss")
            self.settle(self.host.time_ns)
            self.host.add(OP_BURST_WRITE, start, len(words), 0, self.block(words + [0]))
            self.host.time_ns += transfer_ns(8 + 8 * len(words))
            self.both(lambda view: view.burst_write(start, words[:len(before)]))
            self.both(lambda view: view.sym_reset(True))
            self.both(lambda view: view.burst_write(start + len(before), words[len(before):]))
            self.notes.append("burst from %06x across the reference loss, %d of %d words before it"
                              % (start, len(before), len(words)))
        else:
            self.stop_copy((when + REF_STOP_NS[0], when + REF_STOP_NS[1]))
            self.both(lambda view: view.sym_reset(True))
        for item in step.get("during", []):
            self.host.at(max(self.host.time_ns + 2000, when + REF_STOP_NS[1] + 500), "a step during the outage")
            self.step(item)
            if self.host.time_ns > back:
                raise SystemExit("the steps during the reference outage run past its end")
        if "aim" in step:
            aim = step["aim"]
            first, last = aim["cycles"]
            # the last address or data rise, from the first lock hold edge
            access = aim["access"]
            # a burst read fetches its first word one cycle after the last address nibble
            cycles = ACCESS_CYCLES + (FETCH_CYCLES if access["cal"] in ("read", "read_boundary") else 0)
            rise_offset = (RELEASE_CYCLES["sym_seen"] + first - cycles) * MGMT_PERIOD_NS + 10.0
            if self.aimed_rise(access) == READ_RISE_NS:
                self.host.at(back - 2500, "the access aimed at the clk_sym release")
                self.host.add(OP_AIM, data=round(rise_offset - READ_RISE_NS))
                self.host.time_ns = back + RELEASE_NS["sym"] - READ_RISE_NS
                self.both(lambda view: view.sym_reset(False))
                self.step(access)
            else:
                # a planted lead shows that the host's lateness check can fail
                self.host.at(back - aim.get("lead_ns", 5500), "the write aimed at the clk_sym release")
                self.aimed_write(access, rise_offset, back + RELEASE_NS["sym"])
            self.aims.append((AIM_DOMAINS["sym_seen"], round(back), *aim.get("expect", [first, last])))
        else:
            self.host.wait_until(event["release_ns"] + 2000)
            self.both(lambda view: view.sym_reset(False))
        for item in step.get("after", []):
            self.step(item)

    def step_mark(self, step):
        self.mark(step["name"], step.get("from"), step.get("limit_us"))

    def mark(self, name, since=None, limit_us=None):
        number = self.marks.setdefault(name, len(self.marks))
        limit = 0 if limit_us is None else round(limit_us * 1000.0 * SCALE)
        self.host.add(OP_MARK, 0, number, 0xFFFFFFFF if since is None else self.marks[since], limit)
        if since is not None:
            self.mark_notes.append("port time %d is %s, from mark %d (%s)%s"
                                   % (number, name, self.marks[since], since,
                                      ", limit %.2f us" % (limit / 1000.0) if limit else ""))

    # ALARM
    # ALARM bit 3 is compared with the parity errors that the fabric model
    # decides between the last clear and the read. A decision within the
    # crossing time of either end would leave the bit open, and the
    # generator stops on one that has a parity error.

    def step_alarm_clear(self, step):
        self.last_clear = self.host.time_ns + WRITE_RISE_NS + BUS_NS
        self.host.add(OP_WRITE, REG_ALARM, 0x3F)
        self.other_access()

    def step_alarm(self, step):
        if "at" in step:
            self.host.at(self.place(step["at"]), "the ALARM read")
        self.alarm_reads.append((len(self.host.operations), self.last_clear, self.host.time_ns + READ_RISE_NS + BUS_NS,
                                 int(step.get("plant", "0"), 0)))
        self.host.add(OP_READ, REG_ALARM, 0, ALARM_PARITY)
        self.other_access()

    def finish(self, views):
        for operation, clear_ns, read_ns, plant in self.alarm_reads:
            seen = set()
            for results, _, _ in views.values():
                parity = False
                for index, result in enumerate(results):
                    if result is None or fabric.OUT_PARITY not in result.out_codes:
                        continue
                    decided = self.timing.cycle(index, DECIDE_CYCLE)
                    if (clear_ns - ALARM_CROSSING_NS < decided < clear_ns
                            or read_ns - ALARM_CROSSING_NS < decided < read_ns):
                        raise SystemExit("a calendar parity error at read %d lies too near the ALARM access at %.0f"
                                         " or %.0f ns" % (index, clear_ns, read_ns))
                    parity = parity or clear_ns <= decided <= read_ns - ALARM_CROSSING_NS
                seen.add(parity)
            if len(seen) != 1:
                raise SystemExit("the fabric model's views disagree on the parity alarm read at %.0f ns" % read_ns)
            name, address, _, mask, argument = self.host.operations[operation]
            value = (ALARM_PARITY if seen.pop() else 0) ^ plant
            self.host.operations[operation] = (name, address, value, mask, argument)
            self.notes.append("ALARM read at %.0f ns: calendar parity bit %d" % (read_ns, value >> 3 & 1))

    # FILES

    def burst_file(self):
        return [len(self.words)] + self.words

    def summary(self):
        return self.notes + self.mark_notes


# MAIN

def restart_series(scenario):
    """Flips each followed by a reference outage around its commit, drawn from a seed.

    The first two flips load their pages directly but for slots 0 and 1, and
    the later ones arm the same two pages again, so no entry is written.
    """
    series = scenario["restart_series"]
    rng = random.Random(series["seed"])
    pages = series["pages"]
    flips = [{"page": pages[0], "epoch": series["epoch"], "wrap": "auto", "host_slots": "0-1"}]
    program = [{"flip": 0}, {"commit": 0}]
    for number in range(1, series["count"] + 1):
        flip = {"page": pages[number % 2], "epoch": (series["epoch"] + number) & 0xFF, "wrap": "auto",
                "commit_after_outage": True}
        if number == 1:
            flip["host_slots"] = "0-1"
        flips.append(flip)
        outage = rng.randrange(series["outage_ns"][0], series["outage_ns"][1] + 1, 10)
        cycle = rng.randrange(-series["before_ns"] // CYCLE_NS, series["after_ns"] // CYCLE_NS + 1)
        print("restart %d: reference stopped for %d ns from cycle %d of the commit read" % (number, outage, cycle))
        program += [{"flip": number},
                    {"ref_loss": outage, "at": {"flip": number, "wrap": 0, "slot": 0, "cycle": cycle}},
                    {"commit": number}, {"rejoined": {}}]
    scenario["flips"] = flips
    scenario["program"] = program + scenario.get("program", [])


def main():
    parser = argparse.ArgumentParser(description="Stimulus and expected cells for the top-level testbench.")
    parser.add_argument("scenario", help="scenario description (JSON)")
    parser.add_argument("--out", required=True, help="output folder")
    args = parser.parse_args()

    with open(args.scenario) as handle:
        scenario = json.load(handle)
    os.makedirs(args.out, exist_ok=True)

    slot_bits = scenario["slot_bits"]
    slots = 1 << slot_bits
    rng = random.Random(scenario["seed"])
    if "restart_series" in scenario:
        restart_series(scenario)

    # pair delays: link skew within 1.5 slots, lane skew within 4 lane symbols
    links = scenario["links"]
    pair_delay = []
    for link in range(LINKS):
        lane_skew = links["lane_skew_symbols"][link] * 20.0 + rng.uniform(-0.4, 0.4)
        lane_skew = max(-80.0, min(80.0, lane_skew))
        pair_delay.append(float(links["delay_ns"][link]) + rng.uniform(0.0, 1.9))
        pair_delay.append(pair_delay[-1] + lane_skew)

    # delay changes keep the lane skew and the drawn part of the pair delay
    changes = {}
    for change in sorted(scenario.get("delay_changes", []), key=lambda change: change["from_cell"]):
        link = change["link"]
        lane0 = pair_delay[2 * link] - float(links["delay_ns"][link]) + float(change["delay_ns"])
        changes.setdefault(link, []).append([change["from_cell"], lane0,
                                             lane0 + pair_delay[2 * link + 1] - pair_delay[2 * link]])
    earliest = min(pair_delay + [lanes[0] for link in changes for lanes in changes[link]]
                   + [lanes[2] for link in changes for lanes in changes[link]])
    pair_delay = [value - earliest + 1.0 for value in pair_delay]
    for link in changes:
        for lanes in changes[link]:
            lanes[1] -= earliest - 1.0
            lanes[2] -= earliest - 1.0
    start_delay = [pair_delay[2 * link] for link in range(LINKS)]
    if max(start_delay) - min(start_delay) > 1.5 * SLOT_NS:
        raise SystemExit("link skew exceeds 1.5 slots")
    for first in sorted({lanes[0] for link in changes for lanes in changes[link]}):
        in_force = [Timing(0, pair_delay, 0, changes=changes).delay(link, 0, first) for link in range(LINKS)]
        if max(in_force) - min(in_force) > 1.5 * SLOT_NS:
            raise SystemExit("link skew exceeds 1.5 slots after the delay change at cell %d" % first)

    # The acquiring link is fixed by holding back real cells until every link
    # is framed: the link whose cell completes first then takes the timer.
    stream_start_ns = scenario.get("stream_start_ns", 2000)
    acquiring = None
    if "unsync_until" in scenario:
        # an upstream phase of unsynchronized idle cells may hold some links back longer
        first_cell = [scenario["unsync_until"]] * LINKS
        for phase in sorted(scenario.get("upstream", []), key=lambda phase: phase["from"]):
            for link in phase.get("links", range(LINKS)):
                if phase["type"] == cell.TYPE_IDLE_UNSYNC and phase["from"] <= first_cell[link] < phase["to"]:
                    first_cell[link] = phase["to"]
        done = sorted((first_cell[link] * SLOT_NS + max(pair_delay[2 * link], pair_delay[2 * link + 1]), link)
                      for link in range(LINKS))
        if done[1][0] - done[0][0] < 40.0:
            raise SystemExit("links %d and %d complete their cells within 40 ns, the acquiring link is not fixed"
                             % (done[0][1], done[1][1]))
        acquiring = done[0][1]
        if acquiring != scenario.get("acquiring_link", acquiring):
            raise SystemExit("link %d completes first, not link %d" % (acquiring, scenario["acquiring_link"]))
    output_phase = scenario.get("output_phase_ps")
    timing = Timing(stream_start_ns, pair_delay, acquiring if acquiring is not None else 0,
                    (output_phase or 0) / 1000.0, None if acquiring is not None else list(range(LINKS)), changes)

    # host program and flip wraps
    pages = {name: dict(page, enabled=parse_slots(page["slots"], slots),
                        outputs=parse_slots(page.get("outputs", "0-7"), 8),
                        bad_source=parse_slots(page["bad_source"], 8) if "bad_source" in page else set())
             for name, page in scenario["pages"].items()}
    flips = scenario["flips"]
    wrap_ns = slots * SLOT_NS
    host = Host(HOST_START_NS)
    host.add(OP_READ, REG_ID, ID_VALUE, 0xFFFFFFFF)
    if "ready_ns" in scenario:
        # the full lock wait holds the domains in reset for 1.3 ms, longer than a plain poll waits
        host.add(OP_POLL, REG_STATUS, STATUS_READY, 0x7F,
                 math.ceil((scenario["ready_ns"] + 500000 - stream_start_ns) / SLOT_NS))
        host.wait_until(scenario["ready_ns"])
    else:
        host.add(OP_POLL, REG_STATUS, STATUS_READY, 0x7F)
    shadow = {}
    preloads = []
    first_wrap = None
    events = []
    program = scenario.get("program", [step for number in range(len(flips))
                                       for step in ({"flip": number}, {"commit": number})])
    epochs = sorted({0} | {flip["epoch"] for flip in flips})

    def place(where):
        base = flips[where["flip"]]["wrap"] if "flip" in where else first_wrap
        return timing.at(where, slots, base)

    def retry(address, value):
        host.add(OP_WRITE_RETRY, address, value, argument=2000)

    alarms = AlarmPlan()
    diag = Diagnostics(host, stream_start_ns)
    diag.tap_step = scenario.get("tap_step", 8)
    if "eye" in scenario:
        diag.eye = dict(scenario["eye"])
    # a scenario may narrow the windows, to show that the alarm checks fail
    link_window = scenario.get("alarm_windows", {}).get("link", LINK_ALARM_NS)
    ref_window = scenario.get("alarm_windows", {}).get("ref", REF_ALARM_NS)
    captures = []
    aims = []
    pairs = {"clears": [], "reads": []}
    checked_host_ns = None

    def add_operation(description):
        """A host operation from a scenario list, with ["pair", output, kind, input] for a pair read."""
        if isinstance(description, dict):
            calendar.step(description)
        elif description[0] == "pair":
            # a fifth item plants an offset in the expected range, to show that the read can fail
            output, kind, link = description[1:4]
            pairs["reads"].append(dict(operation=len(host.operations), read_ns=host.time_ns + READ_RISE_NS,
                                       output=output, kind=kind, link=link,
                                       shift=description[4] if len(description) > 4 else 0))
            host.add(OP_COUNTER, counters.pair_address(output, kind, link))
        else:
            host.add(*operation_of(description))

    calendar = CalendarPlan(host, timing, slots, pages, events, aims, place,
                            any("cal" in step for step in program))

    # A board reset released late, while the links already send, and a read
    # whose CS_N falls in the first cycles of the management logic.
    board_release = 0
    if "board_reset" in scenario:
        board = scenario["board_reset"]
        board_release = round(mgmt_edge_after(board["release_ns"], 5.0))
        target = mgmt_edge_after(board_release + MGMT_RELEASE_NS, 0.0) + (board["cycles"][0] - 1) * MGMT_PERIOD_NS
        host.operations.clear()
        host.time_ns = HOST_START_NS
        host.add(OP_WAIT_UNTIL, data=round(target - 20.0))
        host.time_ns = target - 20.0
        host.add(*operation_of(board["access"]))
        aims.append((AIM_DOMAINS["board"], round(board_release), *board.get("expect", board["cycles"])))
        host.add(OP_READ, REG_ID, ID_VALUE, 0xFFFFFFFF)
        host.add(OP_POLL, REG_STATUS, STATUS_READY, 0x7F)

    landings = []

    def lands(step, kind, argument):
        """The landing that a case states for an event, beside its "at", checked by a probe in the testbench."""
        for place in [step] + [value for value in step.values() if isinstance(value, dict)]:
            if "lands" in place:
                landing = place["lands"]
                landings.append((kind, argument, landing["read"], landing["cycle"], landing.get("slack", 0),
                                 round(timing.cycle(landing["read"], landing["cycle"]))))

    calendar_landings = {"ref_loss": (LAND_REFERENCE, 0), "sym_reset": (LAND_RESET, LAND_DOMAINS["sym"]),
                         "soft_reset": (LAND_RESET, LAND_DOMAINS["soft"]),
                         "board_reset": (LAND_RESET, LAND_DOMAINS["board"])}
    for step in program:
        if "reset" in step and step["reset"] in LAND_DOMAINS:
            lands(step, LAND_RESET, LAND_DOMAINS[step["reset"]])
        elif "ref_loss" in step:
            lands(step, LAND_REFERENCE, 0)
        elif "flip" in step:
            lands(step, LAND_ARM, 0)
        elif "pair_clear" in step or "counters" in step:
            lands(step, LAND_CLEAR, 0)
        elif "board_reset" in step:
            lands(step, LAND_RESET, LAND_DOMAINS["board"])
        elif step.get("cal") in calendar_landings:
            lands(step, *calendar_landings[step["cal"]])
        elif "lands" in step or any(isinstance(value, dict) and "lands" in value for value in step.values()):
            # a stated landing that no probe can confirm would pass unseen
            raise SystemExit("no probe confirms the landing of program step %r" % step)
        if "flip" in step:
            number = step["flip"]
            flip = flips[number]
            # an edited flip arms the shadow page that the calendar steps left
            page = pages[flip["page"]] if not flip.get("edited") else None
            content = calendar.shadow_content() if page is None else None
            start_ns = host.time_ns
            writes = []
            # With host_slots only those slots go over QSPI. The testbench writes
            # the other entries straight into the shadow RAMs, because the port
            # takes one entry per transfer and a full page would take 189 ms.
            host_slots = parse_slots(flip["host_slots"], slots) if "host_slots" in flip else None
            preload = []
            for slot in range(slots):
                for output in range(8):
                    value = calendar_entry(page, slot, output) if page is not None else content[(slot, output)]
                    old = shadow.get((number % 2, slot, output), 0)
                    if host_slots is not None:
                        preload.append(old if slot in host_slots else value)
                    if old != value or page is None:
                        writes.append((slot, output, value))
                        shadow[(number % 2, slot, output)] = value
            host_writes = writes if page is not None else []
            if host_slots is not None:
                if page.get("beyond"):
                    preload += [entry_of_beyond(slot, output) for slot in range(slots, calendar_edits.CALENDAR_SLOTS)
                                for output in range(8)]
                host.add(OP_PRELOAD, (number + 1) % 2, argument=len(preloads))
                preloads.append(preload)
                calendar.preload(preload)
                host_writes = [entry for entry in writes if entry[0] in host_slots]
            for number_written, (slot, output, value) in enumerate(host_writes):
                calendar.shadow_write(slot, output, value)
                if flip.get("checked_writes"):
                    retry(SHADOW_BASE | (slot << 3) | output, value)
                    if flip.get("reads_between"):
                        host.add(*OUTAGE_READS[number_written % len(OUTAGE_READS)])
                else:
                    host.add(OP_WRITE, SHADOW_BASE | (slot << 3) | output, value)
            if flip.get("checked_writes"):
                retry(REG_FLIP, 0x100 | flip["epoch"])
            elif page is None:
                host.add(OP_WRITE, REG_FLIP, 0x100 | flip["epoch"])
            else:
                host.add(OP_WRITE_CHECKED, REG_FLIP, 0x100 | flip["epoch"])
            calendar.arm(flip["epoch"], page is not None, flip.get("arm_mark"))
            for item in flip.get("while_armed", []):
                calendar.step(item)
            if flip.get("wait_for_echo"):
                # the cards are released only once FLIP shows the arm seen by clk_sym
                host.add(OP_POLL, REG_FLIP, FLIP_ARMED | FLIP_ECHO, FLIP_ARMED | FLIP_ECHO)
            ready_ns = host.time_ns - stream_start_ns
            if flip["wrap"] == "auto":
                flip["wrap"] = math.ceil((ready_ns + 4 * SLOT_NS) / wrap_ns)
            if flip["wrap"] * wrap_ns < ready_ns + 2 * SLOT_NS:
                raise SystemExit("flip %d at wrap %d comes before the host can arm it" % (number, flip["wrap"]))
            flip["writes"] = writes
            flip["host_ns"] = (start_ns, host.time_ns)
            flip["commit_wrap"] = flip["wrap"] + (flip.get("lag_wraps", 1) if "lagging_link" in flip else 0)
            flip["commit_wrap"] += flip.get("commit_delay_wraps", 0)
            host.add(OP_DEADLINE, argument=flip["wrap"] * slots - 2)
            if first_wrap is None:
                first_wrap = flip["wrap"]
                host.add(OP_POLL, REG_STATUS, STATUS_RUNNING, STATUS_RUNNING, flip["wrap"] * slots - 2)
                host.add(OP_TIMER, data=0, mask=acquiring if acquiring is not None else 8)
        elif "commit" in step:
            number = step["commit"]
            flip = flips[number]
            if flip.get("commit_after_outage"):
                # A reference outage that the model takes in the commit read or
                # before it defers the commit to the latest wrap at which the
                # links can rejoin.
                outage = events[-1]
                if timing.reads_after(outage["time_ns"], DECIDE_CYCLE - 1)[-1] <= flip["commit_wrap"] * slots:
                    flip["commit_wrap"] = rejoin_wraps(outage["release_ns"] + RETRAIN_MIN_NS,
                                                       outage["release_ns"] + RETRAIN_MAX_NS, timing, slots)[-1]
            commit_index = flip["commit_wrap"] * slots
            host.add(OP_POLL, REG_STATUS, 0, STATUS_ARMED, commit_index + slots // 2)
            if "mark" in step:
                # at the end of the STATUS read that first shows the commit
                calendar.mark(step["mark"], step.get("from"))
            host.wait_until(stream_start_ns + (commit_index + fabric.LATENCY_SLOTS + 2) * SLOT_NS)
            # FLIP reads {requested page, active page, armed, shadow epoch, active epoch} from bit 18 down
            page = (number + 1) % 2
            host.add(OP_READ, REG_FLIP, (page << 18) | (page << 17) | flip["epoch"], 0x700FF)
            calendar.commit()
        elif "read_flip" in step:
            # {requested page, active page, armed} after the given flip was armed but not committed
            number = step["read_flip"]
            active = number % 2
            expected = ((1 - active) << 18) | (active << 17) | (1 << 16) | (flips[number]["epoch"] << 8)
            host.add(OP_READ, REG_FLIP, expected, 0x7FF00)
        elif "wait" in step:
            host.at(place(step["wait"]), "the wait")
        elif "reset" in step or "ref_loss" in step:
            event = dict(step)
            event["time_ns"] = place(step["at"])
            events.append(event)
            if "ref_loss" in step:
                if "aim" in step:
                    # the return is put 10 ns after a clk_mgmt edge, so that the
                    # restart lands on the same edges in every run
                    event["ref_loss"] = mgmt_edge_after(event["time_ns"] + event["ref_loss"]) - event["time_ns"]
                event["release_ns"] = event["time_ns"] + event["ref_loss"] + RESTART_NS
                host.refusing.append((event["time_ns"], event["release_ns"]))
                back = event["time_ns"] + event["ref_loss"]
                alarms.expect({name: what for name, what in step.get("alarm", {}).items() if name == "ref_alarm_n"},
                              event["time_ns"] + ref_window[0], event["time_ns"] + ref_window[1])
                alarms.expect({name: what for name, what in step.get("alarm", {}).items() if name != "ref_alarm_n"},
                              event["time_ns"] + REF_ALARM_ANY_NS[0], event["time_ns"] + REF_ALARM_ANY_NS[1])
                alarms.expect(step.get("alarm_return", {}), back, back + REF_RETURN_NS)
                if step.get("reads"):
                    host_reads_through_outage(host, event)
                if "aim" in step:
                    aim = step["aim"]
                    first, last = aim["cycles"]
                    # the last address rise comes 10 ns after a clk_mgmt edge
                    offset = ((RELEASE_CYCLES[aim["domain"]] + first - ACCESS_CYCLES) * MGMT_PERIOD_NS + 10.0
                              - READ_RISE_NS)
                    host.at(back - 2500, "the access aimed at the %s release" % aim["domain"])
                    host.add(OP_AIM, data=round(offset))
                    host.time_ns = back + RELEASE_NS[aim["domain"]] - READ_RISE_NS
                    if aim["access"][0] == "page":
                        # a calendar entry of a committed page, or a refusal in reset
                        _, number, name, slot, output = aim["access"]
                        host.add(OP_READ_AFTER, PAGE_BASE | (number << 15) | (slot << 3) | output,
                                 calendar_entry(pages[name], slot, output), 0x8000FFFF)
                    elif aim["access"][0] == "meta":
                        # word 63 of one capture, filled in from the model
                        _, link, sequence = aim["access"]
                        captures.append(dict(link=link, sequence=sequence, operation=len(host.operations),
                                             read_ns=host.time_ns + READ_RISE_NS))
                        host.add(OP_READ, capture_address(link, sequence % 16, 63), 0, 0xFFFFFFFF)
                    else:
                        add_operation(aim["access"])
                    # the probes check the cycles in "expect", which a scenario sets only to show that they can fail
                    aims.append((AIM_DOMAINS[aim["domain"]], round(back), *aim.get("expect", [first, last])))
            elif event["reset"] == "inputs":
                # no host action, the inputs alone go static
                event["release_ns"] = event["time_ns"]
            else:
                host_domain_reset(host, event, add_operation)
        elif "counters" in step:
            counter_plan = dict(step["counters"])
            counter_plan["clear_ns"] = []
            for link in counter_plan["links"]:
                counter_plan["clear_ns"].append(host.time_ns + WRITE_RISE_NS)
                host.add(OP_WRITE, counter_address(link, COUNTER_CLEAR), 0)
            scenario["_counters"] = counter_plan
        elif "read_counters" in step:
            scenario["_counters"]["read_from"] = len(host.operations)
            scenario["_counters"]["read_ns"] = host.time_ns
            for link in scenario["_counters"]["links"]:
                for index in scenario["_counters"]["indices"]:
                    host.add(OP_COUNTER, counter_address(link, index))
        elif "pair_clear" in step:
            clear = step["pair_clear"]
            if "at" in clear:
                host.at(place(clear["at"]), "the pair clear")
            for output in sorted(parse_slots(clear.get("outputs", "0-7"), 8)):
                # an untold clear is on the wire only, to show that the reads can fail
                if not clear.get("untold"):
                    clear_ns = host.time_ns + WRITE_RISE_NS
                    pairs["clears"].append((output, clear_ns, clear_ns + PAIR_CLEAR_NS[0],
                                            clear_ns + PAIR_CLEAR_NS[1]))
                host.add(OP_WRITE, counters.pair_clear_address(output), 0)
        elif "read_pairs" in step:
            reading = step["read_pairs"]
            if checked_host_ns is None:
                checked_host_ns = host.time_ns
            host.at(place(reading["at"]) if "at" in reading else host.time_ns + 3 * READ_NS, "the pair read-out")
            for output in sorted(parse_slots(reading.get("outputs", "0-7"), 8)):
                for kind in (counters.PAIR_CELLS, counters.PAIR_DISCARDS):
                    for link in range(LINKS):
                        # a planted offset shows that the pair reads can fail
                        shift = reading.get("plant", {}).get("%d,%d,%d" % (output, kind, link), 0)
                        pairs["reads"].append(dict(operation=len(host.operations),
                                                   read_ns=host.time_ns + READ_RISE_NS,
                                                   output=output, kind=kind, link=link, shift=shift))
                        host.add(OP_COUNTER, counters.pair_address(output, kind, link))
        elif "board_reset" in step:
            board = step["board_reset"]
            if checked_host_ns is None:
                checked_host_ns = host.time_ns
            event = {"reset": "board", "time_ns": place(board["at"]), "hold_ns": board.get("hold_ns", 2000)}
            event["release_ns"] = event["time_ns"] + event["hold_ns"] + RESTART_NS
            host.at(event["time_ns"], "the board reset")
            host.add(OP_BOARD_RESET, argument=event["hold_ns"])
            calendar.board_reset()
            host.refusing.append((event["time_ns"], event["release_ns"]))
            events.append(event)
            # the first sweep after the release zeroes every pair counter
            for output in range(8):
                pairs["clears"].append((output, event["time_ns"], event["time_ns"] + PAIR_CLEAR_NS[0],
                                        event["release_ns"] + 3000 + PAIR_CLEAR_NS[1]))
            host.add(OP_READ, REG_ID, ID_VALUE, 0xFFFFFFFF)
            host.add(OP_POLL, REG_STATUS, STATUS_READY, 0x7F)
        elif "timer" in step:
            # a reference read names the link that the output phase follows from now on
            host.add(OP_TIMER, data=3 if step.get("reference") else 1, mask=step["timer"])
        elif "reads" in step:
            for operation in step["reads"]:
                add_operation(operation)
        elif "alarm_clear" in step or "alarm_mask" in step:
            register, value = ((REG_ALARM, step["alarm_clear"]) if "alarm_clear" in step
                               else (REG_ALARM_MASK, step["alarm_mask"]))
            start = place(step["at"])
            host.at(start, "the alarm write")
            host.add(OP_WRITE, register, int(value, 0))
            alarms.expect(step.get("expect", {}), start + WRITE_RISE_NS, start + WRITE_RISE_NS + WRITE_EFFECT_NS)
        elif "capture_procedure" in step:
            # the host procedure of the interface note, once for every entry of the ring
            link = step["capture_procedure"]["link"]
            for back in range(16, 0, -1):
                captures.append(dict(link=link, back=back, procedure=True, operation=len(host.operations),
                                     read_ns=host.time_ns + READ_RISE_NS))
                host.add(OP_CAPTURE_STEPS, link, 0, len(captures) - 1, back)
        elif "capture" in step:
            captures.append(dict(step["capture"], operation=len(host.operations), read_ns=host.time_ns + READ_RISE_NS))
            host.add(OP_CAPTURE, step["capture"]["link"], 0, len(captures) - 1, step["capture"]["back"])
        elif "mode" in step:
            diag.mode(step["mode"], place)
        elif "lane" in step:
            diag.lane(step["lane"])
        elif "lane_poll" in step:
            diag.lane_poll(step["lane_poll"])
        elif "insert_poll" in step:
            diag.insert_poll(step["insert_poll"])
        elif "lane_counts" in step:
            diag.lane_counts(step["lane_counts"])
        elif "dwell_ns" in step:
            host.add(OP_DWELL, data=step["dwell_ns"])
        elif "keep" in step:
            diag.keep(step["keep"])
        elif "same" in step:
            diag.same(step["same"])
        elif "fields" in step:
            address, fields = step["fields"]
            diag.field_read(int(address, 0), fields)
        elif "source" in step:
            diag.source(step["source"])
        elif "pins" in step:
            diag.pins_start(step["pins"])
        elif "no_cell" in step:
            diag.no_cell(step["no_cell"])
        elif "pins_end" in step:
            diag.pins_end(step["pins_end"], step.get("before_ns", 0))
        elif "watch" in step:
            diag.watch_start(step["watch"])
        elif "watch_end" in step:
            diag.watch_end(step["watch_end"])
        elif "eye_scan" in step:
            diag.eye_scan(step["eye_scan"])
        elif "cal" in step:
            calendar.step(step)
        elif "trained_eye" in step:
            diag.trained_eye(step["trained_eye"])
        elif "tap_read" in step:
            diag.tap_read(step["tap_read"])
        elif "eye_margin" in step:
            diag.eye_margin(step["eye_margin"])
        elif "rejoined" in step:
            # the host goes on once the links are surely back after the last outage
            outage = events[-1]
            wrap = rejoin_wraps(outage["release_ns"] + RETRAIN_MIN_NS, outage["release_ns"] + RETRAIN_MAX_NS,
                                timing, slots)[-1]
            # A wait even when the estimate is past it, because a poll for a
            # commit ends as soon as the chip commits, which may be wraps early.
            target = timing.cycle(wrap * slots + step["rejoined"].get("slots", 8), 0)
            host.at(max(target, host.time_ns + 2000), "the rejoin")
        else:
            raise SystemExit("unknown program step %r" % step)
    for name in list(diag.open_pins):
        diag.pins_end(name)
    for name in list(diag.open_watches):
        diag.watch_end(name)
    for link in range(LINKS):
        host.add(OP_SHOW, REG_LINK_BASE + link)
        host.add(OP_SHOW, REG_OFFSET_BASE + link)
    host.add(OP_END)

    # spurious tap moves, each (input pair, time in ns, signed steps)
    runts = []
    for move in scenario.get("spurious_moves", []):
        if not 0 <= move["pair"] < 16 or move["steps"] == 0 or abs(move["steps"]) > 127:
            raise SystemExit("spurious move %r: an input pair and 1 to 127 steps up or down expected" % move)
        when = place(move["at"]) + move.get("after_ns", 0)
        runts.append((move["pair"], round(when), move["steps"]))

    # phase wander of a link's line, to +peak and back, then to -peak and back
    wander_points = []
    for wander in scenario.get("wander", []):
        when = place(wander["at"])
        ramp, hold, peak = wander["ramp_ns"], wander.get("hold_ns", 0), wander["peak_ps"]
        for step, offset in ((0, 0), (ramp, peak), (hold, peak), (ramp, 0), (ramp, -peak), (hold, -peak), (ramp, 0)):
            when += step
            wander_points.append((wander["link"], round(when), offset))

    # clk_dec resets aimed at a pending pair update, which the rule keeps,
    # and the others, which may find one pending
    kept = []
    pending = []
    for event in events:
        if event.get("reset") == "dec" and "kept" in event:
            kept.append(kept_update(event, timing))
        elif event.get("reset") == "dec":
            pending.append(pending_update(event, timing))

    # outages are placed in wraps counted from the first flip
    outages = scenario.get("outages", [])
    for outage in outages:
        outage["slots"] = slots
        outage["from"] = (first_wrap + outage["wrap"]) * slots + outage["slot"]
        outage["rejoin_wrap"] = first_wrap + outage["wrap"] + outage["rejoin"]

    # link stops placed at a cycle of a read slot
    stops = []
    for stop in scenario.get("stops", []):
        lands(stop, LAND_STOP, stop["link"])
        stops.append(place_stop(stop, timing, slots, flips[stop["flip"]]["wrap"] if "flip" in stop else first_wrap))
        alarms.expect(stop.get("alarm", {}), stops[-1]["time_ns"] + link_window[0],
                      stops[-1]["time_ns"] + link_window[1])

    # short receive test modes, each ended by a stop
    short_words = []
    for short in scenario.get("short_tests", []):
        stops.append(place_short(short, timing, slots, flips[short["flip"]]["wrap"] if "flip" in short else first_wrap))
        short_words += [short["link"], round(timing.cycle(stops[-1]["read"] - 1, SHORT_FORCE_CYCLE)),
                        short["cycles"], short["loss_cycle"]]

    for quiet in scenario.get("quiet_links", []):
        for link in quiet["links"]:
            stops.append(dict(link=link, index=quiet["from"], symbol=0, cells=quiet["cells"], fed=[],
                              time_ns=timing.arrival(link, quiet["from"]), read=None, cycle=None))

    # inputs held static around an event, from a cell boundary on each link
    spans = [(stop["link"], stop["index"], stop["index"] + stop["cells"], stop["time_ns"]) for stop in stops]
    spans += [(outage["link"], outage["from"], outage["from"] + outage["cells"],
               min(timing.arrival(outage["link"], outage["from"], lane_index) for lane_index in range(2)))
              for outage in outages]
    for event in events:
        end = event["time_ns"] + event.get("ref_loss", event.get("hold_ns", 0))
        event["dead"] = set()
        event["returns_ns"] = event["release_ns"]
        for span in event.get("static", []):
            for link in span["links"]:
                first = cell_from(timing, link, event["time_ns"] + span["from_ns"])
                back = cell_from(timing, link, end + span["until_ns"])
                event["dead"] |= {(link, index) for index in range(first, back)}
                returned = min(timing.arrival(link, back, lane_index) for lane_index in range(2))
                event["returns_ns"] = max(event["returns_ns"], returned)
                spans.append((link, first, back, min(timing.arrival(link, first, lane_index)
                                                     for lane_index in range(2))))

    # a delay changes only while its link's input is static
    for link, entries in changes.items():
        for first, *_ in entries:
            new_start = min(timing.arrival(link, first, lane_index) for lane_index in range(2))
            if not any(span[0] == link and span[1] <= first - 1 and first <= span[2] and span[3] < new_start
                       for span in spans):
                raise SystemExit("the delay change of link %d at cell %d lies outside a static span of its input"
                                 " (cells %s)" % (link, first, ", ".join("%d to %d" % (span[1], span[2] - 1)
                                                                         for span in spans if span[0] == link)))

    # A cell is placed in a window by its start, so a window opens at the
    # earliest start that the latency window allows its first cell.
    tolerance = scenario.get("latency_window_ps", [-25000, 25000])
    earliest_ns = min((tolerance[0] - scenario["links"].get("drift_ps", 0)) / 1000.0, 0.0)
    # The model stops at a board reset, so a clk_dec reset after one serves
    # only the capture procedure.
    board_ns = min([event["time_ns"] for event in events if event.get("reset") == "board"], default=math.inf)
    disturbances = [disturbance_of(event, timing, slots, earliest_ns) for event in events
                    if event.get("reset") != "dec" or event["time_ns"] < board_ns]
    disturbances += [disturbance_of_short(stop, timing, slots) if "short" in stop
                     else disturbance_of_stop(stop, timing, slots) for stop in stops]
    shorts = [disturbance for disturbance in disturbances if disturbance.kind == "short"]
    for disturbance in shorts:
        for other in shorts:
            if (other.links == disturbance.links
                    and disturbance.short[0] < other.short[0] <= max(disturbance.rejoin) * slots):
                raise SystemExit("link %d may not be live again before its short test mode in read %d"
                                 % (min(other.links), other.short[0]))
    if diag.mode_events and acquiring is None:
        raise SystemExit("a scenario with test modes must fix its acquiring link")
    disturbances += diag.test_disturbances(timing, slots)
    transmit_tests = diag.transmit_tests(timing)
    for window in scenario.get("windows", []):
        disturbances.append(Disturbance(
            "window", [], [10 ** 9], [], range(0),
            window=(sorted(parse_slots(window["outputs"], 8)), timing.output(window["from"]),
                    timing.output(window["to"]), window["flags"])))

    traffic = scenario.get("traffic", True)
    if not traffic and (flips or outages or stops or events or diag.mode_events):
        raise SystemExit("a scenario without cell traffic has no flip, outage, stop, reset or test mode")
    last_wrap = max([flips[-1]["commit_wrap"] + scenario.get("wraps_after", 2) if traffic else -1]
                    + [outage["rejoin_wrap"] + 1 for outage in outages]
                    + [disturbance.rejoin[-1] + 1 for disturbance in disturbances if disturbance.rejoin])
    if scenario.get("check_host"):
        # the outputs are checked until the host program ends, or until the pair read-out begins
        host_end_ns = host.time_ns if checked_host_ns is None else checked_host_ns
        last_wrap = max(last_wrap, math.ceil((host_end_ns - stream_start_ns) / wrap_ns) + 1)
    check_last = last_wrap * slots + scenario.get("slots_after", 0)
    for event in events:
        if event.get("reset") == "board" and timing.output(check_last + 1) > event["time_ns"]:
            raise SystemExit("the checked window runs into the board reset at %.0f ns" % event["time_ns"])
    # the stream runs on past the last checked cell and the counter reads, so
    # that its end cannot cut them short
    total = max(check_last + 6, math.ceil((host.time_ns - stream_start_ns) / SLOT_NS) + 4)
    if not traffic:
        # static inputs, and the testbench waits for the host alone
        check_last, total = -1, 0

    # stimulus
    stream = Stream(scenario, slots, total)
    stream.stamp_epochs(flips)
    if "unsync_until" in scenario:
        stream.override(0, scenario["unsync_until"], cell.TYPE_IDLE_UNSYNC, scenario.get("unsync_offset", 0))
    for phase in scenario.get("upstream", []):
        stream.override(phase["from"], phase["to"], phase["type"], phase["slot_offset"],
                        phase.get("links", range(LINKS)))
    if "renumber" in scenario:
        # every far end numbers its cells lower from one upstream slot on, with no break on the line
        renumber = scenario["renumber"]
        stream.renumbered = ((first_wrap + renumber["wrap"]) * slots + renumber.get("slot", 0), renumber["by"])
    if "errors" in scenario:
        plan_errors(stream, scenario["errors"], first_wrap * slots - 2 * slots, check_last)
    if "beyond" in scenario:
        beyond = scenario["beyond"]
        plan_beyond(stream, beyond, (first_wrap + beyond["from_wrap"]) * slots, (first_wrap + beyond["to_wrap"]) * slots)
    for flip in flips:
        if "abstain_link" in flip:
            stream.add_damage(flip["abstain_link"], flip["commit_wrap"] * slots, "uncorrectable")
    planted = []
    for plant in scenario.get("plants", []):
        link, index = plant["link"], (first_wrap + plant["wrap"]) * slots + plant["slot"]
        if plant.get("bytes"):
            stream.add_damage(link, index, "beyond", symbols=plant["bytes"])
        if "comma_lane" in plant:
            stream.add_damage(link, index, "comma", lane=plant["comma_lane"], bit=plant.get("bit", 3))
        if "burst" in plant:
            lane_index, start, length = plant["burst"]
            stream.add_damage(link, index, "burst", length=length, starts=[(lane_index, start)])
        if plant["kind"] == "miscorrected":
            stream.add_damage(link, index, "miscorrect", byte=plant.get("byte", 2),
                              value=plant.get("value", 0x5A))
        if plant["kind"] == "untold":
            # beyond the bound on the wire, while the model decodes the cell as sent
            stream.add_damage(link, index, "untold", symbols=plant.get("bytes", 12),
                              seed=scenario["seed"] + index)
        planted.append((link, index, plant["kind"], plant.get("bytes", 0)))
    # A burst on one lane from the tail of one cell into the comma and head of the next
    for span in scenario.get("spanning_bursts", []):
        link, index = span["link"], (first_wrap + span["wrap"]) * slots + span["slot"]
        stream.add_damage(link, index, "burst", length=span["tail"], starts=[(span["lane"], LANE_SYMBOLS - span["tail"])])
        stream.add_damage(link, index + 1, "burst", length=span["head"], starts=[(span["lane"], 0)])
        stream.injected += [(link, index, "spanning burst"), (link, index + 1, "spanning burst")]
    for outage in outages:
        for index in outage_span(outage, "dead"):
            stream.add_damage(outage["link"], index, "dead")
    for event in events:
        for link, index in sorted(event["dead"]):
            if index < stream.total:
                stream.add_damage(link, index, "dead")
    for stop in stops:
        # an untold shift stops the wire later than the model is told, to show that the pair reads can fail
        first = stop["index"] + stop.get("untold_cells", 0)
        stream.add_damage(stop["link"], first, "stop", symbol=stop["symbol"])
        for index in range(first + 1, first + stop["cells"]):
            stream.add_damage(stop["link"], index, "dead")
        clean = stop["index"] + stop["cells"] + stop.get("violation_cells", 0)
        for index in range(stop["index"] + stop["cells"], clean):
            stream.add_damage(stop["link"], index, "violations", first=VIOLATION_FIRST, every=VIOLATION_EVERY)
    stream.build()
    for link, index, kind in stream.injected:
        rx = stream.received[link][index]
        if not (rx.fec_ok and rx.hdr_ok):
            raise SystemExit("in-bound %s on link %d cell %d is not corrected by the model" % (kind, link, index))
    for link, index, kind in stream.beyond:
        rx = stream.received[link][index]
        if rx.hdr_ok:
            raise SystemExit("%s on link %d cell %d passes the header check in the model" % (kind, link, index))
        if kind == "miscorrect" and not (rx.fec_ok and rx.nerr == 8):
            raise SystemExit("miscorrection on link %d cell %d was not corrected to another codeword" % (link, index))
    for flip in flips:
        if "abstain_link" in flip:
            if stream.received[flip["abstain_link"]][flip["commit_wrap"] * slots].fec_ok:
                raise SystemExit("abstaining cell is correctable")
    for link, index, kind, count in planted:
        rx = stream.received[link][index]
        if kind == "uncorrectable" and (rx.fec_ok or rx.hdr_ok):
            raise SystemExit("planted cell on link %d index %d is not uncorrectable" % (link, index))
        if kind == "corrected" and not (rx.fec_ok and rx.hdr_ok and rx.nerr >= max(count, 1)):
            raise SystemExit("planted cell on link %d index %d is not corrected (%d bytes)" % (link, index, rx.nerr))
        if kind == "miscorrected" and not (rx.fec_ok and rx.nerr == 8 and not rx.hdr_ok):
            raise SystemExit("planted cell on link %d index %d is not miscorrected" % (link, index))
        if kind == "untold":
            wire = stream.untold[(link, index)]
            if wire.fec_ok or wire.hdr_ok or not (rx.fec_ok and rx.hdr_ok and rx.nerr == 0):
                raise SystemExit("untold cell on link %d index %d is not uncorrectable on the wire only"
                                 % (link, index))
    for stop in stops:
        # One violation in each damaged group and no disparity error after it.
        # The first cell also meets the running disparity that the static
        # cells left, so it is not counted.
        count = 2 * len(range(VIOLATION_FIRST, LANE_SYMBOLS, VIOLATION_EVERY))
        first = stop["index"] + stop["cells"] + 1
        for index in range(first, first - 1 + stop.get("violation_cells", 0)):
            if stream.received[stop["link"]][index].violations != count:
                raise SystemExit("link %d cell %d shows %d violations in the model, %d expected" % (
                    stop["link"], index, stream.received[stop["link"]][index].violations, count))
    for stop in stops:
        for index in range(stop["index"], stop["index"] + stop["cells"]):
            stream.received[stop["link"]][index] = None
    for event in events:
        for link, index in event["dead"]:
            if index < stream.total:
                stream.received[link][index] = None
    for link, index in diag.cells_gone(stream.total):
        stream.received[link][index] = None

    # reference model, once for each way that the disturbances can resolve
    effects = max([len(disturbance.effect) for disturbance in disturbances] + [1])
    rejoins = max([len(disturbance.rejoin) for disturbance in disturbances] + [1])
    stops_of_clock = clock_stops(events, not scenario.get("untold", {}).get("dec_drop"))
    flags, flags_uncertain = None, set()
    if acquiring is not None:
        flags, flags_uncertain = unsync_flags(stream, timing, stops_of_clock)
    if scenario.get("untold", {}).get("unsync"):
        # the model is not told about the flag, to show that the pair reads can fail
        flags = [[False] * LINKS for _ in range(stream.total)]
    # the tag window is placed from the acquiring link's timer
    placed = timing if acquiring is not None else None
    outside = []
    views = {"steady": run_view(stream, flips, outages, disturbances, "steady", flags, transmit_tests,
                                calendar.upsets, placed, outside)}
    if outages:
        views["early"] = run_view(stream, flips, outages, disturbances, "early", flags, transmit_tests,
                                  calendar.upsets, placed, outside)
    for effect in range(effects):
        for rejoin in range(rejoins):
            views[(effect, rejoin)] = run_view(stream, flips, outages, disturbances, (effect, rejoin), flags,
                                               transmit_tests, calendar.upsets, placed, outside)
    final = views[(effects - 1, rejoins - 1)]
    calendar.finish(views)
    for index, link in sorted(flags_uncertain):
        for results, _, _ in views.values():
            result = results[index]
            if result is not None and any(port == link and code in (fabric.OUT_MISSING, fabric.OUT_IDLE_CELL)
                                          for port, code in zip(result.ports, result.out_codes)):
                raise SystemExit("the unsynchronized idle flag of link %d may change at the gather cycle"
                                 " of read %d, which names it" % (link, index))
    for stop in stops:
        for output in stop["fed"]:
            for index in (stop["read"] - 1, stop["read"]):
                egress = views["steady"][0][index].outputs[output]
                if egress.link != stop["link"]:
                    raise SystemExit("output %d does not carry link %d in read %d" % (output, stop["link"], index))
    for number, flip in enumerate(flips):
        if number >= len(final[1]) or final[1][number] != flip["commit_wrap"] * slots:
            raise SystemExit("model commits flip %d at cells %s, expected wrap %d"
                             % (number, final[1], flip["commit_wrap"]))
    if len(final[1]) != len(flips):
        raise SystemExit("model committed %d of %d flips" % (len(final[1]), len(flips)))

    # expected egress cells, output index n is stream index + 6
    first_exact = first_wrap * slots + fabric.LATENCY_SLOTS if traffic else 0
    expect_count = check_last + 1
    windows = [disturbance.window for disturbance in disturbances if disturbance.window is not None]
    windows += test_windows(transmit_tests, timing) + diag.no_cells

    # A wrap without a live link drops the timer, which is then acquired again
    # with a cut cell and unsynchronized idle cells in between. An outside
    # drop lets the next event take it with no offset, and the outputs then
    # follow that link's own cells.
    for read, takers in sorted({(read, tuple(takers)) for read, takers in outside}):
        for link, taken in takers:
            shift = timing.done(link, taken) - timing.done(acquiring)
            if abs(shift) > RESTART_STEP_NS / 2:
                raise SystemExit("link %d takes the timer after the outside drop in read %d, which moves the outputs"
                                 " by %.0f ns, and the bench keeps the phase it first synchronized at"
                                 % (link, read, shift))
        print("outside drop in read %d, timer taken again from link %s" % (
            read, " or ".join("%d (cell %d)" % taker for taker in takers)))
    drops = sorted({index for _, _, dropped in views.values() for index in dropped})
    for index in drops:
        windows.append((list(range(8)), timing.output(index + fabric.LATENCY_SLOTS) + earliest_ns,
                        timing.output(index + 3 + fabric.LATENCY_SLOTS) + SLOT_NS / 2,
                        WINDOW_UNSYNC | WINDOW_LINE | WINDOW_REACQUIRE))
    expect_words = []
    modes = []
    alternates = []
    data_cells = 0
    choices = 0

    # OUTCOMES HELD
    # With hold_outcomes every choice cell that only one disturbance can reach
    # carries that disturbance's number and, for each of its outcomes, the
    # resolutions of the disturbance (the read it takes effect in and the wrap
    # the links rejoin at) under which some view gives it. The testbench keeps,
    # for each disturbance, the resolutions that every earlier cell agreed
    # with. Outcomes that no single view gives (undisturbed, early, idle in a
    # window) hold every resolution, and a cell in reach of two disturbances
    # or of an outage holds nothing.
    held = scenario.get("hold_outcomes", False)
    numbered = [name for name in views if name not in ("steady", "early")]
    every_view = (1 << 24) - 1
    reaches = []
    for disturbance in disturbances if held else []:
        if disturbance.kind in ("soft", "window", "board"):
            continue
        first = min(disturbance.effect) - fabric.LATENCY_SLOTS - 2
        last = (max(disturbance.rejoin) + 1) * slots if disturbance.rejoin else max(disturbance.effect) + 2
        resolutions = []
        for name in numbered:
            key = (disturbance.effect[min(name[0], len(disturbance.effect) - 1)],
                   disturbance.rejoin[min(name[1], len(disturbance.rejoin) - 1)] if disturbance.rejoin else None)
            if key not in resolutions:
                resolutions.append(key)
        if len(resolutions) > 24:
            raise SystemExit("a disturbance with %d resolutions, the view masks hold 24" % len(resolutions))
        bits = [1 << resolutions.index((disturbance.effect[min(name[0], len(disturbance.effect) - 1)],
                                        disturbance.rejoin[min(name[1], len(disturbance.rejoin) - 1)]
                                        if disturbance.rejoin else None)) for name in numbered]
        reaches.append((first, last, bits))
    for outage in outages if held else []:
        reaches.append((outage_span(outage, "early").start - 2, (outage["rejoin_wrap"] + 1) * slots, None))
    if len(reaches) > 255:
        raise SystemExit("%d disturbances, the view words hold 255" % len(reaches))
    view_words = []
    alternate_views = []
    hold_plant = scenario.get("hold_plant")
    for egress_index in range(expect_count):
        index = egress_index - fabric.LATENCY_SLOTS
        for output in range(8):
            if index < 0:
                expect_words.extend([0] * 64)
                modes.append(MODE_PRE)
                view_words.append(0)
                continue
            # an output in a transmit test mode is checked at its pins
            if transmit_state(transmit_tests, output, index) != TAKEN:
                expect_words.extend([0] * 64)
                modes.append(MODE_NONE)
                view_words.append(0)
                continue
            outcomes = []
            given = {}
            group, bits = 0, None
            if held:
                reaching = [number for number, (first, last, _) in enumerate(reaches) if first <= index <= last]
                if len(reaching) == 1 and reaches[reaching[0]][2] is not None:
                    group, bits = reaching[0] + 1, reaches[reaching[0]][2]

            def offer(results, data_only=False, number=None):
                result = results[0][index]
                if result is None or result.slot is None:
                    return
                egress = result.outputs[output]
                if egress.link is None and data_only:
                    return
                if bits is not None:
                    key = str(egress.symbols())
                    given[key] = given.get(key, 0) | (every_view if number is None else bits[number])
                if all(egress.symbols() != other.symbols() for other in outcomes):
                    outcomes.append(egress)

            for name, results in views.items():
                if name not in ("steady", "early"):
                    offer(results, number=numbered.index(name))
            # Around a disturbance a data cell may still leave, whole or cut short,
            # but only the one that the undisturbed element would send.
            if (any(index in outage_span(outage, "cut") for outage in outages)
                    or any(index in disturbance.loose for disturbance in disturbances)):
                offer(views["steady"], data_only=True)
            if any(index in outage_span(outage, "early") or index in outage_span(outage, "down")
                   for outage in outages):
                offer(views["early"], data_only=True)
            # A cell read before the loss may still be cut short by K30.7.
            steady = views["steady"][0][index]
            steady = steady.outputs[output] if steady is not None and steady.slot is not None else None
            late = final[0][index]
            late = late.outputs[output] if late is not None and late.slot is not None else None
            fill = steady is not None and steady.link is not None and (
                any(index in outage_span(outage, "cut") and steady.link == outage["link"] for outage in outages)
                and (late is None or steady.symbols() != late.symbols())
                or any(index in disturbance.loose and output in disturbance.outputs and steady.link in disturbance.links
                       for disturbance in disturbances))
            in_window = any(output in window[0] and window[1] <= timing.output(egress_index) <= window[2]
                            for window in windows)
            if in_window:
                # the timer may already run again while no link is live
                for results, _, _ in views.values():
                    result = results[index]
                    if result is not None:
                        slot = result.slot if result.slot is not None else index % slots
                        idle = fabric.EgressCell(cell.Header(result.outputs[output].header.epoch,
                                                             (slot + fabric.LATENCY_SLOTS) % slots,
                                                             cell.TYPE_IDLE, 0), cell.ZERO_PAYLOAD)
                        if bits is not None:
                            given[str(idle.symbols())] = every_view
                        if all(idle.symbols() != other.symbols() for other in outcomes):
                            outcomes.append(idle)
            primary = late
            if primary is None and outcomes:
                primary = outcomes[0]
            if primary is None:
                expect_words.extend(cell.cell_words(cell.idle_cell(0, 0, unsync=True)))
                modes.append(MODE_PRE if egress_index < first_exact or in_window else MODE_CHOICE)
                view_words.append(0)
                continue
            others = [egress for egress in outcomes if egress.symbols() != primary.symbols()]
            if len(others) > 15:
                raise SystemExit("output %d index %d has %d outcomes" % (output, egress_index, len(others) + 1))
            expect_words.extend(cell.cell_words(primary.symbols()))
            if egress_index < first_exact and not others and not in_window:
                modes.append(MODE_PRE)
            elif not others and not fill and not in_window:
                modes.append(MODE_EXACT)
                data_cells += primary.link is not None
            else:
                choices += 1
                modes.append(((len(alternates) // 64) << 8) | (len(others) << 4)
                             | (MODE_CHOICE_FILL if fill else MODE_CHOICE))
                for egress in others:
                    alternates.extend(cell.cell_words(egress.symbols()))
                masks = [0] * (1 + len(others))
                if bits is not None:
                    masks = [given.get(str(egress.symbols()), every_view) for egress in [primary] + others]
                    if hold_plant == [output, egress_index] and len(masks) > 1:
                        # the masks of the first two outcomes exchanged, to show that the hold can fail
                        masks[0], masks[1] = masks[1], masks[0]
                    masks[0] |= group << 24
                view_words.append(masks[0])
                alternate_views.extend(masks[1:])
                continue
            view_words.append(0)

    # unsynchronized idle cells for every epoch and slot field
    unsync_base = len(alternates) // 64
    # the testbench holds as many alternates as output indices, and at least 2048
    if unsync_base + len(epochs) * slots > max(2048, expect_count, scenario.get("max_cells", 4096)):
        raise SystemExit("%d alternate cells, more than the testbench holds" % (unsync_base + len(epochs) * slots))
    for epoch in epochs:
        for slot in range(slots):
            alternates.extend(cell.cell_words(cell.idle_cell(epoch, slot, unsync=True)))

    # FILES
    def write(name, values, digits):
        with open(os.path.join(args.out, name), "w") as handle:
            for value in values:
                handle.write("%0*x\n" % (digits, value))

    for link in range(LINKS):
        for lane_index in range(2):
            write("stim_%02d.hex" % (2 * link + lane_index), stream.codes[link][lane_index], 3)
    write("expect.hex", expect_words, 4)
    write("mode.hex", modes, 8)
    write("alternate.hex", alternates or [0], 4)
    if len(view_words) != len(modes) or len(alternate_views) != unsync_base:
        raise SystemExit("view masks out of step with the expected cells")
    write("views.hex", view_words or [0], 8)
    write("altviews.hex", alternate_views or [0], 6)
    write("host.hex", [word for operation in host.operations for word in operation], 8)
    write("epochs.hex", epochs, 2)

    decode_table = []
    for rd_positive in (0, 1):
        for code in range(1024):
            decoded = code8b10b.decode(code, 1 if rd_positive else -1)
            decode_table.append((decoded.violation << 11) | (decoded.disparity_error << 10)
                                | ((decoded.rd > 0) << 9) | (bool(decoded.is_k) << 8) | decoded.byte)
    write("dec8b10b.hex", decode_table, 3)

    drift = links.get("drift_ps", 0)
    drift_period = links.get("drift_period_ns", 100000)
    eye_pair = None if diag.eye is None else 2 * diag.eye["link"] + diag.eye["lane"]
    pair_words = []
    for pair in range(16):
        # the pair with a model eye is sent without wander or jitter
        pair_words += [round(pair_delay[pair] * 1000), 0 if pair == eye_pair else drift, drift_period,
                       rng.randrange(drift_period)]
    # change records after the 16 pairs: link, first cell, lane-0 and lane-1 delay in ps
    records = sorted((lanes[0], link, lanes[1], lanes[2]) for link in changes for lanes in changes[link])
    if len(records) > MAX_DELAY_CHANGES:
        raise SystemExit("%d delay changes, the testbench holds %d" % (len(records), MAX_DELAY_CHANGES))
    pair_words.append(len(records))
    for first, link, lane0, lane1 in records:
        pair_words += [link, first, round(lane0 * 1000), round(lane1 * 1000)]
    # a link with a wander profile follows it in place of the drift
    for link in {point[0] for point in wander_points}:
        for lane_index in range(2):
            pair_words[4 * (2 * link + lane_index) + 1] = 0
    write("pairs.hex", pair_words, 8)
    if len(wander_points) > MAX_WANDER_POINTS:
        raise SystemExit("%d wander points, the testbench holds %d" % (len(wander_points), MAX_WANDER_POINTS))
    for link, when, _ in wander_points:
        for disturbance in disturbances:
            rejoined = timing.cycle(disturbance.rejoin[-1] * slots, 0) if disturbance.rejoin else 0
            if link in disturbance.links and when < rejoined:
                raise SystemExit("the wander of link %d starts at %d ns, before its last rejoin candidate" % (link, when))
        if when > stream_start_ns + (total - 2) * SLOT_NS:
            raise SystemExit("the wander of link %d runs past the stream, to %d ns" % (link, when))
    write("wander.hex", [len(wander_points)] + [word & 0xFFFFFFFF for point in wander_points for word in point], 8)
    source_words = []
    for pair in range(16):
        segments = diag.segments[pair]
        if len(segments) > 10:
            raise SystemExit("input pair %d has %d source segments, the testbench holds 10" % (pair, len(segments)))
        words = [0 if pair == eye_pair else 0xFFFFFFFF, len(segments)]
        if str(pair // 2) in links.get("link_jitter_ps", {}) and pair != eye_pair:
            words[0] = links["link_jitter_ps"][str(pair // 2)]
        for segment in segments:
            words += list(segment)
        source_words += words + [0] * (32 - len(words))
    write("sources.hex", source_words, 8)
    write("pins.hex", [word for entry in diag.pins for word in entry] or [0], 8)
    write("lanes.hex", [word & 0xFFFFFFFF for entry in diag.lane_checks for word in entry] or [0], 8)
    write("fields.hex", diag.fields or [0], 8)
    write("taps.hex", [word for entry in diag.watches for word in entry] or [0], 8)
    eye = diag.eye
    write("eye.hex", [0xFFFFFFFF] if eye is None
          else [eye_pair, eye["first"], eye["last"], round(eye.get("period_ns", 256) * 1000), diag.tap_step], 8)
    write("burst.hex", calendar.burst_file(), 8)

    # line windows, quiet checks and loss checks, times in ns
    window_words = []
    for mask, first_ns, last_ns, flags in windows:
        window_words += [sum(1 << output for output in mask), round(first_ns), round(last_ns), flags]
    write("windows.hex", window_words or [0], 8)
    restarts = restart_windows(events)
    parity = {None: 0, "odd": 1, "even": 2}[scenario.get("acquisition_move")]
    write("boundary.hex", [parity, len(restarts)] + [word for window in restarts for word in window], 8)
    quiet_words = []
    for event in events:
        for mask, first_ns, last_ns in event.get("quiet", []):
            quiet_words += [sum(1 << output for output in mask), round(first_ns), round(last_ns)]
    write("quiet.hex", quiet_words or [0], 8)
    loss_words = []
    for stop in stops:
        if not stop["fed"]:
            continue
        # symbols where the first fill must begin, which shows the cycle the loss landed in,
        # or "none" when the first event must be an idle cell with no fill before it
        fill = stop.get("fill_from", [2, 7] if stop.get("after_decision") else [0, 0])
        loss_words += [sum(1 << output for output in stop["fed"]), round(stop["time_ns"]), stop.get("bound_ns", SLOT_NS),
                       1 << 16 if fill == "none" else fill[0] | (fill[1] << 8)]
    write("loss.hex", loss_words or [0], 8)
    write("short.hex", [len(short_words) // 4] + short_words, 8)
    write("runts.hex", [len(runts)] + [word & 0xFFFFFFFF for move in runts for word in move], 8)
    write("kept.hex", [len(kept)] + [word for update in kept
                                     for word in (round(update["reset_ns"][0]), round(update["reset_ns"][1]),
                                                  sum(1 << output for output in update["outputs"]))], 8)
    if len(landings) > MAX_LANDINGS:
        raise SystemExit("%d landings, the testbench holds %d" % (len(landings), MAX_LANDINGS))
    write("landings.hex", [len(landings)] + [word & 0xFFFFFFFF for landing in landings for word in landing], 8)
    # bound of the output phase step over a restart, in ps, by default the
    # specification's (Latency)
    write("restart.hex", [round(scenario.get("restart_step_ns", RESTART_STEP_NS) * 1000)], 8)

    # the inputs go static at the end of the stream, which would raise a link alarm
    alarm_end = min(stream_start_ns + (total - 2) * SLOT_NS, max(stream_start_ns + (check_last + 1) * SLOT_NS,
                                                                 host.time_ns))
    alarm_words = [word for check in alarms.checks(alarm_end)
                   for word in (check[0], check[1], int(check[2]), round(check[3]), round(check[4]))]
    write("alarms.hex", alarm_words or [0], 8)
    write("aims.hex", [word for aim in aims for word in aim] or [0], 8)
    capture_words = write_capture_expectations(captures, stream, timing, host, events)
    write("capture.hex", capture_words or [0], 8)
    write("host.hex", [word for operation in host.operations for word in operation], 8)

    # the testbench finds block n at word 1 + 32768 n, whatever the calendar size
    write("preload.hex", [len(preloads)] + [entry for block in preloads
                                            for entry in block + [0] * (32768 - len(block))], 4)
    write("refstops.hex", [word for event in events if "ref_loss" in event
                           for word in (round(event["time_ns"]), round(event["ref_loss"]))] or [0], 8)
    config = [
        total,                                   # 0 stimulus cells per link
        expect_count,                            # 1 expected output indices
        first_exact,                             # 2 first exactly checked index
        check_last & 0xFFFFFFFF,                 # 3 last checked index, -1 without cell traffic
        stream_start_ns * 1000,                  # 4 T0, ps
        round(min(start_delay) * 1000),          # 5 earliest lane-0 delay, ps
        round(max(start_delay) * 1000),          # 6 latest lane-0 delay, ps
        slot_bits,                               # 7
        unsync_base,                             # 8 first unsynchronized idle alternate
        slots,                                   # 9 unsynchronized idle alternates per epoch
        scenario.get("mgmt_period_ps", 40001),   # 10
        scenario.get("ref_phase_ps", 3100),      # 11
        scenario.get("mgmt_phase_ps", 17300),    # 12
        scenario.get("latency_tolerance_ps", 12000),  # 13
        len(host.operations),                    # 14
        drift,                                   # 15 drift amplitude, ps
        links.get("jitter_ps", 0),               # 16 edge jitter peak, ps
        scenario["seed"],                        # 17
        round(timing.done(acquiring) * 1000) if acquiring is not None else 0xFFFFFFFF,  # 18 index reference
        sum("ref_loss" in event for event in events),  # 19 reference outages
        board_release,                           # 20 board reset release, ns, 0 for 1000
        len(windows),                            # 21
        len(quiet_words) // 3,                   # 22
        len(loss_words) // 4,                    # 23
        tolerance[0] & 0xFFFFFFFF,               # 24 latency above 6 slots, lowest, ps
        tolerance[1] & 0xFFFFFFFF,               # 25 and highest
        scenario.get("restart_phase_ps", 9000),  # 26 phase move allowed after a restart, ps
        len(epochs),                             # 27
        len(alarm_words) // 5,                   # 28 alarm pin checks
        len(aims),                               # 29 aimed accesses
        len(capture_words),                      # 30
        0xFFFFFFFF if output_phase is None else output_phase & 0xFFFFFFFF,  # 31 stated latency above 6 slots, ps
        len(diag.pins),                          # 32 pin checks
        len(diag.lane_checks),                   # 33 lane checks
        len(diag.watches),                       # 34 tap watches
        len(diag.fields),                        # 35 field check words
        diag.tap_step,                           # 36 TAP_STEP of the build
        0 if traffic else math.ceil(host.time_ns * 1.02),  # 37 host end without cell traffic, ns
    ]
    write("config.hex", config, 8)

    # model counter prediction, between the clear and the read of each counter
    if "_counters" in scenario:
        write_counter_expectations(scenario["_counters"], stream, final, timing, host, slots)
        write("host.hex", [word for operation in host.operations for word in operation], 8)

    # model pair counter prediction, from the last clear to each read
    if pairs["reads"]:
        lines = write_pair_expectations(pairs, views, outages, disturbances, timing, stops_of_clock, host,
                                        stream.total, slots, kept, pending)
        with open(os.path.join(args.out, "pairs.txt"), "w") as handle:
            handle.writelines(lines)
        write("host.hex", [word for operation in host.operations for word in operation], 8)

    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write("slots per wrap %d, stream %d cells, exact from output index %d to %d\n"
                     % (slots, total, first_exact, check_last))
        if acquiring is not None:
            handle.write("acquiring link %d\n" % acquiring)
        for number, flip in enumerate(flips):
            handle.write("flip %d: epoch 0x%02x, page %s, %d writes, host %d to %d ns, stamped from wrap %d,"
                         " commit at wrap %d\n" % (number, flip["epoch"], flip["page"], len(flip["writes"]),
                                                   flip["host_ns"][0], flip["host_ns"][1], flip["wrap"],
                                                   flip["commit_wrap"]))
        for event in events:
            handle.write("%s at %.0f ns\n" % (event.get("reset", "reference loss"), event["time_ns"]))
        for update in kept:
            handle.write("clk_dec reset from %.0f to %.0f ns keeps the update of decision %d (outputs %s),"
                         " written after the release from %.0f to %.0f ns\n"
                         % (update["reset_ns"][0], update["reset_ns"][1], update["index"],
                            ",".join(str(output) for output in update["outputs"]), update["written_ns"][0],
                            update["written_ns"][1]))
        for pair, when, steps in runts:
            handle.write("input pair %d stepped %+d taps with no MOVE pulse at %d ns\n" % (pair, steps, when))
        for stop in stops:
            handle.write("link %d static from %.0f ns (cell %d, lane symbol %d)" % (
                stop["link"], stop["time_ns"], stop["index"], stop["symbol"]))
            if stop["read"] is not None and "cycle" in stop:
                handle.write(", loss aimed at cycle %d of read %d" % (stop["cycle"], stop["read"]))
            handle.write("\n")
        for disturbance in disturbances:
            if disturbance.rejoin:
                handle.write("%s: effect at reads %s, rejoin at wraps %s\n"
                             % (disturbance.kind, disturbance.effect, disturbance.rejoin))
        handle.write("in-bound errors injected: %d, beyond the bound: %d, data cells expected: %d,"
                     " cells with a choice: %d, model views: %d\n"
                     % (len(stream.injected), len(stream.beyond), data_cells, choices, len(views)))
        handle.write("pair delays (ns): %s\n" % " ".join("%.3f" % value for value in pair_delay))
        for line in calendar.summary():
            handle.write(line + "\n")
    print(open(os.path.join(args.out, "summary.txt")).read(), end="")


# EVENTS

def host_domain_reset(host, event, add_operation):
    """Hold one domain in reset, release it and access the port at once."""
    bit, _ = DOMAINS[event["reset"]]
    start = event["time_ns"] - WRITE_RISE_NS - BUS_NS
    access = event.get("access", [])
    before = event.get("before", [])
    for operation in before:
        add_operation(operation)
    host.at(start, "the %s reset" % event["reset"])
    if event["reset"] == "soft":
        host.add(OP_WRITE, REG_DOMAIN_RST, bit, argument=event.get("gap_ns", CS_GAP_NS))
        event["release_ns"] = event["time_ns"]
    else:
        host.add(OP_WRITE, REG_DOMAIN_RST, bit)
        for operation in event.get("during", []):
            add_operation(operation)
        release = event["time_ns"] + event["hold_ns"]
        host.at(release - WRITE_RISE_NS - BUS_NS, "the %s release" % event["reset"])
        host.add(OP_WRITE, REG_DOMAIN_RST, 0, argument=event.get("gap_ns", CS_GAP_NS))
        event["release_ns"] = release
    for operation in access:
        add_operation(operation)


def host_reads_through_outage(host, event):
    """Registers of every kind are read before, during and after the reference outage."""
    host.at(event["time_ns"] - 2 * READ_NS, "the reads through the reference outage")
    number = 0
    while host.time_ns < event["release_ns"] + event.get("read_after_ns", 20000):
        host.add(*OUTAGE_READS[number % len(OUTAGE_READS)])
        number += 1


# ID must always read back, STATUS must always answer, and the others may be
# refused with the error value while their domain is in reset.
OUTAGE_READS = [
    (OP_READ, REG_ID, ID_VALUE, 0xFFFFFFFF),
    (OP_READ, REG_STATUS, 0, 0),
    (OP_READ_ANY, COUNTER_BASE, 0, 0),
    (OP_READ_ANY, REG_TIMER, 0, 0),
    (OP_READ_ANY, REG_FLIP, 0, 0),
]


def operation_of(description):
    """Host operation from a scenario's [name, address, data, mask, argument] list."""
    names = {"read": OP_READ, "read_any": OP_READ_ANY, "refused": OP_READ_REFUSED, "write": OP_WRITE,
             "write_checked": OP_WRITE_CHECKED, "show": OP_SHOW, "timer": OP_TIMER, "read_after": OP_READ_AFTER,
             "once": OP_ONCE, "tap_word": OP_TAP_WORD}
    name, *rest = description
    values = [int(value, 0) if isinstance(value, str) else value for value in rest]
    return (names[name], *values)


def disturbance_of(event, timing, slots, earliest_ns=0.0):
    """What a reset or reference outage does to the model and which checks it needs."""
    start = event["time_ns"]
    release = event["release_ns"]
    kind = event.get("reset", "ref")
    if kind == "soft":
        return Disturbance("soft", [], [10 ** 9], [], range(0))
    if kind == "board":
        # The outputs are not checked after a board reset, and their lines
        # may stop, restart and carry any cell to the end of the run.
        effect = timing.reads_after(start, DECIDE_CYCLE - 1)
        return Disturbance("board", range(LINKS), effect, [], range(0), outputs=range(8),
                           window=(list(range(8)), start, 4.0e9, WINDOW_UNSYNC | WINDOW_LINE))
    _, domain_links = DOMAINS.get(kind, DOMAINS["sym"])
    outputs = list(domain_links) if kind in ("left", "right") else list(range(8))
    if kind == "dec":
        # live links leave at once, entries in the ring and cells decoded
        # during the reset are gone, links rejoin at the first slot 0 whose
        # cell is decoded after the release
        effect = timing.reads_after(start, DECIDE_CYCLE - 1)
        dead = set()
        for link in range(LINKS):
            for index in range(effect[0], effect[-1] + 4 * slots):
                if timing.event(link, index) < release + DEC_KEEP_NS:
                    dead.add((link, index))
        decoded = [math.ceil((release + DEC_KEEP_NS - timing.event(link, 0)) / SLOT_NS) for link in range(LINKS)]
        rejoin = sorted({math.ceil(index / slots) for index in range(min(decoded) - 1, max(decoded) + 2)})
        loose = range(effect[0] - 1, effect[-1] + 1)
        return Disturbance("dec", range(LINKS), effect, rejoin, loose, dead=dead, outputs=range(8))
    effect = timing.reads_after(start, DECIDE_CYCLE - 1)
    if kind == "inputs":
        # each link is lost 915 ns after its input stops on its next cell boundary
        effect = indices_between(timing, start + LOSS_NS, start + LOSS_NS + SLOT_NS, DECIDE_CYCLE - 1)
    # the links train once their inputs are back as well
    back = max(release, event.get("returns_ns", release))
    # A stale arrival offset costs up to two slots more: the late link's
    # first counted event drops the timer and the next one takes it again.
    stale = 2 * SLOT_NS if event.get("stale_offset") else 0
    rejoin = rejoin_wraps(back + RETRAIN_MIN_NS, back + RETRAIN_MAX_NS + stale, timing, slots)
    loose = range(effect[0] - fabric.LATENCY_SLOTS - 2, effect[-1] + 1)
    skip = None
    if kind in ("sym", "ref"):
        skip = max(1, math.ceil((release - start) / SLOT_NS))
    first_output = timing.output(effect[0] - 2 + fabric.LATENCY_SLOTS) + earliest_ns
    flags = WINDOW_UNSYNC | WINDOW_LINE | (WINDOW_RESTART if kind in ("left", "right") else WINDOW_REACQUIRE)
    if event.get("stale_offset"):
        # The timer may run from a stale offset until the late link drops it,
        # and the outputs then carry cells at another phase. Nothing is judged
        # until the latest wrap that the rule allows, and every cell after it
        # is checked exactly.
        flags |= WINDOW_IGNORE | WINDOW_REFERENCE | WINDOW_REACQUIRE
    window = (outputs, first_output, timing.output(rejoin[-1] * slots + fabric.LATENCY_SLOTS) - SLOT_NS / 2, flags)
    if kind in ("left", "right"):
        # the other side's outputs see only the loss of these links
        window = (outputs, window[1], window[2], window[3])
    # the pads hold low until the host releases the domain or the reference returns
    quiet_end = start + event["ref_loss"] if kind == "ref" else release - 200
    event["quiet"] = [(outputs, start + SLOT_NS, quiet_end)] if quiet_end - start > SLOT_NS + 400 else []
    return Disturbance(kind, domain_links, effect, rejoin, loose, dead=event.get("dead", ()), skip=skip,
                       outputs=cut_outputs(kind, outputs), window=window)


def restart_windows(events):
    """Output mask, first and last ns of every transmitter restart, where an output lane may frame again."""
    windows = []
    for event in events:
        kind = event.get("reset", "ref")
        if kind not in ("board", "ref", "sym", "left", "right"):
            continue
        outputs = DOMAINS[kind][1] if kind in ("left", "right") else range(8)
        windows.append((sum(1 << output for output in outputs), round(event["time_ns"] - RESTART_LEAD_NS),
                        round(event["release_ns"] + RESTART_TAIL_NS)))
    return windows


def cell_from(timing, link, time_ns):
    """First cell of a link that starts on both lanes at or after time_ns."""
    index = max(0, math.floor((time_ns - timing.start) / SLOT_NS) - 3)
    while min(timing.arrival(link, index, lane_index) for lane_index in range(2)) < time_ns:
        index += 1
    return index


def place_stop(stop, timing, slots, first_wrap):
    """Stop a link's input so that its loss lands on a chosen cycle of a read slot."""
    link = stop["link"]
    earlier_lane = min(timing.delay(link, 0, stop.get("cell", 0)), timing.delay(link, 1, stop.get("cell", 0)))
    if "cell" in stop:
        # static from the first symbol of a cell, so that no cut cell reaches the decoder
        index, symbol = (first_wrap + stop["wrap"]) * slots + stop["cell"], 0
        loss = timing.start + index * SLOT_NS + earlier_lane + LOSS_NS
        read = timing.reads_after(loss, 0)[0]
    else:
        read = (first_wrap + stop["wrap"]) * slots + stop["slot"]
        target = timing.cycle(read, stop["cycle"]) - LOSS_NS
        # the delay in force for the cell that the stop cuts
        for _ in range(2):
            position = (target - timing.start - earlier_lane) / SYMBOL_NS
            index, symbol = divmod(round(position), LANE_SYMBOLS)
            earlier_lane = min(timing.delay(link, 0, index), timing.delay(link, 1, index))
    placed = dict(stop)
    placed.update(index=index, symbol=symbol, read=read,
                  time_ns=timing.start + index * SLOT_NS + earlier_lane + symbol * SYMBOL_NS,
                  cells=stop.get("cells", 3), fed=stop["fed"])
    return placed


def disturbance_of_stop(stop, timing, slots):
    loss = stop["time_ns"] + LOSS_NS
    effect = timing.reads_after(loss, DECIDE_CYCLE - 1)
    end = stop["time_ns"] + (stop["cells"] + stop.get("violation_cells", 0) + 1) * SLOT_NS
    retrain = stop.get("rejoin_ns", [RETRAIN_MIN_NS, RETRAIN_MAX_NS])
    rejoin = rejoin_wraps(end + retrain[0], end + retrain[1], timing, slots)
    loose = range(effect[0] - fabric.LATENCY_SLOTS - 2, effect[-1] + 1)
    return Disturbance("stop", [stop["link"]], effect, rejoin, loose, outputs=cut_outputs("stop", stop["fed"]))


def cut_outputs(kind, outputs):
    """Outputs on which a cell of the disturbed links may go out cut short.

    A stop or a link domain reset cuts the cell in flight on every output
    that carries one of those links, also on the other side's outputs and
    on outputs that a stop's fill check does not name.
    """
    return range(8) if kind in ("stop", "left", "right") else outputs


# SHORT RECEIVE TEST MODES
# A receive test mode of a few clk_sym cycles is in force from cycle 0 of a
# read, and the link's input stops so that its loss lands in a chosen cycle
# of the same read. No host write is that short, so the bench forces the
# link's request into the core from cycle SHORT_FORCE_CYCLE of the read
# before, lets it go once the mode has been in force for the stated cycles,
# and confirms from the core's inputs both the cycles in force and the cycle
# of the loss. The cell on the wire ends with cycle 11, and a loss in cycle c
# after the mode fills it from symbol 118 + c, so cycle 9 is the last that
# shows.
SHORT_FORCE_CYCLE = 64
SHORT_FILL_SYMBOL = 118
SHORT_LAST_CUT = 9


def place_short(short, timing, slots, first_wrap):
    """The stop that ends a short test mode, with the symbols where its fill must begin."""
    cycles, at = short["cycles"], short["loss_cycle"]
    if not 1 <= cycles <= 100 or not 1 <= at <= 100:
        raise SystemExit("a short test mode of %d cycles with its loss in cycle %d" % (cycles, at))
    stop = place_stop(dict(short, cycle=at), timing, slots, first_wrap)
    cut = cycles <= at <= SHORT_LAST_CUT
    # a planted copy may tell the fill check another outcome
    stop["fill_from"] = short.get("fill_from", [SHORT_FILL_SYMBOL + at, SHORT_FILL_SYMBOL + at + 1] if cut else "none")
    stop["short"] = dict(cycles=cycles, cut=cut)
    return stop


def disturbance_of_short(stop, timing, slots):
    """A short test mode and its loss, each in the cycle that the bench confirms.

    A loss after the mode that cuts the cell on the wire is told to the model
    as a plain loss in the read, which also takes the link out of live as the
    mode did. A loss inside the mode is passed with the mode and cuts nothing,
    and a loss from cycle 10 on reaches the next read, in which the link has no
    cell on the wire.
    """
    read, at = stop["read"], stop["cycle"]
    cut = stop["short"]["cut"]
    end = stop["time_ns"] + (stop["cells"] + 1) * SLOT_NS
    rejoin = rejoin_wraps(end + RETRAIN_MIN_NS, end + RETRAIN_MAX_NS, timing, slots)
    loose = range(read - 1, read) if cut else range(0)
    disturbance = Disturbance("short", [stop["link"]], [read], rejoin, loose, outputs=stop["fed"])
    disturbance.short = (read, read if at <= SHORT_LAST_CUT else read + 1, not cut)
    return disturbance


def captured(rx):
    return rx is not None and (not rx.fec_ok or rx.nerr > 0)


def capture_history(link, stream, timing, events, read_ns):
    """Captures of a link since the last board reset before read_ns, as (cell index, complete).

    A clk_dec reset takes effect from 100 ns before to 300 ns after its aim.
    The capture that it cuts is counted but never completed, and no cell is
    captured from then until DEC_KEEP_NS after the release.
    """
    boards = [event for event in events if event.get("reset") == "board" and event["time_ns"] < read_ns]
    resets = [event for event in events if event.get("reset") == "dec" and event["time_ns"] < read_ns]
    history = []
    for index in range(stream.total):
        done = timing.event(link, index)
        if done >= read_ns:
            break
        if not captured(stream.received[link][index]):
            continue
        if boards and done < boards[-1]["release_ns"] + RETRAIN_MAX_NS:
            if done > boards[-1]["time_ns"] - CAPTURE_MARGIN_NS:
                raise SystemExit("capture of link %d cell %d lies too near the board reset" % (link, index))
            continue
        first = done - SUMMARY_LEAD_NS
        complete = True
        lost = False
        for reset in resets:
            early, late = reset["time_ns"] - 100 - CAPTURE_MARGIN_NS, reset["time_ns"] + 300 + CAPTURE_MARGIN_NS
            kept = reset["release_ns"] + DEC_KEEP_NS
            if done < early or done > kept + CAPTURE_MARGIN_NS:
                continue
            if first < early and done > late:
                complete = False
            elif first > late and done < kept - CAPTURE_MARGIN_NS:
                lost = True
            else:
                raise SystemExit("capture of link %d cell %d lies too near the clk_dec reset at %.0f ns"
                                 % (link, index, reset["time_ns"]))
        if not lost:
            history.append((index, complete))
    return history


def procedure_block(capture, stream, timing, events, host):
    """Expectations of one capture procedure: the model's capture, or none when a reset cut it."""
    link = capture["link"]
    history = capture_history(link, stream, timing, events, capture["read_ns"])
    sequence = len(history) - capture["back"]
    if sequence < 0:
        raise SystemExit("capture procedure: link %d has only %d captures" % (link, len(history)))
    index, complete = history[sequence]
    name, address, _, _, back = host.operations[capture["operation"]]
    host.operations[capture["operation"]] = (name, address, len(history), capture["number"], back)
    if not complete:
        print("capture procedure: link %d capture %d (cell %d) cut, step 2 must stop" % (link, sequence, index))
        return [0] * 128
    rx = stream.received[link][index]
    raw = rx.raw
    corrected = rs.decode(raw).corrected if rx.fec_ok else raw
    meta = ((sequence & 0xFFFF) | ((rx.nerr if rx.fec_ok else 0) << 16) | (rx.fec_ok << 20) | (rx.hdr_ok << 21)
            | (rx.comma_miss << 22) | (min(rx.violations, 127) << 23))
    sent = stream.sent.get((link, index), raw)
    chosen = [word for word in range(63) if raw[2 * word:2 * word + 2] != sent[2 * word:2 * word + 2]]
    chosen = (chosen + [word for word in (0, 1, 62) if word not in chosen])[:PROCEDURE_WORDS]
    block = [1 + len(chosen), 63, meta]
    for word in chosen:
        value = raw[2 * word] | (raw[2 * word + 1] << 8)
        pattern = (raw[2 * word] ^ corrected[2 * word]) | ((raw[2 * word + 1] ^ corrected[2 * word + 1]) << 8)
        block += [word, value | (pattern << 16)]
    print("capture procedure: link %d capture %d (cell %d), meta %08x, words %s" % (link, sequence, index, meta,
                                                                                  [63] + chosen))
    return block + [0] * (128 - len(block))


def write_capture_expectations(captures, stream, timing, host, events):
    """Expected capture count and words of every capture read.

    Each block holds the number of words, then pairs of word index and value,
    word 63 first as the host procedure reads it.
    """
    words = []
    for number, capture in enumerate(captures):
        link = capture["link"]
        if capture.get("procedure"):
            words += procedure_block(dict(capture, number=number), stream, timing, events, host)
            continue
        cells = [index for index in range(stream.total) if captured(stream.received[link][index])
                 and timing.event(link, index) < capture["read_ns"]]
        sequence = capture["sequence"] if "sequence" in capture else len(cells) - capture["back"]
        if not 0 <= sequence < len(cells):
            raise SystemExit("capture read %d: link %d has only %d captures" % (number, link, len(cells)))
        rx = stream.received[link][cells[sequence]]
        raw = rx.raw
        corrected = rs.decode(raw).corrected if rx.fec_ok else raw
        values = []
        for word in range(63):
            value = raw[2 * word] | (raw[2 * word + 1] << 8)
            pattern = (raw[2 * word] ^ corrected[2 * word]) | ((raw[2 * word + 1] ^ corrected[2 * word + 1]) << 8)
            values.append(value | (pattern << 16))
        meta = ((sequence & 0xFFFF) | ((rx.nerr if rx.fec_ok else 0) << 16) | (rx.fec_ok << 20) | (rx.hdr_ok << 21)
                | (rx.comma_miss << 22) | (min(rx.violations, 127) << 23))
        if "sequence" in capture:
            name, address, _, mask, argument = host.operations[capture["operation"]]
            host.operations[capture["operation"]] = (name, address, meta, mask, argument)
            print("capture word 63 read %d: link %d capture %d (cell %d), meta %08x"
                  % (number, link, sequence, cells[sequence], meta))
            words += [0] * 128
            continue
        sent = stream.sent.get((link, cells[sequence]), raw)
        # word 63, then the words with a damaged byte, then the header and the last words
        chosen = [word for word in range(63) if raw[2 * word:2 * word + 2] != sent[2 * word:2 * word + 2]]
        for word in [0, 1, 2, 61, 62] + list(range(3, 61)):
            if len(chosen) >= CAPTURE_WORDS - 1:
                break
            if word not in chosen:
                chosen.append(word)
        chosen = chosen[:CAPTURE_WORDS - 1]
        words.append(1 + len(chosen))
        # a planted bit shows that the capture comparison can fail
        meta ^= capture.get("plant_meta", 0)
        words += [63, meta]
        for word in chosen:
            words += [word, values[word]]
        words += [0] * (128 - len(words) % 128 if len(words) % 128 else 0)
        name, address, _, _, back = host.operations[capture["operation"]]
        host.operations[capture["operation"]] = (name, address, len(cells), number, back)
        print("capture read %d: link %d capture %d (cell %d), meta %08x, words %s"
              % (number, link, sequence, cells[sequence], meta, [63] + chosen))
    return words


def write_counter_expectations(plan, stream, final, timing, host, slots):
    """Fill in the counter reads with the model's counts and the slack of the clear."""
    results = final[0]
    tolerance = plan.get("slack", 1)
    operation = plan["read_from"]
    for number, link in enumerate(plan["links"]):
        clear_ns = plan["clear_ns"][number]
        for index in plan["indices"]:
            read_ns = plan["read_ns"] + (operation - plan["read_from"]) * READ_NS + READ_RISE_NS
            low, high = counter_range(link, index, clear_ns, read_ns, stream, results, timing, slots, tolerance)
            name, address, _, _, _ = host.operations[operation]
            # a planted offset shows that the counter reads can fail
            shift = plan.get("plant", {}).get(str(index), 0)
            host.operations[operation] = (name, address, low + shift, high + shift, index)
            operation += 1


def counter_range(link, index, clear_ns, read_ns, stream, results, timing, slots, tolerance):
    """Lowest and highest value of one counter when the clear and the read may each miss one update."""
    per_cell = []
    per_slot = []
    for position in range(stream.total):
        rx = stream.received[link][position]
        model = counters.Counters()
        if rx is not None:
            model.cell(link, rx)
        per_cell.append((timing.event(link, position) - SUMMARY_LEAD_NS, model.values[link][index]))
        result = results[position]
        model = counters.Counters()
        if result is not None and result.slot is not None:
            model.slot(result)
        per_slot.append((timing.cycle(position, 13), model.values[link][index]))
    events = per_cell if index < 8 else per_slot
    # host reads are served in steps 20 to 23 only, so a read may see events up to PAIR_READ_NS after it
    late = max(tolerance * SLOT_NS, PAIR_READ_NS[1])
    inside = [value for when, value in events if clear_ns < when < read_ns]
    edges = [value for when, value in events if abs(when - clear_ns) < tolerance * SLOT_NS
             or read_ns - tolerance * SLOT_NS < when < read_ns + late]
    total = sum(inside)
    uncertain = sum(edges)
    return max(0, total - uncertain), total + uncertain



# PAIR COUNTERS

# A pair update waits in its pending register from the strobe that completes
# it to step 19 of the sweep. An update pending when clk_dec enters reset is
# kept and written by the first sweep after the release, which starts once
# the write permission has crossed into clk_dec and reaches step 19 within
# 38 clk_dec cycles. KEPT_WRITE_NS bounds that from the release.
KEPT_WRITE_NS = 2000


def kept_update(event, timing):
    """The decision whose update a clk_dec reset keeps, placed between two strobes.

    The reset takes effect from 100 ns before to 300 ns after its aim, as in
    clock_stops. It must lie clear of the strobes on both sides, so that the
    decision completed by the strobe before it is counted for sure and the
    one held is dropped for sure, with no range for either.
    """
    first, last = event["time_ns"] - 100, event["time_ns"] + 300
    strobe = math.floor((first - timing.cycle(0, STROBE_CYCLE)) / SLOT_NS)
    while timing.span(strobe + 1, STROBE_CYCLE)[1] < first:
        strobe += 1
    while timing.span(strobe, STROBE_CYCLE)[1] >= first:
        strobe -= 1
    if timing.span(strobe + 1, STROBE_CYCLE)[0] <= last:
        raise SystemExit("the clk_dec reset at %.0f ns may meet the strobe of read %d" % (event["time_ns"], strobe + 1))
    outputs = sorted(parse_slots(event["kept"].get("outputs", "0-7"), 8))
    release = event["release_ns"]
    return dict(index=strobe - 1, outputs=outputs, reset_ns=(first, last),
                written_ns=(release - 100, release + 300 + KEPT_WRITE_NS))


def pending_update(event, timing):
    """The update that a clk_dec reset not aimed at the sweep may find pending.

    The sweep phase is not known to the generator, so the update of the last
    strobe before the reset may be written at once or kept and written after
    the release. Its write lies anywhere from that strobe to KEPT_WRITE_NS
    after the release, and only reads outside that stretch count it exactly.
    """
    first = event["time_ns"] - 100
    strobe = math.floor((first - timing.cycle(0, STROBE_CYCLE)) / SLOT_NS)
    while timing.span(strobe + 1, STROBE_CYCLE)[1] < first:
        strobe += 1
    while timing.span(strobe, STROBE_CYCLE)[1] >= first:
        strobe -= 1
    return dict(index=strobe - 1, written_ns=(timing.span(strobe, STROBE_CYCLE)[0],
                                              event["release_ns"] + 300 + KEPT_WRITE_NS))


def clock_stops(events, dec_drop=True):
    """Resets that stop the slot strobes and drop the held decisions.

    Each is (earliest start, latest start, earliest end, latest end) in ns. A
    host reset takes effect within a few clk_mgmt cycles of the write, and a
    reference loss between 235 and 520 ns after the last reference edge. A
    restart after a reference or board reset is only estimated, but no link is
    live for 30 us after it. Without dec_drop a host clk_dec reset is left
    out, as if it kept the held decisions, to show that the reads can fail.
    """
    stops = []
    for event in events:
        kind = event.get("reset", "ref")
        start, end = event["time_ns"], event["release_ns"]
        if kind == "dec" and not dec_drop:
            continue
        if kind in ("dec", "sym"):
            stops.append((start - 100, start + 300, end - 100, end + 300))
        elif kind in ("ref", "board"):
            stops.append((start, start + REF_ALARM_ANY_NS[1], end - 2000, end + 3000))
    return stops


def unsync_flags(stream, timing, stops):
    """Each link's unsynchronized idle flag at the gather cycle of every read.

    The flag follows the cell events, so a link that completes its cells
    early has already taken the cell of the next read or the one after when
    a read is decided. Returns the flags and the (read, link) pairs whose
    flag may change at that gather cycle.
    """
    total = stream.total
    flags = [[False] * LINKS for _ in range(total)]
    uncertain = set()
    for link in range(LINKS):
        changes = [(start, False) for start, _, _, _ in stops]
        for index in range(total):
            rx = stream.received[link][index]
            if rx is None or not rx.hdr_ok:
                continue
            if rx.header.type == cell.TYPE_IDLE_UNSYNC:
                value = True
            elif rx.header.type in (cell.TYPE_DATA, cell.TYPE_IDLE):
                value = False
            else:
                continue
            when = timing.event(link, index)
            if any(start <= when <= end for start, _, _, end in stops):
                continue
            changes.append((when, value))
        changes.sort()
        times = [when for when, _ in changes]

        def flag_at(when):
            position = bisect.bisect_left(times, when)
            return changes[position - 1][1] if position else False

        margin = UNSYNC_MARGIN_NS[0] if link == timing.acquiring else UNSYNC_MARGIN_NS[1]
        for index in range(total):
            gather = timing.cycle(index, 8)
            flags[index][link] = flag_at(gather)
            if flag_at(gather - margin) != flag_at(gather + margin):
                uncertain.add((index, link))
    return flags, uncertain


def strobe_state(index, timing, stops):
    """Whether the update of decision index, made at the strobe of the next read, is taken."""
    first = timing.span(index, STROBE_CYCLE)
    second = timing.span(index + 1, STROBE_CYCLE)
    state = TAKEN
    for start_low, start_high, end_low, end_high in stops:
        if second[1] < start_low or first[0] > end_high:
            continue
        if start_high < second[0] and end_low > first[1]:
            return LOST
        state = MAYBE
    return state


def pair_candidates(views, outages, timing, total):
    """The update of every decision in each view of the model, by output.

    The views that resolve every disturbance are used, and with an outage
    also the early view, in which the link rejoins at the first wrap it can,
    while the others hold it back to the wrap that the scenario names. Around
    an outage both take the link as lost eight cells early, so there a decision
    on the lost link is taken from the undisturbed view while its cell has
    surely ended before the loss, and none once its match cycle lies after
    it. In between it is (ANY, link), which may count as a cell or a discard.
    """
    names = [name for name in views if name not in ("steady", "early")] + (["early"] if outages else [])
    candidates = [dict() for _ in range(8)]
    for number, name in enumerate(names):
        results = views[name][0]
        for index in range(total - 1):
            now, after = results[index], results[index + 1]
            if now is None or after is None or now.slot is None:
                continue
            for output in range(8):
                update = counters.pair_update(now.out_codes[output], now.ports[output], after.fill[output])
                if update is not None:
                    candidates[output].setdefault(index, [None] * len(names))[number] = update
    steady = views["steady"][0]
    for outage in outages:
        link = outage["link"]
        loss = timing.arrival(link, outage["from"]) + LOSS_NS
        # from the decision before the views' early loss, which they mark as cut
        for index in range(outage_span(outage, "early").start - 1, outage_span(outage, "early").stop):
            result, after = steady[index], steady[index + 1]
            if result is None or result.slot is None or after is None:
                continue
            first, last = timing.span(index, DECIDE_CYCLE)
            for output in range(8):
                if (result.ports[output] != link
                        or result.out_codes[output] not in (fabric.OUT_DATA, fabric.OUT_MISSING)):
                    continue
                if last + SLOT_NS + 100 < loss:
                    update = counters.pair_update(result.out_codes[output], link, after.fill[output])
                    candidates[output][index] = [update] * len(names)
                elif first > loss:
                    candidates[output].pop(index, None)
                else:
                    candidates[output][index] = (ANY, link)
    return candidates, len(names)


def pair_groups(disturbances, outages, slots):
    """Stretches of reads that each disturbance can change, merged where they meet.

    The views resolve every disturbance with the same candidate, but the
    disturbances of a run are far apart, so each may resolve differently.
    The count of each stretch therefore ranges over the views on its own.
    """
    spans = []
    for disturbance in disturbances:
        if disturbance.kind in ("soft", "window", "board"):
            continue
        first = min(disturbance.effect) - fabric.LATENCY_SLOTS - 2
        last = (max(disturbance.rejoin) + 1) * slots if disturbance.rejoin else max(disturbance.effect) + 2
        spans.append([first, last])
    for outage in outages:
        spans.append([outage_span(outage, "early").start - 2, (outage["rejoin_wrap"] + 1) * slots])
    merged = []
    for span in sorted(spans):
        if merged and span[0] <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], span[1])
        else:
            merged.append(span)
    return merged


def write_pair_expectations(plan, views, outages, disturbances, timing, stops, host, total, slots, kept=(),
                            pending=()):
    """Fill in every pair read with the lowest and highest count the model allows.

    A decision counts for sure when its strobes are taken and its strobe lies
    after the last clear's window and before the read's, and it may count
    when its strobes may be taken and its strobe may lie between the two.
    Within each disturbance's stretch the count ranges over the views, and
    elsewhere every view makes the same updates. An update that a clk_dec
    reset keeps is placed at its write after the release instead of its
    strobe, and it must count exactly in every view. An update that a clk_dec
    reset may find pending counts for sure only once it is surely written.
    """
    candidates, views_used = pair_candidates(views, outages, timing, total)
    groups = pair_groups(disturbances, outages, slots)
    written = {}
    for update in kept:
        for output in update["outputs"]:
            updates = candidates[output].get(update["index"])
            if updates is None or updates[0] == ANY or any(other != updates[0] for other in updates):
                raise SystemExit("output %d has no single pair update for decision %d, which the clk_dec reset"
                                 " is aimed to keep" % (output, update["index"]))
            if strobe_state(update["index"], timing, stops) != TAKEN:
                raise SystemExit("the update of decision %d is not surely taken before the clk_dec reset"
                                 % update["index"])
        for output in range(8):
            written[(output, update["index"])] = update["written_ns"]
    for update in pending:
        for output in range(8):
            written.setdefault((output, update["index"]), update["written_ns"])
    timed = []
    for output in range(8):
        entries = []
        for index, updates in sorted(candidates[output].items()):
            state = strobe_state(index, timing, stops)
            if state == LOST:
                continue
            group = next((number for number, (first, last) in enumerate(groups) if first <= index <= last), None)
            if (output, index) in written:
                group = None
            entries.append((written.get((output, index), timing.span(index + 1, STROBE_CYCLE)), state, updates,
                            group))
        timed.append(entries)
    clears = [[(float("-inf"), float("-inf"), float("-inf"))] for _ in range(8)]
    for output, clear_ns, low_ns, high_ns in plan["clears"]:
        clears[output].append((clear_ns, low_ns, high_ns))
    widest = 0
    exact = 0
    lines = []
    for read in plan["reads"]:
        output, match = read["output"], (read["kind"], read["link"])
        read_ns = read["read_ns"]
        _, clear_low, clear_high = max(clear for clear in clears[output] if clear[0] < read_ns)
        low = high = 0
        stretch_low = {}
        stretch_high = {}
        near = []
        for (first, last), state, updates, group in timed[output]:
            if last <= clear_low or first >= read_ns + PAIR_READ_NS[1]:
                continue
            if updates[0] == ANY:
                if updates[1] == match[1]:
                    high += 1
                continue
            if last > read_ns + PAIR_READ_NS[0] and match in updates:
                near.append("%+.0f" % (first + STROBE_MARGIN_NS - read_ns))
            sure = state == TAKEN and first > clear_high and last < read_ns + PAIR_READ_NS[0]
            counted = [update == match for update in updates]
            if group is None or all(flag == counted[0] for flag in counted):
                high += any(counted)
                low += all(counted) and sure
                continue
            view_low = stretch_low.setdefault(group, [0] * views_used)
            view_high = stretch_high.setdefault(group, [0] * views_used)
            for number, flag in enumerate(counted):
                view_high[number] += flag
                view_low[number] += flag and sure
        low += sum(min(values) for values in stretch_low.values())
        high += sum(max(values) for values in stretch_high.values())
        name, address, _, _, _ = host.operations[read["operation"]]
        host.operations[read["operation"]] = (name, address, low + read["shift"], high + read["shift"], 0)
        widest = max(widest, high - low)
        exact += low == high
        lines.append("%06x read %.0f ns, %d to %d, strobes near the read at %s ns\n"
                     % (address, read_ns, low, high, " ".join(near) or "none"))
    print("pair reads: %d, %d of them exact, widest range %d" % (len(plan["reads"]), exact, widest))
    return lines


if __name__ == "__main__":
    main()
