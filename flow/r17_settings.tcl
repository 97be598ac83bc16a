# ==================================================================
# r17_settings.tcl : release 1.7's layout settings
# ==================================================================

# Read after release 1.5's settings by every layout stage of release 1.7.
# The run record of releases 1.7 and 1.8 (R36) gives each trial.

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

# ------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------

# Setup repair with the options of SETUP_REPAIR_OPTIONS added (the
# router's own, set in its hooks for release 1.7).  Why: after the tree
# the gains gates' enables missed by up to 49 ps at 17 endpoints, and the
# tree stage's repair then sized and swapped 11,297 cells, most on paths
# that met, which took SLVT from 3.5 % to 10.9 % of the cells and the
# setup at SS to +78.5 ps.  Repaired a few cells at a time, the same
# endpoints closed at global route with SLVT at 3.7 %.
if {[info commands r17_setup::repair_timing] eq ""} {
    namespace eval r17_setup {}
    rename repair_timing r17_setup::repair_timing
    proc repair_timing {args} {
        if {"-setup" in $args && [info exists ::SETUP_REPAIR_OPTIONS]} {
            foreach option $::SETUP_REPAIR_OPTIONS {
                if {$option ni $args} { lappend args $option }
            }
        }
        r17_setup::repair_timing {*}$args
    }
}
