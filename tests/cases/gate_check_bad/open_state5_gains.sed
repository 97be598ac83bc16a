# ==================================================================
# open_state5_gains.sed : ACS gains gate of state 5 held open
# ==================================================================

# A known fault for the gate check, applied to stcd_acs.sv.  The gate
# of state 5 opens at every edge, as the state gate did before it, so
# the check must find that it never closes on a hold edge.

s/^\( *\.enable *\)(gains_load\[s\]),$/\1(gains_load[s] | (s == 5)),/
