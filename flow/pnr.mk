# Layout from the synthesized netlist through placement

PNR_DIR := $(BUILD)/pnr
NETLIST := $(SYNTH_DIR)/txdpd.v
PNR_ENV := PNR_BUILD=$(PNR_DIR) NETLIST=$(NETLIST) FUNC_SDC=$(SDC_FUNC) PNR_THREADS=$(THREADS)
PNR_COMMON := flow/settings.tcl

# $(1) script, $(2) log name, $(3) extra environment
define pnr_stage
	@mkdir -p $(PNR_DIR)
	$(PNR_ENV) $(3) $(PNR) $(1) > $(PNR_DIR)/$(2).log 2>&1 || { tail -n 30 $(PNR_DIR)/$(2).log; exit 1; }
endef

.PHONY: floorplan place ci-place check-floorplan check-floorplan-bad

floorplan: $(PNR_DIR)/1_floorplan.odb

place: $(PNR_DIR)/2_place.odb $(PNR_DIR)/placed.png check-floorplan
	@cat $(PNR_DIR)/reports/2_place.slack.rpt $(PNR_DIR)/reports/2_place.area.rpt

ci-place: $(PNR_DIR)/2_2_scan.checked
	@cat $<
	$(call floorplan_check,$(PNR_DIR)/2_2_scan.def,$(PNR_DIR)/scan_chains.txt,$(PNR_DIR)/2_2_floorplan_check.txt)

# Floorplan and scan targets on a placed DEF: $(1) DEF, $(2) chain list, $(3) report
define floorplan_check
	PNR_BUILD=$(PNR_DIR) NETLIST=$(NETLIST) LAYOUT_DEF=$(1) SCAN_CHAINS=$(2) \
	    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(3) 2>&1; \
	    status=$$?; grep -E 'PASS|FAIL|passed' $(3); exit $$status
endef

check-floorplan: $(PNR_DIR)/2_place.def $(PNR_DIR)/scan_chains.txt scripts/check_floorplan.tcl
	$(call floorplan_check,$(PNR_DIR)/2_place.def,$(PNR_DIR)/scan_chains.txt,$(PNR_DIR)/reports/2_place_floorplan_check.txt)

# The check must fail on a bank turned the wrong way.
check-floorplan-bad: $(PNR_DIR)/2_place.def $(PNR_DIR)/scan_chains.txt scripts/check_floorplan.tcl
	sh tests/cases/floorplan_bad/make_case.sh $(PNR_DIR)/2_place.def $(PNR_DIR)/scan_chains.txt $(PNR_DIR)/floorplan_bad
	PNR_BUILD=$(PNR_DIR) NETLIST=$(NETLIST) LAYOUT_DEF=$(PNR_DIR)/floorplan_bad/2_place.def \
	    SCAN_CHAINS=$(PNR_DIR)/floorplan_bad/scan_chains.txt openroad -no_init -no_splash -exit scripts/check_floorplan.tcl \
	    > $(PNR_DIR)/floorplan_bad/check.txt 2>&1; status=$$?; grep -E 'FAIL|passed' $(PNR_DIR)/floorplan_bad/check.txt; \
	    if [ $$status -ne 0 ] && grep -q '^macro_orientation *FAIL' $(PNR_DIR)/floorplan_bad/check.txt; then \
	        echo "bad case failed as it must"; else echo "bad case was not caught"; exit 1; fi

# Floorplan stages
$(PNR_DIR)/1_1_floorplan.odb: $(NETLIST) flow/floorplan.tcl $(PNR_COMMON)
	$(call pnr_stage,flow/floorplan.tcl,1_1_floorplan)

$(PNR_DIR)/1_2_macros.odb: $(PNR_DIR)/1_1_floorplan.odb flow/macros.tcl $(PNR_COMMON)
	$(call pnr_stage,flow/macros.tcl,1_2_macros)

$(PNR_DIR)/1_3_pins.odb: $(PNR_DIR)/1_2_macros.odb flow/pins.tcl $(PNR_COMMON)
	$(call pnr_stage,flow/pins.tcl,1_3_pins)

$(PNR_DIR)/1_4_pdn.odb: $(PNR_DIR)/1_3_pins.odb flow/pdn.tcl $(PNR_COMMON)
	$(call pnr_stage,flow/pdn.tcl,1_4_pdn)

$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/1_4_pdn.odb flow/scan.tcl $(PNR_COMMON)
	$(call pnr_stage,flow/scan.tcl,1_5_scan,SCAN_STEP=replace)

# Placement stages
$(PNR_DIR)/2_1_global.odb: $(PNR_DIR)/1_floorplan.odb flow/global_place.tcl $(PNR_COMMON)
	$(call pnr_stage,flow/global_place.tcl,2_1_global)

$(PNR_DIR)/2_2_scan.odb $(PNR_DIR)/scan_chains.txt &: $(PNR_DIR)/2_1_global.odb flow/scan.tcl $(PNR_COMMON)
	$(call pnr_stage,flow/scan.tcl,2_2_scan,SCAN_STEP=stitch)

$(PNR_DIR)/2_2_scan.checked: $(PNR_DIR)/2_2_scan.odb flow/ci_checks.tcl flow/timing.tcl $(SDC_FUNC) $(PNR_COMMON)
	$(call pnr_stage,flow/ci_checks.tcl,2_2_checks)
	grep -E 'PASS|FAIL|failed' $(PNR_DIR)/2_2_checks.log > $@

$(PNR_DIR)/2_place.odb $(PNR_DIR)/2_place.def $(PNR_DIR)/2_place.v &: $(PNR_DIR)/2_2_scan.odb flow/place.tcl flow/timing.tcl $(SDC_FUNC) $(PNR_COMMON)
	$(call pnr_stage,flow/place.tcl,2_place)

$(PNR_DIR)/placed.png: $(PNR_DIR)/2_place.def flow/image.tcl
	PNR_BUILD=$(PNR_DIR) QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/image.tcl > $(PNR_DIR)/image.log 2>&1 \
	    || { tail -n 20 $(PNR_DIR)/image.log; exit 1; }

# Static IR drop estimate of the placed design
.PHONY: ir-place
ir-place: $(PNR_DIR)/2_place.odb flow/ir.tcl
	$(call pnr_stage,flow/ir.tcl,2_place_ir)
	grep -E 'Net  |Worstcase IR|Percentage' $(PNR_DIR)/2_place_ir.log

CLEAN_DIRS += $(PNR_DIR)
