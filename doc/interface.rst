.. ===========================================================================
.. interface.rst : ports, ring protocol and registers
.. ===========================================================================

=============================
Bloemhof-IMC interface
=============================

1 Ports
=======

The block has the ports below. Phase p of a bus occupies bits [W(p+1)-1 : Wp].
Budgets count from the mean clock arrival at the port registers.

===============  =====  ===  ==========  =======  ==========================================
Port             Width  Dir  Clock       Edge     Function
===============  =====  ===  ==========  =======  ==========================================
clk_dp           1      in               west     sample clock, 1.0 GHz
adc_data         48     in   clk_dp      west     four 12-bit phases, input delay 400 ps
adc_ovr          4      in   clk_dp      west     over-range flag per phase, 400 ps
ref_data         18     in   clk_dp      west     reference word, 450 ps
ref_strobe       1      in   clk_dp      west     reference word valid, 450 ps
out_data         56     out  clk_dp      east     four corrected 14-bit phases, output delay 450 ps
out_ovr          4      out  clk_dp      east     adc_ovr of the same samples, 450 ps
out_valid        1      out  clk_dp      east     out_data carries corrected samples, 450 ps
clk_cal          1      in               north    calibration clock, 0.8 GHz
clk_ring         1      in               south    register ring clock, 50 MHz
ring_in_data     8      in   clk_ring    south    ring bytes from the previous client, 10 ns
ring_in_frame    1      in   clk_ring    south    packet frame, 10 ns
ring_out_data    8      out  clk_ring    south    ring bytes to the next client, 10 ns
ring_out_frame   1      out  clk_ring    south    packet frame, 10 ns
rst_dp_n         1      in   async       south    dp domain reset, active low
rst_cal_n        1      in   async       south    cal domain reset, active low
rst_ring_n       1      in   async       south    ring domain reset, active low
scan_clk         1      in               south    shift clock, 100 MHz
scan_en          1      in               south    shift enable
test_mode        1      in               south    test clocking
test_dp_pulses   2      in   static      south    capture pulses of clk_dp, 0 to 2
test_cal_pulses  2      in   static      south    capture pulses of clk_cal, 0 to 2
scan_in          16     in   scan_clk    south    chain inputs
scan_out         16     out  scan_clk    south    chain outputs
===============  =====  ===  ==========  =======  ==========================================

2 Sample interface
==================

adc_data is sampled at every rising edge of clk_dp. A sample captured at edge n
appears on out_data after edge n + 8 (captured downstream at edge n + 9), and
out_valid is high with it. out_valid is low from the start of a dp reset until
dp is in service again (specification, section 6.2), and once high it stays
high for as long as dp is in service. Samples captured before dp is in service
never appear with out_valid high.

ref_strobe is high for one cycle with each reference word on ref_data. The
word captured at edge s belongs to the phase-0 instant of the sample captured
at edge s - ref_latency. Strobes are expected exactly ref_period cycles apart.

3 Register ring
===============

3.1 Packets
-----------

The ring carries packets of exactly 8 bytes, one byte per clk_ring cycle with
ring_in_frame high for all eight. Between packets frame is low for at least one
cycle. The ring master keeps at most one request outstanding on the ring.

======  ==================  ===================================================
Byte    Request             Response
======  ==================  ===================================================
0       hop count, 0..254   255
1       command             status
2       address [15:8]      address [15:8]
3       address [7:0]       address [7:0]
4-7     write data, MSB     read data (zero after a write), MSB first
        first
======  ==================  ===================================================

A client that receives a request with hop count 0 takes it and emits nothing in
its place. Any other request leaves with its hop count decreased by one, and a
response (hop count 255) leaves unchanged. Forwarding takes one clk_ring cycle
per byte, so a passing packet appears on ring_out one cycle after ring_in.
The client sends its own response once the access has completed, in the
first cycle with no packet passing. An access to cal completes 4 clk_cal
cycles after cal takes it, or 5 for a pair-store read, plus any cycles in
which it waits for its SRAM or for the tap-store write port (specification,
section 7.4).

Commands are 0x01 (read) and 0x02 (write). Any other command gets the error
status. The status byte is 0x80 plus the command for success and 0xC0 plus the
low six bits of the command for an error: an address that is not decoded, or
an access to a domain that is not in service or in reset.

3.2 Register map
----------------

Addresses are of 32-bit registers. Settings are staged and take effect in dp
and cal at a write of COMMIT. A read of a setting returns its staged value.
Writes to bits that are not listed are ignored, and such bits read as 0.

===========  ====================  ======  ====  ===========  ==========================================
Address      Name                  Bits    Acc.  Default      Function
===========  ====================  ======  ====  ===========  ==========================================
0x0000       ID                    31:0    RO    0x494D4300   identity; bits 7:0 hold TAPS
                                                 + TAPS
0x0001       CONTROL               0       RW    1            collect_enable: cal collects blocks
                                   1       RW    1            write_enable: solved sets are written
0x0002       POINT                 6:0     RW    0            range and temperature point
0x0003       REF_PERIOD            7:0     RW    100          strobe spacing in clk_dp cycles, 13 TAPS + 21 or more
0x0004       REF_LATENCY           6:0     RW    0            reference latency, 0 to 99 cycles
0x0005-08    INPUT_OFFSET_0..3     11:0    RW    0            offset removed from phase 0..3, signed
0x0009       HF_LIMIT              7:0     RW    24           out-of-band limit, in 1/256
0x000A       COUNT_FLOOR           8:0     RW    192          least used pairs per block
0x000B       VAR_FLOOR             15:0    RW    256          least centre variance, (1/8 LSB)^2
0x000C       PIVOT_SHIFT           3:0     RW    6            pivot floor, A_ii >> shift
0x000D       RIDGE_SHIFT           3:0     RW    8            ridge, A_ii >> shift
0x0010       COMMIT                15:0    RW    0            a write commits; reads the commit count
0x0100       CAL_STATUS            3:0     RO    0            floor hit per phase, last solved block
                                   7:4     RO    0            set written per phase, last solved block
                                   8       RO    0            solver busy
0x0101       BLOCKS_SOLVED         15:0    RO    0            blocks that reached the solver since cal reset
0x0102       BLOCKS_DROPPED        15:0    RO    0            blocks dropped since cal reset
0x0103       SOLVE_CYCLES          15:0    RO    0            longest phase of the last solve, clk_cal
0x0104       GROUPS_RECEIVED       15:0    RO    0            pair groups received since cal reset
0x0180-1FF   TAP_VALID[point]      3:0     RO    0            valid flag of each phase for the point
0x0200       DP_STATUS             0       RO    0            in service
                                   1       RO    0            strobe locked
                                   9:2     RO    0            pair groups in the current block
0x0201       GROUPS_SENT           15:0    RO    0            pair groups (kind 0) sent since dp reset
0x0202       GROUPS_DROPPED        15:0    RO    0            pair groups lost to a busy crossing since dp reset
0x4000-5FFF  PAIR_STORE            31:0    RW                 pair words (section 3.3)
0x8000-9FFF  TAP_STORE             31:0    RW                 tap sets (section 3.3)
===========  ====================  ======  ====  ===========  ==========================================

CAL_STATUS to TAP_VALID are held in cal and DP_STATUS and GROUPS_SENT in dp;
the ring client forwards accesses to them over the crossings. Counters wrap,
except SOLVE_CYCLES, which saturates at 0xFFFF. A write to a read-only register
is ignored and answered without error.

3.3 Memory windows
------------------

A 128-bit memory word is reached as four 32-bit registers, word 0 holding bits
31:0. Writes of words 0 to 2 are held in the client, and a write of word 3
writes the whole 128-bit word at once. The client holds one copy of words 0 to
2 for both windows, which the next word-3 write takes, at whatever address.
Reads return the word's 32 bits as stored at the time of the read.

=============  ===========================================================
Window         Address bits
=============  ===========================================================
PAIR_STORE     0x4000 + phase[1:0] << 11 + block[0] << 10 + index[7:0] << 2 + word[1:0]
TAP_STORE      0x8000 + phase[1:0] << 9 + point[6:0] << 2 + word[1:0]
=============  ===========================================================

Block 0 is SRAM A of the phase. Address bits 12:11 of TAP_STORE are ignored, so
0x8800 to 0x9FFF repeat 0x8000 to 0x87FF. A tap-set write sets the point's
valid flag for that phase and is announced to dp like a solved set. A tap-store
read goes to dp, which reads it under the read lock.

4 Resets
========

A reset of one domain alone has the effects listed in the specification,
section 6.1. A ring access to a domain in reset gets the error status. The
first access after a reset ends is served normally once the domain is in
service; before that it gets the error status. An access that meets a reset
of its domain gets the error status, and a write so refused may still have
been made. The ring client leaves reset through its two-stage synchronizer,
so a packet whose first byte comes in the first two clk_ring cycles after
rst_ring_n rises is neither answered nor forwarded.
