import os
import re
import subprocess
import sys
import tempfile

final_dir = os.environ["FINAL_DIR"]
design = os.environ["DESIGN"]
views = os.environ["VIEWS"].split()
manifest = os.environ["MANIFEST"]
failures = []


def fail(text):
    print(f"FAIL: {text}")
    failures.append(text)


def view(suffix):
    return os.path.join(final_dir, f"{design}.{suffix}")


def read(path):
    with open(path) as handle:
        return handle.read()


# FILES
present = [path for path in views if os.path.isfile(path) and os.path.getsize(path) > 0]
for path in views:
    if path not in present:
        fail(f"{path} is missing or empty")
print(f"check_views: {len(present)} of {len(views)} views present")

if not os.path.isfile(manifest):
    fail(f"no manifest {manifest}")
else:
    sizes = {}
    for line in read(manifest).splitlines()[2:]:
        fields = line.split()
        if len(fields) != 4 or not fields[3].isdigit():
            fail(f"manifest line not understood: {line}")
            continue
        sizes[fields[0]] = int(fields[3])
    for path in present:
        name = os.path.basename(path)
        if sizes.get(name) != os.path.getsize(path):
            fail(f"manifest gives {name} as {sizes.get(name)} bytes, the file has {os.path.getsize(path)}")

netlist = view("v")
if netlist in present:
    physical = re.findall(r"^\s*(?:FILLER|TAPCELL)\w*\s", read(netlist), re.M)
    if physical:
        fail(f"the netlist holds {len(physical)} filler or tap cells")

# ABSTRACT AGAINST THE LAYOUT
lef_path = view("lef")
def_path = view("def")
if lef_path in present and def_path in present:
    lef = read(lef_path)
    match = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", lef, re.M)
    with open(def_path) as handle:
        header = ""
        for line in handle:
            header += line
            if line.startswith("DIEAREA") or line.startswith("COMPONENTS"):
                break
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", header, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", header, re.M)
    if not (match and units and die):
        fail("no SIZE in the LEF, or no UNITS or DIEAREA in the DEF")
    else:
        scale = int(units.group(1))
        die_width = (int(die.group(3)) - int(die.group(1))) / scale
        die_height = (int(die.group(4)) - int(die.group(2))) / scale
        size = (float(match.group(1)), float(match.group(2)))
        if abs(size[0] - die_width) > 0.5 / scale or abs(size[1] - die_height) > 0.5 / scale:
            fail(f"LEF size {size[0]} x {size[1]} um, DEF die {die_width} x {die_height} um")
        print(f"check_views: LEF size {size[0]} x {size[1]} um, DEF die {die_width} x {die_height} um")

    # Supply pins on the straps, obstructions on the signal layers only.
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = re.search(rf"^\s*PIN {net}\s*$(.*?)^\s*END {net}\s*$", lef, re.M | re.S)
        if not pin:
            fail(f"no pin {net} in the LEF")
            continue
        layers = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", pin.group(1), re.M))
        if f"USE {use}" not in pin.group(1) or layers != {"M8", "M9"}:
            fail(f"pin {net} is not a {use.lower()} pin on M8 and M9 (layers {sorted(layers)})")
    blocked = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", lef, re.M | re.S)
    layers = re.findall(r"^\s*LAYER\s+(\S+)\s*;", blocked.group(1), re.M) if blocked else []
    if layers != [f"M{number}" for number in range(1, 8)]:
        fail(f"obstructions on {' '.join(layers) or 'no layer'}, not on M1 to M7")
    print(f"check_views: obstructions on {' '.join(layers)}")

# TIMING VIEWS
# The earliest clock-to-output entry of each view; the fast one must be
# well below the slow one, or the fast view was written with the slow
# corner loaded.
def earliest_clock_to_output(path):
    earliest = None
    direction = timing_type = table = None
    for line in read(path).splitlines():
        if re.match(r"\s*pin\s*\(", line):
            direction = timing_type = None
        elif found := re.match(r"\s*direction\s*:\s*(\w+)", line):
            direction = found.group(1)
        elif found := re.match(r"\s*timing_type\s*:\s*(\w+)", line):
            timing_type = found.group(1)
        elif re.match(r"\s*timing\s*\(", line):
            timing_type = None
        elif found := re.match(r"\s*(cell_rise|cell_fall)\s*\(", line):
            table = found.group(1)
        elif table and (found := re.match(r'\s*values\s*\(\s*"([-\d.e]+)', line)):
            if direction == "output" and timing_type in ("rising_edge", "falling_edge"):
                value = float(found.group(1))
                earliest = value if earliest is None else min(earliest, value)
            table = None
    return earliest


if view("slow.lib") in present and view("fast.lib") in present:
    slow = earliest_clock_to_output(view("slow.lib"))
    fast = earliest_clock_to_output(view("fast.lib"))
    if slow is None or fast is None:
        fail("no clock-to-output arc found in a Liberty view")
    else:
        print(f"check_views: earliest clock-to-output {slow:.1f} ps at SS, {fast:.1f} ps at FF")
        if fast > 0.8 * slow:
            fail(f"the fast view's clock-to-output {fast:.1f} ps is not below 80% of the slow view's {slow:.1f} ps")

# CONSTRAINTS
# Each mode's SDC stands alone: it sources or opens nothing and names no
# file, and reads without error or unmatched object against the netlist.
READ_SDC = """
foreach lef $::env(LEF_FILES) { read_lef $lef }
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
puts "check_views: reading $::env(SDC)"
read_sdc $::env(SDC)
puts "check_views: read"
"""
commands = re.compile(r"(^|[\s\[;{])(source|exec|open|load|package|include|read_\w+|write_\w+)\s")
paths = re.compile(r"(^|[\s\[{\"'=])/\w|\w\.(sdc|tcl|lib|lef|def|spef|gds|odb|v)(\.gz)?\b(?![\[/])")
named = [os.path.abspath(final_dir), final_dir, "/opt/"]
with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
    script.write(READ_SDC)
for mode in ("func", "shift"):
    sdc = view(f"{mode}.sdc")
    if sdc not in present:
        continue
    for number, line in enumerate(read(sdc).splitlines(), 1):
        code = line.split("#", 1)[0]
        if commands.search(code) or paths.search(line) or any(folder in line for folder in named):
            fail(f"{os.path.basename(sdc)} line {number} names a file: {line.strip()}")
    if netlist not in present:
        fail(f"{os.path.basename(sdc)} not read, no netlist")
        continue
    environment = dict(os.environ, NETLIST=netlist, SDC=sdc)
    try:
        run = subprocess.run(["openroad", "-no_splash", "-exit", script.name], env=environment,
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"{os.path.basename(sdc)} not read: {error}")
        continue
    output = run.stdout
    start = output.find(f"check_views: reading {sdc}")
    end = output.find("check_views: read\n")
    messages = [line for line in output[start:end].splitlines()
                if re.search(r"error|warning|not found", line, re.I)] if start >= 0 else []
    for line in messages:
        fail(f"{os.path.basename(sdc)}: {line.strip()}")
    if run.returncode != 0 or start < 0 or end < 0:
        fail(f"{os.path.basename(sdc)} did not read (exit {run.returncode}): " + " | ".join(output.strip().splitlines()[-3:]))
    elif not messages:
        print(f"check_views: {os.path.basename(sdc)} reads cleanly with the netlist and the slow Liberty")
os.unlink(script.name)

if failures:
    print(f"check_views: FAILED ({len(failures)})")
    sys.exit(1)
print("check_views: passed")
