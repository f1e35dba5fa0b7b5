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

**Status: not signed off.** The RTL is frozen at commit a3a28e3. Run B1 took
the full-size block from the placed database through scan stitching, clock
trees, routing, fill and GDS. Its `signoff` verdict is SIGNOFF FAIL, with 24
checks passed and rtl, slack, clocks, electrical and record failed; every
miss stands in `signoff/pending` with its figure (`runs/signoff.rst`).

## RTL freeze and outline

The RTL, the SRAM models and the design description are frozen at commit
a3a28e3. From then on an RTL change needs a reason from a report, a review or
a failing test. The outline is derived from that commit's synthesized
netlist (Bloemhof-IMC specification, section 1.2):

| Figure | Value |
|---|---|
| synthesized cells | 114,536 |
| standard-cell area (LEF outlines) | 15,474.7 um2 |
| macro area, 16 SRAMs | 13,483.0 um2 |
| utilization at the floorplan | 53.0% |
| core width x height | 261.954 x 208.710 um |
| die width x height | 266.274 x 213.030 um |
| die_area_um2 | 56,724.4 |

The block is a single level, so its timing is flat: every path is timed in
one netlist with the SRAMs by their Liberty views.

## Targets and results

Each figure names the run that made it; the runs are listed in
`runs/runs.rst`.

| Target | Limit | Result | Run |
|---|---|---|---|
| throughput | 4 samples per clk_dp cycle | 4.000 | F3, B1 (bench, workload) |
| latency, sample port to corrected port | 9 cycles, fixed | 9 in every run, spread 0 | F3, B1 (bench) |
| solve of one phase's block | 4,000 clk_cal cycles | 1,778 | F3, B1 (bench, workload) |
| four phases solved after a block | 25,600 ns | 9,229 ns (upper bound, includes ring polling) | F3, B1 (bench, workload) |
| correction, reference model | | SNDR 41.6 to 63.7 dB, worst spur -42.7 to -74.2 dBc | model/figures.py, TAPS 4 |
| setup at SS, 5% OCV, extracted | 0 ps | -662.7 ps (265 endpoints); TT -256.8 ps, FF -15.7 ps | B1 (signoff) |
| hold at FF, extracted | 0 ps | -6.0 ps (2 endpoints) | B1 (signoff) |
| slew, capacitance | Liberty and SDC limits | 718 pins over slew, 5 over capacitance | B1 (signoff) |
| clock slew at TT | 60 ps | 101.6 ps, 64 of 18,548 pins over | B1 (signoff) |
| insertion delay at SS, func | 350 ps per domain | clk_dp 303.5, clk_cal 338.6, clk_ring 204.2 ps without derates; `signoff` figure 383 ps | B1 (clock report, extracted) |
| skew at SS, func | 80 ps per domain | clk_dp 64.9, clk_cal 58.4, clk_ring 52.7 ps | B1 (clock report, extracted) |
| cells | about 53,000 planned, 159,000 at most synthesized | 114,536 synthesized, 125,063 routed without taps and fill | B1 |
| utilization at floorplan, aspect | 53%, 1.25:1 | 53.0%, 1.2499 | P2, B1 |
| SLVT share | 25% of cells | 1.5% (1,847 of 125,063) | B1 |
| scan chains | 16, never mixing domains | 9, 6, 1 by domain, flushed on the final netlist | B1 (scan shift simulation) |
| static IR drop | 2% per rail | 1.73% | B1 (signoff) |
| DRC, LVS, routing | no marker beyond a stock block's | DRC and LVS pass; router 0 violations | B1 (signoff) |
| testbench coverage | 90% lines and branches | 98.5% lines, 97.5% branches | F3, B1 |
| mutants | 85% of 30, 70% of 20 | 86.7% (26 of 30), 85% (17 of 20) | F3, B1 |

Run B1 is the first full pass (runs/backend_b1.rst): the placement of run P2
(commit f8f18e5, RTL as frozen) continued through stitching, trees, routing
and GDS with the scripts of commit 5585148, and the `signoff` command ran on
its final database and GDS with the configuration and bench of commit
d41fa61 (runs/signoff.rst). F3 is the CI group of checks at commit d41fa61.
Insertion and skew are the project's clock report on the parasitics that
the `signoff` run extracted, with the constraints' derates removed. The
SRAMs have typical views only, so every timing figure is an estimate.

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
  17 of 20; both now run in CI.
* The flow from synthesis to GDS: 16 scan chains stitched by location, clock
  trees with SLVT cells, the SRAM clock pins on the register trees and
  spaced trunks on M6 and M7, global route with no overflow, detailed route
  with no violation, fill in every row, GDS through the kit's layer map with
  the SRAMs as black boxes (run B1).
* In run B1 the `signoff` command passes, among others, equivalence of the
  synthesized and final netlists, crossings, placement, grid, macros, power,
  IR drop (1.73%), DRC, LVS, sdc, constrained and exceptions in all three
  modes.
* The project's own checks on the final database all pass: four-state
  reset simulation, clock controller simulation with SDF at SS and FF,
  insertion and skew per domain (within 350 ps and 80 ps at SS by its measure), scan shift
  through all 16 chains, and the SLVT, outline and chain check.

Open, each with its figure in `signoff/pending`:

* Setup misses by 662.7 ps at SS and hold by 6.0 ps at FF, and 718 pins
  break the slew limit, 5 the capacitance limit. They sit on long routed
  nets, chiefly the pair SRAMs' write data and the accumulator, which were
  repaired on placement estimates only. The ECO stage (`flow/eco.tcl`, on
  the routed database with extracted parasitics) is written but has not
  completed a run. It now stands between route and final in the flow, so
  the next `make signoff` redoes the ECO, final and GDS stages; run B1's
  final database was made before it.
* Clock slew at TT reaches 101.6 ps at 64 register clock pins (60 ps
  allowed), and 15 ports (the ring input data among them) meet logic with
  no buffer.
* The insertion cap is met by the project's clock report, which removes the
  constraints' 5% derates (Bloemhof-IMC floorplan, section 11.2). With them
  clk_cal's latest sink would come to about 355 ps. The `signoff` run's own
  figures are clock_latency_ns 0.383 and clock_skew_ns 0.195; their
  definition (modes, corners and derates taken) was not reconciled with the
  report's, so the cap is not settled.
* The `signoff` run of B1 was made without `--record`, so the record check
  has no baseline yet.
* The `rtl` check leaves 3,449 registers unproved against the RTL, because
  synthesis renamed or merged 851 registers of the accumulator's pipeline.
  The synthesized and final netlists are proved equal and pass every bench
  run; the next synthesis must keep register names.
* The cell count is more than twice the planned 53,000
  (runs/synthesis_taps.rst); the solver and the accumulator are the places
  to save cells.
* Run B1 is not one run from a clean checkout: it continued from run P2's
  placement, and its stages ran one at a time, several more than once
  (runs/backend_b1.rst). `make signoff` from a clean checkout has not been
  run end to end.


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
Run R1 (runs/run_r1.rst) took about three hours from
a clean clone to GDS at 10 and 14 threads, most of it in placement, global
route with repair and detailed routing, and the sign-off run about an hour.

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
