# ==================================================================
# handoff_hooks.tcl : laypnr settings of the hand-off's layout timing
# ==================================================================

# laypnr's timer adds a delay to an arc when other inputs of the same
# gate carry the same signal, as if they switched together (report_dcalc
# prints it as "Inputs that switch together"), and set_joint_inputs 1 is
# its default.  OpenSTA has no such model.  set_joint_inputs 0 times the
# inputs one by one, as the plain timer does.
set PLAIN_TIMING_COMMANDS {
    {set_joint_inputs 0}
}
