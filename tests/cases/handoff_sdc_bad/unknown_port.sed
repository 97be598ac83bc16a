# ==================================================================
# unknown_port.sed : hand-off SDC that names a port the macro lacks
# ==================================================================

# The load of bit_valid is put on a port that does not exist.  The
# timer only warns and the worst slack hardly moves, so the warning
# alone must fail the check.

s/^\(set_load -pin_load [0-9.]* \)\[get_ports {bit_valid}\]$/\1[get_ports {bit_valid_q}]/
