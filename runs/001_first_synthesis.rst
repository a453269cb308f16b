Run 001: first synthesis and the choice of M
============================================

The whole RTL as first integrated (the estimator of commit 8c7f64b and the forward path of commit
328e59d, before that commit's registered ready and removed q12 saturation) was synthesized at the slow
corner with the synthesis script of tools/, once for each accepted memory depth. The design parameter
was the only change between the three runs.

===  ============  ==========  =========  ============================
M    Cells         Area um2    Registers  Worst slack, synthesis (ps)
===  ============  ==========  =========  ============================
2    46,024        6,580       6,852      -99
3    55,042        7,921       8,335      -175
4    64,604        9,304       9,838      -129
===  ============  ==========  =========  ============================

The plan sets M to the value nearest 50,000 cells, so M = 2 was chosen (3,976 cells short, against
5,042 over at M = 3). The synthesis slack is the tool's own estimate with ideal wires and before
placement repair; placement of the M = 3 netlist met 943 ps with +22 ps before the clock tree, so the
estimate was not taken as a reason to change the RTL.

The estimator is the largest difference from the plan: its lanes are on plan (16,214 cells at M = 2
against 16,000 planned at M = 3), but the register files take 7,649 cells against 3,500, mostly the
48-bit complex partial sums of the scatter lane. At M = 2 its update takes 109 cycles of the 122-cycle
interval, which gives 254.5 cycles when scaled to 13 unknowns, within the 256 of the specification.

What was not run: placement of the M = 2 and M = 4 netlists.
