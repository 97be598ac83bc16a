# ==================================================================
# scan_flush.tcl : cell wrappers and chain table for netlist runs
# ==================================================================

# Words: NETLIST=file OUT=folder, CHAINS=file for the scan flush alone,
# then the cell model files.
set models {}
foreach word $argv {
    if {[regexp {^([A-Z_]+)=(.*)$} $word -> name value]} {
        set option($name) $value
    } else {
        lappend models $word
    }
}
foreach name {NETLIST OUT} {
    if {![info exists option($name)]} { error "scan_flush.tcl needs $name=" }
}
if {![llength $models]} { error "scan_flush.tcl needs the cell model files" }

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# ------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------

# The kit's models carry the RVT suffix only.  Every LVT and SLVT cell
# gets a wrapper around its RVT twin.
array set outputs {}
array set inputs {}
foreach path $models {
    set text [read_text $path]
    foreach {match cell ports} [regexp -all -inline \
            {\nmodule\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\)\s*;} $text] {
        set start [string first $match $text]
        set body [string range $text $start [string first endmodule $text $start]]
        set outputs($cell) {}
        set inputs($cell) {}
        foreach {line kind names} [regexp -all -inline -line \
                {^\s*(output|input)\s+(?:reg\s+)?([\w\s,]+);} $body] {
            foreach name [split [string map {, " "} $names]] {
                if {$name ne ""} { lappend ${kind}s($cell) $name }
            }
        }
    }
}

# ------------------------------------------------------------------
# Netlist cells
# ------------------------------------------------------------------

array set master_of {}
array set used {}
set channel [open $option(NETLIST) r]
while {[gets $channel line] >= 0} {
    if {[regexp {^ +(\w+) \\?(\S+)\s+\(} $line -> master inst]} {
        set master_of($inst) $master
        set used($master) 1
    }
}
close $channel
if {![array size master_of]} { error "no cell instances in $option(NETLIST)" }

# ------------------------------------------------------------------
# Wrappers
# ------------------------------------------------------------------

# Flop and latch outputs are delayed by 10 ps.  The models have none
# of their own, and a flop behind more buffers of the clock tree must
# not see its neighbour's new value at the same edge, however the
# simulator orders events within one time step.
file mkdir $option(OUT)
set wrapper [open [file join $option(OUT) cells.v] w]
puts $wrapper "`timescale 1ns/1ps"
set missing {}
foreach master [lsort [array names used]] {
    if {![regexp {^(\w+)_ASAP7_75t_(L|SL)$} $master -> cell flavour]} continue
    if {![info exists outputs($cell)]} {
        lappend missing $master
        continue
    }
    set sequential [regexp {^(DFF|SDF|DHL|DLL)} $cell]
    set ports [concat $outputs($cell) $inputs($cell)]
    puts $wrapper "\nmodule $master ([join $ports {, }]);"
    puts $wrapper "  output [join $outputs($cell) {, }];"
    if {[llength $inputs($cell)]} {
        puts $wrapper "  input [join $inputs($cell) {, }];"
    }
    set connections {}
    foreach port $ports {
        if {$sequential && $port in $outputs($cell)} {
            puts $wrapper "  wire ${port}_twin;"
            puts $wrapper "  assign #0.01 $port = ${port}_twin;"
            lappend connections ".$port\(${port}_twin\)"
        } else {
            lappend connections ".$port\($port\)"
        }
    }
    puts $wrapper "  ${cell}_ASAP7_75t_R twin ([join $connections {, }]);"
    puts $wrapper "endmodule"
}
close $wrapper
if {[llength $missing]} { error "no model for [join $missing {, }]" }
if {![info exists option(CHAINS)]} {
    puts "Cells: [array size master_of] instances of [array size used] cells"
    exit 0
}

# ------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------

# A scan flop adds one cycle and, with only QN, one inversion.  The
# lockup latch adds neither.
set lengths {}
set inversions {}
set chain -1
set channel [open $option(CHAINS) r]
while {[gets $channel line] >= 0} {
    if {[regexp {^chain (\d+) length (\d+)$} $line -> number listed]} {
        incr chain
        if {$number != $chain} { error "chain $number out of order in $option(CHAINS)" }
        lappend lengths 0
        lappend inversions 0
        set listed_length($chain) $listed
        continue
    }
    set inst [string map {\\ {}} [string trim $line]]
    if {$inst eq ""} continue
    if {$chain < 0} { error "$option(CHAINS) lists $inst before any chain" }
    if {![info exists master_of($inst)]} { error "chain $chain: $inst is not in $option(NETLIST)" }
    if {![regexp {^(\w+)_ASAP7_75t_} $master_of($inst) -> cell] || ![info exists inputs($cell)]} {
        error "chain $chain: $inst is a $master_of($inst), which has no cell model"
    }
    if {"SI" in $inputs($cell)} {
        lset lengths $chain [expr {[lindex $lengths $chain] + 1}]
    } elseif {![string match DLL* $cell]} {
        error "chain $chain: $inst is a $master_of($inst), neither scan flop nor lockup latch"
    }
    if {"QN" in $outputs($cell)} {
        lset inversions $chain [expr {[lindex $inversions $chain] ^ 1}]
    }
}
close $channel
if {$chain < 0} { error "no chains in $option(CHAINS)" }
for {set index 0} {$index <= $chain} {incr index} {
    if {[lindex $lengths $index] != $listed_length($index)} {
        error "chain $index: [lindex $lengths $index] scan flops, listed as $listed_length($index)"
    }
}

set table [open [file join $option(OUT) chains.svh] w]
puts $table "localparam int CHAINS = [llength $lengths];"
puts $table "localparam int CHAIN_LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $table "localparam bit CHAIN_INVERTS \[CHAINS\] = '{[join $inversions {, }]};"
puts $table "localparam int LONGEST = [tcl::mathfunc::max {*}$lengths];"
close $table

puts "Scan flush: [array size master_of] cells, [llength $lengths] chains of\
      [join $lengths {, }] flops, inverting [join $inversions {, }]"
