.. ===========================================================================
.. release_2_3.rst : run R14 of release 2.3
.. ===========================================================================

=============================================================
Runs R14 and R15: release 2.3, settings changed under lock
=============================================================

Release 2.3 is release 2.2 with two mends in the resampler, both at a
setting change under lock, and the tests that show them. Run R14 built it
from synthesis on, with an empty build folder.

1 Cause and fix
===============

1.1 New ref_period
------------------

Release 2.2 latched each strobe's snapshot count (ref_period + 9 -
ref_latency for an early snapshot) at the strobe before it, but still
judged the lock by comparing the count with the live ref_period. When dp
took a new ref_period between two strobes, the second strobe was locked by
the new value while its snapshot had been timed by the old one. A longer
period paired the strobe's word with samples 54 cycles early (157 to 211 at
ref_latency 48), a shorter one either took no snapshot before the strobe
and lost its group (211 to 157) or took it 72 cycles late (217 to 145 at
ref_latency 91).

The period that judges a strobe is now latched with the snapshot settings
at the strobe before it (commit 395b99a), so the lock decision and the
snapshot instant of a strobe use the same value. The strobe that ends the
gap in which dp takes a new ref_period is judged by the old value, and the
next one by the new value (specification, section 4.1).

1.2 Large rise of ref_latency
-----------------------------

One interpolator serves every group, and a group is held from its snapshot
until both its results and its word are present. A rise of ref_latency by
more than ref_period - (13 TAPS + 11) cycles in one commit brings the first
snapshot at the new value forward into that time. Release 2.2 then
restarted the interpolator, or cleared the waiting late snapshot, and the
previous locked strobe lost its group, counted neither as sent nor as
dropped. Release 2.2 stated this as a limit in section 4.2 of the
specification.

An early snapshot that falls while the previous group is held is now not
taken, and its strobe is judged out of lock (commit 395b99a). It aborts the
block under capture and counts as a first strobe, so the previous group is
kept, no locked strobe is left without its group, and the next strobe at
the right spacing starts a new block. Section 4.1 of the specification
states the rule, and the limit is gone from section 4.2 and from the
integration notes. Since an early snapshot can no longer be taken while a
late one waits, the late snapshot's flag is no longer cleared by it.

1.3 Tests
---------

The resampler sweep (verification document, section 8) now predicts every
strobe from the settings held at the strobe before it and adds 24,405
cases of ref_period changes between 73, 100, 157 and 211, taken in every
cycle from the second strobe to the fifth.

=================================  ===========  ===========================
Resampler                          Cases        Result
=================================  ===========  ===========================
release 2.2                        70,047       21,515 fail
release 2.3                        70,047       pass
resampler_latency_bad.patch        70,047       60,345 fail
resampler_period_bad.patch         70,047       17,031 fail
resampler_collision_bad.patch      70,047       4,979 fail
=================================  ===========  ===========================

The reference model follows both rules, save after a stray strobe
(reference model, section 2.5). Every generated case is unchanged,
and two new unit tests, which fail on the model of release 2.2, check a
period change and a rise of 38 cycles at ref_period 100.

The latency run of the testbench (verification plan, section 2.9) now
changes REF_PERIOD and REF_LATENCY between strobes on the bench's rows. It
judges every strobe by the rule of section 4.1, checks GROUPS_SENT and
GROUPS_DROPPED against the locked strobes and DP_STATUS against the
restarted block, and compares pairs 0 and 1 of each restarted block, bit
for bit, with pairs that the bench forms from its own rows. On release
2.2's resampler it ends with 90 errors, among them:

.. code-block:: text

   ERROR dp cycle 274314: GROUPS_SENT is 1045 after REF_PERIOD 157 to 211 at REF_LATENCY 48, expected 1044 (1032 before it, 12 strobes locked)
   ERROR dp cycle 278303: REF_PERIOD 157 to 211 at REF_LATENCY 48: pair 0 of phase 1 reads 000000000401536f0828ffd0fb4a2886, expected 000000000402fa8c15540ac52e0c29c8 for the strobe at edge 271695 (REF_LATENCY 48); its word is that of the strobe at edge 271484
   ERROR dp cycle 364321: REF_LATENCY 12 to 50 at REF_PERIOD 100, take 4 cycles after a strobe: DP_STATUS is 0000002b (count 10), expected lock and 3 to 4 groups of the block from edge 363713
   ERROR dp cycle 553929: REF_LATENCY 0 to 99 at REF_PERIOD 161, take 4 cycles after a strobe: DP_STATUS is 0000001b after the strobe at edge 553543, expected 00000001 (lock 0, count 0)

Every case fails there except the rise of exactly the bound (12 to 49),
which is a control and passes on both. On the mended resampler the run
ends with BENCH PASS. The ``signoff`` fast checks at f497e98 give bench 18
of 18, coverage 98.98% of lines and 98.12% of branches, and mutants 28 of
30 and 18 of 20. The new draw leaves a fourth survivor, ``phase`` kept when
the solve sequencer's IDLE sees start (solve_sequencer.sv, line 85), which
changes no output. Its proof, ``tests/proofs/phase_start.sby``, holds by
k-induction, and its control run fails at step 1 (verification plan,
section 4.1.5). ``tests/proofs/run.sh`` gives all eleven tasks as expected.

2 Run R14
=========

Run R14 is ``make gds THREADS=10`` from an empty build folder, with every
stage built at 395b99a (its flow inputs differ from release 2.2's only in
``rtl/resampler.sv``). ``make`` wrote the text views (6bbd543), and ``make
signoff THREADS=10 SIGNOFF_FLAGS=--record`` started on them. Its slack check
failed on one hold path in shift mode at FF:

.. code-block:: text

   fail hold/shift/FF: -0.003251 ns (at least 0), scan_in[13] to u_equalizer/gen_row[2].row.partial_rows[133]$_DFF_P_/SI; 1 of 35026 endpoints miss, by 0.003251 ns in all

The shift paths were repaired only at the tree stage, on placement
estimates. By then 25 other checks had passed, DRC, LVS, gatesim and IR
drop among them, and the run was stopped during rtl and mutants, because
the database was to change.

The ECO stage now repairs hold again under the shift constraints on the
extracted wires, in a session after the functional repair, and extracts
the final wires in a last session (commit 22528f0, floorplan document,
section 12.4). ``make gds THREADS=10`` resumed R14 at the ECO stage on its
routed database. The shift session found two endpoints below its 5 ps
margin, added one buffer (hold35551 on scan_in[13], +5.3 ps in the
session's own timing) and rerouted 4 nets with no router violation. The
views were written again and committed (9225023), and ``make signoff
THREADS=10 SIGNOFF_FLAGS=--record`` at 9225023 gave **SIGNOFF FAIL**:

.. code-block:: text

   SIGNOFF FAIL bloemhof_imc (not signed off): 27 passed; failed: slack; open: rtl, goals; not applicable: antenna, levels, faults, record
   FAIL  slack        59 of 60 items passed, 1225 s
           fail hold/shift/FF: -0.003921 ns (at least 0), scan_in[13] to u_equalizer/gen_row[2].row.partial_rows[133]$_DFF_P_/SI; 1 of 35026 endpoints miss, by 0.003921 ns in all
   OPEN  rtl          5 of 6 items passed, 2815 s
           fail registers: 3278 of 18363 registers' next states differ from the RTL: u_ls_accumulator.g_sum[0].u_sum.carry_out, ...
   OPEN  goals        7 of 8 items passed, 0 s
           fail power_mw: 96.379 (at most 60)

The path still misses, by 3.9 ps, with the new buffer on it. Its input
delay is set from the arrival of scan_clk at the register clock pin nearest
the mean arrival, which the constraints pick when they are read. The
sign-off run picks u_cal_control/column_word[33] (159.3 ps at FF), while
the ECO session reads the constraints before the extracted wires. A
session that does the same on the final database picks
u_cal_control/group_event[202], and one that reads the wires first picks
u_ls_accumulator/sums[768]. The session therefore saw the port path
against a different launch edge, and it also times without the sign-off's
5% derating. The capture clock at the flop arrives at 193.6 ps, 34.3 ps
after the reference, against 46.4 ps of data path. The fix that follows
from this is to read the extracted wires before the shift constraints in
that session and to raise its margin to cover the derating, or to derate
it as sign-off does. It was not run, because a further ECO stage and
sign-off did not fit in the time left. The item is open.

``rtl`` failed in this run, as it did twice on R10's database, with 3,278
registers whose next states differ (the accumulator slice carries first).
It passed on R11, R12 and R13. Its ``tool:`` row stays, and its own stand-in
``tests/rtlcheck`` passed on R14's netlist.

2.1 Own checks
--------------

Every own check of ``make signoff`` passed on R14's final database.

=========================  ========  ==============================================
Check                      Result    Note
=========================  ========  ==============================================
four-state reset           pass
resampler sweep            pass      70,047 cases
accumulator lockstep       pass      2 seeds of 2,000 cycles, 0 mismatches
controller simulation      pass      74 checks, 1,572 ring root edges, every one
                                     from clk_ring or scan_clk
clock report               pass      figures in section 2.2
scan shift                 pass      16 chains, 17,519 flops
outline and chains         pass      SLVT 1.9%
abstract (check_lef)       pass
Liberty models             pass      largest difference 1.5 ps at ideal edges
picture of the final       pass      runs/route.png
=========================  ========  ==============================================

The mends add 17 flops (the latched period, 8 bits in two stages, and the
missed-snapshot flag), so the scan chains hold 17,519 flops against 17,502.
``tests/proofs/run.sh`` gave all eleven tasks as expected on the RTL, and
``.ci/run`` with an empty HOME in a fresh clone of 9225023 passed (CI
EXIT 0: fast checks, place, early, floorplan check, resampler sweep and 67
unit tests).

2.2 Release 2.2 and release 2.3
-------------------------------

The table compares run R13 (release 2.2) with run R14. Timing is the
``signoff`` report's on its extracted parasitics with 5% derating.

================================  ==================  ==================
Figure                            Release 2.2 (R13)   Release 2.3 (R14)
================================  ==================  ==================
synthesized cells (``size``)      104,964             105,176
placed cells                      112,879             113,297
cell area                         16,432.5 um2        16,432.0 um2
SLVT share                        2.1%                1.9%
setup slack SS / TT / FF          +38.5 / +207.5 /    +23.9 / +212.2 /
                                  +258.9 ps           +259.7 ps
hold slack FF, func / shift       +7.1 / +7.1 ps      +6.1 / -3.9 ps
hold slack TT, shift              -                   +3.3 ps
fall of scan_en, capture SS       +137.9 ps           +148.6 ps
insertion clk_dp / clk_cal        300.2 / 267.4 ps    301.6 / 274.6 ps
insertion clk_ring                169.3 ps            178.3 ps
skew clk_dp / clk_cal / clk_ring  38.0 / 39.3 / 14.2  42.0 / 43.5 / 21.4
register clock pin slew (TT)      32.2 ps             59.1 ps
SRAM clock pin slew (TT)          25.3 ps             25.3 ps
scan_clk skew in shift (SS)       109.9 ps            119.8 ps
IR drop                           0.64%               0.71%
power, total (``power_mw``)       96.4 mW             96.4 mW
coverage, lines / branches        98.98 / 98.10%      98.98 / 98.12%
mutants                           28 of 30, 19 of 20  28 of 30, 18 of 20
``rtl``                           pass                fail (tool: row)
================================  ==================  ==================

The layout is new from placement on, so paths and clock trees moved with
it. The worst setup path is now in the accumulator's cross product
(u_ls_accumulator/g_cross[0].u_cross.doubled[7] into g_cross[2].product[29],
clk_cal), and the register clock pin with the highest slew, at 59.1 ps,
is a flop of the same cross product, so its leaf is the first place to
look. It was not examined in this run.

2.3 Unchecked and open
----------------------

R14's shift hold miss is closed on run R15 (section 3). The input stage's oldest over-range flag
cycle is still unread at TAPS = 4 (``history_ovr[17]``). Release 2.3
carries only the resampler mends, so the input stage was not resized. No
ECO or metal change of an earlier layout is needed by this one, so no such
script is kept. The setting changes of the testbench leave the corners
listed in the verification plan, section 2.9, untested.

3 Run R15
=========

Run R15 is the release run of release 2.3. Its ECO stage times the shift
hold session as the sign-off hold check does (commit 07e43ff, floorplan
document, section 12.4): the FF corner alone, the extracted wires read
before the shift constraints, and on-chip variation, with a 10 ps margin.
With that order the constraints count scan_clk's port budgets from
u_cal_control/column_word[33], the pin that the sign-off FF session picks.

``make route THREADS=10`` and ``make gds THREADS=10`` built R15 from an
empty build folder, every stage at 07e43ff. Every stage up to the ECO
stage's functional repair gave R14's figures (runs/runs.rst). The shift
session saw the worst shift hold path at FF at -3.25 ps (scan_in[13] into
u_equalizer/gen_row[2].row.partial_rows[133]/SI) and 26 endpoints under
its margin, added 26 hold buffers, and rerouted 52 nets with no router
violation. The views were committed at 9b61d31, and ``make signoff
THREADS=10 SIGNOFF_FLAGS=--record`` ran at 9b61d31. The record page
(runs/signoff.rst) names bceb703, a commit made during the run that
changed only the runs table.

.. code-block:: text

   SIGNOFF OPEN bloemhof_imc (not signed off): 28 passed; open: rtl, goals; not applicable: antenna, levels, faults, record
   PASS  slack        60 of 60 items passed, 1301 s
   OPEN  rtl          5 of 6 items passed, 5560 s
           fail registers: 3278 of 18363 registers' next states differ from the RTL: u_ls_accumulator.g_sum[0].u_sum.carry_out, ...
   OPEN  goals        7 of 8 items passed, 0 s
           fail power_mw: 96.38 (at most 60)

The sign-off FF session counts the shift port budgets from
u_cal_control/column_word[33], as the ECO session did. The worst hold
path in shift mode at FF is now scan_in[11] into the SI pin of
u_equalizer/gen_row[1].row.partial_rows[29], +9.4 ps, against the
session's 10 ps margin. ``rtl`` failed as on R14, on the same synthesized
netlist; its ``tool:`` row stays, and its stand-in ``tests/rtlcheck``
passed on the netlist.

3.1 Figures
-----------

The table compares run R14 with run R15. Timing is the ``signoff``
report's on its extracted parasitics with 5% derating; clock figures are
the clock report's at SS, func and capture.

================================  ==================  ==================
Figure                            R14                 R15
================================  ==================  ==================
placed cells                      113,297             113,322
cell area                         16,432.0 um2        16,433.8 um2
setup slack SS / TT / FF          +23.9 / +212.2 /    +23.9 / +212.2 /
                                  +259.7 ps           +259.7 ps
hold slack FF, func / shift       +6.1 / -3.9 ps      +10.0 / +9.4 ps
hold slack TT, func / shift       +15.8 / +3.3 ps     +17.8 / +17.8 ps
hold slack SS                     +31.3 ps            +31.7 ps
fall of scan_en, capture SS       +148.6 ps           +148.6 ps
register clock pin slew (TT)      59.1 ps             59.1 ps
insertion clk_dp / clk_cal       301.6 / 274.6 ps    301.6 / 274.6 ps
insertion clk_ring                178.3 ps            178.3 ps
skew clk_dp / clk_cal / clk_ring  42.0 / 43.5 / 21.4  42.0 / 43.5 / 21.4
SRAM clock pin slew (TT)          25.3 ps             25.3 ps
scan_clk skew in shift (SS)       119.8 ps            119.8 ps
IR drop                           0.71%               0.71%
power, total (``power_mw``)       96.4 mW             96.4 mW
``rtl``                           fail (tool: row)    fail (tool: row)
================================  ==================  ==================

The 26 hold buffers of the ECO stage's shift session are the only change
to the layout after the ECO stage's functional repair, which gave R14's
figures again. They lengthen paths into SI pins, which the functional
constraints time as well, so hold at FF in func and capture rises from
+6.1 to +10.0 ps. Setup and the clock trees are unchanged.

3.2 Own checks
--------------

Every own check of ``make signoff`` passed on R15's final database.

=========================  ========  ==============================================
Check                      Result    Note
=========================  ========  ==============================================
four-state reset           pass
resampler sweep            pass      70,047 cases
accumulator lockstep       pass      2 seeds of 2,000 cycles, 0 mismatches
controller simulation      pass      74 checks, 1,572 ring root edges, every one
                                     from clk_ring or scan_clk
clock report               pass      figures in section 3.1
scan shift                 pass      16 chains, 17,519 flops
outline and chains         pass      SLVT 1.9%
abstract (check_lef)       pass
Liberty models             pass      largest difference 1.5 ps at ideal edges
picture of the final       pass      runs/route.png
=========================  ========  ==============================================

``doc/integration.rst`` was regenerated from R15 (``make views
VIEWS_RUN=R15``). No release-mode run was made, because ``power_mw`` is
open. ``.ci/run`` was not run on this commit; CI does not run the ECO stage,
the only flow input that changed.

