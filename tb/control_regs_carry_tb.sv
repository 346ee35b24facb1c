module control_regs_carry_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam bit [11:0] EVICT_LO = 12'h020;
  localparam bit [11:0] EVICT_HI = 12'h024;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ctl_clk_en = 1'b0;
  logic        ctl_clk;
  logic        axi_aresetn = 1'b0;

  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_bvalid;
  logic        axi_bready = 1'b1;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [11:0] axi_araddr = '0;
  logic        axi_rvalid;
  logic        axi_rready = 1'b1;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;

  logic        cfg_lookup_enable;
  logic        cfg_fill_enable;
  logic        cmd_invalidate_all;
  logic        cmd_clear_counters;
  logic [3:0]  count_evict = '0;

  int          errors = 0;
  real         half_period = 0.625;

  clock_divider u_divider (
    .clk        (clk),
    .ctl_clk_en (ctl_clk_en),
    .scan_en    (1'b0),
    .ctl_clk    (ctl_clk)
  );

  control_regs dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .ctl_clk            (ctl_clk),
    .axi_aresetn        (axi_aresetn),
    .ctl_clk_en         (ctl_clk_en),
    .scan_en            (1'b0),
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
    .cmd_clear_counters (cmd_clear_counters),
    .count_hit          (1'b0),
    .count_miss         (1'b0),
    .count_evict        (count_evict)
  );

  always #(half_period) clk = ~clk;

  // the control clock rises at the core edge that ends a cycle with ctl_clk_en high
  always @(negedge clk)
    ctl_clk_en = ~ctl_clk_en;

  task automatic read_word(bit [11:0] addr, output bit [31:0] data);
    @(negedge clk);
    while (ctl_clk_en)
      @(negedge clk);
    axi_arvalid = 1'b1;
    axi_araddr = addr;
    do
      @(posedge clk);
    while (!(ctl_clk_en && axi_arready));
    @(negedge clk);
    axi_arvalid = 1'b0;
    do
      @(posedge clk);
    while (!(ctl_clk_en && axi_rvalid));
    data = axi_rdata;
    if (axi_rresp !== 2'b00) begin
      $display("ERROR: read of 0x%03h answered %0d", addr, axi_rresp);
      errors++;
    end
  endtask

  task automatic expect_word(bit [11:0] addr, bit [31:0] expected, string when);
    bit [31:0] value;
    read_word(addr, value);
    if (value !== expected) begin
      $display("ERROR: %s: 0x%03h read %h, expected %h", when, addr, value, expected);
      errors++;
    end else begin
      $display("%s: 0x%03h read %h", when, addr, value);
    end
  endtask

  // eight evictions a cycle is the counter's fastest rate, so 2^29 cycles bring it to the carry
  task automatic count(longint cycles);
    @(negedge clk);
    count_evict = 4'd8;
    repeat (cycles)
      @(negedge clk);
    count_evict = 4'd0;
  endtask

  initial begin
    automatic longint below_carry = (64'h1_0000_0000 - 64'd64) / 8;
    repeat (8)
      @(negedge clk);
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    repeat (4)
      @(negedge clk);

    count(below_carry);
    repeat (4)
      @(negedge clk);
    expect_word(EVICT_LO, 32'hFFFF_FFC0, "below the carry");
    expect_word(EVICT_HI, 32'h0000_0000, "below the carry");

    // the low word is read, then the counter carries before the high word is read
    expect_word(EVICT_LO, 32'hFFFF_FFC0, "low word before the carry");
    count(16);
    repeat (4)
      @(negedge clk);
    expect_word(EVICT_HI, 32'h0000_0000, "high word after the carry, as captured");
    expect_word(EVICT_LO, 32'h0000_0040, "low word after the carry");
    expect_word(EVICT_HI, 32'h0000_0001, "high word captured after the carry");

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
