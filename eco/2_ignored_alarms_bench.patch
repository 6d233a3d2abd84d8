--- a/tb/acq_model_pkg.sv
+++ b/tb/acq_model_pkg.sv
@@ -468,8 +468,13 @@
       return score;
     endfunction
 
-    function void decide(longint n, longint score, longint cycle);
+    // Ignored scores count only while armed. The core gates the count with its
+    // arm register, which a switch strobe clears two cycles later. The bench
+    // sets count_held for a score compared after that, whose sample the model
+    // sees before the strobe.
+    function void decide(longint n, longint score, longint cycle, bit count_held = 1'b0);
       bit above = (score > alarm_threshold);
+      bit counted = above && armed && !count_held;
 
       case (phase)
         PHASE_IDLE: begin
@@ -480,7 +485,7 @@
             mark = n;
             mark_score = score;
           end
-          if (above) ignored_alarms = saturate(ignored_alarms + 1);
+          if (counted) ignored_alarms = saturate(ignored_alarms + 1);
           if (n == alarm_sample + MARK_WINDOW) phase = PHASE_WAIT;
         end
         default: begin
@@ -490,7 +495,7 @@
             fails = saturate(fails + 1);
             last_outcome = SUPERSEDED_RECORD;
             raise_alarm(n, score, cycle, 1'b1);
-          end else if (above) begin
+          end else if (counted) begin
             ignored_alarms = saturate(ignored_alarms + 1);
           end
         end
--- a/tb/acq_tb.sv
+++ b/tb/acq_tb.sv
@@ -21,6 +21,7 @@
   localparam int MODEL_DELAY = 80;           // cycles the model runs behind the ports
   localparam int DECISION_FIRST = 2;         // a score is compared 2 to 20 cycles after its valid
   localparam int DECISION_LAST = 20;
+  localparam int SWITCH_REACH = 10;          // a switch holds the count of samples valid up to 10 cycles before it
   localparam int RING_RELOAD_CYCLES = 16;
   localparam longint WATCHDOG_CYCLES = 400_000;
 
@@ -120,6 +121,7 @@
   localparam int DOUBT_STROBE = 1;
   localparam int DOUBT_THRESHOLD = 2;
   localparam int DOUBT_SEARCH_END = 4;
+  localparam int DOUBT_ARM = 8;              // set with DOUBT_STROBE for an arm strobe
 
   typedef struct {
     longint first;
@@ -156,6 +158,11 @@
   longint last_hold_cycle = -1;
   int records_seen = 0;
   int ignored_doubtful = 0;                  // ignored scores that met an undetermined search end or threshold change
+  int ignored_possible = 0;                  // scores left uncounted that met an arm strobe
+  int unarmed_scores = 0;                    // scores above the threshold in a search without an arm, clear of doubt
+  int switch_offsets [int];                  // cycles from the valid of a stream position to the switch after it
+  longint sample_cycle = -1;                 // valid cycle and stream position of the model's last sample
+  int sample_position = -1;
   int early_alarms = 0;                      // locks whose alarm came before the field end
   logic [11:0] alarm_index = '0;
 
@@ -280,15 +287,42 @@
     return found;
   endfunction
 
-  task automatic weigh_doubts(longint valid_cycle, longint score);
+  // The core compares a score 12 cycles after its valid, inside the span
+  // above, and counts it as ignored only if its arm register is set in that
+  // cycle. A switch clears the register two cycles after the strobe, so its
+  // effect on every count is known. An arm may be refused, which leaves the
+  // count open near it.
+  function automatic bit switch_reaches(longint valid_cycle);
+    foreach (windows[w]) begin
+      longint strobe = windows[w].first + 1;
+      if (windows[w].doubt == DOUBT_STROBE && strobe > valid_cycle && strobe <= valid_cycle + SWITCH_REACH) return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
+  function automatic void weigh_count(int found, bit counted);
+    if (counted && (found & (DOUBT_ARM | DOUBT_THRESHOLD | DOUBT_SEARCH_END)) != 0) ignored_doubtful++;
+    else if (!counted && (found & DOUBT_ARM) != 0) ignored_possible++;
+  endfunction
+
+  task automatic weigh_doubts(longint valid_cycle, longint score, bit held);
     int found = doubts(valid_cycle, score);
     bit busy = (model.phase == PHASE_WAIT || model.phase == PHASE_SEARCH);
+    bit counted = model.armed && !held;
     bit open_outcome;
+    if (model.phase != PHASE_IDLE && !model.armed && found == 0 && score > model.alarm_threshold) unarmed_scores++;
     if (found == 0) return;
+
+    // only the count is open in the mark window
+    if (model.phase == PHASE_WINDOW) begin
+      weigh_count(found & DOUBT_ARM, counted);
+      return;
+    end
+
     if (busy) begin
       open_outcome = (score > model.mark_score && (model.pair_reserved || (found & DOUBT_STROBE) != 0)) ||
                      ((found & DOUBT_SEARCH_END) != 0 && model.armed && !model.result.locked);
-      if (!open_outcome && (found & (DOUBT_THRESHOLD | DOUBT_SEARCH_END)) != 0) ignored_doubtful++;
+      if (!open_outcome) weigh_count(found, counted);
     end else begin
       open_outcome = model.armed || (found & DOUBT_STROBE) != 0;
     end
@@ -313,18 +347,30 @@
       ITEM_SAMPLE: begin
         longint n;
         longint score;
+        bit held;
         if (core_ignoring) return;
         n = model.detector.count;
         score = model.detector.push(item.sample_i, item.sample_q);
         count_of_position[item.position] = int'(n);
         position_of_count[n] = item.position;
-        if (model.phase != PHASE_WINDOW) weigh_doubts(item.cycle, score);
-        model.decide(n, score, item.cycle);
+        held = model.armed && switch_reaches(item.cycle);
+        weigh_doubts(item.cycle, score, held);
+        model.decide(n, score, item.cycle, held);
+        sample_cycle = item.cycle;
+        sample_position = item.position;
         if (model.phase == PHASE_WINDOW && model.alarm_sample == n) search_deadline = item.cycle + REPORT_LATENCY_LIMIT + 60;
       end
       ITEM_DROP: if (!core_ignoring) model.slot_error();
       ITEM_ARM: model.arm();
-      ITEM_SWITCH: model.switch_window();
+      ITEM_SWITCH: begin
+        if (switch_offsets.exists(sample_position)) begin
+          if (item.cycle - sample_cycle != switch_offsets[sample_position])
+            fail($sformatf("switch %0d cycles after the valid of stream position %0d, planned %0d",
+                           item.cycle - sample_cycle, sample_position, switch_offsets[sample_position]));
+          switch_offsets.delete(sample_position);
+        end
+        model.switch_window();
+      end
       ITEM_ARM_SWITCH: begin
         model.switch_window();
         model.arm();
@@ -375,6 +421,7 @@
         pending_pulses.delete();
         model.reset_core();
         ignored_doubtful = 0;
+        ignored_possible = 0;
         model.alarm_threshold = ring_alarm;
         model.dft_threshold = ring_dft;
         model.wht_threshold = ring_wht;
@@ -557,7 +604,7 @@
     if (with_arm) begin
       ctl_arm = 1'b1;
       timeline.push_back(new_item(ITEM_ARM, cycle + 1));
-      add_window(cycle, cycle + 3, -1, DOUBT_STROBE);
+      add_window(cycle, cycle + 3, -1, DOUBT_STROBE | DOUBT_ARM);
     end
     timeline.push_back(item);
     if (first_valid_cycle < 0) first_valid_cycle = cycle + 1;
@@ -571,7 +618,7 @@
     ctl_arm = (kind != COMMAND_SWITCH);
     ctl_switch_window = (kind != COMMAND_ARM);
     timeline.push_back(new_item(item_kind, cycle + 1));
-    add_window(cycle, cycle + 3, -1, DOUBT_STROBE);
+    add_window(cycle, cycle + 3, -1, (kind == COMMAND_SWITCH) ? DOUBT_STROBE : DOUBT_STROBE | DOUBT_ARM);
   endtask
 
   initial begin : streamer
@@ -898,9 +945,9 @@
     begin
       logic [31:0] ignored;
       ring_read(REG_IGNORED_ALARMS, ignored);
-      if (ignored > model.ignored_alarms || ignored + ignored_doubtful < model.ignored_alarms)
-        fail($sformatf("%s: IGNORED_ALARMS reads %0d, the model has %0d (%0d of them undetermined)", where, ignored,
-                       model.ignored_alarms, ignored_doubtful));
+      if (ignored > model.ignored_alarms + ignored_possible || ignored + ignored_doubtful < model.ignored_alarms)
+        fail($sformatf("%s: IGNORED_ALARMS reads %0d, the model has %0d (%0d of them undetermined, %0d more possible)",
+                       where, ignored, model.ignored_alarms, ignored_doubtful, ignored_possible));
     end
     expect_register(REG_LOCKS, model.locks, {where, " LOCKS"});
     expect_register(REG_FAILS, model.fails, {where, " FAILS"});
@@ -911,6 +958,40 @@
     expect_register(REG_WHT_THRESHOLD, 32'(model.wht_threshold), {where, " WHT_THRESHOLD"});
   endtask
 
+  // EXACT COUNT OF IGNORED ALARMS
+  typedef struct {
+    logic [31:0] counted;                    // IGNORED_ALARMS as read
+    int expected;
+    int undetermined;
+    int unarmed;
+  } ignored_mark_t;
+
+  task automatic mark_ignored(output ignored_mark_t mark);
+    settle();
+    ring_read(REG_IGNORED_ALARMS, mark.counted);
+    mark.expected = model.ignored_alarms;
+    mark.undetermined = ignored_doubtful + ignored_possible;
+    mark.unarmed = unarmed_scores;
+  endtask
+
+  // Between two settled reads the counter must move exactly as the model's.
+  // The span must hold no score whose count is open, at least one counted
+  // score, and enough scores in a search without an arm to show the gate.
+  task automatic check_ignored_step(string where, ignored_mark_t start, int least_unarmed);
+    ignored_mark_t now;
+    mark_ignored(now);
+    if (now.undetermined != start.undetermined)
+      fail($sformatf("%s: %0d ignored scores undetermined, so the count is not exact", where,
+                     now.undetermined - start.undetermined));
+    if (now.expected == start.expected) fail($sformatf("%s: the model counted no ignored score", where));
+    if (now.unarmed - start.unarmed < least_unarmed)
+      fail($sformatf("%s: %0d scores above the threshold in a search without an arm, %0d needed", where,
+                     now.unarmed - start.unarmed, least_unarmed));
+    if (longint'(now.counted) - longint'(start.counted) != now.expected - start.expected)
+      fail($sformatf("%s: IGNORED_ALARMS went from %0d to %0d, the model from %0d to %0d", where, start.counted,
+                     now.counted, start.expected, now.expected));
+  endtask
+
   // RESETS
   task automatic reset_both();
     @(negedge clk_core);
@@ -1343,6 +1424,32 @@
     release_hold();
     wait_stream_done();
     check_registers("backpressure");
+
+    // An arm refused during a search, with the queue held full, ends the arm.
+    // The tail of the +5 dB field keeps scoring above the threshold until the
+    // search ends.
+    begin
+      ignored_mark_t start;
+      int first = signal.size();
+      int refused = model.refused_arms;
+      mark_ignored(start);
+      signal.noise(300, NOISE_VARIANCE);
+      ends[0] = add_frame(amplitude_at(-5.0), -5.0, 0.0013, 0.0, 3, 20, 5);
+      signal.noise(700, NOISE_VARIANCE);
+      ends[1] = add_frame(amplitude_at(5.0), 5.0, 0.0008, 0.0, 4, 20, 5);
+      signal.noise(700, NOISE_VARIANCE);
+      plan(first, COMMAND_READY, 1'b0, 0);
+      plan(int'(ends[0]) - 3, COMMAND_ARM, 1'b1);
+      plan(int'(ends[1]) - 3, COMMAND_ARM, 1'b1);
+      plan(int'(ends[1]) + 40, COMMAND_ARM, 1'b1);
+      plan(int'(ends[1]) + 600, COMMAND_READY, 1'b0, 1);
+      queue_stream(first, signal.size());
+      wait_stream_done();
+      check_registers("backpressure, arm refused in a search");
+      if (model.refused_arms != refused + 1)
+        fail($sformatf("the model refused %0d arms in a search, not one", model.refused_arms - refused));
+      check_ignored_step("backpressure, arm refused in a search", start, 5);
+    end
   endtask
 
   task automatic test_false_alarm();
@@ -1464,6 +1571,53 @@
     queue_stream(0, signal.size());
     wait_stream_done();
     check_registers("arm_edges");
+
+    // A switch ends the arm during a search, and the tail of the +5 dB field
+    // keeps scoring above the threshold until the search ends. Two earlier
+    // switches sit 11 and 10 cycles after the valid of a tail score, the last
+    // that still counts and the first that no longer does, with an arm
+    // between them.
+    begin
+      ignored_mark_t start;
+      int first = signal.size();
+      longint last;
+      acq_detector ahead = new();
+      longint scores [$];
+      int pins [2] = '{-1, -1};
+      mark_ignored(start);
+      signal.noise(300, NOISE_VARIANCE);
+      last = add_frame(amplitude_at(5.0), 5.0, 0.0015, 0.0, 5, 20, 5);
+      signal.noise(700, NOISE_VARIANCE);
+
+      // tail scores for the two switches, from a copy of the detector
+      for (int position = 0; position < signal.size(); position++)
+        scores.push_back(ahead.push(signal.stream_i[position], signal.stream_q[position]));
+      for (int position = int'(last) + 15; position < int'(last) + 150; position++) begin
+        if (pins[0] < 0 && scores[position] > ALARM_LEVEL) pins[0] = position;
+        else if (pins[0] >= 0 && position > pins[0] + 20 && scores[position] > ALARM_LEVEL) begin
+          pins[1] = position;
+          break;
+        end
+      end
+      if (pins[1] < 0) begin
+        fail("no tail scores for the switches in a search");
+        return;
+      end
+
+      // the sample before each switch keeps its gap of 5 cycles
+      plan(int'(last) - 3, COMMAND_ARM, 1'b1);
+      foreach (pins[p]) begin
+        switch_offsets[pins[p]] = SWITCH_REACH + 1 - p;
+        plan(pins[p] + 1, COMMAND_IDLE, 1'b0, switch_offsets[pins[p]] - 5);
+        plan(pins[p] + 1, COMMAND_SWITCH);
+      end
+      plan(pins[0] + 10, COMMAND_ARM, 1'b1);
+      queue_stream(first, signal.size());
+      wait_stream_done();
+      check_registers("arm_edges, switch in a search");
+      check_ignored_step("arm_edges, switch in a search", start, 5);
+      if (switch_offsets.size() != 0) fail("a planned switch did not follow its tail score");
+    end
     if (model.refused_arms != 0) fail("an arm was refused although a switch or an arm freed its room");
     if (model.slot_errors != 3) fail("the model did not count three dropped valids");
   endtask
@@ -1646,7 +1800,7 @@
     if (worst_alarm_latency >= 0) $display("FIGURE alarm_latency_cycles %0d", worst_alarm_latency);
     if (worst_report_latency >= 0) $display("FIGURE report_latency_cycles %0d", worst_report_latency);
     $display("run %s: %0d records checked, %0d ignored scores undetermined, %0d errors", test_name, records_seen,
-             ignored_doubtful, errors);
+             ignored_doubtful + ignored_possible, errors);
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL");
     $finish;
