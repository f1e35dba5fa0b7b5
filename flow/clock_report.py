#!/usr/bin/env python3
# ============================================================================
# clock_report.py : clock insertion and skew by mode, corner and domain
# ============================================================================

import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "flow" / "clock_report.tcl"

MODES = ("func", "capture", "shift")
CORNERS = ("SS", "TT", "FF")
TABLE_CORNERS = ("SS", "FF")
# The caps name no mode, so they hold wherever the functional clocks run
CHECKED_MODES = ("func", "capture")
CHECKED_CORNER = "SS"
SLEW_CORNER = "TT"

# Targets of the Bloemhof-IMC specification, section 10.1, and the tree test
LIMITS = {
    "insertion_ps": 350.0,
    "skew_ps": 80.0,
    "net_fanout": 100,
    "macro_clock_slew_ps": 60.0,
    "macro_clock_pins": 24,
    "domains": ["clk_dp", "clk_cal", "clk_ring"],
}

LISTED_SINKS = 5
LISTED_ODD_PINS = 20

# ============================================================================
# Raw session output
# ============================================================================

SESSION = re.compile(r"session (\S+) (\S+) (placement|spef)$")
CLOCK = re.compile(r"clock (\S+) (\S+) ([01]) (\S*)$")
SINK = re.compile(r"sink (\S+) (\S+) (\S+) (\S+) (flop|macro) (\S+) (\S+)$")
UNCLOCKED = re.compile(r"unclocked (flop|macro) (\S+)$")
END = re.compile(r"end (\d+)$")

# OpenSTA only warns about a constraint object that matches nothing
LOG_ERROR = re.compile(r"^\[ERROR |STA-\d+\].*(not found|no .* (found|match))")


def parse_raw(path):
    """Session records, strictly: any unknown line or a missing end fails."""
    errors = []
    session = None
    clocks = {}
    sinks = []
    unclocked = []
    end = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if end is not None:
            errors.append(f"{path.name}:{number}: line after the end record")
        elif match := SINK.match(line):
            names, late, early, slew, kind, net, pin = match.groups()
            try:
                late = float(late)
                early = float(early)
                slew = float(slew)
            except ValueError:
                errors.append(f"{path.name}:{number}: unparsed arrival: {line}")
                continue
            sinks.append({"clocks": names.split(","), "late": late, "early": early,
                          "slew": slew, "kind": kind, "net": net, "pin": pin})
        elif match := UNCLOCKED.match(line):
            unclocked.append({"kind": match.group(1), "pin": match.group(2)})
        elif match := CLOCK.match(line):
            name, period, propagated, ports = match.groups()
            clocks[name] = {"period_ps": float(period), "propagated": propagated == "1",
                            "ports": ports.split(",") if ports else []}
        elif match := SESSION.match(line):
            session = {"mode": match.group(1), "corner": match.group(2),
                       "parasitics": match.group(3)}
        elif match := END.match(line):
            end = int(match.group(1))
        else:
            errors.append(f"{path.name}:{number}: unparsed line: {line[:120]}")
    if session is None:
        errors.append(f"{path.name}: no session record")
    if end is None:
        errors.append(f"{path.name}: no end record, so the output is incomplete")
    elif end != len(sinks) + len(unclocked):
        errors.append(f"{path.name}: end record counts {end} sinks, "
                      f"{len(sinks) + len(unclocked)} were read")
    if not sinks:
        errors.append(f"{path.name}: no clocked sink")
    return session, clocks, sinks, unclocked, errors


def pin_list(records, key):
    return [{"pin": record["pin"], "ps": round(record[key], 2)} for record in records]


def summarize(clocks, sinks, unclocked):
    """Figures of one session by domain, in ps."""
    domains = {}
    multiclock = [sink for sink in sinks if len(sink["clocks"]) > 1]
    for name in sorted({clock for sink in sinks for clock in sink["clocks"]}):
        members = [sink for sink in sinks if name in sink["clocks"]]
        members.sort(key=lambda sink: sink["late"])
        late = [sink["late"] for sink in members]
        fanout = {}
        for sink in members:
            fanout[sink["net"]] = fanout.get(sink["net"], 0) + 1
        widest = max(fanout, key=fanout.get)
        domains[name] = {
            "ports": clocks.get(name, {}).get("ports", []),
            "propagated": clocks.get(name, {}).get("propagated", False),
            "sinks": len(members),
            "flops": sum(1 for sink in members if sink["kind"] == "flop"),
            "macros": sum(1 for sink in members if sink["kind"] == "macro"),
            "min_ps": round(late[0], 2),
            "mean_ps": round(sum(late) / len(late), 2),
            "max_ps": round(late[-1], 2),
            "skew_ps": round(late[-1] - late[0], 2),
            "early_min_ps": round(min(sink["early"] for sink in members), 2),
            "sink_nets": len(fanout),
            "widest_net": widest,
            "widest_net_fanout": fanout[widest],
            "latest": pin_list(members[::-1][:LISTED_SINKS], "late"),
            "earliest": pin_list(members[:LISTED_SINKS], "late"),
        }
    macros = sorted((sink for sink in sinks if sink["kind"] == "macro"),
                    key=lambda sink: -sink["slew"])
    arrivals = [{"pin": sink["pin"], "clock": ",".join(sink["clocks"]),
                 "late_ps": round(sink["late"], 2), "early_ps": round(sink["early"], 2)}
                for sink in sorted(macros, key=lambda sink: sink["pin"])]
    return {
        "sinks": len(sinks) + len(unclocked),
        "macro_slews": pin_list(macros, "slew"),
        "macro_arrivals": arrivals,
        "unclocked_count": len(unclocked),
        "unclocked": [record["pin"] for record in unclocked[:LISTED_ODD_PINS]],
        "multiclock_count": len(multiclock),
        "multiclock": [{"pin": sink["pin"], "clocks": sink["clocks"]}
                       for sink in multiclock[:LISTED_ODD_PINS]],
        "domains": domains,
    }


# ============================================================================
# Sessions
# ============================================================================

def run_session(mode, corner, args, out):
    """One OpenROAD session, as its summary or a list of errors."""
    raw = out / "raw" / f"{mode}_{corner}.txt"
    log = out / "logs" / f"{mode}_{corner}.log"
    raw.unlink(missing_ok=True)
    spef = args.spef.get(corner, "")
    environment = dict(os.environ, ROOT=str(args.root), ODB=str(args.odb), MODE=mode,
                       CORNER=corner, SPEF=str(spef), RAW=str(raw))
    command = [args.openroad, "-threads", str(args.threads), "-no_init", "-exit", str(SCRIPT)]
    start = time.monotonic()
    # Each session has its own process group, so a time-out ends all of it
    with log.open("w") as stream:
        process = subprocess.Popen(command, cwd=args.root, env=environment, stdout=stream,
                                   stderr=subprocess.STDOUT, start_new_session=True)
        try:
            process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None, [f"{mode} {corner}: no result within {args.timeout} s (log {log})"], \
                time.monotonic() - start
    seconds = time.monotonic() - start
    if process.returncode != 0:
        tail = log.read_text(errors="replace").strip().splitlines()[-3:]
        return None, [f"{mode} {corner}: openroad exited with {process.returncode} "
                      f"(log {log}): {' | '.join(tail)}"], seconds
    if not raw.is_file():
        return None, [f"{mode} {corner}: openroad wrote no {raw}"], seconds
    flagged = [line for line in log.read_text(errors="replace").splitlines()
               if LOG_ERROR.search(line)]
    if flagged:
        return None, [f"{mode} {corner}: {len(flagged)} error(s) in {log}, "
                      f"first: {flagged[0][:160]}"], seconds
    session, clocks, sinks, unclocked, errors = parse_raw(raw)
    if session and (session["mode"], session["corner"]) != (mode, corner):
        errors.append(f"{raw.name}: the session record names {session['mode']} "
                      f"{session['corner']}")
    if errors:
        return None, [f"{mode} {corner}: {error}" for error in errors], seconds
    summary = summarize(clocks, sinks, unclocked)
    summary["parasitics"] = session["parasitics"]
    summary["seconds"] = round(seconds, 1)
    return summary, [], seconds


# ============================================================================
# Check
# ============================================================================

def check(report, tree_only=False):
    """Every miss against the limits, from the figures of the report alone."""
    try:
        return check_figures(report, tree_only)
    except (AttributeError, KeyError, IndexError, TypeError, ValueError) as error:
        return [f"the report is malformed ({type(error).__name__}: {error})"]


def check_figures(report, tree_only):
    failures = list(report.get("session_failures", []))
    limits = report.get("limits")
    if not isinstance(limits, dict) or any(key not in limits for key in LIMITS):
        return failures + ["the report has no complete limits section"]

    sessions = report.get("modes", {})
    for mode, corners in report.get("requested", {}).items():
        for corner in corners:
            if corner not in sessions.get(mode, {}):
                failures.append(f"{mode} {corner}: no figures in the report")

    for mode in CHECKED_MODES:
        checked = sessions.get(mode, {}).get(CHECKED_CORNER)
        where = f"{mode} {CHECKED_CORNER}"
        if checked is None:
            missing = f"{where}: no figures in the report"
            if missing not in failures:
                failures.append(missing)
            continue
        failures += check_session(where, checked, limits, tree_only)

    # SRAM clock pins are no registers to the sign-off's clock slew check,
    # so their slew is capped here, at the corner of that limit
    for mode in CHECKED_MODES:
        where = f"{mode} {SLEW_CORNER}"
        checked = sessions.get(mode, {}).get(SLEW_CORNER)
        if checked is None:
            missing = f"{where}: no figures in the report"
            if missing not in failures:
                failures.append(missing)
            continue
        slews = checked.get("macro_slews", [])
        if len(slews) != limits["macro_clock_pins"]:
            failures.append(f"{where}: {len(slews)} SRAM clock pin slews in the report, "
                            f"{limits['macro_clock_pins']} expected")
        for record in slews:
            if record["ps"] > limits["macro_clock_slew_ps"]:
                failures.append(f"{where}: SRAM clock pin {record['pin']} slew "
                                f"{record['ps']:.1f} ps is above "
                                f"{limits['macro_clock_slew_ps']:.0f} ps")
    return failures


def check_session(where, checked, limits, tree_only):
    failures = []
    if checked.get("unclocked_count", 1):
        failures.append(f"{where}: {checked.get('unclocked_count')} sink(s) with no clock, "
                        f"such as {', '.join(checked.get('unclocked', [])[:3])}")
    if checked.get("multiclock_count", 1):
        failures.append(f"{where}: {checked.get('multiclock_count')} sink(s) reached by "
                        f"two clocks")

    # A gated SRAM clock pin counts in its domain's insertion and skew
    macros = sum(domain.get("macros", 0) for domain in checked.get("domains", {}).values())
    if macros != limits["macro_clock_pins"]:
        failures.append(f"{where}: {macros} SRAM clock pins reached by a clock, "
                        f"{limits['macro_clock_pins']} expected")

    domains = checked.get("domains", {})
    for name in sorted(set(domains) - set(limits["domains"])):
        failures.append(f"{where}: {name} reaches {domains[name]['sinks']} sink(s), "
                        f"although only {', '.join(limits['domains'])} should")
    for name in limits["domains"]:
        domain = domains.get(name)
        if domain is None or not domain.get("sinks"):
            failures.append(f"{where}: domain {name} reaches no sink")
            continue
        if not domain.get("propagated"):
            failures.append(f"{where}: {name} is an ideal clock")
        if domain["widest_net_fanout"] > limits["net_fanout"]:
            failures.append(f"{where}: {name} has no built tree, net {domain['widest_net']} "
                            f"drives {domain['widest_net_fanout']} sinks "
                            f"(at most {limits['net_fanout']})")
        if tree_only:
            continue
        if domain["max_ps"] > limits["insertion_ps"]:
            latest = domain["latest"][0]["pin"] if domain.get("latest") else "?"
            failures.append(f"{where}: {name} insertion {domain['max_ps']:.1f} ps is above "
                            f"{limits['insertion_ps']:.0f} ps (at {latest})")
        if domain["skew_ps"] > limits["skew_ps"]:
            failures.append(f"{where}: {name} skew {domain['skew_ps']:.1f} ps is above "
                            f"{limits['skew_ps']:.0f} ps")
    return failures


# ============================================================================
# Tables
# ============================================================================

def port_rows(report):
    """Insertion at each clock port, functional clocks in func and scan_clk in shift."""
    rows = []
    sessions = report.get("modes", {})
    for mode, only in (("func", None), ("shift", "scan_clk")):
        names = set()
        for figures in sessions.get(mode, {}).values():
            names.update(figures["domains"])
        for name in sorted(names):
            if only is not None and name != only:
                continue
            row = {"mode": mode, "clock": name}
            for corner in TABLE_CORNERS:
                domain = sessions.get(mode, {}).get(corner, {}).get("domains", {}).get(name)
                if domain is None:
                    continue
                row["port"] = ",".join(domain["ports"])
                row[corner] = {key: domain[key] for key in ("mean_ps", "min_ps", "max_ps")}
            rows.append(row)
    return rows


def format_ports(rows):
    lines = [f"{'port':<10} {'mode':<8} {'SS mean':>8} {'SS min':>8} {'SS max':>8} "
             f"{'FF mean':>8} {'FF min':>8} {'FF max':>8}"]
    for row in rows:
        cells = []
        for corner in TABLE_CORNERS:
            figures = row.get(corner)
            for key in ("mean_ps", "min_ps", "max_ps"):
                cells.append(f"{figures[key]:8.1f}" if figures else f"{'-':>8}")
        lines.append(f"{row.get('port', row['clock']):<10} {row['mode']:<8} {' '.join(cells)}")
    return "\n".join(lines)


def format_macro_slews(report):
    lines = [f"{'mode':<8} {'corner':<6} {'SRAM clock pin':<28} {'slew':>8}"]
    for mode in CHECKED_MODES:
        figures = report.get("modes", {}).get(mode, {}).get(SLEW_CORNER, {})
        for record in figures.get("macro_slews", []):
            lines.append(f"{mode:<8} {SLEW_CORNER:<6} {record['pin']:<28} {record['ps']:8.1f}")
    return "\n".join(lines)


def format_macro_arrivals(report):
    lines = [f"{'mode':<8} {'corner':<6} {'SRAM clock pin':<28} {'clock':<9} {'late':>8} "
             f"{'early':>8} {'mean':>8}"]
    for mode in CHECKED_MODES:
        figures = report.get("modes", {}).get(mode, {}).get(CHECKED_CORNER, {})
        for record in figures.get("macro_arrivals", []):
            mean = figures["domains"][record["clock"]]["mean_ps"]
            lines.append(f"{mode:<8} {CHECKED_CORNER:<6} {record['pin']:<28} {record['clock']:<9} "
                         f"{record['late_ps']:8.1f} {record['early_ps']:8.1f} {mean:8.1f}")
    return "\n".join(lines)


def format_domains(report):
    lines = [f"{'mode':<8} {'corner':<6} {'clock':<9} {'sinks':>6} {'min':>8} {'mean':>8} "
             f"{'max':>8} {'skew':>8} {'nets':>5} {'widest':>6}"]
    for mode, corners in report.get("modes", {}).items():
        for corner, figures in corners.items():
            for name, domain in figures["domains"].items():
                lines.append(f"{mode:<8} {corner:<6} {name:<9} {domain['sinks']:>6} "
                             f"{domain['min_ps']:8.1f} {domain['mean_ps']:8.1f} "
                             f"{domain['max_ps']:8.1f} {domain['skew_ps']:8.1f} "
                             f"{domain['sink_nets']:>5} {domain['widest_net_fanout']:>6}")
            if figures["unclocked_count"] or figures["multiclock_count"]:
                lines.append(f"{mode:<8} {corner:<6} {figures['unclocked_count']} sink(s) "
                             f"without a clock, {figures['multiclock_count']} with two")
    return "\n".join(lines)


# ============================================================================
# Main
# ============================================================================

def read_limits(path):
    limits = dict(LIMITS)
    if path is None:
        return limits
    given = tomllib.loads(Path(path).read_text())
    unknown = set(given) - set(LIMITS)
    if unknown:
        raise ValueError(f"{path}: unknown limit(s) {', '.join(sorted(unknown))}")
    limits.update(given)
    return limits


def shown(path):
    """A path relative to the repository where it lies inside it."""
    try:
        return str(path.relative_to(ROOT))
    except ValueError:
        return str(path)


def corner_file(text):
    corner, _, path = text.partition("=")
    if corner not in CORNERS or not path:
        raise argparse.ArgumentTypeError(f"expected CORNER=FILE with a corner of {CORNERS}")
    return corner, Path(path).absolute()


def finish(report, out, tree_only=False):
    if not isinstance(report, dict):
        print("clock_report: FAIL the report is not a JSON object")
        return 1
    report["failures"] = check(report, tree_only)
    if tree_only:
        report["insertion_and_skew"] = "reported, not judged (--tree-only)"
    try:
        domains = format_domains(report)
        ports = format_ports(port_rows(report))
        slews = format_macro_slews(report)
        arrivals = format_macro_arrivals(report)
    except (AttributeError, KeyError, TypeError, ValueError):
        domains = ports = slews = arrivals = ""
    if out is not None:
        (out / "clock_report.json").write_text(json.dumps(report, indent=2) + "\n")
        (out / "clock_ports.txt").write_text(ports + "\n")
        (out / "sram_clock_slew.txt").write_text(slews + "\n")
        (out / "sram_clock_arrival.txt").write_text(arrivals + "\n")
    if report.get("modes"):
        print("clock_report: insertion in ps is each sink's latest rising arrival, with the signed-off "
              "driving cell on every clock port (interfaces.sdc) and without derates")
        print(domains)
        print()
        print(ports)
        print()
        print(slews)
        print()
        print(arrivals)
        print()
    for failure in report["failures"]:
        print(f"clock_report: FAIL {failure}")
    if report["failures"]:
        print(f"clock_report: {len(report['failures'])} failure(s)")
        return 1
    print("clock_report: pass")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Clock insertion and skew by mode, corner and domain")
    parser.add_argument("--odb", type=Path, default=ROOT / "build" / "flow" / "7_cts.odb")
    parser.add_argument("--spef", type=corner_file, action="append", default=[],
                        metavar="CORNER=FILE")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "clockrep")
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--limits", type=Path)
    parser.add_argument("--root", type=Path, default=ROOT)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--tree-only", action="store_true",
                        help="judge SRAM clock pin slew and the tree's sinks; report "
                             "insertion and skew without judging them")
    parser.add_argument("--check", type=Path, metavar="REPORT",
                        help="check a written clock_report.json again, without OpenROAD")
    args = parser.parse_args()

    try:
        limits = read_limits(args.limits)
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"clock_report: FAIL limits: {error}")
        return 1

    if args.check is not None:
        try:
            report = json.loads(args.check.read_text())
        except (OSError, ValueError) as error:
            print(f"clock_report: FAIL {args.check}: {error}")
            return 1
        if args.limits is not None:
            report["limits"] = limits
        elif isinstance(report.get("limits"), dict):
            # A report older than a limit is judged by the limit's value today
            report["limits"] = {**limits, **report["limits"]}
        return finish(report, None, args.tree_only)

    modes = [mode for mode in args.modes.split(",") if mode]
    corners = [corner for corner in args.corners.split(",") if corner]
    unknown = [name for name in modes + corners if name not in MODES + CORNERS]
    if unknown or set(CHECKED_MODES) - set(modes) or {CHECKED_CORNER, SLEW_CORNER} - set(corners):
        print(f"clock_report: FAIL modes {modes} and corners {corners} must be among "
              f"{MODES} and {CORNERS} and include {' and '.join(CHECKED_MODES)} at "
              f"{CHECKED_CORNER} and {SLEW_CORNER}")
        return 1
    args.spef = dict(args.spef)
    args.root = args.root.absolute()
    args.odb = args.odb.absolute()

    missing = []
    if shutil.which(args.openroad) is None:
        missing.append(f"tool {args.openroad}")
    for path in [args.odb, SCRIPT, args.root / "flow" / "platform.tcl",
                 args.root / "flow" / "backend.cfg", *args.spef.values(),
                 *(args.root / "constraints" / f"{mode}.sdc" for mode in modes)]:
        if not path.is_file():
            missing.append(str(path))
    if missing:
        for item in missing:
            print(f"clock_report: FAIL missing {item}")
        return 1

    out = args.out.absolute()
    for folder in (out, out / "raw", out / "logs"):
        folder.mkdir(parents=True, exist_ok=True)
    (out / "clock_report.json").unlink(missing_ok=True)

    report = {
        "generated_by": "flow/clock_report.py",
        "command": " ".join(["flow/clock_report.py", *sys.argv[1:]]),
        "database": shown(args.odb),
        "spef": {corner: shown(path) for corner, path in args.spef.items()},
        "limits": limits,
        "requested": {mode: corners for mode in modes},
        "modes": {},
        "session_failures": [],
    }
    sessions = [(mode, corner) for mode in modes for corner in corners]
    start = time.monotonic()
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = list(pool.map(lambda pair: run_session(*pair, args, out), sessions))
    for (mode, corner), (summary, errors, seconds) in zip(sessions, results):
        print(f"clock_report: {mode} {corner} {'done' if summary else 'failed'} "
              f"in {seconds:.0f} s")
        report["session_failures"].extend(errors)
        if summary is not None:
            report["modes"].setdefault(mode, {})[corner] = summary
    report["seconds"] = round(time.monotonic() - start, 1)
    report["ports"] = port_rows(report)
    return finish(report, out, args.tree_only)


if __name__ == "__main__":
    sys.exit(main())
