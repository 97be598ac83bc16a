// ==========================================================================
// stcd_derotate.sv : sample turned back by (-j)^t
// ==========================================================================

module stcd_derotate (
  input  logic [15:0]       sample,
  input  logic [1:0]        phase,
  output logic signed [8:0] rotated_i,
  output logic signed [8:0] rotated_q
);

  logic signed [8:0] raw_i;
  logic signed [8:0] raw_q;
  logic signed [8:0] first;
  logic signed [8:0] second;

  assign raw_i = {sample[15], sample[15:8]};
  assign raw_q = {sample[7], sample[7:0]};

  // Odd phases swap the axes
  assign first = phase[0] ? raw_q : raw_i;
  assign second = phase[0] ? raw_i : raw_q;

  assign rotated_i = phase[1] ? -first : first;
  assign rotated_q = (phase[1] ^ phase[0]) ? -second : second;

endmodule
