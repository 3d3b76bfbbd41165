#!/usr/bin/env python3
"""Write a bad copy of the release 4.0 delay buffer for the equivalence bench."""

import argparse
import re
import sys

# Each fault is one edit that must match exactly once.
FAULTS = {
    # The first-row register loads at the other edge of the pair, so each
    # pair holds the row before it in place of its first row, and that row
    # reaches der_data a second time, one cycle late.
    "row_late": (r"(u_first_row_gate\s*\([^;]*?\.enable\s*\()\s*write_count\[0\]\s*\)", r"\1!write_count[0])"),
    # The macro word takes the two rows the other way round.
    "pair_swapped": (r"\{\s*write_data\s*,\s*first_row\s*\}", "{first_row, write_data}"),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("source", help="the release 4.0 rtl/pdm_delay_buffer.sv")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()
    pattern, replacement = FAULTS[args.fault]
    changed, count = re.subn(pattern, replacement, text, flags=re.DOTALL)
    if count != 1 or changed == text:
        sys.exit(f"fault {args.fault}: the edit matched {count} times in {args.source}, not once")
    with open(args.out, "w") as handle:
        handle.write(changed)
    print(f"fault {args.fault}: {args.out}")


if __name__ == "__main__":
    main()
