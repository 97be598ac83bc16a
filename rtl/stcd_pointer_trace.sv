// ==========================================================================
// stcd_pointer_trace.sv : best-state pointer walk over eight tables
// ==========================================================================

module stcd_pointer_trace #(
    parameter  int STATES = 16,
    localparam int SW     = stcd_pkg::state_width(STATES)
) (
    input  logic          clk,
    input  logic          rst,
    input  logic          scan_en,
    input  logic          best_valid,
    input  logic          best_first,
    input  logic          best_last,
    input  logic [SW-1:0] best_state,
    input  logic [1:0]    frame_chan,
    input  logic [3:0]    frame_plen,
    input  logic [3:0]    table_write_slot,
    output logic [3:0]    table_slot,
    output logic [SW-1:0] table_state,
    input  logic [SW-1:0] table_ancestor,
    output logic          job_valid,
    output logic          job_data,
    output logic          job_tail,
    output logic [SW-1:0] job_pointer,
    output logic [6:0]    job_block,
    output logic [1:0]    job_chan,
    input  logic          job_take,
    input  logic [2:0]    tail_index,
    output logic [SW-1:0] tail_pointer,
    input  logic          tail_busy
);

    localparam int TABLES = 9;

    function automatic logic [3:0] next_slot(input logic [3:0] slot);
        return (slot == 4'(TABLES - 1)) ? 4'd0 : slot + 4'd1;
    endfunction

    function automatic logic [3:0] previous_slot(input logic [3:0] slot);
        return (slot == 4'd0) ? 4'(TABLES - 1) : slot - 4'd1;
    endfunction

    // ----------------------------------------------------------------------
    // Input registers
    // ----------------------------------------------------------------------

    logic          best_valid_q;
    logic          best_first_q;
    logic          best_last_q;
    logic [SW-1:0] best_state_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            best_valid_q <= 1'b0;
            best_first_q <= 1'b0;
            best_last_q  <= 1'b0;
        end
        else begin
            best_valid_q <= best_valid;
            best_first_q <= best_valid & best_first;
            best_last_q  <= best_valid & best_last;
        end
    end

    always_ff @(posedge clk)
        best_state_q <= best_state;

    // ----------------------------------------------------------------------
    // Step count and table slot
    // ----------------------------------------------------------------------

    logic [9:0] step_count;
    logic [3:0] best_slot;
    logic       block_end;
    logic       step_clk;
    logic       slot_clk;

    assign block_end = best_valid_q & (step_count[2:0] == 3'd7);

    stcd_clock_gate u_step_gate (
        .clk       (clk),
        .enable    (best_valid_q | rst),
        .scan_en   (scan_en),
        .gated_clk (step_clk)
    );

    always_ff @(posedge step_clk) begin
        if (rst)
            step_count <= '0;
        else
            step_count <= step_count + 10'd1;
    end

    stcd_clock_gate u_slot_gate (
        .clk       (clk),
        .enable    (block_end | rst),
        .scan_en   (scan_en),
        .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
        if (rst)
            best_slot <= '0;
        else
            best_slot <= next_slot(best_slot);
    end

    // ----------------------------------------------------------------------
    // Frame fields
    // ----------------------------------------------------------------------

    logic [6:0] frame_base;
    logic [1:0] trace_chan;
    logic [3:0] trace_plen;
    logic       frame_clk;

    stcd_clock_gate u_frame_gate (
        .clk       (clk),
        .enable    (best_first_q | rst),
        .scan_en   (scan_en),
        .gated_clk (frame_clk)
    );

    always_ff @(posedge frame_clk) begin
        frame_base <= step_count[9:3];
        trace_chan <= frame_chan;
        trace_plen <= frame_plen;
    end

    // ----------------------------------------------------------------------
    // Walk start
    // ----------------------------------------------------------------------

    logic [6:0] frame_block;
    logic       data_block;
    logic       start_walk;

    assign frame_block = step_count[9:3] - frame_base;

    // Block m - 8 is data when m >= P / 8 + 8
    assign data_block = {1'b0, frame_block} >= ({1'b0, trace_plen, 3'b000} + 8'd16);

    assign start_walk = block_end & (data_block | best_last_q);

    // ----------------------------------------------------------------------
    // Pointer walk
    // ----------------------------------------------------------------------

    logic          walk_active;
    logic [2:0]    walk_step;
    logic [SW-1:0] walk_pointer;
    logic [3:0]    walk_slot;
    logic          walk_final;
    logic          walk_data;
    logic [6:0]    walk_block;
    logic [1:0]    walk_chan;
    logic          walk_done;
    logic          walk_clk;

    assign walk_done = walk_active & (walk_step == 3'd7);

    stcd_clock_gate u_walk_gate (
        .clk       (clk),
        .enable    (start_walk | walk_active | rst),
        .scan_en   (scan_en),
        .gated_clk (walk_clk)
    );

    always_ff @(posedge walk_clk) begin
        if (rst) begin
            walk_active <= 1'b0;
            walk_step   <= '0;
        end
        else if (start_walk) begin
            walk_active <= 1'b1;
            walk_step   <= '0;
        end
        else begin
            walk_active <= ~walk_done;
            walk_step   <= walk_step + 3'd1;
        end
    end

    always_ff @(posedge walk_clk) begin
        if (start_walk) begin
            walk_pointer <= best_state_q;
            walk_slot    <= best_slot;
            walk_final   <= best_last_q;
            walk_data    <= data_block;
            walk_block   <= step_count[9:3] - 7'd8;
            walk_chan    <= trace_chan;
        end
        else begin
            walk_pointer <= table_ancestor;
            walk_slot    <= previous_slot(walk_slot);
        end
    end

    assign table_slot  = walk_slot;
    assign table_state = walk_pointer;

    // ----------------------------------------------------------------------
    // Tail pointers
    // ----------------------------------------------------------------------

    // The final walk passes the last state of every tail block, newest
    // first, so after eight shifts entry k holds that of tail block k.
    logic [SW-1:0] tail [8];
    logic          tail_clk;

    stcd_clock_gate u_tail_gate (
        .clk       (clk),
        .enable    ((walk_active & walk_final) | rst),
        .scan_en   (scan_en),
        .gated_clk (tail_clk)
    );

    always_ff @(posedge tail_clk) begin
        tail[0] <= walk_pointer;
        for (int k = 1; k < 8; k++)
            tail[k] <= tail[k-1];
    end

    assign tail_pointer = tail[tail_index];

    // ----------------------------------------------------------------------
    // Job register
    // ----------------------------------------------------------------------

    logic job_load;
    logic job_valid_clk;
    logic job_clk;

    assign job_load = walk_done & (walk_data | walk_final);

    stcd_clock_gate u_job_valid_gate (
        .clk       (clk),
        .enable    (job_load | job_take | rst),
        .scan_en   (scan_en),
        .gated_clk (job_valid_clk)
    );

    always_ff @(posedge job_valid_clk) begin
        if (rst)
            job_valid <= 1'b0;
        else
            job_valid <= job_load;
    end

    stcd_clock_gate u_job_gate (
        .clk       (clk),
        .enable    (job_load | rst),
        .scan_en   (scan_en),
        .gated_clk (job_clk)
    );

    always_ff @(posedge job_clk) begin
        job_data    <= walk_data;
        job_tail    <= walk_final;
        job_pointer <= table_ancestor;
        job_block   <= walk_block;
        job_chan    <= walk_chan;
    end

    // ----------------------------------------------------------------------
    // Checks
    // ----------------------------------------------------------------------

    // Table m must be written when the walk reads it, and table m - 7 not
    // yet overwritten, which holds for a best-state latency of 0 to 8 cycles.
    assert property (@(posedge clk) disable iff (rst)
        (walk_active & (walk_step == 3'd0)) |->
            (table_write_slot == next_slot(walk_slot)) | (table_write_slot == next_slot(next_slot(walk_slot))));

    assert property (@(posedge clk) disable iff (rst)
        walk_done |-> (table_write_slot == walk_slot) | (table_write_slot == previous_slot(walk_slot)));

    assert property (@(posedge clk) disable iff (rst)
        job_load |-> ~job_valid | job_take);

    assert property (@(posedge clk) disable iff (rst)
        (walk_active & walk_final) |-> ~tail_busy);

endmodule
