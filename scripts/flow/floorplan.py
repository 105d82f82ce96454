import collections
import json
import os
import re
import sys

# nextpnr runs a hook as __main__ without its folder on sys.path, so the
# folder is added from __file__ before the shared helper is imported.
HOOK_FOLDER = os.path.dirname(os.path.abspath(__file__))
if HOOK_FOLDER not in sys.path:
    sys.path.append(HOOK_FOLDER)
from nextpnr_binding import listed


# The regions and the name rules are in constraints/floorplan.json. Flip-flops
# and block RAMs keep the names of their registers and memories, so the rules
# place them. A LUT is named after one of the nets around it, which after
# flattening can belong to another link, so a LUT goes with the majority of
# the flip-flops and RAMs it drives or is driven by.
plan = json.load(open(os.environ["FLOORPLAN"]))
rules = [(re.compile(pattern), region) for pattern, region in plan["rules"]]
NAMED_TYPES = {"TRELLIS_FF", "DP16KD"}
VOTING_TYPES = {"TRELLIS_COMB", "TRELLIS_RAMW"}
MAX_FANOUT = 64
LOAD_SHARE = 0.9


def by_name(name):
    return next((region for pattern, region in rules if pattern.match(name)), None)


def neighbours(cell):
    """Cells on the nets of a cell, skipping clock, reset and enable trees."""
    found = []
    for _, port in listed(cell.ports):
        net = port.net
        if net is None:
            continue
        users = listed(net.users)
        if len(users) > MAX_FANOUT:
            continue
        if net.driver.cell is not None:
            found.append(net.driver.cell)
        found.extend(user.cell for user in users if user.cell is not None)
    return found


def load_region(cell):
    """The region of nearly every register on a wide net that a cell drives."""
    for _, port in listed(cell.ports):
        net = port.net
        if net is None or net.driver.cell is None or str(net.driver.cell.name) != str(cell.name):
            continue
        users = listed(net.users)
        if len(users) <= MAX_FANOUT:
            continue
        votes = collections.Counter(assigned.get(str(user.cell.name)) for user in users
                                    if user.cell is not None and str(user.cell.type) in NAMED_TYPES)
        votes.pop(None, None)
        if votes:
            region, count = votes.most_common(1)[0]
            if count >= LOAD_SHARE * sum(votes.values()):
                return region
    return None


# THE QSPI BOX
# nextpnr's ECP5 placement check, as far as we read its source, lets the
# flip-flops of one logic tile use one clock and one set/reset net. The
# static placer's strict legaliser rips up one cell at a time and never a
# carry chain or a LUT and flip-flop pair, and it has no way out for a cell
# that no bel can take: it searches until the run is stopped. When the
# qspi_pins box lay inside the right and centre boxes, their pairs on other
# clocks could fill every tile of it, and seed 2 of a full-size run hung on
# the QSPI input flip-flops. The right and centre boxes therefore start
# below it, and the logic cells that no rule places are held in the "rest"
# box, which leaves it out too.
REST = "rest"
LOGIC_TYPES = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"}
for region, (x0, y0, x1, y1) in plan["regions"].items():
    ctx.createRectangularRegion(region, x0, y0, x1, y1)
if "rest" in plan:
    ctx.createRectangularRegion(REST, *plan["rest"])

cells = [(str(name), cell) for name, cell in listed(ctx.cells)]
assigned = {}
for name, cell in cells:
    if cell.bel is None and str(cell.type) not in VOTING_TYPES:
        assigned[name] = by_name(name)

# LUTS BY THEIR REGISTERS
# A LUT that drives a wide net, such as one link's reset, goes where nearly
# all of its registers are, because that net pulls it there. Any other LUT
# that touches no register takes the majority of the LUTs around it that
# already have a region, over a few passes, and is left free when none has.
# Its own name is never used, since the LUTs of one link's framer were found
# named after another link. A LUT whose neighbours lie in both halves, such
# as a read multiplexer over all eight links, goes to the band between them
# ("between" in the plan: the two halves and the band), unless nearly all of
# them lie in one half. Such LUTs voted for one half before and could end
# up far outside it.
between = plan.get("between")


def vote(votes):
    region, count = votes.most_common(1)[0]
    if between and between[0] in votes and between[1] in votes \
            and count < LOAD_SHARE * sum(votes.values()):
        return between[2]
    return region


luts = [(name, cell) for name, cell in cells
        if cell.bel is None and str(cell.type) in VOTING_TYPES]
around = {name: neighbours(cell) for name, cell in luts}
moved = 0
for name, cell in luts:
    region = load_region(cell)
    if region is None:
        votes = collections.Counter(assigned.get(str(other.name)) for other in around[name]
                                    if str(other.type) in NAMED_TYPES)
        votes.pop(None, None)
        region = vote(votes) if votes else None
    if region is not None:
        moved += region != by_name(name)
        assigned[name] = region

for _ in range(4):
    chosen = {}
    for name, cell in luts:
        if name in assigned:
            continue
        votes = collections.Counter(assigned.get(str(other.name)) for other in around[name])
        votes.pop(None, None)
        if votes:
            chosen[name] = vote(votes)
    if not chosen:
        break
    moved += sum(region != by_name(name) for name, region in chosen.items())
    assigned.update(chosen)

# CHAINS AND RAMS
# Carry chains and distributed RAMs are placed as one cluster, so all their
# cells take the region that most of them chose.
parent = {}


def root(name):
    while parent.get(name, name) != name:
        name = parent[name]
    return name


def join(first, second):
    parent[root(first)] = root(second)


for name, cell in cells:
    for port_name, port in listed(cell.ports):
        if str(port_name) == "FCO" and port.net is not None:
            for user in listed(port.net.users):
                if user.cell is not None:
                    join(str(user.cell.name), name)
    match = re.match(r"(.*)\$(DPRAM_COMB|RAMW)", name)
    if match:
        join(name, match.group(1) + "$RAM")

joined = set(parent) | set(parent.values())
groups = collections.defaultdict(list)
for name, _ in cells:
    if name in joined:
        groups[root(name)].append(name)
for members in groups.values():
    votes = collections.Counter(assigned[member] for member in members if assigned.get(member))
    if votes:
        region = votes.most_common(1)[0][0]
        for member in members:
            assigned[member] = region

# LUTS AT THE EDGE OF A HALF
# A link LUT that reads a core register, such as a receiver LUT on the core's
# rx_test, can be outvoted by the core flip-flops that share its input nets
# and sent to the centre band, while every other cell it reads or drives lies
# in the link's half. The annealing refinement swaps a cell out of its region
# when another cell takes its bel, without checking the region, and such a
# LUT drifts toward its link, once 19 tiles past the band. It therefore takes
# the half that holds all but at most one of the cells it is wired to.
def connected(cell):
    """The drivers of a cell's inputs and the loads of its outputs."""
    found = []
    for _, port in listed(cell.ports):
        net = port.net
        if net is None or net.driver.cell is None:
            continue
        users = listed(net.users)
        if len(users) > MAX_FANOUT:
            continue
        if str(net.driver.cell.name) == str(cell.name):
            found.extend(user.cell for user in users if user.cell is not None)
        else:
            found.append(net.driver.cell)
    return found


halves = set(between[:2]) if between else set()
edge = {}
for name, cell in luts:
    if not halves or name in joined or assigned.get(name) != between[2]:
        continue
    votes = collections.Counter(assigned.get(str(other.name)) for other in connected(cell))
    votes.pop(None, None)
    if not votes:
        continue
    region, count = votes.most_common(1)[0]
    if region in halves and count >= 2 and sum(votes.values()) - count <= 1:
        edge[name] = region
assigned.update(edge)
moved += sum((region != by_name(name)) - (between[2] != by_name(name)) for name, region in edge.items())

# CELLS NAMED AFTER ANOTHER UNIT
# Synthesis names a flip-flop after one of its nets, which after flattening
# can be a net of another unit, so the name rules send it to that unit's
# region or leave it free. Such a flip-flop takes the half or band that
# holds every cell wired to it, at least two of them, when its name gives
# another region. A register at the boundary of a unit, with its driver on
# one side and its loads on the other, keeps its name's region. A LUT whose
# name gives another region than the one that holds all but at most one of
# the cells wired to it then takes that region, as at the edge of a half,
# unless it drives a wide net. Cells whose names give the region of their
# wiring, cells of carry chains and distributed RAMs and the QSPI box keep
# their regions.
bands = set(between) if between else set()


def wired_region(cell, spare):
    votes = collections.Counter(assigned.get(str(other.name)) for other in connected(cell))
    votes.pop(None, None)
    if not votes:
        return None
    region, count = votes.most_common(1)[0]
    if region in bands and count >= 2 and sum(votes.values()) - count <= spare:
        return region
    return None


renamed = {}
for kind, spare in (("TRELLIS_FF", 0), ("TRELLIS_COMB", 1)):
    chosen = {}
    for name, cell in cells:
        if cell.bel is not None or str(cell.type) != kind or name in joined:
            continue
        if assigned.get(name) not in bands | {None}:
            continue
        if kind == "TRELLIS_COMB" and load_region(cell) is not None:
            continue
        region = wired_region(cell, spare)
        if region is not None and region != assigned.get(name) and region != by_name(name):
            chosen[name] = region
    moved += sum((region != by_name(name)) - (assigned.get(name) != by_name(name))
                 for name, region in chosen.items() if name in around)
    assigned.update(chosen)
    renamed.update(chosen)
renamed_luts = sum(name in around for name in renamed)

# LUT AND FLIP-FLOP PAIRS
# A flip-flop whose D input comes from a LUT is packed with it into one
# slice, so the two regions must overlap. The QSPI box and the boxes below
# it do not, so a LUT that feeds a flip-flop of a box that its own box does
# not meet takes that flip-flop's region (a carry cell keeps its chain's
# region and the flip-flop takes it instead).
boxes = dict(plan["regions"])
if "rest" in plan:
    boxes[REST] = plan["rest"]


def overlap(first, second):
    a, b = boxes[first], boxes[second]
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


paired = 0
for name, cell in cells:
    if cell.bel is not None or str(cell.type) != "TRELLIS_FF":
        continue
    for port_name, port in listed(cell.ports):
        if str(port_name) != "DI" or port.net is None or port.net.driver.cell is None:
            continue
        driver = port.net.driver.cell
        lut = str(driver.name)
        if str(driver.type) != "TRELLIS_COMB" or driver.bel is not None:
            continue
        ff_region = assigned.get(name) or (REST if "rest" in plan else None)
        lut_region = assigned.get(lut) or (REST if "rest" in plan else None)
        if ff_region is None or lut_region is None or overlap(ff_region, lut_region):
            continue
        follower, region = (name, lut_region) if lut in joined else (lut, ff_region)
        if region == REST:
            assigned.pop(follower, None)  # held in the rest box below
        else:
            assigned[follower] = region
        paired += 1

# BLOCK RAM GROUPS
# Each calendar output keeps its 8 block RAMs (two pages of four blocks) on
# the 8 RAM sites of one box in one RAM row, so its store word, its fetch
# gather and its read gather stay inside that row instead of spanning the
# die. Run 15 left them to the placer, which spread them over all four RAM
# rows and 75 columns. The static placer's analytic stage cannot spread 8
# RAMs over a box one row high, so each RAM is given its site by the BEL
# attribute, which the placer binds before it starts, in name order (page,
# then block). A RAM row has no logic sites, so only RAMs take these boxes.
ram_groups = plan.get("ram_groups", {})
ram_sites = collections.defaultdict(list)
for bel in listed(ctx.getBels()):
    if str(ctx.getBelType(bel)) == "DP16KD":
        location = ctx.getBelLocation(bel)
        for group, (box, _) in ram_groups.items():
            x0, y0, x1, y1 = box
            if x0 <= location.x <= x1 and y0 <= location.y <= y1:
                ram_sites[group].append((location.x, location.y, location.z))
fixed_rams = set()
by_cell_name = dict(cells)
for group, (_, pattern) in ram_groups.items():
    members = sorted(name for name, cell in cells
                     if cell.bel is None and str(cell.type) == "DP16KD" and re.match(pattern, name))
    sites = sorted(ram_sites[group])
    if not members or len(members) > len(sites):
        sys.exit(f"floorplan: RAM group {group} has {len(members)} RAMs for {len(sites)} sites")
    for name, (x, y, z) in zip(members, sites):
        by_cell_name[name].setAttr("BEL", f"X{x}/Y{y}/EBR{z}")
        assigned[name] = group
        fixed_rams.add(name)

counts = collections.Counter(assigned.get(name) or "free" for name, cell in cells if cell.bel is None)
for name, region in assigned.items():
    if region is not None and name not in fixed_rams:
        ctx.constrainCellToRegion(name, region)
held = 0
if "rest" in plan:
    for name, cell in cells:
        if cell.bel is None and assigned.get(name) is None and str(cell.type) in LOGIC_TYPES:
            ctx.constrainCellToRegion(name, REST)
            held += 1

print("floorplan: " + ", ".join(f"{key} {value}" for key, value in sorted(counts.items()))
      + f", {moved} LUTs in another region than their names give, {held} free logic cells in the rest box"
      + f", {paired} LUT and flip-flop pairs joined, {len(edge)} LUTs at the edge of a half"
      + f", {len(renamed) - renamed_luts} flip-flops and {renamed_luts} LUTs named after another unit"
      + f", {len(fixed_rams)} block RAMs on the sites of {len(ram_groups)} groups")
with open(os.environ["FLOORPLAN_ASSIGNMENT"], "w") as handle:
    json.dump({name: region for name, region in assigned.items() if region is not None}, handle)
