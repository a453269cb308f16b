txdpd specification
===================

txdpd is the transmit predistorter of one transmit chain. It sits between crest-factor reduction and
the DAC interface, takes one complex sample per cycle at 1.06 GHz, and corrects IQ gain and phase
imbalance, LO leakage and mild PA memory effects with a widely linear memory polynomial. A recursive
least-squares (RLS) estimator fits the polynomial from loopback captures, and the block applies the
result to itself between blocks of samples. Ports, packets and registers are in interface.rst, and
this page is the reference for everything behind them.

Model
-----

For each tap m = 0 .. M-1 the filter takes two basis samples, the rounded input x(n-m) and its cubic
term q(n-m) = x(n-m)|x(n-m)|^2. Each basis sample u enters through a direct and a conjugate
coefficient, a*u + b*conj(u), which is computed as a real 2x2 product::

    re_out = (ar + br)*ur + (bi - ai)*ui
    im_out = (ai + bi)*ur + (ar - br)*ui

A tap therefore costs eight 12 x 12 multipliers and the filter 8M. The complex DC term c is added to the
sum, and the output saturator clips each rail to 16 bits. The estimator solves for N = 4M+1 complex
unknowns, ordered as its regressor::

    phi = [ x(n), q(n), conj(x(n)), conj(q(n)), x(n-1), ..., conj(q(n-M+1)), 1 ]

Coefficient i is the one that multiplies phi_i: index 4m is a1 (direct, on x), 4m+1 is a3 (direct, on
q), 4m+2 is b1 (conjugate, on x), 4m+3 is b3 (conjugate, on q), and index 4M is c. The build parameter M
is 2 (accepted range 2 to 4), so N = 9. M was set at the first synthesis to come nearest the planned
50,000 cells (Units and size). The derivative txdpd_m3 builds the metal revision's RTL at M = 3,
so N = 13 (Derivative at M = 3).

Number formats
--------------

Values are two's complement. Qa.b has a bits left of the binary point, sign included, and b bits right
of it. Every narrowing that drops fraction bits rounds to nearest with ties away from zero, as in the
floating-point multiplier of the EDAboard thread "Floating point multiplication using VHDL" (the
description at the head of its multiplier code), and then saturates to the narrower width. For a signed integer v and a shift s >= 1::

    rnd(v, s) = (v + 2^(s-1) - (v < 0)) >> s        (arithmetic shift)
    sat_w(v)  = min(max(v, -2^(w-1)), 2^(w-1) - 1)

so rnd(5, 1) = 3, rnd(-5, 1) = -3, rnd(-6, 2) = -2. Where a width leaves room for every value that can
reach it, the saturation is named below as unreachable and is not built.

=====================  ========  ==========  ==============================================
Quantity               Width     Format      Note
=====================  ========  ==========  ==============================================
TX in sample x         16        Q1.15       each rail, I in bits 15:0, Q in 31:16
basis x12              12        Q1.11       sat12(rnd(x, 4))
squared magnitude m2   13 (uns.) Q2.11       rnd(x12r^2 + x12i^2, 11), at most 4096
cubic basis q12        12        Q2.10       rnd(x12 * m2, 12), holds -2 (twice full scale)
shadow coefficient     16        Q2.14       a, b and c, each rail
active matrix entry    12        Q2.10       sat12(rnd(sum of two shadow rails, 4))
active DC term         16        Q2.14       copied unchanged
product on x12         18        Q3.15       rnd(x12 * entry, 6), saturation unreachable
product on q12         19        Q4.15       rnd(q12 * entry, 5), saturation unreachable
filter sum             23        Q8.15       exact sum of 4M products per rail plus 2*c
TX out sample y        16        Q1.15       sat16(filter sum), a clip if it saturates
loop gain g_lb         16        Q2.14       register, reset 1.0
=====================  ========  ==========  ==============================================

The estimator works on the formats below. The conjugate entries of phi are formed exactly inside the
products (by the sign of the partial products), so conj(q) of a rail at -2.0 counts as +2.0 although
+131072 does not fit the 18-bit operand. Its multiplier operands are 28 and 18 bits, and every
complex product goes exactly into a 48-bit accumulator, which wraps (the formats keep realistic signals
far from the wrap; a wrap is not detected).

=====================  ========  ==========  ==============================================
Quantity               Width     Format      Note
=====================  ========  ==========  ==============================================
regressor phi_i        18        Q2.16       x: X << 1, q: Q << 2, constant: 65536 (note)
covariance P_ij        28        Q8.20       upper triangle, diagonal imaginary part 0
initial diagonal       16        Q8.8        register DELTA, signed, written as DELTA << 12
g = P*phi              28        Q10.18      sat28(rnd(acc, 18))
denominator d          32        Q14.18      sat32(lambda_int + rnd(acc, 16))
reciprocal mantissa y  18        Q1.17       unsigned, 0.5 < y <= 1 before saturation
gain k                 18        Q2.16       sat18(rnd(g * y_signed, 1 + p))
a priori error err     28        Q4.24       sat28(rnd(acc, 16))
weights w              28        Q4.24       cleared at the start of a block
=====================  ========  ==========  ==============================================

Forward path
------------

The forward path takes one complex sample per cycle. A configuration word or an idle slot takes the
place of a sample and leaves a bubble (tx_out_valid low) in the same position of the output stream.
Nothing ever stalls the stream: tx_in_tready is low only in reset.

Basis. Each rail of x is rounded to x12 = sat12(rnd(x, 4)). The squared magnitude is formed exactly,
m2 = rnd(x12r^2 + x12i^2, 11) (13 bits, unsigned), and each rail of q is q12 = rnd(x12 * m2, 12).
Note that an input rail of 32760 rounds to 2048, which saturates to 2047 (0.99951), and that both rails
at -32768 give q12 = -2048 on both rails (-2.0). q12 spans -2048 to 2046, so its saturation is
unreachable and not built.

Taps. A delay line holds x12 and q12 for taps 0 to M-1. Bubbles do not advance it, so the taps always
hold the last M samples. Reset clears the taps to zero.

Filter. For each tap and each basis (x12 or q12) the active bank holds four 12-bit entries::

    e11 = sat12(rnd(ar + br, 4))    e12 = sat12(rnd(bi - ai, 4))
    e21 = sat12(rnd(ai + bi, 4))    e22 = sat12(rnd(ar - br, 4))

where ar, ai, br, bi are the shadow values (Q2.14) of the coefficient pair. The products e11*ur,
e12*ui (real rail) and e21*ur, e22*ui (imaginary rail) are each rounded to Q.15 (shift 6 on x12,
shift 5 on q12) and summed exactly with the DC term (2*c, the Q2.14 value as Q.15). The sum saturates
to 16 bits, and a saturation of either rail is a clip.

Latency. A sample accepted at rising edge n appears on tx_out_data with tx_out_valid from edge n+12,
so a testbench that drives on one edge and samples on the next sees 13 cycles. The stages are the
input register, decode, four basis stages, two multiply and round stages, three adder-tree stages, DC
add and saturate, and the output register. The loopback alignment assumes at most 16.

Coefficient register
--------------------

The coefficient register has a shadow bank (N complex values, 16 bits a rail) and an active bank (the
12-bit matrix entries of the 2M filter pairs and the 16-bit DC term). Firmware writes the shadow bank
through the register interface, and the estimator adds its correction to it through an update port,
one coefficient a cycle. A swap is a parallel copy of the whole shadow bank into the active bank, with
the rounding above, so the shadow bank never changes in a swap and always holds the newest set.

A swap takes effect between two samples. The DC term's copy is delayed by the pipeline stages between
the multiplier inputs and the DC add, so every output sample is computed wholly with the old set or
wholly with the new one, and the samples after the first new one are all new.

Reset values: the shadow and the active bank hold the identity (a1 of tap 0 equal to 1.0, all other
coefficients 0), so the block passes the rounded input through.

Learning loop
-------------

A block of estimation runs on one capture set. A set holds 256 consecutive samples of the input x
(16 bits a rail), its cubic term q (q12 << 4, Q2.14) and the loopback sample f aligned to x. The two
sets, A and B, are used alternately.

Loopback alignment. The observation receiver returns f(n), the loopback of output sample y(n), on
lb_in with lb_in_valid, exactly LB_DELAY cycles (register, 0 to 1023) after y(n) was on tx_out with
tx_out_valid, and it repeats tx_out_valid's gaps. The delay counts clock cycles, never valid samples, so
bubbles before and during a capture do not shift the pairs. Firmware measures the loop delay and writes
LB_DELAY.

Capture. A capture writes x(n) and q(n) of 256 consecutive input samples into the target set, and
f(n) of the same samples as they arrive. A capture clears FRESH of its set when it starts. It completes
when the 256th f has been written, and the set is then fresh, unless a swap was made during the
capture. Every swap, from firmware or from the estimator, makes both sets stale, and a stale set is
never estimated.

Estimation of a block. The estimator takes LAMBDA_SHIFT (L), STEP (s), DELTA and g_lb when the block
starts, clears w, and writes DELTA*I into the covariance copy that the first update reads. It then makes
257-M updates, for n = M-1 .. 255, since the first M-1 samples of a set only fill the taps. After the
last update it adds 2^-s*conj(w) to the shadow bank and requests a swap. One update is, in exact
integer arithmetic (all products complex, P_ji = conj(P_ij) for j > i)::

    phi     regressor of sample n from X[n-m], Q[n-m] as in Model
    g_i     = sat28(rnd(sum_j P_ij * phi_j, 18))
    d       = sat32(lambda_int + rnd(Re sum_i conj(phi_i) * g_i, 16))
    err     = sat28(rnd((X[n] << 25) - ((g_lb * F[n]) << 11) - sum_i conj(w_i) * phi_i, 16))
    (y, p)  = reciprocal of d, below
    k_i     = sat18(rnd(g_i * y_signed, 1 + p))
    w_i     = sat28(w_i + rnd(k_i * conj(err), 16))
    t_ij    = P_ij - rnd(k_i * conj(g_j), 14)                       (j >= i)
    P_ij    = sat28(t_ij + rnd(t_ij, L))                             (imaginary part 0 for i = j)

Each rnd and sat acts on the real and imaginary parts apart. The last line is the division by the
forgetting factor lambda = 1/(1 + 2^-L), L from 8 to 12, which is an exact shift and add. lambda_int is
the integer nearest to 2^(18+L)/(2^L+1): 261124, 261633, 261888, 262016 and 262080 for L = 8 to 12.
A saturation in the covariance write-back sets the sticky status bit COV_OVF. Directions with no
excitation (silent input, or q below one LSB) grow by 1/lambda each update, at most 2.7 times over a
block at L = 8.

Reciprocal. The reciprocal unit takes the magnitude a = min(|d|, 2^31 - 1) (31 bits; a = 0 is taken as
1 with the sign positive), finds the position p of its leading one (0 to 30), and normalizes it to the 18-bit mantissa
m = a >> (p-17) or a << (17-p) (truncated), so that m/2^17 lies in [1, 2). A 64-entry table indexed by
bits 16:11 of m gives the seed::

    y0 = nearest integer to 2^24 / (129 + 2*index)

and two Newton steps refine it, each on the unit's own 18 x 18 multiplier::

    t = rnd(m * y, 17)
    y = rnd(y * (2^18 - t), 17)

The result saturates to 2^17 - 1, and y_signed is y with the sign of d. Then 1/d = y_signed * 2^(18-p)
/ 2^17, which is why k takes a shift of 1 + p.

Correction. After the last update, shadow coefficient i becomes sat16(shadow_i + rnd(conj(w_i), 10 +
s)) for each rail, with s from 0 to 7 (register STEP). The recursion fits e = w^H*phi with e = x -
g_lb*f, so the correction is conj(w).

Loop control. With CTRL.LOOP set, the block runs the loop by itself: it waits SETTLE cycles, captures
into the set after the last one captured, estimates that set, adds the correction, swaps, and starts
again with the settle delay. A capture is therefore armed only after the swap that applied the previous
estimate, and a set taken under older coefficients is never estimated. Firmware can also run the steps
one by one with the CAPTURE and ESTIMATE requests of CTRL while LOOP is clear (interface.rst). The
estimator's swap puts on air a set that computes every sample accepted from some edge S on, and the
next capture starts with the first sample accepted at or after edge S + SETTLE + 3. After a firmware
SWAP accepted at edge k, whose set computes every sample accepted after it, the next capture starts
with the first sample accepted at or after edge k + SETTLE + 1.

Setting and clearing LOOP. When LOOP is cleared by a CTRL write accepted at edge k, the loop starts
nothing after edge k+3, and a capture or block that it has started runs to its end. When LOOP is set
during a manual capture or block, that capture or block runs to its end, and the loop does not
estimate a manual capture. Its settle delay counts from the LOOP write, or from the swap that ends a
manual block, and its first capture waits for the manual capture to complete.

Ownership of the shadow bank. From the last covariance write of the estimator's last update until its
swap, the estimator owns the shadow bank and the swap. A firmware shadow write or swap request in that
window is dropped and sets the sticky bit FW_DROP. Outside the window, the first firmware shadow write
or swap request aborts any capture or block in progress (sticky bit ABORTED when one was in progress).
From an accepted shadow write until firmware's accepted swap or a reset, HOLD is set, and in either
mode the loop holds and CAPTURE and ESTIMATE requests are ignored. After that swap the loop waits the
settle delay and arms a fresh capture. A firmware set therefore goes on air whole when firmware reads
FW_DROP clear before its SWAP, or else writes the set again, and only corrections measured under it
are added to it.

Covariance banks and schedule
-----------------------------

The upper triangle of P has T = N(N+1)/2 entries (45 at M = 2, 91 at M = 3), numbered row by row. Entry
t is kept in bank t mod 4 at address t div 4, with real and imaginary parts in separate 64 x 28 macros.
Each of the four banks has an A and a B copy. Each update reads one copy and writes the other, so no
single-port macro is read and written in one cycle, and the next update reads the copy just written.

An update is started every INTERVAL cycles: 122 at M = 2 (256 at M = 3, 438 at M = 4). The interval
may grow at most with N^2 from 256 cycles at N = 13, which allows 122.7 at M = 2. Its phases are g = P*phi on both lanes (one entry a cycle,
lane 0 along the row, lane 1 scattering conj(P_ij)*phi_i to g_j off the diagonal), s = phi^H*g, the
reciprocal with the a priori error computed on the lanes meanwhile, the gain k, the weights, and the
covariance write-back at two entries a cycle. The update's length, from its start to its last
covariance write, is less than the interval: 109 cycles at M = 2 (184 at M = 3, 283 at M = 4). The registers UPD_INTERVAL and UPD_CYCLES report both,
measured by the block, for the testbench's figures.

Clocks, reset and modes
-----------------------

There is one clock, clk: 943 ps in functional mode and 10 ns in scan shift. The clock runs during
reset. Clock gates are instances of the clock_gate wrapper, whose test enable is scan_en and whose
enable is ORed with the local reset. The two coefficient banks, the estimator between blocks and the
capture write path are gated.

rst_n is active low and asynchronous to clk. A two-stage synchronizer followed by one more register
gives the internal reset, and every other register takes a synchronous reset from it, so the internal
reset follows rst_n after three clock edges in both directions. rst_n must stay low for at least 16
cycles of clk (the reset's minimum length). That covers the synchronizer and the reset register (3
cycles), the longest pipeline whose valid bits must clear (13), and leaves a margin. The memories are
not cleared by reset. What reset does and when the ports work again is in interface.rst.

Modes are func (scan_en = 0) and shift (scan_en = 1, clk at 100 MHz). Every register but the
synchronizer's first stage is scanned, in 16 chains of about equal length, stitched by placement. No
chain ends on the synchronizer's first stage.

Units and size
--------------

The first synthesis counted 46,024 cells at M = 2, 55,042 at M = 3 and 64,604 at M = 4, with the
synthesis script of tools/ at the slow corner (runs/ gives the run), so M = 2 was chosen. The estimator
came out larger than planned, mostly in its register files, where the scatter lane's 48-bit partial sums
share storage with g. The counts below are of the M = 2 netlist of the frozen RTL, before scan and
placement (45,802 cells, run 004), and of the derivative's netlist at M = 3 (55,034 cells, synthesis of
the derivative, run 010). The derivative is built from the metal revision's RTL, so its counts include
the late changes.

=================  ==============================================================  =======  ======  ======
Unit               Function                                                        Plan     M = 2   M = 3
                                                                                   (M = 3)
=================  ==============================================================  =======  ======  ======
u_rx_decode        TX in register, splits samples from command words               1,000    115     115
u_regs             registers, loop control, readback engine, status stream         2,500    1,326   1,436
u_basis            x12, m2 and q12, pipelined                                      2,500    1,319   1,311
u_taps             delay line of x12 and q12                                       800      96      193
u_filter           8M multipliers, rounding, adder trees, DC add                   13,000   7,047   10,460
u_sat              output saturator and TX out register                            600      284     160
u_coef             shadow and active banks, update port, swap                      3,000    3,603   4,937
u_capture          capture control, alignment counter, six capture macros          1,200    997     1,024
u_est/u_est_seq    estimator sequencer, regressor load, covariance bank port       3,000    2,235   2,275
u_est/u_est_lane*  two complex MAC lanes, 28 x 18 bits into 48-bit accumulators    16,000   16,255  17,426
u_est/u_est_vec    register files for g, phi, k and w                              3,500    7,228   9,748
u_est/u_recip      reciprocal unit                                                 2,500    1,918   1,853
u_est, other       covariance bank multiplexers, clock gate                        -        2,872   3,239
top, other         reset synchronizer, glue                                        -        507     857
Total                                                                              49,600   45,802  55,034
=================  ==============================================================  =======  ======  ======

Floorplan
---------

The core is a 2:1 rectangle sized in whole rows for 45% starting utilization. After the scan swap the
cells take 7,074 um2 and the macros 3,511 um2, so the core needs 23,524 um2, a height of 108.45 um. That
rounds up to 402 rows of 0.27 um, 108.54 um, and the width is twice that, 217.08 um or 4,020 sites, at
44.93%. The die adds 2.16 um on each side. The data flow runs west to east along the north half, and
the estimator fills the south half. The scripts fix the macros, the pins and the ECO rooms; the
timing-driven placer puts each unit near the pins and macros it connects, so the regions below are the
planned ones and the layout picture in the README shows where the units came to lie.

==================  ================================================================================
Region              Contents
==================  ================================================================================
north-west          TX in pins on the west edge, u_rx_decode, u_regs, u_basis
north, middle       u_taps, u_filter and u_coef
north-east          u_sat and the TX out pins on the east edge
south-west          six capture macros flush with the south edge, in three mirrored pairs whose pins
                    face a 10.8 um channel; u_capture; loopback pins on the south edge, west part
south, middle       sixteen covariance macros in two columns of eight, flush with the south edge and
                    0.24 um apart, pins facing a lane channel of 18% of the core width between the
                    columns, which holds the lanes and u_est_vec; u_est_seq and u_recip north of them
south-east          status pins on the south edge, east part
north edge          clk and rst_n in the middle, scan_en, scan_in and scan_out
==================  ================================================================================

Every macro has a 1 um halo. Signals route on M2 to M7 (M1 holds the cell pins) and the clock tree on
M5 to M7. The standard-cell rails on M1 and M2 are joined by via stacks to M9 straps of 0.48 um at a
2.16 um pitch and to M8 straps of 0.36 um every 40 rows, and the macros' M4 supply pins are reached by
stacks of their own, so no supply strap runs on M3 to M7. The block's supply pins are the M9 straps.
About 10% free area is kept near u_recip, u_sat and the readback engine of u_regs, and 32 groups of
spare gates (NAND2, NOR2, INV, AOI22, OAI22, BUF, inputs tied) are spread over the core.

Memories
--------

=================  =====  ====================================================================
Macro              Count  Use
=================  =====  ====================================================================
fakeram7_64x28     16     covariance banks 0 to 3, real and imaginary, copies A and B (sram_cov)
fakeram7_256x32    6      capture sets A and B, each with x, q and f (sram_cap)
=================  =====  ====================================================================

Both macros are single port with a registered read (rd_out valid after the edge that takes the
address), and each stands behind its wrapper. The kit has a typical view only, so every figure that
rests on them is an estimate.

Late changes
------------

The block has three revisions, which CAP tells apart by its REV field (interface.rst):

==============  ===  ==============================================================================
Revision        REV  Content
==============  ===  ==============================================================================
base            0    the RTL as frozen
ECO revision    0    the base with the denominator floor and the sticky clip flag
metal revision  1    the ECO revision with the FLOOR status bit and the revision number
==============  ===  ==============================================================================

The derivative txdpd_m3 has the metal revision's RTL at M = 3 and REV = 1, so CAP tells it apart by its
M field (Derivative at M = 3).

Two changes follow netlist freeze. Together they make the ECO revision, which is built as scripts on
the routed database of the base (eco/), with the clock tree frozen and at most 2% of the instances
moved. Each change is also a patch of the RTL in eco/, which make applies to a copy under build/eco,
and each ECO netlist is proved equal to the frozen RTL with the changes made up to it. The base
revision has neither change. A third change makes the metal revision, described at the end of this
section.

Denominator floor. The reciprocal unit takes max(d, FLOOR) in place of d, as a signed comparison, with
FLOOR = 0.25 (2^16 in Q14.18). The floor is selected when d is negative or when bits 30:16 of d are all
zero, so negative, zero and small positive denominators are all caught. It sits between the d register
and the first stage of the reciprocal (complement and zero test), so the base keeps slack on that
stage for it. A negative DELTA makes the covariance negative definite, which gives a test the
denominators it needs.

In the layout the floor is built from new cells. Every pin of the first stage that reads a copy of a
bit of d (the register output or one of its buffered or inverted copies) is moved to a floored copy of
the same bit and polarity, one gate each, so the register, its hold path and the scan chain keep the
raw value. A compare of four AND gates, an inverter and two select gates drives them through six
buffers.

Sticky clip flag. STATUS bit 15 (CLIP) is set when the output saturator clips either rail of a valid
sample, and cleared like the other sticky bits when a STATUS word is put on the status stream. A clip
in the cycle of that read sets it again. Reset clears it, and it reads 0 in the base revision.

Synthesis removed the saturator's unused clip output from the base netlist, so the flag takes each
rail's clip from the two select nets that every low output bit of the rail reads. The flag is one scan
flop on the nearest ungated clock leaf, placed in scan chain 7 (428 flops in the base, 429 in the ECO
revision), with 17 gates for the clip, the read of STATUS and the OR into bit 15 of the status
register.

ECO room. About 10% of free area is left near u_recip, u_sat and the readback engine, and groups of
spare gates (no spare flops) are scattered over the core. The changes above use new cells in those
rooms and leave the spare gates for later metal-only fixes.

FLOOR status bit and revision number. The metal revision is made on the routed ECO revision from its
spare gates and changes only the wiring, so no cell may be added, removed, resized or moved. Its RTL
is the ECO revision's with eco/c_floor_status.patch, which make applies to a copy under build/metal.
The patch adds no register, because there are no spare flops. STATUS bit 7 (FLOOR) is the compare of
the denominator floor, brought out of the reciprocal unit (below_floor), ANDed in the register block
with the test that UPD_INTERVAL is not 0. The compare reads the d register, which has no reset and
holds d of the latest update, so FLOOR is live and a read does not clear it. The AND keeps FLOOR at
0 from reset until the first update interval has been measured, when d may still hold a value from
before the reset or be unknown after power-up. The cycles in which d and UPD_INTERVAL change are in
interface.rst.

CAP bits 7:4 hold the revision number REV, a constant of the register block, 1 in the metal revision.
They read 0 in the base and the ECO revision, whose testbenches compare the whole CAP word with
0xD102.

RTL freeze
----------

The RTL was frozen at commit 15be429, after the first whole sign-off of the layout. rtl/ keeps it as
it is, and every change since comes as a patch that make applies to a copy, with an ECO on the routed
database. The outline is fixed with the freeze, and flow/settings.tcl gives it: the core is 217.08 x
108.54 um (4,020 sites by 402 rows, 23,562 um2), placed 2.16 um inside a die of 221.40 x 112.86 um
(24,987 um2).

The first change mends a fault of the frozen RTL: HOLD is a register of its own (Ownership of the
shadow bank), and while it is set the loop control runs as with LOOP clear and the manual CAPTURE and
ESTIMATE requests are ignored. eco/hold.patch adds it to the copy in build/hold/src, from which every
level's sources start, and eco/hold.tcl makes the same change on a routed database. On the frozen
base it adds one scan flop and 17 gates:

==================================  ===============================================================
Part                                Cells
==================================  ===============================================================
HOLD register                       SDFHx1, on an existing clock leaf and scan chain, and an
                                    inverter for its true output
set and clear                       the D nets of the coefficient register's first write and swap
                                    stages, which carry both requests cleared by reset; two
                                    inverters, a NAND2 and an AND3 with a copy of reset
LOOP as the loop control reads it   two NOR2 and an inverter, into the pins of the loop-state and
                                    settle registers' cone that read LOOP
CAPTURE and ESTIMATE requests       an AND2 on the command bit of each decode gate
STATUS bit 6                        an AO22 at the status register's D, with the address decode of
                                    a register word at 0x02 (six gates)
==================================  ===============================================================

The pins that the script moves are found by their registers, not by name. LOOP's pins are those of
the loop-state and settle registers' cone that read a copy of LOOP. A command bit is also data for the
register writes, so the search follows each gate whose output also reaches a configuration register
or the forward path and takes the first pins beyond, where the request goes on alone. The base's
sign-off runs on this layout. The ECO revision makes the floor and the clip flag on the frozen base,
as released, and then HOLD on the result, so the metal revision finds its signals on the layers that
it may change. txdpd_lp takes the same script on its frozen netlist before its layout (Low-power
implementation), and the derivative is a layout of the mended RTL. Each netlist that the script
writes is proved equal to its level's RTL.

Derivative at M = 3
-------------------

txdpd_m3 is the block at the memory depth that the estimator was planned for. The revisions run at M = 2
with 9 unknowns and an update interval of 122 cycles, within a bound scaled down from the 256 cycles set
for 13 unknowns. The derivative builds M = 3, so the 256-cycle interval is measured, not scaled. It is a
new layout, not an ECO. Its ports, clock, modes, port budgets and 22 macros are those of the revisions,
and it has an outline and a sign-off configuration of its own (signoff/txdpd_m3.toml).

Its RTL is the metal revision's with M = 3 and the top module renamed txdpd_m3. ``make m3-source``
builds it under build/m3/src from the metal revision's sources, m3/rtl.patch and the derivative's own
test changes in m3/tests.patch, with the top in rtl/txdpd_m3.v. The frozen RTL and the three revisions
stay as released. The figures that change with M are these:

================================  ==================  ==================
Figure                            revisions (M = 2)   txdpd_m3 (M = 3)
================================  ==================  ==================
unknowns N                        9                   13
covariance entries T              45                  91
filter multipliers                16                  24
products in each rail's tree      8                   12
update interval (cycles)          122                 256
update length, schedule (cycles)  109                 184
updates a capture set             255                 254
coefficient registers             0x40 to 0x51        0x40 to 0x59
CAP                               0xD102 or 0xD112    0xD113
scan chains                       16 of 428 or 429    16 of 523 or 524
================================  ==================  ==================

Memories. Entry t of the covariance stays in bank t mod 4 at address t div 4. With T = 91, banks 0 to 2
hold 23 entries (addresses 0 to 22) and bank 3 holds 22 (addresses 0 to 21), so each of the same sixteen
64x28 macros uses at most 23 of its 64 words. The capture sets keep 256 samples in the six 256x32
macros. The register files of g, phi, k and w grow from 9 to 13 entries, and the scatter lane's partial
sums with them.

Schedule. The phases of Covariance banks and schedule give 184 cycles from an update's start to its last
covariance write at M = 3, within the interval of 256 cycles. UPD_INTERVAL then reads 0x0100, the first
interval that sets bit 8, and FLOOR's qualifier reads all 16 bits of it. The sustained run measures
184 cycles in each 256-cycle interval (run 010).

Forward path. Each rail's adder tree sums 4M = 12 products, so the three tree stages hold four adder
levels where they held three at M = 2. The forward latency stays 13 cycles, with the DC term's delay of
five stages, as long as the routed layout keeps the tree's worst path within the clock
(design_review.rst, D1). The synthesis estimate of run 010 meets the clock with 50 ps to spare, and its
latest path runs from a u_taps history register to a u_filter product register, through a multiplier and
not through the tree. If the tree needs a fourth stage, the latency becomes 14 cycles (within the 16
that the loopback alignment assumes), the DC term's delay and the minimum reset length each grow by one
cycle, and this page and interface.rst will give the new figures.

Reset. The minimum reset length stays 16 cycles. It covers the synchronizer and the reset register (3
cycles) and the longest pipeline whose valid bits must clear, which is the 13-cycle forward path at both
depths. The estimator's pipelines do not grow with M, and its sequencer returns to idle in the first
cycle of the internal reset.

Scan. Synthesis gives 8,371 registers and the placement adds none. Every register but the synchronizer's
first stage is scanned, so the 16 chains hold 8,370 flops, 523 or 524 each in the placement of run 010
(build/m3/pnr/scan_chains.txt).

Outline. The outline below was derived from the derivative's netlist before its first placement, in
the steps of the base's derivation (Floorplan). Since its first full pass (run 010) it is fixed:
flow/settings.tcl gives it as 4,290 sites by 429 rows, the floorplan check holds it, its limits hold
die_area_um2 between 28,345 and 28,360 um2, and a change of outline is a change of the specification.

================================  ======================  ======================
Step                              txdpd                   txdpd_m3
================================  ======================  ======================
standard cells after scan swap    7,074 um2               8,520.2 um2
macros                            3,511 um2               3,511.2 um2
core needed at 45%                23,524 um2              26,736.4 um2
rows of 0.27 um                   402, 108.54 um          429, 115.830 um
width, sites of 0.054 um          217.08 um, 4,020        231.660 um, 4,290
core area                         23,562 um2              26,833.2 um2
starting utilization              44.93%                  44.84%
die, 2.16 um margin               221.40 x 112.86 um      235.980 x 120.150 um
die area                          24,987 um2              28,353.0 um2
================================  ======================  ======================

The derivative's cells are 7,910.0 um2 from synthesis and 610.2 um2 of growth in the scan swap. Its
needed core gives a height of 115.62 um for a 2:1 rectangle, which rounds up to 429 rows. The mended
RTL's netlist (RTL freeze) takes 8,527.4 um2 after the scan swap and starts at 44.86% on this outline
(run 015).

Floorplan. The regions are the base's, scaled to the outline, and the capture pairs stay in the
south-west as in the base. The covariance columns start at x = 129.492 um (west, MY) and 184.464 um
(east, R0) from the die's lower-left corner. The lane channel between them is 0.344 x s x W wide, with s
the share of the cell area in the two lanes and u_est_vec and W the core width. At M = 2, s = 52.3%
gives 39.096 um, the base's 18% of the width, and at M = 3, s = 50.6% gives 40.338 um. The derivative
keeps no ECO rooms, because its RTL already has the late changes, and it spreads the 32 spare groups as
the base does.

Names. The top module and every hand-off view are named txdpd_m3, so that a library can hold both blocks
(integration.rst).

Low-power implementation
------------------------

txdpd_lp is a new implementation of the metal revision that draws less power on the sustained
workload. The four chains of the radio carry four blocks, so each block's power counts four times.
Its bench, ports, pins, clock, modes, port budgets and 22 macros are the metal revision's, and CAP
reads 0xD112, so firmware and the loopback alignment see no difference. Its RTL is the metal
revision's with one change, a clock gate in each SRAM wrapper (lp/rtl.patch, applied to a copy in
build/lp/src). Its netlist has clock gates inferred by synthesis, its outline is its own, and a power
recovery stage follows routing. It has its own sign-off configuration (signoff/txdpd_lp.toml), whose
limits are the base's with a goal of at most 87.4 mW on the whole run test=workload, in func mode at
SS, and a goal on the die area of its fixed outline.

The RTL's top module stays txdpd, since the bench instantiates it. After sign-off the hand-off step
renames the top cell to txdpd_lp in every view, the routed database included, so a library can hold
txdpd_lp beside the released txdpd (integration.rst). CAP does not tell the two apart.

Power
~~~~~

The sign-off's power check counts each macro's Liberty power and adds the macro powers of the
specification (1.4 mW for each fakeram7_256x32 and 0.5 mW for each fakeram7_64x28) on top. The
Liberty views charge 1.345 pJ on each edge of the macro clock pin, rising or falling, whether or not
the chip enable is high, so a macro whose clock runs in every cycle takes 2.85 mW. Run 012 split the metal
revision's 97.2 mW on the workload as follows:

============================  =======  =====================================================
Part                          mW       Note
============================  =======  =====================================================
macros, Liberty               61.27    clock pins 58.4, leakage 2.84
macros, specification         16.40    fixed
clock tree                    2.66     261 buffers
flops                         8.39     6,857 flops
logic and buffers             8.46     of which 1.96 in hold and repair buffers
total                         97.19
============================  =======  =====================================================

A layout of the same RTL could change only the 19.5 mW outside the macros, and run 013 took that part
to 16.4 mW with inferred gates, the tree's sizing and threshold recovery, 94.1 mW in all. The macros'
clock-pin energy is the lever: in the workload the capture macros' chip enables are high in 0.8% of
the cycles and the covariance macros' in 12 to 13%, while their clocks ran in 100% and 90.6% of them.
With a gate on each macro's clock, opened by its chip enable, the clock-pin energy follows the access
rate. Run 014 measured 41.4 mW on the same workload:

============================  =======  =====================================================
Part                          mW       Note
============================  =======  =====================================================
macros, Liberty               8.77     clock pins 5.93, leakage 2.84
macros, specification         16.40    fixed
clock tree                    1.78
flops                         6.52     6,857 flops
logic and buffers             7.97     of which 1.73 in hold and repair buffers
total                         41.44
============================  =======  =====================================================

A capture macro's clock pin now takes about 0.022 mW and a covariance macro's 0.35 to 0.39 mW, which
are 0.8% and 12.4% to 13.6% of the ungated figure.

Macro clock gates
~~~~~~~~~~~~~~~~~

sram_cap and sram_cov each gate their macro's clock through macro_clock_gate, a wrapper around one
ICGx8DC_ASAP7_75t_L. The gate's enable is the macro's chip enable (ce_in), and its test input is
scan_en, so in shift mode every macro sees the shift clock as in the released revisions. Outside the
wrappers, the only change is the scan_en connection to each of the 22 instances.

The gate drives one macro clock pin of about 25 fF. ICGx2_ASAP7_75t_L, the cell of the register
gates, takes 80 to 88 ps into that load at SS with a rise transition near 140 ps, while the x8 cell
takes about 38 ps. Its simulation model is tests/cells/ICGx8DC_ASAP7_75t_L.v. The netlist simulations
build every other cell's model from its Liberty function and stop on a latch or statetable cell that
has no model of its own, so a gate cell without a model cannot pass unnoticed.

Every chip enable is a register output (macro_enable in capture, enable_a and enable_b in est_seq), so
each gate's enable path runs from one flop to one gate, and the clock-gating check times it. The
capture macros' gates run off the free clock. The covariance macros' gates stay behind the
estimator's gate (u_est.u_clock_gate), so each macro keeps the clock branch that its instance had and
the change stays inside the wrapper. A macro gate takes the place of the buffer that fed the macro,
so it adds no depth against the registers of its branch.

A macro that gets no clock edge must do what it does at an edge with ce_in low, which the macro models
define as keeping rd_out and every word. A proof that compares gated and ungated wrappers cannot close
by induction, since two memories that differ in one word agree at the outputs until that word is
read. Two proofs take its place (make lp-proofs, in CI):

- The gate, on its model, passes a rising edge exactly when the clock rises with the enable or the
  test input high in the low phase before the edge. Its output is low while the clock is low and does
  not change while the clock stays high (tests/proofs/gate.sby, abc pdr).
- One clock edge with ce_in low leaves rd_out and the word at any address unchanged, on both macro
  models (tests/proofs/macro.sby, k-induction).

Each proof must end on its pass line, so an undecided proof fails. make lp-proofs-bad runs them on
broken copies (the gate's enable inverted, a model that loads rd_out with ce_in low, and one that
writes with ce_in low) and requires each to fail. The synthesized and placed netlists are proved equal
to the level's own RTL.

Register clock gating
~~~~~~~~~~~~~~~~~~~~~

Synthesis turns register enables into clock gates of one cell, ICGx2_ASAP7_75t_L, the cell of the
clock_gate wrapper. A gate serves at least 8 flops and at most 64, and each enable gets its own gates,
so no gate serves two register-file entries. The netlist has 101 inferred gates for 3,436 of its
6,857 flops:

=================  =====  ============================================================
Unit               Gates  Registers gated
=================  =====  ============================================================
u_est/u_est_vec    40     every entry of g, k and w, the regressor taps, the error
u_coef             27     shadow and active coefficients, each behind its bank's gate
u_regs             11     configuration registers
u_est/u_recip      7      normalizer and Newton steps
u_capture          6      capture control behind the write gate
u_est/u_est_seq    5      sequencer words loaded once an update
u_est_lane0, 1     2, 2   operand registers; the accumulators load in every cycle
u_taps             1      the tap line
=================  =====  ============================================================

Inside the estimator, the coefficient register and the capture path the inferred gates sit behind
the RTL's own gates, so those flops see two gate levels and the others one. This nesting is planned,
since the estimator holds most of the gated flops and its clock is already stopped between blocks.
A gated register still takes the synchronous reset, because its enable includes the reset term.
Synthesis ties the test input of each inferred gate low, so scan insertion connects it to scan_en as
the RTL's gates are, and in shift mode every gate is open.

Without a hold multiplexer, a gated flop's D pin follows its source in every cycle. The 288 shadow
coefficient flops share the update's write bus, so their data-pin energy rose from 0.2 uW to 64 uW
(run 013 against run 012), which is why u_coef draws more than in the metal revision.

Clock tree
~~~~~~~~~~

The tree builder balances the gated branches with the free ones. The macro step of the base moves to
the gates. Before the tree is built, each macro gate's clock pin is taken off its net and the gate is
placed at its macro's clock pin. Once the tree stands, the gate goes back on the net that feeds the
leaf buffer of the nearest register of its own branch, either directly or through a buffer, whichever
brings the macro pin, gate included, nearest the registers' mean arrival at SS. The step stops unless
each macro's clock pin is then driven by its own gate, and scripts/check_macro_gates.tcl checks the
same on the final layout (make macro-gates, with a bad case in which one gate is bypassed).

The released levels' covariance macros also sit behind a gate, the estimator's, which drives many
registers. The step treats a macro as gated only when its own wrapper's gate drives it, so the
released levels' trees are built exactly as before.

The tree trial on the first gated netlist (scripts/tree_trial.tcl on the tree stage's DEF, with
placement estimates, make lp-tree-trial) gave these figures at SS, with hold at FF:

=====================================  ==========================================================
Figure                                 Trial (run 014's tree stage)
=====================================  ==========================================================
insertion, latest register             321.2 ps (trial limit 330 ps)
skew over registers and macros         68.2 ps (limit 80 ps)
register mean                          271.6 ps
capture macro pins                     274.5 to 283.7 ps (+2.9 to +12.1 ps from the mean)
covariance macro pins                  276.5 to 301.3 ps (+4.9 to +29.7 ps from the mean)
hold at FF, worst                      +5.0 ps (a scan input in u_est_seq)
hold at FF, 828 macro input pins       +8.2 ps (wd_in of a covariance macro)
setup at SS, worst                     +19.2 ps (u_basis)
setup at SS, into a macro              +470.8 ps (ce_in of a covariance macro)
setup at SS, out of a macro            +381.9 ps (rd_out to u_est_seq)
=====================================  ==========================================================

These are estimates before routing, by OpenROAD's timer on the placed wires; the routed layout's own
figures are in the run record. The covariance macros arrive later than the capture macros, since
their branch runs through the estimator's gate. 21 of the 22 gates take their clock straight from the
feed net, since any buffer would have brought them later still, and one takes it through a
BUFx6f_ASAP7_75t_L.

Thresholds
~~~~~~~~~~

Flops, clock gates and clock buffers stay LVT, as in the released revisions. After routing, the
recovery stage (flow/recover.tcl) moves each logic cell one threshold up (SLVT to LVT, LVT to RVT)
where the paths through it keep at least 10 ps of setup slack at SS and hold does not fall below 0 at
FF. The cells of the three threshold libraries differ only in their implant layer, so a swap needs no
new routing. Sizing down after routing was tried too and gave no gain, since the new routes of the
resized cells' nets cost more than the smaller cells saved (run 013).

The same stage then moves the 307 buffers of the scan_en tree from RVT to LVT. Each leaf of that tree
drives up to 24 SE pins over a long net, and the layout's timer reads the far-end slew of such a net
about a quarter lower than the sign-off does. One leaf in u_est_lane0 reached 326 ps at the sign-off
against the 320 ps limit while the layout's timer read 245 ps (run 014), and with LVT drive it is
about 309 ps.

Outline
~~~~~~~

The outline was derived from this level's netlist at its first full pass (run 013) in the steps of
the base (Floorplan), and it is fixed from then on. flow/settings.tcl gives it as 3,950 sites by 395
rows, and the level's limits hold the die area as a goal.

================================  ======================
Item                              txdpd_lp
================================  ======================
rows of 0.27 um                   395, 106.650 um
width, sites of 0.054 um          213.300 um, 3,950
core area                         22,748.4 um2
die, 2.16 um margin               217.620 x 110.970 um
die area                          24,149.3 um2
standard cells, synthesis         6,214.0 um2
growth in the scan swap           499.9 um2
macros                            3,511.2 um2
starting utilization              44.95%
================================  ======================

At run 013 the starting utilization was 44.80%. The 22 macro gates add 15.4 um2 (0.700 um2 each),
and synthesis of the new RTL gave 18 um2 more of other cells, so the figure is now 44.95%, inside the
floorplan check's band of 44.5% to 45.0%. The band leaves 11 um2 for further growth of the netlist.

The level's netlist and layout are frozen with that run. A synthesis of the mended RTL, with the HOLD
register (RTL freeze), gave 6,728.5 um2 after the scan swap and 45.01%, because the register moved
synthesis's choices through the whole netlist. The layout is therefore built from the synthesis of the
level's RTL without HOLD (lp/frozen.patch takes it out of a copy), and eco/hold.tcl adds HOLD to the
routed database after the recovery stage (HOLD_ECO=1), whose nets are then routed alone. The script
takes the clock gate that synthesis inferred for the settle counter into the loop control's cone,
because its enable reads LOOP. This netlist decodes STALE apart from the block start, and the layout's
repair drives the estimator gate's enable from its own copy of the decode, so the script gates four
request pins and adds 20 cells. Its STATUS gate is an AO22x2 in LVT at the register, because the
readback path into STATUS is the level's latest, and a last stage (eco/hold_setup.tcl) moves the
logic cells of each path under the recovery's 10 ps margin from RVT to LVT (45 cells in run 015).
lp-equiv proves the synthesis of the level's RTL against it and the frozen netlists against the RTL
without HOLD, and the sign-off's equiv check proves the final netlist against that synthesis.
The macros, pins and regions are placed by the base's scripts on this outline. The level keeps no
ECO rooms, since its RTL already has the late changes, and it spreads the 32 spare groups as the base
does.
