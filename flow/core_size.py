#!/usr/bin/env python3
# ============================================================================
# core_size.py : frozen core from a synthesized netlist
# ============================================================================

import argparse
import math
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))

from check_floorplan import read_config

MODULE = re.compile(r"^module\s+(\S+)\s*\((.*?)^endmodule", re.MULTILINE | re.DOTALL)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.MULTILINE)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign"}


def lef_sizes(paths):
    """Width and height of every macro in the LEF files."""
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def platform_lefs():
    lef_dir = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lef"
    cells = [lef_dir / f"asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in ("L", "R", "SL")]
    return cells + sorted(lef_dir.glob("fakeram_256x128.lef")) + \
        sorted(lef_dir.glob("fakeregfile_128x64.lef"))


def netlist_areas(netlist, sizes, macros, top):
    """Cell count, cell area and SRAM area of the top, through its hierarchy."""
    modules = {}
    for name, body in MODULE.findall(Path(netlist).read_text()):
        counts = modules.setdefault(name, {})
        for master, _ in INSTANCE.findall(body):
            if master not in KEYWORDS:
                counts[master] = counts.get(master, 0) + 1

    totals = {}

    def expand(name):
        if name not in totals:
            sum_cells, sum_cell_area, sum_macro_area = 0, 0.0, 0.0
            for master, count in modules[name].items():
                if master in modules:
                    cells, cell_area, macro_area = expand(master)
                elif master in sizes:
                    area = sizes[master][0] * sizes[master][1]
                    cells, cell_area, macro_area = ((0, 0.0, area) if master in macros
                                                    else (1, area, 0.0))
                else:
                    raise SystemExit(f"core_size: {master} is neither a module nor in the LEFs")
                sum_cells += count * cells
                sum_cell_area += count * cell_area
                sum_macro_area += count * macro_area
            totals[name] = (sum_cells, sum_cell_area, sum_macro_area)
        return totals[name]

    if top not in modules:
        raise SystemExit(f"core_size: module {top} is not in {netlist}")
    return expand(top)


def core_size(area, utilization, aspect, margin, site, row):
    """Die of the given aspect whose core, a margin inside it, has area / utilization."""
    target = area / utilization
    # (a h - 2 m) (h - 2 m) = A, solved for the die height h
    b = -2.0 * margin * (aspect + 1.0)
    c = 4.0 * margin * margin - target
    height = (-b + math.sqrt(b * b - 4.0 * aspect * c)) / (2.0 * aspect)
    core_height = round((height - 2.0 * margin) / row) * row
    core_width = round((aspect * height - 2.0 * margin) / site) * site
    return core_width, core_height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default=str(ROOT / "build" / "flow" / "1_synth.v"))
    parser.add_argument("--top", default=os.environ.get("TOP", "bloemhof_imc"))
    parser.add_argument("--config", default=str(ROOT / "flow" / "floorplan.cfg"))
    args = parser.parse_args()

    config = read_config(Path(args.config))
    sizes = lef_sizes(platform_lefs())
    macros = {config["pair_master"], config["taps_master"]}
    cells, cell_area, macro_area = netlist_areas(args.netlist, sizes, macros, args.top)
    margin = config["core_margin"]
    width, height = core_size(cell_area + macro_area, config["utilization"], config["aspect"],
                              margin, config["site_width"], config["row_height"])
    utilization = (cell_area + macro_area) / (width * height)

    print(f"core_size: {cells} cells, {cell_area:.1f} um2 of cells, {macro_area:.1f} um2 of SRAMs")
    print(f"core_size: core {width:.3f} x {height:.3f} um "
          f"({round(width / config['site_width'])} sites, {round(height / config['row_height'])} rows), "
          f"die {width + 2 * margin:.3f} x {height + 2 * margin:.3f} um, "
          f"utilization {100 * utilization:.2f}%, aspect {(width + 2 * margin) / (height + 2 * margin):.4f}")
    print(f"set fp(core_frozen)      {{{width:.3f} {height:.3f}}}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
