module fill_unit (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic           cfg_fill_enable,
  input  logic           cmd_invalidate_all,
  input  logic           inv_valid,
  input  logic           inv_all,
  input  logic           pred_flush,

  input  logic           fill_valid,
  output logic           fill_ready,
  input  logic [47:5]    fill_addr,
  input  logic [2:0]     fill_count,
  input  logic [239:0]   fill_uop,
  input  logic [191:0]   fill_imm,
  input  logic [29:0]    fill_offset,
  input  logic [5:0]     fill_branch,
  input  logic [5:0]     fill_uncond,
  input  logic [5:0]     fill_microcoded,
  input  logic [5:0]     fill_imm64,
  input  logic [5:0]     fill_first,
  input  logic [4:0]     fill_entry,
  input  logic           fill_last,
  input  logic [5:0]     fill_end,

  output logic           slot_request,
  output logic           slot_request_write,
  output logic [5:0]     slot_set,
  output logic [7:0]     slot_ways,
  input  logic           read_grant,
  input  logic           write_grant,
  input  logic [511:0]   tag_rdata,
  input  logic [7:0]     set_valid,
  input  logic [6:0]     set_plru,
  output logic           set_clear,
  output logic [7:0]     set_clear_mask,
  output logic           set_commit,
  output logic [7:0]     set_commit_mask,

  output logic [1:0]     tag_we,
  output logic [511:0]   tag_wdata,
  output logic [7:0]     data_we,
  output logic [255:0]   data_wdata,
  output logic           imm_write,
  output logic [5:0]     imm_set,
  output logic [2:0]     imm_way,
  output logic [1:0]     imm_we,
  output logic [127:0]   imm_wdata
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_COLLECT,
    STATE_DISCARD,
    STATE_WAIT,
    STATE_DECIDE,
    STATE_VICTIM,
    STATE_WRITE,
    STATE_COMMIT
  } fill_state_t;

  function automatic logic [6:0] plru_touch(input logic [6:0] tree, input logic [2:0] way);
    logic [6:0] result;
    result = tree;
    result[0] = ~way[2];
    result[3'd1 + 3'(way[2])] = ~way[1];
    result[3'd3 + 3'(way[2:1])] = ~way[0];
    return result;
  endfunction

  function automatic logic [2:0] plru_victim(input logic [6:0] tree);
    logic half;
    logic quarter;
    half = tree[0];
    quarter = tree[3'd1 + 3'(half)];
    return {half, quarter, tree[3'd3 + 3'({half, quarter})]};
  endfunction

  fill_state_t state;
  fill_state_t state_next;

  logic        accept;
  logic        mismatch;
  logic        active;
  logic        drop;
  logic        stale_beats;
  logic        invalidated;
  logic        accepting;
  logic        taking;
  logic        window_start;
  logic        beat_take;
  logic        engine_run;
  logic        window_first;
  logic        ready_next;

  // window
  logic        window_clock;
  logic [47:5] window_addr;
  logic [4:0]  window_entry;
  logic [5:0]  window_end;
  logic [4:0]  line_entry1;
  logic [4:0]  line_entry2;

  // beat register
  logic         beat_valid;
  logic         beat_clock;
  logic [5:0]   beat_present;
  logic [239:0] beat_uop;
  logic [191:0] beat_imm;
  logic [29:0]  beat_offset;
  logic [5:0]   beat_branch;
  logic [5:0]   beat_uncond;
  logic [5:0]   beat_microcoded;
  logic [5:0]   beat_imm64;
  logic [5:0]   beat_wide;
  logic [17:0]  beat_run_length;
  logic [17:0]  beat_run_fields;
  logic [5:0]   beat_first;
  logic         beat_last;
  logic [5:0]   beat_end;

  // packing state
  logic [1:0]  line_index;
  logic [2:0]  slot_used;
  logic [1:0]  field_used;
  logic [2:0]  branch_count;
  logic        line_closed;
  logic        micro_open;
  logic        carry_upper;
  logic [4:0]  carry_offset;
  logic        no_cache;
  logic        overflow;

  // packing engine
  logic [39:0] slot_uop [6];
  logic [31:0] slot_imm [6];
  logic [4:0]  slot_offset [6];
  logic [5:0]  present;
  logic [5:0]  upper;
  logic [5:0]  start;
  logic [5:0]  wide;
  logic [1:0]  slot_kind [6];
  logic [2:0]  run_length [6];
  logic [2:0]  run_fields [6];
  logic        run_open;
  logic [5:0]  port_upper;
  logic [5:0]  port_present;
  logic [5:0]  port_wide;
  logic [5:0]  port_start;
  logic [2:0]  port_run_length [6];
  logic [2:0]  port_run_fields [6];
  logic [5:0]  span_position [7][6];
  logic [2:0]  span_field [7][6];
  logic [2:0]  place_fields [6];
  logic [5:0]  place_position [6];
  logic [2:0]  place_lines [6];
  logic [3:0]  span_used [7][7];
  logic [2:0]  span_fields [7][7];
  logic [2:0]  span_branches [7][7];
  logic        span_closed [7][7];
  logic [6:0]  must_open [6];
  logic [6:0]  base;
  logic [6:0]  last_base;
  logic [5:0]  place;
  logic [6:0]  place_base [6];
  logic [1:0]  place_line [6];
  logic [4:0]  place_offset [6];
  logic [1:0]  index;
  logic [3:0]  used;
  logic [2:0]  fields;
  logic [2:0]  branches;
  logic        closed;
  logic        micro;
  logic        spoiled;
  logic        over;
  logic [4:0]  offset_now;
  logic        upper_next;
  logic        entry1_write;
  logic        entry2_write;
  logic [4:0]  entry1_value;
  logic [4:0]  entry2_value;
  logic [17:0] slot_write;
  logic [39:0] write_uop [18];
  logic [4:0]  write_offset [18];
  logic [1:0]  write_kind [18];
  logic [8:0]  field_write;
  logic [31:0] write_field [9];

  // line buffers
  logic [719:0] buffer_uop;
  logic [89:0]  buffer_offset;
  logic [35:0]  buffer_kind;
  logic [287:0] buffer_field;

  // tag copy
  logic        read_pending;
  logic        read_wait;
  logic        tag_ready;
  logic [36:0] copy_tag [8];
  logic [4:0]  copy_entry [8];
  logic [36:0] compare_tag;
  logic [7:0]  same_tag;

  // allocation
  logic [7:0]  exist;
  logic        duplicate;
  logic        collide;
  logic [3:0]  exist_count;
  logic        too_many;
  logic [7:0]  freed;
  logic [7:0]  chosen;
  logic [6:0]  victim_tree;
  logic [1:0]  cursor;
  logic [2:0]  line_way [4];
  logic [7:0]  free;
  logic [2:0]  free_way;
  logic [2:0]  victim_way;
  logic [2:0]  way;
  logic [4:0]  cursor_entry;
  logic [5:0]  cursor_end;
  logic [2:0]  cursor_link;
  logic [11:0] cursor_kinds;
  logic [63:0] new_word;
  logic        copy_write;

  // write slots
  logic [1:0]  write_cursor;
  logic [1:0]  request_cursor;
  logic        write_fire;
  logic [1:0]  imm_line;
  logic [239:0] write_line_uop;
  logic [29:0]  imm_line_offset;
  logic [95:0]  imm_line_field;

  assign accept = fill_valid & fill_ready;
  assign mismatch = (fill_addr != window_addr) | (fill_entry != window_entry);
  assign active = (state != STATE_IDLE) & (state != STATE_DISCARD);
  // The decoders drop every window at a flush, so a beat in the flush cycle is discarded and a window still
  // being collected or discarded is given up. The clock gates do not wait for pred_flush, which comes late.
  assign accepting = cfg_fill_enable & ~stale_beats;
  assign taking = accepting & ~pred_flush;
  assign drop = active & (cmd_invalidate_all | invalidated | stale_beats);
  assign window_start = accept & (state == STATE_IDLE) & taking;
  assign beat_take = window_start | (accept & (state == STATE_COLLECT) & ~drop & ~mismatch & taking);
  // A beat may be packed in the cycle of a drop, because the window is given up and its buffers start afresh.
  assign engine_run = beat_valid & ((state == STATE_COLLECT) | (state == STATE_WAIT));

  // stale decoder beats
  // Beats that reach the fill unit between an invalidation and the next flush were decoded from the old bytes,
  // so a fill in progress is dropped in the cycle after any invalidation, and every beat is discarded from
  // then up to a flush. A flush in the invalidation's own cycle empties the decoders too.
  always_ff @(posedge clk) begin
    invalidated <= rst_n & (inv_valid | inv_all | cmd_invalidate_all);
    stale_beats <= rst_n & ~pred_flush & (inv_valid | inv_all | cmd_invalidate_all | stale_beats);
  end

  // window and beat registers
  // Both gates open in every cycle in which a beat can be taken, because fill_valid and the window compare
  // come too late for a gate's enable. The window is not read while idle, and a beat only in the cycle after
  // it was taken, which beat_valid marks.
  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (state == STATE_IDLE),
    .test_enable (scan_en),
    .gated_clk   (window_clock)
  );

  always_ff @(posedge window_clock) begin
    window_addr <= fill_addr;
    window_entry <= fill_entry;
  end

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (accepting & ((state == STATE_IDLE) | (state == STATE_COLLECT))),
    .test_enable (scan_en),
    .gated_clk   (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    for (int k = 0; k < 6; k++) begin
      beat_present[k] <= 3'(k) < fill_count;
    end
    beat_uop <= fill_uop;
    beat_imm <= fill_imm;
    beat_offset <= fill_offset;
    beat_branch <= fill_branch;
    beat_uncond <= fill_uncond;
    beat_microcoded <= fill_microcoded;
    beat_imm64 <= fill_imm64;
    for (int k = 0; k < 6; k++) begin
      beat_wide[k] <= fill_imm64[k] | (fill_imm[k*32 +: 32] != 32'd0);
      beat_run_length[k*3 +: 3] <= port_run_length[k];
      beat_run_fields[k*3 +: 3] <= port_run_fields[k];
    end
    beat_first <= fill_first;
    beat_last <= fill_last;
    beat_end <= fill_end;
  end

  // slot attributes of the beat
  always_comb begin
    for (int k = 0; k < 6; k++) begin
      slot_uop[k] = beat_uop[k*40 +: 40];
      slot_imm[k] = beat_imm[k*32 +: 32];
      slot_offset[k] = beat_offset[k*5 +: 5];
    end
    present = beat_present;
    upper = {beat_imm64[4:0], carry_upper};
    start = beat_first & ~upper & present;
    wide = beat_wide & ~upper & present;
    for (int k = 0; k < 6; k++) begin
      if (upper[k])
        slot_kind[k] = 2'd3;
      else if (wide[k])
        slot_kind[k] = 2'd2;
      else
        slot_kind[k] = 2'd1;
    end
  end

  // run of micro-ops from each slot
  // Lengths and immediate fields are counted at the ports, so that the packing starts from registers. Slot 0
  // may be the upper half of an immediate begun in the previous beat, so its own field is added at packing.
  always_comb begin
    port_upper = {fill_imm64[4:0], 1'b0};
    for (int k = 0; k < 6; k++) begin
      port_present[k] = 3'(k) < fill_count;
      port_wide[k] = ~port_upper[k] & (fill_imm64[k] | (fill_imm[k*32 +: 32] != 32'd0));
    end
    port_start = fill_first & ~port_upper & port_present;
    for (int k = 0; k < 6; k++) begin
      port_run_length[k] = '0;
      port_run_fields[k] = '0;
      run_open = 1'b1;
      for (int j = 0; j < 6; j++) begin
        if (j > k && port_start[j])
          run_open = 1'b0;
        if (j >= k && run_open && port_present[j]) begin
          port_run_length[k] = port_run_length[k] + 3'd1;
          if (j > 0)
            port_run_fields[k] = port_run_fields[k] + 3'(port_wide[j]);
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      run_length[k] = beat_run_length[k*3 +: 3];
      run_fields[k] = beat_run_fields[k*3 +: 3];
    end
    run_fields[0] = run_fields[0] + 3'(wide[0]);
  end

  // line contents before each slot
  // Entry [b][k] counts the slots, fields and branches of a line opened at slot b, or carried from the
  // previous beat for b = 6, up to slot k, and tells whether the instruction at k must open a new line.
  always_comb begin
    for (int b = 0; b < 7; b++) begin
      for (int k = 0; k < 7; k++) begin
        span_used[b][k] = '0;
        span_fields[b][k] = '0;
        span_branches[b][k] = '0;
        span_closed[b][k] = 1'b0;
        if (b == 6) begin
          span_used[b][k] = {1'b0, slot_used};
          span_fields[b][k] = {1'b0, field_used};
          span_branches[b][k] = branch_count;
          span_closed[b][k] = line_closed;
        end
        for (int j = 0; j < 6; j++) begin
          if ((b == 6 || j >= b) && j < k && present[j]) begin
            span_used[b][k] = span_used[b][k] + 4'd1;
            span_fields[b][k] = span_fields[b][k] + 3'(wide[j]);
            span_branches[b][k] = span_branches[b][k] + 3'(beat_branch[j]);
            span_closed[b][k] = span_closed[b][k] | beat_uncond[j] | beat_microcoded[j];
          end
        end
        span_closed[b][k] = span_closed[b][k] | (span_branches[b][k] >= 3'd2);
      end
    end
    for (int b = 0; b < 7; b++) begin
      for (int k = 0; k < 6; k++) begin
        span_position[b][k] = 6'(1) << span_used[b][k];
        span_field[b][k] = 3'(1) << span_fields[b][k];
      end
    end
    for (int b = 0; b < 7; b++) begin
      for (int k = 0; k < 6; k++) begin
        must_open[k][b] = (span_used[b][k] != 4'd0)
                        & (span_closed[b][k] | beat_microcoded[k]
                          | (span_used[b][k] + 4'(run_length[k]) > 4'd6)
                          | (span_fields[b][k] + run_fields[k] > 3'd3));
      end
    end
  end

  // placement: the line that each slot goes to, chosen slot after slot
  always_comb begin
    base = 7'b1000000;
    index = line_index;
    over = overflow;
    spoiled = no_cache;
    if (present[0] && !start[0] && (!micro_open || {1'b0, slot_used} + 4'(run_length[0]) > 4'd6 || {1'b0, field_used} + run_fields[0] > 3'd3))
      spoiled = 1'b1;
    entry1_write = 1'b0;
    entry2_write = 1'b0;
    entry1_value = '0;
    entry2_value = '0;
    for (int k = 0; k < 6; k++) begin
      if (start[k] && !spoiled && !over) begin
        if (run_fields[k] > 3'd3) begin
          spoiled = 1'b1;
        end else if ((must_open[k] & base) != 7'd0) begin
          if (index == 2'd2) begin
            over = 1'b1;
          end else begin
            index = index + 2'd1;
            base = 7'(1) << k;
            if (index == 2'd1) begin
              entry1_write = 1'b1;
              entry1_value = slot_offset[k];
            end else begin
              entry2_write = 1'b1;
              entry2_value = slot_offset[k];
            end
          end
        end
      end
      place[k] = present[k] & ~spoiled & ~over;
      place_base[k] = base;
      place_line[k] = index;
    end
    last_base = base;
  end

  // position, immediate field and instruction offset of every placed slot
  always_comb begin
    offset_now = carry_offset;
    micro = micro_open;
    for (int k = 0; k < 6; k++) begin
      if (start[k]) begin
        offset_now = slot_offset[k];
        micro = beat_microcoded[k];
      end
      place_offset[k] = offset_now;
      place_position[k] = '0;
      place_fields[k] = '0;
      place_lines[k] = 3'(1) << place_line[k];
      for (int b = 0; b < 7; b++) begin
        place_position[k] = place_position[k] | (span_position[b][k] & {6{place_base[k][b]}});
        place_fields[k] = place_fields[k] | (span_field[b][k] & {3{place_base[k][b]}});
      end
    end
    used = '0;
    fields = '0;
    branches = '0;
    closed = 1'b0;
    for (int b = 0; b < 7; b++) begin
      used = used | (span_used[b][6] & {4{last_base[b]}});
      fields = fields | (span_fields[b][6] & {3{last_base[b]}});
      branches = branches | (span_branches[b][6] & {3{last_base[b]}});
      closed = closed | (span_closed[b][6] & last_base[b]);
    end
    upper_next = |(beat_imm64 & present & ~{1'b0, present[5:1]});
  end

  // line buffer writes
  always_comb begin
    for (int t = 0; t < 18; t++) begin
      slot_write[t] = 1'b0;
      write_uop[t] = '0;
      write_offset[t] = '0;
      write_kind[t] = '0;
      for (int k = 0; k < 6; k++) begin
        if (place[k] && place_lines[k][t / 6] && place_position[k][t % 6]) begin
          slot_write[t] = engine_run;
          write_uop[t] = upper[k] ? {8'd0, slot_imm[k]} : slot_uop[k];
          write_offset[t] = place_offset[k];
          write_kind[t] = slot_kind[k];
        end
      end
    end
    for (int t = 0; t < 9; t++) begin
      field_write[t] = 1'b0;
      write_field[t] = '0;
      for (int k = 0; k < 6; k++) begin
        if (place[k] && wide[k] && place_lines[k][t / 3] && place_fields[k][t % 3]) begin
          field_write[t] = engine_run;
          write_field[t] = slot_imm[k];
        end
      end
    end
  end

  // line buffers, one clock gate a line
  // The gates open for every packed beat and the slot selects sit on the data side, where the packing has
  // more of the cycle than before a gate's enable. The kinds of a new window clear with its first packed
  // beat, to keep fill_valid off the gates.
  for (genvar l = 0; l < 3; l++) begin : g_line
    logic        line_clock;
    logic [39:0] uop_q [6];
    logic [4:0]  offset_q [6];
    logic [1:0]  kind_q [6];
    logic [31:0] field_q [3];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (engine_run),
      .test_enable (scan_en),
      .gated_clk   (line_clock)
    );

    // unused slots must read as empty
    always_ff @(posedge line_clock) begin
      for (int j = 0; j < 6; j++) begin
        if (slot_write[l*6+j]) begin
          uop_q[j] <= write_uop[l*6+j];
          offset_q[j] <= write_offset[l*6+j];
        end
        if (slot_write[l*6+j])
          kind_q[j] <= write_kind[l*6+j];
        else if (window_first)
          kind_q[j] <= 2'd0;
      end
      for (int f = 0; f < 3; f++) begin
        if (field_write[l*3+f])
          field_q[f] <= write_field[l*3+f];
      end
    end

    for (genvar j = 0; j < 6; j++) begin : g_slot
      assign buffer_uop[(l*6+j)*40 +: 40] = uop_q[j];
      assign buffer_offset[(l*6+j)*5 +: 5] = offset_q[j];
      assign buffer_kind[(l*6+j)*2 +: 2] = kind_q[j];
    end

    for (genvar f = 0; f < 3; f++) begin : g_field
      assign buffer_field[(l*3+f)*32 +: 32] = field_q[f];
    end
  end

  // packing state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_index <= '0;
      slot_used <= '0;
      field_used <= '0;
      branch_count <= '0;
      line_closed <= 1'b0;
      micro_open <= 1'b0;
      carry_upper <= 1'b0;
      carry_offset <= '0;
      no_cache <= 1'b0;
      overflow <= 1'b0;
      line_entry1 <= '0;
      line_entry2 <= '0;
      window_end <= '0;
    end else if (window_start) begin
      line_index <= '0;
      slot_used <= '0;
      field_used <= '0;
      branch_count <= '0;
      line_closed <= 1'b0;
      micro_open <= 1'b0;
      carry_upper <= 1'b0;
      carry_offset <= fill_entry;
      no_cache <= 1'b0;
      overflow <= 1'b0;
    end else if (engine_run) begin
      line_index <= index;
      slot_used <= used[2:0];
      field_used <= fields[1:0];
      branch_count <= branches;
      line_closed <= closed;
      micro_open <= micro;
      carry_upper <= upper_next;
      carry_offset <= offset_now;
      no_cache <= spoiled;
      overflow <= over;
      if (entry1_write)
        line_entry1 <= entry1_value;
      if (entry2_write)
        line_entry2 <= entry2_value;
      if (beat_last)
        window_end <= beat_end;
    end
  end

  // tag copy, read at allocation and updated way by way
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_wait <= 1'b0;
      tag_ready <= 1'b0;
    end else begin
      read_pending <= window_start | (read_pending & ~read_grant & ~drop & active);
      read_wait <= read_grant & read_pending & active & ~drop;
      tag_ready <= ~window_start & ~drop & (tag_ready | read_wait);
    end
  end

  assign copy_write = state == STATE_VICTIM;

  for (genvar w = 0; w < 8; w++) begin : g_copy
    logic        copy_clock;
    logic [63:0] word_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (read_wait | (copy_write & (way == 3'(w)))),
      .test_enable (scan_en),
      .gated_clk   (copy_clock)
    );

    always_ff @(posedge copy_clock) begin
      if (read_wait)
        word_q <= tag_rdata[w*64 +: 64];
      else
        word_q <= new_word;
    end

    assign copy_tag[w] = word_q[63:27];
    assign copy_entry[w] = word_q[26:22];
    assign tag_wdata[w*64 +: 64] = word_q;
  end

  // allocation checks
  always_comb begin
    victim_way = plru_victim(victim_tree);
    if (state == STATE_VICTIM)
      compare_tag = copy_tag[victim_way];
    else
      compare_tag = window_addr[47:11];
    exist_count = '0;
    duplicate = 1'b0;
    collide = 1'b0;
    for (int w = 0; w < 8; w++) begin
      same_tag[w] = copy_tag[w] == compare_tag;
      exist[w] = set_valid[w] & same_tag[w];
      exist_count = exist_count + 4'(exist[w]);
      duplicate = duplicate | (exist[w] & (copy_entry[w] == window_entry));
      collide = collide | (exist[w] & (copy_entry[w] == line_entry1) & (line_index != 2'd0));
      collide = collide | (exist[w] & (copy_entry[w] == line_entry2) & (line_index == 2'd2));
    end
    too_many = exist_count + {2'b00, line_index} + 4'd1 > 4'd3;
  end

  // victim of this cycle, for the line at the cursor, last line first so that its link is known
  always_comb begin
    free = (~set_valid | freed) & ~chosen;
    free_way = '0;
    for (int w = 7; w >= 0; w--) begin
      if (free[w])
        free_way = 3'(w);
    end
    way = (free != 8'h00) ? free_way : victim_way;
    case (cursor)
      2'd0: begin
        cursor_entry = window_entry;
        cursor_kinds = buffer_kind[0 +: 12];
      end
      2'd1: begin
        cursor_entry = line_entry1;
        cursor_kinds = buffer_kind[12 +: 12];
      end
      default: begin
        cursor_entry = line_entry2;
        cursor_kinds = buffer_kind[24 +: 12];
      end
    endcase
    if (cursor == line_index)
      cursor_end = window_end;
    else if (cursor == 2'd0)
      cursor_end = {1'b0, line_entry1};
    else
      cursor_end = {1'b0, line_entry2};
    if (cursor == 2'd0 && line_index != 2'd0)
      cursor_link = line_way[1];
    else if (cursor == 2'd1 && line_index == 2'd2)
      cursor_link = line_way[2];
    else
      cursor_link = 3'd0;
    new_word = {window_addr[47:11], cursor_entry, cursor_end, cursor != line_index, cursor_link, cursor_kinds};
  end

  // state machine
  always_comb begin
    state_next = state;
    case (state)
      STATE_IDLE: begin
        if (accept && !accepting && !pred_flush)
          state_next = fill_last ? STATE_IDLE : STATE_DISCARD;
        else if (accept && taking)
          state_next = fill_last ? STATE_WAIT : STATE_COLLECT;
      end
      STATE_COLLECT: begin
        if (pred_flush)
          state_next = STATE_IDLE;
        else if (drop || (accept && (mismatch || !accepting)))
          state_next = (accept && fill_last) ? STATE_IDLE : STATE_DISCARD;
        else if (accept && fill_last)
          state_next = STATE_WAIT;
      end
      STATE_DISCARD: begin
        if (pred_flush || (accept && fill_last))
          state_next = STATE_IDLE;
      end
      STATE_WAIT: begin
        if (drop)
          state_next = STATE_IDLE;
        else if (!beat_valid && tag_ready)
          state_next = no_cache ? STATE_IDLE : STATE_DECIDE;
      end
      STATE_DECIDE: begin
        if (drop || overflow || duplicate || collide || too_many)
          state_next = STATE_IDLE;
        else
          state_next = STATE_VICTIM;
      end
      STATE_VICTIM: begin
        if (drop)
          state_next = STATE_IDLE;
        else if (cursor == 2'd0)
          state_next = STATE_WRITE;
      end
      STATE_WRITE: begin
        if (drop)
          state_next = STATE_IDLE;
        else if (write_grant && write_cursor == line_index)
          state_next = STATE_COMMIT;
      end
      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  assign ready_next = rst_n & ((state_next == STATE_IDLE) | (state_next == STATE_COLLECT) | (state_next == STATE_DISCARD));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      fill_ready <= 1'b0;
      beat_valid <= 1'b0;
      window_first <= 1'b0;
      freed <= '0;
      chosen <= '0;
      victim_tree <= '0;
      cursor <= '0;
      write_cursor <= '0;
      imm_write <= 1'b0;
    end else begin
      state <= state_next;
      fill_ready <= ready_next;
      beat_valid <= beat_take;
      window_first <= window_start;
      if (state == STATE_DECIDE) begin
        freed <= 8'h00;
        chosen <= '0;
        victim_tree <= set_plru;
        cursor <= line_index;
      end else if (state == STATE_VICTIM) begin
        if (free == 8'h00)
          freed <= freed | (set_valid & same_tag);
        chosen <= chosen | (8'(1) << way);
        victim_tree <= plru_touch(victim_tree, way);
        cursor <= cursor - 2'd1;
      end
      if (state == STATE_VICTIM)
        write_cursor <= '0;
      else if (write_fire)
        write_cursor <= write_cursor + 2'd1;
      imm_write <= write_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_VICTIM)
      line_way[cursor] <= way;
    if (write_fire)
      imm_line <= write_cursor;
  end

  // slot requests
  // A request falls in the cycle of its last grant, so that the lookup unit gives no extra slot.
  assign slot_request = (read_pending & ~read_grant & ~drop & active)
                      | ((state == STATE_WRITE) & ~drop & ~(write_grant & (write_cursor == line_index)));
  assign slot_request_write = state == STATE_WRITE;
  assign slot_set = window_addr[10:5];
  assign request_cursor = (write_fire && write_cursor != line_index) ? write_cursor + 2'd1 : write_cursor;
  assign slot_ways = 8'(1) << line_way[request_cursor];

  // macro writes
  assign write_fire = (state == STATE_WRITE) & write_grant & ~drop;
  assign tag_we = {2{write_fire & (write_cursor == 2'd0)}};
  assign data_we = (8'(1) << line_way[write_cursor]) & {8{write_fire}};
  assign data_wdata = {16'd0, write_line_uop};
  assign imm_set = window_addr[10:5];
  assign imm_way = line_way[imm_line];
  assign imm_we = {imm_write & imm_way[2], imm_write & ~imm_way[2]};
  assign imm_wdata = {2'd0, imm_line_offset, imm_line_field};

  always_comb begin
    case (write_cursor)
      2'd0: write_line_uop = buffer_uop[0 +: 240];
      2'd1: write_line_uop = buffer_uop[240 +: 240];
      default: write_line_uop = buffer_uop[480 +: 240];
    endcase
    case (imm_line)
      2'd0: begin
        imm_line_offset = buffer_offset[0 +: 30];
        imm_line_field = buffer_field[0 +: 96];
      end
      2'd1: begin
        imm_line_offset = buffer_offset[30 +: 30];
        imm_line_field = buffer_field[96 +: 96];
      end
      default: begin
        imm_line_offset = buffer_offset[60 +: 30];
        imm_line_field = buffer_field[192 +: 96];
      end
    endcase
  end

  // valid bits of the set
  // Clears are applied a cycle late. The first write slot is the fill's own, so the earliest lookup that
  // could see a victim compares two cycles after it and finds the victim already cleared.
  always_ff @(posedge clk) begin
    if (!rst_n)
      set_clear <= 1'b0;
    else
      set_clear <= ((state == STATE_DECIDE) & ~drop & (overflow | (~duplicate & (collide | too_many))))
                 | (write_fire & (write_cursor == 2'd0));
  end

  always_ff @(posedge clk) begin
    if (state == STATE_DECIDE)
      set_clear_mask <= exist;
    else
      set_clear_mask <= freed;
  end
  assign set_commit = (state == STATE_COMMIT) & ~drop;
  assign set_commit_mask = chosen;

  // checks
  victim_unused: assert property (@(posedge clk) disable iff (!rst_n) !(state == STATE_VICTIM && chosen[way]));
  first_packed: assert property (@(posedge clk) disable iff (!rst_n) !(window_first && !engine_run));
  beat_shape: assert property (@(posedge clk) disable iff (!rst_n) !(accept && (fill_count == 3'd0 || fill_count > 3'd6)));

endmodule
