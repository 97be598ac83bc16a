// ==========================================================================
// stcd_ring_link.sv : core side of the ring request handshake
// ==========================================================================

module stcd_ring_link (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,

  input  logic       request_toggle,
  input  logic       request_write,
  input  logic [7:0] request_address,
  input  logic [7:0] request_data,
  input  logic       request_overrun,

  output logic       acknowledge_toggle,
  output logic [7:0] response_data,
  output logic [1:0] response_status,

  input  logic       ring_clearing,
  input  logic       ring_cleared,
  output logic       core_clearing,
  output logic       core_cleared,

  output logic       acc_valid,
  output logic       acc_write,
  output logic [7:0] acc_addr,
  output logic [7:0] acc_wdata,
  output logic       acc_overrun,
  input  logic       acc_done,
  input  logic [7:0] acc_rdata,
  input  logic [1:0] acc_status
);

  // ------------------------------------------------------------------
  // Synchronisers
  // ------------------------------------------------------------------

  logic request_sync;
  logic ring_clearing_sync;
  logic ring_cleared_sync;

  stcd_sync2 u_request_sync (
    .clk (clk),
    .d   (request_toggle),
    .q   (request_sync)
  );

  stcd_sync2 u_ring_clearing_sync (
    .clk (clk),
    .d   (ring_clearing),
    .q   (ring_clearing_sync)
  );

  stcd_sync2 u_ring_cleared_sync (
    .clk (clk),
    .d   (ring_cleared),
    .q   (ring_cleared_sync)
  );

  // ------------------------------------------------------------------
  // Reset handshake
  // ------------------------------------------------------------------

  logic clearing_q;
  logic waiting_q;
  logic cleared_q;

  // A reset that comes while the ring still echoes the previous flag is
  // remembered in waiting_q and raises the flag once the echo has gone.
  always_ff @(posedge clk) begin
    if (ring_cleared_sync)
      clearing_q <= clearing_q & rst;
    else
      clearing_q <= clearing_q | rst | waiting_q;
  end

  always_ff @(posedge clk) begin
    waiting_q <= rst | (waiting_q & ~(clearing_q & ring_cleared_sync));
  end

  // echo of the ring flag, sent after the acknowledge toggle has cleared
  always_ff @(posedge clk) begin
    if (rst)
      cleared_q <= 1'b0;
    else
      cleared_q <= ring_clearing_sync;
  end

  assign core_clearing = clearing_q;
  assign core_cleared  = cleared_q;

  // ------------------------------------------------------------------
  // Request detector
  // ------------------------------------------------------------------

  logic hold;
  logic hold_q;
  logic armed_q;
  logic request_seen_q;
  logic request_event;
  logic busy_q;

  assign hold = rst | waiting_q | ring_clearing_sync;

  // disarmed for two cycles after a hold, as on the ring side
  always_ff @(posedge clk) begin
    hold_q         <= hold;
    armed_q        <= ~hold & ~hold_q;
    request_seen_q <= request_sync;
  end

  assign request_event = armed_q & ~hold & ~busy_q & (request_sync ^ request_seen_q);

  // ------------------------------------------------------------------
  // Access
  // ------------------------------------------------------------------

  logic capture_clk;
  logic valid_q;

  // the ring station holds these from its toggle until the acknowledge
  stcd_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (request_event),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    acc_write   <= request_write;
    acc_addr    <= request_address;
    acc_wdata   <= request_data;
    acc_overrun <= request_overrun;
  end

  always_ff @(posedge clk) begin
    valid_q <= request_event;
  end

  always_ff @(posedge clk) begin
    if (hold)
      busy_q <= 1'b0;
    else
      busy_q <= request_event | (busy_q & ~acc_done);
  end

  // a request taken just before a reset is dropped
  assign acc_valid = valid_q & ~hold;

  // ------------------------------------------------------------------
  // Answer
  // ------------------------------------------------------------------

  logic answer_load;
  logic answer_clk;
  logic toggle_q;

  assign answer_load = busy_q & acc_done & ~hold;

  // No reset here. The ring may be sampling these when a core reset
  // arrives, so they change only with a new answer.
  stcd_clock_gate u_answer_gate (
    .clk       (clk),
    .enable    (answer_load),
    .scan_en   (scan_en),
    .gated_clk (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    response_data   <= acc_rdata;
    response_status <= acc_status;
  end

  // cleared only while the ring side ignores it
  always_ff @(posedge clk) begin
    if (ring_clearing_sync | ring_cleared_sync)
      toggle_q <= 1'b0;
    else
      toggle_q <= toggle_q ^ answer_load;
  end

  assign acknowledge_toggle = toggle_q;

endmodule
