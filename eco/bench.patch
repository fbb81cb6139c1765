diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -37,6 +37,9 @@
 ``written_config()``                   values that the configuration registers read
 ``run_config()``                       settings of the current run, or of the last one
 ``start_run()``                        CTRL.RUN set, which takes the run's settings
+``set_run(fit_busy)``                  CTRL write with RUN set, refused while the fit is busy,
+                                       returns whether RUN is set after it
+``read_run_refused()``                 STATUS read, returns STATUS[4] and clears it
 ``push_slot(valid, data)``             word and valid bit at the port in one cycle
 ``stop_run()``                         CTRL.RUN cleared
 ``read_bank(bank, word)``              64-bit bank word, banks 0 to 3 pattern, 4 to 7 histogram
@@ -47,6 +50,7 @@
 ``cnt_gap``                            CNT_GAP of the run, not saturated
 ``cnt_drop``                           CNT_DROP of the run, not saturated
 ``cnt_disagree``                       CNT_DISAGREE of the run, not saturated
+``run_refused``                        STATUS[4], set by a refused start
 ``clamp_below_records``                records that read a centre index clamped to 0
 ``clamp_above_records``                records that read a centre index clamped to 159
 ``clamp_below_gaps``                   crossings lost only because an index clamped to 0 fell
@@ -109,6 +113,14 @@
 ``write_bank``, after the testbench has decided that the engine accepts them.
 A 32-bit half maps to a mask of 32 ones.
 
+A ``CTRL`` write with ``RUN`` set that may meet a fit goes to ``set_run``,
+with the busy flag that a ``STATUS`` read landing at the same edge returns.
+While ``RUN`` is set the write changes nothing. While it is clear, a busy fit
+refuses the start and sets ``run_refused``, and an idle one starts the run as
+``start_run`` does. Its ``PAM4`` and ``LOOP_EN`` go to ``set_config`` as for
+any write. ``smp_reset`` clears ``run_refused``, and a clk_ring reset leaves
+it as it is, so the model has no call for that reset.
+
 4. Conventions
 ==============
 
@@ -151,9 +163,10 @@
 The model has no cycle timing. The testbench handles the stream FIFO, its
 drops and ``CNT_OVERFLOW``, the latency, the back-pressure and the stream
 outputs while ``m_axis_tvalid`` is low. It also handles the ring and mailbox
-timing, ``STATUS``, the rule that refuses bank accesses while acquisition
-runs, during a fit and during the clear pass, the two result sets and their
-read rules, and the saturation of the counters at 65,535. ``smp_reset``
+timing, ``STATUS`` other than bit 4, the fit's busy flag that ``set_run``
+takes, the rule that refuses bank accesses while acquisition runs, during a
+fit and during the clear pass, the two result sets and their read rules, and
+the saturation of the counters at 65,535. ``smp_reset``
 performs the clear pass at once. The staged values reach the working copies
 33 cycles after the clearing write at the earliest, and the model does not
 show that step: the testbench places each write before or after
diff -ruN a/model/jde_model_pkg.sv b/model/jde_model_pkg.sv
--- a/model/jde_model_pkg.sv
+++ b/model/jde_model_pkg.sv
@@ -135,7 +135,9 @@
   function automatic int qscale(int d);
     if (d < 0)
       return 0;
-    return int'(JDE_QSCALE_TABLE[9'(clamp(longint'(d), 0, 511))]);
+    // The index is cast to int, not to 9 bits, because a sized cast keeps the
+    // sign of its operand and would turn indices 256 to 511 negative.
+    return int'(JDE_QSCALE_TABLE[int'(clamp(longint'(d), 0, 511))]);
   endfunction
 
   // ==========================================================================
@@ -263,6 +265,9 @@
     int          cnt_drop;
     int          cnt_disagree;
 
+    // STATUS[4], a refused write that would have set RUN
+    bit          run_refused;
+
     // Records that read a clamped history index, and crossings lost only
     // because a clamped index fell in an invalid word, since creation
     int          clamp_below_records;
@@ -354,6 +359,7 @@
       started      = 0;
       carry_valid  = 0;
       fit_slot     = -1;
+      run_refused  = 0;
     endfunction
 
     // A write is held until the next run starts. Register fields keep only
@@ -391,6 +397,29 @@
       settings = written;
     endfunction
 
+    // CTRL write with RUN set, given the fit's busy flag in the cycle before
+    // the edge at which it lands. A write that would start a run while the
+    // fit is busy is refused, and one that keeps RUN set changes nothing.
+    // Returns whether RUN is set after the write.
+    function bit set_run(bit fit_busy);
+      if (running)
+        return 1;
+      if (fit_busy) begin
+        run_refused = 1;
+        return 0;
+      end
+      start_run();
+      return 1;
+    endfunction
+
+    // STATUS read, which returns STATUS[4] and clears it
+    function bit read_run_refused();
+      bit value;
+      value       = run_refused;
+      run_refused = 0;
+      return value;
+    endfunction
+
     // Words after the stop count as invalid. A crossing carried out of the
     // last slot still completes in the slot after it.
     function void stop_run();
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -27,8 +27,8 @@
 The same words go to the engine and to the model, slot by slot. Slot 0 of a
 run is the first valid word after the ``CTRL`` write that sets ``RUN`` has been
 answered, so the model and the engine agree on it without looking inside the
-engine. The settings sequences of section 3 place slot 0, and the last word of
-a run, on chosen edges instead. A run passes when its last line is ``BENCH PASS``. Every failed check
+engine. The settings sequences of section 3 and the interlock sequences of
+section 8 place slot 0, and the last word of a run, on chosen edges instead. A run passes when its last line is ``BENCH PASS``. Every failed check
 prints a ``BENCH FAIL`` line with the slot, lane or register, and the expected
 and received values.
 
@@ -94,7 +94,12 @@
            ``PAM4`` and lands 0 to 4 cycles after a window's last word, and runs A, B and C,
            which write every configuration field while ``RUN`` is set, in and right after the
            clearing write and between ``RUN`` and slot 0, and set ``RUN`` again back to back
-           with a clearing write
+           with a clearing write, then the start interlock of section 8: the edges at which
+           ``STATUS[1]`` rises and falls for a one-word window, found by placed reads, a
+           ``CTRL`` write that keeps ``RUN`` set in the first busy cycle, starts set back to back
+           with a clearing write, in the middle of a fit, in its last busy cycle and in the first
+           cycle after it, set, cleared and set again during a fit, and a ``clk_smp`` and a
+           ``clk_ring`` reset while ``STATUS[4]`` is set and unread, in NRZ and PAM4
 stream     crossings above the lane rate (``CNT_DROP``), 4.5 GBd with four and five crossings a
            word (three records a slot, the rest carried and dropped), random stalls at full load
            (``CNT_OVERFLOW``), ``tlast`` on an empty window end, the marker after an overflow,
@@ -126,10 +131,14 @@
 ``+test=workload``, ``+test=nrz16``, ``+test=pam4``, ``+test=gaps``,
 ``+test=noise``, ``+test=banks``, ``+test=fit``, ``+test=stream``,
 ``+test=ring``, ``+test=rounding``, ``+test=resets`` and ``+test=power``.
-Twelve is the most that sign-off takes, so the clamp, stop and settings
-checks are parts of ``rounding``, ``pam4``, ``fit`` and ``ring``. Run one
-after another on one core, the twelve take about 4 s on the release 1.2 RTL
-in seed 1, of which ``power`` takes 1.0 s, ``pam4`` 0.9 s and ``fit`` 1.0 s.
+Twelve is the most that sign-off takes, so the clamp, stop, settings and
+interlock checks are parts of ``rounding``, ``pam4``, ``fit`` and ``ring``.
+The interlock sequences go into ``fit``, the only run that loads the
+pseudo-inverse, so that the results of the window whose fit a start meets are
+compared with their DDJ terms. Run one after another on one core, the twelve
+take about 8 s on the release 1.4 RTL in seed 1 (6.5 s of processor time), of
+which ``fit`` takes 2.8 s for 384 us of simulated time, ``power`` 1.3 s and
+``pam4`` 1.1 s.
 
 A stop in ``pam4`` places its last valid word by the clock edge at which
 ``CTRL`` is written, which lies 4 ``clk_smp`` edges after the ``clk_ring`` edge
@@ -287,11 +296,15 @@
 records is therefore shown by writes that land while ``RUN`` is set, and the
 hold for the fit also by writes during the fit after the clear.
 
-``RUN`` may be set only while ``STATUS[1]`` reads 0 (Gotland-JDE Interface
-Specification, section 4.3), so every sequence sets ``RUN`` again only after
-the last result has been read, or after a stop that abandoned its window.
-Before the two back-to-back pairs, ``STATUS`` is read while the first run is
-still set and must show no fit. A run set against the rule is not tested.
+A write that would set ``RUN`` while ``STATUS[1]`` reads 1 is refused
+(Gotland-JDE Interface Specification, section 4.3), so every sequence of this
+section sets ``RUN`` again only after the last result has been read, or after
+a stop that abandoned its window. Before the two back-to-back pairs,
+``STATUS`` is read while the first run is still set and must show no fit.
+Starts that meet a fit are the sequences of section 8. The ``stream`` run
+stops three runs shortly after a window has ended, and reads ``STATUS`` until
+bit 1 reads 0 before it sets ``RUN`` again, because the release 1.4 engine
+refuses those starts.
 
 A write while acquisition is stopped takes effect at once, and one that
 lands in the 32 cycles after the clearing write waits for the next run. No
@@ -690,3 +703,132 @@
 (``jde_detect.v``), which loads one sample copy in more cycles than it needs.
 Neither was analysed or probed.
 
+8. Start Refused During a Fit
+=============================
+
+A ``CTRL`` write that would set ``RUN`` while the fit is busy is refused
+(Gotland-JDE Interface Specification, section 4.3). The decision uses the busy
+flag of the cycle before the edge at which the write lands, which is the
+``STATUS[1]`` that a read landing at that edge returns. ``RUN`` stays clear,
+``STATUS[4]`` is set, and the write's ``PAM4`` and ``LOOP_EN`` are staged. The
+``fit`` run ends with the eight sequences of section 8.2. The model refuses
+such a start through ``set_run`` and holds ``STATUS[4]`` until a read of
+``STATUS`` or a ``clk_smp`` reset.
+
+8.1 Placing the Edges
+---------------------
+
+Every sequence starts from a ``clk_smp`` reset, so that the banks hold only
+the words it loads and a fault in one sequence does not reach the next. Its
+window is one word long on loaded banks: two histogram peaks in lanes 0 and 1
+and their 7,570 edges in pattern words 1, 6 and 9 of lanes 0 to 2, which are
+transition patterns in NRZ and in PAM4. Slots are counted from the slot 0 of
+that run, which is the window's last slot. Slot 0 is held back so that a frame
+taken at a clk_ring edge chosen up to 330 edges ahead lands the wanted number
+of cycles after it, by the method of section 3.1. The bench checks slot 0
+against the plan and the landing cycle at the clk_ring edge that takes the
+frame.
+
+The edges are found by placed ``STATUS`` reads, each in a fit of its own,
+and the later sequences use the slots found.
+
+============================ ============================================================ ==========
+Edge                         Search                                                       Seed 1
+============================ ============================================================ ==========
+first read that finds the    ``RUN`` kept set, reads halve the interval between slot 0     slot 6
+fit busy                     (idle) and slot 12 (busy), moved up while it reads idle
+last read that finds the     ``RUN`` cleared at slot 60. Reads polled through the ring     slot 3,552
+fit busy                     bound it, because each lands between its call and its
+                             answer. Placed reads halve that interval, and both ends
+                             of the result are read.
+============================ ============================================================ ==========
+
+Seeds 2 and 3 find the same two slots on the release 1.3 and 1.4 RTL. The
+flag rises 26 slots before the fit starts (plan, section 8), because the fit
+owns the banks from the end of the window (Gotland-JDE Interface
+Specification, section 4.4).
+
+8.2 Sequences
+-------------
+
+Each sequence checks ``STATUS`` twice after its write (``STATUS[4]`` must
+clear on the first read), ``CTRL``, the old window's fit result with its DDJ
+terms and the loaded words after the fit. It then sets ``RUN`` once
+``STATUS[1]`` reads 0, for a run with a window of 160 words whose stream,
+counters and fit result are compared. After a refused start the bench sends
+valid words with edges, so that a run that started shows on the stream. The
+sequences are given in the following table.
+
+==== ============================ ========= ============================================== =======================
+No.  Sequence                     Old       Write                                          Outcome
+                                  window
+==== ============================ ========= ============================================== =======================
+1    kept set, first busy cycle   NRZ       ``RUN``, ``PAM4`` and ``LOOP_EN`` at slot 6,    taken, ``STATUS`` 0x03,
+                                            with ``RUN`` set. Records follow in the gap     the run goes on
+2    back to back                 NRZ, 300  clearing write at the window's last word,       refused, 0x12
+                                  words     start with ``PAM4`` and ``LOOP_EN`` 79 cycles
+                                            later, the earliest that a write can land
+3    middle                       PAM4      start in NRZ at slot 1,800                      refused, 0x12
+4    last busy cycle              NRZ       start in PAM4 at slot 3,552                     refused, 0x10
+5    first cycle after            NRZ       start in PAM4 at slot 3,553, settings written   taken, slot 0 on the
+                                            during the fit                                  next edge, 0x01
+6    set, cleared, set            NRZ       start (PAM4), clear (``LOOP_EN``), start (NRZ)  refused twice, 0x12,
+                                            from slot 300, ``STATUS`` read after each        0x02, 0x12
+7    ``clk_smp`` reset            PAM4      start in NRZ, ``CTRL`` read, ``rst_smp_n`` for  reset state, ``STATUS``
+                                            4 cycles with ``STATUS[4]`` unread               and ``RES_SEQ`` 0
+8    ``clk_ring`` reset           NRZ       start in PAM4, ``rst_ring_n`` for 40 ns with    ``STATUS[4]`` kept, 0x12
+                                            ``STATUS[4]`` unread
+==== ============================ ========= ============================================== =======================
+
+Sequences 4 and 5 pin the decision edge. A read at slot 3,552 finds the fit
+busy and one at slot 3,553 finds it ended, so an engine that decides one edge
+late takes neither start and fails sequence 5, and one that decides one edge
+early takes both and fails sequence 4. Both were seen: a copy of the release
+1.4 RTL whose refusal used the busy flag one cycle late failed sequence 5 in
+seed 1 (``STATUS`` 0x10, expected 0x01), and a copy in which ``rst_smp_n`` no
+longer cleared ``STATUS[4]`` failed sequence 7 (``STATUS`` 0x10, expected 0).
+The release 1.4 RTL passes all eight in seeds 1 to 3.
+
+8.3 Limits
+----------
+
+No write that sets ``RUN`` from clear can land in the first busy cycle. The
+clearing write lands at the window's last word at the earliest, and the next
+write 69 cycles after it, so a start meets the fit 63 cycles after its first
+busy read at the earliest. Sequence 1 therefore lands a write that keeps
+``RUN`` set in that cycle, which is never refused, and sequence 2 sets ``RUN``
+at the earliest edge that the ports allow.
+
+The bench assumes that a read and a write sent at the same clk_ring edge land
+at the same clk_smp edge. Sequences 4 and 5 fail otherwise. The slots of
+section 8.1 hold for the loaded banks and the fit's present schedule, and are
+measured again in every run. ``STATUS[0]`` is not checked by the reads that
+land in the first 8 cycles after slot 0, because the specification does not
+give the cycle in which it rises.
+
+8.4 Checks Seen to Fail
+-----------------------
+
+The twelve runs were run in seed 1 on the release 1.3 RTL, which has no
+interlock. Every run but ``fit`` passes, and ``fit`` passes up to the
+sequences of this section. Sequences 1 and 5 pass, because both releases take
+those writes. The following table gives the first failure of each other
+sequence, which is a beat of the run that the release 1.3 engine started, and
+the first failure of a register.
+
+==== ================================================= ===================================================
+No.  First failure                                     First register failure
+==== ================================================= ===================================================
+2    unexpected beat for slot 0 (keep 0xc)             ``STATUS`` expected 0x12, got 0x03, then ``CTRL``
+                                                       0x06 against 0x07, ``CNT_GAP`` 5 against 3 and the
+                                                       window's ``RES_DDJ0`` 30 against -145
+3    unexpected beat for slot 0 (empty, ``tlast``)     ``STATUS`` expected 0x12, got 0x03, then pattern
+                                                       word 1 of lane 0 0xFF88 against 0 after the fit
+4    unexpected beat for slot 0 (empty, ``tlast``)     ``STATUS`` expected 0x10, got 0x03
+6    unexpected beat for slot 0 (empty, ``tlast``)     ``STATUS`` after the first set expected 0x12, got
+                                                       0x03
+7    unexpected beat for slot 0 (empty, ``tlast``)     ``CTRL`` expected 0x00, got 0x01
+8    unexpected beat for slot 0 (empty, ``tlast``)     ``STATUS`` expected 0x12, got 0x03
+==== ================================================= ===================================================
+
+Seeds 2 and 3 fail the same six sequences on the release 1.3 RTL.
diff -ruN a/tb/jde_tb.sv b/tb/jde_tb.sv
--- a/tb/jde_tb.sv
+++ b/tb/jde_tb.sv
@@ -95,15 +95,16 @@
   // ==========================================================================
 
   int errors        = 0;
+  int errors_shown  = 0;
   int checks_beats  = 0;
   int checks_values = 0;
   int checks_frames = 0;
 
   function automatic void fail(string message);
     errors++;
-    if (errors <= 60)
+    if (errors - errors_shown <= 60)
       $display("BENCH FAIL %s (at %0.3f ns)", message, $realtime);
-    else if (errors == 61)
+    else if (errors - errors_shown == 61)
       $display("further failures are counted but not printed");
   endfunction
 
@@ -224,6 +225,7 @@
   longint smp_first_ps    = -1;
   longint smp_first_cycle = 0;
   longint ring_mark_ps    = 0;
+  longint ring_rises      = 0;
 
   // Taken into a real variable first, because Verilator truncates $realtime
   // to whole ns when it is multiplied in the same expression
@@ -242,6 +244,9 @@
     end
   end
 
+  always @(posedge clk_ring)
+    ring_rises++;
+
   // ==========================================================================
   // Clocks
   // ==========================================================================
@@ -711,7 +716,9 @@
   // Forwarded fields with valid low
   // The node loads its frame fields only with a valid frame, so they hold the
   // last frame (zero after reset) through the idle cycles that carry junk.
-  bit [49:0] ring_out_held;
+  // The copy is four-state, so that unknown DDJ data read before the
+  // pseudo-inverse is loaded compares equal to itself while it is held.
+  logic [49:0] ring_out_held;
 
   always @(negedge clk_ring) begin
     if (sent_checked && !sent_valid &&
@@ -2050,7 +2057,7 @@
       bit            busy_seen;
       int            value;
 
-      watchdog_us = 500.0;
+      watchdog_us = 900.0;
       power_up(1'b0);
 
       // Pseudo-inverse, mostly small with some full-scale entries
@@ -2128,6 +2135,7 @@
         fit_mode_stop(9 + lag, lag);
       settings_held(14);
       fit_held_set();
+      interlock();
     endtask
 
     // ========================================================================
@@ -2609,6 +2617,582 @@
     endtask
 
     // ========================================================================
+    // Start refused during a fit (sequences of fit)
+    // ========================================================================
+
+    // Landing slots, counted from the slot 0 of a one-word window on the
+    // loaded banks, of the first and the last read that returns STATUS[1]
+    int busy_first = -1;
+    int busy_last  = -1;
+
+    // Every sequence starts from a clk_smp reset, so that the banks hold only
+    // the loaded words and a fault in one sequence does not reach the next
+    task automatic interlock_reset();
+      errors_shown   = errors;
+      traffic_on     = 1'b0;
+      start_at_cycle = -1;
+      stop_at_cycle  = -1;
+      model_armed    = 1'b0;
+      wait_cycles(2);
+      smp_reset_pulse(4);
+      cfg = model.reset_config();
+    endtask
+
+    // Two peaks in the histograms of lanes 0 and 1 and their edges in three
+    // pattern words, transition patterns in NRZ and in PAM4
+    task automatic interlock_load();
+      bank_write(4, 20, {16'd600, 16'd2500, 16'd900, 16'd40}, 2'b11);
+      bank_write(5, 44, {16'd30, 16'd800, 16'd2200, 16'd500}, 2'b11);
+      bank_write(0, 1, {32'(-120 * 3000), 16'd3000, 16'h0}, 2'b11);
+      bank_write(1, 6, {32'(85 * 2570), 16'd2570, 16'h0}, 2'b11);
+      bank_write(2, 9, {32'(17 * 2000 + 999), 16'd2000, 16'h0}, 2'b11);
+    endtask
+
+    task automatic interlock_banks(string where);
+      bank_check(4, 20, where);
+      bank_check(5, 44, where);
+      bank_check(0, 1, where);
+      bank_check(1, 6, where);
+      bank_check(2, 9, where);
+    endtask
+
+    // One-word window on the loaded banks, after a reset. With an offset of
+    // 0 or more, slot 0 is held back so that a frame taken at the returned
+    // clk_ring edge after the mark lands offset cycles after slot 0, in the
+    // returned cycle. With a negative offset slot 0 comes at once.
+    task automatic interlock_window(bit pam4, int offset, output longint mark, output int edges,
+                                    output longint landing);
+      bit near;
+
+      interlock_reset();
+      interlock_load();
+      nrz_setup(8.0, SOURCE_LIST);
+      wave.pattern     = '{1};
+      cfg.pam4         = pam4;
+      cfg.hist_shift   = 3;
+      cfg.window_words = 1;
+      cfg.tail_min     = 16;
+      wave.retime();
+      cfg.phase_init = longint'(wave.phase_at_next(0.0, real'(16777216.0) / real'(cfg.ups)));
+      write_config();
+      model.set_config(cfg);
+      reg_write(REG_CTRL, ctrl_word(1'b1));
+      expect_true("interlock: start of the one-word window refused by the model", model.set_run(1'b0));
+      model_armed = 1'b1;
+
+      ring_mark();
+      #(0.1);
+      mark    = ring_rises;
+      edges   = 0;
+      landing = -1;
+      if (offset < 0) begin
+        start_at_cycle = cycle + 3;
+      end else begin
+        edges          = clear_edge((4 * offset) / 45 + 2, 1'b0);
+        landing        = landing_cycle(edges, near);
+        start_at_cycle = landing - offset;
+        while (start_at_cycle <= cycle + 2) begin
+          edges          = clear_edge(edges + 1, 1'b0);
+          landing        = landing_cycle(edges, near);
+          start_at_cycle = landing - offset;
+        end
+      end
+      if (offset < 0)
+        interlock_slot0(-1);
+    endtask
+
+    // Waits for the slot 0 that interlock_window placed
+    task automatic interlock_slot0(longint placed);
+      while (!model_active)
+        @(negedge clk_smp);
+      if (placed >= 0)
+        expect_value("interlock: slot 0 of the one-word window", slot0_cycle, placed);
+    endtask
+
+    // RUN cleared with the run's own PAM4 and LOOP_EN, no record in flight
+    task automatic interlock_clear();
+      traffic_on = 1'b0;
+      reg_write(REG_CTRL, ctrl_word(1'b0));
+      stop_request = 1'b1;
+      while (model_active)
+        @(negedge clk_smp);
+      stream_settle();
+    endtask
+
+    // One frame taken at the given clk_ring edge after the mark, and
+    // collected later by its first repeated frame
+    task automatic frame_far(longint mark, int edges, bit write, bit [11:0] address, bit [31:0] data,
+                             longint landing, string where);
+      while (ring_rises < mark + edges - 1)
+        @(negedge clk_ring);
+      expect_value({where, ": clk_ring edge of the placed frame"}, ring_rises, mark + edges - 1);
+      ring_drive(1'b1, write, 1'b0, {NODE, address}, write ? data : junk.next32());
+      ring_frames++;
+      @(posedge clk_ring);
+      expect_value({where, ": clk_smp cycle of the word at the edge at which the access lands"},
+                   clk_smp ? cycle + WRITE_EDGES : cycle + WRITE_EDGES - 1, landing);
+      @(negedge clk_ring);
+      ring_idle();
+    endtask
+
+    // The answer goes to a member instead of an output argument, because
+    // the simulator then cleared a string local to the caller.
+    bit [31:0] collected;
+
+    task automatic frame_collect(bit write, bit [11:0] address, bit [31:0] data, string where);
+      repeat (8)
+        @(negedge clk_ring);
+      ring_access(write, address, write ? data : 32'h0, collected);
+      expect_value({where, ": frames to collect the placed access"}, last_frames, 1);
+    endtask
+
+    // STATUS with the model's STATUS[4], which the read clears
+    task automatic status_check(string where, bit running, bit busy);
+      reg_check(REG_STATUS, {27'h0, model.read_run_refused(), 2'b00, busy, running}, {where, " STATUS"});
+    endtask
+
+    // Polls STATUS until the fit has ended
+    task automatic interlock_idle(string where);
+      bit [31:0] value;
+      for (int polls = 0; polls < 100; polls++) begin
+        reg_read(REG_STATUS, value);
+        expect_word({where, " STATUS while the fit ends, other than bit 1"}, value & ~32'h2,
+                    {27'h0, model.read_run_refused(), 4'h0});
+        if (!value[1])
+          return;
+      end
+      fail($sformatf("%s: fit still busy after 100 reads of STATUS", where));
+    endtask
+
+    // Signal for the words sent while RUN is expected to stay clear, whose
+    // records would show a run that started
+    task automatic interlock_traffic();
+      wave.source = SOURCE_PRBS7;
+      wave.rise   = 3.0;
+      wave.rj     = 0.02;
+      traffic_on  = 1'b1;
+    endtask
+
+    // The next run, set once the fit has ended, with a window of 160 words
+    // and its fit
+    task automatic interlock_next_run(string where, bit pam4, int window_number);
+      if (pam4) begin
+        pam4_random(5.0);
+      end else begin
+        nrz_setup(5.0, SOURCE_PRBS7);
+        wave.start = 1.7;
+        wave.rise  = 1.5;
+        wave.rj    = 0.02;
+        wave.noise = 2.0;
+      end
+      cfg              = model.reset_config();
+      cfg.pam4         = pam4;
+      cfg.loop_en      = !pam4;
+      cfg.loop_gain    = 4;
+      cfg.thresh0      = -200;
+      cfg.thresh1      = 0;
+      cfg.thresh2      = 200;
+      cfg.distance     = 2;
+      cfg.hist_shift   = 2;
+      cfg.window_words = 160;
+      cfg.tail_min     = 16;
+      set_rate(5.0);
+      run_start(0.0);
+      wait_slot(cfg.window_words + 40);
+      wait_result(window_number, 1'b1, {where, ", next run"});
+      run_stop();
+      check_counters({where, ", next run"});
+    endtask
+
+    // STATUS[1] as a read returns it that lands offset cycles after the slot
+    // 0 of a one-word window. RUN is kept set for a probe of the fit's start
+    // and cleared at slot 60 for a probe of its end.
+    task automatic busy_probe(int offset, bit keep_run, output bit busy);
+      string     probe_where;
+      longint    mark;
+      int        edges;
+      longint    landing;
+      bit [31:0] value;
+
+      probe_where = $sformatf("interlock, STATUS read %0d cycles after a window", offset);
+      interlock_window(1'b0, offset, mark, edges, landing);
+      if (!keep_run) begin
+        interlock_slot0(landing - offset);
+        wait_slot(60);
+        interlock_clear();
+      end
+      frame_far(mark, edges, 1'b0, REG_STATUS, 32'h0, landing, probe_where);
+      if (keep_run)
+        interlock_slot0(landing - offset);
+      frame_collect(1'b0, REG_STATUS, 32'h0, probe_where);
+      value = collected;
+      // STATUS[0] rises in a cycle near slot 0 that the specification does
+      // not give, so it is not checked there
+      if (offset < 8)
+        value[0] = keep_run;
+      expect_word({probe_where, ", STATUS other than bit 1"}, value & ~32'h2, {31'h0, keep_run});
+      busy = value[1];
+      $display("%s: STATUS 0x%0h", probe_where, value);
+    endtask
+
+    // First landing slot that reads the fit busy. The fit owns the banks
+    // from the end of the window, so the search starts between slots 0 and
+    // 12.
+    task automatic find_busy_first();
+      int below;
+      int above;
+      int middle;
+      bit busy;
+
+      below = 0;
+      busy_probe(below, 1'b1, busy);
+      expect_true("interlock: fit busy at a read landing in slot 0", !busy);
+      above = 12;
+      busy_probe(above, 1'b1, busy);
+      while (!busy && above < 200) begin
+        above += 16;
+        busy_probe(above, 1'b1, busy);
+      end
+      expect_true($sformatf("interlock: no read up to slot %0d found the fit busy", above), busy);
+      while (above - below > 1) begin
+        middle = (below + above) / 2;
+        busy_probe(middle, 1'b1, busy);
+        if (busy)
+          above = middle;
+        else
+          below = middle;
+      end
+      busy_first = above;
+      $display("interlock: the first read that finds the fit busy lands %0d cycles after the window's last slot",
+               busy_first);
+    endtask
+
+    // Last landing slot that reads the fit busy. Reads polled through the
+    // ring bound it, because each one lands between its call and its answer,
+    // and placed reads then halve the interval. Both ends of the result are
+    // read by placed reads.
+    task automatic find_busy_last();
+      longint    mark;
+      int        edges;
+      longint    landing;
+      bit [31:0] value;
+      longint    asked;
+      int        low;
+      int        high;
+      int        middle;
+      bit        busy;
+      bit        low_read;
+      bit        high_read;
+
+      interlock_window(1'b0, -1, mark, edges, landing);
+      wait_slot(60);
+      interlock_clear();
+      low  = -1;
+      high = -1;
+      for (int polls = 0; polls < 100; polls++) begin
+        asked = slot_now();
+        reg_read(REG_STATUS, value);
+        if (value[1]) begin
+          low = int'(asked);
+        end else begin
+          high = int'(slot_now());
+          break;
+        end
+      end
+      expect_true("interlock: polled reads did not bound the fit's end", low >= 0 && high > low);
+      $display("interlock: polled reads put the fit's last busy read between slots %0d and %0d", low, high - 1);
+
+      low_read  = 1'b0;
+      high_read = 1'b0;
+      while (high - low > 1) begin
+        middle = (low + high) / 2;
+        busy_probe(middle, 1'b0, busy);
+        if (busy) begin
+          low      = middle;
+          low_read = 1'b1;
+        end else begin
+          high      = middle;
+          high_read = 1'b1;
+        end
+      end
+      if (!low_read) begin
+        busy_probe(low, 1'b0, busy);
+        expect_true($sformatf("interlock: read at slot %0d after the window found the fit ended", low), busy);
+      end
+      if (!high_read) begin
+        busy_probe(high, 1'b0, busy);
+        expect_true($sformatf("interlock: read at slot %0d after the window found the fit busy", high), !busy);
+      end
+      busy_last = low;
+      $display("interlock: the last read that finds the fit busy lands %0d cycles after the window's last slot",
+               busy_last);
+    endtask
+
+    // A write that keeps RUN set lands in the first cycle that reads the fit
+    // busy and is taken, with PAM4 and LOOP_EN for the next run
+    task automatic interlock_keep_first();
+      string     where;
+      longint    mark;
+      int        edges;
+      longint    landing;
+
+      where = "interlock, RUN kept set in the first busy cycle of a fit";
+      $display("%s", where);
+      interlock_window(1'b0, busy_first, mark, edges, landing);
+      cfg.pam4    = 1'b1;
+      cfg.loop_en = 1'b1;
+      frame_far(mark, edges, 1'b1, REG_CTRL, ctrl_word(1'b1), landing, where);
+      interlock_slot0(landing - busy_first);
+      interlock_traffic();
+      model.set_config(cfg);
+      expect_true({where, ": the model refused a write that keeps RUN set"}, model.set_run(1'b1));
+      frame_collect(1'b1, REG_CTRL, ctrl_word(1'b1), where);
+      status_check(where, 1'b1, 1'b1);
+      reg_check(REG_CTRL, ctrl_word(1'b1), {where, " CTRL"});
+      wait_slot(500);
+      run_stop();
+      check_counters(where);
+      wait_result(1, 1'b1, where);
+      interlock_banks({where, ", banks after the fit"});
+      interlock_next_run(where, 1'b1, 2);
+    endtask
+
+    // RUN cleared at the window's last word and set back to back, the
+    // earliest that a second write can land after a clearing one
+    task automatic interlock_back_to_back();
+      string  where;
+      longint window_last;
+
+      where = "interlock, RUN set back to back with the clearing write at a window's end";
+      $display("%s", where);
+      interlock_reset();
+      nrz_setup(5.0, SOURCE_PRBS7);
+      wave.start = 1.3;
+      wave.rise  = 1.5;
+      wave.rj    = 0.02;
+      wave.noise = 2.0;
+      cfg.thresh0      = -200;
+      cfg.thresh2      = 200;
+      cfg.distance     = 2;
+      cfg.hist_shift   = 2;
+      cfg.window_words = 300;
+      cfg.tail_min     = 16;
+      run_start(0.0);
+      wait_slot(cfg.window_words - 100);
+      clear_after_window(where, cfg.window_words, ctrl_word(1'b0), 0, REG_CTRL, {29'h0, 1'b1, 1'b1, 1'b1},
+                         window_last);
+      cfg.pam4    = 1'b1;
+      cfg.loop_en = 1'b1;
+      model.set_config(cfg);
+      expect_true({where, ": the model took a start during the fit"}, !model.set_run(1'b1));
+      interlock_traffic();
+      stream_settle();
+      expect_value({where, ": slot of the window's last word"}, model_tlast_slot, window_last);
+      status_check(where, 1'b0, 1'b1);
+      status_check({where, ", read again"}, 1'b0, 1'b1);
+      reg_check(REG_CTRL, ctrl_word(1'b0), {where, " CTRL"});
+      traffic_on = 1'b0;
+      interlock_idle(where);
+      check_counters(where);
+      wait_result(1, 1'b1, where);
+      pattern_check({where, " patterns"}, window_last - 14, window_last + 1);
+      interlock_next_run(where, 1'b1, 2);
+    endtask
+
+    // A start refused in the middle of the fit of a one-word window, or in
+    // its last busy cycle
+    task automatic interlock_refused_at(bit last, bit pam4, int offset, bit busy_after, bit pam4_next);
+      string     refused_where;
+      longint    mark;
+      int        edges;
+      longint    landing;
+
+      if (last)
+        refused_where = "interlock, RUN set in the last busy cycle of a fit";
+      else
+        refused_where = "interlock, RUN set in the middle of a fit";
+      $display("%s", refused_where);
+      interlock_window(pam4, offset, mark, edges, landing);
+      interlock_slot0(landing - offset);
+      wait_slot(60);
+      interlock_clear();
+      cfg.pam4    = pam4_next;
+      cfg.loop_en = !pam4_next;
+      interlock_traffic();
+      frame_far(mark, edges, 1'b1, REG_CTRL, ctrl_word(1'b1), landing, refused_where);
+      model.set_config(cfg);
+      expect_true({refused_where, ": the model took a start during the fit"}, !model.set_run(1'b1));
+      frame_collect(1'b1, REG_CTRL, ctrl_word(1'b1), refused_where);
+      status_check(refused_where, 1'b0, busy_after);
+      status_check({refused_where, ", read again"}, 1'b0, busy_after);
+      reg_check(REG_CTRL, ctrl_word(1'b0), {refused_where, " CTRL"});
+      traffic_on = 1'b0;
+      interlock_idle(refused_where);
+      wait_result(1, 1'b1, refused_where);
+      interlock_banks({refused_where, ", banks after the fit"});
+      interlock_next_run(refused_where, pam4_next, 2);
+    endtask
+
+    // A start at the first cycle after the fit is taken, with slot 0 on the
+    // edge after it and settings written during the fit
+    task automatic interlock_first_after();
+      string     where;
+      longint    mark;
+      int        edges;
+      longint    landing;
+
+      where = "interlock, RUN set in the first cycle after a fit";
+      $display("%s", where);
+      interlock_window(1'b0, busy_last + 1, mark, edges, landing);
+      interlock_slot0(landing - busy_last - 1);
+      wait_slot(60);
+      interlock_clear();
+
+      pam4_random(5.0);
+      cfg.pam4         = 1'b1;
+      cfg.loop_en      = 1'b1;
+      cfg.loop_gain    = 3;
+      cfg.thresh0      = -200;
+      cfg.thresh1      = 0;
+      cfg.thresh2      = 200;
+      cfg.distance     = 2;
+      cfg.hist_shift   = 2;
+      cfg.window_words = 160;
+      cfg.tail_min     = 16;
+      set_rate(5.0);
+      wave.retime();
+      cfg.phase_init = longint'(wave.phase_at_next(0.0, 5.0));
+      write_config();
+      model.set_config(cfg);
+      expect_true({where, ": bench too late for the placed start"}, slot_now() < busy_last - 100);
+      expect_true({where, ": the model refused a start after the fit"}, model.set_run(1'b0));
+      model_armed    = 1'b1;
+      start_at_cycle = landing + 1;
+      frame_far(mark, edges, 1'b1, REG_CTRL, ctrl_word(1'b1), landing, where);
+      frame_collect(1'b1, REG_CTRL, ctrl_word(1'b1), where);
+      expect_value({where, ": slot 0 of the next run"}, slot0_cycle, landing + 1);
+      status_check({where, ", next run"}, 1'b1, 1'b0);
+      wait_result(1, 1'b1, where);
+      wait_slot(cfg.window_words + 40);
+      wait_result(2, 1'b1, {where, ", next run"});
+      run_stop();
+      check_counters({where, ", next run"});
+    endtask
+
+    // Set, cleared and set again while the fit is busy, with STATUS read
+    // after each set
+    task automatic interlock_set_clear_set();
+      string  where;
+      longint mark;
+      int     edges;
+      longint landing;
+
+      where = "interlock, RUN set, cleared and set again during a fit";
+      $display("%s", where);
+      interlock_window(1'b0, -1, mark, edges, landing);
+      wait_slot(60);
+      interlock_clear();
+      wait_slot(300);
+      interlock_traffic();
+      cfg.pam4 = 1'b1;
+      config_write(REG_CTRL, 1'b1);
+      expect_true({where, ": the model took the first start"}, !model.set_run(1'b1));
+      status_check({where, ", first set"}, 1'b0, 1'b1);
+      cfg.loop_en = 1'b1;
+      config_write(REG_CTRL, 1'b0);
+      reg_check(REG_CTRL, ctrl_word(1'b0), {where, " CTRL after the clear"});
+      status_check({where, ", clear"}, 1'b0, 1'b1);
+      cfg.pam4 = 1'b0;
+      config_write(REG_CTRL, 1'b1);
+      expect_true({where, ": the model took the second start"}, !model.set_run(1'b1));
+      status_check({where, ", second set"}, 1'b0, 1'b1);
+      status_check({where, ", second set, read again"}, 1'b0, 1'b1);
+      reg_check(REG_CTRL, ctrl_word(1'b0), {where, " CTRL"});
+      expect_true({where, ": writes ran past the fit"}, slot_now() < busy_last - 100);
+      traffic_on = 1'b0;
+      interlock_idle(where);
+      wait_result(1, 1'b1, where);
+      interlock_banks({where, ", banks after the fit"});
+      interlock_next_run(where, 1'b0, 2);
+    endtask
+
+    // clk_smp reset while STATUS[4] is set and unread
+    task automatic interlock_smp_reset();
+      string  where;
+      longint mark;
+      int     edges;
+      longint landing;
+
+      where = "interlock, clk_smp reset with a refused start unread";
+      $display("%s", where);
+      interlock_window(1'b1, -1, mark, edges, landing);
+      wait_slot(60);
+      interlock_clear();
+      interlock_traffic();
+      cfg.pam4 = 1'b0;
+      config_write(REG_CTRL, 1'b1);
+      expect_true({where, ": the model took a start during the fit"}, !model.set_run(1'b1));
+      reg_check(REG_CTRL, ctrl_word(1'b0), {where, " CTRL"});
+      expect_true({where, ": reset too late for the fit"}, slot_now() < busy_last - 100);
+      traffic_on = 1'b0;
+      smp_reset_pulse(4);
+      expect_true({where, ": model keeps STATUS[4] through a clk_smp reset"}, !model.read_run_refused());
+      check_reset_state(where);
+      wait_cycles(3600);
+      reg_check(REG_STATUS, 32'h0, {where, ", STATUS after the fit would have ended"});
+      reg_check(REG_RES_SEQ, 32'h0, {where, ", RES_SEQ after the fit would have ended"});
+      interlock_next_run(where, 1'b0, 1);
+    endtask
+
+    // clk_ring reset while STATUS[4] is set and unread
+    task automatic interlock_ring_reset();
+      string  where;
+      longint mark;
+      int     edges;
+      longint landing;
+
+      where = "interlock, clk_ring reset with a refused start unread";
+      $display("%s", where);
+      interlock_window(1'b0, -1, mark, edges, landing);
+      wait_slot(60);
+      interlock_clear();
+      interlock_traffic();
+      cfg.pam4    = 1'b1;
+      cfg.loop_en = 1'b1;
+      config_write(REG_CTRL, 1'b1);
+      expect_true({where, ": the model took a start during the fit"}, !model.set_run(1'b1));
+      @(negedge clk_ring);
+      #(2.3);
+      rst_ring_n = 1'b0;
+      #(40.0);
+      rst_ring_n = 1'b1;
+      repeat (3)
+        @(negedge clk_ring);
+      status_check(where, 1'b0, 1'b1);
+      status_check({where, ", read again"}, 1'b0, 1'b1);
+      reg_check(REG_CTRL, ctrl_word(1'b0), {where, " CTRL"});
+      expect_true({where, ": reset and reads ran past the fit"}, slot_now() < busy_last - 100);
+      traffic_on = 1'b0;
+      interlock_idle(where);
+      wait_result(1, 1'b1, where);
+      interlock_banks({where, ", banks after the fit"});
+      interlock_next_run(where, 1'b1, 2);
+    endtask
+
+    task automatic interlock();
+      find_busy_first();
+      find_busy_last();
+      interlock_keep_first();
+      interlock_back_to_back();
+      interlock_refused_at(1'b0, 1'b1, 1800, 1'b1, 1'b0);
+      interlock_refused_at(1'b1, 1'b0, busy_last, 1'b0, 1'b1);
+      interlock_first_after();
+      interlock_set_clear_set();
+      interlock_smp_reset();
+      interlock_ring_reset();
+    endtask
+
+    // ========================================================================
     // Test: stream
     // ========================================================================
 
@@ -2679,7 +3263,7 @@
       cfg.spu        = 16384;
       cfg.hist_shift = 3;
       product        = longint'(edge_time) * cfg.ups;
-      cfg.phase_init = (64'h00C0_0800 - rnd(product, 4096) - 16 * cfg.ups) & 64'hFFFF_FFFF;
+      cfg.phase_init = (64'h00C0_0800 - jde_model_pkg::rnd(product, 4096) - 16 * cfg.ups) & 64'hFFFF_FFFF;
       crafted_start();
       wait_slot(2000);
       run_stop();
@@ -2901,6 +3485,18 @@
       expect_true({name, ": lanes 1 and 2 took too few records"}, lane_records[1] > 50 && lane_records[2] > 50);
     endtask
 
+    // The fit of a window that ended before the stop is still running when
+    // the next run is set up, so RUN is set again only once STATUS[1] reads 0
+    task automatic stream_fit_wait();
+      bit [31:0] status;
+      for (int polls = 0; polls < 100; polls++) begin
+        reg_read(REG_STATUS, status);
+        if (!status[1])
+          return;
+      end
+      fail("stream: fit still busy after 100 reads of STATUS");
+    endtask
+
     task automatic test_stream();
       longint end_slot;
 
@@ -2968,6 +3564,7 @@
       cfg.distance         = 8;
       cfg.window_words = 300;
       model_empty_tlast = 0;
+      stream_fit_wait();
       run_start(0.1);
       wait_slot(600);
       run_stop();
@@ -2980,6 +3577,7 @@
       wave.rise  = 1.2;
       cfg.window_words = 400;
       tlast_resent = 0;
+      stream_fit_wait();
       run_start(0.0);
       end_slot    = 399;
       if (latency_beat < 0)
@@ -2998,6 +3596,7 @@
       wave.start = 1.7;
       wave.rise  = 1.2;
       cfg.spu    = 1;
+      stream_fit_wait();
       run_start(0.0);
       wait_slot(22400);
       run_stop();
