# ==================================================================
# checks.mk : scan flush and reset X check in the simulator
# ==================================================================

SIM         := poppy
SIM_THREADS ?= 4

# The kit's cell models are read where they lie.
CELL_MODEL_DIR   ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS       = $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v)
RAM_MODELS       := $(foreach macro,$(call design_field,macros),tb/models/$(macro).v)
CLOCK_GATE_MODEL := tb/models/icg_model.v

.PHONY: scan-flush scan-flush-bad reset-xcheck reset-xcheck-bad

# ------------------------------------------------------------------
# Netlist runs
# ------------------------------------------------------------------

# $(call netlist_cells,NETLIST,FOLDER,WORDS): wrappers of the netlist's
# cells in FOLDER/cells.v, and with CHAINS= in WORDS the chain table.
define netlist_cells
for file in $(1) $(RAM_MODELS); do \
    test -s $$file || { echo "no $$file"; exit 1; }; \
done; \
test -n "$(CELL_MODELS)" || { echo "no cell models in $(CELL_MODEL_DIR)"; exit 1; }; \
mkdir -p $(2); \
tclsh scripts/scan_flush.tcl NETLIST=$(1) OUT=$(2) $(3) $(CELL_MODELS) || exit 1
endef

# $(call netlist_sim,NETLIST,FOLDER,TOP,WORDS)
define netlist_sim
$(SIM) sim --top $(3) --timescale 1ns/1ps -nospecify \
    --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
    $(addprefix -v ,$(CELL_MODELS) $(RAM_MODELS) $(2)/cells.v) $(4) $(1) \
    > $(2)/sim.log 2>&1
endef

# $(call verdict,LOG,PREFIX,CLOSING): shows the run's own lines and sets
# status.  Only exit 0 with the closing PASS line passes.
define verdict
status=$$?; \
grep -E "^(ERROR|$(2)|$(3))" $(1); \
[ $$status -eq 0 ] && grep -q "^$(3) PASS" $(1) || status=1
endef

# ------------------------------------------------------------------
# Scan flush
# ------------------------------------------------------------------

# NETLIST may be any later netlist of the same placement.  Its chains
# are those of the placement unless a chain file lies beside it.
NETLIST         ?= $(PLACE_DIR)/$(DESIGN_NAME).v
SCAN_CHAIN_FILE ?= $(firstword $(wildcard $(dir $(NETLIST))scan_chains.txt) $(PLACE_DIR)/scan_chains.txt)
SCAN_FLUSH_DIR  ?= $(BUILD)/scan_flush
SCAN_BAD_EDIT   := tests/cases/scan_flush_bad/swap_scan_inputs.tcl

# $(call run_scan_flush,NAME,NETLIST)
define run_scan_flush
test -s $(SCAN_CHAIN_FILE) || { echo "Scan flush: no $(SCAN_CHAIN_FILE)"; exit 1; }; \
$(call netlist_cells,$(2),$(SCAN_FLUSH_DIR)/$(1),CHAINS=$(SCAN_CHAIN_FILE)); \
$(call netlist_sim,$(2),$(SCAN_FLUSH_DIR)/$(1),scan_flush_tb,+incdir+$(SCAN_FLUSH_DIR)/$(1) scripts/scan_flush_tb.sv); \
$(call verdict,$(SCAN_FLUSH_DIR)/$(1)/sim.log,Scan flush,SCAN FLUSH)
endef

scan-flush:
	@echo "Scan flush: $(NETLIST) with $(SCAN_CHAIN_FILE)"
	@$(call run_scan_flush,good,$(NETLIST)); \
	    [ $$status -eq 0 ] || echo "Scan flush: fail, see $(SCAN_FLUSH_DIR)/good/sim.log"; \
	    exit $$status

# The same shift on a netlist copy with one chain broken, which passes
# only if the flush fails.
scan-flush-bad:
	@echo "Scan flush: $(SCAN_BAD_EDIT) must fail"
	@test -s $(NETLIST) || { echo "Scan flush: no $(NETLIST)"; exit 1; }
	@tclsh $(SCAN_BAD_EDIT) $(NETLIST) $(SCAN_CHAIN_FILE) $(SCAN_FLUSH_DIR)/bad/net_bad.v
	@$(call run_scan_flush,bad,$(SCAN_FLUSH_DIR)/bad/net_bad.v); \
	    if [ $$status -ne 0 ] && grep -q "^SCAN FLUSH FAIL" $(SCAN_FLUSH_DIR)/bad/sim.log; then \
	        echo "Scan flush: the broken chain was found"; \
	    else echo "Scan flush: the broken chain was missed"; exit 1; fi

# ------------------------------------------------------------------
# Reset X check
# ------------------------------------------------------------------

# RESET_NETLIST, if given, runs in place of the RTL, where an unknown
# condition of an if statement is not taken as false.
RESET_NETLIST    ?=
RESET_XCHECK_DIR ?= $(BUILD)/reset_xcheck
RESET_BAD_EDIT   := tests/cases/reset_xcheck_bad/no_bit_valid_reset.sed
RESET_BAD_FILE   := rtl/stcd_output_fifo.sv

# $(call run_reset_xcheck,NAME,RTL FILES)
define run_reset_xcheck
for file in $(2) $(RAM_MODELS) $(CLOCK_GATE_MODEL); do \
    test -s $$file || { echo "Reset X check: no $$file"; exit 1; }; \
done; \
mkdir -p $(RESET_XCHECK_DIR)/$(1); \
$(SIM) sim --top reset_xcheck_tb -G STATES=$(STATES) \
    --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
    $(addprefix -I ,$(RTL_INC)) $(addprefix -D ,$(RTL_DEFINES)) \
    $(CLOCK_GATE_MODEL) $(RAM_MODELS) $(2) scripts/reset_xcheck_tb.sv \
    > $(RESET_XCHECK_DIR)/$(1)/sim.log 2>&1; \
$(call verdict,$(RESET_XCHECK_DIR)/$(1)/sim.log,Reset X check,RESET XCHECK)
endef

define run_reset_xcheck_netlist
$(call netlist_cells,$(RESET_NETLIST),$(RESET_XCHECK_DIR)/netlist); \
$(call netlist_sim,$(RESET_NETLIST),$(RESET_XCHECK_DIR)/netlist,reset_xcheck_tb,-D GATE_NETLIST scripts/reset_xcheck_tb.sv); \
$(call verdict,$(RESET_XCHECK_DIR)/netlist/sim.log,Reset X check,RESET XCHECK)
endef

ifeq ($(strip $(RESET_NETLIST)),)
reset-xcheck:
	@echo "Reset X check: RTL from power-up, STATES=$(STATES)"
	@$(call run_reset_xcheck,good,$(RTL_FILES)); \
	    [ $$status -eq 0 ] || echo "Reset X check: fail, see $(RESET_XCHECK_DIR)/good/sim.log"; \
	    exit $$status
else
reset-xcheck:
	@echo "Reset X check: $(RESET_NETLIST) from power-up"
	@$(run_reset_xcheck_netlist); \
	    [ $$status -eq 0 ] || echo "Reset X check: fail, see $(RESET_XCHECK_DIR)/netlist/sim.log"; \
	    exit $$status
endif

# The same run with one reset taken out, which passes only if the check
# fails.
RESET_BAD_COPY := $(RESET_XCHECK_DIR)/bad/$(notdir $(RESET_BAD_FILE))

reset-xcheck-bad:
	@echo "Reset X check: $(RESET_BAD_EDIT) must fail"
	@mkdir -p $(dir $(RESET_BAD_COPY))
	@sed -f $(RESET_BAD_EDIT) $(RESET_BAD_FILE) > $(RESET_BAD_COPY)
	@! cmp -s $(RESET_BAD_FILE) $(RESET_BAD_COPY) \
	    || { echo "$(RESET_BAD_EDIT) changed nothing"; exit 1; }
	@$(call run_reset_xcheck,bad,$(patsubst $(RESET_BAD_FILE),$(RESET_BAD_COPY),$(RTL_FILES))); \
	    if [ $$status -ne 0 ] && grep -q "^RESET XCHECK FAIL" $(RESET_XCHECK_DIR)/bad/sim.log; then \
	        echo "Reset X check: the missing reset was found"; \
	    else echo "Reset X check: the missing reset was missed"; exit 1; fi
