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


def unpack_matrix(coef_a, coef_b):
    return signed(coef_a, 10), signed(coef_a >> 10, 10), signed(coef_b, 10), signed(coef_b >> 10, 10)


# DEROTATOR FORMULA

def round_saturate(value):
    value = (value + 128) >> 8
    return max(-128, min(127, value))


def lane_sums(bits, a_r, a_i, b_r, b_i):
    x_i = signed(bits, 8)
    x_q = signed(bits >> 8, 8)
    y_i = signed(bits >> 16, 8)
    y_q = signed(bits >> 24, 8)
    # x' = a x + b y, y' = -conj(b) x + conj(a) y
    x_out_i = a_r * x_i - a_i * x_q + b_r * y_i - b_i * y_q
    x_out_q = a_r * x_q + a_i * x_i + b_r * y_q + b_i * y_i
    y_out_i = -(b_r * x_i + b_i * x_q) + a_r * y_i + a_i * y_q
    y_out_q = -(b_r * x_q - b_i * x_i) + a_r * y_q - a_i * y_i
    return x_out_i, x_out_q, y_out_i, y_out_q


def derotate_lane(bits, a_r, a_i, b_r, b_i):
    parts = [round_saturate(v) for v in lane_sums(bits, a_r, a_i, b_r, b_i)]
    word = 0
    for index, part in enumerate(parts):
        word |= (part & 0xFF) << (8 * index)
    return word


def derotate(word, matrix):
    out = 0
    for lane in range(4):
        out |= derotate_lane((word >> (32 * lane)) & 0xFFFFFFFF, *matrix) << (32 * lane)
    return out


# CLIP FLAGS

def rounded_range(bits, matrix):
    rounded = [(v + 128) >> 8 for v in lane_sums(bits, *matrix)]
    return min(rounded), max(rounded)


def lane_clipped(bits, matrix):
    low, high = rounded_range(bits, matrix)
    return low < -128 or high > 127


def lane_on_edge(bits, matrix):
    low, high = rounded_range(bits, matrix)
    return not lane_clipped(bits, matrix) and (low == -128 or high == 127)


def clip_word(data, matrix):
    """Clip flags in [3:0] and unclipped lanes that reach -128 or 127 in [7:4]."""
    word = 0
    for lane in range(4):
        bits = (data >> (32 * lane)) & 0xFFFFFFFF
        word |= lane_clipped(bits, matrix) << lane
        word |= lane_on_edge(bits, matrix) << (4 + lane)
    return word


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


# With the first six, each output part is one input byte times a gain just
# above one (258/256 or -260/256), so bytes near the limits round to the
# values either side of them. The last two add half of a second byte and
# meet the half-up rounding, where -128.5 rounds to -128 and is not clipped.
BOUNDARY_MATRICES = [
    (258, 0, 0, 0), (-260, 0, 0, 0), (0, 258, 0, 0),
    (0, 0, 258, 0), (0, 0, 0, -258), (0, -258, 0, 0),
    (256, 0, 128, 0), (0, 256, 0, -128),
]
EDGE_BYTES = [127, 126, 125, -128, -127, -126, -2, -1, 0, 1, 2]

LANE_KINDS = {
    "high_over": lambda low, high: high == 128 and low >= -128,
    "low_over": lambda low, high: low == -129 and high <= 127,
    "high_edge": lambda low, high: high == 127 and low >= -128,
    "low_edge": lambda low, high: low == -128 and high <= 127,
    "inside": lambda low, high: low > -128 and high < 127,
}


def boundary_lane(rng, matrix, kind):
    for _ in range(20000):
        parts = [rng.choice(EDGE_BYTES) if rng.random() < 0.7 else rng.randint(-128, 127) for _ in range(4)]
        bits = 0
        for index, part in enumerate(parts):
            bits |= (part & 0xFF) << (8 * index)
        if LANE_KINDS[kind](*rounded_range(bits, matrix)):
            return bits
    raise SystemExit(f"no {kind} lane found for matrix {matrix}")


def boundary_vectors(rng, count):
    stimulus = []
    expected = []
    flags = []
    for _ in range(count):
        matrix = rng.choice(BOUNDARY_MATRICES)
        pattern = rng.choice(["all", "single", "edges", "mixed"])
        over = [rng.choice(["high_over", "low_over"]) for _ in range(4)]
        edge = [rng.choice(["high_edge", "low_edge"]) for _ in range(4)]
        if pattern == "all":
            kinds = over
        elif pattern == "single":
            kinds = list(edge)
            lane = rng.randrange(4)
            kinds[lane] = over[lane]
        elif pattern == "edges":
            kinds = edge
        else:
            kinds = [rng.choice([over[lane], edge[lane], "inside"]) for lane in range(4)]
        data = 0
        for lane, kind in enumerate(kinds):
            data |= boundary_lane(rng, matrix, kind) << (32 * lane)
        stimulus.append((pack_coef(matrix[0], matrix[1]), pack_coef(matrix[2], matrix[3]), data))
        expected.append(derotate(data, matrix))
        flags.append(clip_word(data, matrix))
    return stimulus, expected, flags


def boundary_coverage(stimulus):
    """Lanes per extreme rounded sum, and sums of exactly 127.5 or -128.5."""
    seen = {"128": 0, "-129": 0, "127": 0, "-128": 0, "127.5": 0, "-128.5": 0, "all lanes": 0, "one lane": 0}
    for a, b, data in stimulus:
        matrix = unpack_matrix(a, b)
        clipped = 0
        for lane in range(4):
            bits = (data >> (32 * lane)) & 0xFFFFFFFF
            low, high = rounded_range(bits, matrix)
            for value in {low, high} & {128, -129, 127, -128}:
                seen[str(value)] += 1
            sums = lane_sums(bits, *matrix)
            seen["127.5"] += 32640 in sums
            seen["-128.5"] += -32896 in sums
            clipped += lane_clipped(bits, matrix)
        seen["all lanes"] += clipped == 4
        seen["one lane"] += clipped == 1
    return seen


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
    flags = [clip_word(data, unpack_matrix(a, b)) for a, b, data in stimulus]

    # A stream of its own, so the chain vectors stay as they were.
    boundary = boundary_vectors(random.Random(args.seed + 1000), 4000)
    stimulus += boundary[0]
    expected += boundary[1]
    flags += boundary[2]
    coverage = boundary_coverage(boundary[0])
    print("boundary vectors:", coverage)
    if min(coverage.values()) < 20:
        raise SystemExit("boundary vectors miss a case")
    write_hex(os.path.join(args.out, "derotator_stimulus.hex"),
              [(a << 148) | (b << 128) | data for a, b, data in stimulus], 42)
    write_hex(os.path.join(args.out, "derotator_expected.hex"), expected, 32)
    write_hex(os.path.join(args.out, "derotator_clip.hex"), flags, 2)

    stimulus, expected = chain_vectors(rng, [(3200, 0.05), (2600, 0.3)], 10)
    write_hex(os.path.join(args.out, "chain_stimulus.hex"), stimulus, 55)
    write_hex(os.path.join(args.out, "chain_expected.hex"), [expected_word(e) for e in expected], 74)
    with open(os.path.join(args.out, "chain_length.txt"), "w") as handle:
        handle.write(f"{len(stimulus)}\n")


if __name__ == "__main__":
    main()
