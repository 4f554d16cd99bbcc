// Register port

module wab_reg_port (
  // Register clock domain
  input  logic              reg_clk,
  input  logic              reg_rst_n,
  input  logic              reg_rst_sync_n,
  input  logic              reg_req,
  output logic              reg_ack,
  input  logic              reg_write,
  input  logic [11:0]       reg_addr,
  input  logic [31:0]       reg_wdata,
  output logic [31:0]       reg_rdata,

  // Core clock domain
  input  logic              clk,
  input  logic              rst_n,
  input  logic [3:0]        init_done,
  input  logic [3:0][11:0]  dirty_lines,
  input  logic [31:0]       pages_sent,
  input  logic [31:0]       pages_acked,
  input  logic [8:0]        credits_held,
  input  logic [10:0]       free_zones,
  input  logic              page_waiting,
  input  logic              zone_allocated,
  input  logic [9:0]        last_zone,
  output logic [2:0]        age_threshold,
  output logic [31:0]       band_limit1,
  output logic [31:0]       band_limit2,
  output logic [31:0]       band_limit3,
  output logic              zone_op_valid,
  output logic [1:0]        zone_op_kind,
  output logic [9:0]        zone_op_zone,
  output logic [31:0]       zone_op_value,
  input  logic              zone_op_done,
  input  logic [31:0]       zone_op_rdata
);

  localparam logic [31:0] BLOCK_ID = 32'h5741_4201;

  localparam logic [3:0] ADDR_ID          = 4'h0;
  localparam logic [3:0] ADDR_CONTROL     = 4'h1;
  localparam logic [3:0] ADDR_STATUS      = 4'h2;
  localparam logic [3:0] ADDR_DIRTY_LINES = 4'h3;
  localparam logic [3:0] ADDR_PAGES_SENT  = 4'h4;
  localparam logic [3:0] ADDR_PAGES_ACKED = 4'h5;
  localparam logic [3:0] ADDR_CREDITS     = 4'h6;
  localparam logic [3:0] ADDR_ZONE_WAITS  = 4'h7;
  localparam logic [3:0] ADDR_ZONE_FREE   = 4'h8;
  localparam logic [3:0] ADDR_ZONE_INDEX  = 4'h9;
  localparam logic [3:0] ADDR_ZONE_COUNT  = 4'hA;
  localparam logic [3:0] ADDR_LAST_ZONE   = 4'hB;
  localparam logic [3:0] ADDR_BAND_LIMIT1 = 4'hC;
  localparam logic [3:0] ADDR_BAND_LIMIT2 = 4'hD;
  localparam logic [3:0] ADDR_BAND_LIMIT3 = 4'hE;
  localparam logic [3:0] ADDR_ZONE_STATE  = 4'hF;

  localparam logic [1:0] OP_FREE        = 2'd0;
  localparam logic [1:0] OP_COUNT_WRITE = 2'd1;
  localparam logic [1:0] OP_COUNT_READ  = 2'd2;
  localparam logic [1:0] OP_STATE_READ  = 2'd3;

  typedef enum logic [1:0] {
    IDLE,
    ZONE,
    ACK
  } state_t;

  typedef enum logic [2:0] {
    PORT_IDLE,
    PORT_REQUEST,
    PORT_ACK,
    PORT_RELEASE,
    PORT_DRAIN
  } port_state_t;

  port_state_t port_state;
  logic [1:0]  drain_wait;
  logic        ack_hidden;
  logic        reset_seen_n;
  logic        request_forward;
  logic        ack_sync;
  logic        ack_reg;
  logic        request_core;

  state_t      state;
  logic        ack_core;
  logic        taken;
  logic        serve;
  logic        aborted;
  logic [31:0] read_data;
  logic [9:0]  zone_index;
  logic [13:0] dirty_total;
  logic        zone_wait;
  logic [31:0] zone_waits;

  // Hold the request to the core until the core acknowledges it, and release it once the host lowers reg_req.
  // A reg_req that falls before the acknowledge, or rises before reg_ack has fallen, comes from a register
  // reset that the synchronizer has not passed on yet, and ends the access at once. No request is passed on
  // at the two edges that sample the reset pin before the synchronizer output falls, or the request would be
  // performed there and again once the reset ends.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_sync_n) begin
      port_state      <= PORT_DRAIN;
      drain_wait      <= '0;
      request_forward <= 1'b0;
      ack_reg         <= 1'b0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (reg_req && !ack_sync && reg_rst_n && reset_seen_n) begin
            request_forward <= 1'b1;
            port_state      <= PORT_REQUEST;
          end
        end
        PORT_REQUEST: begin
          if (!reg_req) begin
            request_forward <= 1'b0;
            drain_wait      <= '0;
            port_state      <= PORT_DRAIN;
          end else if (ack_sync) begin
            ack_reg    <= 1'b1;
            port_state <= PORT_ACK;
          end
        end
        PORT_ACK: begin
          if (!reg_req) begin
            request_forward <= 1'b0;
            port_state      <= PORT_RELEASE;
          end
        end
        PORT_RELEASE: begin
          if (reg_req) begin
            ack_reg    <= 1'b0;
            drain_wait <= '0;
            port_state <= PORT_DRAIN;
          end else if (!ack_sync) begin
            ack_reg    <= 1'b0;
            port_state <= PORT_IDLE;
          end
        end
        default: begin
          // Trust a low acknowledge only two cycles after the request fell. The core answers a request within
          // one reg_clk cycle, so an acknowledge of the ended access has risen and fallen by then.
          drain_wait <= {drain_wait[0], 1'b1};
          if (drain_wait[1] && !ack_sync) begin
            port_state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge reg_clk) begin
    if (port_state == PORT_REQUEST && reg_req && ack_sync) begin
      reg_rdata <= read_data;
    end
  end

  // Keep the reset pin for one cycle
  always_ff @(posedge reg_clk) begin
    reset_seen_n <= reg_rst_n;
  end

  // Drop the acknowledge as soon as the reset pin falls, ahead of its synchronizer, and hide it from a
  // reg_req raised again before it fell. The registered pin covers the cycle after a one-cycle reset, before
  // the synchronizer output falls and clears ack_reg.
  assign ack_hidden = port_state == PORT_RELEASE && reg_req;
  assign reg_ack    = ack_reg & ~ack_hidden & reg_rst_n & reset_seen_n & reg_rst_sync_n;

  // Feed the acknowledge synchronizer from a flop of its own, ack_core, which is high exactly in state ACK.
  // Decoding the state bits in front of the first stage could pass a glitch across the crossing.
  wab_sync2 u_ack_sync (
    .clk (reg_clk),
    .d   (ack_core),
    .q   (ack_sync)
  );

  wab_sync2 u_request_sync (
    .clk (clk),
    .d   (request_forward),
    .q   (request_core)
  );

  // Perform the access in the core domain, where the inputs are held until the acknowledge
  logic       listed;
  logic [3:0] index;
  logic       zone_access;

  assign listed      = reg_addr[11:6] == 6'd0;
  assign index       = reg_addr[5:2];
  assign zone_access = listed && (index == ADDR_ZONE_COUNT || (!reg_write && index == ADDR_ZONE_STATE)
                                  || (reg_write && index == ADDR_ZONE_FREE));

  // Taken request
  // The flag outlives a core reset and clears only when the request falls, so
  // that a request taken before the reset is acknowledged after it but never
  // performed twice, while a request raised during the reset is served.
  always_ff @(posedge clk) begin
    taken <= request_core && (taken || (rst_n && state == IDLE));
  end

  assign serve = request_core && !taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= IDLE;
      ack_core      <= 1'b0;
      aborted       <= 1'b0;
      zone_op_valid <= 1'b0;
      age_threshold <= 3'd4;
      zone_index    <= '0;
      band_limit1   <= '1;
      band_limit2   <= '1;
      band_limit3   <= '1;
    end else begin
      case (state)
        IDLE: begin
          aborted <= 1'b0;
          if (request_core && taken) begin
            state         <= ACK;
            ack_core      <= 1'b1;
          end
          if (serve) begin
            if (zone_access) begin
              zone_op_valid <= 1'b1;
              state         <= ZONE;
            end else begin
              state         <= ACK;
              ack_core      <= 1'b1;
            end
            if (reg_write && listed) begin
              case (index)
                ADDR_CONTROL:     age_threshold <= reg_wdata[2:0];
                ADDR_ZONE_INDEX:  zone_index    <= reg_wdata[9:0];
                ADDR_BAND_LIMIT1: band_limit1   <= reg_wdata;
                ADDR_BAND_LIMIT2: band_limit2   <= reg_wdata;
                ADDR_BAND_LIMIT3: band_limit3   <= reg_wdata;
                default: begin
                end
              endcase
            end
          end
        end
        ZONE: begin
          if (!request_core) begin
            aborted <= 1'b1;
          end
          if (zone_op_done) begin
            zone_op_valid <= 1'b0;
            state         <= (request_core && !aborted) ? ACK : IDLE;
            ack_core      <= request_core && !aborted;
          end
        end
        ACK: begin
          if (!request_core) begin
            state    <= IDLE;
            ack_core <= 1'b0;
          end
        end
        default: begin
          state    <= IDLE;
          ack_core <= 1'b0;
        end
      endcase
    end
  end

  // Zone operation
  always_ff @(posedge clk) begin
    if (state == IDLE && serve) begin
      zone_op_zone  <= (reg_write && index == ADDR_ZONE_FREE) ? reg_wdata[9:0] : zone_index;
      zone_op_value <= reg_wdata;
      if (reg_write && index == ADDR_ZONE_FREE) begin
        zone_op_kind <= OP_FREE;
      end else if (index == ADDR_ZONE_COUNT) begin
        zone_op_kind <= reg_write ? OP_COUNT_WRITE : OP_COUNT_READ;
      end else begin
        zone_op_kind <= OP_STATE_READ;
      end
    end
  end

  // Read data
  // Nothing is loaded during a core reset, because the register clock may be sampling read_data for an access
  // that the reset cut, and a reload would mix two values in one read.
  always_ff @(posedge clk) begin
    if (rst_n && state == IDLE && serve) begin
      read_data <= '0;
      if (listed && !reg_write) begin
        case (index)
          ADDR_ID:          read_data <= BLOCK_ID;
          ADDR_CONTROL:     read_data <= {29'd0, age_threshold};
          ADDR_STATUS:      read_data <= {23'd0, zone_wait, init_done, 3'd0, &init_done};
          ADDR_DIRTY_LINES: read_data <= {18'd0, dirty_total};
          ADDR_PAGES_SENT:  read_data <= pages_sent;
          ADDR_PAGES_ACKED: read_data <= pages_acked;
          ADDR_CREDITS:     read_data <= {23'd0, credits_held};
          ADDR_ZONE_WAITS:  read_data <= zone_waits;
          ADDR_ZONE_FREE:   read_data <= {21'd0, free_zones};
          ADDR_ZONE_INDEX:  read_data <= {22'd0, zone_index};
          ADDR_LAST_ZONE:   read_data <= {zone_allocated, 21'd0, last_zone};
          ADDR_BAND_LIMIT1: read_data <= band_limit1;
          ADDR_BAND_LIMIT2: read_data <= band_limit2;
          ADDR_BAND_LIMIT3: read_data <= band_limit3;
          default: begin
          end
        endcase
      end
    end else if (rst_n && state == ZONE && zone_op_done) begin
      read_data <= zone_op_rdata;
    end
  end

  // Waits of a ready page for a free zone, and their rises
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zone_wait  <= 1'b0;
      zone_waits <= '0;
    end else begin
      zone_wait <= page_waiting && free_zones == 11'd0;
      if (page_waiting && free_zones == 11'd0 && !zone_wait) begin
        zone_waits <= zone_waits + 32'd1;
      end
    end
  end

  // Dirty lines over all slices
  always_ff @(posedge clk) begin
    dirty_total <= 14'(dirty_lines[0]) + 14'(dirty_lines[1]) + 14'(dirty_lines[2]) + 14'(dirty_lines[3]);
  end

endmodule
