#!/usr/bin/env python3
"""Write a bad copy of the release 5.0 window units for the equivalence bench."""

import argparse
import os
import re
import shutil
import sys

UNITS = ("pdm_window_ctrl.sv", "pdm_moments.sv", "pdm_pilot_sums.sv")

# Each fault is a list of edits of one unit, and each edit must match
# exactly once.
FAULTS = {
    # The second pilot word of each closed sub-block goes into the next slot.
    "wrong_slot": ("pdm_window_ctrl.sv", [
        (r"ram_address <= \{write_slot, request_word\};",
         "ram_address <= {write_slot + 6'(write_request[PILOT_SECOND]), request_word};"),
    ]),
    # The second moment word is written at phase 6 and read at phase 8,
    # with its update and close moved on to phases 9 and 10, so the sums
    # are still complete at the solve start. Only a window of 64, whose
    # oldest slot is the closing one, reads the new word in place of the
    # oldest.
    "read_after_write": ("pdm_window_ctrl.sv", [
        (r"moment_update_second <= \(phase == MOMENT_SECOND_READ\);",
         "moment_update_second <= (phase == MOMENT_SECOND_CLOSE);"),
        (r"moment_close_second  <= \(phase == MOMENT_SECOND_CLOSE - 6'd1\);",
         "moment_close_second  <= (phase == MOMENT_SECOND_CLOSE + 6'd1);"),
        (r"read_request\[MOMENT_SECOND\] = \(phase == MOMENT_SECOND_READ - 6'd1\)",
         "read_request[MOMENT_SECOND] = (phase == MOMENT_SECOND_CLOSE - 6'd1)"),
        (r"write_request\[MOMENT_SECOND\] = \(phase == MOMENT_SECOND_CLOSE - 6'd1\)",
         "write_request[MOMENT_SECOND] = (phase == MOMENT_SECOND_READ - 6'd1)"),
    ]),
    # The mutants of 5.0's window path that the locked bench leaves alive:
    # a window sum that resets to 1 (mutant 11), the first pilot update
    # taken when no slot leaves the window (108), and the clock of the
    # moment hold register inverted (16).
    "reset_sum_bit": ("pdm_pilot_sums.sv", [
        (r"if \(!rst_n \|\| freeze\) begin\n        window_sum\[j\] <= 27'sd0;",
         "if (!rst_n || freeze) begin\n        window_sum[j] <= 27'sd1;"),
    ]),
    "pilot_update_sense": ("pdm_pilot_sums.sv", [
        (r"component_update\[j\] = update_first && win_sub;",
         "component_update[j] = update_first && !win_sub;"),
    ]),
    "hold_clock_inverted": ("pdm_moments.sv", [
        (r"pdm_clock_gate u_hold_gate \(\n    \.clk         \(clk\),",
         "pdm_clock_gate u_hold_gate (\n    .clk         (~clk),"),
    ]),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("source", help="the release 5.0 rtl folder")
    parser.add_argument("out", help="folder for the three window units")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    for unit in UNITS:
        shutil.copyfile(os.path.join(args.source, unit), os.path.join(args.out, unit))

    unit, edits = FAULTS[args.fault]
    path = os.path.join(args.out, unit)
    with open(path) as handle:
        text = handle.read()
    for pattern, replacement in edits:
        changed, count = re.subn(pattern, lambda match: replacement, text)
        if count != 1 or changed == text:
            sys.exit(f"fault {args.fault}: the edit '{pattern}' matched {count} times in {unit}, not once")
        text = changed
    with open(path, "w") as handle:
        handle.write(text)
    print(f"fault {args.fault}: {path}")


if __name__ == "__main__":
    main()
