# ==================================================================
# eco1_layout.mk : ECO 1 on the routed layout of release 1.0
# ==================================================================

# Not included by the Makefile: no later layout starts from ECO 1's.
# These rules, flow/eco1.tcl, flow/eco1_settings.tcl and their scripts
# run at release 1.1's commit d7c2a81, where the Makefile includes them
# as part of flow/eco1.mk (make eco1, make eco1-signoff).

ECO1_CONES_DIR  := $(ECO1_DIR)/cones
ECO1_LAYOUT_DIR := $(ECO1_DIR)/layout
ECO1_FINAL_DIR  := $(ECO1_DIR)/final
ECO1_VIEWS_DIR  := $(ECO1_DIR)/views

.PHONY: eco1-cones eco1-layout eco1-finish eco1-gds eco1-views eco1-picture eco1 eco1-scan-flush

# ------------------------------------------------------------------
# Cones to copy
# ------------------------------------------------------------------

# Both netlists are compared point by point, and the cones of the points
# that changed are written against the release's layout before fill.
# Python's string hashing is fixed, because the order of its sets picks
# among equal nets of the layout, and the ECO must repeat exactly for its
# committed frozen exceptions.
ECO1_PATCH_FILE := $(ECO1_CONES_DIR)/patch.txt
ECO1_START_DEF  := $(ECO_DIR)/$(DESIGN_NAME).def
ECO1_LIBS       := $(call settings_value,SLOW_LIB_FILES)
ECO1_MACROS     := $(call design_field,macros)
ECO1_ABC        ?= yosys-abc

$(ECO1_CONES_DIR)/inputs.md5: $(ECO1_SYNTH_DIR)/done.md5 $(SYNTH_NETLIST) $(ECO_DB) $(FINAL_DB) FORCE
	$(call stamp,$@,$(SYNTH_NETLIST) $(ECO1_NETLIST) $(ECO1_START_DEF) $(FINAL_DIR)/$(DESIGN_NAME).v scripts/eco_cones.py,$(ECO1_LIBS) $(ECO1_MACROS) hash seed 0)

$(ECO1_PATCH_FILE): $(ECO1_CONES_DIR)/inputs.md5
	@echo "ECO cones: $(SYNTH_NETLIST) against $(ECO1_NETLIST)"
	@rm -f $@
	@PYTHONHASHSEED=0 $(PYTHON_EXE) scripts/eco_cones.py --old $(SYNTH_NETLIST) --new $(ECO1_NETLIST) \
	    --def $(ECO1_START_DEF) --layout-netlist $(FINAL_DIR)/$(DESIGN_NAME).v \
	    --lib $(ECO1_LIBS) --macro $(ECO1_MACROS) \
	    --abc $(ECO1_ABC) --out $(ECO1_CONES_DIR) > $(ECO1_CONES_DIR)/cones.log 2>&1 \
	    || { tail -20 $(ECO1_CONES_DIR)/cones.log; exit 1; }
	@grep "^Cones:" $(ECO1_CONES_DIR)/cones.log

eco1-cones: $(ECO1_PATCH_FILE)

# ------------------------------------------------------------------
# Layout ECO
# ------------------------------------------------------------------

ECO1_DB     := $(ECO1_LAYOUT_DIR)/$(DESIGN_NAME).odb
ECO1_HOOKS  := tools/eco1_hooks.tcl
ECO1_INPUTS := $(ECO_DB) $(ECO1_PATCH_FILE) $(STAGE_COMMON) flow/eco1.tcl flow/eco1_settings.tcl $(ECO1_HOOKS)

$(ECO1_LAYOUT_DIR)/inputs.md5: $(ECO_DB) $(ECO1_PATCH_FILE) FORCE
	$(call stamp,$@,$(ECO1_INPUTS),$(PNR_VERSION))

$(ECO1_DB): $(ECO1_LAYOUT_DIR)/inputs.md5
	@echo "ECO 1 on $(ECO_DB)"
	@rm -f $@
	@$(call run_layout_script,flow/eco1.tcl,$(ECO1_LAYOUT_DIR),$(ECO1_LAYOUT_DIR)/eco1.log, \
	    INPUT_DB=$(ECO_DB) PATCH_FILE=$(ECO1_PATCH_FILE) ECO1_HOOKS=$(ECO1_HOOKS) $(MODES_ENV))
	@grep -E "^(ECO1|Timing|Limits|Route):? " $(ECO1_LAYOUT_DIR)/eco1.log \
	    | grep -vE "^ECO1: (added|removed|moved|rerouted) |clocked from|joins scan"

eco1-layout: $(ECO1_DB)

# ------------------------------------------------------------------
# Finish, GDS and views
# ------------------------------------------------------------------

# The release's finish stage and GDS merge, on the ECO's layout
ECO1_FINAL_DB := $(ECO1_FINAL_DIR)/$(DESIGN_NAME).odb
ECO1_GDS      := $(ECO1_FINAL_DIR)/$(DESIGN_NAME).gds

$(ECO1_FINAL_DIR)/inputs.md5: $(ECO1_DB) FORCE
	$(call stamp,$@,$(ECO1_DB) $(STAGE_COMMON) flow/finish.tcl,$(PNR_VERSION))

$(ECO1_FINAL_DB): $(ECO1_FINAL_DIR)/inputs.md5
	@echo "ECO 1: finish"
	@rm -f $@
	@$(call run_layout,finish,$(ECO1_FINAL_DIR),INPUT_DB=$(ECO1_DB) $(MODES_ENV))
	@grep -E "^(Timing|Cells|Limits|Route) |^Design area" $(ECO1_FINAL_DIR)/finish.log

$(ECO1_GDS): $(ECO1_FINAL_DB) scripts/gds_merge.py flow/settings.tcl
	@echo "ECO 1: GDS"
	@$(PYTHON_EXE) scripts/gds_merge.py \
	    --def $(ECO1_FINAL_DIR)/$(DESIGN_NAME).def --top $(DESIGN_NAME) \
	    --technology $(call settings_value,KLAYOUT_TECH) \
	    --lef $(call settings_value,TECH_LEF) $(call settings_value,SC_LEFS) $(call settings_value,MACRO_LEFS) \
	    --gds $(call settings_value,CELL_GDS) \
	    --empty '$(call settings_value,EMPTY_CELLS)' \
	    --out $@.tmp > $(ECO1_FINAL_DIR)/gds.log 2>&1 \
	    || { tail -20 $(ECO1_FINAL_DIR)/gds.log; rm -f $@.tmp; exit 1; }
	@mv -f $@.tmp $@
	@tail -2 $(ECO1_FINAL_DIR)/gds.log

# Each corner's timing view in a session of its own, from constraints
# without the driving cell
ECO1_VIEWS_SDC := $(ECO1_VIEWS_DIR)/$(DESIGN_NAME)_views.sdc
ECO1_VIEWS     := $(ECO1_VIEWS_DIR)/$(DESIGN_NAME).lef $(ECO1_VIEWS_DIR)/$(DESIGN_NAME)_ss.lib \
                  $(ECO1_VIEWS_DIR)/$(DESIGN_NAME)_ff.lib

$(ECO1_VIEWS_SDC): $(SDC_FUNC)
	@mkdir -p $(ECO1_VIEWS_DIR)
	@grep -v '^set_driving_cell' $< > $@

$(ECO1_VIEWS_DIR)/$(DESIGN_NAME).lef $(ECO1_VIEWS_DIR)/$(DESIGN_NAME)_ss.lib &: $(ECO1_FINAL_DB) $(ECO1_VIEWS_SDC) flow/views.tcl
	@echo "ECO 1: views at SS, with the abstract"
	@$(call run_layout,view_slow,$(ECO1_VIEWS_DIR),INPUT_DB=$(ECO1_FINAL_DB) SDC_FILE=$(ECO1_VIEWS_SDC))

$(ECO1_VIEWS_DIR)/$(DESIGN_NAME)_ff.lib: $(ECO1_FINAL_DB) $(ECO1_VIEWS_SDC) flow/views.tcl
	@echo "ECO 1: views at FF"
	@$(call run_layout,view_fast,$(ECO1_VIEWS_DIR),INPUT_DB=$(ECO1_FINAL_DB) SDC_FILE=$(ECO1_VIEWS_SDC))

eco1-finish: $(ECO1_FINAL_DB)
eco1-gds: $(ECO1_GDS)
eco1-views: $(ECO1_VIEWS)

# ------------------------------------------------------------------
# Picture of the added cells
# ------------------------------------------------------------------

ECO1_PICTURE := $(ECO1_DIR)/eco1_cells.png

$(ECO1_PICTURE): $(ECO1_FINAL_DB) scripts/eco_picture.tcl
	@echo "ECO 1: picture of the added cells"
	@env QT_QPA_PLATFORM=offscreen SETTINGS=flow/settings.tcl \
	    DEF=$(ECO1_FINAL_DIR)/$(DESIGN_NAME).def CELLS=$(ECO1_LAYOUT_DIR)/added_cells.txt \
	    IMAGE=$@ WIDTH=$(PICTURE_WIDTH) \
	    openroad -threads 2 -exit -no_splash -no_init scripts/eco_picture.tcl \
	    > $(ECO1_DIR)/picture.log 2>&1 \
	    || { tail -5 $(ECO1_DIR)/picture.log; exit 1; }

eco1-picture: $(ECO1_PICTURE)

# ------------------------------------------------------------------
# ECO in one
# ------------------------------------------------------------------

eco1: $(ECO1_GDS) $(ECO1_VIEWS) $(ECO1_PICTURE)
	@cp $(SDC_FUNC) $(SDC_SHIFT) $(ECO1_VIEWS_DIR)/
	@ls $(ECO1_VIEWS) $(ECO1_FINAL_DIR)/$(DESIGN_NAME).v $(ECO1_FINAL_DIR)/$(DESIGN_NAME).spef \
	    $(ECO1_GDS) $(ECO1_PICTURE)

# ------------------------------------------------------------------
# Scan flush
# ------------------------------------------------------------------

# The release's flush, on the ECO's netlist with the chains as the ECO
# stitched them
eco1-scan-flush: $(ECO1_FINAL_DB)
	@$(MAKE) --no-print-directory scan-flush NETLIST=$(ECO1_FINAL_DIR)/$(DESIGN_NAME).v \
	    SCAN_CHAIN_FILE=$(ECO1_LAYOUT_DIR)/scan_chains.txt SCAN_FLUSH_DIR=$(ECO1_DIR)/scan_flush

# ------------------------------------------------------------------
# Own checks on the ECO's layout
# ------------------------------------------------------------------

# The release's checks, each pointed at the ECO's databases: floorplan,
# scan chains and Vt mix on its placement, loops and clocks on its final
# layout, the flush of every chain on its netlist, and the four-state
# reset run on its patched RTL.
ECO1_CHECKS_DIR := $(ECO1_DIR)/checks
ECO1_FINAL_ENV  := LEF_FILES="$(FINAL_LEFS)" LIB_FILES="$(SLOW_LIBS)" \
                   DESIGN=$(ECO1_FINAL_DIR)/$(DESIGN_NAME).def SPEF=$(ECO1_FINAL_DIR)/$(DESIGN_NAME).spef \
                   TOP=$(DESIGN_NAME) SDC=$(SDC_FUNC)
ECO1_CHECK_ENV  := SETTINGS=flow/settings.tcl PIN_ORDER=flow/pin_order.txt \
                   FLOORPLAN_DEF=$(FLOORPLAN_DIR)/$(DESIGN_NAME).def \
                   PLACE_DEF=$(ECO1_LAYOUT_DIR)/$(DESIGN_NAME).def

.PHONY: eco1-check-floorplan eco1-check-loops eco1-check-vt eco1-check-clocks eco1-own-checks

eco1-check-floorplan: $(ECO1_DB)
	@mkdir -p $(ECO1_CHECKS_DIR)
	@$(call run_check,scripts/check_floorplan.tcl,$(ECO1_CHECKS_DIR)/check_floorplan.log,$(ECO1_CHECK_ENV))

eco1-check-loops: $(ECO1_FINAL_DB)
	@mkdir -p $(ECO1_CHECKS_DIR)
	@$(call run_check,scripts/loop_slack.tcl,$(ECO1_CHECKS_DIR)/loop_slack.log,$(ECO1_FINAL_ENV) \
	    STATE_REGISTERS='$(STATE_REGISTERS)' LOOP_FROM='$(LOOP_FROM)')

eco1-check-vt: $(ECO1_FINAL_DB)
	@mkdir -p $(ECO1_CHECKS_DIR)
	@$(call run_check,scripts/vt_mix.tcl,$(ECO1_CHECKS_DIR)/vt_mix.log,$(ECO1_FINAL_ENV))

eco1-check-clocks: $(ECO1_FINAL_DB)
	@mkdir -p $(ECO1_CHECKS_DIR)
	@$(call run_check,scripts/clock_report.tcl,$(ECO1_CHECKS_DIR)/clock_report.log,$(ECO1_FINAL_ENV))

eco1-own-checks: eco1-check-floorplan eco1-check-loops eco1-check-vt eco1-check-clocks
	@$(MAKE) --no-print-directory eco1-scan-flush
	@$(MAKE) --no-print-directory eco1-reset-xcheck
	@$(MAKE) --no-print-directory lms-check

# ------------------------------------------------------------------
# Sign-off of ECO 1
# ------------------------------------------------------------------

.PHONY: eco1-except eco1-signoff

# The frozen check's exceptions are committed in the configuration, and
# must be the ones that the ECO wrote.
eco1-except: $(ECO1_DB)
	@$(PYTHON_EXE) scripts/eco_except.py --config $(ECO1_SIGNOFF_CONFIG) \
	    --written $(ECO1_LAYOUT_DIR)/frozen_except.toml

# Release 1.0 from a clean checkout, the ECO on it, the sign-off command
# on the ECO's configuration, then the own checks on the ECO's layout,
# whatever the command's verdict
eco1-signoff: gds views eco1
	signoff run $(ECO1_SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/eco1; status=$$?; \
	    $(MAKE) --no-print-directory eco1-except || status=1; \
	    $(MAKE) --no-print-directory eco1-own-checks || status=1; exit $$status

# Before-and-after table of the ECO against the release, from the
# sign-off reports and state-loop logs of both (outside CI).  By default
# the release's side is this build's own 'make signoff' and 'make
# own-checks'; another run's folders can be named instead.
ECO1_BEFORE_REPORT ?= $(SIGNOFF_OUT)/full/report.json
ECO1_BEFORE_LOOPS  ?= $(CHECKS_DIR)/loop_slack.log
ECO1_BEFORE_NAME   ?= release 1.0
ECO1_AFTER_NAME    ?= ECO 1

.PHONY: eco1-compare
eco1-compare:
	$(PYTHON_EXE) scripts/eco_compare.py \
	    --before $(ECO1_BEFORE_REPORT) --before-loops $(ECO1_BEFORE_LOOPS) \
	    --before-name '$(ECO1_BEFORE_NAME)' \
	    --after $(SIGNOFF_OUT)/eco1/report.json \
	    --after-loops $(ECO1_CHECKS_DIR)/loop_slack.log \
	    --after-name '$(ECO1_AFTER_NAME)' --out $(ECO1_DIR)/compare.rst
