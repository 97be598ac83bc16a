# ------------------------------------------------------------------
# period_report.tcl : failing setup endpoints of a routed layout by
#                     class, at the constraints given
# ------------------------------------------------------------------

# Times a routed layout with its own parasitics (the flow's extraction)
# against another mode's constraints, such as a faster clock, with no
# change to the layout.  Failing endpoints are grouped by class: the
# first two levels of the register's name (unit and sub-unit) with the
# register's own name, or the port.  For each class the count, the worst slack and its path are
# printed, then the whole worst path of each class.
#
# Environment: those of read_layout.tcl, and
# optionally PATH_COUNT (largest number of failing endpoints read,
# 100000) and FULL_PATHS (classes whose worst path is printed whole, 8).

source [file join [file dirname [info script]] read_layout.tcl]

set limit [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 100000}]
set full  [expr {[info exists ::env(FULL_PATHS)] ? $::env(FULL_PATHS) : 8}]

foreach clock [all_clocks] {
    puts [format "period_report: clock %s period %.1f ps" [get_full_name $clock] [get_property $clock period]]
}

# The class of an endpoint: the port, or the first two levels of the
# register's instance name.
proc endpoint_class {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
        return "port [regsub {\[[0-9]+\]$} $name {}]"
    }
    set instance [string range $name 0 [expr {[string last / $name] - 1}]]
    set levels [split $instance .]
    if {[llength $levels] <= 2} {
        # unit.register, without the synthesis suffix and the bit index
        set register [regsub {\$_[A-Z0-9_]+$} [join $levels .] {}]
        return [regsub {(\[[0-9]+\])+$} $register {}]
    }
    # unit.sub-unit and the register's own name, without the synthesis
    # suffix and the bit index
    set register [regsub {(\[[0-9]+\])+$} [regsub {\$_[A-Z0-9_]+$} [lindex $levels end] {}] {}]
    return "[join [lrange $levels 0 1] .] $register"
}

set paths [find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1 \
               -slack_max 0.0 -sort_by_slack]
if {[llength $paths] >= $limit} {
    puts "period_report: FAIL, $limit or more failing endpoints, more than were read"
    exit 1
}

set classes [dict create]
set tns 0.0
foreach path $paths {
    set end [get_property $path endpoint]
    set slack [get_property $path slack]
    set tns [expr {$tns + $slack}]
    set class [endpoint_class $end]
    if {![dict exists $classes $class]} {
        dict set classes $class [list 0 $slack [get_full_name [get_property $path startpoint]] \
                                     [get_full_name $end]]
    }
    set entry [dict get $classes $class]
    dict set classes $class [lreplace $entry 0 0 [expr {[lindex $entry 0] + 1}]]
}

set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 0.0}]
puts [format "period_report: failing endpoints %d, worst slack %.1f ps, total %.1f ps" \
          [llength $paths] $worst $tns]
puts ""
puts [format "%-46s %8s %10s  %s" class failing "worst ps" "worst path"]
set order {}
dict for {class entry} $classes {
    lappend order [list [lindex $entry 1] $class]
}
foreach item [lsort -real -index 0 $order] {
    set class [lindex $item 1]
    lassign [dict get $classes $class] count slack from to
    puts [format "%-46s %8d %10.1f  %s to %s" $class $count $slack $from $to]
}

puts ""
set shown 0
foreach item [lsort -real -index 0 $order] {
    if {$shown >= $full} {
        break
    }
    set class [lindex $item 1]
    lassign [dict get $classes $class] count slack from to
    puts "period_report: worst path of $class"
    set target [expr {[string first / $to] < 0 ? [get_ports $to] : [get_pins $to]}]
    report_checks -path_delay max -to $target -format full_clock_expanded \
        -fields {fanout} -digits 1
    incr shown
}
puts "period_report: done"
exit 0
