# ==================================================================
# helper_sourced.sed : hand-off SDC that sources the sign-off helper
# ==================================================================

# The timing is unchanged, but an integrator without the sign-off
# installation could not read the file.

/^current_design /i\
source /opt/signoff/sdc.tcl
