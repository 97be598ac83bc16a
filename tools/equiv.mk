# ==================================================================
# equiv.mk : equivalence of the placed netlist with the RTL
# ==================================================================

EQCHECK        := eqcheck
EQUIV_DIR      ?= $(BUILD)/equiv
EQUIV_NETLIST  := $(PLACE_DIR)/$(DESIGN_NAME).v
EQUIV_BAD_EDIT ?= tests/cases/equiv_bad/invert_smp_ready.sed
EQUIV_JOB      ?= tools/equiv_job.yaml

# A pass takes about two minutes.  The known fault of EQUIV_BAD_EDIT
# takes nearly four before its trace is found, so the budget is seven.
EQUIV_BUDGET_S ?= 420

# Scan outputs are rewired in the layout and are not compared.  Their
# port buffers stay in the copy of the netlist, with open outputs.
EQUIV_REMOVED_PORT := scan_out

# The layout's slow-corner libraries hold every cell of the netlist and
# the RAMs.
EQUIV_LIBS = $(shell echo 'source flow/settings.tcl; puts $$SLOW_LIB_FILES' | tclsh)

empty :=
space := $(empty) $(empty)
comma := ,

.PHONY: equivalence equivalence-bad equivalence-inputs

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

# eqcheck takes its inputs only from a folder below its working folder,
# so the hints of synthesis are copied into in/ beside the two designs.
equivalence-inputs: $(PLACE_DB)
	@test -n "$(strip $(EQUIV_LIBS))" || { echo "no libraries from flow/settings.tcl"; exit 1; }
	@rm -rf $(EQUIV_DIR)/in
	@mkdir -p $(EQUIV_DIR)/in
	@$(SYNTH) ref --top $(DESIGN_NAME) $(addprefix --lib ,$(EQUIV_LIBS)) -G STATES=$(STATES) \
	    $(addprefix -I ,$(RTL_INC)) $(addprefix -D ,$(RTL_DEFINES)) \
	    --remove-port $(EQUIV_REMOVED_PORT) --threads $(THREADS) \
	    --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) \
	    > $(EQUIV_DIR)/reference.log 2>&1 \
	    || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }
	@grep -Ev "^(wire|memory|module|file) " $(EQUIV_DIR)/in/findings.txt | sed 's/^/Reference: /'
	@sed -e '/^ *$(EQUIV_REMOVED_PORT),$$/d' \
	     -e '/^ *output \[[0-9]*:0\] $(EQUIV_REMOVED_PORT);$$/d' \
	     -e '/^ *assign $(EQUIV_REMOVED_PORT)\[/d' \
	     -e 's/($(EQUIV_REMOVED_PORT)\[[0-9]*\])/()/' \
	     $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/net.v
	@! grep -qw "$(EQUIV_REMOVED_PORT)" $(EQUIV_DIR)/in/net.v \
	    || { echo "$(EQUIV_REMOVED_PORT) is still in the netlist copy"; exit 1; }
	@cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages

# ------------------------------------------------------------------
# Check
# ------------------------------------------------------------------

# $(call run_equivalence,NAME,NETLIST): writes NAME.yaml from the job
# template for in/NETLIST and runs eqcheck on it, in the real path of
# EQUIV_DIR because eqcheck refuses a symbolic link, such as a build
# folder that links to a cache.  The exit code is left in status.
define run_equivalence
cd "$$(realpath $(EQUIV_DIR))" \
    && sed -e 's|@TOP@|$(DESIGN_NAME)|' -e 's|@NETLIST@|$(2)|' \
           -e 's|@LIBERTY@|$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))|' \
           -e 's|@THREADS@|$(THREADS)|' -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' -e 's|@NAME@|$(1)|' \
           $(CURDIR)/$(EQUIV_JOB) > $(1).yaml \
    && $(EQCHECK) --config $(1).yaml > $(1).out 2>&1; status=$$?; \
    grep -E "diagnosis|Found difference for|Verdict" $(1).out | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] //'
endef

# Only exit 0 passes.  No answer within the budget (exit 2) fails like a
# difference.
equivalence: equivalence-inputs
	@echo "Equivalence: $(EQUIV_NETLIST) against the RTL"
	@$(call run_equivalence,equivalence,net.v); \
	    [ $$status -eq 0 ] || echo "Equivalence: exit $$status, see $(EQUIV_DIR)/equivalence.out"; \
	    exit $$status

# The same check on a netlist with a known fault, which passes only if
# eqcheck finds the difference (exit 1).
equivalence-bad: equivalence-inputs
	@echo "Equivalence: $(EQUIV_BAD_EDIT) must fail"
	@sed -f $(EQUIV_BAD_EDIT) $(EQUIV_DIR)/in/net.v > $(EQUIV_DIR)/in/net_bad.v
	@! cmp -s $(EQUIV_DIR)/in/net.v $(EQUIV_DIR)/in/net_bad.v \
	    || { echo "$(EQUIV_BAD_EDIT) changed nothing"; exit 1; }
	@$(call run_equivalence,equivalence_bad,net_bad.v); \
	    if [ $$status -eq 1 ]; then echo "Equivalence: the fault was found"; \
	    else echo "Equivalence: the fault was missed (exit $$status)"; exit 1; fi

# ------------------------------------------------------------------
# Release 1.5
# ------------------------------------------------------------------

# Release 1.5's placed netlist against its own RTL, with the hints of its
# synthesis, and the same check with the release's known fault
# (smp_ready inverted), which must fail.  A release whose layout takes a
# functional ECO after routing names its final netlist in
# R15_EQUIV_NETLIST (flow/r19.mk).
R15_EQUIV_NETLIST ?=
R15_EQUIV = $(MAKE) --no-print-directory -o $(R15_DIR)/place/$(DESIGN_NAME).odb BUILD=$(R15_DIR) \
            DESIGN_JSON=$(R15_DESIGN) SYNTH_DIR=$(R15_SYNTH_DIR) EQUIV_DIR=$(R15_DIR)/equiv \
            $(if $(R15_EQUIV_NETLIST),EQUIV_NETLIST=$(R15_EQUIV_NETLIST))

.PHONY: r15-equivalence r15-equivalence-bad r15-equivalence-closed-gate r15-equivalence-r11

r15-equivalence: r15-place $(if $(R15_EQUIV_NETLIST),r15-finish)
	@$(R15_EQUIV) equivalence

r15-equivalence-bad: r15-place $(if $(R15_EQUIV_NETLIST),r15-finish)
	@$(R15_EQUIV) equivalence-bad

# The gains gate of one state held closed.  The search ends undecided
# within its budget, since the survivor's gains first differ at a frame's
# first step and reach a port many cycles later; the gate check and the
# gate proof find this kind of fault, and this target is not among the
# release's checks.
r15-equivalence-closed-gate: r15-place
	@$(R15_EQUIV) equivalence-bad EQUIV_BAD_EDIT=tests/cases/equiv_r15_bad/close_gains_gate.sed

# The same netlist against release 1.1's RTL, with clock gates read as
# enables.  This ends undecided: the registered enables of the branch
# metrics and the delay pipeline hold only under an invariant that the
# search does not find, so the RTL change is proved by the gate proof
# instead, and this target is not among the release's checks.
r15-equivalence-r11: r15-place eco1-source
	@$(MAKE) --no-print-directory -o $(R15_DIR)/place/$(DESIGN_NAME).odb BUILD=$(R15_DIR) \
	    DESIGN_JSON=$(ECO1_DESIGN) SYNTH_DIR=$(R15_SYNTH_DIR) EQUIV_DIR=$(R15_DIR)/equiv_r11 \
	    EQUIV_JOB=tools/equiv_r15_job.yaml equivalence
