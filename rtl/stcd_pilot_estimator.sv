// ==========================================================================
// stcd_pilot_estimator.sv : pilot correlation, seed gains and delay
// ==========================================================================

module stcd_pilot_estimator #(
  parameter int STATES = 16
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // Chosen frame, stable from est_start until the frame starts
  input  logic              est_start,
  input  logic [1:0]        est_chan,
  input  logic              est_half,
  input  logic [3:0]        est_plen,
  input  logic              est_bank,
  input  logic [15:0]       est_ka,
  input  logic [15:0]       est_kb,

  // Pilot tables
  input  logic [63:0]       pilot_a0,
  input  logic [63:0]       pilot_b0,
  input  logic [63:0]       pilot_a1,
  input  logic [63:0]       pilot_b1,

  // RAM reads
  output logic [3:0]        est_read,
  output logic [7:0]        est_address,
  input  logic              est_grant,
  input  logic [3:0][127:0] ram_read_data,

  // Seeds, held until the next estimate ends
  output logic              est_done,
  output logic [9:0]        seed_ga_i,
  output logic [9:0]        seed_ga_q,
  output logic [9:0]        seed_gb_i,
  output logic [9:0]        seed_gb_q,
  output logic [2:0]        seed_tau
);

  localparam int BT = stcd_pkg::b_taps(STATES);

  // ------------------------------------------------------------------------
  // Word reads, the last 8 words of the pilot
  // ------------------------------------------------------------------------

  logic         fetch_q;
  logic [3:0]   issued_q;
  logic         arrive_q;
  logic         word_valid_q;
  logic [2:0]   slot_q;
  logic [2:0]   word_index_q;
  logic [127:0] word_data_q;
  logic         request;
  logic         word_clk;

  // The next word is asked for while the last two samples of this one are in
  // use, so that a granted read lands as the word is finished.
  assign request = fetch_q & ~arrive_q & (~word_valid_q | (slot_q[2:1] == 2'b11));
  assign est_read = request ? (4'd1 << est_chan) : 4'd0;
  assign est_address = {est_half, est_plen, issued_q[2:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_q <= 1'b0;
      issued_q <= 4'd0;
      arrive_q <= 1'b0;
    end else if (est_start) begin
      fetch_q <= 1'b1;
      issued_q <= 4'd0;
      arrive_q <= 1'b0;
    end else begin
      arrive_q <= est_grant;
      if (est_grant) begin
        issued_q <= issued_q + 4'd1;
        fetch_q <= (issued_q != 4'd7);
      end
    end
  end

  stcd_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (arrive_q | est_start | rst),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (est_start | rst)
      word_index_q <= 3'd7;
    else
      word_index_q <= word_index_q + 3'd1;
    word_data_q <= ram_read_data[est_chan];
  end

  always_ff @(posedge clk) begin
    if (rst | est_start) begin
      word_valid_q <= 1'b0;
      slot_q <= 3'd0;
    end else if (arrive_q) begin
      word_valid_q <= 1'b1;
      slot_q <= 3'd0;
    end else if (word_valid_q) begin
      word_valid_q <= (slot_q != 3'd7);
      slot_q <= slot_q + 3'd1;
    end
  end

  // ------------------------------------------------------------------------
  // E1: sample select, derotation and pilot bits
  // ------------------------------------------------------------------------

  logic [5:0]        index;
  logic [63:0]       table_a;
  logic [63:0]       table_b;
  logic signed [8:0] rotated_i;
  logic signed [8:0] rotated_q;

  logic              sample_valid_q;
  logic              sample_use_q;
  logic              sample_last_q;
  logic signed [8:0] sample_i_q;
  logic signed [8:0] sample_q_q;
  logic              bit_a_q;
  logic              bit_b_q;

  // Pilot sample i sits in slot i mod 8 of word i / 8, and i mod 4 is t mod 4
  assign index = {word_index_q, slot_q};
  assign table_a = est_bank ? pilot_a1 : pilot_a0;
  assign table_b = est_bank ? pilot_b1 : pilot_b0;

  stcd_derotate u_derotate (
    .sample    (word_data_q[16 * slot_q +: 16]),
    .phase     (slot_q[1:0]),
    .rotated_i (rotated_i),
    .rotated_q (rotated_q)
  );

  always_ff @(posedge clk) begin
    if (rst | est_start)
      sample_valid_q <= 1'b0;
    else
      sample_valid_q <= word_valid_q;
    sample_use_q <= (index >= 6'd2);
    sample_last_q <= (index == 6'd63);
    sample_i_q <= rotated_i;
    sample_q_q <= rotated_q;
    bit_a_q <= table_a[index];
    bit_b_q <= table_b[index];
  end

  // ------------------------------------------------------------------------
  // E2: correlations over the window
  // ------------------------------------------------------------------------

  // Only sums are kept here. CA / 16 adds r' times aP / 16, which is -2 to 2.
  // The delay search forms CB(tau) from the sums SB_k of r' sg(qB[i-k]),
  // k < BT, which gives the same value with no multiplier per sample.
  logic [1:0]                history_a_q;
  logic [BT-2:0]             history_b_q;
  logic [BT-1:0]             taps_b;
  logic signed [14:0]        sum_a_i_q;
  logic signed [14:0]        sum_a_q_q;
  logic signed [13:0]        sum_b_i_q [BT];
  logic signed [13:0]        sum_b_q_q [BT];
  logic                      weight_zero;
  logic                      weight_two;
  logic                      weight_minus;
  logic signed [14:0]        term_a_i;
  logic signed [14:0]        term_a_q;
  logic                      sum_clk;

  assign weight_zero = (bit_a_q == history_a_q[1]) & (bit_a_q != history_a_q[0]);
  assign weight_two = (bit_a_q == history_a_q[1]) & (bit_a_q == history_a_q[0]);
  assign weight_minus = ~history_a_q[0];

  always_comb begin
    if (weight_zero) begin
      term_a_i = 15'sd0;
      term_a_q = 15'sd0;
    end else if (weight_two) begin
      term_a_i = 15'(sample_i_q) <<< 1;
      term_a_q = 15'(sample_q_q) <<< 1;
    end else begin
      term_a_i = 15'(sample_i_q);
      term_a_q = 15'(sample_q_q);
    end
  end

  assign taps_b = {history_b_q, bit_b_q};

  stcd_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (sample_valid_q | est_start | rst),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    history_a_q <= {history_a_q[0], bit_a_q};
    history_b_q <= taps_b[BT-2:0];
    if (est_start | rst) begin
      sum_a_i_q <= 15'sd0;
      sum_a_q_q <= 15'sd0;
    end else if (sample_use_q) begin
      if (weight_minus) begin
        sum_a_i_q <= sum_a_i_q - term_a_i;
        sum_a_q_q <= sum_a_q_q - term_a_q;
      end else begin
        sum_a_i_q <= sum_a_i_q + term_a_i;
        sum_a_q_q <= sum_a_q_q + term_a_q;
      end
    end
    for (int k = 0; k < BT; k++) begin
      if (est_start | rst) begin
        sum_b_i_q[k] <= 14'sd0;
        sum_b_q_q[k] <= 14'sd0;
      end else if (sample_use_q) begin
        if (taps_b[k]) begin
          sum_b_i_q[k] <= sum_b_i_q[k] + 14'(sample_i_q);
          sum_b_q_q[k] <= sum_b_q_q[k] + 14'(sample_q_q);
        end else begin
          sum_b_i_q[k] <= sum_b_i_q[k] - 14'(sample_i_q);
          sum_b_q_q[k] <= sum_b_q_q[k] - 14'(sample_q_q);
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Delay search, one tau a cycle from -4 to 3
  // ------------------------------------------------------------------------

  logic                      search_q;
  logic [2:0]                tau_index_q;
  logic                      search_last;
  logic                      tap_valid_q;
  logic [2:0]                tap_index_q;
  logic [4:0]                tap_q [BT];
  logic                      product_valid_q;
  logic [2:0]                product_index_q;
  logic signed [18:0]        product_i_q [BT];
  logic signed [18:0]        product_q_q [BT];
  logic                      total_valid_q;
  logic [2:0]                total_index_q;
  logic signed [19:0]        total_i;
  logic signed [19:0]        total_q;
  logic signed [19:0]        total_i_q;
  logic signed [19:0]        total_q_q;
  logic                      absolute_valid_q;
  logic [2:0]                absolute_index_q;
  logic [19:0]               absolute_i_q;
  logic [19:0]               absolute_q_q;
  logic signed [19:0]        held_i_q;
  logic signed [19:0]        held_q_q;
  logic                      size_valid_q;
  logic [2:0]                size_index_q;
  logic [20:0]               size_q;
  logic signed [19:0]        size_i_q;
  logic signed [19:0]        size_q_q;
  logic                      best_update;
  logic [20:0]               best_size_q;
  logic signed [19:0]        best_i_q;
  logic signed [19:0]        best_q_q;
  logic [2:0]                best_index_q;
  logic                      tap_clk;
  logic                      product_clk;
  logic                      total_clk;
  logic                      absolute_clk;
  logic                      size_clk;
  logic                      best_clk;

  assign search_last = search_q & (tau_index_q == 3'd7);

  always_ff @(posedge clk) begin
    if (rst | est_start) begin
      search_q <= 1'b0;
      tau_index_q <= 3'd0;
      tap_valid_q <= 1'b0;
      product_valid_q <= 1'b0;
      total_valid_q <= 1'b0;
      absolute_valid_q <= 1'b0;
      size_valid_q <= 1'b0;
    end else begin
      if (sample_valid_q & sample_last_q)
        search_q <= 1'b1;
      else if (search_last)
        search_q <= 1'b0;
      if (search_q)
        tau_index_q <= tau_index_q + 3'd1;
      tap_valid_q <= search_q;
      product_valid_q <= tap_valid_q;
      total_valid_q <= product_valid_q;
      absolute_valid_q <= total_valid_q;
      size_valid_q <= absolute_valid_q;
    end
  end

  // T0: pulse taps H[8k + 4 + tau]
  stcd_clock_gate u_tap_gate (
    .clk       (clk),
    .enable    (search_q | rst),
    .scan_en   (scan_en),
    .gated_clk (tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    for (int k = 0; k < BT; k++)
      tap_q[k] <= 5'(stcd_pkg::pulse_tap(8 * k + int'(tau_index_q)));
    tap_index_q <= tau_index_q;
  end

  // T1: taps times the sums
  stcd_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (tap_valid_q | rst),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    for (int k = 0; k < BT; k++) begin
      product_i_q[k] <= 19'(sum_b_i_q[k] * signed'({1'b0, tap_q[k]}));
      product_q_q[k] <= 19'(sum_b_q_q[k] * signed'({1'b0, tap_q[k]}));
    end
    product_index_q <= tap_index_q;
  end

  // T2: CB(tau)
  always_comb begin
    total_i = 20'sd0;
    total_q = 20'sd0;
    for (int k = 0; k < BT; k++) begin
      total_i = total_i + 20'(product_i_q[k]);
      total_q = total_q + 20'(product_q_q[k]);
    end
  end

  stcd_clock_gate u_total_gate (
    .clk       (clk),
    .enable    (product_valid_q | rst),
    .scan_en   (scan_en),
    .gated_clk (total_clk)
  );

  always_ff @(posedge total_clk) begin
    total_i_q <= total_i;
    total_q_q <= total_q;
    total_index_q <= product_index_q;
  end

  // T3: absolute values, then their sum
  stcd_clock_gate u_absolute_gate (
    .clk       (clk),
    .enable    (total_valid_q | rst),
    .scan_en   (scan_en),
    .gated_clk (absolute_clk)
  );

  always_ff @(posedge absolute_clk) begin
    absolute_i_q <= total_i_q < 0 ? 20'(-total_i_q) : 20'(total_i_q);
    absolute_q_q <= total_q_q < 0 ? 20'(-total_q_q) : 20'(total_q_q);
    held_i_q <= total_i_q;
    held_q_q <= total_q_q;
    absolute_index_q <= total_index_q;
  end

  stcd_clock_gate u_size_gate (
    .clk       (clk),
    .enable    (absolute_valid_q | rst),
    .scan_en   (scan_en),
    .gated_clk (size_clk)
  );

  always_ff @(posedge size_clk) begin
    size_q <= 21'(absolute_i_q) + 21'(absolute_q_q);
    size_i_q <= held_i_q;
    size_q_q <= held_q_q;
    size_index_q <= absolute_index_q;
  end

  // T4: strictly larger wins, so the lowest tau keeps a tie
  assign best_update = size_valid_q & ((size_index_q == 3'd0) | (size_q > best_size_q));

  stcd_clock_gate u_best_gate (
    .clk       (clk),
    .enable    (best_update | rst),
    .scan_en   (scan_en),
    .gated_clk (best_clk)
  );

  always_ff @(posedge best_clk) begin
    best_size_q <= size_q;
    best_i_q <= size_i_q;
    best_q_q <= size_q_q;
    best_index_q <= size_index_q;
  end

  // ------------------------------------------------------------------------
  // Seed gains, one byte of KA or KB a cycle
  // ------------------------------------------------------------------------

  logic                      scale_q;
  logic [2:0]                scale_index_q;
  logic                      scale_start;
  logic signed [19:0]        operand;
  logic [7:0]                factor;
  logic                      operand_valid_q;
  logic [2:0]                operand_index_q;
  logic signed [19:0]        operand_q;
  logic [7:0]                factor_q;
  logic                      partial_valid_q;
  logic [2:0]                partial_index_q;
  logic signed [24:0]        partial_low_q;
  logic signed [24:0]        partial_high_q;
  logic                      full_done_q;
  logic [1:0]                full_select_q;
  logic signed [36:0]        full_q;
  logic signed [16:0]        scaled;
  logic [9:0]                seed_value;
  logic [3:0][9:0]           seed_q;
  logic                      operand_clk;
  logic                      partial_clk;
  logic                      accumulate_clk;

  // The search result is final once tau 3 has passed T4
  assign scale_start = size_valid_q & (size_index_q == 3'd7);

  always_ff @(posedge clk) begin
    if (rst | est_start) begin
      scale_q <= 1'b0;
      scale_index_q <= 3'd0;
      operand_valid_q <= 1'b0;
      partial_valid_q <= 1'b0;
      full_done_q <= 1'b0;
      est_done <= 1'b0;
    end else begin
      if (scale_start)
        scale_q <= 1'b1;
      else if (scale_index_q == 3'd7)
        scale_q <= 1'b0;
      if (scale_q)
        scale_index_q <= scale_index_q + 3'd1;
      operand_valid_q <= scale_q;
      partial_valid_q <= operand_valid_q;
      full_done_q <= partial_valid_q & partial_index_q[0];
      if (full_done_q & (full_select_q == 2'd3))
        est_done <= 1'b1;
    end
  end

  // S0: operands CA_I, CA_Q with KA, then CB_I, CB_Q with KB, low byte first
  always_comb begin
    case (scale_index_q[2:1])
      2'd0:    operand = 20'(sum_a_i_q) <<< 4;
      2'd1:    operand = 20'(sum_a_q_q) <<< 4;
      2'd2:    operand = best_i_q;
      default: operand = best_q_q;
    endcase
    case (scale_index_q)
      3'd0, 3'd2: factor = est_ka[7:0];
      3'd1, 3'd3: factor = est_ka[15:8];
      3'd4, 3'd6: factor = est_kb[7:0];
      default:    factor = est_kb[15:8];
    endcase
  end

  stcd_clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (scale_q | rst),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_q <= operand;
    factor_q <= factor;
    operand_index_q <= scale_index_q;
  end

  // S1: the operand times each nibble of the byte
  stcd_clock_gate u_partial_gate (
    .clk       (clk),
    .enable    (operand_valid_q | rst),
    .scan_en   (scan_en),
    .gated_clk (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_low_q <= 25'(operand_q * signed'({1'b0, factor_q[3:0]}));
    partial_high_q <= 25'(operand_q * signed'({1'b0, factor_q[7:4]}));
    partial_index_q <= operand_index_q;
  end

  // S2: sum of the four nibble products of one value
  stcd_clock_gate u_accumulate_gate (
    .clk       (clk),
    .enable    (partial_valid_q | rst),
    .scan_en   (scan_en),
    .gated_clk (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    if (partial_index_q[0])
      full_q <= full_q + (37'(partial_low_q) <<< 8) + (37'(partial_high_q) <<< 12);
    else
      full_q <= 37'(partial_low_q) + (37'(partial_high_q) <<< 4);
    full_select_q <= partial_index_q[2:1];
  end

  // S3: product >>> 20, then sat10
  assign scaled = full_q[36:20];
  assign seed_value = stcd_pkg::sat10(20'(scaled));

  for (genvar seed = 0; seed < 4; seed++) begin : g_seed

    logic       seed_clk;
    logic [9:0] value_q;

    stcd_clock_gate u_seed_gate (
      .clk       (clk),
      .enable    ((full_done_q & (full_select_q == 2'(seed))) | rst),
      .scan_en   (scan_en),
      .gated_clk (seed_clk)
    );

    always_ff @(posedge seed_clk) begin
      value_q <= seed_value;
    end

    assign seed_q[seed] = value_q;

  end

  // Delay seed, written with the last gain
  logic [2:0] seed_tau_q;
  logic       tau_clk;

  stcd_clock_gate u_tau_gate (
    .clk       (clk),
    .enable    ((full_done_q & (full_select_q == 2'd3)) | rst),
    .scan_en   (scan_en),
    .gated_clk (tau_clk)
  );

  always_ff @(posedge tau_clk) begin
    seed_tau_q <= best_index_q ^ 3'b100;
  end

  assign seed_ga_i = seed_q[0];
  assign seed_ga_q = seed_q[1];
  assign seed_gb_i = seed_q[2];
  assign seed_gb_q = seed_q[3];
  assign seed_tau = seed_tau_q;

endmodule
