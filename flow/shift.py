#!/usr/bin/env python3
# ============================================================================
# shift.py : slack and slew shift from global route to extraction
# ============================================================================

import argparse
import re
import statistics
import sys
from pathlib import Path

ROW = re.compile(r"^(\S+)\s.*?\s(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)( \(\w+\))?\s*$")


def read_report(path):
    if not path.is_file():
        sys.exit(f"shift: {path} is missing")
    values = {}
    for line in path.read_text().splitlines():
        match = ROW.match(line)
        if match and ("/" in match.group(1) or "[" in match.group(1)):
            values[match.group(1)] = (float(match.group(3)), float(match.group(4)))
    if not values:
        sys.exit(f"shift: {path} has no row")
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("groute", help="prefix of the global-route reports")
    parser.add_argument("routed", help="prefix of the extracted reports")
    parser.add_argument("--skip", action="append", default=[],
                        help="pin name pattern left out of the slew ratio")
    args = parser.parse_args()

    for kind in ("setup", "hold"):
        groute = read_report(Path(args.groute + "." + kind))
        routed = read_report(Path(args.routed + "." + kind))
        shifts = sorted((routed[name][1] - groute[name][1], name)
                        for name in routed if name in groute)
        print(f"{kind}: {len(shifts)} endpoints on both sides, "
              f"median shift {statistics.median(s for s, _ in shifts):+.1f} ps")
        for quantile in (0.001, 0.01, 0.05):
            print(f"  {quantile:.1%} quantile {shifts[int(quantile * len(shifts))][0]:+.1f} ps")
        for shift, name in shifts[:5]:
            print(f"  {shift:+7.1f} ps  {name}")

    for corner in ("ss", "ff"):
        groute = read_report(Path(f"{args.groute}.slew_{corner}"))
        routed = read_report(Path(f"{args.routed}.slew_{corner}"))
        ratios = sorted(((routed[name][0] / groute[name][0], name)
                         for name in routed if name in groute
                         and not any(pattern in name for pattern in args.skip)),
                        reverse=True)
        print(f"slew {corner.upper()}: {len(ratios)} pins over 200 ps on both sides, "
              f"largest growth {ratios[0][0]:.3f} at {ratios[0][1]}")


if __name__ == "__main__":
    main()
