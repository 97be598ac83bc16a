// ==========================================================================
// reset_xcheck_tb.sv : no unknown control output after reset
// ==========================================================================

`timescale 1ns/1ps

module reset_xcheck_tb #(
  parameter int STATES = 16
);

  localparam real CORE_NS           = 1.176;
  localparam real RING_NS           = 20.0;
  localparam int  RESET_RING_CYCLES = 8;
  localparam int  IDLE_RING_CYCLES  = 300;
  localparam int  CHECKED_EDGE      = 3;

  logic        clk        = 1'b0;
  logic        ring_clk   = 1'b0;
  logic        rst_n      = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        bit_ready  = 1'b0;

  wire         smp_ready;
  wire         bit_valid;
  wire  [31:0] bit_data;
  wire  [1:0]  bit_chan;
  wire         ring_out_valid;
  wire  [7:0]  ring_out_data;
  wire  [7:0]  scan_out;

  // Idle buses: every valid low, the data they qualify unknown.  A
  // netlist has no parameters.
  stcd
`ifndef GATE_NETLIST
    #(.STATES(STATES))
`endif
    dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .smp_valid      (1'b0),
    .smp_ready      (smp_ready),
    .smp_data       ({64{1'bx}}),
    .smp_frame      (4'bxxxx),
    .bit_valid      (bit_valid),
    .bit_ready      (bit_ready),
    .bit_data       (bit_data),
    .bit_chan       (bit_chan),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'bxxxx_xxxx),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // ------------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------------

  always #(CORE_NS / 2.0) clk = ~clk;

  initial begin
    #3.3;
    forever #(RING_NS / 2.0) ring_clk = ~ring_clk;
  end

  // ------------------------------------------------------------------------
  // Edges since each reset pin fell
  // ------------------------------------------------------------------------

  int core_edges = -1;
  int ring_edges = -1;

  always @(negedge rst_n)      core_edges = 0;
  always @(negedge ring_rst_n) ring_edges = 0;

  always @(posedge clk)      if (core_edges >= 0) core_edges++;
  always @(posedge ring_clk) if (ring_edges >= 0) ring_edges++;

  // ------------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------------

  // Each output is sampled at the falling edges of its clock, from the
  // one after the second rising edge since its reset pin fell, which is
  // the value that the third rising edge sees.  Unknown is required
  // before the resets, or the run did not start in four states and
  // proves nothing.
  localparam int OUTPUTS = 3;
  localparam string NAMES [OUTPUTS] = '{"smp_ready", "bit_valid", "ring_out_valid"};

  int unknown_count    [OUTPUTS] = '{default: 0};
  int checked_count    [OUTPUTS] = '{default: 0};
  bit unknown_at_start [OUTPUTS] = '{default: 1'b0};

  function automatic void sample(int index, logic value, int edges);
    if (edges < 0) begin
      if ($isunknown(value))
        unknown_at_start[index] = 1'b1;
    end else if (edges >= CHECKED_EDGE - 1) begin
      checked_count[index]++;
      if ($isunknown(value)) begin
        if (unknown_count[index] < 5)
          $error("Reset X check: %s is %b at %0.3f ns, %0d edges after its reset pin fell",
                 NAMES[index], value, $realtime, edges);
        unknown_count[index]++;
      end
    end
  endfunction

  always @(negedge clk) begin
    sample(0, smp_ready, core_edges);
    sample(1, bit_valid, core_edges);
  end

  always @(negedge ring_clk)
    sample(2, ring_out_valid, ring_edges);

  // ------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------

  // Both pins fall and rise away from either clock edge.  The bit port
  // is stalled for the first half of the idle time, so that an unknown
  // bit_valid is held rather than cleared by a pop.
  initial begin
    repeat (3) @(posedge ring_clk);
    #0.37;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;

    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    #5.21;
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;

    repeat (IDLE_RING_CYCLES / 2) @(posedge ring_clk);
    bit_ready = 1'b1;
    repeat (IDLE_RING_CYCLES / 2) @(posedge ring_clk);

    report();
    $finish;
  end

  // ------------------------------------------------------------------------
  // Report
  // ------------------------------------------------------------------------

  function automatic void report();
    int failed = 0;

    for (int index = 0; index < OUTPUTS; index++) begin
      if (!unknown_at_start[index]) begin
        $error("Reset X check: %s was known before the reset, so the run did not start unknown",
               NAMES[index]);
        failed++;
      end else if (checked_count[index] == 0) begin
        $error("Reset X check: %s was never sampled after the reset", NAMES[index]);
        failed++;
      end else if (unknown_count[index] != 0) begin
        $display("Reset X check: %s unknown in %0d of %0d samples, fail", NAMES[index],
                 unknown_count[index], checked_count[index]);
        failed++;
      end else begin
        $display("Reset X check: %s known in all %0d samples, pass", NAMES[index],
                 checked_count[index]);
      end
    end

    // Data outputs are qualified by their valid and are only reported.
    $display("Reset X check: at the end bit_data %s, bit_chan %s, ring_out_data %s",
             $isunknown(bit_data) ? "unknown" : "known", $isunknown(bit_chan) ? "unknown" : "known",
             $isunknown(ring_out_data) ? "unknown" : "known");

    $display("Reset X check: %0d passed, %0d failed", OUTPUTS - failed, failed);
    if (failed == 0)
      $display("RESET XCHECK PASS");
    else
      $display("RESET XCHECK FAIL");
  endfunction

endmodule
