// ==========================================================================
// stcd_block_trace.sv : converged block decision reads and bit packing
// ==========================================================================

module stcd_block_trace #(
    parameter  int STATES = 16,
    localparam int SW     = stcd_pkg::state_width(STATES)
) (
    input  logic             clk,
    input  logic             rst,
    input  logic             scan_en,
    input  logic             job_valid,
    input  logic             job_data,
    input  logic             job_tail,
    input  logic [SW-1:0]    job_pointer,
    input  logic [6:0]       job_block,
    input  logic [1:0]       job_chan,
    output logic             job_take,
    output logic [2:0]       tail_index,
    input  logic [SW-1:0]    tail_pointer,
    output logic             tail_busy,
    input  logic             write_valid,
    input  logic [1:0]       write_bank,
    output logic [3:0]       read_en,
    output logic [7:0]       read_address,
    input  logic [3:0][31:0] read_data,
    output logic             word_valid,
    output logic [31:0]      word_data,
    output logic [1:0]       word_chan
);

    // ----------------------------------------------------------------------
    // Read issue
    // ----------------------------------------------------------------------

    // A block is read from its step 8j + 7 down to 8j + 2. The state after
    // step 8j + 1 already holds a(8j) in bit SW-2, so the last vector of the
    // block is never needed.
    logic          busy;
    logic [2:0]    read_step;
    logic          tail_next;
    logic          tail_active;
    logic [2:0]    tail_block;
    logic [6:0]    block;
    logic [SW-1:0] pointer;
    logic [1:0]    chan;
    logic          stall;
    logic          issue;
    logic          block_done;
    logic          tail_continue;
    logic          block_start;
    logic          control_clk;
    logic          block_clk;
    logic          chan_clk;

    // The decision write owns its bank for the cycle
    assign stall = busy & write_valid & (write_bank == block[1:0]);
    assign issue = busy & ~stall;
    assign block_done = issue & (read_step == 3'd5);

    assign tail_continue = tail_next | (tail_active & (tail_block != 3'd7));
    assign job_take = job_valid & (~busy | (block_done & ~tail_continue));
    assign block_start = (block_done & tail_continue) | job_take;
    assign tail_index = tail_active ? tail_block + 3'd1 : 3'd0;
    assign tail_busy = tail_next | tail_active;

    stcd_clock_gate u_control_gate (
        .clk       (clk),
        .enable    (issue | job_take | rst),
        .scan_en   (scan_en),
        .gated_clk (control_clk)
    );

    always_ff @(posedge control_clk) begin
        if (rst) begin
            busy        <= 1'b0;
            tail_next   <= 1'b0;
            tail_active <= 1'b0;
            read_step   <= '0;
        end
        else if (block_done & tail_continue) begin
            tail_next   <= 1'b0;
            tail_active <= 1'b1;
            read_step   <= '0;
        end
        else if (job_take) begin
            busy        <= 1'b1;
            tail_next   <= job_data & job_tail;
            tail_active <= ~job_data;
            read_step   <= '0;
        end
        else if (block_done) begin
            busy        <= 1'b0;
            tail_next   <= 1'b0;
            tail_active <= 1'b0;
            read_step   <= '0;
        end
        else begin
            read_step   <= read_step + 3'd1;
        end
    end

    stcd_clock_gate u_block_gate (
        .clk       (clk),
        .enable    (block_start | rst),
        .scan_en   (scan_en),
        .gated_clk (block_clk)
    );

    always_ff @(posedge block_clk) begin
        if (block_done & tail_continue) begin
            block      <= block + 7'd1;
            pointer    <= tail_pointer;
            tail_block <= tail_index;
        end
        else begin
            block      <= job_data ? job_block : job_block + 7'd1;
            pointer    <= job_data ? job_pointer : tail_pointer;
            tail_block <= '0;
        end
    end

    stcd_clock_gate u_chan_gate (
        .clk       (clk),
        .enable    (job_take | rst),
        .scan_en   (scan_en),
        .gated_clk (chan_clk)
    );

    always_ff @(posedge chan_clk)
        chan <= job_chan;

    for (genvar b = 0; b < 4; b++) begin : bank_read
        assign read_en[b] = issue & (block[1:0] == 2'(b));
    end

    assign read_address = {block[6:2], 3'd7 - read_step};

    // ----------------------------------------------------------------------
    // Data stage
    // ----------------------------------------------------------------------

    logic          data_valid;
    logic [2:0]    data_step;
    logic [1:0]    data_bank;
    logic [SW-1:0] data_pointer;
    logic          data_word_end;
    logic [1:0]    data_chan;

    always_ff @(posedge clk) begin
        if (rst)
            data_valid <= 1'b0;
        else
            data_valid <= issue;
    end

    always_ff @(posedge clk) begin
        data_step     <= read_step;
        data_bank     <= block[1:0];
        data_pointer  <= pointer;
        data_word_end <= block[2:0] == 3'd7;
        data_chan     <= chan;
    end

    // ----------------------------------------------------------------------
    // Trace
    // ----------------------------------------------------------------------

    logic [31:0]   selected;
    logic [SW-1:0] state_now;
    logic [SW-1:0] state_next;
    logic [1:0]    choice;
    logic [SW-1:0] trace_state;
    logic [4:0]    decoded;
    logic [3:0]    nibble;
    logic          block_end;
    logic          word_end;
    logic          trace_clk;

    assign selected = read_data[data_bank];
    assign state_now = (data_step == 3'd0) ? data_pointer : trace_state;
    assign choice = selected[2*state_now +: 2];
    assign state_next = SW'(stcd_pkg::pred_state(int'(state_now), int'(choice), STATES));

    stcd_clock_gate u_trace_gate (
        .clk       (clk),
        .enable    (data_valid | rst),
        .scan_en   (scan_en),
        .gated_clk (trace_clk)
    );

    // decoded[4:0] collects a(8j + 6) down to a(8j + 2)
    always_ff @(posedge trace_clk) begin
        trace_state <= state_next;
        decoded     <= {decoded[3:0], state_next[SW-1]};
    end

    // ----------------------------------------------------------------------
    // Bit packing
    // ----------------------------------------------------------------------

    // Blocks arrive oldest first and a word holds eight of them, so each
    // nibble enters at the top and the first reaches bits 3:0.
    logic [27:0] partial;
    logic        partial_clk;
    logic        word_clk;

    assign nibble = {decoded[4], decoded[2], decoded[0], state_next[SW-2]};
    assign block_end = data_valid & (data_step == 3'd5);
    assign word_end = block_end & data_word_end;

    stcd_clock_gate u_partial_gate (
        .clk       (clk),
        .enable    (block_end | rst),
        .scan_en   (scan_en),
        .gated_clk (partial_clk)
    );

    always_ff @(posedge partial_clk)
        partial <= {nibble, partial[27:4]};

    always_ff @(posedge clk) begin
        if (rst)
            word_valid <= 1'b0;
        else
            word_valid <= word_end;
    end

    stcd_clock_gate u_word_gate (
        .clk       (clk),
        .enable    (word_end | rst),
        .scan_en   (scan_en),
        .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
        word_data <= {nibble, partial};
        word_chan <= data_chan;
    end

endmodule
