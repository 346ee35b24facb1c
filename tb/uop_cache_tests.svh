// tests, included into the body of uop_cache_tb

  task automatic run_test(string name);
    case (name)
      "workload":        test_workload();
      "fill_rules":      test_fill_rules();
      "chains":          test_chains();
      "invalidate":      test_invalidate();
      "flush":           test_flush();
      "backpressure":    test_backpressure();
      "axi":             test_axi();
      "resets":          test_resets();
      "races":           test_races();
      "protocol_models": test_protocol_models();
      "random":          test_random();
      "inv_cost":        test_inv_cost();
      default:           fail($sformatf("no test named %s", name));
    endcase
  endtask

  // shared checks
  function automatic void expect_equal(string what, longint seen, longint expected);
    if (seen != expected)
      fail($sformatf("%s: %0d, expected %0d", what, seen, expected));
  endfunction

  function automatic void expect_hit(request_item item, bit hit, string what);
    if (item.record == null)
      fail($sformatf("%s: the request was never accepted", what));
    else if (!item.record.answered)
      fail($sformatf("%s: the request was never answered", what));
    else if (item.record.hit != hit)
      fail($sformatf("%s: %s, expected a %s", what, item.record.hit ? "hit" : "miss", hit ? "hit" : "miss"));
  endfunction

  // The core flushes its front end after every invalidation. Until then the decoders' beats are
  // discarded, so a test flushes before it sends windows again.
  task automatic flush_front_end();
    flush_at(cycle + 2);
    wait_cycles(4);
  endtask

  // fill every window, then wait for the commits
  task automatic fill_all(window_decode decodes[$]);
    foreach (decodes[i])
      send_window(decodes[i]);
    settle(3000 + 20 * decodes.size());
  endtask

  // one explicit request a window, each ending miss mode
  task automatic lookup_all(window_decode decodes[$], output request_item items[$]);
    items.delete();
    foreach (decodes[i])
      items.push_back(request(decodes[i].window, decodes[i].entry, 0, 1));
    wait_quiet();
  endtask

  // one explicit request at the entry of every line of every window
  task automatic lookup_every_line(window_decode decodes[$], output request_item items[$]);
    items.delete();
    foreach (decodes[i])
      foreach (decodes[i].lines[l])
        items.push_back(request(decodes[i].window, decodes[i].lines[l].entry, 0, 1));
    wait_quiet();
  endtask

  // A with three lines accepted in cycle c, B with one line in c + 1
  task automatic chain_then_request(window_decode chain, window_decode single,
                                    output request_item first, output request_item second);
    longint start;
    wait_quiet();
    wait_cycles(12);
    start = cycle + 2;
    first = request(chain.window, chain.entry, 0, 1, 31, start);
    second = request(single.window, single.entry, 0, 0, 31, start + 1);
    wait_quiet();
  endtask

  // port timing of the chain case in the interface's chain table
  function automatic void check_chain_table(request_item first, request_item second, window_decode chain);
    longint start;
    int line1;
    int line2;
    if (first.record == null || second.record == null || !first.record.answered || !second.record.answered) begin
      fail("chain table: a request was not answered");
      return;
    end
    start = first.record.accepted;
    line1 = chain.lines[0].slots.size();
    line2 = line1 + chain.lines[1].slots.size();
    expect_equal("chain table: cycle B is accepted, counted from A", second.record.accepted - start, 1);
    expect_equal("chain table: cycle of A's response", first.record.answered_at - start, 2);
    expect_equal("chain table: cycle of B's response", second.record.answered_at - start, 5);
    if (ready_at(start + 2) || ready_at(start + 3))
      fail("chain table: pred_ready high in cycle 2 or 3 while B waits in the skid register");
    if (!ready_at(start + 4))
      fail("chain table: pred_ready low in cycle 4");
    if (first.record.uop_shown.size() != first.record.uops_expected || second.record.uop_shown.size() == 0) begin
      fail("chain table: micro-ops missing at the queue output");
      return;
    end
    expect_equal("chain table: cycle of A's first line", first.record.uop_shown[0] - start, 3);
    expect_equal("chain table: cycle of A's second line", first.record.uop_shown[line1] - start, 4);
    expect_equal("chain table: cycle of A's third line", first.record.uop_shown[line2] - start, 5);
    expect_equal("chain table: cycle of B's first line", second.record.uop_shown[0] - start, 6);
  endfunction

  // sustained hits, the six-cycle bound and a mixed tail for the power run
  task automatic test_workload();
    window_decode hit_windows[$];
    window_decode extra[$];
    window_decode chain;
    window_decode single;
    request_item first;
    request_item second;
    bit [42:0] base = window_at(37'h0_1234, 0);
    bit [4:0] entry = 0;
    int windows = 96;
    int passes = 3;
    real rate;
    longint span;

    start_run();
    for (int i = 0; i < windows; i++) begin
      window_decode decode = full_line(rng, base + 43'(i), entry, 36);
      hit_windows.push_back(decode);
      entry = 5'(decode.end_offset - 32);
    end
    chain = three_lines(rng, window_at(37'h0_2000, 40), 0);
    single = full_line(rng, window_at(37'h0_2001, 41), 0);

    // cold misses while the decoders fill
    foreach (hit_windows[i]) begin
      void'(request(hit_windows[i].window, hit_windows[i].entry, 0, 1, 31, cycle + 3 * i));
      send_window(hit_windows[i], cycle + 3 * i + 4);
    end
    void'(request(chain.window, 0, 0, 1));
    void'(request(single.window, 0, 0, 1));
    send_window(chain);
    send_window(single);
    settle();

    // sustained hit phase
    measuring = 1'b1;
    check_pipelined = 1'b1;
    for (int pass = 0; pass < passes; pass++)
      foreach (hit_windows[i]) begin
        request_item item = request(hit_windows[i].window, hit_windows[i].entry, i > 0, pass == 0 && i == 0);
        item.measured = 1'b1;
      end
    wait_quiet();
    measuring = 1'b0;
    check_pipelined = 1'b0;
    span = measure_last - measure_first + 1;
    expect_equal("micro-ops taken in the hit phase", measure_uops, windows * passes * 6);
    rate = (span > 0) ? real'(measure_uops) / real'(span) : 0.0;
    $display("hit phase: %0d micro-ops in %0d cycles", measure_uops, span);
    $display("FIGURE hit_uops_per_cycle %0.3f", rate);
    if (rate < 6.0)
      fail($sformatf("hit_uops_per_cycle %0.3f is below 6.0", rate));

    // latency behind a three-line chain
    chain_then_request(chain, single, first, second);
    check_chain_table(first, second, chain);
    if (second.record != null && second.record.uop_shown.size() > 0) begin
      longint latency = second.record.uop_shown[0] - second.record.accepted + 1;
      $display("FIGURE fetch_to_uop_cycles %0d", latency);
      if (latency > 6)
        fail($sformatf("fetch_to_uop_cycles %0d is above 6", latency));
    end

    // mixed tail: misses, fills, stalls and invalidations
    for (int i = 0; i < 24; i++)
      extra.push_back(random_window(rng, window_at(37'h0_3000 + 37'(i / 16), 16 + i % 16), 0));
    ren_ready_percent = 70;
    foreach (extra[i]) begin
      void'(request(extra[i].window, 0, 0, 1, 31, cycle + 2 * i));
      send_window(extra[i], cycle + 2 * i + 3);
    end
    settle();
    for (int i = 0; i < 48; i++) begin
      int pick = rng.below(extra.size());
      void'(request(extra[pick].window, 0, 0, 1, 5'(rng.range(8, 31)), cycle + i));
      if (i % 12 == 5)
        invalidate(hit_windows[rng.below(windows)].window, cycle + i);
    end
    finish_checks();
  endtask

  // the model against the tag words that the specification gives for its two-line example
  function automatic void check_example_packing(window_decode decode);
    int kinds[2][$];
    kinds[0] = '{1, 2, 3, 2, 1};
    kinds[1] = '{1, 1, 1, 1, 1};
    if (decode.beat_sizes.size() != 2 || decode.beat_sizes[0] != 5 || decode.beat_sizes[1] != 5)
      fail("the example window is not cut into two beats of five slots");
    if (decode.lines.size() != 2) begin
      fail($sformatf("the model packs the example window into %0d lines, not 2", decode.lines.size()));
      return;
    end
    expect_equal("entry of the example's line 0", decode.lines[0].entry, 4);
    expect_equal("end of the example's line 0", decode.lines[0].end_offset, 23);
    expect_equal("entry of the example's line 1", decode.lines[1].entry, 23);
    expect_equal("end of the example's line 1", decode.lines[1].end_offset, 33);
    for (int l = 0; l < 2; l++) begin
      expect_equal($sformatf("slots of the example's line %0d", l), decode.lines[l].slots.size(), 5);
      foreach (decode.lines[l].slots[k]) begin
        int first = decode.lines[0].slots.size() * l;
        int kind = decode.lines[l].slots[k].imm_high ? 3 : (decode.kind_of(first + k) == 2) ? 2 : 1;
        if (k < kinds[l].size())
          expect_equal($sformatf("kind of slot %0d of the example's line %0d", k, l), kind, kinds[l][k]);
      end
    end
  endfunction

  // each line rule, the four-line rule and its eviction count
  task automatic test_fill_rules();
    window_decode cases[$];
    window_decode decode;
    window_builder builder;
    window_decode crossing;
    window_decode next_window;
    window_decode three;
    window_decode late;
    window_decode four;
    window_decode pair_first;
    window_decode pair_second;
    window_decode short_first;
    window_decode short_second;
    window_decode overlap_late;
    window_decode overlap_first;
    window_decode full_set[$];
    window_decode ninth;
    request_item items[$];
    request_item item;
    bit [31:0] value;
    int tag = 37'h0_0400;
    int hits;

    start_run();

    // two branches
    builder = new_builder(rng, window_at(tag, 1), 0);
    builder.add(SIMPLE, 3);
    builder.add(BRANCH, 3);
    builder.add(SIMPLE, 3);
    builder.add(BRANCH, 3);
    builder.add(SIMPLE, 3);
    builder.add(WITH_IMM, 20);
    cases.push_back(builder.finish(4));

    // an unconditional branch
    builder = new_builder(rng, window_at(tag, 2), 2);
    builder.add(SIMPLE, 4);
    builder.add(UNCOND, 4);
    builder.add(SIMPLE, 4);
    builder.add(SIMPLE, 20);
    cases.push_back(builder.finish(6));

    // microcoded instructions take whole lines
    builder = new_builder(rng, window_at(tag, 3), 0);
    builder.add(SIMPLE, 4);
    builder.add(MICROCODED, 4, 3);
    builder.add(SIMPLE, 30);
    cases.push_back(builder.finish(6));

    builder = new_builder(rng, window_at(tag, 4), 0);
    builder.add(MICROCODED, 6, 6);
    builder.add(BRANCH, 30);
    cases.push_back(builder.finish(6));

    builder = new_builder(rng, window_at(tag, 5), 0);
    builder.add(SIMPLE, 5);
    builder.add(MICROCODED, 6, 7);
    builder.add(SIMPLE, 30);
    cases.push_back(builder.finish(6));

    // 64-bit immediates in two slots
    builder = new_builder(rng, window_at(tag, 6), 0);
    builder.add(SIMPLE, 2);
    builder.add(SIMPLE, 2);
    builder.add(SIMPLE, 2);
    builder.add(SIMPLE, 2);
    builder.add(WITH_IMM64, 10);
    builder.add(WITH_IMM64, 10);
    builder.add(SIMPLE, 10);
    cases.push_back(builder.finish(6));

    builder = new_builder(rng, window_at(tag, 7), 1);
    builder.add(SIMPLE, 2);
    builder.add(SIMPLE, 2);
    builder.add(SIMPLE, 2);
    builder.add(SIMPLE, 2);
    builder.add(SIMPLE, 2);
    builder.add(WITH_IMM64, 10);
    builder.add(BRANCH_IMM, 20);
    cases.push_back(builder.finish(3));

    // three immediate fields
    builder = new_builder(rng, window_at(tag, 8), 0);
    builder.add(WITH_IMM, 3);
    builder.add(WITH_IMM, 3);
    builder.add(WITH_IMM64, 3);
    builder.add(WITH_IMM, 3);
    builder.add(SIMPLE, 30);
    cases.push_back(builder.finish(6));

    // the example of the specification: a window of two lines from byte 4
    builder = new_builder(rng, window_at(tag, 9), 4);
    builder.add(SIMPLE, 3);
    builder.add(WITH_IMM64, 10);
    builder.add(WITH_IMM, 4);
    builder.add(BRANCH, 2);
    builder.add(TWO_UOPS, 3, 2);
    builder.add(BRANCH, 2);
    builder.add(TWO_UOPS, 5, 2);
    builder.decode.slots[$].branch = 1'b1;
    builder.decode.slots[$].uncond = 1'b1;
    decode = builder.finish(5);
    check_example_packing(decode);
    cases.push_back(decode);

    // an instruction that crosses into the next window
    builder = new_builder(rng, window_at(tag, 10), 0);
    builder.add(SIMPLE, 8);
    builder.add(WITH_IMM, 8);
    builder.add(SIMPLE, 13);
    builder.add(TWO_UOPS, 9, 2);
    crossing = builder.finish(6);
    next_window = full_line(rng, window_at(tag, 11), 5'(crossing.end_offset - 32));
    cases.push_back(crossing);
    cases.push_back(next_window);

    // three lines, and entries in the middle of the chain
    three = three_lines(rng, window_at(tag, 12), 2);
    cases.push_back(three);

    fill_all(cases);
    lookup_all(cases, items);
    foreach (cases[i])
      expect_hit(items[i], cases[i].status == PACK_OK, $sformatf("rule window %0d", i));

    // crossing window answered, then the next window in sequence
    item = request(crossing.window, 0, 0, 1);
    item = request(next_window.window, 0, 1, 0);
    wait_quiet();
    expect_hit(item, 1'b1, "sequential request after a window that crossed into the next");

    // mid-chain entries and the exit mask
    item = request(three.window, three.lines[1].entry, 0, 1);
    item = request(three.window, three.lines[2].entry, 0, 1);
    item = request(three.window, three.entry, 0, 1, three.lines[1].slots[1].offset);
    item = request(three.window, three.lines[2].entry, 0, 0);
    item = request(three.window, three.entry, 0, 1, three.lines[0].slots[0].offset);
    item = request(three.window, three.lines[1].entry, 0, 0);
    wait_quiet();
    expect_hit(item, 1'b1, "explicit request after a hit that ended past its exit");

    // four lines: the window's line at entry 24 goes, and nothing is written
    late = full_line(rng, window_at(tag, 13), 26, 36);
    builder = new_builder(rng, window_at(tag, 13), 0);
    for (int i = 0; i < 8; i++)
      builder.add(BRANCH, 3);
    four = builder.finish(6);
    fill_all('{late});
    send_window(four);
    settle();
    lookup_all('{late, four}, items);
    expect_hit(items[0], 1'b0, "line of a window that then needed four lines");
    expect_hit(items[1], 1'b0, "window of four lines");

    // two lines in the set and two new ones make four
    pair_first = two_lines(rng, window_at(tag, 14), 0);
    pair_second = two_lines(rng, window_at(tag, 14), 12);
    fill_all('{pair_first});
    send_window(pair_second);
    settle();
    lookup_all('{pair_first, pair_second}, items);
    expect_hit(items[0], 1'b0, "old lines of a window that would exceed three");
    expect_hit(items[1], 1'b0, "new lines of a window that would exceed three");

    // two short chains of one window
    builder = new_builder(rng, window_at(tag, 15), 0);
    builder.add(SIMPLE, 3);
    builder.add(WITH_IMM, 4);
    builder.add(UNCOND, 3);
    short_first = builder.finish(6);
    builder = new_builder(rng, window_at(tag, 15), 16);
    builder.add(SIMPLE, 5);
    builder.add(BRANCH, 5);
    builder.add(SIMPLE, 10);
    short_second = builder.finish(6);
    fill_all('{short_first, short_second});
    lookup_all('{short_first, short_second}, items);
    expect_hit(items[0], 1'b1, "first of two chains in one window");
    expect_hit(items[1], 1'b1, "second of two chains in one window");

    // one window filled twice: the second copy is dropped
    decode = random_window(rng, window_at(tag, 16), 0, 2);
    send_window(decode);
    send_window(decode);
    settle();
    lookup_all('{decode}, items);
    expect_hit(items[0], 1'b1, "window filled twice");

    // a later line of a new fill starts where a cached line starts: the window goes
    builder = new_builder(rng, window_at(tag, 17), 0);
    builder.add(SIMPLE, 4);
    builder.add(BRANCH, 4);
    builder.add(SIMPLE, 4);
    builder.add(BRANCH, 4);
    builder.add(SIMPLE, 4);
    builder.add(WITH_IMM, 14);
    overlap_first = builder.finish(6);
    overlap_late = new(overlap_first.window, 16);
    for (int i = 4; i < overlap_first.slots.size(); i++)
      overlap_late.slots.push_back(overlap_first.slots[i]);
    overlap_late.end_offset = overlap_first.end_offset;
    overlap_late.pack();
    overlap_late.cut_beats(6);
    fill_all('{overlap_late});
    send_window(overlap_first);
    settle();
    lookup_all('{overlap_late, overlap_first}, items);
    expect_hit(items[0], 1'b0, "line at entry 16 after a fill whose second line starts at 16");
    expect_hit(items[1], 1'b0, "fill whose second line starts at a cached entry");

    // A jump to byte 12 misses and caches a one-line window entered there. Entered at byte 0, the
    // window packs into lines at 0 and 12, so allocation rule 3 clears the line at 12 and writes
    // neither. Requests at 12 in every free slot around that fill must each see one line or none.
    // A later fill caches both entries.
    begin
      window_decode from_zero;
      window_decode from_twelve;
      request_item probes[$];
      bit [31:0] evicted_before;
      bit [31:0] evicted_after;
      longint start;

      builder = new_builder(rng, window_at(tag, 25), 0);
      builder.add(SIMPLE, 3);
      builder.add(WITH_IMM, 4);
      builder.add(BRANCH, 3);
      builder.add(BRANCH, 2);
      builder.add(SIMPLE, 4);
      builder.add(WITH_IMM, 6);
      builder.add(SIMPLE, 8);
      builder.add(SIMPLE, 8);
      from_zero = builder.finish(6);
      from_twelve = new(from_zero.window, 12);
      foreach (from_zero.slots[i])
        if (from_zero.slots[i].offset >= 12)
          from_twelve.slots.push_back(from_zero.slots[i]);
      from_twelve.end_offset = from_zero.end_offset;
      from_twelve.pack();
      from_twelve.cut_beats(6);
      expect_equal("lines of the window entered at byte 0", from_zero.lines.size(), 2);
      expect_equal("entry of its second line", from_zero.lines[1].entry, 12);
      expect_equal("lines of the window entered at byte 12", from_twelve.lines.size(), 1);

      items.delete();
      items.push_back(request(from_zero.window, 12, 0, 1));
      send_window(from_twelve, cycle + 4);
      settle();
      items.push_back(request(from_zero.window, 12, 0, 1));
      wait_quiet();
      expect_hit(items[0], 1'b0, "jump to byte 12 of a window not yet cached");
      expect_hit(items[1], 1'b1, "byte 12 after the fill entered there");

      axi_read(EVICT_LO, evicted_before);
      items.delete();
      items.push_back(request(from_zero.window, 0, 0, 1));
      wait_quiet();
      start = cycle + 4;
      send_window(from_zero, start);
      for (int i = 0; i < 24; i++)
        probes.push_back(request(from_zero.window, 12, 0, 1, 31, start + i));
      settle();
      axi_read(EVICT_LO, evicted_after);
      expect_hit(items[0], 1'b0, "byte 0 before the window is filled from there");
      foreach (probes[i])
        if (probes[i].record == null || !probes[i].record.answered)
          fail($sformatf("request %0d at byte 12 during the fill from byte 0 was not answered", i));
      lookup_all('{from_zero, from_twelve}, items);
      expect_hit(items[0], 1'b0, "byte 0 after the fill whose second line starts at the cached byte 12");
      expect_hit(items[1], 1'b0, "byte 12 after that fill");
      expect_equal("lines counted as evicted by that fill", evicted_after - evicted_before, 1);

      fill_all('{from_zero});
      lookup_all('{from_zero, from_twelve}, items);
      foreach (items[i]) begin
        expect_hit(items[i], 1'b1, $sformatf("byte %0d after the window is filled again", items[i].addr[4:0]));
        if (items[i].record != null && items[i].record.answered)
          expect_equal("end offset after the second fill", items[i].record.offset, from_zero.end_offset);
      end
    end

    // windows discarded while they are collected: an instruction split across beats, one
    // that needs four immediate fields, and a beat of another window before fill_last
    begin
      window_decode split;
      window_decode microcode_split;
      window_decode wide;
      window_decode cut_short;
      window_decode cutting_in;
      window_decode after;
      fill_beat beat;

      builder = new_builder(rng, window_at(tag, 19), 0);
      builder.add(SIMPLE, 3);
      builder.add(SIMPLE, 3);
      builder.add(TWO_UOPS, 3, 2);
      builder.add(SIMPLE, 30);
      split = builder.finish(6);
      split.beat_sizes = '{3, 2};

      builder = new_builder(rng, window_at(tag, 20), 0);
      builder.add(SIMPLE, 3);
      builder.add(MICROCODED, 4, 4);
      builder.add(SIMPLE, 30);
      microcode_split = builder.finish(6);
      microcode_split.beat_sizes = '{3, 3};

      builder = new_builder(rng, window_at(tag, 21), 0);
      builder.add(SIMPLE, 3);
      builder.add(TWO_UOPS, 4, 4);
      builder.add(SIMPLE, 30);
      wide = builder.finish(6);
      for (int i = 1; i <= 4; i++)
        wide.slots[i].imm = rng.nonzero32();

      cut_short = three_lines(rng, window_at(tag, 22), 0);
      cut_short.cut_beats(3);
      cutting_in = full_line(rng, window_at(tag, 23), 0);
      after = full_line(rng, window_at(tag, 24), 0);

      send_window(split);
      send_window(microcode_split);
      send_window(wide);
      beat = new();
      beat.decode = cut_short;
      beat.first_slot = 0;
      beat.count = cut_short.beat_sizes[0];
      beat.last = 1'b0;
      beat.not_before = 0;
      beat_queue.push_back(beat);
      send_window(cutting_in);
      send_window(after);
      settle();
      lookup_all('{split, microcode_split, wide, cut_short, cutting_in, after}, items);
      expect_hit(items[0], 1'b0, "window with an instruction split across beats");
      expect_hit(items[1], 1'b1, "window with a microcoded instruction split across beats");
      expect_hit(items[2], 1'b0, "window with an instruction of four immediate fields");
      expect_hit(items[3], 1'b0, "window cut short by a beat of another window");
      expect_hit(items[4], 1'b0, "window whose beats came before the last beat of another");
      expect_hit(items[5], 1'b1, "window after two discarded ones");
    end

    // a line opened at slot 2 to 5 of a beat carries a branch from its last slot into the next beat
    begin
      window_decode carried[$];
      for (int open = 2; open <= 5; open++) begin
        builder = new_builder(rng, window_at(tag + 40, 49 + open), 0);
        for (int i = 0; i < open - 1; i++)
          builder.add(SIMPLE, 2);
        builder.add(UNCOND, 2);
        for (int i = open; i < 5; i++)
          builder.add(i == 3 ? WITH_IMM : SIMPLE, 2);
        builder.add(BRANCH, 2);
        builder.add(BRANCH, 2);
        builder.add(SIMPLE, 2);
        builder.add(SIMPLE, 20);
        carried.push_back(builder.finish(6));
        carried[$].beat_sizes = '{6, 3};
        carried[$].pack();
      end
      fill_all(carried);
      lookup_all(carried, items);
      foreach (items[i])
        expect_hit(items[i], 1'b1, "window whose line carries a branch across beats");
      lookup_every_line(carried, items);
      foreach (items[i])
        expect_hit(items[i], 1'b1, "line of a window whose line carries a branch across beats");
    end

    // A third line opened at slot 0 to 4 of the second beat, whose first three instructions take all
    // three immediate fields, and the window with the third line opened at slot 0 in beats of one
    // to five slots, so that each field and slot of the third line is written from several beat slots
    begin
      window_decode third[$];
      for (int open = 0; open <= 9; open++) begin
        int start_slot = (open <= 4) ? open : 0;
        instruction_kind_t last_kinds[$];
        builder = new_builder(rng, window_at(tag + 56, 30 + open), 0);
        builder.add(SIMPLE, 2);
        builder.add(BRANCH, 2);
        builder.add(SIMPLE, 2);
        builder.add(BRANCH, 2);
        builder.add(SIMPLE, 2);
        builder.add((start_slot == 0) ? UNCOND : SIMPLE, 2);
        for (int i = 0; i < start_slot; i++)
          builder.add((i == start_slot - 1) ? UNCOND : SIMPLE, 1);
        last_kinds = '{WITH_IMM, WITH_IMM, WITH_IMM};
        for (int i = start_slot + 3; i < 6; i++)
          last_kinds.push_back(SIMPLE);
        foreach (last_kinds[i])
          builder.add(last_kinds[i], (i == last_kinds.size() - 1) ? 33 - builder.next_offset : 2);
        third.push_back(builder.finish(6));
        if (open > 4)
          third[$].cut_beats(open - 4);
        expect_equal("lines of a window with a third line of three immediate fields", third[$].lines.size(), 3);
        expect_equal("immediate fields of its third line", third[$].lines[2].imm_fields, 3);
      end
      fill_all(third);
      lookup_every_line(third, items);
      foreach (items[i])
        expect_hit(items[i], 1'b1, "line of a window whose third line has three immediate fields");
    end

    // three full lines, the first cut short at every length, in beats of every size, a window a set
    axi_write(COMMAND, 32'h1);
    wait_cycles(8);
    flush_front_end();
    begin
      window_decode aligned[$];
      for (int first = 1; first <= 6; first++)
        for (int size = 1; size <= 6; size++) begin
          builder = new_builder(rng, window_at(tag + 48, 6 * (first - 1) + size - 1), 0);
          for (int i = 0; i < first; i++)
            builder.add((i == first - 1 && first < 6) ? UNCOND : ((i % 3 == 1) ? WITH_IMM : SIMPLE), 1);
          for (int i = 0; i < 12; i++)
            builder.add((i % 4 == 2) ? WITH_IMM : SIMPLE, 1);
          builder.add(SIMPLE, 32 - builder.next_offset + rng.range(0, 3));
          aligned.push_back(builder.finish(6));
          aligned[$].cut_beats(size);
          aligned[$].pack();
        end
      fill_all(aligned);
      lookup_all(aligned, items);
      foreach (items[i])
        expect_hit(items[i], aligned[i].status == PACK_OK, "three full lines in beats of one size");
      axi_write(COMMAND, 32'h1);
      wait_cycles(8);
      flush_front_end();
    end

    // random windows cut into random beats, two to a set
    begin
      window_decode mixed[$];
      for (int i = 0; i < 48; i++) begin
        window_decode decode = random_window(rng, window_at(tag + 32 + i / 24, 26 + i % 24), 0, 3);
        decode.cut_beats(rng.range(1, 6));
        decode.pack();
        mixed.push_back(decode);
      end
      fill_all(mixed);
      lookup_all(mixed, items);
      foreach (items[i])
        expect_hit(items[i], mixed[i].status == PACK_OK, "random window cut into random beats");
    end

    // fills discarded while fill_enable is 0
    axi_write(CTRL, 32'h1);
    wait_cycles(8);
    decode = random_window(rng, window_at(tag, 18), 0, 3);
    fill_all('{decode});
    axi_write(CTRL, 32'h3);
    wait_cycles(8);
    lookup_all('{decode}, items);
    expect_hit(items[0], 1'b0, "window filled while fill_enable was 0");

    // a full set of one-line windows and a ninth: exactly one window leaves
    for (int i = 0; i < 8; i++)
      full_set.push_back(full_line(rng, window_at(tag + 1 + i, 50), 0));
    ninth = full_line(rng, window_at(tag + 9, 50), 0);
    fill_all(full_set);
    lookup_all(full_set, items);
    send_window(ninth);
    settle();
    lookup_all('{ninth}, items);
    expect_hit(items[0], 1'b1, "ninth window of a full set");
    lookup_all(full_set, items);
    hits = 0;
    foreach (items[i])
      if (items[i].record != null && items[i].record.hit)
        hits++;
    expect_equal("windows of the full set still cached after a ninth", hits, 7);

    finish_checks();
    axi_read(EVICT_LO, value);
    $display("evictions counted: %0d", value);
  endtask

  // chains, sequential requests, miss mode and the skid register
  task automatic test_chains();
    window_decode q0;
    window_decode q1;
    window_decode q2;
    window_decode q3;
    window_decode p;
    window_decode x;
    window_decode x_next_seq;
    window_decode x_next_zero;
    window_decode short_chain;
    window_decode b;
    window_decode c;
    window_decode d;
    window_builder builder;
    request_item items[$];
    request_item item;
    request_item first;
    request_item second;
    int tag = 37'h0_0800;

    start_run();
    q0 = three_lines(rng, window_at(tag, 20), 0);
    q1 = two_lines(rng, window_at(tag, 21), 5'(q0.end_offset - 32));
    q2 = full_line(rng, window_at(tag, 22), 5'(q1.end_offset - 32), 36);
    q3 = three_lines(rng, window_at(tag, 23), 5'(q2.end_offset - 32));
    do
      p = full_line(rng, window_at(tag, 30), 0, 39);
    while (p.end_offset == 32);
    x = full_line(rng, window_at(tag, 31), 0);
    x_next_seq = full_line(rng, window_at(tag, 32), 5'(p.end_offset - 32));
    x_next_zero = full_line(rng, window_at(tag, 32), 0);
    builder = new_builder(rng, window_at(tag, 33), 0);
    builder.add(SIMPLE, 3);
    builder.add(WITH_IMM, 5);
    builder.add(UNCOND, 3);
    short_chain = builder.finish(6);
    b = two_lines(rng, window_at(tag, 34), 0);
    c = full_line(rng, window_at(tag, 35), 0);
    d = full_line(rng, window_at(tag, 36), 0);

    // x stays out of the cache
    fill_all('{q0, q1, q2, q3, p, x_next_seq, x_next_zero, short_chain, b, c, d});

    // a sequential run of chains of three, two, one and three lines, back to back
    items.delete();
    items.push_back(request(q0.window, 0, 0, 1));
    items.push_back(request(q1.window, 0, 1, 0));
    items.push_back(request(q2.window, 0, 1, 0));
    items.push_back(request(q3.window, 0, 1, 0));
    items.push_back(request(q0.window, 0, 0, 0));
    items.push_back(request(q1.window, 0, 1, 0));
    wait_quiet();
    foreach (items[i])
      expect_hit(items[i], 1'b1, $sformatf("sequential chain request %0d", i));

    // the same run with gaps between the requests
    for (int gap = 1; gap <= 4; gap++) begin
      items.delete();
      items.push_back(request(q0.window, 0, 0, 1, 31, cycle + 2));
      items.push_back(request(q1.window, 0, 1, 0, 31, cycle + 2 + gap));
      items.push_back(request(q2.window, 0, 1, 0, 31, cycle + 2 + 2 * gap));
      items.push_back(request(q3.window, 0, 1, 0, 31, cycle + 2 + 3 * gap));
      wait_quiet();
      foreach (items[i])
        expect_hit(items[i], 1'b1, $sformatf("sequential chain request %0d, gap %0d", i, gap));
    end

    // a miss, then sequential requests: every one misses until a restart
    items.delete();
    items.push_back(request(p.window, 0, 0, 1));
    items.push_back(request(x.window, 0, 0, 0));
    items.push_back(request(x_next_seq.window, 0, 1, 0));
    items.push_back(request(q1.window, 0, 1, 0));
    items.push_back(request(q2.window, q2.entry, 0, 0));
    items.push_back(request(q0.window, 0, 0, 1));
    items.push_back(request(q1.window, 0, 1, 0));
    wait_quiet();
    expect_hit(items[0], 1'b1, "window before the miss");
    expect_hit(items[2], 1'b0, "sequential request after a miss, with a line at the old offset");
    expect_hit(items[3], 1'b0, "second sequential request in miss mode");
    expect_hit(items[4], 1'b0, "explicit request in miss mode");
    expect_hit(items[5], 1'b1, "restart after miss mode");
    expect_hit(items[6], 1'b1, "sequential request after the restart");

    // a chain that stops before the predicted exit
    items.delete();
    items.push_back(request(short_chain.window, 0, 0, 1));
    items.push_back(request(x_next_zero.window, 0, 1, 0));
    items.push_back(request(q2.window, q2.entry, 0, 0));
    items.push_back(request(short_chain.window, 0, 0, 1, 5'(short_chain.end_offset - 1)));
    items.push_back(request(q0.window, 0, 0, 0));
    items.push_back(request(short_chain.window, 0, 0, 0, 5'(short_chain.end_offset - 1)));
    items.push_back(request(x_next_zero.window, 0, 1, 0));
    items.push_back(request(q0.window, 0, 0, 0));
    items.push_back(request(q0.window, 0, 0, 1));
    wait_quiet();
    expect_hit(items[0], 1'b1, "short chain");
    expect_hit(items[1], 1'b0, "sequential request after a short chain");
    expect_hit(items[2], 1'b0, "explicit request after a short chain");
    expect_hit(items[3], 1'b1, "short chain with its exit inside");
    expect_hit(items[4], 1'b1, "explicit request after a chain that covers its exit");
    expect_hit(items[6], 1'b0, "sequential request after a chain that ended inside its window");
    expect_hit(items[7], 1'b0, "explicit request after that miss");
    expect_hit(items[8], 1'b1, "restart");

    // a request behind each chain length, every cycle
    for (int shape = 0; shape < 3; shape++) begin
      window_decode head = (shape == 0) ? q0 : (shape == 1) ? b : c;
      items.delete();
      wait_cycles(6);
      items.push_back(request(head.window, head.entry, 0, 1, 31, cycle + 2));
      items.push_back(request(d.window, 0, 0, 0, 31, cycle + 3));
      items.push_back(request(c.window, 0, 0, 0, 31, cycle + 4));
      items.push_back(request(head.window, head.entry, 0, 0, 31, cycle + 5));
      items.push_back(request(b.window, 0, 0, 0, 31, cycle + 6));
      wait_quiet();
      foreach (items[i])
        expect_hit(items[i], 1'b1, $sformatf("request %0d behind a chain of shape %0d", i, shape));
    end

    // chain table
    chain_then_request(q0, d, first, second);
    check_chain_table(first, second, q0);
    finish_checks();
  endtask

  // five instructions from byte 0, the last a five-byte one with an immediate from byte 30 to 34
  function automatic window_decode crossing_at_30(bit [42:0] window);
    window_builder builder = new_builder(rng, window, 0);
    builder.add(SIMPLE, 6);
    builder.add(WITH_IMM, 8);
    builder.add(SIMPLE, 8);
    builder.add(BRANCH, 8);
    builder.add(WITH_IMM, 5);
    return builder.finish(6);
  endfunction

  // An instruction from byte 30 of W to byte 34 of W+1 is cached with W, in the set before that of
  // W+1, so an invalidation of W+1 clears W too. W is then filled from the new bytes.
  task automatic crossing_invalidation(int tag);
    bit [42:0] w = window_at(tag, 30);
    window_decode crossing = crossing_at_30(w);
    window_decode renewed = crossing_at_30(w);
    window_decode next_window = full_line(rng, w + 43'd1, 3);
    window_decode set_before = full_line(rng, window_at(tag + 1, 29), 0);
    window_decode same_set = full_line(rng, window_at(tag + 1, 30), 0);
    window_decode set_after = full_line(rng, window_at(tag + 1, 32), 0);
    request_item items[$];
    request_item first;
    request_item second;
    longint start;

    while (renewed.slots[4].imm == crossing.slots[4].imm)
      renewed.slots[4].imm = rng.nonzero32();
    renewed.pack();
    expect_equal("lines of W", crossing.lines.size(), 1);
    expect_equal("end offset of W", crossing.end_offset, 35);

    fill_all('{crossing, next_window, set_before, same_set, set_after});
    first = request(w, 0, 0, 1);
    second = request(w + 43'd1, 0, 1, 0);
    wait_quiet();
    expect_hit(first, 1'b1, "W, whose last instruction crosses into W+1");
    if (first.record != null && first.record.answered)
      expect_equal("end offset given for W", first.record.offset, 35);
    expect_hit(second, 1'b1, "sequential request for W+1 from byte 3");

    start = cycle + 2;
    invalidate(w + 43'd1, start);
    flush_at(start + 3);
    wait_cycles(8);
    lookup_all('{crossing, next_window, set_before, same_set, set_after}, items);
    expect_hit(items[0], 1'b0, "W after an invalidation of W+1");
    expect_hit(items[1], 1'b0, "W+1 after its invalidation");
    expect_hit(items[2], 1'b1, "window of the set before W");
    expect_hit(items[3], 1'b0, "window of W's set with another tag");
    expect_hit(items[4], 1'b1, "window of the set after W+1");

    fill_all('{renewed});
    lookup_all('{renewed}, items);
    expect_hit(items[0], 1'b1, "W filled from the new bytes after the flush");
  endtask

  // Old beats that the decoders send between an invalidation and the core's flush are discarded:
  // beats of a window that was not being filled, and the last beat of a fill dropped after its first.
  // A beat in the flush cycle is discarded and one after it taken, and a flush in the invalidation's
  // own cycle leaves no beat discarded.
  task automatic beats_before_flush(int tag);
    window_decode old_copy = full_line(rng, window_at(tag, 34), 0);
    window_decode split = two_lines(rng, window_at(tag, 35), 0);
    window_decode in_flush = full_line(rng, window_at(tag, 36), 0);
    window_decode after_flush = full_line(rng, window_at(tag, 37), 0);
    window_decode same_cycle = full_line(rng, window_at(tag, 38), 0);
    window_decode later = full_line(rng, window_at(tag, 39), 0);
    bit [42:0] elsewhere = window_at(tag + 1, 50);
    request_item items[$];
    fill_beat first_beat;
    fill_beat second_beat;
    longint start;

    fill_all('{old_copy});
    lookup_all('{old_copy}, items);
    expect_hit(items[0], 1'b1, "window W before its invalidation");
    start = cycle + 3;
    invalidate(old_copy.window, start);
    send_window(old_copy, start + 2);
    first_beat = beat_queue[$];
    flush_at(start + 8);
    settle();
    expect_equal("cycle of W's old beat, counted from the invalidation", first_beat.taken - start, 2);
    lookup_all('{old_copy}, items);
    expect_hit(items[0], 1'b0, "W after its old beats came between its invalidation and the flush");

    expect_equal("beats of the window dropped after its first beat", split.beat_sizes.size(), 2);
    start = cycle + 3;
    send_window(split, start);
    first_beat = beat_queue[$ - 1];
    second_beat = beat_queue[$];
    second_beat.not_before = start + 5;
    invalidate(elsewhere, start + 1);
    flush_at(start + 8);
    settle();
    expect_equal("cycle of the first beat", first_beat.taken - start, 0);
    expect_equal("cycle of the second beat", second_beat.taken - start, 5);
    lookup_all('{split}, items);
    expect_hit(items[0], 1'b0, "window whose fill an invalidation of another set dropped after its first beat");

    start = cycle + 3;
    invalidate(elsewhere, start);
    flush_at(start + 6);
    send_window(in_flush, start + 6);
    first_beat = beat_queue[$];
    send_window(after_flush, start + 7);
    second_beat = beat_queue[$];
    settle();
    expect_equal("cycle of the beat in the flush cycle", first_beat.taken - start, 6);
    expect_equal("cycle of the beat after the flush", second_beat.taken - start, 7);
    lookup_all('{in_flush, after_flush}, items);
    expect_hit(items[0], 1'b0, "window whose beat came in the flush cycle");
    expect_hit(items[1], 1'b1, "window whose beat came in the cycle after the flush");

    start = cycle + 3;
    invalidate(elsewhere, start);
    flush_at(start);
    send_window(same_cycle, start + 2);
    first_beat = beat_queue[$];
    flush_at(start + 6);
    send_window(later, start + 30);
    second_beat = beat_queue[$];
    settle();
    expect_equal("cycle of the beat after a flush in the invalidation's cycle", first_beat.taken - start, 2);
    expect_equal("cycle of the beat after the next flush", second_beat.taken - start, 30);
    lookup_all('{same_cycle, later}, items);
    expect_hit(items[0], 1'b1, "window sent after a flush in the invalidation's own cycle");
    expect_hit(items[1], 1'b1, "window sent after the next flush");
  endtask

  // A flush in the cycle of an invalidation or inv_all: the request of that cycle is compared after
  // the invalidation and misses in its set and the set before, and no beat is discarded, so a window
  // from the next cycle on is cached.
  task automatic flush_with_invalidation(int tag);
    window_decode resident[$];
    window_decode fresh[$];
    request_item items[$];
    request_item flushed[3];
    fill_beat beats[3];
    string cases[3] = '{"invalidated set", "set before the invalidated one", "inv_all"};
    longint start;

    resident.push_back(full_line(rng, window_at(tag, 47), 0));
    resident.push_back(full_line(rng, window_at(tag + 1, 46), 0));
    resident.push_back(full_line(rng, window_at(tag, 49), 0));
    for (int i = 0; i < 3; i++)
      fresh.push_back(full_line(rng, window_at(tag + 2, 53 + i), 0));

    for (int i = 0; i < 3; i++) begin
      fill_all('{resident[i]});
      lookup_all('{resident[i]}, items);
      expect_hit(items[0], 1'b1, $sformatf("window of the %s before the flush", cases[i]));
      wait_cycles(6);
      start = cycle + 3;
      if (i < 2)
        invalidate(window_at(tag + 3, 47), start);
      else
        inv_all_at(start);
      flush_at(start);
      flushed[i] = request(resident[i].window, 0, 0, 1, 31, start);
      send_window(fresh[i], start + 1);
      beats[i] = beat_queue[$];
      settle();
      if (flushed[i].record == null || flushed[i].record.accepted != start)
        fail($sformatf("%s: the request was not accepted in the cycle of the flush", cases[i]));
      expect_hit(flushed[i], 1'b0, $sformatf("request in the cycle of a flush and an invalidation, %s", cases[i]));
      expect_equal($sformatf("%s: cycle of the beat after the flush, counted from it", cases[i]),
                   beats[i].taken - start, 1);
      lookup_all('{resident[i], fresh[i]}, items);
      expect_hit(items[0], 1'b0, $sformatf("window of the %s after the flush", cases[i]));
      expect_hit(items[1], 1'b1, $sformatf("%s: window sent in the cycle after the flush", cases[i]));
    end
  endtask

  // The compare in the cycle after an invalidation misses in its two sets. A request answered in
  // that cycle delivers its lines, while one accepted in the invalidation's cycle and one held in the
  // skid register behind a chain miss. The forced miss enters miss mode.
  task automatic compare_after_invalidation(int tag);
    window_decode target = full_line(rng, window_at(tag, 52), 0);
    window_decode set_before = full_line(rng, window_at(tag + 1, 51), 0);
    window_decode elsewhere = full_line(rng, window_at(tag, 56), 0);
    window_decode chain = three_lines(rng, window_at(tag, 58), 0);
    window_decode held = full_line(rng, window_at(tag + 1, 54), 0);
    request_item answered;
    request_item same_cycle;
    request_item in_miss_mode;
    request_item after;
    request_item first;
    request_item second;
    request_item items[$];
    longint start;

    fill_all('{target, set_before, elsewhere, chain, held});
    lookup_all('{target, set_before, elsewhere, chain, held}, items);
    foreach (items[i])
      expect_hit(items[i], 1'b1, "window cached before the invalidation");

    wait_cycles(8);
    start = cycle + 3;
    answered = request(target.window, 0, 0, 1, 31, start - 1);
    same_cycle = request(set_before.window, 0, 0, 1, 31, start);
    invalidate(target.window, start);
    in_miss_mode = request(elsewhere.window, 0, 0, 0, 31, start + 1);
    after = request(target.window, 0, 0, 1, 31, start + 1);
    wait_quiet();
    flush_front_end();
    if (answered.record == null || answered.record.answered_at != start + 1)
      fail("the request accepted in the cycle before the invalidation was not answered in the cycle after it");
    expect_hit(answered, 1'b1, "request answered in the cycle after the invalidation");
    if (answered.record != null &&
        (answered.record.uops_expected == 0 || answered.record.uop_shown.size() != answered.record.uops_expected))
      fail("the request answered in the cycle after the invalidation did not deliver its line");
    if (same_cycle.record == null || same_cycle.record.accepted != start)
      fail("the request of the invalidation's cycle was not accepted in it");
    expect_hit(same_cycle, 1'b0, "request of the set before, accepted in the invalidation's cycle");
    if (same_cycle.record != null && same_cycle.record.answered)
      expect_equal("offset of the miss in the cycle after the invalidation", same_cycle.record.offset, 0);
    if (in_miss_mode.record != null && in_miss_mode.record.accepted != start + 2)
      fail("a request was accepted in the slot that the invalidation takes");
    expect_hit(in_miss_mode, 1'b0, "explicit request after the forced miss, in miss mode");
    expect_hit(after, 1'b0, "request of the invalidated set after the invalidation's slot");

    // the skid entry was granted its slot before the invalidation came, so it compares in X + 1
    wait_cycles(12);
    start = cycle + 2;
    first = request(chain.window, 0, 0, 1, 31, start);
    second = request(held.window, 0, 0, 1, 31, start + 1);
    invalidate(held.window, start + 3);
    wait_quiet();
    flush_front_end();
    expect_hit(first, 1'b1, "three-line chain ahead of the skid entry");
    if (first.record != null && first.record.uop_shown.size() != first.record.uops_expected)
      fail("the chain ahead of the skid entry did not deliver every line");
    if (second.record == null || second.record.accepted != start + 1)
      fail("the request behind the chain was not accepted in the cycle after it");
    else if (second.record.answered_at != start + 5)
      fail($sformatf("the request held in the skid register was answered in cycle %0d of the chain, expected 5",
                     second.record.answered_at - start));
    expect_hit(second, 1'b0, "request held in the skid register when its set was invalidated");
    lookup_all('{chain, elsewhere}, items);
    foreach (items[i])
      expect_hit(items[i], 1'b1, "window of a set that the invalidations do not clear");
  endtask

  // A fill into a full set is dropped by an invalidation of an unrelated set in its first write
  // slot. The victim clear of that slot still takes effect, so the victim window and the new window
  // both miss and no request gets a line made of both. The slot follows from a fill of the same shape
  // without an invalidation: its one line is written two cycles before fill_ready rises.
  task automatic victim_clear_at_drop(int tag);
    int set = 60;
    int shifts[3] = '{0, 1, -1};
    int next_tag = tag + 9;
    window_decode resident[$];
    window_decode incoming;
    request_item items[$];
    fill_beat beat;
    longint start;
    int write_slot;
    int misses;

    for (int way = 0; way < 8; way++)
      resident.push_back(full_line(rng, window_at(tag + way, set), 0));
    fill_all(resident);

    // the same fill without an invalidation
    incoming = full_line(rng, window_at(tag + 8, set), 0);
    send_window(incoming, cycle + 2);
    beat = beat_queue[$];
    settle();
    write_slot = int'(fill_settled - beat.taken) - 2;
    lookup_all('{incoming}, items);
    expect_hit(items[0], 1'b1, "ninth window of a full set, filled without an invalidation");
    lookup_all(resident, items);
    misses = 0;
    foreach (items[i])
      if (items[i].record != null && !items[i].record.hit) begin
        misses++;
        resident[i] = incoming;
      end
    expect_equal("windows that left the full set", misses, 1);

    // an invalidation in the write slot, in the commit cycle after it, and in the cycle before it
    foreach (shifts[k]) begin
      int shift = shifts[k];
      incoming = full_line(rng, window_at(next_tag++, set), 0);
      start = cycle + 3;
      send_window(incoming, start);
      beat = beat_queue[$];
      invalidate(window_at(tag, set - 30), start + write_slot + shift);
      flush_at(start + write_slot + shift + 3);
      settle();
      expect_equal("cycle of the last beat of the fill into the full set", beat.taken, start);
      lookup_all('{incoming}, items);
      expect_hit(items[0], shift > 0, $sformatf("window filled with an invalidation %0d cycles from its write slot", shift));
      lookup_all(resident, items);
      misses = 0;
      foreach (items[i])
        if (items[i].record != null && !items[i].record.hit) begin
          misses++;
          resident[i] = (shift > 0) ? incoming : null;
        end
      if (shift >= 0)
        expect_equal($sformatf("windows that left the full set, invalidation %0d cycles from the write slot", shift),
                     misses, 1);
      else if (misses > 1)
        fail($sformatf("%0d windows left the full set with the fill dropped before its write slot", misses));

      // the free way is filled, so that the set is full again
      foreach (resident[i])
        if (resident[i] == null) begin
          resident[i] = full_line(rng, window_at(next_tag++, set), 0);
          fill_all('{resident[i]});
        end
    end

    invalidate(resident[0].window, cycle + 2);
    flush_at(cycle + 4);
    settle();
  endtask

  // With no flush, beats are discarded for as long as it takes, in the cycle after a window's last beat
  // too, and the window after the flush is cached
  task automatic discard_until_flush(int tag);
    window_decode first = two_lines(rng, window_at(tag, 61), 0);
    window_decode second = full_line(rng, window_at(tag, 62), 0);
    window_decode later = full_line(rng, window_at(tag, 57), 0);
    fill_beat beats[$];
    request_item items[$];
    longint start;
    longint next;

    first.cut_beats(2);
    second.cut_beats(3);
    start = cycle + 4;
    invalidate(window_at(tag + 1, 20), start);
    send_window(first, start + 2);
    send_window(second, start + 2);
    next = start + 2;
    for (int b = first.beat_sizes.size() + second.beat_sizes.size(); b > 0; b--) begin
      fill_beat beat = beat_queue[beat_queue.size() - b];
      beat.not_before = next;
      beats.push_back(beat);
      next += (beat.decode == first && !beat.last) ? 7 : 1;
    end
    flush_at(start + 70);
    send_window(later, start + 71);
    settle();
    foreach (beats[b])
      expect_equal($sformatf("cycle of discarded beat %0d, counted from its first cycle", b),
                   beats[b].taken, beats[b].not_before);
    lookup_all('{first, second, later}, items);
    expect_hit(items[0], 1'b0, "window whose beats were discarded long after the invalidation");
    expect_hit(items[1], 1'b0, "window that began in the cycle after a discarded last beat");
    expect_hit(items[2], 1'b1, "window sent after the flush that ended the discarding");
  endtask

  // inv_all clears every set without a slot and drops the fill in progress, and a fill after the
  // flush is cached. A snoop address that shares only the set index still clears the window.
  task automatic clear_every_set(int tag);
    window_decode spread[$];
    window_decode filled = two_lines(rng, window_at(tag, 9), 0);
    window_decode snooped = full_line(rng, window_at(tag + 1, 44), 0);
    window_decode set_before = full_line(rng, window_at(tag + 1, 43), 0);
    window_decode set_after = full_line(rng, window_at(tag + 1, 45), 0);
    bit [42:0] physical = snooped.window;
    request_item items[$];
    request_item answered;
    request_item before_clear;
    request_item after_clear;
    fill_beat first_beat;
    fill_beat second_beat;
    longint start;

    for (int i = 0; i < 6; i++)
      spread.push_back(full_line(rng, window_at(tag, 3 + 12 * i), 0));
    spread.push_back(three_lines(rng, window_at(tag, 8), 0));
    fill_all(spread);
    lookup_all(spread, items);
    foreach (items[i])
      expect_hit(items[i], 1'b1, "window cached before inv_all");

    expect_equal("beats of the window filled across inv_all", filled.beat_sizes.size(), 2);
    wait_cycles(6);
    start = cycle + 10;
    send_window(filled, start - 6);
    first_beat = beat_queue[$ - 1];
    second_beat = beat_queue[$];
    second_beat.not_before = start + 4;
    inv_all_at(start);
    answered = request(spread[2].window, 0, 0, 1, 31, start - 1);
    before_clear = request(spread[0].window, 0, 0, 1, 31, start);
    after_clear = request(spread[1].window, 0, 0, 1, 31, start + 1);
    flush_at(start + 8);
    settle();
    if (before_clear.record == null || before_clear.record.accepted != start)
      fail("the request of the inv_all cycle was not accepted in it");
    if (after_clear.record == null || after_clear.record.accepted != start + 1)
      fail("the request of the cycle after inv_all was not accepted in it, as if inv_all took a slot");
    expect_hit(answered, 1'b1, "request answered in the cycle after inv_all");
    expect_hit(before_clear, 1'b0, "request accepted in the cycle of inv_all");
    expect_hit(after_clear, 1'b0, "request accepted in the cycle after inv_all");
    expect_equal("cycle of the first beat, counted from inv_all", first_beat.taken - start, -6);
    expect_equal("cycle of the last beat, counted from inv_all", second_beat.taken - start, 4);
    lookup_all(spread, items);
    foreach (items[i])
      expect_hit(items[i], 1'b0, "window after inv_all");
    lookup_all('{filled}, items);
    expect_hit(items[0], 1'b0, "window whose fill was in progress at inv_all");
    fill_all('{filled, spread[6]});
    lookup_all('{filled, spread[6]}, items);
    foreach (items[i])
      expect_hit(items[i], 1'b1, "window filled after inv_all and the flush");

    physical[42:6] = physical[42:6] ^ (37'(rng.next()) | 37'h1_0000_0001);
    fill_all('{snooped, set_before, set_after});
    lookup_all('{snooped, set_before, set_after}, items);
    foreach (items[i])
      expect_hit(items[i], 1'b1, "window cached before the snoop");
    invalidate(physical, cycle + 2);
    flush_at(cycle + 5);
    wait_quiet();
    lookup_all('{snooped, set_before, set_after}, items);
    expect_hit(items[0], 1'b0, "window after a snoop with other upper address bits and its set index");
    expect_hit(items[1], 1'b0, "window of the set before the snoop's");
    expect_hit(items[2], 1'b1, "window of the set after the snoop's");
  endtask

  // invalidations in mid-traffic, of a window being filled and of whole sets
  task automatic test_invalidate();
    window_decode windows[$];
    window_decode target;
    window_decode neighbour;
    window_decode second_version;
    request_item items[$];
    request_item first_request;
    request_item after;
    longint start;
    int tag = 37'h0_0C00;

    start_run();
    for (int i = 0; i < 24; i++)
      windows.push_back(full_line(rng, window_at(tag, i), 0));
    fill_all(windows);

    // a stream of hits with invalidations at known cycles, each clearing its set and the set before
    start = cycle + 4;
    foreach (windows[i])
      void'(request(windows[i].window, 0, 0, 1, 31, start + i));
    invalidate(windows[5].window, start + 3);
    invalidate(windows[12].window, start + 12);
    invalidate(windows[13].window, start + 13);
    invalidate(windows[20].window, start + 25);
    wait_quiet();
    lookup_all('{windows[5], windows[12], windows[13], windows[20], windows[6], windows[4], windows[19], windows[21]},
               items);
    expect_hit(items[0], 1'b0, "window invalidated before its request");
    expect_hit(items[1], 1'b0, "window invalidated as its request came");
    expect_hit(items[4], 1'b1, "window in the set after an invalidated one");
    expect_hit(items[5], 1'b0, "window in the set before an invalidated one");
    expect_hit(items[6], 1'b0, "window in the set before a window invalidated after its request");
    expect_hit(items[7], 1'b1, "window in the set after a window invalidated after its request");

    // a request accepted in the invalidation's cycle misses, one accepted in the cycle before hits
    wait_cycles(8);
    start = cycle + 2;
    first_request = request(windows[7].window, 0, 0, 1, 31, start);
    invalidate(windows[7].window, start);
    after = request(windows[7].window, 0, 0, 1, 31, start + 1);
    wait_quiet();
    expect_hit(first_request, 1'b0, "request accepted in the cycle of the invalidation");
    expect_hit(after, 1'b0, "request after the invalidation's slot");
    if (after.record != null && after.record.accepted == start + 1)
      fail("request accepted in the slot that an invalidation takes");
    flush_front_end();

    // invalidation of the window being filled
    target = random_window(rng, window_at(tag, 40), 0, 3);
    if (target.beat_sizes.size() < 2)
      target.cut_beats(2);
    start = cycle + 2;
    send_window(target, start);
    beat_queue[$].not_before = start + 20;
    invalidate(target.window, start + 10);
    settle();
    lookup_all('{target}, items);
    expect_hit(items[0], 1'b0, "window invalidated while it was filled");
    flush_front_end();

    // invalidation in the cycle after the last beat
    target = random_window(rng, window_at(tag, 41), 0, 3);
    start = cycle + 2;
    send_window(target, start);
    wait_quiet();
    invalidate(target.window, cycle + 1);
    settle();
    lookup_all('{target}, items);
    expect_hit(items[0], 1'b0, "window invalidated right after its last beat");
    flush_front_end();

    // invalidation of another window of the set during a fill: the fill is dropped, and the set is
    // cleared whatever the tags
    neighbour = full_line(rng, window_at(tag + 1, 2), 0);
    target = three_lines(rng, window_at(tag + 2, 2), 0);
    fill_all('{neighbour});
    target.cut_beats(2);
    start = cycle + 2;
    send_window(target, start);
    beat_queue[$].not_before = start + 12;
    invalidate(neighbour.window, start + 6);
    settle();
    lookup_all('{target, neighbour, windows[2], windows[1], windows[3]}, items);
    expect_hit(items[0], 1'b0, "window filled while another window of its set was invalidated");
    expect_hit(items[1], 1'b0, "invalidated window");
    expect_hit(items[2], 1'b0, "window of the same set with another tag");
    expect_hit(items[3], 1'b0, "window of the set before");
    expect_hit(items[4], 1'b1, "window of the set after");
    flush_front_end();
    fill_all('{target});
    lookup_all('{target}, items);
    expect_hit(items[0], 1'b1, "window filled again after the flush");

    // back-to-back invalidations and a new version after the invalidation
    start = cycle + 3;
    invalidate(windows[0].window, start);
    invalidate(windows[1].window, start + 1);
    invalidate(windows[3].window, start + 2);
    for (int i = 0; i < 8; i++)
      void'(request(windows[8 + i].window, 0, 0, 1, 31, start - 2 + i));
    wait_quiet();
    flush_front_end();
    second_version = full_line(rng, windows[0].window, 0);
    fill_all('{second_version});
    lookup_all('{second_version, windows[1], windows[2]}, items);
    expect_hit(items[0], 1'b1, "window refilled after an invalidation");
    expect_hit(items[1], 1'b0, "second of back-to-back invalidations");
    expect_hit(items[2], 1'b0, "window of the set before the third of back-to-back invalidations");

    // invalidate_all in mid-traffic
    for (int i = 0; i < 40; i++)
      void'(request(windows[8 + i % 16].window, 0, 0, 1, 31, cycle + 4 + i));
    wait_cycles(20);
    axi_write(COMMAND, 32'h1);
    wait_quiet();
    lookup_all('{windows[9], windows[10], second_version}, items);
    foreach (items[i])
      expect_hit(items[i], 1'b0, "window after invalidate_all");

    // invalidate_all while a window is filled
    target = random_window(rng, window_at(tag, 42), 0, 3);
    target.cut_beats(2);
    send_window(target, cycle + 2);
    beat_queue[$].not_before = cycle + 60;
    wait_cycles(8);
    axi_write(COMMAND, 32'h1);
    settle();
    lookup_all('{target}, items);
    expect_hit(items[0], 1'b0, "window being filled at invalidate_all");
    flush_front_end();

    crossing_invalidation(tag + 3);
    beats_before_flush(tag + 5);
    flush_with_invalidation(tag + 40);
    compare_after_invalidation(tag + 44);
    victim_clear_at_drop(tag + 48);
    discard_until_flush(tag + 80);
    clear_every_set(tag + 7);
    flush_front_end();

    // every way of every set, then one invalidation in every fourth set, naming a window of another
    // way each time or a snoop address with other upper bits, then every window left
    begin
      window_decode every[$];
      int misses = 0;
      for (int way = 0; way < 8; way++)
        for (int set = 0; set < 64; set++)
          every.push_back(full_line(rng, window_at(tag + 16 + way, set), 0));
      fill_all(every);
      lookup_all(every, items);
      foreach (items[i])
        expect_hit(items[i], 1'b1, "window of a full cache");
      for (int k = 0; k < 16; k++) begin
        bit [42:0] named = every[(k % 8) * 64 + 4 * k + 1].window;
        if (k % 2)
          named[42:6] = named[42:6] ^ (37'(rng.next()) | 37'h1);
        invalidate(named, cycle + 2 + 2 * k);
      end
      wait_quiet();
      lookup_all(every, items);
      foreach (items[i]) begin
        expect_hit(items[i], (i % 64) % 4 >= 2, "window of a full cache after one invalidation in every fourth set");
        if (items[i].record != null && !items[i].record.hit)
          misses++;
      end
      expect_equal("windows of a full cache that miss after one invalidation in every fourth set", misses, 256);
      foreach (every[i])
        if ((i % 64) % 4 >= 2)
          invalidate(every[i].window, cycle + 2 + i);
      wait_quiet();
      lookup_all(every, items);
      foreach (items[i])
        expect_hit(items[i], 1'b0, "window of a full cache after every window was invalidated");
    end
    finish_checks();
  endtask

  // requests accepted while rename is stalled and every credit is taken
  task automatic stalled_acceptance(window_decode windows[$], int count, output int accepted);
    foreach (windows[i])
      if (i < count)
        void'(request(windows[i].window, 0, 0, i == 0));
    wait_cycles(40);
    accepted = count - request_queue.size();
  endtask

  // A flush gives up the window in collection and discards the beat of its cycle, and the decoders
  // begin the window again from its entry, which is then cached once. A lone beat in a flush cycle is
  // not cached, and a window whose beats were all taken before the flush is.
  task automatic flush_cuts_window(int tag);
    window_decode cut = full_line(rng, window_at(tag, 30), 0);
    window_decode lone = full_line(rng, window_at(tag, 31), 0);
    window_decode whole = two_lines(rng, window_at(tag, 32), 0);
    fill_beat first_copy[$];
    fill_beat second_copy[$];
    fill_beat beat;
    request_item items[$];
    bit [31:0] evicted_before;
    bit [31:0] evicted_after;
    longint start;

    cut.cut_beats(2);
    expect_equal("beats of the window cut by a flush", cut.beat_sizes.size(), 3);
    axi_read(EVICT_LO, evicted_before);
    start = cycle + 4;
    send_window(cut, start);
    for (int b = 3; b > 0; b--)
      first_copy.push_back(beat_queue[beat_queue.size() - b]);
    flush_at(start + 1);
    send_window(cut, start + 2);
    for (int b = 3; b > 0; b--)
      second_copy.push_back(beat_queue[beat_queue.size() - b]);
    settle();
    expect_equal("cycle of the first beat before the flush", first_copy[0].taken - start, 0);
    expect_equal("cycle of the beat in the flush cycle", first_copy[1].taken - start, 1);
    if (first_copy[2].taken >= 0 || !first_copy[2].dropped)
      fail("the decoders kept a beat of a window begun before the flush");
    foreach (second_copy[b])
      expect_equal($sformatf("cycle of beat %0d of the window begun again", b), second_copy[b].taken - start, 2 + b);
    lookup_all('{cut}, items);
    foreach (items[i]) begin
      expect_hit(items[i], 1'b1, "window begun again from its entry after a flush cut it");
      if (items[i].record != null && items[i].record.uop_shown.size() != cut.slots.size())
        fail($sformatf("the window begun again delivered %0d micro-ops, expected %0d",
                       items[i].record.uop_shown.size(), cut.slots.size()));
    end
    axi_read(EVICT_LO, evicted_after);
    expect_equal("lines evicted by the window cut by a flush", evicted_after - evicted_before, 0);

    start = cycle + 4;
    flush_at(start);
    send_window(lone, start);
    beat = beat_queue[$];
    settle();
    expect_equal("cycle of the lone beat in the flush cycle", beat.taken - start, 0);
    lookup_all('{lone}, items);
    expect_hit(items[0], 1'b0, "window whose only beat came in a flush cycle");
    fill_all('{lone});
    lookup_all('{lone}, items);
    expect_hit(items[0], 1'b1, "the same window sent again after the flush");

    expect_equal("beats of the window taken before a flush", whole.beat_sizes.size(), 2);
    start = cycle + 4;
    send_window(whole, start);
    beat = beat_queue[$];
    flush_at(start + 2);
    settle();
    expect_equal("cycle of the last beat before the flush", beat.taken - start, 1);
    lookup_all('{whole}, items);
    expect_hit(items[0], 1'b1, "window whose beats were all taken before the flush");
  endtask

  // Lookups in every cycle from four cycles before a window's first beat, alternately of that window
  // and of a cached window of another set, with a flush delay cycles after the first beat. The
  // window's beats come at start and start + gap only when sent, so that the same case without them
  // gives the cycles in which pred_ready is high anyway.
  task automatic lookups_around_flush(window_decode window, window_decode resident, int gap, int delay, bit sent,
                                      output longint start, output request_item items[$],
                                      output fill_beat first_beat, output fill_beat last_beat);
    items.delete();
    first_beat = null;
    last_beat = null;
    wait_quiet();
    wait_cycles(12);
    start = cycle + 8;
    for (int i = 0; i < 30; i++)
      items.push_back(request((i % 2) ? resident.window : window.window, 0, 0, 1, 31, start - 4 + i));
    flush_at(start + delay);
    if (sent) begin
      send_window(window, start);
      first_beat = beat_queue[beat_queue.size() - window.beat_sizes.size()];
      last_beat = beat_queue[$];
      if (gap > 0)
        last_beat.not_before = start + gap;
    end
    wait_cycles(56);
  endtask

  // A flush gives up a window that the fill unit is still collecting: in a cycle between its beats,
  // in the cycle of its last beat, and for a first beat in the flush cycle. The window is not cached,
  // none of its lookups hits and fill_ready stays high. From the second cycle after the flush the
  // fill unit holds no window, so pred_ready is high wherever it is high without the window. The
  // slot decided in the flush cycle itself is not specified, and the cycles lost there are printed.
  // A flush after the last beat leaves the window to its commit.
  task automatic flush_gives_up_window(int tag);
    window_decode resident = full_line(rng, window_at(tag, 40), 0);
    int gaps[3] = '{0, 1, 4};
    int index = 0;
    int lost_at_flush = 0;
    int given_up_cases = 0;

    fill_all('{resident});
    foreach (gaps[g])
      for (int delay = 0; delay <= gaps[g] + 2; delay++) begin
        window_decode window = full_line(rng, window_at(tag + 1, 44 + index), 0);
        bit given_up = (delay <= gaps[g]);
        bit ready_without [48];
        bit ready_with [48];
        request_item items[$];
        request_item probe[$];
        fill_beat first_beat;
        fill_beat last_beat;
        longint start;
        longint flush;
        int lost_before = 0;
        int lost_after = 0;
        string label = (gaps[g] > 0) ? $sformatf("beats at +0 and +%0d, flush at +%0d", gaps[g], delay)
                                     : $sformatf("one beat at +0, flush at +%0d", delay);

        index++;
        if (gaps[g] > 0)
          window.cut_beats(3);
        expect_equal($sformatf("beats of the window, %s", label), window.beat_sizes.size(), (gaps[g] > 0) ? 2 : 1);

        lookups_around_flush(window, resident, gaps[g], delay, 0, start, items, first_beat, last_beat);
        foreach (ready_without[c])
          ready_without[c] = ready_at(start - 4 + c);

        lookups_around_flush(window, resident, gaps[g], delay, 1, start, items, first_beat, last_beat);
        foreach (ready_with[c])
          ready_with[c] = ready_at(start - 4 + c);
        flush = start + delay;
        settle();

        expect_equal($sformatf("cycle of the first beat, %s", label), first_beat.taken - start, 0);
        if (delay < gaps[g]) begin
          if (last_beat.taken >= 0 || !last_beat.dropped)
            fail($sformatf("the decoders kept the last beat of a window cut by a flush, %s", label));
        end else if (gaps[g] > 0) begin
          expect_equal($sformatf("cycle of the last beat, %s", label), last_beat.taken - start, gaps[g]);
        end

        foreach (items[i])
          if (i % 2 == 0 && items[i].record != null && items[i].record.answered && items[i].record.hit &&
              given_up)
            fail($sformatf("lookup of a window given up by a flush hit, accepted at +%0d, %s",
                           items[i].record.accepted - start, label));
        lookup_all('{window}, probe);
        expect_hit(probe[0], !given_up, $sformatf("window after the flush, %s", label));

        for (longint c = start; c <= flush; c++)
          if (ready_without[c - start + 4] && !ready_with[c - start + 4])
            lost_before++;
        for (longint c = flush + 1; c < start + 44; c++)
          if (ready_without[c - start + 4] && !ready_with[c - start + 4]) begin
            lost_after++;
            if (given_up && c == flush + 1)
              lost_at_flush++;
            else if (given_up)
              fail($sformatf("pred_ready low %0d cycles after the flush that gave up the window, %s",
                             c - flush, label));
          end
        if (given_up) begin
          given_up_cases++;
          for (longint c = flush; c <= flush + 6; c++)
            if (!fill_ready_at(c))
              fail($sformatf("fill_ready low %0d cycles after the flush that gave up the window, %s",
                             c - flush, label));
        end
        $display("flush and window, %s: %s, pred_ready lost in %0d cycles up to the flush and %0d after it",
                 label, given_up ? "given up" : "goes on", lost_before, lost_after);
      end
    $display("windows given up by a flush: %0d cases, pred_ready lost in the cycle after the flush in %0d",
             given_up_cases, lost_at_flush);
  endtask

  // flushes with the queue full and in the cycle a chain is found
  task automatic test_flush();
    window_decode windows[$];
    window_decode chain;
    window_decode missing;
    request_item items[$];
    request_item first;
    request_item second;
    int accepted;
    longint start;
    int tag = 37'h0_1000;

    start_run();
    for (int i = 0; i < 12; i++)
      windows.push_back(full_line(rng, window_at(tag, i), 0));
    chain = three_lines(rng, window_at(tag, 20), 0);
    missing = full_line(rng, window_at(tag, 21), 0);
    fill_all(windows);
    fill_all('{chain});

    // The queue fills up, then a flush returns every credit. pred_ready is low in the flush cycle, for want
    // of credits, and high in the next, where the first request of the new path waits.
    ren_stall_until = cycle + 100000;
    stalled_acceptance(windows, 12, accepted);
    expect_equal("one-line requests accepted with rename stalled", accepted, queue_depth / 6);
    start = cycle + 1;
    flush_at(start);
    request_queue.delete();
    wait_cycles(2);
    items.delete();
    for (int i = 0; i < 12; i++)
      items.push_back(request(windows[i].window, 0, 0, i == 0));
    wait_cycles(40);
    expect_equal("one-line requests accepted after the flush with rename still stalled",
                 12 - request_queue.size(), queue_depth / 6);
    if (items[0].record == null || items[0].record.accepted != start + 1)
      fail("the request waiting in the cycle after a flush of the full queue was not accepted in it");
    ren_stall_until = -1;
    wait_quiet();

    // flush with the queue full and the new path's request from the flush cycle on
    ren_stall_until = cycle + 100000;
    stalled_acceptance(windows, 8, accepted);
    request_queue.delete();
    start = cycle + 2;
    flush_at(start);
    first = request(windows[10].window, 0, 0, 1, 31, start);
    wait_cycles(12);
    ren_stall_until = -1;
    wait_quiet();
    expect_hit(first, 1'b1, "first request of the new path after a full queue");

    // flush in the cycle the chain is found, with the new path's first request
    for (int delay = 1; delay <= 5; delay++) begin
      wait_quiet();
      wait_cycles(10);
      start = cycle + 2;
      first = request(chain.window, 0, 0, 1, 31, start);
      flush_at(start + delay);
      second = request(windows[delay].window, 0, 0, 1, 31, start + delay);
      wait_quiet();
      if (delay == 1) begin
        if (first.record != null && first.record.answered)
          fail("response for a request flushed before it was answered");
        if (second.record == null || second.record.accepted != start + 1)
          fail("the flush-cycle request was not accepted in the flush cycle");
      end
      // The flush cancels the chained lines that hold the slots, so a request not accepted in the flush
      // cycle is accepted in the next.
      if (second.record == null || second.record.accepted > start + delay + 1)
        fail($sformatf("the request of a flush %0d cycles after a chain was not accepted by the cycle after it",
                       delay));
      expect_hit(second, 1'b1, $sformatf("first request after a flush %0d cycles after a chain", delay));
    end

    // a sequential request in the flush cycle finds the sequential offset cleared
    items.delete();
    wait_cycles(6);
    start = cycle + 2;
    items.push_back(request(windows[4].window, 0, 0, 1, 31, start));
    flush_at(start + 1);
    items.push_back(request(windows[5].window, 0, 1, 0, 31, start + 1));
    wait_quiet();
    expect_hit(items[1], 1'b0, "sequential request in the flush cycle");
    if (items[1].record != null && items[1].record.accepted != start + 1)
      fail("the sequential request was not accepted in the flush cycle");

    // a flush leaves miss mode
    items.delete();
    items.push_back(request(missing.window, 0, 0, 1));
    items.push_back(request(windows[2].window, 0, 0, 0));
    wait_quiet();
    flush_at(cycle + 2);
    wait_cycles(4);
    items.push_back(request(windows[3].window, 0, 0, 0));
    wait_quiet();
    expect_hit(items[1], 1'b0, "request in miss mode");
    expect_hit(items[2], 1'b1, "explicit request after the flush that ended miss mode");

    flush_cuts_window(tag + 1);
    flush_gives_up_window(tag + 2);

    // flushes in random traffic
    for (int round = 0; round < 6; round++) begin
      ren_ready_percent = 60;
      for (int i = 0; i < 20; i++) begin
        int pick = rng.below(windows.size());
        void'(request(windows[pick].window, 0, 0, i == 0 || rng.chance(20)));
        if (rng.chance(20))
          void'(request(chain.window, 0, 0, 1));
      end
      flush_at(cycle + rng.range(3, 25));
      flush_at(cycle + rng.range(30, 45));
      wait_cycles(50);
      request_queue.delete();
      ren_ready_percent = 100;
      wait_quiet();
    end
    finish_checks();
  endtask

  // rename back-pressure
  task automatic test_backpressure();
    window_decode windows[$];
    int tag = 37'h0_1400;

    start_run();
    for (int i = 0; i < 16; i++) begin
      bit [42:0] window = window_at(tag, i);
      case (i % 4)
        0: windows.push_back(three_lines(rng, window, 0));
        1: windows.push_back(two_lines(rng, window, 0));
        default: windows.push_back(random_window(rng, window, 0, 3));
      endcase
    end
    fill_all(windows);

    foreach (windows[i])
      void'(request(windows[i].window, 0, 0, 1));
    wait_quiet();

    for (int phase = 0; phase < 3; phase++) begin
      ren_ready_percent = (phase == 0) ? 50 : (phase == 1) ? 10 : 85;
      for (int i = 0; i < 60; i++) begin
        int pick = rng.below(windows.size());
        void'(request(windows[pick].window, 0, 0, 1, rng.chance(30) ? 5'(rng.range(0, 31)) : 5'd31));
      end
      wait_quiet(6000);
    end

    // a long stall while requests keep coming
    ren_ready_percent = 100;
    ren_stall_until = cycle + 150;
    for (int i = 0; i < 30; i++)
      void'(request(windows[i % 16].window, 0, 0, 1));
    wait_quiet();

    // fills and misses under back-pressure
    random_traffic(3, 50, 60, 40);
    finish_checks();
  endtask

  // control port
  task automatic test_axi();
    window_decode windows[$];
    window_decode filled;
    request_item items[$];
    bit [31:0] value;
    int tag = 37'h0_1800;

    start_run();
    axi_read(CTRL, value);
    axi_read(COMMAND, value);
    read_counters();
    axi_read(HIT_HI, value);

    // strobes and unused bits
    axi_write(CTRL, 32'h0, 4'h0);
    axi_read(CTRL, value);
    axi_write(CTRL, 32'h0, 4'hE);
    axi_read(CTRL, value);
    axi_write(CTRL, 32'hFFFF_FFFF, 4'hF);
    axi_read(CTRL, value);
    axi_write(CTRL, 32'h0000_0002, 4'h1, 3, 0, 2);
    axi_read(CTRL, value, 3);
    axi_write(CTRL, 32'h0000_0003, 4'h1, 0, 4, 0);
    axi_read(CTRL, value);

    // unmapped addresses and read-only registers
    axi_read(12'h00C, value);
    axi_read(12'h028, value);
    axi_read(12'hFFC, value);
    axi_write(12'h00C, 32'h1234_5678);
    axi_write(12'h800, 32'h1);
    axi_write(INFO, 32'h0);
    axi_read(INFO, value);
    axi_write(HIT_LO, 32'hFFFF_FFFF);
    axi_read(HIT_LO, value);
    axi_write(COMMAND, 32'h0);
    axi_read(COMMAND, value);
    axi_read(12'h001, value);
    axi_read(12'h00B, value);
    axi_write(12'h002, 32'h2, 4'h1);
    axi_read(CTRL, value);
    axi_write(12'h003, 32'h3, 4'h1);

    // lookups disabled: every request misses and miss mode follows
    for (int i = 0; i < 8; i++)
      windows.push_back(full_line(rng, window_at(tag, i), 0));
    fill_all(windows);
    lookup_all(windows, items);
    axi_write(CTRL, 32'h2);
    wait_cycles(6);
    lookup_all(windows, items);
    foreach (items[i])
      expect_hit(items[i], 1'b0, "request with lookup_enable 0");
    axi_write(CTRL, 32'h3);
    wait_cycles(6);
    items.delete();
    items.push_back(request(windows[0].window, 0, 0, 0));
    items.push_back(request(windows[1].window, 0, 0, 1));
    wait_quiet();
    expect_hit(items[0], 1'b0, "explicit request in the miss mode left by lookup_enable 0");
    expect_hit(items[1], 1'b1, "restart after lookup_enable returns");

    // fills discarded with fill_enable 0
    axi_write(CTRL, 32'h1);
    wait_cycles(8);
    filled = full_line(rng, window_at(tag, 20), 0);
    fill_all('{filled});
    axi_write(CTRL, 32'h3);
    wait_cycles(8);
    lookup_all('{filled}, items);
    expect_hit(items[0], 1'b0, "window filled with fill_enable 0");

    // counters, read quiet and in traffic
    read_counters();
    for (int i = 0; i < 60; i++)
      void'(request(windows[i % 8].window, 0, 0, 1, 31, cycle + 2 + i));
    wait_cycles(20);
    axi_read(HIT_LO, value);
    axi_read(MISS_LO, value);
    wait_quiet();
    read_counters();
    axi_read(MISS_HI, value);

    // evictions by the four-line rule, then clear_counters
    begin
      window_builder builder = new(rng, windows[3].window, 2);
      window_decode four;
      for (int i = 0; i < 8; i++)
        builder.add(BRANCH, 3);
      four = builder.finish(6);
      send_window(four);
      settle();
    end
    read_counters();
    axi_write(COMMAND, 32'h2);
    wait_cycles(8);
    read_counters();
    lookup_all(windows, items);
    read_counters();
    axi_write(COMMAND, 32'h3);
    wait_cycles(8);
    read_counters();
    lookup_all(windows, items);
    foreach (items[i])
      expect_hit(items[i], 1'b0, "window after invalidate_all and clear_counters in one write");
    read_counters();

    // responses held back by bready and rready
    axi_ready_percent = 40;
    for (int i = 0; i < 6; i++) begin
      axi_write(CTRL, 32'(i % 2 == 0 ? 3 : 1), 4'h1, rng.below(3), rng.below(3), rng.below(4));
      axi_read(CTRL, value, rng.below(4));
      axi_read(INFO, value, rng.below(4));
    end
    axi_ready_percent = 100;
    axi_write(CTRL, 32'h3);
    finish_checks();
  endtask

  // each reset alone in mid-traffic, and an access right after it
  task automatic test_resets();
    window_decode windows[$];
    request_item items[$];
    request_item first;
    bit [31:0] value;
    longint reset_start;
    int tag = 37'h0_1C00;

    start_run();
    for (int i = 0; i < 16; i++)
      windows.push_back(full_line(rng, window_at(tag, i), 0));
    fill_all(windows);
    lookup_all(windows, items);
    begin
      window_builder builder = new(rng, windows[15].window, 2);
      window_decode four;
      for (int i = 0; i < 8; i++)
        builder.add(BRANCH, 3);
      four = builder.finish(6);
      send_window(four);
      settle();
    end
    read_counters();

    // core reset in mid-traffic, with fill_enable 0 kept across it
    axi_write(CTRL, 32'h1);
    for (int i = 0; i < 40; i++) begin
      void'(request(windows[i % 15].window, 0, 0, 1, 31, cycle + 2 + i));
      if (i % 10 == 3)
        send_window(random_window(rng, window_at(tag + 1, i), 0, 3), cycle + 2 + i);
    end
    ren_ready_percent = 60;
    wait_cycles(20);
    reset_start = cycle;
    rst_n_next = 1'b0;
    wait_cycles(2);
    void'(request(windows[0].window, 0, 0, 1));
    send_window(full_line(rng, window_at(tag + 2, 60), 0));
    for (int i = 0; i < 12; i++)
      invalidate(windows[i].window, cycle + i);
    axi_read(HIT_LO, value);
    axi_read(MISS_LO, value);
    axi_read(EVICT_LO, value);
    axi_read(CTRL, value);
    wait_cycles(4);
    rst_n_next = 1'b1;
    ren_ready_percent = 100;
    wait_quiet();
    settle();
    read_counters();
    lookup_all(windows, items);
    foreach (items[i])
      expect_hit(items[i], 1'b0, "window cached before the core reset");
    axi_write(CTRL, 32'h3);

    // the invalidations held during the reset were ignored, so no beat is discarded after it
    if (last_invalidation >= core_reset_left)
      fail("an invalidation meant for the core reset came after it");
    wait_cycles(8);
    fill_all('{windows[14]});
    lookup_all('{windows[14]}, items);
    expect_hit(items[0], 1'b1, "window filled after a core reset that ignored invalidations");

    // a request and a beat in the first cycle after the core reset
    wait_quiet();
    rst_n_next = 1'b0;
    wait_cycles(6);
    first = request(windows[4].window, 0, 0, 0);
    send_window(windows[4]);
    rst_n_next = 1'b1;
    wait_quiet();
    if (first.record == null || first.record.accepted > core_reset_left + 3)
      fail("request in the first cycle after the core reset was not accepted within two cycles");
    expect_hit(first, 1'b0, "first request after the core reset");
    settle();
    lookup_all('{windows[4]}, items);
    expect_hit(items[0], 1'b1, "window filled in the first cycle after the core reset");
    read_counters();

    // an invalidation in the first cycle after the core reset is taken, so the beats that follow
    // are discarded up to the core's flush
    rst_n_next = 1'b0;
    wait_cycles(6);
    invalidate(windows[9].window, cycle + 1);
    send_window(windows[5]);
    rst_n_next = 1'b1;
    wait_quiet();
    expect_equal("cycle of the invalidation, counted from the last reset cycle", last_invalidation - core_reset_left, 1);
    settle();
    lookup_all('{windows[5]}, items);
    expect_hit(items[0], 1'b0, "window sent after an invalidation in the first cycle after the core reset");
    flush_front_end();
    fill_all('{windows[5]});
    lookup_all('{windows[5]}, items);
    expect_hit(items[0], 1'b1, "the same window sent again after the flush");
    read_counters();

    // control reset in mid-traffic: CTRL returns to 0x3 and the core goes on
    fill_all(windows);
    axi_write(CTRL, 32'h0);
    for (int i = 0; i < 60; i++)
      void'(request(windows[i % 16].window, 0, 0, 1, 31, cycle + 2 + i));
    wait_cycles(16);
    queue_axi(1'b1, CTRL, 32'h0, 4);
    wait_cycles(1);
    axi_aresetn_next = 1'b0;
    wait_cycles(10);
    queue_axi(1'b0, CTRL);
    axi_aresetn_next = 1'b1;
    wait_quiet();
    read_counters();
    axi_read(CTRL, value);
    lookup_all(windows, items);
    foreach (items[i])
      expect_hit(items[i], 1'b1, "window after the control reset");

    // both resets, with writes in flight
    queue_axi(1'b1, CTRL, 32'h0);
    wait_cycles(1);
    axi_aresetn_next = 1'b0;
    rst_n_next = 1'b0;
    wait_cycles(10);
    axi_aresetn_next = 1'b1;
    rst_n_next = 1'b1;
    wait_cycles(4);
    wait_quiet();
    axi_read(CTRL, value);
    read_counters();
    finish_checks();
  endtask

  // A full set of windows with three, three and two lines, a ninth line filled while the
  // first window's chain is read: exactly one window leaves, whole, and the counter says how many lines
  task automatic full_set_race(int stall, int offset, window_decode others[$], int tag, int set);
    window_decode a = three_lines(rng, window_at(tag, set), 0);
    window_decode b = three_lines(rng, window_at(tag + 1, set), 0);
    window_decode c = two_lines(rng, window_at(tag + 2, set), 0);
    window_decode g = full_line(rng, window_at(tag + 3, set), 0);
    window_decode old[$];
    request_item items[$];
    bit [31:0] evicted_before;
    bit [31:0] evicted_after;
    int gone = 0;
    int gone_lines = 0;
    longint start;

    fill_all('{a, b, c});
    axi_read(EVICT_LO, evicted_before);
    start = cycle + 12;
    if (stall) begin
      ren_stall_until = start + 30;
      for (int i = 0; i < 4; i++)
        void'(request(others[i].window, 0, 0, 1, 31, start - 6 + i));
    end
    send_window(g, start + offset);
    void'(request(a.window, 0, 0, 1, 31, start));
    void'(request(a.window, 0, 0, 1, 31, start + 1));
    void'(request(b.window, 0, 0, 1, 31, start + 2));
    wait_quiet();
    ren_stall_until = -1;
    settle();

    old = '{a, b, c};
    lookup_all('{g, a, b, c}, items);
    expect_hit(items[0], 1'b1, "window filled into a full set");
    for (int i = 1; i < 4; i++)
      if (items[i].record != null && !items[i].record.hit) begin
        gone++;
        gone_lines += old[i - 1].lines.size();
      end
    axi_read(EVICT_LO, evicted_after);
    expect_equal($sformatf("windows that left the full set (stall %0d, offset %0d)", stall, offset), gone, 1);
    expect_equal($sformatf("lines counted as evicted (stall %0d, offset %0d)", stall, offset),
                 evicted_after - evicted_before, gone_lines);

    invalidate(a.window, cycle + 1);
    invalidate(b.window, cycle + 2);
    invalidate(c.window, cycle + 3);
    invalidate(g.window, cycle + 4);
    flush_at(cycle + 6);
    settle();
  endtask

  // the pseudo-LRU tree of one set: bit 0 picks the half, bits 1 and 2 the pair, bits 3 to 6 the way,
  // and a bit at 1 points at the upper side
  function automatic bit [6:0] plru_touch(bit [6:0] tree, int way);
    tree[0] = (way < 4);
    if (way < 4)
      tree[1] = (way < 2);
    else
      tree[2] = (way < 6);
    tree[3 + way / 2] = (way % 2 == 0);
    return tree;
  endfunction

  function automatic int plru_victim(bit [6:0] tree);
    int half = tree[0];
    int pair = 2 * half + tree[1 + half];
    return 2 * pair + tree[3 + pair];
  endfunction

  // one-line windows in a set untouched since reset, so that every victim follows from the tree
  task automatic replacement_order(int tag, int set);
    window_decode resident[8];
    window_decode incoming;
    request_item items[$];
    request_item item;
    bit [6:0] tree = '0;
    bit [31:0] evicted_before;
    bit [31:0] evicted_after;
    int order[$];
    int victim;

    for (int way = 0; way < 8; way++) begin
      resident[way] = full_line(rng, window_at(tag + way, set), 0);
      fill_all('{resident[way]});
      tree = plru_touch(tree, way);
    end

    for (int round = 0; round < 6; round++) begin
      order.delete();
      for (int way = 0; way < 8; way++)
        if (rng.chance(60))
          order.push_back(way);
      for (int i = order.size() - 1; i > 0; i--) begin
        int j = rng.below(i + 1);
        int kept = order[i];
        order[i] = order[j];
        order[j] = kept;
      end
      items.delete();
      foreach (order[i])
        items.push_back(request(resident[order[i]].window, 0, 0, 1));
      wait_quiet();
      foreach (order[i]) begin
        expect_hit(items[i], 1'b1, $sformatf("resident window in way %0d", order[i]));
        tree = plru_touch(tree, order[i]);
      end

      victim = plru_victim(tree);
      incoming = full_line(rng, window_at(tag + 8 + round, set), 0);
      axi_read(EVICT_LO, evicted_before);
      fill_all('{incoming});
      axi_read(EVICT_LO, evicted_after);
      expect_equal("lines evicted by a fill into a full set of one-line windows", evicted_after - evicted_before, 1);
      item = request(resident[victim].window, 0, 0, 1);
      wait_quiet();
      expect_hit(item, 1'b0, $sformatf("window in way %0d, the pseudo-LRU victim (round %0d)", victim, round));
      resident[victim] = incoming;
      tree = plru_touch(tree, victim);
    end
    for (int way = 0; way < 8; way++)
      invalidate(resident[way].window, cycle + 1 + way);
    flush_at(cycle + 10);
    settle();
  endtask

  // Ways w (4 to 6) and 7 are emptied by the four-line rule, and a two-line window takes them. Hits
  // then point the tree at way 7, so a new two-line window takes way 7 for its second line, which
  // frees way w for its first, and its chain links from way w into way 7.
  task automatic link_from_upper_half(int tag, int set, int w);
    window_decode singles[$];
    window_decode pair;
    window_decode chain;
    request_item items[$];
    bit [31:0] evicted_before;
    bit [31:0] evicted_after;

    for (int way = 0; way < 8; way++)
      singles.push_back(full_line(rng, window_at(tag + way, set), 0));
    fill_all(singles);
    foreach (singles[way])
      if (way == w || way == 7) begin
        window_builder builder = new_builder(rng, singles[way].window, 2);
        for (int i = 0; i < 8; i++)
          builder.add(BRANCH, 3);
        send_window(builder.finish(6));
      end
    settle();
    pair = two_lines(rng, window_at(tag + 8, set), 0);
    fill_all('{pair});

    items.delete();
    if (w == 6)
      items.push_back(request(pair.window, pair.lines[1].entry, 0, 1));
    else
      items.push_back(request(singles[6].window, 0, 0, 1));
    items.push_back(request(singles[(w == 4) ? 5 : 4].window, 0, 0, 1));
    items.push_back(request(singles[0].window, 0, 0, 1));
    wait_quiet();
    foreach (items[i])
      expect_hit(items[i], 1'b1, $sformatf("hit that points the tree at way 7 (way %0d)", w));

    axi_read(EVICT_LO, evicted_before);
    chain = two_lines(rng, window_at(tag + 9, set), 0);
    fill_all('{chain});
    axi_read(EVICT_LO, evicted_after);
    expect_equal($sformatf("lines evicted by the window linked from way %0d into way 7", w),
                 evicted_after - evicted_before, 2);
    lookup_every_line('{chain}, items);
    foreach (items[i])
      expect_hit(items[i], 1'b1, $sformatf("line of the window linked from way %0d into way 7", w));
    lookup_every_line('{pair}, items);
    foreach (items[i])
      expect_hit(items[i], 1'b0, $sformatf("line of the window that left ways %0d and 7", w));
    items.delete();
    foreach (singles[way])
      if (way != w && way != 7)
        items.push_back(request(singles[way].window, 0, 0, 1));
    wait_quiet();
    foreach (items[i])
      expect_hit(items[i], 1'b1, "one-line window beside the linked window");

    invalidate(chain.window, cycle + 1);
    flush_at(cycle + 3);
    settle();
  endtask

  // a window of eight branches from byte 2, which needs four lines, so every line of its window leaves
  function automatic window_decode four_lines_of(bit [42:0] window);
    window_builder builder = new_builder(rng, window, 2);
    for (int i = 0; i < 8; i++)
      builder.add(BRANCH, 3);
    return builder.finish(6);
  endfunction

  // Every link from a way into a lower one. With the one-line windows of ways a and b (a < b) gone by
  // the four-line rule, a two-line window takes way a for its second line and way b for its first.
  // After requests at both entries it leaves the same way, and the one-line windows come back.
  task automatic links_into_lower_ways(int tag, int set);
    window_decode singles[$];
    window_decode chain;
    request_item items[$];

    for (int way = 0; way < 8; way++)
      singles.push_back(full_line(rng, window_at(tag + way, set), 0));
    fill_all(singles);
    for (int b = 1; b < 8; b++)
      for (int a = 0; a < b; a++) begin
        fill_all('{four_lines_of(singles[a].window), four_lines_of(singles[b].window)});
        chain = two_lines(rng, window_at(tag + 8, set), 0);
        fill_all('{chain});
        lookup_every_line('{chain}, items);
        foreach (items[i])
          expect_hit(items[i], 1'b1, $sformatf("line of a window linked from way %0d into way %0d", b, a));
        fill_all('{four_lines_of(chain.window)});
        fill_all('{singles[a], singles[b]});
      end
    lookup_all(singles, items);
    foreach (items[i])
      expect_hit(items[i], 1'b1, "one-line window after every link into a lower way");
    invalidate(singles[0].window, cycle + 1);
    flush_at(cycle + 3);
    settle();
  endtask

  // the races of the design review
  task automatic test_races();
    window_decode a;
    window_decode b;
    window_decode c;
    window_decode g;
    window_decode loop;
    window_decode others[$];
    request_item items[$];
    request_item item;
    longint start;
    int tag = 37'h0_2400;
    bit [31:0] value;

    start_run();
    for (int i = 0; i < 6; i++)
      others.push_back(full_line(rng, window_at(tag + 8, 40 + i), 0));
    fill_all(others);

    // a loop of one window that misses twice before its fill commits
    for (int spacing = 0; spacing < 3; spacing++) begin
      loop = random_window(rng, window_at(tag + 4, 12 + spacing), 0, 2);
      items.delete();
      items.push_back(request(loop.window, 0, 0, 1));
      send_window(loop, cycle + 3);
      items.push_back(request(loop.window, 0, 0, 1, 31, cycle + 3 + spacing));
      send_window(loop, cycle + 4 + spacing);
      settle();
      axi_read(EVICT_LO, value);
      for (int i = 0; i < 6; i++)
        items.push_back(request(loop.window, 0, 0, 1));
      wait_quiet();
      for (int i = 2; i < items.size(); i++)
        expect_hit(items[i], 1'b1, "window filled twice in a loop");
    end

    // a fill of the set races a three-line chain, with and without a stall
    for (int stall = 0; stall < 2; stall++)
      for (int offset = -3; offset <= 4; offset++)
        full_set_race(stall, offset, others, tag, 9);

    // chains whose second or third line falls in way 7, the last free way
    for (int length = 2; length <= 3; length++) begin
      window_decode singles[$];
      window_decode chain;
      for (int way = 0; way < 7; way++)
        singles.push_back(full_line(rng, window_at(tag + 24 + way, 56 + length), 0));
      fill_all(singles);
      chain = (length == 2) ? two_lines(rng, window_at(tag + 31, 56 + length), 0)
                            : three_lines(rng, window_at(tag + 31, 56 + length), 0);
      fill_all('{chain});
      lookup_all('{chain, chain}, items);
      foreach (items[i])
        expect_hit(items[i], 1'b1, $sformatf("window of %0d lines whose last lines took way 7", length));
    end

    // a two-line window whose second line takes way 7 and whose first line takes the
    // pseudo-LRU victim, steered to each way of the lower half by three hits
    for (int target = 0; target < 4; target++) begin
      window_decode singles[$];
      window_decode chain;
      int sibling = target ^ 1;
      int other_pair = target ^ 2;
      int set = (target == 0) ? 56 : 60 + target;
      for (int way = 0; way < 7; way++)
        singles.push_back(full_line(rng, window_at(tag + 40 + way, set), 0));
      fill_all(singles);
      items.delete();
      items.push_back(request(singles[sibling].window, 0, 0, 1));
      items.push_back(request(singles[other_pair].window, 0, 0, 1));
      items.push_back(request(singles[4].window, 0, 0, 1));
      wait_quiet();
      chain = two_lines(rng, window_at(tag + 47, set), 0);
      fill_all('{chain});
      lookup_all('{chain, singles[target]}, items);
      expect_hit(items[0], 1'b1, $sformatf("two-line window over ways %0d and 7", target));
      expect_hit(items[1], 1'b0, $sformatf("one-line window in way %0d, the victim", target));
    end

    // a two-line window linked from way 4, 5 or 6 into way 7
    for (int w = 4; w <= 6; w++)
      link_from_upper_half(tag + 64, 26 + 2 * w, w);

    // a two-line window linked from each way into each lower way
    links_into_lower_ways(tag + 80, 48);

    // replacement order of the pseudo-LRU tree
    replacement_order(tag + 16, 60);

    // three lines, two lines and two requests in successive cycles
    a = three_lines(rng, window_at(tag + 5, 20), 0);
    b = two_lines(rng, window_at(tag + 5, 21), 0);
    c = full_line(rng, window_at(tag + 5, 22), 0);
    g = full_line(rng, window_at(tag + 5, 23), 0);
    fill_all('{a, b, c, g});
    for (int round = 0; round < 4; round++) begin
      items.delete();
      start = cycle + 3;
      items.push_back(request(a.window, 0, 0, 1, 31, start));
      items.push_back(request(b.window, 0, 0, 0, 31, start + 1));
      items.push_back(request((round % 2) ? a.window : c.window, 0, 0, 0, 31, start + 2));
      items.push_back(request(g.window, 0, 0, 0, 31, start + 3));
      items.push_back(request(b.window, 0, 0, 0, 31, start + 4));
      wait_quiet();
      foreach (items[i])
        expect_hit(items[i], 1'b1, $sformatf("request %0d of the skid sequence", i));
      if (items[0].record != null && items[1].record != null && items[1].record.accepted == start + 1 &&
          (ready_at(start + 2) || ready_at(start + 3)))
        fail("pred_ready high while a request waits in the skid register");
    end
    finish_checks();
  endtask

  // the counterexamples of the protocol models' planted bugs
  task automatic test_protocol_models();
    window_decode others[$];
    window_decode neighbour;
    window_decode target;
    window_decode late;
    window_decode whole;
    window_decode next_fill;
    window_decode distant;
    window_builder builder;
    request_item items[$];
    longint start;
    int tag = 37'h0_2800;

    start_run();
    for (int i = 0; i < 6; i++)
      others.push_back(full_line(rng, window_at(tag + 8, 40 + i), 0));
    fill_all(others);

    // 1 and 4: a fill write while a chain of its set waits for credits, and a victim window cleared whole
    for (int offset = 0; offset <= 8; offset += 2)
      full_set_race(1, offset, others, tag, 20);

    // 2, 5 and 6: an invalidation in every cycle from the first beat to past the commit, the core's
    // flush a few cycles later, and a fill of another set after the flush
    neighbour = full_line(rng, window_at(tag + 4, 21), 0);
    distant = full_line(rng, window_at(tag + 4, 30), 0);
    fill_all('{distant});
    for (int delay = 0; delay <= 16; delay++) begin
      fill_all('{neighbour});
      target = two_lines(rng, window_at(tag + 5, 21), 0);
      target.cut_beats(3);
      start = cycle + 3;
      send_window(target, start);
      invalidate(target.window, start + delay);
      flush_at(start + delay + 3);
      next_fill = full_line(rng, window_at(tag + 6, 23 + delay % 4), 0);
      send_window(next_fill, start + delay + 5);
      settle();
      lookup_all('{target, neighbour, next_fill, distant}, items);
      expect_hit(items[0], 1'b0, $sformatf("window invalidated %0d cycles after its first beat", delay));
      expect_hit(items[1], 1'b0, "other window of the invalidated set");
      expect_hit(items[2], 1'b1, "window filled after an invalidated fill and the flush");
      expect_hit(items[3], 1'b1, "window of a set that the invalidation does not clear");
      invalidate(next_fill.window, cycle + 1);
      flush_at(cycle + 3);
      settle();
    end

    // invalidate_all in every control cycle of a fill
    for (int delay = 0; delay <= 12; delay += 2) begin
      target = two_lines(rng, window_at(tag + 7, 23), 0);
      target.cut_beats(3);
      send_window(target, cycle + 2 + delay);
      axi_write(COMMAND, 32'h1);
      settle();
      lookup_all('{target}, items);
      flush_front_end();
      fill_all('{neighbour});
    end

    // 3: a later line of the new chain starts where a cached line starts, so the window goes,
    // and a second fill of the window caches both entries
    for (int split = 0; split < 2; split++) begin
      builder = new_builder(rng, window_at(tag + 9, 24 + split), 0);
      builder.add(SIMPLE, 3);
      builder.add(BRANCH, 3);
      builder.add(WITH_IMM, 3);
      builder.add(BRANCH, 3);
      builder.add(SIMPLE, 3);
      builder.add(UNCOND, 3);
      builder.add(TWO_UOPS, 3, 2);
      builder.add(SIMPLE, 15);
      whole = builder.finish(6);
      late = new(whole.window, whole.lines[1 + split].entry);
      for (int i = 0; i < whole.slots.size(); i++)
        if (whole.slots[i].offset >= late.entry)
          late.slots.push_back(whole.slots[i]);
      late.end_offset = whole.end_offset;
      late.pack();
      late.cut_beats(6);
      fill_all('{late});
      send_window(whole);
      settle();
      lookup_all('{late, whole}, items);
      foreach (items[i])
        expect_hit(items[i], 1'b0, $sformatf("entry %0d after a fill that runs through it", items[i].addr[4:0]));
      fill_all('{whole});
      lookup_all('{whole, late}, items);
      foreach (items[i])
        expect_hit(items[i], 1'b1, $sformatf("entry %0d once the window is filled again", items[i].addr[4:0]));
    end
    finish_checks();
  endtask

  // mixed traffic with settles between rounds, so that most outcomes are determined
  task automatic random_traffic(int rounds, int requests_per_round, int windows_in_play, int ready_percent);
    bit [42:0] windows[$];
    window_decode decodes[bit [42:0]];
    int tag = 37'h0_3000 + seed * 16;

    for (int i = 0; i < windows_in_play; i++)
      windows.push_back(window_at(tag + i / 24, (i * 5) % 24 + 40));

    for (int round = 0; round < rounds; round++) begin
      ren_ready_percent = ready_percent;
      fill_gap_percent = 25;
      for (int i = 0; i < requests_per_round; i++) begin
        int pick = rng.below(windows.size());
        bit [42:0] window = windows[pick];
        bit [4:0] entry = rng.chance(80) ? 5'd0 : 5'(rng.range(1, 20));
        int action = rng.below(100);
        longint at = cycle + i + rng.below(3);
        if (action < 55) begin
          void'(request(window, entry, 0, rng.chance(50), rng.chance(20) ? 5'(rng.range(4, 31)) : 5'd31, at));
        end else if (action < 70) begin
          void'(request(window, 0, 1, 0, 31, at));
        end else if (action < 91) begin
          if (!decodes.exists(window))
            decodes[window] = random_window(rng, window, 0, rng.chance(90) ? 3 : 4);
          send_window(decodes[window], at);
        end else if (action < 93) begin
          invalidate(window, at);
          if (rng.chance(90))
            flush_at(at + rng.range(0, 6));
          if (rng.chance(50))
            decodes.delete(window);
        end else if (action < 97) begin
          if (rng.chance(5))
            inv_all_at(at);
          flush_at(at + rng.range(0, 2));
        end else if (rng.chance(30)) begin
          bit [31:0] value;
          axi_read(rng.chance(50) ? HIT_LO : MISS_LO, value);
        end
      end
      wait_quiet(8000);
      ren_ready_percent = 100;
      fill_gap_percent = 0;
      wait_cycles(32);
      model.settle(cycle);
    end
  endtask

  // seeds 1 and 2 in turn, each from a reset of both domains, unless +seed names one
  task automatic test_random();
    int seeds[$];
    if (seed_given)
      seeds.push_back(seed);
    else
      seeds = '{1, 2};
    foreach (seeds[i]) begin
      seed = seeds[i];
      rng = new(64'(seed) * 64'd1000003 + 64'(test_name.len()));
      $display("random traffic, seed %0d", seed);
      start_run();
      random_traffic(24, 100, 48, (seed % 2) ? 75 : 95);
      finish_checks();
    end
  endtask

  localparam int COST_CYCLES = 6000;
  localparam int COST_INVALIDATION_INTERVAL = 200;
  localparam int COST_FLUSH_INTERVAL = 1000;

  // One phase of the cost run, from a reset and a warm loop. The loop's windows are fetched in turn,
  // one explicit request at a time, and a window that misses is sent by the decoders before the next
  // request. Two windows of every pass are new ones, which miss and fill. A request cancelled by a
  // flush is not counted as a lookup.
  task automatic cost_phase(window_decode loop[$], bit invalidating, int tag,
                            output int lookups, output int hits, output int decoded,
                            output int discarded, output int given_up);
    longint start;
    longint finish;
    int discarded_before;
    int given_up_before;
    int invalidations = 0;
    int streamed = 0;

    lookups = 0;
    hits = 0;
    decoded = 0;
    start_run();
    fill_all(loop);
    start = cycle + 4;
    finish = start + COST_CYCLES;
    for (longint at = start + COST_FLUSH_INTERVAL; at <= finish; at += COST_FLUSH_INTERVAL)
      flush_at(at);
    if (invalidating)
      for (longint at = start + COST_INVALIDATION_INTERVAL / 2; at < finish; at += COST_INVALIDATION_INTERVAL) begin
        if (invalidations % 2 == 0)
          invalidate(loop[rng.below(loop.size())].window, at);
        else
          invalidate(window_at(tag + 1, rng.range(34, 63)), at);
        invalidations++;
      end
    wait_cycles(int'(start - cycle));
    discarded_before = windows_discarded;
    given_up_before = windows_given_up;

    while (cycle < finish) begin
      for (int i = 0; i < loop.size() + 2 && cycle < finish; i++) begin
        window_decode window;
        request_item item;
        fill_beat last;
        int waited = 0;

        if (i == 8 || i == 20) begin
          window = random_window(rng, window_at(tag + 2 + streamed / 8, 24 + streamed % 8), 0);
          if (window.status != PACK_OK)
            window = full_line(rng, window.window, 0);
          streamed++;
        end else begin
          window = loop[(i < 8) ? i : (i < 20) ? i - 1 : i - 2];
        end
        item = request(window.window, window.entry, 0, 1);
        while (!(item.record != null && (item.record.answered || last_flush > item.record.accepted))) begin
          @(tick);
          if (++waited == 400) begin
            fail("cost run: a request was neither answered nor flushed in 400 cycles");
            return;
          end
        end
        if (!item.record.answered)
          continue;
        lookups++;
        if (item.record.hit) begin
          hits++;
          continue;
        end
        decoded++;
        send_window(window, cycle + 1);
        last = beat_queue[$];
        waited = 0;
        while (last.taken < 0 && !last.dropped) begin
          @(tick);
          if (++waited == 400) begin
            fail("cost run: the decoders' window was neither taken nor dropped in 400 cycles");
            return;
          end
        end
      end
    end
    finish_checks();
    discarded = windows_discarded - discarded_before;
    given_up = windows_given_up - given_up_before;
  endtask

  // The cost of discarding decoder beats from an invalidation to the next flush, against the same loop
  // with the flushes alone. The loop holds 24 windows in sets 0 to 23, and the new windows go to sets
  // 24 to 31. Every other invalidation names a set of the loop, and the rest a set from 34 to 63, which
  // clears no window of the run.
  task automatic test_inv_cost();
    window_decode loop[$];
    int tag = 37'h0_4000;
    int lookups[2];
    int hits[2];
    int decoded[2];
    int discarded[2];
    int given_up[2];
    string names[2] = '{"inv_cost_reference_", "inv_cost_"};
    string phases[2] = '{"flushes alone", "with invalidations"};

    for (int i = 0; i < 24; i++) begin
      window_decode window = random_window(rng, window_at(tag, i), 0);
      if (window.status != PACK_OK)
        window = full_line(rng, window_at(tag, i), 0);
      loop.push_back(window);
    end
    $display("cost run: %0d cycles a phase with a flush every %0d cycles, without invalidations and with one every %0d cycles from cycle %0d of the phase, alternately of a set of the loop and of a set outside it",
             COST_CYCLES, COST_FLUSH_INTERVAL, COST_INVALIDATION_INTERVAL, COST_INVALIDATION_INTERVAL / 2);

    for (int phase = 0; phase < 2; phase++) begin
      real hit_rate;
      real share;
      cost_phase(loop, phase == 1, tag, lookups[phase], hits[phase], decoded[phase], discarded[phase],
                 given_up[phase]);
      hit_rate = (lookups[phase] > 0) ? real'(hits[phase]) / real'(lookups[phase]) : 0.0;
      share = (decoded[phase] > 0) ? real'(discarded[phase] + given_up[phase]) / real'(decoded[phase]) : 0.0;
      $display("%s: %0d lookups, %0d hits, %0d windows decoded, %0d discarded after an invalidation or dropped by one, %0d given up at a flush",
               phases[phase], lookups[phase], hits[phase], decoded[phase],
               discarded[phase], given_up[phase]);
      $display("FIGURE %shit_rate %0.3f", names[phase], hit_rate);
      $display("FIGURE %swindows_discarded %0d", names[phase], discarded[phase] + given_up[phase]);
      $display("FIGURE %sdiscarded_share %0.3f", names[phase], share);
      if (lookups[phase] == 0 || decoded[phase] == 0)
        fail($sformatf("cost run: %0d lookups and %0d windows decoded in a phase", lookups[phase], decoded[phase]));
    end
  endtask
