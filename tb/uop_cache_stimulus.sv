package uop_cache_stimulus;

  timeunit 1ns;
  timeprecision 1ps;

  import uop_cache_ref::*;

  // xorshift64*, so that every simulator draws the same program
  class random_source;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'h1;
    endfunction

    function bit [63:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int limit);
      bit [63:0] value = next();
      return int'(value[62:31] % 32'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function bit [31:0] nonzero32();
      bit [31:0] value = 32'(next());
      if (value == 0)
        value = 32'h0000_0001;
      return value;
    endfunction
  endclass

  typedef enum int {
    SIMPLE,
    TWO_UOPS,
    WITH_IMM,
    WITH_IMM64,
    BRANCH,
    BRANCH_IMM,
    UNCOND,
    MICROCODED
  } instruction_kind_t;

  class window_builder;
    random_source rng;
    window_decode decode;
    int           next_offset;

    function new(random_source rng, bit [42:0] window, bit [4:0] entry);
      this.rng = rng;
      this.decode = new(window, entry);
      this.next_offset = entry;
    endfunction

    function fill_slot_t blank_slot(bit first);
      fill_slot_t slot;
      bit [63:0] bits = rng.next();
      slot.uop = bits[39:0];
      slot.imm = '0;
      slot.offset = 5'(next_offset);
      slot.branch = 0;
      slot.uncond = 0;
      slot.microcoded = 0;
      slot.imm64 = 0;
      slot.first = first;
      return slot;
    endfunction

    // uops counts micro-ops for TWO_UOPS and MICROCODED
    function void add(instruction_kind_t kind, int length, int uops = 2);
      fill_slot_t slot = blank_slot(1);
      case (kind)
        SIMPLE: decode.slots.push_back(slot);
        TWO_UOPS: begin
          decode.slots.push_back(slot);
          for (int i = 1; i < uops; i++)
            decode.slots.push_back(blank_slot(0));
        end
        WITH_IMM: begin
          slot.imm = rng.nonzero32();
          decode.slots.push_back(slot);
        end
        WITH_IMM64: begin
          fill_slot_t upper = blank_slot(0);
          slot.imm64 = 1;
          slot.imm = 32'(rng.next());
          upper.imm = 32'(rng.next());
          decode.slots.push_back(slot);
          decode.slots.push_back(upper);
        end
        BRANCH: begin
          slot.branch = 1;
          decode.slots.push_back(slot);
        end
        BRANCH_IMM: begin
          slot.branch = 1;
          slot.imm = rng.nonzero32();
          decode.slots.push_back(slot);
        end
        UNCOND: begin
          slot.branch = 1;
          slot.uncond = 1;
          decode.slots.push_back(slot);
        end
        MICROCODED: begin
          slot.microcoded = 1;
          decode.slots.push_back(slot);
          for (int i = 1; i < uops; i++) begin
            fill_slot_t more = blank_slot(0);
            more.microcoded = 1;
            decode.slots.push_back(more);
          end
        end
        default: decode.slots.push_back(slot);
      endcase
      next_offset += length;
    endfunction

    function window_decode finish(int max_beat = 6);
      decode.end_offset = 6'(next_offset);
      decode.pack();
      decode.cut_beats(max_beat);
      return decode;
    endfunction
  endclass

  // a function call given straight to a constructor reaches it as zero in one simulator
  function automatic window_builder new_builder(random_source rng, bit [42:0] window, bit [4:0] entry);
    window_builder builder = new(rng, window, entry);
    return builder;
  endfunction

  // six one-slot instructions in one full line that runs into the next window
  function automatic window_decode full_line(random_source rng, bit [42:0] window,
                                             bit [4:0] entry, int max_end = 39);
    window_builder builder = new(rng, window, entry);
    int offsets[6];
    int imm_left = 3;
    int last_start = rng.range((int'(entry) + 5 > 26) ? int'(entry) + 5 : 26, 31);
    int span = last_start - int'(entry);
    offsets[0] = entry;
    offsets[5] = last_start;
    for (int i = 1; i < 5; i++)
      offsets[i] = int'(entry) + (span * i) / 5;
    for (int i = 0; i < 6; i++) begin
      int length = (i < 5) ? offsets[i + 1] - offsets[i] : rng.range(32 - last_start, max_end - last_start);
      if (imm_left > 0 && rng.chance(40)) begin
        builder.add(WITH_IMM, length);
        imm_left--;
      end else if (i == 5 && rng.chance(30)) begin
        builder.add(BRANCH, length);
      end else begin
        builder.add(SIMPLE, length);
      end
    end
    return builder.finish(6);
  endfunction

  // a mix of every instruction kind, until the decode leaves the window
  function automatic window_decode random_window(random_source rng, bit [42:0] window,
                                                 bit [4:0] entry, int max_lines = 3);
    window_decode decode;
    for (int attempt = 0; attempt < 40; attempt++) begin
      window_builder builder = new(rng, window, entry);
      while (builder.next_offset <= 31) begin
        int pick = rng.below(100);
        int length = rng.range(1, 7);
        if (pick < 40)
          builder.add(SIMPLE, length);
        else if (pick < 52)
          builder.add(TWO_UOPS, length, 2);
        else if (pick < 64)
          builder.add(WITH_IMM, length);
        else if (pick < 70)
          builder.add(WITH_IMM64, length);
        else if (pick < 82)
          builder.add(BRANCH, length);
        else if (pick < 86)
          builder.add(BRANCH_IMM, length);
        else if (pick < 93) begin
          builder.add(UNCOND, length);
          if (rng.chance(50))
            break;
        end else
          builder.add(MICROCODED, length, rng.range(2, 6));
      end
      decode = builder.finish(rng.range(3, 6));
      if (decode.status == PACK_OK && decode.lines.size() <= max_lines)
        return decode;
    end
    return decode;
  endfunction

  // three lines closed by the two-branch rule
  function automatic window_decode three_lines(random_source rng, bit [42:0] window, bit [4:0] entry);
    window_builder builder = new(rng, window, entry);
    builder.add(SIMPLE, 2);
    builder.add(WITH_IMM, 2);
    builder.add(BRANCH, 2);
    builder.add(SIMPLE, 1);
    builder.add(BRANCH, 2);
    builder.add(SIMPLE, 2);
    builder.add(TWO_UOPS, 2, 2);
    builder.add(BRANCH, 1);
    builder.add(WITH_IMM, 2);
    builder.add(BRANCH_IMM, 2);
    builder.add(WITH_IMM64, 3);
    builder.add(SIMPLE, 2);
    builder.add(SIMPLE, 2);
    builder.add(WITH_IMM, 2);
    builder.add(SIMPLE, 32 + rng.range(0, 4) - builder.next_offset);
    return builder.finish(6);
  endfunction

  // two lines closed by an unconditional branch
  function automatic window_decode two_lines(random_source rng, bit [42:0] window, bit [4:0] entry);
    window_builder builder = new(rng, window, entry);
    builder.add(SIMPLE, 3);
    builder.add(WITH_IMM, 3);
    builder.add(UNCOND, 2);
    builder.add(SIMPLE, 3);
    builder.add(TWO_UOPS, 3, 2);
    builder.add(WITH_IMM, 3);
    builder.add(SIMPLE, 33 + rng.range(0, 3) - builder.next_offset);
    return builder.finish(5);
  endfunction

  class request_item;
    bit [47:0]     addr;
    bit            seq;
    bit            restart;
    bit [4:0]      exit_byte;
    bit [5:0]      ftq;
    longint        not_before;
    bit            measured;
    request_record record;
  endclass

  class fill_beat;
    window_decode  decode;
    int            first_slot;
    int            count;
    bit            last;
    longint        not_before;
    longint        taken = -1;
    bit            shown = 1'b0;
    bit            dropped = 1'b0;
  endclass

  class invalidation_item;
    bit [42:0]     window;
    longint        at;
  endclass

  class axi_op;
    bit            write;
    bit [11:0]     addr;
    bit [31:0]     data;
    bit [3:0]      strb;
    int            aw_delay;
    int            w_delay;
    int            ready_delay;
    bit            aw_done;
    bit            w_done;
    bit            ar_done;
    bit            applied;
    bit            done;
    bit            dropped;
    bit [31:0]     rdata;
    bit [1:0]      resp;
    longint        write_taken;
    longint        read_taken;
    longint        finished;
    int            responses_before;
    int            waited;

    function new(bit write, bit [11:0] addr, bit [31:0] data = 0, bit [3:0] strb = 4'hF);
      this.write = write;
      this.addr = addr;
      this.data = data;
      this.strb = strb;
      this.aw_delay = 0;
      this.w_delay = 0;
      this.ready_delay = 0;
      this.aw_done = 0;
      this.w_done = 0;
      this.ar_done = 0;
      this.applied = 0;
      this.done = 0;
      this.dropped = 0;
      this.rdata = '0;
      this.resp = '0;
      this.write_taken = -1;
      this.read_taken = -1;
      this.finished = -1;
      this.responses_before = 0;
      this.waited = 0;
    endfunction
  endclass

endpackage
