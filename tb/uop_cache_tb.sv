module uop_cache_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import uop_cache_ref::*;
  import uop_cache_stimulus::*;

  localparam bit [11:0] CTRL     = 12'h000;
  localparam bit [11:0] COMMAND  = 12'h004;
  localparam bit [11:0] INFO     = 12'h008;
  localparam bit [11:0] HIT_LO   = 12'h010;
  localparam bit [11:0] HIT_HI   = 12'h014;
  localparam bit [11:0] MISS_LO  = 12'h018;
  localparam bit [11:0] MISS_HI  = 12'h01C;
  localparam bit [11:0] EVICT_LO = 12'h020;
  localparam bit [11:0] EVICT_HI = 12'h024;

  localparam bit [1:0] OKAY   = 2'b00;
  localparam bit [1:0] SLVERR = 2'b10;

  // settings from the command line
  string  test_name = "workload";
  int     seed = 1;
  bit     seed_given = 1'b0;
  real    period_ns = 1.25;
  longint cycle_limit = 60000;
  bit     verbose = 1'b0;

  // ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ctl_clk_en = 1'b0;
  logic         axi_aresetn = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  logic         pred_valid = 1'b0;
  logic         pred_ready;
  logic [47:0]  pred_addr = '0;
  logic         pred_seq = 1'b0;
  logic         pred_restart = 1'b0;
  logic [4:0]   pred_exit = '0;
  logic [5:0]   pred_ftq = '0;
  logic         pred_flush = 1'b0;
  logic         pred_resp_valid;
  logic         pred_resp_hit;
  logic [5:0]   pred_resp_offset;
  logic [5:0]   pred_resp_ftq;

  logic         fill_valid = 1'b0;
  logic         fill_ready;
  logic [42:0]  fill_addr = '0;
  logic [2:0]   fill_count = '0;
  logic [239:0] fill_uop = '0;
  logic [191:0] fill_imm = '0;
  logic [29:0]  fill_offset = '0;
  logic [5:0]   fill_branch = '0;
  logic [5:0]   fill_uncond = '0;
  logic [5:0]   fill_microcoded = '0;
  logic [5:0]   fill_imm64 = '0;
  logic [5:0]   fill_first = '0;
  logic [4:0]   fill_entry = '0;
  logic         fill_last = 1'b0;
  logic [5:0]   fill_end = '0;

  logic [5:0]   ren_valid;
  logic         ren_ready = 1'b0;
  logic [239:0] ren_uop;
  logic [191:0] ren_imm;
  logic [29:0]  ren_offset;
  logic [35:0]  ren_ftq;
  logic [5:0]   ren_imm_high;

  logic         inv_valid = 1'b0;
  logic [42:0]  inv_addr = '0;
  logic         inv_all = 1'b0;

  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [11:0]  axi_awaddr = '0;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_bvalid;
  logic         axi_bready = 1'b0;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [11:0]  axi_araddr = '0;
  logic         axi_rvalid;
  logic         axi_rready = 1'b0;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;

  uop_cache dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .ctl_clk_en       (ctl_clk_en),
    .axi_aresetn      (axi_aresetn),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .pred_valid       (pred_valid),
    .pred_ready       (pred_ready),
    .pred_addr        (pred_addr),
    .pred_seq         (pred_seq),
    .pred_restart     (pred_restart),
    .pred_exit        (pred_exit),
    .pred_ftq         (pred_ftq),
    .pred_flush       (pred_flush),
    .pred_resp_valid  (pred_resp_valid),
    .pred_resp_hit    (pred_resp_hit),
    .pred_resp_offset (pred_resp_offset),
    .pred_resp_ftq    (pred_resp_ftq),
    .fill_valid       (fill_valid),
    .fill_ready       (fill_ready),
    .fill_addr        (fill_addr),
    .fill_count       (fill_count),
    .fill_uop         (fill_uop),
    .fill_imm         (fill_imm),
    .fill_offset      (fill_offset),
    .fill_branch      (fill_branch),
    .fill_uncond      (fill_uncond),
    .fill_microcoded  (fill_microcoded),
    .fill_imm64       (fill_imm64),
    .fill_first       (fill_first),
    .fill_entry       (fill_entry),
    .fill_last        (fill_last),
    .fill_end         (fill_end),
    .ren_valid        (ren_valid),
    .ren_ready        (ren_ready),
    .ren_uop          (ren_uop),
    .ren_imm          (ren_imm),
    .ren_offset       (ren_offset),
    .ren_ftq          (ren_ftq),
    .ren_imm_high     (ren_imm_high),
    .inv_valid        (inv_valid),
    .inv_addr         (inv_addr),
    .inv_all          (inv_all),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awaddr       (axi_awaddr),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bresp        (axi_bresp),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp)
  );

  // bench state
  cache_model        model = new();
  random_source      rng = new(64'd1);
  longint            cycle = 0;
  int                errors = 0;
  int                failure_counts [string];
  event              tick;

  // stimulus queues, consumed by the drivers on the falling edge
  request_item       request_queue[$];
  request_item       request_driven = null;
  fill_beat          beat_queue[$];
  fill_beat          beat_driven = null;
  invalidation_item  invalidation_queue[$];
  invalidation_item  invalidation_driven = null;
  longint            flush_queue[$];
  longint            inv_all_queue[$];
  axi_op             axi_queue[$];
  axi_op             axi_current = null;
  int                next_ftq = 0;
  bit                rst_n_next = 1'b0;
  bit                axi_aresetn_next = 1'b0;
  int                ren_ready_percent = 100;
  longint            ren_stall_until = -1;
  int                fill_gap_percent = 0;
  int                axi_ready_percent = 100;
  bit                last_edge_was_ctl = 1'b0;

  // reset state seen by the monitor
  int                core_low_edges = 0;
  int                ctl_low_edges = 0;
  bit                core_reset_seen = 1'b0;
  bit                ctl_reset_seen = 1'b0;
  longint            core_reset_left = -100;
  longint            core_reset_entered = -100;
  longint            ctl_reset_left = -100;

  // scoreboard
  request_record     pending[$];
  request_record     last_accepted = null;
  rename_slot_t      stream[$];
  request_record     stream_owner[$];
  bit                stream_shown[$];
  request_record     first_uop_due[$];
  window_decode      filling = null;
  fill_outcome       committing = null;
  bit                fill_committing = 1'b0;
  longint            fill_last_beat = -1;
  longint            fill_settled = -1;
  bit                fill_last_kept = 1'b0;
  int                filling_killed = 0;
  longint            last_flush = -100;
  longint            last_beat_taken = -100;
  longint            ready_due_after_flush = -100;
  longint            last_invalidation = -100;
  longint            command_cycle = -100;
  bit                stale_beats = 1'b0;
  bit                stale_before = 1'b0;
  bit                invalidated = 1'b0;
  longint            last_response = -100;
  longint            last_take = 0;
  longint            last_command = -100;
  int                ren_ready_run = 0;
  int                fill_wait = 0;
  int                hit_count = 0;
  int                miss_count = 0;
  int                responses_total = 0;
  int                uops_taken = 0;
  int                uncertain_responses = 0;
  int                windows_discarded = 0;
  int                windows_given_up = 0;

  // control port model
  bit [31:0]         ctrl_value = 32'h3;
  bit [15:0]         hi_shadow [3];
  int                queue_depth = 0;
  bit                prev_bvalid = 1'b0;
  bit [1:0]          prev_bresp = '0;
  bit                prev_rvalid = 1'b0;
  bit [31:0]         prev_rdata = '0;
  bit [1:0]          prev_rresp = '0;

  // throughput measurement
  bit                measuring = 1'b0;
  longint            measure_first = -1;
  longint            measure_last = -1;
  int                measure_uops = 0;
  bit                check_pipelined = 1'b0;
  bit                ready_log [256];
  bit                fill_ready_log [256];

  initial begin
    hi_shadow[0] = '0;
    hi_shadow[1] = '0;
    hi_shadow[2] = '0;
    foreach (ready_log[i]) begin
      ready_log[i] = 1'b0;
      fill_ready_log[i] = 1'b0;
    end
  end

  // the same check failing again is counted, and shown only a few times
  function automatic string failure_kind(string message);
    string kind = "";
    string word = "";
    for (int i = 0; i <= message.len(); i++) begin
      byte letter = (i < message.len()) ? message[i] : " ";
      if (letter == " ") begin
        bit keep = 1;
        for (int j = 0; j < word.len(); j++)
          if (word[j] == "=")
            keep = 0;
        if (keep)
          kind = {kind, word, " "};
        word = "";
      end else if (!(letter >= "0" && letter <= "9")) begin
        word = {word, string'(letter)};
      end
    end
    return kind;
  endfunction

  function automatic void fail(string message);
    string kind = failure_kind(message);
    errors++;
    if (!failure_counts.exists(kind))
      failure_counts[kind] = 0;
    failure_counts[kind]++;
    if (failure_counts[kind] <= 3)
      $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= 1000)
      finish_run();
  endfunction

  function automatic void finish_run();
    $display("summary: %0d responses, %0d micro-ops taken, %0d responses not predicted by the model",
             responses_total, uops_taken, uncertain_responses);
    foreach (failure_counts[kind])
      $display("failed %0d times: %s", failure_counts[kind], kind);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endfunction

  function automatic rename_slot_t shown_slot(int k);
    rename_slot_t slot;
    slot.uop = ren_uop[k*40 +: 40];
    slot.imm = ren_imm[k*32 +: 32];
    slot.offset = ren_offset[k*5 +: 5];
    slot.ftq = ren_ftq[k*6 +: 6];
    slot.imm_high = ren_imm_high[k];
    return slot;
  endfunction

  function automatic bit ready_at(longint at);
    return ready_log[at % 256];
  endfunction

  function automatic bit fill_ready_at(longint at);
    return fill_ready_log[at % 256];
  endfunction

  function automatic bit thermometer(logic [5:0] value);
    for (int k = 1; k < 6; k++)
      if (value[k] && !value[k - 1])
        return 0;
    return 1;
  endfunction

  // clock and phase
  initial begin
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // drivers
  always @(negedge clk) begin
    ctl_clk_en = ~ctl_clk_en;
    rst_n = rst_n_next;
    if (last_edge_was_ctl)
      axi_aresetn = axi_aresetn_next;
    drive_request();
    drive_flush();
    drive_fill();
    drive_invalidation();
    drive_inv_all();
    drive_rename();
    if (last_edge_was_ctl)
      drive_axi();
  end

  function automatic void drive_request();
    bit [63:0] junk = rng.next();
    request_driven = null;
    if (request_queue.size() > 0 && request_queue[0].not_before <= cycle)
      request_driven = request_queue[0];
    if (request_driven != null) begin
      pred_valid = 1'b1;
      pred_addr = request_driven.addr;
      pred_seq = request_driven.seq;
      pred_restart = request_driven.restart;
      pred_exit = request_driven.exit_byte;
      pred_ftq = request_driven.ftq;
    end else begin
      pred_valid = 1'b0;
      pred_addr = junk[47:0];
      pred_seq = junk[48];
      pred_restart = junk[49];
      pred_exit = junk[54:50];
      pred_ftq = junk[60:55];
    end
  endfunction

  function automatic void drive_flush();
    while (flush_queue.size() > 0 && flush_queue[0] < cycle)
      void'(flush_queue.pop_front());
    pred_flush = (flush_queue.size() > 0 && flush_queue[0] == cycle);
  endfunction

  function automatic void drive_fill();
    bit [63:0] junk = rng.next();
    beat_driven = null;
    if (beat_queue.size() > 0 && beat_queue[0].not_before <= cycle && !rng.chance(fill_gap_percent))
      beat_driven = beat_queue[0];
    if (beat_driven != null) begin
      window_decode decode = beat_driven.decode;
      beat_driven.shown = 1'b1;
      fill_valid = 1'b1;
      fill_addr = decode.window;
      fill_count = 3'(beat_driven.count);
      fill_entry = decode.entry;
      fill_last = beat_driven.last;
      fill_end = beat_driven.last ? decode.end_offset : 6'(junk[5:0]);
      for (int k = 0; k < 6; k++) begin
        bit [63:0] filler = rng.next();
        if (k < beat_driven.count) begin
          fill_slot_t slot = decode.slots[beat_driven.first_slot + k];
          fill_uop[k*40 +: 40] = slot.uop;
          fill_imm[k*32 +: 32] = slot.imm;
          fill_offset[k*5 +: 5] = slot.offset;
          fill_branch[k] = slot.branch;
          fill_uncond[k] = slot.uncond;
          fill_microcoded[k] = slot.microcoded;
          fill_imm64[k] = slot.imm64;
          fill_first[k] = slot.first;
        end else begin
          fill_uop[k*40 +: 40] = filler[39:0];
          fill_imm[k*32 +: 32] = filler[63:32];
          fill_offset[k*5 +: 5] = filler[44:40];
          fill_branch[k] = filler[45];
          fill_uncond[k] = filler[46];
          fill_microcoded[k] = filler[47];
          fill_imm64[k] = filler[48];
          fill_first[k] = filler[49];
        end
      end
    end else begin
      fill_valid = 1'b0;
      fill_addr = junk[42:0];
      fill_count = junk[45:43];
      fill_last = junk[46];
      fill_entry = junk[51:47];
      fill_end = junk[57:52];
    end
  endfunction

  function automatic void drive_invalidation();
    bit [63:0] junk = rng.next();
    invalidation_driven = null;
    if (invalidation_queue.size() > 0 && invalidation_queue[0].at <= cycle)
      invalidation_driven = invalidation_queue.pop_front();
    inv_valid = (invalidation_driven != null);
    inv_addr = (invalidation_driven != null) ? invalidation_driven.window : junk[42:0];
  endfunction

  function automatic void drive_inv_all();
    while (inv_all_queue.size() > 0 && inv_all_queue[0] < cycle)
      void'(inv_all_queue.pop_front());
    inv_all = (inv_all_queue.size() > 0 && inv_all_queue[0] == cycle);
  endfunction

  function automatic void drive_rename();
    if (cycle < ren_stall_until)
      ren_ready = 1'b0;
    else
      ren_ready = rng.chance(ren_ready_percent);
  endfunction

  function automatic void drive_axi();
    bit [63:0] junk = rng.next();
    if (axi_current == null && axi_queue.size() > 0)
      axi_current = axi_queue.pop_front();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_awaddr = junk[11:0];
    axi_wdata = junk[43:12];
    axi_wstrb = junk[47:44];
    axi_araddr = junk[59:48];
    axi_bready = rng.chance(axi_ready_percent);
    axi_rready = rng.chance(axi_ready_percent);
    if (axi_current == null)
      return;
    if (axi_current.write) begin
      if (!axi_current.aw_done && axi_current.aw_delay <= 0) begin
        axi_awvalid = 1'b1;
        axi_awaddr = axi_current.addr;
      end
      if (!axi_current.w_done && axi_current.w_delay <= 0) begin
        axi_wvalid = 1'b1;
        axi_wdata = axi_current.data;
        axi_wstrb = axi_current.strb;
      end
    end else if (!axi_current.ar_done) begin
      axi_arvalid = 1'b1;
      axi_araddr = axi_current.addr;
    end
    if (axi_current.ready_delay > 0) begin
      axi_bready = 1'b0;
      axi_rready = 1'b0;
    end
  endfunction

  // monitor: every output is judged at the edge that ends its cycle
  always @(posedge clk) begin
    monitor_core();
    if (ctl_clk_en)
      monitor_axi();
    last_edge_was_ctl = ctl_clk_en;
    if (cycle == cycle_limit) begin
      fail($sformatf("watchdog: the run did not finish in %0d cycles", cycle_limit));
      finish_run();
    end
    cycle++;
    -> tick;
  end

  function automatic void monitor_core();
    bit in_reset = !rst_n;
    bit outputs_reset = (core_low_edges > 0);

    ready_log[cycle % 256] = pred_ready;
    fill_ready_log[cycle % 256] = fill_ready;

    // reset values
    if (outputs_reset) begin
      if (pred_ready !== 1'b0)
        fail("pred_ready is not low in the cycle after a reset edge");
      if (fill_ready !== 1'b0)
        fail("fill_ready is not low in the cycle after a reset edge");
      if (pred_resp_valid !== 1'b0)
        fail("pred_resp_valid is not low in the cycle after a reset edge");
      if (ren_valid !== 6'b0)
        fail($sformatf("ren_valid is %b in the cycle after a reset edge", ren_valid));
    end else if (core_reset_seen) begin
      if ($isunknown({pred_ready, fill_ready, pred_resp_valid, ren_valid}))
        fail("a core handshake output is unknown after reset");
    end

    if (in_reset) begin
      if (core_low_edges == 0)
        core_reset_edge();
      core_low_edges++;
      core_reset_seen = 1'b1;
      stale_beats = 1'b0;
      stale_before = 1'b0;
      invalidated = 1'b0;
      return;
    end
    if (core_low_edges > 0)
      core_reset_left = cycle;
    core_low_edges = 0;
    if (!core_reset_seen)
      return;

    watch_rename();
    watch_response();
    watch_invalidation();
    watch_fill();
    watch_flush();
    watch_request();
    watch_progress();

    // the stale-beat flag for the next cycle: set by every kind of invalidation outside a flush cycle,
    // cleared by any flush
    stale_before = stale_beats;
    stale_beats = !pred_flush && (inv_valid || inv_all || command_cycle == cycle || stale_beats);
    invalidated = inv_valid || inv_all;
  endfunction

  function automatic void core_reset_edge();
    core_reset_entered = cycle;
    model.core_reset();
    pending.delete();
    stream.delete();
    stream_owner.delete();
    stream_shown.delete();
    first_uop_due.delete();
    request_queue.delete();
    beat_queue.delete();
    filling = null;
    committing = null;
    fill_committing = 1'b0;
    ready_due_after_flush = -100;
    inv_all_queue.delete();
    last_accepted = null;
    hit_count = 0;
    miss_count = 0;
  endfunction

  function automatic void watch_rename();
    int shown = 0;
    if ($isunknown(ren_valid)) begin
      fail("ren_valid is unknown");
      return;
    end
    if (!thermometer(ren_valid))
      fail($sformatf("ren_valid %b is not a thermometer code", ren_valid));

    // after a lost micro-op, line up with the stream again so that one fault is reported once
    if (ren_valid[0] && stream.size() > 0 && !slot_equal(shown_slot(0), stream[0])) begin
      for (int j = 1; j < stream.size() && j < 48; j++)
        if (slot_equal(shown_slot(0), stream[j])) begin
          fail($sformatf("%0d micro-ops not delivered, the first of ftq %0d (%s)", j, stream_owner[0].ftq,
                         slot_text(stream[0])));
          for (int d = 0; d < j; d++) begin
            void'(stream.pop_front());
            void'(stream_owner.pop_front());
            void'(stream_shown.pop_front());
          end
          break;
        end
    end

    for (int k = 0; k < 6; k++) begin
      rename_slot_t seen;
      if (!ren_valid[k])
        continue;
      shown++;
      seen = shown_slot(k);
      if (k >= stream.size()) begin
        fail($sformatf("slot %0d shows a micro-op that no answered request owns: %s", k, slot_text(seen)));
        continue;
      end
      if (!slot_equal(seen, stream[k]))
        fail($sformatf("slot %0d shows %s, expected %s", k, slot_text(seen), slot_text(stream[k])));
      if (!stream_shown[k]) begin
        request_record owner = stream_owner[k];
        int index = owner.uop_shown.size();
        stream_shown[k] = 1'b1;
        // line 2 follows line 1 at once when pred_ready was high in cycle 1, and line 3 follows line 2
        for (int l = 1; l < owner.line_starts.size(); l++)
          if (owner.line_starts[l] == index && owner.timing_exact && ren_ready_run >= cycle - owner.accepted &&
              last_invalidation < owner.accepted - 3) begin
            longint gap = (l == 1 && !ready_at(owner.accepted + 1)) ? 2 : 1;
            if (cycle != owner.uop_shown[owner.line_starts[l - 1]] + gap)
              fail($sformatf("ftq %0d: line %0d of the chain reached the queue output %0d cycles after line %0d, expected %0d",
                             owner.ftq, l, cycle - owner.uop_shown[owner.line_starts[l - 1]], l - 1, gap));
          end
        owner.uop_shown.push_back(cycle);
      end
    end

    // a hit answered into an empty queue shows its first micro-op in the next cycle
    foreach (first_uop_due[i]) begin
      request_record due = first_uop_due[i];
      if (due.answered_at + 1 == cycle && due.uop_shown.size() == 0)
        fail($sformatf("ftq %0d: first micro-op not at the queue output one cycle after its response",
                       due.ftq));
    end
    while (first_uop_due.size() > 0 && first_uop_due[0].answered_at + 1 <= cycle)
      void'(first_uop_due.pop_front());

    if (ren_ready) begin
      ren_ready_run++;
      for (int k = 0; k < shown && stream.size() > 0; k++) begin
        request_record owner = stream_owner.pop_front();
        void'(stream.pop_front());
        void'(stream_shown.pop_front());
        uops_taken++;
        last_take = cycle;
        if (measuring && owner.measured) begin
          if (measure_first < 0)
            measure_first = cycle;
          measure_last = cycle;
          measure_uops++;
        end
      end
    end else begin
      ren_ready_run = 0;
    end
    if (shown == 0 && stream.size() == 0)
      last_take = cycle;
  endfunction

  function automatic void watch_response();
    request_record request;
    expectation expected;
    longint latency;
    bit hit;
    bit [5:0] offset;
    int chosen = -1;

    if ($isunknown(pred_resp_valid)) begin
      fail("pred_resp_valid is unknown");
      return;
    end
    if (!pred_resp_valid)
      return;
    responses_total++;
    last_response = cycle;
    if ($isunknown({pred_resp_hit, pred_resp_offset, pred_resp_ftq}))
      fail("a response field is unknown");
    hit = pred_resp_hit;
    offset = pred_resp_offset;
    if (hit)
      hit_count++;
    else
      miss_count++;

    if (pending.size() == 0) begin
      fail($sformatf("response (ftq %0d) with no request outstanding", pred_resp_ftq));
      return;
    end
    request = pending.pop_front();
    request.slot = cycle - 2;
    latency = cycle - request.accepted;
    if (pred_resp_ftq !== request.ftq)
      fail($sformatf("response ftq %0d, expected %0d (request of cycle %0d)",
                     pred_resp_ftq, request.ftq, request.accepted));
    if (latency < 2)
      fail($sformatf("ftq %0d answered %0d cycles after its request", request.ftq, latency));
    if ((request.timing_exact || (check_pipelined && request.measured)) && latency != 2)
      fail($sformatf("ftq %0d answered %0d cycles after its request, expected 2", request.ftq, latency));

    expected = model.expect_response(request);
    case (expected.outcome)
      CERTAIN_HIT: begin
        chosen = 0;
        if (!hit)
          fail($sformatf("ftq %0d: miss, expected a hit (%s)", request.ftq, expected.reason));
        else if (offset !== expected.offset)
          fail($sformatf("ftq %0d: hit offset %0d, expected %0d (%s)", request.ftq, offset,
                         expected.offset, expected.reason));
      end
      CERTAIN_MISS: begin
        if (hit)
          fail($sformatf("ftq %0d: hit, expected a miss (%s)", request.ftq, expected.reason));
        else if (expected.offset_known && offset !== expected.offset)
          fail($sformatf("ftq %0d: miss offset %0d, expected %0d (%s)", request.ftq, offset,
                         expected.offset, expected.reason));
      end
      default: begin
        uncertain_responses++;
        if (hit) begin
          for (int i = expected.candidates.size() - 1; i >= 0; i--)
            if (expected.candidates[i].lines[$].end_offset == offset) begin
              chosen = i;
              break;
            end
          if (chosen < 0)
            fail($sformatf("ftq %0d: hit with offset %0d, which no chain of the window ends at (%s)",
                           request.ftq, offset, expected.reason));
        end else if (expected.offset_known && offset !== expected.offset) begin
          fail($sformatf("ftq %0d: miss offset %0d, expected %0d (%s)", request.ftq, offset,
                         expected.offset, expected.reason));
        end
      end
    endcase

    if (verbose)
      $display("cycle %0d: response ftq %0d hit %0d offset %0d for %h seq %0d restart %0d exit %0d accepted %0d; model %s %0d (%s)",
               cycle, request.ftq, hit, offset, request.addr, request.seq, request.restart, request.exit_byte,
               request.accepted, expected.outcome.name(), expected.offset, expected.reason);
    request.answered = 1'b1;
    request.answered_at = cycle;
    request.hit = hit;
    request.offset = offset;
    if (hit && chosen >= 0)
      expect_uops(request, expected.candidates[chosen], expected.lines_from[chosen]);
    model.take_response(request, hit, offset);
  endfunction

  function automatic void expect_uops(request_record request, chain_record chain, int from_line);
    bit empty_before = (stream.size() == 0);
    for (int l = from_line; l < chain.lines.size(); l++) begin
      if (chain.lines[l].slots[0].offset <= request.exit_byte)
        request.line_starts.push_back(request.uops_expected);
      foreach (chain.lines[l].slots[k]) begin
        rename_slot_t slot = chain.lines[l].slots[k];
        if (verbose)
          $display("  line %0d entry %0d end %0d slot %0d: %s", l, chain.lines[l].entry,
                   chain.lines[l].end_offset, k, slot_text(slot));
        if (slot.offset > request.exit_byte)
          continue;
        slot.ftq = request.ftq;
        stream.push_back(slot);
        stream_owner.push_back(request);
        stream_shown.push_back(1'b0);
        request.uops_expected++;
      end
    end
    if (empty_before && request.uops_expected > 0 && request.timing_exact)
      first_uop_due.push_back(request);
  endfunction

  function automatic void watch_invalidation();
    if ($isunknown({inv_valid, inv_all}))
      fail("inv_valid or inv_all is unknown");
    if (inv_all)
      model.invalidate_every(cycle);
    if (!inv_valid)
      return;
    model.invalidate(inv_addr, cycle);
    last_invalidation = cycle;
  endfunction

  function automatic void watch_fill();
    fill_beat beat;
    // A fill in progress is dropped in the cycle after an invalidation or inv_all and in the cycle of
    // invalidate_all, whatever the flush does. A beat is discarded while the flag is set, in the cycle
    // of invalidate_all and in a flush cycle.
    bit drop = invalidated || command_cycle == cycle;
    bit discard = stale_beats || command_cycle == cycle || pred_flush;
    if ($isunknown(fill_ready)) begin
      fail("fill_ready is unknown");
      return;
    end
    if (stale_before && !fill_ready)
      fail("fill_ready is low in a cycle after one with the stale-beat flag set");
    // every request accepted once fill_ready is back sees the committed lines
    if (fill_committing && cycle > fill_last_beat) begin
      if (cycle == fill_last_beat + 1 && fill_ready && fill_last_kept)
        fail("fill_ready is high in the cycle after a window's last beat");
      else if (fill_ready) begin
        model.settle(cycle);
        fill_settled = cycle;
        fill_committing = 1'b0;
        committing = null;
      end else if (drop && committing != null) begin
        model.fill_dropped(committing);
        committing = null;
        windows_discarded++;
      end
    end
    if (filling != null && drop)
      filling_killed = 1;
    if (fill_valid && !fill_ready)
      fill_wait++;
    else
      fill_wait = 0;
    if (fill_wait == 400)
      fail("fill_ready low for 400 cycles with a beat waiting");
    if (!(fill_valid && fill_ready))
      return;
    beat = beat_queue.pop_front();
    beat.taken = cycle;
    last_beat_taken = cycle;
    if (verbose)
      $display("cycle %0d: beat of window %h, %0d slots, last %0d, stale %0d", cycle, beat.decode.window,
               beat.count, beat.last, stale_beats);
    if (filling == null) begin
      filling = beat.decode;
      filling_killed = 0;
    end else if (beat.decode != filling) begin
      // another window before fill_last: both are discarded up to the next fill_last
      filling_killed = 1;
    end
    // A first beat in the cycle of invalidate_all starts a window that is dropped in the next cycle.
    // A beat of a flush cycle gives up its window.
    if (discard)
      filling_killed = 1;
    case (model.config_at(1'b0, cycle))
      0: filling_killed = 1;
      2: if (filling_killed == 0) filling_killed = 2;
      default: ;
    endcase
    if (beat.last) begin
      if (filling_killed == 1)
        windows_discarded++;
      committing = model.fill_done(filling, cycle, filling_killed);
      if (committing.record == null && committing.evicted.size() == 0)
        committing = null;
      fill_committing = 1'b1;
      fill_last_beat = cycle;
      fill_last_kept = (filling_killed == 0) && (filling.status inside {PACK_OK, PACK_FOUR_LINES});
      filling = null;
    end
  endfunction

  function automatic void watch_flush();
    request_record kept[$];
    if (!pred_flush)
      return;

    // The flush sets the credits to QUEUE_DEPTH, less six at most, and cancels the skid entry and every
    // waiting chained line, so pred_ready is high in the next cycle unless another rule of uop_cache
    // interface, section Request acceptance, holds: an invalidation in this cycle, or a slot that the
    // fill unit wants. The rule is judged only where the fill unit holds no window, has taken no beat in
    // this cycle or the four before and has fill_ready high, with no other flush, command or reset in the
    // cycles before.
    if (!inv_valid && filling == null && !fill_committing && fill_ready && last_beat_taken < cycle - 4 &&
        last_flush < cycle - 2 && last_command < cycle - 4 && core_reset_left < cycle - 4)
      ready_due_after_flush = cycle + 1;
    last_flush = cycle;

    // The decoders drop every window begun or shown before the flush, so the next beat begins a window.
    // A window whose beats were all taken goes on to its commit.
    if (filling != null || (beat_queue.size() > 0 && beat_queue[0].shown))
      windows_given_up++;
    filling = null;
    filling_killed = 0;
    if (beat_queue.size() > 0 && (beat_queue[0].shown || beat_queue[0].first_slot > 0)) begin
      beat_queue[0].dropped = 1'b1;
      void'(beat_queue.pop_front());
      while (beat_queue.size() > 0 && beat_queue[0].first_slot > 0) begin
        beat_queue[0].dropped = 1'b1;
        void'(beat_queue.pop_front());
      end
    end

    foreach (pending[i])
      if (pending[i].accepted >= cycle)
        kept.push_back(pending[i]);
    pending = kept;
    stream.delete();
    stream_owner.delete();
    stream_shown.delete();
    first_uop_due.delete();
    model.flush();
  endfunction

  function automatic void watch_request();
    request_record record;
    if ($isunknown(pred_ready)) begin
      fail("pred_ready is unknown");
      return;
    end
    if (last_invalidation == cycle - 1 && pred_ready)
      fail("pred_ready is high in the slot that an invalidation takes");
    if (ready_due_after_flush == cycle && !pred_ready)
      fail("pred_ready is low in the cycle after a flush with no invalidation and the fill unit idle");
    if (!(pred_valid && pred_ready))
      return;
    record = new();
    record.addr = request_driven.addr;
    record.seq = request_driven.seq;
    record.restart = request_driven.restart;
    record.exit_byte = request_driven.exit_byte;
    record.ftq = request_driven.ftq;
    record.accepted = cycle;
    record.measured = request_driven.measured;
    record.timing_exact = (last_accepted == null || last_accepted.accepted < cycle - 4) &&
                          ren_ready_run >= 8 && last_flush < cycle - 4 &&
                          last_invalidation < cycle - 3 && core_reset_left < cycle - 4 &&
                          last_command < cycle - 4;
    request_driven.record = record;
    void'(request_queue.pop_front());
    pending.push_back(record);
    if (last_accepted != null)
      last_accepted.next_accepted = cycle;
    last_accepted = record;
  endfunction

  function automatic void watch_progress();
    if (pending.size() > 0 && cycle - pending[0].accepted > 120 && ren_ready_run > 60)
      fail($sformatf("ftq %0d accepted in cycle %0d has no response", pending[0].ftq, pending[0].accepted));
    if (stream.size() > 0 && cycle - last_take > 80 && ren_ready_run > 60) begin
      fail($sformatf("%0d micro-ops are owed to rename and none is delivered", stream.size()));
      last_take = cycle;
    end
  endfunction

  // control port, judged at the control clock edges
  function automatic void monitor_axi();
    bit outputs_reset = (ctl_low_edges > 0);
    if (outputs_reset) begin
      if ({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} !== 5'b0)
        fail("an AXI ready or valid output is not low in control reset");
    end else if (ctl_reset_seen) begin
      if ($isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid}))
        fail("an AXI handshake output is unknown after reset");
    end

    if (!axi_aresetn) begin
      if (ctl_low_edges == 0)
        ctl_reset_edge();
      ctl_low_edges++;
      ctl_reset_seen = 1'b1;
      prev_bvalid = 1'b0;
      prev_rvalid = 1'b0;
      return;
    end
    if (ctl_low_edges > 0)
      ctl_reset_left = cycle;
    ctl_low_edges = 0;
    if (!ctl_reset_seen)
      return;
    if (ctl_reset_left == cycle - 2 && (axi_awready !== 1'b1 || axi_wready !== 1'b1 || axi_arready !== 1'b1))
      fail("AXI readies are not high in the first control cycle after the control reset");

    // a response stays, unchanged, until it is taken
    if (prev_bvalid && (axi_bvalid !== 1'b1 || axi_bresp !== prev_bresp))
      fail("bvalid or bresp changed before the response was taken");
    if (prev_rvalid && (axi_rvalid !== 1'b1 || axi_rdata !== prev_rdata || axi_rresp !== prev_rresp))
      fail("rvalid, rdata or rresp changed before the response was taken");
    prev_bvalid = axi_bvalid && !axi_bready;
    prev_bresp = axi_bresp;
    prev_rvalid = axi_rvalid && !axi_rready;
    prev_rdata = axi_rdata;
    prev_rresp = axi_rresp;

    if (axi_current == null) begin
      if (axi_bvalid || axi_rvalid)
        fail("an AXI response with no transfer outstanding");
      return;
    end
    axi_current.waited++;
    if (axi_current.waited == 200)
      fail($sformatf("AXI access (write %0d) to 0x%03h has not finished in 200 control cycles",
                     axi_current.write, axi_current.addr));
    if (axi_current.aw_delay > 0)
      axi_current.aw_delay--;
    if (axi_current.w_delay > 0)
      axi_current.w_delay--;
    if (axi_current.ready_delay > 0 && (axi_bvalid || axi_rvalid))
      axi_current.ready_delay--;

    if (axi_current.write) begin
      if (axi_bvalid && !(axi_current.aw_done && axi_current.w_done))
        fail("bvalid before both the address and the data of the write were taken");
      if (axi_bvalid && axi_bready && axi_current.aw_done && axi_current.w_done) begin
        axi_current.resp = axi_bresp;
        check_write_response(axi_current);
        finish_axi();
        return;
      end
      if (axi_awvalid && axi_awready)
        axi_current.aw_done = 1'b1;
      if (axi_wvalid && axi_wready)
        axi_current.w_done = 1'b1;
      if (axi_current.aw_done && axi_current.w_done && !axi_current.applied) begin
        axi_current.applied = 1'b1;
        axi_current.write_taken = cycle;
        apply_write(axi_current);
      end
    end else begin
      if (axi_rvalid && !axi_current.ar_done)
        fail("rvalid before the read address was taken");
      if (axi_rvalid && axi_rready && axi_current.ar_done) begin
        axi_current.rdata = axi_rdata;
        axi_current.resp = axi_rresp;
        check_read_response(axi_current);
        finish_axi();
        return;
      end
      if (axi_arvalid && axi_arready) begin
        axi_current.ar_done = 1'b1;
        axi_current.read_taken = cycle;
        axi_current.responses_before = responses_total;
      end
    end
  endfunction

  function automatic void finish_axi();
    if (verbose)
      $display("cycle %0d: AXI write %0d address %03h data %h response %0d%s (core reset %0d, control reset %0d)",
               cycle, axi_current.write, axi_current.addr, axi_current.write ? axi_current.data : axi_current.rdata,
               axi_current.resp, axi_current.dropped ? " dropped" : "", core_low_edges, ctl_low_edges);
    axi_current.done = 1'b1;
    axi_current.finished = cycle;
    axi_current = null;
  endfunction

  function automatic void ctl_reset_edge();
    ctrl_value = 32'h3;
    model.set_config(1'b1, 1'b1, cycle - 1, cycle + 3);
    hi_shadow[0] = '0;
    hi_shadow[1] = '0;
    hi_shadow[2] = '0;
    if (axi_current != null) begin
      axi_current.dropped = 1'b1;
      finish_axi();
    end
  endfunction

  // registers are words, and the two low address bits are not decoded
  function automatic bit [11:0] word_of(bit [11:0] addr);
    return {addr[11:2], 2'b00};
  endfunction

  function automatic bit mapped(bit [11:0] addr);
    return word_of(addr) inside {CTRL, COMMAND, INFO, HIT_LO, HIT_HI, MISS_LO, MISS_HI, EVICT_LO, EVICT_HI};
  endfunction

  function automatic void apply_write(axi_op op);
    if (word_of(op.addr) == CTRL && op.strb[0]) begin
      ctrl_value = {30'b0, op.data[1:0]};
      model.set_config(op.data[0], op.data[1], cycle - 1, cycle + 5);
    end
    if (word_of(op.addr) == COMMAND && op.strb[0]) begin
      last_command = cycle;
      if (op.data[0]) begin
        command_cycle = cycle + 1;
        model.invalidate_all(cycle + 1);
      end
      if (op.data[1]) begin
        hit_count = 0;
        miss_count = 0;
        model.clear_counters();
      end
    end
  endfunction

  // read-only words ignore writes and answer OKAY
  function automatic void check_write_response(axi_op op);
    if (mapped(op.addr)) begin
      if (op.resp !== OKAY)
        fail($sformatf("write to 0x%03h answered %0d, expected OKAY", op.addr, op.resp));
    end else begin
      if (op.resp !== SLVERR)
        fail($sformatf("write to unmapped 0x%03h answered %0d, expected SLVERR", op.addr, op.resp));
    end
  endfunction

  // counters: exact when no response came near the read, else bounded
  function automatic void check_counter(axi_op op, string name, int now_value, int lower, bit exact);
    if (exact) begin
      if (op.rdata !== 32'(now_value))
        fail($sformatf("%s read %0d, expected %0d", name, op.rdata, now_value));
    end else if (int'(op.rdata) < lower || int'(op.rdata) > now_value + 2) begin
      fail($sformatf("%s read %0d, expected between %0d and %0d", name, op.rdata, lower, now_value + 2));
    end
  endfunction

  function automatic void check_read_response(axi_op op);
    bit quiet = (last_response < op.read_taken - 6) && (last_command < op.read_taken - 6);
    bit cleared = (core_low_edges > 0) && (op.read_taken > core_reset_entered + 1);
    int hits_before = hit_count - (responses_total - op.responses_before);
    int misses_before = miss_count - (responses_total - op.responses_before);
    if (!mapped(op.addr)) begin
      if (op.resp !== SLVERR || op.rdata !== 32'b0)
        fail($sformatf("read of unmapped 0x%03h gave %h with response %0d, expected 0 with SLVERR",
                       op.addr, op.rdata, op.resp));
      return;
    end
    if (op.resp !== OKAY)
      fail($sformatf("read of 0x%03h answered %0d, expected OKAY", op.addr, op.resp));
    case (word_of(op.addr))
      CTRL:
        if (op.rdata !== ctrl_value)
          fail($sformatf("CTRL read %h, expected %h", op.rdata, ctrl_value));
      COMMAND:
        if (op.rdata !== 32'b0)
          fail($sformatf("COMMAND read %h, expected 0", op.rdata));
      INFO: begin
        if (op.rdata[31:8] !== {13'b0, 7'd64, 4'd8} || op.rdata[7:0] < 24 || op.rdata[7:0] > 48)
          fail($sformatf("INFO read %h, expected 64 sets, 8 ways and a depth of 24 to 48", op.rdata));
        else
          queue_depth = op.rdata[7:0];
      end
      HIT_LO: begin
        check_counter(op, "HIT_LO", hit_count, hits_before < 0 ? 0 : hits_before, quiet || cleared);
        hi_shadow[0] = '0;
      end
      MISS_LO: begin
        check_counter(op, "MISS_LO", miss_count, misses_before < 0 ? 0 : misses_before, quiet || cleared);
        hi_shadow[1] = '0;
      end
      EVICT_LO: begin
        if (model.evictions_exact && (quiet || cleared))
          check_counter(op, "EVICT_LO", model.evictions, model.evictions, 1'b1);
        hi_shadow[2] = '0;
      end
      HIT_HI:
        if (op.rdata !== {16'b0, hi_shadow[0]})
          fail($sformatf("HIT_HI read %h, expected %h", op.rdata, hi_shadow[0]));
      MISS_HI:
        if (op.rdata !== {16'b0, hi_shadow[1]})
          fail($sformatf("MISS_HI read %h, expected %h", op.rdata, hi_shadow[1]));
      EVICT_HI:
        if (op.rdata !== {16'b0, hi_shadow[2]})
          fail($sformatf("EVICT_HI read %h, expected %h", op.rdata, hi_shadow[2]));
      default: ;
    endcase
  endfunction

  // stimulus helpers
  function automatic bit [42:0] window_at(int tag, int set);
    return {37'(tag), 6'(set)};
  endfunction

  function automatic request_item request(bit [42:0] window, bit [4:0] entry, bit seq = 0,
                                          bit restart = 0, bit [4:0] exit_byte = 31,
                                          longint not_before = 0);
    request_item item = new();
    item.addr = {window, entry};
    item.seq = seq;
    item.restart = restart;
    item.exit_byte = exit_byte;
    item.ftq = 6'(next_ftq++);
    item.not_before = not_before;
    item.measured = 0;
    item.record = null;
    request_queue.push_back(item);
    return item;
  endfunction

  function automatic void send_window(window_decode decode, longint not_before = 0);
    int index = 0;
    foreach (decode.beat_sizes[b]) begin
      fill_beat beat = new();
      beat.decode = decode;
      beat.first_slot = index;
      beat.count = decode.beat_sizes[b];
      beat.last = (b == decode.beat_sizes.size() - 1);
      beat.not_before = not_before;
      index += beat.count;
      beat_queue.push_back(beat);
    end
  endfunction

  // both queues are kept in cycle order
  function automatic void invalidate(bit [42:0] window, longint at);
    invalidation_item item = new();
    int place = invalidation_queue.size();
    item.window = window;
    item.at = at;
    while (place > 0 && invalidation_queue[place - 1].at > at)
      place--;
    invalidation_queue.insert(place, item);
  endfunction

  function automatic void inv_all_at(longint at);
    int place = inv_all_queue.size();
    while (place > 0 && inv_all_queue[place - 1] > at)
      place--;
    inv_all_queue.insert(place, at);
  endfunction

  function automatic void flush_at(longint at);
    int place = flush_queue.size();
    while (place > 0 && flush_queue[place - 1] > at)
      place--;
    flush_queue.insert(place, at);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(tick);
  endtask

  task automatic wait_quiet(int limit = 3000);
    int waited = 0;
    while (request_queue.size() > 0 || pending.size() > 0 || stream.size() > 0 ||
           beat_queue.size() > 0 || invalidation_queue.size() > 0 || axi_current != null ||
           axi_queue.size() > 0 || inv_all_queue.size() > 0 || flush_queue.size() > 0) begin
      @(tick);
      waited++;
      if (waited == limit) begin
        fail($sformatf("not quiet after %0d cycles: %0d requests to send, %0d unanswered, %0d micro-ops owed, %0d beats to send",
                       limit, request_queue.size(), pending.size(), stream.size(), beat_queue.size()));
        return;
      end
    end
  endtask

  // fills commit within this many quiet cycles
  task automatic settle(int limit = 3000);
    wait_quiet(limit);
    wait_cycles(32);
    model.settle(cycle);
  endtask

  task automatic axi_write(bit [11:0] addr, bit [31:0] data, bit [3:0] strb = 4'hF,
                           int aw_delay = 0, int w_delay = 0, int ready_delay = 0);
    axi_op op = new(1'b1, addr, data, strb);
    op.aw_delay = aw_delay;
    op.w_delay = w_delay;
    op.ready_delay = ready_delay;
    axi_queue.push_back(op);
    while (!op.done)
      @(tick);
  endtask

  function automatic void queue_axi(bit write, bit [11:0] addr, bit [31:0] data = 0, int w_delay = 0);
    axi_op op = new(write, addr, data);
    op.w_delay = w_delay;
    axi_queue.push_back(op);
  endfunction

  task automatic axi_read(bit [11:0] addr, output bit [31:0] data, input int ready_delay = 0);
    axi_op op = new(1'b0, addr);
    op.ready_delay = ready_delay;
    axi_queue.push_back(op);
    while (!op.done)
      @(tick);
    data = op.rdata;
  endtask

  task automatic read_counters();
    bit [31:0] value;
    axi_read(HIT_LO, value);
    axi_read(HIT_HI, value);
    axi_read(MISS_LO, value);
    axi_read(MISS_HI, value);
    axi_read(EVICT_LO, value);
    axi_read(EVICT_HI, value);
  endtask

  task automatic reset_both();
    rst_n_next = 1'b0;
    axi_aresetn_next = 1'b0;
    wait_cycles(8);
    rst_n_next = 1'b1;
    axi_aresetn_next = 1'b1;
    wait_cycles(4);
  endtask

  task automatic start_run();
    bit [31:0] value;
    ren_ready_percent = 100;
    reset_both();
    axi_read(INFO, value);
    if (queue_depth == 0)
      fail("no queue depth read from INFO");
  endtask

  task automatic finish_checks();
    ren_stall_until = -1;
    ren_ready_percent = 100;
    wait_quiet();
    wait_cycles(8);
    read_counters();
  endtask

  `include "uop_cache_tests.svh"

  // run selection
  initial begin
    void'($value$plusargs("test=%s", test_name));
    seed_given = $value$plusargs("seed=%d", seed);
    void'($value$plusargs("period_ns=%f", period_ns));
    verbose = $test$plusargs("verbose");
    rng = new(64'(seed) * 64'd1000003 + 64'(test_name.len()));
    $display("test %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns);
    run_test(test_name);
    finish_run();
  end

endmodule
