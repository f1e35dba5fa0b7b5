# ============================================================================
# test_solver.py : solver arithmetic on known systems
# ============================================================================

import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from imc_model import (
    Pair, Settings, TapSet, accumulate, divide, identity_set, solve, wrap64,
)

TRUE_SET = TapSet((-3277, 1966, 66191, -2621, 655), 150)


def reference_word(samples, tap_set):
    total = sum(tap * sample for tap, sample in zip(tap_set.taps, samples))
    return int(round(total / 8192 + tap_set.offset))


def known_pairs(tap_set, count=256, seed=1, spread=4000):
    rng = np.random.default_rng(seed)
    pairs = []
    for _ in range(count):
        samples = tuple(int(value) for value in rng.normal(0, spread, len(tap_set.taps)).round())
        pairs.append(Pair(samples, reference_word(samples, tap_set)))
    return pairs


def test_integer_helpers():
    assert divide(-7, 2) == -3
    assert divide(7, -2) == -3
    assert divide(-7, -2) == 3
    assert wrap64(1 << 63) == -(1 << 63)
    assert wrap64(-(1 << 63) - 1) == (1 << 63) - 1


def test_recovers_known_taps_when_ridge_points_at_them():
    equations = accumulate(known_pairs(TRUE_SET), 5)
    solution = solve(equations, TRUE_SET, Settings())
    assert solution.written
    for got, want in zip(solution.tap_set.taps, TRUE_SET.taps):
        assert abs(got - want) <= 2
    # The shifted offset-column sums are truncated, worth a few 1/64 LSB here
    assert abs(solution.tap_set.offset - TRUE_SET.offset) <= 4


def test_ridge_toward_identity_biases_by_a_fraction_of_a_percent():
    equations = accumulate(known_pairs(TRUE_SET, seed=2), 5)
    solution = solve(equations, identity_set(5), Settings())
    assert solution.written
    for got, want, start in zip(solution.tap_set.taps, TRUE_SET.taps, identity_set(5).taps):
        assert abs(got - want) <= 0.01 * abs(want - start) + 3


def test_matches_floating_point_solution_of_the_ridged_system():
    pairs = known_pairs(TRUE_SET, seed=3)
    noisy = [Pair(pair.samples, pair.reference + int(value)) for pair, value in
             zip(pairs, np.random.default_rng(4).normal(0, 200, len(pairs)).round())]
    equations = accumulate(noisy, 5)
    current = identity_set(5)
    solution = solve(equations, current, Settings())
    size = 6
    S = np.array([[equations.S[min(i, j)][max(i, j)] for j in range(size)] for i in range(size)], dtype=float)
    B = np.array(equations.B, dtype=float)
    scale = np.array([2.0 ** e for e in solution.exponent])
    ridge = np.array([np.floor(S[i, i] / scale[i] ** 2) // 256 for i in range(size)]) * scale ** 2
    target = np.array([tap / 8192 for tap in current.taps] + [current.offset])
    weights = np.linalg.solve(S + np.diag(ridge), B + ridge * target)
    for index in range(5):
        assert abs(solution.tap_set.taps[index] - weights[index] * 8192) <= 3
    assert abs(solution.tap_set.offset - weights[5]) <= 1


def test_over_range_pairs_are_skipped():
    pairs = known_pairs(TRUE_SET, seed=5)
    flagged = [Pair(pair.samples, pair.reference, over_range=index % 2) for index, pair in enumerate(pairs)]
    assert accumulate(flagged, 5).used == 128


@pytest.mark.parametrize("taps", [4, 6])
def test_other_sizes_solve(taps):
    tap_set = TapSet(tuple(65536 if index == (taps - 1) // 2 else 1000 for index in range(taps)), -40)
    solution = solve(accumulate(known_pairs(tap_set, seed=6), taps), tap_set, Settings())
    assert solution.written
    assert all(abs(got - want) <= 2 for got, want in zip(solution.tap_set.taps, tap_set.taps))
