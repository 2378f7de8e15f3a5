module reciprocal_divider (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        median_valid,
  input  logic [31:0] median,
  output logic        recip_valid,
  output logic [23:0] recip_mantissa,
  output logic [5:0]  recip_shift,
  input  logic        recip_take
);

  // floor(ln 2 * 2^64)
  localparam logic [63:0] LN2 = 64'hB172_17F7_D1CF_79AB;

  // a median waits here while the previous block divides
  // one register is enough, since a block claims its half only after the block two before it took its reciprocal
  logic        pending_valid;
  logic [31:0] pending_median;
  logic        pending_clk;

  logic        busy;
  logic        start;
  logic        found;
  logic        last_bit;
  logic [5:0]  step;
  logic [4:0]  count;
  logic [31:0] divisor;
  logic [31:0] remainder;
  logic [32:0] partial;
  logic [33:0] difference;
  logic        quotient_bit;
  logic        divisor_clk;
  logic        remainder_clk;
  logic        mantissa_clk;

  assign start = pending_valid && !busy && !recip_valid;

  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (median_valid || rst),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_median <= median;
  end

  // shift-subtract, one quotient bit a cycle from bit 63
  assign partial = {remainder, LN2[step]};
  assign difference = {1'b0, partial} - {2'b00, divisor};
  assign quotient_bit = !difference[33];
  assign last_bit = (found || quotient_bit) && count == 5'd23;

  clock_gate u_divisor_gate (
    .clk         (clk),
    .enable      (start || rst),
    .test_enable (scan_en),
    .gated_clk   (divisor_clk)
  );

  always_ff @(posedge divisor_clk) begin
    divisor <= pending_median;
  end

  clock_gate u_remainder_gate (
    .clk         (clk),
    .enable      (start || busy || rst),
    .test_enable (scan_en),
    .gated_clk   (remainder_clk)
  );

  always_ff @(posedge remainder_clk) begin
    if (rst || start) begin
      remainder <= '0;
      step <= 6'd63;
    end else begin
      remainder <= quotient_bit ? difference[31:0] : partial[31:0];
      step <= step - 6'd1;
    end
  end

  // the quotient is cut after its 24 most significant bits
  clock_gate u_mantissa_gate (
    .clk         (clk),
    .enable      (start || (busy && (found || quotient_bit)) || rst),
    .test_enable (scan_en),
    .gated_clk   (mantissa_clk)
  );

  always_ff @(posedge mantissa_clk) begin
    if (rst || start) begin
      recip_mantissa <= '0;
      count <= '0;
    end else begin
      recip_mantissa <= {recip_mantissa[22:0], quotient_bit};
      count <= count + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
      busy <= 1'b0;
      found <= 1'b0;
      recip_valid <= 1'b0;
      recip_shift <= '0;
    end else begin
      if (median_valid)
        pending_valid <= 1'b1;
      else if (start)
        pending_valid <= 1'b0;

      if (recip_take)
        recip_valid <= 1'b0;

      // a median of 0 gives a reciprocal of 0 at once
      if (start) begin
        busy <= pending_median != 32'd0;
        recip_valid <= pending_median == 32'd0;
        found <= 1'b0;
        recip_shift <= 6'd16;
      end else if (busy) begin
        // the leading quotient bit sits at step, so the scaler shifts its product right by 79 - step
        if (quotient_bit && !found) begin
          found <= 1'b1;
          recip_shift <= 6'(7'd79 - 7'(step));
        end
        if (last_bit) begin
          busy <= 1'b0;
          recip_valid <= 1'b1;
        end
      end
    end
  end

endmodule
