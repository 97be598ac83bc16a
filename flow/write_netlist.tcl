# ==================================================================
# write_netlist.tcl : the netlist of a layout database
# ==================================================================

# The netlist without taps and fillers, as the place and finish stages
# write theirs, for the functional ECO's cone search (flow/func_eco.mk).

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

set results_dir $::env(RESULTS_DIR)
set design      $::env(DESIGN_NAME)
file mkdir $results_dir

read_db $::env(INPUT_DB)
write_verilog -remove_cells [concat [list $TAP_CELL] $FILL_CELLS] $results_dir/$design.v.tmp
file rename -force $results_dir/$design.v.tmp $results_dir/$design.v
puts "Netlist: $results_dir/$design.v from $::env(INPUT_DB)"
