// ==========================================================================
// stcd_lms_check_tb.sv : LMS update against the model, all inputs
// ==========================================================================

// Every stored residual, decision, delay and step size of each state,
// with the clear off and on, in one run of a few seconds. The B levels
// are those that the state array registers for the delay.
module stcd_lms_check_tb;

  import stcd_pkg::*;
  import stcd_model_pkg::*;

  parameter int STATES = 16;

  logic                       clear;
  logic        [7:0][5:0]     b_levels;
  logic        [3:0]          mu;
  residual_t   [STATES-1:0]   stored;
  logic        [STATES-1:0][1:0] decision;
  gains_t      [STATES-1:0]   update;

  stcd_lms #(
    .STATES (STATES)
  ) dut (
    .clear    (clear),
    .b_levels (b_levels),
    .mu       (mu),
    .stored   (stored),
    .decision (decision),
    .update   (update)
  );

  initial begin
    stcd_gains_t expected;
    int          got [4];
    int          value_i [STATES];
    int          value_q [STATES];
    int          chosen [STATES];
    longint      checks;
    int          errors;

    checks = 0;
    errors = 0;
    for (int off = 0; off < 2; off++)
      for (int delay = -4; delay < 4; delay++)
        for (int step = 0; step < 16; step++)
          for (int pick = 0; pick < 4; pick++)
            for (int high = 0; high < 256; high++)
              for (int low = 0; low < 256; low += 17) begin
                clear = 1'(off);
                mu    = 4'(step);
                for (int k = 0; k < 8; k++)
                  b_levels[k] = 6'(lms_level(b_value(3'(k), 3'(delay), STATES)));
                for (int q = 0; q < STATES; q++) begin
                  value_i[q] = int'($signed(8'(high + 37 * q)));
                  value_q[q] = int'($signed(8'(low + 5 * high + 101 * q)));
                  chosen[q]  = (pick + q) & 3;
                  stored[q].i = 8'(value_i[q]);
                  stored[q].q = 8'(value_q[q]);
                  decision[q] = 2'(chosen[q]);
                end
                #1;
                for (int q = 0; q < STATES; q++) begin
                  expected = stcd_update(stcd_into_a(STATES, q, chosen[q]),
                                         stcd_into_b(STATES, q, chosen[q], delay),
                                         value_i[q], value_q[q], step);
                  got = '{int'(update[q].ga_i), int'(update[q].ga_q),
                          int'(update[q].gb_i), int'(update[q].gb_q)};
                  for (int g = 0; g < 4; g++) begin
                    checks++;
                    if (got[g] !== (off ? 0 : expected[g])) begin
                      errors++;
                      if (errors <= 5)
                        $display("LMS check: state %0d tau %0d mu %0d eS (%0d, %0d) value %0d: %0d, model %0d",
                                 q, delay, step, value_i[q], value_q[q], g, got[g], off ? 0 : expected[g]);
                    end
                  end
                end
              end
    $display("LMS check: %0d values at %0d states, %0d differ from the model", checks, STATES, errors);
    if (errors == 0)
      $display("LMS CHECK PASS");
    else begin
      $error("%0d values differ", errors);
      $display("LMS CHECK FAIL");
    end
    $finish;
  end

endmodule
