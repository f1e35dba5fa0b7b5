.. ===========================================================================
.. verification.rst : testbench runs and what each one checks
.. ===========================================================================

==================================
Bloemhof-IMC verification plan
==================================

1 Testbench
===========

The self-checking testbench ``bloemhof_imc_tb`` drives one instance of
``bloemhof_imc`` through its ports only. It is built from the Bloemhof-IMC
specification, the Bloemhof-IMC interface document and the vector files of
the Bloemhof-IMC reference model (section 2), and never looks inside the
design. Every run but capture reads its case from ``tests/cases/<case>/``
with ``$readmemh``, the latency and overrange runs read a second case after
it (section 2.6), and no run writes a file.

The bench is made of three modules.

==================  ==========================================================
Module              Content
==================  ==========================================================
bloemhof_imc_tb     clocks, resets, stimulus rows, settings, run sequences
ring_master         ring packets, one request outstanding, own time-out
sample_checker      output checks against tap-set generations, latency
==================  ==========================================================

1.1 Clocks and resets
---------------------

The clocks below are mutually asynchronous. clk_dp takes its period from
``+period_ns``, and every other clock is detuned by a few picoseconds and
started at its own phase, both drawn from the run name, so the domains slide
against each other during a run. scan_clk toggles in every run, except for
a stretch of the capture run in which it is held low (section 2.2). Every
run but capture holds test_mode and scan_en at 0.

==========  ===================  ===========================
Clock       Period               Detuning per run
==========  ===================  ===========================
clk_dp      ``+period_ns``       none
clk_cal     1.25 ns              up to 6 ps
clk_ring    20 ns                up to 80 ps
scan_clk    10 ns                up to 40 ps
==========  ===================  ===========================

Every reset is asserted and released at a random fraction of a nanosecond,
away from any fixed edge pattern. A run starts as the reference model,
section 2.3, prescribes: rst_ring_n and rst_cal_n are released, the initial
settings are written, and rst_dp_n follows. Row 0 is applied in the cycle
after out_valid first rises.

1.2 Ring master
---------------

The master sends 8-byte packets with hop count 0, changes bytes on the
falling edge of clk_ring and keeps one request outstanding. A response must
carry hop count 255 and the request's address, must not start before the
request has ended and must arrive within 1,000 ring cycles, or the run fails.
Every frame on ring_out must be exactly 8 cycles long. Frames cut by a ring
reset are dropped for four ring cycles after the reset.

Settings groups of a case are written at their rows. A write that leaves a
staged value unchanged is skipped, because a full group of fourteen writes
takes about 5,300 rows of ring time and a group must take effect within
2,000 rows.

1.3 Output checks
-----------------

Every cycle with out_valid high is compared bit-exactly, out_data and
out_ovr together, with the current tap-set generation or the next one
(reference model, section 2.6). A switch must fall inside its window, all
four phases must switch in the same cycle, and the generation at the end must
be the one in ``summary.hex``. Where a run changes the settings or the sets
itself, or the rows lie outside the model's columns, the bench computes the
expected value with its own copy of the equalizer arithmetic (specification,
section 3.2) from the sets it expects. Inside the model's rows that copy must
agree with ``expected.hex``.

The latency is measured afresh after every rise of out_valid: the first 16
valid cycles are matched against every latency from 2 to 40 cycles, and
exactly one must fit. It must be 9 cycles, and every later sample is checked
at that latency. out_valid must fall within 2 cycles of rst_dp_n falling,
must stay low until dp is in service, must never fall while dp is in service,
and the first valid sample must have been captured after dp left reset.

1.4 Out-of-band sums
--------------------

The floors and latency runs compute the sums H and E of a block from
``stimulus.hex`` as the specification, section 4.3, defines them, with the
ref_latency and input offsets in effect at each strobe. A run that sets
HF_LIMIT next to a block's ratio takes the ratio from these sums. A block
whose ratio is an exact integer or lies outside 1 to 254 fails the run,
because no limit then lies one step on either side of it.

2 Runs
======

The runs are selected with ``+test=<name>``, and each but capture reads the
case of the same name first. The table below gives what each run checks beyond the output
checks of section 1.3, and the part of the specification or the review
finding that it covers. Review findings are named as in the Bloemhof-IMC
design review.

.. list-table:: Runs
   :header-rows: 1
   :widths: 12 58 30

   * - Run
     - Checks
     - Covers
   * - workload
     - Three blocks and two generations. CAL_STATUS and SOLVE_CYCLES after
       every solve. Pairs of every block are read while it is solved and
       while the next one is captured, with block 1 in SRAM A after the cal
       reset and the blocks in turn after it. Tap store and TAP_VALID of all
       128 points at the end. The figures of section 3.
     - specification 3, 4.4 and 5; R3, R11
   * - reset_dp
     - Four dp resets inside block 1, one 3 cycles after a strobe and three
       around the pair-group transfer (9 + 16 TAPS - ref_latency cycles
       after it), one of them across a DP_STATUS read in flight. DP_STATUS
       is refused and BLOCKS_SOLVED served during the others. The access in
       the ring cycle after release is served or refused, then served.
       Outputs stay as the model and the latency is measured again after
       each reset. GROUPS_SENT and the DP_STATUS count follow the locked
       strobes. The aborted block is never solved, and a second clean pass
       is solved exactly as the model.
     - specification 6 and 7.2; R4, R6, S1, S3, S6
   * - reset_cal
     - Three cal resets inside block 1, two around the group transfer and
       one across a ring read in flight. BLOCKS_SOLVED is refused and
       DP_STATUS served during each. TAP_VALID, CAL_STATUS and BLOCKS_SOLVED
       are cleared and the outputs do not change. The interrupted block is
       never solved, and a clean second pass is solved as the model with
       only its own sets valid at the end.
     - specification 5.1, 6 and 7.2; R4, R5, R6, S1
   * - reset_ring
     - Ring resets after a strobe, while idle, across a read and across a
       COMMIT, each followed by the access in the ring cycle after release.
       Every setting and the commit count return to their defaults while dp
       and cal keep their copies, so outputs and the solve of the block stay
       as the model. A dp reset with the ring held in reset keeps out_valid
       low until the ring is released. Collection is then committed off and
       cal is reset while the ring is held again. After release cal must
       hold the committed defaults, so pair 0 of block A in every phase must
       carry the word and the first bit of the next block's first group.
     - specification 6 and 7.2; interface 4; R4
   * - ring
     - ID, settings, CAL_STATUS, counters and DP_STATUS before the first
       solve. Twelve undecoded addresses and five bad commands get the
       error status and write nothing. Commands 0xC1, 0xC2, 0x41, 0x42, 0x81
       and 0x82 to POINT get 0xC0 plus their low six bits and leave POINT
       unchanged. Requests with hop counts 1, 2, 7 and
       254 leave one cycle later with the count decreased, and two
       responses pass unchanged. PAIR_STORE is written and read back in both
       SRAMs, with words 0 to 2 held until word 3. A TAP_STORE set for the
       current point is used from the next block boundary. Pairs are read
       during the accumulation, and ring writes race the solver's write of
       one point, which must then hold either set whole. Every setting is
       written with all ones and with a pattern, committed, read back and
       restored, and a set for another point is stored but never used.
     - interface 3; specification 7.3 and 8
   * - floors
     - Quiet, all-over-range and strobe-locked tone blocks write nothing,
       with the floor bits of CAL_STATUS after each. Block 4, with channel 3
       at 0.2 of its gain, writes phases 0 to 2 only (CAL_STATUS 0x78,
       TAP_VALID 0x7 at point 0). The case's HF_LIMIT must lie one step above
       the ratio of block 4 as the bench computes it. The output stays at
       generation 0 until a dp reset at the end, which loads the sets of
       phases 0 to 2 and identity for phase 3.
     - specification 4.3, 4.5, 5.3 and 5.5; R1, R2, R12
   * - tone
     - Broadband blocks are written and the tone block writes nothing, so
       only generations 1 and 2 appear. SOLVE_CYCLES as in workload.
     - specification 5.4; R2, R12, S4
   * - latency
     - Blocks at ref_latency 95 and 2. HF_LIMIT lies one step above the
       ratio of block 1, which is written as the model, and one step below
       that of block 2, which is rejected (CAL_STATUS 0x0F) and leaves the
       sets of block 1 in the store. SOLVE_CYCLES as in workload. The
       period case follows, whose three blocks at REF_PERIOD 73 must each be
       solved and written although the strobe after them is missing or
       early, and after an abort inside a block (section 2.7). Last,
       REF_LATENCY is changed back and forth under lock at REF_PERIOD 196,
       with dp taking each new value at a spread of cycles around a strobe.
       Every locked strobe must still form its group, so GROUPS_SENT must
       equal the locked strobes after each pair of values and GROUPS_DROPPED
       must stay 0 (section 2.8). Then REF_PERIOD and REF_LATENCY are
       changed between strobes, and the groups, DP_STATUS and the first
       pairs of each restarted block must follow the lock rule
       (section 2.9).
     - specification 4.1, 4.2, 4.3, 4.4 and 6.3; R14, S5
   * - point
     - Point change in mid-block. The set solved for the old point never
       becomes active, and block 2 is written to point 1.
     - specification 4.5; R13, S3, S4
   * - outofband
     - The 600 to 900 MHz block is rejected and nothing is written.
     - specification 4.3; S2
   * - overrange
     - A high-gain set written to point 1 gives saturated outputs and
       out_ovr as the model. The overrange_span case follows, with adc_ovr
       of phase 0 set only in cycle s - 9 of every locked strobe, so word 2
       of six pairs in each phase must show over_range clear and the block
       must be written as the model (CAL_STATUS 0xF0).
     - specification 3.2 and 4.2; interface 2
   * - capture
     - Runs on the bench's own rows (section 2.1) with no case. A set written
       to one phase of point 5 sets only that phase's TAP_VALID bit. The
       move to point 5 makes it active, and a cal reset followed by a whole
       block of locked strobes leaves it active. Shift and capture follow
       (section 2.2), then a reset of every domain returns the block to
       functional mode and the output is checked again. At REF_PERIOD 255
       four strobes 255 cycles apart send exactly three groups, and five
       strobes 300 cycles apart send none and never show lock in
       DP_STATUS (section 2.4). One phase of each of the 128 points is
       then written, and TAP_VALID of that point must show that phase
       alone. Last, scan_en is raised with test_mode low, and reads and
       writes of both stores must find every SRAM enable blocked
       (section 2.5).
     - specification 4.1, 5.5, 6.1, 7.3 and 9; interface 3.2 and 3.3

2.1 Bench rows
--------------

Where a run needs rows beyond a case, the bench makes its own. Each phase
is a pseudo-random sample within +-1,600 LSB, new every cycle, so an
identity set never saturates the output. Strobes, when enabled, come every
100 cycles with an arbitrary reference word, or at the spacing that a check
sets. These rows are checked with the bench's own equalizer arithmetic.

2.2 Shift and capture
---------------------

The capture run switches test_mode and every mux of the clock controllers
only while clk_dp and scan_clk are both low, to avoid a glitch that the
bench would then count as an edge. scan_en rises first and test_mode follows.

In shift every root, the ring mux included, passes scan_clk alone
(specification, section 9.1). scan_clk is therefore held low as test_mode
rises, and for 16 ring cycles after a request with hop count 1 has entered
ring_in. clk_dp, clk_cal and clk_ring keep running and the input keeps
changing, but out_data, out_ovr, out_valid, ring_out_frame and ring_out_data
must not move once in that time. A root that lets its functional clock
through in shift forwards the packet or moves the output. scan_clk then
resumes on its own grid.

Six captures are made with the pulse counts and scan_en timing below. Each
starts with 12 scan_clk cycles of shift, during which out_data must move at
10 or more scan_clk edges and at no other time. After scan_en falls,
out_data must move at exactly test_dp_pulses clk_dp edges within 30 clk_dp
cycles, with scan_clk still toggling and the input changing every cycle.
These checks count the edges at which out_data moves and judge no value.

The following table gives the six captures.

=======  ==============  ===============  =============================
Capture  test_dp_pulses  test_cal_pulses  scan_en falls, clk_dp period
=======  ==============  ===============  =============================
1        0               2                0.05
2        1               0                0.30
3        2               1                0.55
4        2               2                0.80
5        1               1                0.15
6        0               0                0.70
=======  ==============  ===============  =============================

The clk_cal pulses have no effect that the ports show within a capture.
After the last capture the ring domain alone is reset, still in capture
mode. A read of BLOCKS_SOLVED then follows with clk_ring running and clk_cal stopped. It must
not be answered with a success status within 150 ring cycles, because a cal
register crossing needs clk_cal edges. A response with the error status, or
none, is accepted. Every domain is then reset, test_mode falls while the
resets are held, and the run continues in functional mode.

The scan enable of every scan flop in the stitched netlist is the scan_en
port, so a shift, and any functional clock edge while scan_en is 1, loads
the flops from their chains. The specification defines no register content
after that, and a domain's outputs are defined again only after its reset.
In the RTL and the synthesized netlist the registers keep taking their
functional inputs, which the bench must not rely on. The monitors therefore
judge no functional output from the moment the block leaves functional mode
until the domain that drives the output has been reset, as the following
table gives.

==============================  ================  ==============================
Outputs                         Ignored from      Judged again from
==============================  ================  ==============================
out_data, out_ovr, out_valid    scan_en or        the first clk_dp edge with
                                test_mode at 1    rst_dp_n asserted, test_mode
                                                  and scan_en at 0
ring_out_frame, ring_out_data   test_mode and     a ring reset taken outside
                                scan_en at 1      shift, and the four ring
                                                  cycles after it
                                                  (section 1.2)
==============================  ================  ==============================

From that point every check of section 1 applies in full. out_valid must be
low within 2 cycles, the latency is measured afresh once it rises, and every
later sample is compared with the identity sets that the cleared valid flags
give. Capture mode keeps clk_ring at the root of the ring domain
(specification, section 9.2), so a ring reset there makes the client defined
again before test_mode falls. A ring access sent while the
client is still undefined fails the run. The cal domain drives no port, and
its registers are read only after the reset of every domain.

2.3 Common checks
-----------------

In every case run the points that ``store.hex`` does not name are read
from TAP_VALID while the ring is otherwise idle and must read 0. The
workload run completes this scan of all 128 points at the end.

Every run prints ``FIGURE latency_cycles`` once it has seen corrected
samples, and ends with ``BENCH PASS`` only when no check has failed. A
watchdog ends a run that is still going after 300 us of simulated time
(800 us in the latency run).

2.4 Lock at the top period
--------------------------

The capture run sets REF_PERIOD to 255, its largest value, with
ref_latency 0. A strobe is locked only if the previous one came exactly
REF_PERIOD cycles earlier (specification, section 4.1). Of four strobes 255
cycles apart the first follows a long gap, so exactly three groups are
sent. Strobes 300 cycles apart are never locked, so GROUPS_SENT must not
move and DP_STATUS must not show lock while they arrive. GROUPS_SENT is
read only after REF_PERIOD + 200 cycles without a strobe, so no group is
in flight while dp samples the counter.

2.5 SRAM blocking
-----------------

SRAM enables are blocked while scan_en is 1 (specification, section 9.3),
whatever test_mode holds. With test_mode low the clocks stay functional, so
the ring can still reach both stores while scan_en is high, and a blocked
write is lost while a blocked read returns the word that the SRAM last put
out. The capture run makes this check last, with no strobe and the solver
idle, so no capture write or accumulator read touches a pair SRAM. The
output is not judged after scan_en first rises (section 2.2). The steps are
listed below.

=====  ==================================================================
Step   Action and expected result
=====  ==================================================================
1      Word 0 of pair 201 and then of pair 200 is written in each of the
       eight pair SRAMs, and pair 200 is read back, so each SRAM holds
       pair 200 at its output.
2      The identity set is written to every phase of point 0 and a test
       set to every phase of point 12. The last announcement makes dp
       reread point 0, which leaves the identity at every tap SRAM output.
3      Words 0 and 2 of each phase of point 12 are read, one SRAM at a
       time, with cal held in reset. dp waits for the read lock, scan_en
       rises 450 ns after the request starts and cal is released 50 ns
       later. Each read must return the identity word of point 0.
4      With scan_en high, word 0 of pair 201 must read as that of pair 200
       in every pair SRAM. A new word is then written to pair 201, and a
       test set to one phase of each of points 8 to 11.
5      With scan_en low again, pair 201 and the four sets must read as
       before step 4.
=====  ==================================================================

Step 3 needs the wait for the lock, because dp raises its read enable only
in the cycle that follows the lock. A read port that was enabled in the
cycles before would otherwise go unseen. The ring client abandons an access
after 64 ring cycles (1.28 us), and dp takes the lock about 0.5 us after the
request starts.

In the stitched netlist scan_en also selects the chain input of every scan
flop, so a functional clock edge with scan_en high scrambles the design.
The bench marks a netlist as stitched when scan_out is not all low at a
scan_clk edge in shift, which the RTL never shows, and then skips this
check with a note. On such a netlist the SRAM blocking is left unchecked by
the testbench.

2.6 Second case
---------------

The latency and overrange runs play a second case once their own has been
checked. dp and cal are reset together, so every valid flag clears and dp
returns to service on identity sets. The new case's initial settings are
written and committed before rst_dp_n is released, as at the start of a
run. Until its first row the output is checked with the bench's own
equalizer, and GROUPS_SENT and BLOCKS_SOLVED count from these resets.

2.7 Blocks at the shortest period
---------------------------------

At REF_PERIOD 13 TAPS + 21 (73 at TAPS = 4) and ref_latency 0, a group
leaves the block controller after the next strobe is due. A strobe that is
missing or early at that point must abort only the groups that follow. The
period case has three broadband blocks at this period, each begun by an
unlocked strobe. Block 1 is followed by no strobe for 30,000 cycles. Block 2
is followed by a strobe one cycle early and 24 locked strobes. A strobe 36
cycles after the last of them aborts their block while its 24th group is
still in the resampler, so the abort must wait for that group. Block 3
follows, and a block controller that loses the waiting abort ends it 24
groups early. The checks are listed below.

======================  ========================================================
Check                   Expected
======================  ========================================================
BLOCKS_SOLVED           counts the block within 25,600 ns of its last strobe,
                        polling included
CAL_STATUS              0xF0 after each block
pair 255                as the model in every phase, ``last`` set
TAP_STORE               the model's generation 1 after block 1, ``store.hex``
                        at the end
GROUPS_SENT             256 after block 1, 792 at the end
output                  generation 1 from the boundary of block 2, generation 2
                        from that of block 3
======================  ========================================================

A GROUPS_SENT reading must lie between the locked strobes captured 200
cycles before the request and those captured by the response. It is exact
when no strobe falls in that span, as after block 1 and at the end.

2.8 Latency changes under lock
------------------------------

After the period case the latency run drives the bench's own rows (section
2.1) with a strobe every 196 cycles, at REF_PERIOD 196 and otherwise default
settings. REF_LATENCY is committed to a new value and back while the strobes
stay locked. A group formed while dp takes the new value may use either
value (specification, section 6.3), but it must be formed.

The take of a commit is not visible at the ports, so it is measured once.
Two commits move INPUT_OFFSET[0] to 64 and back, and the first input cycle
whose output stays at the new offset gives the delay from the ring edge
before the COMMIT request (214 clk_dp cycles in the RTL). Both commits must
agree to within one cycle. Each change to the new value is then sent from the
ring edge that puts its take at an offset from a strobe, modulo the period,
that has not yet been used. The offsets run from 4 cycles before the earliest
to 4 cycles after the latest of three cycles, the strobe s and its snapshot
instants s - L + 9 for the old and the new L (specification, section 4.2).
They are 4 cycles apart within 12 cycles of the strobe and 12 cycles apart
elsewhere. The margins cover the cycle or two between the take and the
output switch. The change back is committed at once, without placement.

The following table gives the three pairs of values.

========  ========  ====================  ==================  ========
From      To        Take offsets, cycles  Changes placed      Changes
========  ========  ====================  ==================  ========
12        81        -76 to 4              9                   18
0         6         -4 to 13              5                   10
0         50        -45 to 13             9                   18
========  ========  ====================  ==================  ========

One more change, from 12 to 0, lies between the first and second pairs, so
the run makes 47 changes. The strobes of each pair start after a gap, so the
first of them is unlocked. They stop once the last take has passed, and
GROUPS_SENT is read after REF_PERIOD + 200 quiet cycles. It must then equal
the locked strobes of the period case and of the bench's rows together.
GROUPS_DROPPED must read 0 at the end. A run of strobes must not exceed
240, so no block completes and the active sets do not change under the
output check.

2.9 Setting changes between strobes
-----------------------------------

After the REF_LATENCY changes the latency run commits REF_PERIOD and
REF_LATENCY between strobes on the bench's rows, each commit placed at an
offset from a strobe with the delay of section 2.8. The bench judges every
strobe by the rule of the specification, section 4.1. A strobe is locked
when it follows the previous one by the REF_PERIOD that dp held at that
strobe, and out of lock when its REF_LATENCY, the value held at the
previous strobe, lies more than REF_PERIOD - (13 TAPS + 11) above that of
the locked strobe before it. The cases are listed in the table below.

=====================================  ==============  ======================
Change                                 Setting fixed   Take offsets, cycles
=====================================  ==============  ======================
REF_PERIOD 157 to 211, 211 to 157      REF_LATENCY 48  63, 67
REF_PERIOD 217 to 145, 145 to 217      REF_LATENCY 91  70, 70
REF_LATENCY 12 to 50                   REF_PERIOD 100  4 to 92, nine takes
REF_LATENCY 0 to 99                    REF_PERIOD 100  10, 40, 70, 92
REF_LATENCY 12 to 49 (largest rise     REF_PERIOD 100  4 to 92, five takes
kept in lock)
REF_LATENCY 0 to 99                    REF_PERIOD 161  4
=====================================  ==============  ======================

For a REF_PERIOD change the strobes move to the new spacing around the
take. Each rise of REF_LATENCY has its own train of strobes and falls back
to the old value under lock a few strobes later. After each case, with the
strobes stopped, GROUPS_SENT and GROUPS_DROPPED must add up to the locked
strobes, and GROUPS_DROPPED must not change. DP_STATUS must read lock 1 and
count the groups of the block that restarted. Pairs 0 and 1 of that block
are read from the capture SRAM and must match, bit for bit, the pairs that
the bench forms from its logged rows at each strobe's instant t = 4 (s - L)
with the weights of section 4.2, with ``first`` set in pair 0. The cycle in
which dp samples a DP_STATUS read is measured once from the lock bit (212
cycles after the ring edge before the request). At REF_PERIOD 161 the rise
from 0 to 99 places a DP_STATUS read between the strobe out of lock and the
next one, where it must read in service, lock 0 and count 0.

A COMMIT response arrives about 400 cycles after its ring edge, so at
REF_PERIOD 100 and in the REF_PERIOD changes no read can fall between the
strobe out of lock and the next one. There the restarted block's count and
pair 0 stand for the lock 0 reading. Takes within 3 cycles of a strobe, a
change of both settings in one commit and a REF_PERIOD take near a strobe
are not simulated. The pairs read carry no over_range, last or reject, and
only pairs 0 and 1 are read.

3 Figures
=========

The workload run prints the figures below.

=====================  =====================================================
Figure                 Measurement
=====================  =====================================================
samples_per_cycle      4 x valid cycles / cycles from the first valid output
                       to the end of the run
latency_cycles         capture edge of an input sample to the edge that
                       captures its output downstream
solve_cycles           largest SOLVE_CYCLES read after any solve, clk_cal
                       cycles of the longest phase
block_solve_ns         capture edge of block 1's last strobe to the end of
                       the first BLOCKS_SOLVED poll that shows the block
=====================  =====================================================

SOLVE_CYCLES is checked after every solve and must lie between 1 and 3,000.
A solve that writes all four phases takes the same time whatever the data
(2,034 cycles at TAPS = 4 in release 2.0, 1,778 in release 1.1). In the workload, tone and latency runs nothing
but the solver touches the tap store during a solve, so every later full
solve there must read exactly the value of the first. In the other runs ring
writes and point changes add lock traffic, and a reading within 16 cycles of
the first is accepted. Four times the value, in clk_cal periods, must also
fit in block_solve_ns of block 1.

block_solve_ns includes the polling delay of up to one ring access (about
400 ns), so it is an upper bound. The solve of block 1 is polled with
nothing else on the ring. Later blocks are read for their pairs while they
are solved and are left out of the figure.

4 Limits
========

The bench forces none of the exact collisions of specification, section 8.
Pair reads meet the capture writes and the accumulator reads at whatever
cycle the ring delivers them, and a ring write meets the solver's write of
the same point only if the solver writes while the ring writes are repeated.
The outcome checked is the one the specification fixes: correct pair data,
and either set whole in the tap store and in the active registers.

A read started in the ring cycle after rst_ring_n is released reaches the
client while its own reset synchronizer still holds it, so it may be lost.
The bench accepts a lost request there if the client stays silent and the
next access is served. After a dp or cal reset the same access must be
answered, either served or refused.

The group counts of GROUPS_SENT and DP_STATUS are checked to within two
groups of the locked strobes since dp entered service, because the first
strobe after service cannot lock and the last group may still be in flight.
The period case and the latency changes check GROUPS_SENT exactly
(sections 2.7 and 2.8). In the period case the strobes go on after block 2,
so the counts of blocks 2 and 3 and of the aborted block are seen only
together at the end.

The over_range span is checked at its early edge alone, with adc_ovr of
phase 0 in cycle s - 9, which must not count. The flags of cycles s - 8 and
s + 8, and that of phase 3 in cycle s - 9, whose sample the interpolation
still reads at TAPS = 4, are not checked.

A pair of a complete block is read only while that block still holds its
SRAM. Once the block after next is about to start, the read is skipped with
a note.

Some changes to the design are invisible at the ports or show only as a few
cycles of SOLVE_CYCLES, and no run is planned for them.

* An announcement sent without a write, in runs with lock traffic of
  their own. dp then rereads its own point under the read lock, which
  gives the sets it already holds, and the solve takes up to 8 clk_cal
  cycles longer, inside the tolerance of those runs.
* A change to the update of the phase-3 valid flag that shows neither in
  TAP_VALID nor in the sets that dp loads. Block 4 of floors writes phases
  0 to 2 alone, and after it TAP_VALID and the sets reloaded by a dp reset
  both match the writes.
* An SRAM enable that is wrong only for reads that nothing uses. A read
  port enabled in the cycles before a tap-store read is seen only through
  step 3 of section 2.5.

Mutants of the sign-off mutants check that no run can catch are listed in
section 4.1, each with the argument that it changes no output.

4.1 Mutants that survive
------------------------

Four mutants of the sign-off mutants check survive on the current RTL
(items 2 to 5), and item 1 survived every run of release 2.0 before the
block controller's abort was mended, which took its line out of the draw.
Each of them changes no output of the block, for the reasons given below,
and each argument was checked by sby on the current RTL. The table lists
them with the line of the current RTL.

=====  ===========================  ==============================================  =====================
Item   Place                        Change                                          Check
=====  ===========================  ==============================================  =====================
1      block_controller.sv, 93      bit 4 of the hold mux of ``word`` inverted      sby, k-induction
2      slice_accumulator.sv, 49     clear ignored by ``carry_out`` of g_sum[12]      sby, pdr
3      sequential_divider.sv, 46    start ignored by the update of ``quotient``     sby, pdr
4      solve_sequencer.sv, 72       Q of ``read_address[7]`` inverted                sby, k-induction
5      solve_sequencer.sv, 85       ``phase`` kept when IDLE sees start             sby, k-induction
=====  ===========================  ==============================================  =====================

The checks are kept in ``tests/proofs/`` and run with Yosys 0.69 and its
slang front end. Each adds its assertion to an unchanged copy of the RTL by
a bound checker module, and each has a control run that must fail. The
script ``run.sh`` runs every check in about 80 s and exits with an error
unless every proof passes and every control and reach run fails. The
checks are not part of the sign-off. The table gives the times of one run
on this machine.

================  ============================  ==========  ======  ====================
Check             Engine                        Result      Time    Control
================  ============================  ==========  ======  ====================
word_bit          smtbmc yices, depth 6         PASS        < 1 s   FAIL at step 5
slice_carry       abc pdr                       PASS        3 s     FAIL at step 2
divider_start     abc pdr                       PASS        49 s    FAIL (11 s)
read_address      smtbmc yices, depth 4         PASS        < 1 s   FAIL at step 3
phase_start       smtbmc yices, depth 4         PASS        < 1 s   FAIL at step 1
================  ============================  ==========  ======  ====================

4.1.1 Pair-group word bit
~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant stores ``~(accept ? group_word[4] : word[4])`` in ``word[4]`` in
every clk_dp cycle, so the bit toggles while no group is accepted. ``word``
is read only by the packed payload, and the group sender holds the payload
only in a cycle with ``send_group``, because a cycle with ``send_sets``
loads the active sets instead and the two never coincide. ``send_group``
needs ``stage[3]``, and the stage register moves one place per edge and is
cleared by reset, abort, overrun and a missed send. A group sent was
therefore accepted three edges earlier, with no accept since. The mutant
stored ``~g`` at the accept, where g is bit 4 of the accepted word, and
inverted it at each of the three edges after, so the payload sent holds g
as in the original.

The check runs on block_controller alone with every input free and a reset
in the first cycle. A shadow register follows the mutant's next-state
function from the stored bit, and ``if (send_group) assert (mutant_bit ==
word[4])`` holds by k-induction of depth 6. The control inverts the
comparison for sends after the reset and fails at step 5, after an accept
and a send.

4.1.2 Accumulator slice carry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant keeps loading ``next_carry`` into ``carry_out`` of slice
accumulator g_sum[12] (S[3][3]) at an edge with ``clear``, which is ``rst``
or ``acc_clear``, while ``part`` is still cleared. ``total`` is ``part``
alone, so the mutant can differ only after a clear edge with a nonzero
``next_carry``. Neither kind of clear meets one.

* ``rst`` comes from the cal reset synchronizer and stays high for two
  clk_cal edges or more. The first of them loads the take registers of the
  product rank with 0 and clears ``part``. At the second, the addend is 0,
  so ``next`` of each slice is at most the carry below it and
  ``next_carry`` is 0.
* ``acc_clear`` is one cycle of CLEAR. The sequencer leaves ACCUMULATE only
  on ``acc_ready``, which rises seven edges after ``acc_finish``, and
  ``acc_finish`` follows the last of the 512 reads of cal_control's own
  read counter. The last pair reaches the slices four edges after it is
  offered and the carries are 0 three edges later. The counter starts again only on
  ``acc_clear``, so at every CLEAR the addends and the carries are 0.

The check runs on cal_control and ls_accumulator connected as in
bloemhof_imc, so the sequencer and the read counter are those of the RTL.
Every other cal_control input is free and the Booth trees are replaced by
free values. ``rst`` is a free input at clock resolution with every run
covering two edges or more. A shadow of g_sum[12] with the mutant's carries
starts equal to the slice registers, and ``assert (part_mutant == part)``
holds by ``abc pdr``. With runs of ``rst`` allowed to last one edge, the
assertion fails at step 2. A reach run of the same model with ``assert
(!acc_clear)`` fails at step 522, so a block is collected and cleared in
the model. A CLEAR that follows a complete accumulation was not shown
reachable, because a pdr run for it was stopped unfinished after ten
minutes. The proof covers it if it is reachable.

4.1.3 Divider start
~~~~~~~~~~~~~~~~~~~

The mutant ignores ``start`` in the update of ``quotient``, so ``quotient``
shifts in a start cycle if ``running`` is high. With ``running`` low, or
with ``rst`` high, both versions hold ``quotient``. The solver raises
``divide_start`` for one cycle on leaving MAGNITUDE and stays in DIVIDE
until ``divider_done``, which rises at the edge at which ``running`` falls.
A start therefore never meets a running division, and the mutant's
next-state function equals the original one in every reachable state.
sequential_divider is unchanged since release 1.1.

The check runs with cholesky_solver as the top, every solver input free, a
reset in the first cycle and the solver multiplier replaced by free
outputs, so it holds for any multiplier timing. ``if (start && !rst) assert
(!running)`` holds by ``abc pdr``. The control asserts ``running`` instead
and fails, which shows that a divide is started in the model.

4.1.4 Solve-block read address
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 leaves the sequencer's ``read_address``, ``read_active``,
``acc_pair_valid`` and ``acc_finish`` outputs open in cal_control. The pair
reads take their address from cal_control's read counter, which reads each
pair twice. The mutated register is therefore read only inside the
sequencer, by its hold path, its increment and the end test of READ.

With Q the stored value, every reader sees v = Q xor 128, so the stored
value toggles bit 7 outside CLEAR and READ. CLEAR stores 0 and each READ
cycle stores v + 1, so the k-th READ cycle (k from 0) sees k xor 128 for
even k and k for odd k. The end test v = 255 holds first at k = 255, as in
the original, because an even k would need k = 127. READ lasts 256 cycles
in both versions, so the state, ``phase`` and every other register follow
the same sequence and no output changes.

The check runs on solve_sequencer alone with every input free and a reset
in the first cycle. A shadow register follows the mutant's next-state
function, and in READ the end test of the shadow equals that of the RTL,
with the stored values related as above. Both assertions hold by
k-induction of depth 4. With the end-test comparison inverted, the check
fails at step 3, the first READ cycle.

4.1.5 Solve phase at start
~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant ignores ``start`` in the update of ``phase`` only, so IDLE no
longer clears ``phase`` when a solve starts. ``phase`` is 0 after reset and
steps once at each phase end, and the sequencer returns to IDLE only at
the end of phase 3, when ``phase`` wraps to 0. IDLE therefore always holds
``phase`` at 0, the clear at start writes the value already held, and no
register or output changes.

The check runs on solve_sequencer alone with every input free and a reset
in the first cycle. A shadow register follows the mutant's next-state
function for ``phase``. ``phase`` is 0 in IDLE and equals the shadow, and
both assertions hold by k-induction of depth 4. The control asserts that
``phase`` is not 0 when IDLE sees start and fails at step 1, which shows
that a start in IDLE is reached.

5 Four-state reset simulation
=============================

The testbench ``reset_tb`` in ``tests/fourstate/`` shows that no control
output of ``bloemhof_imc`` is unknown after a reset. Icarus Verilog 13
(``iverilog -g2012``) starts every register and every SRAM word unknown, so
only the resets can make the outputs known. The design is built from the
files listed in ``design.json``, the two SRAM models in ``models/`` and
behavioural models of the four kit cells that the RTL instantiates
(``AO22x1_ASAP7_75t_SL``, ``AO32x1_ASAP7_75t_SL``, ``INVx1_ASAP7_75t_SL``
and ``DLLx1_ASAP7_75t_SL``). Those models in ``asap7_cells.v`` follow the
function and statetable entries of the SLVT SS Liberty files. The bench
drives the ports only.

5.1 Stimulus
------------

The clocks run at their own periods and start at odd phases, so no two of
them share an edge.

==========  ========  ===========
Clock       Period    First edge
==========  ========  ===========
clk_dp      1.0 ns    0.137 ns
clk_cal     1.25 ns   0.411 ns
clk_ring    20 ns     3.73 ns
scan_clk    10 ns     1.91 ns
==========  ========  ===========

test_mode, scan_en, both pulse counts and scan_in are held at 0 and
ring_in_frame is low outside packets. adc_data, adc_ovr and ref_data hold
constant values and ref_strobe stays low. A changing sample input would
spend most of the run time in the equalizer multipliers (about 100 s per
microsecond of simulated time, against under 2 s).

The run follows the steps below. Reset edges fall at fractions of a
nanosecond away from the clock edges.

=====  =====================================================================
Step   Action
=====  =====================================================================
1      all three resets asserted from time 0 for 200 ns
2      rst_ring_n released, then rst_cal_n 50 ns later and rst_dp_n 50 ns
       after that
3      rst_dp_n alone asserted for 150 ns during ring traffic
4      rst_cal_n alone, the same way
5      rst_ring_n alone, the same way, cutting a packet on the ring
=====  =====================================================================

The ring traffic of steps 3 to 5 is a write of COMMIT followed by reads of
ID, DP_STATUS and CAL_STATUS, as packets of the Bloemhof-IMC interface
document, section 3.1, with hop count 0. The reset is asserted 230 ns after
the traffic starts for dp and cal and 130 ns after it for the ring.

5.2 Checks
----------

The settle time of 100 ns covers the two stages of the reset synchronizer
and the output register in clk_ring (three ring cycles, 60 ns) with margin.
The nine ranks of the sample pipeline need only 11 ns of it. The checks
below are made after every release in steps 2 to 5.

=================  ==========================================================
Check              Pass condition
=================  ==========================================================
outputs            out_valid, out_ovr, ring_out_frame, ring_out_data and
                   scan_out are 0 or 1 at the settle time, and out_data too
                   when out_valid is high
DP_STATUS          a read of 0x0200 is answered with every response byte
                   known and is served (status 0x81) within 40 tries
CAL_STATUS         the same for a read of 0x0100
monitor            the same outputs are known at every falling edge of their
                   clock from the first settle time to the end of the run
=================  ==========================================================

A read refused with the error status while the domain returns to service is
repeated after 10 ring cycles. It must still carry known bytes. A read must be
answered within 150 ring cycles.

5.3 Running
-----------

The check is started from the repository root.

.. code-block:: sh

   python3 tests/fourstate/run.py

The script exits non-zero unless every check passes. A missing tool or file,
an Icarus release other than 13, a compiler line other than the known
sensitivity note, a simulator line it cannot parse, a non-zero exit or a
run longer than 120 s per tool are failures. The note is printed for the 107
``always_*`` processes in which Icarus makes a constant select sensitive to
the whole vector. It costs run time and changes no value. Build products go
to ``build/fourstate/run``.

The bad input ``tests/fourstate/bad_reset.patch`` removes the reset of the
solve sequencer state. It is applied to a copy of the RTL only.

.. code-block:: sh

   mkdir -p build/fourstate/bad
   cp -r rtl build/fourstate/bad/
   patch -p1 -d build/fourstate/bad < tests/fourstate/bad_reset.patch
   python3 tests/fourstate/run.py --rtl build/fourstate/bad/rtl \
       --build build/fourstate/bad_run

5.4 Results
-----------

The table below gives both runs. Times are wall-clock times of the script,
compile included, for 12.98 us of simulated time.

==============  ========  =====================================  ======
RTL             Result    Checks missed                          Time
==============  ========  =====================================  ======
rtl/            pass      none                                   10 s
bad input       fail      four CAL_STATUS reads and the monitor  12 s
==============  ========  =====================================  ======

With the bad input the solve sequencer state stays unknown through every
reset, so the solver busy bit of CAL_STATUS (bit 8) is unknown. Every
CAL_STATUS response then carries an unknown byte 6 (``ff81010000000X00``)
and the monitor sees ring_out_data unknown in that byte. No output of the
real RTL was unknown at any sample.

5.5 Limits
----------

No reference strobes are applied, so strobe lock, pair capture, the group
crossing, collection and the solve never run. Their registers are checked
only where they reach DP_STATUS and CAL_STATUS. Test mode, shift and capture
are not covered, and out_data is checked only while out_valid is high.

6 Scan shift simulation
=======================

The testbench ``shift_tb`` in ``tests/scan/`` shifts all 16 scan chains of
the stitched netlist at once and reads them back at scan_out. The netlist is
written from a placed database by ``tests/scan/write_netlist.tcl`` without
taps, fillers and decaps, and is simulated in Icarus Verilog 13 with the two
SRAM models in ``models/`` and the RVT cell models of the ASAP7 kit. The
script copies the cell models it needs into its build folder at every run,
renamed for the L and SL flavours, with their timing blocks removed.

Every flop output in these copies switches 0.1 ns after its clock edge, while
all other cells have no delay. The clock then reaches every flop of a
clock tree at the same time, and no flop can take the new value of its
neighbour in the edge that shifts it.

6.1 Stimulus
------------

The ports are held in shift mode for the whole run, as the following table
gives. Only the root gates of the controllers can then move a register
(Bloemhof-IMC specification, section 9.1).

================================  ===============
Port                              Value
================================  ===============
test_mode, scan_en                1
rst_dp_n, rst_cal_n, rst_ring_n   1
test_dp_pulses, test_cal_pulses   0
clk_dp, clk_cal, clk_ring         0
scan_clk                          10 ns period
every other input                 0
================================  ===============

In every scan_clk cycle scan_out is read 2.5 ns after the falling edge, and
the next scan_in word is then driven for the rising edge that follows. The
stream at each scan_in has the parts below, where L is the longest length
in the chain report.

=========  ========  ====================================================
Part       Cycles    Content
=========  ========  ====================================================
fill       L + 64    0
marker     1         1
gap        15        0
pattern    128       0011 repeated
signature  31        a 31-bit maximal-length sequence, rotated by 2k bits
                     for chain k
flush      L + 64    0
=========  ========  ====================================================

The signature is different for every chain, so a chain that reaches the
wrong scan_out or crosses another chain cannot pass the flush check.

6.2 Checks
----------

A scan flop stores SI and drives the next SI from QN, so every stage
inverts. A chain of n stages returns the input of n cycles earlier,
inverted when n is odd. The script reads the chain report
``build/flow/reports/scan_chains.json`` of the stitch stage and checks each
chain as the following table gives.

=========  ================================================================
Check      Pass condition
=========  ================================================================
report     16 chains with indices 0 to 15, domain clk_dp, clk_cal or
           clk_ring, ports scan_in[k] and scan_out[k]
trace      the walk from scan_out[k] through buffers and from QN to SI
           reaches scan_in[k], with the report's length, first and last
           flop
domain     every flop of the chain is clocked from the report's domain,
           taken as the functional clock port in the fan-in of its clock
           pin
length     the marker reaches scan_out exactly the report's length of
           cycles after it enters scan_in
polarity   the level at scan_out before the marker is 1 exactly when the
           number of stages and inverters is odd
flush      from the cycle equal to the length to the end, every bit equals
           the input that many cycles earlier, inverted as above, and none
           is unknown
coverage   every scan flop of the netlist lies on exactly one chain
=========  ================================================================

The marker is found as the first change at scan_out after the fill, so the
measured length does not rest on the polarity.

6.3 Running
-----------

The check is started from the repository root. It writes the netlist of the
database, prints one line per chain and writes ``result.json`` to its
output folder. Instance names in the chain report may carry the backslash
that odb puts before brackets, and it is ignored when they are compared.

.. code-block:: sh

   python3 tests/scan/run.py --db build/flow/6_stitch.odb

The options are listed in the following table.

================  ==========================================  ===============================================
Option            Meaning                                     Default
================  ==========================================  ===============================================
``--db``          stitched database                           ``build/flow/6_stitch.odb``
``--netlist``     Verilog netlist in place of a database
``--chains``      chain report                                ``build/flow/reports/scan_chains.json``
``--case``        openroad script applied before writing
``--out``         netlist, models, stimulus, logs and result  ``build/scansim``
``--result``      result file in place of the one in --out    ``<out>/result.json``
``--timeout``     limit per tool                              900 s
================  ==========================================  ===============================================

The script exits non-zero unless every chain passes. A missing tool, file
or database, a chain report that is not valid JSON, an Icarus release other
than 13, an openroad line of an unknown form, any compiler line, a
simulator line it cannot parse, a non-zero exit or a tool past its time-out
are failures.

The bad input ``tests/cases/scan_broken.tcl`` moves the SI pin of the flop
500 stages before scan_out[5] to a new tie-low cell. It is applied to the
database in memory before the netlist is written.

.. code-block:: sh

   python3 tests/scan/run.py --case tests/cases/scan_broken.tcl \
       --out build/scansim/broken

A second bad input, ``tests/cases/scan_crossed.tcl``, exchanges the SI nets
of the flops 300 stages before scan_out[7] and scan_out[9]. With chains of
equal length only the signature shows that fault in the simulation.

6.4 Results
-----------

The table below gives the runs on the stitched database, on the database
after clock tree synthesis and on the bad inputs. Times are wall-clock
times of the script, netlist and compile included, for 2,657 scan_clk
cycles (26.6 us of simulated time). The simulation itself takes 170 to
270 s of each run.

=========================================  ======  ===========================================  ======
Netlist                                    Result  Chains missed                                Time
=========================================  ======  ===========================================  ======
``6_stitch.odb``                           pass    none                                         289 s
``7_cts.odb``                              pass    none                                         302 s
``10_final.odb``, routed                   pass    none                                         276 s
``10_final.odb``, run R1                   pass    none                                         254 s
``6_stitch.odb``, ``scan_broken.tcl``      fail    chain 5, 677 scan flops on no chain          282 s
``6_stitch.odb``, ``scan_crossed.tcl``     fail    chains 7 and 9, each ending at the other's   262 s
                                                   scan_in, 16 signature bits wrong
``5_place.odb``, before stitching          fail    all 16, every SI tied low                    202 s
=========================================  ======  ===========================================  ======

On every passing netlist each chain is clocked from its own domain alone,
its simulated length equals the report, and all 18,530 scan flops lie on
exactly one chain. The following table gives the lengths.

=========  ========  ======  ========================
Chains     Domain    Count   Length
=========  ========  ======  ========================
0 to 5     clk_cal   6       1,176 and 5 x 1,177
6 to 14    clk_dp    9       4 x 1,151 and 5 x 1,152
15         clk_ring  1       1,105
=========  ========  ======  ========================

No bit at scan_out was unknown after the fill on either netlist. With
``scan_broken.tcl`` chain 5 ends on the tie, its last 500 stages give a
constant level and the marker never arrives, so the check reports the tie
and the 677 flops cut off from scan_out.

6.5 Limits
----------

Apart from the 0.1 ns of the flop outputs the simulation has no delays, so
it shows the connection and the order of the chains but no shift timing,
which is left to the shift mode constraints. Capture is not simulated.

The functional clocks stay low, so the flops of the controllers' pulse
generators stay unknown. They are on no chain, and in shift the root gate
closes its functional term whatever the enable latch holds. The trace accepts only buffers and inverters
between two flops of a chain, so a chain through any other cell fails it
even if it shifts correctly.

7 Clock controller simulation
=============================

The check in ``tests/controller/`` simulates the root gates of both clock
controllers and the ring clock mux at the block's input ports, with SDF
delays, and shows that a capture gives exactly the programmed number of
full-width clock pulses and passes no scan_clk edge. It covers the scan_en
timing of design review finding R7 and the enable latch of finding T1. The
ring clock mux is a plain mux on test_mode and scan_en, so the check also
shows that its output moves only with the edges of clk_ring and scan_clk
that the test procedure gives, across every scan_en edge.

7.1 Netlist and delays
----------------------

The source is an RTL folder, the synthesized netlist of the block or a
database. From an RTL folder (``rtl/`` by default) ``synth.tcl`` maps the
two controllers and the ring mux alone in Yosys, under the wrapper
``controller_roots.sv``, which keeps the block's instance names and mapping
steps. The check then needs no flow stage. Each root output carries the
input pin of one tree root buffer (BUFx12f) as its load, and the ports have
the driving cells of the block's constraints.

``extract.tcl`` loads the netlist or database in OpenROAD at one corner,
reads the capture constraints for the block and keeps the root gate of each
controller and the ring mux, together with every cell in its input cone
back to the ports. The cut netlist has 47 cells, from the RTL and from the
block's synthesized netlist alike. Kept cells get plain names, because the Icarus
SDF reader splits an escaped name at its dots. The SDF is written by OpenSTA,
with parasitics estimated from placement for a database and without
parasitics for a netlist.

Before the clock trees are built, the clock roots and scan_en each drive
thousands of pins through one cell, and their arcs in the full design take
6 to 34 ns. The SDF is then written after the cut, with the kept cells as the
only loads. With the trees built (``--tree``) it is written before the cut,
and the cut also keeps the tree path from each domain root to the first
register behind it.

The cell models are the kit's RVT Verilog models, renamed to the LVT and SLVT
cells that the netlist uses and written to the build folder at run time. The
models and the testbench run in picoseconds, because the Icarus SDF reader
takes every value in the time unit of the cell's module. The table below gives
how the SDF is used.

======================  ======================================================
Item                    Treatment
======================  ======================================================
corner SS               late values of the SS analysis
corner FF               early values of the FF analysis
IOPATH, INTERCONNECT    annotated (``-gspecify -ginterconnect``)
COND entries            dropped, the unconditional arc is annotated
timing checks           dropped, Icarus does not support them
wires into top outputs  dropped, Icarus has no module path for them
negative delays         set to 0 (one inverter fall arc at FF)
======================  ======================================================

7.2 Stimulus
------------

The testbench ``controller_tb`` drives the ports of the cut netlist. The clocks
are listed below. Every scan_clk edge lies at least 250 ps from every clk_dp
and clk_cal edge, so each edge at a controller output can be traced to the
input edge that caused it.

==========  ========  ===========
Clock       Period    First edge
==========  ========  ===========
clk_dp      1.0 ns    0.137 ns
clk_cal     1.25 ns   0.411 ns
clk_ring    20 ns     3.73 ns
scan_clk    10 ns     6.387 ns
==========  ========  ===========

The resets are released at 5.2 ns and the block runs in functional mode until
test_mode rises at 22.687 ns, with every clock low. Then 64 captures follow.
Each one has 12 scan_clk cycles of shift and a capture window of 40 ns, from
the fall of scan_en to its rise, both in the low phase of scan_clk. scan_en
falls 1.7 + 4k / 17 ns after a scan_clk falling edge, for k = 0 to 15 in each
group of 16 captures. This places the fall at 16 different phases of clk_dp
and of clk_cal in every group. The pulse counts of the four groups are given
below. The last group holds the ring patterns, in which both counts are 0.

========  ==============  ===============
Captures  test_dp_pulses  test_cal_pulses
========  ==============  ===============
0 to 15   1               2
16 to 31  2               0
32 to 47  0               1
48 to 63  0               0
========  ==============  ===============

clk_ring is driven as the test procedure gives it (Bloemhof-IMC integration
notes, section 6). It runs in functional mode only, and its last edge there
falls at 13.73 ns. It is then held low through shift, through every scan_en
edge and through every clk_dp or clk_cal pattern. In each ring pattern it
gives one pulse of 10 ns, which rises 2.5 ns after the first scan_clk rise of
the capture window. The pulse therefore starts 3.7 to 7.2 ns after scan_en
falls and ends 23 ns before scan_en rises. The module ``ring_clock.sv`` drives
clk_ring, so a bad input can replace the stimulus without a change to the
testbench.

7.3 Checks
----------

The testbench prints every edge at the inputs and at the probes, and
``run.py`` makes the checks below for each controller output (and, with
``--tree``, for the clock pin of the register behind it) at each corner. T is
the period of the controller's own clock.

==========  ==================================================================
Check       Pass condition
==========  ==================================================================
known       no unknown level at the probe after the reset release
func        one output rise for every clock rise in functional mode
shift       the output follows scan_clk in every shift
count       from the last shift edge until scan_en rises, the shift pulse and
            then exactly the programmed number of pulses, none for 0
width       every high phase of a capture pulse between 0.45 T and 0.55 T,
            every low phase at least 0.45 T, two pulses one period apart
scan_clk    no output edge within 40 ps of the shift delay after any
            scan_clk edge in the capture window
resume      the first output rise after scan_en rises follows a scan_clk rise
phases      the scan_en falls cover all eight eighths of T for each count
==========  ==================================================================

The ring clock root is checked from the reset release to the end of the run,
so every scan_en edge, rising and falling, lies inside the checked time. A
root edge is given by the procedure when it follows a clk_ring edge in
functional mode or in the pulse of a ring pattern, or a scan_clk edge while
scan_en is high, within 40 ps of the median delay of that clock and edge
direction. Each given edge must be matched by one root edge of the same
direction. The checks on clk_ring and on the ring root are listed below.

==========  =========  =======================================================
Probe       Check      Pass condition
==========  =========  =======================================================
clk_ring    held       clk_ring and scan_clk low at every scan_en edge, no
                       clk_ring edge in test mode except one pulse in each
                       ring pattern, at least 1 ns from both scan_en edges
ring root   known      no unknown level after the reset release
ring root   shift      every scan_clk edge in shift reaches the root
ring root   ring       every given clk_ring edge reaches the root
ring root   edges      no root edge other than the given ones
==========  =========  =======================================================

7.4 Running
-----------

The check is started from the repository root. It exits non-zero unless every
check passes at every corner. A missing tool or file, an Icarus release other
than 13, a failed synthesis or extraction, a bad-input edit that is not made,
a compiler line other than the timing-check notes, an SDF message, a
simulator line it cannot parse, a non-zero exit or a run longer than 600 s
per tool are failures. Build products go to ``build/pulsesim/run``.

.. code-block:: sh

   python3 tests/controller/run.py
   python3 tests/controller/run.py --source build/flow/1_synth.v
   python3 tests/controller/run.py --source build/flow/10_final.odb --tree

A bad input is a folder with ``netlist_edits.json``, ``ring_clock.sv`` or
both, given with ``--case``. The edits name instances as the database does
and are made in OpenROAD before any delay is written, so a changed cell or
wire has its own delays. An edit moves a pin to a named net or to the net of
another pin, or swaps a cell for one with the same pins. A ``ring_clock.sv``
in the folder is compiled in place of the testbench's own. The bad inputs are
listed below.

============================  =================================================
Input                         Change
============================  =================================================
``controller_bad/``           enable latch of both controllers replaced by a
                              rising-edge flop (DFFHQx4)
``controller_unlatched/``     root gate enable of both controllers taken from
                              the latch input, so from the pulse generator flop
``controller_scan_en/``       latch input of both controllers on the inverse of
                              raw scan_en (the A3 net), the design that finding
                              R7 rejects
``controller_ring_free/``     clk_ring running free at 20 ns through shift and
                              every capture, as before the ring patterns
============================  =================================================

.. code-block:: sh

   python3 tests/controller/run.py --case tests/cases/controller_bad \
       --build build/pulsesim/bad

7.5 Results
-----------

The table below gives the runs at SS and FF on the RTL and on the block's
synthesized netlist (``build/flow/1_synth.v``). Times are wall-clock times of
the script.

=============  ============================  ======  ===================================  ======
Source         Input                         Result  Checks missed                        Time
=============  ============================  ======  ===================================  ======
``rtl/``       good                          pass    none (42 checks)                     16 s
``rtl/``       ``controller_bad/``           fail    count and width of both controllers  14 s
``rtl/``       ``controller_unlatched/``     fail    count and width of both controllers  13 s
``rtl/``       ``controller_scan_en/``       fail    count of both controllers            14 s
``rtl/``       ``controller_ring_free/``     fail    clk_ring held, ring root edges       15 s
``1_synth.v``  good                          pass    none (42 checks)                     28 s
``1_synth.v``  ``controller_ring_free/``     fail    clk_ring held, ring root edges       28 s
=============  ============================  ======  ===================================  ======

On the RTL both controllers give exactly 1 or 2 pulses, or none, in all 64
captures at both corners, with scan_en falling in all eight phase bins. The
narrowest phase of any capture pulse is 0.500 T at SS and at FF, and no
scan_clk edge reaches either output in a capture window. The delay from the
clock port to the controller output in functional mode is 46 ps at SS and
24 ps at FF, driver and root gate included.

All 1,572 edges of the ring root from the reset release on are given by the
procedure's clocks, on both sources and at both corners. The delays to the
ring root are listed below (rise/fall).

=============  ======  ================  ================
Source         Corner  From clk_ring     From scan_clk
=============  ======  ================  ================
``rtl/``       SS      27/32 ps          33/35 ps
``rtl/``       FF      16/18 ps          19/20 ps
``1_synth.v``  SS      15/21 ps          18/22 ps
``1_synth.v``  FF      9/12 ps           11/12 ps
=============  ======  ================  ================

With the flop in place of the latch the enable changes just after the clock
rises at the root gate. The first capture pulse of clk_dp is then 0.442 T
wide at SS and a runt of 0.061 T follows the last, so every capture with
pulses programmed has one pulse too many. Without the latch the figures are 0.423 T and 0.075 T. With
raw scan_en at the latch the gate stays open for the whole window and clk_dp
gives 39 or 40 pulses where 1 is programmed.

With clk_ring running free at 20 ns, clk_ring is high at 101 of the 129
scan_en edges. The ring root then moves with the mux select alone, with no
clock edge behind it: it falls 76 ps after every one of the 65 scan_en rises
and rises 78 ps after 36 of the 64 falls (SS). Another 175 root edges follow
clk_ring inside capture windows and one follows it before the first shift,
277 edges in all at each corner and on both sources. The first lines at SS
on the RTL are given below. The earlier ring check, which started 5 ns after
each scan_en fall and accepted every edge that followed clk_ring, passed on
this stimulus.

.. code-block:: text

   SS  ring_out  edges     FAIL  277 of 1870 root edges not given by the procedure's clocks
       root rises at 23757 ps, before the first shift, after clk_ring at 23730 ps
       root falls at 32076 ps, 76 ps after scan_en rises (first shift), after no clock edge
       root rises at 151778 ps, 78 ps after scan_en falls (capture 0), after no clock edge
       root falls at 153762 ps, 2062 ps after scan_en falls (capture 0), after clk_ring at 153730 ps

The earlier runs on the placed and routed databases of runs B1 and R1 were
made on the previous controller (an ICG and two AO22 mux levels). All 66
checks passed on the routed databases at SS and FF. On a database with clock
trees but without the scan_en buffer tree, which the global-route stage now
builds, every capture failed, because scan_en reached the controllers 50 to
72 ns late at SS against a capture window of 40 ns. On run R13's final
database, with the root gates and the scan_en tree of the global-route
stage, ``--tree`` passes all 74 checks at SS and FF, and all 1,572 edges of
the ring root come from clk_ring or scan_clk.

7.6 Limits
----------

Icarus has no timing checks, so a scan_en edge close to a synchronizer clock
edge is resolved one way or the other and never goes metastable. The
synchronizer's two stages cover that case in silicon. Module path delays are
inertial, so a glitch shorter than a cell delay is filtered by the cell that
sees it and never reaches the probe. Delays are single values at each corner
and do not follow the input slew of the moment. The RTL source and the placed
database have no clock tree, so their delays end at the controller output,
and the RTL source has no wires. Only one register clock pin per domain is
simulated behind the tree.

The ring registers are not simulated, so nothing shows what a ring pattern
captures. The ring root is checked only against the one clk_ring pulse that
the testbench gives in a ring pattern, placed 3.7 ns or more from both
scan_en edges. A pulse nearer to a scan_en edge, and a scan_en edge with
scan_clk high, are not simulated.

8 Resampler sweep
=================

The testbench of section 1 reaches a change of ref_latency or ref_period
only at the few instants that its runs give. The resampler is therefore also
simulated alone (``tests/resampler/latency_change_tb.sv``, Verilator), with
every change between two values of the sets below, taken in every cycle of
a span of strobes.

8.1 Stimulus
------------

Each case resets the resampler, sets the first ``ref_period`` and
``ref_latency``, and gives seven strobes. The first three come the first
period apart and the others the second period apart. Both settings move to
their second values in one cycle. Every history entry holds the number of
the cycle in which it was sampled, so phase 0's centre sample of a group
names its instant. Inputs change at the falling clock edge, and outputs are
read there. The cases are taken from the values below, in every combination
that the specification allows (ref_latency at most ``ref_period`` + 8).

==================  ==============================  ===================================
Setting             ref_latency changes             ref_period changes
==================  ==============================  ===================================
ref_period          73, 100, 196 (both values)      from one of 73, 100, 157, 211 to
                                                    another
ref_latency         from one of 0, 5, 6, 8, 9, 10,  0, 9, 12, 48, 81 (both values)
                    12, 20, 50, 81, 90, 99 to
                    another
change cycle        every cycle of the period       every cycle from the second strobe
                    after the third strobe          to the fifth
cases               45,642                          24,405
==================  ==============================  ===================================

8.2 Checks
----------

The sweep predicts each strobe from the settings held at the strobe before
it (specification, sections 4.1 and 4.2). A strobe is locked when its
spacing equals the held ``ref_period``, and its group must sample the
instant of the held ``ref_latency``, with the constant offset that the first
group of the sweep shows. Every locked strobe must give exactly one group,
and no other strobe may give one. The one exception is a strobe whose held
latency exceeds that of the previous group by more than ``ref_period`` -
(13 TAPS + 11) cycles. It must give no group and must raise ``lock_lost`` in
the cycle after it, and a case with such a rise must have exactly one such
strobe. A strobe that gives its group must not raise ``lock_lost``.

8.3 Running
-----------

``python3 tests/resampler/run.py`` builds and runs the sweep in about two
minutes and prints ``SWEEP PASS`` with the number of cases. ``--patch`` runs
it on a patched copy of the resampler. ``make signoff`` and ``make ci`` run
it. Its three bad inputs in ``tests/cases/`` each undo one rule, as the
table below lists.

===============================  ============================================
Bad input                        Change to the resampler
===============================  ============================================
resampler_latency_bad.patch      snapshot settings follow the settings in
                                 every cycle
resampler_period_bad.patch       lock judged by the live ``ref_period``
resampler_collision_bad.patch    early snapshot taken over a held group
===============================  ============================================

8.4 Results
-----------

All 70,047 cases pass on the current resampler. Release 2.2's resampler
fails 21,515 of them. In the 4,979 cases of a rise beyond the bound above, a
locked strobe has no group and no strobe leaves lock. In 16,536 cases of a
ref_period change, a strobe that the held period puts out of lock forms a
group, or a locked strobe has none. The bad inputs fail as the table below
shows.

===============================  ============
Bad input                        Cases failed
===============================  ============
resampler_latency_bad.patch      60,345
resampler_period_bad.patch       17,031
resampler_collision_bad.patch    4,979
===============================  ============

8.5 Limits
----------

The sweep runs at TAPS = 4 only. The history carries no over-range flags,
and the strobe word and the history are not checked beyond the instant.
Settings change once per case, so two changes between the same two strobes
are not simulated.
