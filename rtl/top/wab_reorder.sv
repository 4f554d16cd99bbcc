// Reorder buffer, DRAM write issue and host responses

module wab_reorder (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Allocation and staging from the ingress
  input  logic              alloc_valid,
  input  logic [4:0]        alloc_number,
  input  logic              alloc_write,
  input  logic [7:0]        alloc_tag,
  input  logic [1:0]        alloc_sector,
  input  logic [1:0]        alloc_slice,
  input  logic [7:0]        alloc_set,
  input  logic              staged_valid,
  input  logic [5:0]        staged_row,

  // Lookup results from the stations
  input  logic [3:0]        rsp_valid,
  input  logic [3:0][4:0]   rsp_id,
  input  logic [3:0]        rsp_hit,
  input  logic [3:0][2:0]   rsp_way,

  // Staging read port
  output logic              stage_rd_en,
  output logic [5:0]        stage_rd_addr,
  input  logic [255:0]      stage_rd_data,

  // DRAM write port
  output logic              dram_wr_valid,
  input  logic              dram_wr_ready,
  output logic [15:0]       dram_wr_addr,
  output logic [255:0]      dram_wr_data,

  // Host responses
  output logic              host_rsp_valid,
  input  logic              host_rsp_ready,
  output logic [31:0]       host_rsp_data,
  output logic              rsp_accepted,

  // Read-hit responses waiting, per slice
  output logic [3:0]        age_hold,

  // Writes not yet accepted by DRAM, for the destage read check
  output logic [31:0]       write_pending,
  output logic [31:0][12:0] entry_slot
);

  // Entries
  logic [31:0]       entry_write;
  logic [31:0][7:0]  entry_tag;
  logic [31:0][1:0]  entry_sector;
  logic [31:0][1:0]  entry_slice;
  logic [31:0][7:0]  entry_set;
  logic [31:0]       entry_hit;
  logic [31:0][2:0]  entry_way;
  logic [31:0]       entry_back;
  logic [31:0]       entry_done;
  logic [31:0]       entry_staged0;
  logic [31:0]       entry_staged1;

  logic [31:0]       result_valid;
  logic [31:0]       result_hit;
  logic [31:0][2:0]  result_way;

  // Write order queue
  logic [31:0][4:0]  order_number;
  logic [4:0]        order_head;
  logic [4:0]        order_tail;
  logic [5:0]        order_count;
  logic              issue_beat;
  logic              stage_holds;

  // DRAM write register
  logic [255:0]      out_data_inv;
  logic [4:0]        out_number;
  logic              out_beat;
  logic              out_clk;

  // Response
  logic [4:0]        rsp_pointer;
  logic [7:0]        rsp_tag;
  logic              rsp_write;
  logic              rsp_hit_bit;
  logic [12:0]       rsp_slot;
  logic              rsp_read_hit;
  logic [1:0]        rsp_slice;

  // Decode lookup results per entry
  always_comb begin
    result_valid = '0;
    result_hit   = '0;
    result_way   = '0;
    for (int e = 0; e < 32; e++) begin
      for (int s = 0; s < 4; s++) begin
        if (rsp_valid[s] && rsp_id[s] == 5'(e)) begin
          result_valid[e] = 1'b1;
          result_hit[e]   = result_hit[e] | rsp_hit[s];
          result_way[e]   = result_way[e] | rsp_way[s];
        end
      end
    end
  end

  // Head of the write order, kept in registers, and its lookup result, taken from the station in the cycle
  // it arrives
  logic [4:0]  head_number;
  logic [1:0]  head_slice;
  logic [7:0]  head_set;
  logic [1:0]  head_sector;
  logic [4:0]  second_number;
  logic        head_bypass;
  logic        head_back;
  logic [2:0]  head_way;
  logic        out_free;
  logic        issue;
  logic        push;
  logic        pop;

  assign second_number = order_number[order_head + 5'd1];
  assign head_bypass   = rsp_valid[head_slice] && rsp_id[head_slice] == head_number;
  assign head_back     = entry_back[head_number] | head_bypass;
  assign head_way      = entry_back[head_number] ? entry_way[head_number] : rsp_way[head_slice];
  assign out_free      = ~dram_wr_valid | dram_wr_ready;
  assign issue         = stage_holds & head_back & out_free;

  // Choose the next staging read: stay on the head beat, or move to the beat after it
  logic [4:0]  next_number;
  logic        next_beat;
  logic        next_exists;
  logic        next_staged;
  logic        stay_staged;

  always_comb begin
    if (!issue_beat) begin
      next_number = head_number;
      next_beat   = 1'b1;
      next_exists = 1'b1;
      next_staged = entry_staged1[head_number];
    end else begin
      next_number = second_number;
      next_beat   = 1'b0;
      next_exists = order_count > 6'd1;
      next_staged = entry_staged0[second_number];
    end
    stay_staged = issue_beat ? entry_staged1[head_number] : entry_staged0[head_number];
  end

  // Read a row only once it is staged, never in the cycle that writes it
  always_comb begin
    if (issue) begin
      stage_rd_en   = next_exists & next_staged;
      stage_rd_addr = {next_number, next_beat};
    end else begin
      stage_rd_en   = (order_count != 6'd0) & stay_staged & ~stage_holds;
      stage_rd_addr = {head_number, issue_beat};
    end
  end

  assign push = alloc_valid & alloc_write;
  assign pop  = issue & issue_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_head  <= '0;
      order_tail  <= '0;
      order_count <= '0;
      issue_beat  <= 1'b0;
      stage_holds <= 1'b0;
    end else begin
      stage_holds <= stage_rd_en | (stage_holds & ~issue);
      if (issue) begin
        issue_beat <= ~issue_beat;
      end
      if (push) begin
        order_tail <= order_tail + 5'd1;
      end
      if (pop) begin
        order_head <= order_head + 5'd1;
      end
      if (push && !pop) begin
        order_count <= order_count + 6'd1;
      end else if (!push && pop) begin
        order_count <= order_count - 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      order_number[order_tail] <= alloc_number;
    end
  end

  // Load the head from the allocation when the queue runs empty, else from the entry behind it
  always_ff @(posedge clk) begin
    if (push && (order_count == 6'd0 || (pop && order_count == 6'd1))) begin
      head_number <= alloc_number;
      head_slice  <= alloc_slice;
      head_set    <= alloc_set;
      head_sector <= alloc_sector;
    end else if (pop && order_count > 6'd1) begin
      head_number <= second_number;
      head_slice  <= entry_slice[second_number];
      head_set    <= entry_set[second_number];
      head_sector <= entry_sector[second_number];
    end
  end

  // DRAM write register
  wab_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    dram_wr_addr <= {head_slice, head_set, head_way, head_sector, issue_beat};
    out_data_inv <= stage_rd_data;
    out_number   <= head_number;
    out_beat     <= issue_beat;
  end

  // Staging holds the complement of the write data
  assign dram_wr_data = ~out_data_inv;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dram_wr_valid <= 1'b0;
    end else if (out_free) begin
      dram_wr_valid <= issue;
    end
  end

  // Response of the oldest request, a read taken from the station in the cycle its result arrives
  logic [1:0]  pointer_slice;
  logic        pointer_bypass;
  logic        pointer_hit;
  logic [2:0]  pointer_way;
  logic        pointer_ready;
  logic        rsp_free;
  logic        rsp_load;
  logic        pointer_slot_valid;

  assign pointer_slice  = entry_slice[rsp_pointer];
  assign pointer_bypass = rsp_valid[pointer_slice] && rsp_id[pointer_slice] == rsp_pointer;
  assign pointer_hit    = entry_back[rsp_pointer] ? entry_hit[rsp_pointer] : rsp_hit[pointer_slice];
  assign pointer_way    = entry_back[rsp_pointer] ? entry_way[rsp_pointer] : rsp_way[pointer_slice];
  assign pointer_ready  = entry_write[rsp_pointer] ? entry_done[rsp_pointer]
                                                   : entry_back[rsp_pointer] | pointer_bypass;
  assign rsp_free       = ~host_rsp_valid | host_rsp_ready;
  assign rsp_load       = pointer_ready & rsp_free;
  assign rsp_accepted   = host_rsp_valid & host_rsp_ready;
  assign pointer_slot_valid = entry_write[rsp_pointer] | pointer_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_rsp_valid <= 1'b0;
      rsp_pointer    <= '0;
    end else begin
      if (rsp_free) begin
        host_rsp_valid <= pointer_ready;
      end
      if (rsp_load) begin
        rsp_pointer <= rsp_pointer + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rsp_load) begin
      rsp_tag      <= entry_tag[rsp_pointer];
      rsp_write    <= entry_write[rsp_pointer];
      rsp_hit_bit  <= pointer_hit;
      rsp_slot     <= pointer_slot_valid ? {pointer_slice, entry_set[rsp_pointer], pointer_way} : 13'd0;
      rsp_read_hit <= ~entry_write[rsp_pointer] & pointer_hit;
      rsp_slice    <= pointer_slice;
    end
  end

  assign host_rsp_data = {rsp_tag, rsp_write, rsp_hit_bit, 9'd0, rsp_slot};

  // Entry fields, each entry's allocation fields behind a clock gate of its own
  logic [31:0] entry_clk;

  for (genvar e = 0; e < 32; e++) begin : g_entry
    wab_clock_gate u_gate (
      .clk       (clk),
      .enable    (!rst_n || (alloc_valid && alloc_number == 5'(e))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[e])
    );

    logic       write_q;
    logic [7:0] tag_q;
    logic [1:0] sector_q;
    logic [1:0] slice_q;
    logic [7:0] set_q;

    // Reset the fields that steer the response pointer, so that no control output is unknown after reset
    always_ff @(posedge entry_clk[e]) begin
      if (!rst_n) begin
        write_q <= 1'b0;
        slice_q <= 2'd0;
      end else begin
        write_q <= alloc_write;
        slice_q <= alloc_slice;
      end
    end

    always_ff @(posedge entry_clk[e]) begin
      tag_q    <= alloc_tag;
      sector_q <= alloc_sector;
      set_q    <= alloc_set;
    end

    assign entry_write[e]  = write_q;
    assign entry_tag[e]    = tag_q;
    assign entry_sector[e] = sector_q;
    assign entry_slice[e]  = slice_q;
    assign entry_set[e]    = set_q;
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 32; e++) begin
      if (result_valid[e]) begin
        entry_hit[e] <= result_hit[e];
        entry_way[e] <= result_way[e];
      end
    end
  end

  // Clear the entry state when its response is loaded, ahead of any reuse of the number
  always_ff @(posedge clk) begin
    for (int e = 0; e < 32; e++) begin
      if (!rst_n || (rsp_load && rsp_pointer == 5'(e))) begin
        entry_back[e]    <= 1'b0;
        entry_done[e]    <= 1'b0;
        entry_staged0[e] <= 1'b0;
        entry_staged1[e] <= 1'b0;
      end else begin
        if (result_valid[e]) begin
          entry_back[e] <= 1'b1;
        end
        if (dram_wr_valid && dram_wr_ready && out_beat && out_number == 5'(e)) begin
          entry_done[e] <= 1'b1;
        end
        if (staged_valid && staged_row == {5'(e), 1'b0}) begin
          entry_staged0[e] <= 1'b1;
        end
        if (staged_valid && staged_row == {5'(e), 1'b1}) begin
          entry_staged1[e] <= 1'b1;
        end
      end
    end
  end

  // Hold the sweep of each slice while one of its read hits waits for the host
  logic [3:0] hit_waiting;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      hit_waiting[s] = host_rsp_valid && rsp_read_hit && rsp_slice == 2'(s);
      for (int e = 0; e < 32; e++) begin
        hit_waiting[s] = hit_waiting[s] | (~entry_write[e] & entry_back[e] & entry_hit[e] & (entry_slice[e] == 2'(s)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_hold <= '0;
    end else begin
      age_hold <= hit_waiting;
    end
  end

  // Writes with their slot known and not yet accepted by DRAM
  always_comb begin
    for (int e = 0; e < 32; e++) begin
      write_pending[e] = entry_write[e] & entry_back[e] & ~entry_done[e];
      entry_slot[e]    = {entry_slice[e], entry_set[e], entry_way[e]};
    end
  end

endmodule
