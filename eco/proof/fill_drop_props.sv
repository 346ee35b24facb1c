module fill_drop_props (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        cmd_invalidate_all,
  input logic        inv_valid,
  input logic [5:0]  inv_set,
  input logic        inv_all,
  input logic        pred_flush,
  input logic [5:0]  beat_set,
  input logic        window_start,
  input logic        set_commit,
  input logic        active,
  input logic [5:0]  window_set,
  input logic [63:0] cleared_sets,
  input logic        invalidated,
  input logic [5:0]  inv_set_held,
  input logic        inv_all_held
);

  logic        reset_seen = 1'b0;

  // cleared sets by the table of the specification
  logic [63:0] marked;
  logic [63:0] marking;
  logic [63:0] marked_next;

  always_comb begin
    marking = '0;
    if (inv_valid) begin
      marking[inv_set] = 1'b1;
      marking[inv_set - 6'd1] = 1'b1;
    end
    if (inv_all || cmd_invalidate_all)
      marking = '1;
    marked_next = (!rst_n || pred_flush) ? 64'd0 : (marked | marking);
  end

  // invalidations of the cycle before
  logic        invalidation;
  logic [5:0]  invalidation_set;
  logic        every_invalidated;

  // the window whose first beat was taken last, and whether a drop fell due since
  logic        tracking;
  logic [5:0]  window;
  logic        owed;
  logic        owed_now;

  // a window begun in the cycle after invalidate_all and a flush
  logic        command_flushed;
  logic        after_command;

  assign owed_now = tracking & (cmd_invalidate_all
                              | every_invalidated
                              | (invalidation & ((window == invalidation_set) | (window == invalidation_set - 6'd1)))
                              | marked[window]);

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen | ~rst_n;
    marked <= marked_next;
    invalidation <= rst_n & inv_valid;
    invalidation_set <= inv_set;
    every_invalidated <= rst_n & inv_all;
    command_flushed <= rst_n & cmd_invalidate_all & pred_flush;
    if (!rst_n) begin
      tracking <= 1'b0;
      owed <= 1'b0;
    end else if (window_start) begin
      tracking <= 1'b1;
      window <= beat_set;
      owed <= 1'b0;
      after_command <= command_flushed;
    end else begin
      owed <= owed | owed_now;
    end
  end

  // functional mode from a core reset
  always_comb begin
    assume (!scan_en);
    if (!reset_seen)
      assume (!rst_n);
  end

  always_comb begin
    if (reset_seen && rst_n) begin
      no_commit_after_drop: assert (!(set_commit && (owed || owed_now)));
      no_start_on_discard: assert (!(window_start && (marked[beat_set] || pred_flush)));

      // invariants for the induction
      cleared_by_table: assert (cleared_sets == marked);
      active_tracked: assert (!(active && !tracking));
      window_held: assert (!(active && window_set != window));
      dropped_when_owed: assert (!(active && owed));
      invalidation_held: assert (invalidated == invalidation && inv_set_held == invalidation_set
                                 && inv_all_held == every_invalidated);
    end
  end

  // the cases that the proof turns on
  always_comb begin
    if (reset_seen && rst_n) begin
      commit_seen: cover (set_commit && tracking);
      command_with_flush_drops: cover (active && cmd_invalidate_all && pred_flush && !marked[window]);
      every_with_flush_drops: cover (active && every_invalidated && !marked[window] && !cmd_invalidate_all);
      commit_after_command: cover (set_commit && tracking && after_command);
    end
  end

endmodule

bind fill_unit fill_drop_props u_drop_props (
  .clk                (clk),
  .rst_n              (rst_n),
  .scan_en            (scan_en),
  .cmd_invalidate_all (cmd_invalidate_all),
  .inv_valid          (inv_valid),
  .inv_set            (inv_set),
  .inv_all            (inv_all),
  .pred_flush         (pred_flush),
  .beat_set           (fill_addr[10:5]),
  .window_start       (window_start),
  .set_commit         (set_commit),
  .active             (active),
  .window_set         (window_addr[10:5]),
  .cleared_sets       (cleared_sets),
  .invalidated        (invalidated),
  .inv_set_held       (inv_set_held),
  .inv_all_held       (inv_all_held)
);

bind uop_cache clock_toggle u_clock_toggle (
  .clk (clk)
);
