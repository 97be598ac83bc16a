// ==========================================================================
// stcd_output_fifo.sv : output word FIFO, credits and bit port
// ==========================================================================

module stcd_output_fifo (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic        word_valid,
    input  logic [31:0] word_data,
    input  logic [1:0]  word_chan,
    input  logic        fifo_reserve,
    input  logic [3:0]  fifo_reserve_words,
    output logic [4:0]  fifo_room,
    output logic        bit_valid,
    input  logic        bit_ready,
    output logic [31:0] bit_data,
    output logic [1:0]  bit_chan
);

    // The port register holds the twentieth word, so the store needs 19
    localparam int DEPTH = stcd_pkg::FIFO_DEPTH;
    localparam int STORE = DEPTH - 1;

    function automatic logic [4:0] next_entry(input logic [4:0] index);
        return (index == 5'(STORE - 1)) ? 5'd0 : index + 5'd1;
    endfunction

    // ----------------------------------------------------------------------
    // Store
    // ----------------------------------------------------------------------

    logic [33:0] entry [STORE];
    logic [4:0]  write_pointer;
    logic [4:0]  read_pointer;
    logic [4:0]  count;
    logic        port_free;
    logic        port_load;
    logic        write_clk;
    logic        read_clk;
    logic        count_clk;

    assign port_free = ~bit_valid | bit_ready;
    assign port_load = port_free & (count != 5'd0);

    for (genvar e = 0; e < STORE; e++) begin : store_entry
        logic        entry_clk;
        logic [33:0] held;

        stcd_clock_gate u_entry_gate (
            .clk       (clk),
            .enable    ((word_valid & (write_pointer == 5'(e))) | rst),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk)
            held <= {word_chan, word_data};

        assign entry[e] = held;
    end

    stcd_clock_gate u_write_gate (
        .clk       (clk),
        .enable    (word_valid | rst),
        .scan_en   (scan_en),
        .gated_clk (write_clk)
    );

    always_ff @(posedge write_clk) begin
        if (rst)
            write_pointer <= '0;
        else
            write_pointer <= next_entry(write_pointer);
    end

    stcd_clock_gate u_read_gate (
        .clk       (clk),
        .enable    (port_load | rst),
        .scan_en   (scan_en),
        .gated_clk (read_clk)
    );

    always_ff @(posedge read_clk) begin
        if (rst)
            read_pointer <= '0;
        else
            read_pointer <= next_entry(read_pointer);
    end

    stcd_clock_gate u_count_gate (
        .clk       (clk),
        .enable    (word_valid | port_load | rst),
        .scan_en   (scan_en),
        .gated_clk (count_clk)
    );

    always_ff @(posedge count_clk) begin
        if (rst)
            count <= '0;
        else
            count <= count + 5'(word_valid) - 5'(port_load);
    end

    // ----------------------------------------------------------------------
    // Bit port
    // ----------------------------------------------------------------------

    logic        port_clk;
    logic [33:0] head;

    always_comb begin
        head = '0;
        for (int e = 0; e < STORE; e++)
            if (read_pointer == 5'(e))
                head = entry[e];
    end

    always_ff @(posedge clk) begin
        if (rst)
            bit_valid <= 1'b0;
        else
            bit_valid <= ~port_free | (count != 5'd0);
    end

    stcd_clock_gate u_port_gate (
        .clk       (clk),
        .enable    (port_load | rst),
        .scan_en   (scan_en),
        .gated_clk (port_clk)
    );

    always_ff @(posedge port_clk)
        {bit_chan, bit_data} <= head;

    // ----------------------------------------------------------------------
    // Credits
    // ----------------------------------------------------------------------

    // A pop returns its credit one cycle late, which only delays a frame
    // start and keeps bit_ready off the credit adder.
    logic pop_q;
    logic room_clk;

    always_ff @(posedge clk) begin
        if (rst)
            pop_q <= 1'b0;
        else
            pop_q <= bit_valid & bit_ready;
    end

    stcd_clock_gate u_room_gate (
        .clk       (clk),
        .enable    (fifo_reserve | pop_q | rst),
        .scan_en   (scan_en),
        .gated_clk (room_clk)
    );

    always_ff @(posedge room_clk) begin
        if (rst)
            fifo_room <= 5'(DEPTH);
        else if (fifo_reserve)
            fifo_room <= fifo_room - 5'(fifo_reserve_words) + 5'(pop_q);
        else
            fifo_room <= fifo_room + 5'd1;
    end

    // ----------------------------------------------------------------------
    // Checks
    // ----------------------------------------------------------------------

    assert property (@(posedge clk) disable iff (rst)
        word_valid |-> (count != 5'(STORE)) | port_load);

    assert property (@(posedge clk) disable iff (rst)
        fifo_reserve |-> (5'(fifo_reserve_words) <= fifo_room));

endmodule
