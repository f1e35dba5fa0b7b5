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
clock latency. The crossing entry for scan_en names the controllers'
synchronizers, and a capture-mode entry names the unsynchronized branches
with the bound as its reason.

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
