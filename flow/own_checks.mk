# ==================================================================
# own_checks.mk : the project's own checks on the final layout
# ==================================================================

# Included after backend.mk.  Each check is a Tcl script of OpenROAD
# commands that reads the final database with its parasitics.

CHECKS_DIR ?= $(BUILD)/checks

FINAL_LEFS := $(call settings_value,TECH_LEF) $(call settings_value,SC_LEFS) $(call settings_value,MACRO_LEFS)
SLOW_LIBS  := $(call settings_value,SLOW_LIB_FILES)

FINAL_ENV := LEF_FILES="$(FINAL_LEFS)" LIB_FILES="$(SLOW_LIBS)" \
             DESIGN=$(FINAL_DIR)/$(DESIGN_NAME).def SPEF=$(FINAL_DIR)/$(DESIGN_NAME).spef \
             TOP=$(DESIGN_NAME) SDC=$(SDC_FUNC)

# The path metric registers of every ACS state, with the state index
# as the first group
STATE_REGISTERS := u_state_array\.u_acs\.g_state\[([0-9]+)\]\.
LOOP_FROM       := u_state_array\.u_acs\.g_state\[[0-9]+\]\.(path_metric_q|first_q)

.PHONY: check-loops check-vt check-clocks own-checks

check-loops: $(FINAL_DB)
	@mkdir -p $(CHECKS_DIR)
	@$(call run_check,scripts/loop_slack.tcl,$(CHECKS_DIR)/loop_slack.log,$(FINAL_ENV) \
	    STATE_REGISTERS='$(STATE_REGISTERS)' LOOP_FROM='$(LOOP_FROM)')

check-vt: $(FINAL_DB)
	@mkdir -p $(CHECKS_DIR)
	@$(call run_check,scripts/vt_mix.tcl,$(CHECKS_DIR)/vt_mix.log,$(FINAL_ENV))

check-clocks: $(FINAL_DB)
	@mkdir -p $(CHECKS_DIR)
	@$(call run_check,scripts/clock_report.tcl,$(CHECKS_DIR)/clock_report.log,$(FINAL_ENV))

# The scan flush runs on the final netlist with the chains of placement,
# and the reset check on the RTL from power-up.
own-checks: check-floorplan check-loops check-vt check-clocks
	@$(MAKE) --no-print-directory scan-flush NETLIST=$(FINAL_DIR)/$(DESIGN_NAME).v \
	    SCAN_CHAIN_FILE=$(PLACE_DIR)/scan_chains.txt
	@$(MAKE) --no-print-directory reset-xcheck
