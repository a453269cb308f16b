# txdpd build

BUILD := build
THREADS := 4

# Top cell of the layout that the flow's stages build: txdpd, or txdpd_m3 for the derivative
DESIGN_TOP ?= txdpd
export DESIGN_TOP

# Level that the layout belongs to, where the top name does not tell it (txdpd_lp); a sub-make for
# another level names its own, since an exported value would otherwise reach it.
export LAYOUT_LEVEL

SYNTH_DIR := $(BUILD)/synth
HOLD_DIR := $(BUILD)/hold
ECO_DIR := $(BUILD)/eco
METAL_DIR := $(BUILD)/metal
M3_DIR := $(BUILD)/m3
LP_DIR := $(BUILD)/lp
EQUIV_DIR := $(BUILD)/equiv
EQUIV_WALL_S := 3600

RTL_FILES := $(sort $(wildcard rtl/*.v))
SDC_FUNC := constraints/txdpd_func.sdc
SDC_SHIFT := constraints/txdpd_shift.sdc

# Slow-corner libraries: sequential cells in LVT only, logic in all three thresholds, macros last
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LIBS_SS := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
    $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)))
LIBS_MACRO := $(LIB_DIR)/fakeram7_64x28.lib $(LIB_DIR)/fakeram7_256x32.lib
# The proofs also read the other flop thresholds, so that a netlist with a resized flop still links.
LIBS_SEQ_OTHER := $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(LIB_DIR)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib

# The placement flow writes this netlist; equiv-place takes another by PLACED_NETLIST=path.
PLACED_NETLIST ?= $(BUILD)/pnr/2_place.v

comma := ,
space := $(subst ,, )

.PHONY: all synth equiv-synth equiv-place clean FORCE
.DELETE_ON_ERROR:
all: synth

synth: $(SYNTH_DIR)/txdpd.v $(SYNTH_DIR)/cells_by_unit.txt
	@cat $(SYNTH_DIR)/summary.txt $(SYNTH_DIR)/cells_by_unit.txt

equiv-synth: $(EQUIV_DIR)/synth/verdict.txt
	@cat $<

equiv-place: $(EQUIV_DIR)/place/verdict.txt
	@cat $<

# Checksum stamps
# A stamp is rewritten only when the content of its inputs or the tools' versions change, so a stage is
# redone after an edit and not after a mere touch.
define checksum
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { $(TOOL_VERSIONS); sha256sum $(1); } > $$new && \
	    if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$@: inputs changed"; fi
endef

$(SYNTH_DIR)/inputs.sha256: $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl FORCE
	$(call checksum,$(RTL_FILES) $(SDC_FUNC) tools/synth.tcl)

$(EQUIV_DIR)/synth.sha256: $(SYNTH_DIR)/txdpd.v FORCE
	$(call checksum,$(RTL_FILES) $(SYNTH_DIR)/txdpd.v tools/tools.mk)

$(EQUIV_DIR)/place.sha256: $(PLACED_NETLIST) $(SYNTH_DIR)/txdpd.v FORCE
	$(call checksum,$(RTL_FILES) $(PLACED_NETLIST) $(SYNTH_DIR)/txdpd.v tools/tools.mk tools/drop_ports.tcl)

CLEAN_DIRS += $(SYNTH_DIR) $(EQUIV_DIR)
clean:
	rm -rf $(CLEAN_DIRS)

include tools/tools.mk
-include flow/pnr.mk

# Landing checks, as continuous integration runs them
.PHONY: ci
ci:
	bash scripts/ci.sh

# Scan shift and unknown-state checks
# Both read the netlist that 'make final' left and never rebuild it: each fails on a missing input.
SCAN_DIR := $(BUILD)/scan
XCHECK_DIR := $(BUILD)/xcheck
CHECK_NETLIST ?= $(BUILD)/pnr/6_final.v
CHECK_CHAINS ?= $(BUILD)/pnr/scan_chains.txt

.PHONY: scan-sim scan-sim-bad scan-sim-bad-bypass scan-sim-bad-enable xcheck xcheck-rtl xcheck-netlist xcheck-bad

scan-sim:
	bash tests/scan/run.sh $(CHECK_NETLIST) $(CHECK_CHAINS) $(SCAN_DIR)

xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl:
	bash tools/xcheck.sh rtl rtl $(XCHECK_DIR)

xcheck-netlist:
	bash tools/xcheck.sh netlist $(CHECK_NETLIST) $(XCHECK_DIR)

# A bad case passes only if its check exits non-zero with the given line: $(1) command, $(2) log, $(3) line
define must_fail
	$(1) > $(2) 2>&1; status=$$?; grep -E '^(PASS|FAIL|XCHECK unknown)' $(2) | head -n 20; \
	    if [ $$status -ne 0 ] && grep -q '$(3)' $(2); then echo "bad case failed as it must"; \
	    else echo "bad case was not caught"; exit 1; fi
endef

scan-sim-bad: scan-sim-bad-bypass scan-sim-bad-enable

scan-sim-bad-bypass scan-sim-bad-enable: scan-sim-bad-%:
	sh tests/cases/scan_bad/make_case.sh $(CHECK_NETLIST) $(CHECK_CHAINS) $(SCAN_DIR)/bad_$* $*
	$(call must_fail,bash tests/scan/run.sh $(SCAN_DIR)/bad_$*/6_final.v $(CHECK_CHAINS) $(SCAN_DIR)/bad_$*/run,$(SCAN_DIR)/bad_$*/check.txt,^FAIL chain  $(if $(filter bypass,$*),5,9):)

xcheck-bad:
	sh tests/cases/xcheck_bad/make_case.sh $(XCHECK_DIR)/bad/rtl
	$(call must_fail,bash tools/xcheck.sh rtl $(XCHECK_DIR)/bad/rtl $(XCHECK_DIR)/bad,$(XCHECK_DIR)/bad/check.txt,^XCHECK unknown status_valid)

CLEAN_DIRS += $(SCAN_DIR) $(XCHECK_DIR)

# Hand-off views of a routed revision, one corner per session: $(1) layout folder
define handoff_views
$(1)/handoff.sha256: $(1)/6_final.sha256 FORCE
	$$(call pnr_checksum,flow/handoff.tcl $(SDC_FUNC) $(SDC_SHIFT) $(1)/6_final.sha256)

$(1)/handoff/$(DESIGN_TOP)_%.lib: $(1)/handoff.sha256 | $(1)/6_final.def
	$$(call layout_stage,$(1),flow/handoff.tcl,handoff_$$*,VIEW_CORNER=$$*)

$(1)/handoff/$(DESIGN_TOP)_shift.sdc: $(1)/handoff.sha256 | $(1)/6_final.def
	$$(call layout_stage,$(1),flow/handoff.tcl,handoff_shift,VIEW_CORNER=shift SHIFT_SDC=$(SDC_SHIFT))

$(1)/handoff/$(DESIGN_TOP).gds: $(1)/6_final.gds
	mkdir -p $$(@D)
	cp $$< $$@
endef

HANDOFF_VIEWS = $(addprefix $(1)/handoff/$(DESIGN_TOP),_SS.lib _FF.lib _shift.sdc .gds)

.PHONY: handoff
handoff: $(call HANDOFF_VIEWS,$(PNR_DIR))
$(eval $(call handoff_views,$(PNR_DIR)))

# Sign-off from a clean build: the base's layout to GDS, the ECO revision on it, the metal revision on
# that, and the derivative's own layout; the sign-off command on each level, the own checks on each
# layout and their bad cases. The figures are recorded in runs/signoff.csv. LEVELS names the levels to
# build and sign off, for example LEVELS=txdpd_m3.
LEVELS ?= txdpd txdpd_eco txdpd_metal txdpd_m3 txdpd_lp
LEVEL_BUILD.txdpd := synth place cts route final gds handoff hold-source $(HOLD_DIR)/synth/txdpd.v hold-layout hold-handoff \
    hold-equiv
LEVEL_BUILD.txdpd_eco := $(LEVEL_BUILD.txdpd) eco-source $(ECO_DIR)/synth/txdpd.v eco-layout eco-handoff eco-equiv
LEVEL_BUILD.txdpd_metal := $(LEVEL_BUILD.txdpd_eco) metal-source $(METAL_DIR)/synth/txdpd.v metal-layout metal-handoff \
    metal-equiv
LEVEL_BUILD.txdpd_m3 := m3-source m3-layout m3-handoff
LEVEL_BUILD.txdpd_lp := metal-source lp-source lp-layout lp-handoff lp-equiv
LEVEL_OWN.txdpd := signoff-own hold-signoff-own hold-bench-base hold-bench-bad scan-enable-report unit-fwd unit-est
LEVEL_OWN.txdpd_eco := eco-signoff-own eco-paths hold-bench-eco
LEVEL_OWN.txdpd_metal := metal-signoff-own metal-paths hold-bench-metal
LEVEL_OWN.txdpd_m3 := m3-signoff-own m3-outline-bad m3-tree-paths m3-cases-check m3-unit-fwd m3-unit-est \
    m3-unit-bad m3-mutant-proof m3-mutant-taps-proof m3-column-proof m3-mutant-column-proof hold-bench-m3
LEVEL_OWN.txdpd_lp := lp-signoff-own lp-outline-bad lp-power-split lp-handoff-check lp-handoff-bad lp-proofs lp-proofs-bad \
    lp-tree-trial lp-tree-trial-bad hold-bench-lp

.PHONY: signoff signoff-own
signoff: $(foreach level,$(LEVELS),$(LEVEL_BUILD.$(level)))
	status=0; \
	    $(foreach level,$(LEVELS),signoff run signoff/$(level).toml --record || status=1; \
	    $(MAKE) $(LEVEL_OWN.$(level)) || status=1; ) \
	    exit $$status

# The release bars on every level, after a make signoff whose figures are recorded: a release run
# compares its figures with the record and cannot write it.
.PHONY: release
release:
	status=0; \
	    $(foreach level,$(LEVELS),signoff run signoff/$(level).toml --release || status=1; ) \
	    exit $$status

signoff-own: check-floorplan check-floorplan-bad reports reports-bad scan-sim scan-sim-bad xcheck xcheck-bad

# Slack and slew of the scan enable in shift mode, for the run records (sign-off judges both)
.PHONY: scan-enable-report
scan-enable-report: $(BUILD)/pnr/6_final.def
	PNR_BUILD=$(BUILD)/pnr $(PNR) scripts/scan_enable_report.tcl 2>&1 | grep '^scan_en' | tee $(BUILD)/pnr/reports/scan_enable.txt

# The picture of the routed layout in the README, made from the final DEF
.PHONY: doc-image
doc-image: $(BUILD)/pnr/6_final.def flow/final_image.tcl
	PNR_BUILD=$(BUILD)/pnr IMAGE_FILE=doc/images/layout.png IMAGE_WIDTH=720 QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/final_image.tcl > $(BUILD)/pnr/doc_image.log 2>&1 \
	    || { tail -n 20 $(BUILD)/pnr/doc_image.log; exit 1; }

# Mended base sources
# The frozen RTL, bench, model and cases are copied under build/hold and the HOLD register is added
# there. Every level's RTL starts from this copy; the frozen RTL builds the base's routed database,
# on which eco/hold.tcl makes the same change.
ECO_COPIED := rtl tb model tests design.json

.PHONY: hold-source
hold-source: $(HOLD_DIR)/src/patched

$(HOLD_DIR)/src.sha256: FORCE
	$(call checksum,eco/hold.patch $(shell find $(filter-out design.json,$(ECO_COPIED)) -type f | sort) design.json)

$(HOLD_DIR)/src/patched: $(HOLD_DIR)/src.sha256
	rm -rf $(HOLD_DIR)/src
	mkdir -p $(HOLD_DIR)/src
	cp -r $(ECO_COPIED) $(HOLD_DIR)/src/
	patch -s -p1 -d $(HOLD_DIR)/src < eco/hold.patch
	touch $@

CLEAN_DIRS += $(HOLD_DIR)

include eco/hold.mk

# ECO revision sources
# The mended base sources are copied under build/eco and patched there, in the order of the late
# changes. src_a holds the frozen RTL with the first change alone, for the proof of that change on the
# frozen routed base.
ECO_PATCHES_RTL := eco/a_denominator_floor.patch eco/b_clip_flag.patch
ECO_PATCHES_TEST := $(wildcard eco/tests.patch)

.PHONY: eco-source
eco-source: $(ECO_DIR)/src/patched

$(ECO_DIR)/src.sha256: $(HOLD_DIR)/src.sha256 FORCE
	$(call checksum,$(HOLD_DIR)/src.sha256 $(ECO_PATCHES_RTL) $(ECO_PATCHES_TEST))

$(ECO_DIR)/src/patched: $(ECO_DIR)/src.sha256 $(HOLD_DIR)/src/patched
	rm -rf $(ECO_DIR)/src $(ECO_DIR)/src_a
	mkdir -p $(ECO_DIR)/src $(ECO_DIR)/src_a
	cp -r $(addprefix $(HOLD_DIR)/src/,$(ECO_COPIED)) $(ECO_DIR)/src/
	cp -r rtl $(ECO_DIR)/src_a/
	patch -s -p1 -d $(ECO_DIR)/src_a < eco/a_denominator_floor.patch
	for patch in $(ECO_PATCHES_RTL) $(ECO_PATCHES_TEST); do patch -s -p1 -d $(ECO_DIR)/src < $$patch || exit 1; done
	touch $@

CLEAN_DIRS += $(ECO_DIR)

include eco/eco.mk

# Metal revision sources
# The ECO revision's sources with the metal-only change on top: the FLOOR status bit and the revision
# number.
METAL_PATCHES := eco/c_floor_status.patch $(wildcard eco/tests_c.patch)

.PHONY: metal-source
metal-source: $(METAL_DIR)/src/patched

$(METAL_DIR)/src.sha256: $(ECO_DIR)/src.sha256 FORCE
	$(call checksum,$(ECO_DIR)/src.sha256 $(METAL_PATCHES))

$(METAL_DIR)/src/patched: $(METAL_DIR)/src.sha256 $(ECO_DIR)/src/patched
	rm -rf $(METAL_DIR)/src
	mkdir -p $(METAL_DIR)/src
	cp -r $(addprefix $(ECO_DIR)/src/,$(ECO_COPIED)) $(METAL_DIR)/src/
	for patch in $(METAL_PATCHES); do patch -s -p1 -d $(METAL_DIR)/src < $$patch || exit 1; done
	touch $@

CLEAN_DIRS += $(METAL_DIR)

include eco/metal.mk

# Derivative at M = 3
# The metal revision's sources with M = 3 and the top renamed, so that a library can hold both blocks, and
# the derivative's own test changes.
M3_PATCHES := m3/rtl.patch $(wildcard m3/tests.patch)

.PHONY: m3-source
m3-source: $(M3_DIR)/src/patched

$(M3_DIR)/src.sha256: $(METAL_DIR)/src.sha256 FORCE
	$(call checksum,$(METAL_DIR)/src.sha256 $(M3_PATCHES))

$(M3_DIR)/src/patched: $(M3_DIR)/src.sha256 $(METAL_DIR)/src/patched
	rm -rf $(M3_DIR)/src
	mkdir -p $(M3_DIR)/src
	cp -r $(addprefix $(METAL_DIR)/src/,$(ECO_COPIED)) $(M3_DIR)/src/
	for patch in $(M3_PATCHES); do patch -s -p1 -d $(M3_DIR)/src < $$patch || exit 1; done
	mv $(M3_DIR)/src/rtl/txdpd.v $(M3_DIR)/src/rtl/txdpd_m3.v
	touch $@

CLEAN_DIRS += $(M3_DIR)

include m3/m3.mk

# Low-power implementation
# A layout of its own of the metal revision's RTL with a clock gate in each SRAM wrapper, clock gates
# inferred by synthesis and a power recovery stage after routing. Only the RTL is copied: the level
# runs the metal revision's bench, model and cases as they are.
LP_PATCHES := lp/rtl.patch

.PHONY: lp-source
lp-source: $(LP_DIR)/src/patched

$(LP_DIR)/src.sha256: $(METAL_DIR)/src.sha256 FORCE
	$(call checksum,$(METAL_DIR)/src.sha256 $(LP_PATCHES))

$(LP_DIR)/src/patched: $(LP_DIR)/src.sha256 $(METAL_DIR)/src/patched
	rm -rf $(LP_DIR)/src
	mkdir -p $(LP_DIR)/src
	cp -r $(METAL_DIR)/src/rtl $(LP_DIR)/src/
	for patch in $(LP_PATCHES); do patch -s -p1 -d $(LP_DIR)/src < $$patch || exit 1; done
	touch $@

include lp/lp.mk

# Sampled DRC windows and congestion picture
# Each sign-off DRC run checks a draw of windows: the full run the default draw, and
#   signoff run signoff/txdpd.toml --only drc --seed N --out build/drc/seed_N
# the others. drc-windows reports their union and fails on a failing, stale or unreadable run.
PYTHON_EXE ?= python3
DRC_CONFIG ?= signoff/txdpd.toml
DRC_RUNS ?= $(BUILD)/signoff/txdpd $(BUILD)/drc/seed_*
CONGESTION_DIR := $(BUILD)/congestion

.PHONY: drc-windows doc-congestion
drc-windows:
	$(PYTHON_EXE) scripts/drc_windows.py $(DRC_CONFIG) $(foreach pattern,$(DRC_RUNS),'$(pattern)')

# The ECO revision's draws, with the base's draws counted for the windows that the ECOs left alone
ECO_DRC_RUNS ?= $(BUILD)/signoff/txdpd_eco $(BUILD)/drc/eco_seed_*
.PHONY: drc-windows-eco
drc-windows-eco:
	$(PYTHON_EXE) scripts/drc_windows.py signoff/txdpd_eco.toml $(foreach pattern,$(ECO_DRC_RUNS),'$(pattern)') \
	    --changed-from signoff/txdpd.toml --base-runs $(foreach pattern,$(DRC_RUNS),'$(pattern)')

# The metal revision's draws, with the ECO revision's draws counted for the windows that the change
# left alone
METAL_DRC_RUNS ?= $(BUILD)/signoff/txdpd_metal $(BUILD)/drc/metal_seed_*
.PHONY: drc-windows-metal
drc-windows-metal:
	$(PYTHON_EXE) scripts/drc_windows.py signoff/txdpd_metal.toml $(foreach pattern,$(METAL_DRC_RUNS),'$(pattern)') \
	    --changed-from signoff/txdpd_eco.toml --base-runs $(foreach pattern,$(ECO_DRC_RUNS),'$(pattern)')

# The picture reads the routed DEF as it stands and never rebuilds the layout.
doc-congestion: flow/congestion_image.tcl
	@test -f $(BUILD)/pnr/6_final.def || { echo "no $(BUILD)/pnr/6_final.def"; exit 1; }
	@mkdir -p $(CONGESTION_DIR)
	PNR_BUILD=$(BUILD)/pnr PNR_THREADS=$(THREADS) CONGESTION_DIR=$(CONGESTION_DIR) \
	    IMAGE_FILE=doc/images/congestion.png IMAGE_WIDTH=720 QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/congestion_image.tcl > $(CONGESTION_DIR)/congestion.log 2>&1 \
	    || { tail -n 20 $(CONGESTION_DIR)/congestion.log; exit 1; }

# Mutant survivors
# The survivor of coef.v:76 is proved unobservable, and a sibling mutant that shows is refused by the
# same proof.
MUTANT_DIR := $(BUILD)/mutant_proof

.PHONY: mutant-proof
mutant-proof:
	THREADS=$(THREADS) bash tools/mutant_proof.sh coef 102 $(MUTANT_DIR) equivalent
	THREADS=$(THREADS) bash tools/mutant_proof.sh coef coef_valid $(MUTANT_DIR) different

# The survivor of taps.v:41 runs in four states with the history it would load made unknown, and a
# tap line that reset never clears fails the same bench.
TAPS_BENCH := XCHECK_BENCH=$(CURDIR)/tests/mutants/taps_reset_tb.sv XCHECK_TOP=taps_reset_tb

.PHONY: mutant-taps
mutant-taps:
	$(TAPS_BENCH) bash tools/xcheck.sh rtl rtl $(MUTANT_DIR)/taps_reset
	python3 tests/mutants/mutate.py taps_lost $(MUTANT_DIR)/rtl_taps_lost
	$(call must_fail,$(TAPS_BENCH) bash tools/xcheck.sh rtl $(MUTANT_DIR)/rtl_taps_lost $(MUTANT_DIR)/taps_lost,$(MUTANT_DIR)/taps_lost.txt,^XCHECK unknown ports)

# The survivor of taps.v:41 is proved equal to the RTL at the tap line's ports behind the basis
# generator, every reset held for 16 cycles. The same proof fails on a tap line that reset never
# clears, on the mutant with the tap line's inputs free, and on the mutant with resets of one cycle.
TAPS_PROOF := $(MUTANT_DIR)/taps_scoped
taps_proof = sby -f -d $(TAPS_PROOF)/$(1)/$(2) tests/mutants/taps_scoped.sby $(2)
taps_refused = $(call must_fail,$(call taps_proof,$(1),$(2)),$(TAPS_PROOF)/$(1)/$(2).txt,failed assertion taps_miter.q_re_equal)

.PHONY: mutant-taps-proof
mutant-taps-proof:
	python3 tests/mutants/mutate.py 100 $(TAPS_PROOF)/100/mutant
	python3 tests/mutants/mutate.py taps_lost $(TAPS_PROOF)/taps_lost/mutant
	$(call taps_proof,100,chain) > $(TAPS_PROOF)/100/chain.txt 2>&1; status=$$?; \
	    grep -E 'summary: Elapsed clock|DONE' $(TAPS_PROOF)/100/chain.txt; exit $$status
	$(call taps_refused,taps_lost,chain)
	$(call taps_refused,100,alone)
	$(call taps_refused,100,chain_short)

CLEAN_DIRS += $(MUTANT_DIR)

# Unit benches
# The forward bench compares every output sample with its own model of the taps, the filter and the
# coefficient register. The estimator bench compares every update of the estimator, and the shadow and
# active banks of the coefficient register after the block, with the reference model.
UNIT_DIR := $(BUILD)/unit

.PHONY: unit-fwd unit-est

unit-fwd: hold-source
	M=2 RTL_DIR=$(HOLD_DIR)/src/rtl BUILD_DIR=$(UNIT_DIR)/fwd sh tests/unit/fwd/run.sh

unit-est:
	M=2 BUILD=$(UNIT_DIR)/est sh tests/unit/est/run.sh

CLEAN_DIRS += $(UNIT_DIR)

# HOLD bench
# The bench of the HOLD rule runs on each level's RTL in the sign-off command, beside the locked
# bench. Its bad case is the frozen RTL, which keeps HOLD in the loop state alone.
HOLD_BENCH_DIR := $(BUILD)/hold_bench
HOLD_LEVELS := base eco metal m3 lp
HOLD_RTL.base := $(HOLD_DIR)/src/rtl
HOLD_RTL.eco := $(ECO_DIR)/src/rtl
HOLD_RTL.metal := $(METAL_DIR)/src/rtl
HOLD_RTL.m3 := $(M3_DIR)/src/rtl
HOLD_RTL.lp := $(LP_DIR)/src/rtl
HOLD_SOURCE.base := hold-source
HOLD_SOURCE.eco := eco-source
HOLD_SOURCE.metal := metal-source
HOLD_SOURCE.m3 := m3-source
HOLD_SOURCE.lp := lp-source
HOLD_DEFINES.m3 := HOLD_DUT=txdpd_m3

.PHONY: hold-bench hold-bench-bad $(addprefix hold-bench-,$(HOLD_LEVELS))

hold-bench: $(addprefix hold-bench-,$(HOLD_LEVELS))

$(addprefix hold-bench-,$(HOLD_LEVELS)): hold-bench-%:
	$(MAKE) $(HOLD_SOURCE.$*)
	bash tests/hold/run.sh $(HOLD_RTL.$*) $(HOLD_BENCH_DIR)/$* $(HOLD_DEFINES.$*)

hold-bench-bad:
	$(call must_fail,bash tests/hold/run.sh rtl $(HOLD_BENCH_DIR)/frozen,$(HOLD_BENCH_DIR)/frozen.txt,^FAIL test=manual.*shadow write with LOOP clear)

CLEAN_DIRS += $(HOLD_BENCH_DIR)
