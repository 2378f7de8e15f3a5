module summing_lane (
  input  logic         clk,
  input  logic [127:0] words,
  input  logic [11:0]  offsets,
  input  logic         valid,
  output logic [63:0]  powers
);

  logic [15:0] selected [4];

  always_comb begin
    for (int i = 0; i < 4; i++)
      selected[i] = words[16*offsets[3*i +: 3] +: 16];
  end

  // invalid lanes add zero
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++)
      powers[16*i +: 16] <= valid ? selected[i] : 16'd0;
  end

endmodule
