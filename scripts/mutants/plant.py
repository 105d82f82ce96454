#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

import operators
from draw import COLUMNS, group_of

REPO = Path(__file__).resolve().parents[2]
MINIMUM_CI_ROWS = 3
ENVIRONMENT = ("PATH", "HOME", "USER", "LANG", "LC_ALL", "TERM", "SHELL", "VERILATOR_ROOT")


# TABLE
def read_table(path):
    if not path.is_file():
        raise SystemExit(f"plant.py: table {path} not found")
    with path.open(newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != COLUMNS:
            raise SystemExit(f"plant.py: {path} has columns {reader.fieldnames}, expected {COLUMNS}")
        rows = list(reader)
    problems = []
    seen = set()
    for row in rows:
        where = f"row {row['id'] or '?'}"
        if not re.fullmatch(r"M\d{3,}", row["id"]) or row["id"] in seen:
            problems.append(f"{where}: id missing, malformed or repeated")
        seen.add(row["id"])
        if row["operator"] not in operators.OPERATORS:
            problems.append(f"{where}: operator {row['operator']!r} is not in the fixed list")
        if group_of(row["file"]) is None:
            problems.append(f"{where}: {row['file']} belongs to no group")
        if not row["anchor"].strip() or not row["original"] or not row["check"].strip():
            problems.append(f"{where}: anchor, original fragment and check must be given")
        if row["original"] not in row["anchor"]:
            problems.append(f"{where}: the original fragment is not part of the anchor")
        if row["ci"] not in ("yes", "no"):
            problems.append(f"{where}: ci must be yes or no")
        if row["status"] and not row["status"].startswith("equivalent"):
            problems.append(f"{where}: status must be empty or start with 'equivalent'")
    if problems:
        raise SystemExit("plant.py: " + "\n  ".join(["table is broken:"] + problems))
    return {row["id"]: row for row in rows}


def is_settings(row):
    return group_of(row["file"]) in ("lpf", "flow")


def is_equivalent(row):
    return row["status"].startswith("equivalent")


def command_select(args):
    table = read_table(args.table)
    ci_rows = [row for row in table.values() if row["ci"] == "yes"]
    rule_broken = False
    if len(ci_rows) < MINIMUM_CI_ROWS:
        print(f"plant.py: the table has {len(ci_rows)} CI rows, at least {MINIMUM_CI_ROWS} are needed",
              file=sys.stderr)
        rule_broken = True
    if not any(is_settings(row) for row in ci_rows):
        print("plant.py: no CI row plants a fault in the constraints or the flow settings", file=sys.stderr)
        rule_broken = True
    if any(is_equivalent(row) for row in ci_rows):
        print("plant.py: a row marked equivalent cannot be a CI row", file=sys.stderr)
        rule_broken = True

    if args.all:
        chosen = list(table.values())
    elif args.ids:
        missing = [name for name in args.ids if name not in table]
        if missing:
            raise SystemExit(f"plant.py: no rows {missing} in {args.table}")
        chosen = [table[name] for name in args.ids]
    else:
        chosen = ci_rows
    checks = sorted({row["check"] for row in chosen if not is_equivalent(row)})
    plan = {"rows": [row["id"] for row in chosen], "checks": checks}
    (args.out / "plan.json").write_text(json.dumps(plan, indent=1))
    for index in range(len(checks)):
        print(f"clean {index}")
    for row in chosen:
        if not is_equivalent(row):
            print(f"mutant {row['id']}")
    return 1 if rule_broken else 0


# COPIES
def tracked_files():
    """Tracked and untracked but not ignored files that exist in the working tree."""
    listing = subprocess.run(["git", "ls-files", "-z", "--cached", "--others", "--exclude-standard"],
                             cwd=REPO, capture_output=True, check=True).stdout.decode()
    names = sorted(name for name in set(listing.split("\0")) if name and (REPO / name).is_file())
    if not names:
        raise SystemExit("plant.py: git lists no files to copy")
    return names


def copy_tree(source, destination, names):
    if destination.exists():
        shutil.rmtree(destination)
    for name in names:
        target = destination / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(source / name, target)


def search_scope(tree, row):
    group = group_of(row["file"])
    if group == "lpf":
        return sorted(tree.glob("constraints/*.lpf"))
    if group == "flow":
        return sorted((tree / "scripts" / "flow").glob("*"))
    return sorted(tree.glob("rtl/**/*.sv"))


def find_anchor(tree, row):
    """Return (path, line index, outcome). The named file is searched first."""
    anchor = row["anchor"].strip()
    named = tree / row["file"]
    places = []
    if named.is_file():
        lines = named.read_text().split("\n")
        places = [(named, index) for index, line in enumerate(lines) if line.strip() == anchor]
    if not places:
        for path in search_scope(tree, row):
            if path == named or not path.is_file():
                continue
            lines = path.read_text().split("\n")
            places += [(path, index) for index, line in enumerate(lines) if line.strip() == anchor]
    if not places:
        return None, None, "ANCHOR LOST"
    if len(places) > 1:
        where = ", ".join(f"{path.relative_to(tree)}:{index + 1}" for path, index in places)
        return None, None, f"ANCHOR AMBIGUOUS ({where})"
    return places[0][0], places[0][1], None


def plant(tree, row):
    path, index, problem = find_anchor(tree, row)
    if problem:
        return None, problem
    lines = path.read_text().split("\n")
    line = lines[index]
    if line.count(row["original"]) != 1:
        return None, f"FRAGMENT LOST ({path.relative_to(tree)}:{index + 1})"
    lines[index] = line.replace(row["original"], row["replacement"])
    path.write_text("\n".join(lines))
    return f"{path.relative_to(tree)}:{index + 1}", None


# BUILD PROBE
def probe(tree, relative):
    """True when the changed file still builds: RTL elaborates, LPF parses, scripts parse."""
    path = tree / relative
    if relative.endswith(".lpf"):
        for line in path.read_text().splitlines():
            code = line.split("#", 1)[0].strip()
            if code and (not operators.LPF_STATEMENT.match(code) or code.count('"') % 2):
                return False, f"bad LPF statement: {line}"
        return True, ""
    if relative.endswith(".sh"):
        first = path.read_text().split("\n", 1)[0]
        shell = "bash" if "bash" in first else "sh"
        result = subprocess.run([shell, "-n", str(path)], capture_output=True, text=True)
        return result.returncode == 0, result.stderr
    modules = re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M)
    if not modules:
        return False, f"no module in {relative}"
    listed = [line.strip() for line in (tree / "rtl" / "files.f").read_text().splitlines() if line.strip()]
    # files that the list does not name yet are read after it, so that a
    # new part does not break the probe
    extra = sorted(str(item.relative_to(tree)) for item in tree.glob("rtl/**/*.sv")
                   if str(item.relative_to(tree)) not in listed)
    datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True, check=True).stdout.strip()
    tops = " ".join(f"--top {name}" for name in modules)
    script = f"read_slang --empty-blackboxes {datdir}/ecp5/cells_bb.v {' '.join(listed + extra)} {tops}"
    result = subprocess.run(["yosys", "-p", script], cwd=tree, capture_output=True, text=True,
                            env=dict(os.environ, TMPDIR="/tmp"))
    errors = [line for line in (result.stdout + result.stderr).splitlines() if "error" in line.lower()]
    return result.returncode == 0, "\n".join(errors[-40:]) + "\n"


# CHECKS
def run_check(tree, check, log, limit):
    environment = {name: os.environ[name] for name in ENVIRONMENT if name in os.environ}
    environment.update(TMPDIR="/tmp", PYTHONPATH=str(tree / "model"))
    start = time.monotonic()
    with log.open("w") as handle:
        process = subprocess.Popen(["bash", "-c", check], cwd=tree, env=environment, stdout=handle,
                                   stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=limit)
        except subprocess.TimeoutExpired:
            # the simulators run below the shell, so stop the whole group
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = "timeout"
    return status, round(time.monotonic() - start)


def command_job(args):
    plan = json.loads((args.out / "plan.json").read_text())
    table = read_table(args.table)
    if args.kind == "clean":
        check = plan["checks"][int(args.name)]
        tree = args.out / "clean"
        status, seconds = run_check(tree, check, args.out / f"clean-{args.name}.log", args.limit)
        result = {"check": check, "status": status, "seconds": seconds}
        (args.out / f"clean-{args.name}.json").write_text(json.dumps(result))
        return 0

    row = table[args.name]
    tree = args.out / row["id"]
    result = {"id": row["id"], "check": row["check"], "where": "", "problem": "", "status": None, "seconds": 0}
    names = (args.out / "files.txt").read_text().splitlines()
    copy_tree(args.out / "clean", tree, names)
    where, problem = plant(tree, row)
    result["where"] = where or row["file"]
    if problem:
        result["problem"] = problem
    else:
        relative = where.split(":")[0]
        builds, detail = probe(tree, relative)
        if not builds:
            clean_builds, _ = probe(args.out / "clean", relative)
            result["problem"] = "DOES NOT BUILD" if clean_builds else "PROBE FAILS CLEAN"
            (args.out / f"{row['id']}.probe.log").write_text(detail)
        else:
            status, seconds = run_check(tree, row["check"], args.out / f"{row['id']}.log", args.limit)
            result.update(status=status, seconds=seconds)
    (args.out / f"{row['id']}.json").write_text(json.dumps(result))
    return 0


# REPORT
def command_report(args):
    plan = json.loads((args.out / "plan.json").read_text())
    table = read_table(args.table)
    clean = {}
    for index, check in enumerate(plan["checks"]):
        path = args.out / f"clean-{index}.json"
        clean[check] = json.loads(path.read_text()) if path.is_file() else {"status": "not run", "seconds": 0}

    header = f"{'id':5} {'line':32} {'operator':20} {'check':40} {'clean':>9} {'mutant':>9}  result"
    print(header)
    print("-" * len(header))
    failures = 0
    for name in plan["rows"]:
        row = table[name]
        if is_equivalent(row):
            print(f"{name:5} {row['file']:32} {row['operator']:20} {row['check']:40} {'':>9} {'':>9}  "
                  f"listed as {row['status']}")
            continue
        path = args.out / f"{name}.json"
        result = json.loads(path.read_text()) if path.is_file() else {"where": row["file"], "problem": "NOT RUN",
                                                                      "status": None, "seconds": 0}
        reference = clean[row["check"]]
        clean_text = f"{reference['status']}/{reference['seconds']}s" if reference["status"] != 0 else \
            f"pass/{reference['seconds']}s"
        mutant_text = ""
        if result["problem"]:
            verdict = result["problem"]
        elif reference["status"] != 0:
            verdict = "CHECK FAILS CLEAN"
        elif result["status"] == 0:
            verdict = "MISSED"
        elif result["status"] == "timeout":
            verdict = "caught (timeout)"
        else:
            verdict = "caught"
        if result["status"] is not None:
            mutant_text = f"{'pass' if result['status'] == 0 else 'fail'}/{result['seconds']}s"
        if not verdict.startswith("caught"):
            failures += 1
        print(f"{name:5} {result['where']:32} {row['operator']:20} {row['check']:40} {clean_text:>9} "
              f"{mutant_text:>9}  {verdict}")
    run = len([name for name in plan["rows"] if not is_equivalent(table[name])])
    print(f"\n{run - failures} of {run} planted faults caught")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Plant the faults of the mutant table and judge the checks.")
    parser.add_argument("--table", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--limit", type=int, default=1800, help="seconds allowed for one check")
    commands = parser.add_subparsers(dest="command", required=True)
    select = commands.add_parser("select", help="list the jobs of the chosen rows")
    select.add_argument("--all", action="store_true")
    select.add_argument("ids", nargs="*")
    commands.add_parser("copy-clean", help="copy the unchanged repository")
    job = commands.add_parser("job", help="run one clean check or one mutant")
    job.add_argument("kind", choices=("clean", "mutant"))
    job.add_argument("name")
    commands.add_parser("report", help="print the results")
    args = parser.parse_args()
    args.out = args.out.resolve()
    args.out.mkdir(parents=True, exist_ok=True)

    if args.command == "select":
        return command_select(args)
    if args.command == "copy-clean":
        names = tracked_files()
        copy_tree(REPO, args.out / "clean", names)
        (args.out / "files.txt").write_text("\n".join(names) + "\n")
        return 0
    if args.command == "job":
        return command_job(args)
    return command_report(args)


if __name__ == "__main__":
    sys.exit(main())
