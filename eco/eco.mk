# ECO revision: both late changes on the frozen routed base, then routing and fill, then the HOLD
# register and its routing, final views and GDS. The two changes route as in the released revision,
# so the metal revision still finds the floor compare within its layers. Each stage saves its database,
# and its stamp holds the stamp of the stage before it, down to the base.

ECO_PNR := $(ECO_DIR)/pnr
ECO_COMMON := eco/common.tcl $(PNR_LATE)
ECO_RECORDS := $(ECO_PNR)/7_1_floor.odb.record $(ECO_PNR)/7_2_clip.odb.record
ECO_HOLD_RECORDS := $(ECO_PNR)/7_4_hold.odb.record

.PHONY: eco-layout eco-equiv eco-handoff eco-reports eco-scan-sim eco-xcheck eco-check-floorplan eco-signoff-own

eco-layout: $(ECO_PNR)/6_final.gds

eco-equiv: $(ECO_DIR)/equiv/floor/verdict.txt $(ECO_DIR)/equiv/hold/verdict.txt
	@cat $^

eco-handoff: $(call HANDOFF_VIEWS,$(ECO_PNR))

# ECO a, denominator floor
$(ECO_PNR)/7_1_floor.sha256: $(PNR_DIR)/6_final.sha256 FORCE
	$(call pnr_checksum,eco/denominator_floor.tcl $(ECO_COMMON) $(PNR_DIR)/6_final.sha256)

$(ECO_PNR)/7_1_floor.odb $(ECO_PNR)/7_1_floor.v &: $(ECO_PNR)/7_1_floor.sha256 | $(PNR_DIR)/6_final.odb
	$(call layout_stage,$(ECO_PNR),eco/denominator_floor.tcl,7_1_floor,ECO_START=$(PNR_DIR)/6_final.odb ECO_OUT=$(ECO_PNR)/7_1_floor.odb)

# ECO b, sticky clip flag, which also lengthens one scan chain
$(ECO_PNR)/7_2_clip.sha256: $(ECO_PNR)/7_1_floor.sha256 FORCE
	$(call pnr_checksum,eco/clip_flag.tcl $(ECO_COMMON) $(ECO_PNR)/7_1_floor.sha256)

$(ECO_PNR)/7_2_clip.odb $(ECO_PNR)/7_2_clip.v $(ECO_PNR)/7_2_chains.txt &: $(ECO_PNR)/7_2_clip.sha256 | $(ECO_PNR)/7_1_floor.odb
	$(call layout_stage,$(ECO_PNR),eco/clip_flag.tcl,7_2_clip,ECO_START=$(ECO_PNR)/7_1_floor.odb ECO_OUT=$(ECO_PNR)/7_2_clip.odb \
	    ECO_CHAINS_IN=$(PNR_DIR)/scan_chains.txt ECO_CHAINS_OUT=$(ECO_PNR)/7_2_chains.txt)

# Routing of the touched nets and fill
$(ECO_PNR)/7_3_route.sha256: $(ECO_PNR)/7_2_clip.sha256 FORCE
	$(call pnr_checksum,eco/route.tcl $(PNR_LATE) $(ECO_PNR)/7_2_clip.sha256)

$(ECO_PNR)/7_3_route.odb: $(ECO_PNR)/7_3_route.sha256 | $(ECO_PNR)/7_2_clip.odb
	$(call layout_stage,$(ECO_PNR),eco/route.tcl,7_3_route,ECO_START=$(ECO_PNR)/7_2_clip.odb ECO_OUT=$@ ECO_RECORDS="$(ECO_RECORDS)")

# HOLD register, which also lengthens one scan chain, and the routing of its nets
$(ECO_PNR)/7_4_hold.sha256: $(ECO_PNR)/7_3_route.sha256 FORCE
	$(call pnr_checksum,eco/hold.tcl $(ECO_COMMON) $(ECO_PNR)/7_3_route.sha256)

$(ECO_PNR)/7_4_hold.odb $(ECO_PNR)/7_4_hold.v $(ECO_PNR)/scan_chains.txt &: $(ECO_PNR)/7_4_hold.sha256 | $(ECO_PNR)/7_3_route.odb
	$(call layout_stage,$(ECO_PNR),eco/hold.tcl,7_4_hold,ECO_START=$(ECO_PNR)/7_3_route.odb ECO_OUT=$(ECO_PNR)/7_4_hold.odb \
	    ECO_CHAINS_IN=$(ECO_PNR)/7_2_chains.txt ECO_CHAINS_OUT=$(ECO_PNR)/scan_chains.txt)

$(ECO_PNR)/7_5_route.sha256: $(ECO_PNR)/7_4_hold.sha256 FORCE
	$(call pnr_checksum,eco/route.tcl $(PNR_LATE) $(ECO_PNR)/7_4_hold.sha256)

$(ECO_PNR)/7_5_route.odb: $(ECO_PNR)/7_5_route.sha256 | $(ECO_PNR)/7_4_hold.odb
	$(call layout_stage,$(ECO_PNR),eco/route.tcl,7_5_route,ECO_START=$(ECO_PNR)/7_4_hold.odb ECO_OUT=$@ ECO_RECORDS="$(ECO_HOLD_RECORDS)")

# Final views and GDS, by the base's own scripts
$(ECO_PNR)/6_final.sha256: $(ECO_PNR)/7_5_route.sha256 FORCE
	$(call pnr_checksum,flow/final.tcl $(PNR_LATE) $(ECO_PNR)/7_5_route.sha256)

$(ECO_PNR)/6_final.odb $(ECO_PNR)/6_final.def $(ECO_PNR)/6_final.v &: $(ECO_PNR)/6_final.sha256 | $(ECO_PNR)/7_5_route.odb
	$(call layout_stage,$(ECO_PNR),flow/final.tcl,6_final,ROUTED_ODB=$(ECO_PNR)/7_5_route.odb)

$(ECO_PNR)/6_gds.sha256: $(ECO_PNR)/6_final.sha256 FORCE
	$(call pnr_checksum,flow/gds.py $(ECO_PNR)/6_final.sha256)

$(ECO_PNR)/6_final.gds: $(ECO_PNR)/6_gds.sha256 | $(ECO_PNR)/6_final.def
	klayout -zz -rd def_file=$(ECO_PNR)/6_final.def -rd top=txdpd -rd gds_file=$@ -r flow/gds.py > $(ECO_PNR)/6_gds.log 2>&1 \
	    || { tail -n 20 $(ECO_PNR)/6_gds.log; exit 1; }

$(eval $(call handoff_views,$(ECO_PNR)))

# Own checks on the ECO layout; their bad cases run on the base
eco-check-floorplan: $(ECO_PNR)/6_final.def $(ECO_PNR)/scan_chains.txt
	$(call floorplan_check,$(ECO_PNR)/6_final.def,$(ECO_PNR)/scan_chains.txt,$(ECO_PNR)/reports/6_final_floorplan_check.txt)

eco-reports: $(ECO_PNR)/6_final.def
	@$(call OWN_REPORT,$(ECO_PNR)/6_final.def,scripts/clock_report.tcl,$(ECO_PNR)/reports/clock_report.txt)
	@$(call OWN_REPORT,$(ECO_PNR)/6_final.def,scripts/vt_share.tcl,$(ECO_PNR)/reports/vt_share.txt)

eco-scan-sim: $(ECO_PNR)/6_final.v $(ECO_PNR)/scan_chains.txt
	bash tests/scan/run.sh $(ECO_PNR)/6_final.v $(ECO_PNR)/scan_chains.txt $(ECO_DIR)/scan

eco-xcheck: $(ECO_PNR)/6_final.v $(ECO_DIR)/src/patched
	bash tools/xcheck.sh rtl $(ECO_DIR)/src/rtl $(ECO_DIR)/xcheck
	bash tools/xcheck.sh netlist $(ECO_PNR)/6_final.v $(ECO_DIR)/xcheck

eco-signoff-own: eco-check-floorplan eco-reports eco-scan-sim eco-xcheck

# Slack at the changed paths, before (base) and after (ECO revision), for the run records
.PHONY: eco-paths
eco-paths: $(PNR_DIR)/6_final.def $(ECO_PNR)/6_final.def
	PNR_BUILD=$(PNR_DIR) PATHS_REPORT=$(PNR_DIR)/reports/eco_paths.txt $(PNR) eco/paths.tcl > $(PNR_DIR)/eco_paths.log 2>&1 \
	    || { tail -n 20 $(PNR_DIR)/eco_paths.log; exit 1; }
	PNR_BUILD=$(ECO_PNR) PATHS_REPORT=$(ECO_PNR)/reports/eco_paths.txt $(PNR) eco/paths.tcl > $(ECO_PNR)/eco_paths.log 2>&1 \
	    || { tail -n 20 $(ECO_PNR)/eco_paths.log; exit 1; }
	@echo "base:"; cat $(PNR_DIR)/reports/eco_paths.txt; echo "ECO revision:"; cat $(ECO_PNR)/reports/eco_paths.txt
