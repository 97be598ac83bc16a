# ------------------------------------------------------------------
# enable_paths.tcl : worst paths into clock gate enables
# ------------------------------------------------------------------

# Times a final layout at the slow corner with the flow's extraction and
# reports, for each pattern of GATE_PINS, the worst setup path into the
# gates' enable pins, which are checked against the gate's own clock
# pin.  Fails if a pattern matches no pin, or if a path misses.
#
# Environment: those of read_layout.tcl (slow corner), GATE_PINS.

source [file join [file dirname [info script]] read_layout.tcl]

set failed 0
set rows {}
foreach pattern $::env(GATE_PINS) {
    set pins [get_pins -quiet $pattern]
    if {![llength $pins]} {
        puts "enable_paths: FAIL, no pin matches $pattern"
        set failed 1
        continue
    }
    set paths [find_timing_paths -path_delay max -to $pins -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        puts "enable_paths: FAIL, no timed path into $pattern"
        set failed 1
        continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    lappend rows [list $pattern [llength $pins] $slack \
                      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    report_checks -path_delay max -to $pins -format full_clock_expanded -digits 1
    if {$slack < 0} { set failed 1 }
}

# Every gate matched by GATE_TABLE, one row each, worst first
if {[info exists ::env(GATE_TABLE)]} {
    set pins [get_pins -quiet $::env(GATE_TABLE)]
    if {![llength $pins]} {
        puts "enable_paths: FAIL, no pin matches $::env(GATE_TABLE)"
        set failed 1
    }
    set gates {}
    foreach pin $pins {
        set paths [find_timing_paths -path_delay max -to $pin -group_path_count 1]
        if {![llength $paths]} {
            puts "enable_paths: FAIL, no timed path into [get_full_name $pin]"
            set failed 1
            continue
        }
        set path [lindex $paths 0]
        lappend gates [list [get_property $path slack] [get_full_name $pin] \
                           [get_full_name [get_property $path startpoint]]]
    }
    puts [format "%-64s %9s  %s" "gate enable" "slack ps" "from"]
    set missed 0
    foreach gate [lsort -real -index 0 $gates] {
        lassign $gate slack pin from
        puts [format "%-64s %9.1f  %s" $pin $slack $from]
        if {$slack < 0} { incr missed }
    }
    if {$missed} { set failed 1 }
    puts "enable_paths: [llength $gates] gates in the table, $missed with negative slack"
}

# Summary table
puts [format "%-58s %5s %9s  %s" "enable pins" pins "slack ps" "worst path"]
foreach row $rows {
    lassign $row pattern count slack from to
    puts [format "%-58s %5d %9.1f  %s -> %s" $pattern $count $slack $from $to]
}

if {$failed} {
    puts "enable_paths: FAIL"
    exit 1
}
puts "enable_paths: PASS, every gate enable meets its gate's clock"
exit 0
