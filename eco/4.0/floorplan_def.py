import argparse
import math
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SETTINGS = [ROOT / "flow" / "config.tcl", Path(__file__).resolve().with_name("flow.tcl")]
ORIENTATIONS = {"R0": "N", "MY": "FN"}
# Must stay clear of the macros and their halos. Any other north pin may
# stand over one.
CONTROL_PINS = ("core_clk", "core_rst_n", "scan_en", "scan_mode")


def fail(message):
    sys.exit(f"floorplan_def: {message}")


# SETTINGS
# The flow's own values, with the release's file read last, as the flow
# reads them.
def flow_setting(name):
    value = None
    for path in SETTINGS:
        if not path.exists():
            continue
        for line in path.read_text().splitlines():
            match = re.match(rf"\s*set\s+{name}\s+(\S+)", line)
            if match:
                value = match.group(1)
    if value is None:
        fail(f"no setting {name} in {', '.join(str(path) for path in SETTINGS)}")
    return value


# MACRO LEF
def read_macro(path):
    text = Path(path).read_text()
    match = re.search(r"^MACRO (\S+)\s*$.*?SIZE ([\d.]+) BY ([\d.]+) ;", text, re.S | re.M)
    if not match:
        fail(f"no macro with a size in {path}")
    master, width, height = match.group(1), float(match.group(2)), float(match.group(3))
    pins = []
    for name, body in re.findall(r"\n\s*PIN (\S+)\n(.*?)\n\s*END \1(?=\s)", text, re.S):
        use = re.search(r"USE (\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        layer = re.search(r"LAYER (\S+) ;", body)
        rect = re.search(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", body)
        if not layer or not rect:
            fail(f"pin {name} of {master} has no shape")
        x0, y0, x1, y1 = (float(value) for value in rect.groups())
        pins.append((name, layer.group(1), x0, x1, (y0 + y1) / 2))
    if not pins:
        fail(f"{master} has no signal pins")
    layers = {pin[1] for pin in pins}
    if len(layers) != 1:
        fail(f"{master} has signal pins on {sorted(layers)}")
    if all(pin[2] <= 0.0 for pin in pins):
        edge = "left"
    elif all(pin[3] >= width for pin in pins):
        edge = "right"
    else:
        fail(f"{master} has signal pins on more than one edge")
    heights = sorted(pin[4] for pin in pins)
    pitch = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    return {"master": master, "width": width, "height": height, "pins": len(pins),
            "layer": layers.pop(), "edge": edge, "pitch": pitch}


# NETLIST
def macro_instances(path, master):
    names = re.findall(rf"^\s*{re.escape(master)}\s+(\\\S+|\S+)\s*\(", Path(path).read_text(), re.M)
    names = sorted(name.lstrip("\\") for name in names)
    if len(names) != 2:
        fail(f"{len(names)} instances of {master} in {path}, expected 2")
    return names


# WINDOW DEF
def read_window(path):
    lines = Path(path).read_text().splitlines(keepends=True)
    units = None
    rows = {}
    tracks = {}
    components = []
    pins = []
    kept = []
    section = None
    statement = ""
    for line in lines:
        stripped = line.strip()
        if section:
            if stripped == f"END {section}":
                section = None
                continue
            statement += line
            if stripped.endswith(";"):
                if section == "COMPONENTS":
                    components.append(statement)
                elif section == "PINS":
                    pins.append(statement)
                else:
                    fail(f"unexpected section {section} in {path}")
                statement = ""
            continue
        match = re.match(r"(COMPONENTS|PINS|[A-Z]+) (\d+) ;$", stripped)
        if match and match.group(1) in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
            section = match.group(1)
            continue
        words = stripped.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = int(words[3])
        if words[0] == "ROW":
            x, y, orientation, count, step = int(words[3]), int(words[4]), words[5], int(words[7]), int(words[11])
            row = rows.setdefault(y, {"orientation": orientation, "site": words[2], "step": step, "segments": []})
            row["segments"].append((x, x + count * step))
            continue
        if words[0] == "TRACKS":
            tracks.setdefault(words[-2], {})[words[1]] = int(words[6])
        if words[0] == "END" and words[1:] == ["DESIGN"]:
            continue
        kept.append(line)
    if units is None or not rows or not components or not pins:
        fail(f"{path} lacks units, rows, components or pins")
    return {"units": units, "rows": rows, "tracks": tracks, "components": components,
            "pins": pins, "kept": kept}


def north_pins(window):
    """Signal pins on the top die edge as (name, x0, x1) in DEF units."""
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", "".join(window["kept"]))
    top = int(die.group(4))
    found = []
    for text in window["pins"]:
        name = text.split()[1]
        shape = re.search(r"LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text)
        if not shape or not place:
            fail(f"unparsed pin: {text.strip().splitlines()[0]}")
        if place.group(3) not in ("N", "S"):
            continue
        x0, y0, x1, y1 = (int(value) for value in shape.groups())
        x, y = int(place.group(1)), int(place.group(2))
        if y + y1 == top:
            found.append((name, x + x0, x + x1))
    return sorted(found, key=lambda pin: pin[1])


# CHANNELS
# Each macro wire leaves its pin on the pin layer and turns onto a track
# that crosses it to reach its cell or to leave the channel, so a channel
# needs one crossing track for every wire that opens into it. The crossing
# layers are those of the other direction within the signal layers (M3, M5
# and M7 across the M4 pins), with their pitches from the tracks of the
# floorplan. These tracks are counted between the halos and rounded up to
# eight sites. 2.0's facing pair of 256 x 128 banks, 534 wires, gives its
# 12.96 um channel this way. A facing pair here opens 1,046 wires into one
# channel, 20.74 um, and back to back each channel takes the 523 wires of
# one macro, 12.53 um.
def crossing_supply(window, pin_layer):
    lowest, highest = (int(name[1:]) for name in flow_setting("signal_layers").split("-"))
    pin_level = int(re.sub(r"\D", "", pin_layer))
    supply = 0.0
    for layer, steps in window["tracks"].items():
        match = re.fullmatch(r"M(\d+)", layer)
        if not match or not lowest <= int(match.group(1)) <= highest:
            continue
        if (int(match.group(1)) - pin_level) % 2 and "X" in steps:
            supply += window["units"] / steps["X"]
    if supply == 0.0:
        fail(f"no crossing tracks for {pin_layer} pins")
    return supply


def channel_width(wires, supply, halo, step):
    return 2 * halo + math.ceil(wires / supply / step - 1e-9) * step


def span_pins(pins, x0, x1):
    return [pin for pin in pins if pin[2] > x0 and pin[1] < x1]


# SUPPLY STRAPS
# The rows beside a pin edge hold the buffer's busiest flops. Their rails
# are fed by the M5 strap pairs of the floorplan's grid, and a pair that
# falls in the halo feeds none of them, so the rows up to the next pair,
# up to a pitch away, hang on one end. A pin edge counts as fed when a
# whole pair stands on its rows within REACH of the halo.
REACH = 1.0


def strap_pairs(core_x0):
    text = (ROOT / "flow" / "floorplan.tcl").read_text()
    match = re.search(r"add_pdn_stripe -grid core_grid -layer M5 -width (\S+) -spacing (\S+) "
                      r"-pitch (\S+) -offset (\S+)", text)
    if not match:
        fail("no M5 straps of the core grid in flow/floorplan.tcl")
    width, spacing, pitch, offset = (float(value) for value in match.groups())
    return {"first": core_x0 + offset - width / 2, "span": 2 * width + spacing, "pitch": pitch}


def fed(straps, edge, inward):
    """Whether a whole strap pair stands within REACH of a row edge, on the rows' side."""
    low, high = (edge, edge + REACH) if inward > 0 else (edge - REACH, edge)
    index = math.floor((low - straps["first"]) / straps["pitch"])
    for step in (index, index + 1):
        start = straps["first"] + step * straps["pitch"]
        if start >= low - 1e-6 and start + straps["span"] <= high + 1e-6:
            return True
    return False


# PLACEMENTS
# Every position of each macro on the eight-site grid inside the buffer's
# region is a candidate, and a facing channel may widen by up to one strap
# pitch. One that puts a control pin over a macro or its halo is refused.
# Of the rest, the fewest scan pins over the macros win, then the most pin
# edges whose rows are fed, then the narrowest channel, then the pair whose
# channel (facing) or gap between the backs (back to back) is nearest the
# middle of the control pins, which it takes.
def candidates(placement, region, macro, halo, channel, west_limit, pins, step, straps):
    width = macro["width"]
    low, high = region
    control = [pin for pin in pins if pin[0] in CONTROL_PINS]
    middle = (min(pin[1] for pin in control) + max(pin[2] for pin in control)) / 2
    last = int((high - width) / step + 1e-9)
    pins_west = macro["edge"] == "left"
    found = []
    for index in range(math.ceil(max(low, west_limit) / step - 1e-9), last + 1):
        west = index * step
        if placement == "facing":
            eastern = [west + width + channel + extra * step
                       for extra in range(math.ceil(straps["pitch"] / step) + 1)]
        else:
            eastern = [east * step for east in range(math.ceil((west + width + 2 * halo) / step - 1e-9), last + 1)]
        for east in eastern:
            if east + width > high + 1e-9:
                continue
            spans = [(west, west + width), (east, east + width)]
            blocked = [[pin[0] for pin in span_pins(control, x0 - halo, x1 + halo)] for x0, x1 in spans]
            over = [span_pins(pins, x0, x1) for x0, x1 in spans]
            if (placement == "facing") == pins_west:
                edges = [(spans[0][1] + halo, 1), (spans[1][0] - halo, -1)]
            else:
                edges = [(spans[0][0] - halo, -1), (spans[1][1] + halo, 1)]
            unfed = sum(not fed(straps, edge, inward) for edge, inward in edges)
            centre = (west + width + east) / 2
            found.append({"spans": spans, "blocked": blocked, "over": over, "unfed": unfed,
                          "score": (sum(len(names) for names in over), unfed,
                                    round(east - west - width - channel, 6) if placement == "facing" else 0,
                                    abs(centre - middle), east - west)})
    if not found:
        fail(f"no room for the {placement} placement in the region {low:.3f} to {high:.3f} um")
    return found


def region_of(window, halo, units):
    """The span where 2.0's banks stood, west of which stands the window column.

    The window DEF has lost the banks but keeps its rows, which were cut
    around every macro and its halo. The gaps in the top row that hold no
    window macro are the banks' keep-outs."""
    top = max(window["rows"])
    segments = sorted(window["rows"][top]["segments"])
    gaps = [(end, start) for (_, end), (start, _) in zip(segments, segments[1:]) if start > end]
    windows = []
    for text in window["components"]:
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
        windows.append(int(place.group(1)))
    banks = [gap for gap in gaps if not any(gap[0] <= x <= gap[1] for x in windows)]
    column = [gap for gap in gaps if any(gap[0] <= x <= gap[1] for x in windows)]
    if not banks or not column:
        fail("the top row shows no cut for the window column or the delay banks")
    column_east = max(gap[1] for gap in column) / units
    return (banks[0][0] / units + halo, banks[-1][1] / units - halo), column_east - halo


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("window_def")
    parser.add_argument("out_def")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--placement", choices=("facing", "back"), required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    macro = read_macro(options.lef)
    names = macro_instances(options.netlist, macro["master"])
    window = read_window(options.window_def)
    units = window["units"]
    halo = float(flow_setting("macro_halo"))
    any_row = next(iter(window["rows"].values()))
    site = any_row["step"] / units
    step = 8 * site
    pins = [(name, x0 / units, x1 / units) for name, x0, x1 in north_pins(window)]
    top = (max(window["rows"]) + min(abs(a - b) for a in window["rows"] for b in window["rows"] if a != b)) / units
    y = top - macro["height"]
    grid = window["tracks"][macro["layer"]]["Y"] / units
    if abs(y / grid - round(y / grid)) > 1e-6:
        fail(f"a macro flush north at y {y:.3f} um is off the {macro['layer']} pin grid of {grid:.3f} um")

    region, column_east = region_of(window, halo, units)
    supply = crossing_supply(window, macro["layer"])
    core_x0 = min(start for row in window["rows"].values() for start, _ in row["segments"]) / units
    straps = strap_pairs(core_x0)
    widths = {"facing": channel_width(2 * macro["pins"], supply, halo, step),
              "back": channel_width(macro["pins"], supply, halo, step)}

    # Back to back, the west channel lies between the window column's east
    # edge and the west macro's pins.
    results = {}
    for placement in ("facing", "back"):
        west_limit = column_east + widths["back"] if placement == "back" else region[0]
        found = candidates(placement, region, macro, halo, widths[placement], west_limit, pins, step, straps)
        allowed = [entry for entry in found if not any(entry["blocked"])]
        if not allowed:
            fail(f"every {placement} position puts a control pin over a macro")
        results[placement] = (min(allowed, key=lambda entry: entry["score"]), found)

    # Facing, the west macro is mirrored so that both pin edges open into
    # the channel. Back to back, each pin edge faces out.
    pins_west = macro["edge"] == "left"
    orient = {"facing": ("MY", "R0") if pins_west else ("R0", "MY"),
              "back": ("R0", "MY") if pins_west else ("MY", "R0")}
    chosen, _ = results[options.placement]
    added = []
    for name, (x0, _), orientation in zip(names, chosen["spans"], orient[options.placement]):
        escaped = name.replace("[", r"\[").replace("]", r"\]")
        added.append(f"    - {escaped} {macro['master']} + FIXED ( {round(x0 * units)} {round(y * units)} ) "
                     f"{ORIENTATIONS[orientation]} ;\n")

    # Rows run the whole core width again. The floorplan cuts them around
    # every macro that it finds, so the old banks leave no gaps behind.
    rows = []
    for index, (row_y, row) in enumerate(sorted(window["rows"].items()), start=1):
        x0 = min(start for start, _ in row["segments"])
        x1 = max(end for _, end in row["segments"])
        rows.append(f"ROW ROW_{index} {row['site']} {x0} {row_y} {row['orientation']} "
                    f"DO {(x1 - x0) // row['step']} BY 1 STEP {row['step']} 0 ;\n")

    with open(options.out_def, "w") as handle:
        header = [line for line in window["kept"] if not line.startswith("ROW ")]
        tracks_at = next(index for index, line in enumerate(header) if line.startswith("TRACKS"))
        handle.writelines(header[:tracks_at] + rows + header[tracks_at:])
        handle.write(f"COMPONENTS {len(window['components']) + len(added)} ;\n")
        handle.writelines(window["components"] + added)
        handle.write("END COMPONENTS\n")
        handle.write(f"PINS {len(window['pins'])} ;\n")
        handle.writelines(window["pins"])
        handle.write("END PINS\nEND DESIGN\n")

    write_report(options, macro, names, pins, results, orient, widths, supply, y, region, column_east)
    places = " and ".join(f"{x0:.3f}" for x0, _ in chosen["spans"])
    print(f"floorplan_def: {options.placement} placement, {macro['master']} at x {places} um, y {y:.3f} um, "
          f"{channels(options.placement, chosen, column_east)}")


# REPORT
def channels(placement, chosen, column_east):
    (west0, west1), (east0, east1) = chosen["spans"]
    fed = f"{2 - chosen['unfed']} of 2 pin edges fed by an M5 pair"
    if placement == "facing":
        return f"channel {east0 - west1:.3f} um, {fed}"
    return f"west channel {west0 - column_east:.3f} um, {east0 - west1:.3f} um between the backs, {fed}"


def write_report(options, macro, names, pins, results, orient, widths, supply, y, region, column_east):
    def pin_list(over):
        return " ".join(name for name, _, _ in over) or "none"

    lines = [f"# North pins over the {macro['master']} macros, from {options.window_def}",
             f"# {macro['pins']} signal pins on the {macro['edge']} edge on {macro['layer']}, "
             f"pitch {macro['pitch']:.3f} um; {supply:.1f} crossing tracks per um",
             f"# buffer region {region[0]:.3f} to {region[1]:.3f} um, macros flush north at y {y:.3f} um",
             ""]
    for placement in ("facing", "back"):
        chosen, found = results[placement]
        mark = " (this DEF)" if placement == options.placement else ""
        lines.append(f"placement {placement}{mark}: {channels(placement, chosen, column_east)}, "
                     f"at least {widths[placement]:.3f} um for the wires")
        for name, (x0, x1), orientation, over in zip(names, chosen["spans"], orient[placement], chosen["over"]):
            lines.append(f"  {name} {orientation} x {x0:.3f} to {x1:.3f}: {pin_list(over)}")
        clear = [pin for pin in pins if pin[0] in CONTROL_PINS]
        for name, x0, x1 in clear:
            edges = [edge for span in chosen["spans"] for edge in span]
            distance = min(min(abs(x0 - edge), abs(x1 - edge)) for edge in edges)
            lines.append(f"  {name} at x {(x0 + x1) / 2:.3f}, {distance:.3f} um from the nearest macro edge")

        # Positions of one macro with the same pins over it are listed as
        # one range.
        for side, name in enumerate(names):
            lines.append(f"  candidates for {name}:")
            seen = {}
            for entry in found:
                blocked = " ".join(entry["blocked"][side])
                seen[entry["spans"][side][0]] = (pin_list(entry["over"][side]), blocked)
            groups = []
            for x0 in sorted(seen):
                if groups and groups[-1][0] == seen[x0]:
                    groups[-1][2] = x0
                else:
                    groups.append([seen[x0], x0, x0])
            for (over, blocked), first, last in groups:
                state = f"refused, {blocked} over the macro or its halo" if blocked else "allowed"
                lines.append(f"    x {first:.3f} to {last:.3f}: {over}; {state}")
        lines.append("")

    with open(options.report, "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    main()
