# ==================================================================
# r17_settings.tcl : release 1.7's layout settings
# ==================================================================

# Read after release 1.5's settings by every layout stage of release 1.7,
# with flow/r17_steps.tcl.  The run record of releases 1.7 and 1.8 (R36)
# gives each trial.

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

# At release 1.5's density of 0.62, release 1.7's netlist was placed with
# the registers of each gated clock 12 % further apart than in release
# 1.5's layout, and the tree's leaves, bounded by their slew, took 1,176
# where release 1.5 had 983 (1,381 tree buffers against 1,147).  At 0.64
# the tree took 1,146 buffers, and the hold buffers stayed at 775.  At
# 0.66 it took 1,201, with 944 hold buffers against the budget of 1,000.
set PLACE_DENSITY      0.64
