// Destage tracker
module wab_slice_tracker #(
  parameter  int ENTRIES     = 32,
  localparam int INDEX_WIDTH = $clog2(ENTRIES)
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // Set match for the operation in L0
  input  logic [7:0]                   match_set,
  output logic [ENTRIES-1:0]           set_match,

  // Entry state seen by L1
  output logic [ENTRIES-1:0]           entry_valid,
  output logic [ENTRIES-1:0][2:0]      entry_way,
  output logic                         free_available,
  output logic [INDEX_WIDTH-1:0]       free_index,

  // Allocation at nomination
  input  logic                         allocate,
  input  logic [7:0]                   allocate_set,
  input  logic [2:0]                   allocate_way,
  input  logic [3:0]                   allocate_mask,
  input  logic [5:0]                   allocate_page,

  // Sectors written while tracked
  input  logic [ENTRIES-1:0]           redirty_entry,
  input  logic [3:0]                   redirty_sector,

  // Release by a clear in L1
  input  logic                         release_valid,
  input  logic [INDEX_WIDTH-1:0]       release_index,
  output logic [3:0]                   release_redirty,

  // Next clear to issue
  output logic                         clear_valid,
  output logic [INDEX_WIDTH-1:0]       clear_index,
  output logic [7:0]                   clear_set,
  output logic [2:0]                   clear_way,
  output logic [3:0]                   clear_mask,
  input  logic                         clear_issue,

  // Media acknowledge
  input  logic                         ack_valid,
  input  logic [5:0]                   ack_page,

  // Number of the next page, busy while an entry holds it
  input  logic [5:0]                   next_page,
  output logic                         next_page_busy
);

  logic [ENTRIES-1:0]           valid_q;
  logic [ENTRIES-1:0]           acked_q;
  logic [ENTRIES-1:0][7:0]      set_q;
  logic [ENTRIES-1:0][2:0]      way_q;
  logic [ENTRIES-1:0][3:0]      mask_q;
  logic [ENTRIES-1:0][5:0]      page_q;
  logic [ENTRIES-1:0][3:0]      redirty_q;
  logic [ENTRIES-1:0]           allocate_entry;
  logic [ENTRIES-1:0]           release_entry;
  logic [ENTRIES-1:0]           issue_entry;
  logic [ENTRIES-1:0]           ack_entry;
  logic [5:0]                   compare_page;
  logic [ENTRIES-1:0]           page_match;
  logic [ENTRIES-1:0]           clear_candidate;
  logic                         pick_valid;
  logic [INDEX_WIDTH-1:0]       pick_index;

  // Free entry, lowest index first
  always_comb begin
    free_available = 1'b0;
    free_index = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!valid_q[e]) begin
        free_available = 1'b1;
        free_index = INDEX_WIDTH'(e);
      end
    end
  end

  // Page compare, shared by the acknowledge and the next page's number
  // The next page is reported busy in a cycle with an acknowledge, so that a
  // number is never handed out while an entry still holds it.
  assign compare_page = ack_valid ? ack_page : next_page;
  assign next_page_busy = ack_valid || |page_match;

  // Entry decodes
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      allocate_entry[e] = allocate && free_index == INDEX_WIDTH'(e);
      release_entry[e] = release_valid && release_index == INDEX_WIDTH'(e);
      issue_entry[e] = clear_issue && clear_index == INDEX_WIDTH'(e);
      page_match[e] = valid_q[e] && page_q[e] == compare_page;
      ack_entry[e] = ack_valid && page_match[e];
      set_match[e] = valid_q[e] && set_q[e] == match_set;
    end
  end

  assign entry_valid = valid_q;
  assign entry_way = way_q;

  // Entry valid and acknowledged flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      acked_q <= '0;
    end else begin
      valid_q <= (valid_q & ~release_entry) | allocate_entry;
      acked_q <= (acked_q & ~issue_entry & ~release_entry & ~allocate_entry) | ack_entry;
    end
  end

  // Entry fields, written once per allocation
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic       entry_clk;
    logic [7:0] set_field;
    logic [2:0] way_field;
    logic [3:0] mask_field;
    logic [5:0] page_field;

    wab_clock_gate u_gate (
      .clk       (clk),
      .enable    (allocate_entry[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      set_field <= allocate_set;
      way_field <= allocate_way;
      mask_field <= allocate_mask;
      page_field <= allocate_page;
    end

    assign set_q[e] = set_field;
    assign way_q[e] = way_field;
    assign mask_q[e] = mask_field;
    assign page_q[e] = page_field;
  end

  // Redirty masks, cleared at allocation
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (allocate_entry[e]) begin
        redirty_q[e] <= '0;
      end else if (redirty_entry[e]) begin
        redirty_q[e] <= redirty_q[e] | redirty_sector;
      end
    end
  end

  assign release_redirty = redirty_q[release_index];

  // Pick the next clear, skipping the one issued now
  assign clear_candidate = acked_q & ~issue_entry;

  always_comb begin
    pick_valid = 1'b0;
    pick_index = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (clear_candidate[e]) begin
        pick_valid = 1'b1;
        pick_index = INDEX_WIDTH'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_valid <= 1'b0;
    end else begin
      clear_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    clear_index <= pick_index;
    clear_set <= set_q[pick_index];
    clear_way <= way_q[pick_index];
    clear_mask <= mask_q[pick_index];
  end

endmodule
