// ==========================================================================
// stcd_lms.sv : per-state LMS gain update
// ==========================================================================

module stcd_lms
  import stcd_pkg::*;
#(
  parameter int STATES = 16
) (
  input  logic                          clear,
  input  logic signed [2:0]             tau,
  input  logic        [3:0]             mu,
  input  residual_t   [STATES-1:0]      stored,
  input  logic        [STATES-1:0][1:0] decision,
  output gains_t      [STATES-1:0]      update
);

  localparam int SW = state_width(STATES);

  for (genvar q = 0; q < STATES; q++) begin : g_state
    localparam int A0 = a_value(1'((q >> (SW - 1)) & 1), 1'((q >> (SW - 2)) & 1), 1'b0);
    localparam int A1 = a_value(1'((q >> (SW - 1)) & 1), 1'((q >> (SW - 2)) & 1), 1'b1);

    logic               xi;
    logic               eta;
    logic signed [6:0]  b_level;
    logic signed [14:0] product_ai;
    logic signed [14:0] product_aq;
    logic signed [14:0] product_bi;
    logic signed [14:0] product_bq;
    gains_t             step;

    assign xi  = decision[q][1];
    assign eta = decision[q][0];

    // The A level is 0, 16 or 32 in size, so these products are shifts.
    assign product_ai = xi ? 15'(stored[q].i * A1) : 15'(stored[q].i * A0);
    assign product_aq = xi ? 15'(stored[q].q * A1) : 15'(stored[q].q * A0);

    assign b_level    = 7'(b_value(b_bits_into(q, eta, STATES), tau, STATES));
    assign product_bi = stored[q].i * b_level;
    assign product_bq = stored[q].q * b_level;

    assign step.ga_i = sat10(20'(product_ai >>> mu));
    assign step.ga_q = sat10(20'(product_aq >>> mu));
    assign step.gb_i = sat10(20'(product_bi >>> mu));
    assign step.gb_q = sat10(20'(product_bq >>> mu));

    assign update[q] = clear ? '0 : step;
  end

endmodule
