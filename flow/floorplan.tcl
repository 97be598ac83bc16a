# ==================================================================
# floorplan.tcl : die, core, rows and tracks
# ==================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Outline from the synthesized area
# ------------------------------------------------------------------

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

proc snap_up {value step} {
    expr {round(ceil($value / $step - 1e-9) * $step * 1000) / 1000.0}
}

if {[llength $DIE_AREA] == 4} {
    lassign $DIE_AREA die_lx die_ly die_ux die_uy
    set core_width  [expr {$die_ux - $die_lx - 2 * $CORE_MARGIN}]
    set core_height [expr {$die_uy - $die_ly - 2 * $CORE_MARGIN}]
} else {
    # The die is DIE_ASPECT times as wide as it is high, and the core
    # inside the margins has the area needed: (a H - 2 m) (H - 2 m) equals
    # that area, solved for the die's height H.
    set core_needed [expr {($cell_area + $macro_area) / ($CORE_UTILIZATION / 100.0)}]
    set m $CORE_MARGIN
    set a $DIE_ASPECT
    set die_height [expr {(2.0 * $m * ($a + 1) + sqrt(4.0 * $m * $m * ($a + 1) * ($a + 1) \
                          - 16.0 * $a * $m * $m + 4.0 * $a * $core_needed)) / (2.0 * $a)}]
    set core_height [snap_up [expr {$die_height - 2 * $m}] $ROW_HEIGHT]
    set core_width  [snap_up [expr {$a * ($core_height + 2 * $m) - 2 * $m}] $SITE_WIDTH]
    set die_lx 0.0
    set die_ly 0.0
    set die_ux [expr {$core_width + 2 * $m}]
    set die_uy [expr {$core_height + 2 * $m}]
}

set core_lx [expr {$die_lx + $CORE_MARGIN}]
set core_ly [expr {$die_ly + $CORE_MARGIN}]
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]

initialize_floorplan \
    -die_area  [list $die_lx $die_ly $die_ux $die_uy] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy] \
    -site $PLACE_SITE

source $MAKE_TRACKS

set core_area [expr {$core_width * $core_height}]
puts [format "Floorplan: die %.3f x %.3f um, core %.3f x %.3f um" \
          [expr {$die_ux - $die_lx}] [expr {$die_uy - $die_ly}] $core_width $core_height]
puts [format "Floorplan: cells %.1f um2, macros %.1f um2, utilization %.2f %%" \
          $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# ------------------------------------------------------------------
# Tie cells
# ------------------------------------------------------------------

repair_tie_fanout -separation 1.0 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]
repair_tie_fanout -separation 1.0 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]
