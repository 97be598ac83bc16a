# ==================================================================
# Makefile : STCD block build, checks and sign-off
# ==================================================================

SHELL := /bin/bash
.DEFAULT_GOAL := all

include flow/flow.mk
include tools/equiv.mk
include flow/backend.mk
include flow/func_eco.mk
include tools/checks.mk
include flow/own_checks.mk
include flow/eco1.mk
include flow/r12.mk
include flow/g950.mk
include flow/r14.mk
include flow/r15.mk
include tools/r15_checks.mk
include flow/r15_proof.mk
include flow/r16.mk
include tools/r16_checks.mk
include flow/r17.mk
include flow/r19.mk
include flow/handoff.mk

SIGNOFF_CONFIG := signoff/stcd.toml
SIGNOFF_OUT    := $(BUILD)/signoff-runs
# Thread count of the whole sign-off, pinned so that runs repeat; add
# --record to write the run's figures into runs/signoff.csv.
SIGNOFF_ARGS   ?= -j 8

.PHONY: all test mutants coverage ci-flow early signoff tools-present clean

all: place

# ------------------------------------------------------------------
# Function
# ------------------------------------------------------------------

# The landing test: lock, design description, every testbench run and coverage.
test:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/test

# Mutants and coverage of the testbench
MUTANT_CORES ?= 6

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(MUTANT_CORES) --out $(SIGNOFF_OUT)/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out $(SIGNOFF_OUT)/coverage

# ------------------------------------------------------------------
# Flow checks of every landing
# ------------------------------------------------------------------

early: $(PLACE_DB)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DIR)/$(DESIGN_NAME).def --out $(SIGNOFF_OUT)/early

ci-flow: flow-check equivalence early
	@$(MAKE) --no-print-directory scan-flush
	@$(MAKE) --no-print-directory reset-xcheck

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------

# The sign-off command, then the project's own checks, whatever the
# command's verdict
signoff: gds views
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/full; status=$$?; \
	    $(MAKE) --no-print-directory own-checks || status=1; exit $$status

tools-present:
	@for tool in signoff verilator openroad klayout python3 patch yosys-abc yosys sby yosys-smtbmc yices-smt2 $(TOOL_COMMANDS); do \
	    command -v $$tool > /dev/null || { echo "missing: $$tool"; exit 1; }; \
	done

clean:
	rm -rf $(SYNTH_DIR) $(FLOORPLAN_DIR) $(PLACE_DIR) $(CTS_DIR) $(GROUTE_DIR) $(ROUTE_DIR) \
	    $(ECO_DIR) $(FINAL_DIR) $(VIEWS_DIR) $(SIGNOFF_OUT)
