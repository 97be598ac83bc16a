# ==================================================================
# run_stage.tcl : runs one layout stage from the make flow
# ==================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
    source $::env(LAYOUT_HOOKS)
}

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
proc read_constraints {file {mode ""}} {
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
    set options [expr {$mode eq "" ? {} : [list -mode $mode]}]
    set failed [catch {read_sdc {*}$options $file} message]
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

# Floorplan and placement time the functional mode at the slow corner
# alone.  From the clock tree on, both modes are timed at both corners,
# as sign-off times them, so that hold in the shift mode is repaired
# too.  Each timing view is written in a session of its own corner.
switch -- $stage {
    floorplan - place - view_slow { set libs $SLOW_LIB_FILES }
    view_fast                     { set libs $FAST_LIB_FILES }
    default                       { set libs [concat $SLOW_LIB_FILES $FAST_LIB_FILES] }
}

if {$stage eq "floorplan"} {
    read_lef $TECH_LEF
    foreach lef [concat $SC_LEFS $MACRO_LEFS] { read_lef $lef }
} else {
    read_db $::env(INPUT_DB)
}
foreach lib $libs { read_liberty $lib }
if {$stage eq "floorplan"} {
    read_verilog $::env(NETLIST)
    link_design $design
}

proc read_modes {} {
    read_constraints $::env(SDC_FILE) func
    read_constraints $::env(SHIFT_SDC_FILE) shift
}

# Port budgets count from the mean clock arrival once the tree stands.
# The clock tree stage reads the constraints again after building it.
set ::clock_tree_built [expr {$stage ni {floorplan place cts}}]
if {$stage in {floorplan place view_slow view_fast}} {
    read_constraints $::env(SDC_FILE)
} else {
    read_modes
    foreach mode {func shift} {
        define_scene ${mode}_slow -mode $mode -liberty $SLOW_LIB_FILES
        define_scene ${mode}_fast -mode $mode -liberty $FAST_LIB_FILES
    }
    set_mode func
}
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
# Stage results and reports
# ------------------------------------------------------------------

# The DEF goes to sign-off and to OpenROAD, which cannot read this .odb,
# and the netlist, without taps and fillers, to the equivalence check.
# Routed stages save before extraction, which drops the router's patches.
proc save_results {} {
    global stage results_dir design TAP_CELL FILL_CELLS
    if {$stage in {place finish}} {
        write_verilog -remove_cells [concat [list $TAP_CELL] $FILL_CELLS] $results_dir/$design.v
    }
    write_def $results_dir/$design.def.tmp
    write_db $results_dir/$design.odb.tmp
    file rename -force $results_dir/$design.def.tmp $results_dir/$design.def
    file rename -force $results_dir/$design.odb.tmp $results_dir/$design.odb
    set ::results_saved 1
}
set ::results_saved 0

# Violations that the router left, from its report
proc router_violations {report} {
    set count 0
    if {[file exists $report]} {
        set stream [open $report]
        foreach line [split [read $stream] "\n"] {
            if {[string match "violation type:*" [string trim $line]]} { incr count }
        }
        close $stream
    }
    puts "Route: $count violations left by the router, see $report"
    return $count
}

proc share_of_slvt {} {
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    }
    expr {$cells ? 100.0 * $slvt / $cells : 0.0}
}

# Setup and hold in each mode at each corner, the share of SLVT cells
# and the worst paths, under a label that names the step.
proc report_step {label} {
    global results_dir SLVT_LIMIT_PCT
    set summary {}
    foreach scene [sta::scenes] {
        set corner [$scene name]
        lappend summary [format "%s setup %.1f ps, TNS %.1f ps, hold %.1f ps" $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
        report_checks -path_delay max -scenes $corner -group_path_count 5 \
            > $results_dir/${label}_setup_$corner.rpt
        report_checks -path_delay min -scenes $corner -group_path_count 5 \
            > $results_dir/${label}_hold_$corner.rpt
    }
    puts "Timing $label: [join $summary {; }]"
    set slvt [share_of_slvt]
    puts [format "Cells $label: SLVT %.1f %% of cells, at most %g %%" $slvt $SLVT_LIMIT_PCT]
    if {$slvt > $SLVT_LIMIT_PCT} {
        error [format "SLVT is %.1f %% of cells, over %g %%" $slvt $SLVT_LIMIT_PCT]
    }
    set limits $results_dir/${label}_limits.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $limits
    set stream [open $limits]
    set over [regexp -all {VIOLATED} [read $stream]]
    close $stream
    puts "Limits $label: $over pins over their slew, capacitance or fanout limit"
    report_design_area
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
    cts {
        set_layers
        source $flow_dir/cts.tcl
        check_supplies
        check_constraints
    }
    groute - route {
        set_layers
        source $flow_dir/route.tcl
    }
    eco {
        set_layers
        source $flow_dir/eco.tcl
        check_supplies
    }
    finish {
        set_layers
        source $flow_dir/finish.tcl
        check_supplies
        foreach net [list $PWR_NET $GND_NET] { check_power_grid -net $net }
    }
    view_slow - view_fast {
        source $flow_dir/views.tcl
    }
    hold_classes {
        source $flow_dir/hold_classes.tcl
    }
    default {
        error "unknown stage $stage"
    }
}

# The timing views and the hold analysis change no layout.
if {!$::results_saved && $stage ni {view_slow view_fast hold_classes}} {
    save_results
}
