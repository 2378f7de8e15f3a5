module gather_scheduler #(parameter int LANES = 4) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic [1:0]               slot_landed,
  input  logic [19:0]              slot_segment,
  output logic [1:0]               slot_release,
  input  logic                     hold_issue,
  input  logic [2:0]               write_bank,
  output logic                     write_bank_busy,
  output logic [7:0]               read_enable,
  output logic [63:0]              read_address,
  output logic [127:0]             write_select,
  output logic [2*LANES*4-1:0]     read_select,
  output logic [LANES*12-1:0]      lane_offsets,
  output logic [LANES-1:0]         lane_valid,
  output logic                     slot_valid,
  output logic [3:0]               slot_position,
  output logic [9:0]               slot_group,
  output logic                     slot_segment_first,
  output logic                     slot_segment_last,
  output logic [9:0]               slot_segment_number,
  output logic                     slot_bank_slot
);

  localparam int REQUESTS = 2 * LANES;
  localparam int ENTRIES = 16;
  localparam int BANKS = 8;
  localparam bit SHARED = LANES > 4;

  function automatic logic [3:0] encode(input logic [ENTRIES-1:0] onehot);
    logic [3:0] index;
    index = '0;
    for (int e = 0; e < ENTRIES; e++)
      if (onehot[e])
        index = index | 4'(e);
    return index;
  endfunction

  // bits sorted ones first by an odd-even merge network, so bit k - 1 says "at least k"
  function automatic logic [7:0] sorted_8(input logic [7:0] bits);
    logic [7:0] value;
    value = bits;
    for (int p = 1; p < 8; p = 2 * p)
      for (int k = p; k >= 1; k = k / 2)
        for (int j = k % p; j + k < 8; j = j + 2 * k)
          for (int i = 0; i < k; i++)
            if (i + j + k < 8 && (i + j) / (2 * p) == (i + j + k) / (2 * p)) begin
              logic high;
              logic low;
              high = value[i + j] | value[i + j + k];
              low = value[i + j] & value[i + j + k];
              value[i + j] = high;
              value[i + j + k] = low;
            end
    return value;
  endfunction

  // at least k of 16 bits for k = 1 .. 8, from the sorted halves
  function automatic logic [7:0] at_least(input logic [15:0] bits);
    logic [8:0] low;
    logic [8:0] high;
    logic [7:0] count;
    low = {sorted_8(bits[7:0]), 1'b1};
    high = {sorted_8(bits[15:8]), 1'b1};
    for (int k = 1; k <= 8; k++) begin
      count[k-1] = 1'b0;
      for (int i = 0; i <= k; i++)
        if (low[i] && high[k-i])
          count[k-1] = 1'b1;
    end
    return count;
  endfunction

  function automatic logic [7:0] bank_onehot(input logic [2:0] bank);
    logic [7:0] onehot;
    onehot = '0;
    onehot[bank] = 1'b1;
    return onehot;
  endfunction

  function automatic logic [7:0] exactly(input logic [7:0] sorted);
    logic [7:0] onehot;
    onehot[0] = !sorted[0];
    for (int r = 1; r < 8; r++)
      onehot[r] = sorted[r-1] && !sorted[r];
    return onehot;
  endfunction

  logic dispatch;
  logic load_a;
  logic load_b;
  logic a_valid;
  logic b_valid;

  assign load_a = dispatch || !a_valid;
  assign load_b = load_a || !b_valid;

  // slot descriptors
  logic                        generator_valid;
  logic [9:0]                  generator_group;
  logic [3:0]                  generator_position;
  logic                        generator_bank_slot;
  logic                        generator_first;
  logic                        generator_last;
  logic [REQUESTS*10-1:0]      generator_word;
  logic [REQUESTS-1:0]         generator_request;
  logic [REQUESTS-1:0]         generator_previous;
  logic [REQUESTS-1:0]         generator_keep;
  logic [LANES-1:0]            generator_lane_valid;
  logic [LANES*12-1:0]         generator_lane_offsets;

  slot_generator #(.LANES(LANES)) u_slot_generator (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .ready        (load_b),
    .valid        (generator_valid),
    .group        (generator_group),
    .position     (generator_position),
    .bank_slot    (generator_bank_slot),
    .first        (generator_first),
    .last         (generator_last),
    .word         (generator_word),
    .request      (generator_request),
    .previous     (generator_previous),
    .keep         (generator_keep),
    .lane_valid   (generator_lane_valid),
    .lane_offsets (generator_lane_offsets)
  );

  // next slot, prefetched
  logic [9:0]                  b_group;
  logic [3:0]                  b_position;
  logic                        b_bank_slot;
  logic                        b_first;
  logic                        b_last;
  logic [REQUESTS*10-1:0]      b_word;
  logic [REQUESTS-1:0]         b_request;
  logic [REQUESTS-1:0]         b_previous;
  logic [REQUESTS-1:0]         b_keep;
  logic [LANES-1:0]            b_lane_valid;
  logic [LANES*12-1:0]         b_lane_offsets;
  logic [BANKS-1:0]            b_bank [REQUESTS];
  logic                        b_clk;

  clock_gate u_b_gate (.clk(clk), .enable(load_b | rst), .test_enable(scan_en), .gated_clk(b_clk));

  always_ff @(posedge b_clk) begin
    b_group <= generator_group;
    b_position <= generator_position;
    b_bank_slot <= generator_bank_slot;
    b_first <= generator_first;
    b_last <= generator_last;
    b_word <= generator_word;
    b_request <= generator_request;
    b_previous <= generator_previous;
    b_keep <= generator_keep;
    b_lane_valid <= generator_lane_valid;
    b_lane_offsets <= generator_lane_offsets;
    for (int k = 0; k < REQUESTS; k++)
      b_bank[k] <= bank_onehot(generator_word[10*k +: 3]);
    if (rst)
      b_valid <= 1'b0;
    else
      b_valid <= generator_valid;
  end

  // slot being dispatched
  logic [9:0]                  a_group;
  logic [3:0]                  a_position;
  logic                        a_bank_slot;
  logic                        a_first;
  logic                        a_last;
  logic [REQUESTS*10-1:0]      a_word;
  logic [REQUESTS-1:0]         a_request;
  logic [REQUESTS-1:0]         a_keep;
  logic [LANES-1:0]            a_lane_valid;
  logic [LANES*12-1:0]         a_lane_offsets;
  logic [BANKS-1:0]            a_bank [REQUESTS];
  logic                        a_clk;

  clock_gate u_a_gate (.clk(clk), .enable(load_a | rst), .test_enable(scan_en), .gated_clk(a_clk));

  always_ff @(posedge a_clk) begin
    a_group <= b_group;
    a_position <= b_position;
    a_bank_slot <= b_bank_slot;
    a_first <= b_first;
    a_last <= b_last;
    a_word <= b_word;
    a_request <= b_request;
    a_keep <= b_keep;
    a_lane_valid <= b_lane_valid;
    a_lane_offsets <= b_lane_offsets;
    for (int k = 0; k < REQUESTS; k++)
      a_bank[k] <= b_bank[k];
    if (rst)
      a_valid <= 1'b0;
    else
      a_valid <= b_valid;
  end

  // operand file state; a fetch reaches the tags a cycle after its issue
  logic [10:0]         entry_tag [ENTRIES];
  logic [ENTRIES-1:0]  entry_valid;
  logic [ENTRIES-1:0]  entry_keep;
  logic [ENTRIES-1:0]  entry_parity;
  logic [ENTRIES-1:0]  entry_same;

  logic [10:0]         pending_tag [BANKS];
  logic [BANKS-1:0]    pending_keep;
  logic [BANKS-1:0]    pending_parity;
  logic [BANKS-1:0]    pending_same;
  logic [BANKS-1:0]    pending_fresh;
  logic [ENTRIES-1:0]  pending_allocated;

  // last cycle's fetches land in their entries, by the bank select decoded at issue
  logic [BANKS-1:0]    landing [ENTRIES];
  logic [ENTRIES-1:0]  landing_any;
  logic [10:0]         landing_tag [ENTRIES];
  logic [ENTRIES-1:0]  landing_dead;
  logic [ENTRIES-1:0]  landing_fresh;
  logic [ENTRIES-1:0]  live_valid;
  logic [ENTRIES-1:0]  live_keep;
  logic [ENTRIES-1:0]  live_parity;
  logic [ENTRIES-1:0]  live_same;
  logic [ENTRIES-1:0]  live_slot;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      landing_any[e] = pending_allocated[e];
      landing_tag[e] = '0;
      for (int b = 0; b < BANKS; b++)
        if (landing[e][b])
          landing_tag[e] = landing_tag[e] | pending_tag[b];
      landing_fresh[e] = (landing[e] & pending_fresh) != '0;
      live_valid[e] = entry_valid[e] && !landing_dead[e];
      live_keep[e] = landing_any[e] ? (landing[e] & pending_keep) != '0 : entry_keep[e];
      live_parity[e] = landing_any[e] ? (landing[e] & pending_parity) != '0 : entry_parity[e];
      live_same[e] = landing_any[e] ? (landing[e] & pending_same) != '0 : entry_same[e];
      live_slot[e] = landing_any[e] ? landing_tag[e][10] : entry_tag[e][10];
    end
  end

  // tag match; a word fetched last cycle matches by the flag set at its issue
  logic                landed_a;
  logic                landed_b;
  logic [REQUESTS-1:0] a_fetched;
  logic [REQUESTS-1:0] b_fetched;
  logic [ENTRIES-1:0]  a_match [REQUESTS];
  logic [REQUESTS-1:0] a_hit;
  logic [REQUESTS-1:0] b_hit;
  logic [REQUESTS-1:0] a_miss;
  logic [REQUESTS-1:0] b_miss;
  logic [REQUESTS-1:0] b_waiting;
  logic [ENTRIES-1:0]  a_used;
  logic [ENTRIES-1:0]  b_used;
  logic [ENTRIES-1:0]  b_prefetched;
  logic [ENTRIES-1:0]  c_prefetched;
  logic [ENTRIES-1:0]  a_protect;
  logic [ENTRIES-1:0]  b_protect;

  assign landed_a = a_valid && slot_landed[a_bank_slot];
  assign landed_b = b_valid && slot_landed[b_bank_slot];

  // tags as they stand next cycle, matched a cycle early against the slots that will be in place;
  // stored_valid marks valid entries that are not being overwritten
  logic [10:0]         next_tag [ENTRIES];
  logic [ENTRIES-1:0]  stored_valid;
  logic [ENTRIES-1:0]  a_stored [REQUESTS];
  logic [ENTRIES-1:0]  b_stored [REQUESTS];

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      next_tag[e] = landing_any[e] ? landing_tag[e] : entry_tag[e];
    end
  end

  function automatic logic [ENTRIES-1:0] upcoming(input logic [10:0] key);
    logic [ENTRIES-1:0] found;
    for (int e = 0; e < ENTRIES; e++)
      found[e] = next_tag[e] == key;
    return found;
  endfunction

  function automatic logic [ENTRIES-1:0] landing_entries(input logic [BANKS-1:0] banks);
    logic [ENTRIES-1:0] found;
    for (int e = 0; e < ENTRIES; e++)
      found[e] = (landing[e] & banks) != '0;
    return found;
  endfunction

  always_comb begin
    logic [ENTRIES-1:0] b_found;
    logic [BANKS-1:0] b_fetched_banks;
    logic [ENTRIES-1:0] b_ahead_found;
    logic [BANKS-1:0] b_ahead_fetched;

    a_used = '0;
    b_found = '0;
    b_fetched_banks = '0;
    b_ahead_found = '0;
    b_ahead_fetched = '0;
    c_prefetched = '0;
    for (int k = 0; k < REQUESTS; k++) begin
      logic [BANKS-1:0] a_banks;
      logic [BANKS-1:0] b_banks;

      a_banks = a_fetched[k] ? a_bank[k] : '0;
      b_banks = b_fetched[k] ? b_bank[k] : '0;
      a_match[k] = (a_stored[k] & stored_valid) | landing_entries(a_banks);
      a_hit[k] = (a_stored[k] & stored_valid) != '0 || a_fetched[k];
      b_hit[k] = (b_stored[k] & stored_valid) != '0 || b_fetched[k];

      a_miss[k] = landed_a && a_request[k] && !a_hit[k];
      b_miss[k] = landed_b && b_request[k] && !b_previous[k] && !b_hit[k];
      b_waiting[k] = b_valid && b_request[k] && b_previous[k] && !b_hit[k];
      if (a_valid && a_request[k])
        a_used = a_used | a_match[k];
      if (b_valid && b_request[k]) begin
        b_found = b_found | (b_stored[k] & stored_valid);
        b_fetched_banks = b_fetched_banks | b_banks;
        if (!b_previous[k]) begin
          b_ahead_found = b_ahead_found | (b_stored[k] & stored_valid);
          b_ahead_fetched = b_ahead_fetched | b_banks;
        end
      end
      if (generator_valid && generator_request[k] && !generator_previous[k])
        c_prefetched = c_prefetched | (upcoming({generator_bank_slot, generator_word[10*k +: 10]}) & live_valid);
    end
    b_used = b_found | landing_entries(b_fetched_banks);
    b_prefetched = b_ahead_found | landing_entries(b_ahead_fetched);
  end

  logic [ENTRIES-1:0] next_a_stored [REQUESTS];
  logic [ENTRIES-1:0] next_b_stored [REQUESTS];

  always_comb begin
    for (int k = 0; k < REQUESTS; k++) begin
      logic [ENTRIES-1:0] a_upcoming;
      logic [ENTRIES-1:0] b_upcoming;
      logic [ENTRIES-1:0] c_upcoming;
      a_upcoming = upcoming({a_bank_slot, a_word[10*k +: 10]});
      b_upcoming = upcoming({b_bank_slot, b_word[10*k +: 10]});
      c_upcoming = upcoming({generator_bank_slot, generator_word[10*k +: 10]});
      next_a_stored[k] = load_a ? b_upcoming : a_upcoming;
      next_b_stored[k] = load_b ? c_upcoming : b_upcoming;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < REQUESTS; k++) begin
      a_stored[k] <= next_a_stored[k];
      b_stored[k] <= next_b_stored[k];
    end
  end

  // first miss on each bank, the dispatching slot first
  logic [REQUESTS-1:0] a_lead;
  logic [REQUESTS-1:0] b_lead;
  logic                a_conflict;

  always_comb begin
    for (int k = 0; k < REQUESTS; k++) begin
      a_lead[k] = a_miss[k];
      b_lead[k] = b_miss[k];
      for (int j = 0; j < k; j++) begin
        if (a_miss[j] && (a_bank[j] & a_bank[k]) != '0)
          a_lead[k] = 1'b0;
        if (b_miss[j] && (b_bank[j] & b_bank[k]) != '0)
          b_lead[k] = 1'b0;
      end
    end
  end

  always_comb begin
    a_conflict = 1'b0;
    for (int j = 0; j < REQUESTS; j++)
      for (int k = j + 1; k < REQUESTS; k++)
        if (a_miss[j] && a_miss[k] && (a_bank[j] & a_bank[k]) != '0)
          a_conflict = 1'b1;
  end

  // bank arbitration
  logic [BANKS-1:0]    a_fetch;
  logic [BANKS-1:0]    b_any;
  logic [BANKS-1:0]    b_fetch;
  logic [BANKS-1:0]    b_needs;
  logic [10:0]         fetch_tag [BANKS];
  logic [7:0]          read_tag [BANKS];
  logic [BANKS-1:0]    fetch_keep;
  logic [BANKS-1:0]    fetch_parity;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [9:0] a_pick;
      logic [9:0] b_pick;
      logic a_pick_keep;
      logic b_pick_keep;

      a_fetch[b] = 1'b0;
      b_any[b] = 1'b0;
      b_needs[b] = 1'b0;
      a_pick = '0;
      b_pick = '0;
      a_pick_keep = 1'b0;
      b_pick_keep = 1'b0;
      for (int k = 0; k < REQUESTS; k++) begin
        if (a_miss[k] && a_bank[k][b])
          a_fetch[b] = 1'b1;
        if (b_miss[k] && b_bank[k][b])
          b_any[b] = 1'b1;
        if (b_waiting[k] && b_bank[k][b])
          b_needs[b] = 1'b1;
        if (a_lead[k] && a_bank[k][b]) begin
          a_pick = a_pick | a_word[10*k +: 10];
          a_pick_keep = a_pick_keep | a_keep[k];
        end
        if (b_lead[k] && b_bank[k][b]) begin
          b_pick = b_pick | b_word[10*k +: 10];
          b_pick_keep = b_pick_keep | b_keep[k];
        end
      end

      b_fetch[b] = b_any[b] && !a_fetch[b];
      fetch_tag[b] = a_fetch[b] ? {a_bank_slot, a_pick} : {b_bank_slot, b_pick};
      read_tag[b][7] = (a_fetch[b] && a_bank_slot) || (b_fetch[b] && b_bank_slot);
      read_tag[b][6:0] = a_pick[9:3] | (b_fetch[b] ? b_pick[9:3] : '0);
      fetch_keep[b] = a_fetch[b] ? a_pick_keep : b_pick_keep;
      fetch_parity[b] = a_fetch[b] ? a_group[0] : b_group[0];
    end
  end

  // fetch order: the dispatching slot's banks, then the next slot's, each by bank
  logic [7:0] rank [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [BANKS-1:0] below;
      logic [BANKS-1:0] earlier;
      below = BANKS'((1 << b) - 1);
      if (a_fetch[b])
        earlier = a_fetch & below;
      else
        earlier = ((a_fetch | b_any) & below) | (a_fetch & ~below);
      rank[b] = exactly(sorted_8(earlier));
    end
  end

  // victim order: free or not kept, kept and used in this group, kept from the group before, then by index
  logic [ENTRIES-1:0] shared;
  logic [7:0]         victim [ENTRIES];

  always_comb begin
    logic [1:0] order [ENTRIES];
    logic [ENTRIES-1:0] protected_a;
    logic [ENTRIES-1:0] eligible;

    protected_a = a_protect | landing_fresh;
    for (int e = 0; e < ENTRIES; e++) begin
      shared[e] = SHARED && b_protect[e] && !protected_a[e];
      eligible[e] = (!protected_a[e] && !b_protect[e]) || shared[e];
      if (shared[e])
        order[e] = 2'd3;
      else if (!live_valid[e] || !live_keep[e])
        order[e] = 2'd0;
      else if (live_same[e])
        order[e] = 2'd1;
      else
        order[e] = 2'd2;
    end

    for (int e = 0; e < ENTRIES; e++) begin
      logic [ENTRIES-1:0] ahead;
      for (int j = 0; j < ENTRIES; j++)
        ahead[j] = eligible[j] && (order[j] < order[e] || (order[j] == order[e] && j < e));
      victim[e] = eligible[e] ? exactly(at_least(ahead)) : '0;
    end
  end

  // allocation; a bank's fetch takes the victim of its rank
  logic [BANKS-1:0]   issued;
  logic [ENTRIES-1:0] allocated;
  logic [ENTRIES-1:0] allocated_a;

  always_comb begin
    logic [7:0] fetches;
    logic [7:0] a_fetches;
    logic [7:0] exists_any;
    logic [7:0] exists_free;

    fetches = sorted_8(a_fetch | b_any);
    a_fetches = sorted_8(a_fetch);
    exists_any = '0;
    exists_free = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      allocated[e] = (victim[e] & (shared[e] ? a_fetches : fetches)) != '0;
      allocated_a[e] = (victim[e] & a_fetches) != '0;
      exists_any = exists_any | victim[e];
      if (!shared[e])
        exists_free = exists_free | victim[e];
    end

    for (int b = 0; b < BANKS; b++) begin
      if (!SHARED)
        issued[b] = a_fetch[b] || b_any[b];
      else if (a_fetch[b])
        issued[b] = (rank[b] & exists_any) != '0;
      else
        issued[b] = b_fetch[b] && (rank[b] & exists_free) != '0;
    end
  end

  // parity match with next cycle's group
  // dispatch arrives late, so it picks between two precomputed matches
  logic               next_group_parity;
  logic [ENTRIES-1:0] same_dispatched;
  logic [ENTRIES-1:0] same_held;

  assign next_group_parity = load_a ? b_group[0] : a_group[0];

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      same_dispatched[e] = a_used[e] ? a_group[0] == b_group[0] : live_parity[e] == b_group[0];
      same_held[e] = live_parity[e] == (a_valid ? a_group[0] : b_group[0]);
    end
  end

  // without shared entries every fetch is issued, which keeps the allocation out of the dispatch decision
  assign dispatch = landed_a && !hold_issue && !a_conflict && (!SHARED || (a_fetch & ~issued) == '0);

  assign read_enable = issued;

  // bank writes wait for a read on their bank
  always_comb begin
    logic [REQUESTS-1:0] a_there;
    logic [REQUESTS-1:0] b_there;
    for (int k = 0; k < REQUESTS; k++) begin
      a_there[k] = a_bank[k][write_bank];
      b_there[k] = b_bank[k][write_bank];
    end
    if (SHARED)
      write_bank_busy = issued[write_bank];
    else
      write_bank_busy = (a_miss & a_there) != '0 || (b_miss & b_there) != '0;
  end

  // this cycle's fetches, matched against the slots in place next cycle
  logic                release_slot;
  logic [REQUESTS-1:0] a_taken;
  logic [REQUESTS-1:0] b_taken;
  logic [REQUESTS-1:0] next_a_fetched;
  logic [REQUESTS-1:0] next_b_fetched;

  assign release_slot = dispatch && a_last;

  function automatic logic same_word(input logic slot_x, input logic [9:0] word_x, input logic slot_y, input logic [9:0] word_y);
    return slot_x == slot_y && word_x == word_y;
  endfunction

  // a lead is always issued without shared entries; reads of a released slot never count as fetched
  always_comb begin
    for (int j = 0; j < REQUESTS; j++) begin
      if (SHARED) begin
        a_taken[j] = a_lead[j] && (a_bank[j] & issued) != '0;
        b_taken[j] = b_lead[j] && (b_bank[j] & issued & ~a_fetch) != '0;
      end
      else begin
        a_taken[j] = a_lead[j];
        b_taken[j] = b_lead[j] && (b_bank[j] & a_fetch) == '0;
      end
    end

    for (int k = 0; k < REQUESTS; k++) begin
      logic a_from_a;
      logic b_from_a;
      logic c_from_a;
      logic a_from_b;
      logic b_from_b;
      logic c_from_b;
      a_from_a = 1'b0;
      b_from_a = 1'b0;
      c_from_a = 1'b0;
      a_from_b = 1'b0;
      b_from_b = 1'b0;
      c_from_b = 1'b0;
      for (int j = 0; j < REQUESTS; j++) begin
        if (a_taken[j] && same_word(a_bank_slot, a_word[10*k +: 10], a_bank_slot, a_word[10*j +: 10]))
          a_from_a = 1'b1;
        if (b_taken[j] && same_word(a_bank_slot, a_word[10*k +: 10], b_bank_slot, b_word[10*j +: 10]))
          a_from_b = 1'b1;
        if (a_taken[j] && same_word(b_bank_slot, b_word[10*k +: 10], a_bank_slot, a_word[10*j +: 10]))
          b_from_a = 1'b1;
        if (b_taken[j] && same_word(b_bank_slot, b_word[10*k +: 10], b_bank_slot, b_word[10*j +: 10]))
          b_from_b = 1'b1;
        if (a_taken[j] && same_word(generator_bank_slot, generator_word[10*k +: 10], a_bank_slot, a_word[10*j +: 10]))
          c_from_a = 1'b1;
        if (b_taken[j] && same_word(generator_bank_slot, generator_word[10*k +: 10], b_bank_slot, b_word[10*j +: 10]))
          c_from_b = 1'b1;
      end
      if (load_a)
        next_a_fetched[k] = (b_from_a && !release_slot) || b_from_b;
      else
        next_a_fetched[k] = (a_from_a && !release_slot) || a_from_b;
      if (load_b)
        next_b_fetched[k] = (c_from_a && !release_slot) || c_from_b;
      else
        next_b_fetched[k] = (b_from_a && !release_slot) || b_from_b;
    end
  end

  // zero on a bank without a read, so the bank can OR in its write address
  always_comb begin
    for (int b = 0; b < BANKS; b++)
      if (SHARED)
        read_address[8*b +: 8] = issued[b] ? {fetch_tag[b][10], fetch_tag[b][9:3]} : '0;
      else
        read_address[8*b +: 8] = read_tag[b];
  end

  always_ff @(posedge clk) begin
    pending_keep <= fetch_keep;
    pending_parity <= fetch_parity;
    pending_same <= fetch_keep & ~(fetch_parity ^ {BANKS{next_group_parity}});
    pending_fresh <= load_a ? b_fetch | (a_fetch & b_needs) : '1;
    for (int b = 0; b < BANKS; b++)
      pending_tag[b] <= fetch_tag[b];
    if (rst) begin
      pending_allocated <= '0;
      landing_dead <= '0;
      a_fetched <= '0;
      b_fetched <= '0;
    end
    else begin
      pending_allocated <= allocated;
      landing_dead <= allocated_a & {ENTRIES{release_slot}};
      a_fetched <= next_a_fetched;
      b_fetched <= next_b_fetched;
    end
  end

  // entry write selects, one per bank and entry
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++)
      for (int b = 0; b < BANKS; b++)
        if (rst)
          landing[e][b] <= 1'b0;
        else
          landing[e][b] <= issued[b] && (rank[b] & victim[e]) != '0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      a_protect <= '0;
      b_protect <= '0;
    end
    else begin
      a_protect <= load_a ? b_used : a_used;
      b_protect <= load_b ? c_prefetched : b_prefetched;
    end
  end

  // tag update
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic tag_clk;
    logic [10:0] tag;

    clock_gate u_tag_gate (.clk(clk), .enable(landing_any[e] | rst), .test_enable(scan_en), .gated_clk(tag_clk));

    always_ff @(posedge tag_clk)
      tag <= landing_tag[e];

    assign entry_tag[e] = tag;
  end

  // entry state; a release frees the entries of the released slot
  logic [ENTRIES-1:0] next_keep;
  logic [ENTRIES-1:0] next_parity;
  logic [ENTRIES-1:0] next_valid;
  logic [ENTRIES-1:0] next_stored_valid;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      logic used_keep;
      logic kept;

      used_keep = 1'b0;
      for (int k = 0; k < REQUESTS; k++)
        if (a_request[k] && a_match[k][e] && a_keep[k])
          used_keep = 1'b1;

      next_keep[e] = live_keep[e];
      next_parity[e] = live_parity[e];
      if (dispatch && a_used[e]) begin
        next_keep[e] = used_keep;
        next_parity[e] = a_group[0];
      end
      kept = live_valid[e] && !(release_slot && live_slot[e] == a_bank_slot);
      next_valid[e] = allocated[e] || kept;
      next_stored_valid[e] = kept && !allocated[e];
    end
  end

  always_ff @(posedge clk) begin
    entry_keep <= next_keep;
    entry_parity <= next_parity;
    entry_same <= dispatch ? same_dispatched : same_held;
    if (rst) begin
      entry_valid <= '0;
      stored_valid <= '0;
    end
    else begin
      entry_valid <= next_valid;
      stored_valid <= next_stored_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      slot_release <= '0;
    else
      slot_release <= {release_slot && a_bank_slot, release_slot && !a_bank_slot};
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++)
      write_select[8*e +: 8] = landing[e];
  end

  // issue stage
  logic                    issue_valid;
  logic [9:0]              issue_group;
  logic [3:0]              issue_position;
  logic                    issue_bank_slot;
  logic                    issue_first;
  logic                    issue_last;
  logic [9:0]              issue_segment;
  logic [LANES-1:0]        issue_lane_valid;
  logic [LANES*12-1:0]     issue_lane_offsets;
  logic [REQUESTS-1:0]     issue_hit;
  logic [3:0]              issue_hit_entry [REQUESTS];
  logic [2:0]              issue_bank [REQUESTS];

  always_ff @(posedge clk) begin
    if (rst)
      issue_valid <= 1'b0;
    else
      issue_valid <= dispatch;
  end

  always_ff @(posedge clk) begin
    issue_group <= a_group;
    issue_position <= a_position;
    issue_bank_slot <= a_bank_slot;
    issue_first <= a_first;
    issue_last <= a_last;
    issue_segment <= a_bank_slot ? slot_segment[19:10] : slot_segment[9:0];
    issue_lane_valid <= dispatch ? a_lane_valid : '0;
    issue_lane_offsets <= a_lane_offsets;
    for (int k = 0; k < REQUESTS; k++) begin
      issue_hit[k] <= a_hit[k];
      issue_hit_entry[k] <= encode(a_match[k]);
      issue_bank[k] <= a_word[10*k +: 3];
    end
  end

  // bank stage: a missed word's entry is the one its bank writes now
  logic [3:0] next_read_select [REQUESTS];

  always_comb begin
    for (int k = 0; k < REQUESTS; k++) begin
      logic [ENTRIES-1:0] column;
      for (int e = 0; e < ENTRIES; e++)
        column[e] = write_select[8*e + int'(issue_bank[k])];
      next_read_select[k] = issue_hit[k] ? issue_hit_entry[k] : encode(column);
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      slot_valid <= 1'b0;
    else
      slot_valid <= issue_valid;
  end

  always_ff @(posedge clk) begin
    slot_group <= issue_group;
    slot_position <= issue_position;
    slot_bank_slot <= issue_bank_slot;
    slot_segment_first <= issue_first;
    slot_segment_last <= issue_last;
    slot_segment_number <= issue_segment;
    lane_valid <= issue_valid ? issue_lane_valid : '0;
    lane_offsets <= issue_lane_offsets;
    for (int k = 0; k < REQUESTS; k++)
      read_select[4*k +: 4] <= next_read_select[k];
  end

endmodule
