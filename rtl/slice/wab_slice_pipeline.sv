// Slice lookup pipeline
module wab_slice_pipeline #(
  parameter  int TRACKER_ENTRIES = 32,
  localparam int INDEX_WIDTH     = $clog2(TRACKER_ENTRIES)
) (
  input  logic                              clk,
  input  logic                              rst_n,

  // Lookup queue
  input  logic                              lookup_available,
  input  logic                              lookup_write,
  input  logic [4:0]                        lookup_id,
  input  logic [1:0]                        lookup_sector,
  input  logic [7:0]                        lookup_set,
  input  logic [19:0]                       lookup_tag,
  output logic                              lookup_issue,
  output logic                              lookup_commit,
  output logic                              lookup_replay,

  // Tracker
  output logic [7:0]                        match_set,
  input  logic [TRACKER_ENTRIES-1:0]        set_match,
  input  logic [TRACKER_ENTRIES-1:0]        entry_valid,
  input  logic [TRACKER_ENTRIES-1:0][2:0]   entry_way,
  input  logic                              free_available,
  input  logic [INDEX_WIDTH-1:0]            free_index,
  output logic                              allocate,
  output logic [7:0]                        allocate_set,
  output logic [2:0]                        allocate_way,
  output logic [3:0]                        allocate_mask,
  output logic [19:0]                       allocate_tag,
  output logic [TRACKER_ENTRIES-1:0]        redirty_entry,
  output logic [3:0]                        redirty_sector,
  output logic                              release_valid,
  output logic [INDEX_WIDTH-1:0]            release_index,
  input  logic [3:0]                        release_redirty,
  input  logic                              clear_valid,
  input  logic [INDEX_WIDTH-1:0]            clear_index,
  input  logic [7:0]                        clear_set,
  input  logic [2:0]                        clear_way,
  input  logic [3:0]                        clear_mask,
  output logic                              clear_issue,

  // Packer
  input  logic                              slot_available,
  output logic                              pass_close,
  output logic                              hold_active,

  // Registered inputs
  input  logic                              age_hold,
  input  logic [2:0]                        age_threshold,
  input  logic                              read_credit,

  // Output pins
  output logic                              lk_rsp_valid,
  output logic [4:0]                        lk_rsp_id,
  output logic                              lk_rsp_hit,
  output logic [2:0]                        lk_rsp_way,
  output logic                              rd_valid,
  output logic [7:0]                        rd_set,
  output logic [2:0]                        rd_way,
  output logic                              sts_init_done,
  output logic [11:0]                       sts_dirty_lines
);

  typedef struct packed {
    logic [2:0]  age;
    logic [3:0]  dirty;
    logic        valid;
    logic [19:0] tag;
  } way_t;

  // Initialization and sweep state
  logic                        init_done_q;
  logic [6:0]                  init_row_q;
  logic [7:0]                  sweep_set_q;
  logic                        pass_nominated_q;

  // Held write
  logic                        hold_q;
  logic [7:0]                  held_set_q;
  logic                        hold_release;

  // Read credits and aging hold
  logic [2:0]                  credit_q;
  logic [3:0]                  hit_hold_q;
  logic                        aging_held;

  // L0
  logic                        visit_issue;
  logic [7:0]                  issue_set;

  // L1
  logic                        l1_valid;
  logic                        l1_lookup;
  logic                        l1_write;
  logic                        l1_visit;
  logic                        l1_clear;
  logic [7:0]                  l1_set;
  logic [19:0]                 l1_tag;
  logic [1:0]                  l1_sector;
  logic [4:0]                  l1_id;
  logic [INDEX_WIDTH-1:0]      l1_clear_index;
  logic [2:0]                  l1_clear_way;
  logic [3:0]                  l1_clear_mask;
  logic [7:0]                  l1_forward2;
  logic [7:0]                  l1_forward3;
  logic                        l1_same_set2;
  logic [TRACKER_ENTRIES-1:0]  l1_set_match;

  // L2
  logic                        l2_valid;
  logic [7:0]                  l2_set;
  logic [7:0]                  l2_way_write;
  logic                        l2_allocate;
  logic [2:0]                  l2_allocate_way;
  logic [INDEX_WIDTH-1:0]      l2_allocate_index;
  logic                        l2_dirty_increment;
  logic                        l2_dirty_decrement;
  logic [11:0]                 dirty_lines_q;

  // Rows
  logic [7:0][63:0]            rf_data;
  way_t [7:0][1:0]             rf_row;
  way_t [7:0][1:0]             l2_row;
  way_t [7:0][1:0]             l3_row;
  way_t [7:0][1:0]             row;
  way_t [7:0][1:0]             next_row;
  way_t [7:0]                  old_way;
  way_t [7:0]                  new_way;

  // L1 decisions
  logic [3:0]                  sector_bit;
  logic [7:0]                  tag_match;
  logic [7:0]                  read_match;
  logic [7:0]                  line_dirty;
  logic [7:0]                  new_line_dirty;
  logic [7:0]                  invalid;
  logic [7:0]                  first_invalid;
  logic [7:0]                  tracked;
  logic [7:0]                  clean_candidate;
  logic [7:0]                  dirty_candidate;
  logic [7:0]                  candidate;
  logic [7:0][2:0]             age;
  logic [7:0]                  pick;
  logic [7:0]                  allocate_select;
  logic [TRACKER_ENTRIES-1:0][7:0] track_match;
  logic                        can_allocate;
  logic                        write_hit;
  logic                        read_hit;
  logic                        hold_event;
  logic                        write_commit;
  logic                        read_hit_commit;
  logic [7:0]                  write_hit_way;
  logic [7:0]                  write_alloc_way;
  logic [7:0]                  read_hit_way;
  logic [7:0]                  clear_select;
  logic [3:0]                  clear_bits;
  logic                        aging;
  logic [7:0]                  way_write;
  logic [7:0]                  response_way;
  logic [2:0]                  response_way_index;
  logic                        nominate;
  logic                        pass_end;
  logic                        dirty_increment;
  logic                        dirty_decrement;

  // Initialize every tag row after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_done_q <= 1'b0;
      init_row_q <= '0;
    end else if (!init_done_q) begin
      init_row_q <= init_row_q + 7'd1;
      if (init_row_q == 7'd127) begin
        init_done_q <= 1'b1;
      end
    end
  end

  assign sts_init_done = init_done_q;

  // Issue in L0: clears, then lookups, then sweep visits
  assign clear_issue = init_done_q && clear_valid;
  assign lookup_issue = init_done_q && !clear_valid && !hold_q && lookup_available;
  assign visit_issue = init_done_q && !clear_valid && !lookup_issue;

  always_comb begin
    if (clear_valid) begin
      issue_set = clear_set;
    end else if (lookup_issue) begin
      issue_set = lookup_set;
    end else begin
      issue_set = sweep_set_q;
    end
  end

  assign match_set = issue_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_set_q <= '0;
    end else if (visit_issue) begin
      sweep_set_q <= sweep_set_q + 8'd1;
    end
  end

  // L1 register; a lookup behind a held write is squashed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l1_valid <= 1'b0;
      l1_lookup <= 1'b0;
      l1_write <= 1'b0;
      l1_visit <= 1'b0;
      l1_clear <= 1'b0;
    end else begin
      l1_valid <= init_done_q && !(lookup_issue && hold_event);
      l1_lookup <= lookup_issue && !hold_event;
      l1_write <= lookup_issue && !hold_event && lookup_write;
      l1_visit <= visit_issue;
      l1_clear <= clear_issue;
    end
  end

  always_ff @(posedge clk) begin
    l1_set <= issue_set;
    l1_tag <= lookup_tag;
    l1_sector <= lookup_sector;
    l1_id <= lookup_id;
    l1_clear_index <= clear_index;
    l1_clear_way <= clear_way;
    l1_clear_mask <= clear_mask;
    l1_forward2 <= {8{l1_valid && l1_set[7:1] == issue_set[7:1]}};
    l1_forward3 <= {8{l2_valid && l2_set[7:1] == issue_set[7:1]}};
    l1_same_set2 <= l1_valid && l1_set == issue_set;
    l1_set_match <= set_match;
  end

  // Tag register files, one per way
  for (genvar w = 0; w < 8; w++) begin : g_way
    logic        write_enable;
    logic [6:0]  write_row;
    logic [63:0] write_data;
    logic [63:0] write_mask;

    // Write zeros over full rows during initialization
    always_comb begin
      if (!init_done_q) begin
        write_enable = 1'b1;
        write_row = init_row_q;
        write_data = '0;
        write_mask = '1;
      end else begin
        write_enable = l2_way_write[w];
        write_row = l2_set[7:1];
        write_data = {4'b0, l2_row[w][1], 4'b0, l2_row[w][0]};
        write_mask = {4'b0, {28{l2_set[0]}}, 4'b0, {28{!l2_set[0]}}};
      end
    end

    wab_tag_rf u_tag_rf (
      .clk     (clk),
      .rd_en   (init_done_q),
      .rd_addr (issue_set[7:1]),
      .rd_data (rf_data[w]),
      .wr_en   (write_enable),
      .wr_addr (write_row),
      .wr_data (write_data),
      .wr_mask (write_mask)
    );

    assign rf_row[w][0] = rf_data[w][27:0];
    assign rf_row[w][1] = rf_data[w][59:32];
  end

  // Take rows written by L2 or L3, never the register file read of such a row
  // The forward selects are registered once for each way, so that each copy
  // drives only its own way's row selects.
  always_comb begin
    for (int w = 0; w < 8; w++) begin
      if (l1_forward2[w]) begin
        row[w] = l2_row[w];
      end else if (l1_forward3[w]) begin
        row[w] = l3_row[w];
      end else begin
        row[w] = rf_row[w];
      end
    end
  end

  // Ways of the set and what the tracker holds of them
  assign sector_bit = 4'b0001 << l1_sector;

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      old_way[w] = row[w][l1_set[0]];
      age[w] = old_way[w].age;
      line_dirty[w] = |old_way[w].dirty;
      invalid[w] = !old_way[w].valid;
      tag_match[w] = old_way[w].valid && old_way[w].tag == l1_tag;
      read_match[w] = tag_match[w] && |(old_way[w].dirty & sector_bit);
    end
  end

  // Entries matched in L0 and still valid, and the entry that the operation ahead allocated
  always_comb begin
    for (int e = 0; e < TRACKER_ENTRIES; e++) begin
      for (int w = 0; w < 8; w++) begin
        track_match[e][w] = l1_set_match[e] && entry_valid[e] && entry_way[e] == 3'(w);
        if (l1_same_set2 && l2_allocate && l2_allocate_index == INDEX_WIDTH'(e) && l2_allocate_way == 3'(w)) begin
          track_match[e][w] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    tracked = '0;
    for (int e = 0; e < TRACKER_ENTRIES; e++) begin
      tracked = tracked | track_match[e];
    end
  end

  // Way to allocate or nominate
  always_comb begin
    for (int w = 0; w < 8; w++) begin
      clean_candidate[w] = old_way[w].valid && !line_dirty[w] && !tracked[w] && old_way[w].age >= 3'd2;
      dirty_candidate[w] = old_way[w].valid && line_dirty[w] && !tracked[w] && old_way[w].age >= age_threshold;
    end
  end

  assign candidate = l1_visit ? dirty_candidate : clean_candidate;

  wab_slice_way_pick u_way_pick (
    .candidate (candidate),
    .age       (age),
    .pick      (pick)
  );

  assign first_invalid = invalid & (~invalid + 8'd1);
  assign allocate_select = |invalid ? first_invalid : pick;
  assign can_allocate = |invalid || |pick;

  // Lookup outcome
  assign write_hit = |tag_match;
  assign read_hit = |read_match;
  assign hold_event = l1_write && !write_hit && !can_allocate;
  assign write_commit = l1_write && !hold_event;
  assign read_hit_commit = l1_lookup && !l1_write && read_hit;
  assign lookup_commit = l1_lookup && !hold_event;
  assign lookup_replay = hold_event;

  assign write_hit_way = {8{l1_write && write_hit}} & tag_match;
  assign write_alloc_way = {8{l1_write && !write_hit}} & allocate_select;
  assign read_hit_way = {8{l1_lookup && !l1_write}} & read_match;
  assign clear_select = {8{l1_clear}} & (8'b1 << l1_clear_way);
  assign clear_bits = l1_clear_mask & ~release_redirty;
  assign aging = l1_visit && !aging_held;

  // Nominate only with a free entry, a free page slot and a read credit
  assign nominate = l1_visit && |pick && free_available && slot_available && credit_q != 3'd0;

  // Updated ways of the set
  always_comb begin
    for (int w = 0; w < 8; w++) begin
      new_way[w] = old_way[w];
      if (write_alloc_way[w]) begin
        new_way[w].tag = l1_tag;
        new_way[w].valid = 1'b1;
        new_way[w].dirty = sector_bit;
        new_way[w].age = 3'd0;
      end else if (write_hit_way[w]) begin
        new_way[w].dirty = old_way[w].dirty | sector_bit;
        new_way[w].age = 3'd0;
      end else if (read_hit_way[w]) begin
        new_way[w].age = 3'd0;
      end else if (clear_select[w]) begin
        new_way[w].dirty = old_way[w].dirty & ~clear_bits;
      end else if (aging && old_way[w].valid && old_way[w].age != 3'd7) begin
        new_way[w].age = old_way[w].age + 3'd1;
      end
      new_line_dirty[w] = |new_way[w].dirty;
      way_write[w] = write_alloc_way[w] || write_hit_way[w] || read_hit_way[w] || clear_select[w]
                     || (aging && old_way[w].valid && old_way[w].age != 3'd7);
      next_row[w][0] = l1_set[0] ? row[w][0] : new_way[w];
      next_row[w][1] = l1_set[0] ? new_way[w] : row[w][1];
    end
  end

  // Tracker updates
  assign allocate = nominate;
  assign allocate_set = l1_set;

  always_comb begin
    allocate_way = '0;
    allocate_mask = '0;
    allocate_tag = '0;
    response_way = write_hit_way | write_alloc_way | read_hit_way;
    response_way_index = '0;
    for (int w = 0; w < 8; w++) begin
      if (pick[w]) begin
        allocate_way = allocate_way | 3'(w);
        allocate_mask = allocate_mask | old_way[w].dirty;
        allocate_tag = allocate_tag | old_way[w].tag;
      end
      if (response_way[w]) begin
        response_way_index = response_way_index | 3'(w);
      end
    end
  end

  always_comb begin
    for (int e = 0; e < TRACKER_ENTRIES; e++) begin
      redirty_entry[e] = |(track_match[e] & write_hit_way);
    end
  end

  assign redirty_sector = sector_bit;
  assign release_valid = l1_clear;
  assign release_index = l1_clear_index;

  // Dirty line count
  assign dirty_increment = write_commit && !(write_hit && |(tag_match & line_dirty));
  assign dirty_decrement = |(clear_select & line_dirty & ~new_line_dirty);

  // Sweep pass end
  assign pass_end = l1_visit && l1_set == 8'hff;

  // Held write is replayed after a clear or visit of its set
  assign hold_release = hold_q && (l1_clear || l1_visit) && l1_set == held_set_q;
  assign hold_active = hold_q;
  assign aging_held = age_hold || hit_hold_q != 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_q <= 1'b0;
      pass_nominated_q <= 1'b0;
      pass_close <= 1'b0;
      credit_q <= 3'd4;
      hit_hold_q <= '0;
    end else begin
      if (hold_event) begin
        hold_q <= 1'b1;
      end else if (hold_release) begin
        hold_q <= 1'b0;
      end
      if (pass_end) begin
        pass_nominated_q <= 1'b0;
      end else if (nominate) begin
        pass_nominated_q <= 1'b1;
      end
      pass_close <= pass_end && !pass_nominated_q && !nominate;
      credit_q <= credit_q + 3'(read_credit) - 3'(nominate);
      if (read_hit_commit) begin
        hit_hold_q <= 4'd8;
      end else if (hit_hold_q != 4'd0) begin
        hit_hold_q <= hit_hold_q - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (hold_event) begin
      held_set_q <= l1_set;
    end
  end

  // L2 register and response pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_valid <= 1'b0;
      l2_allocate <= 1'b0;
      l2_dirty_increment <= 1'b0;
      l2_dirty_decrement <= 1'b0;
      lk_rsp_valid <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      l2_valid <= l1_valid;
      l2_allocate <= nominate;
      l2_dirty_increment <= dirty_increment;
      l2_dirty_decrement <= dirty_decrement;
      lk_rsp_valid <= lookup_commit;
      rd_valid <= nominate;
    end
  end

  always_ff @(posedge clk) begin
    l2_row <= next_row;
    l2_set <= l1_set;
    l2_way_write <= way_write;
    l2_allocate_way <= allocate_way;
    l2_allocate_index <= free_index;
    lk_rsp_id <= l1_id;
    lk_rsp_hit <= l1_write ? write_hit : read_hit;
    lk_rsp_way <= response_way_index;
    rd_set <= l1_set;
    rd_way <= allocate_way;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dirty_lines_q <= '0;
    end else if (l2_dirty_increment != l2_dirty_decrement) begin
      dirty_lines_q <= l2_dirty_increment ? dirty_lines_q + 12'd1 : dirty_lines_q - 12'd1;
    end
  end

  assign sts_dirty_lines = dirty_lines_q;

  // L3 keeps the row that L2 wrote, for forwarding only
  always_ff @(posedge clk) begin
    l3_row <= l2_row;
  end

endmodule
