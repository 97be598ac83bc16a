// ==========================================================================
// stcd_survivor_ram.sv : 256 x 32 decision RAM wrapper
// ==========================================================================

module stcd_survivor_ram (
    input  logic        clk,
    input  logic        read_en,
    input  logic        write_en,
    input  logic [7:0]  address,
    input  logic [31:0] write_data,
    output logic [31:0] read_data
);

    fakeram7_256x32 u_macro (
        .rd_out  (read_data),
        .addr_in (address),
        .we_in   (write_en),
        .wd_in   (write_data),
        .clk     (clk),
        .ce_in   (read_en | write_en)
    );

    // Single port: a read and a write never share a cycle
    assert property (@(posedge clk) (read_en & write_en) !== 1'b1);

endmodule
