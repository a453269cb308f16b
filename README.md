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

All figures come from run 015 (runs/015_hold_register.rst). The sign-off runs of the base, the ECO
and metal revisions and txdpd_m3 are those of `make signoff` on a clean clone of commit 297b321, and
txdpd_lp's ran on a clean clone of 79fdb06, whose layouts of the other four levels have the same
DEFs; the own checks of the ECO revision, txdpd_m3 and txdpd_lp ran on the latter. Slacks are in ps
at SS (setup) and FF (hold).

| Target | Limit | Base | ECO revision | Metal revision | txdpd_m3 | txdpd_lp | Source |
|---|---|---|---|---|---|---|---|
| Setup, functional, 943 ps | 0 | +23.0 | +22.3 | +22.3 | +14.1 | +12.8 | sign-off |
| Setup, scan shift, 10 ns | 0 | +6,258 | +6,258 | +6,258 | +6,315 | +6,283 | sign-off |
| Hold at FF, both modes | 0 | +1.7 | +1.8 | +2.6 | +11.8 | +11.8 | sign-off |
| Port budgets: TX in 330 ps, loopback 420 ps in; TX out 470 ps, status 420 ps out | slack at least 0 | +400.2, +303.0, +142.5, +278.2 | +400.4, +303.1, +142.3, +278.0 | +400.1, +302.9, +142.6, +275.3 | +369.1, +281.6, +154.5, +206.9 | +356.6, +271.0, +247.2, +312.8 | sign-off, worst setup by interface |
| Clock insertion delay at SS | at most 350 ps | 265.3 | 265.3 | 265.3 | 269.3 | 302.3 | scripts/clock_report.tcl |
| Clock skew at SS | at most 80 ps | 28.7 | 28.8 | 28.8 | 37.5 | 74.5 | scripts/clock_report.tcl |
| SLVT share of cells | at most 25% | 8.6% | 8.6% | 8.6% | 7.5% | 2.5% | scripts/vt_share.tcl |
| Static IR drop per rail (estimate) | at most 3% | 1.1% | 1.1% | 1.1% | 1.2% | 0.3% | sign-off |
| Power on the workload at SS (estimate) | txdpd_lp: at most 87.4 mW | 97.2 mW | 97.2 mW | 97.2 mW | 102.2 mW | 41.4 mW | sign-off |
| Die area | per level | 24,987 um2 | same | same | 28,353 um2 | 24,149 um2 (24,140 to 24,160) | sign-off |
| Core outline | 2:1 at 45% | 44.93% | same | same | 44.86% | 44.95% | scripts/check_floorplan.tcl |
| Layers | signals M1 to M7, power M8 and M9 | signals M2 to M7 | same | same, V5 to M9 held | M2 to M7 | M2 to M7 | sign-off |
| Scan | full scan, 16 chains | 428 or 429 flops, HOLD in chain 5 | clip flag in chain 7 | as ECO | 523 or 524 | 428 to 430, HOLD in chain 5 | tests/scan |
| Forward throughput | 1 sample a cycle | 1.000 | 1.000 | 1.000 | 1.000 | 1.000 | bench, workload |
| Forward latency | at most 16 cycles | 13 | 13 | 13 | 13 | 13 | bench |
| Update length of interval | within the interval | 109 of 122 | 109 of 122 | 109 of 122 | 184 of 256 | 109 of 122 | bench, workload |
| Cells | about 50,000 | 52,529 placed | 52,625 | 52,625 | 62,380 | 50,771 | sign-off |
| Cells moved and added after freeze | at most 2% moved | 0 moved, 18 added | 0, 114 | 0, 0 | - | - | sign-off, frozen |
| DRC and router violations | none | 0 in the default 56 of 276 windows | same | same | 0 in the default 63 of 312 | 0 in 53 of 264 | sign-off |

Power and IR figures rest on the SRAMs' typical-only views and are estimates. The power figure counts
each macro's Liberty power plus the specification's 16.4 mW for the macros. The Liberty power is
nearly all clock-pin energy, 61.3 mW on the released levels, whose macro clocks run in every cycle,
and 8.8 mW on txdpd_lp, whose SRAM wrappers gate each macro's clock with its chip enable.

## Status

- Run 015: SIGNOFF PASS for txdpd, txdpd_eco, txdpd_metal, txdpd_m3 and txdpd_lp with the HOLD register on every level, and every own check passed (runs/015).
- The RTL is frozen at commit 15be429, and rtl/ keeps it. Every change since is a patch applied to a copy (eco/, m3/, lp/) and, on a layout, a script on the routed database, each proved equal to its RTL. The first is the HOLD register of the loop control (eco/hold.patch, eco/hold.tcl); the derivative is a layout of the mended RTL.
- Release 1.2 (commit 730de5b, run 011) is the last release; it has the fault that HOLD mends.

Open points, with their detail in runs/ and doc/:

- Run 015 signed the levels off in parts: one `make signoff` over the four levels other than txdpd_lp, and txdpd_lp's sign-off and the own checks of the ECO revision, txdpd_m3 and txdpd_lp on a later clone with the same layouts of those four (runs/015). No single `make signoff` over all five levels has passed since the HOLD change, and release 1.3, `make release` after one, has not been run.
- The DRC deck has drawn only part of each die's windows. On run 015's layouts each level has its default draw alone (56 of 276 windows on the M = 2 levels); the wider draws of runs/drc_windows.rst were made on the layouts before HOLD.
- txdpd_lp's routed netlist with HOLD is proved against the synthesis of its RTL by the sign-off's equiv check only: the project's own equivalence proof of it ended undecided (runs/015).
- txdpd_lp's clock skew is 74.5 ps against the 80 ps limit; its rise from 43.8 ps in run 013 is only partly traced (runs/014).
- The final netlists' match to the RTL rests partly on random cycles (sign-off rtl check); the synthesized and late-change netlists are proved in full, txdpd_lp's as above.
- Sign-off counts the mutant survivors that are proved unobservable (doc/design_review.rst); the est_seq proof starts from one reset cycle.
- The antenna check is N/A on every level ("the kit has no antenna rules").
- Hold on the base's worst path is only +1.7 ps (a scan-in port path at FF).
- The denominator floor took 78 cells against about 50 planned, and its stage kept 240 of the planned 250 ps (runs/006).
- No whole `make signoff` has run under `make -j`.

## Building and testing

The test command, which continuous integration runs on a clean clone, is:

    make ci

It runs the model's checks, the sign-off command on the lock, the design description, the bench,
mutants and coverage of every level, synthesis and the layout flow through global placement with the
floorplan check, equivalence of the placed netlist and the early sign-off for the base, the
derivative and txdpd_lp, the early sign-off of the ECO and metal revisions, the unit benches, the
survivor proofs, the proofs of txdpd_lp's macro clock gates, and the HOLD bench (tb/hold_tb.sv) on
every level's RTL with its bad case on the frozen RTL. It ends with `N passed, M failed`. On commit
d52c7f3, with nothing else running, it passed 26 of 26 in 13 min 11 s (runs/015).

`make signoff` rebuilds every level from a clean checkout to GDS, runs the sign-off command and the
own checks on each, and records the figures in runs/signoff.csv. `LEVELS=` narrows it, for example
`make signoff LEVELS=txdpd_lp`. The sign-off command's equiv and rtl checks run on every level in
every sign-off run. The project's own equivalence proofs, each of a netlist against its level's RTL,
run as follows:

| Level | Netlist proved | Target | Run by |
|---|---|---|---|
| Base | frozen, synthesized, against the frozen RTL | `make equiv-synth` | only when asked for |
| Base | frozen, after global placement and scan stitching, against the frozen RTL | `make equiv-place` | CI |
| Base | routed, after the HOLD change | `make hold-equiv` | `make signoff` |
| ECO revision | after the floor, against the frozen RTL with the floor; after the clip flag and HOLD | `make eco-equiv` | `make signoff` |
| Metal revision | final | `make metal-equiv` | `make signoff` |
| txdpd_m3 | after global placement and scan stitching | `make m3-equiv-place` | CI |
| txdpd_lp | synthesized; and frozen, synthesized and placed, against the RTL without HOLD | `make lp-equiv` | CI and `make signoff` |

`make release` applies the release bars.
`make hold-handoff`, `eco-handoff`, `metal-handoff`, `m3-handoff` and `lp-handoff` write each level's
hand-off views (doc/integration.rst); `make handoff` writes those of the frozen base.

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
