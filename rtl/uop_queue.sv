module uop_queue #(
  parameter int DEPTH = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         flush,

  input  logic [5:0]   wr_valid,
  input  logic [239:0] wr_uop,
  input  logic [191:0] wr_imm,
  input  logic [29:0]  wr_offset,
  input  logic [35:0]  wr_ftq,
  input  logic [5:0]   wr_imm_high,

  output logic [5:0]   ren_valid,
  input  logic         ren_ready,
  output logic [239:0] ren_uop,
  output logic [191:0] ren_imm,
  output logic [29:0]  ren_offset,
  output logic [35:0]  ren_ftq,
  output logic [5:0]   ren_imm_high,

  input  logic         credit_take,
  input  logic [2:0]   credit_return,
  input  logic         flush_take,
  output logic [5:0]   credits,
  output logic         room_hold,
  output logic         room_read,
  output logic         room_flush
);

  localparam int SLOTS = 6;
  localparam int WORD = 84;
  localparam int GROUPS = 6;
  localparam int GROUP_BITS = WORD / GROUPS;

  logic [DEPTH-1:0] head;
  logic [DEPTH-1:0] head_copy [SLOTS][GROUPS];
  logic [DEPTH-1:0] tail;
  logic [5:0]       count;
  logic [5:0]       shown;

  // slot words
  logic [WORD-1:0] write_word [SLOTS];
  logic [WORD-1:0] read_word [SLOTS];

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      write_word[k] = {wr_imm_high[k], wr_ftq[k*6 +: 6], wr_offset[k*5 +: 5], wr_imm[k*32 +: 32], wr_uop[k*40 +: 40]};
    end
  end

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      ren_uop[k*40 +: 40] = read_word[k][39:0];
      ren_imm[k*32 +: 32] = read_word[k][71:40];
      ren_offset[k*5 +: 5] = read_word[k][76:72];
      ren_ftq[k*6 +: 6] = read_word[k][82:77];
      ren_imm_high[k] = read_word[k][83];
    end
  end

  // pointer rotations
  // Both pointers are one-hot, so slot k of either side addresses the entry k places on, by wiring alone.
  logic [DEPTH-1:0] tail_slot [SLOTS+1];
  logic [DEPTH-1:0] head_slot [SLOTS+1];

  always_comb begin
    for (int k = 0; k <= SLOTS; k++) begin
      tail_slot[k] = (tail << k) | (tail >> (DEPTH - k));
      head_slot[k] = (head << k) | (head >> (DEPTH - k));
    end
  end

  // write crossbar
  logic [DEPTH-1:0] entry_write;
  logic [WORD-1:0]  entry_in [DEPTH];
  logic [WORD-1:0]  entry_word [DEPTH];

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      entry_write[e] = 1'b0;
      entry_in[e] = '0;
      for (int k = 0; k < SLOTS; k++) begin
        entry_write[e] = entry_write[e] | (tail_slot[k][e] & wr_valid[k]);
        entry_in[e] = entry_in[e] | ({WORD{tail_slot[k][e]}} & write_word[k]);
      end
    end
  end

  // entries
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic            entry_clk;
    logic [WORD-1:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= entry_in[e];
    end

    assign entry_word[e] = stored;
  end

  // read crossbar
  // Every read slot has its own copies of the head, already rotated by the slot number, one for each group of
  // 14 bits of the word. A select bit then drives 14 gates from its register, with no buffer tree in front of
  // the ren_* pins, whose budget leaves the crossbar about half the cycle.
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      for (int g = 0; g < GROUPS; g++) begin
        read_word[k][g*GROUP_BITS +: GROUP_BITS] = '0;
        for (int e = 0; e < DEPTH; e++) begin
          read_word[k][g*GROUP_BITS +: GROUP_BITS] = read_word[k][g*GROUP_BITS +: GROUP_BITS]
            | ({GROUP_BITS{head_copy[k][g][e]}} & entry_word[e][g*GROUP_BITS +: GROUP_BITS]);
        end
      end
    end
  end

  assign ren_valid = shown;

  // occupancy
  // Every candidate is formed from registers, so wr_valid, ren_ready and flush only steer the last multiplexers.
  // Both wr_valid and shown are thermometer codes, so one gate per count decodes them to one-hot.
  logic [SLOTS:0] write_is;
  logic [SLOTS:0] shown_is;
  logic [2:0]     shown_count;
  logic [5:0]     remaining;
  logic [5:0]     count_stay [SLOTS+1];
  logic [5:0]     count_read [SLOTS+1];
  logic [5:0]     shown_stay [SLOTS+1];
  logic [5:0]     shown_read [SLOTS+1];
  logic [5:0]     count_next;
  logic [5:0]     shown_next;

  assign write_is = {1'b0, wr_valid} ^ {wr_valid, 1'b1};
  assign shown_is = {1'b0, shown} ^ {shown, 1'b1};

  always_comb begin
    shown_count = '0;
    for (int n = 1; n <= SLOTS; n++) begin
      shown_count = shown_count | ({3{shown_is[n]}} & 3'(n));
    end
  end

  assign remaining = count - 6'(shown_count);

  always_comb begin
    for (int n = 0; n <= SLOTS; n++) begin
      count_stay[n] = count + 6'(n);
      count_read[n] = remaining + 6'(n);
      for (int j = 0; j < SLOTS; j++) begin
        shown_stay[n][j] = count_stay[n] > 6'(j);
        shown_read[n][j] = count_read[n] > 6'(j);
      end
    end
  end

  logic [5:0] count_if_stay;
  logic [5:0] count_if_read;
  logic [5:0] shown_if_stay;
  logic [5:0] shown_if_read;

  always_comb begin
    count_if_stay = '0;
    count_if_read = '0;
    shown_if_stay = '0;
    shown_if_read = '0;
    for (int n = 0; n <= SLOTS; n++) begin
      count_if_stay = count_if_stay | ({6{write_is[n]}} & count_stay[n]);
      count_if_read = count_if_read | ({6{write_is[n]}} & count_read[n]);
      shown_if_stay = shown_if_stay | ({6{write_is[n]}} & shown_stay[n]);
      shown_if_read = shown_if_read | ({6{write_is[n]}} & shown_read[n]);
    end
  end

  assign count_next = ren_ready ? count_if_read : count_if_stay;
  assign shown_next = ren_ready ? shown_if_read : shown_if_stay;

  // pointers
  logic [DEPTH-1:0] head_read;
  logic [DEPTH-1:0] head_advance;
  logic [DEPTH-1:0] head_next;
  logic [DEPTH-1:0] tail_next;

  always_comb begin
    head_read = '0;
    tail_next = '0;
    for (int n = 0; n <= SLOTS; n++) begin
      head_read = head_read | ({DEPTH{shown_is[n]}} & head_slot[n]);
      tail_next = tail_next | ({DEPTH{write_is[n]}} & tail_slot[n]);
    end
  end

  // A flush leaves the tail where it is and moves the head onto it, so writes of that cycle fall outside the queue.
  assign head_advance = ren_ready ? head_read : head;
  assign head_next = flush ? tail : head_advance;

  // The copies follow the head without the flush, to keep pred_flush off their 1,260 inputs. After a flush
  // they are wrong for one cycle, in which ren_valid is low, and they load the moved head at its end. Nor
  // do they need a reset, since ren_valid is low in the first cycle after reset.
  always_ff @(posedge clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      for (int g = 0; g < GROUPS; g++) begin
        head_copy[k][g] <= (head_advance << k) | (head_advance >> (DEPTH - k));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= DEPTH'(1);
      tail <= DEPTH'(1);
      count <= '0;
      shown <= '0;
    end else begin
      head <= head_next;
      tail <= flush ? tail : tail_next;
      count <= flush ? '0 : count_next;
      shown <= flush ? '0 : shown_next;
    end
  end

  // credits
  logic [6:0] credits_base;
  logic [6:0] credits_after_read;
  logic [6:0] credits_flush;
  logic [6:0] credits_sum;
  logic [5:0] credits_next;

  assign credits_base = 7'(credits) - (credit_take ? 7'd6 : 7'd0) + 7'(credit_return);
  assign credits_after_read = credits_base + 7'(shown_count);
  assign credits_flush = 7'(DEPTH) - (flush_take ? 7'd6 : 7'd0);

  always_comb begin
    if (flush) begin
      credits_sum = credits_flush;
    end else if (ren_ready) begin
      credits_sum = credits_after_read;
    end else begin
      credits_sum = credits_base;
    end
  end

  assign credits_next = credits_sum[5:0];

  // six credits free at the end of this cycle, for each value of ren_ready and flush
  assign room_hold = credits_base[5:0] >= 6'd6;
  assign room_read = credits_after_read[5:0] >= 6'd6;
  assign room_flush = credits_flush[5:0] >= 6'd6;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 6'(DEPTH);
    end else begin
      credits <= credits_next;
    end
  end

  // consistency checks
  logic [6:0] fill_level;

  always_comb begin
    fill_level = 7'(count) - (ren_ready ? 7'(shown_count) : 7'd0);
    for (int k = 0; k < SLOTS; k++) begin
      fill_level = fill_level + 7'(wr_valid[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int k = 0; k < SLOTS; k++) begin
        for (int g = 0; g < GROUPS; g++) begin
          assert (shown == 6'd0 || head_copy[k][g] == head_slot[k]);
        end
      end
      assert ((wr_valid & (wr_valid + 6'd1)) == 6'd0);
      assert (flush || fill_level <= 7'(DEPTH));
      assert (credits_sum <= 7'(DEPTH));
    end
  end

endmodule
