"""Lists the signal pins of a placed DEF by edge, in their order along it, with each pin's layer and size."""

import argparse
import re
import sys


def fail(message):
    sys.exit(f"pin_order: {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("out")
    options = parser.parse_args()

    with open(options.def_file) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        fail(f"{options.def_file} has no units, die area or pins section")
    scale = int(units.group(1))
    x0, y0, x1, y1 = (int(value) for value in die.groups())

    edges = {"left": [], "right": [], "bottom": [], "top": []}
    entries = section.group(2).split("\n    - ")
    count = 0
    for entry in entries:
        entry = entry.strip().lstrip("- ")
        if not entry:
            continue
        name = entry.split()[0]
        if re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not shape or not place:
            fail(f"pin {name} has no shape or place")
        layer = shape.group(1)
        left, bottom, right, top = (int(value) for value in shape.groups()[1:])
        x, y = int(place.group(1)), int(place.group(2))
        if place.group(3) not in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
            fail(f"pin {name} has orientation {place.group(3)}")
        width, height = abs(right - left), abs(top - bottom)
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        if x - x0 <= width:
            edge, position = "left", y
        elif x1 - x <= width:
            edge, position = "right", y
        elif y - y0 <= height:
            edge, position = "bottom", x
        elif y1 - y <= height:
            edge, position = "top", x
        else:
            fail(f"pin {name} at ({x} {y}) is on no edge")
        edges[edge].append((position, name, layer, width / scale, height / scale))
        count += 1
    if count == 0:
        fail(f"{options.def_file} has no signal pins")

    with open(options.out, "w") as handle:
        handle.write(f"# die {(x1 - x0) / scale:.3f} {(y1 - y0) / scale:.3f}\n")
        for edge, pins in edges.items():
            pins.sort()
            for index in range(1, len(pins)):
                if pins[index][0] == pins[index - 1][0]:
                    fail(f"pins {pins[index - 1][1]} and {pins[index][1]} share a position on the {edge} edge")
            for position, name, layer, width, height in pins:
                handle.write(f"{edge} {name} {layer} {width:.3f} {height:.3f} {(position - (x0 if edge in ('bottom', 'top') else y0)) / scale:.3f}\n")
    print(f"pin_order: {count} pins, " + ", ".join(f"{len(pins)} {edge}" for edge, pins in edges.items()))


if __name__ == "__main__":
    main()
