# ==================================================================
# place.tcl : global placement, repair and detailed placement
# ==================================================================

set block [ord::get_db_block]

# ------------------------------------------------------------------
# Buffer trees
# ------------------------------------------------------------------

proc centre_of {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Buffers a net of many loads level by level: the loads are cut into
# columns by x and runs of fanout by y, and each run gets a buffer at its
# centre, until the driver is left with fanout loads or fewer.  Repair
# leaves a net under case analysis unbuffered, so scan_en needs this, and
# dont_touch keeps the tree from later repairs.
proc build_buffer_tree {net master_name fanout prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    unset_dont_touch [get_nets [$net getName]]

    # Buffers and inverter pairs that synthesis or placement put on the
    # net go first.
    set loads {}
    set pending [list $net 0]
    set removed 0
    while {[llength $pending]} {
        set pending [lassign $pending current inverted]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master_of_load [[$inst getMaster] getName]
            if {[string match BUF* $master_of_load] || [string match INV* $master_of_load]} {
                lappend pending [[$inst findITerm Y] getNet] \
                    [expr {$inverted ^ [string match INV* $master_of_load]}]
                odb::dbInst_destroy $inst
                incr removed
            } elseif {$inverted} {
                error "[$inst getName] takes [$net getName] inverted"
            } else {
                lappend loads $iterm
            }
        }
        if {$current ne $net} { odb::dbNet_destroy $current }
    }
    set loads [lmap iterm $loads {
        if {[$iterm getNet] eq "NULL"} { $iterm connect $net }
        concat [list $iterm] [centre_of $iterm]
    }]
    set level 0
    set count 0
    while {[llength $loads] > $fanout} {
        set groups [expr {int(ceil(double([llength $loads]) / $fanout))}]
        set columns [expr {int(ceil(sqrt($groups)))}]
        set per_column [expr {int(ceil(double([llength $loads]) / $columns))}]
        set per_column [expr {int(ceil(double($per_column) / $fanout)) * $fanout}]
        set loads [lsort -integer -index 1 $loads]
        set inputs {}
        for {set start 0} {$start < [llength $loads]} {incr start $per_column} {
            set column [lsort -integer -index 2 [lrange $loads $start [expr {$start + $per_column - 1}]]]
            for {set first 0} {$first < [llength $column]} {incr first $fanout} {
                set run [lrange $column $first [expr {$first + $fanout - 1}]]
                set name "${prefix}_buffer_${level}_$count"
                set buffer [odb::dbInst_create $block $master $name]
                set buffered [odb::dbNet_create $block "${prefix}_tree_${level}_$count"]
                set x 0
                set y 0
                foreach entry $run {
                    lassign $entry iterm load_x load_y
                    $iterm disconnect
                    $iterm connect $buffered
                    incr x $load_x
                    incr y $load_y
                }
                set x [expr {$x / [llength $run]}]
                set y [expr {$y / [llength $run]}]
                [$buffer findITerm Y] connect $buffered
                $buffer setLocation $x $y
                $buffer setPlacementStatus PLACED
                lappend inputs [list [$buffer findITerm A] $x $y]
                incr count
            }
        }
        set loads $inputs
        incr level
    }
    foreach entry $loads {
        set iterm [lindex $entry 0]
        if {[$iterm getNet] eq "NULL"} { $iterm connect $net }
    }
    global_connect
    set_dont_touch [get_nets [list [$net getName] ${prefix}_tree_*]]
    set_dont_touch [get_cells ${prefix}_buffer_*]
    puts "Place: [$net getName] buffered by $count $master_name in $level levels,\
          in place of $removed buffers"
}

# Scan flops, other loads and buffers of a buffer tree, and the most
# loads on one of its nets.
proc buffer_tree {net} {
    set loads 0
    set flops 0
    set others 0
    set buffers 0
    set widest 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            lassign [buffer_tree [[$inst findITerm Y] getNet]] \
                below_flops below_others below_buffers below_widest
            incr flops $below_flops
            incr others $below_others
            incr buffers [expr {$below_buffers + 1}]
            set widest [expr {max($widest, $below_widest)}]
        } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SE"} {
            incr flops
        } else {
            incr others
        }
    }
    list $flops $others $buffers [expr {max($widest, $loads)}]
}

# ------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------

# Synthesis chose SLVT only where a path needs it, and sizing here keeps
# each cell's threshold, so that the share of SLVT stays under its limit.
set_opt_config -keep_sizing_vt 1

# The first placement gives the flops the places by which the chains are
# stitched; the second takes in the scan wires and the lockup latch.
global_placement -timing_driven -density $PLACE_DENSITY
source $flow_dir/scan_stitch.tcl
global_placement -timing_driven -incremental -density $PLACE_DENSITY

# scan_en gets a tree of its own, which later repairs keep as it is.
build_buffer_tree [[$block findBTerm $SCAN_ENABLE_PORT] getNet] \
    $SCAN_ENABLE_BUFFER $SCAN_ENABLE_FANOUT scan_enable

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

estimate_parasitics -placement
repair_design

# scan_en reaches every scan flop through its tree, in which no net
# drives more than SCAN_ENABLE_FANOUT pins.
lassign [buffer_tree [[$block findBTerm $SCAN_ENABLE_PORT] getNet]] flops others buffers widest
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
puts "Place: $SCAN_ENABLE_PORT reaches $flops scan flops and $others other pins through\
      $buffers buffers, at most $widest loads a net"
if {$flops != $scan_flops || $widest > $SCAN_ENABLE_FANOUT} {
    error "$SCAN_ENABLE_PORT reaches $flops of $scan_flops scan flops, with up to $widest loads on a net"
}

# ------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------

detailed_placement
improve_placement
check_placement -verbose
reset_opt_config -keep_sizing_vt

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 > $results_dir/setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results_dir/limits.rpt
