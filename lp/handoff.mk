# Hand-off views of the low-power layout, renamed from the RTL's top txdpd to txdpd_lp after sign-off

LP_TOP := txdpd_lp
LP_HANDOFF = $(LP_PNR)/handoff_lp
LP_VIEWS := .v .def .lef .spef .gds _SS.lib _FF.lib _func.sdc _shift.sdc

.PHONY: lp-handoff-rename lp-handoff-check lp-handoff-bad

# The renaming takes under half a minute, so it runs every time.
lp-handoff-rename: lp-handoff
	python3 flow/handoff_rename.py $(LP_PNR)/handoff $(LP_HANDOFF) $(DESIGN_TOP) $(LP_TOP)

# $(1) folder of the renamed views
lp_name_check = python3 scripts/check_handoff_names.py $(LP_PNR)/handoff $(1) $(DESIGN_TOP) $(LP_TOP)

lp-handoff-check: lp-handoff-rename
	@mkdir -p $(LP_PNR)/reports
	$(call lp_name_check,$(LP_HANDOFF)) > $(LP_PNR)/reports/handoff_lp_check.txt 2>&1; \
	    status=$$?; cat $(LP_PNR)/reports/handoff_lp_check.txt; exit $$status

# The check must fail on a set whose LEF still has the old name.
lp-handoff-bad: lp-handoff-rename
	sh tests/cases/handoff_bad/make_case.sh $(LP_PNR)/handoff $(LP_HANDOFF) $(LP_PNR)/handoff_bad $(DESIGN_TOP) $(LP_TOP)
	$(call must_fail,$(call lp_name_check,$(LP_PNR)/handoff_bad),$(LP_PNR)/handoff_bad/check.txt,^FAIL $(LP_TOP).lef )
