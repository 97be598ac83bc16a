# ==================================================================
# check_floorplan.tcl : floorplan, pin and scan targets
# ==================================================================

# Environment: SETTINGS (flow/settings.tcl), PIN_ORDER (the committed
# south order), FLOORPLAN_DEF and PLACE_DEF, and FREEZE_DEF for a release
# after the RTL freeze.  Exits 1 on any failure.

source $::env(SETTINGS)
set pin_order_file $::env(PIN_ORDER)

# ------------------------------------------------------------------
# Targets of the specification
# ------------------------------------------------------------------

set target_utilization   53.0
set utilization_margin   1.0
set target_aspect        1.5
set aspect_margin        0.01
set least_halo           1.0
set least_channel        14.0
set macro_orients        {R0 MY}
set target_chains        8
set chain_spread         0.10
set slvt_share           28.0
set top_signal_layer     M7
set supply_pin_layers    {M8 M9}
set south_ports          {smp_* bit_*}
set west_ports           {ring_* scan_*}
set north_ports          {clk rst_n}

# ------------------------------------------------------------------
# Results
# ------------------------------------------------------------------

set failures 0
proc result {name pass text} {
    global failures
    if {$pass} {
        puts [format "PASS  %-22s %s" $name $text]
    } else {
        puts [format "FAIL  %-22s %s" $name $text]
        incr failures
    }
}

proc um {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc load_def {def} {
    global TECH_LEF SC_LEFS MACRO_LEFS
    if {[[ord::get_db] getTech] eq "NULL"} {
        read_lef $TECH_LEF
        foreach lef [concat $SC_LEFS $MACRO_LEFS] { read_lef $lef }
    } else {
        odb::dbChip_destroy [[ord::get_db] getChip]
    }
    read_def $def
    ord::get_db_block
}

proc is_tap {master} {
    string match *WELLTAP* [$master getType]
}

# ------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------

result settings_utilization [expr {$CORE_UTILIZATION == $target_utilization}] \
    "CORE_UTILIZATION $CORE_UTILIZATION, target $target_utilization"
result settings_aspect [expr {abs($DIE_ASPECT - $target_aspect) < 1e-6}] \
    "DIE_ASPECT $DIE_ASPECT, target $target_aspect"
result settings_halo [expr {$MACRO_HALO >= $least_halo}] \
    "MACRO_HALO $MACRO_HALO um, least $least_halo"
result settings_channels [expr {$SAMPLE_CHANNEL >= $least_channel && $SURVIVOR_CHANNEL >= $least_channel}] \
    "channels $SAMPLE_CHANNEL and $SURVIVOR_CHANNEL um, least $least_channel"
result settings_chains [expr {$SCAN_CHAINS == $target_chains && $SCAN_LENGTH_SPREAD <= $chain_spread}] \
    "SCAN_CHAINS $SCAN_CHAINS, spread $SCAN_LENGTH_SPREAD"

proc routing_level {name} {
    if {![regexp {^M(\d+)$} $name -> level]} { return 0 }
    return $level
}

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

result settings_layers [expr {[routing_level $MAX_ROUTING_LAYER] <= [routing_level $top_signal_layer]}] \
    "signals $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER, clocks $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER"

set block [load_def $::env(FLOORPLAN_DEF)]

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_width  [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_width / $die_height}]
result outline [expr {abs($aspect - $target_aspect) <= $aspect_margin * $target_aspect}] \
    [format "die %.2f x %.2f um, width over height %.3f" $die_width $die_height $aspect]

proc plan_utilization {block} {
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[is_tap $master]} continue
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    list $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
}

# The starting utilization is a target of the first plan, at which the
# RTL freeze fixed the outline.  A later release on that outline is held
# to it through the freeze's floorplan, whose outline must be its own,
# and its own starting utilization is shown.
lassign [plan_utilization $block] cell_area macro_area core_area utilization
set utilization_text [format "cells %.0f and macros %.0f um2 over core %.0f um2: %.2f %%" \
                          $cell_area $macro_area $core_area $utilization]
if {[info exists ::env(FREEZE_DEF)] && $::env(FREEZE_DEF) ne ""} {
    set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax] \
                      [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
    puts [format "INFO  %-22s %s" utilization_now "this release's netlist: $utilization_text"]
    set block [load_def $::env(FREEZE_DEF)]
    set freeze_die  [$block getDieArea]
    set freeze_core [$block getCoreArea]
    set freeze_outline [list [$freeze_die xMin] [$freeze_die yMin] [$freeze_die xMax] [$freeze_die yMax] \
                             [$freeze_core xMin] [$freeze_core yMin] [$freeze_core xMax] [$freeze_core yMax]]
    result freeze_outline [expr {$outline eq $freeze_outline}] \
        "die and core equal to those of $::env(FREEZE_DEF)"
    lassign [plan_utilization $block] cell_area macro_area core_area utilization
    set utilization_text [format "at the RTL freeze, cells %.0f and macros %.0f um2 over core %.0f um2: %.2f %%" \
                              $cell_area $macro_area $core_area $utilization]
    set block [load_def $::env(FLOORPLAN_DEF)]
    set die  [$block getDieArea]
    set core [$block getCoreArea]
}
result utilization [expr {abs($utilization - $target_utilization) <= $utilization_margin}] $utilization_text

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

proc overlaps {a b} {
    lassign $a alx aly aux auy
    lassign $b blx bly bux buy
    expr {$alx < $bux && $blx < $aux && $aly < $buy && $bly < $auy}
}

proc box_of {inst {grow 0}} {
    set box [$inst getBBox]
    list [expr {[um [$box xMin]] - $grow}] [expr {[um [$box yMin]] - $grow}] \
         [expr {[um [$box xMax]] + $grow}] [expr {[um [$box yMax]] + $grow}]
}

set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
set bad_orient {}
set blind {}
foreach inst $macros {
    set orient [$inst getOrient]
    if {$orient ni $macro_orients} {
        lappend bad_orient "[$inst getName] $orient"
        continue
    }
    # Pins are on the master's west edge: R0 faces west, MY east.  The
    # strip in front of them must be core, free of other macros.
    lassign [box_of $inst] lx ly ux uy
    if {$orient eq "R0"} {
        set strip [list [expr {$lx - $least_channel}] $ly $lx $uy]
    } else {
        set strip [list $ux $ly [expr {$ux + $least_channel}] $uy]
    }
    lassign $strip slx sly sux suy
    lassign $core_box clx cly cux cuy
    set open [expr {$slx >= $clx - 1e-6 && $sux <= $cux + 1e-6}]
    foreach other $macros {
        if {$other ne $inst && [overlaps $strip [box_of $other]]} { set open 0 }
    }
    if {!$open} { lappend blind [$inst getName] }
}
result macro_orientation [expr {![llength $bad_orient]}] \
    "[llength $macros] macros in $macro_orients[expr {[llength $bad_orient] ? ", not: $bad_orient" : ""}]"
result macro_pins_facing [expr {![llength $blind]}] \
    "pins face $least_channel um of open core[expr {[llength $blind] ? ", not: $blind" : ""}]"

set sample_low {}
foreach inst $macros {
    if {[[$inst getMaster] getName] eq $SAMPLE_RAM && abs([lindex [box_of $inst] 1] - [lindex $core_box 1]) > 1e-6} {
        lappend sample_low [$inst getName]
    }
}
result sample_rams_south [expr {![llength $sample_low]}] \
    "sample RAMs flush with the core's south edge[expr {[llength $sample_low] ? ", not: $sample_low" : ""}]"

# Rows keep MACRO_HALO clear of every macro.
set row_hits 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_box [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    foreach inst $macros {
        if {[overlaps $row_box [box_of $inst [expr {$MACRO_HALO - 0.001}]]]} { incr row_hits }
    }
}
result macro_keepout [expr {$row_hits == 0}] \
    "$row_hits rows within $MACRO_HALO um of a macro"

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

proc pin_place {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [list [[$box getTechLayer] getName] \
                        [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
                        [um [expr {([$box yMin] + [$box yMax]) / 2}]] \
                        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        }
    }
    return {}
}

proc pin_edge {place} {
    global die
    lassign $place layer x y lx ly ux uy
    if {$ly <= [um [$die yMin]] + 1e-6} { return south }
    if {$uy >= [um [$die yMax]] - 1e-6} { return north }
    if {$lx <= [um [$die xMin]] + 1e-6} { return west }
    if {$ux >= [um [$die xMax]] - 1e-6} { return east }
    return inside
}

proc expected_edge {name} {
    global south_ports west_ports north_ports
    foreach {edge patterns} [list south $south_ports west $west_ports north $north_ports] {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { return $edge }
        }
    }
    return none
}

set misplaced {}
set high_pins {}
set south_found {}
set supply_pins_bad {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ni $supply_pin_layers} { lappend supply_pins_bad $name }
            }
        }
        continue
    }
    set place [pin_place $bterm]
    if {![llength $place]} {
        lappend misplaced "$name unplaced"
        continue
    }
    set edge [pin_edge $place]
    if {$edge ne [expected_edge $name]} { lappend misplaced "$name $edge" }
    if {[routing_level [lindex $place 0]] > [routing_level $top_signal_layer]} { lappend high_pins $name }
    if {$edge eq "south"} { lappend south_found [list $name [lindex $place 1]] }
}
result pin_sides [expr {![llength $misplaced]}] \
    "[llength [$block getBTerms]] ports[expr {[llength $misplaced] ? ", wrong: [lrange $misplaced 0 9]" : ""}]"
result pin_layers [expr {![llength $high_pins] && ![llength $supply_pins_bad]}] \
    "signal pins up to $top_signal_layer, supply pins on $supply_pin_layers"

set order {}
set stream [open $pin_order_file]
foreach line [split [read $stream] "\n"] {
    set line [string trim [regsub {#.*} $line ""]]
    if {$line ne ""} { lappend order $line }
}
close $stream
set south_sorted [lmap entry [lsort -real -index 1 $south_found] { lindex $entry 0 }]
set first_difference -1
for {set index 0} {$index < max([llength $order], [llength $south_sorted])} {incr index} {
    if {[lindex $order $index] ne [lindex $south_sorted $index]} {
        set first_difference $index
        break
    }
}
result south_order [expr {$first_difference < 0}] \
    [expr {$first_difference < 0 ? "[llength $order] pins as in [file tail $pin_order_file]" :
           "place $first_difference holds [lindex $south_sorted $first_difference],\
            [file tail $pin_order_file] names [lindex $order $first_difference]"}]

# ------------------------------------------------------------------
# Placed design
# ------------------------------------------------------------------

set block [load_def $::env(PLACE_DEF)]
set die  [$block getDieArea]
set core [$block getCoreArea]

set placed_area 0.0
set unplaced 0
set near_macro 0
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [box_of $inst [expr {$MACRO_HALO - 0.001}]] }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} continue
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} { incr unplaced }
    set box [box_of $inst]
    foreach macro $macros {
        if {[overlaps $box $macro]} { incr near_macro }
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
result placed [expr {$unplaced == 0 && $near_macro == 0}] \
    [format "%d unplaced, %d within the keep-outs, utilization %.1f %% with taps and buffers" \
         $unplaced $near_macro [expr {100.0 * $placed_area / $core_area}]]

set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_tap $master]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
result vt_mix [expr {$share <= $slvt_share}] \
    [format "%d SLVT of %d cells, %.1f %% (at most %.0f %%)" $slvt $cells $share $slvt_share]

# Chains from each scan input through SI and QN to its scan output,
# through the buffers and inverter pairs that repair put on the way.
proc scan_load {net depth inverted} {
    if {!$inverted} {
        foreach iterm [$net getITerms] {
            set pin [[$iterm getMTerm] getName]
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {$pin eq "SI" && [string match SDFH* $master]} { return [list $inst QN flop] }
            if {$pin eq "D" && [string match DLL* $master]} { return [list $inst Q latch] }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { return [list $bterm "" port] }
        }
    }
    if {$depth >= 16} { return {} }
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[[$iterm getMTerm] getName] ne "A"} continue
        if {![string match BUF* $master] && ![string match INV* $master]} continue
        set out [[[$iterm getInst] findITerm Y] getNet]
        if {$out eq "NULL"} continue
        set found [scan_load $out [expr {$depth + 1}] [expr {$inverted ^ [string match INV* $master]}]]
        if {[llength $found]} { return $found }
    }
    return {}
}

proc chain_from {name} {
    global SCAN_OUT_PORT
    set block [ord::get_db_block]
    set net [[$block findBTerm $name] getNet]
    set flops 0
    set latches 0
    set steps 0
    while {$net ne "NULL" && $steps < 100000} {
        incr steps
        lassign [scan_load $net 0 0] object pin kind
        switch $kind {
            flop  { incr flops }
            latch { incr latches }
            port  {
                if {[string match "$SCAN_OUT_PORT\\\[*" [$object getName]]} {
                    return [list $flops $latches [$object getName]]
                }
                break
            }
            default { break }
        }
        set net [[$object findITerm $pin] getNet]
    }
    list $flops $latches ""
}

set lengths {}
set broken {}
set latches 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match "$SCAN_IN_PORT\\\[*" $name]} continue
    lassign [chain_from $name] flops latch end
    incr latches $latch
    if {$end eq ""} { lappend broken $name }
    lappend lengths $flops
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
set chained [expr [join [concat 0 $lengths] +]]
if {[llength $lengths]} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest  [tcl::mathfunc::max {*}$lengths]
} else {
    set shortest 0
    set longest 0
}
result scan_chains [expr {[llength $lengths] == $target_chains && ![llength $broken] &&
                          $chained == $scan_flops && $latches == 1}] \
    "[llength $lengths] chains, $chained of $scan_flops scan flops, $latches lockup latch[expr {[llength $broken] ? ", open: $broken" : ""}]"
result scan_lengths [expr {$shortest > 0 && $longest <= (1.0 + $chain_spread) * $shortest}] \
    "lengths $shortest to $longest"

puts [expr {$failures ? "CHECK FAIL ($failures)" : "CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
