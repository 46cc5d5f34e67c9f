--- a/tb/tb_helvite_dpd.sv
+++ b/tb/tb_helvite_dpd.sv
@@ -86,8 +86,11 @@
   logic [255:0] labels [0:MAX_LABELS-1];
 
   string  test_name;
+  string  next_name;
   string  case_dir;
   real    period_ns;
+  longint base_ps;
+  int     case_number;
   longint end_ps;
   int     segment_count;
   int     op_count;
@@ -98,8 +101,9 @@
   int     max_reports = 40;
   bit     done;
 
+  // time within the case, which starts at base_ps
   function automatic longint now_ps();
-    return longint'($time);
+    return longint'($time) - base_ps;
   endfunction
 
   function automatic longint segment_t0(int segment);
@@ -122,18 +126,9 @@
     end
   endtask
 
-  // load the case
-  initial begin
-    errors = 0;
-    reported = 0;
-    done = 0;
-    if (!$value$plusargs("test=%s", test_name)) begin
-      test_name = "workload";
-    end
-    void'($value$plusargs("reports=%d", max_reports));
-    if (!$value$plusargs("period_ns=%f", period_ns)) begin
-      period_ns = 1.0;
-    end
+  // load a case
+  task automatic load_case(input string name);
+    test_name = name;
     case_dir = {"tests/cases/", test_name, "/"};
     $readmemh({case_dir, "config.hex"}, config_data);
     $readmemh({case_dir, "segments.hex"}, segment_data);
@@ -154,11 +149,7 @@
       $display("BENCH FAIL: no case data in %s", case_dir);
       $finish;
     end
-    if (period_ns != 1.0) begin
-      $display("BENCH FAIL: cases are generated for a 1.0 ns clk_dsp, got %0.3f ns", period_ns);
-      $finish;
-    end
-  end
+  endtask
 
   // clocks: clk_dsp rises at m * 1.0 ns, hclk at 5.0 ns * k + 2.3 ns
   initial begin
@@ -179,8 +170,8 @@
     end
   end
 
-  // resets
-  initial begin
+  // resets, with both low from the start of the case
+  task automatic run_resets();
     rst_n = 1'b0;
     ahb_hresetn = 1'b0;
     #1;
@@ -195,10 +186,10 @@
         default: ahb_hresetn = 1'b1;
       endcase
     end
-  end
+  endtask
 
   // progress labels
-  initial begin
+  task automatic run_labels();
     #2;
     for (int n = 0; n < label_count; n++) begin
       longint at;
@@ -213,7 +204,7 @@
       end
       $display("phase %0.3f us: %s", now_ps() / 1.0e6, text);
     end
-  end
+  endtask
 
   // forwarded clock edges against the model's tick 0 of each segment
   task automatic step_edge(input string name, inout int segment, inout longint index, input int step_ticks,
@@ -241,14 +232,17 @@
   int     fr_run;
   longint fr_left;
 
-  initial begin
+  task automatic start_framer();
     fr_segment = 0;
     fr_index = -1;
     fr_run = 0;
-    #3;
     fr_data = config_data[8];
     fr_strobe = config_data[9][0];
     fr_left = longint'(framer_runs[0][99:68]);
+  endtask
+
+  initial begin
+    #3;
     forever begin
       @(posedge fr_clk);
       if (now_ps() < SETTLE_PS) continue;
@@ -272,14 +266,17 @@
   longint mon_left;
   longint latency_mon_ps;
 
-  initial begin
+  task automatic start_monitor();
     mon_segment = 0;
     mon_index = -1;
     mon_run = 0;
     latency_mon_ps = NONE;
-    #3;
     mon_data = config_data[10][11:0];
     mon_left = longint'(monitor_runs[0][47:16]);
+  endtask
+
+  initial begin
+    #3;
     forever begin
       @(posedge mon_clk);
       if (now_ps() < SETTLE_PS) continue;
@@ -312,8 +309,9 @@
   logic [255:0] previous_words [0:1];
   bit     latency_found;
   real    latency_ns;
+  longint dac_edges_seen;
 
-  initial begin
+  task automatic start_dac();
     dac_segment = 0;
     dac_index = -1;
     dac_global = -1;
@@ -324,19 +322,28 @@
     stream_first_ps = NONE;
     stream_last_ps = NONE;
     latency_found = 0;
-    #3;
     dac_left = longint'(dac_runs[0][287:256]);
+  endtask
+
+  initial begin
+    dac_edges_seen = 0;
+    #3;
     forever begin
       logic [255:0] expected;
+      int edge_case;
       @(posedge dac_clk);
+      dac_edges_seen++;
       last_dac_rise_ps = now_ps();
       if (now_ps() < SETTLE_PS) continue;
+      edge_case = case_number;
       dac_index++;
       dac_global++;
       step_edge("dac_clk", dac_segment, dac_index, 2, 1'b1);
       if (dac_global == longint'(config_data[11])) stream_first_ps = now_ps();
       if (dac_global == longint'(config_data[12])) stream_last_ps = now_ps();
       @(negedge dac_clk);
+      // an edge that a case switch overtook belongs to neither case
+      if (edge_case != case_number) continue;
       if (dac_left == 0) begin
         dac_run++;
         dac_left = longint'(dac_runs[dac_run][287:256]);
@@ -398,6 +405,15 @@
   longint fr_rise_ps = NONE, fr_fall_ps = NONE;
   longint mon_rise_ps = NONE, mon_fall_ps = NONE;
 
+  task automatic start_widths();
+    dac_rise_ps = NONE;
+    dac_fall_ps = NONE;
+    fr_rise_ps = NONE;
+    fr_fall_ps = NONE;
+    mon_rise_ps = NONE;
+    mon_fall_ps = NONE;
+  endtask
+
   always @(posedge dac_clk) begin
     check_width("dac_clk low", dac_fall_ps, 1000);
     dac_rise_ps = now_ps();
@@ -431,6 +447,8 @@
   int  ops_error;
   bit  previous_ready;
   bit  previous_resp;
+  longint edge_index;
+  longint data_edge;
 
   function automatic longint op_cycle(int n);
     return longint'(ops[n][127:96]);
@@ -485,13 +503,9 @@
     ops_done++;
   endtask
 
-  initial begin
-    longint edge_index;
-    longint data_edge;
-    bit ready;
-    bit resp;
-    logic [31:0] rdata;
-    bit entered;
+  // Call with the bus idle and between the master's hwdata step and the
+  // next hclk sample, so that the first sample after it is edge 0.
+  task automatic start_master();
     next_op = 0;
     address_op = -1;
     data_op = -1;
@@ -499,10 +513,17 @@
     ops_error = 0;
     previous_ready = 1;
     previous_resp = 0;
-    drive_idle();
-    ahb_hwdata = '0;
     edge_index = 0;
     data_edge = 0;
+    drive_idle();
+    ahb_hwdata = '0;
+  endtask
+
+  initial begin
+    bit ready;
+    bit resp;
+    logic [31:0] rdata;
+    bit entered;
     #2200;
     forever begin
       // sample what hclk edge edge_index will see
@@ -551,11 +572,21 @@
     end
   end
 
-  // end of run
-  initial begin
-    #4;
+  // run one case from base_ps to its end
+  task automatic run_case(input string name);
+    load_case(name);
+    base_ps = longint'($time);
+    case_number++;
+    start_framer();
+    start_monitor();
+    start_dac();
+    start_widths();
+    start_master();
+    fork
+      run_resets();
+      run_labels();
+    join_none
     #(end_ps - now_ps());
-    done = 1;
     if (next_op != op_count || address_op >= 0 || data_op >= 0) begin
       fail($sformatf("only %0d of %0d transfers issued, %0d completed", next_op, op_count, ops_done));
     end
@@ -581,6 +612,46 @@
         fail("no dac_data sample moved by the first update");
       end
     end
+  endtask
+
+  // Stop the clocks with rst_n before the next case loads, and start it at a
+  // multiple of 10 ns so that clk_dsp and hclk keep the phases of its tick 0.
+  // Checks skip the gap, where now_ps() is negative.
+  task automatic close_case();
+    longint next_base;
+    rst_n = 1'b0;
+    ahb_hresetn = 1'b0;
+    next_base = (longint'($time) / 10000 + 11) * 10000;
+    base_ps = next_base;
+    case_number++;
+    start_widths();
+    #(next_base - longint'($time));
+  endtask
+
+  // run the case, and the one that +then names after it
+  initial begin
+    errors = 0;
+    reported = 0;
+    done = 0;
+    base_ps = 0;
+    case_number = 0;
+    void'($value$plusargs("reports=%d", max_reports));
+    if (!$value$plusargs("period_ns=%f", period_ns)) begin
+      period_ns = 1.0;
+    end
+    if (period_ns != 1.0) begin
+      $display("BENCH FAIL: cases are generated for a 1.0 ns clk_dsp, got %0.3f ns", period_ns);
+      $finish;
+    end
+    if (!$value$plusargs("test=%s", test_name)) begin
+      test_name = "workload";
+    end
+    run_case(test_name);
+    if ($value$plusargs("then=%s", next_name)) begin
+      close_case();
+      run_case(next_name);
+    end
+    done = 1;
     if (errors == 0) begin
       $display("BENCH PASS");
     end
@@ -601,12 +672,12 @@
       if (done) break;
       $display("progress %0.1f us: %0d dac words checked, %0d transfers done, %0d errors", now_ps() / 1.0e6,
                dac_checked, ops_done, errors);
-      if (dac_global == seen) begin
+      if (dac_edges_seen == seen) begin
         $display("watchdog: no dac_clk edge for 5 us");
         $display("BENCH FAIL");
         $finish;
       end
-      seen = dac_global;
+      seen = dac_edges_seen;
     end
   end
 
