// ==========================================================================
// stcd_bench_pkg.sv : testbench scoreboard, port drivers, ring master, tests
// ==========================================================================

`timescale 1ns/1ps

package stcd_bench_pkg;

  import stcd_model_pkg::*;
  import stcd_tb_pkg::*;

  class stcd_bench;

    // The design's default size. The testbench never overrides it.
    localparam int  STATES      = 16;
    localparam int  PULSE_TAPS  = (STATES == 16) ? 3 : 2;
    localparam int  FIFO_WORDS  = 20;
    localparam real RING_NS     = 20.0;
    localparam int  ERROR_LIMIT = 60;

    virtual stcd_pins vif;

    // ------------------------------------------------------------------------
    // Run settings
    // ------------------------------------------------------------------------

    string   test_name;
    int      seed;
    real     period_ns;
    int      frame_length;
    realtime watchdog_ns;
    longint  cycle;
    longint  ring_cycle;
    int      errors;
    bit      finished;

    // clock edges as the bench saw them, and the ring clock's own period
    realtime clk_edge_ns;
    realtime ring_edge_ns;
    real     ring_period_ns;
    real     ring_stretch_ns;

    // values the top drives after the clk edge
    bit          next_smp_valid;
    logic [63:0] next_smp_data;
    logic [3:0]  next_smp_frame;
    bit          next_bit_ready;

    // ------------------------------------------------------------------------
    // Error reporting and end of run
    // ------------------------------------------------------------------------

    // Errors are grouped by their first words, so that one fault that repeats
    // does not hide the others.
    int error_kinds [string];
    int errors_printed;

    function void fail(string text);
      string kind;
      errors++;
      kind = text.substr(0, (text.len() < 24 ? text.len() : 24) - 1);
      if (!error_kinds.exists(kind))
        error_kinds[kind] = 0;
      error_kinds[kind]++;
      if (error_kinds[kind] <= 3 && errors_printed < ERROR_LIMIT) begin
        errors_printed++;
        $display("%10.3f ns  ERROR  %s", $realtime, text);
      end
    endfunction

    function void note(string text);
      $display("%10.3f ns  %s", $realtime, text);
    endfunction

    function void finish_run();
      finished = 1'b1;
      note($sformatf("%0d of %0d high-SNR frames decoded as sent", clean_frames - clean_frames_wrong, clean_frames));
      if (clean_frames_wrong * 20 > clean_frames)
        fail("more than one high-SNR frame in 20 decoded differently from the transmitter");
      note($sformatf("test %s: %0d errors, %0d frames checked, %0d readbacks checked", test_name, errors,
                     frames_checked, readbacks_checked));
      foreach (error_kinds[kind])
        note($sformatf("%6d errors beginning \"%s\"", error_kinds[kind], kind));
      // $error as well, so that the simulator's exit status shows the failure
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $error("%0d errors", errors);
        $display("BENCH FAIL");
      end
      $finish;
    endfunction

    // ------------------------------------------------------------------------
    // Register shadow
    // ------------------------------------------------------------------------

    localparam logic [7:0] REG_STEP   = 8'h00;
    localparam logic [7:0] REG_NLEN   = 8'h01;
    localparam logic [7:0] REG_PLEN   = 8'h02;
    localparam logic [7:0] REG_PBANK  = 8'h03;
    localparam logic [7:0] REG_KA_LO  = 8'h04;
    localparam logic [7:0] REG_KA_HI  = 8'h05;
    localparam logic [7:0] REG_KB_LO  = 8'h06;
    localparam logic [7:0] REG_KB_HI  = 8'h07;
    localparam logic [7:0] REG_COMMIT = 8'h08;
    localparam logic [7:0] REG_STATUS = 8'h09;
    localparam logic [7:0] REG_PILOT  = 8'h10;
    localparam logic [7:0] REG_READ   = 8'h40;

    stcd_register_set staging;
    stcd_register_set committed;
    logic [7:0]       pilot_shadow [32];

    // Tables that the tests load, one pair a bank
    logic [63:0]      table_a [2];
    logic [63:0]      table_b [2];
    stcd_random       table_random;

    // 0 known clear, 1 known set, 2 unknown
    int               overrun_state;

    function logic [63:0] shadow_table(int bank, int antenna);
      logic [63:0] bits;
      for (int m = 0; m < 8; m++)
        bits[8 * m +: 8] = pilot_shadow[16 * bank + 8 * antenna + m];
      return bits;
    endfunction

    function logic [7:0] staging_byte(logic [7:0] address);
      case (address)
        REG_STEP:  return 8'(staging.step);
        REG_NLEN:  return 8'(staging.nlen);
        REG_PLEN:  return 8'(staging.plen);
        REG_PBANK: return 8'(staging.bank);
        REG_KA_LO: return staging.ka[7:0];
        REG_KA_HI: return staging.ka[15:8];
        REG_KB_LO: return staging.kb[7:0];
        REG_KB_HI: return staging.kb[15:8];
        default:   return 8'h00;
      endcase
    endfunction

    function void staging_store(logic [7:0] address, logic [7:0] value);
      case (address)
        REG_STEP:  staging.step = value[3:0];
        REG_NLEN:  staging.nlen = value[3:0];
        REG_PLEN:  staging.plen = value[3:0];
        REG_PBANK: staging.bank = value[0];
        REG_KA_LO: staging.ka[7:0]  = value;
        REG_KA_HI: staging.ka[15:8] = value;
        REG_KB_LO: staging.kb[7:0]  = value;
        REG_KB_HI: staging.kb[15:8] = value;
        default: ;
      endcase
    endfunction

    function void shadow_reset();
      staging   = new();
      committed = new();
      for (int m = 0; m < 32; m++)
        pilot_shadow[m] = 8'h00;
      overrun_state = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Channels, lanes and scoreboard state
    // ------------------------------------------------------------------------

    stcd_channel chan [4];

    // Lane queues: bit 16 marks the first sample of a frame
    logic [16:0] lane_beats   [4][$];
    stcd_frame   lane_marks   [4][$];
    int          lane_payload [4];
    int          frames_left  [4];
    int          lane_gap     [4];
    int          gap_between  [4];
    int          cut_next     [4];
    bit          marker_hold;
    bit          keep_on_reset;
    int          gap_on_reset;

    // Lane monitor
    stcd_frame   lane_open    [4];
    int          frames_dropped;

    // Frames whose marker beat is placed at a core edge counted from the
    // ring edge that takes the last byte of the next request
    bit               plan_armed;
    int               plan_offset  [4];
    longint           plan_edge    [4];
    stcd_frame        plan_frame   [4];
    stcd_register_set plan_set     [4];
    int               ring_in_bytes;

    // Frames complete at a lane since the core reset, in order
    stcd_frame   done_frames  [4][$];
    int          out_next     [4];
    int          out_done     [4];
    stcd_frame   out_frame;
    int          frames_checked;
    int          words_total;
    int          clean_frames;
    int          clean_frames_wrong;

    // Channel order, checked while every frame since the core reset became
    // ready in the same beat as one frame of each other lane
    bit          order_armed;
    int          order_next;
    int          beat_completions;

    // Throughput record, in output order
    longint      finish_cycle [$];
    int          finish_steps [$];

    // Sample and bit port control
    int          smp_mode;
    int          smp_percent;
    int          pace_credit;
    bit          beat_shown;
    int          ready_mode;
    int          ready_percent;
    bit          expect_ready;
    longint      ready_low_cycles;

    // Bit port history for the hold check
    bit          bit_waiting;
    logic [31:0] bit_data_held;
    logic [1:0]  bit_chan_held;

    // Core reset tracking
    bit          core_resetting;
    bit          core_reset_seen;
    bit          ring_reset_seen;
    int          core_fall_edges;
    int          core_rise_edges;
    int          core_epoch;
    realtime     core_reset_edges [$];
    int          ring_transfers;

    function bit core_quiet();
      return core_resetting && core_fall_edges >= 3 && core_rise_edges <= 4;
    endfunction

    function bit core_blocked();
      return core_resetting && core_rise_edges < 4;
    endfunction

    // ------------------------------------------------------------------------
    // Frame completion and model
    // ------------------------------------------------------------------------

    function void frame_complete(stcd_frame frame);
      logic [31:0] word;
      int          data_bits;

      frame.complete_cycle = cycle;
      frame.index          = done_frames[frame.channel].size();
      beat_completions++;
      if (frame.index >= 255)
        fail($sformatf("channel %0d passed 255 frames, readback counts would wrap", frame.channel));
      done_frames[frame.channel].push_back(frame);

      frame.result = stcd_decode_frame(STATES, frame.n, frame.p, frame.set.step, frame.set.ka, frame.set.kb,
                                       frame.pilot_a, frame.pilot_b, frame.rx_i, frame.rx_q);

      data_bits = (frame.n - frame.p) / 2;
      if (frame.result.bits.size() != data_bits)
        fail($sformatf("model gave %0d bits for %s", frame.result.bits.size(), frame.name()));
      for (int w = 0; w < frame.words; w++) begin
        for (int j = 0; j < 32; j++)
          word[j] = frame.result.bits[32 * w + j];
        frame.expected.push_back(word);
      end

      // at high SNR the decoded bits must be those sent
      if (frame.check_tx) begin
        int wrong;
        wrong = 0;
        for (int k = 0; k < data_bits; k++)
          if (frame.result.bits[k] != frame.data[k])
            wrong++;
        clean_frames++;
        if (wrong != 0) begin
          clean_frames_wrong++;
          note($sformatf("%0d of %0d bits decoded differently from the transmitter, %s (%s)",
                         wrong, data_bits, frame.name(), chan[frame.channel].text()));
        end
        if (wrong * 10 > data_bits * 4)
          fail($sformatf("%s is not decoded at high SNR", frame.name()));
      end
    endfunction

    // ------------------------------------------------------------------------
    // Sample port monitor
    // ------------------------------------------------------------------------

    function void lane_sample(int c, logic [15:0] value);
      stcd_frame frame;
      frame = lane_open[c];
      if (frame == null)
        return;
      frame.rx_i[frame.received] = int'($signed(value[15:8]));
      frame.rx_q[frame.received] = int'($signed(value[7:0]));
      frame.received++;
      if (frame.received == frame.n) begin
        lane_open[c] = null;
        frame_complete(frame);
      end
    endfunction

    function void lane_marker(int c, stcd_frame frame, logic [15:0] value);
      if (lane_open[c] != null)
        frames_dropped++;
      frame.set = committed.copy();
      if (frame == plan_frame[c]) begin
        if (cycle != plan_edge[c])
          fail($sformatf("planned marker of lane %0d was taken at edge %0d, not %0d", c, cycle, plan_edge[c]));
        frame.set     = plan_set[c].copy();
        plan_frame[c] = null;
        plan_edge[c]  = -1;
      end
      frame.pilot_a = shadow_table(frame.set.bank, 0);
      frame.pilot_b = shadow_table(frame.set.bank, 1);
      frame.n       = frame.set.n();
      frame.p       = frame.set.p();
      frame.words   = frame.set.words();
      frame.rx_i    = new[frame.n];
      frame.rx_q    = new[frame.n];
      // only frames sent as tagged, with distinct tables and matching KA, KB
      frame.check_tx = frame.high_snr && frame.set.step >= 6 && frame.set.step <= 7 &&
                       frame.set.same(frame.planned) && frame.length == frame.n &&
                       frame.pilot_a == frame.planned_a && frame.pilot_b == frame.planned_b &&
                       frame.pilot_a != frame.pilot_b && frame.set.ka == pilot_norm(frame.pilot_a, 3) &&
                       frame.set.kb == pilot_norm(frame.pilot_b, PULSE_TAPS);
      lane_open[c] = frame;
      lane_sample(c, value);
    endfunction

    function void sample_port();
      logic [16:0] entry;
      stcd_frame   frame;

      if (!(vif.smp_valid === 1'b1 && vif.smp_ready === 1'b1))
        return;
      beat_shown       = 1'b0;
      beat_completions = 0;
      for (int c = 0; c < 4; c++) begin
        entry = lane_beats[c].pop_front();
        if (entry[16]) begin
          frame = lane_marks[c].pop_front();
          lane_payload[c]--;
          lane_marker(c, frame, entry[15:0]);
        end else begin
          if (lane_payload[c] > 0)
            lane_payload[c]--;
          lane_sample(c, entry[15:0]);
        end
      end

      // Lanes out of step make the order depend on when each choice is made.
      if (beat_completions != 0 && beat_completions != 4)
        order_armed = 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // Bit port scoreboard
    // ------------------------------------------------------------------------

    function void bit_port();
      int        c;
      stcd_frame frame;

      // a waiting word holds until taken; a word from the power-up state
      // before the first reset has acted is not judged
      if (bit_waiting && !core_quiet() && core_reset_seen) begin
        if (vif.bit_valid !== 1'b1)
          fail("bit_valid fell before its word was taken");
        else if (vif.bit_data !== bit_data_held || vif.bit_chan !== bit_chan_held)
          fail($sformatf("waiting bit word changed from %h (channel %0d) to %h (channel %0d)",
                         bit_data_held, bit_chan_held, vif.bit_data, vif.bit_chan));
      end
      bit_waiting   = (vif.bit_valid === 1'b1) && (vif.bit_ready !== 1'b1);
      bit_data_held = vif.bit_data;
      bit_chan_held = vif.bit_chan;

      if (!(vif.bit_valid === 1'b1 && vif.bit_ready === 1'b1))
        return;
      // a transfer at the first or second edge of the power-up reset carries
      // the random start state of the gate-level runs
      if (!core_reset_seen)
        return;
      if ($isunknown(vif.bit_chan) || $isunknown(vif.bit_data)) begin
        fail($sformatf("bit word %h of channel %b holds unknown bits", vif.bit_data, vif.bit_chan));
        return;
      end

      c = vif.bit_chan;
      words_total++;
      if (out_frame != null && out_frame.channel != c) begin
        fail($sformatf("word of channel %0d arrived inside %s after %0d of %0d words",
                       c, out_frame.name(), out_frame.words_out, out_frame.words));
        out_frame = null;
      end
      if (out_frame == null) begin
        if (out_next[c] >= done_frames[c].size()) begin
          fail($sformatf("word %h of channel %0d arrived with no frame of that channel complete", vif.bit_data, c));
          return;
        end
        out_frame = done_frames[c][out_next[c]];
        out_next[c]++;
        if (order_armed && c != order_next)
          fail($sformatf("frame of channel %0d came out where round-robin order gives channel %0d", c, order_next));
        order_next = (c + 1) % 4;
      end

      frame = out_frame;
      if (vif.bit_data !== frame.expected[frame.words_out])
        fail($sformatf("word %0d of %s is %h, model %h", frame.words_out, frame.name(), vif.bit_data,
                       frame.expected[frame.words_out]));
      frame.words_out++;
      if (frame.words_out == frame.words) begin
        out_done[c]++;
        frames_checked++;
        finish_cycle.push_back(cycle);
        finish_steps.push_back(frame.n);
        out_frame = null;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Sample port driver
    // ------------------------------------------------------------------------

    function void lane_fill(int c);
      stcd_frame frame;
      int        length;

      if (lane_beats[c].size() != 0)
        return;
      if (lane_gap[c] > 0) begin
        lane_gap[c]--;
        lane_beats[c].push_back({1'b0, chan[c].filler()});
        return;
      end
      if (frames_left[c] > 0 && !marker_hold && !core_blocked()) begin
        length = committed.n();
        if (cut_next[c] > 0) begin
          length      = cut_next[c];
          cut_next[c] = 0;
        end else begin
          frames_left[c]--;
        end
        frame = chan[c].transmit(committed, shadow_table(committed.bank, 0), shadow_table(committed.bank, 1),
                                 length);
        lane_load(c, frame);
        lane_gap[c] = gap_between[c];
        return;
      end
      lane_beats[c].push_back({1'b0, chan[c].filler()});
    endfunction

    function void lane_load(int c, stcd_frame frame);
      for (int t = 0; t < frame.length; t++)
        lane_beats[c].push_back({(t == 0), 8'(frame.tx_i[t]), 8'(frame.tx_q[t])});
      lane_marks[c].push_back(frame);
      lane_payload[c] = frame.length;
    endfunction

    function bit beat_due();
      case (smp_mode)
        1: return 1'b1;
        // 80 Mb/s a lane: 16 beats every 85 cycles
        2: begin
          pace_credit += 16;
          if (pace_credit >= 85) begin
            pace_credit -= 85;
            return 1'b1;
          end
          return 1'b0;
        end
        3: return $urandom_range(0, 99) < smp_percent;
        default: return 1'b0;
      endcase
    endfunction

    function void drive_samples();
      logic [63:0] data;
      logic [3:0]  marks;
      bit          due;

      due = beat_due();
      if (!beat_shown && due && !core_blocked()) begin
        for (int c = 0; c < 4; c++) begin
          if (plan_frame[c] != null && plan_edge[c] == cycle + 1 && lane_beats[c].size() == 0)
            lane_load(c, plan_frame[c]);
          lane_fill(c);
          data[16 * c +: 16] = lane_beats[c][0][15:0];
          marks[c]           = lane_beats[c][0][16];
        end
        beat_shown = 1'b1;
        next_smp_data  = data;
        next_smp_frame = marks;
      end
      next_smp_valid = beat_shown;
    endfunction

    function void drive_bit_ready();
      case (ready_mode)
        0: next_bit_ready = 1'b1;
        1: next_bit_ready = 1'b0;
        default: next_bit_ready = ($urandom_range(0, 99) < ready_percent);
      endcase
    endfunction

    // ------------------------------------------------------------------------
    // Core reset tracking
    // ------------------------------------------------------------------------

    function void core_flush();
      core_epoch++;
      shadow_reset();
      for (int c = 0; c < 4; c++) begin
        lane_open[c] = null;
        done_frames[c].delete();
        out_next[c] = 0;
        out_done[c] = 0;
        if (keep_on_reset) begin
          lane_gap[c] = gap_on_reset;
        end else begin
          lane_beats[c].delete();
          lane_marks[c].delete();
          lane_payload[c] = 0;
        end
      end
      out_frame      = null;
      ring_transfers = 0;
      beat_shown     = beat_shown && keep_on_reset;
      order_armed    = 1'b1;
      order_next     = 0;
    endfunction

    function void track_core_reset();
      if (vif.rst_n !== 1'b1) begin
        if (!core_resetting) begin
          core_resetting  = 1'b1;
          core_fall_edges = 0;
        end
        core_fall_edges++;
        core_rise_edges = 0;
        if (core_fall_edges == 3)
          core_flush();
      end else if (core_resetting) begin
        core_rise_edges++;
      end

      // no handshake from the third edge until the reset ends
      if (core_quiet()) begin
        if (vif.smp_ready !== 1'b0)
          fail($sformatf("smp_ready is %b at edge %0d of a core reset", vif.smp_ready,
                         core_rise_edges == 0 ? core_fall_edges : core_rise_edges));
        if (vif.bit_valid !== 1'b0)
          fail($sformatf("bit_valid is %b at edge %0d of a core reset", vif.bit_valid,
                         core_rise_edges == 0 ? core_fall_edges : core_rise_edges));
      end

      // the first cycle after the reset takes a beat
      if (core_resetting && core_rise_edges == 5) begin
        core_resetting = 1'b0;
        core_reset_seen = 1'b1;
        if (vif.smp_ready !== 1'b1)
          fail("smp_ready is not high in the first cycle after the core reset ends");
      end
    endfunction

    // smp_ready low only for a lane with a finished or nearly finished frame and another unread
    function void check_smp_ready();
      int  waiting;
      bit  allowed;

      if (core_resetting || vif.smp_ready === 1'b1)
        return;
      if (vif.smp_ready !== 1'b0) begin
        fail($sformatf("smp_ready is %b", vif.smp_ready));
        return;
      end
      ready_low_cycles++;
      if (expect_ready)
        fail("smp_ready fell in steady state");
      allowed = 1'b0;
      for (int c = 0; c < 4; c++) begin
        waiting = done_frames[c].size() - out_done[c];
        if (waiting >= 2)
          allowed = 1'b1;
        // the registered ready already counts a lane one sample short as finished
        if (waiting >= 1 && lane_open[c] != null && lane_open[c].received + 1 >= lane_open[c].n)
          allowed = 1'b1;
      end
      if (!allowed) begin
        string lanes;
        lanes = "";
        for (int c = 0; c < 4; c++)
          lanes = {lanes, $sformatf(" lane %0d: %0d of %0d samples, %0d frames unfinished;", c,
                                    lane_open[c] == null ? 0 : lane_open[c].received,
                                    lane_open[c] == null ? 0 : lane_open[c].n, done_frames[c].size() - out_done[c])};
        fail({"smp_ready is low while no lane holds two unfinished frames:", lanes});
      end
    endfunction

    // ------------------------------------------------------------------------
    // Core clock edge
    // ------------------------------------------------------------------------

    function void core_edge();
      cycle++;
      clk_edge_ns = $realtime;
      track_core_reset();
      check_smp_ready();
      sample_port();
      bit_port();
      drive_samples();
      drive_bit_ready();
    endfunction

    // ------------------------------------------------------------------------
    // Ring monitor
    // ------------------------------------------------------------------------

    // forwarded packets the ring must pass on, in order
    logic [31:0] forward_bytes  [$];
    longint      forward_cycle  [$];
    bit          forward_maybe  [$];
    int          forward_latency_max;

    // station responses
    logic [31:0] responses      [$];
    longint      response_cycle [$];
    bit          ring_waiting;
    bit          stray_allowed;

    logic [7:0]  packet [4];
    int          packet_bytes;
    longint      packet_start;

    bit          ring_resetting;
    int          ring_fall_edges;
    int          ring_rise_edges;
    int          ring_epoch;

    function bit ring_quiet();
      return ring_resetting && ring_fall_edges >= 3 && ring_rise_edges <= 4;
    endfunction

    function void ring_flush();
      ring_reset_seen = 1'b1;
      ring_epoch++;
      for (int k = 0; k < forward_maybe.size(); k++)
        forward_maybe[k] = 1'b1;
      ring_transfers = 0;
      if (overrun_state == 1)
        overrun_state = 2;
    endfunction

    function void forward_pop();
      void'(forward_bytes.pop_front());
      void'(forward_cycle.pop_front());
      void'(forward_maybe.pop_front());
    endfunction

    // A packet that matches no entry stands for the oldest one, mangled.
    function void forward_seen(logic [31:0] bytes);
      longint latency;
      int     found;
      found = -1;
      foreach (forward_bytes[k])
        if (found < 0 && forward_bytes[k] == bytes)
          found = k;
      if (found < 0) begin
        if (forward_bytes.size() == 0) begin
          fail($sformatf("ring passed packet %h that no station sent", bytes));
        end else begin
          fail($sformatf("ring passed %h where %h was due", bytes, forward_bytes[0]));
          forward_pop();
        end
        return;
      end
      for (int k = 0; k < found; k++) begin
        if (!forward_maybe[0])
          fail($sformatf("forwarded packet %h did not come out", forward_bytes[0]));
        forward_pop();
      end
      latency = packet_start - forward_cycle[0];
      if (latency < 1 || latency > forward_latency_max)
        fail($sformatf("forwarded packet %h left %0d ring cycles after it arrived", bytes, latency));
      forward_pop();
    endfunction

    function void packet_seen();
      logic [31:0] bytes;
      bytes = {packet[0], packet[1], packet[2], packet[3]};
      if (packet[1][7] && packet[0] == 8'h00) begin
        if (!ring_waiting && !stray_allowed)
          fail($sformatf("station sent response %h with no request outstanding", bytes));
        responses.push_back(bytes);
        response_cycle.push_back(cycle);
      end else begin
        forward_seen(bytes);
      end
    endfunction

    function void ring_edge();
      ring_cycle++;
      ring_edge_ns = $realtime;

      // request bytes, counted from the cycle in which ring_in_valid rises
      if (vif.ring_in_valid === 1'b1) begin
        ring_in_bytes++;
        if (ring_in_bytes % 4 == 0 && plan_armed) begin
          plan_armed = 1'b0;
          for (int c = 0; c < 4; c++)
            if (plan_frame[c] != null)
              plan_edge[c] = cycle + plan_offset[c];
        end
      end else begin
        ring_in_bytes = 0;
      end

      if (vif.ring_rst_n !== 1'b1) begin
        if (!ring_resetting) begin
          ring_resetting  = 1'b1;
          ring_fall_edges = 0;
        end
        ring_fall_edges++;
        ring_rise_edges = 0;
        if (ring_fall_edges == 3)
          ring_flush();
      end else if (ring_resetting) begin
        ring_rise_edges++;
        if (ring_rise_edges == 4)
          ring_resetting = 1'b0;
      end

      if (ring_quiet() && vif.ring_out_valid !== 1'b0)
        fail($sformatf("ring_out_valid is %b during a ring reset", vif.ring_out_valid));

      // bytes from the power-up state, before the first ring reset has
      // acted, are not judged
      if (!ring_reset_seen) begin
        packet_bytes = 0;
      end else if (vif.ring_out_valid === 1'b1) begin
        if (packet_bytes == 0)
          packet_start = ring_cycle;
        packet[packet_bytes] = vif.ring_out_data;
        packet_bytes++;
        if (packet_bytes == 4) begin
          packet_seen();
          packet_bytes = 0;
        end
      end else begin
        if (packet_bytes != 0 && !ring_resetting)
          fail($sformatf("ring_out_valid fell after %0d bytes of a packet", packet_bytes));
        if (vif.ring_out_valid !== 1'b0 && !ring_resetting && $realtime > 100.0)
          fail($sformatf("ring_out_valid is %b", vif.ring_out_valid));
        packet_bytes = 0;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Ring driver
    // ------------------------------------------------------------------------

    // Ticket lock, so that the background readback cannot starve other users
    int ring_ticket;
    int ring_serving;

    task ring_take();
      int ticket;
      ticket = ring_ticket;
      ring_ticket++;
      while (ticket != ring_serving)
        @(negedge vif.ring_clk);
    endtask

    task ring_give();
      ring_serving++;
    endtask

    // Bytes go out at the falling edge and are sampled at the next rising one.
    task ring_bytes(input logic [7:0] bytes [$], input bit keep_valid = 1'b0);
      foreach (bytes[k]) begin
        @(negedge vif.ring_clk);
        vif.ring_in_valid = 1'b1;
        vif.ring_in_data  = bytes[k];
      end
      if (!keep_valid) begin
        @(negedge vif.ring_clk);
        vif.ring_in_valid = 1'b0;
        vif.ring_in_data  = 8'h00;
      end
    endtask

    // Ring cycle at which a byte driven from now on is first sampled
    function longint next_ring_sample();
      return ring_cycle + (vif.ring_clk ? 1 : 2);
    endfunction

    // A packet that the station must pass on
    task ring_forward(input logic [7:0] hop, input logic [7:0] command, input logic [7:0] address,
                      input logic [7:0] data);
      logic [7:0] bytes [$];
      logic [7:0] out_hop;
      bytes   = '{hop, command, address, data};
      out_hop = command[7] ? hop : hop - 8'd1;
      ring_take();
      forward_bytes.push_back({out_hop, command, address, data});
      forward_cycle.push_back(next_ring_sample());
      forward_maybe.push_back(ring_resetting || vif.ring_rst_n !== 1'b1);
      ring_bytes(bytes);
      ring_give();
    endtask

    // One access; status -1 when no response came
    task ring_access(input bit write, input logic [7:0] address, input logic [7:0] data,
                     output int status, output logic [7:0] value,
                     output longint start_cycle, output longint end_cycle);
      logic [7:0]  bytes [$];
      logic [31:0] answer;
      int          epoch;
      bit          answered;
      string       kind;

      ring_take();
      epoch        = ring_epoch;
      start_cycle  = cycle;
      ring_waiting = 1'b1;
      responses.delete();
      response_cycle.delete();
      bytes = '{8'h00, {7'h00, write}, address, write ? data : 8'h00};
      ring_bytes(bytes);

      answered = 1'b0;
      for (int k = 0; k < 80 && !answered && epoch == ring_epoch; k++) begin
        @(negedge vif.ring_clk);
        answered = (responses.size() != 0);
      end
      ring_waiting = 1'b0;
      end_cycle    = cycle;
      status       = -1;
      value        = 8'h00;

      kind = write ? "write" : "read";
      if (answered) begin
        answer    = responses.pop_front();
        end_cycle = response_cycle.pop_front();
        status    = answer[22:20];
        value     = answer[7:0];
        if (answer[19:17] != 3'b000 || answer[16] != write || answer[15:8] != address)
          fail($sformatf("response %h does not answer the %s of address %h", answer, kind, address));
        if (write && value != data)
          fail($sformatf("write response %h does not return the data %h", answer, data));
        if (answer[23] != 1'b1 || status > 3)
          fail($sformatf("response %h has an undefined command byte", answer));
        if (status == 0 || status == 3)
          ring_transfers++;
      end else if (epoch == ring_epoch) begin
        fail($sformatf("no response to the %s of address %h", kind, address));
      end
      ring_give();
    endtask

    // ------------------------------------------------------------------------
    // Reset windows seen by ring accesses
    // ------------------------------------------------------------------------

    // true when a core reset edge lies within the access or 400 ns before it
    function bit core_reset_near(realtime start_ns);
      foreach (core_reset_edges[k])
        if (core_reset_edges[k] >= start_ns - 400.0)
          return 1'b1;
      return 1'b0;
    endfunction

    function bit core_disturbed(realtime start_ns, bit low_at_start, int epoch);
      return low_at_start || core_reset_near(start_ns) || epoch != core_epoch || vif.rst_n !== 1'b1 || core_resetting;
    endfunction

    function bit core_in_reset_long();
      if (vif.rst_n !== 1'b0 || core_reset_edges.size() == 0)
        return 1'b0;
      return $realtime - core_reset_edges[core_reset_edges.size() - 1] > 400.0;
    endfunction

    // ------------------------------------------------------------------------
    // Pilot bank use
    // ------------------------------------------------------------------------

    // A bank is surely in use while a frame tagged with it is complete and
    // cannot have finished its recursion, either because fewer than N cycles
    // passed or because the output credits cannot have let it start.
    function bit bank_surely_busy(int bank);
      int unstarted;
      int smallest;
      unstarted = 0;
      smallest  = FIFO_WORDS;
      for (int c = 0; c < 4; c++)
        for (int k = 0; k < done_frames[c].size(); k++) begin
          stcd_frame frame;
          frame = done_frames[c][k];
          if (frame.set.bank != bank || frame.words_out == frame.words)
            continue;
          if (cycle < frame.complete_cycle + frame.n)
            return 1'b1;
          if (frame.words_out == 0) begin
            unstarted++;
            if (frame.words < smallest)
              smallest = frame.words;
          end
        end
      return unstarted > FIFO_WORDS / smallest;
    endfunction

    function bit bank_surely_free(int bank);
      for (int c = 0; c < 4; c++) begin
        if (lane_open[c] != null && lane_open[c].set.bank == bank)
          return 1'b0;
        if (lane_marks[c].size() != 0 && committed.bank == bank)
          return 1'b0;
        if (frames_left[c] > 0 && committed.bank == bank)
          return 1'b0;
        for (int k = 0; k < done_frames[c].size(); k++)
          if (done_frames[c][k].set.bank == bank && done_frames[c][k].words_out != done_frames[c][k].words)
            return 1'b0;
      end
      return 1'b1;
    endfunction

    function bit bank_open_at_lane(int bank);
      for (int c = 0; c < 4; c++)
        if (lane_open[c] != null && lane_open[c].set.bank == bank)
          return 1'b1;
      return 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // Register accesses
    // ------------------------------------------------------------------------

    function bit address_pilot(logic [7:0] address);
      return address >= REG_PILOT && address < 8'h30;
    endfunction

    function bit address_mapped(logic [7:0] address);
      return address <= REG_STATUS || (address >= 8'h10 && address <= 8'h2F) || address >= 8'h40 && address <= 8'h7F;
    endfunction

    // Write with the status that the register map gives; returns the status
    task reg_write(input logic [7:0] address, input logic [7:0] data, output int status);
      logic [7:0] value;
      longint     start_cycle;
      longint     end_cycle;
      realtime    start_ns;
      int         epoch;
      int         expected;
      bit         busy_before;
      bit         free_before;
      bit         reset_start;
      bit         low_start;
      int         bank;

      expected = 0;
      if (!address_mapped(address) || address == REG_STATUS || address >= REG_READ)
        expected = 3;
      else if (address == REG_NLEN && data[3:0] == 4'd0)
        expected = 3;
      else if (address == REG_COMMIT && staging.plen >= staging.nlen)
        expected = 3;

      bank        = (address_pilot(address) ? address - REG_PILOT : 0) / 16;
      busy_before = bank_surely_busy(bank);
      free_before = bank_surely_free(bank);
      if (address_pilot(address) && bank == committed.bank && !free_before)
        fail($sformatf("testbench error: pilot write to committed bank %0d while frames may start", bank));

      start_ns    = $realtime;
      epoch       = core_epoch;
      reset_start = core_in_reset_long();
      low_start   = vif.rst_n !== 1'b1 || core_resetting;
      ring_access(1'b1, address, data, status, value, start_cycle, end_cycle);

      if (status < 0)
        return;
      if (core_disturbed(start_ns, low_start, epoch)) begin
        if (reset_start && vif.rst_n === 1'b0 && status != 1)
          fail($sformatf("write of %h to %h during a core reset returned status %0d, not 1", data, address, status));
      end else if (address_pilot(address)) begin
        if (busy_before && bank_surely_busy(bank) && status != 3)
          fail($sformatf("pilot write to %h returned status %0d while bank %0d is in use", address, status, bank));
        else if (free_before && status != 0)
          fail($sformatf("pilot write to %h returned status %0d while bank %0d is free", address, status, bank));
        else if (status != 0 && status != 3)
          fail($sformatf("pilot write to %h returned status %0d", address, status));
      end else if (status != expected) begin
        fail($sformatf("write of %h to %h returned status %0d, not %0d", data, address, status, expected));
      end

      // a write done before a later core reset is cleared by its flush
      if (status != 0 || epoch != core_epoch)
        return;
      if (address < REG_COMMIT)
        staging_store(address, data);
      else if (address == REG_COMMIT)
        committed = staging.copy();
      else if (address_pilot(address))
        pilot_shadow[address - REG_PILOT] = data;
    endtask

    task reg_write_ok(input logic [7:0] address, input logic [7:0] data);
      int status;
      reg_write(address, data, status);
    endtask

    // Read; checks against the shadow where the value is known
    task reg_read(input logic [7:0] address, output int status, output logic [7:0] value);
      longint     start_cycle;
      longint     end_cycle;
      realtime    start_ns;
      int         epoch;
      logic [7:0] expected;
      logic [7:0] mask;
      bit         busy_before [2];
      bit         free_before [2];
      bit         reset_start;
      bit         low_start;
      int         overrun_before;

      for (int b = 0; b < 2; b++) begin
        busy_before[b] = bank_surely_busy(b);
        free_before[b] = bank_surely_free(b);
      end
      overrun_before = overrun_state;
      start_ns       = $realtime;
      epoch          = core_epoch;
      reset_start    = core_in_reset_long();
      low_start      = vif.rst_n !== 1'b1 || core_resetting;
      ring_access(1'b0, address, 8'h00, status, value, start_cycle, end_cycle);

      if (status < 0)
        return;
      if (core_disturbed(start_ns, low_start, epoch)) begin
        if (reset_start && vif.rst_n === 1'b0 && status != 1)
          fail($sformatf("read of %h during a core reset returned status %0d, not 1", address, status));
        if (address == REG_STATUS)
          overrun_state = 2;
        return;
      end

      if (!address_mapped(address)) begin
        if (status != 3 || value != 8'h00)
          fail($sformatf("read of unmapped %h returned status %0d and %h", address, status, value));
        return;
      end
      if (status != 0) begin
        fail($sformatf("read of %h returned status %0d", address, status));
        return;
      end

      mask = 8'hFF;
      if (address < REG_COMMIT) begin
        expected = staging_byte(address);
      end else if (address == REG_COMMIT) begin
        expected = 8'h00;
      end else if (address == REG_STATUS) begin
        expected = 8'h00;
        for (int b = 0; b < 2; b++) begin
          if (busy_before[b] && bank_surely_busy(b))
            expected[b] = 1'b1;
          else if (!(free_before[b] && bank_surely_free(b)))
            mask[b] = 1'b0;
        end
        if (overrun_before == 1)
          expected[7] = 1'b1;
        else if (overrun_before == 2)
          mask[7] = 1'b0;
        overrun_state = 0;
      end else if (address_pilot(address)) begin
        expected = pilot_shadow[address - REG_PILOT];
      end else begin
        return;
      end
      if ((value & mask) != (expected & mask))
        fail($sformatf("read of %h returned %h, expected %h (mask %h)", address, value, expected, mask));
    endtask

    task reg_read_any(input logic [7:0] address);
      int         status;
      logic [7:0] value;
      reg_read(address, status, value);
    endtask

    // Every register of the map against the shadow
    task read_all_registers();
      for (int a = 0; a <= REG_STATUS; a++)
        reg_read_any(8'(a));
      for (int a = REG_PILOT; a < 8'h30; a++)
        reg_read_any(8'(a));
    endtask

    // ------------------------------------------------------------------------
    // Readback
    // ------------------------------------------------------------------------

    function logic [7:0] readback_byte(stcd_frame frame, int offset);
      stcd_frame_result r;
      r = frame.result;
      case (offset)
        1:  return 8'(r.ga_i);
        2:  return 8'(r.ga_i >>> 8);
        3:  return 8'(r.ga_q);
        4:  return 8'(r.ga_q >>> 8);
        5:  return 8'(r.gb_i);
        6:  return 8'(r.gb_i >>> 8);
        7:  return 8'(r.gb_q);
        8:  return 8'(r.gb_q >>> 8);
        9:  return 8'(r.tau);
        10: return 8'(r.tau_seed);
        11: return {4'(frame.set.plen), 4'(frame.set.nlen)};
        12: return {4'(frame.set.step), 3'b000, 1'(frame.set.bank)};
        default: return 8'h00;
      endcase
    endfunction

    int readbacks_checked;

    task readback_channel(int c);
      logic [7:0] base;
      logic [7:0] value [13];
      int         status;
      realtime    start_ns;
      int         epoch;
      int         finished_before;
      int         count;
      int         ready;
      longint     start_cycle;
      longint     end_cycle;
      bit         clean;
      bit         low_start;
      stcd_frame  frame;

      base            = REG_READ + 8'(16 * c);
      start_ns        = $realtime;
      epoch           = core_epoch;
      low_start       = vif.rst_n !== 1'b1 || core_resetting;
      finished_before = out_done[c];
      clean           = 1'b1;
      for (int offset = 0; offset < 13; offset++) begin
        ring_access(1'b0, base + 8'(offset), 8'h00, status, value[offset], start_cycle, end_cycle);
        if (status != 0)
          clean = 1'b0;
      end

      if (core_disturbed(start_ns, low_start, epoch))
        return;
      if (!clean) begin
        fail($sformatf("readback of channel %0d returned a status other than 0", c));
        return;
      end

      // frames whose recursion can have ended by now
      ready = 0;
      for (int k = 0; k < done_frames[c].size(); k++)
        if (done_frames[c][k].complete_cycle + done_frames[c][k].n <= cycle)
          ready = k + 1;

      count = value[0];
      if (count < finished_before || count > ready) begin
        fail($sformatf("channel %0d readback count %0d, expected %0d to %0d", c, count, finished_before, ready));
        return;
      end
      readbacks_checked++;
      if (count == 0) begin
        for (int offset = 1; offset < 13; offset++)
          if (value[offset] != 8'h00)
            fail($sformatf("channel %0d readback offset %0d is %h with no frame finished", c, offset, value[offset]));
        return;
      end
      frame = done_frames[c][count - 1];
      for (int offset = 1; offset < 13; offset++)
        if (value[offset] != readback_byte(frame, offset))
          fail($sformatf("readback offset %0d of %s is %h, model %h", offset, frame.name(), value[offset],
                         readback_byte(frame, offset)));
    endtask

    task readback_all();
      for (int c = 0; c < 4; c++)
        readback_channel(c);
    endtask

    bit readback_running;
    bit readback_stop;

    task readback_start();
      readback_stop    = 1'b0;
      readback_running = 1'b1;
      fork
        begin
          while (!readback_stop) begin
            for (int c = 0; c < 4 && !readback_stop; c++)
              readback_channel(c);
          end
          readback_running = 1'b0;
        end
      join_none
    endtask

    task readback_end();
      readback_stop = 1'b1;
      while (readback_running)
        @(negedge vif.ring_clk);
    endtask

    // ------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------

    task wait_no_marker();
      bit waiting;
      do begin
        @(posedge vif.clk);
        #0.01;
        waiting = 1'b0;
        for (int c = 0; c < 4; c++)
          if (lane_marks[c].size() != 0)
            waiting = 1'b1;
      end while (waiting);
    endtask

    // COMMIT with no marker in flight, so every frame's set is known
    task commit(output int status);
      marker_hold = 1'b1;
      wait_no_marker();
      reg_write(REG_COMMIT, 8'h00, status);
      marker_hold = 1'b0;
    endtask

    task commit_ok();
      int status;
      commit(status);
    endtask

    task load_table(int bank, logic [63:0] bits_a, logic [63:0] bits_b);
      for (int m = 0; m < 8; m++) begin
        if (pilot_shadow[16 * bank + m] != bits_a[8 * m +: 8])
          reg_write_ok(REG_PILOT + 8'(16 * bank + m), bits_a[8 * m +: 8]);
        if (pilot_shadow[16 * bank + 8 + m] != bits_b[8 * m +: 8])
          reg_write_ok(REG_PILOT + 8'(16 * bank + 8 + m), bits_b[8 * m +: 8]);
      end
    endtask

    task set_register(logic [7:0] address, int value);
      if (staging_byte(address) != 8'(value))
        reg_write_ok(address, 8'(value));
    endtask

    // Staging writes for one set; tables and KA, KB follow the bank
    task stage(int nlen, int plen, int step, int bank);
      int ka;
      int kb;
      if (bank != committed.bank || bank_surely_free(bank))
        load_table(bank, table_a[bank], table_b[bank]);
      ka = pilot_norm(shadow_table(bank, 0), 3);
      kb = pilot_norm(shadow_table(bank, 1), PULSE_TAPS);
      set_register(REG_STEP, step);
      set_register(REG_NLEN, nlen);
      set_register(REG_PLEN, plen);
      set_register(REG_PBANK, bank);
      set_register(REG_KA_LO, ka & 255);
      set_register(REG_KA_HI, ka >> 8);
      set_register(REG_KB_LO, kb & 255);
      set_register(REG_KB_HI, kb >> 8);
    endtask

    task configure(int nlen, int plen, int step, int bank);
      stage(nlen, plen, step, bank);
      commit_ok();
      note($sformatf("committed %s", committed.text()));
    endtask

    // ------------------------------------------------------------------------
    // Traffic helpers
    // ------------------------------------------------------------------------

    task send_frames(int count);
      for (int c = 0; c < 4; c++)
        frames_left[c] += count;
    endtask

    function bit lanes_idle();
      for (int c = 0; c < 4; c++)
        if (frames_left[c] != 0 || lane_payload[c] != 0 || cut_next[c] != 0)
          return 1'b0;
      return 1'b1;
    endfunction

    function bit all_out();
      for (int c = 0; c < 4; c++) begin
        if (lane_open[c] != null)
          return 1'b0;
        if (out_done[c] != done_frames[c].size())
          return 1'b0;
      end
      return 1'b1;
    endfunction

    task wait_cycles(int count);
      repeat (count) @(posedge vif.clk);
    endtask

    task wait_sent(longint limit = 200000);
      longint start;
      start = cycle;
      while (!lanes_idle()) begin
        @(posedge vif.clk);
        if (cycle - start > limit) begin
          fail("lanes did not take their frames in time");
          return;
        end
      end
    endtask

    task wait_drain(longint limit = 200000);
      longint start;
      wait_sent(limit);
      start = cycle;
      while (!all_out()) begin
        @(posedge vif.clk);
        if (cycle - start > limit) begin
          for (int c = 0; c < 4; c++)
            fail($sformatf("channel %0d: %0d of %0d complete frames came out", c, out_done[c], done_frames[c].size()));
          return;
        end
      end
    endtask

    // Figures over the frames after the first round
    task throughput(int skip, bit print, output real steps_per_cycle, output real capacity);
      longint steps;
      longint cycles;
      int     last;
      steps_per_cycle = 0.0;
      capacity        = 0.0;
      last            = finish_cycle.size() - 1;
      if (last - skip < 2) begin
        fail($sformatf("only %0d frames finished, too few to measure", finish_cycle.size()));
        return;
      end
      steps = 0;
      for (int k = skip + 1; k <= last; k++)
        steps += finish_steps[k];
      cycles          = finish_cycle[last] - finish_cycle[skip];
      steps_per_cycle = real'(steps) / real'(cycles);
      capacity        = (real'(steps) / 2.0) / (real'(cycles) * period_ns) * 1000.0;
      note($sformatf("%0d steps of %0d frames in %0d cycles", steps, last - skip, cycles));
      if (print) begin
        $display("FIGURE steps_per_cycle %0.4f", steps_per_cycle);
        $display("FIGURE capacity_mbps %0.2f", capacity);
      end
    endtask

    task check_throughput(real steps_per_cycle, real capacity);
      if (steps_per_cycle < 1.0)
        fail($sformatf("steps per cycle %0.4f is below 1.0", steps_per_cycle));
      if (capacity < 425.0)
        fail($sformatf("capacity %0.2f Mb/s is below 425", capacity));
    endtask

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    // A point in the clk cycle away from both edges
    task clk_phase();
      @(posedge vif.clk);
      #(period_ns * (0.05 + 0.9 * $urandom_range(0, 1000) / 1000.0));
    endtask

    task ring_phase();
      @(posedge vif.ring_clk);
      #(RING_NS * (0.05 + 0.9 * $urandom_range(0, 1000) / 1000.0));
    endtask

    task core_reset_fall();
      clk_phase();
      vif.rst_n = 1'b0;
      core_reset_edges.push_back($realtime);
      note("rst_n low");
    endtask

    task core_reset_rise();
      clk_phase();
      vif.rst_n = 1'b1;
      core_reset_edges.push_back($realtime);
      note("rst_n high");
    endtask

    // The state is read just after the edge, once the clock process has run.
    task wait_core_reset_end();
      do begin
        @(posedge vif.clk);
        #0.01;
      end while (core_resetting);
    endtask

    task ring_reset_fall();
      vif.ring_rst_n = 1'b0;
      note("ring_rst_n low");
    endtask

    task ring_reset_rise();
      ring_phase();
      vif.ring_rst_n = 1'b1;
      note("ring_rst_n high");
    endtask

    // Returns just after the edge at which the ring reset ends, so that a byte
    // driven next is taken in the first cycle after it.
    task wait_ring_reset_end();
      while (ring_resetting || vif.ring_rst_n !== 1'b1) begin
        @(posedge vif.ring_clk);
        #0.01;
      end
    endtask

    // With scan_mode high the synchronisers are transparent, so smp_ready
    // and ring_out_valid must fall with their reset pins, not two edges later.
    // Both domains are reset because scan_mode also opens every clock gate.
    task test_mode_reset();
      fork
        ring_forward(8'h02, 8'h01, REG_STEP, 8'h3C);
        begin
          do begin
            @(posedge vif.ring_clk);
            #0.01;
          end while (vif.ring_out_valid !== 1'b1);
          #(1.0 + 0.001 * $urandom_range(0, 15000));
          @(negedge vif.clk);
          vif.scan_mode  = 1'b1;
          vif.rst_n      = 1'b0;
          vif.ring_rst_n = 1'b0;
          core_reset_edges.push_back($realtime);
          note("scan_mode high, rst_n and ring_rst_n low");
          #0.01;
          if (vif.smp_ready !== 1'b0)
            fail("smp_ready did not fall at once with rst_n in test mode");
          if (vif.ring_out_valid !== 1'b0)
            fail("ring_out_valid did not fall at once with ring_rst_n in test mode");
        end
      join
      wait_ring(4);
      vif.scan_mode = 1'b0;
      note("scan_mode low");
      ring_reset_rise();
      core_reset_rise();
      wait_core_reset_end();
      wait_ring_reset_end();
      forward_bytes.delete();
      forward_cycle.delete();
      forward_maybe.delete();
      #400;
    endtask

    // Makes the count of completed ring transfers odd
    task odd_transfers();
      if (ring_transfers % 2 == 0)
        reg_read_any(REG_STEP);
      if (ring_transfers % 2 == 0)
        fail("could not make the ring transfer count odd");
    endtask

    // ------------------------------------------------------------------------
    // Start of every run
    // ------------------------------------------------------------------------

    task start_run(realtime limit_ns);
      watchdog_ns = limit_ns;
      for (int c = 0; c < 4; c++) begin
        chan[c] = new(c, seed);
        note($sformatf("channel %0d: %s", c, chan[c].text()));
      end
      table_random = new(seed + 1000);
      for (int b = 0; b < 2; b++)
        do begin
          table_a[b] = {table_random.next(), table_random.next()};
          table_b[b] = {table_random.next(), table_random.next()};
        end while (pilot_leak(table_a[b], table_b[b], PULSE_TAPS) > 0.1);
      #(100.0 + 0.001 * $urandom_range(0, 20000));
      vif.ring_rst_n = 1'b1;
      core_reset_edges.push_back($realtime);
      vif.rst_n = 1'b1;
      wait_core_reset_end();
      wait_ring_reset_end();
      #400;
    endtask

    task set_noise(int amplitude);
      for (int c = 0; c < 4; c++)
        chan[c].noise = amplitude;
    endtask

    // ------------------------------------------------------------------------
    // Tests
    // ------------------------------------------------------------------------

    // Saturated: every lane valid every beat, markers back to back
    task run_saturated(int nlen, int frames, realtime limit_ns, bit window);
      real steps_per_cycle;
      real capacity;
      start_run(limit_ns);
      set_noise(0);
      configure(nlen, 0, 6, 0);
      smp_mode   = 1;
      ready_mode = 0;
      if (window)
        $display("FIGURE traffic_start_ns %0.1f", $realtime);
      send_frames(frames);
      readback_start();
      wait_drain();
      if (window)
        $display("FIGURE traffic_end_ns %0.1f", $realtime);
      readback_end();
      readback_all();
      throughput(3, 1'b1, steps_per_cycle, capacity);
      check_throughput(steps_per_cycle, capacity);
      if (frames_checked != 4 * frames)
        fail($sformatf("%0d frames checked, %0d sent", frames_checked, 4 * frames));
      if (ready_low_cycles == 0)
        fail("smp_ready never fell, so the input was not saturated");
    endtask

    task test_workload();
      run_saturated(15, 4, 120000.0, 1'b1);
    endtask

    task test_saturated();
      if (frame_length % 64 != 0 || frame_length < 128 || frame_length > 1024)
        fail($sformatf("+n=%0d is not a frame length", frame_length));
      else
        run_saturated(frame_length / 64 - 1, 12288 / (4 * frame_length) + 4, 100000.0, 1'b0);
    endtask

    // Each lane at 80 Mb/s, markers aligned, smp_ready never low
    task test_paced();
      bit steady;
      start_run(100000.0);
      set_noise(0);
      configure(1, 0, 6, 0);
      smp_mode   = 2;
      ready_mode = 0;
      send_frames(8);
      readback_start();
      do begin
        @(posedge vif.clk);
        steady = 1'b1;
        for (int c = 0; c < 4; c++)
          if (done_frames[c].size() == 0)
            steady = 1'b0;
      end while (!steady);
      expect_ready = 1'b1;
      wait_sent();
      wait_drain();
      expect_ready = 1'b0;
      readback_end();
      readback_all();
      if (ready_low_cycles != 0)
        fail($sformatf("smp_ready was low for %0d cycles", ready_low_cycles));
      if (frames_checked != 32)
        fail($sformatf("%0d frames checked, 32 sent", frames_checked));
    endtask

    // Two channels at high SNR and two at low SNR, then swapped, with drift
    task test_snr();
      start_run(150000.0);
      configure(7, 0, 6, 0);
      chan[0].noise = 0;
      chan[1].noise = 0;
      chan[2].noise = 20;
      chan[3].noise = 20;
      chan[1].drift_countdown = 700;
      chan[1].drift_step      = (chan[1].tau < 3) ? 1 : -1;
      chan[3].drift_countdown = 300;
      chan[3].drift_step      = (chan[3].tau > -4) ? -1 : 1;
      smp_mode      = 3;
      smp_percent   = 90;
      ready_mode    = 2;
      ready_percent = 90;
      readback_start();
      send_frames(2);
      wait_sent();
      chan[0].noise = 20;
      chan[1].noise = 20;
      chan[2].noise = 0;
      chan[3].noise = 0;
      chan[0].drift_countdown = 600;
      chan[0].drift_step      = (chan[0].tau < 3) ? 1 : -1;
      send_frames(2);
      wait_drain();
      readback_end();
      readback_all();
      if (frames_checked != 16)
        fail($sformatf("%0d frames checked, 16 sent", frames_checked));
    endtask

    // Ring writes at random phases during traffic, with continuous readback
    task test_config();
      int status;
      int bank;
      int other;
      int choice;
      int commits;
      start_run(250000.0);
      set_noise(3);
      configure(3, 0, 6, 0);
      smp_mode      = 3;
      smp_percent   = 85;
      ready_mode    = 2;
      ready_percent = 85;
      send_frames(200);
      readback_start();
      commits = 0;
      for (int action = 0; action < 36; action++) begin
        wait_cycles($urandom_range(0, 1500));
        choice = $urandom_range(0, 9);
        case (choice)
          0, 1: reg_write_ok(REG_STEP, 8'($urandom_range(0, 15)));
          2:    reg_write_ok(REG_NLEN, 8'($urandom_range(1, 7)));
          3:    reg_write_ok(REG_PLEN, 8'($urandom_range(0, staging.nlen)));
          4, 5: begin
            // pilot entries of the bank that no new frame can take
            other = 1 - committed.bank;
            while (bank_open_at_lane(other))
              @(posedge vif.clk);
            reg_write_ok(REG_PILOT + 8'(16 * other + $urandom_range(0, 15)), 8'($urandom));
          end
          6:    reg_write_ok(REG_PBANK, 8'($urandom_range(0, 1)));
          default: begin
            bank = staging.bank;
            set_register(REG_KA_LO, pilot_norm(shadow_table(bank, 0), 3) & 255);
            set_register(REG_KA_HI, pilot_norm(shadow_table(bank, 0), 3) >> 8);
            set_register(REG_KB_LO, pilot_norm(shadow_table(bank, 1), PULSE_TAPS) & 255);
            set_register(REG_KB_HI, pilot_norm(shadow_table(bank, 1), PULSE_TAPS) >> 8);
            commit(status);
            if (status == 0)
              commits++;
            note($sformatf("commit status %0d, committed %s", status, committed.text()));
          end
        endcase
      end
      for (int c = 0; c < 4; c++)
        frames_left[c] = 0;
      wait_drain();
      readback_end();
      readback_all();
      note($sformatf("%0d commits, %0d readbacks checked", commits, readbacks_checked));
      if (commits < 3)
        fail($sformatf("only %0d commits were made", commits));
    endtask

    // Ring protocol and register rules
    task test_ring();
      int          status;
      logic [7:0]  bytes [$];
      start_run(150000.0);
      set_noise(0);

      // every register of the map
      for (int a = 0; a < 8; a++)
        if (a != REG_NLEN && a != REG_PLEN)
          reg_write_ok(8'(a), 8'($urandom_range(0, a == REG_PBANK ? 1 : (a == REG_STEP ? 15 : 255))));
      reg_write_ok(REG_NLEN, 8'($urandom_range(1, 15)));
      reg_write_ok(REG_PLEN, 8'($urandom_range(0, 14)));
      for (int a = REG_PILOT; a < 8'h30; a++)
        reg_write_ok(8'(a), 8'($urandom));
      read_all_registers();

      // refusals
      reg_write_ok(REG_NLEN, 8'h00);
      reg_write_ok(REG_NLEN, 8'h04);
      reg_write_ok(REG_PLEN, 8'h04);
      commit(status);
      if (status != 3)
        fail($sformatf("COMMIT with PLEN = NLEN returned status %0d", status));
      reg_write_ok(REG_PLEN, 8'h03);
      commit_ok();
      reg_read_any(8'h0A);
      reg_read_any(8'h0F);
      reg_read_any(8'h30);
      reg_read_any(8'h3F);
      reg_read_any(8'h80);
      reg_read_any(8'hFF);
      reg_write_ok(8'h0B, 8'h5A);
      reg_write_ok(8'h31, 8'hA5);
      reg_write_ok(8'h9C, 8'h3C);
      read_all_registers();

      // forwarded requests and responses
      ring_forward(8'h01, 8'h01, REG_STEP, 8'h0C);
      ring_forward(8'h07, 8'h00, REG_NLEN, 8'h00);
      ring_forward(8'h21, 8'hB1, 8'h44, 8'h99);
      wait_ring(12);
      if (forward_bytes.size() != 0)
        fail($sformatf("%0d forwarded packets did not come out", forward_bytes.size()));

      // a forwarded packet that meets a response is held, never dropped
      for (int gap = 0; gap < 8; gap++) begin
        ring_take();
        ring_waiting = 1'b1;
        responses.delete();
        bytes = '{8'h00, 8'h00, REG_STEP, 8'h00};
        ring_bytes(bytes, 1'b1);
        repeat (gap) begin
          @(negedge vif.ring_clk);
          vif.ring_in_valid = 1'b0;
        end
        forward_bytes.push_back({8'h02, 8'h01, 8'(gap), 8'h5C});
        forward_cycle.push_back(next_ring_sample());
        forward_maybe.push_back(1'b0);
        bytes = '{8'h03, 8'h01, 8'(gap), 8'h5C};
        ring_bytes(bytes);
        wait_ring(16);
        if (responses.size() != 1)
          fail($sformatf("%0d responses to a read followed by a forwarded packet after %0d cycles",
                         responses.size(), gap));
        else if (responses[0] != {8'h00, 8'h80, REG_STEP, staging_byte(REG_STEP)})
          fail($sformatf("response %h to a read of STEP", responses[0]));
        if (forward_bytes.size() != 0)
          fail($sformatf("forwarded packet after a %0d cycle gap did not come out", gap));
        ring_waiting = 1'b0;
        ring_transfers++;
        ring_give();
      end

      // a packet cut short is dropped
      ring_take();
      bytes = '{8'h00, 8'h01, REG_STEP};
      ring_bytes(bytes);
      wait_ring(16);
      ring_give();
      reg_read_any(REG_STEP);

      // a second request before the response is dropped and flags an overrun
      ring_take();
      ring_waiting = 1'b1;
      responses.delete();
      bytes = '{8'h00, 8'h00, REG_STEP, 8'h00, 8'h00, 8'h00, REG_NLEN, 8'h00};
      ring_bytes(bytes);
      wait_ring(20);
      if (responses.size() != 1 || responses[0][15:8] != REG_STEP)
        fail($sformatf("%0d responses to two requests back to back", responses.size()));
      ring_waiting = 1'b0;
      ring_transfers++;
      ring_give();
      overrun_state = 1;
      reg_read_any(REG_STATUS);
      reg_read_any(REG_STATUS);
      reg_read_any(REG_COMMIT);

      // a bank in use refuses writes, the other takes them
      configure(15, 0, 6, 0);
      smp_mode   = 1;
      ready_mode = 1;
      send_frames(2);
      wait_sent();
      wait_cycles(200);
      configure(15, 0, 6, 1);
      reg_write(REG_PILOT + 8'h03, ~pilot_shadow[3], status);
      if (status != 3)
        fail($sformatf("write to pilot bank 0 in use returned status %0d", status));
      reg_read_any(REG_STATUS);
      reg_write_ok(REG_PILOT + 8'h1B, ~pilot_shadow[16 + 8 + 3]);
      ready_mode = 0;
      wait_drain();
      reg_read_any(REG_STATUS);
      reg_write(REG_PILOT + 8'h03, ~pilot_shadow[3], status);
      if (status != 0)
        fail($sformatf("write to free pilot bank 0 returned status %0d", status));
      configure(15, 0, 6, 1);
      send_frames(1);
      wait_drain();
      readback_all();
      if (frames_checked != 12)
        fail($sformatf("%0d frames checked, 12 sent", frames_checked));
    endtask

    task wait_ring(int cycles);
      repeat (cycles) @(negedge vif.ring_clk);
    endtask

    // Ring reset alone, with core traffic running
    task test_ring_reset();
      int          status;
      logic [7:0]  value;
      longint      start_cycle;
      longint      end_cycle;
      logic [7:0]  bytes [$];
      logic [7:0]  old_value;
      logic [7:0]  new_value;
      int          frames_before;
      start_run(200000.0);
      set_noise(0);
      configure(3, 0, 6, 0);
      smp_mode      = 1;
      ready_mode    = 2;
      ready_percent = 90;
      send_frames(60);
      readback_start();
      wait_cycles(3000);
      readback_end();

      // one ring cycle after a write's request, after an odd number of writes
      reg_write_ok(REG_STEP, 8'h06);
      if (ring_transfers % 2 == 0)
        reg_write_ok(REG_STEP, 8'h06);
      old_value = staging_byte(REG_KA_LO);
      new_value = old_value ^ 8'h5A;
      ring_take();
      stray_allowed = 1'b1;
      bytes = '{8'h00, 8'h01, REG_KA_LO, new_value};
      ring_bytes(bytes);
      ring_phase();
      ring_reset_fall();
      #(100.0 + $urandom_range(0, 200));
      ring_reset_rise();
      wait_ring_reset_end();
      ring_give();
      ring_access(1'b0, REG_STEP, 8'h00, status, value, start_cycle, end_cycle);
      if (status != 0 || value != 8'h06)
        fail($sformatf("first read after the ring reset returned status %0d and %h, not 0 and 06", status, value));
      stray_allowed = 1'b0;
      ring_access(1'b0, REG_KA_LO, 8'h00, status, value, start_cycle, end_cycle);
      if (status != 0 || (value != old_value && value != new_value))
        fail($sformatf("KA_LO after a write cut by the ring reset is %h, not %h or %h", value, old_value, new_value));
      else
        staging_store(REG_KA_LO, value);
      read_all_registers();

      // idle, after an odd number of writes
      reg_write_ok(REG_KB_LO, 8'($urandom));
      if (ring_transfers % 2 == 0)
        reg_write_ok(REG_KB_LO, 8'($urandom));
      wait_ring(6);
      ring_take();
      ring_phase();
      ring_reset_fall();
      #(60.0 + $urandom_range(0, 200));
      ring_reset_rise();
      wait_ring_reset_end();
      ring_give();
      read_all_registers();

      // during a forwarded packet and during a response
      for (int k = 0; k < 6; k++) begin
        ring_take();
        stray_allowed = 1'b1;
        if (k % 2 == 0) begin
          forward_bytes.push_back({8'h00, 8'h01, 8'(k), 8'hE7});
          forward_cycle.push_back(next_ring_sample());
          forward_maybe.push_back(1'b1);
          bytes = '{8'h01, 8'h01, 8'(k), 8'hE7};
        end else begin
          bytes = '{8'h00, 8'h00, REG_NLEN, 8'h00};
        end
        fork
          ring_bytes(bytes);
          begin
            repeat (1 + k + $urandom_range(0, 3)) @(posedge vif.ring_clk);
            #(RING_NS * (0.05 + 0.9 * $urandom_range(0, 1000) / 1000.0));
            ring_reset_fall();
          end
        join
        #(50.0 + $urandom_range(0, 100));
        ring_reset_rise();
        wait_ring_reset_end();
        wait_ring(8);
        stray_allowed = 1'b0;
        forward_bytes.delete();
        forward_cycle.delete();
        forward_maybe.delete();
        ring_give();
      end
      read_all_registers();

      // Back-to-back packets across the end of a ring reset. The station
      // finds the boundaries from where ring_in_valid rose, and every packet
      // that begins after the reset has ended must pass.
      ring_take();
      ring_phase();
      ring_reset_fall();
      wait_ring(4);
      fork
        begin
          wait_ring(6 + $urandom_range(0, 3));
          ring_reset_rise();
        end
        for (int k = 0; k < 8; k++) begin
          bytes = '{8'h01, 8'h01, 8'(8'h60 + k), 8'h2D};
          foreach (bytes[m]) begin
            @(negedge vif.ring_clk);
            if (m == 0) begin
              forward_bytes.push_back({8'h00, bytes[1], bytes[2], bytes[3]});
              forward_cycle.push_back(ring_cycle + 1);
              forward_maybe.push_back(ring_resetting || vif.ring_rst_n !== 1'b1);
            end
            vif.ring_in_valid = 1'b1;
            vif.ring_in_data  = bytes[m];
          end
        end
      join
      @(negedge vif.ring_clk);
      vif.ring_in_valid = 1'b0;
      vif.ring_in_data  = 8'h00;
      wait_ring(12);
      foreach (forward_bytes[k])
        if (!forward_maybe[k])
          fail($sformatf("packet %h that began after the ring reset did not come out", forward_bytes[k]));
      forward_bytes.delete();
      forward_cycle.delete();
      forward_maybe.delete();
      ring_give();

      // the core ran on throughout
      frames_before = frames_checked;
      readback_start();
      wait_cycles(2000);
      for (int c = 0; c < 4; c++)
        frames_left[c] = 0;
      wait_drain();
      readback_end();
      readback_all();
      if (frames_checked <= frames_before)
        fail("no frames came out after the ring resets");
    endtask

    // Core resets with ring traffic in and around them, then both resets in
    // test mode
    task test_core_reset();
      int          status;
      logic [7:0]  value;
      longint      start_cycle;
      longint      end_cycle;
      longint      words_before;
      int          frames_before;
      start_run(300000.0);
      set_noise(0);
      configure(3, 0, 6, 0);
      smp_mode   = 1;
      ready_mode = 0;
      send_frames(40);
      readback_start();
      wait_cycles(2500);
      readback_end();

      // long reset after an odd number of transfers, a write and a read in it
      odd_transfers();
      core_reset_fall();
      ring_forward(8'h01, 8'h00, REG_STEP, 8'h00);
      #450;
      reg_write(REG_STEP, 8'h03, status);
      if (status != 1)
        fail($sformatf("write during the core reset returned status %0d, not 1", status));
      reg_read(REG_NLEN, status, value);
      if (status != 1)
        fail($sformatf("read during the core reset returned status %0d, not 1", status));
      ring_forward(8'h01, 8'h01, REG_PLEN, 8'h07);
      core_reset_rise();
      ring_access(1'b0, REG_STEP, 8'h00, status, value, start_cycle, end_cycle);
      if (!(status == 1 || (status == 0 && value == 8'h06)))
        fail($sformatf("read right after the core reset returned status %0d and %h", status, value));
      wait_core_reset_end();
      for (int c = 0; c < 4; c++)
        if (lane_open[c] == null && done_frames[c].size() == 0)
          fail($sformatf("lane %0d took no marker in the first cycle after the core reset", c));
      #400;
      read_all_registers();
      readback_all();
      configure(3, 0, 6, 1);
      wait_cycles(3000);

      // reset while the output FIFO holds words
      ready_mode = 1;
      do
        @(posedge vif.clk);
      while (vif.bit_valid !== 1'b1);
      wait_cycles(1500);
      keep_on_reset = 1'b1;
      gap_on_reset  = 300;
      core_reset_fall();
      #200;
      core_reset_rise();
      wait_core_reset_end();
      keep_on_reset = 1'b0;
      ready_mode    = 0;
      words_before  = words_total;
      while (done_frames[0].size() + done_frames[1].size() + done_frames[2].size() + done_frames[3].size() == 0) begin
        @(posedge vif.clk);
        if (vif.bit_valid === 1'b1)
          fail("a bit word came out after the core reset before any new frame");
      end
      if (words_total != words_before)
        fail("words came out after the core reset before any new frame");
      #400;
      read_all_registers();
      configure(3, 0, 6, 1);
      wait_cycles(3000);

      // a short reset after an odd number of requests, the last a write
      if (ring_transfers % 2 == 1)
        reg_read_any(REG_STEP);
      reg_write_ok(REG_STEP, 8'h05);
      clk_phase();
      vif.rst_n = 1'b0;
      core_reset_edges.push_back($realtime);
      #10;
      vif.rst_n = 1'b1;
      core_reset_edges.push_back($realtime);
      wait_core_reset_end();
      #1000;
      ring_access(1'b0, REG_STEP, 8'h00, status, value, start_cycle, end_cycle);
      if (status != 0 || value != 8'h06)
        fail($sformatf("STEP after a short core reset reads status %0d and %h, not 0 and 06", status, value));
      read_all_registers();

      // an access cut by a core reset that falls just before its last byte
      fork
        ring_access(1'b1, REG_STEP, 8'h0A, status, value, start_cycle, end_cycle);
        begin
          repeat (4)
            @(negedge vif.ring_clk);
          #(2.0 + 0.001 * $urandom_range(0, 4000));
          vif.rst_n = 1'b0;
          core_reset_edges.push_back($realtime);
          note("rst_n low");
        end
      join
      if (status != 1 && status != 2)
        fail($sformatf("write cut by a core reset returned status %0d, not 1 or 2", status));
      #300;
      core_reset_rise();
      wait_core_reset_end();
      #400;
      reg_read_any(REG_STEP);

      // frames run normally again
      configure(3, 0, 6, 1);
      frames_before = frames_checked;
      wait_cycles(3000);
      for (int c = 0; c < 4; c++)
        frames_left[c] = 0;
      wait_drain();
      readback_all();
      if (frames_checked <= frames_before)
        fail("no frames came out after the core resets");

      // both resets in test mode, then registers and frames as after any reset
      test_mode_reset();
      read_all_registers();
      configure(1, 0, 6, 0);
      frames_before = frames_checked;
      send_frames(1);
      wait_drain();
      if (frames_checked != frames_before + 4)
        fail($sformatf("%0d frames checked after the test-mode reset, 4 sent", frames_checked - frames_before));
    endtask

    // bit_ready low across frame ends at several FIFO levels
    task ready_low_at(int words, int cycles, int percent);
      while (words_total < words)
        @(posedge vif.clk);
      if (percent == 0) begin
        ready_mode = 1;
      end else begin
        ready_mode    = 2;
        ready_percent = percent;
      end
      wait_cycles(cycles);
      ready_mode = 0;
    endtask

    task test_backpressure();
      int base;
      start_run(200000.0);
      set_noise(0);
      smp_mode   = 1;
      ready_mode = 0;

      configure(15, 0, 6, 0);
      base = words_total;
      send_frames(3);
      ready_low_at(base + 3, 2600, 0);
      ready_low_at(base + 20, 2200, 0);
      ready_low_at(base + 44, 3000, 30);
      wait_drain();

      configure(3, 0, 6, 0);
      base = words_total;
      send_frames(6);
      ready_low_at(base + 2, 1500, 0);
      ready_low_at(base + 16, 1200, 0);
      ready_low_at(base + 31, 900, 15);
      wait_drain();

      configure(7, 1, 7, 0);
      base = words_total;
      send_frames(3);
      ready_low_at(base + 1, 2000, 0);
      ready_low_at(base + 17, 1600, 0);
      wait_drain();
      readback_all();
      if (frames_checked != 48)
        fail($sformatf("%0d frames checked, 48 sent", frames_checked));
    endtask

    // Largest and smallest pilot lengths, four lanes streaming
    task test_pilot();
      start_run(150000.0);
      set_noise(0);
      smp_mode   = 1;
      ready_mode = 0;
      readback_start();
      configure(15, 14, 6, 0);
      send_frames(2);
      wait_drain();
      configure(1, 0, 7, 1);
      send_frames(4);
      wait_drain();
      configure(7, 6, 6, 0);
      send_frames(2);
      wait_drain();
      readback_end();
      readback_all();
      if (frames_checked != 32)
        fail($sformatf("%0d frames checked, 32 sent", frames_checked));
    endtask

    // Early markers, dropped tails, frames ready out of order, COMMIT with
    // frames buffered, COMMIT against a marker beat
    task test_frames();
      start_run(250000.0);
      set_noise(0);
      configure(3, 0, 6, 0);
      lane_gap    = '{150, 300, 0, 450};
      gap_between = '{37, 0, 5, 0};
      cut_next    = '{0, 100, 0, 255};
      smp_mode    = 1;
      ready_mode  = 0;
      readback_start();
      send_frames(3);
      wait_drain();
      if (frames_dropped != 2)
        fail($sformatf("%0d partial frames dropped, 2 sent", frames_dropped));

      // with noise, so that a frame run with the wrong step size shows in its bits
      gap_between = '{0, 0, 0, 0};
      set_noise(4);
      ready_mode  = 1;
      send_frames(2);
      wait_sent();
      configure(5, 1, 10, 1);
      send_frames(2);
      wait_cycles(500);
      ready_mode = 0;
      wait_drain();
      readback_end();
      readback_all();
      if (frames_checked != 28)
        fail($sformatf("%0d frames checked, 28 sent", frames_checked));
      commit_marker_cases();
    endtask

    // ------------------------------------------------------------------------
    // COMMIT against a marker beat
    // ------------------------------------------------------------------------

    function real ring_low_ns();
      real low_ns;
      low_ns          = ring_period_ns / 2.0 + ring_stretch_ns;
      ring_stretch_ns = 0.0;
      return low_ns;
    endfunction

    // Locks the ring clock to 17 clk periods, its rising edges the given
    // fraction of a clk period after a clk edge
    task ring_lock(real fraction);
      realtime fall_ns;
      real     offset_ns;
      ring_take();
      @(posedge vif.ring_clk);
      #1;
      fall_ns         = ring_edge_ns + ring_period_ns / 2.0;
      ring_period_ns  = 17.0 * period_ns;
      offset_ns       = fall_ns + ring_period_ns / 2.0 - clk_edge_ns;
      offset_ns       = offset_ns - period_ns * $floor(offset_ns / period_ns);
      ring_stretch_ns = fraction * period_ns - offset_ns;
      if (ring_stretch_ns < 0.0)
        ring_stretch_ns += period_ns;

      repeat (2)
        @(posedge vif.ring_clk);
      #0.001;
      offset_ns = ring_edge_ns - clk_edge_ns;
      if (offset_ns < fraction * period_ns - 0.002 || offset_ns > fraction * period_ns + 0.002)
        fail($sformatf("testbench error: ring edge %0.3f ns after clk, not %0.3f", offset_ns, fraction * period_ns));
      ring_give();
    endtask

    // Every planned marker must have gone out at its edge.
    function void plan_check();
      plan_armed = 1'b0;
      for (int c = 0; c < 4; c++)
        if (plan_frame[c] != null) begin
          fail($sformatf("planned marker of lane %0d was not taken", c));
          plan_frame[c] = null;
          plan_edge[c]  = -1;
        end
    endfunction

    // STATUS read with a marker on one lane, offset core edges after the ring
    // edge that takes the read's last byte. Returns whether the read saw the
    // committed bank in use.
    task status_probe(int lane, int offset, output bit seen);
      int         status;
      logic [7:0] value;
      longint     start_cycle;
      longint     end_cycle;
      plan_frame[lane]  = chan[lane].transmit(committed, shadow_table(committed.bank, 0),
                                              shadow_table(committed.bank, 1), committed.n());
      plan_set[lane]    = committed.copy();
      plan_offset[lane] = offset;
      plan_armed        = 1'b1;
      ring_access(1'b0, REG_STATUS, 8'h00, status, value, start_cycle, end_cycle);
      plan_check();
      seen = value[committed.bank];
      if (status != 0 || value[7] || value[1 - committed.bank])
        fail($sformatf("STATUS read with one marker in flight returned status %0d and %h", status, value));
      wait_drain();
    endtask

    // Core edge at which a ring access acts, counted from the ring edge that
    // takes its last byte. The bench cannot watch the design's commit strobe,
    // because it never reaches inside the design and also runs on netlists. A
    // STATUS read takes the same ring path as a COMMIT and shows a frame's
    // bank from the cycle after its marker beat, so a marker moved across a
    // STATUS read at the same phase finds that edge.
    task access_latency(int lane, int guess, output int latency);
      bit seen_early;
      bit seen_late;
      int early;
      int late;
      int middle;
      latency = -1;
      if (guess > 2) begin
        status_probe(lane, guess - 1, seen_early);
        status_probe(lane, guess, seen_late);
        if (seen_early && !seen_late) begin
          latency = guess;
          return;
        end
      end

      early = 2;
      late  = 64;
      status_probe(lane, early, seen_early);
      status_probe(lane, late, seen_late);
      if (!seen_early || seen_late) begin
        fail($sformatf("STATUS does not follow a marker: bank seen %0d at edge %0d and %0d at edge %0d",
                       seen_early, early, seen_late, late));
        return;
      end
      while (late - early > 1) begin
        middle = (early + late) / 2;
        status_probe(lane, middle, seen_early);
        if (seen_early)
          early = middle;
        else
          late = middle;
      end
      latency = late;
    endtask

    // Frame count, LENGTHS and STEP_BANK of the channel's last frame
    task readback_lengths(int c);
      logic [7:0] value [3];
      int         offsets [3];
      int         status;
      longint     start_cycle;
      longint     end_cycle;
      stcd_frame  frame;
      offsets = '{0, 11, 12};
      for (int k = 0; k < 3; k++) begin
        ring_access(1'b0, REG_READ + 8'(16 * c + offsets[k]), 8'h00, status, value[k], start_cycle, end_cycle);
        if (status != 0)
          fail($sformatf("readback offset %0d of channel %0d returned status %0d", offsets[k], c, status));
      end
      frame = done_frames[c][done_frames[c].size() - 1];
      if (value[0] != 8'(done_frames[c].size()))
        fail($sformatf("channel %0d readback count %0d, expected %0d", c, value[0], done_frames[c].size()));
      for (int k = 1; k < 3; k++)
        if (value[k] != readback_byte(frame, offsets[k]))
          fail($sformatf("readback offset %0d of %s is %h, expected %h", offsets[k], frame.name(), value[k],
                         readback_byte(frame, offsets[k])));
      readbacks_checked++;
    endtask

    // One COMMIT to the given set. Lane c places its marker one core edge
    // before, at or after the COMMIT's edge, in turn over three rounds.
    task commit_round(int round, int latency, int nlen, int plen, int step, int bank);
      int               status;
      int               shift;
      string            cases;
      string            label;
      stcd_register_set set_old;
      stcd_register_set set_new;
      stcd_register_set expected;
      stage(nlen, plen, step, bank);
      set_old = committed.copy();
      set_new = staging.copy();
      cases   = "";
      for (int c = 0; c < 4; c++) begin
        shift = (c + round) % 3 - 1;

        // a marker beat taken at the COMMIT's edge or later takes the new set
        if (shift < 0) begin
          expected = set_old;
          label    = "one edge early, old set";
        end else if (shift == 0) begin
          expected = set_new;
          label    = "same edge, new set";
        end else begin
          expected = set_new;
          label    = "one edge late, new set";
        end

        plan_frame[c]  = chan[c].transmit(expected, shadow_table(expected.bank, 0), shadow_table(expected.bank, 1),
                                          expected.n());
        plan_set[c]    = expected.copy();
        plan_offset[c] = latency + shift;
        cases = {cases, $sformatf("; lane %0d marker %s", c, label)};
      end
      plan_armed = 1'b1;
      reg_write(REG_COMMIT, 8'h00, status);
      plan_check();
      note($sformatf("COMMIT to %s%s", set_new.text(), cases));
      wait_drain();
      for (int c = 0; c < 4; c++)
        readback_lengths(c);
    endtask

    // COMMIT one core edge before, at and after a marker beat on every lane,
    // with N, P, mu and the pilot bank all changing, at three ring phases.
    // The ring clock stays locked to clk for each phase, so the COMMIT acts
    // at the same core edge as the STATUS reads that located it.
    task commit_marker_cases();
      real phases [3];
      int  latency;
      int  guess;
      phases = '{0.05, 0.5, 0.95};
      if (table_a[0] == table_a[1] || table_b[0] == table_b[1])
        fail("testbench error: the pilot tables of the two banks are equal");
      set_noise(0);
      smp_mode   = 1;
      ready_mode = 0;
      configure(1, 0, 6, 0);
      guess = 0;
      for (int k = 0; k < 3; k++) begin
        ring_lock(phases[k]);
        access_latency(k, guess, latency);
        if (latency < 3)
          break;
        note($sformatf("ring edge %0.2f clk period after clk: an access acts %0d core edges after its last byte",
                       phases[k], latency));
        guess = latency;
        for (int round = 0; round < 3; round++) begin
          if (committed.bank == 0)
            commit_round(round, latency, 2, 1, 7, 1);
          else
            commit_round(round, latency, 1, 0, 6, 0);
        end
      end
      ring_period_ns = RING_NS;
      readback_all();
    endtask

    task test_commit_marker();
      start_run(150000.0);
      commit_marker_cases();
    endtask

    // ------------------------------------------------------------------------
    // Construction
    // ------------------------------------------------------------------------

    function new(virtual stcd_pins vif);
      this.vif = vif;
      if (!$value$plusargs("test=%s", test_name))
        test_name = "workload";
      if (!$value$plusargs("period_ns=%f", period_ns))
        period_ns = 1.176;
      if (!$value$plusargs("n=%d", frame_length))
        frame_length = 128;
      if (!$value$plusargs("seed=%d", seed))
        seed = 1;

      watchdog_ns         = 400000.0;
      errors              = 0;
      errors_printed      = 0;
      finished            = 1'b0;
      cycle               = 0;
      ring_cycle          = 0;
      next_smp_valid      = 1'b0;
      next_smp_data       = '0;
      next_smp_frame      = '0;
      next_bit_ready      = 1'b0;
      frames_checked      = 0;
      clean_frames        = 0;
      clean_frames_wrong  = 0;
      words_total         = 0;
      frames_dropped      = 0;
      readbacks_checked   = 0;
      marker_hold         = 1'b0;
      keep_on_reset       = 1'b0;
      gap_on_reset        = 0;
      smp_mode            = 0;
      smp_percent         = 100;
      pace_credit         = 0;
      beat_shown          = 1'b0;
      ready_mode          = 0;
      ready_percent       = 100;
      expect_ready        = 1'b0;
      ready_low_cycles    = 0;
      bit_waiting         = 1'b0;
      core_resetting      = 1'b0;
      core_reset_seen     = 1'b0;
      ring_reset_seen     = 1'b0;
      core_epoch          = 0;
      ring_transfers      = 0;
      ring_resetting      = 1'b0;
      ring_epoch          = 0;
      ring_ticket         = 0;
      ring_serving        = 0;
      ring_waiting        = 1'b0;
      stray_allowed       = 1'b0;
      packet_bytes        = 0;
      forward_latency_max = 6;
      clk_edge_ns         = 0.0;
      ring_edge_ns        = 0.0;
      ring_period_ns      = RING_NS;
      ring_stretch_ns     = 0.0;
      plan_armed          = 1'b0;
      ring_in_bytes       = 0;
      readback_running    = 1'b0;
      readback_stop       = 1'b0;
      out_frame           = null;
      order_armed         = 1'b1;
      order_next          = 0;
      beat_completions    = 0;
      for (int c = 0; c < 4; c++) begin
        frames_left[c]  = 0;
        lane_gap[c]     = 0;
        gap_between[c]  = 0;
        cut_next[c]     = 0;
        lane_payload[c] = 0;
        lane_open[c]    = null;
        out_next[c]     = 0;
        out_done[c]     = 0;
        plan_offset[c]  = 0;
        plan_edge[c]    = -1;
        plan_frame[c]   = null;
        plan_set[c]     = null;
      end
      shadow_reset();
    endfunction

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    task run();
      note($sformatf("test %s, clk period %0.3f ns, STATES %0d", test_name, period_ns, STATES));
      case (test_name)
        "workload":      test_workload();
        "saturated":     test_saturated();
        "paced":         test_paced();
        "snr":           test_snr();
        "config":        test_config();
        "ring":          test_ring();
        "ring_reset":    test_ring_reset();
        "core_reset":    test_core_reset();
        "backpressure":  test_backpressure();
        "pilot":         test_pilot();
        "frames":        test_frames();
        "commit_marker": test_commit_marker();
        default:         fail($sformatf("unknown test %s", test_name));
      endcase
      finish_run();
    endtask

  endclass

endpackage
