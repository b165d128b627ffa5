--- a/rtl/ise_collector.sv
+++ b/rtl/ise_collector.sv
@@ -125,6 +125,7 @@
   logic [7:0]         duct_mask_q;
   logic [3:0]         duct_count_q;
   logic               ducting_q;
+  logic               ducting_end_q;
 
   always_comb begin
     match_mask = '0;
@@ -164,6 +165,20 @@
     end
   end
 
+  // A fall from DUCT_MIN_CELLS ends ducting. The flag is loaded in every
+  // cycle, since only the update of a slope event reads it, and that update
+  // always follows its look-up directly.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      ducting_end_q <= 1'b0;
+    end else begin
+      ducting_end_q <= event_carrier != 2'd3
+                    && !slope_high
+                    && (duct_old_mask & cell_bit) != 8'd0
+                    && count_ones(duct_old_mask | cell_bit) == duct_min_cells;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (state == LOOKUP) begin
       match_index_q <= encode(match);
@@ -324,7 +339,8 @@
                        event_cell};
 
   assign ducting_word = {KIND_DUCTING,
-                         37'd0,
+                         36'd0,
+                         ducting_end_q,
                          duct_count_q,
                          duct_mask_q,
                          event_carrier};
@@ -337,7 +353,7 @@
     end
     if (update_done && event_slope && duct_enable) begin
       push_first = slope_word;
-      push_count = ducting_q ? 2'd2 : 2'd1;
+      push_count = (ducting_q || ducting_end_q) ? 2'd2 : 2'd1;
     end
   end
 
@@ -506,6 +522,7 @@
   // are still unknown.
   a_single_match : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen || $isunknown(entry_valid)) state == LOOKUP |-> $onehot0(match));
   a_queue_bound : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen || $isunknown(fifo_count)) fifo_count <= 3'(FIFO_DEPTH));
+  a_slope_update : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen || $isunknown(state)) state == UPDATE && event_slope |-> $past(state) == LOOKUP);
 `endif
 
 endmodule
