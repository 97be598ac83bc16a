# ==================================================================
# eco1_hooks.tcl : laypnr settings of functional ECO 1
# ==================================================================

# laypnr's repair_timing stops where a further step costs more area than
# the slack it gains, by its own exchange rate (RSZ-9933).  ECO 1's new
# paths from the delay register through the update stopped there at
# -39 ps, so its repair takes area more cheaply.
set ECO1_REPAIR_CONFIG {-area_per_period 20}
