"""Turns the pin listing of an earlier layout a quarter clockwise for the tall slot.

The listing is that of eco/5.0/pin_order.py. A point (x, y) of the earlier
die of width W goes to (y, W - x): the west edge becomes the north edge,
the north edge the east, the east edge the south and the south edge the
west. Each pin keeps its rank along its edge in the turned direction, and
takes the routing layer of the other direction one level up or down with
its width and height swapped.
"""

import argparse
import sys

TURNED_EDGE = {"left": "top", "top": "right", "right": "bottom", "bottom": "left"}
TURNED_LAYER = {"M4": "M5", "M5": "M4", "M6": "M7", "M7": "M6"}


def fail(message):
    sys.exit(f"turn_pins: {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("listing")
    parser.add_argument("out")
    options = parser.parse_args()

    die = None
    pins = {edge: [] for edge in TURNED_EDGE.values()}
    with open(options.listing) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "#":
                if fields[1:2] == ["die"] and len(fields) == 4:
                    die = (float(fields[2]), float(fields[3]))
                continue
            if len(fields) != 6 or fields[0] not in TURNED_EDGE or fields[2] not in TURNED_LAYER:
                fail(f"unread line: {line.strip()}")
            if die is None:
                fail("the listing gives no die before its pins")
            edge, name, layer, width, height, position = fields
            turned = TURNED_EDGE[edge]
            # Along the north and south edges the turned position is the
            # earlier y; along the west and east edges it is W - x.
            if edge in ("left", "right"):
                along = float(position)
            else:
                along = die[0] - float(position)
            pins[turned].append((along, name, TURNED_LAYER[layer], float(height), float(width)))
    if die is None or not any(pins.values()):
        fail(f"{options.listing} gives no die or no pins")

    with open(options.out, "w") as handle:
        handle.write(f"# die {die[1]:.3f} {die[0]:.3f}\n")
        for edge in ("left", "right", "bottom", "top"):
            for along, name, layer, width, height in sorted(pins[edge]):
                handle.write(f"{edge} {name} {layer} {width:.3f} {height:.3f} {along:.3f}\n")
    print("turn_pins: " + ", ".join(f"{len(entries)} {edge}" for edge, entries in pins.items()))


if __name__ == "__main__":
    main()
