# ==================================================================
# no_bit_valid_reset.sed : output FIFO without the bit_valid reset
# ==================================================================

# A known fault for the reset X check, applied to stcd_output_fifo.sv.
# The port register loses its reset branch, so bit_valid keeps its
# power-up X while the bit port is stalled.

/^ *if (rst)$/{
    N
    /\n *bit_valid <= 1'b0;$/{
        N
        d
    }
}
