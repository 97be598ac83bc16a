# ==================================================================
# eco1.mk : release 1.1's patched source copy and its checks
# ==================================================================

# Included after backend.mk.  Release 1.0's RTL and scripts stay as they
# are; release 1.1's patch is applied to a copy of the sources, which
# every later release starts from.  ECO 1's layout rules, which brought
# the copy into release 1.0's routed layout, are in flow/eco1_layout.mk
# outside the build; they run at release 1.1's commit d7c2a81.

ECO1_PATCH ?= eco/stcd_eco1.patch
ECO1_DIR   ?= $(BUILD)/eco1

ECO1_SRC_DIR   := $(ECO1_DIR)/src
ECO1_SYNTH_DIR := $(ECO1_DIR)/synth

# Folders copied whole, and any other that the patch touches
ECO1_SOURCE_DIRS := rtl model tb

.PHONY: eco1-source eco1-synth

# ------------------------------------------------------------------
# Patched source copy
# ------------------------------------------------------------------

ECO1_DESIGN   := $(ECO1_SRC_DIR)/design.json
ECO1_TOUCHED   = $(shell sed -n 's|^+++ b/\([^/	]*\)/.*|\1|p' $(ECO1_PATCH) 2>/dev/null | sort -u)
ECO1_COPIED    = $(sort $(ECO1_SOURCE_DIRS) $(ECO1_TOUCHED))

$(ECO1_DIR)/source.md5: FORCE
	@test -s $(ECO1_PATCH) || { echo "ECO source: no patch $(ECO1_PATCH)"; exit 1; }
	$(call stamp,$@,$(ECO1_PATCH) $(DESIGN_JSON) scripts/eco_design.py \
	    $(shell find $(ECO1_COPIED) -type f 2>/dev/null | sort),$(ECO1_COPIED))

# A patch that does not apply exactly, hunk offsets aside, stops here.
$(ECO1_DESIGN): $(ECO1_DIR)/source.md5
	@echo "ECO source: $(ECO1_PATCH) on a copy of $(ECO1_COPIED)"
	@rm -rf $(ECO1_SRC_DIR)
	@mkdir -p $(ECO1_SRC_DIR)
	@cp -a $(ECO1_COPIED) $(DESIGN_JSON) $(ECO1_SRC_DIR)/
	@patch -p1 --forward --fuzz=0 --batch --no-backup-if-mismatch -d $(ECO1_SRC_DIR) \
	    < $(ECO1_PATCH) > $(ECO1_DIR)/patch.log 2>&1 \
	    || { cat $(ECO1_DIR)/patch.log; echo "ECO source: $(ECO1_PATCH) does not apply"; \
	         rm -rf $(ECO1_SRC_DIR); exit 1; }
	@sed 's/^/ECO source: /' $(ECO1_DIR)/patch.log
	@! find $(ECO1_SRC_DIR) -name '*.rej' | grep -q . \
	    || { echo "ECO source: rejected hunks"; rm -rf $(ECO1_SRC_DIR); exit 1; }
	@$(PYTHON_EXE) scripts/eco_design.py --design $(DESIGN_JSON) --copy $(ECO1_SRC_DIR) \
	    --out $@.tmp
	@mv -f $@.tmp $@

eco1-source: $(ECO1_DESIGN)

# ------------------------------------------------------------------
# Synthesis of the copy
# ------------------------------------------------------------------

# The release's synthesis rule, script and constraints, run on the copy's
# design description.  Its content stamp keeps the netlist while the
# patched sources stay the same.
ECO1_NETLIST := $(ECO1_SYNTH_DIR)/$(DESIGN_NAME).v

$(ECO1_SYNTH_DIR)/done.md5: $(ECO1_DESIGN) FORCE
	@$(MAKE) --no-print-directory synth DESIGN_JSON=$(ECO1_DESIGN) SYNTH_DIR=$(ECO1_SYNTH_DIR)
	$(call stamp,$@,$(ECO1_NETLIST),)

eco1-synth: $(ECO1_SYNTH_DIR)/done.md5

# ------------------------------------------------------------------
# Model study and long exact runs
# ------------------------------------------------------------------

# Outside CI: the study takes about 25 minutes on six cores.
STUDY_DIR   ?= $(BUILD)/model_study
STUDY_JOBS  ?= 6
STUDY_FILES := tb/stcd_tb_pkg.sv eco/study/stcd_study_pkg.sv eco/study/stcd_study_tb.sv

.PHONY: model-study exact-long exact-release10

model-study: $(ECO1_DESIGN)
	@mkdir -p $(STUDY_DIR)
	@echo "Model study: release 1.0 and 1.1 models"
	@$(call build_program,$(STUDY_DIR)/release10,stcd_study_tb,model/stcd_model_pkg.sv $(STUDY_FILES))
	@$(call build_program,$(STUDY_DIR)/release11,stcd_study_tb,$(ECO1_SRC_DIR)/model/stcd_model_pkg.sv $(STUDY_FILES))
	@$(PYTHON_EXE) scripts/model_study.py --release10 $(STUDY_DIR)/release10/Vstcd_study_tb \
	    --release11 $(STUDY_DIR)/release11/Vstcd_study_tb --jobs $(STUDY_JOBS) --out $(STUDY_DIR)

# The exact run of the patched testbench at 256 sets of step sizes 6 and
# 7 (4,096 frames), on release 1.1, and its own run on release 1.0's RTL
# and model, which must fail the exact check.
EXACT_DIR     ?= $(BUILD)/exact
EXACT_LONG    := +test=exact +sets=256 +step_high=7 +period_ns=1.176
ECO1_SIM_LIST  = $(addprefix $(ECO1_SRC_DIR)/,$(shell grep -v '^//' $(ECO1_SRC_DIR)/tb/sim.f))
RELEASE10_SIM  = $(patsubst $(ECO1_SRC_DIR)/rtl/%,rtl/%,$(patsubst $(ECO1_SRC_DIR)/model/%,model/%,$(ECO1_SIM_LIST)))

# $(call exact_run,NAME,FILES,PLUSARGS)
define exact_run
mkdir -p $(EXACT_DIR); \
$(call build_program,$(EXACT_DIR)/$(1),stcd_tb,$(2)); \
$(EXACT_DIR)/$(1)/Vstcd_tb +verilator+seed+1 $(3) > $(EXACT_DIR)/$(1).run.log 2>&1; \
grep -E "exact:|not decoded|BENCH" $(EXACT_DIR)/$(1).run.log | head -12
endef

exact-long: $(ECO1_DESIGN)
	@echo "Exact run, long form, release 1.1"
	@$(call exact_run,long11,$(ECO1_SIM_LIST),$(EXACT_LONG)); \
	    if grep -q "^BENCH PASS" $(EXACT_DIR)/long11.run.log \
	        && ! grep -q "^BENCH FAIL" $(EXACT_DIR)/long11.run.log; then \
	        echo "Exact run: PASS on release 1.1"; \
	    else echo "Exact run: FAIL on release 1.1"; exit 1; fi

exact-release10: $(ECO1_DESIGN)
	@echo "Exact run on release 1.0's RTL and model, which must fail"
	@$(call exact_run,release10,$(RELEASE10_SIM),+test=exact +period_ns=1.176); \
	    if grep -q "high-SNR frame not decoded as sent" $(EXACT_DIR)/release10.run.log \
	        && ! grep -q "^BENCH PASS" $(EXACT_DIR)/release10.run.log; then \
	        echo "Exact run: release 1.0 fails the exact check, as it must"; \
	    else echo "Exact run: release 1.0 passed the exact check"; exit 1; fi

# ------------------------------------------------------------------
# Update of the patched RTL against the model
# ------------------------------------------------------------------

# Every input of the LMS update at 16 and 8 states, and the same run on
# an update whose shift is left as the floor, which must fail.
LMS_CHECK_DIR  := $(ECO1_DIR)/lms_check
LMS_CHECK_TB   := eco/stcd_lms_check_tb.sv
LMS_CHECK_BAD  := tests/cases/lms_check_bad/floor_shift.sed
LMS_CHECK_RTL   = $(ECO1_SRC_DIR)/rtl/stcd_pkg.sv $(ECO1_SRC_DIR)/model/stcd_model_pkg.sv

.PHONY: lms-check lms-check-bad

lms-check: $(ECO1_DESIGN)
	@mkdir -p $(LMS_CHECK_DIR)
	@for states in 16 8; do \
	    $(call sim_check,stcd_lms_check_tb,$(LMS_CHECK_RTL) $(ECO1_SRC_DIR)/rtl/stcd_lms.sv $(LMS_CHECK_TB),$(LMS_CHECK_DIR)/states$$states.log,-G STATES=$$states); \
	    status=$$?; grep "^LMS check:" $(LMS_CHECK_DIR)/states$$states.log; \
	    [ $$status -eq 0 ] && grep -q "^LMS CHECK PASS" $(LMS_CHECK_DIR)/states$$states.log \
	        || { echo "LMS check: FAIL at $$states states"; exit 1; }; \
	done

lms-check-bad: $(ECO1_DESIGN)
	@mkdir -p $(LMS_CHECK_DIR)/bad
	@sed -f $(LMS_CHECK_BAD) $(ECO1_SRC_DIR)/rtl/stcd_lms.sv > $(LMS_CHECK_DIR)/bad/stcd_lms.sv
	@! cmp -s $(ECO1_SRC_DIR)/rtl/stcd_lms.sv $(LMS_CHECK_DIR)/bad/stcd_lms.sv \
	    || { echo "LMS check: $(LMS_CHECK_BAD) changed nothing"; exit 1; }
	@$(call sim_check,stcd_lms_check_tb,$(LMS_CHECK_RTL) $(LMS_CHECK_DIR)/bad/stcd_lms.sv $(LMS_CHECK_TB),$(LMS_CHECK_DIR)/bad/sim.log,); \
	    if [ $$? -ne 0 ] && grep -q "^LMS CHECK FAIL" $(LMS_CHECK_DIR)/bad/sim.log; then \
	        echo "LMS check: the floor shift was found"; \
	    else echo "LMS check: the floor shift was missed"; exit 1; fi

# ------------------------------------------------------------------
# Checks of the copy
# ------------------------------------------------------------------

ECO1_SIGNOFF_CONFIG := signoff/stcd_eco1.toml

.PHONY: eco1-test eco1-reset-xcheck

# The landing test of the patched copy: its design description and
# testbench
eco1-test: $(ECO1_DESIGN)
	signoff run $(ECO1_SIGNOFF_CONFIG) --only design,bench --out $(SIGNOFF_OUT)/eco1-test

eco1-reset-xcheck: $(ECO1_DESIGN)
	@$(MAKE) --no-print-directory reset-xcheck DESIGN_JSON=$(ECO1_DESIGN) \
	    RESET_XCHECK_DIR=$(ECO1_DIR)/reset_xcheck
