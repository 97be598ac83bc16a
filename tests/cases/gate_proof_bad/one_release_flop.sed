# ==================================================================
# one_release_flop.sed : reset synchronizer released by one flop
# ==================================================================

# A known fault for the reset proof, applied to stcd_reset_sync.sv.  Both
# release flops set at the first edge after rst_n_in rises, so a short
# pulse on rst_n_in gives a core reset of one edge.

s/^\( *release_q <= \){release_q\[0\], 1'b1};/\12'b11;/
