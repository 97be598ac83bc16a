# ==================================================================
# backend.mk : clock tree, routing, finish, GDS and hand-off views
# ==================================================================

# Included after flow.mk, whose placement it continues.  Each stage
# restarts only when the content of its inputs changes.

SDC_SHIFT  ?= constraints/stcd_shift.sdc
PYTHON_EXE ?= python3

CTS_DIR    ?= $(BUILD)/cts
GROUTE_DIR ?= $(BUILD)/groute
ROUTE_DIR  ?= $(BUILD)/route
ECO_DIR    ?= $(BUILD)/eco
FINAL_DIR  ?= $(BUILD)/final
VIEWS_DIR  ?= $(BUILD)/views

PICTURE                 ?= doc/layout.png
PICTURE_WIDTH           ?= 960
FLOORPLAN_PICTURE       ?= doc/floorplan.png
FLOORPLAN_PICTURE_WIDTH ?= 640

MODES_ENV    := SDC_FILE=$(SDC_FUNC) SHIFT_SDC_FILE=$(SDC_SHIFT)
STAGE_COMMON := $(SDC_FUNC) $(SDC_SHIFT) flow/settings.tcl flow/run_stage.tcl $(LAYOUT_HOOKS)

# A value of flow/settings.tcl, for the steps that are not Tcl
settings_value = $(shell echo 'source flow/settings.tcl; puts [set $(1)]' | tclsh)

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# The tree starts from the placement, or from a stage after it, such as
# release 1.2's spare cells (flow/r12.mk).
CTS_START_DB ?= $(PLACE_DB)

CTS_DB     := $(CTS_DIR)/$(DESIGN_NAME).odb
CTS_INPUTS := $(CTS_START_DB) $(STAGE_COMMON) flow/cts.tcl

$(CTS_DIR)/inputs.md5: $(CTS_START_DB) FORCE
	$(call stamp,$@,$(CTS_INPUTS),$(PNR_VERSION))

$(CTS_DB): $(CTS_DIR)/inputs.md5
	@echo "Clock tree"
	@rm -f $@
	@$(call run_layout,cts,$(CTS_DIR),INPUT_DB=$(CTS_START_DB) $(MODES_ENV))
	@grep -E "^(Timing|Cells|Limits|CTS) " $(CTS_DIR)/cts.log

.PHONY: cts
cts: $(CTS_DB)

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------

GROUTE_DB     := $(GROUTE_DIR)/$(DESIGN_NAME).odb
GROUTE_INPUTS := $(CTS_DB) $(STAGE_COMMON) flow/route.tcl

$(GROUTE_DIR)/inputs.md5: $(CTS_DB) FORCE
	$(call stamp,$@,$(GROUTE_INPUTS),$(PNR_VERSION))

$(GROUTE_DB): $(GROUTE_DIR)/inputs.md5
	@echo "Global route"
	@rm -f $@
	@$(call run_layout,groute,$(GROUTE_DIR),INPUT_DB=$(CTS_DB) $(MODES_ENV))
	@grep -E "^(Timing|Cells|Limits) |GRT-9010|GRT-9011|Total wirelength" $(GROUTE_DIR)/groute.log

.PHONY: groute
groute: $(GROUTE_DB)

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------

ROUTE_DB     := $(ROUTE_DIR)/$(DESIGN_NAME).odb
ROUTE_INPUTS := $(GROUTE_DB) $(STAGE_COMMON) flow/route.tcl

$(ROUTE_DIR)/inputs.md5: $(GROUTE_DB) FORCE
	$(call stamp,$@,$(ROUTE_INPUTS),$(PNR_VERSION))

$(ROUTE_DB): $(ROUTE_DIR)/inputs.md5
	@echo "Detailed route"
	@rm -f $@
	@$(call run_layout,route,$(ROUTE_DIR),INPUT_DB=$(GROUTE_DB) $(MODES_ENV))
	@grep -E "^(Timing|Cells|Limits|Route) " $(ROUTE_DIR)/route.log

.PHONY: route
route: $(ROUTE_DB)

# ------------------------------------------------------------------
# ECO on the routed layout
# ------------------------------------------------------------------

ECO_DB     := $(ECO_DIR)/$(DESIGN_NAME).odb
ECO_INPUTS := $(ROUTE_DB) $(STAGE_COMMON) flow/eco.tcl

$(ECO_DIR)/inputs.md5: $(ROUTE_DB) FORCE
	$(call stamp,$@,$(ECO_INPUTS),$(PNR_VERSION))

$(ECO_DB): $(ECO_DIR)/inputs.md5
	@echo "ECO"
	@rm -f $@
	@$(call run_layout,eco,$(ECO_DIR),INPUT_DB=$(ROUTE_DB) $(MODES_ENV))
	@grep -E "^(Timing|Cells|Limits|Route|ECO) " $(ECO_DIR)/eco.log

.PHONY: eco
eco: $(ECO_DB)

# ------------------------------------------------------------------
# Finish
# ------------------------------------------------------------------

# The finish starts from the ECO on the routed layout, or from a
# functional ECO after it where FUNC_ECO_NEW names a patched RTL's
# netlist (flow/func_eco.mk).
FUNC_ECO_NEW    ?=
FUNC_ECO_DIR    ?= $(BUILD)/func_eco
FUNC_ECO_DB     := $(FUNC_ECO_DIR)/$(DESIGN_NAME).odb
FINISH_START_DB := $(if $(FUNC_ECO_NEW),$(FUNC_ECO_DB),$(ECO_DB))

FINAL_DB     := $(FINAL_DIR)/$(DESIGN_NAME).odb
FINAL_INPUTS := $(FINISH_START_DB) $(STAGE_COMMON) flow/finish.tcl

$(FINAL_DIR)/inputs.md5: $(FINISH_START_DB) FORCE
	$(call stamp,$@,$(FINAL_INPUTS),$(PNR_VERSION))

$(FINAL_DB): $(FINAL_DIR)/inputs.md5
	@echo "Finish"
	@rm -f $@
	@$(call run_layout,finish,$(FINAL_DIR),INPUT_DB=$(FINISH_START_DB) $(MODES_ENV))
	@grep -E "^(Timing|Cells|Limits|Route) |^Design area" $(FINAL_DIR)/finish.log

.PHONY: finish
finish: $(FINAL_DB)

# ------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------

# The RAMs have no layout in the platform and stay empty cells, which
# sign-off takes as black boxes with their LEF pins.
GDS := $(FINAL_DIR)/$(DESIGN_NAME).gds

$(GDS): $(FINAL_DB) scripts/gds_merge.py flow/settings.tcl
	@echo "GDS"
	@$(PYTHON_EXE) scripts/gds_merge.py \
	    --def $(FINAL_DIR)/$(DESIGN_NAME).def --top $(DESIGN_NAME) \
	    --technology $(call settings_value,KLAYOUT_TECH) \
	    --lef $(call settings_value,TECH_LEF) $(call settings_value,SC_LEFS) $(call settings_value,MACRO_LEFS) \
	    --gds $(call settings_value,CELL_GDS) \
	    --empty '$(call settings_value,EMPTY_CELLS)' \
	    --out $@.tmp > $(FINAL_DIR)/gds.log 2>&1 \
	    || { tail -20 $(FINAL_DIR)/gds.log; rm -f $@.tmp; exit 1; }
	@mv -f $@.tmp $@
	@tail -2 $(FINAL_DIR)/gds.log

.PHONY: gds
gds: $(GDS)

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

# The timing views are written from constraints without the driving
# cell, one session for each corner.
VIEWS_SDC := $(VIEWS_DIR)/$(DESIGN_NAME)_views.sdc
VIEWS     := $(VIEWS_DIR)/$(DESIGN_NAME).lef $(VIEWS_DIR)/$(DESIGN_NAME)_ss.lib \
             $(VIEWS_DIR)/$(DESIGN_NAME)_ff.lib

$(VIEWS_SDC): $(SDC_FUNC)
	@mkdir -p $(VIEWS_DIR)
	@grep -v '^set_driving_cell' $< > $@

$(VIEWS_DIR)/$(DESIGN_NAME).lef $(VIEWS_DIR)/$(DESIGN_NAME)_ss.lib &: $(FINAL_DB) $(VIEWS_SDC) flow/views.tcl
	@echo "Views at SS, with the abstract"
	@$(call run_layout,view_slow,$(VIEWS_DIR),INPUT_DB=$(FINAL_DB) SDC_FILE=$(VIEWS_SDC))

$(VIEWS_DIR)/$(DESIGN_NAME)_ff.lib: $(FINAL_DB) $(VIEWS_SDC) flow/views.tcl
	@echo "Views at FF"
	@$(call run_layout,view_fast,$(VIEWS_DIR),INPUT_DB=$(FINAL_DB) SDC_FILE=$(VIEWS_SDC))

# The netlist, parasitics and GDS stay beside the final layout.
.PHONY: views
views: $(VIEWS) $(GDS)
	@cp $(SDC_FUNC) $(SDC_SHIFT) $(VIEWS_DIR)/
	@ls $(VIEWS) $(VIEWS_DIR)/*.sdc $(FINAL_DIR)/$(DESIGN_NAME).v \
	    $(FINAL_DIR)/$(DESIGN_NAME).spef $(GDS)

# ------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------

$(PICTURE): $(FINAL_DB) scripts/layout_picture.tcl
	@echo "Layout picture"
	@env QT_QPA_PLATFORM=offscreen SETTINGS=flow/settings.tcl \
	    DEF=$(FINAL_DIR)/$(DESIGN_NAME).def IMAGE=$@ WIDTH=$(PICTURE_WIDTH) \
	    openroad -threads 2 -exit -no_splash -no_init scripts/layout_picture.tcl \
	    > $(FINAL_DIR)/picture.log 2>&1 \
	    || { tail -5 $(FINAL_DIR)/picture.log; exit 1; }

$(FLOORPLAN_PICTURE): $(FINAL_DB) scripts/floorplan_picture.py flow/settings.tcl
	@echo "Floorplan picture"
	@$(PYTHON_EXE) scripts/floorplan_picture.py \
	    --def $(FINAL_DIR)/$(DESIGN_NAME).def \
	    --lef $(call settings_value,SC_LEFS) $(call settings_value,MACRO_LEFS) \
	    --width $(FLOORPLAN_PICTURE_WIDTH) --out $@ \
	    > $(FINAL_DIR)/floorplan_picture.log 2>&1 \
	    || { tail -5 $(FINAL_DIR)/floorplan_picture.log; rm -f $@; exit 1; }

.PHONY: picture
picture: $(PICTURE) $(FLOORPLAN_PICTURE)

# ------------------------------------------------------------------
# Back end in one
# ------------------------------------------------------------------

.PHONY: backend
backend: finish gds views picture

# ------------------------------------------------------------------
# Hold buffers by class
# ------------------------------------------------------------------

HOLD_CLASSES := $(FINAL_DIR)/hold_classes.rpt

$(HOLD_CLASSES): $(FINAL_DB) flow/hold_classes.tcl
	@echo "Hold buffers by stage and class"
	@$(call run_layout,hold_classes,$(FINAL_DIR),INPUT_DB=$(FINAL_DB) $(MODES_ENV) \
	    HOLD_STAGE_DEFS="cts $(CTS_DIR)/$(DESIGN_NAME).def groute $(GROUTE_DIR)/$(DESIGN_NAME).def eco $(ECO_DIR)/$(DESIGN_NAME).def")

.PHONY: hold-classes
hold-classes: $(HOLD_CLASSES)
