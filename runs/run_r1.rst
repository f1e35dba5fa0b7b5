.. ===========================================================================
.. run_r1.rst : the flow from a clean clone to GDS and sign-off
.. ===========================================================================

==============================================
Run R1: from a clean clone to GDS and sign-off
==============================================

1 How it ran
============

Run R1 is ``make`` in a fresh clone of the repository, with an empty build
folder, on this machine's tools, in four calls:

1. ``make route THREADS=10`` at commit fa888d5. Synthesis, floorplan, power
   grid and scan swap gave the same files as run B1, byte for byte, and the
   stitched, clock tree and global route input databases were the same as
   B1's too, so B1's stitch stage (whose stamp had been recomputed by hand)
   is now rebuilt from the committed scripts. Its detailed route was stopped
   after 20 minutes, once the repair had been moved ahead of it.
2. ``make route THREADS=14`` after the clone was fast-forwarded to commit
   72cb9c6, which changes only the stages from global route on (the repair
   after global route and the reduced ECO stage, ``flow/repair.tcl``,
   ``flow/groute_route.tcl``, ``flow/eco.tcl``). The clock tree stage ran
   again, because its stamp had been rewritten while a settings file was
   briefly changed and then restored, and gave the same database as before.
3. ``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` at the same commit.
   It was stopped once the ``signoff`` command's lvs check failed on
   gds/wires: 24 wires, vias or pins of the database on M2 were missing
   from the GDS. The ECO stage had written the database after extraction,
   and the extractor reorders the routed wires; the DEF of that database
   had 200 patch rectangles where run B1's had about 220,000.
4. ``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` at commit d73281d,
   whose ECO stage copies the routed database instead: ECO report, final
   views (219,874 patch rectangles in the DEF), GDS, the ``signoff``
   command on every check, and the project's own checks.

No stage was run by hand and no stamp was edited. The ``signoff`` command's
lock check read a copy of the locked limits placed beside the clone.

2 Global route and repair
=========================

The first global route (no timing views loaded) ended with no overflow.
With the SS and FF views and the func constraints read after it, the
global routes' parasitics gave setup at SS of -715.5 ps in clk_cal and
-29.0 ps in clk_dp (TNS -39,657.9 ps) and hold at FF of -1.3 ps, close to
the -662.7 ps that B1's extracted layout showed. The repair of
``flow/repair.tcl`` then:

* buffered 15 inputs (ring_in_data[0] to [6], ring_in_frame, the three
  reset inputs and the four capture pulse counts);
* split 23 of 985 clock leaf nets whose slowest sink edge was over 62 ps
  at SS (the worst 133.4 ps);
* put 479 buffers on 227 nets over the slew limit and resized 44 cells;
* resized 591 cells, inserted 87 buffers and cloned 3 for setup, and stopped
  with 7 endpoints short (RSZ-0062), the worst -18.6 ps at
  u_dp_control/u_block_controller.product[32];
* put 85 hold buffers on 74 endpoints, most of them scan inputs.

The incremental global route rerouted 1,584 nets with no overflow (25.1% of
the M2 to M7 resources used, 1.31 m of wire). On its parasitics setup was
-4.7 ps in clk_cal and -19.9 ps in clk_dp (TNS -45.4 ps) and hold -1.8 ps;
seven pins stayed over the slew limit, all on the test_mode net. The stage
took 27 minutes.

3 Detailed route and extraction
===============================

Detailed routing took 49 minutes at 14 threads: 33,294 violations after the
first iteration and 0 at the end, with 1.08 m of wire and 1,336,084 vias.
The ECO stage extracted the routed database with the platform's RC rules:
setup at SS +12.1 ps in clk_dp and -47.9 ps in clk_cal (TNS -88.9 ps), hold
at FF -0.3 ps in clk_cal, 125,753 cells of which 2,359 SLVT, and 36 pins
over the slew limit. The worst setup path runs from
u_cal_control/access_event[139] through the ring access response mux to
access_cal_response[14], with three BUFx16f wire buffers on the way and a
launch clock 46 ps later than the capture clock.

4 Sign-off
==========

The ``signoff`` command (version 1.6d, ``-j 14 --record``) took 57
minutes. Its verdict was SIGNOFF FAIL: 24 checks passed, clocks,
electrical and record failed, rtl and slack were open, and frozen, antenna,
rebuilt, levels and faults had nothing to judge. The items that did not
pass:

.. code-block:: text

   open setup/func/SS, setup/capture/SS: -0.047901 ns,
        u_cal_control/access_event[139] to access_cal_response[14];
        3 of 38787 endpoints miss, by 0.08893 ns in all
   open hold/func/FF, hold/shift/FF, hold/capture/FF: -0.000315 ns,
        u_cholesky_solver/lower_factor[8][22] to lower_factor[8][21]/SI
   open slew/{func,shift,capture}/SS: 23 pins over, worst
        u_cal_clock.u_mode_mux.u_mux/A2 0.3536 ns (at most 0.32)
   open slew/{func,shift,capture}/FF: 13 pins over
   open registers: 3448 of 19904 registers' next states differ from the RTL
   fail pending/capacitance/*, pending/port_buffers, pending/slew/* (clocks),
        pending/* (record): nothing fails under the pending row

The four failures are pending rows written for run B1 that R1 left with
nothing to cover; they are removed in the commit that records R1. Setup
passes at TT (+173.9 ps) and FF (+229.4 ps), hold at SS (+19.5 ps) and TT
(+7.8 ps), and shift-mode setup everywhere. All 27 clock items pass, among
them clock-pin slew (48.2 ps at TT against 60 ps). Figures: IR drop 1.35% (9.5 mV),
power 154.0 mW at the workload (SRAMs 114.1 mW, clock 12.8 mW), placed
cells 125,753, utilisation 58.7%, wire 1.08 m, 1,336,084 vias, DRC 0
violations. The 18 main figures are in runs/signoff.csv.

The project's own checks, run by the same ``make signoff``, all passed on
the final database: the four-state reset simulation, the clock controller
simulation (66 checks at SS and FF with SDF), the clock report on the
sign-off run's parasitics (at SS in func mode clk_dp 297.6 ps, clk_cal
323.6 ps and clk_ring 215.5 ps at the latest sink, skews 48.0, 45.0 and
65.2 ps; Bloemhof-IMC floorplan, section 11.4), the scan shift simulation
(16 chains, 18,530 flops, 254 s) and the SLVT, outline and chain check
(SLVT 1.9%). ``make signoff`` exited with an error because the ``signoff``
verdict was FAIL.

5 Pending rows after the run
============================

The four rows that R1 left with nothing to cover were removed and the
others rewritten with R1's figures. Run K1 then ran ``signoff run --only
clocks,electrical,slack,record`` on R1's final database with those rows:
clocks passed (27 of 27 items) and record passed (R1's figures against
runs/signoff.csv), while electrical and slack stayed open under their rows.
