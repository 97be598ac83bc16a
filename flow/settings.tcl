# ==================================================================
# settings.tcl : platform, layers and settings of each stage
# ==================================================================

# ------------------------------------------------------------------
# Platform
# ------------------------------------------------------------------

set PLATFORM_DIR  $::env(FLOW_HOME)/platforms/asap7
set LIB_DIR       $PLATFORM_DIR/lib/NLDM
set TECH_LEF      $PLATFORM_DIR/lef/asap7_tech_1x_201209.lef
set SC_LEFS       [list \
                      $PLATFORM_DIR/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                      $PLATFORM_DIR/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                      $PLATFORM_DIR/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set SET_RC_TCL    $PLATFORM_DIR/setRC.tcl
set MAKE_TRACKS   $PLATFORM_DIR/openRoad/make_tracks.tcl
set PLACE_SITE    asap7sc7p5t

# Sample RAMs and survivor RAMs
set SAMPLE_RAM    fakeram_256x128
set SURVIVOR_RAM  fakeram7_256x32
set MACRO_LEFS    [list $PLATFORM_DIR/lef/$SAMPLE_RAM.lef $PLATFORM_DIR/lef/$SURVIVOR_RAM.lef]
set MACRO_LIBS    [list $LIB_DIR/$SAMPLE_RAM.lib $LIB_DIR/$SURVIVOR_RAM.lib]

# Slow corner: LVT base, SLVT where a path needs it.  The RVT buffers
# are read only for the driving cell that the constraints name.
proc corner_libs {corner} {
    global LIB_DIR
    set libs {}
    foreach vt {LVT SLVT} {
        lappend libs \
            $LIB_DIR/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
            $LIB_DIR/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            $LIB_DIR/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
            $LIB_DIR/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
            $LIB_DIR/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    }
    lappend libs $LIB_DIR/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
    return $libs
}
set SLOW_LIB_FILES [concat [corner_libs SS] $MACRO_LIBS]

# Fast corner, for hold from the clock tree on.  The RAMs have one view,
# which serves both corners under the constraints' derate.
set FAST_LIB_FILES [concat [corner_libs FF] $MACRO_LIBS]

# Cells that layout may not add.  DFFHQx4 has no scan twin, clock gates
# and latches come only from the RTL and the scan scripts, and RVT stands
# in the libraries only as the ports' driver.
set DONT_USE_CELLS {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* ICG* DFFASRHQN* DFFL* SDFL* DHL* DLL*
    *_ASAP7_75t_R
}

# ------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------

set MIN_ROUTING_LAYER      M2
set MAX_ROUTING_LAYER      M7
set MIN_CLK_ROUTING_LAYER  M4
set ROUTING_ADJUSTMENT     0.25

# Pins: south and north edges on M5, west edge on M4
set PIN_LAYER_VERTICAL     M5
set PIN_LAYER_HORIZONTAL   M4

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# Cells and macros over the core at the start, and the die's width over
# its height
set CORE_UTILIZATION  53
set DIE_ASPECT        1.5

# Outline, fixed at RTL freeze.  Synthesis gave 7,974.7 um2 of cells and
# the eight RAMs take 7,022.4 um2, so 53 % needs 28,296 um2 of core.  A
# die 1.5 times as wide as it is high, with the core 2.16 um inside it,
# then has a core of 507 rows (136.890 um) by 3,843 sites (207.522 um),
# or 28,408 um2 at 52.8 %.  2.16 um is the least margin that keeps the
# core's corner on both the 0.27 um rows and the 0.048 um M4 tracks, so
# that the RAMs' pins, flush with the core's edge, lie on tracks.
set DIE_AREA          {0.000 0.000 211.842 141.210}
set CORE_AREA         {2.160 2.160 209.682 139.050}

# Grid of the RAMs' y origins, common to the rows and the M4 tracks
set MACRO_GRID_Y      2.16

# Macro placement: channels between the RAMs of a pair, the gap between
# the survivor pairs, the room left below them for the output FIFO, and
# the rows' keep-out around every RAM
set SAMPLE_CHANNEL        14.0
set SURVIVOR_CHANNEL      14.0
set SURVIVOR_GAP          10.8
set OUTPUT_CORNER_HEIGHT  20.0
set MACRO_HALO             2.0

# Pin pitches in um
set SAMPLE_PIN_PITCH  0.336
set BIT_PIN_PITCH     0.480
set WEST_PIN_PITCH    0.960
set PIN_ORDER_FILE    [file join [file dirname [info script]] pin_order.txt]

# Taps: the kit allows 30 um from a tap along each well
set TAP_CELL          TAPCELL_ASAP7_75t_L
set TAP_DISTANCE      25

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------

set PWR_NET  VDD
set GND_NET  VSS

# Straps: layer, width, spacing, pitch and offset in um.  The top's mesh
# pitch is not fixed yet: 20 um stands for it on M8 and M9.
set PDN_M5   {M5 0.120 0.072  5.400  0.300}
set PDN_M6   {M6 0.288 0.096  5.400  0.513}
set PDN_M7   {M7 0.544 0.256 10.800  2.000}
set PDN_M8   {M8 1.600 2.400 20.000  5.000}
set PDN_M9   {M9 1.600 2.400 20.000  5.000}

# Straps over the RAMs, down to their M4 supply rails
set PDN_MACRO_M5  {M5 0.120 0.072  2.400  0.500}

# Via cut pitches that the kit's spacing rules need on V6 and V8
set PDN_CUT_PITCH_M6_M7  0.078
set PDN_CUT_PITCH_M8_M9  0.114

# The platform gives M8 and M9 no resistance, which stops the drop
# analysis: these are the values of the extraction rules.
set M8_RESISTANCE  8.4e-3
set M9_RESISTANCE  8.9e-3

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

set PLACE_DENSITY      0.62
set SCAN_CHAINS        8
set SCAN_LENGTH_SPREAD 0.10
set SCAN_FLOP_SWAP     {
    DFFHQNx1_ASAP7_75t_L  SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L  SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L  SDFHx3_ASAP7_75t_L
    DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
    DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
    DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}
set LOCKUP_LATCH       DLLx1_ASAP7_75t_L
set SCAN_ENABLE_PORT   scan_en
set SCAN_IN_PORT       scan_in
set SCAN_OUT_PORT      scan_out
set CORE_CLOCK_PORT    clk
set RING_CLOCK_PORT    ring_clk

# The scan_en buffer tree: loads on one net, and its buffer, then the
# buffers at its top from the pin to the groups of its first level
set SCAN_ENABLE_FANOUT      32
set SCAN_ENABLE_BUFFER      BUFx4_ASAP7_75t_L
set SCAN_ENABLE_ROOT_BUFFER BUFx16f_ASAP7_75t_L
set SCAN_ENABLE_ROOT_GROUPS 4

# Port buffers
set PORT_BUFFER        BUFx4_ASAP7_75t_L

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# Clock wires are estimated as M5, on which the tree is routed, and not
# at the platform's blended value, which is nearly three times as
# resistive.  LVT cells only, so that the tree takes nothing from the
# share of SLVT.
set CTS_WIRE_LAYER     M5
set CTS_BUFFERS        {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set CTS_ROOT_BUFFER    BUFx16f_ASAP7_75t_L
set CTS_SINK_CLUSTER   24
set CTS_SINK_DIAMETER  20
set CTS_MAX_SKEW       30
set CTS_MAX_SINK_SLEW  60

# RAM clock pins, taken off the clock before the tree and hung on it
# after, beside the registers that drive the RAM
set RAM_CLOCK_PIN      clk
set RAM_CLOCK_BUFFER   BUFx8_ASAP7_75t_L
set RAM_CLOCK_LEAD     120
set RAM_CLOCK_WINDOW   60

# Module of the state array, whose skew is reported on its own
set STATE_ARRAY        u_state_array

# ------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------

# Margins in ps, for the extraction still to come
set SETUP_MARGIN       10
set HOLD_MARGIN        10
set SLVT_LIMIT_PCT     28

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

set ROUTE_END_ITERATION 64
set EXTRACTION_RULES    $PLATFORM_DIR/rcx_patterns.rules

# ------------------------------------------------------------------
# ECO on the routed layout
# ------------------------------------------------------------------

# Margins in ps on extracted wires, which sign-off extracts again
set ECO_SETUP_MARGIN   5
set ECO_HOLD_MARGIN    5

# Options of the ECO's hold repair that a router's own settings may add
set ECO_HOLD_OPTIONS   {}

# ------------------------------------------------------------------
# Finish
# ------------------------------------------------------------------

# Decap cells first, then fillers for the gaps under their width.  A gap
# beside an SLVT cell takes an SLVT filler, whose implant matches.
set FILL_CELLS {
    DECAPx10_ASAP7_75t_L  DECAPx6_ASAP7_75t_L  DECAPx4_ASAP7_75t_L
    DECAPx2_ASAP7_75t_L   DECAPx1_ASAP7_75t_L
    FILLER_ASAP7_75t_L    FILLERxp5_ASAP7_75t_L
    DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL
    DECAPx2_ASAP7_75t_SL  DECAPx1_ASAP7_75t_SL
    FILLER_ASAP7_75t_SL   FILLERxp5_ASAP7_75t_SL
}

# ------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------

# The platform's KLayout technology holds the LEF/DEF layer map.  The
# RAMs come without a layout and stay empty cells.
set KLAYOUT_TECH  $PLATFORM_DIR/KLayout/asap7.lyt
set CELL_GDS      [list \
                      $PLATFORM_DIR/gds/asap7sc7p5t_28_L_220121a.gds \
                      $PLATFORM_DIR/gds/asap7sc7p5t_28_SL_220121a.gds \
                      $PLATFORM_DIR/gds/asap7sc7p5t_28_R_220121a.gds]
set EMPTY_CELLS   {fakeram.*}
