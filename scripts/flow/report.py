#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path


class ReportError(Exception):
    pass


def number(entry, key, where):
    value = entry.get(key) if isinstance(entry, dict) else None
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        raise ReportError(f"{where}: '{key}' is {value!r}, not a number")
    return value


def section(report, name):
    if name not in report or not isinstance(report[name], dict) or not report[name]:
        raise ReportError(f"section '{name}' is missing or empty")
    return report[name]


def main():
    parser = argparse.ArgumentParser(description="Print utilisation and Fmax from a nextpnr --report file.")
    parser.add_argument("report", type=Path)
    args = parser.parse_args()

    try:
        try:
            report = json.loads(args.report.read_text())
        except (OSError, json.JSONDecodeError) as error:
            raise ReportError(f"cannot read {args.report}: {error}")
        if not isinstance(report, dict):
            raise ReportError(f"{args.report} is not a JSON object")
        utilisation = section(report, "utilization")
        fmax = section(report, "fmax")

        # UTILISATION
        rows = []
        for resource, entry in sorted(utilisation.items()):
            used = number(entry, "used", f"utilization.{resource}")
            available = number(entry, "available", f"utilization.{resource}")
            if available <= 0 or used < 0 or used > available:
                raise ReportError(f"utilization.{resource}: {used} used of {available}")
            rows.append((resource, used, available))

        # FMAX
        clocks = []
        for clock, entry in sorted(fmax.items()):
            achieved = number(entry, "achieved", f"fmax.{clock}")
            constraint = number(entry, "constraint", f"fmax.{clock}")
            if constraint <= 0:
                raise ReportError(f"fmax.{clock}: constraint {constraint} MHz")
            clocks.append((clock, achieved, constraint))
    except ReportError as error:
        print(f"report.py: {error}", file=sys.stderr)
        return 1

    print(f"{'Resource':<18} {'Used':>7} {'Available':>10} {'%':>6}")
    for resource, used, available in rows:
        if used:
            print(f"{resource:<18} {used:>7} {available:>10} {100.0 * used / available:>6.1f}")
    print()
    print(f"{'Clock':<40} {'Fmax MHz':>9} {'Target':>7}  Result")
    missed = 0
    for clock, achieved, constraint in clocks:
        met = achieved >= constraint
        missed += not met
        print(f"{clock:<40} {achieved:>9.1f} {constraint:>7.1f}  {'met' if met else 'MISSED'}")
    if missed:
        print(f"report.py: {missed} clock(s) below target", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
