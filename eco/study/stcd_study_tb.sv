// ==========================================================================
// stcd_study_tb.sv : noiseless frames through the model, one line each
// ==========================================================================

module stcd_study_tb;

  import stcd_model_pkg::*;
  import stcd_tb_pkg::*;
  import stcd_study_pkg::*;

  initial begin
    int               frames;
    int               seed;
    int               noise;
    int               done;
    int               data_bits;
    int               wrong;
    int               first_wrong;
    int               step_low;
    int               step_high;
    bit               use_model;
    stcd_random       table_random;
    logic [63:0]      table_a [2];
    logic [63:0]      table_b [2];
    stcd_channel      channel;
    stcd_register_set set;
    stcd_frame        frame;
    stcd_frame_result result;

    // options
    if (!$value$plusargs("frames=%d", frames))
      frames = 1000;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("noise=%d", noise))
      noise = 0;
    if (!$value$plusargs("step_low=%d", step_low))
      step_low = 6;
    if (!$value$plusargs("step_high=%d", step_high))
      step_high = 7;
    use_model = $test$plusargs("model");
    void'($value$plusargs("delay_rule=%d", delay_rule));
    void'($value$plusargs("channel_gains=%d", channel_gains));
    void'($value$plusargs("update_shift=%d", update_shift));
    void'($value$plusargs("update_level=%d", update_level));
    void'($value$plusargs("residual_bits=%d", residual_bits));
    void'($value$plusargs("tracker_limit=%d", tracker_limit));

    // Each group of eight frames shares a channel and two pilot pairs drawn
    // as the testbench draws them, and each frame has its own legal set.
    done = 0;
    for (int group = 0; done < frames; group++) begin
      table_random = new(seed * 100000 + group + 1000);
      for (int bank = 0; bank < 2; bank++)
        do begin
          table_a[bank] = {table_random.next(), table_random.next()};
          table_b[bank] = {table_random.next(), table_random.next()};
        end while (pilot_leak(table_a[bank], table_b[bank], 3) > 0.1);
      channel       = new(group % 4, seed * 100000 + group);
      channel.noise = noise;

      for (int f = 0; f < 8 && done < frames; f++) begin
        set      = new();
        set.nlen = channel.rng.range(1, 15);
        set.plen = channel.rng.range(0, set.nlen - 1);
        set.step = channel.rng.range(step_low, step_high);
        set.bank = channel.rng.range(0, 1);
        set.ka   = pilot_norm(table_a[set.bank], 3);
        set.kb   = pilot_norm(table_b[set.bank], 3);
        frame    = channel.transmit(set, table_a[set.bank], table_b[set.bank], set.n());

        channel_tau  = channel.tau;
        channel_gain = '{channel.gain_a_i, channel.gain_a_q, channel.gain_b_i, channel.gain_b_q};
        if (use_model)
          result = stcd_decode_frame(16, set.n(), set.p(), set.step, set.ka, set.kb,
                                     table_a[set.bank], table_b[set.bank], frame.tx_i, frame.tx_q);
        else
          result = study_decode_frame(16, set.n(), set.p(), set.step, set.ka, set.kb,
                                      table_a[set.bank], table_b[set.bank], frame.tx_i, frame.tx_q);

        // frame line: seed group N P mu bank, delays, errors, gains
        data_bits   = (set.n() - set.p()) / 2;
        wrong       = 0;
        first_wrong = -1;
        for (int k = 0; k < data_bits; k++)
          if (result.bits[k] != frame.data[k]) begin
            if (first_wrong < 0)
              first_wrong = k;
            wrong++;
          end
        $display("FRAME %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
                 seed, group, set.n(), set.p(), set.step, set.bank,
                 channel_tau, result.tau_seed, result.tau, wrong, first_wrong,
                 channel_gain[0], channel_gain[1], channel_gain[2], channel_gain[3],
                 result.seed_ga_i, result.seed_ga_q, result.seed_gb_i, result.seed_gb_q);
        done++;
      end
    end
    $finish;
  end

endmodule
