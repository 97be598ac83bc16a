# ------------------------------------------------------------------
# clock_report.tcl : clock insertion delay and skew by register group
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Design and constraints
# ------------------------------------------------------------------

foreach file $::env(LEF_FILES) {
    read_lef $file
}
foreach file $::env(LIB_FILES) {
    read_liberty $file
}

set design $::env(DESIGN)
switch -glob -- $design {
    *.def   { read_def $design }
    *.odb   { read_db $design }
    default {
        read_verilog $design
        link_design [expr {[info exists ::env(TOP)] ? $::env(TOP) : "stcd"}]
    }
}

# The report only means something on a built tree, so the clocks are
# always propagated. The SPEF is read again after the SDC, because a port
# load set later is not seen until then.
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set ::clock_tree_built 1
if {$spef ne ""} {
    read_spef $spef
}
read_sdc $::env(SDC)
if {$spef ne ""} {
    read_spef $spef
}
set_operating_conditions -analysis_type on_chip_variation

set limits [dict create]
foreach name {MAX_SKEW_PS MAX_PORT_SKEW_PS MAX_INSERTION_PS} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        dict set limits $name $::env($name)
    }
}

# ------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------

# Registers one logic cone away from a bus or ring port, found by
# instance so that inputs and outputs meet in one set.
set port_pattern [expr {[info exists ::env(PORT_PATTERN)] ? $::env(PORT_PATTERN) : "smp_* bit_* ring_in_* ring_out_*"}]
set port_cells [dict create]
foreach port [get_ports $port_pattern] {
    if {[get_property $port direction] eq "input"} {
        set pins [get_fanout -from $port -endpoints_only -trace_arcs enabled]
    } else {
        set pins [get_fanin -to $port -startpoints_only -trace_arcs enabled]
    }
    foreach pin $pins {
        if {![get_property $pin is_port]} {
            dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
}

# ------------------------------------------------------------------
# Latency by clock and group
# ------------------------------------------------------------------

# Latency is taken midway between the early and late arrival of the
# rising edge, so the OCV derates do not show up as skew.
set failed 0
puts [format "%-10s %-10s %7s %8s %8s %8s %8s" clock group pins "min ps" "mean ps" "max ps" "skew ps"]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set groups [dict create all {} ports {} macros {}]
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set latency [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
        if {[get_property [get_lib_cells -of_objects $cell] is_memory]} {
            dict lappend groups macros $latency
            continue
        }
        dict lappend groups all $latency
        if {[dict exists $port_cells [get_full_name $cell]]} {
            dict lappend groups ports $latency
        }
    }

    if {![llength [dict get $groups all]]} {
        puts "clock_report: FAIL, clock $name reaches no register"
        set failed 1
        continue
    }

    dict for {group values} $groups {
        if {![llength $values]} {
            continue
        }
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set skew [expr {$high - $low}]
        puts [format "%-10s %-10s %7d %8.1f %8.1f %8.1f %8.1f" $name $group [llength $values] $low $mean $high $skew]

        if {$group eq "all" && $high <= 0} {
            puts "clock_report: FAIL, clock $name has no insertion delay, so no tree was built"
            set failed 1
        }
        set key [dict get {all MAX_SKEW_PS ports MAX_PORT_SKEW_PS macros {}} $group]
        if {[dict exists $limits $key] && $skew > [dict get $limits $key]} {
            puts [format "clock_report: FAIL, %s %s skew %.1f ps (at most %g)" $name $group $skew [dict get $limits $key]]
            set failed 1
        }
        if {[dict exists $limits MAX_INSERTION_PS] && $high > [dict get $limits MAX_INSERTION_PS]} {
            puts [format "clock_report: FAIL, %s %s insertion delay %.1f ps (at most %g)" $name $group $high [dict get $limits MAX_INSERTION_PS]]
            set failed 1
        }
    }
}

if {$failed} {
    puts "clock_report: FAIL"
    exit 1
}
puts "clock_report: PASS"
exit 0
