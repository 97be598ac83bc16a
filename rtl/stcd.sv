// ==========================================================================
// stcd.sv : STCD detector top level
// ==========================================================================

module stcd #(
  parameter int STATES = 16
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [63:0] smp_data,
  input  logic [3:0]  smp_frame,

  output logic        bit_valid,
  input  logic        bit_ready,
  output logic [31:0] bit_data,
  output logic [1:0]  bit_chan,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int SW = $clog2(STATES);
  localparam int DW = 2 * STATES;

  // ------------------------------------------------------------------
  // Resets and test controls
  // ------------------------------------------------------------------

  logic rst;
  logic ring_rst;
  logic test_enable;

  stcd_reset_sync u_core_reset_sync (
    .clk         (clk),
    .rst_n_in    (rst_n),
    .scan_mode   (scan_mode),
    .rst_async_q (),
    .rst         (rst)
  );

  stcd_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .rst_n_in    (ring_rst_n),
    .scan_mode   (scan_mode),
    .rst_async_q (),
    .rst         (ring_rst)
  );

  // scan_mode holds every clock gate open, as scan_en does
  assign test_enable = scan_en | scan_mode;

  // The chains are stitched in the layout.
  assign scan_out = 8'h00;

  // ------------------------------------------------------------------
  // Internal nets
  // ------------------------------------------------------------------

  logic                  smp_ready_q;
  logic                  bit_valid_q;
  logic                  ring_out_valid_q;

  logic [3:0]            cfg_nlen;
  logic [3:0]            cfg_plen;
  logic [3:0]            cfg_mu;
  logic [15:0]           cfg_ka;
  logic [15:0]           cfg_kb;
  logic                  cfg_bank;
  logic [63:0]           pilot_a0;
  logic [63:0]           pilot_b0;
  logic [63:0]           pilot_a1;
  logic [63:0]           pilot_b1;
  logic [1:0]            bank_in_use;

  logic [7:0]            frame_ready;
  logic [3:0]            lane_half;
  logic [7:0][3:0]       tag_nlen;
  logic [7:0][3:0]       tag_plen;
  logic [7:0][3:0]       tag_mu;
  logic [7:0][15:0]      tag_ka;
  logic [7:0][15:0]      tag_kb;
  logic [7:0]            tag_bank;
  logic [1:0]            buffer_banks;
  logic                  release_valid;
  logic [2:0]            release_frame;
  logic [3:0]            rec_read;
  logic [7:0]            rec_address;
  logic [3:0]            est_read;
  logic [7:0]            est_address;
  logic                  est_grant;
  logic [3:0][127:0]     ram_read_data;

  logic                  est_start;
  logic [1:0]            est_chan;
  logic                  est_half;
  logic [3:0]            est_plen;
  logic                  est_bank;
  logic [15:0]           est_ka;
  logic [15:0]           est_kb;
  logic                  est_done;
  logic [9:0]            seed_ga_i;
  logic [9:0]            seed_ga_q;
  logic [9:0]            seed_gb_i;
  logic [9:0]            seed_gb_q;
  logic [2:0]            seed_tau;

  logic                  step_valid;
  logic                  step_first;
  logic                  step_last;
  logic [8:0]            sample_i;
  logic [8:0]            sample_q;
  logic [14:0]           frame_info;

  logic                  dec_valid;
  logic                  dec_first;
  logic                  dec_last;
  logic [DW-1:0]         dec_vector;
  logic [14:0]           dec_info;
  logic                  best_valid;
  logic                  best_first;
  logic                  best_last;
  logic [SW-1:0]         best_state;

  logic                  snap_valid;
  logic [14:0]           snap_info;
  logic [9:0]            snap_ga_i;
  logic [9:0]            snap_ga_q;
  logic [9:0]            snap_gb_i;
  logic [9:0]            snap_gb_q;
  logic [2:0]            snap_tau;
  logic [2:0]            snap_tau_seed;

  logic                  word_valid;
  logic [31:0]           word_data;
  logic [1:0]            word_chan;
  logic [4:0]            fifo_room;
  logic                  fifo_reserve;
  logic [3:0]            fifo_reserve_words;

  logic                  request_toggle;
  logic                  request_write;
  logic [7:0]            request_address;
  logic [7:0]            request_data;
  logic                  request_overrun;
  logic                  acknowledge_toggle;
  logic [7:0]            response_data;
  logic [1:0]            response_status;
  logic                  ring_clearing;
  logic                  ring_cleared;
  logic                  core_clearing;
  logic                  core_cleared;

  logic                  acc_valid;
  logic                  acc_write;
  logic [7:0]            acc_addr;
  logic [7:0]            acc_wdata;
  logic                  acc_overrun;
  logic                  acc_done;
  logic [7:0]            acc_rdata;
  logic [1:0]            acc_status;

  // ------------------------------------------------------------------
  // Sample path
  // ------------------------------------------------------------------

  stcd_sample_buffer u_sample_buffer (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (test_enable),
    .smp_valid     (smp_valid),
    .smp_data      (smp_data),
    .smp_frame     (smp_frame),
    .smp_ready     (smp_ready_q),
    .cfg_nlen      (cfg_nlen),
    .cfg_plen      (cfg_plen),
    .cfg_mu        (cfg_mu),
    .cfg_ka        (cfg_ka),
    .cfg_kb        (cfg_kb),
    .cfg_bank      (cfg_bank),
    .frame_ready   (frame_ready),
    .lane_half     (lane_half),
    .tag_nlen      (tag_nlen),
    .tag_plen      (tag_plen),
    .tag_mu        (tag_mu),
    .tag_ka        (tag_ka),
    .tag_kb        (tag_kb),
    .tag_bank      (tag_bank),
    .buffer_banks  (buffer_banks),
    .release_valid (release_valid),
    .release_frame (release_frame),
    .rec_read      (rec_read),
    .rec_address   (rec_address),
    .est_read      (est_read),
    .est_address   (est_address),
    .est_grant     (est_grant),
    .ram_read_data (ram_read_data)
  );

  stcd_pilot_estimator #(
    .STATES (STATES)
  ) u_pilot_estimator (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (test_enable),
    .est_start     (est_start),
    .est_chan      (est_chan),
    .est_half      (est_half),
    .est_plen      (est_plen),
    .est_bank      (est_bank),
    .est_ka        (est_ka),
    .est_kb        (est_kb),
    .pilot_a0      (pilot_a0),
    .pilot_b0      (pilot_b0),
    .pilot_a1      (pilot_a1),
    .pilot_b1      (pilot_b1),
    .est_read      (est_read),
    .est_address   (est_address),
    .est_grant     (est_grant),
    .ram_read_data (ram_read_data),
    .est_done      (est_done),
    .seed_ga_i     (seed_ga_i),
    .seed_ga_q     (seed_ga_q),
    .seed_gb_i     (seed_gb_i),
    .seed_gb_q     (seed_gb_q),
    .seed_tau      (seed_tau)
  );

  stcd_frame_sequencer u_frame_sequencer (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (test_enable),
    .frame_ready        (frame_ready),
    .lane_half          (lane_half),
    .tag_nlen           (tag_nlen),
    .tag_plen           (tag_plen),
    .tag_mu             (tag_mu),
    .tag_ka             (tag_ka),
    .tag_kb             (tag_kb),
    .tag_bank           (tag_bank),
    .buffer_banks       (buffer_banks),
    .release_valid      (release_valid),
    .release_frame      (release_frame),
    .rec_read           (rec_read),
    .rec_address        (rec_address),
    .ram_read_data      (ram_read_data),
    .est_start          (est_start),
    .est_chan           (est_chan),
    .est_half           (est_half),
    .est_plen           (est_plen),
    .est_bank           (est_bank),
    .est_ka             (est_ka),
    .est_kb             (est_kb),
    .est_done           (est_done),
    .fifo_room          (fifo_room),
    .fifo_reserve       (fifo_reserve),
    .fifo_reserve_words (fifo_reserve_words),
    .step_valid         (step_valid),
    .step_first         (step_first),
    .step_last          (step_last),
    .sample_i           (sample_i),
    .sample_q           (sample_q),
    .frame_info         (frame_info),
    .bank_in_use        (bank_in_use)
  );

  // ------------------------------------------------------------------
  // Recursion
  // ------------------------------------------------------------------

  stcd_state_array #(
    .STATES (STATES)
  ) u_state_array (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (test_enable),
    .step_valid    (step_valid),
    .step_first    (step_first),
    .step_last     (step_last),
    .sample_i      (sample_i),
    .sample_q      (sample_q),
    .seed_ga_i     (seed_ga_i),
    .seed_ga_q     (seed_ga_q),
    .seed_gb_i     (seed_gb_i),
    .seed_gb_q     (seed_gb_q),
    .seed_tau      (seed_tau),
    .frame_info    (frame_info),
    .dec_valid     (dec_valid),
    .dec_first     (dec_first),
    .dec_last      (dec_last),
    .dec_vector    (dec_vector),
    .dec_info      (dec_info),
    .best_valid    (best_valid),
    .best_first    (best_first),
    .best_last     (best_last),
    .best_state    (best_state),
    .snap_valid    (snap_valid),
    .snap_info     (snap_info),
    .snap_ga_i     (snap_ga_i),
    .snap_ga_q     (snap_ga_q),
    .snap_gb_i     (snap_gb_i),
    .snap_gb_q     (snap_gb_q),
    .snap_tau      (snap_tau),
    .snap_tau_seed (snap_tau_seed)
  );

  // ------------------------------------------------------------------
  // Decoded bits
  // ------------------------------------------------------------------

  stcd_survivor_memory #(
    .STATES (STATES)
  ) u_survivor_memory (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (test_enable),
    .dec_valid  (dec_valid),
    .dec_first  (dec_first),
    .dec_last   (dec_last),
    .dec_vector (dec_vector),
    .dec_info   (dec_info),
    .best_valid (best_valid),
    .best_first (best_first),
    .best_last  (best_last),
    .best_state (best_state),
    .word_valid (word_valid),
    .word_data  (word_data),
    .word_chan  (word_chan)
  );

  stcd_output_fifo u_output_fifo (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (test_enable),
    .word_valid         (word_valid),
    .word_data          (word_data),
    .word_chan          (word_chan),
    .fifo_reserve       (fifo_reserve),
    .fifo_reserve_words (fifo_reserve_words),
    .fifo_room          (fifo_room),
    .bit_valid          (bit_valid_q),
    .bit_ready          (bit_ready),
    .bit_data           (bit_data),
    .bit_chan           (bit_chan)
  );

  // ------------------------------------------------------------------
  // Register ring
  // ------------------------------------------------------------------

  stcd_ring_station u_ring_station (
    .ring_clk           (ring_clk),
    .ring_rst           (ring_rst),
    .scan_en            (test_enable),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid_q),
    .ring_out_data      (ring_out_data),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .request_overrun    (request_overrun),
    .acknowledge_toggle (acknowledge_toggle),
    .response_data      (response_data),
    .response_status    (response_status),
    .ring_clearing      (ring_clearing),
    .ring_cleared       (ring_cleared),
    .core_clearing      (core_clearing),
    .core_cleared       (core_cleared)
  );

  stcd_ring_link u_ring_link (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (test_enable),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .request_overrun    (request_overrun),
    .acknowledge_toggle (acknowledge_toggle),
    .response_data      (response_data),
    .response_status    (response_status),
    .ring_clearing      (ring_clearing),
    .ring_cleared       (ring_cleared),
    .core_clearing      (core_clearing),
    .core_cleared       (core_cleared),
    .acc_valid          (acc_valid),
    .acc_write          (acc_write),
    .acc_addr           (acc_addr),
    .acc_wdata          (acc_wdata),
    .acc_overrun        (acc_overrun),
    .acc_done           (acc_done),
    .acc_rdata          (acc_rdata),
    .acc_status         (acc_status)
  );

  stcd_register_file u_register_file (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (test_enable),
    .acc_valid     (acc_valid),
    .acc_write     (acc_write),
    .acc_addr      (acc_addr),
    .acc_wdata     (acc_wdata),
    .acc_overrun   (acc_overrun),
    .acc_done      (acc_done),
    .acc_rdata     (acc_rdata),
    .acc_status    (acc_status),
    .cfg_nlen      (cfg_nlen),
    .cfg_plen      (cfg_plen),
    .cfg_mu        (cfg_mu),
    .cfg_ka        (cfg_ka),
    .cfg_kb        (cfg_kb),
    .cfg_bank      (cfg_bank),
    .pilot_a0      (pilot_a0),
    .pilot_b0      (pilot_b0),
    .pilot_a1      (pilot_a1),
    .pilot_b1      (pilot_b1),
    .bank_in_use   (bank_in_use),
    .snap_valid    (snap_valid),
    .snap_info     (snap_info),
    .snap_ga_i     (snap_ga_i),
    .snap_ga_q     (snap_ga_q),
    .snap_gb_i     (snap_gb_i),
    .snap_gb_q     (snap_gb_q),
    .snap_tau      (snap_tau),
    .snap_tau_seed (snap_tau_seed)
  );

  // ------------------------------------------------------------------
  // Handshake outputs
  // ------------------------------------------------------------------

  // The internal resets are flip-flop outputs, so these fall only just
  // after an edge and never in a neighbour's setup window.
  assign smp_ready      = smp_ready_q & ~rst;
  assign bit_valid      = bit_valid_q & ~rst;
  assign ring_out_valid = ring_out_valid_q & ~ring_rst;

endmodule
