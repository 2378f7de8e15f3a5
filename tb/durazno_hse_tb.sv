module durazno_hse_tb;

  localparam int BEATS_MAX = 32768;
  localparam int RECORDS_MAX = 32768;
  localparam int SEGMENTS_MAX = 16;
  localparam int SETS_MAX = 16;
  localparam int SLOTS = 2;
  localparam int QUEUE_MAX = 64;
  localparam int EVENTS_MAX = 256;
  localparam int RING = 4096;
  localparam logic [20:0] NEVER = 21'h1FFFFF;

  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] COMMAND = 8'h04;
  localparam logic [7:0] STATUS = 8'h08;
  localparam logic [7:0] THRESHOLD_2 = 8'h10;
  localparam logic [7:0] SEGMENT_COUNT = 8'h30;
  localparam logic [7:0] RECORD_COUNT = 8'h34;
  localparam logic [7:0] FRAMING_ERROR_COUNT = 8'h38;

  logic clk = 1'b0;
  logic lite_clk = 1'b0;
  logic rst_n = 1'b0;
  logic lite_rst_n = 1'b0;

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

  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  durazno_hse dut (
    .clk            (clk),
    .lite_clk       (lite_clk),
    .rst_n          (rst_n),
    .lite_rst_n     (lite_rst_n),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tlast   (s_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tlast   (m_axis_tlast),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // clocks

  real period_ns = 0.833;
  real high_ns;
  real drive_ns;
  real low_ns;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    drive_ns = $floor(period_ns * 250.0) / 1000.0;
    forever begin
      #(low_ns);
      cycle = cycle + 1;
      clk = 1'b1;
      lite_clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
      #(low_ns);
      cycle = cycle + 1;
      clk = 1'b1;
      lite_clk = 1'b0;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // Edges are numbered by cycle. Lite edges are the odd ones. Cycle n runs from edge n to edge n + 1.

  function automatic bit lite_edge(longint edge_number);
    return edge_number[0];
  endfunction

  // failures

  string test = "workload";
  int unsigned seed = 1;
  int errors = 0;
  bit checking = 1'b0;

  task automatic fail(string message);
    errors = errors + 1;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= 8) begin
      $display("BENCH FAIL stopping after %0d failures", errors);
      $finish;
    end
  endtask

  int unsigned random_state = 32'h2545F491;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % int'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  // cases

  logic [63:0] threshold_words [SETS_MAX * 5];
  logic [20:0] sets [SETS_MAX][5];
  int set_count;

  logic [32:0] beats [SLOTS][BEATS_MAX];
  logic [63:0] records [SLOTS][RECORDS_MAX];
  int beat_count [SLOTS];
  int frame_count [SLOTS];
  int good_count [SLOTS];
  int case_framing_errors [SLOTS];
  int segment_number [SLOTS][SEGMENTS_MAX];
  int segment_last_beat [SLOTS][SEGMENTS_MAX];
  int segment_start [SLOTS][SETS_MAX][SEGMENTS_MAX];
  int segment_length [SLOTS][SETS_MAX][SEGMENTS_MAX];

  logic [32:0] beat_buffer [BEATS_MAX];
  logic [63:0] record_buffer [RECORDS_MAX];
  logic [31:0] info_buffer [4 + SETS_MAX];
  logic [31:0] segment_buffer [SEGMENTS_MAX];

  task automatic load_sets();
    for (int i = 0; i < SETS_MAX * 5; i++)
      threshold_words[i] = '1;
    $readmemh("tests/cases/thresholds.hex", threshold_words);
    set_count = 0;
    for (int s = 0; s < SETS_MAX; s++) begin
      if (threshold_words[5 * s][63:21] == 0) begin
        set_count = s + 1;
        for (int n = 0; n < 5; n++)
          sets[s][n] = threshold_words[5 * s + n][20:0];
      end
    end
    if (set_count == 0)
      fail("no threshold sets in tests/cases/thresholds.hex");
  endtask

  task automatic load_case(int slot, string name);
    int offset;
    int ordinal;

    for (int i = 0; i < 4 + SETS_MAX; i++)
      info_buffer[i] = '0;
    $readmemh({"tests/cases/", name, "/info.hex"}, info_buffer);
    $readmemh({"tests/cases/", name, "/beats.hex"}, beat_buffer);
    $readmemh({"tests/cases/", name, "/segments.hex"}, segment_buffer);
    $readmemh({"tests/cases/", name, "/records.hex"}, record_buffer);

    beat_count[slot] = info_buffer[0];
    frame_count[slot] = info_buffer[1];
    good_count[slot] = info_buffer[2];
    case_framing_errors[slot] = info_buffer[3];
    if (beat_count[slot] == 0 || beat_count[slot] > BEATS_MAX || good_count[slot] > SEGMENTS_MAX)
      fail($sformatf("case %s is missing or too large", name));

    for (int i = 0; i < beat_count[slot]; i++)
      beats[slot][i] = beat_buffer[i];
    for (int g = 0; g < good_count[slot]; g++) begin
      segment_number[slot][g] = int'(segment_buffer[g][29:20]);
      segment_last_beat[slot][g] = int'(segment_buffer[g][19:0]);
    end

    // records of each set, segment by segment
    offset = 0;
    for (int s = 0; s < SETS_MAX; s++) begin
      int count;
      int start;
      count = (s < set_count) ? int'(info_buffer[4 + s]) : 0;
      for (int g = 0; g < SEGMENTS_MAX; g++)
        segment_length[slot][s][g] = 0;
      start = offset;
      for (int i = offset; i < offset + count; i++) begin
        records[slot][i] = record_buffer[i];
        if (record_buffer[i][35:33] == 3'd7) begin
          ordinal = -1;
          for (int g = 0; g < good_count[slot]; g++)
            if (segment_number[slot][g] == int'(record_buffer[i][45:36]))
              ordinal = g;
          if (ordinal < 0)
            fail($sformatf("case %s: records of an unknown segment", name));
          else begin
            segment_start[slot][s][ordinal] = start;
            segment_length[slot][s][ordinal] = i + 1 - start;
          end
          start = i + 1;
        end
      end
      offset = offset + count;
    end
  endtask

  // reset history

  bit rst_low [RING];
  bit lite_low [RING];
  longint reset_first [EVENTS_MAX];
  longint reset_last [EVENTS_MAX];
  int reset_events = 0;

  function automatic bit rst_low_at(longint edge_number);
    return edge_number > 0 && rst_low[edge_number % RING];
  endfunction

  function automatic bit lite_low_at(longint edge_number);
    return edge_number > 0 && lite_edge(edge_number) && lite_low[edge_number % RING];
  endfunction

  function automatic bit near_reset(longint edge_number, int earlier, int later);
    for (int i = 0; i < reset_events; i++)
      if (reset_first[i] <= edge_number + later && reset_last[i] >= edge_number - earlier)
        return 1'b1;
    return 1'b0;
  endfunction

  // threshold commits as seen by the clk domain: a set, or -1 when not a known set

  longint commit_time [EVENTS_MAX];
  int commit_value [EVENTS_MAX];
  bit commit_hard [EVENTS_MAX];
  int commit_events = 0;

  function automatic int set_of(logic [20:0] values [5]);
    for (int s = 0; s < set_count; s++) begin
      bit same;
      same = 1'b1;
      for (int n = 0; n < 5; n++)
        if (sets[s][n] != values[n])
          same = 1'b0;
      if (same)
        return s;
    end
    return -1;
  endfunction

  task automatic log_commit(longint edge_number, int set, bit hard = 1'b0);
    if (commit_events == EVENTS_MAX) begin
      fail("too many threshold events for the bench");
      return;
    end
    commit_time[commit_events] = edge_number;
    commit_value[commit_events] = set;
    commit_hard[commit_events] = hard;
    commit_events = commit_events + 1;
  endtask

  // A commit within a few cycles of a reset may or may not survive it, so the set before it stays a candidate too.
  function automatic int candidate_sets(longint last_beat, longint now);
    int mask;
    int base;
    mask = 0;
    base = -1;
    for (int i = 0; i < commit_events; i++)
      if (commit_time[i] + 2 <= last_beat)
        base = i;
    while (base >= 0) begin
      mask = mask | (commit_value[base] < 0 ? 32'h8000_0000 : (1 << commit_value[base]));
      if (base == 0 || commit_hard[base] || !near_reset(commit_time[base], 8, 8))
        break;
      base = base - 1;
    end
    for (int i = 0; i < commit_events; i++)
      if (commit_time[i] + 2 > last_beat && commit_time[i] <= now)
        mask = mask | (commit_value[i] < 0 ? 32'h8000_0000 : (1 << commit_value[i]));
    return mask;
  endfunction

  // expected segments, in order

  int queue_slot [QUEUE_MAX];
  int queue_ordinal [QUEUE_MAX];
  int queue_number [QUEUE_MAX];
  longint queue_last_beat [QUEUE_MAX];
  int queue_mask [QUEUE_MAX];
  int queue_candidates [QUEUE_MAX];
  int queue_taken [QUEUE_MAX];
  int queue_head = 0;
  int queue_tail = 0;
  int queue_beat_head = 0;

  longint eos_time [64];
  int eos_seen = 0;

  // cumulative event totals, never reset, and their bases at the last clear or reset
  longint records_total = 0;
  longint segments_total = 0;
  longint framing_total = 0;
  longint records_history [RING];
  longint segments_history [RING];
  longint records_base = 0;
  longint segments_base = 0;
  longint framing_base = 0;
  longint records_maybe_base = -1;
  longint segments_maybe_base = -1;

  function automatic string describe(logic [63:0] word);
    return $sformatf("%012h (segment %0d stage %0d index %0d sum %0d)",
                     word, word[45:36], word[35:33], word[32:21], word[20:0]);
  endfunction

  task automatic check_record(logic [63:0] word, logic last, longint edge_number);
    int head;
    int mask;
    int slot;
    int ordinal;
    logic [63:0] expected;
    logic [63:0] shown;
    bit have_shown;

    if (queue_head == queue_tail) begin
      fail($sformatf("record %s with no segment expected", describe(word)));
      return;
    end
    head = queue_head % QUEUE_MAX;
    slot = queue_slot[head];
    ordinal = queue_ordinal[head];

    if (queue_taken[head] == 0) begin
      if (queue_last_beat[head] < 0) begin
        fail($sformatf("record %s before the last beat of segment %0d", describe(word), queue_number[head]));
        return;
      end
      mask = candidate_sets(queue_last_beat[head], edge_number);
      if (mask[31]) begin
        fail($sformatf("segment %0d may use thresholds that the bench does not know", queue_number[head]));
        return;
      end
      for (int s = 0; s < SETS_MAX; s++)
        if (mask[s] && segment_length[slot][s][ordinal] == 0)
          mask[s] = 1'b0;
      if (mask == 0)
        fail($sformatf("no expected records for segment %0d under the committed thresholds", queue_number[head]));
      queue_mask[head] = mask;
      queue_candidates[head] = mask;
    end

    mask = queue_mask[head];
    shown = '0;
    have_shown = 1'b0;
    for (int s = 0; s < SETS_MAX; s++) begin
      if (!mask[s])
        continue;
      if (queue_taken[head] >= segment_length[slot][s][ordinal]) begin
        mask[s] = 1'b0;
        continue;
      end
      expected = records[slot][segment_start[slot][s][ordinal] + queue_taken[head]];
      expected[45:36] = 10'(queue_number[head]);
      if (!have_shown)
        shown = expected;
      have_shown = 1'b1;
      if (expected != word)
        mask[s] = 1'b0;
    end
    if (mask == 0 && queue_mask[head] != 0)
      fail($sformatf("segment %0d record %0d: got %s, expected %s", queue_number[head], queue_taken[head],
                     describe(word), describe(shown)));
    queue_mask[head] = mask;

    if (last != (word[35:33] == 3'd7))
      fail($sformatf("m_axis_tlast %0b on record %s", last, describe(word)));

    queue_taken[head] = queue_taken[head] + 1;
    if (word[35:33] == 3'd7) begin
      if (mask != 0 && (mask & (mask - 1)) != 0)
        $display("segment %0d ended matching threshold sets %b", queue_number[head], mask[SETS_MAX - 1:0]);
      else if (queue_candidates[head] != mask)
        $display("segment %0d could take threshold sets %b, followed set %0d", queue_number[head],
                 queue_candidates[head][SETS_MAX - 1:0], $clog2(mask));
      segments_total = segments_total + 1;
      if (eos_seen < 64)
        eos_time[eos_seen] = edge_number;
      eos_seen = eos_seen + 1;
      queue_head = queue_head + 1;
    end
    else
      records_total = records_total + 1;
  endtask

  // spectrum input

  bit play_on = 1'b0;
  int play_slot = 0;
  int beat_index = 0;
  int beat_end = 0;
  int frames_before = 0;
  int input_idle_percent = 0;
  bit input_gaps = 1'b0;
  int gap_left = 0;
  int hold_at = -1;

  logic next_s_valid = 1'b0;
  logic [32:0] next_beat = '0;

  // candidate output

  int output_mode = 0;
  bit output_hold = 1'b0;
  bit hold_to_clear = 1'b0;
  int stalls_after_clear = 0;
  longint clear_write_edge = -1;
  int stretch_left = 0;
  bit stretch_ready = 1'b1;
  logic next_m_ready = 1'b0;
  logic last_m_valid = 1'b0;
  logic last_m_ready = 1'b0;
  logic [63:0] last_m_data = '0;
  logic last_m_last = 1'b0;

  always @(negedge clk) begin
    rst_low[(cycle + 1) % RING] = !rst_n;
    lite_low[(cycle + 1) % RING] = !lite_rst_n && lite_edge(cycle + 1);
    records_history[cycle % RING] = records_total;
    segments_history[cycle % RING] = segments_total;

    if (checking) begin
      if (rst_low_at(cycle) && s_axis_tready)
        fail($sformatf("s_axis_tready high in the cycle after edge %0d, where rst_n was sampled low", cycle));
      if (rst_low_at(cycle) && m_axis_tvalid)
        fail($sformatf("m_axis_tvalid high in the cycle after edge %0d, where rst_n was sampled low", cycle));
      if (rst_low_at(cycle - 1) && !rst_low_at(cycle) && !s_axis_tready)
        fail("s_axis_tready low in the first cycle after rst_n");
      if (last_m_valid && !last_m_ready && !rst_low_at(cycle)
          && (!m_axis_tvalid || m_axis_tdata != last_m_data || m_axis_tlast != last_m_last))
        fail("m_axis record changed or withdrawn before it was taken");
    end
    if (checking && !lite_clk) begin
      if (lite_low_at(cycle - 1) && (s_axil_awready || s_axil_wready || s_axil_arready))
        fail($sformatf("AXI4-Lite ready %0b%0b%0b (aw, w, ar) in the lite cycle after edge %0d, where lite_rst_n was sampled low",
                       s_axil_awready, s_axil_wready, s_axil_arready, cycle - 1));
      if (rst_low_at(cycle - 1) && rst_low_at(cycle)
          && ((s_axil_awvalid && s_axil_awready) || (s_axil_wvalid && s_axil_wready) || (s_axil_arvalid && s_axil_arready)))
        fail("AXI4-Lite transfer accepted while the clk domain is in reset");
    end
    last_m_valid = m_axis_tvalid;
    last_m_ready = m_axis_tready;
    last_m_data = m_axis_tdata;
    last_m_last = m_axis_tlast;

    // records
    if (checking && m_axis_tvalid && m_axis_tready)
      check_record(m_axis_tdata, m_axis_tlast, cycle + 1);

    // beats
    if (s_axis_tvalid && s_axis_tready && play_on) begin
      if (queue_beat_head < queue_tail && segment_last_beat[play_slot][queue_ordinal[queue_beat_head % QUEUE_MAX]] == beat_index) begin
        queue_last_beat[queue_beat_head % QUEUE_MAX] = cycle + 1;
        queue_beat_head = queue_beat_head + 1;
      end
      if (input_gaps && (beat_index % 2048 == 31 || beat_index % 2048 == 63 || beat_index % 2048 == 2047))
        gap_left = 100;
      beat_index = beat_index + 1;
    end
    else if (gap_left > 0)
      gap_left = gap_left - 1;

    if (s_axis_tvalid && !s_axis_tready && play_on && !rst_low_at(cycle + 1))
      next_s_valid = 1'b1;
    else
      next_s_valid = play_on && beat_index < beat_end && gap_left == 0 && beat_index != hold_at
                     && !(input_idle_percent > 0 && chance(input_idle_percent));
    next_beat = (beat_index < BEATS_MAX) ? beats[play_slot][beat_index] : '0;

    case (output_mode)
      0: next_m_ready = 1'b1;
      1: next_m_ready = chance(50);
      3: begin
        next_m_ready = m_axis_tvalid && !m_axis_tready;
        if (next_m_ready)
          output_mode = 0;
      end
      default: begin
        if (stretch_left == 0) begin
          stretch_ready = !stretch_ready;
          stretch_left = stretch_ready ? random_range(100, 1500) : random_range(300, 3000);
        end
        stretch_left = stretch_left - 1;
        next_m_ready = stretch_ready;
      end
    endcase
    if (output_hold)
      next_m_ready = 1'b0;

    // CLEAR acts at the first clk edge after the lite edge that completes the COMMAND write. Holding tready low
    // through the clk cycle that starts at that lite edge puts a stall on the CLEAR edge itself.
    if (hold_to_clear) begin
      if (lite_edge(cycle + 1) && s_axil_awvalid && s_axil_awready && s_axil_awaddr[7:2] == COMMAND[7:2]
          && s_axil_wvalid && s_axil_wready && s_axil_wstrb[0] && s_axil_wdata[1])
        clear_write_edge = cycle + 1;
      if (clear_write_edge < 0 || cycle < clear_write_edge + stalls_after_clear)
        next_m_ready = 1'b0;
      else
        hold_to_clear = 1'b0;
    end
  end

  // stalled edges of the candidate output, and STATUS.OUTPUT_STALL after each edge
  longint stall_total = 0;
  longint last_stall_edge = -1;
  longint stall_clear_edge = 0;
  bit stall_status_history [RING];

  always @(negedge clk) begin
    if (m_axis_tvalid && !m_axis_tready) begin
      stall_total = stall_total + 1;
      last_stall_edge = cycle + 1;
    end
    stall_status_history[(cycle + 1) % RING] = last_stall_edge > stall_clear_edge;
  end

  function automatic bit output_stall_at(longint edge_number);
    return edge_number > 0 && stall_status_history[edge_number % RING];
  endfunction

  // A read at a lite edge returns the bit from after the clk edge before it. A change of the bit from four edges
  // before the read to one edge after it allows either value, because the bench cannot place a stall or a CLEAR that
  // close against the sampling edge.
  function automatic bit output_stall_allowed(logic value, longint read_edge);
    for (longint e = read_edge - 5; e <= read_edge + 1; e++)
      if (output_stall_at(e) != output_stall_at(read_edge - 1))
        return 1'b1;
    return value === output_stall_at(read_edge - 1);
  endfunction

  always @(posedge clk) begin
    #(drive_ns);
    s_axis_tvalid <= next_s_valid;
    s_axis_tdata <= next_beat[31:0];
    s_axis_tlast <= next_beat[32];
    m_axis_tready <= next_m_ready;
  end

  // Inputs change a quarter period after each edge. Verilator lets a flop take a value assigned at its own edge.
  task automatic clk_step();
    @(posedge clk);
    #(drive_ns);
  endtask

  task automatic lite_step();
    @(posedge lite_clk);
    #(drive_ns);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_lite_sample();
    @(negedge clk);
    while (lite_clk)
      @(negedge clk);
  endtask

  // plays: beats of good frames first .. first + count - 1 of a case, or the whole case

  task automatic play(int slot, int first = 0, int count = -1);
    int last;
    int start_number;

    last = (count < 0) ? good_count[slot] : first + count;
    start_number = (first == 0) ? 0 : segment_number[slot][first];
    for (int g = first; g < last; g++) begin
      int position;
      position = queue_tail % QUEUE_MAX;
      queue_slot[position] = slot;
      queue_ordinal[position] = g;
      queue_number[position] = (segment_number[slot][g] - start_number + frames_before) % 1024;
      queue_last_beat[position] = -1;
      queue_mask[position] = 0;
      queue_taken[position] = 0;
      queue_tail = queue_tail + 1;
    end
    play_slot = slot;
    beat_index = (first == 0) ? 0 : segment_last_beat[slot][first - 1] + 1;
    beat_end = (count < 0) ? beat_count[slot] : segment_last_beat[slot][last - 1] + 1;
    frames_before = frames_before + ((count < 0) ? frame_count[slot] : count);
    play_on = 1'b1;
  endtask

  task automatic wait_play(string what, int limit);
    int waited;
    waited = 0;
    while ((beat_index < beat_end || queue_head != queue_tail) && waited < limit) begin
      @(negedge clk);
      waited = waited + 1;
    end
    if (waited >= limit)
      fail($sformatf("%s: not finished after %0d cycles, %0d beats of %0d taken, %0d segments outstanding",
                     what, limit, beat_index, beat_end, queue_tail - queue_head));
    play_on = 1'b0;
    if (play_slot >= 0 && beat_end == beat_count[play_slot])
      framing_total = framing_total + case_framing_errors[play_slot];
  endtask

  task automatic wait_first_record(int ahead, int limit);
    int target;
    int waited;
    target = queue_head + ahead;
    waited = 0;
    while (!(queue_head > target || (queue_head == target && queue_taken[target % QUEUE_MAX] > 0)) && waited < limit) begin
      @(negedge clk);
      waited = waited + 1;
    end
    if (waited >= limit)
      fail($sformatf("no record of segment %0d after %0d cycles", queue_number[target % QUEUE_MAX], limit));
  endtask

  task automatic drop_expectations();
    queue_head = queue_tail;
    queue_beat_head = queue_tail;
    play_on = 1'b0;
    beat_end = 0;
    beat_index = 0;
    frames_before = 0;
    gap_left = 0;
  endtask

  // AXI4-Lite master and register model

  logic [20:0] staged [5];
  int lanes = 0;
  longint last_clear = -1;

  function automatic logic [31:0] merge(logic [31:0] old, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] value;
    value = old;
    for (int b = 0; b < 4; b++)
      if (strobe[b])
        value[8 * b +: 8] = data[8 * b +: 8];
    return value;
  endfunction

  function automatic bit threshold_address(logic [7:0] address, output int stage);
    stage = (int'(address[7:2]) - 4);
    return address[7:2] >= 6'h04 && address[7:2] <= 6'h08;
  endfunction

  task automatic apply_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe, longint edge_number);
    int stage;
    if (threshold_address(address, stage)) begin
      staged[stage] = 21'(merge(32'(staged[stage]), data, strobe));
      return;
    end
    if (address[7:2] != COMMAND[7:2] || !strobe[0])
      return;
    if (data[0])
      log_commit(edge_number, set_of(staged));
    if (data[1]) begin
      records_base = records_total;
      segments_base = segments_total;
      framing_base = framing_total;
      last_clear = edge_number;
      if (stall_clear_edge < edge_number + 1)
        stall_clear_edge = edge_number + 1;
    end
  endtask

  // value of a lite_clk register at a read edge; clk-domain registers are checked apart
  function automatic logic [31:0] lite_register(logic [7:0] address, output bit known);
    int stage;
    known = 1'b1;
    if (threshold_address(address, stage))
      return 32'(staged[stage]);
    case (address[7:2])
      6'h00: begin
        known = lanes != 0;
        return {24'h485302, 8'(lanes)};
      end
      6'h01: return 32'h0;
      6'h02, 6'h0C, 6'h0D, 6'h0E: begin
        known = 1'b0;
        return 32'h0;
      end
      default: return 32'h0;
    endcase
  endfunction

  task automatic check_counter(string name, logic [31:0] value, longint low, longint high);
    if (longint'(value) < low || longint'(value) > high)
      fail($sformatf("%s read %0d, expected %0d to %0d", name, value, low, high));
  endtask

  // counters may lag the records seen by a few cycles; a reset or clear near the read allows either base
  task automatic check_clk_register(logic [7:0] address, logic [31:0] value, longint edge_number);
    longint records_low;
    longint records_high;
    longint segments_low;
    longint segments_high;
    bit around;

    records_low = (edge_number < 8 ? 0 : records_history[(edge_number - 8) % RING]) - records_base;
    records_high = records_total - records_base;
    segments_low = (edge_number < 8 ? 0 : segments_history[(edge_number - 8) % RING]) - segments_base;
    segments_high = segments_total - segments_base;
    around = near_reset(edge_number, 12, 2) || (last_clear >= 0 && edge_number - last_clear < 12);
    if (around) begin
      records_low = 0;
      segments_low = 0;
      records_high = records_total - (records_maybe_base >= 0 ? records_maybe_base : 0);
      segments_high = segments_total - (segments_maybe_base >= 0 ? segments_maybe_base : 0);
    end

    case (address[7:2])
      6'h0C: check_counter("SEGMENT_COUNT", value, segments_low, segments_high);
      6'h0D: check_counter("RECORD_COUNT", value, records_low, records_high);
      6'h0E: if (!around && play_on == 1'b0)
        check_counter("FRAMING_ERROR_COUNT", value, framing_total - framing_base, framing_total - framing_base);
      6'h02: begin
        if (value[31:2] != 0)
          fail($sformatf("STATUS read %h", value));
        else if (!around && play_on == 1'b0 && value[0] != (framing_total != framing_base))
          fail($sformatf("STATUS.FRAMING_ERROR %0b, expected %0b", value[0], framing_total != framing_base));
        else if (!output_stall_allowed(value[1], edge_number))
          fail($sformatf("STATUS.OUTPUT_STALL %0b read at edge %0d, expected %0b", value[1], edge_number,
                         output_stall_at(edge_number - 1)));
      end
      default: ;
    endcase
  endtask

  bit write_pending = 1'b0;
  longint aw_edge;
  longint w_edge;
  longint ar_edge;
  longint write_edge;

  // One write and one read at most. Delays count lite cycles from the first lite edge; -1 leaves the channel idle.
  task automatic access(input logic [7:0] waddress, input logic [31:0] wdata, input logic [3:0] wstrobe,
                        input int aw_delay, input int w_delay, input int b_delay,
                        input logic [7:0] raddress, input int ar_delay, input int r_delay,
                        output logic [31:0] rdata, input bit check = 1'b1);
    bit aw_done;
    bit w_done;
    bit b_done;
    bit ar_done;
    bit r_done;
    bit do_write;
    bit do_read;
    int step;
    int b_wait;
    int r_wait;
    bit known;
    logic [31:0] expected;
    bit fire_aw;
    bit fire_w;
    bit fire_b;
    bit fire_ar;
    bit fire_r;
    logic [31:0] r_value;
    bit b_seen;
    bit r_seen;

    do_write = aw_delay >= 0;
    do_read = ar_delay >= 0;
    aw_done = !do_write;
    w_done = !do_write;
    b_done = !do_write;
    ar_done = !do_read;
    r_done = !do_read;
    b_wait = 0;
    r_wait = 0;
    b_seen = 1'b0;
    r_seen = 1'b0;
    aw_edge = -1;
    w_edge = -1;
    ar_edge = -1;
    write_edge = -1;
    expected = '0;
    known = 1'b0;
    rdata = '0;
    step = 0;

    lite_step();
    while (!(aw_done && w_done && b_done && ar_done && r_done)) begin
      s_axil_awvalid <= !aw_done && step >= aw_delay;
      s_axil_awaddr <= waddress;
      s_axil_wvalid <= !w_done && step >= w_delay;
      s_axil_wdata <= wdata;
      s_axil_wstrb <= wstrobe;
      s_axil_bready <= !b_done && (b_delay < 0 || (b_seen && b_wait >= b_delay));
      s_axil_arvalid <= !ar_done && step >= ar_delay;
      s_axil_araddr <= raddress;
      s_axil_rready <= !r_done && (r_delay < 0 || (r_seen && r_wait >= r_delay));

      wait_lite_sample();
      fire_aw = s_axil_awvalid && s_axil_awready;
      fire_w = s_axil_wvalid && s_axil_wready;
      fire_b = s_axil_bvalid && s_axil_bready;
      fire_ar = s_axil_arvalid && s_axil_arready;
      fire_r = s_axil_rvalid && s_axil_rready;
      r_value = s_axil_rdata;

      if (check && (s_axil_bvalid && aw_done && w_done && !b_done) && s_axil_bresp != 2'b00)
        fail($sformatf("bresp %0d", s_axil_bresp));
      if (check && (s_axil_rvalid && ar_done && !r_done) && s_axil_rresp != 2'b00)
        fail($sformatf("rresp %0d", s_axil_rresp));
      if (check && s_axil_bvalid && !(aw_done && w_done && !b_done))
        fail("bvalid with no write outstanding");
      if (check && s_axil_rvalid && !(ar_done && !r_done))
        fail("rvalid with no read outstanding");
      if (s_axil_bvalid && aw_done && w_done && !b_done)
        b_seen = 1'b1;
      if (s_axil_rvalid && ar_done && !r_done) begin
        if (!r_seen && check) begin
          if (known && r_value != expected)
            fail($sformatf("read of %02h accepted at edge %0d returned %08h, expected %08h (write of %02h at edges %0d/%0d)",
                           raddress, ar_edge, r_value, expected, waddress, aw_edge, w_edge));
          if (!known)
            check_clk_register(raddress, r_value, ar_edge);
        end
        if (r_seen && r_value != rdata)
          fail("rdata changed while rvalid was held");
        r_seen = 1'b1;
        rdata = r_value;
      end
      if (check && ar_done && !r_done && !s_axil_rvalid && ar_edge >= 0 && !near_reset(ar_edge, 4, 4))
        fail($sformatf("rvalid low after the read of %02h was accepted", raddress));
      if (check && write_edge >= 0 && !b_done && !s_axil_bvalid && !near_reset(write_edge, 4, 4))
        fail($sformatf("bvalid low after the write of %02h completed", waddress));

      lite_step();
      step = step + 1;
      if (b_seen)
        b_wait = b_wait + 1;
      if (r_seen)
        r_wait = r_wait + 1;

      // the read sees the registers from before a write at the same edge
      if (fire_ar && !ar_done) begin
        ar_done = 1'b1;
        ar_edge = cycle;
        expected = lite_register(raddress, known);
      end
      if (fire_aw && !aw_done) begin
        aw_done = 1'b1;
        aw_edge = cycle;
      end
      if (fire_w && !w_done) begin
        w_done = 1'b1;
        w_edge = cycle;
      end
      if (do_write && aw_done && w_done && write_edge < 0) begin
        write_edge = cycle;
        apply_write(waddress, wdata, wstrobe, cycle);
      end
      if (fire_b)
        b_done = 1'b1;
      if (fire_r)
        r_done = 1'b1;

      // a master on lite_rst_n forgets its transfers, as the slave does
      if (lite_low_at(cycle)) begin
        aw_done = 1'b1;
        w_done = 1'b1;
        b_done = 1'b1;
        ar_done = 1'b1;
        r_done = 1'b1;
      end
      if (step > 4000) begin
        fail($sformatf("AXI4-Lite access to %02h/%02h hangs", waddress, raddress));
        break;
      end
    end
    s_axil_awvalid <= 1'b0;
    s_axil_wvalid <= 1'b0;
    s_axil_bready <= 1'b0;
    s_axil_arvalid <= 1'b0;
    s_axil_rready <= 1'b0;
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    logic [31:0] unused;
    access(address, data, strobe, 0, 0, 0, 8'h00, -1, 0, unused);
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] data);
    access(8'h00, '0, '0, -1, 0, 0, address, 0, 0, data);
  endtask

  task automatic stage_set(int set);
    for (int n = 0; n < 5; n++)
      write_register(THRESHOLD_2 + 8'(4 * n), 32'(sets[set][n]));
  endtask

  task automatic commit_set(int set);
    stage_set(set);
    write_register(COMMAND, 32'h1);
  endtask

  task automatic clear_counters();
    output_hold = 1'b1;
    wait_cycles(8);
    write_register(COMMAND, 32'h2);
    wait_cycles(8);
    output_hold = 1'b0;
  endtask

  task automatic check_counters(string when);
    logic [31:0] value;
    read_register(SEGMENT_COUNT, value);
    if (value != 32'(segments_total - segments_base))
      fail($sformatf("%s: SEGMENT_COUNT %0d, %0d end-of-segment records seen", when, value, segments_total - segments_base));
    read_register(RECORD_COUNT, value);
    if (value != 32'(records_total - records_base))
      fail($sformatf("%s: RECORD_COUNT %0d, %0d hit records seen", when, value, records_total - records_base));
    read_register(FRAMING_ERROR_COUNT, value);
    if (value != 32'(framing_total - framing_base))
      fail($sformatf("%s: FRAMING_ERROR_COUNT %0d, expected %0d", when, value, framing_total - framing_base));
    read_register(STATUS, value);
    if (value[31:2] != 0 || value[0] != (framing_total != framing_base) || !output_stall_allowed(value[1], ar_edge))
      fail($sformatf("%s: STATUS %08h, expected %08h", when, value,
                     {30'h0, output_stall_at(ar_edge - 1), framing_total != framing_base}));
  endtask

  // resets

  longint rst_end = 0;
  longint lite_end = 0;

  // The AXI4-Lite port belongs to lite_clk. After rst_n it must accept in the lite cycle that follows the first
  // lite edge at which the clk domain is out of reset; after lite_rst_n, in the first lite cycle after the reset.
  function automatic longint access_limit();
    longint after_rst;
    after_rst = (lite_edge(rst_end + 1) ? rst_end + 1 : rst_end + 2) + 2;
    return (lite_end + 2 > after_rst) ? lite_end + 2 : after_rst;
  endfunction

  task automatic note_reset(longint first, longint last);
    if (reset_events < EVENTS_MAX) begin
      reset_first[reset_events] = first;
      reset_last[reset_events] = last;
      reset_events = reset_events + 1;
    end
  endtask

  // Asserts rst_n at the next clk edge for exactly four edges. Records taken at the first edge still count.
  task automatic pulse_rst(int length = 4);
    longint first;
    clk_step();
    rst_n <= 1'b0;
    first = cycle + 1;
    note_reset(first, first + length - 1);
    stall_clear_edge = first + length - 1;
    rst_end = first + length;
    @(negedge clk);
    clk_step();
    records_maybe_base = records_base;
    segments_maybe_base = segments_base;
    records_base = records_total;
    segments_base = segments_total;
    framing_base = framing_total;
    drop_expectations();
    log_commit(first, 0, 1'b1);
    repeat (length - 1) clk_step();
    rst_n <= 1'b1;
    $display("reset: rst_n sampled low at edges %0d to %0d", first, first + length - 1);
  endtask

  task automatic pulse_lite_rst(int length = 2);
    longint first;
    lite_step();
    lite_rst_n <= 1'b0;
    first = cycle + 2;
    note_reset(first, first + 2 * length - 2);
    lite_end = first + 2 * length;
    lite_step();
    for (int n = 0; n < 5; n++)
      staged[n] = NEVER;
    repeat (length - 1) lite_step();
    lite_rst_n <= 1'b1;
    $display("reset: lite_rst_n sampled low at edges %0d to %0d", first, first + 2 * length - 2);
  endtask

  // an access on every port in the first cycle after the reset ends: a write and a read together
  task automatic first_access(logic [7:0] waddress, logic [31:0] wdata, logic [7:0] raddress);
    logic [31:0] value;
    longint limit;
    longint next_lite;

    limit = access_limit();
    next_lite = lite_edge(cycle + 1) ? cycle + 1 : cycle + 2;
    if (next_lite > limit - 2)
      fail("bench too late for the access after a reset");
    while (next_lite < limit - 2) begin
      lite_step();
      next_lite = cycle + 2;
    end
    access(waddress, wdata, 4'hF, 0, 0, 0, raddress, 0, 0, value);
    if (aw_edge > limit || w_edge > limit || ar_edge > limit)
      fail($sformatf("AXI4-Lite access after a reset accepted at edges %0d/%0d/%0d, the first cycle ends at edge %0d",
                     aw_edge, w_edge, ar_edge, limit));
  endtask

  // runs

  task automatic initial_reset();
    lite_step();
    lite_step();
    lite_rst_n <= 1'b1;
    clk_step();
    rst_n <= 1'b1;
    note_reset(1, 4);
    stall_clear_edge = 4;
    rst_end = 5;
    lite_end = 5;
    for (int n = 0; n < 5; n++)
      staged[n] = NEVER;
    log_commit(0, 0, 1'b1);
    clk_step();
    checking = 1'b1;
    lite_step();
  endtask

  task automatic read_lanes();
    logic [31:0] value;
    read_register(ID, value);
    lanes = int'(value[7:0]);
    if (value[31:8] != 24'h485302 || lanes < 3 || lanes > 6)
      fail($sformatf("ID reads %08h", value));
  endtask

  // gather cycle model, keep-bit replacement, with the hit collector fed by this case's hits under set 1
  function automatic real model_cycles(int lane_count);
    case (lane_count)
      3: return 12005.0;
      4: return 9407.0;
      5: return 8604.0;
      default: return 8273.8;
    endcase
  endfunction

  task automatic run_workload();
    real mean;
    load_case(0, "workload");
    read_lanes();
    $display("FIGURE lanes %0d", lanes);
    commit_set(1);
    play(0);
    wait_play("workload", 200000);
    if (eos_seen < 5)
      fail("fewer than five segments in the workload");
    else begin
      mean = real'(eos_time[eos_seen - 1] - eos_time[0]) / real'(eos_seen - 1);
      $display("FIGURE segment_cycles %0d", longint'(mean));
      if (mean > 1.001 * model_cycles(lanes))
        fail($sformatf("%.1f cycles a segment, over the cycle model's %.1f by more than 0.1%%", mean, model_cycles(lanes)));
      else if (mean < model_cycles(lanes) - 0.5 || mean > model_cycles(lanes) + 0.5)
        fail($sformatf("%.1f cycles a segment, the cycle model takes %.1f", mean, model_cycles(lanes)));
      if (mean * real'(lanes) / 32768.0 > 1.22)
        fail($sformatf("%.1f cycles a segment at %0d lanes, over 1.22 x 32,768 / LANES", mean, lanes));
      $display("workload: %0d segments, mean %.1f cycles from one end-of-segment record to the next", eos_seen, mean);
    end
    check_counters("after the workload");
  endtask

  task automatic run_stalls();
    load_case(0, "workload");
    read_lanes();
    commit_set(2);
    input_idle_percent = 30;
    output_mode = 1;
    play(0);
    wait_play("stalls", 300000);
    input_idle_percent = 0;
    output_mode = 0;
    check_counters("after the stalled workload");
  endtask

  task automatic run_flood();
    load_case(0, "flood");
    read_lanes();
    commit_set(3);
    output_mode = 2;
    play(0);
    wait_first_record(0, 20000);
    commit_set(4);
    wait_play("flood", 400000);
    output_mode = 0;
    check_counters("after the flood");
  endtask

  task automatic run_framing();
    load_case(0, "framing");
    read_lanes();
    commit_set(1);
    play(0);
    wait_play("framing", 200000);
    check_counters("after the framing errors");
    clear_counters();
    check_counters("after CLEAR");
  endtask

  task automatic run_corners();
    load_case(0, "corners");
    read_lanes();
    commit_set(1);
    play(0);
    wait_play("corners", 100000);
    check_counters("after the corner segments");
  endtask

  task automatic run_gaps();
    load_case(0, "gaps");
    read_lanes();
    commit_set(1);
    play(0, 0, 1);
    while (beat_index < beat_end)
      @(negedge clk);
    wait_cycles(10000);
    if (queue_head != queue_tail)
      $display("gaps: segment 0 still searched 10000 cycles after its last beat");
    wait_play("a segment followed by idle input", 20000);
    input_gaps = 1'b1;
    play(0, 1, 2);
    wait_play("gaps after bins 31, 63 and 2047", 100000);
    input_gaps = 1'b0;
    check_counters("after the gaps");
  endtask

  // thresholds changed between segments, and commits around segment starts
  task automatic run_thresholds();
    longint predicted;
    longint interval;
    int set;
    load_case(0, "thresholds");
    read_lanes();
    commit_set(5);

    // segment 1 keeps the high set; segment 2 may not land before the low set is committed
    hold_at = segment_last_beat[0][2];
    play(0);
    wait_first_record(1, 40000);
    commit_set(6);
    hold_at = -1;

    // commits timed from the predicted end of segments 2 and 3
    set = 5;
    for (int s = 3; s < 5; s++) begin
      while (eos_seen < s - 1)
        @(negedge clk);
      if (eos_seen >= 2) begin
        interval = eos_time[eos_seen - 1] - eos_time[eos_seen - 2];
        predicted = eos_time[eos_seen - 1] + interval + longint'(random_range(-40, 10));
        stage_set(set);
        while (cycle + 2 < predicted && eos_seen < s)
          @(negedge clk);
        write_register(COMMAND, 32'h1);
        $display("thresholds: set %0d committed at edge %0d, segment %0d ended at edge %0d", set, write_edge,
                 s - 1, eos_seen >= s ? eos_time[s - 1] : -1);
        set = (set == 5) ? 6 : 5;
      end
    end
    wait_play("thresholds", 200000);
    check_counters("after the threshold changes");
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] data;
    logic [3:0] strobe;
    int stage;
    logic [7:0] address;

    load_case(0, "workload");

    // reset values of every address
    for (int a = 0; a < 64; a++) begin
      read_register(8'(4 * a), value);
      if (a == 0) begin
        lanes = int'(value[7:0]);
        if (value[31:8] != 24'h485302 || lanes < 3 || lanes > 6)
          fail($sformatf("ID reads %08h", value));
      end
    end

    // write and read back with strobes and each channel order
    for (int i = 0; i < 40; i++) begin
      address = THRESHOLD_2 + 8'(4 * (i % 5)) + 8'(random_range(0, 3));
      data = random32();
      strobe = 4'(random_range(0, 15));
      case (i % 4)
        0: access(address, data, strobe, 0, 0, 0, 8'h00, -1, 0, value);
        1: access(address, data, strobe, 0, random_range(1, 3), random_range(0, 2), 8'h00, -1, 0, value);
        2: access(address, data, strobe, random_range(1, 3), 0, random_range(0, 2), 8'h00, -1, 0, value);
        default: access(address, data, strobe, random_range(0, 2), random_range(0, 2), 0,
                        address, random_range(0, 2), random_range(0, 3), value);
      endcase
      if (i % 4 == 3)
        continue;
      read_register(address, value);
    end

    // a read and a write of one register whose address phases meet at one edge
    for (int n = 0; n < 5; n++) begin
      address = THRESHOLD_2 + 8'(4 * n);
      data = random32();
      access(address, data, 4'hF, 0, 0, 0, address, 0, 0, value);
      if (aw_edge != ar_edge)
        $display("registers: read and write of %02h met at edges %0d and %0d", address, aw_edge, ar_edge);
    end

    // read-only, command and unmapped addresses ignore writes
    for (int a = 0; a < 64; a++) begin
      address = 8'(4 * a);
      if (address == COMMAND || threshold_address(address, stage))
        continue;
      write_register(address | 8'(random_range(0, 3)), random32(), 4'(random_range(1, 15)));
    end
    write_register(COMMAND, 32'h0);
    for (int a = 0; a < 64; a++)
      read_register(8'(4 * a) | 8'(random_range(0, 3)), value);

    // one address and one data held at most
    held_write_check(1'b1);
    held_write_check(1'b0);

    // COMMIT takes the values staged before it
    commit_set(1);
    stage_set(2);
    play(0, 0, 1);
    wait_play("segment after COMMIT and later writes", 40000);

    // COMMAND with byte 0 not strobed, and COMMAND = 0, change nothing
    write_register(COMMAND, 32'h3, 4'b1110);
    write_register(COMMAND, 32'h0);
    play(0, 1, 1);
    wait_play("segment after writes without COMMIT", 40000);
    check_counters("before CLEAR");

    // COMMIT and CLEAR together, then counters read during traffic
    output_hold = 1'b1;
    wait_cycles(8);
    write_register(COMMAND, 32'h3);
    wait_cycles(8);
    output_hold = 1'b0;
    check_counters("after COMMIT and CLEAR");
    play(0, 2, 2);
    while (queue_head != queue_tail) begin
      read_register(RECORD_COUNT, value);
      read_register(SEGMENT_COUNT, value);
      wait_cycles(random_range(0, 200));
    end
    wait_play("segments after COMMIT and CLEAR", 60000);
    check_counters("after the register run");
  endtask

  // a second address (or data) must wait until the write before it completes
  task automatic held_write_check(bit address_first);
    logic [7:0] address [2];
    logic [31:0] data [2];
    longint aw_at [2];
    longint w_at [2];
    int aw_next;
    int w_next;
    int b_count;
    int step;
    logic [31:0] value;

    address[0] = THRESHOLD_2 + 8'h08;
    address[1] = THRESHOLD_2 + 8'h0C;
    data[0] = random32();
    data[1] = random32();
    aw_at[0] = -1;
    aw_at[1] = -1;
    w_at[0] = -1;
    w_at[1] = -1;
    aw_next = 0;
    w_next = 0;
    b_count = 0;
    step = 0;

    // the leading channel offers both transfers back to back, the other starts three cycles later
    lite_step();
    while (b_count < 2 && step < 100) begin
      bit fire_aw;
      bit fire_w;
      bit fire_b;
      s_axil_awvalid <= aw_next < 2 && (address_first || step >= 3);
      s_axil_awaddr <= address[aw_next % 2];
      s_axil_wvalid <= w_next < 2 && (!address_first || step >= 3);
      s_axil_wdata <= data[w_next % 2];
      s_axil_wstrb <= 4'hF;
      s_axil_bready <= 1'b1;
      wait_lite_sample();
      fire_aw = s_axil_awvalid && s_axil_awready;
      fire_w = s_axil_wvalid && s_axil_wready;
      fire_b = s_axil_bvalid && s_axil_bready;
      lite_step();
      step = step + 1;
      if (fire_aw) begin
        aw_at[aw_next] = cycle;
        aw_next = aw_next + 1;
      end
      if (fire_w) begin
        w_at[w_next] = cycle;
        w_next = w_next + 1;
      end
      for (int i = 0; i < 2; i++)
        if (aw_at[i] >= 0 && w_at[i] >= 0 && (aw_at[i] == cycle || w_at[i] == cycle))
          apply_write(address[i], data[i], 4'hF, cycle);
      if (fire_b)
        b_count = b_count + 1;
    end
    s_axil_awvalid <= 1'b0;
    s_axil_wvalid <= 1'b0;
    s_axil_bready <= 1'b0;
    if (b_count != 2)
      fail($sformatf("two writes with a held %s gave %0d responses", address_first ? "address" : "data", b_count));
    if (address_first && aw_at[1] >= 0 && aw_at[1] < w_at[0])
      fail($sformatf("second address accepted at edge %0d, before the first write completed at edge %0d",
                     aw_at[1], w_at[0]));
    if (!address_first && w_at[1] >= 0 && w_at[1] < aw_at[0])
      fail($sformatf("second data accepted at edge %0d, before the first write completed at edge %0d",
                     w_at[1], aw_at[0]));
    read_register(address[0], value);
    read_register(address[1], value);
  endtask

  // resets in mid-traffic, alone and together, and around a COMMIT
  task automatic restart_traffic();
    if (!play_on || beat_index >= beat_end) begin
      if (play_on)
        wait_play("traffic between resets", 60000);
      play(0, 0, 3);
    end
  endtask

  // kind 0 is rst_n alone, 1 lite_rst_n alone, 2 both; offset is the first reset edge less the COMMIT's edge
  task automatic reset_trial(int kind, int offset);
    stage_set(1);
    lite_step();
    fork
      begin
        repeat (4) lite_step();
        write_register(COMMAND, 32'h1);
      end
      begin
        repeat (offset + (kind == 1 ? 8 : 10)) clk_step();
        case (kind)
          0: pulse_rst();
          1: pulse_lite_rst();
          default: begin
            while (!lite_edge(cycle + 1))
              clk_step();
            fork
              pulse_rst();
              pulse_lite_rst();
            join
          end
        endcase
      end
    join
    $display("resets: kind %0d, COMMIT written at edge %0d", kind, write_edge);
    if (kind != 1)
      play(0, 0, 3);

    // a COMMIT held through the reset is the access in the first cycle after it
    if (write_edge > reset_first[reset_events - 1]) begin
      longint limit;
      limit = access_limit();
      if (write_edge > limit)
        fail($sformatf("COMMIT held through a reset completed at edge %0d, the first cycle after the reset ends at edge %0d",
                       write_edge, limit));
    end
    else
      first_access(THRESHOLD_2, 32'(sets[1][0]), kind == 1 ? THRESHOLD_2 + 8'h04 : SEGMENT_COUNT);
    commit_set(1);
  endtask

  task automatic run_resets(int trials);
    logic [31:0] value;
    load_case(0, "workload");
    load_case(1, "resume");
    read_lanes();
    commit_set(1);

    // lite_rst_n alone in mid-search after one commit
    play(0, 0, 3);
    wait_first_record(0, 20000);
    wait_cycles(random_range(100, 3000));
    pulse_lite_rst();
    first_access(THRESHOLD_2, 32'(sets[1][0]), THRESHOLD_2 + 8'h04);
    wait_play("search across lite_rst_n", 80000);
    check_counters("after lite_rst_n alone");
    commit_set(1);
    write_register(COMMAND, 32'h1);
    write_register(COMMAND, 32'h1);

    // rst_n alone after three commits, then the tail of the cut frame; no COMMIT until a segment ends
    play(0, 0, 3);
    wait_first_record(0, 20000);
    wait_cycles(random_range(100, 3000));
    if (random_range(0, 1) == 1)
      clk_step();
    pulse_rst();
    play(1);
    first_access(COMMAND, 32'h0, SEGMENT_COUNT);
    read_register(THRESHOLD_2, value);
    wait_first_record(0, 30000);
    write_register(COMMAND, 32'h1);
    wait_play("tail of a cut frame after rst_n", 80000);
    check_counters("after rst_n alone");

    // both resets together, an odd number of commits before
    commit_set(1);
    play(0, 0, 2);
    wait_first_record(0, 20000);
    wait_cycles(random_range(100, 3000));
    while (!lite_edge(cycle + 1))
      clk_step();
    fork
      pulse_rst();
      pulse_lite_rst();
    join
    play(1);
    first_access(COMMAND, 32'h0, THRESHOLD_2);
    wait_first_record(0, 30000);
    commit_set(1);
    wait_play("tail of a cut frame after both resets", 80000);
    check_counters("after both resets");

    // resets at each cycle around a COMMIT, in mid-traffic
    for (int t = 0; t < trials; t++) begin
      restart_traffic();
      wait_cycles(random_range(200, 4000));
      reset_trial(t % 3, (t / 3) % 9 - 4);
    end
    if (play_on)
      wait_play("traffic after the reset trials", 80000);
  endtask

  // output stall status

  task automatic expect_status(logic [31:0] expected, string when);
    logic [31:0] value;
    access(8'h00, '0, '0, -1, 0, 0, STATUS, 0, 0, value, 1'b0);
    if (value != expected)
      fail($sformatf("%s: STATUS %08h read at edge %0d, expected %08h", when, value, ar_edge, expected));
  endtask

  task automatic first_status_read(logic [31:0] expected, string when);
    longint limit;
    longint next_lite;

    limit = access_limit();
    next_lite = lite_edge(cycle + 1) ? cycle + 1 : cycle + 2;
    if (next_lite > limit - 2)
      fail("bench too late for the read after a reset");
    while (next_lite < limit - 2) begin
      lite_step();
      next_lite = cycle + 2;
    end
    expect_status(expected, when);
    if (ar_edge > limit)
      fail($sformatf("%s: STATUS read accepted at edge %0d, the first cycle after the reset ends at edge %0d",
                     when, ar_edge, limit));
  endtask

  task automatic wait_stall(string when);
    int waited;
    waited = 0;
    while (!(m_axis_tvalid && !m_axis_tready) && waited < 40000) begin
      @(negedge clk);
      waited = waited + 1;
    end
    if (waited >= 40000)
      fail($sformatf("%s: no record waiting on m_axis", when));
  endtask

  task automatic more_traffic();
    if (!(play_on && beat_index < beat_end))
      play(0, 0, 2);
  endtask

  // tready stays low until a record waits, so the output is stalled on return
  task automatic stall_output(string when);
    output_hold = 1'b1;
    more_traffic();
    wait_stall(when);
  endtask

  // the last stall falls on the CLEAR edge (after = 0) or the given number of edges after it
  task automatic stall_at_clear(int after);
    int waited;
    stalls_after_clear = after;
    clear_write_edge = -1;
    hold_to_clear = 1'b1;
    more_traffic();
    wait_stall("before CLEAR");
    expect_status(32'h2, "output stalled before CLEAR");

    write_register(COMMAND, 32'h2);
    waited = 0;
    while (hold_to_clear && waited < 100) begin
      @(negedge clk);
      waited = waited + 1;
    end
    wait_cycles(4);
    if (hold_to_clear || clear_write_edge != write_edge)
      fail($sformatf("bench lost the CLEAR edge: COMMAND written at edge %0d, tready aligned to edge %0d",
                     write_edge, clear_write_edge));
    else if (last_stall_edge != clear_write_edge + 1 + after)
      fail($sformatf("bench stalled last at edge %0d, CLEAR acts at edge %0d", last_stall_edge, clear_write_edge + 1));
    $display("stall_status: CLEAR at edge %0d, last stall at edge %0d", clear_write_edge + 1, last_stall_edge);
    expect_status(after == 0 ? 32'h0 : 32'h2, $sformatf("CLEAR with the last stall %0d edges after it", after));
  endtask

  task automatic run_stall_status();
    longint stalls_before;

    load_case(0, "workload");
    read_lanes();
    commit_set(1);
    expect_status(32'h0, "after reset");

    // tready low while no record waits
    output_mode = 3;
    wait_cycles(40);
    expect_status(32'h0, "m_axis_tready low with no record offered");

    // one stalled edge, then traffic with tready high
    stalls_before = stall_total;
    play(0, 0, 2);
    wait_first_record(0, 20000);
    wait_cycles(4);
    if (stall_total - stalls_before != 1)
      fail($sformatf("bench gave %0d stalled edges, one intended", stall_total - stalls_before));
    while (queue_head != queue_tail) begin
      expect_status(32'h2, "traffic after one stalled edge");
      wait_cycles(2000);
    end
    wait_play("segments after one stalled edge", 40000);
    expect_status(32'h2, "after one stalled edge");

    // CLEAR, then traffic without a stall
    write_register(COMMAND, 32'h2);
    expect_status(32'h0, "after CLEAR");
    stalls_before = stall_total;
    play(0, 0, 1);
    wait_first_record(0, 20000);
    expect_status(32'h0, "records taken without a stall");
    wait_play("segment without a stall", 40000);
    expect_status(32'h0, "after a segment without a stall");
    if (stall_total != stalls_before)
      fail($sformatf("bench gave %0d stalled edges, none intended", stall_total - stalls_before));

    // CLEAR and a stall at one edge, then a stall one edge after the CLEAR
    stall_at_clear(0);
    stall_at_clear(1);

    // After three CLEARs the clear toggle is set and the lite reset returns it to 0, so a clear created by the reset
    // would show here. The output is not stalled during this reset.
    stalls_before = stall_total;
    pulse_lite_rst();
    first_status_read(32'h2, "first read after lite_rst_n alone");
    if (stall_total != stalls_before)
      fail("bench stalled the output during lite_rst_n");

    // resets in mid-stall
    stall_output("before lite_rst_n");
    pulse_lite_rst();
    first_status_read(32'h2, "first read after lite_rst_n alone in a stall");
    output_hold = 1'b0;

    stall_output("before rst_n");
    pulse_rst();
    first_status_read(32'h0, "first read after rst_n alone in a stall");
    output_hold = 1'b0;

    commit_set(1);
    stall_output("before both resets");
    expect_status(32'h2, "output stalled after rst_n");
    while (!lite_edge(cycle + 1))
      clk_step();
    fork
      pulse_rst();
      pulse_lite_rst();
    join
    first_status_read(32'h0, "first read after both resets in a stall");
    output_hold = 1'b0;
    read_lanes();
  endtask

  // watchdog

  longint limit_cycles = 600000;

  initial begin
    void'($value$plusargs("limit=%d", limit_cycles));
    wait (cycle > 0);
    while (cycle < limit_cycles)
      #(period_ns * 1000.0);
    $display("BENCH FAIL watchdog after %0d cycles in test %s", cycle, test);
    $finish;
  end

  task automatic run_test(string name, int trials);
    case (name)
      "workload": run_workload();
      "stalls": run_stalls();
      "registers": run_registers();
      "resets": run_resets(trials);
      "framing": run_framing();
      "corners": run_corners();
      "flood": run_flood();
      "thresholds": run_thresholds();
      "gaps": run_gaps();
      "stall_status": run_stall_status();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  task automatic reset_between_tests();
    while (!lite_edge(cycle + 1))
      clk_step();
    fork
      pulse_rst();
      pulse_lite_rst();
    join
  endtask

  initial begin
    int trials;
    int start;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    trials = 12;
    void'($value$plusargs("trials=%d", trials));
    random_state = random_state ^ (seed * 32'h9E3779B9);
    if (random_state == 0)
      random_state = 1;
    load_sets();
    initial_reset();

    // tests listed with commas run in order, each after both resets
    start = 0;
    for (int i = 0; i <= test.len(); i++) begin
      if (i < test.len() && test.getc(i) != ",")
        continue;
      if (start > 0)
        reset_between_tests();
      run_test(test.substr(start, i - 1), trials);
      wait_cycles(20);
      if (queue_head != queue_tail)
        fail($sformatf("%0d segments never ended", queue_tail - queue_head));
      start = i + 1;
    end

    $display("test %s seed %0d: %0d cycles, %0d segments, %0d hit records", test, seed, cycle, segments_total,
             records_total);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", errors);
    $finish;
  end

endmodule
