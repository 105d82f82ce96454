#!/usr/bin/env python3
import argparse
import json
import re
import sys

# A carry cell packs into two LUT sites, a distributed RAM into four.
LUT_SITES = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 4}
FILL_LIMIT = 0.70


def demand(netlist, rules, group_rules=()):
    cells = netlist["modules"]["fabric_top"]["cells"]
    totals = {}
    for name, cell in cells.items():
        name = name.lstrip("\\")
        region = next((group for pattern, group in group_rules
                       if cell["type"] == "DP16KD" and pattern.match(name)), None) \
            or next((region for pattern, region in rules if pattern.match(name)), "free")
        entry = totals.setdefault(region, {"lut": 0, "ff": 0, "ram": 0})
        kind = cell["type"]
        if kind in LUT_SITES:
            entry["lut"] += LUT_SITES[kind]
        elif kind == "TRELLIS_FF":
            entry["ff"] += 1
        elif kind == "DP16KD":
            entry["ram"] += 1
    return totals


def capacity(sites, box):
    x0, y0, x1, y1 = box
    inside = lambda kind: sum(1 for x, y in sites[kind] if x0 <= x <= x1 and y0 <= y <= y1)
    return {"lut": inside("TRELLIS_COMB"), "ff": inside("TRELLIS_FF"), "ram": inside("DP16KD")}


def main():
    parser = argparse.ArgumentParser(description="Resources each floorplan region needs against what its box holds.")
    parser.add_argument("netlist")
    parser.add_argument("sites", help="bel locations written by device_bels.py")
    parser.add_argument("--plan", default="constraints/floorplan.json")
    args = parser.parse_args()

    try:
        plan = json.load(open(args.plan))
        rules = [(re.compile(pattern), region) for pattern, region in plan["rules"]]
        groups = plan.get("ram_groups", {})
        group_rules = [(re.compile(pattern), group) for group, (_, pattern) in groups.items()]
        totals = demand(json.load(open(args.netlist)), rules, group_rules)
        sites = json.load(open(args.sites))
        boxes = {region: capacity(sites, box) for region, box in plan["regions"].items()}
        group_boxes = {group: capacity(sites, box) for group, (box, _) in groups.items()}
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"FAIL: cannot size the floorplan: {error}")

    failures = 0
    print(f"{'region':<8} {'box':<18} {'LUT need':>9} {'LUT sites':>9} {'fill':>5} {'FF need':>8} {'RAM need':>8} {'RAM sites':>9}")
    for region, box in plan["regions"].items():
        need = totals.get(region, {"lut": 0, "ff": 0, "ram": 0})
        have = boxes[region]
        fill = need["lut"] / have["lut"] if have["lut"] else float("inf")
        print(f"{region:<8} {str(box):<18} {need['lut']:>9} {have['lut']:>9} {fill:>5.0%} {need['ff']:>8} {need['ram']:>8} {have['ram']:>9}")
        if need["lut"] + need["ff"] + need["ram"] == 0:
            print(f"FAIL: no cell falls into region {region}")
            failures += 1
        if fill > FILL_LIMIT or need["ff"] > have["ff"] or need["ram"] > have["ram"]:
            print(f"FAIL: region {region} is too small for its cells")
            failures += 1
    # A RAM group holds only the block RAMs its pattern names.
    for group, (box, _) in plan.get("ram_groups", {}).items():
        need = totals.get(group, {"lut": 0, "ff": 0, "ram": 0})["ram"]
        have = group_boxes[group]["ram"]
        print(f"{group:<8} {str(box):<18} {'':>9} {'':>9} {'':>5} {'':>8} {need:>8} {have:>9}")
        if need == 0:
            print(f"FAIL: no block RAM falls into group {group}")
            failures += 1
        if need > have:
            print(f"FAIL: group {group} is too small for its block RAMs")
            failures += 1
    free = totals.get("free", {"lut": 0, "ff": 0, "ram": 0})
    print(f"unconstrained: {free['lut']} LUT sites, {free['ff']} FF, {free['ram']} DP16KD")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
