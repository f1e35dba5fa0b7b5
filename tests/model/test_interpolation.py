# ============================================================================
# test_interpolation.py : pair interpolation and the out-of-band test
# ============================================================================

import re
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from imc_model import (
    INTERP_WEIGHTS, PACKAGE, Settings, band_sums, center,
    full_rate_stream, interpolate,
)

ROWS = 400


def tone_stream(frequency_mhz, amplitude=1500.0):
    time_ns = np.arange(ROWS * 4) * 0.25
    adc = np.rint(amplitude * np.cos(2 * np.pi * frequency_mhz * 1e-3 * time_ns + 0.4)).astype(np.int64)
    return full_rate_stream(adc.reshape(ROWS, 4), (0, 0, 0, 0)), adc


# ----------------------------------------------------------------------------
# Weights
# ----------------------------------------------------------------------------

def test_rows_sum_to_unity():
    assert all(sum(row) == 65536 for row in INTERP_WEIGHTS)
    assert INTERP_WEIGHTS[0][8] == 65536
    assert INTERP_WEIGHTS[3] == INTERP_WEIGHTS[1][::-1]
    assert INTERP_WEIGHTS[2] == INTERP_WEIGHTS[2][::-1]


@pytest.mark.parametrize("frequency_mhz, limit_db", [(100.0, -65.0), (300.0, -65.0), (350.0, -62.0)])
def test_pairs_follow_the_full_rate_stream(frequency_mhz, limit_db):
    x, adc = tone_stream(frequency_mhz)
    stream = 8 * adc.reshape(-1)
    error = []
    wanted = []
    for cycle in range(40, ROWS - 40):
        samples = interpolate(x, cycle, 5)
        for phase in range(4):
            for index in range(5):
                value = stream[4 * cycle + index - center(5)]
                error.append(samples[phase][index] - value)
                wanted.append(value)
    ratio = 10 * np.log10(np.mean(np.square(error)) / np.mean(np.square(wanted)))
    assert ratio < limit_db


def test_rounding_of_a_constant_input():
    adc = np.full((40, 4), -3, dtype=np.int64)
    samples = interpolate(full_rate_stream(adc, (0, 0, 0, 0)), 20, 5)
    assert all(value == -24 for row in samples for value in row)


# ----------------------------------------------------------------------------
# Out-of-band test at the default limit
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("frequency_mhz, rejected", [(300.0, False), (345.0, False), (375.0, True), (700.0, True)])
def test_band_limit_at_default(frequency_mhz, rejected):
    x, _ = tone_stream(frequency_mhz)
    second, centre = 0, 0
    for cycle in range(20, 276):
        h, e = band_sums(x, cycle)
        second += h
        centre += e
    assert (second * 256 > centre * Settings().hf_limit) == rejected


def test_settings_defaults_match_the_package():
    text = PACKAGE.read_text()
    block = text[text.index("SETTINGS_DEFAULT"):]
    for name in ("ref_period", "ref_latency", "hf_limit", "count_floor", "var_floor", "pivot_shift",
                 "ridge_shift"):
        # Named fields or a commented concatenation
        match = (re.search(rf"\b{name}:\s*\d+'d(\d+)", block)
                 or re.search(rf"\d+'d(\d+)\s*,?\s*//\s*{name}\b", block))
        assert match is not None, name
        assert int(match.group(1)) == getattr(Settings(), name), name
