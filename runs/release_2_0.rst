.. ===========================================================================
.. release_2_0.rst : runs R7 to R11 of release 2.0
.. ===========================================================================

======================================
Run R7: release 2.0 built to sign-off
======================================

Run R7 is ``make signoff THREADS=10`` in a clean clone with an empty build
folder. It started on commit cc94e0b, the RTL freeze, and stopped in the
repair after global route:

.. code-block:: text

   [ERROR ODB-0370] Attempt to disconnect term CLK of dont_touch instance u_pair_p2_b.u_clock_gate.u_icg
   Error: groute_route.tcl, 66 ODB-0370

The clock leaf split took every clock net with a non-buffer sink for a leaf.
An SRAM clock gate hangs on a net above the leaf buffers, so that net was
split with the gate among the sinks to move. Commit 8a9a3b9 leaves the
dont_touch gates on their nets and passes over trunk nets whose only other
sinks are buffers. The clone was brought to 8a9a3b9 and the same command
resumed from global route, with stages 1 to 7 unchanged.

1 Results
=========

The stage figures are OpenROAD's at each stage, and the last row is the
``signoff`` command's on extracted parasitics at SS (setup) and FF (hold).

=========  =======  ==========  ==========  ==========  ========
Stage      Cells    Setup SS    Hold FF     Overflow    DRC
=========  =======  ==========  ==========  ==========  ========
synthesis  104,354  -           -           -           -
placement  132,360  +3.2 ps     +0.4 ps     0           -
tree       109,324  -0.5 ps     +6.5 ps     -           -
groute     114,305  +38.8 ps    +7.6 ps     0           -
route      114,305  +17.7 ps    +5.4 ps     -           0
=========  =======  ==========  ==========  ==========  ========

The repair on the extracted wires changed nothing (0 cells added, resized,
moved or removed), so the routed database is the final one. The verdict of
the ``signoff`` run (build/signoff/full) was:

.. code-block:: text

   SIGNOFF FAIL bloemhof_imc (not signed off): 28 passed; failed: rebuilt, goals, record; not applicable: antenna, levels, faults

``rebuilt`` and ``record`` compared the run with release 1.1's committed
views and recorded figures, which a new layout cannot match. ``goals``
failed on one item:

.. code-block:: text

   power_mw: 96.277 (at most 60)

The views were copied from the run into views/ (commit d4c0635), and a
second ``signoff`` run of the same database with ``--record`` was started
in the clone (build/signoff/full2). It ran beside the repair stage of run
R8 at 10 threads and gave:

.. code-block:: text

   SIGNOFF FAIL bloemhof_imc (not signed off): 28 passed; failed: rtl; open: goals; not applicable: antenna, levels, faults, record

``rebuilt`` passed on the renewed views. ``rtl``, which passed in the first
run, reported 3,279 registers (the accumulator's slice carries among them)
as differing, as in trial Q1 of release 1.1, whose check also failed only
while the machine carried other runs.

2 Power by group
================

The power check simulates the workload on the final netlist at TT and adds
``power.macro_mw`` to each SRAM instance (5 mW per 256x128 and 2 mW per
128x64 macro, the specification's figures for the IR-drop analysis),
whatever the instance's activity. Both runs' groups are listed below. The
SRAM figures are estimates, because the models are typical-only and their
Liberty charges clock-pin energy on every edge whatever the enables.

===================================  =============  =============
Group                                R6 (1.1)       R7 (2.0)
===================================  =============  =============
clock network                        12.8 mW        11.7 mW
registers                            22.5 mW        21.4 mW
logic                                4.9 mW         5.0 mW
SRAMs, Liberty (estimate)            58.1 mW        2.2 mW
SRAMs, fixed macro figures           56.0 mW        56.0 mW
total (``power_mw``)                 154.2 mW       96.3 mW
===================================  =============  =============

The 24 clock gates bring the SRAMs' own energy from 58.1 to 2.2 mW, as
planned. The goal of 60 mW assumed the SRAM share would fall to about
3 mW, but 56.0 mW of it are the fixed IR figures, and the other groups
already draw 38.1 mW, so no design reaches the goal while the check counts
those figures. The goal stays in signoff/pending with this reason.
Registers remain the largest group after the SRAMs. Gating the rarely
loaded register banks would save a few mW at most, which cannot close a
gap of 36 mW, so it was not done.

3 Timing and clocks
===================

Setup is +17.7 ps at SS in func and capture mode (clk_cal) and hold +5.4
ps at FF, against +47.9 and +2.0 ps on release 1.1. The hold figure is set
by a path from ``u_cal_control/access_event[22]`` to the write data pin
``wd_in[22]`` of ``u_pair_p1_b.u_macro``, whose clock arrives through its
gate at 219.0 ps at FF against 150.7 ps at the launching flop, and whose
Liberty hold time is 50 ps:

.. code-block:: text

   0.0118  0.1463 ^ clkbuf_5_14__f_clk_cal_root/Y (BUFx12f_ASAP7_75t_SL)
   0.0693  0.2156 ^ u_pair_p1_b.u_clock_gate.u_icg/GCLK (ICGx8DC_ASAP7_75t_L)
   0.0034  0.2190 ^ u_pair_p1_b.u_macro/clk (fakeram_256x128)
                   0.0054   slack (MET)

The project's clock report (insertion at the latest sink on the sign-off
run's parasitics, without derates) gave the figures below at SS in func
and capture mode. clk_cal fails the skew limit of 80 ps.

==========  =======  =======  =======  =======
Clock       Min      Mean     Max      Skew
==========  =======  =======  =======  =======
clk_dp      253.1    261.6    311.7    58.5
clk_cal     232.7    262.9    340.8    108.0
clk_ring    153.4    158.6    162.8    9.4
==========  =======  =======  =======  =======

The six latest clk_cal sinks are the clock controller's own flops:

.. code-block:: text

   sink clk_cal 340.77 330.46 8.15 flop clknet_1_1__leaf_clk_cal_regs u_cal_clock.gate_enable$_DFF_PN0_/CLK
   sink clk_cal 303.06 282.74 36.91 macro u_pair_p1_b.clk_macro u_pair_p1_b.u_macro/clk

The tree builder pads them with a chain of 20 delay buffers (delaybuf_0 to
delaybuf_19) to the tree depth that it estimates on placement parasitics,
which read about 380 ps at the tree stage against 303 ps on the routed
wires. Without those six flops clk_cal spans 232.7 to 303.1 ps (70.4 ps).
The repair stage now takes buffers out of each controller's chain until
its flops are no later than the latest other sink of their domain, and run
R8 repeats R7 from that stage. On R7's routed database it takes out two
clk_dp and three clk_cal buffers:

.. code-block:: text

   eco: clk_dp controller at 296.4 ps, latest other sink 297.3 ps
   eco: clk_cal controller at 314.5 ps, latest other sink 318.2 ps
   eco: 5 delay buffers taken out of the controller chains

These figures include the 5% derates of the constraints. The SRAM clock
pins read 25.6 ps of slew at most at TT, and their latest arrival at SS is
303.1 ps (u_pair_p1_b) in clk_cal and 282.4 ps (u_taps_p1_hi rclk) in
clk_dp.

4 Own checks
============

The own checks on R7's final database gave the results below.

=========================  ========  ==============================================
Check                      Result    Note
=========================  ========  ==============================================
four-state reset           fail      Icarus 13 rejects ``next[s][SLICE_W]`` in the
                                     loop of rtl/slice_accumulator.sv, line 41; in
                                     a copy with that line written as a shift it
                                     passed
controller simulation      pass      66 checks, after the netlist cut was made to
                                     clear dont_touch (it first stopped on
                                     ODB-0362 and ODB-0372)
clock report               fail      clk_cal skew 108.0 ps at SS
scan shift                 pass      16 chains, 17,465 flops
outline and chains         pass      SLVT 2.7%
abstract (check_lef)       pass
Liberty models             pass      inputs within 1 ps, outputs within 6 ps
picture of the final       pass      runs/route.png
=========================  ========  ==============================================

The make target was stopped after the Liberty check by a command meant for
another clone, so the picture was drawn by hand with the same script, and
runs/signoff.rst was not rewritten from R7.

5 Run R8
========

Run R8 repeated R7 from the repair stage on commit f18e65b, which trims the
controllers' delay chains (5 buffers taken out, 134 nets rerouted, 132 of
them neighbours, 0 router violations). The views were renewed from it
(commit c39f6ff) and ``make signoff THREADS=10 SIGNOFF_FLAGS=--record`` ran
alone on the machine:

.. code-block:: text

   SIGNOFF OPEN bloemhof_imc (not signed off): 29 passed; open: goals; not applicable: antenna, levels, faults, record

The open goal is ``power_mw`` at 96.2 mW (signoff/pending). Setup is +17.7
ps at SS and hold +5.4 ps at FF, as on R7. The clock report now passes.

==========  =======  =======  =======  =======
Clock       Min      Mean     Max      Skew
==========  =======  =======  =======  =======
clk_dp      253.1    261.6    285.1    31.9
clk_cal     232.7    262.8    303.1    70.3
clk_ring    153.4    158.6    162.8    9.4
==========  =======  =======  =======  =======

Every own check on R8's final database passed (controller simulation with
66 checks, clock report, scan shift of 16 chains and 17,465 flops, outline,
abstract, Liberty models, picture) except the four-state check, which
Icarus cannot compile (section 4). ``make signoff`` therefore exits with an
error. runs/signoff.rst and runs/signoff.csv are R8's, and runs/route.png
is R8's final layout.

6 Run R9
========

Run R9 is the build of commit cd5a13a, which changes one line of the
accumulator after the freeze (the specification, section 1.2), in a clean
clone with an empty build folder at 10 threads, ``make gds`` and then
``make views``. Synthesis gave 104,279 cells (75 fewer than the frozen
netlist, all in ``ls_accumulator``), and ``make core-size`` on it gives the
same outline. The run stopped in the repair after global route:

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_pair_p3_a.u_clock_gate.u_icg/ENA' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net net10302
   Error: groute_route.tcl, 74 RSZ-3006

net10302 joins a placement buffer to that macro's ce_in and its gate's
ENA. repair_design stops on the dont_touch load instead of passing over
it. Commit 4dfe9e4 frees the 24 SRAM clock gates from dont_touch for the
repairs after global route and on the extracted wires, and sets it again
after them, stopping the run if a gate's cell or its clock net changed.
The clone was brought to 4dfe9e4 and resumed from global route, with
stages 1 to 7 unchanged. Stage figures (OpenROAD's, worst of clk_dp and
clk_cal):

=========  =======  ==========  ==========  ==========  ========
Stage      Cells    Setup SS    Hold FF     Overflow    DRC
=========  =======  ==========  ==========  ==========  ========
synthesis  104,279  -           -           -           -
placement  132,663  +0.6 ps     +0.4 ps     0           -
tree       110,059  -0.8 ps     +8.1 ps     -           -
groute     115,113  +11.9 ps    -4.0 ps     0           -
eco        115,120  +18.3 ps    +4.0 ps     -           0
=========  =======  ==========  ==========  ==========  ========

The hold miss at global route (clk_cal) was a path into a pair SRAM's
write data; the repair on the extracted wires added 11 cells, removed 4
(the controllers' delay buffers: clk_dp controller at 286.0 ps against
298.3, clk_cal at 329.5 against 334.4, with derates), split one clock leaf
and rerouted 168 nets with 0 router violations. The views were renewed
from its final database (commit 2dd75e6; the abstract was unchanged) and
``make signoff THREADS=10 SIGNOFF_FLAGS=--record`` ran alone on the
machine:

.. code-block:: text

   SIGNOFF OPEN bloemhof_imc (not signed off): 29 passed; open: goals; not applicable: antenna, levels, faults, record

The open goal is ``power_mw`` at 96.286 mW (signoff/pending); the groups
are those of R7 to 0.1 mW (clock network 11.7, registers 21.4, logic 5.0,
SRAMs 58.2 of which 56.0 fixed). Setup is +18.3 ps at SS and hold +4.0 ps
at FF, set by ``u_cal_control/group_event[242]`` to
``u_pair_p2_a.u_macro/wd_in[56]``. IR drop is 0.84% on each rail.

The own checks gave the results below.

=========================  ========  ==============================================
Check                      Result    Note
=========================  ========  ==============================================
four-state reset           pass      compiles since cd5a13a
controller simulation      fail,     stopped on ODB-0370: the tree path cut took
                           then      u_taps_p0_hi.u_write_gate.u_icg for the first
                           pass      register behind the clk_cal root. Commit
                                     b7849c7 counts no clock gate cell as a
                                     register; run again alone on the same
                                     database: 66 checks pass
clock report               fail      clk_cal skew 98.6 ps at SS (func, capture)
scan shift                 pass      16 chains, 17,465 flops
outline and chains         pass      SLVT 3.6%
abstract (check_lef)       pass
Liberty models             pass      inputs within 1 ps, outputs within 2.1 ps
                                     at ideal edges
picture of the final       pass      runs/route.png
=========================  ========  ==============================================

runs/signoff.rst was written by the make target after the controller
check's second run had replaced its log, so it shows that check as
passing and names commit b7849c7; every other script it reports on is
unchanged between 2dd75e6 and b7849c7.

The clock report's figures at SS in func and capture mode (insertion at
the latest sink on the sign-off run's parasitics, without derates):

==========  =======  =======  =======  =======
Clock       Min      Mean     Max      Skew
==========  =======  =======  =======  =======
clk_dp      253.8    262.9    284.1    30.3
clk_cal     222.6    267.8    321.2    98.6
clk_ring    139.7    146.8    157.3    17.7
==========  =======  =======  =======  =======

The ends of clk_cal were read from the same session's sink list (flow/
clock_report.tcl run by hand on func at SS):

.. code-block:: text

   sink clk_cal 222.62 ... clknet_5_27__leaf_clk_cal_root u_ls_accumulator/g_cross[2].product[15]$_DFF_P_/CLK
   sink clk_cal 227.09 ... clknet_5_25__leaf_clk_cal_root u_ls_accumulator/sums[23]$_SDFF_PP0_/CLK
   sink clk_cal 230.32 ... clknet_5_21__leaf_clk_cal_root u_cholesky_solver/u_multiplier.pass_sum[32]$_DFF_P_/CLK
   sink clk_cal 236.56 ... clknet_5_21__leaf_clk_cal_root u_cholesky_solver/u_multiplier.partial_carry[58]$_DFFE_PP_/CLK
   sink clk_cal 250.03 ... clknet_leaf_179_clk_cal_root u_ls_accumulator/sums[870]$_SDFF_PP0_/CLK
   ...
   sink clk_cal 313.86 ... clknet_1_1__leaf_clk_cal_regs u_cal_clock.scan_en_sync[1]$_DFF_PN0_/CLK
   sink clk_cal 320.62 ... u_pair_p2_a.clk_macro u_pair_p2_a.u_macro/clk
   sink clk_cal 321.23 ... u_pair_p2_b.clk_macro u_pair_p2_b.u_macro/clk

The four earliest flops hang directly on upper nets of the tree (the
nets above the leaf buffers), where the tree builder left them. The two
latest sinks are the p2 pair SRAMs. The tree stage hung both their gates
on ``clknet_5_15__leaf_clk_cal_root``, u_pair_p2_a's 42.0 um from that
net's nearest pin; the repairs after global route and on the extracted
wires each split that net for slew (worst sink 73.4 and 99.5 ps at SS),
and left the dont_touch gates on it. Its driver takes 50.2 ps at FF into
29.7 fF. The clk_cal controller's flops are trimmed to the latest other
sink and follow at 313.7 ps. Without these six sinks clk_cal spans about
250 to 306 ps. On R8, with the frozen netlist, the same flow gave 70.3 ps.

The fix belongs to the tree stage: choose each gate's upper net by the
arrival it would give, not by distance, and keep flops off the upper nets
(or move them to the nearest leaf net in the repair stage). It was not
made in this release, so the clock report's skew cap is missed on the
current build.

7 Trial T1: moving the ends of clk_cal in the repair stage
==========================================================

Trial T1 repeated R9's repair stage and final stage on a copy of R9's
build folder (stages 1 to 9_route unchanged), with the repair stage
changed on the branch r3-skew (commits 463b886 to 46b05cc; not merged):
before the controller trim, each flop on an upper tree net moves to the
leaf net with the earliest driver within 30 um, and each SRAM gate later
than every flop of its domain by more than 10 ps gets a BUFx12f of its
own, placed by the gate and fed from the net above its upper net's
driver. It moved the five clk_cal flops on upper nets (the four above and
one on the net that the stage's own leaf split had just made) and fed the
two p2 pair gates from ``clknet_4_7_0_clk_cal_root``; the clk_cal
controller was then trimmed to 318.5 ps (with derates). The stage's own
figures after the reroute (0 router violations) were:

.. code-block:: text

   eco_after: setup SS "clk_dp": 66.3, "clk_cal": 1.0, "clk_ring": 9334.4
   eco_after: hold FF "clk_dp": 7.0, "clk_cal": -16.5, "clk_ring": 8.7

The same session then ran a further detailed route (172 nets rerouted,
148 of them neighbours) and printed a second report, whose cause in the
script was not traced:

.. code-block:: text

   eco_after: setup SS "clk_dp": 66.3, "clk_cal": -17.5, "clk_ring": 9334.4
   eco_after: TNS SS -25.2
   eco_after: hold FF "clk_dp": 7.0, "clk_cal": -27.0, "clk_ring": 8.7

The session was stopped there, before the final stage, so the clock
report was not run on T1 and its skew is not known. The p2 pair SRAMs
came out later, not earlier, on the first report: u_pair_p2_a's clock pin at
FF moved from 230.3 to 242.0 ps, and the path from
``u_cal_control/group_event[222]`` to its ``wd_in[36]`` missed hold by
16.5 ps. The new buffers sit by their gates, so the feeding net
(``clknet_4_7_0``, a high level of the tree) gained a long branch to them,
and the stage's hold repair ran on parasitics that did not yet hold the
changed nets. The approach does not work in this form: an earlier SRAM
pin needs a feed that is itself early at the gate's place (a branch
planned by the tree stage, or a gate placed nearer its upper driver), and
any clock change in the repair stage needs a second repair round on the
new extraction. No sign-off run was made on T1, and the flow in main does
not contain it.

8 Run R10: tree stage moves gates by arrival
============================================

Run R10 builds commit 706abc7 in a clean clone (stages 1 to 6 from an
empty build folder at 10 threads; the same figures as R9's, since their
inputs are unchanged). The tree stage (flow/cts.tcl) differs from R9's in
two steps, both described in the specification, section 9.4:

* The five registers that the tree builder hung on nets above the leaf
  buffers (u_ls_accumulator/g_cross[2].product[15], sums[23],
  g_cross[0].product[15], u_cholesky_solver/u_multiplier.pass_sum[32] and
  partial_carry[58]) move to the nearest leaf net.
* Each SRAM clock gate is first hung on the nearest net that drives leaf
  buffers, then measured on the estimated wires against the middle of its
  domain's register arrivals; a gate more than 10 ps off moves to the net
  (among those and the nets one level above, within 80 um) whose nearest
  pin predicts the closest arrival, for three rounds, and ends on the
  best net measured. On R10 every macro pin ended within 16.5 ps of its
  domain's middle.

The first attempt at the tree stage (commit 732409c) read the registers'
arrival a period late, through the data arc of each root gate's enable
latch, and the macro pins without it, so every gate moved on errors of
about -1,000 ps; its tree-stage clock report gave clk_dp 136.6 ps of skew
at SS. It was stopped in detailed routing. Commit 706abc7 disables that
arc while measuring (as the clock report does) and stops the stage if a
macro pin lies more than 100 ps from its domain before any move. The
clone was brought to 706abc7 and stages 7 to 10 were built again.

Tree-stage clock report (placement estimates, SS, func and capture):

==========  =======  =======  =======  =======  ================
Clock       Min      Mean     Max      Skew     R9's tree stage
==========  =======  =======  =======  =======  ================
clk_dp      313.5    323.5    336.1    22.6     34.5
clk_cal     309.3    328.7    367.2    57.8     104.0
clk_ring    183.7    192.7    205.6    21.9     21.9
==========  =======  =======  =======  =======  ================

Stage figures (OpenROAD's, worst of clk_dp and clk_cal):

=========  =======  ==========  ==========  ==========  ========
Stage      Cells    Setup SS    Hold FF     Overflow    DRC
=========  =======  ==========  ==========  ==========  ========
synthesis  104,279  -           -           -           -
placement  132,663  +0.6 ps     +0.4 ps     0           -
tree       109,211  -0.4 ps     +9.3 ps     -           -
groute     114,438  +15.0 ps    +9.6 ps     0           -
eco        114,433  +28.9 ps    +6.4 ps     -           0
=========  =======  ==========  ==========  ==========  ========

The repair after global route split two clock leaf nets; the repair on
the extracted wires removed 5 of the controllers' delay buffers, added,
resized and moved none, and rerouted 150 nets with 0 router violations.
The views were renewed from its final database (commit 45c3e8a, with the
four early models) and ``make signoff THREADS=10 SIGNOFF_FLAGS=--record``
was started on 45c3e8a, alone on the machine.

``make signoff THREADS=10 SIGNOFF_FLAGS=--record`` on 45c3e8a (14:07 to
15:13, nothing else on the machine) gave:

.. code-block:: text

   SIGNOFF FAIL bloemhof_imc (not signed off): 28 passed; failed: rtl; open: goals; not applicable: antenna, levels, faults, record
   FAIL  rtl          5 of 6 items passed, 2649 s
           fail registers: 3277 of 18313 registers' next states differ from the RTL: u_ls_accumulator.g_sum[0].u_sum.carry_out, ...

The ``rtl`` figure is the one R7b gave under load (3,279 registers, the
slice carries first); R9's run of the same RTL passed it, alone on the
machine. Inside this run it shared the machine with the run's own DRC
(three KLayout jobs), LVS and simulations. The goal ``power_mw`` is open
at 96.265 mW (clock network 11.7, registers 21.4, logic 5.0, SRAMs 58.2
of which 56.0 fixed). Setup is +28.9 ps at SS and hold +6.4 ps at FF, set
by ``u_cal_control/group_event[276]`` into ``u_pair_p2_b.u_macro``
through its gate; IR drop is 0.83%.

=========================  ========  ==============================================
Check                      Result    Note
=========================  ========  ==============================================
four-state reset           pass
controller simulation      pass      66 checks
clock report               pass      skews below
scan shift                 pass      16 chains, 17,465 flops
outline and chains         pass
abstract (check_lef)       pass
Liberty models             pass      with the early models: inputs within 0.01 ps,
                                     latest outputs within 2.1 ps, earliest within
                                     1.5 ps at ideal edges
picture of the final       pass      runs/route.png
=========================  ========  ==============================================

The clock report at SS in func and capture mode (sign-off parasitics,
without derates):

==========  =======  =======  =======  =======  ===========
Clock       Min      Mean     Max      Skew     R9's skew
==========  =======  =======  =======  =======  ===========
clk_dp      254.1    265.3    279.6    25.5     30.3
clk_cal     248.9    266.8    304.0    55.1     98.6
clk_ring    139.5    146.8    158.3    18.8     17.7
==========  =======  =======  =======  =======  ===========

SRAM clock pins have at most 24.9 ps of slew at TT (u_taps_p0_lo wclk),
and scan_clk's skew in shift is 135.0 ps at SS (no cap). ``make signoff``
exited with an error because ``signoff`` did not pass.

A run of ``rtl`` alone on the same database (``signoff run
signoff/bloemhof_imc.toml -j 10 --only rtl --out build/signoff/rtl_alone``)
was started at 15:09, after the sign-off run, beside the last own checks
for their first minutes. It passed:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 697 s
           note: not a full proof: 1 of 56904 compare points rest on 20000 random cycles (u_resampler.interpolate.tap[2])

So the same database passes ``rtl`` alone and fails it inside the full
run. The item stands in signoff/pending with a reason that starts with
'tool:', and release 2.0 still needs one ``make signoff`` run of one
commit that passes; none was made after this finding.

The project's lockstep run of the accumulator (``python3
tests/rtlcheck/run.py --netlist build/flow/1_synth.v``), the smallest own
check for the same registers, was run on R10's synthesized netlist and
failed to run: it paired 1,207 flops and left 279 of release 2.0's shared
product and digit registers unpaired, and Icarus then stopped on its
pairing file (``pairs.svh:843: the number of indices (2) is greater than
the number of dimensions (1)``). It was written for release 1.x's
accumulator and is open until it is brought to release 2.0's.

9 The rtl check inside a whole run
==================================

Two runs on R10's final database, in the R10 clone at commit 25f18aa
(R10r in the run table), looked for the setting that lets ``rtl`` finish inside a whole run. That
commit sets ``patience = 3`` (the configuration key that multiplies every
tool's time-out) and runs four checks at a time instead of five. Both
shared the machine with the routing stages of run R11 (10 threads).

.. code-block:: text

   signoff run signoff/bloemhof_imc.toml -j 4 --release --out build/signoff/release_p3    (16:33 to 17:43)
   FAIL  rtl          5 of 6 items passed, 3934 s
           fail registers: 3277 of 18313 registers' next states differ from the RTL: u_ls_accumulator.g_sum[0].u_sum.carry_out, ...
   SIGNOFF FAIL bloemhof_imc (not signed off): 29 passed; failed: rtl, goals; not applicable: antenna, levels, faults

   signoff run signoff/bloemhof_imc.toml -j 4 --only rtl --out build/signoff/rtl_j4      (17:45 to 17:55)
   PASS  rtl          7 of 7 items passed, 606 s

The check first compares the netlist with the RTL as written. Alone, that
comparison finished in about four minutes and passed. Inside the whole
run it was still working after 51 minutes (R10: 33 minutes), and the
check then compared against the optimised RTL, in which 488 registers
have no partner. Its points file lists 3,261 registers unmatched, the 16
accumulator slice carries as differing and 17 solver registers as
undecided, the same figures as in R10's ``make signoff``. The longer
time-outs did not change the outcome, so the patience setting and the
fifth job were taken back (b08fd92).

The item returns to signoff/pending as a row whose reason starts with
'tool:'. Its stand-in is the lockstep run of the accumulator
(``tests/rtlcheck/run.py``), brought to release 2.0's accumulator in
f5581da and run by ``make signoff`` on the synthesized netlist. It pairs
all 1,486 flops of the accumulator, slice carries and shared products
included, with their RTL bits, deposits random states into the sums, and
compares every flop and output for 2,000 cycles on each of two seeds. It
passed on R10's netlist in 171 s, and failed on the bad input (two
product bits' D pins swapped, tests/cases/rtlcheck_bad) with 14,150 and
13,361 mismatches. The final netlist's equality with the synthesized one
is proved by ``equiv``, and the testbench's twelve runs pass on both
netlists in ``gatesim``.

The release-mode run above is on R10's database. It fails ``goals``
because ``--release`` admits no open item, and ``power_mw`` is open.

10 Run R11: the release run
===========================

Run R11 built release 2.0 in a new clone with an empty build folder, in
two ``make signoff THREADS=10 SIGNOFF_FLAGS=--record`` commands at two
commits whose flow inputs are the same:

* At 25f18aa (16:31 to 18:48) it built every stage from synthesis to the
  final GDS and the text views. The command was stopped as its sign-off
  recipe began, before the ``signoff`` run, because that commit's
  configuration (patience = 3, four jobs, no rtl row) had been found
  wanting on R10's database meanwhile (section 9).
* At 502b6c8 (18:54 to 20:10) every stage and view was up to date by
  content, so the command ran the ``signoff`` run and every own check.

Beside the second command, ``signoff run signoff/bloemhof_imc.toml -j 5
--release --out build/signoff/release`` ran on the same build from 18:54
to 19:48.

The stage databases from 6_stitch.odb on, the final database and every
view equal R10's byte for byte. Only 5_place.odb differs, by one instance
that the detailed placer mirrored in R10 and not in R11 (50,793 against
50,792), which the stitch stage's placement takes back. The GDS differs
from R10's in its date fields. Every figure below is therefore R10's too.

The verdicts were:

.. code-block:: text

   make signoff (502b6c8)
   SIGNOFF OPEN bloemhof_imc (not signed off): 29 passed; open: goals; not applicable: antenna, levels, faults, record
   PASS  rtl          7 of 7 items passed, 3139 s
           note: nothing fails under the pending row bloemhof_imc:rtl:registers in signoff 1.6d: remove the row if its fault is mended

   signoff run ... --release (502b6c8)
   SIGNOFF FAIL bloemhof_imc (not signed off): 30 passed; failed: goals; not applicable: antenna, levels, faults

``goals`` holds the one open item, ``power_mw`` at 96.265 mW against 60
(signoff/pending, section 2). ``--release`` admits no open item, so the
same figure fails there. ``rtl`` passed inside both runs, after it failed
in R10's ``make signoff`` and in the release-mode run on R10's database.
The rtl row stays in signoff/pending, because inside whole runs the same
version of the command on the same database has passed it twice and
failed it twice.

10.1 Own checks
---------------

Every own check of ``make signoff`` passed on R11's final database.

=========================  ========  ==============================================
Check                      Result    Note
=========================  ========  ==============================================
four-state reset           pass
accumulator lockstep       pass      1,486 flops paired, 2 seeds of 2,000 cycles,
                                     0 mismatches
controller simulation      pass      66 checks
clock report               pass      figures in section 10.2
scan shift                 pass      16 chains, 17,465 flops
outline and chains         pass
abstract (check_lef)       pass
Liberty models             pass
picture of the final       pass      runs/route.png
=========================  ========  ==============================================

``make signoff`` exited with an error, as it must while the verdict is
not SIGNOFF PASS.

10.2 Clocks
-----------

The clock report (``flow/clock_report.py``, sign-off parasitics, the
signed-off clock port drivers, no derates) gives the same figures in func
and capture mode. Insertion is each sink's latest rising arrival.

==========  ======  =======  =======  =======  =======
Clock       Corner  Min      Mean     Max      Skew
==========  ======  =======  =======  =======  =======
clk_dp      SS      254.1    265.3    279.6    25.5
clk_cal     SS      248.9    266.8    304.0    55.1
clk_ring    SS      139.5    146.8    158.3    18.8
clk_dp      FF      165.1    173.9    185.7    20.6
clk_cal     FF      159.9    173.9    206.5    46.6
clk_ring    FF      85.6     91.7     101.2    15.6
==========  ======  =======  =======  =======  =======

Every SRAM clock pin has at most 24.9 ps of slew at TT. scan_clk's skew
in shift mode is 135.0 ps at SS, which has no cap. Hold at FF is +6.4 ps,
set by the path from ``u_cal_control/group_event[276]`` into
``u_pair_p2_b.u_macro`` through its clock gate.

10.3 Release 1.1 and release 2.0
--------------------------------

The table compares run R6 (release 1.1, commit 74421e6) with run R11.
Release 1.1's clock figures are from its record, which lists func mode.
Power is the workload at TT; the SRAM figures are estimates, because the
SRAM models are typical-only and charge clock-pin energy on every edge.

================================  ==================  ==================
Figure                            Release 1.1 (R6)    Release 2.0 (R11)
================================  ==================  ==================
synthesized cells                 115,523             104,279
  equalizer                       25,191              24,885
  cholesky_solver                 24,285              24,314
  ls_accumulator                  24,079              15,433
  cal_control                     14,319              14,145
  resampler                       12,051              12,019
  dp_control                      8,347               7,441
  ring_client                     4,758               3,589
  input_stage                     2,389               2,325
  top level                       104                 128
unread cells (flops)              2,671 (511)         0 (0)
RSZ-0104 after global route       196                 0
placed cells                      123,082             114,433
cell area                         18,142.1 um2        16,766.5 um2
die                               56,724.4 um2        54,033.6 um2
power, clock network              12.8 mW             11.7 mW
power, registers                  22.5 mW             21.4 mW
power, logic                      4.9 mW              5.0 mW
power, SRAMs from Liberty         58.1 mW             2.2 mW
power, SRAMs fixed figures        56.0 mW             56.0 mW
power, total (``power_mw``)       154.2 mW            96.3 mW
setup slack SS / FF               +47.9 / +239.6 ps   +28.9 / +245.7 ps
hold slack SS / FF                +20.5 / +2.0 ps     +20.5 / +6.4 ps
insertion clk_dp (SS)             326.6 ps            279.6 ps
insertion clk_cal (SS)            306.9 ps            304.0 ps
insertion clk_ring (SS)           158.4 ps            158.3 ps
skew clk_dp (SS)                  65.4 ps             25.5 ps
skew clk_cal (SS)                 73.1 ps             55.1 ps
skew clk_ring (SS)                14.0 ps             18.8 ps
SRAM clock pin slew (TT)          41.1 ps             24.9 ps
IR drop                           1.36%               0.83%
solve cycles                      1,778               2,034
================================  ==================  ==================

The unread cells of release 1.1 were counted on run R5's final database,
which R6 rebuilt byte for byte. Release 2.0's count is
``flow/unread_logic.tcl`` on R11's final database (0 nets, 0 cells, 0
flops), and the RSZ-0104 count is that of 8_groute.log,
8_groute_route.log and 9_eco.log of R11.

10.4 Views
----------

The committed text views equal the ones R11 built (``rebuilt``, 12 of 12
items). Their SHA-256 digests:

.. code-block:: text

   0b8b7cee2ab2776eaccd10e1912a74687b9f78000393780ab7534432036cd508  views/bloemhof_imc.lef
   0ed9079959893ebed365d67e9af7926c245a0a372594753256c3434900611a42  views/bloemhof_imc_capture_SS.lib
   d830bbb3294b85ffe051019b32868bb18cb060b5c5cda7b1ec16e2b7b2cafcfe  views/bloemhof_imc_capture_SS_early.lib
   58634b6956416f9a637569dda1e9071d736e9d6756c0d60c2f22005d6c902d39  views/bloemhof_imc_func_FF.lib
   59d54b78e89f354c32c0b1d0fe4880c300da3205caa50929aab8a66528062d9c  views/bloemhof_imc_func_FF_early.lib
   c9a1b7e156923e6cf11ce1a183ace2bbd6692a2ee74cccf55874326fa9630c89  views/bloemhof_imc_func_SS.lib
   98c61b445176b24b099984264a1afe3997234380fa96718f0a9b4a4a5ca546f3  views/bloemhof_imc_func_SS_early.lib
   2b24b2e8d731eab7d1f8660249f79ec828dd4828997c745329a08d0738c88334  views/bloemhof_imc_func_TT.lib
   f193212996e2d6dd0f56a94077518ddd726b16d25ba0de2e04a77d3ab9c161ba  views/bloemhof_imc_func_TT_early.lib
   c02bf6b63ede4f0349a28ad51f1e71e50825c633206f5d6041b05949fc77441c  views/bloemhof_imc_capture.sdc
   8426b62dd9d81eb128adb6b0917c9f3869aced9b8b6c793812d14d7074691c56  views/bloemhof_imc_func.sdc
   e5a22372f9102a4d0cc3e072b4ec796b3b39c289c75aa9f93a82644592a8433b  views/bloemhof_imc_shift.sdc

The views that are not committed, from ``make views VIEWS_RUN=R11`` in
the clone (build/views/sha256.txt, with sizes in bytes). The sign-off
run's three SPEFs are one file, since one set of RC rules serves every
corner.

.. code-block:: text

   bb5e2b0c389b4feb5530da6c225c4339e719d9e0e6d4bffc07076b97a1ebe885     22886761  build/views/bloemhof_imc.v
   934aa10990680d1d92c2f39495157fc445eb5b14d7ada32cdc7f0585f7c40f6f     40145269  build/views/bloemhof_imc_physical.v
   f3b103868bebb923b76718052ec25959dd60893b2855ebc7e15d2c41773d448f    187308501  build/signoff/full/parasitics/SS.spef
   f3b103868bebb923b76718052ec25959dd60893b2855ebc7e15d2c41773d448f    187308501  build/signoff/full/parasitics/TT.spef
   f3b103868bebb923b76718052ec25959dd60893b2855ebc7e15d2c41773d448f    187308501  build/signoff/full/parasitics/FF.spef
   d729cd32e1e8e464d1598efc16f9a8adf470cbf7798a70883ff87119eae833dd    187308501  build/flow/reports/eco_after.spef
   81c742a0ff903cb36e2ef273415e52072f28b15363cd9be03ef2ef5edac3e374    174066630  build/flow/10_final.gds

The routed layout is runs/route.png (the final database of R11, the same
picture as R10's).

.. image:: route.png
