// Host ingress

module wab_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         slices_ready,

  // Host requests
  input  logic         host_req_valid,
  output logic         host_req_ready,
  input  logic [63:0]  host_req_cmd,
  input  logic [255:0] host_req_data,

  // Lookups toward the stations
  input  logic [3:0]   lk_credit,
  output logic [3:0]   lk_req_valid,
  output logic         lk_req_write,
  output logic [4:0]   lk_req_id,
  output logic [1:0]   lk_req_sector,
  output logic [7:0]   lk_req_set,
  output logic [19:0]  lk_req_tag,

  // Reorder buffer allocation
  output logic         alloc_valid,
  output logic [7:0]   alloc_tag,
  output logic [1:0]   alloc_slice,
  input  logic         rsp_accepted,

  // Write-data staging
  output logic         stage_wr_en,
  output logic [5:0]   stage_wr_addr,
  output logic [255:0] stage_wr_data
);

  logic            held_valid;
  logic            expect_second;
  logic [4:0]      next_number;
  logic [5:0]      outstanding;
  logic [3:0][3:0] credit;
  logic [3:0]      credit_available;
  logic [3:0][3:0] credit_next;

  logic            held_write;
  logic            held_second;
  logic [4:0]      held_number;
  logic [7:0]      held_tag;
  logic [1:0]      held_sector;
  logic [1:0]      held_slice;
  logic [7:0]      held_set;
  logic [19:0]     held_line_tag;
  logic [255:0]    held_data;

  logic            has_credit;
  logic            leave;
  logic            send;
  logic            accept;
  logic            accept_first;
  logic            payload_clk;

  // Leave when the lookup has a credit, or at once for a second beat
  assign has_credit   = credit_available[held_slice];
  assign leave        = held_valid & (held_second | has_credit);
  assign send         = leave & ~held_second;
  assign accept       = host_req_valid & host_req_ready;
  assign accept_first = accept & ~expect_second;

  // Gate the payload register, loaded only on acceptance
  wab_clock_gate u_payload_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    held_write    <= host_req_cmd[63];
    held_tag      <= host_req_cmd[55:48];
    held_line_tag <= host_req_cmd[37:18];
    held_set      <= host_req_cmd[17:10];
    held_slice    <= host_req_cmd[9:8];
    held_sector   <= host_req_cmd[7:6];
    held_data     <= host_req_data;
    held_second   <= expect_second;
    held_number   <= expect_second ? held_number : next_number;
  end

  // Track the register, request numbers and outstanding requests
  logic            held_valid_next;
  logic            held_second_next;
  logic [1:0]      held_slice_next;
  logic            expect_second_next;
  logic [5:0]      outstanding_next;
  logic [3:0]      credit_available_next;

  always_comb begin
    held_valid_next    = accept | (held_valid & ~leave);
    held_second_next   = accept ? expect_second : held_second;
    held_slice_next    = accept ? host_req_cmd[9:8] : held_slice;
    expect_second_next = accept ? host_req_cmd[63] & ~expect_second : expect_second;
    outstanding_next   = outstanding;
    if (accept_first && !rsp_accepted) begin
      outstanding_next = outstanding + 6'd1;
    end else if (!accept_first && rsp_accepted) begin
      outstanding_next = outstanding - 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid    <= 1'b0;
      expect_second <= 1'b0;
      next_number   <= '0;
      outstanding   <= '0;
    end else begin
      held_valid    <= held_valid_next;
      expect_second <= expect_second_next;
      outstanding   <= outstanding_next;
      if (accept_first) begin
        next_number <= next_number + 5'd1;
      end
    end
  end

  // Register the ready from the next state. It is low while 32 requests are outstanding (unless the second
  // beat of a write is due) and while the held lookup lacks a credit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_req_ready <= 1'b0;
    end else begin
      host_req_ready <= slices_ready
                      & (expect_second_next | ~outstanding_next[5])
                      & ~(held_valid_next & ~held_second_next & ~credit_available_next[held_slice_next]);
    end
  end

  // Count lookup credits per slice, with a flag of a credit left
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      credit_next[s] = credit[s];
      if (lk_credit[s] && !(send && held_slice == 2'(s))) begin
        credit_next[s] = credit[s] + 4'd1;
      end else if (!lk_credit[s] && send && held_slice == 2'(s)) begin
        credit_next[s] = credit[s] - 4'd1;
      end
      credit_available_next[s] = credit_next[s] != 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit           <= {4{4'd8}};
      credit_available <= '1;
    end else begin
      credit           <= credit_next;
      credit_available <= credit_available_next;
    end
  end

  // Steer the lookup
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      lk_req_valid[s] = send && held_slice == 2'(s);
    end
  end

  assign lk_req_write  = held_write;
  assign lk_req_id     = held_number;
  assign lk_req_sector = held_sector;
  assign lk_req_set    = held_set;
  assign lk_req_tag    = held_line_tag;

  assign alloc_valid   = send;
  assign alloc_tag     = held_tag;
  assign alloc_slice   = held_slice;

  assign stage_wr_en   = leave & held_write;
  assign stage_wr_addr = {held_number, held_second};

  // Stage the complement of the data, which the register's inverted output gives without an inverter
  assign stage_wr_data = ~held_data;

endmodule
