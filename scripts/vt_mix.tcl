# ------------------------------------------------------------------
# vt_mix.tcl : share of SLVT cells against the limit
# ------------------------------------------------------------------

foreach file $::env(LEF_FILES) {
    read_lef $file
}

set design $::env(DESIGN)
switch -glob -- $design {
    *.def   { read_def $design }
    *.odb   { read_db $design }
    default {
        read_verilog $design
        link_design [expr {[info exists ::env(TOP)] ? $::env(TOP) : "stcd"}]
    }
}

set limit [expr {[info exists ::env(SLVT_LIMIT_PCT)] ? $::env(SLVT_LIMIT_PCT) : 28}]

# ------------------------------------------------------------------
# Count by flavour
# ------------------------------------------------------------------

# Fillers, decaps, taps, antenna diodes and macros are left out, because
# they do no logic and only follow the floorplan.
set counts [dict create R 0 L 0 SL 0 SRAM 0 other 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
        continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} [$master getName] -> flavour]} {
        set flavour other
    }
    dict incr counts $flavour
    incr total
}

if {$total == 0} {
    puts "vt_mix: FAIL, no standard cells found in $design"
    exit 1
}

puts [format "%-8s %8s %7s" flavour cells share]
dict for {flavour count} $counts {
    puts [format "%-8s %8d %6.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
puts [format "%-8s %8d" total $total]

set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > $limit} {
    puts [format "vt_mix: FAIL, SLVT is %.1f%% of cells (at most %g%%)" $share $limit]
    exit 1
}
puts [format "vt_mix: PASS, SLVT is %.1f%% of cells (at most %g%%)" $share $limit]
exit 0
