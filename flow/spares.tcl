# ==================================================================
# spares.tcl : spare cells of release 1.2, after placement
# ==================================================================

# Reads the placed database, puts the groups of flow/spare_plan.txt on a
# grid over the standard-cell area (two in each tile where the state
# array dominates, none near a RAM), ties every spare input to its
# group's tie cell, hangs each spare flop on the core clock, legalizes
# the spares and locks them.  Later stages may neither move them
# (LOCKED) nor resize or remove the gates and ties (dont_touch).  The
# flops stay free of dont_touch, which would stop the clock tree builder;
# nothing drives from them, so no repair touches them.  spares.txt
# records every spare's place for the check on the final layout.

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
    source $::env(LAYOUT_HOOKS)
}

set results_dir $::env(RESULTS_DIR)
set design      $::env(DESIGN_NAME)
set plan_file   $::env(SPARE_PLAN)
file mkdir $results_dir

# ------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------

set kinds {}
set plan [dict create]
set stream [open $plan_file]
foreach line [split [read $stream] "\n"] {
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line eq ""} continue
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        kind    { lappend kinds [lrange $words 1 3] }
        default { dict set plan [lindex $words 0] [lindex $words 1] }
    }
}
close $stream
foreach key {tie prefix pitch_um macro_clearance_um open_tile_cells dense_share dense_module} {
    if {![dict exists $plan $key]} { error "$plan_file sets no $key" }
}
if {![llength $kinds]} { error "$plan_file names no kind" }

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

read_db $::env(INPUT_DB)
foreach lib $SLOW_LIB_FILES { read_liberty $lib }
read_sdc $::env(SDC_FILE)
source $SET_RC_TCL

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set prefix [dict get $plan prefix]

foreach inst [$block getInsts] {
    if {[string match $prefix* [$inst getName]]} { error "[$inst getName] exists before the spare stage" }
}

proc um {value} { expr {round($value * $::dbu)} }

# Boxes of the RAMs, grown by the clearance
set clearance [um [dict get $plan macro_clearance_um]]
set keep_out {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keep_out [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
                           [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
}

proc kept_out {x y} {
    foreach box $::keep_out {
        lassign $box lx ly ux uy
        if {$x >= $lx && $x <= $ux && $y >= $ly && $y <= $uy} { return 1 }
    }
    return 0
}

# Placed cell area of each grid tile, and the state array's part of it
set pitch [um [dict get $plan pitch_um]]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set rows    [expr {int(ceil(double([$core dy]) / $pitch))}]
set dense_module [dict get $plan dense_module]
array set tile_area {}
array set tile_dense {}
array set tile_open {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set column [expr {($x - [$core xMin]) / $pitch}]
    set row    [expr {($y - [$core yMin]) / $pitch}]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set key $column,$row
    if {![info exists tile_area($key)]} {
        set tile_area($key) 0.0
        set tile_dense($key) 0.0
        set tile_open($key) {0 0 0}
    }
    set tile_area($key) [expr {$tile_area($key) + $area}]
    if {[string match $dense_module.* [$inst getName]]} {
        set tile_dense($key) [expr {$tile_dense($key) + $area}]
    }
    if {![kept_out $x $y]} {
        lassign $tile_open($key) count sum_x sum_y
        set tile_open($key) [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
    }
}

# Group centres: the centre of each tile, or two points on its diagonal
# where the state array has dense_share of the tile's cells.  A centre
# within the clearance of a RAM moves to the middle of the tile's cells
# outside it, if the tile has at least open_tile_cells of them, so that
# the cells beside the RAMs keep a group near.  A centre too near the
# core's edge for a group takes none.
set edge [um 3.0]
set centres {}
set dense_tiles 0
set moved_centres 0
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x0 [expr {[$core xMin] + $column * $pitch}]
        set y0 [expr {[$core yMin] + $row * $pitch}]
        set x1 [expr {min($x0 + $pitch, [$core xMax])}]
        set y1 [expr {min($y0 + $pitch, [$core yMax])}]
        set key $column,$row
        set dense [expr {[info exists tile_area($key)] && $tile_area($key) > 0 &&
                         $tile_dense($key) >= [dict get $plan dense_share] * $tile_area($key)}]
        if {$dense} {
            incr dense_tiles
            set points [list [list [expr {$x0 + ($x1 - $x0) / 4}] [expr {$y0 + ($y1 - $y0) / 4}]] \
                             [list [expr {$x0 + 3 * ($x1 - $x0) / 4}] [expr {$y0 + 3 * ($y1 - $y0) / 4}]]]
        } else {
            set points [list [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]]
        }
        foreach point $points {
            lassign $point x y
            if {[kept_out $x $y]} {
                if {![info exists tile_open($key)]} continue
                lassign $tile_open($key) count sum_x sum_y
                if {$count < [dict get $plan open_tile_cells]} continue
                set x [expr {$sum_x / $count}]
                set y [expr {$sum_y / $count}]
                if {[kept_out $x $y]} continue
                incr moved_centres
            }
            if {$x < [$core xMin] + $edge || $x > [$core xMax] - $edge ||
                $y < [$core yMin] + $edge || $y > [$core yMax] - $edge} continue
            lappend centres [list $x $y]
        }
    }
}

# ------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------

# The ungated core clock, which the spare flops join ahead of the tree
set clock_net [[$block findBTerm $CORE_CLOCK_PORT] getNet]
if {$clock_net eq "NULL"} { error "port $CORE_CLOCK_PORT is on no net" }

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set tie_master [$db findMaster [dict get $plan tie]]
if {$tie_master eq "NULL"} { error "no master [dict get $plan tie]" }

set group 0
set spares {}
foreach centre $centres {
    lassign $centre x y
    set tie [odb::dbInst_create $block $tie_master ${prefix}g${group}_tie]
    set tie_net [odb::dbNet_create $block ${prefix}g${group}_tie_lo]
    [$tie findITerm L] connect $tie_net
    set members [list $tie]
    foreach kind $kinds {
        lassign $kind name master_name count
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "no master $master_name" }
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master ${prefix}g${group}_${name}_$index]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} continue
                if {[$mterm getIoType] ne "INPUT"} continue
                if {[$mterm getSigType] eq "CLOCK"} {
                    $iterm connect $clock_net
                } else {
                    $iterm connect $tie_net
                }
            }
            lappend members $inst
        }
    }
    # Rows of about three microns around the centre, legalized below
    set row_width [um 3.0]
    set offset 0
    set line 0
    foreach inst $members {
        set width [[$inst getMaster] getWidth]
        if {$offset + $width > $row_width} {
            set offset 0
            incr line
        }
        set lx [expr {$x - $row_width / 2 + $offset}]
        set ly [expr {$y - 2 * $row_height + $line * $row_height}]
        set lx [expr {[$core xMin] + (($lx - [$core xMin]) / $site_width) * $site_width}]
        set ly [expr {[$core yMin] + (($ly - [$core yMin]) / $row_height) * $row_height}]
        $inst setLocation $lx $ly
        $inst setPlacementStatus PLACED
        incr offset $width
    }
    lappend spares {*}$members
    incr group
}
global_connect

# ------------------------------------------------------------------
# Legalization and lock
# ------------------------------------------------------------------

detailed_placement
check_placement -verbose

set flops 0
foreach inst $spares {
    $inst setPlacementStatus LOCKED
    if {[string match *_flop_* [$inst getName]]} { incr flops; continue }
    set_dont_touch [get_cells [$inst getName]]
}
set tie_nets [lmap inst $spares {
    if {![string match *_tie [$inst getName]]} continue
    [[$inst findITerm L] getNet] getName
}]
set_dont_touch [get_nets $tie_nets]

# ------------------------------------------------------------------
# Record and reports
# ------------------------------------------------------------------

# name master x y orientation, in database units, one spare a line
set record [open $results_dir/spares.txt w]
puts $record "# spares.txt : written by flow/spares.tcl; name master x y orient (dbu $dbu)"
foreach inst $spares {
    lassign [$inst getLocation] lx ly
    puts $record "[$inst getName] [[$inst getMaster] getName] $lx $ly [$inst getOrient]"
}
close $record

set area 0.0
foreach inst $spares {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "Spares: %d groups (%d tiles of %d dense, %d centres moved off a RAM), %d cells, %d flops, %.1f um2" \
          $group $dense_tiles [expr {$columns * $rows}] $moved_centres [llength $spares] $flops $area]
report_design_area

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_def $results_dir/$design.def.tmp
write_db $results_dir/$design.odb.tmp
file rename -force $results_dir/$design.def.tmp $results_dir/$design.def
file rename -force $results_dir/$design.odb.tmp $results_dir/$design.odb
