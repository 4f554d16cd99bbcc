// Page packer
module wab_slice_packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Nomination from L1
  input  logic         nominate,
  input  logic [19:0]  nominate_tag,
  input  logic [7:0]   nominate_set,
  input  logic [3:0]   nominate_mask,
  output logic         slot_available,
  output logic [5:0]   filling_page,

  // Number of the next page, and whether a tracked line still holds it
  output logic [5:0]   next_page,
  input  logic         next_page_busy,

  // Close requests
  input  logic         pass_close,
  input  logic         hold_active,

  // Registered fill and credit inputs
  input  logic         fill_valid,
  input  logic [127:0] fill_data,
  input  logic         page_credit,

  // Acknowledge check
  input  logic [5:0]   ack_page,
  output logic         ack_page_busy,

  // Output pins
  output logic         pg_ready,
  output logic         pg_valid,
  output logic         pg_first,
  output logic         pg_last,
  output logic [127:0] pg_data
);

  localparam logic [1:0] FREE    = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] CLOSED  = 2'd2;
  localparam logic [1:0] READY   = 2'd3;
  localparam logic [8:0] LAST_BEAT = 9'd260;

  // Buffer state
  logic [1:0][1:0]          state_q;
  logic [1:0][5:0]          page_q;
  logic [1:0][4:0]          count_q;
  logic [5:0]               next_page_q;
  logic                     open_q;
  logic                     current;
  logic                     filling;
  logic                     open_page;
  logic                     close_page;

  // Fill state
  logic                     fill_q;
  logic [4:0]               fill_slot_q;
  logic [3:0]               fill_word_q;
  logic                     fill_complete;
  logic                     fill_target;
  logic [4:0]               fill_target_slot;
  logic [7:0]               fill_address;

  // Send state
  logic                     send_q;
  logic [8:0]               beat_q;
  logic                     sending;
  logic                     send_beat;
  logic                     read_enable;
  logic [7:0]               read_address;
  logic                     stage_valid;
  logic [8:0]               stage_beat;
  logic                     stage_buffer;
  logic [127:0]             beat_data;

  // Line entries {sector mask, set, tag}
  logic [1:0][15:0][31:0]   line_q;
  logic [1:0][127:0]        ram_data;

  // Filling page
  assign current = !open_q;
  assign filling = state_q[current] == FILLING;
  assign slot_available = filling && !count_q[current][4];
  assign filling_page = page_q[current];
  assign next_page = next_page_q;

  // Open a page only under a number that no outstanding page holds
  assign open_page = state_q[open_q] == FREE && !filling && !next_page_busy;
  assign close_page = filling && count_q[current] != 5'd0
                      && (count_q[current][4] || pass_close || hold_active);

  // Fill words go to the oldest page not yet filled
  assign fill_complete = state_q[fill_q] == CLOSED && fill_slot_q == count_q[fill_q];
  assign fill_target = fill_complete ? !fill_q : fill_q;
  assign fill_target_slot = fill_complete ? 5'd0 : fill_slot_q;
  assign fill_address = {fill_target_slot[3:0], fill_word_q};

  // Send the oldest ready page, one beat a credit
  assign sending = state_q[send_q] == READY;
  assign send_beat = page_credit && sending;
  assign read_enable = send_beat && beat_q >= 9'd5;
  assign read_address = beat_q[7:0] - 8'd5;

  // Buffer states
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= '0;
      open_q <= 1'b0;
      fill_q <= 1'b0;
      send_q <= 1'b0;
      next_page_q <= '0;
      pg_ready <= 1'b0;
    end else begin
      if (open_page) begin
        state_q[open_q] <= FILLING;
        open_q <= !open_q;
        next_page_q <= next_page_q + 6'd1;
      end
      if (close_page) begin
        state_q[current] <= CLOSED;
      end
      if (fill_complete) begin
        state_q[fill_q] <= READY;
        fill_q <= !fill_q;
      end
      if (send_beat && beat_q == LAST_BEAT) begin
        state_q[send_q] <= FREE;
        send_q <= !send_q;
      end
      pg_ready <= fill_complete;
    end
  end

  always_ff @(posedge clk) begin
    if (open_page) begin
      page_q[open_q] <= next_page_q;
      count_q[open_q] <= '0;
    end
    if (nominate) begin
      count_q[current] <= count_q[current] + 5'd1;
    end
  end

  // Fill position
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_slot_q <= '0;
      fill_word_q <= '0;
    end else begin
      if (fill_valid && fill_word_q == 4'd15) begin
        fill_slot_q <= fill_target_slot + 5'd1;
      end else begin
        fill_slot_q <= fill_target_slot;
      end
      if (fill_valid) begin
        fill_word_q <= fill_word_q + 4'd1;
      end
    end
  end

  // Beat counter and read stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_q <= '0;
      stage_valid <= 1'b0;
      pg_valid <= 1'b0;
      pg_first <= 1'b0;
      pg_last <= 1'b0;
    end else begin
      if (send_beat) begin
        beat_q <= beat_q == LAST_BEAT ? 9'd0 : beat_q + 9'd1;
      end
      stage_valid <= send_beat;
      pg_valid <= stage_valid;
      pg_first <= stage_valid && stage_beat == 9'd0;
      pg_last <= stage_valid && stage_beat == LAST_BEAT;
    end
  end

  always_ff @(posedge clk) begin
    stage_beat <= beat_q;
    stage_buffer <= send_q;
  end

  // Page buffers, two SRAMs side by side
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic       fill_write;
    logic       ram_enable;
    logic [7:0] ram_address;

    assign fill_write = fill_valid && fill_target == 1'(b);
    assign ram_enable = fill_write || (read_enable && send_q == 1'(b));
    assign ram_address = fill_write ? fill_address : read_address;

    for (genvar half = 0; half < 2; half++) begin : g_half
      wab_page_ram u_page_ram (
        .clk     (clk),
        .enable  (ram_enable),
        .write   (fill_write),
        .addr    (ram_address),
        .wr_data (fill_data[64*half+:64]),
        .rd_data (ram_data[b][64*half+:64])
      );
    end

    // Line entries, written at nomination
    for (genvar slot = 0; slot < 16; slot++) begin : g_line
      logic        line_clk;
      logic [31:0] line_field;

      wab_clock_gate u_gate (
        .clk       (clk),
        .enable    (nominate && current == 1'(b) && count_q[b][3:0] == 4'(slot)),
        .scan_en   (scan_en),
        .gated_clk (line_clk)
      );

      always_ff @(posedge line_clk) begin
        line_field <= {nominate_mask, nominate_set, nominate_tag};
      end

      assign line_q[b][slot] = line_field;
    end
  end

  // Beat contents: header, four beats of line entries, then data
  always_comb begin
    logic [1:0] group;
    logic [4:0] slot;
    group = stage_beat[1:0] - 2'd1;
    slot = '0;
    beat_data = '0;
    if (stage_beat >= 9'd5) begin
      beat_data = ram_data[stage_buffer];
    end else if (stage_beat == 9'd0) begin
      beat_data[22:18] = count_q[stage_buffer];
      beat_data[15:10] = page_q[stage_buffer];
    end else begin
      for (int j = 0; j < 4; j++) begin
        slot = {1'b0, group, 2'(j)};
        if (slot < count_q[stage_buffer]) begin
          beat_data[32*j+:32] = line_q[stage_buffer][slot[3:0]];
        end
      end
    end
  end

  // Beat register at the pins
  logic data_clk;

  wab_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (stage_valid),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    pg_data <= beat_data;
  end

  // Acknowledge of a page still in a buffer is ignored
  assign ack_page_busy = (state_q[0] != FREE && page_q[0] == ack_page)
                         || (state_q[1] != FREE && page_q[1] == ack_page);

endmodule
