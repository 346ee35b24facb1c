module clock_toggle (
  input clk
);

  reg clk_before;

  // one clock edge in every step of the proof
  always @($global_clock)
    clk_before <= clk;

  always @*
    assume (clk != clk_before);

endmodule
