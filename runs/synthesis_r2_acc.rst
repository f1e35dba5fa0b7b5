.. ===========================================================================
.. synthesis_r2_acc.rst : trial synthesis of the shared accumulator
.. ===========================================================================

=================================================
Run S3: trial synthesis of the shared accumulator
=================================================

1 Change
========

Release 1.1 formed all 14 products of the normal equations from one pair
read, each in its own Booth tree with a 48-bit sum and carry register
before the accumulators. In run S3 cal reads each pair twice in a row, and
the accumulator takes the second copy with its samples rotated by one tap.
A tree wired for x_i * x_j then gives x_(i+1) * x_(j+1) on the second
copy, so 5 square trees and 2 reference trees cover the 14 products at
TAPS = 4, and each tree feeds two sums, one per copy.

Two smaller changes came with it. Each tree's sum and carry are added to
the product's exact width (32 or 34 bits) before the register, so every
sum takes one sign-extended addend. The slice accumulator then adds two
operands, and its slice carries shrink to one bit. The offset-column
sums, the pair count and the reference sum take the digit rank of the
first copy directly, without a register of their own.

The RTL commits are 1af677b (sharing, and the double read in
cal_control), ec6e715 (exact-width products) and 9d27d15 (one-addend
slices). The specification's sections 5.1, 5.2 and 5.5 describe the
result.

2 What was run
==============

Both syntheses were ``make synth`` (flow/synth.tcl at SS), one on the
RTL of commit 6d8c006 (release 1.1) and one on commit 9d27d15. The first
gave the release 1.1 count of 115,539 cells exactly. The benches were run
with ``signoff run signoff/bloemhof_imc.toml --only lock,bench -j 4 --out
build/signoff/bench`` on both commits.

3 Cells
=======

The mapped cells per unit from ``1_synth.stat`` are listed below.

================  ===========  ========  ========
Unit              6d8c006      9d27d15   Change
================  ===========  ========  ========
ls_accumulator    24,079       15,448    -8,631
cal_control       14,319       14,350    +31
cholesky_solver   24,285       24,339    +54
equalizer         25,191       25,191    0
resampler         12,051       12,051    0
dp_control        8,347        8,347     0
ring_client       4,758        4,769     +11
input_stage       2,389        2,436     +47
top               120          120       0
total             115,539      107,051   -8,488
================  ===========  ========  ========

The accumulator's flip-flops fell from 2,245 to 1,486 and its area from
3,168.2 to 1,975.8 um2. The steps of the change gave the accumulator
counts below, each from a full ``make synth``.

==========  =================================  ==============
Commit      Step                               ls_accumulator
==========  =================================  ==============
6d8c006     release 1.1                        24,079
1af677b     7 trees shared over two copies     18,306
ec6e715     products at exact width            16,340
9d27d15     one addend per slice               15,448
==========  =================================  ==============

Only ls_accumulator, slice_accumulator and cal_control changed. The
solver, ring client and input stage moved by up to 54 cells with no change
to their RTL, which is the mapper's response to the changed netlist around
them, so the saving of the change itself is taken as the accumulator's.

4 Bench
=======

All 18 items passed on both commits, with the vectors in tests/cases
unchanged. The solve grows by the 256 extra reads of a phase:

.. code-block:: text

   6d8c006  figures: bench_samples_per_cycle=4 bench_solve_cycles=1778 bench_block_solve_ns=9228.7 bench_latency_cycles=9
   9d27d15  figures: bench_samples_per_cycle=4 bench_solve_cycles=2034 bench_block_solve_ns=10728 bench_latency_cycles=9

The solve of 2,034 cycles is inside the budget of 3,000 and the limit of
4,000.

5 Timing estimate
=================

The synthesized netlist of 9d27d15 was timed with OpenSTA at SS, with
clk_cal alone at 1,250 ps, ideal clocks and no wire load. The script was
not part of the flow and is not kept. The worst arrivals were:

===================================  ==========  =========
Path                                 Arrival ps  Slack ps
===================================  ==========  =========
slice loop (part and carry to same)  678.6       552.0
digit rank to product register       846.4       385.8
any start to an accumulator          808.5       425.5
cholesky_solver, for comparison      1,066.1     165.5
===================================  ==========  =========

The product path is longer than release 1.1's because of the added
carry-propagate add, but stays below the solver's, which closed at SS
after routing in release 1.1.

6 Not run
=========

Placement, routing and sign-off timing were not run, so the figures of
section 5 are estimates before wires. Coverage, mutants, gate-level
simulation and power were not run. The new control bits (the copy toggle
in the accumulator and the read step counter in cal) have not been through
the mutant draw.

The testbench description still gives 1,778 cycles as the length of a full
solve, and so does the table of release figures in the project overview. Both are left
for the integration of release 2.0, because the solver changes that are
under way move the same figure.
