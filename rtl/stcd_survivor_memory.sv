// ==========================================================================
// stcd_survivor_memory.sv : decision store and pre-compiled pointer trace-back
// ==========================================================================

module stcd_survivor_memory #(
    parameter  int STATES = 16,
    localparam int SW     = stcd_pkg::state_width(STATES),
    localparam int DW     = 2 * STATES
) (
    input  logic          clk,
    input  logic          rst,
    input  logic          scan_en,
    input  logic          dec_valid,
    input  logic          dec_first,
    input  logic          dec_last,
    input  logic [DW-1:0] dec_vector,
    input  logic [14:0]   dec_info,
    input  logic          best_valid,
    input  logic          best_first,
    input  logic          best_last,
    input  logic [SW-1:0] best_state,
    output logic          word_valid,
    output logic [31:0]   word_data,
    output logic [1:0]    word_chan
);

    // ----------------------------------------------------------------------
    // Input registers
    // ----------------------------------------------------------------------

    logic          dec_valid_q;
    logic [DW-1:0] dec_vector_q;

    always_ff @(posedge clk) begin
        if (rst)
            dec_valid_q <= 1'b0;
        else
            dec_valid_q <= dec_valid;
    end

    always_ff @(posedge clk)
        dec_vector_q <= dec_vector;

    // Channel and pilot length of the frame entering the decision side
    stcd_pkg::frame_info_t info;
    logic [1:0]            frame_chan;
    logic [3:0]            frame_plen;
    logic                  frame_clk;

    assign info = dec_info;

    stcd_clock_gate u_frame_gate (
        .clk       (clk),
        .enable    ((dec_valid & dec_first) | rst),
        .scan_en   (scan_en),
        .gated_clk (frame_clk)
    );

    always_ff @(posedge frame_clk) begin
        frame_chan <= info.chan;
        frame_plen <= info.plen;
    end

    // ----------------------------------------------------------------------
    // Running step count
    // ----------------------------------------------------------------------

    // The count runs on across frames. Every frame is a multiple of 64
    // steps, so frames and blocks stay aligned to it.
    logic [9:0] step_count;
    logic       step_clk;

    stcd_clock_gate u_step_gate (
        .clk       (clk),
        .enable    (dec_valid_q | rst),
        .scan_en   (scan_en),
        .gated_clk (step_clk)
    );

    always_ff @(posedge step_clk) begin
        if (rst)
            step_count <= '0;
        else
            step_count <= step_count + 10'd1;
    end

    // ----------------------------------------------------------------------
    // Pointer exchange and walk
    // ----------------------------------------------------------------------

    logic [3:0]    table_slot;
    logic [SW-1:0] table_state;
    logic [SW-1:0] table_ancestor;
    logic [3:0]    table_write_slot;
    logic          job_valid;
    logic          job_data;
    logic          job_tail;
    logic [SW-1:0] job_pointer;
    logic [6:0]    job_block;
    logic [1:0]    job_chan;
    logic          job_take;
    logic [2:0]    tail_index;
    logic [SW-1:0] tail_pointer;
    logic          tail_busy;

    stcd_pointer_exchange #(
        .STATES (STATES)
    ) u_pointer_exchange (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .step_valid    (dec_valid_q),
        .block_first   (step_count[2:0] == 3'd0),
        .block_last    (step_count[2:0] == 3'd7),
        .decisions     (dec_vector_q),
        .read_slot     (table_slot),
        .read_state    (table_state),
        .read_ancestor (table_ancestor),
        .write_slot    (table_write_slot)
    );

    stcd_pointer_trace #(
        .STATES (STATES)
    ) u_pointer_trace (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (scan_en),
        .best_valid       (best_valid),
        .best_first       (best_first),
        .best_last        (best_last),
        .best_state       (best_state),
        .frame_chan       (frame_chan),
        .frame_plen       (frame_plen),
        .table_write_slot (table_write_slot),
        .table_slot       (table_slot),
        .table_state      (table_state),
        .table_ancestor   (table_ancestor),
        .job_valid        (job_valid),
        .job_data         (job_data),
        .job_tail         (job_tail),
        .job_pointer      (job_pointer),
        .job_block        (job_block),
        .job_chan         (job_chan),
        .job_take         (job_take),
        .tail_index       (tail_index),
        .tail_pointer     (tail_pointer),
        .tail_busy        (tail_busy)
    );

    // ----------------------------------------------------------------------
    // Block trace
    // ----------------------------------------------------------------------

    logic [1:0]       write_bank;
    logic [7:0]       write_address;
    logic [3:0]       read_en;
    logic [7:0]       read_address;
    logic [3:0][31:0] read_data;

    assign write_bank = step_count[4:3];
    assign write_address = {step_count[9:5], step_count[2:0]};

    stcd_block_trace #(
        .STATES (STATES)
    ) u_block_trace (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .job_valid    (job_valid),
        .job_data     (job_data),
        .job_tail     (job_tail),
        .job_pointer  (job_pointer),
        .job_block    (job_block),
        .job_chan     (job_chan),
        .job_take     (job_take),
        .tail_index   (tail_index),
        .tail_pointer (tail_pointer),
        .tail_busy    (tail_busy),
        .write_valid  (dec_valid_q),
        .write_bank   (write_bank),
        .read_en      (read_en),
        .read_address (read_address),
        .read_data    (read_data),
        .word_valid   (word_valid),
        .word_data    (word_data),
        .word_chan    (word_chan)
    );

    // ----------------------------------------------------------------------
    // Survivor RAMs
    // ----------------------------------------------------------------------

    // With 8 states the upper half of every word is written as 0
    logic [31:0]     write_data;
    logic [3:0]      write_en;
    logic [3:0][7:0] address;

    assign write_data = 32'(dec_vector_q);

    for (genvar b = 0; b < 4; b++) begin : bank_port
        assign write_en[b] = dec_valid_q & (write_bank == 2'(b));
        assign address[b] = write_en[b] ? write_address : read_address;
    end

    stcd_survivor_ram u_survivor_ram_0 (
        .clk        (clk),
        .read_en    (read_en[0]),
        .write_en   (write_en[0]),
        .address    (address[0]),
        .write_data (write_data),
        .read_data  (read_data[0])
    );

    stcd_survivor_ram u_survivor_ram_1 (
        .clk        (clk),
        .read_en    (read_en[1]),
        .write_en   (write_en[1]),
        .address    (address[1]),
        .write_data (write_data),
        .read_data  (read_data[1])
    );

    stcd_survivor_ram u_survivor_ram_2 (
        .clk        (clk),
        .read_en    (read_en[2]),
        .write_en   (write_en[2]),
        .address    (address[2]),
        .write_data (write_data),
        .read_data  (read_data[2])
    );

    stcd_survivor_ram u_survivor_ram_3 (
        .clk        (clk),
        .read_en    (read_en[3]),
        .write_en   (write_en[3]),
        .address    (address[3]),
        .write_data (write_data),
        .read_data  (read_data[3])
    );

    // ----------------------------------------------------------------------
    // Checks
    // ----------------------------------------------------------------------

    logic [5:0] input_step;

    assign input_step = step_count[5:0] + 6'(dec_valid_q);

    assert property (@(posedge clk) disable iff (rst)
        (dec_valid & dec_first) |-> (input_step[5:0] == 6'd0));

    assert property (@(posedge clk) disable iff (rst)
        (dec_valid & dec_last) |-> (input_step[5:0] == 6'd63));

endmodule
