Run 007: release 1.0, both revisions signed off
================================================

``make THREADS=4 signoff`` on a clean clone of commit abdb690, with the specification's lock beside
it, built the base from the RTL to GDS, the ECO revision on the routed base, both proofs of the ECO
netlists and the hand-off views of both, then ran the sign-off command with ``--record`` on
signoff/txdpd.toml and signoff/txdpd_eco.toml and the own checks on both layouts. ``make release``
then ran ``signoff run --release`` on both configurations in the same clone, against the figures just
recorded. The commits after abdb690 change only documents and the DRC window report
(scripts/drc_windows.py and its make targets), not the design, the flow or the ECO scripts. The base
and ECO layouts of the clone are identical to those of runs 005 and 006 (DEF md5 1cea9635... and
b9c8a618...).

Base revision::

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 56 of the die's 276 windows; --seed draws others
    PASS  mutants      2 of 2 items passed
            note: survivor 100 (control): rtl/taps.v:41: ...
            note: survivor 102 (control): rtl/coef.v:76: ...
    PASS  goals        6 of 6 items passed
    SIGNOFF PASS txdpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

ECO revision::

    PASS  frozen       5 of 5 items passed
            note: clock_tree: frozen.except allows 1 changes
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 56 of the die's 276 windows; --seed draws others
    PASS  goals        8 of 8 items passed
    SIGNOFF PASS txdpd_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The worst setup path of the ECO revision is the clip flag's (u_coef.dc_active[16] to
u_regs.clip_flag D, +22.3 ps at SS); the base's was the cubic term of u_basis (+23.0 ps).

Release bars (``make release``, both runs on the same layouts and draws as above)::

    signoff run signoff/txdpd.toml --release
    PASS  record       22 of 22 items passed
    SIGNOFF PASS txdpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff run signoff/txdpd_eco.toml --release
    PASS  record       22 of 22 items passed
    SIGNOFF PASS txdpd_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check compares each run's figures with the rows that make signoff had just written to
runs/signoff.csv, and each of the 20 figures of both runs was within its tolerance.

=====================================  ================  ================
Figure                                 Base              ECO revision
=====================================  ================  ================
Setup slack, func, SS                  +23.0 ps          +22.3 ps
Setup slack, shift, SS                 +6,258 ps         +6,258 ps
Hold slack, FF (func and shift)        +1.7 ps           +1.8 ps
Clock latency and skew (sign-off)      228 ps, 25.0 ps   228 ps, 25.0 ps
Clock insertion, max at SS             265.3 ps          265.3 ps
Clock skew at SS                       28.8 ps           28.8 ps
SLVT share                             8.6% of 52,511    8.6% of 52,607
Static IR drop                         1.09% (6.9 mV)    1.09% (6.9 mV)
Power, workload at SS                  97.2 mW           97.2 mW
Cells, synthesis / placed              45,802 / 52,511   46,202 / 52,607
Utilization after routing              47.8%             47.9%
DRC (judged) / router violations       0 / 0             0 / 0
Mutants caught, all / control          100% / 90.0%      100% / 90.0%
Coverage, lines / branches             98.9% / 95.8%     99.3% / 96.9%
Cells added, moved, removed, resized  -                 96, 0, 0, 0
Nets rerouted                          -                 249
Die area                               24,987 um2        24,987 um2
=====================================  ================  ================

Own checks, on both layouts: the floorplan and scan targets (13 of 13), the clock report (insertion
265.3 ps, skew 28.8 ps), the SLVT share, the scan shift simulation of all 16 chains (chain 7 with 429
flops in the ECO revision) and the four-state reset check of RTL and netlist all passed, and the bad
cases of each failed as they must (on the base).

Not checked: the DRC windows that no draw took (runs/drc_windows.rst), and the typical-only views of
the SRAM macros, on which every timing, power and IR figure through them rests. The rtl check of both
revisions rests on random cycles for part of its compare points, as its note says.
