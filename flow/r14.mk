# ==================================================================
# r14.mk : release 1.4, power and hold recovery of release 1.2
# ==================================================================

# Included after g950.mk.  Release 1.4 lays out release 1.1's function
# again from release 1.2's placement and spare stage (the same netlist,
# placement, spares, scan chains and RAM places), with a new clock tree,
# repair and routing under release 1.4's settings (flow/r14_settings.tcl,
# read after release 1.2's) and its steps after the tree builder
# (flow/r14_steps.tcl).  Releases 1.0 to 1.3 build as before.

R14_DIR ?= $(BUILD)/r14

# ------------------------------------------------------------------
# Source copy and design description
# ------------------------------------------------------------------

# Release 1.1's patched copy (flow/eco1.mk), with release 1.4's own patch
# on top where one stands, and the release's design description with
# release 1.1's patch applied to it, so that its bench runs are the
# patched ones (one saturated run, and the exact run).  The clock and
# constraints are release 1.2's.
R14_PATCH   ?= eco/stcd_r14.patch
R14_SRC_DIR := $(R14_DIR)/src
R14_DESIGN  := $(R14_SRC_DIR)/design.json

$(R14_DIR)/source.md5: $(ECO1_DESIGN) FORCE
	$(call stamp,$@,$(ECO1_DESIGN) $(ECO1_PATCH) $(wildcard $(R14_PATCH)) scripts/eco_design.py flow/r14.mk \
	    $(shell find $(ECO1_SRC_DIR) -type f 2>/dev/null | sort),)

$(R14_DESIGN): $(R14_DIR)/source.md5
	@rm -rf $(R14_SRC_DIR)
	@mkdir -p $(R14_SRC_DIR)
	@cp -a $(filter-out $(ECO1_DESIGN),$(wildcard $(ECO1_SRC_DIR)/*)) $(R14_SRC_DIR)/
	@if [ -s $(R14_PATCH) ]; then \
	    echo "Release 1.4 source: $(R14_PATCH) on a copy of release 1.1's patched source"; \
	    patch -p1 --forward --fuzz=0 --batch --no-backup-if-mismatch -d $(R14_SRC_DIR) \
	        < $(R14_PATCH) > $(R14_DIR)/patch.log 2>&1 \
	        || { cat $(R14_DIR)/patch.log; echo "Release 1.4 source: $(R14_PATCH) does not apply"; \
	             rm -rf $(R14_SRC_DIR); exit 1; }; \
	    ! find $(R14_SRC_DIR) -name '*.rej' | grep -q . \
	        || { echo "Release 1.4 source: rejected hunks"; rm -rf $(R14_SRC_DIR); exit 1; }; \
	else echo "Release 1.4 source: release 1.1's patched source, no patch of its own"; fi
	@awk '/^diff --git / { keep = ($$3 == "a/$(DESIGN_JSON)") } keep' $(ECO1_PATCH) > $(R14_DIR)/design_json.patch
	@cp $(DESIGN_JSON) $(R14_DIR)/design_patched.json
	@patch --forward --fuzz=0 --batch --no-backup-if-mismatch $(R14_DIR)/design_patched.json \
	    < $(R14_DIR)/design_json.patch > $(R14_DIR)/design_patch.log 2>&1 \
	    || { cat $(R14_DIR)/design_patch.log; echo "Release 1.4 source: $(ECO1_PATCH) does not apply to $(DESIGN_JSON)"; exit 1; }
	@$(PYTHON_EXE) scripts/eco_design.py --design $(R14_DIR)/design_patched.json --copy $(R14_SRC_DIR) --out $@.tmp
	@mv -f $@.tmp $@

.PHONY: r14-source
r14-source: $(R14_DESIGN)

# With no patch of its own, release 1.4's sources are release 1.1's
# patched copy file by file, and its netlist is release 1.1's.
.PHONY: r14-rtl-same r14-rtl-same-bad
r14-rtl-same: $(R14_DESIGN)
	@if [ -s $(R14_PATCH) ]; then echo "r14-rtl-same: $(R14_PATCH) stands, run the equivalence check"; exit 1; fi
	@diff -r -x design.json $(ECO1_SRC_DIR) $(R14_SRC_DIR) > $(R14_DIR)/rtl_same.log 2>&1 \
	    && echo "r14-rtl-same: PASS, $(R14_SRC_DIR) holds release 1.1's patched sources unchanged" \
	    || { head $(R14_DIR)/rtl_same.log; echo "r14-rtl-same: FAIL"; exit 1; }

# The same comparison on a copy with one line of the ACS added, which
# must fail.
r14-rtl-same-bad: $(R14_DESIGN)
	@rm -rf $(R14_DIR)/src_bad
	@cp -a $(R14_SRC_DIR) $(R14_DIR)/src_bad
	@sed -i '$$a // altered copy for the comparison check' $(R14_DIR)/src_bad/rtl/stcd_acs.sv
	@! cmp -s $(R14_SRC_DIR)/rtl/stcd_acs.sv $(R14_DIR)/src_bad/rtl/stcd_acs.sv \
	    || { echo "r14-rtl-same-bad: the edit changed nothing"; exit 1; }
	@if diff -r -x design.json $(ECO1_SRC_DIR) $(R14_DIR)/src_bad > /dev/null 2>&1; then \
	    echo "r14-rtl-same-bad: the altered copy was missed"; exit 1; \
	else echo "r14-rtl-same-bad: the altered copy was found"; fi

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------

# Release 1.2's placement and spare stage (flow/r12.mk) are the start.
# The tree, global and detailed route, ECO and finish run in a make of
# their own under one settings file: the router's, release 1.2's, the
# steps of flow/r14_steps.tcl, release 1.4's settings and the router's
# own settings of release 1.4, in that order.
R14_SETTINGS := $(R14_DIR)/layout_settings.tcl
R14_START_DB := $(R12_DIR)/spares/$(DESIGN_NAME).odb
R14_MAKE = $(MAKE) --no-print-directory BUILD=$(R14_DIR) DESIGN_JSON=$(R14_DESIGN) \
           SYNTH_DIR=$(ECO1_SYNTH_DIR) CTS_START_DB=$(R14_START_DB) LAYOUT_HOOKS=$(R14_SETTINGS)

R14_SETTING_FILES := $(LAYOUT_HOOKS) flow/r12_settings.tcl flow/r14_steps.tcl flow/r14_settings.tcl \
                     $(R14_LAYOUT_HOOKS)

$(R14_SETTINGS): $(R14_SETTING_FILES) FORCE
	@mkdir -p $(dir $@)
	@cat $(R14_SETTING_FILES) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

R14_FINAL_DIR := $(R14_DIR)/final
R14_FINAL_DB  := $(R14_FINAL_DIR)/$(DESIGN_NAME).odb
R14_GDS       := $(R14_FINAL_DIR)/$(DESIGN_NAME).gds
R14_VIEWS_DIR := $(R14_DIR)/views
R14_VIEWS     := $(R14_VIEWS_DIR)/$(DESIGN_NAME).lef $(R14_VIEWS_DIR)/$(DESIGN_NAME)_ss.lib \
                 $(R14_VIEWS_DIR)/$(DESIGN_NAME)_ff.lib

.PHONY: r14-cts r14-groute r14-route r14-finish r14 r14-picture r14-hold-classes

r14-cts: r12-spares $(R14_DESIGN) $(R14_SETTINGS)
	@$(R14_MAKE) cts

r14-groute: r12-spares $(R14_DESIGN) $(R14_SETTINGS)
	@$(R14_MAKE) groute

r14-route: r12-spares $(R14_DESIGN) $(R14_SETTINGS)
	@$(R14_MAKE) route

r14-finish: r12-spares $(R14_DESIGN) $(R14_SETTINGS)
	@$(R14_MAKE) finish

# GDS, views and the netlist and parasitics beside them
r14: r12-spares $(R14_DESIGN) $(R14_SETTINGS)
	@$(R14_MAKE) views

# The hand-off set of release 1.4 (make handoff RELEASE=1.4) takes the
# final layout that make r14 built.
$(R14_FINAL_DB) $(R14_GDS) $(R14_VIEWS):
	@test -s $@ || { echo "Release 1.4: no $@, run make r14"; exit 1; }

# Hold buffers by stage and class (flow/hold_classes.tcl)
r14-hold-classes: r12-spares $(R14_DESIGN) $(R14_SETTINGS)
	@$(R14_MAKE) hold-classes

# Pictures: the routed layout and its floorplan by unit
R14_PICTURE           ?= doc/layout_r14.png
R14_FLOORPLAN_PICTURE ?= doc/floorplan_r14.png

r14-picture: r12-spares $(R14_DESIGN) $(R14_SETTINGS)
	@$(R14_MAKE) picture PICTURE=$(CURDIR)/$(R14_PICTURE) FLOORPLAN_PICTURE=$(CURDIR)/$(R14_FLOORPLAN_PICTURE)

# ------------------------------------------------------------------
# Reports on a layout
# ------------------------------------------------------------------

# Power by group at TT under a signed-off run's activity, for judging
# trials (scripts/power_estimate.tcl); not a sign-off figure.
POWER_ACTIVITY ?= $(SIGNOFF_OUT)/r12/activity/activity.tcl
TYPICAL_LIBS   := $(subst _SS_,_TT_,$(SLOW_LIBS))

# $(call power_estimate,DB,SPEF or empty,OUT)
define power_estimate
env LIB_FILES="$(TYPICAL_LIBS)" \
    DB=$(1) SPEF=$(2) SDC=$(SDC_FUNC) ACTIVITY=$(POWER_ACTIVITY) \
    SET_RC=$(call settings_value,SET_RC_TCL) OUT=$(3) \
    $(PNR) -exit -no_splash -threads $(THREADS) scripts/power_estimate.tcl > $(3).log 2>&1 \
    || { tail -5 $(3).log; exit 1; }
endef

# The paths that called for a final layout's hold buffers, in each mode
# (scripts/hold_paths.tcl)
FAST_LIBS := $(call settings_value,FAST_LIB_FILES)

# $(call hold_paths,DB,OUT PREFIX)
define hold_paths
for mode in func shift; do \
    env LIB_FILES="$(FAST_LIBS)" DB=$(1) SDC=constraints/stcd_$$mode.sdc \
        SET_RC=$(call settings_value,SET_RC_TCL) WIRE_LAYER=$(call settings_value,CTS_WIRE_LAYER) \
        STATE_ARRAY=$(call settings_value,STATE_ARRAY) \
        $(PNR) -exit -no_splash -threads $(THREADS) scripts/hold_paths.tcl > $(2)_$$mode.log 2>&1 \
        || { tail -5 $(2)_$$mode.log; exit 1; }; \
done
endef

R14_REPORT_DIR := $(R14_DIR)/reports

.PHONY: r12-reports r14-reports
r12-reports: r12-finish
	@mkdir -p $(R14_DIR)/r12_reports
	@$(call power_estimate,$(R12_FINAL_DB),$(R12_FINAL_DIR)/$(DESIGN_NAME).spef,$(R14_DIR)/r12_reports/power_estimate.txt)
	@$(call hold_paths,$(R12_FINAL_DB),$(R14_DIR)/r12_reports/hold_paths)
	@cat $(R14_DIR)/r12_reports/power_estimate.txt
	@grep -h -A30 "^hold_paths: [0-9]* hold buffers" $(R14_DIR)/r12_reports/hold_paths_*.log | grep -v "^$$" | head -40

r14-cell-kinds:
	@$(PYTHON_EXE) scripts/cell_kinds.py --lef $(call settings_value,SC_LEFS) $(call settings_value,MACRO_LEFS) \
	    --def 1.2=$(R12_FINAL_DIR)/$(DESIGN_NAME).def 1.4=$(R14_FINAL_DIR)/$(DESIGN_NAME).def

.PHONY: r14-cell-kinds

r14-reports: r14-finish
	@mkdir -p $(R14_REPORT_DIR)
	@$(call power_estimate,$(R14_FINAL_DB),$(R14_FINAL_DIR)/$(DESIGN_NAME).spef,$(R14_REPORT_DIR)/power_estimate.txt)
	@$(call hold_paths,$(R14_FINAL_DB),$(R14_REPORT_DIR)/hold_paths)
	@cat $(R14_REPORT_DIR)/power_estimate.txt

# ------------------------------------------------------------------
# Own checks on release 1.4's layout
# ------------------------------------------------------------------

# Release 1.2's checks, each pointed at release 1.4's databases (the
# floorplan and scan check, the spare record and the scan chains are
# release 1.2's placement's, which release 1.4 starts from), and release
# 1.4's own: the hold-buffer budget, the setup margin at SS and the RAM
# places.
R14_CHECKS_DIR := $(R14_DIR)/checks
R14_FINAL_ENV  := LEF_FILES="$(FINAL_LEFS)" LIB_FILES="$(SLOW_LIBS)" \
                  DESIGN=$(R14_FINAL_DIR)/$(DESIGN_NAME).def SPEF=$(R14_FINAL_DIR)/$(DESIGN_NAME).spef \
                  TOP=$(DESIGN_NAME) SDC=$(SDC_FUNC)
R14_HOLD_BUDGET   := 1000
R14_SETUP_MIN_PS  := 20

.PHONY: r14-check-floorplan r14-check-loops r14-check-vt r14-check-clocks r14-check-spares \
        r14-check-spares-bad r14-scan-flush r14-check-hold-buffers r14-check-hold-buffers-bad \
        r14-check-setup r14-check-setup-bad r14-check-rams r14-check-rams-bad r14-reset-xcheck \
        r14-own-checks

r14-check-floorplan: r12-place $(FLOORPLAN_DB)
	@mkdir -p $(R14_CHECKS_DIR)
	@$(call run_check,scripts/check_floorplan.tcl,$(R14_CHECKS_DIR)/check_floorplan.log,$(R12_CHECK_ENV))

r14-check-loops: r14-finish
	@mkdir -p $(R14_CHECKS_DIR)
	@$(call run_check,scripts/loop_slack.tcl,$(R14_CHECKS_DIR)/loop_slack.log,$(R14_FINAL_ENV) \
	    STATE_REGISTERS='$(STATE_REGISTERS)' LOOP_FROM='$(LOOP_FROM)')

r14-check-vt: r14-finish
	@mkdir -p $(R14_CHECKS_DIR)
	@$(call run_check,scripts/vt_mix.tcl,$(R14_CHECKS_DIR)/vt_mix.log,$(R14_FINAL_ENV))

r14-check-clocks: r14-finish
	@mkdir -p $(R14_CHECKS_DIR)
	@$(call run_check,scripts/clock_report.tcl,$(R14_CHECKS_DIR)/clock_report.log,$(R14_FINAL_ENV))

r14-check-spares: r14-finish
	@mkdir -p $(R14_CHECKS_DIR)
	@$(call spare_check,$(R14_FINAL_DIR)/$(DESIGN_NAME).def,$(R14_CHECKS_DIR)/spare_check.log)

r14-check-spares-bad: r14-finish
	@mkdir -p $(R14_CHECKS_DIR)
	@$(call spare_check_bad,$(R14_FINAL_DIR)/$(DESIGN_NAME).def,$(R14_CHECKS_DIR)/spare_check_bad)

r14-scan-flush: r14-finish
	@$(MAKE) --no-print-directory scan-flush NETLIST=$(R14_FINAL_DIR)/$(DESIGN_NAME).v \
	    SCAN_CHAIN_FILE=$(R12_DIR)/place/scan_chains.txt SCAN_FLUSH_DIR=$(R14_DIR)/scan_flush

r14-reset-xcheck: $(R14_DESIGN)
	@$(MAKE) --no-print-directory reset-xcheck DESIGN_JSON=$(R14_DESIGN) \
	    RESET_XCHECK_DIR=$(R14_DIR)/reset_xcheck

# At most R14_HOLD_BUDGET hold buffers, by class as release 1.2's
# hold-class script counts them (scripts/hold_budget.py), and the check
# seen to fail on release 1.2's report (1,956 buffers)
r14-check-hold-buffers: r14-hold-classes
	@mkdir -p $(R14_CHECKS_DIR)
	@$(PYTHON_EXE) scripts/hold_budget.py --report $(R14_FINAL_DIR)/hold_classes.rpt \
	    --limit $(R14_HOLD_BUDGET) > $(R14_CHECKS_DIR)/hold_budget.log 2>&1; status=$$?; \
	    tail -1 $(R14_CHECKS_DIR)/hold_budget.log; exit $$status

r14-check-hold-buffers-bad:
	@mkdir -p $(R14_CHECKS_DIR)
	@if $(PYTHON_EXE) scripts/hold_budget.py --report tests/cases/hold_budget_bad/r20_hold_classes.rpt \
	        --limit $(R14_HOLD_BUDGET) > $(R14_CHECKS_DIR)/hold_budget_bad.log 2>&1; then \
	    echo "r14-check-hold-buffers-bad: release 1.2's report was passed"; exit 1; \
	else tail -1 $(R14_CHECKS_DIR)/hold_budget_bad.log; \
	    grep -q "FAIL, 1956 hold buffers" $(R14_CHECKS_DIR)/hold_budget_bad.log \
	    && echo "r14-check-hold-buffers-bad: release 1.2's report was found over the budget"; fi

# Setup at SS at least R14_SETUP_MIN_PS in both modes on the flow's
# extraction (scripts/setup_margin.tcl), and the check seen to fail on
# the same layout timed at the 950 MHz grade's period
# $(call setup_margin,SDC,LOG)
define setup_margin
$(call run_check,scripts/setup_margin.tcl,$(2),$(R14_FINAL_ENV) SDC=$(1) SETUP_MIN_PS=$(R14_SETUP_MIN_PS))
endef

r14-check-setup: r14-finish
	@mkdir -p $(R14_CHECKS_DIR)
	@$(call setup_margin,$(SDC_FUNC),$(R14_CHECKS_DIR)/setup_func.log)
	@$(call setup_margin,$(SDC_SHIFT),$(R14_CHECKS_DIR)/setup_shift.log)

r14-check-setup-bad: r14-finish
	@mkdir -p $(R14_CHECKS_DIR)
	@if env $(R14_FINAL_ENV) SDC=$(G950_SDC) SETUP_MIN_PS=$(R14_SETUP_MIN_PS) \
	        $(PNR) -exit -no_splash scripts/setup_margin.tcl > $(R14_CHECKS_DIR)/setup_bad.log 2>&1; then \
	    echo "r14-check-setup-bad: the layout passed at 1.052 ns"; exit 1; \
	else grep "^setup_margin:" $(R14_CHECKS_DIR)/setup_bad.log; \
	    grep -q "^setup_margin: FAIL, worst setup slack" $(R14_CHECKS_DIR)/setup_bad.log \
	    && echo "r14-check-setup-bad: the layout was found short at 1.052 ns"; fi

# The RAMs where release 1.0's final layout has them, and the check seen
# to fail on altered copies (one RAM moved, one flipped)
R14_RAM_BAD_EDITS := $(sort $(wildcard tests/cases/ram_places_bad/*.sed))

r14-check-rams: r14-finish finish
	@mkdir -p $(R14_CHECKS_DIR)
	@$(PYTHON_EXE) scripts/ram_places.py --def $(R14_FINAL_DIR)/$(DESIGN_NAME).def \
	    --reference $(FINAL_DIR)/$(DESIGN_NAME).def > $(R14_CHECKS_DIR)/ram_places.log 2>&1; status=$$?; \
	    tail -1 $(R14_CHECKS_DIR)/ram_places.log; exit $$status

r14-check-rams-bad: r14-finish finish
	@test -n "$(R14_RAM_BAD_EDITS)" || { echo "r14-check-rams-bad: no edits in tests/cases/ram_places_bad"; exit 1; }
	@mkdir -p $(R14_CHECKS_DIR)/ram_places_bad
	@missed=0; \
	for edit in $(R14_RAM_BAD_EDITS); do \
	    bad=$(R14_CHECKS_DIR)/ram_places_bad/$$(basename $$edit .sed).def; \
	    sed -f $$edit $(R14_FINAL_DIR)/$(DESIGN_NAME).def > $$bad; \
	    if cmp -s $$bad $(R14_FINAL_DIR)/$(DESIGN_NAME).def; then echo "r14-check-rams-bad: $$edit changed nothing"; exit 1; fi; \
	    if $(PYTHON_EXE) scripts/ram_places.py --def $$bad --reference $(FINAL_DIR)/$(DESIGN_NAME).def > $$bad.log 2>&1; then \
	        echo "r14-check-rams-bad: $$edit missed"; missed=1; \
	    else echo "r14-check-rams-bad: $$edit found"; fi; \
	done; exit $$missed

r14-own-checks: r14-check-floorplan r14-check-loops r14-check-vt r14-check-clocks r14-check-spares \
                r14-check-spares-bad r14-check-hold-buffers r14-check-hold-buffers-bad \
                r14-check-setup r14-check-setup-bad r14-check-rams r14-check-rams-bad
	@$(MAKE) --no-print-directory r14-scan-flush
	@$(MAKE) --no-print-directory r14-reset-xcheck
	@$(MAKE) --no-print-directory lms-check

# ------------------------------------------------------------------
# Sign-off of release 1.4
# ------------------------------------------------------------------

R14_SIGNOFF_CONFIG := signoff/stcd_r14.toml

.PHONY: r14-test r14-signoff

# The landing test of release 1.4's copy: its design description and
# testbench runs
r14-test: $(R14_DESIGN)
	signoff run $(R14_SIGNOFF_CONFIG) --only design,bench --out $(SIGNOFF_OUT)/r14-test

# Release 1.0's layout, the frozen check's start, release 1.2's placement
# and spares, and release 1.4 from a clean checkout, the sign-off command
# on release 1.4's configuration, then the own checks on its layout,
# whatever the command's verdict
r14-signoff: finish r14
	signoff run $(R14_SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/r14; status=$$?; \
	    $(MAKE) --no-print-directory r14-own-checks || status=1; exit $$status
