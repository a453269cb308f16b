Run 013: first full pass of the low-power level txdpd_lp
========================================================

txdpd_lp is the metal revision's RTL, unchanged, synthesized with inferred clock gates and laid out by
the base's flow stages in build/lp, with a power recovery stage after routing. This run took it from
synthesis to GDS on a clean clone of commit 3093f49 with the specification lock beside it::

    make THREADS=4 signoff LEVELS=txdpd_lp

The sign-off command gave SIGNOFF OPEN txdpd_lp: 27 checks passed, and the one open item is the goal
power_mw, 94.089 mW against at most 87.4 (signoff/pending). Three attempts on different causes came
before the run and are recorded below.

Synthesis and clock gates
-------------------------

Synthesis inferred 102 gates (ICGx2_ASAP7_75t_L) for 3,452 of the 6,857 flops, none of which keeps
its hold multiplexer, and left 44 bits in sets under eight flops. The netlist has 42,189 cells against
45,842 for the metal revision's, and 6,181.0 um2 of cells. The gated netlist and the placed netlist
were proved equal to the metal revision's RTL (``make lp-equiv``, the proof taking the gates as
enables). The outline came out at 213.300 x 106.650 um (3,950 sites by 395 rows, 44.80%), in a die
of 217.620 x 110.970 um, 24,149.3 um2.

The clock-tree trial on the first gated netlist gave latencies of 211.5 to 277.0 ps and 65.5 ps of
skew by the timer's report at SS, setup +16.1 ps and hold +10.0 ps. That met the plan's condition,
and the gating scheme was kept.

Attempts on the power goal
--------------------------

Each attempt was measured with the sign-off's power check alone (``--only power``, same workload)
on a routed layout of its own. The split of run 012 showed 19.5 mW outside the macros, of which
flops 8.4, logic 8.5 (2.0 in hold and repair buffers) and the clock tree 2.7.

=====================================  =================================================  ========
Attempt                                Cause attacked, change                             power_mw
=====================================  =================================================  ========
metal revision (run 012)               -                                                  97.187
1, clock gating                        flops that hold their value in most cycles         94.682
                                       (u_est_vec 1.83 mW); inferred gates
2, power-weighted synthesis            switching of logic and flops; synthesis given      94.859
                                       the block's ports in the workload run and a
                                       weight on power
3, gated branches of the tree          a BUFx16f at the root of each of the 97 gated      94.598
                                       branches and a BUFx8 at every cluster; the tree
                                       builder sizes both by load
threshold recovery, on 1 and 3         leakage of logic cells (0.50 mW)                   94.089
=====================================  =================================================  ========

Attempt 2 dumped the block's ports in the bench's workload run (123,000 samples, a wrapper around the
bench) and let synthesis weigh power against area with that activity. It built 247 smaller gates and
a faster netlist (+40 ps after routing), but took 0.18 mW more than attempt 1, mostly in the lanes and
in leakage, so it was not kept and its settings were taken out of the synthesis script. Attempt 3
gave 551 smaller clock buffers where attempt 1 had 517 larger ones, and cut the tree by 0.08 mW.

The recovery stage moved 6,863 cells from LVT to RVT, 1,164 from SLVT to LVT and 1,286 from SLVT to
RVT in 273 s, with setup at 10.00 ps and hold unchanged at +11.06 ps at FF on the extracted routing;
standard-cell leakage fell from 0.504 to 0.351 mW. Sizing cells down after routing was tried on the
base's routed layout and not kept. Sized first, it gave a higher total power than the swap alone and
lost 2 ps of hold. Sized after the swap, it saved 0.15 mW by the timer's default activity, but the
new routes of 2,258 nets took setup to 7.7 ps and left a slew violation.

No attempt can reach the goal while the macros' clocks run. 77.67 mW of the 94.09 is the macros'
(61.27 mW of Liberty power, nearly all clock-pin energy, and the specification's 16.4 mW), and the
goal would leave 9.7 mW for everything else, where the filter and the two lanes alone take 8.0 mW in
this run. A gate on each macro's clock, opened by its chip enable, would save about 50 mW (run 012),
but it belongs in the SRAM wrappers and so in the RTL.

Power split
-----------

``scripts/power_split.py build/signoff/txdpd_lp build/power/metal``, both on the whole workload run
of 116,401.8 ns:

=====================  ===============  =========
Group or kind          metal revision   txdpd_lp
=====================  ===============  =========
clock                  2.665            2.058
sequential             8.387            6.534
combinational          8.464            7.828
macro                  77.670           77.670
internal               69.735           67.480
switching              7.660            7.016
leakage                3.392            3.193
total                  97.187           94.089
=====================  ===============  =========

=============================  ======  ======  ======
Unit, mW                       metal   lp      change
=============================  ======  ======  ======
u_est_vec                      2.175   0.825   -1.351
top, clock tree                2.662   2.013   -0.648
top, hold and repair buffers   1.958   1.551   -0.407
u_est, other                   0.849   0.604   -0.245
u_recip                        0.261   0.069   -0.192
u_regs                         0.370   0.193   -0.177
u_est_lane0                    2.821   2.695   -0.126
u_est_seq                      1.017   0.911   -0.105
u_coef                         0.355   0.431   +0.076
others                         6.049   6.124   +0.075
=============================  ======  ======  ======

u_coef rises by 0.08 mW, in its flops and its logic. Its flops were already behind the banks' own
gates, so the 27 gates inferred there save little; the cause of the rise was not traced. The lanes and the filter are nearly unchanged: their registers load in
almost every cycle of an estimation block, and the estimator runs in 90.6% of the workload.

Layout and sign-off
-------------------

==================  ======  ======
Stage               Setup   Hold
==================  ======  ======
placement           +29.5   -
clock tree          +16.3   +10.0
global route        +11.6   +19.6
recovery, extracted +10.00  +11.06
final, extracted    +10.0   +11.1
==================  ======  ======

The global router left no overflow over the real tracks, though 3,039 gcell edges exceed its adjusted
capacity (638 on the base), because the core is 3.5% smaller than the base's for nearly the same
cells. Detailed routing ended with 0 violations. The final DEF's md5 is c9f91c25..., the same as a
build of the same commit in the working tree.

Sign-off figures: setup +11.7 ps (func, SS), +6,303 ps (shift), hold +10.8 ps at FF in both modes,
clock latency 230.8 ps and skew 33.9 ps by the sign-off's own figures, port skew 20.3 ps, IR drop
1.09% (estimate), 49,933 placed cells, cell area 7,344.9 um2, DRC 0 in the 53 windows of 264 that
its draw took, LVS passed. The bench passed 15 of 15 runs (latency 13, interval 122, update 109
cycles), mutants 100% and 90% (control), coverage 99.3% of lines and 96.9% of branches. Its figures
are recorded as the rows txdpd_lp of runs/signoff.csv.

Own checks
----------

``make signoff`` ran the own checks after the sign-off command, and every one passed (exit 0, 86
minutes for the whole make):

- Floorplan check, 13 of 13 on the placed and on the final layout (core 213.300 x 106.650 um,
  44.80%, chains of 428 or 429 flops); the outline bad case, the placed DEF without its top twenty
  rows, fails on core_aspect.
- ``scripts/clock_report.tcl``: insertion 279.8 ps at a covariance macro's clock pin, skew 43.8 ps,
  every sink clocked. ``scripts/vt_share.tcl``: SLVT 2.5% of 49,933 cells.
- ``scripts/vt_by_class.tcl``: all 6,857 flops, 106 clock gates and 551 clock buffers on LVT; the bad
  case with one flop on RVT fails flops_lvt.
- ``scripts/gating_slack.tcl``: every one of the 106 gates' enables is timed; worst setup +32.4 ps at
  u_regs.clockgate$_8 (SS), worst hold +65.9 ps (FF). With the period cut to 400 ps it fails at
  -510.6 ps.
- Scan shift simulation through all 16 chains, 1,517 shift cycles in 492 s. With the test input of
  u_capture.clockgate$_1 tied low again, chain 2 fails, as it must.
- Four-state check after reset on the RTL and on the final netlist (CAP 0xD112), no unknown control
  output.
- Power split of the sign-off run (above), with its bad case, an instance table without a column.
- Hand-off views renamed txdpd_lp and compared with the signed-off views, 9 of 9; the set whose LEF
  keeps the old name fails on that LEF.

Released levels
---------------

The level changes scripts that every layout reads (settings, scan insertion, clock tree, the stage
rules), so the released layouts were rebuilt on clean clones. On commit d6bcf3c the base, ECO and
metal revisions gave release 1.2's DEFs (md5 1cea9635..., b9c8a618..., aa783a81...), but the
derivative gave another (0835f02e... for 85054e8c...): the base's default of the new layout level was
exported into the derivative's sub-make and gave its placement the base's ECO rooms. Commit c973062
has the derivative's sub-make name its own level and counts an empty level as the top's name. On it
the base and the derivative rebuilt to 1cea9635... and 85054e8c..., and txdpd_lp to the DEF of this
run. CI on commit 6caa9ba had placed the derivative with the ECO rooms too, and its checks passed
there.

Not checked: the DRC deck ran on 53 of the die's 264 windows in the sign-off's draw, and with six
more seeds on 154 of them, all passing (runs/drc_windows.rst); the other 110 windows were not drawn. The routed database keeps the name txdpd, since
no command of the layout tool renames a block (integration.rst). The SRAMs have typical views only,
so the power, IR drop and timing through them are estimates. CI on a clean clone of commit 6caa9ba,
with the sign-off run above and a layout beside it, passed 21 of 21 in 19 min 50 s, and on commit
c973062, beside three DRC draws and the rebuilds of the released layouts, in 26 min 18 s. The
low-power chain (synthesis, proof, flow through global placement, outline bad case, placed proof,
early sign-off) runs in the background and was never the last to finish.
