# ==================================================================
# r17_steps.tcl : setup repair options of releases 1.7 and 1.8
# ==================================================================

# Read by every layout stage of releases 1.7 and 1.8 after their
# releases' settings, with the router's hooks of release 1.7.

# ------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------

# Setup repair with the options of SETUP_REPAIR_OPTIONS added (the
# router's own, set in its hooks for release 1.7).  Why: after the tree
# the gains gates' enables missed by up to 49 ps at 17 endpoints, and the
# tree stage's repair then sized and swapped 11,297 cells, most on paths
# that met, which took SLVT from 3.5 % to 10.9 % of the cells and the
# setup at SS to +78.5 ps.  Repaired a few cells at a time, the same
# endpoints closed at global route with SLVT at 3.7 %.  Release 1.8's
# first layout, at release 1.6's settings, kept SLVT at 14.6 % and came
# 1.3 um2 over its cell area goal; with this repair and the density of
# flow/r18_settings.tcl it kept 8.1 % and 3.2 um2 under the goal.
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
