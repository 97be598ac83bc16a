# ==================================================================
# synth.tcl : gatesyn synthesis on ASAP7 at the slow corner
# ==================================================================

# Words: NAME=value settings (TOP, OUT, SDC, STATES, THREADS, INC,
# DEFINE, LEAK_PRICE), then the RTL files in compile order.

set settings(STATES)     16
set settings(THREADS)    8
set settings(LEAK_PRICE) 0.1
set settings(INC)        {}
set settings(DEFINE)     {}
set rtl_files {}
foreach word $argv {
    if {[regexp {^([A-Z_]+)=(.*)$} $word -> key value]} {
        if {$key in {INC DEFINE}} {
            lappend settings($key) $value
        } else {
            set settings($key) $value
        }
    } else {
        lappend rtl_files $word
    }
}
foreach key {TOP OUT SDC} {
    if {![info exists settings($key)]} { error "synth.tcl needs $key=" }
}
set out $settings(OUT)
file mkdir $out

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

# SS corner, LVT first for the time unit, then SLVT; the RVT buffers only
# for the driving cell of the constraints; the RAMs last.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
set macros {fakeram_256x128 fakeram7_256x32}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

# DFFHQx4 has no scan twin.  Scan flops, clock gates and latches come
# only from the RTL and the scan scripts.  DFFASRHQNx1 stays free for the
# reset synchronizers, the only registers with an asynchronous reset.
# The x1p and xp cells crowd the pins, as the platform notes.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* SDF* ICG* DFFL* DHL* DLL*
    *_ASAP7_75t_R
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# SLVT counts LEAK_PRICE larger than its LVT twin, which keeps it to the
# paths that need it.
set_layout_estimate -figures [list leak_price $settings(LEAK_PRICE)]

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

set read_options [list -top $settings(TOP) -parameter STATES=$settings(STATES)]
foreach dir $settings(INC) {
    lappend read_options -include $dir
}
foreach define $settings(DEFINE) {
    lappend read_options -define $define
}
read_rtl {*}$read_options {*}$rtl_files

# Registers keep their names, polarity and number, so that the RTL check
# of sign-off and the equivalence check pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Cells are grouped by module for the count of each unit, with logic
# still optimized across the borders.
set_keep_hierarchy -all -across

set_thread_count $settings(THREADS)
read_sdc -read_dir /opt/signoff $settings(SDC)

# Instantiated clock gates stay, also one whose enable turns out to be
# constant.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
set_dont_touch $clock_gates
puts "Synthesis: [llength $clock_gates] clock gates kept"

synthesize -stages $out/stages

# ------------------------------------------------------------------
# Netlist and reports
# ------------------------------------------------------------------

set netlist $out/$settings(TOP).v
write_netlist -flat -paths $netlist

report_results > $out/synth.rpt
report_estimate >> $out/synth.rpt
report_cell_usage -flat > $out/cell_usage.rpt

set master_area [dict create]
foreach cell [get_cells *] {
    dict set master_area [get_property $cell ref_name] [get_property $cell area]
}

# Cells by the unit in which they stand, read from the flat netlist
# whose names begin with the path of their module.  A unit is an
# instance of the top, and those of its own instances (u_*) that hold
# 100 cells or more are listed below it.
proc count_cell {unit area register} {
    global unit_cells unit_area unit_registers
    if {![info exists unit_cells($unit)]} {
        set unit_cells($unit) 0
        set unit_area($unit) 0.0
        set unit_registers($unit) 0
    }
    incr unit_cells($unit)
    set unit_area($unit) [expr {$unit_area($unit) + $area}]
    incr unit_registers($unit) $register
}

array set unit_cells {}
array set unit_area {}
array set unit_registers {}
set macro_count 0
set slvt 0
set stream [open $netlist]
while {[gets $stream line] >= 0} {
    if {![regexp {^  ([A-Za-z0-9_]+) \\?(\S+)\s+\($} $line -> master name]} continue
    if {$master in $macros} {
        incr macro_count
        continue
    }
    set area [dict get $master_area $master]
    set register [regexp {^(DFF|SDF|DHL|DLL)} $master]
    set path [split $name .]
    if {[llength $path] == 1} {
        count_cell (top) $area $register
    } else {
        count_cell [lindex $path 0] $area $register
        if {[llength $path] > 2 && [string match u_* [lindex $path 1]]} {
            count_cell [join [lrange $path 0 1] .] $area $register
        }
    }
    count_cell total $area $register
    if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
}
close $stream

set report [open $out/cells_by_unit.txt w]
puts $report "# cells_by_unit.txt : cells of each unit, written by tools/synth.tcl"
puts $report "# STATES $settings(STATES)"
puts $report [format "%-40s %8s %10s %10s" unit cells area_um2 registers]
foreach unit [concat [lsort [lsearch -all -inline -not [array names unit_cells] total]] total] {
    set inner [expr {[string first . $unit] > 0}]
    if {$inner && $unit_cells($unit) < 100} continue
    set label [expr {$inner ? "  $unit" : $unit}]
    puts $report [format "%-40s %8d %10.1f %10d" $label $unit_cells($unit) $unit_area($unit) $unit_registers($unit)]
}
puts $report [format "# macros %d, SLVT cells %d of %d (%.1f %%)" $macro_count $slvt $unit_cells(total) \
                  [expr {$unit_cells(total) ? 100.0 * $slvt / $unit_cells(total) : 0}]]
close $report
