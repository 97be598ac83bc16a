# ==================================================================
# r17_hooks.tcl : laypnr settings of releases 1.7 and 1.8
# ==================================================================

# Before detailed routing, laypnr's repair_timing -setup sizes all cells
# together (RSZ-9969), mostly on paths that meet.  On release 1.7's tree
# stage that changed 11,297 cells, 8,600 of them to another threshold
# voltage, to close 17 endpoints.  -few_cells keeps setup repair to steps
# that change a few cells at a time (flow/r17_steps.tcl adds it).
set SETUP_REPAIR_OPTIONS {-few_cells}
