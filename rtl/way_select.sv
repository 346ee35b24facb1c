module way_select (
  input  logic [959:0] ways,
  input  logic [3:0]   line_select,
  input  logic [3:0]   second_select,
  output logic [239:0] line,
  output logic [239:0] second
);

  always_comb begin
    line = '0;
    second = '0;
    for (int w = 0; w < 4; w++) begin
      line = line | (ways[w*240 +: 240] & {240{line_select[w]}});
      second = second | (ways[w*240 +: 240] & {240{second_select[w]}});
    end
  end

endmodule
