Runs
====

Each row is a run that decided something. Slacks are at SS (setup) and FF (hold) with 5% OCV, in ps;
overflow is the global router's count over the real tracks; DRC is the kit deck's count as sign-off
reads it, with the stock classes left out. A record of each run is in the file named in the first
column. runs/signoff.csv holds the figures that run 009 recorded for the three revisions (rows
txdpd, txdpd_eco and txdpd_metal) and run 010 for the derivative (rows txdpd_m3), against which every
later sign-off run is compared; run 011 recorded the same figures for all four. The rows of
runs 007 and 009 give the base, and the figures of the other revisions are in their records.

=============================  ==================  ======  =====  =====  ========  ======  ============
Run                            Stage reached       WNS     TNS    Hold   Overflow  DRC     Area (um2)
=============================  ==================  ======  =====  =====  ========  ======  ============
001_first_synthesis            synthesis, M 2-4    -99     -      -      -         -       6,580 (M = 2)
002_first_full_signoff         GDS, full sign-off  +22.9   0      +14.8  0         1,807   7,566 cells
003_grid_clean_signoff         GDS, full sign-off  +22.0   0      +12.0  0         0       7,590 cells
004_signoff_pass               GDS, SIGNOFF PASS   +22.3   0      +13.6  0         0       7,576 cells
005_scan_enable_timed          GDS, timing checks  +23.0   0      +1.7   0         0       7,643 cells
006_eco_revision               ECO GDS, checks     +22.3   0      +1.8   0         0       7,652 cells
007_release_1_0                both, SIGNOFF PASS  +23.0   0      +1.7   0         0       7,643 cells
008_metal_revision             metal GDS, checks   +22.3   0      +1.7   0         0       7,652 cells
009_release_1_1                all three, PASS     +23.0   0      +1.7   0         0       7,643 cells
010_derivative_m3              m3, SIGNOFF PASS    +20.1   0      +11.1  0         0       9,167 cells
011_release_1_2                all four, released  +20.1   0      +1.7   0         0       9,167 cells
012_power_split                metal, power only   -       -      -      -         -       97.2 mW
013_low_power                  lp, SIGNOFF OPEN    +11.7   0      +10.8  0         0       7,345 cells
014_macro_clock_gates          lp, SIGNOFF PASS    +12.8   0      +11.8  0         0       7,417 cells
015_hold_register              all five, PASS      +12.8   0      +1.7   0         0       9,162 cells
=============================  ==================  ======  =====  =====  ========  ======  ============

Run 011's row gives the worst setup and hold slack over its four levels and the derivative's cell
area. Run 012 ran only the power check on the metal revision's release layout, and its row gives the
power. Run 013 is the low-power level's first full pass, whose one open item was the power goal
(94.1 mW against 87.4). Run 014 is the level with a clock gate in each SRAM wrapper: SIGNOFF PASS with
41.4 mW, after a first pass that failed on the slew of one scan_en leaf; it recorded the rows
txdpd_lp of runs/signoff.csv. Run 015 adds the HOLD register to every level, as an ECO on the frozen
layouts of the M = 2 levels and txdpd_lp and in a new layout of the derivative, and recorded every row
of runs/signoff.csv; its row gives the worst setup and hold over the five levels and the derivative's
cell area. The synthesis slack of run 001 is the tool's estimate with ideal wires before placement. The areas are
standard-cell areas, without macros (3,511 um2). drc_windows.rst records the DRC draws made on the
layouts of run 007, which are those of runs 005 and 006, on the metal revision's layout of run 009 and on
the derivative's layout of run 010, which run 011 rebuilt.

Other runs that were read but decided nothing new: the first placement of the M = 3 netlist (+22 ps
before the clock tree) and its routing (+14.8 ps setup, +9.5 ps hold), which set up the flow's stages,
and a layout of the M = 2 RTL made for the scan shift simulation, on which all 16 chains (428 and 429
flops) shifted correctly.
