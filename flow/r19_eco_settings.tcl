# ==================================================================
# r19_eco_settings.tcl : functional ECO of releases 1.9 and 1.10
# ==================================================================

# Read last by flow/func_eco.tcl, after ECO 1's settings and the
# release's layout settings.

# New cells and nets are named after the release that adds them.
set ECO1_PREFIX      eco19

# The patch changes one point, the overrun flag's next value in the
# ring station, with about ten cells.  They are legalized beside their
# connections without spreading the placement, and only the nets that
# changed are routed again; ECO 1 spread and rerouted everything for
# about 9,700 cells.
set ECO1_SPREAD      0
set ECO1_REROUTE_ALL 0
