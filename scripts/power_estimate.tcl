# ------------------------------------------------------------------
# power_estimate.tcl : logic and clock power of a layout stage at TT
# ------------------------------------------------------------------

# Judges a trial of layout settings before sign-off: the power of a
# stage's database at the typical corner under the switching activity
# of a signed-off run's workload (the sign-off's activity file, which
# names pins).  Pins that the activity names keep its rates; pins that
# it does not know, such as a new tree's or repair's buffers, get rates
# propagated from their drivers.  Wires are estimated from placement,
# or read from a SPEF.  RAM power is left out: sign-off replaces it by
# the limits' assumption, which no layout changes.  This is an estimate
# for comparing layouts, not a sign-off figure.
#
# Environment: DB (a stage's .odb), LIB_FILES (typical corner),
# SDC (functional constraints), ACTIVITY (the sign-off's activity.tcl),
# SET_RC (the platform's wire values), SPEF (optional), OUT (table).

foreach file $::env(LIB_FILES) { read_liberty $file }
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(SET_RC)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# The activity file sets rates with the timer's inner commands, in
# transitions per second; the router's timer takes them per time unit
# (ps in this kit's libraries) through set_power_activity.
namespace eval ::so {}
if {[info commands ::sta::set_power_pin_activity] eq ""} {
    proc ::sta::set_power_pin_activity {pin density duty} {
        set_power_activity -pins $pin -density [expr {$density * 1e-12}] -duty $duty
    }
    proc ::sta::set_power_input_port_activity {port density duty} {
        set_power_activity -input_ports $port -density [expr {$density * 1e-12}] -duty $duty
    }
}
source $::env(ACTIVITY)

# Group of an instance, as the run record counts them
proc kind_of {name cell} {
    if {[string match fakeram* $cell]} { return RAM }
    if {[regexp {^(SDFH|DFF|DLL)} $cell]} { return register }
    if {[string match ICG* $cell]} { return "clock gate" }
    if {[regexp {^(clkbuf|clkload|ram_clock|ring_balance)} $name]} { return "clock tree" }
    if {[regexp {^hold[0-9]+$} $name]} { return "hold buffer" }
    if {[string match spare* $name]} { return spare }
    if {[string match rebuffer* $name]} { return "repair buffer" }
    if {[string match scan_enable* $name]} { return "scan_en tree" }
    if {[regexp {^(FILLER|TAP|PHY)} $name]} { return "fill and taps" }
    if {[regexp {^(input|output)[0-9]+$} $name]} { return "port buffer" }
    return logic
}

set totals [dict create]
set counts [dict create]
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    set name [string map {\\ {}} [get_full_name $inst]]
    set kind [kind_of $name $cell]
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
    dict incr counts $kind
    dict set totals $kind [expr {([dict exists $totals $kind] ? [dict get $totals $kind] : 0.0) + $total}]
}

set out [open $::env(OUT) w]
set sum 0.0
foreach kind [lsort [dict keys $totals]] {
    set mw [expr {[dict get $totals $kind] * 1e3}]
    if {$kind ne "RAM"} { set sum [expr {$sum + $mw}] }
    set line [format "power_estimate: %-14s %6d cells %8.3f mW" $kind [dict get $counts $kind] $mw]
    puts $line
    puts $out $line
}
set line [format "power_estimate: outside the RAMs %.3f mW" $sum]
puts $line
puts $out $line
close $out

# The clock tree by cell and by level: root buffers of each tree (the
# tree builder's clkbuf_0_*), leaf buffers (clkbuf_leaf_*), the rest
if {[info exists ::env(TREE_DETAIL)] && $::env(TREE_DETAIL)} {
    set tree [dict create]
    foreach inst [sta::network_leaf_instances] {
        set name [string map {\\ {}} [get_full_name $inst]]
        set cell [get_property $inst ref_name]
        if {[kind_of $name $cell] ne "clock tree"} continue
        set level [expr {[string match clkbuf_leaf_* $name] ? "leaf" : ([string match clkbuf_0_* $name] ? "root" : "other")}]
        set key "$level [regsub {_ASAP7_75t_[A-Z]+$} $cell {}]"
        lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
        dict incr tree_count $key
        dict set tree $key [expr {([dict exists $tree $key] ? [dict get $tree $key] : 0.0) + $total}]
    }
    foreach key [lsort [dict keys $tree]] {
        puts [format "power_estimate: tree %-14s %5d cells %8.3f mW" $key [dict get $tree_count $key] [expr {[dict get $tree $key] * 1e3}]]
    }
}
