// Zone allocator

module wab_zone_alloc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sync_rst_n,
  input  logic        scan_en,

  // Pick for the media arbiter
  output logic        zone_ready,
  output logic [9:0]  zone_next,
  input  logic        zone_take,

  // Register operations
  input  logic        op_valid,
  input  logic [1:0]  op_kind,
  input  logic [9:0]  op_zone,
  input  logic [31:0] op_value,
  output logic        op_done,
  output logic [31:0] op_rdata,

  input  logic [31:0] band_limit1,
  input  logic [31:0] band_limit2,
  input  logic [31:0] band_limit3,
  output logic [10:0] free_zones
);

  localparam logic [1:0] OP_FREE        = 2'd0;
  localparam logic [1:0] OP_COUNT_WRITE = 2'd1;
  localparam logic [1:0] OP_STATE_READ  = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    READ,
    LANE,
    INCREMENT,
    BAND,
    WRITE,
    ROW,
    DONE
  } state_t;

  // Free bits and bands in 16 rows of 64 zones, which rotate past row 0 to be searched and updated
  logic [15:0][63:0]      row_free;
  logic [15:0][63:0][1:0] row_band;
  logic [3:0]             head_row;
  logic                   inverted;
  logic                   inverted_next;
  logic [63:0]            wrap_free;
  logic [63:0][1:0]       wrap_band;
  logic                   rotate;
  logic                   array_clk;

  state_t                 state;
  logic                   pick;
  logic [1:0]             kind;
  logic [9:0]             zone;
  logic [31:0]            count;
  logic [1:0]             band;
  logic [2:0]             zone_state;
  logic [3:0][10:0]       band_free;

  logic                   searching;
  logic [3:0]             search_step;
  logic [1:0]             search_band;
  logic                   probe_valid;
  logic                   probe_last;
  logic                   probe_any;
  logic [3:0]             probe_row;
  logic [5:0]             probe_col;
  logic                   best_valid;
  logic [3:0]             best_row;
  logic [5:0]             best_col;
  logic                   result_valid;

  logic                   ram_enable;
  logic                   ram_write;
  logic [127:0]           ram_wr_data;
  logic [127:0]           ram_rd_data;
  logic [31:0]            ram_lane;

  logic                   apply;
  logic [5:0]             col;
  logic                   old_free;
  logic [1:0]             old_band;
  logic                   start_op;
  logic                   start_search;
  logic [1:0]             lowest_band;

  // Each rotation stores every row inverted, which the kit's flip-flops give without an inverter, so the
  // rows hold the complement of their value while inverted is set. The flag is cleared while the
  // synchronized reset is low and then toggles, so the rotations of the 16-cycle stretch clear every row
  // with the right polarity.
  assign inverted_next = sync_rst_n & ~inverted;

  assign col      = zone[5:0];
  assign apply    = state == ROW && head_row == zone[9:6];
  assign old_free = row_free[0][col] ^ inverted;
  assign old_band = row_band[0][col] ^ {2{inverted}};

  // Rotate while in reset (to clear), while searching and while an update waits for its row
  assign rotate = ~sync_rst_n | ~rst_n | searching | (state == ROW);

  wab_clock_gate u_array_gate (
    .clk       (clk),
    .enable    (rotate),
    .scan_en   (scan_en),
    .gated_clk (array_clk)
  );

  always_comb begin
    wrap_free = ~row_free[0];
    wrap_band = ~row_band[0];
    if (!rst_n) begin
      wrap_free = {64{inverted_next}};
      wrap_band = {128{inverted_next}};
    end else if (apply) begin
      if (pick) begin
        wrap_free[col] = inverted_next;
        wrap_band[col] = band ^ {2{inverted_next}};
      end else if (kind == OP_FREE) begin
        wrap_free[col] = ~inverted_next;
      end else if (kind == OP_COUNT_WRITE) begin
        wrap_band[col] = band ^ {2{inverted_next}};
      end
    end
  end

  always_ff @(posedge array_clk) begin
    for (int r = 0; r < 15; r++) begin
      row_free[r] <= ~row_free[r + 1];
      row_band[r] <= ~row_band[r + 1];
    end
    row_free[15] <= wrap_free;
    row_band[15] <= wrap_band;
    inverted     <= inverted_next;
    head_row     <= rst_n ? head_row + 4'd1 : 4'd0;
  end

  // Count free zones per band, in the cycle after the update
  logic       applied;
  logic       applied_pick;
  logic [1:0] applied_kind;
  logic       applied_free;
  logic [1:0] applied_band;
  logic [1:0] applied_new_band;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      applied <= 1'b0;
    end else begin
      applied <= apply;
    end
    applied_pick     <= pick;
    applied_kind     <= kind;
    applied_free     <= old_free;
    applied_band     <= old_band;
    applied_new_band <= band;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      band_free  <= '0;
      free_zones <= '0;
    end else if (applied) begin
      if (applied_pick) begin
        band_free[applied_band] <= band_free[applied_band] - 11'd1;
        free_zones              <= free_zones - 11'd1;
      end else if (applied_kind == OP_FREE && !applied_free) begin
        band_free[applied_band] <= band_free[applied_band] + 11'd1;
        free_zones              <= free_zones + 11'd1;
      end else if (applied_kind == OP_COUNT_WRITE && applied_free && applied_new_band != applied_band) begin
        band_free[applied_band]     <= band_free[applied_band] - 11'd1;
        band_free[applied_new_band] <= band_free[applied_new_band] + 11'd1;
      end
    end
  end

  always_comb begin
    lowest_band = 2'd3;
    for (int b = 2; b >= 0; b--) begin
      if (band_free[b] != 11'd0) begin
        lowest_band = 2'(b);
      end
    end
  end

  // Start a pick ahead of a register operation. A new search waits for the last probe of the previous one,
  // which would otherwise mark a result valid without loading its zone.
  assign start_op     = state == IDLE && (zone_take || op_valid);
  assign start_search = state == IDLE && !start_op && !searching && !probe_valid && !result_valid
                        && free_zones != 11'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (zone_take) begin
            state <= READ;
          end else if (op_valid) begin
            state <= (op_kind == OP_FREE || op_kind == OP_STATE_READ) ? ROW : READ;
          end
        end
        READ: begin
          state <= LANE;
        end
        LANE: begin
          if (pick) begin
            state <= INCREMENT;
          end else if (kind == OP_COUNT_WRITE) begin
            state <= BAND;
          end else begin
            state <= DONE;
          end
        end
        INCREMENT: begin
          state <= BAND;
        end
        BAND: begin
          state <= WRITE;
        end
        WRITE: begin
          state <= ROW;
        end
        ROW: begin
          if (apply) begin
            state <= DONE;
          end
        end
        DONE: begin
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start_op) begin
      pick <= zone_take;
      kind <= op_kind;
      zone <= zone_take ? zone_next : op_zone;
    end
    case (state)
      LANE: begin
        count <= (!pick && kind == OP_COUNT_WRITE) ? op_value : ram_lane;
      end
      INCREMENT: begin
        count <= count + 32'd1;
      end
      BAND: begin
        band <= 2'(band_limit1 <= count) + 2'(band_limit2 <= count) + 2'(band_limit3 <= count);
      end
      default: begin
      end
    endcase
    if (apply) begin
      zone_state <= {old_band, old_free};
    end
  end

  assign op_done  = state == DONE && !pick;
  assign op_rdata = kind == OP_STATE_READ ? {29'd0, zone_state} : count;

  // Read the count row, then write it back with one count replaced
  // Keep reading the row until it is written back. The SRAM's read data is
  // undefined after a cycle without its enable, and the write merges the other
  // three counts of the row from it.
  assign ram_enable = state == READ || state == LANE || state == INCREMENT || state == BAND || state == WRITE;
  assign ram_write  = state == WRITE;
  assign ram_lane   = ram_rd_data[32 * zone[1:0] +: 32];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      ram_wr_data[32 * j +: 32] = zone[1:0] == 2'(j) ? count : ram_rd_data[32 * j +: 32];
    end
  end

  wab_zone_ram u_counts (
    .clk     (clk),
    .enable  (ram_enable),
    .write   (ram_write),
    .addr    (zone[9:2]),
    .wr_data (ram_wr_data),
    .rd_data (ram_rd_data)
  );

  // Search the rows as they pass for the lowest free zone of the lowest band that has one
  logic [63:0] candidate;
  logic        row_any;
  logic [5:0]  row_col;
  logic        probe_better;

  always_comb begin
    row_col = '0;
    for (int c = 0; c < 64; c++) begin
      candidate[c] = (row_free[0][c] ^ inverted) & (row_band[0][c] == (search_band ^ {2{inverted}}));
    end
    for (int c = 63; c >= 0; c--) begin
      if (candidate[c]) begin
        row_col = 6'(c);
      end
    end
    row_any = |candidate;
  end

  assign probe_better = probe_valid & probe_any & (~best_valid | (probe_row < best_row));

  // Any operation ends the search and drops its result, so that a zone is never taken twice
  always_ff @(posedge clk) begin
    if (!rst_n || start_op) begin
      searching    <= 1'b0;
      probe_valid  <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      if (start_search) begin
        searching   <= 1'b1;
      end else if (searching && search_step == 4'd15) begin
        searching   <= 1'b0;
      end
      probe_valid <= searching;
      if (probe_valid && probe_last) begin
        result_valid <= best_valid | probe_better;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_search) begin
      search_step <= '0;
      search_band <= lowest_band;
      best_valid  <= 1'b0;
    end else begin
      if (searching) begin
        search_step <= search_step + 4'd1;
      end
      if (probe_better) begin
        best_valid <= 1'b1;
        best_row   <= probe_row;
        best_col   <= probe_col;
      end
    end
    probe_last <= search_step == 4'd15;
    probe_any  <= row_any;
    probe_row  <= head_row;
    probe_col  <= row_col;
  end

  assign zone_ready = result_valid & (state == IDLE);
  assign zone_next  = {best_row, best_col};

endmodule
