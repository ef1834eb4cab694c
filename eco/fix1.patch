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
@@ -9,6 +9,7 @@
 CORDIC_BITS = 26
 ESTIMATE_ROUNDS = 128
 CONTEXTS = 3
+SETTINGS = 16
 
 OP_NOP = 0x0
 OP_PLAN_LOW = 0x1
@@ -114,9 +115,16 @@
         self.preamble_end_cycle = None
         self.end_cycle = None
         self.words = bank.carriers[carrier].words
+        self.word_cycles = bank.carriers[carrier].word_cycles
+        self.settings = bank.settings
+        self.lag_cycles = 2 * bank.carriers_count * bank.lag_rounds
+        self.round_beats = 2 * bank.carriers_count
         self.estimates = {}
+        self.estimate_cycles = {}
         self.unique_word = None
         self.threshold = None
+        self.rule = None
+        self.rule_base = 0
         self.killed = False
         self.cut = False
         self.records = []
@@ -131,6 +139,7 @@
 class Carrier:
     def __init__(self):
         self.words = {}
+        self.word_cycles = {}
         self.beats = 0
         self.half = None
         self.re = 0
@@ -168,6 +177,7 @@
         self.unique_word = 0
         self.threshold = 0
         self.leak = 0
+        self.settings = [(self.cycle, 0, 0)]
         self.carriers = [Carrier() for _ in range(self.carriers_count)]
 
     def warn(self, text):
@@ -218,7 +228,7 @@
             return
         if not self.aligned:
             if is_config:
-                self.warn("configuration word 0x%08x before the first ALIGN" % word)
+                self._configure(word)
             return
         if tag >= self.carriers_count:
             if is_config:
@@ -240,6 +250,7 @@
                 carrier.half = samples
             else:
                 carrier.words[self.round] = carrier.half + samples
+                carrier.word_cycles[self.round] = self.cycle
                 self._word_written(tag)
         elif is_config:
             self.warn("configuration word in a dropped third beat")
@@ -268,6 +279,7 @@
             carrier.beats = 0
             carrier.half = None
             carrier.words = {}
+            carrier.word_cycles = {}
         self.timeline_starts[self.timeline] = self.cycle
         self._switch()
         self.config_log.append((self.cycle, self.epoch, "align", self.superframe_length))
@@ -354,6 +366,8 @@
             self.leak = word & 0xF
             self.threshold = word >> 4 & 0x1F
             self.config_log.append((self.cycle, self.epoch, "params", (self.leak, self.threshold)))
+        if self.settings[-1][1:] != (self.unique_word, self.threshold):
+            self.settings.append((self.cycle, self.unique_word, self.threshold))
 
     # ESTIMATOR
     def _burst_at(self, carrier_index, r):
@@ -395,6 +409,7 @@
             offset = r - (burst.r0 + burst.preamble - 1)
             if offset >= 0 and offset % ESTIMATE_ROUNDS == 0:
                 burst.estimates[offset // ESTIMATE_ROUNDS] = cordic_tau(carrier.re, carrier.im)
+                burst.estimate_cycles[offset // ESTIMATE_ROUNDS] = self.cycle
                 if offset == 0:
                     burst.preamble_end_cycle = self.cycle
                     burst.unique_word = self.unique_word
@@ -409,27 +424,38 @@
     def finish(self):
         for burst in self.bursts:
             burst.records = burst_records(burst)
-        self._check_config_changes()
         return self.bursts
 
-    def _check_config_changes(self):
-        for cycle, epoch, kind, _ in self.config_log:
-            if kind not in ("uw", "params"):
-                continue
-            for burst in self.bursts:
-                if burst.preamble_end_cycle is None or burst.epoch != epoch:
-                    continue
-                if burst.take_cycle <= cycle and (burst.end_cycle is None or cycle <= burst.end_cycle + 2 * self.carriers_count * self.lag_rounds):
-                    self.warnings.append("cycle %d: %s change while burst %d of carrier %d is active"
-                                         % (cycle, kind, burst.number, burst.carrier))
+
+# Each symbol uses the unique word and threshold in force when it is
+# correlated. That is no earlier than the beat that completes its newest
+# word or gives its estimate, and the case takes it to be no more than
+# lag_rounds rounds later. A change within that span leaves the hit open
+# between the settings that it spans, and the burst gets a rule: for each
+# record the first and last setting it may use and the hit under each. The
+# expected record holds the hit under the first.
+def agreement(decisions, k, unique_word):
+    matches = 0
+    for index in range(16):
+        symbol = k - 15 + index
+        if (decisions[symbol] - decisions[symbol - 1]) & 3 == unique_word >> (2 * index) & 3:
+            matches += 1
+    return matches
+
+
+def setting_at(settings, cycle):
+    index = 0
+    while index + 1 < len(settings) and settings[index + 1][0] <= cycle:
+        index += 1
+    return index
 
 
 def burst_records(burst):
     records = []
+    spans = []
     if 0 not in burst.estimates:
         return records
-    unique_word = [(burst.unique_word >> (2 * j)) & 3 for j in range(16)]
-    threshold = burst.threshold
+    settings = burst.settings
     position = 4096 * burst.r0 + burst.estimates[0]
     previous_tau = burst.estimates[0]
     decisions = []
@@ -455,16 +481,28 @@
         y_q = farrow(taps[0][1], taps[1][1], taps[2][1], taps[3][1], mu)
         q = decision(y_i, y_q)
         decisions.append(q)
-        hit = False
-        if k >= 16:
-            matches = 0
-            for index in range(16):
-                symbol = k - 15 + index
-                if (decisions[symbol] - decisions[symbol - 1]) & 3 == unique_word[index]:
-                    matches += 1
-            hit = matches >= threshold
-        records.append(pack_record(burst.carrier, k == 0, k == burst.length - 1, hit, k, tau,
+        newest = burst.word_cycles[(n + 2) >> 2]
+        earliest = max(newest, burst.estimate_cycles[j])
+        latest = earliest + burst.lag_cycles
+        if burst.cut:
+            latest = min(latest, burst.end_cycle + burst.round_beats)
+        low = setting_at(settings, earliest)
+        high = max(low, setting_at(settings, latest))
+        hits = []
+        for _, unique_word, threshold in settings[low:high + 1]:
+            hits.append(k >= 16 and threshold != 0 and agreement(decisions, k, unique_word) >= threshold)
+        spans.append((low, high, hits))
+        records.append(pack_record(burst.carrier, k == 0, k == burst.length - 1, hits[0], k, tau,
                                    burst.number, q, y_i, y_q))
+    if any(len(set(hits)) > 1 for _, _, hits in spans):
+        base = spans[0][0]
+        if spans[-1][1] - base >= SETTINGS:
+            raise ValueError("burst %d of carrier %d meets more than %d settings" % (burst.number, burst.carrier, SETTINGS))
+        burst.rule_base = base
+        burst.rule = []
+        for low, high, hits in spans:
+            mask = sum(1 << (low - base + i) for i, hit in enumerate(hits) if hit)
+            burst.rule.append((low - base, high - base, mask))
     return records
 
 
--- a/tb/str_bank_tb.sv
+++ b/tb/str_bank_tb.sv
@@ -89,12 +89,14 @@
 
   // VECTORS
   string       test_name;
+  string       case_root;
   string       case_dir;
   logic [39:0] stim        [STIM_DEPTH];
   logic [63:0] dec_script  [DEC_DEPTH];
   logic [63:0] burst_table [BURST_DEPTH];
   logic [63:0] expected    [RECORD_DEPTH];
   logic [31:0] params      [PARAMS];
+  logic [31:0] hit_rule    [RECORD_DEPTH];
   int          stim_count;
   int          dec_count;
   int          burst_count;
@@ -116,7 +118,9 @@
     foreach (burst_table[i]) burst_table[i] = '0;
     foreach (expected[i]) expected[i] = '0;
     foreach (params[i]) params[i] = '0;
+    foreach (hit_rule[i]) hit_rule[i] = '0;
     $readmemh({case_dir, "params.hex"}, params);
+    if (params[31] != 0) $readmemh({case_dir, "rule.hex"}, hit_rule);
     $readmemh({case_dir, "stim.hex"}, stim);
     $readmemh({case_dir, "dec.hex"}, dec_script);
     $readmemh({case_dir, "bursts.hex"}, burst_table);
@@ -133,6 +137,10 @@
       total += int'(burst_table[b][23:12]);
     end
     if (total != record_count) return 1'b0;
+    if (params[31] != 0) begin
+      if (int'(params[31]) != record_count) return 1'b0;
+      for (int r = 0; r < record_count; r++) if (hit_rule[r][31] !== 1'b1) return 1'b0;
+    end
     if (stim[stim_count - 1] === 40'b0 || dec_script[dec_count - 1] === 64'b0) return 1'b0;
     return 1'b1;
   endfunction
@@ -149,6 +157,7 @@
   int last_k      [BURST_DEPTH];
   int received    [BURST_DEPTH];
   int jumps       [BURST_DEPTH];
+  int setting     [BURST_DEPTH];
 
   function automatic int key_of(int epoch, int carrier, int number);
     return (epoch & 3) << 8 | (carrier & 31) << 3 | (number & 7);
@@ -172,6 +181,7 @@
       last_k[b]      = -1;
       received[b]    = 0;
       jumps[b]       = 0;
+      setting[b]     = 0;
       if (tail[burst_key[b]] < 0) key_head[burst_key[b]] = b;
       else burst_next[tail[burst_key[b]]] = b;
       tail[burst_key[b]] = b;
@@ -185,11 +195,39 @@
                      record[32:30], record[29:28], $signed(record[27:14]), $signed(record[13:0]));
   endfunction
 
+  // HITS BY RULE
+  // A record of rule.hex with bit 30 set may take its hit from any setting
+  // from [27:24] to [23:20], whose hits are the bits of [15:0]. Symbols of a
+  // burst are correlated in order of k, so its records never go back to an
+  // earlier setting than one already used.
+  function automatic bit by_rule(int index);
+    return params[31] != 0 && hit_rule[index][30];
+  endfunction
+
+  function automatic bit same_fields(int index, logic [63:0] record);
+    logic [63:0] mask;
+    mask = by_rule(index) ? ~(64'd1 << 56) : '1;
+    return (record & mask) === (expected[index] & mask);
+  endfunction
+
+  function automatic bit hit_allowed(int b, int index, logic hit);
+    int first;
+    first = int'(hit_rule[index][27:24]);
+    if (setting[b] > first) first = setting[b];
+    for (int s = first; s <= int'(hit_rule[index][23:20]); s++) begin
+      if (hit_rule[index][s] == hit) begin
+        setting[b] = s;
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
   function automatic bit fits(int b, logic [63:0] record);
     int k;
     k = int'(record[55:45]);
     if (k >= burst_size[b]) return 1'b0;
-    if (record !== expected[burst_first[b] + k]) return 1'b0;
+    if (!same_fields(burst_first[b] + k, record)) return 1'b0;
     if (burst_mode[b] == MODE_EXACT || burst_mode[b] == MODE_PREFIX) return k == last_k[b] + 1;
     return k > last_k[b];
   endfunction
@@ -206,6 +244,7 @@
     int key;
     int b;
     int k;
+    logic [31:0] rule;
     key = key_of(epoch, int'(record[63:59]), int'(record[32:30]));
     b = key_current[key];
     if (epoch < 0 || b < 0) begin
@@ -228,6 +267,10 @@
                      epoch, describe(record), describe(expected[burst_first[b] + want])));
       // A record in its place with wrong fields still takes that place, so one bad record gives one failure.
       if (k != want) return -1;
+    end else if (by_rule(burst_first[b] + k) && !hit_allowed(b, burst_first[b] + k, record[56])) begin
+      rule = hit_rule[burst_first[b] + k];
+      fail($sformatf("hit by rule in epoch %0d, after setting %0d\n  got      %s\n  settings %0d to %0d, hits %b",
+                     epoch, setting[b], describe(record), rule[27:24], rule[23:20], rule[15:0]));
     end
     if (k != last_k[b] + 1) jumps[b]++;
     last_k[b] = k;
@@ -244,16 +287,21 @@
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
@@ -266,20 +314,21 @@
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
@@ -394,14 +443,28 @@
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
@@ -416,22 +479,35 @@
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
@@ -445,21 +521,30 @@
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
+      "+test=core_reset,uw_threshold,params_mid_burst",
       "+test=dec_reset",
       "+test=long_drift",
       "+test=boundary",
