#!/usr/bin/env python3
# ============================================================================
# check_lef.py : abstract LEF placed four times in a test top
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent

# Orientations that the integration notes allow, one per instance
ORIENTS = "R0 MX R0 MX"
CHANNEL_UM = 10.0
ESCAPE_UM = 2.0
TECH_LEF = "platforms/asap7/lef/asap7_tech_1x_201209.lef"


def interface_edges(path):
    """Port name to edge, from the port table of the interface document."""
    edges = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) >= 5 and fields[2] in ("in", "out") and fields[1].isdigit():
            edge = fields[4] if fields[3] not in ("west", "east", "north", "south") else fields[3]
            if edge not in ("west", "east", "north", "south"):
                continue
            edges[fields[0]] = edge
    return edges


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", default="build/views/bloemhof_imc.lef")
    parser.add_argument("--out", default="build/views/check_lef")
    parser.add_argument("--orients", default=ORIENTS)
    args = parser.parse_args()

    lef = Path(args.lef).resolve()
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    if not lef.is_file():
        print(f"FAIL: no LEF at {lef}")
        return 1

    edges = interface_edges(ROOT / "doc" / "interface.rst")
    if len(edges) < 20:
        print(f"FAIL: read only {len(edges)} ports from the interface document")
        return 1
    edge_file = out / "edges.txt"
    edge_file.write_text("".join(f"{name} {edge}\n" for name, edge in sorted(edges.items())))

    env = dict(os.environ,
               TECH_LEF=str(Path(os.environ["FLOW_HOME"]) / TECH_LEF),
               BLOCK_LEF=str(lef),
               EDGES=str(edge_file),
               ORIENTS=args.orients,
               CHANNEL_UM=str(CHANNEL_UM),
               ESCAPE_UM=str(ESCAPE_UM))
    command = ["openroad", "-threads", "1", "-no_init", "-exit", str(HERE / "lef_top.tcl")]
    result = subprocess.run(command, env=env, capture_output=True, text=True, timeout=600)
    (out / "lef_top.log").write_text(result.stdout + result.stderr)

    lines = result.stdout.splitlines()
    failures = [line[5:] for line in lines if line.startswith("fail ")]
    summary = [line for line in lines if line.startswith("placed ")]
    errors = [line for line in lines + result.stderr.splitlines()
              if re.match(r"^(\[ERROR|Error)", line)]

    for line in summary:
        print(line)
    for line in failures[:40]:
        print(f"  {line}")
    if len(failures) > 40:
        print(f"  ... {len(failures) - 40} more")
    if result.returncode or errors or "end" not in lines:
        for line in errors[:10]:
            print(f"  {line}")
        print(f"FAIL: the test top did not run to its end (exit {result.returncode}), see {out / 'lef_top.log'}")
        return 1
    if failures:
        print(f"FAIL: {len(failures)} problems in {lef.name}")
        return 1
    print(f"PASS: {lef.name} placed as {args.orients}, every signal pin on its edge and reachable")
    return 0


if __name__ == "__main__":
    sys.exit(main())
