`timescale 1ns/1ps

module scan_shift_tb;

  localparam int Chains = 16;
  localparam int PatternBits = 256;

  logic           clk = 0;
  logic           rst_n = 1;
  logic           ctl_clk_en = 0;
  logic           axi_aresetn = 1;
  logic           scan_en = 1;
  // scan_in is unknown until the pattern starts, so that the first clock edge loads no known bit
  logic [15:0]    scan_in = 'x;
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

  // shift clock of 100 MHz, with ctl_clk_en held low so that only scan_en opens the clock gates
  always #5 clk = ~clk;

  int length [Chains];
  bit invert [Chains];
  bit sent [Chains][$];
  logic [31:0] state [Chains];
  int early [Chains];
  int wrong [Chains];
  int longest = 0;
  int failures = 0;

  initial begin
    for (int chain = 0; chain < Chains; chain++) begin
      if (!$value$plusargs($sformatf("scan_length_%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("scan_invert_%0d=%%d", chain), invert[chain])) begin
        $error("scan-shift: no expected length or polarity for chain %0d", chain);
        $finish;
      end
      if (length[chain] > longest)
        longest = length[chain];
      state[chain] = 32'h9e3779b9 ^ (32'h01000193 * (chain + 1));
    end

    // each chain gets its own xorshift sequence, so that crossed or shifted chains show
    for (int cycle = 0; cycle <= longest + PatternBits; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < Chains; chain++) begin
        if (cycle < length[chain]) begin
          if (!$isunknown(scan_out[chain]))
            early[chain]++;
        end else if (cycle < length[chain] + PatternBits) begin
          if (scan_out[chain] !== (sent[chain][cycle - length[chain]] ^ invert[chain]))
            wrong[chain]++;
        end
        state[chain] ^= state[chain] << 13;
        state[chain] ^= state[chain] >> 17;
        state[chain] ^= state[chain] << 5;
        sent[chain].push_back(state[chain][0]);
        scan_in[chain] = state[chain][0];
      end
    end

    for (int chain = 0; chain < Chains; chain++) begin
      $display("scan-shift: chain %0d length %0d %s, %0d known bits before the length, %0d of %0d pattern bits wrong",
               chain, length[chain], invert[chain] ? "inverted" : "true", early[chain], wrong[chain], PatternBits);
      if (early[chain] != 0 || wrong[chain] != 0)
        failures++;
    end
    if (failures != 0)
      $error("scan-shift: FAIL, %0d of %0d chains did not return their pattern after exactly their length", failures, Chains);
    else
      $display("scan-shift: PASS, all %0d chains returned %0d pattern bits after exactly their length", Chains, PatternBits);
    $finish;
  end

endmodule
