# txdpd

txdpd is the transmit predistorter of one transmit chain of a 5G FR2 transceiver. It sits between
crest-factor reduction and the DAC interface, takes one complex sample per cycle at 1.06 GHz, and
corrects IQ gain and phase imbalance, LO leakage and mild PA memory effects with a widely linear
memory polynomial of depth M = 2. A recursive least-squares estimator fits the polynomial from
loopback captures and applies the correction between blocks. The block is a flat ASAP7 layout of
about 52,500 cells and 22 SRAM macros, delivered in two revisions: the base, and the ECO revision
with the denominator floor and the sticky clip flag added to the routed base.

![Routed layout](doc/images/layout.png)

The picture is made by `make doc-image` (flow/final_image.tcl) from the routed base of run 005, with
the supply mesh left out: the six capture macros sit at the south-west, the two columns of covariance
macros in the south middle, and the forward path runs west to east along the north half. The ECO
revision differs from it by 96 cells in the ECO rooms. The global router's congestion map is
doc/images/congestion.png (`make doc-congestion`).

## Status

Release 1.0 was cut at commit bf72564, which added runs/007_release_1_0.rst. The commits after it add
run records, the DRC window report and a mutant check, and change no file that builds either
revision. `make signoff` on a clean clone gave SIGNOFF PASS for both configurations, signoff/txdpd.toml
(base) and signoff/txdpd_eco.toml (ECO revision), and every own check passed on both layouts. `make
release` then passed the release bars on both against the figures just recorded (run 007). The RTL
is frozen at commit 15be429 (doc/spec.rst, RTL freeze). The two late changes are patches in eco/ and
scripts on the routed base, each proved equal to the frozen RTL with the changes made up to it.

Open points and limits of what was checked:

- The SRAM macros have typical views only, so timing, power and IR drop through them are estimates.
- The kit's DRC deck runs on 56 of the die's 276 windows a draw, and the draw favours windows with
  many cells. Every draw passed: 19 on the base cover 200 windows, and 25 on the ECO revision cover
  207, with 45 of the 46 windows that the ECOs changed (runs/drc_windows.rst). The other windows,
  mostly over the capture macros, in the south-east corner and along the die's north and east
  edges, were not checked, so the requirement that every window be drawn before the release is not
  met.
- The final netlist's match to the RTL rests on random cycles for part of the compare points
  (sign-off rtl check). The synthesized netlist and both ECO netlists are proved equal in full.
- Mutant taps.v:41 survives the default draw: it changes the tap line only in the first cycle of a
  reset of at least 16 cycles. Its equivalence proof gave no answer, and a four-state run that makes
  the value it loads unknown shows no unknown port for a reset in the middle of a stream (`make
  mutant-taps`), which is one trace and no proof (doc/design_review.rst). Mutant coef.v:76 is proved
  unobservable at the coefficient register's ports, but the sign-off still counts it.
- The worst hold path of both revisions is a scan-in port path in functional mode, with +1.7 ps
  (base) and +1.8 ps (ECO revision) of slack at FF.
- The denominator floor took 78 cells against the plan's estimate of about 50 gates, and the stage
  after the d register kept 240 ps in the base, 10 ps short of the plan's 250 (runs/006).

## Targets and results

Figures come from run 007, `make signoff` and `make release` on a clean clone of commit abdb690
(runs/README.rst lists the runs), unless the column says otherwise.

| Target | Limit | Base | ECO revision | Source |
|---|---|---|---|---|
| Clock period, functional | 943 ps | setup slack +23.0 ps at SS | +22.3 ps | sign-off |
| Scan shift clock, with scan_en timed | 10 ns | setup slack +6,258 ps at SS | +6,258 ps | sign-off |
| Hold at FF, func and shift | 0 ps | +1.7 ps | +1.8 ps | sign-off |
| Clock insertion delay at SS | at most 350 ps | 265.3 ps | 265.3 ps | scripts/clock_report.tcl |
| Clock skew at SS | at most 80 ps | 28.8 ps | 28.8 ps | scripts/clock_report.tcl |
| SLVT share of cells | at most 25% | 8.6% | 8.6% | scripts/vt_share.tcl |
| Static IR drop per rail | at most 3% | 1.1% (estimate) | 1.1% (estimate) | sign-off |
| Outline, die area | 24,980 to 24,995 um2 | 24,987 um2 (221.40 x 112.86 um) | same | sign-off, goals |
| Core outline | 2:1 at 45% starting utilization | 217.08 x 108.54 um at 44.93% | same | scripts/check_floorplan.tcl |
| Layers | signals M1 to M7, power M8 and M9 | signals M2 to M7, straps on M8 and M9 | same | sign-off, check_floorplan |
| Scan | full scan, 16 chains | 16 chains of 428 or 429 flops, shift simulated | chain 7 has 429 | tests/scan |
| Forward throughput | 1 sample per cycle | 1.000 | 1.000 | bench, workload |
| Forward latency | at most 16 cycles | 13 | 13 | bench, every run |
| Update interval, scaled to 13 unknowns | at most 256 cycles | 254.5 (122 at 9 unknowns) | 254.5 | bench, workload |
| Update length within its interval | at most 122 cycles | 109 | 109 | bench, workload |
| Cells | about 50,000 | 45,802 synthesized, 52,511 placed | 46,202 synthesized, 52,607 placed | sign-off |
| ECO cells moved | at most 2% (1,050) | - | 0 | sign-off, frozen |
| ECO cells added | the two changes (96) | - | 96 | sign-off, frozen |
| DRC and router violations | none | 0 in 200 drawn windows of 276, router 0 | 0 in 207 of 276, router 0 | sign-off, runs/drc_windows.rst |

## Building and testing

The test command, which continuous integration runs on a clean clone, is:

    make ci

It runs the reference model's checks, the sign-off command on the specification lock, the design
description, the testbench, its mutants and coverage, the four-state run of the tap-line survivor
and its bad case, synthesis, the layout flow through global
placement with its own checks, the floorplan check and its bad case, the equivalence proof of the
placed netlist against the RTL, and the early sign-off of the placed design. The same function
checks then run for the ECO revision, with its synthesis and its early sign-off. It ends with a line
`N passed, M failed`.

`make signoff` rebuilds both revisions from a clean checkout to GDS (the base by flow/, then the ECO
revision by eco/ on the routed base), proves each ECO netlist, runs the sign-off command on both
configurations and the project's own checks on both layouts, and records the figures in
runs/signoff.csv. `make release` then applies the release bars to both, against the figures just recorded. `make handoff` and
`make eco-handoff` write the hand-off views of each revision (doc/integration.rst).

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
| eco/ | the two late changes: RTL and test patches, one script per change on the routed base, ECO routing |
| scripts/ | own checks: floorplan and scan targets, clock insertion and skew, SLVT share, scan enable, landing checks |
| signoff/ | sign-off configurations of both revisions and the specification's locked limits |
| designs/ | design description of the ECO revision |
| doc/ | specification, interface, design review, integration notes |
| runs/ | table of runs and a record of each run that decided something |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
