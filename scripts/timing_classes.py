"""Where the time goes: setup paths of placed databases by unit and by class.

Reads folders written by scripts/timing_paths.tcl (paths.json, wns.txt,
tns.txt, inputs_DELAY.json) and writes a reStructuredText note with, for
each database, its failing endpoints and TNS, the worst slack of each
endpoint unit, and the worst path of each class split into its stages.
A section named Plan in an existing note is kept.
"""

import argparse
import json
import os
import re
import shlex
import sys
import textwrap
from collections import OrderedDict


class Failure(Exception):
    pass


# CLASSES
# Checked in order; the first that matches a path names it. Each takes the
# startpoint, the endpoint and the instances that the path passes.
CLASSES = [
    ("window-macro read data into the window adders",
     lambda s, e, insts: re.match(r"u_(moments|pilot_sums)\.u_window\.u_macro/", s)),
    ("delay-buffer data into the derotator products",
     lambda s, e, insts: s.startswith("u_delay_buffer.") and e.startswith("u_derotator.")),
    ("ingress buffer into the Stokes squares",
     lambda s, e, insts: s.startswith("u_ingress.") and re.match(r"u_(moments|pilot_sums)\.", e)),
    ("solver CORDIC",
     lambda s, e, insts: any(".u_cordic." in name for name in insts + [s, e])),
    ("solver power iteration",
     lambda s, e, insts: "u_solver.u_iteration." in s or "u_solver.u_iteration." in e),
    ("solver, other",
     lambda s, e, insts: s.startswith("u_solver.") or e.startswith("u_solver.")),
    ("sample inputs",
     lambda s, e, insts: s.startswith("in_")),
    ("sample outputs",
     lambda s, e, insts: e.startswith("out_")),
    ("Stokes moments and window sums",
     lambda s, e, insts: re.match(r"u_(moments|pilot_sums)\.", e)),
    ("derotator, other",
     lambda s, e, insts: e.startswith("u_derotator.")),
    ("delay buffer, other",
     lambda s, e, insts: e.startswith("u_delay_buffer.")),
]


def unit_of(name):
    """A cell's or pin's unit: its leading u_ and g_ scopes, or top."""
    if "/" in name:
        name = name.split("/")[0]
    parts = name.split(".")
    scopes = []
    for part in parts[:-1]:
        if re.match(r"(u|g)_", part):
            scopes.append(re.sub(r"\[\d+\]", "", part))
        else:
            break
    if not scopes:
        return "top" if "." not in name and not re.match(r"(in|out)_", name) else name
    # Lanes and banks count as their unit.
    return ".".join(scope for scope in scopes if not scope.startswith("g_")) or scopes[0]


UNCERTAINTY = 27.0  # ps, core_clk setup uncertainty of the constraints

REPAIR = re.compile(r"^(rebuffer|split|wire|place|input|output|clone|buffer|hold|max_cap|max_length|fanout)\d+")


def stage_of(instance, cell):
    if REPAIR.match(instance):
        return "repair buffers"
    return "logic " + unit_of(instance)


def endpoint_unit(pin):
    if "/" not in pin:
        return "port " + re.sub(r"\[\d+\]$", "", pin).rstrip("_0123456789") + "*" if re.match(r"(in|out)_", pin) else pin
    return unit_of(pin)


def ps(seconds):
    return seconds * 1e12


def path_stages(check):
    """Delay of each stage of a setup path, in ps, and its totals."""
    source_clock = check.get("source_clock_path", [])
    target_clock = check.get("target_clock_path", [])
    launch_at = ps(source_clock[-1]["arrival"]) if source_clock else 0.0
    capture_at = ps(target_clock[-1]["arrival"]) if target_clock else 0.0
    pins = check["source_path"]
    stages = OrderedDict()
    start = ps(pins[0]["arrival"])
    first = pins[0]
    if "/" in first["pin"]:
        kind = "macro access" if first["cell"].startswith("fakeram") else "clock to output"
        stages[kind] = start - launch_at
        previous = start
    else:
        stages["input delay"] = start - launch_at
        previous = start
    wire = 0.0
    instances = []
    for index in range(1, len(pins)):
        pin = pins[index]
        arrival = ps(pin["arrival"])
        delta = arrival - previous
        previous = arrival
        same = pin["instance"] and pin["instance"] == pins[index - 1]["instance"]
        if same:
            name = stage_of(pin["instance"], pin["cell"])
            stages[name] = stages.get(name, 0.0) + delta
            instances.append(pin["instance"])
        else:
            wire += delta
    stages["wires"] = wire
    period = None
    return stages, launch_at, capture_at, instances


def classify(check, instances):
    start, end = check["startpoint"], check["endpoint"]
    for name, rule in CLASSES:
        if rule(start, end, instances):
            return name
    return f"{unit_of(start) if '/' in start else 'ports'} to {endpoint_unit(end)}"


def read_run(folder, period):
    paths_file = os.path.join(folder, "paths.json")
    if not os.path.isfile(paths_file):
        raise Failure(f"{paths_file} is missing")
    with open(paths_file) as handle:
        checks = json.load(handle).get("checks")
    if checks is None:
        raise Failure(f"{paths_file} has no checks")
    figures = {}
    for name in ("wns", "tns"):
        text = open(os.path.join(folder, f"{name}.txt")).read()
        match = re.search(r"(-?\d+(\.\d+)?)\s*$", text.strip())
        if not match:
            raise Failure(f"{folder}/{name}.txt: no figure in {text!r}")
        figures[name] = float(match.group(1))
    paths = []
    for check in checks:
        if check["type"] != "check" or check.get("path_type") != "max":
            continue
        stages, launch_at, capture_at, instances = path_stages(check)
        slack = ps(check["slack"])
        margin = ps(check.get("margin", 0.0))
        required = ps(check["required_time"])
        # The report's reconvergence field stays empty, so the credit is
        # what the required time holds beyond the clock, setup and uncertainty.
        credit = required - (period + capture_at - margin - UNCERTAINTY)
        paths.append({
            "start": check["startpoint"], "end": check["endpoint"], "slack": slack,
            "stages": stages, "launch": launch_at, "capture": capture_at,
            "setup": margin, "credit": credit,
            "arrival": ps(check["data_arrival_time"]),
            "class": classify(check, instances), "unit": endpoint_unit(check["endpoint"]),
            "group": check.get("path_group", ""),
        })
    inputs = {}
    for entry in sorted(os.listdir(folder)):
        match = re.fullmatch(r"inputs_(\d+)\.json", entry)
        if match:
            with open(os.path.join(folder, entry)) as handle:
                found = [c for c in json.load(handle).get("checks", []) if c["type"] == "check"]
            if not found:
                raise Failure(f"{folder}/{entry}: no path from the sample inputs")
            inputs[int(match.group(1))] = (ps(found[0]["slack"]), found[0]["endpoint"])
    if not inputs:
        raise Failure(f"{folder}: no inputs_DELAY.json")
    return figures, paths, inputs


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(header[i]).ljust(widths[i]) for i in range(len(header))).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(row[i]).ljust(widths[i]) for i in range(len(row))).rstrip())
    lines.append(rule)
    return lines


def section(label, folder, source, period, slack_max, detail):
    figures, paths, inputs = read_run(folder, period)
    failing = [p for p in paths if p["slack"] < 0]
    lines = [label, "-" * len(label), ""] + textwrap.wrap(source, 76) + [""]
    lines += [f"- Worst setup slack {figures['wns']:.1f} ps and TNS {figures['tns']:.1f} ps at {period:.0f} ps;"
              f" {len(failing)} endpoints fail, and {len(paths)} stand below {slack_max:g} ps.",
              ]
    for delay in sorted(inputs):
        slack, end = inputs[delay]
        lines.append(f"- West sample inputs at an input delay of {delay} ps: worst slack {slack:.1f} ps (to {end}).")
    lines.append("")
    lines += ["By endpoint unit", "~~~~~~~~~~~~~~~~", ""]
    units = OrderedDict()
    for path in sorted(paths, key=lambda p: p["slack"]):
        units.setdefault(path["unit"], []).append(path)
    rows = []
    for unit, group in units.items():
        rows.append([unit, f"{group[0]['slack']:.1f}", sum(1 for p in group if p["slack"] < 0),
                     f"{sum(min(p['slack'], 0) for p in group):.1f}", len(group)])
    lines += table(["unit", "worst (ps)", "failing", "TNS (ps)", f"below {slack_max:g}"], rows) + [""]
    lines += ["By class", "~~~~~~~~", ""]
    if detail:
        lines += ["The worst path of each class follows the table, with the share of its data arrival in each stage:",
              "launch (clock to output, or the macro's access), the logic of each unit (cells",
              "at the top level were merged across units), repair buffers and wires. Clock is",
              "the launch clock's latency less the capture's and less the reconvergence credit.",
              "With setup time, uncertainty and slack, the stages add up to the period.", ""]
    classes = OrderedDict()
    for path in sorted(paths, key=lambda p: p["slack"]):
        classes.setdefault(path["class"], []).append(path)
    rows = []
    for name, group in classes.items():
        rows.append([name, f"{group[0]['slack']:.1f}", sum(1 for p in group if p["slack"] < 0),
                     f"{sum(min(p['slack'], 0) for p in group):.1f}", len(group)])
    lines += table(["class", "worst (ps)", "failing", "TNS (ps)", f"below {slack_max:g}"], rows) + [""]
    if not detail:
        return lines
    for name, group in classes.items():
        worst = group[0]
        data = sum(worst["stages"].values())
        lines += [f"**{name}**: {worst['start']} to {worst['end']}, slack {worst['slack']:.1f} ps", ""]
        rows = []
        for stage, delay in worst["stages"].items():
            rows.append([stage, f"{delay:.1f}", f"{100 * delay / period:.1f}%"])
        skew = worst["launch"] - worst["capture"] - worst["credit"]
        rows.append(["clock (launch less capture and credit)", f"{skew:.1f}", f"{100 * skew / period:.1f}%"])
        rows.append(["setup time", f"{worst['setup']:.1f}", f"{100 * worst['setup'] / period:.1f}%"])
        rows.append(["uncertainty", f"{UNCERTAINTY:.1f}", f"{100 * UNCERTAINTY / period:.1f}%"])
        rows.append(["slack", f"{worst['slack']:.1f}", f"{100 * worst['slack'] / period:.1f}%"])
        lines += table(["stage", "ps", "of the period"], rows) + [""]
    return lines


def keep_plan(path):
    if path and os.path.isfile(path):
        old = open(path).read().split("\n")
        for index in range(len(old) - 1):
            if old[index] == "Plan" and re.fullmatch(r"-{4,}", old[index + 1]):
                return old[index:]
    return ["Plan", "----", "", "To be written.", ""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", action="append", required=True,
                        help="LABEL=FOLDER=SOURCE: a section's title, its timing_paths folder and what it timed")
    parser.add_argument("--period", type=float, required=True, help="core_clk period in ps")
    parser.add_argument("--slack-max", type=float, required=True, help="the paths' slack bound in ps")
    parser.add_argument("--detail", action="append", default=[], help="a LABEL whose worst paths get their stages")
    parser.add_argument("--title", required=True)
    parser.add_argument("--intro", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    lines = [args.title, "=" * len(args.title), ""]
    if args.intro:
        lines += textwrap.wrap(args.intro, 76) + [""]
    lines += ["The sections below were generated by ``scripts/timing_classes.py`` from",
              "``scripts/timing_paths.tcl`` reports; the Plan section is written by hand and",
              "kept when the file is generated again. The command was:", "", "::", "",
              "    " + shlex.join(["python3"] + sys.argv), ""]
    for run in args.run:
        label, folder, source = run.split("=", 2)
        lines += section(label, folder, source, args.period, args.slack_max, label in args.detail)
    text = "\n".join(lines + keep_plan(args.out)).rstrip("\n") + "\n"
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"timing_classes: wrote {args.out}")


if __name__ == "__main__":
    try:
        main()
    except (Failure, OSError, KeyError, ValueError) as error:
        print(f"timing_classes: FAIL {error}", file=sys.stderr)
        sys.exit(1)
