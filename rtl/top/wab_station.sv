// Spine station

module wab_station (
  input  logic         clk,
  input  logic         rst_n,

  // Spine side, toward the slice
  input  logic         spine_rst_n,
  input  logic         spine_lk_req_valid,
  input  logic         spine_lk_req_write,
  input  logic [4:0]   spine_lk_req_id,
  input  logic [1:0]   spine_lk_req_sector,
  input  logic [7:0]   spine_lk_req_set,
  input  logic [19:0]  spine_lk_req_tag,
  input  logic         spine_lk_age_hold,
  input  logic         spine_rd_credit,
  input  logic         spine_fill_valid,
  input  logic [127:0] spine_fill_data,
  input  logic         spine_pg_credit,
  input  logic         spine_ack_valid,
  input  logic [5:0]   spine_ack_page,
  input  logic [2:0]   spine_cfg_age_threshold,

  // Slice side, toward the slice
  output logic         slice_rst_n,
  output logic         lk_req_valid,
  output logic         lk_req_write,
  output logic [4:0]   lk_req_id,
  output logic [1:0]   lk_req_sector,
  output logic [7:0]   lk_req_set,
  output logic [19:0]  lk_req_tag,
  output logic         lk_age_hold,
  output logic         rd_credit,
  output logic         fill_valid,
  output logic [127:0] fill_data,
  output logic         pg_credit,
  output logic         ack_valid,
  output logic [5:0]   ack_page,
  output logic [2:0]   cfg_age_threshold,

  // Slice side, from the slice
  input  logic         lk_credit,
  input  logic         lk_rsp_valid,
  input  logic [4:0]   lk_rsp_id,
  input  logic         lk_rsp_hit,
  input  logic [2:0]   lk_rsp_way,
  input  logic         rd_valid,
  input  logic [7:0]   rd_set,
  input  logic [2:0]   rd_way,
  input  logic         pg_ready,
  input  logic         pg_valid,
  input  logic         pg_first,
  input  logic         pg_last,
  input  logic [127:0] pg_data,
  input  logic         sts_init_done,
  input  logic [11:0]  sts_dirty_lines,

  // Spine side, from the slice
  output logic         spine_lk_credit,
  output logic         spine_lk_rsp_valid,
  output logic [4:0]   spine_lk_rsp_id,
  output logic         spine_lk_rsp_hit,
  output logic [2:0]   spine_lk_rsp_way,
  output logic         spine_rd_valid,
  output logic [7:0]   spine_rd_set,
  output logic [2:0]   spine_rd_way,
  output logic         spine_pg_ready,
  output logic         spine_pg_valid,
  output logic         spine_pg_first,
  output logic         spine_pg_last,
  output logic [127:0] spine_pg_data,
  output logic         spine_init_done,
  output logic [11:0]  spine_dirty_lines
);

  // Keep the complement toward the slice. The kit's flip-flops have only an inverted output, so neither
  // end of this stage needs an inverter.
  logic [179:0] down_inv;

  always_ff @(posedge clk) begin
    down_inv <= ~{spine_rst_n, spine_lk_req_valid, spine_lk_req_write, spine_lk_req_id, spine_lk_req_sector,
                  spine_lk_req_set, spine_lk_req_tag, spine_lk_age_hold, spine_rd_credit, spine_fill_valid,
                  spine_fill_data, spine_pg_credit, spine_ack_valid, spine_ack_page, spine_cfg_age_threshold};
  end

  assign {slice_rst_n, lk_req_valid, lk_req_write, lk_req_id, lk_req_sector, lk_req_set, lk_req_tag, lk_age_hold,
          rd_credit, fill_valid, fill_data, pg_credit, ack_valid, ack_page, cfg_age_threshold} = ~down_inv;

  // Register from the slice
  always_ff @(posedge clk) begin
    spine_lk_credit    <= lk_credit;
    spine_lk_rsp_valid <= lk_rsp_valid;
    spine_lk_rsp_id    <= lk_rsp_id;
    spine_lk_rsp_hit   <= lk_rsp_hit;
    spine_lk_rsp_way   <= lk_rsp_way;
    spine_rd_valid     <= rd_valid;
    spine_rd_set       <= rd_set;
    spine_rd_way       <= rd_way;
    spine_pg_ready     <= pg_ready;
    spine_pg_valid     <= pg_valid;
    spine_pg_first     <= pg_first;
    spine_pg_last      <= pg_last;
    spine_pg_data      <= pg_data;
    spine_dirty_lines  <= sts_dirty_lines;
  end

  // Clear the init flag with the top's own reset, so that a stale flag from before a short reset never counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spine_init_done <= 1'b0;
    end else begin
      spine_init_done <= sts_init_done;
    end
  end

endmodule
