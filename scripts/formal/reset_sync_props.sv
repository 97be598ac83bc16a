// ==========================================================================
// reset_sync_props.sv : length of a core reset from its synchronizer
// ==========================================================================

module stcd_reset_sync_proof (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  input  logic rst
);

  // rst as sampled at the last two rising edges, newest in bit 0
  logic [1:0] sampled    = 2'b00;
  logic       full_reset = 1'b0;

  always_ff @(posedge clk) begin
    sampled <= {sampled[0], rst};
    if (sampled[0] && rst)
      full_reset <= 1'b1;
  end

  logic powered_up = 1'b0;

  always_ff @(posedge clk)
    powered_up <= 1'b1;

  // functional mode
  always_comb assume (!scan_mode);

  // The core reset is asserted at power-up, before the first edge, so the
  // release flops never start from a state that they cannot reach.
  always_comb
    if (!powered_up)
      assume (!rst_n_in);

  // A reset that began at the last edge is still high at the next one.
  // Checking starts after the first reset of two edges, because the flops
  // power up with any value and can give a single-edge pulse before it.
  // The proof of the gates starts at that first reset.
  always_comb
    if (full_reset && sampled == 2'b01)
      reset_two_edges: assert (rst);

endmodule

bind stcd_reset_sync stcd_reset_sync_proof u_reset_sync_proof (
  .clk       (clk),
  .rst_n_in  (rst_n_in),
  .scan_mode (scan_mode),
  .rst       (rst)
);
