#!/usr/bin/env python3
import argparse
import csv
import hashlib
import re
import subprocess
import sys
from pathlib import Path

import operators

REPO = Path(__file__).resolve().parents[2]
TABLE = REPO / "tests" / "cases" / "mutants.csv"
COLUMNS = ["id", "file", "anchor", "operator", "original", "replacement", "check", "ci", "status"]
SEED = "fabric-mutants-1"

# GROUPS AND THEIR CHECKS
GROUPS = {
    "rx": ("rtl/rx/", "tb/unit/rx/run.sh"),
    "fec": ("rtl/fec/", "tb/unit/fec/run.sh"),
    "tx": ("rtl/tx/", "tb/unit/tx/run.sh"),
    "core": ("rtl/core/", "tb/unit/core/run.sh"),
    "mgmt": ("rtl/mgmt/", "tb/unit/mgmt/run.sh"),
    "top": (("rtl/clocking/", "rtl/fabric_top.sv"), "tb/top/run_ci.sh"),
    "lpf": ("constraints/fabric_top.lpf", "python3 scripts/gen_lpf.py --check"),
    "flow": ("scripts/flow/", "python3 scripts/mutants/check_flow.py"),
}


def group_of(path):
    for group, (prefixes, _) in GROUPS.items():
        for prefix in prefixes if isinstance(prefixes, tuple) else (prefixes,):
            if path == prefix or (prefix.endswith("/") and path.startswith(prefix)):
                return group
    return None


def group_files(group, root=REPO):
    prefixes, _ = GROUPS[group]
    if group == "lpf":
        return [prefixes]
    if group == "flow":
        return sorted(str(path.relative_to(root)) for path in (root / "scripts" / "flow").glob("*.sh"))
    listed = [line.strip() for line in (root / "rtl" / "files.f").read_text().splitlines() if line.strip()]
    return [path for path in listed if group_of(path) == group and not is_package(root / path)]


def is_package(path):
    text = path.read_text()
    return path.name.endswith("_pkg.sv") or re.search(r"^\s*package\b", text, re.M) is not None


def code_lines(path, text):
    if path.endswith(".lpf"):
        return operators.lpf_code_lines(text)
    if path.endswith(".sh"):
        return operators.shell_code_lines(text)
    return operators.rtl_code_lines(text)


# TABLE
def read_table(path=TABLE):
    if not path.is_file():
        return []
    with path.open(newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != COLUMNS:
            raise SystemExit(f"draw.py: {path} has columns {reader.fieldnames}, expected {COLUMNS}")
        return list(reader)


def append_rows(rows, path=TABLE):
    new_file = not path.is_file() or path.stat().st_size == 0
    if not new_file and not path.read_bytes().endswith(b"\n"):
        raise SystemExit(f"draw.py: {path} does not end with a newline, fix it by hand first")
    with path.open("a", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS, lineterminator="\n")
        if new_file:
            writer.writeheader()
        writer.writerows(rows)


def added_lines(path, revision):
    """Numbers of the lines of path that are new since revision."""
    diff = subprocess.run(["git", "diff", "--no-color", "--no-ext-diff", "-U0", revision, "--", path],
                          cwd=REPO, capture_output=True, text=True)
    if diff.returncode != 0:
        raise SystemExit(f"draw.py: git diff {revision} failed: {diff.stderr.strip()}")
    numbers = set()
    for hunk in re.finditer(r"^@@ -\S+ \+(\d+)(?:,(\d+))? @@", diff.stdout, re.M):
        first, length = int(hunk.group(1)), int(hunk.group(2) or 1)
        numbers.update(range(first, first + length))
    return numbers


# DRAW
def rank(*parts):
    return int.from_bytes(hashlib.sha256(":".join((SEED,) + parts).encode()).digest()[:8], "big")


class FreeBalls:
    """Balls of the package that the LPF leaves free, by bank."""

    def __init__(self, lpf_text):
        sys.path.insert(0, str(REPO / "scripts"))
        import gen_lpf
        self.pins = gen_lpf.Pins(gen_lpf.DEFAULT_DB)
        used = set(re.findall(r'SITE "(\w+)"', lpf_text))
        for ball in list(used):
            mate = self.pins.complement(self.pins.by_ball[ball])
            if mate:
                used.add(mate["ball"])
        self.free = {}
        for ball, pin in self.pins.by_ball.items():
            if ball not in used and pin["bank"] is not None:
                self.free.setdefault(pin["bank"], []).append(ball)
        for balls in self.free.values():
            balls.sort()

    def for_ball(self, ball):
        pin = self.pins.by_ball.get(ball)
        return self.free.get(pin["bank"], []) if pin else []


def sites_of(path, line, free_balls):
    if path.endswith(".lpf"):
        ball = re.search(r'SITE "(\w+)"', line)
        balls = {ball.group(1): free_balls.for_ball(ball.group(1))} if ball and free_balls else None
        sites = operators.lpf_sites(line, balls)
    elif path.endswith(".sh"):
        sites = operators.flow_sites(line)
    else:
        sites = operators.rtl_sites(line)
    return [site for site in sites if line.count(site.original) == 1]


def draw(group, count, table, free_balls, match=None, since=None):
    _, check = GROUPS[group]
    taken = {row["anchor"].strip() for row in table if group_of(row["file"]) == group}
    candidates = []
    for path in group_files(group):
        text = (REPO / path).read_text()
        lines = text.splitlines()
        new = added_lines(path, since) if since else None
        for number, line in code_lines(path, text):
            anchor = line.strip()
            if anchor in taken or sum(1 for other in lines if other.strip() == anchor) != 1:
                continue
            if match and not re.search(match, line):
                continue
            if new is not None and number not in new:
                continue
            sites = sites_of(path, line, free_balls)
            if sites:
                candidates.append((rank(path, anchor), path, number, line, sites))
    candidates.sort()

    rows = []
    for _, path, number, line, sites in candidates[:count]:
        anchor = line.strip()
        applicable = [name for name in operators.OPERATORS if any(site.operator == name for site in sites)]
        operator = applicable[rank(path, anchor, "operator") % len(applicable)]
        choices = [site for site in sites if site.operator == operator]
        site = choices[rank(path, anchor, "site") % len(choices)]
        replacement = site.replacement
        if operator == "locate-move":
            ball = re.search(r'SITE "(\w+)"', site.original).group(1)
            balls = free_balls.for_ball(ball)
            replacement = f'SITE "{balls[rank(path, anchor, "ball") % len(balls)]}"'
        elif operator == "relaxing-option-added":
            option = operators.RELAXING_OPTIONS[rank(path, anchor, "option") % len(operators.RELAXING_OPTIONS)]
            replacement = f"{site.original} {option}"
        rows.append({"file": path, "anchor": line, "operator": operator, "original": site.original,
                     "replacement": replacement, "check": check, "ci": "no", "status": "",
                     "_line": number})
    if len(rows) < count:
        print(f"draw.py: group {group} has only {len(rows)} more candidate lines", file=sys.stderr)
    return rows


def main():
    parser = argparse.ArgumentParser(description="Draw planted faults and append them to the table.")
    parser.add_argument("draws", nargs="+", metavar="GROUP=COUNT", help=f"groups: {', '.join(GROUPS)}")
    parser.add_argument("--dry-run", action="store_true", help="print the rows, append nothing")
    parser.add_argument("--table", type=Path, default=TABLE)
    parser.add_argument("--match", metavar="REGEX",
                        help="draw only from lines that this expression finds, for faults in new logic")
    parser.add_argument("--since", metavar="REVISION",
                        help="draw only from lines added or changed since this commit")
    args = parser.parse_args()

    table = read_table(args.table)
    numbers = [int(row["id"][1:]) for row in table]
    if len(set(numbers)) != len(numbers):
        raise SystemExit("draw.py: the table has duplicate ids")
    next_number = max(numbers, default=0) + 1

    free_balls = None
    new_rows = []
    for item in args.draws:
        group, _, count = item.partition("=")
        if group not in GROUPS or not count.isdigit():
            parser.error(f"bad draw {item}, expected GROUP=COUNT with a group from {', '.join(GROUPS)}")
        if group == "lpf" and free_balls is None:
            free_balls = FreeBalls((REPO / GROUPS["lpf"][0]).read_text())
        for row in draw(group, int(count), table + new_rows, free_balls, args.match, args.since):
            row["id"] = f"M{next_number:03d}"
            next_number += 1
            new_rows.append(row)

    for row in new_rows:
        print(f"{row['id']} {row['file']}:{row.pop('_line')} {row['operator']}: "
              f"{row['original']!r} -> {row['replacement']!r}")
    if not args.dry_run and new_rows:
        append_rows(new_rows, args.table)
        print(f"draw.py: appended {len(new_rows)} rows to {args.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
