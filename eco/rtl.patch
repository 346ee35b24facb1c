--- a/rtl/fill_unit.sv
+++ b/rtl/fill_unit.sv
@@ -5,7 +5,10 @@
   input  logic           cfg_fill_enable,
   input  logic           cmd_invalidate_all,
   input  logic           inv_valid,
+  input  logic [10:5]    inv_set,
   input  logic           inv_all,
+  input  logic [10:5]    inv_set_held,
+  input  logic           inv_all_held,
   input  logic           pred_flush,
 
   input  logic           fill_valid,
@@ -84,8 +87,13 @@
   logic        mismatch;
   logic        active;
   logic        drop;
-  logic        stale_beats;
   logic        invalidated;
+  logic        inv_hit;
+  logic [63:0] inv_decoded;
+  logic [63:0] inv_sets;
+  logic [63:0] cleared_sets;
+  logic        beat_cleared;
+  logic        window_cleared;
   logic        accepting;
   logic        taking;
   logic        window_start;
@@ -237,24 +245,41 @@
   assign mismatch = (fill_addr != window_addr) | (fill_entry != window_entry);
   assign active = (state != STATE_IDLE) & (state != STATE_DISCARD);
   // The decoders drop every window at a flush, so a beat in the flush cycle is discarded and a window still
-  // being collected or discarded is given up. The clock gates do not wait for pred_flush, which comes late.
-  assign accepting = cfg_fill_enable & ~stale_beats;
+  // being collected or discarded is given up. The clock gates wait for neither pred_flush nor the cleared
+  // bit of the beat's set, which both come late.
+  assign accepting = cfg_fill_enable & ~beat_cleared;
   assign taking = accepting & ~pred_flush;
-  assign drop = active & (cmd_invalidate_all | invalidated | stale_beats);
+  assign drop = active & (cmd_invalidate_all | inv_all_held | inv_hit | window_cleared);
   assign window_start = accept & (state == STATE_IDLE) & taking;
   assign beat_take = window_start | (accept & (state == STATE_COLLECT) & ~drop & ~mismatch & taking);
   // A beat may be packed in the cycle of a drop, because the window is given up and its buffers start afresh.
   assign engine_run = beat_valid & ((state == STATE_COLLECT) | (state == STATE_WAIT));
 
-  // stale decoder beats
-  // Beats that reach the fill unit between an invalidation and the next flush were decoded from the old bytes,
-  // so a fill in progress is dropped in the cycle after any invalidation, and every beat is discarded from
-  // then up to a flush. A flush in the invalidation's own cycle empties the decoders too.
+  // cleared sets
+  // Beats that reach the fill unit between an invalidation and the next flush may hold old bytes of the
+  // sets that it clears, so each such set is marked up to the flush. A flush in the invalidation's own
+  // cycle empties the decoders too and marks nothing. The register has no clock gate, because inv_valid,
+  // inv_all and pred_flush come too late for a gate's enable.
+  assign inv_decoded = 64'(1) << inv_set;
+  assign inv_sets = inv_decoded | {inv_decoded[0], inv_decoded[63:1]};
+
   always_ff @(posedge clk) begin
-    invalidated <= rst_n & (inv_valid | inv_all | cmd_invalidate_all);
-    stale_beats <= rst_n & ~pred_flush & (inv_valid | inv_all | cmd_invalidate_all | stale_beats);
+    invalidated <= rst_n & inv_valid;
+    if (!rst_n || pred_flush)
+      cleared_sets <= '0;
+    else if (inv_all || cmd_invalidate_all)
+      cleared_sets <= '1;
+    else if (inv_valid)
+      cleared_sets <= cleared_sets | inv_sets;
   end
 
+  assign beat_cleared = cleared_sets[fill_addr[10:5]];
+  assign window_cleared = cleared_sets[window_addr[10:5]];
+
+  // The registered invalidation drops a fill of its set or the set before even when a flush in its cycle
+  // left the bits clear, because the window's beats were taken before the flush.
+  assign inv_hit = invalidated & ((window_addr[10:5] == inv_set_held) | (window_addr[10:5] == inv_set_held - 6'd1));
+
   // window and beat registers
   // Both gates open in every cycle in which a beat can be taken, because fill_valid and the window compare
   // come too late for a gate's enable. The window is not read while idle, and a beat only in the cycle after
@@ -273,7 +298,7 @@
 
   clock_gate u_beat_gate (
     .clk         (clk),
-    .enable      (accepting & ((state == STATE_IDLE) | (state == STATE_COLLECT))),
+    .enable      (cfg_fill_enable & ((state == STATE_IDLE) | (state == STATE_COLLECT))),
     .test_enable (scan_en),
     .gated_clk   (beat_clock)
   );
@@ -409,16 +434,18 @@
     entry2_write = 1'b0;
     entry1_value = '0;
     entry2_value = '0;
+    // Past the third line the window is still packed, without writes, so that a later fault is found and the
+    // line carried into the next beat is the one being packed.
     for (int k = 0; k < 6; k++) begin
-      if (start[k] && !spoiled && !over) begin
+      if (start[k] && !spoiled) begin
         if (run_fields[k] > 3'd3) begin
           spoiled = 1'b1;
         end else if ((must_open[k] & base) != 7'd0) begin
-          if (index == 2'd2) begin
+          base = 7'(1) << k;
+          if (over || index == 2'd2) begin
             over = 1'b1;
           end else begin
             index = index + 2'd1;
-            base = 7'(1) << k;
             if (index == 2'd1) begin
               entry1_write = 1'b1;
               entry1_value = slot_offset[k];
--- a/rtl/lookup_unit.sv
+++ b/rtl/lookup_unit.sv
@@ -21,6 +21,8 @@
   input  logic           inv_valid,
   input  logic [10:5]    inv_set,
   input  logic           inv_all,
+  output logic [10:5]    inv_set_held,
+  output logic           inv_all_held,
 
   output logic [1:0]     tag_ce,
   output logic [5:0]     tag_addr,
@@ -272,6 +274,8 @@
   end
 
   assign clear_all = cmd_invalidate_all | inv_all_q;
+  assign inv_set_held = inv_window;
+  assign inv_all_held = inv_all_q;
 
   // compare stage registers
   assign s1_load = slot_inv | lookup_slot;
--- a/rtl/uop_cache.sv
+++ b/rtl/uop_cache.sv
@@ -142,6 +142,8 @@
   logic          cfg_lookup_enable;
   logic          cfg_fill_enable;
   logic          cmd_invalidate_all;
+  logic [10:5]   inv_set_held;
+  logic          inv_all_held;
   logic          count_hit;
   logic          count_miss;
   logic [3:0]    count_evict;
@@ -167,6 +169,8 @@
     .inv_valid          (inv_valid),
     .inv_set            (inv_addr[10:5]),
     .inv_all            (inv_all),
+    .inv_set_held       (inv_set_held),
+    .inv_all_held       (inv_all_held),
     .tag_ce             (tag_ce),
     .tag_addr           (tag_addr),
     .tag_rdata          (tag_rdata),
@@ -280,7 +284,10 @@
     .cfg_fill_enable    (cfg_fill_enable),
     .cmd_invalidate_all (cmd_invalidate_all),
     .inv_valid          (inv_valid),
+    .inv_set            (inv_addr[10:5]),
     .inv_all            (inv_all),
+    .inv_set_held       (inv_set_held),
+    .inv_all_held       (inv_all_held),
     .pred_flush         (pred_flush),
     .fill_valid         (fill_valid),
     .fill_ready         (fill_ready),
