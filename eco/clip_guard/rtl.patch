--- a/rtl/dpd_engine.sv
+++ b/rtl/dpd_engine.sv
@@ -98,6 +98,7 @@
   logic        table_write;
   logic        restart;
   logic        clearing;
+  logic        adapt_read;
 
   assign select_adapt = (eng_hs_addr == 16'h0020);
   assign select_delay = (eng_hs_addr == 16'h0024);
@@ -125,8 +126,10 @@
   assign register_write = hs_act && eng_hs_write;
   assign table_write    = register_write && select_table;
   assign restart        = register_write && (select_adapt || (select_delay && delay_legal));
+  assign adapt_read     = hs_act && !eng_hs_write && select_adapt;
 
   // Engine registers
+  logic        adapt_clip;
   logic [1:0]  adapt_mu;
   logic [6:0]  delay;
   logic [15:0] gain;
@@ -134,6 +137,7 @@
   always_ff @(posedge clk_dac_root) begin
     if (dac_reset) begin
       adapt_enable <= 1'b0;
+      adapt_clip   <= 1'b0;
       adapt_mu     <= '0;
       capture_pos  <= '0;
       delay        <= 7'd2;
@@ -141,6 +145,7 @@
     end else if (register_write) begin
       if (select_adapt) begin
         adapt_enable <= eng_hs_wdata[0];
+        adapt_clip   <= eng_hs_wdata[16];
         adapt_mu     <= eng_hs_wdata[5:4];
         capture_pos  <= eng_hs_wdata[12:8];
       end
@@ -168,6 +173,7 @@
   );
 
   // Read response
+  logic       clipped;
   logic [3:0] access_table;
   logic [7:0] access_entry;
 
@@ -181,6 +187,8 @@
       hs_response[0]    = adapt_enable;
       hs_response[5:4]  = adapt_mu;
       hs_response[12:8] = capture_pos;
+      hs_response[16]   = adapt_clip;
+      hs_response[24]   = clipped;
     end else if (select_delay) begin
       hs_response[6:0]  = delay;
       hs_response_error = eng_hs_write && !delay_legal;
@@ -266,9 +274,12 @@
   logic [3:0] lms_stage;
   logic       lms_start;
   logic       lms_update;
+  logic       lms_skip;
+  logic       lms_due;
 
   assign lms_start  = !ahb_slot && adapt_enable && (fill_count >= delay - 7'd1) && !clearing;
-  assign lms_update = lms_stage[3] && !ahb_slot && !clearing;
+  assign lms_due    = lms_stage[3] && !ahb_slot && !clearing;
+  assign lms_update = lms_due && !lms_skip;
 
   always_ff @(posedge clk_dac_root) begin
     if (dac_reset || restart) begin
@@ -304,13 +315,31 @@
     target <= target_product[38:24];
   end
 
-  // Error sign at tick 4i + 2
+  // Error sign at tick 4i + 2. The sign is unknown when the monitor sample
+  // is clipped at 4095 and the target lies above 4095.
   logic error_positive;
   logic error_negative;
+  logic error_unknown;
 
   always_ff @(posedge clk_dac_gated) begin
     error_positive <= {3'd0, monitor_sample} > target;
     error_negative <= {3'd0, monitor_sample} < target;
+    error_unknown  <= (monitor_sample == 12'hfff) && (target[14:12] != 3'd0);
+  end
+
+  // Clip guard: with ADAPT.CLIP set, an update whose error sign is unknown is
+  // skipped, and CLIPPED records the skip until a read of ADAPT lands. A skip
+  // at the tick of that read leaves it set.
+  assign lms_skip = adapt_clip && error_unknown;
+
+  always_ff @(posedge clk_dac_root) begin
+    if (dac_reset) begin
+      clipped <= 1'b0;
+    end else if (lms_due && lms_skip) begin
+      clipped <= 1'b1;
+    end else if (adapt_read) begin
+      clipped <= 1'b0;
+    end
   end
 
   // Record copy for the update, taken at tick 4i
