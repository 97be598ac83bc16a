// ==========================================================================
// gate_proof_props.sv : safety of release 1.5's clock gates
// ==========================================================================

module stcd_gate_proof
  import stcd_pkg::*;
#(
  parameter int STATES = 16
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic                          step_valid,
  input  logic                          a_valid,
  input  logic                          a_first,
  input  logic                          b3_first,
  input  logic        [3:0]             count_q,
  input  logic signed [2:0]             b1_tau,
  input  logic signed [2:0]             tau_history_q,
  input  logic signed [2:0]             tau_delay_q [6],
  input  logic        [7:0][5:0]        update_level_q,
  input  gains_t      [STATES-1:0]      state_gains
);

  // ------------------------------------------------------------------
  // Reset history
  // ------------------------------------------------------------------

  logic rst_past    = 1'b0;
  logic rst_past2   = 1'b0;
  logic reset_seen  = 1'b0;
  logic reset_start;

  always_ff @(posedge clk) begin
    rst_past   <= rst;
    rst_past2  <= rst_past;
    reset_seen <= reset_seen | rst;
  end

  assign reset_start = rst_past & ~rst_past2;

  // ------------------------------------------------------------------
  // Assumptions
  // ------------------------------------------------------------------

  // functional mode
  always_comb assume (!scan_en);

  // reset in the first cycles
  always_comb
    if (!reset_seen)
      assume (rst);

  // rst is the second retiming flop of stcd_reset_sync, and its first flop
  // samples the release flops, which take two edges to leave reset. With
  // scan_mode low every reset therefore lasts two edges or more, which
  // scripts/formal/reset_sync.sby proves.
  always_comb
    if (reset_start)
      assume (rst);

  // ------------------------------------------------------------------
  // Stage flags after a reset edge
  // ------------------------------------------------------------------

  always_comb
    if (rst_past)
      flags_reset: assert (!b3_first && !a_first);

  // ------------------------------------------------------------------
  // ACS gains of each state
  // ------------------------------------------------------------------

  for (genvar s = 0; s < STATES; s++) begin : g_acs
    logic   old_enable;
    logic   new_enable;
    gains_t next;

    assign old_enable = a_valid | rst;
    assign new_enable = u_acs.g_state[s].u_gains_gate.enable;
    assign next       = u_acs.g_state[s].candidate_gains[u_acs.g_state[s].winner];

    always_comb begin
      gains_within: assert (!new_enable || old_enable);
      if (old_enable && !new_enable && !scan_en)
        gains_hold: assert (next == u_acs.g_state[s].gains_q);
      gains_closes: cover (old_enable && !new_enable);
    end
  end

  // ------------------------------------------------------------------
  // First-step flag copies
  // ------------------------------------------------------------------

  // Every copy equals a_first, except after the first edge of a reset,
  // when it holds the b3_first of that edge.
  logic              first_enable;
  logic [STATES-1:0] first_copy;

  assign first_enable = u_acs.u_first_gate.enable;

  for (genvar s = 0; s < STATES; s++) begin : g_first
    assign first_copy[s] = u_acs.g_state[s].first_q;
  end

  always_comb begin
    if (reset_seen && !reset_start)
      first_follows: assert (first_copy == {STATES{a_first}});
    if (!first_enable && !scan_en)
      first_hold: assert (first_copy == {STATES{b3_first}});
    first_closes: cover (!first_enable);
  end

  // ------------------------------------------------------------------
  // B1 gain copies and B products of each predecessor
  // ------------------------------------------------------------------

  // The branch metrics' own rule for products whose level is zero at
  // every delay
  function automatic logic level_always_zero(input logic [2:0] bits);
    for (int delay = -4; delay < 4; delay++) begin
      if (b_value(bits, 3'(delay), STATES) != 0)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  for (genvar p = 0; p < STATES; p++) begin : g_pred
    logic              old_enable;
    logic              new_enable;
    logic              settled;
    gains_t            load_gains;
    logic signed [2:0] load_tau;
    logic [1:0]        product_hold;
    logic [1:0]        product_loaded;

    assign old_enable = step_valid | rst;
    assign new_enable = u_branch_metrics.g_pred[p].u_gate.enable;

    // operands of the last load
    always_ff @(posedge clk) begin
      if (new_enable || scan_en) begin
        load_gains <= u_branch_metrics.g_pred[p].gains;
        load_tau   <= u_branch_metrics.tau;
      end
    end

    // Past a frame's first steps, with no reload pending, the copies were
    // loaded from the survivor's gains and the tracker's delay.
    assign settled = reset_seen && !u_branch_metrics.g_pred[p].reload_q && count_q[3];

    for (genvar y = 0; y < 2; y++) begin : g_branch
      localparam logic [2:0] BITS = b_bits_from(p, 1'(y), STATES);

      if (level_always_zero(BITS)) begin : g_zero
        assign product_hold[y]   = 1'b1;
        assign product_loaded[y] = 1'b1;
      end else begin : g_product
        // Each B product is tied by assumption to a table of gain and
        // level. A table has no writes and a free initial value, and the
        // signed products form one such table, so no trace of the design
        // is excluded. A held product is compared with the entry of its
        // last operands, because the solver stalled for tens of minutes
        // when it had to compare two copies of the multiplier. One table a
        // product keeps the index pairs that the solver must compare few.
        logic signed [16:0] product_table_i [1 << 17];
        logic signed [16:0] product_table_q [1 << 17];
        logic signed [6:0]  level;
        logic signed [6:0]  load_level;
        logic signed [16:0] product_i;
        logic signed [16:0] product_q;
        logic signed [16:0] load_product_i;
        logic signed [16:0] load_product_q;
        logic signed [9:0]  tb_i;
        logic signed [9:0]  tb_q;

        assign level      = u_branch_metrics.g_pred[p].g_branch[y].g_product.b_level;
        assign product_i  = u_branch_metrics.g_pred[p].g_branch[y].g_product.product_i;
        assign product_q  = u_branch_metrics.g_pred[p].g_branch[y].g_product.product_q;
        assign tb_i       = u_branch_metrics.g_pred[p].g_branch[y].g_product.tb_i_q;
        assign tb_q       = u_branch_metrics.g_pred[p].g_branch[y].g_product.tb_q_q;
        assign load_level = 7'(b_value(BITS, load_tau, STATES));

        assign load_product_i = product_table_i[{load_gains.gb_i, load_level}];
        assign load_product_q = product_table_q[{load_gains.gb_q, load_level}];

        always_comb begin
          product_i_entry: assume (product_i == product_table_i[{u_branch_metrics.g_pred[p].gains.gb_i, level}]);
          product_q_entry: assume (product_q == product_table_q[{u_branch_metrics.g_pred[p].gains.gb_q, level}]);
        end

        assign product_hold[y]   = 10'(product_i >>> 6) == tb_i && 10'(product_q >>> 6) == tb_q;
        assign product_loaded[y] = 10'(load_product_i >>> 6) == tb_i && 10'(load_product_q >>> 6) == tb_q;
      end
    end

    always_comb begin
      pred_within: assert (!new_enable || old_enable);
      if (reset_seen)
        pred_loaded: assert (load_gains.ga_i == u_branch_metrics.g_pred[p].ga_i_q
                             && load_gains.ga_q == u_branch_metrics.g_pred[p].ga_q_q
                             && &product_loaded);
      if (settled)
        pred_follows: assert (load_gains == state_gains[p] && load_tau == tau_history_q);
      if (old_enable && !new_enable && !scan_en)
        pred_hold: assert (u_branch_metrics.g_pred[p].gains.ga_i == u_branch_metrics.g_pred[p].ga_i_q
                           && u_branch_metrics.g_pred[p].gains.ga_q == u_branch_metrics.g_pred[p].ga_q_q
                           && &product_hold);
      pred_closes: cover (old_enable && !new_enable);
    end
  end

  // ------------------------------------------------------------------
  // Delay pipeline and LMS levels
  // ------------------------------------------------------------------

  logic tau_enable;
  logic tau_same;
  logic levels_follow;

  assign tau_enable = u_tau_gate.enable;

  always_comb begin
    tau_same      = b1_tau == tau_delay_q[0];
    levels_follow = 1'b1;
    for (int i = 1; i < 6; i++)
      tau_same &= tau_delay_q[i] == tau_delay_q[i-1];
    for (int k = 0; k < 8; k++) begin
      tau_same      &= update_level_q[k] == 6'(lms_level(b_value(3'(k), tau_delay_q[2], STATES)));
      levels_follow &= update_level_q[k] == 6'(lms_level(b_value(3'(k), tau_delay_q[3], STATES)));
    end
  end

  always_comb begin
    if (reset_seen)
      levels_follow_delay: assert (levels_follow);
    if (!tau_enable && !scan_en)
      tau_hold: assert (tau_same);
    tau_closes: cover (!tau_enable);
  end

endmodule

bind stcd_state_array stcd_gate_proof #(
  .STATES (STATES)
) u_gate_proof (
  .clk            (clk),
  .rst            (rst),
  .scan_en        (scan_en),
  .step_valid     (step_valid),
  .a_valid        (a_valid),
  .a_first        (a_first),
  .b3_first       (b3_first),
  .count_q        (count_q),
  .b1_tau         (b1_tau),
  .tau_history_q  (tau_history_q),
  .tau_delay_q    (tau_delay_q),
  .update_level_q (update_level_q),
  .state_gains    (state_gains)
);
