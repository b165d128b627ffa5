--- a/model/ise_top_model.py
+++ b/model/ise_top_model.py
@@ -66,8 +66,8 @@
             | count << 28 | mask << 36 | entry << 44 | int(new_entry) << 50)
 
 
-def ducting_word(carrier, mask):
-    return carrier | mask << 2 | bin(mask).count("1") << 10
+def ducting_word(carrier, mask, ended=False):
+    return carrier | mask << 2 | bin(mask).count("1") << 10 | int(ended) << 14
 
 
 def slope_word(cell, carrier, used, slope, mean):
@@ -116,7 +116,9 @@
         return hit_word(cell, carrier, prb, symbol, power, count, mask, chosen, new_entry)
 
     def apply_slope(self, cell, carrier, slope, threshold, minimum_cells):
-        """Returns the ducting word that the slope causes, or None."""
+        """Returns the ducting word, start or end, that the slope causes, or None."""
+        if carrier >= ise_model.CARRIERS:
+            return None
         cells_before = bin(self.duct_mask[carrier]).count("1")
         if slope >= threshold:
             self.duct_mask[carrier] |= 1 << cell
@@ -126,6 +128,8 @@
         if cells_after == minimum_cells and cells_before < minimum_cells:
             self.raised |= IRQ_DUCTING
             return ducting_word(carrier, self.duct_mask[carrier])
+        if cells_before == minimum_cells and cells_after < minimum_cells:
+            return ducting_word(carrier, self.duct_mask[carrier], ended=True)
         return None
 
     def age_tick(self, age_limit):
--- a/tb/ise_top_model.svh
+++ b/tb/ise_top_model.svh
@@ -446,20 +446,31 @@
     return word;
   endfunction
 
-  // returns the slope word; ducting is set when a ducting word is also due
+  // Returns the slope word. ducting is set when a ducting word is also due,
+  // a start when the mask rises to exactly DUCT_MIN_CELLS set bits and an end
+  // (bit 14) when it falls from exactly that many to one fewer.
   function bit [127:0] apply_slope(slope_t slope, int threshold, int minimum_cells, output bit ducting, output bit [127:0] ducting_word);
     bit [127:0] word = 0;
-    int earlier = $countones(duct_mask[slope.carrier]);
+    int earlier;
     int after;
-    duct_mask[slope.carrier][slope.cell_index] = (slope.slope >= threshold);
-    after = $countones(duct_mask[slope.carrier]);
-    ducting = (after == minimum_cells) && (earlier < minimum_cells);
+    bit started;
+    bit ended;
+    ducting = 0;
     ducting_word = 0;
-    if (ducting) begin
-      ducting_word[1:0] = slope.carrier[1:0];
-      ducting_word[9:2] = duct_mask[slope.carrier];
-      ducting_word[13:10] = after[3:0];
-      raised_ducting = 1;
+    if (slope.carrier < CARRIERS) begin
+      earlier = $countones(duct_mask[slope.carrier]);
+      duct_mask[slope.carrier][slope.cell_index] = (slope.slope >= threshold);
+      after = $countones(duct_mask[slope.carrier]);
+      started = (after == minimum_cells) && (earlier < minimum_cells);
+      ended = (earlier == minimum_cells) && (after < minimum_cells);
+      ducting = started || ended;
+      if (ducting) begin
+        ducting_word[1:0] = slope.carrier[1:0];
+        ducting_word[9:2] = duct_mask[slope.carrier];
+        ducting_word[13:10] = after[3:0];
+        ducting_word[14] = ended;
+      end
+      if (started) raised_ducting = 1;
     end
     word[2:0] = slope.cell_index[2:0];
     word[4:3] = slope.carrier[1:0];
