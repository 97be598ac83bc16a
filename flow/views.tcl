# ==================================================================
# views.tcl : abstract and timing view of the routed macro
# ==================================================================

# Each corner's view is written in a session that holds that corner
# alone: with both loaded, the fast view takes the slow clock-to-output
# and hides hold at the top.  The constraints come without their
# driving cell, which the model would otherwise count into every arc.

extract_parasitics -for_timing -ext_model_file $EXTRACTION_RULES

# ------------------------------------------------------------------
# Timing view
# ------------------------------------------------------------------

set corner [dict get {view_slow ss view_fast ff} $stage]
write_timing_model -library_name ${design}_$corner $results_dir/${design}_$corner.lib
puts "Views: ${design}_$corner.lib"

# ------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------

# Every layer that the block uses is blocked whole over the die, with
# the pins cut out, since the top may route nothing through it.
if {$stage eq "view_slow"} {
    write_abstract_lef -bloat_occupied_layers $results_dir/$design.lef
    puts "Views: $design.lef"
}
