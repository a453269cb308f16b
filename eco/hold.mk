# Mended base: the HOLD register on the frozen base's routed layout, then routing, fill, final views
# and GDS. This is the base's signed-off layout, and the ECO revision starts from it.

HOLD_PNR := $(HOLD_DIR)/pnr
HOLD_RECORDS := $(HOLD_PNR)/7_1_hold.odb.record

.PHONY: hold-layout hold-equiv hold-handoff hold-reports hold-scan-sim hold-xcheck hold-check-floorplan \
    hold-signoff-own

hold-layout: $(HOLD_PNR)/6_final.gds

hold-equiv: $(HOLD_DIR)/equiv/verdict.txt
	@cat $^

hold-handoff: $(call HANDOFF_VIEWS,$(HOLD_PNR))

# The change, which also lengthens one scan chain
$(HOLD_PNR)/7_1_hold.sha256: $(PNR_DIR)/6_final.sha256 FORCE
	$(call pnr_checksum,eco/hold.tcl eco/common.tcl $(PNR_LATE) $(PNR_DIR)/6_final.sha256)

$(HOLD_PNR)/7_1_hold.odb $(HOLD_PNR)/7_1_hold.v $(HOLD_PNR)/scan_chains.txt &: $(HOLD_PNR)/7_1_hold.sha256 | $(PNR_DIR)/6_final.odb
	$(call layout_stage,$(HOLD_PNR),eco/hold.tcl,7_1_hold,ECO_START=$(PNR_DIR)/6_final.odb ECO_OUT=$(HOLD_PNR)/7_1_hold.odb \
	    ECO_CHAINS_IN=$(PNR_DIR)/scan_chains.txt ECO_CHAINS_OUT=$(HOLD_PNR)/scan_chains.txt)

# Routing of the touched nets and fill
$(HOLD_PNR)/7_3_route.sha256: $(HOLD_PNR)/7_1_hold.sha256 FORCE
	$(call pnr_checksum,eco/route.tcl $(PNR_LATE) $(HOLD_PNR)/7_1_hold.sha256)

$(HOLD_PNR)/7_3_route.odb: $(HOLD_PNR)/7_3_route.sha256 | $(HOLD_PNR)/7_1_hold.odb
	$(call layout_stage,$(HOLD_PNR),eco/route.tcl,7_3_route,ECO_START=$(HOLD_PNR)/7_1_hold.odb ECO_OUT=$@ ECO_RECORDS="$(HOLD_RECORDS)")

# Final views and GDS, by the base's own scripts
$(HOLD_PNR)/6_final.sha256: $(HOLD_PNR)/7_3_route.sha256 FORCE
	$(call pnr_checksum,flow/final.tcl $(PNR_LATE) $(HOLD_PNR)/7_3_route.sha256)

$(HOLD_PNR)/6_final.odb $(HOLD_PNR)/6_final.def $(HOLD_PNR)/6_final.v &: $(HOLD_PNR)/6_final.sha256 | $(HOLD_PNR)/7_3_route.odb
	$(call layout_stage,$(HOLD_PNR),flow/final.tcl,6_final,ROUTED_ODB=$(HOLD_PNR)/7_3_route.odb)

$(HOLD_PNR)/6_gds.sha256: $(HOLD_PNR)/6_final.sha256 FORCE
	$(call pnr_checksum,flow/gds.py $(HOLD_PNR)/6_final.sha256)

$(HOLD_PNR)/6_final.gds: $(HOLD_PNR)/6_gds.sha256 | $(HOLD_PNR)/6_final.def
	klayout -zz -rd def_file=$(HOLD_PNR)/6_final.def -rd top=txdpd -rd gds_file=$@ -r flow/gds.py > $(HOLD_PNR)/6_gds.log 2>&1 \
	    || { tail -n 20 $(HOLD_PNR)/6_gds.log; exit 1; }

$(eval $(call handoff_views,$(HOLD_PNR)))

# Own checks on the mended layout; their bad cases run on the frozen base
hold-check-floorplan: $(HOLD_PNR)/6_final.def $(HOLD_PNR)/scan_chains.txt
	$(call floorplan_check,$(HOLD_PNR)/6_final.def,$(HOLD_PNR)/scan_chains.txt,$(HOLD_PNR)/reports/6_final_floorplan_check.txt)

hold-reports: $(HOLD_PNR)/6_final.def
	@$(call OWN_REPORT,$(HOLD_PNR)/6_final.def,scripts/clock_report.tcl,$(HOLD_PNR)/reports/clock_report.txt)
	@$(call OWN_REPORT,$(HOLD_PNR)/6_final.def,scripts/vt_share.tcl,$(HOLD_PNR)/reports/vt_share.txt)

hold-scan-sim: $(HOLD_PNR)/6_final.v $(HOLD_PNR)/scan_chains.txt
	bash tests/scan/run.sh $(HOLD_PNR)/6_final.v $(HOLD_PNR)/scan_chains.txt $(HOLD_DIR)/scan

hold-xcheck: $(HOLD_PNR)/6_final.v $(HOLD_DIR)/src/patched
	bash tools/xcheck.sh rtl $(HOLD_DIR)/src/rtl $(HOLD_DIR)/xcheck
	bash tools/xcheck.sh netlist $(HOLD_PNR)/6_final.v $(HOLD_DIR)/xcheck

hold-signoff-own: hold-check-floorplan hold-reports hold-scan-sim hold-xcheck
