# ==================================================================
# r14_steps.tcl : release 1.4's steps inside release 1.2's stages
# ==================================================================

# Read by every layout stage of release 1.4, after release 1.2's
# settings and before release 1.4's (flow/r14.mk joins them into one
# file).  Release 1.2's stage scripts stay as they are; two of the
# commands that they call do more here:
#
# - clock_tree_synthesis, which the clock tree stage (flow/cts.tcl)
#   calls once for both clocks, then balances the two trees against
#   each other, before the stage hangs the RAMs on the tree and repairs
#   hold;
# - repair_timing -hold, in the clock tree and global route stages
#   (flow/cts.tcl, flow/route.tcl), takes the options of
#   HOLD_REPAIR_OPTIONS, as the ECO stage takes ECO_HOLD_OPTIONS.
#
# Ring tree balance.
# Why: in the shift mode the tester drives one clock into both clock
# ports, so the ring clock's tree (113 flip-flops) and the core clock's
# tree (about 10,900) time as one clock.  In release 1.2 the ring tree
# reached its flip-flops at 130 ps at SS and the core tree at 252 to
# 292 ps; the 163 ps spread was the sign-off's clock skew figure, and
# every shift path from a ring register into a core register, and every
# ring output against the shift clock's mean arrival, needed that delay
# in hold buffers (222 on ring link paths, most of the 122 on output
# ports).  A chain of buffers at the ring clock's root delays its whole
# tree to the core tree's mean arrival instead.  In the functional mode
# the two clocks are asynchronous (hold cut both ways, port budgets
# count from each clock's own mean arrival), so the added latency costs
# nothing there.

# Cell of the chain, its name prefix, and the most cells it may take
set RING_BALANCE_CELL    BUFx2_ASAP7_75t_L
set RING_BALANCE_PREFIX  ring_balance
set RING_BALANCE_LIMIT   24

namespace eval r14_clock {}

# Clock pins of the edge-triggered registers of a clock, without RAMs
# and clock gates, as cts.tcl counts them
proc r14_clock::sinks {clock} {
    set pins {}
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_memory] || [string match ICG* [get_property $cell ref_name]]} continue
        lappend pins $pin
    }
    if {![llength $pins]} { error "r14_clock: no register on clock $clock" }
    return $pins
}

# Mean late arrival over the pins, in ps (the slow corner's)
proc r14_clock::mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
    expr {$sum / [llength $pins]}
}

# The loads of the net that a clock port drives
proc r14_clock::port_loads {port} {
    set net [[ord::get_db_block] findNet $port]
    if {$net eq "NULL"} { error "r14_clock: no net $port" }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    if {![llength $loads]} { error "r14_clock: port $port drives nothing" }
    return $loads
}

# Delays the ring clock's tree, one buffer at a time at its root, until
# its mean arrival is within half a buffer of the core tree's.
proc r14_clock::balance_ring_tree {} {
    global CORE_CLOCK_PORT RING_CLOCK_PORT RING_BALANCE_CELL RING_BALANCE_PREFIX RING_BALANCE_LIMIT
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set core_pins [sinks $CORE_CLOCK_PORT]
    set ring_pins [sinks $RING_CLOCK_PORT]
    set core [mean_arrival $core_pins]
    set ring [mean_arrival $ring_pins]
    puts [format "Ring tree: core tree %.1f ps over %d pins, ring tree %.1f ps over %d pins" \
              $core [llength $core_pins] $ring [llength $ring_pins]]
    set step 0.0
    set added 0
    while {$core - $ring > $step / 2} {
        if {$added >= $RING_BALANCE_LIMIT} {
            error [format "r14_clock: ring tree still %.1f ps early after %d buffers" [expr {$core - $ring}] $added]
        }
        set loads [port_loads $RING_CLOCK_PORT]
        set box [[sta::sta_to_db_inst [get_cells -of_objects [lindex $loads 0]]] getBBox]
        set x [expr {double([$box xMin]) / $dbu}]
        set y [expr {double([$box yMin]) / $dbu}]
        insert_buffer -buffer_cell $RING_BALANCE_CELL -load_pins $loads -location [list $x $y] \
            -buffer_name ${RING_BALANCE_PREFIX}_$added -net_name ${RING_BALANCE_PREFIX}_net_$added
        incr added
        estimate_parasitics -placement
        set before $ring
        set ring [mean_arrival $ring_pins]
        set step [expr {$ring - $before}]
        if {$step <= 0} { error "r14_clock: a buffer at the ring root added no delay" }
    }
    puts [format "Ring tree: %d buffers of %s at the root, ring tree %.1f ps, core tree %.1f ps, %+.1f ps" \
              $added $RING_BALANCE_CELL $ring $core [expr {$ring - $core}]]
    unset_propagated_clock [all_clocks]
}

# The tree stage's call of the tree builder, followed by the balance
if {[info commands r14_clock::tree_builder] eq ""} {
    rename clock_tree_synthesis r14_clock::tree_builder
    proc clock_tree_synthesis {args} {
        r14_clock::tree_builder {*}$args
        r14_clock::balance_ring_tree
    }
}

# Hold repair with the options of HOLD_REPAIR_OPTIONS added (the
# router's own, set in its hooks for release 1.4).  Why: in release 1.2
# the global route stage's hold repair added 858 buffers, most at
# endpoints that already met the hold margin, which the router's repair
# pads for coupling and variation that sign-off does not time; release
# 1.0 met the same in its ECO stage (1,066 buffers at endpoints whose
# worst slack was 9.7 ps against a margin of 5 ps).
if {[info commands r14_clock::repair_timing] eq ""} {
    rename repair_timing r14_clock::repair_timing
    proc repair_timing {args} {
        if {"-hold" in $args && [info exists ::HOLD_REPAIR_OPTIONS]} {
            foreach option $::HOLD_REPAIR_OPTIONS {
                if {$option ni $args} { lappend args $option }
            }
        }
        r14_clock::repair_timing {*}$args
    }
}
