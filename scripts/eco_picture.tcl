# ==================================================================
# eco_picture.tcl : picture of the cells that an ECO added
# ==================================================================

# Environment: SETTINGS (flow/settings.tcl), DEF, CELLS (one instance
# name a line), IMAGE, and WIDTH in pixels.

source $::env(SETTINGS)

read_lef $TECH_LEF
foreach lef [concat $SC_LEFS $MACRO_LEFS] { read_lef $lef }
read_def $::env(DEF)

set block [ord::get_db_block]
set stream [open $::env(CELLS)]
set names [lmap line [split [read $stream] "\n"] { expr {$line eq "" ? [continue] : $line} }]
close $stream
if {![llength $names]} { error "no cells listed in $::env(CELLS)" }
foreach name $names {
    if {[$block findInst $name] eq "NULL"} { error "$name of $::env(CELLS) is not in $::env(DEF)" }
}
puts "Picture: [llength $names] added cells"

# ------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------

# Cells and RAMs without wires, so that the highlighted cells stand out.
# The display controls work only inside the window that gui::show opens.
set draw {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Nets/*" visible false
    foreach name $names { gui::highlight_inst $name 0 }
    gui::fit
    save_image -width $::env(WIDTH) $::env(IMAGE)
}
gui::show $draw false

if {![file exists $::env(IMAGE)]} {
    error "no picture written to $::env(IMAGE)"
}
