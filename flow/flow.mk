# ==================================================================
# flow.mk : synthesis and layout through detailed placement
# ==================================================================

# STATES=8 gives the reduced-state design; with SYNTH_DIR=build/synth_8
# as well, its count of cells by unit stands beside that of 16 states.
THREADS     ?= 8
STATES      ?= 16
BUILD       ?= build
DESIGN_JSON ?= design.json
SDC_FUNC    ?= constraints/stcd_func.sdc

SYNTH_DIR     ?= $(BUILD)/synth
FLOORPLAN_DIR ?= $(BUILD)/floorplan
PLACE_DIR     ?= $(BUILD)/place

include tools/tools.mk

# ------------------------------------------------------------------
# Design description
# ------------------------------------------------------------------

design_field = $(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c 'import json, sys; \
    value = json.load(open(sys.argv[1])).get(sys.argv[2]) or ""; \
    value = [f"{k}={v}" for k, v in value.items()] if isinstance(value, dict) else value; \
    print(" ".join(value) if isinstance(value, list) else value)' $(DESIGN_JSON) $(1)))

DESIGN_NAME := $(call design_field,top)
RTL_FILES   := $(call design_field,files)
RTL_INC     := $(call design_field,inc)
RTL_DEFINES := $(call design_field,defines)

# ------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------

# A stage runs again only when the content of its inputs changes: the
# stamp is rewritten, and so made newer than the stage's results, only
# when the digest of its files and words differs from the last one.
# $(call stamp,STAMP,FILES,WORDS)
define stamp
@mkdir -p $(dir $(1))
@{ md5sum $(2); echo '$(3)'; } > $(1).new.$$$$; \
    if cmp -s $(1).new.$$$$ $(1); then rm -f $(1).new.$$$$; else mv -f $(1).new.$$$$ $(1); fi
endef

.PHONY: FORCE
FORCE:

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_NAME).v
SYNTH_INPUTS  := $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl

$(SYNTH_DIR)/inputs.md5: FORCE
	@test -n "$(DESIGN_NAME)" || { echo "$(DESIGN_JSON) names no top module"; exit 1; }
	$(call stamp,$@,$(SYNTH_INPUTS),$(DESIGN_NAME) $(STATES) $(RTL_INC) $(RTL_DEFINES) $(SYNTH_VERSION))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.md5
	@echo "Synthesis: $(DESIGN_NAME), STATES=$(STATES)"
	@rm -f $@
	@$(call run_synthesis,$(SYNTH_DIR),$(SDC_FUNC),$(STATES),$(RTL_FILES),$(RTL_INC),$(RTL_DEFINES))
	@grep -v "^#" $(SYNTH_DIR)/cells_by_unit.txt | tail -1
	@grep "^# macros" $(SYNTH_DIR)/cells_by_unit.txt

.PHONY: synth
synth: $(SYNTH_NETLIST)

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

FLOORPLAN_DB     := $(FLOORPLAN_DIR)/$(DESIGN_NAME).odb
FLOORPLAN_INPUTS := $(SYNTH_NETLIST) $(SDC_FUNC) flow/settings.tcl flow/run_stage.tcl $(LAYOUT_HOOKS) \
                    flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl \
                    flow/pin_order.txt

$(FLOORPLAN_DIR)/inputs.md5: $(SYNTH_NETLIST) FORCE
	$(call stamp,$@,$(FLOORPLAN_INPUTS),$(PNR_VERSION))

$(FLOORPLAN_DB): $(FLOORPLAN_DIR)/inputs.md5
	@echo "Floorplan"
	@rm -f $@
	@$(call run_layout,floorplan,$(FLOORPLAN_DIR),NETLIST=$(SYNTH_NETLIST) SDC_FILE=$(SDC_FUNC))
	@grep "^Floorplan:" $(FLOORPLAN_DIR)/floorplan.log

.PHONY: floorplan
floorplan: $(FLOORPLAN_DB)

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

PLACE_DB     := $(PLACE_DIR)/$(DESIGN_NAME).odb
PLACE_INPUTS := $(FLOORPLAN_DB) $(SDC_FUNC) flow/settings.tcl flow/run_stage.tcl $(LAYOUT_HOOKS) \
                flow/scan_swap.tcl flow/scan_stitch.tcl flow/place.tcl

$(PLACE_DIR)/inputs.md5: $(FLOORPLAN_DB) FORCE
	$(call stamp,$@,$(PLACE_INPUTS),$(PNR_VERSION))

$(PLACE_DB): $(PLACE_DIR)/inputs.md5
	@echo "Placement"
	@rm -f $@
	@$(call run_layout,place,$(PLACE_DIR),INPUT_DB=$(FLOORPLAN_DB) SDC_FILE=$(SDC_FUNC))
	@grep -E "^(Scan|Place):|^worst slack|^tns|^Design area" $(PLACE_DIR)/place.log

.PHONY: place
place: $(PLACE_DB)

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

CHECK_ENV := SETTINGS=flow/settings.tcl PIN_ORDER=flow/pin_order.txt \
             FLOORPLAN_DEF=$(FLOORPLAN_DIR)/$(DESIGN_NAME).def PLACE_DEF=$(PLACE_DIR)/$(DESIGN_NAME).def

.PHONY: check-floorplan flow-check
check-floorplan: $(PLACE_DB)
	@$(call run_check,scripts/check_floorplan.tcl,$(PLACE_DIR)/check_floorplan.log,$(CHECK_ENV))

# The flow of every landing: synthesis, floorplan and placement, which
# stop on an unconstrained endpoint, a constraint that matches nothing,
# an illegal macro or an open supply, then the floorplan's own check.
flow-check: place check-floorplan
