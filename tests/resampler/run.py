#!/usr/bin/env python3
# ============================================================================
# run.py : resampler sweep over ref_latency changes
# ============================================================================

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
RESULT = re.compile(r"^SWEEP (PASS|FAIL) (\d+) ")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "resampler")
    parser.add_argument("--patch", type=Path,
                        help="apply this patch to a copy of the resampler before the run")
    args = parser.parse_args()
    args.build.mkdir(parents=True, exist_ok=True)

    # The resampler and the modules below it, as design.json lists them
    files = [ROOT / name for name in json.loads((ROOT / "design.json").read_text())["files"]]
    resampler = ROOT / "rtl" / "resampler.sv"
    if args.patch:
        copy = args.build / "resampler.sv"
        copy.write_text(resampler.read_text())
        subprocess.run(["patch", "-s", str(copy), str(args.patch.resolve())], check=True)
        files = [copy if path == resampler else path for path in files]
    files = [path for path in files if path.name in
             ("imc_pkg.sv", "resampler.sv", "interpolator.sv", "booth_encoder.sv",
              "booth_multiplier.sv", "booth_tree.sv", "carry_save_tree.sv",
              "prefix_adder.sv", "prefix_network.sv", "split_adder.sv")]

    build = subprocess.run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                            "-j", "4", "--top-module", "latency_change_tb", "-Mdir", str(args.build / "obj"),
                            *map(str, files), str(HERE / "latency_change_tb.sv")],
                           capture_output=True, text=True)
    (args.build / "build.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0:
        print(f"FAIL verilator stopped, see {args.build / 'build.log'}")
        return 1

    run = subprocess.run([str(args.build / "obj" / "Vlatency_change_tb")], capture_output=True, text=True)
    (args.build / "run.log").write_text(run.stdout + run.stderr)
    failures = [line for line in run.stdout.splitlines() if line.startswith("FAIL")]
    for line in failures[:20]:
        print(line)
    results = [RESULT.match(line) for line in run.stdout.splitlines()]
    results = [match for match in results if match]
    if run.returncode != 0 or len(results) != 1:
        print(f"FAIL the sweep did not end with one result line (exit {run.returncode})")
        return 1
    print(results[0].group(0).strip())
    return 0 if results[0].group(1) == "PASS" and not failures else 1


if __name__ == "__main__":
    sys.exit(main())
