# ------------------------------------------------------------------
# stcd_g950.limits.toml : STCD 950 MHz grade, specification limits
# ------------------------------------------------------------------

# The 850 MHz limits with the core clock at 950 MHz.  The sample and bit
# buses keep their absolute budgets, since the abutting neighbours'
# delays do not shrink with the period, and the RAM power assumed per
# macro grows with the clock (x 950 / 850).

kind  = "block"
kit   = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power.macro_mw]
fakeram_256x128 = 6.71
fakeram7_256x32 = 2.24

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.052
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = ["clk", "ring_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# ------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = ["smp_*", "bit_*"]
modes     = ["func"]
input_ns  = [0.0, 0.530]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = "ring_*"
modes     = ["func"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# ------------------------------------------------------------------
# Throughput: one trellis step per cycle, two steps per bit
# ------------------------------------------------------------------

[[goal]]
figure = "bench_steps_per_cycle"
min    = 1.0

# Measured by the bench at the core clock's period: 950 MHz / 2
[[goal]]
figure = "bench_capacity_mbps"
min    = 475

# ------------------------------------------------------------------
# Outline, the same as the 850 MHz releases
# ------------------------------------------------------------------

# 3:2 die with the long side south: 211.842 x 141.210 um
[[goal]]
figure = "die_area_um2"
max    = 29915
