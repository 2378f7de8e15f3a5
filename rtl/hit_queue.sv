module hit_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        write_valid,
  input  logic [45:0] write_data,
  output logic        write_ready,
  input  logic        read_allowed,
  output logic        read_valid,
  output logic [45:0] read_data
);

  logic [4:0] write_address;
  logic [4:0] read_address;
  logic [5:0] count;
  logic       write_enable;
  logic       read_enable;

  assign write_ready = count != 6'd32;
  assign write_enable = write_valid && write_ready;

  // a word written at this edge is counted from the next cycle, so it is never read at the same edge
  assign read_enable = count != 6'd0 && read_allowed;

  sram_2p_32x46 u_hit_queue (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // pointers
  logic pointer_clk;

  clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (write_enable || read_enable || rst),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (rst) begin
      write_address <= 5'd0;
      read_address <= 5'd0;
      count <= 6'd0;
    end else begin
      write_address <= write_address + 5'(write_enable);
      read_address <= read_address + 5'(read_enable);
      count <= count + 6'(write_enable) - 6'(read_enable);
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      read_valid <= 1'b0;
    else
      read_valid <= read_enable;
  end

endmodule
