`timescale 1ns/1ps

module scan_shift_tb;

  logic        clk = 1'b0;
  logic        lite_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        lite_rst_n = 1'b1;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [31:0] s_axis_tdata = '0;
  logic        s_axis_tlast = 1'b0;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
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
  logic        s_axil_bready = 1'b0;
  logic [7:0]  s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b0;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  durazno_hse dut (.*);

  // shift mode: both clocks at 200 MHz, rising edges aligned
  always #2.5 clk = !clk;
  always #2.5 lite_clk = !lite_clk;

  localparam int MAX_CYCLES = 65536;

  integer lengths [0:7];
  logic   inverted [0:7];
  logic [7:0] sent [0:MAX_CYCLES-1];
  integer compared [0:7];
  integer mismatches [0:7];
  integer cycles;
  integer seed;
  integer file;
  integer total_mismatches;
  string  chains_file;
  logic   expected;

  initial begin
    if (!$value$plusargs("chains=%s", chains_file) || !$value$plusargs("cycles=%d", cycles) || !$value$plusargs("seed=%d", seed))
      $fatal(1, "SHIFT FAIL: +chains, +cycles and +seed are needed");
    if (cycles > MAX_CYCLES)
      $fatal(1, "SHIFT FAIL: %0d cycles asked, at most %0d", cycles, MAX_CYCLES);
    file = $fopen(chains_file, "r");
    if (file == 0)
      $fatal(1, "SHIFT FAIL: cannot open %s", chains_file);
    for (int chain = 0; chain < 8; chain++) begin
      if ($fscanf(file, "%d %d\n", lengths[chain], inverted[chain]) != 2)
        $fatal(1, "SHIFT FAIL: no length for chain %0d in %s", chain, chains_file);
      compared[chain] = 0;
      mismatches[chain] = 0;
    end
    $fclose(file);

    // Data goes in at the falling edge, and each chain's output is compared there before the next bit goes in.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < 8; chain++) begin
        if (cycle >= lengths[chain]) begin
          expected = sent[cycle - lengths[chain]][chain] ^ inverted[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3)
              $display("mismatch: chain %0d cycle %0d scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
        end
      end
      sent[cycle] = $random(seed);
      scan_in = sent[cycle];
    end

    total_mismatches = 0;
    for (int chain = 0; chain < 8; chain++) begin
      $display("chain %0d: length %0d, %0d bits compared, %0d mismatches", chain, lengths[chain], compared[chain], mismatches[chain]);
      total_mismatches += mismatches[chain];
      if (compared[chain] == 0)
        total_mismatches++;
    end
    if (total_mismatches == 0)
      $display("SHIFT PASS: %0d cycles", cycles);
    else
      $display("SHIFT FAIL: %0d mismatches", total_mismatches);
    $finish;
  end

endmodule
