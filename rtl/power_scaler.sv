module power_scaler (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [1:0]  block_ready,
  input  logic [1:0]  block_first,
  input  logic [1:0]  block_land,
  input  logic [19:0] block_segment,
  output logic [1:0]  block_release,
  output logic        buffer_read_enable,
  output logic [5:0]  buffer_read_address,
  input  logic [63:0] buffer_read_data,
  input  logic        recip_valid,
  input  logic [23:0] recip_mantissa,
  input  logic [5:0]  recip_shift,
  output logic        recip_take,
  input  logic        word_space,
  output logic        word_reserve,
  output logic        word_valid,
  output logic [63:0] word_data,
  output logic        word_first,
  output logic        word_land,
  output logic [9:0]  word_segment
);

  // block control

  logic        scale_half;
  logic        active;
  logic [4:0]  issue_bin;
  logic        issue;
  logic        start;
  logic        drained;
  logic [23:0] scale_mantissa;
  logic [25:0] scale_triple;
  logic [5:0]  scale_shift;
  logic        scale_first;
  logic        scale_land;
  logic [9:0]  scale_segment;
  logic        block_clk;

  logic        read_second;
  logic        read_head;
  logic        read_tail;
  logic        data_valid;
  logic        data_second;
  logic        data_head;
  logic        data_tail;
  logic        raw_valid;
  logic        raw_second;
  logic        raw_head;
  logic        raw_tail;
  logic        pair_valid;
  logic        pair_second;
  logic        pair_head;
  logic        pair_tail;
  logic        partial_valid;
  logic        partial_second;
  logic        partial_head;
  logic        partial_tail;
  logic        half_valid;
  logic        half_second;
  logic        half_head;
  logic        half_tail;
  logic        carry_valid;
  logic        carry_second;
  logic        carry_head;
  logic        carry_tail;
  logic        sum_valid;
  logic        sum_second;
  logic        sum_head;
  logic        sum_tail;
  logic        shift_valid;
  logic        shift_second;
  logic        shift_head;
  logic        shift_tail;
  logic        round_valid;
  logic        round_second;
  logic        round_head;
  logic        round_tail;

  // the block registers serve every stage, so a block starts only on an empty pipeline
  assign drained = !(buffer_read_enable || data_valid || raw_valid || pair_valid || partial_valid
                     || half_valid || carry_valid || sum_valid || shift_valid || round_valid);
  assign start = !active && drained && block_ready[scale_half] && recip_valid;
  // an even bin reserves a writer entry for its pair before it is read
  assign issue = active && (issue_bin[0] || word_space);
  assign word_reserve = active && !issue_bin[0] && word_space;
  assign recip_take = start;

  always_ff @(posedge clk) begin
    if (rst) begin
      scale_half <= 1'b0;
      active <= 1'b0;
      issue_bin <= '0;
      block_release <= '0;
    end else begin
      block_release <= '0;
      if (start) begin
        active <= 1'b1;
        issue_bin <= '0;
      end else if (issue) begin
        issue_bin <= issue_bin + 5'd1;
        if (issue_bin == 5'd31) begin
          active <= 1'b0;
          scale_half <= !scale_half;
          block_release[scale_half] <= 1'b1;
        end
      end
    end
  end

  clock_gate u_block_gate (
    .clk         (clk),
    .enable      (start || rst),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk) begin
    scale_mantissa <= recip_mantissa;
    scale_triple <= 26'(recip_mantissa) + (26'(recip_mantissa) << 1);
    scale_shift <= recip_shift;
    scale_first <= block_first[scale_half];
    scale_land <= block_land[scale_half];
    scale_segment <= scale_half ? block_segment[19:10] : block_segment[9:0];
  end

  // buffer read, data valid one cycle later

  always_ff @(posedge clk) begin
    buffer_read_enable <= !rst && issue;
    buffer_read_address <= {scale_half, issue_bin};
    read_second <= issue_bin[0];
    read_head <= issue_bin == 5'd1;
    read_tail <= issue_bin == 5'd31;
    data_valid <= !rst && buffer_read_enable;
    data_second <= read_second;
    data_head <= read_head;
    data_tail <= read_tail;
  end

  // stage 1: buffer word

  logic [31:0] raw [2];

  always_ff @(posedge clk) begin
    raw_valid <= !rst && data_valid;
    raw_second <= data_second;
    raw_head <= data_head;
    raw_tail <= data_tail;
    raw[0] <= buffer_read_data[31:0];
    raw[1] <= buffer_read_data[63:32];
  end

  // stage 2: row pairs, bin power in lane 0 and half-bin power in lane 1
  // each bit pair of a byte picks 0, 1, 2 or 3 times the mantissa, giving four rows a byte product

  logic [25:0] multiple [4];
  logic [25:0] row [2][4][4];
  logic [28:0] pair [2][4][2];

  assign multiple[0] = '0;
  assign multiple[1] = 26'(scale_mantissa);
  assign multiple[2] = 26'(scale_mantissa) << 1;
  assign multiple[3] = scale_triple;

  for (genvar n = 0; n < 2; n++) begin : g_lane
    for (genvar b = 0; b < 4; b++) begin : g_byte
      for (genvar d = 0; d < 4; d++) begin : g_row
        assign row[n][b][d] = multiple[raw[n][8*b+2*d +: 2]];
      end
    end
  end

  always_ff @(posedge clk) begin
    pair_valid <= !rst && raw_valid;
    pair_second <= raw_second;
    pair_head <= raw_head;
    pair_tail <= raw_tail;
    for (int n = 0; n < 2; n++)
      for (int b = 0; b < 4; b++)
        for (int k = 0; k < 2; k++)
          pair[n][b][k] <= 29'(row[n][b][2*k]) + (29'(row[n][b][2*k+1]) << 2);
  end

  // stage 3: byte products

  logic [31:0] partial [2][4];

  always_ff @(posedge clk) begin
    partial_valid <= !rst && pair_valid;
    partial_second <= pair_second;
    partial_head <= pair_head;
    partial_tail <= pair_tail;
    for (int n = 0; n < 2; n++)
      for (int b = 0; b < 4; b++)
        partial[n][b] <= 32'(pair[n][b][0]) + (32'(pair[n][b][1]) << 4);
  end

  // stage 4: half-word products

  logic [39:0] half_product [2][2];

  always_ff @(posedge clk) begin
    half_valid <= !rst && partial_valid;
    half_second <= partial_second;
    half_head <= partial_head;
    half_tail <= partial_tail;
    for (int n = 0; n < 2; n++)
      for (int k = 0; k < 2; k++)
        half_product[n][k] <= 40'(partial[n][2*k]) + (40'(partial[n][2*k+1]) << 8);
  end

  // stage 5: middle sum, its carry kept apart

  logic [15:0] product_bottom [2];
  logic [24:0] product_middle [2];
  logic [15:0] product_top [2];

  always_ff @(posedge clk) begin
    carry_valid <= !rst && half_valid;
    carry_second <= half_second;
    carry_head <= half_head;
    carry_tail <= half_tail;
    for (int n = 0; n < 2; n++) begin
      product_bottom[n] <= half_product[n][0][15:0];
      product_middle[n] <= 25'(half_product[n][0][39:16]) + 25'(half_product[n][1][23:0]);
      product_top[n] <= half_product[n][1][39:24];
    end
  end

  // stage 6: product

  logic [55:0] product [2];

  always_ff @(posedge clk) begin
    sum_valid <= !rst && carry_valid;
    sum_second <= carry_second;
    sum_head <= carry_head;
    sum_tail <= carry_tail;
    for (int n = 0; n < 2; n++)
      product[n] <= {product_top[n] + 16'(product_middle[n][24]), product_middle[n][23:0], product_bottom[n]};
  end

  // stage 7: shift to the rounding bit, sticky bits below it

  logic [5:0]  round_position;
  logic [55:0] below_mask;
  logic [55:0] aligned [2];
  logic [40:0] shifted [2];
  logic        sticky [2];

  assign round_position = scale_shift - 6'd1;
  assign below_mask = ~({56{1'b1}} << round_position);

  for (genvar n = 0; n < 2; n++) begin : g_align
    assign aligned[n] = product[n] >> round_position;
  end

  always_ff @(posedge clk) begin
    shift_valid <= !rst && sum_valid;
    shift_second <= sum_second;
    shift_head <= sum_head;
    shift_tail <= sum_tail;
    for (int n = 0; n < 2; n++) begin
      shifted[n] <= aligned[n][40:0];
      sticky[n] <= (product[n] & below_mask) != 56'd0;
    end
  end

  // stage 8: round to nearest even, saturate to unsigned 8.8

  logic [15:0] scaled [2];
  logic [16:0] rounded [2];
  logic        round_up [2];

  for (genvar n = 0; n < 2; n++) begin : g_round
    assign round_up[n] = shifted[n][0] && (sticky[n] || shifted[n][1]);
    assign rounded[n] = 17'(shifted[n][16:1]) + 17'(round_up[n]);
  end

  always_ff @(posedge clk) begin
    round_valid <= !rst && shift_valid;
    round_second <= shift_second;
    round_head <= shift_head;
    round_tail <= shift_tail;
    for (int n = 0; n < 2; n++)
      scaled[n] <= shifted[n][40:17] != 24'd0 || rounded[n][16] ? 16'hFFFF : rounded[n][15:0];
  end

  // stage 9: two bins to a bank word

  logic [31:0] even_pair;
  logic        pair_clk;

  clock_gate u_pair_gate (
    .clk         (clk),
    .enable      ((round_valid && !round_second) || rst),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    even_pair <= {scaled[1], scaled[0]};
  end

  always_ff @(posedge clk) begin
    word_valid <= !rst && round_valid && round_second;
    word_data <= {scaled[1], scaled[0], even_pair};
    word_first <= round_head && scale_first;
    word_land <= round_tail && scale_land;
    word_segment <= scale_segment;
  end

endmodule
