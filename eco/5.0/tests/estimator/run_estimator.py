"""Runs the estimator unit bench on generated cases and checks it against the reference model.

Release 4.0's script on the one window macro of release 5.0. The four words
of a closed sub-block are expected at phases 4, 5, 7 and 8 in the words of
its slot, where 4.0 wrote one moment and one pilot word at phases 5 and 4.
"""

import argparse
import os
import random
import shlex
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import pdm_model as model  # noqa: E402

BUILD = os.path.join(ROOT, "build", "estimator")
SOURCES = [
    "rtl/pdm_ingress.sv",
    "rtl/pdm_stokes.sv",
    "rtl/pdm_moments.sv",
    "rtl/pdm_pilot_sums.sv",
    "rtl/pdm_window_ctrl.sv",
    "rtl/pdm_clock_gate.sv",
    "rtl/pdm_sram_256x128.sv",
    "tb/models/fakeram_256x128.sv",
    "tb/models/ICGx2_ASAP7_75t_R.v",
    "tests/unit/estimator/tb_estimator.sv",
]

SOLVE = 11
FILL_PHASE = 15

# Phase of each write of a closed sub-block's slot, the word it fills and
# the terms or components it holds: (phase, word, first, count, width).
MOMENT_WRITES = [(5, 0, 0, 3, 27), (8, 1, 3, 3, 27)]
PILOT_WRITES = [(4, 2, 0, 6, 21), (7, 3, 6, 6, 21)]


# STIMULUS

def random_lane(rng, style):
    if style == "full":
        return [rng.choice([-128, 127, -127, 126]) for _ in range(4)]
    if style == "zero":
        return [0, 0, 0, 0]
    return [rng.randint(-128, 127) for _ in range(4)]


def make_samples(rng, cycles, style="random", valid_rate=0.9, pilot_rate=0.15,
                 categories=(0, 1, 2, 3)):
    samples = []
    for _ in range(cycles):
        valid = 1 if rng.random() < valid_rate else 0
        data = 0
        for lane in range(4):
            x_i, x_q, y_i, y_q = random_lane(rng, style)
            data |= model.pack_lane(x_i, x_q, y_i, y_q) << (32 * lane)
        pilot = 1 if rng.random() < pilot_rate else 0
        samples.append((valid, pilot, rng.randrange(4), rng.choice(categories), data))
    return samples


def control(window, freeze=0, override=0):
    return (window & 0x7F) | (freeze << 8) | (override << 9)


def write_at(rng, sub_block, data):
    return model.Write(sub_block * 64 + rng.randint(16, 55), 0x0004, data)


def make_case(name, rng):
    """Returns samples, writes and the estimator lane count of one case."""
    lanes = 2
    if name == "steady":
        return make_samples(rng, 40 * 64), [], lanes
    if name == "window_4_64":
        samples = make_samples(rng, 150 * 64)
        writes = [write_at(rng, 2, control(4)), write_at(rng, 20, control(64))]
        return samples, writes, lanes
    if name == "window_change":
        samples = make_samples(rng, 60 * 64)
        writes = [
            write_at(rng, 6, control(9)),
            write_at(rng, 14, control(9)),
            write_at(rng, 15, control(2)),
            write_at(rng, 25, control(100)),
            write_at(rng, 26, control(5)),
            write_at(rng, 40, control(0x7F)),
        ]
        return samples, writes, lanes
    if name == "freeze":
        samples = make_samples(rng, 80 * 64)
        writes = [
            write_at(rng, 10, control(16, freeze=1)),
            write_at(rng, 13, control(16)),
            write_at(rng, 25, control(16, freeze=1)),
            write_at(rng, 26, control(8, freeze=1)),
            write_at(rng, 28, control(8)),
        ]
        start = 45 * 64 + rng.randint(16, 31)
        writes.append(model.Write(start, 0x0004, control(8, freeze=1)))
        writes.append(model.Write(start + 20, 0x0004, control(8)))
        writes.append(model.Write(60 * 64 + 20, 0x0004, control(8, freeze=1)))
        writes.append(model.Write(60 * 64 + 45, 0x0004, control(12)))
        return samples, writes, lanes
    if name == "full_scale":
        samples = make_samples(rng, 75 * 64, style="full", valid_rate=1.0, pilot_rate=1.0)
        writes = [write_at(rng, 1, control(64))]
        return samples, writes, lanes
    if name == "gaps":
        samples = make_samples(rng, 50 * 64, valid_rate=0.3, pilot_rate=0.05, categories=(1, 3))
        for t in range(20 * 64, 27 * 64):
            samples[t] = (0, samples[t][1], samples[t][2], samples[t][3], samples[t][4])
        writes = [write_at(rng, 3, control(4))]
        return samples, writes, lanes
    if name == "one_lane":
        samples = make_samples(rng, 30 * 64)
        writes = [write_at(rng, 4, control(6))]
        return samples, writes, 1
    raise ValueError(name)


CASES = ["steady", "window_4_64", "window_change", "freeze", "full_scale", "gaps", "one_lane"]


def write_stimulus(path, samples, writes):
    by_cycle = {item.cycle: item.data for item in writes}
    with open(path, "w") as stream:
        for t, (valid, pilot, lane, category, data) in enumerate(samples):
            write = 1 if t in by_cycle else 0
            stream.write(f"{valid:x} {pilot:x} {lane:x} {category:x} {data:032x} {write:x} {by_cycle.get(t, 0):08x}\n")


# EXPECTED VALUES

def partials(samples, lanes):
    moments = []
    pilots = []
    last = None
    for k in range(len(samples) // 64):
        terms = [0] * 6
        vectors = [0] * 12
        for t in range(64 * k, 64 * k + 64):
            valid, pilot, lane, category, data = samples[t]
            if not valid:
                continue
            for estimator_lane in range(lanes):
                product = model.moment_terms(model.truncated(model.stokes(*model.unpack_lane(data, estimator_lane))))
                for i in range(6):
                    terms[i] += product[i]
            if pilot and (last is None or t - last >= model.PILOT_SPACING):
                last = t
                vector = model.stokes(*model.unpack_lane(data, lane))
                for m in range(3):
                    vectors[3 * category + m] += vector[m]
        moments.append(terms)
        pilots.append(vectors)
    return moments, pilots


def pack(values, width):
    return sum((value & ((1 << width) - 1)) << (width * i) for i, value in enumerate(values))


def slot_writes(k, values, writes):
    """Expected macro writes of sub-block k's partial, by cycle."""
    expected = {}
    for phase, word, first, count, width in writes:
        expected[64 * (k + 1) + phase] = (4 * (k % 64) + word, pack(values[first:first + count], width))
    return expected


def fields(value, width, count):
    return [model.signed(value >> (width * i), width) for i in range(count)]


# COMPARISON

class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail=""):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
            print(f"FAIL {name} {detail}")


def compare(name, log, samples, writes, lanes, checker):
    result = model.run_block(samples, writes, estimator_lanes=lanes)
    moment_partials, pilot_partials = partials(samples, lanes)
    blocks = len(samples) // 64

    solves = {}
    writes_seen = {}
    fills = {}
    gates = []
    errors = []
    end = None
    reset_edges = None
    for line in log.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "S":
            solves[int(words[1])] = (int(words[2], 16), int(words[3], 16))
        elif words[0] == "W":
            writes_seen[int(words[1])] = (int(words[2]), int(words[3], 16))
        elif words[0] == "F":
            fills[int(words[1])] = int(words[2])
        elif words[0] == "GATE":
            gates.append(int(words[2]))
        elif words[0] == "ERROR":
            errors.append(line)
        elif words[0] == "END":
            end = int(words[1])
        elif words[0] == "RESET":
            reset_edges = int(words[1])
    checker.check(f"{name}: bench ran to the end", end == len(samples), f"end {end}")
    checker.check(f"{name}: bench errors", not errors, "; ".join(errors[:5]))

    # sub-block partials, written once per open sub-block in the four words
    # of its slot, moments in words 0 and 1 and pilot sums in words 2 and 3
    expected_moment_writes = {}
    expected_pilot_writes = {}
    for k in range(blocks - 1):
        if result["fills"][k] == 0:
            continue
        expected_moment_writes.update(slot_writes(k, moment_partials[k], MOMENT_WRITES))
        expected_pilot_writes.update(slot_writes(k, pilot_partials[k], PILOT_WRITES))
    last_cycle = len(samples)
    seen_moments = {c: v for c, v in writes_seen.items() if c < last_cycle and v[0] % 4 < 2}
    seen_pilots = {c: v for c, v in writes_seen.items() if c < last_cycle and v[0] % 4 >= 2}
    bad = [c for c in expected_moment_writes if seen_moments.get(c) != expected_moment_writes[c]]
    extra = [c for c in seen_moments if c not in expected_moment_writes]
    checker.check(f"{name}: moment partials ({len(expected_moment_writes)})", not bad and not extra,
                  f"wrong at {bad[:4]}, unexpected at {extra[:4]}")
    bad = [c for c in expected_pilot_writes if seen_pilots.get(c) != expected_pilot_writes[c]]
    extra = [c for c in seen_pilots if c not in expected_pilot_writes]
    checker.check(f"{name}: pilot partials ({len(expected_pilot_writes)})", not bad and not extra,
                  f"wrong at {bad[:4]}, unexpected at {extra[:4]}")

    # solve starts and window sums against the model
    expected = {}
    for entry in result["record"]:
        cycle = 64 * (entry["k"] + 1) + SOLVE
        if cycle < last_cycle:
            expected[cycle] = entry
    missing = [c for c in expected if c not in solves]
    extra = [c for c in solves if c not in expected]
    checker.check(f"{name}: solve starts ({len(expected)})", not missing and not extra,
                  f"missing {missing[:4]}, unexpected {extra[:4]}")
    wrong = []
    for cycle, entry in expected.items():
        if cycle not in solves:
            continue
        moment_word, pilot_word = solves[cycle]
        pilots = [entry["pilots"][c][m] for c in range(4) for m in range(3)]
        if fields(moment_word, 33, 6) != entry["sums"] or fields(pilot_word, 27, 12) != pilots:
            wrong.append(entry["k"])
    checker.check(f"{name}: window sums at solve start", not wrong, f"sub-blocks {wrong[:6]}")

    # fill count
    wrong = []
    for k in range(blocks - 1):
        cycle = 64 * (k + 1) + FILL_PHASE
        if cycle in fills and fills[cycle] != result["fills"][k]:
            wrong.append((k, fills[cycle], result["fills"][k]))
    checker.check(f"{name}: fill count", not wrong, f"{wrong[:4]}")

    # exactly one estimator edge after each freeze
    checker.check(f"{name}: clock gate closes after one edge", all(edges == 1 for edges in gates), f"{gates}")
    checker.check(f"{name}: clock gate open in reset while frozen", reset_edges == 8, f"{reset_edges} edges")
    return result


# BUILD AND RUN

def build(lanes, simulator, root):
    folder = os.path.join(root, f"{simulator}_lanes{lanes}")
    os.makedirs(folder, exist_ok=True)
    sources = [os.path.join(ROOT, path) for path in SOURCES]
    if simulator == "verilator":
        command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-j", "4", "--top-module", "tb_estimator", f"-GESTIMATOR_LANES={lanes}",
                   "--Mdir", folder, "-o", "tb_estimator"] + sources
        subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
        return [os.path.join(folder, "tb_estimator")]
    # The four-state simulator's command line stands in the tools' make
    # include, which passes it here as a template.
    template = os.environ.get("FOUR_STATE_SIMULATOR")
    if not template:
        raise SystemExit("run_estimator: FOUR_STATE_SIMULATOR is not set (make -f tools/checks.mk unit-estimator-four-state)")
    listing = os.path.join(folder, "files.f")
    with open(listing, "w") as stream:
        stream.write("\n".join(sources) + "\n")
    return shlex.split(template.format(files=listing, top="tb_estimator", lanes=lanes))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", choices=["verilator", "four-state"], default="verilator")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--build", default=BUILD, help="folder for the simulator builds and logs")
    parser.add_argument("cases", nargs="*", default=CASES)
    args = parser.parse_args()

    os.makedirs(args.build, exist_ok=True)
    checker = Checker()
    commands = {}
    for index, name in enumerate(args.cases):
        rng = random.Random(args.seed * 1000 + index)
        samples, writes, lanes = make_case(name, rng)
        if lanes not in commands:
            commands[lanes] = build(lanes, args.simulator, args.build)
        stimulus = os.path.join(args.build, f"{name}.stim")
        write_stimulus(stimulus, samples, writes)
        run = subprocess.run(commands[lanes] + [f"+stim={stimulus}"], capture_output=True, text=True)
        log = run.stdout
        with open(os.path.join(args.build, f"{name}.{args.simulator}.log"), "w") as stream:
            stream.write(log + run.stderr)
        checker.check(f"{name}: simulator exit", run.returncode == 0, run.stderr[-400:])
        compare(name, log, samples, writes, lanes, checker)
        print(f"case {name}: done")
    print(f"{checker.passed} passed, {checker.failed} failed")
    return 1 if checker.failed else 0


if __name__ == "__main__":
    sys.exit(main())
