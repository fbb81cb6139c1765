diff -ruN a/rtl/jde_regs.v b/rtl/jde_regs.v
--- a/rtl/jde_regs.v
+++ b/rtl/jde_regs.v
@@ -329,11 +329,16 @@
   // Configuration registers
   // --------------------------------------------------------------------------
 
+  // A write that sets RUN while a fit is busy is refused, so that the new
+  // run's records never take the bank ports from the fit. The write's other
+  // fields are staged as usual.
+  wire run_refusal = ctrl_write & access_wdata[0] & ~cfg_run & fit_busy;
+
   always @(posedge clk_regs) begin
     if (reset) begin
       cfg_run <= 1'b0;
     end else if (ctrl_write) begin
-      cfg_run <= access_wdata[0];
+      cfg_run <= access_wdata[0] & ~run_refusal;
     end
   end
 
@@ -443,6 +448,16 @@
     end
   end
 
+  reg run_refused;
+
+  always @(posedge clk_regs) begin
+    if (reset | status_read) begin
+      run_refused <= 1'b0;
+    end else if (run_refusal) begin
+      run_refused <= 1'b1;
+    end
+  end
+
   // --------------------------------------------------------------------------
   // Event counters
   // --------------------------------------------------------------------------
@@ -618,7 +633,7 @@
     case (offset)
       ADDR_ID:              register_value = {ID_CODE, 4'd0, LANE_COUNT};
       ADDR_CTRL:            register_value = {29'd0, stage_loop_en, stage_pam4, cfg_run};
-      ADDR_STATUS:          register_value = {28'd0, bank_refused, clear_busy, fit_busy, running};
+      ADDR_STATUS:          register_value = {27'd0, run_refused, bank_refused, clear_busy, fit_busy, running};
       ADDR_THRESH_LOW:      register_value = {6'd0, stage_thresh1, 6'd0, stage_thresh0};
       ADDR_THRESH_HIGH:     register_value = {12'd0, stage_dist, 6'd0, stage_thresh2};
       ADDR_UPS:             register_value = {8'd0, stage_ups};
