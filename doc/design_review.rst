Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan. Each
finding below was shown with a failing case and fixed in the plan, and the specification carries the
fix. The last column names the test or run that shows it. A test named there was run on the current
RTL unless the entry says otherwise, and runs/ gives the results.

R1 to R16 come from the first review of the plan, and C1 to C4 from a second reading of the plan and
the requirements. The runs named are the runs of tb/txdpd_tb.sv listed in design.json and the cases
of tests/cases/, all passing on the RTL of the RTL freeze; the ECO revision's bench (eco/tests.patch)
runs them all again plus run eco.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - A loopback phase of 120 degrees makes the target x - f diverge (1.73 times the error per
       block), and a loop gain of 0.9 raises the transmit level.
     - Complex loop gain g_lb (GLB_RE, GLB_IM), target e = x - g_lb*f.
     - bench run workload (closed loop over three blocks, image from -29.9 to -60.4 dBc); case
       estimate (120 degrees, gain 0.8, bit-exact against the model)
   * - R2
     - serious
     - Two sets captured under the same coefficients are both applied, and the error cycles.
     - A capture is armed only after the swap that applied the previous estimate, plus SETTLE.
       A set captured before the latest swap is stale and never estimated.
     - bench run workload (three blocks); stale-set test in run reset and case estimate_overflow
   * - R3
     - serious
     - The recursion fits e = w^H*phi, so adding w doubles quadrature LO leakage every block.
     - The shadow load adds 2^-s*conj(w).
     - bench run workload (LO leakage from -30.6 to -78.6 dBc); closed loop in model/test_model.py
   * - R4
     - serious
     - A closed clock gate keeps its registers from seeing the synchronous reset.
     - The clock-gate wrapper ORs the local reset into the enable.
     - sign-off gatesim (every run from three random starts and all ones); tests/xcheck (four
       states, RTL and netlist)
   * - R5
     - serious
     - A silent block grows unexcited covariance directions by (1 + 2^-k)^256 and wraps the entries.
     - L from 8 to 12, saturating write-back with the sticky bit COV_OVF.
     - bench run silent (silent block sets COV_OVF, low-level block does not); case
       estimate_overflow
   * - R6
     - serious
     - A firmware swap in the middle of the estimator's shadow load mixes two sets.
     - The estimator owns the shadow bank and the swap from its last update to its swap; firmware
       accesses there are dropped with FW_DROP.
     - bench run ownership (a write and a swap in each of the 38 cycles of the window)
   * - R7
     - serious
     - The denominator-floor change adds about 190 ps after the d register, which the planned slack
       cannot take.
     - d = lambda + s is registered, and the stage after it keeps at least 250 ps of slack. FLOOR is
       a power of two.
     - routed timing of run 002: 432.8 ps of slack at SS after the d register. On the layout of
       run 005 the stage kept 240.0 ps, 10 ps short of the plan, and with the floor built by ECO
       it keeps 97.6 ps (eco/paths.tcl, runs/006_eco_revision.rst)
   * - R8
     - serious
     - An input rail of 32760 rounds to +2048 in 12 bits and wraps to -2048.
     - Every narrowing saturates after rounding, and q12 holds twice full scale.
     - case rounding; bench run forward (full scale and every tie, bit-exact)
   * - R9
     - serious
     - The kit's 256x32 model ORs new data into old and starts unknown.
     - Own models of both macros, following the Liberty.
     - every bench run uses them; sign-off gatesim fills the memories at random
   * - R10
     - serious
     - At M = 2 the plan's phases exceed the scaled interval.
     - s split over both lanes, the error computed during the reciprocal, the covariance initialized
       once per block.
     - bench figures update_interval_cycles (122) and update_cycles (109) at M = 2
   * - R11
     - minor
     - After a role-exchange swap the shadow is one generation old, so a partial write brings back
       old coefficients.
     - The swap is a parallel copy, so the shadow always holds the newest set.
     - case swap (partial writes and swaps with samples flowing)
   * - R12
     - minor
     - The DC term is added five stages after the products, so samples in flight mix two sets.
     - The DC term's copy is delayed by those stages.
     - case swap; bench run forward (each sample wholly old or new across every swap)
   * - R13
     - minor
     - Sample 0 of a set needs samples from before the set.
     - The first M-1 samples only fill the taps: 257-M updates a set.
     - cases estimate and estimate_overflow (model and RTL agree bit for bit)
   * - R14
     - minor
     - Lane 1 scattering the diagonal doubles it.
     - Lane 1 skips the diagonal.
     - cases estimate and estimate_overflow; estimator unit bench (every covariance entry)
   * - R15
     - minor
     - Small corrections are lost in 12-bit coefficients.
     - The shadow keeps 16 bits, the swap rounds into the 12-bit active bank.
     - bench run workload (image -60.4 dBc after three blocks)
   * - R16
     - minor
     - 215 x 108 um is not 2:1 nor on the site grid.
     - Core sized in whole rows, width exactly twice the height.
     - scripts/check_floorplan.tcl in CI (217.08 x 108.54 um, 402 rows)
   * - C1
     - serious
     - A half-written firmware set goes on air with the estimator's swap, and a correction measured
       under older coefficients is added to a new firmware set.
     - Outside the ownership window, the first firmware shadow write or swap aborts any capture or
       block, and the loop holds until firmware's swap, then settles and re-arms.
     - bench run ownership (a write just before the window aborts the block; HOLD until
       firmware's swap)
   * - C2
     - serious
     - A floor compare that is a NOR of the sign and the upper bits misses every negative d.
     - The floor is a signed comparison: selected when d is negative or its upper bits are all
       zero.
     - ECO revision's bench run eco, case floor (d negative, zero, just below, equal to and just
       above the floor), and case estimate_overflow, with 56 updates below the floor
   * - C3
     - serious
     - A loopback alignment counted in valid samples slips by one sample when the stream has gaps.
     - The loop delay is defined in clock cycles, and lb_in_valid repeats tx_out_valid's gaps.
     - bench run readback (gaps before and during a capture; a one-cycle offset fails it)
   * - C4
     - serious
     - The covariance was loaded by the previous block's last update, so a reset or a new DELTA
       leaves the wrong start value.
     - Each block writes DELTA*I into the copy it reads first, with the DELTA taken at its start.
     - bench run silent (a saturating block at DELTA 64, then a block at DELTA 16 without
       COV_OVF); cases estimate and estimate_overflow

Metal revision
--------------

The metal-only change (FLOOR in STATUS bit 7, REV in CAP) was worked through on the routed ECO
revision before its script was written, and these cases changed the plan of the change.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - M1
     - serious
     - The d register has no reset. After power-up the live compare is unknown, and a STATUS word
       read before the first update carries an unknown FLOOR bit.
     - FLOOR is ANDed with UPD_INTERVAL != 0, which reset clears and the first measured interval
       sets, so FLOOR reads 0 until then, also when d still holds a value below the floor.
     - four-state reset check on the metal RTL and netlist (make metal-xcheck); bench run eco
       (resets after and during a block with d below the floor)
   * - M2
     - serious
     - UPD_INTERVAL holds only 0 or 122 at M = 2, so one of its bits would serve as the qualifier,
       but the netlist's status_data[7] then has another next-state function than the RTL's, and
       the proof and the sign-off's equivalence fail.
     - All 16 bits are ORed (15 spare gates).
     - make metal-equiv; sign-off equiv (run 009)
   * - M3
     - serious
     - FLOOR's tap loads the floor's compare, whose path after the d register had +97.6 ps. A
       tap on the compare's own net and a wire to a distant spare would load all three of its
       buffers.
     - The tap is a spare buffer on the buffered copy nearest to a free spare buffer, within the
       change's layers.
     - make metal-paths: +82.0 ps after the change (runs/008)
   * - M4
     - minor
     - A net that only gains a load is routed again in full, so a tapped net whose old wires reach
       a higher layer changes that layer's mask too.
     - The record names the layers of the removed wires as well as the new ones (M1 to M5, V1 to
       V4), and the frozen layers are the others.
     - sign-off frozen, layers V5 to M9 with 0 changes (run 009)

Derivative at M = 3
-------------------

The plan's section on the derivative txdpd_m3 was reviewed in the same way before the derivative was
built. Each finding was fixed in the plan, and the specification carries the fix. The last column
names what covers each finding in run 010, the derivative's first full pass.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - D1
     - serious
     - At M = 3 each rail's adder tree sums 12 products, which needs four adder levels in the three
       tree stages that held three levels at M = 2. The only routed trial at M = 3 predates the late
       changes. A fourth stage would make the latency 14 cycles, and the DC term's delay of five
       stages and the reset minimum of 16 cycles would then each be one cycle short.
     - The plan counts 12 products and keeps three tree stages while routed timing allows. If a stage
       is added, the latency, the DC term's delay and the reset minimum each grow by one cycle, and
       the specification and interface give the new figures.
     - routed timing of each tree stage at SS in run 010 (make m3-tree-paths): the total, which
       takes the fourth level, keeps +48.4 ps; bench at M = 3, latency 13 cycles and case swap
   * - D2
     - serious
     - The metal revision's tests hold M = 2 constants: CAP 0xD112, c at 0x50 and 0x51, the first
       UPD_INTERVAL at A + 149, an update within 122 cycles and chains of 428 or 429 flops. At M = 3
       the first CAP read fails, and a write of the LO-leakage term changes coefficient 8, a tap-2
       coefficient.
     - Model, bench and tests take every M-dependent constant from the build parameter or from the
       derivative's own test patch. The specification, interface and integration notes give the
       M = 3 values (CAP 0xD113, coefficients 0x40 to 0x59).
     - the derivative's test patch (m3/tests.patch): bench at M = 3 on RTL and netlist, with c
       written and read back at 0x58 and 0x59, and CAP read as 0xD113
   * - D3
     - minor
     - The plan's early estimate of 195 cycles for an update at M = 3 disagrees with the 184 cycles
       that the specification projects from the 109 measured at M = 2.
     - The plan takes the specification's 184 cycles.
     - sustained run of run 010 at 13 unknowns, figures update_cycles and update_interval_cycles
       (spec.rst, Derivative at M = 3)
   * - D4
     - minor
     - An interval of 256 cycles is 0x0100, the first that sets bit 8 of UPD_INTERVAL. A FLOOR
       qualifier or interval counter that read only bits 7:0 would hold FLOOR at 0 at M = 3, and the
       released tests only saw 122.
     - Noted in the specification and interface. FLOOR's qualifier reads all 16 bits (M2).
     - directed test at M = 3: UPD_INTERVAL reads 0x0100, and FLOOR reads 1 under a negative DELTA
   * - D5
     - minor
     - An outline that is fixed only after the first full pass could be resized around a failure.
     - The outline is derived from the derivative's netlist before its first placement, and the
       floorplan check holds it from then on. The goal on die_area_um2 joins the derivative's limits
       after its first full pass.
     - floorplan check in CI on the derivative (make m3-ci-place), passed on the placements of runs
       010 and 011 (231.660 x 115.830 um, 44.84%); its bad case make m3-outline-bad (the placed layout
       without its top twenty rows) fails as it must; the die_area_um2 goal of 28,345 to 28,360 um2 in
       the derivative's limits (run 011)
   * - D6
     - minor
     - The plan gave 23 entries to every bank, but with T = 91 bank 3 holds 22.
     - Text corrected: banks 0 to 2 hold 23 entries and bank 3 holds 22.
     - bench at M = 3: covariance addressing of the last entry of each bank (entries 88 to 90 at
       address 22 of banks 0 to 2, entry 87 at address 21 of bank 3). Broken copies with a wrong read
       address for entry 87, 88, 89 or 90, entry 89 written into bank 3, only in the initial write or
       in every write, and entry 90 written back into the copy being read each fail the bench (runs
       010 and 011)
   * - D7
     - minor
     - The derivative's LEF, Liberty and GDS would carry the top cell name txdpd for a block of
       another size, so one library could not hold both blocks.
     - The derivative's top module and every view are named txdpd_m3.
     - hand-off views named txdpd_m3 (make m3-handoff)

Low-power implementation
------------------------

The plan's section on the low-power implementation txdpd_lp was reviewed in the same way before the
level was built. Each finding was fixed in the plan. The last column names what covers it in run 013,
the level's first full pass. P6 was not found by the review but by the measurement that the plan asks
for before any change (run 012).

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - serious
     - Inferred gates on the register files, the lanes and the configuration registers give dozens
       of small gated branches, some behind the RTL's own gates. The tree builder balances gated
       against free branches only coarsely, and one gate level costs 32 to 50 ps at SS, so skew can
       pass 80 ps and the FF hold margin of +1.7 ps can go negative.
     - Gates only where planned behind the RTL's gates, every gated net given to the tree builder,
       50 ps budgeted per gate level, and the scheme accepted only after a tree trial on the first
       gated netlist meets skew and hold.
     - tree trial on the first gated netlist (65.5 ps of skew by the timer's report, hold +10.0 ps);
       scripts/clock_report.tcl on the final layout (279.8 ps insertion, 43.8 ps skew at SS); hold
       +10.8 ps at FF in sign-off
   * - P2
     - serious
     - RVT flops and clock buffers would cost 26 ps of clock-to-output and 10 ps of setup on every
       path and make the tree 27% slower, past the 350 ps insertion cap, for about 0.1 mW.
     - Flops, gates and clock buffers stay LVT. Only logic cells move to a higher threshold, after
       routing, where their paths keep 10 ps of setup at SS and hold at FF.
     - scripts/vt_by_class.tcl (make vt-by-class, with its bad case): 6,857 flops, 106 gates and 551
       clock buffers on LVT; setup +11.7 ps at SS and 279.8 ps of insertion after the recovery stage
   * - P3
     - medium
     - Left to choose, synthesis may pick any gate cell, and the netlist simulations have a model of
       ICGx2_ASAP7_75t_L only, so the four-state check and the scan shift simulation would fail to
       build or go unknown.
     - The gate cell is ICGx2_ASAP7_75t_L alone.
     - four-state check and scan shift simulation on the gated netlist; the simulations' cell models
       are built from the netlist and fail on a cell without one
   * - P4
     - medium
     - The hand-off views of txdpd_lp would hold a cell named txdpd, so a library that holds both
       blocks silently takes the last one read.
     - The hand-off step renames the top cell to txdpd_lp in every view after sign-off, and a check
       compares each renamed view with the signed-off one.
     - make lp-handoff-check, and make lp-handoff-bad, which fails on a LEF or a routed database
       left unrenamed, a database with a cell moved and one without its dont-touch marks
   * - P5
     - medium
     - The power window and workload come from the configuration, so a shorter window gives a lower
       figure from the same netlist. The 9.8 mW cut is 12.1% of 80.8 mW, not 10%.
     - The level's limits fix the run, mode and corner, its configuration sets no window, and the
       baseline is the metal revision's figure with the same settings.
     - run 012 (metal revision, 97.19 mW, workload_ns 116,401.8) and run 013 (same workload_ns)
   * - P6
     - serious
     - The plan takes 16.4 mW as the macros' fixed power and 80.8 mW as what the layout can change.
       The sign-off adds the specification's 16.4 mW to the macros' Liberty power, 61.3 mW, which is
       nearly all clock-pin energy in every cycle. The layout can change 19.5 mW, and the goal needs
       half of it.
     - None at this level, whose RTL is fixed. The goal stays open with its best figure. A clock gate
       in the SRAM wrappers, opened by the chip enable, would save about 50 mW and needs an RTL change.
     - runs 012 and 013; signoff/pending

The macro clock gates that followed P6 changed the architecture again, so that change was reviewed in
the same way before it was built. P7 to P11 are its findings, each fixed in the plan, and the last
column names what covers it in run 014.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P7
     - serious
     - ICGx2_ASAP7_75t_L into one macro clock pin (25 fF) takes 80 to 88 ps at SS with the 5% late
       derate and has a rise transition near 140 ps. Behind the macro buffer of run 013 it puts the
       covariance pins at 348 to 359 ps against the 350 ps cap, and skew at 112 to 123 ps.
     - The macro gates use ICGx8DC_ASAP7_75t_L (about 38 ps into 25 fF) in a wrapper of their own,
       with a simulation model and the check that every gate cell has one. Insertion at most 330 ps
       at SS.
     - tree trial (321.2 ps insertion, 68.2 ps skew) and scripts/clock_report.tcl on the final
       layout (302.3 ps insertion, 74.5 ps skew at SS); four-state check and scan shift simulation
       on the netlist with the x8 gate's model; run 014
   * - P8
     - serious
     - The tree step takes every macro clock pin off the tree and requires a register on the same
       net. With the gate in the wrapper the net holds only the gate, so the step stops. Relaxed, it
       would hang the macro pin beside a register and cut the gate out, and the netlist would no
       longer equal the RTL.
     - The step moves to the gate: the gate's clock pin is taken off, the gate placed at its macro,
       and its feed sized so that the macro pin arrives nearest the register mean. A check fails
       unless each macro clock pin is driven by its own gate.
     - make macro-gates on the final layout (22 of 22) and its bad case with one gate bypassed; the
       tree step stops unless each macro pin is on its own gate; the placed netlist proved equal to
       the level's RTL; run 014
   * - P9
     - medium
     - The plan nested the covariance gates behind the estimator's gate, saying that a held enable
       would clock a stopped macro. enable_a and enable_b load 0 at the edge that sets the
       estimator idle, so that case cannot occur and the reason was wrong.
     - The nesting stays for a sound reason: each macro keeps its instance's clock branch, the
       change stays inside the wrapper, and the gate takes the place of the macro's feed buffer.
     - make lp-proofs; tree trial (covariance pins 4.9 to 29.7 ps after the register mean); clock
       report on the final layout
   * - P10
     - medium
     - A miter of the gated and ungated wrappers cannot close by induction, since two memories that
       differ in one word agree at the outputs until that word is read. The proof stays undecided,
       which counts as a failure.
     - Two proofs on the models: the gate passes a rising edge exactly when the clock rises with
       the enable or the test input high, and one macro edge with ce_in low leaves rd_out and the
       memory unchanged.
     - make lp-proofs (in CI) and make lp-proofs-bad, which fails on the enable inverted and on a
       model that reads or writes with ce_in low; the locked bench on the level's RTL and netlists
       in run 014
   * - P11
     - minor
     - The plan gave 7 um2 and 44.9% for the added gates. ICGx8DC_ASAP7_75t_L is 0.700 um2, so the
       22 gates add 15.4 um2 and utilization reaches 44.87%, which leaves about 29 um2 under the
       floorplan check's 45.0%.
     - Figures corrected. The outline is fixed at run 013's and held by a goal on the die area.
     - floorplan check (44.95%, since synthesis added 18 um2 of other cells) and the goal
       die_area_um2 (24,149 um2) in run 014

Mutant survivors
----------------

The sign-off mutant check of the RTL freeze left three survivors in its default draw.
Each was met with a new bench run or a proof, or is kept as a survivor with its reason. The new run
restart of tb/txdpd_tb.sv (in design.json and tests/run_bench.sh) holds two tests. restart_taps
leaves a full-scale sample in the tap line, resets for the minimum 16 cycles, swaps in a set with
tap-1 terms and sends a zero sample first, so the first output is 0 only if the reset cleared the
whole history. restart_abort aborts a block with a SWAP 70 cycles after its ESTIMATE and checks
ABORTED, UPD_CYCLES = 0 and UPD_INTERVAL = 0.

.. list-table::
   :header-rows: 1
   :widths: 14 30 36 20

   * - Mutant
     - Change
     - Outcome
     - Shown by
   * - 17, est_seq.v:552
     - pair_write no longer needs the update state or cycle B_FIRST + 6. The copy that an update
       does not read is then also written in cycles 1 to 85 of each update, in idle and in the
       shadow load, at addresses 21 to 63 that nothing reads, and copy B takes the DELTA*I of the
       set-up, which the first update rewrites before B is read.
     - Caught. The extra writes count as write-back for UPD_CYCLES. The SWAP of restart_abort
       lands in the first update ahead of its first write-back (cycle 86), so UPD_CYCLES must
       stay 0. The mutant reads 45 (0x2d).
     - run restart; sign-off mutants
   * - 100, taps.v:41
     - Reset no longer blocks the load of history_q_re, but the clear in reset stays. A valid
       sample at the tap line in the first reset cycle is loaded instead of 0, and the second
       reset cycle clears it.
     - Proved unobservable at the tap line's ports behind the basis generator. It stays a survivor
       in the sign-off count, which runs the whole design's bench and does not take this proof. The
       basis generator clears its valid at the first reset edge, so in_valid is low from the second
       reset cycle on and that cycle clears the wrong history. A miter of taps.v against the mutant
       (tests/mutants/taps_scoped.sby, task chain, with tests/mutants/taps_miter.sv) feeds both
       from one basis generator with free inputs, holds the first reset and every later one for
       16 cycles, and proves every port of the tap line equal in every cycle out of reset. SBY with
       abc pdr decides it in 2 s. The same proof fails on a tap line that reset never clears (3 s),
       and on the mutant with resets of one cycle (3 s). The tap line alone, with its own inputs
       free, does not hide the mutant. A valid sample in the last of the 16 reset cycles is loaded
       and shows at tap 1 after reset (task alone, refused at step 16 in 1 s), so the proof depends
       on the basis generator. Ports in reset are not compared. When a valid sample meets the
       first reset edge, tap 1 differs in the second reset cycle, and the data pipelines of the
       filter and the saturator, which have no reset, take it in. They are reloaded every cycle and
       flushed well within the 16 cycles while their valid bits are held low, but only the tap
       line's ports were proved. restart_taps does not catch the mutant. The equivalence check of
       the whole forward path found no answer in 1,045 s (tools/mutant_proof.sh forward 100). The
       four-state run of tests/mutants/taps_reset_tb.sv (make mutant-taps) passes on one trace that
       meets a reset with a valid sample.
     - make mutant-taps-proof; make mutant-taps (also in CI)
   * - 102, coef.v:76
     - update_swap_q has no reset, so an estimator swap request in the cycle before the first
       reset edge makes one swap inside the reset.
     - Proved unobservable. That swap meets the reset of the active bank and of dc_pending, and
       only reloads dc_stage[0], which every later swap reloads before it is read. The equivalence
       check proves the mutated coefficient register equal to the RTL at all its outputs after a
       reset of 16 cycles, with every input free after it, later resets included. The same check
       refuses a lost reset of update_valid_q. The sign-off check still lists 102 as a survivor,
       because it does not take this proof.
     - make mutant-proof

The restart run passes on the RTL and fails on mutant 17 and on a tap line that reset never clears
(tests/mutants/survivors.sh builds these copies with tests/mutants/mutate.py). With it, the default
draw catches 30 of 30 mutants over all modules (96.7% before) and 18 of 20 in control logic (90.0%,
as before), with survivors 100 and 102, in the sign-off check of design, bench, mutants and
coverage with this bench. Line and branch coverage stay at 98.9% and 95.8%. A second draw of the
mutant check (seed 2) catches 27 of 30 and 18 of 20. Its survivors are 2 (est_lane.v:341, a
constant bit of the denominator's saturation value), 15
(clock_gate.v:13, SE stuck at 1 on the estimator's clock gate), 22 (est_seq.v:174, weight_clear),
101 (est_vec.v:188, the w_re write of entry 8) and 109 (recip.v:46, the step counter). They were
not answered here.

Mutant survivors of the derivative
----------------------------------

The sign-off draw on the derivative's RTL catches 17 of 20 mutants in control logic and leaves three
survivors. Each is proved unobservable in a scope of its own on the derivative's sources at M = 3,
and sign-off still counts all three, because it does not take these proofs.

.. list-table::
   :header-rows: 1
   :widths: 14 30 36 20

   * - Mutant
     - Change
     - Outcome
     - Shown by
   * - 92, est_seq.v:273
     - Bit 4 of g_column's next value is held at 0.
     - Proved unobservable. g_column walks the 91 entries of the triangle, one a cycle while
       g_issue is high, and then stands at 13 for one cycle before the idle state clears it. It
       never exceeds N = 13, so bit 4 is never set. SBY with abc pdr proves g_column <= N on
       est_seq with every input free after a first cycle of reset (tests/mutants/column_scoped.sby).
       The same proof fails with a bound of 12, without the first reset, with g_issue held one cycle
       longer and with a row that wraps one column late. The equivalence check also proves the
       mutated est_seq equal to est_seq at every output, after one reset cycle and with every input
       free after it, later resets included, and refuses bit 3 held at 0. A 16-cycle reset is one
       of those runs. The same check started by 16 reset cycles gave no answer in 840 s.
     - make m3-column-proof; make m3-mutant-column-proof
   * - 101, coef.v:76
     - As 102 of the base.
     - Proved unobservable by the base's proof on the derivative's coefficient register (13
       entries), with the same control refused.
     - make m3-mutant-proof
   * - 103, taps.v:41
     - As 100 of the base.
     - Proved unobservable at the tap line's ports behind the basis generator at M = 3, and refused
       on the same three bad cases as at M = 2.
     - make m3-mutant-taps-proof

