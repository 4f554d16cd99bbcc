// Write-absorption buffer slice
module wab_slice #(
  parameter  int TRACKER_ENTRIES = 48,
  localparam int INDEX_WIDTH     = $clog2(TRACKER_ENTRIES)
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         lk_req_valid,
  input  logic         lk_req_write,
  input  logic [4:0]   lk_req_id,
  input  logic [1:0]   lk_req_sector,
  input  logic [7:0]   lk_req_set,
  input  logic [19:0]  lk_req_tag,
  output logic         lk_credit,
  output logic         lk_rsp_valid,
  output logic [4:0]   lk_rsp_id,
  output logic         lk_rsp_hit,
  output logic [2:0]   lk_rsp_way,
  input  logic         lk_age_hold,
  output logic         rd_valid,
  output logic [7:0]   rd_set,
  output logic [2:0]   rd_way,
  input  logic         rd_credit,
  input  logic         fill_valid,
  input  logic [127:0] fill_data,
  output logic         pg_ready,
  input  logic         pg_credit,
  output logic         pg_valid,
  output logic         pg_first,
  output logic         pg_last,
  output logic [127:0] pg_data,
  input  logic         ack_valid,
  input  logic [5:0]   ack_page,
  input  logic [2:0]   cfg_age_threshold,
  output logic         sts_init_done,
  output logic [11:0]  sts_dirty_lines
);

  // Input port registers
  logic         request_valid;
  logic         request_write;
  logic [4:0]   request_id;
  logic [1:0]   request_sector;
  logic [7:0]   request_set;
  logic [19:0]  request_tag;
  logic         age_hold;
  logic         read_credit;
  logic         fill_word_valid;
  logic [127:0] fill_word;
  logic         page_credit;
  logic         ack_received;
  logic [5:0]   ack_page_number;
  logic [2:0]   age_threshold;

  // Queue to pipeline
  logic         lookup_available;
  logic         lookup_write;
  logic [4:0]   lookup_id;
  logic [1:0]   lookup_sector;
  logic [7:0]   lookup_set;
  logic [19:0]  lookup_tag;
  logic         lookup_issue;
  logic         lookup_commit;
  logic         lookup_replay;

  // Tracker to pipeline
  logic [7:0]                        match_set;
  logic [TRACKER_ENTRIES-1:0]        set_match;
  logic [TRACKER_ENTRIES-1:0]        entry_valid;
  logic [TRACKER_ENTRIES-1:0][2:0]   entry_way;
  logic                              free_available;
  logic [INDEX_WIDTH-1:0]            free_index;
  logic                              allocate;
  logic [7:0]                        allocate_set;
  logic [2:0]                        allocate_way;
  logic [3:0]                        allocate_mask;
  logic [19:0]                       allocate_tag;
  logic [TRACKER_ENTRIES-1:0]        redirty_entry;
  logic [3:0]                        redirty_sector;
  logic                              release_valid;
  logic [INDEX_WIDTH-1:0]            release_index;
  logic [3:0]                        release_redirty;
  logic                              clear_valid;
  logic [INDEX_WIDTH-1:0]            clear_index;
  logic [7:0]                        clear_set;
  logic [2:0]                        clear_way;
  logic [3:0]                        clear_mask;
  logic                              clear_issue;

  // Packer
  logic         slot_available;
  logic [5:0]   filling_page;
  logic         pass_close;
  logic         hold_active;
  logic         ack_page_busy;
  logic [5:0]   next_page;
  logic         next_page_busy;

  // Chains are stitched after synthesis
  assign scan_out = '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      age_hold <= 1'b0;
      read_credit <= 1'b0;
      fill_word_valid <= 1'b0;
      page_credit <= 1'b0;
      ack_received <= 1'b0;
    end else begin
      request_valid <= lk_req_valid;
      age_hold <= lk_age_hold;
      read_credit <= rd_credit;
      fill_word_valid <= fill_valid;
      page_credit <= pg_credit;
      ack_received <= ack_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_write <= lk_req_write;
    request_id <= lk_req_id;
    request_sector <= lk_req_sector;
    request_set <= lk_req_set;
    request_tag <= lk_req_tag;
    ack_page_number <= ack_page;
    age_threshold <= cfg_age_threshold;
  end

  // Fill word register, loaded only with a word
  logic fill_clk;

  wab_clock_gate u_fill_gate (
    .clk       (clk),
    .enable    (fill_valid),
    .scan_en   (scan_en),
    .gated_clk (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_word <= fill_data;
  end

  wab_slice_queue u_queue (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .request_valid    (request_valid),
    .request_write    (request_write),
    .request_id       (request_id),
    .request_sector   (request_sector),
    .request_set      (request_set),
    .request_tag      (request_tag),
    .lookup_available (lookup_available),
    .lookup_write     (lookup_write),
    .lookup_id        (lookup_id),
    .lookup_sector    (lookup_sector),
    .lookup_set       (lookup_set),
    .lookup_tag       (lookup_tag),
    .lookup_issue     (lookup_issue),
    .lookup_commit    (lookup_commit),
    .lookup_replay    (lookup_replay),
    .lk_credit        (lk_credit)
  );

  wab_slice_pipeline #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_pipeline (
    .clk              (clk),
    .rst_n            (rst_n),
    .lookup_available (lookup_available),
    .lookup_write     (lookup_write),
    .lookup_id        (lookup_id),
    .lookup_sector    (lookup_sector),
    .lookup_set       (lookup_set),
    .lookup_tag       (lookup_tag),
    .lookup_issue     (lookup_issue),
    .lookup_commit    (lookup_commit),
    .lookup_replay    (lookup_replay),
    .match_set        (match_set),
    .set_match        (set_match),
    .entry_valid      (entry_valid),
    .entry_way        (entry_way),
    .free_available   (free_available),
    .free_index       (free_index),
    .allocate         (allocate),
    .allocate_set     (allocate_set),
    .allocate_way     (allocate_way),
    .allocate_mask    (allocate_mask),
    .allocate_tag     (allocate_tag),
    .redirty_entry    (redirty_entry),
    .redirty_sector   (redirty_sector),
    .release_valid    (release_valid),
    .release_index    (release_index),
    .release_redirty  (release_redirty),
    .clear_valid      (clear_valid),
    .clear_index      (clear_index),
    .clear_set        (clear_set),
    .clear_way        (clear_way),
    .clear_mask       (clear_mask),
    .clear_issue      (clear_issue),
    .slot_available   (slot_available),
    .pass_close       (pass_close),
    .hold_active      (hold_active),
    .age_hold         (age_hold),
    .age_threshold    (age_threshold),
    .read_credit      (read_credit),
    .lk_rsp_valid     (lk_rsp_valid),
    .lk_rsp_id        (lk_rsp_id),
    .lk_rsp_hit       (lk_rsp_hit),
    .lk_rsp_way       (lk_rsp_way),
    .rd_valid         (rd_valid),
    .rd_set           (rd_set),
    .rd_way           (rd_way),
    .sts_init_done    (sts_init_done),
    .sts_dirty_lines  (sts_dirty_lines)
  );

  wab_slice_tracker #(
    .ENTRIES (TRACKER_ENTRIES)
  ) u_tracker (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .match_set       (match_set),
    .set_match       (set_match),
    .entry_valid     (entry_valid),
    .entry_way       (entry_way),
    .free_available  (free_available),
    .free_index      (free_index),
    .allocate        (allocate),
    .allocate_set    (allocate_set),
    .allocate_way    (allocate_way),
    .allocate_mask   (allocate_mask),
    .allocate_page   (filling_page),
    .redirty_entry   (redirty_entry),
    .redirty_sector  (redirty_sector),
    .release_valid   (release_valid),
    .release_index   (release_index),
    .release_redirty (release_redirty),
    .clear_valid     (clear_valid),
    .clear_index     (clear_index),
    .clear_set       (clear_set),
    .clear_way       (clear_way),
    .clear_mask      (clear_mask),
    .clear_issue     (clear_issue),
    .ack_valid       (ack_received && !ack_page_busy),
    .ack_page        (ack_page_number),
    .next_page       (next_page),
    .next_page_busy  (next_page_busy)
  );

  wab_slice_packer u_packer (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .nominate       (allocate),
    .nominate_tag   (allocate_tag),
    .nominate_set   (allocate_set),
    .nominate_mask  (allocate_mask),
    .slot_available (slot_available),
    .filling_page   (filling_page),
    .next_page      (next_page),
    .next_page_busy (next_page_busy),
    .pass_close     (pass_close),
    .hold_active    (hold_active),
    .fill_valid     (fill_word_valid),
    .fill_data      (fill_word),
    .page_credit    (page_credit),
    .ack_page       (ack_page_number),
    .ack_page_busy  (ack_page_busy),
    .pg_ready       (pg_ready),
    .pg_valid       (pg_valid),
    .pg_first       (pg_first),
    .pg_last        (pg_last),
    .pg_data        (pg_data)
  );

endmodule
