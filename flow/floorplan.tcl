# ==================================================================
# floorplan.tcl : die, core, rows and tracks
# ==================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

initialize_floorplan -die_area $DIE_AREA -core_area $CORE_AREA -site $PLACE_SITE
source $MAKE_TRACKS

# The outline is fixed, so the utilization follows the netlist.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

lassign $DIE_AREA die_lx die_ly die_ux die_uy
lassign $CORE_AREA core_lx core_ly core_ux core_uy
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
puts [format "Floorplan: die %.3f x %.3f um, core %.3f x %.3f um" \
          [expr {$die_ux - $die_lx}] [expr {$die_uy - $die_ly}] \
          [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}]]
puts [format "Floorplan: cells %.1f um2, macros %.1f um2, utilization %.2f %%" \
          $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# ------------------------------------------------------------------
# Tie cells
# ------------------------------------------------------------------

repair_tie_fanout -separation 1.0 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]
repair_tie_fanout -separation 1.0 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]
