# ==================================================================
# r16_settings.tcl : release 1.6 settings over release 1.5's
# ==================================================================

# Read after release 1.5's settings by every layout stage of release
# 1.6, the 950 MHz grade of release 1.5.  Each value names the report
# that called for it.

# ------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------

# Release 1.5 repaired setup to 30 ps at 1.176 ns.  At the grade's
# 1.052 ns the same margin sized data paths up past what sign-off needs
# (setup at SS well over the +20 ps goal after the ECO) and every cell
# sized up shortens the hold side of its paths: the hold repair then
# padded over 1,000 endpoints.  15 ps keeps setup above the goal with
# the ECO's own setup repair behind it.
set SETUP_MARGIN       15

# Hold before detailed routing is repaired on wires estimated from
# placement and global route, where release 1.4's 10 ps padded paths
# that the routed extraction finds already held; the ECO stage repairs
# to release 1.4's 10 ps (ECO_HOLD_MARGIN, unchanged) on the routed
# layout's own extraction.  The tree and global-route stages repair to
# 5 ps.
set HOLD_MARGIN        5
