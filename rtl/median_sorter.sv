module median_sorter (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        sort_valid,
  input  logic [4:0]  sort_index,
  input  logic [31:0] sort_power,
  output logic        median_valid,
  output logic [31:0] median
);

  // only the 16 smallest powers are kept, which is all the lower median needs
  localparam int RANKS = 16;

  logic [31:0]      rank [RANKS];
  logic [RANKS-1:0] below;
  logic [31:0]      rank_next [RANKS];
  logic             rank_clk;
  logic             median_clk;

  // a rank at or past the bin index counts as empty, and the first bin of a block clears the array
  for (genvar i = 0; i < RANKS; i++) begin : g_rank
    assign below[i] = sort_index <= 5'(i) || sort_power < rank[i];

    if (i == 0) begin : g_first
      assign rank_next[i] = below[i] ? sort_power : rank[i];
    end else begin : g_next
      assign rank_next[i] = !below[i] ? rank[i] : below[i-1] ? rank[i-1] : sort_power;
    end
  end

  clock_gate u_rank_gate (
    .clk         (clk),
    .enable      (sort_valid || rst),
    .test_enable (scan_en),
    .gated_clk   (rank_clk)
  );

  always_ff @(posedge rank_clk) begin
    for (int i = 0; i < RANKS; i++)
      rank[i] <= rank_next[i];
  end

  // median as the last bin enters

  clock_gate u_median_gate (
    .clk         (clk),
    .enable      ((sort_valid && sort_index == 5'd31) || rst),
    .test_enable (scan_en),
    .gated_clk   (median_clk)
  );

  always_ff @(posedge median_clk) begin
    median <= rank_next[RANKS-1];
  end

  always_ff @(posedge clk) begin
    median_valid <= !rst && sort_valid && sort_index == 5'd31;
  end

endmodule
