# ==================================================================
# setup_uncertainty_plus_7ps.sed : hand-off SDC with 7 ps more setup margin
# ==================================================================

# The core clock's setup uncertainty grows from 35 to 42 ps, which moves
# the worst setup slack at SS by 7 ps, a fault about as large as the
# router's delay for inputs that switch together on release 1.4's worst
# path.  Against the layout's report alone that fault would hide inside
# the tolerance.

s/^\(set_clock_uncertainty -setup \)35\.0000 clk$/\142.0000 clk/
