Release 1.0 of Bloemhof-IMC
===========================

Release 1.0 is commit 62d213a. It was built once, as run R5, in a clean
clone of that commit with an empty build folder, 10 threads throughout::

    make signoff THREADS=10
    signoff run signoff/bloemhof_imc.toml --release -j 10 --out build/signoff/release
    make views THREADS=10 VIEWS_RUN=R5

``make signoff`` ran from 22:05 to 00:45: synthesis to the final database
and GDS by 23:57, the text views by 00:01, the `signoff` run 00:01 to
00:36, the own checks 00:36 to 00:45. The release run started at 00:43,
while the last own checks ran, and ``make views`` at 00:53.

Verdicts
--------

======================================  ===========================================
Run                                     Verdict
======================================  ===========================================
``signoff`` in ``make signoff``         SIGNOFF PASS, 31 pass, 3 not applicable
``signoff --release``                   SIGNOFF PASS, 31 pass, 3 not applicable
own checks in ``make signoff``          all five pass
======================================  ===========================================

The `signoff` run in ``make signoff`` (excerpt of the console)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 86 s
    PASS  placement    4 of 4 items passed, 95 s
    PASS  structure    7 of 7 items passed, 111 s
    PASS  bench        18 of 18 items passed, 189 s
    PASS  design       14 of 14 items passed, 219 s
    PASS  equiv        6 of 6 items passed, 250 s
    PASS  coverage     3 of 3 items passed, 334 s
    PASS  frozen       4 of 4 items passed, 421 s
    PASS  lvs          7 of 7 items passed, 638 s
    PASS  crossings    12 of 12 items passed, 718 s
    PASS  parasitics   3 of 3 items passed, 918 s
    PASS  electrical   19 of 19 items passed, 918 s
    PASS  power        6 of 6 items passed, 928 s
    PASS  slack        63 of 63 items passed, 930 s
    PASS  corners      14 of 14 items passed, 932 s
    PASS  grid         7 of 7 items passed, 935 s
    PASS  gatesim      24 of 24 items passed, 1278 s
    PASS  macros       11 of 11 items passed, 1327 s
    PASS  ir           2 of 2 items passed, 1400 s
    PASS  constrained  26 of 26 items passed, 1489 s
    PASS  clocks       27 of 27 items passed, 1489 s
    PASS  sdc          35 of 35 items passed, 1490 s
    PASS  exceptions   3 of 3 items passed, 1490 s
    PASS  drc          3 of 3 items passed, 1582 s
    PASS  mutants      2 of 2 items passed, 1697 s
    PASS  routing      5 of 5 items passed, 1842 s
    PASS  rtl          7 of 7 items passed, 2050 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS bloemhof_imc: 31 passed; not applicable: antenna, levels, faults

``rebuilt`` compared the eight committed text views with the ones that the
run built (8 of 8 pass; the files are also byte-identical, by ``cmp``), and
``record`` found every figure within its bound of runs/signoff.csv.

The release run (``--release``, 00:43 to 01:14) passed the same 31 checks
with the same three not applicable, and its report marks the run as a
release run (``"release": true``); its last lines::

    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS bloemhof_imc: 31 passed; not applicable: antenna, levels, faults

Figures
-------

The run's figures are the same as run R4's to the last digit (runs/signoff.csv,
runs/run_r4.rst): setup slack 47.9 ps at SS (clk_cal; clk_dp 49.8 ps),
hold slack 5.1 ps at FF, 0 slew and capacitance pins over, clock slew
54.5 ps at TT, IR drop 1.36% (VDD) and 1.35% (VSS), power 154.2 mW at the
workload at TT, die 56,724.4 um2, 115,523 cells synthesized, 123,069 after
routing, 0 routing violations. The stage reports ``cts.json``,
``groute_after.json``, ``eco_after.json``, ``eco_changes.json`` and
``scan_chains.json`` equal R4's byte for byte.

Own checks
----------

==================================  ======  ================================================
Check                               Result  Figures
==================================  ======  ================================================
four-state reset simulation         pass    RTL, every register starting unknown
clock controller simulation         pass    66 checks on the final netlist, SDF at SS and FF
clock insertion and skew            pass    caps 350 ps and 80 ps in func and capture
scan shift simulation               pass    16 chains, 18,733 flops, 171 s
SLVT share, outline and chains      pass    SLVT 1.5%, 16 chains
==================================  ======  ================================================

The controller simulation took the netlist of the released final database
(147 cells of the two controllers, the ring clock mux and one register
tree each) with SDF from OpenSTA at SS (max delays) and FF (min delays),
and ran 48 captures a corner: 16 each with 0, 1 and 2 programmed pulses,
with scan_en falling in each of 8 phase bins of the functional clock. At
both corners and at both the controller output and a register clock pin,
for clk_dp and for clk_cal, every capture had the programmed pulse count,
no scan_clk edge fell inside a capture window, and shift resumed after
every capture. The narrowest pulse phase was 0.473 of the period (clk_dp
register clock pin at SS), against the required 0.45. The clk_ring root
passed only clk_ring edges in the capture windows.

Views
-----

The committed text views, built by run R4 and rebuilt identically by this
run:

================================================================  ===============================
SHA-256                                                           File
================================================================  ===============================
3bae9aa9c44fce905a4d5647b8dac91b39ecce111df5f09ce7334ce0c81f78ba  views/bloemhof_imc.lef
a9fb7d53dc69ea4bbe039235ffcb6c5411021ea9bdf22e9b9db9039a4e36e413  views/bloemhof_imc_func_SS.lib
977216fa029e0c9a7ab28568903b8aab2e624c3749b569c6f16e2d10216f22aa  views/bloemhof_imc_func_TT.lib
c4af552922b284ff8d74fd099c52a62af6f328c93643e3322ae20416ea5050f3  views/bloemhof_imc_func_FF.lib
6b937d3bab454fcfc123318855c99fc9af8d7c9442260a3aa0a085b4d4b0320b  views/bloemhof_imc_capture_SS.lib
47b8e0ec6fff8f1d940cd46f1de046756c4974b429c4037b8a04a4167bb60ccf  views/bloemhof_imc_func.sdc
05bb4c37a0dce143e3e7b0f7385b613d4f81bf8587db81f08094a5af88e56df7  views/bloemhof_imc_capture.sdc
13877af9c95a64ff7deb8fd8cae8e9c86379bcb4fe8ef847c06fb435d4e98848  views/bloemhof_imc_shift.sdc
================================================================  ===============================

The views that are built and not committed, as ``make views`` listed them
(``build/views/sha256.txt``), and the ECO's SPEF by ``sha256sum``:

================================================================  ===========  ====================================
SHA-256                                                           Bytes        File
================================================================  ===========  ====================================
897a29f607ffe0eeb2a63271af2620800bb02549594d940798b15e4da681ce15  24,718,521   build/views/bloemhof_imc.v
2ca5e700bbcaa8c1d4b1d87bce360c31b1a8bdeeeebf69f2fe117070da6137b6  43,197,889   build/views/bloemhof_imc_physical.v
e5e9aecd3b8e0eab87eb2d6dada399198fe45c25ceabf224a3c7fd64fff12dde  203,988,044  build/signoff/full/parasitics/SS.spef
e5e9aecd3b8e0eab87eb2d6dada399198fe45c25ceabf224a3c7fd64fff12dde  203,988,044  build/signoff/full/parasitics/TT.spef
e5e9aecd3b8e0eab87eb2d6dada399198fe45c25ceabf224a3c7fd64fff12dde  203,988,044  build/signoff/full/parasitics/FF.spef
3dd2a6084ac9ed698013f69a26b23470e02958c1249cb9a4cb75916d35416b1a  203,988,042  build/flow/reports/eco_after.spef
25479bf3835667373bf84f8e993be56bb5316604ca0df42400b20f8b6859380a  187,936,222  build/flow/10_final.gds
================================================================  ===========  ====================================

The SPEF files carry the date of their extraction in their third line, and
the GDS the date of its library and of each structure (BGNLIB and BGNSTR
records), so their digests change from run to run. The netlists equal run
R4's byte for byte, and R4's GDS differs from this one only inside those
date records (a walk over the GDS records of both files: 1,284 differing
bytes, none outside the 214 date records). The integration notes' tables were written from this
run (``flow/integration.py --run R5``) and equal those of run R4.

Open at release
---------------

* The Liberty model check (``tests/views/check_liberty.py``) failed on the
  views of run R4, which this run rebuilt byte for byte, and was not run
  again: the latest arrivals of the clk_ring outputs are early in the
  model by up to 9.8 ps against flat timing, over the 6 ps bound, because
  each ring output's long port wire (14.3 fF behind an INVx2, 41.6 ps of
  wire delay at FF) is lumped into the model's load table. The abstract's
  check passed on the same views.
* Clock slew at one SRAM read clock pin, 69.4 ps at TT in a one-off
  reading on run R4; the `signoff` clocks check judges register clock
  pins and passed.
* 115,523 cells synthesized against the 53,000 planned; SLVT share 1.5%
  against the plan's 25%.
