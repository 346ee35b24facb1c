--- a/model/uop_cache_ref.sv
+++ b/model/uop_cache_ref.sv
@@ -362,6 +362,9 @@
     int           evictions;
     bit           evictions_exact;
 
+    // sets that an invalidation has cleared since the last flush
+    bit [63:0]    cleared_sets;
+
     function new();
       next_id = 0;
       lookup_enable.push_back(1);
@@ -378,6 +381,7 @@
       seq_offset = '0;
       evictions = 0;
       evictions_exact = 1;
+      cleared_sets = '0;
     endfunction
 
     function void clear_counters();
@@ -567,6 +571,34 @@
           chains[i].remove(at, at);
     endfunction
 
+    // the cleared-set register at the end of a cycle; every is inv_all or invalidate_all
+    function void end_cycle(bit flush, bit invalidation, bit [42:0] address, bit every);
+      int set = set_of(address);
+      if (flush) begin
+        cleared_sets = '0;
+      end else if (every) begin
+        cleared_sets = '1;
+      end else if (invalidation) begin
+        cleared_sets[set] = 1'b1;
+        cleared_sets[(set + 63) % 64] = 1'b1;
+      end
+    endfunction
+
+    // a first beat of this window is discarded, and a fill of it dropped
+    function bit set_cleared(bit [42:0] window);
+      return cleared_sets[set_of(window)];
+    endfunction
+
+    function bit every_set_cleared();
+      return &cleared_sets;
+    endfunction
+
+    // An invalidation drops, in the next cycle, a fill of its own set or the set before.
+    function bit drops_fill(bit [42:0] address, bit [42:0] window);
+      int set = set_of(address);
+      return set_of(window) == set || set_of(window) == (set + 63) % 64;
+    endfunction
+
     // inv_all in cycle at clears every valid bit at the end of at + 1, and the compare in at + 1
     // misses, so a lookup in slot at or later misses
     function void invalidate_every(longint at);
