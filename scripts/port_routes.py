#!/usr/bin/env python3
"""Where the routes of named ports run against the macros, from a routed DEF.

For each port that matches the regular expression, the script reads the
wires of the port's net and gives, on each layer, the length that runs
over a macro's width north of its top edge (the margin between macro and
die edge), the length over the macro itself, and the length elsewhere,
with the cells that the net reaches and their places. Macro sizes come
from the LEF files given.

It fails when the DEF has no NETS section, when no port matches, or when
a net's wire statement cannot be read.
"""

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_compare import Failure, read_def_macros, read_lef_sizes  # noqa: E402

STATEMENT = re.compile(r"^(M\d+)\s*(.*)$", re.S)


def segments(text):
    text = re.sub(r"RECT \([^)]*\)", "", text)
    for statement in re.split(r"\b(?:ROUTED|NEW)\s+", text)[1:]:
        match = STATEMENT.match(statement.strip().rstrip(";"))
        if not match:
            raise Failure(f"wire statement {statement.strip()!r} not understood")
        layer, points = match.groups()
        current, path = None, []
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", points):
            try:
                current = (current[0] if x == "*" else int(x), current[1] if y == "*" else int(y)) \
                    if current else (int(x), int(y))
            except (TypeError, ValueError):
                raise Failure(f"wire point ({x} {y}) not understood") from None
            path.append(current)
        for start, end in zip(path, path[1:]):
            yield layer, start, end


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("ports", help="regular expression of port names, in full")
    parser.add_argument("--lef", action="append", required=True, help="macro LEF, for the sizes")
    args = parser.parse_args()
    try:
        die, macros = read_def_macros(args.def_file, read_lef_sizes(args.lef))
        with open(args.def_file) as handle:
            text = handle.read()
        units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        if "\nNETS " not in text:
            raise Failure(f"{args.def_file} has no NETS section")
        places = dict((name.replace("\\", ""), (int(x) / units, int(y) / units)) for name, x, y in
                      re.findall(r"\n\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (\d+) (\d+) \)", text))
        nets = text[text.index("\nNETS "):text.index("END NETS")]
        pattern = re.compile(args.ports)
        found = 0
        print("port | layer lengths in um: margin north of a macro; over a macro; elsewhere | cells reached")
        for block in re.split(r"\n\s*- ", nets):
            ports = [port for port in re.findall(r"\( PIN (\S+) \)", block) if pattern.fullmatch(port)]
            if not ports:
                continue
            found += 1
            lengths = {"margin": defaultdict(float), "over": defaultdict(float), "elsewhere": defaultdict(float)}
            for layer, start, end in segments(block.split("+ USE")[-1]):
                length = (abs(end[0] - start[0]) + abs(end[1] - start[1])) / units
                x, y = (start[0] + end[0]) / 2 / units, (start[1] + end[1]) / 2 / units
                under = [macro for macro in macros if macro[2] <= x <= macro[4]]
                if any(macro[5] < y for macro in under):
                    place = "margin" if all(macro[5] < y for macro in under) else "over"
                elif any(macro[3] <= y <= macro[5] for macro in under):
                    place = "over"
                else:
                    place = "elsewhere"
                lengths[place][layer] += length
            cells = [f"{name} ({places[name][0]:.1f}, {places[name][1]:.1f})"
                     for name in re.findall(r"\( (\S+) \S+ \)", block.split("+")[0])
                     if name != "PIN" and name in places]
            show = lambda table: " ".join(f"{layer} {value:.1f}" for layer, value in sorted(table.items())  # noqa: E731
                                          if value >= 0.05) or "-"
            print(f"{ports[0]} | {show(lengths['margin'])}; {show(lengths['over'])}; "
                  f"{show(lengths['elsewhere'])} | {', '.join(cells)}")
        if not found:
            raise Failure(f"no port matches {args.ports}")
    except Failure as failure:
        print(f"port_routes: FAIL {failure}")
        return 1
    except (OSError, AttributeError, ValueError) as error:
        print(f"port_routes: FAIL {type(error).__name__}: {error}")
        return 1
    print(f"port_routes: {found} ports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
