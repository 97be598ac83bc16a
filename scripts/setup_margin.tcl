# ------------------------------------------------------------------
# setup_margin.tcl : worst setup slack of a routed layout at SS
# ------------------------------------------------------------------

# Times a final layout with the flow's extraction (its SPEF) under one
# mode's constraints at the slow corner and fails if the worst setup
# slack over all endpoints is under SETUP_MIN_PS.  Release 1.4 keeps
# +20 ps in hand so that a metal fix on the spare cells has room: the
# specification derives the figure from a spare's wire and gate.
#
# Environment: LEF_FILES, LIB_FILES (slow corner), DESIGN (a DEF), SPEF,
# SDC, SETUP_MIN_PS.

foreach file $::env(LEF_FILES) { read_lef $file }
foreach file $::env(LIB_FILES) { read_liberty $file }
read_def $::env(DESIGN)
set ::clock_tree_built 1
read_spef $::env(SPEF)
read_sdc $::env(SDC)
read_spef $::env(SPEF)
set_operating_conditions -analysis_type on_chip_variation

set minimum $::env(SETUP_MIN_PS)
set mode [file rootname [file tail $::env(SDC)]]
set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack]
if {![llength $paths]} {
    puts "setup_margin: FAIL, no timed setup path under $mode"
    exit 1
}
set path [lindex $paths 0]
set slack [get_property $path slack]
set text [format "worst setup slack %.1f ps under %s, %s to %s" $slack $mode \
              [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
report_checks -path_delay max -format full_clock_expanded -digits 1
if {$slack < $minimum} {
    puts "setup_margin: FAIL, $text, at least $minimum ps"
    exit 1
}
puts "setup_margin: PASS, $text, at least $minimum ps"
exit 0
