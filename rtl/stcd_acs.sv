// ==========================================================================
// stcd_acs.sv : add-compare-select with per-survivor state, stage A
// ==========================================================================

module stcd_acs
  import stcd_pkg::*;
#(
  parameter int STATES = 16
) (
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               scan_en,

  input  logic                               a_valid,
  input  logic                               a_first,
  input  logic                               b3_first,
  input  gains_t                             seed_gains,
  input  logic        [STATES-1:0][3:0][6:0] branch_metric,
  input  residual_t   [STATES-1:0][3:0]      residual,
  input  gains_t      [STATES-1:0]           update,

  output logic        [STATES-1:0][9:0]      path_metric,
  output gains_t      [STATES-1:0]           gains,
  output residual_t   [STATES-1:0]           stored,
  output logic        [STATES-1:0][1:0]      decision
);

  // ------------------------------------------------------------------
  // Predecessor side
  // ------------------------------------------------------------------

  // A frame starts from zero metrics, the seed gains and no pending
  // update, so its first step ignores the previous frame's state. Each
  // state keeps its own copy of the first-step flag, which keeps the
  // flag's fan-out out of the metric loop. Synthesis must keep these
  // equal registers apart.
  logic   [STATES-1:0][9:0] source_metric;
  gains_t [STATES-1:0]      source_gains;

  // ------------------------------------------------------------------
  // Per-state loop
  // ------------------------------------------------------------------

  for (genvar s = 0; s < STATES; s++) begin : g_state
    logic        first_q;
    logic [9:0]  path_metric_q;
    gains_t      gains_q;
    gains_t      pending_q;
    residual_t   stored_q;
    logic [1:0]  decision_q;
    logic        state_clk;

    logic [9:0]  source [4];
    logic [9:0]  metric [4];
    logic [9:0]  candidate [4];
    gains_t      candidate_gains [4];
    gains_t      candidate_update [4];
    logic        less_10;
    logic        less_20;
    logic        less_30;
    logic        less_21;
    logic        less_31;
    logic        less_32;
    logic [1:0]  winner;

    always_ff @(posedge clk) begin
      first_q <= b3_first;
    end

    assign source_metric[s] = first_q ? 10'd0 : path_metric_q;
    assign source_gains[s]  = a_first ? seed_gains : gains_sum(gains_q, pending_q);

    // add
    for (genvar d = 0; d < 4; d++) begin : g_branch
      localparam int P = pred_state(s, d, STATES);

      assign source[d]           = source_metric[P];
      assign metric[d]           = 10'(branch_metric[s][d]);
      assign candidate[d]        = source[d] + metric[d];
      assign candidate_gains[d]  = source_gains[P];
      assign candidate_update[d] = update[P];
    end

    // compare
    // Each pair is compared as one sum of four terms, not from the
    // candidates, so the compare takes one carry chain and not two.
    assign less_10 = pair_less(source[1], metric[1], source[0], metric[0]);
    assign less_20 = pair_less(source[2], metric[2], source[0], metric[0]);
    assign less_30 = pair_less(source[3], metric[3], source[0], metric[0]);
    assign less_21 = pair_less(source[2], metric[2], source[1], metric[1]);
    assign less_31 = pair_less(source[3], metric[3], source[1], metric[1]);
    assign less_32 = pair_less(source[3], metric[3], source[2], metric[2]);

    // winner, lowest d among the smallest
    assign winner[1] = (less_20 & less_21 & ~less_32) | (less_30 & less_31 & less_32);
    assign winner[0] = (less_10 & ~less_21 & ~less_31) | (less_30 & less_31 & less_32);

    // select
    stcd_clock_gate u_gate (
      .clk       (clk),
      .enable    (a_valid | rst),
      .scan_en   (scan_en),
      .gated_clk (state_clk)
    );

    always_ff @(posedge state_clk) begin
      path_metric_q <= candidate[winner];
      gains_q       <= candidate_gains[winner];
      pending_q     <= candidate_update[winner];
      stored_q      <= residual[s][winner];
      decision_q    <= winner;
    end

    assign path_metric[s] = path_metric_q;
    assign gains[s]       = gains_q;
    assign stored[s]      = stored_q;
    assign decision[s]    = decision_q;
  end

  function automatic logic pair_less(input logic [9:0] source_a, input logic [9:0] metric_a,
                                     input logic [9:0] source_b, input logic [9:0] metric_b);
    logic [9:0] difference;
    difference = source_a + metric_a - source_b - metric_b;
    return difference[9];
  endfunction

  function automatic gains_t gains_sum(input gains_t base, input gains_t step);
    gains_t total;
    total.ga_i = sat10(20'(base.ga_i) + 20'(step.ga_i));
    total.ga_q = sat10(20'(base.ga_q) + 20'(step.ga_q));
    total.gb_i = sat10(20'(base.gb_i) + 20'(step.gb_i));
    total.gb_q = sat10(20'(base.gb_q) + 20'(step.gb_q));
    return total;
  endfunction

endmodule
