# ==================================================================
# run_stage.tcl : runs one layout stage from the make flow
# ==================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

set stage       $::env(STAGE)
set results_dir $::env(RESULTS_DIR)
set design      $::env(DESIGN_NAME)
file mkdir $results_dir

# ------------------------------------------------------------------
# Checks that stop the flow
# ------------------------------------------------------------------

# Every macro placed and fixed inside the core, on the manufacturing
# grid, and clear of every other macro.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "macro $name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
            error "macro $name is off the manufacturing grid"
        }
        foreach other $boxes {
            lassign $other other_name lx ly ux uy
            if {[$box xMin] < $ux && $lx < [$box xMax] && [$box yMin] < $uy && $ly < [$box yMax]} {
                error "macro $name overlaps $other_name"
            }
        }
        lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    puts "Check: [llength $boxes] macros fixed inside the core, none overlapping"
}

# Every supply pin of every instance on its supply net.
proc check_supplies {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins unconnected, such as [lrange $open 0 4]"
    }
    puts "Check: every supply pin connected"
}

# Constraints are read with queries that stop on a name or pattern that
# matches nothing, where the timer alone would only warn.
proc read_constraints {file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename $query strict_$query
        proc $query {args} [string map [list QUERY $query] {
            set options {}
            set patterns {}
            set valued {-of_objects -filter -hsc}
            for {set index 0} {$index < [llength $args]} {incr index} {
                set word [lindex $args $index]
                if {$word in $valued} {
                    lappend options $word [lindex $args [incr index]]
                } elseif {[string match -* $word]} {
                    lappend options $word
                } else {
                    lappend patterns {*}$word
                }
            }
            if {"-quiet" ni $options && "-of_objects" ni $options} {
                foreach pattern $patterns {
                    if {![llength [strict_QUERY {*}$options $pattern]]} {
                        error "QUERY $pattern matches nothing"
                    }
                }
            }
            strict_QUERY {*}$args
        }]
    }
    set failed [catch {read_sdc $file} message]
    foreach query $queries {
        rename $query {}
        rename strict_$query $query
    }
    if {$failed} { error "constraints $file: $message" }
}

# No endpoint is left untimed.  The scan ports and the scan inputs that
# they feed are cut in the functional mode on purpose: the shift mode
# times them.
proc check_constraints {} {
    global SCAN_IN_PORT SCAN_OUT_PORT
    set report [file join $::results_dir check_setup.rpt]
    check_setup -verbose -unconstrained_endpoints > $report
    set stream [open $report]
    set untimed {}
    foreach line [split [read $stream] "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match *Warning* $name]} continue
        if {[string match "$SCAN_OUT_PORT\\\[*" $name] || [string match */SI $name]} continue
        lappend untimed $name
    }
    close $stream
    if {[llength $untimed]} {
        error "[llength $untimed] endpoints untimed, such as [lrange $untimed 0 4], see $report"
    }
    puts "Check: no unconstrained endpoint"
}

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

if {$stage eq "floorplan"} {
    read_lef $TECH_LEF
    foreach lef [concat $SC_LEFS $MACRO_LEFS] { read_lef $lef }
} else {
    read_db $::env(INPUT_DB)
}
foreach lib $SLOW_LIB_FILES { read_liberty $lib }
if {$stage eq "floorplan"} {
    read_verilog $::env(NETLIST)
    link_design $design
}
read_constraints $::env(SDC_FILE)
source $SET_RC_TCL
set_layer_rc -layer M8 -resistance $M8_RESISTANCE
set_layer_rc -layer M9 -resistance $M9_RESISTANCE
set_dont_use $DONT_USE_CELLS

# The layers need the tracks, which the floorplan makes.
proc set_layers {} {
    global MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER ROUTING_ADJUSTMENT
    set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_ADJUSTMENT
    set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
                       -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
}

# ------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------

switch $stage {
    floorplan {
        source $flow_dir/floorplan.tcl
        set_layers
        source $flow_dir/macros.tcl
        source $flow_dir/pins.tcl
        source $flow_dir/pdn.tcl
        check_macros
        check_supplies
        foreach net [list $PWR_NET $GND_NET] { check_power_grid -net $net -floorplanning }
    }
    place {
        set_layers
        source $flow_dir/scan_swap.tcl
        source $flow_dir/place.tcl
        check_macros
        check_supplies
        foreach net [list $PWR_NET $GND_NET] { check_power_grid -net $net }
        check_constraints
    }
    default {
        error "unknown stage $stage"
    }
}

# The DEF goes to sign-off and to OpenROAD, which cannot read this .odb,
# and the netlist, without taps, to the equivalence check.
if {$stage eq "place"} {
    write_verilog -remove_cells [list $TAP_CELL] $results_dir/$design.v
}
write_def $results_dir/$design.def.tmp
write_db $results_dir/$design.odb.tmp
file rename -force $results_dir/$design.def.tmp $results_dir/$design.def
file rename -force $results_dir/$design.odb.tmp $results_dir/$design.odb
