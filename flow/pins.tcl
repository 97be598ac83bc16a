# ==================================================================
# pins.tcl : pins on the south, west and north edges
# ==================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_lx  [expr {double([$die xMin]) / $dbu}]
set die_ly  [expr {double([$die yMin]) / $dbu}]
set die_ux  [expr {double([$die xMax]) / $dbu}]
set die_uy  [expr {double([$die yMax]) / $dbu}]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

# ------------------------------------------------------------------
# Tracks and straps
# ------------------------------------------------------------------

proc layer_tracks {layer_name direction} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$direction eq "x"} {
        set coords [$grid getGridX]
    } else {
        set coords [$grid getGridY]
    }
    lassign $coords first second
    list [expr {double($first) / $dbu}] [expr {double($second - $first) / $dbu}]
}

# Pins keep clear of the supply straps on their layer, so that each one
# leaves on its own track.
proc clear_of_straps {x strap} {
    global core_lx
    lassign $strap layer width spacing pitch offset
    set clearance 0.060
    set start [expr {$core_lx + $offset}]
    set phase [expr {fmod($x - $start, $pitch)}]
    if {$phase < 0} { set phase [expr {$phase + $pitch}] }
    set pair [expr {2 * $width + $spacing}]
    expr {$phase > $pair + $clearance && $phase < $pitch - $clearance}
}

proc on_track {x tracks} {
    lassign $tracks origin step
    expr {$origin + round(($x - $origin) / $step) * $step}
}

# Positions for count pins centred on centre, one pitch apart, each on a
# track and clear of the straps.
proc pin_row {centre count pitch tracks strap} {
    lassign $tracks origin step
    set x [on_track [expr {$centre - ($count - 1) * $pitch / 2.0}] $tracks]
    set places {}
    while {[llength $places] < $count} {
        while {![clear_of_straps $x $strap]} {
            set x [expr {$x + $step}]
        }
        lappend places $x
        set x [on_track [expr {$x + $pitch}] $tracks]
    }
    return $places
}

set vertical_tracks   [layer_tracks $PIN_LAYER_VERTICAL x]
set horizontal_tracks [layer_tracks $PIN_LAYER_HORIZONTAL y]
set pin_length 0.480
set placed_pins {}

proc put_pin {name layer x y size} {
    global placed_pins
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
    lappend placed_pins $name
}

proc south_pin {name x} {
    global PIN_LAYER_VERTICAL die_ly pin_length
    put_pin $name $PIN_LAYER_VERTICAL $x [expr {$die_ly + $pin_length / 2}] [list 0.024 $pin_length]
}

proc north_pin {name x} {
    global PIN_LAYER_VERTICAL die_uy pin_length
    put_pin $name $PIN_LAYER_VERTICAL $x [expr {$die_uy - $pin_length / 2}] [list 0.024 $pin_length]
}

proc west_pin {name y} {
    global PIN_LAYER_HORIZONTAL die_lx pin_length
    put_pin $name $PIN_LAYER_HORIZONTAL [expr {$die_lx + $pin_length / 2}] $y [list $pin_length 0.024]
}

proc macro_boxes {master_name} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        set box [$inst getBBox]
        lappend boxes [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
    lsort -real -index 0 $boxes
}

# ------------------------------------------------------------------
# South edge
# ------------------------------------------------------------------

# The committed order runs west to east.  The sample bus sits under the
# channels of the sample RAM pairs, lanes 0 and 1 (with valid and ready)
# under the west channel and lanes 2 and 3 under the east one.  The bit
# bus sits under the survivor RAMs' channel, above which the output FIFO
# is placed.
set south_order {}
set order_file [open $PIN_ORDER_FILE]
foreach line [split [read $order_file] "\n"] {
    set line [string trim [regsub {#.*} $line ""]]
    if {$line ne ""} { lappend south_order $line }
}
close $order_file

proc sample_lane {name} {
    if {[regexp {^smp_data\[(\d+)\]$} $name -> bit]} { return [expr {$bit / 16}] }
    if {[regexp {^smp_frame\[(\d+)\]$} $name -> lane]} { return $lane }
    return 0
}

set sample_boxes [macro_boxes $SAMPLE_RAM]
set survivor_boxes [macro_boxes $SURVIVOR_RAM]
set channel_west [expr {([lindex $sample_boxes 0 2] + [lindex $sample_boxes 1 0]) / 2}]
set channel_east [expr {([lindex $sample_boxes 2 2] + [lindex $sample_boxes 3 0]) / 2}]
set channel_survivor [expr {([lindex $survivor_boxes 0 2] + [lindex $survivor_boxes 2 0]) / 2}]

set west_group {}
set east_group {}
set bit_group {}
foreach name $south_order {
    if {[string match smp_* $name]} {
        if {[sample_lane $name] < 2} {
            lappend west_group $name
        } else {
            lappend east_group $name
        }
    } elseif {[string match bit_* $name]} {
        lappend bit_group $name
    } else {
        error "$PIN_ORDER_FILE names $name, which belongs to no south group"
    }
}

foreach {group centre pitch} [list \
        $west_group $channel_west $SAMPLE_PIN_PITCH \
        $east_group $channel_east $SAMPLE_PIN_PITCH \
        $bit_group $channel_survivor $BIT_PIN_PITCH] {
    set places [pin_row $centre [llength $group] $pitch $vertical_tracks $PDN_M5]
    foreach name $group x $places {
        south_pin $name $x
    }
}

# ------------------------------------------------------------------
# North edge
# ------------------------------------------------------------------

# The clock enters above the middle of the state array, which lies
# between the sample RAMs and the survivor RAMs.
set state_array_centre [expr {([lindex $sample_boxes end 2] + [lindex $survivor_boxes 0 0]) / 2}]
lassign [pin_row $state_array_centre 2 2.0 $vertical_tracks $PDN_M5] reset_x clock_x
north_pin rst_n $reset_x
north_pin clk $clock_x

# ------------------------------------------------------------------
# West edge
# ------------------------------------------------------------------

# Ring ports beside the ring station in the north-west, scan ports below
# them, all above the sample RAMs.
set west_order [list ring_clk ring_rst_n ring_in_valid]
for {set bit 0} {$bit < 8} {incr bit} { lappend west_order "ring_in_data\[$bit\]" }
lappend west_order ring_out_valid
for {set bit 0} {$bit < 8} {incr bit} { lappend west_order "ring_out_data\[$bit\]" }
lappend west_order scan_en scan_mode
for {set chain 0} {$chain < 8} {incr chain} {
    lappend west_order "scan_in\[$chain\]" "scan_out\[$chain\]"
}

# The pitch shrinks where a small die leaves less room above the RAMs.
set sample_top [expr {[lindex $sample_boxes 0 3] + $MACRO_HALO}]
set top [expr {$core_uy - 2.0}]
set room [expr {($top - $sample_top) / ([llength $west_order] - 1)}]
set pitch [expr {min($WEST_PIN_PITCH, $room)}]
if {$pitch < 2 * [lindex $horizontal_tracks 1]} {
    error "the west edge above the sample RAMs has no room for [llength $west_order] pins"
}
set index 0
foreach name $west_order {
    west_pin $name [on_track [expr {$top - $index * $pitch}] $horizontal_tracks]
    incr index
}

# ------------------------------------------------------------------
# Every port placed
# ------------------------------------------------------------------

set missing {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $placed_pins} { lappend missing [$bterm getName] }
}
if {[llength $missing]} {
    error "ports without a place: $missing"
}
puts "Pins: [llength $placed_pins] placed, [llength $south_order] on the south edge"
