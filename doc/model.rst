.. ===========================================================================
.. model.rst : reference model, vector files and correction results
.. ===========================================================================

=====================================
Bloemhof-IMC reference model
=====================================

1 Model
=======

The reference model is a Python description of every value that the block
computes, bit-exact with the Bloemhof-IMC specification: offset removal and
the equalizer (section 3.2), the reference instant, interpolation and the
out-of-band sums (sections 4.1 to 4.3), pair packing (section 2.3), block
formation (section 4.4), accumulation (section 5.2), the floors and the
solver (sections 5.3 and 5.4). It is not cycle-accurate for control. It
states which values must come out, and the testbench checks the RTL against
them. The solver uses Python integers, and every intermediate is wrapped to
64 bits signed as a 64-bit register would hold it, with division truncating
toward zero.

The model is held in ``model/`` as the files below.

================  ============================================================
File              Content
================  ============================================================
imc_model.py      formats, equalizer, interpolation, accumulation, solver
block_flow.py     strobe lock, blocks, solves, tap store and generations
scenarios.py      analog inputs, converter mismatch, reference words
gen_cases.py      builds, writes and checks every case
figures.py        correction results of section 4
================  ============================================================

The vectors are built at the ``TAPS`` value of ``rtl/imc_pkg.sv``. The unit
tests in ``tests/model/`` run with ``python3 -m pytest tests/model`` in about
two seconds. They also hold the model's default settings to the
``SETTINGS_DEFAULT`` of that package.

1.1 Control timing
------------------

Control is modelled at the level of events. A commit takes effect between
its row and 2,000 rows later, and the solve of phase p writes its set
between 400 (p + 1) and 4,000 (p + 1) rows after the block's last strobe.
``gen_cases.py`` runs every case at both ends of these ranges and stops if
any expected value differs, so no vector depends on a control latency that
the specification leaves open. It then reads back every file it wrote,
rebuilds the case from ``stimulus.hex`` and ``settings.hex`` alone and
requires every other file to match, which catches a corrupted or stale
vector. ``--check-only`` repeats this check alone and fails when a file is
missing or unreadable, when a stimulus row has bits set outside its fields,
or when no case is found.

2 Vector files
==============

2.1 Files of a case
-------------------

Each case is one simulation and has its own folder ``tests/cases/<case>/``.
Every file is read with ``$readmemh``, one word per line, lowest address
first. The files are generated and must not be edited by hand.

==============  =======  ===========  ============================================
File            Bits     Hex digits   One line per
==============  =======  ===========  ============================================
stimulus.hex    76       19           clk_dp cycle (row)
expected.hex    60 K     15 K         row, expected output of that row's samples
sets.hex        512      128          generation, K lines
store.hex       144      36           tap-store entry expected at the end
pairs.hex       128      32           pair word of a complete block
settings.hex    80       20           ring write
summary.hex     32       8            summary item (16 lines)
==============  =======  ===========  ============================================

The first line of every file is a ``//`` comment saying that the file is
generated, which ``$readmemh`` skips. A bench that declares expected.hex
words of 240 bits (four columns) reads every case, because the columns
above K are absent and read as zero.

2.2 Stimulus
------------

Row n is driven on the input ports in clk_dp cycle n and captured at the
following rising edge. The fields are placed as follows.

===========  ============  ==================================================
Bits         Port          Note
===========  ============  ==================================================
[75:72]      adc_ovr       phase p at bit 72 + p
[71:24]      adc_data      phase p at [35 + 12p : 24 + 12p]
[23:21]                    0
[20]         ref_strobe
[19:18]                    0
[17:0]       ref_data      0 in rows without a strobe
===========  ============  ==================================================

Before row 0 and after the last row the bench drives every input low. The
expected values of the first and last rows include these zero inputs, so
x = -input_offset there.

2.3 Start of a run
------------------

The bench releases rst_ring_n and rst_cal_n first and writes the initial
lines of ``settings.hex`` (row field 0) in file order, repeating any access
that returns the error status. These lines end with the write of COMMIT.
Only then is rst_dp_n released, so dp takes the initial settings with its
first copy and loads the starting point's sets from them. Row 0 is applied
in the cycle after out_valid first rises, and one row follows every cycle
without a gap.

2.4 Settings
------------

Each line of ``settings.hex`` is one ring write: row [79:48], address [47:32]
and data [31:0]. Lines with row 0 are the initial writes. Lines with a
larger row are written in file order, starting in the cycle in which that
row is applied, and every such group ends with its own COMMIT write. A
group must take effect in dp and cal within 2,000 rows of its row. Apart
from the point change of the ``point`` case, no strobe falls in those 2,000
rows, so the exact cycle of the commit never changes an expected value.
Tap-store writes (address 0x8000 and up) are four words per set, word 3
last.

2.5 Blocks
----------

The first strobe of a stimulus is never locked. Every later strobe is
locked when it comes exactly REF_PERIOD rows after the previous strobe (100
in every case but ``period``), and only a locked strobe forms a pair group.
The REF_PERIOD that judges a strobe and the REF_LATENCY that places its
instant are the values held at the previous strobe. A strobe whose
REF_LATENCY exceeds that of the group of the previous strobe, REF_PERIOD
rows earlier, by more than REF_PERIOD - (13 TAPS + 11) is out of lock. The
model keeps no group across a strobe out of lock. After a stray strobe it
therefore locks a strobe that the design, counting from the last locked
strobe, makes out of lock (specification, section 4.1).
The strobes of every case lie far enough from its commits that neither
rule changes an expected value, so the model's unit tests exercise them.
The first locked strobe (normally the second strobe of the stimulus) starts
block 1. A block is 256 groups, and the locked strobe after its last group
starts the next block. A strobe at any other spacing, a point change or a
reset aborts the block under capture, and the next locked strobe after it
starts a new block. The number of complete blocks is given in
``summary.hex``.

A complete block is solved while the next one is captured. A phase that
passes every floor is written to the tap store at the block's point and
enters dp's shadow set. It becomes active at the next block boundary, which
is the end of the following block. No case ends a block while the solver is
busy, so no block is dropped.

A point change loads the new point's sets straight into the active
registers and discards a shadow set of the old point, and an announced set
of another point is never loaded (specification, section 4.5). The
``point`` case depends on both rules.

GROUPS_SENT is not in ``summary.hex``. It equals the number of locked
strobes since dp entered service, which the bench counts from
``stimulus.hex``.

2.6 Generations and expected output
-----------------------------------

A generation is one combination of the four active sets. Generation 0 is
the set of the starting point when dp enters service (identity unless the
initial lines write that point). Each block boundary at which a phase takes
a new set starts the next generation. ``summary.hex`` gives the number of
generations K (1 to 4) and the generation that must be active at the end.

Line k of ``sets.hex`` holds the four active sets of generation k, phase p at
bits [128p + 127 : 128p] and each set packed as in the specification,
section 2.2.

Line n of ``expected.hex`` holds the output for the samples of row n (seen on
out_data after edge n + 8) once for every generation. Column k is bits
[60k + 59 : 60k] and holds {out_ovr[3:0], out_data[55:0]}, the layout of
the ports.

The bench keeps a generation g, starting at 0, and checks every row with
out_valid high as follows:

* the row must equal column g or column g + 1 in all four phases together,
  and a row that matches neither is an error, as is a row that mixes the
  two generations between phases;
* g advances when a row matches column g + 1 and not column g;
* g must not advance beyond K - 1 and must equal the final generation of
  ``summary.hex`` after the last row;
* the switch to generation k must happen within rows s - 8 to s + 128,
  where s is the switch row of generation k in ``summary.hex`` (the row of
  the strobe of the last group of the block that ends).

2.7 Tap store and pair store
----------------------------

Each line of ``store.hex`` is a tap-store entry that must hold a valid set
at the end of the run, after the last solve has finished. Bits [127:0] hold
the set, bits [134:128] the point and bits [137:136] the phase. The valid
flags of TAP_VALID for these points must match the entries, and no other
point may have a flag set.

``pairs.hex`` holds the pairs of every complete block, in block order. The
pair of phase p and index i of complete block b (from 0) is on line
1024 b + 256 p + i, and the ``reject`` bit is 0 in every pair without
``last``. Block A is the capture block after a cal reset, so complete block
b is held in SRAM A (block 0 of the PAIR_STORE window) when b is even and in
SRAM B when b is odd. It stays there until the next block completes.

2.8 Summary
-----------

``summary.hex`` has 16 lines with the items below.

====  ==================================================================
Line  Item
====  ==================================================================
0     number of stimulus rows
1     number of generations K
2     generation active at the end
3     TAPS of the vectors
4     number of lines in settings.hex
5     number of lines in store.hex
6     complete blocks, the expected BLOCKS_SOLVED at the end
7     expected BLOCKS_DROPPED at the end
8     expected CAL_STATUS[7:0] at the end
9     switch row of generation 1 (0 if none)
10    switch row of generation 2 (0 if none)
11    switch row of generation 3 (0 if none)
12    CAL_STATUS[7:0] after the solve of complete block 1 (0 if none)
13    CAL_STATUS[7:0] after the solve of complete block 2 (0 if none)
14    CAL_STATUS[7:0] after the solve of complete block 3 (0 if none)
15    point in effect at the end
====  ==================================================================

A block counts as solved when it reaches the solver, whether or not it
writes a set. The solve of the last block ends at most 16,000 cycles of
clk_dp after the last row, so the bench holds the inputs low and waits for
CAL_STATUS bit 8 to clear before it reads the status and the stores.

2.9 Cases
---------

The cases below are written by ``python3 model/gen_cases.py`` (637,564 rows
in all). The signals and the converter mismatch are given in section 3.
The first strobe is at row 150 and the reference latency is 40 cycles
unless stated otherwise.

==============  =======  ==  ======  =======================================================================
Case            Rows     K   Blocks  Content
==============  =======  ==  ======  =======================================================================
workload        77,400   3   3       broadband input, generations 1 and 2 from blocks 1 and 2
floors          103,000  1   4       quiet block, all-over-range block, strobe-locked tone, weak channel 3
tone            77,400   3   3       two broadband blocks, then a 97.3 MHz tone block
latency         54,200   2   2       block at ref_latency 95, gap, block at ref_latency 2
point           77,840   1   2       point 1 committed in mid-block, displaced strobe, block
outofband       26,200   1   1       600 to 900 MHz input, block rejected
overrange       2,000    1   0       saturating output through a written set, no strobes
period          88,524   3   3       broadband blocks at REF_PERIOD 73, missing and early strobes, aborted block
overrange_span  26,200   1   1       adc_ovr of phase 0 only in cycle s - 9 of every locked strobe
reset_dp        26,200   1   1       broadband traffic
reset_cal       26,200   1   1       broadband traffic
reset_ring      26,200   1   1       broadband traffic
ring            26,200   1   1       broadband traffic at ref_latency 0
==============  =======  ==  ======  =======================================================================

In ``latency`` the ref_latency change is committed at row 25,950, and the
strobes stop from row 25,750 to row 28,150, so block 2 starts at the
second strobe after the gap. Block 1 is solved into generation 1, which
switches at row 53,750.

In ``point`` block 1 is complete at point 0 at row 25,750, and point 1 is
committed at row 27,270 while the solve of block 1 is under way. The block
under capture is aborted and dp runs identity at point 1. The strobe due
at row 51,750 comes 37 rows late and aborts the block started after the
point change (its start depends on the commit), so block 2 starts at row
51,887 and is exactly known. The set solved from block 1 must never become
active, so the output stays at identity through the boundary at row
77,387. Block 2 is written to point 1 after the last row.

In ``overrange`` the initial lines write a set of gain 1.9, -1.9, 1.2 and
1.2 to point 1 (side taps of 0.3 on phases 0 and 1, offsets of +20,000 and
-20,000 on phases 2 and 3) and select point 1, with input_offset of -2048
and +2047 on phases 2 and 3. A clipped 21.7 MHz sine of 3000 LSB then drives
every phase into output saturation with adc_ovr set on the clipped
samples.

In ``period`` REF_PERIOD is 73 (13 TAPS + 21) and ref_latency 0. Block 1
ends at row 18,838 and no strobe follows for 30,000 rows. Block 2 ends at
row 67,526, and the next strobe comes at row 67,598, one row early. The 24
locked strobes after it begin a block that the strobe at row 69,386, 36
rows after the last of them, aborts. Block 3 runs from row 69,459 to row
88,074. Blocks 1 and 2 are solved into generations 1 and 2, which switch at
rows 67,526 and 88,074, and block 3 is written to the store after the last
row.

In ``overrange_span`` the reference latency is 0, and adc_ovr of phase 0 is
set in row s - 9 for every locked strobe at row s and clear in every other
row, while the broadband input never clips. At TAPS = 4 the model takes
over_range from rows s - L - 8 to s - L + 8 (specification, section 4.2),
although the interpolation of channel 3 still reads row s - L - 9. No pair
carries over_range, and the block is written.

For ``reset_dp``, ``reset_cal``, ``reset_ring`` and ``ring`` the bench adds
the resets and ring accesses itself, and the expected values hold only
where these do not intervene.

3 Signals and mismatch
======================

Every input is an analog function of time evaluated at the exact instant of
each sample. Phase q is sampled at (4n + q) x 250 ps plus its own skew,
scaled by its own gain, shifted by its own offset, given Gaussian noise of
0.5 LSB rms and rounded to 12 bits. adc_ovr is set where the rounded value
lies outside the 12-bit range, and the word is then clipped. The reference
word is the same function at the exact phase-0 instant of cycle s - L, in
units of 1/64 LSB, with 1 reference LSB rms of noise, rounded and clipped
to 18 bits. The mismatch of every case is listed below.

=====  ==========  ============  ==========
Phase  Gain error  Offset (LSB)  Skew (ps)
=====  ==========  ============  ==========
0      +0.7 %      +3.0          +2.0
1      -0.5 %      -2.0          -1.5
2      +0.9 %      +4.0          +3.0
3      -0.8 %      -1.5          -2.5
=====  ==========  ============  ==========

A positive skew samples late. The broadband input is a sum of 102 tones
spaced 2.9297 MHz apart from 2.9 to 298.8 MHz with Newman phases. Its rms
is 1025 LSB (-3 dBFS against a full-scale sine) and its crest factor is
about 1.7, so it never clips. Every block used for calibration is kept below
300 MHz, because the pair interpolation is accurate to -65 dB only up to
350 MHz. The 600 to 900 MHz input is built in the same way. The quiet block
has 0.8 LSB rms of the same band, about 0.95 LSB rms with the converter
noise. The all-over-range block is a 37 MHz sine of 8000 LSB, and the
strobe-locked tone is 30 MHz at -3 dBFS, so every strobe sees the same
phase of it. Block 4 of ``floors`` is the broadband input at 128 LSB rms
with channel 3 at 0.2 of its gain, and the case sets HF_LIMIT to 200, one
step above that block's ratio H x 256 / E. The single tone of ``tone`` is
97.3 MHz at -3 dBFS.

4 Results
=========

4.1 Floors
----------

The table below gives the floors hit in each block that must not write, the
same in all four phases, with the out-of-band ratio H x 256 / E against the
default limit of 24. These figures are printed by
``python3 model/gen_cases.py``.

=====================  ==========  ===========  =================  =======
Block                  Used pairs  H x 256 / E  Floors hit         Written
=====================  ==========  ===========  =================  =======
floors, quiet          256         2346         variance, band     no
floors, over range     0           0            count, pivot       no
floors, locked tone    256         0.1          variance, pivot    no
floors, weak channel   256         199.99       saturation         phases 0-2
tone, 97.3 MHz         256         0.6          pivot              no
outofband              256         423          band               no
workload, blocks 1-3   256         3.6 to 3.7   none               all
=====================  ==========  ===========  =================  =======

The quiet block is also rejected as out of band, because converter noise is
white. Had it been written, its taps would have differed from identity by up
to 49,277 (0.75 of unity), and those of the out-of-band block by up to
71,225. In the other floored blocks the factorization stops at a pivot, so
no set is formed. In the weak-channel block only phase 3 hits a floor, with
a centre tap of 171,599 (2.6 of unity), and phases 0 to 2 are written.

4.2 Correction
--------------

The figures below were produced by ``python3 model/figures.py
--exact-pairs`` at TAPS = 4, the built size, in about 6 s. Each applies one
generation of the ``workload`` case to fresh records of 8,192 cycles from the
same converter: broadband 1 to 300 MHz, and a 97.29 MHz tone at -3 dBFS from
which the gain, offset and skew of each output phase are fitted. SNDR counts
every error against the ideal output, converter noise included. The
exact-pairs column solves the same blocks with each pair sample taken from the
analog model of its channel at the wanted instant instead of from the
interpolation.

=========================  ============  ============  ============
Figure                     Identity      Generation 2  Exact pairs
=========================  ============  ============  ============
SNDR, broadband, phase 0   42.0 dB       64.0 dB       64.0 dB
SNDR, broadband, phase 1   45.0 dB       64.2 dB       64.4 dB
SNDR, broadband, phase 2   39.7 dB       63.3 dB       63.5 dB
SNDR, broadband, phase 3   41.3 dB       63.5 dB       63.6 dB
SNDR, broadband, all       41.6 dB       63.7 dB       63.9 dB
worst spur, 97.29 MHz      -42.7 dBc     -74.2 dBc     -75.0 dBc
=========================  ============  ============  ============

Every phase is corrected to within 0.2 dB of the exact-pair result. Noise
and rounding set the limit near 64.7 dB: the converter noise of 0.5 LSB rms,
the 12-bit rounding of the converter and the rounding of the output to
1/2 LSB. Generation 1 gives 63.8 dB. A record of 1 to 450 MHz, outside the
calibrated band, gives 60.6 dB with generation 2 and 60.8 dB with exact
pairs. At TAPS = 5 the same run gives 64.3 dB, so building four taps costs
0.6 dB.

The fitted errors of each output phase at 97.29 MHz are given below, before
correction and with generation 2.

=====  ==========  ===========  =========  ==========  ===========  ==========
Phase  Gain        Offset       Skew       Gain        Offset       Skew
       before      before       before     after       after        after
=====  ==========  ===========  =========  ==========  ===========  ==========
0      +0.698 %    +2.99 LSB    +2.01 ps   -0.025 %    +0.05 LSB    -0.00 ps
1      -0.501 %    -1.99 LSB    -1.49 ps   +0.008 %    -0.02 LSB    -0.02 ps
2      +0.899 %    +3.99 LSB    +2.99 ps   -0.031 %    +0.04 LSB    -0.03 ps
3      -0.800 %    -1.48 LSB    -2.50 ps   +0.014 %    +0.03 LSB    +0.03 ps
=====  ==========  ===========  =========  ==========  ===========  ==========

With sets solved from exact pairs, every phase is within 0.022 % in gain,
0.06 LSB in offset and 0.04 ps in skew.
