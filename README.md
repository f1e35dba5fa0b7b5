# Bloemhof-IMC

Bloemhof-IMC is the interleave mismatch corrector of one channel of a 4 GS/s
12-bit digitizer. Four 12-bit phases arrive every clk_dp cycle at 1.0 GHz, pass
a per-phase offset stage and a row of four taps per phase, and leave as four
corrected 14-bit samples exactly 9 cycles later. An 18-bit reference word every
100 cycles is paired with the samples at its instant; blocks of 256 pairs per
phase are reduced to normal equations in the 0.8 GHz clk_cal domain and solved
by an LDL-transpose factorization into new tap sets, which the sample path takes
at the next block boundary. A 50 MHz register ring gives software the settings,
the status and both memories. The block is one flat level, `bloemhof_imc`,
in ASAP7 with eight 256x128 pair SRAMs and eight 128x64 tap-set SRAMs, and is
placed four times on the chip.

![Routed layout](runs/route.png)

**Status: not signed off.** The RTL was frozen at commit a3a28e3 and
changed since at 08de155 (ring access responses registered in two stages,
out-of-band product split, tap write data off the lock gating, one root
gate per clock controller), 46bc847 (packed slice carries) and 7ab592a
(column stage of the ring access response written in a form that Icarus
compiles), each with its reason in its commit message and the
specification.

Where the closure stands at this commit:

* Run R2 (`make signoff` with `--record` from a clean clone, started at
  dec336d and moved forward to 111308e before routing, with no stage input
  changed by the move) ended SIGNOFF FAIL with 28 checks passing and one
  failing: `clocks`, clock slew 111.18 ps against 60 ps at TT on one pin
  (u_equalizer/out_valid, on a leaf that also drives two SRAM read clocks).
  Its other figures: setup at SS +70.3 ps (clk_dp) and +44.1 ps (clk_cal),
  hold at FF +5.3 and +5.2 ps after the post-route ECO, no slew pin, rtl
  7 of 7 items. The machine that ran R2 was replaced before its record,
  picture and reports were copied into the repository, so `runs/` still
  holds run R1's record and picture, and the R2 figures above are quoted
  from the run's console output; they stand unconfirmed until a run of this
  commit records them.
* Own checks on R2: controller simulation (66 checks), scan shift (16
  chains, 18,733 flops) and the outline check passed; the clock report
  passed once its measurement of the root gates was corrected (7ab592a;
  SS capture and func: clk_dp 327.6 ps latest, skew 66.9 ps; clk_cal 320.4
  ps, skew 59.2 ps); the four-state check failed to compile under Icarus 13
  (rtl/cal_control.sv column stage) and passes at 7ab592a on the RTL.
* Commit 839abbd adds a clock-leaf split on the extracted wires to the
  post-route ECO stage, the fix for R2's one clock slew pin. It has not yet
  run on a routed database.
* The fast checks (lock, design, bench, coverage, mutants) pass on the RTL
  of 7ab592a (`make signoff-fast`, 4 threads).
* Run R3 (runs/run_r3.rst), `make` in a clean clone of 7ab592a moved to
  839abbd before global route and to 66b1bb5 before the ECO stage: 0
  routing violations; after the ECO (one clock leaf split on the extracted
  wires, 12 cells added) setup +49.8 ps (clk_dp) and +47.9 ps (clk_cal) at
  SS, hold +5.1 and +5.4 ps at FF, no slew pin. An ad hoc reading of its
  clock pins at TT found 69.4 ps at an SRAM read clock pin
  (u_taps_p2_lo.u_macro/rclk), which the split does not act on. The
  `signoff` command on R3's final database: **SIGNOFF PASS**, 29 checks
  pass (clocks 27 of 27, slack 63 of 63, electrical, rtl 7 of 7, drc, lvs,
  goals), not applicable: antenna, rebuilt, levels, faults, record; its 19
  figures are in runs/signoff.csv. R3 ran across three commits (7ab592a,
  839abbd, 66b1bb5) with the stages rebuilt from content stamps, so it is
  not the single run of one commit that closure asks for; of the own checks after
  it, the four-state check and the controller simulation (66 checks, SDF
  at SS and FF) passed; the clock report, scan shift and outline checks
  had not ended when this was written.
* Open: SIGNOFF PASS from one run of one commit; the hand-off views of a
  signed-off database and release 1.0 (the views and integration notes in
  the repository are from run R1).

Run R3's recorded sign-off figures (runs/signoff.csv): setup slack
+47.9 ps, hold slack +5.1 ps, power 154.2 mW, die 56,724.4 um2 (goal at
most 56,725), cell area 18,140 um2, 115,523 cells synthesized, 117,861
endpoints timed. The targets table below still gives run R1's figures.

## Targets and results

Each figure names the run that made it; the runs are listed in
`runs/runs.rst`.

| Target | Limit | Result | Run |
|---|---|---|---|
| throughput | 4 samples per clk_dp cycle | 4.000 | R1 (bench, workload) |
| latency, sample port to corrected port | 9 cycles, fixed | 9 in every run, spread 0 | R1 (bench) |
| solve of one phase's block | 4,000 clk_cal cycles | 1,778 | R1 (bench, workload) |
| four phases solved after a block | 25,600 ns | 9,229 ns (upper bound, includes ring polling) | R1 (bench, workload) |
| correction, reference model | | SNDR 41.6 to 63.7 dB, worst spur -42.7 to -74.2 dBc | model/figures.py, TAPS 4 |
| setup at SS, 5% OCV, extracted | 0 ps | -47.9 ps (3 endpoints, 88.9 ps in all); TT +173.9 ps, FF +229.4 ps | R1 (signoff) |
| hold at FF, extracted | 0 ps | -0.3 ps (1 endpoint); SS +19.5 ps, TT +7.8 ps | R1 (signoff) |
| slew, capacitance | Liberty and SDC limits | 23 pins over slew at SS, 13 at FF, none at TT; capacitance met | R1 (signoff) |
| clock slew at TT | 60 ps | 48.2 ps | R1 (signoff) |
| insertion delay at SS, func | 350 ps per domain | clk_dp 297.6, clk_cal 323.6, clk_ring 215.5 ps at the latest sink, without derates | R1 (clock report, extracted) |
| skew at SS, func | 80 ps per domain | clk_dp 48.0, clk_cal 45.0, clk_ring 65.2 ps | R1 (clock report, extracted) |
| cells | about 53,000 planned, 159,000 at most synthesized | 114,536 synthesized, 125,753 routed without taps and fill | R1 |
| utilization at floorplan, aspect | 53%, 1.25:1 | 53.0%, 1.2499 | P2, R1 |
| SLVT share | 25% of cells | 1.9% (2,359 of 125,753) | R1 |
| scan chains | 16, never mixing domains | 9, 6, 1 by domain, all 18,530 scan flops flushed on the final netlist | R1 (scan shift simulation) |
| static IR drop | 2% per rail | 1.35% | R1 (signoff) |
| power at the workload, TT | | 154.0 mW (SRAMs 114.1 mW, clock 12.8 mW) | R1 (signoff) |
| DRC, LVS, routing | no marker beyond a stock block's | DRC, LVS and routing pass; router 0 violations | R1 (signoff) |
| testbench coverage | 90% lines and branches | 98.5% lines, 97.5% branches | R1 (signoff) |
| mutants | 85% of 30, 70% of 20 | 86.7% (26 of 30), 85% (17 of 20) | R1 (signoff) |

Run R1 (runs/run_r1.rst) is `make` in a clean clone: through the clock
trees at commit fa888d5 (byte for byte the same databases as run B1), from
global route on at commit 72cb9c6, and the ECO report, final views, GDS and
the `signoff` command with `--record` at commit d73281d (runs/signoff.rst).
Commits after d73281d change the documents, the pending rows and one line
of the repair after global route (the case analysis lifted during
repair_design), which has been tried at global route only. Insertion and
skew are the project's clock report on the parasitics that the `signoff`
run extracted, with the constraints' derates removed. The SRAMs have
typical views only, so every timing figure is an estimate.

## What is closed and what is open

Closed:

* Specification, interface, floorplan and verification documents, and the
  review table with both reviews' findings (doc/). RTL freeze at a3a28e3
  with the outline figures above.
* Bit-exact reference model with eleven vector cases (doc/model.rst).
* Full RTL at TAPS = 4 with all 16 SRAMs; twelve self-checking bench runs
  pass on the RTL and, in the `signoff` gate-level check, on the synthesized
  and the final netlist from four starts each.
* Coverage 98.5% of lines and 97.5% of branches, and mutants 26 of 30 and
  17 of 20; both run in CI.
* The flow from synthesis to GDS, run by `make` in a clean clone (run R1):
  16 scan chains stitched by location, clock trees with SLVT cells, the
  SRAM clock pins on the register trees and spaced trunks on M6 and M7,
  global route with no overflow, repair on the global routes' parasitics
  (15 port buffers, 23 clock leaves split, slew, capacitance, setup and
  hold), detailed route with no violation, fill in every row, GDS through
  the kit's layer map with the SRAMs as black boxes.
* In run R1 the `signoff` command passes lock, design, bench, coverage,
  mutants, gatesim, size, equiv, structure, crossings, placement, macros,
  grid, routing, power, ir (1.35%), drc, lvs, corners, parasitics, sdc,
  constrained, exceptions and goals, and every clock item (tree, slew
  48.2 ps at TT, port skew). The port buffer and capacitance items pass.
* The project's own checks on R1's final database all pass: four-state
  reset simulation, clock controller simulation with SDF at SS and FF (66
  checks), insertion and skew per domain (within 350 ps and 80 ps at SS in
  func mode), scan shift through all 16 chains (18,530 flops), and the
  SLVT, outline and chain check (SLVT 1.9%).

Open after run R1, and what has changed since:

* R1's setup miss (-47.9 ps at SS, ring access responses) and hold miss
  (-0.3 ps at FF) were met in run R2 (+44.1 ps and +5.2 ps), after the
  response was registered in two stages and the repair margins were set
  from the measured routing shift; R2's record is not in the repository
  (see Status).
* R1's 23 slew pins: none in R2.
* The `rtl` check's unproved registers: the cause was synthesis naming the
  unpacked slice carries wrongly (46bc847); R2 passed `rtl`, 7 of 7 items.
* The post-route ECO stage repairs and routes since fe76b47 (trial E1 on
  R1's routed database; R2 added 11 cells).
* Clock slew: one pin at 111.18 ps in R2, fix in the ECO stage at 839abbd,
  not yet run.
* The cell count is more than twice the planned 53,000
  (runs/synthesis_taps.rst); the solver and the accumulator are the places
  to save cells.
* No single `make signoff` of one commit from a clean checkout has yet
  recorded SIGNOFF PASS; release 1.0 is not made.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from it is signed off. It also uses Yosys (with
`read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, Python 3 with
NumPy and pytest, and the ASAP7 platform under `$FLOW_HOME`.

## Test command

```
make ci
```

CI calls it through `.ci/run`, which installs what is missing first. It runs
`signoff run signoff/bloemhof_imc.toml --only lock,design,bench,coverage,mutants`,
the flow through placement (`make place`, which fails on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply), `signoff run --early` on the placed database, the
floorplan and scan check (`flow/check_floorplan.py`) and the model's unit
tests.

## Full sign-off

```
make signoff THREADS=8
```

`make signoff` rebuilds every stage that is out of date, from synthesis
through scan stitching (`6_stitch.odb`), clock trees (`7_cts.odb`), global
route with the repair on its parasitics (`8_groute.odb`: port buffers,
clock leaf splits, slew, capacitance, setup and hold), detailed route
(`9_route.odb`), the extracted timing report (`9_eco.odb`) and the final
database and GDS (`10_final.odb`, `10_final.gds`), then runs the `signoff`
command on all checks and the project's own checks, each of which fails
when it cannot run. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`,
the reference of the check `record`, which is then committed.

| Check | Script |
|---|---|
| four-state reset simulation (Icarus) | `tests/fourstate/run.py` |
| clock controller simulation on the netlist with SDF (Icarus) | `tests/controller/run.py` |
| clock insertion and skew per domain, SS and FF, per-port figures | `flow/clock_report.py` |
| scan shift simulation through all 16 chains (Icarus) | `tests/scan/run.py` |
| SLVT share, outline, chains | `flow/check_floorplan.py --final` |

Their results go to `runs/signoff.rst` (written by `flow/record_signoff.py`).
Run R1 (runs/run_r1.rst) took about two and a half
hours from a clean clone to GDS at 10 and 14 threads, most of it in
placement, global route with repair and detailed routing; the sign-off run
took 57 minutes and the own checks 17 more.

## Layout of the repository

| Path | Content |
|---|---|
| `doc/` | specification, interface, floorplan, verification plan, model, design review |
| `rtl/` | SystemVerilog, one module per file; `imc_pkg.sv` holds `TAPS` and the formats |
| `models/` | behavioural models of the two SRAM macros |
| `tb/` | self-checking testbench |
| `model/` | bit-exact Python reference model and the vector generator |
| `tests/` | vectors written by the model and the bad inputs of the own checks (`tests/cases/`), the own checks, unit tests |
| `constraints/` | SDC for the modes func, shift and capture |
| `flow/` | synthesis, floorplan, power grid, scan, placement, clock tree, route and repair, extracted timing and GDS scripts |
| `signoff/` | sign-off configuration, the locked limits and open items |
| `runs/` | run table, run records, layout pictures |

Stage products go to `build/flow/` (1_synth.v, 2_floorplan.odb, 3_pdn.odb,
4_scan.odb, 5_place.odb, 6_stitch.odb, 7_cts.odb, 8_groute.odb,
9_route.odb, 9_eco.odb, 10_final.odb and 10_final.gds). A stage is redone when the
content of its inputs changes.
