# ==================================================================
# r14_settings.tcl : release 1.4 settings over release 1.2's
# ==================================================================

# Read after flow/settings.tcl, flow/r12_settings.tcl and the steps of
# flow/r14_steps.tcl by every layout stage of release 1.4.  Each value
# names the report that called for it; the run record of release 1.4
# gives the figures of each trial.

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# Release 1.2's tree took 3.07 mW of its 12.65 mW outside the RAMs (the
# sign-off's per-instance power table at the workload): 186 BUFx16f
# roots, one under each clock gate's output, 0.40 mW; 84 BUFx12f
# 0.79 mW; 968 leaf buffers, each driving 11 clock pins on average, as
# the tree builder's leaf slew aim bound them.  BUFx8 at each root, no
# BUFx12f, and leaf clusters of up to 32 pins over 30 um took the tree
# to an estimated 2.46 mW at the tree stage (1,092 cells, 917 leaves),
# its latency from 271-296 ps to 290-322 ps at SS.
set CTS_BUFFERS        {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set CTS_ROOT_BUFFER    BUFx8_ASAP7_75t_L
set CTS_SINK_CLUSTER   32
set CTS_SINK_DIAMETER  30

# ------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------

# Release 1.2 repaired setup to a margin of 70 ps and signed off at
# +105.2 ps, where release 1.4 needs +20 ps for a metal fix on the
# spares.  40 ps leaves setup at about +60 ps after the tree and +74 ps
# after global route, with fewer cells sized up.
set SETUP_MARGIN       40

# Hold at FF was repaired to 12 ps in release 1.2 (sign-off +11.4 ps),
# with every endpoint padded well past it.  With the repair kept to the
# endpoints under the margin (flow/r14_steps.tcl), hold after detailed
# routing fell from +10.0 ps at global route to +3.6 ps in a trial of
# these settings, and the ECO stage's repair to 5 ps on extracted wires
# left +4.2 ps after the finish stage, under release 1.1's floor of
# +4.4 ps.  The ECO stage now repairs to 10 ps on the routed layout's
# own extraction, where the wires are known: 42 buffers, +10.1 ps after
# the ECO and +7.7 ps after the finish stage.  A margin of 12 ps there
# took 329 buffers.
set HOLD_MARGIN        10
set ECO_HOLD_MARGIN    10

# ------------------------------------------------------------------
# Cells that repair may not add
# ------------------------------------------------------------------

# Release 1.2's list with two changes:
# - The kit's hold cells HB1xp67 to HB4xp67 are freed from the *xp*
#   pattern, which barred them with the weak gates: one of them holds a
#   path as long as two to four buffers.
# - The scan flip-flops over x1 (SDFHx2, x3 and x4) are barred.  Repair
#   sized 522 flip-flops up in release 1.2; their clock pins toggle at
#   every enabled edge whatever the data does, and cost 0.50 mW against
#   0.22 mW at x1.  Setup repair buffers their outputs instead.
set DONT_USE_CELLS {
    *x1p*_ASAP7*
    A2O1A1Ixp33_ASAP7* A2O1A1O1Ixp25_ASAP7* AOI211xp5_ASAP7* AOI21xp33_ASAP7*
    AOI21xp5_ASAP7* AOI221xp5_ASAP7* AOI222xp33_ASAP7* AOI22xp33_ASAP7*
    AOI22xp5_ASAP7* AOI311xp33_ASAP7* AOI31xp33_ASAP7* AOI31xp67_ASAP7*
    AOI321xp33_ASAP7* AOI322xp5_ASAP7* AOI32xp33_ASAP7* AOI331xp33_ASAP7*
    AOI332xp33_ASAP7* AOI333xp33_ASAP7* AOI33xp33_ASAP7* HAxp5_ASAP7*
    INVxp33_ASAP7* INVxp67_ASAP7* MAJIxp5_ASAP7* NAND2xp33_ASAP7*
    NAND2xp5_ASAP7* NAND2xp67_ASAP7* NAND3xp33_ASAP7* NAND4xp25_ASAP7*
    NAND4xp75_ASAP7* NAND5xp2_ASAP7* NOR2xp33_ASAP7* NOR2xp67_ASAP7*
    NOR3xp33_ASAP7* NOR4xp25_ASAP7* NOR4xp75_ASAP7* NOR5xp2_ASAP7*
    O2A1O1Ixp33_ASAP7* O2A1O1Ixp5_ASAP7* OAI211xp5_ASAP7* OAI21xp33_ASAP7*
    OAI21xp5_ASAP7* OAI221xp5_ASAP7* OAI222xp33_ASAP7* OAI22xp33_ASAP7*
    OAI22xp5_ASAP7* OAI311xp33_ASAP7* OAI31xp33_ASAP7* OAI31xp67_ASAP7*
    OAI321xp33_ASAP7* OAI322xp33_ASAP7* OAI32xp33_ASAP7* OAI331xp33_ASAP7*
    OAI332xp33_ASAP7* OAI333xp33_ASAP7* OAI33xp33_ASAP7* XNOR2xp5_ASAP7*
    XOR2xp5_ASAP7*
    SDFHx2_* SDFHx3_* SDFHx4_*
    DFFHQx4_* ICG* DFFASRHQN* DFFL* SDFL* DHL* DLL*
    *_ASAP7_75t_R
}
