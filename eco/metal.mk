# Metal revision: the metal-only change on the ECO revision's routed layout, routed with every other
# wire held, then final views and GDS by the base's own scripts.

METAL_PNR := $(METAL_DIR)/pnr

.PHONY: metal-layout metal-equiv metal-handoff metal-reports metal-scan-sim metal-xcheck metal-check-floorplan \
    metal-signoff-own metal-paths

metal-layout: $(METAL_PNR)/6_final.gds $(METAL_PNR)/scan_chains.txt

metal-equiv: $(METAL_DIR)/equiv/verdict.txt
	@cat $^

metal-handoff: $(call HANDOFF_VIEWS,$(METAL_PNR))

# The change on the spare gates
$(METAL_PNR)/8_1_change.sha256: $(ECO_PNR)/6_final.sha256 FORCE
	$(call pnr_checksum,eco/floor_status.tcl eco/common.tcl $(PNR_COMMON) $(ECO_PNR)/6_final.sha256)

$(METAL_PNR)/8_1_change.def $(METAL_PNR)/8_1_change.record &: $(METAL_PNR)/8_1_change.sha256 | $(ECO_PNR)/6_final.odb
	$(call layout_stage,$(METAL_PNR),eco/floor_status.tcl,8_1_change,METAL_START=$(ECO_PNR)/6_final.odb \
	    METAL_OUT=$(METAL_PNR)/8_1_change METAL_RECORD=$(METAL_PNR)/8_1_change.record)

# Routing of the changed nets alone, spliced into the patched DEF
$(METAL_PNR)/8_2_route.sha256: $(METAL_PNR)/8_1_change.sha256 FORCE
	$(call pnr_checksum,eco/metal_route.tcl $(PNR_COMMON) $(METAL_PNR)/8_1_change.sha256)

$(METAL_PNR)/8_2_route.def: $(METAL_PNR)/8_2_route.sha256 | $(METAL_PNR)/8_1_change.def
	$(call layout_stage,$(METAL_PNR),eco/metal_route.tcl,8_2_route,METAL_PATCHED=$(METAL_PNR)/8_1_change.def \
	    METAL_RECORD=$(METAL_PNR)/8_1_change.record METAL_ROUTED=$@)

$(METAL_PNR)/8_3_route.sha256: $(METAL_PNR)/8_2_route.sha256 FORCE
	$(call pnr_checksum,eco/metal_database.tcl $(PNR_COMMON) $(METAL_PNR)/8_2_route.sha256)

$(METAL_PNR)/8_3_route.odb: $(METAL_PNR)/8_3_route.sha256 | $(METAL_PNR)/8_2_route.def
	$(call layout_stage,$(METAL_PNR),eco/metal_database.tcl,8_3_route,METAL_ROUTED=$(METAL_PNR)/8_2_route.def METAL_OUT=$@)

# Final views and GDS, by the base's own scripts
$(METAL_PNR)/6_final.sha256: $(METAL_PNR)/8_3_route.sha256 FORCE
	$(call pnr_checksum,flow/final.tcl $(PNR_LATE) $(METAL_PNR)/8_3_route.sha256)

$(METAL_PNR)/6_final.odb $(METAL_PNR)/6_final.def $(METAL_PNR)/6_final.v &: $(METAL_PNR)/6_final.sha256 | $(METAL_PNR)/8_3_route.odb
	$(call layout_stage,$(METAL_PNR),flow/final.tcl,6_final,ROUTED_ODB=$(METAL_PNR)/8_3_route.odb)

$(METAL_PNR)/6_gds.sha256: $(METAL_PNR)/6_final.sha256 FORCE
	$(call pnr_checksum,flow/gds.py $(METAL_PNR)/6_final.sha256)

$(METAL_PNR)/6_final.gds: $(METAL_PNR)/6_gds.sha256 | $(METAL_PNR)/6_final.def
	klayout -zz -rd def_file=$(METAL_PNR)/6_final.def -rd top=txdpd -rd gds_file=$@ -r flow/gds.py > $(METAL_PNR)/6_gds.log 2>&1 \
	    || { tail -n 20 $(METAL_PNR)/6_gds.log; exit 1; }

# No flop is added, so the chains are the ECO revision's.
$(METAL_PNR)/scan_chains.txt: $(ECO_PNR)/scan_chains.txt
	mkdir -p $(@D)
	cp $< $@

$(eval $(call handoff_views,$(METAL_PNR)))

# Own checks on the metal revision's layout
metal-check-floorplan: $(METAL_PNR)/6_final.def $(METAL_PNR)/scan_chains.txt
	$(call floorplan_check,$(METAL_PNR)/6_final.def,$(METAL_PNR)/scan_chains.txt,$(METAL_PNR)/reports/6_final_floorplan_check.txt)

metal-reports: $(METAL_PNR)/6_final.def
	@$(call OWN_REPORT,$(METAL_PNR)/6_final.def,scripts/clock_report.tcl,$(METAL_PNR)/reports/clock_report.txt)
	@$(call OWN_REPORT,$(METAL_PNR)/6_final.def,scripts/vt_share.tcl,$(METAL_PNR)/reports/vt_share.txt)

metal-scan-sim: $(METAL_PNR)/6_final.v $(METAL_PNR)/scan_chains.txt
	bash tests/scan/run.sh $(METAL_PNR)/6_final.v $(METAL_PNR)/scan_chains.txt $(METAL_DIR)/scan

# The patched copy of the four-state bench reads CAP with REV = 1.
METAL_XCHECK_BENCH := XCHECK_BENCH=$(abspath $(METAL_DIR))/src/tests/xcheck/xcheck_tb.sv

metal-xcheck: $(METAL_PNR)/6_final.v $(METAL_DIR)/src/patched
	$(METAL_XCHECK_BENCH) bash tools/xcheck.sh rtl $(METAL_DIR)/src/rtl $(METAL_DIR)/xcheck
	$(METAL_XCHECK_BENCH) bash tools/xcheck.sh netlist $(METAL_PNR)/6_final.v $(METAL_DIR)/xcheck

metal-signoff-own: metal-check-floorplan metal-reports metal-scan-sim metal-xcheck

# Slack of the changed paths and hold on every changed net, before (ECO revision) and after
metal-paths: $(ECO_PNR)/6_final.def $(METAL_PNR)/6_final.def
	PNR_BUILD=$(ECO_PNR) PATHS_REPORT=$(METAL_PNR)/reports/metal_paths_before.txt METAL_RECORD=$(METAL_PNR)/8_1_change.record \
	    $(PNR) eco/metal_paths.tcl > $(METAL_PNR)/metal_paths_before.log 2>&1 || { tail -n 20 $(METAL_PNR)/metal_paths_before.log; exit 1; }
	PNR_BUILD=$(METAL_PNR) PATHS_REPORT=$(METAL_PNR)/reports/metal_paths_after.txt METAL_RECORD=$(METAL_PNR)/8_1_change.record \
	    $(PNR) eco/metal_paths.tcl > $(METAL_PNR)/metal_paths_after.log 2>&1 || { tail -n 20 $(METAL_PNR)/metal_paths_after.log; exit 1; }
	@echo "ECO revision:"; cat $(METAL_PNR)/reports/metal_paths_before.txt; echo "metal revision:"; cat $(METAL_PNR)/reports/metal_paths_after.txt
