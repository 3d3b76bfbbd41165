import argparse
import hashlib
import os
import re
import subprocess
import sys

SAMPLE_LIMIT = 780
MATRIX_LIMIT = 160

# A release's model and cases are those of its source folder.
parser = argparse.ArgumentParser()
parser.add_argument("log_dir")
parser.add_argument("--cases", nargs="+", required=True)
parser.add_argument("--plusargs", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--command", required=True)
parser.add_argument("--report")
parser.add_argument("--source", default=".")
args = parser.parse_args()
CASES = os.path.join(args.source, "tests", "cases")

sys.path.insert(0, os.path.join(args.source, "model"))
import pdm_model as model  # noqa: E402

failures = []


def fail(message):
    failures.append(message)
    print(f"latency: FAIL {message}")


# MODEL
# expect.hex holds on line t the output that leaves SAMPLE_LATENCY cycles
# after port cycle t, and M_k is first used at the boundary of output
# sub-block k - BOUNDARY_OFFSET, DEROTATOR_LATENCY cycles after that
# sub-block's first port cycle.
def read_hex(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip() and not line.startswith("//")]


def model_samples(case):
    count = 0
    for line in read_hex(os.path.join(CASES, case, "expect.hex")):
        head = int(line[:2], 16)
        if head & 0b11 == 0b11:
            count += 1
    return count, {model.SAMPLE_LATENCY}


def model_matrices(case):
    length = len(read_hex(os.path.join(CASES, case, "stim.hex")))
    latencies = []
    for line in read_hex(os.path.join(CASES, case, "solves.hex")):
        segment, k = int(line[:2], 16), int(line[2:6], 16)
        if segment != 0:
            continue
        j = k - model.BOUNDARY_OFFSET
        if j < 1 or model.SUB_BLOCK * (j + 1) > length:
            continue
        first_use = j * model.SUB_BLOCK + model.DEROTATOR_LATENCY
        latencies.append(first_use - (model.SUB_BLOCK * k + model.SUB_BLOCK - 1))
    return len(latencies), set(latencies)


# TESTBENCH LOGS
SAMPLE_NOTE = re.compile(r"^note: sample latency (-?\d+) cycles at (\d+) samples, (\d+) samples elsewhere$", re.M)
MATRIX_NOTE = re.compile(r"^note: matrix latency from (-?\d+) to (-?\d+) cycles over the decided boundaries$", re.M)
DECIDED_NOTE = re.compile(r"^note: matrix latency decided at (\d+) sub-block boundaries$", re.M)


def figure(text, name):
    match = re.search(rf"^FIGURE {name} (-?\d+)$", text, re.M)
    return int(match.group(1)) if match else None


def read_log(side, case):
    path = os.path.join(args.log_dir, f"{side}_{case}.log")
    if not os.path.isfile(path):
        fail(f"{side} {case}: no log {path}")
        return None
    with open(path) as handle:
        text = handle.read()
    if not re.search(rf"^case {re.escape(case)}, register map run 0:", text, re.M):
        fail(f"{side} {case}: {path} is not a log of case {case}")
        return None
    if not re.search(r"^BENCH PASS$", text, re.M) or "BENCH FAIL" in text:
        fail(f"{side} {case}: the testbench did not pass ({path})")
        for line in [line for line in text.splitlines() if "BENCH FAIL" in line][:5]:
            print(f"  {line}")
        return None
    result = {}
    notes = SAMPLE_NOTE.findall(text)
    if len(notes) != 1:
        fail(f"{side} {case}: {len(notes)} sample latency notes in {path}, expected one")
        return None
    value, checked, elsewhere = (int(item) for item in notes[0])
    result["samples"] = (checked, value, elsewhere)
    if case == "workload":
        matrix = MATRIX_NOTE.findall(text)
        decided = DECIDED_NOTE.findall(text)
        figures = [figure(text, name) for name in ("sample_latency_cycles", "matrix_latency_cycles")]
        if len(matrix) != 1 or len(decided) != 1 or None in figures:
            fail(f"{side} {case}: matrix latency notes or figures missing in {path}")
            return None
        lowest, highest = (int(item) for item in matrix[0])
        result["matrices"] = (int(decided[0]), lowest, highest)
        if figures[0] != value or figures[1] != highest:
            fail(f"{side} {case}: FIGURE lines {figures} disagree with the notes ({value}, {highest})")
    return result


# CHECKS
rows = []
matrix_rows = []
for case in args.cases:
    if not os.path.isfile(os.path.join(CASES, case, "expect.hex")):
        fail(f"{case}: no case folder {CASES}/{case}")
        rows.append((case, "model", "-", "-", "-", "FAIL"))
        continue
    count, values = model_samples(case)
    model_value = min(values)
    model_good = count > 0 and len(values) == 1 and model_value <= SAMPLE_LIMIT
    if not model_good:
        fail(f"model {case}: {count} samples at {sorted(values)} against the limit of {SAMPLE_LIMIT}")
    rows.append((case, "model", count, model_value, "one value" if len(values) == 1 else "several",
                 "pass" if model_good else "FAIL"))
    measured = {}
    for side in ("rtl", "netlist"):
        log = read_log(side, case)
        if log is None:
            rows.append((case, side, "-", "-", "-", "FAIL"))
            continue
        checked, value, elsewhere = log["samples"]
        measured[side] = log
        problems = []
        if checked == 0:
            problems.append("no sample checked")
        if elsewhere:
            problems.append(f"{elsewhere} samples at another latency")
        if checked != count or value != model_value:
            problems.append(f"model gives {count} samples at {model_value}")
        if value > SAMPLE_LIMIT:
            problems.append(f"over the limit of {SAMPLE_LIMIT}")
        for problem in problems:
            fail(f"{side} {case} sample latency: {problem}")
        spread = "one value" if elsewhere == 0 else f"{elsewhere} elsewhere"
        rows.append((case, side, checked, value, spread, "FAIL" if problems else "pass"))
    if len(measured) == 2 and measured["rtl"]["samples"] != measured["netlist"]["samples"]:
        fail(f"{case}: netlist {measured['netlist']['samples']} differs from RTL {measured['rtl']['samples']}")

    if case != "workload":
        continue
    count, values = model_matrices(case)
    model_good = len(values) == 1 and min(values) <= MATRIX_LIMIT
    if not model_good:
        fail(f"model matrix latency {sorted(values)} is not one value within the limit of {MATRIX_LIMIT}")
    matrix_rows.append(("model", count, min(values) if values else "-",
                        f"{min(values)} to {max(values)}" if values else "-", "pass" if model_good else "FAIL"))
    for side in ("rtl", "netlist"):
        if side not in measured:
            matrix_rows.append((side, "-", "-", "-", "FAIL"))
            continue
        decided, lowest, highest = measured[side]["matrices"]
        problems = []
        if decided == 0:
            problems.append("no boundary decided")
        if lowest != highest:
            problems.append(f"varies from {lowest} to {highest}")
        if values and highest != min(values):
            problems.append(f"model gives {min(values)}")
        if highest > MATRIX_LIMIT:
            problems.append(f"over the limit of {MATRIX_LIMIT}")
        for problem in problems:
            fail(f"{side} matrix latency: {problem}")
        matrix_rows.append((side, decided, highest, f"{lowest} to {highest}", "FAIL" if problems else "pass"))
    if len(measured) == 2 and measured["rtl"]["matrices"] != measured["netlist"]["matrices"]:
        fail(f"matrix latency: netlist {measured['netlist']['matrices']} differs from RTL {measured['rtl']['matrices']}")

# SUMMARY
print(f"{'case':<11} {'source':<8} {'samples':>8} {'latency':>8}  {'spread':<12} {'limit':>5}  result")
for case, side, count, value, spread, result in rows:
    print(f"{case:<11} {side:<8} {count!s:>8} {value!s:>8}  {spread:<12} {SAMPLE_LIMIT:>5}  {result}")
print(f"{'matrices':<11} {'source':<8} {'checked':>8} {'latency':>8}  {'spread':<12} {'limit':>5}  result")
for side, count, value, spread, result in matrix_rows:
    print(f"{'workload':<11} {side:<8} {count!s:>8} {value!s:>8}  {spread:<12} {MATRIX_LIMIT:>5}  {result}")
if not matrix_rows:
    fail("the workload case was not among the cases, so no matrix latency was measured")


# REPORT
NAMES = {"model": "model", "rtl": "RTL", "netlist": "netlist"}


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()


def table(header, body):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + body:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


if args.report:
    commit = git("rev-parse", "--short", "HEAD")
    changed = git("status", "--porcelain", "--", "rtl", "tb", "model", "tests", "design.json")
    commit_text = f"{commit}, with local changes to the design or bench" if changed else commit
    with open(args.netlist, "rb") as handle:
        netlist_sum = hashlib.sha256(handle.read()).hexdigest()[:16]
    text = [
        "Latencies on the model, the RTL and the final netlist",
        "=====================================================",
        "",
        "Generated by ``scripts/signoff/latency_report.py`` from the testbench",
        "logs of the latency check. Do not edit.",
        "",
        "The testbench looks up the first valid output of every segment among the",
        "expected outputs, then checks that every later valid output comes from",
        "the input that many cycles before. It finds the matrix latency at each",
        "sub-block boundary of the workload where the first sample to carry the",
        "new matrix fits it and not the matrix before.",
        "",
        "The model fixes both latencies with constants of its schedule.",
        "``SAMPLE_LATENCY`` puts the output of port cycle *t* on line *t* of",
        "``expect.hex``, and M_k is first used ``DEROTATOR_LATENCY`` cycles after",
        "the start of output sub-block k - ``BOUNDARY_OFFSET``. Every checked line",
        "with a valid output therefore counts as one sample of the model, and",
        "every workload result in ``solves.hex`` whose boundary falls inside the",
        "stream as one matrix.",
        "",
    ]
    if failures:
        text += ["The check failed:", ""] + [f"- {message}" for message in failures]
    else:
        text += ["Every figure passes."]
    text += ["", "Run", "---", ""]
    text += table(("Item", "Value"), [
        ("Commit", commit_text),
        ("Command", f"``{args.command}``"),
        ("Testbench runs", f"``+case=NAME {args.plusargs}`` for each case, on the RTL and on the netlist"),
        ("Netlist", f"``{args.netlist}`` (sha256 {netlist_sum}...)"),
    ])
    text += ["", "Sample latency, input to output", "-------------------------------", ""]
    text += table(("Case", "Source", "Samples checked", "Latency (cycles)", "Spread", "Limit", "Result"),
                  [(case, NAMES[side], f"{count:,}" if isinstance(count, int) else count, value, spread,
                    SAMPLE_LIMIT, result) for case, side, count, value, spread, result in rows])
    text += ["", "Sub-block end to new matrix", "---------------------------", ""]
    text += table(("Case", "Source", "Matrices checked", "Latency (cycles)", "Spread", "Limit", "Result"),
                  [("workload", NAMES[side], count, value, spread, MATRIX_LIMIT, result)
                   for side, count, value, spread, result in matrix_rows])
    text += [
        "",
        "The testbench leaves a boundary undecided when a sample fits both the",
        "new and the old matrix, so it checks fewer matrices than the model",
        "holds. The matrix latency is measured on the workload only, and the",
        "netlist runs take the kit's cell models without timing checks. The",
        "other bench cases are not part of this check.",
    ]
    with open(args.report, "w") as handle:
        handle.write("\n".join(text) + "\n")
    print(f"latency: report written to {args.report}")

if failures:
    print(f"latency: FAIL ({len(failures)})")
    sys.exit(1)
print("latency: every sample and matrix latency is one value, the same on the model, RTL and netlist, within its limit")
