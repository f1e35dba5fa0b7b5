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

**Status: release 2.3 built, SIGNOFF OPEN, not signed off.**
Release 2.3 is release 2.2 with two RTL mends in the resampler, both at a
setting change under lock (section Release 2.3 below,
runs/release_2_3.rst).

Run R15 built it from an empty build folder with `make route THREADS=10`
and `make gds THREADS=10`, every stage at 07e43ff; the views were
committed at 9b61d31, and `make signoff THREADS=10 SIGNOFF_FLAGS=--record`
ran at 9b61d31. The
`signoff` run gave **SIGNOFF OPEN**: 28 checks pass in func, shift and
capture at SS, TT and FF, among them `slack`, `crossings`, `rebuilt` (the
committed views), `equiv`, `frozen`, `gatesim`, `drc`, `lvs` and `ir`.
Two items are open: `rtl` failed under its `tool:` row, and the goal
`power_mw` is 96.4 mW against 60 (signoff/pending). Setup is +23.9 ps at
SS, and hold is +9.4 ps at FF in shift mode and +10.0 ps at FF in func and
capture; IR drop 0.71%. Every
own check passed, the resampler sweep with 70,047 cases and the controller
simulation with 74 checks.
A release-mode run was not made. `make signoff` exits with an error
because the verdict is not SIGNOFF PASS.

Release 2.2 (commit 39bd737, run R13, SIGNOFF OPEN with only `power_mw`
open), release 2.1 (commit 0093e44, run R12), release 2.0 (commit 68fb930,
run R11) and release 1.1 (commit 74421e6, run R6, the signed-off release)
are rebuilt from their own commits (below).

## Targets and results

The release 2.3 figures are from run R15's `signoff` report and own
checks at 9b61d31, the release 2.2 figures from run R13. The runs are
listed in `runs/runs.rst`; runs/release_2_3.rst holds the record of R14
and R15 and the comparison with release 2.2, runs/release_2_2.rst that of R13,
runs/release_2_1.rst that of R12, and runs/release_2_0.rst that of R7 to
R11.

| Target | Limit | Release 2.3 (run R15) | Release 2.2 (run R13) |
|---|---|---|---|
| throughput | 4 samples per clk_dp cycle | 4 (bench, workload) | 4 |
| latency, sample port to corrected port | 9 cycles, fixed | 9, spread 0 (bench) | 9, spread 0 |
| solve of one phase's block | 4,000 clk_cal cycles (budget 3,000) | 2,034 (bench, workload) | 2,034 |
| four phases solved after a block | 25,600 ns | 10,728.5 ns (upper bound, includes ring polling) | 10,728 ns |
| correction, reference model (not a run figure) | | SNDR 41.6 to 63.7 dB (model/figures.py, TAPS 4) | same |
| setup, extracted, 5% OCV | 0 ps | SS +23.9 ps (u_ls_accumulator/g_cross[0].u_cross.doubled[7] to g_cross[2].product[29]), TT +212.2 ps, FF +259.7 ps; capture the same; shift SS +184.6 ps | SS +38.5 ps, TT +207.5 ps, FF +258.9 ps; shift SS +219.8 ps |
| hold, extracted | 0 ps | shift FF +9.4 ps (scan_in[11] to u_equalizer/gen_row[1].row.partial_rows[29] SI); func and capture FF +10.0 ps (u_cal_control/group_event[155] to u_cholesky_solver/pivot[3][2] SI); every mode TT +17.8 ps, SS +31.7 ps | FF +7.1 ps in func, capture and shift, TT +16.2 ps, SS +29.7 ps |
| fall of scan_en, capture mode | 1 clk_dp period from the port | 749.8 ps at most at SS, +148.6 ps (u_taps_p3_hi.u_read_gate.u_icg) | 770.0 ps, +137.9 ps |
| slew, capacitance | 0.32 ns, Liberty and SDC limits | 0 pins over at SS, TT and FF in every mode (`electrical`) | same |
| clock slew at TT | 60 ps | 59.1 ps at register clock pins (u_ls_accumulator/g_cross[0].u_cross.doubled[15], `clocks`), 25.3 ps at SRAM clock pins (clock report) | 32.2 ps, 25.3 ps |
| insertion delay at SS, func and capture | 350 ps per domain | clk_dp 301.6, clk_cal 274.6, clk_ring 178.3 ps | clk_dp 300.2, clk_cal 267.4, clk_ring 169.3 ps |
| skew at SS, func and capture | 80 ps per domain | clk_dp 42.0, clk_cal 43.5, clk_ring 21.4 ps | clk_dp 38.0, clk_cal 39.3, clk_ring 14.2 ps |
| synthesized cells | at most 106,000 (goal) | 105,176 (`size`; 105,192 in Yosys's own count) | 104,964 |
| cells after routing, without taps and fill | | 113,322 | 112,879 |
| die area | at most 56,725 um2 | 54,033.6 um2 (259.902 x 207.900 um), release 2.0's outline | 54,033.6 um2 |
| utilization at floorplan, aspect | 53%, 1.25:1 | 53.1% of the same core, 1.2501 | 53.1%, 1.2501 |
| SLVT share | at most 25% of cells | 1.9% of 113,322 | 2.1% |
| static IR drop | 2% per rail | 0.71% (`ir`) | 0.64% |
| power at the workload, TT | at most 60 mW (goal) | 96.4 mW, of which 56.0 mW fixed macro figures (pending) | 96.4 mW |
| DRC, LVS, routing | no marker beyond a stock block's | pass; router 0 violations | same |
| testbench coverage | 90% lines and branches | 98.98% lines, 98.12% branches | 98.98%, 98.10% |
| mutants | 85% of 30, 70% of 20 | 93% (28 of 30), 90% (18 of 20) | 93%, 95% |

The SRAMs have typical views only, so every timing and power figure
through an SRAM is an estimate.

## What is closed and what is open

Closed:

* Specification, interface, floorplan and verification documents, and the
  review table with the findings of all three reviews, release 2.0's R16
  to R20 among them (doc/).
* Bit-exact reference model with thirteen vector cases (doc/model.rst).
* Release 2.0 RTL at TAPS = 4 with all 16 SRAMs, frozen at cc94e0b: the
  unread logic of release 1.1 removed at its source, the accumulator's
  products shared over two reads of each pair, and a clock gate at each
  of the 24 SRAM clock pins (one per pair SRAM, two per tap-set SRAM).
  The synthesized count after each step is in runs/synthesis_r2.rst. The
  solver step of the plan was measured and not taken, since the goal of
  106,000 cells was met before it (104,280 cells). One line changed after
  the freeze (cd5a13a), release 2.1's three mends followed (dcb44c3, the
  specification, section 1.2), release 2.2's resampler mend (e2f09a6) and
  release 2.3's two (395b99a).
* The testbench's twelve runs pass on the RTL of release 2.3 (`signoff
  --only lock,design,bench,coverage,mutants` at f497e98, and inside R15's
  run). The latency run also plays the period case (REF_PERIOD 73, the
  strobes stopping after a block or the next one a cycle early), 47
  changes of REF_LATENCY under lock at REF_PERIOD 196, and changes of
  REF_PERIOD and REF_LATENCY between strobes whose groups, DP_STATUS and
  first pairs of each restarted block are checked (verification plan,
  section 2.9), the overrange run the over_range span at TAPS = 4, and the
  ring run the error status of unknown commands. The setting changes fail
  with 90 errors on release 2.2's RTL (runs/release_2_3.rst, section 1),
  the REF_LATENCY changes on release 2.1's, the other three on release
  2.0's. Coverage 98.98% of lines and 98.12% of branches, mutants 28 of
  30 and 18 of 20. The four survivors change no output (verification
  plan, section 4.1), and `tests/proofs/run.sh` runs each sby proof and
  the control run that must fail (all eleven as expected on the current
  RTL).
* `tests/resampler` simulates the resampler alone through 70,047 changes
  of REF_LATENCY or REF_PERIOD, each taken in every cycle of a span of
  strobes, and checks every strobe's lock, group and instant against the
  rule of specification, section 4.1. It passes on the current RTL, fails
  21,515 cases on release 2.2's resampler, and fails on each of its three
  bad inputs. `make signoff` and `make ci` run it.
* The flow from synthesis to GDS for the new outline (259.902 x 207.900
  um from `make core-size` on the frozen netlist), with pin channels that
  keep 14 um of rows between the pair columns (design review R20), the
  clk_cal controller under its pin, a BUFx4f by each ring output pin, the
  SRAM clock gates placed by their macros in a leaf buffer's place of the
  tree, and every SRAM clock pin held to 60 ps at TT from the clock tree
  stage on (25.3 ps at most on R15's final database), a tree stage
  that moves each gate by measured arrival and keeps registers off the
  nets above the leaf buffers (clk_cal skew 43.5 ps on R15), a scan_en
  tree built at global route for the capture-mode bound (floorplan
  document, section 12.1), and an ECO stage that repairs the functional
  paths and then the shift-mode hold on the extracted wires (section
  12.4).
* Early timing models (minimum clock-to-output) beside each Liberty
  model, checked against flat timing (integration notes, sections 3.1
  and 3.5).
* Run R15 (runs/release_2_3.rst, section 3): `make signoff` gives
  SIGNOFF OPEN with 28 `signoff` checks passing in func, shift and capture
  at SS, TT and FF (slack, clocks, electrical, crossings, equivalence,
  gate-level simulation, DRC, LVS, IR drop, rebuilt views among them), and
  `rtl` and `power_mw` open. The
  four-state, resampler sweep, accumulator lockstep, controller (74
  checks, the ring root traced across every scan_en edge), clock report,
  scan (16 chains, 17,519 flops), outline, abstract, model and picture
  checks pass on its final database.
* `tests/rtlcheck` pairs all 1,486 flops of release 2.0's synthesized
  accumulator with their RTL bits and passes (2 seeds of 2,000 cycles);
  its bad input (two product bits' D pins swapped) fails with 14,150 and
  13,361 mismatches. `make signoff` runs it.
* Release 1.1's ECO and its configuration are removed, the views check is
  back in `signoff/bloemhof_imc.toml`, and `make signoff` runs one
  `signoff` run and every own check on the final database.
* doc/integration.rst is regenerated from R15 (`make views VIEWS_RUN=R15`),
  its hand-written parts brought to R15.

Open:

* Clock slew at TT is 59.1 ps at u_ls_accumulator/g_cross[0].u_cross.doubled[15]
  against 60 ps on R15, as on R14 (32.2 ps on R13); `clocks` passes, but with 0.9 ps to
  spare. Its leaf was not examined.
* `power_mw` is 96.4 mW against the goal of 60 mW (signoff/pending), so
  release 2.3 has no SIGNOFF PASS and a release-mode run would fail. The
  power check adds the IR-drop figures of the SRAMs (56.0 mW) to every
  instance whatever its activity, so the goal cannot be met as locked:
  the limit misstates the requirements, which set no power figure.
  Without them R15 draws 40.4 mW (clock network 11.8, registers 21.5,
  logic 4.9, SRAM clock pins 2.2).
* `rtl` (signoff/pending, `tool:` row). On the same final database it
  failed inside R10's `make signoff` and inside a release-mode run (3,277
  registers, after its comparison with the written RTL ran out of time),
  and passed alone twice, inside both of R11's runs, inside R12's run
  (2,371 s) and inside R13's run (2,409 s). It failed inside R14's
  run (2,815 s, 3,278 registers, the accumulator slice carries first)
  and inside R15's (5,560 s, 3,278 registers), which share one
  synthesized netlist, and passed alone on R15's final database with four
  jobs (1,487 s, run at d9d5ddd).
  `patience = 3` and four jobs did not change the failure
  (runs/release_2_0.rst, section 9). The row stays until the command decides this design the
  same way every time; its stand-in is `tests/rtlcheck`, which passed on
  R15's netlist.
* The clock report's scan_clk skew has no cap (scan_clk is a test clock at
  100 MHz; the specification, section 10.1, says why); 119.8 ps at SS on
  R15.
* The views carry no power data, and no antenna data (the ASAP7 kit has
  no antenna rules, and `signoff` reports `antenna` as not applicable);
  no top-level flow has read them beyond the project's checks.
* Register banks are not behind functional clock gates. Registers are the
  largest power group after the SRAMs (21.5 mW on R15), which the
  requirement names as the reason to gate rarely loaded banks; this was
  not done, because no gating can close the power goal while it counts
  56.0 mW of fixed macro figures (runs/release_2_0.rst, section 2).
* `duplicates` lists repeated lines, most of them the RTL's per-phase
  instances, the controllers' mirrored structure, the flow stages' common
  opening lines and the test benches' shared setup. None was merged: every
  RTL file and flow script is an input of the release run's stages. The
  nearest-pin loop is written twice, in flow/clock_tree.tcl and
  flow/cts.tcl, and release 2.1 added two more pairs: the resampler's new
  late-snapshot counter has the shape of its strobe-spacing counter, and
  the controller simulation's bad clk_ring stimulus is a near copy of the
  good one, as a bad input is. Release 2.2 added only port lists: the
  resampler sweep's instance of the resampler repeats the top's. Release
  2.3 adds one pair: the latency run's offset-removed sample of its logged
  rows repeats the sample checker's, over a deeper log.
* The over_range mend leaves the input stage's oldest flag cycle unread at
  TAPS = 4: 4 flops and 4 other cells of `history_ovr[17]` on R12's and
  R13's final databases (`flow/unread_logic.tcl`, not run on R14 or R15), and 4
  RSZ-0104 warnings of one-pin nets in 8_groute_route.log, R14's and R15's as well.
  They stay until the input stage's flag history is sized by TAPS.
  Releases 2.2 and 2.3 carry the resampler mends alone, so this was not
  taken up.
* The testbench leaves parts of the mended behaviour unchecked: the
  over_range span is checked only at its early edge, a loss of lock with
  an early snapshot or inside a block and a wrong strobe before a late
  snapshot are not simulated, nor a point change with a group in flight
  (runs/release_2_1.rst, section 2.3). The REF_LATENCY changes under lock
  at REF_PERIOD 196 are checked by their group count alone. The setting
  changes between strobes (verification plan, section 2.9) read lock 0
  and count 0 from DP_STATUS only at REF_PERIOD 161, because a COMMIT
  response takes about 400 cycles; they take no commit within 3 cycles of
  a strobe, change never both settings in one commit, and read only pairs
  0 and 1 of each restarted block. The resampler sweep runs at TAPS = 4
  only. The testbench's capture run keeps clk_ring running, which the
  test procedure forbids on silicon; the controller simulation follows
  the procedure.
* The detailed placer mirrored one instance differently in R10 and R11
  (5_place.odb); the stitch stage's placement took it back, so the
  release run reproduced R10 byte for byte, but placement at 10 threads
  is not exactly repeatable.

## Unread logic

Release 1.0 and 1.1 carried 2,671 cells, 511 of them flops, whose outputs
no function read (the specification, section 11.1, gives each group and
its reason). Release 2.0 removes every group at its source, and the
synthesized count fell from 115,523 to 112,852 cells in that step
(runs/synthesis_r2.rst). On run R11's final database the repair after
global route warns of no net with one pin (0 RSZ-0104 warnings in
8_groute_route.log, 8_groute.log and 9_eco.log, against 196 in run R6), and
`flow/unread_logic.tcl` reports no cell left unread (0 nets, 0 cells, 0
flops); R7 and R9 gave the same. On runs R12 and R13 it reports 4 nets,
8 cells and 4 flops, the input stage's oldest over-range flags, which the
mended over_range no longer reads at TAPS = 4 (open, above).

The table below lists release 1.0's groups, counted on run R5's final
database, which run R6 rebuilt byte for byte.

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

## Release 2.3

Release 2.3 is release 2.2 with two mends in the resampler, both at a
setting change under lock (runs/release_2_3.rst, section 1; commit
395b99a). The ref_period that judges a strobe's lock is latched at the
strobe before it, with the settings that time its snapshot, so a new
REF_PERIOD first judges the second strobe that dp captures after taking
it. An early snapshot that would fall while the previous group is still
held is not taken, and its strobe is out of lock: it aborts the block
under capture and counts as a first strobe. Only a rise of REF_LATENCY by
more than REF_PERIOD - (13 TAPS + 11) cycles in one commit brings this
about, and no locked strobe is left without its group (specification,
section 4.1). The reference model follows both rules, save after a stray
strobe (reference model, section 2.5), and every generated case is
unchanged.

The latency run changes REF_PERIOD and REF_LATENCY between strobes and
checks the group counts, DP_STATUS and the first pairs of each restarted
block against pairs that the testbench forms itself (verification plan,
section 2.9). It fails with 90 errors on release 2.2's resampler. The
resampler sweep (`tests/resampler`, verification plan, section 8) makes
70,047 changes of either setting in every cycle of a span of strobes.
All pass, against 21,515 failing cases on release 2.2's resampler.

The mends add 17 flops (the latched period and the missed-snapshot
flag), and the RTL synthesizes to 105,192 cells in Yosys's own count
(104,980 in release 2.2) within release 2.0's outline. The ECO stage
repairs hold under the shift constraints, timed as the sign-off hold check
(floorplan document, section 12.4). No ECO or metal change of an
earlier layout is needed by this one, so no such script is kept. Release
2.3 is rebuilt in a clean clone with an empty build folder:

```
make signoff THREADS=10 SIGNOFF_FLAGS=--record
make views THREADS=10 VIEWS_RUN=R15
```

## Release 2.2

Release 2.2 (commit 39bd737, run R13) latched each strobe's snapshot
settings at the strobe before it, so that a new REF_LATENCY taken while a
strobe's count ran could no longer leave that strobe without a snapshot
(runs/release_2_2.rst). It still judged the lock by the live REF_PERIOD
and let a large rise of REF_LATENCY cost a group, which release 2.3 mends.

## Release 2.1

Release 2.1 is release 2.0 with three RTL mends, each with a test in the
testbench that fails on release 2.0's RTL (runs/release_2_1.rst, section
1):

* The group of a locked strobe is sent even when the block is aborted
  before it leaves, and the abort acts on the groups after it
  (specification, section 4.4). Before, at REF_PERIOD 73 and REF_LATENCY
  0 the abort for a missing or mistimed strobe after a complete block
  removed that block's 256th group, so the block was never solved.
* over_range takes the span that the pair samples use at TAPS = 4,
  cycles s - L - 8 to s - L + 8 (section 4.2).
* The error status is 0xC0 plus the low six bits of the command, so no
  refused command answers with a success code (interface, section 3.1).

Capture mode now times the fall of scan_en from its port to every
register, SRAM clock gate and SRAM pin that it reaches, at one clk_dp
period, and the flow builds the scan_en tree for that bound at global
route. The controller simulation holds clk_ring low as the test procedure
says and checks the ring root across every scan_en edge. The RTL
synthesizes to 105,177 cells (104,279 in release 2.0) and keeps release
2.0's outline. A first version rebuilt the scan_en tree in the ECO stage
(flow/eco.tcl at commit b8f020e, run on R12's first routed database); it
stopped the incremental detailed route on DRT-1231, and the layout no
longer needs it, because the tree is now built at global route with the
same procedures (flow/groute.tcl).

Release 2.1 is commit 0093e44, rebuilt from its own commit in a clean
clone with an empty build folder:

```
git checkout 0093e44
make signoff THREADS=10 SIGNOFF_FLAGS=--record
make views THREADS=10 VIEWS_RUN=R12
```

## Release 2.0

Release 2.0 keeps the function, ports, latency, throughput, TAPS = 4,
REF_PERIOD range and clocking of release 1.1, and its testbench byte for
byte. The RTL steps were taken in order, each measured by a trial
synthesis (runs/synthesis_r2.rst), and stopped once the goal of 106,000
synthesized cells was met.

| Step | Synthesized cells | Solve cycles |
|---|---|---|
| release 1.1 | 115,523 | 1,778 |
| unread logic removed at its source | 112,852 | 1,778 |
| accumulator products shared over two reads of each pair | 104,280 | 2,034 |
| 24 SRAM clock gates | 104,354 | 2,034 |

The power check's groups before and after are listed below (runs R6, R7,
R9 and R11, workload at TT). The SRAM figures are estimates, because the SRAM
models are typical-only and charge clock-pin energy on every edge.

| Group | Release 1.1 (R6) | Release 2.0 (R7) | Release 2.0 (R9) | Release 2.0 (R11) |
|---|---|---|---|---|
| clock network | 12.8 mW | 11.7 mW | 11.7 mW | 11.7 mW |
| registers | 22.5 mW | 21.4 mW | 21.4 mW | 21.4 mW |
| logic | 4.9 mW | 5.0 mW | 5.0 mW | 5.0 mW |
| SRAMs, Liberty | 58.1 mW | 2.2 mW | 2.2 mW | 2.2 mW |
| SRAMs, fixed IR-drop figures | 56.0 mW | 56.0 mW | 56.0 mW | 56.0 mW |
| total | 154.2 mW | 96.3 mW | 96.3 mW | 96.3 mW |

The register banks that load rarely were not put behind clock gates. The
registers are the largest group after the SRAMs, but gating them saves a
few mW, and the goal's gap comes from the fixed SRAM figures.

Hold at FF is +6.4 ps on R11 (R10 the same, R9 +4.0 ps, R7 and R8 +5.4
ps, release 1.0 +5.1 ps, release 1.1 +2.0 ps). It is set by the path from
`u_cal_control/group_event[276]` into `u_pair_p2_b.u_macro`, whose clock
pin is reached through its SRAM clock gate; the SRAM's Liberty hold time
is 50 ps. On R10's and R11's tree stage every macro pin ended within
16.5 ps of its domain's middle arrival, on placement estimates.

Release 2.0 is commit 68fb930, rebuilt from its own commit in a clean
clone with an empty build folder:

```
git checkout 68fb930
make signoff THREADS=10 SIGNOFF_FLAGS=--record
signoff run signoff/bloemhof_imc.toml --release -j 5 --out build/signoff/release
make views THREADS=10 VIEWS_RUN=R11
```

The new outline is 259.902 x 207.900 um (54,033.6 um2), sized by `make
core-size` for 53% utilization of the frozen netlist's cells and SRAMs at
1.25:1 (the specification, section 1.2, and the floorplan document). The
locked die-area ceiling stays 56,725 um2 until it is revised to it.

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
floorplan and scan check (`flow/check_floorplan.py`), the resampler sweep
(`tests/resampler/run.py`, Verilator) and the model's unit tests.

## Full sign-off

```
make signoff THREADS=10
```

`make signoff` rebuilds every stage whose inputs' content changed, from
synthesis through scan stitching (`6_stitch.odb`), clock trees
(`7_cts.odb`), global route with the repair on its parasitics
(`8_groute.odb`), detailed route (`9_route.odb`), the repair on the
extracted wires, functional and then shift-mode hold (`9_eco.odb`), and
the final database and GDS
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
| resampler sweep over REF_LATENCY and REF_PERIOD changes (Verilator) | `tests/resampler/run.py` |
| lockstep run of the synthesized accumulator against its RTL from random states (Icarus), the stand-in for the `rtl` tool row | `tests/rtlcheck/run.py` |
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
