#!/usr/bin/env python3
import argparse
import json
import os
import re
import statistics
import sys
from collections import defaultdict

TOLERANCE_UM2 = 0.01

# KINDS
# Every piece of final area falls in exactly one kind. A synthesized flop
# is split in three (its synthesized master, the scan swap, any size above
# its scan twin) and a surviving synthesized gate in two, so that the
# flow's sizing shows apart from the logic it sizes.
KINDS = [
    ("flops", "flops, as synthesized", "design"),
    ("scan_swap", "scan swap", "design"),
    ("clock_gates", "clock gates, as synthesized", "design"),
    ("logic", "combinational logic, as synthesized", "design"),
    ("copies", "register copies", "design"),
    ("spares", "spare cells", "design"),
    ("ties", "tie cells", "design"),
    ("taps", "taps and end caps", "design"),
    ("clock_tree", "clock tree buffers", "flow"),
    ("hold", "hold buffers", "flow"),
    ("repair", "repair buffers", "flow"),
    ("ports", "port buffers", "flow"),
    ("rebuilt", "logic rebuilt by repair", "flow"),
    ("upsized", "upsizing over synthesis", "flow"),
]
LABELS = {key: label for key, label, _ in KINDS}

# Names the flow gives to the cells it adds. Clock tree buffers are found
# by tracing the clocks, whatever their names.
ADDED_NAMES = [
    ("hold", r"hold\d+|\w+_reset_hold\d*"),
    ("ports", r"(input|output)\d+|scan_(en|mode)_root\d*"),
    ("repair", r"(rebuffer|load_slew|max_cap|max_length|split|wire)\d+"),
    ("rebuilt", r"remap\d+"),
    ("spares", r"spare_c\d+_\w+"),
    ("copies", r"register_copy\d+_inv|.+_copy\d+"),
]
ADDED_PATTERNS = [(kind, re.compile(pattern)) for kind, pattern in ADDED_NAMES]

FLOP = re.compile(r"(DFF|SDF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"ICG")
BUFFER = re.compile(r"(BUF|INV|HB\d)")
SCAN_TWIN = re.compile(r"DFFHQNx(\d+)_(ASAP7_75t_\w+)")
BUS_BIT = re.compile(r"\[\d+\]$")


class Failure(Exception):
    pass


def need_file(path, what):
    if not os.path.isfile(path):
        raise Failure(f"no {what} at {path}")
    return path


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


# LEF
class Master:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.width = None
        self.height = None
        self.pins = {}

    @property
    def area(self):
        return self.width * self.height

    @property
    def is_block(self):
        return self.kind.startswith("BLOCK")

    def bus_width(self, pin):
        return len([name for name in self.pins if name.startswith(pin + "[")])


def read_lef(paths):
    masters = {}
    for path in paths:
        with open(need_file(path, "LEF file")) as handle:
            master = pin = None
            for number, line in enumerate(handle, 1):
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    master = masters[words[1]] = Master(words[1])
                    pin = None
                elif master is None:
                    continue
                elif words[0] == "END" and len(words) >= 2 and words[1] == master.name:
                    if master.kind is None or master.width is None:
                        raise Failure(f"{path}:{number}: {master.name} has no CLASS or SIZE")
                    master = None
                elif words[0] == "CLASS" and pin is None:
                    master.kind = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE":
                    try:
                        master.width, master.height = float(words[1]), float(words[3])
                    except (IndexError, ValueError):
                        raise Failure(f"{path}:{number}: unparsed SIZE line") from None
                elif words[0] == "PIN" and len(words) >= 2:
                    pin = words[1]
                    master.pins[pin] = {"direction": "INPUT", "use": "SIGNAL"}
                elif pin is not None and words[0] in ("DIRECTION", "USE") and len(words) >= 2:
                    master.pins[pin][words[0].lower()] = words[1]
                elif pin is not None and words[0] == "END" and len(words) >= 2 and words[1] == pin:
                    pin = None
            if master is not None:
                raise Failure(f"{path}: ends inside MACRO {master.name}")
    if not masters:
        raise Failure("the LEF files define no MACRO")
    return masters


# NETLISTS
# Instances with their masters, and the pins on each net; a port is the
# instance None.
class Design:
    def __init__(self, source):
        self.source = source
        self.cells = {}
        self.places = {}
        self.ports = {}
        self.port_net = {}
        self.nets = defaultdict(list)
        self.pin_net = {}

    def connect(self, instance, pin, net):
        if net is None:
            return
        self.nets[net].append((instance, pin))
        self.pin_net[(instance, pin)] = net


TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][\w]+|\d+|[()\[\]{},;.:#=])",
                   re.S)


def tokenize(path, text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise Failure(f"{path}:{line}: unparsed text {text[position:position + 30]!r}")
        if match.group(1):
            tokens.append((match.group(1), position))
        position = match.end()
    return tokens


def read_verilog(path):
    with open(need_file(path, "netlist")) as handle:
        text = handle.read()
    tokens = tokenize(path, text)
    design = Design(path)
    ranges = {}
    pending = []
    modules = 0
    index = 0

    def where():
        position = tokens[min(index, len(tokens) - 1)][1]
        return f"{path}:{text.count(chr(10), 0, position) + 1}"

    def peek():
        return tokens[index][0] if index < len(tokens) else None

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            raise Failure(f"{path}: ends inside a statement")
        word = tokens[index][0]
        if expected is not None and word != expected:
            raise Failure(f"{where()}: unparsed statement, {expected!r} expected before {word!r}")
        index += 1
        return word

    def identifier():
        word = take()
        if not re.match(r"\\|[A-Za-z_]", word):
            raise Failure(f"{where()}: unparsed statement, a name expected before {word!r}")
        return word[1:] if word.startswith("\\") else word

    def number():
        word = take()
        if not word.isdigit():
            raise Failure(f"{where()}: unparsed statement, a number expected before {word!r}")
        return int(word)

    def bits():
        # Most significant bit first, as Verilog lists them.
        if peek() == "{":
            take("{")
            found = bits()
            while peek() == ",":
                take(",")
                found += bits()
            take("}")
            return found
        if re.match(r"\d+'", peek() or ""):
            word = take()
            size = int(word.split("'")[0])
            return [None] * size
        name = identifier()
        if peek() == "[":
            take("[")
            high = number()
            if peek() == ":":
                take(":")
                low = number()
                take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            take("]")
            return [f"{name}[{high}]"]
        if name in ranges:
            high, low = ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    while index < len(tokens):
        word = take()
        if word == "module":
            modules += 1
            if modules > 1:
                raise Failure(f"{where()}: a second module; only flat netlists are read")
            while take() != ";":
                pass
        elif word == "endmodule":
            continue
        elif word in ("input", "output", "inout", "wire"):
            span = None
            if peek() == "[":
                take("[")
                high = number()
                take(":")
                low = number()
                take("]")
                span = (high, low)
            while True:
                name = identifier()
                if span:
                    ranges[name] = span
                if word != "wire":
                    if span:
                        step = -1 if span[0] >= span[1] else 1
                        for bit in range(span[0], span[1] + step, step):
                            design.ports[f"{name}[{bit}]"] = word.upper()
                    else:
                        design.ports[name] = word.upper()
                if take() == ";":
                    break
        elif word == "assign":
            left = bits()
            take("=")
            right = bits()
            take(";")
            pending.append(("assign", left, right))
        else:
            if not re.match(r"[A-Za-z_]", word):
                raise Failure(f"{where()}: unparsed statement at {word!r}")
            master = word
            if peek() == "#":
                raise Failure(f"{where()}: parameters on instance of {master}; a gate netlist has none")
            name = identifier()
            if name in design.cells:
                raise Failure(f"{where()}: instance {name} is declared twice")
            design.cells[name] = master
            take("(")
            while peek() != ")":
                take(".")
                pin = identifier()
                take("(")
                connected = [] if peek() == ")" else bits()
                take(")")
                pending.append((name, pin, connected))
                if peek() == ",":
                    take(",")
            take(")")
            take(";")
    if not design.cells:
        raise Failure(f"{path} holds no instance")
    return design, pending


def wire_verilog(design, pending, masters):
    # Bus pins take their width from the LEF, least significant bit last in
    # the connection list.
    aliases = {}
    for entry in pending:
        if entry[0] == "assign":
            _, left, right = entry
            if len(left) != len(right):
                raise Failure(f"{design.source}: an assign of {len(right)} bits to {len(left)}")
            for target, origin in zip(left, right):
                if target is not None and origin is not None:
                    aliases[target] = origin
    for entry in pending:
        if entry[0] == "assign":
            continue
        instance, pin, connected = entry
        master = masters[design.cells[instance]]
        if pin not in master.pins and not master.bus_width(pin):
            raise Failure(f"{design.source}: {instance} connects pin {pin}, which {master.name} has not")
        width = master.bus_width(pin)
        if width:
            if len(connected) != width:
                raise Failure(f"{design.source}: {instance}/{pin} takes {len(connected)} bits, its LEF pin has {width}")
            for offset, net in enumerate(reversed(connected)):
                design.connect(instance, f"{pin}[{offset}]", aliases.get(net, net))
        elif connected:
            if len(connected) != 1:
                raise Failure(f"{design.source}: {instance}/{pin} takes {len(connected)} bits, its LEF pin has one")
            design.connect(instance, pin, aliases.get(connected[0], connected[0]))


def read_def(path):
    design = Design(path)
    section = None
    scale = None
    statement = []
    with open(need_file(path, "DEF")) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and len(words) >= 4:
                    scale = float(words[3])
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) >= 2 and words[1] == section:
                if statement:
                    raise Failure(f"{path}:{number}: {section} ends inside a statement")
                section = None
                continue
            statement += words
            if statement[-1] != ";" and not statement[-1].endswith(";"):
                continue
            entry, statement = statement, []
            if entry[0] != "-" or len(entry) < 3:
                raise Failure(f"{path}:{number}: unparsed {section} statement")
            name = plain(entry[1])
            if section == "COMPONENTS":
                if name in design.cells:
                    raise Failure(f"{path}:{number}: component {name} is listed twice")
                design.cells[name] = entry[2]
                for index, word in enumerate(entry):
                    if word in ("PLACED", "FIXED", "COVER") and index + 3 < len(entry) and entry[index + 1] == "(":
                        try:
                            design.places[name] = (float(entry[index + 2]), float(entry[index + 3]))
                        except ValueError:
                            raise Failure(f"{path}:{number}: unparsed place of {name}") from None
            elif section == "PINS":
                direction = "INPUT"
                if "DIRECTION" in entry:
                    direction = entry[entry.index("DIRECTION") + 1]
                if "SPECIAL" not in entry and "POWER" not in entry and "GROUND" not in entry:
                    design.ports[name] = direction
            else:
                index = 2
                while index < len(entry) and entry[index] == "(":
                    if index + 3 >= len(entry) or entry[index + 3] != ")":
                        raise Failure(f"{path}:{number}: unparsed connection of net {name}")
                    owner, pin = plain(entry[index + 1]), plain(entry[index + 2])
                    if owner == "PIN":
                        design.nets[name].append((None, pin))
                        design.port_net[pin] = name
                    else:
                        design.connect(owner, pin, name)
                    index += 4
                if index < len(entry) and entry[index] not in ("+", ";"):
                    raise Failure(f"{path}:{number}: unparsed connection of net {name}")
    if section is not None or statement:
        raise Failure(f"{path}: ends inside the {section} section")
    if not design.cells:
        raise Failure(f"{path} has no COMPONENTS")
    if not design.nets:
        raise Failure(f"{path} has no NETS, which the clock trace needs")
    if scale:
        design.places = {name: (x / scale, y / scale) for name, (x, y) in design.places.items()}
    return design


def read_final(path, masters):
    if path.endswith(".def"):
        return read_def(path)
    design, pending = read_verilog(path)
    for name, master in design.cells.items():
        if master not in masters:
            raise Failure(f"{path}: master {master} of {name} is in no LEF file")
    wire_verilog(design, pending, masters)
    for port in design.ports:
        design.port_net[port] = port
        design.nets[port].append((None, port))
    return design


# CLOCK TREE
def trace_clocks(design, masters):
    # Buffers and inverters pass a clock from A to Y, clock gates from CLK
    # to GCLK. The clocks are the ports whose nets reach a clock pin.
    tree = set()
    roots = []
    for port, direction in design.ports.items():
        if direction != "INPUT":
            continue
        seen = set()
        pending = [design.port_net.get(port)]
        reached = False
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in design.nets.get(net, []):
                if instance is None:
                    continue
                master = masters[design.cells[instance]]
                use = master.pins.get(pin, {}).get("use")
                if BUFFER.match(master.name) and pin == "A":
                    output = design.pin_net.get((instance, "Y"))
                    if output:
                        pending.append(output)
                elif CLOCK_GATE.match(master.name) and pin == "CLK":
                    reached = True
                elif use == "CLOCK" or (master.is_block and pin.lower() == "clk"):
                    reached = True
        if reached:
            roots.append(port)
    for port in roots:
        pending = [design.port_net[port]]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in design.nets.get(net, []):
                if instance is None:
                    continue
                master = masters[design.cells[instance]]
                if BUFFER.match(master.name) and pin == "A":
                    tree.add(instance)
                    output = design.pin_net.get((instance, "Y"))
                elif CLOCK_GATE.match(master.name) and pin == "CLK":
                    output = design.pin_net.get((instance, "GCLK"))
                else:
                    continue
                if output:
                    pending.append(output)
    return roots, tree


# CLASSIFICATION
def unit_of(name, units):
    head = name.split(".", 1)[0]
    if head != name and head in units:
        return head
    return None


def synthesized_unit(name):
    head = name.split(".", 1)[0]
    return head if head != name else "top"


def classify(synth, final, masters):
    synth_units = {synthesized_unit(name) for name in synth.cells} - {"top"}
    roots, tree = trace_clocks(final, masters)
    if not roots:
        raise Failure(f"{final.source}: no input port reaches a clock pin")
    parts = defaultdict(list)
    added = {}
    removed = {}
    downsized = {}
    taps = []
    fill = []
    macros = []
    for name, master_name in synth.cells.items():
        if master_name not in masters:
            raise Failure(f"{synth.source}: master {master_name} of {name} is in no LEF file")
        if name not in final.cells and not masters[master_name].is_block:
            removed[name] = masters[master_name].area
    for name, master_name in final.cells.items():
        master = masters.get(master_name)
        if master is None:
            raise Failure(f"{final.source}: master {master_name} of {name} is in no LEF file")
        area = master.area
        if master.is_block:
            macros.append((name, area))
            continue
        if master.kind == "CORE SPACER":
            fill.append(area)
            continue
        if master.kind in ("CORE WELLTAP", "ENDCAP", "ENDCAP PRE", "ENDCAP POST"):
            parts[name].append(("taps", area))
            taps.append(name)
            continue
        if name in synth.cells:
            before = masters[synth.cells[name]]
            if master.kind in ("CORE TIEHIGH", "CORE TIELOW"):
                parts[name].append(("ties", area))
                continue
            twin = before
            if FLOP.match(before.name):
                base = "flops"
                match = SCAN_TWIN.fullmatch(before.name)
                if master_name.startswith("SDF") and not before.name.startswith("SDF"):
                    if not match:
                        raise Failure(f"{name} became {master_name}, but {before.name} has no known scan twin")
                    twin = masters.get(f"SDFHx{match.group(1)}_{match.group(2)}")
                    if twin is None:
                        raise Failure(f"no scan twin of {before.name} in the LEF files")
            elif CLOCK_GATE.match(before.name):
                base = "clock_gates"
            else:
                base = "logic"
            # A cell below its synthesized size counts at its final size.
            change = area - twin.area
            parts[name].append((base, before.area + min(change, 0.0)))
            if twin is not before:
                parts[name].append(("scan_swap", twin.area - before.area))
            if change > 1e-9:
                parts[name].append(("upsized", change))
            elif change < -1e-9:
                downsized[name] = -change
            continue
        added[name] = master_name
        if master.kind in ("CORE TIEHIGH", "CORE TIELOW"):
            parts[name].append(("ties", area))
            continue
        if name in tree:
            parts[name].append(("clock_tree", area))
            continue
        for kind, pattern in ADDED_PATTERNS:
            if pattern.fullmatch(name):
                original = re.sub(r"_copy\d+$", "", name)
                if kind == "copies" and original != name and original not in synth.cells:
                    raise Failure(f"{name} is named as a copy, but {original} is not in the synthesized netlist")
                parts[name].append((kind, area))
                break
        else:
            raise Failure(f"{name} ({master_name}) falls in no group: it is not synthesized, not on a clock tree, "
                          f"and its name is none that the flow gives")
    return {
        "synth_units": synth_units,
        "roots": roots,
        "parts": parts,
        "added": added,
        "removed": removed,
        "downsized": downsized,
        "taps": taps,
        "fill": fill,
        "macros": macros,
    }


def attribute_units(synth, final, masters, result):
    # An added cell belongs to the unit of its sinks when they are all of
    # one unit, else to that of its driver, looked for through other added
    # cells in both directions; failing both it stays with the flow.
    units = result["synth_units"]
    added = result["added"]
    owner = {}

    def home(name):
        if name in synth.cells:
            return synthesized_unit(name)
        return unit_of(name, units)

    def outputs(name):
        master = masters[final.cells[name]]
        return [final.pin_net[(name, pin)] for pin, info in master.pins.items()
                if info["direction"] == "OUTPUT" and (name, pin) in final.pin_net]

    def inputs(name):
        master = masters[final.cells[name]]
        return [final.pin_net[(name, pin)] for pin, info in master.pins.items()
                if info["direction"] == "INPUT" and (name, pin) in final.pin_net]

    # The searches stop after some nets: a clock root reaches every unit
    # long before that.
    def sink_units(name):
        found = set()
        pending = list(outputs(name))
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen or len(seen) > 2000:
                continue
            seen.add(net)
            for instance, pin in final.nets.get(net, []):
                if instance is None or instance == name:
                    continue
                unit = home(instance)
                if unit is not None:
                    found.add(unit)
                elif instance in added:
                    master = masters[final.cells[instance]]
                    if master.pins.get(pin, {}).get("direction") == "INPUT":
                        pending += outputs(instance)
        return found

    def driver_unit(name):
        pending = list(inputs(name))
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen or len(seen) > 200:
                continue
            seen.add(net)
            for instance, pin in final.nets.get(net, []):
                if instance is None or instance == name:
                    continue
                master = masters[final.cells[instance]]
                if master.pins.get(pin, {}).get("direction") != "OUTPUT":
                    continue
                unit = home(instance)
                if unit is not None:
                    return unit
                if instance in added:
                    pending += inputs(instance)
        return None

    for name in added:
        unit = unit_of(name, units)
        if unit is None:
            found = sink_units(name)
            if len(found) == 1:
                unit = found.pop()
            else:
                unit = driver_unit(name)
        owner[name] = unit or "flow"
    for name in result["taps"]:
        owner[name] = "flow"
    return owner


def root_port(final, masters, result, name):
    # The port behind a chain of added buffers, if the chain starts at one
    seen = set()
    while name not in seen:
        seen.add(name)
        net = final.pin_net.get((name, "A"))
        driver = None
        for instance, pin in final.nets.get(net, []):
            if instance is None:
                return pin
            if masters[final.cells[instance]].pins.get(pin, {}).get("direction") == "OUTPUT":
                driver = instance
        if driver not in result["added"] or not BUFFER.match(final.cells[driver]):
            return None
        name = driver
    return None


# HOLD BUFFERS
def hold_placement(final, masters, result):
    # Each hold buffer is counted against the end of its chain: the first
    # pin past the hold buffers that follow it.
    hold = {name for name, kinds in result["parts"].items() if kinds[0][0] == "hold"}
    flop_pins = defaultdict(lambda: [0, 0.0])
    by_end = defaultdict(lambda: [0, 0.0])
    distances = defaultdict(list)

    def ends_of(name):
        found = []
        pending = [final.pin_net.get((name, "Y"))]
        seen = set()
        while pending:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for instance, pin in final.nets.get(net, []):
                if instance is None:
                    found.append(("output port", pin, None))
                    continue
                master = masters[final.cells[instance]]
                if master.pins.get(pin, {}).get("direction") != "INPUT":
                    continue
                if instance in hold:
                    pending.append(final.pin_net.get((instance, "Y")))
                else:
                    found.append((instance, pin, master))
        return found

    def driver_of(net):
        for instance, pin in final.nets.get(net, []):
            if instance is None:
                return "port"
            if masters[final.cells[instance]].pins.get(pin, {}).get("direction") == "OUTPUT":
                return instance
        return None

    def start_of(net):
        # Back past the hold buffers and any buffer the flow added before them
        passed = 0
        name = driver_of(net)
        while name in hold or (name in result["added"] and BUFFER.match(final.cells[name])):
            passed += name in hold
            name = driver_of(final.pin_net.get((name, "A")))
            if passed > 100:
                break
        if name in (None, "port"):
            return None, "input port" if name else "no driver", passed
        master = masters[final.cells[name]]
        if master.is_block:
            return name, "macro output", passed
        if FLOP.match(master.name):
            return name, "flop output", passed
        return name, "logic output", passed

    def clocking(start, sink):
        same = final.pin_net.get((start, "CLK")) == final.pin_net.get((sink, "CLK"))
        return "same clock net" if same else "another clock net"

    # Every scan link from one flop to the next, with or without hold buffers
    links = defaultdict(lambda: [0, 0])
    for name, master_name in final.cells.items():
        if (name, "SI") not in final.pin_net or not FLOP.match(master_name):
            continue
        start, origin, passed = start_of(final.pin_net[(name, "SI")])
        if origin == "flop output":
            links[clocking(start, name)][0 if passed == 0 else 1] += 1

    for name in sorted(hold):
        area = masters[final.cells[name]].area
        ends = ends_of(name)
        classes = set()
        for instance, pin, master in ends:
            if master is None:
                classes.add("output port")
            elif master.is_block:
                classes.add(f"macro {master.name} {BUS_BIT.sub('', pin)}")
            elif FLOP.match(master.name):
                classes.add(f"flop {pin}")
            elif CLOCK_GATE.match(master.name):
                classes.add(f"clock gate {pin}")
            elif instance in result["added"]:
                classes.add(LABELS[result["parts"][instance][0][0]])
            else:
                classes.add("logic")
        label = classes.pop() if len(classes) == 1 else "several kinds of sink"
        by_end[label][0] += 1
        by_end[label][1] += area
        if label.startswith("flop "):
            start, origin, _ = start_of(final.pin_net.get((name, "A")))
            sink = ends[0][0]
            key = f"{label} from {origin}"
            if origin == "flop output":
                key += f", {clocking(start, sink)}"
            flop_pins[key][0] += 1
            flop_pins[key][1] += area
            if start in final.places and sink in final.places:
                (x0, y0), (x1, y1) = final.places[start], final.places[sink]
                distances[key].append(abs(x0 - x1) + abs(y0 - y1))
    return by_end, flop_pins, distances, links


# REPORT
def table(rows, header, aligns):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = []
        for column, value in enumerate(row):
            text = str(value)
            cells.append(text.ljust(widths[column]) if aligns[column] == "<" else text.rjust(widths[column]))
        lines.append("  ".join(cells).rstrip())
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def breakdown(args):
    masters = read_lef(args.lef)
    synth, pending = read_verilog(args.synth)
    for name, master in synth.cells.items():
        if master not in masters:
            raise Failure(f"{args.synth}: master {master} of {name} is in no LEF file")
    wire_verilog(synth, pending, masters)
    final = read_final(args.final, masters)
    result = classify(synth, final, masters)
    owner = attribute_units(synth, final, masters, result)
    parts = result["parts"]

    # Totals, each reached twice: by kind and by unit, and against the LEF
    # area of every placed cell.
    kind_area = defaultdict(float)
    kind_count = defaultdict(int)
    unit_final = defaultdict(float)
    unit_kind = defaultdict(lambda: defaultdict(float))
    for name, pieces in parts.items():
        unit = owner.get(name) or synthesized_unit(name)
        for kind, area in pieces:
            kind_area[kind] += area
            kind_count[kind] += 1
            unit_final[unit] += area
            unit_kind[unit][kind] += area
    total = sum(masters[master].area for name, master in final.cells.items()
                if not masters[master].is_block and masters[master].kind != "CORE SPACER")
    by_kind = sum(kind_area.values())
    by_unit = sum(unit_final.values())
    for what, value in (("kinds", by_kind), ("units", by_unit)):
        if abs(value - total) > TOLERANCE_UM2:
            raise Failure(f"the {what} add up to {value:.3f} um2, the final cells to {total:.3f} um2")

    synth_total = sum(masters[master].area for master in synth.cells.values() if not masters[master].is_block)
    unit_synth = defaultdict(float)
    for name, master in synth.cells.items():
        if not masters[master].is_block:
            unit_synth[synthesized_unit(name)] += masters[master].area
    removed = sum(result["removed"].values())
    downsized = sum(result["downsized"].values())
    added_kinds = defaultdict(float)
    for name in result["added"]:
        for kind, area in parts[name]:
            added_kinds[kind] += area
    taps = kind_area["taps"]
    balance = synth_total - removed - downsized + kind_area["upsized"] + kind_area["scan_swap"] + \
        sum(added_kinds.values()) + taps
    if abs(balance - total) > TOLERANCE_UM2:
        raise Failure(f"synthesis plus the flow's changes gives {balance:.3f} um2, the final cells {total:.3f} um2")

    lines = [f"synthesized netlist  {args.synth}", f"final layout         {args.final}",
             f"clocks traced        {', '.join(sorted(result['roots']))}", ""]

    lines.append("BY KIND (area of every final cell but fill; scan swap and upsizing are area added to cells counted above them)")
    rows = []
    for key, label, group in KINDS:
        area = kind_area[key]
        rows.append([label, group, kind_count[key], f"{area:.2f}", f"{100 * area / total:.1f}%"])
    rows.append(["total", "", len(parts), f"{total:.2f}", "100.0%"])
    lines += table(rows, ["kind", "set by", "cells", "um2", "share"], "<<>>>")
    design_area = sum(kind_area[key] for key, _, group in KINDS if group == "design")
    flow_area = sum(kind_area[key] for key, _, group in KINDS if group == "flow")
    lines += ["", f"set by the design {design_area:.2f} um2, by the flow's measures {flow_area:.2f} um2",
              f"fill (not counted) {len(result['fill'])} cells, {sum(result['fill']):.2f} um2; "
              f"macros (not counted) {len(result['macros'])}, {sum(area for _, area in result['macros']):.2f} um2", ""]

    lines.append("FROM SYNTHESIS TO THE FINAL CELLS")
    rows = [["synthesized cells", len([1 for master in synth.cells.values() if not masters[master].is_block]),
             f"{synth_total:.2f}"],
            ["synthesized cells removed", len(result["removed"]), f"{-removed:.2f}"],
            ["downsized below synthesis", len(result["downsized"]), f"{-downsized:.2f}"],
            ["upsized over synthesis", sum(1 for pieces in parts.values() for kind, area in pieces
                                           if kind == "upsized"), f"{kind_area['upsized']:.2f}"],
            ["scan swap", kind_count["scan_swap"], f"{kind_area['scan_swap']:.2f}"]]
    for key, label, _ in KINDS:
        if key in added_kinds:
            count = sum(1 for name in result["added"] if parts[name][0][0] == key)
            rows.append([f"added: {label}", count, f"{added_kinds[key]:.2f}"])
    rows.append(["added: taps and end caps", len(result["taps"]), f"{taps:.2f}"])
    rows.append(["final cells", len(parts), f"{total:.2f}"])
    lines += table(rows, ["step", "cells", "um2"], "<>>") + [""]

    lines.append("BY UNIT (added cells go to the unit of their sinks, else of their driver, else to the flow)")
    rows = []
    for unit in sorted(set(unit_final) | set(unit_synth), key=lambda unit: (unit in ("top", "flow"), unit)):
        before, after = unit_synth.get(unit, 0.0), unit_final.get(unit, 0.0)
        rows.append([unit, f"{before:.2f}", f"{after:.2f}", f"{after - before:+.2f}"])
    rows.append(["total", f"{synth_total:.2f}", f"{total:.2f}", f"{total - synth_total:+.2f}"])
    lines += table(rows, ["unit", "synthesized um2", "final um2", "added um2"], "<>>>") + [""]

    lines.append("UNIT BY KIND (um2)")
    shown = [key for key, _, _ in KINDS if kind_area[key]]
    rows = []
    for unit in sorted(unit_kind, key=lambda unit: (unit in ("top", "flow"), unit)):
        rows.append([unit] + [f"{unit_kind[unit][key]:.1f}" for key in shown])
    lines += table(rows, ["unit"] + shown, "<" + ">" * len(shown)) + [""]

    lines.append("ADDED CELLS IN DETAIL")
    detail = defaultdict(lambda: [0, 0.0])
    for name in result["added"]:
        kind, area = parts[name][0]
        master = final.cells[name]
        if kind == "copies":
            key = "register copies: flops" if FLOP.match(master) else "register copies: inverters"
        elif kind in ("repair", "ports", "clock_tree"):
            root = root_port(final, masters, result, name)
            key = f"{LABELS[kind]}: " + (f"from port {BUS_BIT.sub('[*]', root)}" if root else "driven by cells")
        else:
            continue
        detail[key][0] += 1
        detail[key][1] += area
    for name, area in result["removed"].items():
        key = "removed: buffers and inverters" if BUFFER.match(synth.cells[name]) else "removed: other logic"
        detail[key][0] += 1
        detail[key][1] += area
    lines += table([[key, count, f"{area:.2f}"] for key, (count, area) in sorted(detail.items())],
                   ["cells", "count", "um2"], "<>>") + [""]

    lines.append("TIE CELLS")
    tie_rows = defaultdict(lambda: [0, 0.0])
    for name, pieces in parts.items():
        if pieces[0][0] == "ties":
            origin = "synthesized" if name in synth.cells else \
                "spare clusters" if name.startswith("spare_") else "added by repair"
            tie_rows[origin][0] += 1
            tie_rows[origin][1] += pieces[0][1]
    lines += table([[origin, count, f"{area:.2f}"] for origin, (count, area) in sorted(tie_rows.items())],
                   ["origin", "cells", "um2"], "<>>") + [""]

    lines.append("UPSIZING BY KIND OF CELL")
    upsized = defaultdict(lambda: [0, 0.0])
    for name, pieces in parts.items():
        for kind, area in pieces:
            if kind == "upsized":
                upsized[pieces[0][0]][0] += 1
                upsized[pieces[0][0]][1] += area
    lines += table([[LABELS[key], count, f"{area:.2f}"] for key, (count, area) in sorted(upsized.items())],
                   ["cell", "cells", "um2"], "<>>") + [""]

    by_end, flop_pins, distances, links = hold_placement(final, masters, result)
    lines.append("HOLD BUFFERS BY WHAT THEIR CHAIN DRIVES")
    rows = [[label, count, f"{area:.2f}"] for label, (count, area) in sorted(by_end.items(), key=lambda item: -item[1][1])]
    lines += table(rows, ["sink", "buffers", "um2"], "<>>") + [""]
    lines.append("HOLD BUFFERS INTO FLOPS BY WHAT STARTS THE CHAIN (distance from start to sink, um)")
    rows = []
    for key, (count, area) in sorted(flop_pins.items(), key=lambda item: -item[1][1]):
        spread = distances.get(key, [])
        median = f"{statistics.median(spread):.1f}" if spread else "-"
        rows.append([key, count, f"{area:.2f}", median])
    lines += table(rows, ["chain", "buffers", "um2", "median distance"], "<>>>") + [""]
    lines.append("SCAN LINKS FROM FLOP TO FLOP")
    rows = [[relation, direct + buffered, buffered, f"{100 * buffered / (direct + buffered):.1f}%"]
            for relation, (direct, buffered) in sorted(links.items())]
    lines += table(rows, ["clocks of the two flops", "links", "with hold buffers", "share"], "<>>>") + [""]

    if args.report:
        with open(need_file(args.report, "sign-off report")) as handle:
            try:
                figure = json.load(handle)["figures"]["cell_area_um2"]
            except (json.JSONDecodeError, KeyError, TypeError):
                raise Failure(f"{args.report} has no figures.cell_area_um2") from None
        ties = kind_area["ties"]
        lines.append("SIGN-OFF CELL AREA")
        rows = []
        matches = []
        for label, value in (("all cells", total), ("without taps", total - taps),
                             ("without ties", total - ties), ("without taps and ties", total - taps - ties)):
            rows.append([label, f"{value:.3f}", f"{figure - value:+.3f}"])
            if abs(figure - value) <= TOLERANCE_UM2:
                matches.append(label)
        lines += table(rows, ["sum", "um2", "report less sum"], "<>>")
        # Without taps or ties in the layout, several sums are one figure.
        if not matches:
            raise Failure(f"cell_area_um2 of {args.report} ({figure}) matches none of the sums")
        lines += [f"cell_area_um2 = {figure} matches: {', '.join(matches)}", ""]

    if args.cells:
        with open(args.cells, "w") as handle:
            handle.write("instance\tunit\tkind\tsynthesized\tfinal\tum2\tparts\n")
            for name, pieces in sorted(parts.items()):
                unit = owner.get(name) or synthesized_unit(name)
                split = " ".join(f"{kind}={area:.5f}" for kind, area in pieces)
                area = sum(area for _, area in pieces)
                handle.write(f"{name}\t{unit}\t{pieces[0][0]}\t{synth.cells.get(name, '-')}\t{final.cells[name]}"
                             f"\t{area:.5f}\t{split}\n")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Final standard-cell area by unit and by kind.")
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--final", required=True, help="final DEF, or final netlist (which holds no taps)")
    parser.add_argument("--lef", required=True, nargs="+", help="cell and macro LEF files")
    parser.add_argument("--report", help="sign-off report.json, whose cell_area_um2 is compared")
    parser.add_argument("--out", help="text file for the breakdown, beside the printed copy")
    parser.add_argument("--cells", help="table of every final cell with its unit and kinds")
    args = parser.parse_args()
    try:
        lines = breakdown(args)
    except Failure as error:
        sys.exit(f"area_breakdown: FAIL {error}")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
