--- a/tb/uop_cache_tb.sv
+++ b/tb/uop_cache_tb.sv
@@ -21,6 +21,7 @@
 
   // settings from the command line
   string  test_name = "workload";
+  string  second_test = "";
   int     seed = 1;
   bit     seed_given = 1'b0;
   real    period_ns = 1.25;
@@ -215,9 +216,13 @@
   longint            ready_due_after_flush = -100;
   longint            last_invalidation = -100;
   longint            command_cycle = -100;
-  bit                stale_beats = 1'b0;
-  bit                stale_before = 1'b0;
+  bit                every_cleared_before = 1'b0;
+  bit                cleared_beat_before = 1'b0;
+  bit                cleared_beat = 1'b0;
   bit                invalidated = 1'b0;
+  bit [42:0]         invalidated_window = '0;
+  bit                invalidated_every = 1'b0;
+  bit [42:0]         fill_window = '0;
   longint            last_response = -100;
   longint            last_take = 0;
   longint            last_command = -100;
@@ -527,9 +532,11 @@
         core_reset_edge();
       core_low_edges++;
       core_reset_seen = 1'b1;
-      stale_beats = 1'b0;
-      stale_before = 1'b0;
+      every_cleared_before = 1'b0;
+      cleared_beat_before = 1'b0;
+      cleared_beat = 1'b0;
       invalidated = 1'b0;
+      invalidated_every = 1'b0;
       return;
     end
     if (core_low_edges > 0)
@@ -546,11 +553,15 @@
     watch_request();
     watch_progress();
 
-    // the stale-beat flag for the next cycle: set by every kind of invalidation outside a flush cycle,
+    // the cleared sets for the next cycle: marked by every kind of invalidation outside a flush cycle,
     // cleared by any flush
-    stale_before = stale_beats;
-    stale_beats = !pred_flush && (inv_valid || inv_all || command_cycle == cycle || stale_beats);
-    invalidated = inv_valid || inv_all;
+    every_cleared_before = model.every_set_cleared();
+    cleared_beat_before = cleared_beat;
+    cleared_beat = 1'b0;
+    model.end_cycle(pred_flush, inv_valid, inv_addr, inv_all || command_cycle == cycle);
+    invalidated = inv_valid;
+    invalidated_window = inv_addr;
+    invalidated_every = inv_all;
   endfunction
 
   function automatic void core_reset_edge();
@@ -782,17 +793,22 @@
 
   function automatic void watch_fill();
     fill_beat beat;
-    // A fill in progress is dropped in the cycle after an invalidation or inv_all and in the cycle of
-    // invalidate_all, whatever the flush does. A beat is discarded while the flag is set, in the cycle
-    // of invalidate_all and in a flush cycle.
-    bit drop = invalidated || command_cycle == cycle;
-    bit discard = stale_beats || command_cycle == cycle || pred_flush;
+    // A fill in progress is dropped in the cycle after an invalidation of its set or the set after it
+    // and after inv_all, whatever the flush does, in the cycle of invalidate_all, and in every cycle
+    // in which its set is marked. A beat is discarded while its set is marked, in the cycle of
+    // invalidate_all and in a flush cycle.
+    bit [42:0] window_now = (filling != null) ? filling.window : fill_window;
+    bit drop = invalidated_every || command_cycle == cycle || model.set_cleared(window_now) ||
+               (invalidated && model.drops_fill(invalidated_window, window_now));
+    bit discard = command_cycle == cycle || pred_flush;
     if ($isunknown(fill_ready)) begin
       fail("fill_ready is unknown");
       return;
     end
-    if (stale_before && !fill_ready)
-      fail("fill_ready is low in a cycle after one with the stale-beat flag set");
+    if (every_cleared_before && !fill_ready)
+      fail("fill_ready is low in a cycle after one with every set marked cleared");
+    if (cleared_beat_before && !fill_ready)
+      fail("fill_ready is low in the cycle after a beat of a set marked cleared");
     // every request accepted once fill_ready is back sees the committed lines
     if (fill_committing && cycle > fill_last_beat) begin
       if (cycle == fill_last_beat + 1 && fill_ready && fill_last_kept)
@@ -822,8 +838,8 @@
     beat.taken = cycle;
     last_beat_taken = cycle;
     if (verbose)
-      $display("cycle %0d: beat of window %h, %0d slots, last %0d, stale %0d", cycle, beat.decode.window,
-               beat.count, beat.last, stale_beats);
+      $display("cycle %0d: beat of window %h, %0d slots, last %0d, set cleared %0d", cycle, beat.decode.window,
+               beat.count, beat.last, model.set_cleared(beat.decode.window));
     if (filling == null) begin
       filling = beat.decode;
       filling_killed = 0;
@@ -835,6 +851,10 @@
     // A beat of a flush cycle gives up its window.
     if (discard)
       filling_killed = 1;
+    if (model.set_cleared(beat.decode.window)) begin
+      filling_killed = 1;
+      cleared_beat = 1'b1;
+    end
     case (model.config_at(1'b0, cycle))
       0: filling_killed = 1;
       2: if (filling_killed == 0) filling_killed = 2;
@@ -848,6 +868,7 @@
         committing = null;
       fill_committing = 1'b1;
       fill_last_beat = cycle;
+      fill_window = filling.window;
       fill_last_kept = (filling_killed == 0) && (filling.status inside {PACK_OK, PACK_FOUR_LINES});
       filling = null;
     end
@@ -1309,6 +1330,11 @@
     rng = new(64'(seed) * 64'd1000003 + 64'(test_name.len()));
     $display("test %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns);
     run_test(test_name);
+    // sign-off takes twelve runs, so a second test can follow in the same run
+    if ($value$plusargs("also=%s", second_test)) begin
+      $display("test %s follows", second_test);
+      run_test(second_test);
+    end
     finish_run();
   end
 
--- a/tb/uop_cache_tests.svh
+++ b/tb/uop_cache_tests.svh
@@ -14,6 +14,8 @@
       "protocol_models": test_protocol_models();
       "random":          test_random();
       "inv_cost":        test_inv_cost();
+      "cleared_sets":    test_cleared_sets();
+      "fourth_line":     test_fourth_line();
       default:           fail($sformatf("no test named %s", name));
     endcase
   endtask
@@ -686,12 +688,339 @@
         hits++;
     expect_equal("windows of the full set still cached after a ninth", hits, 7);
 
+    fourth_line_rules(tag + 64);
     finish_checks();
     axi_read(EVICT_LO, value);
     $display("evictions counted: %0d", value);
   endtask
 
+  // Windows that need a fourth line, and windows with a packing fault before or after that line. An
+  // unconditional branch closes its line, so branches at bytes 0 to 3 take lines 0 to 3. Each window is
+  // sent after a reset onto lines of its own cached from a later entry, and the requests and EVICT_LO
+  // afterwards show whether those lines were evicted.
+  typedef enum int {
+    FAULT_SPLIT,
+    FAULT_SPLIT_IMM64,
+    FAULT_FIELDS,
+    FAULT_FIELDS_IMM64,
+    FAULT_MICROCODED,
+    FAULT_MICROCODED_IMM64
+  } packing_fault_t;
+
+  int fourth_line_windows = 0;
+  int fourth_line_failures = 0;
+
+  function automatic string beats_text(int beats[$]);
+    string text = "";
+    foreach (beats[b])
+      text = (b == 0) ? $sformatf("%0d", beats[b]) : $sformatf("%s + %0d", text, beats[b]);
+    return text;
+  endfunction
+
+  // the same window decoded from a later entry
+  function automatic window_decode from_entry(window_decode decode, bit [4:0] entry);
+    window_decode tail = new(decode.window, entry);
+    foreach (decode.slots[i])
+      if (decode.slots[i].offset >= entry)
+        tail.slots.push_back(decode.slots[i]);
+    tail.end_offset = decode.end_offset;
+    tail.cut_beats(6);
+    tail.pack();
+    return tail;
+  endfunction
+
+  // cut into the given beats, which may split an instruction
+  function automatic void recut(window_decode decode, int beats[$]);
+    int total = 0;
+    foreach (beats[b])
+      total += beats[b];
+    if (total != decode.slots.size())
+      fail($sformatf("beats of %0d slots for a window of %0d", total, decode.slots.size()));
+    decode.beat_sizes = beats;
+    decode.pack();
+  endfunction
+
+  // The micro-op at index gets a 64-bit immediate, whose upper half follows in a slot of its own and
+  // keeps the micro-op's fill_microcoded.
+  function automatic void add_upper_half(window_builder builder, int index);
+    fill_slot_t upper = builder.decode.slots[index];
+    builder.decode.slots[index].imm64 = 1'b1;
+    builder.decode.slots[index].imm = 32'(rng.next());
+    upper.first = 1'b0;
+    upper.imm64 = 1'b0;
+    upper.imm = 32'(rng.next());
+    upper.uop = 40'(rng.next());
+    builder.decode.slots.insert(index + 1, upper);
+  endfunction
+
+  function automatic void add_fault(window_builder builder, packing_fault_t fault);
+    int first = builder.decode.slots.size();
+    case (fault)
+      FAULT_SPLIT:
+        builder.add(TWO_UOPS, 6, 2);
+      FAULT_SPLIT_IMM64:
+        builder.add(WITH_IMM64, 6);
+      FAULT_FIELDS, FAULT_FIELDS_IMM64: begin
+        builder.add(TWO_UOPS, 6, 4);
+        for (int i = first; i < first + 4; i++)
+          builder.decode.slots[i].imm = rng.nonzero32();
+        if (fault == FAULT_FIELDS_IMM64)
+          add_upper_half(builder, first);
+      end
+      FAULT_MICROCODED:
+        builder.add(MICROCODED, 6, 7);
+      default: begin
+        builder.add(MICROCODED, 6, 6);
+        add_upper_half(builder, first + 4);
+      end
+    endcase
+  endfunction
+
+  // one explicit request at the entry of every line of one window
+  task automatic lookup_lines(window_decode decode, output request_item items[$]);
+    items.delete();
+    foreach (decode.lines[l])
+      items.push_back(request(decode.window, decode.lines[l].entry, 0, 1));
+    wait_quiet();
+  endtask
+
+  // Lines of the window from cached_entry are filled first. The window is then sent, and those lines
+  // must go when evicts is set and stay otherwise. Nothing is cached at the window's own entry.
+  task automatic cached_then_sent(window_decode decode, bit [4:0] cached_entry, bit evicts, string name);
+    window_decode cached = from_entry(decode, cached_entry);
+    request_item items[$];
+    request_item entry_item;
+    bit [31:0] evicted_before;
+    bit [31:0] evicted_after;
+    int errors_before = errors;
+
+    start_run();
+    send_window(cached);
+    settle();
+    lookup_lines(cached, items);
+    foreach (items[i])
+      expect_hit(items[i], 1'b1, $sformatf("%s: byte %0d before the window is sent", name, items[i].addr[4:0]));
+    wait_cycles(8);
+    axi_read(EVICT_LO, evicted_before);
+
+    send_window(decode);
+    settle();
+    entry_item = request(decode.window, decode.entry, 0, 1);
+    lookup_lines(cached, items);
+    expect_hit(entry_item, 1'b0, $sformatf("%s: byte %0d, the window's entry", name, decode.entry));
+    foreach (items[i])
+      expect_hit(items[i], !evicts, $sformatf("%s: byte %0d after the window is sent", name, items[i].addr[4:0]));
+    wait_cycles(8);
+    axi_read(EVICT_LO, evicted_after);
+    expect_equal($sformatf("%s: lines counted as evicted", name), evicted_after - evicted_before, evicts ? cached.lines.size() : 0);
+
+    fourth_line_windows++;
+    if (errors != errors_before) begin
+      fourth_line_failures++;
+      $display("window failed with %0d errors: %s", errors - errors_before, name);
+    end
+  endtask
+
+  // Rule 1 with a microcoded instruction. The window holds three or four branches, a microcoded
+  // instruction over the next 20 bytes and an ALU operation that ends at byte 33. The instruction is cut
+  // after each of its slots, or sent whole with the branches or at the start of the next beat. Where the
+  // branches and the instruction's first part do not fit one beat, the first branches go in a beat before.
+  task automatic fourth_line_microcoded(int tag);
+    string counts[5] = '{"", "", "", "three", "four"};
+    int index = 0;
+    for (int branches = 3; branches <= 4; branches++)
+      for (int variant = 0; variant < 6; variant++) begin
+        // two to six micro-ops, then five with a 64-bit immediate on the third
+        bit with_imm64 = (variant == 5);
+        int uops = with_imm64 ? 5 : variant + 2;
+        int slots = uops + int'(with_imm64);
+        string kind = with_imm64 ? "five micro-ops and a 64-bit immediate" : $sformatf("%0d micro-ops", uops);
+        // split -1 sends the instruction whole in the beat of the branches, 0 at the start of the next
+        for (int split = -1; split < slots; split++) begin
+          window_builder builder;
+          window_decode decode;
+          int beats[$];
+          string name;
+          if (split == -1 && branches + slots > 6)
+            continue;
+          if (split == -1) begin
+            beats = '{branches + slots, 1};
+          end else if (split == 0) begin
+            beats = '{branches, slots + 1};
+            if (slots == 6)
+              beats = '{branches, slots, 1};
+          end else begin
+            int with_branches = (branches < 6 - split) ? branches : 6 - split;
+            if (with_branches < branches)
+              beats.push_back(branches - with_branches);
+            beats.push_back(with_branches + split);
+            beats.push_back(slots - split + 1);
+          end
+
+          builder = new_builder(rng, window_at(tag, index % 64), 0);
+          for (int i = 0; i < branches; i++)
+            builder.add(UNCOND, 1);
+          builder.add(MICROCODED, 20, uops);
+          if (with_imm64)
+            add_upper_half(builder, branches + 2);
+          builder.add(SIMPLE, 33 - builder.next_offset);
+          decode = builder.finish(6);
+          recut(decode, beats);
+          name = $sformatf("%s branches, microcoded instruction of %s %s, beats %s", counts[branches], kind,
+                           (split > 0) ? "split across beats" : "whole in a beat", beats_text(beats));
+          expect_equal({name, ": model status, four lines"}, decode.status, PACK_FOUR_LINES);
+          expect_equal({name, ": lines in the model"}, decode.lines.size(), branches + 2);
+          cached_then_sent(decode, 5'(branches), 1'b1, name);
+          index++;
+        end
+      end
+    $display("%0d windows of four lines or more with a microcoded instruction", index);
+  endtask
+
+  // A packing fault discards the window, and nothing is evicted, wherever it lies against the fourth
+  // line. The ALU operation at the end is cached first.
+  task automatic fault_case(packing_fault_t fault, string place, int branches_before, int plain, int branches_after,
+                            int beats[$], int tag, int set);
+    string kinds[6] = '{"non-microcoded instruction split across beats", "64-bit immediate split across beats",
+                        "four immediate fields", "four immediate fields with a 64-bit immediate",
+                        "microcoded instruction of seven micro-ops",
+                        "microcoded instruction of six micro-ops and a 64-bit immediate"};
+    pack_status_t expected = (fault <= FAULT_SPLIT_IMM64) ? PACK_SPLIT_INSTRUCTION :
+                             (fault <= FAULT_FIELDS_IMM64) ? PACK_TOO_MANY_IMMEDIATES : PACK_LONG_MICROCODE;
+    window_builder builder = new_builder(rng, window_at(tag, set), 0);
+    window_decode decode;
+    string name = $sformatf("%s %s, beats %s", kinds[fault], place, beats_text(beats));
+
+    for (int i = 0; i < branches_before; i++)
+      builder.add(UNCOND, 1);
+    for (int i = 0; i < plain; i++)
+      builder.add(SIMPLE, 2);
+    add_fault(builder, fault);
+    for (int i = 0; i < branches_after; i++)
+      builder.add(UNCOND, 1);
+    builder.add(SIMPLE, 33 - builder.next_offset);
+    decode = builder.finish(6);
+    recut(decode, beats);
+    expect_equal({name, ": model status"}, decode.status, expected);
+    cached_then_sent(decode, decode.slots[$].offset, 1'b0, name);
+  endtask
+
+  task automatic fourth_line_faults(int tag);
+    string none = "in a window of three lines";
+    string early = "before the fourth line";
+    string opening = "in the instruction that opens the fourth line";
+    string later = "after the fourth line";
+    int set = 0;
+
+    // fault, place, branches before, plain instructions before, branches after, beats
+    for (int fault = FAULT_SPLIT; fault <= FAULT_SPLIT_IMM64; fault++) begin
+      fault_case(packing_fault_t'(fault), none, 2, 0, 0, '{3, 2}, tag, set++);
+      fault_case(packing_fault_t'(fault), early, 0, 0, 4, '{1, 6}, tag, set++);
+      fault_case(packing_fault_t'(fault), opening, 3, 0, 0, '{4, 2}, tag, set++);
+      fault_case(packing_fault_t'(fault), later, 4, 0, 0, '{5, 2}, tag, set++);
+      fault_case(packing_fault_t'(fault), later, 4, 2, 0, '{5, 2, 2}, tag, set++);
+    end
+
+    fault_case(FAULT_FIELDS, none, 2, 0, 0, '{2, 5}, tag, set++);
+    fault_case(FAULT_FIELDS, early, 0, 0, 4, '{6, 3}, tag, set++);
+    fault_case(FAULT_FIELDS, opening, 3, 0, 0, '{3, 5}, tag, set++);
+    fault_case(FAULT_FIELDS, later, 4, 0, 0, '{3, 6}, tag, set++);
+    fault_case(FAULT_FIELDS, later, 4, 0, 0, '{4, 5}, tag, set++);
+    fault_case(FAULT_FIELDS, later, 4, 2, 0, '{4, 2, 5}, tag, set++);
+
+    fault_case(FAULT_FIELDS_IMM64, none, 2, 0, 0, '{2, 6}, tag, set++);
+    fault_case(FAULT_FIELDS_IMM64, early, 0, 0, 4, '{6, 4}, tag, set++);
+    fault_case(FAULT_FIELDS_IMM64, opening, 3, 0, 0, '{3, 6}, tag, set++);
+    fault_case(FAULT_FIELDS_IMM64, later, 4, 0, 0, '{4, 6}, tag, set++);
+    fault_case(FAULT_FIELDS_IMM64, later, 4, 2, 0, '{4, 2, 6}, tag, set++);
+
+    // The upper half of the 64-bit immediate is the sixth slot, so no beat starts with it.
+    for (int fault = FAULT_MICROCODED; fault <= FAULT_MICROCODED_IMM64; fault++) begin
+      fault_case(packing_fault_t'(fault), none, 1, 0, 0, '{5, 4}, tag, set++);
+      fault_case(packing_fault_t'(fault), early, 0, 0, 4, '{6, 6}, tag, set++);
+      fault_case(packing_fault_t'(fault), opening, 3, 0, 0, '{6, 5}, tag, set++);
+      fault_case(packing_fault_t'(fault), later, 4, 0, 0, '{6, 6}, tag, set++);
+      fault_case(packing_fault_t'(fault), later, 4, 0, 0, '{4, 6, 2}, tag, set++);
+    end
+    $display("%0d windows with a packing fault", set);
+  endtask
+
+  task automatic fourth_line_rules(int tag);
+    fourth_line_microcoded(tag);
+    fourth_line_faults(tag + 1);
+    $display("%0d of %0d windows of the fourth-line cases failed", fourth_line_failures, fourth_line_windows);
+  endtask
+
+  task automatic test_fourth_line();
+    fourth_line_rules(37'h0_0440);
+    finish_checks();
+  endtask
+
   // chains, sequential requests, miss mode and the skid register
+  // Every reachable place of a beat slot: slot k of a beat at position p and immediate field f of
+  // line l. Windows of two beats, each of plain instructions, unconditional branches and instructions
+  // with an immediate, are packed by the model, which gives where the last slot lands, and the first
+  // window of each place is filled and fetched. Each batch starts from a reset, so that no pseudo-LRU
+  // victim leaves a window open.
+  task automatic every_slot_place(int tag);
+    window_decode kept[$];
+    window_decode batch[$];
+    request_item items[$];
+    bit seen[int];
+    int counts[8];
+
+    for (int code = 0; code < 4 * 3 * 4 * 3 * 4 * 3 * 4 * 3; code++) begin
+      int rest = code;
+      int first_beat;
+      int second_beat;
+      int place;
+      window_builder builder;
+      window_decode decode;
+      instruction_kind_t kinds[4] = '{SIMPLE, UNCOND, SIMPLE, WITH_IMM};
+      foreach (counts[i]) begin
+        int range = (i % 2 == 0) ? 4 : 3;
+        counts[i] = rest % range;
+        rest = rest / range;
+      end
+      first_beat = counts[0] + counts[1] + counts[2] + counts[3];
+      second_beat = counts[4] + counts[5] + counts[6] + counts[7] + 1;
+      if (first_beat > 6 || second_beat > 6)
+        continue;
+      builder = new_builder(rng, window_at(tag, 0), 0);
+      foreach (counts[i])
+        for (int n = 0; n < counts[i]; n++)
+          builder.add(kinds[i % 4], 1);
+      builder.add(WITH_IMM, 1);
+      decode = builder.finish(6);
+      if (decode.status != PACK_OK)
+        continue;
+      decode.beat_sizes.delete();
+      if (first_beat > 0)
+        decode.beat_sizes.push_back(first_beat);
+      decode.beat_sizes.push_back(second_beat);
+      place = (((second_beat - 1) * 3 + decode.lines.size() - 1) * 6 + decode.lines[$].slots.size() - 1) * 3 +
+              decode.lines[$].imm_fields - 1;
+      if (seen.exists(place))
+        continue;
+      seen[place] = 1'b1;
+      kept.push_back(decode);
+    end
+    $display("%0d places of a beat slot in a window's lines", kept.size());
+
+    for (int start = 0; start < kept.size(); start += 64) begin
+      batch.delete();
+      for (int i = start; i < kept.size() && i < start + 64; i++) begin
+        kept[i].window = window_at(tag + start / 64, i % 64);
+        batch.push_back(kept[i]);
+      end
+      start_run();
+      fill_all(batch);
+      lookup_all(batch, items);
+      foreach (items[i])
+        expect_hit(items[i], 1'b1, $sformatf("window %0d of the slot places", start + i));
+    end
+  endtask
+
   task automatic test_chains();
     window_decode q0;
     window_decode q1;
@@ -815,6 +1144,8 @@
     // chain table
     chain_then_request(q0, d, first, second);
     check_chain_table(first, second, q0);
+
+    every_slot_place(tag + 200);
     finish_checks();
   endtask
 
@@ -917,7 +1248,7 @@
     expect_equal("cycle of the first beat", first_beat.taken - start, 0);
     expect_equal("cycle of the second beat", second_beat.taken - start, 5);
     lookup_all('{split}, items);
-    expect_hit(items[0], 1'b0, "window whose fill an invalidation of another set dropped after its first beat");
+    expect_hit(items[0], 1'b1, "window whose fill went on through an invalidation of another set after its first beat");
 
     start = cycle + 3;
     invalidate(elsewhere, start);
@@ -1112,19 +1443,16 @@
       settle();
       expect_equal("cycle of the last beat of the fill into the full set", beat.taken, start);
       lookup_all('{incoming}, items);
-      expect_hit(items[0], shift > 0, $sformatf("window filled with an invalidation %0d cycles from its write slot", shift));
+      expect_hit(items[0], 1'b1, $sformatf("window filled with an invalidation of another set %0d cycles from its write slot", shift));
       lookup_all(resident, items);
       misses = 0;
       foreach (items[i])
         if (items[i].record != null && !items[i].record.hit) begin
           misses++;
-          resident[i] = (shift > 0) ? incoming : null;
+          resident[i] = incoming;
         end
-      if (shift >= 0)
-        expect_equal($sformatf("windows that left the full set, invalidation %0d cycles from the write slot", shift),
-                     misses, 1);
-      else if (misses > 1)
-        fail($sformatf("%0d windows left the full set with the fill dropped before its write slot", misses));
+      expect_equal($sformatf("windows that left the full set, invalidation %0d cycles from the write slot", shift),
+                   misses, 1);
 
       // the free way is filled, so that the set is full again
       foreach (resident[i])
@@ -1153,7 +1481,7 @@
     first.cut_beats(2);
     second.cut_beats(3);
     start = cycle + 4;
-    invalidate(window_at(tag + 1, 20), start);
+    invalidate(window_at(tag + 1, 62), start);
     send_window(first, start + 2);
     send_window(second, start + 2);
     next = start + 2;
@@ -1979,7 +2307,7 @@
     // are discarded up to the core's flush
     rst_n_next = 1'b0;
     wait_cycles(6);
-    invalidate(windows[9].window, cycle + 1);
+    invalidate(windows[5].window, cycle + 1);
     send_window(windows[5]);
     rst_n_next = 1'b1;
     wait_quiet();
@@ -2098,7 +2426,7 @@
   endfunction
 
   // one-line windows in a set untouched since reset, so that every victim follows from the tree
-  task automatic replacement_order(int tag, int set);
+  task automatic replacement_order(int tag, int set, int rounds = 6);
     window_decode resident[8];
     window_decode incoming;
     request_item items[$];
@@ -2115,7 +2443,7 @@
       tree = plru_touch(tree, way);
     end
 
-    for (int round = 0; round < 6; round++) begin
+    for (int round = 0; round < rounds; round++) begin
       order.delete();
       for (int way = 0; way < 8; way++)
         if (rng.chance(60))
@@ -2253,6 +2581,86 @@
   endtask
 
   // the races of the design review
+  // Each set's valid bits, victim clear, reset and tree are logic of their own. A four-line copy of
+  // the window in every other set clears that window and leaves the windows of the sets around it,
+  // a core reset empties every set, and then every set replaces one pseudo-LRU victim.
+  task automatic every_set(int tag);
+    window_decode single[$];
+    window_decode copies[$];
+    window_decode resident[$];
+    window_decode victims[$];
+    request_item items[$];
+    bit [6:0] tree[64];
+    int touched[$];
+
+    for (int set = 0; set < 64; set++)
+      single.push_back(full_line(rng, window_at(tag, set), 0));
+    fill_all(single);
+    for (int parity = 0; parity < 2; parity++) begin
+      copies.delete();
+      for (int set = parity; set < 64; set += 2) begin
+        window_builder builder = new_builder(rng, single[set].window, 2);
+        for (int i = 0; i < 8; i++)
+          builder.add(BRANCH, 3);
+        copies.push_back(builder.finish(6));
+      end
+      fill_all(copies);
+      lookup_all(single, items);
+      foreach (items[set])
+        expect_hit(items[set], set % 2 > parity,
+                   $sformatf("window of set %0d after four-line copies of the windows of %s sets", set,
+                             parity ? "every set" : "the even"));
+    end
+
+    fill_all(single);
+    start_run();
+    lookup_all(single, items);
+    foreach (items[set])
+      expect_hit(items[set], 1'b0, $sformatf("window of set %0d after a core reset", set));
+
+    // every set, untouched since the reset: eight one-line windows, hits in a random order and one
+    // more window, whose victim follows from the tree
+    resident.delete();
+    for (int way = 0; way < 8; way++)
+      for (int set = 0; set < 64; set++)
+        resident.push_back(full_line(rng, window_at(tag + 1 + way, set), 0));
+    fill_all(resident);
+    touched.delete();
+    for (int set = 0; set < 64; set++) begin
+      tree[set] = '0;
+      for (int way = 0; way < 8; way++)
+        tree[set] = plru_touch(tree[set], way);
+      for (int way = 0; way < 8; way++)
+        if (rng.chance(60))
+          touched.push_back(way * 64 + set);
+    end
+    for (int i = touched.size() - 1; i > 0; i--) begin
+      int j = rng.below(i + 1);
+      int kept = touched[i];
+      touched[i] = touched[j];
+      touched[j] = kept;
+    end
+    copies.delete();
+    foreach (touched[i])
+      copies.push_back(resident[touched[i]]);
+    lookup_all(copies, items);
+    foreach (touched[i]) begin
+      expect_hit(items[i], 1'b1, $sformatf("window of set %0d in way %0d", touched[i] % 64, touched[i] / 64));
+      tree[touched[i] % 64] = plru_touch(tree[touched[i] % 64], touched[i] / 64);
+    end
+    copies.delete();
+    for (int set = 0; set < 64; set++)
+      copies.push_back(full_line(rng, window_at(tag + 9, set), 0));
+    fill_all(copies);
+    victims.delete();
+    for (int set = 0; set < 64; set++)
+      victims.push_back(resident[plru_victim(tree[set]) * 64 + set]);
+    lookup_all(victims, items);
+    foreach (items[set])
+      expect_hit(items[set], 1'b0, $sformatf("window in way %0d of set %0d, the pseudo-LRU victim",
+                                             plru_victim(tree[set]), set));
+  endtask
+
   task automatic test_races();
     window_decode a;
     window_decode b;
@@ -2341,6 +2749,8 @@
     // replacement order of the pseudo-LRU tree
     replacement_order(tag + 16, 60);
 
+    every_set(tag + 100);
+
     // three lines, two lines and two requests in successive cycles
     a = three_lines(rng, window_at(tag + 5, 20), 0);
     b = two_lines(rng, window_at(tag + 5, 21), 0);
@@ -2387,6 +2797,10 @@
     // 1 and 4: a fill write while a chain of its set waits for credits, and a victim window cleared whole
     for (int offset = 0; offset <= 8; offset += 2)
       full_set_race(1, offset, others, tag, 20);
+    for (int offset = 1; offset <= 9; offset += 2)
+      full_set_race(1, offset, others, tag, 20);
+    for (int offset = -12; offset <= 9; offset++)
+      full_set_race(0, offset, others, tag, 4);
 
     // 2, 5 and 6: an invalidation in every cycle from the first beat to past the commit, the core's
     // flush a few cycles later, and a fill of another set after the flush
@@ -2534,31 +2948,41 @@
   // one explicit request at a time, and a window that misses is sent by the decoders before the next
   // request. Two windows of every pass are new ones, which miss and fill. A request cancelled by a
   // flush is not counted as a lookup.
+  // A lookup counts as cleared when an invalidation of the window's set or the set after it falls
+  // after the slot of the window's last lookup and no later than its own slot. The window counts as
+  // cached again from each lookup's slot, hit or miss, as if its refill were always kept.
   task automatic cost_phase(window_decode loop[$], bit invalidating, int tag,
                             output int lookups, output int hits, output int decoded,
-                            output int discarded, output int given_up);
+                            output int discarded, output int given_up, output int cleared);
     longint start;
     longint finish;
     int discarded_before;
     int given_up_before;
     int invalidations = 0;
     int streamed = 0;
+    longint invalidated_at[$];
+    int invalidated_set[$];
+    longint cached_from[bit [42:0]];
 
     lookups = 0;
     hits = 0;
     decoded = 0;
+    cleared = 0;
     start_run();
     fill_all(loop);
     start = cycle + 4;
     finish = start + COST_CYCLES;
+    foreach (loop[i])
+      cached_from[loop[i].window] = start;
     for (longint at = start + COST_FLUSH_INTERVAL; at <= finish; at += COST_FLUSH_INTERVAL)
       flush_at(at);
     if (invalidating)
       for (longint at = start + COST_INVALIDATION_INTERVAL / 2; at < finish; at += COST_INVALIDATION_INTERVAL) begin
-        if (invalidations % 2 == 0)
-          invalidate(loop[rng.below(loop.size())].window, at);
-        else
-          invalidate(window_at(tag + 1, rng.range(34, 63)), at);
+        bit [42:0] named = (invalidations % 2 == 0) ? loop[rng.below(loop.size())].window
+                                                     : window_at(tag + 1, rng.range(34, 63));
+        invalidate(named, at);
+        invalidated_at.push_back(at);
+        invalidated_set.push_back(int'(named[5:0]));
         invalidations++;
       end
     wait_cycles(int'(start - cycle));
@@ -2591,6 +3015,20 @@
         if (!item.record.answered)
           continue;
         lookups++;
+        if (cached_from.exists(window.window)) begin
+          int set = int'(window.window[5:0]);
+          bit gone = 1'b0;
+          foreach (invalidated_at[k])
+            if (invalidated_at[k] > cached_from[window.window] && invalidated_at[k] <= item.record.slot &&
+                (invalidated_set[k] == set || invalidated_set[k] == (set + 1) % 64))
+              gone = 1'b1;
+          if (gone) begin
+            cleared++;
+            if (item.record.hit)
+              fail($sformatf("cost run: window %h hit after an invalidation cleared its set", window.window));
+          end
+        end
+        cached_from[window.window] = item.record.slot;
         if (item.record.hit) begin
           hits++;
           continue;
@@ -2625,6 +3063,8 @@
     int decoded[2];
     int discarded[2];
     int given_up[2];
+    int cleared[2];
+    real allowed;
     string names[2] = '{"inv_cost_reference_", "inv_cost_"};
     string phases[2] = '{"flushes alone", "with invalidations"};
 
@@ -2641,7 +3081,7 @@
       real hit_rate;
       real share;
       cost_phase(loop, phase == 1, tag, lookups[phase], hits[phase], decoded[phase], discarded[phase],
-                 given_up[phase]);
+                 given_up[phase], cleared[phase]);
       hit_rate = (lookups[phase] > 0) ? real'(hits[phase]) / real'(lookups[phase]) : 0.0;
       share = (decoded[phase] > 0) ? real'(discarded[phase] + given_up[phase]) / real'(decoded[phase]) : 0.0;
       $display("%s: %0d lookups, %0d hits, %0d windows decoded, %0d discarded after an invalidation or dropped by one, %0d given up at a flush",
@@ -2653,4 +3093,280 @@
       if (lookups[phase] == 0 || decoded[phase] == 0)
         fail($sformatf("cost run: %0d lookups and %0d windows decoded in a phase", lookups[phase], decoded[phase]));
     end
+
+    // the misses of the phase without invalidations, as a share, and one miss for each cleared lookup
+    if (cleared[0] != 0 || cleared[1] == 0)
+      fail($sformatf("cost run: %0d and %0d lookups of cleared windows in the two phases", cleared[0], cleared[1]));
+    allowed = real'(hits[0]) / real'(lookups[0]) - real'(cleared[1]) / real'(lookups[1]);
+    $display("with invalidations: %0d of %0d lookups were of windows cleared since they were last cached",
+             cleared[1], lookups[1]);
+    $display("FIGURE inv_cost_allowed_hit_rate %0.3f", allowed);
+  endtask
+
+  // windows of the cleared-set cases: A and B in set 0, D in set 63 before A, C in set 1 after B
+  localparam bit [42:0] WINDOW_A = 43'h040;
+  localparam bit [42:0] WINDOW_B = 43'h080;
+  localparam bit [42:0] WINDOW_C = 43'h081;
+  localparam bit [42:0] WINDOW_D = 43'h03F;
+
+  // one line at entry 0 in two beats
+  function automatic window_decode two_beats(bit [42:0] window);
+    window_decode decode = full_line(rng, window, 0);
+    decode.cut_beats(3);
+    if (decode.beat_sizes.size() != 2)
+      fail($sformatf("window %h is not cut into two beats", window));
+    return decode;
+  endfunction
+
+  // sends a window from cycle at and gives its first beat
+  function automatic fill_beat send_from(window_decode decode, longint at);
+    send_window(decode, at);
+    return beat_queue[beat_queue.size() - decode.beat_sizes.size()];
+  endfunction
+
+  function automatic void expect_taken(fill_beat beat, longint at, string what);
+    if (beat.taken != at)
+      fail($sformatf("%s: first beat taken in cycle %0d, expected %0d", what, beat.taken, at));
+  endfunction
+
+  task automatic expect_lookup(window_decode decode, bit hit, string what);
+    request_item items[$];
+    lookup_all('{decode}, items);
+    expect_hit(items[0], hit, what);
+  endtask
+
+  // commit cycle of a two-beat window, counted from its first beat, with nothing else in the block
+  task automatic commit_offset(output int offset);
+    window_decode probe = two_beats(WINDOW_A);
+    fill_beat first;
+    start_run();
+    first = send_from(probe, cycle + 3);
+    settle();
+    offset = int'(fill_settled - 1 - first.taken);
+    expect_lookup(probe, 1'b1, "window A filled alone");
+  endtask
+
+  // E1 and E2: an invalidation of A, with the flush low or in its own cycle, drops a fill of D in
+  // set 63 and, without the flush, discards D up to the flush while B is cached
+  task automatic set_before_set_zero(int commit, bit flush);
+    string name = flush ? "E2" : "E1";
+    for (int x = 0; x <= commit; x++) begin
+      window_decode first_fill = two_beats(WINDOW_D);
+      window_decode again = two_beats(WINDOW_D);
+      window_decode same_set = two_beats(WINDOW_B);
+      window_decode other = two_beats(WINDOW_C);
+      fill_beat beat;
+      longint start;
+      start_run();
+      start = cycle + 3;
+      beat = send_from(first_fill, start);
+      invalidate(WINDOW_A, start + x);
+      if (flush) begin
+        flush_at(start + x);
+        void'(send_from(again, start + x + 1));
+        settle();
+        expect_lookup(again, 1'b1, $sformatf("%s, X = F+%0d: D sent again from the cycle after the flush", name, x));
+      end else begin
+        settle();
+        void'(send_from(again, cycle + 2));
+        void'(send_from(same_set, cycle + 8));
+        void'(send_from(other, cycle + 14));
+        settle();
+        expect_lookup(again, 1'b0, $sformatf("%s, X = F+%0d: D sent after the invalidation of A, before the flush", name, x));
+        expect_lookup(same_set, 1'b0, $sformatf("%s, X = F+%0d: B sent after the invalidation of A, before the flush", name, x));
+        expect_lookup(other, 1'b1, $sformatf("%s, X = F+%0d: C sent after the invalidation of A, before the flush", name, x));
+        flush_front_end();
+        expect_lookup(first_fill, 1'b0, $sformatf("%s, X = F+%0d: D after the flush", name, x));
+        again = two_beats(WINDOW_D);
+        fill_all('{again});
+        expect_lookup(again, 1'b1, $sformatf("%s, X = F+%0d: D sent after the flush", name, x));
+      end
+      expect_taken(beat, start, $sformatf("%s, X = F+%0d: D", name, x));
+    end
+  endtask
+
+  // E3: an invalidation with a flush in its cycle, after the last beat and before the commit, drops a
+  // fill of the invalidated set and of the set before, and no other. inv_all with a flush in its cycle
+  // drops the fill too, although the flush leaves every set unmarked.
+  task automatic invalidation_with_flush_after_beats(int commit);
+    bit [42:0] filled[4] = '{WINDOW_A, WINDOW_B, WINDOW_A, WINDOW_D};
+    bit [42:0] named[4] = '{WINDOW_A, WINDOW_C, WINDOW_D, WINDOW_A};
+    bit kept[4] = '{1'b0, 1'b0, 1'b1, 1'b0};
+    for (int k = 0; k < 4; k++)
+      for (int x = 2; x < commit; x++) begin
+        window_decode decode = two_beats(filled[k]);
+        fill_beat beat;
+        longint start;
+        start_run();
+        start = cycle + 3;
+        beat = send_from(decode, start);
+        if (k < 3)
+          invalidate(named[k], start + x);
+        else
+          inv_all_at(start + x);
+        flush_at(start + x);
+        settle();
+        expect_taken(beat, start, $sformatf("E3, window %h", filled[k]));
+        expect_lookup(decode, kept[k], $sformatf("E3, X = F+%0d: window %h after %s with a flush", x, filled[k],
+                                                  (k < 3) ? $sformatf("an invalidation of %h", named[k]) : "inv_all"));
+      end
+  endtask
+
+  // E4: after inv_all or invalidate_all without a flush every beat is discarded, fill_ready stays
+  // high, and the window misses after the flush
+  task automatic discard_after_clear_every(int commit);
+    for (int k = 0; k < 4; k++) begin
+      window_decode decode = two_beats((k % 2) ? WINDOW_D : WINDOW_A);
+      string name = (k < 2) ? "inv_all" : "invalidate_all";
+      fill_beat beat;
+      request_item item;
+      longint start;
+      longint send;
+      start_run();
+      wait_cycles(4);
+      if (k < 2) begin
+        start = cycle + 3;
+        send = start + 1;
+        inv_all_at(start);
+      end else begin
+        axi_write(COMMAND, 32'h1);
+        start = command_cycle;
+        send = cycle + 2;
+      end
+      beat = send_from(decode, send);
+      wait_cycles(int'(send - cycle) + commit + 8);
+      for (longint c = start + 1; c < cycle; c++)
+        if (!fill_ready_at(c))
+          fail($sformatf("E4, %s: fill_ready low in cycle %0d, %0d after the clear", name, c, c - start));
+      flush_at(cycle + 2);
+      item = request(decode.window, 0, 0, 1, 31, cycle + 2);
+      wait_quiet();
+      expect_taken(beat, send, $sformatf("E4, %s", name));
+      expect_hit(item, 1'b0, $sformatf("E4, %s: window %h sent after the clear, requested with the flush", name, decode.window));
+    end
+  endtask
+
+  // E5: an invalidation of D, in set 63, leaves a fill of A or B in set 0 to its commit, while D's
+  // beats are discarded up to the flush
+  task automatic fill_beside_invalidation(int commit);
+    for (int k = 0; k < 2; k++)
+      for (int x = 0; x <= commit + 2; x++) begin
+        window_decode decode = two_beats(k ? WINDOW_B : WINDOW_A);
+        window_decode stale = two_beats(WINDOW_D);
+        window_decode fresh = two_beats(WINDOW_D);
+        string name = $sformatf("E5, window %h, X = F+%0d", decode.window, x);
+        fill_beat beat;
+        longint start;
+        start_run();
+        start = cycle + 3;
+        beat = send_from(decode, start);
+        invalidate(WINDOW_D, start + x);
+        settle();
+        expect_taken(beat, start, name);
+        expect_lookup(decode, 1'b1, {name, ": window after an invalidation of D"});
+        void'(send_from(stale, cycle + 2));
+        settle();
+        expect_lookup(stale, 1'b0, {name, ": D sent before the flush"});
+        flush_front_end();
+        expect_lookup(decode, 1'b1, {name, ": window after the flush"});
+        fill_all('{fresh});
+        expect_lookup(fresh, 1'b1, {name, ": D sent after the flush"});
+      end
+  endtask
+
+  // Two invalidations before one flush mark four sets, set 0 with set 63 among them. Beats of those
+  // sets are discarded and beats of the others cached, and after the flush every set is cached again.
+  task automatic two_invalidations_one_flush();
+    int sets[8] = '{63, 0, 19, 20, 1, 18, 21, 40};
+    window_decode marked[$];
+    window_decode released[$];
+    request_item items[$];
+    start_run();
+    invalidate(window_at(5, 0), cycle + 3);
+    invalidate(window_at(6, 20), cycle + 6);
+    wait_cycles(8);
+    foreach (sets[i])
+      marked.push_back(two_beats(window_at(9, sets[i])));
+    fill_all(marked);
+    lookup_all(marked, items);
+    foreach (items[i])
+      expect_hit(items[i], i >= 4, $sformatf("window of set %0d sent after invalidations of sets 0 and 20", sets[i]));
+    flush_front_end();
+    foreach (sets[i])
+      released.push_back(two_beats(window_at(10, sets[i])));
+    fill_all(released);
+    lookup_all(released, items);
+    foreach (items[i])
+      expect_hit(items[i], 1'b1, $sformatf("window of set %0d sent after the flush", sets[i]));
+  endtask
+
+  // An invalidation while a window of its own set is collected drops it, and with a flush in the
+  // invalidation's cycle the same window sent from the next cycle is cached.
+  task automatic collected_window_of_invalidated_set();
+    window_decode collected = two_beats(WINDOW_A);
+    window_decode again = two_beats(WINDOW_A);
+    fill_beat second;
+    longint start;
+    start_run();
+    start = cycle + 3;
+    void'(send_from(collected, start));
+    second = beat_queue[$];
+    second.not_before = start + 6;
+    invalidate(WINDOW_B, start + 2);
+    settle();
+    flush_front_end();
+    expect_lookup(collected, 1'b0, "window of set 0 collected at an invalidation of set 0");
+    start = cycle + 3;
+    invalidate(WINDOW_A, start);
+    flush_at(start);
+    void'(send_from(again, start + 1));
+    settle();
+    expect_lookup(again, 1'b1, "window of the invalidated set sent from the cycle after a flush in the invalidation's cycle");
+  endtask
+
+  // An invalidation of B in every cycle from A's first beat to A's commit, with the flush low, drops
+  // A in set 0 with B, and beats of A and B are discarded up to the flush while C in set 1 is cached.
+  task automatic own_set_of_collected_window(int commit);
+    for (int x = 0; x <= commit; x++) begin
+      window_decode collected = two_beats(WINDOW_A);
+      window_decode again = two_beats(WINDOW_A);
+      window_decode same_set = two_beats(WINDOW_B);
+      window_decode other = two_beats(WINDOW_C);
+      string name = $sformatf("A with B invalidated at F+%0d", x);
+      fill_beat beat;
+      longint start;
+      start_run();
+      start = cycle + 3;
+      beat = send_from(collected, start);
+      invalidate(WINDOW_B, start + x);
+      settle();
+      expect_taken(beat, start, name);
+      expect_lookup(collected, 1'b0, {name, ": A before the flush"});
+      void'(send_from(again, cycle + 2));
+      void'(send_from(same_set, cycle + 8));
+      void'(send_from(other, cycle + 14));
+      settle();
+      expect_lookup(again, 1'b0, {name, ": A sent again before the flush"});
+      expect_lookup(same_set, 1'b0, {name, ": B sent before the flush"});
+      expect_lookup(other, 1'b1, {name, ": C sent before the flush"});
+      flush_front_end();
+      again = two_beats(WINDOW_A);
+      fill_all('{again});
+      expect_lookup(again, 1'b1, {name, ": A sent after the flush"});
+    end
+  endtask
+
+  task automatic test_cleared_sets();
+    int commit;
+    commit_offset(commit);
+    $display("commit of a two-beat window %0d cycles after its first beat", commit);
+    set_before_set_zero(commit, 1'b0);
+    set_before_set_zero(commit, 1'b1);
+    invalidation_with_flush_after_beats(commit);
+    discard_after_clear_every(commit);
+    fill_beside_invalidation(commit);
+    two_invalidations_one_flush();
+    collected_window_of_invalidated_set();
+    own_set_of_collected_window(commit);
+    finish_checks();
   endtask
