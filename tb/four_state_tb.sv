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

  // Cases, chosen by +order= (together by default). Every case starts from the unknown
  // state and holds each reset for exactly its minimum: rst_n sampled low at 4 clk edges,
  // lite_rst_n at 2 lite_clk edges. A reset pin changes only at a falling clk edge.
  //   together    both asserted from the start; lite_clk rises at even clk edges, so
  //               both are released after clk edge 4
  //   lite_first  both asserted from the start; lite_clk rises at odd clk edges, so
  //               lite_rst_n is released after clk edge 3 and rst_n after clk edge 4
  //   rst_first   rst_n asserted from the start, lite_rst_n from the falling edge after
  //               clk edge 2; rst_n is released after clk edge 4 and lite_rst_n after
  //               clk edge 5
  // +no_lite_reset keeps lite_rst_n high throughout; that run must fail.
  parameter int RST_EDGES = 4;
  parameter int LITE_EDGES = 2;

  logic [8*10-1:0] order;     // case name, read with %s
  logic   lite_phase;        // 1: lite_clk rises at even clk edges
  integer lite_assert_after; // clk edge after which lite_rst_n is asserted, 0: from the start
  logic   no_lite;

  initial begin
    if (!$value$plusargs("order=%s", order))
      order = "together";
    no_lite = $test$plusargs("no_lite_reset");
    if (order == "together") begin
      lite_phase = 1'b1;
      lite_assert_after = 0;
    end else if (order == "lite_first") begin
      lite_phase = 1'b0;
      lite_assert_after = 0;
    end else if (order == "rst_first") begin
      lite_phase = 1'b0;
      lite_assert_after = 2;
    end else begin
      $display("FOUR-STATE FAIL: unknown case %0s", order);
      $fatal(1);
    end
    rst_n = 1'b0;
    lite_rst_n = (no_lite || lite_assert_after != 0) ? 1'b1 : 1'b0;
  end

  always #0.4165 clk = !clk;

  // lite_clk at half the clk rate, rising with clk; it first rises at clk edge 1 or 2
  logic lite_go = 1'b0;

  always @(posedge clk) begin
    if (lite_go || !lite_phase)
      lite_clk <= !lite_clk;
    lite_go <= 1'b1;
  end

  // edges at which each reset pin was sampled low
  integer clk_edges = 0;
  integer rst_low = 0;
  integer lite_low = 0;
  logic   lite_done = 1'b0;
  integer rst_release = 0;   // clk edge after which each pin was released
  integer lite_release = 0;

  always @(posedge clk) begin
    clk_edges = clk_edges + 1;
    if (!rst_n)
      rst_low = rst_low + 1;
  end

  always @(posedge lite_clk)
    if (!lite_rst_n)
      lite_low = lite_low + 1;

  always @(negedge clk) begin
    if (!rst_n && rst_low == RST_EDGES) begin
      rst_n = 1'b1;
      rst_release = clk_edges;
    end
    if (!no_lite && !lite_done) begin
      if (lite_rst_n && lite_low == 0 && clk_edges == lite_assert_after)
        lite_rst_n = 1'b0;
      else if (!lite_rst_n && lite_low == LITE_EDGES) begin
        lite_rst_n = 1'b1;
        lite_done = 1'b1;
        lite_release = clk_edges;
      end
    end
  end

  logic [15:0] control;

  assign control = {s_axis_tready, m_axis_tvalid, s_axil_awready, s_axil_wready, s_axil_bvalid,
                    s_axil_arready, s_axil_rvalid, s_axil_bresp, s_axil_rresp, scan_out[4:0]};

  // checked at each falling clk edge from the release of rst_n on
  integer unknown = 0;
  integer cycles = 0;

  always @(negedge clk) begin
    if (rst_n && rst_low == RST_EDGES) begin
      cycles = cycles + 1;
      if ($isunknown(control) || $isunknown(m_axis_tlast && m_axis_tvalid)) begin
        unknown = unknown + 1;
        if (unknown <= 4)
          $display("unknown control output %b at cycle %0d after reset", control, cycles);
      end
    end
    if (cycles == 200) begin
      if (rst_low != RST_EDGES || (!no_lite && lite_low != LITE_EDGES) || (no_lite && lite_low != 0)) begin
        $display("FOUR-STATE FAIL (%0s): resets sampled low at %0d clk and %0d lite_clk edges",
                 order, rst_low, lite_low);
        $fatal(1);
      end
      if (unknown == 0) begin
        $display("FOUR-STATE PASS (%0s%0s): rst_n low at %0d clk edges, released after clk edge %0d; lite_rst_n low at %0d lite_clk edges, released after clk edge %0d; no control output unknown in 200 cycles after reset",
                 order, no_lite ? ", no lite reset" : "", rst_low, rst_release, lite_low, lite_release);
        $finish;
      end
      $display("FOUR-STATE FAIL (%0s%0s): %0d cycles with an unknown control output",
               order, no_lite ? ", no lite reset" : "", unknown);
      $fatal(1);
    end
  end

endmodule
