# ------------------------------------------------------------------
# stcd_shift.sdc : scan shift mode constraints
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

set shift_period 10000

# The tester drives one clock into both clock ports, so the core and ring
# flip-flops shift as one domain through the lockup latch.
create_clock -name scan_clk -period $shift_period [get_ports {clk ring_clk}]

set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold  8  [get_clocks scan_clk]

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

# scan_en high selects the scan input of every scan flip-flop.
set_case_analysis 1 [get_ports scan_en]
# scan_mode high holds every clock gate open and makes the reset synchronisers transparent.
set_case_analysis 1 [get_ports scan_mode]

# ------------------------------------------------------------------
# Port drive and load
# ------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ------------------------------------------------------------------
# Tester interface (scan_clk)
# ------------------------------------------------------------------

set shift_edge [at_mean_arrival scan_clk]

set tester_inputs [get_ports {smp_valid smp_data[*] smp_frame[*] bit_ready ring_in_valid ring_in_data[*] scan_in[*]}]
set_input_delay  {*}$shift_edge -max 5000 $tester_inputs
set_input_delay  {*}$shift_edge -min 0    $tester_inputs
set_output_delay {*}$shift_edge -max 5000 [all_outputs]
set_output_delay {*}$shift_edge -min 0    [all_outputs]

# ------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------

set reset_inputs [get_ports {rst_n ring_rst_n}]

# With scan_mode high the resets pass the transparent synchronisers and reach the gated
# smp_ready, bit_valid and ring_out_valid through a few gates, so 5 ns at each end would
# leave no time for that path. They stay asynchronous, bounded to one shift period.
set_max_delay $shift_period -ignore_clock_latency -from $reset_inputs
# Hold and removal are cut because reset may change only while the shift clock is stopped.
set_false_path -hold -from $reset_inputs
