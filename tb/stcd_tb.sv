// ==========================================================================
// stcd_tb.sv : self-checking top-level testbench of the STCD
// ==========================================================================

`timescale 1ns/1ps

module stcd_tb;

  import stcd_bench_pkg::*;

  stcd_pins  pins ();
  stcd_bench bench;

  logic [7:0] scan_out;

  // With scan_mode free the reset pins reach the handshake outputs without a
  // flip-flop, and the simulator re-runs that logic on every write to an
  // interface member, so the time step never settles. The design therefore
  // takes these three pins through copies that change only with the value.
  logic dut_rst_n      = 1'b1;
  logic dut_ring_rst_n = 1'b1;
  logic dut_scan_mode  = 1'b0;

  // The reset copies start high and take the pins' value 0.1 ns later, so
  // that the reset synchronisers see a falling edge at power-up in every
  // simulator, two-state or four-state, whatever the pins held at time 0.
  initial begin
    #0.1;
    dut_rst_n      = pins.rst_n;
    dut_ring_rst_n = pins.ring_rst_n;
  end

  always @(pins.rst_n)
    if (dut_rst_n !== pins.rst_n)
      dut_rst_n = pins.rst_n;

  always @(pins.ring_rst_n)
    if (dut_ring_rst_n !== pins.ring_rst_n)
      dut_ring_rst_n = pins.ring_rst_n;

  always @(pins.scan_mode)
    if (dut_scan_mode !== pins.scan_mode)
      dut_scan_mode = pins.scan_mode;

  stcd dut (
    .clk            (pins.clk),
    .rst_n          (dut_rst_n),
    .smp_valid      (pins.smp_valid),
    .smp_ready      (pins.smp_ready),
    .smp_data       (pins.smp_data),
    .smp_frame      (pins.smp_frame),
    .bit_valid      (pins.bit_valid),
    .bit_ready      (pins.bit_ready),
    .bit_data       (pins.bit_data),
    .bit_chan       (pins.bit_chan),
    .ring_clk       (pins.ring_clk),
    .ring_rst_n     (dut_ring_rst_n),
    .ring_in_valid  (pins.ring_in_valid),
    .ring_in_data   (pins.ring_in_data),
    .ring_out_valid (pins.ring_out_valid),
    .ring_out_data  (pins.ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (dut_scan_mode),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // ------------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------------

  realtime clk_rise_at  = -1.0;
  realtime ring_rise_at = -1.0;

  initial begin
    pins.clk = 1'b0;
    wait (bench != null);
    forever begin
      #(bench.period_ns / 2.0);
      clk_rise_at = $realtime;
      pins.clk    = 1'b1;
      #(bench.period_ns / 2.0);
      pins.clk = 1'b0;
    end
  end

  // The ring clock starts at an odd offset and is asynchronous to clk. A
  // test can lock it to clk for a while, so its low phase is asked of the
  // bench each cycle.
  initial begin
    real low_ns;
    pins.ring_clk = 1'b0;
    #(3.3 + 0.001 * $urandom_range(0, 5000));
    forever begin
      ring_rise_at  = $realtime;
      pins.ring_clk = 1'b1;
      #(bench.ring_period_ns / 2.0);
      pins.ring_clk = 1'b0;
      low_ns = bench.ring_low_ns();
      #(low_ns);
    end
  end

  // ------------------------------------------------------------------------
  // Clock edges
  // ------------------------------------------------------------------------

  always @(posedge pins.clk) begin
    bench.core_edge();
    pins.smp_valid <= bench.next_smp_valid;
    pins.smp_data  <= bench.next_smp_data;
    pins.smp_frame <= bench.next_smp_frame;
    pins.bit_ready <= bench.next_bit_ready;
  end

  always @(posedge pins.ring_clk)
    bench.ring_edge();

  // ------------------------------------------------------------------------
  // Handshake outputs change only at their clock's rising edge
  // ------------------------------------------------------------------------

  // In test mode the resets bypass their synchronisers and reach these at once.
  always @(pins.smp_ready)
    if ($realtime > 0 && $realtime != clk_rise_at && pins.scan_mode !== 1'b1)
      bench.fail($sformatf("smp_ready changed to %b between clk edges", pins.smp_ready));

  always @(pins.bit_valid)
    if ($realtime > 0 && $realtime != clk_rise_at && pins.scan_mode !== 1'b1)
      bench.fail($sformatf("bit_valid changed to %b between clk edges", pins.bit_valid));

  always @(pins.ring_out_valid)
    if ($realtime > 0 && $realtime != ring_rise_at && pins.scan_mode !== 1'b1)
      bench.fail($sformatf("ring_out_valid changed to %b between ring_clk edges", pins.ring_out_valid));

  // ------------------------------------------------------------------------
  // Watchdog
  // ------------------------------------------------------------------------

  initial begin
    wait (bench != null);
    while ($realtime < bench.watchdog_ns)
      #1000;
    bench.fail($sformatf("watchdog: test %s still running after %0.0f ns", bench.test_name, bench.watchdog_ns));
    bench.finish_run();
  end

  // ------------------------------------------------------------------------
  // Main
  // ------------------------------------------------------------------------

  initial begin
    pins.rst_n         = 1'b0;
    pins.ring_rst_n    = 1'b0;
    pins.smp_valid     = 1'b0;
    pins.smp_data      = '0;
    pins.smp_frame     = '0;
    pins.bit_ready     = 1'b0;
    pins.ring_in_valid = 1'b0;
    pins.ring_in_data  = '0;
    pins.scan_mode     = 1'b0;
    bench = new(pins);
    bench.run();
  end

endmodule
