# ==================================================================
# layout_hooks.tcl : settings that only laypnr takes
# ==================================================================

# On extracted wires, laypnr's repair_timing -hold also pads endpoints
# that meet the hold margin, for coupling and variation that sign-off
# does not time (RSZ-9495).  In R06 that added 1,066 buffers at 1,447
# endpoints whose worst slack was 9.7 ps against a margin of 5 ps.
# -hold_missed_only keeps the repair to endpoints under the margin.
set ECO_HOLD_OPTIONS {-hold_missed_only}
