// Host request and response agent

module wab_host_agent
  import wab_ref_pkg::*;
  import wab_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [63:0]  cycle,
  output logic         host_req_valid,
  input  logic         host_req_ready,
  output logic [63:0]  host_req_cmd,
  output logic [255:0] host_req_data,
  input  logic         host_rsp_valid,
  output logic         host_rsp_ready,
  input  logic [31:0]  host_rsp_data
);

  wab_rng     rng;
  wab_request current;
  int         beat;
  int         wait_cycles;
  logic       rsp_stalled;
  logic [31:0] rsp_held;
  int unsigned seed;

  initial begin
    host_req_valid = 1'b0;
    host_req_cmd = '0;
    host_req_data = '0;
    host_rsp_ready = 1'b0;
    current = null;
    beat = 0;
    wait_cycles = 0;
    rsp_stalled = 1'b0;
    rsp_held = '0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    restart_random();
  end

  // Random stream from its start, for each test of a run
  function automatic void restart_random();
    rng = new(64'(seed) * 64'd1000003 + 64'd11);
  endfunction

  function automatic logic [63:0] command(wab_request request);
    return {request.write, 7'b0, request.tag, 10'b0, request.addr};
  endfunction

  always @(posedge clk) begin
    longint now;
    bit quiet;
    now = longint'(cycle);
    quiet = !rst_n || now <= env.quiet_until;

    // Outstanding limit. The second beat of a write must still be taken, and a
    // response taken at the same edge frees its place.
    if (!quiet && host_req_ready && beat == 0
        && env.outstanding - int'(host_rsp_valid && host_rsp_ready) >= 32)
      bench_error($sformatf("host_req_ready high with %0d requests outstanding", env.outstanding));

    // Request accepted at this edge
    if (host_req_valid && host_req_ready) begin
      if (quiet || current == null) begin
        current = null;
        beat = 0;
      end else if (beat == 0) begin
        model.host_accept(current, now);
        env.outstanding++;
        if (current.write) begin
          beat = 1;
          if (current.beat_gap > 0)
            wait_cycles = current.beat_gap;
          else if (current.beat_gap == 0 && rng.percent(env.host_beat_gap_percent))
            wait_cycles = rng.range(1, env.host_beat_gap_max);
          else
            wait_cycles = 0;
        end else begin
          current = null;
        end
      end else begin
        current = null;
        beat = 0;
      end
    end

    // Response accepted at this edge
    if (!quiet && rsp_stalled) begin
      if (!host_rsp_valid)
        bench_error("host_rsp_valid dropped before the host took the response");
      else if (host_rsp_data != rsp_held)
        bench_error($sformatf("host_rsp_data changed from 0x%08h to 0x%08h while waiting", rsp_held, host_rsp_data));
    end
    rsp_stalled = host_rsp_valid && !host_rsp_ready;
    rsp_held = host_rsp_data;
    if (host_rsp_valid && host_rsp_ready && !quiet) begin
      model.host_response(host_rsp_data, now);
      env.outstanding--;
    end

    // Next beat. A request offered through a reset stays at the head of the
    // queue until the quiet window ends, because the block can still take it
    // in the cycles before its reset acts, and that transfer is then lost.
    if (!rst_n || (quiet && env.offer_in_reset)) begin
      current = null;
      beat = 0;
      host_req_valid <= 1'b0;
      if (env.offer_in_reset && env.host_queue.size() > 0) begin
        host_req_valid <= 1'b1;
        host_req_cmd <= command(env.host_queue[0]);
        host_req_data <= env.host_queue[0].beat0;
      end
    end else if (current != null && beat == 0) begin
      host_req_valid <= 1'b1;
    end else if (current != null && beat == 1) begin
      if (wait_cycles > 0) begin
        wait_cycles--;
        host_req_valid <= 1'b0;
      end else begin
        host_req_valid <= 1'b1;
        host_req_cmd <= command(current);
        host_req_data <= current.beat1;
        beat = 2;
      end
    end else if (current != null && beat == 2) begin
      host_req_valid <= 1'b1;
    end else if (env.host_queue.size() > 0 && (now + 1 > env.quiet_until || env.offer_in_reset)
                 && env.host_queue[0].not_before <= now + 1
                 && (env.host_queue[0].not_before > 0 || !rng.percent(env.host_gap_percent))) begin
      current = env.host_queue.pop_front();
      beat = 0;
      host_req_valid <= 1'b1;
      host_req_cmd <= command(current);
      host_req_data <= current.beat0;
    end else begin
      host_req_valid <= 1'b0;
    end

    host_rsp_ready <= !env.rsp_hold && rng.percent(env.rsp_ready_percent);
    env.host_busy = current != null;
  end

endmodule
