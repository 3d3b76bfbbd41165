# RELEASE 6.0 FLOORPLAN CHECK
# The check runs on the floorplan and the placed DEF of a 6.0 layout, with
# 5.0's final DEF for the pin order. Each log stands beside its DEF.
FLOORPLAN_6_0_DEF ?= $(E60_FLOW)/floorplan/$(DESIGN).def
PLACED_6_0_DEF ?= $(E60_FLOW)/place/$(DESIGN).def
EARLIER_6_0_DEF ?= $(E50_FINAL)/$(DESIGN).def
FLOORPLAN_6_0_ENV = LEF_FILES="$(E60_LEF_FILES)" LIB_FILES="$(E60_LIB_FILES)" EARLIER_DEF=$(EARLIER_6_0_DEF)

.PHONY: check-floorplan-6.0 check-floorplan-6.0-faults

check-floorplan-6.0:
	$(FLOORPLAN_6_0_ENV) STAGE=floorplan DEF=$(FLOORPLAN_6_0_DEF) $(CHECK) eco/6.0/check_floorplan.tcl \
	  > $(dir $(FLOORPLAN_6_0_DEF))check_floorplan-6.0.log 2>&1 \
	  || { grep -E '^(FAIL|check_)' $(dir $(FLOORPLAN_6_0_DEF))check_floorplan-6.0.log; exit 1; }
	$(FLOORPLAN_6_0_ENV) STAGE=place DEF=$(PLACED_6_0_DEF) $(CHECK) eco/6.0/check_floorplan.tcl \
	  > $(dir $(PLACED_6_0_DEF))check_place-6.0.log 2>&1 \
	  || { grep -E '^(FAIL|check_)' $(dir $(PLACED_6_0_DEF))check_place-6.0.log; exit 1; }
	@grep -h '^check_' $(dir $(FLOORPLAN_6_0_DEF))check_floorplan-6.0.log $(dir $(PLACED_6_0_DEF))check_place-6.0.log

# BAD FLOORPLANS
# Copies of a real floorplan DEF with one scripted fault each: a north pin
# moved to the south edge, two south pins of one layer swapped, and the
# highest delay macro flipped to MX flush north, which puts its M4 pins
# 24 nm off the tracks. The script writes beside each copy the FAIL texts
# that the check must print for it. The target passes only if the check
# fails every copy with those lines and passes the unchanged DEF.
FLOORPLAN_6_0_FAULTS := wrong_edge swapped_pins flipped_delay
FLOORPLAN_6_0_FAULTS_DIR = $(E60)/check-bad/faults

define FLOORPLAN_6_0_FAULT_SCRIPT
import re
import sys

source, macro_lef, folder = sys.argv[1:4]
with open(source) as handle:
    text = handle.read()

die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
start = text.find("\nPINS ")
end = text.find("\nEND PINS", start)
if not die or not units or start < 0 or end < 0:
    sys.exit(f"floorplan_faults: {source} has no die area, units or pins section")
die_x0, die_y0, die_x1, die_y1 = (int(value) for value in die.groups())

pins = {}
pattern = re.compile(
    r"^    - (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\n\s+\+ PORT\n"
    r"\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\n"
    r"\s+\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N ;", re.M)
for match in pattern.finditer(text, start, end):
    name, layer = match.group(1), match.group(2)
    bottom, top = int(match.group(4)), int(match.group(6))
    x, y = int(match.group(7)), int(match.group(8))
    pins[name] = dict(layer=layer, x=x, y=y, bottom=y + bottom, top=y + top, span=match.span(7) + match.span(8))


def place(text, edits):
    for pin, x, y in sorted(edits, key=lambda edit: -edit[0]["span"][0]):
        x_from, x_to, y_from, y_to = pin["span"]
        text = text[:x_from] + str(x) + text[x_to:y_from] + str(y) + text[y_to:]
    return text


def write(fault, text, expected, note):
    with open(f"{folder}/{fault}.def", "w") as handle:
        handle.write(text)
    with open(f"{folder}/{fault}.expect", "w") as handle:
        handle.write("".join(line + "\n" for line in expected))
    print(f"floorplan_faults: {fault}: {note}")


moved = pins.get("in_valid")
if not moved or moved["top"] != die_y1:
    sys.exit("floorplan_faults: in_valid is not on the north edge")
write("wrong_edge", place(text, [(moved, moved["x"], die_y0 + die_y1 - moved["y"])]),
      ["port in_valid is not on the north edge"],
      "in_valid moved from the north edge to the south edge")

south = sorted((pin["x"], name) for name, pin in pins.items() if pin["bottom"] == die_y0)
if not south:
    sys.exit("floorplan_faults: no pins on the south edge")
first = south[0][1]
second = next((name for x, name in south[1:] if pins[name]["layer"] == pins[first]["layer"]), None)
if not second:
    sys.exit("floorplan_faults: no two south pins share a layer")
one, other = pins[first], pins[second]
write("swapped_pins", place(text, [(one, other["x"], one["y"]), (other, one["x"], other["y"])]),
      [f"port {first} is pin", f"port {second} is pin"],
      f"{first} and {second} ({one['layer']}) swapped on the south edge")

with open(macro_lef) as handle:
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", handle.read(), re.M)
rows = sorted({int(value) for value in re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) ", text, re.M)})
delays = list(re.finditer(r"^    - (\S+) fakeram7_256x256 \+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) \S+ ;", text, re.M))
if not size or len(rows) < 2 or not delays:
    sys.exit("floorplan_faults: no macro size, rows or delay macros")
core_top = rows[-1] + min(upper - lower for lower, upper in zip(rows, rows[1:]))
y = core_top - round(float(size.group(2)) * int(units.group(1)))
flipped = max(delays, key=lambda match: int(match.group(4)))
name = flipped.group(1)
line = f"    - {name} fakeram7_256x256 + {flipped.group(2)} ( {flipped.group(3)} {y} ) FS ;"
write("flipped_delay", text[:flipped.start()] + line + text[flipped.end():],
      [f"M4 signal pins of {name} are off the M4 tracks"],
      f"{name} flipped to MX flush north at y {y / int(units.group(1)):.3f} um")
endef

check-floorplan-6.0-faults: export FAULT_SCRIPT = $(FLOORPLAN_6_0_FAULT_SCRIPT)
check-floorplan-6.0-faults:
	@test -f $(FLOORPLAN_6_0_DEF) || { echo "check-floorplan-6.0-faults: $(FLOORPLAN_6_0_DEF) is missing"; exit 1; }
	rm -rf $(FLOORPLAN_6_0_FAULTS_DIR) && mkdir -p $(FLOORPLAN_6_0_FAULTS_DIR)
	cp $(FLOORPLAN_6_0_DEF) $(FLOORPLAN_6_0_FAULTS_DIR)/good.def
	python3 -c "$$FAULT_SCRIPT" $(FLOORPLAN_6_0_FAULTS_DIR)/good.def $(filter %/fakeram7_256x256.lef,$(E60_LEF_FILES)) $(FLOORPLAN_6_0_FAULTS_DIR)
	@missed=0; \
	for input in good $(FLOORPLAN_6_0_FAULTS); do \
	  log=$(FLOORPLAN_6_0_FAULTS_DIR)/$$input.log; \
	  $(FLOORPLAN_6_0_ENV) STAGE=floorplan DEF=$(FLOORPLAN_6_0_FAULTS_DIR)/$$input.def $(CHECK) eco/6.0/check_floorplan.tcl > $$log 2>&1; \
	  status=$$?; \
	  if [ $$input = good ]; then \
	    if [ $$status -eq 0 ] && grep -qx 'check_floorplan: floorplan passed' $$log; then \
	      echo "check-floorplan-6.0-faults: the unchanged floorplan passes"; \
	    else \
	      grep -E '^(FAIL|check_floorplan: floorplan)' $$log | head -20; \
	      echo "check-floorplan-6.0-faults: MISS, the unchanged floorplan ends with exit $$status"; \
	      missed=$$((missed + 1)); \
	    fi; \
	    continue; \
	  fi; \
	  grep '^FAIL' $$log | head -8 | sed "s/^/$$input: /"; \
	  caught=yes; \
	  [ $$status -eq 1 ] && grep -q '^check_floorplan: floorplan FAILED' $$log || caught=no; \
	  while IFS= read -r expected; do \
	    grep '^FAIL: ' $$log | grep -qF -- "$$expected" || { echo "$$input: no FAIL line with '$$expected'"; caught=no; }; \
	  done < $(FLOORPLAN_6_0_FAULTS_DIR)/$$input.expect; \
	  if [ $$caught = yes ]; then \
	    echo "check-floorplan-6.0-faults: $$input fails the check ($$(grep -c '^FAIL' $$log) FAIL lines)"; \
	  else \
	    echo "check-floorplan-6.0-faults: MISS, $$input ends with exit $$status"; \
	    missed=$$((missed + 1)); \
	  fi; \
	done; \
	echo "check-floorplan-6.0-faults: $$missed missed"; \
	test $$missed -eq 0
