module slot_generator #(parameter int LANES = 4) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     ready,
  output logic                     valid,
  output logic [9:0]               group,
  output logic [3:0]               position,
  output logic                     bank_slot,
  output logic                     first,
  output logic                     last,
  output logic [2*LANES*10-1:0]    word,
  output logic [2*LANES-1:0]       request,
  output logic [2*LANES-1:0]       previous,
  output logic [2*LANES-1:0]       keep,
  output logic [LANES-1:0]         lane_valid,
  output logic [LANES*12-1:0]      lane_offsets
);

  localparam int POSITIONS = (32 + LANES - 1) / LANES;
  localparam int REQUESTS = 2 * LANES;

  function automatic logic [5:0] harmonic(input int index);
    logic [5:0] order [8];
    order = '{6'd32, 6'd16, 6'd8, 6'd24, 6'd4, 6'd12, 6'd20, 6'd28};
    if (index < 8)
      return order[index];
    else if (index < 16)
      return 6'(4 * (index - 8) + 2);
    else if (index < 32)
      return 6'(2 * (index - 16) + 1);
    return 6'd0;
  endfunction

  logic load_1;
  logic load_2;
  logic load_3;
  logic valid_1;
  logic valid_2;

  assign load_3 = !valid || ready;
  assign load_2 = !valid_2 || load_3;
  assign load_1 = !valid_1 || load_2;

  // slot counter, with the harmonics of its position
  logic [9:0] count_group;
  logic [3:0] count_position;
  logic       count_bank_slot;
  logic [5:0] count_harmonic [LANES];
  logic [LANES-1:0] count_lane_valid;
  logic       counter_clk;
  logic [3:0] next_position;
  logic [5:0] next_harmonic [LANES];
  logic [LANES-1:0] next_lane_valid;

  assign next_position = rst || count_position == 4'(POSITIONS - 1) ? 4'd0 : count_position + 4'd1;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      next_harmonic[l] = '0;
      next_lane_valid[l] = 1'b0;
      for (int q = 0; q < POSITIONS; q++) begin
        if (next_position == 4'(q)) begin
          next_harmonic[l] = harmonic(q * LANES + l);
          next_lane_valid[l] = q * LANES + l < 32;
        end
      end
    end
  end

  clock_gate u_counter_gate (.clk(clk), .enable(load_1 | rst), .test_enable(scan_en), .gated_clk(counter_clk));

  always_ff @(posedge counter_clk) begin
    for (int l = 0; l < LANES; l++)
      count_harmonic[l] <= next_harmonic[l];
    count_lane_valid <= next_lane_valid;
    count_position <= next_position;
    if (rst) begin
      count_group <= '0;
      count_bank_slot <= 1'b0;
    end
    else if (count_position == 4'(POSITIONS - 1)) begin
      count_group <= count_group + 10'd1;
      if (count_group == 10'd1023)
        count_bank_slot <= !count_bank_slot;
    end
  end

  logic [9:0]  group_1;
  logic [3:0]  position_1;
  logic        bank_slot_1;
  logic        first_1;
  logic        last_1;
  logic [5:0]  harmonic_1 [LANES];
  logic [15:0] product_1 [LANES];
  logic [LANES-1:0] lane_valid_1;
  logic        stage_1_clk;

  clock_gate u_stage_1_gate (.clk(clk), .enable(load_1 | rst), .test_enable(scan_en), .gated_clk(stage_1_clk));

  always_ff @(posedge stage_1_clk) begin
    group_1 <= count_group;
    position_1 <= count_position;
    bank_slot_1 <= count_bank_slot;
    first_1 <= count_group == 10'd0 && count_position == 4'd0;
    last_1 <= count_group == 10'd1023 && count_position == 4'(POSITIONS - 1);
    lane_valid_1 <= count_lane_valid;
    for (int l = 0; l < LANES; l++) begin
      harmonic_1[l] <= count_harmonic[l];
      product_1[l] <= 16'(count_group) * 16'(count_harmonic[l]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      valid_1 <= 1'b0;
    else if (load_1)
      valid_1 <= 1'b1;
  end

  // power indices of the four top indices and of the next group
  logic [9:0]  next_word_0 [LANES];
  logic [9:0]  next_word_1 [LANES];
  logic [11:0] next_offsets [LANES];
  logic [LANES-1:0] next_need_1;
  logic [LANES-1:0] next_keep_0;
  logic [LANES-1:0] next_keep_1;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [17:0] base;
      logic [11:0] power [8];
      logic [9:0]  following;
      logic [2:0]  following_offset;
      logic        following_need_1;
      logic        more_groups;

      base = {product_1[l], 2'b00} + 18'd16;
      for (int i = 0; i < 8; i++)
        power[i] = 12'((base + 18'(i) * 18'(harmonic_1[l])) >> 5);

      next_word_0[l] = power[0][11:2];
      next_word_1[l] = power[0][11:2] + 10'd1;
      for (int i = 0; i < 4; i++)
        next_offsets[l][3*i +: 3] = 3'(power[i] - {power[0][11:2], 2'b00});
      next_need_1[l] = next_offsets[l][11];

      following = power[4][11:2];
      following_offset = 3'(power[7] - {following, 2'b00});
      following_need_1 = following_offset[2];
      more_groups = group_1 != 10'd1023;
      next_keep_0[l] = more_groups && following == next_word_0[l];
      next_keep_1[l] = more_groups && (following == next_word_1[l] || (following == next_word_0[l] && following_need_1));
    end
  end

  logic [9:0]  group_2;
  logic [3:0]  position_2;
  logic        bank_slot_2;
  logic        first_2;
  logic        last_2;
  logic [9:0]  word_2 [REQUESTS];
  logic [REQUESTS-1:0] needed_2;
  logic [REQUESTS-1:0] keep_2;
  logic [LANES-1:0] lane_valid_2;
  logic [LANES*12-1:0] lane_offsets_2;
  logic        stage_2_clk;

  clock_gate u_stage_2_gate (.clk(clk), .enable(load_2 | rst), .test_enable(scan_en), .gated_clk(stage_2_clk));

  always_ff @(posedge stage_2_clk) begin
    group_2 <= group_1;
    position_2 <= position_1;
    bank_slot_2 <= bank_slot_1;
    first_2 <= first_1;
    last_2 <= last_1;
    lane_valid_2 <= lane_valid_1;
    for (int l = 0; l < LANES; l++) begin
      word_2[2*l] <= next_word_0[l];
      word_2[2*l+1] <= next_word_1[l];
      needed_2[2*l] <= lane_valid_1[l];
      needed_2[2*l+1] <= lane_valid_1[l] && next_need_1[l];
      keep_2[2*l] <= next_keep_0[l];
      keep_2[2*l+1] <= next_keep_1[l];
      lane_offsets_2[12*l +: 12] <= next_offsets[l];
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      valid_2 <= 1'b0;
    else if (load_2)
      valid_2 <= valid_1;
  end

  // words of the slot before, for the prefetch of the next slot
  logic [9:0]  previous_word [REQUESTS];
  logic [REQUESTS-1:0] previous_needed;
  logic        previous_bank_slot;
  logic        previous_clk;
  logic        previous_load;

  assign previous_load = load_3 && valid_2;

  clock_gate u_previous_gate (.clk(clk), .enable(previous_load | rst), .test_enable(scan_en), .gated_clk(previous_clk));

  always_ff @(posedge previous_clk) begin
    previous_bank_slot <= bank_slot_2;
    for (int k = 0; k < REQUESTS; k++)
      previous_word[k] <= word_2[k];
    if (rst)
      previous_needed <= '0;
    else
      previous_needed <= needed_2;
  end

  // one request per distinct word
  logic [REQUESTS-1:0] next_request;
  logic [REQUESTS-1:0] next_previous;
  logic [REQUESTS-1:0] next_keep;

  always_comb begin
    for (int k = 0; k < REQUESTS; k++) begin
      next_request[k] = needed_2[k];
      next_keep[k] = 1'b0;
      next_previous[k] = 1'b0;
      for (int j = 0; j < REQUESTS; j++) begin
        if (needed_2[j] && word_2[j] == word_2[k]) begin
          next_keep[k] = next_keep[k] | keep_2[j];
          if (j < k)
            next_request[k] = 1'b0;
        end
        if (previous_needed[j] && previous_word[j] == word_2[k] && previous_bank_slot == bank_slot_2)
          next_previous[k] = 1'b1;
      end
    end
  end

  logic stage_3_clk;

  clock_gate u_stage_3_gate (.clk(clk), .enable(load_3 | rst), .test_enable(scan_en), .gated_clk(stage_3_clk));

  always_ff @(posedge stage_3_clk) begin
    group <= group_2;
    position <= position_2;
    bank_slot <= bank_slot_2;
    first <= first_2;
    last <= last_2;
    lane_valid <= lane_valid_2;
    lane_offsets <= lane_offsets_2;
    request <= next_request;
    previous <= next_previous;
    keep <= next_keep;
    for (int k = 0; k < REQUESTS; k++)
      word[10*k +: 10] <= word_2[k];
  end

  always_ff @(posedge clk) begin
    if (rst)
      valid <= 1'b0;
    else if (load_3)
      valid <= valid_2;
  end

endmodule
