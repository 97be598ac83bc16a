# ==================================================================
# netlist_bench.sed : testbench edge checks for netlist runs
# ==================================================================

# Applied to a copy of tb/stcd_tb.sv.  The cell wrappers delay every
# flop output by 10 ps, so smp_ready, bit_valid and ring_out_valid
# change 10 ps after their clock edge.  A change up to 10.5 ps after the
# edge is taken as the edge's own, and any later one still fails.

s/\$realtime != \(clk_rise_at\|ring_rise_at\)/$realtime - \1 > 0.0105/
