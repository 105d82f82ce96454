#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
DOC = ROOT / "doc" / "crossings.rst"
CASES = ROOT / "tests" / "cases"
TABLE_CAPTION = "Routed delay bounds by clock pair"
TABLE_HEADER = ["Launch", "Capture", "Bound, ns", "Set by"]
REASONS = ("missing_section", "missing_pair", "unlisted_pair", "over_bound", "unparsable", "table")
NET_ALIASES = {"mgmt_clk": "clk_mgmt", "ref_monitor_clk": "ref_clk"}


class CheckError(Exception):
    def __init__(self, reason, message):
        super().__init__(message)
        self.reason = reason


# BOUNDS TABLE
# The bounds live only in the document. This reads its list-table back.
def read_bounds(text):
    lines = text.splitlines()
    start = None
    for number, line in enumerate(lines):
        if line.strip() == f".. list-table:: {TABLE_CAPTION}":
            start = number + 1
            break
    if start is None:
        raise CheckError("table", f"no list-table '{TABLE_CAPTION}' in the document")

    rows = []
    for line in lines[start:]:
        if line and not line[0].isspace():
            break
        stripped = line.strip()
        if stripped.startswith("* - "):
            rows.append([stripped[4:].strip()])
        elif stripped.startswith("- ") and rows:
            rows[-1].append(stripped[2:].strip())
        elif stripped and not stripped.startswith(":") and rows:
            rows[-1][-1] = f"{rows[-1][-1]} {stripped}"

    if not rows or rows[0] != TABLE_HEADER:
        raise CheckError("table", f"table header is {rows[0] if rows else None}, expected {TABLE_HEADER}")

    bounds = {}
    for row in rows[1:]:
        if len(row) != len(TABLE_HEADER):
            raise CheckError("table", f"table row {row} does not have {len(TABLE_HEADER)} cells")
        launch, capture, value, reason = row
        try:
            bound = float(value)
        except ValueError:
            raise CheckError("table", f"bound '{value}' of {launch} -> {capture} is not a number")
        if bound <= 0.0:
            raise CheckError("table", f"bound of {launch} -> {capture} is not positive")
        if (launch, capture) in bounds:
            raise CheckError("table", f"pair {launch} -> {capture} is listed twice")
        bounds[(launch, capture)] = (bound, reason)
    if not bounds:
        raise CheckError("table", "the bounds table has no rows")
    return bounds


# CLOCK NAMES
# nextpnr names a domain after the net at the clock pins, with its edge.
def clock_name(field):
    if not isinstance(field, str):
        raise CheckError("unparsable", f"clock {field!r} is not a string")
    if field == "<async>":
        return "unclocked"
    match = re.fullmatch(r"(posedge|negedge) (\S+)", field)
    if not match:
        raise CheckError("unparsable", f"clock '{field}' has no edge and net")
    edge, net = match.groups()
    net = net.removeprefix("$glbnet$").removesuffix("$TRELLIS_IO_IN")
    net = NET_ALIASES.get(net, net)
    return net if edge == "posedge" else f"{net} (falling)"


# REPORT
def worst_paths(report):
    if not isinstance(report, dict):
        raise CheckError("unparsable", "the report is not a JSON object")
    paths = report.get("critical_paths")
    if not isinstance(paths, list) or not paths:
        raise CheckError("missing_section", "section 'critical_paths' is missing or empty")

    worst = {}
    for index, entry in enumerate(paths):
        if not isinstance(entry, dict) or not isinstance(entry.get("path"), list) or not entry["path"]:
            raise CheckError("unparsable", f"critical_paths[{index}] has no path segments")
        launch = clock_name(entry.get("from"))
        capture = clock_name(entry.get("to"))
        total = 0.0
        for segment in entry["path"]:
            delay = segment.get("delay") if isinstance(segment, dict) else None
            if isinstance(delay, bool) or not isinstance(delay, (int, float)) or delay < 0:
                raise CheckError("unparsable", f"critical_paths[{index}] has a segment delay of {delay!r}")
            total += delay
        # Both edges of one clock are one domain, which nextpnr times itself.
        if launch.removesuffix(" (falling)") == capture.removesuffix(" (falling)"):
            continue
        ends = (endpoint(entry["path"][0], "from"), endpoint(entry["path"][-1], "to"))
        if (launch, capture) not in worst or total > worst[(launch, capture)][0]:
            worst[(launch, capture)] = (total, ends)
    return worst


def endpoint(segment, side):
    place = segment.get(side) if isinstance(segment, dict) else None
    if not isinstance(place, dict):
        return "?"
    return f"{place.get('cell', '?')}.{place.get('port', '?')}"


# CHECK
def check(report, bounds):
    worst = worst_paths(report)
    rows = []
    failures = []
    for pair, (bound, _) in bounds.items():
        if pair not in worst:
            rows.append((pair, None, bound, None))
            failures.append(("missing_pair", f"{pair[0]} -> {pair[1]} is in the table but not in the report"))
            continue
        delay, ends = worst[pair]
        rows.append((pair, delay, bound, ends))
        if delay > bound:
            failures.append(("over_bound", f"{pair[0]} -> {pair[1]} routed {delay:.3f} ns, bound {bound:.3f} ns, "
                                           f"from {ends[0]} to {ends[1]}"))
    for pair, (delay, ends) in sorted(worst.items()):
        if pair not in bounds:
            rows.append((pair, delay, None, ends))
            failures.append(("unlisted_pair", f"{pair[0]} -> {pair[1]} ({delay:.3f} ns) has no row in the table"))
    return rows, failures


def print_table(rows):
    print(f"{'Launch':<16} {'Capture':<20} {'Worst ns':>9} {'Bound ns':>9} {'Margin ns':>10}  Result")
    for (launch, capture), delay, bound, _ in rows:
        worst_text = "-" if delay is None else f"{delay:.3f}"
        bound_text = "-" if bound is None else f"{bound:.3f}"
        if delay is None:
            margin_text, result = "-", "MISSING"
        elif bound is None:
            margin_text, result = "-", "UNLISTED"
        else:
            margin_text = f"{bound - delay:.3f}"
            result = "ok" if delay <= bound else "OVER"
        print(f"{launch:<16} {capture:<20} {worst_text:>9} {bound_text:>9} {margin_text:>10}  {result}")


def run(report_path, doc_path, quiet=False):
    try:
        bounds = read_bounds(Path(doc_path).read_text())
    except OSError as error:
        return [("table", f"cannot read {doc_path}: {error}")]
    except CheckError as error:
        return [(error.reason, str(error))]
    try:
        try:
            report = json.loads(Path(report_path).read_text())
        except (OSError, UnicodeDecodeError, json.JSONDecodeError) as error:
            raise CheckError("unparsable", f"cannot read {report_path}: {error}")
        rows, failures = check(report, bounds)
    except CheckError as error:
        return [(error.reason, str(error))]
    if not quiet:
        print_table(rows)
    return failures


# SELF-TEST
# Each case file must fail for the reason in its name and no other. A report
# built from the table with every pair at half its bound, and a long path
# between the two edges of clk_sym, must pass. A document without the table
# must fail.
def case_reason(path):
    name = path.stem.removeprefix("crossings_")
    for reason in sorted(REASONS, key=len, reverse=True):
        if name == reason or name.startswith(reason + "_"):
            return reason
    return None


def selftest(doc_path, scratch):
    problems = 0
    cases = sorted(CASES.glob("crossings_*.json"))
    if not cases:
        print(f"selftest: no cases in {CASES}")
        return 1

    for path in cases:
        expected = case_reason(path)
        if expected is None:
            print(f"selftest: {path.name} names no known reason")
            problems += 1
            continue
        reasons = sorted({reason for reason, _ in run(path, doc_path, quiet=True)})
        verdict = "caught" if reasons == [expected] else "WRONG"
        problems += reasons != [expected]
        print(f"selftest: {path.name:<40} expected {expected:<16} got {', '.join(reasons) or 'pass'}  {verdict}")

    try:
        bounds = read_bounds(Path(doc_path).read_text())
    except (OSError, CheckError) as error:
        print(f"selftest: cannot read the bounds table: {error}")
        return 1
    good = {"critical_paths": [good_path(pair, bound / 2) for pair, (bound, _) in bounds.items()]}
    good["critical_paths"].append(good_path(("clk_sym", "clk_sym (falling)"), 50.0))
    scratch.mkdir(parents=True, exist_ok=True)
    good_file = scratch / "crossings_good.json"
    good_file.write_text(json.dumps(good, indent=1))
    reasons = sorted({reason for reason, _ in run(good_file, doc_path, quiet=True)})
    print(f"selftest: {'report at half of every bound':<40} expected {'pass':<16} got {', '.join(reasons) or 'pass'}  "
          f"{'passed' if not reasons else 'WRONG'}")
    problems += bool(reasons)

    no_table = scratch / "crossings_no_table.rst"
    no_table.write_text(Path(doc_path).read_text().replace(TABLE_CAPTION, "Bounds"))
    reasons = sorted({reason for reason, _ in run(good_file, no_table, quiet=True)})
    print(f"selftest: {'document without the table':<40} expected {'table':<16} got {', '.join(reasons) or 'pass'}  "
          f"{'caught' if reasons == ['table'] else 'WRONG'}")
    problems += reasons != ["table"]

    print(f"selftest: {'PASSED' if not problems else f'FAILED, {problems} wrong'}")
    return 1 if problems else 0


def good_path(pair, delay):
    def nextpnr_name(clock):
        if clock == "unclocked":
            return "<async>"
        edge = "negedge" if clock.endswith(" (falling)") else "posedge"
        net = clock.removesuffix(" (falling)")
        net = {"clk_mgmt": "$glbnet$mgmt_clk$TRELLIS_IO_IN", "ref_clk": "ref_clk$TRELLIS_IO_IN"}.get(net, f"$glbnet${net}")
        return f"{edge} {net}"

    return {"from": nextpnr_name(pair[0]), "to": nextpnr_name(pair[1]),
            "path": [{"type": "clk-to-q", "delay": 0.4, "from": {"cell": "source", "port": "Q"},
                      "to": {"cell": "source", "port": "Q"}},
                     {"type": "routing", "delay": delay - 0.4, "from": {"cell": "source", "port": "Q"},
                      "to": {"cell": "sink", "port": "DI"}}]}


def main():
    parser = argparse.ArgumentParser(description="Check the worst routed path of every clock pair against "
                                                 "the bounds table of doc/crossings.rst.")
    parser.add_argument("report", nargs="?", type=Path, help="nextpnr --report JSON")
    parser.add_argument("--doc", type=Path, default=DOC)
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--scratch", type=Path, default=ROOT / "build" / "cross" / "selftest")
    args = parser.parse_args()

    if args.selftest:
        return selftest(args.doc, args.scratch)
    if args.report is None:
        parser.error("a report is needed unless --selftest is given")

    failures = run(args.report, args.doc)
    for reason, message in failures:
        print(f"crossings.py: {reason}: {message}", file=sys.stderr)
    if failures:
        print(f"crossings.py: FAILED, {len(failures)} problem(s)", file=sys.stderr)
        return 1
    print("crossings.py: every clock pair within its bound")
    return 0


if __name__ == "__main__":
    sys.exit(main())
