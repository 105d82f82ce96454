#!/usr/bin/env python3
import argparse
import json
import math
import os
import random
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from cellfabric import cell, code8b10b, fabric, inject, lane, receive  # noqa: E402

LINKS = 8
SLOT_NS = 1280
LANE_SYMBOLS = 64

# QSPI timing, shared with the testbench
HOST_START_NS = 20000
SCLK_HALF_NS = 167
CS_GAP_NS = 250
WRITE_NS = SCLK_HALF_NS + 16 * 2 * SCLK_HALF_NS + CS_GAP_NS
READ_NS = SCLK_HALF_NS + 26 * 2 * SCLK_HALF_NS + CS_GAP_NS

# register map, word addresses
REG_ID = 0x000000
REG_STATUS = 0x000002
REG_FLIP = 0x000010
REG_LINK_BASE = 0x000020
REG_OFFSET_BASE = 0x000030
SHADOW_BASE = 0x100000
ID_VALUE = 0x4354444D

STATUS_READY = 0x00000007      # ref and both locks good, no domain in reset (under 0x7F)
STATUS_RUNNING = 0xFFFF0080    # every link framed and live, timer acquired
STATUS_ARMED = 0x00000100

# host operations
OP_WRITE, OP_READ, OP_POLL, OP_DEADLINE, OP_WRITE_CHECKED, OP_END, OP_SHOW = 1, 2, 3, 4, 5, 6, 7

# checking modes
MODE_EXACT, MODE_PRE, MODE_IDLE_ALLOWED, MODE_FILL_ALLOWED = 1, 2, 3, 4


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
    if slot not in page["enabled"]:
        return 0
    index = slot * 8 + output
    if index % 23 == page.get("disable_phase", 5):
        return 0
    link = (output * (1 + slot % 3) + slot + page["shift"]) % LINKS
    source = source_of(link)
    if index % 29 == page.get("mismatch_phase", 11):
        source ^= 0x800
    return fabric.make_entry(link, source)


# STIMULUS

class Stream:
    """Cells, line errors and the receiver's view of every link."""

    def __init__(self, scenario, slots, total):
        self.slots = slots
        self.total = total
        self.codes = [[[] for _ in range(2)] for _ in range(LINKS)]
        self.received = [[None] * total for _ in range(LINKS)]
        self.injected = []
        self.rng = random.Random(scenario["seed"])
        self.epochs = [[0] * total for _ in range(LINKS)]
        self.damage = {}

    def stamp_epochs(self, flips):
        for flip in flips:
            for link in range(LINKS):
                start = flip["wrap"] * self.slots
                if link == flip.get("lagging_link"):
                    start += self.slots
                for index in range(start, self.total):
                    self.epochs[link][index] = flip["epoch"]

    def add_damage(self, link, index, kind, **details):
        self.damage.setdefault((link, index), []).append(dict(kind=kind, **details))

    def build(self):
        for link in range(LINKS):
            encoders = [lane.LaneEncoder(), lane.LaneEncoder()]
            decoders = [lane.LaneDecoder(), lane.LaneDecoder()]
            for index in range(self.total):
                header = cell.Header(epoch=self.epochs[link][index], slot=index % self.slots,
                                     type=cell.TYPE_DATA, source=source_of(link))
                payload = bytes(self.rng.randrange(256) for _ in range(cell.PAYLOAD_BYTES))
                lanes = [encoder.encode(symbols)
                         for encoder, symbols in zip(encoders, lane.stripe(cell.build_cell(header, payload)))]
                for damage in self.damage.get((link, index), []):
                    lanes = self.apply(lanes, damage)
                for lane_index in range(2):
                    self.codes[link][lane_index].extend(lanes[lane_index])
                decoded = [decoder.decode(codes) for decoder, codes in zip(decoders, lanes)]
                self.received[link][index] = receive.receive_cell(*decoded)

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
        elif kind == "uncorrectable":
            indices = self.rng.sample(range(1, LANE_SYMBOLS), 7)
            for lane_index in range(2):
                lanes[lane_index] = inject.code_errors(lanes[lane_index], indices, self.rng)
        return lanes


def plan_errors(stream, errors, first, last):
    """In-bound errors on a share of the cells between two stream indices."""
    rng = random.Random(errors["seed"])
    kinds = errors["kinds"]
    for index in range(first, last):
        for link in range(LINKS):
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


# REFERENCE MODEL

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


def run_model(stream, flips, outages, view):
    """Step the model over the stream. view picks how outages resolve.

    steady: the link is never declared lost. early: the loss takes effect on
    the first cell that it can reach and the link rejoins as soon as its
    cells are good again. late: the link stays down until the rejoin wrap.
    """
    model = fabric.Fabric(slots=stream.slots)
    results = []
    flip_number = 0
    pending = True
    for index in range(stream.total):
        if pending and flip_number < len(flips) and index >= 1:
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
        result = model.step(index % stream.slots, cells, framed=framed, lost=lost)
        results.append(result)
        if result.committed:
            flip = flips[flip_number]
            if index != flip["commit_wrap"] * stream.slots:
                raise SystemExit("model committed flip %d at cell %d, expected wrap %d"
                                 % (flip_number, index, flip["commit_wrap"]))
            flip_number += 1
            pending = True
    if flip_number != len(flips):
        raise SystemExit("model committed %d of %d flips" % (flip_number, len(flips)))
    return results


# HOST PROGRAM

class Host:
    """Operations for the testbench's QSPI host, with an estimate of when each one ends."""

    def __init__(self, start_ns):
        self.operations = []
        self.time_ns = start_ns

    def add(self, operation, address=0, data=0, mask=0, argument=0):
        self.operations.append((operation, address, data, mask, argument))
        if operation == OP_WRITE:
            self.time_ns += WRITE_NS
        elif operation in (OP_READ, OP_POLL):
            self.time_ns += READ_NS
        elif operation == OP_WRITE_CHECKED:
            self.time_ns += WRITE_NS + READ_NS

    def wait_until(self, time_ns):
        self.time_ns = max(self.time_ns, time_ns)


# MAIN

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

    # pair delays: link skew within 1.5 slots, lane skew within 4 lane symbols
    links = scenario["links"]
    pair_delay = []
    for link in range(LINKS):
        lane_skew = links["lane_skew_symbols"][link] * 20.0 + rng.uniform(-0.4, 0.4)
        lane_skew = max(-80.0, min(80.0, lane_skew))
        pair_delay.append(float(links["delay_ns"][link]) + rng.uniform(0.0, 1.9))
        pair_delay.append(pair_delay[-1] + lane_skew)
    earliest = min(pair_delay)
    pair_delay = [value - earliest + 1.0 for value in pair_delay]
    start_delay = [pair_delay[2 * link] for link in range(LINKS)]
    if max(start_delay) - min(start_delay) > 1.5 * SLOT_NS:
        raise SystemExit("link skew exceeds 1.5 slots")

    # host program and flip wraps
    pages = {name: dict(page, enabled=parse_slots(page["slots"], slots))
             for name, page in scenario["pages"].items()}
    flips = scenario["flips"]
    wrap_ns = slots * SLOT_NS
    stream_start_ns = scenario.get("stream_start_ns", 2000)
    host = Host(HOST_START_NS)
    host.add(OP_READ, REG_ID, ID_VALUE, 0xFFFFFFFF)
    host.add(OP_POLL, REG_STATUS, STATUS_READY, 0x7F)
    shadow = {}
    for number, flip in enumerate(flips):
        page = pages[flip["page"]]
        start_ns = host.time_ns
        writes = []
        for slot in range(slots):
            for output in range(8):
                value = calendar_entry(page, slot, output)
                if shadow.get((number % 2, slot, output), 0) != value:
                    writes.append((slot, output, value))
                    shadow[(number % 2, slot, output)] = value
        for slot, output, value in writes:
            host.add(OP_WRITE, SHADOW_BASE | (slot << 3) | output, value)
        host.add(OP_WRITE_CHECKED, REG_FLIP, 0x100 | flip["epoch"])
        ready_ns = host.time_ns - stream_start_ns
        if flip["wrap"] == "auto":
            flip["wrap"] = math.ceil((ready_ns + 4 * SLOT_NS) / wrap_ns)
        if flip["wrap"] * wrap_ns < ready_ns + 2 * SLOT_NS:
            raise SystemExit("flip %d at wrap %d comes before the host can arm it" % (number, flip["wrap"]))
        flip["writes"] = writes
        flip["host_ns"] = (start_ns, host.time_ns)
        flip["commit_wrap"] = flip["wrap"] + (1 if "lagging_link" in flip else 0)
        host.add(OP_DEADLINE, argument=flip["wrap"] * slots - 2)
        if number == 0:
            host.add(OP_POLL, REG_STATUS, STATUS_RUNNING, STATUS_RUNNING, flip["wrap"] * slots - 2)
        commit_index = flip["commit_wrap"] * slots
        host.add(OP_POLL, REG_STATUS, 0, STATUS_ARMED, commit_index + slots // 2)
        host.wait_until(stream_start_ns + (commit_index + fabric.LATENCY_SLOTS + 2) * SLOT_NS)
        # FLIP reads {requested page, active page, armed, shadow epoch, active epoch} from bit 18 down
        page = (number + 1) % 2
        host.add(OP_READ, REG_FLIP, (page << 18) | (page << 17) | flip["epoch"], 0x700FF)
    for link in range(LINKS):
        host.add(OP_SHOW, REG_LINK_BASE + link)
        host.add(OP_SHOW, REG_OFFSET_BASE + link)
    host.add(OP_END)
    first_wrap = flips[0]["wrap"]

    # outages are placed in wraps counted from the first flip
    outages = scenario.get("outages", [])
    for outage in outages:
        outage["slots"] = slots
        outage["from"] = (first_wrap + outage["wrap"]) * slots + outage["slot"]
        outage["rejoin_wrap"] = first_wrap + outage["wrap"] + outage["rejoin"]

    last_wrap = max([flips[-1]["commit_wrap"] + scenario.get("wraps_after", 2)]
                    + [outage["rejoin_wrap"] + 1 for outage in outages])
    check_last = last_wrap * slots
    # the stream runs on past the last checked cell, so that its end cannot cut it short
    total = check_last + 6

    # stimulus
    stream = Stream(scenario, slots, total)
    stream.stamp_epochs(flips)
    if "errors" in scenario:
        plan_errors(stream, scenario["errors"], first_wrap * slots - 2 * slots, check_last)
    for flip in flips:
        if "abstain_link" in flip:
            stream.add_damage(flip["abstain_link"], flip["commit_wrap"] * slots, "uncorrectable")
    for outage in outages:
        for index in outage_span(outage, "dead"):
            stream.add_damage(outage["link"], index, "dead")
    stream.build()
    for link, index, kind in stream.injected:
        rx = stream.received[link][index]
        if not (rx.fec_ok and rx.hdr_ok):
            raise SystemExit("in-bound %s on link %d cell %d is not corrected by the model" % (kind, link, index))
    for flip in flips:
        if "abstain_link" in flip:
            if stream.received[flip["abstain_link"]][flip["commit_wrap"] * slots].fec_ok:
                raise SystemExit("abstaining cell is correctable")

    # reference model, once for each way that an outage can resolve
    views = {"steady": run_model(stream, flips, outages, "steady"),
             "early": run_model(stream, flips, outages, "early"),
             "late": run_model(stream, flips, outages, "late")}

    # expected egress cells, output index n is stream index + 6
    first_exact = first_wrap * slots + fabric.LATENCY_SLOTS
    expect_count = check_last + 1
    expect_words = []
    modes = []
    alternates = []
    data_cells = 0
    windows = 0
    for egress_index in range(expect_count):
        index = egress_index - fabric.LATENCY_SLOTS
        for output in range(8):
            if index < 0:
                expect_words.extend([0] * 64)
                modes.append(MODE_PRE)
                continue
            outcomes = {name: results[index].outputs[output] for name, results in views.items()}
            late = outcomes["late"]
            if egress_index < first_exact:
                expect_words.extend(cell.cell_words(late.symbols()))
                modes.append(MODE_PRE)
                continue
            # Around an outage the cell may still be sent, cut short or replaced by idle.
            cut = outcomes["steady"] if any(index in outage_span(outage, "cut") for outage in outages) else None
            choices = [egress for egress in (cut, outcomes["early"]) if egress is not None]
            carried = next((egress for egress in choices if egress.link is not None and egress != late), None)
            if carried is None:
                expect_words.extend(cell.cell_words(late.symbols()))
                modes.append(MODE_EXACT)
                data_cells += late.link is not None
                continue
            windows += 1
            expect_words.extend(cell.cell_words(carried.symbols()))
            modes.append(((len(alternates) // 64) << 4) | (MODE_FILL_ALLOWED if carried is cut else MODE_IDLE_ALLOWED))
            alternates.extend(cell.cell_words(late.symbols()))

    unsync_base = len(alternates) // 64
    for slot in range(slots):
        alternates.extend(cell.cell_words(cell.idle_cell(0, slot, unsync=True)))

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
    write("host.hex", [word for operation in host.operations for word in operation], 8)

    decode_table = []
    for rd_positive in (0, 1):
        for code in range(1024):
            decoded = code8b10b.decode(code, 1 if rd_positive else -1)
            decode_table.append((decoded.violation << 11) | (decoded.disparity_error << 10)
                                | ((decoded.rd > 0) << 9) | (bool(decoded.is_k) << 8) | decoded.byte)
    write("dec8b10b.hex", decode_table, 3)

    drift = links.get("drift_ps", 0)
    drift_period = links.get("drift_period_ns", 100000)
    pair_words = []
    for pair in range(16):
        pair_words += [round(pair_delay[pair] * 1000), drift, drift_period, rng.randrange(drift_period)]
    write("pairs.hex", pair_words, 8)

    config = [
        total,                                   # 0 stimulus cells per link
        expect_count,                            # 1 expected output indices
        first_exact,                             # 2 first exactly checked index
        check_last,                              # 3 last checked index
        stream_start_ns * 1000,                  # 4 T0, ps
        round(min(start_delay) * 1000),          # 5 earliest lane-0 delay, ps
        round(max(start_delay) * 1000),          # 6 latest lane-0 delay, ps
        slot_bits,                               # 7
        unsync_base,                             # 8 first unsynchronized idle alternate
        slots,                                   # 9 unsynchronized idle alternates
        scenario.get("mgmt_period_ps", 40001),   # 10
        scenario.get("ref_phase_ps", 3100),      # 11
        scenario.get("mgmt_phase_ps", 17300),    # 12
        scenario.get("latency_tolerance_ps", 12000),  # 13
        len(host.operations),                    # 14
        drift,                                   # 15 drift amplitude, ps
        links.get("jitter_ps", 0),               # 16 edge jitter peak, ps
        scenario["seed"],                        # 17
    ]
    write("config.hex", config, 8)

    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write("slots per wrap %d, stream %d cells, exact from output index %d to %d\n"
                     % (slots, total, first_exact, check_last))
        for number, flip in enumerate(flips):
            handle.write("flip %d: epoch 0x%02x, page %s, %d writes, host %d to %d ns, stamped from wrap %d,"
                         " commit at wrap %d\n" % (number, flip["epoch"], flip["page"], len(flip["writes"]),
                                                   flip["host_ns"][0], flip["host_ns"][1], flip["wrap"],
                                                   flip["commit_wrap"]))
        handle.write("in-bound errors injected: %d, data cells expected: %d, cells in windows: %d\n"
                     % (len(stream.injected), data_cells, windows))
        handle.write("pair delays (ns): %s\n" % " ".join("%.3f" % value for value in pair_delay))
    print(open(os.path.join(args.out, "summary.txt")).read(), end="")


if __name__ == "__main__":
    main()
