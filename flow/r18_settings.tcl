# ==================================================================
# r18_settings.tcl : release 1.8's layout settings
# ==================================================================

# Read after release 1.6's settings by every layout stage of release 1.8,
# with flow/r17_steps.tcl.  The run record of releases 1.7 and 1.8 (R39)
# gives each trial.

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

# At release 1.6's density of 0.58, release 1.8's first sign-off (R38)
# read a cell area of 10,133 um2 against the goal of 10,131.7 um2 and a
# hold slack at FF of +3.6 ps against +4.4 ps, on scan_in[0] into the
# first flip-flop of chain 0.  With setup repair a few cells at a time,
# 0.58 left +12.0 ps of setup at SS, under the +20 ps that the release
# needs, and 0.60 left +29.1 ps, 10,128.5 um2 and +7.5 ps of hold.
set PLACE_DENSITY      0.60
