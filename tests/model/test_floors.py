# ============================================================================
# test_floors.py : floors that stop a tap-set write
# ============================================================================

import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from imc_model import Pair, Settings, TapSet, accumulate, identity_set, solve

IDENTITY = identity_set(5)


def pairs_from(rows, gain=8.0):
    return [Pair(tuple(int(value) for value in row), int(round(gain * row[2]))) for row in rows]


def broadband_rows(seed, spread=4000.0, count=256):
    return np.random.default_rng(seed).normal(0, spread, (count, 5)).round()


def floors(pairs, reject=0, settings=Settings()):
    return solve(accumulate(pairs, 5), IDENTITY, settings, reject).floors


def test_broadband_block_passes():
    assert floors(pairs_from(broadband_rows(1))) == ()


def test_count_floor():
    pairs = pairs_from(broadband_rows(2))
    pairs = [Pair(pair.samples, pair.reference, over_range=int(index >= 150)) for index, pair in enumerate(pairs)]
    assert "count" in floors(pairs)


def test_all_over_range_block_writes_nothing():
    pairs = [Pair(pair.samples, pair.reference, over_range=1) for pair in pairs_from(broadband_rows(3))]
    result = floors(pairs)
    assert "count" in result


def test_zero_pivot_stops_the_factorization():
    pairs = [Pair(pair.samples, pair.reference, over_range=1) for pair in pairs_from(broadband_rows(3))]
    result = solve(accumulate(pairs, 5), IDENTITY, Settings())
    assert "pivot" in result.floors
    assert result.pivots == (0,)
    assert result.computed is None
    assert result.tap_set == IDENTITY


def test_variance_floor_on_quiet_block():
    assert "variance" in floors(pairs_from(broadband_rows(4, spread=8.0)))


def test_pivot_floor_on_single_tone():
    time = np.arange(256) * 100.0 * 0.2731
    rows = np.stack([4000 * np.cos(time + 0.9 * index) for index in range(5)], axis=1).round()
    result = solve(accumulate(pairs_from(rows), 5), IDENTITY, Settings())
    assert "pivot" in result.floors
    assert len(result.pivots) < 6 and result.computed is None


def test_band_floor():
    assert floors(pairs_from(broadband_rows(5)), reject=1) == ("band",)


def test_saturation_floor():
    assert "saturation" in floors(pairs_from(broadband_rows(6), gain=8.0 * 2.5))


def test_floor_returns_current_set():
    result = solve(accumulate(pairs_from(broadband_rows(7, spread=8.0)), 5), TapSet((1, 2, 3, 4, 5), 6), Settings())
    assert result.floors and result.tap_set == TapSet((1, 2, 3, 4, 5), 6)
