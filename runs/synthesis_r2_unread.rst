.. ===========================================================================
.. synthesis_r2_unread.rst : trial synthesis without the unread logic
.. ===========================================================================

================================================
Run S2: trial synthesis without the unread logic
================================================

Run S2 is one ``make synth`` of commit 3724f56, with flow/synth.tcl at the
SS corner, in the worktree's own build folder. The commit removes the
groups of unread logic of the specification's section 11.1 at their source,
all but the solver's busy flop. Counts are mapped cells from Yosys ``stat``,
buffers and ties included, as in run S1.

.. code-block:: text

   make synth
   signoff run signoff/bloemhof_imc.toml --only lock,bench -j 4 --out build/signoff/bench

The counts per unit are listed below, against release 1.1's RTL (commit
6d8c006) in the same flow.

================  ===========  ========  ========
Unit              Release 1.1  S2        Change
================  ===========  ========  ========
equalizer         25,191       24,885    -306
cholesky_solver   24,285       24,281    -4
ls_accumulator    24,079       24,079    0
cal_control       14,319       14,124    -195
resampler         12,051       12,019    -32
dp_control        8,347        7,441     -906
ring_client       4,758        3,572     -1,186
input_stage       2,389        2,331     -58
top               120          120       0
total             115,539      112,852   -2,687
area (um2)        28,793       28,485    -308
================  ===========  ========  ========

The design hierarchy of S2 reads as follows.

.. code-block:: text

   112852 2.85E+04 bloemhof_imc
    14124  1795.41 cal_control
    24281 2.93E+03 cholesky_solver
     7441  942.874 dp_control
    24885 3.84E+03 equalizer
     2331  380.174 input_stage
    24079 3.17E+03 ls_accumulator
    12019   1702.2 resampler
     3572  499.219 ring_client

The 2,687 cells match the 2,671 that section 11.1 counts on release 1.0's
routed database, less the solver's 4 and the hold and clock buffers that
only the layout adds. The groups were removed in five commits, each
followed by the bench and a trial synthesis, with the totals below.

=======  =====================================================  ========
Commit   Groups                                                 Cells
=======  =====================================================  ========
da19d43  group_aborted, announce_aborted, four responses        115,506
f75db92  announce_data, access_dp_data                          114,647
6ccb7e1  dp_settings, settings_cal_data                         114,065
5e1218b  group_data, load_sets                                  113,210
3724f56  acc_pair, history                                      112,852
=======  =====================================================  ========

The mapper does not give the same count for an unchanged unit when other
units change. The equalizer lost 153 cells at 5e1218b, its 152 zero-fill
buffers of active_sets, and 153 more at 3724f56 with no change to its RTL,
and cal_control rose by 12 and 32 cells at da19d43 and 6ccb7e1. Unit
figures therefore carry about 150 cells of mapping noise.

After every commit the bench passed 18 of 18 items, with 4 samples per
cycle, a latency of 9 cycles and 1,778 cycles per solve. On 3724f56 the
design check passed 14 of 14 items and the four-state reset check in
Icarus passed. The crossings check was started after S2 and did not run,
because it reads the final database (build/flow/10_final.odb), which a
trial synthesis does not write. It stays open, as do gate simulation,
coverage, mutants and power, none of which was run on this RTL.
