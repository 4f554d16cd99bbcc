// Write-absorption buffer top level

module wab_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  // Host requests and responses
  input  logic         host_req_valid,
  output logic         host_req_ready,
  input  logic [63:0]  host_req_cmd,
  input  logic [255:0] host_req_data,
  output logic         host_rsp_valid,
  input  logic         host_rsp_ready,
  output logic [31:0]  host_rsp_data,

  // DRAM
  output logic         dram_wr_valid,
  input  logic         dram_wr_ready,
  output logic [15:0]  dram_wr_addr,
  output logic [255:0] dram_wr_data,
  output logic         dram_rd_valid,
  input  logic         dram_rd_ready,
  output logic [12:0]  dram_rd_addr,
  input  logic         dram_rdata_valid,
  output logic         dram_rdata_ready,
  input  logic [255:0] dram_rdata,

  // Media
  output logic         media_wr_valid,
  output logic         media_wr_first,
  output logic         media_wr_last,
  output logic [127:0] media_wr_data,
  input  logic         media_credit,
  output logic         media_credit_ready,
  input  logic         media_ack_valid,
  input  logic [7:0]   media_ack_page,

  // Registers
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  // Scan
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // Resets
  logic sync_rst_n;
  logic core_rst_n;
  logic reg_rst_sync_n;

  wab_core_reset u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .sync_rst_n (sync_rst_n),
    .core_rst_n (core_rst_n)
  );

  wab_reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .rst_n_out (reg_rst_sync_n)
  );

  // Spine side of the stations
  logic [3:0]        lk_req_valid;
  logic              lk_req_write;
  logic [4:0]        lk_req_id;
  logic [1:0]        lk_req_sector;
  logic [7:0]        lk_req_set;
  logic [19:0]       lk_req_tag;
  logic [3:0]        age_hold;
  logic [3:0]        rd_credit;
  logic [3:0]        fill_valid;
  logic [127:0]      fill_data;
  logic [3:0]        pg_credit;
  logic [3:0]        ack_valid;
  logic [5:0]        ack_page;
  logic [2:0]        age_threshold;

  logic [3:0]        lk_credit;
  logic [3:0]        lk_rsp_valid;
  logic [3:0][4:0]   lk_rsp_id;
  logic [3:0]        lk_rsp_hit;
  logic [3:0][2:0]   lk_rsp_way;
  logic [3:0]        rd_valid;
  logic [3:0][7:0]   rd_set;
  logic [3:0][2:0]   rd_way;
  logic [3:0]        pg_ready;
  logic [3:0]        pg_valid;
  logic [3:0]        pg_first;
  logic [3:0]        pg_last;
  logic [3:0][127:0] pg_data;
  logic [3:0]        init_done;
  logic [3:0][11:0]  dirty_lines;

  // Slice side of the stations
  logic [3:0]        slice_rst_n;
  logic [3:0]        slice_lk_req_valid;
  logic [3:0]        slice_lk_req_write;
  logic [3:0][4:0]   slice_lk_req_id;
  logic [3:0][1:0]   slice_lk_req_sector;
  logic [3:0][7:0]   slice_lk_req_set;
  logic [3:0][19:0]  slice_lk_req_tag;
  logic [3:0]        slice_lk_age_hold;
  logic [3:0]        slice_rd_credit;
  logic [3:0]        slice_fill_valid;
  logic [3:0][127:0] slice_fill_data;
  logic [3:0]        slice_pg_credit;
  logic [3:0]        slice_ack_valid;
  logic [3:0][5:0]   slice_ack_page;
  logic [3:0][2:0]   slice_cfg_age_threshold;

  logic [3:0]        slice_lk_credit;
  logic [3:0]        slice_lk_rsp_valid;
  logic [3:0][4:0]   slice_lk_rsp_id;
  logic [3:0]        slice_lk_rsp_hit;
  logic [3:0][2:0]   slice_lk_rsp_way;
  logic [3:0]        slice_rd_valid;
  logic [3:0][7:0]   slice_rd_set;
  logic [3:0][2:0]   slice_rd_way;
  logic [3:0]        slice_pg_ready;
  logic [3:0]        slice_pg_valid;
  logic [3:0]        slice_pg_first;
  logic [3:0]        slice_pg_last;
  logic [3:0][127:0] slice_pg_data;
  logic [3:0]        slice_init_done;
  logic [3:0][11:0]  slice_dirty_lines;

  // Scan chains through the slices, 0 to 7 in the order NE, NW, SE, SW
  logic [4:0][7:0]   scan_chain;

  // Every slice initialized since the top's own reset
  logic              slices_ready;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      slices_ready <= 1'b0;
    end else begin
      slices_ready <= &init_done;
    end
  end

  // Host ingress
  logic         alloc_valid;
  logic [7:0]   alloc_tag;
  logic [1:0]   alloc_slice;
  logic         rsp_accepted;
  logic         stage_wr_en;
  logic [5:0]   stage_wr_addr;
  logic [255:0] stage_wr_data;
  logic         stage_rd_en;
  logic [5:0]   stage_rd_addr;
  logic [255:0] stage_rd_data;

  wab_ingress u_ingress (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .slices_ready   (slices_ready),
    .host_req_valid (host_req_valid),
    .host_req_ready (host_req_ready),
    .host_req_cmd   (host_req_cmd),
    .host_req_data  (host_req_data),
    .lk_credit      (lk_credit),
    .lk_req_valid   (lk_req_valid),
    .lk_req_write   (lk_req_write),
    .lk_req_id      (lk_req_id),
    .lk_req_sector  (lk_req_sector),
    .lk_req_set     (lk_req_set),
    .lk_req_tag     (lk_req_tag),
    .alloc_valid    (alloc_valid),
    .alloc_tag      (alloc_tag),
    .alloc_slice    (alloc_slice),
    .rsp_accepted   (rsp_accepted),
    .stage_wr_en    (stage_wr_en),
    .stage_wr_addr  (stage_wr_addr),
    .stage_wr_data  (stage_wr_data)
  );

  // Write-data staging
  wab_stage u_stage (
    .clk     (clk),
    .rd_en   (stage_rd_en),
    .rd_addr (stage_rd_addr),
    .rd_data (stage_rd_data),
    .wr_en   (stage_wr_en),
    .wr_addr (stage_wr_addr),
    .wr_data (stage_wr_data)
  );

  // Reorder buffer, DRAM writes and responses
  logic [31:0]       write_pending;
  logic [31:0][12:0] entry_slot;

  wab_reorder u_reorder (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .alloc_valid    (alloc_valid),
    .alloc_number   (lk_req_id),
    .alloc_write    (lk_req_write),
    .alloc_tag      (alloc_tag),
    .alloc_sector   (lk_req_sector),
    .alloc_slice    (alloc_slice),
    .alloc_set      (lk_req_set),
    .staged_valid   (stage_wr_en),
    .staged_row     (stage_wr_addr),
    .rsp_valid      (lk_rsp_valid),
    .rsp_id         (lk_rsp_id),
    .rsp_hit        (lk_rsp_hit),
    .rsp_way        (lk_rsp_way),
    .stage_rd_en    (stage_rd_en),
    .stage_rd_addr  (stage_rd_addr),
    .stage_rd_data  (stage_rd_data),
    .dram_wr_valid  (dram_wr_valid),
    .dram_wr_ready  (dram_wr_ready),
    .dram_wr_addr   (dram_wr_addr),
    .dram_wr_data   (dram_wr_data),
    .host_rsp_valid (host_rsp_valid),
    .host_rsp_ready (host_rsp_ready),
    .host_rsp_data  (host_rsp_data),
    .rsp_accepted   (rsp_accepted),
    .age_hold       (age_hold),
    .write_pending  (write_pending),
    .entry_slot     (entry_slot)
  );

  // DRAM reads and fill
  wab_read_path u_read_path (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .rd_valid         (rd_valid),
    .rd_set           (rd_set),
    .rd_way           (rd_way),
    .rd_credit        (rd_credit),
    .fill_valid       (fill_valid),
    .fill_data        (fill_data),
    .write_pending    (write_pending),
    .entry_slot       (entry_slot),
    .dram_rd_valid    (dram_rd_valid),
    .dram_rd_ready    (dram_rd_ready),
    .dram_rd_addr     (dram_rd_addr),
    .dram_rdata_valid (dram_rdata_valid),
    .dram_rdata_ready (dram_rdata_ready),
    .dram_rdata       (dram_rdata)
  );

  // Media stream
  logic        zone_ready;
  logic [9:0]  zone_next;
  logic        zone_take;
  logic [31:0] pages_sent;
  logic [31:0] pages_acked;
  logic [8:0]  credits_held;
  logic        zone_allocated;
  logic [9:0]  last_zone;
  logic        page_waiting;

  wab_media_arbiter u_media (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .pg_ready           (pg_ready),
    .pg_valid           (pg_valid),
    .pg_first           (pg_first),
    .pg_last            (pg_last),
    .pg_data            (pg_data),
    .pg_credit          (pg_credit),
    .zone_ready         (zone_ready),
    .zone_next          (zone_next),
    .zone_take          (zone_take),
    .media_wr_valid     (media_wr_valid),
    .media_wr_first     (media_wr_first),
    .media_wr_last      (media_wr_last),
    .media_wr_data      (media_wr_data),
    .media_credit       (media_credit),
    .media_credit_ready (media_credit_ready),
    .media_ack_valid    (media_ack_valid),
    .media_ack_page     (media_ack_page),
    .ack_valid          (ack_valid),
    .ack_page           (ack_page),
    .page_waiting       (page_waiting),
    .pages_sent         (pages_sent),
    .pages_acked        (pages_acked),
    .credits_held       (credits_held),
    .zone_allocated     (zone_allocated),
    .last_zone          (last_zone)
  );

  // Zone allocator
  logic        zone_op_valid;
  logic [1:0]  zone_op_kind;
  logic [9:0]  zone_op_zone;
  logic [31:0] zone_op_value;
  logic        zone_op_done;
  logic [31:0] zone_op_rdata;
  logic [31:0] band_limit1;
  logic [31:0] band_limit2;
  logic [31:0] band_limit3;
  logic [10:0] free_zones;

  wab_zone_alloc u_zone_alloc (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .sync_rst_n  (sync_rst_n),
    .scan_en     (scan_en),
    .zone_ready  (zone_ready),
    .zone_next   (zone_next),
    .zone_take   (zone_take),
    .op_valid    (zone_op_valid),
    .op_kind     (zone_op_kind),
    .op_zone     (zone_op_zone),
    .op_value    (zone_op_value),
    .op_done     (zone_op_done),
    .op_rdata    (zone_op_rdata),
    .band_limit1 (band_limit1),
    .band_limit2 (band_limit2),
    .band_limit3 (band_limit3),
    .free_zones  (free_zones)
  );

  // Register port
  wab_reg_port u_reg_port (
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .reg_rst_sync_n (reg_rst_sync_n),
    .reg_req        (reg_req),
    .reg_ack        (reg_ack),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .init_done      (init_done),
    .dirty_lines    (dirty_lines),
    .pages_sent     (pages_sent),
    .pages_acked    (pages_acked),
    .credits_held   (credits_held),
    .free_zones     (free_zones),
    .page_waiting   (page_waiting),
    .zone_allocated (zone_allocated),
    .last_zone      (last_zone),
    .age_threshold  (age_threshold),
    .band_limit1    (band_limit1),
    .band_limit2    (band_limit2),
    .band_limit3    (band_limit3),
    .zone_op_valid  (zone_op_valid),
    .zone_op_kind   (zone_op_kind),
    .zone_op_zone   (zone_op_zone),
    .zone_op_value  (zone_op_value),
    .zone_op_done   (zone_op_done),
    .zone_op_rdata  (zone_op_rdata)
  );

  // Slice 0, north-east
  wab_station u_station_ne (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .spine_rst_n             (core_rst_n),
    .spine_lk_req_valid      (lk_req_valid[0]),
    .spine_lk_req_write      (lk_req_write),
    .spine_lk_req_id         (lk_req_id),
    .spine_lk_req_sector     (lk_req_sector),
    .spine_lk_req_set        (lk_req_set),
    .spine_lk_req_tag        (lk_req_tag),
    .spine_lk_age_hold       (age_hold[0]),
    .spine_rd_credit         (rd_credit[0]),
    .spine_fill_valid        (fill_valid[0]),
    .spine_fill_data         (fill_data),
    .spine_pg_credit         (pg_credit[0]),
    .spine_ack_valid         (ack_valid[0]),
    .spine_ack_page          (ack_page),
    .spine_cfg_age_threshold (age_threshold),
    .slice_rst_n             (slice_rst_n[0]),
    .lk_req_valid            (slice_lk_req_valid[0]),
    .lk_req_write            (slice_lk_req_write[0]),
    .lk_req_id               (slice_lk_req_id[0]),
    .lk_req_sector           (slice_lk_req_sector[0]),
    .lk_req_set              (slice_lk_req_set[0]),
    .lk_req_tag              (slice_lk_req_tag[0]),
    .lk_age_hold             (slice_lk_age_hold[0]),
    .rd_credit               (slice_rd_credit[0]),
    .fill_valid              (slice_fill_valid[0]),
    .fill_data               (slice_fill_data[0]),
    .pg_credit               (slice_pg_credit[0]),
    .ack_valid               (slice_ack_valid[0]),
    .ack_page                (slice_ack_page[0]),
    .cfg_age_threshold       (slice_cfg_age_threshold[0]),
    .lk_credit               (slice_lk_credit[0]),
    .lk_rsp_valid            (slice_lk_rsp_valid[0]),
    .lk_rsp_id               (slice_lk_rsp_id[0]),
    .lk_rsp_hit              (slice_lk_rsp_hit[0]),
    .lk_rsp_way              (slice_lk_rsp_way[0]),
    .rd_valid                (slice_rd_valid[0]),
    .rd_set                  (slice_rd_set[0]),
    .rd_way                  (slice_rd_way[0]),
    .pg_ready                (slice_pg_ready[0]),
    .pg_valid                (slice_pg_valid[0]),
    .pg_first                (slice_pg_first[0]),
    .pg_last                 (slice_pg_last[0]),
    .pg_data                 (slice_pg_data[0]),
    .sts_init_done           (slice_init_done[0]),
    .sts_dirty_lines         (slice_dirty_lines[0]),
    .spine_lk_credit         (lk_credit[0]),
    .spine_lk_rsp_valid      (lk_rsp_valid[0]),
    .spine_lk_rsp_id         (lk_rsp_id[0]),
    .spine_lk_rsp_hit        (lk_rsp_hit[0]),
    .spine_lk_rsp_way        (lk_rsp_way[0]),
    .spine_rd_valid          (rd_valid[0]),
    .spine_rd_set            (rd_set[0]),
    .spine_rd_way            (rd_way[0]),
    .spine_pg_ready          (pg_ready[0]),
    .spine_pg_valid          (pg_valid[0]),
    .spine_pg_first          (pg_first[0]),
    .spine_pg_last           (pg_last[0]),
    .spine_pg_data           (pg_data[0]),
    .spine_init_done         (init_done[0]),
    .spine_dirty_lines       (dirty_lines[0])
  );

  wab_slice u_slice_ne (
    .clk               (clk),
    .rst_n             (slice_rst_n[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_chain[0]),
    .scan_out          (scan_chain[1]),
    .lk_req_valid      (slice_lk_req_valid[0]),
    .lk_req_write      (slice_lk_req_write[0]),
    .lk_req_id         (slice_lk_req_id[0]),
    .lk_req_sector     (slice_lk_req_sector[0]),
    .lk_req_set        (slice_lk_req_set[0]),
    .lk_req_tag        (slice_lk_req_tag[0]),
    .lk_age_hold       (slice_lk_age_hold[0]),
    .rd_credit         (slice_rd_credit[0]),
    .fill_valid        (slice_fill_valid[0]),
    .fill_data         (slice_fill_data[0]),
    .pg_credit         (slice_pg_credit[0]),
    .ack_valid         (slice_ack_valid[0]),
    .ack_page          (slice_ack_page[0]),
    .cfg_age_threshold (slice_cfg_age_threshold[0]),
    .lk_credit         (slice_lk_credit[0]),
    .lk_rsp_valid      (slice_lk_rsp_valid[0]),
    .lk_rsp_id         (slice_lk_rsp_id[0]),
    .lk_rsp_hit        (slice_lk_rsp_hit[0]),
    .lk_rsp_way        (slice_lk_rsp_way[0]),
    .rd_valid          (slice_rd_valid[0]),
    .rd_set            (slice_rd_set[0]),
    .rd_way            (slice_rd_way[0]),
    .pg_ready          (slice_pg_ready[0]),
    .pg_valid          (slice_pg_valid[0]),
    .pg_first          (slice_pg_first[0]),
    .pg_last           (slice_pg_last[0]),
    .pg_data           (slice_pg_data[0]),
    .sts_init_done     (slice_init_done[0]),
    .sts_dirty_lines   (slice_dirty_lines[0])
  );

  // Slice 1, north-west
  wab_station u_station_nw (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .spine_rst_n             (core_rst_n),
    .spine_lk_req_valid      (lk_req_valid[1]),
    .spine_lk_req_write      (lk_req_write),
    .spine_lk_req_id         (lk_req_id),
    .spine_lk_req_sector     (lk_req_sector),
    .spine_lk_req_set        (lk_req_set),
    .spine_lk_req_tag        (lk_req_tag),
    .spine_lk_age_hold       (age_hold[1]),
    .spine_rd_credit         (rd_credit[1]),
    .spine_fill_valid        (fill_valid[1]),
    .spine_fill_data         (fill_data),
    .spine_pg_credit         (pg_credit[1]),
    .spine_ack_valid         (ack_valid[1]),
    .spine_ack_page          (ack_page),
    .spine_cfg_age_threshold (age_threshold),
    .slice_rst_n             (slice_rst_n[1]),
    .lk_req_valid            (slice_lk_req_valid[1]),
    .lk_req_write            (slice_lk_req_write[1]),
    .lk_req_id               (slice_lk_req_id[1]),
    .lk_req_sector           (slice_lk_req_sector[1]),
    .lk_req_set              (slice_lk_req_set[1]),
    .lk_req_tag              (slice_lk_req_tag[1]),
    .lk_age_hold             (slice_lk_age_hold[1]),
    .rd_credit               (slice_rd_credit[1]),
    .fill_valid              (slice_fill_valid[1]),
    .fill_data               (slice_fill_data[1]),
    .pg_credit               (slice_pg_credit[1]),
    .ack_valid               (slice_ack_valid[1]),
    .ack_page                (slice_ack_page[1]),
    .cfg_age_threshold       (slice_cfg_age_threshold[1]),
    .lk_credit               (slice_lk_credit[1]),
    .lk_rsp_valid            (slice_lk_rsp_valid[1]),
    .lk_rsp_id               (slice_lk_rsp_id[1]),
    .lk_rsp_hit              (slice_lk_rsp_hit[1]),
    .lk_rsp_way              (slice_lk_rsp_way[1]),
    .rd_valid                (slice_rd_valid[1]),
    .rd_set                  (slice_rd_set[1]),
    .rd_way                  (slice_rd_way[1]),
    .pg_ready                (slice_pg_ready[1]),
    .pg_valid                (slice_pg_valid[1]),
    .pg_first                (slice_pg_first[1]),
    .pg_last                 (slice_pg_last[1]),
    .pg_data                 (slice_pg_data[1]),
    .sts_init_done           (slice_init_done[1]),
    .sts_dirty_lines         (slice_dirty_lines[1]),
    .spine_lk_credit         (lk_credit[1]),
    .spine_lk_rsp_valid      (lk_rsp_valid[1]),
    .spine_lk_rsp_id         (lk_rsp_id[1]),
    .spine_lk_rsp_hit        (lk_rsp_hit[1]),
    .spine_lk_rsp_way        (lk_rsp_way[1]),
    .spine_rd_valid          (rd_valid[1]),
    .spine_rd_set            (rd_set[1]),
    .spine_rd_way            (rd_way[1]),
    .spine_pg_ready          (pg_ready[1]),
    .spine_pg_valid          (pg_valid[1]),
    .spine_pg_first          (pg_first[1]),
    .spine_pg_last           (pg_last[1]),
    .spine_pg_data           (pg_data[1]),
    .spine_init_done         (init_done[1]),
    .spine_dirty_lines       (dirty_lines[1])
  );

  wab_slice u_slice_nw (
    .clk               (clk),
    .rst_n             (slice_rst_n[1]),
    .scan_en           (scan_en),
    .scan_in           (scan_chain[1]),
    .scan_out          (scan_chain[2]),
    .lk_req_valid      (slice_lk_req_valid[1]),
    .lk_req_write      (slice_lk_req_write[1]),
    .lk_req_id         (slice_lk_req_id[1]),
    .lk_req_sector     (slice_lk_req_sector[1]),
    .lk_req_set        (slice_lk_req_set[1]),
    .lk_req_tag        (slice_lk_req_tag[1]),
    .lk_age_hold       (slice_lk_age_hold[1]),
    .rd_credit         (slice_rd_credit[1]),
    .fill_valid        (slice_fill_valid[1]),
    .fill_data         (slice_fill_data[1]),
    .pg_credit         (slice_pg_credit[1]),
    .ack_valid         (slice_ack_valid[1]),
    .ack_page          (slice_ack_page[1]),
    .cfg_age_threshold (slice_cfg_age_threshold[1]),
    .lk_credit         (slice_lk_credit[1]),
    .lk_rsp_valid      (slice_lk_rsp_valid[1]),
    .lk_rsp_id         (slice_lk_rsp_id[1]),
    .lk_rsp_hit        (slice_lk_rsp_hit[1]),
    .lk_rsp_way        (slice_lk_rsp_way[1]),
    .rd_valid          (slice_rd_valid[1]),
    .rd_set            (slice_rd_set[1]),
    .rd_way            (slice_rd_way[1]),
    .pg_ready          (slice_pg_ready[1]),
    .pg_valid          (slice_pg_valid[1]),
    .pg_first          (slice_pg_first[1]),
    .pg_last           (slice_pg_last[1]),
    .pg_data           (slice_pg_data[1]),
    .sts_init_done     (slice_init_done[1]),
    .sts_dirty_lines   (slice_dirty_lines[1])
  );

  // Slice 2, south-east
  wab_station u_station_se (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .spine_rst_n             (core_rst_n),
    .spine_lk_req_valid      (lk_req_valid[2]),
    .spine_lk_req_write      (lk_req_write),
    .spine_lk_req_id         (lk_req_id),
    .spine_lk_req_sector     (lk_req_sector),
    .spine_lk_req_set        (lk_req_set),
    .spine_lk_req_tag        (lk_req_tag),
    .spine_lk_age_hold       (age_hold[2]),
    .spine_rd_credit         (rd_credit[2]),
    .spine_fill_valid        (fill_valid[2]),
    .spine_fill_data         (fill_data),
    .spine_pg_credit         (pg_credit[2]),
    .spine_ack_valid         (ack_valid[2]),
    .spine_ack_page          (ack_page),
    .spine_cfg_age_threshold (age_threshold),
    .slice_rst_n             (slice_rst_n[2]),
    .lk_req_valid            (slice_lk_req_valid[2]),
    .lk_req_write            (slice_lk_req_write[2]),
    .lk_req_id               (slice_lk_req_id[2]),
    .lk_req_sector           (slice_lk_req_sector[2]),
    .lk_req_set              (slice_lk_req_set[2]),
    .lk_req_tag              (slice_lk_req_tag[2]),
    .lk_age_hold             (slice_lk_age_hold[2]),
    .rd_credit               (slice_rd_credit[2]),
    .fill_valid              (slice_fill_valid[2]),
    .fill_data               (slice_fill_data[2]),
    .pg_credit               (slice_pg_credit[2]),
    .ack_valid               (slice_ack_valid[2]),
    .ack_page                (slice_ack_page[2]),
    .cfg_age_threshold       (slice_cfg_age_threshold[2]),
    .lk_credit               (slice_lk_credit[2]),
    .lk_rsp_valid            (slice_lk_rsp_valid[2]),
    .lk_rsp_id               (slice_lk_rsp_id[2]),
    .lk_rsp_hit              (slice_lk_rsp_hit[2]),
    .lk_rsp_way              (slice_lk_rsp_way[2]),
    .rd_valid                (slice_rd_valid[2]),
    .rd_set                  (slice_rd_set[2]),
    .rd_way                  (slice_rd_way[2]),
    .pg_ready                (slice_pg_ready[2]),
    .pg_valid                (slice_pg_valid[2]),
    .pg_first                (slice_pg_first[2]),
    .pg_last                 (slice_pg_last[2]),
    .pg_data                 (slice_pg_data[2]),
    .sts_init_done           (slice_init_done[2]),
    .sts_dirty_lines         (slice_dirty_lines[2]),
    .spine_lk_credit         (lk_credit[2]),
    .spine_lk_rsp_valid      (lk_rsp_valid[2]),
    .spine_lk_rsp_id         (lk_rsp_id[2]),
    .spine_lk_rsp_hit        (lk_rsp_hit[2]),
    .spine_lk_rsp_way        (lk_rsp_way[2]),
    .spine_rd_valid          (rd_valid[2]),
    .spine_rd_set            (rd_set[2]),
    .spine_rd_way            (rd_way[2]),
    .spine_pg_ready          (pg_ready[2]),
    .spine_pg_valid          (pg_valid[2]),
    .spine_pg_first          (pg_first[2]),
    .spine_pg_last           (pg_last[2]),
    .spine_pg_data           (pg_data[2]),
    .spine_init_done         (init_done[2]),
    .spine_dirty_lines       (dirty_lines[2])
  );

  wab_slice u_slice_se (
    .clk               (clk),
    .rst_n             (slice_rst_n[2]),
    .scan_en           (scan_en),
    .scan_in           (scan_chain[2]),
    .scan_out          (scan_chain[3]),
    .lk_req_valid      (slice_lk_req_valid[2]),
    .lk_req_write      (slice_lk_req_write[2]),
    .lk_req_id         (slice_lk_req_id[2]),
    .lk_req_sector     (slice_lk_req_sector[2]),
    .lk_req_set        (slice_lk_req_set[2]),
    .lk_req_tag        (slice_lk_req_tag[2]),
    .lk_age_hold       (slice_lk_age_hold[2]),
    .rd_credit         (slice_rd_credit[2]),
    .fill_valid        (slice_fill_valid[2]),
    .fill_data         (slice_fill_data[2]),
    .pg_credit         (slice_pg_credit[2]),
    .ack_valid         (slice_ack_valid[2]),
    .ack_page          (slice_ack_page[2]),
    .cfg_age_threshold (slice_cfg_age_threshold[2]),
    .lk_credit         (slice_lk_credit[2]),
    .lk_rsp_valid      (slice_lk_rsp_valid[2]),
    .lk_rsp_id         (slice_lk_rsp_id[2]),
    .lk_rsp_hit        (slice_lk_rsp_hit[2]),
    .lk_rsp_way        (slice_lk_rsp_way[2]),
    .rd_valid          (slice_rd_valid[2]),
    .rd_set            (slice_rd_set[2]),
    .rd_way            (slice_rd_way[2]),
    .pg_ready          (slice_pg_ready[2]),
    .pg_valid          (slice_pg_valid[2]),
    .pg_first          (slice_pg_first[2]),
    .pg_last           (slice_pg_last[2]),
    .pg_data           (slice_pg_data[2]),
    .sts_init_done     (slice_init_done[2]),
    .sts_dirty_lines   (slice_dirty_lines[2])
  );

  // Slice 3, south-west
  wab_station u_station_sw (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .spine_rst_n             (core_rst_n),
    .spine_lk_req_valid      (lk_req_valid[3]),
    .spine_lk_req_write      (lk_req_write),
    .spine_lk_req_id         (lk_req_id),
    .spine_lk_req_sector     (lk_req_sector),
    .spine_lk_req_set        (lk_req_set),
    .spine_lk_req_tag        (lk_req_tag),
    .spine_lk_age_hold       (age_hold[3]),
    .spine_rd_credit         (rd_credit[3]),
    .spine_fill_valid        (fill_valid[3]),
    .spine_fill_data         (fill_data),
    .spine_pg_credit         (pg_credit[3]),
    .spine_ack_valid         (ack_valid[3]),
    .spine_ack_page          (ack_page),
    .spine_cfg_age_threshold (age_threshold),
    .slice_rst_n             (slice_rst_n[3]),
    .lk_req_valid            (slice_lk_req_valid[3]),
    .lk_req_write            (slice_lk_req_write[3]),
    .lk_req_id               (slice_lk_req_id[3]),
    .lk_req_sector           (slice_lk_req_sector[3]),
    .lk_req_set              (slice_lk_req_set[3]),
    .lk_req_tag              (slice_lk_req_tag[3]),
    .lk_age_hold             (slice_lk_age_hold[3]),
    .rd_credit               (slice_rd_credit[3]),
    .fill_valid              (slice_fill_valid[3]),
    .fill_data               (slice_fill_data[3]),
    .pg_credit               (slice_pg_credit[3]),
    .ack_valid               (slice_ack_valid[3]),
    .ack_page                (slice_ack_page[3]),
    .cfg_age_threshold       (slice_cfg_age_threshold[3]),
    .lk_credit               (slice_lk_credit[3]),
    .lk_rsp_valid            (slice_lk_rsp_valid[3]),
    .lk_rsp_id               (slice_lk_rsp_id[3]),
    .lk_rsp_hit              (slice_lk_rsp_hit[3]),
    .lk_rsp_way              (slice_lk_rsp_way[3]),
    .rd_valid                (slice_rd_valid[3]),
    .rd_set                  (slice_rd_set[3]),
    .rd_way                  (slice_rd_way[3]),
    .pg_ready                (slice_pg_ready[3]),
    .pg_valid                (slice_pg_valid[3]),
    .pg_first                (slice_pg_first[3]),
    .pg_last                 (slice_pg_last[3]),
    .pg_data                 (slice_pg_data[3]),
    .sts_init_done           (slice_init_done[3]),
    .sts_dirty_lines         (slice_dirty_lines[3]),
    .spine_lk_credit         (lk_credit[3]),
    .spine_lk_rsp_valid      (lk_rsp_valid[3]),
    .spine_lk_rsp_id         (lk_rsp_id[3]),
    .spine_lk_rsp_hit        (lk_rsp_hit[3]),
    .spine_lk_rsp_way        (lk_rsp_way[3]),
    .spine_rd_valid          (rd_valid[3]),
    .spine_rd_set            (rd_set[3]),
    .spine_rd_way            (rd_way[3]),
    .spine_pg_ready          (pg_ready[3]),
    .spine_pg_valid          (pg_valid[3]),
    .spine_pg_first          (pg_first[3]),
    .spine_pg_last           (pg_last[3]),
    .spine_pg_data           (pg_data[3]),
    .spine_init_done         (init_done[3]),
    .spine_dirty_lines       (dirty_lines[3])
  );

  wab_slice u_slice_sw (
    .clk               (clk),
    .rst_n             (slice_rst_n[3]),
    .scan_en           (scan_en),
    .scan_in           (scan_chain[3]),
    .scan_out          (scan_chain[4]),
    .lk_req_valid      (slice_lk_req_valid[3]),
    .lk_req_write      (slice_lk_req_write[3]),
    .lk_req_id         (slice_lk_req_id[3]),
    .lk_req_sector     (slice_lk_req_sector[3]),
    .lk_req_set        (slice_lk_req_set[3]),
    .lk_req_tag        (slice_lk_req_tag[3]),
    .lk_age_hold       (slice_lk_age_hold[3]),
    .rd_credit         (slice_rd_credit[3]),
    .fill_valid        (slice_fill_valid[3]),
    .fill_data         (slice_fill_data[3]),
    .pg_credit         (slice_pg_credit[3]),
    .ack_valid         (slice_ack_valid[3]),
    .ack_page          (slice_ack_page[3]),
    .cfg_age_threshold (slice_cfg_age_threshold[3]),
    .lk_credit         (slice_lk_credit[3]),
    .lk_rsp_valid      (slice_lk_rsp_valid[3]),
    .lk_rsp_id         (slice_lk_rsp_id[3]),
    .lk_rsp_hit        (slice_lk_rsp_hit[3]),
    .lk_rsp_way        (slice_lk_rsp_way[3]),
    .rd_valid          (slice_rd_valid[3]),
    .rd_set            (slice_rd_set[3]),
    .rd_way            (slice_rd_way[3]),
    .pg_ready          (slice_pg_ready[3]),
    .pg_valid          (slice_pg_valid[3]),
    .pg_first          (slice_pg_first[3]),
    .pg_last           (slice_pg_last[3]),
    .pg_data           (slice_pg_data[3]),
    .sts_init_done     (slice_init_done[3]),
    .sts_dirty_lines   (slice_dirty_lines[3])
  );

  assign scan_chain[0] = scan_in[7:0];
  assign scan_out      = {1'b0, scan_chain[4]};

endmodule
