// DRAM controller model

module wab_dram_model
  import wab_ref_pkg::*;
  import wab_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [63:0]  cycle,
  input  logic         dram_wr_valid,
  output logic         dram_wr_ready,
  input  logic [15:0]  dram_wr_addr,
  input  logic [255:0] dram_wr_data,
  input  logic         dram_rd_valid,
  output logic         dram_rd_ready,
  input  logic [12:0]  dram_rd_addr,
  output logic         dram_rdata_valid,
  input  logic         dram_rdata_ready,
  output logic [255:0] dram_rdata
);

  typedef struct {
    bit [255:0] data;
    longint     due;
  } beat_t;

  wab_rng      rng;
  beat_t       beats [$];
  int          reset_count;
  int unsigned seed;

  // Port history for the handshake rules
  logic        wr_stalled;
  logic [15:0] wr_addr_held;
  logic [255:0] wr_data_held;
  logic        rd_stalled;
  logic [12:0] rd_addr_held;
  logic        rdata_ready_last;
  bit          stray;
  bit          stray_last;
  bit          reset_seen;
  longint      fall_cycle;

  initial begin
    dram_wr_ready = 1'b0;
    dram_rd_ready = 1'b0;
    dram_rdata_valid = 1'b0;
    dram_rdata = '0;
    beats.delete();
    reset_count = 0;
    wr_stalled = 1'b0;
    wr_addr_held = '0;
    wr_data_held = '0;
    rd_stalled = 1'b0;
    rd_addr_held = '0;
    rdata_ready_last = 1'b0;
    stray = 0;
    stray_last = 0;
    reset_seen = 0;
    fall_cycle = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    restart_random();
  end

  // Random stream from its start, for each test of a run
  function automatic void restart_random();
    rng = new(64'(seed) * 64'd7919 + 64'd3);
  endfunction

  always @(posedge clk) begin
    longint now;
    bit quiet;
    now = longint'(cycle);
    quiet = !rst_n || now <= env.quiet_until;

    // Handshake rules on the block's side
    if (!quiet && wr_stalled && (!dram_wr_valid || dram_wr_addr != wr_addr_held || dram_wr_data != wr_data_held))
      bench_error("DRAM write beat changed or dropped while dram_wr_ready was low");
    if (!quiet && rd_stalled && (!dram_rd_valid || dram_rd_addr != rd_addr_held))
      bench_error("DRAM read request changed or dropped while dram_rd_ready was low");
    if (!quiet && dram_rdata_ready && rdata_ready_last)
      bench_error("dram_rdata_ready high in two cycles in a row");
    wr_stalled = dram_wr_valid && !dram_wr_ready;
    wr_addr_held = dram_wr_addr;
    wr_data_held = dram_wr_data;
    rd_stalled = dram_rd_valid && !dram_rd_ready;
    rd_addr_held = dram_rd_addr;
    rdata_ready_last = dram_rdata_ready;

    // Transfers at this edge
    if (dram_wr_valid && dram_wr_ready) begin
      if (quiet)
        model.dram_data[dram_wr_addr] = dram_wr_data;
      else
        model.dram_write_beat(dram_wr_addr, dram_wr_data, now);
    end
    if (dram_rd_valid && dram_rd_ready && !quiet) begin
      wab_snapshot snapshot;
      longint start;
      snapshot = model.dram_read(dram_rd_addr, now);
      start = now + rng.range(env.read_latency_min, env.read_latency_max);
      if (beats.size() > 0 && beats[beats.size() - 1].due >= start)
        start = beats[beats.size() - 1].due + 1;
      for (int i = 0; i < 8; i++)
        beats.push_back('{data: snapshot.data[i], due: start + i});
      env.dram_reads_pending++;
    end
    if (dram_rdata_valid && dram_rdata_ready && stray)
      bench_error("DRAM read data taken while the core is in reset");
    if (dram_rdata_valid && dram_rdata_ready && !stray) begin
      if (beats.size() > 0) begin
        if (beats.size() % 8 == 1)
          env.dram_reads_pending--;
        void'(beats.pop_front());
      end
    end

    // Reset follows rst_n through a synchronizer of its own
    if (!rst_n)
      reset_count = 3;
    else if (reset_count > 0)
      reset_count--;
    stray_last = stray;

    // A stray beat offered while the core is in reset, which the block must not take
    if (!rst_n && !reset_seen)
      fall_cycle = now;
    reset_seen = !rst_n;
    stray = env.offer_in_reset && now >= fall_cycle + 4 && (!rst_n || reset_count > 0 || now < env.reset_rise_cycle + 16);
    if (reset_count > 0 || stray) begin
      beats.delete();
      env.dram_reads_pending = 0;
      dram_wr_ready <= 1'b0;
      dram_rd_ready <= 1'b0;
      dram_rdata_valid <= stray;
      dram_rdata <= {8{32'hDEAD_0BAD}};
    end else if (stray_last) begin
      dram_wr_ready <= 1'b0;
      dram_rd_ready <= 1'b0;
      dram_rdata_valid <= 1'b0;
    end else begin
      dram_wr_ready <= !env.wr_hold && rng.percent(env.wr_ready_percent);
      dram_rd_ready <= !env.rd_hold && rng.percent(env.rd_ready_percent);
      if (dram_rdata_valid && !dram_rdata_ready) begin
        dram_rdata_valid <= 1'b1;
      end else if (beats.size() > 0 && beats[0].due <= now + 1 && rng.percent(env.rdata_percent)) begin
        dram_rdata_valid <= 1'b1;
        dram_rdata <= beats[0].data;
      end else begin
        dram_rdata_valid <= 1'b0;
      end
    end
  end

endmodule
