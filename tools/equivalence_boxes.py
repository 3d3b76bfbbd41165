"""Give two releases' black boxes the ports that both share, and cut the others from their netlists."""

import argparse
import re
import sys

PORT = re.compile(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][A-Za-z0-9_$]*)\s*;\s*$")
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*;\s*$")
CONNECTION = re.compile(r"^\s*\.([A-Za-z_][A-Za-z0-9_$]*)\((.*)\)\s*(,?)\s*$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+")
DECLARATION = re.compile(r"^\s*(wire|input|output|inout|reg)\b")


def fail(message):
    sys.exit(f"equivalence_boxes: {message}")


def read_boxes(path):
    boxes = {}
    current = None
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip() or line.strip() == "(* blackbox *)":
            continue
        module = MODULE.match(line)
        if module and current is None:
            current = module.group(1)
            if current in boxes:
                fail(f"{path}:{number}: box {current} twice")
            boxes[current] = {}
            continue
        if line.strip() == "endmodule" and current is not None:
            current = None
            continue
        port = PORT.match(line)
        if port and current is not None:
            boxes[current][port.group(3)] = (port.group(1), (port.group(2) or "").strip())
            continue
        fail(f"{path}:{number}: unread line: {line.strip()}")
    if current is not None:
        fail(f"{path}: box {current} has no endmodule")
    if not boxes:
        fail(f"{path}: no box")
    return boxes


def tokens(expression):
    return {token for token in TOKEN.findall(expression) if not token[0].isdigit() and token[0] != "'"}


def cut(path, out_path, boxes, common, side):
    """Write the netlist with the box instances' one-sided connections removed."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    start = re.compile(r"^\s*(" + "|".join(map(re.escape, boxes)) + r")\s+(\S+)\s*\(\s*$")
    kept = []
    dropped = []
    instances = {name: 0 for name in boxes}
    index = 0
    while index < len(lines):
        match = start.match(lines[index])
        if not match:
            kept.append(lines[index])
            index += 1
            continue
        module, instance = match.group(1), match.group(2)
        instances[module] += 1
        kept.append(lines[index])
        index += 1
        block = []
        while index < len(lines) and lines[index].strip() != ");":
            connection = CONNECTION.match(lines[index])
            if not connection:
                fail(f"{path}:{index + 1}: unread connection of {instance}: {lines[index].strip()[:80]}")
            pin, expression = connection.group(1), connection.group(2)
            if pin not in boxes[module]:
                fail(f"{path}:{index + 1}: {instance} has a pin {pin} that box {module} lacks")
            if pin in common[module]:
                block.append(f"    .{pin}({expression})")
            else:
                dropped.append((instance, pin, boxes[module][pin][0], expression))
            index += 1
        if index == len(lines):
            fail(f"{path}: instance {instance} has no end")
        kept.append(",\n".join(block))
        kept.append(lines[index])
        index += 1
    for module, count in instances.items():
        if count != 1:
            fail(f"{path}: {count} instances of box {module} in the {side}, one expected")

    # A dropped output may feed only dropped inputs.
    text = "\n".join(line for line in kept if not DECLARATION.match(line))
    outputs = set()
    for instance, pin, direction, expression in dropped:
        if direction == "output":
            outputs |= tokens(expression)
    read = outputs & tokens(text)
    if read:
        fail(f"{path}: nets of dropped box outputs are still read: {', '.join(sorted(read)[:8])}")

    with open(out_path, "w") as handle:
        handle.write("\n".join(kept))
    report = []
    for instance, pin, direction, expression in dropped:
        drivers = sorted(tokens(expression) - outputs) if direction == "input" else []
        source = f" (from {', '.join(drivers[:4])})" if drivers else ""
        report.append(f"{side} {instance}.{pin} {direction}{source}")
    return report


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--golden", required=True, help="golden netlist")
    parser.add_argument("--golden-boxes", required=True)
    parser.add_argument("--candidate", required=True, help="candidate netlist")
    parser.add_argument("--candidate-boxes", required=True)
    parser.add_argument("--boxes-out", required=True, help="the shared box ports")
    parser.add_argument("--golden-out", required=True)
    parser.add_argument("--candidate-out", required=True)
    args = parser.parse_args()

    golden = read_boxes(args.golden_boxes)
    candidate = read_boxes(args.candidate_boxes)
    if set(golden) != set(candidate):
        fail(f"the boxes differ: {sorted(golden)} against {sorted(candidate)}")
    common = {}
    for module in golden:
        common[module] = []
        for pin, kind in golden[module].items():
            if pin in candidate[module]:
                if candidate[module][pin] != kind:
                    fail(f"{module}.{pin} is {' '.join(kind)} in the golden and {' '.join(candidate[module][pin])} in the candidate")
                common[module].append(pin)
        if not common[module]:
            fail(f"box {module} has no port that both sides share")

    with open(args.boxes_out, "w") as handle:
        for module, pins in common.items():
            handle.write(f"(* blackbox *)\nmodule {module}({', '.join(pins)});\n")
            for pin in pins:
                direction, width = golden[module][pin]
                handle.write(f"  {direction} {width + ' ' if width else ''}{pin};\n")
            handle.write("endmodule\n")

    report = cut(args.golden, args.golden_out, golden, common, "golden")
    report += cut(args.candidate, args.candidate_out, candidate, common, "candidate")
    for module, pins in common.items():
        print(f"shared {module}: {' '.join(pins)}")
    for line in report:
        print(f"left out: {line}")


if __name__ == "__main__":
    main()
