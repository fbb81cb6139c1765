# ==============================================================================
# rtl.patch : settings held for the run, release 1.2
# ==============================================================================

diff --git a/rtl/jde_regs.v b/rtl/jde_regs.v
index 84bddc5..8bba3f4 100644
--- a/rtl/jde_regs.v
+++ b/rtl/jde_regs.v
@@ -198,19 +198,143 @@ module jde_regs #(
   wire        seq_read       = register_read & (offset == ADDR_RES_SEQ);
   wire        disagree_read  = register_read & (offset == ADDR_RES_DISAGREE);
 
+  // --------------------------------------------------------------------------
+  // Staged configuration
+  // --------------------------------------------------------------------------
+
+  // Every configuration write lands here, and a read returns it. The cfg_*
+  // registers below take these values only while acquisition is stopped, so
+  // the words and the fit still in flight after the clearing write keep the
+  // settings of their run.
+  wire ctrl_write   = register_write & (offset == ADDR_CTRL);
+  wire config_write = ctrl_write |
+                      (register_write & (offset == ADDR_THRESH_LOW)) |
+                      (register_write & (offset == ADDR_THRESH_HIGH)) |
+                      (register_write & (offset == ADDR_UPS)) |
+                      (register_write & (offset == ADDR_SPU)) |
+                      (register_write & (offset == ADDR_PHASE_INIT)) |
+                      (register_write & (offset == ADDR_WINDOW));
+
+  reg        stage_pam4;
+  reg        stage_loop_en;
+  reg [9:0]  stage_thresh0;
+  reg [9:0]  stage_thresh1;
+  reg [9:0]  stage_thresh2;
+  reg [3:0]  stage_dist;
+  reg [23:0] stage_ups;
+  reg [15:0] stage_spu;
+  reg [3:0]  stage_loop_gain;
+  reg [2:0]  stage_hist_shift;
+  reg [31:0] stage_phase_init;
+  reg [15:0] stage_window_words;
+  reg [8:0]  stage_tail_min;
+
+  always @(posedge clk) begin
+    if (reset) begin
+      stage_pam4    <= 1'b0;
+      stage_loop_en <= 1'b0;
+    end else if (ctrl_write) begin
+      stage_pam4    <= access_wdata[1];
+      stage_loop_en <= access_wdata[2];
+    end
+  end
+
+  always @(posedge clk) begin
+    if (reset) begin
+      stage_thresh0 <= 10'd0;
+      stage_thresh1 <= 10'd0;
+    end else if (register_write & (offset == ADDR_THRESH_LOW)) begin
+      stage_thresh0 <= access_wdata[9:0];
+      stage_thresh1 <= access_wdata[25:16];
+    end
+  end
+
+  always @(posedge clk) begin
+    if (reset) begin
+      stage_thresh2 <= 10'd0;
+      stage_dist    <= 4'd2;
+    end else if (register_write & (offset == ADDR_THRESH_HIGH)) begin
+      stage_thresh2 <= access_wdata[9:0];
+      stage_dist    <= access_wdata[19:16];
+    end
+  end
+
+  always @(posedge clk) begin
+    if (reset) begin
+      stage_ups <= 24'h400000;
+    end else if (register_write & (offset == ADDR_UPS)) begin
+      stage_ups <= access_wdata[23:0];
+    end
+  end
+
+  always @(posedge clk) begin
+    if (reset) begin
+      stage_spu        <= 16'h2000;
+      stage_loop_gain  <= 4'd0;
+      stage_hist_shift <= 3'd0;
+    end else if (register_write & (offset == ADDR_SPU)) begin
+      stage_spu        <= access_wdata[15:0];
+      stage_loop_gain  <= access_wdata[19:16];
+      stage_hist_shift <= access_wdata[26:24];
+    end
+  end
+
+  always @(posedge clk) begin
+    if (reset) begin
+      stage_phase_init <= 32'd0;
+    end else if (register_write & (offset == ADDR_PHASE_INIT)) begin
+      stage_phase_init <= access_wdata;
+    end
+  end
+
+  always @(posedge clk) begin
+    if (reset) begin
+      stage_window_words <= 16'd0;
+      stage_tail_min     <= 9'd0;
+    end else if (register_write & (offset == ADDR_WINDOW)) begin
+      stage_window_words <= access_wdata[15:0];
+      stage_tail_min     <= access_wdata[24:16];
+    end
+  end
+
+  // Pending from any configuration write until a load while stopped. While
+  // it is low, every cfg_* register equals its staged value.
+  reg settings_pending;
+
+  always @(posedge clk) begin
+    if (reset) begin
+      settings_pending <= 1'b0;
+    end else if (config_write) begin
+      settings_pending <= 1'b1;
+    end else if (stopped) begin
+      settings_pending <= 1'b0;
+    end
+  end
+
+  wire settings_load = stopped & (settings_pending | ctrl_write);
+
   // --------------------------------------------------------------------------
   // Configuration registers
   // --------------------------------------------------------------------------
 
   always @(posedge clk) begin
     if (reset) begin
-      cfg_run     <= 1'b0;
+      cfg_run <= 1'b0;
+    end else if (ctrl_write) begin
+      cfg_run <= access_wdata[0];
+    end
+  end
+
+  // The write that sets RUN may take slot 0 at the next edge, so PAM4 and
+  // LOOP_EN come straight from that write rather than a cycle later through
+  // the staging registers.
+  always @(posedge clk) begin
+    if (reset) begin
       cfg_pam4    <= 1'b0;
       cfg_loop_en <= 1'b0;
-    end else if (register_write & (offset == ADDR_CTRL)) begin
-      cfg_run     <= access_wdata[0];
-      cfg_pam4    <= access_wdata[1];
-      cfg_loop_en <= access_wdata[2];
+    end else if (settings_load) begin
+      cfg_pam4    <= ctrl_write ? access_wdata[1] : stage_pam4;
+      cfg_loop_en <= ctrl_write ? access_wdata[2] : stage_loop_en;
     end
   end
 
@@ -218,9 +342,9 @@ module jde_regs #(
     if (reset) begin
       cfg_thresh0 <= 10'd0;
       cfg_thresh1 <= 10'd0;
-    end else if (register_write & (offset == ADDR_THRESH_LOW)) begin
-      cfg_thresh0 <= access_wdata[9:0];
-      cfg_thresh1 <= access_wdata[25:16];
+    end else if (settings_load) begin
+      cfg_thresh0 <= stage_thresh0;
+      cfg_thresh1 <= stage_thresh1;
     end
   end
 
@@ -228,17 +352,17 @@ module jde_regs #(
     if (reset) begin
       cfg_thresh2 <= 10'd0;
       cfg_dist    <= 4'd2;
-    end else if (register_write & (offset == ADDR_THRESH_HIGH)) begin
-      cfg_thresh2 <= access_wdata[9:0];
-      cfg_dist    <= access_wdata[19:16];
+    end else if (settings_load) begin
+      cfg_thresh2 <= stage_thresh2;
+      cfg_dist    <= stage_dist;
     end
   end
 
   always @(posedge clk) begin
     if (reset) begin
       cfg_ups <= 24'h400000;
-    end else if (register_write & (offset == ADDR_UPS)) begin
-      cfg_ups <= access_wdata[23:0];
+    end else if (settings_load) begin
+      cfg_ups <= stage_ups;
     end
   end
 
@@ -247,18 +371,18 @@ module jde_regs #(
       cfg_spu        <= 16'h2000;
       cfg_loop_gain  <= 4'd0;
       cfg_hist_shift <= 3'd0;
-    end else if (register_write & (offset == ADDR_SPU)) begin
-      cfg_spu        <= access_wdata[15:0];
-      cfg_loop_gain  <= access_wdata[19:16];
-      cfg_hist_shift <= access_wdata[26:24];
+    end else if (settings_load) begin
+      cfg_spu        <= stage_spu;
+      cfg_loop_gain  <= stage_loop_gain;
+      cfg_hist_shift <= stage_hist_shift;
     end
   end
 
   always @(posedge clk) begin
     if (reset) begin
       cfg_phase_init <= 32'd0;
-    end else if (register_write & (offset == ADDR_PHASE_INIT)) begin
-      cfg_phase_init <= access_wdata;
+    end else if (settings_load) begin
+      cfg_phase_init <= stage_phase_init;
     end
   end
 
@@ -266,9 +390,9 @@ module jde_regs #(
     if (reset) begin
       cfg_window_words <= 16'd0;
       cfg_tail_min     <= 9'd0;
-    end else if (register_write & (offset == ADDR_WINDOW)) begin
-      cfg_window_words <= access_wdata[15:0];
-      cfg_tail_min     <= access_wdata[24:16];
+    end else if (settings_load) begin
+      cfg_window_words <= stage_window_words;
+      cfg_tail_min     <= stage_tail_min;
     end
   end
 
@@ -471,14 +595,14 @@ module jde_regs #(
   always @(*) begin
     case (offset)
       ADDR_ID:              register_value = {ID_CODE, 4'd0, LANE_COUNT};
-      ADDR_CTRL:            register_value = {29'd0, cfg_loop_en, cfg_pam4, cfg_run};
+      ADDR_CTRL:            register_value = {29'd0, stage_loop_en, stage_pam4, cfg_run};
       ADDR_STATUS:          register_value = {28'd0, bank_refused, clear_busy, fit_busy, running};
-      ADDR_THRESH_LOW:      register_value = {6'd0, cfg_thresh1, 6'd0, cfg_thresh0};
-      ADDR_THRESH_HIGH:     register_value = {12'd0, cfg_dist, 6'd0, cfg_thresh2};
-      ADDR_UPS:             register_value = {8'd0, cfg_ups};
-      ADDR_SPU:             register_value = {5'd0, cfg_hist_shift, 4'd0, cfg_loop_gain, cfg_spu};
-      ADDR_PHASE_INIT:      register_value = cfg_phase_init;
-      ADDR_WINDOW:          register_value = {7'd0, cfg_tail_min, cfg_window_words};
+      ADDR_THRESH_LOW:      register_value = {6'd0, stage_thresh1, 6'd0, stage_thresh0};
+      ADDR_THRESH_HIGH:     register_value = {12'd0, stage_dist, 6'd0, stage_thresh2};
+      ADDR_UPS:             register_value = {8'd0, stage_ups};
+      ADDR_SPU:             register_value = {5'd0, stage_hist_shift, 4'd0, stage_loop_gain, stage_spu};
+      ADDR_PHASE_INIT:      register_value = stage_phase_init;
+      ADDR_WINDOW:          register_value = {7'd0, stage_tail_min, stage_window_words};
       ADDR_CNT_GAP:         register_value = {16'd0, count_gap};
       ADDR_CNT_DROP:        register_value = {16'd0, count_drop};
       ADDR_CNT_OVERFLOW:    register_value = {16'd0, count_overflow};
