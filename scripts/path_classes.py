#!/usr/bin/env python3
# ============================================================================
# path_classes.py  Setup path classes under a slack threshold
# ============================================================================
"""Lists setup path classes with little slack, from sign-off's endpoint table
and from OpenSTA path reports, with the slack each keeps at a shorter period.

A class is a start register group and an end register group, with every bit
and generate index replaced by [*]."""

import argparse
import collections
import re
import sys


def path_class(name):
    name = re.sub(r"\[\d+\]", "[*]", name)
    return re.sub(r"\$_\w+", "", name)


def read_table(path, mode_kind):
    rows = []
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != "max":
                continue
            if len(fields) < 7:
                sys.exit(f"FAIL unparsed slack line in {path}: {line.strip()}")
            rows.append((fields[2], float(fields[4]) * 1000.0, fields[6], fields[5]))
    if not rows:
        sys.exit(f"FAIL no setup slack in {path}")
    return rows


def read_report(path):
    rows = []
    text = open(path).read()
    for block in re.split(r"\n(?=Startpoint:)", text):
        start = re.search(r"Startpoint: (\S+)", block)
        end = re.search(r"Endpoint: (\S+)", block)
        kind = re.search(r"Path Type: (\w+)", block)
        slack = re.search(r"(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block)
        if not (start and end and kind and slack):
            continue
        if kind.group(1) != "max":
            continue
        rows.append(("setup", float(slack.group(1)), start.group(1), end.group(1)))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", action="append", default=[], help="sign-off sta.tsv")
    parser.add_argument("--report", action="append", default=[], help="OpenSTA path report, ps")
    parser.add_argument("--threshold", type=float, default=60.0, help="ps at the old period")
    parser.add_argument("--loss", type=float, default=55.5, help="ps lost at the new period")
    args = parser.parse_args()

    rows = []
    for path in args.table:
        rows += [(path,) + row for row in read_table(path, "setup")]
    for path in args.report:
        found = read_report(path)
        if not found:
            sys.exit(f"FAIL no setup path in {path}")
        rows += [(path,) + row for row in found]

    classes = collections.defaultdict(list)
    for source, kind, slack, start, end in rows:
        if slack < args.threshold:
            classes[(kind, path_class(start), path_class(end))].append(slack)

    print(f"# setup classes under {args.threshold:.0f} ps, and their slack after losing {args.loss:.1f} ps")
    print(f"{'worst_ps':>9} {'new_ps':>8} {'ends':>5}  class")
    for (kind, start, end), slacks in sorted(classes.items(), key=lambda item: min(item[1])):
        worst = min(slacks)
        print(f"{worst:9.1f} {worst - args.loss:8.1f} {len(slacks):5d}  {kind}: {start} -> {end}")
    print(f"# {sum(len(s) for s in classes.values())} endpoints in {len(classes)} classes")


if __name__ == "__main__":
    main()
