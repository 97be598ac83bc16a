# ==================================================================
# r15.mk : release 1.5, clock gates on quiet registers
# ==================================================================

# Included after r14.mk.  Release 1.5 is release 1.1's function with the
# clock gates of eco/stcd_r15.patch, synthesized again and laid out on
# release 1.2's floorplan, spare plan and spare stage, under release
# 1.4's tree, repair and router settings and release 1.5's own
# (flow/r15_settings.tcl).  Releases 1.0 to 1.4 build as before.

R15_DIR     ?= $(BUILD)/r15
R15_RELEASE ?= 1.5

# ------------------------------------------------------------------
# Source copy and design description
# ------------------------------------------------------------------

# Release 1.1's patched copy with release 1.5's patch on top (and
# further patches of a later release in R15_PATCHES, in order), and the
# design description of release 1.4's copy (release 1.1's bench list)
# pointed at it.
R15_PATCH   ?= eco/stcd_r15.patch
R15_PATCHES ?= $(R15_PATCH)
R15_SRC_DIR := $(R15_DIR)/src
R15_DESIGN  := $(R15_SRC_DIR)/design.json

$(R15_DIR)/source.md5: $(ECO1_DESIGN) FORCE
	$(call stamp,$@,$(ECO1_DESIGN) $(ECO1_PATCH) $(R15_PATCHES) scripts/eco_design.py flow/r15.mk \
	    $(shell find $(ECO1_SRC_DIR) -type f 2>/dev/null | sort),)

$(R15_DESIGN): $(R15_DIR)/source.md5
	@for patch in $(R15_PATCHES); do \
	    test -s $$patch || { echo "Release $(R15_RELEASE) source: no $$patch"; exit 1; }; \
	done
	@echo "Release $(R15_RELEASE) source: $(R15_PATCHES) on a copy of release 1.1's patched source"
	@rm -rf $(R15_SRC_DIR)
	@mkdir -p $(R15_SRC_DIR)
	@cp -a $(filter-out $(ECO1_DESIGN),$(wildcard $(ECO1_SRC_DIR)/*)) $(R15_SRC_DIR)/
	@rm -f $(R15_DIR)/patch.log
	@for patch in $(R15_PATCHES); do \
	    patch -p1 --forward --fuzz=0 --batch --no-backup-if-mismatch -d $(R15_SRC_DIR) \
	        < $$patch >> $(R15_DIR)/patch.log 2>&1 \
	        || { cat $(R15_DIR)/patch.log; echo "Release $(R15_RELEASE) source: $$patch does not apply"; \
	             rm -rf $(R15_SRC_DIR); exit 1; }; \
	done
	@! find $(R15_SRC_DIR) -name '*.rej' | grep -q . \
	    || { echo "Release $(R15_RELEASE) source: rejected hunks"; rm -rf $(R15_SRC_DIR); exit 1; }
	@awk '/^diff --git / { keep = ($$3 == "a/$(DESIGN_JSON)") } keep' $(ECO1_PATCH) > $(R15_DIR)/design_json.patch
	@cp $(DESIGN_JSON) $(R15_DIR)/design_patched.json
	@patch --forward --fuzz=0 --batch --no-backup-if-mismatch $(R15_DIR)/design_patched.json \
	    < $(R15_DIR)/design_json.patch > $(R15_DIR)/design_patch.log 2>&1 \
	    || { cat $(R15_DIR)/design_patch.log; echo "Release $(R15_RELEASE) source: $(ECO1_PATCH) does not apply to $(DESIGN_JSON)"; exit 1; }
	@$(PYTHON_EXE) scripts/eco_design.py --design $(R15_DIR)/design_patched.json --copy $(R15_SRC_DIR) --out $@.tmp
	@mv -f $@.tmp $@

.PHONY: r15-source r15-synth
r15-source: $(R15_DESIGN)

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

# The release's synthesis rule, script and constraints on the copy
R15_SYNTH_DIR := $(R15_DIR)/synth
R15_NETLIST   := $(R15_SYNTH_DIR)/$(DESIGN_NAME).v

$(R15_SYNTH_DIR)/done.md5: $(R15_DESIGN) FORCE
	@$(MAKE) --no-print-directory synth DESIGN_JSON=$(R15_DESIGN) SYNTH_DIR=$(R15_SYNTH_DIR)
	$(call stamp,$@,$(R15_NETLIST),)

r15-synth: $(R15_SYNTH_DIR)/done.md5 $(R15_LAYOUT_PREREQ)

# Cells of release 1.5's netlist against release 1.1's, by kind and by
# unit
.PHONY: r15-synth-cells
r15-synth-cells: r15-synth eco1-synth
	@$(PYTHON_EXE) scripts/netlist_cells.py --lib $(SLOW_LIBS) \
	    --netlist 1.1=$(ECO1_NETLIST) $(R15_RELEASE)=$(R15_NETLIST)

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------

# Release 1.2's stages and spare stage in a make of their own, on release
# 1.5's netlist, under one settings file: the router's, release 1.2's,
# release 1.4's steps and settings, the router's own settings of release
# 1.4, and release 1.5's settings, in that order.
# A later release whose layout is an earlier release's with a functional
# ECO on top (flow/r19.mk) names that release's design description and
# synthesis folder (R15_LAYOUT_DESIGN, R15_LAYOUT_SYNTH_DIR), the target
# that makes them (R15_LAYOUT_PREREQ), and the settings of its ECO
# (R15_FUNC_ECO_SETTINGS), whose new netlist is its own synthesis.  A
# release of its own layout leaves them empty.
R15_LAYOUT_DESIGN     ?=
R15_LAYOUT_SYNTH_DIR  ?=
R15_LAYOUT_PREREQ     ?=
R15_FUNC_ECO_SETTINGS ?=
R15_FUNC_ECO_VARS      = $(if $(R15_LAYOUT_SYNTH_DIR),FUNC_ECO_NEW=$(R15_NETLIST) \
                           FUNC_ECO_SETTINGS=$(R15_FUNC_ECO_SETTINGS))

R15_SETTINGS := $(R15_DIR)/layout_settings.tcl
R15_MAKE = $(MAKE) --no-print-directory BUILD=$(R15_DIR) DESIGN_JSON=$(or $(R15_LAYOUT_DESIGN),$(R15_DESIGN)) \
           SYNTH_DIR=$(or $(R15_LAYOUT_SYNTH_DIR),$(R15_SYNTH_DIR)) $(R15_FUNC_ECO_VARS) \
           CTS_START_DB=$(R15_DIR)/spares/$(DESIGN_NAME).odb \
           LAYOUT_HOOKS=$(R15_SETTINGS)

R15_BASE_SETTING_FILES := $(LAYOUT_HOOKS) flow/r12_settings.tcl flow/r14_steps.tcl flow/r14_settings.tcl \
                          $(R14_LAYOUT_HOOKS) flow/r15_settings.tcl

# A later release's own settings (R15_MORE_SETTINGS) and a trial's
# (R15_TRIAL_SETTINGS) are read last; a trial gets a build folder of its
# own (BUILD=...).
R15_MORE_SETTINGS  ?=
R15_TRIAL_SETTINGS ?=
R15_SETTING_FILES  := $(R15_BASE_SETTING_FILES) $(R15_MORE_SETTINGS) $(R15_TRIAL_SETTINGS)

$(R15_SETTINGS): $(R15_SETTING_FILES) FORCE
	@mkdir -p $(dir $@)
	@cat $(R15_SETTING_FILES) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

R15_FINAL_DIR := $(R15_DIR)/final
R15_FINAL_DB  := $(R15_FINAL_DIR)/$(DESIGN_NAME).odb
R15_GDS       := $(R15_FINAL_DIR)/$(DESIGN_NAME).gds
R15_VIEWS_DIR := $(R15_DIR)/views
R15_VIEWS     := $(R15_VIEWS_DIR)/$(DESIGN_NAME).lef $(R15_VIEWS_DIR)/$(DESIGN_NAME)_ss.lib \
                 $(R15_VIEWS_DIR)/$(DESIGN_NAME)_ff.lib

.PHONY: r15-floorplan r15-place r15-spares r15-cts r15-groute r15-route r15-finish r15 r15-picture \
        r15-hold-classes

r15-floorplan: r15-synth $(R15_SETTINGS)
	@$(R15_MAKE) floorplan

r15-place: r15-synth $(R15_SETTINGS)
	@$(R15_MAKE) place

r15-spares: r15-synth $(R15_SETTINGS)
	@$(R15_MAKE) spares

r15-cts: r15-synth $(R15_SETTINGS)
	@$(R15_MAKE) cts

r15-groute: r15-synth $(R15_SETTINGS)
	@$(R15_MAKE) groute

r15-route: r15-synth $(R15_SETTINGS)
	@$(R15_MAKE) route

r15-finish: r15-synth $(R15_SETTINGS)
	@$(R15_MAKE) finish

# GDS, views and the netlist and parasitics beside them
r15: r15-synth $(R15_SETTINGS)
	@$(R15_MAKE) views

# The hand-off set of release 1.5 (make handoff RELEASE=1.5) takes the
# final layout that make r15 built.  Inside the release's own layout
# make these are the stages' own targets.
ifneq ($(abspath $(R15_DIR)),$(abspath $(BUILD)))
$(R15_FINAL_DB) $(R15_GDS) $(R15_VIEWS):
	@test -s $@ || { echo "Release $(R15_RELEASE): no $@, run its layout (make r15 for release 1.5)"; exit 1; }
endif

r15-hold-classes: r15-synth $(R15_SETTINGS)
	@$(R15_MAKE) hold-classes

# Pictures: the routed layout and its floorplan by unit
R15_PICTURE           ?= doc/layout_r15.png
R15_FLOORPLAN_PICTURE ?= doc/floorplan_r15.png

r15-picture: r15-synth $(R15_SETTINGS)
	@$(R15_MAKE) picture PICTURE=$(CURDIR)/$(R15_PICTURE) FLOORPLAN_PICTURE=$(CURDIR)/$(R15_FLOORPLAN_PICTURE)

# ------------------------------------------------------------------
# Reports on the layout
# ------------------------------------------------------------------

R15_REPORT_DIR := $(R15_DIR)/reports

.PHONY: r15-reports r15-cell-kinds r15-enable-paths

r15-reports: r15-finish
	@mkdir -p $(R15_REPORT_DIR)
	@$(call hold_paths,$(R15_FINAL_DB),$(R15_REPORT_DIR)/hold_paths)
	@grep -h -A30 "^hold_paths: [0-9]* hold buffers" $(R15_REPORT_DIR)/hold_paths_*.log | grep -v "^$$" | head -40

r15-cell-kinds:
	@$(PYTHON_EXE) scripts/cell_kinds.py --lef $(call settings_value,SC_LEFS) $(call settings_value,MACRO_LEFS) \
	    --def 1.2=$(R12_FINAL_DIR)/$(DESIGN_NAME).def 1.4=$(R14_FINAL_DIR)/$(DESIGN_NAME).def \
	          $(R15_RELEASE)=$(R15_FINAL_DIR)/$(DESIGN_NAME).def

# The worst paths into the enables of release 1.5's clock gates, each
# against its gate's clock, at SS in the functional mode
R15_GATE_PINS := u_state_array.u_acs.g_state*.u_gains_gate.u_cell/ENA \
                 u_state_array.u_acs.u_first_gate.u_cell/ENA \
                 u_state_array.u_branch_metrics.g_pred*.u_gate.u_cell/ENA \
                 u_state_array.u_tau_gate.u_cell/ENA

r15-enable-paths: r15-finish
	@mkdir -p $(R15_REPORT_DIR)
	@$(call run_check,scripts/enable_paths.tcl,$(R15_REPORT_DIR)/enable_paths.log,$(R15_FINAL_ENV) \
	    GATE_PINS='$(R15_GATE_PINS)')

# ------------------------------------------------------------------
# Own checks on release 1.5's layout
# ------------------------------------------------------------------

# Release 1.4's checks, each pointed at release 1.5's databases, and
# release 1.5's own: the new gates' check in the simulator, the
# testbench on its synthesized netlist in four states, the equivalence
# of its netlist with its RTL, and the proof that each new gate closes
# only where release 1.1 loads the value its registers hold.
R15_CHECKS_DIR := $(R15_DIR)/checks
R15_FINAL_ENV  := LEF_FILES="$(FINAL_LEFS)" LIB_FILES="$(SLOW_LIBS)" \
                  DESIGN=$(R15_FINAL_DIR)/$(DESIGN_NAME).def SPEF=$(R15_FINAL_DIR)/$(DESIGN_NAME).spef \
                  TOP=$(DESIGN_NAME) SDC=$(SDC_FUNC)
R15_CHECK_ENV  := SETTINGS=flow/settings.tcl PIN_ORDER=flow/pin_order.txt \
                  FLOORPLAN_DEF=$(R15_DIR)/floorplan/$(DESIGN_NAME).def \
                  PLACE_DEF=$(R15_DIR)/place/$(DESIGN_NAME).def \
                  FREEZE_DEF=$(FLOORPLAN_DIR)/$(DESIGN_NAME).def
R15_SPARE_ARGS  = --plan $(SPARE_PLAN) --record $(R15_DIR)/spares/spares.txt \
                  --chains $(R15_DIR)/place/scan_chains.txt --lef $(FINAL_LEFS)

.PHONY: r15-check-floorplan r15-check-loops r15-check-vt r15-check-clocks r15-check-spares \
        r15-check-spares-bad r15-scan-flush r15-reset-xcheck r15-lms-check r15-exact-long \
        r15-check-hold-buffers r15-check-setup r15-check-setup-bad r15-check-rams r15-check-rams-bad \
        r15-own-checks

r15-check-floorplan: r15-place $(FLOORPLAN_DB)
	@mkdir -p $(R15_CHECKS_DIR)
	@$(call run_check,scripts/check_floorplan.tcl,$(R15_CHECKS_DIR)/check_floorplan.log,$(R15_CHECK_ENV))

r15-check-loops: r15-finish
	@mkdir -p $(R15_CHECKS_DIR)
	@$(call run_check,scripts/loop_slack.tcl,$(R15_CHECKS_DIR)/loop_slack.log,$(R15_FINAL_ENV) \
	    STATE_REGISTERS='$(STATE_REGISTERS)' LOOP_FROM='$(LOOP_FROM)')

r15-check-vt: r15-finish
	@mkdir -p $(R15_CHECKS_DIR)
	@$(call run_check,scripts/vt_mix.tcl,$(R15_CHECKS_DIR)/vt_mix.log,$(R15_FINAL_ENV))

r15-check-clocks: r15-finish
	@mkdir -p $(R15_CHECKS_DIR)
	@$(call run_check,scripts/clock_report.tcl,$(R15_CHECKS_DIR)/clock_report.log,$(R15_FINAL_ENV))

# The spare check and its altered copies
r15-check-spares: r15-finish
	@mkdir -p $(R15_CHECKS_DIR)
	@$(PYTHON_EXE) scripts/spare_check.py $(R15_SPARE_ARGS) --def $(R15_FINAL_DIR)/$(DESIGN_NAME).def \
	    > $(R15_CHECKS_DIR)/spare_check.log 2>&1; status=$$?; \
	    grep -E "^(spare_[a-z_]+|CHECK spares):" $(R15_CHECKS_DIR)/spare_check.log; exit $$status

r15-check-spares-bad: r15-finish
	@mkdir -p $(R15_CHECKS_DIR)
	@$(PYTHON_EXE) scripts/spare_check_bad.py --cases $(SPARE_BAD_CASES) $(R15_SPARE_ARGS) \
	    --def $(R15_FINAL_DIR)/$(DESIGN_NAME).def --work $(R15_CHECKS_DIR)/spare_check_bad \
	    > $(R15_CHECKS_DIR)/spare_check_bad.log 2>&1; status=$$?; \
	    grep -E "^[a-z_]+: (PASS|FAIL)|^CHECK" $(R15_CHECKS_DIR)/spare_check_bad.log; exit $$status

r15-scan-flush: r15-finish
	@$(MAKE) --no-print-directory scan-flush NETLIST=$(R15_FINAL_DIR)/$(DESIGN_NAME).v \
	    SCAN_CHAIN_FILE=$(R15_DIR)/place/scan_chains.txt SCAN_FLUSH_DIR=$(R15_DIR)/scan_flush

r15-reset-xcheck: $(R15_DESIGN)
	@$(MAKE) --no-print-directory reset-xcheck DESIGN_JSON=$(R15_DESIGN) \
	    RESET_XCHECK_DIR=$(R15_DIR)/reset_xcheck

# The LMS update check of release 1.1 on release 1.5's copy of the update
R15_LMS_DIR := $(R15_DIR)/lms_check
R15_LMS_RTL  = $(R15_SRC_DIR)/rtl/stcd_pkg.sv $(R15_SRC_DIR)/model/stcd_model_pkg.sv \
               $(R15_SRC_DIR)/rtl/stcd_lms.sv $(LMS_CHECK_TB)

r15-lms-check: $(R15_DESIGN)
	@mkdir -p $(R15_LMS_DIR)
	@for states in 16 8; do \
	    $(call sim_check,stcd_lms_check_tb,$(R15_LMS_RTL),$(R15_LMS_DIR)/states$$states.log,-G STATES=$$states); \
	    status=$$?; grep "^LMS check:" $(R15_LMS_DIR)/states$$states.log; \
	    [ $$status -eq 0 ] && grep -q "^LMS CHECK PASS" $(R15_LMS_DIR)/states$$states.log \
	        || { echo "LMS check: FAIL at $$states states"; exit 1; }; \
	done

# The exact run of release 1.1, long form, on release 1.5's copy
R15_EXACT_NAME = long$(subst .,,$(R15_RELEASE))
R15_SIM_LIST = $(addprefix $(R15_SRC_DIR)/,$(shell grep -v '^//' $(ECO1_SRC_DIR)/tb/sim.f))

r15-exact-long: $(R15_DESIGN)
	@echo "Exact run, long form, release $(R15_RELEASE)"
	@$(call exact_run,$(R15_EXACT_NAME),$(R15_SIM_LIST),$(EXACT_LONG)); \
	    if grep -q "^BENCH PASS" $(EXACT_DIR)/$(R15_EXACT_NAME).run.log \
	        && ! grep -q "^BENCH FAIL" $(EXACT_DIR)/$(R15_EXACT_NAME).run.log; then \
	        echo "Exact run: PASS on release $(R15_RELEASE)"; \
	    else echo "Exact run: FAIL on release $(R15_RELEASE)"; exit 1; fi

# Release 1.4's budget, margin and RAM checks on release 1.5's layout
r15-check-hold-buffers: r15-hold-classes
	@mkdir -p $(R15_CHECKS_DIR)
	@$(PYTHON_EXE) scripts/hold_budget.py --report $(R15_FINAL_DIR)/hold_classes.rpt \
	    --limit $(R14_HOLD_BUDGET) > $(R15_CHECKS_DIR)/hold_budget.log 2>&1; status=$$?; \
	    tail -1 $(R15_CHECKS_DIR)/hold_budget.log; exit $$status

r15-check-setup: r15-finish
	@mkdir -p $(R15_CHECKS_DIR)
	@$(call run_check,scripts/setup_margin.tcl,$(R15_CHECKS_DIR)/setup_func.log,$(R15_FINAL_ENV) \
	    SDC=$(SDC_FUNC) SETUP_MIN_PS=$(R14_SETUP_MIN_PS))
	@$(call run_check,scripts/setup_margin.tcl,$(R15_CHECKS_DIR)/setup_shift.log,$(R15_FINAL_ENV) \
	    SDC=$(SDC_SHIFT) SETUP_MIN_PS=$(R14_SETUP_MIN_PS))

r15-check-setup-bad: r15-finish
	@mkdir -p $(R15_CHECKS_DIR)
	@if env $(R15_FINAL_ENV) SDC=$(G950_SDC) SETUP_MIN_PS=$(R14_SETUP_MIN_PS) \
	        $(PNR) -exit -no_splash scripts/setup_margin.tcl > $(R15_CHECKS_DIR)/setup_bad.log 2>&1; then \
	    echo "r15-check-setup-bad: the layout passed at 1.052 ns"; exit 1; \
	else grep "^setup_margin:" $(R15_CHECKS_DIR)/setup_bad.log; \
	    grep -q "^setup_margin: FAIL, worst setup slack" $(R15_CHECKS_DIR)/setup_bad.log \
	    && echo "r15-check-setup-bad: the layout was found short at 1.052 ns"; fi

r15-check-rams: r15-finish finish
	@mkdir -p $(R15_CHECKS_DIR)
	@$(PYTHON_EXE) scripts/ram_places.py --def $(R15_FINAL_DIR)/$(DESIGN_NAME).def \
	    --reference $(FINAL_DIR)/$(DESIGN_NAME).def > $(R15_CHECKS_DIR)/ram_places.log 2>&1; status=$$?; \
	    tail -1 $(R15_CHECKS_DIR)/ram_places.log; exit $$status

r15-check-rams-bad: r15-finish finish
	@mkdir -p $(R15_CHECKS_DIR)/ram_places_bad
	@missed=0; \
	for edit in $(R14_RAM_BAD_EDITS); do \
	    bad=$(R15_CHECKS_DIR)/ram_places_bad/$$(basename $$edit .sed).def; \
	    sed -f $$edit $(R15_FINAL_DIR)/$(DESIGN_NAME).def > $$bad; \
	    if cmp -s $$bad $(R15_FINAL_DIR)/$(DESIGN_NAME).def; then echo "r15-check-rams-bad: $$edit changed nothing"; exit 1; fi; \
	    if $(PYTHON_EXE) scripts/ram_places.py --def $$bad --reference $(FINAL_DIR)/$(DESIGN_NAME).def > $$bad.log 2>&1; then \
	        echo "r15-check-rams-bad: $$edit missed"; missed=1; \
	    else echo "r15-check-rams-bad: $$edit found"; fi; \
	done; exit $$missed

r15-own-checks: r15-check-floorplan r15-check-loops r15-check-vt r15-check-clocks r15-check-spares \
                r15-check-spares-bad r15-check-hold-buffers r14-check-hold-buffers-bad \
                r15-check-setup r15-check-setup-bad r15-check-rams r15-check-rams-bad r15-enable-paths
	@$(MAKE) --no-print-directory r15-scan-flush
	@$(MAKE) --no-print-directory r15-reset-xcheck
	@$(MAKE) --no-print-directory r15-lms-check
	@$(MAKE) --no-print-directory r15-check-gates
	@$(MAKE) --no-print-directory r15-check-gates-bad
	@$(MAKE) --no-print-directory r15-netlist-xcheck
	@$(MAKE) --no-print-directory r15-netlist-xcheck-bad
	@$(MAKE) --no-print-directory r15-equivalence
	@$(MAKE) --no-print-directory r15-equivalence-bad
	@$(MAKE) --no-print-directory r15-gate-proof
	@$(MAKE) --no-print-directory r15-gate-proof-bad

# ------------------------------------------------------------------
# Sign-off of release 1.5
# ------------------------------------------------------------------

R15_SIGNOFF_CONFIG := signoff/stcd_r15.toml
R15_SIGNOFF_OUT    := $(SIGNOFF_OUT)/r15

.PHONY: r15-test r15-signoff

# The landing test of release 1.5's copy: its design description and
# testbench runs
r15-test: $(R15_DESIGN)
	signoff run $(R15_SIGNOFF_CONFIG) --only design,bench --out $(R15_SIGNOFF_OUT)-test

# Release 1.0's layout, the frozen check's start, and release 1.5 from a
# clean checkout, the sign-off command on release 1.5's configuration,
# then the own checks on its layout, whatever the command's verdict
r15-signoff: finish r15
	signoff run $(R15_SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out $(R15_SIGNOFF_OUT); status=$$?; \
	    $(MAKE) --no-print-directory r15-own-checks || status=1; exit $$status
