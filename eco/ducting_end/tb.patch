--- a/tb/ise_top_env.svh
+++ b/tb/ise_top_env.svh
@@ -81,7 +81,6 @@
 int dumps_completed [CELLS] = '{default: 0};
 longint unsigned record_word_cycle [CELLS] = '{default: 0};
 bit [127:0] ducting_expected [$];
-bit [127:0] ducting_seen [$];
 int ducting_words = 0;
 int slope_words = 0;
 int hit_words = 0;
@@ -698,7 +697,6 @@
     dump_next[cell_index] = 0;
   end
   ducting_expected.delete();
-  ducting_seen.delete();
 endfunction
 
 always @(posedge core_clk) begin
@@ -728,6 +726,11 @@
     return;
   end
   case_word(user, data);
+  duct_directed_word(user, data);
+  if (user >= 2 && user != 3 && ducting_expected.size() != 0) begin
+    fail($sformatf("ducting word %h not right behind its slope word, a word of kind %0d came first", ducting_expected[0], user));
+    ducting_expected.delete();
+  end
   if (report_expect_word1) begin
     report_expect_word1 = 0;
     if (user != 1) begin
@@ -751,8 +754,11 @@
       ducting_words++;
       collector_words++;
       if (last !== 1'b1) fail("ducting word without rpt_tlast");
-      ducting_seen.push_back(data);
-      match_ducting();
+      if (ducting_expected.size() == 0) fail($sformatf("ducting word %h with no slope word ahead of it that explains it", data));
+      else begin
+        bit [127:0] expected = ducting_expected.pop_front();
+        if (data !== expected) fail($sformatf("ducting word %h, expected %h", data, expected));
+      end
     end
     4: slope_word(data, last);
     default: fail($sformatf("report word of unused kind %0d", user));
@@ -855,22 +861,11 @@
   slope = cell_model[cell_index].slopes.pop_front();
   expected = collector.apply_slope(slope, int'($signed(duct_cfg[15:0])), int'(duct_cfg[19:16]), ducting, ducting_word);
   if (data !== expected) fail($sformatf("slope word %h, expected %h (cell %0d carrier %0d)", data, expected, slope.cell_index, slope.carrier));
-  if (ducting) begin
-    irq_expected[0] = 1;
-    ducting_expected.push_back(ducting_word);
-  end
+  // A ducting word, start or end, is the next collector word behind its
+  // slope word. Only a start sets IRQ_STATUS.DUCTING.
+  if (ducting) ducting_expected.push_back(ducting_word);
+  if (collector.raised_ducting) irq_expected[0] = 1;
   collector.raised_ducting = 0;
-  match_ducting();
-endfunction
-
-// A ducting word may leave before or after the slope word that caused it.
-function automatic void match_ducting();
-  while (ducting_expected.size() > 0 && ducting_seen.size() > 0) begin
-    bit [127:0] expected = ducting_expected.pop_front();
-    bit [127:0] seen = ducting_seen.pop_front();
-    if (seen !== expected) fail($sformatf("ducting word %h, expected %h", seen, expected));
-  end
-  if (ducting_seen.size() > 1) fail("ducting words with no slope word that explains them");
 endfunction
 
 // Ageing ticks come from the time base that test_collector measured.
@@ -1166,7 +1161,6 @@
     if (dump_state[cell_index] != 0) fail($sformatf("cell %0d: dump not finished, next record %0d", cell_index, dump_next[cell_index]));
   end
   if (ducting_expected.size() != 0) fail($sformatf("%0d ducting words never came", ducting_expected.size()));
-  if (ducting_seen.size() != 0) fail($sformatf("%0d ducting words not explained", ducting_seen.size()));
   if (report_expect_word1) fail("record packet left open");
   note($sformatf("report words %0d (collector %0d: hits %0d, slopes %0d, ducting %0d), %0d taken in a core reset and not judged, %0d ageing ticks, errors %0d", report_words, collector_words, hit_words, slope_words, ducting_words, ignored_words, age_ticks, error_count));
   if (error_count != 0) begin
--- a/tb/ise_top_tests.svh
+++ b/tb/ise_top_tests.svh
@@ -1472,3 +1472,298 @@
   if (case_ducting.size() != 0) fail($sformatf("case: %0d ducting words never came", case_ducting.size()));
   case_active = 0;
 endtask
+
+// TEST DUCTING END
+// Each step closes one slot of one cell on one carrier, with a slope well
+// above DUCT_SLOPE or at 0, and states the ducting word that must follow its
+// slope word. The expected masks are kept here, apart from the model.
+localparam int DUCT_NONE = 0;
+localparam int DUCT_START = 1;
+localparam int DUCT_END = 2;
+
+bit         duct_directed = 0;
+bit [7:0]   duct_mask [CARRIERS];
+bit         duct_irq = 0;
+bit [134:0] duct_steps [$];  // carrier, cell, expected word kind, ducting word
+bit         duct_follow = 0;
+bit [127:0] duct_follow_word = 0;
+int         duct_follow_carrier = 0;
+longint unsigned duct_slope_index = 0;
+int         duct_end_words = 0;
+int         duct_start_words = 0;
+
+function automatic bit [127:0] duct_word(int carrier, bit [7:0] mask, bit ended);
+  bit [127:0] word = 0;
+  word[1:0] = carrier[1:0];
+  word[9:2] = mask;
+  word[13:10] = 4'($countones(mask));
+  word[14] = ended;
+  return word;
+endfunction
+
+// Judges every collector word while the directed steps run. The slope word's
+// other fields are judged against the slice model in slope_word.
+function automatic void duct_directed_word(bit [3:0] user, bit [127:0] data);
+  int carrier;
+  int found;
+  bit [134:0] expected;
+  if (!duct_directed || user < 2) return;
+  if (duct_follow) begin
+    duct_follow = 0;
+    if (user != 3) fail($sformatf("ducting end check: carrier %0d slope word not followed by ducting word %h, kind %0d came next", duct_follow_carrier, duct_follow_word, user));
+    else begin
+      if (data !== duct_follow_word) fail($sformatf("ducting end check: ducting word %h, expected %h", data, duct_follow_word));
+      if (report_words != duct_slope_index + 1) fail($sformatf("ducting end check: ducting word %h is report word %0d, its slope word was %0d", data, report_words, duct_slope_index));
+      if (data[14]) duct_end_words++;
+      else duct_start_words++;
+    end
+    return;
+  end
+  if (user != 4) begin
+    fail($sformatf("ducting end check: unexpected word of kind %0d, %h", user, data));
+    return;
+  end
+  carrier = data[4:3];
+  found = -1;
+  for (int index = 0; index < duct_steps.size(); index++) begin
+    if (duct_steps[index][134:133] == carrier[1:0]) begin
+      found = index;
+      break;
+    end
+  end
+  if (found < 0) begin
+    fail($sformatf("ducting end check: slope word %h on carrier %0d with no step expected", data, carrier));
+    return;
+  end
+  expected = duct_steps[found];
+  duct_steps.delete(found);
+  if (data[2:0] != expected[132:130]) fail($sformatf("ducting end check: carrier %0d slope word from cell %0d, expected cell %0d", carrier, data[2:0], expected[132:130]));
+  duct_slope_index = report_words;
+  if (expected[129:128] != 2'(DUCT_NONE)) begin
+    duct_follow = 1;
+    duct_follow_word = expected[127:0];
+    duct_follow_carrier = carrier;
+  end
+endfunction
+
+function automatic bit duct_steps_pending();
+  return duct_steps.size() != 0 || duct_follow;
+endfunction
+
+function automatic void duct_expect(int cell_index, int carrier, bit high, int word);
+  if (high) duct_mask[carrier][cell_index] = 1'b1;
+  else duct_mask[carrier][cell_index] = 1'b0;
+  if (word == DUCT_START) duct_irq = 1;
+  duct_steps.push_back({2'(carrier), 3'(cell_index), 2'(word), duct_word(carrier, duct_mask[carrier], word == DUCT_END)});
+endfunction
+
+// one slot of three symbols, rising 30% a symbol or flat, closed by PROFILE
+task automatic duct_slot(input int cell_index, input int carrier, input bit high);
+  push_slot(cell_index, carrier, 20 + 8 * cell_index + carrier, 3, high ? 30 : 0);
+  while (re_queue[cell_index].size() != 0) @(posedge core_clk);
+  wait_cycles(40);
+  cell_set(cell_index, CELL_PROFILE, 1);
+endtask
+
+// waits for every expected word, then for any word that should not come
+task automatic duct_settle(input int limit = 4000);
+  longint unsigned start = core_cycle;
+  while ((duct_steps_pending() || events_outstanding()) && core_cycle - start < limit) @(posedge core_clk);
+  if (duct_steps_pending()) begin
+    fail($sformatf("ducting end check: %0d steps still expected after %0d cycles", duct_steps.size(), limit));
+    duct_steps.delete();
+    duct_follow = 0;
+  end
+  wait_cycles(60);
+endtask
+
+task automatic duct_irq_check();
+  bit [31:0] value;
+  top_read(IRQ_STATUS, value);
+  if (value[0] !== duct_irq) fail($sformatf("IRQ_STATUS 0x%08h: DUCTING %b, expected %b", value, value[0], duct_irq));
+  if (value[1:0] !== irq_expected) fail($sformatf("IRQ_STATUS 0x%08h, the model gives %b", value, irq_expected));
+endtask
+
+task automatic duct_irq_clear();
+  top_write(IRQ_STATUS, 32'h1);
+  duct_irq = 0;
+endtask
+
+// one step, judged on its own
+task automatic duct_step(input int cell_index, input int carrier, input bit high, input int word);
+  duct_expect(cell_index, carrier, high, word);
+  duct_slot(cell_index, carrier, high);
+  duct_settle();
+  duct_irq_check();
+  if (word == DUCT_START) duct_irq_clear();
+endtask
+
+task automatic duct_threshold(input int cells);
+  top_write(DUCT_CFG, {12'h000, 4'(cells), 16'h0100});
+  duct_settle(200);
+  duct_irq_check();
+endtask
+
+function automatic void duct_masks_check(string part);
+  for (int carrier = 0; carrier < CARRIERS; carrier++) begin
+    if (collector.duct_mask[carrier] != duct_mask[carrier]) fail($sformatf("%s: carrier %0d mask %b in the model, expected %b", part, carrier, collector.duct_mask[carrier], duct_mask[carrier]));
+  end
+endfunction
+
+function automatic bit duct_part_on(string selected, string part);
+  if (selected != "all" && selected != part) return 0;
+  note($sformatf("Ducting end: %s", part));
+  for (int carrier = 0; carrier < CARRIERS; carrier++) begin
+    if (duct_mask[carrier] != 0) fail($sformatf("%s: carrier %0d mask %b at the start, expected 0", part, carrier, duct_mask[carrier]));
+  end
+  return 1;
+endfunction
+
+// A script is a list of steps separated by spaces. "T=N" writes
+// DUCT_MIN_CELLS N. "C.K+" and "C.K-" close a slot of cell C on carrier K
+// with a high or a flat slope, and a trailing S or E names the start or end
+// word that must follow its slope word. Steps run through one call site,
+// because every call of a timed task is expanded in the Verilator model.
+task automatic duct_run(input string script);
+  int position = 0;
+  while (position < script.len()) begin
+    string token;
+    int first;
+    while (position < script.len() && script[position] == " ") position++;
+    first = position;
+    while (position < script.len() && script[position] != " ") position++;
+    if (position == first) break;
+    token = script.substr(first, position - 1);
+    if (token[0] == "T") begin
+      duct_threshold(token.substr(2, token.len() - 1).atoi());
+    end else if (token.len() >= 4 && token[1] == "." && (token[3] == "+" || token[3] == "-")) begin
+      int word = DUCT_NONE;
+      if (token.len() > 4) word = (token[4] == "S") ? DUCT_START : DUCT_END;
+      duct_step(token[0] - "0", token[2] - "0", token[3] == "+", word);
+    end else begin
+      fail($sformatf("ducting end script: step %s not understood", token));
+    end
+  end
+endtask
+
+task automatic test_ducting_end();
+  string part;
+  if (!$value$plusargs("part=%s", part)) part = "all";
+  power_on();
+  wait_core_ready();
+  for (int cell_index = 0; cell_index < CELLS; cell_index++) cell_set(cell_index, CELL_POOL, 0);
+  top_write(IRQ_ENABLE, 32'h1);
+  for (int carrier = 0; carrier < CARRIERS; carrier++) duct_mask[carrier] = 0;
+  duct_irq = 0;
+  duct_directed = 1;
+
+  // RISE AND FALL AT DUCT_MIN_CELLS 1, 2 AND 8
+  // At 8 the falls below 7 pass no threshold and send nothing.
+  if (duct_part_on(part, "min1")) duct_run("T=1 0.0+S 0.0-E 3.0+S 5.0+ 3.0- 5.0-E");
+  if (duct_part_on(part, "min2")) duct_run("T=2 1.1+ 6.1+S 1.1-E 6.1-");
+  if (duct_part_on(part, "min8")) duct_run({"T=8 0.2+ 1.2+ 2.2+ 3.2+ 4.2+ 5.2+ 6.2+ 7.2+S 4.2-E 4.2+S 7.2-E ",
+                                            "0.2- 1.2- 2.2- 3.2- 4.2- 5.2- 6.2-"});
+
+  // FALLS THAT DO NOT PASS THROUGH THE THRESHOLD
+  // A flat slope from a cell outside the mask, and a high one from a cell
+  // inside it, leave the count where it is, also at exactly DUCT_MIN_CELLS.
+  if (duct_part_on(part, "no_crossing")) duct_run("T=2 0.0+ 1.0+S 6.0- 1.0+ 2.0+ 7.0- 0.0- 1.0-E 2.0-");
+
+  // THRESHOLD WRITTEN BETWEEN EVENTS
+  // The write itself sends nothing, also with the mask at or above the new
+  // value. Later words follow the new value only.
+  if (duct_part_on(part, "threshold_raised")) duct_run("T=2 0.1+ 1.1+S 2.1+ T=3 3.1+ 3.1- 0.1-E 1.1- 1.1+ 0.1+S 0.1-E 1.1- 2.1-");
+  if (duct_part_on(part, "threshold_lowered")) duct_run("T=4 0.2+ 1.2+ 2.2+ T=2 3.2+ 0.2- 1.2- 2.2-E 2.2+S 3.2-E 2.2-");
+
+  // DUCT_MIN_CELLS 0 AND ABOVE 8
+  if (duct_part_on(part, "threshold_unreachable")) duct_run("T=0 4.0+ 4.0- 5.0- T=9 4.1+ 4.1- T=15 6.2+ 6.2-");
+
+  // DUCT_ENABLE CLEARED DURING DUCTING
+  // Slopes closed while it is cleared pass no word and change no mask, so
+  // the fall after it is set again starts from the mask of before.
+  if (duct_part_on(part, "enable")) begin : enable_part
+    int cells [3] = '{4, 6, 5};
+    int carriers [3] = '{0, 0, 1};
+    bit highs [3] = '{0, 1, 1};
+    duct_run("T=2 4.0+ 5.0+S");
+    top_write(TOP_CTRL, 32'h5);
+    foreach (cells[index]) duct_slot(cells[index], carriers[index], highs[index]);
+    wait_cycles(200);
+    duct_settle(300);
+    duct_irq_check();
+    top_write(TOP_CTRL, 32'h7);
+    duct_run("5.0-E 6.0+S 4.0-E 6.0-");
+  end
+
+  // CARRIER 3
+  // The slices discard carrier 3 beats, so no slope event of carrier 3 can
+  // reach the collector. Such beats must leave every mask as it was.
+  if (duct_part_on(part, "carrier3")) begin
+    duct_run("T=1 2.0+S");
+    duct_slot(2, 3, 1);
+    duct_settle(300);
+    duct_run("2.0-E");
+  end
+
+  // END WORDS BEHIND A STALLED REPORT STREAM
+  for (int mode = 0; mode < 3; mode++) begin
+    string names [3] = '{"stall_ready", "stall_enable", "stall_random"};
+    if (duct_part_on(part, names[mode])) duct_stall_check(mode);
+  end
+
+  duct_masks_check("ducting end");
+  duct_directed = 0;
+  note($sformatf("ducting end: %0d start words and %0d end words judged", duct_start_words, duct_end_words));
+  if (part == "all" && (duct_start_words < 20 || duct_end_words < 20)) fail($sformatf("ducting end run judged %0d start and %0d end words, expected at least 20 of each", duct_start_words, duct_end_words));
+  for (int cell_index = 0; cell_index < CELLS; cell_index++) counters_settle(cell_index);
+endtask
+
+// Three cells hold one carrier each at DUCT_MIN_CELLS 1. Their falls are
+// closed while the stream is held (rpt_tready low in mode 0, REPORT_ENABLE
+// cleared in mode 1, rpt_tready at 20% in mode 2), then each cell rises and
+// falls twice more, so that more words wait than the collector queue holds
+// and the events back up behind it. The steps of one carrier come from one
+// cell, so their order is fixed.
+task automatic duct_stall_check(input int mode);
+  int cells [CARRIERS] = '{2, 5, 7};
+  longint unsigned words_before;
+  duct_run("T=1");
+  for (int index = 0; index < 6 * CARRIERS; index++) begin
+    int carrier = index % CARRIERS;
+    int round = index / CARRIERS;
+    bit high = (round % 2 == 0);
+
+    // HOLD BEFORE THE FIRST FALLS
+    if (index == CARRIERS) begin
+      duct_settle();
+      duct_irq_check();
+      duct_irq_clear();
+      words_before = report_words;
+      if (mode == 1) top_write(TOP_CTRL, 32'h6);
+      report_hold_ready = (mode == 0);
+      report_ready_percent = (mode == 2) ? 20 : 100;
+    end
+
+    // ONLY END WORDS WAIT, SO DUCTING STAYS CLEAR
+    if (index == 2 * CARRIERS) begin
+      wait_cycles(200);
+      if (mode < 2) begin
+        if (report_words != words_before) fail($sformatf("stall mode %0d: %0d report words passed while the stream was held", mode, report_words - words_before));
+        if (mode == 1 && rpt_tvalid !== 1'b0) fail("rpt_tvalid high with REPORT_ENABLE cleared");
+        duct_irq_check();
+      end
+    end
+    duct_expect(cells[carrier], carrier, high, high ? DUCT_START : DUCT_END);
+    duct_slot(cells[carrier], carrier, high);
+  end
+  wait_cycles(300);
+  if (mode < 2 && report_words != words_before) fail($sformatf("stall mode %0d: %0d report words passed while the stream was held", mode, report_words - words_before));
+
+  // RELEASE
+  if (mode == 1) top_write(TOP_CTRL, 32'h7);
+  report_hold_ready = 0;
+  report_ready_percent = 100;
+  duct_settle(8000);
+  duct_irq_check();
+  duct_irq_clear();
+endtask
--- a/tb/ise_top_tb.sv
+++ b/tb/ise_top_tb.sv
@@ -259,17 +259,31 @@
     build_log_table();
     environment_setup();
     note($sformatf("test %s, seed %0d, core period %0.4f ns", test_name, seed, core_period_ns));
-    case (test_name)
-      "workload": test_workload();
-      "axil": test_axil();
-      "core_reset": test_core_reset();
-      "reset_min": test_reset_min();
-      "report": test_report();
-      "collector": test_collector();
-      "tap": test_tap();
-      "model_case": test_model_case();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+    // A comma-separated list runs its tests one after the other.
+    while (test_name.len() > 0) begin
+      string current;
+      current = test_name;
+      test_name = "";
+      for (int index = 0; index < current.len(); index++) begin
+        if (current[index] == ",") begin
+          test_name = current.substr(index + 1, current.len() - 1);
+          current = current.substr(0, index - 1);
+          break;
+        end
+      end
+      case (current)
+        "workload": test_workload();
+        "axil": test_axil();
+        "core_reset": test_core_reset();
+        "reset_min": test_reset_min();
+        "report": test_report();
+        "collector": test_collector();
+        "tap": test_tap();
+        "model_case": test_model_case();
+        "ducting_end": test_ducting_end();
+        default: fail($sformatf("unknown test %s", current));
+      endcase
+    end
     finish_run();
   end
 
