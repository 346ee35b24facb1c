module read_unit (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic           flush,

  input  logic [2047:0]  data_rdata,
  input  logic [127:0]   imm0_rdata,
  input  logic [127:0]   imm1_rdata,
  output logic [1:0]     imm_ce,
  output logic [7:0]     imm_addr,

  input  logic           fill_imm_write,
  input  logic [5:0]     fill_imm_set,
  input  logic [2:0]     fill_imm_way,

  input  logic           line_valid,
  input  logic           line_deliver,
  input  logic           line_capture,
  input  logic [7:0]     line_select,
  input  logic           line_second,
  input  logic           second_capture,
  input  logic [7:0]     second_select,
  input  logic           imm_read,
  input  logic [5:0]     imm_set,
  input  logic [2:0]     imm_way,
  input  logic [11:0]    line_kinds,
  input  logic [4:0]     line_exit,
  input  logic [5:0]     line_ftq,

  output logic [5:0]     wr_valid,
  output logic [239:0]   wr_uop,
  output logic [191:0]   wr_imm,
  output logic [29:0]    wr_offset,
  output logic [35:0]    wr_ftq,
  output logic [5:0]     wr_imm_high,
  output logic [2:0]     credit_return
);

  logic [959:0] ways_low;
  logic [959:0] ways_high;
  (* keep *) logic [239:0] line_low;
  (* keep *) logic [239:0] line_high;
  (* keep *) logic [239:0] second_low;
  (* keep *) logic [239:0] second_high;
  logic [239:0] selected_line;
  logic [239:0] second_next;
  logic [239:0] second_line;
  logic         second_clock;
  logic [11:0]  fields_next;
  logic [1:0]   field_count;

  logic         s2_valid;
  logic         s2_deliver;
  logic         s2_line_clock;
  logic         s2_meta_clock;
  logic [239:0] s2_line;
  logic [11:0]  s2_kinds;
  logic [11:0]  s2_fields;
  logic [4:0]   s2_exit;
  logic [5:0]   s2_ftq;
  logic         s2_upper_macro;

  logic [127:0] imm_word;
  logic [1:0]   slot_kind [6];
  logic [1:0]   slot_field [6];
  logic [4:0]   slot_offset [6];
  logic [2:0]   delivered;

  // immediate macro port
  // A fill write owns the port in the cycle after its slot, when no line of the pipeline can want it.
  assign imm_addr = fill_imm_write ? {fill_imm_set, fill_imm_way[1:0]} : {imm_set, imm_way[1:0]};
  assign imm_ce[0] = fill_imm_write ? ~fill_imm_way[2] : imm_read & ~imm_way[2];
  assign imm_ce[1] = fill_imm_write ? fill_imm_way[2] : imm_read & imm_way[2];

  // way select
  // Ways 0 to 3 and ways 4 to 7 are selected apart, each group in the channel beside its own macros, so that
  // only 480 bits of each group leave the macro columns. The partial selects are kept nets, because flat
  // synthesis otherwise mixes ways of both groups in its first gates and the placer then puts the select
  // between all eight macros.
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      ways_low[w*240 +: 240] = data_rdata[w*256 +: 240];
      ways_high[w*240 +: 240] = data_rdata[(w+4)*256 +: 240];
    end
  end

  way_select u_select_low (
    .ways          (ways_low),
    .line_select   (line_select[3:0]),
    .second_select (second_select[3:0]),
    .line          (line_low),
    .second        (second_low)
  );

  way_select u_select_high (
    .ways          (ways_high),
    .line_select   (line_select[7:4]),
    .second_select (second_select[7:4]),
    .line          (line_high),
    .second        (second_high)
  );

  assign selected_line = line_low | line_high;
  assign second_next = second_low | second_high;

  // second line of a chain, captured at the compare
  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_capture),
    .test_enable (scan_en),
    .gated_clk   (second_clock)
  );

  always_ff @(posedge second_clock) begin
    second_line <= second_next;
  end

  // immediate field of every slot
  always_comb begin
    field_count = '0;
    for (int k = 0; k < 6; k++) begin
      fields_next[k*2 +: 2] = field_count;
      if (line_kinds[k*2 +: 2] == 2'd2)
        field_count = field_count + 2'd1;
    end
  end

  // line register
  // The gates open on the compare-stage flags alone, and a flush or a miss clears only s2_valid and
  // s2_deliver. pred_flush comes too late in the cycle for a gate's enable.
  clock_gate u_line_gate (
    .clk         (clk),
    .enable      (line_capture),
    .test_enable (scan_en),
    .gated_clk   (s2_line_clock)
  );

  always_ff @(posedge s2_line_clock) begin
    if (line_second)
      s2_line <= second_line;
    else
      s2_line <= selected_line;
  end

  clock_gate u_meta_gate (
    .clk         (clk),
    .enable      (line_valid),
    .test_enable (scan_en),
    .gated_clk   (s2_meta_clock)
  );

  always_ff @(posedge s2_meta_clock) begin
    s2_kinds <= line_kinds;
    s2_fields <= fields_next;
    s2_exit <= line_exit;
    s2_ftq <= line_ftq;
    s2_upper_macro <= imm_way[2];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_deliver <= 1'b0;
    end else begin
      s2_valid <= line_valid & ~flush;
      s2_deliver <= line_valid & line_deliver & ~flush;
    end
  end

  // merge and mask
  assign imm_word = s2_upper_macro ? imm1_rdata : imm0_rdata;

  always_comb begin
    delivered = '0;
    for (int k = 0; k < 6; k++) begin
      slot_kind[k] = s2_kinds[k*2 +: 2];
      slot_field[k] = s2_fields[k*2 +: 2];
      slot_offset[k] = imm_word[96+k*5 +: 5];
      wr_valid[k] = s2_deliver & (slot_kind[k] != 2'd0) & (slot_offset[k] <= s2_exit);
      wr_uop[k*40 +: 40] = s2_line[k*40 +: 40];
      if (slot_kind[k] == 2'd2)
        wr_imm[k*32 +: 32] = imm_word[slot_field[k]*32 +: 32];
      else
        wr_imm[k*32 +: 32] = '0;
      wr_offset[k*5 +: 5] = slot_offset[k];
      wr_ftq[k*6 +: 6] = s2_ftq;
      wr_imm_high[k] = slot_kind[k] == 2'd3;
      delivered = delivered + 3'(wr_valid[k]);
    end
  end

  // Unused credits go back a cycle after the merge, which keeps the immediate macro's read off the credit
  // count and the slot choice. A flush resets the count, so a return still on its way is dropped.
  always_ff @(posedge clk) begin
    if (!rst_n || flush || !s2_valid)
      credit_return <= 3'd0;
    else
      credit_return <= 3'd6 - delivered;
  end

  // checks
  write_thermometer: assert property (@(posedge clk) disable iff (!rst_n) (wr_valid & (wr_valid + 6'd1)) == 6'd0);
  imm_port_alone: assert property (@(posedge clk) disable iff (!rst_n) !(fill_imm_write && imm_read));

endmodule
