// ==========================================================================
// stcd_sample_buffer.sv : sample input, lane packers and sample RAMs
// ==========================================================================

module stcd_sample_buffer (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // Sample bus
  input  logic              smp_valid,
  input  logic [63:0]       smp_data,
  input  logic [3:0]        smp_frame,
  output logic              smp_ready,

  // Committed set
  input  logic [3:0]        cfg_nlen,
  input  logic [3:0]        cfg_plen,
  input  logic [3:0]        cfg_mu,
  input  logic [15:0]       cfg_ka,
  input  logic [15:0]       cfg_kb,
  input  logic              cfg_bank,

  // Buffered frames, indexed by {channel, half}
  output logic [7:0]        frame_ready,
  output logic [3:0]        lane_half,
  output logic [7:0][3:0]   tag_nlen,
  output logic [7:0][3:0]   tag_plen,
  output logic [7:0][3:0]   tag_mu,
  output logic [7:0][15:0]  tag_ka,
  output logic [7:0][15:0]  tag_kb,
  output logic [7:0]        tag_bank,
  output logic [1:0]        buffer_banks,
  input  logic              release_valid,
  input  logic [2:0]        release_frame,

  // RAM access
  input  logic [3:0]        rec_read,
  input  logic [7:0]        rec_address,
  input  logic [3:0]        est_read,
  input  logic [7:0]        est_address,
  output logic              est_grant,
  output logic [3:0][127:0] ram_read_data
);

  // ------------------------------------------------------------------------
  // Input register
  // ------------------------------------------------------------------------

  logic        in_valid_q;
  logic [63:0] in_data_q;
  logic [3:0]  in_frame_q;
  logic        ready_q;
  logic [3:0]  lane_stall;
  logic [3:0]  lane_grant;
  logic [3:0]  lane_marker;
  logic [7:0]  half_occupied;

  always_ff @(posedge clk) begin
    in_valid_q <= smp_valid & ready_q & ~rst;
    in_data_q <= smp_data;
    in_frame_q <= smp_frame;
  end

  // Ready port register, 1 in reset so that a beat is taken in the first
  // cycle after it
  always_ff @(posedge clk) begin
    if (rst)
      ready_q <= 1'b1;
    else
      ready_q <= ~|lane_stall;
  end

  assign smp_ready = ready_q;

  // ------------------------------------------------------------------------
  // Lanes
  // ------------------------------------------------------------------------

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane

    logic [15:0]  sample;
    logic         marker;
    logic         take;
    logic         complete;
    logic         word_done;
    logic         one_left;
    logic [9:0]   last_count;
    logic [1:0]   release_half;
    logic [1:0]   fill_half;
    logic [1:0]   last_written;

    logic         filling_q;
    logic         half_q;
    logic [1:0]   busy_q;
    logic [1:0]   written_q;
    logic [9:0]   count_q;
    logic [111:0] pack_q;

    logic         filling_next;
    logic         half_next;
    logic [1:0]   busy_next;
    logic [1:0]   written_next;

    logic [127:0] hold_q;
    logic [7:0]   hold_address_q;
    logic         hold_last_q;
    logic         hold_valid_q;
    logic         write_now;
    logic         read_now;
    logic [7:0]   address;

    logic         pack_clk;
    logic         hold_clk;

    assign sample = in_data_q[16 * lane +: 16];
    assign marker = in_valid_q & in_frame_q[lane];
    assign take = marker | (in_valid_q & filling_q);
    assign last_count = {tag_nlen[2 * lane + half_q], 6'b111111};
    assign complete = take & ~marker & (count_q == last_count);
    assign word_done = take & ~marker & (count_q[2:0] == 3'd7);

    assign release_half[0] = release_valid & (release_frame == 3'(2 * lane));
    assign release_half[1] = release_valid & (release_frame == 3'(2 * lane + 1));
    assign fill_half = half_q ? 2'b10 : 2'b01;

    // Frame state
    assign filling_next = marker | (filling_q & ~complete);
    assign half_next = half_q ^ complete;
    assign busy_next = (busy_q & ~release_half) | (complete ? fill_half : 2'b00);
    assign last_written = (write_now & hold_last_q) ? (hold_address_q[7] ? 2'b10 : 2'b01) : 2'b00;
    assign written_next = (written_q & ~release_half) | last_written;

    always_ff @(posedge clk) begin
      if (rst) begin
        filling_q <= 1'b0;
        half_q <= 1'b0;
        busy_q <= 2'b00;
        written_q <= 2'b00;
      end else begin
        filling_q <= filling_next;
        half_q <= half_next;
        busy_q <= busy_next;
        written_q <= written_next;
      end
    end

    // The registered ready must already hold back the beat after next, so a
    // lane that one more sample would finish counts as finished.
    assign one_left = filling_next
                    & (take ? (~marker & (count_q == last_count - 10'd1)) : (count_q == last_count));
    assign lane_stall[lane] = (~filling_next & busy_next[half_next])
                            | (ready_q & one_left & busy_next[~half_next]);

    // First packing register with samples 0 to 6 of a word, and the count.
    // Sample 7 goes straight into the second register beside them.
    stcd_clock_gate u_pack_gate (
      .clk       (clk),
      .enable    (take | rst),
      .scan_en   (scan_en),
      .gated_clk (pack_clk)
    );

    always_ff @(posedge pack_clk) begin
      if (rst)
        count_q <= 10'd0;
      else if (marker)
        count_q <= 10'd1;
      else
        count_q <= count_q + 10'd1;
      pack_q <= {sample, pack_q[111:16]};
    end

    // Second packing register, a whole word waiting for the RAM
    stcd_clock_gate u_hold_gate (
      .clk       (clk),
      .enable    (word_done | rst),
      .scan_en   (scan_en),
      .gated_clk (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold_q <= {sample, pack_q};
      hold_address_q <= {half_q, count_q[9:3]};
      hold_last_q <= complete;
    end

    always_ff @(posedge clk) begin
      if (rst)
        hold_valid_q <= 1'b0;
      else
        hold_valid_q <= word_done | (hold_valid_q & ~write_now);
    end

    // Frame tags
    for (genvar half = 0; half < 2; half++) begin : g_half

      logic        tag_clk;
      logic [3:0]  nlen_q;
      logic [3:0]  plen_q;
      logic [3:0]  mu_q;
      logic [15:0] ka_q;
      logic [15:0] kb_q;
      logic        bank_q;

      stcd_clock_gate u_tag_gate (
        .clk       (clk),
        .enable    ((marker & (half_q == 1'(half))) | rst),
        .scan_en   (scan_en),
        .gated_clk (tag_clk)
      );

      always_ff @(posedge tag_clk) begin
        nlen_q <= cfg_nlen;
        plen_q <= cfg_plen;
        mu_q <= cfg_mu;
        ka_q <= cfg_ka;
        kb_q <= cfg_kb;
        bank_q <= cfg_bank;
      end

      assign tag_nlen[2 * lane + half] = nlen_q;
      assign tag_plen[2 * lane + half] = plen_q;
      assign tag_mu[2 * lane + half] = mu_q;
      assign tag_ka[2 * lane + half] = ka_q;
      assign tag_kb[2 * lane + half] = kb_q;
      assign tag_bank[2 * lane + half] = bank_q;

    end

    // RAM port: recursion read, then lane write, then estimator read
    assign write_now = hold_valid_q & ~rec_read[lane];
    assign read_now = rec_read[lane] | (est_read[lane] & ~hold_valid_q);
    assign lane_grant[lane] = est_read[lane] & ~rec_read[lane] & ~hold_valid_q;

    always_comb begin
      if (rec_read[lane])
        address = rec_address;
      else if (hold_valid_q)
        address = hold_address_q;
      else
        address = est_address;
    end

    stcd_sample_ram u_sample_ram (
      .clk        (clk),
      .read_en    (read_now),
      .write_en   (write_now),
      .address    (address),
      .write_data (hold_q),
      .read_data  (ram_read_data[lane])
    );

    // Outputs
    assign frame_ready[2 * lane +: 2] = written_q;
    assign lane_half[lane] = half_q;
    assign half_occupied[2 * lane +: 2] = busy_q | (filling_q ? fill_half : 2'b00);
    assign lane_marker[lane] = marker;

    // Checks
    no_lost_word : assert property (@(posedge clk) disable iff (rst !== 1'b0)
                                    !(word_done && hold_valid_q && !write_now));
    no_busy_fill : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(take && busy_q[half_q]));

  end

  assign est_grant = |lane_grant;

  // ------------------------------------------------------------------------
  // Pilot banks of buffered frames
  // ------------------------------------------------------------------------

  // A marker in the input register already holds its bank, so that a pilot
  // write in that cycle is refused.
  always_comb begin
    buffer_banks = 2'b00;
    for (int index = 0; index < 8; index++) begin
      if (half_occupied[index])
        buffer_banks[tag_bank[index]] = 1'b1;
    end
    if (|lane_marker)
      buffer_banks[cfg_bank] = 1'b1;
  end

endmodule
