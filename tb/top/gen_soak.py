#!/usr/bin/env python3
import argparse
import json
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_scenario as scenario  # noqa: E402
from gen_scenario import (BUS_NS, LINKS, LOSS_NS, READ_NS, READ_RISE_NS, RELEASE_NS, RESTART_NS,  # noqa: E402
                          RETRAIN_MAX_NS, SLOT_NS, TX_NS, WRITE_NS, WRITE_RISE_NS, calendar_edits, counters,
                          transfer_ns)

VERSION = 7
SLOT_BITS = 5
SLOTS = 1 << SLOT_BITS
WRAP_NS = SLOTS * SLOT_NS
CYCLES = SLOT_NS // 10
STREAM_START_NS = 2000
UNSYNC_CELLS = 96              # real cells held back until every link has trained
FIRST_WRAP = 6                 # absolute wrap of the first flip, "at" wraps count from it
MAX_CELLS = 8192
MAX_PRELOADS = 2               # pages that the testbench loads without QSPI, the first page included
MAX_SPREAD_NS = 1915           # lane-0 delays within 1.5 slots, less the generator's own 1.9 ns
HOST_MARGIN_NS = 6000          # room left before a placed host step
SETTLE_NS = RETRAIN_MAX_NS + 6000
DEC_CLEAR_NS = 600             # clk_dec release before the next slot-0 cell start of any link
COUNTER_CLEAR = 31
COUNTER_INDICES = list(range(19))

# ALARM bits
ALARM_REF, ALARM_LOCK, ALARM_LOSS, ALARM_PARITY, ALARM_UNCORRECTABLE, ALARM_COMMIT = (1 << bit for bit in range(6))

# crosses
KINDS = ["flip", "copy", "burst edit", "corrupt entry", "link loss (one)", "link loss (several)",
         "link loss (all)", "link return", "reference outage short", "reference outage long", "error inside",
         "error at bound", "error beyond", "header error", "code violation", "soft reset", "board reset",
         "DOMAIN_RST link", "DOMAIN_RST clk_sym", "DOMAIN_RST clk_dec", "counter clear", "pair clear",
         "pair clear after clk_dec release", "host read (pair)", "host read (counter)", "host read (capture)",
         "host read (lane window)", "host read (ALARM)", "host read (page)", "host read (first cycle)",
         "delay change"]
STATES = ["none", "flip armed", "copy running", "link training", "timer lost", "reset in force",
          "delay changed"]

# segment weights
SEGMENTS = [("flip plain", 3), ("flip edited", 4), ("loss one", 4), ("loss several", 2), ("loss all", 1),
            ("ref short", 2), ("ref long", 2), ("reset link", 2), ("reset sym", 2), ("reset dec", 2),
            ("soft", 2), ("errors", 3), ("reads", 2)]


class Soak:
    """One drawn program, kept as the scenario's program and lists plus the record of what was drawn."""

    def __init__(self, seed, length_us, attempt=0):
        self.seed = seed
        self.length_us = length_us
        self.rng = random.Random("soak %d %d" % (seed, attempt))
        self.program = []
        self.stops = []
        self.plants = []
        self.flips = []
        self.pages = {}
        self.record = []
        self.crosses = {}
        self.spans = []            # (first ns, last ns, state)
        self.alarm = None          # bits since the last ALARM clear: [sure, maybe]
        self.captures = [0] * LINKS
        self.capture_safe = [True] * LINKS
        self.last_plant_ns = [0.0] * LINKS
        self.epoch = 0
        self.epochs = set()
        self.pending_settle = 0
        self.changes = []
        self.windows = []
        self.preloads = 1
        self.links()
        self.calendar()

    # LINKS AND TIMING

    def links(self):
        rng = self.rng
        while True:
            delays = [rng.randrange(0, MAX_SPREAD_NS + 1) for _ in range(LINKS)]
            skews = [rng.randrange(-4, 5) for _ in range(LINKS)]
            if max(delays) - min(delays) > MAX_SPREAD_NS:
                continue
            earliest = min(min(delay, delay + 20 * skew) for delay, skew in zip(delays, skews))
            done = sorted((max(delay, delay + 20 * skew) - earliest + 1.0, link)
                          for link, (delay, skew) in enumerate(zip(delays, skews)))
            # the generator's own draws move each figure by up to 2.3 ns
            if done[1][0] - done[0][0] >= 45.0:
                break
        self.delays, self.skews = delays, skews
        self.acquiring = done[0][1]
        self.done = done[0][0]
        self.lane0 = [delay - earliest + 1.0 for delay in delays]
        self.offset = earliest - 1.0

    def time(self, wrap, slot=0, cycle=0):
        """Cycle of a read slot, wraps counted from the first flip, as Timing.at places it."""
        index = (FIRST_WRAP + wrap) * SLOTS + slot
        return STREAM_START_NS + (index + 6) * SLOT_NS + self.done - TX_NS - (11 - cycle) * 10

    def place(self, time_ns):
        """Read index and cycle of a time."""
        offset = time_ns - self.time(-FIRST_WRAP, 0, 0)
        index = math.floor(offset / SLOT_NS)
        return index, math.floor((offset - index * SLOT_NS) / 10)

    def at(self, index, cycle):
        wrap, slot = divmod(index, SLOTS)
        return {"wrap": wrap - FIRST_WRAP, "slot": slot, "cycle": cycle}

    def lands(self, time_ns, slack):
        index, cycle = self.place(time_ns)
        return {"read": index, "cycle": cycle, "slack": slack}

    def wrap_of(self, time_ns):
        """First relative wrap whose slot 0 starts after a time."""
        return math.ceil((time_ns - self.time(0)) / WRAP_NS)

    def index_after(self, time_ns, margin_ns=2000):
        index, _ = self.place(time_ns + margin_ns)
        return index + 1

    # CALENDAR

    def page(self, beyond=False):
        rng = self.rng
        outputs = list(range(8))
        for _ in range(rng.choice([0, 0, 1, 2])):
            outputs.remove(rng.choice(outputs))
        name = "p%d" % len(self.pages)
        page = {"slots": "all", "shift": rng.randrange(8), "outputs": ",".join(map(str, outputs)),
                "disable_phase": rng.randrange(23), "mismatch_phase": rng.randrange(29)}
        if beyond:
            page["beyond"] = True
        self.pages[name] = page
        return name

    def entries(self, name):
        page = dict(self.pages[name], enabled=scenario.parse_slots("all", SLOTS),
                    outputs=scenario.parse_slots(self.pages[name]["outputs"], 8), bad_source=set())
        return {(slot, output): scenario.calendar_entry(page, slot, output)
                for slot in range(SLOTS) for output in range(8)}

    def calendar(self):
        # page contents: short slots as written, longer slots as overrides of a default
        self.content = [{"low": {key: 0 for key in self.entries_zero()}, "high": {}, "beyond": False,
                         "corrupt": set()} for _ in range(2)]
        self.active = 0
        self.flip_written = {}

    @staticmethod
    def entries_zero():
        return [(slot, output) for slot in range(SLOTS) for output in range(8)]

    def entry(self, page, slot, output):
        content = self.content[page]
        if slot < SLOTS:
            return content["low"][(slot, output)]
        if (slot, output) in content["high"]:
            return content["high"][(slot, output)]
        return scenario.entry_of_beyond(slot, output) if content["beyond"] else 0

    def forwards(self, index, link, output):
        entry = self.entry(self.active, index % SLOTS, output)
        enable, port, source = calendar_fields(entry)
        return enable and port == link and source == scenario.source_of(link) and not self.ahead(index, link)

    def ahead(self, index, link):
        """Cell stamped with the armed epoch while a late link holds the commit back, so discarded."""
        for flip in self.flips:
            if "lagging_link" in flip and link != flip["lagging_link"] \
                    and flip["wrap"] * SLOTS <= index < (flip["wrap"] + flip["lag_wraps"]) * SLOTS:
                return True
        return False

    # HOST TIME

    def host_at(self, time_ns):
        if self.host_ns > time_ns - HOST_MARGIN_NS:
            raise Unplaceable("host busy until %.0f ns for %.0f ns" % (self.host_ns, time_ns))
        self.host_ns = time_ns

    # RECORD

    def states_at(self, time_ns):
        states = sorted({state for first, last, state in self.spans if first <= time_ns <= last})
        return states or ["none"]

    def note(self, kind, time_ns, slack, details=None, lands=True):
        index, cycle = self.place(time_ns)
        event = {"kind": kind, "at": self.at(index, cycle)}
        if lands:
            event["lands"] = self.lands(time_ns, slack)
        event["states"] = self.states_at(time_ns)
        if details:
            event.update(details)
        self.record.append(event)
        for state in event["states"]:
            key = "%s / %s" % (kind, state)
            self.crosses[key] = self.crosses.get(key, 0) + 1
        return event

    def alarm_add(self, sure=0, maybe=0):
        if self.alarm is not None:
            self.alarm[0] |= sure
            self.alarm[1] |= maybe

    # HOST READS

    def pair_read(self, time_ns=None, kind="host read (pair)"):
        output, which, link = self.rng.randrange(8), self.rng.randrange(2), self.rng.randrange(LINKS)
        when = self.host_ns if time_ns is None else time_ns
        self.note(kind, when + READ_RISE_NS, 0, {"output": output, "input": link,
                                                  "counter": "cells" if which == 0 else "discards"}, lands=False)
        return ["pair", output, which, link]

    def reads(self, quiet):
        """A few host reads at the host's time, of the kinds that the moment allows."""
        rng = self.rng
        steps = []
        for _ in range(rng.randrange(1, 4)):
            choice = rng.choice(["pair", "pair", "alarm", "capture", "lane", "page"] if quiet else ["pair", "alarm"])
            if choice == "pair":
                steps.append({"reads": [self.pair_read()]})
                self.host_ns += READ_NS
            elif choice == "alarm":
                steps += self.alarm_read()
            elif choice == "capture":
                links = [link for link in range(LINKS) if self.capture_safe[link] and self.captures[link]
                         and self.last_plant_ns[link] < self.host_ns - 12 * SLOT_NS]
                if not links:
                    continue
                link = rng.choice(links)
                back = rng.randrange(1, min(self.captures[link], 16) + 1)
                steps.append({"capture": {"link": link, "back": back}})
                self.note("host read (capture)", self.host_ns, 0, {"link": link, "back": back}, lands=False)
                self.host_ns += (2 + scenario.CAPTURE_WORDS) * READ_NS
            elif choice == "lane":
                link = rng.randrange(LINKS)
                steps.append({"tap_read": {"links": [link]}})
                self.note("host read (lane window)", self.host_ns, 0, {"link": link}, lands=False)
                self.host_ns += 4 * READ_NS
            elif choice == "page":
                first = rng.randrange(SLOTS - 3)
                steps.append({"cal": "read", "window": "page", "page": "active",
                              "slots": "%d-%d" % (first, first + rng.randrange(3))})
                self.note("host read (page)", self.host_ns, 0, {"slots": steps[-1]["slots"]}, lands=False)
                words = 8 * (int(steps[-1]["slots"].split("-")[1]) - first + 1)
                self.host_ns += transfer_ns(16 + 8 * words)
        return steps

    def alarm_read(self):
        """ALARM read against the bits of the events since the last clear, then a clear."""
        steps = []
        if self.alarm is not None:
            sure, maybe = self.alarm
            mask = 0x3F & ~(maybe & ~sure)
            steps.append({"reads": [["read", "0x000003", "0x%02x" % sure, "0x%02x" % mask]]})
            self.note("host read (ALARM)", self.host_ns, 0, {"expect": sure, "mask": mask}, lands=False)
            self.host_ns += READ_NS
        steps.append({"cal": "alarm_clear"})
        self.alarm = [0, self.open_alarm(self.host_ns)]
        self.host_ns += WRITE_NS
        return steps

    def open_alarm(self, time_ns):
        """Bits that a disturbance still under way may set after a clear."""
        maybe = 0
        for first, last, state in self.spans:
            if last + 2000 > time_ns:
                if state == "link training":
                    maybe |= ALARM_LOSS | ALARM_UNCORRECTABLE
                elif state in ("reset in force", "timer lost"):
                    maybe |= ALARM_REF | ALARM_LOCK | ALARM_LOSS | ALARM_UNCORRECTABLE
        return maybe

    # SEGMENTS

    def start(self, wrap):
        """First relative wrap from which a segment's timed steps fit after the host."""
        return max(wrap, self.wrap_of(self.host_ns + HOST_MARGIN_NS))

    def free_slot(self, wrap, first=0, last=SLOTS - 1):
        return wrap, self.rng.randrange(first, last + 1), self.rng.randrange(CYCLES)

    def settle(self, time_ns):
        return self.wrap_of(time_ns + SETTLE_NS) + 1

    def seg_flip(self, wrap, edited, final=False):
        rng = self.rng
        wrap = self.start(wrap)
        number = len(self.flips)
        shadow = 1 - self.active
        name = self.page()
        new = self.entries(name)
        steps = []
        lost = set()
        if edited:
            source = self.content[self.active]
            if not final and rng.random() < 0.5:
                # a corrupt word past the short calendar, which a copy carries and no cell reads
                slot, output, bit = rng.randrange(SLOTS, calendar_edits.CALENDAR_SLOTS), rng.randrange(8), \
                    rng.randrange(16)
                when = self.time(wrap, rng.randrange(SLOTS), 64)
                self.host_at(when)
                steps.append({"cal": "upset", "at": self.at(*self.place(when)), "page": "active", "slot": slot,
                              "output": output, "bit": bit})
                source["corrupt"].add((slot, output))
                self.note("corrupt entry", when, 1, {"slot": slot, "output": output, "bit": bit})
            copy_ns = self.host_ns
            if not final and rng.random() < 0.5:
                # copy started alone, with reads while it runs
                steps.append({"cal": "copy_start"})
                self.host_ns += 12000
                start_ns = self.host_ns
                self.host_ns += WRITE_NS + READ_NS
                end_ns = start_ns + WRITE_RISE_NS + 400 + calendar_edits.COPY_CYCLES * scenario.MGMT_PERIOD_NS
                self.note("copy", start_ns + WRITE_RISE_NS, 20)
                self.spans.append((start_ns, end_ns, "copy running"))
                if not source["corrupt"]:
                    # COPY_FIRST changes when the copy passes a corrupt word
                    steps.append({"cal": "registers"})
                    self.host_ns += 2 * READ_NS
                steps.append({"reads": [self.pair_read()]})
                self.host_ns += READ_NS
                if rng.random() < 0.5 and self.alarm is not None:
                    steps += self.alarm_read()
                steps.append({"cal": "copy_wait"})
                self.host_ns = max(self.host_ns, end_ns + scenario.COPY_MARGIN_NS) + transfer_ns(26) + 2 * READ_NS
            else:
                steps.append({"cal": "copy"})
                start_ns = self.host_ns
                model_ns = calendar_edits.port_time_us("copy") * 1000.0 * scenario.SCALE
                polls = round((model_ns - transfer_ns(16)) / transfer_ns(26))
                self.host_ns += transfer_ns(16) + polls * transfer_ns(26)
                end_ns = start_ns + WRITE_RISE_NS + 400 + calendar_edits.COPY_CYCLES * scenario.MGMT_PERIOD_NS
                self.note("copy", start_ns + WRITE_RISE_NS, 20)
                self.spans.append((start_ns, end_ns, "copy running"))
            if not final and rng.random() < 0.4:
                index = self.index_after(start_ns, 20000) + rng.randrange(40)
                link = rng.randrange(LINKS)
                cycle = rng.randrange(CYCLES)
                if not self.training(index, cycle):
                    lost.add(link)
                    stop_settle = self.stop([link], index, cycle, "link loss (one)")
                    self.pending_settle = max(self.pending_settle, stop_settle)
            self.content[shadow] = {"low": dict(source["low"]), "high": dict(source["high"]),
                                    "beyond": source["beyond"], "corrupt": set(source["corrupt"])}
            target = self.content[shadow]
            # entries that the page changes, spread over the whole calendar
            count = rng.randrange(4, 25)
            chosen = []
            used = set()
            while len(chosen) < count:
                slot = rng.randrange(SLOTS) if rng.random() < 0.6 else rng.randrange(calendar_edits.CALENDAR_SLOTS)
                output = rng.randrange(8)
                if slot in used or (slot, output) in target["corrupt"] or (slot, output ^ 1) in target["corrupt"]:
                    continue
                value = new[(slot, output)] if slot < SLOTS else 0
                if value == self.entry(shadow, slot, output):
                    continue
                used.add(slot)
                chosen.append([slot, output, "packed" if len(chosen) % 2 else "shadow"])
                if slot < SLOTS:
                    target["low"][(slot, output)] = value
                else:
                    target["high"][(slot, output)] = value
            chosen.sort()
            steps.append({"cal": "edit", "page": name, "keep_partner": True, "entries": chosen})
            self.note("burst edit", self.host_ns + WRITE_RISE_NS, 20, {"entries": len(chosen)})
            self.host_ns += len(chosen) * transfer_ns(16) + READ_NS
            writes = 0
            page = {"page": "edited", "edited": True}
        else:
            self.preloads += 1
            slots = sorted(rng.sample(range(SLOTS), 2))
            target = self.content[shadow]
            old = self.flip_written.get(number % 2, {key: 0 for key in self.entries_zero()})
            writes = sum(old[(slot, output)] != new[(slot, output)] for slot in slots for output in range(8))
            target["low"] = dict(new)
            page = {"page": name, "host_slots": ",".join(map(str, slots))}
        self.flip_written[number % 2] = {key: self.entry(shadow, *key) for key in self.entries_zero()}

        # the arm at an exact time, so that its end can be stated
        arm_wrap = self.wrap_of(self.host_ns + 3 * HOST_MARGIN_NS)
        arm_ns = self.time(arm_wrap - 1, rng.randrange(SLOTS), rng.randrange(CYCLES))
        if arm_ns < self.host_ns + HOST_MARGIN_NS:
            arm_ns += WRAP_NS
        self.host_at(arm_ns)
        steps.append({"wait": self.at(*self.place(arm_ns))})
        self.host_ns += writes * WRITE_NS
        arm_end = self.host_ns + WRITE_RISE_NS
        self.host_ns += WRITE_NS + (0 if edited else READ_NS)
        flip_wrap = math.ceil((self.host_ns - STREAM_START_NS + 3 * SLOT_NS) / WRAP_NS) + rng.randrange(2)
        epoch = self.next_epoch()
        flip = dict(page, epoch=epoch, wrap=flip_wrap)
        lagging = None
        if not final and rng.random() < 0.4:
            lagging = rng.choice([link for link in range(LINKS) if link not in lost])
            flip.update(lagging_link=lagging, lag_wraps=rng.randrange(1, 3))
        commit_wrap = flip_wrap + flip.get("lag_wraps", 0)
        self.flips.append(flip)
        steps.append({"flip": number, "lands": self.lands(arm_end, 20)})
        commit_ns = self.time(commit_wrap - FIRST_WRAP)
        self.note("flip", arm_end, 20, {"number": number, "epoch": epoch, "edited": edited, "lagging_link": lagging,
                                        "commit_wrap": commit_wrap - FIRST_WRAP})
        self.spans.append((arm_end, commit_ns, "flip armed"))
        settle_ns = max(commit_ns, self.pending_settle)
        self.pending_settle = 0
        if not final:
            # while armed: a read, and sometimes a loss of a link that votes
            if rng.random() < 0.6:
                steps.append({"reads": [self.pair_read()]})
                self.host_ns += READ_NS
            first = self.index_after(arm_end)
            last = commit_wrap * SLOTS - 3
            if rng.random() < 0.5 and last - first > 4:
                link = rng.choice([link for link in range(LINKS) if link != lagging])
                index = rng.randrange(first, last)
                cycle = rng.randrange(CYCLES)
                if index % SLOTS < 2 or index % SLOTS > SLOTS - 3:
                    index += 4
                if index < last and not self.training(index, cycle):
                    settle_ns = max(settle_ns, self.stop([link], index, cycle, "link loss (one)"))
        steps.append({"commit": number})
        # the poll sees the commit up to one read late, and FLIP is read after it
        self.host_ns = max(self.host_ns, STREAM_START_NS + (commit_wrap * SLOTS + 8) * SLOT_NS) + 3 * READ_NS
        self.alarm_add(ALARM_COMMIT)
        self.active = shadow
        self.program += steps
        return max(self.wrap_of(self.host_ns), self.wrap_of(settle_ns) + 1)

    def next_epoch(self):
        while True:
            epoch = self.rng.randrange(1, 256)
            if epoch != self.epoch and epoch not in self.epochs:
                self.epoch = epoch
                self.epochs.add(epoch)
                return epoch

    def training(self, index, cycle):
        """A stop here may find its link still training from an earlier event, and the
        testbench cannot tell whether the stop starts its sweep again."""
        when = self.time(index // SLOTS - FIRST_WRAP, index % SLOTS, cycle)
        return any(first <= when <= last for first, last, state in self.spans
                   if state in ("link training", "reset in force"))

    def stop(self, links, index, cycle, kind, cells=None):
        """Links static so that their loss lands in one cycle of a read, and the wrap by which they are live."""
        # at least two cells, so that the input stays static for the 35 lane symbols of a loss
        cells = cells or self.rng.randrange(2, 5)
        when = self.time(index // SLOTS - FIRST_WRAP, index % SLOTS, cycle)
        at = self.at(index, cycle)
        for link in links:
            fed = [output for output in range(8) if self.forwards(index - 1, link, output)
                   and self.forwards(index, link, output)]
            self.stops.append(dict(link=link, wrap=at["wrap"], slot=at["slot"], cycle=cycle, cells=cells, fed=fed,
                                   at=at, lands=self.lands(when, 4)))
            self.capture_safe[link] = False
        end = when - LOSS_NS + (cells + 1) * SLOT_NS
        self.note(kind, when, 4, {"links": links, "cells": cells})
        self.note("link return", end + scenario.RETRAIN_MIN_NS, 0, {"links": links}, lands=False)
        self.spans.append((when, end + RETRAIN_MAX_NS, "link training"))
        if len(links) == LINKS:
            self.spans.append((when, end + RETRAIN_MAX_NS, "timer lost"))
        self.alarm_add(ALARM_LOSS, ALARM_UNCORRECTABLE)
        return end + RETRAIN_MAX_NS

    def seg_loss(self, wrap, count):
        rng = self.rng
        wrap = self.start(wrap)
        links = sorted(rng.sample(range(LINKS), count))
        kind = {1: "link loss (one)", LINKS: "link loss (all)"}.get(count, "link loss (several)")
        index = (FIRST_WRAP + wrap + 1) * SLOTS + rng.randrange(SLOTS)
        cycle = rng.randrange(CYCLES)
        change = count == 1 and links[0] != self.acquiring and rng.random() < 0.5
        last_ns = self.stop(links, index, cycle, kind, 4 if change else None)
        if count == LINKS:
            # With no link live the timer drops at the next wrap and is taken
            # again only when a link has trained, so every output may send
            # unsynchronized idle cells until the latest rejoin.
            self.windows.append({"outputs": "0-7", "from": index + 4,
                                 "to": (self.wrap_of(last_ns) + FIRST_WRAP + 1) * SLOTS + 6, "flags": 11})
        if change:
            self.delay_change(links[0], index, cycle)
        when = self.time(index // SLOTS - FIRST_WRAP, index % SLOTS, 0)
        # reads while the links train, and a pair clear
        self.host_at(when + 8000)
        self.program.append({"wait": self.at(*self.place(self.host_ns))})
        self.program += self.reads(quiet=False)
        if count == LINKS:
            # Without a live link the chip has no timer, so a clear in that
            # stretch has no read slot to land in and waits for the rejoin.
            self.host_ns = max(self.host_ns, last_ns)
        if rng.random() < 0.4:
            self.program.append(self.pair_clear())
        if rng.random() < 0.4:
            self.program += self.counter_clear()
        return self.wrap_of(last_ns) + 2

    def delay_change(self, link, index, cycle):
        """A new lane-0 delay for the cells after the middle of the stop, within 1.5 slots of every link."""
        others = [self.lane0[other] for other in range(LINKS) if other != link]
        low, high = max(1.0, max(others) - MAX_SPREAD_NS + 5), min(others) + MAX_SPREAD_NS - 5
        delay = self.rng.randrange(math.ceil(low), math.floor(high) + 1)
        # the stop cuts the cell that is in the ring when the loss lands
        target = self.time(index // SLOTS - FIRST_WRAP, index % SLOTS, cycle) - LOSS_NS
        earlier = min(self.lane0[link], self.lane0[link] + 20 * self.skews[link])
        first = math.floor((target - STREAM_START_NS - earlier) / SLOT_NS) + 2
        # the generator takes the new delay in the frame of the drawn figures
        self.changes.append({"link": link, "from_cell": first, "delay_ns": round(delay + self.offset)})
        self.lane0[link] = float(delay)
        when = STREAM_START_NS + first * SLOT_NS + delay
        self.note("delay change", target, 0, {"link": link, "from_cell": first, "delay_ns": delay}, lands=False)
        self.spans.append((when, float("inf"), "delay changed"))

    def exact(self):
        """The host's next transfer at an exact time, stated against the timer."""
        when = self.host_ns + HOST_MARGIN_NS
        self.host_at(when)
        return self.place(when)

    def timed(self, time_ns):
        """A clear stated against the timer, which must be running."""
        if "timer lost" in self.states_at(time_ns):
            raise Unplaceable("clear at %.0f ns while the timer may be lost" % time_ns)

    def pair_clear(self, kind="pair clear", outputs=None):
        outputs = outputs or sorted(self.rng.sample(range(8), self.rng.randrange(1, 4)))
        index, cycle = self.exact()
        rise = self.time(index // SLOTS - FIRST_WRAP, index % SLOTS, cycle) + WRITE_RISE_NS
        self.timed(rise)
        self.note(kind, rise, 20, {"outputs": outputs})
        self.host_ns += len(outputs) * WRITE_NS
        return {"pair_clear": {"outputs": ",".join(map(str, outputs)), "at": self.at(index, cycle)},
                "lands": self.lands(rise, 20)}

    def counter_clear(self, links=None):
        links = links or [self.rng.randrange(LINKS)]
        index, cycle = self.exact()
        rise = self.time(index // SLOTS - FIRST_WRAP, index % SLOTS, cycle) + WRITE_RISE_NS
        self.timed(rise)
        self.note("counter clear", rise, 20, {"links": links})
        self.host_ns += len(links) * WRITE_NS
        return [{"wait": self.at(index, cycle)},
                {"counters": {"links": links, "indices": COUNTER_INDICES}, "lands": self.lands(rise, 20)}]

    def seg_ref(self, wrap, long):
        rng = self.rng
        wrap = self.start(wrap) + 1
        when = self.time(*self.free_slot(wrap))
        outage = rng.randrange(3000, 40001) if long else rng.randrange(600, 1201)
        self.host_at(when - 3 * READ_NS)
        back = when + outage
        release = back + RESTART_NS
        kind = "reference outage long" if long else "reference outage short"
        self.note(kind, when, 4, {"outage_ns": outage})
        self.spans += [(when, release, "reset in force"), (when, release + 2000, "timer lost")]
        self.spans.append((release, release + RETRAIN_MAX_NS, "link training"))
        variant = rng.choice(["aim", "reads", "plain"]) if long else "plain"
        if variant == "aim":
            domain = rng.choice(["dec", "left", "right", "sym_seen"])
            if domain == "sym_seen":
                first = rng.randrange(SLOTS - 2)
                access = {"cal": "read", "window": "page", "page": "active", "slots": "%d" % first}
                step = {"cal": "ref_loss", "at": self.at(*self.place(when)), "outage_ns": outage,
                        "aim": {"cycles": [1, 1], "access": access}}
                self.host_ns = back + RELEASE_NS["sym"] + transfer_ns(16 + 8 * 8)
            else:
                access = {"dec": None, "left": ["read", "0x000021", "0x0", "0x1ffff"],
                          "right": ["read", "0x000002", "0x67", "0xffff00e7"]}[domain]
                if access is None:
                    access = self.pair_read(back + RELEASE_NS["dec"])
                step = {"ref_loss": outage, "at": self.at(*self.place(when)),
                        "aim": {"domain": domain, "cycles": [1, 1], "access": access}}
                self.host_ns = back + RELEASE_NS[domain] + READ_NS
            self.note("host read (first cycle)", back + RELEASE_NS["sym" if domain == "sym_seen" else domain], 0,
                      {"domain": domain}, lands=False)
        elif variant == "reads":
            step = {"ref_loss": outage, "at": self.at(*self.place(when)), "reads": True}
            self.host_ns = release + 20000 + READ_NS
        else:
            step = {"cal": "ref_loss", "at": self.at(*self.place(when)), "outage_ns": outage}
            self.host_ns = release + 2000
        # the timer sits up to 25 ns off its centre, and placing takes it at the centre
        step["lands"] = self.lands(when, 4)
        self.program.append(step)
        self.alarm_add(ALARM_REF | ALARM_LOCK, ALARM_LOSS | ALARM_UNCORRECTABLE)
        return self.settle(release)

    def seg_reset(self, wrap, domain):
        rng = self.rng
        wrap = self.start(wrap) + 1
        when = self.time(*self.free_slot(wrap))
        hold = rng.randrange(30000, 45001) if domain == "sym" else rng.randrange(20000, 40001)
        if domain == "dec":
            # Links rejoin at the first slot 0 decoded after the release, so
            # the release stays in the wrap of the reset and clear of slot 0.
            # A hold over a wrap boundary would leave a wrap with no live link
            # and drop the timer, which the rejoin wraps do not allow for.
            when = self.time(wrap, rng.randrange(1, 4), rng.randrange(CYCLES))
            hold = min(rng.randrange(24000, 30001), self.dec_release_limit(when) - when)
        self.host_at(when - WRITE_RISE_NS - BUS_NS)
        release = when + hold
        kind = {"left": "DOMAIN_RST link", "right": "DOMAIN_RST link", "sym": "DOMAIN_RST clk_sym",
                "dec": "DOMAIN_RST clk_dec"}[domain]
        self.note(kind, when, 30, {"domain": domain, "hold_ns": hold})
        self.spans.append((when, release, "reset in force"))
        if domain == "sym":
            self.spans.append((when, release, "timer lost"))
        self.host_ns = when + WRITE_NS
        at = self.at(*self.place(when))
        if domain == "sym":
            step = {"cal": "sym_reset", "at": at, "hold_ns": hold, "during": [{"cal": "registers"}],
                    "after": [{"cal": "status"}]}
            self.host_ns = release + WRITE_NS + READ_NS
        else:
            during = [self.pair_read(self.host_ns)] if rng.random() < 0.7 else []
            step = {"reset": domain, "at": at, "hold_ns": hold, "during": during, "access": []}
            self.host_ns = release + WRITE_NS
        step["lands"] = self.lands(when, 30)
        self.program.append(step)
        self.spans.append((release, release + RETRAIN_MAX_NS, "link training"))
        self.alarm_add(0, ALARM_LOSS | ALARM_UNCORRECTABLE)
        if domain in ("left", "right"):
            for link in scenario.DOMAINS[domain][1]:
                self.capture_safe[link] = False
        if domain == "dec":
            for link in range(LINKS):
                self.capture_safe[link] = False
            if rng.random() < 0.6:
                self.program.append(self.pair_clear("pair clear after clk_dec release"))
            if rng.random() < 0.4:
                self.program += self.counter_clear()
        return self.settle(release)

    def dec_release_limit(self, when):
        """Latest clk_dec release that every link's next slot-0 cell follows by DEC_CLEAR_NS.

        The decoder keeps a cell only if it captures the cell's first word
        after the release, so a slot-0 cell that starts at the pins close to
        the release may rejoin its link at that wrap or a wrap later.
        """
        limit = float("inf")
        for link in range(LINKS):
            start = self.lane0[link] + max(0, 20 * self.skews[link])
            index = math.ceil((when - STREAM_START_NS - start) / SLOT_NS)
            index = -(-index // SLOTS) * SLOTS
            limit = min(limit, STREAM_START_NS + index * SLOT_NS + start - DEC_CLEAR_NS)
        return math.floor(limit)

    def seg_soft(self, wrap):
        rng = self.rng
        wrap = self.start(wrap)
        when = self.time(*self.free_slot(wrap))
        self.host_at(when - WRITE_RISE_NS - BUS_NS)
        access, access_ns = rng.choice([({"cal": "status"}, READ_NS), ({"cal": "registers"}, 2 * READ_NS),
                                        ({"cal": "read", "window": "page", "page": "active",
                                          "slots": "%d" % rng.randrange(SLOTS)}, transfer_ns(16 + 8 * 8))])
        self.program.append({"cal": "soft_reset", "at": self.at(*self.place(when)),
                             "aim": {"cycles": [1, 1], "access": access}, "lands": self.lands(when, 30)})
        self.note("soft reset", when, 30)
        self.note("host read (first cycle)", when + 200, 0, {"domain": "soft"}, lands=False)
        self.host_ns = when + 2000 + access_ns
        # ALARM starts again from zero
        self.alarm = [0, self.open_alarm(when)]
        return self.wrap_of(self.host_ns) + 1

    def seg_errors(self, wrap):
        rng = self.rng
        wrap = self.start(wrap)
        count = rng.randrange(4, 13)
        last_ns = 0
        taken = set()
        for _ in range(count):
            link = rng.randrange(LINKS)
            cell_wrap, slot = wrap + rng.randrange(3), rng.randrange(1, SLOTS)
            if (link, cell_wrap, slot) in taken:
                continue
            taken.add((link, cell_wrap, slot))
            plant = {"link": link, "wrap": cell_wrap, "slot": slot}
            kind = rng.choice(["inside", "inside", "bound", "beyond", "header", "violation", "violation"])
            if kind == "inside":
                plant.update(kind="corrected", bytes=rng.randrange(1, 8))
                name = "error inside"
            elif kind == "bound":
                plant.update(kind="corrected", bytes=8)
                name = "error at bound"
            elif kind == "beyond":
                plant.update(kind="uncorrectable", bytes=rng.randrange(9, 16))
                name = "error beyond"
                self.alarm_add(ALARM_UNCORRECTABLE)
            elif kind == "header":
                plant.update(kind="miscorrected", byte=rng.randrange(5), value=rng.randrange(1, 256))
                name = "header error"
                self.alarm_add(0, ALARM_UNCORRECTABLE)
            elif rng.random() < 0.5:
                plant.update(kind="corrected", bytes=rng.randrange(1, 4), comma_lane=rng.randrange(2))
                name = "code violation"
            else:
                lane, length = rng.randrange(2), rng.randrange(2, 8)
                plant.update(kind="corrected", burst=[lane, rng.randrange(1, 64 - length), length])
                name = "code violation"
            index = (FIRST_WRAP + cell_wrap) * SLOTS + slot
            arrival = STREAM_START_NS + index * SLOT_NS + self.lane0[link]
            plant["at"] = self.at(*self.place(arrival))
            self.plants.append(plant)
            self.captures[link] += 1
            self.last_plant_ns[link] = max(self.last_plant_ns[link], arrival)
            self.note(name, arrival, 0, {"link": link, "cell": index}, lands=False)
            last_ns = max(last_ns, arrival)
        self.host_at(max(self.host_ns + HOST_MARGIN_NS, last_ns + 14 * SLOT_NS))
        self.program.append({"wait": self.at(*self.place(self.host_ns))})
        self.program += self.reads(quiet=True)
        return self.wrap_of(self.host_ns) + 1

    def seg_reads(self, wrap):
        wrap = self.start(wrap)
        self.host_at(self.time(wrap, self.rng.randrange(SLOTS), self.rng.randrange(CYCLES)))
        self.program.append({"wait": self.at(*self.place(self.host_ns))})
        self.program += self.reads(quiet=True)
        if self.rng.random() < 0.4:
            self.program.append(self.pair_clear())
        return self.wrap_of(self.host_ns) + 1

    # WHOLE RUN

    def draw(self):
        rng = self.rng
        first = self.page(beyond=True)
        self.flips.append({"page": first, "epoch": self.next_epoch(), "wrap": FIRST_WRAP, "host_slots": "0,31"})
        self.program += [{"flip": 0}, {"commit": 0}]
        self.content[1] = {"low": self.entries(first), "high": {}, "beyond": True, "corrupt": set()}
        self.flip_written[0] = dict(self.content[1]["low"])
        self.active = 1
        scenario_board = None
        if rng.random() < 0.5:
            # the power-up board reset released while the links send, with a read in its first cycle
            release = rng.randrange(22000, 30001)
            access = rng.choice([["once", "0x000000", "0x4354444d", "0xffffffff"],
                                 ["once", "0x%06x" % counters.pair_address(rng.randrange(8), 0, rng.randrange(8)),
                                  "0x0", "0xffffffff"]])
            scenario_board = {"release_ns": release, "cycles": [1, 1], "access": access}
            self.note("board reset", release, 1, {"release_ns": release})
            self.note("host read (first cycle)", release + 200, 0, {"domain": "board"}, lands=False)
        self.host_ns = STREAM_START_NS + ((FIRST_WRAP * SLOTS) + 8) * SLOT_NS + READ_NS
        self.note("flip", self.time(-1), 0, {"number": 0, "commit_wrap": 0}, lands=False)
        self.alarm = None
        wrap = 2
        end_wrap = math.ceil(self.length_us * 1000.0 / WRAP_NS)
        names = [name for name, _ in SEGMENTS]
        weights = [weight for _, weight in SEGMENTS]
        while wrap < end_wrap:
            name = rng.choices(names, weights)[0]
            if name == "flip plain" and self.preloads >= MAX_PRELOADS:
                name = "flip edited"
            if name in ("flip plain", "flip edited"):
                wrap = self.seg_flip(wrap, name == "flip edited")
            elif name.startswith("loss"):
                count = {"loss one": 1, "loss several": rng.randrange(2, 5), "loss all": LINKS}[name]
                wrap = self.seg_loss(wrap, count)
            elif name.startswith("ref"):
                wrap = self.seg_ref(wrap, name == "ref long")
            elif name.startswith("reset"):
                domain = name.split()[1]
                wrap = self.seg_reset(wrap, rng.choice(["left", "right"]) if domain == "link" else domain)
            elif name == "soft":
                wrap = self.seg_soft(wrap)
            elif name == "errors":
                wrap = self.seg_errors(wrap)
            else:
                wrap = self.seg_reads(wrap)
            # A step that the generator times with its own wait leaves no wait
            # for the testbench's host, so the host is held to the estimate.
            self.exact()
            self.program.append({"wait": self.at(*self.place(self.host_ns))})
            wrap = max(wrap, self.start(wrap))
            if self.alarm is None and rng.random() < 0.5:
                self.host_at(max(self.host_ns + HOST_MARGIN_NS, self.time(self.start(wrap))))
                self.program.append({"wait": self.at(*self.place(self.host_ns))})
                self.program += self.alarm_read()
        self.end(wrap)
        return self.scenario(scenario_board)

    def end(self, wrap):
        """Every link live, the counters and ALARM cleared, one last flip on every link, then the read-out."""
        wrap = self.start(wrap)
        self.host_at(self.time(wrap))
        self.program += self.counter_clear(list(range(LINKS)))
        self.program.append({"cal": "alarm_clear"})
        self.host_ns += WRITE_NS
        self.alarm = [0, 0]
        # half the outputs start again, so that their read-out is close to exact
        self.program.append(self.pair_clear(outputs=sorted(self.rng.sample(range(8), 4))))
        edited = self.preloads >= MAX_PRELOADS or self.rng.random() < 0.5
        wrap = self.seg_flip(self.wrap_of(self.host_ns), edited, final=True)
        self.host_at(max(self.host_ns + HOST_MARGIN_NS, self.time(wrap)))
        self.program.append({"wait": self.at(*self.place(self.host_ns))})
        sure, _ = self.alarm
        self.program.append({"reads": [["read", "0x000003", "0x%02x" % sure, "0x3f"]]})
        self.note("host read (ALARM)", self.host_ns, 0, {"expect": sure, "mask": 0x3F}, lands=False)
        self.program.append({"cal": "alarm"})
        self.program.append({"read_counters": True})
        self.note("host read (counter)", self.host_ns, 0, {"links": "all", "indices": "0-18"}, lands=False)
        self.program.append({"read_pairs": {}})
        self.note("host read (pair)", self.host_ns, 0, {"outputs": "all"}, lands=False)

    def scenario(self, board):
        case = {
            "slot_bits": SLOT_BITS,
            "seed": self.seed,
            "max_cells": MAX_CELLS,
            "links": {"delay_ns": self.delays, "lane_skew_symbols": self.skews, "drift_ps": 150,
                      "drift_period_ns": 1000000, "jitter_ps": 300},
            "unsync_until": UNSYNC_CELLS,
            "acquiring_link": self.acquiring,
        }
        if board is not None:
            case["board_reset"] = board
        if self.changes:
            case["delay_changes"] = self.changes
        if self.windows:
            case["windows"] = self.windows
        case.update(pages=self.pages, flips=self.flips, stops=self.stops, plants=self.plants,
                    program=self.program, check_host=True, wraps_after=2)
        reached = {}
        for key, count in sorted(self.crosses.items()):
            reached[key] = count
        case["soak"] = {"generator": "tb/top/gen_soak.py", "version": VERSION, "seed": self.seed,
                        "length_us": self.length_us, "first_wrap": FIRST_WRAP,
                        "events": self.record, "crosses": reached}
        return case


class Unplaceable(Exception):
    pass


def calendar_fields(entry):
    return bool(entry & 0x8000), (entry >> 12) & 7, entry & 0xFFF


def crosses_all():
    return ["%s / %s" % (kind, state) for kind in KINDS for state in STATES]


def summed(paths):
    """Crosses of a set of soak files, summed, and those that no file reached."""
    total = {}
    for path in paths:
        with open(path) as handle:
            case = json.load(handle)
        if "soak" not in case:
            raise SystemExit("%s is not a soak file" % path)
        for key, count in case["soak"]["crosses"].items():
            total[key] = total.get(key, 0) + count
    print("crosses of %d files: %d of %d reached" % (len(paths), len(total), len(crosses_all())))
    for key in crosses_all():
        if key in total:
            print("  %6d  %s" % (total[key], key))
    unreached = [key for key in crosses_all() if key not in total]
    print("unreached (%d):" % len(unreached))
    for key in unreached:
        print("          %s" % key)


def main():
    parser = argparse.ArgumentParser(description="Random soak program of the whole chip, as a scenario file.")
    parser.add_argument("seed", type=int, nargs="?")
    parser.add_argument("--length-us", type=int, default=3000, help="span of the drawn events")
    parser.add_argument("--out", help="scenario file to write")
    parser.add_argument("--sum", nargs="+", metavar="FILE", help="sum the crosses of soak files")
    args = parser.parse_args()
    if args.sum:
        summed(args.sum)
        return
    if args.seed is None or args.out is None:
        parser.error("a seed and --out are needed")

    # A draw that the host cannot follow is drawn again from the next attempt's generator.
    for attempt in range(20):
        soak = Soak(args.seed, args.length_us, attempt)
        try:
            case = soak.draw()
            break
        except Unplaceable as error:
            print("attempt %d: %s" % (attempt, error), file=sys.stderr)
    else:
        raise SystemExit("seed %d: no placeable program in 20 attempts" % args.seed)
    case["soak"]["attempt"] = attempt
    with open(args.out, "w") as handle:
        json.dump(case, handle, indent=1)
        handle.write("\n")
    kinds = sorted({event["kind"] for event in case["soak"]["events"]})
    print("seed %d: %d events, %d kinds, %d crosses" % (args.seed, len(case["soak"]["events"]), len(kinds),
                                                        len(case["soak"]["crosses"])))


if __name__ == "__main__":
    main()
