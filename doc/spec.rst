.. ===========================================================================
.. spec.rst : Bloemhof-IMC block specification
.. ===========================================================================

==========================================
Bloemhof-IMC interleave mismatch corrector
==========================================

1 Design
========

Bloemhof-IMC corrects the gain, offset and time-skew mismatch of one
four-phase interleaved converter channel at 4 GS/s. Each clk_dp cycle the
deserializer delivers four 12-bit phases. The block removes a programmed
offset per phase, filters each output phase with its own row of ``TAPS``
coefficients over the neighbouring interleaved samples, and delivers four
corrected 14-bit samples per cycle, exactly 9 cycles after they entered.

A reference converter delivers an 18-bit word every 100 cycles with a strobe.
Each word is paired with the samples around its instant, interpolated per
phase to that instant. Blocks of 256 pairs per phase are stored in SRAM,
reduced to normal equations in the clk_cal domain and solved by an
LDL-transpose factorization into a new tap set for each phase. The sample
domain takes the new sets at the next block boundary. A register-ring client
gives software the settings, the status and access to both memories.

The block is one flat level, ``bloemhof_imc``, in ASAP7 at 1.0 GHz. The only
sizing parameter is ``TAPS`` in ``imc_pkg`` (4 to 6). The block is built at
TAPS = 4, the value whose trial synthesis came nearest the planned cell count
(Bloemhof-IMC run records, synthesis trials of TAPS).

1.1 Numbers at TAPS = 4
-----------------------

The sizes that follow from ``TAPS`` are listed below.

=============================  ====================  ==================
Item                           Formula               Value at TAPS = 4
=============================  ====================  ==================
centre tap index C             (TAPS - 1) / 2        1
equalizer multipliers          4 x TAPS              16
tap-set width                  18 x (TAPS + 1)       90 bits
pair width                     16 x TAPS + 29        93 bits
normal-equation accumulators   (T+1)(T+2)/2 + T + 1  20
=============================  ====================  ==================

1.2 RTL freeze and outline
--------------------------

Release 2.0's RTL is frozen at commit cc94e0b. From then on an RTL change
needs a reason from a report, a review or a failing test. The outline is
derived from the synthesized netlist of that commit by ``make core-size``,
as listed below. The core holds the cells and macros at 53% utilization, the
die is a 1.25:1 rectangle, and the core sits 2.16 um inside it.

=====================================  ======================
Figure                                 Value
=====================================  ======================
synthesized cells                      104,354
standard-cell area (LEF outlines)      14,100.1 um2
macro area, 16 SRAMs                   13,483.0 um2
utilization at the floorplan           53.0%
core width x height                    255.582 x 203.580 um
die width x height                     259.902 x 207.900 um
die_area_um2                           54,033.6
=====================================  ======================

One RTL change followed the freeze, at commit cd5a13a: the four-state
reset check's simulator (Icarus Verilog 13) could not compile the slice
carry of ``slice_accumulator`` written as a bit select of a packed array
element, so that carry is now taken by a shift. The function is unchanged
(the bench and the equivalence check of each run judge it). The netlist of
that commit has 104,279 synthesized cells (14,091.2 um2), 75 fewer in the
accumulator, and ``make core-size`` on it gives the same core and die as
above, at 53.00% utilization.

Three RTL mends followed at commit dcb44c3: the group of a locked strobe is
sent when the block is aborted before it leaves (section 4.4), ``over_range``
takes the TAPS = 4 span (section 4.2), and the error status keeps the low six
bits of the command (interface, section 3.1). Its netlist has 105,177
synthesized cells (14,148.2 um2), and the outline above is kept, at 53.11%
utilization.

Release 1.0 and 1.1 were frozen at commit a3a28e3 with 114,536 synthesized
cells on a die of 266.274 x 213.030 um (56,724.4 um2), the figure that the
specification's die-area ceiling of 56,725 um2 still holds. The outline
stays fixed through later RTL changes of a release, so the utilization at
the floorplan follows the cell area of each run.

The block is a single level, so its timing is flat: every path, SRAM pin
and port is timed in one netlist, and no partition view is used.

2 Data formats
==============

2.1 Samples
-----------

Phase p of a bus occupies bits [W(p+1)-1 : Wp], phase 0 being the earliest
sample of a cycle. Full-rate sample index k = 4n + p belongs to phase p of
cycle n. All sample values are two's complement.

=============  =====  ===========================================
Value          Bits   Unit
=============  =====  ===========================================
adc_data       12     converter LSB
window sample  13     converter LSB, offset removed
pair sample    16     1/8 converter LSB
ref_data       18     1/64 converter LSB (same full scale)
out_data       14     1/2 converter LSB
tap            18     Q2.16, 65536 is unity gain
tap offset     18     1/64 converter LSB
=============  =====  ===========================================

2.2 Tap set
-----------

A tap set holds ``TAPS`` taps and one offset. Tap j occupies bits
[18j+17 : 18j] and the offset bits [18 TAPS + 17 : 18 TAPS] of a 128-bit
word. The solver writes unused upper bits as 0, a ring write stores them as
written, and dp ignores them. The identity
set has tap C equal to 65536, every other tap 0 and offset 0. At TAPS = 6 the
set uses 126 bits, at TAPS = 4 90 bits.

2.3 Pair
--------

A pair holds the ``TAPS`` interpolated samples of one phase, the reference
word and an 11-bit tag, packed from bit 0 upwards.

==============  ===========================  ===================================
Field           Bits (T = TAPS)              Content
==============  ===========================  ===================================
sample j        [16j+15 : 16j]               interpolated sample j, 1/8 LSB
reference       [16T+17 : 16T]               ref_data of the strobe
point           [16T+24 : 16T+18]            point index during capture
over_range      [16T+25]                     a sample of the snapshot was over range
first           [16T+26]                     first pair of a block
last            [16T+27]                     last pair of a block
reject          [16T+28]                     block fails the out-of-band test
==============  ===========================  ===================================

The width is 16 TAPS + 29 bits (109 at 5 taps, 125 at 6, 93 at 4), so a pair
always fits the 128-bit SRAM word; bits above it are written as 0. The pair's
index in its block is the SRAM address and is not stored. ``reject`` is
meaningful only in a pair with ``last`` set.

3 Sample path
=============

3.1 Pipeline
------------

A sample captured at rising edge n of clk_dp leaves on out_data after rising
edge n + 8, so the downstream register captures it at edge n + 9. The latency
is 9 cycles for every phase and every sample, and out_valid marks it.

=====  ===================================================================
Rank   Content
=====  ===================================================================
1      port registers for adc_data and adc_ovr
2      x = adc - input_offset[p], 13 bits; the previous cycle held beside it
3      window, registered per tap row: cycle n-1, cycle n and cycle n+1,
       the last taken straight from the rank-1 subtractors
4      Booth radix-4 partial products of the 13 x 18 multiplications
5      each product reduced from 9 rows to 3 (3:2 compressors)
6      the row's TAPS products merged from 3 TAPS rows to 5
7      those 5 rows and the delayed offset reduced to 2
8      carry-propagate add, the carry out of the low 15 bits held apart
9      that carry applied, round and saturate to 14 bits, output registers
=====  ===================================================================

The rounding term and the sign-extension constants of the Booth rows are
folded into one constant row, so they cost no adder.

The offset subtraction cannot overflow 13 bits, because both operands are
12-bit. ``input_offset`` is a 12-bit signed setting per phase.

3.2 Equalizer arithmetic
------------------------

With x the offset-removed full-rate stream and C = (TAPS - 1) / 2 (integer
division), output phase p of cycle n is

.. code-block:: text

   s      = sum over j = 0 .. TAPS-1 of  tap[p][j] * x[4n + p + j - C]
            + offset[p] * 1024
   y      = (s + 16384) >> 15            (arithmetic shift)
   out    = min(max(y, -8192), 8191)

The window therefore spans x[4n - C] to x[4n + 3 + TAPS - 1 - C]. out_ovr
for phase p is adc_ovr of the same sample (index 4n + p) delayed to the
output; it is never set by saturation alone.

3.3 Active and shadow taps
--------------------------

Each phase has an active set, used by the multipliers, and a shadow set with a
``shadow_new`` flag. A set read from the tap store for the current point is
written into the shadow registers and sets ``shadow_new``. At a block boundary
(the cycle in which the dp block controller sends the last pair of a block)
the active set takes the shadow set only if ``shadow_new`` is set, and the
flag clears. The taps take effect on the window at rank 3 in the cycle after
the copy; the offset is carried alongside with three register stages, so every
output is formed from exactly one set.

After a dp reset, and after a point change (section 4.5), the set that is
read is copied into the active registers directly, with the offset at the same
window as the taps.

4 Pair capture (clk_dp)
=======================

4.1 Reference instant
---------------------

The word captured with ref_strobe at edge s belongs to the instant of phase 0
of the sample captured at edge s - L, where L is the ``ref_latency`` setting
(0 to 99). Strobes are expected exactly ``ref_period`` cycles apart (setting,
default 100). A strobe is *locked* if the previous strobe came exactly
``ref_period`` cycles earlier, by the ``ref_period`` that dp held at that
previous strobe, so a new value first judges the second strobe that dp
captures after taking it. A pair group is formed only for a locked strobe.
A strobe at any other spacing aborts the block under capture (section 4.4)
and counts as a first strobe again. So does a strobe whose snapshot
(section 4.2) would fall while the group of the last locked strobe is still
held, even with a stray strobe between them, which only a rise of
``ref_latency`` by more than ``ref_period`` - (13 TAPS + 11) cycles in one
commit brings about. A strobe that is missing ``ref_period`` cycles after
the previous one also ends the lock and aborts the block, and DP_STATUS
then reads lock 0 and count 0.

4.2 Interpolation
-----------------

The instant is t = 4 (s - L). For output phase p, sample j of the pair is an
estimate of channel q = (p + j - C) mod 4 at full-rate time t + j - C,
computed from channel q's own samples only, so the channel's gain, offset and
skew stay in the pair. Channel q's stream is c_q[k] = x[4k + q]. The wanted
time lies at k = k0 - p/4 with k0 = (t + j - C - q + p) / 4, and the value is a
16-point fractional-delay interpolation over c_q[k0 - 8] .. c_q[k0 + 7]:

.. code-block:: text

   v = sum over m = -8 .. 7 of  W[p][m] * c_q[k0 + m]
   pair_sample = sat16((v + 4096) >> 13)

sat16 clamps to -32768 .. 32767. Row 0 has W[0][0] = 65536 and every other
weight 0, so phase 0 takes its samples as they are. Rows 1 to 3 are
least-squares fractional-delay filters for delays of 1/4, 1/2 and 3/4 of a
channel sample over 0 to 350 MHz, rounded to Q2.16 with each row summing to
65536. Row 3 is row 1 reversed.

=====  ======  ======  ======  ======  ======  ======  ======  ======
m      -8      -7      -6      -5      -4      -3      -2      -1
=====  ======  ======  ======  ======  ======  ======  ======  ======
p = 1  -28     130     -391    937     -1957   3796    -7477   19477
p = 2  -40     189     -573    1389    -2946   5872    -12277  41154
p = 3  -29     138     -424    1040    -2245   4621    -10443  58391
=====  ======  ======  ======  ======  ======  ======  ======  ======

=====  ======  ======  ======  ======  ======  ======  ======  ======
m      0       1       2       3       4       5       6       7
=====  ======  ======  ======  ======  ======  ======  ======  ======
p = 1  58391   -10443  4621    -2245   1040    -424    138     -29
p = 2  41154   -12277  5872    -2946   1389    -573    189     -40
p = 3  19477   -7477   3796    -1957   937     -391    130     -28
=====  ======  ======  ======  ======  ======  ======  ======  ======

The filters follow a channel's own 1 GS/s stream to within -65 dB up to
350 MHz and lose accuracy quickly above it (-25 dB at 400 MHz), so a block is
useful for calibration only if its energy lies below about 350 MHz. Section
4.3 rejects blocks that break this.

The samples used span cycles s - L - 9 to s - L + 8 at TAPS = 5 and 6, and
s - L - 8 to s - L + 8 at TAPS = 4. The history snapshot holds 18 cycles and is
taken when rank 2 holds cycle s - L + 8. Interpolation starts when the snapshot
is taken. Four multiply lanes form a sample of phases 1 to 3 in four steps and
a phase-0 sample in one step, and two more steps form h * h and x * x of
section 4.3, so a group takes 13 TAPS + 2 steps. ``ref_period`` must therefore
be at least 13 TAPS + 21 (73 at TAPS = 4, 86 at TAPS = 5), and ``ref_latency``
must not exceed ``ref_period`` + 8. The results and the word are each held
until both are present, so any latency from 0 to 99 cycles works and the next
snapshot never overwrites a snapshot in use. The group reaches the block
controller 13 TAPS + 21 - L cycles after the edge that captures the strobe
(73 - L at TAPS = 4), or 2 cycles after it where that is less, and is handed
to the crossing three cycles later (section 4.3).

The snapshot instant of a strobe is fixed at the strobe before it, where its
count starts, so a new ref_latency is first used for the second strobe that
dp captures after taking it.

``over_range`` is set in all four pairs of a group if adc_ovr was set for any
sample of the span above.

4.3 Out-of-band energy
----------------------

Content above 350 MHz makes the pairs of phases 1 to 3 wrong, so such a block
is rejected. For each locked strobe the second difference of the full-rate
stream at the instant, h = x[t-1] - 2 x[t] + x[t+1], and the centre value x[t]
are taken. Over a block the dp block controller sums H = sum h^2 and
E = sum x[t]^2, over every group of the block including those with
``over_range``. With ``hf_limit`` an 8-bit setting (default 24), the block is
rejected when

.. code-block:: text

   H * 256 > E * hf_limit

and ``reject`` is set in the block's last pair (it is 0 in every other pair).
At the default a tone above about 360 MHz is rejected and one below 350 MHz
passes. The test is a coarse guard: a broadband block with a small share of its
energy above 350 MHz can pass it, with a pair error of about that share.

The block controller keeps H * 256 - E * hf_limit as one signed 48-bit total
and adds each group to it in the three clk_dp cycles before the group is
handed to the crossing. The first cycle forms x[t]^2 times each 4-bit half of
``hf_limit``, the second merges the two halves while h^2 * 256 is added to the
total, and the third subtracts the merged product. The total of the last group
is therefore complete when its pairs are packed. The product is split because
run R1's sign-off setup report at SS (func mode) left the single-cycle 26 x 8
product with 12.1 ps of slack, after it had been 19.9 ps short at global
route.

4.4 Blocks
----------

A block is 256 pair groups. The dp block controller counts groups once dp is
in service (section 6.2). The first group of a block carries ``first``, the
256th carries ``last``, and the next locked strobe starts the next block. A
strobe lost from lock, a point change, a dp reset or a group lost at a busy
crossing aborts the block under capture. Nothing marks the abort, and the next
group sent carries ``first``. A group whose strobe was locked is still sent
when the block is aborted before it leaves, and the abort acts on the groups
after it. A dp reset drops every group in flight.
The dp block controller sends, immediately after the first group of every
block, the four active tap sets as a *current-set* transfer (section 7.1).
The block boundary of section 3.3 is the cycle in which the group with
``last`` is handed to the crossing.

4.5 Point change
----------------

The committed ``point`` setting selects one of 128 range and temperature
points. When dp takes a settings copy whose point differs from its own, it
aborts the block under capture, reads the new point's sets from the tap store
(identity for a phase whose valid flag is clear) into the active registers, and
starts a new block at the next locked strobe. A shadow set pending for the old
point is discarded. Pairs carry the point in effect when they
were formed. The current sets sent to cal for a block (section 4.4) are the
active sets in the cycle its first group is sent.

5 Calibration (clk_cal)
=======================

5.1 Pair store
--------------

Each phase has two pair SRAMs, blocks A and B, used in turn. cal writes each
received group's four pairs, one into each phase's capture block, at the group
address, and counts the groups. A group with ``first`` resets the address and
the count to 0 before it is written. A group received while cal is not
*collecting* is dropped; cal starts collecting at a group with ``first``.

When the group with ``last`` is written, the block is *complete* if the count
is 256, no cal reset happened since its first group, and the solver is idle.
A complete block is swapped: it becomes the solve block, the other block
becomes the capture block, and the solver starts. After a cal reset block A of
every phase is the capture block. A block that ends with ``last`` but is not
complete is dropped: BLOCKS_DROPPED counts it and the blocks stay unswapped. A
block that dp aborts shows up as a new ``first`` before ``last``, which restarts
the address and the count and is not counted as dropped. The current sets of
section 4.4 are taken only while collecting with exactly one group written, and
a block is complete only if they were taken.

The accumulation of a phase reads the solve block's SRAM of that phase in 512
consecutive clk_cal cycles, each address twice in a row from 0 to 255. A ring
access to that SRAM waits until the last of these reads (section 8).

5.2 Accumulation
----------------

For each phase in turn (0 to 3) the accumulator takes the 256 pairs of the
solve block, each in two consecutive cycles, and for every pair without
``over_range`` adds, with x_T = 1 standing for the offset column and r the
reference word:

.. code-block:: text

   S[i][j] += x_i * x_j      0 <= i <= j <= TAPS   (x_TAPS = 1)
   B[i]    += x_i * r        0 <= i <= TAPS

S[T][T] is therefore the number N of used pairs. Every sum is exact in 48
bits. The block's current set (section 7.1) for that phase is hcur.

The products are shared over the two cycles of a pair. The second copy of the
pair is taken with its samples rotated by one tap, so a multiplier that forms
x_i * x_j from the first copy forms x_(i+1) * x_(j+1) from the second, indices
modulo ``TAPS``. A multiplier adds its two products into two different sums,
except where n_d is odd, in which case the last multiplier of that distance
adds its first product only. The offset column, N and the sum of r are added
from the first copy.
Every product is formed to its exact width and sign-extended into its 48-bit
sum, which adds in 12-bit slices with a registered carry between slices.

The multiplier counts are listed below.

=====================  ===========================  ==================
Multipliers            Formula                      Value at TAPS = 4
=====================  ===========================  ==================
x_i * x_j, 16 x 16     sum over d of ceil(n_d / 2)  5
x_i * r, 18 x 16       ceil(TAPS / 2)               2
total                                               7
=====================  ===========================  ==================

Here d = min(j - i, TAPS - j + i) is the circular distance of taps i and j,
from 0 to TAPS / 2, and n_d is the number of pairs {i, j} at that distance
(TAPS, or TAPS / 2 for d = TAPS / 2). Without sharing
the block would need 14 multipliers at TAPS = 4.

5.3 Floors
----------

The solver writes nothing for a phase, and sets that phase's bit in the
``floor_hit`` status, when any of these holds.

=============  =================================================  =========
Floor          Test                                               Default
=============  =================================================  =========
count          N < count_floor                                    192
variance       N * S[C][C] - S[C][T]^2 < var_floor * N * N        256
pivot          a pivot D_i < A_ii >> pivot_shift (section 5.4)    6
out of band    the block's ``reject`` bit                         
saturation     a tap or the offset outside 18 bits                
=============  =================================================  =========

var_floor is in (1/8 LSB)^2, so 256 demands a standard deviation of 2 LSB at
the centre sample.

5.4 Solver arithmetic
---------------------

All values are integers; >> is an arithmetic shift, / divides and truncates
toward zero, and every intermediate fits in 64 bits signed. n = TAPS + 1 and
F = 24 fraction bits.

.. code-block:: text

   # equilibrate: A_ii < 2^30 after scaling
   for i in 0..n-1:
       L_i  = bit_length(S[i][i])
       e[i] = max(0, (L_i - 29) // 2)    # ceil((L_i - 30) / 2) for L_i > 30
   for i <= j:
       A[i][j] = S[i][j] >> (e[i] + e[j])
   u[i] = hcur tap i for i < TAPS, hcur offset for i = TAPS

   # ridge toward the current set
   for i in 0..n-1:
       R[i]  = A[i][i] >> ridge_shift
       g     = (i < TAPS) ? (13 - e[i]) : 0       # hcur scale
       b[i]  = (B[i] >> e[i]) + ((R[i] * u[i]) >> g)
       A'ii  = A[i][i] + R[i]

   # LDL-transpose, column by column
   for j in 0..n-1:
       D[j] = A'jj - sum over k < j of (L[j][k] * G[j][k]) >> F
       if D[j] <= 0 or D[j] < (A[j][j] >> pivot_shift): floor hit, stop
       for i in j+1..n-1:
           G[i][j] = A[i][j] - sum over k < j of (L[j][k] * G[i][k]) >> F
           L[i][j] = (G[i][j] << F) / D[j]

   # substitution
   for i in 0..n-1:   z[i] = b[i] - sum over k < i of (L[i][k] * z[k]) >> F
   for i in 0..n-1:   y[i] = (z[i] << F) / D[i]
   for i in n-1..0:   w[i] = y[i] - sum over k > i of (L[k][i] * w[k]) >> F

   # back to tap units
   tap[i]  = (w[i] + (1 << (F - 14 + e[i]))) >> (F - 13 + e[i])   for i < TAPS
   offset  = (w[T] + (1 << (F - 1))) >> F

A[i][j] for i > j means A[j][i]. Sums are formed in increasing k. Every
product is wrapped to 64 bits signed before it is shifted and subtracted, and
G << F and z << F are wrapped to 64 bits before they are divided. A pivot of
2^31 or more is also a pivot floor hit, which keeps the divisor to 31 bits; it
cannot occur for sums of 256 pairs, because D_j <= A'_jj < 2^31. A set is
formed only when every floor passes. The ridge shift is a 4-bit setting
(default 8), the pivot shift a 4-bit setting (default 6). The offset column is
not scaled in practice, because N stays below 2^30.

5.5 Tap-set write
-----------------

A phase that passes every floor has its set written into the tap store at the
block's point, the valid flag of that point and phase is set, and the write is
announced to dp (section 7.3). The solve of a phase, from its first pair read
to its tap-set write, takes 2,034 clk_cal cycles at TAPS = 4 (512 reads, the
accumulator's drain and 1,511 solver cycles), against a budget of 3,000 and a
limit of 4,000. Its length does not depend on the data unless a floor stops
the factorization early. A phase that writes no set ends one cycle earlier,
at the end of its factorization, and a write that waits for the read lock adds
the cycles it waits. SOLVE_CYCLES reports the longest phase of the last
solve.

6 Resets, service and settings
==============================

6.1 Reset of one domain
-----------------------

Each domain has its own active-low reset port. The reset is asserted
asynchronously and released through a two-stage reset synchronizer in its own
clock. Functional registers take the synchronized reset synchronously. A reset
of one domain leaves the other two running.

==========  =================================================================
Reset       Effect
==========  =================================================================
rst_dp_n    sample pipeline and out_valid cleared, block under capture aborted,
            dp settings copy and active taps invalid, requests to cal dropped
rst_cal_n   collection stopped, solve abandoned without a write, valid flags
            cleared (every point reads as identity until solved or written
            again, while dp keeps the sets it holds until its next read), cal
            settings copy invalid
rst_ring_n  ring client idle, staging and committed registers to their
            defaults; dp and cal keep their copies until the next commit
==========  =================================================================

6.2 Service
-----------

After its reset a domain requests a fresh copy of the committed settings from
the ring client and accepts no transfer until it has one. dp then reads the
current point's sets into the active registers, clears its pipeline and only
then raises out_valid and forms pairs. out_valid rises 9 cycles after the
first sample that passes the active taps and stays high while dp is in
service. The window of the first valid output takes the samples of the cycle
before it as they came. cal accepts groups and ring memory accesses only once
it has its copy. A domain whose ring client is held in reset waits in that
state. dp takes a
settings copy only between two tap-store reads, and it also waits for the
read lock while cal is held in reset. cal grants the lock from the end of its
own reset, because its valid flags are clear then and it writes nothing before
its settings copy. While dp reloads after a point change, groups are not
formed, but out_valid stays high and the strobe lock is kept.

6.3 Settings
------------

Settings are written into staging registers by the ring and copied into the
committed registers by a write to COMMIT. A commit sends the committed set to
dp and to cal, each over its own crossing. The destinations use their copies
from the cycle in which they take them. A group formed while dp takes a new
ref_latency may use the old or the new value.

7 Crossings
===========

7.1 Transfers
-------------

The domains are mutually asynchronous. Each transfer below is a four-phase
handshake of level request and acknowledge with held data, bounded in the
timing constraints by a maximum delay of 1.0 ns.

=================  =========  ===================================================
Transfer           From, to   Content
=================  =========  ===================================================
pair group         dp, cal    four pairs and a kind bit (0 pairs, 1 current sets)
current sets       dp, cal    the four active sets, same crossing, kind 1
tap read lock      dp, cal    point index; cal acknowledges with that point's
                              four valid flags and writes no tap set until the
                              request falls
tap announce       cal, dp    a tap set was just written, with no data
settings           ring, dp   committed point, ref_period, ref_latency,
                              input_offset and hf_limit
settings           ring, cal  committed enables, floors and shifts
settings request   dp, cal    a level to the ring: a copy is wanted
to ring            ring
memory access      ring, cal  pair store and tap store writes and reads, through cal
status             cal, ring  counters and flags, returned with each access
=================  =========  ===================================================

7.2 Handshake rules
-------------------

An event is a rising request seen by an armed receiver. A receiver arms once
it has seen the request low since its own reset. The sender holds its data
from raising the request until the acknowledge rises.

* An armed receiver takes the data, acts and raises acknowledge with
  ``aborted`` low.
* An unarmed receiver that sees a high request acknowledges it at once with
  ``aborted`` high and does not act. The sender then drops the request. A
  pair group so aborted is lost, which the block count catches. A read lock,
  a settings copy and a ring access are repeated.
* A sender's reset drops its request. If the receiver has not yet acted, no
  event is delivered; the receiver arms when it sees the request low.
* ``aborted`` is set before acknowledge rises and held until it falls.

A reset of either side therefore neither hangs a crossing nor delivers a stale
event.

7.3 Tap store access
--------------------

cal is the only writer of the tap store (solver writes and ring writes) and dp
the only reader. dp reads only under the read lock: it raises the lock request
with the point, waits for the acknowledge, reads the point in both of each
phase's SRAMs, then drops the request. cal grants the lock only between two
writes and starts no write while the request is high. A read and a write of
one point can therefore never overlap. When the solver and a ring access both
wait to write, the solver's write goes first. The write data, point and phase
follow the solver's request and only the write enables follow the lock, because
run R1's global routes put the tap SRAMs' write data 4.7 ps short of setup at
SS behind the lock gating.

Every write is announced. An announcement carries no data. It makes dp take
the lock, read its own current point into the shadow set and then acknowledge,
so a set solved for another point never reaches the equalizer. cal never waits
for an announcement before its next write. It keeps at most one announcement
pending behind the one in flight. An announcement that comes back aborted, or
that meets dp before it is in service, is not repeated, because dp reads its
current point when it enters service.

7.4 Ring access timing
----------------------

cal acts on a ring access in the first clk_cal cycle after it takes the event,
unless the access waits for its pair SRAM (section 8) or for the tap-store
write port (section 7.3). A pair-store read has its data one cycle later. The
response then passes two registers. The first holds one 32-bit word per column
of pair SRAMs, selected from that column's two SRAMs, and the second selects
the column or the register data. The acknowledge is raised only after the
second register is loaded.

The acknowledge rises the number of clk_cal cycles below after the edge that
takes the event, plus one cycle for every cycle the access waits.

============================  ======
Access                        Cycles
============================  ======
register read or write        4
pair-store read               5
pair-store write              4
tap-store write               4
refused, error status         4
============================  ======

The two registers follow run R1's sign-off setup report at SS (func mode). The
response, with the pair SRAM read mux, the word select and the register mux,
was gathered across the die in one clk_cal cycle and missed setup by 47.9 ps
at three endpoints, and by 715.5 ps before the repair at global route.

8 Meeting points
================

Requests meet on one resource in three places. The outcome of each is fixed.

=============================================  ==================================
Meeting                                        Outcome
=============================================  ==================================
ring access and capture write or accumulator   the capture write and the accumulator
read of one pair SRAM, same cycle              read go first; the ring access waits for
                                               the next cycle with no other access
ring write and solver write of one tap-set     order is free; each write is whole, so
point                                          the point holds one of the two sets and
                                               each write is announced
dp read of a point and its rewrite             never overlap (section 7.3); dp reads
                                               either the old or the new set whole
=============================================  ==================================

9 Clocks and test
=================

9.1 Clock controllers
---------------------

clk_dp and clk_cal each enter a controller, whose output is the root of the
domain's tree. The output is driven by one SLVT AO32 cell, the root gate, so
the functional clock and the capture pulses cross the same cell and see the
same insertion delay. Its inputs are listed below.

=====  ===============================================================
Pin    Signal
=====  ===============================================================
A1     raw functional clock
A2     enable, held in a latch that is transparent while A1 is low
A3     inverse of (test_mode and scan_en)
B1     scan_clk
B2     test_mode and scan_en
=====  ===============================================================

The latch input is 1 whenever test_mode is 0, so in functional mode the root
passes every clock pulse. In test mode it follows the pulse generator, which
is clocked by the raw functional clock, synchronizes scan_en and sets its
enable flop for exactly ``test_*_pulses`` cycles (0, 1 or 2) after each
falling edge of scan_en. The latch moves the enable only in the low phase of
the clock, so every capture pulse is a whole high phase. scan_en never
reaches the latch directly. In shift the A3 input closes the functional term
and scan_clk passes on the B term. The pulse generator flops and the latch are
not scanned. clk_ring has a test mux only: scan_clk when test_mode and
scan_en are both 1, otherwise clk_ring.

9.2 Modes
---------

=========  =========  =======  ================================================
Mode       test_mode  scan_en  Clocks timed
=========  =========  =======  ================================================
func       0          0        clk_dp, clk_cal, clk_ring
shift      1          1        scan_clk at every scan register
capture    1          falls    clk_dp and clk_cal through their gates, clk_ring
=========  =========  =======  ================================================

In capture mode the clock roots are held at their capture selection, and
the fall of scan_en is bounded to one clk_dp period from the port to every
register, SRAM clock gate and SRAM pin that it reaches, ignoring clock
latency. A controller passes its first pulse three functional cycles after
the fall reaches its synchronizer.

9.3 Scan
--------

Every functional register outside the controllers and reset synchronizers is a
scan register. The 16 chains never mix clock domains. SRAM enables and SRAM
clock gates are held off while scan_en is 1. scan_out is driven low in the RTL
and by the chains once they are stitched.

Chains are shared among the domains by flop count: each further chain goes to
the domain whose chains are then longest. The split of the stitched netlist is
given below. Chain k runs from scan_in[k] to scan_out[k], and every stage
inverts, because the scan flop has only an inverted output. No chain ends on
the first stage of a synchronizer. The figures are those of run R4
(18,733 scan flops, the stitching report of that run).

==========  ========  ======  ==============  =========
Domain      Flops     Chains  Chain length    scan_in
==========  ========  ======  ==============  =========
clk_cal     7,243     6       1,207 to 1,208  0 to 5
clk_dp      10,385    9       1,153 to 1,154  6 to 14
clk_ring    1,105     1       1,105           15
==========  ========  ======  ==============  =========

In shift mode scan_clk reaches every chain through the test side of its
domain's root, so all 16 chains shift together, and the longest needs 1,208
scan_clk cycles to load or unload.

9.4 SRAM clock gates
--------------------

Every SRAM clock pin is driven by a clock gate of its own, so a macro is
clocked only in the cycles in which it is accessed. The gate is the kit's
integrated clock gate ICGx8DC_ASAP7_75t_L, instantiated in clock_gate with
its test enable SE tied low. The 24 gates are listed below.

=========================  =====  =======  ==========================================
Instance                   Count  Clock    Enable
=========================  =====  =======  ==========================================
u_pair_*.u_clock_gate      8      clk_cal  pair_ce: capture write, solve read or
                                           ring access of that pair SRAM
u_taps_*.u_write_gate      8      clk_cal  tap_we: solver or ring write of that
                                           phase's tap set
u_taps_*.u_read_gate       8      clk_dp   tap_re: dp's read under the read lock
=========================  =====  =======  ==========================================

Each enable is the macro's own enable with scan_en masked, and it still drives
the macro's enable pin. It is decoded from cal_control or dp_control registers
in the cycle ahead of the access. The gate's latch is transparent while the
clock is low, so the enable must meet the gate's setup check at the rising
edge that reaches the gate, one leaf buffer delay ahead of the flops' edge.
The check is timed at SS like any register path. The SRAM models act only
while their enable is high, so the gates do not change the function. In
shift, scan_en holds every gate closed and the SRAMs take no clock. In capture
the gates follow their enables as in functional mode.

Each gate is placed beside its macro's clock pin, and its clock input is
joined to a net of its domain's tree above the leaf buffers, so that the
gate stands in a leaf buffer's place. The tree stage first joins each gate
to the nearest net that drives leaf buffers, then measures every macro pin
on the estimated wires against the middle of its domain's register
arrivals (between the 1st and 99th percentile). A gate more than 10 ps
from it moves to the net, among those that drive leaf buffers and those
one level above them within 80 um, whose nearest pin predicts the closest
arrival (that pin's arrival, 0.5 ps per um of wire to the gate, and the
gate's own measured delay to its macro). Three rounds are measured, and
each gate ends on the best net measured for it. Nearest by distance alone,
a gate could land far from the net's other pins or under a late driver:
run R9's p2 pair SRAMs came 53 ps after clk_cal's mean sink on the routed
wires. Registers that the tree builder hangs directly on a net above the
leaf buffers are moved to the nearest leaf net first, since they would be
clocked a buffer ahead of the rest of their domain (on R9, 223 to 237 ps
against 250 ps for the earliest other flop). The net from gate to macro
carries no buffer. The cell is fixed in the RTL, because the ICG cells are excluded from
mapping and repair, and the flow marks the gates and their output nets so
that no repair resizes or buffers them. Its delay matches that of the tree's
leaf buffer (BUFx8_ASAP7_75t_SL), as the SS figures below show at the macro
pin's 25 fF plus a short wire (27 fF) and a 40 ps input edge.

==========================  ==============  ============
Cell                        Delay at SS     Edge at SS
==========================  ==============  ============
ICGx8DC_ASAP7_75t_L         37.5 ps         43.7 ps
BUFx8_ASAP7_75t_SL          42.0 ps         43.1 ps
==========================  ==============  ============

10 Budgets
==========

10.1 Clock insertion
--------------------

Insertion delay from each clock port to every register and SRAM clock pin,
controller included, is held to 350 ps at SS in every domain, with at most
80 ps of skew. The cap and the skew limit hold in functional and in capture
mode. The top balances the converter's deserializer, the acquisition writer
and this block to one clk_dp latency, which sets the cap. The clk_dp budget
from the SS Liberty is shared as follows.

====================================  ==========
Part                                  SS budget
====================================  ==========
port to controller input              20 ps
controller, one SLVT root gate        45 ps
trunk on M6 and M7 to the south band  70 ps
tree to the sinks (SLVT buffers)      150 ps
margin                                65 ps
total                                 350 ps
====================================  ==========

Each clock controller's own flops (the capture pulse generator) sit by the
controller and are padded by the tree builder with delay buffers to the
depth that it estimates for the tree on placement parasitics, which runs
about 80 ps above the routed tree. The repair stage after routing takes
buffers out of that chain, nearest the flops first, until the controller's
flops are no later than the latest other sink of their domain on the
extracted wires, so that they do not set the domain's skew.

scan_clk is a test clock for shift only. Its insertion is reported without a
cap, because shift runs at 100 MHz and its hold is signed off with the shift
constraints.

An SRAM clock pin is a sink of its domain behind its clock gate (section
9.4), and the gate takes the place of a leaf buffer in the tree budget above.

Every clock pin is held to 60 ps of slew at TT. The sign-off's clock check
reads the register clock pins, so the project's clock report holds the 24
SRAM clock pins to the same limit in functional and capture mode, from the
clock tree stage on.

10.2 Ports
----------

Port budgets count from the mean clock arrival at the port registers, so the
tree's insertion delay does not eat into them. Of the 1,000 ps clk_dp cycle,
adc_data and adc_ovr leave 600 ps for the input buffer, the wire to the west
port registers and their setup; ref_data and ref_strobe leave 550 ps. The
outputs leave 550 ps from the east output registers' clock to the pins. The
ring ports have 10 ns each way of the 20 ns clk_ring cycle.

10.3 Crossings
--------------

Every crossing is a held register read through a two-flop synchronizer or
qualified by one. Its data path is bounded by a maximum delay of 1.0 ns,
ignoring clock latency, and has no hold check. The bound is well below the
1.25 ns clk_cal period, so held data always settles before the synchronized
request or acknowledge that qualifies it can be seen, which needs at least two
destination cycles.

11 Release notes
================

11.1 Unread logic
-----------------

Synthesis optimizes each of the eight units on its own, so an output bit that
no other unit reads keeps the register or gates that drive it. Release 1.0's
final database (run R5, unchanged in release 1.1) held 2,671 such cells, 511
of them flops, and the repair after global route warned of 196 of their nets
(RSZ-0104, a net with only one pin). Release 2.0 removes these groups at their
source. Each crossing carries only the bits that its receiver reads, and no
register or select is formed for a bit without a reader. The protocol and the
timing of every handshake are unchanged.

The groups are listed below with release 1.0's figures, which are the reason
for each change. Nets counts a group's nets with one pin, cells every cell of
its cone and flops the registers among them.

======================  ====  =====  =====  ==============================================
Group                   Nets  Cells  Flops  Release 2.0
======================  ====  =====  =====  ==============================================
access_dp_data          88    517    128    dp answers register and tap-store reads only,
                                            so the access to dp carries write and address
                                            (17 bits instead of 145).
dp_settings             50    553    105    dp receives point, ref_period, ref_latency,
                                            input_offset and hf_limit (78 bits instead of
                                            113), and dp_control exports input_offset,
                                            ref_period and ref_latency alone.
history                 39    78     39     At TAPS = 4 the interpolator reaches the
                                            oldest history cycle in channel 3 only. The
                                            input stage keeps that cycle for channels 4 - C
                                            to 3 and the resampler fills the others with
                                            zeros that are never read.
acc_pair                10    106    0      The accumulator reads the samples, the
                                            reference word and over_range (section 5.2).
                                            Point, first, last and reject are tied low at
                                            its pair port instead of read from the SRAMs.
announce_data           7     71     18     dp rereads its own point at every announcement
                                            (section 7.3), so the announcement has no data.
group_aborted           1     6      1      A pair group acknowledged as aborted is lost
                                            (section 7.2), so the group sender takes no
                                            aborted flag.
u_cholesky_solver/busy  1     4      1      Not part of this change. The flop and its port
                                            go with the solver's release 2.0 changes.
settings_cal_data       0     315    78     cal receives the enables, floors and shifts
                                            (35 bits instead of 113).
group_data              0     702    140    A group word has the width of a pair (93 bits
                                            at TAPS = 4), so the crossing is 373 bits
                                            instead of 513.
announce_aborted        0     7      1      An aborted announcement is not repeated
                                            (section 7.3), so the announce sender takes no
                                            aborted flag.
load_sets               152   304    0      load_sets and active_sets carry the 90 bits of
                                            a tap set instead of 128.
four responses          4     8      0      The settings, group and announce crossings
                                            have no response. Each receiver leaves its
                                            1-bit response open.
Total                   352   2,671  511
======================  ====  =====  =====  ==============================================

A group word is the wider of a pair and a tap set, and the history keeps its
oldest cycle for the channels that a tap left of the centre takes from the
previous cycle, so both follow TAPS. Trial synthesis S2 of the changed RTL
gives 112,852 cells against 115,539 for release 1.1's RTL.

11.2 Release 1.1 ECO
--------------------

Release 1.1 is release 1.0's final database with the cells below added by an
ECO (eco/eco.tcl). The RTL, the netlist's logic, the pins and the outline are
unchanged, no released cell moves, and only the nets of the new cells are
rerouted.

==========================  =====  ====================  ==============================================
Change                      Cells  Cell                  Reason
==========================  =====  ====================  ==============================================
ring output buffer          9      BUFx4f_ASAP7_75t_R    The ring client's drivers sit about 90 um from
                                                         the ring_out pins on the south edge. The
                                                         Liberty model lumps such a port wire into its
                                                         load table, and release 1.0's model was up to
                                                         9.8 ps early at FF. The buffer stands by its
                                                         pin, so the port wire is a few um long.
SRAM read clock driver      4      BUFx12f_ASAP7_75t_SL  The rclk pins of u_taps_p2_hi, u_taps_p2_lo,
                                                         u_taps_p3_hi and u_taps_p3_lo hung 35 to 40 um
                                                         from leaf drivers whose flops sit by the
                                                         driver, and read 55.6 to 69.4 ps at TT. A copy
                                                         of the leaf driver on the same upstream net,
                                                         placed by the pin, drives the pin alone.
==========================  =====  ====================  ==============================================

The ECO treats every SRAM clock pin above 50 ps at TT on release 1.0's wires,
which leaves 10 ps for the trunk's new load. The other signal ports were read
too. Their model errors stay within the model check's bounds, so none is
changed.

11.3 Release 2.0
----------------

Release 2.0 keeps the function, the ports, the sample path's pipeline and
latency, TAPS = 4, the REF_PERIOD range and the clocking of release 1.1,
and recovers area and power on a new layout. The changes were taken in the
order below, each measured by a trial synthesis before the next
(Bloemhof-IMC run records, release 2.0 synthesized cells after each step).
The steps stopped once the synthesized count met the specification's
106,000 cells.

===========================  ==================  =========  ============
Change                       Units               Cells      Solve cycles
===========================  ==================  =========  ============
release 1.1                                      115,523    1,778
unread logic removed         ring_client,        112,852    1,778
(section 11.1)               dp_control,
                             cal_control,
                             input_stage,
                             equalizer, solver
accumulator products shared  ls_accumulator,     104,280    2,034
(section 5.2)                cal_control
SRAM clock gates             sram_pair,          104,354    2,034
(section 9.4)                sram_taps
===========================  ==================  =========  ============

The solve of one phase takes 2,034 clk_cal cycles, within the budget of
3,000 and the limit of 4,000 (section 5.5). The solver keeps its
multiplier and shifters of release 1.1, because the goal was met without
them. The resampler keeps its four multiply lanes, since three lanes take
78 steps per group and would lose groups at REF_PERIOD settings from 73 to
96, and two would fail the default of 100.

Register banks that load rarely stay on free-running clocks. The SRAM clock
gates bring the workload power under the specification's 60 mW on their
own, so no further clock gate is added to the register trees, whose
balance the tree builder handles only coarsely.

The two fixes of release 1.1 are part of the flow. A BUFx4f_ASAP7_75t_R is
placed by each of the nine ring output pins during placement, and every
SRAM clock pin is held to 60 ps of slew at TT from the clock tree stage
on, now at the output of its gate.
