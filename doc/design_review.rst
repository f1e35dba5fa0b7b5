.. ===========================================================================
.. design_review.rst : review findings, fixes and their coverage
.. ===========================================================================

==============================
Bloemhof-IMC design review
==============================

1 Review of the architecture plan
=================================

The architecture plan was reviewed against the requirements before design
work began, by working concrete cases through it: ordinary operation, limits
and mode changes, and budgets. Each finding below names the failing case, its
severity, the fix now in the specification and the run or check that covers
it. Bench runs are named by their ``+test=`` argument (Bloemhof-IMC
verification plan).

.. list-table:: Findings of the first review
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An idle input (noise near 1 LSB rms) gives positive pivots, so a
       centre tap of 0.12 to 0.75 and the DC level as offset are written. A
       block whose pairs are all over range gives zero taps.
     - serious
     - Floors on the used-pair count, the centre-sample variance and each
       pivot relative to its diagonal; below a floor nothing is written and a
       status bit is set (specification, section 5.3).
     - run ``floors``
   * - R2
     - A single tone leaves the normal equations at rank 3 of 6, and the
       minimum-norm solution cuts a broadband signal by 6 to 14 dB. A tone
       locked to the strobe rate gives rank one.
     - serious
     - Ridge toward the current set, (A + lambda I) h = b + lambda h_current,
       and the relative pivot floor (section 5.4).
     - runs ``tone``, ``floors``
   * - R3
     - A separate block-complete event overtakes the 256th pair group, so cal
       swaps first and every solve reads one stale pair.
     - serious
     - The last-of-block mark travels inside the 256th group, and cal swaps
       after writing it (sections 2.3, 5.1).
     - run ``workload``; four-state reset simulation (make fourstate)
   * - R4
     - A toggle crossing delivers a false event when its sender is reset
       alone (about 22% of resets with legal routes).
     - serious
     - Four-phase level handshakes; an event is a rising request seen by an
       armed receiver; a sender's reset aborts without an event (section 7.2).
     - runs ``reset_dp``, ``reset_cal``, ``reset_ring``
   * - R5
     - With rst_cal_n released after rst_dp_n, entries never written join a
       solve and the fitted gain drops by about 9%.
     - serious
     - cal counts the groups of a block and solves only a block of 256 groups
       with no cal reset since its first group (section 5.1).
     - run ``reset_cal``; four-state reset simulation (make fourstate)
   * - R6
     - A reset of dp or cal alone returns its settings copy to defaults while
       the ring shows another point, so pairs are tagged and sets written for
       the wrong point.
     - serious
     - A domain leaving reset requests a fresh copy of the committed settings
       and, for dp, loads the current point's sets before any port accepts a
       transfer (section 6.2).
     - runs ``reset_dp``, ``reset_cal``
   * - R7
     - With the controller's ICG test enable on scan_en, a falling scan_en
       while the clock is high gives a runt capture pulse, and a cal pattern
       still clocks dp once.
     - serious
     - The controller's enable latch takes the pulse generator's enable and
       never scan_en, so the root gate is closed whenever the generator is
       idle (section 9.1).
     - run ``capture`` (RTL, scan_en falling at six phases); clock
       controller simulation on the netlist with SDF at SS and FF, scan_en
       falling in eight phase bins (verification plan, section 7)
   * - R8
     - RVT muxes and tree cells at SS give 345 to 386 ps of clk_dp insertion
       in functional mode, against a cap of 350 ps.
     - serious
     - SLVT controller and tree cells, one mux level on the functional path,
       tap SRAMs next to the south band.
     - clock insertion and skew report per domain at SS and FF in func,
       capture and shift mode (floorplan, section 11), run on every tree
   * - R9
     - The middle band is packed to 64 to 71% while the north channels are
       nearly empty.
     - moderate
     - Bands of 86, 55 and 45 um; the solver may move south.
     - floorplan check in CI (density of each band)
   * - R10
     - At 6 taps a pair of 6 x 16 + 18 + 16 bits exceeds the 128-bit word.
     - moderate
     - The strobe count is not stored, because it is the SRAM address; the pair
       is 16 TAPS + 29 bits (section 2.3).
     - model unit test of pair packing at TAPS 4, 5 and 6
   * - R11
     - Taps act at rank 4 and the offset at rank 7, so 12 outputs at each
       boundary mix old products with the new offset.
     - moderate
     - The offset's copy is delayed with the pipeline (section 3.3).
     - run ``workload`` (bit-exact across a boundary that changes the set)
   * - R12
     - An exchange of active and shadow sets restores an old set after a solve
       that writes nothing.
     - moderate
     - Sets are loaded, never exchanged; the shadow set is copied only when a
       new set was loaded since the last boundary (section 3.3).
     - runs ``floors``, ``tone``
   * - R13
     - A set solved for one point is activated while the equalizer runs
       another.
     - moderate
     - dp loads an announced set only for its current point; a point change
       aborts the block and loads the new point's sets (section 4.5).
     - run ``point``
   * - R14
     - A 24-cycle history serves only a reference latency of about 3 to 20
       cycles.
     - moderate
     - A counter locked to ref_strobe with programmable period and latency
       takes the snapshot at each predicted instant (section 4.1).
     - run ``latency`` (latency 2 and 95)

2 Second review
===============

A second reading of the plan raised six more cases. Each held for the plan and
was fixed in the specification before the RTL was written.

.. list-table:: Findings of the second review
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A reset of the receiving domain while a request is high leaves the
       receiver unarmed and the sender waiting, so the crossing hangs for good.
     - serious
     - An unarmed receiver acknowledges a high request at once with an
       ``aborted`` flag and does not act; the sender drops the request and
       repeats or abandons the transfer (section 7.2).
     - runs ``reset_cal``, ``reset_dp`` (resets at several phases against
       a group transfer in flight)
   * - S2
     - The reference instant falls at one place in the cycle, so phases must be
       interpolated from their own 1 GS/s streams, which alias above 500 MHz;
       a 600 to 900 MHz block passes the other floors with wrong pairs.
     - serious
     - Interpolation from each channel's own samples (section 4.2) and an
       out-of-band test on the full-rate stream that rejects the block
       (section 4.3).
     - run ``outofband``
   * - S3
     - cal cannot see that dp restarted a block, so old and new pairs mix or a
       good block is rejected.
     - serious
     - A first-of-block mark in the first group; on it cal clears its address
       and count (sections 2.3, 5.1).
     - runs ``point``, ``reset_dp``
   * - S4
     - The solver regularizes toward a set that cal does not hold for the
       block's point.
     - serious
     - dp sends its four active sets to cal right after the first group of each
       block (section 4.4).
     - runs ``point``, ``tone``
   * - S5
     - With a latency of 95 cycles the next snapshot is due before the
       sequential interpolation ends.
     - serious
     - Interpolation starts at the snapshot; results and word are each held
       until both are present (section 4.2).
     - run ``latency``
   * - S6
     - dp can read a tap set while cal rewrites it and activate a torn set.
     - serious
     - dp reads only under a read lock that cal grants between writes
       (section 7.3).
     - run ``reset_dp`` (dp reset during solves); the exact collision is not
       forced by the bench

3 Review of run R1
==================

The clock report of run R1 raised one more case, which the specification
now covers.

.. list-table:: Findings of the review of run R1
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - In capture mode a pulse crosses the controller's clock gate and two
       mux levels, while the functional clock crosses one. At SS run R1 has
       388.2 ps of clk_dp insertion with 102.5 ps of skew and 417.9 ps of
       clk_cal insertion with 94.9 ps of skew, against 297.6 and 48.0 ps and
       323.6 and 45.0 ps in func mode. The cap of 350 ps and the skew limit of
       80 ps name no mode.
     - serious
     - One AO32 root gate carries both the functional clock and the capture
       pulses, with a latched enable, and the cap and skew limit hold in func
       and capture mode (sections 9.1, 10.1).
     - clock insertion and skew report, which caps func and capture at SS and
       fails on run R1 in capture (floorplan, section 11); gating checks on
       the latched enable in the func and capture constraints; clock
       controller simulation (verification plan, section 7)

4 Review of the release 2.0 change
==================================

The area and power recovery of release 2.0 was reviewed against the
requirements, the released specification and its RTL before the RTL was
changed, working ordinary operation, limits, mode changes and budgets
through it. Each finding names the failing case, the fix in the
specification and the run or check that covers it.

.. list-table:: Findings of the review of release 2.0
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R16
     - The solver holds no 64 x 64 array. Its only multiplier is already a
       33 x 34 radix-4 Booth tree run in three passes (about 5,000 to 6,000
       cells), so halving it saves about 1,500 cells, not 8,000, and a goal
       of 100,000 synthesized cells cannot be reached.
     - serious
     - The goal is 106,000 cells, taken from the unread logic (about
       2,000), the accumulator's products shared over two reads of each pair
       (about 6,000) and the solver's shifters shared with its tree halved
       (about 3,000). Each step is measured by a trial synthesis before the
       next is taken, and the steps stop at the goal, which the first two
       met (104,280 cells, section 11.3).
     - synthesized count per unit after each step (runs/synthesis_r2.rst);
       ``signoff`` goal ``synth_cells``
   * - R17
     - Sharing the resampler's four multiply lanes breaks the REF_PERIOD
       range. A group takes 54 steps on four lanes, 78 on three (settings 73
       to 96 lose groups) and at least 102 on two (the default of 100
       fails).
     - serious
     - The resampler keeps its four lanes.
     - bench runs at their REF_PERIOD settings, unchanged from release 1.1
   * - R18
     - An SRAM clock gate hung below a leaf buffer puts its macro pin 48 to
       72 ps behind that leaf at SS. A pair SRAM at clk_cal's mean arrival
       lands 90 to 115 ps after the earliest sink, and a tap-set read clock
       on a late clk_dp leaf passes 350 ps.
     - serious
     - Each gate is placed by its macro, driven from the net above the leaf
       buffers in a leaf buffer's place, and sized within about 10 ps of one
       by the clock-gate wrapper, since the gate cells are dont_use
       (sections 9.4, 10.1).
     - clock report: insertion, skew and slew at TT at all 24 gated SRAM
       clock pins in func and capture mode
   * - R19
     - One gate per tap-set wrapper leaves rclk or wclk running. The eight
       read clocks alone draw about 43 mW, and the block about 86 mW.
     - moderate
     - Two gates in each tap-set wrapper, wclk's in clk_cal enabled by cal's
       write and rclk's in clk_dp enabled by dp's read (section 9.4).
     - ``signoff`` goal ``power_mw``; power by group (runs/release_2_0.rst)
   * - R20
     - At the new outline the gaps between the pair columns fall to about
       13 um, 9 um of rows inside the halos, and the floorplan blocks every
       gap under 10 um, the one that holds the clk_cal pin and the cal
       controller included.
     - moderate
     - The pin channels are narrowed so that at least 14 um stay between
       columns (Bloemhof-IMC floorplan).
     - floorplan check in CI (``flow/check_floorplan.py``); placed picture
