# ==================================================================
# r16_checks.mk : release 1.6 checks in the simulator and eqcheck
# ==================================================================

# Included after flow/r16.mk and tools/r15_checks.mk.  Release 1.5's
# gate check, netlist X check and equivalence, each on release 1.6's
# copy, netlist or placed netlist.

R16_GATE_DIR := $(R16_DIR)/gate_check

.PHONY: r16-check-gates r16-check-gates-bad r16-netlist-xcheck r16-netlist-xcheck-bad \
        r16-equivalence r16-equivalence-bad

r16-check-gates: $(R16_DESIGN)
	@$(gate_groups_known)
	@echo "Gate check: release $(R16_RELEASE) source, groups $(R15_GATE_GROUPS), tests $(R15_GATE_TESTS)"
	@$(call gate_check,$(R16_GATE_DIR)/good,$(R16_SRC_DIR),$(R15_GATE_TESTS)); \
	    if [ $$status -eq 0 ]; then echo "r16-check-gates: PASS"; \
	    else echo "r16-check-gates: FAIL, see $(R16_GATE_DIR)/good"; fi; exit $$status

# Release 1.5's held-open gate on a copy of release 1.6's source
R16_GATE_BAD_SRC := $(R16_GATE_DIR)/bad_src

r16-check-gates-bad: $(R16_DESIGN)
	@$(gate_groups_known)
	@echo "Gate check: $(R15_GATE_BAD_EDIT) must fail"
	@rm -rf $(R16_GATE_BAD_SRC)
	@mkdir -p $(R16_GATE_DIR)
	@cp -a $(R16_SRC_DIR) $(R16_GATE_BAD_SRC)
	@sed -f $(R15_GATE_BAD_EDIT) $(R16_SRC_DIR)/$(R15_GATE_BAD_FILE) > $(R16_GATE_BAD_SRC)/$(R15_GATE_BAD_FILE)
	@! cmp -s $(R16_SRC_DIR)/$(R15_GATE_BAD_FILE) $(R16_GATE_BAD_SRC)/$(R15_GATE_BAD_FILE) \
	    || { echo "r16-check-gates-bad: $(R15_GATE_BAD_EDIT) changed nothing"; exit 1; }
	@$(call gate_check,$(R16_GATE_DIR)/bad,$(R16_GATE_BAD_SRC),workload); \
	    log=$(R16_GATE_DIR)/bad/workload.log; \
	    reasons=$$(grep -E "^Gate check: (.* (dropped [0-9]+ changes|never closed on a hold edge)|no edge counted)$$" $$log); \
	    if [ $$status -ne 0 ] && grep -q "^GATE CHECK FAIL" $$log \
	        && [ "$$reasons" = "Gate check: $(R15_GATE_BAD_GATE) never closed on a hold edge" ]; then \
	        echo "r16-check-gates-bad: PASS, the open gate was found"; \
	    else echo "r16-check-gates-bad: FAIL, the open gate was missed or another fault was found"; exit 1; fi

# ------------------------------------------------------------------
# Netlist X check
# ------------------------------------------------------------------

R16_XCHECK_DIR := $(R16_DIR)/netlist_xcheck
R16_XCHECK_BAD := $(R16_XCHECK_DIR)/stcd_tau_tied.v

r16-netlist-xcheck: r16-synth
	@echo "Netlist X check: $(R16_NETLIST) with the testbench of $(R16_SRC_DIR)"
	@$(call netlist_xcheck,$(R16_XCHECK_DIR)/good,$(R16_NETLIST),$(R16_SRC_DIR)); \
	    if [ $$status -eq 0 ]; then echo "r16-netlist-xcheck: PASS"; \
	    else echo "r16-netlist-xcheck: FAIL, see $(R16_XCHECK_DIR)/good/sim.log"; fi; exit $$status

# Release 1.5's tied tau gate on a copy of release 1.6's netlist
r16-netlist-xcheck-bad: r16-synth
	@echo "Netlist X check: $(NETLIST_XCHECK_BAD_EDIT) must fail"
	@mkdir -p $(R16_XCHECK_DIR)
	@sed -f $(NETLIST_XCHECK_BAD_EDIT) $(R16_NETLIST) > $(R16_XCHECK_BAD)
	@test "$$(diff $(R16_NETLIST) $(R16_XCHECK_BAD) | grep -c '^>')" = 1 \
	    || { echo "r16-netlist-xcheck-bad: $(NETLIST_XCHECK_BAD_EDIT) must change exactly one line"; exit 1; }
	@$(call netlist_xcheck,$(R16_XCHECK_DIR)/bad,$(R16_XCHECK_BAD),$(R16_SRC_DIR)); \
	    log=$(R16_XCHECK_DIR)/bad/sim.log; \
	    others=$$(sed -nE 's/.* errors beginning "(.*)"$$/\1/p' $$log \
	              | grep -vE '^(bit word [0-9a-fxz]+ of|channel [0-3]: [0-9]+ of [0-9]+ |watchdog: )'); \
	    if [ $$status -ne 0 ] && grep -q "^NETLIST XCHECK FAIL" $$log && grep -q "^BENCH FAIL" $$log \
	        && grep -q "^Netlist X check: bit_data unknown at" $$log && [ -z "$$others" ]; then \
	        echo "r16-netlist-xcheck-bad: PASS, the unknown bit words were found"; \
	    else echo "r16-netlist-xcheck-bad: FAIL, the fault was missed or another fault was found"; \
	        [ -z "$$others" ] || echo "$$others"; exit 1; fi

# ------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------

# Release 1.6's placed netlist against its RTL, and with release 1.5's
# known fault (smp_ready inverted), which must fail
# A release whose layout takes a functional ECO after routing names its
# final netlist in R16_EQUIV_NETLIST (flow/r19.mk).
R16_EQUIV_NETLIST ?=
R16_EQUIV = $(MAKE) --no-print-directory -o $(R16_DIR)/place/$(DESIGN_NAME).odb BUILD=$(R16_DIR) \
            DESIGN_JSON=$(R16_DESIGN) SYNTH_DIR=$(R16_SYNTH_DIR) SDC_FUNC=$(G950_SDC) \
            EQUIV_DIR=$(R16_DIR)/equiv $(if $(R16_EQUIV_NETLIST),EQUIV_NETLIST=$(R16_EQUIV_NETLIST))

r16-equivalence: r16-place $(if $(R16_EQUIV_NETLIST),r16-finish)
	@$(R16_EQUIV) equivalence

r16-equivalence-bad: r16-place $(if $(R16_EQUIV_NETLIST),r16-finish)
	@$(R16_EQUIV) equivalence-bad
