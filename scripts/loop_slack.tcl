# ------------------------------------------------------------------
# loop_slack.tcl : worst setup slack of each ACS state loop
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Design and constraints
# ------------------------------------------------------------------

# A stage's database before routing is read with estimated wires
# (read_layout.tcl).
set design $::env(DESIGN)
if {[string match *.odb $design] && [info exists ::env(SET_RC)]} {
    source [file join [file dirname [info script]] read_layout.tcl]
} else {
    foreach file $::env(LEF_FILES) {
        read_lef $file
    }
    foreach file $::env(LIB_FILES) {
        read_liberty $file
    }

    switch -glob -- $design {
        *.def   { read_def $design }
        *.odb   { read_db $design }
        default {
            read_verilog $design
            link_design [expr {[info exists ::env(TOP)] ? $::env(TOP) : "stcd"}]
        }
    }

    # A routed layout comes with its parasitics and a built tree. The SPEF is
    # read again after the SDC, because a port load set later is not seen
    # until then.
    set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
    set ::clock_tree_built [expr {$spef ne ""}]
    if {$spef ne ""} {
        read_spef $spef
    }
    read_sdc $::env(SDC)
    if {$spef ne ""} {
        read_spef $spef
    }
    set_operating_conditions -analysis_type on_chip_variation
}

# ------------------------------------------------------------------
# State registers
# ------------------------------------------------------------------

# STATE_REGISTERS is a regular expression on register instance names
# whose first group is the state index, such as
# {u_state_array.*g_state\[(\d+)\]\.}. LOOP_FROM, also a regular
# expression, picks the registers where the loops start (by default the
# state registers themselves), such as the path metrics alone.
set pattern $::env(STATE_REGISTERS)
set from [expr {[info exists ::env(LOOP_FROM)] ? $::env(LOOP_FROM) : $pattern}]

set members [dict create]
set starts {}
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {[regexp -- $pattern $name -> state]} {
        dict lappend members $state $cell
    }
    if {[regexp -- $from $name]} {
        lappend starts $cell
    }
}
if {![dict size $members] || ![llength $starts]} {
    puts "loop_slack: FAIL, no register matches $pattern or $from"
    exit 1
}

set count [expr {[info exists ::env(STATES)] ? $::env(STATES) : [tcl::mathfunc::max {*}[dict keys $members]] + 1}]

# ------------------------------------------------------------------
# Loop slack by state
# ------------------------------------------------------------------

# Each loop runs from the start registers of every state, through the
# add, compare and select, into the registers of one state.
set failed 0
puts [format "%-6s %9s %10s  %s" state registers "slack ps" "worst path"]
for {set state 0} {$state < $count} {incr state} {
    if {![dict exists $members $state]} {
        puts [format "%-6d %9d %10s  no register" $state 0 -]
        set failed 1
        continue
    }
    set ends [dict get $members $state]
    set paths [find_timing_paths -from $starts -to $ends -path_delay max -group_path_count 1]
    if {![llength $paths]} {
        puts [format "%-6d %9d %10s  no path" $state [llength $ends] -]
        set failed 1
        continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set route "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
    puts [format "%-6d %9d %10.1f  %s" $state [llength $ends] $slack $route]
    if {$slack < 0} {
        set failed 1
    }
}

if {$failed} {
    puts "loop_slack: FAIL"
    exit 1
}
puts "loop_slack: PASS, $count state loops"
exit 0
