# Formal proofs of the macro clock gates
# The gate proof runs the level's wrapper on the cell's model with the clock free at every step. The
# macro proof takes one edge with ce_in low on each macro model and compares rd_out and the word at
# any address before and after it.

LP_PROOFS := $(LP_DIR)/proofs
lp_gate_proof = GATE_RTL=$(1) sby -f -d $(LP_PROOFS)/$(2) tests/proofs/gate.sby
lp_macro_proof = MACRO_RTL=$(1) sby -f -d $(LP_PROOFS)/$(2) tests/proofs/macro.sby $(3)

# A proof passes only on its own PASS line, so an undecided or broken run fails: $(1) command, $(2) log
define proof_passed
	$(1) > $(2) 2>&1; status=$$?; grep -E 'summary: (engine|successful)|DONE' $(2); \
	    [ $$status -eq 0 ] && grep -q ' DONE (PASS, rc=0)$$' $(2)
endef

.PHONY: lp-proofs lp-proofs-bad

lp-proofs: $(LP_DIR)/src/patched
	@mkdir -p $(LP_PROOFS)
	$(call proof_passed,$(call lp_gate_proof,$(LP_DIR)/src/rtl,gate),$(LP_PROOFS)/gate.txt)
	$(call proof_passed,$(call lp_macro_proof,$(LP_DIR)/src/rtl/macros,macro_cov,cov),$(LP_PROOFS)/macro_cov.txt)
	$(call proof_passed,$(call lp_macro_proof,$(LP_DIR)/src/rtl/macros,macro_cap,cap),$(LP_PROOFS)/macro_cap.txt)

# Only a failure found from reset counts, not one of the induction alone.
lp-proofs-bad: $(LP_DIR)/src/patched
	for mode in gate read write; do \
	    sh tests/cases/macro_proof_bad/make_case.sh $$mode $(LP_DIR)/src/rtl $(LP_PROOFS)/bad_$$mode || exit 1; done
	$(call must_fail,$(call lp_gate_proof,$(LP_PROOFS)/bad_gate,bad_gate/run),$(LP_PROOFS)/bad_gate/check.txt,failed assertion gate_check.edge_passed at .* step [0-9])
	$(call must_fail,$(call lp_macro_proof,$(LP_PROOFS)/bad_read,bad_read/run,cov),$(LP_PROOFS)/bad_read/check.txt,failed assertion fakeram7_64x28.*u_hold_check.read_held at .* step [0-9])
	$(call must_fail,$(call lp_macro_proof,$(LP_PROOFS)/bad_write,bad_write/run,cap),$(LP_PROOFS)/bad_write/check.txt,failed assertion fakeram7_256x32.*u_hold_check.word_held at .* step [0-9])
	@grep -h 'failed assertion .* step' $(LP_PROOFS)/bad_*/check.txt
