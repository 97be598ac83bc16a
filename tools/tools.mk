# ==================================================================
# tools.mk : command lines of the synthesis and layout tools
# ==================================================================

SYNTH := gatesyn
PNR   := laypnr

# Every tool command that the make targets call
TOOL_COMMANDS := $(SYNTH) $(PNR) eqcheck poppy

# Versions enter the stages' content stamps, so that a new tool redoes
# the stages that it runs.
SYNTH_VERSION = $(shell $(SYNTH) --version 2>/dev/null)
PNR_VERSION   = $(shell $(PNR) --version 2>/dev/null)

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

# $(call run_synthesis,OUT,SDC,STATES,RTL FILES,INCLUDE FOLDERS,DEFINES)
define run_synthesis
$(SYNTH) tools/synth.tcl TOP=$(DESIGN_NAME) OUT=$(1) SDC=$(2) STATES=$(3) \
    THREADS=$(THREADS) $(addprefix INC=,$(5)) $(addprefix DEFINE=,$(6)) $(4) \
    > $(1)/synth.log 2>&1 \
    || { tail -20 $(1)/synth.log; exit 1; }
endef

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------

# Settings that only this router knows, read by flow/run_stage.tcl after
# flow/settings.tcl
LAYOUT_HOOKS := tools/layout_hooks.tcl

# Release 1.4's settings that only this router knows, read after the
# release's own (flow/r14.mk)
R14_LAYOUT_HOOKS := tools/r14_hooks.tcl

# Settings that bring this router's timer to the plain timer's model, for
# the hand-off's timing of the final layout (flow/handoff.mk)
HANDOFF_TIMING_HOOKS := tools/handoff_hooks.tcl

# $(call run_layout,STAGE,RESULTS,ENVIRONMENT), where ENVIRONMENT holds
# NAME=value words for flow/run_stage.tcl.
define run_layout
env STAGE=$(1) RESULTS_DIR=$(2) DESIGN_NAME=$(DESIGN_NAME) LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(3) \
    $(PNR) -exit -no_splash -threads $(THREADS) -log $(2)/$(1).log \
    flow/run_stage.tcl > /dev/null 2>&1 \
    || { grep -B2 -A2 -i "error" $(2)/$(1).log | tail -20; exit 1; }
endef

# $(call run_check,SCRIPT,LOG,ENVIRONMENT): one of the project's checks,
# a Tcl script of OpenROAD commands, whose PASS and FAIL lines are shown.
define run_check
env $(3) $(PNR) -exit -no_splash $(1) > $(2) 2>&1; status=$$?; \
    grep -E "^(PASS|FAIL|CHECK)|^[a-z_]+: (PASS|FAIL)" $(2); exit $$status
endef

# $(call run_layout_script,SCRIPT,RESULTS,LOG,ENVIRONMENT): a layout
# script of its own, such as an ECO's, in place of flow/run_stage.tcl
define run_layout_script
env RESULTS_DIR=$(2) DESIGN_NAME=$(DESIGN_NAME) LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(4) \
    $(PNR) -exit -no_splash -threads $(THREADS) -log $(3) \
    $(1) > /dev/null 2>&1 \
    || { grep -B2 -A2 -i "error" $(3) | tail -20; exit 1; }
endef

# ------------------------------------------------------------------
# Simulator programs of the ECO's studies
# ------------------------------------------------------------------

# $(call build_program,FOLDER,TOP,FILES): a simulator program of its own,
# such as the model study's or the testbench's long runs
define build_program
poppy verilate --binary --timing -O3 --top-module $(2) -Wno-fatal -Wno-lint -Wno-style \
    -Mdir $(1) -j $(THREADS) $(3) > $(1).log 2>&1 \
    || { tail -20 $(1).log; exit 1; }
endef

# $(call sim_check,TOP,FILES,LOG,WORDS): a self-checking run of the
# simulator, in four states
define sim_check
poppy sim --top $(1) --threads 2 --build-threads 4 $(4) $(2) > $(3) 2>&1
endef
