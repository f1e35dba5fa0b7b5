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

![Placed layout](runs/place.png)

**Status: not signed off.** The design is placed at full size with timing met at
placement. Clock trees, routing, GDS and the full sign-off run are open.

## Targets and results

Each figure names the run that made it; the runs are listed in
`runs/runs.rst`.

| Target | Limit | Result | Run |
|---|---|---|---|
| throughput | 4 samples per clk_dp cycle | 4.000 | P1 (bench, workload) |
| latency, sample port to corrected port | 9 cycles, fixed | 9 in every run, spread 0 | P1 (bench) |
| solve of one phase's block | 4,000 clk_cal cycles | 1,778 | P1 (bench, workload) |
| four phases solved after a block | 25,600 ns | 9,229 ns (upper bound, includes ring polling) | P1 (bench, workload) |
| correction, reference model | | SNDR 41.6 to 63.7 dB, worst spur -42.7 to -74.2 dBc | model/figures.py, TAPS 4 |
| setup at SS, 5% OCV, placed | 0 ps | clk_dp +0.4 ps, clk_cal +3.4 ps (ideal clocks) | P2 |
| hold at FF, placed | 0 ps | clk_dp +0.4 ps, clk_cal +0.3 ps (ideal clocks) | P2 |
| cells | about 53,000 planned | 114,536 synthesized, 143,125 placed instances | P2 |
| utilization at floorplan, aspect | 53%, 1.25:1 | 53.0%, 1.2499 | P2 |
| SLVT share | 25% of cells | 0.4% | P1 |
| scan chains | 16, never mixing domains | planned 9, 6, 1 by domain; not yet stitched | P1 |
| insertion delay, skew | 350 ps, 80 ps | not measured: no clock tree yet | |
| static IR drop | 2% per rail | not measured | |
| testbench coverage | 90% lines and branches | 98.0% lines, 96.8% branches | C1 |
| mutants | 85% of 30, 70% of 20 | 83.3% (25 of 30), 80% (16 of 20) | M3, P2 |

Runs P1 and P2 are the CI command on clean clones of commits 1eb912b
(runs/place_p1.rst) and f8f18e5, C1 the coverage check at commit 56e5cb6 and
M3 the mutant check at commit c5fd720 (runs/runs.rst). P2 passed end to end in
68 minutes; the SLVT share is measured on P1's database. Placed timing is read before the clock tree, and the
SRAMs have typical views only, so the timing figures are estimates.

## What is closed and what is open

Closed:

* Specification, interface, floorplan and verification documents, and the
  review table with both reviews' findings (doc/).
* Bit-exact reference model with eleven vector cases; the model shows the
  correction of gain, offset and skew and the floors stopping a quiet block,
  an all-over-range block, a single tone, a strobe-locked tone and an
  out-of-band block (doc/model.rst).
* Full RTL at TAPS = 4 with all 16 SRAMs; twelve self-checking bench runs pass
  under the `signoff` command (lock, design, bench), with coverage above 96%.
* Flow from synthesis through placement on a designed floorplan, with timing
  met at placement at SS and FF and no global-route overflow (run P1).

Open, each with its figure in `signoff/pending` or below:

* Mutants: 25 of 30 caught in the general draw, 26 needed. The five survivors
  have no effect at the ports that any test found (signoff/pending).
* The cell count is more than twice the planned 53,000 at every tap count
  (runs/synthesis_taps.rst). The solver and the accumulator are the places
  to save cells.
* Scan chains are planned and the flops swapped, but not stitched; each scan
  input has its own tie cell until then.
* Clock trees, routing, GDS and the full sign-off run in all three modes,
  the insertion-delay and skew script, the controllers' netlist simulation,
  the scan shift simulation and the IR drop are not done. RTL freeze has not
  been declared. The four-state reset simulation (`make fourstate`) runs on
  the RTL only, with constant samples and no strobes, and is not yet part of
  CI.
* The announcement's point and phase are carried across the crossing but no
  longer read by dp.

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
`signoff run signoff/bloemhof_imc.toml --only lock,design,bench,mutants`,
the flow through placement (`make place`, which fails on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply), `signoff run --early` on the placed database, the
floorplan and scan check (`flow/check_floorplan.py`) and the model's unit
tests.

## Layout of the repository

| Path | Content |
|---|---|
| `doc/` | specification, interface, floorplan, verification plan, model, design review |
| `rtl/` | SystemVerilog, one module per file; `imc_pkg.sv` holds `TAPS` and the formats |
| `models/` | behavioural models of the two SRAM macros |
| `tb/` | self-checking testbench; `tb/pending` lists failing runs |
| `model/` | bit-exact Python reference model and the vector generator |
| `tests/` | vectors written by the model (`tests/cases/`), unit tests |
| `constraints/` | SDC for the modes func, shift and capture |
| `flow/` | synthesis, floorplan, power grid, scan swap and placement scripts |
| `signoff/` | sign-off configuration, the locked limits and open items |
| `runs/` | run table, run records, layout picture |

Stage products go to `build/flow/` (1_synth.v, 2_floorplan.odb, 3_pdn.odb,
4_scan.odb, 5_place.odb). A stage is redone when the content of its inputs
changes.
