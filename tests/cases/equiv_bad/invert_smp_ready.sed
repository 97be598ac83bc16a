# ==================================================================
# invert_smp_ready.sed : placed netlist with smp_ready inverted
# ==================================================================

# A known fault for the equivalence check: an inverter is put after the
# driver of smp_ready, so the port and the sample buffer, which reads
# it back, both see the complement.  The check must end not equivalent.

/^ input smp_valid;$/a\
 wire smp_ready_inverted;

/\.Y(smp_ready));$/{
    s//.Y(smp_ready_inverted));/
    a\
 INVx2_ASAP7_75t_L equiv_bad_inverter (.A(smp_ready_inverted),\
    .Y(smp_ready));
}
