module lookup_unit (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic           cfg_lookup_enable,
  input  logic           cmd_invalidate_all,

  input  logic           pred_valid,
  output logic           pred_ready,
  input  logic [47:0]    pred_addr,
  input  logic           pred_seq,
  input  logic           pred_restart,
  input  logic [4:0]     pred_exit,
  input  logic [5:0]     pred_ftq,
  input  logic           pred_flush,
  output logic           pred_resp_valid,
  output logic           pred_resp_hit,
  output logic [5:0]     pred_resp_offset,
  output logic [5:0]     pred_resp_ftq,

  input  logic           inv_valid,
  input  logic [10:5]    inv_set,
  input  logic           inv_all,

  output logic [1:0]     tag_ce,
  output logic [5:0]     tag_addr,
  input  logic [511:0]   tag_rdata,
  output logic [7:0]     data_ce,
  output logic [5:0]     data_addr,

  input  logic           ren_ready,
  input  logic           room_hold,
  input  logic           room_read,
  input  logic           room_flush,
  output logic           credit_take,
  output logic           queue_flush,
  output logic           flush_take,

  output logic           line_valid,
  output logic           line_deliver,
  output logic           line_capture,
  output logic [7:0]     line_select,
  output logic           line_second,
  output logic           second_capture,
  output logic [7:0]     second_select,
  output logic           imm_read,
  output logic [5:0]     imm_set,
  output logic [2:0]     imm_way,
  output logic [11:0]    line_kinds,
  output logic [4:0]     line_exit,
  output logic [5:0]     line_ftq,

  input  logic           fill_request,
  input  logic           fill_request_write,
  input  logic [5:0]     fill_set,
  input  logic [7:0]     fill_ways,
  output logic           fill_read_grant,
  output logic           fill_write_grant,
  output logic [7:0]     fill_set_valid,
  output logic [6:0]     fill_set_plru,
  input  logic           fill_clear,
  input  logic [7:0]     fill_clear_mask,
  input  logic           fill_commit,
  input  logic [7:0]     fill_commit_mask,

  output logic           count_hit,
  output logic           count_miss,
  output logic [3:0]     count_evict
);

  function automatic logic [6:0] plru_touch(input logic [6:0] tree, input logic [2:0] way);
    logic [6:0] result;
    result = tree;
    result[0] = ~way[2];
    result[3'd1 + 3'(way[2])] = ~way[1];
    result[3'd3 + 3'(way[2:1])] = ~way[0];
    return result;
  endfunction

  function automatic logic [6:0] plru_touch_mask(input logic [6:0] tree, input logic [7:0] mask);
    logic [6:0] result;
    result = tree;
    for (int w = 0; w < 8; w++) begin
      if (mask[w])
        result = plru_touch(result, 3'(w));
    end
    return result;
  endfunction

  // slot owners of this cycle
  logic        slot_new;
  logic        slot_skid;
  logic        slot_inv;
  logic        slot_fill_read;
  logic        slot_fill_write;
  logic        slot_second;
  logic        slot_third;
  logic [5:0]  tag_addr_q;
  logic [5:0]  data_addr_q;
  logic [1:0]  tag_ce_q;
  logic [7:0]  data_ce_q;

  // skid register
  logic        skid_valid;
  logic        skid_real;
  logic        skid_clock;
  logic [47:0] skid_addr;
  logic        skid_seq;
  logic        skid_restart;
  logic [4:0]  skid_exit;
  logic [5:0]  skid_ftq;

  // invalidation registers
  logic [10:5] inv_window;
  logic        inv_all_q;
  logic        clear_all;
  logic        inv_block;

  // compare stage
  logic        s1_lookup;
  logic        s1_empty;
  logic        s1_inv;
  logic        s1_second;
  logic        s1_third;
  logic        s1_load;
  logic        s1_clock;
  logic [5:0]  s1_set;
  logic [36:0] s1_tag;
  logic [4:0]  s1_byte;
  logic        s1_seq;
  logic        s1_restart;
  logic [4:0]  s1_exit;
  logic [5:0]  s1_ftq;

  // request stream state
  logic        miss_mode;
  logic        seq_valid;
  logic [4:0]  seq_offset;

  // waiting chain
  logic        second_pending;
  logic        third_pending;
  logic        chain_clock;
  logic [5:0]  chain_set;
  logic [2:0]  chain_second;
  logic [2:0]  chain_third;
  logic [11:0] chain_second_kinds;
  logic [11:0] chain_third_kinds;
  logic [4:0]  chain_exit;
  logic [5:0]  chain_ftq;

  // valid bits and pseudo-lru trees
  logic [511:0] valid_bits;
  logic [447:0] plru_bits;
  logic         touch_valid;
  logic         touch_clock;
  logic [5:0]   touch_set;
  logic [7:0]   touch_mask;
  logic [6:0]   touch_tree;
  logic [6:0]   commit_base;
  logic [6:0]   commit_tree;

  // response
  logic        response_clock;
  logic [3:0]  evict_next;

  // compare results
  logic [7:0]  set_valid;
  logic        seq_request;
  logic [4:0]  entry;
  logic        entry_known;
  logic        looking;
  logic [36:0] way_tag [8];
  logic [4:0]  way_entry [8];
  logic [5:0]  way_end [8];
  logic [7:0]  way_link_valid;
  logic [2:0]  way_link [8];
  logic [11:0] way_kinds [8];
  logic [7:0]  tag_match;
  logic [7:0]  hit_way;
  logic [7:0]  second_link_valid;
  logic [2:0]  third_way [8];
  logic [7:0]  need_second;
  logic [7:0]  need_third;
  logic [5:0]  chain_end [8];
  logic [7:0]  end_before_exit;
  logic [7:0]  chain_ways [8];
  logic [7:0]  link_ok;
  logic        hit;
  logic [2:0]  hit_index;
  logic [5:0]  hit_end;
  logic [11:0] hit_kinds;
  logic        hit_need_second;
  logic        hit_short;
  logic        hit_need_third;
  logic [2:0]  hit_second;
  logic [2:0]  hit_third;
  logic [11:0] hit_second_kinds;
  logic [11:0] hit_third_kinds;
  logic [7:0]  hit_second_select;
  logic [7:0]  hit_touch;
  logic        chain_hit;
  logic        squash_hit;
  logic        chain_found;

  // arbitration
  typedef struct packed {
    logic       inv_go;
    logic       new_go;
    logic       skid_go;
    logic       fill_read_go;
    logic       fill_write_go;
    logic       second_go;
    logic       third_go;
    logic       skid_valid;
    logic       second_pending;
    logic       third_pending;
    logic       tag_ce;
    logic [7:0] data_ce;
    logic [1:0] tag_source;
    logic [2:0] data_source;
  } slot_plan_t;

  logic        lookup_slot;
  logic        fill_block;
  logic [5:0]  skid_set_next;
  logic [5:0]  chain_set_next;
  logic [2:0]  chain_third_next;
  (* keep *) slot_plan_t plans [2][2][2];
  (* keep *) slot_plan_t plan_kept;
  (* keep *) slot_plan_t plan_flushed;
  slot_plan_t  plan_next;
  (* keep *) logic [1:0] lookup_case [2];
  (* keep *) logic [1:0] empty_case [2];

  // macro slot multiplexer
  // The select is a register so that pred_addr[10:5] meets one two-input multiplexer on its way to the macros.
  assign tag_addr = slot_new ? pred_addr[10:5] : tag_addr_q;
  assign data_addr = slot_new ? pred_addr[10:5] : data_addr_q;
  assign tag_ce = slot_new ? {2{pred_valid}} : tag_ce_q;
  assign data_ce = slot_new ? {8{pred_valid}} : data_ce_q;

  // Credits are taken for every lookup slot, used or not, and an unused one returns them from the merge
  // stage. This keeps pred_valid off the credit count, the squash and the slot choice.
  assign lookup_slot = slot_new | slot_skid;

  // skid register
  // The skid is empty in every new-request slot, so it takes the request of each such slot and holds it only
  // when the slot is squashed. This keeps the compare and pred_flush out of the gate's enable.
  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (slot_new),
    .test_enable (scan_en),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_real <= pred_valid;
    skid_addr <= pred_addr;
    skid_seq <= pred_seq;
    skid_restart <= pred_restart;
    skid_exit <= pred_exit;
    skid_ftq <= pred_ftq;
  end

  // invalidation registers
  // The set register takes inv_set in every cycle and has no clock gate, because inv_valid comes too late for
  // a gate's enable. The set is read only in the cycle after inv_valid.
  always_ff @(posedge clk) begin
    inv_window <= inv_set;
    inv_all_q <= inv_all & rst_n;
  end

  assign clear_all = cmd_invalidate_all | inv_all_q;

  // compare stage registers
  assign s1_load = slot_inv | lookup_slot;

  clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (s1_load),
    .test_enable (scan_en),
    .gated_clk   (s1_clock)
  );

  always_ff @(posedge s1_clock) begin
    if (slot_inv) begin
      s1_set <= inv_window;
    end else if (slot_skid) begin
      s1_set <= skid_addr[10:5];
      s1_tag <= skid_addr[47:11];
      s1_byte <= skid_addr[4:0];
      s1_seq <= skid_seq;
      s1_restart <= skid_restart;
      s1_exit <= skid_exit;
      s1_ftq <= skid_ftq;
    end else begin
      s1_set <= pred_addr[10:5];
      s1_tag <= pred_addr[47:11];
      s1_byte <= pred_addr[4:0];
      s1_seq <= pred_seq;
      s1_restart <= pred_restart;
      s1_exit <= pred_exit;
      s1_ftq <= pred_ftq;
    end
  end

  // tag word fields
  always_comb begin
    for (int w = 0; w < 8; w++) begin
      way_tag[w] = tag_rdata[w*64+27 +: 37];
      way_entry[w] = tag_rdata[w*64+22 +: 5];
      way_end[w] = tag_rdata[w*64+16 +: 6];
      way_link_valid[w] = tag_rdata[w*64+15];
      way_link[w] = tag_rdata[w*64+12 +: 3];
      way_kinds[w] = tag_rdata[w*64 +: 12];
    end
  end

  // entry offset of the request
  assign set_valid = valid_bits[s1_set*8 +: 8];
  assign seq_request = s1_seq & ~s1_restart;
  assign entry = seq_request ? seq_offset : s1_byte;
  assign entry_known = ~seq_request | seq_valid;
  // A compare in the cycle after an invalidation misses in the sets that it clears, and after inv_all in
  // every set, because the clear comes a cycle later and the request may be the first of a path that the
  // core flushed for the invalidation.
  assign inv_block = (slot_inv & ((s1_set == inv_window) | (s1_set == inv_window - 6'd1))) | inv_all_q;
  assign looking = s1_lookup & ~(miss_mode & ~s1_restart) & entry_known & cfg_lookup_enable & ~inv_block;

  // compare and chain of every way
  always_comb begin
    for (int w = 0; w < 8; w++) begin
      tag_match[w] = way_tag[w] == s1_tag;
      hit_way[w] = looking & set_valid[w] & tag_match[w] & (way_entry[w] == entry);
      second_link_valid[w] = way_link_valid[way_link[w]];
      third_way[w] = way_link[way_link[w]];
      need_second[w] = way_link_valid[w] & (way_end[w] <= {1'b0, s1_exit});
      need_third[w] = need_second[w] & second_link_valid[w] & (way_end[way_link[w]] <= {1'b0, s1_exit});
      if (!way_link_valid[w])
        chain_end[w] = way_end[w];
      else if (!second_link_valid[w])
        chain_end[w] = way_end[way_link[w]];
      else
        chain_end[w] = way_end[third_way[w]];
      end_before_exit[w] = chain_end[w] <= {1'b0, s1_exit};
      chain_ways[w] = 8'(1) << w;
      if (way_link_valid[w])
        chain_ways[w] = chain_ways[w] | (8'(1) << way_link[w]);
      if (way_link_valid[w] & second_link_valid[w])
        chain_ways[w] = chain_ways[w] | (8'(1) << third_way[w]);
      link_ok[w] = ~way_link_valid[w] | (set_valid[way_link[w]] & (~second_link_valid[w] | set_valid[third_way[w]]));
    end
  end

  // hit way select
  always_comb begin
    hit_index = '0;
    hit_end = '0;
    hit_kinds = '0;
    hit_need_second = 1'b0;
    hit_short = 1'b0;
    hit_need_third = 1'b0;
    hit_second = '0;
    hit_third = '0;
    hit_second_kinds = '0;
    hit_third_kinds = '0;
    hit_second_select = '0;
    hit_touch = '0;
    for (int w = 0; w < 8; w++) begin
      hit_index = hit_index | (3'(w) & {3{hit_way[w]}});
      hit_end = hit_end | (chain_end[w] & {6{hit_way[w]}});
      hit_kinds = hit_kinds | (way_kinds[w] & {12{hit_way[w]}});
      hit_need_second = hit_need_second | (need_second[w] & hit_way[w]);
      hit_short = hit_short | (end_before_exit[w] & hit_way[w]);
      hit_need_third = hit_need_third | (need_third[w] & hit_way[w]);
      hit_second = hit_second | (way_link[w] & {3{hit_way[w]}});
      hit_third = hit_third | (third_way[w] & {3{hit_way[w]}});
      hit_second_kinds = hit_second_kinds | (way_kinds[way_link[w]] & {12{hit_way[w]}});
      hit_third_kinds = hit_third_kinds | (way_kinds[third_way[w]] & {12{hit_way[w]}});
      hit_second_select = hit_second_select | ((8'(1) << way_link[w]) & {8{hit_way[w]}});
      hit_touch = hit_touch | (chain_ways[w] & {8{hit_way[w]}});
    end
  end

  assign hit = |hit_way;
  assign chain_hit = hit & hit_need_second;
  assign squash_hit = chain_hit & lookup_slot;
  assign chain_found = chain_hit & ~pred_flush;

  // response
  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (s1_lookup | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (response_clock)
  );

  always_ff @(posedge response_clock) begin
    if (!rst_n) begin
      pred_resp_hit <= 1'b0;
      pred_resp_offset <= '0;
      pred_resp_ftq <= '0;
    end else begin
      pred_resp_hit <= hit;
      pred_resp_offset <= hit ? hit_end : {1'b0, entry_known ? entry : 5'd0};
      pred_resp_ftq <= s1_ftq;
    end
  end

  // counter events
  // The events have their own registers, so that the response registers drive only their pins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_hit <= 1'b0;
      count_miss <= 1'b0;
    end else begin
      count_hit <= s1_lookup & ~pred_flush & hit;
      count_miss <= s1_lookup & ~pred_flush & ~hit;
    end
  end

  // miss mode and sequential offset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_mode <= 1'b0;
      seq_valid <= 1'b0;
      seq_offset <= '0;
    end else if (pred_flush) begin
      miss_mode <= 1'b0;
      seq_valid <= 1'b0;
    end else if (s1_lookup) begin
      miss_mode <= ~hit | hit_short;
      seq_valid <= hit & hit_end[5];
      seq_offset <= hit_end[4:0];
    end
  end

  // waiting chain
  // The payload is loaded at every compare of a lookup and is used only after one that found a chain. No
  // lookup compares while a chain waits or is in flight, so it holds until the chain's last line.
  clock_gate u_chain_gate (
    .clk         (clk),
    .enable      (s1_lookup),
    .test_enable (scan_en),
    .gated_clk   (chain_clock)
  );

  always_ff @(posedge chain_clock) begin
    chain_set <= s1_set;
    chain_second <= hit_second;
    chain_third <= hit_third;
    chain_second_kinds <= hit_second_kinds;
    chain_third_kinds <= hit_third_kinds;
    chain_exit <= s1_exit;
    chain_ftq <= s1_ftq;
  end

  // slot arbitration for the next cycle
  // A chain found in this compare squashes the lookup that holds this cycle's slot. The second line takes
  // that slot's immediate cycle from the captured line register, and the squashed request waits in the skid.
  // pred_flush comes 810 ps into the cycle and ren_ready and inv_valid 600 ps, so the next owners are formed
  // for every value of the three from registers and the compare, and the inputs only choose at the end.
  assign chain_set_next = chain_hit ? s1_set : chain_set;
  assign chain_third_next = chain_hit ? hit_third : chain_third;
  assign fill_block = slot_new
                    | (slot_skid & (skid_addr[10:5] == fill_set))
                    | (s1_lookup & (s1_set == fill_set))
                    | ((second_pending | third_pending) & (chain_set == fill_set));

  always_comb begin
    for (int f = 0; f < 2; f++) begin
      for (int r = 0; r < 2; r++) begin
        for (int i = 0; i < 2; i++) begin
          logic flush_case;
          logic inv_case;
          logic room;
          logic squash;
          logic pending_second;
          logic pending_third;
          logic chain_want;
          logic chain_go;
          logic skid_valid_next;
          slot_plan_t plan;

          flush_case = f != 0;
          inv_case = (i != 0) & rst_n;
          if (flush_case)
            room = room_flush;
          else if (r != 0)
            room = room_read;
          else
            room = room_hold;
          squash = chain_hit & ~flush_case & lookup_slot;
          pending_second = ~flush_case & (chain_hit ? ~squash : second_pending);
          pending_third = ~flush_case & (chain_hit ? hit_need_third : third_pending);
          chain_want = pending_second | pending_third;
          chain_go = chain_want & room & rst_n;
          skid_valid_next = ~flush_case & ((skid_valid & ~slot_skid) | squash);

          plan.inv_go = inv_case;
          plan.second_go = chain_go & pending_second;
          plan.third_go = chain_go & ~pending_second & pending_third;
          plan.skid_go = skid_valid_next & ~chain_want & ~inv_case & room & rst_n;
          plan.fill_write_go = fill_request & fill_request_write & ~inv_case & ~chain_go & ~plan.skid_go & ~fill_block & rst_n;
          plan.fill_read_go = fill_request & ~fill_request_write & ~inv_case & ~plan.skid_go & ~fill_block & rst_n;
          plan.new_go = rst_n & room & ~inv_case & ~chain_want & ~skid_valid_next & ~fill_request;
          plan.skid_valid = skid_valid_next;
          plan.second_pending = pending_second & ~plan.second_go;
          plan.third_pending = pending_third & ~plan.third_go;
          plan.tag_ce = plan.skid_go | plan.fill_read_go | plan.fill_write_go;
          if (plan.third_go)
            plan.data_ce = 8'(1) << chain_third_next;
          else if (plan.skid_go)
            plan.data_ce = 8'hff;
          else if (plan.fill_write_go)
            plan.data_ce = fill_ways;
          else
            plan.data_ce = 8'h00;
          plan.tag_source[0] = plan.skid_go;
          plan.tag_source[1] = ~plan.skid_go;
          plan.data_source[0] = plan.third_go;
          plan.data_source[1] = ~plan.third_go & plan.skid_go;
          plan.data_source[2] = ~plan.third_go & ~plan.skid_go;
          plans[f][r][i] = plan;
        end
      end
    end
  end

  // late inputs last
  always_comb begin
    if (ren_ready)
      plan_kept = inv_valid ? plans[0][1][1] : plans[0][1][0];
    else
      plan_kept = inv_valid ? plans[0][0][1] : plans[0][0][0];
    plan_flushed = inv_valid ? plans[1][0][1] : plans[1][0][0];
    plan_next = pred_flush ? plan_flushed : plan_kept;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_new <= 1'b0;
      slot_skid <= 1'b0;
      slot_inv <= 1'b0;
      slot_fill_read <= 1'b0;
      slot_fill_write <= 1'b0;
      slot_second <= 1'b0;
      slot_third <= 1'b0;
      pred_ready <= 1'b0;
      tag_ce_q <= '0;
      data_ce_q <= '0;
      skid_valid <= 1'b0;
      second_pending <= 1'b0;
      third_pending <= 1'b0;
    end else begin
      slot_new <= plan_next.new_go;
      slot_skid <= plan_next.skid_go;
      slot_inv <= plan_next.inv_go;
      slot_fill_read <= plan_next.fill_read_go;
      slot_fill_write <= plan_next.fill_write_go;
      slot_second <= plan_next.second_go;
      slot_third <= plan_next.third_go;
      pred_ready <= plan_next.new_go;
      tag_ce_q <= {2{plan_next.tag_ce}};
      data_ce_q <= plan_next.data_ce;
      skid_valid <= plan_next.skid_valid;
      second_pending <= plan_next.second_pending;
      third_pending <= plan_next.third_pending;
    end
  end

  // macro addresses of the next slot
  assign skid_set_next = slot_new ? pred_addr[10:5] : skid_addr[10:5];

  always_ff @(posedge clk) begin
    tag_addr_q <= ({6{plan_next.tag_source[0]}} & skid_set_next)
                | ({6{plan_next.tag_source[1]}} & fill_set);
    data_addr_q <= ({6{plan_next.data_source[0]}} & chain_set_next)
                 | ({6{plan_next.data_source[1]}} & skid_set_next)
                 | ({6{plan_next.data_source[2]}} & fill_set);
  end

  // stage flags
  always_comb begin
    for (int v = 0; v < 2; v++) begin
      logic real_case;
      real_case = (slot_new & (v != 0)) | (slot_skid & skid_real);
      lookup_case[0][v] = real_case & ~squash_hit;
      empty_case[0][v] = lookup_slot & ~real_case & ~squash_hit;
      lookup_case[1][v] = real_case & ~slot_skid;
      empty_case[1][v] = lookup_slot & ~real_case & ~slot_skid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_lookup <= 1'b0;
      s1_empty <= 1'b0;
      s1_inv <= 1'b0;
      s1_second <= 1'b0;
      s1_third <= 1'b0;
      pred_resp_valid <= 1'b0;
    end else begin
      if (pred_flush) begin
        s1_lookup <= pred_valid ? lookup_case[1][1] : lookup_case[1][0];
        s1_empty <= pred_valid ? empty_case[1][1] : empty_case[1][0];
      end else begin
        s1_lookup <= pred_valid ? lookup_case[0][1] : lookup_case[0][0];
        s1_empty <= pred_valid ? empty_case[0][1] : empty_case[0][0];
      end
      s1_inv <= slot_inv;
      s1_second <= (slot_second | squash_hit) & ~pred_flush;
      s1_third <= slot_third & ~pred_flush;
      pred_resp_valid <= s1_lookup & ~pred_flush;
    end
  end

  // queue credits
  assign credit_take = lookup_slot | slot_second | slot_third;
  assign queue_flush = pred_flush;
  assign flush_take = slot_new;

  // line to the read unit
  assign line_valid = s1_lookup | s1_empty | s1_second | s1_third;
  assign line_deliver = hit | s1_second | s1_third;
  assign line_capture = s1_lookup | s1_second | s1_third;
  assign line_select = hit_way | ((8'(1) << chain_third) & {8{s1_third}});
  assign line_second = s1_second;
  assign second_capture = s1_lookup;
  assign second_select = hit_second_select;
  assign imm_read = line_deliver;
  assign imm_set = s1_lookup ? s1_set : chain_set;
  assign imm_way = s1_lookup ? hit_index : (s1_second ? chain_second : chain_third);
  assign line_kinds = s1_lookup ? hit_kinds : (s1_second ? chain_second_kinds : chain_third_kinds);
  assign line_exit = s1_lookup ? s1_exit : chain_exit;
  assign line_ftq = s1_lookup ? s1_ftq : chain_ftq;

  // fill slots and set state
  assign fill_read_grant = slot_fill_read;
  assign fill_write_grant = slot_fill_write;
  assign fill_set_valid = valid_bits[fill_set*8 +: 8];
  assign fill_set_plru = plru_bits[fill_set*7 +: 7];

  // eviction count
  // The count reaches the counters a cycle late, to keep the fill's decision off the counter adders.
  always_comb begin
    evict_next = '0;
    for (int w = 0; w < 8; w++) begin
      evict_next = evict_next + {3'd0, fill_clear & fill_set_valid[w] & fill_clear_mask[w]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      count_evict <= '0;
    else
      count_evict <= evict_next;
  end

  // pseudo-lru touch of a hit chain, applied in the cycle after the compare
  clock_gate u_touch_gate (
    .clk         (clk),
    .enable      (hit),
    .test_enable (scan_en),
    .gated_clk   (touch_clock)
  );

  always_ff @(posedge touch_clock) begin
    touch_set <= s1_set;
    touch_mask <= hit_touch;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      touch_valid <= 1'b0;
    else
      touch_valid <= hit;
  end

  assign touch_tree = plru_touch_mask(plru_bits[touch_set*7 +: 7], touch_mask);
  assign commit_base = (touch_valid & (touch_set == fill_set)) ? touch_tree : fill_set_plru;
  assign commit_tree = plru_touch_mask(commit_base, fill_commit_mask);

  // valid bits and trees, one clock gate a set
  for (genvar s = 0; s < 64; s++) begin : g_set
    logic       inv_here;
    logic       clear_here;
    logic       commit_here;
    logic       touch_here;
    logic       set_clock;
    logic [7:0] valid_q;
    logic [6:0] plru_q;

    // An invalidation clears its own set and the set before it, whatever the tags, because a line of the
    // window before holds an instruction that crosses into the invalidated window, and because a snoop's
    // physical address agrees with the virtual one only in the set index.
    assign inv_here = s1_inv & ((s1_set == 6'(s)) | (s1_set == 6'((s + 1) % 64)));
    assign clear_here = fill_clear & (fill_set == 6'(s));
    assign commit_here = fill_commit & (fill_set == 6'(s));
    assign touch_here = touch_valid & (touch_set == 6'(s));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (~rst_n | clear_all | inv_here | clear_here | commit_here | touch_here),
      .test_enable (scan_en),
      .gated_clk   (set_clock)
    );

    always_ff @(posedge set_clock) begin
      if (!rst_n) begin
        valid_q <= '0;
        plru_q <= '0;
      end else begin
        if (clear_all || inv_here)
          valid_q <= '0;
        else
          valid_q <= (valid_q & ~(fill_clear_mask & {8{clear_here}})) | (fill_commit_mask & {8{commit_here}});
        if (commit_here)
          plru_q <= commit_tree;
        else if (touch_here)
          plru_q <= touch_tree;
      end
    end

    assign valid_bits[s*8 +: 8] = valid_q;
    assign plru_bits[s*7 +: 7] = plru_q;
  end

  // checks
  hit_one_hot: assert property (@(posedge clk) disable iff (!rst_n) $onehot0(hit_way));
  skid_full_accept: assert property (@(posedge clk) disable iff (!rst_n) !(pred_valid && pred_ready && skid_valid));
  link_into_valid: assert property (@(posedge clk) disable iff (!rst_n) (hit_way & ~link_ok) == 8'h00);
  chain_alone: assert property (@(posedge clk) disable iff (!rst_n) !(chain_found && (second_pending || third_pending)));
  chain_held: assert property (@(posedge clk) disable iff (!rst_n) !(s1_lookup && (second_pending || third_pending || s1_second || s1_third)));
  fill_apart: assert property (@(posedge clk) disable iff (!rst_n) !((slot_fill_write || slot_fill_read) && s1_lookup && (s1_set == fill_set)));

endmodule
