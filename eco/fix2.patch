--- a/rtl/str_scheduler.sv
+++ b/rtl/str_scheduler.sv
@@ -238,7 +238,13 @@
 
     // Words written
     logic [9:0]       newest;
-    logic [7:0]       run;            // contiguous words up to the newest, saturating at 128
+    logic [7:0]       run;            // rounds up to the newest word, saturating at 128
+
+    // Missing words and estimates per slot
+    logic [2:0]       cut_valid;      // a word that the burst may need is missing
+    logic [2:0][7:0]  cut_word;       // first such word, modulo 256
+    logic [2:0]       start_cut;      // the word of the round before its start is missing
+    logic [2:0]       lost;           // an estimate of the burst is missing
 
     // Estimator state
     logic             est_active;
@@ -285,6 +291,13 @@
     logic       free;
     logic       init;
     logic       notice;
+    logic       gap;
+    logic [1:0] opening_slot;
+    logic       opening;
+    logic       reached;
+    logic       first_missing;
+    logic       estimate_missing;
+    logic       unestimated;
     logic [2:0] slot_valid;
 
     always_comb begin
@@ -305,11 +318,13 @@
     assign pop = switch_step;
     assign overflow = push & (estimates[push_slot] == 2'd2) & ~(pop & push_head);
     assign last = k == head_length - 11'd1;
-    assign done_now = (symbol_here & last) | (issue_init & ~head_done & overrun) | (overflow & push_head);
+    assign done_now = (symbol_here & last) | (issue_init & ~head_done & overrun) | (overflow & push_head)
+                      | (issue_init & ~head_done & reached) | first_missing | estimate_missing;
     assign estimating_head = est_active & (est_slot == head);
     assign free = (count != 2'd0) & (head_done | done_now) & ~estimating_head;
     assign init = (count != 2'd0) & ~issue_init & ~head_done & ~done_now & ((head_estimates != 2'd0) | push_head);
     assign notice = ev_valid & ev_second & (ev_carrier == 5'(c));
+    assign gap = round_end & round_incomplete[c];
 
     // RING CONTROL
     always_ff @(posedge clk) begin
@@ -384,6 +399,55 @@
       end
     end
 
+    // MISSING WORDS
+    // A missing word is kept in every context that may still read it: as
+    // the word before its start in the context taken in that round, and as
+    // the first missing word of each older context. A context taken later
+    // never reads it.
+    assign opening = pending | take_ok;
+    assign opening_slot = take_ok ? tail : pending_slot;
+
+    always_ff @(posedge clk) begin
+      for (int s = 0; s < 3; s++) begin
+        if (rst) begin
+          cut_valid[s] <= 1'b0;
+          start_cut[s] <= 1'b0;
+          lost[s] <= 1'b0;
+        end else if (take_ok & (tail == 2'(s))) begin
+          cut_valid[s] <= 1'b0;
+          start_cut[s] <= gap;
+          lost[s] <= 1'b0;
+        end else if (gap) begin
+          if (opening & (opening_slot == 2'(s))) begin
+            start_cut[s] <= 1'b1;
+          end else if (slot_valid[s]) begin
+            cut_valid[s] <= 1'b1;
+          end
+          if (est_active & (est_slot == 2'(s)) & mode_estimate[c]) begin
+            lost[s] <= 1'b1;
+          end
+        end
+        if (~rst & unestimated & (est_slot == 2'(s))) begin
+          lost[s] <= 1'b1;
+        end
+      end
+    end
+
+    for (genvar s = 0; s < 3; s++) begin : g_cut
+      logic cut_clk;
+
+      str_clock_gate u_cut_gate (
+        .clk         (clk),
+        .enable      (gap & ~cut_valid[s]),
+        .test_enable (scan_en),
+        .gated_clk   (cut_clk)
+      );
+
+      always_ff @(posedge cut_clk) begin
+        cut_word[s] <= round_q[7:0];
+      end
+    end
+
     // ISSUE STATE
     logic [11:0] first_tau;
     logic [21:0] init_position;
@@ -400,6 +464,14 @@
     assign offset = position[11:10];
     assign word_high = word_low + 10'(offset != 2'd0);
 
+    // A burst ends at its first symbol that reads a missing word, and where
+    // it waits for a missing estimate.
+    assign reached = cut_valid[head] & ((word_low[7:0] == cut_word[head]) | (word_high[7:0] == cut_word[head]));
+    assign first_missing = (count != 2'd0) & ~issue_init & ~head_done
+                           & ((lost[head] & (head_estimates == 2'd0))
+                              | (start_cut[head] & ((head_estimates != 2'd0) | push_head) & (first_tau[11:10] == 2'd0)));
+    assign estimate_missing = issue_init & ~head_done & at_switch & lost[head] & (head_estimates != 2'd2);
+
     str_clock_gate u_issue_gate (
       .clk         (clk),
       .enable      (init | switch_step | grant_here | rst),
@@ -441,10 +513,8 @@
     always_ff @(posedge clk) begin
       if (rst | align) begin
         run <= '0;
-      end else if (notice) begin
+      end else if (notice | gap) begin
         run <= (run == 8'd128) ? run : run + 8'd1;
-      end else if (round_end & round_incomplete[c]) begin
-        run <= '0;
       end
     end
 
@@ -530,9 +600,16 @@
     assign mode_active[c] = est_active;
     assign mode_first[c] = est_rel == 11'd0;
     assign mode_preamble[c] = est_rel < 11'(est_preamble);
-    assign mode_estimate[c] = (est_rel >= 11'(est_preamble) - 11'd1) & (since_preamble == 7'd0);
+    assign mode_estimate[c] = (est_rel >= 11'(est_preamble) - 11'd1) & (since_preamble == 7'd0) & (est_length != 11'd0);
     assign mode_slot[c] = est_slot;
 
+    // The estimator leaves a burst before its last preamble round where P is
+    // 0, B is below P or the next burst starts first, so estimate 0 never
+    // comes. The burst is then marked as if that estimate were missing. With
+    // B = 0 the estimator still runs one round, in which no estimate is made.
+    assign unestimated = round_end & est_active & (pending | take_ok | (est_rel + 11'd1 >= est_length))
+                         & ((est_rel < 11'(est_preamble) - 11'd1) | (est_length == 11'd0));
+
     // ASSERTIONS
 `ifndef SYNTHESIS
     // An entry that finds three contexts is dropped and leaves them as they are.
