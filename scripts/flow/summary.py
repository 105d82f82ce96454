#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

CLOCKS = [
    ("clk_sym", "$glbnet$clk_sym"),
    ("clk_dec", "$glbnet$clk_dec"),
    ("clk_link_left", "$glbnet$clk_link_left"),
    ("clk_link_right", "$glbnet$clk_link_right"),
    ("clk_mgmt", "$glbnet$mgmt_clk$TRELLIS_IO_IN"),
    ("reference monitor", ("ref_monitor_clk", "management.ref_clk")),
]
ROUTER1_PROGRESS = re.compile(r"^Info:\s+(\d+) \|\s+\d+\s+\d+ \|\s+\d+\s+\d+ \|\s+(\d+)\|")
ROUTER2_PROGRESS = re.compile(r"iter=(\d+) wires=(\d+) overused=(\d+)")
HOLD = re.compile(r"(\d+) Hold/min time violations")


def seed_row(folder):
    """One table row of a seed's run, from its log, report and time stamps."""
    row = {"seed": folder.name.removeprefix("seed"), "fmax": {}, "notes": []}
    log_path = folder / "pnr.log"
    if not log_path.is_file():
        row["result"] = "FAIL"
        row["notes"].append("no nextpnr log")
        return row
    log = log_path.read_text(errors="replace").splitlines()
    finished = any("Program finished normally" in line for line in log)
    routed = any("Routing complete" in line for line in log)
    routing_started = any("Routing globals" in line for line in log)

    try:
        row["seconds"] = int((folder / "end").read_text()) - int((folder / "start").read_text())
    except (OSError, ValueError):
        row["seconds"] = None
        row["notes"].append("no run time stamps")

    # ROUTING PROGRESS
    remaining = None
    for line in log:
        match = ROUTER1_PROGRESS.match(line)
        if match:
            remaining = int(match.group(2))
        match = ROUTER2_PROGRESS.search(line)
        if match:
            remaining = int(match.group(3))
    row["unrouted"] = 0 if routed else remaining

    # HOLD
    holds = [int(match.group(1)) for line in log for match in [HOLD.search(line)] if match]
    row["hold"] = max(holds) if holds else (0 if finished else None)

    # FMAX
    if finished:
        try:
            report = json.loads((folder / "report.json").read_text())
            for label, net in CLOCKS:
                names = (net,) if isinstance(net, str) else net
                entry = next((report["fmax"][name] for name in names if name in report["fmax"]), None)
                if entry is None:
                    raise KeyError(" or ".join(names))
                row["fmax"][label] = (float(entry["achieved"]), float(entry["constraint"]))
        except (OSError, ValueError, KeyError, TypeError) as error:
            row["notes"].append(f"report unreadable: {error}")

    checks = (folder / "checks_passed").is_file()
    if finished and not checks:
        row["notes"].append("pin, I/O or placement check failed (see the seed's pnr.sh output)")

    if not finished:
        row["result"] = "FAIL"
        if not routing_started:
            row["notes"].append("placement did not finish")
        else:
            row["notes"].append("routing did not finish" if not routed else "nextpnr did not finish")
    elif len(row["fmax"]) != len(CLOCKS):
        row["result"] = "FAIL"
    elif row["hold"] or not checks:
        row["result"] = "FAIL"
    elif all(achieved >= target for achieved, target in row["fmax"].values()):
        row["result"] = "PASS"
    else:
        row["result"] = "FAIL"
        row["notes"].append("setup missed")
    return row


def cell(value, width):
    return f"{value:>{width}}"


def main():
    parser = argparse.ArgumentParser(description="Table of the full-size seeds: Fmax, setup, hold, run time, unrouted arcs.")
    parser.add_argument("folders", nargs="+", type=Path)
    parser.add_argument("--committed", required=True, help="seed that must pass")
    args = parser.parse_args()

    rows = [seed_row(folder) for folder in args.folders]
    header = ["seed"] + [label for label, _ in CLOCKS] + ["hold", "minutes", "unrouted", "result"]
    print(" | ".join(header))
    for row in rows:
        fields = [row["seed"]]
        for label, _ in CLOCKS:
            fields.append(f"{row['fmax'][label][0]:.1f}" if label in row["fmax"] else "-")
        fields.append("none" if row["hold"] == 0 else ("-" if row["hold"] is None else f"{row['hold']} violations"))
        fields.append(f"{row['seconds'] / 60:.0f}" if row.get("seconds") else "-")
        fields.append("-" if row["unrouted"] is None else str(row["unrouted"]))
        fields.append(row["result"] + ("" if not row["notes"] else " (" + ", ".join(row["notes"]) + ")"))
        print(" | ".join(fields))

    committed = [row for row in rows if row["seed"] == args.committed]
    others = [row for row in rows if row["seed"] != args.committed]
    if not committed:
        print(f"FAIL: committed seed {args.committed} has no run")
        return 1
    if committed[0]["result"] != "PASS":
        print(f"FAIL: committed seed {args.committed} does not meet every clock or fails a check")
        return 1
    if not any(row["result"] == "PASS" for row in others):
        print("FAIL: no other seed meets every clock and passes its checks")
        return 1
    print(f"PASS: seed {args.committed} and {sum(row['result'] == 'PASS' for row in others)} other seed(s) meet every clock and pass their checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
