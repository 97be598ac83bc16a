// ==========================================================================
// stcd_ring_station.sv : register ring station and request toggle
// ==========================================================================

module stcd_ring_station (
  input  logic       ring_clk,
  input  logic       ring_rst,
  input  logic       scan_en,

  input  logic       ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic       ring_out_valid,
  output logic [7:0] ring_out_data,

  output logic       request_toggle,
  output logic       request_write,
  output logic [7:0] request_address,
  output logic [7:0] request_data,
  output logic       request_overrun,

  input  logic       acknowledge_toggle,
  input  logic [7:0] response_data,
  input  logic [1:0] response_status,

  output logic       ring_clearing,
  output logic       ring_cleared,
  input  logic       core_clearing,
  input  logic       core_cleared
);

  typedef enum logic [1:0] {
    SLOT_IDLE,
    SLOT_ISSUE,
    SLOT_WAIT,
    SLOT_ANSWER
  } slot_t;

  localparam logic [7:0] STATUS_ADDRESS = 8'h09;

  // ------------------------------------------------------------------
  // Synchronisers
  // ------------------------------------------------------------------

  logic acknowledge_sync;
  logic core_clearing_sync;
  logic core_cleared_sync;

  stcd_sync2 u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge_toggle),
    .q   (acknowledge_sync)
  );

  stcd_sync2 u_core_clearing_sync (
    .clk (ring_clk),
    .d   (core_clearing),
    .q   (core_clearing_sync)
  );

  stcd_sync2 u_core_cleared_sync (
    .clk (ring_clk),
    .d   (core_cleared),
    .q   (core_cleared_sync)
  );

  // ------------------------------------------------------------------
  // Reset handshake
  // ------------------------------------------------------------------

  logic clearing_q;
  logic waiting_q;
  logic cleared_q;

  // The flag goes up only once the core has let go of its previous echo,
  // and comes down once the core echoes it and the ring reset has ended.
  always_ff @(posedge ring_clk) begin
    if (core_cleared_sync)
      clearing_q <= clearing_q & ring_rst;
    else
      clearing_q <= clearing_q | ring_rst | waiting_q;
  end

  always_ff @(posedge ring_clk) begin
    waiting_q <= ring_rst | (waiting_q & ~(clearing_q & core_cleared_sync));
  end

  // echo of the core flag, sent after the request toggle has cleared
  always_ff @(posedge ring_clk) begin
    if (ring_rst)
      cleared_q <= 1'b0;
    else
      cleared_q <= core_clearing_sync;
  end

  assign ring_clearing = clearing_q;
  assign ring_cleared  = cleared_q;

  // ------------------------------------------------------------------
  // Acknowledge detector
  // ------------------------------------------------------------------

  logic hold;
  logic hold_q;
  logic armed_q;
  logic acknowledge_seen_q;
  logic acknowledge_event;

  assign hold = ring_rst | waiting_q | core_cleared_sync | core_clearing_sync;

  // The detector stays disarmed for two cycles after a hold, because the
  // toggle and the flag that ends the hold can leave their synchronisers
  // one cycle apart.
  always_ff @(posedge ring_clk) begin
    hold_q             <= hold;
    armed_q            <= ~hold & ~hold_q;
    acknowledge_seen_q <= acknowledge_sync;
  end

  assign acknowledge_event = armed_q & ~hold & (acknowledge_sync ^ acknowledge_seen_q);

  // ------------------------------------------------------------------
  // Packet parser
  // ------------------------------------------------------------------

  logic [1:0] in_index_q;
  logic       in_lost_q;
  logic [7:0] previous_byte_q;
  logic       older_write_q;
  logic       own_q;
  logic       own_now;
  logic       own_complete;
  logic       cancel_first;
  logic       forward_valid;

  // The byte position keeps counting through a ring reset, so that the
  // station finds the packet boundaries again when the reset ends.
  always_ff @(posedge ring_clk) begin
    if (ring_in_valid)
      in_index_q <= in_index_q + 2'd1;
    else
      in_index_q <= 2'd0;
  end

  // rest of a packet that began during a reset
  always_ff @(posedge ring_clk) begin
    in_lost_q <= ring_in_valid & (in_index_q != 2'd3) & (ring_rst | in_lost_q);
  end

  always_ff @(posedge ring_clk) begin
    previous_byte_q <= ring_in_data;
    older_write_q   <= previous_byte_q[0];
  end

  // request with hop count 0
  assign own_now = ring_in_valid & ~in_lost_q & (previous_byte_q == 8'h00) & ~ring_in_data[7];

  always_ff @(posedge ring_clk) begin
    if (in_index_q == 2'd1)
      own_q <= own_now;
    else if (in_index_q == 2'd0)
      own_q <= 1'b0;
  end

  assign own_complete = ring_in_valid & (in_index_q == 2'd3) & own_q & ~ring_rst;
  assign cancel_first = (in_index_q == 2'd1) & own_now;

  always_comb begin
    forward_valid = ring_in_valid & ~in_lost_q;
    if (cancel_first)
      forward_valid = 1'b0;
    if (in_index_q[1] && own_q)
      forward_valid = 1'b0;
  end

  // Every byte waits one cycle in previous_byte_q, so that the hop count
  // is passed on only once the command byte shows whether it belongs to a
  // request and whether that request is for this station.
  logic       stage_valid_q;
  logic       pass_valid;
  logic [7:0] pass_data;

  always_ff @(posedge ring_clk) begin
    if (ring_rst)
      stage_valid_q <= 1'b0;
    else
      stage_valid_q <= forward_valid;
  end

  assign pass_valid = stage_valid_q & ~cancel_first;

  // hop count of a request passing through
  always_comb begin
    pass_data = previous_byte_q;
    if (in_index_q == 2'd1 && ring_in_valid && !ring_in_data[7] && previous_byte_q != 8'h00)
      pass_data = previous_byte_q - 8'd1;
  end

  // ------------------------------------------------------------------
  // Request slot
  // ------------------------------------------------------------------

  slot_t slot_q;
  slot_t slot_next;
  logic  accept;
  logic  issue;
  logic  answer_load;
  logic  answer_last;
  logic  overrun_q;
  logic  overrun_restore;
  logic  status_read;
  logic  request_clk;

  // A new request may take the slot in the cycle that sends the last byte
  // of the previous answer.
  assign accept = own_complete & ((slot_q == SLOT_IDLE) | answer_last);
  assign issue  = (slot_q == SLOT_ISSUE) & armed_q & ~hold;

  assign answer_load = ((slot_q == SLOT_ISSUE) & core_clearing_sync) |
                       ((slot_q == SLOT_WAIT) & (core_clearing_sync | acknowledge_event));

  always_comb begin
    slot_next = slot_q;
    case (slot_q)
      SLOT_IDLE: begin
        if (accept)
          slot_next = SLOT_ISSUE;
      end
      SLOT_ISSUE: begin
        if (core_clearing_sync)
          slot_next = SLOT_ANSWER;
        else if (issue)
          slot_next = SLOT_WAIT;
      end
      SLOT_WAIT: begin
        if (answer_load)
          slot_next = SLOT_ANSWER;
      end
      default: begin
        if (accept)
          slot_next = SLOT_ISSUE;
        else if (answer_last)
          slot_next = SLOT_IDLE;
      end
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst)
      slot_q <= SLOT_IDLE;
    else
      slot_q <= slot_next;
  end

  // held for the core from the toggle until the acknowledge
  stcd_clock_gate u_request_gate (
    .clk       (ring_clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write   <= older_write_q;
    request_address <= previous_byte_q;
    request_data    <= ring_in_data;
    request_overrun <= overrun_q;
  end

  // ------------------------------------------------------------------
  // Overrun flag
  // ------------------------------------------------------------------

  // A read of STATUS takes the flag with it. An answer of status 1 made no
  // access, so the flag is put back.
  assign status_read     = ~older_write_q & (previous_byte_q == STATUS_ADDRESS);
  assign overrun_restore = (slot_q == SLOT_ISSUE) & core_clearing_sync & request_overrun &
                           ~request_write & (request_address == STATUS_ADDRESS);

  always_ff @(posedge ring_clk) begin
    if (ring_rst)
      overrun_q <= 1'b0;
    else
      overrun_q <= (own_complete & ~accept) | overrun_restore | (overrun_q & ~(accept & status_read));
  end

  // ------------------------------------------------------------------
  // Request toggle
  // ------------------------------------------------------------------

  logic toggle_q;

  // Neither reset touches the toggle. It returns to 0 only once the core
  // has shown that it no longer watches it.
  always_ff @(posedge ring_clk) begin
    if (core_clearing_sync | core_cleared_sync)
      toggle_q <= 1'b0;
    else
      toggle_q <= toggle_q ^ issue;
  end

  assign request_toggle = toggle_q;

  // ------------------------------------------------------------------
  // Answer
  // ------------------------------------------------------------------

  logic [1:0] answer_status_q;
  logic [7:0] answer_data_q;
  logic       answer_clk;

  stcd_clock_gate u_answer_gate (
    .clk       (ring_clk),
    .enable    (answer_load),
    .scan_en   (scan_en),
    .gated_clk (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (slot_q == SLOT_ISSUE) begin
      answer_status_q <= 2'd1;
      answer_data_q   <= 8'h00;
    end else if (core_clearing_sync) begin
      answer_status_q <= 2'd2;
      answer_data_q   <= 8'h00;
    end else begin
      answer_status_q <= response_status;
      answer_data_q   <= response_data;
    end
  end

  // ------------------------------------------------------------------
  // Output
  // ------------------------------------------------------------------

  logic             out_valid_q;
  logic [7:0]       out_data_q;
  logic [1:0]       out_index_q;
  logic             delayed_q;
  logic [3:0]       line_valid_q;
  logic [3:0][7:0]  line_data_q;
  logic             sending_q;
  logic [1:0]       send_index_q;

  logic             out_boundary;
  logic             line_empty;
  logic             answer_start;
  logic             direct;
  logic             delayed_next;
  logic             next_valid;
  logic [7:0]       next_data;
  logic [7:0]       answer_byte;

  // An answer starts only after a whole packet or a gap, and only with
  // nothing waiting in the delay line. Bytes that arrive meanwhile pass
  // through the line and leave four cycles late.
  assign out_boundary = ~out_valid_q | (out_index_q == 2'd3);
  assign line_empty   = ~|line_valid_q;
  assign answer_start = (slot_q == SLOT_ANSWER) & ~sending_q & out_boundary & (~delayed_q | line_empty);
  assign answer_last  = sending_q & (send_index_q == 2'd3);
  assign direct       = ~delayed_q | (line_empty & out_boundary);
  assign delayed_next = answer_start | sending_q | ~direct;

  always_comb begin
    case (send_index_q)
      2'd1:    answer_byte = {2'b10, answer_status_q, 3'b000, request_write};
      2'd2:    answer_byte = request_address;
      2'd3:    answer_byte = request_write ? request_data : answer_data_q;
      default: answer_byte = 8'h00;
    endcase
  end

  always_comb begin
    if (answer_start) begin
      next_valid = 1'b1;
      next_data  = 8'h00;
    end else if (sending_q) begin
      next_valid = 1'b1;
      next_data  = answer_byte;
    end else if (direct) begin
      next_valid = pass_valid;
      next_data  = pass_data;
    end else begin
      next_valid = line_valid_q[3];
      next_data  = line_data_q[3];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      out_valid_q  <= 1'b0;
      out_data_q   <= 8'h00;
      out_index_q  <= 2'd0;
      delayed_q    <= 1'b0;
      line_valid_q <= 4'b0000;
      sending_q    <= 1'b0;
      send_index_q <= 2'd0;
    end else begin
      out_valid_q  <= next_valid;
      out_data_q   <= next_valid ? next_data : 8'h00;
      out_index_q  <= out_boundary ? 2'd0 : out_index_q + 2'd1;
      delayed_q    <= delayed_next;
      line_valid_q <= {line_valid_q[2:0], pass_valid & delayed_next};
      sending_q    <= answer_start | (sending_q & ~answer_last);
      send_index_q <= answer_start ? 2'd1 : send_index_q + 2'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    line_data_q <= {line_data_q[2:0], pass_data};
  end

  assign ring_out_valid = out_valid_q;
  assign ring_out_data  = out_data_q;

endmodule
