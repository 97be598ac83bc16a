# ==================================================================
# r16.mk : release 1.6, the 950 MHz grade of release 1.5
# ==================================================================

# Included after r15.mk and g950.mk.  Release 1.6 is release 1.5's RTL
# (release 1.1's function with release 1.5's clock gates), with release
# 1.6's own patch on top where one stands, synthesized and laid out at
# the grade's functional constraints (constraints/stcd_g950_func.sdc,
# 1.052 ns) on release 1.2's floorplan, spare plan and spare stage,
# under release 1.4's and 1.5's settings and release 1.6's own
# (flow/r16_settings.tcl).  Releases 1.0 to 1.5 build as before.

R16_DIR     ?= $(BUILD)/r16
R16_RELEASE ?= 1.6

# ------------------------------------------------------------------
# Source copy and design description
# ------------------------------------------------------------------

# Release 1.5's patched copy with release 1.6's patch on top where one
# stands, and the design description of the grade: release 1.1's bench
# list, the clock at the grade's period and the grade's functional
# constraints.
R16_PATCH     ?= eco/stcd_r16.patch
R16_PERIOD_NS := $(G950_PERIOD_NS)
R16_SRC_DIR   := $(R16_DIR)/src
R16_DESIGN    := $(R16_SRC_DIR)/design.json

$(R16_DIR)/source.md5: $(R15_DESIGN) FORCE
	$(call stamp,$@,$(R15_DESIGN) $(wildcard $(R16_PATCH)) $(G950_SDC) scripts/eco_design.py flow/r16.mk \
	    $(shell find $(R15_SRC_DIR) -type f 2>/dev/null | sort),$(R16_PERIOD_NS))

$(R16_DESIGN): $(R16_DIR)/source.md5
	@rm -rf $(R16_SRC_DIR)
	@mkdir -p $(R16_SRC_DIR)
	@cp -a $(filter-out $(R15_DESIGN),$(wildcard $(R15_SRC_DIR)/*)) $(R16_SRC_DIR)/
	@if [ -s $(R16_PATCH) ]; then \
	    echo "Release $(R16_RELEASE) source: $(R16_PATCH) on a copy of release $(R15_RELEASE)'s patched source"; \
	    patch -p1 --forward --fuzz=0 --batch --no-backup-if-mismatch -d $(R16_SRC_DIR) \
	        < $(R16_PATCH) > $(R16_DIR)/patch.log 2>&1 \
	        || { cat $(R16_DIR)/patch.log; echo "Release $(R16_RELEASE) source: $(R16_PATCH) does not apply"; \
	             rm -rf $(R16_SRC_DIR); exit 1; }; \
	    ! find $(R16_SRC_DIR) -name '*.rej' | grep -q . \
	        || { echo "Release $(R16_RELEASE) source: rejected hunks"; rm -rf $(R16_SRC_DIR); exit 1; }; \
	else echo "Release $(R16_RELEASE) source: release $(R15_RELEASE)'s patched source, no patch of its own"; fi
	@$(PYTHON_EXE) scripts/eco_design.py --design $(R15_DIR)/design_patched.json --copy $(R16_SRC_DIR) \
	    --period clk=$(R16_PERIOD_NS) --sdc $(SDC_RELEASE)=$(G950_SDC) --out $@.tmp
	@mv -f $@.tmp $@

.PHONY: r16-source r16-synth
r16-source: $(R16_DESIGN)

# ------------------------------------------------------------------
# Synthesis at the grade's constraints
# ------------------------------------------------------------------

R16_SYNTH_DIR := $(R16_DIR)/synth
R16_NETLIST   := $(R16_SYNTH_DIR)/$(DESIGN_NAME).v

$(R16_SYNTH_DIR)/done.md5: $(R16_DESIGN) FORCE
	@$(MAKE) --no-print-directory synth DESIGN_JSON=$(R16_DESIGN) SYNTH_DIR=$(R16_SYNTH_DIR) \
	    SDC_FUNC=$(G950_SDC)
	$(call stamp,$@,$(R16_NETLIST),)

r16-synth: $(R16_SYNTH_DIR)/done.md5 $(R16_LAYOUT_PREREQ)

# Cells of release 1.6's netlist against the grade's and release 1.5's,
# by kind and by unit
.PHONY: r16-synth-cells
r16-synth-cells: r16-synth
	@$(PYTHON_EXE) scripts/netlist_cells.py --lib $(SLOW_LIBS) \
	    --netlist 1.3=$(G950_NETLIST) $(R15_RELEASE)=$(R15_NETLIST) $(R16_RELEASE)=$(R16_NETLIST)

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------

# Release 1.2's stages and spare stage in a make of their own, on
# release 1.6's netlist and the grade's constraints, under one settings
# file: release 1.5's files in their order, then release 1.6's.
# A later release whose layout is an earlier release's with a functional
# ECO on top names them as for release 1.5 (flow/r15.mk).
R16_LAYOUT_DESIGN     ?=
R16_LAYOUT_SYNTH_DIR  ?=
R16_LAYOUT_PREREQ     ?=
R16_FUNC_ECO_SETTINGS ?=
R16_FUNC_ECO_VARS      = $(if $(R16_LAYOUT_SYNTH_DIR),FUNC_ECO_NEW=$(R16_NETLIST) \
                           FUNC_ECO_SETTINGS=$(R16_FUNC_ECO_SETTINGS))

R16_SETTINGS := $(R16_DIR)/layout_settings.tcl
R16_MAKE = $(MAKE) --no-print-directory BUILD=$(R16_DIR) DESIGN_JSON=$(or $(R16_LAYOUT_DESIGN),$(R16_DESIGN)) \
           SYNTH_DIR=$(or $(R16_LAYOUT_SYNTH_DIR),$(R16_SYNTH_DIR)) $(R16_FUNC_ECO_VARS) SDC_FUNC=$(G950_SDC) \
           CTS_START_DB=$(R16_DIR)/spares/$(DESIGN_NAME).odb LAYOUT_HOOKS=$(R16_SETTINGS)

# A later release's own settings (R16_MORE_SETTINGS) and a trial's
# (R16_TRIAL_SETTINGS) are read last; a trial gets a build folder of its
# own (BUILD=...).
R16_MORE_SETTINGS  ?=
R16_TRIAL_SETTINGS ?=
R16_SETTING_FILES  := $(R15_BASE_SETTING_FILES) flow/r16_settings.tcl $(R16_MORE_SETTINGS) $(R16_TRIAL_SETTINGS)

$(R16_SETTINGS): $(R16_SETTING_FILES) FORCE
	@mkdir -p $(dir $@)
	@cat $(R16_SETTING_FILES) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

R16_FINAL_DIR := $(R16_DIR)/final
R16_FINAL_DB  := $(R16_FINAL_DIR)/$(DESIGN_NAME).odb
R16_GDS       := $(R16_FINAL_DIR)/$(DESIGN_NAME).gds
R16_VIEWS_DIR := $(R16_DIR)/views
R16_VIEWS     := $(R16_VIEWS_DIR)/$(DESIGN_NAME).lef $(R16_VIEWS_DIR)/$(DESIGN_NAME)_ss.lib \
                 $(R16_VIEWS_DIR)/$(DESIGN_NAME)_ff.lib

.PHONY: r16-floorplan r16-place r16-spares r16-cts r16-groute r16-route r16-finish r16 r16-picture \
        r16-hold-classes

r16-floorplan: r16-synth $(R16_SETTINGS)
	@$(R16_MAKE) floorplan

r16-place: r16-synth $(R16_SETTINGS)
	@$(R16_MAKE) place

r16-spares: r16-synth $(R16_SETTINGS)
	@$(R16_MAKE) spares

r16-cts: r16-synth $(R16_SETTINGS)
	@$(R16_MAKE) cts

r16-groute: r16-synth $(R16_SETTINGS)
	@$(R16_MAKE) groute

r16-route: r16-synth $(R16_SETTINGS)
	@$(R16_MAKE) route

r16-finish: r16-synth $(R16_SETTINGS)
	@$(R16_MAKE) finish

# GDS, views and the netlist and parasitics beside them
r16: r16-synth $(R16_SETTINGS)
	@$(R16_MAKE) views

# The hand-off set of release 1.6 (make handoff RELEASE=1.6) takes the
# final layout that make r16 built.  Inside the release's own layout
# make these are the stages' own targets.
ifneq ($(abspath $(R16_DIR)),$(abspath $(BUILD)))
$(R16_FINAL_DB) $(R16_GDS) $(R16_VIEWS):
	@test -s $@ || { echo "Release $(R16_RELEASE): no $@, run its layout (make r16 for release 1.6)"; exit 1; }
endif

r16-hold-classes: r16-synth $(R16_SETTINGS)
	@$(R16_MAKE) hold-classes

# Pictures: the routed layout and its floorplan by unit
R16_PICTURE           ?= doc/layout_r16.png
R16_FLOORPLAN_PICTURE ?= doc/floorplan_r16.png

r16-picture: r16-synth $(R16_SETTINGS)
	@$(R16_MAKE) picture PICTURE=$(CURDIR)/$(R16_PICTURE) FLOORPLAN_PICTURE=$(CURDIR)/$(R16_FLOORPLAN_PICTURE)

# ------------------------------------------------------------------
# Timing of a stage's database at the grade's constraints
# ------------------------------------------------------------------

# Failing endpoints by class with the worst path of each, every state
# loop, and every clock gate's enable against the gate's own clock, at
# SS with wires estimated from placement.  Clocks are ideal on the
# placed database and propagated once the tree stands.
R16_REPORT_DIR := $(R16_DIR)/reports
R16_GATE_PINS  := $(R15_GATE_PINS)
R16_GATE_TABLE := *u_cell/ENA

R16_STAGE_ENV = LIB_FILES="$(SLOW_LIBS)" SDC=$(G950_SDC) TOP=$(DESIGN_NAME) \
                SET_RC=$(call settings_value,SET_RC_TCL) WIRE_LAYER=$(call settings_value,CTS_WIRE_LAYER)

# $(call r16_stage_timing,DB,TREE_BUILT,OUT DIR)
define r16_stage_timing
mkdir -p $(3); \
env $(R16_STAGE_ENV) DESIGN=$(1) TREE_BUILT=$(2) \
    $(PNR) -exit -no_splash scripts/period_report.tcl > $(3)/period_report.log 2>&1 \
    || { tail -5 $(3)/period_report.log; exit 1; }; \
grep -E "^period_report: (clock|failing)" $(3)/period_report.log; \
env $(R16_STAGE_ENV) DESIGN=$(1) TREE_BUILT=$(2) STATE_REGISTERS='$(STATE_REGISTERS)' LOOP_FROM='$(LOOP_FROM)' \
    $(PNR) -exit -no_splash scripts/loop_slack.tcl > $(3)/loop_slack.log 2>&1; \
grep -E "^loop_slack: " $(3)/loop_slack.log; \
env $(R16_STAGE_ENV) DESIGN=$(1) TREE_BUILT=$(2) GATE_PINS='$(R16_GATE_PINS)' GATE_TABLE='$(R16_GATE_TABLE)' \
    $(PNR) -exit -no_splash scripts/enable_paths.tcl > $(3)/enable_paths.log 2>&1; \
grep -E "^enable_paths: " $(3)/enable_paths.log
endef

.PHONY: r16-place-report r16-cts-report
r16-place-report: r16-place
	@$(call r16_stage_timing,$(R16_DIR)/place/$(DESIGN_NAME).odb,0,$(R16_REPORT_DIR)/place)

r16-cts-report: r16-cts
	@$(call r16_stage_timing,$(R16_DIR)/cts/$(DESIGN_NAME).odb,1,$(R16_REPORT_DIR)/cts)

# ------------------------------------------------------------------
# Reports on the final layout
# ------------------------------------------------------------------

.PHONY: r16-reports r16-cell-kinds r16-enable-paths

r16-reports: r16-finish
	@mkdir -p $(R16_REPORT_DIR)
	@$(call hold_paths,$(R16_FINAL_DB),$(R16_REPORT_DIR)/hold_paths)
	@grep -h -A30 "^hold_paths: [0-9]* hold buffers" $(R16_REPORT_DIR)/hold_paths_*.log | grep -v "^$$" | head -40

r16-cell-kinds:
	@$(PYTHON_EXE) scripts/cell_kinds.py --lef $(call settings_value,SC_LEFS) $(call settings_value,MACRO_LEFS) \
	    --def 1.3=$(G950_FINAL_DIR)/$(DESIGN_NAME).def $(R15_RELEASE)=$(R15_FINAL_DIR)/$(DESIGN_NAME).def \
	          $(R16_RELEASE)=$(R16_FINAL_DIR)/$(DESIGN_NAME).def

# Every clock gate's enable against the gate's own clock at SS, with
# the new gates' groups summed up
r16-enable-paths: r16-finish
	@mkdir -p $(R16_CHECKS_DIR)
	@$(call run_check,scripts/enable_paths.tcl,$(R16_CHECKS_DIR)/enable_paths.log,$(R16_FINAL_ENV) \
	    GATE_PINS='$(R16_GATE_PINS)' GATE_TABLE='$(R16_GATE_TABLE)')

# The same check on the final layout timed at 0.952 ns (the setup check's
# bad input), where the gains enables miss their gates' clock: it must
# fail on the gate table
.PHONY: r16-enable-paths-bad
r16-enable-paths-bad: r16-finish
	@mkdir -p $(R16_CHECKS_DIR)
	@sed -f $(R16_SETUP_BAD_EDIT) $(G950_SDC) > $(R16_CHECKS_DIR)/enable_bad.sdc
	@! cmp -s $(G950_SDC) $(R16_CHECKS_DIR)/enable_bad.sdc \
	    || { echo "r16-enable-paths-bad: $(R16_SETUP_BAD_EDIT) changed nothing"; exit 1; }
	@if env $(R16_FINAL_ENV) SDC=$(R16_CHECKS_DIR)/enable_bad.sdc GATE_PINS='$(R16_GATE_PINS)' \
	        GATE_TABLE='$(R16_GATE_TABLE)' $(PNR) -exit -no_splash scripts/enable_paths.tcl \
	        > $(R16_CHECKS_DIR)/enable_bad.log 2>&1; then \
	    echo "r16-enable-paths-bad: the enables passed at 0.952 ns"; exit 1; \
	else grep "^enable_paths:" $(R16_CHECKS_DIR)/enable_bad.log; \
	    grep -q "^enable_paths: .* with negative slack" $(R16_CHECKS_DIR)/enable_bad.log \
	        && grep -q "^enable_paths: FAIL" $(R16_CHECKS_DIR)/enable_bad.log \
	        && echo "r16-enable-paths-bad: the enables were found short at 0.952 ns" \
	        || { echo "r16-enable-paths-bad: the check failed for another reason"; exit 1; }; fi

# ------------------------------------------------------------------
# Own checks on release 1.6's layout
# ------------------------------------------------------------------

# Release 1.5's checks, each pointed at release 1.6's databases and the
# grade's constraints: the state-loop and setup checks read the period
# from the grade's functional constraints.
R16_CHECKS_DIR := $(R16_DIR)/checks
R16_FINAL_ENV  := LEF_FILES="$(FINAL_LEFS)" LIB_FILES="$(SLOW_LIBS)" \
                  DESIGN=$(R16_FINAL_DIR)/$(DESIGN_NAME).def SPEF=$(R16_FINAL_DIR)/$(DESIGN_NAME).spef \
                  TOP=$(DESIGN_NAME) SDC=$(G950_SDC)
R16_CHECK_ENV  := SETTINGS=flow/settings.tcl PIN_ORDER=flow/pin_order.txt \
                  FLOORPLAN_DEF=$(R16_DIR)/floorplan/$(DESIGN_NAME).def \
                  PLACE_DEF=$(R16_DIR)/place/$(DESIGN_NAME).def \
                  FREEZE_DEF=$(FLOORPLAN_DIR)/$(DESIGN_NAME).def
R16_SPARE_ARGS  = --plan $(SPARE_PLAN) --record $(R16_DIR)/spares/spares.txt \
                  --chains $(R16_DIR)/place/scan_chains.txt --lef $(FINAL_LEFS)

.PHONY: r16-check-floorplan r16-check-loops r16-check-vt r16-check-clocks r16-check-spares \
        r16-check-spares-bad r16-scan-flush r16-reset-xcheck r16-lms-check r16-exact-long \
        r16-check-hold-buffers r16-check-setup r16-check-setup-bad r16-check-rams r16-check-rams-bad \
        r16-own-checks

r16-check-floorplan: r16-place $(FLOORPLAN_DB)
	@mkdir -p $(R16_CHECKS_DIR)
	@$(call run_check,scripts/check_floorplan.tcl,$(R16_CHECKS_DIR)/check_floorplan.log,$(R16_CHECK_ENV))

r16-check-loops: r16-finish
	@mkdir -p $(R16_CHECKS_DIR)
	@$(call run_check,scripts/loop_slack.tcl,$(R16_CHECKS_DIR)/loop_slack.log,$(R16_FINAL_ENV) \
	    STATE_REGISTERS='$(STATE_REGISTERS)' LOOP_FROM='$(LOOP_FROM)')

r16-check-vt: r16-finish
	@mkdir -p $(R16_CHECKS_DIR)
	@$(call run_check,scripts/vt_mix.tcl,$(R16_CHECKS_DIR)/vt_mix.log,$(R16_FINAL_ENV))

r16-check-clocks: r16-finish
	@mkdir -p $(R16_CHECKS_DIR)
	@$(call run_check,scripts/clock_report.tcl,$(R16_CHECKS_DIR)/clock_report.log,$(R16_FINAL_ENV))

# The spare check and its altered copies
r16-check-spares: r16-finish
	@mkdir -p $(R16_CHECKS_DIR)
	@$(PYTHON_EXE) scripts/spare_check.py $(R16_SPARE_ARGS) --def $(R16_FINAL_DIR)/$(DESIGN_NAME).def \
	    > $(R16_CHECKS_DIR)/spare_check.log 2>&1; status=$$?; \
	    grep -E "^(spare_[a-z_]+|CHECK spares):" $(R16_CHECKS_DIR)/spare_check.log; exit $$status

r16-check-spares-bad: r16-finish
	@mkdir -p $(R16_CHECKS_DIR)
	@$(PYTHON_EXE) scripts/spare_check_bad.py --cases $(SPARE_BAD_CASES) $(R16_SPARE_ARGS) \
	    --def $(R16_FINAL_DIR)/$(DESIGN_NAME).def --work $(R16_CHECKS_DIR)/spare_check_bad \
	    > $(R16_CHECKS_DIR)/spare_check_bad.log 2>&1; status=$$?; \
	    grep -E "^[a-z_]+: (PASS|FAIL)|^CHECK" $(R16_CHECKS_DIR)/spare_check_bad.log; exit $$status

r16-scan-flush: r16-finish
	@$(MAKE) --no-print-directory scan-flush NETLIST=$(R16_FINAL_DIR)/$(DESIGN_NAME).v \
	    SCAN_CHAIN_FILE=$(R16_DIR)/place/scan_chains.txt SCAN_FLUSH_DIR=$(R16_DIR)/scan_flush

r16-reset-xcheck: $(R16_DESIGN)
	@$(MAKE) --no-print-directory reset-xcheck DESIGN_JSON=$(R16_DESIGN) \
	    RESET_XCHECK_DIR=$(R16_DIR)/reset_xcheck

# The LMS update check of release 1.1 on release 1.6's copy of the update
R16_LMS_DIR := $(R16_DIR)/lms_check
R16_LMS_RTL  = $(R16_SRC_DIR)/rtl/stcd_pkg.sv $(R16_SRC_DIR)/model/stcd_model_pkg.sv \
               $(R16_SRC_DIR)/rtl/stcd_lms.sv $(LMS_CHECK_TB)

r16-lms-check: $(R16_DESIGN)
	@mkdir -p $(R16_LMS_DIR)
	@for states in 16 8; do \
	    $(call sim_check,stcd_lms_check_tb,$(R16_LMS_RTL),$(R16_LMS_DIR)/states$$states.log,-G STATES=$$states); \
	    status=$$?; grep "^LMS check:" $(R16_LMS_DIR)/states$$states.log; \
	    [ $$status -eq 0 ] && grep -q "^LMS CHECK PASS" $(R16_LMS_DIR)/states$$states.log \
	        || { echo "LMS check: FAIL at $$states states"; exit 1; }; \
	done

# The exact run of release 1.1, long form, on release 1.6's copy at the
# grade's period
R16_EXACT_NAME = long$(subst .,,$(R16_RELEASE))
R16_SIM_LIST = $(addprefix $(R16_SRC_DIR)/,$(shell grep -v '^//' $(R16_SRC_DIR)/tb/sim.f 2>/dev/null))

r16-exact-long: $(R16_DESIGN)
	@echo "Exact run, long form, release $(R16_RELEASE)"
	@$(call exact_run,$(R16_EXACT_NAME),$(R16_SIM_LIST),+test=exact +sets=256 +step_high=7 +period_ns=$(R16_PERIOD_NS)); \
	    if grep -q "^BENCH PASS" $(EXACT_DIR)/$(R16_EXACT_NAME).run.log \
	        && ! grep -q "^BENCH FAIL" $(EXACT_DIR)/$(R16_EXACT_NAME).run.log; then \
	        echo "Exact run: PASS on release $(R16_RELEASE)"; \
	    else echo "Exact run: FAIL on release $(R16_RELEASE)"; exit 1; fi

# Hold-buffer budget, setup margin at the grade's period and RAM places
r16-check-hold-buffers: r16-hold-classes
	@mkdir -p $(R16_CHECKS_DIR)
	@$(PYTHON_EXE) scripts/hold_budget.py --report $(R16_FINAL_DIR)/hold_classes.rpt \
	    --limit $(R14_HOLD_BUDGET) > $(R16_CHECKS_DIR)/hold_budget.log 2>&1; status=$$?; \
	    tail -1 $(R16_CHECKS_DIR)/hold_budget.log; exit $$status

r16-check-setup: r16-finish
	@mkdir -p $(R16_CHECKS_DIR)
	@$(call run_check,scripts/setup_margin.tcl,$(R16_CHECKS_DIR)/setup_func.log,$(R16_FINAL_ENV) \
	    SDC=$(G950_SDC) SETUP_MIN_PS=$(R14_SETUP_MIN_PS))
	@$(call run_check,scripts/setup_margin.tcl,$(R16_CHECKS_DIR)/setup_shift.log,$(R16_FINAL_ENV) \
	    SDC=$(SDC_SHIFT) SETUP_MIN_PS=$(R14_SETUP_MIN_PS))

# The same check at the grade's period less 100 ps, which must fail
R16_SETUP_BAD_EDIT := tests/cases/r16_setup_bad/period_952.sed

r16-check-setup-bad: r16-finish
	@mkdir -p $(R16_CHECKS_DIR)
	@sed -f $(R16_SETUP_BAD_EDIT) $(G950_SDC) > $(R16_CHECKS_DIR)/setup_bad.sdc
	@! cmp -s $(G950_SDC) $(R16_CHECKS_DIR)/setup_bad.sdc \
	    || { echo "r16-check-setup-bad: $(R16_SETUP_BAD_EDIT) changed nothing"; exit 1; }
	@if env $(R16_FINAL_ENV) SDC=$(R16_CHECKS_DIR)/setup_bad.sdc SETUP_MIN_PS=$(R14_SETUP_MIN_PS) \
	        $(PNR) -exit -no_splash scripts/setup_margin.tcl > $(R16_CHECKS_DIR)/setup_bad.log 2>&1; then \
	    echo "r16-check-setup-bad: the layout passed at 0.952 ns"; exit 1; \
	else grep "^setup_margin:" $(R16_CHECKS_DIR)/setup_bad.log; \
	    grep -q "^setup_margin: FAIL, worst setup slack" $(R16_CHECKS_DIR)/setup_bad.log \
	    && echo "r16-check-setup-bad: the layout was found short at 0.952 ns"; fi

r16-check-rams: r16-finish finish
	@mkdir -p $(R16_CHECKS_DIR)
	@$(PYTHON_EXE) scripts/ram_places.py --def $(R16_FINAL_DIR)/$(DESIGN_NAME).def \
	    --reference $(FINAL_DIR)/$(DESIGN_NAME).def > $(R16_CHECKS_DIR)/ram_places.log 2>&1; status=$$?; \
	    tail -1 $(R16_CHECKS_DIR)/ram_places.log; exit $$status

r16-check-rams-bad: r16-finish finish
	@mkdir -p $(R16_CHECKS_DIR)/ram_places_bad
	@missed=0; \
	for edit in $(R14_RAM_BAD_EDITS); do \
	    bad=$(R16_CHECKS_DIR)/ram_places_bad/$$(basename $$edit .sed).def; \
	    sed -f $$edit $(R16_FINAL_DIR)/$(DESIGN_NAME).def > $$bad; \
	    if cmp -s $$bad $(R16_FINAL_DIR)/$(DESIGN_NAME).def; then echo "r16-check-rams-bad: $$edit changed nothing"; exit 1; fi; \
	    if $(PYTHON_EXE) scripts/ram_places.py --def $$bad --reference $(FINAL_DIR)/$(DESIGN_NAME).def > $$bad.log 2>&1; then \
	        echo "r16-check-rams-bad: $$edit missed"; missed=1; \
	    else echo "r16-check-rams-bad: $$edit found"; fi; \
	done; exit $$missed

# ------------------------------------------------------------------
# Release 1.6's sources against release 1.5's
# ------------------------------------------------------------------

# With no patch of its own, release 1.6's sources are release 1.5's
# file by file; the design description differs in the clock's period
# and the functional constraints.  The landing checks then let release
# 1.5's gate check and gate proof serve both.
.PHONY: r16-rtl-same r16-rtl-same-bad
r16-rtl-same: $(R16_DESIGN)
	@if [ -s $(R16_PATCH) ]; then echo "r16-rtl-same: $(R16_PATCH) stands, run release $(R16_RELEASE)'s own checks"; exit 1; fi
	@diff -r -x design.json $(R15_SRC_DIR) $(R16_SRC_DIR) > $(R16_DIR)/rtl_same.log 2>&1 \
	    && echo "r16-rtl-same: PASS, $(R16_SRC_DIR) holds release $(R15_RELEASE)'s sources unchanged" \
	    || { head $(R16_DIR)/rtl_same.log; echo "r16-rtl-same: FAIL"; exit 1; }

# The same comparison on a copy with one line of the ACS added, which
# must fail
r16-rtl-same-bad: $(R16_DESIGN)
	@rm -rf $(R16_DIR)/src_bad
	@cp -a $(R16_SRC_DIR) $(R16_DIR)/src_bad
	@sed -i '$$a // altered copy for the comparison check' $(R16_DIR)/src_bad/rtl/stcd_acs.sv
	@! cmp -s $(R16_SRC_DIR)/rtl/stcd_acs.sv $(R16_DIR)/src_bad/rtl/stcd_acs.sv \
	    || { echo "r16-rtl-same-bad: the edit changed nothing"; exit 1; }
	@if diff -r -x design.json $(R15_SRC_DIR) $(R16_DIR)/src_bad > /dev/null 2>&1; then \
	    echo "r16-rtl-same-bad: the altered copy was missed"; exit 1; \
	else echo "r16-rtl-same-bad: the altered copy was found"; fi

# ------------------------------------------------------------------
# Gate proof on release 1.6's copy
# ------------------------------------------------------------------

R16_PROOF_DIR := $(R16_DIR)/gate_proof

.PHONY: r16-gate-proof r16-gate-proof-bad

r16-gate-proof: $(R16_DESIGN)
	@echo "Gate proof: $(R16_SRC_DIR)/rtl, STATES=$(STATES)"
	@$(call sby_run,$(R16_PROOF_DIR)/good,$(R15_PROOF_SBY),$(R16_SRC_DIR)/rtl,$(R15_PROOF_PROPS)); \
	    proof=$$status; \
	    $(call sby_run,$(R16_PROOF_DIR)/reset,$(RESET_PROOF_SBY),$(R16_SRC_DIR)/rtl,$(RESET_PROOF_PROPS)); \
	    if [ $$proof -eq 0 ] && [ $$status -eq 0 ]; then echo "r16-gate-proof: PASS"; \
	    else echo "r16-gate-proof: FAIL, see $(R16_PROOF_DIR)"; exit 1; fi

# Both proofs on copies of release 1.6's RTL with release 1.5's known
# faults, which must fail as on release 1.5
r16-gate-proof-bad: $(R16_DESIGN)
	@echo "Gate proof: $(R15_PROOF_BAD_EDIT) and $(RESET_PROOF_BAD_EDIT) must fail"
	@rm -rf $(R16_PROOF_DIR)/bad_rtl
	@mkdir -p $(R16_PROOF_DIR)
	@cp -a $(R16_SRC_DIR)/rtl $(R16_PROOF_DIR)/bad_rtl
	@for pair in $(R15_PROOF_BAD_EDIT):$(R15_PROOF_BAD_FILE) $(RESET_PROOF_BAD_EDIT):$(RESET_PROOF_BAD_FILE); do \
	    edit=$${pair%%:*}; file=$${pair##*:}; \
	    sed -f $$edit $(R16_SRC_DIR)/rtl/$$file > $(R16_PROOF_DIR)/bad_rtl/$$file; \
	    ! cmp -s $(R16_SRC_DIR)/rtl/$$file $(R16_PROOF_DIR)/bad_rtl/$$file \
	        || { echo "r16-gate-proof-bad: $$edit changed nothing"; exit 1; }; \
	done
	@$(call sby_run,$(R16_PROOF_DIR)/bad,$(R15_PROOF_SBY),$(R16_PROOF_DIR)/bad_rtl,$(R15_PROOF_PROPS),$(R15_PROOF_BAD_TASK)); \
	    log=$(R16_PROOF_DIR)/bad/sby.log; \
	    [ $$status -ne 0 ] && grep -q "DONE (FAIL" $$log \
	        && grep -q "summary: counterexample trace" $$log \
	        && grep -qE "summary:   failed assertion .*g_pred\[[0-9]+\]\.pred_" $$log \
	        && ! grep -E "summary:   failed assertion" $$log | grep -vq "g_pred.[0-9]*.\.pred_" \
	        || { echo "r16-gate-proof-bad: FAIL, the fault of $(R15_PROOF_BAD_EDIT) was missed"; exit 1; }
	@$(call sby_run,$(R16_PROOF_DIR)/bad_reset,$(RESET_PROOF_SBY),$(R16_PROOF_DIR)/bad_rtl,$(RESET_PROOF_PROPS)); \
	    log=$(R16_PROOF_DIR)/bad_reset/sby.log; \
	    [ $$status -ne 0 ] && grep -q "DONE (FAIL" $$log \
	        && grep -q "summary:   failed assertion .*reset_two_edges" $$log \
	        || { echo "r16-gate-proof-bad: FAIL, the fault of $(RESET_PROOF_BAD_EDIT) was missed"; exit 1; }
	@echo "r16-gate-proof-bad: PASS, both faults were found"

# ------------------------------------------------------------------
# Every own check of release 1.6
# ------------------------------------------------------------------

r16-own-checks: r16-check-floorplan r16-check-loops r16-check-vt r16-check-clocks r16-check-spares \
                r16-check-spares-bad r16-check-hold-buffers r14-check-hold-buffers-bad \
                r16-check-setup r16-check-setup-bad r16-check-rams r16-check-rams-bad r16-enable-paths \
                r16-enable-paths-bad
	@$(MAKE) --no-print-directory r16-scan-flush
	@$(MAKE) --no-print-directory r16-reset-xcheck
	@$(MAKE) --no-print-directory r16-lms-check
	@$(MAKE) --no-print-directory r16-check-gates
	@$(MAKE) --no-print-directory r16-check-gates-bad
	@$(MAKE) --no-print-directory r16-netlist-xcheck
	@$(MAKE) --no-print-directory r16-netlist-xcheck-bad
	@$(MAKE) --no-print-directory r16-equivalence
	@$(MAKE) --no-print-directory r16-equivalence-bad
	@$(MAKE) --no-print-directory r16-gate-proof
	@$(MAKE) --no-print-directory r16-gate-proof-bad

# ------------------------------------------------------------------
# Sign-off of release 1.6
# ------------------------------------------------------------------

R16_SIGNOFF_CONFIG := signoff/stcd_r16.toml
R16_SIGNOFF_OUT    := $(SIGNOFF_OUT)/r16

.PHONY: r16-test r16-signoff

# The landing test of release 1.6's copy: its design description and
# testbench runs at the grade's period
r16-test: $(R16_DESIGN)
	signoff run $(R16_SIGNOFF_CONFIG) --only design,bench --out $(R16_SIGNOFF_OUT)-test

# Release 1.0's layout, the frozen check's start, and release 1.6 from a
# clean checkout, the sign-off command on release 1.6's configuration,
# then the own checks on its layout, whatever the command's verdict
r16-signoff: finish r16
	signoff run $(R16_SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out $(R16_SIGNOFF_OUT); status=$$?; \
	    $(MAKE) --no-print-directory r16-own-checks || status=1; exit $$status
