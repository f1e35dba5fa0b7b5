#!/usr/bin/env python3
# ============================================================================
# check_liberty.py : timing model against flat timing, port by port
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent

# Models that make views writes, by mode and corner
MODELS = [("func", "SS"), ("func", "TT"), ("func", "FF"), ("capture", "SS")]
# Each model has an early twin, read as the minimum library beside it, whose
# earliest output arrivals are held to the output bound as well
EARLY = set(MODELS)

# Agreement asked at ideal port edges. Input checks are the same paths from
# the same edge on both sides, so only rounding is allowed. An output's load
# table drives the 5 fF directly, while flat timing puts it behind the port
# wire. That was worth up to 4.7 ps on run R1 (ring_out_frame at FF), and
# the bound leaves room for a longer port wire. With the signed-off drivers
# the figures are reported only, because the model's checks are scalar and
# can't follow the slew of the driver at the top.
TOLERANCE_PS = {"input": 1.0, "output": 6.0}
CONDITIONS = ("ideal", "driven")

CLOCKED = ("clk_dp", "clk_cal", "clk_ring", "scan_clk")
SESSION_MINUTES = 30


def checked_ports(path):
    """Data ports that the interface document gives a clock, by base name."""
    ports = []
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) >= 5 and fields[1].isdigit() and fields[2] in ("in", "out") \
                and fields[3] in CLOCKED:
            ports.append(fields[0])
    return ports


def port_sdc(sources, mode):
    """Clocks, case analysis and loads of the mode, then the signed-off drivers."""
    mode_text = (sources / "constraints" / f"{mode}.sdc").read_text()
    drive_text = (sources / "constraints" / "interfaces.sdc").read_text()
    picked = {
        "clocks": re.findall(r"^create_clock\s.*$", mode_text, re.M),
        "cases": re.findall(r"^set_case_analysis\s.*$", mode_text, re.M),
        "loads": re.findall(r"^set_load\s.*$", drive_text, re.M),
        "ports": re.findall(r"^set clock_ports\s.*$", drive_text, re.M),
        "drivers": re.findall(r"^set_driving_cell\s.*$", drive_text, re.M),
    }
    for group, lines in picked.items():
        if not lines:
            raise ValueError(f"no {group} found in the {mode} constraints")
    ports = [line for group in ("clocks", "cases", "loads") for line in picked[group]]
    drivers = [line for group in ("ports", "drivers") for line in picked[group]]
    return "".join(f"{line}\n" for line in ports), "".join(f"{line}\n" for line in drivers)


def model_ports(lib):
    """Port directions and bus widths read from the Liberty model."""
    ports = []
    text = lib.read_text()
    bus_types = {name: (int(low), int(high)) for name, high, low in re.findall(
        r'type \("(\w+)"\) \{[^}]*?bit_from : (\d+);\s*bit_to : (\d+);', text)}
    for kind, name, body in re.findall(r'\n    (bus|pin)\("([^"]+)"\) \{\s*(?:bus_type : \w+;\s*)?direction : (\w+);', text):
        if kind == "bus":
            ports.append((name, body, bus_types[name]))
        elif "[" not in name:
            ports.append((name, body, None))
    return ports


def top_netlist(ports):
    """A top with the block's ports, all wired to one instance of the model."""
    declared = []
    for name, direction, bits in ports:
        keyword = "input" if direction == "input" else "output"
        width = f" [{bits[1]}:{bits[0]}]" if bits else ""
        declared.append(f"  {keyword}{width} {name};")
    connections = ",\n".join(f"    .{name}({name})" for name, _, _ in ports)
    names = ", ".join(name for name, _, _ in ports)
    return (f"module views_top ({names});\n" + "\n".join(declared) +
            f"\n  bloemhof_imc u_block (\n{connections}\n  );\nendmodule\n")


def run_session(env, log, timeout):
    # The model side has no LEF for the block, so it runs in OpenSTA alone
    tool = "openroad" if env["SIDE"] == "flat" else "sta"
    command = [tool, "-threads", env.get("THREADS", "1"), "-no_init", "-exit",
               str(HERE / "port_timing.tcl")]
    try:
        result = subprocess.run(command, env=env, capture_output=True, text=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired:
        log.write_text("timed out\n")
        return 1
    log.write_text(result.stdout + result.stderr)
    return result.returncode


def shown(path):
    """The path relative to the checkout where it lies inside it, build/ too when that is a link."""
    path = Path(path).resolve()
    for base, prefix in ((ROOT / "build", "build"), (ROOT, "")):
        try:
            return str(Path(prefix) / path.relative_to(base.resolve()))
        except ValueError:
            continue
    return str(path)


def read_result(path):
    """Port figures by condition, or None for a file without its closing line."""
    if not path.is_file():
        return None
    found = {condition: {"input": {}, "output": {}, "untimed": []} for condition in CONDITIONS}
    found["clocks"] = {}
    ended = False
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields[0] == "end":
            ended = True
        elif fields[0] == "clocks":
            found["clocks"][fields[1]] = fields[2:]
        elif fields[0] == "untimed" and fields[1] in CONDITIONS:
            found[fields[1]]["untimed"].append(fields[2])
        elif fields[0] in ("input", "output") and fields[1] in CONDITIONS:
            found[fields[1]][fields[0]][fields[2]] = (fields[3], float(fields[4]), float(fields[5]))
        else:
            return None
    return found if ended else None


def compare(flat, model, label, early_model=False):
    """Problems, figure rows and the largest difference of one condition.

    With an early model, the earliest output arrival is held to the output
    bound too; without one it is reported only."""
    problems = []
    rows = []
    worst = 0.0
    for kind, figures in (("input", ("setup slack", "hold slack")),
                          ("output", ("latest arrival", "earliest arrival"))):
        for port, (clock, late, early) in sorted(flat[kind].items()):
            if port not in model[kind]:
                problems.append(f"{label}: {port} is timed flat but not through the model")
                continue
            model_clock, model_late, model_early = model[kind][port]
            if model_clock != clock:
                problems.append(f"{label}: {port} meets {clock} flat and {model_clock} in the model")
            pairs = [(figures[0], late, model_late, True),
                     (figures[1], early, model_early, kind == "input" or early_model)]
            for figure, flat_value, model_value, held in pairs:
                difference = model_value - flat_value
                rows.append((port, clock, figure, flat_value, model_value, difference))
                if not held:
                    continue
                worst = max(worst, abs(difference))
                if abs(difference) > TOLERANCE_PS[kind]:
                    problems.append(f"{label}: {port} {figure} to {clock} is {model_value:.1f} ps "
                                    f"through the model and {flat_value:.1f} ps flat")
        for port in model[kind]:
            if port not in flat[kind]:
                problems.append(f"{label}: {port} is timed through the model but not flat")
    for port in flat["untimed"]:
        problems.append(f"{label}: {port} has no path flat")
    return problems, rows, worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", default="build/views", help="folder of the written models")
    parser.add_argument("--build", default=os.environ.get("BUILD", "build/flow"))
    parser.add_argument("--odb", help="final database (default: 10_final.odb in --build)")
    parser.add_argument("--signoff", default="build/signoff/full")
    parser.add_argument("--sources", default=os.environ.get("SDC_ROOT", str(ROOT)),
                        help="root of the constraints")
    parser.add_argument("--lib", help="one model to check, with --mode and --corner")
    parser.add_argument("--early", help="early model read beside --lib as the minimum library")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--flat", help="flat figures of an earlier run, instead of a new session")
    parser.add_argument("--out", default="build/views/check_liberty")
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("THREADS", "4")))
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    views = Path(args.views).resolve()
    sources = Path(args.sources).resolve()
    if args.lib:
        models = [(args.mode, args.corner, Path(args.lib).resolve(),
                   Path(args.early).resolve() if args.early else None)]
    else:
        models = [(mode, corner, views / f"bloemhof_imc_{mode}_{corner}.lib",
                   views / f"bloemhof_imc_{mode}_{corner}_early.lib" if (mode, corner) in EARLY else None)
                  for mode, corner in MODELS]

    ports = checked_ports(ROOT / "doc" / "interface.rst")
    if len(ports) < 10:
        print(f"FAIL: read only {len(ports)} clocked ports from the interface document")
        return 1

    failures = []
    sessions = []
    for mode, corner, lib, early_lib in models:
        label = f"{mode} {corner}" + (" with its early model" if early_lib else "")
        if not lib.is_file():
            failures.append(f"{label}: no model at {lib}")
            continue
        if early_lib and not early_lib.is_file():
            failures.append(f"{label}: no early model at {early_lib}")
            continue
        sdc = out / f"ports_{mode}.sdc"
        driver_sdc = out / f"drivers_{mode}.sdc"
        try:
            port_text, driver_text = port_sdc(sources, mode)
            sdc.write_text(port_text)
            driver_sdc.write_text(driver_text)
        except (OSError, ValueError) as error:
            failures.append(f"{label}: {error}")
            continue
        top = out / f"top_{mode}_{corner}.v"
        top.write_text(top_netlist(model_ports(lib)))
        base = dict(os.environ, ROOT=str(ROOT), CORNER=corner, PORT_SDC=str(sdc),
                    DRIVER_SDC=str(driver_sdc), PORTS=" ".join(ports), THREADS="1")
        flat_result = Path(args.flat).resolve() if args.flat else out / f"flat_{mode}_{corner}.txt"
        flat_env = dict(base, SIDE="flat", RESULT=str(flat_result),
                        ODB=str(Path(args.odb or Path(args.build) / "10_final.odb").resolve()),
                        SPEF=str(Path(args.signoff).resolve() / "parasitics" / f"{corner}.spef"))
        model_env = dict(base, SIDE="model", RESULT=str(out / f"model_{mode}_{corner}.txt"),
                         MODEL_LIB=str(lib), EARLY_LIB=str(early_lib or ""), TOP_NETLIST=str(top),
                         PORT_CLOCKS=str(out / f"clocks_{mode}_{corner}.txt"))
        sessions.append((label, mode, corner, flat_env, model_env, bool(args.flat), bool(early_lib)))

    def run(session):
        label, mode, corner, flat_env, model_env, reuse, early_model = session
        flat_path = Path(flat_env["RESULT"])
        if not reuse:
            if flat_path.exists():
                flat_path.unlink()
            if run_session(flat_env, out / f"flat_{mode}_{corner}.log", SESSION_MINUTES * 60):
                return label, None, None, early_model
        flat = read_result(flat_path)
        if flat is None:
            return label, None, None, early_model
        Path(model_env["PORT_CLOCKS"]).write_text(
            "".join(f"{port} {' '.join(clocks)}\n" for port, clocks in flat["clocks"].items()))
        model_path = Path(model_env["RESULT"])
        if model_path.exists():
            model_path.unlink()
        run_session(model_env, out / f"model_{mode}_{corner}.log", SESSION_MINUTES * 60)
        return label, flat, read_result(model_path), early_model

    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = list(pool.map(run, sessions))

    report = out / "comparison.txt"
    with report.open("w") as stream:
        for label, flat, model, early_model in results:
            if flat is None:
                failures.append(f"{label}: the flat session wrote no complete result, see {out}")
                continue
            if model is None:
                failures.append(f"{label}: the model session wrote no complete result, see {out}")
                continue
            checked = len(flat["ideal"]["input"]) * 2 + len(flat["ideal"]["output"]) * (2 if early_model else 1)
            summary = []
            for condition in CONDITIONS:
                problems, rows, worst = compare(flat[condition], model[condition], f"{label} {condition}",
                                                early_model)
                if condition == "ideal":
                    failures.extend(problems)
                summary.append(f"{worst:.1f} ps {condition}")
                for port, clock, figure, flat_value, model_value, difference in rows:
                    stream.write(f"{label}\t{condition}\t{port}\t{clock}\t{figure}\t{flat_value:.2f}\t"
                                 f"{model_value:.2f}\t{difference:+.2f}\n")
            print(f"{label}: {len(flat['ideal']['input'])} inputs and {len(flat['ideal']['output'])} "
                  f"outputs, {checked} figures, largest difference {', '.join(summary)}")

    for line in failures[:30]:
        print(f"  {line}")
    if len(failures) > 30:
        print(f"  ... {len(failures) - 30} more")
    if failures:
        print(f"FAIL: {len(failures)} problems, figures in {shown(report)}")
        return 1
    print(f"PASS: every model within {TOLERANCE_PS['input']:.0f} ps of flat timing on the inputs and "
          f"{TOLERANCE_PS['output']:.0f} ps on the outputs (latest arrival, and earliest where an early "
          f"model is read) at ideal port edges, figures in {shown(report)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
