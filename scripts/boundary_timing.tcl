# ==================================================================
# boundary_timing.tcl : port timing of the views and the layout
# ==================================================================

# Environment: VIEWS and FINAL (build folders), OUT (scratch folder),
# RUN (name of the run), and optionally FUNC_SDC.  Run with tclsh from the project's root.

package require json

set design   stcd
set settings flow/settings.tcl
# FUNC_SDC names other functional constraints, such as a speed grade's.
set modes    [list func [expr {[info exists env(FUNC_SDC)] ? $env(FUNC_SDC) : "constraints/stcd_func.sdc"}] \
                  shift constraints/stcd_shift.sdc]
set threads  2

# ------------------------------------------------------------------
# Port groups
# ------------------------------------------------------------------

# name, direction, mode in which the group is timed, clock, ports
set groups {
    sample_bus   in   func  clk       {smp_valid smp_data[*] smp_frame[*]}
    sample_ready out  func  clk       {smp_ready}
    bit_bus      out  func  clk       {bit_valid bit_data[*] bit_chan[*]}
    bit_ready    in   func  clk       {bit_ready}
    ring_in      in   func  ring_clk  {ring_in_valid ring_in_data[*]}
    ring_out     out  func  ring_clk  {ring_out_valid ring_out_data[*]}
    core_reset   in   func  clk       {rst_n}
    ring_reset   in   func  ring_clk  {ring_rst_n}
    scan_in      in   shift scan_clk  {scan_in[*]}
    scan_out     out  shift scan_clk  {scan_out[*]}
}

# Conditions at the block's pins for the views' figures, in ps and fF
set clock_slew 20
set data_slew  20
set load       4

proc ps {seconds} {
    expr {$seconds * 1e12}
}

# Paths of report_checks as dicts, the worst of each path group.  A
# warning may come ahead of the report.
proc checks {args} {
    with_output_to_variable text [list report_checks {*}$args -group_path_count 1 -format json]
    set start [string first "\{" $text]
    if {$start < 0} { return {} }
    dict get [json::json2dict [string range $text $start end]] checks
}

proc emit {args} {
    puts "FIGURE [join $args { }]"
}

proc read_text {path} {
    set source [open $path]
    set text [read $source]
    close $source
    return $text
}

proc write_text {path text} {
    set copy [open $path w]
    puts -nonewline $copy $text
    close $copy
}

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

# The view's cell takes another name, so that it can stand in a
# wrapper that has the block's own ports.  Clocks are propagated from
# the wrapper's ports with no tree of their own, so that the view's
# arcs count from the block's clock pins with its insertion delay.
proc measure_views {} {
    global design groups clock_slew data_slew load env

    set out $env(OUT)
    foreach corner {ss ff} {
        set text [read_text [file join $env(VIEWS) ${design}_$corner.lib]]
        if {![regsub "cell \\(\"$design\"\\)" $text "cell (\"${design}_view\")" text]} {
            error "${design}_$corner.lib has no cell $design"
        }
        write_text [file join $out ${design}_view_$corner.lib] $text
    }

    define_corners ss ff
    foreach corner {ss ff} {
        read_liberty -corner $corner [file join $out ${design}_view_$corner.lib]
    }

    # Wrapper with every pin of the view as a port of the same name
    set cell [lindex [get_lib_cells */${design}_view] 0]
    foreach pin [get_lib_pins -of_objects $cell] {
        set name [get_name $pin]
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
            lappend bits($bus) $bit
        } else {
            set pin_direction($name) [get_property $pin direction]
        }
    }
    set names [lsort [array names pin_direction]]
    set declarations {}
    set connections {}
    foreach name $names {
        set range ""
        if {[info exists bits($name)]} {
            set range "\[[tcl::mathfunc::max {*}$bits($name)]:[tcl::mathfunc::min {*}$bits($name)]\] "
        }
        lappend declarations "  $pin_direction($name) $range$name;"
        lappend connections ".$name\($name\)"
    }
    write_text [file join $out ${design}_boundary.v] [join [list \
        "module ${design}_boundary ([join $names {, }]);" \
        {*}$declarations \
        "  ${design}_view u_block ([join $connections {, }]);" \
        "endmodule" ""] "\n"]

    read_verilog [file join $out ${design}_boundary.v]
    link_design ${design}_boundary

    # The period only places the capturing edge.  Setup, hold and
    # clock-to-output are read off the path, not off its slack.
    set period 10000
    create_clock -name clk -period $period [get_ports clk]
    create_clock -name ring_clk -period $period [get_ports ring_clk]
    set_clock_groups -asynchronous -group clk -group ring_clk
    set_propagated_clock [all_clocks]
    set_input_transition $clock_slew [get_ports {clk ring_clk}]

    set inputs [all_inputs -no_clocks]
    set outputs [all_outputs]
    foreach clock {clk ring_clk} {
        set_input_delay 0 -clock $clock -add_delay $inputs
        set_output_delay 0 -clock $clock -add_delay $outputs
    }
    set_input_transition $data_slew $inputs
    set_load $load $outputs

    # Inputs give the largest setup and hold at the pin, outputs the
    # longest and shortest clock-to-output.
    foreach {group direction mode clock patterns} $groups {
        set ports [get_ports $patterns]
        foreach corner {ss ff} {
            foreach side {max min} {
                if {$direction eq "in"} {
                    set values [lmap path [checks -from $ports -path_delay $side -scenes $corner] {
                        ps [dict get $path margin]
                    }]
                    set pick max
                } else {
                    set values [lmap path [checks -to $ports -path_delay $side -scenes $corner] {
                        ps [dict get $path data_arrival_time]
                    }]
                    set pick $side
                }
                emit view $corner $group $side [expr {[llength $values] ? [tcl::mathfunc::$pick {*}$values] : "none"}]
            }
        }
    }
}

# ------------------------------------------------------------------
# Flat layout
# ------------------------------------------------------------------

# One mode and one corner, as the sign-off reads them: the final
# netlist with its parasitics and the kit's Liberty.  The LEF lets the
# constraints leave the RAMs' clock pins out of the mean arrival.
proc measure_layout {mode corner} {
    global design modes groups env TECH_LEF SC_LEFS MACRO_LEFS MACRO_LIBS

    foreach lef [concat [list $TECH_LEF] $SC_LEFS $MACRO_LEFS] {
        read_lef $lef
    }

    # With SE held at 1 the timer passes no clock through the kit's clock
    # gate, because of a condition on the gate's clock arc, and every
    # gated register would go untimed in shift.  A copy of each library
    # without that condition is read instead, as the sign-off does.
    suppress_message STA 1212
    foreach library [concat [corner_libs $corner] $MACRO_LIBS] {
        if {[string match *_SEQ_* $library]} {
            set text [expr {[string match *.gz $library] ? [exec gzip -dc $library] : [read_text $library]}]
            set count [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]
            set library [file join $env(OUT) [file rootname [file tail $library]]_$mode.lib]
            write_text $library $text
            puts "Clock gate arcs freed: $count in [file tail $library]"
        }
        read_liberty $library
    }
    unsuppress_message STA 1212

    read_verilog [file join $env(FINAL) $design.v]
    link_design $design

    # The SPEF is read again after the constraints, because a port load
    # set later is not seen until then.
    set spef [file join $env(FINAL) $design.spef]
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc [dict get $modes $mode]
    read_spef $spef

    foreach clock [all_clocks] {
        emit layout $mode $corner clock [get_name $clock] [mean_clock_arrival [get_name $clock]]
    }

    # Budgets as the constraints set them, read back from the session
    # with every command on one line
    set written [file join $env(OUT) ${mode}_$corner.sdc]
    write_sdc -no_timestamp $written
    set budgets [dict create]
    foreach command [split [regsub -all {\\?\n\s+} [read_text $written] " "] "\n"] {
        if {![regexp {^set_(input_delay|output_delay|max_delay)\s+(\S+)} $command -> kind value]} continue
        set sides {}
        if {![string match "* -min *" $command]} { lappend sides max }
        if {![string match "* -max *" $command]} { lappend sides min }
        if {$kind eq "max_delay"} {
            regexp {(\S+)\s*$} $command -> value
            set sides max
        }
        foreach {match targets} [regexp -all -inline {get_ports \{([^\}]*)\}} $command] {
            foreach port $targets {
                foreach side $sides { dict lappend budgets $port $kind/$side [expr {double($value)}] }
            }
        }
    }

    # The RAMs and their inputs, for the paths that pass through one
    set rams {}
    foreach cell [get_cells *] {
        if {[string match fakeram* [get_property $cell ref_name]]} { lappend rams $cell }
    }
    set ram_inputs [get_pins -of_objects $rams -filter "direction == input"]

    foreach {group direction group_mode clock patterns} $groups {
        if {$group_mode ne $mode} continue
        set ports [get_ports $patterns]
        set where [expr {$direction eq "in" ? "-from" : "-to"}]
        foreach side {max min} {
            set slacks [lmap path [checks $where $ports -path_delay $side] { ps [dict get $path slack] }]
            emit layout $mode $corner $group $side [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "none"}]
        }

        if {$corner ne "SS"} continue
        if {$direction eq "in"} {
            set through [checks -from $ports -to $ram_inputs -path_delay max]
        } else {
            set through [checks -from $rams -to $ports -path_delay max]
        }
        emit layout $mode $corner $group ram [expr {[llength $through] ? "yes" : "no"}]

        set budget [dict create]
        foreach port $ports {
            set name [get_name $port]
            if {[dict exists $budgets $name]} {
                set budget [dict merge $budget [dict get $budgets $name]]
            }
        }
        dict for {key value} $budget {
            emit layout $mode $corner $group budget $key $value
        }
    }
}

# ------------------------------------------------------------------
# One session for each part
# ------------------------------------------------------------------

# The views are read in sta, whose linker takes a cell from Liberty
# alone, and the layout in openroad, which reads the LEF as well.
if {[info exists env(PART)]} {
    if {$env(PART) eq "views"} {
        measure_views
    } else {
        source $settings
        measure_layout {*}[split $env(PART) :]
    }
    exit 0
}

foreach name {VIEWS FINAL OUT} {
    if {![info exists env($name)]} { error "boundary_timing.tcl needs $name in the environment" }
}
foreach file [list $env(VIEWS)/${design}_ss.lib $env(VIEWS)/${design}_ff.lib \
                  $env(FINAL)/$design.v $env(FINAL)/$design.spef] {
    if {![file exists $file]} { error "no $file" }
}
file mkdir $env(OUT)
set run [expr {[info exists env(RUN)] ? $env(RUN) : "the run in $env(FINAL)"}]

set figures [dict create]
foreach {part tool} {views sta func:SS openroad func:FF openroad shift:SS openroad shift:FF openroad} {
    set log [file join $env(OUT) [string map {: _} $part].log]
    puts stderr "Boundary timing: $part"
    if {[catch {exec env PART=$part $tool -no_init -no_splash -exit -threads $threads [info script] > $log 2>@1}]} {
        error "the $part session failed, see $log"
    }
    set found 0
    foreach line [split [read_text $log] "\n"] {
        if {[regexp {^FIGURE (.*)$} $line -> words]} {
            dict set figures {*}[lrange $words 0 end-1] [lindex $words end]
            incr found
        }
    }
    if {!$found} { error "the $part session gave no figures, see $log" }
}

# ------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------

proc figure {args} {
    global figures
    if {![dict exists $figures {*}$args]} { return none }
    dict get $figures {*}$args
}

proc picoseconds {value {digits 1}} {
    if {$value eq "none"} { return none }
    set text [format %.${digits}f $value]
    while {[regsub {^(-?\d+)(\d{3})} $text {\1,\2} text]} {}
    return $text
}

# The worse of the two corners, with the corner's name
proc worst_slack {mode group side} {
    set worst none
    foreach corner {SS FF} {
        set value [figure layout $mode $corner $group $side]
        if {$value eq "none"} continue
        if {$worst eq "none" || $value < [lindex $worst 0]} { set worst [list $value $corner] }
    }
    if {$worst eq "none"} { return none }
    return "[picoseconds [lindex $worst 0]] ([lindex $worst 1])"
}

proc budget {mode group kind} {
    set max [figure layout $mode SS $group budget $kind/max]
    set min [figure layout $mode SS $group budget $kind/min]
    if {$max eq "none"} { return none }
    if {$kind eq "max_delay"} { return "[picoseconds $max 0] max delay" }
    return "[picoseconds $max 0] / [picoseconds $min 0]"
}

proc rst_table {header rows} {
    set widths [lmap cell $header { string length $cell }]
    foreach row $rows {
        set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
    }
    set rule [join [lmap width $widths { string repeat = $width }] "  "]
    set lines [list $rule]
    foreach row [concat [list $header] $rows] {
        lappend lines [string trimright [join [lmap width $widths cell $row { format %-*s $width $cell }] "  "]]
        if {$row eq $header} { lappend lines $rule }
    }
    lappend lines $rule
    join $lines "\n"
}

set inputs {}
set outputs {}
set through {}
foreach {group direction mode clock patterns} $groups {
    set label [join [lmap pattern $patterns { string map {{[*]} {}} $pattern }] ", "]
    set views {}
    foreach corner {ss ff} {
        foreach side {max min} {
            lappend views [picoseconds [figure view $corner $group $side]]
        }
    }
    set setup [worst_slack $mode $group max]
    set hold [worst_slack $mode $group min]
    if {[figure layout $mode SS $group ram] eq "yes"} {
        lappend through $label
        set setup "$setup estimate"
        set hold "$hold estimate"
    }
    if {$direction eq "in"} {
        set kind [expr {$group in {core_reset ring_reset} ? "max_delay" : "input_delay"}]
        lappend inputs [list $label $clock [budget $mode $group $kind] {*}$views $setup $hold]
    } else {
        lappend outputs [list $label $clock [budget $mode $group output_delay] {*}$views $setup $hold]
    }
}

puts ".. Generated by scripts/boundary_timing.tcl from $run"
puts ""
puts [rst_table {Ports Clock {Budget (ps)} {Setup SS} {Hold SS} {Setup FF} {Hold FF} {Setup slack} {Hold slack}} $inputs]
puts ""
puts [rst_table {Ports Clock {Budget (ps)} {Max SS} {Min SS} {Max FF} {Min FF} {Setup slack} {Hold slack}} $outputs]
puts ""

set arrivals {}
foreach {mode clock} {func clk func ring_clk shift scan_clk} {
    lappend arrivals [list $clock $mode [picoseconds [figure layout $mode SS clock $clock]] \
                          [picoseconds [figure layout $mode FF clock $clock]]]
}
puts [rst_table {Clock Mode {Mean arrival SS (ps)} {Mean arrival FF (ps)}} $arrivals]
puts ""
puts ".. Port paths through a RAM: [expr {[llength $through] ? [join $through {; }] : {none}}]"
puts ".. Views at $clock_slew ps of clock and $data_slew ps of data transition, $load fF on every output"
