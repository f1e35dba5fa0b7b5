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
* The sign-off run was still going when this record was written; its
  verdict is not in the repository.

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
  weakness found by the reading, open until a sign-off verdict of a run
  judges it.
