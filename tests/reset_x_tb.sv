`timescale 1ns/1ps

module reset_x_tb;

  localparam int ResetCycles = 8;
  localparam int CheckCycles = 32;

  logic           clk = 0;
  logic           rst_n = 0;
  logic           ctl_clk_en = 0;
  logic           axi_aresetn = 0;
  logic           scan_en = 0;
  logic [15:0]    scan_in = '0;
  logic [15:0]    scan_out;
  logic           pred_valid = 0;
  logic           pred_ready;
  logic [47:0]    pred_addr = '0;
  logic           pred_seq = 0;
  logic           pred_restart = 0;
  logic [4:0]     pred_exit = '0;
  logic [5:0]     pred_ftq = '0;
  logic           pred_flush = 0;
  logic           pred_resp_valid;
  logic           pred_resp_hit;
  logic [5:0]     pred_resp_offset;
  logic [5:0]     pred_resp_ftq;
  logic           fill_valid = 0;
  logic           fill_ready;
  logic [47:5]    fill_addr = '0;
  logic [2:0]     fill_count = '0;
  logic [239:0]   fill_uop = '0;
  logic [191:0]   fill_imm = '0;
  logic [29:0]    fill_offset = '0;
  logic [5:0]     fill_branch = '0;
  logic [5:0]     fill_uncond = '0;
  logic [5:0]     fill_microcoded = '0;
  logic [5:0]     fill_imm64 = '0;
  logic [5:0]     fill_first = '0;
  logic [4:0]     fill_entry = '0;
  logic           fill_last = 0;
  logic [5:0]     fill_end = '0;
  logic [5:0]     ren_valid;
  logic           ren_ready = 1;
  logic [239:0]   ren_uop;
  logic [191:0]   ren_imm;
  logic [29:0]    ren_offset;
  logic [35:0]    ren_ftq;
  logic [5:0]     ren_imm_high;
  logic           inv_valid = 0;
  logic [47:5]    inv_addr = '0;
  logic           inv_all = 0;
  logic           axi_awvalid = 0;
  logic           axi_awready;
  logic [11:0]    axi_awaddr = '0;
  logic           axi_wvalid = 0;
  logic           axi_wready;
  logic [31:0]    axi_wdata = '0;
  logic [3:0]     axi_wstrb = '0;
  logic           axi_bvalid;
  logic           axi_bready = 1;
  logic [1:0]     axi_bresp;
  logic           axi_arvalid = 0;
  logic           axi_arready;
  logic [11:0]    axi_araddr = '0;
  logic           axi_rvalid;
  logic           axi_rready = 1;
  logic [31:0]    axi_rdata;
  logic [1:0]     axi_rresp;

  uop_cache dut (.*);

  always #0.625 clk = ~clk;

  // ctl_clk_en is high every other core cycle and changes after the falling edge
  always @(negedge clk)
    ctl_clk_en <= ~ctl_clk_en;

  logic [13:0] control;
  assign control = {pred_ready, pred_resp_valid, fill_ready, ren_valid, axi_awready, axi_wready,
                    axi_arready, axi_bvalid, axi_rvalid};

  int unknown_cycles = 0;

  // the first look is at the state that the last edge in reset left, before the resets are released
  initial begin
    repeat (ResetCycles) @(posedge clk);

    for (int cycle = 0; cycle < CheckCycles; cycle++) begin
      @(negedge clk);
      if ($isunknown(control)) begin
        unknown_cycles++;
        $display("reset-x: cycle %0d after reset, control outputs %b (pred_ready pred_resp_valid fill_ready ren_valid[5:0] awready wready arready bvalid rvalid)",
                 cycle, control);
      end
      rst_n = 1;
      axi_aresetn = 1;
    end

    if (unknown_cycles != 0)
      $error("reset-x: FAIL, a control output was unknown in %0d of %0d cycles after reset", unknown_cycles, CheckCycles);
    else
      $display("reset-x: PASS, every control output was 0 or 1 in each of %0d cycles after reset (%b at the end)",
               CheckCycles, control);
    $finish;
  end

endmodule
