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

# Centre of the cells of iterms
proc load_centre {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

# A buffer scan_enable_LEVEL on net, placed at x y, that takes over the
# loads iterms.  Its output net has a name of its own, since a cell and
# a net of one name cannot both stand in the netlist.
proc buffer_loads {net iterms level x y} {
    global SCAN_ENABLE_ROOT_BUFFER
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $SCAN_ENABLE_ROOT_BUFFER] scan_enable_$level]
    set driven [odb::dbNet_create $block scan_enable_from_$level]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $driven
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $driven
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $driven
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

# ------------------------------------------------------------------
# scan_en tree
# ------------------------------------------------------------------

# scan_en gets a tree of its own, which later repairs keep as it is.
build_buffer_tree [[$block findBTerm $SCAN_ENABLE_PORT] getNet] \
    $SCAN_ENABLE_BUFFER $SCAN_ENABLE_FANOUT scan_enable

# The tree's first level hangs on the port across the whole die, at
# about twice the slew limit.  A buffer at the pin drives one at the
# centre of that level, which drives a buffer for each group of it along
# x, so that no wire of the net crosses more than half the die.  The
# tree is under dont_touch, which is lifted while these buffers are made.
set scan_enable_port [$block findBTerm $SCAN_ENABLE_PORT]
set port_net [$scan_enable_port getNet]
set first_level {}
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} { lappend first_level $iterm }
}
unset_dont_touch [get_nets [$port_net getName]]
unset_dont_touch [get_cells scan_enable_buffer_*]

set pin_box [$scan_enable_port getBBox]
set root_net [buffer_loads $port_net $first_level root [$pin_box xMax] [$pin_box yMin]]
set centre_net [buffer_loads $root_net $first_level centre {*}[load_centre $first_level]]

set first_level [lsort -integer -index 1 [lmap iterm $first_level {
    list $iterm [[[$iterm getInst] getBBox] xMin]
}]]
set per_group [expr {int(ceil(double([llength $first_level]) / $SCAN_ENABLE_ROOT_GROUPS))}]
set groups 0
for {set start 0} {$start < [llength $first_level]} {incr start $per_group} {
    set group [lmap entry [lrange $first_level $start [expr {$start + $per_group - 1}]] { lindex $entry 0 }]
    buffer_loads $centre_net $group group_$groups {*}[load_centre $group]
    incr groups
}
global_connect
set_dont_touch [get_nets [list [$port_net getName] scan_enable_tree_* scan_enable_from_*]]
set_dont_touch [get_cells [list scan_enable_buffer_* scan_enable_root scan_enable_centre scan_enable_group_*]]
puts "Place: $SCAN_ENABLE_PORT drives [llength $first_level] first-level buffers through a root,\
      a centre and $groups group buffers"

# ------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------

# Every port that switches meets one buffer and nothing else.  The clock
# ports get the roots of their trees, and scan_en and scan_mode, held by
# case analysis, are left out.
buffer_ports -buffer_cell $PORT_BUFFER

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
