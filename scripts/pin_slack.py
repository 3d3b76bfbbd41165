"""Worst setup and hold slack of the paths at named pins, from a sign-off run's timing tables.

Each group is NAME=REGEX. A path belongs to a group when its endpoint or its
startpoint matches the regular expression in full (ports by their name,
instance pins as INSTANCE/PIN). For each group the script reads
timing/MODE/CORNER/sta.tsv of the run, for every mode and corner asked,
and gives the worst setup slack (setup and output setup rows), the worst
hold slack (hold and output hold rows) and the number of rows, split into
paths that end at the pins and paths that start from them. The tables keep
the worst path of each endpoint only; where no hold row starts at the
pins, the worst hold of the endpoints that their setup rows reach is given
with ">=", as a bound from below.

It fails when a table is missing, when a slack row cannot be read, when a
group's regular expression does not compile, or when a group matches no row
in a table: a group that is absent from the timing is not a zero.
"""

import argparse
import os
import re
import sys


class Failure(Exception):
    pass


def read_rows(table):
    if not os.path.isfile(table):
        raise Failure(f"{table} is missing")
    rows = []
    with open(table) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7 or fields[1] not in ("max", "min"):
                raise Failure(f"{table}:{number}: slack row not understood: {line.strip()}")
            check = fields[2]
            if check not in ("setup", "hold", "output setup", "output hold"):
                raise Failure(f"{table}:{number}: unknown check {check!r}")
            try:
                slack = float(fields[4]) * 1000.0
            except ValueError:
                raise Failure(f"{table}:{number}: slack {fields[4]!r} is not a number")
            rows.append((check.split()[-1], slack, fields[5], fields[6]))
    if not rows:
        raise Failure(f"{table} holds no slack row")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="a sign-off run folder")
    parser.add_argument("--group", action="append", required=True, metavar="NAME=REGEX")
    parser.add_argument("--mode", action="append", default=[], help="default: func")
    parser.add_argument("--corner", action="append", default=[], help="default: SS and FF")
    parser.add_argument("--each", action="store_true", help="a line for each matched pin or port")
    args = parser.parse_args()
    modes = args.mode or ["func"]
    corners = args.corner or ["SS", "FF"]
    try:
        groups = []
        for text in args.group:
            name, sep, pattern = text.partition("=")
            if not sep or not name or not pattern:
                raise Failure(f"group {text!r} is not NAME=REGEX")
            try:
                groups.append((name, re.compile(pattern)))
            except re.error as error:
                raise Failure(f"group {name}: {error}")
        print("mode corner group side setup_ps(rows) hold_ps(rows)")
        for mode in modes:
            for corner in corners:
                rows = read_rows(os.path.join(args.run, "timing", mode, corner, "sta.tsv"))
                for group, pattern in groups:
                    found = False
                    names = sorted({row[column] for row in rows for column in (2, 3)
                                    if pattern.fullmatch(row[column])}) if args.each else [None]
                    for name in names:
                        label = name or group
                        one = re.compile(re.escape(name)) if name else pattern
                        found = report(mode, corner, label, one, rows) or found
                    if not found:
                        raise Failure(f"group {group} matches no path in {mode}/{corner}")
    except Failure as failure:
        print(f"pin_slack: FAIL {failure}")
        return 1
    print("pin_slack: done")
    return 0


def report(mode, corner, name, pattern, rows):
    found = False
    for side, column in (("end", 2), ("start", 3)):
        worst = {}
        for row in rows:
            if pattern.fullmatch(row[column]):
                check, slack = row[0], row[1]
                count, low = worst.get(check, (0, None))
                worst[check] = (count + 1, slack if low is None else min(low, slack))
        if not worst:
            continue
        found = True
        if side == "start" and "hold" not in worst:
            # The tables keep each endpoint's worst path, so a
            # path from the pins that is not the worst at its
            # endpoint has no hold row: give the endpoints'
            # worst hold, a bound from below, marked >=.
            ends = {row[2] for row in rows if pattern.fullmatch(row[3])}
            holds = [row[1] for row in rows if row[0] == "hold" and row[2] in ends]
            if holds:
                worst["hold"] = (len(holds), min(holds))
                bound = ">="
            else:
                bound = ""
        else:
            bound = ""
        cells = []
        for check in ("setup", "hold"):
            count, low = worst.get(check, (0, None))
            mark = bound if check == "hold" else ""
            cells.append("-" if low is None else f"{mark}{low:+.1f}({count})")
        print(f"{mode} {corner} {name} {side} {cells[0]} {cells[1]}")
    return found


if __name__ == "__main__":
    sys.exit(main())
