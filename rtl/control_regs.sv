module control_regs #(
  parameter int QUEUE_DEPTH = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ctl_clk,
  input  logic        axi_aresetn,
  input  logic        ctl_clk_en,
  input  logic        scan_en,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  output logic        cfg_lookup_enable,
  output logic        cfg_fill_enable,
  output logic        cmd_invalidate_all,
  output logic        cmd_clear_counters,

  input  logic        count_hit,
  input  logic        count_miss,
  input  logic [3:0]  count_evict
);

  localparam logic [9:0] CTRL = 10'h000;
  localparam logic [9:0] COMMAND = 10'h001;
  localparam logic [9:0] INFO = 10'h002;
  localparam logic [9:0] HIT_LO = 10'h004;
  localparam logic [9:0] HIT_HI = 10'h005;
  localparam logic [9:0] MISS_LO = 10'h006;
  localparam logic [9:0] MISS_HI = 10'h007;
  localparam logic [9:0] EVICT_LO = 10'h008;
  localparam logic [9:0] EVICT_HI = 10'h009;

  logic [47:0] hit_count;
  logic [47:0] miss_count;
  logic [47:0] evict_count;
  logic [47:0] hit_next;
  logic [47:0] miss_next;
  logic [47:0] evict_next;

  // write channel
  // Address and data are held apart until both are in, and the write completes at the edge that brings the last.
  // Only the two low data bits and their strobe are kept, because no register has more writable bits.
  logic        aw_full;
  logic        w_full;
  logic [9:0]  aw_word;
  logic [1:0]  w_data;
  logic        w_strb;
  logic        aw_fire;
  logic        w_fire;
  logic        write_now;
  logic [9:0]  write_word;
  logic [1:0]  write_data;
  logic        write_strb;
  logic        write_mapped;
  logic        aw_full_next;
  logic        w_full_next;
  logic        bvalid_next;
  logic        write_error;
  logic [1:0]  ctrl;
  logic [1:0]  command;

  assign aw_fire = axi_awvalid & axi_awready;
  assign w_fire = axi_wvalid & axi_wready;
  assign write_now = (aw_full | aw_fire) & (w_full | w_fire);
  assign write_word = aw_fire ? axi_awaddr[11:2] : aw_word;
  assign write_data = w_fire ? axi_wdata[1:0] : w_data;
  assign write_strb = w_fire ? axi_wstrb[0] : w_strb;
  assign aw_full_next = !write_now & (aw_full | aw_fire);
  assign w_full_next = !write_now & (w_full | w_fire);
  assign bvalid_next = write_now | (axi_bvalid & !axi_bready);

  always_comb begin
    case (write_word)
      CTRL, COMMAND, INFO, HIT_LO, HIT_HI, MISS_LO, MISS_HI, EVICT_LO, EVICT_HI: write_mapped = 1'b1;
      default: write_mapped = 1'b0;
    endcase
  end

  always_ff @(posedge ctl_clk) begin
    if (!axi_aresetn) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_bvalid <= 1'b0;
      write_error <= 1'b0;
    end else begin
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      axi_awready <= !bvalid_next & !aw_full_next;
      axi_wready <= !bvalid_next & !w_full_next;
      axi_bvalid <= bvalid_next;
      if (write_now) begin
        write_error <= !write_mapped;
      end
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (aw_fire) begin
      aw_word <= axi_awaddr[11:2];
    end
    if (w_fire) begin
      w_data <= axi_wdata[1:0];
      w_strb <= axi_wstrb[0];
    end
  end

  // configuration and commands
  always_ff @(posedge ctl_clk) begin
    if (!axi_aresetn) begin
      ctrl <= 2'b11;
      command <= 2'b00;
    end else begin
      if (write_now && write_word == CTRL && write_strb) begin
        ctrl <= write_data;
      end
      command <= (write_now && write_word == COMMAND && write_strb) ? write_data : 2'b00;
    end
  end

  // responses are OKAY (0) or SLVERR (2)
  assign axi_bresp = {write_error, 1'b0};

  assign cfg_lookup_enable = ctrl[0];
  assign cfg_fill_enable = ctrl[1];

  // command pulses
  // command stays set for a whole control period, so it is cut to the first core cycle of that period.
  // ctl_phase is high in the core cycle after every control edge.
  logic ctl_phase;

  always_ff @(posedge clk) begin
    ctl_phase <= ctl_clk_en;
  end

  assign cmd_invalidate_all = command[0] & ctl_phase;
  assign cmd_clear_counters = command[1] & ctl_phase;

  // read channel
  // A counter is read as it stands after the edge that takes the read address, so the events of that cycle count.
  logic [9:0]  read_word;
  logic [31:0] read_data;
  logic        read_mapped;
  logic        read_error;
  logic        ar_fire;
  logic        rvalid_next;
  logic [15:0] hit_high;
  logic [15:0] miss_high;
  logic [15:0] evict_high;

  assign ar_fire = axi_arvalid & axi_arready;
  assign read_word = axi_araddr[11:2];
  assign rvalid_next = ar_fire | (axi_rvalid & !axi_rready);

  always_comb begin
    read_mapped = 1'b1;
    read_data = '0;
    case (read_word)
      CTRL: read_data = {30'd0, ctrl};
      COMMAND: read_data = '0;
      INFO: read_data = {13'd0, 7'd64, 4'd8, 8'(QUEUE_DEPTH)};
      HIT_LO: read_data = hit_next[31:0];
      HIT_HI: read_data = {16'd0, hit_high};
      MISS_LO: read_data = miss_next[31:0];
      MISS_HI: read_data = {16'd0, miss_high};
      EVICT_LO: read_data = evict_next[31:0];
      EVICT_HI: read_data = {16'd0, evict_high};
      default: read_mapped = 1'b0;
    endcase
  end

  always_ff @(posedge ctl_clk) begin
    if (!axi_aresetn) begin
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
      read_error <= 1'b0;
      hit_high <= '0;
      miss_high <= '0;
      evict_high <= '0;
    end else begin
      axi_arready <= !rvalid_next;
      axi_rvalid <= rvalid_next;
      if (ar_fire) begin
        read_error <= !read_mapped;
      end
      if (ar_fire && read_word == HIT_LO) begin
        hit_high <= hit_next[47:32];
      end
      if (ar_fire && read_word == MISS_LO) begin
        miss_high <= miss_next[47:32];
      end
      if (ar_fire && read_word == EVICT_LO) begin
        evict_high <= evict_next[47:32];
      end
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (ar_fire) begin
      axi_rdata <= read_data;
    end
  end

  assign axi_rresp = {read_error, 1'b0};

  // counters
  // Each gate also opens while rst_n is low, so the synchronous reset reaches the counter.
  logic hit_clk;
  logic miss_clk;
  logic evict_clk;

  clock_gate u_hit_gate (
    .clk         (clk),
    .enable      (count_hit | cmd_clear_counters | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (hit_clk)
  );

  clock_gate u_miss_gate (
    .clk         (clk),
    .enable      (count_miss | cmd_clear_counters | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (miss_clk)
  );

  clock_gate u_evict_gate (
    .clk         (clk),
    .enable      ((count_evict != 4'd0) | cmd_clear_counters | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (evict_clk)
  );

  assign hit_next = (!rst_n || cmd_clear_counters) ? 48'd0 : hit_count + 48'(count_hit);
  assign miss_next = (!rst_n || cmd_clear_counters) ? 48'd0 : miss_count + 48'(count_miss);
  assign evict_next = (!rst_n || cmd_clear_counters) ? 48'd0 : evict_count + 48'(count_evict);

  always_ff @(posedge hit_clk) begin
    hit_count <= hit_next;
  end

  always_ff @(posedge miss_clk) begin
    miss_count <= miss_next;
  end

  always_ff @(posedge evict_clk) begin
    evict_count <= evict_next;
  end

endmodule
