#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

UNITS = [
    ("rtl/rx/", "receiver"),
    ("rtl/fec/", "decoder"),
    ("rtl/core/", "core"),
    ("rtl/tx/", "transmitter"),
    ("rtl/mgmt/", "management"),
    ("rtl/clocking/", "clocking"),
    ("rtl/", "top"),
]

POINT = re.compile(r"^C '(.*)' (\d+)$")


class CoverageError(Exception):
    pass


def unit_of(path):
    for prefix, unit in UNITS:
        if path.startswith(prefix):
            return unit
    return None


def expand(ranges):
    lines = []
    for part in ranges.split(","):
        first, _, last = part.partition("-")
        lines.extend(range(int(first), int(last or first) + 1))
    return lines


def relative(path, root):
    path = os.path.normpath(path if os.path.isabs(path) else os.path.join(root, path))
    return os.path.relpath(path, root).replace(os.sep, "/")


def read_points(filename, root):
    """Hit counts of every RTL line, one count for each coverage point on it.

    Points of one line, such as both arms of a one-line conditional, are kept
    apart, and points of several instances are added up.
    """
    counts = collections.defaultdict(int)
    try:
        with open(filename, encoding="latin-1") as handle:
            text = handle.read().splitlines()
    except OSError as error:
        raise CoverageError("cannot read %s: %s" % (filename, error.strerror))
    if not text or not text[0].startswith("# SystemC::Coverage"):
        raise CoverageError("%s is not a Verilator coverage file" % filename)

    for number, line in enumerate(text[1:], 2):
        if not line.strip() or line.startswith("#"):
            continue
        match = POINT.match(line)
        if not match:
            raise CoverageError("%s line %d cannot be parsed: %.60r" % (filename, number, line))
        fields = {}
        for item in match.group(1).split("\x01"):
            if item:
                key, separator, value = item.partition("\x02")
                if not separator:
                    raise CoverageError("%s line %d has a field without a value" % (filename, number))
                fields[key] = value
        if "f" not in fields or "t" not in fields:
            raise CoverageError("%s line %d has no file or type" % (filename, number))

        # else arms without a body carry no lines
        if not fields.get("S"):
            continue
        path = relative(fields["f"], root)
        if not path.startswith("rtl/"):
            continue
        try:
            lines = expand(fields["S"])
        except ValueError:
            raise CoverageError("%s line %d has a bad line list %r" % (filename, number, fields["S"]))
        key = (path, fields.get("l"), fields.get("n"), fields["t"], fields.get("o"), fields["S"])
        for source_line in lines:
            counts[(path, source_line, key)] += int(match.group(2))

    lines = collections.defaultdict(list)
    for (path, source_line, _), count in counts.items():
        lines[(path, source_line)].append(count)
    if not lines:
        raise CoverageError("%s holds no coverage of rtl/" % filename)
    return lines


def read_exclusions(filename, root):
    """Entries of the form 'path:first[-last] | text on the first line | reason'."""
    entries = []
    try:
        with open(filename) as handle:
            text = handle.read().splitlines()
    except OSError as error:
        raise CoverageError("cannot read %s: %s" % (filename, error.strerror))
    for number, line in enumerate(text, 1):
        if not line.strip() or line.startswith("#"):
            continue
        location, separator, rest = line.partition(" | ")
        anchor, separator_2, reason = rest.rpartition(" | ")
        match = re.fullmatch(r"(rtl/\S+):(\d+)(?:-(\d+))?", location.strip())
        if not (separator and separator_2 and match and anchor.strip()):
            raise CoverageError("%s line %d cannot be parsed" % (filename, number))
        if len(reason.split()) < 3:
            raise CoverageError("%s line %d gives no reason" % (filename, number))
        path, first = match.group(1), int(match.group(2))
        last = int(match.group(3) or first)
        try:
            with open(os.path.join(root, path)) as handle:
                source = handle.read().splitlines()
        except OSError:
            raise CoverageError("%s line %d names a missing file %s" % (filename, number, path))
        if last < first or last > len(source) or anchor.strip() not in source[first - 1]:
            raise CoverageError("%s line %d: %s line %d does not contain %r, the entry is stale"
                                % (filename, number, path, first, anchor.strip()))
        entries.append((number, path, first, last, reason.strip()))
    return entries


def source_text(root, path, line, cache):
    if path not in cache:
        try:
            with open(os.path.join(root, path)) as handle:
                cache[path] = handle.read().splitlines()
        except OSError:
            cache[path] = []
    text = cache[path]
    return text[line - 1].strip() if line <= len(text) else "(line not in the current file)"


def main():
    parser = argparse.ArgumentParser(description="Line coverage of the RTL from merged Verilator coverage.")
    parser.add_argument("data", help="merged coverage file from verilator_coverage --write")
    parser.add_argument("--root", default=os.path.normpath(os.path.join(os.path.dirname(__file__), "..")))
    parser.add_argument("--exclusions", help="exclusion list, every entry with its reason")
    parser.add_argument("--threshold", type=float, default=90.0, help="minimum total line coverage in percent")
    args = parser.parse_args()
    root = os.path.abspath(args.root)

    try:
        lines = read_points(args.data, root)
        entries = read_exclusions(args.exclusions, root) if args.exclusions else []
    except CoverageError as error:
        print("FAIL: %s" % error)
        return 1

    # EXCLUSIONS
    # An entry must name instrumented lines that were never hit, so that an
    # entry cannot outlive the reason it gives.
    excluded = {}
    status = 0
    for number, path, first, last, reason in entries:
        named = [(path, line) for line in range(first, last + 1) if (path, line) in lines]
        if not named:
            print("FAIL: exclusion on line %d names no instrumented line" % number)
            status = 1
        for key in named:
            if min(lines[key]) > 0:
                print("FAIL: exclusion on line %d names %s:%d, which is covered" % (number, *key))
                status = 1
            excluded[key] = reason

    # TABLE
    totals = collections.OrderedDict((unit, [0, 0, 0]) for _, unit in UNITS)
    uncovered = collections.defaultdict(list)
    for (path, line), counts in sorted(lines.items()):
        unit = unit_of(path)
        totals[unit][0] += 1
        if (path, line) in excluded:
            totals[unit][2] += 1
        elif min(counts) > 0:
            totals[unit][1] += 1
        else:
            uncovered[unit].append((path, line))

    def percent(lines_total, covered, excluded_lines):
        counted = lines_total - excluded_lines
        return 100.0 * covered / counted if counted else 100.0

    print("%-12s %6s %8s %9s %10s %9s" % ("unit", "lines", "covered", "excluded", "uncovered", "coverage"))
    empty = []
    for unit, (lines_total, covered, excluded_lines) in totals.items():
        if not lines_total:
            empty.append(unit)
            print("%-12s %6d %8s %9s %10s %9s" % (unit, 0, "-", "-", "-", "-"))
            continue
        print("%-12s %6d %8d %9d %10d %8.1f %%" % (unit, lines_total, covered, excluded_lines,
                                                   lines_total - covered - excluded_lines,
                                                   percent(lines_total, covered, excluded_lines)))
    total = [sum(values[column] for values in totals.values()) for column in range(3)]
    total_percent = percent(*total)
    print("%-12s %6d %8d %9d %10d %8.1f %%" % ("total", total[0], total[1], total[2],
                                               total[0] - total[1] - total[2], total_percent))
    raw_covered = sum(1 for counts in lines.values() if min(counts) > 0)
    print("%-12s %6d %8d %9s %10d %8.1f %%" % ("no exclusion", total[0], raw_covered, "", total[0] - raw_covered,
                                               100.0 * raw_covered / total[0]))

    # UNCOVERED LINES
    cache = {}
    for unit in totals:
        if not uncovered[unit]:
            continue
        print("\nuncovered in %s:" % unit)
        groups = []
        for path, line in uncovered[unit]:
            if groups and groups[-1][0] == path and line - groups[-1][2] <= 1:
                groups[-1][2] = line
            else:
                groups.append([path, line, line])
        for path, first, last in groups:
            where = "%s:%d" % (path, first) if first == last else "%s:%d-%d" % (path, first, last)
            print("  %-36s %s" % (where, source_text(root, path, first, cache)))

    if excluded:
        print("\nexcluded: %d lines in %d entries" % (len(excluded), len(entries)))

    for unit in empty:
        print("FAIL: no line of the %s is instrumented" % unit)
        status = 1
    if total_percent < args.threshold:
        print("FAIL: line coverage %.1f %% is below %.1f %%" % (total_percent, args.threshold))
        status = 1
    elif status == 0:
        print("PASS: line coverage %.1f %% (at least %.1f %%)" % (total_percent, args.threshold))
    return status


if __name__ == "__main__":
    sys.exit(main())
