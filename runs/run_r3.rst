Run R3: make of the closure commits in a clean clone (incomplete)
==================================================================

How it ran
----------

A clean clone with an empty build folder, 10 threads throughout:

* ``make route`` at commit 7ab592a: synthesis to detailed route. Before
  global route began, the clone was moved to 839abbd, which changes
  ``flow/repair.tcl`` only by a name prefix argument whose default keeps the
  names of the split after global route (the stage's stamp follows the
  file's content, so the stage ran from 839abbd's files).
* ``make signoff SIGNOFF_FLAGS=--record`` at 839abbd stopped in the ECO
  stage on its own consistency check (the net above a split leaf gains a
  pin and was counted as a second split). The check was corrected
  (66b1bb5, flow/eco.tcl only) and ``make signoff`` was run
  again from the ECO stage in the same clone.
* The `signoff` command with ``--record`` on the final database of that
  run gave SIGNOFF PASS (excerpt below); runs/signoff.csv holds its 19
  figures. Of the project's own checks that ``make signoff`` runs after
  it, the four-state check and the controller simulation (66 checks, SDF
  at SS and FF) passed; the clock report, scan shift and outline checks
  had not ended when this record was written.

Figures (from the stage reports of the run, build/flow/reports)
----------------------------------------------------------------

========================  ==============  ==============  ==========  ==========
stage                     setup SS clk_dp setup SS clk_cal hold FF dp  hold FF cal
========================  ==============  ==============  ==========  ==========
placement                 +62.4 ps        +3.1 ps         +0.4 ps     +0.8 ps
clock tree                +23.7 ps        -0.5 ps         +10.0 ps    +10.0 ps
global route, before      +1.7 ps         -85.3 ps        +7.1 ps     +0.9 ps
global route, after       +43.8 ps        +30.0 ps        +2.9 ps     +0.7 ps
routed, extracted         +49.8 ps        +47.9 ps        +1.9 ps     -0.1 ps
after the ECO             +49.8 ps        +47.9 ps        +5.1 ps     +5.4 ps
========================  ==============  ==============  ==========  ==========

* Cells: 143,050 placed with scan; 123,057 after global-route repair
  (23 of 990 clock leaves split, 15 input ports buffered, 456 + 85
  buffers by repair_design and setup repair, 918 hold buffers); 123,069
  after the ECO, 1,836 SLVT.
* Detailed route: 0 violations. ECO: one clock leaf split on the extracted
  wires (clknet_leaf_207_clk_dp_root, 74.3 ps at SS), 12 cells added, none
  resized, moved or removed; 228 nets rerouted (203 neighbours), 0
  unrouted, 0 routing violations; 0 pins over the slew limit before and
  after.
* A reading of clock-pin slew at TT on the ECO's extracted parasitics
  (OpenSTA, function-mode constraints, an ad hoc script that is not in the
  repository) gave 69.4 ps at u_taps_p2_lo.u_macro/rclk over 18,777 clock
  input pins. That is above the 60 ps limit if the `signoff` command counts
  SRAM clock pins the same way; the ECO's split does not act on it, since
  it splits only leaves with two or more sinks and judges at SS. This is a
  weakness found by the reading. The `signoff` command's clocks check
  passed, 27 of 27 items, on its own extraction.

Sign-off verdict (excerpt of the console)
------------------------------------------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 65 s
    PASS  placement    4 of 4 items passed, 74 s
    PASS  structure    7 of 7 items passed, 76 s
    PASS  grid         7 of 7 items passed, 107 s
    PASS  bench        18 of 18 items passed, 141 s
    PASS  equiv        6 of 6 items passed, 188 s
    PASS  design       14 of 14 items passed, 197 s
    PASS  coverage     3 of 3 items passed, 296 s
    PASS  frozen       4 of 4 items passed, 387 s
    PASS  crossings    12 of 12 items passed, 686 s
    PASS  lvs          7 of 7 items passed, 764 s
    PASS  parasitics   3 of 3 items passed, 896 s
    PASS  electrical   19 of 19 items passed, 897 s
    PASS  slack        63 of 63 items passed, 907 s
    PASS  corners      14 of 14 items passed, 907 s
    PASS  power        6 of 6 items passed, 974 s
    PASS  macros       11 of 11 items passed, 1130 s
    PASS  gatesim      24 of 24 items passed, 1402 s
    PASS  ir           2 of 2 items passed, 1445 s
    PASS  constrained  26 of 26 items passed, 1554 s
    PASS  clocks       27 of 27 items passed, 1554 s
    PASS  sdc          35 of 35 items passed, 1554 s
    PASS  exceptions   3 of 3 items passed, 1554 s
    PASS  drc          3 of 3 items passed, 1799 s
    PASS  mutants      2 of 2 items passed, 1909 s
    PASS  routing      5 of 5 items passed, 1993 s
    PASS  rtl          7 of 7 items passed, 2113 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bloemhof_imc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

