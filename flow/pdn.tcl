# ==================================================================
# pdn.tcl : supply rails, straps and pins
# ==================================================================

# ------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------

add_global_connection -net $PWR_NET -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net $GND_NET -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power $PWR_NET -ground $GND_NET

proc strap {grid spec} {
    lassign $spec layer width spacing pitch offset
    add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing \
        -pitch $pitch -offset $offset
}

# ------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------

# Rails on M1, doubled on M2 as the platform does, then M5, M6 and M7
# straps.  M8 and M9 belong to the top's mesh: they are drawn here at the
# top's pitch and become the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
strap core $PDN_M5
strap core $PDN_M6
strap core $PDN_M7
strap core $PDN_M8
strap core $PDN_M9

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $PDN_CUT_PITCH_M6_M7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $PDN_CUT_PITCH_M8_M9

# ------------------------------------------------------------------
# RAM grid
# ------------------------------------------------------------------

# The RAMs have their supply rails on M4 across their whole width: M5
# straps cross them, and M6 takes the straps up to the core grid.  The
# grid's halo is half the rows' keep-out, so that the core's straps
# still reach the first rail beside a RAM.
define_pdn_grid -name rams -voltage_domains CORE -macro -default \
    -halo [expr {$MACRO_HALO / 2}] -grid_over_pg_pins
strap rams $PDN_MACRO_M5
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}

pdngen
