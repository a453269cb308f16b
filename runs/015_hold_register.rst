Run 015: HOLD as a register of its own, on every level
=======================================================

HOLD was the loop state LOOP_HOLD alone. In the loop-state register the branch that forces LOOP_OFF
while LOOP is clear came before the branch that enters LOOP_HOLD on a shadow write, so with LOOP
clear a shadow write never set HOLD, and clearing LOOP ended HOLD at once. The manual CAPTURE and
ESTIMATE requests never tested it. A shadow write followed by CAPTURE and ESTIMATE in manual mode
therefore ran a block on a set that firmware had never swapped in, and the estimator's swap put that
set on air with a correction measured under the old one.

The mend (eco/hold.patch) makes HOLD a register, set by an accepted shadow write and cleared by
firmware's swap or reset. While it is set the loop control sees LOOP as clear and the manual requests
are ignored (no STALE). The locked bench passes on every level's RTL, and the new bench tb/hold_tb.sv
passes both of its runs on all five and fails them on the frozen RTL::

    FAIL test=manual (0.14 s, exit 0): BENCH FAIL manual: shadow write with LOOP clear: STATUS reads 0000, expected 0040
    FAIL test=loop (0.12 s, exit 0): BENCH FAIL loop: LOOP cleared under HOLD: STATUS reads 0000, expected 0040

The model gained HOLD too (model/test_hold.py, which fails on the model as it was), and the forward
unit bench now expects HOLD after its coefficient write.

New layouts, first
------------------

The first two passes put the mend into rtl/ and laid every level out again (clean clones of 0c9b0bc
and 4e56eaa, flow stages only). Synthesis takes another course through the whole netlist for any
change of the RTL, and the layouts moved with it:

=====================================  ==================  ==================
Figure                                 first form          second form
=====================================  ==================  ==================
base, synthesized cells                46,649 (6,651 um2)  45,880 (6,570 um2)
base outline                           4,040 x 404,        4,020 x 402
                                       derived             (fixed)
base die area, goal 24,980 to 24,995   25,229 um2          24,987 um2
ECO revision, setup (flow's timer)     -52.6 ps            -59.5 ps
txdpd_lp start utilization, at most    44.91%              45.01%
45.0%
derivative outline, derived            4,280 x 428         4,290 x 429 (fixed)
=====================================  ==================  ==================

The first form gave HOLD a branch of its own in the loop-state register; the second, which stands,
makes the loop control see LOOP as clear while HOLD is set. In both, the clip flag's path of the ECO
revision (u_coef.dc_active to u_regs.clip_flag) missed timing on the new base placement, where the
frozen base gives it +22.3 ps. flow/settings.tcl now gives every layout's outline as fixed figures.

ECO on the frozen layouts
-------------------------

rtl/ keeps the frozen RTL, and eco/hold.tcl makes the change on the routed database. The frozen base
rebuilds to the DEF of release 1.2 (md5 1cea9635), and the script adds 18 cells to it: the flop on the
clock leaf of u_regs.loop_state[2] in chain 5 (428 to 429 flops), its next-state gates, LOOP gated for
the loop control's cone, the two decode gates' command bits gated, and an AO22 with its decode at
status_data[6]. Its netlist is proved equal to the mended RTL, and the frozen netlist is refused by
the same proof::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...
    Verdict: NOT-EQUIVALENT (exit 1)

With HOLD made first, the ECO revision's two changes routed on other layers, and the metal change
found no copy of the floor compare within M2 to M4. The ECO revision now makes the floor and the clip
flag on the frozen base, which route as released, and then HOLD.

txdpd_lp took more steps. Its layout is built from its frozen netlist, since the mended RTL's
synthesis overflowed the fixed outline by 3 um2:

- HOLD added to the netlist before the floorplan (clean clone of 297b321): the new placement failed
  sign-off on one hold buffer's slew (hold6064/Y 320.9 ps against 320) with setup at +0.6 ps by the
  flow's timer.
- HOLD on the recovered routed database: the AO22 in series with the readback path into
  status_data[6], the level's latest path, missed setup by 74.1 ps. At the register and in LVT it
  missed by 18.0 ps, and a threshold stage (eco/hold_setup.tcl) moved 45 cells of the paths under the
  recovery's 10 ps margin from RVT to LVT, for +10.0 ps.
- The first sign-off of that layout failed equiv and rtl on 3,966 registers behind the estimator's
  gate: the layout's repair had copied the block-start decode, and the original gate, which drove only
  the gate's enable, was left ungated. The script now also takes the request where it reaches the
  units' clock gates (3 estimate pins, 20 cells on txdpd_lp), and the sign-off's equiv check passed.
- The second sign-off of the level ran beside the metal revision's and was killed by the machine for
  memory after its macros check; it was run again alone.

The project's own equivalence proof of txdpd_lp's routed netlist with HOLD, whose gated clocks run
through the tree's buffers, ended undecided (no relation between the registers found, exit 2); it is
not run. The level's proofs are its own RTL's synthesis against that RTL and the frozen netlists against the RTL
without HOLD, and the sign-off's equiv check proves the final netlist against that synthesis.

Sign-off
--------

Sign-off
--------

The base, ECO and metal revisions and the derivative ran as ``make THREADS=4 signoff LEVELS="txdpd
txdpd_eco txdpd_metal txdpd_m3"`` on a clean clone of commit 297b321, whose layouts were built as the
clone moved forward from afd697f (every stage's stamp is by content). txdpd_lp ran as ``signoff run
signoff/txdpd_lp.toml --record`` and its own checks on a clean clone of 79fdb06, after ``make
signoff LEVELS=txdpd_lp`` there had been stopped as above. The clone of 79fdb06 rebuilds the other
levels to the same DEFs::

    SIGNOFF PASS txdpd: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS txdpd_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS txdpd_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS txdpd_m3: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS txdpd_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=======================  ========  =========  ===========  ========  ========
Figure                   txdpd     txdpd_eco  txdpd_metal  txdpd_m3  txdpd_lp
=======================  ========  =========  ===========  ========  ========
DEF md5                  96fa7f4f  1af4be7a   f3c6cece     b6dc6a38  0993a826
setup, func SS (ps)      +23.0     +22.3      +22.3        +14.1     +12.8
setup, shift SS (ps)     +6,258    +6,258     +6,258       +6,315    +6,283
hold, FF (ps)            +1.7      +1.8       +2.6         +11.8     +11.8
power, workload SS (mW)  97.183    97.188     97.189       102.185   41.441
IR drop, worst rail      1.09%     1.09%      1.09%        1.15%     0.34%
placed cells             52,529    52,625     52,625       62,380    50,771
cell area (um2)          7,644.7   7,653.5    7,653.5      9,162.1   7,418.6
synthesized cells        45,880    45,956     46,378       54,819    42,665
cells moved, added       0, 18     0, 114     0, 0         -         -
=======================  ========  =========  ===========  ========  ========

Against run 011 the base's setup and power are those of the frozen base (+23.0 ps, 97.18 mW), and
hold is +1.7 ps on the same scan-in path. The synthesized counts are those of the mended RTL, the
netlists that sign-off compares with; the layouts of the base, the ECO and metal revisions and
txdpd_lp carry the frozen netlists with HOLD added. txdpd_lp's figures are within a few tenths of
run 014's (41.437 mW, +12.8 ps, +11.8 ps). The DRC deck ran each level's default draw (56 of 276
windows at M = 2, 63 of 312 on txdpd_m3, 53 of 264 on txdpd_lp) with no judged marker; no other draw was made
on these layouts.

Own checks
----------

Each level's own checks passed, and each bad case failed as it must. The base's ran in its
``make signoff``, with the frozen base's checks and bad cases beside those of the layout with HOLD.
The ECO revision's scan shift simulation there ran past its 900 s limit while four sign-off runs and
CI shared the machine, so the ECO revision's own checks ran again on the clone of 79fdb06 (the same
DEF), where they passed; the derivative's and txdpd_lp's ran there too.

=====================================  ===========================================================
Check                                  Result
=====================================  ===========================================================
floorplan and scan, final              13 of 13 on every level; start 44.93%, 44.86% (txdpd_m3),
                                       44.95% (txdpd_lp)
clock report at SS                     insertion 265.3 ps and skew 28.7 ps (base), 269.3 and 37.5
                                       (txdpd_m3), 302.3 and 74.5 (txdpd_lp)
SLVT share                             8.6%, 7.5% (txdpd_m3), 2.5% (txdpd_lp)
scan shift simulation                  16 of 16 chains on every level
four-state check                       RTL and netlist pass on every level
HOLD bench                             both runs pass on every level's RTL; the frozen RTL fails
forward unit bench                     passes at M = 2 (mended base RTL) and M = 3
txdpd_lp's gating, macro gate,         pass, with their bad cases; the tree trial reads as in run 014
power split, hand-off and proof
checks
=====================================  ===========================================================

txdpd_lp's clock figures are those of run 014, since its tree is unchanged: the HOLD flop hangs on an
existing leaf, and the threshold stage moves no clock cell.

Continuous integration
----------------------

``bash .ci/run`` on a clean clone of commit 79fdb06 with an empty HOME passed 26 of 26 in 17 min
8 s, while the sign-off runs of the metal revision and of txdpd_lp shared the machine, and on commit
d52c7f3, whose later changes are documents and comments only, in 13 min 11 s with nothing else
running. The first run,
on b6b5b47, failed one step: the forward unit bench read STATUS without HOLD on the derivative's RTL
(six reads), which commit e6fbd83 mended.
