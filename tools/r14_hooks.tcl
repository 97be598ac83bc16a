# ==================================================================
# r14_hooks.tcl : laypnr settings of release 1.4
# ==================================================================

# laypnr's repair_timing -hold pads endpoints that already meet the hold
# margin, for coupling and variation that sign-off does not time
# (RSZ-9495).  In release 1.2's global route stage that took 858
# buffers; in a trial of release 1.4's settings the stage's repair found
# 7 endpoints under a margin of 3 ps and added 1,170 buffers, ending at
# +7.6 ps.  -hold_missed_only keeps the tree and global route stages'
# hold repair to the endpoints under the margin, as ECO_HOLD_OPTIONS
# already does in the ECO stage (flow/r14_steps.tcl adds it).
set HOLD_REPAIR_OPTIONS {-hold_missed_only}
