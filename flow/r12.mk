# ==================================================================
# r12.mk : release 1.2, release 1.1's function on a new base layer
#          with spare cells
# ==================================================================

# Included after eco1.mk.  Release 1.1's patched source copy and its
# netlist (flow/eco1.mk) go through the release's layout stages in a
# folder of their own, with one stage more between placement and the
# clock tree: the spare cells of flow/spare_plan.txt (flow/spares.tcl).
# Releases 1.0 and 1.1 build as before.

R12_DIR ?= $(BUILD)/r12

# ------------------------------------------------------------------
# Spare stage (a stage of any build folder; release 1.2 uses it)
# ------------------------------------------------------------------

SPARE_PLAN ?= flow/spare_plan.txt
SPARES_DIR ?= $(BUILD)/spares
SPARES_DB  := $(SPARES_DIR)/$(DESIGN_NAME).odb

$(SPARES_DIR)/inputs.md5: $(PLACE_DB) FORCE
	$(call stamp,$@,$(PLACE_DB) $(SDC_FUNC) flow/settings.tcl $(LAYOUT_HOOKS) flow/spares.tcl $(SPARE_PLAN),$(PNR_VERSION))

$(SPARES_DB): $(SPARES_DIR)/inputs.md5
	@echo "Spare cells"
	@rm -f $@
	@$(call run_layout_script,flow/spares.tcl,$(SPARES_DIR),$(SPARES_DIR)/spares.log, \
	    INPUT_DB=$(PLACE_DB) SDC_FILE=$(SDC_FUNC) SPARE_PLAN=$(SPARE_PLAN))
	@grep -E "^Spares:|^worst slack|^tns|^Design area" $(SPARES_DIR)/spares.log

.PHONY: spares
spares: $(SPARES_DB)

# ------------------------------------------------------------------
# Release 1.2 layout
# ------------------------------------------------------------------

# The stages of flow.mk and backend.mk run in a make of their own, on the
# patched copy's design description and netlist, with the tree starting
# from the spare stage.
R12_MAKE = $(MAKE) --no-print-directory BUILD=$(R12_DIR) DESIGN_JSON=$(ECO1_DESIGN) \
           SYNTH_DIR=$(ECO1_SYNTH_DIR) CTS_START_DB=$(R12_DIR)/spares/$(DESIGN_NAME).odb \
           LAYOUT_HOOKS=$(R12_SETTINGS)

# Release 1.2's own settings (flow/r12_settings.tcl) are read after the
# release's and the router's own, through one file that holds both.
R12_SETTINGS := $(R12_DIR)/layout_settings.tcl

$(R12_SETTINGS): $(LAYOUT_HOOKS) flow/r12_settings.tcl FORCE
	@mkdir -p $(dir $@)
	@cat $(LAYOUT_HOOKS) flow/r12_settings.tcl > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

R12_FINAL_DIR := $(R12_DIR)/final
R12_FINAL_DB  := $(R12_FINAL_DIR)/$(DESIGN_NAME).odb
R12_GDS       := $(R12_FINAL_DIR)/$(DESIGN_NAME).gds
R12_VIEWS_DIR := $(R12_DIR)/views
R12_VIEWS     := $(R12_VIEWS_DIR)/$(DESIGN_NAME).lef $(R12_VIEWS_DIR)/$(DESIGN_NAME)_ss.lib \
                 $(R12_VIEWS_DIR)/$(DESIGN_NAME)_ff.lib
R12_PICTURE   ?= doc/layout_r12.png

.PHONY: r12-place r12-spares r12-cts r12-groute r12-route r12-finish r12 r12-picture

r12-place: eco1-synth $(R12_SETTINGS)
	@$(R12_MAKE) place

r12-spares: eco1-synth $(R12_SETTINGS)
	@$(R12_MAKE) spares

r12-cts: eco1-synth $(R12_SETTINGS)
	@$(R12_MAKE) cts

r12-groute: eco1-synth $(R12_SETTINGS)
	@$(R12_MAKE) groute

r12-route: eco1-synth $(R12_SETTINGS)
	@$(R12_MAKE) route

r12-finish: eco1-synth $(R12_SETTINGS)
	@$(R12_MAKE) finish

# GDS, views and the netlist and parasitics beside them
r12: eco1-synth $(R12_SETTINGS)
	@$(R12_MAKE) views

# The hand-off set of release 1.2 (make handoff RELEASE=1.2) takes the
# final layout that make r12 built.
$(R12_FINAL_DB) $(R12_GDS) $(R12_VIEWS):
	@test -s $@ || { echo "Release 1.2: no $@, run make r12"; exit 1; }

# Hold buffers by stage and class, and cells by kind against the
# final layout of release 1.0 where this build has it
r12-hold-classes: eco1-synth $(R12_SETTINGS)
	@$(R12_MAKE) hold-classes

r12-cell-kinds:
	@$(PYTHON_EXE) scripts/cell_kinds.py --lef $(call settings_value,SC_LEFS) $(call settings_value,MACRO_LEFS) \
	    --def $(foreach layout,1.0=$(FINAL_DIR) 1.2=$(R12_FINAL_DIR), \
	          $(if $(wildcard $(lastword $(subst =, ,$(layout)))/$(DESIGN_NAME).def),$(layout)/$(DESIGN_NAME).def))

.PHONY: r12-hold-classes r12-cell-kinds

# Pictures: the routed layout, its floorplan by unit, and the spares
R12_FLOORPLAN_PICTURE ?= doc/floorplan_r12.png
R12_SPARE_PICTURE     ?= doc/spares_r12.png

$(R12_SPARE_PICTURE): $(R12_FINAL_DB) scripts/eco_picture.tcl
	@echo "Release 1.2: picture of the spare cells"
	@awk '!/^#/ { print $$1 }' $(R12_DIR)/spares/spares.txt > $(R12_DIR)/spare_names.txt
	@env QT_QPA_PLATFORM=offscreen SETTINGS=flow/settings.tcl \
	    DEF=$(R12_FINAL_DIR)/$(DESIGN_NAME).def CELLS=$(R12_DIR)/spare_names.txt \
	    IMAGE=$@ WIDTH=$(PICTURE_WIDTH) \
	    openroad -threads 2 -exit -no_splash -no_init scripts/eco_picture.tcl \
	    > $(R12_DIR)/spare_picture.log 2>&1 \
	    || { tail -5 $(R12_DIR)/spare_picture.log; exit 1; }

r12-picture: eco1-synth $(R12_SETTINGS) $(R12_SPARE_PICTURE)
	@$(R12_MAKE) picture PICTURE=$(CURDIR)/$(R12_PICTURE) FLOORPLAN_PICTURE=$(CURDIR)/$(R12_FLOORPLAN_PICTURE)

# ------------------------------------------------------------------
# Own checks on release 1.2's layout
# ------------------------------------------------------------------

# The release's checks, each pointed at release 1.2's databases:
# floorplan and scan on its placement, loops, Vt mix and clocks on its
# final layout, the flush of every chain on its netlist, the four-state
# reset run and the LMS update check on its RTL, and the spare cells.
R12_CHECKS_DIR := $(R12_DIR)/checks
R12_FINAL_ENV  := LEF_FILES="$(FINAL_LEFS)" LIB_FILES="$(SLOW_LIBS)" \
                  DESIGN=$(R12_FINAL_DIR)/$(DESIGN_NAME).def SPEF=$(R12_FINAL_DIR)/$(DESIGN_NAME).spef \
                  TOP=$(DESIGN_NAME) SDC=$(SDC_FUNC)
R12_CHECK_ENV  := SETTINGS=flow/settings.tcl PIN_ORDER=flow/pin_order.txt \
                  FLOORPLAN_DEF=$(R12_DIR)/floorplan/$(DESIGN_NAME).def \
                  PLACE_DEF=$(R12_DIR)/place/$(DESIGN_NAME).def \
                  FREEZE_DEF=$(FLOORPLAN_DIR)/$(DESIGN_NAME).def
R12_SPARE_ARGS  = --plan $(SPARE_PLAN) --record $(R12_DIR)/spares/spares.txt \
                  --chains $(R12_DIR)/place/scan_chains.txt --lef $(FINAL_LEFS)

.PHONY: r12-check-floorplan r12-check-loops r12-check-vt r12-check-clocks r12-check-spares \
        r12-check-spares-bad r12-scan-flush r12-own-checks

# The starting utilization is judged on release 1.0's floorplan, at the
# RTL freeze that fixed the outline (scripts/check_floorplan.tcl).
r12-check-floorplan: r12-place $(FLOORPLAN_DB)
	@mkdir -p $(R12_CHECKS_DIR)
	@$(call run_check,scripts/check_floorplan.tcl,$(R12_CHECKS_DIR)/check_floorplan.log,$(R12_CHECK_ENV))

r12-check-loops: r12-finish
	@mkdir -p $(R12_CHECKS_DIR)
	@$(call run_check,scripts/loop_slack.tcl,$(R12_CHECKS_DIR)/loop_slack.log,$(R12_FINAL_ENV) \
	    STATE_REGISTERS='$(STATE_REGISTERS)' LOOP_FROM='$(LOOP_FROM)')

r12-check-vt: r12-finish
	@mkdir -p $(R12_CHECKS_DIR)
	@$(call run_check,scripts/vt_mix.tcl,$(R12_CHECKS_DIR)/vt_mix.log,$(R12_FINAL_ENV))

r12-check-clocks: r12-finish
	@mkdir -p $(R12_CHECKS_DIR)
	@$(call run_check,scripts/clock_report.tcl,$(R12_CHECKS_DIR)/clock_report.log,$(R12_FINAL_ENV))

# $(call spare_check,DEF,LOG): the spare check on a layout
define spare_check
$(PYTHON_EXE) scripts/spare_check.py $(R12_SPARE_ARGS) --def $(1) > $(2) 2>&1; status=$$?; \
    grep -E "^(spare_[a-z_]+|CHECK spares):" $(2); exit $$status
endef

# $(call spare_check_bad,DEF,FOLDER): the check on altered copies of a
# layout, each of which must fail on its own item
define spare_check_bad
$(PYTHON_EXE) scripts/spare_check_bad.py --cases $(SPARE_BAD_CASES) $(R12_SPARE_ARGS) --def $(1) \
    --work $(2) > $(2).log 2>&1; status=$$?; \
    grep -E "^[a-z_]+: (PASS|FAIL)|^CHECK" $(2).log; exit $$status
endef

SPARE_BAD_CASES := tests/cases/spare_check_bad/cases.txt

r12-check-spares: r12-finish
	@mkdir -p $(R12_CHECKS_DIR)
	@$(call spare_check,$(R12_FINAL_DIR)/$(DESIGN_NAME).def,$(R12_CHECKS_DIR)/spare_check.log)

r12-check-spares-bad: r12-finish
	@mkdir -p $(R12_CHECKS_DIR)
	@$(call spare_check_bad,$(R12_FINAL_DIR)/$(DESIGN_NAME).def,$(R12_CHECKS_DIR)/spare_check_bad)

# The flow of every landing runs release 1.2 through its spare stage, the
# spare check on that layout and the altered copies of it.
.PHONY: ci-spares
ci-spares: r12-spares
	@mkdir -p $(R12_CHECKS_DIR)
	@$(call spare_check,$(R12_DIR)/spares/$(DESIGN_NAME).def,$(R12_CHECKS_DIR)/spare_check_placed.log)
	@$(call spare_check_bad,$(R12_DIR)/spares/$(DESIGN_NAME).def,$(R12_CHECKS_DIR)/spare_check_bad_placed)

r12-scan-flush: r12-finish
	@$(MAKE) --no-print-directory scan-flush NETLIST=$(R12_FINAL_DIR)/$(DESIGN_NAME).v \
	    SCAN_CHAIN_FILE=$(R12_DIR)/place/scan_chains.txt SCAN_FLUSH_DIR=$(R12_DIR)/scan_flush

r12-own-checks: r12-check-floorplan r12-check-loops r12-check-vt r12-check-clocks r12-check-spares \
                r12-check-spares-bad
	@$(MAKE) --no-print-directory r12-scan-flush
	@$(MAKE) --no-print-directory eco1-reset-xcheck
	@$(MAKE) --no-print-directory lms-check

# ------------------------------------------------------------------
# Sign-off of release 1.2
# ------------------------------------------------------------------

R12_SIGNOFF_CONFIG := signoff/stcd_r12.toml

.PHONY: r12-signoff

# Release 1.0's layout, the frozen check's start, and release 1.2 from a
# clean checkout, the sign-off command on release 1.2's configuration,
# then the own checks on its layout, whatever the command's verdict
r12-signoff: finish r12
	signoff run $(R12_SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/r12; status=$$?; \
	    $(MAKE) --no-print-directory r12-own-checks || status=1; exit $$status
