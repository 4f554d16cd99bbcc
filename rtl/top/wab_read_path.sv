// DRAM read arbiter and fill

module wab_read_path (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Destage reads from the stations
  input  logic [3:0]        rd_valid,
  input  logic [3:0][7:0]   rd_set,
  input  logic [3:0][2:0]   rd_way,
  output logic [3:0]        rd_credit,

  // Fill words toward the stations
  output logic [3:0]        fill_valid,
  output logic [127:0]      fill_data,

  // Writes not yet accepted by DRAM
  input  logic [31:0]       write_pending,
  input  logic [31:0][12:0] entry_slot,

  // DRAM read ports
  output logic              dram_rd_valid,
  input  logic              dram_rd_ready,
  output logic [12:0]       dram_rd_addr,
  input  logic              dram_rdata_valid,
  output logic              dram_rdata_ready,
  input  logic [255:0]      dram_rdata
);

  // Read queues, four entries per slice
  logic [3:0][3:0][10:0] queue_line;
  logic [3:0][1:0]       queue_head;
  logic [3:0][1:0]       queue_tail;
  logic [3:0][2:0]       queue_count;

  // Candidate
  logic                  cand_valid;
  logic                  cand_checked;
  logic                  cand_blocked;
  logic [1:0]            cand_slice;
  logic [12:0]           cand_slot;
  logic [1:0]            next_slice;

  // Order of outstanding reads
  logic [15:0][1:0]      order_slice;
  logic [3:0]            order_head;
  logic [3:0]            order_tail;
  logic [4:0]            order_count;

  // Fill
  logic                  fill_full;
  logic                  fill_high;
  logic [2:0]            fill_beat;
  logic [255:0]          fill_line;
  logic                  fill_clk;

  logic                  pick;
  logic [1:0]            pick_slice;
  logic                  rd_free;
  logic                  issue;
  logic                  drop;
  logic                  beat_accept;
  logic                  beat_done;

  // Pick the next slice with a queued read, round-robin
  always_comb begin
    pick_slice = next_slice;
    pick       = 1'b0;
    for (int k = 3; k >= 0; k--) begin
      if (queue_count[next_slice + 2'(k)] != 3'd0) begin
        pick_slice = next_slice + 2'(k);
        pick       = 1'b1;
      end
    end
    pick = pick & ~cand_valid;
  end

  assign rd_free = ~dram_rd_valid | dram_rd_ready;
  assign issue   = cand_valid & cand_checked & ~cand_blocked & rd_free & ~order_count[4];
  assign drop    = cand_valid & cand_checked & cand_blocked;

  // Take the candidate, then compare its slot with every pending write, then issue or drop it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid   <= 1'b0;
      cand_checked <= 1'b0;
      next_slice   <= '0;
    end else begin
      if (pick) begin
        cand_valid   <= 1'b1;
        cand_checked <= 1'b0;
      end else if (cand_valid && !cand_checked) begin
        cand_checked <= 1'b1;
      end else if (issue || drop) begin
        cand_valid   <= 1'b0;
        next_slice   <= cand_slice + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      cand_slice <= pick_slice;
      cand_slot  <= {pick_slice, queue_line[pick_slice][queue_head[pick_slice]]};
    end
    cand_blocked <= |(write_pending & slot_match(entry_slot, cand_slot));
  end

  function automatic logic [31:0] slot_match(input logic [31:0][12:0] slots, input logic [12:0] slot);
    for (int e = 0; e < 32; e++) begin
      slot_match[e] = slots[e] == slot;
    end
  endfunction

  // Queues
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (rd_valid[s]) begin
        queue_line[s][queue_tail[s]] <= {rd_set[s], rd_way[s]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (!rst_n) begin
        queue_head[s]  <= '0;
        queue_tail[s]  <= '0;
        queue_count[s] <= '0;
        rd_credit[s]   <= 1'b0;
      end else begin
        rd_credit[s] <= issue && cand_slice == 2'(s);
        if (rd_valid[s]) begin
          queue_tail[s] <= queue_tail[s] + 2'd1;
        end
        if (issue && cand_slice == 2'(s)) begin
          queue_head[s] <= queue_head[s] + 2'd1;
        end
        if (rd_valid[s] && !(issue && cand_slice == 2'(s))) begin
          queue_count[s] <= queue_count[s] + 3'd1;
        end else if (!rd_valid[s] && issue && cand_slice == 2'(s)) begin
          queue_count[s] <= queue_count[s] - 3'd1;
        end
      end
    end
  end

  // DRAM read request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dram_rd_valid <= 1'b0;
    end else if (rd_free) begin
      dram_rd_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      dram_rd_addr <= cand_slot;
    end
  end

  // Slices of the outstanding reads, in order
  // Take and drop a beat while no read is outstanding. A read accepted in the cycles before a short rst_n
  // pulse reaches the core returns after the reset.
  assign beat_accept = dram_rdata_valid & dram_rdata_ready & (order_count != 5'd0);
  assign beat_done   = fill_full & fill_high;

  always_ff @(posedge clk) begin
    if (issue) begin
      order_slice[order_tail] <= cand_slice;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_head  <= '0;
      order_tail  <= '0;
      order_count <= '0;
      fill_beat   <= '0;
    end else begin
      if (issue) begin
        order_tail <= order_tail + 4'd1;
      end
      if (beat_done) begin
        fill_beat <= fill_beat + 3'd1;
      end
      if (beat_done && fill_beat == 3'd7) begin
        order_head <= order_head + 4'd1;
      end
      if (issue && !(beat_done && fill_beat == 3'd7)) begin
        order_count <= order_count + 5'd1;
      end else if (!issue && beat_done && fill_beat == 3'd7) begin
        order_count <= order_count - 5'd1;
      end
    end
  end

  // Raise the ready every other cycle and send each beat as two fill words, low half first. The high half
  // leaves at the edge that can take the next beat.

  wab_clock_gate u_fill_gate (
    .clk       (clk),
    .enable    (beat_accept),
    .scan_en   (scan_en),
    .gated_clk (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_line <= dram_rdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_full        <= 1'b0;
      fill_high        <= 1'b0;
      dram_rdata_ready <= 1'b0;
    end else begin
      if (beat_accept) begin
        fill_full <= 1'b1;
        fill_high <= 1'b0;
      end else if (fill_full) begin
        fill_full <= ~fill_high;
        fill_high <= ~fill_high;
      end
      dram_rdata_ready <= ~dram_rdata_ready;
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      fill_valid[s] = fill_full && order_slice[order_head] == 2'(s);
    end
  end

  assign fill_data = fill_high ? fill_line[255:128] : fill_line[127:0];

endmodule
