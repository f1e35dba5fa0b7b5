.. ===========================================================================
.. runs.rst : table of flow runs and their figures
.. ===========================================================================

==================
Bloemhof-IMC runs
==================

Each row is one run of the flow. Timing of placed runs is from OpenROAD after
placement repair, with ideal clocks and placement parasitics, at SS for setup
(worst of clk_dp and clk_cal) and FF for hold. A dash marks a figure that the
run did not produce. Cells are mapped cells after synthesis and all
instances after placement.

=====  =======  ===========  ========  ========  ========  ========  ========  =====  ==========
Run    Commit   Stage        Cells     WNS (ps)  TNS (ps)  Hold      Overflow  DRC    Area (um2)
=====  =======  ===========  ========  ========  ========  ========  ========  =====  ==========
S1-4   42d6353  synthesis    115,995   -         -         -         -         -      28,881
S1     42d6353  synthesis    135,972   -         -         -         -         -      31,608
S1-6   42d6353  synthesis    155,374   -         -         -         -         -      34,317
P1     1eb912b  synthesis    114,575   -         -         -         -         -      28,693
P1     1eb912b  placement    142,522   +1.5      0.0       +0.4      0         -      54,672
P2     f8f18e5  synthesis    114,536   -         -         -         -         -      28,684
P2     f8f18e5  placement    143,125   +0.4      0.0       +0.3      0         -      54,672
B1     5585148  tree         123,457   -1.1      -5.5      +8.8      -         -      54,672
B1     5585148  route        125,063   -662      -31,800   -6.0      0         0      54,672
R1     fa888d5  synthesis    114,536   -         -         -         -         -      28,684
R1     72cb9c6  groute       125,753   -19.9     -45.4     -1.8      0         -      54,672
R1     d73281d  route        125,753   -47.9     -88.9     -0.3      0         0      54,672
E1     d73281d  eco          125,814   +5.8      0.0       +5.2      0         0      54,672
S2     3724f56  synthesis    112,852   -         -         -         -         -      28,485
S3i    55cbef1  synthesis    104,296   -         -         -         -         -      -
R7     cc94e0b  synthesis    104,370   -         -         -         -         -      27,309
R7     cc94e0b  placement    132,360   +3.2      0.0       +0.4      0         -      52,031
R7     cc94e0b  tree         109,324   -0.5      -0.8      +6.5      -         -      52,031
R7     8a9a3b9  groute       114,305   +38.8     0.0       +7.6      0         -      52,031
R7     8a9a3b9  route        114,305   +17.7     0.0       +5.4      0         0      52,031
R8     f18e65b  eco          114,300   +17.7     0.0       +5.4      0         0      52,031
R9     cd5a13a  synthesis    104,295   -         -         -         -         -      27,300
R9     cd5a13a  placement    132,663   +0.6      0.0       +0.4      0         -      52,031
R9     cd5a13a  tree         110,059   -0.8      -1.9      +8.1      -         -      52,031
R9     4dfe9e4  groute       115,113   +11.9     0.0       -4.0      0         -      52,031
R9     4dfe9e4  eco          115,120   +18.3     0.0       +4.0      0         0      52,031
R10    706abc7  synthesis    104,295   -         -         -         -         -      27,300
R10    706abc7  placement    132,663   +0.6      0.0       +0.4      0         -      52,031
R10    706abc7  tree         109,211   -0.4      -0.6      +9.3      -         -      52,031
R10    706abc7  groute       114,438   +15.0     0.0       +9.6      0         -      52,031
R10    706abc7  eco          114,433   +28.9     0.0       +6.4      0         0      52,031
R12    dcb44c3  synthesis    105,177   -         -         -         -         -      27,357
R12    67b892d  placement    -         +0.5      0.0       +0.3      0         -      52,031
R12    2de85d3  groute       112,878   -7.0      -8.7      +6.8      0         -      52,031
R12    2de85d3  eco          112,880   +7.7      0.0       +6.4      0         0      52,031
R13    e2f09a6  synthesis    104,980   -         -         -         -         -      27,347
R13    e2f09a6  placement    -         +2.9      0.0       +0.4      0         -      52,031
R13    e2f09a6  groute       112,879   +33.9     0.0       +6.7      0         -      52,031
R13    e2f09a6  eco          112,879   +38.5     0.0       +7.1      0         0      52,031
R14    395b99a  synthesis    105,192   -         -         -         -         -      27,368
R14    395b99a  placement    -         +4.5      0.0       +0.1      0         -      52,031
R14    395b99a  groute       113,294   +31.4     0.0       +6.9      0         -      52,031
R14    395b99a  eco          113,296   +23.9     0.0       +5.6      0         0      52,031
R14    22528f0  eco          113,297   +23.9     0.0       +4.9      0         0      52,031
R15    07e43ff  synthesis    105,192   -         -         -         -         -      27,368
R15    07e43ff  placement    -         +4.5      0.0       +0.1      0         -      52,031
R15    07e43ff  groute       113,294   +31.4     0.0       +6.9      0         -      52,031
R15    07e43ff  eco          113,322   +23.9     0.0       +8.0      0         0      52,031
=====  =======  ===========  ========  ========  ========  ========  ========  =====  ==========

The placed area is the core. Run B1 (runs/backend_b1.rst) continued from
P2's placement: its tree row is OpenROAD's after the tree and the shift-mode
hold repair on placement parasitics, and its route row is the ``signoff``
command's on extracted parasitics at SS for setup (TNS over 265 endpoints)
and FF for hold, with the router's own violation count. Run R1 (runs/run_r1.rst) is ``make`` in a clean clone;
its synthesis and everything up to global route are byte for byte those
of B1, its groute row is OpenROAD's after the repair on global-route
parasitics, and its route row is the ``signoff`` command's. Trial B2
(runs/trial_b2.rst), a repair round on B1's routed database, was stopped
in detailed routing and has no row. Trial E1 (runs/trial_e1.rst) is the ECO stage on R1's
routed database, with the stage's own extraction. Records: run S1 in the synthesis trials of
TAPS, run P1 in the first placement record, run S2 in the trial synthesis
without the unread logic. Run P2 repeated P1 on commit
f8f18e5 from a clean clone with the locked limits beside it; its placed
timing is clk_dp +0.4 ps and clk_cal +3.4 ps at SS, clk_dp +0.4 ps and
clk_cal +0.3 ps at FF, with the same die and band densities within 0.2%.

Run R9 (runs/release_2_0.rst, section 6) is ``make gds`` in a clean clone
with an empty build folder on commit cd5a13a, which changes one line of
the accumulator after the freeze. It stopped in the repair after global
route (RSZ-3006 on an SRAM clock gate's enable pin) and was resumed from
global route on commit 4dfe9e4. Its groute and eco rows are OpenROAD's
after each repair, the eco row on the stage's own extraction. Trial T1
(runs/release_2_0.rst, section 7) repeated R9's repair stage with the
clk_cal sink moves of the branch r3-skew: setup +1.0 ps at SS and hold
-16.5 ps at FF on the stage's extraction, then -17.5 and -27.0 ps after a
further route in the same session; it was stopped before the final stage
and has no row.

The runs of the ``signoff`` command that the documents cite are listed below.
Each used ``--only``, so none is a sign-off.

=====  =======  ==========================  ==========================================
Run    Commit   Checks                      Result
=====  =======  ==========================  ==========================================
F0     0ee897a  lock, design, bench         pass; 4.000 samples per cycle, latency 9
C1     56e5cb6  coverage, mutants           coverage 98.0% lines, 96.8% branches;
                                            mutants 19 of 30 and 15 of 20
M2     a3229fb  mutants                     23 of 30, 15 of 20 (capture run added)
M3     c5fd720  mutants                     25 of 30, 16 of 20
P1     1eb912b  lock, design, bench, early  design and bench pass; early: placement,
                                            sdc and constrained pass, exceptions fail
                                            (eight bounds matched no path)
F2     f8f18e5  lock, design, bench,        lock, design and bench pass; mutants open
                mutants                     at 25 of 30 and 16 of 20 (exit 0)
E2     f8f18e5  early, on P1's database     placement, sdc, constrained and exceptions
                                            pass in every mode and corner
P2     f8f18e5  CI command, clean clone     lock, design, bench pass, mutants open;
                with the locked limits      early passes in every mode and corner;
                beside it                   floorplan check and 52 model tests pass;
                                            exit 0 after 68 minutes
M4     6fcdc60  mutants                     26 of 30 (86.7%), 17 of 20 (85%): pass
L1     8d72b1d  size, structure, equiv,     on the tree database of B1: size,
                rtl, crossings, gatesim     structure and equiv pass; crossings fail
                                            on two entries that match nothing
                                            (removed in 233ff9a); gatesim fails the
                                            capture run on the final netlist (bench
                                            fixed in d41fa61); rtl fails, 49
                                            registers differ behind 3,400 unmatched
C2     5585148  lock, design, bench,        pass; 98.5% lines, 97.5% branches
                coverage
F3     d41fa61  lock, design, bench,        all pass; 98.5% lines, 97.5% branches;
                coverage, mutants           mutants 26 of 30 and 17 of 20
K1     d73281d  clocks, electrical, slack,  on R1's final database with the pending
                record                      rows of the landing commit: clocks (27 of 27)
                                            and record (within 2% of the
                                            recorded figures) pass; electrical
                                            and slack open
R2     111308e  make signoff --record       SIGNOFF FAIL, 28 pass, clocks fails on
                                            one pin (111.18 ps at TT); record not
                                            copied before its machine was replaced
F4     7ab592a  lock, design, bench,        all pass on the changed column stage
                coverage, mutants
R3     839abbd  make route, then make       SIGNOFF PASS, 29 pass; ECO hold
       and      signoff from the ECO        +5.1/+5.4 ps at FF, setup +49.8/+47.9 ps
       after    (runs/run_r3.rst)           at SS; ran across three commits
R4     ce840dc  make signoff --record,      SIGNOFF PASS, 29 pass; own checks pass;
                clean clone                 setup +47.9 ps SS, hold +5.1 ps FF
                (runs/run_r4.rst)
R5     62d213a  make signoff, signoff       release 1.0: SIGNOFF PASS, 31 pass
                --release, make views,      (rebuilt and record included); own
                clean clone                 checks pass; figures equal R4's
                (runs/release_1_0.rst)
M5     91422f0  mutants                     27 of 30 (90%), 18 of 20 (90%): pass;
                                            reset_ring catches the settings request
                                            of cal; five survivors change no output
                                            (Bloemhof-IMC verification plan,
                                            section 4.1)
Q1     9c66b70  make signoff-eco on trial   28 pass; rebuilt fails (release 1.0's
                X1 (runs/release_1_1.rst)   views committed), rtl fails under load
Q2     9c66b70  rtl on Q1's database        pass, 7 of 7 items, 779 s
R6     74421e6  make signoff --record,      release 1.0: SIGNOFF PASS, 29 pass;
                signoff --release on the    ECO: SIGNOFF PASS, 30 pass; --release
                ECO, clean clone            PASS, 31 pass; own checks pass on the
                (runs/release_1_1.rst)      ECO, release 1.0's clock report fails
                                            its SRAM cap (69.4 ps)
R7     cc94e0b  make signoff, clean clone;  SIGNOFF FAIL, 28 pass; rebuilt and
       and      stopped at global route     record fail (release 1.1's views and
       8a9a3b9  (ODB-0370), resumed after   figures), goals fails on power_mw
                the leaf split fix          (96.3 mW); setup +17.7 ps SS, hold
                (runs/release_2_0.rst)      +5.4 ps FF
R7b    d4c0635  signoff --record on R7's    SIGNOFF FAIL, 28 pass; rtl fails beside
                database, views renewed     R8's repair stage (3,279 registers)
R8     c39f6ff  R7 from the repair stage    SIGNOFF OPEN, 29 pass, open: goals
                (controller padding         (power_mw 96.2 mW, pending); 5 delay
                trimmed), make signoff      buffers removed; setup +17.7 ps SS,
                --record                    hold +5.4 ps FF
R9     2dd75e6  make signoff --record on    SIGNOFF OPEN, 29 pass, open: goals
                R9's database, clean        (power_mw 96.3 mW, pending); setup
                clone                       +18.3 ps SS, hold +4.0 ps FF; own
                (runs/release_2_0.rst)      clock report fails clk_cal skew 98.6 ps
R10    45c3e8a  make signoff --record on    SIGNOFF FAIL, 28 pass; rtl fails
                R10's database (706abc7),   (3,277 registers, machine shared by the
                clean clone                 run's checks), open: goals (power_mw
                (runs/release_2_0.rst)      96.3 mW); setup +28.9 ps SS, hold +6.4
                                            ps FF; own checks pass, clk_cal skew
                                            55.1 ps
R10r   25f18aa  signoff --release on R10's  SIGNOFF FAIL, 29 pass; rtl fails (3,277
                database, patience = 3,     registers, as in R10), goals fails
                -j 4 (runs/release_2_0.rst  (power_mw); rtl alone at -j 4 on the
                section 9)                  same database: pass, 606 s
R11    25f18aa  make signoff --record from  SIGNOFF OPEN, 29 pass, open: goals
       and      an empty build folder       (power_mw 96.3 mW); rtl passes (3,139
       502b6c8  (stages and views at        s); every own check passes; database
                25f18aa, sign-off run and   and views equal R10's; --release on
                own checks at 502b6c8),     the same build: SIGNOFF FAIL, 30 pass,
                signoff --release           goals fails (power_mw)
                (runs/release_2_0.rst,
                section 10)
F5     cd5a13a  lock, design, bench,        all pass; bench 18 of 18; 98.68% lines,
                coverage, mutants           97.90% branches; mutants 27 of 30 and
                                            19 of 20, the same four survivors (5,
                                            20, 24, 105)
F6     9f36224  lock, design, bench,        all pass; bench 18 of 18; 98.70% lines,
                coverage, mutants           97.92% branches; mutants 28 of 30 and
                                            19 of 20, three survivors (20, 24, 105)
R12a   b50bc38  make signoff --record on    stopped: crossings failed on both scan_en
                R12's database, first run   entries (no crossing from scan_en is
                                            searched); slack 60 of 60 passed
R12    9837e4f  make signoff --record from  SIGNOFF OPEN, 29 pass, open: goals
                an empty build folder       (power_mw 96.3 mW); rtl passes (2,371
                (stages at dcb44c3,         s); every own check passes; setup +7.7
                67b892d and 2de85d3)        ps SS, hold +5.0 ps FF (shift); scan_en
                (runs/release_2_1.rst)      fall +196.3 ps against 1 ns
F7     c69f044  lock, design, bench,        all pass; bench 18 of 18; 98.98% lines,
                coverage, mutants           98.10% branches; mutants 28 of 30 and
                                            19 of 20, three survivors (20, 24, 104)
R13    fe1b2a7  make signoff --record from  SIGNOFF OPEN, 29 pass, open: goals
                an empty build folder       (power_mw 96.4 mW); rtl passes (2,409
                (stages at e2f09a6)         s); every own check passes; setup +38.5
                (runs/release_2_2.rst)      ps SS, hold +7.1 ps FF; scan_en fall
                                            +137.9 ps against 1 ns
F8     f497e98  lock, design, bench,        all pass; bench 18 of 18; 98.98% lines,
                coverage, mutants           98.12% branches; mutants 28 of 30 and
                                            18 of 20, four survivors (20, 24, 93,
                                            104)
R14    9225023  make signoff --record,      SIGNOFF FAIL, 27 pass, failed: slack
                stages at 395b99a, ECO      (hold shift FF -3.9 ps, scan_in[13]);
                stage at 22528f0            open: rtl (3,278 registers, tool:
                (runs/release_2_3.rst)      row), goals (power_mw 96.4 mW); every
                                            own check passes; setup +23.9 ps SS,
                                            func hold +6.1 ps FF
R15    9b61d31  make signoff --record from  SIGNOFF OPEN, 28 pass, open: rtl
                an empty build folder       (3,278 registers, tool: row), goals
                (stages at 07e43ff)         (power_mw 96.4 mW); every own check
                (runs/release_2_3.rst)      passes; setup +23.9 ps SS, hold +9.4
                                            ps FF (shift), +10.0 ps FF (func)
=====  =======  ==========================  ==========================================

The first mutant run (C1) also showed that the unmutated design failed the
workload run as Yosys reads it: Verilator evaluated the word-level write mask
that Yosys emits for the solver's runtime part-select at 18 bits, so only
tap 0 of a solved set was stored. Commit 56e5cb6 writes each tap field under
a constant index, which both tools read alike.
