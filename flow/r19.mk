# ==================================================================
# r19.mk : releases 1.9 and 1.10, the overrun flag kept on a cut read
# ==================================================================

# Included after r17.mk.  Release 1.9 is release 1.7 with
# eco/stcd_r19.patch on top, which puts the overrun flag back after any
# read of STATUS answered with status 1 or 2.  Release 1.10 is release
# 1.9 at the 950 MHz grade, as release 1.8 is release 1.7.  Each runs
# release 1.5's or 1.6's rules, stages, settings and own checks in a
# make of its own, pointed at its folder, its patches and its sign-off
# configuration: make r19-TARGET runs r15-TARGET for release 1.9, and
# make r110-TARGET runs r16-TARGET for release 1.10.  Release 1.9 reads
# release 1.7's settings and its own after release 1.5's, and release
# 1.10 release 1.8's and its own after release 1.6's.

R19_DIR   := $(BUILD)/r19
R110_DIR  := $(BUILD)/r110
R19_PATCH := eco/stcd_r19.patch

R19_SETTINGS  := $(R17_SETTINGS)
R110_SETTINGS := $(R18_SETTINGS)

# Release 1.9's layout is release 1.7's, rebuilt in its own folder from
# release 1.7's netlist under release 1.7's settings, and release 1.10's
# is release 1.8's.  Between the routed ECO and the finish, a functional
# ECO copies the cones that the patch changed, found against the
# release's own netlist (flow/func_eco.mk), under
# flow/r19_eco_settings.tcl.  The equivalence check reads the final
# netlist, which holds the ECO.
R19_ECO_SETTINGS := flow/r19_eco_settings.tcl

R19_VARS = R15_DIR=$(R19_DIR) R15_RELEASE=1.9 \
           R15_PATCHES="$(R15_PATCH) $(R17_PATCH) $(R19_PATCH)" \
           R15_MORE_SETTINGS="$(R19_SETTINGS)" \
           R15_LAYOUT_DESIGN=$(R17_DIR)/src/design.json R15_LAYOUT_SYNTH_DIR=$(R17_DIR)/synth \
           R15_LAYOUT_PREREQ=r17-synth R15_FUNC_ECO_SETTINGS=$(R19_ECO_SETTINGS) \
           R15_EQUIV_NETLIST=$(R19_DIR)/final/$(DESIGN_NAME).v \
           R15_SIGNOFF_CONFIG=signoff/stcd_r19.toml R15_SIGNOFF_OUT=$(SIGNOFF_OUT)/r19 \
           R15_PICTURE=doc/layout_r19.png R15_FLOORPLAN_PICTURE=doc/floorplan_r19.png
R110_VARS = $(R19_VARS) R16_DIR=$(R110_DIR) R16_RELEASE=1.10 R16_PATCH=eco/stcd_r110.patch \
            R16_MORE_SETTINGS="$(R110_SETTINGS)" \
            R16_LAYOUT_DESIGN=$(R18_DIR)/src/design.json R16_LAYOUT_SYNTH_DIR=$(R18_DIR)/synth \
            R16_LAYOUT_PREREQ=r18-synth R16_FUNC_ECO_SETTINGS=$(R19_ECO_SETTINGS) \
            R16_EQUIV_NETLIST=$(R110_DIR)/final/$(DESIGN_NAME).v \
            R16_SIGNOFF_CONFIG=signoff/stcd_r110.toml R16_SIGNOFF_OUT=$(SIGNOFF_OUT)/r110 \
            R16_PICTURE=doc/layout_r110.png R16_FLOORPLAN_PICTURE=doc/floorplan_r110.png

.PHONY: r19 r110 r19-signoff r110-signoff r19-own-checks r110-own-checks

r19:
	@$(MAKE) --no-print-directory $(R19_VARS) r15

r110:
	@$(MAKE) --no-print-directory $(R110_VARS) r16

r19-%:
	@$(MAKE) --no-print-directory $(R19_VARS) r15-$*

r110-%:
	@$(MAKE) --no-print-directory $(R110_VARS) r16-$*

# ------------------------------------------------------------------
# Own checks and sign-off
# ------------------------------------------------------------------

# The ring check of r17.mk runs on releases 1.9's and 1.10's copies with
# the overrun case, and fails on release 1.5's and 1.7's.
r19-own-checks:
	@status=0; $(MAKE) --no-print-directory $(R19_VARS) r15-own-checks || status=1; \
	    $(MAKE) --no-print-directory ring-check || status=1; \
	    $(MAKE) --no-print-directory ring-check-bad || status=1; exit $$status

r110-own-checks:
	@status=0; $(MAKE) --no-print-directory $(R110_VARS) r16-own-checks || status=1; \
	    $(MAKE) --no-print-directory ring-check || status=1; \
	    $(MAKE) --no-print-directory ring-check-bad || status=1; exit $$status

# Release 1.0's layout, the frozen check's start, and the release from a
# clean checkout, the sign-off command on its configuration, then its
# own checks, whatever the command's verdict
r19-signoff:
	@status=0; $(MAKE) --no-print-directory $(R19_VARS) r15-signoff || status=1; \
	    $(MAKE) --no-print-directory ring-check || status=1; \
	    $(MAKE) --no-print-directory ring-check-bad || status=1; exit $$status

r110-signoff:
	@status=0; $(MAKE) --no-print-directory $(R110_VARS) r16-signoff || status=1; \
	    $(MAKE) --no-print-directory ring-check || status=1; \
	    $(MAKE) --no-print-directory ring-check-bad || status=1; exit $$status

# ------------------------------------------------------------------
# Final layouts for the hand-off set
# ------------------------------------------------------------------

R19_FINAL_DIR := $(R19_DIR)/final
R19_FINAL_DB  := $(R19_FINAL_DIR)/$(DESIGN_NAME).odb
R19_GDS       := $(R19_FINAL_DIR)/$(DESIGN_NAME).gds
R19_VIEWS_DIR := $(R19_DIR)/views
R19_VIEWS     := $(addprefix $(R19_VIEWS_DIR)/$(DESIGN_NAME),.lef _ss.lib _ff.lib)
R19_SPARE_ARGS = --plan $(SPARE_PLAN) --record $(R19_DIR)/spares/spares.txt \
                 --chains $(R19_DIR)/place/scan_chains.txt --lef $(FINAL_LEFS)

R110_FINAL_DIR := $(R110_DIR)/final
R110_FINAL_DB  := $(R110_FINAL_DIR)/$(DESIGN_NAME).odb
R110_GDS       := $(R110_FINAL_DIR)/$(DESIGN_NAME).gds
R110_VIEWS_DIR := $(R110_DIR)/views
R110_VIEWS     := $(addprefix $(R110_VIEWS_DIR)/$(DESIGN_NAME),.lef _ss.lib _ff.lib)
R110_SPARE_ARGS = --plan $(SPARE_PLAN) --record $(R110_DIR)/spares/spares.txt \
                  --chains $(R110_DIR)/place/scan_chains.txt --lef $(FINAL_LEFS)

# Inside make r19-TARGET and r110-TARGET, release 1.5's and 1.6's rules
# name these files already.
ifneq ($(R15_DIR),$(R19_DIR))
$(R19_FINAL_DB) $(R19_GDS) $(R19_VIEWS):
	@test -s $@ || { echo "Release 1.9: no $@, run make r19"; exit 1; }
endif

ifneq ($(R16_DIR),$(R110_DIR))
$(R110_FINAL_DB) $(R110_GDS) $(R110_VIEWS):
	@test -s $@ || { echo "Release 1.10: no $@, run make r110"; exit 1; }
endif

# ------------------------------------------------------------------
# Pictures of the cells that the functional ECO added
# ------------------------------------------------------------------

# $(call func_eco_picture,RELEASE DIR,IMAGE)
define func_eco_picture
env QT_QPA_PLATFORM=offscreen SETTINGS=flow/settings.tcl \
    DEF=$(1)/final/$(DESIGN_NAME).def CELLS=$(1)/func_eco/added_cells.txt \
    IMAGE=$(2) WIDTH=$(PICTURE_WIDTH) \
    openroad -threads 2 -exit -no_splash -no_init scripts/eco_picture.tcl \
    > $(1)/func_eco/picture.log 2>&1 \
    || { tail -5 $(1)/func_eco/picture.log; exit 1; }
endef

.PHONY: r19-eco-picture r110-eco-picture

r19-eco-picture: $(R19_FINAL_DB)
	@$(call func_eco_picture,$(R19_DIR),doc/eco_cells_r19.png)

r110-eco-picture: $(R110_FINAL_DB)
	@$(call func_eco_picture,$(R110_DIR),doc/eco_cells_r110.png)
