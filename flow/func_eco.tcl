# ==================================================================
# func_eco.tcl : functional ECO on a routed layout
# ==================================================================

# ECO 1's script (flow/eco1.tcl, which stays as release 1.1 ran it),
# with hold cells traced through in the scan chains, since releases 1.5
# and later let the repair put them on scan paths after the tree.  It
# takes ECO 1's settings (flow/eco1_settings.tcl) as its defaults, then
# the release's layout settings, then the settings that ECO1_HOOKS names
# (flow/func_eco.mk).

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/eco1_settings.tcl
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
    source $::env(LAYOUT_HOOKS)
}
if {[info exists ::env(ECO1_HOOKS)] && $::env(ECO1_HOOKS) ne ""} {
    source $::env(ECO1_HOOKS)
}

set results_dir $::env(RESULTS_DIR)
set design      $::env(DESIGN_NAME)
set patch_file  $::env(PATCH_FILE)
file mkdir $results_dir

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

# Both modes at both corners, as the release's routed stages time them
read_db $::env(INPUT_DB)
foreach lib [concat $SLOW_LIB_FILES $FAST_LIB_FILES] { read_liberty $lib }

set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
foreach mode {func shift} {
    define_scene ${mode}_slow -mode $mode -liberty $SLOW_LIB_FILES
    define_scene ${mode}_fast -mode $mode -liberty $FAST_LIB_FILES
}
set_mode func

source $SET_RC_TCL
set_layer_rc -layer M8 -resistance $M8_RESISTANCE
set_layer_rc -layer M9 -resistance $M9_RESISTANCE
set_dont_use $DONT_USE_CELLS
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_ADJUSTMENT
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
                   -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER

set block   [ord::get_db_block]
set started [clock seconds]

proc elapsed {} {
    format "%.1f min" [expr {([clock seconds] - $::started) / 60.0}]
}

# Worst setup and hold of each scene, and the paths behind them
proc report_eco_timing {label} {
    global results_dir
    set summary {}
    foreach scene [sta::scenes] {
        set name [$scene name]
        lappend summary [format "%s setup %.1f ps, TNS %.1f ps, hold %.1f ps" $name \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
        report_checks -path_delay max -scenes $name -group_path_count 5 \
            > $results_dir/${label}_setup_$name.rpt
        report_checks -path_delay min -scenes $name -group_path_count 5 \
            > $results_dir/${label}_hold_$name.rpt
    }
    puts "Timing $label: [join $summary {; }]"
    set limits $results_dir/${label}_limits.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $limits
    set stream [open $limits]
    set over [regexp -all {VIOLATED} [read $stream]]
    close $stream
    puts "Limits $label: $over pins over their slew, capacitance or fanout limit"
}

# ------------------------------------------------------------------
# Timing before
# ------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $EXTRACTION_RULES
report_eco_timing before

# Instances with master and place, and the pins of every net, so that
# what the ECO changed can be told at the end
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    lsort $pins
}

proc cell_snapshot {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] \
            [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

proc net_snapshot {} {
    set nets [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} { dict set nets [$net getName] [net_pins $net] }
    }
    return $nets
}

set start_cells [cell_snapshot]
set start_nets  [net_snapshot]
puts "ECO: [dict size $start_cells] cells and [dict size $start_nets] nets at the start, [elapsed]"

global_route -start_incremental

# ------------------------------------------------------------------
# Database queries
# ------------------------------------------------------------------

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "ECO: no instance $name in the layout" }
    return $inst
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "ECO: [$inst getName] has no pin $pin" }
    return $iterm
}

proc net_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

proc is_buffer {inst} {
    string match BUF* [[$inst getMaster] getName]
}

# The kit's hold cells, which the repair puts on scan paths after the
# tree, as releases 1.5 and later allow
proc is_hold_cell {inst} {
    string match HB* [[$inst getMaster] getName]
}

proc is_clock_gate {inst} {
    string match ICG* [[$inst getMaster] getName]
}

proc is_register {inst} {
    set master [$inst getMaster]
    expr {[$master isSequential] && ![is_clock_gate $inst] && ![$master isBlock]}
}

proc centre {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The net that carries an input port's signal to the logic, past the
# port buffer and any single buffer after it
proc port_logic_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "ECO: no port $name" }
    set net [$bterm getNet]
    while {1} {
        set loads [net_loads $net]
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {![is_buffer $inst]} break
        set output [[find_iterm $inst Y] getNet]
        if {$output eq "NULL"} break
        set net $output
    }
    return $net
}

# ------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------

set stream [open $patch_file]
set lines [lmap line [split [read $stream] "\n"] { if {$line eq ""} continue; split $line "\t" }]
close $stream
puts "ECO: [llength $lines] lines in $patch_file"

set new_insts {}
set counter 0
proc new_name {kind} {
    global ECO1_PREFIX counter
    incr counter
    return ${ECO1_PREFIX}_${kind}_$counter
}

proc create_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} { error "ECO: net $name exists already" }
    return $net
}

# Brackets inside a register's name are escaped, as in the names that
# the layout read from the netlist. Unescaped, the DEF's readers take them
# for a bus index, and the new registers' pins fell off their nets.
proc create_inst {master_name name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "ECO: no master $master_name" }
    if {![string match {*\\\[*} $name]} {
        set name [string map {[ \\[ ] \\]} $name]
    }
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    if {$inst eq "NULL"} { error "ECO: instance $name exists already" }
    lappend ::new_insts $inst
    return $inst
}

# The scan enable tree is dont_touch, which also bars new pins from its
# nets: the mark is lifted while a pin is connected.
proc attach {iterm net} {
    set held [$net isDoNotTouch]
    if {$held} { $net setDoNotTouch 0 }
    $iterm connect $net
    if {$held} { $net setDoNotTouch 1 }
}

proc detach {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} return
    set held [$net isDoNotTouch]
    if {$held} { $net setDoNotTouch 0 }
    $iterm disconnect
    if {$held} { $net setDoNotTouch 1 }
}

# A constant input gets a tie cell of its own beside it, as the release's
# tie repair left them.
proc connect_pin {inst pin id} {
    global patch_net ECO1_TIE_HIGH ECO1_TIE_LOW
    set iterm [find_iterm $inst $pin]
    set net [dict get $patch_net $id]
    if {[string match constant* $net]} {
        set high [expr {[lindex $net 1] eq "1"}]
        set tie [create_inst [expr {$high ? $ECO1_TIE_HIGH : $ECO1_TIE_LOW}] [new_name tie]]
        set net [create_net [new_name constant]]
        [find_iterm $tie [expr {$high ? "H" : "L"}]] connect $net
    }
    attach $iterm $net
}

# Removed registers go first, as a register whose kind changed comes
# back under its own name.  Whatever their output still drives, the scan
# path and logic that is about to die, moves to the net of their scan
# input.
set old_nets {}
set removed_registers {}
foreach fields $lines {
    if {[lindex $fields 0] ne "remove"} continue
    lassign $fields - kind name
    set inst [find_inst $name]
    set scan_in [$inst findITerm SI]
    set bridge [expr {$scan_in eq "NULL" ? "NULL" : [$scan_in getNet]}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal] && $bridge ne "NULL"} {
            foreach load [net_loads $net] {
                detach $load
                attach $load $bridge
            }
        }
        lappend old_nets $net
    }
    lappend removed_registers $name
    foreach iterm [$inst getITerms] { detach $iterm }
    odb::dbInst_destroy $inst
}

# New registers and clock gates first, so that nets can name their pins
array set scan_twin $SCAN_FLOP_SWAP
set added_registers {}
set register_clocks {}
foreach fields $lines {
    if {[lindex $fields 0] ne "add"} continue
    lassign $fields - kind name master source_kind source_name
    if {$kind eq "flop" && [info exists scan_twin($master)]} { set master $scan_twin($master) }
    set inst [create_inst $master $name]
    lappend added_registers [list $inst $kind [lrange $fields 6 end]]
    lappend register_clocks [list $inst $source_kind $source_name]
}

set patch_net [dict create]
set reused 0
foreach fields $lines {
    if {[lindex $fields 0] ne "net"} continue
    lassign $fields - id kind name pin
    switch -- $kind {
        new          { set net [create_net ${ECO1_PREFIX}_$id] }
        constant     { set net [list constant $name] }
        port         { set net [port_logic_net $name] }
        new_register {
            set iterm [find_iterm [find_inst $name] $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [create_net ${ECO1_PREFIX}_$id]
                $iterm connect $net
            }
        }
        register - cell - gate - macro {
            set net [[find_iterm [find_inst $name] $pin] getNet]
            if {$net eq "NULL"} { error "ECO: $name/$pin is on no net" }
            incr reused
        }
        default { error "ECO: net $id of unknown kind $kind" }
    }
    dict set patch_net $id $net
}

set cell_count 0
foreach fields $lines {
    if {[lindex $fields 0] ne "cell"} continue
    set inst [create_inst [lindex $fields 2] [new_name cell]]
    foreach connection [lrange $fields 3 end] {
        lassign [split $connection =] pin id
        connect_pin $inst $pin $id
    }
    incr cell_count
}

foreach entry $added_registers {
    lassign $entry inst kind connections
    foreach connection $connections {
        lassign [split $connection =] pin id
        connect_pin $inst $pin $id
    }
}

# Changed points onto their new cones.  An output port is driven
# through its port buffer, whose input is the point.
set endpoints 0
foreach fields $lines {
    if {[lindex $fields 0] ne "endpoint"} continue
    lassign $fields - kind name pin id
    if {$kind eq "port"} {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} { error "ECO: no port $name" }
        set driver [net_driver [$bterm getNet]]
        if {$driver eq "NULL" || [string match *dbBTerm* $driver] || ![is_buffer [$driver getInst]]} {
            error "ECO: output $name has no port buffer"
        }
        set iterm [find_iterm [$driver getInst] A]
    } else {
        set iterm [find_iterm [find_inst $name] $pin]
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend old_nets $old
        detach $iterm
    }
    connect_pin [$iterm getInst] [[$iterm getMTerm] getName] $id
    incr endpoints
}

puts "ECO: [llength $added_registers] registers and gates added, [llength $removed_registers] removed,\
      $endpoints points rewired, $cell_count cells added, $reused nets of the layout reused, [elapsed]"
foreach entry $added_registers { puts "ECO: added register [[lindex $entry 0] getName]" }
foreach name $removed_registers { puts "ECO: removed register $name" }

# ------------------------------------------------------------------
# Dead logic
# ------------------------------------------------------------------

# Logic that drives nothing any more goes, back to the leaves.  Clock
# tree cells, registers, clock gates, macros, taps and dont_touch cells
# stay whatever they drive.
proc sweepable {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} { return 0 }
    if {[$master isSequential] || [is_clock_gate $inst] || [$inst isDoNotTouch]} { return 0 }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[$net getSigType] eq "CLOCK" || [llength [net_loads $net]] || [llength [$net getBTerms]]} {
            return 0
        }
    }
    return 1
}

# Nets are queued by name, since a net may be gone by its turn.
set swept {}
set queue [lmap net $old_nets { $net getName }]
while {[llength $queue]} {
    set net [$block findNet [lindex $queue end]]
    set queue [lrange $queue 0 end-1]
    if {$net eq "NULL"} continue
    if {[llength [net_loads $net]] || [llength [$net getBTerms]] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        if {[$net isDoNotTouch] == 0} { odb::dbNet_destroy $net }
        continue
    }
    if {[string match *dbBTerm* $driver]} continue
    set inst [$driver getInst]
    if {![sweepable $inst]} continue
    set outputs {}
    foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {$input eq "NULL" || [$input getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            lappend outputs $input
        } else {
            lappend queue [$input getName]
        }
    }
    lappend swept [$inst getName]
    odb::dbInst_destroy $inst
    foreach output $outputs { odb::dbNet_destroy $output }
}
puts "ECO: [llength $swept] dead cells removed, [elapsed]"
set stream [open $results_dir/removed_cells.txt w]
puts $stream [join [lsort [concat $removed_registers $swept]] "\n"]
close $stream

# ------------------------------------------------------------------
# Placement of new cells
# ------------------------------------------------------------------

# Each new cell starts at the mean of the cells that it connects to,
# the new ones at their place of the round before.
set fixed_points {}
set pull [dict create]
foreach inst $new_insts {
    set neighbours {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[llength [$net getITerms]] > $ECO1_PULL_FANOUT} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} continue
            if {$other_inst in $new_insts} {
                lappend neighbours [list new $other_inst]
            } else {
                set point [centre $other_inst]
                lappend neighbours [list fixed $point]
                lappend fixed_points $point
            }
        }
        foreach bterm [$net getBTerms] {
            set point [centre $bterm]
            lappend neighbours [list fixed $point]
            lappend fixed_points $point
        }
    }
    dict set pull $inst $neighbours
}
if {[llength $new_insts] && ![llength $fixed_points]} { error "ECO: new cells connect to no placed cell" }

proc mean {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

set default_point [mean $fixed_points]
set place [dict create]
foreach inst $new_insts {
    set points [lmap entry [dict get $pull $inst] {
        if {[lindex $entry 0] ne "fixed"} continue
        lindex $entry 1
    }]
    dict set place $inst [expr {[llength $points] ? [mean $points] : $default_point}]
}
for {set round 0} {$round < $ECO1_PLACE_ROUNDS} {incr round} {
    set next [dict create]
    foreach inst $new_insts {
        set points [lmap entry [dict get $pull $inst] {
            expr {[lindex $entry 0] eq "fixed" ? [lindex $entry 1] : [dict get $place [lindex $entry 1]]}
        }]
        dict set next $inst [expr {[llength $points] ? [mean $points] : [dict get $place $inst]}]
    }
    set place $next
}

set core [$block getCoreArea]
foreach inst $new_insts {
    lassign [dict get $place $inst] x y
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {max([$core xMin], min([$core xMax] - $width, int($x) - $width / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - $height, int($y) - $height / 2))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
global_connect

# Cells of the start are locked while the new ones are legalized, so
# that no routed cell moves.
# The mean of the new cells' connections lies in the densest part of the
# state array, where global routing then asked for up to 161% of the
# tracks.  The placer spreads them around the locked start cells first.
if {$ECO1_SPREAD && [llength $new_insts]} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_cells [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    global_placement -incremental -density $ECO1_DENSITY
    foreach inst $locked { $inst setPlacementStatus PLACED }
}

proc legalize {keep} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {[dict exists $keep [$inst getName]] &&
            [lindex [dict get $keep [$inst getName]] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose
}
legalize $start_cells

puts "ECO: [llength $new_insts] new cells placed, [elapsed]"

# ------------------------------------------------------------------
# Clocks of new registers
# ------------------------------------------------------------------

# Nets of the tree below a net that clock flops or clock gates, through
# buffers and inverters, not through other clock gates
proc clock_leaves {net} {
    set leaves {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set leaf 0
        foreach iterm [net_loads $net] {
            set inst [$iterm getInst]
            if {[is_clock_gate $inst] || [is_register $inst]} {
                set leaf 1
            } elseif {![[$inst getMaster] isBlock]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
        if {$leaf} { lappend leaves $net }
    }
    return $leaves
}

# The leaf net whose nearest sink lies closest to a point
proc nearest_leaf {leaves point} {
    set best NULL
    set best_distance -1
    foreach net $leaves {
        foreach iterm [net_loads $net] {
            set gap [distance [centre [$iterm getInst]] $point]
            if {$best_distance < 0 || $gap < $best_distance} {
                set best $net
                set best_distance $gap
            }
        }
    }
    return $best
}

proc clock_root {source_kind source_name} {
    switch -- $source_kind {
        gate    { set net [[find_iterm [find_inst $source_name] GCLK] getNet] }
        port    { set net [[[ord::get_db_block] findBTerm $source_name] getNet] }
        default { error "ECO: clock source $source_kind $source_name is not built" }
    }
    if {$net eq "NULL"} { error "ECO: clock $source_name drives no net" }
    return $net
}

# New clock gates hang on the leaf of the register tree nearest them,
# and drive their own new registers without a tree.
foreach entry [lsort -command {apply {{a b} {
        expr {[is_clock_gate [lindex $a 0]] ? -1 : [is_clock_gate [lindex $b 0]] ? 1 : 0}}}} \
        $register_clocks] {
    lassign $entry inst source_kind source_name
    set root [clock_root $source_kind $source_name]
    set leaf [nearest_leaf [clock_leaves $root] [centre $inst]]
    if {$leaf eq "NULL"} {
        if {[llength [net_loads $root]]} { error "ECO: no leaf of $source_name found" }
        set leaf $root
    }
    [find_iterm $inst CLK] connect $leaf
    if {[is_clock_gate $inst]} {
        set gated [create_net [new_name clock]]
        $gated setSigType CLOCK
        [find_iterm $inst GCLK] connect $gated
    }
    puts "ECO: [$inst getName] clocked from [$leaf getName]"
}

# Registers of the release that move to another clock gate
foreach fields $lines {
    if {[lindex $fields 0] ne "clock"} continue
    lassign $fields - kind name source_kind source_name
    set inst [find_inst $name]
    set clock_pin [find_iterm $inst CLK]
    $clock_pin disconnect
    set leaf [nearest_leaf [clock_leaves [clock_root $source_kind $source_name]] [centre $inst]]
    $clock_pin connect $leaf
    puts "ECO: $name moved to [$leaf getName]"
}

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

# A chain runs from its scan input port through SI and QN pins, buffers,
# inverters, hold cells and the lockup latch to its scan output port.  Each element
# is the pin by which the chain enters an instance.
proc trace_chain {chain} {
    global SCAN_IN_PORT SCAN_OUT_PORT
    set block [ord::get_db_block]
    set net [[$block findBTerm "$SCAN_IN_PORT\[$chain\]"] getNet]
    set order {}
    while {1} {
        set found {}
        set queue [list $net]
        while {[llength $queue]} {
            set current [lindex $queue 0]
            set queue [lrange $queue 1 end]
            foreach bterm [$current getBTerms] {
                if {[$bterm getName] eq "$SCAN_OUT_PORT\[$chain\]"} { lappend found end }
            }
            foreach iterm [net_loads $current] {
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                set master [[$inst getMaster] getName]
                if {$pin eq "SI" || ([string match DLL* $master] && $pin eq "D")} {
                    lappend found $iterm
                } elseif {[is_buffer $inst] || [is_hold_cell $inst] || [string match INV* $master]} {
                    lappend queue [[find_iterm $inst Y] getNet]
                }
            }
        }
        if {[llength $found] != 1} {
            error "ECO: chain $chain splits or stops after [llength $order] elements"
        }
        if {$found eq "end"} break
        set iterm [lindex $found 0]
        lappend order $iterm
        set inst [$iterm getInst]
        set net [[find_iterm $inst [expr {[string match DLL* [[$inst getMaster] getName]] ? "Q" : "QN"}]] getNet]
        if {$net eq "NULL"} { error "ECO: chain $chain ends open at [$inst getName]" }
    }
    return $order
}

# The first clock gate above a clock pin, and the clock port above all
proc clock_path {iterm} {
    set owner ""
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} break
        if {[string match *dbBTerm* $driver]} {
            return [list [expr {$owner eq "" ? [$driver getName] : $owner}] [$driver getName]]
        }
        set inst [$driver getInst]
        if {[is_clock_gate $inst]} {
            if {$owner eq ""} { set owner [$inst getName] }
            set net [[find_iterm $inst CLK] getNet]
            continue
        }
        set inputs [lmap input [$inst getITerms] { expr {[$input isInputSignal] ? $input : [continue]} }]
        if {[llength $inputs] != 1} break
        set net [[lindex $inputs 0] getNet]
    }
    list $owner ""
}

set chains {}
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
    lappend chains [trace_chain $chain]
}

# A new flop joins the chain of the nearest chained flop under its own
# clock gate, or of its clock where its gate is new, next to that flop,
# and only that chain is stitched again.  It never becomes a chain's
# last element, so the ends stay as stitched.
set stitched {}
foreach entry $added_registers {
    lassign $entry inst kind
    if {$kind ne "flop"} continue
    set scan_in [$inst findITerm SI]
    if {$scan_in eq "NULL"} {
        puts "ECO: [$inst getName] stays outside the chains"
        continue
    }
    lassign [clock_path [find_iterm $inst CLK]] owner domain
    set scan_enable_net NULL
    set best {}
    set point [centre $inst]
    for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
        set order [lindex $chains $chain]
        for {set index 0} {$index < [llength $order]} {incr index} {
            set other [[lindex $order $index] getInst]
            if {![is_register $other] || [string match DLL* [[$other getMaster] getName]]} continue
            set gap [distance [centre $other] $point]
            if {$scan_enable_net eq "NULL" || $gap < $scan_distance} {
                set scan_enable_net [[find_iterm $other SE] getNet]
                set scan_distance $gap
            }
            lassign [clock_path [find_iterm $other CLK]] other_owner other_domain
            if {$other_owner eq $owner} {
                set rank [list 0 $gap]
            } elseif {$other_domain eq $domain} {
                set rank [list 1 $gap]
            } else {
                continue
            }
            if {![llength $best] || [lindex $rank 0] < [lindex $best 0] ||
                ([lindex $rank 0] == [lindex $best 0] && $gap < [lindex $best 1])} {
                set best [list {*}$rank $chain $index]
            }
        }
    }
    attach [find_iterm $inst SE] $scan_enable_net
    if {![llength $best]} {
        error "ECO: no chained flop clocked from $domain for [$inst getName]"
    }
    lassign $best - - chain index
    set order [lindex $chains $chain]
    set next [expr {$index + 1 < [llength $order] ? [lindex $order [expr {$index + 1}]] : "end"}]
    if {$next eq "end" || [string match DLL* [[[$next getInst] getMaster] getName]]} {
        set next [lindex $order $index]
        set position $index
    } else {
        set position [expr {$index + 1}]
    }
    set output [[find_iterm $inst QN] getNet]
    if {$output eq "NULL"} {
        set output [create_net [new_name scan]]
        [find_iterm $inst QN] connect $output
    }
    attach $scan_in [$next getNet]
    detach $next
    attach $next $output
    lset chains $chain [linsert $order $position $scan_in]
    lappend stitched $chain
    puts "ECO: [$inst getName] joins scan chain $chain at position $position, under $owner"
}

set report [open $results_dir/scan_chains.txt w]
set lengths {}
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
    set order [trace_chain $chain]
    set names [lmap iterm $order { [$iterm getInst] getName }]
    set flops [lsearch -all -inline -not -glob [lmap iterm $order { [[$iterm getInst] getMaster] getName }] DLL*]
    lappend lengths [llength $flops]
    puts $report "chain $chain length [llength $flops]"
    foreach name $names { puts $report "  $name" }
}
close $report
puts "ECO: scan chains [lsort -unique $stitched] stitched again for new flops,\
      [llength $removed_registers] registers left theirs, lengths [join $lengths {, }]"

# ------------------------------------------------------------------
# Timing repair and routing
# ------------------------------------------------------------------

report_eco_timing patched

# Wires go where a net's pins changed or a cell on it was added, moved
# or changed size since the snapshot; the router routes those nets again.
# Returns the nets.
proc destroy_changed_wires {cells nets} {
    set block [ord::get_db_block]
    set reroute [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]} {
            dict set reroute $name $net
        }
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells $name] &&
            [dict get $cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set reroute [$net getName] $net }
        }
    }
    dict for {name net} $reroute {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    dict keys $reroute
}

# Every wire of the signal and clock nets, routed again.  Clock wires
# kept from the start were left partly open on 115 leaf nets of the tree.
proc destroy_signal_wires {} {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            lappend names [$net getName]
        }
    }
    return $names
}

# DRT-1231 stops the router on a pin without access, mostly on nets that
# the ECO did not touch.  The wires of the nets named then go too, and
# the route runs again.
proc route_changes {label} {
    global results_dir ROUTE_END_ITERATION ECO1_ROUTE_RETRIES
    global_route -end_incremental -congestion_report_file $results_dir/congestion_$label.rpt
    if {$::ECO1_REROUTE_ALL} {
        global_route -congestion_report_file $results_dir/congestion_${label}_all.rpt
    }
    for {set attempt 0} {1} {incr attempt} {
        set failed [catch {
            detailed_route \
                -output_drc $results_dir/${label}_drc.rpt \
                -droute_end_iter $ROUTE_END_ITERATION \
                -verbose 1
        } message]
        if {!$failed} break
        if {![string match *DRT-1231* $message] || $attempt >= $ECO1_ROUTE_RETRIES} { error $message }
        set count 0
        foreach {match name} [regexp -all -inline {net\s+(\S+)} $message] {
            set net [[ord::get_db_block] findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr count
            }
        }
        puts "ECO: DRT-1231 ($message), wires of $count more nets destroyed"
        if {!$count} { error $message }
    }
    set violations 0
    if {[file exists $results_dir/${label}_drc.rpt]} {
        set stream [open $results_dir/${label}_drc.rpt]
        set violations [regexp -all -line {^\s*violation type:} [read $stream]]
        close $stream
    }
    puts "Route: $violations violations left by the router, see $results_dir/${label}_drc.rpt"

    # Saved before extraction, which drops the router's patches
    set design $::design
    write_def $results_dir/$design.def.tmp
    write_db $results_dir/$design.odb.tmp
    file rename -force $results_dir/$design.def.tmp $results_dir/$design.def
    file rename -force $results_dir/$design.odb.tmp $results_dir/$design.odb

    extract_parasitics -for_timing -ext_model_file $::EXTRACTION_RULES
    report_eco_timing $label
}

proc worst_slack {path_delay} {
    set worst {}
    foreach scene [sta::scenes] {
        lappend worst [sta::time_sta_ui [sta::worst_slack_scene $scene $path_delay]]
    }
    tcl::mathfunc::min {*}$worst
}

# As in the release's ECO: the test enables are freed for the design
# repair alone, and the margins are those on extracted wires.  The
# first round repairs the patch on estimated wires of its new nets; a
# round follows on routed and extracted wires while a margin is missed.
if {[info exists ECO1_REPAIR_CONFIG]} { set_opt_config {*}$ECO1_REPAIR_CONFIG }
set rerouted [dict create]
for {set round 1} {$round <= $ECO1_REPAIR_ROUNDS} {incr round} {
    if {$round > 1} {
        if {[worst_slack max] >= $ECO_SETUP_MARGIN && [worst_slack min] >= $ECO_HOLD_MARGIN} break
        set round_cells [cell_snapshot]
        set round_nets [net_snapshot]
        global_route -start_incremental
    } else {
        set round_cells $start_cells
        set round_nets $start_nets
    }

    unset_case_analysis [get_ports {scan_en scan_mode}]
    repair_design
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
    repair_timing -setup -setup_margin $ECO_SETUP_MARGIN
    repair_timing -hold -hold_margin $ECO_HOLD_MARGIN {*}$ECO_HOLD_OPTIONS
    global_connect
    legalize $round_cells

    set nets [destroy_changed_wires $round_cells $round_nets]
    if {$ECO1_REROUTE_ALL} {
        set nets [lsort -unique [concat $nets [destroy_signal_wires]]]
    }
    foreach name $nets { dict set rerouted $name 1 }
    puts "ECO: round $round, [llength $nets] nets to route, [elapsed]"
    route_changes round$round
}

# ------------------------------------------------------------------
# Changes
# ------------------------------------------------------------------

set added {}
set resized 0
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        lappend added $name
        continue
    }
    lassign [dict get $start_cells $name] master x y orient
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    }
    if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        lappend moved $name
    }
}
set removed [expr {[dict size $start_cells] + [llength $added] - [llength [$block getInsts]]}]
set rerouted [lmap name [dict keys $rerouted] { expr {[$block findNet $name] eq "NULL" ? [continue] : $name} }]
puts "ECO: cells added [llength $added], removed $removed, resized $resized, moved [llength $moved]"
puts "ECO: nets created [llength [lmap net [dict keys [net_snapshot]] {
    expr {[dict exists $start_nets $net] ? [continue] : $net}}]], nets rerouted [llength $rerouted]"
puts "ECO: worst setup [format %.1f [worst_slack max]] ps, worst hold [format %.1f [worst_slack min]] ps"

# Exceptions of the sign-off's frozen check: start cells that are gone or
# were moved, and the registers whose clock pins joined or left the tree
set gone [lmap name [dict keys $start_cells] { expr {[$block findInst $name] eq "NULL" ? $name : [continue]} }]
set sinks [concat [lmap entry $added_registers { [lindex $entry 0] getName }] $removed_registers \
               [lmap fields $lines { expr {[lindex $fields 0] eq "clock" ? [lindex $fields 2] : [continue]} }]]
set stream [open $results_dir/frozen_except.toml w]
puts $stream "except = \["
foreach name [lsort -unique [concat $gone $sinks $moved]] {
    puts $stream "    \"[string map {\\\[ \[ \\\] \]} $name]\","
}
puts $stream "\]"
close $stream

foreach name [lsort $added] { puts "ECO: added cell $name [[[$block findInst $name] getMaster] getName]" }
foreach name [lsort $gone] { puts "ECO: removed cell $name [lindex [dict get $start_cells $name] 0]" }
foreach name [lsort $moved] { puts "ECO: moved cell $name" }
foreach name [lsort $rerouted] { puts "ECO: rerouted net $name" }

foreach {file names} [list added_cells.txt $added moved_cells.txt $moved rerouted_nets.txt $rerouted] {
    set stream [open $results_dir/$file w]
    puts $stream [join [lsort $names] "\n"]
    close $stream
}
puts "ECO: done, [elapsed]"
