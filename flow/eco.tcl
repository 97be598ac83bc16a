# ==================================================================
# eco.tcl : timing repair on the routed and extracted layout
# ==================================================================

set block [ord::get_db_block]

# ------------------------------------------------------------------
# Timing on extracted wires
# ------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $EXTRACTION_RULES
report_step routed

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# The clock gates' test enable (scan_en or scan_mode) is held by case
# analysis, under which the repairs leave its slew as they found it. It
# is freed for one design repair, and the scan_en tree stays as built
# under dont_touch.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]

repair_timing -setup -setup_margin $ECO_SETUP_MARGIN
repair_timing -hold -hold_margin $ECO_HOLD_MARGIN {*}$ECO_HOLD_OPTIONS

# Cells that repair left as they were are locked while the new and
# resized ones are legalized, so that few routed wires move.
set locked {}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        incr changed
    }
}
puts "ECO: $changed cells added or resized"
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
global_route -end_incremental -congestion_report_file $results_dir/congestion_eco.rpt

# ------------------------------------------------------------------
# Route of the changed nets
# ------------------------------------------------------------------

if {$changed} {
    detailed_route \
        -output_drc $results_dir/eco_drc.rpt \
        -droute_end_iter $ROUTE_END_ITERATION \
        -verbose 1
    router_violations $results_dir/eco_drc.rpt
}
save_results

extract_parasitics -for_timing -ext_model_file $EXTRACTION_RULES
report_step eco
