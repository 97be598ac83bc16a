// ==========================================================================
// scan_flush_tb.sv : shift test of every scan chain on a netlist
// ==========================================================================

`timescale 1ns/1ps

module scan_flush_tb;

  // chain lengths and inversions of the netlist under test
  `include "chains.svh"

  localparam real PERIOD_NS = 10.0;
  localparam int  MARKER_AT = 40;
  localparam int  CYCLES    = LONGEST + 96;

  logic       tester_clk = 1'b0;
  logic [7:0] scan_in    = 8'h00;
  wire  [7:0] scan_out;

  wire        smp_ready;
  wire        bit_valid;
  wire [31:0] bit_data;
  wire [1:0]  bit_chan;
  wire        ring_out_valid;
  wire [7:0]  ring_out_data;

  // Shift mode: one tester clock on both clock ports, resets inactive
  stcd dut (
    .clk            (tester_clk),
    .rst_n          (1'b1),
    .smp_valid      (1'b0),
    .smp_ready      (smp_ready),
    .smp_data       (64'h0),
    .smp_frame      (4'h0),
    .bit_valid      (bit_valid),
    .bit_ready      (1'b0),
    .bit_data       (bit_data),
    .bit_chan       (bit_chan),
    .ring_clk       (tester_clk),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'h00),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ------------------------------------------------------------------------
  // Pattern
  // ------------------------------------------------------------------------

  // 0011 repeated, with a marker byte of 0xA0 plus the chain number.  The
  // marker shows a wrong length, and also two crossed chains of equal
  // length.
  function automatic logic pattern(int chain, int cycle);
    logic [7:0] marker;
    marker = 8'hA0 | 8'(chain);
    if (cycle >= MARKER_AT && cycle < MARKER_AT + 8)
      return marker[cycle - MARKER_AT];
    return cycle[1];
  endfunction

  // ------------------------------------------------------------------------
  // Shift and compare
  // ------------------------------------------------------------------------

  logic observed [CHAINS][CYCLES];
  int   mismatches [CHAINS];
  int   first_known [CHAINS];

  // A chain output is sampled and the next bit driven a quarter period
  // before each rising edge.  The bit driven before edge k leaves the
  // chain before edge k + length, inverted once for each scan flop.
  // Every flop starts unknown, so the output must stay unknown until
  // then, and a known value earlier shows a shorter path.
  initial begin
    logic expected;

    foreach (mismatches[chain]) begin
      mismatches[chain]  = 0;
      first_known[chain] = -1;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #(PERIOD_NS / 4.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain]))
          first_known[chain] = cycle;
        if (cycle >= CHAIN_LENGTH[chain]) begin
          expected = pattern(chain, cycle - CHAIN_LENGTH[chain]) ^ CHAIN_INVERTS[chain];
          if (scan_out[chain] !== expected)
            mismatches[chain]++;
        end
        scan_in[chain] = pattern(chain, cycle);
      end
      #(PERIOD_NS / 4.0);
      tester_clk = 1'b1;
      #(PERIOD_NS / 2.0);
      tester_clk = 1'b0;
    end

    report();
    $finish;
  end

  // ------------------------------------------------------------------------
  // Report
  // ------------------------------------------------------------------------

  // Where the marker came out, in either polarity, tells the length that
  // the netlist really has.
  function automatic string marker_seen(int chain);
    for (int delay = 1; MARKER_AT + delay + 8 <= CYCLES; delay++)
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit found = 1'b1;
        for (int bit_index = 0; bit_index < 8; bit_index++)
          if (observed[chain][MARKER_AT + delay + bit_index]
              !== (pattern(chain, MARKER_AT + bit_index) ^ polarity[0]))
            found = 1'b0;
        if (found)
          return $sformatf("marker after %0d cycles%s", delay,
                           polarity[0] == CHAIN_INVERTS[chain] ? "" : ", wrong polarity");
      end
    return "marker not seen";
  endfunction

  function automatic void report();
    int failed = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && first_known[chain] == CHAIN_LENGTH[chain]) begin
        $display("Scan flush: chain %0d, %0d flops, %s, pass", chain, CHAIN_LENGTH[chain],
                 marker_seen(chain));
      end else begin
        failed++;
        $error("Scan flush: chain %0d, %0d flops, known from cycle %0d, %0d of %0d bits wrong, %s",
               chain, CHAIN_LENGTH[chain], first_known[chain], mismatches[chain],
               CYCLES - CHAIN_LENGTH[chain], marker_seen(chain));
      end
    end

    $display("Scan flush: %0d passed, %0d failed", CHAINS - failed, failed);
    if (failed == 0)
      $display("SCAN FLUSH PASS");
    else
      $display("SCAN FLUSH FAIL");
  endfunction

endmodule
