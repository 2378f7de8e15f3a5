`timescale 1ns/1ps

module four_state_tb;

  logic        clk = 1'b0;
  logic        lite_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        lite_rst_n = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [31:0] s_axis_tdata = '0;
  logic        s_axis_tlast = 1'b0;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic [7:0]  s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b1;
  logic [7:0]  s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b1;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  durazno_hse dut (.*);

  always #0.4165 clk = !clk;

  always @(posedge clk)
    lite_clk <= !lite_clk;

  logic [15:0] control;

  assign control = {s_axis_tready, m_axis_tvalid, s_axil_awready, s_axil_wready, s_axil_bvalid,
                    s_axil_arready, s_axil_rvalid, s_axil_bresp, s_axil_rresp, scan_out[4:0]};

  integer unknown = 0;
  integer cycles = 0;

  // both resets at their minimum lengths; a run without the lite reset must fail
  initial begin
    if ($test$plusargs("no_lite_reset"))
      lite_rst_n = 1'b1;
    repeat (4) @(posedge lite_clk);
    lite_rst_n <= 1'b1;
    @(posedge clk);
    rst_n <= 1'b1;
  end

  always @(negedge clk) begin
    if (rst_n) begin
      cycles = cycles + 1;
      if ($isunknown(control) || $isunknown(m_axis_tlast && m_axis_tvalid)) begin
        unknown = unknown + 1;
        if (unknown <= 4)
          $display("unknown control output %b at cycle %0d after reset", control, cycles);
      end
    end
    if (cycles == 200) begin
      if (unknown == 0) begin
        $display("FOUR-STATE PASS: no control output unknown in 200 cycles after reset");
        $finish;
      end
      $display("FOUR-STATE FAIL: %0d cycles with an unknown control output", unknown);
      $fatal(1);
    end
  end

endmodule
