// ==========================================================================
// stcd_delay_tracker.sv : differential delay tracker and frame-end snapshot
// ==========================================================================

module stcd_delay_tracker
  import stcd_pkg::*;
#(
  parameter int STATES = 16
) (
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            scan_en,

  input  logic                            context_load,
  input  logic signed [2:0]               context_seed_tau,
  input  frame_info_t                     context_info,

  input  logic                            step_valid,
  input  logic                            step_first,
  input  logic                            step_last,
  input  logic signed [2:0]               step_tau,
  input  logic        [state_width(STATES)-1:0] best_state,
  input  gains_t                          best_gains,
  input  residual_t                       best_stored,
  input  logic        [1:0]               best_decision,

  output logic signed [2:0]               tau,

  output logic                            snap_valid,
  output frame_info_t                     snap_info,
  output gains_t                          snap_gains,
  output logic signed [2:0]               snap_tau,
  output logic signed [2:0]               snap_tau_seed
);

  // ------------------------------------------------------------------
  // Frame context
  // ------------------------------------------------------------------

  logic               context_clk;
  logic signed [2:0]  seed_tau_q;
  frame_info_t        info_q;

  stcd_clock_gate u_context_gate (
    .clk       (clk),
    .enable    (context_load | rst),
    .scan_en   (scan_en),
    .gated_clk (context_clk)
  );

  always_ff @(posedge context_clk) begin
    seed_tau_q <= context_seed_tau;
    info_q     <= context_info;
  end

  // ------------------------------------------------------------------
  // Timing error sign
  // ------------------------------------------------------------------

  logic signed [17:0] correlation_i;
  logic signed [17:0] correlation_q;
  logic signed [18:0] correlation;
  logic signed [5:0]  slope;
  logic signed [1:0]  vote;

  assign correlation_i = best_stored.i * best_gains.gb_i;
  assign correlation_q = best_stored.q * best_gains.gb_q;
  assign correlation   = correlation_i + correlation_q;
  assign slope         = 6'(b_slope(b_bits_into(best_state, best_decision[0], STATES),
                                    step_tau, STATES));

  always_comb begin
    if (correlation == 19'sd0 || slope == 6'sd0)
      vote = 2'sd0;
    else if (correlation[18] == slope[5])
      vote = 2'sd1;
    else
      vote = -2'sd1;
  end

  // ------------------------------------------------------------------
  // Accumulator and delay
  // ------------------------------------------------------------------

  logic               tracker_clk;
  logic signed [4:0]  accumulator_q;
  logic signed [2:0]  tau_q;
  logic signed [4:0]  accumulator_start;
  logic signed [2:0]  tau_start;
  logic signed [5:0]  accumulator_sum;
  logic signed [4:0]  accumulator_next;
  logic signed [2:0]  tau_next;

  assign accumulator_start = step_first ? 5'sd0 : accumulator_q;
  assign tau_start         = step_first ? seed_tau_q : tau_q;
  assign accumulator_sum   = 6'(accumulator_start) + 6'(vote);

  always_comb begin
    accumulator_next = accumulator_sum[4:0];
    tau_next         = tau_start;
    if (accumulator_sum == 6'sd16) begin
      accumulator_next = 5'sd0;
      if (tau_start != 3'sd3)
        tau_next = tau_start + 3'sd1;
    end else if (accumulator_sum == -6'sd16) begin
      accumulator_next = 5'sd0;
      if (tau_start != 3'sb100)
        tau_next = tau_start - 3'sd1;
    end
  end

  stcd_clock_gate u_tracker_gate (
    .clk       (clk),
    .enable    (step_valid | rst),
    .scan_en   (scan_en),
    .gated_clk (tracker_clk)
  );

  always_ff @(posedge tracker_clk) begin
    accumulator_q <= accumulator_next;
    tau_q         <= tau_next;
  end

  assign tau = tau_q;

  // ------------------------------------------------------------------
  // Snapshot at frame end
  // ------------------------------------------------------------------

  logic snap_clk;

  stcd_clock_gate u_snap_gate (
    .clk       (clk),
    .enable    ((step_valid & step_last) | rst),
    .scan_en   (scan_en),
    .gated_clk (snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    snap_info     <= info_q;
    snap_gains    <= best_gains;
    snap_tau      <= tau_next;
    snap_tau_seed <= seed_tau_q;
  end

  always_ff @(posedge clk) begin
    if (rst)
      snap_valid <= 1'b0;
    else
      snap_valid <= step_valid & step_last;
  end

endmodule
