#!/usr/bin/env python3
# ============================================================================
# run.py : clock controller pulse check on the netlist
# ============================================================================

import argparse
import bisect
import gzip
import json
import os
import re
import shutil
import statistics
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent

PERIOD = {"dp": 1000, "cal": 1250}
SCAN_PERIOD = 10000
SHIFT_CYCLES = 12
MIN_SHARE = 0.45
MAX_SHARE = 0.55
PHASE_BINS = 8
MATCH_PS = 40
RING_CLEAR = 1000
KIT_FILES = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]

ROOTS = {
    "dp_out": "u_dp_clock_u_root_gate",
    "cal_out": "u_cal_clock_u_root_gate",
    "ring_out": "u_ring_clock_u_mux_u_mux",
}

# Edits of a bad input, as extract.tcl reads them
EDIT_FORMS = {
    ("instance", "pin", "net"): "net {instance} {pin} {net}",
    ("instance", "pin", "net_of"): "net_of {instance} {pin} {net_of[0]} {net_of[1]}",
    ("instance", "cell"): "cell {instance} {cell}",
}

# Icarus drops every timing check of the kit models. Their delayed copies of
# the inputs, which only a timing check would drive, then follow the inputs.
COMPILE_NOTES = [
    re.compile(r"^\S+:\d+: warning: Timing checks are not supported\.( Delayed reference and data "
               r"signals become copies of the original reference and data signals\.)?$"),
]

LINE_FORMS = {
    "edge": re.compile(r"^EDGE (\w+) ([01xz]) (\d+)$"),
    "phase": re.compile(r"^PHASE (func|test) (\d+)$"),
    "scan_en": re.compile(r"^SCAN_EN 1 (\d+)$"),
    "capture": re.compile(r"^CAPTURE (\d+) (\d) (\d) (\d+)$"),
    "done": re.compile(r"^DONE (\d+)$"),
    "finish": re.compile(r"^\S+:\d+: \$finish called at \d+ \(1fs\)$"),
}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def run_tool(command, timeout, log, env=None):
    start = time.monotonic()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout,
                                cwd=ROOT, env=env)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} passed its time-out of {timeout} s")
    elapsed = time.monotonic() - start
    log.write_text(result.stdout + result.stderr)
    return result, elapsed


# ============================================================================
# Netlist, cell models and SDF
# ============================================================================

def synthesize(args):
    """Netlist of the three roots alone, from an RTL folder."""
    folder = args.build / "synth"
    folder.mkdir(parents=True, exist_ok=True)
    netlist = folder / "controller_roots.v"
    netlist.unlink(missing_ok=True)
    env = dict(os.environ, ROOT=str(ROOT), CONTROLLER_RTL=str(args.source.resolve()),
               CONTROLLER_OUT=str(folder.resolve()))
    result, elapsed = run_tool(["yosys", "-c", str(HERE / "synth.tcl")], args.timeout,
                               folder / "synth.log", env)
    if result.returncode != 0 or not netlist.is_file():
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "ERROR" in line]
        fail("synthesis of the roots failed: " + "; ".join(errors[-3:] or ["no netlist"]))
    print(f"synth     {elapsed:6.1f} s  {netlist}")
    return netlist


def write_edits(edits, target):
    lines = []
    for edit in edits:
        form = next((text for keys, text in EDIT_FORMS.items() if set(keys) == set(edit)), None)
        if form is None:
            fail(f"bad-input edit of an unknown form: {edit}")
        line = form.format(**edit)
        if len(line.split()) != form.count("{") + 1:
            fail(f"bad-input edit with a blank in a name: {edit}")
        lines.append(line)
    target.write_text("".join(line + "\n" for line in lines))


def extract(args, corner, folder, edits):
    edit_file = folder / "edits.txt"
    write_edits(edits, edit_file)
    env = dict(os.environ,
               CONTROLLER_SOURCE=str(args.netlist.resolve()),
               CONTROLLER_TOP=args.top,
               CONTROLLER_CORNER=corner,
               CONTROLLER_OUT=str(folder.resolve()),
               CONTROLLER_TREE="1" if args.tree else "0",
               CONTROLLER_EDITS=str(edit_file.resolve()))
    for name in ("controllers.v", "delays.sdf.gz", "cells.txt"):
        (folder / name).unlink(missing_ok=True)
    result, elapsed = run_tool(["openroad", "-threads", "4", "-no_init", "-exit",
                                str(HERE / "extract.tcl")],
                               args.timeout, folder / "extract.log", env)
    output = result.stdout + result.stderr
    if result.returncode != 0 or "EXTRACT DONE" not in output:
        errors = [line for line in output.splitlines() if "ERROR" in line or "Error" in line]
        fail(f"extraction at {corner} failed: " + "; ".join(errors[-3:] or ["no EXTRACT DONE"]))
    made = [line for line in output.splitlines() if line.startswith("EXTRACT EDIT ")]
    if len(made) != len(edits):
        fail(f"{len(made)} of {len(edits)} bad-input edits were made")
    for line in made:
        print(f"edit      {line[len('EXTRACT EDIT '):]}")
    cells = {}
    paths = {}
    for line in (folder / "cells.txt").read_text().splitlines():
        fields = line.split()
        if fields[0] == "path":
            paths[fields[1]] = (fields[2], int(fields[3]))
        else:
            cells[fields[1]] = (fields[0], fields[2])
    return cells, paths, elapsed


def write_models(netlist, target):
    kit = Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "asap7" / "verilog" / "stdcell"
    used = sorted(set(re.findall(r"^ (\w+)_ASAP7_75t_(R|L|SL) ", netlist.read_text(), re.M)))
    modules = {}
    primitives = {}
    for family in KIT_FILES:
        found = sorted(kit.glob(f"asap7sc7p5t_{family}_RVT_*.v"))
        if len(found) != 1:
            fail(f"kit model for {family} not found in {kit}")
        text = found[0].read_text()
        for match in re.finditer(r"^module (\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.M | re.S):
            modules[match.group(1)] = match.group(0)
        for match in re.finditer(r"^primitive (\w+)\b.*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))

    # Only the RVT views exist, so each is renamed to the flavour the netlist
    # uses. Edge paths under ifnone are dropped because Icarus rejects them
    # and the SDF never annotates them.
    # The Icarus SDF reader takes each value in the time unit of the cell's
    # module and ignores the SDF timescale, so the models run in picoseconds
    # like the SDF.
    lines = ["// Generated by tests/controller/run.py from the ASAP7 RVT models",
             "`timescale 1ps/1fs"]
    lines += primitives.values()
    for base, flavour in used:
        if base not in modules:
            fail(f"no kit model for {base}")
        body = modules[base].replace(f"{base}_ASAP7_75t_R", f"{base}_ASAP7_75t_{flavour}", 1)
        body = re.sub(r"^\s*ifnone \((pos|neg)edge .*\n", "", body, flags=re.M)
        lines += ["`celldefine", body, "`endcelldefine"]
    target.write_text("\n".join(lines) + "\n")
    return [f"{base}_{flavour}" for base, flavour in used]


def write_sdf(source, target, cells, pick):
    choose = 1 if pick == "max" else 0
    clamped = [0]

    def value(match):
        number = float(match.group(1 + choose))
        if number < 0:
            clamped[0] += 1
            number = 0.0
        return f"({number:.3f})"

    def kept_end(end):
        return "/" not in end or end.split("/")[0] in cells

    out = []
    block = []
    with gzip.open(source, "rt") as handle:
        for line in handle:
            if not block and line.strip() != "(CELL":
                if not re.match(r"^\s*\((VOLTAGE|PROCESS|TEMPERATURE) ", line):
                    out.append(line)
                continue
            block.append(line)
            if line.rstrip() != " )":
                continue
            text = "".join(block)
            block = []
            instance = re.search(r"\(INSTANCE\s*([^)]*)\)", text).group(1).strip()
            if instance and instance not in cells:
                continue
            kept = []
            skip = 0
            depth = 0
            for row in text.splitlines(keepends=True):
                stripped = row.strip()
                if depth:
                    depth += row.count("(") - row.count(")")
                    continue
                if skip:
                    skip -= 1
                    continue
                if stripped.startswith("(TIMINGCHECK"):
                    depth = row.count("(") - row.count(")")
                    continue
                if stripped.startswith("(COND"):
                    skip = 1
                    continue
                # A wire into an output port has no module path in Icarus,
                # and the probes read the root cells themselves
                if stripped.startswith("(INTERCONNECT"):
                    ends = stripped.split()[1:3]
                    if not all(kept_end(end) for end in ends) or "/" not in ends[1]:
                        continue
                kept.append(row)
            out.append(re.sub(r"\((-?[\d.]+)::(-?[\d.]+)\)", value, "".join(kept)))
    target.write_text("".join(out))
    return clamped[0]


def write_probes(target, paths, tree):
    lines = ["// Generated by tests/controller/run.py for controller_tb",
             "module controller_probes (",
             "  output wire dp_out,",
             "  output wire cal_out,",
             "  output wire ring_out,",
             "  output wire dp_sink,",
             "  output wire cal_sink",
             ");"]
    for probe, instance in ROOTS.items():
        lines.append(f"  assign {probe} = controller_tb.dut.{instance}.Y;")
    for domain in ("dp", "cal"):
        root = ROOTS[f"{domain}_out"]
        if tree:
            sink = paths[root][0]
            lines.append(f"  assign {domain}_sink = controller_tb.dut.{sink}.CLK;")
        else:
            lines.append(f"  assign {domain}_sink = 1'b0;")
    lines.append("endmodule")
    target.write_text("\n".join(lines) + "\n")


# ============================================================================
# Simulation log
# ============================================================================

def read_log(text):
    edges = {"scan_en": []}
    captures = []
    shift_starts = []
    phases = {}
    done = None
    for line in text.splitlines():
        if not line.strip():
            continue
        kind = next((name for name, form in LINE_FORMS.items() if form.match(line)), None)
        if kind is None:
            print(f"vvp: {line}")
            fail("unparsed simulator line")
        fields = LINE_FORMS[kind].match(line).groups()
        if kind == "edge":
            edges.setdefault(fields[0], []).append((int(fields[2]), fields[1]))
        elif kind == "phase":
            phases[fields[0]] = int(fields[1])
        elif kind == "scan_en":
            shift_starts.append(int(fields[0]))
            edges["scan_en"].append((int(fields[0]), "1"))
        elif kind == "capture":
            captures.append({"index": int(fields[0]), "dp": int(fields[1]), "cal": int(fields[2]),
                             "fall": int(fields[3])})
            edges["scan_en"].append((int(fields[3]), "0"))
        elif kind == "done":
            done = int(fields[0])
    if done is None:
        fail("simulation ended without DONE")
    if set(phases) != {"func", "test"}:
        fail("simulation log lacks the mode phases")
    for capture in captures:
        later = [start for start in shift_starts if start > capture["fall"]]
        if not later:
            fail(f"capture {capture['index']} has no following shift")
        capture["rise"] = later[0]
    phases["done"] = done
    return edges, captures, phases


def between(edges, start, stop):
    return [(when, level) for when, level in edges if start <= when < stop]


def last_before(edges, when, level):
    found = [time_ for time_, value in edges if time_ <= when and value == level]
    return found[-1] if found else None


def level_at(edges, when):
    found = [value for time_, value in edges if time_ <= when]
    return found[-1] if found else None


def path_delay(source, target, start, stop, level):
    # Median delay from each source edge to the next target edge of the same level
    delays = []
    for when, value in between(source, start, stop):
        if value != level:
            continue
        after = [time_ for time_, out in target if time_ >= when and out == level]
        if after:
            delays.append(after[0] - when)
    return statistics.median(delays) if delays else None


class Checks:

    def __init__(self):
        self.rows = []

    def add(self, corner, probe, name, misses, detail):
        verdict = "PASS" if not misses else "FAIL"
        self.rows.append((corner, probe, name, verdict, detail, misses))

    def missed(self):
        return [row for row in self.rows if row[3] != "PASS"]


def check_probe(checks, corner, probe, domain, edges, captures, phases):
    period = PERIOD[domain]
    source = edges[f"{domain}_in"]
    scan = edges["scan"]
    out = edges[probe]

    unknown = [when for when, level in out if level not in "01" and when >= phases["func"]]
    checks.add(corner, probe, "known", unknown, f"{len(out)} edges, {len(unknown)} unknown after reset")

    # Functional mode passes the raw clock edge for edge
    start = phases["func"] + 3 * period
    stop = phases["test"] - period
    misses = []
    expected = [when for when, level in between(source, start, stop) if level == "1"]
    delay = path_delay(source, out, start, stop, "1")
    seen = []
    if delay is not None:
        seen = [when for when, level in between(out, start + delay, stop + delay) if level == "1"]
    if delay is None or len(seen) != len(expected):
        misses.append(f"{len(seen)} rises for {len(expected)} clock rises")
    checks.add(corner, probe, "func", misses,
               f"{len(expected)} rises, delay {delay if delay is not None else '-'} ps")

    # Shift path delay, from the shift pulses of every capture
    rise_delays = []
    fall_delays = []
    for capture in captures:
        window = (capture["fall"] - SHIFT_CYCLES * SCAN_PERIOD, capture["fall"])
        rise_delays.append(path_delay(scan, out, *window, "1"))
        fall_delays.append(path_delay(scan, out, *window, "0"))
    if None in rise_delays or None in fall_delays:
        checks.add(corner, probe, "shift", ["no shift pulses"], "")
        return
    scan_rise = statistics.median(rise_delays)
    scan_fall = statistics.median(fall_delays)
    checks.add(corner, probe, "shift", [],
               f"scan_clk delay {scan_rise:.0f}/{scan_fall:.0f} ps (rise/fall)")

    # Captures
    counts = {0: 0, 1: 0, 2: 0}
    phase_bins = {0: set(), 1: set(), 2: set()}
    count_misses = []
    width_misses = []
    leak_misses = []
    resume_misses = []
    narrowest = None
    for capture in captures:
        wanted = capture[domain]
        last_shift = last_before(scan, capture["fall"], "1")
        window = between(out, last_shift, capture["rise"])
        label = f"capture {capture['index']}"

        # scan_en phase against the controller's own clock
        clock_rise = last_before(source, capture["fall"], "1")
        phase = (capture["fall"] - clock_rise) / period
        phase_bins[wanted].add(int(phase * PHASE_BINS) % PHASE_BINS)
        counts[wanted] += 1

        # No edge that follows a scan_clk edge inside the window
        for when, level in between(scan, last_shift + 1, capture["rise"]):
            lag = scan_rise if level == "1" else scan_fall
            if level == "0" and when - last_shift == SCAN_PERIOD // 2:
                continue
            for out_time, out_level in window:
                if out_level == level and abs(out_time - when - lag) <= MATCH_PS:
                    leak_misses.append(f"{label}: scan_clk edge at {when} ps reaches the output")

        # Shift resumes with the next scan_clk rise
        resume = [when for when, level in scan if when > capture["rise"] and level == "1"][0]
        first_out = [when for when, level in out if when >= capture["rise"] and level == "1"]
        if not first_out or abs(first_out[0] - resume - scan_rise) > MATCH_PS:
            resume_misses.append(f"{label}: shift does not resume at {resume} ps")

        # The last shift pulse, then exactly the programmed pulses
        levels = "".join(level for _, level in window)
        pulses = window[2:]
        if levels != "10" * (len(levels) // 2) or not levels:
            count_misses.append(f"{label}: edges {levels} do not alternate")
            continue
        if len(pulses) != 2 * wanted:
            count_misses.append(f"{label}: {len(pulses) // 2} pulses for {wanted}")

        # Widths of every high and low phase from the shift pulse on
        for number, (when, level) in enumerate(pulses):
            previous = window[1 + number][0]
            share = (when - previous) / period
            low = level == "1"
            if narrowest is None or share < narrowest[0]:
                narrowest = (share, label)
            if share < MIN_SHARE or (not low and share > MAX_SHARE):
                width_misses.append(f"{label}: {'low' if low else 'high'} phase {share:.3f} T")
        for first, second in zip(pulses[0::2], pulses[2::2]):
            if abs(second[0] - first[0] - period) > period * (1 - MAX_SHARE):
                width_misses.append(f"{label}: pulses {second[0] - first[0]} ps apart")

    checks.add(corner, probe, "count", count_misses,
               "captures with 0/1/2 pulses: " + "/".join(str(counts[number]) for number in (0, 1, 2)))
    detail = "narrowest none"
    if narrowest is not None:
        detail = f"narrowest phase {narrowest[0]:.3f} T ({narrowest[1]})"
    checks.add(corner, probe, "width", width_misses, detail)
    checks.add(corner, probe, "scan_clk", leak_misses, "no scan_clk edge in any capture window"
               if not leak_misses else f"{len(leak_misses)} edges")
    checks.add(corner, probe, "resume", resume_misses, "shift resumes after every capture"
               if not resume_misses else "")
    thin = [f"{number} pulses: {len(phase_bins[number])} phase bins"
            for number in (0, 1, 2) if len(phase_bins[number]) < PHASE_BINS]
    checks.add(corner, probe, "phases", thin,
               "scan_en falls in " + "/".join(str(len(phase_bins[number])) for number in (0, 1, 2))
               + f" of {PHASE_BINS} phase bins")


def ring_windows(captures):
    # A ring pattern has both pulse counts at 0
    return [capture for capture in captures if capture["dp"] == 0 and capture["cal"] == 0]


def in_ring_window(windows, when):
    return next((capture for capture in windows
                 if capture["fall"] + RING_CLEAR <= when <= capture["rise"] - RING_CLEAR), None)


def scan_en_place(edges, captures, when):
    found = [(time_, level) for time_, level in edges["scan_en"] if time_ <= when]
    if not found:
        return "before the first shift"
    edge, level = found[-1]
    key = "fall" if level == "0" else "rise"
    owner = [capture["index"] for capture in captures if capture[key] == edge]
    label = f"capture {owner[0]}" if owner else "first shift"
    return f"{when - edge} ps after scan_en {moves(level)} ({label})"


def moves(level):
    return "rises" if level == "1" else "falls"


def lags(sources, out):
    # Median delay from each source edge to the next output edge of its level
    found = {}
    for level in "01":
        times = [when for when, value in out if value == level]
        delays = []
        for when in (time_ for time_, value in sources if value == level):
            after = bisect.bisect_left(times, when)
            if after < len(times):
                delays.append(times[after] - when)
        found[level] = statistics.median(delays) if delays else None
    return found


def check_ring(checks, corner, edges, captures, phases):
    ring = edges["ring_in"]
    scan = edges["scan"]
    out = edges["ring_out"]
    start = phases["func"]
    windows = ring_windows(captures)

    # clk_ring as the test procedure gives it
    held_misses = []
    for when, level in edges["scan_en"]:
        high = [name for name, clock in (("clk_ring", ring), ("scan_clk", scan))
                if level_at(clock, when) != "0"]
        if high:
            held_misses.append(f"{' and '.join(high)} high as scan_en {moves(level)} at {when} ps")
    pulses = {capture["index"]: "" for capture in windows}
    for when, level in between(ring, phases["test"], phases["done"]):
        capture = in_ring_window(windows, when)
        if capture is None:
            held_misses.append(f"clk_ring {moves(level)} at {when} ps, "
                               + scan_en_place(edges, captures, when))
        else:
            pulses[capture["index"]] += level
    for index, levels in pulses.items():
        if levels != "10":
            held_misses.append(f"capture {index}: clk_ring edges {levels or 'none'} for one pulse")
    moved = len(between(ring, phases["test"], phases["done"]))
    checks.add(corner, "ring_in", "held", held_misses,
               f"{len(edges['scan_en'])} scan_en edges, {moved} clk_ring edges in test mode, "
               f"{len(windows)} ring patterns")

    unknown = [when for when, level in out if level not in "01" and when >= start]
    checks.add(corner, "ring_out", "known", unknown, f"{len(out)} edges, {len(unknown)} unknown after reset")

    # Edges the procedure's clocks give at the root: clk_ring in functional
    # mode and in the pulse of a ring pattern, scan_clk in shift
    ring_given = [(when, level) for when, level in between(ring, start, phases["done"])
                  if when < phases["test"] or in_ring_window(windows, when)]
    scan_given = [(when, level) for when, level in between(scan, phases["test"], phases["done"])
                  if level_at(edges["scan_en"], when) == "1"]
    ring_lag = lags(ring_given, out)
    scan_lag = lags(scan_given, out)
    if None in ring_lag.values() or None in scan_lag.values():
        checks.add(corner, "ring_out", "edges", ["no clk_ring or no scan_clk edge reaches the root"], "")
        return

    # Every given edge meets exactly one root edge within MATCH_PS
    known = [(when, level) for when, level in between(out, start, phases["done"]) if level in "01"]
    times = [when for when, _ in known]
    used = set()
    lost = {"clk_ring": [], "scan_clk": []}
    for name, given, lag in (("clk_ring", ring_given, ring_lag), ("scan_clk", scan_given, scan_lag)):
        for when, level in given:
            target = when + lag[level]
            first = bisect.bisect_left(times, target - MATCH_PS)
            last = bisect.bisect_right(times, target + MATCH_PS)
            match = next((number for number in range(first, last)
                          if number not in used and known[number][1] == level), None)
            if match is None:
                lost[name].append(f"{name} {moves(level)} at {when} ps and the root does not follow, "
                                  + scan_en_place(edges, captures, when))
            else:
                used.add(match)
    checks.add(corner, "ring_out", "shift", lost["scan_clk"],
               f"scan_clk delay {scan_lag['1']:.0f}/{scan_lag['0']:.0f} ps (rise/fall)")
    checks.add(corner, "ring_out", "ring", lost["clk_ring"],
               f"clk_ring delay {ring_lag['1']:.0f}/{ring_lag['0']:.0f} ps (rise/fall), "
               f"{len(windows)} ring pulses")

    # No other root edge, from reset release and across every scan_en edge
    extra = []
    for number, (when, level) in enumerate(known):
        if number in used:
            continue
        causes = []
        for name, clock in (("clk_ring", ring), ("scan_clk", scan)):
            cause = last_before(clock, when, level)
            if cause is not None and when - cause <= 500:
                causes.append(f"{name} at {cause} ps")
        extra.append(f"root {moves(level)} at {when} ps, " + scan_en_place(edges, captures, when)
                     + f", after {' or '.join(causes) or 'no clock edge'}")
    checks.add(corner, "ring_out", "edges", extra,
               f"{len(known)} root edges, all from clk_ring or scan_clk" if not extra
               else f"{len(extra)} of {len(known)} root edges not given by the procedure's clocks")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Clock controller simulation on the netlist")
    parser.add_argument("--source", type=Path, default=ROOT / "rtl",
                        help="RTL folder, placed or routed database (.odb) or synthesized netlist (.v)")
    parser.add_argument("--tree", action="store_true",
                        help="the database has its clock trees; also check one register clock pin")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"], choices=["SS", "FF"])
    parser.add_argument("--case", type=Path,
                        help="bad-input folder with netlist_edits.json, ring_clock.sv or both")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "pulsesim" / "run",
                        help="folder for netlists, SDF, models and logs")
    parser.add_argument("--timeout", type=int, default=600, help="limit per tool, seconds")
    args = parser.parse_args()

    # Tools and files
    for tool in ("openroad", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found on PATH")
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout
    if not re.match(r"Icarus Verilog version 13\.", version):
        fail("iverilog is not release 13: " + (version.splitlines() or ["no version"])[0])
    from_rtl = args.source.is_dir()
    if from_rtl:
        if shutil.which("yosys") is None:
            fail("yosys not found on PATH")
        if not (args.source / "clock_controller.sv").is_file():
            fail(f"no clock_controller.sv in {args.source}")
    elif not args.source.is_file():
        fail(f"missing source {args.source}")
    if args.tree and not args.source.name.endswith(".odb"):
        fail("--tree needs a database")
    edits = []
    ring_source = HERE / "ring_clock.sv"
    if args.case is not None:
        edit_file = args.case / "netlist_edits.json"
        case_ring = args.case / "ring_clock.sv"
        if not edit_file.is_file() and not case_ring.is_file():
            fail(f"no netlist_edits.json or ring_clock.sv in {args.case}")
        if edit_file.is_file():
            edits = json.loads(edit_file.read_text())["edits"]
        if case_ring.is_file():
            ring_source = case_ring
            print(f"stimulus  clk_ring from {ring_source}")
    bench = HERE / "controller_tb.sv"
    for needed in (bench, ring_source):
        if not needed.is_file():
            fail(f"missing {needed}")

    print(f"source    {args.source}{' (clock trees)' if args.tree else ''}")
    args.netlist = args.source
    args.top = "bloemhof_imc"
    if from_rtl:
        args.netlist = synthesize(args)
        args.top = "controller_roots"
    checks = Checks()
    for corner in args.corners:
        folder = args.build / corner
        folder.mkdir(parents=True, exist_ok=True)

        # Netlist and delays
        cells, paths, extract_time = extract(args, corner, folder, edits)
        netlist = folder / "controllers.v"
        pick = "max" if corner == "SS" else "min"
        clamped = write_sdf(folder / "delays.sdf.gz", folder / "icarus.sdf", cells, pick)
        models = write_models(netlist, folder / "cells.v")
        write_probes(folder / "probes.sv", paths, args.tree)
        tree_note = ""
        if args.tree:
            tree_note = ", tree " + ", ".join(f"{paths[root][0]} after {paths[root][1]} cells"
                                              for root in (ROOTS["dp_out"], ROOTS["cal_out"]))
        print(f"extract   {extract_time:6.1f} s  {corner}: {len(cells)} cells of {len(models)} kinds, "
              f"{pick} delays, {clamped} negative delays set to 0{tree_note}")

        # Compile
        model = folder / "controller_tb.vvp"
        model.unlink(missing_ok=True)
        sources = [bench, ring_source, folder / "probes.sv", netlist, folder / "cells.v"]
        compiled, compile_time = run_tool(
            ["iverilog", "-g2012", "-gspecify", "-ginterconnect", "-s", "controller_tb",
             f"-DCONTROLLER_TOP={args.top}", "-o", str(model)] + [str(path) for path in sources],
            args.timeout, folder / "compile.log")
        notes = 0
        for line in (compiled.stdout + compiled.stderr).splitlines():
            if any(note.match(line) for note in COMPILE_NOTES):
                notes += 1
            elif line.strip():
                print(f"iverilog: {line}")
                fail("iverilog printed a line that is not a known note")
        if compiled.returncode != 0 or not model.is_file():
            fail(f"iverilog exited with {compiled.returncode}")

        # Simulate
        simulated, run_time = run_tool(["vvp", "-n", str(model), "-sdf-warn", f"+sdf={folder / 'icarus.sdf'}"],
                                       args.timeout, folder / "sim.log")
        if simulated.returncode != 0:
            fail(f"vvp exited with {simulated.returncode}")
        edges, captures, phases = read_log(simulated.stdout + simulated.stderr)
        print(f"simulate  {compile_time + run_time:6.1f} s  {corner}: {len(captures)} captures")

        for domain in ("dp", "cal"):
            check_probe(checks, corner, f"{domain}_out", domain, edges, captures, phases)
            if args.tree:
                check_probe(checks, corner, f"{domain}_sink", domain, edges, captures, phases)
        check_ring(checks, corner, edges, captures, phases)

    # Verdict
    for corner, probe, name, verdict, detail, misses in checks.rows:
        print(f"  {corner}  {probe:<9} {name:<9} {verdict:<5} {detail}")
        for miss in misses[:4]:
            print(f"      {miss}")
        if len(misses) > 4:
            print(f"      and {len(misses) - 4} more")
    missed = checks.missed()
    if missed:
        fail(f"{len(missed)} of {len(checks.rows)} controller checks missed ({args.source})")
    print(f"PASS clock controller check, {len(checks.rows)} checks ({args.source})")


if __name__ == "__main__":
    main()
