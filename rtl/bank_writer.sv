module bank_writer (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic        word_first,
  input  logic        word_land,
  input  logic [9:0]  word_segment,
  input  logic        word_reserve,
  output logic        word_space,
  output logic        bank_write_valid,
  output logic [2:0]  bank_write_bank,
  output logic [7:0]  bank_write_address,
  output logic [63:0] bank_write_data,
  input  logic        bank_write_accept,
  output logic [1:0]  slot_landed,
  output logic [19:0] slot_segment,
  input  logic [1:0]  slot_release
);

  localparam int DEPTH = 4;

  // words wait here for an idle bank, and the scaler reserves an entry before it reads a bin pair

  logic [63:0] entry_data [DEPTH];
  logic        entry_first [DEPTH];
  logic        entry_land [DEPTH];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;
  logic [2:0]  credits;
  logic        taken;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        entry_clk;
    logic [63:0] data;
    logic        first;
    logic        land;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((word_valid && write_pointer == 2'(e)) || rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= word_data;
      first <= word_first;
      land <= word_land;
    end

    assign entry_data[e] = data;
    assign entry_first[e] = first;
    assign entry_land[e] = land;
  end

  // the read side counts a taken word one cycle late, so the accept reaches no pointer or counter
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      credits <= 3'(DEPTH);
    end else begin
      if (word_valid)
        write_pointer <= write_pointer + 2'd1;
      if (taken)
        read_pointer <= read_pointer + 2'd1;
      count <= count + 3'(word_valid) - 3'(taken);
      credits <= credits - 3'(word_reserve) + 3'(taken);
    end
  end

  assign word_space = credits != 3'd0;

  // one register holds the landing segment number, as at most one last word is between the scaler and the banks
  logic [9:0] land_segment;
  logic       land_clk;

  clock_gate u_land_gate (
    .clk         (clk),
    .enable      ((word_valid && word_land) || rst),
    .test_enable (scan_en),
    .gated_clk   (land_clk)
  );

  always_ff @(posedge land_clk) begin
    land_segment <= word_segment;
  end

  // next word, from registers only

  logic [1:0] head;
  logic       waiting;
  logic       ready;
  logic       load_slot;
  logic [9:0] load_index;
  logic [9:0] next_index;

  assign head = read_pointer + 2'(taken);
  assign waiting = count > 3'(taken);
  assign ready = waiting && !slot_landed[load_slot];
  assign next_index = entry_first[head] ? 10'd0 : load_index + 10'd1;

  // presented word, held until accepted and never loaded for a landed slot
  // the late accept only opens this gate and sets taken

  logic load;
  logic write_land;
  logic write_clk;

  assign load = ready && (bank_write_accept || !bank_write_valid);

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (load || rst),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (rst) begin
      load_slot <= 1'b0;
      load_index <= '0;
      bank_write_bank <= '0;
      bank_write_address <= '0;
    end else begin
      load_slot <= load_slot ^ entry_land[head];
      load_index <= next_index;
      bank_write_bank <= next_index[2:0];
      bank_write_address <= {load_slot, next_index[9:3]};
    end
    bank_write_data <= entry_data[head];
    write_land <= entry_land[head];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_write_valid <= 1'b0;
      taken <= 1'b0;
    end else begin
      bank_write_valid <= ready || (bank_write_valid && !bank_write_accept);
      taken <= load;
    end
  end

  // slot landing, one cycle after the last word is accepted

  logic [1:0] land_taken;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++)
      land_taken[s] <= !rst && bank_write_valid && bank_write_accept && write_land && bank_write_address[7] == s[0];
  end

  always_ff @(posedge clk) begin
    if (rst)
      slot_landed <= '0;
    else
      for (int s = 0; s < 2; s++) begin
        if (slot_release[s])
          slot_landed[s] <= 1'b0;
        if (land_taken[s])
          slot_landed[s] <= 1'b1;
      end
  end

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic       slot_clk;
    logic [9:0] segment;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (land_taken[s] || rst),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (rst)
        segment <= '0;
      else
        segment <= land_segment;
    end

    assign slot_segment[10*s +: 10] = segment;
  end

endmodule
