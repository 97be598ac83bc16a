# ------------------------------------------------------------------
# handoff_sdc.tcl : constraints resolved for the routed macro
# ------------------------------------------------------------------

set committed $::env(SDC)
set out       $::env(OUT)

# ------------------------------------------------------------------
# Design at the slow corner
# ------------------------------------------------------------------

# Every cell of the kit's Liberty repeats a notice about timing groups on
# output ports, which the timer skips.
suppress_msg 1212
foreach file $::env(LIB_FILES) {
    read_liberty $file
}
unsuppress_msg 1212

read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_spef $::env(SPEF)

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# The committed SDC sources the sign-off helper, which ties every port
# delay to the register nearest the mean clock arrival.  It does so only
# once the tree is declared built, and then propagates the clocks.
set ::clock_tree_built 1
read_sdc $committed

# ------------------------------------------------------------------
# Plain SDC
# ------------------------------------------------------------------

write_sdc -no_timestamp $out.body

set stream [open $out.body]
set body [read $stream]
close $stream
file delete $out.body

set stream [open $out.tmp w]
puts $stream "# [file tail $out] : $committed resolved for the routed macro"
puts $stream "# Written by scripts/handoff_sdc.tcl on [file tail $::env(NETLIST)] and [file tail $::env(SPEF)] at the slow corner."
puts $stream "# Times are in ps and capacitances in fF."
puts -nonewline $stream $body
close $stream
file rename -force $out.tmp $out

puts "handoff_sdc: [file tail $out] written"
exit 0
