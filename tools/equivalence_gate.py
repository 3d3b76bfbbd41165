import argparse
import re

INSTANCE = re.compile(r"^  (\S+) \\?(\S+)\s+\($")
PIN = re.compile(r"^    \.(\w+)\((.*?)\),?$")


def instances(lines):
    cell = None
    for index, line in enumerate(lines):
        header = INSTANCE.match(line)
        pin = PIN.match(line)
        if header:
            cell, name, pins = header.group(1), header.group(2), {}
        elif cell and pin:
            pins[pin.group(1)] = (index, pin.group(2).strip())
        elif cell and line.startswith("  );"):
            yield cell, name, pins
            cell = None


def read_lines(path):
    with open(path) as handle:
        return handle.read().split("\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--names-from", required=True, help="netlist whose gates name the new ones")
    parser.add_argument("--gate", required=True, help="CELL:CLOCK:ENABLE:TEST_ENABLE:GATED_CLOCK")
    parser.add_argument("--test-enable", required=True, help="port on the test enable")
    parser.add_argument("--macro", action="append", required=True, help="CELL:CLOCK:ENABLE")
    args = parser.parse_args()

    gate_cell, gate_clock, gate_enable, gate_test, gate_output = args.gate.split(":")
    macro_pins = {cell: (clock, enable) for cell, clock, enable in (item.split(":") for item in args.macro)}

    # GATE NAMES
    # The new gate takes the name of the gate on the same macro in the
    # other netlist, because the checker pairs the latches of clock gates
    # by name and found no relation in eight minutes without it.
    other = list(instances(read_lines(args.names_from)))
    gate_by_output = {pins[gate_output][1]: name for cell, name, pins in other if cell == gate_cell}
    gate_names = {}
    for cell, name, pins in other:
        if cell in macro_pins:
            clock_net = pins[macro_pins[cell][0]][1]
            gate_names[name] = gate_by_output.get(clock_net)

    # CLOCK GATES
    lines = read_lines(args.netlist)
    wires = []
    gates = []
    for cell, name, pins in list(instances(lines)):
        if cell not in macro_pins:
            continue
        clock, enable = macro_pins[cell]
        index, clock_net = pins[clock]
        gated_net = f"\\{name}.gated_{clock} "
        gate_name = gate_names.get(name) or f"{name}.gate_{clock}"
        lines[index] = lines[index].replace(f".{clock}({clock_net})", f".{clock}({gated_net})")
        wires.append(f"  wire {gated_net};")
        gates += [
            f"  {gate_cell} \\{gate_name}  (",
            f"    .{gate_clock}({clock_net}),",
            f"    .{gate_enable}({pins[enable][1]}),",
            f"    .{gate_test}({args.test_enable}),",
            f"    .{gate_output}({gated_net})",
            "  );",
        ]
        print(f"{name}.{clock}")

    # A net is declared before its first use.
    end = max(index for index, line in enumerate(lines) if line.startswith("endmodule"))
    lines[end:end] = gates
    first_wire = min(index for index, line in enumerate(lines) if line.startswith("  wire "))
    lines[first_wire:first_wire] = wires
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    main()
