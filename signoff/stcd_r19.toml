# ------------------------------------------------------------------
# stcd_r19.toml : sign-off configuration of release 1.9
# ------------------------------------------------------------------

# Release 1.7's RTL with the overrun flag kept on a cut read of STATUS,
# in its own source copy (its design description applies release 1.1's
# bench list), its synthesized netlist, and its layout on release 1.2's
# floorplan and spare plan, under release 1.5's limits.

include = "signoff/stcd.limits.toml"
design  = "build/r19/src/design.json"

[files]
synth = "build/r19/synth/stcd.v"
def   = "build/r19/final/stcd.def"
gds   = "build/r19/final/stcd.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/stcd_func.sdc"]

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

# The start is release 1.0's final layout.  Release 1.9 keeps its die
# and core, its pins and their order, so that the integrator's abstract
# stays the same.  Netlist, placement, clock tree and routing are new.
[frozen]
start  = "build/final/stcd.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.9 is a base-layer respin under release 1.0's boundary: netlist, placement, clock tree, repair and routing are new, ports, pin shapes, pin order, die and core stay"

# ------------------------------------------------------------------
# Targets of release 1.9, those of release 1.5
# ------------------------------------------------------------------

# Release 1.4's power goal: at least 10 % lower outside the RAMs than
# release 1.2's (R20: 64.02 mW, 51.37 mW of it in the RAMs, which this
# release leaves as they are).
[[goal]]
figure = "power_mw"
max    = 62.75

# No more cell area than release 1.2's (R20: 9,990.6 um2).
[[goal]]
figure = "cell_area_um2"
max    = 9990.6

# Hold at FF at least release 1.1's floor (R15: +4.4 ps).
[[goal]]
figure = "hold_slack_ns"
min    = 0.0044
