#!/usr/bin/env python3
"""Power and static drop of two releases side by side, from their sign-off runs.

Each release is given as NAME=RUN,NETLIST,CONFIG[,OWN_LOG]: the sign-off run
folder (with its power, activity, ir and layout folders), the netlist of its
final layout, its sign-off configuration and, if given, the log of the
project's own power and drop check on the same layout. Each run is split
by scripts/power_breakdown.py's measure() (totals, parts, units, macros)
and its drop is read from report.json and from the run's voltage tables.
The script writes reStructuredText tables: totals and sign-off's groups,
parts, units, macros with their clock events a cycle, the own check beside
sign-off, and each rail's drop with its worst point and the worst point of
named regions of the floorplan.

It fails when a run lacks a figure, a table or an item, when the voltage
tables disagree with report.json's worst drop by more than 0.1 mV, or when
an own check log lacks its power or drop lines.
"""

import argparse
import os
import re
import sys
from types import SimpleNamespace

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_breakdown as pb  # noqa: E402

Failure = pb.Failure
SUPPLY_V = 0.70
NORTH_BAND_UM = 17.0
DELAY_MACRO = re.compile(r"u_delay_buffer\.")


def read_def_macros(path, lef_sizes):
    """Die box and placed macros (name, master, x0, y0, x1, y1) in um."""
    die, macros, units = None, [], 1000.0
    with open(pb.need_file(path, "layout DEF")) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = float(match.group(1))
            match = re.match(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
            if match:
                die = [int(value) / units for value in match.groups()]
            match = re.match(r"\s*- (\S+) (\S+) \+ FIXED \( (\d+) (\d+) \) (\S+)", line)
            if match and match.group(2) in lef_sizes:
                width, height = lef_sizes[match.group(2)]
                if match.group(5) not in ("N", "FN", "S", "FS"):
                    raise Failure(f"{path}: macro {match.group(1)} is turned ({match.group(5)})")
                x0, y0 = int(match.group(3)) / units, int(match.group(4)) / units
                name = match.group(1).replace("\\", "")
                macros.append((name, match.group(2), x0, y0, x0 + width, y0 + height))
    if die is None or not macros:
        raise Failure(f"{path}: no die area or no macro")
    return die, macros


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(pb.need_file(path, "macro LEF")) as handle:
            for line in handle:
                match = re.match(r"MACRO (\S+)", line)
                if match:
                    master = match.group(1)
                match = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
                if match and master:
                    sizes[master] = (float(match.group(1)), float(match.group(2)))
    return sizes


def channels(die, macros):
    """Gaps between horizontally neighbouring delay macros, over their common height."""
    delay = sorted((macro for macro in macros if DELAY_MACRO.match(macro[0])), key=lambda macro: macro[2])
    gaps = []
    for left, right in zip(delay, delay[1:]):
        low, high = max(left[3], right[3]), min(left[5], right[5])
        if right[2] - left[4] > 0.5 and high > low:
            gaps.append((f"x {left[4]:.1f} to {right[2]:.1f}", left[4], low, right[2], high))
    return gaps


def where(x, y, die, macros):
    """A few words on where a point stands against the macros."""
    parts = []
    if y > die[3] - NORTH_BAND_UM:
        parts.append(f"north {NORTH_BAND_UM:.0f} um")
    west = [macro for macro in macros if macro[4] <= x and macro[3] <= y <= macro[5]]
    east = [macro for macro in macros if macro[2] >= x and macro[3] <= y <= macro[5]]
    inside = [macro for macro in macros if macro[2] <= x <= macro[4] and macro[3] <= y <= macro[5]]
    short = lambda macro: macro[0].split(".u_sram")[0].split(".u_macro")[0]  # noqa: E731
    if inside:
        parts.append(f"over {short(inside[0])}")
    else:
        left = max(west, key=lambda macro: macro[4], default=None)
        right = min(east, key=lambda macro: macro[2], default=None)
        parts.append(f"between {short(left) if left else 'the west edge'} and "
                     f"{short(right) if right else 'the east edge'}")
    return ", ".join(parts)


def read_voltages(path, rail):
    points = []
    with open(pb.need_file(path, f"{rail} voltage table")) as handle:
        header = handle.readline().strip().split(",")
        if header[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise Failure(f"{path}: header not understood")
        for number, line in enumerate(handle, 2):
            fields = line.strip().split(",")
            try:
                volts = float(fields[5])
                drop = SUPPLY_V - volts if rail == "VDD" else volts
                points.append((drop * 1e3, fields[0], float(fields[3]), float(fields[4])))
            except (IndexError, ValueError):
                raise Failure(f"{path}:{number}: line not understood") from None
    if not points:
        raise Failure(f"{path} holds no point")
    return points


def drop_of(run, die, macros):
    report = pb.read_report(run)
    items = {item["name"]: item for item in report["checks"].get("ir", {}).get("items", [])}
    rails = {}
    for rail in ("VDD", "VSS"):
        item = items.get(f"drop/{rail}")
        if not item:
            raise Failure(f"{run}: report.json has no ir item drop/{rail}")
        match = re.match(r"([\d.]+) % .*?, ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)", item["text"])
        if not match:
            raise Failure(f"{run}: ir item drop/{rail} not understood: {item['text']}")
        percent, millivolts = float(match.group(1)), float(match.group(2))
        points = read_voltages(os.path.join(run, "ir", f"{rail}.voltage.csv"), rail)
        worst = max(points)
        if abs(worst[0] - millivolts) > 0.1:
            raise Failure(f"{run}: {rail} table's worst drop {worst[0]:.2f} mV, report.json {millivolts} mV")
        regions = {}
        for name, x0, y0, x1, y1 in channels(die, macros):
            inside = [point for point in points if x0 <= point[2] <= x1 and y0 <= point[3] <= y1]
            if not inside:
                raise Failure(f"{run}: no {rail} point in the channel {name}")
            regions[f"channel {name}"] = max(inside)
        north = [point for point in points if point[3] > die[3] - NORTH_BAND_UM]
        if not north:
            raise Failure(f"{run}: no {rail} point in the north band")
        regions[f"north {NORTH_BAND_UM:.0f} um"] = max(north)
        rails[rail] = {"percent": percent, "mv": millivolts, "instance": match.group(3),
                       "x": float(match.group(4)), "y": float(match.group(5)),
                       "where": where(float(match.group(4)), float(match.group(5)), die, macros),
                       "regions": regions}
    return rails


def read_own(path):
    if not path:
        return None
    own = {"macros": {}}
    with open(pb.need_file(path, "own power check log")) as handle:
        for line in handle:
            match = re.match(r"power_check: power ([\d.]+) mW", line)
            if match:
                own["total"] = float(match.group(1))
            match = re.match(r"power_check: drop (VDD|VSS) ([\d.]+) mV, ([\d.]+)%", line)
            if match:
                own[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    missing = [key for key in ("total", "VDD", "VSS") if key not in own]
    if missing:
        raise Failure(f"{path} lacks the own check's {', '.join(missing)}")
    return own


def release(text, work, threads, units, lefs):
    name, sep, rest = text.partition("=")
    fields = rest.split(",")
    if not sep or len(fields) not in (3, 4):
        raise Failure(f"release {text!r} is not NAME=RUN,NETLIST,CONFIG[,OWN_LOG]")
    run, netlist, config = fields[:3]
    args = SimpleNamespace(run=run, netlist=netlist, config=config, work=os.path.join(work, name),
                           units=units, split_table=None, threads=threads)
    measured = pb.measure(args)
    die, macros = read_def_macros(os.path.join(run, "layout", "final.def"), read_lef_sizes(lefs))
    return {"name": name, "run": run, "measured": measured, "drop": drop_of(run, die, macros),
            "own": read_own(fields[3] if len(fields) == 4 else "")}


def change(before, after, digits=3):
    return f"{after - before:+.{digits}f}"


def tables(first, second):
    mw = lambda watts: watts * 1e3  # noqa: E731
    lines = []
    a, b = first["measured"], second["measured"]
    fa, fb = a["figures"], b["figures"]
    head = ["mW", first["name"], second["name"], "Change"]

    lines += pb.section("Totals and sign-off's groups")
    rows = []
    for label, key in (("Total on the workload", "power_mw"), ("Internal", "internal_power_mw"),
                       ("Switching", "switching_power_mw"), ("Leakage", "leakage_power_mw"),
                       ("Sequential (flops whole)", "sequential_power_mw"),
                       ("Combinational", "combinational_power_mw"), ("Clock (tree and gates)", "clock_power_mw"),
                       ("Macros (Liberty and fixed)", "macro_power_mw")):
        if key not in fa or key not in fb:
            raise Failure(f"report.json lacks {key}")
        rows.append([label, f"{fa[key]:.3f}", f"{fb[key]:.3f}", change(fa[key], fb[key])])
    lines += pb.list_table(head, rows)

    lines += pb.section("By part")
    rows = []
    for label, key in (("Macros, clk pins", "macro clock"), ("Macros, other pins and leakage", "macro other"),
                       ("Clock tree buffers and inverters", "tree"), ("Clock gates", "gates"),
                       ("Flop clock pins", "flop clock"), ("Flop data", "flop data"),
                       ("Combinational logic", "logic")):
        va, vb = mw(sum(a["parts"][key])), mw(sum(b["parts"][key]))
        rows.append([label, f"{va:.3f}", f"{vb:.3f}", change(va, vb)])
    rows.append(["Macros, fixed figure of the limits", f"{mw(a['fixed']):.3f}", f"{mw(b['fixed']):.3f}",
                 change(mw(a["fixed"]), mw(b["fixed"]))])
    lines += pb.list_table(head, rows)

    lines += pb.section("By unit")
    rows = []
    for unit in a["by_unit"]:
        if unit not in b["by_unit"]:
            raise Failure(f"unit {unit} is in one release only")
        va, vb = mw(a["by_unit"][unit][1] + a["by_unit"][unit][2]), mw(b["by_unit"][unit][1] + b["by_unit"][unit][2])
        rows.append([unit, f"{va:.3f}", f"{vb:.3f}", change(va, vb)])
    lines += pb.list_table(["mW, macros with their fixed figure"] + head[1:], rows)

    lines += pb.section("By macro")
    rows = []
    for release_, measured in ((first, a), (second, b)):
        for macro in measured["macros"]:
            rows.append([f"``{macro['name']}``", release_["name"], macro["cell"],
                         f"{mw(macro['liberty'] + macro['fixed']):.3f}", f"{mw(macro['fixed']):.3f}",
                         f"{mw(macro['pin']):.3f}", f"{macro['clocked']:.3f}"])
    lines += pb.list_table(["Macro", "Release", "Master", "Total (mW)", "Fixed (mW)", "clk pin (mW)",
                            "Clock events a cycle"], rows)
    sums = []
    for release_, measured in ((first, a), (second, b)):
        delay = [macro for macro in measured["macros"] if DELAY_MACRO.match(macro["name"])]
        sums.append(f"{sum(macro['clocked'] for macro in delay):.3f} in {release_['name']} "
                    f"({len(delay)} macros, {mw(sum(macro['pin'] for macro in delay)):.3f} mW at their clk pins)")
    lines += pb.paragraph("The delay buffer's macros take " + " and ".join(sums) + " clock events a cycle.")

    lines += pb.section("Own check beside sign-off")
    rows = []
    for release_, measured in ((first, a), (second, b)):
        own = release_["own"]
        if own is None:
            continue
        figure = measured["figures"]["power_mw"]
        rows.append([release_["name"], f"{figure:.3f}", f"{own['total']:.3f}", change(figure, own["total"]),
                     f"{release_['drop']['VDD']['percent']:.2f} / {own['VDD'][1]:.2f}",
                     f"{release_['drop']['VSS']['percent']:.2f} / {own['VSS'][1]:.2f}"])
    if not rows:
        raise Failure("no own check log given")
    lines += pb.list_table(["Release", "Sign-off (mW)", "Own check (mW)", "Own minus sign-off",
                            "VDD drop, sign-off / own (%)", "VSS drop, sign-off / own (%)"], rows)

    lines += pb.section("Drop")
    rows = []
    for release_ in (first, second):
        for rail in ("VDD", "VSS"):
            drop = release_["drop"][rail]
            rows.append([release_["name"], rail, f"{drop['mv']:.2f} ({drop['percent']:.2f}%)",
                         f"``{drop['instance']}`` ({drop['x']:.1f}, {drop['y']:.1f}), {drop['where']}"]
                        + ["; ".join(f"{region}: {point[0]:.2f} mV at ({point[2]:.1f}, {point[3]:.1f})"
                                     for region, point in drop["regions"].items())])
    lines += pb.list_table(["Release", "Rail", "Worst drop, mV (% of 0.70 V)", "Worst point",
                            "Worst point of each region"], rows)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("first", help="NAME=RUN,NETLIST,CONFIG[,OWN_LOG], the release before")
    parser.add_argument("second", help="the release after, in the same form")
    parser.add_argument("--work", required=True, help="folder for the OpenROAD sessions")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the macros, for their sizes")
    parser.add_argument("--units", default="flow/unit_picture.py")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--out", help="file to write; standard output if none")
    args = parser.parse_args()
    try:
        first = release(args.first, args.work, args.threads, args.units, args.lef)
        second = release(args.second, args.work, args.threads, args.units, args.lef)
        text = "\n".join(tables(first, second)).rstrip("\n") + "\n"
    except Failure as failure:
        print(f"power_compare: FAIL: {failure}", file=sys.stderr)
        return 1
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"power_compare: FAIL: {type(error).__name__}: {error}", file=sys.stderr)
        return 1
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
        print(f"power_compare: {args.out} written")
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
