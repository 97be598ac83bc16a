# ==================================================================
# reload_without_tau_moves.sed : B1 copies miss a delay move
# ==================================================================

# A known fault for the gate proof, applied to stcd_branch_metrics.sv.
# The reload flop no longer sets when the tracker's delay moves, so the
# B products keep the old delay's level past a frame's first steps.

s/^\( *reload_q <= rst | gains_load\[p\] | \)tau_moves | /\1/
