# ==================================================================
# swap_scan_inputs.tcl : netlist copy with one chain broken
# ==================================================================

# A known fault for the scan flush.  The SI nets of two flops of one
# chain are swapped, so the chain skips the flops between them, which
# close into a loop of their own.  The flush must fail on that chain.
#
# tclsh swap_scan_inputs.tcl NETLIST CHAINS OUT [CHAIN FIRST SECOND]

lassign $argv netlist chains out chain first second
if {$out eq ""} { error "usage: swap_scan_inputs.tcl NETLIST CHAINS OUT \[CHAIN FIRST SECOND\]" }
if {$chain eq ""} { lassign {2 100 900} chain first second }

# Flops of the chain in order
set order {}
set current -1
set channel [open $chains r]
while {[gets $channel line] >= 0} {
    if {[regexp {^chain (\d+) length} $line -> current]} continue
    if {$current == $chain && [string trim $line] ne ""} {
        lappend order [string map {\\ {}} [string trim $line]]
    }
}
close $channel
set names [list [lindex $order $first] [lindex $order $second]]
if {"" in $names} { error "chain $chain has no flops $first and $second" }

set channel [open $netlist r]
set lines [split [read $channel] \n]
close $channel

# Line of each flop's SI pin
set si_line {}
set si_net {}
set inside ""
for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^ \w+ \\?(\S+)\s+\(} $line -> inst]} {
        set inside [expr {$inst in $names ? $inst : ""}]
    }
    if {$inside ne "" && [regexp {\.SI\(([^()]*)\)} $line -> net]} {
        dict set si_line $inside $index
        dict set si_net $inside $net
        set inside ""
    }
}
foreach name $names {
    if {![dict exists $si_line $name]} { error "no SI pin of $name in $netlist" }
}

lassign $names a b
foreach {this other} [list $a $b $b $a] {
    set index [dict get $si_line $this]
    set line [string map [list ".SI([dict get $si_net $this])" ".SI([dict get $si_net $other])"] \
                  [lindex $lines $index]]
    lset lines $index $line
}

file mkdir [file dirname $out]
set channel [open $out w]
puts -nonewline $channel [join $lines \n]
close $channel
puts "Chain $chain: SI of flops $first ($a) and $second ($b) swapped in $out"
