# ==================================================================
# hold_classes.tcl : hold buffers by stage, endpoint class and cause
# ==================================================================

set block [ord::get_db_block]
set report_file $results_dir/hold_classes.rpt
set report [open $report_file w]

proc out {line} {
    puts $::report $line
    puts $line
}

# ------------------------------------------------------------------
# Hold buffers and the stage that added each
# ------------------------------------------------------------------

proc def_hold_buffers {def_file} {
    set names [dict create]
    set stream [open $def_file]
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*- (hold[0-9]+) } $line -> name]} { dict set names $name 1 }
        if {[string match "END COMPONENTS*" $line]} break
    }
    close $stream
    return $names
}

set stage_buffers {}
foreach {label def_file} $::env(HOLD_STAGE_DEFS) {
    lappend stage_buffers $label [def_hold_buffers $def_file]
}

set hold_buffers {}
foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} { lappend hold_buffers $inst }
}
if {![llength $hold_buffers]} { error "no hold buffer in the layout" }

proc added_by {name} {
    foreach {label names} $::stage_buffers {
        if {[dict exists $names $name]} { return $label }
    }
    return other
}

# ------------------------------------------------------------------
# Endpoint classes
# ------------------------------------------------------------------

# The unit is the first level of the hierarchy, and the second within
# the state array.
proc unit_of {name} {
    set parts [split [string map {\\ {}} $name] .]
    if {[llength $parts] < 2} { return top }
    if {[lindex $parts 0] eq $::STATE_ARRAY && [llength $parts] > 2} {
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

# Loads that a hold buffer reaches through any further hold buffers
proc reached_loads {inst} {
    set loads {}
    set queue [list $inst]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set load_inst [$load getInst]
                if {[regexp {^hold[0-9]+$} [$load_inst getName]]} {
                    lappend queue $load_inst
                } else {
                    lappend loads [class_of_iterm $load]
                }
            }
            foreach bterm [$net getBTerms] { lappend loads "output port" }
        }
    }
    return $loads
}

# ------------------------------------------------------------------
# Buffers by stage and class
# ------------------------------------------------------------------

set counts [dict create]
set stage_totals [dict create]
foreach inst $hold_buffers {
    set stage_label [added_by [$inst getName]]
    dict incr stage_totals $stage_label
    set loads [reached_loads $inst]
    if {![llength $loads]} { set loads {unloaded} }
    set share [expr {1.0 / [llength $loads]}]
    foreach class $loads {
        dict set counts $class $stage_label \
            [expr {[dict exists $counts $class $stage_label] ? [dict get $counts $class $stage_label] + $share : $share}]
    }
}

set stage_labels [dict keys $stage_totals]
out "Hold buffers in the layout: [llength $hold_buffers]"
out [format "%-34s %s %8s" "Class of the endpoint reached" [join [lmap label $stage_labels {format %8s $label}] " "] total]
set rows {}
dict for {class by_stage} $counts {
    set total 0.0
    foreach value [dict values $by_stage] { set total [expr {$total + $value}] }
    lappend rows [list $class $total $by_stage]
}
foreach row [lsort -real -decreasing -index 1 $rows] {
    lassign $row class total by_stage
    set cells [lmap label $stage_labels {
        format %8.0f [expr {[dict exists $by_stage $label] ? [dict get $by_stage $label] : 0}]
    }]
    out [format "%-34s %s %8.0f" $class [join $cells " "] $total]
}
out [format "%-34s %s %8d" total [join [lmap label $stage_labels {format %8d [dict get $stage_totals $label]}] " "] \
         [llength $hold_buffers]]

# ------------------------------------------------------------------
# Hold without the hold buffers
# ------------------------------------------------------------------

# Every hold buffer comes out, and wires are estimated from placement,
# so that each endpoint shows what its path would miss without them.
remove_buffers {*}[lmap inst $hold_buffers { $inst getName }]
estimate_parasitics -placement

proc median {values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    if {!$count} { return 0.0 }
    return [lindex $sorted [expr {$count / 2}]]
}

# The gated clock that a register's clock pin hangs on, from the name
# of its tree net
proc clock_branch {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
        set net [[$iterm getNet] getName]
        regsub {^clknet_(leaf_)?[0-9_]+_} $net {} branch
        return [list $branch [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] arrival_min_rise]]
    }
    return {}
}

# Skew and data delay are taken at the fast corner, whose early clock
# arrivals the pins hold.
set ps 1e12
out ""
out "Endpoints under the repair margin of $HOLD_MARGIN ps with no hold buffer, wires from placement"
out "(skew: capture less launch clock arrival with the 5% derates and the reconvergence credit,"
out " data: launch clock to endpoint, medians in ps, FF only)"
out [format "%-12s %-36s %6s %8s %8s %8s %8s  %s" scene class miss "<margin" worst skew data example]
foreach scene [sta::scenes] {
    set name [$scene name]
    set fast [string match *_fast $name]
    set ends [find_timing_paths -path_delay min -scenes $name -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $HOLD_MARGIN]
    set classes [dict create]
    foreach end $ends {
        set endpoint [get_property $end endpoint]
        set startpoint [get_property $end startpoint]
        set slack [get_property $end slack]
        set launch {}
        if {![get_property $startpoint is_port]} {
            set launch [clock_branch [sta::sta_to_db_inst [get_cells -of_objects $startpoint]]]
        }
        set capture {}
        if {[get_property $startpoint is_port]} {
            set class "input port"
        } elseif {[get_property $endpoint is_port]} {
            set class "output port"
        } else {
            set inst [sta::sta_to_db_inst [get_cells -of_objects $endpoint]]
            set iterm [$inst findITerm [get_property $endpoint lib_pin_name]]
            set class [class_of_iterm $iterm]
            set capture [clock_branch $inst]
        }
        if {$class eq "scan shift" && [llength $launch] && [llength $capture]} {
            set class [expr {[lindex $launch 0] eq [lindex $capture 0] ? "scan shift, one gated clock" : "scan shift, two gated clocks"}]
        }
        set launch_time [expr {[llength $launch] ? [lindex $launch 1] : 0.0}]
        set skew [expr {([$end target_clk_arrival] + [$end crpr]) * $ps - $launch_time}]
        set data [expr {[$end data_arrival_time] * $ps - $launch_time}]
        dict lappend classes $class [list $slack $skew $data [get_full_name $endpoint]]
    }
    dict for {class items} $classes {
        set slacks [lmap item $items { lindex $item 0 }]
        set missed [llength [lsearch -all -inline -not -exact [lmap slack $slacks { expr {$slack < 0} }] 0]]
        set typical [lindex [lsort -real -index 0 $items] [expr {[llength $items] / 2}]]
        if {$fast} {
            set skew [format %8.1f [median [lmap item $items { lindex $item 1 }]]]
            set data [format %8.1f [median [lmap item $items { lindex $item 2 }]]]
        } else {
            set skew [format %8s -]
            set data [format %8s -]
        }
        out [format "%-12s %-36s %6d %8d %8.1f %s %s  %s" $name $class $missed [llength $items] \
                 [tcl::mathfunc::min {*}$slacks] $skew $data [lindex $typical 3]]
    }
}
close $report
puts "Hold classes: $report_file"
