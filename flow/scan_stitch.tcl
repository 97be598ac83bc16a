# ==================================================================
# scan_stitch.tcl : eight scan chains stitched by clock gate
# ==================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Tracing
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

proc signal_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
    return $inputs
}

# The port whose clock reaches a clock pin, through clock gates, buffers
# and inverters.
proc clock_source {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set driver [net_driver $net]
        if {$driver eq "NULL"} { return "" }
        if {[string match *dbBTerm* $driver]} { return [$driver getName] }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set iterm [$inst findITerm CLK]
            continue
        }
        set inputs [signal_inputs $inst]
        if {[llength $inputs] != 1} { return "" }
        set iterm [lindex $inputs 0]
    }
}

# The flop, if any, that drives a data pin through buffers and inverters.
proc data_source_flop {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return NULL }
        set driver [net_driver $net]
        if {$driver eq "NULL" || [string match *dbBTerm* $driver]} { return NULL }
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential]} { return $inst }
        set inputs [signal_inputs $inst]
        if {[llength $inputs] != 1} { return NULL }
        set iterm [lindex $inputs 0]
    }
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ------------------------------------------------------------------
# Scan flops by clock domain
# ------------------------------------------------------------------

set core_flops {}
set ring_flops {}
set domain_of [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set source [clock_source [$inst findITerm CLK]]
    dict set domain_of [$inst getName] $source
    lassign [centre $inst] x y
    if {$source eq $CORE_CLOCK_PORT} {
        lappend core_flops [list $inst $x $y]
    } elseif {$source eq $RING_CLOCK_PORT} {
        lappend ring_flops [list $inst $x $y]
    } else {
        error "scan flop [$inst getName] has no clock from $CORE_CLOCK_PORT or $RING_CLOCK_PORT"
    }
}

# The first stage of a synchronizer takes its data from a flop of the
# other clock domain.  No chain may end on one, or the crossing check
# sees a path from the scan output into the synchronizer.
set first_stages [dict create]
foreach entry [concat $core_flops $ring_flops] {
    set inst [lindex $entry 0]
    set source [data_source_flop [$inst findITerm D]]
    if {$source eq "NULL"} continue
    set clock [clock_source [$source findITerm CLK]]
    if {$clock ne "" && $clock ne [dict get $domain_of [$inst getName]]} {
        dict set first_stages [$inst getName] 1
    }
}

# ------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------

# A hop between flops of two gated clocks sees the skew between their
# branches of the tree, and at FF most such hops missed hold and took
# buffers.  The flops of one clock gate are therefore kept together:
# the gates' groups are visited nearest first from the south-west
# corner, each group is walked nearest first from the flop closest to
# the last one, and the sequence is cut into chains of equal length.
# The ring flops end the last chain.
set total [expr {[llength $core_flops] + [llength $ring_flops]}]
set length [expr {$total / $SCAN_CHAINS}]
set extra [expr {$total % $SCAN_CHAINS}]

proc distance {a b} {
    expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}
}

proc nearest {entries point} {
    set best 0
    set best_distance -1
    set index 0
    foreach entry $entries {
        set gap [distance $entry $point]
        if {$best_distance < 0 || $gap < $best_distance} {
            set best $index
            set best_distance $gap
        }
        incr index
    }
    return $best
}

# Greedy nearest-neighbour walk from a point; returns the entries in order.
proc walk {entries point} {
    set order {}
    while {[llength $entries]} {
        set index [nearest $entries $point]
        set point [lindex $entries $index]
        lappend order $point
        set entries [lreplace $entries $index $index]
    }
    return $order
}

proc serpentine {flops} {
    set origin [list {} 0 0]
    lmap entry [walk $flops $origin] { lindex $entry 0 }
}

set groups [dict create]
foreach entry $core_flops {
    set net [[[lindex $entry 0] findITerm CLK] getNet]
    dict lappend groups [$net getName] $entry
}
set centres {}
dict for {net entries} $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap entry $entries { lindex $entry 1 }]] / [llength $entries]}]
    set y [expr {[tcl::mathop::+ {*}[lmap entry $entries { lindex $entry 2 }]] / [llength $entries]}]
    lappend centres [list $net $x $y]
}
set point [list {} 0 0]
set core_order {}
foreach centre [walk $centres $point] {
    set entries [walk [dict get $groups [lindex $centre 0]] $point]
    set point [lindex $entries end]
    lappend core_order {*}[lmap entry $entries { lindex $entry 0 }]
}
puts "Scan: [dict size $groups] clock nets among the core scan flops"

# No segment may end on a synchronizer's first stage, neither a chain nor
# the core part of the last chain, whose end feeds the lockup latch: the
# last flop of the segment that is none moves to its end.
proc move_off_end {order} {
    global first_stages
    set index [expr {[llength $order] - 1}]
    while {$index > 0 && [dict exists $first_stages [[lindex $order $index] getName]]} {
        incr index -1
    }
    if {$index == [llength $order] - 1} { return $order }
    if {$index == 0} { error "chain segment holds only synchronizer first stages" }
    set tail [lindex $order $index]
    concat [lreplace $order $index $index] [list $tail]
}

set chains {}
set start 0
for {set chain 0} {$chain < $SCAN_CHAINS - 1} {incr chain} {
    set count [expr {$length + ($chain < $extra ? 1 : 0)}]
    lappend chains [move_off_end [lrange $core_order $start [expr {$start + $count - 1}]]]
    set start [expr {$start + $count}]
}
set last_core [lrange $core_order $start end]
if {![llength $last_core]} {
    error "the ring flops ([llength $ring_flops]) fill more than the last chain"
}
set last_core [move_off_end $last_core]
set last_ring [move_off_end [serpentine $ring_flops]]

# ------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------

# Removes the cells that drive a net which nothing reads any more, back
# through buffers and inverters to the tie cell, and returns their count.
proc remove_tie_off {net} {
    set removed 0
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { return $removed }
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            odb::dbNet_destroy $net
            return $removed
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match TIE* $master]} {
            set input NULL
        } elseif {[string match BUF* $master] || [string match INV* $master]} {
            set input [[$inst findITerm A] getNet]
        } else {
            return $removed
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set net $input
    }
    return $removed
}

# port_net is the one of scan_swap.tcl.  Returns the number of cells of
# the old tie-off that were removed.
proc connect_chain {chain order} {
    global SCAN_IN_PORT SCAN_OUT_PORT
    set block [ord::get_db_block]
    set previous [port_net "$SCAN_IN_PORT\[$chain\]"]
    foreach inst $order {
        if {[string match DLL* [[$inst getMaster] getName]]} {
            [$inst findITerm D] connect $previous
            set previous [output_net $inst Q]
        } else {
            [$inst findITerm SI] connect $previous
            set previous [output_net $inst QN]
        }
    }

    # The RTL ties the scan output low through a tie cell and a buffer.
    # Both go with the net, which keeps the port's name and would become
    # a second driver of the port in the netlist.
    set bterm [$block findBTerm "$SCAN_OUT_PORT\[$chain\]"]
    set old [$bterm getNet]
    set removed 0
    if {$old ne "NULL"} {
        $bterm disconnect
        set removed [remove_tie_off $old]
    }
    $bterm connect $previous
    return $removed
}

# Lockup latch between the core and ring parts of the last chain, open
# while the core clock is low, so that the ring flop takes the core
# flop's value of the cycle before whatever the skew between the two
# clocks in shift.
set boundary [lindex $last_core end]
set latch [odb::dbInst_create $block [$db findMaster $LOCKUP_LATCH] scan_lockup_latch]
[$latch findITerm CLK] connect [[$boundary findITerm CLK] getNet]
lassign [centre $boundary] x y
$latch setLocation $x $y
$latch setPlacementStatus PLACED

set last_chain [concat $last_core [list $latch] $last_ring]
lappend chains $last_chain

set report [open [file join $::results_dir scan_chains.txt] w]
set lengths {}
set tie_cells 0
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
    set order [lindex $chains $chain]
    incr tie_cells [connect_chain $chain $order]
    set flops [lsearch -all -inline -not -glob [lmap inst $order { [$inst getMaster] getName }] DLL*]
    lappend lengths [llength $flops]
    puts $report "chain $chain length [llength $flops]"
    foreach inst $order { puts $report "  [$inst getName]" }
}
close $report
global_connect

set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
puts "Scan: $SCAN_CHAINS chains of $shortest to $longest flops,\
      [llength $ring_flops] ring flops behind a lockup latch,\
      [dict size $first_stages] synchronizer first stages kept off the segment ends,\
      $tie_cells cells of the old scan output ties removed"
if {$longest > (1.0 + $SCAN_LENGTH_SPREAD) * $shortest} {
    error "scan chains differ by more than [expr {100 * $SCAN_LENGTH_SPREAD}] %"
}
