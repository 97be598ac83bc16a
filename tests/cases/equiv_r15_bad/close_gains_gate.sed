# ==================================================================
# close_gains_gate.sed : one new clock gate held closed
# ==================================================================

# A known fault for the equivalence of release 1.5's placed netlist with
# release 1.1's RTL: the gate of state 5's gains never opens, so that
# survivor keeps its first gains.  The check must end not equivalent.

/g_state\[5\]\.u_gains_gate\.u_cell /s/\.ENA([^)]*)/.ENA(1'b0)/
