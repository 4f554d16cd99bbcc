// Media arbiter

module wab_media_arbiter (
  input  logic              clk,
  input  logic              rst_n,

  // Page streams from the stations
  input  logic [3:0]        pg_ready,
  input  logic [3:0]        pg_valid,
  input  logic [3:0]        pg_first,
  input  logic [3:0]        pg_last,
  input  logic [3:0][127:0] pg_data,
  output logic [3:0]        pg_credit,

  // Zone allocator
  input  logic              zone_ready,
  input  logic [9:0]        zone_next,
  output logic              zone_take,

  // Media stream
  output logic              media_wr_valid,
  output logic              media_wr_first,
  output logic              media_wr_last,
  output logic [127:0]      media_wr_data,
  input  logic              media_credit,
  output logic              media_credit_ready,
  input  logic              media_ack_valid,
  input  logic [7:0]        media_ack_page,

  // Acknowledges toward the stations
  output logic [3:0]        ack_valid,
  output logic [5:0]        ack_page,

  // Status
  output logic              page_waiting,
  output logic [31:0]       pages_sent,
  output logic [31:0]       pages_acked,
  output logic [8:0]        credits_held,
  output logic              zone_allocated,
  output logic [9:0]        last_zone
);

  localparam logic [8:0] PAGE_BEATS = 9'd261;

  logic [3:0][1:0] ready_pages;
  logic [1:0]      next_slice;
  logic            busy;
  logic [1:0]      page_slice;
  logic [9:0]      page_zone;
  logic [8:0]      credits_left;
  logic [8:0]      credits_free;
  logic            credit_in;
  logic            ack_in_valid;
  logic [7:0]      ack_in_page;
  logic [5:0]      page_sequence;
  logic [255:0]    page_outstanding;
  logic            ack_known;
  logic            ack_taken;
  logic [7:0]      ack_taken_page;

  logic            waiting;
  logic [1:0]      grant_slice;
  logic            send;
  logic            beat;
  logic            beat_first;
  logic            beat_last;
  logic [127:0]    beat_data;
  logic            out_first_inv;
  logic            out_last_inv;
  logic [127:0]    out_data_inv;

  // Grant one whole page round-robin, once the allocator holds a zone
  always_comb begin
    grant_slice = next_slice;
    waiting     = 1'b0;
    for (int k = 3; k >= 0; k--) begin
      if (ready_pages[next_slice + 2'(k)] != 2'd0) begin
        grant_slice = next_slice + 2'(k);
        waiting     = 1'b1;
      end
    end
  end

  assign zone_take = ~busy & zone_ready & waiting;

  // A page is ready and the stream is free for it
  assign page_waiting = waiting & ~busy;

  // Send one page credit per media credit reserved
  assign send = busy & (credits_left != 9'd0) & (credits_free != 9'd0);

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      pg_credit[s] = send && page_slice == 2'(s);
    end
  end

  // Forward the granted slice's beats, with zone and slice in the header
  assign beat       = busy & pg_valid[page_slice];
  assign beat_first = pg_first[page_slice];
  assign beat_last  = pg_last[page_slice];

  always_comb begin
    beat_data = pg_data[page_slice];
    if (beat_first) begin
      beat_data[9:0]   = page_zone;
      beat_data[17:16] = page_slice;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      media_wr_valid <= 1'b0;
    end else begin
      media_wr_valid <= beat;
    end
  end

  // Keep the complement of the beat, so that the stations' registers feed it without inverters
  always_ff @(posedge clk) begin
    out_first_inv <= ~(beat & beat_first);
    out_last_inv  <= ~(beat & beat_last);
    out_data_inv  <= ~beat_data;
  end

  assign media_wr_first = ~out_first_inv;
  assign media_wr_last  = ~out_last_inv;
  assign media_wr_data  = ~out_data_inv;

  // Page state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy           <= 1'b0;
      next_slice     <= '0;
      credits_left   <= '0;
      pages_sent     <= '0;
      zone_allocated <= 1'b0;
      last_zone      <= '0;
    end else begin
      if (zone_take) begin
        busy           <= 1'b1;
        next_slice     <= grant_slice + 2'd1;
        credits_left   <= PAGE_BEATS;
        zone_allocated <= 1'b1;
        last_zone      <= zone_next;
      end else if (beat && beat_last) begin
        busy           <= 1'b0;
        pages_sent     <= pages_sent + 32'd1;
      end
      if (send) begin
        credits_left <= credits_left - 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (zone_take) begin
      page_slice <= grant_slice;
      page_zone  <= zone_next;
    end
    if (beat && beat_first) begin
      page_sequence <= beat_data[15:10];
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (!rst_n) begin
        ready_pages[s] <= '0;
      end else if (pg_ready[s] && !(zone_take && grant_slice == 2'(s))) begin
        ready_pages[s] <= ready_pages[s] + 2'd1;
      end else if (!pg_ready[s] && zone_take && grant_slice == 2'(s)) begin
        ready_pages[s] <= ready_pages[s] - 2'd1;
      end
    end
  end

  // Credits held, and credits not yet reserved by a page credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      media_credit_ready <= 1'b0;
      credit_in          <= 1'b0;
      credits_held       <= '0;
      credits_free       <= '0;
    end else begin
      media_credit_ready <= 1'b1;
      credit_in          <= media_credit & media_credit_ready;
      if (credit_in && !beat) begin
        credits_held <= credits_held + 9'd1;
      end else if (!credit_in && beat) begin
        credits_held <= credits_held - 9'd1;
      end
      if (credit_in && !send) begin
        credits_free <= credits_free + 9'd1;
      end else if (!credit_in && send) begin
        credits_free <= credits_free - 9'd1;
      end
    end
  end

  // Mark each page from its last beat until its acknowledge, by page number
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      page_outstanding <= '0;
    end else begin
      for (int p = 0; p < 256; p++) begin
        if (beat && beat_last && {page_slice, page_sequence} == 8'(p)) begin
          page_outstanding[p] <= 1'b1;
        end else if (ack_in_valid && ack_in_page == 8'(p)) begin
          page_outstanding[p] <= 1'b0;
        end
      end
    end
  end

  // Take only acknowledges of outstanding pages, one cycle after the port, so that a duplicate or stray
  // acknowledge never reaches a slice or the count
  assign ack_known = page_outstanding[ack_in_page];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_in_valid <= 1'b0;
      ack_taken    <= 1'b0;
      pages_acked  <= '0;
    end else begin
      ack_in_valid <= media_ack_valid;
      ack_taken    <= ack_in_valid & ack_known;
      if (ack_taken) begin
        pages_acked <= pages_acked + 32'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    ack_in_page    <= media_ack_page;
    ack_taken_page <= ack_in_page;
  end

  // Route the acknowledge by the slice in the page number
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      ack_valid[s] = ack_taken && ack_taken_page[7:6] == 2'(s);
    end
  end

  assign ack_page = ack_taken_page[5:0];

endmodule
