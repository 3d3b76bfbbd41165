"""Functional patch from a new synthesized netlist onto a routed layout.

The registers that the layout lacks are new. A register that both have is
changed when its data cone in the new netlist reads a new register. The
patch holds the new registers and the whole data cone of every new and
changed register, down to registers, macro outputs and ports, as new
cells. It is written as Tcl for the layout session, which makes the cells,
ties their leaves to the layout's nets and sweeps what goes dead.
"""

import argparse
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|SDFL)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\S")


def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return directions


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Instances as {name: (master, {pin: net})} and the module's ports."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    instances = {}
    ports = {}
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] in ("input", "output", "inout"):
            width = None
            names = words[1:]
            if names and names[0].startswith("["):
                width = names[0]
                names = names[1:]
            for name in " ".join(names).split(","):
                name = unescape(name.strip())
                if not name:
                    continue
                if width:
                    high, low = (int(value) for value in width.strip("[]").split(":"))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = words[0]
                else:
                    ports[name] = words[0]
            continue
        if words[0] in ("module", "wire", "endmodule", "assign"):
            if words[0] == "assign":
                raise SystemExit(f"eco_patch: assignments are not handled: {statement.strip()[:80]}")
            continue
        tokens = TOKEN.findall(statement)
        if len(tokens) < 3 or tokens[2] != "(":
            continue
        master, name = tokens[0], unescape(tokens[1])
        pins = {}
        index = 3
        while index < len(tokens):
            if tokens[index] == ".":
                pin = tokens[index + 1]
                if tokens[index + 2] != "(":
                    raise SystemExit(f"eco_patch: cannot read pin {pin} of {name}")
                if tokens[index + 3] == ")":
                    index += 4
                    continue
                if tokens[index + 3] == "{":
                    nets = []
                    index += 4
                    while tokens[index] != "}":
                        if tokens[index] != ",":
                            nets.append(unescape(tokens[index]))
                        index += 1
                    if tokens[index + 1] != ")":
                        raise SystemExit(f"eco_patch: cannot read bus {pin} of {name}")
                    for bit, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{bit}]"] = net
                    index += 2
                    continue
                net = tokens[index + 3]
                if tokens[index + 4] != ")":
                    raise SystemExit(f"eco_patch: pin {pin} of {name} is not a single net")
                pins[pin] = unescape(net)
                index += 5
            else:
                index += 1
        instances[name] = (master, pins)
    return instances, ports


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True, help="new synthesized netlist")
    parser.add_argument("--layout", required=True, help="netlist of the layout to patch")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--scan-twin", default="SDFH", help="scan cell family for new flops")
    parser.add_argument("--prefix", default="eco_", help="prefix of new gate and net names")
    parser.add_argument("--out", required=True, help="Tcl patch")
    arguments = parser.parse_args()

    directions = read_directions(arguments.lef)
    synth, synth_ports = read_netlist(arguments.synth)
    layout, _ = read_netlist(arguments.layout)

    def direction(master, pin):
        try:
            return directions[master][pin]
        except KeyError:
            raise SystemExit(f"eco_patch: no direction for {master}/{pin} in the LEF files")

    def is_register(master):
        return bool(SEQUENTIAL.match(master))

    drivers = {}
    for name, (master, pins) in synth.items():
        for pin, net in pins.items():
            if direction(master, pin) == "output":
                if net in drivers:
                    raise SystemExit(f"eco_patch: net {net} has two drivers")
                drivers[net] = (name, pin)

    registers = {name for name, (master, _) in synth.items() if is_register(master) and "D" in synth[name][1]}
    new_registers = sorted(name for name in registers if name not in layout)
    for name in new_registers:
        if not synth[name][0].startswith("DFFHQN"):
            raise SystemExit(f"eco_patch: new register {name} is a {synth[name][0]}, which has no scan twin here")

    # DATA CONES
    def cone(net):
        gates, leaves, stack = set(), set(), [net]
        while stack:
            net = stack.pop()
            if net in synth_ports:
                leaves.add(("port", net))
                continue
            if net not in drivers:
                raise SystemExit(f"eco_patch: net {net} has no driver in the new netlist")
            name, pin = drivers[net]
            master, pins = synth[name]
            if is_register(master) or master not in directions or master.startswith("fakeram"):
                leaves.add(("cell", name, pin))
                continue
            if name in gates:
                continue
            gates.add(name)
            for input_pin, input_net in pins.items():
                if direction(master, input_pin) == "input":
                    stack.append(input_net)
        return gates, leaves

    cones = {}
    for name in registers:
        cones[name] = cone(synth[name][1]["D"])
    new_set = set(new_registers)
    changed = sorted(name for name in registers if name in layout
                     and any(leaf[0] == "cell" and leaf[1] in new_set for leaf in cones[name][1]))

    targets = new_registers + changed
    gates = set()
    for name in targets:
        gates |= cones[name][0]

    # NAMES
    def new_gate_name(name):
        head, _, tail = name.rpartition(".")
        return f"{head}.{arguments.prefix}{tail}" if head else f"{arguments.prefix}{tail}"

    net_names = {}

    def net_ref(net):
        if net in synth_ports:
            return ["port", net]
        name, pin = drivers[net]
        if name in gates:
            if net not in net_names:
                net_names[net] = f"{arguments.prefix}net{len(net_names)}"
            return ["new", net_names[net]]
        if name in new_set:
            return ["cell", name, pin]
        if name not in layout:
            raise SystemExit(f"eco_patch: leaf {name} of a cone is not in the layout")
        return ["cell", name, pin]

    lines = ["# generated by eco/1.1/eco_patch.py; do not edit",
             f"# new netlist {arguments.synth}, layout netlist {arguments.layout}",
             f"# {len(new_registers)} new registers, {len(changed)} changed, {len(gates)} gates"]
    for name in new_registers:
        master = synth[name][0]
        twin = arguments.scan_twin + master[len("DFFHQN"):]
        lines.append(f"eco_register {tcl_word(name)} {twin}")
    for name in sorted(gates):
        lines.append(f"eco_gate {tcl_word(new_gate_name(name))} {synth[name][0]}")
    for name in sorted(gates):
        master, pins = synth[name]
        for pin, net in sorted(pins.items()):
            reference = net_ref(net)
            if direction(master, pin) == "output" and reference[0] != "new":
                raise SystemExit(f"eco_patch: gate {name} drives {net}, which is not a new net")
            lines.append(f"eco_connect {tcl_word(new_gate_name(name))} {pin} {{{' '.join(tcl_word(word) for word in reference)}}}")
    for name in new_registers:
        master, pins = synth[name]
        lines.append(f"eco_connect {tcl_word(name)} D {{{' '.join(tcl_word(word) for word in net_ref(pins['D']))}}}")
        lines.append(f"eco_output {tcl_word(name)} QN")
    for name in changed:
        lines.append(f"eco_reconnect {tcl_word(name)} D {{{' '.join(tcl_word(word) for word in net_ref(synth[name][1]['D']))}}}")

    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    counts = defaultdict(int)
    for name in gates:
        counts[synth[name][0]] += 1
    print(f"eco_patch: {len(new_registers)} new registers, {len(changed)} changed registers, {len(gates)} gates")
    for name in changed[:4]:
        print(f"eco_patch: changed {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
