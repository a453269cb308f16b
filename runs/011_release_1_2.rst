Run 011: the four levels signed off for release 1.2
===================================================

``make THREADS=4 signoff`` on a clean clone of commit 29ef713, with the specification's lock beside
it, built the base from the RTL to GDS, the ECO revision on the routed base, the metal revision on the
routed ECO revision and the derivative txdpd_m3 in build/m3, proved the netlists of the late changes,
wrote the hand-off views of all four, then ran the sign-off command with ``--record`` and the own
checks on each level in turn. It took 4 h 2 min, with a CI run beside it for its first 23 minutes and
nothing else of the project after that. A first attempt with ``make -j2`` stopped at once, because the
floorplan stage's checksum in flow/pnr.mk reads the synthesized netlist without naming it as a
prerequisite, so ``make signoff`` runs serially.

Limits
------

The lock's signoff/txdpd_m3.limits.toml now holds a goal on die_area_um2 of 28,345 to 28,360 um2,
the outline fixed at run 010. It was copied into the project (commit 32ddc6a), and ``signoff lock``
passes on both locked files. The specification now states the outline as fixed for the derivative.

Layouts
-------

Every level rebuilt to the DEF that its last release or run had:

===========  ==============  ==============================
Level        DEF md5         Same as
===========  ==============  ==============================
txdpd        1cea9635...     releases 1.0 and 1.1
txdpd_eco    b9c8a618...     releases 1.0 and 1.1
txdpd_metal  aa783a81...     release 1.1
txdpd_m3     85054e8c...     run 010
===========  ==============  ==============================

The derivative's GDS differs from run 010's only in its time stamps: of its 16,555,057 records, the
one BGNLIB and the 287 BGNSTR records differ and every other record is equal. The DRC draws of
runs/drc_windows.rst were made on run 010's GDS, so they hold for this layout.

Sign-off
--------

Every level passed, with the same figures as its last recorded run, so ``--record`` left
runs/signoff.csv unchanged::

    SIGNOFF PASS txdpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS txdpd_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS txdpd_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS txdpd_m3: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The derivative's goals now include the die area (report.json of txdpd_m3)::

    PASS  goals        8 of 8 items passed, 0 s
    die_area_um2/min   pass  28353 (at least 28345)
    die_area_um2/max   pass  28353 (at most 28360)

=========================  ============  ============  ============  ============
Figure                     txdpd         txdpd_eco     txdpd_metal   txdpd_m3
=========================  ============  ============  ============  ============
setup, func, SS            +23.0 ps      +22.3 ps      +22.3 ps      +20.1 ps
hold, FF                   +1.7 ps       +1.8 ps       +1.7 ps       +11.1 ps
setup, shift, SS           +6,258 ps     +6,258 ps     +6,258 ps     +6,323 ps
IR drop (estimate)         1.09%         1.09%         1.09%         1.15%
power (estimate)           97.2 mW       97.2 mW       97.2 mW       102.5 mW
clock skew (sign-off)      25.0 ps       25.0 ps       25.0 ps       24.9 ps
bench                      14 of 14      15 of 15      15 of 15      15 of 15
interval, update           122, 109      122, 109      122, 109      256, 184
coverage, lines/branches   98.9/95.8%    99.3/96.9%    99.3/96.9%    99.3/96.9%
mutants, control           90.0%         90.0%         90.0%         85%
DRC judged, router         0, 0          0, 0          0, 0          0, 0
die area                   24,987 um2    24,987 um2    24,987 um2    28,353 um2
=========================  ============  ============  ============  ============

The ECO revision's frozen check again finds 96 cells added, none removed, resized or moved and 249
nets rerouted; the metal revision's finds no cell changed and 61 nets rerouted, with every held layer
unchanged. The antenna check is N/A at every level, in the command's words "the kit has no antenna
rules". The rtl check of each level notes that part of its compare points rest on 20,000 random
cycles (1,174 of 21,487 on the base).

Own checks, all passed:

=====================================  =============  =============  =============  ==============
Check                                  txdpd          txdpd_eco      txdpd_metal    txdpd_m3
=====================================  =============  =============  =============  ==============
floorplan (scripts/check_floorplan)    13 of 13       13 of 13       13 of 13       13 of 13
insertion, skew at SS                  265.3, 28.8    265.3, 28.8    265.3, 28.8    253.0, 29.8
SLVT share                             8.6%           8.6%           8.6%           10.4%
scan shift simulation                  16 chains      16 chains      16 chains      16 chains
four-state check, RTL and netlist      CAP 0xD102     CAP 0xD102     CAP 0xD112     CAP 0xD113
unit benches                           fwd, est 57    -              -              fwd, est 57
=====================================  =============  =============  =============  ==============

Each own check's bad case failed as it must: on the base the floorplan, clock report, SLVT share, two
scan and four-state bad cases, and on the derivative the outline's bad case, the cases check's bad
copy, the six unit bad cases and the bad cases of its survivor proofs (21 in all, and the two
controls that the equivalence proofs refused).

The derivative against run 010
-------------------------------

==============================  ======================  =========================
Figure                          Run 010                 Run 011
==============================  ======================  =========================
verdict                         PASS, 28                PASS, 28
goals                           6 of 6                  8 of 8, die area added
setup SS, hold FF, shift SS     +20.1, +11.1, +6,323    the same
DEF                             85054e8c...             the same
bench, interval, update         15 of 15, 256, 184      the same
mutants (control), survivors    85%, 3 argued or        85%, 3 proved in scope
                                proved at M = 2 only    at M = 3
cases                           in m3/tests.patch       in tests/cases/m3, equal
unit benches at M = 3           not run                 pass, 6 bad cases fail
DRC windows drawn               169 of 312              212 of 312
scan shift simulation           past 900 s, then 592 s  passed, 547 s
==============================  ======================  =========================

Hand-off views
--------------

``make m3-handoff`` in the run wrote build/m3/pnr/handoff/: txdpd_m3.gds, txdpd_m3.lef (MACRO
txdpd_m3), txdpd_m3_SS.lib and txdpd_m3_FF.lib (libraries txdpd_m3_SS and txdpd_m3_FF, each written
in a session with only its own corner loaded), txdpd_m3.v, txdpd_m3.spef, txdpd_m3_func.sdc,
txdpd_m3_shift.sdc, txdpd_m3.odb and txdpd_m3.def. The two Liberty views differ as they must: the
clock-to-output of tx_out_valid starts at 472 ps in the SS view and at 261 ps in the FF view. The
views of the three revisions were written again as in run 009.

Tests of the derivative
-----------------------

The derivative's generated cases now stand in tests/cases/m3 as committed files, written by its own
generator (the derivative's copy of model/gen_cases.py, run with --m3 by ``make m3-cases``), and
m3/tests.patch keeps only code: 811 of its 55,257 lines. ``make m3-cases-check`` (in CI and in ``make
signoff``) runs the generator in a scratch folder in 9 s and compares the result with the committed
files; it fails on a copy with one line added. The fresh run equals run 010's files byte for byte (the
33 files, compared with ``diff -r`` against run 010's source copy), and the source copy that ``make
m3-source`` now builds differs from run 010's only in the two README files of tests/cases.

The survivors of the sign-off draw at M = 3 are proved in scope on the derivative's sources
(doc/design_review.rst, Mutant survivors of the derivative). Times from the working tree, with other
jobs sharing the machine:

=======================  ==========================================  ==========================  ======
Target                   Proof                                       Bad cases, each refused     Time
=======================  ==========================================  ==========================  ======
m3-mutant-proof          101 (coef.v:76) equivalent to coef.v at     lost reset of               45 s
                         M = 3 after 16 reset cycles                 update_valid_q
m3-mutant-taps-proof     103 (taps.v:41) equal at the tap line's     tap line never cleared,     10 s
                         ports behind the basis generator, abc pdr   tap line alone, resets of
                                                                     one cycle
m3-column-proof          g_column <= N on est_seq, every input free  bound N - 1, no first       160 s
                         after a first reset cycle, abc pdr          reset, walk one cycle
                                                                     longer, row wrap at N
m3-mutant-column-proof   92 (est_seq.v:273) equivalent to est_seq    bit 3 held at 0             187 s
                         after one reset cycle
=======================  ==========================================  ==========================  ======

The claim of run 010 that the column count never exceeds 12 is not exact: after the last entry,
(12, 12), the walk's wrap branch leaves g_row and g_column at 13 for one cycle in which g_issue is low,
and the next cycle clears both. The proof with the bound 12 fails at step 143 for that reason; the
bound 13 holds, and bit 4 stays clear. The bound alone does not show that the mutant is unseen, since
that also needs g_column to be read only while g_issue is high; the equivalence proof of the whole
est_seq covers that. Started by 16 reset cycles, the same equivalence check gave no answer in 840 s,
so it starts from one reset cycle, of which a 16-cycle reset is a special case.

Broken copies of the covariance addressing, one line of est_seq.v changed in each, with the
derivative's twelve bench runs (a build of 16 to 19 minutes each on the shared machine):

==========  =================================================  =============================================
Copy        Change                                             Runs that fail (errors)
==========  =================================================  =============================================
r88         read of entry 88 from address 21 (entry 84)        estimate (629), estimate_overflow (2), eco (118)
r89         read of entry 89 from address 21 (entry 85)        workload, ownership, silent, estimate, eco
r89z        read of entry 89 from address 23, which reads 0    estimate (3), estimate_overflow (2), eco (118)
w89         entry 89 always written into bank 3's unused word  estimate (3), estimate_overflow (2), eco (118)
w89i        the same in the initial write of DELTA*I only      ownership (1), eco (141)
w90c        entry 90 written back into the copy being read     workload, ownership, estimate,
                                                               estimate_overflow, eco
==========  =================================================  =============================================

Every copy fails at least one run, so no test was added. Two are caught narrowly. r89z and w89 pass
all 970 output samples of case estimate and fail only on three coefficient readback words that are
one LSB off. w89i passes every case that starts from power-up, because the macro models start at zero,
which equals the initial value of every entry off the diagonal; only the multi-block runs (eco's floor
blocks, and one comparison in ownership) catch it. With random power-up contents
(``+verilator+rand+reset+2``) the pristine RTL still passes all twelve runs and w89i also fails
estimate and estimate_overflow, but the bench does not run that way yet. A wrong write in the last
update of a block cannot be seen at all, because the next block's initial write overwrites that copy
before it is read.

The unit benches now take the depth, the revision and the source folder, and build under build/unit.
Results on the derivative's sources at M = 3 and on the base at M = 2 (working tree):

==================  ===============================================  ==============================
Bench               Units it covers at M = 3                         Result
==================  ===============================================  ==============================
tests/unit/fwd      taps, filter and coefficient register, through   base 57,865 outputs, derivative
                    the top (bit-exact output samples, register      115,607 outputs, PASS (35 to
                    map, swap timing, captures)                      40 s)
tests/unit/est      estimator vector and lanes, coefficient          base 57 of 57, derivative 57
                    register's update port and banks (every update   of 57 (interval 256, update
                    against the model)                               184), 120 s and 252 s
==================  ===============================================  ==============================

No unit of the five has a bench of its own. The forward bench does not check the estimator's
numbers, and the estimator bench does not read taps.v or filter.v, so each unit is covered by one of
the two. ``make m3-unit-bad`` puts one fault into a copy of each unit (tests/cases/unit_bad): the DC
term from coefficient N-2, the oldest tap never loaded, PAIRS = M/2 (a third tap left out, no change
at M = 2), the estimator's oldest regressor tap never loaded, g rounded by 17 bits; each fails the
bench that reads the unit. On the ECO and metal revisions the forward bench compares STATUS without
bits 15 (CLIP) and 7 (FLOOR), which it does not model; the top-level bench checks both.
Release bars
------------

``make release`` then ran ``signoff run --release`` on the four configurations in the same clone, on
the same layouts, and passed in 2 h 2 min. A test of the flow's make rules at two threads
(synthesis of both depths and the flow through global placement) shared the machine for about 15
minutes of it::

    signoff run signoff/txdpd.toml --release
    PASS  record       22 of 22 items passed
    SIGNOFF PASS txdpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff run signoff/txdpd_eco.toml --release
    PASS  record       22 of 22 items passed
    SIGNOFF PASS txdpd_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff run signoff/txdpd_metal.toml --release
    PASS  record       22 of 22 items passed
    SIGNOFF PASS txdpd_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff run signoff/txdpd_m3.toml --release
    PASS  record       22 of 22 items passed
    SIGNOFF PASS txdpd_m3: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compares each level's figures with the rows that ``make signoff`` had written to
runs/signoff.csv, and every figure of the four levels was within its tolerance. The derivative's
figures in its release run were those of the sign-off run (setup +20.1 ps, hold +11.1 ps, power
102.55 mW, 55,034 cells at synthesis, die 28,353 um2, interval 256 and update 184 cycles at 13
unknowns, 72 cycles of margin).

Continuous integration
----------------------

``bash .ci/run`` on a clean clone of commit 29ef713 with an empty HOME passed 22 of 22 in 22 min 54 s
while the build phase of this run shared the machine. After the run, on a clean clone of commit
b0a3afd with nothing else running, it passed 22 of 22 in 22 min 18 s, about two minutes over the
aim of 20. The time is held by the steps that run one after another in the foreground: synthesis
(146 s), the flow through global placement (360 s), the floorplan's bad case (137 s), the proof of the
placed netlist (43 s), the early sign-off (283 s) and the ECO and metal revisions' synthesis and early
sign-off (342 s together), 1,321 s in all. Every check in the background (the four levels' function
checks, the derivative's flow and the chain of unit benches and proofs) had ended before it was
collected, so it adds no time of its own but slows the foreground steps, since the machine's 15
cores are shared. Nothing was moved out of CI for this run; the full estimator unit benches (2 and 4
minutes) were kept out of it from the start and run in ``make signoff``.

After the release, commit a69cb07 passed 22 of 22 in 23 min 17 s alone. The ECO and metal revisions'
synthesis and early sign-off then moved from the foreground into two chains beside the base's flow
(commit 1e660f7), since they depend only on the patched sources. That made two makes recompute the
same source checksum at once, and a make could then remove the other's temporary file before its
compare, so each make now writes its own temporary file (commit 8a2b41e). On a clean clone of
1e660f7 with nothing else running, CI passed 20 of 20 in 17 min 15 s. The foreground now holds
synthesis (160 s), the flow through global placement (343 s), the floorplan's bad case (164 s), the
placed netlist's proof (36 s) and the base's early sign-off (186 s); both revisions' chains had ended
by then, and the derivative's flow, the last chain to end, was waited for 119 s.

Not done, and what failed
-------------------------

Nothing failed in this run or in the release bars, so signoff/pending has no row. The
derivative's DRC draws covered 212 of its 312 windows at the release, and 229 after eight more draws
(seeds 15 to 22) that followed it. The revisions' draws are as in runs/drc_windows.rst, so not every
window has been drawn. CI alone took 22 min 18 s at the release, over the aim of 20 minutes, and
17 min 15 s after the change that followed it. The first attempt with ``make -j2`` found that the
floorplan stage's checksum does not name the netlist as a prerequisite. That rule was left as it was
for the release and fixed after it.
