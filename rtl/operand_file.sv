module operand_file #(parameter int PORTS = 8) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic [127:0]         write_select,
  input  logic [511:0]         write_data,
  input  logic [PORTS*4-1:0]   read_select,
  output logic [PORTS*64-1:0]  read_data
);

  logic [63:0] entry [16];

  for (genvar e = 0; e < 16; e++) begin : g_entry
    logic entry_clk;
    logic [63:0] next_entry;
    logic [63:0] value;

    always_comb begin
      next_entry = '0;
      for (int b = 0; b < 8; b++)
        if (write_select[8*e + b])
          next_entry = next_entry | write_data[64*b +: 64];
    end

    clock_gate u_entry_gate (.clk(clk), .enable(write_select[8*e +: 8] != '0 || rst), .test_enable(scan_en), .gated_clk(entry_clk));

    always_ff @(posedge entry_clk)
      value <= next_entry;

    assign entry[e] = value;
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++)
      read_data[64*p +: 64] = entry[read_select[4*p +: 4]];
  end

endmodule
