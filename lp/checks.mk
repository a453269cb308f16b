# Own measurements of power, thresholds and clock gating
# They read a sign-off output and a routed layout that already exist and never rebuild them, so each
# fails on a missing input. The caller names them: POWER_RUN, and POWER_BASE to compare against (sign-off
# output folders), CHECK_PNR (a layout folder) and CHECK_DEF (its final DEF).
CHECK_DEF ?= $(if $(CHECK_PNR),$(CHECK_PNR)/6_final.def)
CHECK_OUT ?= $(LP_DIR)/checks

require = $(if $($(1)),,$(error $(1) must name $(2)))

# $(1) DEF, $(2) extra environment, $(3) script
LAYOUT_CHECK = PNR_BUILD=$(or $(CHECK_PNR),$(dir $(CHECK_DEF))) PNR_THREADS=$(THREADS) FUNC_SDC=$(SDC_FUNC) \
    LAYOUT_DEF=$(1) $(2) openroad -no_init -no_splash -exit $(3)

# Report from the line that starts it, with every verdict: $(1) report, $(2) first line
show_report = awk '/$(2)/ { shown = 1 } (shown && !/^\[(INFO|WARNING)/) || / (PASS|FAIL)  /' $(1)

# A bad case passes only if its check exits non-zero with the given failing line: $(1) command, $(2) log,
# $(3) line
define check_must_fail
	$(1) > $(2) 2>&1; status=$$?; grep -E ' (PASS|FAIL)  ' $(2); \
	    if [ $$status -ne 0 ] && grep -Eq '$(3)' $(2); then echo "bad case failed as it must"; \
	    else echo "bad case was not caught"; exit 1; fi
endef

.PHONY: power-split power-split-bad vt-by-class vt-by-class-bad gating-slack gating-slack-bad

# Power by group, kind and unit, and beside POWER_BASE if given
power-split: scripts/power_split.py
	$(call require,POWER_RUN,a sign-off output folder)
	@mkdir -p $(CHECK_OUT)
	python3 scripts/power_split.py $(POWER_RUN) $(POWER_BASE) > $(CHECK_OUT)/power_split.txt 2>&1; \
	    status=$$?; cat $(CHECK_OUT)/power_split.txt; exit $$status

# The split must fail on an instance table without its switching_w column.
power-split-bad: scripts/power_split.py tests/cases/power_split_bad/make_case.sh
	$(call require,POWER_RUN,a sign-off output folder)
	sh tests/cases/power_split_bad/make_case.sh $(POWER_RUN) $(CHECK_OUT)/bad/power_split_bad
	$(call check_must_fail,python3 scripts/power_split.py $(CHECK_OUT)/bad/power_split_bad,$(CHECK_OUT)/bad/power_split_bad/report.txt,^inputs +FAIL .*lacks the column switching_w)

# Threshold mix by cell class
vt-by-class: scripts/vt_by_class.tcl
	$(call require,CHECK_DEF,a final DEF)
	@mkdir -p $(CHECK_OUT)
	$(call LAYOUT_CHECK,$(CHECK_DEF),,scripts/vt_by_class.tcl) > $(CHECK_OUT)/vt_by_class.txt 2>&1; \
	    status=$$?; $(call show_report,$(CHECK_OUT)/vt_by_class.txt,^class ); exit $$status

# The count must fail on one flop swapped to its RVT twin.
vt-by-class-bad: scripts/vt_by_class.tcl tests/cases/vt_class_bad/make_case.sh
	$(call require,CHECK_DEF,a final DEF)
	sh tests/cases/vt_class_bad/make_case.sh $(CHECK_DEF) $(CHECK_OUT)/bad/vt_class_bad
	$(call check_must_fail,$(call LAYOUT_CHECK,$(CHECK_OUT)/bad/vt_class_bad/6_final.def,,scripts/vt_by_class.tcl),$(CHECK_OUT)/bad/vt_class_bad/report.txt,^flops_lvt +FAIL)

# Setup at SS and hold at FF of every clock gate's enable
gating-slack: scripts/gating_slack.tcl
	$(call require,CHECK_DEF,a final DEF)
	@mkdir -p $(CHECK_OUT)
	$(call LAYOUT_CHECK,$(CHECK_DEF),EXTRACTED_SPEF=$(CHECK_OUT)/gating_slack.spef,scripts/gating_slack.tcl) \
	    > $(CHECK_OUT)/gating_slack.txt 2>&1; status=$$?; $(call show_report,$(CHECK_OUT)/gating_slack.txt,^clock gates:); \
	    exit $$status

# The gates' setup must fail with the clock period cut to 400 ps.
gating-slack-bad: scripts/gating_slack.tcl tests/cases/gating_bad/make_case.sh
	$(call require,CHECK_DEF,a final DEF)
	sh tests/cases/gating_bad/make_case.sh $(SDC_FUNC) $(CHECK_OUT)/bad/gating_bad
	$(call check_must_fail,$(call LAYOUT_CHECK,$(CHECK_DEF),FUNC_SDC=$(CHECK_OUT)/bad/gating_bad/txdpd_func.sdc \
	    EXTRACTED_SPEF=$(CHECK_OUT)/bad/gating_bad/6_final.spef,scripts/gating_slack.tcl),$(CHECK_OUT)/bad/gating_bad/report.txt,^gating_setup +FAIL)

.PHONY: macro-gates macro-gates-bad

# Each SRAM macro's clock pin on a gate of its own
macro-gates: scripts/check_macro_gates.tcl
	$(call require,CHECK_DEF,a layout DEF)
	@mkdir -p $(CHECK_OUT)
	$(call LAYOUT_CHECK,$(CHECK_DEF),,scripts/check_macro_gates.tcl) > $(CHECK_OUT)/macro_gates.txt 2>&1; \
	    status=$$?; $(call show_report,$(CHECK_OUT)/macro_gates.txt,^u_); exit $$status

# The check must fail on one gate bypassed.
macro-gates-bad: scripts/check_macro_gates.tcl tests/cases/macro_gate_bad/make_case.sh
	$(call require,CHECK_DEF,a layout DEF)
	sh tests/cases/macro_gate_bad/make_case.sh $(CHECK_DEF) $(CHECK_OUT)/bad/macro_gate_bad
	$(call check_must_fail,$(call LAYOUT_CHECK,$(CHECK_OUT)/bad/macro_gate_bad/6_final.def,,scripts/check_macro_gates.tcl),$(CHECK_OUT)/bad/macro_gate_bad/report.txt,^macro_gates +FAIL)
