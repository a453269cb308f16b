Run 012: where the power of the metal revision goes
===================================================

Before any change for the low-power level, we ran the sign-off's power check alone on the metal
revision's release layout (DEF md5 aa783a81...), with its own output folder::

    signoff run signoff/txdpd_metal.toml --only power --out build/power/metal -j 4

It took 10 minutes and gave 97.187 mW on the whole run test=workload, in func mode at SS, with 100% of
232,295 pins annotated and workload_ns = 116,401.8, the same figure as the release run 011.
``make power-split POWER_RUN=build/power/metal`` (scripts/power_split.py) prints the split below from
the run's report.json and power/instances.tsv.

Groups and kinds
----------------

=====================  ========  =====  ==========================  ========
Group                  mW        Share  Kind                        mW
=====================  ========  =====  ==========================  ========
clock                  2.665     2.7%   internal                    69.735
sequential             8.387     8.6%   switching                   7.660
combinational          8.464     8.7%   leakage                     3.392
macro                  77.670    79.9%  macro figures, no kind      16.400
total                  97.187                                       97.187
=====================  ========  =====  ==========================  ========

The macro group is 77.67 mW, not the 16.4 mW that the plan assumed. The sign-off counts each macro's
own Liberty power and adds the specification's figure (1.4 mW per fakeram7_256x32, 0.5 mW per
fakeram7_64x28, 16.4 mW in all) on top of it. The Liberty views put 1.345 pJ on each edge of the clock
pin, whatever the chip enable does, so a macro whose clock runs every cycle draws 2.85 mW and one on the
estimator's gated clock 2.58 mW (the estimator ran in 90.6% of the cycles). With 2.84 mW of macro
leakage this gives 61.27 mW from the Liberty views. The script checks that the instance sums and the
specification's macro powers add up to power_mw (80.787 + 16.400 = 97.187 mW).

Outside the macros the layout can therefore change 19.5 mW, not 80.8 mW. The goal of 87.4 mW needs
9.8 mW of it, half of what is there.

Units
-----

=====================  ======  ======  ======  ======  =====  ======
Unit                   Cells   Flops   mW      Flops   Comb.  Leak.
=====================  ======  ======  ======  ======  =====  ======
u_est_lane0            8,774   717     2.821   1.202   1.619  0.072
u_est_lane1            7,387   720     2.797   1.274   1.523  0.057
top, clock tree        261     0       2.662   -       2.662  0.007
u_filter               7,009   859     2.501   1.337   1.164  0.062
u_est_vec              7,127   1,908   2.175   1.826   0.349  0.070
top, hold and repair   6,392   0       1.958   -       1.958  0.090
u_est_seq              2,223   523     1.017   0.777   0.240  0.019
u_est, other           2,736   0       0.849   -       0.847  0.055
u_basis                1,304   187     0.746   0.382   0.363  0.012
u_capture              989     449     0.426   0.423   0.003  0.012
u_regs                 1,322   299     0.370   0.360   0.010  0.015
u_coef                 3,567   792     0.355   0.224   0.130  0.048
u_recip                1,877   214     0.261   0.218   0.044  0.018
others                 1,145   189     0.579   0.365   0.209  0.016
=====================  ======  ======  ======  ======  =====  ======

The six capture macros draw 4.379 mW each and the sixteen covariance macros 3.21 mW each, with the
specification's figures included.

Thresholds
----------

``scripts/vt_by_class.tcl`` on the same DEF: the 6,857 flops, the 4 clock gates of the RTL and the 261
clock buffers are all LVT. Of 45,485 combinational cells, 24.1% are LVT, 66.0% RVT and 9.9% SLVT, and
SLVT is 8.6% of all cells. Leakage of the standard cells is 0.56 mW of the 3.39 mW; the rest is the
macros' 22 x 0.129 mW.

Candidates
----------

Against the 19.5 mW outside the macros, the plan's candidates rank as follows.

===========================================  ==========  =========================================
Candidate                                    Expected    Reason
===========================================  ==========  =========================================
clock gating of registers that hold          2 to 3 mW   u_est_vec's 1,908 flops (1.83 mW) hold in
                                                         most cycles, u_regs, u_recip, part of the
                                                         tree below them; the lanes and the filter
                                                         load in nearly every cycle
hold multiplexers removed by the gates       0.2 mW      part of the combinational power of u_est_vec
threshold swap after routing                 0.2 mW      0.56 mW of cell leakage, most of it already
                                                         RVT
sizing down                                  0.1 mW      small cells already, little slack
===========================================  ==========  =========================================

Together they reach about 94 mW. The lever that the split shows is the macros' clock. In this run
the capture macros' chip enables are high in 0.8% of the cycles and the covariance macros' in 12 to
13%, against a clock that runs in 100% and 90.6% of them. A clock gate in front of each macro, opened
by its chip enable, would bring the Liberty's clock energy down by about 50 mW by these figures. That
gate belongs in the SRAM wrappers, which are RTL, and the low-power level keeps the metal revision's
RTL unchanged, so it is outside what this level can do.
