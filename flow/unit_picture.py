import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1:3]

# UNITS
# The first pattern that matches an instance name gives its colour, so the
# Stokes units inside the accumulators come out with the ingress, and the
# inverters beside the register copies with the coefficients. Spare cells
# are drawn above the units with a heavy outline, so that a cluster of a
# few small cells still shows. A spare with a pin on any net but its
# cluster's tie net is drawn as used.
UNITS = [
    ("ingress and Stokes", 0xE69F00, r"^u_ingress|stokes"),
    ("accumulators", 0x56B4E9, r"moments|pilot_sums"),
    ("window control", 0xF0E442, r"^u_window_ctrl"),
    ("solver", 0x009E73, r"^u_solver"),
    ("coefficients", 0xD55E00, r"^u_coeff|^register_copy"),
    ("derotator", 0x0072B2, r"^u_derotator"),
    ("registers, clip count", 0xCC79A7, r"^u_reg_port|^u_regs|^u_clip_count"),
    ("delay buffer", 0x6A3D9A, r"^u_delay_buffer"),
    ("spare cells, used", 0x000000, r"^$"),
    ("spare cells", 0xFF0000, r"^spare_"),
    ("clock tree, repair, other", 0xB4B4B4, r""),
]
patterns = [re.compile(pattern) for _, _, pattern in UNITS]

# CELL SIZES
sizes = {}
classes = {}
for lef in os.environ["LEF_FILES"].split():
    master = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
            elif master and words[0] == "CLASS":
                classes[master] = " ".join(words[1:]).rstrip(" ;")
            elif master and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
            elif master and words[0] == "END" and words[1:2] == [master]:
                master = None

# PLACEMENT
with open(def_file) as handle:
    text = handle.read()
units_per_micron = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die_box = db.DBox(*[int(value) / units_per_micron for value in re.search(
    r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()])
start = text.index("\nCOMPONENTS ")
end = text.index("\nEND COMPONENTS", start)
component = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("curassow_pdm")
cell_layers = [layout.layer(index + 1, 0) for index in range(len(UNITS))]
macro_layer = layout.layer(20, 0)
label_layer = layout.layer(21, 0)
die_layer = layout.layer(22, 0)

used_spares = set()
nets_start = text.index("\nNETS ")
for statement in text[text.index(";", nets_start) + 1:text.index("\nEND NETS", nets_start)].split(";"):
    words = statement.split()
    if len(words) < 2 or words[0] != "-" or re.fullmatch(r"spare_c\d+_low", words[1]):
        continue
    for instance in re.findall(r"\(\s*(spare_\S+)\s+\S+\s*\)", statement):
        used_spares.add(instance)
used = [unit_name for unit_name, _, _ in UNITS].index("spare cells, used")

counts = [0] * len(UNITS)
macros = []
for statement in text[text.index(";", start) + 1:end].split(";"):
    match = component.search(statement)
    if not match:
        continue
    name, master, x, y, orientation = match.groups()
    if master not in sizes:
        sys.exit(f"unit_picture: no LEF size for {master} ({name})")
    # fill, decap and tap cells stay out
    kind = classes.get(master, "")
    if kind in ("CORE SPACER", "CORE WELLTAP"):
        continue
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    left = int(x) / units_per_micron
    bottom = int(y) / units_per_micron
    box = db.DBox(left, bottom, left + width, bottom + height)
    name = name.replace("\\", "")
    if kind.startswith("BLOCK"):
        macros.append((name, box))
        continue
    if name in used_spares:
        unit = used
    else:
        unit = next(index for index, pattern in enumerate(patterns) if pattern.search(name))
    counts[unit] += 1
    top.shapes(cell_layers[unit]).insert(box)
if sum(counts) == 0 or not macros:
    sys.exit(f"unit_picture: {def_file} holds {sum(counts)} placed cells and {len(macros)} macros")

# MACROS
font = db.TextGenerator.default_generator()


def label(lines, centre_x, centre_y, size):
    pitch = size * 1.5
    for row, line in enumerate(lines):
        shape = font.text(line.upper(), layout.dbu, size)
        bounds = shape.bbox()
        y = centre_y + (len(lines) / 2 - row - 1) * pitch + (pitch - size) / 2
        dx = round(centre_x / layout.dbu) - bounds.center().x
        dy = round(y / layout.dbu) - bounds.bottom
        top.shapes(label_layer).insert(shape.moved(dx, dy))


for name, box in macros:
    top.shapes(macro_layer).insert(box)
    bank = re.search(r"g_bank\[(\d+)\]", name)
    if bank:
        lines = ["buffer", f"bank {bank.group(1)}"]
    elif name.startswith("u_moments"):
        lines = ["moments", "window"]
    elif name.startswith("u_pilot_sums"):
        lines = ["pilot sums", "window"]
    elif name.startswith("u_window_ctrl"):
        lines = ["moments and", "pilot sums", "window"]
    else:
        lines = [name.split(".")[0]]
    label(lines, box.center().x, box.center().y, 3.0)

top.shapes(die_layer).insert(die_box)

# LEGEND
# Three columns below the die, one swatch and name per unit.
swatch = 4.0
legend_rows = (len(UNITS) + 2) // 3
column_width = die_box.width() / 3
legend_top = die_box.bottom - 4.0
for index, (unit_name, _, _) in enumerate(UNITS):
    column, row = index % 3, index // 3
    x = die_box.left + column * column_width
    y = legend_top - (row + 1) * swatch * 1.8
    top.shapes(cell_layers[index]).insert(db.DBox(x, y, x + swatch, y + swatch))
    shape = font.text(unit_name.upper(), layout.dbu, swatch * 0.8)
    top.shapes(label_layer).insert(shape.moved(round((x + swatch * 1.5) / layout.dbu),
                                               round((y + swatch * 0.1) / layout.dbu)))
legend_bottom = legend_top - legend_rows * swatch * 1.8 - 2.0

# DRAWING
# Layers later in the list are drawn on top: cells, then the die, the
# macros over the cells, and the labels last.
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()


def show(layer, fill, frame, width=0, filled=True):
    node = lay.LayerPropertiesNode()
    info = layout.get_info(layer)
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 0 if filled else 1
    node.width = width
    view.insert_layer(view.end_layers(), node)


spare = [unit_name for unit_name, _, _ in UNITS].index("spare cells")
for index in [index for index in range(len(UNITS)) if index not in (spare, used)] + [spare, used]:
    colour = UNITS[index][1]
    show(cell_layers[index], colour, colour, 3 if index in (spare, used) else 0)
show(die_layer, 0x000000, 0x404040, 1, filled=False)
show(macro_layer, 0xF2F2F2, 0x000000, 2)
show(label_layer, 0x000000, 0x000000)
view.max_hier()

area = db.DBox(die_box.left - 2.0, legend_bottom, die_box.right + 2.0, die_box.top + 2.0)
width = 800
height = round(width * area.height() / area.width())
view.save_image_with_options(png_file, width, height, 0, 1, 0, area, False)
for (unit_name, _, _), count in zip(UNITS, counts):
    print(f"unit_picture: {count:6d} cells {unit_name}")
print(f"unit_picture: {len(macros)} macros, {png_file} written ({width} x {height})")
