#!/usr/bin/env python3
"""Solve sequences for the solver unit bench, with expected results from the reference model."""

import argparse
import cmath
import math
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
import pdm_model as model  # noqa: E402

# Solver schedule, counted from the cycle in which solve_start is high. A
# freeze in a cycle up to WARM_STEP stops the warm-start write, and one up to
# HANDOFF_STEP cancels the hand-off.
WARM_STEP = 58
HANDOFF_STEP = 115
MIN_GAP = 64

QPSK = (1 + 1j, 1 - 1j, -1 + 1j, -1 - 1j)
PILOT_PHASE = (1, 1j, -1, -1j)


# CHANNEL STREAMS

def jones(angles):
    rotation, phase_x, phase_y = angles
    c, s = math.cos(rotation), math.sin(rotation)
    ex, ey = cmath.exp(1j * phase_x), cmath.exp(1j * phase_y)
    return ((c * ex, -s * ey.conjugate()), (s * ey, c * ex.conjugate()))


def quantize(value):
    return max(-128, min(127, int(round(value))))


def received(rng, matrix, x, y, noise):
    out = []
    for row in matrix:
        value = row[0] * x + row[1] * y + complex(rng.gauss(0, noise), rng.gauss(0, noise))
        out += [quantize(value.real), quantize(value.imag)]
    return out  # x_i, x_q, y_i, y_q


def stream_sums(rng, angles, samples, amplitude, noise, categories, pilots_per_category):
    matrix = jones(angles)
    moments = [0] * 6
    for _ in range(samples):
        x = rng.choice(QPSK) * amplitude
        y = rng.choice(QPSK) * amplitude
        terms = model.moment_terms(model.truncated(model.stokes(*received(rng, matrix, x, y, noise))))
        for i in range(6):
            moments[i] += terms[i]
    pilots = [[0, 0, 0] for _ in range(4)]
    for category in categories:
        for _ in range(pilots_per_category):
            x = rng.choice(QPSK) * amplitude
            vector = model.stokes(*received(rng, matrix, x, x * PILOT_PHASE[category], noise))
            for m in range(3):
                pilots[category][m] += vector[m]
    return moments, pilots


class Channel:
    """A slowly drifting channel with occasional jumps and special cases."""

    def __init__(self, rng):
        self.rng = rng
        self.jump()

    def jump(self):
        rng = self.rng
        self.angles = [rng.uniform(0, math.pi), rng.uniform(-math.pi, math.pi), rng.uniform(-math.pi, math.pi)]
        self.drift = [rng.choice([0.0, 0.01, 0.05, 0.2]) for _ in range(3)]

    def next(self):
        rng = self.rng
        draw = rng.random()
        if draw < 0.03:
            self.jump()
        elif draw < 0.05:
            # X/Y swap: the normal sits near -[1, 0, 0]
            self.angles = [math.pi / 2 + rng.gauss(0, 0.001), rng.uniform(-math.pi, math.pi), rng.uniform(-math.pi, math.pi)]
        elif draw < 0.07:
            self.angles = [rng.gauss(0, 0.001), rng.uniform(-math.pi, math.pi), rng.uniform(-math.pi, math.pi)]
        else:
            self.angles = [a + d * rng.gauss(0, 1) for a, d in zip(self.angles, self.drift)]
        return list(self.angles)


def stream_inputs(rng, channel):
    samples = rng.choice([40, 200, 1000, 3000, 8192])
    amplitude = rng.choice([10, 40, 85])
    noise = rng.choice([0.3, 3, 12, 40])
    draw = rng.random()
    if draw < 0.06:
        categories = [1, 3]
    elif draw < 0.12:
        categories = [0, 2]
    elif draw < 0.15:
        categories = []
    elif draw < 0.2:
        categories = rng.sample(range(4), rng.choice([1, 2, 3]))
    else:
        categories = [0, 1, 2, 3]
    per_category = rng.choice([1, 8, 64, 128])
    return stream_sums(rng, channel.next(), samples, amplitude, noise, categories, per_category)


def edge_inputs(rng):
    draw = rng.random()
    if draw < 0.2:
        return [0] * 6, [[0, 0, 0] for _ in range(4)]
    if draw < 0.4:
        # full-scale moments of one direction
        scale = (1 << 32) - 1
        t = [rng.uniform(-1, 1) for _ in range(3)]
        size = math.sqrt(sum(v * v for v in t)) or 1.0
        t = [v / size for v in t]
        moments = [int(scale * (1 - t[i] * t[j]) if i == j else -scale * t[i] * t[j] / 2)
                   for i, j in ((0, 0), (1, 1), (2, 2), (0, 1), (0, 2), (1, 2))]
        pilots = [[rng.randint(-(1 << 26), (1 << 26) - 1) for _ in range(3)] for _ in range(4)]
        return moments, pilots
    if draw < 0.6:
        # equal pilot sums in categories 0 and 2 give u = 0
        moments, pilots = model.random_solver_inputs(rng)
        pilots[2] = list(pilots[0])
        return moments, pilots
    if draw < 0.8:
        # single nonzero moment, small sums
        moments = [0] * 6
        moments[rng.randrange(3)] = rng.choice([1, 2, 3, 1 << 14, (1 << 15) - 1, 1 << 15])
        return moments, model.random_solver_inputs(rng)[1]
    return model.random_solver_inputs(rng)


# SEQUENCE

def pack(values, bits):
    word = 0
    for i, value in enumerate(values):
        word |= (value & ((1 << bits) - 1)) << (bits * i)
    return word


def coefficient(pair):
    return ((pair[1] & 0x3FF) << 10) | (pair[0] & 0x3FF)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("prefix")
    parser.add_argument("--count", type=int, default=4000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--freeze", type=float, default=0.05, help="share of solves with a freeze pulse")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    channel = Channel(rng)
    state = model.SolverState()
    kinds = {"result": 0, "degenerate": 0, "cancelled": 0}
    freeze_end = None
    normal = model.RESET_NORMAL
    source = "stream"
    os.makedirs(os.path.dirname(os.path.abspath(args.prefix)), exist_ok=True)
    with open(args.prefix + "_in.hex", "w") as stimulus, \
            open(args.prefix + "_ctl.hex", "w") as control, \
            open(args.prefix + "_exp.hex", "w") as expected:
        for index in range(args.count):
            if index % 50 == 0:
                source = rng.choice(["stream", "stream", "model", "edge"])
            if source == "stream":
                moments, pilots = stream_inputs(rng, channel)
            elif source == "model":
                moments, pilots = model.random_solver_inputs(rng)
            else:
                moments, pilots = edge_inputs(rng)

            # schedule: a freeze never reaches the previous solve, and ends before the next start
            gap = rng.choice([MIN_GAP, MIN_GAP, MIN_GAP + 1, 70, 100, 200])
            if freeze_end is not None:
                gap = max(gap, freeze_end + 1)
            freeze_end = None
            freeze_offset, freeze_length = 0, 0
            if rng.random() < args.freeze:
                freeze_offset = rng.choice([0, 1, 2, 30, 54, 55, 56, 57, 58, 59, 60, 90, 114, 115, 116, rng.randrange(130)])
                freeze_length = rng.choice([1, 2, 5])
                gap = max(gap, HANDOFF_STEP + 1 - freeze_offset)
                freeze_end = freeze_offset + freeze_length

            # reference
            result = model.solve(moments, pilots, state)
            cancelled = freeze_length > 0 and freeze_offset <= HANDOFF_STEP
            warm_cancelled = freeze_length > 0 and freeze_offset <= WARM_STEP
            if result["warm"] is not None and not warm_cancelled:
                state.warm = result["warm"]
            if cancelled:
                kind = 2
                kinds["cancelled"] += 1
            elif result["degenerate"]:
                kind = 1
                kinds["degenerate"] += 1
            else:
                kind = 0
                kinds["result"] += 1
                model.commit(state, result)
                normal = result["normal"]

            stimulus.write("%0131x\n" % ((pack([p for c in pilots for p in c], 27) << 198) | pack(moments, 33)))
            control.write("%04x%02x%02x\n" % (gap, freeze_offset, freeze_length))
            word = kind
            word = (word << 48) | pack(normal, 16)
            word = (word << 16) | (state.delta & 0xFFFF)
            word = (word << 1) | state.turn
            word = (word << 20) | coefficient(state.a)
            word = (word << 20) | coefficient(state.b)
            word = (word << 48) | pack(state.warm, 16)
            expected.write("%039x\n" % word)
    print("solves %d: %d results, %d degenerate, %d cancelled" % (
        args.count, kinds["result"], kinds["degenerate"], kinds["cancelled"]))


if __name__ == "__main__":
    main()
