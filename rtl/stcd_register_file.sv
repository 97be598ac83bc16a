// ==========================================================================
// stcd_register_file.sv : ring registers, pilot tables and readback
// ==========================================================================

module stcd_register_file (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        acc_valid,
  input  logic        acc_write,
  input  logic [7:0]  acc_addr,
  input  logic [7:0]  acc_wdata,
  input  logic        acc_overrun,
  output logic        acc_done,
  output logic [7:0]  acc_rdata,
  output logic [1:0]  acc_status,

  output logic [3:0]  cfg_nlen,
  output logic [3:0]  cfg_plen,
  output logic [3:0]  cfg_mu,
  output logic [15:0] cfg_ka,
  output logic [15:0] cfg_kb,
  output logic        cfg_bank,

  output logic [63:0] pilot_a0,
  output logic [63:0] pilot_b0,
  output logic [63:0] pilot_a1,
  output logic [63:0] pilot_b1,
  input  logic [1:0]  bank_in_use,

  input  logic        snap_valid,
  input  logic [14:0] snap_info,
  input  logic [9:0]  snap_ga_i,
  input  logic [9:0]  snap_ga_q,
  input  logic [9:0]  snap_gb_i,
  input  logic [9:0]  snap_gb_q,
  input  logic [2:0]  snap_tau,
  input  logic [2:0]  snap_tau_seed
);

  // ------------------------------------------------------------------
  // Address decode
  // ------------------------------------------------------------------

  localparam logic [7:0] NLEN_ADDRESS   = 8'h01;
  localparam logic [7:0] COMMIT_ADDRESS = 8'h08;
  localparam logic [7:0] STATUS_ADDRESS = 8'h09;

  // KB_HI down to STEP
  localparam logic [7:0][7:0] STAGING_RESET = {8'h0B, 8'h00, 8'h0B, 8'h00, 8'h00, 8'h00, 8'h0F, 8'h06};

  logic       staging_hit;
  logic       commit_hit;
  logic       status_hit;
  logic       pilot_hit;
  logic       readback_hit;
  logic [4:0] pilot_index;
  logic [1:0] readback_channel;
  logic [3:0] readback_offset;
  logic       write;
  logic       read;
  logic       nlen_zero;
  logic       commit_allowed;
  logic       write_done;
  logic       staging_write;
  logic       commit;
  logic       pilot_write;
  logic       count_read;

  logic [7:0][7:0] staging_q;

  assign staging_hit      = acc_addr[7:3] == 5'b00000;
  assign commit_hit       = acc_addr == COMMIT_ADDRESS;
  assign status_hit       = acc_addr == STATUS_ADDRESS;
  assign pilot_hit        = (acc_addr[7:6] == 2'b00) & (acc_addr[5] ^ acc_addr[4]);
  assign readback_hit     = (acc_addr[7:6] == 2'b01) & (acc_addr[3:0] <= 4'd12);
  assign pilot_index      = {acc_addr[5], acc_addr[3:0]};
  assign readback_channel = acc_addr[5:4];
  assign readback_offset  = acc_addr[3:0];

  assign write = acc_valid & acc_write;
  assign read  = acc_valid & ~acc_write;

  // refusal rules
  assign nlen_zero      = (acc_addr == NLEN_ADDRESS) & (acc_wdata[3:0] == 4'd0);
  assign commit_allowed = staging_q[2][3:0] < staging_q[1][3:0];
  assign write_done     = (staging_hit & ~nlen_zero) |
                          (commit_hit & commit_allowed) |
                          (pilot_hit & ~bank_in_use[acc_addr[5]]);

  assign staging_write = write & staging_hit & ~nlen_zero;
  assign commit        = write & commit_hit & commit_allowed;
  assign pilot_write   = write & pilot_hit & ~bank_in_use[acc_addr[5]];
  assign count_read    = read & readback_hit & (readback_offset == 4'd0);

  // ------------------------------------------------------------------
  // Staging registers
  // ------------------------------------------------------------------

  for (genvar r = 0; r < 8; r++) begin : g_staging
    logic       staging_clk;
    logic [7:0] value_q;

    stcd_clock_gate u_gate (
      .clk       (clk),
      .enable    ((staging_write & (acc_addr[2:0] == r)) | rst),
      .scan_en   (scan_en),
      .gated_clk (staging_clk)
    );

    always_ff @(posedge staging_clk) begin
      if (rst)
        value_q <= STAGING_RESET[r];
      else
        value_q <= acc_wdata;
    end

    assign staging_q[r] = value_q;
  end

  // ------------------------------------------------------------------
  // Committed set
  // ------------------------------------------------------------------

  logic committed_clk;

  stcd_clock_gate u_committed_gate (
    .clk       (clk),
    .enable    (commit | rst),
    .scan_en   (scan_en),
    .gated_clk (committed_clk)
  );

  always_ff @(posedge committed_clk) begin
    if (rst) begin
      cfg_mu   <= STAGING_RESET[0][3:0];
      cfg_nlen <= STAGING_RESET[1][3:0];
      cfg_plen <= STAGING_RESET[2][3:0];
      cfg_bank <= STAGING_RESET[3][0];
      cfg_ka   <= {STAGING_RESET[5], STAGING_RESET[4]};
      cfg_kb   <= {STAGING_RESET[7], STAGING_RESET[6]};
    end else begin
      cfg_mu   <= staging_q[0][3:0];
      cfg_nlen <= staging_q[1][3:0];
      cfg_plen <= staging_q[2][3:0];
      cfg_bank <= staging_q[3][0];
      cfg_ka   <= {staging_q[5], staging_q[4]};
      cfg_kb   <= {staging_q[7], staging_q[6]};
    end
  end

  // ------------------------------------------------------------------
  // Pilot tables
  // ------------------------------------------------------------------

  logic [31:0][7:0] pilot_q;

  for (genvar b = 0; b < 32; b++) begin : g_pilot
    logic       pilot_clk;
    logic [7:0] value_q;

    stcd_clock_gate u_gate (
      .clk       (clk),
      .enable    ((pilot_write & (pilot_index == b)) | rst),
      .scan_en   (scan_en),
      .gated_clk (pilot_clk)
    );

    always_ff @(posedge pilot_clk) begin
      if (rst)
        value_q <= 8'h00;
      else
        value_q <= acc_wdata;
    end

    assign pilot_q[b] = value_q;
  end

  assign pilot_a0 = pilot_q[7:0];
  assign pilot_b0 = pilot_q[15:8];
  assign pilot_a1 = pilot_q[23:16];
  assign pilot_b1 = pilot_q[31:24];

  // ------------------------------------------------------------------
  // Readback
  // ------------------------------------------------------------------

  typedef struct packed {
    logic [9:0] ga_i;
    logic [9:0] ga_q;
    logic [9:0] gb_i;
    logic [9:0] gb_q;
    logic [2:0] tau;
    logic [2:0] tau_seed;
    logic [3:0] plen;
    logic [3:0] nlen;
    logic [3:0] mu;
    logic       bank;
  } readback_t;

  readback_t       snap_record;
  logic [3:0][7:0] count_q;
  readback_t [3:0] holding_q;

  assign snap_record.ga_i     = snap_ga_i;
  assign snap_record.ga_q     = snap_ga_q;
  assign snap_record.gb_i     = snap_gb_i;
  assign snap_record.gb_q     = snap_gb_q;
  assign snap_record.tau      = snap_tau;
  assign snap_record.tau_seed = snap_tau_seed;
  assign snap_record.nlen     = snap_info[12:9];
  assign snap_record.plen     = snap_info[8:5];
  assign snap_record.mu       = snap_info[4:1];
  assign snap_record.bank     = snap_info[0];

  for (genvar c = 0; c < 4; c++) begin : g_channel
    logic       snapshot_clk;
    logic       holding_clk;
    logic [7:0] frame_count_q;
    readback_t  record_q;
    readback_t  held_q;

    // frame end of this channel
    stcd_clock_gate u_snapshot_gate (
      .clk       (clk),
      .enable    ((snap_valid & (snap_info[14:13] == c)) | rst),
      .scan_en   (scan_en),
      .gated_clk (snapshot_clk)
    );

    always_ff @(posedge snapshot_clk) begin
      if (rst) begin
        frame_count_q <= 8'h00;
        record_q      <= '0;
      end else begin
        frame_count_q <= frame_count_q + 8'h01;
        record_q      <= snap_record;
      end
    end

    // read of the frame count
    stcd_clock_gate u_holding_gate (
      .clk       (clk),
      .enable    ((count_read & (readback_channel == c)) | rst),
      .scan_en   (scan_en),
      .gated_clk (holding_clk)
    );

    always_ff @(posedge holding_clk) begin
      if (rst)
        held_q <= '0;
      else
        held_q <= record_q;
    end

    assign count_q[c]   = frame_count_q;
    assign holding_q[c] = held_q;
  end

  // ------------------------------------------------------------------
  // Read data
  // ------------------------------------------------------------------

  readback_t  held;
  logic [7:0] readback_byte;
  logic [7:0] read_data;
  logic       read_done;

  assign held = holding_q[readback_channel];

  always_comb begin
    case (readback_offset)
      4'd0:    readback_byte = count_q[readback_channel];
      4'd1:    readback_byte = held.ga_i[7:0];
      4'd2:    readback_byte = {{6{held.ga_i[9]}}, held.ga_i[9:8]};
      4'd3:    readback_byte = held.ga_q[7:0];
      4'd4:    readback_byte = {{6{held.ga_q[9]}}, held.ga_q[9:8]};
      4'd5:    readback_byte = held.gb_i[7:0];
      4'd6:    readback_byte = {{6{held.gb_i[9]}}, held.gb_i[9:8]};
      4'd7:    readback_byte = held.gb_q[7:0];
      4'd8:    readback_byte = {{6{held.gb_q[9]}}, held.gb_q[9:8]};
      4'd9:    readback_byte = {{5{held.tau[2]}}, held.tau};
      4'd10:   readback_byte = {{5{held.tau_seed[2]}}, held.tau_seed};
      4'd11:   readback_byte = {held.plen, held.nlen};
      4'd12:   readback_byte = {held.mu, 3'b000, held.bank};
      default: readback_byte = 8'h00;
    endcase
  end

  // COMMIT reads as 0, and refused reads return 0
  always_comb begin
    read_data = 8'h00;
    if (staging_hit)
      read_data = staging_q[acc_addr[2:0]];
    if (status_hit)
      read_data = {acc_overrun, 5'b00000, bank_in_use};
    if (pilot_hit)
      read_data = pilot_q[pilot_index];
    if (readback_hit)
      read_data = readback_byte;
  end

  assign read_done = staging_hit | commit_hit | status_hit | pilot_hit | readback_hit;

  always_ff @(posedge clk) begin
    if (rst)
      acc_done <= 1'b0;
    else
      acc_done <= acc_valid;
  end

  always_ff @(posedge clk) begin
    acc_rdata  <= read_data;
    acc_status <= (acc_write ? write_done : read_done) ? 2'd0 : 2'd3;
  end

endmodule
