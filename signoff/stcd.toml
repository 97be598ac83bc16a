# ------------------------------------------------------------------
# stcd.toml : STCD sign-off configuration
# ------------------------------------------------------------------

include = "signoff/stcd.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/stcd.v"
def   = "build/final/stcd.def"
gds   = "build/final/stcd.gds"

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
