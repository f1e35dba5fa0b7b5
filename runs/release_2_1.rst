.. ===========================================================================
.. release_2_1.rst : run R12 of release 2.1
.. ===========================================================================

==========================================
Run R12: release 2.1, three RTL mends
==========================================

Release 2.1 is release 2.0 with three RTL mends, a capture-mode bound on
the fall of scan_en and a controller simulation that follows the clk_ring
rule of the test procedure. Run R12 built it in a new clone with an empty
build folder.

1 Causes and fixes
==================

1.1 Group of a locked strobe lost to the next abort
---------------------------------------------------

The group of the strobe captured at edge s reaches the block controller
13 TAPS + 21 - L cycles after s and waits three more cycles for the
crossing. At REF_PERIOD 73 and REF_LATENCY 0 it is still in flight when
the next strobe is due. When that strobe was missing or mistimed, the loss
of lock dropped the interpolation in the resampler and cleared the block
controller's stages, so the abort meant for the next block removed the
256th group of a complete block. The bench's new period case shows it on
the RTL of release 2.0:

.. code-block:: text

   ERROR dp cycle 110673: GROUPS_SENT after block 1 is 255, expected 256
   ERROR dp cycle 135603: BLOCKS_SOLVED 0 read 25715 ns after the last strobe of block 1, expected 1 within 25600 ns

The resampler now drops on a loss of lock only a group whose strobe was
not locked, and counts a late snapshot from its own locked strobe. The
block controller takes the capture state and the point when a group is
formed, keeps the groups it has accepted, and restarts the block count only
after the group still in the resampler has taken its place (commit
dcb44c3, specification section 4.4).

1.2 over_range span at TAPS = 4
-------------------------------

The resampler ORed all 18 cycles of the adc_ovr history, of which the
oldest is used by no pair sample at TAPS = 4. It now ORs cycles s - L - 8 to
s - L + 8 there. The reference model had the same span and was corrected
with it, and every earlier case regenerates unchanged.

.. code-block:: text

   ERROR dp cycle 65566: over_range 1 in pair 0 of phase 0, block 1, expected 0

1.3 Error status of commands above 0x3F
---------------------------------------

The error status 0xC0 plus the command was cut to eight bits, so commands
0xC1 and 0xC2 were refused with 0x81 and 0x82, the success codes of a read
and a write. The status is now 0xC0 plus the low six bits of the command
(interface, section 3.1).

.. code-block:: text

   ERROR dp cycle 74388: command c1 at 0002 gave status 81, expected the error status c1

1.4 Fall of scan_en in capture mode
-----------------------------------

Every mode held scan_en by case analysis, so nothing bounded its fall to
the 17,486 scan enables and the 24 SRAM clock gates, which see it
unsynchronized while the controllers pass their first pulse three
functional cycles after it reaches their synchronizers. Capture mode now
leaves scan_en free, holds the three clock roots at their select pins, and
bounds scan_en to every register of clk_dp, clk_cal and clk_ring at one
clk_dp period (the specification's largest ``set_max_delay``), ignoring
clock latency. The crossing entry that had named scan_en beside test_mode
now names test_mode alone. A first sign-off run of R12 carried one entry
for the controllers' synchronizers and one for the unsynchronized branches
in capture mode, and failed ``crossings`` on both ("matches no crossing
that an earlier entry has not taken"). Its crossings.tsv lists no crossing
from scan_en in any mode, and the passing run notes why: "scan_en is taken
as 0, so paths along the scan chains are not searched". The fall of
scan_en is therefore left to the timing bound and to the controller
simulation.

The flow had built the scan_en tree by a repair for slew and capacitance
alone. On R12's first global route that gave a chain of about 50 buffers,
2.66 ns from the port to the latest SRAM clock gate enable at SS on
placement estimates:

.. code-block:: text

   14   18.1   23.8   43.9 2016.0 v wire38303/Y (BUFx16f_ASAP7_75t_R)
    ...
                        2661.9   data arrival time
                        -1753.3   slack (VIOLATED)

A rebuild of the tree in the ECO stage (commit b8f020e) took out 1,532
cells, added 391 and sent 400 nets back to the detailed router, whose
second pass stopped on ``[ERROR DRT-1231] Pin
u_ring_client/committed\[81\]$_SDFFE_PP0P_/SI does not have access point``.
The tree is now built in the global-route stage, ahead of the repair that
sizes it (floorplan document, section 12.1), and R12 resumed from that
stage. On the tree database with placement estimates its worst path was
744.0 ps, +156.7 ps against the bound.

1.5 Controller simulation and clk_ring
--------------------------------------

The controller simulation ran clk_ring free through every capture and
checked the ring root only from half a scan_clk period after scan_en fell.
It now holds clk_ring low through shift, every scan_en edge and every dp or
cal pattern, gives one clk_ring pulse in each of 16 ring patterns, and
traces every ring root edge from the reset release on to a clk_ring or
scan_clk edge of the procedure. Its new bad input, the old free-running
clk_ring, fails with 277 root edges that the procedure does not give.

2 Run R12
=========

Run R12 is a new clone with an empty build folder. ``make gds THREADS=10``
built stages 1 to 3 at dcb44c3, stages 4 to 7 at 67b892d and stages 8 to
10 at 2de85d3, after the two restarts of section 1.4 from the global-route
stage. ``make`` wrote the text views, which were committed as b50bc38, and
``make signoff THREADS=10 SIGNOFF_FLAGS=--record`` at 9837e4f found every
stage and view up to date by content and ran the ``signoff`` run and every
own check. A release-mode run was not made, because it admits no open
item and ``power_mw`` stays open.

.. code-block:: text

   SIGNOFF OPEN bloemhof_imc (not signed off): 29 passed; open: goals; not applicable: antenna, levels, faults, record
   PASS  rtl          7 of 7 items passed, 2371 s
   PASS  crossings    12 of 12 items passed, 450 s
           note: scan_en is taken as 0, so paths along the scan chains are not searched
   OPEN  goals        7 of 8 items passed, 0 s
           fail power_mw: 96.285 (at most 60)

The capture-mode path from scan_en with the least slack at SS:

.. code-block:: text

   Startpoint: scan_en (input port clocked by scan_clk)
   Endpoint: u_taps_p3_hi.u_read_gate.u_icg
                                           0.7073   data arrival time
                                 1.0000    1.0000   max_delay
                                -0.0964    0.9036   library setup time
                                           0.1963   slack (MET)

The worst setup path is u_ls_accumulator/digit_neg[19] into
u_ls_accumulator/g_row[2].g_square[2].g_tree.product[31] (clk_cal, +7.7 ps
at SS), and the worst hold path is scan_in[7] into the first flop of its
chain in shift mode (+5.0 ps at FF). In func and capture hold is +6.4 ps at
FF, from u_cholesky_solver/u_multiplier.partial_sum[31] into pass_sum[59].

2.1 Own checks
--------------

Every own check of ``make signoff`` passed on R12's final database.

=========================  ========  ==============================================
Check                      Result    Note
=========================  ========  ==============================================
four-state reset           pass
accumulator lockstep       pass      1,486 flops paired, 2 seeds of 2,000 cycles,
                                     0 mismatches
controller simulation      pass      74 checks, 1,572 ring root edges, every one
                                     from clk_ring or scan_clk
clock report               pass      figures in section 2.2
scan shift                 pass      16 chains, 17,486 flops
outline and chains         pass      SLVT 1.8%
abstract (check_lef)       pass
Liberty models             pass      largest difference 1.3 ps at ideal edges
picture of the final       pass      runs/route.png
=========================  ========  ==============================================

2.2 Release 2.0 and release 2.1
-------------------------------

The table compares run R11 (release 2.0) with run R12. Clock figures are
the project's clock report at SS, func and capture alike.

================================  ==================  ==================
Figure                            Release 2.0 (R11)   Release 2.1 (R12)
================================  ==================  ==================
synthesized cells (``size``)      104,279             105,161
placed cells                      114,433             112,880
cell area                         16,766.5 um2        16,404.3 um2
SLVT share                        3.2%                1.8%
setup slack SS / TT / FF          +28.9 / +189.7 /    +7.7 / +215.3 /
                                  +245.7 ps           +267.5 ps
hold slack FF, func / shift       +6.4 / +8.3 ps      +6.4 / +5.0 ps
fall of scan_en, capture SS       not timed           +196.3 ps
insertion clk_dp / clk_cal        279.6 / 304.0 ps    288.4 / 269.5 ps
insertion clk_ring                158.3 ps            170.6 ps
skew clk_dp / clk_cal / clk_ring  25.5 / 55.1 / 18.8  26.7 / 43.0 / 16.2
SRAM clock pin slew (TT)          24.9 ps             25.4 ps
scan_clk skew in shift (SS)       135.0 ps            108.5 ps
IR drop                           0.83%               0.95%
power, total (``power_mw``)       96.3 mW             96.3 mW
coverage, lines / branches        98.68 / 97.90%      98.70 / 97.92%
mutants                           27 of 30, 19 of 20  28 of 30, 19 of 20
================================  ==================  ==================

The synthesized count rose by 882 cells, 561 of them in dp_control, whose
block controller now holds the point and capture state of the group in
flight. Setup at SS fell to +7.7 ps on a clk_cal path of the accumulator,
which the RTL mends did not touch. The layout differs from release 2.0's
from placement on, since the netlist changed.

2.3 Not checked
---------------

* The testbench checks the over_range span only at its early edge (phase 0
  at s - 9). Cycles s - 8 and s + 8, and the other phases, are not
  checked.
* GROUPS_SENT is checked exactly after the period case's first block and at
  its end, not for each of the later blocks.
* Every new test runs at REF_LATENCY 0. A loss of lock with an early
  snapshot (REF_LATENCY above 9) and a strobe missing inside a block are
  not simulated, nor a wrong strobe between a locked strobe and its late
  snapshot, which the resampler now counts from the locked strobe.
* A point change while a group is in flight is not checked for the old
  point in that group's pairs.
* The data field of an error response is not checked, and the error
  commands are tried at one address.
* The controller simulation does not vary the clk_ring pulse's distance
  from the scan_en edges, and its inertial delays would hide a switch
  glitch shorter than a cell delay.
