# ============================================================================
# test_model.py : checks of the nlsolver reference model
# ============================================================================

import bisect
import itertools
import random
import sys
from fractions import Fraction
from pathlib import Path

import numpy as np
import pytest

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))

import gen_cases  # noqa: E402
from nlsolver_model import (  # noqa: E402
    CTRL, EMASK, SEEDS, STATUS, Nlsolver, Table, mulp, recip, search,
    segment_register, solve_group, thevenin_register, voltage_register,
    z_matrix)

LSB16 = 2.0 ** -16
LSB20 = 2.0 ** -20


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

def fixed_matrix(z):
    q = gen_cases.q16
    return z_matrix(q(z[0][0]), q(z[1][1]), q(z[2][2]), q(z[0][1]), q(z[0][2]), q(z[1][2]))


def float_table(table, count):
    return (np.array(table.current[:count]) * LSB20,
            np.array(table.slope[:count]) * LSB16,
            np.array(table.voltage[:count]) * 2.0 ** -24)


def pwl_voltage(curve, i):
    current, slope, voltage = curve
    k = max(bisect.bisect_right(list(current), i) - 1, 0)
    return voltage[k] + slope[k] * (i - current[k])


def exact_solution(v, z, curves, mask):
    """Piecewise-linear solution of v - Z i = v(i) by enumerating segments."""
    elements = [e for e in range(3) if (mask >> e) & 1]
    ranges = [range(len(curves[e][0])) for e in elements]
    zf = np.array(z, dtype=float)[np.ix_(elements, elements)] * LSB16
    vf = np.array([v[e] for e in elements]) * LSB20
    found = []
    for combo in itertools.product(*ranges):
        slope = np.array([curves[e][1][k] for e, k in zip(elements, combo)])
        start = np.array([curves[e][0][k] for e, k in zip(elements, combo)])
        level = np.array([curves[e][2][k] for e, k in zip(elements, combo)])
        a = zf + np.diag(slope)
        i = np.linalg.solve(a, vf - level + slope * start)
        inside = True
        for m, (e, k) in enumerate(zip(elements, combo)):
            current = curves[e][0]
            low = -np.inf if k == 0 else current[k]
            high = np.inf if k == len(current) - 1 else current[k + 1]
            inside = inside and low <= i[m] < high
        if inside:
            found.append((i, a))
    assert len(found) == 1
    full = np.zeros(3)
    full[elements] = found[0][0]
    return full, found[0][1], elements


def realistic_group(rng):
    kinds = [
        lambda: gen_cases.arrester(rng.randrange(8, 25), alpha=rng.uniform(18, 30)),
        lambda: gen_cases.reactor(rng.randrange(8, 17),
                                  (rng.uniform(10, 25), rng.uniform(0.2, 0.6)),
                                  (rng.uniform(0.04, 0.1),)),
        lambda: gen_cases.reactor(5, (15.0, 2.0, 0.3), (0.05, 0.3)),
    ]
    curves = [rng.choice(kinds)() for _ in range(3)]
    network = gen_cases.Network(rng).fit(rng, 0.3, 20.0)
    return fixed_matrix(network.impedance()), curves


# ----------------------------------------------------------------------------
# Reciprocal
# ----------------------------------------------------------------------------

def test_seed_table_matches_rounded_reciprocal():
    for j, seed in enumerate(SEEDS):
        c = 129 + 2 * j
        exact = Fraction(1 << 18, c)
        assert seed == int(exact + Fraction(1, 2))


def test_reciprocal_error_over_every_mantissa():
    m = np.arange(1 << 23, 1 << 24, dtype=np.int64)
    y = np.array(SEEDS, dtype=np.int64)[(m >> 17) & 63] << 12
    for _ in range(2):
        y = (y * ((1 << 23) - ((m * y) >> 24))) >> 22
    q = np.minimum(y, (1 << 23) - 1)
    error = q - 2.0 ** 46 / m
    assert error.min() > -1.02
    assert error.max() < 1.97

    # scalar function against the vector form, every seed interval and its ends
    for j in range(64):
        for offset in (0, 1, 1 << 16, (1 << 17) - 1):
            mantissa = (1 << 23) + (j << 17) + offset
            for s in (1, 7, 12):
                d = mantissa >> s
                if d == 0:
                    continue
                value, shift = recip(d)
                exact = 2.0 ** 46 / (d << shift)
                assert abs(value - exact) < 2.0
                assert (d << shift) >> 23 == 1


@pytest.mark.parametrize("d", [1, 2, 3, 0x40, 0x41, 0xFFFF, 0x10000, 0x10001,
                               0x400000, 0x7FFFFE, 0x7FFFFF])
def test_reciprocal_edge_values(d):
    value, shift = recip(d)
    exact = 2.0 ** 46 / (d << shift)
    assert 1 <= shift <= 23
    assert value <= (1 << 23) - 1
    assert abs(value - exact) < 2.0


def test_mulp_divides_within_one_lsb():
    rng = random.Random(7)
    for _ in range(20000):
        d = rng.randrange(0x41, 1 << 23)
        x = rng.randrange(-(1 << 23), 1 << 23)
        exact = x * 2.0 ** 20 / d
        if abs(exact) >= (1 << 23) - 2:
            continue
        assert abs(mulp(x, recip(d)) - exact) <= 0.5 + abs(exact) * 2.0 ** -21


# ----------------------------------------------------------------------------
# Segment search
# ----------------------------------------------------------------------------

def test_search_matches_bisection():
    rng = random.Random(11)
    for count in list(range(0, 65)) + [100, 127]:
        size = max(count, 1)
        points = sorted(rng.sample(range(-(1 << 23), 1 << 23), 64))
        for i in [points[0] - 1, points[-1] + 1] + points[:size] + \
                [rng.randrange(-(1 << 23), 1 << 23) for _ in range(40)]:
            expected = max(bisect.bisect_right(points[:min(size, 64)], i) - 1, 0)
            assert search(points, count, i) == expected


# ----------------------------------------------------------------------------
# Convergence to the piecewise-linear solution
# ----------------------------------------------------------------------------

def test_newton_converges_to_pwl_solution():
    rng = random.Random(3)
    converged = 0
    trials = 100
    iterations = set()
    for _ in range(trials):
        z, tables = realistic_group(rng)
        mask = rng.choice([7, 7, 7, 3, 5, 6, 1])
        v = [gen_cases.q20(rng.uniform(-1.6, 1.6)) for _ in range(3)]
        held = [0, 0, 0]
        steps = []
        for _ in range(4):
            result = solve_group(v, z, [t for t, _ in tables], [n for _, n in tables],
                                 mask, held, 0x10, 0x7FFFFF, 0x40, 3)
            steps.append(result)
            held = result.held
            if not result.nconv:
                break
        if result.nconv:
            continue
        converged += 1

        curves = [float_table(t, n) for t, n in tables]
        exact, a, elements = exact_solution(v, z, curves, mask)
        current = np.array(result.currents) * LSB20
        for e in range(3):
            if e not in elements:
                assert result.currents[e] == 0
        # voltage error: residual rounding plus one LSB of current through A
        zf = np.array(z, dtype=float) * LSB16
        for m, e in enumerate(elements):
            coupling = sum(zf[e][f] * current[f] for f in elements)
            error = v[e] * LSB20 - coupling - pwl_voltage(curves[e], current[e])
            assert abs(error) <= LSB16 + np.abs(a[m]).sum() * LSB20

        # current error: a few LSBs, more where A is small
        smallest = np.linalg.eigvalsh(a).min()
        assert np.abs(current - exact).max() <= max(4.0, 2.0 + 8.0 / smallest) * LSB20
        iterations.add(sum(step.iterations for step in steps))
    assert converged >= 0.8 * trials
    assert max(iterations) >= 3


# ----------------------------------------------------------------------------
# Element mask
# ----------------------------------------------------------------------------

def test_masked_element_leaves_no_coupling():
    z = fixed_matrix([[1.0, 0.6, 0.0], [0.6, 0.5, 0.0], [0.0, 0.0, 1.0]])
    flat, count = gen_cases.linear_table([(-8.0, 0.0, 0.25)])
    unused = Table([0], [0], [0])
    v = [gen_cases.q20(1.3), gen_cases.q20(0.75), 0]
    result = solve_group(v, z, [unused, flat, unused], [1, count, 1], 0b010,
                         [0, 0, 0], 0x10, 0x7FFFFF, 0x40, 3)

    # (0.75 - 0.25) / 0.5 after the first update, then a zero step
    first = result.trace[0]
    assert first.a[0] == [1 << 16, 0, 0]
    assert first.a[1][0] == 0 and first.a[0][1] == 0
    assert abs(first.currents[1] - (1 << 20)) <= 2
    assert result.iterations == 2 and not result.nconv
    assert result.currents[0] == 0 and result.currents[2] == 0
    assert result.trace[1].delta <= 0x10

    # identical to the same element with no coupling
    alone = fixed_matrix([[1.0, 0.0, 0.0], [0.0, 0.5, 0.0], [0.0, 0.0, 1.0]])
    reference = solve_group(v, alone, [unused, flat, unused], [1, count, 1], 0b010,
                            [0, 0, 0], 0x10, 0x7FFFFF, 0x40, 3)
    assert reference.currents == result.currents


def test_empty_group_is_converged_with_zero_current():
    unused = Table([0], [0], [0])
    z = z_matrix(1, 1, 1, 0, 0, 0)
    result = solve_group([5, 6, 7], z, [unused] * 3, [1, 1, 1], 0, [9, 9, 9],
                         0x10, 0x7FFFFF, 0x40, 0)
    assert result.currents == [0, 0, 0] and not result.nconv
    assert result.iterations == 0


# ----------------------------------------------------------------------------
# Iteration control
# ----------------------------------------------------------------------------

def single(table, count, z11, v, held, iterlim=3, tol=0x10, pivmin=0x40, clamp=0x7FFFFF):
    unused = Table([0], [0], [0])
    z = fixed_matrix([[z11, 0.0, 0.0], [0.0, 1.0, 0.0], [0.0, 0.0, 1.0]])
    return solve_group([gen_cases.q20(v), 0, 0], z, [table, unused, unused],
                       [count, 1, 1], 0b001, held, tol, clamp, pivmin, iterlim)


def test_pivot_failure_keeps_currents_and_clears_held():
    table, count = gen_cases.linear_table([(-1.0, 1.0, -1.0), (0.5, -0.5, 0.5),
                                           (1.0, 1.0, 0.25)])
    failed = single(table, count, 0.2, 0.72, [0, 0, 0])
    assert failed.pivfail and failed.nconv and failed.iterations == 2
    assert failed.currents == failed.trace[1].start
    assert abs(failed.currents[0] - gen_cases.q20(0.6)) <= 4
    assert failed.held == [0, 0, 0]

    # next step from zero: stays in segment 0 and converges
    following = single(table, count, 0.2, 0.3, failed.held)
    assert following.trace[0].start == [0, 0, 0]
    assert not following.nconv and not following.pivfail
    assert abs(following.currents[0] - gen_cases.q20(0.25)) <= 4

    # from the injected current instead it would fail again
    stale = single(table, count, 0.2, 0.3, failed.currents)
    assert stale.pivfail


def test_pivot_failure_in_block_restarts_next_step_from_zero():
    case = gen_cases.case_limits(4)
    failing = [n for n, r in enumerate(case.log) if r.groups[1].pivfail]
    assert failing
    for n in failing:
        nxt = case.log[n + 1].groups[1]
        assert nxt.trace == [] or nxt.trace[0].start == [0, 0, 0]
        if nxt.trace == []:
            assert nxt.currents == [0, 0, 0]


def test_iteration_limit_zero_injects_held_currents():
    table, count = gen_cases.linear_table([(-8.0, 1.0, -8.0)])
    held = [gen_cases.q20(0.3), 0, 0]
    result = single(table, count, 0.5, 1.0, held, iterlim=0)
    assert result.currents == held and result.held == held
    assert result.nconv and result.iterations == 0


def test_tolerance_zero_needs_exact_zero_step():
    table, count = gen_cases.linear_table([(-8.0, 1.0, -8.0)])
    exact = single(table, count, 0.5, 0.75, [0, 0, 0], tol=0)
    assert exact.trace[-1].delta == 0 and not exact.nconv
    loose = single(table, count, 0.3, 0.7, [0, 0, 0], tol=0)
    assert all(step.delta > 0 for step in loose.trace) == loose.nconv


def test_clamp_limits_currents():
    table, count = gen_cases.linear_table([(-8.0, 0.5, -4.0)])
    result = single(table, count, 0.5, 6.0, [0, 0, 0], clamp=0x100000)
    assert result.currents[0] == 0x100000 and result.nconv
    result = single(table, count, 0.5, -6.0, [0, 0, 0], clamp=0x100000)
    assert result.currents[0] == -0x100000 and result.nconv


# ----------------------------------------------------------------------------
# Register map and bank swap
# ----------------------------------------------------------------------------

def loaded_block():
    """Bank 1 active with Z11 = 1.0, bank 0 loaded with Z11 = 2.0."""
    block = Nlsolver(4)
    for position, z11 in enumerate((1.0, 2.0)):
        for lane in range(4):
            for word in range(3):
                for half in range(2):
                    value = gen_cases.q16(z11) if (word, half) == (0, 0) else 0
                    block.write(thevenin_register(0, lane, word, half), value)
        if position == 0:
            block.write(CTRL, 0x32)
    for lane in range(4):
        block.write(segment_register(lane, 0, 0, 0), gen_cases.q20(-8.0) & 0xFFFFFF)
        block.write(segment_register(lane, 0, 0, 1), 0)
        block.write(voltage_register(lane, 0, 0), 0)
        block.write(0x0040 + 4 * lane, 0x010101)
    block.write(EMASK, 0o1111)
    block.write(CTRL, 0x31)
    return block


def run_step(block, volts=1.0, during=()):
    data = 0
    for lane in range(4):
        data |= gen_cases.q20(volts) << (24 * lane)
    block.beat_in(1, 0, data)
    block.beat_in(0, 0, 0)
    block.beat_in(0, 0, 0)
    answers = [block.write(a, d) if kind == "write" else block.read(a)
               for kind, a, d in during]
    return block.end_step(), answers


def test_swap_takes_effect_at_once_when_idle():
    block = Nlsolver(4)
    block.write(CTRL, 0x32)
    assert block.read(STATUS)[0] & 3 == 1
    block.write(CTRL, 0x33)
    assert block.read(STATUS)[0] & 3 == 0


def test_swap_during_step_waits_and_later_writes_reach_new_load_bank():
    block = loaded_block()
    assert block.active == 1
    before, answers = run_step(block, during=[
        ("write", CTRL, 0x33),
        ("read", STATUS, 0),
        ("write", CTRL, 0x33),
        ("write", thevenin_register(0, 0, 0, 0), gen_cases.q16(4.0)),
        ("read", STATUS, 0)])

    # the running step used bank 1 (Z11 = 1.0), one swap for two requests
    assert abs(before.groups[0].currents[0] - gen_cases.q20(1.0)) <= 2
    assert answers[1][0] & 7 == 0b111
    assert answers[4]["value"][0] & 7 == 0b000
    assert block.active == 0

    # the write waited for the swap, so bank 1 (the new load bank) holds it
    assert block.banks[1][0][0] == gen_cases.q16(4.0)
    assert block.banks[0][0][0] == gen_cases.q16(2.0)
    after, _ = run_step(block)
    assert abs(after.groups[0].currents[0] - gen_cases.q20(0.5)) <= 2
    block.write(CTRL, 0x33)
    swapped, _ = run_step(block)
    assert abs(swapped.groups[0].currents[0] - gen_cases.q20(0.25)) <= 2


def test_swap_with_enable_cleared_still_waits_for_step_end():
    block = loaded_block()
    _, answers = run_step(block, during=[("write", CTRL, 0x32), ("read", STATUS, 0)])
    assert answers[1][0] & 7 == 0b111
    assert block.active == 0 and block.enable == 0
    with pytest.raises(Exception):
        run_step(block)


def test_table_writes_during_step_land_after_it():
    block = loaded_block()
    result, answers = run_step(block, during=[
        ("write", segment_register(0, 0, 0, 1), gen_cases.q16(1.0)),
        ("write", voltage_register(0, 0, 0), gen_cases.q24(-8.0) & 0xFFFFFFFF),
        ("read", segment_register(0, 0, 0, 1), 0)])
    assert abs(result.groups[0].currents[0] - gen_cases.q20(1.0)) <= 2
    assert answers[2]["value"][0] == gen_cases.q16(1.0)
    after, _ = run_step(block)
    assert abs(after.groups[0].currents[0] - gen_cases.q20(0.5)) <= 2


def test_register_reset_values_and_sign_extension():
    block = Nlsolver(4)
    expected = {0x0000: 0x4E4C0A04, CTRL: 0x30, 0x0014: 0x10, 0x0018: 0x7FFFFF,
                0x001C: 0x40, STATUS: 0, EMASK: 0, 0x0040: 0x00404040}
    for address, value in expected.items():
        assert block.read(address)[0] == value
    block.write(segment_register(2, 1, 5, 0), 0x800001)
    assert block.read(segment_register(2, 1, 5, 0))[0] == 0xFF800001
    block.write(CTRL, 0x1FF)
    assert block.read(CTRL)[0] == 0x31
    three = Nlsolver(3)
    three.write(0x004C, 0x010101)
    assert three.read(0x004C)[0] == 0
    assert three.read(segment_register(3, 0, 0, 0))[0] == 0
    assert three.read(0x0000)[0] & 0xFF == 3


# ----------------------------------------------------------------------------
# Committed vectors
# ----------------------------------------------------------------------------

def test_committed_vectors_are_current():
    committed = HERE.parent / "tests" / "cases"
    for name, build in gen_cases.CASES.items():
        assert (committed / f"{name}.hex").read_text() == build(gen_cases.package_lanes()).render()
