// ==========================================================================
// stcd_state_array.sv : trellis recursion with per-survivor channel tracking
// ==========================================================================

module stcd_state_array
  import stcd_pkg::*;
#(
  parameter int STATES = 16
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  input  logic                          step_valid,
  input  logic                          step_first,
  input  logic                          step_last,
  input  logic [8:0]                    sample_i,
  input  logic [8:0]                    sample_q,
  input  logic [9:0]                    seed_ga_i,
  input  logic [9:0]                    seed_ga_q,
  input  logic [9:0]                    seed_gb_i,
  input  logic [9:0]                    seed_gb_q,
  input  logic [2:0]                    seed_tau,
  input  logic [14:0]                   frame_info,

  output logic                          dec_valid,
  output logic                          dec_first,
  output logic                          dec_last,
  output logic [2*STATES-1:0]           dec_vector,
  output logic [14:0]                   dec_info,

  output logic                          best_valid,
  output logic                          best_first,
  output logic                          best_last,
  output logic [state_width(STATES)-1:0] best_state,

  output logic                          snap_valid,
  output logic [14:0]                   snap_info,
  output logic [9:0]                    snap_ga_i,
  output logic [9:0]                    snap_ga_q,
  output logic [9:0]                    snap_gb_i,
  output logic [9:0]                    snap_gb_q,
  output logic [2:0]                    snap_tau,
  output logic [2:0]                    snap_tau_seed
);

  // ------------------------------------------------------------------
  // Stage flags
  // ------------------------------------------------------------------

  logic b2_valid;
  logic b2_first;
  logic b2_last;
  logic b3_valid;
  logic b3_first;
  logic b3_last;
  logic a_valid;
  logic a_first;
  logic a_last;
  logic final_valid;
  logic final_first;
  logic final_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      b2_valid    <= 1'b0;
      b2_first    <= 1'b0;
      b2_last     <= 1'b0;
      b3_valid    <= 1'b0;
      b3_first    <= 1'b0;
      b3_last     <= 1'b0;
      a_valid     <= 1'b0;
      a_first     <= 1'b0;
      a_last      <= 1'b0;
      dec_valid   <= 1'b0;
      dec_first   <= 1'b0;
      dec_last    <= 1'b0;
      final_valid <= 1'b0;
      final_first <= 1'b0;
      final_last  <= 1'b0;
      best_valid  <= 1'b0;
      best_first  <= 1'b0;
      best_last   <= 1'b0;
    end else begin
      b2_valid    <= step_valid;
      b2_first    <= step_valid & step_first;
      b2_last     <= step_valid & step_last;
      b3_valid    <= b2_valid;
      b3_first    <= b2_first;
      b3_last     <= b2_last;
      a_valid     <= b3_valid;
      a_first     <= b3_first;
      a_last      <= b3_last;
      dec_valid   <= a_valid;
      dec_first   <= a_first;
      dec_last    <= a_last;
      final_valid <= dec_valid;
      final_first <= dec_first;
      final_last  <= dec_last;
      best_valid  <= final_valid;
      best_first  <= final_first;
      best_last   <= final_last;
    end
  end

  // ------------------------------------------------------------------
  // Frame context for B1
  // ------------------------------------------------------------------

  gains_t             seed_input;
  logic               start_clk;
  gains_t             b_seed_gains_q;
  logic signed [2:0]  b_seed_tau_q;
  frame_info_t        b_info_q;

  assign seed_input = {seed_ga_i, seed_ga_q, seed_gb_i, seed_gb_q};

  stcd_clock_gate u_start_gate (
    .clk       (clk),
    .enable    ((step_valid & step_first) | rst),
    .scan_en   (scan_en),
    .gated_clk (start_clk)
  );

  always_ff @(posedge start_clk) begin
    b_seed_gains_q <= seed_input;
    b_seed_tau_q   <= seed_tau;
    b_info_q       <= frame_info;
  end

  // ------------------------------------------------------------------
  // Seed selection for B1
  // ------------------------------------------------------------------

  logic               count_clk;
  logic [3:0]         count_q;
  gains_t             b1_seed_gains;
  logic               b1_use_seed;
  logic signed [2:0]  b1_tau;
  logic signed [2:0]  tracker_tau;
  logic signed [2:0]  tau_history_q;

  stcd_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (step_valid | rst),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  // steps since the first, held at 8
  always_ff @(posedge count_clk) begin
    if (step_first)
      count_q <= 4'd1;
    else if (!count_q[3])
      count_q <= count_q + 4'd1;
  end

  // The tracker updates six cycles after B1, so one more cycle here gives
  // B1 of step t the delay after the update of step t - 8.
  always_ff @(posedge clk) begin
    tau_history_q <= tracker_tau;
  end

  assign b1_seed_gains = step_first ? seed_input : b_seed_gains_q;
  assign b1_use_seed   = step_first | (count_q < 4'd4);

  always_comb begin
    if (step_first)
      b1_tau = seed_tau;
    else if (!count_q[3])
      b1_tau = b_seed_tau_q;
    else
      b1_tau = tau_history_q;
  end

  // ------------------------------------------------------------------
  // Delay of each step, carried to the LMS update and the tracker
  // ------------------------------------------------------------------

  logic signed [2:0] tau_delay_q [6];

  always_ff @(posedge clk) begin
    tau_delay_q[0] <= b1_tau;
    for (int i = 1; i < 6; i++)
      tau_delay_q[i] <= tau_delay_q[i-1];
  end

  // ------------------------------------------------------------------
  // Frame context for A and after
  // ------------------------------------------------------------------

  logic               context_clk;
  gains_t             a_seed_gains_q;
  logic signed [2:0]  a_seed_tau_q;
  frame_info_t        a_info_q;

  stcd_clock_gate u_context_gate (
    .clk       (clk),
    .enable    ((b3_valid & b3_first) | rst),
    .scan_en   (scan_en),
    .gated_clk (context_clk)
  );

  always_ff @(posedge context_clk) begin
    a_seed_gains_q <= b_seed_gains_q;
    a_seed_tau_q   <= b_seed_tau_q;
    a_info_q       <= b_info_q;
  end

  assign dec_info = a_info_q;

  // ------------------------------------------------------------------
  // Branch metrics, B1 to B3
  // ------------------------------------------------------------------

  logic        [STATES-1:0][3:0][6:0] branch_metric;
  residual_t   [STATES-1:0][3:0]      residual;
  gains_t      [STATES-1:0]           state_gains;

  stcd_branch_metrics #(
    .STATES (STATES)
  ) u_branch_metrics (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .b1_valid      (step_valid),
    .b2_valid      (b2_valid),
    .b3_valid      (b3_valid),
    .sample_i      (sample_i),
    .sample_q      (sample_q),
    .state_gains   (state_gains),
    .seed_gains    (b1_seed_gains),
    .use_seed      (b1_use_seed),
    .tau           (b1_tau),
    .branch_metric (branch_metric),
    .residual      (residual)
  );

  // ------------------------------------------------------------------
  // Add-compare-select and LMS update, A
  // ------------------------------------------------------------------

  gains_t      [STATES-1:0]      update;
  logic        [STATES-1:0][9:0] path_metric;
  residual_t   [STATES-1:0]      stored;
  logic        [STATES-1:0][1:0] decision;

  stcd_lms #(
    .STATES (STATES)
  ) u_lms (
    .clear    (a_first),
    .tau      (tau_delay_q[3]),
    .mu       (a_info_q.mu),
    .stored   (stored),
    .decision (decision),
    .update   (update)
  );

  stcd_acs #(
    .STATES (STATES)
  ) u_acs (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .a_valid       (a_valid),
    .a_first       (a_first),
    .b3_first      (b3_first),
    .seed_gains    (a_seed_gains_q),
    .branch_metric (branch_metric),
    .residual      (residual),
    .update        (update),
    .path_metric   (path_metric),
    .gains         (state_gains),
    .stored        (stored),
    .decision      (decision)
  );

  assign dec_vector = decision;

  // ------------------------------------------------------------------
  // Best state and delay tracker
  // ------------------------------------------------------------------

  gains_t      best_gains;
  residual_t   best_stored;
  logic [1:0]  best_decision;
  gains_t      snap_gains;

  stcd_best_state #(
    .STATES (STATES)
  ) u_best_state (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .group_valid   (dec_valid),
    .final_valid   (final_valid),
    .path_metric   (path_metric),
    .gains         (state_gains),
    .stored        (stored),
    .decision      (decision),
    .best_state    (best_state),
    .best_gains    (best_gains),
    .best_stored   (best_stored),
    .best_decision (best_decision)
  );

  stcd_delay_tracker #(
    .STATES (STATES)
  ) u_delay_tracker (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .context_load     (final_valid & final_first),
    .context_seed_tau (a_seed_tau_q),
    .context_info     (a_info_q),
    .step_valid       (best_valid),
    .step_first       (best_first),
    .step_last        (best_last),
    .step_tau         (tau_delay_q[5]),
    .best_state       (best_state),
    .best_gains       (best_gains),
    .best_stored      (best_stored),
    .best_decision    (best_decision),
    .tau              (tracker_tau),
    .snap_valid       (snap_valid),
    .snap_info        (snap_info),
    .snap_gains       (snap_gains),
    .snap_tau         (snap_tau),
    .snap_tau_seed    (snap_tau_seed)
  );

  assign snap_ga_i = snap_gains.ga_i;
  assign snap_ga_q = snap_gains.ga_q;
  assign snap_gb_i = snap_gains.gb_i;
  assign snap_gb_q = snap_gains.gb_q;

endmodule
