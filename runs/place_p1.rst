.. ===========================================================================
.. place_p1.rst : first full placement from a clean checkout
.. ===========================================================================

================================
Run P1: placement, commit 1eb912b
================================

The CI command (``bash .ci/run``, which runs ``make ci``) was run on a fresh
clone of commit 1eb912b with an empty build folder and an empty HOME, at
TAPS = 4 and 4 threads. It took 67 minutes: synthesis 5, power grid 3,
placement 52, the early sign-off run 9. Its layout picture was later
replaced in runs/place.png by that of run R7 (Bloemhof-IMC floorplan,
section 10).

Synthesis mapped 114,575 cells (28,693 um2 with the SRAMs). Placement added
taps, 19,496 tie cells for the scan inputs until the chains are stitched,
about 3,600 repair buffers and 52 hold buffers, 142,522 instances in all.

Timing was read after placement repair, with ideal clocks and placement
parasitics, SS for setup and FF for hold. The worst path before repair was
the block controller's out-of-band product and, after it, the solver's
running total into the divider:

.. code-block:: text

   0*    | -190.701 | -94387.8 | -6652.0 | 89 | u_dp_control/u_block_controller.product[31]/D
   final |    0.132 | -90000.0 |     0.0 |  0 | u_cholesky_solver/total[61]/D

The figures against the targets are listed below.

=============================  ============================  ==========
Figure                         Value                         Target
=============================  ============================  ==========
die                            266.27 x 213.03 um            1.25:1
utilization at floorplan       53.0%                         53%
utilization after placement    57.6%
band density                   south 52.2%, middle 48.1%,    75% at most
                               north 45.6%
setup at SS                    clk_dp +1.5 ps, clk_cal       -50 / -62 ps
                               +5.5 ps, clk_ring +9,301 ps   or better
TNS at SS                      0.0 ps
hold at FF                     clk_dp +0.4 ps, clk_cal       0
                               +3.5 ps, clk_ring +17.1 ps
global route overflow          0 (clock roots and scan_en    0
                               left to the tree and chains)
SLVT share                     416 of 113,570 logic cells    25%
                               (0.4%)
scan flops                     clk_dp 10,370, clk_cal 7,286,  16 chains,
                               clk_ring 1,105; 9, 6, 1       no mixing
                               chains
=============================  ============================  ==========

The early sign-off run passed placement (taps), sdc and constrained in all
three modes at both corners, and failed exceptions: eight of 126 exceptions
matched no path. They bounded the announcement's point and aborted flag,
which nothing reads since dp rereads its own point on every announcement.
Commit f8f18e5 removes them, and run E2 (the early run with that commit's
constraints on this database) passes sdc, constrained and exceptions in
every mode and corner.

Not checked in this run: clock trees, routing, parasitics, IR drop, DRC and
LVS. The timing above has no clock tree, and the SRAMs have typical views
only, so every timing figure here is an estimate.
