Run 010: first full pass of the derivative txdpd_m3
==================================================

The derivative is the metal revision's RTL at M = 3 with its top named txdpd_m3, built as a layout of its
own by the base's flow stages in build/m3 (``make m3-layout``). This run took it from its first
synthesis to GDS and through two whole sign-off runs: pass 1 before the derivative's test patch
existed, pass 2 with it.

Synthesis
---------

The derivative's netlist has 55,034 cells and 8,371 registers, 7,910.0 um2 of standard cells (the
first synthesis at M = 3 in run 001 gave 55,042 without the late changes). The estimate of the layout
met the clock with 50 ps to spare, with the latest path from a u_taps history register into a filter
product, through a multiplier.

=================  ======  ======  =====================================================
Unit               M = 2   M = 3   What grows, by the RTL
=================  ======  ======  =====================================================
u_filter           7,047   10,460  24 multipliers for 16, a third tap in each tree
u_est/u_est_vec    7,228   9,748   register files of g, phi, k and w from 9 to 13 entries
u_est/u_est_lane*  16,255  17,426  operand selects over 13 entries instead of 9
u_coef             3,603   4,937   26 coefficients for 18, shadow and active
u_taps             96      193     a third tap of x and q
Total              45,802  55,034
=================  ======  ======  =====================================================

The M = 2 column is the frozen RTL's netlist (run 004), without the late changes; the derivative
holds them, so u_regs and top differ a little for that reason too.

Outline and floorplan
---------------------

flow/floorplan.tcl derived the outline from this netlist before the first placement: 7,910.0 um2 of
cells, 610.2 um2 of growth in the scan swap and 3,511.2 um2 of macros need 26,736.4 um2 at 45%, which
gives 429 rows (115.830 um) and a core of 231.660 um (4,290 sites), 26,833.2 um2 at 44.84%. With the
2.16 um margin the die is 235.980 x 120.150 um, 28,353.0 um2. The floorplan check passed 13 of 13 on
the placed and on the final layout, and fails on the outline bad case (``make m3-outline-bad``: the
core without its top twenty rows reads 231.660 x 110.430 um and 47.03%).

The lane channel now follows the estimator's share of the cell area (0.344 x 50.6% of the core width,
40.338 um, against 39.096 um at M = 2, which the same rule gives for the base). The derivative has no
ECO rooms. The three released layouts were rebuilt from the commit with these flow changes on a clean
clone, and their DEFs have the md5 of release 1.1 (base 1cea9635..., ECO b9c8a618..., metal
aa783a81...).

Layout
------

The layout ran at 8 threads in 5 minutes from synthesis to GDS. Flow slack at SS:

==================  ======  ======
Stage               Setup   Hold
==================  ======  ======
placement           +23.5   -
global route        -3.1    -
clock tree          +17.8   +10.0
after routing       +10.9   +19.4
final, extracted    +12.5   +14.1
==================  ======  ======

The tree stages (``make m3-tree-paths``, flow parasitics at SS): products +12.5 ps, rounding +137.3,
tap sums +93.3, pair sums +109.1, total +48.4 and output +99.9 ps. Each rail's 12 products are summed
in two adder levels in the tap sums (four products of a tap), one in the pair sums and one in the
total. The fourth level lands in the total stage, which at M = 2 only registered its one pair sum, and
that stage keeps +48.4 ps, so the tree needs no fourth stage (review finding D1) and the forward
latency stays 13 cycles.

Congestion (``make m3-congestion``, doc/images/congestion_m3.png): 240 tiles at 100% of 86,940,
against 100 in the base, most of them again in the lane channel between the covariance columns
(x 140 to 200 um, y 20 to 60 um), and none over. The detailed router ended with 0 violations.

Own checks on the final layout: insertion 253.0 ps and skew 29.8 ps at SS (scripts/clock_report.tcl),
SLVT 10.4% of 62,450 cells, 16 chains of 523 or 524 flops that the scan shift simulation passes
through, and the placed netlist proved equal to the derivative's RTL with scan held off (``make
m3-equiv-place``, 55 s).

Sign-off pass 1
---------------

``signoff run signoff/txdpd_m3.toml`` (32 minutes at 8 cores) before m3/tests.patch existed::

    SIGNOFF FAIL txdpd_m3 (not signed off): 21 passed; failed: bench, coverage, mutants, gatesim, power,
    ir, goals, record; not applicable: frozen, antenna, rebuilt, levels, faults
    error run: the bench does not build: %Error-MODMISSING: build/m3/src/tb/txdpd_tb.sv:100:3: Cannot
    find file containing module: 'txdpd'

Every layout check passed: slack +20.1 ps setup at SS (a coefficient bit into a filter product), hold
+11.1 ps at FF (the scan_in[8] port path in both modes), shift +6,323 ps, DRC 0 in the drawn windows,
router 0, LVS by tracing, equivalence, crossings, clock skew 24.9 ps. The failures all came from the
bench, which still instantiated txdpd: bench, coverage, mutants and the gate-level runs could not
build, and power and IR drop had no activity. The goals had no bench figures, and runs/signoff.csv had
no txdpd_m3 row yet. The antenna check is N/A in every run of the four levels, in the command's words
"the kit has no antenna rules".

Tests at M = 3
--------------

m3/tests.patch carries the derivative's own test changes: the bench instantiates txdpd_m3 and expects
CAP 0xD113 in every run, the interval (256), the update length (184, checked exactly) and the 254
updates of a set follow M, and the FLOOR schedule takes its M = 3 edges (first load of d at A + 156,
first UPD_INTERVAL at A + 306). These edges were read from the RTL's schedule, so they check that it
stays as specified rather than derive it independently; the STATUS windows fail when the load edge is
moved by one or two cycles. The model runs at M = 3 and the generator writes the M = 3 cases into
tests/cases/m3 (the released cases regenerate unchanged). The new directed checks:

=================================================================  ==================================
Check                                                              Run
=================================================================  ==================================
c written and read back at 0x58/0x59, a1 of tap 2 at 0x50/0x51,    forward
both seen at the output; 0x5A reads 0
CAP 0xD113                                                         every run, four-state bench
covariance addressing of the last entries of each bank             case estimate (bit-exact)
UPD_INTERVAL 0x0100 with FLOOR set under DELTA -1.0, FLOOR after   eco, case floor
reset
first M - 1 samples as history only: OWNED rises in the cycle      silent
after update 254
silent block at 13 unknowns sets COV_OVF                           silent
firmware write and swap in every cycle of the ownership window     ownership
resets of 16 cycles alone and in mid-traffic, with a sample and    reset, restart
a register read in the first cycle after each
=================================================================  ==================================

Each was seen to fail on a broken copy of the RTL: entry 90 or 87 read from the wrong address fails
case estimate, a FLOOR qualifier that reads only bits 7:0 of UPD_INTERVAL fails case floor at the
first UPD_INTERVAL (STATUS 0x0012 where FLOOR should be 1), and a set that keeps only M - 2 samples as
history fails silent at the end of the last update. Entries 88 and 89 and the write side of the
covariance addressing were not tried on a broken copy.

The function checks with the patch (``signoff run --only lock,design,bench,mutants,coverage``): bench
15 of 15, workload at 13 unknowns with interval 256, update 184, latency 13 and 1.000 sample a cycle
(image -68.2 dBc and LO -77.1 dBc after three blocks), coverage 99.29% of lines and 96.94% of
branches, mutants 100% and 85% of control mutants (17 of 20). The three survivors:

- 92, est_seq.v:273, bit 4 of g_column stuck at 0. g_column counts the columns of the 13 unknowns and
  never exceeds 12, so bit 4 is always 0 at M = 3. This is reasoning from the RTL; the sign-off's
  proof did not decide it, and no proof was run here.
- 101, coef.v:76, and 103, taps.v:41: the lost resets of update_swap_q and history_q_re, the
  survivors 102 and 100 of the revisions. Their scoped proofs (design_review.rst) were run at M = 2 and
  not repeated at M = 3.

The four-state check passes on the derivative's RTL (CAP 0xD113, STATUS 0 after reset) and fails on a
copy built at M = 2. Gate-level simulation runs inside sign-off; the unit benches were not run at
M = 3.

Sign-off pass 2
---------------

``make signoff LEVELS=txdpd_m3`` on a clean clone of commit 8d0c7e7, with the test patch (synthesis,
layout, views and the sign-off run with ``--record``, which wrote the txdpd_m3 rows of
runs/signoff.csv). The rebuilt DEF has the same md5 as pass 1's (85054e8c...)::

    SIGNOFF PASS txdpd_m3: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_unknowns=13 bench_update_interval_cycles=256 bench_update_cycles=184
    bench_forward_samples_per_cycle=1 bench_forward_latency_cycles=13 synth_cells=55034
    die_area_um2=28353 power_mw=102.55 setup_slack_ns=0.020091 hold_slack_ns=0.011082
    update_interval_at_13_unknowns=256 update_margin_cycles=72
    note: the deck ran on 63 of the die's 312 windows; --seed draws others
    note: not a full proof: 1371 of 26032 compare points rest on 20000 random cycles

==========================  ============  ============  ==============================
Figure                      Pass 1        Pass 2        Metal revision (run 009)
==========================  ============  ============  ==============================
verdict                     FAIL, 21      PASS, 28      PASS, 29
setup, SS                   +20.1 ps      +20.1 ps      +22.3 ps
hold, FF                    +11.1 ps      +11.1 ps      +1.7 ps
shift setup, SS             +6,323 ps     +6,323 ps     +6,258 ps
bench                       no build      15 of 15      15 of 15
interval at 13 unknowns     -             256           254.5, scaled from 122
update length               -             184           109
mutants, control            -             85%           90.0%
coverage, lines/branches    -             99.3/96.9%    99.3/96.9%
power                       -             102.5 mW      97.2 mW
IR drop                     -             1.15%         1.09%
DRC windows drawn           63 of 312     63 of 312     189 of 276 over 13 draws
==========================  ============  ============  ==============================

The own checks that ``make signoff`` runs after it: the floorplan check passed 13 of 13 on the final
DEF, insertion 253.0 ps and skew 29.8 ps, SLVT 10.4%. The scan shift simulation then ran past its
900 s limit (``FAIL scan-sim: simulation ended with 124``), because a CI run and three DRC draws shared
the machine; it had shifted the 1,612 cycles in 482 s on the idle machine before. ``make signoff``
therefore exited 2 and did not reach the last checks. The limit for the derivative was raised to
2,700 s (commit eeb00d7), and ``make m3-scan-sim m3-xcheck m3-outline-bad m3-tree-paths`` in the same
clone then passed: all 16 chains shifted (592 s), the four-state check passed on the RTL and on the
final netlist, the outline's bad case failed as it must, and the tree report repeated the figures
above.

What failed in the first full pass: in pass 1 the bench-based checks (bench, coverage, mutants,
gatesim, power, ir), the goals that read bench figures, and the record; all for want of the
derivative's bench and record row. Nothing failed in pass 2, so signoff/pending has no row for the
derivative.

After the run, five more DRC draws (seeds 2 to 6) on the same layout passed, and with the default draw
they cover 169 of the 312 windows (runs/drc_windows.rst).

Not done in this run: the die-area goal, which joins the derivative's limits now that its outline is
derived; the 143 DRC windows not drawn; proofs of the three mutant survivors at M = 3.
