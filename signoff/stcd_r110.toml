# ------------------------------------------------------------------
# stcd_r110.toml : sign-off configuration of release 1.10
# ------------------------------------------------------------------

# Release 1.9's RTL in its own source copy, with the grade's period and
# functional constraints in its design description, its netlist
# synthesized at the grade's constraints, and its layout on release
# 1.2's floorplan and spare plan, under the grade's limits and release
# 1.6's targets.

include = "signoff/stcd_g950.limits.toml"
design  = "build/r110/src/design.json"

[files]
synth = "build/r110/synth/stcd.v"
def   = "build/r110/final/stcd.def"
gds   = "build/r110/final/stcd.gds"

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

# The start is release 1.0's final layout.  Release 1.10 keeps its die
# and core, its pins and their order, so that the integrator's abstract
# stays the same.  Netlist, placement, clock tree and routing are new.
[frozen]
start  = "build/final/stcd.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.10 is a base-layer respin under release 1.0's boundary: netlist, placement, clock tree, repair and routing are new, ports, pin shapes, pin order, die and core stay"

# ------------------------------------------------------------------
# Targets of release 1.10, those of release 1.6
# ------------------------------------------------------------------

# 10 % less power outside the RAMs than the grade's release 1.3 (R23:
# 70.94 mW, 57.32 mW of it in the RAMs, which this release leaves as
# they are), as release 1.5 is under release 1.2: 57.32 + 0.9 x 13.62.
[[goal]]
figure = "power_mw"
max    = 69.57

# No more cell area than release 1.3's (R23: 10,131.7 um2).
[[goal]]
figure = "cell_area_um2"
max    = 10131.7

# Hold at FF at least release 1.1's floor (R15: +4.4 ps).
[[goal]]
figure = "hold_slack_ns"
min    = 0.0044
