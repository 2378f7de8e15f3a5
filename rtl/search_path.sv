module search_path #(parameter int LANES = 4) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 bank_write_valid,
  input  logic [2:0]           bank_write_bank,
  input  logic [7:0]           bank_write_address,
  input  logic [63:0]          bank_write_data,
  output logic                 bank_write_accept,
  input  logic [1:0]           slot_landed,
  input  logic [19:0]          slot_segment,
  output logic [1:0]           slot_release,
  input  logic                 hold_issue,
  output logic [LANES*128-1:0] lane_words,
  output logic [LANES*12-1:0]  lane_offsets,
  output logic [LANES-1:0]     lane_valid,
  output logic                 slot_valid,
  output logic [3:0]           slot_position,
  output logic [9:0]           slot_group,
  output logic                 slot_segment_first,
  output logic                 slot_segment_last,
  output logic [9:0]           slot_segment_number,
  output logic                 slot_bank_slot
);

  logic                 write_bank_busy;
  logic [7:0]           read_enable;
  logic [63:0]          read_address;
  logic [511:0]         read_data;
  logic [127:0]         write_select;
  logic [2*LANES*4-1:0] read_select;

  gather_scheduler #(.LANES(LANES)) u_gather_scheduler (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .slot_landed         (slot_landed),
    .slot_segment        (slot_segment),
    .slot_release        (slot_release),
    .hold_issue          (hold_issue),
    .write_bank          (bank_write_bank),
    .write_bank_busy     (write_bank_busy),
    .read_enable         (read_enable),
    .read_address        (read_address),
    .write_select        (write_select),
    .read_select         (read_select),
    .lane_offsets        (lane_offsets),
    .lane_valid          (lane_valid),
    .slot_valid          (slot_valid),
    .slot_position       (slot_position),
    .slot_group          (slot_group),
    .slot_segment_first  (slot_segment_first),
    .slot_segment_last   (slot_segment_last),
    .slot_segment_number (slot_segment_number),
    .slot_bank_slot      (slot_bank_slot)
  );

  power_banks u_power_banks (
    .clk             (clk),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .write_valid     (bank_write_valid),
    .write_bank_busy (write_bank_busy),
    .write_bank      (bank_write_bank),
    .write_address   (bank_write_address),
    .write_data      (bank_write_data),
    .write_accept    (bank_write_accept),
    .read_data       (read_data)
  );

  // lane l reads its first word on port 2l and its second on port 2l + 1
  operand_file #(.PORTS(2 * LANES)) u_operand_file (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .write_select (write_select),
    .write_data   (read_data),
    .read_select  (read_select),
    .read_data    (lane_words)
  );

endmodule
