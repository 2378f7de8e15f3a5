module power_banks (
  input  logic         clk,
  input  logic [7:0]   read_enable,
  input  logic [63:0]  read_address,
  input  logic         write_valid,
  input  logic         write_bank_busy,
  input  logic [2:0]   write_bank,
  input  logic [7:0]   write_address,
  input  logic [63:0]  write_data,
  output logic         write_accept,
  output logic [511:0] read_data
);

  assign write_accept = write_valid && !write_bank_busy;

  for (genvar b = 0; b < 8; b++) begin : u_bank
    logic write_here;
    logic [7:0] address;

    assign write_here = write_valid && write_bank == 3'(b) && !read_enable[b];
    // the read address is zero on a bank without a read
    assign address = read_address[8*b +: 8] | (read_enable[b] ? 8'd0 : write_address);

    sram_sp_256x64 u_sram (
      .clk          (clk),
      .chip_enable  (read_enable[b] | write_here),
      .write_enable (write_here),
      .address      (address),
      .write_data   (write_data),
      .read_data    (read_data[64*b +: 64])
    );
  end

endmodule
