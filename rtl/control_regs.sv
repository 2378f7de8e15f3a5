module control_regs #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_n,
  input  logic         lite_clk,
  input  logic         lite_rst_n,
  input  logic         scan_en,

  input  logic [7:0]   s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [7:0]   s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  output logic [104:0] committed_thresholds,
  input  logic         framing_error,
  input  logic         output_stall,
  input  logic         record_sent,
  input  logic         segment_sent
);

  localparam logic [20:0] THRESHOLD_RESET = 21'h1FFFFF;
  localparam logic [31:0] IDENTITY = {16'h4853, 8'h02, 8'(LANES)};

  // word addresses, byte address bits 7:2
  localparam logic [5:0] ADDRESS_ID = 6'h00;
  localparam logic [5:0] ADDRESS_COMMAND = 6'h01;
  localparam logic [5:0] ADDRESS_STATUS = 6'h02;
  localparam logic [5:0] ADDRESS_THRESHOLD_2 = 6'h04;
  localparam logic [5:0] ADDRESS_THRESHOLD_4 = 6'h05;
  localparam logic [5:0] ADDRESS_THRESHOLD_8 = 6'h06;
  localparam logic [5:0] ADDRESS_THRESHOLD_16 = 6'h07;
  localparam logic [5:0] ADDRESS_THRESHOLD_32 = 6'h08;
  localparam logic [5:0] ADDRESS_SEGMENT_COUNT = 6'h0C;
  localparam logic [5:0] ADDRESS_RECORD_COUNT = 6'h0D;
  localparam logic [5:0] ADDRESS_FRAMING_ERROR_COUNT = 6'h0E;

  // lite reset level
  logic lite_rst;

  always_ff @(posedge lite_clk)
    lite_rst <= !lite_rst_n;

  // write address and data holding
  logic        address_take;
  logic        data_take;
  logic        address_held;
  logic        data_held;
  logic        address_present;
  logic        data_present;
  logic        write_complete;
  logic        response_waiting;
  logic [7:2]  held_address;
  logic [31:0] held_data;
  logic [3:0]  held_strobe;
  logic        held_address_clk;
  logic        held_data_clk;
  logic [7:2]  write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;

  assign address_take = s_axil_awvalid && s_axil_awready;
  assign data_take = s_axil_wvalid && s_axil_wready;
  assign address_present = address_held || address_take;
  assign data_present = data_held || data_take;
  assign write_complete = address_present && data_present;
  assign response_waiting = s_axil_bvalid && !s_axil_bready;

  always_ff @(posedge lite_clk) begin
    if (lite_rst) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
    end else begin
      address_held <= address_present && !data_present;
      data_held <= data_present && !address_present;
    end
  end

  clock_gate u_held_address_gate (
    .clk         (lite_clk),
    .enable      (address_take),
    .test_enable (scan_en),
    .gated_clk   (held_address_clk)
  );

  always_ff @(posedge held_address_clk)
    held_address <= s_axil_awaddr[7:2];

  clock_gate u_held_data_gate (
    .clk         (lite_clk),
    .enable      (data_take),
    .test_enable (scan_en),
    .gated_clk   (held_data_clk)
  );

  always_ff @(posedge held_data_clk) begin
    held_data <= s_axil_wdata;
    held_strobe <= s_axil_wstrb;
  end

  assign write_address = address_held ? held_address : s_axil_awaddr[7:2];
  assign write_data = data_held ? held_data : s_axil_wdata;
  assign write_strobe = data_held ? held_strobe : s_axil_wstrb;

  // read channel
  logic        read_take;
  logic        read_next;
  logic        read_data_clk;
  logic [31:0] read_value;

  assign read_take = s_axil_arvalid && s_axil_arready;
  assign read_next = read_take || (s_axil_rvalid && !s_axil_rready);

  // ready is cleared from both reset pins, so after a reset begins a handshake can
  // complete only at the first lite_clk edge that samples it, and a command taken
  // there is dropped by the clk side
  always_ff @(posedge lite_clk) begin
    s_axil_awready <= lite_rst_n && rst_n && !rst && !address_present && !response_waiting;
    s_axil_wready <= lite_rst_n && rst_n && !rst && !data_present && !response_waiting;
    s_axil_bvalid <= lite_rst_n && (write_complete || response_waiting);
    s_axil_arready <= lite_rst_n && rst_n && !rst && !read_next;
    s_axil_rvalid <= lite_rst_n && read_next;
  end

  assign s_axil_bresp = 2'b00;
  assign s_axil_rresp = 2'b00;

  // staged thresholds
  logic [104:0] staged_thresholds;
  logic [31:0]  threshold_words [5];

  for (genvar n = 0; n < 5; n++) begin : gen_threshold
    logic        load;
    logic        threshold_clk;
    logic [20:0] staged;
    logic [20:0] merged;

    assign load = write_complete && write_address == ADDRESS_THRESHOLD_2 + 6'(n) && |write_strobe[2:0];

    clock_gate u_threshold_gate (
      .clk         (lite_clk),
      .enable      (load || lite_rst),
      .test_enable (scan_en),
      .gated_clk   (threshold_clk)
    );

    // byte lanes 0 to 2, bits above 20 are not kept
    assign merged[7:0] = write_strobe[0] ? write_data[7:0] : staged[7:0];
    assign merged[15:8] = write_strobe[1] ? write_data[15:8] : staged[15:8];
    assign merged[20:16] = write_strobe[2] ? write_data[20:16] : staged[20:16];

    always_ff @(posedge threshold_clk) begin
      if (lite_rst)
        staged <= THRESHOLD_RESET;
      else
        staged <= merged;
    end

    assign staged_thresholds[21*n +: 21] = staged;
    assign threshold_words[n] = {11'd0, staged};
  end

  // commands as toggles
  logic command_write;
  logic commit_toggle;
  logic clear_toggle;

  assign command_write = write_complete && write_address == ADDRESS_COMMAND && write_strobe[0];

  always_ff @(posedge lite_clk) begin
    if (lite_rst) begin
      commit_toggle <= 1'b0;
      clear_toggle <= 1'b0;
    end else if (command_write) begin
      commit_toggle <= commit_toggle ^ write_data[0];
      clear_toggle <= clear_toggle ^ write_data[1];
    end
  end

  // The copies have no reset and follow their toggles through both resets.
  // A reset of either domain alone then creates no command.
  logic commit_copy;
  logic clear_copy;
  logic commit;
  logic clear;

  always_ff @(posedge clk) begin
    commit_copy <= commit_toggle;
    clear_copy <= clear_toggle;
  end

  assign commit = commit_toggle != commit_copy && !rst && !lite_rst;
  assign clear = clear_toggle != clear_copy && !rst && !lite_rst;

  // committed thresholds
  logic committed_clk;

  clock_gate u_committed_gate (
    .clk         (clk),
    .enable      (commit || rst),
    .test_enable (scan_en),
    .gated_clk   (committed_clk)
  );

  always_ff @(posedge committed_clk) begin
    if (rst)
      committed_thresholds <= {5{THRESHOLD_RESET}};
    else
      committed_thresholds <= staged_thresholds;
  end

  // status and counters
  logic        framing_error_seen;
  logic        output_stall_seen;
  logic [31:0] segment_count;
  logic [31:0] record_count;
  logic [31:0] framing_error_count;

  always_ff @(posedge clk) begin
    if (rst || clear)
      framing_error_seen <= 1'b0;
    else if (framing_error)
      framing_error_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst || clear)
      output_stall_seen <= 1'b0;
    else if (output_stall)
      output_stall_seen <= 1'b1;
  end

  event_counter u_segment_counter (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .clear     (clear),
    .increment (segment_sent),
    .count     (segment_count)
  );

  event_counter u_record_counter (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .clear     (clear),
    .increment (record_sent),
    .count     (record_count)
  );

  event_counter u_framing_error_counter (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .clear     (clear),
    .increment (framing_error),
    .count     (framing_error_count)
  );

  // read data, sampled at the edge that takes the address
  logic [7:2] read_address;

  assign read_address = s_axil_araddr[7:2];

  always_comb begin
    case (read_address)
      ADDRESS_ID:
        read_value = IDENTITY;
      ADDRESS_STATUS:
        read_value = {30'd0, output_stall_seen, framing_error_seen};
      ADDRESS_THRESHOLD_2:
        read_value = threshold_words[0];
      ADDRESS_THRESHOLD_4:
        read_value = threshold_words[1];
      ADDRESS_THRESHOLD_8:
        read_value = threshold_words[2];
      ADDRESS_THRESHOLD_16:
        read_value = threshold_words[3];
      ADDRESS_THRESHOLD_32:
        read_value = threshold_words[4];
      ADDRESS_SEGMENT_COUNT:
        read_value = segment_count;
      ADDRESS_RECORD_COUNT:
        read_value = record_count;
      ADDRESS_FRAMING_ERROR_COUNT:
        read_value = framing_error_count;
      default:
        read_value = '0;
    endcase
  end

  clock_gate u_read_data_gate (
    .clk         (lite_clk),
    .enable      (read_take),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk)
    s_axil_rdata <= read_value;

endmodule
