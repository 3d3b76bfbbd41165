"""Layers on which two GDS streams of one block differ.

The top cell's own shapes are compared layer by layer, and its instances
(cells, and the vias that the stream makes into cells) by cell and
placement. An added or removed instance counts on every layer that its
cell draws on.
"""

import argparse
import re
import sys
from collections import Counter

import klayout.db as db


def top_content(layout, top_name):
    top = layout.cell(top_name)
    if top is None:
        raise SystemExit(f"mask_changes: no cell {top_name}")
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        found = Counter(str(shape) for shape in top.shapes(index).each())
        if found:
            shapes[(info.layer, info.datatype)] = found
    instances = Counter()
    for instance in top.each_inst():
        instances[(layout.cell(instance.cell_index).name, str(instance.trans if not instance.is_complex() else instance.cplx_trans))] += 1
    return shapes, instances


def cell_layers(layout, name):
    cell = layout.cell(name)
    layers = set()
    for index in layout.layer_indexes():
        if not cell.bbox_per_layer(index).empty():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))
    return layers


def layer_names(lyp):
    names = {}
    if lyp:
        for match in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+([^<]*)</name>", open(lyp).read()):
            names[(int(match.group(1)), int(match.group(2)))] = match.group(3).strip()
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyp", help="layer properties that name the layers")
    parser.add_argument("--fillers", default="FILLER", help="prefix of the filler cells")
    parser.add_argument("--cell-suffix", default="_ASAP7_75t_", help="part of every library cell's name")
    arguments = parser.parse_args()
    names = layer_names(arguments.lyp)

    layouts, contents = [], []
    for path in (arguments.before, arguments.after):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
        contents.append(top_content(layout, arguments.top))

    (shapes_before, instances_before), (shapes_after, instances_after) = contents
    added_instances = instances_after - instances_before
    removed_instances = instances_before - instances_after

    # Every layer of either stream has a row, so the layers that only the
    # library cells draw show as unchanged too.
    table = {}
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            table[(info.layer, info.datatype)] = [0, 0, 0, 0]
    for key in set(shapes_before) | set(shapes_after):
        before = shapes_before.get(key, Counter())
        after = shapes_after.get(key, Counter())
        table[key] = [sum((after - before).values()), sum((before - after).values()), 0, 0]
    layers_of = {}
    for column, changes, layout in ((2, added_instances, layouts[1]), (3, removed_instances, layouts[0])):
        for (name, _), count in changes.items():
            if name not in layers_of:
                layers_of[name] = cell_layers(layout, name)
            for key in layers_of[name]:
                table.setdefault(key, [0, 0, 0, 0])[column] += count

    # Library cells carry the kit's suffix; the stream makes the other
    # instances from the DEF's vias.
    def tally(changes):
        kinds = Counter()
        for (name, _), count in changes.items():
            if name.startswith(arguments.fillers):
                kinds["fillers"] += count
            elif arguments.cell_suffix in name:
                kinds["cells"] += count
            else:
                kinds["vias"] += count
        return f"{kinds['cells']} cells, {kinds['fillers']} fillers, {kinds['vias']} vias"

    print(f"instances added: {tally(added_instances)}")
    print(f"instances removed: {tally(removed_instances)}")
    print(f"{'layer':>7} {'name':<16} {'shapes added':>13} {'removed':>8} {'cells added':>12} {'removed':>8}")
    changed, unchanged = [], []
    for key in sorted(table):
        row = table[key]
        name = names.get(key, "")
        print(f"{key[0]:>4}/{key[1]:<3}{name:<16} {row[0]:>13} {row[1]:>8} {row[2]:>12} {row[3]:>8}")
        (changed if any(row) else unchanged).append(name or f"{key[0]}/{key[1]}")
    print(f"mask_changes: {len(changed)} of {len(table)} layers changed: {', '.join(changed)}")
    print(f"mask_changes: unchanged: {', '.join(unchanged)}")
    base = [name for name in changed if not re.match(r"(M|V)[0-9]|Pad", name)]
    print(f"mask_changes: base layers (below the first metal) changed: {', '.join(base) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
