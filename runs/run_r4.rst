Run R4: make signoff of commit ce840dc in a clean clone, SIGNOFF PASS
======================================================================

How it ran
----------

A clean clone of commit ce840dc with an empty build folder, on one machine,
10 threads throughout::

    make signoff THREADS=10 SIGNOFF_FLAGS=--record

One command from synthesis to the verdict and the project's own checks,
started at 19:51 and ended at 22:02 (exit status 0). Stage products were
written at: clock trees 20:16, global route with repair 20:30, detailed
route 20:57, ECO 21:17, final database and GDS 21:21; the `signoff` run
took 21:21 to 21:52, the own checks 21:52 to 22:02.

While the own checks ran, a ``make`` of the view files was started from
another checkout with ``BUILD`` given as an absolute path. The stage stamps
then named their inputs by other paths, so make redid floorplan, power
grid, scan swap, placement, stitching and the start of the clock-tree stage
in R4's build folder, at 2 threads and from the same inputs, until it was
stopped at 21:59. It overwrote ``2_floorplan.odb`` to ``6_stitch.odb``,
``7_cts_func.odb``, their logs and the reports ``floorplan.json``,
``place.json``, ``scan.json``, ``scan_chains.json`` and ``cts.json``.
The final database, the GDS, the ECO's SPEF and every file of the
`signoff` run are from before 21:26 and were not touched; the `signoff`
run had read them. The rewritten ``cts.json`` equals the one first written
(setup +23.7 / -0.5 ps, 118,106 cells), and ``scan_chains.json`` gives the
same chains and lengths as read at 20:20, so the outline check, which read
those reports after 21:59, saw the same figures; this is stated here
because the files it read were not the ones the run first wrote.
``flow/stamp.py`` now counts each input by its file name (62d213a).

Figures (from the stage reports of the run, build/flow/reports)
----------------------------------------------------------------

========================  ==============  ===============  ==========  ==========
stage                     setup SS clk_dp setup SS clk_cal hold FF dp  hold FF cal
========================  ==============  ===============  ==========  ==========
clock tree                +23.7 ps        -0.5 ps          +10.0 ps    +10.0 ps
global route, before      +1.7 ps         -85.3 ps         +7.1 ps     +0.9 ps
global route, after       +43.8 ps        +30.0 ps         +2.9 ps     +0.7 ps
routed, extracted         +49.8 ps        +47.9 ps         +1.9 ps     -0.1 ps
after the ECO             +49.8 ps        +47.9 ps         +5.1 ps     +5.4 ps
========================  ==============  ===============  ==========  ==========

Every figure above equals run R3's, which ran the same stage inputs across
three commits: at a fixed thread count the flow repeats exactly.

* Cells: 143,050 placed with scan; 118,106 after the clock trees; 123,057
  after global-route repair (23 of 990 clock leaves split, 456 + 85
  buffers by repair_design and setup repair, 918 hold buffers); 123,069
  after the ECO, 1,836 SLVT (1.5%).
* Detailed route: 0 violations. ECO: one clock leaf split on the extracted
  wires, 12 cells added, none resized, moved or removed; 228 nets rerouted
  (203 neighbours), 0 unrouted, 0 routing violations; 0 pins over the slew
  limit before and after.
* The ECO's extraction of the final wires (``eco_after.spef``) equals the
  SPEF that the `signoff` run extracted at each corner but for the date
  line and the hierarchy divider character (``diff`` after mapping ``|``
  to ``/``: no other line differs). SS, TT and FF SPEF of the `signoff` run
  are the same file.

Sign-off verdict (excerpt of the console)
------------------------------------------

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 64 s
    PASS  placement    4 of 4 items passed, 69 s
    PASS  structure    7 of 7 items passed, 84 s
    PASS  grid         7 of 7 items passed, 100 s
    PASS  bench        18 of 18 items passed, 150 s
    PASS  design       14 of 14 items passed, 192 s
    PASS  equiv        6 of 6 items passed, 198 s
    PASS  coverage     3 of 3 items passed, 275 s
    PASS  frozen       4 of 4 items passed, 326 s
    PASS  crossings    12 of 12 items passed, 497 s
    PASS  lvs          7 of 7 items passed, 565 s
    PASS  electrical   19 of 19 items passed, 778 s
    PASS  parasitics   3 of 3 items passed, 780 s
    PASS  slack        63 of 63 items passed, 786 s
    PASS  corners      14 of 14 items passed, 786 s
    PASS  macros       11 of 11 items passed, 826 s
    PASS  power        6 of 6 items passed, 942 s
    PASS  gatesim      24 of 24 items passed, 1048 s
    PASS  ir           2 of 2 items passed, 1193 s
    PASS  constrained  26 of 26 items passed, 1327 s
    PASS  clocks       27 of 27 items passed, 1327 s
    PASS  sdc          35 of 35 items passed, 1327 s
    PASS  exceptions   3 of 3 items passed, 1327 s
    PASS  drc          3 of 3 items passed, 1430 s
    PASS  mutants      2 of 2 items passed, 1532 s
    PASS  routing      5 of 5 items passed, 1677 s
    PASS  rtl          7 of 7 items passed, 1881 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bloemhof_imc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The 19 figures written to runs/signoff.csv equal, digit for digit, those
that run R3 recorded (setup 0.047936 ns, hold 0.00509 ns, power 154.19 mW,
die 56,724 um2, 115,523 cells synthesized, 117,861 endpoints timed).
runs/signoff.rst is the page that ``make signoff`` wrote for this run.
From the `signoff` report: clock slew at TT 54.5 ps at most
(u_ls_accumulator/addend_sum[789], 0 of 18,753 register clock pins over
60 ps); port skew at SS 14.3 ps (clk_cal), 12.2 ps (clk_dp), 9.1 ps
(clk_ring), 65.1 ps (scan_clk, shift); IR drop 1.36%; utilisation 58.3%.

Own checks (build/own of the run)
---------------------------------

=================================  ======  ================================================
Check                              Result  Figures
=================================  ======  ================================================
four-state reset simulation        pass    RTL, every register starting unknown
clock controller simulation        pass    66 checks, SDF at SS and FF, final database
clock insertion and skew           pass    caps 350 ps and 80 ps in func and capture
scan shift simulation              pass    16 chains, 18,733 flops, 166 s
SLVT share, outline and chains     pass    SLVT 1.5%, 16 chains
=================================  ======  ================================================

Clock report, latest arrival and skew at SS without derates (ps):

========  ========  ======  ======  =======  ======
mode      clock     sinks   mean    latest   skew
========  ========  ======  ======  =======  ======
func      clk_dp    10,401  272.0   326.6    65.6
func      clk_cal   7,267   276.2   306.9    73.1
func      clk_ring  1,107   148.8   158.4    14.0
capture   clk_dp    10,401  272.0   326.6    65.6
capture   clk_cal   7,267   276.2   306.9    73.1
capture   clk_ring  1,107   148.8   158.4    14.0
shift     scan_clk  18,763  264.1   295.9    100.2 (no cap: shift only)
========  ========  ======  ======  =======  ======

Weakness: a one-off OpenSTA reading (not a committed script) of the 24
SRAM clock pins on R4's final database and sign-off SPEF at TT, func
constraints, gave 69.4 ps at u_taps_p2_lo.u_macro/rclk and 59.8, 55.9 and
55.6 ps at the read clocks of u_taps_p3_hi, u_taps_p3_lo and u_taps_p2_hi,
as run R3 did. The `signoff` clocks check judges the 18,753 register clock
pins and passed; the SRAM pins are within their Liberty transition limit.
The flow's leaf split acts only on leaves with two or more sinks and does
not reach them.

Worst paths: runs/worst_paths_r4.rst. Layout: runs/route.png.
