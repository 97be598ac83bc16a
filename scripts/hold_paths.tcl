# ------------------------------------------------------------------
# hold_paths.tcl : the paths that called for a layout's hold buffers
# ------------------------------------------------------------------

# Reads a final layout, takes every hold buffer out (cells named
# holdN, as the repair names them), estimates wires from placement with
# the clock wires on the tree's layer, and times hold at the fast corner
# in one mode.  For each class of endpoint that a hold buffer reached in
# the layout (the classes of flow/hold_classes.tcl) it prints the count
# of buffers, the worst path without them, and why that path is short:
# the launch and capture clock arrivals (with derates and the
# reconvergence credit), the data delay from the launch clock pin, and
# the hold requirement.
#
# Environment: DB (a final .odb), LIB_FILES (fast corner), SDC (one
# mode's constraints), SET_RC (the platform's wire values), WIRE_LAYER
# (the tree's), STATE_ARRAY (module of the state array), FULL_PATHS
# (classes whose worst path is printed in full, default 4).

foreach file $::env(LIB_FILES) { read_liberty $file }
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(SET_RC)
set full [expr {[info exists ::env(FULL_PATHS)] ? $::env(FULL_PATHS) : 4}]
set block [ord::get_db_block]

proc unit_of {name} {
    set parts [split [string map {\\ {}} $name] .]
    if {[llength $parts] < 2} { return top }
    if {[lindex $parts 0] eq $::env(STATE_ARRAY) && [llength $parts] > 2} {
        return [lindex $parts 0].[lindex $parts 1]
    }
    return [lindex $parts 0]
}

proc class_of_iterm {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} { return "RAM input" }
    if {$pin eq "SI"} { return "scan shift" }
    if {![$master isSequential] && ![string match DLL* [$master getName]]} {
        return "logic [unit_of [$inst getName]]"
    }
    return "data [unit_of [$inst getName]]"
}

# Endpoint pins (register and RAM inputs, output ports) that a hold
# buffer reaches through further hold buffers and logic
proc reached_endpoints {inst} {
    set found {}
    set queue [list $inst]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {[dict exists $seen [$current getName]]} continue
        dict set seen [$current getName] 1
        foreach iterm [$current getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set load_inst [$load getInst]
                set master [$load_inst getMaster]
                if {[$master isBlock] || [$master isSequential] || [string match DLL* [$master getName]]} {
                    lappend found [list [class_of_iterm $load] "[$load_inst getName]/[[$load getMTerm] getName]" 0]
                } else {
                    lappend queue $load_inst
                }
            }
            foreach bterm [$net getBTerms] { lappend found [list "output port" [$bterm getName] 1] }
        }
    }
    return $found
}

set hold_buffers {}
foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} { lappend hold_buffers $inst }
}
if {![llength $hold_buffers]} { error "hold_paths: no hold buffer in the layout" }

# Buffers and the endpoints they reach, by class; a buffer that reaches
# several classes counts a share in each, as flow/hold_classes.tcl does
set counts [dict create]
set endpoints [dict create]
foreach inst $hold_buffers {
    set found [reached_endpoints $inst]
    if {![llength $found]} continue
    set classes [lsort -unique [lmap item $found { lindex $item 0 }]]
    foreach class $classes {
        dict set counts $class [expr {([dict exists $counts $class] ? [dict get $counts $class] : 0.0) + 1.0 / [llength $classes]}]
    }
    foreach item $found {
        lassign $item class name is_port
        dict set endpoints $class $name $is_port
    }
}

remove_buffers {*}[lmap inst $hold_buffers { $inst getName }]
set_wire_rc -clock -layer $::env(WIRE_LAYER)
estimate_parasitics -placement

proc clock_arrival {pin} {
    if {[get_property $pin is_port]} { return "" }
    set cell [get_cells -of_objects $pin]
    foreach clock_pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
        return [get_property $clock_pin arrival_min_rise]
    }
    foreach clock_pin [get_pins -of_objects $cell] {
        if {[get_property $clock_pin direction] eq "input" && [string match *CLK [get_full_name $clock_pin]]} {
            return [get_property $clock_pin arrival_min_rise]
        }
    }
    return ""
}

set ps 1e12
puts [format "hold_paths: %d hold buffers taken out, wires from placement, mode %s" \
          [llength $hold_buffers] [file rootname [file tail $::env(SDC)]]]
puts [format "%-36s %8s %6s %8s %8s %8s %8s %8s  %s" class buffers ends "slack" launch capture skew data "worst endpoint, from"]
set rows {}
dict for {class names} $endpoints {
    set worst ""
    dict for {name is_port} $names {
        set pin [expr {$is_port ? [get_ports $name] : [get_pins $name]}]
        set paths [find_timing_paths -path_delay min -to $pin -group_path_count 1]
        if {![llength $paths]} continue
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack $path $pin] }
    }
    if {$worst eq ""} continue
    lassign $worst slack path pin
    set start [get_property $path startpoint]
    set launch [clock_arrival $start]
    set capture [expr {([$path target_clk_arrival] + [$path crpr]) * $ps}]
    set data [expr {[$path data_arrival_time] * $ps}]
    if {$launch ne ""} {
        set launch_text [format %8.1f $launch]
        set skew [format %8.1f [expr {$capture - $launch}]]
        set data_text [format %8.1f [expr {$data - $launch}]]
    } else {
        set launch_text [format %8s port]
        set skew [format %8s -]
        set data_text [format %8.1f $data]
    }
    lappend rows [list [dict get $counts $class] [format "%-36s %8.0f %6d %8.1f %s %8.1f %s %s  %s, from %s" \
        $class [dict get $counts $class] [dict size $names] $slack $launch_text $capture $skew $data_text \
        [get_full_name $pin] [get_full_name $start]] $pin]
}
set rows [lsort -real -decreasing -index 0 $rows]
foreach row $rows { puts [lindex $row 1] }
puts ""
set shown 0
foreach row $rows {
    if {$shown >= $full} break
    puts "hold_paths: worst path of [lindex [lindex $row 1] 0] [lindex [lindex $row 1] 1]"
    report_checks -path_delay min -to [lindex $row 2] -format full_clock_expanded -digits 1
    incr shown
}
puts "hold_paths: done"
