// ==========================================================================
// stcd_sample_ram.sv : sample RAM wrapper, 256 x 128
// ==========================================================================

module stcd_sample_ram (
  input  logic         clk,
  input  logic         read_en,
  input  logic         write_en,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic select;

  assign select = read_en | write_en;

  fakeram_256x128 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write_en),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (select)
  );

  // Single port
  single_access : assert property (@(posedge clk) !(read_en === 1'b1 && write_en === 1'b1));

endmodule
