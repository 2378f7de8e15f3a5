module event_counter (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        increment,
  output logic [31:0] count
);

  logic count_clk;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (increment || clear || rst),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  // clear wins over an event at the same edge
  always_ff @(posedge count_clk) begin
    if (rst || clear)
      count <= '0;
    else
      count <= count + 32'd1;
  end

endmodule
