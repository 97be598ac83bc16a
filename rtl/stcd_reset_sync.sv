// ==========================================================================
// stcd_reset_sync.sv : reset synchroniser with two retiming flops
// ==========================================================================

module stcd_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_async_q,
  output logic rst
);

  logic [1:0] release_q;
  logic [1:0] reset_q;

  // These two are the only flip-flops with an asynchronous clear. They are
  // left out of the scan chains because no ASAP7 scan flip-flop has one.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in)
      release_q <= 2'b00;
    else
      release_q <= {release_q[0], 1'b1};
  end

  // retime, so the internal reset asserts only just after an edge
  always_ff @(posedge clk) begin
    reset_q <= {reset_q[0], ~release_q[1]};
  end

  assign rst_async_q = ~release_q[1];

  // test mode bypass
  assign rst = reset_q[1] | (scan_mode & ~rst_n_in);

endmodule
