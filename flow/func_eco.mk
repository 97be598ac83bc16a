# ==================================================================
# func_eco.mk : functional ECO between the routed ECO and the finish
# ==================================================================

# Included after backend.mk.  Active in a layout make whose FUNC_ECO_NEW
# names the netlist of a patched RTL: the layout is built as before from
# SYNTH_DIR's netlist, and the finish then starts from the functional
# ECO, which copies into the routed layout the logic cones of the points
# whose function the patch changed (releases 1.9 and 1.10, flow/r19.mk).
# The cones are found by scripts/eco_cones.py, as for ECO 1, and copied
# by flow/func_eco.tcl, ECO 1's script with hold cells traced through in
# the scan chains, with FUNC_ECO_SETTINGS read last.

ifneq ($(FUNC_ECO_NEW),)

FUNC_ECO_OLD      ?= $(SYNTH_DIR)/$(DESIGN_NAME).v
FUNC_ECO_SETTINGS ?=
FUNC_ECO_ABC      ?= yosys-abc

FUNC_ECO_START_DIR := $(FUNC_ECO_DIR)/start
FUNC_ECO_CONES_DIR := $(FUNC_ECO_DIR)/cones
FUNC_ECO_PATCH     := $(FUNC_ECO_CONES_DIR)/patch.txt
FUNC_ECO_LIBS      := $(call settings_value,SLOW_LIB_FILES)
FUNC_ECO_MACROS    := $(call design_field,macros)

.PHONY: func-eco-cones func-eco

# The start layout's netlist, without taps and fillers, as the finish
# writes it, and its DEF
$(FUNC_ECO_START_DIR)/inputs.md5: $(ECO_DB) FORCE
	$(call stamp,$@,$(ECO_DB) flow/write_netlist.tcl flow/settings.tcl,$(PNR_VERSION))

$(FUNC_ECO_START_DIR)/$(DESIGN_NAME).v: $(FUNC_ECO_START_DIR)/inputs.md5
	@echo "Functional ECO: netlist of $(ECO_DB)"
	@rm -f $@
	@$(call run_layout_script,flow/write_netlist.tcl,$(FUNC_ECO_START_DIR),$(FUNC_ECO_START_DIR)/write_netlist.log, \
	    INPUT_DB=$(ECO_DB))
	@test -s $@ || { echo "Functional ECO: no netlist written"; exit 1; }

# Both netlists are compared point by point, and the cones of the points
# that changed are written against the routed layout.  Python's string
# hashing is fixed, because the order of its sets picks among equal nets
# of the layout.
$(FUNC_ECO_CONES_DIR)/inputs.md5: $(FUNC_ECO_START_DIR)/$(DESIGN_NAME).v FORCE
	$(call stamp,$@,$(FUNC_ECO_OLD) $(FUNC_ECO_NEW) $(ECO_DIR)/$(DESIGN_NAME).def \
	    $(FUNC_ECO_START_DIR)/$(DESIGN_NAME).v scripts/eco_cones.py,$(FUNC_ECO_LIBS) $(FUNC_ECO_MACROS) hash seed 0)

$(FUNC_ECO_PATCH): $(FUNC_ECO_CONES_DIR)/inputs.md5
	@echo "Functional ECO: cones of $(FUNC_ECO_NEW) against $(FUNC_ECO_OLD)"
	@rm -f $@
	@PYTHONHASHSEED=0 $(PYTHON_EXE) scripts/eco_cones.py --old $(FUNC_ECO_OLD) --new $(FUNC_ECO_NEW) \
	    --def $(ECO_DIR)/$(DESIGN_NAME).def --layout-netlist $(FUNC_ECO_START_DIR)/$(DESIGN_NAME).v \
	    --lib $(FUNC_ECO_LIBS) --macro $(FUNC_ECO_MACROS) \
	    --abc $(FUNC_ECO_ABC) --out $(FUNC_ECO_CONES_DIR) > $(FUNC_ECO_CONES_DIR)/cones.log 2>&1 \
	    || { tail -20 $(FUNC_ECO_CONES_DIR)/cones.log; exit 1; }
	@grep "^Cones:" $(FUNC_ECO_CONES_DIR)/cones.log

func-eco-cones: $(FUNC_ECO_PATCH)

# The cones copied into the routed layout, placed, routed and repaired
FUNC_ECO_INPUTS := $(ECO_DB) $(FUNC_ECO_PATCH) $(STAGE_COMMON) flow/func_eco.tcl flow/eco1_settings.tcl \
                   $(FUNC_ECO_SETTINGS)

$(FUNC_ECO_DIR)/inputs.md5: $(ECO_DB) $(FUNC_ECO_PATCH) FORCE
	$(call stamp,$@,$(FUNC_ECO_INPUTS),$(PNR_VERSION))

$(FUNC_ECO_DB): $(FUNC_ECO_DIR)/inputs.md5
	@echo "Functional ECO on $(ECO_DB)"
	@rm -f $@
	@$(call run_layout_script,flow/func_eco.tcl,$(FUNC_ECO_DIR),$(FUNC_ECO_DIR)/func_eco.log, \
	    INPUT_DB=$(ECO_DB) PATCH_FILE=$(FUNC_ECO_PATCH) ECO1_HOOKS=$(FUNC_ECO_SETTINGS) $(MODES_ENV))
	@grep -E "^(ECO|Timing|Limits|Route):? " $(FUNC_ECO_DIR)/func_eco.log \
	    | grep -vE "^ECO: (moved|rerouted) |clocked from|joins scan"

func-eco: $(FUNC_ECO_DB)

endif
