package uop_cache_ref;

  timeunit 1ns;
  timeprecision 1ps;

  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  typedef enum int {
    CERTAIN_MISS,
    CERTAIN_HIT,
    UNCERTAIN
  } outcome_t;

  // every status but PACK_OK and PACK_FOUR_LINES leaves the window uncached with nothing evicted
  typedef enum int {
    PACK_OK,
    PACK_FOUR_LINES,
    PACK_LONG_MICROCODE,
    PACK_TOO_MANY_IMMEDIATES,
    PACK_SPLIT_INSTRUCTION
  } pack_status_t;

  // one slot of a decoder beat
  typedef struct {
    logic [39:0] uop;
    logic [31:0] imm;
    logic [4:0]  offset;
    logic        branch;
    logic        uncond;
    logic        microcoded;
    logic        imm64;
    logic        first;
  } fill_slot_t;

  // one micro-op as rename sees it
  typedef struct {
    logic [39:0] uop;
    logic [31:0] imm;
    logic [4:0]  offset;
    logic [5:0]  ftq;
    logic        imm_high;
  } rename_slot_t;

  function automatic string slot_text(rename_slot_t slot);
    return $sformatf("uop=%010h imm=%08h off=%0d ftq=%0d high=%0d",
                     slot.uop, slot.imm, slot.offset, slot.ftq, slot.imm_high);
  endfunction

  function automatic bit slot_equal(rename_slot_t seen, rename_slot_t expected);
    return seen.uop === expected.uop && seen.imm === expected.imm &&
           seen.offset === expected.offset && seen.ftq === expected.ftq &&
           seen.imm_high === expected.imm_high;
  endfunction

  class cache_line;
    bit [4:0]     entry;
    bit [5:0]     end_offset;
    int           branches;
    int           imm_fields;
    rename_slot_t slots[$];
  endclass

  // the decode of one window visit, as the legacy decoders deliver it
  class window_decode;
    bit [42:0]    window;
    bit [4:0]     entry;
    bit [5:0]     end_offset;
    fill_slot_t   slots[$];
    int           beat_sizes[$];

    pack_status_t status;
    cache_line    lines[$];

    function new(bit [42:0] window, bit [4:0] entry);
      this.window = window;
      this.entry = entry;
      this.end_offset = 6'(entry);
      this.status = PACK_OK;
    endfunction

    // cut into beats of at most max_beat slots, splitting only an instruction longer than a beat
    function void cut_beats(int max_beat);
      int index = 0;
      int size = 0;
      beat_sizes.delete();
      while (index < slots.size()) begin
        int length = 1;
        while (index + length < slots.size() && !slots[index + length].first)
          length++;
        if (size > 0 && size + length > max_beat) begin
          beat_sizes.push_back(size);
          size = 0;
        end
        while (length > 6) begin
          beat_sizes.push_back(6);
          length -= 6;
          index += 6;
        end
        size += length;
        index += length;
      end
      if (size > 0)
        beat_sizes.push_back(size);
    endfunction

    // only a microcoded instruction may continue from one beat into the next
    function bit beats_split_instruction();
      int boundary = 0;
      foreach (beat_sizes[b]) begin
        boundary += beat_sizes[b];
        if (boundary < slots.size() && !slots[boundary].first && !slots[boundary].microcoded)
          return 1;
      end
      return 0;
    endfunction

    // line rules
    function void pack();
      int index = 0;
      cache_line line = null;
      lines.delete();
      status = PACK_OK;
      if (beats_split_instruction()) begin
        status = PACK_SPLIT_INSTRUCTION;
        return;
      end

      while (index < slots.size()) begin
        int length = 1;
        int need_imm = 0;
        int branch_count = 0;
        bit has_uncond = 0;
        bit microcoded = slots[index].microcoded;
        while (index + length < slots.size() && !slots[index + length].first)
          length++;
        for (int i = index; i < index + length; i++) begin
          if (kind_of(i) == 2)
            need_imm++;
          if (slots[i].branch && kind_of(i) != 3)
            branch_count++;
          if (slots[i].uncond && kind_of(i) != 3)
            has_uncond = 1;
        end

        if (need_imm > 3) begin
          status = PACK_TOO_MANY_IMMEDIATES;
          lines.delete();
          return;
        end

        if (microcoded) begin
          if (length > 6) begin
            status = PACK_LONG_MICROCODE;
            lines.delete();
            return;
          end
          if (line != null)
            lines.push_back(line);
          line = start_line(index);
          add_instruction(line, index, length, need_imm, branch_count);
          lines.push_back(line);
          line = null;
          index += length;
          continue;
        end

        if (line != null &&
            (line.slots.size() + length > 6 || line.imm_fields + need_imm > 3)) begin
          lines.push_back(line);
          line = null;
        end
        if (line == null)
          line = start_line(index);
        add_instruction(line, index, length, need_imm, branch_count);
        index += length;

        if (has_uncond || line.branches >= 2) begin
          lines.push_back(line);
          line = null;
        end
      end
      if (line != null)
        lines.push_back(line);

      // a line ends where the next begins, the last where the decode ends
      foreach (lines[i])
        lines[i].end_offset = (i + 1 < lines.size()) ? 6'(lines[i + 1].entry) : end_offset;

      if (lines.size() > 3)
        status = PACK_FOUR_LINES;
    endfunction

    // 1 micro-op, 2 micro-op with an immediate field, 3 upper immediate half
    function int kind_of(int index);
      if (index > 0 && slots[index - 1].imm64 && !slots[index].first)
        return 3;
      if (slots[index].imm64 || slots[index].imm != 0)
        return 2;
      return 1;
    endfunction

    function cache_line start_line(int index);
      cache_line line = new();
      line.entry = slots[index].offset;
      line.branches = 0;
      line.imm_fields = 0;
      return line;
    endfunction

    function void add_instruction(cache_line line, int index, int length,
                                  int need_imm, int branch_count);
      for (int i = index; i < index + length; i++) begin
        rename_slot_t slot;
        slot.offset = slots[i].offset;
        slot.ftq = '0;
        case (kind_of(i))
          3: begin
            slot.uop = {8'h00, slots[i].imm};
            slot.imm = '0;
            slot.imm_high = 1'b1;
          end
          2: begin
            slot.uop = slots[i].uop;
            slot.imm = slots[i].imm;
            slot.imm_high = 1'b0;
          end
          default: begin
            slot.uop = slots[i].uop;
            slot.imm = '0;
            slot.imm_high = 1'b0;
          end
        endcase
        line.slots.push_back(slot);
      end
      line.imm_fields += need_imm;
      line.branches += branch_count;
    endfunction
  endclass

  // a packed window in the cache, from its fill to its removal
  class chain_record;
    int           id;
    bit [42:0]    window;
    cache_line    lines[$];
    bit           may_be_dropped;
    bit           eviction_known;
    longint       valid_lo;
    longint       valid_hi;
    longint       gone_lo;
    longint       gone_hi;

    function new(int id, window_decode decode, longint last_beat);
      this.id = id;
      this.window = decode.window;
      foreach (decode.lines[i])
        this.lines.push_back(decode.lines[i]);
      this.may_be_dropped = 0;
      this.eviction_known = 0;
      this.valid_lo = last_beat + 1;
      this.valid_hi = NEVER;
      this.gone_lo = NEVER;
      this.gone_hi = NEVER;
    endfunction

    function int line_at(bit [4:0] entry);
      foreach (lines[i])
        if (lines[i].entry == entry)
          return i;
      return -1;
    endfunction

    // Commits are placed by the lookup's acceptance cycle, evictions and clears by its slot.
    // valid_hi is the first acceptance cycle sure to see the lines.
    function bit present_at(longint accepted, longint slot);
      return !may_be_dropped && valid_hi <= accepted && slot < gone_lo;
    endfunction

    function bit absent_at(longint accepted, longint slot);
      return slot < valid_lo || slot >= gone_hi;
    endfunction

    // the lines stay valid for good once they are committed
    function bit resident();
      return !may_be_dropped && gone_lo == NEVER;
    endfunction

    function bit surely_gone();
      return gone_hi != NEVER;
    endfunction

    function void remove(longint lo, longint hi);
      if (lo < gone_lo)
        gone_lo = lo;
      if (hi < gone_hi)
        gone_hi = hi;
    endfunction
  endclass

  class request_record;
    bit [47:0]    addr;
    bit           seq;
    bit           restart;
    bit [4:0]     exit_byte;
    bit [5:0]     ftq;
    longint       accepted;
    longint       slot;
    longint       next_accepted;
    bit           timing_exact;
    bit           measured;
    bit           answered;
    bit           hit;
    bit [5:0]     offset;
    longint       answered_at;
    int           uops_expected;
    int           line_starts[$];
    longint       uop_shown[$];

    function new();
      timing_exact = 0;
      slot = -1;
      next_accepted = -1;
      measured = 0;
      answered = 0;
      hit = 0;
      offset = '0;
      answered_at = -1;
      uops_expected = 0;
    endfunction
  endclass

  // what the model expects for one response
  class expectation;
    outcome_t     outcome;
    bit [5:0]     offset;
    bit           offset_known;
    chain_record  candidates[$];
    int           lines_from[$];
    string        reason;
  endclass

  // what one fill did to the model, so that a drop after its last beat can be undone
  class fill_outcome;
    chain_record  record;
    chain_record  evicted[$];
  endclass

  class cache_model;
    chain_record  chains[$];
    int           next_id;

    // front end state
    bit           miss_mode;
    bit           seq_valid;
    bit [4:0]     seq_offset;

    // configuration history: value, and the cycles over which it changes
    bit           lookup_enable[$];
    bit           fill_enable[$];
    longint       change_lo[$];
    longint       change_hi[$];

    int           evictions;
    bit           evictions_exact;

    function new();
      next_id = 0;
      lookup_enable.push_back(1);
      fill_enable.push_back(1);
      change_lo.push_back(-NEVER);
      change_hi.push_back(-NEVER);
      core_reset();
    endfunction

    function void core_reset();
      chains.delete();
      miss_mode = 0;
      seq_valid = 0;
      seq_offset = '0;
      evictions = 0;
      evictions_exact = 1;
    endfunction

    function void clear_counters();
      evictions = 0;
      evictions_exact = 1;
    endfunction

    function void set_config(bit lookup, bit fill, longint lo, longint hi);
      lookup_enable.push_back(lookup);
      fill_enable.push_back(fill);
      change_lo.push_back(lo);
      change_hi.push_back(hi);
    endfunction

    // 1 or 0, or 2 while a change is under way
    function int config_at(bit lookup, longint at);
      for (int i = lookup_enable.size() - 1; i >= 0; i--) begin
        bit now_value = lookup ? lookup_enable[i] : fill_enable[i];
        bit old_value = now_value;
        if (i > 0)
          old_value = lookup ? lookup_enable[i - 1] : fill_enable[i - 1];
        if (at >= change_hi[i])
          return now_value;
        if (at >= change_lo[i])
          return (now_value == old_value) ? now_value : 2;
      end
      return 1;
    endfunction

    function int set_of(bit [42:0] window);
      return int'(window[5:0]);
    endfunction

    // lines that an eviction has taken are free for the next fill
    function bit counted(chain_record record);
      return !record.surely_gone() && !record.eviction_known;
    endfunction

    function int window_lines(bit [42:0] window);
      int count = 0;
      foreach (chains[i])
        if (chains[i].window == window && counted(chains[i]))
          count += chains[i].lines.size();
      return count;
    endfunction

    function int set_lines(int set);
      int count = 0;
      foreach (chains[i])
        if (set_of(chains[i].window) == set && counted(chains[i]))
          count += chains[i].lines.size();
      return count;
    endfunction

    // every line of the set is known to stay, and each window has one line
    function bit set_known(int set);
      foreach (chains[i])
        if (set_of(chains[i].window) == set && counted(chains[i]) &&
            (!chains[i].resident() || chains[i].lines.size() != 1))
          return 0;
      return 1;
    endfunction

    // a window's last beat was taken at cycle last_beat; killed is 0, 1, or 2 when unsure
    function fill_outcome fill_done(window_decode decode, longint last_beat, int killed);
      fill_outcome outcome = new();
      chain_record record;
      int own;
      int in_set;
      int set = set_of(decode.window);
      bit sure = (killed == 0);
      bit duplicate = 0;
      bit overlap = 0;
      bit certain = 1;

      outcome.record = null;
      if (killed == 1)
        return outcome;

      decode.pack();
      if (decode.status != PACK_OK && decode.status != PACK_FOUR_LINES)
        return outcome;

      // the window's lines as the allocation reads them
      own = window_lines(decode.window);
      foreach (chains[i]) begin
        if (chains[i].window != decode.window || !counted(chains[i]))
          continue;
        if (!chains[i].resident())
          certain = 0;
        if (chains[i].line_at(decode.entry) >= 0)
          duplicate = 1;
        for (int l = 1; l < decode.lines.size(); l++)
          if (chains[i].line_at(decode.lines[l].entry) >= 0)
            overlap = 1;
      end
      certain = certain && sure;

      // four lines: the window's lines go and nothing is written
      if (decode.status == PACK_FOUR_LINES) begin
        evict_window(decode.window, last_beat, certain, outcome);
        return outcome;
      end

      // window and entry already cached: dropped
      if (duplicate && certain)
        return outcome;

      // a later line starts where a cached line starts, or too many lines: the window goes
      if (overlap || own + decode.lines.size() > 3) begin
        evict_window(decode.window, last_beat, certain, outcome);
        return outcome;
      end

      // victims follow the pseudo-LRU state, which the ports do not show
      in_set = set_lines(set);
      record = new(next_id, decode, last_beat);
      next_id++;
      if (in_set + decode.lines.size() > 8) begin
        bit known = set_known(set);
        foreach (chains[i])
          if (set_of(chains[i].window) == set && counted(chains[i])) begin
            chains[i].remove(last_beat + 1, NEVER);
            outcome.evicted.push_back(chains[i]);
          end
        if (known && certain)
          evictions += in_set + decode.lines.size() - 8;
        else
          evictions_exact = 0;
      end
      if (!certain || duplicate)
        record.may_be_dropped = 1;
      chains.push_back(record);
      outcome.record = record;
      return outcome;
    endfunction

    function void evict_window(bit [42:0] window, longint at, bit exact, fill_outcome outcome);
      foreach (chains[i]) begin
        if (chains[i].window != window || !counted(chains[i]))
          continue;
        if (chains[i].resident() && exact) begin
          evictions += chains[i].lines.size();
          chains[i].eviction_known = 1;
        end else begin
          evictions_exact = 0;
        end
        chains[i].remove(at + 1, NEVER);
        outcome.evicted.push_back(chains[i]);
      end
      if (!exact)
        evictions_exact = 0;
    endfunction

    // A fill dropped after its last beat commits nothing. How far it got is not seen at the
    // ports, so its victims and clears may or may not have happened.
    function void fill_dropped(fill_outcome outcome);
      foreach (chains[i])
        if (chains[i] == outcome.record) begin
          chains.delete(i);
          break;
        end
      foreach (outcome.evicted[i])
        outcome.evicted[i].eviction_known = 0;
      if (outcome.evicted.size() > 0)
        evictions_exact = 0;
    endfunction

    // once fill_ready is back, the fill has committed and its known evictions are done
    function void settle(longint now);
      foreach (chains[i]) begin
        if (chains[i].valid_hi == NEVER && chains[i].valid_lo <= now)
          chains[i].valid_hi = now;
        if (chains[i].eviction_known && chains[i].gone_hi == NEVER)
          chains[i].gone_hi = now;
      end
    endfunction

    // An invalidation in cycle at clears its set and the set before at the end of at + 2. The
    // compare in at + 1 misses there too, so a lookup in slot at or later misses (slot at + 1 is
    // the invalidation's own).
    function void invalidate(bit [42:0] address, longint at);
      int set = set_of(address);
      int previous = (set + 63) % 64;
      foreach (chains[i])
        if (set_of(chains[i].window) == set || set_of(chains[i].window) == previous)
          chains[i].remove(at, at);
    endfunction

    // inv_all in cycle at clears every valid bit at the end of at + 1, and the compare in at + 1
    // misses, so a lookup in slot at or later misses
    function void invalidate_every(longint at);
      foreach (chains[i])
        chains[i].remove(at, at);
    endfunction

    // invalidate_all acting in core cycle at clears every valid bit at the end of that cycle
    function void invalidate_all(longint at);
      foreach (chains[i])
        chains[i].remove(at, at);
    endfunction

    function expectation lookup(bit [42:0] window, bit [4:0] entry, longint accepted, longint slot);
      expectation result = new();
      int present = 0;
      int unsure = 0;
      result.offset = 6'(entry);
      result.offset_known = 1;
      foreach (chains[i]) begin
        int index;
        if (chains[i].window != window)
          continue;
        index = chains[i].line_at(entry);
        if (index < 0 || chains[i].absent_at(accepted, slot))
          continue;
        if (chains[i].present_at(accepted, slot))
          present++;
        else
          unsure++;
        result.candidates.push_back(chains[i]);
        result.lines_from.push_back(index);
      end
      if (present == 1 && unsure == 0) begin
        result.outcome = CERTAIN_HIT;
        result.offset = result.candidates[0].lines[$].end_offset;
      end else if (present == 0 && unsure == 0) begin
        result.outcome = CERTAIN_MISS;
      end else begin
        result.outcome = UNCERTAIN;
        result.offset_known = 0;
      end
      return result;
    endfunction

    // the response that the next request in order should get
    function expectation expect_response(request_record request);
      expectation result;
      int lookup_on;
      bit explicit_entry = request.restart || !request.seq;
      bit [4:0] entry;

      if (!request.restart && miss_mode) begin
        result = new();
        result.outcome = CERTAIN_MISS;
        result.offset = explicit_entry ? 6'(request.addr[4:0]) : 6'd0;
        result.offset_known = 1;
        result.reason = "miss mode";
        return result;
      end
      if (!explicit_entry && !seq_valid) begin
        result = new();
        result.outcome = CERTAIN_MISS;
        result.offset = 6'd0;
        result.offset_known = 1;
        result.reason = "sequential offset not valid";
        return result;
      end

      entry = explicit_entry ? request.addr[4:0] : seq_offset;
      result = lookup(request.addr[47:5], entry, request.accepted, request.slot);
      result.reason = $sformatf("lookup of window %h entry %0d", request.addr[47:5], entry);
      lookup_on = config_at(1, request.slot);
      if (lookup_on == 0) begin
        result.outcome = CERTAIN_MISS;
        result.offset = 6'(entry);
        result.offset_known = 1;
        result.reason = "lookup disabled";
      end else if (lookup_on == 2 && result.outcome == CERTAIN_HIT) begin
        result.outcome = UNCERTAIN;
        result.offset_known = 0;
      end
      return result;
    endfunction

    // move the front end state by the response that was given
    function void take_response(request_record request, bit hit, bit [5:0] end_offset);
      if (!hit) begin
        miss_mode = 1;
        seq_valid = 0;
          return;
      end
      miss_mode = (end_offset <= 6'(request.exit_byte));
      seq_valid = (end_offset >= 32);
      seq_offset = 5'(end_offset - 32);
    endfunction

    function void flush();
      miss_mode = 0;
      seq_valid = 0;
    endfunction
  endclass

endpackage
