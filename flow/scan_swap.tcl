# ==================================================================
# scan_swap.tcl : flip-flops to their scan twins
# ==================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
array set scan_twin $SCAN_FLOP_SWAP

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

set scan_enable [port_net $SCAN_ENABLE_PORT]

# ------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------

# A scan flop has two pins more than its twin, so the twin is replaced
# by a new instance of the same name and nets.  SI stays open until the
# chains are stitched.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![info exists scan_twin($master_name)]} {
        if {[[$inst getMaster] isSequential]} { lappend kept $master_name }
        continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    $inst rename "${name}_unscanned"
    set scan_inst [odb::dbInst_create $block [$db findMaster $scan_twin($master_name)] $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    incr swapped
}

global_connect

# Placement leaves scan_en whole; the placement script gives it its tree.
set_dont_touch [get_nets [$scan_enable getName]]

puts "Scan: $swapped flip-flops swapped to scan flip-flops"
foreach master_name [lsort -unique $kept] {
    puts "Scan: [llength [lsearch -all $kept $master_name]] of $master_name stay outside the chains"
}
