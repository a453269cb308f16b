Run 009: release 1.1, three revisions signed off
================================================

``make THREADS=4 signoff`` on a clean clone of commit 7ce4b28, with the specification's lock beside
it, built the base from the RTL to GDS, the ECO revision on the routed base and the metal revision
on the routed ECO revision, the proofs of the three netlists of the late changes and the hand-off
views of all three, then ran the sign-off command with ``--record`` on signoff/txdpd.toml,
signoff/txdpd_eco.toml and signoff/txdpd_metal.toml and the own checks on the three layouts. ``make
release`` then ran ``signoff run --release`` on the three configurations in the same clone. The base
and ECO layouts are those of release 1.0 (DEF md5 1cea9635... and b9c8a618..., as in run 007), and
the metal layout's DEF has md5 aa783a81.... The commits after 7ce4b28 change documents, run records
and the order of the CI steps only.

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
    PASS  goals        8 of 8 items passed
    SIGNOFF PASS txdpd_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Metal revision::

    PASS  bench        15 of 15 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  frozen       16 of 16 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 56 of the die's 276 windows; --seed draws others
    PASS  mutants      2 of 2 items passed
            note: survivor 100 (control): ../build/metal/src/rtl/taps.v:41: ...
            note: survivor 102 (control): ../build/metal/src/rtl/coef.v:76: ...
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 1177 of 21490 compare points rest on 20000 random cycles
    PASS  goals        10 of 10 items passed
    SIGNOFF PASS txdpd_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The metal revision's frozen check finds 0 changes in base_layers, placement, clock_tree, pins,
pin_order, outline and each held layer (V5, M6, V6, M7, V7, M8, V8, M9, V9, Pad), and its goals hold
cells_added, cells_removed, cells_resized and cells_moved at 0. Its worst setup path is the clip
flag's, as in the ECO revision.

Release bars (``make release``, on the same layouts)::

    signoff run signoff/txdpd.toml --release
    PASS  record       22 of 22 items passed
    SIGNOFF PASS txdpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff run signoff/txdpd_eco.toml --release
    PASS  record       22 of 22 items passed
    SIGNOFF PASS txdpd_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

    signoff run signoff/txdpd_metal.toml --release
    PASS  record       22 of 22 items passed
    SIGNOFF PASS txdpd_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check compares each run's figures with the rows that make signoff had just written to
runs/signoff.csv, and each of the 20 figures of the three runs was within its tolerance. The whole
``make signoff`` took 3 h 50 min and ``make release`` 1 h 38 min, with two CI runs and the metal
revision's DRC draws beside the first.

=====================================  ================  ================  ================
Figure                                 Base              ECO revision      Metal revision
=====================================  ================  ================  ================
Setup slack, func, SS                  +23.0 ps          +22.3 ps          +22.3 ps
Setup slack, shift, SS                 +6,258 ps         +6,258 ps         +6,258 ps
Hold slack, FF (func and shift)        +1.7 ps           +1.8 ps           +1.7 ps
Clock insertion, max at SS             265.3 ps          265.3 ps          265.3 ps
Clock skew at SS                       28.8 ps           28.8 ps           28.8 ps
SLVT share                             8.6% of 52,511    8.6% of 52,607    8.6% of 52,607
Static IR drop                         1.09% (6.9 mV)    1.09% (6.9 mV)    1.09% (6.9 mV)
Power, workload at SS                  97.2 mW           97.2 mW           97.2 mW
Cells, synthesis / placed              45,802 / 52,511   46,202 / 52,607   45,842 / 52,607
Utilization after routing              47.8%             47.9%             47.9%
Wire length                            394,615 um        395,982 um        397,111 um
DRC (judged) / router violations       0 / 0             0 / 0             0 / 0
Mutants caught, all / control          100% / 90.0%      100% / 90.0%      100% / 90.0%
Coverage, lines / branches             98.9% / 95.8%     99.3% / 96.9%     99.3% / 96.9%
Cells added, moved, removed, resized   -                 96, 0, 0, 0       0, 0, 0, 0
Nets rerouted                          -                 249               61
Die area                               24,987 um2        24,987 um2        24,987 um2
=====================================  ================  ================  ================

The metal revision's synthesized netlist (files.synth, the reference of its equivalence check) has
45,842 cells against the ECO revision's 46,202, from a new synthesis of the patched RTL; its layout
has the ECO revision's cells.

Own checks, on the three layouts: the floorplan and scan targets (13 of 13), the clock report
(insertion 265.3 ps, skew 28.8 ps), the SLVT share (8.6%), the scan shift simulation of all 16 chains
and the four-state reset check of RTL and netlist all passed, and the bad cases of each failed as they
must (on the base). The proofs of the ECO netlists and of the metal netlist against the frozen RTL
with the changes made up to each ended EQUIVALENT.

The DRC draws of the metal revision made in this clone are in runs/drc_windows.rst.

Not checked: the DRC windows that no draw took (runs/drc_windows.rst), and the typical-only views of
the SRAM macros, on which every timing, power and IR figure through them rests. The rtl check of each
revision rests on random cycles for part of its compare points, as its note says.
