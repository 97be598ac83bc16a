// ==========================================================================
// stcd_branch_metrics.sv : branch metric pipeline, stages B1 to B3
// ==========================================================================

module stcd_branch_metrics
  import stcd_pkg::*;
#(
  parameter int STATES = 16
) (
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            scan_en,

  input  logic                            b1_valid,
  input  logic                            b2_valid,
  input  logic                            b3_valid,

  input  logic signed [8:0]               sample_i,
  input  logic signed [8:0]               sample_q,
  input  gains_t      [STATES-1:0]        state_gains,
  input  gains_t                          seed_gains,
  input  logic                            use_seed,
  input  logic signed [2:0]               tau,

  output logic        [STATES-1:0][3:0][6:0] branch_metric,
  output residual_t   [STATES-1:0][3:0]   residual
);

  localparam int SW = state_width(STATES);

  // ------------------------------------------------------------------
  // Stage B1, products of each predecessor
  // ------------------------------------------------------------------

  logic               b1_enable;
  logic               b1_clk;
  logic signed [8:0]  b2_sample_i;
  logic signed [8:0]  b2_sample_q;

  assign b1_enable = b1_valid | rst;

  stcd_clock_gate u_sample_gate (
    .clk       (clk),
    .enable    (b1_enable),
    .scan_en   (scan_en),
    .gated_clk (b1_clk)
  );

  always_ff @(posedge b1_clk) begin
    b2_sample_i <= sample_i;
    b2_sample_q <= sample_q;
  end

  // gain A of each predecessor and its B products for y = 0 and 1
  logic signed [9:0]  b2_ga_i [STATES];
  logic signed [9:0]  b2_ga_q [STATES];
  logic signed [9:0]  b2_tb_i [STATES][2];
  logic signed [9:0]  b2_tb_q [STATES][2];

  for (genvar p = 0; p < STATES; p++) begin : g_pred
    gains_t             gains;
    logic               pred_clk;
    logic signed [9:0]  ga_i_q;
    logic signed [9:0]  ga_q_q;

    assign gains = use_seed ? seed_gains : state_gains[p];

    stcd_clock_gate u_gate (
      .clk       (clk),
      .enable    (b1_enable),
      .scan_en   (scan_en),
      .gated_clk (pred_clk)
    );

    always_ff @(posedge pred_clk) begin
      ga_i_q <= gains.ga_i;
      ga_q_q <= gains.ga_q;
    end

    assign b2_ga_i[p] = ga_i_q;
    assign b2_ga_q[p] = ga_q_q;

    for (genvar y = 0; y < 2; y++) begin : g_branch
      localparam logic [2:0] BITS = b_bits_from(p, 1'(y), STATES);

      // The taps meet H[k] + H[k+16] = H[k+8] at every delay, so the B level
      // of the patterns 010 and 101 is always zero and needs no register.
      if (b_always_zero(BITS)) begin : g_zero
        assign b2_tb_i[p][y] = '0;
        assign b2_tb_q[p][y] = '0;
      end else begin : g_product
        logic signed [6:0]  b_level;
        logic signed [16:0] product_i;
        logic signed [16:0] product_q;
        logic signed [9:0]  tb_i_q;
        logic signed [9:0]  tb_q_q;

        assign b_level   = 7'(b_value(BITS, tau, STATES));
        assign product_i = gains.gb_i * b_level;
        assign product_q = gains.gb_q * b_level;

        always_ff @(posedge pred_clk) begin
          tb_i_q <= 10'(product_i >>> 6);
          tb_q_q <= 10'(product_q >>> 6);
        end

        assign b2_tb_i[p][y] = tb_i_q;
        assign b2_tb_q[p][y] = tb_q_q;
      end
    end
  end

  // ------------------------------------------------------------------
  // Stages B2 and B3, residual and metric of each branch into s
  // ------------------------------------------------------------------

  for (genvar s = 0; s < STATES; s++) begin : g_state
    localparam int X = (s >> (SW - 1)) & 1;
    localparam int Y = (STATES == 16) ? ((s >> 1) & 1) : (s & 1);

    residual_t   b3_residual [4];
    residual_t   a_residual [4];
    logic [6:0]  a_metric [4];
    logic        b2_clk;
    logic        b3_clk;

    stcd_clock_gate u_b2_gate (
      .clk       (clk),
      .enable    (b2_valid | rst),
      .scan_en   (scan_en),
      .gated_clk (b2_clk)
    );

    stcd_clock_gate u_b3_gate (
      .clk       (clk),
      .enable    (b3_valid | rst),
      .scan_en   (scan_en),
      .gated_clk (b3_clk)
    );

    for (genvar d = 0; d < 4; d++) begin : g_branch
      localparam int P = pred_state(s, d, STATES);
      localparam int A = a_value(1'(X), 1'((P >> (SW - 1)) & 1), 1'((P >> (SW - 2)) & 1));

      logic signed [10:0] ta_i;
      logic signed [10:0] ta_q;
      logic signed [11:0] error_i;
      logic signed [11:0] error_q;

      // B2
      assign ta_i    = 11'((b2_ga_i[P] * A) >>> 6);
      assign ta_q    = 11'((b2_ga_q[P] * A) >>> 6);
      assign error_i = b2_sample_i - ta_i - b2_tb_i[P][Y];
      assign error_q = b2_sample_q - ta_q - b2_tb_q[P][Y];

      always_ff @(posedge b2_clk) begin
        b3_residual[d].i <= sat8(20'(error_i));
        b3_residual[d].q <= sat8(20'(error_q));
      end

      // B3
      always_ff @(posedge b3_clk) begin
        a_residual[d] <= b3_residual[d];
        a_metric[d]   <= metric_of(b3_residual[d]);
      end

      assign branch_metric[s][d] = a_metric[d];
      assign residual[s][d]      = a_residual[d];
    end
  end

  function automatic logic b_always_zero(input logic [2:0] bits);
    for (int delay = -4; delay < 4; delay++) begin
      if (b_value(bits, 3'(delay), STATES) != 0)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // The saturated residual gives the same metric as the exact one, because
  // either saturates the metric once a component reaches 46.
  function automatic logic [6:0] metric_of(input residual_t value);
    logic [7:0]  size_i;
    logic [7:0]  size_q;
    logic [11:0] square_i;
    logic [11:0] square_q;
    logic [12:0] power;
    size_i = value.i[7] ? 8'(-value.i) : 8'(value.i);
    size_q = value.q[7] ? 8'(-value.q) : 8'(value.q);
    if (size_i[7:6] != 2'b00 || size_q[7:6] != 2'b00)
      return 7'd127;
    square_i = size_i[5:0] * size_i[5:0];
    square_q = size_q[5:0] * size_q[5:0];
    power    = square_i + square_q;
    if (power[12:4] > 9'd127)
      return 7'd127;
    return power[10:4];
  endfunction

endmodule
