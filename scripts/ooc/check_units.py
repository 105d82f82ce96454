#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

# TARGETS
# A third above each clock's rate (MHz), rounded up.
SYM, LINK, DEC, MGMT, REF = 133.4, 167.0, 67.0, 33.4, 133.4
TARGETS = {
    "rx": {"clk_sym": SYM, "clk_link": LINK},
    "fec": {"clk_sym": SYM, "clk_dec": DEC},
    "core": {"clk_sym": SYM, "clk_dec": DEC, "clk_mgmt": MGMT},
    "tx": {"clk_sym": SYM, "clk_link": LINK},
    "mgmt": {"clk_sym": SYM, "clk_dec": DEC, "clk_mgmt": MGMT,
             "clk_link_left": LINK, "clk_link_right": LINK, "ref_clk": REF},
}
STAT_CELLS = ("LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD")
FMAX_LINE = re.compile(r"Info: Max frequency for clock +'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)$")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL: {message}")


def stat_counts(path):
    counts = {}
    if not path.is_file():
        fail(f"no synthesis statistics {path}")
        return counts
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[1] in STAT_CELLS and fields[0].isdigit():
            counts[fields[1]] = int(fields[0])
    return counts


def routed_fmax(log):
    # The last block of Max frequency lines is the one after routing.
    lines = log.splitlines()
    routed = [i for i, line in enumerate(lines) if line.startswith("Info: Routing complete")]
    if not routed:
        return None
    found = {}
    for line in lines[routed[-1]:]:
        if "Max frequency for clock" in line:
            match = FMAX_LINE.match(line.strip())
            if not match:
                fail(f"unparsed line: {line.strip()}")
                continue
            found[match.group(1)] = float(match.group(2))
    return found


def worst_path(report, clock):
    for entry in report.get("critical_paths", []):
        if entry["from"].endswith(f" {clock}") and entry["to"].endswith(f" {clock}"):
            path = entry["path"]
            total = sum(step["delay"] for step in path)
            routing = sum(step["delay"] for step in path if step["type"] == "routing")
            logic_levels = sum(1 for step in path if step["type"] == "logic")
            return (f"{total:.2f} ns ({routing:.2f} routing, {logic_levels} logic steps) "
                    f"from {path[0]['from']['cell']} to {path[-1]['to']['cell']}.{path[-1]['to']['port']}")
    return "no path reported"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--units", nargs="+", default=list(TARGETS))
    parser.add_argument("--seeds", nargs="+", default=["1", "2", "3"])
    parser.add_argument("--paths", action="store_true", help="print the worst path of every clock")
    args = parser.parse_args()
    out = Path(args.out)

    print(f"{'unit':5} {'seed':>4} {'clock':15} {'fmax':>8} {'target':>7} {'margin':>7}")
    for unit in args.units:
        if unit not in TARGETS:
            fail(f"unknown unit {unit}")
            continue
        targets = TARGETS[unit]
        for seed in args.seeds:
            name = f"{unit} seed {seed}"
            report_path = out / unit / f"report_{seed}.json"
            log_path = out / unit / f"pnr_{seed}.log"
            if not log_path.is_file():
                fail(f"{name}: no log {log_path}")
                continue
            log = log_path.read_text(errors="replace")
            if "ERROR:" in log or "Program finished normally" not in log:
                fail(f"{name}: nextpnr did not finish normally, see {log_path}")
            if not report_path.is_file():
                fail(f"{name}: no report {report_path}")
                continue
            report = json.loads(report_path.read_text())
            fmax = report.get("fmax", {})
            logged = routed_fmax(log)
            if logged is None:
                fail(f"{name}: no routed timing in {log_path}")
                logged = {}
            for clock in sorted(set(fmax) - set(targets)):
                fail(f"{name}: clock {clock} has no target")
            for clock, target in targets.items():
                if clock not in fmax:
                    fail(f"{name}: clock {clock} missing from the report")
                    continue
                achieved = fmax[clock]["achieved"]
                constraint = fmax[clock]["constraint"]
                if constraint < target - 0.01:
                    fail(f"{name}: {clock} constrained to {constraint:.2f} MHz, below {target}")
                if clock not in logged or abs(logged[clock] - achieved) > 0.01:
                    fail(f"{name}: {clock} in the log differs from the report")
                margin = 100 * (achieved / target - 1)
                mark = "" if achieved >= target else "  below target"
                print(f"{unit:5} {seed:>4} {clock:15} {achieved:8.2f} {target:7.1f} {margin:6.1f}%{mark}")
                if achieved < target:
                    fail(f"{name}: {clock} at {achieved:.2f} MHz, target {target}")
                if args.paths or achieved < target:
                    print(f"      worst path {worst_path(report, clock)}")

    print()
    print(f"{'unit':5} {'seed':>4} {'LUT4':>6} {'CCU2C':>6} {'DPR16':>6} {'FF':>6} {'DP16KD':>6} "
          f"{'COMB':>6} {'pnr s':>6}")
    for unit in args.units:
        if unit not in TARGETS:
            continue
        counts = stat_counts(out / unit / "stat.txt")
        for seed in args.seeds:
            report_path = out / unit / f"report_{seed}.json"
            time_path = out / unit / f"time_{seed}.txt"
            comb = "-"
            if report_path.is_file():
                comb = json.loads(report_path.read_text())["utilization"]["TRELLIS_COMB"]["used"]
            seconds = time_path.read_text().strip() if time_path.is_file() else "-"
            row = " ".join(f"{counts.get(cell, 0):>6}" for cell in STAT_CELLS)
            print(f"{unit:5} {seed:>4} {row} {comb:>6} {seconds:>6}")

    if failures:
        print(f"FAIL: {len(failures)} check(s) failed")
        return 1
    print("PASS: every clock of every unit meets its target")
    return 0


if __name__ == "__main__":
    sys.exit(main())
