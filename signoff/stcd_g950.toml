# ------------------------------------------------------------------
# stcd_g950.toml : sign-off configuration of the 950 MHz grade
#                  (release 1.3)
# ------------------------------------------------------------------

# The grade's source copy (release 1.1's patched RTL, with the grade's
# own patch where one stands) and design description, its netlist
# synthesized at the grade's constraints and its layout with release
# 1.2's spare stage, under the grade's limits.

include = "signoff/stcd_g950.limits.toml"
design  = "build/g950/src/design.json"

[files]
synth = "build/g950/synth/stcd.v"
def   = "build/g950/final/stcd.def"
gds   = "build/g950/final/stcd.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/stcd_g950_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/stcd_shift.sdc"]

# ------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

# ------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "each raw reset is captured by its domain's reset synchroniser (stcd_reset_sync), asserted asynchronously and released synchronously"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "scan_mode makes the reset synchronisers transparent, so the tester drives every domain reset directly"

[[crossing]]
scheme = "synchroniser"
from   = ["*"]
to     = ["*.stage1_q*"]
reason = "request and acknowledge toggles and the clearing flags of the reset handshake, each into the first stage of a two-flop synchroniser (stcd_sync2)"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_station.*"]
to     = ["u_ring_link.*"]
reason = "request write flag, address and data, held by the ring station from its request toggle until the acknowledge returns, and captured under the synchronised toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_link.*"]
to     = ["u_ring_station.*"]
reason = "response data and status, held by the ring link from its acknowledge toggle until the next answer, and captured under the synchronised toggle"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and the eight chains are stitched in the layout"

[[allow]]
what   = "latch"
names  = ["scan_lockup_latch"]
reason = "the lockup latch ahead of the ring flip-flops at the tail of the last chain"

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

[power]
workload = "test=workload"

# ------------------------------------------------------------------
# Frozen boundary of release 1.0
# ------------------------------------------------------------------

# The start is release 1.0's final layout.  The grade keeps its die and
# core, its pins and their order, so that the integrator's abstract
# stays the same.  Placement and clock tree are new: the grade lays out
# its own netlist afresh, with release 1.2's spare stage.
[frozen]
start  = "build/final/stcd.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the 950 MHz grade is a new layout under release 1.0's boundary: placement, clock tree and routing are new, ports, pin shapes, pin order, die and core stay"

# ------------------------------------------------------------------
# Targets of the grade
# ------------------------------------------------------------------

# Hold at FF at least release 1.1's (R15: +4.4 ps); the layout aims at
# release 1.2's +11.4 ps (R20).  Setup at SS is held to zero by the
# grade's limits at 1.052 ns.
[[goal]]
figure = "hold_slack_ns"
min    = 0.0044
