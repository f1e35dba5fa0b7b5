.. ===========================================================================
.. release_2_2.rst : run R13 of release 2.2
.. ===========================================================================

==============================================
Run R13: release 2.2, ref_latency under lock
==============================================

Release 2.2 is release 2.1 with one RTL mend in the resampler, a latency
run that changes REF_LATENCY under lock, and a sweep of the resampler
alone. Run R13 built it from synthesis on, with an empty build folder.

1 Cause and fix
===============

A snapshot is due when a running count equals the snapshot count. An early
snapshot (ref_latency above 9) is counted from the previous strobe, a late
one from its own locked strobe, and the snapshot count followed ref_latency
one cycle after dp took a new value. A change that moved the count below
the count already reached left the strobe without a snapshot. With an early
snapshot no word was then taken at the strobe. With a late one the word
waited without a snapshot until the next strobe or the next early snapshot
dropped it. Neither GROUPS_SENT nor GROUPS_DROPPED counted the group. The
latency run on the release 2.1 resampler:

.. code-block:: text

   ERROR dp cycle 226847: GROUPS_SENT is 880 after the changes between REF_LATENCY 12 and 81, expected 885
   ERROR dp cycle 238355: GROUPS_SENT is 929 after the changes between REF_LATENCY 0 and 6, expected 935
   ERROR dp cycle 256524: GROUPS_SENT is 1011 after the changes between REF_LATENCY 0 and 50, expected 1023

The snapshot settings (early or late, the count, and whether a snapshot is
possible) are now latched at each strobe for the strobe after it, where its
count starts (commit e2f09a6). A new ref_latency is first used for the
second strobe that dp captures after taking it, which section 6.3 of the
specification allows. A late snapshot waits in a flag that the next
strobe's early snapshot clears, so that it never captures over a snapshot
in use.

One interpolator serves every group, so two snapshots must lie at least
13 TAPS + 11 cycles apart. A rise of ref_latency by more than ``ref_period``
- (13 TAPS + 11) cycles brings the last snapshot at the old value that close
to the first at the new one, and loses one group whatever the cycle of the
take. That limit is now stated in section 4.2 of the specification. It was
found with the sweep below and checked at TAPS = 6 on a copy of the
package (lost from a rise of 42 at ref_period 130, none at 41).

The resampler sweep (verification document, section 8) changes ref_latency
in every cycle of the period between twelve values at ref_period 73, 100
and 196, and checks the group count and each group's instant.

=================================  ===========  =================================
Resampler                          Cases        Result
=================================  ===========  =================================
release 2.1                        45,642       3,088 fail (3 sampled at neither
                                                latency)
release 2.2                        45,642       pass
bad input (settings every cycle)   45,642       2,789 fail
=================================  ===========  =================================

2 Run R13
=========

Run R13 is ``make gds THREADS=10`` from an empty build folder, with every
stage built at e2f09a6 (its flow inputs differ from release 2.1's only in
``rtl/resampler.sv``). ``make`` wrote the text views, which were committed
as fe1b2a7, and ``make signoff THREADS=10 SIGNOFF_FLAGS=--record`` at
fe1b2a7 found every stage and view up to date by content and ran the
``signoff`` run and every own check. A release-mode run was not made,
because it admits no open item and ``power_mw`` stays open.

.. code-block:: text

   SIGNOFF OPEN bloemhof_imc (not signed off): 29 passed; open: goals; not applicable: antenna, levels, faults, record
   PASS  bench        18 of 18 items passed, 249 s
   PASS  gatesim      24 of 24 items passed, 2056 s
   PASS  rtl          7 of 7 items passed, 2409 s
   OPEN  goals        7 of 8 items passed, 0 s
           fail power_mw: 96.36 (at most 60)

The worst setup path is u_cholesky_solver/phase[0] into
u_cholesky_solver/total[60] (clk_cal, +38.5 ps at SS, func and capture).
The worst hold path is u_dp_control/group_data[287] into group_data[232]
(+7.1 ps at FF in func, capture and shift). The fall of scan_en in capture
mode reaches u_taps_p2_hi.u_read_gate.u_icg last:

.. code-block:: text

   Startpoint: scan_en (input port clocked by scan_clk)
   Endpoint: u_taps_p2_hi.u_read_gate.u_icg
                                           0.7700   data arrival time
                                 1.0000    1.0000   max_delay
                                -0.0921    0.9079   library setup time
                                           0.1379   slack (MET)

2.1 Own checks
--------------

Every own check of ``make signoff`` passed on R13's final database.

=========================  ========  ==============================================
Check                      Result    Note
=========================  ========  ==============================================
four-state reset           pass
resampler sweep            pass      45,642 cases
accumulator lockstep       pass      2 seeds of 2,000 cycles, 0 mismatches
controller simulation      pass      74 checks, 1,572 ring root edges, every one
                                     from clk_ring or scan_clk
clock report               pass      figures in section 2.2
scan shift                 pass      16 chains, 17,502 flops
outline and chains         pass      SLVT 2.1%
abstract (check_lef)       pass
Liberty models             pass      largest difference 1.3 ps at ideal edges
picture of the final       pass      runs/route.png
=========================  ========  ==============================================

The mend adds 16 flops (the latched snapshot settings, the late snapshot
count and its flag), so the scan chains hold 17,502 flops against 17,486.

2.2 Release 2.1 and release 2.2
-------------------------------

The table compares run R12 (release 2.1) with run R13. Clock figures are
the project's clock report at SS, func and capture alike.

================================  ==================  ==================
Figure                            Release 2.1 (R12)   Release 2.2 (R13)
================================  ==================  ==================
synthesized cells (``size``)      105,161             104,964
placed cells                      112,880             112,879
cell area                         16,404.3 um2        16,432.5 um2
SLVT share                        1.8%                2.1%
setup slack SS / TT / FF          +7.7 / +215.3 /     +38.5 / +207.5 /
                                  +267.5 ps           +258.9 ps
hold slack FF, func / shift       +6.4 / +5.0 ps      +7.1 / +7.1 ps
fall of scan_en, capture SS       +196.3 ps           +137.9 ps
insertion clk_dp / clk_cal        288.4 / 269.5 ps    300.2 / 267.4 ps
insertion clk_ring                170.6 ps            169.3 ps
skew clk_dp / clk_cal / clk_ring  26.7 / 43.0 / 16.2  38.0 / 39.3 / 14.2
SRAM clock pin slew (TT)          25.4 ps             25.3 ps
scan_clk skew in shift (SS)       108.5 ps            109.9 ps
IR drop                           0.95%               0.64%
power, total (``power_mw``)       96.3 mW             96.4 mW
coverage, lines / branches        98.70 / 97.92%      98.98 / 98.10%
mutants                           28 of 30, 19 of 20  28 of 30, 19 of 20
================================  ==================  ==================

The layout is new from placement on, so paths and clock trees moved with
it. The setup path of R12 (accumulator square product) is not the worst on
R13, and the worst of R13 lies in the solver.

2.3 Unchecked and open
----------------------

The input stage's oldest over-range flag cycle is still unread at TAPS = 4
(4 flops and 4 other cells of ``history_ovr[17]`` on R13's final database,
4 RSZ-0104 warnings in 8_groute_route.log), as on R12. Release 2.2 carries
only the resampler mend, so the input stage was not resized. The rise
limit at TAPS = 5 and 6 was not run as a committed check. The testbench's
changes are checked by their group count alone, and the pairs formed
across a change are compared with no model.
