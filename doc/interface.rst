txdpd interface
===============

txdpd has four streams and one clock. Samples enter on TX in and leave on TX out, the observation
receiver returns the transmitted signal on the loopback stream, and firmware talks to the block with
command words that ride in the idle slots of TX in and with readback packets on the status stream.
Every input goes straight into a register and every output comes straight from one. A sample carries
16-bit I in bits 15:0 and 16-bit Q in bits 31:16.

The derivative txdpd_m3 has the same ports and streams at memory depth M = 3, where the three revisions
of txdpd have M = 2. Where a figure below depends on M, both values are given.

Ports
-----

=====================  ====  =====  ==================================================================
Port                   Dir   Width  Function
=====================  ====  =====  ==================================================================
clk                    in    1      core clock, 943 ps (10 ns in scan shift)
rst_n                  in    1      reset, active low, asynchronous
tx_in_tdata            in    32     sample (tuser = 0) or command word (tuser = 1)
tx_in_tvalid           in    1      AXI4-Stream valid
tx_in_tuser            in    1      1 for a command word
tx_in_tlast            in    1      accepted and not used
tx_in_tready           out   1      high whenever the block is out of reset
tx_out_data            out   32     predistorted sample
tx_out_valid           out   1      tx_out_data holds a sample
lb_in_data             in    32     loopback sample
lb_in_valid            in    1      lb_in_data holds a sample
status_data            out   32     readback word
status_valid           out   1      status_data holds a word
status_last            out   1      last word of a readback packet
scan_en                in    1      scan shift enable, 0 in functional mode
scan_in                in    16     scan chain inputs
scan_out               out   16     scan chain outputs; defined in shift mode only
=====================  ====  =====  ==================================================================

TX in
-----

A beat is transferred at a rising edge with tx_in_tvalid and tx_in_tready high. tx_in_tready is high
in every cycle out of reset, so the source never waits. A beat with tx_in_tuser = 0 is a sample. A beat
with tx_in_tuser = 1 is a command word, which takes the sample's place and leaves a bubble on TX out.
A cycle with tx_in_tvalid low also leaves a bubble.

Each command is one beat:

=========  =======  ========================================================================
Opcode     Bits     Command
=========  =======  ========================================================================
0x1        31:28    register write: address in 23:16, data in 15:0
0x2        31:28    register read: address in 23:16
0x3        31:28    capture read: set in 27 (0 = A, 1 = B), memory in 26:25 (0 = x, 1 = q,
                    2 = f), first word in 15:8, word count minus one in 7:0
=========  =======  ========================================================================

Unused bits are ignored. Any other opcode, and a capture read of memory 3, is dropped and sets the
sticky bit CMD_ERR. Register writes take effect in the order of the stream, and a write followed by a
read of the same register returns the new value.

A command word accepted at edge k acts on the state after edge k+1 and takes effect at edge k+2. A
register write lands at edge k+2 and a coefficient write or a swap at edge k+5, and a sticky bit that
the command sets is set at edge k+2. A readback request joins the queue at edge k+3, or is dropped
there and sets RB_OVF. Every register word carries its register as it stood in the cycle before the
word is on status_data. From an idle engine, a register word is on status_data from edge k+5 and the
first word of a capture read from edge k+8 when its memory is free.

TX out
------

tx_out_valid is high for one cycle per sample, in input order. A sample accepted at edge n leaves the
output register at edge n+12, so a testbench that drives and samples on rising edges counts 13 cycles
from acceptance to output. Bubbles keep their places.

Loopback
--------

lb_in_valid marks a sample. f(n), the loopback of output sample y(n), must arrive exactly LB_DELAY
cycles after y(n) was on TX out, and the gaps of tx_out_valid must repeat on lb_in_valid. The block
stores loopback samples only during a capture and ignores them otherwise.

Status
------

The status stream has no ready. A register read returns one word with status_last high::

    status_data = { address[7:0], 8'h00, value[15:0] }

A capture read returns the requested count of 32-bit words of the chosen memory, from the first word
on, wrapping from 255 to 0, with status_last on the last one. Each capture word holds one sample, I in
bits 15:0 and Q in bits 31:16, and a q word holds q12 << 4 on each rail. Words of one packet may have
gaps (status_valid low) where the capture or the estimator uses the same memory in that cycle. Packets
come in the order of their requests and never interleave.

The readback engine queues four requests besides the one it is serving. The packet being served leaves
the engine at the edge that puts its last word on status_data, so a request that joins the queue at
that edge finds room. A request that finds the queue full is dropped and sets the sticky bit RB_OVF.
Two requests close together are therefore answered one after the other, the second packet starting at
the earliest in the cycle after the first one's last word. A register is read when its word is put on
the stream, not when the request arrives.

Register map
------------

Registers are 16 bits. Bits outside a register's fields read 0, and writing them has no effect, except
that LAMBDA_SHIFT clamps its whole data word (a write of 0x0019 gives 12). Reads of an unused address or
of SWAP return 0, and writes to an unused address or to a read-only register are ignored.

=======  ============  ====  ========  ===========================================================
Address  Name          Acc.  Reset     Function
=======  ============  ====  ========  ===========================================================
0x00     CAP           RO    below     bits 3:0 M (2 or 3), bits 7:4 REV, bits 15:8 0xD1
0x01     CTRL          RW    0x0000    bit 0 LOOP, bit 1 CAPTURE (write 1), bit 2 ESTIMATE (write 1)
0x02     STATUS        RO    0x0000    state and sticky bits, below; a read clears the sticky bits
0x03     SWAP          WO    -         a write of any value requests a swap
0x04     LAMBDA_SHIFT  RW    8         L, 8 to 12; a write below 8 gives 8, above 12 gives 12
0x05     STEP          RW    2         s in bits 2:0
0x06     DELTA         RW    0x1000    initial covariance diagonal, signed Q8.8 (16.0)
0x07     SETTLE        RW    64        cycles between a swap and the next capture in the loop
0x08     LB_DELAY      RW    0         loop delay in cycles, bits 9:0
0x09     GLB_RE        RW    0x4000    loop gain g_lb, real part, Q2.14 (1.0)
0x0A     GLB_IM        RW    0x0000    loop gain g_lb, imaginary part
0x0B     BLOCKS        RO    0         blocks completed (swaps made by the estimator), wraps
0x0C     UPD_INTERVAL  RO    0         cycles between the starts of the last two updates of one
                                       block
0x0D     UPD_CYCLES    RO    0         longest update so far in the latest block, start to its
                                       latest covariance write, cleared when a block starts
0x40+2i  COEF_RE(i)    RW    note      shadow coefficient i, real part, Q2.14
0x41+2i  COEF_IM(i)    RW    0         shadow coefficient i, imaginary part
=======  ============  ====  ========  ===========================================================

CAP is a constant. REV is the revision number: 0 in the base and the ECO revision, 1 in the metal
revision, so CAP reads 0xD102 in the first two and 0xD112 in the metal revision. The derivative has
the metal revision's REV at M = 3.

==============  ===  ===  ======
Block           M    REV  CAP
==============  ===  ===  ======
base            2    0    0xD102
ECO revision    2    0    0xD102
metal revision  2    1    0xD112
txdpd_m3        3    1    0xD113
==============  ===  ===  ======

Coefficient i runs from 0 to 4M in the order of the regressor (spec.rst, Model), so the coefficients
take 0x40 to 0x51 at M = 2 and 0x40 to 0x59 at M = 3. The DC term c is the last of them, at 0x50 and
0x51 at M = 2 and at 0x58 and 0x59 at M = 3. At M = 3, 0x50 and 0x51 hold coefficient 8, the a1 of tap
2, so a write meant for c at its M = 2 address changes a memory tap instead. Above the last coefficient
the addresses are unused. COEF_RE(0) resets to 0x4000 (1.0) and all others to 0. CTRL bits 1 and 2 read
as 0. The CAPTURE and ESTIMATE requests are ignored while LOOP is set and while HOLD is set. The data of
LAMBDA_SHIFT is read as unsigned.

STATUS bits. The column Since gives the first revision that has the bit, and in an earlier revision
the bit reads 0, as bit 14 does in all three. txdpd_m3 has every bit of the metal revision.

====  ==========  =====  ========================================================================
Bit   Name        Since  Meaning
====  ==========  =====  ========================================================================
0     CAPTURING   base   a capture is in progress
1     ESTIMATING  base   a block is being estimated, or its correction is being loaded
2     OWNED       base   the estimator owns the shadow bank and the swap
3     LAST_SET    base   set of the last completed capture (0 = A, 1 = B)
4     FRESH_A     base   set A was captured after the latest swap
5     FRESH_B     base   set B was captured after the latest swap
6     HOLD        base   a firmware shadow write was made; captures and blocks wait for firmware's swap
7     FLOOR       metal  live: the d held by the reciprocal unit is below 0.25 (qualified, below)
8     FW_DROP     base   sticky: a firmware shadow write or swap was dropped in the ownership window
9     COV_OVF     base   sticky: a covariance write-back saturated
10    RB_OVF      base   sticky: a readback request was dropped
11    STALE       base   sticky: an ESTIMATE request named a stale set and was ignored
12    CMD_ERR     base   sticky: a command word had an unknown opcode or memory
13    ABORTED     base   sticky: a firmware write or swap aborted a capture or a block
15    CLIP        ECO    sticky: a valid sample was clipped on either rail
====  ==========  =====  ========================================================================

A sticky bit is set by its event and cleared when a STATUS word is put on the stream. An event in the
cycle of the read sets the bit again after the clear, so it is never lost.

CLIP (ECO revision). A sample clips when its filter sum leaves -32768 to +32767 on either rail, so a
sum of exactly +32767 or -32768 is no clip, and bubbles and command slots never set the bit. A clip
counts in the cycle its sample is in the saturator, two cycles before the sample is on tx_out_data, and
a STATUS read counts in the cycle before its word is on status_data. A sample that leaves on TX out one
cycle after a STATUS word therefore clipped in the cycle of that read: the word returns the old flag,
and the next read returns CLIP set. Reset clears the bit. In the base revision it always reads 0.

FLOOR (metal revision). FLOOR is set while the denominator d held by the reciprocal unit is below the
floor, by the same signed compare d < 0x0001_0000 (0.25 in Q14.18) that selects the denominator floor
(spec.rst, Late changes). A negative or zero d and 0x0000_FFFF set it, 0x0001_0000 and 0x0001_0001 do
not. Firmware reads it to see whether the floor engaged in the latest update. The bit is live, not
sticky: a STATUS word carries FLOOR as it stands in the cycle of the read, and a read clears nothing.

The d register has no reset, so FLOOR is qualified by UPD_INTERVAL, all 16 bits of it. UPD_INTERVAL
reads 0x007A (122) at M = 2 and 0x0100 (256) at M = 3, where only bit 8 is set. FLOOR reads 0 while
UPD_INTERVAL reads 0, which is from reset until the first update interval since reset has been measured.
After reset FLOOR is therefore 0, even when d still holds a value below the floor from before the reset,
and no STATUS word carries an unknown bit while d is still unknown after power-up.

In manual mode at M = 2, let edge A accept the ESTIMATE command word. The d register takes d of update n
(n = 0 for the first) at edge A + 85 + 122n, and UPD_INTERVAL takes its first value at edge A + 149. At
M = 3 these edges are A + 156 + 256n and A + 306, because the block's set-up writes 46 entry pairs of
DELTA*I instead of 23 and each update reaches d later. As for CLIP, a STATUS read counts in the cycle
before its word is on status_data. The read in the cycle that ends with a load of d therefore returns
FLOOR of the old d, and the read in the next cycle that of the new d. In the first block after reset,
the first read that can return FLOOR set is the one in the cycle after edge A + 149 (A + 306 at M = 3),
which is also the first read that returns UPD_INTERVAL. After the last update of a block, d and FLOOR
stay as they are until the next block or a reset.

Manual capture and estimation
-----------------------------

With LOOP clear, a write of CTRL with bit 1 set starts a capture into the set after the last one
captured (A after reset). Its first sample is the first sample accepted after the command word, and it
completes at the edge after the one that takes its 256th f. A CAPTURE request during a capture or a
block, and an ESTIMATE request during a block, is ignored. A write with bit 2 set starts a block on the
last captured set if that set is fresh, otherwise it sets STALE and does nothing. A block ends with
the correction and a swap, which make both sets stale. ESTIMATING clears only after that swap has
been made. The first M-1 samples of a set only fill the taps, so a block makes 255 updates at M = 2
and 254 at M = 3.

Requests that meet
------------------

=============================================  =========================================================
Case                                           Outcome
=============================================  =========================================================
Shadow write or SWAP while OWNED               dropped, FW_DROP set; the estimator's load and swap go on
Shadow write or SWAP during a capture or a     the capture or block is abandoned (ABORTED), the
block, before OWNED                            write or swap takes effect; after a write, HOLD is set
                                               until a firmware SWAP, in either mode
Partial shadow write, then SWAP                the active bank takes the whole shadow bank: the written
                                               coefficients and the newest values of the others
SWAP while a capture read is in progress       the readback continues; stored samples do not change
Coefficient read during a swap                 returns the shadow value, which a swap never changes
Coefficient read during the estimator's load   returns the value before or after that coefficient's
                                               update, depending on the cycle; the order is free
CAPTURE or ESTIMATE while LOOP is set          ignored
Capture read of the set being captured         returns old and new samples, in an order that is free
Capture read while the estimator reads the     the estimator goes first; the packet has gaps
same set
Two readback requests close together           answered in order, one packet after the other
Command word between samples                   applied at once; the command's slot is a bubble on TX out
LAMBDA_SHIFT, STEP, DELTA, GLB written during  used from the next block on
a block
LB_DELAY written during a capture              used from the next capture on
=============================================  =========================================================

In manual mode, with edge A accepting ESTIMATE, OWNED is set from edge A + 31124, the last covariance
write of the last update, to edge A + 31140, where ESTIMATING clears (A + 65002 to A + 65022 at M = 3).

Scan
----

With scan_en high and clk at 100 MHz, every register but the reset synchronizer's first stage shifts
from scan_in[i] to scan_out[i] in 16 chains of 428 or 429 flops (523 or 524 in txdpd_m3). The flops of
the kit's scan cells have an inverting output, so a chain passes its data true or inverted according to
the number of inversions along it, which the chain list of the layout gives. With scan_en low, scan_out
shows the last register of each chain, which may be unknown after reset until that register is written.

Reset
-----

rst_n resets the whole block, and must be low for at least 16 cycles with the clock running. The
internal reset follows rst_n three edges later. In reset, tx_in_tready, tx_out_valid and status_valid
are low, loopback samples are ignored, all registers return to their reset values, a capture, block or
readback in progress is abandoned without a last word, and queued readback requests are lost. The
memories keep their contents, but both capture sets are stale after reset. Counting the rising edges
that sample rst_n high, tx_in_tready goes high just after the third, so the first beat can be accepted
at the fourth.
