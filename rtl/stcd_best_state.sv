// ==========================================================================
// stcd_best_state.sv : two-stage search for the best path metric
// ==========================================================================

module stcd_best_state
  import stcd_pkg::*;
#(
  parameter int STATES = 16
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  input  logic                          group_valid,
  input  logic                          final_valid,
  input  logic        [STATES-1:0][9:0] path_metric,
  input  gains_t      [STATES-1:0]      gains,
  input  residual_t   [STATES-1:0]      stored,
  input  logic        [STATES-1:0][1:0] decision,

  output logic        [state_width(STATES)-1:0] best_state,
  output gains_t                        best_gains,
  output residual_t                     best_stored,
  output logic        [1:0]             best_decision
);

  localparam int SW     = state_width(STATES);
  localparam int GROUPS = STATES / 4;

  // ------------------------------------------------------------------
  // Stage 1, best of each group of four
  // ------------------------------------------------------------------

  logic        group_clk;
  logic [9:0]  group_metric_q [GROUPS];
  logic [1:0]  group_index_q [GROUPS];
  gains_t      group_gains_q [GROUPS];
  residual_t   group_stored_q [GROUPS];
  logic [1:0]  group_decision_q [GROUPS];

  stcd_clock_gate u_group_gate (
    .clk       (clk),
    .enable    (group_valid | rst),
    .scan_en   (scan_en),
    .gated_clk (group_clk)
  );

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [1:0] index;

    assign index = lowest_of_four(path_metric[4*g], path_metric[4*g+1],
                                  path_metric[4*g+2], path_metric[4*g+3]);

    always_ff @(posedge group_clk) begin
      group_metric_q[g]   <= path_metric[4*g + index];
      group_index_q[g]    <= index;
      group_gains_q[g]    <= gains[4*g + index];
      group_stored_q[g]   <= stored[4*g + index];
      group_decision_q[g] <= decision[4*g + index];
    end
  end

  // ------------------------------------------------------------------
  // Stage 2, best of the groups
  // ------------------------------------------------------------------

  logic                final_clk;
  logic [SW-3:0]       group;

  if (GROUPS == 4) begin : g_four
    assign group = lowest_of_four(group_metric_q[0], group_metric_q[1],
                                  group_metric_q[2], group_metric_q[3]);
  end else begin : g_two
    assign group = metric_less(group_metric_q[1], group_metric_q[0]);
  end

  stcd_clock_gate u_final_gate (
    .clk       (clk),
    .enable    (final_valid | rst),
    .scan_en   (scan_en),
    .gated_clk (final_clk)
  );

  always_ff @(posedge final_clk) begin
    best_state    <= {group, group_index_q[group]};
    best_gains    <= group_gains_q[group];
    best_stored   <= group_stored_q[group];
    best_decision <= group_decision_q[group];
  end

  // Ties go to the lower index, which is always the left operand.
  function automatic logic [1:0] lowest_of_four(input logic [9:0] metric_0,
                                                input logic [9:0] metric_1,
                                                input logic [9:0] metric_2,
                                                input logic [9:0] metric_3);
    logic       right_low;
    logic       right_high;
    logic [9:0] low;
    logic [9:0] high;
    right_low  = metric_less(metric_1, metric_0);
    right_high = metric_less(metric_3, metric_2);
    low        = right_low ? metric_1 : metric_0;
    high       = right_high ? metric_3 : metric_2;
    if (metric_less(high, low))
      return {1'b1, right_high};
    return {1'b0, right_low};
  endfunction

endmodule
