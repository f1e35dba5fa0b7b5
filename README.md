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

**Status: release 1.1 signed off.** Run R6, one `make signoff THREADS=10
SIGNOFF_FLAGS=--record` of commit 74421e6 in a clean clone with an empty
build folder, rebuilt release 1.0's layout and gave **SIGNOFF PASS** for
it (`signoff/bloemhof_imc.toml`, 29 checks pass), then ran the release 1.1
ECO on that database and gave **SIGNOFF PASS** for the ECO's layout
(`signoff/bloemhof_imc_eco.toml`, 30 checks pass, the rebuilt views among
them), in the modes func, shift and capture at SS, TT and FF. Every own
check passed on the ECO's database, the Liberty model check and the
abstract check included. On release 1.0's database every own check passed
but the clock report, which now caps the SRAM clock pins at 60 ps at TT
and fails there on u_taps_p2_lo.u_macro/rclk (69.4 ps), the miss that
release 1.1 repairs; so `make signoff` exits with an error, and this stays
listed below. `signoff run signoff/bloemhof_imc_eco.toml --release` on the same clone then gave **SIGNOFF PASS** (31 checks pass, record included; runs/release_1_1.rst). The pending list (signoff/pending) is empty.

The RTL was frozen at commit a3a28e3 and changed since at 08de155 (ring
access responses registered in two stages, out-of-band product split, tap
write data off the lock gating, one root gate per clock controller),
46bc847 (packed slice carries) and 7ab592a (column stage of the ring
access response written in a form that Icarus compiles), each with its
reason in its commit message and the specification. Release 1.1 leaves
the RTL and the flow that builds release 1.0 as they are.

## Targets and results

Every figure in this table is from run R6 (commit 74421e6), its two
`signoff` reports and its own checks, except the correction row, which the
reference model gives. Release 1.0's figures equal those of runs R4 and
R5 to the last digit. The runs are listed in `runs/runs.rst`.

| Target | Limit | Release 1.1 (run R6) | Release 1.0 (run R6) |
|---|---|---|---|
| throughput | 4 samples per clk_dp cycle | 4 (bench, workload) | same |
| latency, sample port to corrected port | 9 cycles, fixed | 9, spread 0 (bench) | same |
| solve of one phase's block | 4,000 clk_cal cycles | 1,778 (bench, workload) | same |
| four phases solved after a block | 25,600 ns | 9,228.7 ns (upper bound, includes ring polling) | same |
| correction, reference model (not a run figure) | | SNDR 41.6 to 63.7 dB, worst spur -42.7 to -74.2 dBc (model/figures.py, TAPS 4) | same |
| setup, extracted, 5% OCV | 0 ps | SS +47.9 ps (clk_cal, u_cholesky_solver), clk_dp +49.8 ps; TT +183.0 ps; FF +239.6 ps; same in capture mode | SS +47.9 ps, clk_dp +49.8 ps; TT +182.8 ps; FF +239.6 ps |
| hold, extracted | 0 ps | FF +2.0 ps; TT +8.8 ps; SS +20.5 ps; shift mode the same | FF +5.1 ps; TT +12.0 ps; SS +22.9 ps |
| slew, capacitance | 0.32 ns, Liberty and SDC limits | 0 pins over at SS, TT and FF in every mode | same |
| clock slew at TT | 60 ps | 54.5 ps at register clock pins, 41.1 ps at SRAM clock pins | 54.5 ps at register pins, 69.4 ps at u_taps_p2_lo rclk |
| insertion delay at SS, func and capture | 350 ps per domain | clk_dp 326.6, clk_cal 306.9, clk_ring 158.4 ps | same |
| skew at SS, func and capture | 80 ps per domain | clk_dp 65.4, clk_cal 73.1, clk_ring 14.0 ps | clk_dp 65.6, clk_cal 73.1, clk_ring 14.0 ps |
| scan_clk (shift only, no cap) | | latest 295.9 ps, skew 100.2 ps at SS | same |
| cells | about 53,000 planned, 159,000 at most synthesized | 115,523 synthesized; 123,082 after the ECO without taps and fill | 123,069 after routing |
| die area | at most 56,725 um2 | 56,724.4 um2 (266.274 x 213.030 um) | same |
| utilization at floorplan, aspect | 53%, 1.25:1 | 53.2%, 1.2499 | same |
| SLVT share | at most 25% of cells | 1.5% (1,840 of 123,082), met | 1.5% (1,836 of 123,069), met |
| scan chains | 16, never mixing domains | 6, 9, 1 by domain; all 18,733 scan flops shifted through on the final netlist | same |
| static IR drop | 2% per rail | VDD 1.36%, VSS 1.35% | same |
| power at the workload, TT | | 154.2 mW | 154.2 mW |
| DRC, LVS, routing | no marker beyond a stock block's | pass; router 0 violations, 0 opens, 0 shorts | same |
| Liberty models against flat timing | 1 ps on inputs, 6 ps on outputs | 1.6 ps at most on outputs (out_data[40] at SS), ring outputs 0.4 ps | fails: ring outputs up to 9.8 ps at FF |
| testbench coverage | 90% lines and branches | 98.65% lines, 97.87% branches | same |
| mutants | 85% of 30, 70% of 20 | 90% (27 of 30), 90% (18 of 20) | same |

The insertion figures are the project's clock report at the latest sink,
on the parasitics that the `signoff` run extracted, with the BUFx8 driver
that the signed-off constraints put on each clock port and without
derates. The integration notes give the top the ideal-edge figures (clk_dp
311.8, clk_cal 290.4, clk_ring 145.8 ps at SS) with the delay of that
driver (14.8, 16.4 and 12.6 ps at SS) in section 3.4. The SRAMs have
typical views only, so every timing figure through an SRAM is an estimate.

## What is closed and what is open

Closed:

* Specification, interface, floorplan and verification documents, and the
  review table with both reviews' findings (doc/).
* Bit-exact reference model with eleven vector cases (doc/model.rst).
* Full RTL at TAPS = 4 with all 16 SRAMs; twelve self-checking bench runs
  pass on the RTL and, in the `signoff` gate-level check, on the
  synthesized and the final netlists of both layouts.
* The flow from synthesis to GDS, run by `make` in a clean clone: 16 scan
  chains stitched by location, clock trees with the SRAM clock pins on the
  register trees, global route with repair on its parasitics, detailed
  route with no violation, a repair stage on the extracted wires (clock
  leaf split, slew, setup and hold repair, incremental route) held by the
  `signoff` check `frozen`, fill, GDS. At a fixed thread count it repeats
  exactly: runs R3, R4, R5 and R6 gave the same release 1.0 figures to the
  last digit.
* Release 1.1 ECO (eco/eco.tcl) on release 1.0's final database: a buffer
  by each of the nine ring output pins and a cloned leaf driver by each of
  the four tap-set read clock pins that read over 50 ps at TT, released
  cells locked, incremental route with no violation, fill, extraction. Its
  own sign-off configuration holds pins, pin order, outline and logic to
  release 1.0 ([frozen]) and bounds the change by goals set from the plan
  (13 cells added, none removed, resized or moved, at most 228 nets
  rerouted; run R6: 13, 0, 0, 0 and 28).
* Closure of both layouts (run R6): SIGNOFF PASS in func, shift and capture
  at SS, TT and FF.
* Own checks on both final databases (release 1.0's clock report aside,
  below): four-state reset simulation, clock
  controller simulation on the final netlist with SDF at SS and FF (66
  checks), clock insertion and skew with the capture-mode cap and the SRAM
  clock pin slew cap of 60 ps at TT, scan shift through all 16 chains
  (18,733 flops), SLVT, outline and chain check. The SRAM clock pin cap
  fails on release 1.0's database (69.4 ps at u_taps_p2_lo.u_macro/rclk,
  kept as tests/cases/clock_report_r5) and passes on release 1.1's (41.1
  ps at most).
* Hand-off views of release 1.1 in `views/` (abstract LEF, Liberty func
  SS/TT/FF and capture SS, SDC per mode), built from the ECO's database by
  `make views` and by `make signoff`, and held equal to a new build by the
  `signoff` check `rebuilt`. The Liberty model check and the abstract's
  check pass on them. Integration notes in doc/integration.rst.
* Mutants: the reset_ring run catches the inverted reset value of the cal
  settings request (survivor 100 of release 1.0). The four survivors on
  release 2.0's RTL change no output of the block. The verification plan,
  section 4.1, gives the argument for each, and `tests/proofs/run.sh` runs
  its sby check (SymbiYosys with Yices) and the control run that must
  fail.

Open:

* Release 1.0's clock report fails its new SRAM clock pin cap (69.4 ps at
  u_taps_p2_lo.u_macro/rclk at TT, against 60 ps), so `make signoff`, which
  still signs release 1.0 off, exits with an error although both `signoff`
  runs pass. Release 1.1 is the layout that meets the cap.
* The cell count is more than twice the planned 53,000 (115,523
  synthesized; runs/synthesis_taps.rst); the solver and the accumulator
  are the places to save cells. The locked cell limit (159,000) is met.
* 2,671 cells (511 flops) serve no function, because their outputs reach no
  port or SRAM (below, and the specification, section 11.1). They stay
  while the layout is frozen and are to be removed at the next RTL change.
* Hold slack at FF is 2.0 ps on release 1.1 against 5.1 ps on release 1.0.
  The new SRAM clock drivers load two trunk nets of the clk_dp tree
  (clknet_6_54 and clknet_6_61). The worst hold path is a scan hop
  between two flops of u_equalizer/gen_row[3], whose capture leaf below
  clknet_6_61 now switches 4.4 ps later at FF. The 10 ps hold uncertainty
  stands on top of the figure.
* The `signoff` check `rtl` bounds its invariant search by wall-clock time
  (30 minutes). On run Q1 (the ECO sign-off of trial X1), run while the machine carried about twice
  its cores in other runs, it failed with 15 accumulator carries reported
  as differing; the same database passed 7 of 7 items alone, and run R6
  passed. Sign-off runs of this block should not share the machine.
* The clock report's scan_clk skew is 100.2 ps at SS in shift mode, with
  no cap (scan_clk is a test clock at 100 MHz; the specification, section
  10.1, says why).
* The views have no minimum clock-to-output in the models and carry no
  power or antenna data; no top-level flow has read them beyond the
  project's checks (doc/integration.rst, section 8).
* `duplicates` lists repeated lines, most of them the RTL's per-phase
  instances, the controllers' mirrored structure and the test benches'
  shared setup. The ECO script repeats about 40 lines of the frozen
  repair stage's state capture and route checks (flow/eco.tcl), because
  the scripts that build release 1.0 are not changed. The small repeated
  functions in tests/*/run.py are left.

## Unread logic

Release 1.0 carries 2,671 cells, 511 of them flops (about 2% of the 123,069
routed cells without taps and fill), whose outputs no function reads.
Synthesis optimizes each unit on its own, so output bits that the next
unit never reads keep their registers. The repair after global route warns
of 196 of their nets (RSZ-0104, in 8_groute_route.log), and
`flow/unread_logic.tcl` counts the whole cones on a final database. The
specification, section 11.1, gives the reason for each group. The logic
stays in place while the layout is frozen and is to be removed in the next
release that changes the RTL, with that section as the reason. The table
is from run R5's final database, which run R6 rebuilt byte for byte.

| Group | RTL signal, module | Nets | Cells | Flops |
|---|---|---|---|---|
| access_dp_data | u_access_dp req_data (access word data), ring_client | 88 | 517 | 128 |
| dp_settings | settings_dp_data (ring_client), settings_event and settings (dp_control) | 50 | 553 | 105 |
| history | history[17][2:0], input_stage | 39 | 78 | 39 |
| acc_pair | acc_pair[92:90] and [88:82], cal_control | 10 | 106 | 0 |
| announce_data | u_announce_sender req_data and announce_next, cal_control | 7 | 71 | 18 |
| group_aborted | u_group_receiver ack_aborted, cal_control | 1 | 6 | 1 |
| u_cholesky_solver/busy | busy, cholesky_solver | 1 | 4 | 1 |
| settings_cal_data | u_settings_cal req_data, ring_client | 0 | 315 | 78 |
| group_data | u_group_sender req_data (dp_control), active_sets (equalizer) | 0 | 702 | 140 |
| announce_aborted | u_announce_receiver ack_aborted, dp_control | 0 | 7 | 1 |
| load_sets | load_sets[p][127:90], dp_control | 152 | 304 | 0 |
| four responses | ack_data of the 1-bit settings, group and announce crossings | 4 | 8 | 0 |
| total | | 352 | 2,671 | 511 |

## Release 1.1

Release 1.1 is commit 74421e6, built and signed off once as run R6 in
a clean clone with an empty build folder (runs/release_1_1.rst). It is
release 1.0's layout with an ECO for two electrical misses that the
chip's top would have met. The Liberty models of release 1.0 put the ring
outputs' latest arrivals up to 9.8 ps early, because the ring client's
drivers sit about 90 um from the ring_out pins and the model lumps that
port wire into its load table. A BUFx4f by each pin now drives the port,
and the models agree with flat timing within 0.4 ps on those outputs. Four
tap-set read clock pins read 55.6 to 69.4 ps of slew at TT, against the 60
ps that every register clock pin is held to, because each hung 35 to 40
um from its leaf driver. A copy of that driver by each pin now drives it
alone (18.5 to 21.1 ps), and the clock report caps every SRAM clock pin at
60 ps at TT. The cost is 3.1 ps of hold slack at FF (above) and 0.04 mW.
No other port was changed: each port's wire and slew were read
(build/eco/reports/ports_before.txt of the run), and every other model
figure stays within the model check's bounds.

The ECO script and its sign-off configuration work only on release 1.0's
final database, which the present flow no longer builds, so they are not
in the tree after release 1.1. The placement stage now puts the ring
output buffers in every layout. Release 1.1 is rebuilt from its own
commit, in a clean clone with an empty build folder:

```
git checkout 74421e6
make signoff THREADS=10 SIGNOFF_FLAGS=--record
signoff run signoff/bloemhof_imc_eco.toml --release -j 10 --out build/signoff/release
make views THREADS=10 VIEWS_RUN=R6
```

## Release 1.0

Release 1.0 is commit 62d213a. Run R5 built it in a clean clone with an
empty build folder (runs/release_1_0.rst):

```
make signoff THREADS=10
signoff run signoff/bloemhof_imc.toml --release -j 10 --out build/signoff/release
make views THREADS=10 VIEWS_RUN=R5
```

`make signoff` gave **SIGNOFF PASS** (31 checks pass, among them
`rebuilt`, which then held release 1.0's views, and `record`; not
applicable: antenna, levels, faults), and all five own checks passed. The
release run with `--release` gave **SIGNOFF PASS** with the same 31
checks. Every figure equals run R4's to the last digit. Run R6 of release
1.1's commit rebuilt release 1.0's final database, netlists and figures
unchanged; its configuration no longer names the views, which now follow
the ECO's.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from it is signed off. It also uses Yosys (with
`read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, SymbiYosys
with Yices, Python 3 with NumPy and pytest, and the ASAP7 platform under
`$FLOW_HOME`.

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
make signoff THREADS=10
```

`make signoff` rebuilds every stage whose inputs' content changed, from
synthesis through scan stitching (`6_stitch.odb`), clock trees
(`7_cts.odb`), global route with the repair on its parasitics
(`8_groute.odb`), detailed route (`9_route.odb`), the repair on the
extracted wires (`9_eco.odb`) and the final database and GDS
(`10_final.odb`, `10_final.gds`). It then writes the text views from the
final database into `build/views/`, runs the `signoff` command on
`signoff/bloemhof_imc.toml` and every own check below on the final
database, and writes `runs/signoff.rst`. Every check runs even after
another has failed. The target exits with 0 only when the verdict is
SIGNOFF PASS and every own check passes, and a check that cannot run
fails. `SIGNOFF_FLAGS=--record` renews the configuration's rows of
`runs/signoff.csv`, the reference of the check `record`, which is then
committed.

| Check | Script |
|---|---|
| four-state reset simulation (Icarus) | `tests/fourstate/run.py` |
| clock controller simulation on the final netlist with SDF at SS and FF (Icarus) | `tests/controller/run.py` |
| clock insertion and skew per domain, SS and FF, func and capture capped; SRAM clock pin slew at TT capped | `flow/clock_report.py` |
| scan shift simulation through all 16 chains (Icarus) | `tests/scan/run.py` |
| SLVT share, outline, chains | `flow/check_floorplan.py --final` |
| abstract in a test top | `tests/views/check_lef.py` |
| timing models against flat timing | `tests/views/check_liberty.py` |
| picture of the final layout (`build/flow/pictures/10_final.png`) | `flow/picture.tcl` |

## Hand-off views

```
make views VIEWS_RUN=<run>
```

writes into `build/views/`, from the final database (`10_final.odb`) and
the repair stage's extraction of its wires (`build/flow/reports/eco_after.spef`):
the abstract LEF, Liberty models (func at SS, TT and FF, capture at SS,
one OpenSTA session each), the SDC of each mode as signed off, the final
netlist with and without physical cells, the capture-mode clock insertion
at TT and FF; then the tables of doc/integration.rst
(`flow/integration.py`, which also reads the `signoff` run in
`build/signoff/full`) and the SHA-256 of the views that are not committed
(`flow/view_hashes.py`, into `build/views/sha256.txt`). The text views
are copied into `views/` by hand (views/README.rst).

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
| `signoff/` | sign-off configuration, its shared part, the locked limits and open items |
| `views/` | committed hand-off views (LEF, Liberty, SDC) |
| `runs/` | run table, run records, layout pictures, release records |

Stage products go to `build/flow/` (1_synth.v, 2_floorplan.odb, 3_pdn.odb,
4_scan.odb, 5_place.odb, 6_stitch.odb, 7_cts.odb, 8_groute.odb,
9_route.odb, 9_eco.odb, 10_final.odb and 10_final.gds). A stage is
redone when the content of its inputs changes.
