# Low-power implementation txdpd_lp
# The base's flow stages in build/lp, on the level's own RTL with a clock gate in each SRAM wrapper and
# clock gates inferred by synthesis. The outline is fixed in sites and rows, the macro columns and pin
# regions are derived from the netlist, the tree step hangs each macro gate on its branch, and a
# recovery stage after routing swaps combinational cells to a higher threshold where their paths keep
# the margin.

LP_PNR := $(LP_DIR)/pnr
LP_NETLIST := $(LP_DIR)/frozen/synth/txdpd.v
LP_CHAINS := $(LP_PNR)/5_4_chains.txt
LP_MAKE = $(MAKE) --no-print-directory LAYOUT_LEVEL=txdpd_lp POWER_RECOVERY=1 HOLD_ECO=1 PNR_DIR=$(LP_PNR) NETLIST=$(LP_NETLIST) \
    CHECK_NETLIST=$(LP_PNR)/6_final.v CHECK_CHAINS=$(LP_CHAINS)

.PHONY: lp-synth lp-ci-place lp-place lp-cts lp-route lp-layout lp-handoff lp-equiv lp-equiv-synth lp-equiv-place lp-equiv-frozen \
    lp-check-floorplan lp-outline-bad lp-reports lp-scan-sim lp-scan-sim-bad lp-xcheck lp-signoff-own lp-image \
    lp-congestion lp-power-split

lp-synth: $(LP_NETLIST) $(LP_DIR)/synth/txdpd.v $(LP_DIR)/synth/cells_by_unit.txt
	@cat $(LP_DIR)/synth/summary.txt $(LP_DIR)/synth/cells_by_unit.txt

$(LP_DIR)/synth/txdpd.v: | $(LP_DIR)/src/patched

# The layout is built from the netlist that the level froze at its sign-off, that of its RTL without
# the HOLD register, and eco/hold.tcl adds HOLD to the routed database (HOLD_ECO). A synthesis of the
# mended RTL moves about 25 um2 of cells elsewhere in the netlist and takes the start utilization past
# the fixed outline's 45%.
$(LP_DIR)/frozen/src/patched: $(LP_DIR)/src/patched lp/frozen.patch
	rm -rf $(LP_DIR)/frozen/src
	mkdir -p $(LP_DIR)/frozen/src
	cp -r $(LP_DIR)/src/rtl $(LP_DIR)/frozen/src/
	patch -s -p1 -d $(LP_DIR)/frozen/src < lp/frozen.patch
	touch $@

# Stages
lp-ci-place: lp-synth
	$(LP_MAKE) ci-place

lp-place: lp-synth
	$(LP_MAKE) place

lp-cts: lp-place
	$(LP_MAKE) cts

lp-route: lp-cts
	$(LP_MAKE) route

lp-layout: lp-synth
	$(LP_MAKE) place final gds

# Clock-tree trial before routing, on the tree stage's DEF and placement estimates, and its bad case
TRIAL_CHECK = PNR_BUILD=$(LP_PNR) PNR_THREADS=$(THREADS) LAYOUT_LEVEL=txdpd_lp LAYOUT_DEF=$(1) \
    openroad -no_init -no_splash -exit scripts/tree_trial.tcl

.PHONY: lp-tree-trial lp-tree-trial-bad
lp-tree-trial: lp-cts
	@mkdir -p $(LP_PNR)/reports
	$(call TRIAL_CHECK,$(LP_PNR)/3_cts.def) > $(LP_PNR)/reports/tree_trial.txt 2>&1; status=$$?; \
	    grep -v '^\[' $(LP_PNR)/reports/tree_trial.txt; exit $$status

# One register hung on the clock port's net ahead of the tree must fail the skew line.
lp-tree-trial-bad: lp-cts
	sh tests/cases/tree_trial_bad/make_case.sh $(LP_PNR)/3_cts.def $(LP_PNR)/tree_trial_bad
	$(call must_fail,$(call TRIAL_CHECK,$(LP_PNR)/tree_trial_bad/3_cts.def),$(LP_PNR)/tree_trial_bad/check.txt,^skew  *FAIL)

# Proofs: the synthesis of the level's own RTL against it, and the frozen gated netlist and the placed
# netlist against the RTL without HOLD. The equivalence proof of the routed netlist with HOLD, whose gated
# clocks run through the tree's buffers, found no relation between the registers within its budget
# (exit 2); the sign-off's equiv check proves that netlist against the synthesis of the level's RTL.
lp-equiv: lp-equiv-synth lp-equiv-frozen lp-equiv-place

lp-equiv-frozen: $(LP_DIR)/equiv/frozen/verdict.txt
	@cat $<

lp-equiv-synth: $(LP_DIR)/equiv/synth/verdict.txt
	@cat $<

lp-equiv-place: $(LP_DIR)/equiv/place/verdict.txt
	@cat $<

# Own checks on the final layout
lp-check-floorplan: lp-layout
	$(LP_MAKE) check-floorplan-final

# The check must fail on an outline that the level's netlist did not give: the placed DEF loses its top
# twenty rows.
lp-outline-bad: lp-ci-place
	sh tests/cases/outline_bad/make_case.sh $(LP_PNR)/2_2_scan.def $(LP_PNR)/scan_chains.txt $(LP_PNR)/outline_bad
	$(call must_fail,PNR_BUILD=$(LP_PNR) NETLIST=$(LP_NETLIST) LAYOUT_DEF=$(LP_PNR)/outline_bad/2_place.def \
	    SCAN_CHAINS=$(LP_PNR)/outline_bad/scan_chains.txt openroad -no_init -no_splash -exit scripts/check_floorplan.tcl,$(LP_PNR)/outline_bad/check.txt,^core_aspect *FAIL)

lp-reports: lp-layout
	$(LP_MAKE) reports

lp-scan-sim: lp-layout
	SCAN_RUN_TIMEOUT=2700 bash tests/scan/run.sh $(LP_PNR)/6_final.v $(LP_CHAINS) $(LP_DIR)/scan

# One inferred gate keeps the test input that synthesis tied low, so its flops stop in shift mode.
lp-scan-sim-bad: lp-layout
	sh tests/cases/scan_bad/make_case.sh $(LP_PNR)/6_final.v $(LP_CHAINS) $(LP_DIR)/scan/bad_gate gate
	$(call must_fail,SCAN_RUN_TIMEOUT=2700 bash tests/scan/run.sh $(LP_DIR)/scan/bad_gate/6_final.v $(LP_CHAINS) \
	    $(LP_DIR)/scan/bad_gate/run,$(LP_DIR)/scan/bad_gate/check.txt,^FAIL chain)

# The metal revision's four-state bench, which reads CAP 0xD112
LP_XCHECK_BENCH := XCHECK_BENCH=$(abspath $(METAL_DIR))/src/tests/xcheck/xcheck_tb.sv

lp-xcheck: lp-layout
	$(LP_XCHECK_BENCH) bash tools/xcheck.sh rtl $(LP_DIR)/src/rtl $(LP_DIR)/xcheck
	$(LP_XCHECK_BENCH) bash tools/xcheck.sh netlist $(LP_PNR)/6_final.v $(LP_DIR)/xcheck

# Thresholds by cell class and the clock gates' enables, each with its bad case
LP_CHECKS = $(MAKE) --no-print-directory CHECK_PNR=$(LP_PNR) CHECK_OUT=$(LP_DIR)/checks

.PHONY: lp-vt-gating
lp-vt-gating: lp-layout
	$(LP_CHECKS) vt-by-class vt-by-class-bad gating-slack gating-slack-bad macro-gates macro-gates-bad

lp-signoff-own: lp-check-floorplan lp-reports lp-vt-gating lp-scan-sim lp-scan-sim-bad lp-xcheck

# Power by group, kind and unit from the level's sign-off run, and its bad case. METAL_POWER_RUN names
# the metal revision's sign-off output to compare with, as run 012 made it.
METAL_POWER_RUN ?=
lp-power-split:
	$(LP_CHECKS) POWER_RUN=$(BUILD)/signoff/txdpd_lp POWER_BASE=$(METAL_POWER_RUN) power-split power-split-bad

# Pictures for the documents
lp-image: lp-layout
	PNR_BUILD=$(LP_PNR) IMAGE_FILE=doc/images/layout_lp.png IMAGE_WIDTH=720 QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/final_image.tcl > $(LP_PNR)/doc_image.log 2>&1 \
	    || { tail -n 20 $(LP_PNR)/doc_image.log; exit 1; }

lp-congestion: lp-layout flow/congestion_image.tcl
	@mkdir -p $(LP_DIR)/congestion
	PNR_BUILD=$(LP_PNR) PNR_THREADS=$(THREADS) CONGESTION_DIR=$(LP_DIR)/congestion \
	    IMAGE_FILE=doc/images/congestion_lp.png IMAGE_WIDTH=720 QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/congestion_image.tcl > $(LP_DIR)/congestion/congestion.log 2>&1 \
	    || { tail -n 20 $(LP_DIR)/congestion/congestion.log; exit 1; }

# Hand-off views, written as txdpd and then renamed to txdpd_lp
lp-handoff: lp-layout
	$(LP_MAKE) handoff

# The same views under the name txdpd_lp, after sign-off
include lp/handoff.mk

include lp/checks.mk

# The level's DRC draws: the full run's default draw and those of
#   signoff run signoff/txdpd_lp.toml --only drc --seed N --out build/drc/lp_seed_N
LP_DRC_RUNS ?= $(BUILD)/signoff/txdpd_lp $(BUILD)/drc/lp_seed_*
.PHONY: drc-windows-lp
drc-windows-lp:
	$(PYTHON_EXE) scripts/drc_windows.py signoff/txdpd_lp.toml $(foreach pattern,$(LP_DRC_RUNS),'$(pattern)')
include lp/proofs.mk
