#!/usr/bin/env python3
# ============================================================================
# synth_units.py : synthesized cells per unit from Yosys stat
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

MACROS = ("fakeram_256x128", "fakeregfile_128x64")


def read_hierarchy(path):
    lines = Path(path).read_text().splitlines()
    try:
        start = lines.index("=== design hierarchy ===")
    except ValueError:
        raise SystemExit(f"{path}: no design hierarchy section")
    units = {}
    top = None
    for line in lines[start + 1:]:
        match = re.fullmatch(r"\s+(\d+)\s+(\S+)\s+(\w+)", line)
        if match:
            count, area, name = match.groups()
            units[name] = (int(count), float(area))
            top = top or name
            continue
        if units and not line.strip():
            break
    if top is None:
        raise SystemExit(f"{path}: design hierarchy has no rows")
    macros = 0
    for line in lines[start:]:
        match = re.fullmatch(r"\s+(\d+)\s+\S+\s+(\w+)", line)
        if match and match.group(2) in MACROS:
            macros += int(match.group(1))
    return top, units, macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stat", help="1_synth.stat of a synthesis run")
    parser.add_argument("--json", help="write the counts here as well")
    args = parser.parse_args()

    top, units, macros = read_hierarchy(args.stat)
    total, area = units.pop(top)
    if macros != 16:
        raise SystemExit(f"{args.stat}: {macros} SRAM macros, expected 16")
    counts = {name: count for name, (count, _) in sorted(units.items())}
    counts["top level"] = total - macros - sum(counts.values())
    result = {"units": counts, "synth_cells": total - macros, "area_um2": area}

    width = max(len(name) for name in counts)
    for name, count in counts.items():
        print(f"{name:<{width}}  {count:>7,}")
    print(f"{'total':<{width}}  {total - macros:>7,}  (SRAM macros left out)")
    if args.json:
        Path(args.json).write_text(json.dumps(result, indent=2) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
