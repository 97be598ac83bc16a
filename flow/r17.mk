# ==================================================================
# r17.mk : releases 1.7 and 1.8, the ring link's guard mended
# ==================================================================

# Included after r15.mk and r16.mk.  Release 1.7 is release 1.5 with
# eco/stcd_r17.patch on top, which arms the core's request detector
# three cycles after its hold.  Release 1.8 is release 1.7 at the
# 950 MHz grade, as release 1.6 is release 1.5.  Each runs release
# 1.5's or 1.6's rules, stages, settings and own checks in a make of
# its own, pointed at its folder, its patches and its sign-off
# configuration: make r17-TARGET runs r15-TARGET for release 1.7, and
# make r18-TARGET runs r16-TARGET for release 1.8.  Release 1.7 reads
# its own settings after release 1.5's, and release 1.8 its own after
# release 1.6's.

R17_DIR   := $(BUILD)/r17
R18_DIR   := $(BUILD)/r18
R17_PATCH := eco/stcd_r17.patch

R17_SETTINGS := tools/r17_hooks.tcl flow/r17_steps.tcl flow/r17_settings.tcl
R18_SETTINGS := tools/r17_hooks.tcl flow/r17_steps.tcl flow/r18_settings.tcl

# A release of its own layout: no functional ECO (flow/r19.mk)
R17_OWN_LAYOUT := R15_LAYOUT_DESIGN= R15_LAYOUT_SYNTH_DIR= R15_LAYOUT_PREREQ= R15_FUNC_ECO_SETTINGS= \
                  R15_EQUIV_NETLIST= R16_LAYOUT_DESIGN= R16_LAYOUT_SYNTH_DIR= R16_LAYOUT_PREREQ= \
                  R16_FUNC_ECO_SETTINGS= R16_EQUIV_NETLIST=

R17_VARS = $(R17_OWN_LAYOUT) R15_DIR=$(R17_DIR) R15_RELEASE=1.7 R15_PATCHES="$(R15_PATCH) $(R17_PATCH)" \
           R15_MORE_SETTINGS="$(R17_SETTINGS)" \
           R15_SIGNOFF_CONFIG=signoff/stcd_r17.toml R15_SIGNOFF_OUT=$(SIGNOFF_OUT)/r17 \
           R15_PICTURE=doc/layout_r17.png R15_FLOORPLAN_PICTURE=doc/floorplan_r17.png
R18_VARS = $(R17_VARS) R16_DIR=$(R18_DIR) R16_RELEASE=1.8 R16_PATCH=eco/stcd_r18.patch \
           R16_MORE_SETTINGS="$(R18_SETTINGS)" \
           R16_SIGNOFF_CONFIG=signoff/stcd_r18.toml R16_SIGNOFF_OUT=$(SIGNOFF_OUT)/r18 \
           R16_PICTURE=doc/layout_r18.png R16_FLOORPLAN_PICTURE=doc/floorplan_r18.png

.PHONY: r17 r18 r17-signoff r18-signoff r17-own-checks r18-own-checks

r17:
	@$(MAKE) --no-print-directory $(R17_VARS) r15

r18:
	@$(MAKE) --no-print-directory $(R18_VARS) r16

r17-%:
	@$(MAKE) --no-print-directory $(R17_VARS) r15-$*

r18-%:
	@$(MAKE) --no-print-directory $(R18_VARS) r16-$*

# ------------------------------------------------------------------
# Ring reset check
# ------------------------------------------------------------------

# The ring station and the ring link of a source copy, with both reset
# synchronisers, after one answered write: a short ring reset, then a
# short core reset, with the request toggle reaching the link LAG core
# cycles after it leaves the station.  Any further access or response
# fails.  With the overrun case, a dropped request sets the overrun flag
# and a read of STATUS is cut by a core reset at 81 offsets around its
# last byte: the next read of STATUS must still find the flag unless the
# cut read's own answer carried it.  Releases 1.9's and 1.10's copies
# must pass with the overrun case at every lag up to two cycles (make
# ring-check), releases 1.7's and 1.8's without it, as they were signed
# off (make ring-check-r17).  Release 1.5's copy must fail at two cycles
# with a replayed access, and release 1.7's copy must fail the overrun
# case (make ring-check-bad).
RING_CHECK_TB    := eco/stcd_ring_reset_tb.sv
RING_CHECK_FILES  = $(addprefix $(1)/rtl/,stcd_sync2.sv stcd_reset_sync.sv stcd_clock_gate.sv \
                      stcd_ring_station.sv stcd_ring_link.sv) $(1)/tb/models/icg_model.v $(RING_CHECK_TB)
RING_CHECK_LAGS  := 0 1 2

# $(call ring_check,SOURCE COPY,LOG DIR,LAGS,OVERRUN CASE 0 OR 1): status
# in $$status
define ring_check
mkdir -p $(2); status=0; \
for lag in $(3); do \
    $(call sim_check,stcd_ring_reset_tb,$(call RING_CHECK_FILES,$(1)),$(2)/lag$$lag.log,-G LAG=$$lag -G OVERRUN_CASE=$(4)) \
        || status=1; \
    grep -h "^RING RESET CHECK" $(2)/lag$$lag.log | sed "s/^/lag $$lag: /"; \
    grep -q "^RING RESET CHECK PASS" $(2)/lag$$lag.log || status=1; \
done
endef

.PHONY: ring-check ring-check-r17 ring-check-bad

ring-check: r19-source r110-source
	@$(call ring_check,$(R19_DIR)/src,$(R19_DIR)/ring_check,$(RING_CHECK_LAGS),1); \
	    [ $$status -eq 0 ] || { echo "ring-check: FAIL on release 1.9"; exit 1; }
	@$(call ring_check,$(R110_DIR)/src,$(R110_DIR)/ring_check,$(RING_CHECK_LAGS),1); \
	    [ $$status -eq 0 ] || { echo "ring-check: FAIL on release 1.10"; exit 1; }
	@echo "ring-check: PASS on releases 1.9 and 1.10, with the overrun case"

ring-check-r17: r17-source r18-source
	@$(call ring_check,$(R17_DIR)/src,$(R17_DIR)/ring_check,$(RING_CHECK_LAGS),0); \
	    [ $$status -eq 0 ] || { echo "ring-check-r17: FAIL on release 1.7"; exit 1; }
	@$(call ring_check,$(R18_DIR)/src,$(R18_DIR)/ring_check,$(RING_CHECK_LAGS),0); \
	    [ $$status -eq 0 ] || { echo "ring-check-r17: FAIL on release 1.8"; exit 1; }
	@echo "ring-check-r17: PASS on releases 1.7 and 1.8, without the overrun case"

# Release 1.5's copy, whose detector is armed two cycles after its hold,
# must fail at a lag of two cycles with a further access, and release
# 1.7's copy, which clears the overrun flag on a read of STATUS answered
# with status 2, must fail the overrun case with the flag lost.
ring-check-bad: r15-source r17-source
	@$(call ring_check,$(R15_SRC_DIR),$(R15_DIR)/ring_check,2,0); \
	    log=$(R15_DIR)/ring_check/lag2.log; \
	    [ $$status -ne 0 ] && grep -q "^RING RESET CHECK FAIL: access without a request" $$log \
	        && echo "ring-check-bad: PASS, the replayed access was found on release 1.5" \
	        || { echo "ring-check-bad: FAIL, release 1.5's replay was missed"; exit 1; }
	@$(call ring_check,$(R17_DIR)/src,$(R17_DIR)/ring_check_overrun,0,1); \
	    log=$(R17_DIR)/ring_check_overrun/lag0.log; \
	    [ $$status -ne 0 ] && grep -q "^RING RESET CHECK FAIL: overrun flag: .*cut read answered 00a00900, next read of STATUS 00800900, expected 00800980" $$log \
	        && echo "ring-check-bad: PASS, the lost overrun flag was found on release 1.7" \
	        || { echo "ring-check-bad: FAIL, release 1.7's lost overrun flag was missed"; exit 1; }

# ------------------------------------------------------------------
# Own checks and sign-off
# ------------------------------------------------------------------

r17-own-checks:
	@status=0; $(MAKE) --no-print-directory $(R17_VARS) r15-own-checks || status=1; \
	    $(MAKE) --no-print-directory ring-check-r17 || status=1; \
	    $(MAKE) --no-print-directory ring-check-bad || status=1; exit $$status

r18-own-checks:
	@status=0; $(MAKE) --no-print-directory $(R18_VARS) r16-own-checks || status=1; \
	    $(MAKE) --no-print-directory ring-check-r17 || status=1; \
	    $(MAKE) --no-print-directory ring-check-bad || status=1; exit $$status

# Release 1.0's layout, the frozen check's start, and the release from a
# clean checkout, the sign-off command on its configuration, then its
# own checks, whatever the command's verdict
r17-signoff:
	@status=0; $(MAKE) --no-print-directory $(R17_VARS) r15-signoff || status=1; \
	    $(MAKE) --no-print-directory ring-check-r17 || status=1; \
	    $(MAKE) --no-print-directory ring-check-bad || status=1; exit $$status

r18-signoff:
	@status=0; $(MAKE) --no-print-directory $(R18_VARS) r16-signoff || status=1; \
	    $(MAKE) --no-print-directory ring-check-r17 || status=1; \
	    $(MAKE) --no-print-directory ring-check-bad || status=1; exit $$status

# ------------------------------------------------------------------
# Final layouts for the hand-off set
# ------------------------------------------------------------------

R17_FINAL_DIR := $(R17_DIR)/final
R17_FINAL_DB  := $(R17_FINAL_DIR)/$(DESIGN_NAME).odb
R17_GDS       := $(R17_FINAL_DIR)/$(DESIGN_NAME).gds
R17_VIEWS_DIR := $(R17_DIR)/views
R17_VIEWS     := $(addprefix $(R17_VIEWS_DIR)/$(DESIGN_NAME),.lef _ss.lib _ff.lib)
R17_SPARE_ARGS = --plan $(SPARE_PLAN) --record $(R17_DIR)/spares/spares.txt \
                 --chains $(R17_DIR)/place/scan_chains.txt --lef $(FINAL_LEFS)

R18_FINAL_DIR := $(R18_DIR)/final
R18_FINAL_DB  := $(R18_FINAL_DIR)/$(DESIGN_NAME).odb
R18_GDS       := $(R18_FINAL_DIR)/$(DESIGN_NAME).gds
R18_VIEWS_DIR := $(R18_DIR)/views
R18_VIEWS     := $(addprefix $(R18_VIEWS_DIR)/$(DESIGN_NAME),.lef _ss.lib _ff.lib)
R18_SPARE_ARGS = --plan $(SPARE_PLAN) --record $(R18_DIR)/spares/spares.txt \
                 --chains $(R18_DIR)/place/scan_chains.txt --lef $(FINAL_LEFS)

# Inside make r17-TARGET and r18-TARGET, release 1.5's and 1.6's rules
# name these files already.
ifneq ($(R15_DIR),$(R17_DIR))
$(R17_FINAL_DB) $(R17_GDS) $(R17_VIEWS):
	@test -s $@ || { echo "Release 1.7: no $@, run make r17"; exit 1; }
endif

ifneq ($(R16_DIR),$(R18_DIR))
$(R18_FINAL_DB) $(R18_GDS) $(R18_VIEWS):
	@test -s $@ || { echo "Release 1.8: no $@, run make r18"; exit 1; }
endif
