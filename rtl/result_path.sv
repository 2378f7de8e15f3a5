module result_path #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [LANES*128-1:0] lane_words,
  input  logic [LANES*12-1:0]  lane_offsets,
  input  logic [LANES-1:0]     lane_valid,
  input  logic                 slot_valid,
  input  logic [3:0]           slot_position,
  input  logic [9:0]           slot_group,
  input  logic                 slot_segment_first,
  input  logic                 slot_segment_last,
  input  logic [9:0]           slot_segment_number,
  input  logic                 slot_bank_slot,
  input  logic [104:0]         committed_thresholds,
  output logic                 hold_issue,
  output logic                 m_axis_tvalid,
  input  logic                 m_axis_tready,
  output logic [63:0]          m_axis_tdata,
  output logic                 m_axis_tlast,
  output logic                 record_sent,
  output logic                 segment_sent
);

  localparam int WIDTH = $clog2(LANES * 65535 + 1);

  // lanes
  logic [LANES*64-1:0] lane_powers;

  for (genvar l = 0; l < LANES; l++) begin : lane
    summing_lane u_lane (
      .clk     (clk),
      .words   (lane_words[128*l +: 128]),
      .offsets (lane_offsets[12*l +: 12]),
      .valid   (lane_valid[l] && slot_valid),
      .powers  (lane_powers[64*l +: 64])
    );
  end

  // combine
  logic               group_start;
  logic               first_valid;
  logic [2:0]         first_stage;
  logic               second_valid;
  logic [2:0]         second_stage;
  logic [9:0]         group;
  logic               segment_last;
  logic [9:0]         segment_number;
  logic               bank_slot;
  logic [4*WIDTH-1:0] total;
  logic [4*WIDTH-1:0] first_part;
  logic [4*WIDTH-1:0] second_part;

  lane_combiner #(
    .LANES (LANES)
  ) u_combiner (
    .clk                 (clk),
    .rst                 (rst),
    .slot_valid          (slot_valid),
    .slot_position       (slot_position),
    .slot_group          (slot_group),
    .slot_segment_last   (slot_segment_last),
    .slot_segment_number (slot_segment_number),
    .slot_bank_slot      (slot_bank_slot),
    .lane_powers         (lane_powers),
    .group_start         (group_start),
    .first_valid         (first_valid),
    .first_stage         (first_stage),
    .second_valid        (second_valid),
    .second_stage        (second_stage),
    .group               (group),
    .segment_last        (segment_last),
    .segment_number      (segment_number),
    .bank_slot           (bank_slot),
    .total               (total),
    .first_part          (first_part),
    .second_part         (second_part)
  );

  // accumulate and compare
  logic        hit_first_valid;
  logic [2:0]  hit_first_stage;
  logic [3:0]  hit_first;
  logic [83:0] hit_first_sums;
  logic        hit_second_valid;
  logic [2:0]  hit_second_stage;
  logic [3:0]  hit_second;
  logic [83:0] hit_second_sums;
  logic [9:0]  hit_group;
  logic        hit_segment_last;
  logic [9:0]  hit_segment_number;

  group_accumulator #(
    .LANES (LANES)
  ) u_accumulator (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .committed_thresholds (committed_thresholds),
    .slot_valid           (slot_valid),
    .slot_segment_first   (slot_segment_first),
    .slot_bank_slot       (slot_bank_slot),
    .group_start          (group_start),
    .first_valid          (first_valid),
    .first_stage          (first_stage),
    .second_valid         (second_valid),
    .second_stage         (second_stage),
    .group                (group),
    .segment_last         (segment_last),
    .segment_number       (segment_number),
    .bank_slot            (bank_slot),
    .total                (total),
    .first_part           (first_part),
    .second_part          (second_part),
    .hit_first_valid      (hit_first_valid),
    .hit_first_stage      (hit_first_stage),
    .hit_first            (hit_first),
    .hit_first_sums       (hit_first_sums),
    .hit_second_valid     (hit_second_valid),
    .hit_second_stage     (hit_second_stage),
    .hit_second           (hit_second),
    .hit_second_sums      (hit_second_sums),
    .hit_group            (hit_group),
    .hit_segment_last     (hit_segment_last),
    .hit_segment_number   (hit_segment_number)
  );

  // collect
  logic        record_valid;
  logic [45:0] record;
  logic        record_ready;

  hit_collector #(
    .LANES (LANES)
  ) u_collector (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .first_valid    (hit_first_valid),
    .first_stage    (hit_first_stage),
    .first_hits     (hit_first),
    .first_sums     (hit_first_sums),
    .second_valid   (hit_second_valid),
    .second_stage   (hit_second_stage),
    .second_hits    (hit_second),
    .second_sums    (hit_second_sums),
    .group          (hit_group),
    .segment_last   (hit_segment_last),
    .segment_number (hit_segment_number),
    .record_valid   (record_valid),
    .record         (record),
    .record_ready   (record_ready),
    .hold_issue     (hold_issue)
  );

  // queue and output
  logic        read_allowed;
  logic        read_valid;
  logic [45:0] read_data;

  hit_queue u_queue (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .write_valid  (record_valid),
    .write_data   (record),
    .write_ready  (record_ready),
    .read_allowed (read_allowed),
    .read_valid   (read_valid),
    .read_data    (read_data)
  );

  candidate_stream u_stream (
    .clk           (clk),
    .rst           (rst),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .in_valid      (read_valid),
    .in_data       (read_data),
    .read_allowed  (read_allowed),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .record_sent   (record_sent),
    .segment_sent  (segment_sent)
  );

endmodule
