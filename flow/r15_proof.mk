# ==================================================================
# r15_proof.mk : release 1.5 gate proof in SymbiYosys
# ==================================================================

# Included after flow/r15.mk.  The proof shows on release 1.5's RTL that
# each new clock gate closes only where release 1.1 would load its
# registers with the value they already hold.  A second proof shows that
# a core reset from the synchronizer lasts two edges or more, which the
# first one assumes.

SBY             ?= sby
R15_PROOF_DIR   := $(R15_DIR)/gate_proof
R15_PROOF_SBY   := scripts/formal/gate_proof.sby
R15_PROOF_PROPS := scripts/formal/gate_proof_props.sv
RESET_PROOF_SBY   := scripts/formal/reset_sync.sby
RESET_PROOF_PROPS := scripts/formal/reset_sync_props.sv

# The simulator's model of the gate cell, latch and AND
R15_PROOF_MODEL := tb/models/icg_model.v

# Known faults: the reload flop of the B1 copies misses a delay move, and
# the synchronizer releases with one flop.
R15_PROOF_BAD_DIR    := tests/cases/gate_proof_bad
R15_PROOF_BAD_EDIT   := $(R15_PROOF_BAD_DIR)/reload_without_tau_moves.sed
R15_PROOF_BAD_FILE   := stcd_branch_metrics.sv
RESET_PROOF_BAD_EDIT := $(R15_PROOF_BAD_DIR)/one_release_flop.sed
RESET_PROOF_BAD_FILE := stcd_reset_sync.sv

# Every task of the job but its cover
R15_PROOF_TASKS = $(shell $(SBY) --dumptasks $(R15_PROOF_SBY) | grep -vx cover)

.PHONY: r15-gate-proof r15-gate-proof-bad

# $(call sby_run,FOLDER,TEMPLATE,RTL FOLDER,PROPERTIES,TASKS): the job
# file from its template, the run, its summary lines and its time.  The
# status is sby's own, 0 only when every task passed.
define sby_run
rm -rf $(1); \
mkdir -p $(1); \
sed -e 's|@RTL@|$(abspath $(3))|' -e 's|@PROPS@|$(abspath $(4))|' \
    -e 's|@MODEL@|$(abspath $(R15_PROOF_MODEL))|' -e 's|@STATES@|$(STATES)|' \
    $(2) > $(1)/$(notdir $(2)); \
start=$$(date +%s); \
( cd $(1) && TMPDIR=/tmp $(SBY) -f -j 4 $(notdir $(2)) $(5) > sby.log 2>&1 ); \
status=$$?; \
grep -E "summary: (counterexample|  failed)|DONE" $(1)/sby.log | sed -E 's/^SBY +[0-9:]+ //'; \
echo "$(notdir $(2)): $$(( $$(date +%s) - start )) s"
endef

r15-gate-proof: $(R15_DESIGN)
	@echo "Gate proof: $(R15_SRC_DIR)/rtl, STATES=$(STATES)"
	@$(call sby_run,$(R15_PROOF_DIR)/good,$(R15_PROOF_SBY),$(R15_SRC_DIR)/rtl,$(R15_PROOF_PROPS)); \
	    proof=$$status; \
	    $(call sby_run,$(R15_PROOF_DIR)/reset,$(RESET_PROOF_SBY),$(R15_SRC_DIR)/rtl,$(RESET_PROOF_PROPS)); \
	    if [ $$proof -eq 0 ] && [ $$status -eq 0 ]; then echo "r15-gate-proof: PASS"; \
	    else echo "r15-gate-proof: FAIL, see $(R15_PROOF_DIR)"; exit 1; fi

# Both proofs on copies with a known fault.  This passes only if each ends
# FAIL with a counterexample from the base case on the faulty unit's own
# properties.  The gate proof runs one task of the branch metrics' copies:
# with every task, the run stalled once four tasks had failed, and the
# remaining tasks never reached their solver.
R15_PROOF_BAD_TASK := preds_0_1

r15-gate-proof-bad: $(R15_DESIGN)
	@echo "Gate proof: $(R15_PROOF_BAD_EDIT) and $(RESET_PROOF_BAD_EDIT) must fail"
	@rm -rf $(R15_PROOF_DIR)/bad_rtl
	@mkdir -p $(R15_PROOF_DIR)
	@cp -a $(R15_SRC_DIR)/rtl $(R15_PROOF_DIR)/bad_rtl
	@for pair in $(R15_PROOF_BAD_EDIT):$(R15_PROOF_BAD_FILE) $(RESET_PROOF_BAD_EDIT):$(RESET_PROOF_BAD_FILE); do \
	    edit=$${pair%%:*}; file=$${pair##*:}; \
	    sed -f $$edit $(R15_SRC_DIR)/rtl/$$file > $(R15_PROOF_DIR)/bad_rtl/$$file; \
	    ! cmp -s $(R15_SRC_DIR)/rtl/$$file $(R15_PROOF_DIR)/bad_rtl/$$file \
	        || { echo "r15-gate-proof-bad: $$edit changed nothing"; exit 1; }; \
	done
	@$(call sby_run,$(R15_PROOF_DIR)/bad,$(R15_PROOF_SBY),$(R15_PROOF_DIR)/bad_rtl,$(R15_PROOF_PROPS),$(R15_PROOF_BAD_TASK)); \
	    log=$(R15_PROOF_DIR)/bad/sby.log; \
	    [ $$status -ne 0 ] && grep -q "DONE (FAIL" $$log \
	        && grep -q "summary: counterexample trace" $$log \
	        && grep -qE "summary:   failed assertion .*g_pred\[[0-9]+\]\.pred_" $$log \
	        && ! grep -E "summary:   failed assertion" $$log | grep -vq "g_pred.[0-9]*.\.pred_" \
	        || { echo "r15-gate-proof-bad: FAIL, the fault of $(R15_PROOF_BAD_EDIT) was missed"; exit 1; }
	@$(call sby_run,$(R15_PROOF_DIR)/bad_reset,$(RESET_PROOF_SBY),$(R15_PROOF_DIR)/bad_rtl,$(RESET_PROOF_PROPS)); \
	    log=$(R15_PROOF_DIR)/bad_reset/sby.log; \
	    [ $$status -ne 0 ] && grep -q "DONE (FAIL" $$log \
	        && grep -q "summary:   failed assertion .*reset_two_edges" $$log \
	        || { echo "r15-gate-proof-bad: FAIL, the fault of $(RESET_PROOF_BAD_EDIT) was missed"; exit 1; }
	@echo "r15-gate-proof-bad: PASS, both faults were found"
