// ==========================================================================
// stcd_study_pkg.sv : release 1.0 decode with switches for the study
// ==========================================================================

package stcd_study_pkg;

  import stcd_model_pkg::*;

  // ------------------------------------------------------------------------
  // Switches
  // ------------------------------------------------------------------------

  // Delay rule 0 is the specification's largest |CB_I| + |CB_Q|, 1 the
  // channel's own delay and 2 the largest P / EB of section 4 of the study
  // record. Update shift 0 truncates towards minus infinity, 1 rounds and 2
  // truncates towards zero. An update level of 0 leaves the levels as they
  // are, and a tracker limit of 0 holds the seed delay for the whole frame.
  int delay_rule    = 0;
  int channel_gains = 0;
  int update_shift  = 0;
  int update_level  = 0;
  int residual_bits = 8;
  int tracker_limit = 16;

  // The channel of the frame in decode
  int channel_tau;
  int channel_gain [4];

  // ------------------------------------------------------------------------
  // Pilot estimate
  // ------------------------------------------------------------------------

  function automatic void study_estimate(int states, int p, int ka, int kb,
                                         logic [63:0] pilot_a, logic [63:0] pilot_b,
                                         const ref int sample_i[], const ref int sample_q[],
                                         input stcd_frame_result result);
    longint corr_a_i;
    longint corr_a_q;
    longint corr_b_i [8];
    longint corr_b_q [8];
    longint energy_b [8];
    longint size;
    longint peak;
    longint part_i;
    longint part_q;
    longint power;
    longint energy;
    longint best_power;
    longint best_energy;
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
      energy_b[k] = 0;
    end

    // window correlations and energies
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
        energy_b[k] += longint'(value_b * value_b);
      end
    end

    // delay
    best        = 0;
    peak        = -1;
    best_power  = 0;
    best_energy = 1;
    for (int k = 0; k < 8; k++) begin
      if (delay_rule == 2) begin
        part_i = corr_b_i[k] >>> 4;
        part_q = corr_b_q[k] >>> 4;
        power  = part_i * part_i + part_q * part_q;
        energy = (energy_b[k] > 0) ? energy_b[k] : 1;
        if (k == 0 || power * best_energy > best_power * energy) begin
          best        = k;
          best_power  = power;
          best_energy = energy;
        end
      end else begin
        size = ((corr_b_i[k] < 0) ? -corr_b_i[k] : corr_b_i[k])
             + ((corr_b_q[k] < 0) ? -corr_b_q[k] : corr_b_q[k]);
        if (size > peak) begin
          peak = size;
          best = k;
        end
      end
    end
    if (delay_rule == 1)
      best = channel_tau + 4;

    // seeds
    result.tau_seed  = best - 4;
    result.seed_ga_i = stcd_sat(int'((corr_a_i * longint'(ka)) >>> 20), 10);
    result.seed_ga_q = stcd_sat(int'((corr_a_q * longint'(ka)) >>> 20), 10);
    result.seed_gb_i = stcd_sat(int'((corr_b_i[best] * longint'(kb)) >>> 20), 10);
    result.seed_gb_q = stcd_sat(int'((corr_b_q[best] * longint'(kb)) >>> 20), 10);
    if (channel_gains) begin
      result.seed_ga_i = channel_gain[0];
      result.seed_ga_q = channel_gain[1];
      result.seed_gb_i = channel_gain[2];
      result.seed_gb_q = channel_gain[3];
    end
  endfunction

  // ------------------------------------------------------------------------
  // LMS update
  // ------------------------------------------------------------------------

  // Rounding breaks the requirement that every shift truncates, and is
  // only a measure of what the truncation costs.
  function automatic int study_shift(int value, int mu);
    if (update_shift == 1)
      return (value + ((mu > 0) ? (1 << (mu - 1)) : 0)) >>> mu;
    if (update_shift == 2)
      return (value < 0) ? -((-value) >> mu) : (value >> mu);
    return value >>> mu;
  endfunction

  function automatic stcd_gains_t study_update(int value_a, int value_b,
                                               int residual_i, int residual_q, int mu);
    stcd_gains_t update;
    if (update_level > 0) begin
      value_a = (value_a > update_level) ? update_level : ((value_a < -update_level) ? -update_level : value_a);
      value_b = (value_b > update_level) ? update_level : ((value_b < -update_level) ? -update_level : value_b);
    end
    update[0] = stcd_sat(study_shift(residual_i * value_a, mu), 10);
    update[1] = stcd_sat(study_shift(residual_q * value_a, mu), 10);
    update[2] = stcd_sat(study_shift(residual_i * value_b, mu), 10);
    update[3] = stcd_sat(study_shift(residual_q * value_b, mu), 10);
    return update;
  endfunction

  // ------------------------------------------------------------------------
  // Frame decode
  // ------------------------------------------------------------------------

  function automatic stcd_frame_result study_decode_frame(
      int states,
      int n, int p, int mu, int ka, int kb,
      logic [63:0] pilot_a, logic [63:0] pilot_b,
      int sample_i[], int sample_q[]);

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
    study_estimate(states, p, ka, kb, pilot_a, pilot_b, sample_i, sample_q, result);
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
        residual_i_next[k] = stcd_sat(error_i[4 * k + winner], residual_bits);
        residual_q_next[k] = stcd_sat(error_q[4 * k + winner], residual_bits);
        dec_next[k]        = winner;
        update_next[k]     = study_update(into_a[entry], into_b[tau_before + 4][entry],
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
      if (tracker_limit == 0)
        tracker_acc = 0;
      else if (tracker_acc == tracker_limit) begin
        tracker_acc = 0;
        if (tracker_tau < 3)
          tracker_tau++;
      end else if (tracker_acc == -tracker_limit) begin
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
