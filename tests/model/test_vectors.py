# ============================================================================
# test_vectors.py : sample path and the vector consistency check
# ============================================================================

import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from gen_cases import case_overrange, check_case, write_case
from imc_model import (
    MARGIN, TapSet, band_sums, equalize, full_rate_stream, identity_set,
    interpolate,
)
from scenarios import band


def test_identity_doubles_and_offset_removal():
    adc = np.array([[100, -200, 2047, -2048]] * 4, dtype=np.int64)
    x = full_rate_stream(adc, (10, -10, -2048, 2047))
    out = equalize(x, 4, [identity_set(5)] * 4)
    assert out[1].tolist() == [180, -380, 8190, -8190]


def test_equalizer_window_rounding_and_saturation():
    adc = np.arange(-8, 8, dtype=np.int64).reshape(4, 4)
    x = full_rate_stream(adc, (0, 0, 0, 0))
    taps = TapSet((16384, 0, 0, 0, 32768), 32)
    out = equalize(x, 4, [taps] * 4)
    stream = adc.reshape(-1)
    for phase in range(4):
        index = 4 + phase
        value = 16384 * stream[index - 2] + 32768 * stream[index + 2] + 32 * 1024
        assert out[1, phase] == (value + 16384) >> 15
    big = TapSet((131071,) * 5, 131071)
    high = equalize(full_rate_stream(np.full((3, 4), 2047, dtype=np.int64), (0,) * 4), 3, [big] * 4)
    assert (high == 8191).all()


def test_phase_zero_pair_is_the_sample_itself():
    adc = np.random.default_rng(1).integers(-2048, 2048, (40, 4))
    x = full_rate_stream(adc, (0,) * 4)
    samples = interpolate(x, 20, 5)
    stream = adc.reshape(-1)
    assert samples[0] == tuple(8 * int(stream[80 + j - 2]) for j in range(5))


def test_band_sums_use_the_instant():
    adc = np.zeros((10, 4), dtype=np.int64)
    adc[4] = [5, 0, 0, 0]
    adc[3, 3] = 1
    x = full_rate_stream(adc, (0,) * 4)
    assert band_sums(x, 4) == ((1 - 10 + 0) ** 2, 25)
    assert MARGIN >= 9


def test_uniform_sampling_matches_direct_evaluation():
    signal = band(1.0, 450.0, 1000.0, seed=3)
    start, step = 12.25, 1.0
    direct = signal(start + step * np.arange(5000))
    assert np.max(np.abs(signal.uniform(start, step, 5000) - direct)) < 1e-6


@pytest.fixture(scope="module")
def small_case(tmp_path_factory):
    folder = tmp_path_factory.mktemp("cases") / "overrange"
    write_case(case_overrange(5), folder)
    return folder


def test_written_case_is_consistent(small_case):
    check_case(small_case, 5)


def test_corrupted_expected_row_is_detected(small_case, tmp_path):
    folder = tmp_path / "overrange"
    folder.mkdir()
    for path in small_case.iterdir():
        (folder / path.name).write_text(path.read_text())
    lines = (folder / "expected.hex").read_text().splitlines()
    lines[700] = lines[700][:-1] + ("0" if lines[700][-1] != "0" else "1")
    (folder / "expected.hex").write_text("\n".join(lines) + "\n")
    with pytest.raises(ValueError, match="expected.hex differs"):
        check_case(folder, 5)


def test_displaced_strobe_aborts_the_block_under_capture():
    from block_flow import Case, run_flow, SOLVE_EARLY
    from imc_model import Settings
    rows = 40000
    strobe_rows = [100 + 100 * index for index in range(50)] + [5137 + 100 * index for index in range(300)]
    case = Case("abort", 5, np.zeros((rows, 4), dtype=np.int64), np.zeros((rows, 4), dtype=np.int64),
                [(row, 64) for row in strobe_rows], [(0, Settings())])
    flow = run_flow(case, 0, SOLVE_EARLY)
    assert [(block.first_row, block.last_row) for block in flow.blocks] == [(5237, 5237 + 25500)]
    assert flow.groups == 49 + 299


def test_strobe_is_judged_by_the_period_held_at_the_previous_strobe():
    from block_flow import Case, run_flow, SOLVE_EARLY
    from imc_model import Settings
    rows = 6000
    strobe_rows = [100 + 157 * index for index in range(10)]
    strobe_rows += [strobe_rows[-1] + 211 * index for index in range(1, 11)]
    first = strobe_rows[10]
    case = Case("period", 4, np.zeros((rows, 4), dtype=np.int64), np.zeros((rows, 4), dtype=np.int64),
                [(row, 64) for row in strobe_rows],
                [(0, Settings(ref_period=157, ref_latency=48)),
                 (first + 63, Settings(ref_period=211, ref_latency=48))])
    flow = run_flow(case, 0, SOLVE_EARLY)
    assert flow.groups == 9 + 8


def test_latency_rise_beyond_a_group_makes_one_strobe_out_of_lock():
    from block_flow import Case, run_flow, SOLVE_EARLY
    from imc_model import Settings
    rows = 3000
    strobe_rows = [100 + 100 * index for index in range(20)]
    groups = {}
    for latency in (49, 50):
        case = Case("latency", 4, np.zeros((rows, 4), dtype=np.int64), np.zeros((rows, 4), dtype=np.int64),
                    [(row, 64) for row in strobe_rows],
                    [(0, Settings(ref_period=100, ref_latency=12)),
                     (strobe_rows[5] + 30, Settings(ref_period=100, ref_latency=latency))])
        groups[latency] = run_flow(case, 0, SOLVE_EARLY).groups
    assert groups == {49: 19, 50: 18}


def test_over_range_covers_the_snapshot():
    from block_flow import over_range
    ovr = np.zeros((60, 4), dtype=np.int64)
    ovr[20, 3] = 1
    assert [over_range(ovr, cycle, 5) for cycle in (11, 12, 28, 29, 30)] == [0, 1, 1, 1, 0]


def test_over_range_span_at_four_taps():
    from block_flow import over_range
    ovr = np.zeros((60, 4), dtype=np.int64)
    ovr[20, 3] = 1
    assert [over_range(ovr, cycle, 4) for cycle in (11, 12, 28, 29)] == [0, 1, 1, 0]
