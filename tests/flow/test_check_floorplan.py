# ============================================================================
# test_check_floorplan.py : floorplan check on good, bad and missing reports
# ============================================================================

import copy
import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHECK = ROOT / "flow" / "check_floorplan.py"
BAD = ROOT / "tests" / "cases" / "floorplan_bad"

sys.path.insert(0, str(ROOT / "flow"))

from check_floorplan import chain_split, read_port_table


def run_check(reports):
    return subprocess.run([sys.executable, str(CHECK), str(reports)],
                          capture_output=True, text=True, check=False)


def good_pins():
    """Every port bit on its documented edge, bus bits rising from south to north."""
    pins = []
    edges = {"west": [], "east": [], "north": [], "south": []}
    for port, (width, edge) in read_port_table(ROOT / "doc" / "interface.rst").items():
        for bit in range(width):
            edges[edge].append(f"{port}[{bit}]" if width > 1 else port)
    for edge, names in edges.items():
        for index, name in enumerate(names):
            position = 5.0 + 0.5 * index
            x, y = {"west": (0.0, position), "east": (290.0, position),
                    "north": (position, 232.0), "south": (position, 0.0)}[edge]
            layer = "M4" if edge in ("west", "east") else "M5"
            pins.append({"name": name, "side": edge, "layer": layer, "x_um": x, "y_um": y})
    return pins


def good_reports():
    bad_place = json.loads((BAD / "place.json").read_text())
    macros = copy.deepcopy(bad_place["macros"])
    for macro in macros:
        side = macro["name"].split("/")[0].rsplit("_", 1)[1]
        macro["orient"] = "MY" if side in ("a", "lo") else "R0"
        macro["halo_um"] = [2.0, 2.0, 2.0, 2.0]
        # Pair columns at the pitch of the trial core, 16.956 um pin channels
        if side in ("a", "b"):
            phase = int(macro["name"][len("u_pair_p")])
            macro["x_um"] = 2.16 + 68.443 * phase + (0.0 if side == "a" else 16.72 + 16.956)
    counts = {"clk_dp": 3100, "clk_cal": 1800, "clk_ring": 300}
    split = chain_split(counts, 16)
    scan = {
        "swapped": sum(counts.values()), "kept_by_pattern": 0, "unclocked": 0, "mixed": 0,
        "chains": 16,
        "domains": {name: {"flops": count, "chains": split[name],
                           "longest": -(-count // split[name])} for name, count in counts.items()},
    }
    floorplan = {"die_um": [290.0, 232.0], "utilization": 0.531, "column_gap_blockages": 0}
    controller = {"cells": 8, "x_um": 130.08, "y_um": 205.88, "pin_um": [130.09, 208.94],
                  "reach_um": 3.1}
    place = dict(bad_place, macros=macros, pins=good_pins(), cells_in_halo=0,
                 signal_layers=["M2", "M7"], supplies={"VDD": True, "VSS": True},
                 floating_supply_pins=0, unconstrained_endpoints=0, unmatched_constraints=0,
                 port_buffers=9, port_buffer_reach_um=2.3, cal_controller=controller,
                 failures=[])
    place["bands"]["middle"]["density"] = 0.61
    return {"floorplan": floorplan, "scan": scan, "place": place}


def write_reports(folder, reports):
    folder.mkdir(parents=True, exist_ok=True)
    for name, content in reports.items():
        (folder / f"{name}.json").write_text(json.dumps(content))
    return folder


def test_good_reports_pass(tmp_path):
    result = run_check(write_reports(tmp_path / "good", good_reports()))
    assert result.returncode == 0, result.stdout
    assert "check_floorplan: pass" in result.stdout


def test_bad_case_fails_on_every_planted_fault():
    result = run_check(BAD)
    assert result.returncode == 1
    for message in (
        "utilization at the floorplan is 60.5%",
        "die aspect is 1.1000",
        "12 scan flops are in two clock domains",
        "domain clk_dp has 10 chains, 9 by its flop count",
        "macro u_pair_p1_a/u_macro is R0, planned MY",
        "macro u_taps_p2_lo/u_macro has halo",
        "middle band density 82.4% is above 75%",
        "pin adc_data[0] is on the south edge, not west",
        "pin out_data[0] is on M8",
        "port out_data is not in phase order",
        "signals route on ['M2', 'M9']",
        "128 unconstrained endpoints",
        "2 constraint objects match nothing",
        "supply VSS fails check_power_grid",
        "3 gaps between pair columns are blocked",
        "gap between columns 1 and 2 leaves 0.56 um of rows, at least 14.0 needed",
        "pin channel of column 3 leaves 3.12 um of rows, at least 10.0 needed",
        "7 ring output buffers, 9 expected",
        "a ring output buffer lies 41.30 um from its pin",
        "a clk_cal controller cell lies 156.74 um from the clk_cal pin",
    ):
        assert f"FAIL {message}" in result.stdout, message


def test_missing_report_fails(tmp_path):
    reports = good_reports()
    del reports["scan"]
    result = run_check(write_reports(tmp_path / "partial", reports))
    assert result.returncode == 1
    assert "scan.json cannot be read" in result.stdout


def test_unequal_split_fails(tmp_path):
    reports = good_reports()
    domains = reports["scan"]["domains"]
    domains["clk_dp"]["chains"] += 1
    domains["clk_cal"]["chains"] -= 1
    result = run_check(write_reports(tmp_path / "split", reports))
    assert result.returncode == 1
    assert "FAIL domain clk_dp has" in result.stdout


def test_narrow_column_gap_fails(tmp_path):
    reports = good_reports()
    for macro in reports["place"]["macros"]:
        if macro["name"].startswith("u_pair_p2_a"):
            macro["x_um"] -= 4.5
    result = run_check(write_reports(tmp_path / "gap", reports))
    assert result.returncode == 1
    assert "FAIL gap between columns 1 and 2 leaves" in result.stdout


def test_blocked_gap_fails(tmp_path):
    reports = good_reports()
    reports["floorplan"]["column_gap_blockages"] = 1
    result = run_check(write_reports(tmp_path / "blocked", reports))
    assert result.returncode == 1
    assert "FAIL 1 gaps between pair columns are blocked" in result.stdout


def test_distant_cal_controller_fails(tmp_path):
    reports = good_reports()
    reports["place"]["cal_controller"]["reach_um"] = 60.0
    result = run_check(write_reports(tmp_path / "controller", reports))
    assert result.returncode == 1
    assert "FAIL a clk_cal controller cell lies 60.00 um" in result.stdout


def test_missing_port_buffer_fails(tmp_path):
    reports = good_reports()
    reports["place"]["port_buffers"] = 8
    result = run_check(write_reports(tmp_path / "buffers", reports))
    assert result.returncode == 1
    assert "FAIL 8 ring output buffers, 9 expected" in result.stdout
