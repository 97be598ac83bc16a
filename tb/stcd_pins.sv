// ==========================================================================
// stcd_pins.sv : testbench view of the STCD ports
// ==========================================================================

`timescale 1ns/1ps

interface stcd_pins;

  logic        clk;
  logic        rst_n;
  logic        smp_valid;
  logic        smp_ready;
  logic [63:0] smp_data;
  logic [3:0]  smp_frame;
  logic        bit_valid;
  logic        bit_ready;
  logic [31:0] bit_data;
  logic [1:0]  bit_chan;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        ring_in_valid;
  logic [7:0]  ring_in_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        scan_mode;

endinterface
