# ------------------------------------------------------------------
# read_layout.tcl : a layout and its wires for a timing report
# ------------------------------------------------------------------

# A routed DEF comes with its SPEF, read again after the SDC because a
# port load set later is not seen until then.  A stage's database
# before routing gets wires estimated from placement, with the
# platform's values and the tree's layer for clock nets; its clocks are
# ideal until the tree stands (TREE_BUILT=1).
#
# Environment: LIB_FILES, SDC, and either DESIGN (DEF), LEF_FILES and
# SPEF, or DESIGN (.odb), SET_RC, WIRE_LAYER and TREE_BUILT.

foreach file $::env(LIB_FILES) {
    read_liberty $file
}

if {[string match *.odb $::env(DESIGN)]} {
    read_db $::env(DESIGN)
    set ::clock_tree_built [expr {[info exists ::env(TREE_BUILT)] && $::env(TREE_BUILT)}]
    read_sdc $::env(SDC)
    source $::env(SET_RC)
    set_wire_rc -clock -layer $::env(WIRE_LAYER)
    estimate_parasitics -placement
} else {
    foreach file $::env(LEF_FILES) {
        read_lef $file
    }
    read_def $::env(DESIGN)
    set ::clock_tree_built 1
    read_spef $::env(SPEF)
    read_sdc $::env(SDC)
    read_spef $::env(SPEF)
}
set_operating_conditions -analysis_type on_chip_variation
