# ==================================================================
# handoff.mk : hand-off set for chip integration
# ==================================================================

# Included after backend.mk, whose final layout and views it collects.
# The set follows the layout's content stamps like any later stage.  To
# collect a layout that is already built without remaking it, give make
# -o with the full path of the final database (build/final/stcd.odb).

# RELEASE=1.2 collects the new layout of flow/r12.mk, with the map of
# its spare cells, into a folder of its own, RELEASE=1.3 the 950 MHz
# grade of flow/g950.mk, with its spare map and its functional
# constraints, RELEASE=1.4 the power and hold recovery of flow/r14.mk,
# with release 1.2's spare map, RELEASE=1.5 the clock-gated respin of
# flow/r15.mk, with its own spare map, RELEASE=1.6 the 950 MHz grade of
# release 1.5 (flow/r16.mk), with its spare map and the grade's
# functional constraints, RELEASE=1.7 and 1.8 releases 1.5 and 1.6
# with the ring link's mended guard (flow/r17.mk), and RELEASE=1.9 and
# 1.10 releases 1.7 and 1.8 with the functional ECO that keeps the
# overrun flag (flow/r19.mk).  Release 1.1's set,
# from ECO 1's layout, is collected at its commit d7c2a81.
RELEASE ?= 1.0
HANDOFF_SDC_FUNC := $(SDC_FUNC)

ifeq ($(RELEASE),1.0)
HANDOFF_DIR            ?= $(BUILD)/handoff
HANDOFF_FINAL_DB       := $(FINAL_DB)
HANDOFF_FINAL_DIR      := $(FINAL_DIR)
HANDOFF_GDS_SOURCE     := $(GDS)
HANDOFF_VIEWS_DIR      := $(VIEWS_DIR)
HANDOFF_VIEWS_SOURCE   := $(VIEWS)
HANDOFF_SIGNOFF_REPORT ?= $(SIGNOFF_OUT)/full/report.json
else ifeq ($(RELEASE),1.2)
HANDOFF_DIR            ?= $(BUILD)/handoff-1.2
HANDOFF_FINAL_DB       := $(R12_FINAL_DB)
HANDOFF_FINAL_DIR      := $(R12_FINAL_DIR)
HANDOFF_GDS_SOURCE     := $(R12_GDS)
HANDOFF_VIEWS_DIR      := $(R12_VIEWS_DIR)
HANDOFF_VIEWS_SOURCE   := $(R12_VIEWS)
HANDOFF_SIGNOFF_REPORT ?= $(SIGNOFF_OUT)/r12/report.json
HANDOFF_SPARE_ARGS      = $(R12_SPARE_ARGS)
else ifeq ($(RELEASE),1.3)
HANDOFF_DIR            ?= $(BUILD)/handoff-1.3
HANDOFF_FINAL_DB       := $(G950_FINAL_DB)
HANDOFF_FINAL_DIR      := $(G950_FINAL_DIR)
HANDOFF_GDS_SOURCE     := $(G950_GDS)
HANDOFF_VIEWS_DIR      := $(G950_VIEWS_DIR)
HANDOFF_VIEWS_SOURCE   := $(G950_VIEWS)
HANDOFF_SIGNOFF_REPORT ?= $(SIGNOFF_OUT)/g950/report.json
HANDOFF_SPARE_ARGS      = $(G950_SPARE_ARGS)
HANDOFF_SDC_FUNC       := $(G950_SDC)
else ifeq ($(RELEASE),1.4)
HANDOFF_DIR            ?= $(BUILD)/handoff-1.4
HANDOFF_FINAL_DB       := $(R14_FINAL_DB)
HANDOFF_FINAL_DIR      := $(R14_FINAL_DIR)
HANDOFF_GDS_SOURCE     := $(R14_GDS)
HANDOFF_VIEWS_DIR      := $(R14_VIEWS_DIR)
HANDOFF_VIEWS_SOURCE   := $(R14_VIEWS)
HANDOFF_SIGNOFF_REPORT ?= $(SIGNOFF_OUT)/r14/report.json
HANDOFF_SPARE_ARGS      = $(R12_SPARE_ARGS)
else ifeq ($(RELEASE),1.5)
HANDOFF_DIR            ?= $(BUILD)/handoff-1.5
HANDOFF_FINAL_DB       := $(R15_FINAL_DB)
HANDOFF_FINAL_DIR      := $(R15_FINAL_DIR)
HANDOFF_GDS_SOURCE     := $(R15_GDS)
HANDOFF_VIEWS_DIR      := $(R15_VIEWS_DIR)
HANDOFF_VIEWS_SOURCE   := $(R15_VIEWS)
HANDOFF_SIGNOFF_REPORT ?= $(SIGNOFF_OUT)/r15/report.json
HANDOFF_SPARE_ARGS      = $(R15_SPARE_ARGS)
else ifeq ($(RELEASE),1.6)
HANDOFF_DIR            ?= $(BUILD)/handoff-1.6
HANDOFF_FINAL_DB       := $(R16_FINAL_DB)
HANDOFF_FINAL_DIR      := $(R16_FINAL_DIR)
HANDOFF_GDS_SOURCE     := $(R16_GDS)
HANDOFF_VIEWS_DIR      := $(R16_VIEWS_DIR)
HANDOFF_VIEWS_SOURCE   := $(R16_VIEWS)
HANDOFF_SIGNOFF_REPORT ?= $(SIGNOFF_OUT)/r16/report.json
HANDOFF_SPARE_ARGS      = $(R16_SPARE_ARGS)
HANDOFF_SDC_FUNC       := $(G950_SDC)
else ifeq ($(RELEASE),1.7)
HANDOFF_DIR            ?= $(BUILD)/handoff-1.7
HANDOFF_FINAL_DB       := $(R17_FINAL_DB)
HANDOFF_FINAL_DIR      := $(R17_FINAL_DIR)
HANDOFF_GDS_SOURCE     := $(R17_GDS)
HANDOFF_VIEWS_DIR      := $(R17_VIEWS_DIR)
HANDOFF_VIEWS_SOURCE   := $(R17_VIEWS)
HANDOFF_SIGNOFF_REPORT ?= $(SIGNOFF_OUT)/r17/report.json
HANDOFF_SPARE_ARGS      = $(R17_SPARE_ARGS)
else ifeq ($(RELEASE),1.8)
HANDOFF_DIR            ?= $(BUILD)/handoff-1.8
HANDOFF_FINAL_DB       := $(R18_FINAL_DB)
HANDOFF_FINAL_DIR      := $(R18_FINAL_DIR)
HANDOFF_GDS_SOURCE     := $(R18_GDS)
HANDOFF_VIEWS_DIR      := $(R18_VIEWS_DIR)
HANDOFF_VIEWS_SOURCE   := $(R18_VIEWS)
HANDOFF_SIGNOFF_REPORT ?= $(SIGNOFF_OUT)/r18/report.json
HANDOFF_SPARE_ARGS      = $(R18_SPARE_ARGS)
HANDOFF_SDC_FUNC       := $(G950_SDC)
else ifeq ($(RELEASE),1.9)
HANDOFF_DIR            ?= $(BUILD)/handoff-1.9
HANDOFF_FINAL_DB       := $(R19_FINAL_DB)
HANDOFF_FINAL_DIR      := $(R19_FINAL_DIR)
HANDOFF_GDS_SOURCE     := $(R19_GDS)
HANDOFF_VIEWS_DIR      := $(R19_VIEWS_DIR)
HANDOFF_VIEWS_SOURCE   := $(R19_VIEWS)
HANDOFF_SIGNOFF_REPORT ?= $(SIGNOFF_OUT)/r19/report.json
HANDOFF_SPARE_ARGS      = $(R19_SPARE_ARGS)
else ifeq ($(RELEASE),1.10)
HANDOFF_DIR            ?= $(BUILD)/handoff-1.10
HANDOFF_FINAL_DB       := $(R110_FINAL_DB)
HANDOFF_FINAL_DIR      := $(R110_FINAL_DIR)
HANDOFF_GDS_SOURCE     := $(R110_GDS)
HANDOFF_VIEWS_DIR      := $(R110_VIEWS_DIR)
HANDOFF_VIEWS_SOURCE   := $(R110_VIEWS)
HANDOFF_SIGNOFF_REPORT ?= $(SIGNOFF_OUT)/r110/report.json
HANDOFF_SPARE_ARGS      = $(R110_SPARE_ARGS)
HANDOFF_SDC_FUNC       := $(G950_SDC)
else ifeq ($(RELEASE),1.1)
$(error RELEASE 1.1: ECO 1's layout rules are outside the build; collect its set at commit d7c2a81)
else
$(error RELEASE is 1.0 or 1.2 to 1.10, not $(RELEASE))
endif

HANDOFF_BAD_DIR ?= $(HANDOFF_DIR)-bad
HANDOFF_THREADS ?= 4
HANDOFF_TIMEOUT ?= 900

# Largest difference in ps between a worst slack of the hand-off SDC and
# that of the final layout's own report, once the router's delay for
# inputs that switch together is taken out of the latter (below).  What
# is left is the port budgets' reference register, which the hand-off
# SDC takes at SS alone and the layout over both corners (4.32 ps of
# shift setup at SS in release 1.3, 2.43 ps of shift hold at FF in
# release 1.4), and the two timers' arithmetic (0.15 ps).
HANDOFF_SLACK_TOLERANCE ?= 5

HANDOFF_FIGURES        ?= runs/signoff.csv

# The kit's clock gates give their rising CLK to GCLK arc a condition on
# ENA and SE, which the plain timer drops once scan_mode holds SE at 1,
# so that every gated register is untimed in shift.  The plain sessions
# read run-time copies of the sequential libraries without that
# condition, as sign-off does.
HANDOFF_LIB_DIR   := $(BUILD)/handoff-liberty
HANDOFF_LIB_STAMP := $(HANDOFF_LIB_DIR)/copied.txt
KIT_SLOW_LIBS     := $(call settings_value,SLOW_LIB_FILES)
KIT_FAST_LIBS     := $(call settings_value,FAST_LIB_FILES)
KIT_SEQ_LIBS      := $(foreach lib,$(KIT_SLOW_LIBS) $(KIT_FAST_LIBS),$(if $(findstring _SEQ_,$(notdir $(lib))),$(lib)))
handoff_libs       = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(notdir $(lib))),$(HANDOFF_LIB_DIR)/$(notdir $(lib)),$(lib)))
HANDOFF_SLOW_LIBS := $(call handoff_libs,$(KIT_SLOW_LIBS))
HANDOFF_FAST_LIBS := $(call handoff_libs,$(KIT_FAST_LIBS))

$(HANDOFF_LIB_STAMP): flow/settings.tcl
	@mkdir -p $(HANDOFF_LIB_DIR)
	@rm -f $@
	@for lib in $(KIT_SEQ_LIBS); do \
	    copy=$(HANDOFF_LIB_DIR)/$$(basename $$lib); \
	    sed '/^ *when : "(ENA) + (!ENA \* SE)";$$/d' $$lib > $$copy; \
	    removed=$$(( $$(wc -l < $$lib) - $$(wc -l < $$copy) )); \
	    [ $$removed -gt 0 ] || { echo "Hand-off: no clock gate condition found in $$lib"; exit 1; }; \
	    echo "$$(basename $$lib): $$removed conditions removed" >> $@.tmp; \
	done
	@mv $@.tmp $@

# The platform has one set of extraction rules, at nominal RC, and the
# flow and sign-off time every corner with it.
EXTRACTION_RULES := $(call settings_value,EXTRACTION_RULES)
SPEF_CORNER      := nominal

# ------------------------------------------------------------------
# Files of the set
# ------------------------------------------------------------------

HANDOFF_GDS      := $(HANDOFF_DIR)/$(DESIGN_NAME).gds
HANDOFF_LEF      := $(HANDOFF_DIR)/$(DESIGN_NAME).lef
HANDOFF_SS_LIB   := $(HANDOFF_DIR)/$(DESIGN_NAME)_ss.lib
HANDOFF_FF_LIB   := $(HANDOFF_DIR)/$(DESIGN_NAME)_ff.lib
HANDOFF_NETLIST  := $(HANDOFF_DIR)/$(DESIGN_NAME).v
HANDOFF_SPEF     := $(HANDOFF_DIR)/$(DESIGN_NAME)_$(SPEF_CORNER).spef
HANDOFF_PINS     := $(HANDOFF_DIR)/$(DESIGN_NAME)_pin_order.txt
HANDOFF_SDC      := $(HANDOFF_DIR)/$(DESIGN_NAME)_func.sdc $(HANDOFF_DIR)/$(DESIGN_NAME)_shift.sdc
HANDOFF_CHECKS   := $(HANDOFF_DIR)/logs/check_func.txt $(HANDOFF_DIR)/logs/check_shift.txt
HANDOFF_MANIFEST := $(HANDOFF_DIR)/$(DESIGN_NAME)_manifest.txt

HANDOFF_FILES := $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_SS_LIB) $(HANDOFF_FF_LIB) \
                 $(HANDOFF_NETLIST) $(HANDOFF_SPEF) $(HANDOFF_PINS) $(HANDOFF_SDC)

ifneq ($(filter 1.2 1.3 1.4 1.5 1.6 1.7 1.8 1.9 1.10,$(RELEASE)),)
HANDOFF_SPARES := $(HANDOFF_DIR)/$(DESIGN_NAME)_spares.txt
HANDOFF_FILES  += $(HANDOFF_SPARES)

# The spare map is written by the spare check from the final layout, and
# only if the check passes.
$(HANDOFF_SPARES): $(HANDOFF_FINAL_DB) scripts/spare_check.py $(SPARE_PLAN)
	@mkdir -p $(@D)/logs
	@$(PYTHON_EXE) scripts/spare_check.py $(HANDOFF_SPARE_ARGS) --def $(HANDOFF_FINAL_DIR)/$(DESIGN_NAME).def \
	    --map $@ > $(@D)/logs/spare_map.txt 2>&1 \
	    || { grep -E "^(spare_[a-z_]+|CHECK spares|Map):" $(@D)/logs/spare_map.txt; rm -f $@; exit 1; }
	@grep "^Map:" $(@D)/logs/spare_map.txt
endif

# ------------------------------------------------------------------
# Copies of the final layout
# ------------------------------------------------------------------

# The rules of the GDS and the views go by file dates, so a script that
# is merely touched would make them again from a layout that sign-off
# has judged already.  Here they are made only when missing or older
# than the final layout.
handoff_stale = $(shell for file in $(1); do [ $$file -nt $(HANDOFF_FINAL_DB) ] || echo $$file; done)
HANDOFF_REMAKE := $(call handoff_stale,$(HANDOFF_GDS_SOURCE) $(HANDOFF_VIEWS_SOURCE))

# $(call handoff_copy,SOURCE,LAYOUT VIEW): a copy is replaced only when
# its content differs, so that the checks on it run again only then.
define handoff_copy
@test -s $(1) || { echo "Hand-off: no $(1)"; exit 1; }
$(if $(2),@test $(1) -nt $(HANDOFF_FINAL_DB) || { echo "Hand-off: $(1) is older than $(HANDOFF_FINAL_DB) (make gds views)"; exit 1; })
@mkdir -p $(@D)
@cmp -s $(1) $@ || cp $(1) $@
endef

$(HANDOFF_GDS): $(HANDOFF_FINAL_DB) $(filter $(HANDOFF_GDS_SOURCE),$(HANDOFF_REMAKE)) FORCE
	$(call handoff_copy,$(HANDOFF_GDS_SOURCE),view)

$(HANDOFF_LEF): $(HANDOFF_FINAL_DB) $(filter %.lef,$(HANDOFF_REMAKE)) FORCE
	$(call handoff_copy,$(HANDOFF_VIEWS_DIR)/$(DESIGN_NAME).lef,view)

$(HANDOFF_SS_LIB): $(HANDOFF_FINAL_DB) $(filter %_ss.lib,$(HANDOFF_REMAKE)) FORCE
	$(call handoff_copy,$(HANDOFF_VIEWS_DIR)/$(DESIGN_NAME)_ss.lib,view)

$(HANDOFF_FF_LIB): $(HANDOFF_FINAL_DB) $(filter %_ff.lib,$(HANDOFF_REMAKE)) FORCE
	$(call handoff_copy,$(HANDOFF_VIEWS_DIR)/$(DESIGN_NAME)_ff.lib,view)

$(HANDOFF_NETLIST): $(HANDOFF_FINAL_DB) FORCE
	$(call handoff_copy,$(HANDOFF_FINAL_DIR)/$(DESIGN_NAME).v)

$(HANDOFF_SPEF): $(HANDOFF_FINAL_DB) FORCE
	$(call handoff_copy,$(HANDOFF_FINAL_DIR)/$(DESIGN_NAME).spef)

$(HANDOFF_PINS): flow/pin_order.txt
	$(call handoff_copy,$<)

# ------------------------------------------------------------------
# Constraints resolved for the routed macro
# ------------------------------------------------------------------

# $(call write_handoff_sdc,COMMITTED SDC)
define write_handoff_sdc
@echo "Hand-off SDC: $(notdir $@) from $(1)"
@mkdir -p $(HANDOFF_DIR)/logs
@env LIB_FILES="$(HANDOFF_SLOW_LIBS)" NETLIST=$(HANDOFF_NETLIST) SPEF=$(HANDOFF_SPEF) \
    TOP=$(DESIGN_NAME) SDC=$(1) OUT=$@ \
    timeout $(HANDOFF_TIMEOUT) sta -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff_sdc.tcl \
    > $(HANDOFF_DIR)/logs/write_$(notdir $@).log 2>&1 \
    || { tail -5 $(HANDOFF_DIR)/logs/write_$(notdir $@).log; rm -f $@; exit 1; }
endef

$(HANDOFF_DIR)/$(DESIGN_NAME)_func.sdc: $(HANDOFF_SDC_FUNC) $(HANDOFF_NETLIST) $(HANDOFF_SPEF) scripts/handoff_sdc.tcl $(HANDOFF_LIB_STAMP)
	$(call write_handoff_sdc,$(HANDOFF_SDC_FUNC))

$(HANDOFF_DIR)/$(DESIGN_NAME)_shift.sdc: $(SDC_SHIFT) $(HANDOFF_NETLIST) $(HANDOFF_SPEF) scripts/handoff_sdc.tcl $(HANDOFF_LIB_STAMP)
	$(call write_handoff_sdc,$(SDC_SHIFT))

# ------------------------------------------------------------------
# Layout's own timing, with and without joint switching
# ------------------------------------------------------------------

# The router's timer adds a delay on an arc when other inputs of the
# gate carry the same signal, as the ACS's decision bits do at its
# multiplexers and adders (5.56 ps of functional setup at SS in release
# 1.4, 4.32 ps of shift setup on one AO32x1 in release 1.0).  The plain
# timer has no such model and no SDC command gives it one.  The router
# therefore times the final layout again, as the final stage read it,
# with and without that delay, and the SDC check takes the difference
# into account.
HANDOFF_LAYOUT_TIMING := $(HANDOFF_DIR)/logs/layout_timing.txt

$(HANDOFF_LAYOUT_TIMING): $(HANDOFF_FINAL_DB) $(HANDOFF_FINAL_DIR)/$(DESIGN_NAME).spef \
        $(HANDOFF_SDC_FUNC) $(SDC_SHIFT) scripts/handoff_layout.tcl $(HANDOFF_TIMING_HOOKS)
	@echo "Hand-off layout timing: $(HANDOFF_FINAL_DB)"
	@mkdir -p $(@D)
	@env SLOW_LIBS="$(KIT_SLOW_LIBS)" FAST_LIBS="$(KIT_FAST_LIBS)" DB=$(HANDOFF_FINAL_DB) \
	    SPEF=$(HANDOFF_FINAL_DIR)/$(DESIGN_NAME).spef SDC_FUNC=$(HANDOFF_SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) \
	    HOOKS=$(HANDOFF_TIMING_HOOKS) OUT=$@ \
	    timeout $(HANDOFF_TIMEOUT) $(PNR) -exit -no_splash -threads $(HANDOFF_THREADS) scripts/handoff_layout.tcl \
	    > $(@D)/layout_timing.log 2>&1 \
	    || { tail -5 $(@D)/layout_timing.log; rm -f $@; exit 1; }

# ------------------------------------------------------------------
# SDC check
# ------------------------------------------------------------------

# $(call run_handoff_sta,MODE,SDC,CHECK,CORNER,LIBERTY,LAYOUT REPORT,LOG)
# runs one plain timing session and sets status.  Any warning in it
# fails, as does a session that ends without its PASS line.
define run_handoff_sta
env LIB_FILES="$(5)" NETLIST=$(HANDOFF_NETLIST) SPEF=$(HANDOFF_SPEF) TOP=$(DESIGN_NAME) \
    SDC=$(2) MODE=$(1) CHECK=$(3) CORNER=$(4) LAYOUT_REPORT=$(6) LAYOUT_TIMING=$(HANDOFF_LAYOUT_TIMING) \
    TOLERANCE=$(HANDOFF_SLACK_TOLERANCE) \
    timeout $(HANDOFF_TIMEOUT) sta -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff_sta.tcl \
    > $(7) 2>&1; \
status=$$?; \
grep "^handoff_sta: \(PASS\|FAIL\)" $(7); \
if grep -q "^Warning" $(7); then \
    grep "^Warning" $(7) | head -5; echo "handoff_sta: FAIL, warnings in $(7)" | tee -a $(7); status=1; \
fi; \
[ $$status -eq 0 ] && grep -q "^handoff_sta: PASS" $(7) || status=1
endef

# The tolerance is kept in a file of its own, so that a new value runs
# the checks again.
HANDOFF_TOLERANCE_FILE := $(HANDOFF_DIR)/logs/check_tolerance.txt

$(HANDOFF_TOLERANCE_FILE): FORCE
	@mkdir -p $(@D)
	@echo "$(HANDOFF_SLACK_TOLERANCE) ps" | cmp -s - $@ || echo "$(HANDOFF_SLACK_TOLERANCE) ps" > $@

# Setup at SS and hold at FF in each mode, against the layout's reports
# of that mode and corner
$(HANDOFF_CHECKS): $(HANDOFF_DIR)/logs/check_%.txt: $(HANDOFF_DIR)/$(DESIGN_NAME)_%.sdc \
        $(HANDOFF_NETLIST) $(HANDOFF_SPEF) scripts/handoff_sta.tcl $(HANDOFF_TOLERANCE_FILE) $(HANDOFF_LIB_STAMP) \
        $(HANDOFF_FINAL_DIR)/final_setup_%_slow.rpt $(HANDOFF_FINAL_DIR)/final_hold_%_fast.rpt $(HANDOFF_LAYOUT_TIMING)
	@echo "Hand-off SDC check: $*"
	@rm -f $@ $(HANDOFF_MANIFEST)
	@$(call run_handoff_sta,$*,$<,setup,SS,$(HANDOFF_SLOW_LIBS),$(HANDOFF_FINAL_DIR)/final_setup_$*_slow.rpt,$(@D)/sta_$*_setup.log); \
	    exit $$status
	@$(call run_handoff_sta,$*,$<,hold,FF,$(HANDOFF_FAST_LIBS),$(HANDOFF_FINAL_DIR)/final_hold_$*_fast.rpt,$(@D)/sta_$*_hold.log); \
	    exit $$status
	@grep -h "^handoff_sta: PASS" $(@D)/sta_$*_setup.log $(@D)/sta_$*_hold.log > $@

# ------------------------------------------------------------------
# Manifest
# ------------------------------------------------------------------

$(HANDOFF_MANIFEST): $(HANDOFF_FILES) $(HANDOFF_CHECKS) $(HANDOFF_LAYOUT_TIMING) scripts/handoff_manifest.py FORCE
	@python3 scripts/handoff_manifest.py --folder $(HANDOFF_DIR) --design $(DESIGN_NAME) \
	    --report $(HANDOFF_SIGNOFF_REPORT) --figures $(HANDOFF_FIGURES) \
	    --layout-def $(HANDOFF_FINAL_DIR)/$(DESIGN_NAME).def \
	    --spef $(HANDOFF_SPEF) --spef-corner $(SPEF_CORNER) --extraction-rules $(EXTRACTION_RULES) \
	    --sdc $(HANDOFF_SDC) --checks $(HANDOFF_CHECKS) --layout-timing $(HANDOFF_LAYOUT_TIMING) --out $@

.PHONY: handoff handoff-check-bad
handoff: $(HANDOFF_MANIFEST)
	@sed -n '/^Design/,/^$$/p' $(HANDOFF_MANIFEST)

# ------------------------------------------------------------------
# Check on altered constraints
# ------------------------------------------------------------------

# Each edit spoils the functional hand-off SDC in one way, and the check
# passes only if the setup session then fails.
HANDOFF_BAD_EDITS := $(sort $(wildcard tests/cases/handoff_sdc_bad/*.sed))

handoff-check-bad: $(HANDOFF_DIR)/$(DESIGN_NAME)_func.sdc $(HANDOFF_NETLIST) $(HANDOFF_SPEF) $(HANDOFF_LAYOUT_TIMING)
	@test -n "$(HANDOFF_BAD_EDITS)" || { echo "Hand-off SDC check: no edits in tests/cases/handoff_sdc_bad"; exit 1; }
	@mkdir -p $(HANDOFF_BAD_DIR)
	@missed=0; \
	for edit in $(HANDOFF_BAD_EDITS); do \
	    bad=$(HANDOFF_BAD_DIR)/$$(basename $$edit .sed).sdc; \
	    sed -f $$edit $< > $$bad; \
	    if cmp -s $< $$bad; then echo "Hand-off SDC check: $$edit changed nothing"; exit 1; fi; \
	    echo "Hand-off SDC check: $$edit must fail"; \
	    $(call run_handoff_sta,func,$$bad,setup,SS,$(HANDOFF_SLOW_LIBS),$(HANDOFF_FINAL_DIR)/final_setup_func_slow.rpt,$$bad.log); \
	    if [ $$status -ne 0 ] && grep -q "^handoff_sta: FAIL" $$bad.log; then \
	        echo "Hand-off SDC check: the fault was found"; \
	    else \
	        echo "Hand-off SDC check: the fault was missed"; missed=1; \
	    fi; \
	done; \
	exit $$missed
