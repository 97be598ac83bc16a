# ==================================================================
# r12_settings.tcl : release 1.2 settings over the release's
# ==================================================================

# Read after flow/settings.tcl by every layout stage of release 1.2.

# ------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------

# Release 1.1's function left the first layout at +31.9 ps after the
# tree, against +80.1 ps for release 1.0, with repair idle above its
# 10 ps margin.  Repair after the tree and at global route now works to
# 70 ps, release 1.0's slack at global route: a trial of the tree stage
# reached +86.3 ps for 1.7 points more SLVT and no more area.
set SETUP_MARGIN       70

# Hold at FF fell by 1.8 ps from global to detailed route in the first
# layout (+10.1 to +8.3 ps).  Repair before routing to 12 ps leaves about
# release 1.0's +10.2 ps after extraction, which a top that times the
# block flat needs, since it may read hold a few ps worse.
set HOLD_MARGIN        12
