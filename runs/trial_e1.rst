.. ===========================================================================
.. trial_e1.rst : repair and incremental route on run R1's routed database
.. ===========================================================================

=========================================================
Trial E1: repair and incremental route on a routed block
=========================================================

1 What was run
==============

Every session read run R1's ``9_route.odb`` with R1's constraints (commit
d73281d) and ran with 8 threads.

* E1a repeated trial B2's recipe on a small change: extraction in the
  repairing session, legalization with nothing locked, and the incremental
  global route without ``-allow_congestion`` or the layer adjustments. Five
  cells on the worst clk_cal path at SS were upsized (u_cal_control/_12394_
  INVx2 to INVx4, _12395_, place13784, place13785 and _20574_) and a BUFx2
  was put before each of the five worst hold endpoints at FF, all of them
  scan inputs. It was stopped at 20% of the router's first iteration, with
  25 GB in use.
* E1b counted the opcodes of every routed wire before and after
  ``extract_parasitics`` in one session.
* E1c is the ECO stage of ``flow/eco.tcl`` (``make eco``), on the same
  database.

2 Router output
===============

In E1a the incremental global route rerouted only the nets that the edits
had marked, 11 of the 25 nets whose wires were destroyed, and the
legalizer moved two unchanged cells by up to 0.7 um. The router's first
iteration went as slowly as a full route:

.. code-block:: text

   [INFO GRT-0009] rerouting 11 nets.
   [INFO DRT-0184] Done with 604126 vertical wires in 10 frboxes and 442518 horizontal wires in 8 frboxes.
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:03:54, memory = 16268.94 (MB).
       Completing 20% with 0 violations.
       elapsed time = 00:06:17, memory = 25137.42 (MB).

The stage (E1c) added 61 cells and resized 4, and routed to no violation
in four iterations:

.. code-block:: text

   [INFO GRT-0009] rerouting 111 nets.
   [INFO DRT-0199]   Number of violations = 1119.
   [INFO DRT-0267] cpu time = 01:45:25, elapsed time = 00:15:12, memory = 25521.05 (MB), peak = 26527.57 (MB)
   [INFO DRT-0199]   Number of violations = 54.
   [INFO DRT-0267] cpu time = 02:15:08, elapsed time = 00:17:57, memory = 25833.83 (MB), peak = 26886.30 (MB)
   [INFO DRT-0199]   Number of violations = 25.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 04:04:54, elapsed time = 00:34:33, memory = 25786.14 (MB), peak = 29853.23 (MB)

3 Cause
=======

The extractor rewrites the wires of the database in memory. It orders each
net's wire as paths from its driver, with junctions and pin references, and
in doing so drops every patch rectangle and most of the non-default rule
changes. The opcode counts of E1b over all 126,970 routed nets are:

=================  ===========  ================
Opcode             As routed    After extraction
=================  ===========  ================
PATH               2,603,420    126,970
POINT              3,630,211    1,396,149
POINT_EXT          20,671       20,669
TECH_VIA           1,336,084    1,336,084
RECT (patch)       219,874      0
RULE               11,193       981
JUNCTION           0            188,117
SHORT              0            2,394
ITERM              0            443,860
BTERM              0            195
=================  ===========  ================

Trial B2 extracted in the session that then routed, so the detailed router
read these rewritten wires as the routing of every net it had not
touched: no minimum-area patches anywhere, and clock trunks without their
rule. The same rewrite cost run R1 its patch shapes when the extracted
database was written. E1a was stopped before its first iteration ended,
so B2's 4,196,810 violations and its "pin not visited" warnings were not
reproduced, and the link rests on the counts above and on E1c, which routed
clean with the same router settings once the extraction was taken out of
the routing session.

Two smaller faults of B2's recipe were seen as well. Legalization with
every cell free moves unchanged neighbours, whose wires then no longer meet
their pins. The incremental global route was also ended without
``-allow_congestion``, which lets it reroute other nets through overflowing
grid cells. E1a had no overflow with ten edits, and that effect was not
measured.

4 Fix
=====

The ECO stage runs in two sessions. The first extracts the routed
database, writes ``eco_before.spef`` and the figures before repair, and
writes no database. The second reads ``9_route.odb`` and that SPEF at SS
and FF, and then:

1. sets the routing layers and layer adjustments of the route stages,
   removes the fillers and starts the incremental global route;
2. repairs slew and capacitance (10% margins, with the case analysis on
   test_mode and scan_en lifted), setup (5 ps margin) and hold (5 ps);
3. locks every cell that is neither new nor resized, legalizes, and frees
   them again;
4. destroys the wires of every net on a new, resized or moved cell, ends
   the incremental global route with ``-allow_congestion``, puts the
   fillers back and runs the detailed router with the settings of the
   route stage;
5. fails on any violation left or any net left unrouted, writes
   ``9_eco.odb``, and only then extracts again for the figures after
   repair.

5 Figures
=========

The stage's figures on run R1's database are OpenROAD's on its own
extraction, before repair and again after the incremental route. Slew pins
are those of the flow's report over their limit. The ``signoff`` command
counted 23 at SS on the same layout, against the 36 here.

==============================  ===========  ===========
Figure                          Before       After
==============================  ===========  ===========
Setup at SS, clk_cal (ps)       -47.9        +5.8
Setup at SS, clk_dp (ps)        +12.1        +12.1
TNS at SS (ps)                  -88.9        0.0
Hold at FF, clk_cal (ps)        -0.3         +5.2
Hold at FF, clk_dp (ps)         +5.9         +5.9
Pins over the slew limit        36           0
Cells                           125,753      125,814
==============================  ===========  ===========

The repair put 49 buffers on 43 nets for slew, resized 7 cells for setup
(3 upsized, 4 swapped to a faster flavour) and put 12 hold buffers on scan
inputs. Legalization placed the 65 new or resized cells and moved no other
cell. The router's later iterations also rerouted 223 neighbouring nets,
so 342 nets have new wires in all.

The written ``9_eco.odb`` holds 219,974 patch rectangles and no junction
or pin opcodes, so its wires are the router's and not the extractor's. A
comparison of ``9_route.odb`` and ``9_eco.odb`` (ports and their shapes,
die and core, register names, and the cell list) found 61 buffers added,
4 cells resized within their function, and nothing else. The same
comparison failed on a copy of ``9_route.odb`` in which one NAND2 had been
made a NOR2.

The table below gives the run time of each session with 8 threads.

==========================  ==========  ================
Session                     Time        Peak memory
==========================  ==========  ================
Extraction and figures      6 min       not measured
Repair, route and figures   45 min      30.4 GB
Detailed route alone        35 min      29.9 GB
==========================  ==========  ================

6 Not checked
=============

* E1a was stopped at 20% of the first iteration, so the failure of trial
  B2 itself was not reproduced.
* The first repair session under ``make eco`` routed clean and then
  stopped on a check that also counted the neighbours' new wires as
  damage. The check was corrected and the repair session was run again by
  hand, with make's environment, to the same router figures. The stage has
  not yet been run from start to end in a single ``make eco``.
* The stage used R1's constraints. The working tree's constraints were
  changed during the trial for a new netlist and were not read.
* Hold was repaired and reported in functional mode only, and the final
  views, the GDS and the ``signoff`` command were not run on
  ``9_eco.odb``.
* The extraction step writes a SPEF of about 210 MB for each of the two
  extractions into the build's reports.
