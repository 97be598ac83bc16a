# ------------------------------------------------------------------
# handoff_sta.tcl : hand-off SDC against the layout's own timing
# ------------------------------------------------------------------

set sdc       $::env(SDC)
set mode      $::env(MODE)
set check     $::env(CHECK)
set corner    $::env(CORNER)
set report    $::env(LAYOUT_REPORT)
set timing    $::env(LAYOUT_TIMING)
set tolerance $::env(TOLERANCE)

proc fail {message} {
    puts "handoff_sta: FAIL, $message"
    exit 1
}

if {$check ni {setup hold}} {
    fail "CHECK is $check, not setup or hold"
}

# ------------------------------------------------------------------
# Plain constraints
# ------------------------------------------------------------------

# The integrator reads the file without the sign-off helper, so it may
# hold only SDC commands, object queries and numbers.
set sdc_commands {
    current_design set_units
    create_clock create_generated_clock set_propagated_clock
    set_clock_uncertainty set_clock_latency set_clock_transition set_clock_groups
    set_input_delay set_output_delay set_max_delay set_min_delay
    set_false_path set_multicycle_path set_case_analysis set_disable_timing
    set_timing_derate set_load set_driving_cell set_input_transition
    set_max_transition set_max_capacitance set_max_fanout
}
set queries {
    get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
    all_inputs all_outputs all_clocks list
}

if {![file readable $sdc]} {
    fail "no $sdc"
}
set stream [open $sdc]
set lines [split [read $stream] "\n"]
close $stream

set clocks {}
set propagated {}
set delays 0
set command ""
set number 0
foreach line $lines {
    incr number
    if {$command eq ""} {
        set first $number
    }
    append command $line "\n"
    if {[regexp {\\$} $line] || ![info complete $command]} continue
    regsub -all {\\\n} $command { } text
    set text [string trim $text]
    set command ""
    if {$text eq "" || [string index $text 0] eq "#"} continue

    regexp {^(\S+)} $text -> word
    if {$word ni $sdc_commands} {
        fail "$sdc line $first: $word is not a plain SDC command"
    }

    # Object names may hold a dollar sign inside their braces.
    regsub -all {\{[^{}]*\}} $text {} bare
    if {[string first "\$" $bare] >= 0} {
        fail "$sdc line $first: a Tcl variable"
    }
    foreach {match query} [regexp -all -inline {\[\s*(\S+)} $bare] {
        if {$query ni $queries} {
            fail "$sdc line $first: \[$query\] is not an object query"
        }
    }

    switch -- $word {
        create_clock {
            if {[regexp {\s-name\s+(\S+)} $text -> name]} {
                lappend clocks $name
            }
        }
        set_propagated_clock {
            foreach {match name} [regexp -all -inline -- {get_clocks \{([^\}]*)\}} $text] {
                lappend propagated $name
            }
        }
        set_input_delay - set_output_delay {
            # Port budgets count from a register of the built tree.
            if {[string first "-reference_pin" $text] < 0} {
                fail "$sdc line $first: a port delay without a reference pin"
            }
            incr delays
        }
    }
}
if {$command ne ""} {
    fail "$sdc ends inside a command"
}
if {![llength $clocks]} {
    fail "$sdc creates no clock"
}
foreach name $clocks {
    if {$name ni $propagated} {
        fail "$sdc leaves clock $name ideal"
    }
}
puts "handoff_sta: $sdc is plain SDC with every clock propagated and $delays port delays on reference pins"

# ------------------------------------------------------------------
# Layout's own figure
# ------------------------------------------------------------------

# The report holds the worst paths of every path group, so its least
# slack is the worst of the mode and corner.
if {![file readable $report]} {
    fail "no $report"
}
set stream [open $report]
set layout_slack ""
foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*(-?[0-9]+\.[0-9]+)\s+slack \((MET|VIOLATED)\)} $line -> value]} {
        if {$layout_slack eq "" || $value < $layout_slack} {
            set layout_slack $value
        }
    }
}
close $stream
if {$layout_slack eq ""} {
    fail "no slack found in $report"
}

# The router's timer adds a delay for inputs that switch together, which
# the plain timer leaves out.  Its share is the router's own figure of the
# layout with those inputs timed one by one, less its figure as reported,
# which must be the report's.
if {![file readable $timing]} {
    fail "no $timing"
}
set stream [open $timing]
set timed ""
foreach line [split [read $stream] "\n"] {
    if {[regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+[-+][0-9.]+$} $line -> \
             row_mode row_check row_corner own apart]
        && $row_mode eq $mode && $row_check eq $check && $row_corner eq $corner} {
        set timed [list $own $apart]
    }
}
close $stream
if {$timed eq ""} {
    fail "no $mode $check at $corner in $timing"
}
lassign $timed own apart
if {abs($own - $layout_slack) > 0.01} {
    fail [format "%s reads %.2f ps for %s %s at %s, the layout's report %.2f ps" \
              $timing $own $mode $check $corner $layout_slack]
}
set joint [expr {$apart - $own}]

# ------------------------------------------------------------------
# Timing session
# ------------------------------------------------------------------

# Every cell of the kit's Liberty repeats a notice about timing groups on
# output ports, which the timer skips.  Only that message is held back,
# and only while the libraries are read.
suppress_msg 1212
foreach file $::env(LIB_FILES) {
    read_liberty $file
}
unsuppress_msg 1212

read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_spef $::env(SPEF)

puts "handoff_sta: reading $sdc"
read_sdc $sdc
puts "handoff_sta: $sdc read"

# The port loads of the SDC reach the wire delays only when the
# parasitics are read after them.
read_spef $::env(SPEF)

# ------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------

set side [dict get {setup max hold min} $check]
set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
if {abs($slack) > 1e6} {
    fail "no $check path in $mode at $corner"
}

set difference [expr {abs($slack - $layout_slack - $joint)}]
set summary [format "%s %s at %s: worst slack %.2f ps, layout %.2f ps and %+.2f ps for inputs switching together, difference %.2f ps, at most %g ps" \
    $mode $check $corner $slack $layout_slack $joint $difference $tolerance]
if {$difference > $tolerance} {
    fail $summary
}
puts "handoff_sta: PASS, $summary"
exit 0
