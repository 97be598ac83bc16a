# ==================================================================
# g950_settings.tcl : 950 MHz grade settings over release 1.2's
# ==================================================================

# Read after flow/settings.tcl and flow/r12_settings.tcl by every layout
# stage of the grade.
