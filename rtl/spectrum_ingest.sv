module spectrum_ingest (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tlast,
  output logic        buffer_write_enable,
  output logic [5:0]  buffer_write_address,
  output logic [63:0] buffer_write_data,
  output logic        sort_valid,
  output logic [4:0]  sort_index,
  output logic [31:0] sort_power,
  output logic [1:0]  block_ready,
  output logic [1:0]  block_first,
  output logic [1:0]  block_land,
  output logic [19:0] block_segment,
  input  logic [1:0]  block_release,
  output logic        framing_error
);

  // skid buffer

  logic        accept;
  logic        beat_take;
  logic        beat_load;
  logic        skid_valid;
  logic        skid_valid_next;
  logic [31:0] skid_data;
  logic        skid_last;
  logic        beat_valid;
  logic [31:0] beat_data;
  logic        beat_last;
  logic        skid_clk;
  logic        beat_clk;

  assign accept = s_axis_tvalid && s_axis_tready;
  assign beat_load = !beat_valid || beat_take;
  assign skid_valid_next = !rst && !beat_load && (skid_valid || accept);

  // the pin term keeps a beat from completing once rst_n is low
  always_ff @(posedge clk) begin
    s_axis_tready <= rst_n && !skid_valid_next;
    skid_valid <= skid_valid_next;
    if (rst)
      beat_valid <= 1'b0;
    else if (beat_load)
      beat_valid <= skid_valid || accept;
  end

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      ((accept && !beat_load) || rst),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= s_axis_tdata;
    skid_last <= s_axis_tlast;
  end

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      ((beat_load && (skid_valid || accept)) || rst),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= skid_valid ? skid_data : s_axis_tdata;
    beat_last <= skid_valid ? skid_last : s_axis_tlast;
  end

  // framing and block claims

  logic [10:0] bin_count;
  logic [9:0]  segment_number;
  logic        in_step;
  logic        flush_pending;
  logic [4:0]  flush_index;
  logic        flush_good;
  logic        fill_half;
  logic [1:0]  half_claimed;
  logic [1:0]  half_ready;
  logic [1:0]  half_first;
  logic [1:0]  half_land;
  logic [9:0]  half_segment [2];
  logic        beat_ends;
  logic        beat_good;
  logic        beat_claim;
  logic        beat_complete;
  logic        flush_complete;
  logic        flush_reclaim;
  logic        count_clk;
  logic        frame_clk;

  // word k - 1 leaves with bin k, and a block claims its half at its own bin 1 and fills it at bin 0 of the next block
  assign beat_ends = beat_last || bin_count == 11'd2047;
  assign beat_good = in_step && beat_last && bin_count == 11'd2047;
  assign beat_claim = bin_count[4:0] == 5'd1;
  assign beat_complete = bin_count[4:0] == 5'd0 && bin_count != 11'd0;
  assign beat_take = beat_valid && !flush_pending && !(beat_claim && half_claimed[fill_half]);
  assign flush_complete = flush_pending && flush_index == 5'd31;
  assign flush_reclaim = flush_pending && flush_index != 5'd31 && flush_index != 5'd0;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (beat_take || rst),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst || beat_ends)
      bin_count <= '0;
    else
      bin_count <= bin_count + 11'd1;
  end

  clock_gate u_frame_gate (
    .clk         (clk),
    .enable      ((beat_take && beat_ends) || rst),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    if (rst) begin
      segment_number <= '0;
      in_step <= 1'b1;
      flush_index <= '0;
      flush_good <= 1'b0;
    end else begin
      segment_number <= segment_number + 10'd1;
      in_step <= beat_last;
      flush_index <= bin_count[4:0];
      flush_good <= beat_good;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_pending <= 1'b0;
      framing_error <= 1'b0;
    end else begin
      flush_pending <= beat_take && beat_ends;
      framing_error <= beat_take && beat_ends && in_step && !beat_good;
    end
  end

  // a frame that ends inside a block gives its half back
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_half <= 1'b0;
      half_claimed <= '0;
      half_first <= '0;
      half_land <= '0;
    end else begin
      if ((beat_take && beat_complete) || flush_complete)
        fill_half <= !fill_half;
      for (int h = 0; h < 2; h++) begin
        if (block_release[h])
          half_claimed[h] <= 1'b0;
        if (fill_half == h[0]) begin
          if (beat_take && beat_claim) begin
            half_claimed[h] <= 1'b1;
            half_first[h] <= bin_count[10:5] == 6'd0;
            half_land[h] <= 1'b0;
          end
          if (flush_reclaim)
            half_claimed[h] <= 1'b0;
          if (flush_complete)
            half_land[h] <= flush_good;
        end
      end
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_half_segment
    logic       segment_clk;
    logic [9:0] segment;

    clock_gate u_segment_gate (
      .clk         (clk),
      .enable      ((beat_take && beat_claim && fill_half == h[0]) || rst),
      .test_enable (scan_en),
      .gated_clk   (segment_clk)
    );

    always_ff @(posedge segment_clk) begin
      if (rst)
        segment <= '0;
      else
        segment <= segment_number;
    end

    assign half_segment[h] = segment;
  end

  assign block_ready = half_ready;
  assign block_first = half_first;
  assign block_land = half_land;
  assign block_segment = {half_segment[1], half_segment[0]};

  // entry into the power pipeline
  // a frame's last beat is followed by one entry with X = 0 that forms the last half-bin

  logic               entry_valid;
  logic               entry_word;
  logic [4:0]         entry_index;
  logic signed [15:0] entry_i;
  logic signed [15:0] entry_q;
  logic signed [15:0] previous_i;
  logic signed [15:0] previous_q;
  logic               previous_clk;

  assign entry_valid = beat_take || flush_pending;
  assign entry_word = flush_pending ? flush_index != 5'd0 : bin_count != 11'd0;
  assign entry_index = flush_pending ? flush_index : bin_count[4:0] - 5'd1;
  assign entry_i = flush_pending ? 16'sd0 : beat_data[15:0];
  assign entry_q = flush_pending ? 16'sd0 : beat_data[31:16];

  clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (beat_take || rst),
    .test_enable (scan_en),
    .gated_clk   (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    previous_i <= entry_i;
    previous_q <= entry_q;
  end

  // stage 1: differences

  logic               operand_valid;
  logic               operand_real;
  logic               operand_word;
  logic [5:0]         operand_address;
  logic               operand_complete;
  logic [4:0]         operand_bin;
  logic signed [15:0] operand_i;
  logic signed [15:0] operand_q;
  logic signed [16:0] operand_di;
  logic signed [16:0] operand_dq;

  always_ff @(posedge clk) begin
    operand_valid <= !rst && entry_valid;
    operand_real <= !flush_pending;
    operand_word <= entry_word;
    operand_address <= {fill_half, entry_index};
    operand_complete <= entry_index == 5'd31;
    operand_bin <= bin_count[4:0];
    operand_i <= entry_i;
    operand_q <= entry_q;
    operand_di <= 17'(previous_i) - 17'(entry_i);
    operand_dq <= 17'(previous_q) - 17'(entry_q);
  end

  // stage 2: magnitudes

  logic        magnitude_valid;
  logic        magnitude_real;
  logic        magnitude_word;
  logic [5:0]  magnitude_address;
  logic        magnitude_complete;
  logic [4:0]  magnitude_bin;
  logic [15:0] magnitude [4];
  logic [16:0] magnitude_wide [4];

  assign magnitude_wide[0] = operand_i[15] ? 17'd0 - 17'(operand_i) : 17'(operand_i);
  assign magnitude_wide[1] = operand_q[15] ? 17'd0 - 17'(operand_q) : 17'(operand_q);
  assign magnitude_wide[2] = operand_di[16] ? 17'd0 - operand_di : operand_di;
  assign magnitude_wide[3] = operand_dq[16] ? 17'd0 - operand_dq : operand_dq;

  always_ff @(posedge clk) begin
    magnitude_valid <= !rst && operand_valid;
    magnitude_real <= operand_real;
    magnitude_word <= operand_word;
    magnitude_address <= operand_address;
    magnitude_complete <= operand_complete;
    magnitude_bin <= operand_bin;
    for (int n = 0; n < 4; n++)
      magnitude[n] <= magnitude_wide[n][15:0];
  end

  // stage 3: byte products of the squares

  logic        product_valid;
  logic        product_real;
  logic        product_word;
  logic [5:0]  product_address;
  logic        product_complete;
  logic [4:0]  product_bin;
  logic [15:0] product_high [4];
  logic [15:0] product_cross [4];
  logic [15:0] product_low [4];

  always_ff @(posedge clk) begin
    product_valid <= !rst && magnitude_valid;
    product_real <= magnitude_real;
    product_word <= magnitude_word;
    product_address <= magnitude_address;
    product_complete <= magnitude_complete;
    product_bin <= magnitude_bin;
    for (int n = 0; n < 4; n++) begin
      product_high[n] <= 16'(magnitude[n][15:8]) * 16'(magnitude[n][15:8]);
      product_cross[n] <= 16'(magnitude[n][15:8]) * 16'(magnitude[n][7:0]);
      product_low[n] <= 16'(magnitude[n][7:0]) * 16'(magnitude[n][7:0]);
    end
  end

  // stage 4: squares in 16-bit halves, the carry of the low half kept apart
  // the high and low byte products do not overlap, so each half is a two-input sum

  logic        square_valid;
  logic        square_real;
  logic        square_word;
  logic [5:0]  square_address;
  logic        square_complete;
  logic [4:0]  square_bin;
  logic [16:0] square_low [4];
  logic [15:0] square_high [4];

  always_ff @(posedge clk) begin
    square_valid <= !rst && product_valid;
    square_real <= product_real;
    square_word <= product_word;
    square_address <= product_address;
    square_complete <= product_complete;
    square_bin <= product_bin;
    for (int n = 0; n < 4; n++) begin
      square_low[n] <= 17'(product_low[n]) + 17'({product_cross[n][6:0], 9'd0});
      square_high[n] <= product_high[n] + 16'(product_cross[n][15:7]);
    end
  end

  // stage 5: half sums, the carry of the low halves kept apart

  logic        sum_valid;
  logic        sum_real;
  logic        sum_word;
  logic [5:0]  sum_address;
  logic        sum_complete;
  logic [4:0]  sum_bin;
  logic [1:0]  carry [2];
  logic [16:0] power_low;
  logic [15:0] power_high;
  logic [16:0] difference_low;
  logic [16:0] difference_high;

  assign carry[0] = 2'(square_low[0][16]) + 2'(square_low[1][16]);
  assign carry[1] = 2'(square_low[2][16]) + 2'(square_low[3][16]);

  always_ff @(posedge clk) begin
    sum_valid <= !rst && square_valid;
    sum_real <= square_real;
    sum_word <= square_word;
    sum_address <= square_address;
    sum_complete <= square_complete;
    sum_bin <= square_bin;
    power_low <= 17'(square_low[0][15:0]) + 17'(square_low[1][15:0]);
    power_high <= square_high[0] + square_high[1] + 16'(carry[0]);
    difference_low <= 17'(square_low[2][15:0]) + 17'(square_low[3][15:0]);
    difference_high <= 17'(square_high[2]) + 17'(square_high[3]) + 17'(carry[1]);
  end

  // stage 6: bin power and squared difference
  // the bin power stays below 2^32 because |I| and |Q| are at most 32768

  logic        power_valid;
  logic        power_real;
  logic        power_word;
  logic [5:0]  power_address;
  logic        power_complete;
  logic [4:0]  power_bin;
  logic [31:0] power;
  logic [33:0] difference;

  always_ff @(posedge clk) begin
    power_valid <= !rst && sum_valid;
    power_real <= sum_real;
    power_word <= sum_word;
    power_address <= sum_address;
    power_complete <= sum_complete;
    power_bin <= sum_bin;
    power <= {power_high + 16'(power_low[16]), power_low[15:0]};
    difference <= {1'b0, difference_high + 17'(difference_low[16]), difference_low[15:0]};
  end

  assign sort_valid = power_valid && power_real;
  assign sort_index = power_bin;
  assign sort_power = power;

  // stage 7: half-bin gain 40425 = 2^15 + 2^13 + 2^3 + 1 - 2^9 - 2^5, as two sums

  logic        gain_valid;
  logic        gain_real;
  logic        gain_word;
  logic [5:0]  gain_address;
  logic        gain_complete;
  logic [31:0] gain_power;
  logic [48:0] gain_positive;
  logic [42:0] gain_negative;

  always_ff @(posedge clk) begin
    gain_valid <= !rst && power_valid;
    gain_real <= power_real;
    gain_word <= power_word;
    gain_address <= power_address;
    gain_complete <= power_complete;
    gain_power <= power;
    gain_positive <= (49'(difference) << 15) + (49'(difference) << 13) + (49'(difference) << 3) + 49'(difference);
    gain_negative <= (43'(difference) << 9) + (43'(difference) << 5);
  end

  // stage 8: half-bin power

  logic        half_valid;
  logic        half_real;
  logic        half_word;
  logic [5:0]  half_address;
  logic        half_complete;
  logic [31:0] half_bin_power;
  logic [48:0] half_power;
  logic [32:0] half_power_top;

  assign half_power = gain_positive - 49'(gain_negative);

  always_ff @(posedge clk) begin
    half_valid <= !rst && gain_valid;
    half_real <= gain_real;
    half_word <= gain_word;
    half_address <= gain_address;
    half_complete <= gain_complete;
    half_bin_power <= gain_power;
    half_power_top <= half_power[48:16];
  end

  // block buffer write
  // the bin power waits one entry, since the word of bin k is written with bin k + 1

  logic [31:0] half_power_saturated;
  logic [31:0] power_hold;
  logic        hold_clk;
  logic        buffer_write_complete;

  assign half_power_saturated = half_power_top[32] ? 32'hFFFF_FFFF : half_power_top[31:0];

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      ((half_valid && half_real) || rst),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    power_hold <= half_bin_power;
  end

  always_ff @(posedge clk) begin
    buffer_write_enable <= !rst && half_valid && half_word;
    buffer_write_address <= half_address;
    buffer_write_data <= {half_power_saturated, power_hold};
    buffer_write_complete <= half_complete;
  end

  always_ff @(posedge clk) begin
    if (rst)
      half_ready <= '0;
    else
      for (int h = 0; h < 2; h++) begin
        if (block_release[h])
          half_ready[h] <= 1'b0;
        if (buffer_write_enable && buffer_write_complete && buffer_write_address[5] == h[0])
          half_ready[h] <= 1'b1;
      end
  end

endmodule
