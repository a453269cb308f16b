# Hand-off views of the low-power layout, renamed from the RTL's top txdpd to txdpd_lp after sign-off

LP_TOP := txdpd_lp
LP_HANDOFF = $(LP_PNR)/handoff_lp
LP_VIEWS := .v .def .lef .spef .gds _SS.lib _FF.lib _func.sdc _shift.sdc .odb

.PHONY: lp-handoff-rename lp-handoff-check lp-handoff-bad lp-handoff-bad-lef lp-handoff-bad-odb lp-handoff-bad-moved \
    lp-handoff-bad-unmarked

# The renaming takes under half a minute, so it runs every time. The database is read back from the
# renamed DEF, with the marks and settings of the signed-off one that DEF does not hold.
LP_DATABASE_ENV = ORIGINAL_ODB=$(LP_PNR)/handoff/$(DESIGN_TOP).odb HANDOFF_DEF=$(LP_HANDOFF)/$(LP_TOP).def \
    HANDOFF_ODB=$(LP_HANDOFF)/$(LP_TOP).odb

lp-handoff-rename: lp-handoff
	python3 flow/handoff_rename.py $(LP_PNR)/handoff $(LP_HANDOFF) $(DESIGN_TOP) $(LP_TOP)
	rm -f $(LP_HANDOFF)/$(LP_TOP).odb
	$(call layout_stage,$(LP_PNR),flow/handoff_database.tcl,handoff_database,$(LP_DATABASE_ENV))

# $(1) folder of the renamed views
lp_name_check = LAYOUT_TOOL='$(PNR)' python3 scripts/check_handoff_names.py $(LP_PNR)/handoff $(1) $(DESIGN_TOP) $(LP_TOP)

lp-handoff-check: lp-handoff-rename
	@mkdir -p $(LP_PNR)/reports
	$(call lp_name_check,$(LP_HANDOFF)) > $(LP_PNR)/reports/handoff_lp_check.txt 2>&1; \
	    status=$$?; cat $(LP_PNR)/reports/handoff_lp_check.txt; exit $$status

# Bad sets
# Each is the renamed set with one view spoilt, and the check must fail on that view: the original LEF
# or database under the new name, the database with one cell moved by a site, and the database
# without its instances' dont-touch marks.
lp-handoff-bad: lp-handoff-bad-lef lp-handoff-bad-odb lp-handoff-bad-moved lp-handoff-bad-unmarked

# $(1) fault, $(2) folder, $(3) FAIL line that the check must print
define lp_handoff_bad
	LAYOUT_TOOL='$(PNR)' sh tests/cases/handoff_bad/make_case.sh $(LP_PNR)/handoff $(LP_HANDOFF) $(2) $(DESIGN_TOP) $(LP_TOP) $(1)
	$(call must_fail,$(call lp_name_check,$(2)),$(2)/check.txt,$(3))
endef

lp-handoff-bad-lef: lp-handoff-rename
	$(call lp_handoff_bad,lef,$(LP_PNR)/handoff_bad,^FAIL $(LP_TOP).lef )

lp-handoff-bad-odb: lp-handoff-rename
	$(call lp_handoff_bad,odb,$(LP_PNR)/handoff_bad_odb,^FAIL $(LP_TOP).odb  still names the block $(DESIGN_TOP))

lp-handoff-bad-moved: lp-handoff-rename
	$(call lp_handoff_bad,moved,$(LP_PNR)/handoff_bad_moved,^FAIL $(LP_TOP).odb  DEF written back differs from $(LP_TOP).def)

lp-handoff-bad-unmarked: lp-handoff-rename
	$(call lp_handoff_bad,unmarked,$(LP_PNR)/handoff_bad_unmarked,^FAIL $(LP_TOP).odb  differs from $(DESIGN_TOP).odb in do_not_touch_instances)
