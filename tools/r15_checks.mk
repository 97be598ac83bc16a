# ==================================================================
# r15_checks.mk : release 1.5 checks in the simulator
# ==================================================================

# Included after flow/r15.mk.

R15_GATE_DIR      := $(R15_DIR)/gate_check
R15_GATE_MONITOR  := scripts/gate_check_tb.sv

# Register groups whose new gates are checked, out of every group that
# the monitor knows
R15_GATE_KNOWN    := ACS_GAINS ACS_FIRST PRED_COPIES TAU
R15_GATE_GROUPS   ?= $(R15_GATE_KNOWN)
R15_GATE_DEFINES   = $(foreach group,$(R15_GATE_KNOWN), \
                       +define+GATE_CHECK_$(group)=$(if $(filter $(group),$(R15_GATE_GROUPS)),1,0))
R15_GATE_TESTS    := workload core_reset
R15_GATE_BAD_EDIT := tests/cases/gate_check_bad/open_state5_gains.sed
R15_GATE_BAD_FILE := rtl/stcd_acs.sv
R15_GATE_BAD_GATE := u_acs.g_state[5].u_gains_gate

.PHONY: r15-check-gates r15-check-gates-bad

define gate_groups_known
test -z "$(filter-out $(R15_GATE_KNOWN),$(R15_GATE_GROUPS))" \
    || { echo "Gate check: unknown groups $(filter-out $(R15_GATE_KNOWN),$(R15_GATE_GROUPS))"; exit 1; }
endef

# $(call gate_check,FOLDER,SOURCE COPY,TESTS): the testbench of the copy
# with the monitor bound in, one run a test at the first clock's period.
# Each run's table goes to the screen and status is set.
define gate_check
test -s $(2)/tb/sim.f || { echo "Gate check: no $(2)/tb/sim.f"; exit 1; }; \
files=$$(awk '!/^\/\// && NF { print "$(2)/" $$1 }' $(2)/tb/sim.f); \
for file in $$files $(R15_GATE_MONITOR); do \
    test -s $$file || { echo "Gate check: no $$file"; exit 1; }; \
done; \
period=$$($(PYTHON_EXE) -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' \
    $(2)/design.json) && test -n "$$period" || { echo "Gate check: no clock period in $(2)/design.json"; exit 1; }; \
rm -rf $(1); \
mkdir -p $(1); \
( $(call build_program,$(1)/program,stcd_tb,$(R15_GATE_DEFINES) $$files $(R15_GATE_MONITOR)) ) \
    || { echo "Gate check: FAIL, the testbench with the monitor did not build"; exit 1; }; \
status=0; \
for test in $(3); do \
    echo "Gate check: +test=$$test"; \
    start=$$(date +%s); \
    $(1)/program/Vstcd_tb +verilator+seed+1 +test=$$test +period_ns=$$period > $(1)/$$test.log 2>&1; \
    run_status=$$?; \
    awk '/^Gate check: [0-9]+ gates/, /^GATE CHECK/' $(1)/$$test.log; \
    grep -E "^BENCH (PASS|FAIL)" $(1)/$$test.log; \
    echo "Gate check: +test=$$test took $$(( $$(date +%s) - start )) s"; \
    [ $$run_status -eq 0 ] && grep -q "^BENCH PASS" $(1)/$$test.log && ! grep -q "^BENCH FAIL" $(1)/$$test.log \
        && grep -q "^GATE CHECK PASS" $(1)/$$test.log && ! grep -q "^GATE CHECK FAIL" $(1)/$$test.log \
        || status=1; \
done
endef

r15-check-gates: $(R15_DESIGN)
	@$(gate_groups_known)
	@echo "Gate check: release $(R15_RELEASE) source, groups $(R15_GATE_GROUPS), tests $(R15_GATE_TESTS)"
	@$(call gate_check,$(R15_GATE_DIR)/good,$(R15_SRC_DIR),$(R15_GATE_TESTS)); \
	    if [ $$status -eq 0 ]; then echo "r15-check-gates: PASS"; \
	    else echo "r15-check-gates: FAIL, see $(R15_GATE_DIR)/good"; fi; exit $$status

# The same check on a copy with one gate held open, which passes only if
# the check fails on that gate alone and for never closing.
R15_GATE_BAD_SRC := $(R15_GATE_DIR)/bad_src

r15-check-gates-bad: $(R15_DESIGN)
	@$(gate_groups_known)
	@echo "Gate check: $(R15_GATE_BAD_EDIT) must fail"
	@rm -rf $(R15_GATE_BAD_SRC)
	@mkdir -p $(R15_GATE_DIR)
	@cp -a $(R15_SRC_DIR) $(R15_GATE_BAD_SRC)
	@sed -f $(R15_GATE_BAD_EDIT) $(R15_SRC_DIR)/$(R15_GATE_BAD_FILE) > $(R15_GATE_BAD_SRC)/$(R15_GATE_BAD_FILE)
	@! cmp -s $(R15_SRC_DIR)/$(R15_GATE_BAD_FILE) $(R15_GATE_BAD_SRC)/$(R15_GATE_BAD_FILE) \
	    || { echo "r15-check-gates-bad: $(R15_GATE_BAD_EDIT) changed nothing"; exit 1; }
	@$(call gate_check,$(R15_GATE_DIR)/bad,$(R15_GATE_BAD_SRC),workload); \
	    log=$(R15_GATE_DIR)/bad/workload.log; \
	    reasons=$$(grep -E "^Gate check: (.* (dropped [0-9]+ changes|never closed on a hold edge)|no edge counted)$$" $$log); \
	    if [ $$status -ne 0 ] && grep -q "^GATE CHECK FAIL" $$log \
	        && [ "$$reasons" = "Gate check: $(R15_GATE_BAD_GATE) never closed on a hold edge" ]; then \
	        echo "r15-check-gates-bad: PASS, the open gate was found"; \
	    else echo "r15-check-gates-bad: FAIL, the open gate was missed or another fault was found"; exit 1; fi

# ------------------------------------------------------------------
# Netlist X check
# ------------------------------------------------------------------

# A copy's testbench, as its tb/sim.f lists it, on a synthesized netlist
# from power-up in four states.  The RTL modules and the clock gate model
# give way to the netlist and the kit's cells.  +test=frames takes about
# twice the time of the shortest test (+test=paced), and after its one
# reset it also drops partial frames, takes frames out of order and
# commits new N, P, step size and pilot bank against marker beats.
NETLIST_XCHECK_DIR      := $(R15_DIR)/netlist_xcheck
NETLIST_XCHECK_TEST     := frames
NETLIST_XCHECK_BENCH    := scripts/netlist_bench.sed
NETLIST_XCHECK_MONITOR  := scripts/netlist_xcheck_tb.sv
NETLIST_XCHECK_BAD_EDIT := tests/cases/netlist_xcheck_bad/tie_tau_gate_enable.sed
NETLIST_XCHECK_BAD      := $(NETLIST_XCHECK_DIR)/stcd_tau_tied.v

.PHONY: r15-netlist-xcheck r15-netlist-xcheck-bad eco1-netlist-xcheck

# $(call netlist_xcheck,FOLDER,NETLIST,SOURCE COPY): the run and its
# lines on the screen.  Status is 0 only with exit 0, BENCH PASS, every
# output known and every high-SNR frame decoded as sent.
define netlist_xcheck
test -s $(3)/tb/sim.f || { echo "Netlist X check: no $(3)/tb/sim.f"; exit 1; }; \
rm -rf $(1); \
mkdir -p $(1); \
bench=""; \
for file in $$(awk '!/^\/\// && NF { print $$1 }' $(3)/tb/sim.f); do \
    test -s $(3)/$$file || { echo "Netlist X check: no $(3)/$$file"; exit 1; }; \
    case $$file in \
        tb/models/*) continue ;; \
        tb/stcd_tb.sv) bench="$$bench $(1)/stcd_tb.sv"; continue ;; \
        rtl/*) ! grep -qE '^\s*module\b' $(3)/$$file || continue ;; \
    esac; \
    bench="$$bench $(3)/$$file"; \
done; \
sed -f $(NETLIST_XCHECK_BENCH) $(3)/tb/stcd_tb.sv > $(1)/stcd_tb.sv; \
test "$$(diff $(3)/tb/stcd_tb.sv $(1)/stcd_tb.sv | grep -c '^>')" = 3 \
    || { echo "Netlist X check: $(NETLIST_XCHECK_BENCH) must change the three edge checks"; exit 1; }; \
$(call netlist_cells,$(2),$(1)); \
start=$$(date +%s); \
$(call netlist_sim,$(2),$(1),stcd_tb,$$bench $(NETLIST_XCHECK_MONITOR) +test=$(NETLIST_XCHECK_TEST)); \
$(call verdict,$(1)/sim.log,Netlist X check,NETLIST XCHECK); \
grep -E "ns  ([0-9]+ of [0-9]+ high-SNR|test $(NETLIST_XCHECK_TEST):)|^BENCH (PASS|FAIL)" $(1)/sim.log; \
grep -q "^BENCH PASS" $(1)/sim.log && ! grep -q "^BENCH FAIL" $(1)/sim.log || status=1; \
decoded=$$(sed -nE 's/.*ns  ([0-9]+) of ([0-9]+) high-SNR frames decoded as sent$$/\1 \2/p' $(1)/sim.log); \
set -- $$decoded; \
[ $$# -eq 2 ] && [ $$2 -gt 0 ] && [ $$1 -eq $$2 ] || status=1; \
echo "Netlist X check: +test=$(NETLIST_XCHECK_TEST) took $$(( $$(date +%s) - start )) s"
endef

r15-netlist-xcheck: r15-synth
	@echo "Netlist X check: $(R15_NETLIST) with the testbench of $(R15_SRC_DIR)"
	@$(call netlist_xcheck,$(NETLIST_XCHECK_DIR)/good,$(R15_NETLIST),$(R15_SRC_DIR)); \
	    if [ $$status -eq 0 ]; then echo "r15-netlist-xcheck: PASS"; \
	    else echo "r15-netlist-xcheck: FAIL, see $(NETLIST_XCHECK_DIR)/good/sim.log"; fi; exit $$status

# The same check on a copy of the netlist with the tau gate tied closed,
# which passes only if the check fails on unknown bit words and on
# nothing that does not follow from them.
r15-netlist-xcheck-bad: r15-synth
	@echo "Netlist X check: $(NETLIST_XCHECK_BAD_EDIT) must fail"
	@mkdir -p $(NETLIST_XCHECK_DIR)
	@sed -f $(NETLIST_XCHECK_BAD_EDIT) $(R15_NETLIST) > $(NETLIST_XCHECK_BAD)
	@test "$$(diff $(R15_NETLIST) $(NETLIST_XCHECK_BAD) | grep -c '^>')" = 1 \
	    || { echo "r15-netlist-xcheck-bad: $(NETLIST_XCHECK_BAD_EDIT) must change exactly one line"; exit 1; }
	@$(call netlist_xcheck,$(NETLIST_XCHECK_DIR)/bad,$(NETLIST_XCHECK_BAD),$(R15_SRC_DIR)); \
	    log=$(NETLIST_XCHECK_DIR)/bad/sim.log; \
	    others=$$(sed -nE 's/.* errors beginning "(.*)"$$/\1/p' $$log \
	              | grep -vE '^(bit word [0-9a-fxz]+ of|channel [0-3]: [0-9]+ of [0-9]+ |watchdog: )'); \
	    if [ $$status -ne 0 ] && grep -q "^NETLIST XCHECK FAIL" $$log && grep -q "^BENCH FAIL" $$log \
	        && grep -q "^Netlist X check: bit_data unknown at" $$log && [ -z "$$others" ]; then \
	        echo "r15-netlist-xcheck-bad: PASS, the unknown bit words were found"; \
	    else echo "r15-netlist-xcheck-bad: FAIL, the fault was missed or another fault was found"; \
	        [ -z "$$others" ] || echo "$$others"; exit 1; fi

# Release 1.1's netlist, without release 1.5's gates, with the
# testbench of its own copy
eco1-netlist-xcheck: eco1-synth
	@echo "Netlist X check: $(ECO1_NETLIST) with the testbench of $(ECO1_SRC_DIR)"
	@$(call netlist_xcheck,$(ECO1_DIR)/netlist_xcheck,$(ECO1_NETLIST),$(ECO1_SRC_DIR)); \
	    if [ $$status -eq 0 ]; then echo "eco1-netlist-xcheck: PASS"; \
	    else echo "eco1-netlist-xcheck: FAIL, see $(ECO1_DIR)/netlist_xcheck/sim.log"; fi; exit $$status
