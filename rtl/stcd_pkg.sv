// ==========================================================================
// stcd_pkg.sv : shared constants, types and functions
// ==========================================================================

package stcd_pkg;

  // ------------------------------------------------------------------
  // Sizes
  // ------------------------------------------------------------------

  localparam int FIFO_DEPTH = 20;

  // ------------------------------------------------------------------
  // Types
  // ------------------------------------------------------------------

  typedef struct packed {
    logic [1:0] chan;
    logic [3:0] nlen;
    logic [3:0] plen;
    logic [3:0] mu;
    logic       bank;
  } frame_info_t;

  typedef struct packed {
    logic signed [9:0] ga_i;
    logic signed [9:0] ga_q;
    logic signed [9:0] gb_i;
    logic signed [9:0] gb_q;
  } gains_t;

  typedef struct packed {
    logic signed [7:0] i;
    logic signed [7:0] q;
  } residual_t;

  // ------------------------------------------------------------------
  // Trellis shape
  // ------------------------------------------------------------------

  function automatic int state_width(input int states);
    return (states == 16) ? 4 : 3;
  endfunction

  function automatic int b_taps(input int states);
    return (states == 16) ? 3 : 2;
  endfunction

  // d = 2 xi + eta names the dropped input bits
  function automatic int pred_state(input int s, input int d, input int states);
    int xi;
    int eta;
    xi  = (d >> 1) & 1;
    eta = d & 1;
    if (states == 16)
      return (((s >> 2) & 1) << 3) | (xi << 2) | ((s & 1) << 1) | eta;
    return (((s >> 1) & 1) << 2) | (xi << 1) | eta;
  endfunction

  function automatic int succ_state(input int p, input int x, input int y, input int states);
    if (states == 16)
      return ((x & 1) << 3) | (((p >> 3) & 1) << 2) | ((y & 1) << 1) | ((p >> 1) & 1);
    return ((x & 1) << 2) | (((p >> 2) & 1) << 1) | (y & 1);
  endfunction

  // B bits of the transition into s, newest in bit 0
  function automatic logic [2:0] b_bits_into(input int s, input logic eta, input int states);
    logic [2:0] bits;
    if (states == 16)
      bits = {eta, s[0], s[1]};
    else
      bits = {1'b0, eta, s[0]};
    return bits;
  endfunction

  // B bits of the transition out of p with new input y, newest in bit 0
  function automatic logic [2:0] b_bits_from(input int p, input logic y, input int states);
    logic [2:0] bits;
    if (states == 16)
      bits = {p[0], p[1], y};
    else
      bits = {1'b0, p[0], y};
    return bits;
  endfunction

  // ------------------------------------------------------------------
  // Pulse and reconstructed values
  // ------------------------------------------------------------------

  function automatic int pulse_tap(input int k);
    case (k)
      1:       return 2;
      2:       return 4;
      3:       return 6;
      4:       return 8;
      5:       return 10;
      6:       return 11;
      7:       return 13;
      8:       return 14;
      9:       return 15;
      10:      return 15;
      11:      return 16;
      12:      return 16;
      13:      return 16;
      14:      return 15;
      15:      return 15;
      16:      return 14;
      17:      return 13;
      18:      return 11;
      19:      return 10;
      20:      return 8;
      21:      return 6;
      22:      return 4;
      23:      return 2;
      default: return 0;
    endcase
  endfunction

  function automatic int sg(input logic u);
    return u ? 1 : -1;
  endfunction

  // newest input first
  function automatic int a_value(input logic newest, input logic middle, input logic oldest);
    return 8 * sg(newest) + 16 * sg(middle) + 8 * sg(oldest);
  endfunction

  function automatic int b_value(input logic [2:0] bits, input logic signed [2:0] tau,
                                 input int states);
    int sum;
    sum = 0;
    for (int i = 0; i < 3; i++) begin
      if (i < b_taps(states))
        sum = sum + pulse_tap(8 * i + 4 + tau) * sg(bits[i]);
    end
    return sum;
  endfunction

  // pulse slope at the B taps, for the delay tracker
  function automatic int b_slope(input logic [2:0] bits, input logic signed [2:0] tau,
                                 input int states);
    int sum;
    sum = 0;
    for (int i = 0; i < 3; i++) begin
      if (i < b_taps(states))
        sum = sum + (pulse_tap(8 * i + 5 + tau) - pulse_tap(8 * i + 3 + tau)) * sg(bits[i]);
    end
    return sum;
  endfunction

  // ------------------------------------------------------------------
  // Saturation and metric compare
  // ------------------------------------------------------------------

  function automatic logic signed [7:0] sat8(input logic signed [19:0] value);
    if (value > 20'sd127)
      return 8'sd127;
    if (value < -20'sd128)
      return 8'sh80;
    return value[7:0];
  endfunction

  function automatic logic signed [9:0] sat10(input logic signed [19:0] value);
    if (value > 20'sd511)
      return 10'sd511;
    if (value < -20'sd512)
      return 10'sh200;
    return value[9:0];
  endfunction

  // a is smaller than b when a - b, modulo 1024, is 512 or more
  function automatic logic metric_less(input logic [9:0] a, input logic [9:0] b);
    logic [9:0] difference;
    difference = a - b;
    return difference[9];
  endfunction

endpackage
