# Derivative at M = 3
# A layout of its own, built by the base's flow stages in another folder: each stage derives the outline,
# the macro columns and the pin regions from the derivative's netlist.

M3_PNR := $(M3_DIR)/pnr
M3_NETLIST := $(M3_DIR)/synth/txdpd_m3.v
M3_MAKE = $(MAKE) --no-print-directory DESIGN_TOP=txdpd_m3 LAYOUT_LEVEL=txdpd_m3 PNR_DIR=$(M3_PNR) NETLIST=$(M3_NETLIST) \
    CHECK_NETLIST=$(M3_PNR)/6_final.v CHECK_CHAINS=$(M3_PNR)/scan_chains.txt

.PHONY: m3-synth m3-ci-place m3-place m3-cts m3-route m3-layout m3-handoff m3-equiv-place m3-check-floorplan \
    m3-outline-bad m3-reports m3-scan-sim m3-xcheck m3-signoff-own m3-image m3-tree-paths m3-congestion

m3-synth: $(M3_NETLIST) $(M3_DIR)/synth/cells_by_unit.txt
	@cat $(M3_DIR)/synth/summary.txt $(M3_DIR)/synth/cells_by_unit.txt

# Stages
m3-ci-place: m3-synth
	$(M3_MAKE) ci-place

m3-place: m3-synth
	$(M3_MAKE) place

m3-cts: m3-place
	$(M3_MAKE) cts

m3-route: m3-cts
	$(M3_MAKE) route

m3-layout: m3-synth
	$(M3_MAKE) place final gds

m3-handoff: m3-layout
	$(M3_MAKE) handoff

# The placed netlist against the derivative's RTL, with scan held off; M3_PLACED_NETLIST names another.
m3-equiv-place: $(M3_DIR)/equiv/place/verdict.txt
	@cat $<

# Own checks on the final layout
m3-check-floorplan: m3-layout
	$(M3_MAKE) check-floorplan-final

# The check must fail on an outline that the derivative's netlist did not give: here the placed DEF
# loses its top twenty rows.
m3-outline-bad: m3-ci-place
	sh tests/cases/outline_bad/make_case.sh $(M3_PNR)/2_2_scan.def $(M3_PNR)/scan_chains.txt $(M3_PNR)/outline_bad
	$(call must_fail,PNR_BUILD=$(M3_PNR) NETLIST=$(M3_NETLIST) LAYOUT_DEF=$(M3_PNR)/outline_bad/2_place.def \
	    SCAN_CHAINS=$(M3_PNR)/outline_bad/scan_chains.txt openroad -no_init -no_splash -exit scripts/check_floorplan.tcl,$(M3_PNR)/outline_bad/check.txt,^core_aspect *FAIL)

m3-reports: m3-layout
	$(M3_MAKE) reports

# The derivative's 1,612 shift cycles took 482 s on an idle machine, and timed out at the default 900 s
# with the machine shared, so the limit is raised.
m3-scan-sim: m3-layout
	SCAN_TOP=txdpd_m3 SCAN_RUN_TIMEOUT=2700 bash tests/scan/run.sh $(M3_PNR)/6_final.v $(M3_PNR)/scan_chains.txt $(M3_DIR)/scan

# The derivative's copy of the four-state bench reads CAP 0xD113.
M3_XCHECK_BENCH := XCHECK_BENCH=$(abspath $(M3_DIR))/src/tests/xcheck/xcheck_tb.sv

m3-xcheck: m3-layout
	$(M3_XCHECK_BENCH) bash tools/xcheck.sh rtl $(M3_DIR)/src/rtl $(M3_DIR)/xcheck
	$(M3_XCHECK_BENCH) bash tools/xcheck.sh netlist $(M3_PNR)/6_final.v $(M3_DIR)/xcheck

m3-signoff-own: m3-check-floorplan m3-reports m3-scan-sim m3-xcheck

# The derivative's picture for the documents
m3-image: m3-layout
	PNR_BUILD=$(M3_PNR) IMAGE_FILE=doc/images/layout_m3.png IMAGE_WIDTH=720 QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/final_image.tcl > $(M3_PNR)/doc_image.log 2>&1 \
	    || { tail -n 20 $(M3_PNR)/doc_image.log; exit 1; }

# Slack into each stage of the filter's adder trees, for the record of the tree's depth
m3-tree-paths: m3-layout
	PNR_BUILD=$(M3_PNR) DESIGN_TOP=txdpd_m3 PATHS_REPORT=$(M3_PNR)/reports/tree_paths.txt $(PNR) m3/tree_paths.tcl \
	    > $(M3_PNR)/tree_paths.log 2>&1 || { tail -n 20 $(M3_PNR)/tree_paths.log; exit 1; }
	@cat $(M3_PNR)/reports/tree_paths.txt

# The derivative's congestion map from a global route of its final layout
m3-congestion: m3-layout flow/congestion_image.tcl
	@mkdir -p $(M3_DIR)/congestion
	PNR_BUILD=$(M3_PNR) PNR_THREADS=$(THREADS) CONGESTION_DIR=$(M3_DIR)/congestion \
	    IMAGE_FILE=doc/images/congestion_m3.png IMAGE_WIDTH=720 QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/congestion_image.tcl > $(M3_DIR)/congestion/congestion.log 2>&1 \
	    || { tail -n 20 $(M3_DIR)/congestion/congestion.log; exit 1; }

# The derivative's DRC draws: the full run's default draw and those of
#   signoff run signoff/txdpd_m3.toml --only drc --seed N --out build/drc/m3_seed_N
M3_DRC_RUNS ?= $(BUILD)/signoff/txdpd_m3 $(BUILD)/drc/m3_seed_*
.PHONY: drc-windows-m3
drc-windows-m3:
	$(PYTHON_EXE) scripts/drc_windows.py signoff/txdpd_m3.toml $(foreach pattern,$(M3_DRC_RUNS),'$(pattern)')

# Derivative's test cases
# tests/cases/m3 holds the cases of the derivative's own generator (its model/gen_cases.py --m3).
# m3-cases writes them again there; m3-cases-check runs the generator in a scratch folder and fails where
# the result differs from the committed files, and on a copy of them with one line added.
M3_CASES_RUN := $(M3_DIR)/cases

.PHONY: m3-cases m3-cases-generate m3-cases-check
m3-cases-generate: m3-source
	rm -rf $(M3_CASES_RUN)
	mkdir -p $(M3_CASES_RUN)
	cp -r $(M3_DIR)/src/model $(M3_CASES_RUN)/
	cd $(M3_CASES_RUN) && python3 model/gen_cases.py --m3 > generate.log 2>&1 || { tail -n 20 generate.log; exit 1; }

m3-cases: m3-cases-generate
	cp -r $(M3_CASES_RUN)/tests/cases/m3/. tests/cases/m3/

m3-cases-check: m3-cases-generate
	diff -r -x README.rst $(M3_CASES_RUN)/tests/cases/m3 tests/cases/m3
	@echo "the derivative's cases equal a fresh run of its generator"
	cp -r tests/cases/m3 $(M3_CASES_RUN)/bad
	echo 00000000 >> $(M3_CASES_RUN)/bad/estimate/out.hex
	$(call must_fail,diff -r -x README.rst $(M3_CASES_RUN)/tests/cases/m3 $(M3_CASES_RUN)/bad,$(M3_CASES_RUN)/bad.txt,^diff )

# Mutant survivors
# The derivative's draw keeps the two lost resets of the base, which it numbers 101 (coef.v:76) and 103
# (taps.v:41) and tests/mutants/mutate.py knows by the base's numbers 102 and 100. Both run the base's
# proofs on the derivative's sources at M = 3, with the same controls.
M3_MUTANT_DIR := $(M3_DIR)/mutant_proof
M3_MUTANT_SOURCE := $(M3_DIR)/src/rtl
M3_MUTATE := python3 tests/mutants/mutate.py --source $(M3_MUTANT_SOURCE)

.PHONY: m3-mutant-proof m3-mutant-taps-proof m3-column-proof m3-mutant-column-proof

m3-mutant-proof: $(M3_DIR)/src/patched
	MUTANT_SOURCE=$(M3_MUTANT_SOURCE) MUTANT_M=3 THREADS=$(THREADS) \
	    bash tools/mutant_proof.sh coef 102 $(M3_MUTANT_DIR) equivalent
	MUTANT_SOURCE=$(M3_MUTANT_SOURCE) MUTANT_M=3 THREADS=$(THREADS) \
	    bash tools/mutant_proof.sh coef coef_valid $(M3_MUTANT_DIR) different

M3_TAPS_PROOF := $(M3_MUTANT_DIR)/taps_scoped
m3_taps_proof = M3_RTL=$(M3_MUTANT_SOURCE) sby -f -d $(M3_TAPS_PROOF)/$(1)/$(2) tests/mutants/taps_scoped.sby m3_$(2)
m3_taps_refused = $(call must_fail,$(call m3_taps_proof,$(1),$(2)),$(M3_TAPS_PROOF)/$(1)/$(2).txt,failed assertion taps_miter.q_re_equal)

m3-mutant-taps-proof: $(M3_DIR)/src/patched
	$(M3_MUTATE) 100 $(M3_TAPS_PROOF)/100/mutant
	$(M3_MUTATE) taps_lost $(M3_TAPS_PROOF)/taps_lost/mutant
	$(call m3_taps_proof,100,chain) > $(M3_TAPS_PROOF)/100/chain.txt 2>&1; status=$$?; \
	    grep -E 'summary: Elapsed clock|DONE' $(M3_TAPS_PROOF)/100/chain.txt; exit $$status
	$(call m3_taps_refused,taps_lost,chain)
	$(call m3_taps_refused,100,alone)
	$(call m3_taps_refused,100,chain_short)

# Survivor 92, bit 4 of g_column stuck at 0, cannot show if g_column stays at or below N = 13. The proof
# holds on est_seq with every input free after a first cycle of reset. It must fail with a bound of
# N - 1, without the first reset, with the walk issued one cycle longer and with a row that wraps one
# column late.
M3_COLUMN_PROOF := $(M3_MUTANT_DIR)/column
m3_column_proof = M3_RTL=$(M3_MUTANT_SOURCE) sby -f -d $(M3_COLUMN_PROOF)/$(1)/$(2) tests/mutants/column_scoped.sby $(2)
m3_column_refused = $(call must_fail,$(call m3_column_proof,$(1),$(2)),$(M3_COLUMN_PROOF)/$(1)/$(2).txt,failed assertion est_seq.*u_column_check\.$(3)); \
    grep -hE 'failed assertion|summary: Elapsed clock' $(M3_COLUMN_PROOF)/$(1)/$(2).txt

m3-column-proof: $(M3_DIR)/src/patched
	mkdir -p $(M3_COLUMN_PROOF)/rtl
	$(M3_MUTATE) column_late $(M3_COLUMN_PROOF)/column_late/mutant
	$(M3_MUTATE) column_wrap $(M3_COLUMN_PROOF)/column_wrap/mutant
	$(call m3_column_proof,rtl,proof) > $(M3_COLUMN_PROOF)/rtl/proof.txt 2>&1; status=$$?; \
	    grep -E 'summary: Elapsed clock|DONE' $(M3_COLUMN_PROOF)/rtl/proof.txt; exit $$status
	$(call m3_column_refused,rtl,tight,column_bound)
	$(call m3_column_refused,rtl,no_reset,)
	$(call m3_column_refused,column_late,broken,)
	$(call m3_column_refused,column_wrap,broken,issued_entry)

# The equivalence check proves the same survivor, written into est_seq.v as m3_92, equal to est_seq at
# M = 3 at every output after a first cycle of reset, with every input free after it, later resets
# included. Bit 3 stuck at 0 must be refused.
m3-mutant-column-proof: $(M3_DIR)/src/patched
	MUTANT_SOURCE=$(M3_MUTANT_SOURCE) MUTANT_M=3 THREADS=$(THREADS) \
	    bash tools/mutant_proof.sh est_seq m3_92 $(M3_MUTANT_DIR) equivalent
	MUTANT_SOURCE=$(M3_MUTANT_SOURCE) MUTANT_M=3 THREADS=$(THREADS) \
	    bash tools/mutant_proof.sh est_seq column_bit3 $(M3_MUTANT_DIR) different

# Unit benches of the derivative
# The derivative's benches run on its RTL and model at M = 3. The forward bench is the derivative's
# copy, whose top its test patch renames.
M3_UNIT := $(M3_DIR)/unit
M3_UNIT_FWD = M=3 REVISION=metal BENCH=$(M3_DIR)/src/tests/unit/fwd/tb_fwd.sv
M3_UNIT_EST = M=3 REVISION=metal MODEL_DIR=$(M3_DIR)/src/model CASES_DIR=$(M3_DIR)/src/tests/cases/m3

.PHONY: m3-unit-fwd m3-unit-est m3-unit-bad

m3-unit-fwd: m3-source
	$(M3_UNIT_FWD) RTL_DIR=$(M3_DIR)/src/rtl BUILD_DIR=$(M3_UNIT)/fwd sh tests/unit/fwd/run.sh

m3-unit-est: m3-source
	$(M3_UNIT_EST) RTL_DIR=$(M3_DIR)/src/rtl BUILD=$(M3_UNIT)/est sh tests/unit/est/run.sh

# Bad cases: copies of the derivative's RTL with one fault in a unit whose size follows M. Each bench
# gets the faults of the units it checks. filter_pairs leaves the third tap out of the filter's sum,
# which shows only at an odd M.
M3_UNIT_FWD_BAD := $(addprefix m3-unit-fwd-bad-,coef_dc_address taps_dropped filter_pairs)
M3_UNIT_EST_BAD := $(addprefix m3-unit-est-bad-,coef_dc_address est_vec_taps lane_rounding)
.PHONY: $(M3_UNIT_FWD_BAD) $(M3_UNIT_EST_BAD)

m3-unit-bad: $(M3_UNIT_FWD_BAD) $(M3_UNIT_EST_BAD)

$(M3_UNIT_FWD_BAD): m3-unit-fwd-bad-%: m3-source
	sh tests/cases/unit_bad/make_case.sh $(M3_DIR)/src/rtl $(M3_UNIT)/bad_fwd/$*/rtl $*
	$(call must_fail,$(M3_UNIT_FWD) RTL_DIR=$(M3_UNIT)/bad_fwd/$*/rtl BUILD_DIR=$(M3_UNIT)/bad_fwd/$*/obj \
	    sh tests/unit/fwd/run.sh,$(M3_UNIT)/bad_fwd/$*/check.txt,^ERROR at edge [0-9]*: output)

# one case, so that each fault costs one build and three short runs
$(M3_UNIT_EST_BAD): m3-unit-est-bad-%: m3-source
	sh tests/cases/unit_bad/make_case.sh $(M3_DIR)/src/rtl $(M3_UNIT)/bad_est/$*/rtl $*
	$(call must_fail,$(M3_UNIT_EST) RTL_DIR=$(M3_UNIT)/bad_est/$*/rtl BUILD=$(M3_UNIT)/bad_est/$*/obj \
	    sh tests/unit/est/run.sh nominal,$(M3_UNIT)/bad_est/$*/check.txt,^0 passed)
