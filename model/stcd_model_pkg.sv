// ==========================================================================
// stcd_model_pkg.sv : bit-exact reference model of the detector
// ==========================================================================

package stcd_model_pkg;

  // gA I, gA Q, gB I, gB Q
  typedef int stcd_gains_t [4];

  localparam int STCD_PULSE [25] = '{0, 2, 4, 6, 8, 10, 11, 13, 14, 15, 15, 16, 16,
                                     16, 15, 15, 14, 13, 11, 10, 8, 6, 4, 2, 0};

  // ------------------------------------------------------------------------
  // Frame result
  // ------------------------------------------------------------------------

  class stcd_frame_result;
    bit bits[$];
    int ga_i, ga_q, gb_i, gb_q;
    int tau;
    int tau_seed;
    int seed_ga_i, seed_ga_q, seed_gb_i, seed_gb_q;
  endclass

  // ------------------------------------------------------------------------
  // Number formats
  // ------------------------------------------------------------------------

  function automatic int stcd_sign(bit u);
    return u ? 1 : -1;
  endfunction

  function automatic int stcd_signum(int value);
    if (value > 0)
      return 1;
    if (value < 0)
      return -1;
    return 0;
  endfunction

  function automatic int stcd_sat(int value, int width);
    int high;
    high = (1 << (width - 1)) - 1;
    if (value > high)
      return high;
    if (value < -high - 1)
      return -high - 1;
    return value;
  endfunction

  // Wrap-around compare of two 10-bit path metrics
  function automatic bit stcd_less(int left, int right);
    return ((left - right) & 1023) >= 512;
  endfunction

  // ------------------------------------------------------------------------
  // Trellis
  // ------------------------------------------------------------------------

  function automatic int stcd_state_width(int states);
    return (states == 16) ? 4 : 3;
  endfunction

  function automatic int stcd_pulse_taps(int states);
    return (states == 16) ? 3 : 2;
  endfunction

  function automatic int stcd_pred(int states, int s, int d);
    int xi;
    int eta;
    xi  = (d >> 1) & 1;
    eta = d & 1;
    if (states == 16)
      return (((s >> 2) & 1) << 3) | (xi << 2) | ((s & 1) << 1) | eta;
    return (((s >> 1) & 1) << 2) | (xi << 1) | eta;
  endfunction

  function automatic int stcd_succ(int states, int p, bit x, bit y);
    if (states == 16)
      return (int'(x) << 3) | (((p >> 3) & 1) << 2) | (int'(y) << 1) | ((p >> 1) & 1);
    return (int'(x) << 2) | (((p >> 2) & 1) << 1) | int'(y);
  endfunction

  // ------------------------------------------------------------------------
  // Pulse and reconstructed values
  // ------------------------------------------------------------------------

  function automatic int stcd_pulse(int k);
    if (k < 0 || k > 24)
      return 0;
    return STCD_PULSE[k];
  endfunction

  function automatic int stcd_value_a(bit a0, bit a1, bit a2);
    return 8 * stcd_sign(a0) + 16 * stcd_sign(a1) + 8 * stcd_sign(a2);
  endfunction

  // Taps beyond the state's pulse width are ignored (b2 at 8 states)
  function automatic int stcd_value_b(int states, int tau, bit b0, bit b1, bit b2);
    int value;
    value = stcd_pulse(4 + tau) * stcd_sign(b0) + stcd_pulse(12 + tau) * stcd_sign(b1);
    if (stcd_pulse_taps(states) == 3)
      value += stcd_pulse(20 + tau) * stcd_sign(b2);
    return value;
  endfunction

  function automatic int stcd_slope_b(int states, int tau, bit b0, bit b1, bit b2);
    int value;
    value = (stcd_pulse(5 + tau) - stcd_pulse(3 + tau)) * stcd_sign(b0)
          + (stcd_pulse(13 + tau) - stcd_pulse(11 + tau)) * stcd_sign(b1);
    if (stcd_pulse_taps(states) == 3)
      value += (stcd_pulse(21 + tau) - stcd_pulse(19 + tau)) * stcd_sign(b2);
    return value;
  endfunction

  // ------------------------------------------------------------------------
  // Transition from state p with new inputs x and y
  // ------------------------------------------------------------------------

  function automatic int stcd_from_a(int states, int p, bit x);
    int width;
    width = stcd_state_width(states);
    return stcd_value_a(x, 1'((p >> (width - 1)) & 1), 1'((p >> (width - 2)) & 1));
  endfunction

  function automatic int stcd_from_b(int states, int p, bit y, int tau);
    if (states == 16)
      return stcd_value_b(states, tau, y, 1'((p >> 1) & 1), 1'(p & 1));
    return stcd_value_b(states, tau, y, 1'(p & 1), 1'b0);
  endfunction

  // Decision that names p, from the bits that its transitions drop
  function automatic int stcd_dropped(int states, int p);
    return (((p >> (stcd_state_width(states) - 2)) & 1) << 1) | (p & 1);
  endfunction

  // ------------------------------------------------------------------------
  // Transition into state s with decision d
  // ------------------------------------------------------------------------

  function automatic int stcd_into_a(int states, int s, int d);
    int width;
    width = stcd_state_width(states);
    return stcd_value_a(1'((s >> (width - 1)) & 1), 1'((s >> (width - 2)) & 1), 1'((d >> 1) & 1));
  endfunction

  function automatic int stcd_into_b(int states, int s, int d, int tau);
    if (states == 16)
      return stcd_value_b(states, tau, 1'((s >> 1) & 1), 1'(s & 1), 1'(d & 1));
    return stcd_value_b(states, tau, 1'(s & 1), 1'(d & 1), 1'b0);
  endfunction

  function automatic int stcd_into_slope(int states, int s, int d, int tau);
    if (states == 16)
      return stcd_slope_b(states, tau, 1'((s >> 1) & 1), 1'(s & 1), 1'(d & 1));
    return stcd_slope_b(states, tau, 1'(s & 1), 1'(d & 1), 1'b0);
  endfunction

  // ------------------------------------------------------------------------
  // Derotation by (-j)^t
  // ------------------------------------------------------------------------

  function automatic void stcd_derotate(int t, int sample_i, int sample_q,
                                        output int turned_i, output int turned_q);
    case (t & 3)
      0: begin
        turned_i = sample_i;
        turned_q = sample_q;
      end
      1: begin
        turned_i = sample_q;
        turned_q = -sample_i;
      end
      2: begin
        turned_i = -sample_i;
        turned_q = -sample_q;
      end
      default: begin
        turned_i = -sample_q;
        turned_q = sample_i;
      end
    endcase
  endfunction

  // ------------------------------------------------------------------------
  // Branch metric and update
  // ------------------------------------------------------------------------

  function automatic int stcd_estimate_part(int gain, int value);
    return (gain * value) >>> 6;
  endfunction

  function automatic int stcd_branch(int error_i, int error_q);
    int energy;
    energy = (error_i * error_i + error_q * error_q) >> 4;
    return (energy > 127) ? 127 : energy;
  endfunction

  function automatic stcd_gains_t stcd_update(int value_a, int value_b,
                                              int residual_i, int residual_q, int mu);
    stcd_gains_t update;
    update[0] = stcd_sat((residual_i * value_a) >>> mu, 10);
    update[1] = stcd_sat((residual_q * value_a) >>> mu, 10);
    update[2] = stcd_sat((residual_i * value_b) >>> mu, 10);
    update[3] = stcd_sat((residual_q * value_b) >>> mu, 10);
    return update;
  endfunction

  // ------------------------------------------------------------------------
  // Pilot estimate
  // ------------------------------------------------------------------------

  function automatic void stcd_estimate(int states, int p, int ka, int kb,
                                        logic [63:0] pilot_a, logic [63:0] pilot_b,
                                        const ref int sample_i[], const ref int sample_q[],
                                        input stcd_frame_result result);
    longint corr_a_i;
    longint corr_a_q;
    longint corr_b_i [8];
    longint corr_b_q [8];
    longint magnitude;
    longint peak;
    int     turned_i;
    int     turned_q;
    int     value_a;
    int     value_b;
    int     index;
    int     best;

    corr_a_i = 0;
    corr_a_q = 0;
    for (int k = 0; k < 8; k++) begin
      corr_b_i[k] = 0;
      corr_b_q[k] = 0;
    end

    // window correlations
    for (int t = p - 62; t < p; t++) begin
      index = t & 63;
      stcd_derotate(t, sample_i[t], sample_q[t], turned_i, turned_q);
      value_a = stcd_value_a(pilot_a[index], pilot_a[index - 1], pilot_a[index - 2]);
      corr_a_i += longint'(turned_i * value_a);
      corr_a_q += longint'(turned_q * value_a);
      for (int k = 0; k < 8; k++) begin
        value_b = stcd_value_b(states, k - 4, pilot_b[index], pilot_b[index - 1], pilot_b[index - 2]);
        corr_b_i[k] += longint'(turned_i * value_b);
        corr_b_q[k] += longint'(turned_q * value_b);
      end
    end

    // delay with the largest magnitude
    best = 0;
    peak = -1;
    for (int k = 0; k < 8; k++) begin
      magnitude = ((corr_b_i[k] < 0) ? -corr_b_i[k] : corr_b_i[k])
                + ((corr_b_q[k] < 0) ? -corr_b_q[k] : corr_b_q[k]);
      if (magnitude > peak) begin
        peak = magnitude;
        best = k;
      end
    end

    // seeds
    result.tau_seed  = best - 4;
    result.seed_ga_i = stcd_sat(int'((corr_a_i * longint'(ka)) >>> 20), 10);
    result.seed_ga_q = stcd_sat(int'((corr_a_q * longint'(ka)) >>> 20), 10);
    result.seed_gb_i = stcd_sat(int'((corr_b_i[best] * longint'(kb)) >>> 20), 10);
    result.seed_gb_q = stcd_sat(int'((corr_b_q[best] * longint'(kb)) >>> 20), 10);
  endfunction

  // ------------------------------------------------------------------------
  // Frame decode
  // ------------------------------------------------------------------------

  function automatic stcd_frame_result stcd_decode_frame(
      int states,
      int n, int p, int mu, int ka, int kb,
      logic [63:0] pilot_a, logic [63:0] pilot_b,
      int sample_i[], int sample_q[]);
    // Keep the decode out of line. Inlined into a caller's initial block, it is
    // compiled unoptimized by Verilator and a frame takes ten times longer.
    /*verilator no_inline_task*/

    stcd_frame_result result;
    stcd_gains_t      seed;
    stcd_gains_t      old_gain;
    stcd_gains_t      gain            [16];
    stcd_gains_t      gain_next       [16];
    stcd_gains_t      gain_history    [4][16];
    stcd_gains_t      update          [16];
    stcd_gains_t      update_next     [16];
    int               metric          [16];
    int               metric_next     [16];
    int               residual_i      [16];
    int               residual_q      [16];
    int               residual_i_next [16];
    int               residual_q_next [16];
    int               dec             [16];
    int               dec_next        [16];
    int               pred_table      [64];
    int               succ_table      [64];
    int               dropped         [16];
    int               from_a          [32];
    int               from_b          [8][32];
    int               part_a_i        [2];
    int               part_a_q        [2];
    int               part_b_i        [2];
    int               part_b_q        [2];
    int               into_a          [64];
    int               into_b          [8][64];
    int               into_slope      [8][64];
    int               candidate       [64];
    int               error_i         [64];
    int               error_q         [64];
    bit [31:0]        vector          [];
    int               best_state      [];
    int               tau_after       [];
    bit               decoded         [];
    int               width;
    int               tau_now;
    int               tau_before;
    int               tracker_tau;
    int               tracker_acc;
    int               turned_i;
    int               turned_q;
    int               winner;
    int               best;
    int               entry;
    int               start;
    int               q;
    int               s;

    // arguments
    if (states != 16 && states != 8)
      $fatal(1, "stcd_decode_frame: STATES %0d is not 16 or 8", states);
    if (n % 64 != 0 || p % 64 != 0 || p < 64 || n - p < 64 || n > 1024)
      $fatal(1, "stcd_decode_frame: N %0d and P %0d are not a legal frame", n, p);
    if (mu < 0 || mu > 15 || ka < 0 || ka > 65535 || kb < 0 || kb > 65535)
      $fatal(1, "stcd_decode_frame: mu %0d, KA %0d or KB %0d out of range", mu, ka, kb);
    if ($isunknown(pilot_a) || $isunknown(pilot_b))
      $fatal(1, "stcd_decode_frame: pilot table holds X or Z bits");
    if (sample_i.size() < n || sample_q.size() < n)
      $fatal(1, "stcd_decode_frame: %0d samples given for N %0d", sample_i.size(), n);
    for (int t = 0; t < n; t++)
      if (sample_i[t] < -128 || sample_i[t] > 127 || sample_q[t] < -128 || sample_q[t] > 127)
        $fatal(1, "stcd_decode_frame: sample %0d (%0d, %0d) is not 8 bits",
               t, sample_i[t], sample_q[t]);

    result = new();
    width  = stcd_state_width(states);

    // transition tables, index 4 s + d, 4 p + 2 x + y or 2 p + x
    for (int k = 0; k < states; k++)
      dropped[k] = stcd_dropped(states, k);
    for (int k = 0; k < 2 * states; k++) begin
      from_a[k] = stcd_from_a(states, k >> 1, 1'(k & 1));
      for (int tau = -4; tau < 4; tau++)
        from_b[tau + 4][k] = stcd_from_b(states, k >> 1, 1'(k & 1), tau);
    end
    for (int k = 0; k < 4 * states; k++) begin
      pred_table[k] = stcd_pred(states, k >> 2, k & 3);
      succ_table[k] = stcd_succ(states, k >> 2, 1'((k >> 1) & 1), 1'(k & 1));
      into_a[k]     = stcd_into_a(states, k >> 2, k & 3);
      for (int tau = -4; tau < 4; tau++) begin
        into_b[tau + 4][k]     = stcd_into_b(states, k >> 2, k & 3, tau);
        into_slope[tau + 4][k] = stcd_into_slope(states, k >> 2, k & 3, tau);
      end
    end

    // seeds
    stcd_estimate(states, p, ka, kb, pilot_a, pilot_b, sample_i, sample_q, result);
    seed = '{result.seed_ga_i, result.seed_ga_q, result.seed_gb_i, result.seed_gb_q};

    // state before step 0, with seed gains in place of G(-4) to G(-1)
    for (int k = 0; k < states; k++) begin
      metric[k]     = 0;
      gain[k]       = seed;
      for (int h = 0; h < 4; h++)
        gain_history[h][k] = seed;
      update[k]     = '{0, 0, 0, 0};
      residual_i[k] = 0;
      residual_q[k] = 0;
      dec[k]        = 0;
    end
    tracker_tau = result.tau_seed;
    tracker_acc = 0;
    vector      = new[n];
    best_state  = new[n];
    tau_after   = new[n];

    // ----------------------------------------------------------------------
    // Recursion
    // ----------------------------------------------------------------------

    for (int t = 0; t < n; t++) begin
      tau_now    = (t < 8) ? result.tau_seed : tau_after[t - 8];
      tau_before = (t < 9) ? result.tau_seed : tau_after[t - 9];
      stcd_derotate(t, sample_i[t], sample_q[t], turned_i, turned_q);

      // branch metrics from every predecessor
      for (int source = 0; source < states; source++) begin
        old_gain = gain_history[t & 3][source];
        for (int u = 0; u < 2; u++) begin
          part_a_i[u] = stcd_estimate_part(old_gain[0], from_a[2 * source + u]);
          part_a_q[u] = stcd_estimate_part(old_gain[1], from_a[2 * source + u]);
          part_b_i[u] = stcd_estimate_part(old_gain[2], from_b[tau_now + 4][2 * source + u]);
          part_b_q[u] = stcd_estimate_part(old_gain[3], from_b[tau_now + 4][2 * source + u]);
        end
        for (int u = 0; u < 4; u++) begin
          entry            = 4 * succ_table[4 * source + u] + dropped[source];
          error_i[entry]   = turned_i - part_a_i[u >> 1] - part_b_i[u & 1];
          error_q[entry]   = turned_q - part_a_q[u >> 1] - part_b_q[u & 1];
          candidate[entry] = (metric[source] + stcd_branch(error_i[entry], error_q[entry])) & 1023;
        end
      end

      // add, compare, select
      for (int k = 0; k < states; k++) begin
        winner = 0;
        for (int d = 1; d < 4; d++)
          if (stcd_less(candidate[4 * k + d], candidate[4 * k + winner]))
            winner = d;

        // survivor moves with its path
        q                  = pred_table[4 * k + winner];
        entry              = 4 * q + dec[q];
        metric_next[k]     = candidate[4 * k + winner];
        residual_i_next[k] = stcd_sat(error_i[4 * k + winner], 8);
        residual_q_next[k] = stcd_sat(error_q[4 * k + winner], 8);
        dec_next[k]        = winner;
        update_next[k]     = stcd_update(into_a[entry], into_b[tau_before + 4][entry],
                                         residual_i[q], residual_q[q], mu);
        for (int g = 0; g < 4; g++)
          gain_next[k][g] = stcd_sat(gain[q][g] + update[q][g], 10);
      end

      for (int k = 0; k < states; k++) begin
        metric[k]     = metric_next[k];
        residual_i[k] = residual_i_next[k];
        residual_q[k] = residual_q_next[k];
        dec[k]        = dec_next[k];
        update[k]     = update_next[k];
        gain[k]       = gain_next[k];
        gain_history[t & 3][k] = gain_next[k];
        vector[t][2 * k +: 2]  = 2'(dec_next[k]);
      end

      // best state
      best = 0;
      for (int k = 1; k < states; k++)
        if (stcd_less(metric[k], metric[best]))
          best = k;
      best_state[t] = best;

      // delay tracker
      tracker_acc += stcd_signum(residual_i[best] * gain[best][2] + residual_q[best] * gain[best][3])
                   * stcd_signum(into_slope[tau_now + 4][4 * best + dec[best]]);
      if (tracker_acc == 16) begin
        tracker_acc = 0;
        if (tracker_tau < 3)
          tracker_tau++;
      end else if (tracker_acc == -16) begin
        tracker_acc = 0;
        if (tracker_tau > -4)
          tracker_tau--;
      end
      tau_after[t] = tracker_tau;
    end

    // ----------------------------------------------------------------------
    // Trace-back in blocks of eight steps
    // ----------------------------------------------------------------------

    decoded = new[n];
    for (int j = 0; j < n / 8; j++) begin
      start = (8 * j + 71 < n - 1) ? 8 * j + 71 : n - 1;
      s     = best_state[start];
      for (int t = start; t >= 8 * j; t--) begin
        if (t < 8 * j + 8)
          decoded[t] = 1'((s >> (width - 1)) & 1);
        s = stcd_pred(states, s, int'(vector[t][2 * s +: 2]));
      end
    end

    for (int k = 0; k < (n - p) / 2; k++)
      result.bits.push_back(decoded[p + 2 * k]);

    // readback
    best        = best_state[n - 1];
    result.ga_i = gain[best][0];
    result.ga_q = gain[best][1];
    result.gb_i = gain[best][2];
    result.gb_q = gain[best][3];
    result.tau  = tau_after[n - 1];
    return result;
  endfunction

endpackage
