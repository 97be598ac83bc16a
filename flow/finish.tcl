# ==================================================================
# finish.tcl : fillers, final layout, netlist and parasitics
# ==================================================================

# ------------------------------------------------------------------
# Fillers
# ------------------------------------------------------------------

# Every gap in the rows is filled, as the deck's well rules need.
filler_placement $FILL_CELLS
global_connect
check_placement -verbose

# ------------------------------------------------------------------
# Final checks
# ------------------------------------------------------------------

# A decap's M1 shapes can stand too near a wire that was routed before
# it came; the router then clears them.
detailed_route -check_only -output_drc $results_dir/final_drc.rpt
if {[router_violations $results_dir/final_drc.rpt]} {
    detailed_route \
        -output_drc $results_dir/final_drc.rpt \
        -droute_end_iter $ROUTE_END_ITERATION \
        -verbose 1
    router_violations $results_dir/final_drc.rpt
}
save_results

# ------------------------------------------------------------------
# Parasitics and timing
# ------------------------------------------------------------------

extract_parasitics -ext_model_file $EXTRACTION_RULES
write_spef $results_dir/$design.spef
read_spef $results_dir/$design.spef

# The port budgets take their reference register from the clock arrivals,
# which the session read before the parasitics: read again, so that the
# final report counts from the same register as sign-off.
read_modes
report_step final
