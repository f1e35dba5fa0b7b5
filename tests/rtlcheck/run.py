#!/usr/bin/env python3
# ============================================================================
# run.py : lockstep run of RTL and netlist accumulator
# ============================================================================

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent

MODULE = "ls_accumulator"
ACC_W = 48
SLICE_W = 12
SAMPLE_W = 16
DIGITS = 8
FINISH_LAST = 6
KIT_FILES = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]

# Flip-flop names of the netlist, as Yosys leaves them, and the RTL register
# bit that each one holds. Synthesis names a flop after any net that it
# drives, so the input and digit ranks turn up under encoder and tree names.
# Synthesis merges equal registers (the odd sample_digits bits into
# digit_neg, the seven copies of first_take and of second_take into one
# each), and such a flop is paired with the RTL copy it is named after.
PRODUCT_SCOPE = r"g_row\[\d+\]\.g_square\[\d+\]\.g_tree|g_cross\[\d+\]"

NAME_FORMS = [
    (re.compile(r"^sums\[(\d+)\]$"),
     lambda k: f"rtl.g_sum[{k // ACC_W}].u_sum.part[{k % ACC_W // SLICE_W}][{k % SLICE_W}]"),
    (re.compile(r"^(g_sum\[\d+\]\.u_sum\.carry_out)\[(\d+)\]$"),
     lambda name, k: f"rtl.{name}[{k}]"),
    (re.compile(rf"^({PRODUCT_SCOPE})\.product\[(\d+)\]$"),
     lambda scope, k: f"rtl.{scope}.product[{k}]"),
    (re.compile(rf"^({PRODUCT_SCOPE})\.(first_take|second_take)$"),
     lambda scope, name: f"rtl.{scope}.{name}"),
    (re.compile(r"^(digit_one|digit_two|digit_neg)\[(\d+)\]$"),
     lambda name, k: f"rtl.{name}[{k // DIGITS}][{k % DIGITS}]"),
    (re.compile(r"^(sample_input|sample_digits)\[(\d+)\]$"),
     lambda name, k: f"rtl.{name}[{k // SAMPLE_W}][{k % SAMPLE_W}]"),
    (re.compile(r"^encoded_neg\[(\d+)\]$"),
     lambda k: f"rtl.sample_input[{k // DIGITS}][{2 * (k % DIGITS) + 1}]"),
    (re.compile(r"^encoded_one\[(\d+)\]$"),
     lambda k: f"rtl.sample_input[{k // DIGITS}][{2 * (k % DIGITS)}]"),
    (re.compile(r"^g_digits\[(\d+)\]\.u_encoder\.extended\[(\d+)\]$"),
     lambda i, b: f"rtl.sample_input[{i}][{b - 1}]"),
    (re.compile(r"^g_row\[(\d+)\]\.g_square\[\d+\]\.g_tree\.u_tree\.doubled\[(\d+)\]$"),
     lambda i, b: f"rtl.sample_digits[{i}][{b - 1}]"),
    (re.compile(r"^g_cross\[\d+\]\.u_cross\.doubled\[(\d+)\]$"),
     lambda b: f"rtl.reference_digits[{b - 1}]"),
    (re.compile(r"^(finish_delay|reference_input|reference_digits)\[(\d+)\]$"),
     lambda name, k: f"rtl.{name}[{k}]"),
    (re.compile(r"^(accept_input|accept_digits|second|second_input|second_digits)$"),
     lambda name: f"rtl.{name}"),
    (re.compile(r"^ready$"),
     lambda: f"rtl.finish_delay[{FINISH_LAST}]"),
]

# Accumulator state that the bench replaces with random values
DEPOSITED = re.compile(r"^rtl\.g_sum\[\d+\]\.u_sum\.(part|carry_out)\[")

FLOP = re.compile(r"^\s*reg \\(\S+)\$_\w+\.IQN ;$")
STATE = re.compile(r"^\s*reg\s")

COMPILE_NOTES = [
    re.compile(r"^.*:\d+: sorry: constant selects in always_\* processes are not fully supported "
               r"\(the process will be sensitive to all bits in '.*'\)\.$"),
]

LINE_FORMS = {
    "diff": re.compile(r"^DIFF \d+ .*$"),
    "result": re.compile(r"^LOCKSTEP (PASS|FAIL) seed (\d+) cycles (\d+) deposits (\d+) "
                         r"register compares (\d+) mismatches (\d+)$"),
    "finish": re.compile(r"^\S+:\d+: \$finish called at \d+ \(1ps\)$"),
}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def run_tool(command, timeout, log, cwd=None):
    start = time.monotonic()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=cwd)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} passed its time-out of {timeout} s")
    log.write_text(result.stdout + result.stderr)
    return result, time.monotonic() - start


def extract_module(netlist, target):
    text = netlist.read_text()
    start = re.search(rf"^module {MODULE}\(", text, re.M)
    if start is None:
        fail(f"no module {MODULE} in {netlist}")
    end = text.index("endmodule", start.start()) + len("endmodule")
    target.write_text(text[start.start():end] + "\n")


def mutate(netlist, rules):
    # Each rule line names two flops whose D nets are exchanged
    text = netlist.read_text()
    for line in rules.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        found = []
        for name in line.split():
            match = re.search(rf"\\{re.escape(name)}\$\w+\s+\(\s*\.CLK\(\w+\),\s*\.D\((\w+|\\\S+ )\)", text)
            if match is None:
                fail(f"mutation names no flop: {name}")
            found.append(match)
        if len(found) != 2:
            fail(f"mutation line does not name two flops: {line}")
        edits = sorted(((match.start(1), match.end(1), other.group(1))
                        for match, other in ((found[0], found[1]), (found[1], found[0]))), reverse=True)
        for begin, finish, net in edits:
            text = text[:begin] + net + text[finish:]
    netlist.write_text(text)


def write_gate_model(args, netlist, build):
    libraries = []
    flow_home = Path(args.flow_home)
    for kind in KIT_FILES:
        for vt in ("L", "R"):
            found = sorted((flow_home / "platforms/asap7/lib/NLDM").glob(f"asap7sc7p5t_{kind}_{vt}VT_SS_nldm_*"))
            if not found:
                fail(f"no {kind} {vt}VT SS Liberty under {flow_home}")
            libraries.append(found[-1])
    script = build / "gates.ys"
    lines = [f"read_liberty -ignore_miss_func {path}" for path in libraries]
    lines += [f"read_verilog {netlist}",
              f"rename {MODULE} {MODULE}_gates",
              f"hierarchy -top {MODULE}_gates",
              "flatten",
              "opt_clean",
              f"write_verilog -noattr {build / 'gates.v'}"]
    script.write_text("\n".join(lines) + "\n")
    result, elapsed = run_tool(["yosys", "-q", "-s", str(script)], args.timeout, build / "gates.log")
    if result.returncode != 0:
        fail(f"yosys exited with {result.returncode}, see {build / 'gates.log'}")
    for line in (result.stdout + result.stderr).splitlines():
        if line.strip():
            print(f"yosys: {line}")
            fail("yosys printed a line in quiet mode")
    return elapsed


def write_pairs(build):
    pairs = []
    skipped = []
    flops = []
    for line in (build / "gates.v").read_text().splitlines():
        found = FLOP.match(line)
        if found:
            flops.append((found.group(1), line.split()[1]))
        elif STATE.match(line):
            skipped.append(line.strip())
    for name, flop in flops:
        for form, target in NAME_FORMS:
            match = form.match(name)
            if match:
                values = [int(v) if v.isdigit() else v for v in match.groups()]
                pairs.append((name, flop, target(*values)))
                break
        else:
            skipped.append(name)

    compare = ["  task automatic compare_registers();"]
    deposit = ["  task automatic deposit_state();", "    logic value;"]
    for name, flop, target in pairs:
        compare += [f"    compared++;",
                    f"    if ({target} !== ~net.{flop} || $isunknown({target})) begin",
                    f"      if (mismatches < 20) $display(\"DIFF %0d {name} rtl %b net %b\", cycle, "
                    f"{target}, ~net.{flop} );",
                    f"      mismatches++;",
                    f"    end"]
        if DEPOSITED.match(target):
            deposit += [f"    value = $urandom;",
                        f"    {target} = value;",
                        f"    net.{flop}  = ~value;"]
    compare.append("  endtask")
    deposit.append("  endtask")
    (build / "pairs.svh").write_text("\n".join(compare + [""] + deposit) + "\n")
    return pairs, skipped


def main():
    parser = argparse.ArgumentParser(description="Lockstep run of the RTL and netlist ls_accumulator")
    parser.add_argument("--netlist", type=Path, required=True, help="synthesized netlist (1_synth.v)")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="RTL folder")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "rtlcheck", help="work folder")
    parser.add_argument("--mutate", type=Path, help="flop pairs whose D pins are exchanged first")
    parser.add_argument("--seeds", type=int, default=2, help="number of seeds")
    parser.add_argument("--flow-home", default="/opt/orfs/flow", help="kit installation")
    parser.add_argument("--timeout", type=int, default=1200, help="limit per tool, seconds")
    args = parser.parse_args()

    for tool in ("yosys", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found on PATH")
    if not args.netlist.is_file():
        fail(f"no netlist {args.netlist}")
    if args.seeds < 1:
        fail(f"no seed to run ({args.seeds})")

    build = args.build.resolve()
    build.mkdir(parents=True, exist_ok=True)

    # Gate model
    netlist = build / f"{MODULE}_synth.v"
    extract_module(args.netlist, netlist)
    if args.mutate:
        mutate(netlist, args.mutate)
    elapsed = write_gate_model(args, netlist, build)
    pairs, skipped = write_pairs(build)
    print(f"gate model {elapsed:6.1f} s  {len(pairs)} flops paired, {len(skipped)} not paired")
    for name in skipped:
        print(f"  not paired: {name}")
    if skipped:
        fail(f"{len(skipped)} flops of the netlist have no RTL register")
    if not pairs:
        fail("no flop of the netlist was paired with an RTL register")
    held = {}
    for name, _, target in pairs:
        held.setdefault(target, []).append(name)
    shared = {target: names for target, names in held.items() if len(names) > 1}
    for target, names in sorted(shared.items()):
        print(f"  {target} held by {' '.join(names)}")
    if shared:
        fail(f"{len(shared)} RTL register bits are paired with more than one flop")
    deposited = sum(1 for _, _, target in pairs if DEPOSITED.match(target))
    if deposited == 0:
        fail("no accumulator flop takes a deposited state")

    # Compile
    design = json.loads((ROOT / "design.json").read_text())
    sources = [args.rtl.resolve() / name[len("rtl/"):] for name in design["files"] if name.startswith("rtl/")]
    sources += [build / "gates.v", HERE / "ls_accumulator_tb.sv"]
    model = build / "lockstep.vvp"
    if model.exists():
        model.unlink()
    compiled, elapsed = run_tool(["iverilog", "-g2012", "-s", "ls_accumulator_tb", "-I", str(build),
                                  "-o", str(model)] + [str(path) for path in sources],
                                 args.timeout, build / "compile.log")
    for line in (compiled.stdout + compiled.stderr).splitlines():
        if line.strip() and not any(note.match(line) for note in COMPILE_NOTES):
            print(f"iverilog: {line}")
            fail("iverilog printed a line that is not a known note")
    if compiled.returncode != 0 or not model.is_file():
        fail(f"iverilog exited with {compiled.returncode}")
    print(f"compile    {elapsed:6.1f} s")

    # Simulate
    failures = 0
    for seed in range(1, args.seeds + 1):
        simulated, elapsed = run_tool(["vvp", "-n", str(model), f"+seed={seed}"], args.timeout,
                                      build / f"sim_{seed}.log")
        if simulated.returncode != 0:
            fail(f"vvp exited with {simulated.returncode}")
        results = []
        finishes = 0
        diffs = 0
        for line in (simulated.stdout + simulated.stderr).splitlines():
            if not line.strip():
                continue
            kind = next((name for name, form in LINE_FORMS.items() if form.match(line)), None)
            if kind is None:
                print(f"vvp: {line}")
                fail("unparsed simulator line")
            if kind == "diff":
                print(f"  {line}")
                diffs += 1
            elif kind == "result":
                results.append(line)
            else:
                finishes += 1
        if len(results) != 1 or finishes != 1:
            fail(f"seed {seed} printed {len(results)} result lines and {finishes} finish lines")
        print(f"simulate   {elapsed:6.1f} s  {results[0]}")

        # Result line against the pairing
        fields = LINE_FORMS["result"].match(results[0]).groups()
        verdict = fields[0]
        printed_seed, cycles, deposits, compares, mismatches = (int(value) for value in fields[1:])
        if printed_seed != seed:
            fail(f"seed {seed} reported itself as seed {printed_seed}")
        if cycles == 0 or deposits == 0:
            fail(f"seed {seed} compared {cycles} cycles with {deposits} deposits")
        if compares != cycles * len(pairs):
            fail(f"seed {seed} made {compares} register compares, not {cycles} x {len(pairs)}")
        if (verdict == "PASS") != (mismatches == 0 and diffs == 0):
            fail(f"seed {seed} reported {verdict} with {mismatches} mismatches and {diffs} DIFF lines")
        if verdict != "PASS":
            failures += 1

    if failures:
        fail(f"{failures} of {args.seeds} seeds differ ({args.netlist})")
    print(f"PASS lockstep {MODULE} ({args.netlist})")


if __name__ == "__main__":
    main()
