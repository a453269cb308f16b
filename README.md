# txdpd

txdpd is the transmit predistorter of one transmit chain of a 5G FR2 transceiver. It sits between
crest-factor reduction and the DAC interface, takes one complex sample per cycle at 1.06 GHz, and
corrects IQ gain and phase imbalance, LO leakage and mild PA memory effects with a widely linear
memory polynomial of depth M = 2. A recursive least-squares estimator fits the polynomial from
loopback captures and applies the correction between blocks. The block is a flat ASAP7 layout of
about 46,000 cells and 22 SRAM macros.

![Routed layout](doc/images/layout.png)

The picture is made by `make doc-image` (flow/final_image.tcl) from the routed layout of run 004, with
the supply mesh left out: the six capture macros sit at the south-west, the two columns of covariance
macros in the south middle, and the forward path runs west to east along the north half.

## Status

The base revision is signed off: `make signoff` on a clean clone gave SIGNOFF PASS with 28 checks
passed, and every own check passed (run 004 in runs/). The RTL is frozen at commit 15be429 (doc/spec.rst,
RTL freeze), which fixes the core at 217.08 x 108.54 um and the die at 221.40 x 112.86 um. The two
late changes, the denominator floor and the sticky clip flag, are specified but not yet built, so the
ECO revision and its sign-off configuration do not exist yet.

Open points and limits of what was checked:

- The ECOs (denominator floor and sticky clip flag) are not built.
- The kit's DRC deck runs on 56 of the die's 276 windows a draw; the default draw and those of seeds 2 and 3 passed, which
  cover at most 168 windows.
- The SRAM macros have typical views only, so timing, power and IR drop through them are estimates.
- The final netlist's match to the RTL rests on random cycles for 1,173 of 21,487 compare points; the
  synthesized netlist is proved equal to the RTL in full.
- Three mutants survive (taps.v:41, coef.v:76, est_seq.v:552). Each changes the design only in the
  first cycle of a reset or writes covariance addresses that no update reads, so no legal input shows
  it (runs/ and doc/design_review.rst).

## Targets and results

Figures come from run 004 unless the last column says otherwise (runs/README.rst lists the runs).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock period, functional | 943 ps | met, setup slack +22.3 ps at SS | sign-off |
| Scan shift clock | 10 ns | met, setup slack +6,651 ps at SS | sign-off |
| Hold at FF, func and shift | 0 ps | +13.6 ps | sign-off |
| Clock insertion delay at SS | at most 350 ps | 254.6 ps | scripts/clock_report.tcl |
| Clock skew at SS | at most 80 ps | 26.2 ps | scripts/clock_report.tcl |
| SLVT share of cells | at most 25% | 6.9% | scripts/vt_share.tcl |
| Static IR drop per rail | at most 3% | 1.09% (estimate: typical-only macro views) | sign-off |
| Core outline | 2:1 at 45% starting utilization | 217.08 x 108.54 um at 44.93% | scripts/check_floorplan.tcl |
| Layers | signals M1 to M7, power M8 and M9 | signals M2 to M7, straps on M8 and M9 | sign-off, check_floorplan |
| Scan | full scan, 16 chains | 16 chains of 428 or 429 flops, shift simulated | tests/scan |
| Forward throughput | 1 sample per cycle | 1.000 | bench, workload |
| Forward latency | at most 16 cycles | 13 | bench, every run |
| Update interval, scaled to 13 unknowns | at most 256 cycles | 254.5 (122 at 9 unknowns) | bench, workload |
| Update length within its interval | at most 122 cycles | 109 | bench, workload |
| Cells | about 50,000 | 45,802 synthesized (M = 2), 52,232 placed | sign-off |
| DRC and router violations | none | 0 and 0 (three draws of 56 of 276 windows) | sign-off |

## Building and testing

The test command, which continuous integration runs on a clean clone, is:

    make ci

It runs the reference model's checks, the sign-off command on the specification lock, the design
description and the testbench, synthesis, the layout flow through global placement with its own
checks, the floorplan check and its bad case, the equivalence proof of the placed netlist against the
RTL, and the early sign-off of constraints and taps on the placed design. It ends with a line
`N passed, M failed`.

`make signoff` rebuilds every stage from a clean checkout to GDS, runs the sign-off command in full and
the project's own checks, and records the figures in runs/signoff.csv.

The project needs the installed sign-off command `signoff`, the ASAP7 platform of the installed
OpenROAD flow scripts ($FLOW_HOME), OpenROAD, Yosys, Verilator, Icarus Verilog and KLayout. The
synthesis, layout, simulation and equivalence tools and their versions are listed in
[tools/README.rst](tools/README.rst), which is the only place that names them.

## Repository

| Folder | Content |
|---|---|
| rtl/ | Verilog RTL, one module per file; rtl/macros/ holds the simulation models of the two SRAM macros |
| tb/ | self-checking top-level testbench |
| model/ | bit-exact reference model, its checks, and the generator of tests/cases/ |
| tests/ | generated cases, unit benches, scan and reset checks, bad inputs of the own checks |
| constraints/ | SDC of the func and shift modes |
| flow/ | floorplan, macro and pin placement, power grid, scan, placement, clock tree, routing, final views |
| scripts/ | own checks: floorplan and scan targets, clock insertion and skew, SLVT share, landing checks |
| signoff/ | sign-off configuration, the specification's locked limits, and the pending list |
| doc/ | specification, interface, design review, integration notes |
| runs/ | table of runs and a record of each run that decided something |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
