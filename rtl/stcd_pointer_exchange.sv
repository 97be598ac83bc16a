// ==========================================================================
// stcd_pointer_exchange.sv : block ancestor exchange and pointer tables
// ==========================================================================

module stcd_pointer_exchange #(
    parameter  int STATES = 16,
    localparam int SW     = stcd_pkg::state_width(STATES),
    localparam int DW     = 2 * STATES
) (
    input  logic          clk,
    input  logic          rst,
    input  logic          scan_en,
    input  logic          step_valid,
    input  logic          block_first,
    input  logic          block_last,
    input  logic [DW-1:0] decisions,
    input  logic [3:0]    read_slot,
    input  logic [SW-1:0] read_state,
    output logic [SW-1:0] read_ancestor,
    output logic [3:0]    write_slot
);

    // Nine tables rather than eight, so that a pointer trace may start up to
    // eight cycles after its table is written. This is the room left for the
    // best state's latency behind the decisions.
    localparam int TABLES = 9;

    // ----------------------------------------------------------------------
    // Exchange register
    // ----------------------------------------------------------------------

    logic [SW-1:0] exchange      [STATES];
    logic [SW-1:0] exchange_next [STATES];
    logic [SW-1:0] parent        [STATES];
    logic          exchange_clk;

    always_comb begin
        for (int s = 0; s < STATES; s++) begin
            parent[s] = SW'(stcd_pkg::pred_state(s, int'(decisions[2*s +: 2]), STATES));
            exchange_next[s] = block_first ? parent[s] : exchange[parent[s]];
        end
    end

    stcd_clock_gate u_exchange_gate (
        .clk       (clk),
        .enable    (step_valid | rst),
        .scan_en   (scan_en),
        .gated_clk (exchange_clk)
    );

    always_ff @(posedge exchange_clk)
        exchange <= exchange_next;

    // ----------------------------------------------------------------------
    // Pointer tables
    // ----------------------------------------------------------------------

    logic          table_write;
    logic          slot_clk;
    logic [SW-1:0] pointer_table [TABLES][STATES];

    assign table_write = step_valid & block_last;

    stcd_clock_gate u_slot_gate (
        .clk       (clk),
        .enable    (table_write | rst),
        .scan_en   (scan_en),
        .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
        if (rst)
            write_slot <= '0;
        else if (write_slot == 4'(TABLES - 1))
            write_slot <= '0;
        else
            write_slot <= write_slot + 4'd1;
    end

    for (genvar t = 0; t < TABLES; t++) begin : table_slot
        logic          table_clk;
        logic [SW-1:0] ancestor [STATES];

        stcd_clock_gate u_table_gate (
            .clk       (clk),
            .enable    ((table_write & (write_slot == 4'(t))) | rst),
            .scan_en   (scan_en),
            .gated_clk (table_clk)
        );

        always_ff @(posedge table_clk)
            ancestor <= exchange_next;

        assign pointer_table[t] = ancestor;
    end

    always_comb begin
        read_ancestor = '0;
        for (int t = 0; t < TABLES; t++)
            if (read_slot == 4'(t))
                read_ancestor = pointer_table[t][read_state];
    end

endmodule
