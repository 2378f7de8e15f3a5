module group_accumulator #(
  parameter int LANES = 4,
  localparam int WIDTH = $clog2(LANES * 65535 + 1)
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic [104:0]       committed_thresholds,
  input  logic               slot_valid,
  input  logic               slot_segment_first,
  input  logic               slot_bank_slot,
  input  logic               group_start,
  input  logic               first_valid,
  input  logic [2:0]         first_stage,
  input  logic               second_valid,
  input  logic [2:0]         second_stage,
  input  logic [9:0]         group,
  input  logic               segment_last,
  input  logic [9:0]         segment_number,
  input  logic               bank_slot,
  input  logic [4*WIDTH-1:0] total,
  input  logic [4*WIDTH-1:0] first_part,
  input  logic [4*WIDTH-1:0] second_part,
  output logic               hit_first_valid,
  output logic [2:0]         hit_first_stage,
  output logic [3:0]         hit_first,
  output logic [83:0]        hit_first_sums,
  output logic               hit_second_valid,
  output logic [2:0]         hit_second_stage,
  output logic [3:0]         hit_second,
  output logic [83:0]        hit_second_sums,
  output logic [9:0]         hit_group,
  output logic               hit_segment_last,
  output logic [9:0]         hit_segment_number
);

  // threshold shadow sets, one per bank slot
  logic [104:0] shadow [2];

  for (genvar s = 0; s < 2; s++) begin : shadow_set
    logic         shadow_clk;
    logic [104:0] thresholds;

    clock_gate u_shadow_gate (
      .clk         (clk),
      .enable      ((slot_valid && slot_segment_first && slot_bank_slot == 1'(s)) || rst),
      .test_enable (scan_en),
      .gated_clk   (shadow_clk)
    );

    always_ff @(posedge shadow_clk)
      thresholds <= committed_thresholds;

    assign shadow[s] = thresholds;
  end

  // a second boundary that ends its slot reads the running sum itself
  function automatic bit second_is_running();
    for (int n = 1; n < 4; n++)
      if (((2 << n) - 1) / LANES == ((2 << (n - 1)) - 1) / LANES && (2 << n) % LANES != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // accumulate, cleared ahead of each group's first slot
  logic [20:0] running [4];

  // bubbles carry zero lanes, so the sums hold without an enable
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      running[i] <= group_start ? 21'd0 : running[i] + 21'(total[WIDTH*i +: WIDTH]);
      hit_first_sums[21*i +: 21] <= running[i] + 21'(first_part[WIDTH*i +: WIDTH]);
    end
  end

  if (second_is_running()) begin : second_running
    assign hit_second_sums = {running[3], running[2], running[1], running[0]};
  end else begin : second_sum
    always_ff @(posedge clk) begin
      for (int i = 0; i < 4; i++)
        hit_second_sums[21*i +: 21] <= running[i] + 21'(second_part[WIDTH*i +: WIDTH]);
    end
  end

  // threshold select
  logic [20:0] stage_threshold [2][5];
  logic [20:0] first_threshold;
  logic [20:0] second_threshold;

  always_comb begin
    for (int s = 0; s < 2; s++)
      for (int n = 0; n < 5; n++)
        stage_threshold[s][n] = shadow[s][21*n +: 21];
  end

  always_ff @(posedge clk) begin
    first_threshold <= stage_threshold[bank_slot][first_stage];
    second_threshold <= stage_threshold[bank_slot][second_stage];
    hit_first_stage <= first_stage;
    hit_second_stage <= second_stage;
    hit_group <= group;
    hit_segment_number <= segment_number;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hit_first_valid <= 1'b0;
      hit_second_valid <= 1'b0;
      hit_segment_last <= 1'b0;
    end else begin
      hit_first_valid <= first_valid;
      hit_second_valid <= second_valid;
      hit_segment_last <= segment_last;
    end
  end

  // compare
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      hit_first[i] = hit_first_valid && hit_first_sums[21*i +: 21] >= first_threshold;
      hit_second[i] = hit_second_valid && hit_second_sums[21*i +: 21] >= second_threshold;
    end
  end

endmodule
