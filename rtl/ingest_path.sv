module ingest_path (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tlast,
  output logic        bank_write_valid,
  output logic [2:0]  bank_write_bank,
  output logic [7:0]  bank_write_address,
  output logic [63:0] bank_write_data,
  input  logic        bank_write_accept,
  output logic [1:0]  slot_landed,
  output logic [19:0] slot_segment,
  input  logic [1:0]  slot_release,
  output logic        framing_error
);

  logic        buffer_write_enable;
  logic [5:0]  buffer_write_address;
  logic [63:0] buffer_write_data;
  logic        buffer_read_enable;
  logic [5:0]  buffer_read_address;
  logic [63:0] buffer_read_data;
  logic        sort_valid;
  logic [4:0]  sort_index;
  logic [31:0] sort_power;
  logic [1:0]  block_ready;
  logic [1:0]  block_first;
  logic [1:0]  block_land;
  logic [19:0] block_segment;
  logic [1:0]  block_release;
  logic        median_valid;
  logic [31:0] median;
  logic        recip_valid;
  logic [23:0] recip_mantissa;
  logic [5:0]  recip_shift;
  logic        recip_take;
  logic        word_space;
  logic        word_reserve;
  logic        word_valid;
  logic [63:0] word_data;
  logic        word_first;
  logic        word_land;
  logic [9:0]  word_segment;

  spectrum_ingest u_spectrum_ingest (
    .clk                  (clk),
    .rst                  (rst),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .s_axis_tvalid        (s_axis_tvalid),
    .s_axis_tready        (s_axis_tready),
    .s_axis_tdata         (s_axis_tdata),
    .s_axis_tlast         (s_axis_tlast),
    .buffer_write_enable  (buffer_write_enable),
    .buffer_write_address (buffer_write_address),
    .buffer_write_data    (buffer_write_data),
    .sort_valid           (sort_valid),
    .sort_index           (sort_index),
    .sort_power           (sort_power),
    .block_ready          (block_ready),
    .block_first          (block_first),
    .block_land           (block_land),
    .block_segment        (block_segment),
    .block_release        (block_release),
    .framing_error        (framing_error)
  );

  sram_2p_64x64 u_block_buffer (
    .clk           (clk),
    .write_enable  (buffer_write_enable),
    .write_address (buffer_write_address),
    .write_data    (buffer_write_data),
    .read_enable   (buffer_read_enable),
    .read_address  (buffer_read_address),
    .read_data     (buffer_read_data)
  );

  median_sorter u_median_sorter (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .sort_valid   (sort_valid),
    .sort_index   (sort_index),
    .sort_power   (sort_power),
    .median_valid (median_valid),
    .median       (median)
  );

  reciprocal_divider u_reciprocal_divider (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .median_valid   (median_valid),
    .median         (median),
    .recip_valid    (recip_valid),
    .recip_mantissa (recip_mantissa),
    .recip_shift    (recip_shift),
    .recip_take     (recip_take)
  );

  power_scaler u_power_scaler (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .block_ready         (block_ready),
    .block_first         (block_first),
    .block_land          (block_land),
    .block_segment       (block_segment),
    .block_release       (block_release),
    .buffer_read_enable  (buffer_read_enable),
    .buffer_read_address (buffer_read_address),
    .buffer_read_data    (buffer_read_data),
    .recip_valid         (recip_valid),
    .recip_mantissa      (recip_mantissa),
    .recip_shift         (recip_shift),
    .recip_take          (recip_take),
    .word_space          (word_space),
    .word_reserve        (word_reserve),
    .word_valid          (word_valid),
    .word_data           (word_data),
    .word_first          (word_first),
    .word_land           (word_land),
    .word_segment        (word_segment)
  );

  bank_writer u_bank_writer (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .word_valid         (word_valid),
    .word_data          (word_data),
    .word_first         (word_first),
    .word_land          (word_land),
    .word_segment       (word_segment),
    .word_reserve       (word_reserve),
    .word_space         (word_space),
    .bank_write_valid   (bank_write_valid),
    .bank_write_bank    (bank_write_bank),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data),
    .bank_write_accept  (bank_write_accept),
    .slot_landed        (slot_landed),
    .slot_segment       (slot_segment),
    .slot_release       (slot_release)
  );

endmodule
