// ==========================================================================
// sim.f : file list of the project simulations
// ==========================================================================

tb/models/fakeram_256x128.v
tb/models/fakeram7_256x32.v
tb/models/icg_model.v
rtl/stcd_pkg.sv
rtl/stcd_acs.sv
rtl/stcd_best_state.sv
rtl/stcd_block_trace.sv
rtl/stcd_branch_metrics.sv
rtl/stcd_clock_gate.sv
rtl/stcd_delay_tracker.sv
rtl/stcd_derotate.sv
rtl/stcd_frame_sequencer.sv
rtl/stcd_lms.sv
rtl/stcd_output_fifo.sv
rtl/stcd_pilot_estimator.sv
rtl/stcd_pointer_exchange.sv
rtl/stcd_pointer_trace.sv
rtl/stcd_register_file.sv
rtl/stcd_reset_sync.sv
rtl/stcd_ring_link.sv
rtl/stcd_ring_station.sv
rtl/stcd_sample_buffer.sv
rtl/stcd_sample_ram.sv
rtl/stcd_state_array.sv
rtl/stcd_survivor_memory.sv
rtl/stcd_survivor_ram.sv
rtl/stcd_sync2.sv
rtl/stcd.sv
model/stcd_model_pkg.sv
tb/stcd_pins.sv
tb/stcd_tb_pkg.sv
tb/stcd_bench_pkg.sv
tb/stcd_tb.sv
