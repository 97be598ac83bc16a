// ==========================================================================
// stcd_frame_sequencer.sv : frame choice, credits and step feed
// ==========================================================================

module stcd_frame_sequencer (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // Buffered frames, indexed by {channel, half}
  input  logic [7:0]        frame_ready,
  input  logic [3:0]        lane_half,
  input  logic [7:0][3:0]   tag_nlen,
  input  logic [7:0][3:0]   tag_plen,
  input  logic [7:0][3:0]   tag_mu,
  input  logic [7:0][15:0]  tag_ka,
  input  logic [7:0][15:0]  tag_kb,
  input  logic [7:0]        tag_bank,
  input  logic [1:0]        buffer_banks,
  output logic              release_valid,
  output logic [2:0]        release_frame,

  // Recursion reads
  output logic [3:0]        rec_read,
  output logic [7:0]        rec_address,
  input  logic [3:0][127:0] ram_read_data,

  // Pilot estimator
  output logic              est_start,
  output logic [1:0]        est_chan,
  output logic              est_half,
  output logic [3:0]        est_plen,
  output logic              est_bank,
  output logic [15:0]       est_ka,
  output logic [15:0]       est_kb,
  input  logic              est_done,

  // Output FIFO credits
  input  logic [4:0]        fifo_room,
  output logic              fifo_reserve,
  output logic [3:0]        fifo_reserve_words,

  // State array
  output logic              step_valid,
  output logic              step_first,
  output logic              step_last,
  output logic [8:0]        sample_i,
  output logic [8:0]        sample_q,
  output logic [14:0]       frame_info,

  // Register file
  output logic [1:0]        bank_in_use
);

  // ------------------------------------------------------------------------
  // Frame choice
  // ------------------------------------------------------------------------

  logic        chosen_valid_q;
  logic [2:0]  chosen_frame_q;
  logic [3:0]  chosen_nlen_q;
  logic [3:0]  chosen_plen_q;
  logic [3:0]  chosen_mu_q;
  logic [15:0] chosen_ka_q;
  logic [15:0] chosen_kb_q;
  logic        chosen_bank_q;
  logic [1:0]  last_chan_q;

  logic        run_active;
  logic [2:0]  run_frame_q;
  logic [7:0]  taken;
  logic [7:0]  candidate;
  logic [3:0]  chan_candidate;
  logic        pick_valid;
  logic [1:0]  pick_chan;
  logic        pick_half;
  logic [2:0]  pick_frame;
  logic        choose;
  logic        choice_clk;

  // The running frame stays taken until its release has reached the buffer
  always_comb begin
    taken = 8'd0;
    if (chosen_valid_q)
      taken[chosen_frame_q] = 1'b1;
    if (run_active)
      taken[run_frame_q] = 1'b1;
  end

  // Candidates are registered to shorten the choice path. A frame is taken
  // from its choice through the cycle of its release, and its ready flag has
  // fallen by the next cycle, so a candidate one cycle old is never a frame
  // that is chosen, running or released.
  always_ff @(posedge clk) begin
    if (rst)
      candidate <= 8'd0;
    else
      candidate <= frame_ready & ~taken;
  end

  for (genvar chan = 0; chan < 4; chan++) begin : g_candidate
    assign chan_candidate[chan] = |candidate[2 * chan +: 2];
  end

  // Round robin from the channel after the one chosen last
  always_comb begin
    pick_valid = 1'b0;
    pick_chan = 2'd0;
    for (int offset = 4; offset >= 1; offset--) begin
      if (chan_candidate[2'(last_chan_q + 2'(offset))]) begin
        pick_valid = 1'b1;
        pick_chan = 2'(last_chan_q + 2'(offset));
      end
    end
  end

  // Older half first: with both halves ready, the lane's fill half is the older
  always_comb begin
    if (candidate[{pick_chan, 1'b0}] & candidate[{pick_chan, 1'b1}])
      pick_half = lane_half[pick_chan];
    else
      pick_half = candidate[{pick_chan, 1'b1}];
  end

  assign pick_frame = {pick_chan, pick_half};
  assign choose = pick_valid & ~chosen_valid_q;

  stcd_clock_gate u_choice_gate (
    .clk       (clk),
    .enable    (choose | rst),
    .scan_en   (scan_en),
    .gated_clk (choice_clk)
  );

  always_ff @(posedge choice_clk) begin
    if (rst)
      last_chan_q <= 2'd3;
    else
      last_chan_q <= pick_chan;
    chosen_frame_q <= pick_frame;
    chosen_nlen_q <= tag_nlen[pick_frame];
    chosen_plen_q <= tag_plen[pick_frame];
    chosen_mu_q <= tag_mu[pick_frame];
    chosen_ka_q <= tag_ka[pick_frame];
    chosen_kb_q <= tag_kb[pick_frame];
    chosen_bank_q <= tag_bank[pick_frame];
  end

  // The estimator clears its result on est_start, so est_done refers to the
  // chosen frame from the next cycle on.
  assign est_start = choose;
  assign est_chan = chosen_frame_q[2:1];
  assign est_half = chosen_frame_q[0];
  assign est_plen = chosen_plen_q;
  assign est_bank = chosen_bank_q;
  assign est_ka = chosen_ka_q;
  assign est_kb = chosen_kb_q;

  // ------------------------------------------------------------------------
  // Frame start
  // ------------------------------------------------------------------------

  logic [2:0]  phase_q;
  logic        more_q;
  logic [6:0]  word_q;
  logic [6:0]  last_word_q;
  logic        run_bank_q;
  logic [3:0]  frame_words;
  logic        feed_free;
  logic        start;
  logic        issue_next;
  logic        issue;
  logic        issue_last;
  logic        start_clk;
  logic        issue_clk;

  assign frame_words = chosen_nlen_q - chosen_plen_q;
  assign feed_free = (phase_q == 3'd7) & ~more_q;
  assign start = chosen_valid_q & est_done & (fifo_room >= {1'b0, frame_words}) & feed_free;

  always_ff @(posedge clk) begin
    if (rst)
      chosen_valid_q <= 1'b0;
    else if (choose)
      chosen_valid_q <= 1'b1;
    else if (start)
      chosen_valid_q <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst)
      fifo_reserve <= 1'b0;
    else
      fifo_reserve <= start;
    fifo_reserve_words <= frame_words;
  end

  stcd_clock_gate u_start_gate (
    .clk       (clk),
    .enable    (start | rst),
    .scan_en   (scan_en),
    .gated_clk (start_clk)
  );

  always_ff @(posedge start_clk) begin
    run_frame_q <= chosen_frame_q;
    last_word_q <= {chosen_nlen_q, 3'b111};
    run_bank_q <= chosen_bank_q;
    frame_info <= {chosen_frame_q[2:1], chosen_nlen_q, chosen_plen_q, chosen_mu_q, chosen_bank_q};
  end

  // ------------------------------------------------------------------------
  // R0: one word read every 8 cycles
  // ------------------------------------------------------------------------

  // phase_q counts the cycles since the last read and rests at 7. Reads are
  // issued only from phase 7, so two recursion reads are never closer than 8
  // cycles and a waiting lane write always finds the next cycle free.
  assign issue_next = (phase_q == 3'd7) & more_q;
  assign issue = issue_next | start;
  assign issue_last = issue_next & ((word_q + 7'd1) == last_word_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_q <= 3'd7;
      more_q <= 1'b0;
      rec_read <= 4'd0;
      release_valid <= 1'b0;
    end else begin
      if (issue)
        phase_q <= 3'd0;
      else if (phase_q != 3'd7)
        phase_q <= phase_q + 3'd1;
      more_q <= start | (more_q & ~issue_last);
      if (start)
        rec_read <= 4'd1 << chosen_frame_q[2:1];
      else if (issue_next)
        rec_read <= 4'd1 << run_frame_q[2:1];
      else
        rec_read <= 4'd0;
      release_valid <= issue_last;
    end
  end

  stcd_clock_gate u_issue_gate (
    .clk       (clk),
    .enable    (issue | rst),
    .scan_en   (scan_en),
    .gated_clk (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    if (start) begin
      word_q <= 7'd0;
      rec_address <= {chosen_frame_q[0], 7'd0};
    end else begin
      word_q <= word_q + 7'd1;
      rec_address <= {run_frame_q[0], word_q + 7'd1};
    end
  end

  // The half is released in the cycle of its last read
  assign release_frame = run_frame_q;
  assign run_active = more_q | release_valid;

  // ------------------------------------------------------------------------
  // Read data capture
  // ------------------------------------------------------------------------

  logic         capture_valid_q;
  logic [1:0]   capture_chan_q;
  logic         capture_first_q;
  logic         capture_last_q;
  logic         capture_bank_q;
  logic         read_first_q;
  logic [127:0] word_data_q;
  logic         word_first_q;
  logic         word_last_q;
  logic         word_bank_q;
  logic         word_valid_q;
  logic [2:0]   slot_q;
  logic         word_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_first_q <= 1'b0;
      capture_valid_q <= 1'b0;
    end else begin
      read_first_q <= start;
      capture_valid_q <= |rec_read;
    end
    capture_chan_q <= {rec_read[3] | rec_read[2], rec_read[3] | rec_read[1]};
    capture_first_q <= read_first_q;
    capture_last_q <= release_valid;
    capture_bank_q <= run_bank_q;
  end

  stcd_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (capture_valid_q | rst),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_data_q <= ram_read_data[capture_chan_q];
    word_first_q <= capture_first_q;
    word_last_q <= capture_last_q;
    word_bank_q <= capture_bank_q;
  end

  // ------------------------------------------------------------------------
  // R1: sample select and derotation
  // ------------------------------------------------------------------------

  logic signed [8:0] rotated_i;
  logic signed [8:0] rotated_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid_q <= 1'b0;
      slot_q <= 3'd0;
    end else if (capture_valid_q) begin
      word_valid_q <= 1'b1;
      slot_q <= 3'd0;
    end else if (word_valid_q) begin
      word_valid_q <= (slot_q != 3'd7);
      slot_q <= slot_q + 3'd1;
    end
  end

  // Step t sits in slot t mod 8 of its word, so the slot also gives t mod 4
  stcd_derotate u_derotate (
    .sample    (word_data_q[16 * slot_q +: 16]),
    .phase     (slot_q[1:0]),
    .rotated_i (rotated_i),
    .rotated_q (rotated_q)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      step_valid <= 1'b0;
      step_first <= 1'b0;
      step_last <= 1'b0;
    end else begin
      step_valid <= word_valid_q;
      step_first <= word_valid_q & word_first_q & (slot_q == 3'd0);
      step_last <= word_valid_q & word_last_q & (slot_q == 3'd7);
    end
    sample_i <= rotated_i;
    sample_q <= rotated_q;
  end

  // ------------------------------------------------------------------------
  // Pilot banks in use
  // ------------------------------------------------------------------------

  always_comb begin
    bank_in_use = buffer_banks;
    if (chosen_valid_q)
      bank_in_use[chosen_bank_q] = 1'b1;
    if (run_active)
      bank_in_use[run_bank_q] = 1'b1;
    if (capture_valid_q)
      bank_in_use[capture_bank_q] = 1'b1;
    if (word_valid_q)
      bank_in_use[word_bank_q] = 1'b1;
  end

endmodule
