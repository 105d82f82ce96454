#!/usr/bin/env python3
import argparse
import json
import re
import sys

# The static placer's legaliser can leave a few cells just outside their
# region, which the annealing refinement never moves back. A cell further
# out than MAX_DISTANCE tiles, or more than MAX_SHARE of the constrained
# cells outside, means the floorplan was not applied.
MAX_DISTANCE = 16
MAX_SHARE = 0.005


def check(plan, dump, assignment=None):
    rules = [(re.compile(pattern), region) for pattern, region in plan["rules"]]
    groups = plan.get("ram_groups", {})
    group_rules = [(re.compile(pattern), group) for group, (_, pattern) in groups.items()]
    regions = dict(plan["regions"])
    regions.update({group: box for group, (box, _) in groups.items()})
    counts = {region: 0 for region in regions}
    outside = []
    for name, kind, x, y in dump["cells"]:
        if assignment is not None:
            region = assignment.get(name)
        else:
            region = next((region for pattern, region in group_rules if kind == "DP16KD" and pattern.match(name)),
                          None) or next((region for pattern, region in rules if pattern.match(name)), None)
        if region is None:
            continue
        x0, y0, x1, y1 = regions[region]
        counts[region] += 1
        distance = max(x0 - x, x - x1, y0 - y, y - y1)
        if distance > 0:
            outside.append((name, kind, x, y, region, distance))
    return counts, outside


def selftest(plan_path):
    plan = json.load(open(plan_path))
    dump = json.load(open("tests/cases/floorplan_outside.json"))
    counts, outside = check(plan, dump)
    # The stage-2 flop lies inside its link's half but 20 tiles past the
    # outer columns that hold stage 2.
    misplaced = ["g_link[2].transmitter.core.lane_TRELLIS_FF_Q",
                 "g_link[3].transmitter.core.parity_stage.encoder.remainder_TRELLIS_FF_Q_7",
                 "core.u_calendar.g_page[1].g_output[5].g_block[2].u_ram.g_primitive.u_dp16kd"]
    if [entry[0] for entry in outside if entry[5] > MAX_DISTANCE] != misplaced:
        sys.exit(f"FAIL: floorplan selftest expected a misplaced transmitter cell, transmitter stage-2 cell "
                 f"and calendar RAM, found {outside}")
    dump["cells"] = [cell for cell in dump["cells"] if cell[0] not in misplaced]
    counts, outside = check(plan, dump)
    if outside or min(counts.values()) == 0:
        sys.exit("FAIL: floorplan selftest rejects a legal placement")
    print("PASS: floorplan check selftest")


def main():
    parser = argparse.ArgumentParser(description="Check a placement dump against the floorplan regions.")
    parser.add_argument("--plan", default="constraints/floorplan.json")
    parser.add_argument("dump", nargs="?")
    parser.add_argument("--assignment", help="cell regions as the pre-place hook chose them")
    parser.add_argument("--selftest", action="store_true",
                        help="run on tests/cases/floorplan_outside.json, which must fail on exactly three cells")
    args = parser.parse_args()
    if args.selftest:
        selftest(args.plan)
        return
    if args.dump is None:
        parser.error("a placement dump is needed")

    try:
        plan = json.load(open(args.plan))
        dump = json.load(open(args.dump))
        assignment = json.load(open(args.assignment)) if args.assignment else None
        counts, outside = check(plan, dump, assignment)
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"FAIL: cannot check the floorplan: {error}")

    for region, count in counts.items():
        print(f"floorplan region {region}: {count} cells")
    if min(counts.values()) == 0:
        sys.exit("FAIL: a floorplan region holds no cell, so the name rules match nothing")
    total = sum(counts.values())
    far = [entry for entry in outside if entry[5] > MAX_DISTANCE]
    for name, kind, x, y, region, distance in (far or outside)[:10]:
        print(f"{'FAIL' if distance > MAX_DISTANCE else 'outside'}: {kind} {name} at X{x}Y{y}, "
              f"{distance} tiles outside region {region}")
    worst = max((entry[5] for entry in outside), default=0)
    print(f"floorplan: {len(outside)} of {total} constrained cells outside their region, at most {worst} tiles")
    if far:
        sys.exit(f"FAIL: {len(far)} cells more than {MAX_DISTANCE} tiles outside their floorplan region")
    if len(outside) > MAX_SHARE * total:
        sys.exit(f"FAIL: more than {MAX_SHARE:.1%} of the constrained cells lie outside their region")
    print("PASS: the floorplan regions hold their cells")


if __name__ == "__main__":
    main()
