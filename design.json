{
  "top": "stcd",
  "files": [
    "rtl/stcd_pkg.sv",
    "rtl/stcd.sv",
    "rtl/stcd_acs.sv",
    "rtl/stcd_best_state.sv",
    "rtl/stcd_block_trace.sv",
    "rtl/stcd_branch_metrics.sv",
    "rtl/stcd_clock_gate.sv",
    "rtl/stcd_delay_tracker.sv",
    "rtl/stcd_derotate.sv",
    "rtl/stcd_frame_sequencer.sv",
    "rtl/stcd_lms.sv",
    "rtl/stcd_output_fifo.sv",
    "rtl/stcd_pilot_estimator.sv",
    "rtl/stcd_pointer_exchange.sv",
    "rtl/stcd_pointer_trace.sv",
    "rtl/stcd_register_file.sv",
    "rtl/stcd_reset_sync.sv",
    "rtl/stcd_ring_link.sv",
    "rtl/stcd_ring_station.sv",
    "rtl/stcd_sample_buffer.sv",
    "rtl/stcd_sample_ram.sv",
    "rtl/stcd_state_array.sv",
    "rtl/stcd_survivor_memory.sv",
    "rtl/stcd_survivor_ram.sv",
    "rtl/stcd_sync2.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "stcd_tb",
    "files": [
      "model/stcd_model_pkg.sv",
      "tb/stcd_pins.sv",
      "tb/stcd_tb_pkg.sv",
      "tb/stcd_bench_pkg.sv",
      "tb/stcd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=saturated +n=128",
      "+test=saturated +n=256",
      "+test=paced",
      "+test=snr",
      "+test=config",
      "+test=ring",
      "+test=ring_reset",
      "+test=core_reset",
      "+test=backpressure",
      "+test=pilot",
      "+test=frames"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/stcd_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/stcd_func.sdc",
      "constraints/stcd_shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "E. Boutillon and N. Demassieux, High speed low power architecture for memory management in a Viterbi decoder"
    ]
  }
}