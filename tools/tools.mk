# Tools and the recipes that use their own options

SYNTH := gatesyn
PNR := laypnr -threads $(THREADS) -no_init -no_splash -exit
SIM := poppy
EQUIV := eqcheck

TOOL_VERSIONS = $(SYNTH) --version; $(EQUIV) --version
PNR_VERSION = laypnr --version

# Synthesis
# The netlist, its inner stages (hints for the equivalence check) and the reports come from one run.
$(SYNTH_DIR)/txdpd.v: $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages
	$(SYNTH) tools/synth.tcl $(SYNTH_DIR) $(SDC_FUNC) $(THREADS) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-6]|PROOF-001' $(SYNTH_DIR)/synth.log > $(SYNTH_DIR)/summary.txt

$(SYNTH_DIR)/cells_by_unit.txt: $(SYNTH_DIR)/txdpd.v tools/cells_by_unit.tcl
	tclsh tools/cells_by_unit.tcl $< $(LIBS_SS) $(LIBS_MACRO) > $@.new
	mv $@.new $@

# Equivalence
# Where the reference has values that the RTL leaves open (an x, a read past an end), any value of the
# netlist passes there: golden_x turns to dont_care, and the findings are printed so that the weaker
# claim is seen.
define equiv_job
	golden_x=free; \
	if grep -E '^(x|undriven|full_case|parallel_case) ' $(1)/in/ref.findings; then \
	    golden_x=dont_care; echo "the RTL leaves the values above open: golden_x is dont_care"; fi; \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(or $(3),txdpd)'"; \
	  echo "verilog_design2_top: '$(or $(3),txdpd)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(patsubst %,'%',$(realpath $(LIBS_SS) $(LIBS_SEQ_OTHER) $(LIBS_MACRO))))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$golden_x"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "hints: ['in/stages']"; \
	  $(if $(2),echo "constants: $(2)";) \
	  if [ -f $(1)/in/stages/hints.lec ]; then sed -n 's/^# the job needs //p' $(1)/in/stages/hints.lec; fi; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	} > $(1)/job.yaml
endef

# eqcheck refuses paths through the build link and inputs in its own folder, so each proof runs in the
# real folder and reads copies one folder below.
# $(1) folder, $(2) netlist, $(3) ports to take off, $(4) constants, $(5) RTL (the frozen RTL if empty),
# $(6) synthesis folder whose inner stages serve as hints (the frozen RTL's if empty), $(7) top (txdpd if empty)
define equiv_run
	rm -rf $(1) && mkdir -p $(1)/in
	$(SYNTH) ref --top $(or $(7),txdpd) $(addprefix --lib ,$(LIBS_SS) $(LIBS_MACRO)) $(addprefix --remove-port ,$(3)) \
	    -o $(1)/in/ref.v --findings $(1)/in/ref.findings $(or $(5),$(RTL_FILES)) > $(1)/ref.log 2>&1 \
	    || { cat $(1)/ref.log; exit 1; }
	$(if $(3),tclsh tools/drop_ports.tcl $(or $(7),txdpd) $(2) $(1)/in/net.v $(3),cp $(2) $(1)/in/net.v)
	hints=$(or $(6),$(SYNTH_DIR))/hints; [ -d $$hints ] || hints=$(or $(6),$(SYNTH_DIR))/stages; cp -r $$hints $(1)/in/stages
	$(call equiv_job,$(1),$(4),$(7))
	(cd -P $(1) && exec $(EQUIV) --config job.yaml > eqcheck.out 2>&1); status=$$?; \
	    if [ $$status -ne 0 ]; then tail -n 20 $(1)/eqcheck.out; echo "equivalence not proved (exit $$status)"; exit 1; fi
	grep 'Verdict:' $(1)/eqcheck.out > $(1)/verdict.txt
endef

$(EQUIV_DIR)/synth/verdict.txt: $(EQUIV_DIR)/synth.sha256
	$(call equiv_run,$(EQUIV_DIR)/synth,$(SYNTH_DIR)/txdpd.v)

$(EQUIV_DIR)/place/verdict.txt: $(EQUIV_DIR)/place.sha256
	$(call equiv_run,$(EQUIV_DIR)/place,$(PLACED_NETLIST),scan_out,{scan_en: 0})

# Mended base
# Synthesis of the mended copy gives the netlist that the base's sign-off compares with and the hints
# of the proof of the HOLD change on the routed base.
$(HOLD_DIR)/synth/inputs.sha256: $(HOLD_DIR)/src/patched FORCE
	$(call checksum,$(HOLD_DIR)/src/rtl/*.v $(SDC_FUNC) tools/synth.tcl)

$(HOLD_DIR)/synth/txdpd.v: $(HOLD_DIR)/synth/inputs.sha256
	mkdir -p $(@D)
	rm -rf $(@D)/stages
	$(SYNTH) tools/synth.tcl $(@D) $(SDC_FUNC) $(THREADS) $(HOLD_DIR)/src/rtl/*.v > $(@D)/synth.log 2>&1 \
	    || { tail -n 30 $(@D)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-6]|PROOF-001' $(@D)/synth.log > $(@D)/summary.txt

$(HOLD_DIR)/equiv/verdict.txt: $(HOLD_DIR)/pnr/7_1_hold.v $(HOLD_DIR)/synth/txdpd.v
	$(call equiv_run,$(HOLD_DIR)/equiv,$<,scan_out,{scan_en: 0},$(HOLD_DIR)/src/rtl/*.v,$(HOLD_DIR)/synth)

# ECO revision
# Synthesis of the patched copy gives the netlist that the ECO revision's sign-off compares with. The
# floor's netlist is proved against the frozen RTL with the floor alone, and the netlist after the
# clip flag and HOLD against the revision's RTL.
$(ECO_DIR)/synth/inputs.sha256: $(ECO_DIR)/src/patched FORCE
	$(call checksum,$(ECO_DIR)/src/rtl/*.v $(SDC_FUNC) tools/synth.tcl)

$(ECO_DIR)/synth/txdpd.v: $(ECO_DIR)/synth/inputs.sha256
	mkdir -p $(@D)
	rm -rf $(@D)/stages
	$(SYNTH) tools/synth.tcl $(@D) $(SDC_FUNC) $(THREADS) $(ECO_DIR)/src/rtl/*.v > $(@D)/synth.log 2>&1 \
	    || { tail -n 30 $(@D)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-6]|PROOF-001' $(@D)/synth.log > $(@D)/summary.txt

# The first change alone is synthesized too, for the hints of its proof: the registers that it changes
# are matched to the RTL through them.
$(ECO_DIR)/synth_a/inputs.sha256: $(ECO_DIR)/src/patched FORCE
	$(call checksum,$(ECO_DIR)/src_a/rtl/*.v $(SDC_FUNC) tools/synth.tcl)

$(ECO_DIR)/synth_a/txdpd.v: $(ECO_DIR)/synth_a/inputs.sha256
	mkdir -p $(@D)
	rm -rf $(@D)/stages
	$(SYNTH) tools/synth.tcl $(@D) $(SDC_FUNC) $(THREADS) $(ECO_DIR)/src_a/rtl/*.v > $(@D)/synth.log 2>&1 \
	    || { tail -n 30 $(@D)/synth.log; exit 1; }

$(ECO_DIR)/equiv/floor/verdict.txt: $(ECO_DIR)/pnr/7_1_floor.v $(ECO_DIR)/synth_a/txdpd.v
	$(call equiv_run,$(ECO_DIR)/equiv/floor,$<,scan_out,{scan_en: 0},$(ECO_DIR)/src_a/rtl/*.v,$(ECO_DIR)/synth_a)

$(ECO_DIR)/equiv/hold/verdict.txt: $(ECO_DIR)/pnr/7_4_hold.v $(ECO_DIR)/synth/txdpd.v
	$(call equiv_run,$(ECO_DIR)/equiv/hold,$<,scan_out,{scan_en: 0},$(ECO_DIR)/src/rtl/*.v,$(ECO_DIR)/synth)

# Metal revision
# The patched copy is synthesized only as the netlist that its sign-off compares with, and for the hints
# of the proof of the metal-only netlist.
$(METAL_DIR)/synth/inputs.sha256: $(METAL_DIR)/src/patched FORCE
	$(call checksum,$(METAL_DIR)/src/rtl/*.v $(SDC_FUNC) tools/synth.tcl)

$(METAL_DIR)/synth/txdpd.v: $(METAL_DIR)/synth/inputs.sha256
	mkdir -p $(@D)
	rm -rf $(@D)/stages
	$(SYNTH) tools/synth.tcl $(@D) $(SDC_FUNC) $(THREADS) $(METAL_DIR)/src/rtl/*.v > $(@D)/synth.log 2>&1 \
	    || { tail -n 30 $(@D)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-6]|PROOF-001' $(@D)/synth.log > $(@D)/summary.txt

$(METAL_DIR)/equiv/verdict.txt: $(METAL_DIR)/pnr/6_final.v $(METAL_DIR)/synth/txdpd.v
	$(call equiv_run,$(METAL_DIR)/equiv,$<,scan_out,{scan_en: 0},$(METAL_DIR)/src/rtl/*.v,$(METAL_DIR)/synth)

# Derivative at M = 3
# Its own synthesis, the proof of the netlist that its placement wrote, and the count by unit.
$(M3_DIR)/synth/inputs.sha256: $(M3_DIR)/src/patched FORCE
	$(call checksum,$(M3_DIR)/src/rtl/*.v $(SDC_FUNC) tools/synth.tcl)

$(M3_DIR)/synth/txdpd_m3.v: $(M3_DIR)/synth/inputs.sha256
	mkdir -p $(@D)
	rm -rf $(@D)/stages
	SYNTH_TOP=txdpd_m3 $(SYNTH) tools/synth.tcl $(@D) $(SDC_FUNC) $(THREADS) $(M3_DIR)/src/rtl/*.v > $(@D)/synth.log 2>&1 \
	    || { tail -n 30 $(@D)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-6]|PROOF-001' $(@D)/synth.log > $(@D)/summary.txt

$(M3_DIR)/synth/cells_by_unit.txt: $(M3_DIR)/synth/txdpd_m3.v tools/cells_by_unit.tcl
	tclsh tools/cells_by_unit.tcl $< $(LIBS_SS) $(LIBS_MACRO) > $@.new
	mv $@.new $@

M3_PLACED_NETLIST ?= $(M3_DIR)/pnr/2_place.v
$(M3_DIR)/equiv/place/verdict.txt: $(M3_PLACED_NETLIST) $(M3_DIR)/synth/txdpd_m3.v FORCE
	$(call equiv_run,$(M3_DIR)/equiv/place,$<,scan_out,{scan_en: 0},$(M3_DIR)/src/rtl/*.v,$(M3_DIR)/synth,txdpd_m3)

# Low-power implementation
# The level's own RTL (the metal revision's with the SRAM wrappers' gates), synthesized with clock
# gates inferred on ICGx2_ASAP7_75t_L; the hints of the same run carry the gates for the proofs.
LP_SYNTH_ENV := SYNTH_CLOCK_GATE=ICGx2_ASAP7_75t_L SYNTH_GATE_MAX_BITS=64

$(LP_DIR)/synth/inputs.sha256: $(LP_DIR)/src/patched FORCE
	$(call checksum,$(LP_DIR)/src/rtl/*.v $(SDC_FUNC) tools/synth.tcl tools/tools.mk)

$(LP_DIR)/synth/txdpd.v: $(LP_DIR)/synth/inputs.sha256
	mkdir -p $(@D)
	rm -rf $(@D)/stages $(@D)/hints
	$(LP_SYNTH_ENV) $(SYNTH) tools/synth.tcl $(@D) $(SDC_FUNC) $(THREADS) $(LP_DIR)/src/rtl/*.v > $(@D)/synth.log 2>&1 \
	    || { tail -n 30 $(@D)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-6]|PROOF-001|SEQ-011' $(@D)/synth.log > $(@D)/summary.txt

$(LP_DIR)/synth/cells_by_unit.txt: $(LP_DIR)/synth/txdpd.v tools/cells_by_unit.tcl
	tclsh tools/cells_by_unit.tcl $< $(LIBS_SS) $(LIBS_MACRO) > $@.new
	mv $@.new $@

# The layout is built from the synthesis of the level's RTL without HOLD (lp/lp.mk). That netlist and
# the placed one are proved against that RTL, and the synthesis of the level's own RTL against it. The
# sign-off's equiv check proves the final netlist, HOLD included, against the latter synthesis.
$(LP_DIR)/frozen/synth/inputs.sha256: $(LP_DIR)/frozen/src/patched FORCE
	$(call checksum,$(LP_DIR)/frozen/src/rtl/*.v $(SDC_FUNC) tools/synth.tcl tools/tools.mk)

$(LP_DIR)/frozen/synth/txdpd.v: $(LP_DIR)/frozen/synth/inputs.sha256
	mkdir -p $(@D)
	rm -rf $(@D)/stages $(@D)/hints
	$(LP_SYNTH_ENV) $(SYNTH) tools/synth.tcl $(@D) $(SDC_FUNC) $(THREADS) $(LP_DIR)/frozen/src/rtl/*.v > $(@D)/synth.log 2>&1 \
	    || { tail -n 30 $(@D)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-6]|PROOF-001|SEQ-011' $(@D)/synth.log > $(@D)/summary.txt

$(LP_DIR)/equiv/synth/verdict.txt: $(LP_DIR)/synth/txdpd.v
	$(call equiv_run,$(LP_DIR)/equiv/synth,$<,,,$(LP_DIR)/src/rtl/*.v,$(LP_DIR)/synth)

$(LP_DIR)/equiv/frozen/verdict.txt: $(LP_DIR)/frozen/synth/txdpd.v
	$(call equiv_run,$(LP_DIR)/equiv/frozen,$<,,,$(LP_DIR)/frozen/src/rtl/*.v,$(LP_DIR)/frozen/synth)

LP_PLACED_NETLIST ?= $(LP_DIR)/pnr/2_place.v
$(LP_DIR)/equiv/place/verdict.txt: $(LP_PLACED_NETLIST) $(LP_DIR)/frozen/synth/txdpd.v FORCE
	$(call equiv_run,$(LP_DIR)/equiv/place,$<,scan_out,{scan_en: 0},$(LP_DIR)/frozen/src/rtl/*.v,$(LP_DIR)/frozen/synth)
