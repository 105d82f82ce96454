#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"
REASONS = ("missing_log", "unfinished", "violation", "unparsable", "missing_section")

ROUTED = re.compile(r"Info: Routing complete\.$")
FINISHED = re.compile(r"Info: Program finished normally\.$")
TIMING = re.compile(r"Info: (Max frequency for clock |No Fmax available|Critical path report for )")
COUNT = re.compile(r"Info: (\d+) Hold/min time violations \(showing 10 worst paths\):$")
HEADER = re.compile(r"(ERROR|Warning): Hold/min time violation for (?:clock '([^']+)'|path '([^']+)' -> '([^']+)'):$")
SEGMENT = re.compile(r"Info:\s+(clk-to-clk|clk-skew|clk-to-q|source|logic|routing|hold)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s")


class CheckError(Exception):
    def __init__(self, reason, message):
        super().__init__(message)
        self.reason = reason


# LOG
# Only the timing section after the last routing pass counts. The placer
# prints its own estimate earlier in the log.
def read_log(path):
    try:
        lines = Path(path).read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise CheckError("missing_log", f"cannot read {path}: {error}")
    if not lines:
        raise CheckError("missing_log", f"{path} is empty")

    routed = [number for number, line in enumerate(lines) if ROUTED.match(line)]
    if not routed:
        raise CheckError("unfinished", "the log has no 'Routing complete.' line")
    finished = [number for number, line in enumerate(lines) if FINISHED.match(line)]
    if not finished or finished[-1] < routed[-1]:
        raise CheckError("unfinished", "the log does not end with 'Program finished normally.' after routing")
    tail = lines[routed[-1]:finished[-1] + 1]
    if not any(TIMING.match(line) for line in tail):
        raise CheckError("unfinished", "the log has no timing report after routing")
    if any(line.startswith("ERROR:") and "Hold/min" not in line and "Max frequency" not in line for line in tail):
        raise CheckError("unfinished", "the log has an error after routing that is not a timing result")
    return lines, tail


# VIOLATIONS
# A violation block is the header and its path segments. nextpnr sums the
# segments, hold time negated, so the total of the last segment is the slack.
def violations(lines):
    counted = None
    found = []
    current = None
    for number, line in enumerate(lines, 1):
        match = COUNT.match(line)
        if match:
            if counted is not None:
                raise CheckError("unparsable", f"line {number}: a second violation count")
            counted = int(match.group(1))
            continue
        match = HEADER.match(line)
        if match:
            if match.group(2):
                pair = (match.group(2), match.group(2))
            else:
                pair = (match.group(3), match.group(4))
            current = {"pair": pair, "line": number, "slack": None}
            found.append(current)
            continue
        if "Hold/min" in line:
            raise CheckError("unparsable", f"line {number}: '{line.strip()}' is not a known hold line")
        if current is None or current["slack"] is not None:
            continue
        match = SEGMENT.match(line)
        if match and match.group(1) == "hold":
            current["slack"] = float(match.group(3))
        elif not match and not re.match(r"Info:\s+(type curr|Sink |Source |Defined in:|\S+\.sv|\S+\.v|[\d.-]+ ns logic)", line) \
                and line.strip() not in ("", "Info:"):
            raise CheckError("unparsable", f"line {number}: '{line.strip()}' inside a hold violation path")

    for entry in found:
        if entry["slack"] is None:
            raise CheckError("unparsable", f"line {entry['line']}: violation path without a hold segment")
    if counted is None and found:
        raise CheckError("unparsable", "violation paths without the count line")
    if counted is not None and (counted == 0 or len(found) != min(counted, 10)):
        raise CheckError("unparsable", f"the count line gives {counted} violations, {len(found)} paths follow")
    return counted or 0, found


# DETAILED REPORT
# nextpnr gives no hold slack for a passing path. The detailed report holds
# the shortest arrival at every clocked input, which is the hold slack before
# the capture clock route, the endpoint hold time and any related-clock delay.
def shortest_arrivals(path):
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, UnicodeDecodeError, json.JSONDecodeError) as error:
        raise CheckError("missing_section", f"cannot read {path}: {error}")
    nets = report.get("detailed_net_timings") if isinstance(report, dict) else None
    if not isinstance(nets, list) or not nets:
        raise CheckError("missing_section", f"{path} has no detailed_net_timings (run nextpnr with --detailed-timing-report)")

    shortest = {}
    for index, net in enumerate(nets):
        endpoints = net.get("endpoints") if isinstance(net, dict) else None
        if not isinstance(endpoints, list):
            raise CheckError("unparsable", f"detailed_net_timings[{index}] has no endpoints")
        for endpoint in endpoints:
            delay = endpoint.get("delay") if isinstance(endpoint, dict) else None
            event = endpoint.get("event") if isinstance(endpoint, dict) else None
            if not (isinstance(delay, list) and len(delay) == 2 and all(isinstance(value, (int, float))
                                                                       and not isinstance(value, bool) for value in delay)
                    and isinstance(event, str)):
                raise CheckError("unparsable", f"detailed_net_timings[{index}] has an endpoint {endpoint!r}")
            if event == "<async>":
                continue
            where = f"{endpoint.get('cell')}.{endpoint.get('port')}"
            if event not in shortest or delay[0] < shortest[event][0]:
                shortest[event] = (delay[0], where)
    return shortest


def run(log_path, report_path=None, quiet=False):
    try:
        _, tail = read_log(log_path)
        count, found = violations(tail)
        shortest = shortest_arrivals(report_path) if report_path else None
    except CheckError as error:
        return [(error.reason, str(error))]

    failures = []
    if count:
        worst = {}
        for entry in found:
            if entry["pair"] not in worst or entry["slack"] < worst[entry["pair"]]:
                worst[entry["pair"]] = entry["slack"]
        for (launch, capture), slack in sorted(worst.items()):
            failures.append(("violation", f"{launch} -> {capture}: worst hold slack {slack:.2f} ns"))
        failures.append(("violation", f"{count} hold violation(s) in the routed design"))
    if not quiet:
        if not count:
            print("check_hold.py: no hold violation after routing; nextpnr prints no hold slack for passing paths")
        if shortest is not None:
            print(f"{'Capture clock':<40} {'Shortest arrival ns':>20}  Endpoint")
            for event, (delay, where) in sorted(shortest.items()):
                print(f"{event:<40} {delay:>20.3f}  {where}")
    return failures


# SELF-TEST
# Each hold_*.log case must fail for the reason in its name. The violation
# case with its violation lines removed must pass.
def case_reason(path):
    name = path.stem.removeprefix("hold_")
    for reason in sorted(REASONS, key=len, reverse=True):
        if name == reason or name.startswith(reason + "_"):
            return reason
    return None


def selftest(scratch):
    problems = 0
    cases = sorted(CASES.glob("hold_*.log"))
    if not cases:
        print(f"selftest: no cases in {CASES}")
        return 1
    checks = [(path, case_reason(path)) for path in cases]
    checks.append((scratch / "hold_absent.log", "missing_log"))

    for path, expected in checks:
        if expected is None:
            print(f"selftest: {path.name} names no known reason")
            problems += 1
            continue
        reasons = sorted({reason for reason, _ in run(path, quiet=True)})
        verdict = "caught" if reasons == [expected] else "WRONG"
        problems += reasons != [expected]
        print(f"selftest: {path.name:<32} expected {expected:<12} got {', '.join(reasons) or 'pass'}  {verdict}")

    violation = CASES / "hold_violation.log"
    clean = []
    skipping = False
    for line in violation.read_text().splitlines():
        if COUNT.match(line) or HEADER.match(line):
            skipping = True
            continue
        if skipping and (line.startswith("Info: Max frequency") or FINISHED.match(line)):
            skipping = False
        if not skipping and not line.startswith("0 warnings, 1 error"):
            clean.append(line)
    scratch.mkdir(parents=True, exist_ok=True)
    clean_file = scratch / "hold_clean.log"
    clean_file.write_text("\n".join(clean) + "\n")
    reasons = sorted({reason for reason, _ in run(clean_file, quiet=True)})
    print(f"selftest: {'violation case without its paths':<32} expected {'pass':<12} got {', '.join(reasons) or 'pass'}  "
          f"{'passed' if not reasons else 'WRONG'}")
    problems += bool(reasons)

    print(f"selftest: {'PASSED' if not problems else f'FAILED, {problems} wrong'}")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description="Fail on any hold violation in a routed nextpnr run.")
    parser.add_argument("log", nargs="?", type=Path, help="nextpnr -l log")
    parser.add_argument("--report", type=Path, help="nextpnr --report JSON written with --detailed-timing-report")
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--scratch", type=Path, default=ROOT / "build" / "hold" / "selftest")
    args = parser.parse_args()

    if args.selftest:
        return selftest(args.scratch)
    if args.log is None:
        parser.error("a log is needed unless --selftest is given")

    failures = run(args.log, args.report)
    for reason, message in failures:
        print(f"check_hold.py: {reason}: {message}", file=sys.stderr)
    if failures:
        print(f"check_hold.py: FAILED, {len(failures)} problem(s)", file=sys.stderr)
        return 1
    print("check_hold.py: no hold violation")
    return 0


if __name__ == "__main__":
    sys.exit(main())
