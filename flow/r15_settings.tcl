# ==================================================================
# r15_settings.tcl : release 1.5's layout settings
# ==================================================================

# Read after release 1.4's settings by every layout stage of release 1.5.
# Each value names the report that called for it; the run record of
# release 1.5 gives the figures of each trial.

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

# Release 1.4 freed the kit's hold cells for its tree and later stages,
# on release 1.2's placement.  In release 1.5's first trial, placement
# repair put an HB1xp67 on scan_in[2] (rebuffer4240), and the floorplan
# check, which traces each chain through buffers and inverters, found
# five chains open.  Hold cells stay barred until the tree.
if {[info exists ::env(STAGE)] && $::env(STAGE) in {floorplan place}} {
    lappend DONT_USE_CELLS HB*_ASAP7*
}

# ------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------

# Release 1.4's setup margin of 40 ps left the second trial at +87.2 ps
# after the ECO stage, over four times the +20 ps that a metal fix on the
# spares needs, and its cell area 3 um2 under the goal.  At 30 ps the
# same placement ended global route with 26 um2 less area and 0.07 mW
# less power (the project's estimate), and the ECO stage at +52.7 ps.
set SETUP_MARGIN       30
