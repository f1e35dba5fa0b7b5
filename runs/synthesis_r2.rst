.. ===========================================================================
.. synthesis_r2.rst : release 2.0 cell recovery, step by step
.. ===========================================================================

=============================================
Release 2.0: synthesized cells after each step
=============================================

The release 2.0 RTL was built up on main in the order of the specification,
section 11.3, with one ``make synth`` after each step (flow/synth.tcl at
the SS corner) and the counts per unit read by ``flow/synth_units.py`` from
``1_synth.stat``. Counts are mapped cells with buffers and ties, and leave
the 16 SRAM macros out, as the ``signoff`` figure ``synth_cells`` does, so
they are 16 below the Yosys totals of the trial records S2 and S3. The
bench (``signoff run ... --only lock,bench``) passed 18 of 18 items after
each step.

.. code-block:: text

   make synth BUILD=build/<step>
   python3 flow/synth_units.py build/<step>/1_synth.stat
   signoff run signoff/bloemhof_imc.toml --only lock,bench -j 4 --out build/signoff/bench_<step>

The counts per unit after each step are listed below.

===============  ===========  ==========  ============  ==========
Unit             Release 1.1  Unread      Accumulator   Clock gates
                 (74421e6)    (8d17cb8)   (55cbef1)     (cc94e0b)
===============  ===========  ==========  ============  ==========
equalizer        25,191       24,885      24,885        24,885
cholesky_solver  24,285       24,297      24,314        24,314
ls_accumulator   24,079       24,079      15,458        15,508
cal_control      14,319       14,124      14,145        14,145
resampler        12,051       12,019      12,019        12,019
dp_control       8,347        7,441       7,441         7,441
ring_client      4,758        3,572       3,589         3,589
input_stage      2,389        2,331       2,325         2,325
top level        104          104         104           128
synth_cells      115,523      112,852     104,280       104,354
solve cycles     1,778        1,778       2,034         2,034
===============  ===========  ==========  ============  ==========

The unread logic of section 11.1 saved 2,671 cells and the shared
accumulator products 8,572, against about 2,000 and 6,000 in the plan. The
goal of 106,000 cells was met after the accumulator, with 1,720 cells to
spare, so the solver step was not taken. The clock gates added the 24 ICG
cells (cc94e0b carries the LVT gate cell of 47444d9, which leaves the count
as it was with the RVT one). Units that the step left alone move by up to
about 20 cells, which is the mapper's noise (runs S2 and S3 give more).

The solver step was written and measured on its own line of commits from
release 1.1's RTL, and is not part of release 2.0. Its two trials gave the
figures below (Yosys totals with the macros).

=====  =====================================  ===============  ========  ============
Trial  Change                                 cholesky_solver  Total     Solve cycles
=====  =====================================  ===============  ========  ============
base   release 1.1                            24,285           115,539   1,778
S4     one shared variable shifter            22,405           113,659   1,798
S5     33 x 16 Booth rows in six passes       19,786           111,040   1,919
=====  =====================================  ===============  ========  ============

Its mutant draw caught 25 of 30 (26 needed) and its worst clk_cal path
after synthesis fell to +6.7 ps at SS with ideal clocks, so the step would
have needed more work as well as more cycles.
