# ------------------------------------------------------------------
# stcd_func.sdc : functional mode constraints
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

set core_period 1176
set ring_period 20000

create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 35 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk ring_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The RAMs have a typical Liberty view only, so their delays carry 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram*]

# ------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------

# scan_en low selects the functional data input of every scan flip-flop.
set_case_analysis 0 [get_ports scan_en]
# scan_mode low puts the reset synchronisers and clock gates back in the path.
set_case_analysis 0 [get_ports scan_mode]

# ------------------------------------------------------------------
# Port drive and load
# ------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ------------------------------------------------------------------
# Sample bus (clk)
# ------------------------------------------------------------------

set core_edge [at_mean_arrival clk]

set sample_inputs [get_ports {smp_valid smp_data[*] smp_frame[*]}]
set_input_delay  {*}$core_edge -max 530 $sample_inputs
set_input_delay  {*}$core_edge -min 0   $sample_inputs
set_output_delay {*}$core_edge -max 470 [get_ports smp_ready]
set_output_delay {*}$core_edge -min 0   [get_ports smp_ready]

# ------------------------------------------------------------------
# Bit bus (clk)
# ------------------------------------------------------------------

set bit_outputs [get_ports {bit_valid bit_data[*] bit_chan[*]}]
set_output_delay {*}$core_edge -max 470 $bit_outputs
set_output_delay {*}$core_edge -min 0   $bit_outputs
set_input_delay  {*}$core_edge -max 530 [get_ports bit_ready]
set_input_delay  {*}$core_edge -min 0   [get_ports bit_ready]

# ------------------------------------------------------------------
# Register ring (ring_clk)
# ------------------------------------------------------------------

set ring_edge [at_mean_arrival ring_clk]

set ring_inputs  [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay  {*}$ring_edge -max 10000 $ring_inputs
set_input_delay  {*}$ring_edge -min 0     $ring_inputs
set_output_delay {*}$ring_edge -max 10000 $ring_outputs
set_output_delay {*}$ring_edge -min 0     $ring_outputs

# ------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------

# The raw resets reach only the reset synchronisers (stcd_reset_sync), which retime
# their release. Core reset assertion is bounded to one core period, like any core path.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# The ring reset is bounded to one ring period, like any ring path. One core period
# would be shorter than the 10 ns output budget of ring_out_valid, which it can reach.
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
# Hold and removal are cut because the resets have no clock relation to either domain.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------

# Core to ring: each bit lands on a two-flop synchroniser or is held by the toggle handshake
# until the acknowledge returns. One core period keeps the bus skew well inside a ring cycle.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Hold between asynchronous clocks has no meaning, because the synchronisers absorb any arrival.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Ring to core: the same handshake in the other direction. One core period keeps the held
# data settled before the synchronised toggle that qualifies it can be seen.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold between asynchronous clocks has no meaning, because the synchronisers absorb any arrival.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# ------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------

# Each scan port is placed on the clock of the flip-flop at its end of the chain so that
# it counts as constrained, and the two false paths below then take it out of this mode.
# Chain 7 ends on the ring flip-flops behind the lockup latch.
set_input_delay  {*}$core_edge 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$ring_edge 0 [get_ports {scan_out[7]}]

# scan_in reaches only flip-flop scan inputs, which scan_en = 0 deselects. Shift mode times it.
set_false_path -from [get_ports {scan_in[*]}]
# scan_out carries the chain ends, which the tester reads only in shift mode.
set_false_path -to [get_ports {scan_out[*]}]
