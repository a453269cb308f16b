# txdpd

txdpd is the transmit predistorter of one transmit chain of a 5G FR2 transceiver. It sits between
crest-factor reduction and the DAC interface, takes one complex sample per cycle at 1.06 GHz, and
corrects IQ gain and phase imbalance, LO leakage and mild PA memory effects with a widely linear
memory polynomial. A recursive least-squares estimator fits the polynomial from loopback captures and
applies the correction between blocks. It is a flat ASAP7 layout of about 52,500 cells and 22 SRAM
macros, built at five levels: the base at memory depth M = 2; the ECO revision, which adds the
denominator floor and the sticky clip flag to the routed base; the metal revision, which adds a FLOOR
status bit and the revision number from spare gates; the derivative txdpd_m3 at M = 3; and txdpd_lp,
a low-power implementation of the metal revision with a clock gate in each SRAM wrapper and clock
gates inferred by synthesis.

![Routed layout](doc/images/layout.png)

The routed base of run 005 without the supply mesh (`make doc-image`): capture macros in the
south-west, two columns of covariance macros in the south middle, the forward path along the north
half. The other levels' pictures and the congestion maps are in doc/images/.

## Targets and results

Figures of the four released levels come from run 011, `make signoff` on a clean clone of commit
29ef713, and those of txdpd_lp from run 014, `make signoff LEVELS=txdpd_lp` on a clean clone of
commit 6060004 (runs/README.rst lists the runs). Slacks are in ps at SS (setup) and FF (hold).

| Target | Limit | Base | ECO revision | Metal revision | txdpd_m3 | txdpd_lp | Source |
|---|---|---|---|---|---|---|---|
| Setup, functional, 943 ps | 0 | +23.0 | +22.3 | +22.3 | +20.1 | +12.8 | sign-off |
| Setup, scan shift, 10 ns | 0 | +6,258 | +6,258 | +6,258 | +6,323 | +6,285 | sign-off |
| Hold at FF, both modes | 0 | +1.7 | +1.8 | +1.7 | +11.1 | +11.8 | sign-off |
| Clock insertion delay at SS | at most 350 ps | 265.3 | 265.3 | 265.3 | 253.0 | 302.3 | scripts/clock_report.tcl |
| Clock skew at SS | at most 80 ps | 28.8 | 28.8 | 28.8 | 29.8 | 74.5 | scripts/clock_report.tcl |
| SLVT share of cells | at most 25% | 8.6% | 8.6% | 8.6% | 10.4% | 2.5% | scripts/vt_share.tcl |
| Static IR drop per rail (estimate) | at most 3% | 1.1% | 1.1% | 1.1% | 1.1% | 0.3% | sign-off |
| Power on the workload at SS (estimate) | txdpd_lp: at most 87.4 mW | 97.2 mW | 97.2 mW | 97.2 mW | 102.5 mW | 41.4 mW | sign-off |
| Die area | per level | 24,987 um2 | same | same | 28,353 um2 | 24,149 um2 (24,140 to 24,160) | sign-off |
| Core outline | 2:1 at 45% | 44.93% | same | same | 44.84% | 44.95% | scripts/check_floorplan.tcl |
| Layers | signals M1 to M7, power M8 and M9 | signals M2 to M7 | same | same, V5 to M9 held | M2 to M7 | M2 to M7 | sign-off |
| Scan | full scan, 16 chains | 428 or 429 flops | 429 in chain 7 | as ECO | 523 or 524 | 428 or 429 | tests/scan |
| Forward throughput | 1 sample a cycle | 1.000 | 1.000 | 1.000 | 1.000 | 1.000 | bench, workload |
| Forward latency | at most 16 cycles | 13 | 13 | 13 | 13 | 13 | bench |
| Update length of interval | within the interval | 109 of 122 | 109 of 122 | 109 of 122 | 184 of 256 | 109 of 122 | bench, workload |
| Cells | about 50,000 | 52,511 placed | 52,607 | 52,607 | 62,450 | 50,751 | sign-off |
| Cells moved after freeze | at most 2% | - | 0 | 0 | - | - | sign-off, frozen |
| DRC and router violations | none | 0 in 200 of 276 windows | 0 in 207 of 276 | 0 in 189 of 276 | 0 in 229 of 312 | 0 in 194 of 264 | sign-off, runs/drc_windows.rst |

Power and IR figures rest on the SRAMs' typical-only views and are estimates. The power figure counts
each macro's Liberty power plus the specification's 16.4 mW for the macros. The Liberty power is
nearly all clock-pin energy, 61.3 mW on the released levels, whose macro clocks run in every cycle,
and 8.8 mW on txdpd_lp, whose SRAM wrappers gate each macro's clock with its chip enable.

## Status

- Release 1.2 (commit 730de5b, run 011): SIGNOFF PASS for txdpd, txdpd_eco, txdpd_metal and txdpd_m3, and every own check passed.
- The RTL is frozen at commit 15be429; the late changes are patches in eco/ and scripts on the routed layouts, each proved equal to its RTL.
- txdpd_lp (run 014, clean clone of 6060004): SIGNOFF PASS with both goals met (41.4 mW, 24,149 um2), and every own check passed. Its RTL gates each SRAM macro's clock in the wrapper (lp/rtl.patch).

Open points, with their detail in runs/ and doc/:

- Release 1.3, a `make signoff` over all five levels on one clean clone and `make release`, has not been run; txdpd_lp has passed on its own (run 014).
- The DRC deck has drawn only part of each die's windows: base 200 of 276, ECO 207, metal 189, derivative 229 of 312, txdpd_lp 194 of 264 (runs/drc_windows.rst).
- txdpd_lp's clock skew is 74.5 ps against the 80 ps limit, up from 43.8 ps in run 013; the cause is only partly traced (runs/014).
- The final netlists' match to the RTL rests partly on random cycles (sign-off rtl check); the synthesized and late-change netlists are proved in full.
- Sign-off counts the mutant survivors that are proved unobservable (doc/design_review.rst); the est_seq proof starts from one reset cycle.
- The antenna check is N/A on every level ("the kit has no antenna rules").
- Hold on the base and metal revision's worst path is only +1.7 ps (a scan-in port path at FF).
- The denominator floor took 78 cells against about 50 planned, and its stage kept 240 of the planned 250 ps (runs/006).
- No whole `make signoff` has run under `make -j`.

## Building and testing

The test command, which continuous integration runs on a clean clone, is:

    make ci

It runs the model's checks, the sign-off command on the lock, the design description, the bench,
mutants and coverage of every level, synthesis and the layout flow through global placement with the
floorplan check, equivalence of the placed netlist and the early sign-off for the base, the
derivative and txdpd_lp, the early sign-off of the ECO and metal revisions, the unit benches, the
survivor proofs and the proofs of txdpd_lp's macro clock gates. It ends with `N passed, M failed`.
On commit 3a1257e, with nothing else running, it passed 22 of 22 in 17 min 58 s (runs/014).

`make signoff` rebuilds every level from a clean checkout to GDS, runs the sign-off command and the
own checks on each, and records the figures in runs/signoff.csv. `LEVELS=` narrows it, for example
`make signoff LEVELS=txdpd_lp`. The sign-off command's equiv and rtl checks run on every level in
every sign-off run. The project's own equivalence proofs, each of a netlist against its level's RTL,
run as follows:

| Level | Netlist proved | Target | Run by |
|---|---|---|---|
| Base | synthesized | `make equiv-synth` | only when asked for |
| Base | after global placement and scan stitching | `make equiv-place` | CI |
| ECO revision | after each change, against the RTL with the changes up to it | `make eco-equiv` | `make signoff` |
| Metal revision | final | `make metal-equiv` | `make signoff` |
| txdpd_m3 | after global placement and scan stitching | `make m3-equiv-place` | CI |
| txdpd_lp | synthesized, and placed (after global placement in CI) | `make lp-equiv` | CI and `make signoff` |

`make release` applies the release bars.
`make handoff`, `eco-handoff`, `metal-handoff`, `m3-handoff` and `lp-handoff` write each level's
hand-off views (doc/integration.rst).

The project needs the installed sign-off command `signoff`, the ASAP7 platform of the installed
OpenROAD flow scripts ($FLOW_HOME), OpenROAD, Yosys, Verilator, Icarus Verilog and KLayout. The
synthesis, layout, simulation and equivalence tools and their versions are in
[tools/README.rst](tools/README.rst), the only place that names them.

## Repository

| Folder | Content |
|---|---|
| rtl/ | Verilog RTL of the base, one module per file, and the SRAM models in rtl/macros/ |
| tb/ | self-checking top-level testbench |
| model/ | bit-exact reference model, its checks, and the generator of tests/cases/ |
| tests/ | generated cases, unit benches, scan and reset checks, mutant proofs, bad inputs of the own checks |
| constraints/ | SDC of the func and shift modes |
| flow/ | floorplan, macros, pins, power grid, scan, placement, clock tree, routing, power recovery, final and hand-off views |
| eco/ | the late changes: patches and the scripts on the routed layouts |
| m3/ | the derivative at M = 3: patches and make rules |
| lp/ | the low-power level: make rules, its own checks and the renamed hand-off views |
| scripts/ | own checks: floorplan and scan, clock insertion and skew, thresholds, clock gates, power split, hand-off names, CI |
| signoff/ | sign-off configurations, the specification's locked limits, open items |
| designs/ | design descriptions of the levels other than the base |
| doc/ | specification, interface, design review, integration notes |
| runs/ | table of runs and a record of each run that decided something |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
