diff --git a/design.json b/design.json
index a891428..2572a16 100644
--- a/design.json
+++ b/design.json
@@ -65,8 +65,7 @@
     "data": [],
     "plusargs": [
       "+test=workload",
-      "+test=saturated +n=128",
-      "+test=saturated +n=256",
+      "+test=saturated",
       "+test=paced",
       "+test=snr",
       "+test=config",
@@ -75,7 +74,8 @@
       "+test=core_reset",
       "+test=backpressure",
       "+test=pilot",
-      "+test=frames"
+      "+test=frames",
+      "+test=exact"
     ]
   },
   "spec": "doc/spec.rst",
diff --git a/model/stcd_model_pkg.sv b/model/stcd_model_pkg.sv
index b3a93f8..e8b72e8 100644
--- a/model/stcd_model_pkg.sv
+++ b/model/stcd_model_pkg.sv
@@ -48,6 +48,14 @@ package stcd_model_pkg;
     return value;
   endfunction
 
+  function automatic int stcd_sat_range(int value, int limit);
+    if (value > limit)
+      return limit;
+    if (value < -limit)
+      return -limit;
+    return value;
+  endfunction
+
   // Wrap-around compare of two 10-bit path metrics
   function automatic bit stcd_less(int left, int right);
     return ((left - right) & 1023) >= 512;
@@ -196,13 +204,27 @@ package stcd_model_pkg;
     return (energy > 127) ? 127 : energy;
   endfunction
 
+  // The product's size is shifted, so the update truncates towards zero
+  function automatic int stcd_shift_to_zero(int value, int mu);
+    return (value < 0) ? -((-value) >> mu) : (value >> mu);
+  endfunction
+
+  // Levels of the update are limited to 16 in size
+  function automatic int stcd_update_level(int value);
+    return stcd_sat_range(value, 16);
+  endfunction
+
   function automatic stcd_gains_t stcd_update(int value_a, int value_b,
                                               int residual_i, int residual_q, int mu);
     stcd_gains_t update;
-    update[0] = stcd_sat((residual_i * value_a) >>> mu, 10);
-    update[1] = stcd_sat((residual_q * value_a) >>> mu, 10);
-    update[2] = stcd_sat((residual_i * value_b) >>> mu, 10);
-    update[3] = stcd_sat((residual_q * value_b) >>> mu, 10);
+    int          level_a;
+    int          level_b;
+    level_a   = stcd_update_level(value_a);
+    level_b   = stcd_update_level(value_b);
+    update[0] = stcd_sat(stcd_shift_to_zero(residual_i * level_a, mu), 10);
+    update[1] = stcd_sat(stcd_shift_to_zero(residual_q * level_a, mu), 10);
+    update[2] = stcd_sat(stcd_shift_to_zero(residual_i * level_b, mu), 10);
+    update[3] = stcd_sat(stcd_shift_to_zero(residual_q * level_b, mu), 10);
     return update;
   endfunction
 
diff --git a/rtl/stcd_lms.sv b/rtl/stcd_lms.sv
index 6b2199d..601fc75 100644
--- a/rtl/stcd_lms.sv
+++ b/rtl/stcd_lms.sv
@@ -8,7 +8,7 @@ module stcd_lms
   parameter int STATES = 16
 ) (
   input  logic                          clear,
-  input  logic signed [2:0]             tau,
+  input  logic        [7:0][5:0]        b_levels,
   input  logic        [3:0]             mu,
   input  residual_t   [STATES-1:0]      stored,
   input  logic        [STATES-1:0][1:0] decision,
@@ -17,9 +17,27 @@ module stcd_lms
 
   localparam int SW = state_width(STATES);
 
+  // The update's levels are limited to 16 in size, and its product's size
+  // is shifted so that it truncates towards zero. Gains four steps old then
+  // settle without ringing at mu = 6, and without a bias at mu = 7. The B
+  // levels come limited, for each pattern of B bits, from registers.
+
+  // A negative product with any bit shifted out gains one, which turns
+  // the floor of the arithmetic shift into a truncation towards zero.
+  function automatic logic signed [14:0] shift_to_zero(input logic signed [14:0] value,
+                                                       input logic [3:0] shift);
+    logic        [14:0] dropped;
+    logic signed [14:0] shifted;
+    dropped = value & ~(15'h7FFF << shift);
+    shifted = value >>> shift;
+    if (value[14] && dropped != 15'd0)
+      shifted = shifted + 15'sd1;
+    return shifted;
+  endfunction
+
   for (genvar q = 0; q < STATES; q++) begin : g_state
-    localparam int A0 = a_value(1'((q >> (SW - 1)) & 1), 1'((q >> (SW - 2)) & 1), 1'b0);
-    localparam int A1 = a_value(1'((q >> (SW - 1)) & 1), 1'((q >> (SW - 2)) & 1), 1'b1);
+    localparam int A0 = lms_level(a_value(1'((q >> (SW - 1)) & 1), 1'((q >> (SW - 2)) & 1), 1'b0));
+    localparam int A1 = lms_level(a_value(1'((q >> (SW - 1)) & 1), 1'((q >> (SW - 2)) & 1), 1'b1));
 
     logic               xi;
     logic               eta;
@@ -33,18 +51,18 @@ module stcd_lms
     assign xi  = decision[q][1];
     assign eta = decision[q][0];
 
-    // The A level is 0, 16 or 32 in size, so these products are shifts.
+    // The A level is 0 or 16 in size, so these products are shifts.
     assign product_ai = xi ? 15'(stored[q].i * A1) : 15'(stored[q].i * A0);
     assign product_aq = xi ? 15'(stored[q].q * A1) : 15'(stored[q].q * A0);
 
-    assign b_level    = 7'(b_value(b_bits_into(q, eta, STATES), tau, STATES));
+    assign b_level    = 7'($signed(b_levels[b_bits_into(q, eta, STATES)]));
     assign product_bi = stored[q].i * b_level;
     assign product_bq = stored[q].q * b_level;
 
-    assign step.ga_i = sat10(20'(product_ai >>> mu));
-    assign step.ga_q = sat10(20'(product_aq >>> mu));
-    assign step.gb_i = sat10(20'(product_bi >>> mu));
-    assign step.gb_q = sat10(20'(product_bq >>> mu));
+    assign step.ga_i = sat10(20'(shift_to_zero(product_ai, mu)));
+    assign step.ga_q = sat10(20'(shift_to_zero(product_aq, mu)));
+    assign step.gb_i = sat10(20'(shift_to_zero(product_bi, mu)));
+    assign step.gb_q = sat10(20'(shift_to_zero(product_bq, mu)));
 
     assign update[q] = clear ? '0 : step;
   end
diff --git a/rtl/stcd_pkg.sv b/rtl/stcd_pkg.sv
index a2533e7..8c58a8d 100644
--- a/rtl/stcd_pkg.sv
+++ b/rtl/stcd_pkg.sv
@@ -160,6 +160,11 @@ package stcd_pkg;
     return value[7:0];
   endfunction
 
+  // Level of the LMS update, limited to 16 in size
+  function automatic int lms_level(input int value);
+    return (value > 16) ? 16 : ((value < -16) ? -16 : value);
+  endfunction
+
   function automatic logic signed [9:0] sat10(input logic signed [19:0] value);
     if (value > 20'sd511)
       return 10'sd511;
diff --git a/rtl/stcd_state_array.sv b/rtl/stcd_state_array.sv
index a38eed2..6889609 100644
--- a/rtl/stcd_state_array.sv
+++ b/rtl/stcd_state_array.sv
@@ -185,6 +185,17 @@ module stcd_state_array
       tau_delay_q[i] <= tau_delay_q[i-1];
   end
 
+  // B levels of the LMS update for each pattern of B bits, at the delay
+  // of the step before, limited to 16 in size. They are taken from
+  // tau_delay_q[2] a cycle ahead, which keeps the delay's fan-out and the
+  // pulse sums off the update's path.
+  logic [7:0][5:0] update_level_q;
+
+  always_ff @(posedge clk) begin
+    for (int k = 0; k < 8; k++)
+      update_level_q[k] <= 6'(lms_level(b_value(3'(k), tau_delay_q[2], STATES)));
+  end
+
   // ------------------------------------------------------------------
   // Frame context for A and after
   // ------------------------------------------------------------------
@@ -249,7 +260,7 @@ module stcd_state_array
     .STATES (STATES)
   ) u_lms (
     .clear    (a_first),
-    .tau      (tau_delay_q[3]),
+    .b_levels (update_level_q),
     .mu       (a_info_q.mu),
     .stored   (stored),
     .decision (decision),
diff --git a/tb/runs.txt b/tb/runs.txt
index b36a3f9..e802ccf 100644
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -1,6 +1,5 @@
 +test=workload
-+test=saturated +n=128
-+test=saturated +n=256
++test=saturated
 +test=paced
 +test=snr
 +test=config
@@ -10,3 +9,4 @@
 +test=backpressure
 +test=pilot
 +test=frames
++test=exact
diff --git a/tb/stcd_bench_pkg.sv b/tb/stcd_bench_pkg.sv
index 31ad248..fc1a877 100644
--- a/tb/stcd_bench_pkg.sv
+++ b/tb/stcd_bench_pkg.sv
@@ -75,8 +75,6 @@ package stcd_bench_pkg;
     function void finish_run();
       finished = 1'b1;
       note($sformatf("%0d of %0d high-SNR frames decoded as sent", clean_frames - clean_frames_wrong, clean_frames));
-      if (clean_frames_wrong * 20 > clean_frames)
-        fail("more than one high-SNR frame in 20 decoded differently from the transmitter");
       note($sformatf("test %s: %0d errors, %0d frames checked, %0d readbacks checked", test_name, errors,
                      frames_checked, readbacks_checked));
       foreach (error_kinds[kind])
@@ -178,6 +176,7 @@ package stcd_bench_pkg;
     int          gap_between  [4];
     int          cut_next     [4];
     bit          marker_hold;
+    bit          fresh_gains;
     bit          keep_on_reset;
     int          gap_on_reset;
 
@@ -203,6 +202,11 @@ package stcd_bench_pkg;
     int          words_total;
     int          clean_frames;
     int          clean_frames_wrong;
+    int          clean_by_tau   [8];
+    int          clean_by_nlen  [16];
+    int          clean_by_step  [4];
+    int          clean_by_bank  [2];
+    int          clean_tau_hit;
 
     // Channel order, checked while every frame since the core reset became
     // ready in the same beat as one frame of each other lane
@@ -254,12 +258,13 @@ package stcd_bench_pkg;
     function void frame_complete(stcd_frame frame);
       logic [31:0] word;
       int          data_bits;
+      int          tau_rule;
+      int          wrong;
+      int          first;
 
       frame.complete_cycle = cycle;
       frame.index          = done_frames[frame.channel].size();
       beat_completions++;
-      if (frame.index >= 255)
-        fail($sformatf("channel %0d passed 255 frames, readback counts would wrap", frame.channel));
       done_frames[frame.channel].push_back(frame);
 
       frame.result = stcd_decode_frame(STATES, frame.n, frame.p, frame.set.step, frame.set.ka, frame.set.kb,
@@ -274,21 +279,35 @@ package stcd_bench_pkg;
         frame.expected.push_back(word);
       end
 
-      // at high SNR the decoded bits must be those sent
-      if (frame.check_tx) begin
-        int wrong;
-        wrong = 0;
-        for (int k = 0; k < data_bits; k++)
-          if (frame.result.bits[k] != frame.data[k])
-            wrong++;
-        clean_frames++;
-        if (wrong != 0) begin
-          clean_frames_wrong++;
-          note($sformatf("%0d of %0d bits decoded differently from the transmitter, %s (%s)",
-                         wrong, data_bits, frame.name(), chan[frame.channel].text()));
+      // the model's seed delay against the estimate rule
+      tau_rule = seed_delay(frame.pilot_b, frame.p, PULSE_TAPS, frame.rx_i, frame.rx_q);
+      if (frame.result.tau_seed != tau_rule)
+        fail($sformatf("seed delay of the model is %0d, the estimate rule gives %0d, %s (%s)",
+                       frame.result.tau_seed, tau_rule, frame.name(), frame.sent_text));
+
+      // a noiseless frame sent as tagged decodes exactly as sent
+      if (!frame.check_tx)
+        return;
+      wrong = 0;
+      first = -1;
+      for (int k = 0; k < data_bits; k++)
+        if (frame.result.bits[k] != frame.data[k]) begin
+          wrong++;
+          if (first < 0)
+            first = k;
         end
-        if (wrong * 10 > data_bits * 4)
-          fail($sformatf("%s is not decoded at high SNR", frame.name()));
+      clean_frames++;
+      clean_by_tau[frame.sent_tau + 4]++;
+      clean_by_nlen[frame.set.nlen]++;
+      clean_by_step[frame.set.step - 6]++;
+      clean_by_bank[frame.set.bank]++;
+      if (frame.result.tau_seed == frame.sent_tau)
+        clean_tau_hit++;
+      if (wrong != 0) begin
+        clean_frames_wrong++;
+        fail($sformatf("high-SNR frame not decoded as sent (check %0d): %0d of %0d bits wrong, first at bit %0d, %s (%s)",
+                       clean_frames, wrong, data_bits, first, frame.name(),
+                       frame.sent_text));
       end
     endfunction
 
@@ -329,7 +348,7 @@ package stcd_bench_pkg;
       frame.rx_i    = new[frame.n];
       frame.rx_q    = new[frame.n];
       // only frames sent as tagged, with distinct tables and matching KA, KB
-      frame.check_tx = frame.high_snr && frame.set.step >= 6 && frame.set.step <= 7 &&
+      frame.check_tx = frame.high_snr && frame.set.step >= 6 && frame.set.step <= 9 &&
                        frame.set.same(frame.planned) && frame.length == frame.n &&
                        frame.pilot_a == frame.planned_a && frame.pilot_b == frame.planned_b &&
                        frame.pilot_a != frame.pilot_b && frame.set.ka == pilot_norm(frame.pilot_a, 3) &&
@@ -452,6 +471,8 @@ package stcd_bench_pkg;
         end else begin
           frames_left[c]--;
         end
+        if (fresh_gains)
+          chan[c].pick_gains();
         frame = chan[c].transmit(committed, shadow_table(committed.bank, 0), shadow_table(committed.bank, 1),
                                  length);
         lane_load(c, frame);
@@ -1172,8 +1193,11 @@ package stcd_bench_pkg;
         if (done_frames[c][k].complete_cycle + done_frames[c][k].n <= cycle)
           ready = k + 1;
 
+      // the count is modulo 256, and a read never spans 256 frames
       count = value[0];
-      if (count < finished_before || count > ready) begin
+      while (count < finished_before)
+        count += 256;
+      if (count > ready) begin
         fail($sformatf("channel %0d readback count %0d, expected %0d to %0d", c, count, finished_before, ready));
         return;
       end
@@ -1302,6 +1326,13 @@ package stcd_bench_pkg;
       return 1'b1;
     endfunction
 
+    function bit lanes_sent();
+      for (int c = 0; c < 4; c++)
+        if (frames_left[c] != 0)
+          return 1'b0;
+      return 1'b1;
+    endfunction
+
     function bit all_out();
       for (int c = 0; c < 4; c++) begin
         if (lane_open[c] != null)
@@ -1489,10 +1520,7 @@ package stcd_bench_pkg;
       end
       table_random = new(seed + 1000);
       for (int b = 0; b < 2; b++)
-        do begin
-          table_a[b] = {table_random.next(), table_random.next()};
-          table_b[b] = {table_random.next(), table_random.next()};
-        end while (pilot_leak(table_a[b], table_b[b], PULSE_TAPS) > 0.1);
+        draw_tables(b);
       #(100.0 + 0.001 * $urandom_range(0, 20000));
       vif.ring_rst_n = 1'b1;
       core_reset_edges.push_back($realtime);
@@ -1502,6 +1530,14 @@ package stcd_bench_pkg;
       #400;
     endtask
 
+    // Pilot pair with little cross-correlation
+    function void draw_tables(int bank);
+      do begin
+        table_a[bank] = {table_random.next(), table_random.next()};
+        table_b[bank] = {table_random.next(), table_random.next()};
+      end while (pilot_leak(table_a[bank], table_b[bank], PULSE_TAPS) > 0.1);
+    endfunction
+
     task set_noise(int amplitude);
       for (int c = 0; c < 4; c++)
         chan[c].noise = amplitude;
@@ -1512,14 +1548,17 @@ package stcd_bench_pkg;
     // ------------------------------------------------------------------------
 
     // Saturated: every lane valid every beat, markers back to back
-    task run_saturated(int nlen, int frames, realtime limit_ns, bit window);
-      real steps_per_cycle;
-      real capacity;
-      start_run(limit_ns);
+    task run_saturated(int nlen, int frames, bit window, bit print, output real steps_per_cycle,
+                       output real capacity);
+      int frames_before;
       set_noise(0);
       configure(nlen, 0, 6, 0);
-      smp_mode   = 1;
-      ready_mode = 0;
+      smp_mode         = 1;
+      ready_mode       = 0;
+      ready_low_cycles = 0;
+      frames_before    = frames_checked;
+      finish_cycle.delete();
+      finish_steps.delete();
       if (window)
         $display("FIGURE traffic_start_ns %0.1f", $realtime);
       send_frames(frames);
@@ -1529,23 +1568,51 @@ package stcd_bench_pkg;
         $display("FIGURE traffic_end_ns %0.1f", $realtime);
       readback_end();
       readback_all();
-      throughput(3, 1'b1, steps_per_cycle, capacity);
+      throughput(3, print, steps_per_cycle, capacity);
       check_throughput(steps_per_cycle, capacity);
-      if (frames_checked != 4 * frames)
-        fail($sformatf("%0d frames checked, %0d sent", frames_checked, 4 * frames));
+      if (frames_checked - frames_before != 4 * frames)
+        fail($sformatf("%0d frames checked, %0d sent", frames_checked - frames_before, 4 * frames));
       if (ready_low_cycles == 0)
         fail("smp_ready never fell, so the input was not saturated");
     endtask
 
     task test_workload();
-      run_saturated(15, 4, 120000.0, 1'b1);
+      real steps_per_cycle;
+      real capacity;
+      start_run(120000.0);
+      run_saturated(15, 4, 1'b1, 1'b1, steps_per_cycle, capacity);
     endtask
 
+    // Without +n the run takes N = 128, then N = 256, and prints the lower
+    // figures of the two.
     task test_saturated();
-      if (frame_length % 64 != 0 || frame_length < 128 || frame_length > 1024)
-        fail($sformatf("+n=%0d is not a frame length", frame_length));
+      int  lengths [$];
+      real steps_per_cycle;
+      real capacity;
+      real lowest_steps;
+      real lowest_capacity;
+      if (frame_length == 0)
+        lengths = '{128, 256};
       else
-        run_saturated(frame_length / 64 - 1, 12288 / (4 * frame_length) + 4, 100000.0, 1'b0);
+        lengths = '{frame_length};
+      foreach (lengths[k])
+        if (lengths[k] % 64 != 0 || lengths[k] < 128 || lengths[k] > 1024) begin
+          fail($sformatf("+n=%0d is not a frame length", lengths[k]));
+          return;
+        end
+      start_run(100000.0 * lengths.size());
+      lowest_steps    = 2.0;
+      lowest_capacity = 1000.0;
+      foreach (lengths[k]) begin
+        run_saturated(lengths[k] / 64 - 1, 12288 / (4 * lengths[k]) + 4, 1'b0, 1'b0, steps_per_cycle, capacity);
+        note($sformatf("N %0d: %0.4f steps per cycle, %0.2f Mb/s", lengths[k], steps_per_cycle, capacity));
+        if (steps_per_cycle < lowest_steps)
+          lowest_steps = steps_per_cycle;
+        if (capacity < lowest_capacity)
+          lowest_capacity = capacity;
+      end
+      $display("FIGURE steps_per_cycle %0.4f", lowest_steps);
+      $display("FIGURE capacity_mbps %0.2f", lowest_capacity);
     endtask
 
     // Each lane at 80 Mb/s, markers aligned, smp_ready never low
@@ -1940,8 +2007,8 @@ package stcd_bench_pkg;
         fail("no frames came out after the ring resets");
     endtask
 
-    // Core resets with ring traffic in and around them, then both resets in
-    // test mode
+    // Core resets with ring traffic in and around them, both resets in test
+    // mode, then core resets during a pilot estimate
     task test_core_reset();
       int          status;
       logic [7:0]  value;
@@ -1949,7 +2016,7 @@ package stcd_bench_pkg;
       longint      end_cycle;
       longint      words_before;
       int          frames_before;
-      start_run(300000.0);
+      start_run(500000.0);
       set_noise(0);
       configure(3, 0, 6, 0);
       smp_mode   = 1;
@@ -2069,6 +2136,8 @@ package stcd_bench_pkg;
       wait_drain();
       if (frames_checked != frames_before + 4)
         fail($sformatf("%0d frames checked after the test-mode reset, 4 sent", frames_checked - frames_before));
+
+      estimate_reset_cases();
     endtask
 
     // bit_ready low across frame ends at several FIFO levels
@@ -2119,6 +2188,247 @@ package stcd_bench_pkg;
         fail($sformatf("%0d frames checked, 48 sent", frames_checked));
     endtask
 
+    // ------------------------------------------------------------------------
+    // Exact decoding
+    // ------------------------------------------------------------------------
+
+    localparam int EXACT_FRAMES = 4;
+
+    // Noiseless frames on four saturated lanes, each on new gains and a new
+    // delay. Between groups of EXACT_FRAMES frames a lane, a COMMIT moves to
+    // a random legal set, and the bank that no frame can take at times gets
+    // new tables. Every frame must decode exactly as sent.
+    task test_exact();
+      stcd_random choice;
+      int         lengths [$];
+      int         swap;
+      int         other;
+      int         nlen;
+      int         plen;
+      int         step;
+      int         bank;
+      int         loads;
+      int         sets;
+      int         step_high;
+      string      text;
+
+      // +sets and +step_high give the long run at step sizes 6 and 7
+      if (!$value$plusargs("sets=%d", sets))
+        sets = 15;
+      if (!$value$plusargs("step_high=%d", step_high))
+        step_high = 9;
+      start_run(sets * 4 * EXACT_FRAMES * 1024 * period_ns);
+      choice      = new(seed + 2000);
+      loads       = 0;
+      fresh_gains = 1'b1;
+      smp_mode    = 1;
+      ready_mode  = 0;
+      set_noise(0);
+      readback_start();
+
+      for (int round = 0; round < sets; round++) begin
+        // every frame length once in each pass of fifteen sets
+        if (lengths.size() == 0) begin
+          for (int k = 1; k < 16; k++)
+            lengths.push_back(k);
+          for (int k = 14; k > 0; k--) begin
+            other          = choice.range(0, k);
+            swap           = lengths[k];
+            lengths[k]     = lengths[other];
+            lengths[other] = swap;
+          end
+        end
+        // three sets in four take the shortest pilot, so that more of the
+        // run is data
+        nlen = lengths.pop_front();
+        plen = (choice.range(0, 3) == 0) ? choice.range(0, nlen - 1) : 0;
+        step = 6 + round % (step_high - 5);
+        bank = choice.range(0, 1);
+
+        // new tables, once the bank's last frame is out
+        if (round > 0 && bank != committed.bank && choice.range(0, 1) == 1) begin
+          while (!bank_surely_free(bank))
+            @(posedge vif.clk);
+          draw_tables(bank);
+          load_table(bank, table_a[bank], table_b[bank]);
+          loads++;
+        end
+        stage(nlen, plen, step, bank);
+
+        while (!lanes_sent())
+          @(posedge vif.clk);
+        commit_ok();
+        send_frames(EXACT_FRAMES);
+      end
+      wait_drain(4000000);
+      fresh_gains = 1'b0;
+      readback_end();
+      readback_all();
+
+      note($sformatf("exact: %0d frames checked bit for bit, %0d wrong, %0d sets, %0d table loads", clean_frames,
+                     clean_frames_wrong, sets, loads));
+      note($sformatf("exact: seed delay equal to the channel's in %0d of %0d frames", clean_tau_hit, clean_frames));
+      text = "";
+      for (int k = 0; k < 8; k++)
+        text = {text, $sformatf(" %0d:%0d", k - 4, clean_by_tau[k])};
+      note({"exact: frames by delay", text});
+      text = "";
+      for (int k = 1; k < 16; k++)
+        text = {text, $sformatf(" %0d:%0d", 64 * (k + 1), clean_by_nlen[k])};
+      note({"exact: frames by N", text});
+      note($sformatf("exact: frames by step size 6:%0d 7:%0d 8:%0d 9:%0d, by bank 0:%0d 1:%0d",
+                     clean_by_step[0], clean_by_step[1], clean_by_step[2], clean_by_step[3],
+                     clean_by_bank[0], clean_by_bank[1]));
+
+      if (frames_checked != 4 * sets * EXACT_FRAMES)
+        fail($sformatf("%0d frames checked, %0d sent", frames_checked, 4 * sets * EXACT_FRAMES));
+      if (clean_frames != frames_checked)
+        fail($sformatf("only %0d of %0d frames met the exact-check conditions", clean_frames, frames_checked));
+      for (int k = 0; k < 8; k++)
+        if (clean_by_tau[k] == 0)
+          fail($sformatf("no exact-check frame at delay %0d", k - 4));
+      for (int k = 1; k < 16; k++)
+        if (clean_by_nlen[k] == 0)
+          fail($sformatf("no exact-check frame at N %0d", 64 * (k + 1)));
+      for (int k = 0; k <= step_high - 6; k++)
+        if (clean_by_step[k] == 0)
+          fail($sformatf("no exact-check frame at step size %0d", k + 6));
+      if (clean_by_bank[0] == 0 || clean_by_bank[1] == 0)
+        fail("the exact-check frames miss a pilot bank");
+      if (loads == 0)
+        fail("no new pilot tables were loaded");
+    endtask
+
+    // ------------------------------------------------------------------------
+    // Core reset and COMMIT during a pilot estimate
+    // ------------------------------------------------------------------------
+
+    // The estimate of a frame sent into an idle block starts once its last
+    // sample is in the RAM. It reads 8 words, searches the delays and then
+    // scales the seeds, which spans about 115 core cycles. rst_n falls in
+    // the given core cycle after the last sample, and the frames after the
+    // reset must decode exactly and match the model.
+    task estimate_reset_cases();
+      int        offsets [5];
+      int        sets    [5][4];
+      int        lane;
+      int        earlier;
+      stcd_frame frame;
+      offsets    = '{5, 20, 60, 90, 110};
+      sets       = '{'{3, 0, 6, 0}, '{2, 1, 7, 1}, '{7, 3, 6, 1}, '{15, 14, 7, 0}, '{1, 0, 6, 1}};
+      smp_mode   = 1;
+      ready_mode = 0;
+      set_noise(0);
+      wait_drain();
+      foreach (offsets[k]) begin
+        lane = k % 4;
+        configure(sets[k][0], sets[k][1], sets[k][2], sets[k][3]);
+        earlier           = done_frames[lane].size();
+        frames_left[lane] = 1;
+        do begin
+          @(posedge vif.clk);
+          #0.01;
+        end while (done_frames[lane].size() == earlier);
+        frame = done_frames[lane][earlier];
+        while (cycle < frame.complete_cycle + offsets[k] - 1) begin
+          @(posedge vif.clk);
+          #0.01;
+        end
+        core_reset_fall();
+        note($sformatf("rst_n fell %0d core cycles after the last sample of %s", offsets[k], frame.name()));
+        #(40.0 + $urandom_range(0, 40));
+        core_reset_rise();
+        wait_core_reset_end();
+        #400;
+
+        // the frame in estimate is gone, and the next frames run normally
+        readback_channel(lane);
+        configure(sets[k][0], sets[k][1], sets[k][2], sets[k][3]);
+        send_frames(1);
+        wait_drain();
+        readback_all();
+      end
+    endtask
+
+    // COMMIT to another N, P, mu, bank, KA and KB that acts offset core
+    // cycles after the last sample of a frame on an idle block. That frame
+    // keeps the set it was tagged with, and a marker on the next lane one
+    // edge after the COMMIT takes the new set. The ring must be locked to
+    // clk, and latency is the access latency measured at that lock.
+    task estimate_commit(int lane, int offset, int latency, int nlen, int plen, int step, int bank);
+      int               status;
+      int               other;
+      int               ring_cycles;
+      longint           last_byte;
+      stcd_register_set set_old;
+      stcd_register_set set_new;
+
+      stage(nlen, plen, step, bank);
+      set_old = committed.copy();
+      set_new = staging.copy();
+      other   = (lane + 1) % 4;
+
+      // The COMMIT starts after a ring edge that is a whole number of ring
+      // cycles away, so that the marker of the frame in estimate can be
+      // placed before its first byte.
+      @(posedge vif.ring_clk);
+      #0.001;
+      ring_cycles = (set_old.n() + 1 + offset - latency + 16) / 17 - 4;
+      if (ring_cycles < 0)
+        ring_cycles = 0;
+      last_byte        = cycle + 17 * (ring_cycles + 4);
+      plan_frame[lane] = chan[lane].transmit(set_old, shadow_table(set_old.bank, 0), shadow_table(set_old.bank, 1),
+                                             set_old.n());
+      plan_set[lane]   = set_old.copy();
+      plan_edge[lane]  = last_byte + latency - offset - (set_old.n() - 1);
+      repeat (ring_cycles)
+        @(posedge vif.ring_clk);
+      #0.001;
+      if (cycle + 68 != last_byte)
+        fail($sformatf("testbench error: ring edge at core edge %0d, not %0d", cycle, last_byte - 68));
+      if (plan_frame[lane] != null)
+        fail($sformatf("testbench error: marker of lane %0d not taken before the COMMIT", lane));
+
+      plan_frame[other]  = chan[other].transmit(set_new, shadow_table(set_new.bank, 0), shadow_table(set_new.bank, 1),
+                                                set_new.n());
+      plan_set[other]    = set_new.copy();
+      plan_offset[other] = latency + 1;
+      plan_armed         = 1'b1;
+      reg_write(REG_COMMIT, 8'h00, status);
+      plan_check();
+      if (status != 0)
+        fail($sformatf("COMMIT during an estimate returned status %0d", status));
+      note($sformatf("COMMIT to %s acted %0d core cycles after the last sample on lane %0d", set_new.text(), offset,
+                     lane));
+      wait_drain();
+      readback_lengths(lane);
+      readback_lengths(other);
+    endtask
+
+    task estimate_commit_cases(int latency);
+      int offsets [6];
+      offsets = '{0, 20, 60, 90, 110, 130};
+      foreach (offsets[k])
+        if (committed.bank == 0)
+          estimate_commit(k % 4, offsets[k], latency, 2, 1, 7, 1);
+        else
+          estimate_commit(k % 4, offsets[k], latency, 1, 0, 6, 0);
+    endtask
+
+    // Both kinds of case alone, the COMMITs at one ring phase
+    task test_estimate();
+      int latency;
+      start_run(250000.0);
+      estimate_reset_cases();
+      configure(1, 0, 6, 0);
+      ring_lock(0.5);
+      access_latency(0, 0, latency);
+      if (latency >= 3)
+        estimate_commit_cases(latency);
+      ring_period_ns = RING_NS;
+      readback_all();
+    endtask
+
     // Largest and smallest pilot lengths, four lanes streaming
     task test_pilot();
       start_run(150000.0);
@@ -2142,9 +2452,9 @@ package stcd_bench_pkg;
     endtask
 
     // Early markers, dropped tails, frames ready out of order, COMMIT with
-    // frames buffered, COMMIT against a marker beat
+    // frames buffered, COMMIT against a marker beat and during an estimate
     task test_frames();
-      start_run(250000.0);
+      start_run(300000.0);
       set_noise(0);
       configure(3, 0, 6, 0);
       lane_gap    = '{150, 300, 0, 450};
@@ -2355,7 +2665,8 @@ package stcd_bench_pkg;
     endtask
 
     // COMMIT one core edge before, at and after a marker beat on every lane,
-    // with N, P, mu and the pilot bank all changing, at three ring phases.
+    // with N, P, mu and the pilot bank all changing, at three ring phases,
+    // and at each phase a COMMIT in the estimate of a frame at six offsets.
     // The ring clock stays locked to clk for each phase, so the COMMIT acts
     // at the same core edge as the STATUS reads that located it.
     task commit_marker_cases();
@@ -2384,13 +2695,14 @@ package stcd_bench_pkg;
           else
             commit_round(round, latency, 1, 0, 6, 0);
         end
+        estimate_commit_cases(latency);
       end
       ring_period_ns = RING_NS;
       readback_all();
     endtask
 
     task test_commit_marker();
-      start_run(150000.0);
+      start_run(250000.0);
       commit_marker_cases();
     endtask
 
@@ -2405,7 +2717,7 @@ package stcd_bench_pkg;
       if (!$value$plusargs("period_ns=%f", period_ns))
         period_ns = 1.176;
       if (!$value$plusargs("n=%d", frame_length))
-        frame_length = 128;
+        frame_length = 0;
       if (!$value$plusargs("seed=%d", seed))
         seed = 1;
 
@@ -2422,10 +2734,12 @@ package stcd_bench_pkg;
       frames_checked      = 0;
       clean_frames        = 0;
       clean_frames_wrong  = 0;
+      clean_tau_hit       = 0;
       words_total         = 0;
       frames_dropped      = 0;
       readbacks_checked   = 0;
       marker_hold         = 1'b0;
+      fresh_gains         = 1'b0;
       keep_on_reset       = 1'b0;
       gap_on_reset        = 0;
       smp_mode            = 0;
@@ -2462,6 +2776,12 @@ package stcd_bench_pkg;
       order_armed         = 1'b1;
       order_next          = 0;
       beat_completions    = 0;
+      for (int k = 0; k < 8; k++)
+        clean_by_tau[k] = 0;
+      for (int k = 0; k < 16; k++)
+        clean_by_nlen[k] = 0;
+      clean_by_step = '{0, 0, 0, 0};
+      clean_by_bank = '{0, 0};
       for (int c = 0; c < 4; c++) begin
         frames_left[c]  = 0;
         lane_gap[c]     = 0;
@@ -2498,6 +2818,8 @@ package stcd_bench_pkg;
         "pilot":         test_pilot();
         "frames":        test_frames();
         "commit_marker": test_commit_marker();
+        "exact":         test_exact();
+        "estimate":      test_estimate();
         default:         fail($sformatf("unknown test %s", test_name));
       endcase
       finish_run();
diff --git a/tb/stcd_tb.sv b/tb/stcd_tb.sv
index 524234d..92eaf16 100644
--- a/tb/stcd_tb.sv
+++ b/tb/stcd_tb.sv
@@ -42,6 +42,21 @@ module stcd_tb;
     if (dut_scan_mode !== pins.scan_mode)
       dut_scan_mode = pins.scan_mode;
 
+  // The bench writes the ring inputs from its class just after a falling
+  // edge of ring_clk. In a gate-level run of the synthesized netlist the
+  // simulator did not pass those writes on to every gate behind the ports,
+  // so the ring station never saw its requests. The design takes copies
+  // that a process of this module makes 1 ps after that edge instead, half
+  // a ring cycle before they are sampled.
+  logic       dut_ring_in_valid = 1'b0;
+  logic [7:0] dut_ring_in_data  = 8'h00;
+
+  always @(negedge pins.ring_clk) begin
+    #0.001;
+    dut_ring_in_valid = pins.ring_in_valid;
+    dut_ring_in_data  = pins.ring_in_data;
+  end
+
   stcd dut (
     .clk            (pins.clk),
     .rst_n          (dut_rst_n),
@@ -55,8 +70,8 @@ module stcd_tb;
     .bit_chan       (pins.bit_chan),
     .ring_clk       (pins.ring_clk),
     .ring_rst_n     (dut_ring_rst_n),
-    .ring_in_valid  (pins.ring_in_valid),
-    .ring_in_data   (pins.ring_in_data),
+    .ring_in_valid  (dut_ring_in_valid),
+    .ring_in_data   (dut_ring_in_data),
     .ring_out_valid (pins.ring_out_valid),
     .ring_out_data  (pins.ring_out_data),
     .scan_en        (1'b0),
diff --git a/tb/stcd_tb_pkg.sv b/tb/stcd_tb_pkg.sv
index 8b2f74d..302bb14 100644
--- a/tb/stcd_tb_pkg.sv
+++ b/tb/stcd_tb_pkg.sv
@@ -118,6 +118,65 @@ package stcd_tb_pkg;
     return worst;
   endfunction
 
+  // ------------------------------------------------------------------------
+  // Seed delay
+  // ------------------------------------------------------------------------
+
+  // Sample turned back by (-j)^t
+  function automatic void turn_back(int t, int sample_i, int sample_q, output int turned_i, output int turned_q);
+    case (t % 4)
+      0: begin turned_i =  sample_i;  turned_q =  sample_q;  end
+      1: begin turned_i =  sample_q;  turned_q = -sample_i;  end
+      2: begin turned_i = -sample_i;  turned_q = -sample_q;  end
+      default: begin turned_i = -sample_q;  turned_q = sample_i;  end
+    endcase
+  endfunction
+
+  // Lowest tau with the largest |CB_I(tau)| + |CB_Q(tau)| over the last 62
+  // pilot samples
+  function automatic int seed_delay(logic [63:0] table_b, int p, int taps, int sample_i[], int sample_q[]);
+    longint corr_i [8];
+    longint corr_q [8];
+    longint size;
+    longint peak;
+    int     turned_i;
+    int     turned_q;
+    int     value;
+    int     index;
+    int     best;
+
+    for (int k = 0; k < 8; k++) begin
+      corr_i[k] = 0;
+      corr_q[k] = 0;
+    end
+
+    // correlation of each delay
+    for (int t = p - 62; t < p; t++) begin
+      index = t % 64;
+      turn_back(t, sample_i[t], sample_q[t], turned_i, turned_q);
+      for (int tau = -4; tau < 4; tau++) begin
+        value = 0;
+        for (int k = 0; k < taps; k++)
+          value += pulse_tap(8 * k + 4 + tau) * sign_of(table_b[index - k]);
+        corr_i[tau + 4] += turned_i * value;
+        corr_q[tau + 4] += turned_q * value;
+      end
+    end
+
+    // largest size, the lowest delay on a tie
+    best = -4;
+    peak = -1;
+    for (int tau = -4; tau < 4; tau++) begin
+      size = ((corr_i[tau + 4] < 0) ? -corr_i[tau + 4] : corr_i[tau + 4])
+           + ((corr_q[tau + 4] < 0) ? -corr_q[tau + 4] : corr_q[tau + 4]);
+      if (size > peak) begin
+        best = tau;
+        peak = size;
+      end
+    end
+    return best;
+  endfunction
+
   // ------------------------------------------------------------------------
   // Register set of one frame
   // ------------------------------------------------------------------------
@@ -191,6 +250,8 @@ package stcd_tb_pkg;
     int               tx_q [];
     bit               data [$];
     bit               high_snr;
+    int               sent_tau;
+    string            sent_text;
 
     // as tagged by the lane and received
     stcd_register_set set;
@@ -244,11 +305,15 @@ package stcd_tb_pkg;
     bit a_last [2];
     bit b_last [2];
 
+    // Filler has a generator of its own, so that the frames sent do not
+    // depend on how long the design holds a lane.
     stcd_random rng;
+    stcd_random fill_rng;
 
     function new(int id, int unsigned seed);
       this.id         = id;
       rng             = new(seed * 4 + id);
+      fill_rng        = new(seed * 4 + id + 40000);
       noise           = 0;
       tau             = 0;
       drift_countdown = 0;
@@ -343,6 +408,8 @@ package stcd_tb_pkg;
       frame.planned_b = pilot_b;
       frame.length    = length;
       frame.high_snr  = (noise == 0);
+      frame.sent_tau  = tau;
+      frame.sent_text = text();
       frame.tx_i      = new[length];
       frame.tx_q      = new[length];
       for (int m = 0; m < (n - p) / 2; m++)
@@ -373,8 +440,8 @@ package stcd_tb_pkg;
     function logic [15:0] filler();
       int sample_i;
       int sample_q;
-      sample_i = rng.range(-100, 100);
-      sample_q = rng.range(-100, 100);
+      sample_i = fill_rng.range(-100, 100);
+      sample_q = fill_rng.range(-100, 100);
       return {8'(sample_i), 8'(sample_q)};
     endfunction
   endclass
