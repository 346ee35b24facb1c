module uop_cache #(
  parameter int QUEUE_DEPTH = 35
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           ctl_clk_en,
  input  logic           axi_aresetn,
  input  logic           scan_en,
  input  logic [15:0]    scan_in,
  output logic [15:0]    scan_out,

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

  output logic [5:0]     ren_valid,
  input  logic           ren_ready,
  output logic [239:0]   ren_uop,
  output logic [191:0]   ren_imm,
  output logic [29:0]    ren_offset,
  output logic [35:0]    ren_ftq,
  output logic [5:0]     ren_imm_high,

  input  logic           inv_valid,
  input  logic [47:5]    inv_addr,
  input  logic           inv_all,

  input  logic           axi_awvalid,
  output logic           axi_awready,
  input  logic [11:0]    axi_awaddr,
  input  logic           axi_wvalid,
  output logic           axi_wready,
  input  logic [31:0]    axi_wdata,
  input  logic [3:0]     axi_wstrb,
  output logic           axi_bvalid,
  input  logic           axi_bready,
  output logic [1:0]     axi_bresp,
  input  logic           axi_arvalid,
  output logic           axi_arready,
  input  logic [11:0]    axi_araddr,
  output logic           axi_rvalid,
  input  logic           axi_rready,
  output logic [31:0]    axi_rdata,
  output logic [1:0]     axi_rresp
);

  // scan chains are stitched after placement
  assign scan_out = '0;

  // macro buses
  logic [1:0]    tag_ce;
  logic [5:0]    tag_addr;
  logic [1:0]    tag_we;
  logic [511:0]  tag_wdata;
  logic [511:0]  tag_rdata;
  logic [7:0]    data_ce;
  logic [5:0]    data_addr;
  logic [7:0]    data_we;
  logic [255:0]  data_wdata;
  logic [2047:0] data_rdata;
  logic [1:0]    imm_ce;
  logic [7:0]    imm_addr;
  logic [1:0]    imm_we;
  logic [127:0]  imm_wdata;
  logic [127:0]  imm0_rdata;
  logic [127:0]  imm1_rdata;

  // lookup to read
  logic          line_valid;
  logic          line_deliver;
  logic          line_capture;
  logic [7:0]    line_select;
  logic          line_second;
  logic          second_capture;
  logic [7:0]    second_select;
  logic          imm_read;
  logic [5:0]    imm_set;
  logic [2:0]    imm_way;
  logic [11:0]   line_kinds;
  logic [4:0]    line_exit;
  logic [5:0]    line_ftq;

  // queue
  logic [5:0]    wr_valid;
  logic [239:0]  wr_uop;
  logic [191:0]  wr_imm;
  logic [29:0]   wr_offset;
  logic [35:0]   wr_ftq;
  logic [5:0]    wr_imm_high;
  logic          credit_take;
  logic [2:0]    credit_return;
  logic          queue_flush;
  logic          flush_take;
  logic          room_hold;
  logic          room_read;
  logic          room_flush;

  // fill
  logic          fill_request;
  logic          fill_request_write;
  logic [5:0]    fill_set;
  logic [7:0]    fill_ways;
  logic          fill_read_grant;
  logic          fill_write_grant;
  logic [7:0]    fill_set_valid;
  logic [6:0]    fill_set_plru;
  logic          fill_clear;
  logic [7:0]    fill_clear_mask;
  logic          fill_commit;
  logic [7:0]    fill_commit_mask;
  logic          fill_imm_write;
  logic [5:0]    fill_imm_set;
  logic [2:0]    fill_imm_way;

  // control
  logic          ctl_clk;
  logic          cfg_lookup_enable;
  logic          cfg_fill_enable;
  logic          cmd_invalidate_all;
  logic          count_hit;
  logic          count_miss;
  logic [3:0]    count_evict;

  lookup_unit u_lookup (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .cfg_lookup_enable  (cfg_lookup_enable),
    .cmd_invalidate_all (cmd_invalidate_all),
    .pred_valid         (pred_valid),
    .pred_ready         (pred_ready),
    .pred_addr          (pred_addr),
    .pred_seq           (pred_seq),
    .pred_restart       (pred_restart),
    .pred_exit          (pred_exit),
    .pred_ftq           (pred_ftq),
    .pred_flush         (pred_flush),
    .pred_resp_valid    (pred_resp_valid),
    .pred_resp_hit      (pred_resp_hit),
    .pred_resp_offset   (pred_resp_offset),
    .pred_resp_ftq      (pred_resp_ftq),
    .inv_valid          (inv_valid),
    .inv_set            (inv_addr[10:5]),
    .inv_all            (inv_all),
    .tag_ce             (tag_ce),
    .tag_addr           (tag_addr),
    .tag_rdata          (tag_rdata),
    .data_ce            (data_ce),
    .data_addr          (data_addr),
    .ren_ready          (ren_ready),
    .room_hold          (room_hold),
    .room_read          (room_read),
    .room_flush         (room_flush),
    .credit_take        (credit_take),
    .queue_flush        (queue_flush),
    .flush_take         (flush_take),
    .line_valid         (line_valid),
    .line_deliver       (line_deliver),
    .line_capture       (line_capture),
    .line_select        (line_select),
    .line_second        (line_second),
    .second_capture     (second_capture),
    .second_select      (second_select),
    .imm_read           (imm_read),
    .imm_set            (imm_set),
    .imm_way            (imm_way),
    .line_kinds         (line_kinds),
    .line_exit          (line_exit),
    .line_ftq           (line_ftq),
    .fill_request       (fill_request),
    .fill_request_write (fill_request_write),
    .fill_set           (fill_set),
    .fill_ways          (fill_ways),
    .fill_read_grant    (fill_read_grant),
    .fill_write_grant   (fill_write_grant),
    .fill_set_valid     (fill_set_valid),
    .fill_set_plru      (fill_set_plru),
    .fill_clear         (fill_clear),
    .fill_clear_mask    (fill_clear_mask),
    .fill_commit        (fill_commit),
    .fill_commit_mask   (fill_commit_mask),
    .count_hit          (count_hit),
    .count_miss         (count_miss),
    .count_evict        (count_evict)
  );

  read_unit u_read (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .flush          (queue_flush),
    .data_rdata     (data_rdata),
    .imm0_rdata     (imm0_rdata),
    .imm1_rdata     (imm1_rdata),
    .imm_ce         (imm_ce),
    .imm_addr       (imm_addr),
    .fill_imm_write (fill_imm_write),
    .fill_imm_set   (fill_imm_set),
    .fill_imm_way   (fill_imm_way),
    .line_valid     (line_valid),
    .line_deliver   (line_deliver),
    .line_capture   (line_capture),
    .line_select    (line_select),
    .line_second    (line_second),
    .second_capture (second_capture),
    .second_select  (second_select),
    .imm_read       (imm_read),
    .imm_set        (imm_set),
    .imm_way        (imm_way),
    .line_kinds     (line_kinds),
    .line_exit      (line_exit),
    .line_ftq       (line_ftq),
    .wr_valid       (wr_valid),
    .wr_uop         (wr_uop),
    .wr_imm         (wr_imm),
    .wr_offset      (wr_offset),
    .wr_ftq         (wr_ftq),
    .wr_imm_high    (wr_imm_high),
    .credit_return  (credit_return)
  );

  uop_queue #(
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .flush         (queue_flush),
    .wr_valid      (wr_valid),
    .wr_uop        (wr_uop),
    .wr_imm        (wr_imm),
    .wr_offset     (wr_offset),
    .wr_ftq        (wr_ftq),
    .wr_imm_high   (wr_imm_high),
    .ren_valid     (ren_valid),
    .ren_ready     (ren_ready),
    .ren_uop       (ren_uop),
    .ren_imm       (ren_imm),
    .ren_offset    (ren_offset),
    .ren_ftq       (ren_ftq),
    .ren_imm_high  (ren_imm_high),
    .credit_take   (credit_take),
    .credit_return (credit_return),
    .flush_take    (flush_take),
    .credits       (),
    .room_hold     (room_hold),
    .room_read     (room_read),
    .room_flush    (room_flush)
  );

  fill_unit u_fill (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .cfg_fill_enable    (cfg_fill_enable),
    .cmd_invalidate_all (cmd_invalidate_all),
    .inv_valid          (inv_valid),
    .inv_all            (inv_all),
    .pred_flush         (pred_flush),
    .fill_valid         (fill_valid),
    .fill_ready         (fill_ready),
    .fill_addr          (fill_addr),
    .fill_count         (fill_count),
    .fill_uop           (fill_uop),
    .fill_imm           (fill_imm),
    .fill_offset        (fill_offset),
    .fill_branch        (fill_branch),
    .fill_uncond        (fill_uncond),
    .fill_microcoded    (fill_microcoded),
    .fill_imm64         (fill_imm64),
    .fill_first         (fill_first),
    .fill_entry         (fill_entry),
    .fill_last          (fill_last),
    .fill_end           (fill_end),
    .slot_request       (fill_request),
    .slot_request_write (fill_request_write),
    .slot_set           (fill_set),
    .slot_ways          (fill_ways),
    .read_grant         (fill_read_grant),
    .write_grant        (fill_write_grant),
    .tag_rdata          (tag_rdata),
    .set_valid          (fill_set_valid),
    .set_plru           (fill_set_plru),
    .set_clear          (fill_clear),
    .set_clear_mask     (fill_clear_mask),
    .set_commit         (fill_commit),
    .set_commit_mask    (fill_commit_mask),
    .tag_we             (tag_we),
    .tag_wdata          (tag_wdata),
    .data_we            (data_we),
    .data_wdata         (data_wdata),
    .imm_write          (fill_imm_write),
    .imm_set            (fill_imm_set),
    .imm_way            (fill_imm_way),
    .imm_we             (imm_we),
    .imm_wdata          (imm_wdata)
  );

  clock_divider u_divider (
    .clk        (clk),
    .ctl_clk_en (ctl_clk_en),
    .scan_en    (scan_en),
    .ctl_clk    (ctl_clk)
  );

  control_regs #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_control (
    .clk                (clk),
    .rst_n              (rst_n),
    .ctl_clk            (ctl_clk),
    .axi_aresetn        (axi_aresetn),
    .ctl_clk_en         (ctl_clk_en),
    .scan_en            (scan_en),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_awaddr         (axi_awaddr),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_bresp          (axi_bresp),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_araddr         (axi_araddr),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .cfg_lookup_enable  (cfg_lookup_enable),
    .cfg_fill_enable    (cfg_fill_enable),
    .cmd_invalidate_all (cmd_invalidate_all),
    .cmd_clear_counters (),
    .count_hit          (count_hit),
    .count_miss         (count_miss),
    .count_evict        (count_evict)
  );

  // tag macros
  sram_64x256 u_tag0 (
    .clk   (clk),
    .ce    (tag_ce[0]),
    .we    (tag_we[0]),
    .addr  (tag_addr),
    .wdata (tag_wdata[255:0]),
    .rdata (tag_rdata[255:0])
  );

  sram_64x256 u_tag1 (
    .clk   (clk),
    .ce    (tag_ce[1]),
    .we    (tag_we[1]),
    .addr  (tag_addr),
    .wdata (tag_wdata[511:256]),
    .rdata (tag_rdata[511:256])
  );

  // micro-op macros, one a way
  sram_64x256 u_data0 (
    .clk   (clk),
    .ce    (data_ce[0]),
    .we    (data_we[0]),
    .addr  (data_addr),
    .wdata (data_wdata),
    .rdata (data_rdata[255:0])
  );

  sram_64x256 u_data1 (
    .clk   (clk),
    .ce    (data_ce[1]),
    .we    (data_we[1]),
    .addr  (data_addr),
    .wdata (data_wdata),
    .rdata (data_rdata[511:256])
  );

  sram_64x256 u_data2 (
    .clk   (clk),
    .ce    (data_ce[2]),
    .we    (data_we[2]),
    .addr  (data_addr),
    .wdata (data_wdata),
    .rdata (data_rdata[767:512])
  );

  sram_64x256 u_data3 (
    .clk   (clk),
    .ce    (data_ce[3]),
    .we    (data_we[3]),
    .addr  (data_addr),
    .wdata (data_wdata),
    .rdata (data_rdata[1023:768])
  );

  sram_64x256 u_data4 (
    .clk   (clk),
    .ce    (data_ce[4]),
    .we    (data_we[4]),
    .addr  (data_addr),
    .wdata (data_wdata),
    .rdata (data_rdata[1279:1024])
  );

  sram_64x256 u_data5 (
    .clk   (clk),
    .ce    (data_ce[5]),
    .we    (data_we[5]),
    .addr  (data_addr),
    .wdata (data_wdata),
    .rdata (data_rdata[1535:1280])
  );

  sram_64x256 u_data6 (
    .clk   (clk),
    .ce    (data_ce[6]),
    .we    (data_we[6]),
    .addr  (data_addr),
    .wdata (data_wdata),
    .rdata (data_rdata[1791:1536])
  );

  sram_64x256 u_data7 (
    .clk   (clk),
    .ce    (data_ce[7]),
    .we    (data_we[7]),
    .addr  (data_addr),
    .wdata (data_wdata),
    .rdata (data_rdata[2047:1792])
  );

  // immediate macros
  sram_256x128 u_imm0 (
    .clk   (clk),
    .ce    (imm_ce[0]),
    .we    (imm_we[0]),
    .addr  (imm_addr),
    .wdata (imm_wdata),
    .rdata (imm0_rdata)
  );

  sram_256x128 u_imm1 (
    .clk   (clk),
    .ce    (imm_ce[1]),
    .we    (imm_we[1]),
    .addr  (imm_addr),
    .wdata (imm_wdata),
    .rdata (imm1_rdata)
  );

endmodule
