.. ===========================================================================
.. backend_b1.rst : first pass from placement to GDS and sign-off
.. ===========================================================================

==========================================
Run B1: scan, clock trees, routing and GDS
==========================================

Run B1 took the placed database of run P2 (commit f8f18e5, whose RTL and
placement scripts are those of the RTL freeze) through scan stitching, clock
tree synthesis, global and detailed routing, fill and GDS, with 8 threads.
The stages and their scripts are those of commit 5585148. Several stages were
run more than once on the way, and each attempt that decided something is
described below with its figures.

1 Scan stitching
================

``flow/scan_stitch.tcl`` built 16 chains in 3 minutes and removed the 18,546
tie cells that had held the scan inputs low. The chains are 9 in clk_dp
(1,151 or 1,152 flops), 6 in clk_cal (1,176 or 1,177) and 1 in clk_ring
(1,105). Legalization moved no cell more than 0.8 um. The scan shift
simulation passes on the stitched database and on the tree database with
the traced, simulated and reported lengths equal, and fails on a chain with
one SI tied low and on two crossed chains.

2 Clock trees
=============

The first tree (attempt T1) missed setup by 1.1 ps and met hold by 8.8 ps on
placement parasitics, with 118,670 cells and 1.6% SLVT after repair, and
the shift-mode hold repair added 4,787 buffers on the chains and on the
cross-domain data pins that scan_clk times in that mode. The clock report
measured the insertion and skew below at SS in func mode (placement
parasitics, clock wires on M5, derates removed).

==========  =========  ==========  ==========  ========
Domain      Sinks      Mean (ps)   Max (ps)    Skew
==========  =========  ==========  ==========  ========
clk_dp      10,380     313.1       361.0       75.6
clk_cal     7,085      335.5       385.0       63.8
clk_ring    1,107      205.9       262.1       75.6
==========  =========  ==========  ==========  ========

The latest sinks are tap SRAM clock pins hung on leaf nets up to 51 um from
their drivers. A clk_dp path to the input registers shows where the time
goes (late values, SS):

.. code-block:: text

   61.1   61.1 ^ clk_dp (in)
   29.4   90.5 ^ clkbuf_0_clk_dp/Y (BUFx12f_ASAP7_75t_SL)
   20.5  111.0 ^ clkbuf_1_1__f_clk_dp/Y (BUFx12f_ASAP7_75t_SL)
   30.4  141.4 ^ u_dp_clock.u_mode_mux.u_mux/Y (AO22x1_ASAP7_75t_SL)
   35.1  176.5 ^ clkbuf_0_clk_dp_root/Y (BUFx12f_ASAP7_75t_SL)
   ...   six H-tree levels of BUFx12f
   38.7  353.4 ^ clkbuf_leaf_0_clk_dp_root/Y (BUFx8_ASAP7_75t_SL)

The port wire and the two buffers ahead of the controller take 111 ps
against the 65 ps budgeted for port and controller, and the tree takes
seven buffer levels (212 ps) against 220 ps budgeted for trunk and tree.
Two further attempts did not help. Taking out the 31 delay buffers that the
latency balancer puts on the controllers' own flops (T2) left those flops
250 ps early, so skew rose to 260 ps in clk_dp and 266 ps in clk_cal while
the maximum rose by 14 ps. Larger clusters (30 sinks within 50 um) with
BUFx16f and a BUFx24 root (T3, 4 threads) made the tree slower: clk_dp
383.9 ps and clk_cal 422.3 ps. The tree of T1 was kept.

The clock controller simulation found on T1 that scan_en had no buffer
tree. Case analysis holds scan_en in every mode, so no repair had seen its
18,539 loads, and its estimated delay (50 to 72 ns at SS) was longer than
the capture window. The global-route stage now builds that tree first.

3 Global route
==============

The first global route ran with timing views loaded and layer adjustments
of 0.4, 0.3, 0.2, 0.2, 0.1 and 0.1 on M2 to M7. Two congestion iterations
left 337 overflows, 255 of them horizontal on M4, all in the rows of the
accumulator and the cal control near the north edge (x 80 to 200 um, y 160
to 200 um), at a usage of 25% over the die:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              863344        343586           39.80%             1 /  0 / 13
   M4             1161912        305173           26.26%             1 /  0 / 255
   M6             1195853        404669           33.84%             1 /  0 / 46
   M7             1213513         35439            2.92%             0 /  1 / 23

With the adjustments on M4 to M7 cut to 0.1, 0.15, 0.05 and 0.05 the route
cleared, but each congestion iteration took about 40 s with the timing
views loaded, against about 2 s without. The route therefore runs in a
session of its own without them and reaches no overflow in 7 minutes:

.. code-block:: text

   Total          7501458       1893501           25.24%             0 /  0 /  0

The kit's technology LEF has no antenna rules, so check_antennas has
nothing to find and no diode is inserted.

4 Detailed route, fill and GDS
==============================

The route stage placed 219,627 filler and decap cells in every free site
and ran the detailed router with 8 threads. It took 87 minutes and ended
clean after seven iterations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 33505.
   [INFO DRT-0199]   Number of violations = 3257.
   [INFO DRT-0199]   Number of violations = 1692.
   [INFO DRT-0199]   Number of violations = 46.
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 1087290 um.
   Total number of vias = 1352664.

The final stage wrote 10_final.odb, its DEF and netlist, and
``flow/stream.py`` streamed the GDS through the platform's KLayout layer
map with the two SRAMs as black boxes (195.6 MB, no orphan cell). The
routed database holds 125,063 cells outside taps and fill, 1,847 of them
SLVT (1.5%), on the floorplan's die of 266.274 x 213.030 um. The layout
picture is runs/route.png.

5 Sign-off
==========

``signoff run signoff/bloemhof_imc.toml -j 12`` ran on the final database
and GDS with the configuration and bench of commit d41fa61 (the record of
its checks is runs/signoff.rst). It passed lock, design, bench, gatesim
(all 12 runs on the synthesized and the final netlist, four starts each),
coverage, mutants, size, structure, equiv, crossings, placement, macros,
grid, power, IR drop (1.73%), DRC, LVS, parasitics, corners, sdc,
constrained and exceptions. Antenna is not applicable (no rules in the kit).
It failed these:

.. code-block:: text

   fail setup/func/SS: -0.66272 ns (at least 0), u_cal_control/have_settings$_SDFFE_PP0P_/QN
        to u_pair_p2_a.u_macro/wd_in[1]; 265 of 38787 endpoints miss, by 31.8 ns in all
   fail hold/func/FF: -0.006031 ns (at least 0), u_cal_control/group_event[219]$_DFFE_PP_/QN
        to u_pair_p1_b.u_macro/wd_in[91]; 2 of 38787 endpoints miss
   fail slew/func/SS: 718 pins over; worst u_ls_accumulator/_42162_/B 1.959 ns (at most 0.32)
   fail capacitance/func/SS: 5 pins over; worst u_cal_control/_12342_/Y 66.89 fF (at most 46.08)
   fail slew/func/TT: 101.59 ps (at most 60), u_cal_control/announce_data[4]$_DFFE_PP_/CLK;
        64 of 18548 pins over
   fail registers: 3449 of 19904 registers' next states differ from the RTL

The setup, hold and electrical misses are the same in shift and capture
mode. The worst setup path ends in a BUFx2 that drives 84 fF of routed
wire (0.43 ns of slew) into an OAI21 that takes 0.99 ns to reach the pair
SRAM's write data. Those nets were sized on placement parasitics, and no
repair has yet seen the routed wires. The ECO stage (``flow/eco.tcl``)
extracts the routed database with the kit's RC rules and reads the same
-662.7 ps at SS and -6.0 ps at FF that sign-off reads. Its repair
(102 buffers on 208 nets over the slew limit, 411 resized and 10 cloned
cells, 6 hold buffers) reaches +0.02 ps and +5.0 ps on those parasitics,
and it reroutes the 1,319 nets it touched. That run had not finished when
this record was written, so none of its figures is signed.

The ``rtl`` check compares the final netlist with the RTL register by
register. 851 registers of the RTL and 394 of the final netlist have no
partner, 3,400 registers are listed as unmatched, and 49 (sums of the
accumulator and carries between its slices) differ. The synthesized
netlist is proved equal to the final one, and both pass every bench run.
This record first put the cause down to register names lost in synthesis;
that was wrong, since ``flow/synth.tcl`` already runs splitnets and renames
the registers after their nets before dfflibmap. The largest groups
without a partner are bits of the accumulator's addends, the equalizer's
Booth digits and the slice carries (``carry_in[3][0]`` in the netlist, an
unpacked array in the RTL). The cause of the 49 that differ was found
after run R1: synthesis read the unpacked carry array as a memory, widened
its words in five of the accumulators and named the flops after the wider
words, so names paired the wrong bits. A lockstep run of the RTL and the
netlist found no difference in value, and the carries are now packed
arrays (commit 46bc847).

The project's own checks on the final database all passed: the four-state
reset simulation, the clock controller simulation (66 checks at SS and FF
on the routed netlist with SDF), the clock report on the sign-off run's
parasitics (clk_dp 303.5 ps, clk_cal 338.6 ps and clk_ring 204.2 ps at
most, skews 64.9, 58.4 and 52.7 ps; Bloemhof-IMC floorplan, section 11.4),
the scan shift simulation (16 chains, 18,530 flops, 276 s) and the SLVT,
outline and chain check (SLVT 1.5%).

The verdict was SIGNOFF FAIL: 24 checks passed, and rtl, slack, clocks,
electrical and record failed. Besides the misses above, 15 ports meet logic
with no buffer (electrical, port_buffers), and the record check found no
baseline, because the run was made without ``--record``. The command's own
clock figures are clock_latency_ns 0.383 and clock_skew_ns 0.195; they were
not reconciled with the clock report's, which removes the derates.

Not checked: the flow was not run from a clean checkout in one piece, and
the ECO stage's database has no sign-off run.
