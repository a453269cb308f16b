# Derivative at M = 3
# A layout of its own, built by the base's flow stages in another folder: each stage derives the outline,
# the macro columns and the pin regions from the derivative's netlist.

M3_PNR := $(M3_DIR)/pnr
M3_NETLIST := $(M3_DIR)/synth/txdpd_m3.v
M3_MAKE = $(MAKE) --no-print-directory DESIGN_TOP=txdpd_m3 PNR_DIR=$(M3_PNR) NETLIST=$(M3_NETLIST) \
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
