# ==================================================================
# eco1_settings.tcl : settings of functional ECO 1
# ==================================================================

# Read after flow/settings.tcl, whose ECO margins and hold options the
# repair takes over.

# ------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------

# Names of new cells and nets begin with this, so that the picture and
# the sign-off exceptions can find them.
set ECO1_PREFIX        eco1

set ECO1_TIE_HIGH      TIEHIx1_ASAP7_75t_L
set ECO1_TIE_LOW       TIELOx1_ASAP7_75t_L

# ------------------------------------------------------------------
# Placement of new cells
# ------------------------------------------------------------------

# Each new cell starts at the mean of its connections, found over this
# many rounds.  Nets with more pins than ECO1_PULL_FANOUT (scan enable,
# resets) do not pull.
set ECO1_PLACE_ROUNDS  30
set ECO1_PULL_FANOUT   40

# The placer then spreads the new cells to this density around the
# locked start cells, the release's own target.
set ECO1_SPREAD        1
set ECO1_DENSITY       $PLACE_DENSITY

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

# Rounds of detailed routing after DRT-1231 (a pin without an access
# point), each with the wires of the named nets destroyed as well
set ECO1_ROUTE_RETRIES 2

# ECO 1 adds about 9,700 cells among the routed wires of the state
# array, which leave many of their pins no access: routing the changed
# nets alone left 164,348 violations.  Every wire of the signal and
# clock nets is destroyed and routed again.
set ECO1_REROUTE_ALL   1

# ------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------

# Rounds of repair and routing, the later ones on extracted wires and
# only while ECO_SETUP_MARGIN or ECO_HOLD_MARGIN is missed
set ECO1_REPAIR_ROUNDS 5
