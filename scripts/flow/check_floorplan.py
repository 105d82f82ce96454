#!/usr/bin/env python3
import argparse
import json
import re
import sys


def check(plan, dump):
    rules = [(re.compile(pattern), region) for pattern, region in plan["rules"]]
    regions = plan["regions"]
    counts = {region: 0 for region in regions}
    outside = []
    for name, kind, x, y in dump["cells"]:
        region = next((region for pattern, region in rules if pattern.match(name)), None)
        if region is None:
            continue
        x0, y0, x1, y1 = regions[region]
        counts[region] += 1
        if not (x0 <= x <= x1 and y0 <= y <= y1):
            outside.append((name, kind, x, y, region))
    return counts, outside


def selftest(plan_path):
    plan = json.load(open(plan_path))
    dump = json.load(open("tests/cases/floorplan_outside.json"))
    counts, outside = check(plan, dump)
    if [entry[0] for entry in outside] != ["g_link[2].transmitter.core.lane_TRELLIS_FF_Q"]:
        sys.exit(f"FAIL: floorplan selftest expected one misplaced transmitter cell, found {outside}")
    dump["cells"] = [cell for cell in dump["cells"] if ".transmitter." not in cell[0]]
    counts, outside = check(plan, dump)
    if outside or min(counts.values()) == 0:
        sys.exit("FAIL: floorplan selftest rejects a legal placement")
    print("PASS: floorplan check selftest")


def main():
    parser = argparse.ArgumentParser(description="Check a placement dump against the floorplan regions.")
    parser.add_argument("--plan", default="constraints/floorplan.json")
    parser.add_argument("dump", nargs="?")
    parser.add_argument("--selftest", action="store_true",
                        help="run on tests/cases/floorplan_outside.json, which must fail on exactly one cell")
    args = parser.parse_args()
    if args.selftest:
        selftest(args.plan)
        return
    if args.dump is None:
        parser.error("a placement dump is needed")

    try:
        plan = json.load(open(args.plan))
        dump = json.load(open(args.dump))
        counts, outside = check(plan, dump)
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"FAIL: cannot check the floorplan: {error}")

    for region, count in counts.items():
        print(f"floorplan region {region}: {count} cells")
    if min(counts.values()) == 0:
        sys.exit("FAIL: a floorplan region holds no cell, so the name rules match nothing")
    for name, kind, x, y, region in outside[:10]:
        print(f"FAIL: {kind} {name} at X{x}Y{y} lies outside region {region}")
    if outside:
        sys.exit(f"FAIL: {len(outside)} cells outside their floorplan region")
    print("PASS: every constrained cell lies in its floorplan region")


if __name__ == "__main__":
    main()
