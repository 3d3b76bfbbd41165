"""Write the floorplan of a routed DEF: outline, rows, tracks, macros and signal pins."""

import argparse
import re
import sys

KEPT_STATEMENTS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN ", "UNITS", "DIEAREA", "ROW ", "TRACKS ")


def fail(message):
    sys.exit(f"floorplan_def: {message}")


def sections(lines):
    """Yield (section name or None, statement lines) for each statement."""
    section = None
    statement = []
    for line in lines:
        stripped = line.strip()
        if section is None:
            match = re.match(r"(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES|VIAS|NONDEFAULTRULES|PROPERTYDEFINITIONS|GROUPS|REGIONS) \d+ ;", stripped)
            if match:
                section = match.group(1)
                continue
            yield None, [line]
            continue
        if stripped == f"END {section}":
            if statement:
                fail(f"unfinished statement at the end of {section}")
            section = None
            continue
        statement.append(line)
        if stripped.endswith(";"):
            yield section, statement
            statement = []
    if section is not None:
        fail(f"section {section} has no end")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed_def")
    parser.add_argument("floorplan_def")
    parser.add_argument("--macro", action="append", required=True, help="master name of a macro to keep")
    options = parser.parse_args()

    with open(options.routed_def) as handle:
        lines = handle.readlines()

    header = []
    macros = []
    pins = []
    for section, statement in sections(lines):
        text = "".join(statement)
        if section is None:
            if text.lstrip().startswith(KEPT_STATEMENTS):
                header.append(text)
        elif section == "COMPONENTS":
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s", text)
            if not match:
                fail(f"unparsed component: {text.strip()}")
            if match.group(2) in options.macro:
                if "FIXED" not in text and "PLACED" not in text:
                    fail(f"macro {match.group(1)} is not placed")
                macros.append(text)
        elif section == "PINS":
            if "+ SPECIAL" in text:
                continue
            if not re.search(r"\+ (PLACED|FIXED) \(", text):
                fail(f"pin without a place: {text.strip().splitlines()[0]}")
            pins.append(text)

    for word in ("DIEAREA", "ROW ", "TRACKS ", "DESIGN ", "UNITS"):
        if not any(line.lstrip().startswith(word) for line in header):
            fail(f"no {word.strip()} statement in {options.routed_def}")
    found = sorted({re.match(r"\s*-\s+\S+\s+(\S+)", text).group(1) for text in macros})
    if found != sorted(set(options.macro)):
        fail(f"macros found {found}, asked for {sorted(set(options.macro))}")
    if not pins:
        fail(f"no signal pins in {options.routed_def}")

    with open(options.floorplan_def, "w") as handle:
        handle.writelines(header)
        handle.write(f"COMPONENTS {len(macros)} ;\n")
        handle.writelines(macros)
        handle.write("END COMPONENTS\n")
        handle.write(f"PINS {len(pins)} ;\n")
        handle.writelines(pins)
        handle.write("END PINS\n")
        handle.write("END DESIGN\n")
    print(f"floorplan_def: {len(macros)} macros and {len(pins)} signal pins from {options.routed_def}")


if __name__ == "__main__":
    main()
