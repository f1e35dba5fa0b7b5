.. ===========================================================================
.. trial_b2.rst : repair round on the routed database of run B1
.. ===========================================================================

====================================================
Trial B2: a repair round on run B1's routed database
====================================================

Trial B2 ran the ECO stage of commit 104f4e2 (``flow/eco.tcl`` with 5
threads) on run B1's ``9_route.odb``. It was stopped in detailed routing,
and nothing of it was signed off or kept.

What it did, from its log:

* Extraction with the platform's RC rules read setup -662.7 ps at SS
  (TNS -31,801.7 ps) and hold -6.0 ps at FF, the figures that the
  ``signoff`` run of B1 read.
* 15 input ports that met logic directly got a BUFx2 each: ring_in_data[0]
  to [6], ring_in_frame, the three reset inputs and the four capture pulse
  counts. The port net then reached the new buffer alone, as the script
  checks.
* 21 of 985 clock leaf nets had a sink edge over 62 ps at SS (the worst,
  127.3 ps, on the leaf of u_cal_control's announce registers). Each was
  split at the median of its sinks' longer side, with a BUFx12f for each
  half at the same depth of the tree.
* repair_design (10% slew and capacitance margins) inserted 177 buffers on
  273 nets and resized 48 cells. repair_timing with a 10 ps setup margin
  resized 481 cells and cloned 13, and stopped with 4 endpoints left at
  -17.9 ps as it reports them (RSZ-0062). Hold repair put 47 buffers on 40
  endpoints, most of them scan inputs whose clock arrival the splits had
  moved.
* The wires of the 2,059 nets on new, resized or moved cells were
  destroyed, and the incremental global route and the detailed router
  ran.

The detailed router's first iteration ended after 49 minutes with
4,196,810 violations, up from none at 20% of the die, and then reported
pins not visited on nets that the round had not touched. The run was
stopped there. The cause was found later, in trial E1 (runs/trial_e1.rst):
the extraction in the same session had rewritten every routed wire and
dropped the router's patch rectangles. The incremental detailed route
on a routed database is therefore not used: from commit c75c176 the same
port buffers, clock leaf splits and repairs run after global route on the
global routes' parasitics (``flow/groute_route.tcl`` with
``flow/repair.tcl``), and the ECO stage only extracts and reports.
