--- a/rtl/str_uw_correlator.sv
+++ b/rtl/str_uw_correlator.sv
@@ -92,7 +92,7 @@
     end
   end
 
-  assign hit = !in_first && (count_read == 4'd15) && (agreement >= threshold);
+  assign hit = !in_first && (count_read == 4'd15) && (agreement >= threshold) && (threshold != 5'd0);
 
   always_comb begin
     if (in_first) begin
--- a/model/str_model.py
+++ b/model/str_model.py
@@ -462,7 +462,7 @@
                 symbol = k - 15 + index
                 if (decisions[symbol] - decisions[symbol - 1]) & 3 == unique_word[index]:
                     matches += 1
-            hit = matches >= threshold
+            hit = threshold != 0 and matches >= threshold
         records.append(pack_record(burst.carrier, k == 0, k == burst.length - 1, hit, k, tau,
                                    burst.number, q, y_i, y_q))
     return records
--- a/tb/str_bank_tb.sv
+++ b/tb/str_bank_tb.sv
@@ -78,6 +78,7 @@
 
   // VECTORS
   string       test_name;
+  string       case_root;
   string       case_dir;
   logic [39:0] stim        [STIM_DEPTH];
   logic [63:0] dec_script  [DEC_DEPTH];
@@ -232,16 +233,21 @@
   int     latency_burst = -1;
   realtime latency_beat_time = -1.0;
 
+  // A run may replay several cases, one after the other. Each case starts
+  // with both resets, and its cycle counts are taken from its first beat.
+  int     case_index = -1;
+  longint case_start = 0;
+
   always @(posedge core_clk) begin
-    if (loaded && latency_cycle >= 0 && core_cycle == longint'(latency_cycle)) latency_beat_time = $realtime;
+    if (loaded && latency_cycle >= 0 && core_cycle - case_start == longint'(latency_cycle))
+      latency_beat_time = $realtime;
     core_cycle <= core_cycle + 1;
   end
 
   always @(posedge core_rst_n) epoch++;
 
-  initial begin
+  task automatic drive_core();
     logic [39:0] beat;
-    wait (loaded);
     for (int i = 0; i < stim_count; i++) begin
       if (i > 0) @(negedge core_clk);
       beat = stim[i];
@@ -254,20 +260,21 @@
     in_data  = '0;
     stim_end_cycle = core_cycle;
     stim_done = 1'b1;
-  end
+  endtask
 
   // DECODER SIDE STIMULUS
-  initial begin
+  // A script left running from the case before stops at its next step.
+  task automatic drive_decoder(int owner);
     logic [63:0] step;
-    wait (loaded);
     for (int i = 0; i < dec_count; i++) begin
       step = dec_script[i];
-      while (core_cycle < longint'(step[63:32])) @(negedge dec_clk);
+      while (case_index == owner && core_cycle - case_start < longint'(step[63:32])) @(negedge dec_clk);
+      if (case_index != owner) return;
       dec_rst_n = step[1];
       out_ready = step[0];
       repeat (int'(step[31:2])) @(negedge dec_clk);
     end
-  end
+  endtask
 
   // OUTPUT PORT
   int      mark_count;
@@ -361,14 +368,28 @@
     end
   endfunction
 
-  initial begin
-    if (!$value$plusargs("test=%s", test_name)) begin
-      $display("no +test=NAME given");
+  // CASES
+  task automatic stop(string text);
+    $display("%s", text);
+    $display("BENCH FAIL");
+    $finish;
+    wait (1'b0);
+  endtask
+
+  task automatic watchdog(int owner);
+    #((real'(stim_count) + real'(params[6]) + real'(params[7]) + 20000.0) * core_period_ns * 1ns);
+    if (case_index == owner) begin
+      $display("watchdog: run did not end");
       $display("BENCH FAIL");
+      $error("watchdog expired");
       $finish;
-      wait (1'b0);
     end
-    case_dir = {"tests/cases/", test_name, "/"};
+  endtask
+
+  task automatic run_case(string name);
+    int failed_before;
+    test_name = name;
+    case_dir = {case_root, "/", test_name, "/"};
     load();
     stim_count    = int'(params[0]);
     dec_count     = int'(params[1]);
@@ -383,22 +404,35 @@
       mark_time[m] = -1.0;
       mark_accepted[m] = 0;
     end
-    if (!consistent()) begin
-      $display("vectors in %s missing or inconsistent", case_dir);
-      $display("BENCH FAIL");
-      $finish;
-      wait (1'b0);
-    end
+    if (!consistent()) stop($sformatf("vectors in %s missing or inconsistent", case_dir));
     build_keys();
+    exact_left = 0;
     for (int b = 0; b < burst_count; b++) if (burst_mode[b] == MODE_EXACT) exact_left++;
     $display("run %s: %0d core cycles, %0d bursts, %0d records, core period %0.3f ns",
              test_name, stim_count, burst_count, record_count, core_period_ns);
+    failed_before = errors;
+    latency_time = -1.0;
+    latency_beat_time = -1.0;
+    stim_done = 1'b0;
+
+    // The first beat of a later case is applied at a falling edge, as every beat is.
+    if (case_index >= 0) @(negedge core_clk);
+    case_index++;
+    case_start = core_cycle;
+    epoch = -1;
     loaded = 1'b1;
+    fork
+      drive_core();
+      drive_decoder(case_index);
+      watchdog(case_index);
+    join_none
 
     // both resets released and settled before the X check is armed
-    wait (core_rst_n === 1'b1 && dec_rst_n === 1'b1);
-    repeat (30) @(posedge dec_clk);
-    armed = 1'b1;
+    if (case_index == 0) begin
+      wait (core_rst_n === 1'b1 && dec_rst_n === 1'b1);
+      repeat (30) @(posedge dec_clk);
+      armed = 1'b1;
+    end
 
     // drain, then a quiet stretch so late or extra records are seen
     wait (stim_done);
@@ -412,21 +446,30 @@
     end
     final_checks();
     report_figures();
+    $display("run %s: %0d check failures", test_name, errors - failed_before);
+  endtask
+
+  // +test= names one case or several, separated by commas, and +cases= the
+  // folder that holds them.
+  initial begin
+    string list;
+    string names [$];
+    int    from;
+    if (!$value$plusargs("test=%s", list)) stop("no +test=NAME given");
+    if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
+    from = 0;
+    for (int i = 0; i <= list.len(); i++) begin
+      if (i == list.len() || list[i] == ",") begin
+        if (i > from) names.push_back(list.substr(from, i - 1));
+        from = i + 1;
+      end
+    end
+    if (names.size() == 0) stop("no case named in +test=");
+    foreach (names[n]) run_case(names[n]);
     $display("%0d records accepted, %0d check failures", accepted, errors);
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL");
     $finish;
   end
 
-  // WATCHDOG
-  initial begin
-    wait (loaded);
-    #((real'(stim_count) + real'(params[6]) + real'(params[7]) + 20000.0) * core_period_ns * 1ns);
-    $display("watchdog: run did not end");
-    $display("BENCH FAIL");
-    $error("watchdog expired");
-    $finish;
-    wait (1'b0);
-  end
-
 endmodule
--- a/design.json
+++ b/design.json
@@ -63,7 +63,7 @@
       "+test=consecutive",
       "+test=aligned",
       "+test=backpressure",
-      "+test=core_reset",
+      "+test=core_reset,uw_threshold",
       "+test=dec_reset",
       "+test=long_drift",
       "+test=boundary",
