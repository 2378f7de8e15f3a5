module lane_combiner #(
  parameter int LANES = 4,
  localparam int WIDTH = $clog2(LANES * 65535 + 1)
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 slot_valid,
  input  logic [3:0]           slot_position,
  input  logic [9:0]           slot_group,
  input  logic                 slot_segment_last,
  input  logic [9:0]           slot_segment_number,
  input  logic                 slot_bank_slot,
  input  logic [LANES*64-1:0]  lane_powers,
  output logic                 group_start,
  output logic                 first_valid,
  output logic [2:0]           first_stage,
  output logic                 second_valid,
  output logic [2:0]           second_stage,
  output logic [9:0]           group,
  output logic                 segment_last,
  output logic [9:0]           segment_number,
  output logic                 bank_slot,
  output logic [4*WIDTH-1:0]   total,
  output logic [4*WIDTH-1:0]   first_part,
  output logic [4*WIDTH-1:0]   second_part
);

  // stage n ends after item 2 << n of the group
  function automatic int boundary_slot(int stage);
    return ((2 << stage) - 1) / LANES;
  endfunction

  // lanes past item 31 carry zero, so the 32-harmonic sum is the whole slot
  function automatic int boundary_lanes(int stage);
    if (stage == 4)
      return LANES;
    return (2 << stage) - boundary_slot(stage) * LANES;
  endfunction

  function automatic bit second_in_slot(int stage);
    return stage > 0 && boundary_slot(stage - 1) == boundary_slot(stage);
  endfunction

  function automatic bit second_partial();
    for (int n = 0; n < 5; n++)
      if (second_in_slot(n) && boundary_lanes(n) < LANES)
        return 1'b1;
    return 1'b0;
  endfunction

  // with a single second stage its threshold select folds to a constant
  function automatic int second_stage_default();
    for (int n = 0; n < 5; n++)
      if (second_in_slot(n))
        return n;
    return 0;
  endfunction

  // boundary decode
  logic             first_valid_next;
  logic [2:0]       first_stage_next;
  logic [LANES-1:0] first_mask_next;
  logic             second_valid_next;
  logic [2:0]       second_stage_next;
  logic [LANES-1:0] second_mask_next;

  always_comb begin
    first_valid_next = 1'b0;
    first_stage_next = 3'd0;
    first_mask_next = '1;
    second_valid_next = 1'b0;
    second_stage_next = 3'(second_stage_default());
    second_mask_next = '1;

    for (int n = 0; n < 5; n++) begin
      if (slot_position == 4'(boundary_slot(n))) begin
        if (second_in_slot(n)) begin
          second_valid_next = slot_valid;
          second_stage_next = 3'(n);
          for (int l = 0; l < LANES; l++)
            if (l >= boundary_lanes(n))
              second_mask_next[l] = 1'b0;
        end else begin
          first_valid_next = slot_valid;
          first_stage_next = 3'(n);
          for (int l = 0; l < LANES; l++)
            if (l >= boundary_lanes(n))
              first_mask_next[l] = 1'b0;
        end
      end
    end
  end

  // lane stage
  logic             lane_group_start;
  logic             lane_first_valid;
  logic [2:0]       lane_first_stage;
  logic [LANES-1:0] lane_first_mask;
  logic             lane_second_valid;
  logic [2:0]       lane_second_stage;
  logic [LANES-1:0] lane_second_mask;
  logic [9:0]       lane_group;
  logic             lane_segment_last;
  logic [9:0]       lane_segment_number;
  logic             lane_bank_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_group_start <= 1'b0;
      lane_first_valid <= 1'b0;
      lane_second_valid <= 1'b0;
      lane_segment_last <= 1'b0;
    end else begin
      lane_group_start <= slot_valid && slot_position == 4'd0;
      lane_first_valid <= first_valid_next;
      lane_second_valid <= second_valid_next;
      lane_segment_last <= slot_valid && slot_segment_last;
    end
  end

  always_ff @(posedge clk) begin
    lane_first_stage <= first_stage_next;
    lane_first_mask <= first_mask_next;
    lane_second_stage <= second_stage_next;
    lane_second_mask <= second_mask_next;
    lane_group <= slot_group;
    lane_segment_number <= slot_segment_number;
    lane_bank_slot <= slot_bank_slot;
  end

  // the accumulator clears its sums while a group's first slot is combined
  assign group_start = lane_group_start;

  // carry-save reduction of the lanes, then a single carry-propagate add
  function automatic logic [WIDTH-1:0] lane_sum(logic [LANES-1:0][WIDTH-1:0] values);
    logic [LANES-1:0][WIDTH-1:0] terms;
    logic [WIDTH-1:0]            a;
    logic [WIDTH-1:0]            b;
    logic [WIDTH-1:0]            c;
    int count;
    int kept;
    int t;

    terms = values;
    count = LANES;
    while (count > 2) begin
      kept = 0;
      t = 0;
      while (t + 2 < count) begin
        a = terms[t];
        b = terms[t + 1];
        c = terms[t + 2];
        terms[kept] = a ^ b ^ c;
        terms[kept + 1] = ((a & b) | (a & c) | (b & c)) << 1;
        kept += 2;
        t += 3;
      end
      while (t < count) begin
        terms[kept] = terms[t];
        kept += 1;
        t += 1;
      end
      count = kept;
    end
    return terms[0] + terms[1];
  endfunction

  // sums per index
  logic [WIDTH-1:0] total_next [4];
  logic [WIDTH-1:0] first_next [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [LANES-1:0][WIDTH-1:0] all_lanes;
      logic [LANES-1:0][WIDTH-1:0] first_lanes;

      for (int l = 0; l < LANES; l++) begin
        all_lanes[l] = WIDTH'(lane_powers[64*l + 16*i +: 16]);
        first_lanes[l] = lane_first_mask[l] ? all_lanes[l] : '0;
      end
      total_next[i] = lane_sum(all_lanes);
      first_next[i] = lane_sum(first_lanes);
    end
  end

  if (second_partial()) begin : second_sum
    logic [WIDTH-1:0] second_next [4];

    always_comb begin
      for (int i = 0; i < 4; i++) begin
        logic [LANES-1:0][WIDTH-1:0] second_lanes;

        for (int l = 0; l < LANES; l++)
          second_lanes[l] = lane_second_mask[l] ? WIDTH'(lane_powers[64*l + 16*i +: 16]) : '0;
        second_next[i] = lane_sum(second_lanes);
      end
    end

    always_ff @(posedge clk) begin
      for (int i = 0; i < 4; i++)
        second_part[WIDTH*i +: WIDTH] <= second_next[i];
    end
  end else begin : second_total
    // every second boundary closes its slot
    assign second_part = total;
  end

  // combine stage
  always_ff @(posedge clk) begin
    if (rst) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      segment_last <= 1'b0;
    end else begin
      first_valid <= lane_first_valid;
      second_valid <= lane_second_valid;
      segment_last <= lane_segment_last;
    end
  end

  always_ff @(posedge clk) begin
    first_stage <= lane_first_stage;
    second_stage <= lane_second_stage;
    group <= lane_group;
    segment_number <= lane_segment_number;
    bank_slot <= lane_bank_slot;
    for (int i = 0; i < 4; i++) begin
      total[WIDTH*i +: WIDTH] <= total_next[i];
      first_part[WIDTH*i +: WIDTH] <= first_next[i];
    end
  end

endmodule
