# ------------------------------------------------------------------
# handoff_layout.tcl : final layout's timing with and without joint switching
# ------------------------------------------------------------------

source $::env(HOOKS)
if {![info exists PLAIN_TIMING_COMMANDS]} {
    puts "handoff_layout: FAIL, $::env(HOOKS) sets no PLAIN_TIMING_COMMANDS"
    exit 1
}

# ------------------------------------------------------------------
# Layout as the final stage read it
# ------------------------------------------------------------------

read_db $::env(DB)
foreach file [concat $::env(SLOW_LIBS) $::env(FAST_LIBS)] {
    read_liberty $file
}

set ::clock_tree_built 1
proc read_modes {} {
    read_sdc -mode func $::env(SDC_FUNC)
    read_sdc -mode shift $::env(SDC_SHIFT)
}
read_modes
foreach mode {func shift} {
    define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIBS)
    define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIBS)
}
set_mode func

# The port budgets take their reference register from clock arrivals
# with the parasitics, so the constraints are read again after them.
read_spef $::env(SPEF)
read_modes

# ------------------------------------------------------------------
# Worst slacks
# ------------------------------------------------------------------

# The checks of the hand-off: setup at SS and hold at FF in each mode
set checks {
    func  setup SS func_slow  max
    func  hold  FF func_fast  min
    shift setup SS shift_slow max
    shift hold  FF shift_fast min
}

proc worst_slacks {} {
    global checks
    set slacks {}
    foreach {mode check corner name side} $checks {
        set scene ""
        foreach candidate [sta::scenes] {
            if {[$candidate name] eq $name} { set scene $candidate }
        }
        if {$scene eq ""} {
            puts "handoff_layout: FAIL, no scene $name"
            exit 1
        }
        set slack [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
        if {abs($slack) > 1e6} {
            puts "handoff_layout: FAIL, no $check path in $mode at $corner"
            exit 1
        }
        lappend slacks $slack
    }
    return $slacks
}

# The router's timer adds a delay on an arc when other inputs of the
# gate carry the same signal and so switch together with it.  The plain
# timer, and the sign-off's, read the Liberty tables alone, so the
# router's own commands turn that delay off for the second figure.
set own [worst_slacks]
foreach command $PLAIN_TIMING_COMMANDS {
    eval $command
}
set apart [worst_slacks]

# ------------------------------------------------------------------
# Table
# ------------------------------------------------------------------

set stream [open $::env(OUT).tmp w]
puts $stream "# Worst slacks in ps of [file tail $::env(DB)] in the router's timer, as its own reports"
puts $stream "# read them and with inputs that switch together timed one by one"
puts $stream [format "%-6s %-6s %-7s %10s %10s %10s" mode check corner own apart joint]
foreach {mode check corner name side} $checks own_slack $own apart_slack $apart {
    puts $stream [format "%-6s %-6s %-7s %10.2f %10.2f %+10.2f" $mode $check $corner \
                      $own_slack $apart_slack [expr {$apart_slack - $own_slack}]]
}
close $stream
file rename -force $::env(OUT).tmp $::env(OUT)

puts "handoff_layout: [file tail $::env(OUT)] written"
exit 0
