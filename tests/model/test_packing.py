# ============================================================================
# test_packing.py : pair and tap-set packing at TAPS 4, 5 and 6
# ============================================================================

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from imc_model import (
    WORD_W, Pair, TapSet, identity_set, interpolation_span, pack_pair,
    pack_set, package_taps, pair_fields, unpack_pair, unpack_set,
)

WIDTHS = {4: 93, 5: 109, 6: 125}


@pytest.mark.parametrize("taps", [4, 5, 6])
def test_pair_width_fits_word(taps):
    fields = pair_fields(taps)
    assert fields["width"] == WIDTHS[taps]
    assert fields["width"] <= WORD_W
    assert fields["reference"] == 16 * taps
    assert fields["reject"] == fields["width"] - 1


@pytest.mark.parametrize("taps", [4, 5, 6])
def test_pair_round_trip_at_extremes(taps):
    samples = tuple((-32768, 32767, -1, 0, 12345, -23456)[:taps])
    pair = Pair(samples, -131072, point=127, over_range=1, first=1, last=1, reject=1)
    word = pack_pair(pair)
    assert word < 1 << WIDTHS[taps]
    assert word >> (WIDTHS[taps] - 1) == 1
    assert unpack_pair(word, taps) == pair


@pytest.mark.parametrize("taps", [4, 5, 6])
def test_pair_field_positions(taps):
    fields = pair_fields(taps)
    word = pack_pair(Pair(tuple([0] * taps), 1, point=0x55, last=1))
    assert word == (1 << fields["reference"]) | (0x55 << fields["point"]) | (1 << fields["last"])
    word = pack_pair(Pair(tuple([-1] + [0] * (taps - 1)), 0))
    assert word == 0xFFFF


def test_pair_rejects_wide_sample():
    with pytest.raises(ValueError):
        pack_pair(Pair((40000, 0, 0, 0, 0), 0))


@pytest.mark.parametrize("taps", [4, 5, 6])
def test_tap_set_layout(taps):
    tap_set = TapSet(tuple(range(-2, taps - 2)), -131072)
    word = pack_set(tap_set)
    assert word < 1 << (18 * (taps + 1))
    assert unpack_set(word, taps) == tap_set
    assert pack_set(identity_set(taps)) == 65536 << (18 * ((taps - 1) // 2))


@pytest.mark.parametrize("taps", [4, 5, 6])
def test_interpolation_span_is_the_snapshot(taps):
    assert interpolation_span(taps) == (-9, 8)


def test_package_taps_read():
    assert package_taps() in (4, 5, 6)
