# ==================================================================
# cts.tcl : clock trees, RAM clocks and repair after the tree
# ==================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc count_instances {pattern} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} { incr count }
    }
    return $count
}

set scan_enable_buffers [count_instances scan_enable_*]

# ------------------------------------------------------------------
# Placement timing
# ------------------------------------------------------------------

estimate_parasitics -placement
report_step placement

# ------------------------------------------------------------------
# RAM clock pins off the clock
# ------------------------------------------------------------------

# Left on the clock, the RAMs would get a macro tree of their own and be
# clocked well ahead of the registers that face them.  Their clock pins
# come off now and go onto the register tree once it stands.
set ram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm $RAM_CLOCK_PIN]
    if {[$iterm getNet] eq "NULL"} { error "[$inst getName]/$RAM_CLOCK_PIN is on no net" }
    lappend ram_clocks $iterm
    $iterm disconnect
}

# ------------------------------------------------------------------
# Register tree
# ------------------------------------------------------------------

set_wire_rc -clock -layer $CTS_WIRE_LAYER
estimate_parasitics -placement

clock_tree_synthesis \
    -buf_list $CTS_BUFFERS \
    -root_buf $CTS_ROOT_BUFFER \
    -sink_clustering_size $CTS_SINK_CLUSTER \
    -sink_clustering_max_diameter $CTS_SINK_DIAMETER \
    -max_skew $CTS_MAX_SKEW \
    -max_sink_slew $CTS_MAX_SINK_SLEW

# ------------------------------------------------------------------
# RAM clocks onto the register tree
# ------------------------------------------------------------------

proc net_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc clock_input {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { return $iterm }
        lappend inputs $iterm
    }
    lindex $inputs 0
}

# The nets of the tree above a register's clock pin that no clock gate
# has passed, each with the late arrival at its driver
proc ungated_nets {clock_pin} {
    set path {}
    set net [$clock_pin getNet]
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || [string match *dbBTerm* $driver]} break
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} { set path {} }
        set arrival [get_property [get_pins "[$inst getName]/[[$driver getMTerm] getName]"] arrival_max_rise]
        lappend path $net $arrival
        set net [[clock_input $inst] getNet]
    }
    return $path
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each RAM is hung, through a buffer of its own beside its clock pin, on
# a net of the tree above the registers that drive its inputs: the
# nearest one whose arrival lies within RAM_CLOCK_WINDOW before the
# earliest of those registers less RAM_CLOCK_LEAD, else the latest one
# before that.  The RAM is then clocked a little ahead of its registers,
# which keeps its hold time on their data in hand, and setup into and
# out of the RAMs has several hundred ps to spare.  A leaf of the tree
# could not take the pin's load as well.
foreach clock_pin $ram_clocks {
    set inst [$clock_pin getInst]
    set name [$inst getName]
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    set candidates [dict create]
    set earliest {}
    foreach pin [get_fanin -to $inputs -startpoints_only -trace_arcs enabled] {
        if {[get_property $pin is_port]} continue
        set register [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {$register eq $inst} continue
        foreach iterm [$register getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
            lappend earliest [get_property [get_pins "[$register getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
            dict for {net arrival} [ungated_nets $iterm] { dict set candidates $net $arrival }
        }
    }
    if {![dict size $candidates]} { error "$name: no register drives its inputs" }
    set latest [expr {[tcl::mathfunc::min {*}$earliest] - $RAM_CLOCK_LEAD}]

    set early [dict filter $candidates script {net arrival} { expr {$arrival <= $latest} }]
    if {![dict size $early]} { error "$name: no net of the tree arrives $RAM_CLOCK_LEAD ps ahead of its registers" }
    set window [dict filter $early script {net arrival} { expr {$arrival >= $latest - $RAM_CLOCK_WINDOW} }]
    if {![dict size $window]} {
        set last [tcl::mathfunc::max {*}[dict values $early]]
        set window [dict filter $early value $last]
    }

    lassign [pin_centre $clock_pin] x y
    set best NULL
    set best_distance 0
    dict for {net arrival} $window {
        foreach iterm [$net getITerms] {
            lassign [pin_centre $iterm] pin_x pin_y
            set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
            if {$best eq "NULL" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }

    $clock_pin connect $best
    insert_buffer -buffer_cell $RAM_CLOCK_BUFFER \
        -load_pins [get_pins "$name/$RAM_CLOCK_PIN"] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ram_clock_buffer -net_name ram_clock
    puts [format "CTS: %s/%s from %s at %.1f ps, registers from %.1f ps, %.1f um from its nearest pin" \
              $name $RAM_CLOCK_PIN [$best getName] [dict get $candidates $best] \
              [expr {$latest + $RAM_CLOCK_LEAD}] [expr {double($best_distance) / $dbu}]]
}
detailed_placement

if {[count_instances scan_enable_*] != $scan_enable_buffers} {
    error "the scan_en tree changed in the clock tree step"
}

# ------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------

# Read again, so that clocks are propagated and the port delays count
# from the registers' mean arrival.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
report_step tree

# Late insertion delay at the flip-flops of the core clock, and at the
# RAMs, with the state array on its own
proc latency_spread {label pins} {
    set values [lmap pin $pins { get_property $pin arrival_max_rise }]
    if {![llength $values]} return
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts [format "CTS: %-12s %6d pins, latency %.1f to %.1f ps, skew %.1f ps" \
              $label [llength $values] $low $high [expr {$high - $low}]]
}

set flop_pins {}
set state_pins {}
foreach pin [all_registers -clock [get_clocks $CORE_CLOCK_PORT] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory] || [string match ICG* [get_property $cell ref_name]]} continue
    lappend flop_pins $pin
    if {[string match $STATE_ARRAY.* [get_full_name $pin]]} { lappend state_pins $pin }
}
set ram_pins [lmap clock_pin $ram_clocks {
    get_pins "[[$clock_pin getInst] getName]/$RAM_CLOCK_PIN"
}]
latency_spread "state array" $state_pins
latency_spread "flip-flops" $flop_pins
latency_spread RAMs $ram_pins

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $SETUP_MARGIN
repair_timing -hold -hold_margin $HOLD_MARGIN
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_step cts
latency_spread "state array" $state_pins
latency_spread "flip-flops" $flop_pins
latency_spread RAMs $ram_pins
