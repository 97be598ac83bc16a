// ==========================================================================
// stcd_tb_pkg.sv : testbench transmitter, channel and frame records
// ==========================================================================

`timescale 1ns/1ps

package stcd_tb_pkg;

  import stcd_model_pkg::*;

  // ------------------------------------------------------------------------
  // Signal helpers
  // ------------------------------------------------------------------------

  // The pulse table is rebuilt from h(x) = 16 sin(pi x / 3) so that the
  // transmitter does not share a typed table with the model.
  function automatic int pulse_tap(int k);
    real pi;
    pi = 3.14159265358979;
    if (k < 0 || k > 24)
      return 0;
    return int'(16.0 * $sin(pi * k / 24.0));
  endfunction

  function automatic int sign_of(bit u);
    return u ? 1 : -1;
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  // ------------------------------------------------------------------------
  // Random numbers of the transmitter
  // ------------------------------------------------------------------------

  // The transmitter draws from its own generator so that its data and noise
  // do not change when a simulator reseeds $urandom.
  class stcd_random;
    bit [31:0] state;

    function new(int unsigned seed);
      state = seed ^ 32'h9E37_79B9;
      if (state == 0)
        state = 1;
      repeat (8)
        void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction
  endclass

  function automatic int noise_sample(stcd_random rng, int amplitude);
    int sum;
    sum = 0;
    for (int k = 0; k < 4; k++)
      sum += rng.range(-amplitude, amplitude);
    return sum;
  endfunction

  // Pilot normalisation over the window i = 2 .. 63
  function automatic int pilot_norm(logic [63:0] table_bits, int taps);
    longint energy;
    int     value;
    energy = 0;
    for (int i = 2; i < 64; i++) begin
      value = 0;
      for (int k = 0; k < taps; k++)
        value += pulse_tap(8 * k + 4) * sign_of(table_bits[i - k]);
      energy += value * value;
    end
    return int'((longint'(1) << 26) / energy);
  endfunction

  // Largest correlation of antenna A's pilot with B's at any delay, relative
  // to B's energy at delay 0
  function automatic real pilot_leak(logic [63:0] table_a, logic [63:0] table_b, int taps);
    longint energy;
    longint correlation;
    real    worst;
    int     value_a;
    int     value_b;
    energy = 0;
    worst  = 0.0;
    for (int i = 2; i < 64; i++) begin
      value_b = 0;
      for (int k = 0; k < taps; k++)
        value_b += pulse_tap(8 * k + 4) * sign_of(table_b[i - k]);
      energy += value_b * value_b;
    end
    for (int tau = -4; tau < 4; tau++) begin
      correlation = 0;
      for (int i = 2; i < 64; i++) begin
        value_a = 8 * sign_of(table_a[i]) + 16 * sign_of(table_a[i - 1]) + 8 * sign_of(table_a[i - 2]);
        value_b = 0;
        for (int k = 0; k < taps; k++)
          value_b += pulse_tap(8 * k + 4 + tau) * sign_of(table_b[i - k]);
        correlation += value_a * value_b;
      end
      if (correlation < 0)
        correlation = -correlation;
      if (real'(correlation) / real'(energy) > worst)
        worst = real'(correlation) / real'(energy);
    end
    return worst;
  endfunction

  // ------------------------------------------------------------------------
  // Register set of one frame
  // ------------------------------------------------------------------------

  class stcd_register_set;
    int step;
    int nlen;
    int plen;
    int bank;
    int ka;
    int kb;

    function new();
      step = 6;
      nlen = 15;
      plen = 0;
      bank = 0;
      ka   = 'h0B00;
      kb   = 'h0B00;
    endfunction

    function int n();
      return 64 * (nlen + 1);
    endfunction

    function int p();
      return 64 * (plen + 1);
    endfunction

    function int words();
      return (n() - p()) / 64;
    endfunction

    function stcd_register_set copy();
      stcd_register_set other;
      other      = new();
      other.step = step;
      other.nlen = nlen;
      other.plen = plen;
      other.bank = bank;
      other.ka   = ka;
      other.kb   = kb;
      return other;
    endfunction

    function bit same(stcd_register_set other);
      return step == other.step && nlen == other.nlen && plen == other.plen &&
             bank == other.bank && ka == other.ka && kb == other.kb;
    endfunction

    function string text();
      return $sformatf("N %0d P %0d mu %0d bank %0d KA %0d KB %0d", n(), p(), step, bank, ka, kb);
    endfunction
  endclass

  // ------------------------------------------------------------------------
  // Frame record
  // ------------------------------------------------------------------------

  class stcd_frame;
    int               channel;
    int               serial;
    int               index;

    // as transmitted
    stcd_register_set planned;
    logic [63:0]      planned_a;
    logic [63:0]      planned_b;
    int               length;
    int               tx_i [];
    int               tx_q [];
    bit               data [$];
    bit               high_snr;

    // as tagged by the lane and received
    stcd_register_set set;
    logic [63:0]      pilot_a;
    logic [63:0]      pilot_b;
    int               n;
    int               p;
    int               words;
    int               received;
    int               rx_i [];
    int               rx_q [];
    bit               check_tx;

    // results
    stcd_frame_result result;
    logic [31:0]      expected [$];
    longint           complete_cycle;
    int               words_out;

    function new(int channel, int serial);
      this.channel     = channel;
      this.serial      = serial;
      index            = -1;
      words_out        = 0;
      received         = 0;
      complete_cycle   = -1;
    endfunction

    function string name();
      return $sformatf("channel %0d frame %0d (serial %0d, %s)", channel, index + 1, serial, set.text());
    endfunction
  endclass

  // ------------------------------------------------------------------------
  // Transmitter and channel of one lane
  // ------------------------------------------------------------------------

  class stcd_channel;
    int id;
    int gain_a_i;
    int gain_a_q;
    int gain_b_i;
    int gain_b_q;
    int tau;
    int noise;
    int drift_countdown;
    int drift_step;
    int serial;

    // last two inputs of each antenna, newest first
    bit a_last [2];
    bit b_last [2];

    stcd_random rng;

    function new(int id, int unsigned seed);
      this.id         = id;
      rng             = new(seed * 4 + id);
      noise           = 0;
      tau             = 0;
      drift_countdown = 0;
      drift_step      = 0;
      serial          = 0;
      a_last          = '{0, 0};
      b_last          = '{0, 0};
      pick_gains();
    endfunction

    // Gains of 70 to 105 with 60 to 120 degrees between the antennas, so
    // that both streams stay separable and the peak sample fits in 8 bits.
    function void pick_gains();
      real pi;
      real angle_a;
      real angle_b;
      real size_a;
      real size_b;
      pi       = 3.14159265358979;
      size_a   = 70 + rng.range(0, 35);
      size_b   = 70 + rng.range(0, 35);
      angle_a  = 2.0 * pi * rng.range(0, 359) / 360.0;
      angle_b  = angle_a + (rng.range(0, 1) ? 1.0 : -1.0) * pi * rng.range(60, 120) / 180.0;
      gain_a_i = int'(size_a * $cos(angle_a));
      gain_a_q = int'(size_a * $sin(angle_a));
      gain_b_i = int'(size_b * $cos(angle_b));
      gain_b_q = int'(size_b * $sin(angle_b));
      tau      = rng.range(-4, 3);
    endfunction

    function string text();
      return $sformatf("gA (%0d, %0d) gB (%0d, %0d) tau %0d noise %0d",
                       gain_a_i, gain_a_q, gain_b_i, gain_b_q, tau, noise);
    endfunction

    // One sample from the antennas' new inputs
    function void emit(int t, bit a, bit b, output int sample_i, output int sample_q);
      int value_a;
      int value_b;
      int sum_i;
      int sum_q;
      int base_i;
      int base_q;

      value_a = 8 * sign_of(a) + 16 * sign_of(a_last[0]) + 8 * sign_of(a_last[1]);
      value_b = pulse_tap(4 + tau) * sign_of(b) + pulse_tap(12 + tau) * sign_of(b_last[0]) +
                pulse_tap(20 + tau) * sign_of(b_last[1]);
      a_last[1] = a_last[0];
      a_last[0] = a;
      b_last[1] = b_last[0];
      b_last[0] = b;

      sum_i  = (gain_a_i * value_a + gain_b_i * value_b + 32) >>> 6;
      sum_q  = (gain_a_q * value_a + gain_b_q * value_b + 32) >>> 6;

      // rotation by j^t
      case (t % 4)
        0: begin base_i =  sum_i;  base_q =  sum_q;  end
        1: begin base_i = -sum_q;  base_q =  sum_i;  end
        2: begin base_i = -sum_i;  base_q = -sum_q;  end
        default: begin base_i = sum_q;  base_q = -sum_i;  end
      endcase

      sample_i = clamp(base_i + noise_sample(rng, noise), -128, 127);
      sample_q = clamp(base_q + noise_sample(rng, noise), -128, 127);

      if (drift_countdown > 0) begin
        drift_countdown--;
        if (drift_countdown == 0)
          tau = clamp(tau + drift_step, -4, 3);
      end
    endfunction

    // A frame of the planned set, cut after length samples when length < N
    function stcd_frame transmit(stcd_register_set set, logic [63:0] pilot_a, logic [63:0] pilot_b,
                                 int length);
      stcd_frame frame;
      int        n;
      int        p;
      bit        a;
      bit        b;
      int        k;
      bit        d_now;
      bit        c_now;

      n     = set.n();
      p     = set.p();
      frame = new(id, serial);
      serial++;
      frame.planned   = set.copy();
      frame.planned_a = pilot_a;
      frame.planned_b = pilot_b;
      frame.length    = length;
      frame.high_snr  = (noise == 0);
      frame.tx_i      = new[length];
      frame.tx_q      = new[length];
      for (int m = 0; m < (n - p) / 2; m++)
        frame.data.push_back(1'(rng.range(0, 1)));

      for (int t = 0; t < length; t++) begin
        if (t < p) begin
          a = pilot_a[t % 64];
          b = pilot_b[t % 64];
        end else begin
          k     = (t - p) / 2;
          d_now = frame.data[k];
          c_now = (k == 0) ? 1'b0 : frame.data[k - 1];
          if ((t - p) % 2 == 0) begin
            a = d_now;
            b = !c_now;
          end else begin
            a = c_now;
            b = d_now;
          end
        end
        emit(t, a, b, frame.tx_i[t], frame.tx_q[t]);
      end
      return frame;
    endfunction

    // Signal that belongs to no frame
    function logic [15:0] filler();
      int sample_i;
      int sample_q;
      sample_i = rng.range(-100, 100);
      sample_q = rng.range(-100, 100);
      return {8'(sample_i), 8'(sample_q)};
    endfunction
  endclass

endpackage
