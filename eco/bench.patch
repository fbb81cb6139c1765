# ==============================================================================
# bench.patch : bench and model of release 1.2
# ==============================================================================

diff -ruN a/model/jde_model_pkg.sv b/model/jde_model_pkg.sv
--- a/model/jde_model_pkg.sv
+++ b/model/jde_model_pkg.sv
@@ -271,7 +271,8 @@
     int          clamp_above_gaps;
 
     local int          lane_count;
-    local jde_config_t cfg;
+    local jde_config_t written;
+    local jde_config_t settings;
     local bit [63:0]   pattern_bank [4][128];
     local bit [63:0]   hist_bank    [4][128];
     local int          seq;
@@ -282,14 +283,10 @@
     local int pushed;
     local int next_slot;
 
-    // Detector settings of the run, taken at slot 0
-    local jde_config_t run_detector;
-
     // Word ring, indexed by slot modulo 16
     local bit [159:0]   word_data   [16];
     local bit           word_valid  [16];
     local bit [31:0]    word_levels [16];
-    local jde_config_t  word_config [16];
 
     // Loop history, indexed by slot modulo 8
     local longint phase   [8];
@@ -342,7 +339,8 @@
     endfunction
 
     function void smp_reset();
-      cfg = reset_config();
+      written  = reset_config();
+      settings = written;
       foreach (pattern_bank[l, a])
         pattern_bank[l][a] = '0;
       foreach (hist_bank[l, a])
@@ -358,27 +356,39 @@
       fit_slot     = -1;
     endfunction
 
-    // Register fields keep only their own widths
+    // A write is held until the next run starts. Register fields keep only
+    // their own widths.
     function void set_config(jde_config_t value);
-      cfg              = value;
-      cfg.thresh0      = int'($signed(10'(value.thresh0)));
-      cfg.thresh1      = int'($signed(10'(value.thresh1)));
-      cfg.thresh2      = int'($signed(10'(value.thresh2)));
-      cfg.distance     = value.distance & 15;
-      cfg.ups          = value.ups & 64'hFF_FFFF;
-      cfg.spu          = value.spu & 'hFFFF;
-      cfg.loop_gain    = value.loop_gain & 15;
-      cfg.hist_shift   = value.hist_shift & 7;
-      cfg.phase_init   = value.phase_init & PHASE_MASK;
-      cfg.window_words = value.window_words & 'hFFFF;
-      cfg.tail_min     = value.tail_min & 'h1FF;
+      written              = value;
+      written.thresh0      = int'($signed(10'(value.thresh0)));
+      written.thresh1      = int'($signed(10'(value.thresh1)));
+      written.thresh2      = int'($signed(10'(value.thresh2)));
+      written.distance     = value.distance & 15;
+      written.ups          = value.ups & 64'hFF_FFFF;
+      written.spu          = value.spu & 'hFFFF;
+      written.loop_gain    = value.loop_gain & 15;
+      written.hist_shift   = value.hist_shift & 7;
+      written.phase_init   = value.phase_init & PHASE_MASK;
+      written.window_words = value.window_words & 'hFFFF;
+      written.tail_min     = value.tail_min & 'h1FF;
+    endfunction
+
+    // Values that register reads return
+    function jde_config_t written_config();
+      return written;
+    endfunction
+
+    // Settings of the current run, or of the last one
+    function jde_config_t run_config();
+      return settings;
     endfunction
 
     function void start_run();
       if (running)
         stop_run();
-      running = 1;
-      started = 0;
+      running  = 1;
+      started  = 0;
+      settings = written;
     endfunction
 
     // Words after the stop count as invalid. A crossing carried out of the
@@ -404,19 +414,13 @@
         begin_run();
       end
 
-      // Thresholds and DIST written during the run apply from the next run
-      index                       = 4'(pushed);
-      word_data[index]            = data;
-      word_valid[index]           = valid;
-      word_config[index]          = cfg;
-      word_config[index].thresh0  = run_detector.thresh0;
-      word_config[index].thresh1  = run_detector.thresh1;
-      word_config[index].thresh2  = run_detector.thresh2;
-      word_config[index].distance = run_detector.distance;
-      word_levels[index]          = '0;
+      index              = 4'(pushed);
+      word_data[index]   = data;
+      word_valid[index]  = valid;
+      word_levels[index] = '0;
       if (valid)
         for (int i = 0; i < 16; i++)
-          word_levels[index][2 * i +: 2] = 2'(level_code(sample_of(data, i), word_config[index]));
+          word_levels[index][2 * i +: 2] = 2'(level_code(sample_of(data, i), settings));
       pushed++;
 
       while (next_slot + 2 < pushed) begin
@@ -469,19 +473,12 @@
       return valid_word(w + ((i + 16) / 16) - 1);
     endfunction
 
-    local function jde_config_t config_of(int w);
-      if (w < pushed)
-        return word_config[w & 15];
-      return word_config[(pushed - 1) & 15];
-    endfunction
-
     // ------------------------------------------------------------------------
     // Slot processing
     // ------------------------------------------------------------------------
 
     local function void begin_run();
       started      = 1;
-      run_detector = cfg;
       pushed       = 0;
       next_slot    = 0;
       cnt_gap      = 0;
@@ -492,7 +489,7 @@
         candidate_seen[j] = 0;
       foreach (tie_sum[i])
         tie_sum[i] = 0;
-      phase[0]     = cfg.phase_init;
+      phase[0]     = settings.phase_init;
       window_open  = 0;
       window_next  = 0;
       window_count = 0;
@@ -509,7 +506,9 @@
       bit            any_record;
       longint        sum;
 
-      slot_cfg = config_of(w);
+      // Copied through run_config(), because Verilator 5.046 passed
+      // in_window to detect_word as 0 after a direct copy of the member
+      slot_cfg = run_config();
 
       // Window membership
       in_window   = 0;
diff -ruN a/tb/jde_tb.sv b/tb/jde_tb.sv
--- a/tb/jde_tb.sv
+++ b/tb/jde_tb.sv
@@ -154,6 +154,7 @@
   longint         wave_word0     = 0;
   bit             first_word     = 1'b0;
   longint         last_valid_slot = 0;
+  longint         model_tlast_slot = -1;
 
   int             gap_spacing_min = 0;
   int             gap_spacing_max = 0;
@@ -204,6 +205,44 @@
   int             loop_quiet_slots [4];
 
   // ==========================================================================
+  // Timed starts, stops and holes of the settings sequences
+  // ==========================================================================
+
+  // Cycles at which the sample driver starts a run (the word driven then is
+  // slot 0) and stops the model after the word driven then, and slots of a
+  // run whose words are invalid. A run armed by the test has had its
+  // start_run call when the CTRL write that set RUN was answered.
+  longint start_at_cycle = -1;
+  longint stop_at_cycle  = -1;
+  longint hole_first     = -1;
+  longint hole_end       = -1;
+  bit     model_armed    = 1'b0;
+
+  // clk_smp rising edges in ps, with the cycle of the word each one takes
+  longint smp_rise_ps     = -1;
+  longint smp_rise_cycle  = 0;
+  longint smp_first_ps    = -1;
+  longint smp_first_cycle = 0;
+  longint ring_mark_ps    = 0;
+
+  // Taken into a real variable first, because Verilator truncates $realtime
+  // to whole ns when it is multiplied in the same expression
+  function automatic longint time_ps();
+    real now_ns;
+    now_ns = $realtime;
+    return longint'(now_ns * 1000.0);
+  endfunction
+
+  always @(posedge clk_smp) begin
+    smp_rise_ps    = time_ps();
+    smp_rise_cycle = cycle;
+    if (smp_first_ps < 0) begin
+      smp_first_ps    = smp_rise_ps;
+      smp_first_cycle = cycle;
+    end
+  end
+
+  // ==========================================================================
   // Clocks
   // ==========================================================================
 
@@ -441,6 +480,8 @@
       entry.slot  = last - ((last - longint'(beat.tuser[15:0])) & 65535);
       entry.beat  = beat;
       expected.push_back(entry);
+      if (beat.tlast)
+        model_tlast_slot = entry.slot;
       model_beats++;
       if (beat.tkeep == 8'h0 && beat.tlast)
         model_empty_tlast++;
@@ -492,9 +533,15 @@
     bit [159:0] word;
     bit         valid;
 
+    if (cycle == start_at_cycle) begin
+      start_request  = 1'b1;
+      start_at_cycle = -1;
+    end
     if (start_request) begin
       start_request    = 1'b0;
-      model.start_run();
+      if (!model_armed)
+        model.start_run();
+      model_armed      = 1'b0;
       model_active     = 1'b1;
       slot0_cycle      = cycle;
       slot0_time       = $realtime + period_ns / 2.0;
@@ -524,6 +571,8 @@
       valid = first_word || word_valid_now();
       if (valid_until >= 0 && slots_pushed > valid_until)
         valid = 1'b0;
+      if (slots_pushed >= hole_first && slots_pushed < hole_end)
+        valid = 1'b0;
       first_word = 1'b0;
       if (!valid)
         word = junk_word();
@@ -541,6 +590,10 @@
       if (valid)
         last_valid_slot = slots_pushed;
       slots_pushed++;
+      if (cycle == stop_at_cycle) begin
+        stop_request  = 1'b1;
+        stop_at_cycle = -1;
+      end
       if (stop_request) begin
         stop_request = 1'b0;
         model.stop_run();
@@ -655,6 +708,19 @@
     end
   end
 
+  // Forwarded fields with valid low
+  // The node loads its frame fields only with a valid frame, so they hold the
+  // last frame (zero after reset) through the idle cycles that carry junk.
+  bit [49:0] ring_out_held;
+
+  always @(negedge clk_ring) begin
+    if (sent_checked && !sent_valid &&
+        {ring_out_write, ring_out_ack, ring_out_addr, ring_out_data} !== ring_out_held)
+      fail($sformatf("ring: idle cycle changed the forwarded fields to write %0d ack %0d addr 0x%0h data 0x%0h (held 0x%0h)",
+                     ring_out_write, ring_out_ack, ring_out_addr, ring_out_data, ring_out_held));
+    ring_out_held = {ring_out_write, ring_out_ack, ring_out_addr, ring_out_data};
+  end
+
   // Frames for other nodes in every ring cycle, for the power phases. The
   // test issues no access of its own while they run.
   bit ring_traffic      = 1'b0;
@@ -1394,9 +1460,8 @@
 
     // clk_smp edges from the clk_ring edge at which the node takes a frame to
     // the edge that writes the register: two synchronizer stages, the start
-    // of the access and the write. The interface specification does not give
-    // this latency. Stops 1 and 4, which change no setting, fail if it becomes
-    // shorter.
+    // of the access and the write (interface specification, section 4.3).
+    // Stops 1 and 4, which change no setting, fail if it becomes shorter.
     localparam int WRITE_EDGES = 4;
 
     task automatic pam4_wide(string where, real start, real tie_ui);
@@ -1926,6 +1991,58 @@
       wait_result(window_number, 1'b1, $sformatf("fit after RUN cleared and PAM4 set %0d cycles after the window", offset));
     endtask
 
+    // Two fits of one-word windows on loaded pattern words, with a result
+    // read held open from before the first fit until the second fit merges.
+    // The first result then waits in the second set while the second fit
+    // runs, and the read that copies it must still return the first window.
+    // Pattern words 0 and 127, the first and last that the merge writes
+    // back, hold counts in different lanes.
+    task automatic fit_held_set();
+      result_words_t words;
+      bit [31:0]     status;
+      int            window_number;
+
+      bank_write(0, 0, {32'(-900 * 37), 16'd900, 16'h0}, 2'b11);
+      bank_write(LANES - 1, 127, {32'(1300 * 211), 16'd1300, 16'h0}, 2'b11);
+      bank_write(1, 77, {32'(-250 * 5), 16'd250, 16'h0}, 2'b11);
+      for (int lane = 0; lane < LANES; lane++) begin
+        bank_check(lane, 0, "held set, pattern word 0 loaded");
+        bank_check(lane, 127, "held set, pattern word 127 loaded");
+      end
+
+      reg_read(REG_RES_SEQ, words[0]);
+      window_number = int'(words[0][15:0]) + 1;
+
+      nrz_setup(8.0, SOURCE_LIST);
+      wave.pattern = '{1};
+      cfg.hist_shift   = 3;
+      cfg.window_words = 1;
+      cfg.tail_min     = 16;
+      run_start(0.0);
+      wait_slot(40);
+      run_stop();
+      for (int polls = 0; polls < 400; polls++) begin
+        reg_read(REG_STATUS, status);
+        if (!status[1])
+          break;
+      end
+      expect_true("held set: the first fit did not end", !status[1]);
+      for (int lane = 0; lane < LANES; lane++) begin
+        bank_check(lane, 0, "held set, pattern word 0 after the merge");
+        bank_check(lane, 127, "held set, pattern word 127 after the merge");
+      end
+
+      run_start(0.0);
+      wait_slot(400);
+      reg_read(REG_STATUS, status);
+      expect_true("held set: the second fit was not running at the copy", status[1]);
+      read_results(words);
+      expect_value("held set: window of the copied set", words[0][15:0], window_number);
+      compare_results(words, 1'b1, "held set copied during the next fit");
+      wait_result(window_number + 1, 1'b1, "held set, second fit");
+      run_stop();
+    endtask
+
     task automatic test_fit();
       result_words_t words;
       bit [31:0]     status;
@@ -1933,7 +2050,7 @@
       bit            busy_seen;
       int            value;
 
-      watchdog_us = 400.0;
+      watchdog_us = 500.0;
       power_up(1'b0);
 
       // Pseudo-inverse, mostly small with some full-scale entries
@@ -2005,6 +2122,490 @@
       fit_extreme(6);
       fit_mode_change(7, 0);
       fit_mode_change(8, 12);
+
+      // Settings held for the run
+      for (int lag = 0; lag <= 4; lag++)
+        fit_mode_stop(9 + lag, lag);
+      settings_held(14);
+      fit_held_set();
+    endtask
+
+    // ========================================================================
+    // Settings held for the run (sequences of fit and ring)
+    // ========================================================================
+
+    function automatic bit [31:0] config_register(bit [11:0] address, jde_config_t value, bit run);
+      case (address)
+        REG_CTRL:        return {29'h0, value.loop_en, value.pam4, run};
+        REG_THRESH_LOW:  return {6'h0, 10'(value.thresh1), 6'h0, 10'(value.thresh0)};
+        REG_THRESH_HIGH: return {12'h0, 4'(value.distance), 6'h0, 10'(value.thresh2)};
+        REG_UPS:         return {8'h0, 24'(value.ups)};
+        REG_SPU:         return {5'h0, 3'(value.hist_shift), 4'h0, 4'(value.loop_gain), 16'(value.spu)};
+        REG_PHASE_INIT:  return 32'(value.phase_init);
+        REG_WINDOW:      return {7'h0, 9'(value.tail_min), 16'(value.window_words)};
+        default:         return 32'h0;
+      endcase
+    endfunction
+
+    task automatic config_write(bit [11:0] address, bit run = 1'b0);
+      reg_write(address, config_register(address, cfg, run));
+      model.set_config(cfg);
+    endtask
+
+    // Every configuration register reads the value last written
+    task automatic config_check(string where, bit run);
+      jde_config_t value;
+      value = model.written_config();
+      for (int address = REG_CTRL; address <= REG_WINDOW; address++)
+        if (address != REG_STATUS)
+          reg_check(12'(address), config_register(12'(address), value, run), {where, ", read back"});
+    endtask
+
+    // Pattern words of the accumulated records of slots first to end - 1
+    task automatic pattern_check(string where, longint first, longint end_slot);
+      bit checked [int];
+      foreach (recent_records[i])
+        if (recent_records[i].slot >= first && recent_records[i].slot < end_slot && recent_records[i].accum)
+          checked[128 * recent_records[i].lane + recent_records[i].pattern] = 1;
+      foreach (checked[key])
+        bank_check(lane_bank(key / 128, 0), key % 128, where);
+    endtask
+
+    task automatic ring_mark();
+      @(posedge clk_ring);
+      ring_mark_ps = time_ps();
+    endtask
+
+    // Cycle of the word taken at the clk_smp edge at which a write lands
+    // whose frame is taken the given number of clk_ring edges after the
+    // marked one. Near is set when that clk_ring edge falls within 60 ps of
+    // a clk_smp edge, where the bench cannot tell which comes first.
+    function automatic longint landing_cycle(int edges, output bit near);
+      longint period;
+      longint since;
+      period = (smp_rise_ps - smp_first_ps) / (smp_rise_cycle - smp_first_cycle);
+      if ((smp_rise_ps - smp_first_ps) % (smp_rise_cycle - smp_first_cycle) != 0)
+        fail($sformatf("bench: clk_smp period is not a whole number of ps (%0d ps over %0d cycles)",
+                       smp_rise_ps - smp_first_ps, smp_rise_cycle - smp_first_cycle));
+      since = ring_mark_ps + 10000 * longint'(edges) - smp_rise_ps;
+      near  = (since % period) < 60 || (since % period) > period - 60;
+      return smp_rise_cycle + since / period + WRITE_EDGES;
+    endfunction
+
+    // First edge from the given one on at which a write, and a second one
+    // seven edges later, both land clear of a clk_smp edge
+    function automatic int clear_edge(int first, bit pair);
+      bit near;
+      bit near_second;
+      for (int edges = first; edges < first + 40; edges++) begin
+        void'(landing_cycle(edges, near));
+        near_second = 1'b0;
+        if (pair)
+          void'(landing_cycle(edges + 7, near_second));
+        if (!near && !near_second)
+          return edges;
+      end
+      fail("bench: no clk_ring edge clear of the clk_smp edges");
+      return first;
+    endfunction
+
+    // A register write sent once onto the ring, taken at the given clk_ring
+    // edge after the marked one. Call it at the marked edge.
+    task automatic frame_at(int edges, bit [11:0] address, bit [31:0] data, longint landing, string where);
+      repeat (edges)
+        @(negedge clk_ring);
+      ring_drive(1'b1, 1'b1, 1'b0, {NODE, address}, data);
+      ring_frames++;
+      @(posedge clk_ring);
+      expect_value({where, ": clk_smp cycle of the word at the edge at which the write lands"},
+                   clk_smp ? cycle + WRITE_EDGES : cycle + WRITE_EDGES - 1, landing);
+      @(negedge clk_ring);
+      ring_idle();
+    endtask
+
+    // Two writes back to back. The first frame is sent once, and the second
+    // in every clk_ring cycle after it until it returns with ack high, so
+    // that the second access starts in the first cycle in which the mailbox
+    // takes it. The first access is not collected. An access is done six
+    // edges after its start, so the second starts at the seventh edge after
+    // the first and is answered on its 14th frame.
+    task automatic frame_pair(int edges, bit [11:0] first_address, bit [31:0] first_data, longint landing,
+                              bit [11:0] second_address, bit [31:0] second_data, string where);
+      int frames;
+      repeat (edges)
+        @(negedge clk_ring);
+      ring_drive(1'b1, 1'b1, 1'b0, {NODE, first_address}, first_data);
+      ring_frames++;
+      @(posedge clk_ring);
+      expect_value({where, ": clk_smp cycle of the word at the edge at which the first write lands"},
+                   clk_smp ? cycle + WRITE_EDGES : cycle + WRITE_EDGES - 1, landing);
+      frames = 0;
+      forever begin
+        @(negedge clk_ring);
+        if (frames > 0 && ring_out_valid === 1'b1 && ring_out_ack === 1'b1 && ring_out_write === 1'b1 &&
+            ring_out_addr === {NODE, second_address}) begin
+          if (ring_out_data !== second_data)
+            fail($sformatf("%s: second write answered with data 0x%0h", where, ring_out_data));
+          ring_answers++;
+          break;
+        end
+        if (frames == 40) begin
+          fail($sformatf("%s: second write not answered after %0d frames", where, frames));
+          break;
+        end
+        ring_drive(1'b1, 1'b1, 1'b0, {NODE, second_address}, second_data);
+        ring_frames++;
+        frames++;
+      end
+      ring_idle();
+      expect_value({where, ": frames of the second write until it was answered"}, frames, 14);
+    endtask
+
+    // Clears RUN so that the CTRL write lands lag words after the window's
+    // last word, with the run's words valid up to the write. Call it about
+    // 100 words before the window would end, with every word of the run
+    // valid so far. A hole of invalid words 50 words before the end moves
+    // the window's last word onto the right edge. With second_address above
+    // 0, a second write follows back to back.
+    task automatic clear_after_window(string where, int window_words, bit [31:0] ctrl, int lag,
+                                      bit [11:0] second_address, bit [31:0] second_data,
+                                      output longint window_last);
+      longint landing;
+      int     edges;
+      bit     near;
+
+      ring_mark();
+      edges = clear_edge(3, second_address != 0);
+      landing = landing_cycle(edges, near);
+      while (landing - slot0_cycle - lag < longint'(window_words) - 1) begin
+        edges   = clear_edge(edges + 1, second_address != 0);
+        landing = landing_cycle(edges, near);
+      end
+      window_last = landing - slot0_cycle - lag;
+      hole_first  = window_words - 50;
+      hole_end    = hole_first + window_last - (window_words - 1);
+      expect_true($sformatf("%s: bench at slot %0d, too late for a hole at slot %0d", where, slot_now(), hole_first),
+                  hole_first > slot_now() + 2);
+      stop_at_cycle = landing;
+      if (second_address != 0)
+        frame_pair(edges, REG_CTRL, ctrl, landing, second_address, second_data, where);
+      else
+        frame_at(edges, REG_CTRL, ctrl, landing, where);
+      while (model_active)
+        @(negedge clk_smp);
+      traffic_on = 1'b0;
+      hole_first = -1;
+      hole_end   = -1;
+      $display("%s: window ends in slot %0d, RUN cleared in slot %0d, hole of %0d words", where, window_last,
+               landing - slot0_cycle, window_last - (window_words - 1));
+    endtask
+
+    task automatic pam4_random(real spu_value);
+      wave.pam4      = 1'b1;
+      wave.level     = '{-300.0, -100.0, 100.0, 300.0};
+      wave.source    = SOURCE_RANDOM;
+      wave.spu       = spu_value;
+      wave.start     = 1.3;
+      wave.rise      = 1.5;
+      wave.rj        = 0.02;
+      wave.pj        = 0.0;
+      wave.noise     = 3.0;
+      gap_spacing_max = 0;
+      valid_until     = -1;
+    endtask
+
+    // The clearing CTRL write changes PAM4 and lands lag cycles after the
+    // window's last word, with the records of the last words still in the
+    // lanes. The fit of the window must keep the window's mode. Even lags
+    // run NRZ and clear to PAM4, odd lags the other way.
+    task automatic fit_mode_stop(int window_number, int lag);
+      string     where;
+      longint    window_last;
+      bit [31:0] ctrl;
+
+      where = $sformatf("fit mode, RUN cleared %0d cycles after the window's last word", lag);
+      pam4_random(5.0);
+      cfg              = model.reset_config();
+      cfg.pam4         = lag % 2;
+      cfg.thresh0      = -200;
+      cfg.thresh1      = 0;
+      cfg.thresh2      = 200;
+      cfg.distance     = 2;
+      cfg.hist_shift   = 2;
+      cfg.window_words = 300;
+      cfg.tail_min     = 16;
+      set_rate(5.0);
+      run_start(0.0);
+      wait_slot(cfg.window_words - 100);
+
+      cfg.pam4 = !cfg.pam4;
+      ctrl     = ctrl_word(1'b0);
+      clear_after_window(where, cfg.window_words, ctrl, lag, 12'h0, 32'h0, window_last);
+      model.set_config(cfg);
+      repeat (8)
+        @(negedge clk_ring);
+      reg_write(REG_CTRL, ctrl);
+      expect_value({where, ": frames to collect the CTRL write"}, last_frames, 1);
+      stream_settle();
+      expect_value({where, ": slot of the window's last word"}, model_tlast_slot, window_last);
+      check_counters(where);
+      wait_result(window_number, 1'b1, where);
+    endtask
+
+    // Three runs, A (NRZ, loop on), B (PAM4, loop off) and C (NRZ, loop
+    // on), each of which must use the settings that held when its RUN was
+    // set. While A runs, every field is written inside its window with
+    // values that no run uses. RUN is cleared two cycles after A's window
+    // ends, with the PAM4 and LOOP_EN of B, and SPU follows back to back
+    // while A's records and fit are in flight, then the other registers. B
+    // is set with its valid words held back, so that THRESH_LOW, THRESH_HIGH
+    // and PHASE_INIT for C land between RUN and slot 0, and a CTRL write for
+    // C lands six cycles after slot 0, before the loop and the TIE unit take
+    // their mode. UPS, SPU and WINDOW for C are written inside B's window.
+    // B's window is abandoned, and C is set back to back with B's clearing
+    // write, with its slot 0 on the edge after the setting write lands and a
+    // PAM4 that differs from the clearing write's.
+    task automatic settings_held(int window_number);
+      string       where;
+      longint      window_last;
+      longint      landing;
+      longint      stop_cycle;
+      longint      start_cycle;
+      int          edges;
+      bit          near;
+      bit [31:0]   value;
+      jde_config_t run_b;
+      jde_config_t run_c;
+
+      // Run A
+      where = "settings, run A";
+      pam4_random(5.0);
+      cfg              = model.reset_config();
+      cfg.pam4         = 1'b0;
+      cfg.loop_en      = 1'b1;
+      cfg.loop_gain    = 4;
+      cfg.thresh0      = -200;
+      cfg.thresh1      = 0;
+      cfg.thresh2      = 200;
+      cfg.distance     = 2;
+      cfg.hist_shift   = 3;
+      cfg.window_words = 2600;
+      cfg.tail_min     = 16;
+      set_rate(5.0);
+      run_start(0.05);
+
+      wait_slot(100);
+      cfg.pam4       = 1'b1;
+      cfg.loop_en    = 1'b0;
+      config_write(REG_CTRL, 1'b1);
+      cfg.thresh0    = -150;
+      cfg.thresh1    = 30;
+      config_write(REG_THRESH_LOW);
+      cfg.thresh2    = 150;
+      cfg.distance   = 6;
+      config_write(REG_THRESH_HIGH);
+      cfg.ups        = 24'h40_0000;
+      config_write(REG_UPS);
+      cfg.spu        = 'h2000;
+      cfg.loop_gain  = 1;
+      cfg.hist_shift = 6;
+      config_write(REG_SPU);
+      cfg.phase_init = rng.next32();
+      config_write(REG_PHASE_INIT);
+      cfg.window_words = 500;
+      cfg.tail_min     = 40;
+      config_write(REG_WINDOW);
+      config_check({where, ", written while running"}, 1'b1);
+      expect_true($sformatf("%s: writes ran past the window (slot %0d)", where, slot_now()), slot_now() < 2450);
+
+      // Run B settings: CTRL in the clearing write, then SPU back to back
+      run_b              = cfg;
+      run_b.pam4         = 1'b1;
+      run_b.loop_en      = 1'b0;
+      run_b.thresh0      = -220;
+      run_b.thresh1      = -10;
+      run_b.thresh2      = 180;
+      run_b.distance     = 2;
+      run_b.ups          = longint'($floor(16777216.0 / 6.4 + 0.5));
+      run_b.spu          = int'($floor(6.4 * 2048.0 + 0.5));
+      run_b.loop_gain    = 3;
+      run_b.hist_shift   = 2;
+      run_b.window_words = 3000;
+      run_b.tail_min     = 20;
+
+      wait_slot(2500);
+      cfg.pam4       = run_b.pam4;
+      cfg.loop_en    = run_b.loop_en;
+      cfg.spu        = run_b.spu;
+      cfg.loop_gain  = run_b.loop_gain;
+      cfg.hist_shift = run_b.hist_shift;
+      clear_after_window(where, 2600, ctrl_word(1'b0), 2, REG_SPU, config_register(REG_SPU, cfg, 1'b0),
+                         window_last);
+      model.set_config(cfg);
+      stream_settle();
+      expect_value({where, ": slot of the window's last word"}, model_tlast_slot, window_last);
+
+      // The rest of B while A's fit runs
+      pam4_random(6.4);
+      wave.retime();
+      cfg.window_words = run_b.window_words;
+      cfg.tail_min     = run_b.tail_min;
+      config_write(REG_WINDOW);
+      cfg.ups = run_b.ups;
+      config_write(REG_UPS);
+      cfg.thresh0 = run_b.thresh0;
+      cfg.thresh1 = run_b.thresh1;
+      config_write(REG_THRESH_LOW);
+      cfg.thresh2  = run_b.thresh2;
+      cfg.distance = run_b.distance;
+      config_write(REG_THRESH_HIGH);
+      cfg.phase_init = longint'(wave.phase_at_next(0.05, 6.4));
+      config_write(REG_PHASE_INIT);
+      reg_read(REG_STATUS, value);
+      expect_true({where, ": fit no longer busy after the writes for run B"}, value[1]);
+      config_check({where, ", written after RUN was cleared"}, 1'b0);
+      run_b = cfg;
+      wait_result(window_number, 1'b1, {where, " window"});
+      check_counters(where);
+      pattern_check({where, " patterns"}, window_last - 14, window_last + 3);
+
+      // Run B, slot 0 held back
+      where = "settings, run B";
+      config_write(REG_CTRL, 1'b1);
+      model.start_run();
+      model_armed = 1'b1;
+
+      run_c              = cfg;
+      run_c.pam4         = 1'b0;
+      run_c.loop_en      = 1'b1;
+      run_c.thresh0      = -180;
+      run_c.thresh1      = 15;
+      run_c.thresh2      = 210;
+      run_c.distance     = 6;
+      run_c.ups          = longint'($floor(16777216.0 / 6.3 + 0.5));
+      run_c.spu          = int'($floor(6.3 * 2048.0 + 0.5));
+      run_c.loop_gain    = 5;
+      run_c.hist_shift   = 4;
+      run_c.phase_init   = rng.next32();
+      run_c.window_words = 700;
+      run_c.tail_min     = 12;
+
+      cfg.thresh0 = run_c.thresh0;
+      cfg.thresh1 = run_c.thresh1;
+      config_write(REG_THRESH_LOW);
+      cfg.thresh2  = run_c.thresh2;
+      cfg.distance = run_c.distance;
+      config_write(REG_THRESH_HIGH);
+      cfg.phase_init = run_c.phase_init;
+      config_write(REG_PHASE_INIT);
+
+      ring_mark();
+      edges       = clear_edge(2, 1'b0);
+      landing     = landing_cycle(edges, near);
+      start_at_cycle = landing - 6;
+      expect_true({where, ": bench too late for slot 0"}, start_at_cycle > cycle + 1);
+      cfg.pam4    = run_c.pam4;
+      cfg.loop_en = run_c.loop_en;
+      frame_at(edges, REG_CTRL, ctrl_word(1'b1), landing, where);
+      model.set_config(cfg);
+      repeat (8)
+        @(negedge clk_ring);
+      reg_write(REG_CTRL, ctrl_word(1'b1));
+      expect_value({where, ": frames to collect the CTRL write"}, last_frames, 1);
+      expect_value({where, ": slot at which CTRL for run C lands"}, landing - slot0_cycle, 6);
+
+      wait_slot(150);
+      cfg.ups = run_c.ups;
+      config_write(REG_UPS);
+      cfg.spu        = run_c.spu;
+      cfg.loop_gain  = run_c.loop_gain;
+      cfg.hist_shift = run_c.hist_shift;
+      config_write(REG_SPU);
+      cfg.window_words = run_c.window_words;
+      cfg.tail_min     = run_c.tail_min;
+      config_write(REG_WINDOW);
+      config_check({where, ", written while running"}, 1'b1);
+
+      // RUN cleared and set back to back, with no fit running
+      wait_slot(1200);
+      reg_check(REG_STATUS, 32'h1, {where, " STATUS before RUN is cleared and set"});
+      ring_mark();
+      edges          = clear_edge(3, 1'b1);
+      stop_cycle     = landing_cycle(edges, near);
+      start_cycle    = landing_cycle(edges + 7, near) + 1;
+      stop_at_cycle  = stop_cycle;
+      start_at_cycle = start_cycle;
+      $display("%s: RUN cleared in slot %0d and set again %0d cycles later", where, stop_cycle - slot0_cycle,
+               start_cycle - 1 - stop_cycle);
+      frame_pair(edges, REG_CTRL, {29'h0, run_b.loop_en, run_b.pam4, 1'b0}, stop_cycle, REG_CTRL, ctrl_word(1'b1),
+                 where);
+      while (slot0_cycle != start_cycle)
+        @(negedge clk_smp);
+
+      // Run C to the end of its window and fit
+      where = "settings, run C";
+      wait_slot(run_c.window_words + 40);
+      wait_result(window_number + 1, 1'b1, {where, " window"});
+      run_stop();
+      check_counters(where);
+      pattern_check({where, " patterns"}, run_c.window_words - 16, run_c.window_words);
+      config_check({where, ", stopped"}, 1'b0);
+    endtask
+
+    // RUN cleared and set again back to back, with T0 to T2 and DIST for
+    // the second run written while the first runs and PAM4 and LOOP_EN in
+    // the setting write. No window ends and no field that the detector
+    // reads directly changes, so the release 1.1 rules give the same
+    // records, and the second run's slot 0 lies on the edge after RUN is set.
+    task automatic ring_back_to_back();
+      string  where;
+      longint stop_cycle;
+      longint start_cycle;
+      longint first_slot;
+      int     edges;
+      bit     near;
+
+      where = "ring, RUN cleared and set back to back";
+      pam4_random(5.0);
+      cfg              = model.reset_config();
+      cfg.thresh0      = -200;
+      cfg.thresh1      = 0;
+      cfg.thresh2      = 200;
+      cfg.distance     = 2;
+      cfg.loop_gain    = 3;
+      cfg.hist_shift   = 3;
+      cfg.window_words = 60000;
+      set_rate(5.0);
+      run_start(0.05);
+
+      wait_slot(100);
+      cfg.thresh0 = -170;
+      cfg.thresh1 = 20;
+      config_write(REG_THRESH_LOW);
+      cfg.thresh2  = 230;
+      cfg.distance = 3;
+      config_write(REG_THRESH_HIGH);
+      cfg.pam4    = 1'b1;
+      cfg.loop_en = 1'b1;
+      model.set_config(cfg);
+
+      wait_slot(500);
+      reg_check(REG_STATUS, 32'h1, {where, " STATUS before RUN is cleared and set"});
+      ring_mark();
+      edges          = clear_edge(3, 1'b1);
+      stop_cycle     = landing_cycle(edges, near);
+      start_cycle    = landing_cycle(edges + 7, near) + 1;
+      stop_at_cycle  = stop_cycle;
+      start_at_cycle = start_cycle;
+      frame_pair(edges, REG_CTRL, {29'h0, 1'b0, 1'b0, 1'b0}, stop_cycle, REG_CTRL, ctrl_word(1'b1), where);
+      while (slot0_cycle != start_cycle)
+        @(negedge clk_smp);
+      $display("%s: set %0d cycles after the clear", where, start_cycle - 1 - stop_cycle);
+      config_check({where, ", second run"}, 1'b1);
+      wait_slot(200);
+      run_stop();
+      check_counters(where);
+      pattern_check({where, " patterns"}, 0, 16);
     endtask
 
     // ========================================================================
@@ -2053,7 +2654,7 @@
       int         below_gaps;
       int         above_gaps;
 
-      watchdog_us = 60.0;
+      watchdog_us = 120.0;
       power_up(1'b0);
 
       do begin
@@ -2124,6 +2725,14 @@
       expect_true("clamp: no crossing was lost to an invalid word read through an index clamped to 159",
                   above_gaps > 0);
       expect_true("clamp: no record with TIE near -0.5 or +0.5 UI", tie_late_count > 0 && tie_early_count > 0);
+
+      // Every pattern word of lanes 1 and 2 that the model holds as nonzero
+      random_levels_run("random levels, NRZ", 1'b0, 400);
+      random_levels_run("random levels, PAM4", 1'b1, 400);
+      for (int lane = 1; lane < 3; lane++)
+        for (int word = 0; word < 128; word++)
+          if (model.read_bank(lane, word) != 64'h0)
+            bank_check(lane, word, "random levels");
     endtask
 
     // ========================================================================
@@ -2249,6 +2858,49 @@
       crafted_valid.delete();
     endtask
 
+    // Words of random samples at 21.3 samples per UI (SPU 0xAAAA), so that
+    // lanes 1 and 2 take a crossing in nearly every word and neighbouring
+    // samples often differ under the centres. A centre moved by a small
+    // fraction of a sample then reads another level. The centres follow the
+    // reference, not the crossings, so UPS is 768 above the rate, which
+    // moves them by 1/64 sample a word through every place between two
+    // samples. The centres 5.5 UI before an early edge fall below index 0.
+    task automatic random_levels_run(string name, bit pam4, int words);
+      int samples [16];
+      int lane_records [3] = '{0, 0, 0};
+
+      repeat (words) begin
+        foreach (samples[i])
+          samples[i] = rng.between(-300, 300);
+        push_crafted(samples, 1'b1);
+      end
+
+      cfg              = model.reset_config();
+      cfg.pam4         = pam4;
+      cfg.thresh0      = -150;
+      cfg.thresh1      = 0;
+      cfg.thresh2      = 150;
+      cfg.distance     = 1;
+      cfg.ups          = 24'h0C_0300;
+      cfg.spu          = 16'hAAAA;
+      cfg.hist_shift   = 4;
+      cfg.window_words = 60000;
+      cfg.phase_init   = rng.next32();
+      crafted_start();
+      wait_slot(words - 3);
+      run_stop();
+      check_counters(name);
+      crafted_words.delete();
+      crafted_valid.delete();
+
+      foreach (recent_records[i])
+        if (recent_records[i].lane < 3)
+          lane_records[recent_records[i].lane]++;
+      $display("%s: of the last %0d records, %0d in lane 0, %0d in lane 1, %0d in lane 2", name,
+               recent_records.size(), lane_records[0], lane_records[1], lane_records[2]);
+      expect_true({name, ": lanes 1 and 2 took too few records"}, lane_records[1] > 50 && lane_records[2] > 50);
+    endtask
+
     task automatic test_stream();
       longint end_slot;
 
@@ -2486,6 +3138,9 @@
       bank_write(bank, index, word, 2'b11);
       bank_check(bank, index, "bank word written after the run");
       ring_foreign = 1'b0;
+
+      // Settings held for the run
+      ring_back_to_back();
     endtask
 
     // ========================================================================
@@ -2556,6 +3211,30 @@
       reg_check(REG_PHASE_INIT, phase_init, {where, ", writes at the first two clk_ring edges"});
     endtask
 
+    // rst_smp_n in the histogram merge of a fit, which runs from about slot
+    // 2,220 to 2,740 after a one-word window ends at slot 0. The merge takes
+    // two cycles a bin, so the reset comes in two adjacent cycles, one in
+    // each half of a bin. The engine must come out idle, with no fit and no
+    // result.
+    task automatic reset_in_histogram_merge();
+      string where;
+      for (int shift = 0; shift < 2; shift++) begin
+        where = $sformatf("after a clk_smp reset at slot %0d, in the histogram merge", 2480 + shift);
+        nrz_setup(8.0, SOURCE_LIST);
+        wave.pattern = '{1};
+        cfg.window_words = 1;
+        run_start(0.0);
+        wait_slot(2480 + shift);
+        smp_reset_pulse(4);
+        traffic_on = 1'b0;
+        wait_cycles(600);
+        check_reset_state(where);
+        wait_cycles(1500);
+        reg_check(REG_STATUS, 32'h0, {where, ", STATUS 1,500 cycles later"});
+        reg_check(REG_RES_SEQ, 32'h0, {where, ", RES_SEQ 1,500 cycles later"});
+      end
+    endtask
+
     task automatic test_resets();
       bit [31:0]     value;
       bit [31:0]     span_start;
@@ -2733,17 +3412,18 @@
       traffic_on      = 1'b0;
       check_reset_state("after both resets in traffic");
       short_run("after both resets", 300);
+      reset_in_histogram_merge();
     endtask
 
     // ========================================================================
     // Test: power
     // ========================================================================
 
-    // Phases of one run for the power analysis, full load, a quarter of the
-    // full edge rate and idle, each POWER_SLOTS cycles long. Frames for other
-    // nodes pass the ring throughout, so that the ring's share is the same in
-    // every phase. In the idle phase RUN stays set and smp_data holds its last
-    // word.
+    // Phases for the power analysis, full load, a quarter of the full edge
+    // rate and idle, each POWER_SLOTS cycles long, first on repeating patterns
+    // and then on pseudo-random data. Frames for other nodes pass the ring
+    // throughout, so that the ring's share is the same in every phase. In the
+    // idle phases RUN stays set and smp_data holds its last word.
     task automatic test_power();
       longint full_first;
       longint full_end;
@@ -2758,7 +3438,7 @@
       int     records;
       real    fraction;
 
-      watchdog_us = 90.0;
+      watchdog_us = 400.0;
       power_up(1'b0);
 
       nrz_full_rate();
@@ -2812,7 +3492,6 @@
       hold_idle_word = 1'b0;
       check_counters("power");
       expect_value("power: crossings dropped", model.cnt_drop, 0);
-      bank_check_used("power", 0);
 
       // Every edge of the full phase timed
       steady_span(full_first, full_end, first_word, end_word);
@@ -2830,6 +3509,101 @@
       $display("FIGURE quarter_end_ns %0.1f", slot0_time + period_ns * real'(quarter_end));
       $display("FIGURE idle_start_ns %0.1f", slot0_time + period_ns * real'(idle_first));
       $display("FIGURE idle_end_ns %0.1f", slot0_time + period_ns * real'(idle_end));
+
+      // Pseudo-random data, one run a phase
+      random_signal(1'b0, SOURCE_DENSE, 4.0);
+      random_phase("random_full", 1.0);
+      power_stop("random_full");
+
+      random_signal(1'b0, SOURCE_PRBS23, 32.0 / 3.0);
+      random_phase("random_quarter", 0.25);
+      power_stop("random_quarter");
+
+      random_signal(1'b1, SOURCE_WALK, 16.0 / 3.0);
+      random_phase("random_pam4_full", 1.0);
+      power_stop("random_pam4_full");
+
+      random_signal(1'b1, SOURCE_PRBS23, 32.0 / 3.0);
+      random_phase("random_pam4_quarter", 0.25);
+
+      // Idle after pseudo-random data
+      hold_idle_word = 1'b1;
+      traffic_on     = 1'b0;
+      idle_first     = slot_now() + 100;
+      idle_end       = idle_first + POWER_SLOTS;
+      lane_window(idle_first, idle_end);
+      wait_slot(idle_end);
+      expect_value("power: beats in the idle phase after pseudo-random data", lane_beats, 0);
+      $display("FIGURE random_idle_start_ns %0.1f", slot0_time + period_ns * real'(idle_first));
+      $display("FIGURE random_idle_end_ns %0.1f", slot0_time + period_ns * real'(idle_end));
+
+      power_stop("random_idle");
+      hold_idle_word = 1'b0;
+      bank_check_used("power", 0);
+    endtask
+
+    // Pseudo-random data with the rate, jitter and noise settings of the
+    // full-load clock pattern. The loop runs and no window ends.
+    task automatic random_signal(bit pam4, int source, real spu_value);
+      nrz_setup(spu_value, source);
+      if (pam4) begin
+        wave.pam4   = 1'b1;
+        wave.level  = '{-300.0, -100.0, 100.0, 300.0};
+        cfg.pam4    = 1'b1;
+        cfg.thresh0 = -200;
+        cfg.thresh2 = 200;
+      end
+      wave.start       = 1.3;
+      wave.rise        = 1.6;
+      wave.rj          = 0.02;
+      wave.pj          = 0.03;
+      wave.pj_period   = 97.0;
+      wave.noise       = 2.0;
+      cfg.loop_en      = 1'b1;
+      cfg.loop_gain    = 5;
+      cfg.hist_shift   = 3;
+      cfg.window_words = 65535;
+      cfg.tail_min     = 24;
+    endtask
+
+    // One phase of POWER_SLOTS cycles in a run of its own. Its edge rate is
+    // the timed crossings (records and drops) a slot over LANES, and must lie
+    // within 2% of the rate asked for.
+    task automatic random_phase(string name, real rate);
+      longint first;
+      longint last;
+      longint drops;
+      int     records;
+      real    measured;
+
+      run_start(0.0);
+      ring_traffic = 1'b1;
+      first = 400;
+      last  = first + POWER_SLOTS;
+      lane_window(first, last);
+      wait_slot(first);
+      drops = model.cnt_drop;
+      wait_slot(last);
+      drops = model.cnt_drop - drops;
+      wait_slot(last + 100);
+
+      records  = lane_records[0] + lane_records[1] + lane_records[2] + lane_records[3];
+      measured = real'(records + drops) / real'(LANES * POWER_SLOTS);
+      $display("power: %s %0d beats, records by lane %0d %0d %0d %0d, %0d dropped", name, lane_beats,
+               lane_records[0], lane_records[1], lane_records[2], lane_records[3], drops);
+      expect_true($sformatf("power: %s at %0.4f of the full edge rate", name, measured),
+                  measured > 0.98 * rate && measured < 1.02 * rate);
+      $display("FIGURE %s_edge_rate %0.4f", name, measured);
+      $display("FIGURE %s_start_ns %0.1f", name, slot0_time + period_ns * real'(first));
+      $display("FIGURE %s_end_ns %0.1f", name, slot0_time + period_ns * real'(last));
+    endtask
+
+    task automatic power_stop(string where);
+      ring_traffic = 1'b0;
+      repeat (2)
+        @(negedge clk_ring);
+      run_stop();
+      check_counters($sformatf("power: %s", where));
     endtask
 
   endclass
diff -ruN a/tb/jde_tb_pkg.sv b/tb/jde_tb_pkg.sv
--- a/tb/jde_tb_pkg.sv
+++ b/tb/jde_tb_pkg.sv
@@ -129,6 +129,9 @@
   localparam int SOURCE_PRBS7  = 1;
   localparam int SOURCE_LIST   = 2;
   localparam int SOURCE_RANDOM = 3;
+  localparam int SOURCE_PRBS23 = 4;
+  localparam int SOURCE_DENSE  = 5;
+  localparam int SOURCE_WALK   = 6;
 
   function automatic int round_real(real value);
     if (value >= 0.0)
@@ -224,6 +227,8 @@
     int     settled      = 0;
     int     last_symbol  = 0;
     int     prbs_state   = 7'h5B;
+    int     prbs23_state = 23'h7F_FFFF;
+    int     prbs23_last  = 0;
     int     list_index   = 0;
 
     // Edges (symbol changes) by the word that holds their crossing
@@ -237,6 +242,14 @@
     endfunction
 
 
+    // PRBS23, x^23 + x^18 + 1
+    function int prbs23_bit();
+      int bit_value;
+      bit_value    = ((prbs23_state >> 22) ^ (prbs23_state >> 17)) & 1;
+      prbs23_state = ((prbs23_state << 1) | bit_value) & 23'h7F_FFFF;
+      return bit_value;
+    endfunction
+
     function int next_symbol();
       int value;
       int bit_value;
@@ -254,6 +267,25 @@
             value      = (value & 2) | bit_value;
           end
         end
+        SOURCE_PRBS23: begin
+          value = prbs23_bit() ? 3 : 0;
+          if (pam4)
+            value = (value & 2) | prbs23_bit();
+        end
+        // NRZ that changes in three UI of four: the symbol changes unless
+        // two successive PRBS23 bits are both zero
+        SOURCE_DENSE: begin
+          bit_value   = prbs23_bit();
+          value       = (last_symbol >= 2) ? 3 : 0;
+          if (bit_value | prbs23_last)
+            value = 3 - value;
+          prbs23_last = bit_value;
+        end
+        // PAM4 that takes one timed step in every UI: up or down one level,
+        // modulo 4, so that 3 to 0 and 0 to 3 are outer transitions
+        SOURCE_WALK: begin
+          value = (last_symbol + (prbs23_bit() ? 1 : 3)) % 4;
+        end
         SOURCE_LIST: begin
           value      = pattern[list_index];
           list_index = (list_index + 1) % pattern.size();
