module clock_divider (
  input  logic clk,
  input  logic ctl_clk_en,
  input  logic scan_en,
  output logic ctl_clk
);

  clock_gate u_gate (
    .clk         (clk),
    .enable      (ctl_clk_en),
    .test_enable (scan_en),
    .gated_clk   (ctl_clk)
  );

endmodule
