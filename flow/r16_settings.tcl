# ==================================================================
# r16_settings.tcl : release 1.6 settings over release 1.5's
# ==================================================================

# Read after release 1.5's settings by every layout stage of release
# 1.6, the 950 MHz grade of release 1.5.  Each value names the report
# that called for it.
