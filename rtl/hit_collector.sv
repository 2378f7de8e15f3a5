module hit_collector #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        first_valid,
  input  logic [2:0]  first_stage,
  input  logic [3:0]  first_hits,
  input  logic [83:0] first_sums,
  input  logic        second_valid,
  input  logic [2:0]  second_stage,
  input  logic [3:0]  second_hits,
  input  logic [83:0] second_sums,
  input  logic [9:0]  group,
  input  logic        segment_last,
  input  logic [9:0]  segment_number,
  output logic        record_valid,
  output logic [45:0] record,
  input  logic        record_ready,
  output logic        hold_issue
);

  localparam int SLOTS = (32 + LANES - 1) / LANES;
  localparam int DEPTH = 8;

  function automatic int boundary_slot(int stage);
    return ((2 << stage) - 1) / LANES;
  endfunction

  // Every stage boundary takes one entry of up to four hits, and the end-of-segment
  // record rides in the entry of the last boundary. A slot dispatched in cycle t
  // enters here at the end of t+5, and hold_issue is registered from the occupancy
  // after this edge, so it must leave room for the six slots t-5 to t: five entries
  // at four to six lanes (slot 0 holds two boundaries), four at three lanes.
  function automatic int reserve();
    int most = 0;
    for (int start = 0; start < SLOTS; start++) begin
      int entries = 0;
      for (int j = 0; j < 6; j++)
        for (int n = 0; n < 5; n++)
          if (boundary_slot(n) == (start + j) % SLOTS)
            entries++;
      if (entries > most)
        most = entries;
    end
    return most;
  endfunction

  localparam int RESERVE = reserve();

  typedef struct packed {
    logic [9:0]       segment_number;
    logic [9:0]       group;
    logic [2:0]       stage;
    logic             segment_last;
    logic [3:0]       hits;
    logic [3:0][20:0] sums;
  } entry_t;

  // entry write
  logic   push_first;
  logic   push_second;
  entry_t first_entry;
  entry_t second_entry;

  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [3:0] count;

  // A first entry without hits is still pushed ahead of a second entry with hits, so the
  // two always land at the write pointer and the one after it, and the writes need
  // neither the compare result nor a port select. The drain skips such an empty entry.
  always_comb begin
    first_entry = '{segment_number, group, first_stage, segment_last && !second_valid, first_hits, first_sums};
    second_entry = '{segment_number, group, second_stage, segment_last, second_hits, second_sums};
    push_second = second_valid && (|second_hits || segment_last);
    push_first = first_valid && (|first_hits || first_entry.segment_last || push_second);
  end

  entry_t entries [DEPTH];

  // the reserve keeps both places free for every boundary, so unpushed writes are harmless
  for (genvar k = 0; k < DEPTH; k++) begin : entry
    logic   at_write;
    logic   after_write;
    logic   entry_clk;
    entry_t stored;

    assign at_write = write_pointer == 3'(k);
    assign after_write = write_pointer + 3'd1 == 3'(k);

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((at_write && first_valid) || (after_write && second_valid) || rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      stored <= at_write ? first_entry : second_entry;

    assign entries[k] = stored;
  end

  // record select
  entry_t           head;
  logic [3:0][20:0] head_sums;
  logic [3:0]       done;
  logic [3:0]       remaining;
  logic [3:0]       lowest;
  logic [1:0]       index;
  logic             empty;
  logic             accept;
  logic             pop;
  logic [14:0]      segment_hits;

  always_comb begin
    head = entries[read_pointer];
    head_sums = head.sums;
    remaining = head.hits & ~done;
    lowest = remaining & (~remaining + 4'd1);
    index = {lowest[3] | lowest[2], lowest[3] | lowest[1]};

    empty = head.hits == 4'd0 && !head.segment_last;
    record_valid = count != 4'd0 && !empty;
    if (remaining != 4'd0)
      record = {head.segment_number, head.stage, head.group, index, head_sums[index]};
    else
      record = {head.segment_number, 3'd7, 12'd0, 6'd0, segment_hits};

    accept = record_valid && record_ready;
    pop = (accept && remaining == lowest && (remaining == 4'd0 || !head.segment_last)) || (count != 4'd0 && empty);
  end

  // pointers
  logic [3:0] count_next;
  logic       pointer_clk;

  assign count_next = count + 4'(push_first) + 4'(push_second) - 4'(pop);

  clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (push_first || push_second || pop || accept || rst),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (rst) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 4'd0;
      done <= 4'd0;
    end else begin
      write_pointer <= write_pointer + 3'(push_first) + 3'(push_second);
      read_pointer <= read_pointer + 3'(pop);
      count <= count_next;
      if (pop)
        done <= 4'd0;
      else if (accept)
        done <= done | lowest;
    end
  end

  // hits of the current segment
  logic count_clk;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (accept || rst),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst || remaining == 4'd0)
      segment_hits <= 15'd0;
    else
      segment_hits <= segment_hits + 15'd1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      hold_issue <= 1'b0;
    else
      hold_issue <= count_next > 4'(DEPTH - RESERVE);
  end

endmodule
