# ==================================================================
# tie_tau_gate_enable.sed : state array tau gate never opens
# ==================================================================

# A known fault for the netlist X check, applied to the synthesized
# netlist.  tau_delay_q has no reset, so with its gate's enable tied low
# it keeps its power-up X for good, as it did while the enable compared
# that X with itself.

/^ *ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]* \\u_state_array\.u_tau_gate\.u_cell *(/,/);/s/\.ENA([^)]*)/.ENA(1'b0)/
