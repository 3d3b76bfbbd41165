#!/usr/bin/env python3
"""The clips case at every cfg_clk phase, on a bench built once.

  clips_phases.py files DESIGN_JSON SOURCE_DIR CASES_DEFINE > FILES
      the bench's file list: the define of the case folder, the RTL of
      the design description, the models and the bench of SOURCE_DIR
  clips_phases.py run --bench BINARY --periods "0.8 0.889" [--jobs N] [--out REPORT]
      runs the case at every phase from 0 to 4,999 ps in 1 ps steps at
      each period, and fails unless every run ends with BENCH PASS

A run passes only on a last line of BENCH PASS; a failure, a crash, a
time-out or a missing verdict fails it.
"""

import argparse
import concurrent.futures
import json
import os
import subprocess
import sys

PHASES_PS = range(5000)
TIMEOUT_S = 120
MODELS = ["tb/models/ICGx2_ASAP7_75t_R.v", "tb/models/fakeram_256x128.sv", "tb/models/fakeram7_64x256.sv"]


def file_list(args):
    design = json.load(open(args.design))
    files = [args.define] + design["files"] + [os.path.join(args.source, model) for model in MODELS]
    files.append(os.path.join(args.source, "tb", "curassow_pdm_tb.sv"))
    for name in files:
        if not os.path.isfile(name):
            sys.exit(f"clips_phases: {name} is missing")
    print("\n".join(files))


def one_run(bench, period, phase):
    command = [bench, "+case=clips", f"+period_ns={period}", f"+cfg_phase_ps={phase}"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        return phase, f"no verdict within {TIMEOUT_S} s"
    lines = [line for line in result.stdout.splitlines() if line and not line.startswith("- ")]
    if lines and lines[-1] == "BENCH PASS":
        return phase, None
    failures = [line for line in lines if line.startswith("BENCH FAIL at")]
    if failures:
        return phase, failures[0]
    return phase, f"exit {result.returncode}, last line: {lines[-1] if lines else 'none'}"


def run(args):
    if not os.access(args.bench, os.X_OK):
        sys.exit(f"clips_phases: no bench at {args.bench}")
    periods = args.periods.split()
    if not periods:
        sys.exit("clips_phases: no period given")
    report = []
    failed = 0
    for period in periods:
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            results = sorted(pool.map(lambda phase: one_run(args.bench, period, phase), PHASES_PS))
        misses = [(phase, message) for phase, message in results if message]
        failed += len(misses)
        line = (f"clips_phases: core_clk {float(period):.3f} ns: {len(results) - len(misses)} of {len(results)} "
                f"cfg_clk phases pass")
        if misses:
            line += f"; first failing phase {misses[0][0]} ps: {misses[0][1]}"
        report.append(line)
        report += [f"  fail at {phase} ps: {message}" for phase, message in misses]
    text = "\n".join(report) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    print("\n".join(line for line in report if line.startswith("clips_phases:")))
    print(f"clips_phases: {'PASS' if failed == 0 else 'FAIL'}")
    return 0 if failed == 0 else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    files = commands.add_parser("files")
    files.add_argument("design")
    files.add_argument("source")
    files.add_argument("define")
    runs = commands.add_parser("run")
    runs.add_argument("--bench", required=True)
    runs.add_argument("--periods", required=True)
    runs.add_argument("--jobs", type=int, default=8)
    runs.add_argument("--out")
    args = parser.parse_args()
    if args.command == "files":
        file_list(args)
        return 0
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
