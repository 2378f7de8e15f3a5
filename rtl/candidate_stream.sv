module candidate_stream (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [45:0] in_data,
  output logic        read_allowed,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tlast,
  output logic        record_sent,
  output logic        segment_sent
);

  // Queue reads are issued a cycle before their data arrives, so a record a cycle
  // needs three places: the output register and two skid registers.
  logic [1:0]  skid_valid;
  logic [46:0] incoming;
  logic [46:0] skid_first;
  logic [46:0] skid_second;
  logic [45:0] out;
  logic        out_last;
  logic        pop;
  logic        advance;
  logic        out_load;
  logic [1:0]  skid_load;

  assign incoming = {in_data[35:33] == 3'd7, in_data};
  assign pop = m_axis_tvalid && m_axis_tready;
  assign advance = pop || !m_axis_tvalid;

  // skid data is overwritten only once it has moved on
  assign out_load = advance && (skid_valid[0] || in_valid);
  assign skid_load[0] = advance ? (skid_valid[1] || in_valid) : (!skid_valid[0] && in_valid);
  assign skid_load[1] = in_valid && (advance || !skid_valid[1]);

  always_comb begin
    case ({m_axis_tvalid, skid_valid})
      3'b111:
        read_allowed = 1'b0;
      3'b011, 3'b101, 3'b110:
        read_allowed = !in_valid;
      default:
        read_allowed = 1'b1;
    endcase
  end

  // output register
  logic out_clk;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load || rst),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  // the last flag stays known while the queue read data is undefined
  always_ff @(posedge out_clk) begin
    out <= skid_valid[0] ? skid_first[45:0] : in_data;
    out_last <= !rst && (skid_valid[0] ? skid_first[46] : in_valid && incoming[46]);
  end

  // skid registers
  logic [1:0] skid_clk;

  clock_gate u_skid_gate_0 (
    .clk         (clk),
    .enable      (skid_load[0] || rst),
    .test_enable (scan_en),
    .gated_clk   (skid_clk[0])
  );

  clock_gate u_skid_gate_1 (
    .clk         (clk),
    .enable      (skid_load[1] || rst),
    .test_enable (scan_en),
    .gated_clk   (skid_clk[1])
  );

  always_ff @(posedge skid_clk[0])
    skid_first <= advance && skid_valid[1] ? skid_second : incoming;

  always_ff @(posedge skid_clk[1])
    skid_second <= incoming;

  // valid flags, m_axis_tvalid falls at the first edge that samples rst_n low
  always_ff @(posedge clk) begin
    m_axis_tvalid <= rst_n && !rst && ((m_axis_tvalid && !pop) || skid_valid[0] || in_valid);

    if (rst) begin
      skid_valid <= 2'b00;
      record_sent <= 1'b0;
      segment_sent <= 1'b0;
    end else begin
      if (advance)
        skid_valid <= {skid_valid[1] && in_valid, skid_valid[1] || (skid_valid[0] && in_valid)};
      else
        skid_valid <= {skid_valid[1] || (skid_valid[0] && in_valid), skid_valid[0] || in_valid};
      record_sent <= pop && !out_last;
      segment_sent <= pop && out_last;
    end
  end

  assign m_axis_tdata = {18'd0, out};
  assign m_axis_tlast = out_last;

endmodule
