# Layout from the synthesized netlist through placement

PNR_DIR := $(BUILD)/pnr
NETLIST := $(SYNTH_DIR)/txdpd.v
PNR_ENV := PNR_BUILD=$(PNR_DIR) NETLIST=$(NETLIST) FUNC_SDC=$(SDC_FUNC) PNR_THREADS=$(THREADS)
PNR_COMMON := flow/settings.tcl

# Content stamps
# A stage is redone when the content of its scripts, its constraints, the netlist or an earlier stage's
# stamp changes, not after a mere touch: each stamp also holds the stamp of the stage before it.
define pnr_checksum
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { $(PNR_VERSION); sha256sum $(1); } > $$new && \
	    if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$@: inputs changed"; fi
endef

# $(1) script, $(2) log name, $(3) extra environment
define pnr_stage
	@mkdir -p $(PNR_DIR)
	$(PNR_ENV) $(3) $(PNR) $(1) > $(PNR_DIR)/$(2).log 2>&1 || { tail -n 30 $(PNR_DIR)/$(2).log; exit 1; }
endef

# The same in another layout folder: $(1) folder, $(2) script, $(3) log name, $(4) extra environment
define layout_stage
	@mkdir -p $(1)
	PNR_BUILD=$(1) FUNC_SDC=$(SDC_FUNC) PNR_THREADS=$(THREADS) $(4) $(PNR) $(2) > $(1)/$(3).log 2>&1 \
	    || { tail -n 30 $(1)/$(3).log; exit 1; }
endef

.PHONY: floorplan place ci-place check-floorplan check-floorplan-final check-floorplan-bad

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

# The chains of the final layout: HOLD_ECO=1 (see the routed stages) lengthens one of them.
FINAL_CHAINS := $(PNR_DIR)/$(if $(filter 1,$(HOLD_ECO)),5_4_chains.txt,scan_chains.txt)

check-floorplan-final: $(PNR_DIR)/6_final.def $(FINAL_CHAINS) scripts/check_floorplan.tcl
	$(call floorplan_check,$(PNR_DIR)/6_final.def,$(FINAL_CHAINS),$(PNR_DIR)/reports/6_final_floorplan_check.txt)

# The check must fail on a bank turned the wrong way.
check-floorplan-bad: $(PNR_DIR)/2_place.def $(PNR_DIR)/scan_chains.txt scripts/check_floorplan.tcl
	sh tests/cases/floorplan_bad/make_case.sh $(PNR_DIR)/2_place.def $(PNR_DIR)/scan_chains.txt $(PNR_DIR)/floorplan_bad
	PNR_BUILD=$(PNR_DIR) NETLIST=$(NETLIST) LAYOUT_DEF=$(PNR_DIR)/floorplan_bad/2_place.def \
	    SCAN_CHAINS=$(PNR_DIR)/floorplan_bad/scan_chains.txt openroad -no_init -no_splash -exit scripts/check_floorplan.tcl \
	    > $(PNR_DIR)/floorplan_bad/check.txt 2>&1; status=$$?; grep -E 'FAIL|passed' $(PNR_DIR)/floorplan_bad/check.txt; \
	    if [ $$status -ne 0 ] && grep -q '^macro_orientation *FAIL' $(PNR_DIR)/floorplan_bad/check.txt; then \
	        echo "bad case failed as it must"; else echo "bad case was not caught"; exit 1; fi

# Floorplan stages
$(PNR_DIR)/1_1_floorplan.sha256: $(NETLIST) FORCE
	$(call pnr_checksum,$(NETLIST) flow/floorplan.tcl $(PNR_COMMON))

$(PNR_DIR)/1_1_floorplan.odb: $(PNR_DIR)/1_1_floorplan.sha256
	$(call pnr_stage,flow/floorplan.tcl,1_1_floorplan)

$(PNR_DIR)/1_2_macros.sha256: $(PNR_DIR)/1_1_floorplan.sha256 FORCE
	$(call pnr_checksum,flow/macros.tcl $(PNR_COMMON) $(PNR_DIR)/1_1_floorplan.sha256)

$(PNR_DIR)/1_2_macros.odb: $(PNR_DIR)/1_2_macros.sha256 | $(PNR_DIR)/1_1_floorplan.odb
	$(call pnr_stage,flow/macros.tcl,1_2_macros)

$(PNR_DIR)/1_3_pins.sha256: $(PNR_DIR)/1_2_macros.sha256 FORCE
	$(call pnr_checksum,flow/pins.tcl $(PNR_COMMON) $(PNR_DIR)/1_2_macros.sha256)

$(PNR_DIR)/1_3_pins.odb: $(PNR_DIR)/1_3_pins.sha256 | $(PNR_DIR)/1_2_macros.odb
	$(call pnr_stage,flow/pins.tcl,1_3_pins)

$(PNR_DIR)/1_4_pdn.sha256: $(PNR_DIR)/1_3_pins.sha256 FORCE
	$(call pnr_checksum,flow/pdn.tcl $(PNR_COMMON) $(PNR_DIR)/1_3_pins.sha256)

$(PNR_DIR)/1_4_pdn.odb: $(PNR_DIR)/1_4_pdn.sha256 | $(PNR_DIR)/1_3_pins.odb
	$(call pnr_stage,flow/pdn.tcl,1_4_pdn)

$(PNR_DIR)/1_floorplan.sha256: $(PNR_DIR)/1_4_pdn.sha256 FORCE
	$(call pnr_checksum,flow/scan.tcl $(PNR_COMMON) $(PNR_DIR)/1_4_pdn.sha256)

$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/1_floorplan.sha256 | $(PNR_DIR)/1_4_pdn.odb
	$(call pnr_stage,flow/scan.tcl,1_5_scan,SCAN_STEP=replace)

# Placement stages
$(PNR_DIR)/2_1_global.sha256: $(PNR_DIR)/1_floorplan.sha256 FORCE
	$(call pnr_checksum,flow/global_place.tcl flow/timing.tcl $(SDC_FUNC) $(PNR_COMMON) $(PNR_DIR)/1_floorplan.sha256)

$(PNR_DIR)/2_1_global.odb: $(PNR_DIR)/2_1_global.sha256 | $(PNR_DIR)/1_floorplan.odb
	$(call pnr_stage,flow/global_place.tcl,2_1_global)

$(PNR_DIR)/2_2_scan.sha256: $(PNR_DIR)/2_1_global.sha256 FORCE
	$(call pnr_checksum,flow/scan.tcl $(PNR_COMMON) $(PNR_DIR)/2_1_global.sha256)

$(PNR_DIR)/2_2_scan.odb $(PNR_DIR)/scan_chains.txt &: $(PNR_DIR)/2_2_scan.sha256 | $(PNR_DIR)/2_1_global.odb
	$(call pnr_stage,flow/scan.tcl,2_2_scan,SCAN_STEP=stitch)

$(PNR_DIR)/2_2_scan.checked: $(PNR_DIR)/2_2_scan.odb flow/ci_checks.tcl flow/timing.tcl $(SDC_FUNC) $(PNR_COMMON)
	$(call pnr_stage,flow/ci_checks.tcl,2_2_checks)
	grep -E 'PASS|FAIL|failed' $(PNR_DIR)/2_2_checks.log > $@

$(PNR_DIR)/2_place.sha256: $(PNR_DIR)/2_2_scan.sha256 FORCE
	$(call pnr_checksum,flow/place.tcl flow/timing.tcl $(SDC_FUNC) $(PNR_COMMON) $(PNR_DIR)/2_2_scan.sha256)

$(PNR_DIR)/2_place.odb $(PNR_DIR)/2_place.def $(PNR_DIR)/2_place.v &: $(PNR_DIR)/2_place.sha256 | $(PNR_DIR)/2_2_scan.odb
	$(call pnr_stage,flow/place.tcl,2_place)

$(PNR_DIR)/placed.png: $(PNR_DIR)/2_place.def flow/image.tcl
	PNR_BUILD=$(PNR_DIR) QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/image.tcl > $(PNR_DIR)/image.log 2>&1 \
	    || { tail -n 20 $(PNR_DIR)/image.log; exit 1; }

# Static IR drop estimate of the placed and of the routed design
.PHONY: ir-place ir-final
ir-place: $(PNR_DIR)/2_place.odb flow/ir.tcl
	$(call pnr_stage,flow/ir.tcl,2_place_ir)
	grep -E 'Net  |Worstcase IR|Percentage' $(PNR_DIR)/2_place_ir.log

ir-final: $(PNR_DIR)/6_final.odb flow/ir.tcl
	$(call pnr_stage,flow/ir.tcl,6_final_ir,IR_STAGE=6_final)
	grep -E 'Net  |Worstcase IR|Percentage' $(PNR_DIR)/6_final_ir.log

CLEAN_DIRS += $(PNR_DIR)

# Clock tree, routing and the final views
.PHONY: cts route final gds reports reports-bad

PNR_LATE := flow/corners.tcl $(PNR_COMMON) flow/timing.tcl $(SDC_FUNC)

cts: $(PNR_DIR)/3_cts.odb
	@cat $(PNR_DIR)/reports/3_cts.slack.rpt

route: $(PNR_DIR)/5_route.odb
	@cat $(PNR_DIR)/reports/4_groute.slack.rpt

final: $(PNR_DIR)/6_final.def $(PNR_DIR)/final.png
	@cat $(PNR_DIR)/reports/6_final.slack.rpt

gds: $(PNR_DIR)/6_final.gds

$(PNR_DIR)/3_cts.sha256: $(PNR_DIR)/2_place.sha256 FORCE
	$(call pnr_checksum,flow/cts.tcl $(PNR_LATE) $(PNR_DIR)/2_place.sha256)

$(PNR_DIR)/3_cts.odb: $(PNR_DIR)/3_cts.sha256 | $(PNR_DIR)/2_place.odb
	$(call pnr_stage,flow/cts.tcl,3_cts)

$(PNR_DIR)/4_groute.sha256: $(PNR_DIR)/3_cts.sha256 FORCE
	$(call pnr_checksum,flow/route.tcl $(PNR_LATE) $(PNR_DIR)/3_cts.sha256)

$(PNR_DIR)/4_groute.odb: $(PNR_DIR)/4_groute.sha256 | $(PNR_DIR)/3_cts.odb
	$(call pnr_stage,flow/route.tcl,4_groute,ROUTE_STEP=global)

$(PNR_DIR)/5_route.sha256: $(PNR_DIR)/4_groute.sha256 FORCE
	$(call pnr_checksum,flow/route.tcl $(PNR_LATE) $(PNR_DIR)/4_groute.sha256)

$(PNR_DIR)/5_route.odb: $(PNR_DIR)/5_route.sha256 | $(PNR_DIR)/4_groute.odb
	$(call pnr_stage,flow/route.tcl,5_route,ROUTE_STEP=detailed)

# Power recovery on the routed database, for the low-power layout only (POWER_RECOVERY=1)
$(PNR_DIR)/5_3_recover.sha256: $(PNR_DIR)/5_route.sha256 FORCE
	$(call pnr_checksum,flow/recover.tcl $(PNR_LATE) $(PNR_DIR)/5_route.sha256)

$(PNR_DIR)/5_3_recover.odb: $(PNR_DIR)/5_3_recover.sha256 | $(PNR_DIR)/5_route.odb
	$(call pnr_stage,flow/recover.tcl,5_3_recover)

# HOLD on the routed database, for a layout built from a netlist without it (HOLD_ECO=1), the routing
# of its nets alone and a threshold repair of the paths that it slowed; the change lengthens one scan
# chain.
RECOVERED_STAGE := $(if $(filter 1,$(POWER_RECOVERY)),5_3_recover,5_route)

$(PNR_DIR)/5_4_hold.sha256: $(PNR_DIR)/$(RECOVERED_STAGE).sha256 FORCE
	$(call pnr_checksum,eco/hold.tcl eco/common.tcl $(PNR_LATE) $(PNR_DIR)/$(RECOVERED_STAGE).sha256)

$(PNR_DIR)/5_4_hold.odb $(PNR_DIR)/5_4_hold.v $(PNR_DIR)/5_4_chains.txt &: $(PNR_DIR)/5_4_hold.sha256 | $(PNR_DIR)/$(RECOVERED_STAGE).odb
	$(call pnr_stage,eco/hold.tcl,5_4_hold,ECO_START=$(PNR_DIR)/$(RECOVERED_STAGE).odb ECO_OUT=$(PNR_DIR)/5_4_hold.odb \
	    ECO_CHAINS_IN=$(PNR_DIR)/scan_chains.txt ECO_CHAINS_OUT=$(PNR_DIR)/5_4_chains.txt)

$(PNR_DIR)/5_5_route.sha256: $(PNR_DIR)/5_4_hold.sha256 FORCE
	$(call pnr_checksum,eco/route.tcl $(PNR_LATE) $(PNR_DIR)/5_4_hold.sha256)

$(PNR_DIR)/5_5_route.odb: $(PNR_DIR)/5_5_route.sha256 | $(PNR_DIR)/5_4_hold.odb
	$(call pnr_stage,eco/route.tcl,5_5_route,ECO_START=$(PNR_DIR)/5_4_hold.odb ECO_OUT=$@ ECO_RECORDS=$(PNR_DIR)/5_4_hold.odb.record)

$(PNR_DIR)/5_6_setup.sha256: $(PNR_DIR)/5_5_route.sha256 FORCE
	$(call pnr_checksum,eco/hold_setup.tcl $(PNR_LATE) $(PNR_DIR)/5_5_route.sha256)

$(PNR_DIR)/5_6_setup.odb: $(PNR_DIR)/5_6_setup.sha256 | $(PNR_DIR)/5_5_route.odb
	$(call pnr_stage,eco/hold_setup.tcl,5_6_setup,REPAIR_START=$(PNR_DIR)/5_5_route.odb REPAIR_OUT=$@)

ROUTED_STAGE := $(if $(filter 1,$(HOLD_ECO)),5_6_setup,$(RECOVERED_STAGE))

$(PNR_DIR)/6_final.sha256: $(PNR_DIR)/$(ROUTED_STAGE).sha256 FORCE
	$(call pnr_checksum,flow/final.tcl $(PNR_LATE) $(PNR_DIR)/$(ROUTED_STAGE).sha256)

$(PNR_DIR)/6_final.odb $(PNR_DIR)/6_final.def $(PNR_DIR)/6_final.v &: $(PNR_DIR)/6_final.sha256 | $(PNR_DIR)/$(ROUTED_STAGE).odb
	$(call pnr_stage,flow/final.tcl,6_final,ROUTED_ODB=$(PNR_DIR)/$(ROUTED_STAGE).odb)

$(PNR_DIR)/final.png: $(PNR_DIR)/6_final.def flow/final_image.tcl
	PNR_BUILD=$(PNR_DIR) QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/final_image.tcl > $(PNR_DIR)/final_image.log 2>&1 \
	    || { tail -n 20 $(PNR_DIR)/final_image.log; exit 1; }

# GDS merge: the DEF's wiring with the kit's cell layouts. The SRAMs have
# no layout in the kit and stay empty cells.
$(PNR_DIR)/6_gds.sha256: $(PNR_DIR)/6_final.sha256 FORCE
	$(call pnr_checksum,flow/gds.py $(PNR_DIR)/6_final.sha256)

$(PNR_DIR)/6_final.gds: $(PNR_DIR)/6_gds.sha256 | $(PNR_DIR)/6_final.def
	klayout -zz -rd def_file=$(PNR_DIR)/6_final.def -rd top=$(DESIGN_TOP) -rd gds_file=$@ -r flow/gds.py > $(PNR_DIR)/6_gds.log 2>&1 \
	    || { tail -n 20 $(PNR_DIR)/6_gds.log; exit 1; }

# Own measurements on the final layout, at the slow corner
OWN_REPORT = PNR_BUILD=$(PNR_DIR) LAYOUT_DEF=$(1) openroad -no_init -no_splash -exit $(2) > $(3) 2>&1; \
    status=$$?; grep -E 'PASS|FAIL' $(3); exit $$status

reports: $(PNR_DIR)/6_final.def scripts/clock_report.tcl scripts/vt_share.tcl
	@$(call OWN_REPORT,$(PNR_DIR)/6_final.def,scripts/clock_report.tcl,$(PNR_DIR)/reports/clock_report.txt)
	@$(call OWN_REPORT,$(PNR_DIR)/6_final.def,scripts/vt_share.tcl,$(PNR_DIR)/reports/vt_share.txt)

# Each own measurement must fail on its bad case: $(1) case, $(2) script, $(3) the line that must fail
define bad_case
	sh tests/cases/$(1)/make_case.sh $(PNR_DIR)/6_final.def $(PNR_DIR)/bad/$(1)
	PNR_BUILD=$(PNR_DIR) LAYOUT_DEF=$(PNR_DIR)/bad/$(1)/6_final.def openroad -no_init -no_splash -exit $(2) \
	    > $(PNR_DIR)/bad/$(1)/report.txt 2>&1; status=$$?; grep -E 'PASS|FAIL' $(PNR_DIR)/bad/$(1)/report.txt; \
	    if [ $$status -ne 0 ] && grep -q '^$(3) *FAIL' $(PNR_DIR)/bad/$(1)/report.txt; then \
	        echo "$(1) failed as it must"; else echo "$(1) was not caught"; exit 1; fi
endef

reports-bad: $(PNR_DIR)/6_final.def scripts/clock_report.tcl scripts/vt_share.tcl
	$(call bad_case,clock_report_bad,scripts/clock_report.tcl,skew)
	$(call bad_case,vt_share_bad,scripts/vt_share.tcl,slvt_share)
