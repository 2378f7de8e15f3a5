module durazno_hse #(
  parameter int LANES = 3
) (
  input  logic        clk,
  input  logic        lite_clk,
  input  logic        rst_n,
  input  logic        lite_rst_n,

  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tlast,

  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tlast,

  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [7:0]  s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // reset level, one register beside the pin
  logic rst;

  always_ff @(posedge clk)
    rst <= !rst_n;

  // chains are stitched after placement
  assign scan_out = '0;

  // ingest to search
  logic        bank_write_valid;
  logic [2:0]  bank_write_bank;
  logic [7:0]  bank_write_address;
  logic [63:0] bank_write_data;
  logic        bank_write_accept;
  logic [1:0]  slot_landed;
  logic [19:0] slot_segment;
  logic [1:0]  slot_release;

  // search to result
  logic [LANES*128-1:0] lane_words;
  logic [LANES*12-1:0]  lane_offsets;
  logic [LANES-1:0]     lane_valid;
  logic                 slot_valid;
  logic [3:0]           slot_position;
  logic [9:0]           slot_group;
  logic                 slot_segment_first;
  logic                 slot_segment_last;
  logic [9:0]           slot_segment_number;
  logic                 slot_bank_slot;
  logic                 hold_issue;

  // control
  logic [104:0] committed_thresholds;
  logic         framing_error;
  logic         record_sent;
  logic         segment_sent;

  ingest_path u_ingest (
    .clk                (clk),
    .rst                (rst),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tready      (s_axis_tready),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tlast       (s_axis_tlast),
    .bank_write_valid   (bank_write_valid),
    .bank_write_bank    (bank_write_bank),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data),
    .bank_write_accept  (bank_write_accept),
    .slot_landed        (slot_landed),
    .slot_segment       (slot_segment),
    .slot_release       (slot_release),
    .framing_error      (framing_error)
  );

  search_path #(
    .LANES (LANES)
  ) u_search (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .bank_write_valid    (bank_write_valid),
    .bank_write_bank     (bank_write_bank),
    .bank_write_address  (bank_write_address),
    .bank_write_data     (bank_write_data),
    .bank_write_accept   (bank_write_accept),
    .slot_landed         (slot_landed),
    .slot_segment        (slot_segment),
    .slot_release        (slot_release),
    .hold_issue          (hold_issue),
    .lane_words          (lane_words),
    .lane_offsets        (lane_offsets),
    .lane_valid          (lane_valid),
    .slot_valid          (slot_valid),
    .slot_position       (slot_position),
    .slot_group          (slot_group),
    .slot_segment_first  (slot_segment_first),
    .slot_segment_last   (slot_segment_last),
    .slot_segment_number (slot_segment_number),
    .slot_bank_slot      (slot_bank_slot)
  );

  result_path #(
    .LANES (LANES)
  ) u_result (
    .clk                  (clk),
    .rst                  (rst),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .lane_words           (lane_words),
    .lane_offsets         (lane_offsets),
    .lane_valid           (lane_valid),
    .slot_valid           (slot_valid),
    .slot_position        (slot_position),
    .slot_group           (slot_group),
    .slot_segment_first   (slot_segment_first),
    .slot_segment_last    (slot_segment_last),
    .slot_segment_number  (slot_segment_number),
    .slot_bank_slot       (slot_bank_slot),
    .committed_thresholds (committed_thresholds),
    .hold_issue           (hold_issue),
    .m_axis_tvalid        (m_axis_tvalid),
    .m_axis_tready        (m_axis_tready),
    .m_axis_tdata         (m_axis_tdata),
    .m_axis_tlast         (m_axis_tlast),
    .record_sent          (record_sent),
    .segment_sent         (segment_sent)
  );

  control_regs #(
    .LANES (LANES)
  ) u_control (
    .clk                  (clk),
    .rst                  (rst),
    .rst_n                (rst_n),
    .lite_clk             (lite_clk),
    .lite_rst_n           (lite_rst_n),
    .scan_en              (scan_en),
    .s_axil_awaddr        (s_axil_awaddr),
    .s_axil_awvalid       (s_axil_awvalid),
    .s_axil_awready       (s_axil_awready),
    .s_axil_wdata         (s_axil_wdata),
    .s_axil_wstrb         (s_axil_wstrb),
    .s_axil_wvalid        (s_axil_wvalid),
    .s_axil_wready        (s_axil_wready),
    .s_axil_bresp         (s_axil_bresp),
    .s_axil_bvalid        (s_axil_bvalid),
    .s_axil_bready        (s_axil_bready),
    .s_axil_araddr        (s_axil_araddr),
    .s_axil_arvalid       (s_axil_arvalid),
    .s_axil_arready       (s_axil_arready),
    .s_axil_rdata         (s_axil_rdata),
    .s_axil_rresp         (s_axil_rresp),
    .s_axil_rvalid        (s_axil_rvalid),
    .s_axil_rready        (s_axil_rready),
    .committed_thresholds (committed_thresholds),
    .framing_error        (framing_error),
    .output_stall         (m_axis_tvalid && !m_axis_tready),
    .record_sent          (record_sent),
    .segment_sent         (segment_sent)
  );

endmodule
