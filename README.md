# txdpd

txdpd is the transmit predistorter of one transmit chain of a 5G FR2 transceiver. It sits between
crest-factor reduction and the DAC interface, takes one complex sample per cycle at 1.06 GHz, and
corrects IQ gain and phase imbalance, LO leakage and mild PA memory effects with a widely linear
memory polynomial of depth M = 2. A recursive least-squares estimator fits the polynomial from
loopback captures and applies the correction between blocks. The block is a flat ASAP7 layout of
about 52,500 cells and 22 SRAM macros, delivered in three revisions: the base, the ECO revision
with the denominator floor and the sticky clip flag added to the routed base, and the metal revision,
which adds a FLOOR status bit and the revision number to the routed ECO revision from spare gates,
with the base layers frozen. The derivative txdpd_m3 is the same block at M = 3, the depth that the
estimator was planned for, as a layout of its own (about 62,500 cells, die 235.98 x 120.15 um).

![Routed layout](doc/images/layout.png)

The picture is made by `make doc-image` (flow/final_image.tcl) from the routed base of run 005, with
the supply mesh left out: the six capture macros sit at the south-west, the two columns of covariance
macros in the south middle, and the forward path runs west to east along the north half. The ECO
revision differs from it by 96 cells in the ECO rooms, and the metal revision from the ECO revision by
the wires of 61 nets. The global router's congestion map is
doc/images/congestion.png (`make doc-congestion`). The derivative's layout and congestion map are
doc/images/layout_m3.png and doc/images/congestion_m3.png (`make m3-image m3-congestion`, run 010).

## Status

Release 1.2 adds the derivative txdpd_m3 to the three revisions of release 1.1. It was cut at commit
730de5b, which completed runs/011_release_1_2.rst. `make signoff` on a clean clone of commit 29ef713
(run 011) rebuilt all four levels, the three revisions to the DEFs of release 1.1 and the derivative
to run 010's, and gave SIGNOFF PASS for txdpd (28 passed), txdpd_eco (29), txdpd_metal (29) and
txdpd_m3 (28, with the die-area goal), and every own check passed on the four layouts. `make release`
then passed the release bars on all four against the figures just recorded (29, 30, 30 and 29
passed). The commits from 29ef713 to 730de5b change documents and run records only.

Release 1.1 was cut at commit db0d7fd (run 009) and added the metal revision to release 1.0 (commit
bf72564, run 007). The base and ECO revisions keep their RTL, scripts and layouts in every release:
their DEFs rebuilt in runs 009 and 011 have the same md5 as in run 007. The RTL is frozen at commit
15be429 (doc/spec.rst, RTL freeze). The three late changes are patches in eco/ and scripts on the
routed layouts, each proved equal to the frozen RTL with the changes made up to it.

The derivative txdpd_m3 (M = 3, 13 unknowns) is the metal revision's RTL at M = 3 with the top
renamed, with its own outline derived from its netlist in run 010 (core 231.660 x 115.830 um, 4,290
sites by 429 rows, 44.84% starting utilization, die 235.980 x 120.150 um = 28,353.0 um2) and its own
layout by the base's flow stages. That outline is fixed by the die-area goal of its limits (28,345
to 28,360 um2). Its sustained run measures the update interval at 13 unknowns, 256 cycles, instead
of scaling it.

Open points and limits of what was checked:

- The SRAM macros have typical views only, so timing, power and IR drop through them are estimates.
- The kit's DRC deck runs on 56 of the die's 276 windows a draw, and the draw favours windows with
  many cells. Every draw passed. 19 draws on the base cover 200 windows, and 25 on the ECO revision
  cover 207, with 45 of the 46 windows that the ECOs changed (runs/drc_windows.rst). 13 draws on the
  metal revision cover 189 windows, with 35 of the 48 windows that its change touched; changed
  windows 11-12, 28-29, 35, 51, 55, 58, 78, 82, 101-102 and 147 were not drawn. The windows left,
  mostly over the capture macros, in the south-east corner and along the die's north and east edges,
  were not checked, so the requirement that every window be drawn before the release is not met.
- The final netlist's match to the RTL rests on random cycles for part of the compare points
  (sign-off rtl check). The synthesized netlist and the three netlists of the late changes are
  proved equal in full.
- Mutant taps.v:41 is proved unobservable at the tap line's ports behind the basis generator
  (`make mutant-taps-proof`), and mutant coef.v:76 at the coefficient register's ports (`make
  mutant-proof`), but the sign-off's draw still counts both as survivors (doc/design_review.rst). The
  sign-off draw on the metal revision's RTL has no mutant on its new lines; of 16 such mutants run by
  hand, one survives, which ignores bit 0 of UPD_INTERVAL, a bit that is always 0 at M = 2 (runs/008).
- The derivative's DRC draws (the default draw and seeds 2 to 22, all passed) cover 229 of its 312
  windows. The 83 windows never drawn lie along the west and east edges, over the capture macros in
  the south-west and along the north edge (runs/drc_windows.rst has their map), and were not checked.
- The derivative's sign-off mutant draw leaves three control survivors (85%, 17 of 20), and sign-off
  counts them although each is proved unobservable in scope on its sources: est_seq.v:273 (`make
  m3-column-proof`, `make m3-mutant-column-proof`), coef.v:76 (`make m3-mutant-proof`) and taps.v:41
  (`make m3-mutant-taps-proof`), doc/design_review.rst. The equivalence proof of est_seq.v:273 starts
  from one reset cycle, because from 16 it gave no answer in 840 s.
- Two broken copies of the derivative's covariance addressing are caught narrowly (runs/011): a wrong
  address for entry 89, or its write into the wrong bank, changes three coefficient readback words by
  one LSB and no output sample, and a wrong initial write of entry 89 is caught only by the bench runs
  with more than one block, because the macro models start at zero.
- The antenna check is N/A in every run of the four levels, in the command's words "the kit has no
  antenna rules".
- Every recorded `make signoff` ran serially. In run 011 a first attempt under `make -j2` stopped at
  once, because the floorplan's checksum read the synthesized netlist before it was written. After
  release 1.2, flow/pnr.mk names the netlist as that checksum's prerequisite, and `make -j2
  floorplan` and `make -j2 m3-ci-place` from an empty build then ran synthesis first. No whole `make
  signoff` has run in parallel.
- The worst hold path of all three revisions is a scan-in port path in functional mode, with +1.7 ps
  (base and metal revision) and +1.8 ps (ECO revision) of slack at FF.
- The denominator floor took 78 cells against the plan's estimate of about 50 gates, and the stage
  after the d register kept 240 ps in the base, 10 ps short of the plan's 250 (runs/006). The FLOOR
  bit's tap of the floor's compare took it from +97.6 to +82.0 ps in the metal revision (runs/008).
- The metal revision changes the masks M1 to M5 and V1 to V4. M5 and V4 change only because one
  rerouted net, upd_interval[7]'s QN, lost a 0.19 um jog on M5 (runs/008).

## Targets and results

Figures come from run 011, `make signoff` on a clean clone of commit 29ef713 (runs/README.rst lists
the runs), the run of release 1.2. They equal those of run 009 for the three revisions and of run
010 for the derivative.

| Target | Limit | Base | ECO revision | Metal revision | txdpd_m3 | Source |
|---|---|---|---|---|---|---|
| Clock period, functional | 943 ps | setup slack +23.0 ps at SS | +22.3 ps | +22.3 ps | +20.1 ps | sign-off |
| Scan shift clock, with scan_en timed | 10 ns | setup slack +6,258 ps at SS | +6,258 ps | +6,258 ps | +6,323 ps | sign-off |
| Hold at FF, func and shift | 0 ps | +1.7 ps | +1.8 ps | +1.7 ps | +11.1 ps | sign-off |
| Clock insertion delay at SS | at most 350 ps | 265.3 ps | 265.3 ps | 265.3 ps | 253.0 ps | scripts/clock_report.tcl |
| Clock skew at SS | at most 80 ps | 28.8 ps | 28.8 ps | 28.8 ps | 29.8 ps | scripts/clock_report.tcl |
| SLVT share of cells | at most 25% | 8.6% | 8.6% | 8.6% | 10.4% | scripts/vt_share.tcl |
| Static IR drop per rail | at most 3% | 1.1% (estimate) | 1.1% (estimate) | 1.1% (estimate) | 1.1% (estimate) | sign-off |
| Outline, die area | 24,980 to 24,995 um2 | 24,987 um2 (221.40 x 112.86 um) | same | same | 28,353 um2 (235.98 x 120.15 um), goal 28,345 to 28,360 um2 | sign-off, goals |
| Core outline | 2:1 at 45% starting utilization | 217.08 x 108.54 um at 44.93% | same | same | 231.66 x 115.83 um at 44.84% | scripts/check_floorplan.tcl |
| Layers | signals M1 to M7, power M8 and M9 | signals M2 to M7, straps on M8 and M9 | same | same, V5 to M9 held | signals M2 to M7, straps on M8 and M9 | sign-off, check_floorplan |
| Scan | full scan, 16 chains | 16 chains of 428 or 429 flops, shift simulated | chain 7 has 429 | as ECO revision | 16 chains of 523 or 524 flops, shift simulated | tests/scan |
| Forward throughput | 1 sample per cycle | 1.000 | 1.000 | 1.000 | 1.000 | bench, workload |
| Forward latency | at most 16 cycles | 13 | 13 | 13 | 13 | bench, every run |
| Update interval, scaled to 13 unknowns | at most 256 cycles | 254.5 (122 at 9 unknowns) | 254.5 | 254.5 | 256 measured at 13 unknowns | bench, workload |
| Update length within its interval | at most 122 cycles | 109 | 109 | 109 | 184 of 256 | bench, workload |
| Cells | about 50,000 | 45,802 synthesized, 52,511 placed | 46,202 synthesized, 52,607 placed | 45,842 synthesized, 52,607 placed | 55,034 synthesized, 62,450 placed | sign-off |
| Cells moved after freeze | at most 2% (1,050) | - | 0 | 0 (limit 0) | - | sign-off, frozen |
| Cells added after freeze | the changes | - | 96 | 0 (limit 0), 28 spare gates used | - | sign-off, frozen |
| DRC and router violations | none | 0 in 200 drawn windows of 276, router 0 | 0 in 207 of 276, router 0 | 0 in 189 of 276 (35 of 48 changed), router 0 | 0 in 229 drawn windows of 312, router 0 | sign-off, runs/drc_windows.rst |

## Building and testing

The test command, which continuous integration runs on a clean clone, is:

    make ci

It runs the reference model's checks, the sign-off command on the specification lock, the design
description, the testbench, its mutants and coverage, the four-state run and the scoped proof of the
tap-line survivor with their bad cases, synthesis, the layout flow through global placement with its
own checks, the floorplan check and its bad case, the equivalence proof of the placed netlist
against the RTL, and the early sign-off of the placed design. The same function checks run for the
ECO and the metal revision, and their synthesis and early sign-off. The derivative gets its function
checks, synthesis, flow through global placement with the floorplan check, the bad case of its
outline, the proof of its placed netlist and its early sign-off, and the check that its committed
cases equal a fresh run of its generator. The unit benches of the forward path at both depths, the
derivative's unit bad cases and the proofs of its three mutant survivors run in one more chain. The
four levels' function checks, the two revisions' synthesis and early sign-off and these chains run
side by side with the base's flow. It ends with a line `N passed, M failed`. On commit 1e660f7, with
nothing else running, it passed 20 of 20 in 17 min 15 s, held by the base's flow and then the
derivative's (runs/011).

`make signoff` rebuilds the four levels from a clean checkout to GDS (the base by flow/, the ECO
revision by eco/ on the routed base, the metal revision by eco/ on the routed ECO revision, and the
derivative by flow/ in build/m3), proves each netlist of the late changes, runs the sign-off command on
the four configurations and the project's own checks on the four layouts (with the unit benches, and
the derivative's cases check, unit bad cases and survivor proofs), and records the figures in
runs/signoff.csv. Every recorded run was made serially (no `-j`). `make signoff LEVELS=txdpd_m3` (or any list of txdpd, txdpd_eco, txdpd_metal and
txdpd_m3) builds and signs off only those levels and the levels they start from. `make release`
then applies the release bars to the same levels, against the figures just recorded. `make handoff`, `make
eco-handoff`, `make metal-handoff` and `make m3-handoff` write the hand-off views of each level
(doc/integration.rst); the derivative's views are named txdpd_m3.

The project needs the installed sign-off command `signoff`, the ASAP7 platform of the installed
OpenROAD flow scripts ($FLOW_HOME), OpenROAD, Yosys, Verilator, Icarus Verilog and KLayout. The
synthesis, layout, simulation and equivalence tools and their versions are listed in
[tools/README.rst](tools/README.rst), which is the only place that names them.

## Repository

| Folder | Content |
|---|---|
| rtl/ | Verilog RTL of the base, one module per file, and in rtl/macros/ the simulation models of the two SRAM macros |
| tb/ | self-checking top-level testbench |
| model/ | bit-exact reference model, its checks, and the generator of tests/cases/ |
| tests/ | generated cases, unit benches, scan and reset checks, mutant proofs, bad inputs of the own checks |
| constraints/ | SDC of the func and shift modes |
| flow/ | floorplan, macro and pin placement, power grid, scan, placement, clock tree, routing, final and hand-off views |
| m3/ | the derivative at M = 3: its RTL and test patches, its make rules and the report of its adder-tree stages |
| eco/ | the three late changes: RTL and test patches, one script per ECO on the routed base with ECO routing, and the metal-only change on the spare gates with its routing that holds every other wire |
| scripts/ | own checks: floorplan and scan targets, clock insertion and skew, SLVT share, scan enable, landing checks |
| signoff/ | sign-off configurations of the three revisions and the derivative, and the specification's locked limits |
| designs/ | design descriptions of the ECO and metal revisions and the derivative |
| doc/ | specification, interface, design review, integration notes |
| runs/ | table of runs and a record of each run that decided something |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
