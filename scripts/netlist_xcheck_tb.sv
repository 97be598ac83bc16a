// ==========================================================================
// netlist_xcheck_tb.sv : unknown values at the design's outputs
// ==========================================================================

`timescale 1ns/1ps

module stcd_port_xcheck (
  input logic        clk,
  input logic        rst_n,
  input logic        ring_clk,
  input logic        ring_rst_n,
  input logic        smp_ready,
  input logic        bit_valid,
  input logic [31:0] bit_data,
  input logic [1:0]  bit_chan,
  input logic        ring_out_valid,
  input logic [7:0]  ring_out_data,
  input logic [7:0]  scan_out
);

  typedef enum int {
    SMP_READY,
    BIT_VALID,
    BIT_DATA,
    BIT_CHAN,
    RING_OUT_VALID,
    RING_OUT_DATA,
    SCAN_OUT,
    PORTS
  } port_t;

  string names [PORTS] = '{"smp_ready", "bit_valid", "bit_data", "bit_chan", "ring_out_valid",
                           "ring_out_data", "scan_out"};

  int unsigned samples       [PORTS];
  int unsigned unknown       [PORTS];
  realtime     first_unknown [PORTS];

  initial
    foreach (samples[port]) begin
      samples[port]       = 0;
      unknown[port]       = 0;
      first_unknown[port] = 0.0;
    end

  function automatic void sample(port_t port, bit is_unknown);
    samples[port]++;
    if (is_unknown) begin
      if (unknown[port] == 0)
        first_unknown[port] = $realtime;
      unknown[port]++;
    end
  endfunction

  // ------------------------------------------------------------------------
  // Samples
  // ------------------------------------------------------------------------

  // Each domain is judged from the first time its reset has been asserted
  // and released, and never while it is asserted.  Data ports count only
  // with their valid high.
  bit core_armed = 1'b0;
  bit ring_armed = 1'b0;

  always @(negedge rst_n)
    core_armed = 1'b1;

  always @(negedge ring_rst_n)
    ring_armed = 1'b1;

  always @(posedge clk)
    if (core_armed && rst_n === 1'b1) begin
      sample(SMP_READY, $isunknown(smp_ready));
      sample(BIT_VALID, $isunknown(bit_valid));
      sample(SCAN_OUT, $isunknown(scan_out));
      if (bit_valid === 1'b1) begin
        sample(BIT_DATA, $isunknown(bit_data));
        sample(BIT_CHAN, $isunknown(bit_chan));
      end
    end

  always @(posedge ring_clk)
    if (ring_armed && ring_rst_n === 1'b1) begin
      sample(RING_OUT_VALID, $isunknown(ring_out_valid));
      if (ring_out_valid === 1'b1)
        sample(RING_OUT_DATA, $isunknown(ring_out_data));
    end

  // ------------------------------------------------------------------------
  // Report
  // ------------------------------------------------------------------------

  final begin
    int failed;
    failed = 0;
    foreach (samples[port]) begin
      if (samples[port] == 0) begin
        $display("Netlist X check: %s never sampled", names[port]);
        failed++;
      end else if (unknown[port] != 0) begin
        $display("Netlist X check: %s unknown at %0d of %0d samples, first at %0.3f ns", names[port],
                 unknown[port], samples[port], first_unknown[port]);
        failed++;
      end else begin
        $display("Netlist X check: %s known at all %0d samples", names[port], samples[port]);
      end
    end
    if (failed == 0)
      $display("NETLIST XCHECK PASS");
    else
      $display("NETLIST XCHECK FAIL");
  end

endmodule

bind stcd_tb stcd_port_xcheck port_xcheck (
  .clk            (pins.clk),
  .rst_n          (dut_rst_n),
  .ring_clk       (pins.ring_clk),
  .ring_rst_n     (dut_ring_rst_n),
  .smp_ready      (pins.smp_ready),
  .bit_valid      (pins.bit_valid),
  .bit_data       (pins.bit_data),
  .bit_chan       (pins.bit_chan),
  .ring_out_valid (pins.ring_out_valid),
  .ring_out_data  (pins.ring_out_data),
  .scan_out       (scan_out)
);
