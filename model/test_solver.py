"""Solver model tests"""

import pathlib

import numpy as np
import pytest

import gen_solver_cases as gen
import solver

# Largest distance from the double-precision solution, in LSB of Q2.12
BOUND_LSB = 0.75
SEEDS = 100


def reference(upper, rhs, loading):
    """Double-precision solution of the loaded system, in LSB of Q2.12."""
    matrix = np.zeros((solver.SIZE, solver.SIZE), complex)
    for i in range(solver.SIZE):
        for j in range(i, solver.SIZE):
            re, im = upper[solver.entry_index(i, j)]
            matrix[i, j] = re + 1j * im
            matrix[j, i] = re - 1j * im
    for i in range(solver.SIZE):
        matrix[i, i] = matrix[i, i].real * (1 + loading / 65536)
    vector = np.array([re + 1j * im for re, im in rhs])
    return np.linalg.solve(matrix, vector) * 4096


def distance(coefs, expected):
    got = np.array([re + 1j * im for re, im in coefs])
    return np.maximum(np.abs(got.real - expected.real), np.abs(got.imag - expected.imag))


def solve_case(case):
    return solver.solve(case["upper"], case["rhs"], case["loading"], case["floor"], *case["tap0"])


@pytest.mark.parametrize("loading", [0, 0x0010])
@pytest.mark.parametrize("rms", [0.25, 0.1, 0.05])
def test_matches_double_precision(rms, loading):
    worst = np.zeros(solver.SIZE)
    for seed in range(SEEDS):
        case = gen.update_case("accuracy", gen.gaussian(rms, 1000 + seed), loading=loading, tap0=(0, 0xFFFF))
        code, _, coefs = solve_case(case)
        assert code == solver.OK, (rms, loading, seed, code)
        worst = np.maximum(worst, distance(coefs, reference(case["upper"], case["rhs"], loading)))
    print(f"rms {rms} loading {loading:#06x}: order 1 {worst[:4].max():.3f} LSB, order 3 {worst[4:].max():.3f} LSB")
    assert worst.max() <= BOUND_LSB


def test_smoothed_drive_matches_double_precision():
    for seed in range(20):
        case = gen.update_case("smoothed", gen.gaussian(0.1, 2000 + seed, smooth=True), tap0=(0, 0xFFFF))
        code, _, coefs = solve_case(case)
        assert code == solver.OK
        assert distance(coefs, reference(case["upper"], case["rhs"], case["loading"])).max() <= BOUND_LSB


def test_full_scale_drive():
    rng = np.random.default_rng(3000)
    square = (rng.integers(-32768, 32768, gen.SAMPLES) + 1j * rng.integers(-32768, 32768, gen.SAMPLES)) / 32768
    for loading in [0, gen.LOADING_STRONG]:
        case = gen.update_case("full scale", square, loading=loading)
        code, _, coefs = solve_case(case)
        assert code == solver.OK
        assert distance(coefs, reference(case["upper"], case["rhs"], loading)).max() <= BOUND_LSB


def test_reset_loading_overflows_at_low_level():
    # The loaded solution itself lies outside Q2.12, so overflow is the right outcome
    case = gen.update_case("low level", gen.gaussian(0.05, 8), loading=gen.LOADING_STRONG)
    assert np.abs(reference(case["upper"], case["rhs"], case["loading"])).max() > 8192
    assert solve_case(case)[:2] == (solver.OVERFLOW, 0)


def test_zero_feedback_fails_on_energy():
    upper, rhs = gen.pairs_from(gen.gaussian(0.25, 15), lambda drive: 0 * drive)
    code, detail, coefs = solver.solve(upper, rhs, gen.LOADING_STRONG, gen.ENERGY_FLOOR_RESET, gen.TAP0_MIN_RESET, gen.TAP0_MAX_RESET)
    assert (code, detail, coefs) == (solver.ENERGY, 0, None)


def test_zero_feedback_without_floor_fails_on_pivot():
    upper, rhs = gen.pairs_from(gen.gaussian(0.25, 15), lambda drive: 0 * drive)
    assert solver.solve(upper, rhs, gen.LOADING_STRONG, 0, 0, 0xFFFF)[:2] == (solver.PIVOT, 0)


def test_feedback_of_another_probe_fails_on_tap0():
    other = gen.amplifier(gen.gaussian(0.25, 16))
    upper, rhs = gen.pairs_from(gen.gaussian(0.25, 17), lambda drive: other)
    code, detail, _ = solver.solve(upper, rhs, gen.LOADING_STRONG, gen.ENERGY_FLOOR_RESET, gen.TAP0_MIN_RESET, gen.TAP0_MAX_RESET)
    assert code == solver.TAP0
    assert detail < gen.TAP0_MIN_RESET


@pytest.mark.parametrize("drive", ["constant", "tone"])
def test_dependent_columns_never_give_coefficients(drive):
    samples = np.arange(gen.SAMPLES)
    x = np.full(gen.SAMPLES, 0.3 + 0.1j) if drive == "constant" else 0.3 * np.exp(2j * np.pi * 0.1 * samples)
    case = gen.update_case(drive, x, loading=0, memory=0.0)
    assert solve_case(case)[0] == solver.PIVOT
    for loading in [0x0010, gen.LOADING_STRONG]:
        case["loading"] = loading
        assert solve_case(case)[0] in (solver.PIVOT, solver.OVERFLOW)


def test_energy_floor_limit():
    case = gen.update_case("energy", gen.gaussian(0.1, 18))
    energy = gen.energy_of(case["upper"])
    case["floor"] = energy
    assert solve_case(case)[0] == solver.OK
    case["floor"] = energy + 1
    assert solve_case(case)[:2] == (solver.ENERGY, energy)


def test_energy_saturates_at_32_bits():
    case = gen.synthetic("huge", [(1 << 47) - 1] * 8, [(1 << 40, 0)] * 8, floor=0xFFFFFFFF)
    assert solve_case(case)[0] == solver.OK


def test_tap0_window_limits():
    case = gen.update_case("window", gen.gaussian(0.1, 19))
    value = gen.tap0_of(case)
    re, im = solver.solve(case["upper"], case["rhs"], case["loading"], case["floor"], 0, 0xFFFF)[2][0]
    assert value == (re * re + im * im) >> 12
    case["tap0"] = (value, value)
    assert solve_case(case)[0] == solver.OK
    case["tap0"] = (value + 1, 0xFFFF)
    assert solve_case(case)[:2] == (solver.TAP0, value)
    case["tap0"] = (0, value - 1)
    assert solve_case(case)[:2] == (solver.TAP0, value)


def test_word_bits_above_47_are_ignored():
    case = gen.update_case("bits", gen.gaussian(0.1, 20))
    noisy = dict(case, upper=[(re ^ (0x5A5A << 48), im ^ (0xA5A5 << 48)) for re, im in case["upper"]])
    assert solve_case(noisy) == solve_case(case)


def test_coefficient_range():
    limits = [8191, -8192, 4096, -1, 1, 0, 2048, -4096]
    pairs = list(zip(limits, reversed(limits)))
    case = gen.synthetic("limits", [1 << 36] * 8, [(re << 24, im << 24) for re, im in pairs])
    code, _, coefs = solve_case(case)
    assert code == solver.OK
    assert coefs == pairs
    over = gen.synthetic("over", [1 << 36] * 8, [(8192 << 24, 0)] + [(0, 0)] * 7)
    assert solve_case(over)[:2] == (solver.OVERFLOW, 0)


def test_widest_diagonal_spread():
    spread = [1 << 46, 1 << 40, 1 << 30, 1 << 20, 1 << 12, 1 << 6, 2, 1]
    case = gen.synthetic("spread", spread, [(value >> 1, -(value >> 2)) for value in spread])
    code, _, coefs = solve_case(case)
    assert code == solver.OK
    assert coefs[:6] == [(2048, -1024)] * 6
    assert coefs[6] == (2048, 0)


def test_negative_diagonal_fails_on_its_index():
    diagonal = [1 << 30] * 8
    diagonal[3] = -5
    case = gen.synthetic("negative", diagonal, [(1 << 20, 0)] * 8)
    assert solve_case(case)[:2] == (solver.PIVOT, 3)


def test_reciprocal():
    for pivot in [1, 2, 3, (1 << 30) - 1, 1 << 30, (1 << 31) - 1, 12345678]:
        exponent, mantissa = solver.reciprocal(pivot)
        assert 1 << exponent <= pivot < 2 << exponent
        assert (1 << 29) <= mantissa <= (1 << 30)
        assert mantissa == (1 << (exponent + 30)) // pivot


def test_entry_index_follows_the_sums_map():
    indices = [solver.entry_index(i, j) for i in range(8) for j in range(i, 8)]
    assert indices == list(range(36))


def test_vectors_are_current():
    folder = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases" / "solver"
    cases = gen.all_cases()
    assert sorted(folder.glob("case_*.hex")) == [folder / f"case_{number:03d}.hex" for number in range(len(cases))]
    for number, case in enumerate(cases):
        lines, _ = gen.case_lines(case)
        stored = folder / f"case_{number:03d}.hex"
        assert stored.read_text() == "\n".join(lines) + "\n", stored.name
