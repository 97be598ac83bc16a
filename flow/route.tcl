# ==================================================================
# route.tcl : global route with repair, then detailed route
# ==================================================================

if {$stage eq "groute"} {

    # --------------------------------------------------------------
    # Global route
    # --------------------------------------------------------------

    # global_route stops on an edge that has no free track left.  Edges
    # that only eat into the reserve of the layer adjustment are listed
    # in the congestion report, which is read, with the paths, before a
    # detailed route is started.
    global_route -congestion_report_file $results_dir/congestion.rpt -verbose
    estimate_parasitics -global_routing
    report_step global

    # --------------------------------------------------------------
    # Repair on the routes
    # --------------------------------------------------------------

    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $SETUP_MARGIN
    repair_timing -hold -hold_margin $HOLD_MARGIN
    detailed_placement
    global_route -end_incremental -congestion_report_file $results_dir/congestion_repair.rpt
    check_placement -verbose

    estimate_parasitics -global_routing
    report_step groute
    write_guides $results_dir/$design.guide

} else {

    # --------------------------------------------------------------
    # Detailed route
    # --------------------------------------------------------------

    detailed_route \
        -output_drc $results_dir/route_drc.rpt \
        -droute_end_iter $ROUTE_END_ITERATION \
        -verbose 1
    router_violations $results_dir/route_drc.rpt
    save_results

    # --------------------------------------------------------------
    # Timing on extracted wires
    # --------------------------------------------------------------

    extract_parasitics -for_timing -ext_model_file $EXTRACTION_RULES
    report_step route
}
