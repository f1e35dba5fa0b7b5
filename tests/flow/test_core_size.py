# ============================================================================
# test_core_size.py : core size from a netlist's area
# ============================================================================

import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASE = ROOT / "tests" / "cases" / "core_size" / "netlist.v"

sys.path.insert(0, str(ROOT / "flow"))

from core_size import core_size, netlist_areas

SIZES = {"INVx1_ASAP7_75t_R": (0.162, 0.27), "BUFx2_ASAP7_75t_R": (0.216, 0.27),
         "fakeram_256x128": (16.72, 84.0)}


def test_hierarchy_is_counted():
    cells, cell_area, macro_area = netlist_areas(CASE, SIZES, {"fakeram_256x128"}, "top")
    assert cells == 5
    assert cell_area == pytest.approx(2 * 0.162 * 0.27 + 3 * 0.216 * 0.27)
    assert macro_area == pytest.approx(16.72 * 84.0)


def test_unknown_master_stops():
    sizes = dict(SIZES)
    del sizes["INVx1_ASAP7_75t_R"]
    with pytest.raises(SystemExit, match="INVx1_ASAP7_75t_R"):
        netlist_areas(CASE, sizes, {"fakeram_256x128"}, "top")


@pytest.mark.parametrize("area", [27800.0, 29067.2])
def test_core_meets_utilization_and_aspect(area):
    margin, site, row = 2.16, 0.054, 0.27
    width, height = core_size(area, 0.53, 1.25, margin, site, row)
    assert round(width / site) * site == pytest.approx(width)
    assert round(height / row) * row == pytest.approx(height)
    assert area / (width * height) == pytest.approx(0.53, abs=0.002)
    assert (width + 2 * margin) / (height + 2 * margin) == pytest.approx(1.25, abs=0.002)
