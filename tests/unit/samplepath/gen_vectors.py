#!/usr/bin/env python3

import argparse
import os
import random

LATENCY = 655
DEROTATOR_INPUT = 651
SUB_BLOCK = 64
PILOT_SPACING = 8
IDENTITY = (256, 0, 0, 0)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_coef(real, imag):
    return ((imag & 0x3FF) << 10) | (real & 0x3FF)


# DEROTATOR FORMULA

def round_saturate(value):
    value = (value + 128) >> 8
    return max(-128, min(127, value))


def derotate_lane(bits, a_r, a_i, b_r, b_i):
    x_i = signed(bits, 8)
    x_q = signed(bits >> 8, 8)
    y_i = signed(bits >> 16, 8)
    y_q = signed(bits >> 24, 8)
    # x' = a x + b y, y' = -conj(b) x + conj(a) y
    x_out_i = a_r * x_i - a_i * x_q + b_r * y_i - b_i * y_q
    x_out_q = a_r * x_q + a_i * x_i + b_r * y_q + b_i * y_i
    y_out_i = -(b_r * x_i + b_i * x_q) + a_r * y_i + a_i * y_q
    y_out_q = -(b_r * x_q - b_i * x_i) + a_r * y_q - a_i * y_i
    parts = [round_saturate(v) for v in (x_out_i, x_out_q, y_out_i, y_out_q)]
    word = 0
    for index, part in enumerate(parts):
        word |= (part & 0xFF) << (8 * index)
    return word


def derotate(word, matrix):
    out = 0
    for lane in range(4):
        out |= derotate_lane((word >> (32 * lane)) & 0xFFFFFFFF, *matrix) << (32 * lane)
    return out


# RANDOM VALUES

def random_sample(rng):
    choice = rng.random()
    if choice < 0.1:
        return rng.choice([0x80808080, 0x7F7F7F7F, 0x807F807F, 0x7F807F80]) * 0x1_0000_0001_0000_0001 & ((1 << 128) - 1)
    return rng.getrandbits(128)


def random_matrix(rng):
    if rng.random() < 0.2:
        return tuple(rng.choice([-512, 511, -511, 0, 256, -256]) for _ in range(4))
    return tuple(rng.randint(-512, 511) for _ in range(4))


# DEROTATOR BENCH

def derotator_vectors(rng, count):
    stimulus = []
    expected = []
    for _ in range(count):
        matrix = random_matrix(rng)
        data = random_sample(rng)
        stimulus.append((pack_coef(matrix[0], matrix[1]), pack_coef(matrix[2], matrix[3]), data))
        expected.append(derotate(data, matrix))
    return stimulus, expected


# CHAIN BENCH

class Segment:
    """One stretch of traffic after a reset, on the port-cycle scale."""

    def __init__(self, rng, cycles, gaps):
        self.cycles = cycles
        self.valid = [1 if rng.random() > gaps else 0 for _ in range(cycles)]
        self.data = [random_sample(rng) for _ in range(cycles)]
        self.pilot = [1 if rng.random() < 0.15 else 0 for _ in range(cycles)]
        self.lane = [rng.randrange(4) for _ in range(cycles)]
        self.category = [rng.randrange(4) for _ in range(cycles)]
        self.result = {}
        self.freeze = [0] * cycles
        self.override = [(0, 256, 0, 0, 0)] * cycles
        self.events(rng)

    def events(self, rng):
        blocks = self.cycles // SUB_BLOCK
        for k in range(blocks):
            close = SUB_BLOCK * k + SUB_BLOCK - 1
            boundary = close + 140
            scenario = rng.choice(["normal", "normal", "none", "early", "late",
                                   "cancel", "cancel_last", "freeze_after", "hold"])
            if scenario == "none":
                continue
            # solver hand-off register loaded at edge close + offset
            offset = {"early": 76, "late": 138}.get(scenario, rng.randint(76, 110))
            edge = close + offset + 1
            if edge >= self.cycles:
                continue
            self.result[edge] = random_matrix(rng)
            if scenario == "cancel":
                # set and cleared between the hand-off and the boundary
                self.freeze_between(boundary - 64 + rng.randint(16, 30), boundary - 64 + rng.randint(40, 55))
            elif scenario == "cancel_last":
                self.freeze_between(boundary - 1, boundary + rng.randint(5, 40))
            elif scenario == "freeze_after":
                self.freeze_between(boundary, boundary + rng.randint(5, 40))
            elif scenario == "hold":
                self.freeze_between(boundary - 64 + rng.randint(16, 55), boundary + 64 * rng.randint(1, 3) + 20)
        # override pending set, also changing one edge either side of a boundary
        state = (0, 256, 0, 0, 0)
        for k in range(blocks):
            if rng.random() < 0.3:
                enable = 1 if rng.random() < 0.6 else 0
                state = (enable,) + random_matrix(rng)
                if rng.random() < 0.3:
                    edge = SUB_BLOCK * k + 11 + rng.choice([0, 1])
                else:
                    edge = SUB_BLOCK * k + rng.randint(17, 56)
                for later in range(edge, self.cycles):
                    self.override[later] = state

    def freeze_between(self, first, last):
        """Freeze reaches the core at cycle first and is cleared at cycle last."""
        for edge in range(first + 1, min(last + 1, self.cycles)):
            self.freeze[edge] = 1

    def matrices(self):
        """Matrix in use for each output sub-block, from the boundary rules."""
        solver = IDENTITY
        pending_result = None
        applied = {}
        self.stats = {"taken": 0, "cancelled": 0, "override": 0, "frozen": 0}
        previous = 0
        boundary = DEROTATOR_INPUT - SUB_BLOCK * (DEROTATOR_INPUT // SUB_BLOCK)
        while boundary < self.cycles:
            # capture at edges W_prev to W - 1, cancelled by a freeze up to W
            for edge in range(previous, boundary):
                if edge in self.result and not self.freeze[edge]:
                    pending_result = self.result[edge]
                if self.freeze[edge + 1] and pending_result is not None:
                    self.stats["cancelled"] += 1
                    pending_result = None
            if pending_result is not None:
                solver = pending_result
                self.stats["taken"] += 1
            pending_result = None
            if self.freeze[boundary]:
                self.stats["frozen"] += 1
            enable, a_r, a_i, b_r, b_i = self.override[boundary]
            self.stats["override"] += enable
            matrix = (a_r, a_i, b_r, b_i) if enable else solver
            j = (boundary - DEROTATOR_INPUT) // SUB_BLOCK
            applied[j] = matrix
            previous = boundary
            boundary += SUB_BLOCK
        return applied


def chain_vectors(rng, lengths, reset_cycles):
    stimulus = []
    expected = []
    segments = [Segment(rng, length, gaps) for length, gaps in lengths]
    for segment in segments:
        for _ in range(reset_cycles):
            stimulus.append(stimulus_word(0, rng.getrandbits(1), rng.getrandbits(128), rng.getrandbits(1),
                                          rng.randrange(4), rng.randrange(4), 0, IDENTITY, 0, (0, 256, 0, 0, 0)))
            expected.append({"out": (0, 0), "buf": (0, 0), "pilot": (0, 0, 0, 0)})
        applied = segment.matrices()
        print("segment of", segment.cycles, "cycles, boundaries:", segment.stats)
        last_accepted = None
        accepted = []
        for t in range(segment.cycles):
            strobe = segment.valid[t] and segment.pilot[t]
            take = strobe and (last_accepted is None or t - last_accepted >= PILOT_SPACING)
            if take:
                last_accepted = t
            accepted.append((strobe, take))
        for t in range(segment.cycles):
            result_valid = 1 if t in segment.result else 0
            matrix = segment.result.get(t, IDENTITY)
            stimulus.append(stimulus_word(1, segment.valid[t], segment.data[t], segment.pilot[t],
                                          segment.lane[t], segment.category[t], result_valid, matrix,
                                          segment.freeze[t], segment.override[t]))
            # after edge t: stage 2 of port cycle t - 1, output of port cycle t - 655
            entry = {"buf": (0, 0), "pilot": (0, 0, 0, 0)}
            if t >= 1:
                source = t - 1
                strobe, take = accepted[source]
                lane = segment.lane[source]
                entry["buf"] = (segment.valid[source], segment.data[source])
                entry["pilot"] = (int(take), int(strobe and not take), segment.category[source],
                                  (segment.data[source] >> (32 * lane)) & 0xFFFFFFFF)
            if t >= LATENCY:
                source = t - LATENCY
                if segment.valid[source]:
                    entry["out"] = (1, derotate(segment.data[source], applied[source // SUB_BLOCK]))
                else:
                    entry["out"] = (0, 0)
            else:
                entry["out"] = (0, 0)
            expected.append(entry)
    return stimulus, expected


def stimulus_word(rst_n, valid, data, pilot, lane, category, result_valid, matrix, freeze, override):
    enable, o_r, o_i, p_r, p_i = override
    fields = [
        (rst_n, 1), (valid, 1), (data, 128), (pilot, 1), (lane, 2), (category, 2),
        (result_valid, 1), (pack_coef(matrix[0], matrix[1]), 20), (pack_coef(matrix[2], matrix[3]), 20),
        (freeze, 1), (enable, 1), (pack_coef(o_r, o_i), 20), (pack_coef(p_r, p_i), 20),
    ]
    word = 0
    for value, width in fields:
        word = (word << width) | (value & ((1 << width) - 1))
    return word


def expected_word(entry):
    out_valid, out_data = entry["out"]
    buf_valid, buf_data = entry["buf"]
    pilot_valid, pilot_ignored, pilot_cat, pilot_data = entry["pilot"]
    word = 0
    for value, width in [(out_valid, 1), (out_data, 128), (buf_valid, 1), (buf_data, 128),
                         (pilot_valid, 1), (pilot_ignored, 1), (pilot_cat, 2), (pilot_data, 32)]:
        word = (word << width) | value
    return word


def write_hex(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", help="build folder for the vector files")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    rng = random.Random(args.seed)

    stimulus, expected = derotator_vectors(rng, 20000)
    write_hex(os.path.join(args.out, "derotator_stimulus.hex"),
              [(a << 148) | (b << 128) | data for a, b, data in stimulus], 42)
    write_hex(os.path.join(args.out, "derotator_expected.hex"), expected, 32)

    stimulus, expected = chain_vectors(rng, [(3200, 0.05), (2600, 0.3)], 10)
    write_hex(os.path.join(args.out, "chain_stimulus.hex"), stimulus, 55)
    write_hex(os.path.join(args.out, "chain_expected.hex"), [expected_word(e) for e in expected], 74)
    with open(os.path.join(args.out, "chain_length.txt"), "w") as handle:
        handle.write(f"{len(stimulus)}\n")


if __name__ == "__main__":
    main()
