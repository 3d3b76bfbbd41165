"""Bit-exact reference model of Curassow-PDM."""

import argparse
import random
import sys

# SCHEDULE
SAMPLE_LATENCY = 655
MATRIX_LATENCY = 140
DEROTATOR_LATENCY = SAMPLE_LATENCY - 4
WARM_START_DELAY = 70
BOUNDARY_OFFSET = 7
SUB_BLOCK = 64
PILOT_SPACING = 8

# CORDIC
CORDIC_STEPS = 14
CORDIC_WIDTH = 20
ATAN = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1]
GAIN_CONSTANT = 26981
UNIT_START = 24167
QUARTER = 16384

# REGISTER RESET VALUES
ID_VALUE = 0x50444D01
RESET_NORMAL = (8192, 0, 0)
IDENTITY = ((256, 0), (0, 0))


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def wrap16(value):
    return signed(value, 16)


def check_range(value, bits, what):
    if value < -(1 << (bits - 1)) or value >= (1 << (bits - 1)):
        raise OverflowError(f"{what} = {value} exceeds {bits}-bit signed")
    return value


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


# SAMPLES AND STOKES VECTORS

def unpack_lane(word128, lane):
    bits = (word128 >> (32 * lane)) & 0xFFFFFFFF
    x_i = signed(bits, 8)
    x_q = signed(bits >> 8, 8)
    y_i = signed(bits >> 16, 8)
    y_q = signed(bits >> 24, 8)
    return x_i, x_q, y_i, y_q


def pack_lane(x_i, x_q, y_i, y_q):
    return (x_i & 0xFF) | ((x_q & 0xFF) << 8) | ((y_i & 0xFF) << 16) | ((y_q & 0xFF) << 24)


def stokes(x_i, x_q, y_i, y_q):
    s1 = x_i * x_i + x_q * x_q - y_i * y_i - y_q * y_q
    s2 = 2 * (x_i * y_i + x_q * y_q)
    s3 = 2 * (x_i * y_q - x_q * y_i)
    return s1, s2, s3


def truncated(vector):
    return tuple(component >> 8 for component in vector)


def moment_terms(t):
    t1, t2, t3 = t
    return (t1 * t1, t2 * t2, t3 * t3, t1 * t2, t1 * t3, t2 * t3)


# SOLVER ARITHMETIC

def normalize(vector):
    magnitude = 0
    for component in vector:
        magnitude |= abs(component)
    if magnitude == 0:
        return (0, 0, 0)
    shift = magnitude.bit_length() - 1 - 13
    if shift >= 0:
        return tuple(component >> shift for component in vector)
    return tuple(component << -shift for component in vector)


def cordic_vector(x, y):
    z = 0
    if x < 0 and y >= 0:
        x, y, z = y, -x, QUARTER
    elif x < 0:
        x, y, z = -y, x, -QUARTER
    for step in range(CORDIC_STEPS):
        if y >= 0:
            x, y, z = x + (y >> step), y - (x >> step), z + ATAN[step]
        else:
            x, y, z = x - (y >> step), y + (x >> step), z - ATAN[step]
        check_range(x, CORDIC_WIDTH, "cordic x")
        check_range(y, CORDIC_WIDTH, "cordic y")
    return wrap16(z), x


def cordic_rotate(x, y, z):
    z = wrap16(z)
    if z > QUARTER:
        x, y, z = -y, x, z - QUARTER
    elif z < -QUARTER:
        x, y, z = y, -x, z + QUARTER
    for step in range(CORDIC_STEPS):
        if z >= 0:
            x, y, z = x - (y >> step), y + (x >> step), z - ATAN[step]
        else:
            x, y, z = x + (y >> step), y - (x >> step), z + ATAN[step]
        check_range(x, CORDIC_WIDTH, "cordic x")
        check_range(y, CORDIC_WIDTH, "cordic y")
    return x, y


def gain(value):
    return (value * GAIN_CONSTANT) >> 14


def round_coefficient(value):
    if abs(value) >= (1 << 16) + 128:
        raise OverflowError(f"Jones part {value} needs saturation")
    return (value + 128) >> 8


class SolverState:
    def __init__(self):
        self.warm = RESET_NORMAL
        self.delta = 0
        self.turn = 0
        self.a = IDENTITY[0]
        self.b = IDENTITY[1]

    def copy(self):
        other = SolverState()
        other.warm = self.warm
        other.delta = self.delta
        other.turn = self.turn
        other.a = self.a
        other.b = self.b
        return other


def solve(moments, pilots, state):
    """One solve. Returns a dict; 'warm' is the new warm start or None."""
    c11, c22, c33, c12, c13, c23 = moments
    out = {"degenerate": False, "warm": None, "trace": {}}
    trace = out["trace"]

    # scaling
    total = c11 + c22 + c33
    if total == 0:
        out["degenerate"] = True
        return out
    exponent = max(0, total.bit_length() - 15)
    b11 = (c22 + c33) >> exponent
    b22 = (c11 + c33) >> exponent
    b33 = (c11 + c22) >> exponent
    b12 = (-c12) >> exponent
    b13 = (-c13) >> exponent
    b23 = (-c23) >> exponent
    matrix = ((b11, b12, b13), (b12, b22, b23), (b13, b23, b33))
    for row in matrix:
        for entry in row:
            check_range(entry, 16, "scaled matrix")
    trace["exponent"] = exponent
    trace["matrix"] = matrix

    # iterations
    vector = state.warm
    iterates = []
    for _ in range(8):
        product = tuple(sum(matrix[i][j] * vector[j] for j in range(3)) for i in range(3))
        for component in product:
            check_range(component, 32, "iteration product")
        vector = normalize(product)
        iterates.append(vector)
        if vector == (0, 0, 0):
            out["degenerate"] = True
            trace["iterates"] = iterates
            return out
    trace["iterates"] = iterates

    # sign
    p0, p1, p2, p3 = pilots
    u = normalize(tuple(p0[m] - p2[m] for m in range(3)))
    w = normalize(tuple(p1[m] - p3[m] for m in range(3)))
    cross = (u[1] * w[2] - u[2] * w[1], u[2] * w[0] - u[0] * w[2], u[0] * w[1] - u[1] * w[0])
    g = sum(vector[m] * cross[m] for m in range(3))
    normal = tuple(-component for component in vector) if g < 0 else vector
    out["warm"] = normal
    trace["u"] = u
    trace["w"] = w
    trace["g"] = g

    # turn
    turn = 1 if normal[0] < 0 else 0
    if turn:
        nt = (-normal[0], normal[1], -normal[2])
        ut = (-u[0], u[1], -u[2])
    else:
        nt = normal
        ut = u

    # normal angles
    psi, radius = cordic_vector(nt[1], nt[2])
    theta, _ = cordic_vector(gain(nt[0]), radius)
    trace["psi"] = psi
    trace["theta"] = theta

    # retarder angle
    if ut == (0, 0, 0):
        if turn != state.turn:
            out["degenerate"] = True
            return out
        delta = state.delta
    else:
        x1, y1 = cordic_rotate(ut[1], ut[2], wrap16(-psi))
        x2, y2 = cordic_rotate(gain(ut[0]), x1, wrap16(-theta))
        phi, _ = cordic_vector(y2, gain(y1))
        delta = wrap16(phi + psi)
        trace["phi"] = phi

    # Jones matrix
    half_cos, half_sin = cordic_rotate(UNIT_START, 0, theta >> 1)
    a_re, a_im = cordic_rotate(half_cos, 0, delta >> 1)
    b_re, b_im = cordic_rotate(half_sin, 0, wrap16((delta >> 1) - psi))
    qa = (round_coefficient(a_re), round_coefficient(a_im))
    qb = (round_coefficient(b_re), round_coefficient(b_im))
    if turn:
        a = (-qb[1], qb[0])
        b = (-qa[1], qa[0])
    else:
        a = qa
        b = qb

    # sign continuity
    dot = a[0] * state.a[0] + a[1] * state.a[1] + b[0] * state.b[0] + b[1] * state.b[1]
    if dot < 0:
        a = (-a[0], -a[1])
        b = (-b[0], -b[1])
    trace["dot"] = dot

    out.update(normal=normal, delta=delta, turn=turn, a=a, b=b)
    return out


def commit(state, result):
    """Apply a handed-off, non-degenerate result to the solver state."""
    state.delta = result["delta"]
    state.turn = result["turn"]
    state.a = result["a"]
    state.b = result["b"]


def field10(pair):
    return (pair[0] & 0x3FF) | ((pair[1] & 0x3FF) << 16)


def pair20(pair):
    return (pair[0] & 0x3FF) | ((pair[1] & 0x3FF) << 10)


def result_words(result):
    n1, n2, n3 = result["normal"]
    return (
        (n1 & 0xFFFF) | ((n2 & 0xFFFF) << 16),
        n3 & 0xFFFF,
        (result["delta"] & 0xFFFF) | (result["turn"] << 16),
        field10(result["a"]),
        field10(result["b"]),
    )


RESET_WORDS = result_words({"normal": RESET_NORMAL, "delta": 0, "turn": 0, "a": IDENTITY[0], "b": IDENTITY[1]})


# DEROTATOR

def derotate_lane(lane_bits, a, b):
    x_i, x_q, y_i, y_q = unpack_lane(lane_bits, 0)
    a_r, a_i = a
    b_r, b_i = b
    xo_i = a_r * x_i - a_i * x_q + b_r * y_i - b_i * y_q
    xo_q = a_r * x_q + a_i * x_i + b_r * y_q + b_i * y_i
    yo_i = -b_r * x_i - b_i * x_q + a_r * y_i + a_i * y_q
    yo_q = -b_r * x_q + b_i * x_i + a_r * y_q - a_i * y_i
    parts = [saturate((value + 128) >> 8, 8) for value in (xo_i, xo_q, yo_i, yo_q)]
    return pack_lane(*parts)


def derotate(word128, a, b):
    out = 0
    for lane in range(4):
        out |= derotate_lane((word128 >> (32 * lane)) & 0xFFFFFFFF, a, b) << (32 * lane)
    return out


# BLOCK

class Write:
    """A register write that reaches the core in cycle 'cycle'."""

    def __init__(self, cycle, address, data):
        self.cycle = cycle
        self.address = address
        self.data = data


def clamp_window(value):
    return max(4, min(64, value & 0x7F))


def run_block(samples, writes=(), estimator_lanes=2):
    """Run one segment from reset.

    samples: list of (valid, pilot, lane, category, data128), one per port cycle.
    writes: Write objects, each reaching the core at a phase 16..55 of a sub-block.
    Returns a dict with outputs, results, applied matrices and status figures.
    """
    # The block runs on after the stream ends, so the matrices of the last
    # output sub-blocks come from windows closed on idle cycles.
    cycles = len(samples)
    samples = list(samples) + [(0, 0, 0, 0, 0)] * ((BOUNDARY_OFFSET + 2) * SUB_BLOCK)
    sub_blocks = (cycles + SUB_BLOCK - 1) // SUB_BLOCK + BOUNDARY_OFFSET + 1
    writes = sorted(writes, key=lambda item: item.cycle)

    # register timeline
    control = {"window": 16, "freeze": 0, "override": 0}
    override_a = (256, 0)
    override_b = (0, 0)
    pending = (0, (256, 0), (0, 0))
    restarts = {}
    freeze_sets = []
    freeze_intervals = []
    pending_changes = []
    frozen_since = None
    window_at = []
    for item in writes:
        word = item.address & 0xFFFC
        if word == 0x0004:
            new_window = clamp_window(item.data)
            new_freeze = (item.data >> 8) & 1
            new_override = (item.data >> 9) & 1
            boundary = item.cycle // SUB_BLOCK + 1
            if new_window != control["window"]:
                restarts[boundary] = True
            if control["freeze"] and not new_freeze:
                restarts[boundary] = True
                freeze_intervals.append((frozen_since, item.cycle))
                frozen_since = None
            if new_freeze and not control["freeze"]:
                freeze_sets.append(item.cycle)
                frozen_since = item.cycle
            control = {"window": new_window, "freeze": new_freeze, "override": new_override}
            window_at.append((item.cycle, new_window))
            pending = (new_override, override_a, override_b)
            pending_changes.append((item.cycle, pending))
        elif word == 0x0008:
            override_a = (signed(item.data, 10), signed(item.data >> 16, 10))
        elif word == 0x000C:
            override_b = (signed(item.data, 10), signed(item.data >> 16, 10))
            pending = (control["override"], override_a, override_b)
            pending_changes.append((item.cycle, pending))
    if frozen_since is not None:
        freeze_intervals.append((frozen_since, None))

    def window_length_before(cycle):
        length = 16
        for when, value in window_at:
            if when < cycle:
                length = value
        return length

    def frozen_in(sub_block):
        start = sub_block * SUB_BLOCK
        end = start + SUB_BLOCK
        for begin, finish in freeze_intervals:
            release_block = finish // SUB_BLOCK + 1 if finish is not None else None
            if begin < end and (release_block is None or sub_block < release_block):
                return True
        return False

    # pilot acceptance and sub-block partials
    last_accepted = None
    ignored = 0
    moment_partials = []
    pilot_partials = []
    for k in range(sub_blocks):
        moments = [0] * 6
        pilot_sums = [[0, 0, 0] for _ in range(4)]
        for t in range(k * SUB_BLOCK, (k + 1) * SUB_BLOCK):
            valid, pilot, lane, category, data = samples[t]
            if not valid:
                continue
            for estimator_lane in range(estimator_lanes):
                terms = moment_terms(truncated(stokes(*unpack_lane(data, estimator_lane))))
                for i in range(6):
                    moments[i] += terms[i]
            if pilot:
                if last_accepted is None or t - last_accepted >= PILOT_SPACING:
                    last_accepted = t
                    vector = stokes(*unpack_lane(data, lane))
                    for m in range(3):
                        pilot_sums[category][m] += vector[m]
                else:
                    ignored += 1
        for value in moments:
            check_range(value, 27, "moment partial")
        for category in range(4):
            for value in pilot_sums[category]:
                check_range(value, 21, "pilot partial")
        moment_partials.append(moments)
        pilot_partials.append(pilot_sums)

    # window and solves
    state = SolverState()
    window = []
    length = 16
    results = {}
    solves_started = 0
    degenerate = 0
    fills = []
    record = []
    for k in range(sub_blocks):
        if k in restarts:
            window = []
            length = window_length_before(k * SUB_BLOCK)
        if frozen_in(k):
            window = []
            fills.append(0)
            continue
        window.append(k)
        if len(window) > length:
            window.pop(0)
        fills.append(len(window))
        if len(window) < 4:
            continue
        close = k * SUB_BLOCK + SUB_BLOCK - 1
        boundary = close + MATRIX_LATENCY
        cancel = [c for c in freeze_sets if close < c < boundary]
        warm_cancel = [c for c in freeze_sets if close < c <= close + WARM_START_DELAY]
        sums = [sum(moment_partials[j][i] for j in window) for i in range(6)]
        pilots = [[sum(pilot_partials[j][c][m] for j in window) for m in range(3)] for c in range(4)]
        for value in sums:
            check_range(value, 33, "moment window sum")
        for category in range(4):
            for value in pilots[category]:
                check_range(value, 27, "pilot window sum")
        solves_started += 1
        result = solve(sums, pilots, state)
        if result["warm"] is not None and not warm_cancel:
            state.warm = result["warm"]
        entry = {"k": k, "result": result, "cancelled": bool(cancel), "sums": sums, "pilots": pilots}
        record.append(entry)
        if cancel:
            continue
        if result["degenerate"]:
            degenerate += 1
            continue
        commit(state, result)
        results[k] = result

    # matrix in use per output sub-block
    applied = {}
    solver_current = IDENTITY
    use = (0, (256, 0), (0, 0))
    first_boundary = -((DEROTATOR_LATENCY) // SUB_BLOCK)
    for j in range(first_boundary, sub_blocks):
        when = j * SUB_BLOCK + DEROTATOR_LATENCY
        k = j + BOUNDARY_OFFSET
        if k in results:
            solver_current = (results[k]["a"], results[k]["b"])
        for change_cycle, change in pending_changes:
            if change_cycle < when:
                use = change
        if j >= 0:
            applied[j] = (use[1], use[2]) if use[0] else solver_current

    outputs = []
    for t in range(cycles):
        valid, pilot, lane, category, data = samples[t]
        if valid:
            a, b = applied[t // SUB_BLOCK]
            outputs.append((1, derotate(data, a, b)))
        else:
            outputs.append((0, 0))

    return {
        "outputs": outputs,
        "results": results,
        "record": record,
        "applied": applied,
        "solves_started": solves_started,
        "degenerate": degenerate,
        "ignored": ignored,
        "fills": fills,
    }


# SOLVER VECTORS FOR UNIT BENCHES

def random_solver_inputs(rng):
    kind = rng.random()
    if kind < 0.05:
        return [0] * 6, [[0, 0, 0] for _ in range(4)]
    normal = [rng.gauss(0, 1) for _ in range(3)]
    size = sum(v * v for v in normal) ** 0.5 or 1.0
    normal = [v / size for v in normal]
    scale = rng.choice([2 ** 10, 2 ** 18, 2 ** 24, 2 ** 28])
    spread = rng.uniform(0.0, 0.6)
    moments = []
    outer = [[normal[i] * normal[j] for j in range(3)] for i in range(3)]
    for i, j in ((0, 0), (1, 1), (2, 2), (0, 1), (0, 2), (1, 2)):
        identity = 1.0 if i == j else 0.0
        value = scale * (identity - (1 - spread) * outer[i][j]) + rng.gauss(0, scale * 0.01)
        if i == j:
            value = abs(value)
        moments.append(int(value))
    pilots = []
    pilot_scale = rng.choice([0, 2 ** 12, 2 ** 20, 2 ** 25])
    for category in range(4):
        if rng.random() < 0.1:
            pilots.append([0, 0, 0])
        else:
            pilots.append([int(rng.uniform(-1, 1) * pilot_scale) for _ in range(3)])
    return moments, pilots


def solver_vectors(count, seed, stream):
    """Write 'count' solves as hex lines; state carries from line to line."""
    rng = random.Random(seed)
    state = SolverState()
    for _ in range(count):
        moments, pilots = random_solver_inputs(rng)
        before = state.copy()
        result = solve(moments, pilots, state)
        if result["warm"] is not None:
            state.warm = result["warm"]
        if not result["degenerate"]:
            commit(state, result)
        words = [f"{m & ((1 << 33) - 1):09x}" for m in moments]
        words += [f"{p & ((1 << 27) - 1):07x}" for category in pilots for p in category]
        words += [f"{v & 0xFFFF:04x}" for v in before.warm]
        words.append(f"{1 if result['degenerate'] else 0:x}")
        new_warm = result["warm"] if result["warm"] is not None else before.warm
        words += [f"{v & 0xFFFF:04x}" for v in new_warm]
        if result["degenerate"]:
            words += ["0000", "0", "00000", "00000"]
        else:
            words.append(f"{result['delta'] & 0xFFFF:04x}")
            words.append(f"{result['turn']:x}")
            words.append(f"{pair20(result['a']):05x}")
            words.append(f"{pair20(result['b']):05x}")
        stream.write(" ".join(words) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)
    vectors = sub.add_parser("solver-vectors", help="random solver vectors for a unit bench")
    vectors.add_argument("--count", type=int, default=2000)
    vectors.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    if args.command == "solver-vectors":
        solver_vectors(args.count, args.seed, sys.stdout)


if __name__ == "__main__":
    main()
