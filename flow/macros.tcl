# ==================================================================
# macros.tcl : RAM placement, keep-outs and taps
# ==================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

proc find_macros {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}

proc master_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# The lower left corner of the placed outline goes to x y, whatever the
# orientation.
proc place_ram {inst x y orient} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    set box [$inst getBBox]
    $inst setLocation \
        [expr {2 * round($x * $dbu) - [$box xMin]}] \
        [expr {2 * round($y * $dbu) - [$box yMin]}]
    $inst setPlacementStatus FIRM
    puts [format "Macro %-50s %-3s at %9.3f %9.3f" [$inst getName] $orient $x $y]
}

proc snap_down {value step} {
    expr {round(floor($value / $step + 1e-9) * $step * 1000) / 1000.0}
}

set sample_rams   [find_macros $SAMPLE_RAM]
set survivor_rams [find_macros $SURVIVOR_RAM]
if {[llength $sample_rams] != 4 || [llength $survivor_rams] != 4} {
    error "expected four $SAMPLE_RAM and four $SURVIVOR_RAM, found\
           [llength $sample_rams] and [llength $survivor_rams]"
}

# ------------------------------------------------------------------
# Sample RAMs
# ------------------------------------------------------------------

# Two facing pairs in the south-west corner, flush with the core's south
# edge.  Each pair turns its pins into a channel between its RAMs, where
# the lanes' input registers and packers sit: lanes 0 and 1 in the west
# channel, lanes 2 and 3 in the east one.
lassign [master_size [lindex $sample_rams 0]] sample_width sample_height
set x $core_lx
foreach {west_ram east_ram} $sample_rams {
    place_ram $west_ram $x $core_ly MY
    set x [expr {$x + $sample_width + $SAMPLE_CHANNEL}]
    place_ram $east_ram $x $core_ly R0
    set x [expr {$x + $sample_width}]
}
set sample_east_edge $x

# ------------------------------------------------------------------
# Survivor RAMs
# ------------------------------------------------------------------

# Two facing pairs stacked in the core's north-east corner, banks 0 and
# 1 below banks 2 and 3.  The trace-back sits in the channel between
# them, and the gap between the pairs lets the decision vectors in from
# the state array on the west.  The output FIFO takes the corner below.
lassign [master_size [lindex $survivor_rams 0]] survivor_width survivor_height
set x_east [expr {$core_ux - $survivor_width}]
set x_west [expr {$x_east - $SURVIVOR_CHANNEL - $survivor_width}]
set y_upper [snap_down [expr {$core_uy - $survivor_height}] $MACRO_GRID_Y]
set y_lower [snap_down [expr {$y_upper - $SURVIVOR_GAP - $survivor_height}] $MACRO_GRID_Y]
foreach {west_ram east_ram} $survivor_rams y [list $y_lower $y_upper] {
    place_ram $west_ram $x_west $y MY
    place_ram $east_ram $x_east $y R0
}
if {$y_lower < $core_ly + $OUTPUT_CORNER_HEIGHT} {
    error "the survivor RAMs leave less than $OUTPUT_CORNER_HEIGHT um for the output FIFO"
}
set survivor_west_edge $x_west

# ------------------------------------------------------------------
# Keep-outs and taps
# ------------------------------------------------------------------

# Rows are cut back MACRO_HALO from every macro, so that no cell can sit
# against a RAM's pins, and every row piece gets a tap at each end.
tapcell \
    -distance $TAP_DISTANCE \
    -tapcell_master $TAP_CELL \
    -endcap_master $TAP_CELL \
    -halo_width_x $MACRO_HALO \
    -halo_width_y $MACRO_HALO
