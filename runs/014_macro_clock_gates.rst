Run 014: txdpd_lp with a clock gate in each SRAM wrapper
=========================================================

Run 012 showed that 58.4 mW of the metal revision's 97.2 mW is the macros' clock-pin energy, charged
at every edge whether the chip enable is high or not. The level's RTL now gates each macro's clock in
its SRAM wrapper (lp/rtl.patch), and the tree step hangs the gates on their branches. The final pass
ran on a clean clone of commit 6060004 with the specification lock beside it::

    make THREADS=4 signoff LEVELS=txdpd_lp

It gave SIGNOFF PASS txdpd_lp with 28 checks passed and both goals met (power_mw 41.437 against at
most 87.4, die_area_um2 24,149 within 24,140 to 24,160), and every own check passed. The make took
100 min 51 s, with a CI run and up to five DRC draws beside it.

RTL and proofs
--------------

sram_cap and sram_cov gate their macro's clock through macro_clock_gate, one ICGx8DC_ASAP7_75t_L
opened by the macro's chip enable, with scan_en on its test input. Synthesis inferred 101 register
gates for 3,436 of the 6,857 flops (run 013: 102 for 3,452) and gave 42,572 cells. Both the
synthesized and the placed netlist were proved equal to the level's own RTL. The gate proof (abc pdr)
and the macro proof (k-induction, both models) passed, each in under 15 s, and each failed on its
broken copy at step 1::

    failed assertion gate_check.edge_passed at gate_check.sv:38.7-38.68 step 1
    failed assertion fakeram7_64x28.\u_hold_check.read_held at macro_hold.sv:31.7-31.49 step 1
    failed assertion fakeram7_256x32.\u_hold_check.word_held at macro_hold.sv:32.7-32.56 step 1

The locked bench passed 15 of 15 runs on the RTL and on both netlists. Mutants caught 30 of 30 (one
more proved equivalent and one set aside) and the control draw 18 of 20, whose two survivors are the
proved lost resets 100 and 102 of the base. No mutant survived in the new wrappers. Coverage was
99.3% of lines and 96.9% of branches.

Layout
------

The outline is now fixed at 3,950 sites by 395 rows. The netlist's cells take 6,214.0 um2, 33 um2
more than in run 013 (15.4 um2 of them the macro gates), so the starting utilization is 44.95%
against 44.80%. The tree step took the 22 gates' clock pins off, placed each gate at its macro's
clock pin, and hung it on the feed net of the nearest register of its branch: 21 directly and one
through a BUFx6f_ASAP7_75t_L. The tree trial on the tree stage's DEF (make lp-tree-trial, placement
estimates) read::

    insertion_max    PASS  321.2 ps at u_est.u_est_lane1.a_im_1[16]$_DFF_P_/CLK, trial limit 330 ps
    skew             PASS  68.2 ps, from u_est.u_est_lane1.a_im_1[21]$_DFF_P_/CLK to u_est.u_est_lane1.a_im_1[16]$_DFF_P_/CLK, limit 80 ps
    hold             PASS  worst 5.0 ps, u_est.u_est_lane0.b_im_1[9]$_DFF_P_/QN to u_est.u_est_seq.loop_gain_re[2]$_DFFE_PP_/SI
    hold_macro_in    PASS  worst 8.2 ps over 828 macro input pins, u_est.u_est_seq.write_im_0[3]$_DFF_P_/QN to u_est.g_bank[0].u_cov_im_a.u_macro/wd_in[3]

The capture macro pins came 2.9 to 12.1 ps after the register mean of 271.6 ps and the covariance
pins 4.9 to 29.7 ps after it. The recovery stage moved 7,681 cells from LVT to RVT, 1,301 from SLVT to
LVT and 1,253 from SLVT to RVT, with setup held at 10.0 ps and hold at +11.1 ps by the layout's
timer.

First pass and fixes
--------------------

The first pass (commit 61de9cb) gave SIGNOFF FAIL on one check::

    FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 10 pins over; worst u_est.u_est_lane0.scaled_re[31]$_DFF_P_/SE 0.3257 ns (at most 0.32)

The ten SE pins hang on one leaf of the scan_en tree, a BUFx4_ASAP7_75t_R that drives 24 flops of
u_est_lane0 over a long net. The layout's timer read 245 ps of slew there, OpenROAD's timer read 336
ps on the same DEF and SPEF, and the sign-off 326 ps. The recovery stage now moves the 307 buffers of
the scan_en tree to LVT after its threshold passes, which OpenROAD's timer puts at 309 ps; their
leakage adds 0.007 mW.

The first pass's own checks then stopped in the clock-gating check::

    run            FAIL  the measurement stopped: 6 clock or enable nets have no routed wire

The check looked up each enable's net in the database by the timer's name, which drops the escapes of
a bracketed name, so the six capture gates' enables (macro_enable[i]) were not found. The check now
takes the net by object. A second clean clone (commit 3a70fdf) was stopped before its own checks to
take this fix, and the final pass ran on 6060004.

Sign-off figures
----------------

=====================================  ==========  ==========
Figure                                 run 013     run 014
=====================================  ==========  ==========
power_mw, workload at SS               94.089      41.437
setup, func SS (ps)                    +11.7       +12.8
setup, shift SS (ps)                   +6,303      +6,285
hold, FF (ps)                          +10.8       +11.8
IR drop, worst rail (estimate)         1.09%       0.34%
placed cells                           49,933      50,751
cell area (um2)                        7,344.9     7,416.7
synthesized cells                      42,189      42,572
clock insertion at SS (own script)     279.8 ps    302.3 ps
clock skew at SS (own script)          43.8 ps     74.5 ps
SLVT share                             2.5%        2.5%
clock gates, worst enable setup SS     +32.4 ps    +88.0 ps
clock gates, worst enable hold FF      +65.9 ps    +62.8 ps
DRC, default draw                      0 judged    0 judged
=====================================  ==========  ==========

The macro gates' own enables had at least +447.6 ps of setup at SS and +68.5 ps of hold at FF. The
shift mode's worst setup path now ends at the SE pin of a covariance macro's gate.

Own checks
----------

Every own check of the level passed, and each bad case failed as it must:

=====================================  ======================================================
Check                                  Result
=====================================  ======================================================
floorplan and scan (placed, final)     13 of 13, 44.95%, chains of 428 or 429 flops
outline bad case                       core_aspect fails on a core twenty rows short
clock report at SS                     insertion 302.3 ps, skew 74.5 ps
SLVT share                             2.5% of 50,751 cells
thresholds by class                    6,857 flops, 127 gates, 506 clock buffers on LVT
clock-gating check                     127 of 127 timed, +88.0 ps setup, +62.8 ps hold
macro gate driver check                22 of 22; fails with one gate bypassed
scan shift simulation                  16 of 16 chains (427 s for 1,517 cycles)
scan bad case                          chain 2 fails with one inferred gate's SE tied low
four-state check                       RTL and netlist pass, CAP 0xD112
power split                            reconciles to 41.437 mW; bad case fails
hand-off names                         10 of 10 views, txdpd_lp.odb included; 4 bad cases fail
macro gate proofs                      3 of 3 pass; 3 bad copies fail
tree trial                             passes (see above); a register on the root net fails
=====================================  ======================================================

The clock skew rose from 43.8 ps (run 013) to 74.5 ps, 5.5 ps inside the limit, and the tree trial
had 68.2 ps. Its latest pin is a register of u_est_seq behind the estimator's gate, and its earliest
one of u_capture's loopback registers. Read by OpenROAD's timer on both final layouts, the latest
registers of u_est_seq, u_est_lane0 and u_est_lane1 moved from about 273 to 301 ps, while the
earliest of most units moved from about 235 to 225 ps. The latest pin hangs below
clknet_2_0__f_u_est__3225_, a net that now also feeds six macro gates directly, with its wire
running to their macros' pins. In run 013 a buffer beside the nearest register took that load. The
lanes' latest registers sit on branches without a macro gate, so this explains only part of the
rise, and the rest was not traced.

``bash .ci/run`` on a clean clone of commit 6060004 with an empty HOME passed 22 of 22 in 25 min 21
s, with this run's own checks, three DRC draws and the level's pictures beside it. On commit 3a1257e,
whose later changes are documents and records only, it passed 22 of 22 in 17 min 58 s with nothing
else running.

Power
-----

The power check ran on the whole run test=workload in func mode at SS, workload_ns 116,401.8 as in
runs 012 and 013. scripts/power_split.py against run 013 gives::

    figure                       txdpd_lp     txdpd_lp    change
    clock_power_mw                  2.058        1.778    -0.280
    sequential_power_mw             6.534        6.521    -0.013
    combinational_power_mw          7.828        7.969    +0.141
    macro_power_mw                 77.670       25.170   -52.500
    power_mw                       94.089       41.437   -52.652

==========================  ========  ========  ========  =====================================
Part                        metal     run 013   run 014   Note
==========================  ========  ========  ========  =====================================
capture macro, each         4.379     4.379     1.550     1.4 specification, 0.129 leakage
covariance macro, each      3.212     3.212     0.98      0.5 specification, 0.129 leakage
macros, Liberty             61.27     61.27     8.77      leakage 2.84, clock pins 5.93
macros, specification       16.40     16.40     16.40     fixed
clock tree                  2.665     2.058     1.778
flops                       8.387     6.534     6.521
logic and buffers           8.464     7.828     7.969
total                       97.187    94.089    41.437
==========================  ========  ========  ========  =====================================

A macro clock pin takes 1.345 pJ on each edge, 2.85 mW at 1.06 GHz when the clock runs in every
cycle. With the gate, a capture macro's clock pins take 0.022 mW, 0.8% of that, which is the share of
cycles with its chip enable high in the workload, and a covariance macro's take 0.35 to 0.39 mW, 12.4%
to 13.6%, against its 12 to 13% of accesses. The clock tree fell by 0.28 mW, since each macro's
feed buffer is now its gate. The hold and repair buffers rose by 0.18 mW (7,708 cells against 6,783),
which is the largest rise outside the macros.

u_coef's rise in run 013 (+0.076 mW against the metal revision) was traced to its 288 shadow
coefficient flops. In the metal revision their hold multiplexers keep each D pin still while the
entry is not written. With inferred gates the D pins follow the shared update bus in every cycle, and
the flops' internal power rose from 0.2 uW to 64 uW in all, while their clock pins are idle.

Not run or not checked
----------------------

The DRC deck drew 53 of the 264 windows in the default draw. With seeds 2 to 25 on the same GDS the
draws cover 194 windows, all passing, short of 200; drc_windows.rst lists the other 70. Release 1.3,
the whole sign-off over five levels, was not run. The macros' figures rest on their typical-only views and are estimates. The gate
proof holds for the cell's simulation model, which was not compared with its Liberty statetable by a
tool.
