.. ===========================================================================
.. floorplan.rst : die, bands, SRAMs, pins, power grid and scan plan
.. ===========================================================================

================================
Bloemhof-IMC floorplan
================================

1 Design
========

``bloemhof_imc`` is placed as one flat level in ASAP7 on a rectangular die
with a width to height ratio of 1.25. The core is sized for 53% utilization
at the floorplan, standard cells and SRAMs together. The layout follows the
data flow of the Bloemhof-IMC specification, section 1. Samples enter at
the west edge and leave at the east edge, the cal domain and its pair
SRAMs sit in the north, and the sample path runs along the south. Each of
the four phases owns one column, phase 0 in the west.

The scripts in ``flow/`` build the stages below. Each runs as
``openroad -threads $THREADS -no_init -exit flow/<stage>.tcl`` from the
repository root, and the numbers they share are in ``flow/floorplan.cfg``.

==================  ====================  ===================================
Script              Product               Content
==================  ====================  ===================================
floorplan.tcl       2_floorplan.odb       die, tracks, SRAMs, pins, taps
pdn.tcl             3_pdn.odb             rails, straps, SRAM grids
scan_swap.tcl       4_scan.odb            scan flops, scan plan by domain
place.tcl           5_place.odb           placement, repair, reports
picture.tcl         pictures/5_place.png  layout pictures
check_floorplan.py                        CI check of the reports
core_size.py                              frozen core of a netlist
==================  ====================  ===================================

2 Die and core
==============

The core is sized once, at the RTL freeze, for 53% utilization of the
frozen netlist's standard cells and SRAMs together, and is then kept in
``fp(core_frozen)`` of ``flow/floorplan.cfg`` while the RTL changes below
it. The die is the core with a margin of 2.16 um on each side, which is
eight rows and forty sites, so the core origin lies on the row, site and
M4 track grids. With a die height h, margin m, aspect a and the cell and
SRAM area over the utilization A, the die follows from

.. code-block:: text

   (a h - 2 m) (h - 2 m) = A

The core height h - 2 m is then rounded to whole rows (0.27 um) and the
core width a h - 2 m to whole sites (0.054 um). ``make core-size`` runs
``flow/core_size.py`` on ``build/flow/1_synth.v``, takes each cell's area
from the kit's LEF through the netlist's hierarchy, and prints the line of
``floorplan.cfg`` to set. The SRAM area counts eight fakeram_256x128 (16.72
x 84.0 um) and eight fakeregfile_128x64 (8.36 x 33.6 um), 13,483.0 um2 in
all.

The RTL of release 2.0 was frozen at commit cc94e0b, and ``make core-size``
on that netlist gave the core in ``floorplan.cfg``. Run R7 built the
floorplan of that commit, and its outline is listed below.

==========================  ============================================
Item                        Run R7 (commit cc94e0b)
==========================  ============================================
standard cells              104,354 cells, 14,100.1 um2
SRAMs                       16, 13,483.0 um2
core                        255.582 x 203.580 um (754 rows of 4,733
                            sites)
core area                   52,031.4 um2
die                         259.902 x 207.900 um
die area                    54,033.6 um2
utilization at floorplan    53.01%
die aspect                  1.2501
==========================  ============================================

3 Bands and SRAMs
=================

3.1 Bands
---------

The core is divided into three bands from south to north. The north band
holds the pair SRAMs, the middle band the accumulator, the solver and the
tap SRAMs at its south edge, and the south band the sample path, the ring
client and test control. The units are not fenced. The placer puts them by
connectivity, and the bands are the areas over which density is reported.

The pair SRAMs stand as high as the macro grid allows. Their origins lie on
multiples of 2.16 um, the least common multiple of the row height and the
0.048 um M4 pitch, so that every SRAM pin on M4 is on a track. Less than
2.16 um is left above them, and since the halo is 2 um no row of useful
height is cut off there (0.78 um at the frozen core). The rest is split 55
to 45 between the middle and south bands. The boundary is rounded to the
2.16 um grid and then moved up to the halo under the tap SRAMs, whose
origins are on the same grid. The bands of run R7 are given below.

=======  ==================  ======  =====================================
Band     y (um)              Height  Derivation
=======  ==================  ======  =====================================
north    118.96 to 205.74    86.78   pair SRAM height, halo, grid remainder
middle   54.16 to 118.96     64.80   the rest above the south band
south    2.16 to 54.16       52.00   45% of the rest, on the tap SRAM grid
=======  ==================  ======  =====================================

3.2 Columns
-----------

Each column holds its phase's two pair SRAMs (``u_pair_p<p>_a`` and
``u_pair_p<p>_b``) in the north band and its two tap SRAMs
(``u_taps_p<p>_lo`` and ``u_taps_p<p>_hi``) at the south edge of the middle
band. Every SRAM has its pins on one edge (west in R0), so the west SRAM of
each pair is mirrored (MY) and the two pin edges face a pin channel in the
middle of the column. The outer pair SRAMs are flush with the west and east
edges of the core, and the width left after the pin channels separates the
columns.

Each gap between columns must keep at least 14 um of rows outside the
halos. The gap between columns 1 and 2 takes the clk_cal pin and the clk_cal
controller, and any gap with less than 10 um of rows would be blocked for
placement (below). At a smaller die the pin channels give way, from their
nominal 20 um down to 14 um, where 10 um of rows are left in them. With
SRAM width w, core width W, halo h, least gap rows r and site width s, the
pin channel c, the gap g and the column pitch are

.. code-block:: text

   c = min(20, (W - 8 w - 3 (r + 2 h + s)) / 4), rounded down to sites
   g = (W - 8 w - 4 c) / 3
   column pitch = 2 w + c + g

The extra site s allows for each SRAM snapping to the nearest site. At
release 1.0's core width (261.954 um) the nominal channels left 12.1 um of
rows in each gap, and at the frozen core width (255.582 um) they would
leave 9.9 um. Both are under 14 um, so the channels narrow. The sizes that
run R7 built are listed below. The rows are those left outside the halos,
as placed.

========================  =========  ====================================
Item                      Value      Note
========================  =========  ====================================
pair pin channel c        16.902 um  12.87 to 12.92 um of rows, column
                                     write register and read mux
column gap g              18.071 um  14.06 um of rows at 0 to 1 and 1 to
                                     2, 14.11 um at 2 to 3, clk_cal and
                                     its controller at 1 to 2
column pitch              68.413 um  68.418 um between SRAM origins
                                     after site snapping
tap SRAM pin channel      12.00 um   centred on the pair channel, 8.00 um
                                     of rows
halo                      2.00 um    every side of every SRAM
pair SRAM origin y        120.96 um
tap SRAM origin y         56.16 um
========================  =========  ====================================

The x origins of the SRAMs in run R7 are listed below (um).

======  ==============  ==============  ===============  ===============
Column  Pair a (MY)     Pair b (R0)     Taps lo (MY)     Taps hi (R0)
======  ==============  ==============  ===============  ===============
0       2.160           35.802          12.960           33.318
1       70.578          104.220         81.378           101.736
2       138.996         172.584         149.796          170.154
3       207.414         241.002         218.214          238.572
======  ==============  ==============  ===============  ===============

The instances are found by master name and by the patterns
``u_pair_p([0-3])_([ab])`` and ``u_taps_p([0-3])_(lo|hi)``, and any other
macro stops the floorplan. The floorplan also stops when a pin channel
would keep less than 10 um of rows. The rows under each halo are removed by
``tapcell``, and the halo is also stored with each instance. A gap between
SRAMs that leaves less than 10 um of rows gets a soft placement blockage,
because the placer fills such gaps with logic and the router then overflows
at their mouths. By the rule above no gap between pair columns is that
narrow. The tap SRAM channel is compared with the 10 um limit by its width
(12 um) and not by its rows (8 um), so it gets no blockage either. Run R7
placed logic in every tap SRAM channel, and its global route had no
overflow.

4 Pins
======

Pins follow the edges of the Bloemhof-IMC interface document, section 1.
West and east pins are on M4 and spread evenly over the height of the south
band, where the sample path is. North and south pins are on M5.

=====  ===================================================================
Edge   Pins, in order along the edge
=====  ===================================================================
west   from south to north: phase 0 to 3 of adc_data, each followed by
       its adc_ovr bit, then clk_dp, ref_data[0] to [17] and ref_strobe
east   from south to north: phase 0 to 3 of out_data, each followed by
       its out_ovr bit, then out_valid
north  clk_cal, at the middle of the gap between columns 1 and 2
       (x = 129.948 um in run R7)
south  every other port in netlist order, spread over the core width
=====  ===================================================================

Every pin is 0.024 um wide and 0.084 um deep and is snapped to a track of
its layer.

5 Rows, taps and tracks
=======================

Rows use the asap7sc7p5t site. TAPCELL_ASAP7_75t_L is placed by
``tapcell`` as a checkerboard at a distance of 25 um and as the end cap of
every row segment, so every cell has a tap within 30 um on both of its
wells. The routing tracks are those of the kit (M1 to M9). M2 carries
seven tracks in every 0.27 um row, on the offsets of the cell library.
Signals route on M2 to M7, and nothing is routed above M7 but supply.

6 Power grid
============

The grid is built by ``pdn.tcl`` with pdngen. Standard-cell rails on M1 and
M2 follow the rows, straps on M5 to M8 cover the core, and the supply pins
of the block are the M8 straps.

=====  =======  ========  =========  ========  ==========================
Layer  Width    Spacing   Pitch      Offset    Grid
=====  =======  ========  =========  ========  ==========================
M1     0.018                                   rails on every row
M2     0.018                                   rails on every row
M5     0.120    0.072     5.40       0.300     core
M6     0.288    0.096     5.40       0.513     core, over the SRAMs too
M7     0.544    0.160     10.80      1.200     core
M8     1.600    0.400     21.60      3.000     core, block supply pins
M5     0.120    0.072     2.16       0.600     over each SRAM
=====  =======  ========  =========  ========  ==========================

Both SRAMs bring VDD and VSS as M4 bars across their full width. A grid for
each SRAM lays M5 straps across the bars and connects M4 to M5 and M5 to
the M6 straps of the core grid. The vias between M6 and M7 and between M7
and M8 are given a cut pitch of 0.08 um, because the default arrays of
pdngen place the cuts 34 nm apart where the rule asks for 45 nm. The kit
gives M8 and M9 no resistance, so an IR analysis of this grid needs
``set_layer_rc`` on M8 first (8.4e-3 ohm per square).

VDD and VSS must pass ``check_power_grid`` after the grid and again after
placement.

7 Scan
======

The flops are swapped before placement by ``scan_swap.tcl``. Every
DFFHQNx1, DFFHQNx2 and DFFHQNx3 becomes SDFH of the same drive and
threshold flavour, and keeps its name and its D, CLK and QN nets. SE is
connected to scan_en and SI to one tie-low net, which placement splits
into local tie cells. The chains are stitched at a later stage. The
clock controllers' and reset synchronizers' flops keep their asynchronous
reset and are not swapped. They are DFFASRHQNx1 cells, and instances under
``u_dp_clock``, ``u_cal_clock``, ``u_ring_clock`` and the three reset
synchronizers are also excluded by name.

Each swapped flop is assigned to the functional clock that reaches its
clock pin in func mode. The 16 chains never mix domains. Each domain gets
one chain, and each further chain goes to the domain whose chains are
currently longest, so the split follows the flop counts and the longest
chain is as short as it can be. The share is 16 chains in proportion to
the flops, and every domain stays within one chain of its share. The split
of run R7 is listed below.

==========  ======  =====  ======  =============
Domain      Flops   Share  Chains  Longest chain
==========  ======  =====  ======  =============
clk_dp      10,126  9.28   9       1,126
clk_cal     6,475   5.93   6       1,080
clk_ring    864     0.79   1       864
==========  ======  =====  ======  =============

In run R7 all 17,465 DFFHQNx1 cells of the netlist were swapped, and the 18
asynchronous flops were left as they are. No flop was unclocked or reached
by two domains.

8 Placement
===========

``place.tcl`` loads the SS and FF views and the func constraints, then
runs timing- and routability-driven global placement at a target density
of 0.60. Two groups of cells are then put by hand:

* A BUFx4f_ASAP7_75t_R is inserted by each of the nine ring output pins
  (ring_out_data[7:0], ring_out_frame) against the south edge of the core.
  The ring client's drivers sit far inside the edge, and the block's
  Liberty model lumps a long port wire into the arc, which put the latest
  arrivals up to 9.8 ps early in release 1.0's models. The buffer drives
  the pin alone, any inner load stays on the driver, and the buffer is
  marked dont_touch, so repair never removes or resizes it. Its supply pins
  are connected at insertion, because ``global_connect`` passes over
  dont_touch cells. No other port needs a buffer (release 1.1's reading of
  every port's wire and slew).
* The cells of the clk_cal controller (``u_cal_clock``) are moved under the
  clk_cal pin, at the head of the gap between columns 1 and 2. Its test and
  reset ports on the south edge would otherwise pull it away from the pin
  that feeds its root gate.

It then splits the tie nets, repairs slew, capacitance and long wires,
legalizes with one site of padding on each side of every cell, repairs
setup at SS and hold at FF, and legalizes again. It then reports the
figures of section 10 to ``reports/place.json`` and exits with an error if
any of these holds:

* an endpoint is unconstrained or a constraint matches nothing,
* a macro is off the placement grid, outside the core or overlapping,
* a standard cell lies inside a halo or beyond the reach of a tap,
* a band is above 75% density,
* VDD or VSS fails ``check_power_grid`` or a supply pin is on no net,
* a ring output buffer has lost its pin or its dont_touch,
* global routing gives no overflow figure.

``make picture`` draws the placed layout into ``build/flow/pictures/``
with the ring output buffers and the clk_cal controller highlighted, and a
close-up of the head of the gap between columns 1 and 2
(``5_place_clk_cal.png``). CI runs it after placement. The two pictures of
run R7 are kept in ``runs/`` and shown in section 10.

9 Floorplan check
=================

``flow/check_floorplan.py`` reads ``floorplan.json``, ``scan.json`` and
``place.json`` from the report folder, the settings in
``flow/floorplan.cfg`` and the port table of the interface document, and
fails on any of the limits below. A missing or incomplete report is a
failure. The case in ``tests/cases/floorplan_bad`` must fail it, and
``tests/flow/test_check_floorplan.py`` runs that case and one fault at a
time on good reports.

=================================  ======================================
Item                               Limit
=================================  ======================================
utilization at the floorplan       53 +- 2%
die aspect                         1.25 +- 0.01
band density                       75% at most in each band
halos                              2 um on every side, no cell inside
rows in each pair pin channel      10 um at least
rows between pair columns          14 um at least, no blockage
ring output buffers                9, each within 10 um of its pin
clk_cal controller                 every cell within 10 um of the pin
pin edges                          as the interface document, section 1
phase order                        phase 0 southernmost on west and east
SRAM orientation                   west of each pair MY, east R0
SRAM columns                       phase p in column p from the west
scan chains                        16, none mixing domains, split as in
                                   section 7
signal layers                      M1 to M7, pins included
=================================  ======================================

10 Results
==========

Run R7 built commit cc94e0b, the RTL freeze of release 2.0, from a clean
clone at 10 threads. Its floorplan and placement figures, from
``reports/floorplan.json``, ``reports/place.json`` and the stage logs, are
listed below, and the floorplan check of section 9 passes on its reports.
Slack is measured before the clock tree, with ideal clocks and placement
parasitics, and paths through the SRAMs rest on their typical-only views,
so all timing figures are estimates.

==============================  ============================================
Item                            Run R7 (commit cc94e0b)
==============================  ============================================
placement stage                 about 25 min
taps                            1,690 tap cells, 5,372 end caps
cells after placement           132,360 (taps and ties included)
utilization after placement     57.8% (16,590.7 um2 of cells)
band density south              52.4% (6,950.3 of 13,274.4 um2)
band density middle             47.4% (6,067.0 of 12,795.8 um2)
band density north              44.1% (3,573.4 of 8,097.6 um2)
rows in pin channels            12.87 to 12.92 um
rows between pair columns       14.06 to 14.11 um, none blocked
cells inside a halo             0
ring output buffers             9, farthest 2.49 um from its pin
clk_cal controller              8 cells centred at (129.79, 204.76) um,
                                farthest 4.38 um from the pin at
                                (129.948, 207.858) um
worst setup slack at SS         clk_dp +32.7 ps, clk_cal +3.2 ps, clk_ring +9,315.3 ps
total negative slack at SS      0.0 ps
worst hold slack at FF          clk_dp +0.4 ps, clk_cal +0.9 ps, clk_ring +16.4 ps
global route overflow           0 (15.9% of M2 to M7 used, 0.98 m of wire)
farthest cell from a tap        12.47 um
==============================  ============================================

The placed layout of run R7 is shown below with the power grid hidden. The
ring output buffers and the clk_cal controller are highlighted.

.. image:: ../runs/place.png
   :width: 100%

Logic is placed in every pin channel, in every gap between pair columns and
in every tap SRAM channel, and no cell lies in a halo. The north ends of the
pin channels of columns 0 and 3 and the south-east corner of the core (x
from about 218 um to the core edge, y below about 7 um) are thinly filled,
but none of them is blocked. The nine ring output buffers stand in a row
against the south edge under their pins. The close-up below shows the head
of the gap between columns 1 and 2, where the clk_cal controller sits
directly under its pin.

.. image:: ../runs/place_clk_cal.png
   :width: 75%

Global routing for the overflow figure leaves out the clock roots and
scan_en, whose fanout of 6,500 to 17,500 pins the tree builder and the scan
stitching rebuild. On the trial core that preceded the freeze, routing them
as well had not ended after 35 minutes. Splitting the tie nets added 17,595
TIELOx1 and 546 TIEHIx1 cells in run R7, most of them on the 17,465 SI
pins, and they stay until the chains are stitched.

11 Clock insertion and skew
===========================

11.1 Sinks
----------

Each functional clock enters at its port, passes its clock controller and
fans out through its own tree. Insertion delay is counted from the clock
edge at the port to a sink, and skew is the spread of insertion over the
sinks of one domain. The sinks are the clock pins of every flop and of
every SRAM. A pair SRAM has one clock pin (``clk``) and a tap SRAM has
two, ``wclk`` on clk_cal and ``rclk`` on clk_dp, so the 16 SRAMs bring 24
sinks. The root gate of each controller and its enable latch lie on the
path and are not sinks, as the latch inside a clock gate cell would not be.
The sinks of each domain in func mode are listed below.

==========  ======  =====  ==============================================
Domain      Flops   SRAM   SRAM pins
==========  ======  =====  ==============================================
clk_dp      10,372  8      ``rclk`` of the tap SRAMs
clk_cal     7,069   16     ``clk`` of the pair SRAMs, ``wclk`` of the tap
                           SRAMs
clk_ring    1,107   0
==========  ======  =====  ==============================================

The six flops of each controller's pulse generator run on the raw
functional clock and count in their domain. The timing graph does not list
``wclk`` among the register clock pins, because the SRAM view has no check
on it, so the clock pins of every macro are also taken from the database.

11.2 Measurement
----------------

``flow/clock_report.tcl`` runs once per mode and corner, because one
OpenROAD session can hold one corner only. It loads the views of that
corner, reads the mode's constraint file with ``::clock_tree_built`` set,
so every clock is propagated, and removes the timing derates, which are an
allowance for variation in the timing checks and not part of the tree.
Clock wires are estimated from placement on the layer that the tree
builder plans for (M5), unless a SPEF of the corner is given. The script
then writes the rising arrival and the clocks at every sink. The arrival
includes the driving cell that the constraints put on the port.

``flow/clock_report.py`` runs the six sessions (func, capture and shift at
SS and FF), two at a time with two threads each, and writes
``clock_report.json`` and ``clock_ports.txt`` to its output folder. For
every mode, corner and domain the report holds the sink count, the least,
mean and greatest insertion in ps, the skew, the number of leaf nets and
the widest of them, and the five latest and five earliest sinks by name.
The first command below measures ``build/flow/7_cts.odb`` into
``build/clockrep``, the second a routed database with the extracted
parasitics of each corner, and the third checks a written report again
without OpenROAD.

.. code-block:: text

   python3 flow/clock_report.py
   python3 flow/clock_report.py --odb DB --spef SS=FILE --spef FF=FILE
   python3 flow/clock_report.py --check REPORT

``--limits FILE`` replaces the limits below from a TOML file with the keys
``insertion_ps``, ``skew_ps``, ``net_fanout`` and ``domains``.

11.3 Limits
-----------

The caps of the Bloemhof-IMC specification, section 10.1, apply at SS in
func and in capture mode, because the functional clocks reach the same
sinks in both. The report fails on any of these, in either mode:

* insertion above 350 ps or skew above 80 ps in clk_dp, clk_cal or
  clk_ring,
* a net that drives more than 100 sinks, which means that no tree was
  built (the tree builder clusters at most 20 sinks),
* a sink with no clock or with two, or another clock reaching a sink,
* one of the three domains reaching no sink, or an ideal clock.

It also fails when a session is missing, exits with an error, runs past
30 minutes, logs an error or an unmatched constraint object, or writes a
line that does not parse or no closing record. The figures at FF and those
of shift are reported beside the checked ones and have no cap. scan_clk,
the only clock in shift, runs at 100 MHz, and its hold is signed off with
the shift constraints.

``tests/cases/clock_report_bad/clock_report.json`` is generated by the
script from ``5_place.odb``, which has no trees. Every domain hangs on one
net there, and
``python3 flow/clock_report.py --check tests/cases/clock_report_bad/clock_report.json``
must fail on all three domains.

11.4 Results
------------

The routed database of run R1 was measured with the parasitics that its
sign-off run extracted at SS and FF. Every domain meets the cap and the
skew limit at SS in func mode. Run R1 splits 23 leaf nets after global
route (section 12.2), which run B1 did not; B1's figures at SS in func
mode were 303.5, 338.6 and 204.2 ps at the latest sink and 64.9, 58.4 and
52.7 ps of skew. The figures per domain are listed below (insertion in ps).

========  ======  ========  ======  ======  ======  ======  ======
Mode      Corner  Domain    Sinks   Min     Mean    Max     Skew
========  ======  ========  ======  ======  ======  ======  ======
func      SS      clk_dp    10,380  249.6   277.1   297.6   48.0
func      SS      clk_cal   7,085   278.5   293.5   323.6   45.0
func      SS      clk_ring  1,107   150.3   171.6   215.5   65.2
func      FF      clk_dp    10,380  163.7   181.6   203.1   39.4
func      FF      clk_cal   7,085   182.3   191.9   216.0   33.7
func      FF      clk_ring  1,107   93.8    111.4   145.9   52.1
capture   SS      clk_dp    10,380  285.8   367.7   388.2   102.5
capture   SS      clk_cal   7,085   323.1   394.1   417.9   94.9
capture   FF      clk_dp    10,380  187.5   231.0   252.5   65.0
capture   FF      clk_cal   7,085   215.5   247.3   266.3   50.9
shift     SS      scan_clk  18,560  185.0   337.6   374.8   189.8
shift     FF      scan_clk  18,560  117.2   211.0   237.5   120.3
========  ======  ========  ======  ======  ======  ======  ======

Run R1 misses the cap and the skew limit in capture mode in clk_dp and
clk_cal. Its controllers sent a capture pulse through a clock gate and two
mux levels, while the functional clock crossed one mux (design review
finding T1), and its earliest sinks in capture are the pulse generator
flops on the raw clock. clk_ring is the same as in func. Measured with the
constraints of run R1, because the present ones name root gate pins that
run R1 lacks, the report now fails as below.
``tests/cases/clock_report_r1/clock_report.json`` keeps that report as a
bad input for ``--check``.

.. code-block:: text

   clock_report: FAIL capture SS: clk_dp insertion 388.2 ps is above 350 ps (at u_dp_control/settings_event[68]$_DFFE_PP_/CLK)
   clock_report: FAIL capture SS: clk_dp skew 102.5 ps is above 80 ps
   clock_report: FAIL capture SS: clk_cal insertion 417.9 ps is above 350 ps (at u_ls_accumulator/sums[638]$_SDFF_PP0_/CLK)
   clock_report: FAIL capture SS: clk_cal skew 94.9 ps is above 80 ps

The root gate of the Bloemhof-IMC specification, section 9.1, has not been
through the back end yet. On the functional path it replaces one AO22 by
one AO32, which is 31.5 ps against 30.0 ps at SS into a 2 fF load, so the
func figures are expected to stay close to those of run R1. The insertion at
each port, for the balancing at the top, is listed below (func mode,
scan_clk in shift mode, in ps).

==========  =======  =======  =======  =======  =======  =======
Port        SS mean  SS min   SS max   FF mean  FF min   FF max
==========  =======  =======  =======  =======  =======  =======
clk_dp      277.1    249.6    297.6    181.6    163.7    203.1
clk_cal     293.5    278.5    323.6    191.9    182.3    216.0
clk_ring    171.6    150.3    215.5    111.4     93.8    145.9
scan_clk    337.6    185.0    374.8    211.0    117.2    237.5
==========  =======  =======  =======  =======  =======  =======

The ``signoff`` command's own figure clock_latency_ns equals the largest of
its figures clock_arrival_* (0.385 ns in R1, clk_cal in capture mode at
SS), which are per-domain mean arrivals; its clock_skew_ns was 0.186 ns.
Neither is the latest-sink insertion or the per-domain skew that this
section limits.

The same trees measured before routing, with placement parasitics and
clock wires estimated on M5, gave 361.0 ps in clk_dp and 385.0 ps in
clk_cal at SS, with skews of 75.6 and 63.8 ps. The estimate charges every
clock wire at M5's resistance, while the trunks are routed on M6 and M7
with about 40% less resistance per um, which is one likely part of the
difference. The parts were not separated. Only the routed figures count
against the cap.

12 Routing and repair
=====================

12.1 Stages
-----------

==================  ====================  ===========================================
Script              Product               Content
==================  ====================  ===========================================
groute.tcl          8_groute_in.odb       scan_en buffer tree, legalization
groute_route.tcl    8_groute.odb          global route, repair on its parasitics,
                                          incremental global route
droute.tcl          9_route.odb           fill, detailed route
eco.tcl             9_eco.odb             extraction, repair in func and shift,
                                          incremental route
final.tcl           10_final.odb, .def,   final views and outline figures
                    .v
stream.py           10_final.gds          GDS through the kit's layer map
==================  ====================  ===========================================

The scan_en tree is built for the capture-mode bound of one clk_dp
period on the fall of scan_en. A BUFx12f at the pin drives a trunk buffer
at the core centre, which drives one buffer per region of a 5 x 5 grid and
through them one leaf buffer per region of a 20 x 20 grid, each at the
centre of its sinks. The SRAM wrappers' scan_en inverter is cloned at each
of its loads, and the clones take their input from the leaves. repair_design
then sizes the tree. A repair for slew and capacitance alone had built a
chain of about 50 buffers, 2.66 ns long at SS on run R12's first global
route.

Global route runs first in a session without timing views, since with them
each congestion iteration took about 40 s against 2 s. The views and the
func constraints are read after it, and the repair works on the parasitics
of the global routes.

12.2 Repair after global route
------------------------------

Run B1 repaired only on placement parasitics. On its routed wires setup
missed by 662.7 ps at SS and 718 pins broke the slew limit, 64 register
clock pins saw over 60 ps of slew at TT, and 15 inputs met logic with no
buffer. A repair round on the routed database (trial B2) broke the detailed
router, so the repair moved ahead of detailed routing
(``flow/groute_route.tcl`` and ``flow/repair.tcl``):

1. Each input that switches and meets logic with no buffer gets a BUFx2 at
   its pin. Clock ports and test_mode are left out.
2. Each clock leaf net (a tree net with a sink that is not a tree buffer)
   whose slowest sink edge is over 62 ps at SS is split at the median of
   its sinks' longer side. The half away from the driver gets a new
   BUFx12f at its centroid, driven by the same net, so that both halves
   stay at the same depth; the old driver becomes a BUFx12f too. SS edges
   were about 1.29 times the TT ones on B1's routed leaves, so 62 ps at SS
   is about 48 ps at TT, against the 60 ps limit.
3. repair_design with a 30% slew and 20% capacitance margin, repair_timing
   for setup with a 45 ps margin, and hold repair with a 12 ps margin
   (section 12.3 derives them). During
   repair_design the case analysis on test_mode and scan_en is lifted, so
   that their nets to the clock controllers are repaired too (added after
   run R1; on run B1's global routes it left no pin over the slew limit,
   against 7 without it).
4. Legalization, then the incremental global route of the changed nets,
   which must end with no overflow.

On run R1's global routes the repair took setup at SS from -715.5 ps
(clk_cal) and -29.0 ps (clk_dp) to -4.7 ps and -19.9 ps, with TNS from
-39,657.9 ps to -45.4 ps. It buffered 15 ports, split 23 of 985 leaf nets
and left hold at FF at -1.8 ps in clk_cal. Seven pins stayed over the slew
limit, all on the test_mode net, which the repair does not see because
case analysis holds it.

12.3 Repair margins
-------------------

The margins of the repair after global route are set from what routing
took on run R1. ``flow/shift.tcl`` lists every endpoint's slack (setup at
SS within 150 ps, hold at FF within 40 ps) and every pin's slew over
200 ps, once on R1's global routes and once on the parasitics that the
sign-off run extracted from its routed wires, and ``flow/shift.py``
compares the two lists.

The measured shifts from global route to extraction on run R1 are given
below.

=========  =================================  ==========================================
Figure     Shift, R1                          Margin
=========  =================================  ==========================================
setup, SS  median +11.3 ps; worst -95.2 ps    45 ps
           on the ring access responses,
           -42.8 ps on any other endpoint
hold, FF   median -0.8 ps; 99.9% within       12 ps
           -6.6 ps; worst three -19.5, -10.7
           and -10.4 ps
slew, SS   up to 1.36 times                   30% (repaired to 70% of the limit)
slew, FF   up to 1.31 times                   30%
=========  =================================  ==========================================

The ring access responses lost 60 to 95 ps because they were gathered
across the die in one clk_cal cycle. The RTL now registers them in stages,
so the setup margin covers the other paths. A 20 ps hold margin would have
sent 14,140 endpoints to hold repair at global route, against 818 at
12 ps, so the single scan input that lost 19.5 ps is left to the post-route
ECO. The capacitance margin rises with slew's, although no pin missed its
capacitance limit in R1.

12.4 ECO stage
--------------

The ECO stage (``flow/eco.tcl``) repairs what routing left on the routed
database, in five sessions. The first extracts ``9_route.odb`` with the
platform's RC rules, writes the SPEF and the figures before repair, and
writes no database, because the extractor rewrites every routed wire in
memory and drops the router's patch rectangles (trial E1,
runs/trial_e1.rst). That loss was the cause of trial B2's 4,196,810
router violations and of run R1's lost M2 patches.

The second session reads ``9_route.odb`` and that SPEF at SS and FF and
then works as follows:

1. Fillers are removed and the incremental global route is started.
2. repair_design with 10% slew and capacitance margins (case analysis on
   test_mode and scan_en lifted), setup repair with a 5 ps margin and hold
   repair with a 5 ps margin, on the extracted parasitics.
3. Every unchanged cell is locked while the new and resized cells are
   legalized, so only those move.
4. The wires of every net on a new or resized cell are destroyed, the
   incremental global route ends, the fillers are placed again, and the
   detailed router runs with the settings of the route stage. Any router
   violation or unrouted net stops the stage.
5. ``9_eco.odb`` is written with the list of cells added and resized, and
   a session of its own extracts it again for the figures after repair.

The shift constraints time the scan paths that the functional ones leave
out, and the tree stage repairs their hold only on placement estimates. A
fourth session therefore reads ``9_eco.odb``, repairs hold under the shift
constraints with a 10 ps margin, and legalizes and routes the change as in
steps 3 and 4. The port budgets of the shift constraints count from the
scan_clk arrival at the register clock pin nearest the mean arrival, and
the constraints pick that pin from the corners and wires that are loaded
when they are read. The session therefore times as the sign-off hold check
does: the FF corner alone, the wires just extracted read before the
constraints, and on-chip variation. It logs the pin it counts from, the
worst hold slack and the number of endpoints under the margin, and writes
the five worst hold paths before repair to
``reports/eco_shift_hold_before.rpt``. The margin covers the wires that the
session reroutes and the difference between its extraction and the final
one. A last session extracts the final wires, which the views and the
figures after repair read.

The margins are small because the parasitics are the routed wires' own.
The ``signoff`` configuration's [frozen] table holds the result to the
routed database's pins, pin order and outline, and to its logic apart from
sizes and buffers. On run R1's routed database the stage took setup at SS
from -47.9 ps to +5.8 ps, hold at FF from -0.3 ps to +5.2 ps and the pins
over the slew limit from 36 to none, with 61 buffers added and 4 cells
resized, in 51 minutes at 8 threads (trial E1).
