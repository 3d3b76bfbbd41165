#!/usr/bin/env python3
import argparse
import ast
import json
import os
import re
import shlex
import subprocess
import sys
import tomllib

HERE = os.path.dirname(os.path.abspath(__file__))
TOLERANCE_MW = 0.01
TOP_GROUPS = 30
VT_SUFFIXES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


class Failure(Exception):
    pass


def need_file(path, what):
    if not os.path.isfile(path):
        raise Failure(f"no {what} at {path}")
    return path


# RUN FOLDER
def read_report(run):
    path = need_file(os.path.join(run, "report.json"), "report")
    with open(path) as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            raise Failure(f"{path}: {error}") from None
    figures = report.get("figures", {})
    wanted = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "workload_ns"]
    missing = [name for name in wanted if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise Failure(f"{path} has no figure {', '.join(missing)}")
    if "power" not in report.get("checks", {}):
        raise Failure(f"{path} has no power check")
    return report


def read_instances(run):
    path = need_file(os.path.join(run, "power", "instances.tsv"), "instance power table")
    columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    instances = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != columns:
            absent = [name for name in columns if name not in header]
            raise Failure(f"{path}: header lacks {', '.join(absent) or 'the expected column order'}")
        number = 1
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                raise Failure(f"{path}:{number}: {len(fields)} fields, not {len(columns)}")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed line") from None
            if abs(internal + switching + leakage - total) > 1e-5 * abs(total) + 1e-15:
                raise Failure(f"{path}:{number}: the parts of {fields[0]} do not add up to its total")
            if fields[0] in instances:
                raise Failure(f"{path}:{number}: {fields[0]} is listed twice")
            instances[fields[0]] = (fields[1], internal, switching, leakage)
    if number < 2:
        raise Failure(f"{path} lists no instance")
    return instances


def read_liberty_list(run):
    path = need_file(os.path.join(run, "power", "power.tcl"), "power script")
    with open(path) as handle:
        match = re.search(r"^set ::so::libs \[list (.*)\]$", handle.read(), re.M)
    if not match:
        raise Failure(f"{path} names no Liberty files")
    files = re.findall(r'"([^"]+)"', match.group(1))
    for file in files:
        need_file(file, "Liberty file")
    return files


def read_activity(run):
    # Each line sets the toggles per second and the duty of one pin or port.
    # The block that applies them closes the file.
    path = need_file(os.path.join(run, "activity", "activity.tcl"), "activity file")
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    applied = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if applied:
                continue
            match = pattern.match(line)
            if match:
                try:
                    activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    raise Failure(f"{path}:{number}: unparsed line") from None
            elif line.startswith("foreach ") and "activity" in line:
                applied = True
            else:
                raise Failure(f"{path}:{number}: unparsed line")
    if not applied or not activity:
        raise Failure(f"{path} has no activity or does not apply it")
    return activity


# CONFIGURATION
def read_config(path):
    # Included files add up, so the macro figures may stand in any of them.
    need_file(path, "sign-off configuration")
    macro_mw = {}
    design = None
    pending = [path]
    while pending:
        file = need_file(pending.pop(0), "included configuration")
        with open(file, "rb") as handle:
            try:
                table = tomllib.load(handle)
            except tomllib.TOMLDecodeError as error:
                raise Failure(f"{file}: {error}") from None
        include = table.get("include", [])
        pending += [include] if isinstance(include, str) else include
        macro_mw.update(table.get("power", {}).get("macro_mw", {}))
        design = design or table.get("design")
    if not macro_mw:
        raise Failure(f"{path} and its includes give no [power.macro_mw]")
    if not design:
        raise Failure(f"{path} and its includes name no design file")
    with open(need_file(design, "design file")) as handle:
        clocks = {clock["port"]: clock["period_ns"] for clock in json.load(handle).get("clocks", [])}
    if not clocks:
        raise Failure(f"{design} lists no clock")
    return macro_mw, clocks


def read_units(path):
    # The list is read from the picture's script, so that the two cannot part.
    with open(need_file(path, "unit picture script")) as handle:
        tree = ast.parse(handle.read(), path)
    for node in tree.body:
        if isinstance(node, ast.Assign) and any(getattr(target, "id", "") == "UNITS" for target in node.targets):
            units = ast.literal_eval(node.value)
            return [(name, re.compile(pattern)) for name, _, pattern in units]
    raise Failure(f"{path} has no UNITS list")


# NETLIST
TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*"
                   r"|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\],;.:]", re.S)


def tokenize(path):
    with open(need_file(path, "netlist")) as handle:
        text = handle.read()
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise Failure(f"{path}:{line}: unparsed text {text[position:position + 20]!r}")
        word = match.group(0)
        if not (word[0].isspace() or word.startswith("//") or word.startswith("/*")):
            tokens.append((word, position))
        position = match.end()
    return text, tokens


def read_netlist(path):
    text, tokens = tokenize(path)
    cells = {}
    pins = {}
    ports = set()
    index = 0

    def where():
        return f"{path}:{text.count(chr(10), 0, tokens[min(index, len(tokens) - 1)][1]) + 1}"

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            raise Failure(f"{path}: ends inside a statement")
        word = tokens[index][0]
        if expected is not None and word != expected:
            raise Failure(f"{where()}: unparsed statement, {expected!r} expected before {word!r}")
        index += 1
        return word

    def net():
        name = take().lstrip("\\")
        if index < len(tokens) and tokens[index][0] == "[":
            take("[")
            name += f"[{take()}]"
            take("]")
        return name

    while index < len(tokens):
        word = take()
        if word == "module":
            while take() != ";":
                pass
        elif word == "endmodule":
            continue
        elif word in ("input", "output", "inout", "wire"):
            names = []
            while (item := take()) != ";":
                if item not in ("[", "]", ":", ",") and not item.isdigit():
                    names.append(item.lstrip("\\"))
            if word != "wire":
                ports.update(names)
        elif word in ("assign", "supply0", "supply1", "tri"):
            raise Failure(f"{where()}: unparsed statement {word!r}")
        else:
            cell, name = word, take().lstrip("\\")
            if name in cells:
                raise Failure(f"{where()}: instance {name} is declared twice")
            cells[name] = cell
            take("(")
            while tokens[index][0] != ")":
                take(".")
                pin = take()
                take("(")
                if tokens[index][0] == "{":
                    take("{")
                    bits = [net()]
                    while take() == ",":
                        bits.append(net())
                    for offset, bit in enumerate(reversed(bits)):
                        pins[(name, f"{pin}[{offset}]")] = bit
                elif tokens[index][0] != ")":
                    pins[(name, pin)] = net()
                take(")")
                if tokens[index][0] == ",":
                    take(",")
            take(")")
            take(";")
    if not cells:
        raise Failure(f"{path} holds no instance")
    return cells, pins, ports


def trace_clocks(cells, pins, ports, clocks):
    # Buffers and inverters pass the clock on from A to Y, and clock gates
    # from CLK to GCLK. Any other pin on a clock net is a sink.
    loads = {}
    for (instance, pin), net in pins.items():
        loads.setdefault(net, []).append((instance, pin))
    tree, gates, sinks = {}, {}, {}
    for port in clocks:
        if port not in ports:
            raise Failure(f"clock port {port} is not a port of the netlist")
        pending = [(port, "")]
        while pending:
            net, gate = pending.pop()
            for instance, pin in loads.get(net, []):
                cell = cells[instance]
                if re.match(r"(BUF|INV|CKINV|HB\d)", cell) and pin == "A":
                    tree[instance], out = port, "Y"
                elif cell.startswith("ICG") and pin == "CLK":
                    gates[instance], out, gate = port, "GCLK", instance
                elif pin.lower() in ("clk", "clock"):
                    if instance in sinks:
                        raise Failure(f"{instance} takes two clocks")
                    sinks[instance] = (pin, port, gate)
                    continue
                elif pin in ("Y", "GCLK"):
                    continue
                else:
                    raise Failure(f"clock {port} reaches pin {pin} of {instance} ({cell}), "
                                  f"which is neither a clock pin nor a buffer input")
                if (instance, out) not in pins:
                    raise Failure(f"{instance} on the {port} tree drives nothing")
                pending.append((pins[(instance, out)], gate))
    return tree, gates, sinks


# SESSION
def run_session(args, run, liberty, cells, sinks, macros):
    os.makedirs(args.work, exist_ok=True)
    listing = os.path.join(args.work, "split_list.tsv")
    table = os.path.join(args.work, "split.tsv")
    log = os.path.join(args.work, "split.log")
    with open(listing, "w") as handle:
        for instance, cell in sorted(cells.items()):
            if is_flop(cell) or cell in macros:
                handle.write(f"{instance}\t{sinks[instance][0] if instance in sinks else '-'}\n")
    settings = dict(os.environ,
                    LIB_FILES=" ".join(liberty),
                    IN_DB=need_file(os.path.join(run, "layout", "final.odb"), "layout database"),
                    SPEF=need_file(os.path.join(run, "parasitics", "TT.spef"), "typical parasitics"),
                    PORTS_SDC=need_file(os.path.join(run, "power", "ports.sdc"), "port constraints"),
                    ACTIVITY=os.path.join(run, "activity", "activity.tcl"),
                    SPLIT_LIST=os.path.abspath(listing),
                    SPLIT_TABLE=os.path.abspath(table))
    if os.path.exists(table):
        os.remove(table)
    command = ["openroad", "-no_splash", "-threads", str(args.threads), "-exit",
               os.path.join(HERE, "power_breakdown.tcl")]
    with open(log, "w") as handle:
        status = subprocess.run(command, env=settings, stdout=handle, stderr=subprocess.STDOUT).returncode
    with open(log) as handle:
        finished = [line for line in handle if line.startswith("power_breakdown: ")]
    if status != 0 or not finished or " instances, " not in finished[-1]:
        reason = finished[-1].strip() if finished else f"exit status {status}"
        raise Failure(f"the OpenROAD session failed ({reason}); see {log}")
    return table


def read_split(path, instances):
    columns = ["instance", "internal_w", "switching_w", "leakage_w", "kept_internal_w"]
    split = {}
    with open(need_file(path, "split table")) as handle:
        if handle.readline().rstrip("\n").split("\t") != columns:
            raise Failure(f"{path}: header is not {' '.join(columns)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns) or fields[0] not in instances:
                raise Failure(f"{path}:{number}: unparsed line")
            try:
                internal, switching, leakage, kept = (float(value) for value in fields[1:])
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed line") from None
            # The session must see exactly what sign-off saw.
            reference = instances[fields[0]][1:]
            for mine, theirs in zip((internal, switching, leakage), reference):
                if abs(mine - theirs) > 1e-6 * abs(theirs) + 1e-15:
                    raise Failure(f"{path}:{number}: {fields[0]} differs from instances.tsv ({mine} W, {theirs} W)")
            if kept > internal * (1 + 1e-5) + 1e-15 or kept < 0:
                raise Failure(f"{path}:{number}: {fields[0]} keeps more than its internal power")
            split[fields[0]] = kept
    return split


# GROUPS
def is_flop(cell):
    return re.match(r"(S?DFF|SDF|ASYNC_DFF)", cell) is not None


def vt_class(cell, macros):
    if cell in macros:
        return "macro"
    match = re.search(r"_ASAP7_75t_(L|R|SL)$", cell)
    if not match:
        raise Failure(f"cell {cell} has no Vt suffix and no [power.macro_mw] figure")
    return VT_SUFFIXES[match.group(1)]


def register_name(instance, used_spares):
    if instance.startswith("spare_"):
        return instance if instance in used_spares else "spare flops, unused"
    path, _, leaf = instance.rpartition(".")
    leaf = re.sub(r"(\[\d+\])+$", "", leaf.split("$", 1)[0])
    leaf = re.sub(r"_copy\d+$", "", leaf)
    path = re.sub(r"\[\d+\]", "[*]", path)
    return f"{path}.{leaf}" if path else leaf


def used_spare_cells(pins):
    # A spare with a pin on any net but its cluster's tie net is in use.
    used = set()
    for (instance, _), net in pins.items():
        if instance.startswith("spare_") and not re.fullmatch(r"spare_c\d+_low", net):
            used.add(instance)
    return used


# MEASUREMENT
def measure(args):
    run = args.run
    report = read_report(run)
    figures = report["figures"]
    instances = read_instances(run)
    liberty = read_liberty_list(run)
    activity = read_activity(run)
    macro_mw, clocks = read_config(args.config)
    units = read_units(args.units)
    cells, pins, ports = read_netlist(args.netlist)
    workload_s = figures["workload_ns"] * 1e-9

    # NETLIST AGAINST THE POWER TABLE
    physical = [name for name in instances if name not in cells]
    for name in physical:
        if any(instances[name][1:]):
            raise Failure(f"{name} has power in instances.tsv but is not in {args.netlist}")
    absent = [name for name in cells if name not in instances]
    if absent:
        raise Failure(f"{len(absent)} netlist instances are not in instances.tsv, first {absent[0]}")
    for name, cell in cells.items():
        if instances[name][0] != cell:
            raise Failure(f"{name} is {cell} in the netlist and {instances[name][0]} in instances.tsv")
        if re.match(r"(DHL|DLL|DLH)", cell):
            raise Failure(f"{name} is a latch ({cell}), which no group takes")
    macros = {cell for cell in cells.values() if cell in macro_mw}
    if not macros:
        raise Failure(f"no instance of {', '.join(macro_mw)} in {args.netlist}")

    # CLOCKS
    frequency = {}
    for port, period in clocks.items():
        if port not in activity:
            raise Failure(f"clock port {port} has no activity")
        frequency[port] = activity[port][0] / 2
        if abs(frequency[port] * period * 1e-9 - 1) > 0.01:
            raise Failure(f"{port} toggles at {frequency[port] / 1e6:.1f} MHz, not at its period of {period} ns")
    tree, gates, sinks = trace_clocks(cells, pins, ports, clocks)
    stray = [name for name, cell in cells.items() if cell.startswith("ICG") and name not in gates]
    if stray:
        raise Failure(f"clock gate {stray[0]} is on no clock tree")
    core = max(clocks, key=lambda port: sum(1 for sink in sinks.values() if sink[1] == port))

    # SPLIT OF FLOPS AND MACROS
    split_table = args.split_table or run_session(args, run, liberty, cells, sinks, macros)
    kept = read_split(split_table, instances)
    flops = [name for name, cell in cells.items() if is_flop(cell)]
    macro_instances = sorted(name for name, cell in cells.items() if cell in macros)
    missing = [name for name in flops + macro_instances if name not in kept]
    if missing:
        raise Failure(f"{split_table} lacks {len(missing)} flops and macros, first {missing[0]}")
    unclocked = [name for name in flops if name not in sinks]
    for name in unclocked:
        if kept[name] or instances[name][1]:
            raise Failure(f"flop {name} has internal power but no clock from the trace")

    # PARTS
    parts = {key: [0.0, 0.0, 0.0] for key in
             ("macro clock", "macro other", "tree", "gates", "flop clock", "flop data", "logic")}
    for name, cell in cells.items():
        _, internal, switching, leakage = instances[name]
        if cell in macros:
            parts["macro clock"][0] += kept[name]
            key, internal = "macro other", internal - kept[name]
        elif name in tree:
            key = "tree"
        elif name in gates:
            key = "gates"
        elif is_flop(cell):
            parts["flop clock"][0] += kept[name]
            key, internal = "flop data", internal - kept[name]
        else:
            key = "logic"
        parts[key][0] += internal
        parts[key][1] += switching
        parts[key][2] += leakage
    fixed = sum(macro_mw[cell] for cell in cells.values() if cell in macros) * 1e-3
    liberty_total = [sum(part[index] for part in parts.values()) for index in range(3)]
    total = sum(liberty_total) + fixed

    # TOTALS AGAINST THE REPORT
    checks = [("power_mw", total), ("internal_power_mw", liberty_total[0]),
              ("switching_power_mw", liberty_total[1]), ("leakage_power_mw", liberty_total[2])]
    for figure, value in checks:
        if abs(value * 1e3 - figures[figure]) > TOLERANCE_MW:
            raise Failure(f"the parts give {value * 1e3:.4f} mW, and report.json's {figure} is "
                          f"{figures[figure]:.4f} mW")

    # UNITS AND VT CLASSES
    used_spares = used_spare_cells(pins)
    by_unit = {name: [0, 0.0, 0.0] for name, _ in units}
    by_vt = {name: [0, 0.0, 0.0, 0.0, 0.0] for name in ("LVT", "RVT", "SLVT", "macro")}
    for name, cell in cells.items():
        _, internal, switching, leakage = instances[name]
        if name in used_spares:
            unit = "spare cells, used"
        else:
            unit = next((unit for unit, pattern in units if pattern.search(name)), None)
        if unit not in by_unit:
            raise Failure(f"{name} falls in no unit of {args.units}")
        own = macro_mw[cell] * 1e-3 if cell in macros else 0.0
        vt = by_vt[vt_class(cell, macros)]
        vt[0] += 1
        vt[1] += internal
        vt[2] += switching
        vt[3] += leakage
        vt[4] += own
        if cell in macros:
            by_unit[unit][2] += internal + switching + leakage + own
        else:
            by_unit[unit][0] += 1
            by_unit[unit][1] += internal + switching + leakage
    for label, value in (("unit", sum(row[1] + row[2] for row in by_unit.values())),
                         ("Vt class", sum(sum(row[1:]) for row in by_vt.values()))):
        if abs(value - total) * 1e3 > TOLERANCE_MW:
            raise Failure(f"the split by {label} gives {value * 1e3:.4f} mW, not {total * 1e3:.4f} mW")

    # REGISTER GROUPS
    groups = {}
    for name in flops:
        _, internal, switching, leakage = instances[name]
        group = groups.setdefault(register_name(name, used_spares), new_group())
        group["flops"] += 1
        group["power"] += internal + switching + leakage
        group["clock"] += kept[name]
        if name not in sinks:
            continue
        pin, port, gate = sinks[name]
        outputs = [activity[f"{name}.{output}"][0] for output in ("QN", "Q") if f"{name}.{output}" in activity]
        if f"{name}.{pin}" not in activity or len(outputs) != 1:
            raise Failure(f"flop {name} has no activity on {pin} or on one output")
        edges = activity[f"{name}.{pin}"][0] / 2
        # One edge may fall outside the window at either end.
        if outputs[0] > edges + 2 / workload_s:
            raise Failure(f"flop {name} changes more often than its clock pin rises")
        group["changes"] += outputs[0]
        group["edges"] += edges
        group["cycles"] += frequency[port]
        group["clocks"].add(f"{port}, {gate}" if gate else port)

    # MACRO ACTIVITY
    macro_list = []
    for name in macro_instances:
        if name not in sinks:
            raise Failure(f"macro {name} has no clock from the trace")
        pin, port, gate = sinks[name]
        values = {}
        for macro_pin in (pin, "ce_in", "we_in"):
            if f"{name}.{macro_pin}" not in activity:
                raise Failure(f"macro {name} has no activity on {macro_pin}")
            values[macro_pin] = activity[f"{name}.{macro_pin}"]
        cycles = frequency[port] * workload_s
        enabled = values["ce_in"][1]
        rises = values["ce_in"][0] / 2 * workload_s
        # The duty is a share of whole cycles only if no pulse of ce_in is
        # shorter than a cycle.
        if rises > enabled * cycles + 1:
            raise Failure(f"{name}: ce_in rises {rises:.0f} times in {enabled * cycles:.0f} enabled cycles")
        written = values["we_in"][1]
        if written > enabled + 1e-6:
            raise Failure(f"{name}: we_in is high longer than ce_in, so writes are not a share of enabled cycles")
        _, internal, switching, leakage = instances[name]
        macro_list.append({"name": name, "cell": cells[name], "clock": f"{port}, {gate}" if gate else port,
                           "pin": kept[name], "liberty": internal + switching + leakage,
                           "fixed": macro_mw[cells[name]] * 1e-3, "enabled": enabled, "written": written,
                           "clocked": values[pin][0] / 2 / frequency[port]})

    return {"report": report, "figures": figures, "parts": parts, "fixed": fixed, "total": total,
            "liberty_total": liberty_total, "by_unit": by_unit, "by_vt": by_vt, "groups": groups,
            "macros": macro_list, "flops": len(flops), "unclocked": len(unclocked), "physical": len(physical),
            "tree": len(tree), "gates": sorted(gates), "core": core,
            "cycles": frequency[core] * workload_s}


def new_group():
    return {"flops": 0, "power": 0.0, "clock": 0.0, "changes": 0.0, "edges": 0.0, "cycles": 0.0,
            "clocks": set()}


def merge(groups):
    merged = new_group()
    for group in groups:
        for key in ("flops", "power", "clock", "changes", "edges", "cycles"):
            merged[key] += group[key]
        merged["clocks"] |= group["clocks"]
    return merged


# TABLES
def mw(watts):
    value = watts * 1e3
    if 0 < abs(value) < 0.0005:
        return "<0.001"
    return f"{value:.3f}"


def percent(part, whole, digits=1):
    value = 100 * part / whole
    if 0 < value < 0.5 * 10 ** -digits:
        return f"<{10 ** -digits:.{digits}f}"
    return f"{value:.{digits}f}"


def span(shares):
    low, high = percent(min(shares), 1), percent(max(shares), 1)
    return low if low == high else f"{low} to {high}"


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append((("   * - " if index == 0 else "     - ") + cell).rstrip())
    return lines + [""]


def section(title):
    return [title, "-" * len(title), ""]


def paragraph(text):
    lines, line = [], ""
    for word in text.split():
        if line and len(line) + 1 + len(word) > 72:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    return lines + [line, ""]


def bullets(items):
    lines = []
    for item in items:
        wrapped = paragraph(item)[:-1]
        lines += ["- " + wrapped[0]] + ["  " + line for line in wrapped[1:]]
    return lines + [""]


# NOTE
def note(args, measured):
    figures = measured["figures"]
    parts = measured["parts"]
    total = measured["total"]
    fixed = measured["fixed"]
    liberty_total = measured["liberty_total"]
    core = measured["core"]
    lines = []

    title = f"Power breakdown of release {args.release}" if args.release else "Power breakdown"
    lines += [title, "=" * len(title), ""]
    design = measured["report"].get("top", "the design")
    if args.release:
        design = f"Release {args.release} of {design}"
    lines += paragraph(
        f"{design} draws {total * 1e3:.3f} mW at the typical corner on the sign-off workload, which "
        f"runs for {figures['workload_ns']:,.0f} ns ({measured['cycles']:,.0f} {core} cycles). Of this, "
        f"{sum(liberty_total) * 1e3:.3f} mW comes from Liberty, with the final layout's typical "
        f"parasitics and the simulated activity of every pin, and {fixed * 1e3:.3f} mW is the fixed "
        f"figure that the limits add for each macro.")
    lines += paragraph(f"The tables were generated by ``scripts/power_breakdown.py`` from the sign-off run "
                       f"in ``{args.run}``. {args.source} The command was:")
    lines += ["::", "", "    " + shlex.join(["python3", "scripts/power_breakdown.py"] + sys.argv[1:]), ""]

    lines += section("Method")
    lines += bullets([
        f"The totals are the sums of ``power/instances.tsv`` in the run folder, and they must agree with "
        f"``report.json`` within {TOLERANCE_MW} mW, or the script fails.",
        f"The clock network is traced in the netlist from each clock port through buffers, inverters "
        f"and clock gates to the clock pins: {measured['tree']} buffers and inverters and "
        f"{len(measured['gates'])} clock gates ({', '.join(measured['gates'])}).",
        "An OpenROAD session (``scripts/power_breakdown.tcl``) reads the Liberty files, database, "
        "parasitics, port constraints and activity of the run, and must give every flop and macro "
        "the power of instances.tsv. It then holds every pin of those cells but the clock pin still, "
        "at its duty, and what is left of the internal power is the part of the clock pin.",
        "A flop's data part is the rest of its internal power, with the switching power of its "
        "output net and its leakage. The clock nets' switching power is counted at their drivers, "
        "so it is in the tree row.",
    ])

    lines += section("Power by part")
    rows = []
    labels = [("Macros", "clk pins (Liberty)", "macro clock"),
              ("", "other pins, outputs and leakage (Liberty)", "macro other"),
              ("", "fixed figure of the limits", None),
              ("Clock network", "tree buffers and inverters", "tree"),
              ("", "clock gates", "gates"),
              ("", "flop clock pins", "flop clock"),
              ("Flop data", "D, SI, SE and QN pins, output nets, leakage", "flop data"),
              ("Combinational logic", "", "logic")]
    for group, part, key in labels:
        if key is None:
            rows.append([group, part, "", "", "", mw(fixed), percent(fixed, total)])
            continue
        internal, switching, leakage = parts[key]
        pin_only = key in ("macro clock", "flop clock")
        rows.append([group, part, mw(internal), "" if pin_only else mw(switching),
                     "" if pin_only else mw(leakage), mw(internal + switching + leakage),
                     percent(internal + switching + leakage, total)])
    rows.append(["**Total**", "", mw(liberty_total[0]), mw(liberty_total[1]), mw(liberty_total[2]),
                 mw(total), "100.0"])
    lines += list_table(["Group", "Part", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)",
                         "Share (%)"], rows)
    macro_liberty = sum(parts["macro clock"]) + sum(parts["macro other"])
    clock_network = sum(sum(parts[key]) for key in ("tree", "gates", "flop clock"))
    lines += paragraph(
        f"The macros take {(macro_liberty + fixed) * 1e3:.3f} mW and the clock network "
        f"{clock_network * 1e3:.3f} mW. The clk pins of the macros alone draw "
        f"{parts['macro clock'][0] * 1e3:.3f} mW, which is {percent(parts['macro clock'][0], macro_liberty)}% "
        f"of the macros' Liberty power and {percent(parts['macro clock'][0], total)}% of the total.")
    tree_and_gates = sum(parts["tree"]) + sum(parts["gates"])
    if abs(tree_and_gates * 1e3 - figures.get("clock_power_mw", -1)) < TOLERANCE_MW:
        lines += paragraph(
            f"The clock_power_mw of report.json ({figures['clock_power_mw']:.3f} mW) is the tree and "
            f"gate rows alone, because sign-off counts each flop whole in sequential_power_mw "
            f"({figures.get('sequential_power_mw', 0):.3f} mW).")

    lines += section("Macros")
    rows = [[f"``{macro['name']}``", macro["cell"], mw(macro["pin"]), mw(macro["liberty"] - macro["pin"]),
             mw(macro["fixed"]), mw(macro["liberty"] + macro["fixed"]), percent(macro["pin"], macro["liberty"]),
             percent(macro["pin"], macro["liberty"] + macro["fixed"])]
            for macro in measured["macros"]]
    lines += list_table(["Macro", "Master", "clk pin (mW)", "Rest of Liberty (mW)", "Fixed (mW)", "Total (mW)",
                         "clk pin of Liberty (%)", "clk pin of total (%)"], rows)
    lines += paragraph(
        "The enable rate is the duty of ce_in, because ce_in is driven by a flop and so is high for "
        "whole cycles (the script fails if it rises more often than it is high). The write rate is "
        "the duty of we_in, since the RTL raises we_in only together with ce_in. The macro model "
        "reads at every enabled edge, so the access rate equals the enable rate.")
    rows = [[f"``{macro['name']}``", macro["clock"], percent(macro["enabled"], 1), percent(macro["written"], 1),
             percent(macro["enabled"], 1), percent(macro["clocked"], 1)]
            for macro in measured["macros"]]
    lines += list_table(["Macro", "Clock", "Enabled (% of cycles)", "Written (%)", "Accessed (%)",
                         "clk pin toggles (%)"], rows)
    enabled = [macro["enabled"] for macro in measured["macros"]]
    clocked = [macro["clocked"] for macro in measured["macros"]]
    lines += paragraph(f"The macros are accessed in {span(enabled)}% of cycles, while their clk pins "
                       f"toggle in {span(clocked)}%.")

    lines += section("Power by unit")
    lines += paragraph(
        "The units are those of the floorplan picture, taken from ``flow/unit_picture.py`` with its "
        "patterns and its rule for used spares. A macro is counted in the unit of its instance name, "
        "fixed figure included.")
    rows = []
    for unit, (count, cell_power, macro_power) in measured["by_unit"].items():
        rows.append([unit, f"{count:,}", mw(cell_power), mw(macro_power) if macro_power else "",
                     mw(cell_power + macro_power), percent(cell_power + macro_power, total)])
    lines += list_table(["Unit", "Cells", "Cells (mW)", "Macros (mW)", "Total (mW)", "Share (%)"], rows)

    lines += section("Power by Vt class")
    rows = []
    for vt, (count, internal, switching, leakage, own) in measured["by_vt"].items():
        whole = internal + switching + leakage + own
        rows.append([vt, f"{count:,}", mw(internal), mw(switching), mw(leakage), mw(own) if own else "",
                     mw(whole), percent(whole, total)])
    lines += list_table(["Class", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Fixed (mW)",
                         "Total (mW)", "Share (%)"], rows)

    lines += section("Registers")
    groups = sorted(measured["groups"].items(), key=lambda item: -item[1]["power"])
    flop_power = sum(group["power"] for _, group in groups)
    lines += paragraph(
        f"The {measured['flops']:,} flops draw {flop_power * 1e3:.3f} mW. They are grouped by their RTL "
        f"register: bit indices and the suffixes of synthesis and register copies are dropped, and "
        f"generate-block indices become ``[*]``, so the lanes of a register form one group. QN "
        f"toggles at an edge exactly when D differed from Q, so the share of cycles with D different "
        f"from Q is the output's toggle rate over the rising edges at the clock pin. The clock pin "
        f"column gives those edges as a share of the root clock's cycles.")

    def register_row(label, group):
        clocks = sorted(group["clocks"])
        clock = " and ".join(clocks) if 0 < len(clocks) < 3 else ("several" if clocks else "none")
        changes = percent(group["changes"], group["edges"], 2) if group["edges"] else "no clock"
        toggles = percent(group["edges"], group["cycles"]) if group["cycles"] else "no clock"
        return [label, clock, f"{group['flops']:,}", mw(group["power"]), mw(group["clock"]), changes, toggles]

    rows = [register_row(f"``{name}``", group) for name, group in groups[:TOP_GROUPS]]
    rest = [group for _, group in groups[TOP_GROUPS:]]
    if rest:
        rows.append(register_row(f"the other {len(rest)} groups", merge(rest)))
    rows.append(register_row("**all flops**", merge(group for _, group in groups)))
    lines += list_table(["Register", "Clock", "Flops", "Power (mW)", "Clock pin (mW)", "D differs from Q (%)",
                         "Clock pin toggles (%)"], rows)
    quiet = merge(group for _, group in groups if group["edges"] and group["changes"] < 0.01 * group["edges"])
    lines += paragraph(
        f"Groups whose D differs from Q in under 1% of their clocked cycles hold {quiet['flops']:,} flops "
        f"and draw {quiet['power'] * 1e3:.3f} mW, of which {quiet['clock'] * 1e3:.3f} mW is at the clock pins.")

    lines += section("Not covered")
    lines += bullets([
        "Glitches are not in the activity, so the switching power of the logic is a lower bound.",
        "The write rate rests on the rule of the RTL that we_in is raised only with ce_in. The activity "
        "gives each pin's duty alone, and the script checks only that we_in is high no longer than ce_in.",
        f"The {measured['physical']:,} fill and tap cells of the layout have no power in instances.tsv "
        f"and are not in the cell counts.",
        f"{measured['unclocked']} spare flops have their clock pin on a tie net. They draw leakage alone "
        f"and are counted in the flop data row.",
    ])
    return lines


def keep_plan(path):
    if path and os.path.exists(path):
        with open(path) as handle:
            old = handle.read().split("\n")
        for index in range(len(old) - 1):
            if old[index] == "Plan" and re.fullmatch(r"-{4,}", old[index + 1]):
                return old[index:]
    return ["Plan", "----", "", "To be written.", ""]


def main():
    parser = argparse.ArgumentParser(
        usage="%(prog)s RUN NETLIST --config CONFIG --work DIR [--release NAME] [--source TEXT] [--out NOTE]",
        description="Power of a sign-off run split by part, unit, Vt class, register and macro.",
        epilog="example: python3 scripts/power_breakdown.py build/signoff/record12 "
               "build/eco/1.2/final/curassow_pdm.v --config eco/1.2/curassow_pdm.toml "
               "--work build/power/record12 --release 1.2 --out runs/power.rst")
    parser.add_argument("run", help="sign-off run folder")
    parser.add_argument("netlist", help="Verilog netlist of the layout")
    parser.add_argument("--config", required=True, help="sign-off configuration of the run")
    parser.add_argument("--work", required=True, help="folder for the OpenROAD session")
    parser.add_argument("--units", default="flow/unit_picture.py")
    parser.add_argument("--release", default="", help="release name for the title")
    parser.add_argument("--source", default="", help="a sentence on how the run was made, for the note")
    parser.add_argument("--split-table", help="split table of an earlier session")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", help="note to write, keeping its Plan section")
    args = parser.parse_args()
    try:
        if not os.path.isdir(args.run):
            raise Failure(f"no run folder {args.run}")
        measured = measure(args)
        text = "\n".join(note(args, measured) + keep_plan(args.out)).rstrip("\n") + "\n"
    except Failure as failure:
        print(f"power_breakdown: FAIL: {failure}", file=sys.stderr)
        return 1
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"power_breakdown: FAIL: {type(error).__name__}: {error}", file=sys.stderr)
        return 1
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
        print(f"power_breakdown: {args.out} written, {measured['total'] * 1e3:.3f} mW in all")
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
