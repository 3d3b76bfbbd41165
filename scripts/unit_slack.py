"""Worst setup and hold slack of each endpoint unit, from a sign-off run's timing tables."""

import argparse
import os
import re
import sys


def unit_of(pin):
    if "/" not in pin:
        return "ports"
    scopes = []
    for part in pin.split("/")[0].split(".")[:-1]:
        if not re.match(r"(u|g)_", part):
            break
        if not part.startswith("g_"):
            scopes.append(part)
    return ".".join(scopes[:2]) if scopes else "top"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="a sign-off run folder")
    parser.add_argument("--mode", default="func")
    args = parser.parse_args()
    worst = {}
    for corner, check in (("SS", "setup"), ("FF", "hold")):
        table = os.path.join(args.run, "timing", args.mode, corner, "sta.tsv")
        if not os.path.isfile(table):
            sys.exit(f"unit_slack: FAIL {table} is missing")
        lines = 0
        with open(table) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] != "slack" or fields[2] != check:
                    continue
                lines += 1
                key = (unit_of(fields[5]), check)
                slack = float(fields[4]) * 1000.0
                if key not in worst or slack < worst[key][0]:
                    worst[key] = (slack, fields[6], fields[5])
        if not lines:
            sys.exit(f"unit_slack: FAIL no {check} slack in {table}")
    for (unit, check), (slack, start, end) in sorted(worst.items(), key=lambda item: (item[0][1], item[1][0])):
        print(f"{check}\t{unit}\t{slack:.1f}\t{start}\t{end}")


if __name__ == "__main__":
    main()
