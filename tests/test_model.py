"""Checks of the reference model against floating-point references and the channel."""

import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "model"))

import gen_cases  # noqa: E402
import pdm_model as model  # noqa: E402


def binary_angle(radians):
    return model.wrap16(round(radians * 32768 / math.pi))


def angle_error(first, second):
    return abs(model.wrap16(first - second))


def stokes_of(x, y):
    return (abs(x) ** 2 - abs(y) ** 2, 2 * (x * y.conjugate()).real, 2 * (x.conjugate() * y).imag)


def angle_between(first, second):
    dot = sum(a * b for a, b in zip(first, second))
    size = math.sqrt(sum(a * a for a in first) * sum(b * b for b in second))
    if size == 0:
        return None
    return math.degrees(math.acos(max(-1.0, min(1.0, dot / size))))


def recovery_error(channel, seed, cycles=3200):
    """Median angle between transmitted and derotated Stokes vectors after the first windows."""
    rng = random.Random(seed)
    samples, sent = gen_cases.make_stream(cycles, channel, rng)
    run = model.run_block(samples)
    errors = []
    for t in range(1200, cycles):
        valid, data = run["outputs"][t]
        if not valid:
            continue
        for lane in range(4):
            received = model.stokes(*model.unpack_lane(data, lane))
            error = angle_between(received, stokes_of(*sent[t][lane]))
            if error is not None:
                errors.append(error)
    errors.sort()
    return errors[len(errors) // 2], run


# CORDIC

def test_vector_mode_angle_and_magnitude():
    rng = random.Random(7)
    for _ in range(2000):
        x = rng.randint(-20000, 20000)
        y = rng.randint(-20000, 20000)
        if abs(x) + abs(y) < 200:
            continue
        angle, magnitude = model.cordic_vector(x, y)
        assert angle_error(angle, binary_angle(math.atan2(y, x))) <= 24
        expected = 1.6467602540312922 * math.hypot(x, y)
        assert abs(magnitude - expected) <= 0.002 * expected + 16


def test_rotate_mode():
    rng = random.Random(8)
    for _ in range(2000):
        x = rng.randint(-20000, 20000)
        y = rng.randint(-20000, 20000)
        z = rng.randint(-32768, 32767)
        rx, ry = model.cordic_rotate(x, y, z)
        turned = complex(x, y) * cmath.exp(1j * z * math.pi / 32768) * 1.6467602540312922
        assert abs(complex(rx, ry) - turned) <= 0.002 * abs(turned) + 16


def test_constants_follow_from_the_gain():
    gain = 1.0
    for step in range(model.CORDIC_STEPS):
        gain *= math.sqrt(1 + 2 ** (-2 * step))
    assert model.GAIN_CONSTANT == round(gain * 2 ** 14)
    assert model.UNIT_START == round(2 ** 16 / gain ** 2)
    assert model.ATAN == [round(math.atan(2 ** -i) * 32768 / math.pi) for i in range(model.CORDIC_STEPS)]


# SOLVER

def test_zero_moments_are_degenerate():
    state = model.SolverState()
    result = model.solve([0] * 6, [[0, 0, 0]] * 4, state)
    assert result["degenerate"]
    assert result["warm"] is None


def test_normal_near_minus_s1_gives_a_unitary_matrix():
    """Review case: a normal within a few LSB of -[1, 0, 0] must not give a = b = 0."""
    for n2, n3 in ((0, 0), (3, -2), (-5, 1)):
        normal = (-1.0, n2 / 8192.0, n3 / 8192.0)
        scale = 1 << 24
        outer = [[normal[i] * normal[j] for j in range(3)] for i in range(3)]
        moments = []
        for i, j in ((0, 0), (1, 1), (2, 2), (0, 1), (0, 2), (1, 2)):
            moments.append(int(scale * ((1.0 if i == j else 0.0) - 0.9 * outer[i][j])))
        state = model.SolverState()
        state.warm = (-8192, n2, n3)
        pilots = [[0, 4000, 0], [0, 0, 4000], [0, -4000, 0], [0, 0, -4000]]
        result = model.solve(moments, pilots, state)
        assert not result["degenerate"]
        a, b = result["a"], result["b"]
        power = a[0] ** 2 + a[1] ** 2 + b[0] ** 2 + b[1] ** 2
        assert abs(power - 65536) < 2000


def test_missing_retarder_pilots_with_a_turn_change_keep_the_matrix():
    state = model.SolverState()
    state.turn = 0
    moments = [1 << 18, 1 << 20, 1 << 20, 0, 0, 0]
    state.warm = (-8192, 0, 0)
    pilots = [[0, 0, 0], [0, 0, 4000], [0, 0, 0], [0, 0, -4000]]
    result = model.solve(moments, pilots, state)
    assert result["degenerate"]
    assert result["warm"] is not None


# CHANNEL

def test_identity_channel_keeps_the_samples():
    channel = gen_cases.Channel(((1 + 0j, 0j), (0j, 1 + 0j)), (0.0, 1.0, 0.0), 0.0)
    error, run = recovery_error(channel, 1)
    assert error < 9.0
    last = run["results"][max(run["results"])]
    assert last["a"][0] > 240 and last["turn"] == 0


def test_swap_channel_recovers_the_transmitted_symbols():
    """Review case: with n1 < 0 the turn must not leave S2 and S3 negated."""
    swap = ((0j, 1 + 0j), (1 + 0j, 0j))
    start = gen_cases.multiply(((1j, 0j), (0j, 1j)), swap)
    channel = gen_cases.Channel(start, (0.0, 0.3, 1.0), 1.0e-5)
    error, run = recovery_error(channel, 2)
    assert error < 9.0
    assert all(result["turn"] == 1 for result in run["results"].values())


def test_rotating_channel_is_tracked():
    rng = random.Random(3)
    error, _ = recovery_error(gen_cases.moving_channel(rng, 4.0e-5), 3)
    assert error < 9.0


def test_sign_test_channel_needs_the_middle_cross_term():
    """The third reset_core segment: u3 w1 replaced by -u2 w1 in u x w must flip every sign test."""
    error, run = recovery_error(gen_cases.sign_test_channel(), 9, cycles=1600)
    assert error < 9.0
    assert len(run["results"]) == len(run["record"]) and run["record"]
    for entry in run["record"]:
        trace = entry["result"]["trace"]
        v, u, w = trace["iterates"][-1], trace["u"], trace["w"]
        assert trace["g"] > 0
        assert trace["g"] - v[1] * w[0] * (u[1] + u[2]) < 0

def test_retarder_wrap_keeps_the_output_phase():
    """Review case: the matrix sign must not flip when the retarder passes 180 degrees."""
    start = gen_cases.pauli_rotation(gen_cases.unit((0.2, 1.0, 0.4)), 0.9)
    channel = gen_cases.Channel(start, (1.0, 0.0, 0.0), 0.0, retarder_rate=3.0e-4)
    error, run = recovery_error(channel, 4, cycles=3600)
    assert error < 9.0
    deltas = [run["results"][k]["delta"] for k in sorted(run["results"])]
    assert any(d > 24000 for d in deltas) and any(d < -24000 for d in deltas)
    keys = sorted(run["results"])
    for previous, current in zip(keys, keys[1:]):
        a0, b0 = run["results"][previous]["a"], run["results"][previous]["b"]
        a1, b1 = run["results"][current]["a"], run["results"][current]["b"]
        assert a1[0] * a0[0] + a1[1] * a0[1] + b1[0] * b0[0] + b1[1] * b0[1] > 0


# BLOCK

def test_freeze_holds_and_restarts():
    rng = random.Random(5)
    samples, _ = gen_cases.make_stream(2600, gen_cases.moving_channel(rng, 1.0e-4), rng)
    writes = [model.Write(10 * 64 + 30, 0x0004, 0x110), model.Write(20 * 64 + 30, 0x0004, 0x010)]
    run = model.run_block(samples, writes)
    frozen = [k for k in run["results"] if 10 <= k < 24]
    assert frozen == [], frozen
    assert 24 in run["results"]
    assert run["applied"][3] == run["applied"][15]


def test_override_pair_is_taken_whole():
    rng = random.Random(6)
    samples, _ = gen_cases.make_stream(2000, gen_cases.moving_channel(rng), rng)
    writes = [
        model.Write(12 * 64 + 50, 0x0008, 0x100),
        model.Write(13 * 64 + 20, 0x000C, 0x0),
        model.Write(13 * 64 + 25, 0x0004, 0x210),
        model.Write(13 * 64 + 59, 0x0008, 0x00000050),
    ]
    run = model.run_block(samples, writes)
    boundary_block = (13 * 64 + 25 - model.DEROTATOR_LATENCY) // 64 + 1
    assert run["applied"][boundary_block] == ((256, 0), (0, 0))


def test_generated_cases_are_current(tmp_path):
    for case in gen_cases.CASES:
        case(str(tmp_path), random.Random(1000 + gen_cases.CASES.index(case)))
    committed = os.path.join(os.path.dirname(__file__), "cases")
    for name in os.listdir(tmp_path):
        for file_name in ("stim.hex", "expect.hex", "events.hex", "solves.hex"):
            with open(os.path.join(tmp_path, name, file_name)) as fresh:
                with open(os.path.join(committed, name, file_name)) as kept:
                    assert fresh.read() == kept.read(), f"{name}/{file_name} is stale"
