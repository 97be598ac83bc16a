// ==========================================================================
// gate_check_tb.sv : hold and change counts of the quiet-register gates
// ==========================================================================

`timescale 1ns/1ps

// --------------------------------------------------------------------------
// One gate's counts
// --------------------------------------------------------------------------

// Each falling edge of clk closes the rising edge before it. The group's
// values are sampled half a cycle ahead of that rising edge, when every
// input of the state array is settled, so the counts do not depend on the
// order in which the simulator runs processes of one time step.
module stcd_gate_tally (
  input  logic        clk,
  input  logic        armed,
  input  logic        old_enable,
  input  logic        hold,
  input  logic        gated_clk,
  output int unsigned old_edges,
  output int unsigned hold_edges,
  output int unsigned closed,
  output int unsigned opened,
  output int unsigned dropped
);

  int unsigned rises        = 0;
  int unsigned rises_seen   = 0;
  logic        sampled      = 1'b0;
  logic        sampled_old  = 1'b0;
  logic        sampled_hold = 1'b0;
  logic        fired;

  initial begin
    old_edges  = 0;
    hold_edges = 0;
    closed     = 0;
    opened     = 0;
    dropped    = 0;
  end

  always @(posedge gated_clk)
    rises++;

  always @(negedge clk) begin
    fired      = rises != rises_seen;
    rises_seen = rises;

    if (sampled) begin
      if (fired)
        opened++;
      if (sampled_old) begin
        old_edges++;
        if (sampled_hold) begin
          hold_edges++;
          if (!fired)
            closed++;
        end else if (!fired) begin
          dropped++;
        end
      end
    end

    sampled      = armed;
    sampled_old  = old_enable === 1'b1;
    sampled_hold = hold === 1'b1;
  end

endmodule

// --------------------------------------------------------------------------
// Gates of release 1.5
// --------------------------------------------------------------------------

module stcd_gate_check
  import stcd_pkg::*;
#(
  parameter int STATES      = 16,
  parameter bit ACS_GAINS   = 1'b0,
  parameter bit ACS_FIRST   = 1'b0,
  parameter bit PRED_COPIES = 1'b0,
  parameter bit TAU         = 1'b0
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    step_valid,
  input  logic                    a_valid,
  input  logic                    b3_first,
  input  logic signed [2:0]       b1_tau,
  input  logic signed [2:0]       tau_delay_q [6],
  input  logic        [7:0][5:0]  update_level_q
);

  localparam int ACS_BASE    = 0;
  localparam int FIRST_INDEX = STATES;
  localparam int PRED_BASE   = STATES + 1;
  localparam int TAU_INDEX   = 2 * STATES + 1;
  localparam int GATES       = TAU_INDEX + 1;

  logic        [GATES-1:0] checked;
  logic        [GATES-1:0] old_enable;
  logic        [GATES-1:0] hold;
  logic        [GATES-1:0] gated_clk;
  int unsigned             flops [GATES];
  string                   gate_name [GATES];
  string                   group_name [GATES];

  int unsigned old_edges [GATES];
  int unsigned hold_edges [GATES];
  int unsigned closed [GATES];
  int unsigned opened [GATES];
  int unsigned dropped [GATES];

  assign checked = {TAU, {STATES{PRED_COPIES}}, ACS_FIRST, {STATES{ACS_GAINS}}};

  // Counting starts at the first reset, because the registers are unknown
  // before it in a four-state run.
  logic armed = 1'b0;

  always @(negedge clk)
    if (rst === 1'b1)
      armed = 1'b1;

  // ------------------------------------------------------------------
  // ACS gains of each state
  // ------------------------------------------------------------------

  for (genvar s = 0; s < STATES; s++) begin : g_acs
    if (ACS_GAINS) begin : g_on
      gains_t next;

      assign next = u_acs.g_state[s].candidate_gains[u_acs.g_state[s].winner];

      assign old_enable[ACS_BASE + s] = a_valid | rst;
      assign hold[ACS_BASE + s]       = next === u_acs.g_state[s].gains_q;
      assign gated_clk[ACS_BASE + s]  = u_acs.g_state[s].u_gains_gate.gated_clk;
    end else begin : g_off
      assign {old_enable[ACS_BASE + s], hold[ACS_BASE + s], gated_clk[ACS_BASE + s]} = '0;
    end

    initial begin
      flops[ACS_BASE + s]      = $bits(gains_t);
      gate_name[ACS_BASE + s]  = $sformatf("u_acs.g_state[%0d].u_gains_gate", s);
      group_name[ACS_BASE + s] = "gains_q";
    end
  end

  // ------------------------------------------------------------------
  // First-step flag copies
  // ------------------------------------------------------------------

  if (ACS_FIRST) begin : g_first
    logic [STATES-1:0] same;

    for (genvar s = 0; s < STATES; s++) begin : g_state
      assign same[s] = u_acs.g_state[s].first_q === b3_first;
    end

    assign old_enable[FIRST_INDEX] = 1'b1;
    assign hold[FIRST_INDEX]       = &same;
    assign gated_clk[FIRST_INDEX]  = u_acs.u_first_gate.gated_clk;
  end else begin : g_first_off
    assign {old_enable[FIRST_INDEX], hold[FIRST_INDEX], gated_clk[FIRST_INDEX]} = '0;
  end

  initial begin
    flops[FIRST_INDEX]      = STATES;
    gate_name[FIRST_INDEX]  = "u_acs.u_first_gate";
    group_name[FIRST_INDEX] = "first_q of every state";
  end

  // ------------------------------------------------------------------
  // B1 gain copies and B products of each predecessor
  // ------------------------------------------------------------------

  // The same rule as the branch metrics' own, which leaves out the
  // products whose level is zero at every delay
  function automatic logic level_always_zero(input logic [2:0] bits);
    for (int delay = -4; delay < 4; delay++) begin
      if (b_value(bits, 3'(delay), STATES) != 0)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  for (genvar p = 0; p < STATES; p++) begin : g_pred
    int unsigned products;

    if (PRED_COPIES) begin : g_on
      logic [1:0] product_same;

      for (genvar y = 0; y < 2; y++) begin : g_branch
        localparam logic [2:0] BITS = b_bits_from(p, 1'(y), STATES);

        if (level_always_zero(BITS)) begin : g_zero
          assign product_same[y] = 1'b1;
        end else begin : g_product
          logic signed [9:0] next_i;
          logic signed [9:0] next_q;

          assign next_i = 10'(u_branch_metrics.g_pred[p].g_branch[y].g_product.product_i >>> 6);
          assign next_q = 10'(u_branch_metrics.g_pred[p].g_branch[y].g_product.product_q >>> 6);
          assign product_same[y] = next_i === u_branch_metrics.g_pred[p].g_branch[y].g_product.tb_i_q
                                 && next_q === u_branch_metrics.g_pred[p].g_branch[y].g_product.tb_q_q;
        end
      end

      assign old_enable[PRED_BASE + p] = step_valid | rst;
      assign hold[PRED_BASE + p]       = u_branch_metrics.g_pred[p].gains.ga_i === u_branch_metrics.g_pred[p].ga_i_q
                                       && u_branch_metrics.g_pred[p].gains.ga_q === u_branch_metrics.g_pred[p].ga_q_q
                                       && &product_same;
      assign gated_clk[PRED_BASE + p]  = u_branch_metrics.g_pred[p].u_gate.gated_clk;
    end else begin : g_off
      assign {old_enable[PRED_BASE + p], hold[PRED_BASE + p], gated_clk[PRED_BASE + p]} = '0;
    end

    initial begin
      products = 0;
      for (int y = 0; y < 2; y++)
        if (!level_always_zero(b_bits_from(p, 1'(y), STATES)))
          products++;
      flops[PRED_BASE + p]      = 20 + 20 * products;
      gate_name[PRED_BASE + p]  = $sformatf("u_branch_metrics.g_pred[%0d].u_gate", p);
      group_name[PRED_BASE + p] = products == 0 ? "ga_i_q ga_q_q" : "ga_i_q ga_q_q tb_i_q tb_q_q";
    end
  end

  // ------------------------------------------------------------------
  // Delay pipeline and LMS levels
  // ------------------------------------------------------------------

  if (TAU) begin : g_tau
    logic same;

    always_comb begin
      same = b1_tau === tau_delay_q[0];
      for (int i = 1; i < 6; i++)
        same &= tau_delay_q[i] === tau_delay_q[i-1];
      for (int k = 0; k < 8; k++)
        same &= 6'(lms_level(b_value(3'(k), tau_delay_q[2], STATES))) === update_level_q[k];
    end

    assign old_enable[TAU_INDEX] = 1'b1;
    assign hold[TAU_INDEX]       = same;
    assign gated_clk[TAU_INDEX]  = u_tau_gate.gated_clk;
  end else begin : g_tau_off
    assign {old_enable[TAU_INDEX], hold[TAU_INDEX], gated_clk[TAU_INDEX]} = '0;
  end

  initial begin
    flops[TAU_INDEX]      = 6 * 3 + 8 * 6;
    gate_name[TAU_INDEX]  = "u_tau_gate";
    group_name[TAU_INDEX] = "tau_delay_q update_level_q";
  end

  // ------------------------------------------------------------------
  // Counts
  // ------------------------------------------------------------------

  for (genvar i = 0; i < GATES; i++) begin : g_tally
    stcd_gate_tally u_tally (
      .clk        (clk),
      .armed      (armed),
      .old_enable (old_enable[i]),
      .hold       (hold[i]),
      .gated_clk  (gated_clk[i]),
      .old_edges  (old_edges[i]),
      .hold_edges (hold_edges[i]),
      .closed     (closed[i]),
      .opened     (opened[i]),
      .dropped    (dropped[i])
    );
  end

  // ------------------------------------------------------------------
  // Table and verdict
  // ------------------------------------------------------------------

  function automatic string column(input string text, input int width);
    string padded;
    padded = text;
    while (padded.len() < width)
      padded = {padded, " "};
    return padded;
  endfunction

  final begin
    int failures;
    int unsigned counted;

    failures = 0;
    counted  = 0;
    $display("Gate check: %0d gates at STATES=%0d", $countones(checked), STATES);
    $display("%s %s %6s %10s %9s %9s %9s %7s", column("gate", 40), column("group", 28), "flops",
             "old_enable", "hold", "closed", "opened", "dropped");
    for (int i = 0; i < GATES; i++) begin
      if (checked[i]) begin
        $display("%s %s %6d %10d %9d %9d %9d %7d", column(gate_name[i], 40), column(group_name[i], 28),
                 flops[i], old_edges[i], hold_edges[i], closed[i], opened[i], dropped[i]);
        counted += old_edges[i];
      end
    end

    for (int i = 0; i < GATES; i++) begin
      if (checked[i] && dropped[i] != 0) begin
        $display("Gate check: %s dropped %0d changes", gate_name[i], dropped[i]);
        failures++;
      end
      if (checked[i] && closed[i] == 0) begin
        $display("Gate check: %s never closed on a hold edge", gate_name[i]);
        failures++;
      end
    end

    if (counted == 0) begin
      $display("Gate check: no edge counted");
      failures++;
    end

    if (failures == 0)
      $display("GATE CHECK PASS");
    else
      $display("GATE CHECK FAIL");
  end

endmodule

// --------------------------------------------------------------------------
// Binding
// --------------------------------------------------------------------------

// The groups checked come as macros of value 0 or 1 from the command line,
// so that a run without them does not compile.
bind stcd_state_array stcd_gate_check #(
  .STATES      (STATES),
  .ACS_GAINS   (`GATE_CHECK_ACS_GAINS),
  .ACS_FIRST   (`GATE_CHECK_ACS_FIRST),
  .PRED_COPIES (`GATE_CHECK_PRED_COPIES),
  .TAU         (`GATE_CHECK_TAU)
) u_gate_check (
  .clk            (clk),
  .rst            (rst),
  .step_valid     (step_valid),
  .a_valid        (a_valid),
  .b3_first       (b3_first),
  .b1_tau         (b1_tau),
  .tau_delay_q    (tau_delay_q),
  .update_level_q (update_level_q)
);
