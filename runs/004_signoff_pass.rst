Run 004: base revision signed off
=================================

``make THREADS=4 signoff`` on a clean clone of commit 20f4091 (RTL of the freeze, 15be429), with the
scan outputs behind port buffers of their own. The whole target took 36 minutes: the flow to GDS and the
hand-off views about 5, the sign-off command about 14, and the own checks the rest, most of it in the
three scan shift simulations.

::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 56 of the die's 276 windows; --seed draws others
    PASS  mutants      2 of 2 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 1173 of 21487 compare points rest on 20000 random cycles
    SIGNOFF PASS txdpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================================  ================  =====================================
Figure                                 Value             Source
=====================================  ================  =====================================
Setup slack, func, SS                  +22.3 ps          sign-off, slack
Setup slack, shift, SS                 +6,651 ps         sign-off, slack
Hold slack, FF, func and shift         +13.6 ps          sign-off, slack
Clock insertion delay, SS              254.6 ps (max)    scripts/clock_report.tcl
Clock skew, SS                         26.2 ps           scripts/clock_report.tcl
Clock latency and skew (sign-off)      222 ps, 22.5 ps   sign-off, clocks
Port skew (sign-off)                   10.7 ps           sign-off, clocks
Clock slew at TT                       35.5 ps           sign-off, clocks (limit 60)
SLVT share                             6.9% of 52,232    scripts/vt_share.tcl
Static IR drop                         1.09% (6.9 mV)    sign-off, ir
Power, workload at SS                  96.9 mW           sign-off, power (macros by Liberty)
Cells, synthesis / placed              45,802 / 52,232   sign-off, size and placement
Utilization after routing              47.5%             sign-off, placement
DRC (judged) / router violations       0 / 0             sign-off, drc and routing
Mutants caught, all / control          96.7% / 90.0%     sign-off, mutants
Coverage, lines / branches             98.9% / 95.8%     sign-off, coverage
Scan chains                            16 of 428 or 429  tests/scan (shift simulation passes)
=====================================  ================  =====================================

The own checks of make signoff passed, and each of their bad cases failed as it must: the floorplan
check (13 of 13, a flipped bank fails), the clock report (a delayed leaf fails at 362 ps and 268 ps of
skew), the SLVT share (68% fails), the scan shift simulation (16 of 16 chains; a bypassed flop and a
tied scan enable fail) and the four-state reset check (RTL and netlist; a dropped reset fails).

The DRC deck draws 56 of the die's 276 windows in a run. Two more draws on the same layout
(``signoff run signoff/txdpd.toml --only drc --seed 2``, then ``--seed 3``) also passed with no judged
marker, so up to 168 windows were checked; the draws may overlap.

What the sign-off leaves open and this run did not check: the DRC windows that none of the three draws
took; the SRAM macros have typical views only, so timing, power and IR drop through them are
estimates; the equivalence of the final netlist to the RTL rests on random cycles for 1,173 of 21,487
compare points, while the proof against the synthesized netlist is complete. The ECO revision does
not exist yet.
