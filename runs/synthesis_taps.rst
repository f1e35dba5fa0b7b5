.. ===========================================================================
.. synthesis_taps.rst : trial synthesis at TAPS 4, 5 and 6
.. ===========================================================================

===============================
Run S1: trial synthesis of TAPS
===============================

The first full synthesis was run at each accepted tap count on the same RTL
(commit 42d6353, with the 6-point resampler of that commit), with
flow/synth.tcl at the SS corner. The package's ``TAPS`` was the only change.
Counts are mapped cells from Yosys ``stat``, buffers and ties included.

The counts per unit are listed below.

================  ========  ========  ========
Unit              TAPS = 4  TAPS = 5  TAPS = 6
================  ========  ========  ========
equalizer         25,191    30,359    35,460
ls_accumulator    24,043    33,496    44,356
cholesky_solver   25,985    29,233    31,115
cal_control       13,611    14,515    15,389
resampler         11,710    12,520    12,997
dp_control        8,168     8,564     8,740
ring_client       4,773     4,758     4,777
input_stage       2,389     2,402     2,415
total             115,995   135,972   155,374
area (um2)        28,881    31,608    34,317
================  ========  ========  ========

Every count is more than twice the planned 53,000 cells. The plan's unit
estimates assumed fewer and larger cells than ASAP7 maps to, and the solver
(estimated at 6,000) and the accumulator (16,000) came out four and two times
larger. TAPS = 4 is nearest the plan and was chosen. The reference model gives
63.7 dB SNDR over 1 to 300 MHz after correction at TAPS = 4, against 64.3 dB at
TAPS = 5 (model/figures.py), so the smaller tap row costs little.

All three stay under the sign-off size limit of 1.5 times the locked 106,000
cells. The area figures include the 13,483 um2 of SRAM macros.

Open: the solver and the accumulator are the first places to save cells. The
solver's 64 x 64 multiplier and register file carry most of its size.
