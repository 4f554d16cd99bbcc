// Ruwenzori-WAB top-level testbench

module wab_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import wab_ref_pkg::*;
  import wab_tb_pkg::*;

  // Register map
  localparam bit [11:0] REG_ID          = 12'h000;
  localparam bit [11:0] REG_CONTROL     = 12'h004;
  localparam bit [11:0] REG_STATUS      = 12'h008;
  localparam bit [11:0] REG_DIRTY_LINES = 12'h00C;
  localparam bit [11:0] REG_PAGES_SENT  = 12'h010;
  localparam bit [11:0] REG_PAGES_ACKED = 12'h014;
  localparam bit [11:0] REG_CREDITS     = 12'h018;
  localparam bit [11:0] REG_ZONE_WAITS  = 12'h01C;
  localparam bit [11:0] REG_ZONE_FREE   = 12'h020;
  localparam bit [11:0] REG_ZONE_INDEX  = 12'h024;
  localparam bit [11:0] REG_ZONE_COUNT  = 12'h028;
  localparam bit [11:0] REG_LAST_ZONE   = 12'h02C;
  localparam bit [11:0] REG_BAND_LIMIT1 = 12'h030;
  localparam bit [11:0] REG_BAND_LIMIT2 = 12'h034;
  localparam bit [11:0] REG_BAND_LIMIT3 = 12'h038;
  localparam bit [11:0] REG_ZONE_STATE  = 12'h03C;

  localparam bit [31:0] BAND1 = 32'd64;
  localparam bit [31:0] BAND2 = 32'd512;
  localparam bit [31:0] BAND3 = 32'd4096;

  // Tracker entries of each slice, as built
  localparam int TRACKER_ENTRIES = 48;

  // Register clock period (ns), 100 MHz in every grade
  localparam real REG_PERIOD_NS = 10.0;

  // Ports
  logic         clk;
  logic         rst_n;
  logic         reg_clk;
  logic         reg_rst_n;
  logic         host_req_valid;
  logic         host_req_ready;
  logic [63:0]  host_req_cmd;
  logic [255:0] host_req_data;
  logic         host_rsp_valid;
  logic         host_rsp_ready;
  logic [31:0]  host_rsp_data;
  logic         dram_wr_valid;
  logic         dram_wr_ready;
  logic [15:0]  dram_wr_addr;
  logic [255:0] dram_wr_data;
  logic         dram_rd_valid;
  logic         dram_rd_ready;
  logic [12:0]  dram_rd_addr;
  logic         dram_rdata_valid;
  logic         dram_rdata_ready;
  logic [255:0] dram_rdata;
  logic         media_wr_valid;
  logic         media_wr_first;
  logic         media_wr_last;
  logic [127:0] media_wr_data;
  logic         media_credit;
  logic         media_credit_ready;
  logic         media_ack_valid;
  logic [7:0]   media_ack_page;
  logic         reg_req;
  logic         reg_ack;
  logic         reg_write;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  logic [63:0]  cycle;

  wab_top dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .reg_clk            (reg_clk),
    .reg_rst_n          (reg_rst_n),
    .host_req_valid     (host_req_valid),
    .host_req_ready     (host_req_ready),
    .host_req_cmd       (host_req_cmd),
    .host_req_data      (host_req_data),
    .host_rsp_valid     (host_rsp_valid),
    .host_rsp_ready     (host_rsp_ready),
    .host_rsp_data      (host_rsp_data),
    .dram_wr_valid      (dram_wr_valid),
    .dram_wr_ready      (dram_wr_ready),
    .dram_wr_addr       (dram_wr_addr),
    .dram_wr_data       (dram_wr_data),
    .dram_rd_valid      (dram_rd_valid),
    .dram_rd_ready      (dram_rd_ready),
    .dram_rd_addr       (dram_rd_addr),
    .dram_rdata_valid   (dram_rdata_valid),
    .dram_rdata_ready   (dram_rdata_ready),
    .dram_rdata         (dram_rdata),
    .media_wr_valid     (media_wr_valid),
    .media_wr_first     (media_wr_first),
    .media_wr_last      (media_wr_last),
    .media_wr_data      (media_wr_data),
    .media_credit       (media_credit),
    .media_credit_ready (media_credit_ready),
    .media_ack_valid    (media_ack_valid),
    .media_ack_page     (media_ack_page),
    .reg_req            (reg_req),
    .reg_ack            (reg_ack),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_rdata          (reg_rdata),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  wab_host_agent u_host (
    .clk            (clk),
    .rst_n          (rst_n),
    .cycle          (cycle),
    .host_req_valid (host_req_valid),
    .host_req_ready (host_req_ready),
    .host_req_cmd   (host_req_cmd),
    .host_req_data  (host_req_data),
    .host_rsp_valid (host_rsp_valid),
    .host_rsp_ready (host_rsp_ready),
    .host_rsp_data  (host_rsp_data)
  );

  wab_dram_model u_dram (
    .clk              (clk),
    .rst_n            (rst_n),
    .cycle            (cycle),
    .dram_wr_valid    (dram_wr_valid),
    .dram_wr_ready    (dram_wr_ready),
    .dram_wr_addr     (dram_wr_addr),
    .dram_wr_data     (dram_wr_data),
    .dram_rd_valid    (dram_rd_valid),
    .dram_rd_ready    (dram_rd_ready),
    .dram_rd_addr     (dram_rd_addr),
    .dram_rdata_valid (dram_rdata_valid),
    .dram_rdata_ready (dram_rdata_ready),
    .dram_rdata       (dram_rdata)
  );

  wab_media_model u_media (
    .clk                (clk),
    .rst_n              (rst_n),
    .cycle              (cycle),
    .media_wr_valid     (media_wr_valid),
    .media_wr_first     (media_wr_first),
    .media_wr_last      (media_wr_last),
    .media_wr_data      (media_wr_data),
    .media_credit       (media_credit),
    .media_credit_ready (media_credit_ready),
    .media_ack_valid    (media_ack_valid),
    .media_ack_page     (media_ack_page)
  );

  wab_reg_agent u_reg (
    .reg_clk   (reg_clk),
    .cycle     (cycle),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  // Clocks
  real period_ns;
  real clk_low_ns;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    // Keep the period and the low phase in whole ps, the time precision, so
    // that the rising edges that the bench computes are those of the clock.
    // An odd number of ps makes the high phase 1 ps longer than the low one.
    period_ns = real'(longint'(period_ns * 1000.0)) / 1000.0;
    clk_low_ns = real'(longint'(period_ns * 1000.0) / 2) / 1000.0;
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(period_ns - clk_low_ns) clk = 1'b0;
    end
  end

  // The register clock starts off phase so that its edges drift against clk
  initial begin
    reg_clk = 1'b0;
    #3.3;
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  // Whole clk edges in one reg_clk period, rounded up: a span of one reg_clk
  // period holds at most this many of them
  function automatic int reg_period_edges();
    return int'($ceil(REG_PERIOD_NS / period_ns));
  endfunction

  initial cycle = '0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Test state
  string       test_name;
  int unsigned seed;
  wab_rng      rng;
  longint      test_start_cycle;
  longint      watchdog_cycles;
  int          zone_cursor;
  bit          traffic_stop;
  bit          traffic_running;
  bit          firmware_stop;
  bit          firmware_running;
  bit [29:0]   hot_lines [$];
  bit [29:0]   pool_lines [$];

  // Reset and port monitor
  bit          reset_low;
  longint      fall_edge;
  longint      rise_edge;
  bit          ready_seen;
  longint      ready_edge;
  longint      first_accept_edge;
  bit          entry_check;
  int          entry_transfers;

  // Throughput window
  bit          measuring;
  longint      window_start;
  longint      window_end;
  int          window_beats;
  int          window_pages;

  // Register read across a core reset
  wab_reg_request reset_request;

  // Destage reads seen on the port, for the tests that wait on them
  int          slice_reads [4];

  initial
    foreach (slice_reads[i])
      slice_reads[i] = 0;

  always @(posedge clk)
    if (rst_n && dram_rd_valid === 1'b1 && dram_rd_ready === 1'b1)
      slice_reads[dram_rd_addr[12:11]]++;

  // Last rise of reg_ack, for accesses cut by a core reset
  longint      reg_ack_rise_cycle;
  realtime     reg_ack_rise_time;

  initial reg_ack_rise_cycle = -1;

  always @(posedge reg_ack) begin
    reg_ack_rise_cycle = longint'(cycle);
    reg_ack_rise_time = $realtime;
  end

  // Page headers, beats and last beats on the media port, for accesses timed
  // against them, and pages sent to each zone
  int          media_headers;
  longint      media_header_cycle;
  longint      media_last_cycle;
  longint      media_beat_cycle;
  int          media_page_beats;
  int          zone_pages [1024];

  initial begin
    foreach (zone_pages[i])
      zone_pages[i] = 0;
    media_headers = 0;
    media_header_cycle = -1;
    media_last_cycle = -1;
    media_beat_cycle = -1;
    media_page_beats = 0;
  end

  always @(posedge clk)
    if (rst_n && media_wr_valid === 1'b1) begin
      if (media_wr_first === 1'b1) begin
        media_headers++;
        media_header_cycle = longint'(cycle);
        if (!$isunknown(media_wr_data[9:0]))
          zone_pages[media_wr_data[9:0]]++;
        media_page_beats = 0;
      end
      media_page_beats++;
      media_beat_cycle = longint'(cycle);
      if (media_wr_last === 1'b1)
        media_last_cycle = longint'(cycle);
    end

  // Time of the last rising edge of reg_clk
  realtime     reg_edge_time;

  initial reg_edge_time = 0.0;

  always @(posedge reg_clk)
    reg_edge_time = $realtime;

  // L0 slots of each slice taken by host lookups and acknowledge clears, counted
  // at the top's ports. Every remaining slot is a sweep visit.
  longint      slice_slots [4];
  bit          host_second_beat;

  initial begin
    foreach (slice_slots[i])
      slice_slots[i] = 0;
    host_second_beat = 0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      host_second_beat = 0;
    end else if (host_req_valid === 1'b1 && host_req_ready === 1'b1) begin
      if (host_second_beat) begin
        host_second_beat = 0;
      end else begin
        slice_slots[host_req_cmd[9:8]]++;
        host_second_beat = host_req_cmd[63];
      end
    end
    if (rst_n && media_ack_valid === 1'b1)
      for (int p = env.page_log.size() - 1; p >= 0; p--)
        if (env.page_log[p].number == media_ack_page) begin
          slice_slots[media_ack_page[7:6]] += env.page_log[p].count;
          break;
        end
  end

  initial begin
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    reset_low = 1'b1;
    fall_edge = 1;
    rise_edge = -1;
    ready_seen = 0;
    ready_edge = -1;
    first_accept_edge = -1;
    entry_check = 0;
    entry_transfers = 0;
    measuring = 0;
    window_start = 0;
    window_end = 0;
    window_beats = 0;
    window_pages = 0;
    traffic_stop = 0;
    traffic_running = 0;
    reset_request = null;
    firmware_stop = 0;
    firmware_running = 0;
    zone_cursor = 0;
    test_start_cycle = 0;
    watchdog_cycles = 200000;
    env = new();
    model = new();
  end

  always @(posedge clk) begin
    longint now;
    now = longint'(cycle);

    if (!rst_n) begin
      if (!reset_low)
        fall_edge = now;
      reset_low = 1;
      rise_edge = -1;
      ready_seen = 0;
      env.core_running = 0;
    end else if (reset_low) begin
      reset_low = 0;
      rise_edge = now;
      env.reset_rise_cycle = now;
    end

    if (rst_n && rise_edge >= 0 && now >= fall_edge + 6 && !ready_seen && host_req_ready === 1'b1) begin
      ready_seen = 1;
      ready_edge = now;
      env.core_running = 1;
      if (now - rise_edge < 144)
        bench_error($sformatf("host_req_ready rose %0d cycles after rst_n, before the tag init could end", now - rise_edge));
      else
        bench_note($sformatf("ready %0d cycles after rst_n rose", now - rise_edge));
    end

    // Quiet ports from six edges after rst_n falls (two synchronizer flops, the
    // stretched reset register, the output register and margin) until ready
    if (now >= fall_edge + 6 && !ready_seen) begin
      if (host_req_ready !== 1'b0)
        bench_error($sformatf("host_req_ready %b during reset or tag init", host_req_ready));
      if (host_rsp_valid !== 1'b0 || dram_wr_valid !== 1'b0 || dram_rd_valid !== 1'b0 || media_wr_valid !== 1'b0)
        bench_error("a valid output is high during reset or tag init");
      if (rise_edge < 0 || now <= rise_edge + 16) begin
        if (dram_rdata_ready !== 1'b0)
          bench_error("dram_rdata_ready high during reset");
        if (media_credit_ready !== 1'b0)
          bench_error("media_credit_ready high during reset");
      end
    end
    // Readies low from the fourth edge after rst_n falls: the core is in reset
    // after three, and each ready is a register cleared by that reset
    if (now >= fall_edge + 4 && (rise_edge < 0 || now <= rise_edge + 16)) begin
      if (host_req_ready !== 1'b0 || dram_rdata_ready !== 1'b0 || media_credit_ready !== 1'b0)
        bench_error($sformatf("ready high %0d cycles after rst_n fell (host %b, DRAM read data %b, credit %b)",
                              now - fall_edge, host_req_ready, dram_rdata_ready, media_credit_ready));
    end
    if (ready_seen && first_accept_edge < 0 && host_req_valid && host_req_ready)
      first_accept_edge = now;

    // Ports closed from the third edge after rst_n falls
    // Edge f is the first that samples rst_n low. Transfers at edges f to f+2
    // are allowed and only counted.
    if (entry_check && !ready_seen && now >= fall_edge && now < fall_edge + 3)
      entry_transfers += int'(host_req_valid === 1'b1 && host_req_ready === 1'b1)
                         + int'(host_rsp_valid === 1'b1 && host_rsp_ready === 1'b1)
                         + int'(dram_wr_valid === 1'b1 && dram_wr_ready === 1'b1)
                         + int'(dram_rd_valid === 1'b1 && dram_rd_ready === 1'b1)
                         + int'(dram_rdata_valid === 1'b1 && dram_rdata_ready === 1'b1)
                         + int'(media_credit === 1'b1 && media_credit_ready === 1'b1)
                         + int'(media_wr_valid === 1'b1);
    if (entry_check && !ready_seen && now >= fall_edge + 3) begin
      string high_ports;
      high_ports = "";
      if (host_req_ready !== 1'b0)
        high_ports = {high_ports, host_req_valid === 1'b1 ? " host_req_ready (request taken)" : " host_req_ready"};
      if (host_rsp_valid !== 1'b0)
        high_ports = {high_ports, host_rsp_ready === 1'b1 ? " host_rsp_valid (response taken)" : " host_rsp_valid"};
      if (dram_wr_valid !== 1'b0)
        high_ports = {high_ports, dram_wr_ready === 1'b1 ? " dram_wr_valid (beat taken)" : " dram_wr_valid"};
      if (dram_rd_valid !== 1'b0)
        high_ports = {high_ports, dram_rd_ready === 1'b1 ? " dram_rd_valid (read taken)" : " dram_rd_valid"};
      if (media_wr_valid !== 1'b0)
        high_ports = {high_ports, " media_wr_valid (beat sent)"};
      if (rise_edge < 0 || now <= rise_edge + 16) begin
        if (dram_rdata_ready !== 1'b0)
          high_ports = {high_ports, dram_rdata_valid === 1'b1 ? " dram_rdata_ready (beat taken)" : " dram_rdata_ready"};
        if (media_credit_ready !== 1'b0)
          high_ports = {high_ports, media_credit === 1'b1 ? " media_credit_ready (credit taken)" : " media_credit_ready"};
      end
      if (high_ports != "")
        bench_error($sformatf("reset entry: at edge f+%0d, with rst_n first low at edge %0d, high:%s",
                              now - fall_edge, fall_edge, high_ports));
    end

    // Known values once reset has acted
    if (now >= 8 && rst_n) begin
      if ($isunknown({host_req_ready, host_rsp_valid, dram_wr_valid, dram_rd_valid, dram_rdata_ready,
                      media_wr_valid, media_credit_ready}))
        bench_error("a control output is unknown");
      if (host_rsp_valid === 1'b1 && $isunknown(host_rsp_data))
        bench_error("host_rsp_data unknown while valid");
      if (dram_wr_valid === 1'b1 && $isunknown({dram_wr_addr, dram_wr_data}))
        bench_error("DRAM write beat unknown while valid");
      if (dram_rd_valid === 1'b1 && $isunknown(dram_rd_addr))
        bench_error("dram_rd_addr unknown while valid");
      if (media_wr_valid === 1'b1 && $isunknown({media_wr_first, media_wr_last}))
        bench_error("media_wr_first or media_wr_last unknown while valid");
    end

    // Throughput window
    if (measuring && host_req_valid && host_req_ready && host_req_cmd[63]) begin
      if (window_beats == 0)
        window_start = now;
      window_end = now;
      window_beats++;
    end
    if (measuring && window_beats > 0 && media_wr_valid && media_wr_first)
      window_pages++;

    model.tick(now);

    if (now > test_start_cycle + watchdog_cycles) begin
      $display("BENCH FAIL: watchdog at cycle %0d in test %s", now, test_name);
      $finish;
    end
  end

  // Register acknowledge known after the register reset
  int reg_edges_high;

  initial reg_edges_high = 0;

  always @(posedge reg_clk) begin
    if (!reg_rst_n)
      reg_edges_high = 0;
    else if (reg_edges_high < 100)
      reg_edges_high++;
    if (reg_edges_high > 3 && $isunknown(reg_ack))
      bench_error("reg_ack unknown");
    if (reg_edges_high > 3 && reg_ack === 1'b1 && $isunknown(reg_rdata))
      bench_error("reg_rdata unknown while reg_ack is high");
  end

  // Waiting
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ready(int limit);
    int waited;
    waited = 0;
    while (!ready_seen && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!ready_seen)
      bench_error("host_req_ready never rose after reset");
  endtask

  task automatic wait_idle(int limit, string what, bit keep_zones = 0);
    longint start;
    longint top_up_at;
    start = longint'(cycle);
    top_up_at = start + 1000;
    while ((env.host_queue.size() > 0 || env.host_busy || env.outstanding > 0) && longint'(cycle) < start + limit) begin
      @(posedge clk);
      // A write held for lack of a way waits for a page, and the page for a
      // zone, so free zones every 1000 cycles while the requests go on
      if (keep_zones && longint'(cycle) >= top_up_at) begin
        top_up_zones();
        top_up_at = longint'(cycle) + 1000;
      end
    end
    if (env.host_queue.size() > 0 || env.outstanding > 0)
      bench_error($sformatf("%s: %0d requests still outstanding after %0d cycles", what, env.outstanding + env.host_queue.size(), limit));
  endtask

  // Register access through the register agent
  task automatic reg_access(bit write, bit [11:0] address, bit [31:0] wdata, bit check,
                            output bit [31:0] rdata, output bit done);
    wab_reg_request request;
    request = new(write, address, wdata, check);
    env.reg_queue.push_back(request);
    while (!request.finished)
      @(posedge reg_clk);
    rdata = request.rdata;
    done = request.done;
  endtask

  task automatic reg_write_task(bit [11:0] address, bit [31:0] value);
    bit [31:0] unused;
    bit done;
    reg_access(1'b1, address, value, 1'b1, unused, done);
  endtask

  task automatic reg_read_task(bit [11:0] address, output bit [31:0] value);
    bit done;
    reg_access(1'b0, address, '0, 1'b1, value, done);
  endtask

  task automatic reg_read_unchecked(bit [11:0] address, output bit [31:0] value);
    bit done;
    reg_access(1'b0, address, '0, 1'b0, value, done);
  endtask

  task automatic set_threshold(int threshold);
    reg_write_task(REG_CONTROL, 32'(threshold));
  endtask

  // Zone table: counts spread over the four bands, zones not in band order
  function automatic bit [9:0] table_zone(int index);
    return 10'((index * 97 + 13) % 1024);
  endfunction

  function automatic bit [31:0] table_count(int index);
    int band;
    band = (index * 5 + 2) % 4;
    case (band)
      0: return 32'(3 + (index * 13) % 50);
      1: return (index % 5 == 0) ? BAND1 : BAND1 + 32'((index * 17) % 300);
      2: return (index % 5 == 0) ? BAND2 : BAND2 + 32'((index * 29) % 2000);
      default: return BAND3 + 32'((index * 31) % 5000);
    endcase
  endfunction

  task automatic load_zones(int count);
    int first;
    first = zone_cursor;
    zone_cursor += count;
    for (int i = first; i < first + count; i++) begin
      reg_write_task(REG_ZONE_INDEX, 32'(table_zone(i)));
      reg_write_task(REG_ZONE_COUNT, table_count(i));
    end
    for (int i = first; i < first + count; i++)
      reg_write_task(REG_ZONE_FREE, 32'(table_zone(i)));
  endtask

  // Firmware start-up after every core reset
  task automatic startup(int zones, int threshold);
    bit [31:0] value;
    int low;
    int high;
    wait_ready(2000);
    reg_read_task(REG_ID, value);
    reg_read_unchecked(REG_STATUS, value);
    // ZONE_WAIT may be set only while a line read for destage waits for its page
    if (value !== 32'h0000_00F1 && !(value === 32'h0000_01F1 && model.page_may_wait()))
      bench_error($sformatf("STATUS 0x%08h after init, expected 0x000000F1", value));

    // Check that the reset left no line and no page behind: only lines written
    // since ready rose are dirty, and the page counts start again from 0
    model.dirty_bounds(low, high);
    reg_read_unchecked(REG_DIRTY_LINES, value);
    if (value < 32'(low) || value > 32'(high))
      bench_error($sformatf("DIRTY_LINES %0d after init, expected %0d to %0d", value, low, high));
    reg_read_unchecked(REG_PAGES_SENT, value);
    if (value !== 32'(model.pages_sent))
      bench_error($sformatf("PAGES_SENT %0d after init, %0d pages seen", value, model.pages_sent));
    reg_read_unchecked(REG_PAGES_ACKED, value);
    if (value !== 32'(model.pages_acked))
      bench_error($sformatf("PAGES_ACKED %0d after init, %0d acknowledges given", value, model.pages_acked));
    reg_write_task(REG_BAND_LIMIT1, BAND1);
    reg_write_task(REG_BAND_LIMIT2, BAND2);
    reg_write_task(REG_BAND_LIMIT3, BAND3);
    load_zones(zones);
    set_threshold(threshold);
    bench_note($sformatf("firmware start-up done: %0d zones free, threshold %0d", zones, threshold));
  endtask

  // Keep zones available while pages flow
  task automatic top_up_zones();
    bit [31:0] value;
    reg_read_unchecked(REG_ZONE_FREE, value);
    if (value < 12)
      load_zones(8);
  endtask

  task automatic firmware_loop();
    firmware_running = 1;
    firmware_stop = 0;
    while (!firmware_stop) begin
      wait_cycles(1500);
      if (!firmware_stop)
        top_up_zones();
    end
    firmware_running = 0;
  endtask

  task automatic stop_firmware();
    firmware_stop = 1;
    while (firmware_running)
      @(posedge clk);
  endtask

  // Request building
  function automatic bit [37:0] line_addr(bit [29:0] line, bit [1:0] sector);
    return {line, sector, 6'b0};
  endfunction

  function automatic bit [29:0] make_line(bit [19:0] tag, bit [7:0] set, bit [1:0] slice);
    return {tag, set, slice};
  endfunction

  function automatic wab_request write_request(bit [29:0] line, bit [1:0] sector);
    return env.make_request(1'b1, line_addr(line, sector), rng.data256(), rng.data256());
  endfunction

  function automatic wab_request read_request(bit [29:0] line, bit [1:0] sector);
    return env.make_request(1'b0, line_addr(line, sector), '0, '0);
  endfunction

  task automatic push_write(bit [29:0] line, bit [1:0] sector);
    env.push(write_request(line, sector));
  endtask

  task automatic push_read(bit [29:0] line, bit [1:0] sector);
    env.push(read_request(line, sector));
  endtask

  // Random traffic over a pool with crowded sets
  task automatic build_pool(int random_lines);
    hot_lines.delete();
    pool_lines.delete();
    // Eleven lines compete for the eight ways of one set, three more share its tag row
    for (int slice = 0; slice < 4; slice++) begin
      bit [7:0] set;
      set = 8'(rng.range(0, 255));
      for (int k = 0; k < 14; k++)
        hot_lines.push_back(make_line(20'(rng.next()), (k < 11) ? set : set ^ 8'd1, slice[1:0]));
    end
    for (int i = 0; i < random_lines; i++)
      pool_lines.push_back(make_line(20'(rng.next()), 8'(rng.range(0, 255)), 2'(rng.range(0, 3))));
  endtask

  task automatic random_traffic(int requests, int write_percent);
    traffic_running = 1;
    for (int i = 0; i < requests && !traffic_stop; i++) begin
      bit [29:0] line;
      bit [1:0] sector;
      while (env.host_queue.size() >= 4 && !traffic_stop)
        @(posedge clk);
      if (traffic_stop)
        break;
      if (rng.percent(15))
        line = hot_lines[rng.range(0, hot_lines.size() - 1)];
      else
        line = pool_lines[rng.range(0, pool_lines.size() - 1)];
      sector = 2'(rng.range(0, 3));
      if (rng.percent(write_percent)) begin
        push_write(line, sector);
      end else if (rng.percent(10)) begin
        push_read(make_line(20'(rng.next()), 8'(rng.range(0, 255)), 2'(rng.range(0, 3))), sector);
      end else begin
        push_read(line, sector);
      end
    end
    traffic_running = 0;
  endtask

  // Flush every dirty line and check the idle state
  task automatic drain(string where);
    bit [31:0] value;
    int polls;
    int low;
    int high;
    wait_idle(60000, where, 1);
    env.defaults();
    env.release_all_acks(longint'(cycle) + 2);
    set_threshold(0);
    polls = 0;
    value = 1;
    while (value != 0 && polls < 120) begin
      bit [31:0] free;
      wait_cycles(400);
      reg_read_unchecked(REG_ZONE_FREE, free);
      if (free < 8)
        load_zones(8);
      reg_read_unchecked(REG_DIRTY_LINES, value);
      polls++;
    end
    if (value != 0) begin
      bench_error($sformatf("%s: DIRTY_LINES still %0d after the flush", where, value));
      return;
    end
    wait_cycles(200);
    while (env.credits_owed > 0 || env.credits_due > 0)
      @(posedge clk);
    wait_cycles(8);
    model.check_idle(where);
    model.dirty_bounds(low, high);
    if (low != 0)
      bench_error($sformatf("%s: DIRTY_LINES is 0 but %0d lines must be dirty", where, low));
    model.all_clean();
    reg_read_unchecked(REG_PAGES_SENT, value);
    if (value != model.pages_sent)
      bench_error($sformatf("%s: PAGES_SENT %0d, %0d pages seen", where, value, model.pages_sent));
    reg_read_unchecked(REG_PAGES_ACKED, value);
    if (value != model.pages_acked)
      bench_error($sformatf("%s: PAGES_ACKED %0d, %0d acknowledges given", where, value, model.pages_acked));
    reg_read_unchecked(REG_CREDITS, value);
    if (value != 32'(env.credits_held))
      bench_error($sformatf("%s: CREDITS %0d, %0d held", where, value, env.credits_held));
    reg_read_task(REG_ZONE_FREE, value);
    reg_read_task(REG_LAST_ZONE, value);
    bench_note($sformatf("%s: drained; %0d writes (%0d hits), %0d reads (%0d hits), %0d pages, %0d lines destaged, %0d evictions",
                         where, model.writes_done, model.write_hits, model.reads_done, model.read_hits,
                         model.pages_sent, model.lines_destaged, model.evictions));
  endtask

  // Read back every line of a list and expect misses after a flush
  task automatic read_back(bit [29:0] lines [$]);
    foreach (lines[i])
      push_read(lines[i], 2'(i % 4));
    wait_idle(20000, "read back");
  endtask

  // Core reset pulse of a given length from the next falling clk edge, with
  // every neighbour reset too. rst_n and the bench's reset state change
  // together there, so that the monitors and agents, which sample at rising
  // edges, all see them from the same edge in any simulator. With an offer,
  // the host, the DRAM read data and the media credits offer transfers while
  // the core is in reset, and the host's request stays up until it is taken.
  task automatic pulse_core_reset(int length, wab_request offer = null);
    @(negedge clk);
    rst_n = 1'b0;
    model.reset_core(longint'(cycle));
    env.core_reset();
    env.quiet_until = longint'(cycle) + length + 6;
    if (offer != null) begin
      traffic_stop = 1;
      env.offer_in_reset = 1;
      env.push(offer);
    end
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // One-cycle core reset first sampled at a given edge
  // Between two edges the cycle count reads the index of the next one, so
  // rst_n falls at once when that edge is next, else at the falling edge
  // before it.
  task automatic pulse_core_reset_at(longint low_edge);
    while (longint'(cycle) < low_edge)
      @(negedge clk);
    if (longint'(cycle) != low_edge)
      bench_error($sformatf("core reset meant for edge %0d placed at edge %0d", low_edge, longint'(cycle)));
    rst_n = 1'b0;
    model.reset_core(longint'(cycle));
    env.core_reset();
    env.quiet_until = longint'(cycle) + 1 + 6;
    do
      @(negedge clk);
    while (longint'(cycle) <= low_edge);
    rst_n = 1'b1;
  endtask

  // Tests

  task automatic test_workload();
    bit [29:0] lines [$];
    int writes;
    real cycles_per_write;
    watchdog_cycles = 120000;
    startup(48, 7);
    fork
      firmware_loop();
    join_none

    // Working set: 128 lines, 32 a slice
    for (int i = 0; i < 128; i++)
      lines.push_back(make_line(20'(rng.next()), 8'((i * 37 + 5) % 256), 2'(i % 4)));
    bench_note("workload: writing the working set");
    foreach (lines[i])
      for (int s = 0; s < 4; s++)
        push_write(lines[i], 2'(s));
    wait_idle(20000, "working set");

    // Destage running before the window opens
    set_threshold(1);
    while (model.pages_sent == 0 && cycle < test_start_cycle + 60000)
      @(posedge clk);
    bench_note("workload: destage running, rewriting at full rate");

    writes = 2400;
    measuring = 1;
    window_beats = 0;
    window_pages = 0;
    for (int i = 0; i < writes; i++)
      push_write(lines[rng.range(0, lines.size() - 1)], 2'(rng.range(0, 3)));
    while (window_beats < 2 * writes && cycle < test_start_cycle + 100000)
      @(posedge clk);
    measuring = 0;
    wait_idle(20000, "rewrite");
    stop_firmware();
    cycles_per_write = real'(window_end - window_start + 1) / (real'(window_beats) / 2.0);
    bench_note($sformatf("workload: %0d writes in %0d cycles, %0d pages", window_beats / 2, window_end - window_start + 1, window_pages));
    $display("FIGURE cycles_per_write %0.3f", cycles_per_write);
    $display("FIGURE destage_pages %0d", window_pages);
    drain("workload");
  endtask

  task automatic test_latency();
    wab_request request;
    bit [29:0] line;
    watchdog_cycles = 60000;
    startup(8, 7);
    for (int slice = 0; slice < 4; slice++) begin
      line = make_line(20'(rng.next()), 8'(rng.range(0, 255)), slice[1:0]);
      for (int step = 0; step < 5; step++) begin
        wait_idle(2000, "latency");
        wait_cycles(40);
        case (step)
          0: request = write_request(line, 2'd0);
          1: request = write_request(line, 2'd1);
          2: request = read_request(line, 2'd1);
          3: request = read_request(line, 2'd3);
          default: request = read_request(make_line(20'(rng.next()), 8'(rng.range(0, 255)), slice[1:0]), 2'd2);
        endcase
        request.measure = 1;
        env.push(request);
      end
    end
    wait_idle(2000, "latency");
    bench_note($sformatf("latency: %0d writes and %0d reads measured", model.write_samples, model.read_samples));
    if (model.write_samples != 8 || model.read_samples != 12)
      bench_error("latency: not every marked request was measured");
    $display("FIGURE write_latency_cycles %0d", model.max_write_latency);
    $display("FIGURE read_latency_cycles %0d", model.max_read_latency);
    if (model.max_write_latency > 9)
      bench_error($sformatf("write latency %0d cycles, limit 9", model.max_write_latency));
    if (model.max_read_latency > 9)
      bench_error($sformatf("read latency %0d cycles, limit 9", model.max_read_latency));
    drain("latency");
  endtask

  task automatic test_random();
    watchdog_cycles = 150000;
    startup(48, 2);
    env.busy_ports();
    build_pool(96);
    fork
      firmware_loop();
    join_none
    for (int phase = 0; phase < 4; phase++) begin
      random_traffic(350, 60);
      wait_idle(30000, "random phase");
      set_threshold(rng.range(0, 3));
    end
    stop_firmware();
    drain("random");
    read_back(pool_lines);
    drain("random read back");
  endtask

  // DR-1: back-to-back writes to one line and to both sets of one tag row
  task automatic hazard_rows();
    bit [29:0] line;
    bit [29:0] even;
    bit [29:0] odd;
    bench_note("hazards: back-to-back writes to one line and to one tag row");
    for (int slice = 0; slice < 4; slice++) begin
      line = make_line(20'(rng.next()), 8'(rng.range(0, 255)), slice[1:0]);
      for (int s = 0; s < 4; s++)
        push_write(line, 2'(s));
      push_write(line, 2'd0);
      push_write(line, 2'd0);
      push_read(line, 2'd0);
      push_write(line, 2'd0);
      push_read(line, 2'd0);
      even = make_line(20'(rng.next()), 8'(rng.range(0, 127) * 2), slice[1:0]);
      odd = make_line(20'(rng.next()), even[9:2] + 8'd1, slice[1:0]);
      for (int k = 0; k < 6; k++) begin
        push_write(even, 2'(k % 4));
        push_write(odd, 2'(k % 4));
      end
      for (int k = 0; k < 4; k++) begin
        push_write(even, 2'(k));
        push_read(odd, 2'(k));
        push_write(make_line(20'(rng.next()), even[9:2], slice[1:0]), 2'(k));
        push_read(even, 2'(k));
      end
    end
    wait_idle(5000, "tag row hazards");
  endtask

  // DR-4: writes right behind the nomination of their line, DRAM writes slow
  task automatic hazard_nomination();
    bit [29:0] line;
    bit [29:0] other;
    bench_note("hazards: rewrites of a line under destage with slow DRAM writes");
    set_threshold(1);
    env.wr_ready_percent = 25;
    env.ack_delay_min = 20;
    env.ack_delay_max = 200;
    line = make_line(20'(rng.next()), 8'd33, 2'd1);
    other = make_line(20'(rng.next()), 8'd33, 2'd1);
    for (int i = 0; i < 600; i++) begin
      while (env.host_queue.size() >= 2)
        @(posedge clk);
      push_write(line, 2'(i % 2));
      if (i % 5 == 0)
        push_write(other, 2'd0);
      if (i % 7 == 0)
        push_read(line, 2'(i % 2));
    end
    wait_idle(20000, "nomination hazard");
    env.wr_ready_percent = 100;
    wait_cycles(2000);
    push_read(line, 2'd0);
    push_read(line, 2'd1);
    wait_idle(2000, "nomination read back");
  endtask

  // DR-5: read hit, acknowledge, then a write miss to the same set
  task automatic hazard_read_hit();
    bit [29:0] victim;
    bit [29:0] fresh;
    bit [29:0] others [$];
    int page;
    longint start;
    bench_note("hazards: read hit followed by a write miss to the same set");
    env.defaults();
    env.ack_manual = 1;
    set_threshold(1);
    victim = make_line(20'(rng.next()), 8'd200, 2'd2);
    push_write(victim, 2'd0);
    wait_idle(2000, "read hit victim");
    start = longint'(cycle);
    page = -1;
    while (page < 0 && longint'(cycle) < start + 6000) begin
      @(posedge clk);
      page = env.find_page(victim);
    end
    if (page < 0) begin
      bench_error("read hit hazard: the victim line was never destaged");
      return;
    end
    set_threshold(7);
    for (int k = 0; k < 7; k++) begin
      others.push_back(make_line(20'(rng.next()), 8'd200, 2'd2));
      push_write(others[k], 2'(k % 4));
    end
    wait_idle(2000, "read hit set");
    env.rsp_hold = 1;
    push_read(victim, 2'd0);
    wait_cycles(12);
    if (!env.release_ack(env.page_log[page].number, longint'(cycle) + 2))
      bench_error("read hit hazard: the victim's page was not held");
    // Hold the response for more than two sweep passes
    fresh = make_line(20'(rng.next()), 8'd200, 2'd2);
    push_write(fresh, 2'd0);
    wait_cycles(700);
    env.rsp_hold = 0;
    wait_idle(8000, "read hit then write miss");
    env.ack_manual = 0;
    env.release_all_acks(longint'(cycle) + 2);
  endtask

  // Host write and acknowledge of the same line at one edge
  task automatic hazard_write_with_ack();
    bit [29:0] line;
    int page;
    longint edge_at;
    wab_request request;
    bit matched;
    bench_note("hazards: host write and acknowledge of its line at one edge");
    env.defaults();
    env.ack_manual = 1;
    set_threshold(1);
    matched = 0;
    for (int attempt = 0; attempt < 4 && !matched; attempt++) begin
      line = make_line(20'(rng.next()), 8'(40 + attempt), 2'd3);
      push_write(line, 2'd2);
      wait_idle(2000, "write with acknowledge");
      page = -1;
      edge_at = longint'(cycle);
      while (page < 0 && longint'(cycle) < edge_at + 6000) begin
        @(posedge clk);
        page = env.find_page(line);
      end
      if (page < 0) begin
        bench_error("write with acknowledge: the line was never destaged");
        return;
      end
      wait_cycles(20);
      edge_at = longint'(cycle) + 6;
      request = write_request(line, 2'd2);
      request.not_before = edge_at;
      env.push(request);
      void'(env.release_ack(env.page_log[page].number, edge_at));
      wait_idle(2000, "write with acknowledge");
      matched = request.accept_cycle == edge_at;
      if (!matched)
        bench_note($sformatf("write taken at %0d, acknowledge at %0d; trying again", request.accept_cycle, edge_at));
    end
    if (!matched)
      bench_error("write with acknowledge: never lined the two up");
    wait_cycles(300);
    push_read(line, 2'd2);
    wait_idle(2000, "write with acknowledge read");
    env.ack_manual = 0;
    env.release_all_acks(longint'(cycle) + 2);
  endtask

  // Destage read cycle of a fresh line, the phase reference of its slice's sweep
  task automatic sweep_probe(bit [1:0] slice, bit [7:0] set, output longint read_cycle);
    bit [29:0] probe;
    longint start;
    probe = make_line(20'(rng.next()), set, slice);
    push_write(probe, 2'd0);
    wait_idle(2000, "sweep probe");
    start = longint'(cycle);
    read_cycle = -1;
    while (read_cycle < 0 && longint'(cycle) < start + 1500) begin
      @(posedge clk);
      if (model.line_slot.exists(probe) && model.slot_inflight[model.line_slot[probe]])
        read_cycle = model.slot_read_cycle[model.line_slot[probe]];
    end
    if (read_cycle < 0)
      bench_error("sweep probe: the probe line was never destaged");
  endtask

  task automatic wait_for_page(bit [29:0] line, int limit, int first_page = 0);
    longint start;
    start = longint'(cycle);
    while (env.find_page(line) < first_page && longint'(cycle) < start + limit)
      @(posedge clk);
    if (env.find_page(line) < first_page)
      bench_error($sformatf("%s was never sent in a page", model.line_text(line)));
  endtask

  // Read hit just before a sweep visit of its set, response held, then a write
  // miss to the set: the hit way ages only once the host has the response.
  task automatic model_hit_aging();
    bit [29:0] others [$];
    bit [29:0] current;
    bit [29:0] fresh;
    wab_request read;
    longint read_cycle;
    longint target;
    bench_note("model cases: read-hit way aged while its response travels");
    env.defaults();
    env.ack_manual = 1;
    set_threshold(1);
    for (int k = 0; k < 7; k++) begin
      others.push_back(make_line(20'(rng.next()), 8'd90, 2'd1));
      push_write(others[k], 2'(k % 4));
    end
    wait_idle(2000, "hit aging set");
    foreach (others[k])
      wait_for_page(others[k], 4000);
    current = make_line(20'(rng.next()), 8'd90, 2'd1);
    push_write(current, 2'd0);
    wait_idle(2000, "hit aging line");
    wait_for_page(current, 4000);
    for (int attempt = 0; attempt < 5; attempt++) begin
      // Visits of the set come whole passes after the one that nominated the line
      read_cycle = model.slot_read_cycle[model.line_slot[current]];
      target = read_cycle - 7 - 2 * attempt;
      while (target < longint'(cycle) + 30)
        target += 256;
      read = read_request(current, 2'd0);
      read.not_before = target;
      env.push(read);
      while (longint'(cycle) < target - 2)
        @(posedge clk);
      env.rsp_hold = 1;
      wait_cycles(14);
      if (!env.release_ack(env.page_log[env.find_page(current)].number, longint'(cycle) + 2))
        bench_error("hit aging: the line's page was not held");
      fresh = make_line(20'(rng.next()), 8'd90, 2'd1);
      push_write(fresh, 2'd0);
      wait_cycles(100);
      env.rsp_hold = 0;
      wait_idle(4000, "hit aging write");
      current = fresh;
      wait_for_page(current, 4000);
    end
    env.ack_manual = 0;
    env.release_all_acks(longint'(cycle) + 2);
  endtask

  // Offset of the write that came one cycle after a nomination
  int nomination_attempt = -1;

  // Hold tracker entries of slice 0 with lines whose pages stay unacknowledged
  task automatic nomination_fill(int count, bit [7:0] probe_sets [12]);
    bit [29:0] fillers [$];
    bit [7:0] set;
    bit [31:0] value;
    longint start;
    int next;

    // Release held pages until no line is dirty, so that every entry is free
    start = longint'(cycle);
    value = 1;
    while (value != 0 && longint'(cycle) < start + 10000) begin
      env.release_all_acks(longint'(cycle) + 2);
      wait_cycles(300);
      reg_read_unchecked(REG_DIRTY_LINES, value);
    end
    if (value != 0)
      bench_error($sformatf("nomination fill: DIRTY_LINES still %0d with every page released", value));

    next = 0;
    while (fillers.size() < count) begin
      bit clash;
      set = 8'(7 * next + 3);
      next++;
      clash = 0;
      for (int k = 0; k < 12; k++)
        if (set == probe_sets[k] || set == probe_sets[k] + 8'd64)
          clash = 1;
      if (!clash)
        fillers.push_back(make_line(20'(rng.next()), set, 2'd0));
    end
    foreach (fillers[i])
      push_write(fillers[i], 2'(i % 4));
    wait_idle(2000, "nomination fill");
    foreach (fillers[i])
      wait_for_page(fillers[i], 4000);
  endtask

  // Write one cycle behind the nomination of a line in way 4, DRAM writes held so
  // that the destage read can overtake it. The write goes to that line, or to
  // the clean line in way 6 of the set, which must leave the nominated line alone.
  task automatic model_nomination_match(bit neighbour);
    bit [29:0] line;
    bit [29:0] targets [12];
    bit [29:0] neighbours [12];
    bit [7:0] probe_sets [12];
    int fills [$];
    int attempt;
    int exact_attempt;
    longint lead;
    longint best_lead;
    wab_request write;
    wab_request check;
    longint read_cycle;
    longint line_read_cycle;
    longint target;
    longint start;
    bit [31:0] value;
    bit behind;
    int behind_count;
    int first_page;
    bench_note($sformatf("model cases: write one cycle behind the nomination of a line, to %s",
                         neighbour ? "another way of its set" : "the line"));
    behind_count = 0;
    env.defaults();
    set_threshold(1);
    fork
      firmware_loop();
    join_none

    // Entries 0 to fill-1 held by other lines, so that the probe takes entry
    // fill and the nominated line entry fill+1
    if (neighbour)
      fills = '{17, 14, 13, 15};
    else
      fills = '{27, 13};

    // Clean lines in ways 0 to 6 of each set, more sets for the rounds with
    // the tracker partly filled
    for (int k = 0; k < 8 + fills.size(); k++) begin
      probe_sets[k] = 8'(17 * (k + (k < 8 ? (neighbour ? 10 : 2) : (neighbour ? 20 : 18))));
      for (int way = 0; way < 7; way++) begin
        line = make_line(20'(rng.next()), probe_sets[k] + 8'd64, 2'd0);
        if (way == 4)
          targets[k] = line;
        if (way == 6)
          neighbours[k] = line;
        push_write(line, 2'(way % 4));
      end
    end
    wait_idle(2000, "nomination sets");
    start = longint'(cycle);
    value = 1;
    while (value != 0 && longint'(cycle) < start + 10000) begin
      wait_cycles(300);
      reg_read_unchecked(REG_DIRTY_LINES, value);
    end
    if (value != 0)
      bench_error($sformatf("nomination match: DIRTY_LINES still %0d before the attempts", value));
    env.ack_manual = 1;

    exact_attempt = -1;
    best_lead = -1;

    for (int round = 0; round < 8 + fills.size(); round++) begin
      if (round >= 8) begin
        // The write to the other way never resets the line's age, so that call
        // takes its offset from the call that writes the line
        if (!neighbour)
          nomination_attempt = exact_attempt;
        attempt = nomination_attempt;
        if (attempt < 0)
          break;
        nomination_fill(fills[round - 8], probe_sets);
      end else begin
        attempt = round + 2;
      end
      sweep_probe(2'd0, probe_sets[round], read_cycle);
      line = targets[round];
      first_page = env.page_log.size();
      push_write(line, 2'd0);
      wait_idle(500, "nomination line");
      // The line is written after the probe's visit, so its set's visit in this
      // pass finds age 0, and the nomination comes one pass of 256 visits later.
      target = read_cycle + 256 + 65 - 2 - attempt;
      if (target < longint'(cycle) + 8)
        bench_error("nomination match: no time left before the visit");
      write = write_request(neighbour ? neighbours[round] : line, 2'd0);
      write.not_before = target;
      env.push(write);
      while (longint'(cycle) < target - 1)
        @(posedge clk);
      env.wr_hold = 1;
      wait_cycles(60);
      env.wr_hold = 0;
      wait_idle(2000, "nomination write");
      wait_for_page(line, 4000, first_page);

      // A read within a pass of the write means the line was nominated ahead of
      // the write's lookup, since that lookup would have reset its age.
      line_read_cycle = model.line_slot.exists(line) ? model.slot_read_cycle[model.line_slot[line]] : -1;
      behind = line_read_cycle >= 0 && line_read_cycle < write.accept_cycle + 200;
      lead = line_read_cycle - write.accept_cycle;
      if (behind && round < 8) begin
        behind_count++;
        // Keep the offset of the earliest write that still came after the nomination
        if (lead > best_lead) begin
          best_lead = lead;
          exact_attempt = attempt;
        end
      end
      if (round >= 8)
        bench_note($sformatf("model cases: write %0d cycles ahead of the destage read with %0d entries held (%s)",
                             lead, fills[round - 8], behind ? "after the nomination" : "before the nomination"));
      env.release_all_acks(longint'(cycle) + 2);
      wait_cycles(200);
      check = read_request(line, 2'd0);
      env.push(check);
      wait_idle(2000, "nomination read");
      if (!neighbour && behind && !check.rsp_hit)
        bench_error($sformatf("nomination match: %s written at %0d after its nomination (read at %0d) is clean after the acknowledge",
                              model.line_text(line), write.accept_cycle, line_read_cycle));
      if (neighbour && check.rsp_hit)
        bench_error($sformatf("nomination match: %s is still dirty after its acknowledge, though only another way of its set was written",
                              model.line_text(line)));
    end
    bench_note($sformatf("model cases: %0d of 8 writes came after the nomination of the line", behind_count));
    if (behind_count == 0)
      bench_error("nomination match: no write came after the nomination of the line");
    stop_firmware();
    env.ack_manual = 0;
    env.release_all_acks(longint'(cycle) + 2);
  endtask

  // Host writes two slots behind sweep visits of the same tag row
  task automatic model_row_forward();
    bit [29:0] even [$];
    bit [29:0] odd [$];
    wab_request write;
    longint read_cycle;
    longint target;
    bench_note("model cases: tag row written and read at one edge");
    env.defaults();
    env.ack_manual = 1;
    set_threshold(1);
    sweep_probe(2'd3, 8'd2, read_cycle);
    for (int attempt = 0; attempt < 12; attempt++) begin
      bit [7:0] set;
      set = 8'(40 + 16 * attempt);
      even.push_back(make_line(20'(rng.next()), set, 2'd3));
      odd.push_back(make_line(20'(rng.next()), set + 8'd1, 2'd3));
      // Each earlier attempt put two lookups into the slice; the offset covers
      // the unknown delay from a sweep visit to its destage read
      target = read_cycle + longint'(set - 8'd2) + 2 * attempt - attempt;
      write = write_request(even[attempt], 2'(attempt % 4));
      write.not_before = target;
      env.push(write);
      write = write_request(odd[attempt], 2'(attempt % 4));
      write.not_before = target + 2;
      env.push(write);
    end
    wait_idle(4000, "row forward");
    foreach (even[i]) begin
      push_write(even[i], 2'((i + 1) % 4));
      push_write(odd[i], 2'((i + 1) % 4));
    end
    wait_idle(4000, "row forward check");
    env.ack_manual = 0;
    env.release_all_acks(longint'(cycle) + 2);
  endtask

  task automatic test_model_cases();
    watchdog_cycles = 150000;
    startup(32, 7);
    model_row_forward();
    model_nomination_match(0);
    model_nomination_match(1);
    model_hit_aging();
    drain("model cases");
  endtask

  // Lines of one slice in held pages, in the order their entries were taken
  typedef bit [29:0] line_list_t [$];

  function automatic line_list_t held_lines(int first_page, bit [1:0] slice);
    line_list_t order;
    for (int p = first_page; p < env.page_log.size(); p++)
      if (env.page_log[p].number[7:6] == slice)
        for (int i = 0; i < env.page_log[p].count; i++)
          order.push_back(env.page_log[p].line[i]);
    return order;
  endfunction

  // Every tracker entry in use, tracked lines rewritten, clears in shuffled order
  task automatic hazard_tracker_fill();
    localparam int EXTRA = 8;
    bit [29:0] lines [4][$];
    bit [29:0] spare [4][$];
    line_list_t held [4];
    bit [3:0]  written [bit [29:0]];
    bit [3:0]  rewritten [bit [29:0]];
    bit [3:0]  expect_dirty [bit [29:0]];
    bit [1:0]  first_sector [bit [29:0]];
    bit [7:0]  page_numbers [4][$];
    wab_request checks [$];
    int        first_page;
    int        reads_before [4];
    int        acks_before;
    int        pages_held;
    int        dirty_expected;
    longint    first_cycle;
    longint    start;
    bit [31:0] value;
    bit        full;

    bench_note("hazards: every tracker entry in use, tracked lines rewritten");
    env.defaults();
    env.ack_manual = 1;
    set_threshold(7);
    reg_read_unchecked(REG_ZONE_FREE, value);
    if (value < 16)
      load_zones(16 - int'(value));
    fork
      firmware_loop();
    join_none
    first_page = env.page_log.size();
    foreach (reads_before[s])
      reads_before[s] = slice_reads[s];

    // Two or three sectors of each line, so that every mask leaves one sector unwritten later
    first_cycle = longint'(cycle);
    for (int i = 0; i < TRACKER_ENTRIES + EXTRA; i++) begin
      for (int slice = 0; slice < 4; slice++) begin
        bit [29:0] line;
        bit [1:0] sa;
        bit [1:0] sb;
        line = make_line(20'(rng.next()), 8'((i * 37 + 11 * slice + 5) % 256), slice[1:0]);
        sa = 2'(i % 4);
        sb = 2'(sa + 2'(1 + (i / 4) % 3));
        lines[slice].push_back(line);
        first_sector[line] = sa;
        written[line] = (4'b1 << sa) | (4'b1 << sb);
        rewritten[line] = '0;
        push_write(line, sa);
        push_write(line, sb);
        if (i % 5 == 0) begin
          bit [1:0] sc;
          sc = 2'(sb + 2'd1);
          if (sc == sa)
            sc = 2'(sc + 2'd1);
          push_write(line, sc);
          written[line] |= 4'b1 << sc;
        end
      end
    end
    wait_idle(8000, "tracker lines");

    // No line can have aged to 7 before the threshold drops, so every nomination comes after its writes
    set_threshold(1);
    if (longint'(cycle) - first_cycle >= 6 * 256)
      bench_error($sformatf("tracker fill: lines took %0d cycles, too long to rule out an early nomination", longint'(cycle) - first_cycle));

    // Three pages a slice, then no free entry
    start = longint'(cycle);
    full = 0;
    while (!full && longint'(cycle) < start + 20000) begin
      wait_cycles(50);
      full = 1;
      for (int slice = 0; slice < 4; slice++) begin
        held[slice] = held_lines(first_page, slice[1:0]);
        if (held[slice].size() < TRACKER_ENTRIES)
          full = 0;
      end
    end
    wait_cycles(1000);
    for (int slice = 0; slice < 4; slice++) begin
      int count;
      held[slice] = held_lines(first_page, slice[1:0]);
      count = held[slice].size();
      bench_note($sformatf("tracker fill: slice %0d holds %0d lines in unacknowledged pages after %0d destage reads",
                           slice, count, slice_reads[slice] - reads_before[slice]));
      if (count != TRACKER_ENTRIES)
        bench_error($sformatf("tracker fill: slice %0d has %0d lines awaiting acknowledge, expected %0d", slice, count, TRACKER_ENTRIES));
      if (slice_reads[slice] - reads_before[slice] != TRACKER_ENTRIES)
        bench_error($sformatf("tracker fill: slice %0d made %0d destage reads with %0d tracker entries",
                              slice, slice_reads[slice] - reads_before[slice], TRACKER_ENTRIES));
    end
    reg_read_unchecked(REG_DIRTY_LINES, value);
    if (value != 32'(4 * (TRACKER_ENTRIES + EXTRA)))
      bench_error($sformatf("tracker fill: DIRTY_LINES %0d, expected %0d", value, 4 * (TRACKER_ENTRIES + EXTRA)));

    // Rewrite one masked sector of three lines in four, by entry; some also get a new sector
    bench_note("hazards: rewriting lines held by high and low tracker entries");
    for (int slice = 0; slice < 4; slice++) begin
      foreach (held[slice][e]) begin
        bit [29:0] line;
        bit [1:0] sector;
        line = held[slice][e];
        if (!written.exists(line)) begin
          bench_error($sformatf("tracker fill: %s in a page was never written by this test", model.line_text(line)));
          continue;
        end
        if (e % 4 != 3) begin
          push_write(line, first_sector[line]);
          rewritten[line] |= 4'b1 << first_sector[line];
        end
        if (e % 6 == 1) begin
          sector = first_sector[line];
          for (int k = 3; k >= 0; k--)
            if (!written[line][k] && !rewritten[line][k])
              sector = 2'(k);
          push_write(line, sector);
          rewritten[line] |= 4'b1 << sector;
        end
        for (int k = 0; k < 4; k++)
          if (written[line][k] && !rewritten[line][k]) begin
            push_read(line, 2'(k));
            break;
          end
      end
    end

    // Write hits in every way and sector of a set that no entry holds. They
    // must add nothing to the redirty mask of any entry.
    for (int slice = 0; slice < 4; slice++) begin
      bit [7:0] set;
      bit clash;
      set = 8'd1;
      do begin
        set += 8'd2;
        clash = 0;
        for (int i = 0; i < TRACKER_ENTRIES + EXTRA; i++)
          if (set == 8'((i * 37 + 11 * slice + 5) % 256))
            clash = 1;
      end while (clash);
      for (int way = 0; way < 8; way++) begin
        bit [29:0] line;
        line = make_line(20'(rng.next()), set, slice[1:0]);
        spare[slice].push_back(line);
        for (int s = 0; s < 5; s++)
          push_write(line, 2'(s % 4));
      end
    end
    wait_idle(8000, "tracker rewrites");
    foreach (spare[slice])
      foreach (spare[slice][i])
        if (!model.line_slot.exists(spare[slice][i]))
          bench_error($sformatf("tracker fill: %s is not buffered", model.line_text(spare[slice][i])));

    // Acknowledge the pages out of order, some back to back
    set_threshold(7);
    foreach (env.ack_held[i])
      page_numbers[env.ack_held[i].number[7:6]].push_back(env.ack_held[i].number);
    acks_before = env.acks_sent;
    pages_held = env.ack_held.size();
    for (int slice = 0; slice < 4; slice++) begin
      int count;
      int order [$];
      count = page_numbers[slice].size();
      // Newest page first in two slices, so that the high entries clear alone
      for (int r = 0; r < count; r++)
        case (slice)
          0, 3: order.push_back((r + count - 1) % count);
          1: order.push_back((r + 1) % count);
          default: order.push_back((r % 2 == 0) ? r / 2 : count - 1 - r / 2);
        endcase
      foreach (order[r])
        void'(env.release_ack(page_numbers[slice][order[r]], longint'(cycle) + 4 + 90 * r + ((r % 2 == 1) ? slice : 23 * slice)));
    end
    start = longint'(cycle);
    while (env.acks_sent < acks_before + pages_held && longint'(cycle) < start + 3000)
      @(posedge clk);
    if (env.acks_sent < acks_before + pages_held)
      bench_error("tracker fill: the held pages were not all acknowledged");
    wait_cycles(ACK_SETTLE_CYCLES + 40);

    // Held lines keep exactly the sectors written while tracked, the others keep all theirs
    dirty_expected = 0;
    for (int slice = 0; slice < 4; slice++)
      foreach (lines[slice][i]) begin
        bit [29:0] line;
        line = lines[slice][i];
        expect_dirty[line] = written[line] | rewritten[line];
        foreach (held[slice][e])
          if (held[slice][e] == line)
            expect_dirty[line] = rewritten[line];
        if (expect_dirty[line] != 0)
          dirty_expected++;
      end
    foreach (spare[slice])
      dirty_expected += spare[slice].size();
    reg_read_unchecked(REG_DIRTY_LINES, value);
    if (value != 32'(dirty_expected))
      bench_error($sformatf("tracker fill: DIRTY_LINES %0d after the acknowledges, expected %0d", value, dirty_expected));
    for (int slice = 0; slice < 4; slice++)
      foreach (lines[slice][i]) begin
        bit [29:0] line;
        line = lines[slice][i];
        for (int k = 0; k < 4; k++)
          if ((written[line] | rewritten[line]) & (4'b1 << k)) begin
            checks.push_back(read_request(line, 2'(k)));
            env.push(checks[checks.size() - 1]);
          end
      end
    wait_idle(8000, "tracker read back");
    foreach (checks[i]) begin
      bit [29:0] line;
      bit [1:0] sector;
      line = line_of(checks[i].addr);
      sector = sector_of(checks[i].addr);
      if (!checks[i].responded)
        bench_error($sformatf("tracker fill: read of %s sector %0d got no response", model.line_text(line), sector));
      else if (checks[i].rsp_hit && !expect_dirty[line][sector])
        bench_error($sformatf("tracker fill: read of %s sector %0d hit, the sector should be clean", model.line_text(line), sector));
      else if (!checks[i].rsp_hit && expect_dirty[line][sector])
        bench_error($sformatf("tracker fill: read of %s sector %0d missed, the sector should be dirty", model.line_text(line), sector));
    end
    stop_firmware();
    drain("tracker fill");
  endtask

  // Sweep phase of each slice: at host cycle h a visit takes set h - slots + phase
  longint     sweep_phase [4];
  wab_request timed_requests [$];

  // Host cycle of the next visit to a set, from a cycle on, with no lookup beyond those counted
  function automatic longint next_visit(int slice, bit [7:0] set, longint from, longint slots);
    longint position;
    position = from - slots + sweep_phase[slice];
    return from + longint'((int'(set) - int'(position % 256) + 256) % 256);
  endfunction

  function automatic bit [7:0] set_at(int slice, longint at, longint slots);
    return 8'((at - slots + sweep_phase[slice]) % 256);
  endfunction

  // Destage read of the line within a window, as the DRAM read port saw it
  function automatic bit read_between(bit [29:0] line, longint first, longint last);
    int slot;
    if (!model.line_slot.exists(line))
      return 0;
    slot = model.line_slot[line];
    return model.slot_inflight[slot] && model.slot_read_cycle[slot] >= first && model.slot_read_cycle[slot] <= last;
  endfunction

  function automatic wab_request timed_write(bit [29:0] line, bit [1:0] sector, longint at);
    wab_request write;
    write = write_request(line, sector);
    write.not_before = at;
    timed_requests.push_back(write);
    return write;
  endfunction

  // Hand the planned requests to the host in time order; a write takes two cycles
  function automatic void push_timed_requests();
    timed_requests.sort(request) with (request.not_before);
    foreach (timed_requests[i]) begin
      if (i > 0 && timed_requests[i].not_before < timed_requests[i - 1].not_before + (timed_requests[i - 1].write ? 2 : 1))
        bench_error($sformatf("planned requests at %0d and %0d overlap on the host port",
                              timed_requests[i - 1].not_before, timed_requests[i].not_before));
      env.push(timed_requests[i]);
    end
    timed_requests.delete();
  endfunction

  task automatic wait_clean(int limit, string what);
    bit [31:0] value;
    longint start;
    start = longint'(cycle);
    value = 1;
    while (value != 0 && longint'(cycle) < start + limit) begin
      wait_cycles(200);
      reg_read_unchecked(REG_DIRTY_LINES, value);
    end
    if (value != 0)
      bench_error($sformatf("%s: DIRTY_LINES still %0d", what, value));
    wait_cycles(100);
  endtask

  // Find the host cycle of a visit to within one slot in every slice: a write
  // that lands on the visit or ahead of it resets the line's age and stops the
  // nomination, the first one behind it does not.
  task automatic sweep_calibrate(output bit found, output bit [29:0] line [4]);
    bit [29:0] probe [4];
    bit [7:0]  set [4];
    longint    visit [4];
    int        offset [4];
    bit        before_seen [4];
    bit        done [4];
    wab_request write [4];
    longint    start;
    longint    last_visit;
    bit        all_done;

    // Rough phase from the destage read of a probe line, taken as 10 cycles after its visit
    for (int slice = 0; slice < 4; slice++) begin
      probe[slice] = make_line(20'(rng.next()), 8'(100 + 40 * slice), slice[1:0]);
      push_write(probe[slice], 2'd0);
    end
    wait_idle(2000, "sweep calibration probes");
    start = longint'(cycle);
    all_done = 0;
    while (!all_done && longint'(cycle) < start + 1200) begin
      @(posedge clk);
      all_done = 1;
      foreach (probe[slice])
        if (!read_between(probe[slice], start - 2000, start + 2000))
          all_done = 0;
    end
    if (!all_done) begin
      bench_error("sweep calibration: a probe line was never destaged");
      found = 0;
      return;
    end
    foreach (probe[slice]) begin
      longint read_cycle;
      read_cycle = model.slot_read_cycle[model.line_slot[probe[slice]]];
      sweep_phase[slice] = (longint'(100 + 40 * slice) - (read_cycle - 10 - slice_slots[slice])) % 256;
      if (sweep_phase[slice] < 0)
        sweep_phase[slice] += 256;
    end

    // A line in a set of each slice, the visits 8 cycles apart
    start = longint'(cycle) + 40;
    for (int slice = 0; slice < 4; slice++) begin
      set[slice] = set_at(slice, start + 8 * slice + 40, slice_slots[slice]);
      line[slice] = make_line(20'(rng.next()), set[slice], slice[1:0]);
      visit[slice] = next_visit(slice, set[slice], start, slice_slots[slice]);
      void'(timed_write(line[slice], 2'd0, visit[slice] + 40));
      offset[slice] = -4;
      before_seen[slice] = 0;
      done[slice] = 0;
    end
    push_timed_requests();
    wait_idle(600, "sweep calibration lines");

    // Step each write later one slot a pass until its line is nominated ahead of it
    found = 1;
    for (int pass = 0; pass < 9; pass++) begin
      all_done = 1;
      last_visit = 0;
      for (int slice = 0; slice < 4; slice++)
        if (!done[slice]) begin
          all_done = 0;
          visit[slice] = next_visit(slice, set[slice], longint'(cycle) + (pass == 0 ? 300 : 20), slice_slots[slice]);
          write[slice] = timed_write(line[slice], 2'd0, visit[slice] + 1 + offset[slice]);
          if (visit[slice] > last_visit)
            last_visit = visit[slice];
        end
      if (all_done)
        break;
      push_timed_requests();
      while (longint'(cycle) < last_visit + 120)
        @(posedge clk);
      for (int slice = 0; slice < 4; slice++)
        if (!done[slice]) begin
          if (write[slice].accept_cycle != write[slice].not_before) begin
            bench_error($sformatf("sweep calibration: write taken at %0d, planned for %0d",
                                  write[slice].accept_cycle, write[slice].not_before));
            done[slice] = 1;
            found = 0;
          end else if (!read_between(line[slice], visit[slice] - 40, visit[slice] + 120)) begin
            before_seen[slice] = 1;
            offset[slice]++;
          end else if (before_seen[slice]) begin
            sweep_phase[slice] = (sweep_phase[slice] - offset[slice] + 256) % 256;
            bench_note($sformatf("hazards: slice %0d sweep phase %0d, write at offset %0d is the first behind the visit",
                                 slice, sweep_phase[slice], offset[slice]));
            done[slice] = 1;
          end else begin
            bench_error($sformatf("sweep calibration: slice %0d nominated its line ahead of the earliest write", slice));
            done[slice] = 1;
            found = 0;
          end
        end
    end
    foreach (done[slice])
      if (!done[slice]) begin
        bench_error($sformatf("sweep calibration: no write landed right behind a visit in slice %0d", slice));
        found = 0;
      end
  endtask

  // DR-4 for every tracker entry and way of every slice: a host write in L0
  // right behind the visit that nominates its line. Each slice keeps three
  // target lines in each of 16 sets, about 16 visits apart, group g of set j in
  // way (j + g) % 8. Window w = 3r + g of round r nominates group g into entries
  // 16g to 16g+15, starting at set r, so that entry e meets way
  // (e + r + e / 16) % 8 and every entry meets every way in eight rounds.
  //
  // A window takes four sweep passes of its slice. The group is rewritten in
  // the first, which keeps it from nomination for one more visit. The
  // acknowledge of the group's page of the previous round frees its entries in
  // the second. The group is nominated in the third, each line with a write
  // right behind its visit, and the slice rests in the fourth. That acknowledge
  // must leave the sector written behind the previous nomination dirty, so the
  // next nomination of the line carries it in its page mask.
  //
  // Slice s runs one pass behind slice s-1, so one slice nominates at a time
  // and the DRAM read port takes a line about every 17 cycles. Every slice
  // takes 16 lookups or clears in each pass, which keeps the four sweeps in step.
  localparam int NOMINATION_SETS = 16;
  localparam int NOMINATION_GROUPS = TRACKER_ENTRIES / NOMINATION_SETS;
  localparam int NOMINATION_ROUNDS = 8;
  localparam int NOMINATION_WINDOWS = NOMINATION_ROUNDS * NOMINATION_GROUPS;
  localparam int NOMINATION_PASSES = 4 * NOMINATION_WINDOWS + 2;

  typedef enum int {
    PASS_REWRITE,
    PASS_ACK,
    PASS_NOMINATE,
    PASS_REST,
    PASS_DONE
  } pass_role_e;

  typedef struct {
    longint at;
    int     slice;
    int     window;
    bit     ack;
  } nomination_event_t;

  typedef struct {
    wab_request request;
    longint     earliest;
    longint     latest;
  } flexible_request_t;

  bit [7:0]          nomination_sets [4][NOMINATION_SETS];
  bit [29:0]         nomination_grid [4][NOMINATION_SETS][8];
  longint            nomination_visit [4][NOMINATION_WINDOWS][NOMINATION_SETS];
  wab_request        nomination_behind [4][NOMINATION_WINDOWS][NOMINATION_SETS];
  nomination_event_t nomination_events [$];
  flexible_request_t flexible_requests [$];
  bit                host_taken [longint];

  function automatic bit [29:0] nomination_line(int slice, int window, int index);
    int set_index;
    set_index = (index + window / NOMINATION_GROUPS) % NOMINATION_SETS;
    return nomination_grid[slice][set_index][(set_index + window % NOMINATION_GROUPS) % 8];
  endfunction

  function automatic bit [1:0] nomination_sector(int window);
    return 2'(window / NOMINATION_GROUPS);
  endfunction

  // Role of a sweep pass of a slice, the window it serves and its first set
  function automatic pass_role_e pass_role(int slice, int pass, output int window, output int first_set);
    int step;
    step = pass - slice;
    window = 0;
    first_set = 0;
    if (step < 0)
      return PASS_REST;
    window = step / 4;
    if (step % 4 == 3)
      window++;
    if (window >= NOMINATION_WINDOWS)
      return PASS_DONE;
    first_set = window / NOMINATION_GROUPS;
    case (step % 4)
      0: return PASS_REWRITE;
      1: return PASS_ACK;
      2: return PASS_NOMINATE;
      default: return PASS_REST;
    endcase
  endfunction

  // Host port plan: fixed requests first, then the others where the port is free
  function automatic bit host_port_free(longint at, bit write);
    return !host_taken.exists(at) && !(write && host_taken.exists(at + 1));
  endfunction

  function automatic void take_host_port(wab_request request, longint at);
    if (!host_port_free(at, request.write))
      bench_error($sformatf("planned requests meet on the host port at %0d", at));
    request.not_before = at;
    host_taken[at] = 1;
    if (request.write)
      host_taken[at + 1] = 1;
    timed_requests.push_back(request);
  endfunction

  function automatic void place_flexible_requests();
    flexible_requests.sort(entry) with (entry.earliest);
    foreach (flexible_requests[i]) begin
      longint at;
      at = flexible_requests[i].earliest;
      while (at <= flexible_requests[i].latest && !host_port_free(at, flexible_requests[i].request.write))
        at++;
      if (at > flexible_requests[i].latest)
        bench_error($sformatf("no room on the host port between %0d and %0d",
                              flexible_requests[i].earliest, flexible_requests[i].latest));
      else
        take_host_port(flexible_requests[i].request, at);
    end
    flexible_requests.delete();
    host_taken.delete();
  endfunction

  function automatic void flexible_request(wab_request request, longint earliest, longint latest);
    flexible_requests.push_back('{request: request, earliest: earliest, latest: latest});
  endfunction

  // Read miss that takes one lookup slot and changes nothing
  function automatic wab_request spare_read(int slice);
    return read_request(make_line(20'(rng.next()) | 20'h80000, 8'(rng.range(0, 255)), slice[1:0]), 2'd0);
  endfunction

  // Plan every window of every slice from the sweep phases
  function automatic void nomination_plan(longint start);
    longint cursor [4];
    longint slots [4];
    longint previous_last;
    nomination_events.delete();
    foreach (cursor[slice]) begin
      cursor[slice] = start;
      slots[slice] = slice_slots[slice];
    end
    previous_last = 0;
    for (int pass = 0; pass < NOMINATION_PASSES; pass++)
      for (int slice = 0; slice < 4; slice++) begin
        int window;
        int first_set;
        pass_role_e role;
        role = pass_role(slice, pass, window, first_set);
        if (role == PASS_DONE)
          continue;
        for (int index = 0; index < NOMINATION_SETS; index++) begin
          longint visit;
          visit = next_visit(slice, nomination_sets[slice][(first_set + index) % NOMINATION_SETS], cursor[slice], slots[slice]);
          cursor[slice] = visit + 1;
          case (role)
            PASS_NOMINATE: begin
              wab_request write;
              write = write_request(nomination_line(slice, window, index), nomination_sector(window));
              take_host_port(write, visit + 1);
              nomination_behind[slice][window][index] = write;
              nomination_visit[slice][window][index] = visit;
              slots[slice]++;
              cursor[slice] = visit + 2;
              if (index == 0 && visit < previous_last + 8)
                bench_error($sformatf("nomination entries: window %0d of slice %0d starts at %0d, before the last one ends",
                                      window, slice, visit));
              if (index == NOMINATION_SETS - 1) begin
                previous_last = visit;
                nomination_events.push_back('{at: visit + 300, slice: slice, window: window, ack: 0});
              end
            end
            PASS_REWRITE: begin
              flexible_request(write_request(nomination_line(slice, window, index), nomination_sector(window)), visit + 1, visit + 8);
              slots[slice]++;
              cursor[slice] = visit + 9;
            end
            PASS_ACK: begin
              if (window >= NOMINATION_GROUPS) begin
                if (index == 0) begin
                  nomination_events.push_back('{at: visit + 2, slice: slice, window: window - NOMINATION_GROUPS, ack: 1});
                  slots[slice] += NOMINATION_SETS;
                end
              end else begin
                flexible_request(spare_read(slice), visit + 1, visit + 8);
                slots[slice]++;
                cursor[slice] = visit + 9;
              end
            end
            default: begin
              flexible_request(spare_read(slice), visit + 1, visit + 8);
              slots[slice]++;
              cursor[slice] = visit + 9;
            end
          endcase
        end
      end
    place_flexible_requests();
    nomination_events.sort(entry) with (entry.at);
  endfunction

  // Page of a window: pages of each slice come in window order
  function automatic int window_page(int first_page, int slice, int window);
    int count;
    count = 0;
    for (int p = first_page; p < env.page_log.size(); p++)
      if (env.page_log[p].number[7:6] == slice) begin
        if (count == window)
          return p;
        count++;
      end
    return -1;
  endfunction

  // Check a window: writes taken as planned, every line nominated at its visit
  function automatic void check_window(int slice, int window);
    for (int index = 0; index < NOMINATION_SETS; index++) begin
      wab_request write;
      bit [29:0] line;
      int entry;
      write = nomination_behind[slice][window][index];
      line = nomination_line(slice, window, index);
      entry = NOMINATION_SETS * (window % NOMINATION_GROUPS) + index;
      if (write.accept_cycle != write.not_before)
        bench_error($sformatf("nomination entries: write for entry %0d of slice %0d taken at %0d, planned for %0d",
                              entry, slice, write.accept_cycle, write.not_before));
      else if (!read_between(line, nomination_visit[slice][window][index] - 20, nomination_visit[slice][window][index] + 300))
        bench_error($sformatf("nomination entries: %s (entry %0d of slice %0d) was not nominated at the visit ahead of its write",
                              model.line_text(line), entry, slice));
    end
  endfunction

  // Pages of a slice's windows, in entry order, each line with the sectors
  // written since its last nomination
  function automatic void check_window_pages(int first_page, int slice);
    for (int window = 0; window < NOMINATION_WINDOWS; window++) begin
      int p;
      p = window_page(first_page, slice, window);
      if (p < 0) begin
        bench_error($sformatf("nomination entries: no page for window %0d of slice %0d", window, slice));
        return;
      end
      if (env.page_log[p].count != NOMINATION_SETS)
        bench_error($sformatf("nomination entries: page 0x%02h of window %0d holds %0d lines, expected %0d",
                              env.page_log[p].number, window, env.page_log[p].count, NOMINATION_SETS));
      for (int index = 0; index < NOMINATION_SETS && index < env.page_log[p].count; index++) begin
        bit [29:0] line;
        bit [3:0] expected;
        int entry;
        line = nomination_line(slice, window, index);
        entry = NOMINATION_SETS * (window % NOMINATION_GROUPS) + index;
        expected = 4'b1 << nomination_sector(window);
        if (window >= NOMINATION_GROUPS)
          expected |= 4'b1 << nomination_sector(window - NOMINATION_GROUPS);
        if (env.page_log[p].line[index] != line)
          bench_error($sformatf("nomination entries: page line %0d of window %0d of slice %0d is %s, not the line of entry %0d",
                                index, window, slice, model.line_text(env.page_log[p].line[index]), entry));
        else if ((env.page_log[p].mask[index] & expected) != expected) begin
          int last_entry;
          last_entry = -1;
          for (int k = 0; k < NOMINATION_SETS; k++)
            if (window >= NOMINATION_GROUPS && nomination_line(slice, window - NOMINATION_GROUPS, k) == line)
              last_entry = NOMINATION_SETS * (window % NOMINATION_GROUPS) + k;
          bench_error($sformatf("nomination entries: %s has mask 0x%h in entry %0d, expected sectors 0x%h; the write right behind its nomination in entry %0d, way %0d, was lost",
                                model.line_text(line), env.page_log[p].mask[index], entry, expected,
                                last_entry, model.line_slot[line] % 8));
        end
      end
    end
  endfunction

  // Zones for a page every pass: free again the zones of pages sent long ago
  task automatic zone_recycle_loop();
    firmware_running = 1;
    firmware_stop = 0;
    while (!firmware_stop) begin
      bit [31:0] free;
      int freed;
      wait_cycles(200);
      if (firmware_stop)
        break;
      reg_read_unchecked(REG_ZONE_FREE, free);
      if (free >= 24)
        continue;
      freed = 0;
      for (int z = 0; z < 1024 && freed < 8; z++)
        if (model.zone_known[z] && !model.zone_free[z] && model.zone_alloc_cycle[z] >= 0
            && model.zone_alloc_cycle[z] + 4000 < longint'(cycle)) begin
          reg_write_task(REG_ZONE_FREE, 32'(z));
          freed++;
        end
      if (freed == 0)
        load_zones(8);
    end
    firmware_running = 0;
  endtask

  // L3 forwarding: a sweep visit two lookup slots behind the visit of the other
  // set of its tag row takes the row from L3, and a host read between the two
  // keeps L2 on another row. The visit finds a line at age 2 with the threshold
  // at 2 and must nominate it. This runs in every odd grid set of every slice,
  // with way 0 to 7 in turn, one slice a sweep so that the reads never meet.
  task automatic hazard_row_third();
    bit [29:0] lines [$];
    longint    third [$];
    longint    start;
    bench_note("hazards: sweep visits that take their tag row from L3");
    set_threshold(2);
    env.ack_manual = 1;
    start = longint'(cycle) + 40;
    for (int slice = 0; slice < 4; slice++) begin
      longint cursor;
      longint slots;
      longint written [$];
      int sets [$];
      cursor = start + 300 * slice;
      slots = slice_slots[slice];

      // Write one line of each odd set after its visit
      for (int j = 0; j < NOMINATION_SETS; j++)
        if (nomination_sets[slice][j][0]) begin
          longint visit;
          visit = next_visit(slice, nomination_sets[slice][j], cursor, slots);
          lines.push_back(nomination_grid[slice][j][sets.size() % 8]);
          flexible_request(write_request(lines[lines.size() - 1], 2'd1), visit + 1, visit + 8);
          slots++;
          cursor = visit + 9;
          sets.push_back(j);
          written.push_back(visit);
        end

      // Read one slot behind the visit of the even set, right ahead of the third visit
      foreach (sets[k]) begin
        bit [7:0] set;
        longint even_visit;
        longint visit;
        set = nomination_sets[slice][sets[k]];
        if (k == 0)
          for (int pass = 0; pass < 2; pass++)
            cursor = next_visit(slice, set, cursor, slots) + 1;
        even_visit = next_visit(slice, set - 8'd1, cursor, slots);
        take_host_port(read_request(make_line(20'(rng.next()) | 20'h80000, set + 8'd64, slice[1:0]), 2'd0), even_visit + 1);
        slots++;
        visit = next_visit(slice, set, even_visit + 2, slots);
        if (visit != even_visit + 2 || visit - written[k] < 3 * 256 || visit - written[k] > 3 * 256 + 60)
          bench_error($sformatf("row from L3: visit of set %0d at %0d is not the third after %0d, right behind set %0d at %0d",
                                set, visit, written[k], set - 8'd1, even_visit));
        third.push_back(visit);
        cursor = visit + 1;
      end
    end
    place_flexible_requests();
    push_timed_requests();
    while (longint'(cycle) < third[third.size() - 1] + 300)
      @(posedge clk);
    wait_idle(2000, "row from L3");
    foreach (lines[i])
      if (!read_between(lines[i], third[i] - 4, third[i] + 300))
        bench_error($sformatf("row from L3: %s in way %0d at age 2 was not nominated by the visit at %0d",
                              model.line_text(lines[i]), model.line_slot[lines[i]] % 8, third[i]));
    bench_note($sformatf("hazards: %0d visits took their row from L3", lines.size()));
    env.ack_manual = 0;
    env.release_all_acks(longint'(cycle) + 2);
    set_threshold(1);
    wait_clean(2000, "row from L3");
  endtask

  task automatic hazard_nomination_entries();
    bit [29:0]  calibration_line [4];
    int         first_page;
    bit [31:0]  value;
    bit         found;
    int         errors_before;

    bench_note("hazards: writes right behind the nomination of their line, every tracker entry and way of every slice");
    env.defaults();
    set_threshold(1);
    fork
      zone_recycle_loop();
    join_none

    env.ack_manual = 1;
    first_page = env.page_log.size();
    sweep_calibrate(found, calibration_line);
    env.ack_manual = 0;
    env.release_all_acks(longint'(cycle) + 2);
    if (!found) begin
      stop_firmware();
      return;
    end
    wait_clean(6000, "sweep calibration");

    // The last calibration write in each slice came right behind the nomination
    foreach (calibration_line[slice]) begin
      int sent;
      sent = 0;
      for (int p = first_page; p < env.page_log.size(); p++)
        for (int i = 0; i < env.page_log[p].count; i++)
          if (env.page_log[p].line[i] == calibration_line[slice] && env.page_log[p].mask[i][0])
            sent++;
      if (sent < 2)
        bench_error($sformatf("nomination entries: %s, written right behind its nomination, was not destaged again",
                              model.line_text(calibration_line[slice])));
    end

    // Empty sets about 16 visits apart, odd and even in turn
    for (int slice = 0; slice < 4; slice++)
      for (int j = 0; j < NOMINATION_SETS; j++) begin
        bit found_set;
        found_set = 0;
        for (int offset = 0; offset < 10 && !found_set; offset++) begin
          bit [7:0] set;
          set = set_at(slice, longint'(cycle) + 16 * j + offset, slice_slots[slice]);
          found_set = set[0] == j[0];
          for (int way = 0; way < 8; way++)
            if (model.slot_valid[{slice[1:0], set, way[2:0]}])
              found_set = 0;
          nomination_sets[slice][j] = set;
        end
        if (!found_set)
          bench_error($sformatf("nomination entries: no empty set near position %0d of slice %0d", 16 * j, slice));
      end

    // Clean lines in the ways up to the last target way, in all eight ways of odd sets
    for (int j = 0; j < NOMINATION_SETS; j++)
      for (int way = 0; way < 8; way++)
        for (int slice = 0; slice < 4; slice++)
          if (j % 2 == 1 || j % 8 > 5 || way <= j % 8 + NOMINATION_GROUPS - 1) begin
            nomination_grid[slice][j][way] = make_line(20'(rng.next()), nomination_sets[slice][j], slice[1:0]);
            push_write(nomination_grid[slice][j][way], 2'(way % 4));
          end
    wait_idle(6000, "nomination entries lines");
    wait_clean(20000, "nomination entries lines");
    for (int slice = 0; slice < 4; slice++)
      for (int j = 0; j < NOMINATION_SETS; j++)
        for (int way = 0; way < 8; way++)
          if ((j % 2 == 1 || j % 8 > 5 || way <= j % 8 + NOMINATION_GROUPS - 1)
              && (!model.line_slot.exists(nomination_grid[slice][j][way])
                  || model.line_slot[nomination_grid[slice][j][way]] % 8 != way))
            bench_error($sformatf("nomination entries: %s is not in way %0d", model.line_text(nomination_grid[slice][j][way]), way));
    hazard_row_third();

    // Every window planned ahead, acknowledges held until their pass
    errors_before = error_count;
    env.ack_manual = 1;
    first_page = env.page_log.size();
    nomination_plan(longint'(cycle) + 60);
    push_timed_requests();
    foreach (nomination_events[i]) begin
      while (longint'(cycle) < nomination_events[i].at - 6)
        @(posedge clk);
      if (nomination_events[i].ack) begin
        int p;
        p = window_page(first_page, nomination_events[i].slice, nomination_events[i].window);
        if (p < 0 || !env.release_ack(env.page_log[p].number, nomination_events[i].at))
          bench_error($sformatf("nomination entries: page of window %0d of slice %0d not held at %0d",
                                nomination_events[i].window, nomination_events[i].slice, nomination_events[i].at));
      end else begin
        while (longint'(cycle) < nomination_events[i].at)
          @(posedge clk);
        check_window(nomination_events[i].slice, nomination_events[i].window);
        if (nomination_events[i].window % NOMINATION_GROUPS == NOMINATION_GROUPS - 1)
          bench_note($sformatf("hazards: slice %0d, round %0d, %0d lines written right behind their nomination%s",
                               nomination_events[i].slice, nomination_events[i].window / NOMINATION_GROUPS, TRACKER_ENTRIES,
                               error_count == errors_before ? "" : ", with errors"));
      end
    end
    wait_idle(2000, "nomination entries writes");
    for (int slice = 0; slice < 4; slice++) begin
      longint start;
      start = longint'(cycle);
      while (window_page(first_page, slice, NOMINATION_WINDOWS - 1) < 0 && longint'(cycle) < start + 3000)
        @(posedge clk);
      check_window_pages(first_page, slice);
    end

    // The last acknowledges keep every sector written behind the nomination dirty
    first_page = env.page_log.size();
    env.ack_manual = 0;
    env.release_all_acks(longint'(cycle) + 2);
    wait_cycles(ACK_SETTLE_CYCLES + 40);
    reg_read_unchecked(REG_DIRTY_LINES, value);
    if (value != 32'(4 * TRACKER_ENTRIES))
      bench_error($sformatf("nomination entries: DIRTY_LINES %0d after the acknowledges, expected %0d",
                            value, 4 * TRACKER_ENTRIES));
    wait_clean(12000, "nomination entries");
    for (int slice = 0; slice < 4; slice++)
      for (int window = NOMINATION_WINDOWS - NOMINATION_GROUPS; window < NOMINATION_WINDOWS; window++)
        for (int index = 0; index < NOMINATION_SETS; index++) begin
          bit [29:0] line;
          bit again;
          line = nomination_line(slice, window, index);
          again = 0;
          for (int p = first_page; p < env.page_log.size(); p++)
            for (int i = 0; i < env.page_log[p].count; i++)
              if (env.page_log[p].line[i] == line && env.page_log[p].mask[i][nomination_sector(window)])
                again = 1;
          if (!again)
            bench_error($sformatf("nomination entries: %s in entry %0d, way %0d of slice %0d, written right behind its nomination, was not destaged again",
                                  model.line_text(line), NOMINATION_SETS * (window % NOMINATION_GROUPS) + index,
                                  model.line_slot[line] % 8, slice));
        end
    bench_note($sformatf("hazards: %0d windows of %0d lines in each slice%s", NOMINATION_WINDOWS, NOMINATION_SETS,
                         error_count == errors_before ? "" : ", with errors"));
    stop_firmware();
  endtask

  task automatic test_hazards();
    watchdog_cycles = 150000;
    startup(40, 7);
    hazard_rows();
    hazard_nomination();
    hazard_read_hit();
    hazard_write_with_ack();
    drain("hazards");
    hazard_tracker_fill();
    hazard_nomination_entries();
    drain("nomination entries");
  endtask

  // DR-2: nine writes to one set, the ninth held until an acknowledge frees a way
  task automatic full_set(bit [1:0] slice, bit [7:0] set);
    bit [29:0] lines [$];
    wab_request ninth;
    int acked;
    bench_note($sformatf("full set: nine lines to slice %0d set %0d", slice, set));
    for (int k = 0; k < 9; k++)
      lines.push_back(line_of(38'(k) * 38'h40000 + {20'b0, set, slice, 8'b0} + 38'h10_0000_0000));
    for (int k = 0; k < 8; k++)
      push_write(lines[k], 2'(k % 4));
    wait_idle(2000, "eight ways");
    acked = model.pages_acked;
    ninth = write_request(lines[8], 2'd1);
    env.push(ninth);
    for (int k = 0; k < 6; k++)
      push_read(make_line(20'(rng.next()), 8'(k), 2'(k % 4)), 2'd0);
    wait_cycles(300);
    if (ninth.dram_beats != 0)
      bench_error("full set: the ninth write was not held");
    set_threshold(2);
    wait_idle(30000, "full set");
    if (model.pages_acked == acked)
      bench_error("full set: the ninth write completed without an acknowledge");

    // Every way of the set reaches the threshold, the last way too
    for (int k = 0; k < 8; k++)
      wait_for_page(lines[k], 3000);
    push_read(lines[8], 2'd1);
    wait_idle(2000, "full set read");
  endtask

  // Held write staged while a destage read of its set waits for DRAM (protocol model case)
  task automatic read_waits_on_set(bit [1:0] slice, bit [7:0] set);
    bit [29:0] lines [$];
    bit [29:0] line_a;
    bit [29:0] line_b;
    bit [29:0] line_c;
    wab_request held;
    longint start;
    bench_note($sformatf("full set: held write behind a waiting destage read, slice %0d set %0d", slice, set));
    for (int k = 0; k < 6; k++) begin
      lines.push_back(make_line(20'(rng.next()), set, slice));
      push_write(lines[k], 2'(k % 4));
    end
    line_a = make_line(20'(rng.next()), set, slice);
    line_b = make_line(20'(rng.next()), set, slice);
    line_c = make_line(20'(rng.next()), set, slice);
    wait_idle(2000, "six ways");
    env.rd_hold = 1;
    set_threshold(1);
    push_write(line_a, 2'd1);
    wait_idle(2000, "line A");
    start = longint'(cycle);
    while (!dram_rd_valid && longint'(cycle) < start + 3000)
      @(posedge clk);
    wait_cycles(600);
    push_read(line_a, 2'd1);
    wait_idle(2000, "read of line A");
    push_write(line_c, 2'd0);
    wait_idle(2000, "line C");
    held = write_request(line_b, 2'd0);
    env.push(held);
    wait_cycles(300);
    if (held.dram_beats != 0)
      bench_error("read waits on set: the write of line B was not held");
    env.rd_hold = 0;
    wait_idle(30000, "read waits on set");
  endtask

  // Oldest line first for every pair of ways. Seven sets of each slice hold
  // a line in every way, and set j takes the pairs of round-robin matching j
  // of the eight ways, one pair a round. In each round the higher way of the
  // pair is written one sweep pass ahead of the lower, both reach the
  // threshold at one visit, and that visit must nominate the higher way
  // alone, the lower at its next visit.
  localparam int PAIR_SETS = 7;

  bit [29:0] pair_lines [4][PAIR_SETS][$];

  function automatic void pair_of_ways(int set_index, int round, output int low, output int high);
    int a;
    int b;
    if (round == 0) begin
      a = 7;
      b = set_index;
    end else begin
      a = (set_index + round) % 7;
      b = (set_index + 7 - round) % 7;
    end
    low = a < b ? a : b;
    high = a < b ? b : a;
  endfunction

  task automatic pair_lines_write();
    for (int slice = 0; slice < 4; slice++)
      for (int j = 0; j < PAIR_SETS; j++) begin
        pair_lines[slice][j].delete();
        for (int k = 0; k < 8; k++) begin
          bit [29:0] line;
          line = make_line(20'(rng.next()), 8'(100 + j), slice[1:0]);
          pair_lines[slice][j].push_back(line);
          push_write(line, 2'(k % 4));
        end
      end
  endtask

  task automatic oldest_of_pairs();
    bit [29:0] by_way [4][PAIR_SETS][8];
    bit [31:0] value;
    longint start;
    int checked;

    bench_note("full set: the older of two dirty lines first, for every pair of ways in every slice");
    for (int slice = 0; slice < 4; slice++)
      for (int j = 0; j < PAIR_SETS; j++) begin
        bit [7:0] seen;
        seen = '0;
        foreach (pair_lines[slice][j][k]) begin
          bit [29:0] line;
          line = pair_lines[slice][j][k];
          if (model.line_slot.exists(line)) begin
            by_way[slice][j][model.line_slot[line] % 8] = line;
            seen[model.line_slot[line] % 8] = 1'b1;
          end
        end
        if (seen != 8'hFF) begin
          bench_error($sformatf("oldest first: set %0d of slice %0d holds ways 0x%02h, not all eight", 100 + j, slice, seen));
          return;
        end
      end
    reg_read_unchecked(REG_ZONE_FREE, value);
    if (value < 20)
      load_zones(20 - int'(value));
    set_threshold(7);
    checked = 0;
    for (int round = 0; round < 4; round++) begin
      // The higher way first, the lower one sweep pass later
      for (int order = 0; order < 2; order++) begin
        for (int slice = 0; slice < 4; slice++)
          for (int j = 0; j < PAIR_SETS; j++) begin
            int low;
            int high;
            pair_of_ways(j, round, low, high);
            push_write(by_way[slice][j][order == 0 ? high : low], 2'(round));
          end
        wait_idle(2000, "oldest first writes");
        wait_cycles(300);
      end
      start = longint'(cycle);
      set_threshold(1);
      for (int slice = 0; slice < 4; slice++)
        for (int j = 0; j < PAIR_SETS; j++) begin
          int low;
          int high;
          bit [29:0] older;
          bit [29:0] younger;
          pair_of_ways(j, round, low, high);
          older = by_way[slice][j][high];
          younger = by_way[slice][j][low];
          while (!(read_between(older, start, start + 2000) && read_between(younger, start, start + 2000))
                 && longint'(cycle) < start + 2000)
            @(posedge clk);
          if (!read_between(older, start, start + 2000) || !read_between(younger, start, start + 2000))
            bench_error($sformatf("oldest first: ways %0d and %0d of set %0d in slice %0d were not both destaged",
                                  high, low, 100 + j, slice));
          else if (model.slot_read_cycle[model.line_slot[older]] + 200 > model.slot_read_cycle[model.line_slot[younger]])
            bench_error($sformatf("oldest first: way %0d of set %0d in slice %0d was read at %0d, the younger way %0d at %0d, not a visit later",
                                  high, 100 + j, slice, model.slot_read_cycle[model.line_slot[older]], low,
                                  model.slot_read_cycle[model.line_slot[younger]]));
          else
            checked++;
        end
      set_threshold(7);
    end
    bench_note($sformatf("full set: %0d pairs nominated oldest first", checked));
  endtask

  task automatic test_fullset();
    watchdog_cycles = 120000;
    startup(24, 7);
    pair_lines_write();
    full_set(2'd2, 8'd77);
    drain("full set");
    oldest_of_pairs();
    read_waits_on_set(2'd3, 8'd150);
    drain("read waits on set");
  endtask

  // Threshold 0 with 20 dirty lines in one slice
  task automatic test_flush();
    bit [29:0] lines [$];
    int pages_before;
    int total;
    int largest;
    watchdog_cycles = 200000;
    startup(24, 7);
    for (int i = 0; i < 20; i++) begin
      lines.push_back(make_line(20'(rng.next()), 8'(i * 11 + 3), 2'd1));
      push_write(lines[i], 2'(i % 4));
      if (i % 3 == 0)
        push_write(lines[i], 2'((i + 1) % 4));
      push_read(lines[i], 2'(i % 4));
    end
    wait_idle(4000, "flush lines");
    pages_before = env.page_log.size();
    drain("flush");
    total = 0;
    largest = 0;
    for (int i = pages_before; i < env.page_log.size(); i++) begin
      total += env.page_log[i].count;
      if (env.page_log[i].count > largest)
        largest = env.page_log[i].count;
      bench_note($sformatf("flush page 0x%02h: %0d lines, zone %0d", env.page_log[i].number, env.page_log[i].count, env.page_log[i].zone));
    end
    if (total != 20)
      bench_error($sformatf("flush: %0d lines destaged, expected 20", total));
    if (largest != 16)
      bench_error($sformatf("flush: largest page holds %0d lines, expected a full page of 16", largest));
    read_back(lines);
    page_sequence_run();
  endtask

  // Send 48 full pages from slice 2, so that every page number up to 0xAF goes
  // out and each acknowledge must find its own page
  task automatic page_sequence_run();
    int slice_pages;
    longint start;
    bench_note("flush: 48 pages from slice 2");
    env.defaults();
    set_threshold(0);
    fork
      firmware_loop();
    join_none
    for (int n = 0; n < 48 * 16; n++) begin
      while (env.host_queue.size() >= 8)
        @(posedge clk);
      push_write(make_line(20'(rng.next()), 8'(n), 2'd2), 2'(n % 4));
    end
    wait_idle(20000, "slice 2 pages");
    start = longint'(cycle);
    slice_pages = 0;
    while (slice_pages < 48 && longint'(cycle) < start + 60000) begin
      wait_cycles(100);
      slice_pages = 0;
      foreach (env.page_log[i])
        if (env.page_log[i].number[7:6] == 2'd2)
          slice_pages++;
    end
    if (slice_pages < 48)
      bench_error($sformatf("flush: only %0d pages from slice 2", slice_pages));
    stop_firmware();
    drain("slice 2 pages");
  endtask

  // Core reset alone, in mid-traffic, with reads, credits and acknowledges outstanding
  task automatic core_reset_case(int length);
    bit [31:0] value;
    bit done;
    longint start;
    longint request_edge;
    realtime raise_at;
    wab_request first;
    bench_note($sformatf("core reset: %0d-cycle pulse in mid-traffic", length));
    env.busy_ports();
    env.read_latency_min = 30;
    env.read_latency_max = 60;
    env.credit_delay_min = 20;
    env.credit_delay_max = 60;
    env.ack_delay_min = 150;
    env.ack_delay_max = 400;
    traffic_stop = 0;
    fork
      random_traffic(100000, 70);
    join_none
    start = longint'(cycle);
    while (!(env.dram_reads_pending > 0 && env.credits_due > 0 && model.pages_out.size() > 0)
           && longint'(cycle) < start + 20000)
      @(posedge clk);
    if (longint'(cycle) >= start + 20000)
      bench_error("core reset: never had a read, credits and an acknowledge outstanding together");
    else
      bench_note($sformatf("core reset: %0d DRAM reads, %0d credits, %0d pages outstanding",
                           env.dram_reads_pending, env.credits_due + env.credits_owed, model.pages_out.size()));

    // Raise a CONTROL read at a reg_clk edge and let rst_n fall in the clk
    // cycle before it. The request then reaches the core within one reg_clk
    // period of the fall, while the core is held in reset, at any clk period.
    reset_request = new(1'b0, REG_CONTROL, '0, 1'b1);
    request_edge = reg_access_edge(longint'(cycle), raise_at);
    fork
      reg_raise_at(reset_request, raise_at);
    join_none
    while ($realtime + 1.5 * period_ns < raise_at)
      @(posedge clk);
    first = write_request(make_line(20'(rng.next()), 8'd9, 2'd0), 2'd0);
    pulse_core_reset(length, first);
    while (traffic_running)
      @(posedge clk);
    env.defaults();
    wait_ready(1000);
    wait_idle(1000, "first request after reset");
    env.offer_in_reset = 0;
    if (first.accept_cycle != ready_edge)
      bench_error($sformatf("first request taken at %0d, ready rose at %0d", first.accept_cycle, ready_edge));

    // The core takes a request two edges after its request edge, and is in
    // reset from the third edge after rst_n is seen low until 18 edges after
    // it is seen high
    if (request_edge + 2 < fall_edge + 3 || request_edge + 2 > rise_edge + 18)
      bench_error($sformatf("core reset: the CONTROL read reached the core at edge %0d, outside the reset from %0d to %0d",
                            request_edge + 2, fall_edge + 3, rise_edge + 18));
    while (!reset_request.finished)
      @(posedge clk);
    if (!reset_request.done || reset_request.rdata != CONTROL_RESET)
      bench_error($sformatf("CONTROL read across the core reset gave 0x%08h", reset_request.rdata));
    if (reset_request.finish_cycle < env.reset_rise_cycle + 16)
      bench_error("register access made during the core reset was acknowledged before the reset ended");

    // Credits offered during the reset are not counted: the block holds what
    // the media controller has returned since
    reg_read_unchecked(REG_CREDITS, value);
    if (value != 32'(env.credits_held))
      bench_error($sformatf("CREDITS %0d after the core reset, %0d returned since", value, env.credits_held));
  endtask

  task automatic test_core_reset();
    watchdog_cycles = 150000;
    startup(24, 1);
    build_pool(64);
    core_reset_case(1);
    startup(8, 1);
    core_reset_case(2);
    startup(8, 1);
    core_reset_case(24);
    startup(24, 2);
    traffic_stop = 0;
    env.busy_ports();
    fork
      firmware_loop();
    join_none
    random_traffic(600, 60);
    stop_firmware();
    drain("core reset");
  endtask

  // Register reset alone, in mid-access, with core traffic running
  task automatic test_reg_reset();
    bit [31:0] value;
    bit [31:0] previous;
    wab_reg_request cut;
    wab_reg_request first;
    watchdog_cycles = 150000;
    startup(32, 2);
    build_pool(64);
    env.busy_ports();
    traffic_stop = 0;
    fork
      random_traffic(3000, 60);
    join_none
    for (int round = 0; round < 8; round++) begin
      bit write;
      write = round % 2 == 0;
      reg_read_task(REG_CONTROL, previous);
      // Reset in mid-access, then an access at the edge that ends it
      cut = new(write, write ? REG_CONTROL : REG_ID, 32'(round % 4), 1'b1);
      first = new(1'b0, REG_ID, '0, 1'b1);
      env.reg_reset_after = 1 + round % 4;
      env.reg_reset_length = 1 + round % 3;
      env.reg_queue.push_back(cut);
      env.reg_queue.push_back(first);
      while (!first.finished)
        @(posedge reg_clk);
      if (cut.done)
        bench_note("register reset came after the access had ended");
      if (!first.done || first.rdata != ID_VALUE)
        bench_error($sformatf("first access after the register reset read 0x%08h", first.rdata));
      if (first.start_cycle != env.reg_release_cycle)
        bench_error($sformatf("first access after the register reset raised reg_req at %0d, the reset ended at %0d",
                              first.start_cycle, env.reg_release_cycle));
      reg_read_unchecked(REG_CONTROL, value);
      if (value != previous && !(write && value == 32'(round % 4)))
        bench_error($sformatf("CONTROL 0x%08h after a cut write, neither old nor new", value));
      model.threshold = value[2:0];
      top_up_zones();
      wait_cycles(rng.range(50, 400));
    end

    // A write raised in the middle of a longer reset waits for its end
    for (int round = 0; round < 2; round++) begin
      wab_reg_request held;
      bit [31:0] wdata;
      wdata = 32'(round == 0 ? 5 : 2);
      held = new(1'b1, REG_CONTROL, wdata, 1'b1);
      env.reg_offer = held;
      env.reg_reset_after = 1;
      env.reg_reset_length = 6 + round;
      cut = new(1'b0, REG_ID, '0, 1'b1);
      env.reg_queue.push_back(cut);
      while (!held.finished)
        @(posedge reg_clk);
      if (!held.done)
        bench_error("write raised during the register reset was not served after it");
      reg_read_unchecked(REG_CONTROL, value);
      if (value != wdata)
        bench_error($sformatf("CONTROL 0x%08h after a write held through the register reset, expected 0x%08h", value, wdata));
      model.threshold = value[2:0];
      wait_cycles(rng.range(50, 400));
    end
    while (traffic_running) begin
      wait_cycles(1500);
      top_up_zones();
    end
    drain("register reset");
  endtask

  // Pages wait for credits and for free zones
  task automatic test_credits();
    bit [31:0] value;
    bit [29:0] lines [$];
    longint start;
    watchdog_cycles = 150000;
    env.initial_credits = 0;
    startup(0, 7);
    for (int i = 0; i < 24; i++) begin
      lines.push_back(make_line(20'(rng.next()), 8'(i * 7), 2'(i % 4)));
      push_write(lines[i], 2'(i % 4));
    end
    wait_idle(4000, "credit lines");
    set_threshold(0);

    // No credit and no zone
    wait_cycles(2000);
    if (model.pages_sent != 0)
      bench_error("a page went out with no credit and no free zone");
    reg_read_unchecked(REG_CREDITS, value);
    if (value != 0)
      bench_error($sformatf("CREDITS %0d with none returned", value));
    reg_read_unchecked(REG_DIRTY_LINES, value);
    if (value != 24)
      bench_error($sformatf("DIRTY_LINES %0d while pages wait, expected 24", value));

    // Credits but still no zone
    env.credits_owed = 64;
    wait_cycles(1500);
    reg_read_unchecked(REG_CREDITS, value);
    if (value != 64)
      bench_error($sformatf("CREDITS %0d after 64 returned", value));
    if (model.pages_sent != 0)
      bench_error("a page went out with no free zone");

    // One zone: one page
    load_zones(1);
    start = longint'(cycle);
    while (model.pages_sent == 0 && longint'(cycle) < start + 3000)
      @(posedge clk);
    wait_cycles(1500);
    if (model.pages_sent != 1)
      bench_error($sformatf("%0d pages sent with one zone freed", model.pages_sent));

    // Zones but no credit: a page stops where its credits run out
    env.credit_hold = 1;
    load_zones(3);
    wait_cycles(1500);
    reg_read_unchecked(REG_CREDITS, value);
    if (value != 32'(env.credits_held))
      bench_error($sformatf("CREDITS %0d, %0d held", value, env.credits_held));
    env.credit_hold = 0;

    // Zones freed while pages wait for the allocator
    for (int i = 0; i < 6; i++) begin
      load_zones(1);
      wait_cycles(rng.range(0, 300));
    end
    drain("credits");
  endtask

  // Every register, reset values, access types and the band order
  task automatic test_registers();
    bit [31:0] value;
    bit [31:0] expected;
    bit [11:0] listed [16];
    bit [11:0] unlisted [6];
    int zones [8];
    int counts [8];
    int band_order [8];
    bit [29:0] line;
    int order [$];
    watchdog_cycles = 150000;
    listed = '{REG_ID, REG_CONTROL, REG_STATUS, REG_DIRTY_LINES, REG_PAGES_SENT, REG_PAGES_ACKED, REG_CREDITS,
               REG_ZONE_WAITS, REG_ZONE_FREE, REG_ZONE_INDEX, REG_ZONE_COUNT, REG_LAST_ZONE, REG_BAND_LIMIT1,
               REG_BAND_LIMIT2, REG_BAND_LIMIT3, REG_ZONE_STATE};
    unlisted = '{12'h040, 12'h044, 12'h0FC, 12'h100, 12'h800, 12'hFFC};
    zones = '{5, 3, 9, 7, 2, 1000, 4, 600};
    counts = '{25, 35, 5, 10, 9, 31, 19, 29};
    band_order = '{2, 9, 4, 7, 5, 600, 3, 1000};
    wait_ready(2000);
    while (env.credits_owed > 0)
      @(posedge clk);
    wait_cycles(20);

    // Reset values
    bench_note("registers: reset values");
    foreach (listed[i]) begin
      if (listed[i] == REG_ZONE_COUNT)
        continue;
      reg_read_unchecked(listed[i], value);
      case (listed[i])
        REG_ID: expected = ID_VALUE;
        REG_CONTROL: expected = CONTROL_RESET;
        REG_STATUS: expected = 32'h0000_00F1;
        REG_CREDITS: expected = 32'd64;
        REG_BAND_LIMIT1, REG_BAND_LIMIT2, REG_BAND_LIMIT3: expected = 32'hFFFF_FFFF;
        default: expected = 32'h0;
      endcase
      if (value !== expected)
        bench_error($sformatf("register 0x%03h resets to 0x%08h, expected 0x%08h", listed[i], value, expected));
    end

    // Unlisted addresses and ignored address bits
    bench_note("registers: unlisted addresses and byte offsets");
    foreach (unlisted[i]) begin
      bit [11:0] address;
      address = unlisted[i];
      reg_write_task(address, 32'hA5A5_5A5A);
      reg_read_unchecked(address, value);
      if (value != 0)
        bench_error($sformatf("unlisted register 0x%03h reads 0x%08h", address, value));
    end
    reg_read_unchecked(12'h001, value);
    if (value != ID_VALUE)
      bench_error($sformatf("address 0x001 reads 0x%08h, expected the ID", value));
    reg_read_unchecked(12'h007, value);
    if (value != CONTROL_RESET)
      bench_error($sformatf("address 0x007 reads 0x%08h, expected CONTROL", value));

    // Read-only registers ignore writes
    bench_note("registers: access types");
    foreach (listed[i]) begin
      if (listed[i] inside {REG_ID, REG_STATUS, REG_DIRTY_LINES, REG_PAGES_SENT, REG_PAGES_ACKED, REG_CREDITS,
                            REG_ZONE_WAITS, REG_LAST_ZONE, REG_ZONE_STATE}) begin
        reg_read_unchecked(listed[i], expected);
        reg_write_task(listed[i], ~expected);
        reg_read_unchecked(listed[i], value);
        if (value != expected)
          bench_error($sformatf("read-only register 0x%03h changed from 0x%08h to 0x%08h", listed[i], expected, value));
      end
    end
    reg_write_task(REG_CONTROL, 32'hFFFF_FFFF);
    reg_read_task(REG_CONTROL, value);
    reg_write_task(REG_CONTROL, 32'h0000_0005);
    reg_read_task(REG_CONTROL, value);
    reg_write_task(REG_ZONE_INDEX, 32'hFFFF_FFFF);
    reg_read_task(REG_ZONE_INDEX, value);
    reg_read_task(REG_ZONE_STATE, value);
    reg_write_task(REG_ZONE_INDEX, 32'h0000_0155);
    reg_read_task(REG_ZONE_INDEX, value);
    for (int b = 0; b < 3; b++) begin
      reg_write_task(REG_BAND_LIMIT1 + 12'(4 * b), 32'h8000_0001 + 32'(b));
      reg_read_task(REG_BAND_LIMIT1 + 12'(4 * b), value);
    end
    reg_write_task(REG_ZONE_INDEX, 32'd77);
    reg_write_task(REG_ZONE_COUNT, 32'h1234_5678);
    reg_read_task(REG_ZONE_COUNT, value);
    reg_read_task(REG_ZONE_STATE, value);

    // Band order: limits 10, 20, 30 and zones loaded out of order
    bench_note("registers: zone bands and allocation order");
    reg_write_task(REG_BAND_LIMIT1, 32'd10);
    reg_write_task(REG_BAND_LIMIT2, 32'd20);
    reg_write_task(REG_BAND_LIMIT3, 32'd30);
    foreach (zones[i]) begin
      reg_write_task(REG_ZONE_INDEX, 32'(zones[i]));
      reg_write_task(REG_ZONE_COUNT, 32'(counts[i]));
      reg_read_task(REG_ZONE_STATE, value);
    end
    // A changed limit leaves banded zones where they are
    reg_write_task(REG_BAND_LIMIT1, 32'd0);
    foreach (zones[i]) begin
      reg_write_task(REG_ZONE_FREE, 32'(zones[i]));
      reg_write_task(REG_ZONE_INDEX, 32'(zones[i]));
      reg_read_task(REG_ZONE_STATE, value);
    end
    reg_write_task(REG_BAND_LIMIT1, 32'd10);
    reg_read_task(REG_ZONE_FREE, value);

    // One page at a time, each to the next zone in band order
    set_threshold(0);
    for (int p = 0; p < 8; p++) begin
      int previous;
      previous = model.pages_acked;
      line = make_line(20'(rng.next()), 8'(p * 3), 2'(p % 4));
      push_write(line, 2'(p % 4));
      wait_idle(2000, "band order");
      while (model.pages_acked == previous && cycle < test_start_cycle + watchdog_cycles - 2000)
        @(posedge clk);
      order.push_back(int'(model.last_zone));
      reg_read_task(REG_LAST_ZONE, value);
      reg_read_task(REG_ZONE_FREE, value);
      reg_write_task(REG_ZONE_INDEX, 32'(model.last_zone));
      reg_read_task(REG_ZONE_STATE, value);
      reg_read_task(REG_ZONE_COUNT, value);
    end
    bench_note($sformatf("registers: zones taken in order %p", order));
    foreach (band_order[i])
      if (order.size() != 8 || order[i] != band_order[i])
        bench_error($sformatf("zones taken in order %p, expected band order %p", order, band_order));

    // An acknowledge of a page not outstanding is ignored. With no page
    // outstanding, every page number is acknowledged in two cycles in a row,
    // those of the pages just acknowledged among them.
    begin
      bit [31:0] acked;
      longint start;
      start = longint'(cycle);
      while (model.pages_out.size() > 0 && longint'(cycle) < start + 2000)
        @(posedge clk);
      wait_cycles(20);
      reg_read_unchecked(REG_PAGES_ACKED, acked);
      for (int page = 0; page < 256; page++)
        for (int again = 0; again < 2; again++)
          env.ack_release.push_back('{number: 8'(page), due: longint'(cycle) + 2 + 2 * page + again});
      wait_cycles(600);
      reg_read_unchecked(REG_PAGES_ACKED, value);
      if (value != acked)
        bench_error($sformatf("PAGES_ACKED went from %0d to %0d with acknowledges of pages not outstanding", acked, value));
    end

    // Status, counters and credits when idle
    drain("registers");
    reg_read_unchecked(REG_STATUS, value);
    if (value != 32'h0000_00F1)
      bench_error($sformatf("STATUS 0x%08h", value));
  endtask

  // STATUS and ZONE_WAITS of a running core
  task automatic check_zone_wait(string where, bit waiting, int unsigned waits);
    bit [31:0] status;
    bit [31:0] count;
    reg_read_unchecked(REG_STATUS, status);
    reg_read_unchecked(REG_ZONE_WAITS, count);
    bench_note($sformatf("zone wait: %s: STATUS 0x%08h, ZONE_WAITS %0d", where, status, count));
    if (status !== {23'b0, waiting, 8'hF1})
      bench_error($sformatf("zone wait: %s: STATUS 0x%08h, expected 0x%08h", where, status, {23'b0, waiting, 8'hF1}));
    if (count !== 32'(waits))
      bench_error($sformatf("zone wait: %s: ZONE_WAITS %0d, expected %0d", where, count, waits));
  endtask

  // Dirty lines in some slices, destaged at threshold 0, a page for each slice
  task automatic zone_wait_lines(bit [3:0] slices, int per_slice);
    int reads_before;
    int count;
    longint start;
    reads_before = model.destage_reads;
    count = 0;
    for (int slice = 0; slice < 4; slice++) begin
      if (!slices[slice])
        continue;
      for (int i = 0; i < per_slice; i++) begin
        push_write(make_line(20'(rng.next()), 8'(i * 41 + slice * 7 + 3), slice[1:0]), 2'(i % 4));
        count++;
      end
    end
    wait_idle(2000, "zone wait lines");
    set_threshold(0);
    start = longint'(cycle);
    while (model.destage_reads < reads_before + count && longint'(cycle) < start + 4000)
      @(posedge clk);
    if (model.destage_reads < reads_before + count)
      bench_error($sformatf("zone wait: %0d of %0d lines read for destage", model.destage_reads - reads_before, count));
  endtask

  // Poll STATUS until ZONE_WAIT rises. Every line is read by now, so each page
  // closes within two sweep passes, but the bench cannot see the cycle at which
  // it does, and so not the cycle of the rise either.
  task automatic wait_for_zone_wait(string where);
    bit [31:0] value;
    longint start;
    start = longint'(cycle);
    value = '0;
    while (!value[8] && longint'(cycle) < start + 3000) begin
      wait_cycles(150);
      reg_read_unchecked(REG_STATUS, value);
    end
    if (!value[8])
      bench_error($sformatf("zone wait: %s: ZONE_WAIT still 0 %0d cycles after the last line was read, with no zone free",
                            where, longint'(cycle) - start));
    else
      bench_note($sformatf("zone wait: %s: ZONE_WAIT read 1 within %0d cycles", where, longint'(cycle) - start));
  endtask

  // Free one zone and wait for the page that takes it
  task automatic zone_wait_send(string where);
    int sent;
    int decoded;
    longint start;
    sent = model.pages_sent;
    decoded = env.pages_decoded;
    load_zones(1);
    start = longint'(cycle);
    while (env.pages_decoded == decoded && longint'(cycle) < start + 3000)
      @(posedge clk);
    if (model.pages_sent != sent + 1 || env.pages_decoded != decoded + 1)
      bench_error($sformatf("zone wait: %s: %0d pages sent with one zone freed", where, model.pages_sent - sent));
    else
      bench_note($sformatf("zone wait: %s: page 0x%02h sent to zone %0d", where,
                           env.page_log[env.page_log.size() - 1].number, env.page_log[env.page_log.size() - 1].zone));
  endtask

  // Core reset pulse in mid-wait, then a register read raised in the first
  // reg_clk cycle after rst_n rises. The core is still in reset when the
  // request arrives, so the read is served as the reset ends.
  task automatic zone_wait_core_reset(int length, bit [11:0] address, output bit [31:0] value);
    wab_reg_request first;
    realtime rise_time;
    pulse_core_reset(length);
    rise_time = $realtime;
    first = new(1'b0, address, '0, 1'b0);
    env.reg_queue.push_back(first);
    while (!first.finished)
      @(posedge reg_clk);
    value = first.rdata;
    if (!first.done)
      bench_error($sformatf("zone wait: read of 0x%03h after the core reset was not completed", address));
    if (first.start_time - rise_time > REG_PERIOD_NS)
      bench_error($sformatf("zone wait: read of 0x%03h raised %0.3f ns after rst_n rose, not in the first reg_clk cycle",
                            address, first.start_time - rise_time));
    bench_note($sformatf("zone wait: %0d-cycle core reset, first read 0x%03h = 0x%08h", length, address, value));
  endtask

  // Free zone that the allocator takes last: highest band, then highest number
  function automatic int last_free_zone();
    for (int band = 3; band >= 0; band--)
      for (int zone = 1023; zone >= 0; zone--)
        if (model.zone_free[zone] && model.zone_band[zone] == band[1:0])
          return zone;
    return -1;
  endfunction

  // Index of the first clk rising edge after a time, as the cycle count reads
  // at that edge. Rising edges lie one low phase after each cycle starts. An
  // edge within 20 ps of the time leaves the order of the two clocks open, and
  // gives -1.
  function automatic longint clk_edge_after(realtime at);
    real position;
    real fraction;
    position = (at - clk_low_ns) / period_ns;
    fraction = position - $floor(position);
    if (fraction < 0.02 / period_ns || fraction > 1.0 - 0.02 / period_ns)
      return -1;
    return longint'($floor(position)) + 1;
  endfunction

  // Cycles from a credit to the beat that it pays for, once measured
  int credit_beat_latency = -1;

  task automatic wait_media_quiet(int cycles, int limit);
    longint start;
    start = longint'(cycle);
    while (longint'(cycle) < media_beat_cycle + cycles && longint'(cycle) < start + limit)
      @(posedge clk);
  endtask

  // Lines and zones for a number of pages, counting the one that the held
  // stream stopped in. They are written while the stream is held, so that no
  // page goes by unused in the meantime. Each new page is 16 lines of one
  // slice, which it closes full, and the sweep has two passes to read them,
  // so that a page is ready behind the one on the stream.
  int supply_slice = 0;
  int supply_set = 0;

  task automatic page_supply(int pages);
    int lines;
    int zones;
    @(negedge clk);
    env.credit_hold = 1;
    wait_media_quiet(24, 2000);
    lines = model.lines_to_send();
    if (lines < 16 * pages) begin
      int added;
      added = 0;
      while (lines + added < 16 * pages) begin
        for (int i = 0; i < 16; i++) begin
          push_write(make_line(20'(rng.next()), 8'(supply_set), 2'(supply_slice)), 2'(i % 4));
          supply_set = (supply_set + 37) % 256;
        end
        supply_slice = (supply_slice + 1) % 4;
        added += 16;
      end
      bench_note($sformatf("page supply: %0d lines left to send, %0d written", lines, added));
      wait_idle(2000, "page supply");
      wait_cycles(2 * 256 + 64);
    end

    // A zone for every page still to be sent, and one for each slice's part page
    zones = (model.lines_to_send() + 15) / 16 + 4;
    if (model.free_zones() < zones)
      load_zones(zones - model.free_zones());
  endtask

  // Stop the media stream by holding its credits, then let the page that
  // stopped run to one beat short of its end. Only the last credit is then
  // missing, so the bench can place the last beat at a clk edge of its choice.
  // A stream that stops between two pages had no page ready and keeps the
  // credits that it held. The next page is then started on those, or on a few
  // more if it holds none, and stops inside the page.
  task automatic page_stall_before_last(output bit ok);
    int sent;
    int headers;
    longint start;
    longint release_edge;
    longint last_beat;
    ok = 0;
    @(negedge clk);
    env.credit_hold = 1;
    wait_media_quiet(24, 2000);
    if (media_page_beats == 0 || media_page_beats == 261) begin
      headers = media_headers;
      @(negedge clk);
      if (env.credits_held == 0) begin
        env.credit_budget = 16;
        env.credit_hold = 0;
      end
      start = longint'(cycle);
      while (media_headers == headers && longint'(cycle) < start + 2000)
        @(posedge clk);
      @(negedge clk);
      env.credit_hold = 1;
      env.credit_budget = -1;
      wait_media_quiet(24, 2000);
      if (media_headers == headers) begin
        bench_note("page end: no page started on the stream");
        env.credit_hold = 0;
        return;
      end
    end
    sent = media_page_beats;
    if (sent == 260 && credit_beat_latency < 0) begin
      env.credit_hold = 0;
      return;
    end

    // Credits for all but the last beat, the first of them timed. The page
    // runs on the credits that the block holds and on the budget.
    @(negedge clk);
    last_beat = media_beat_cycle;
    release_edge = longint'(cycle);
    env.credit_budget = 260 - sent - env.credits_held;
    env.credit_hold = 0;
    // A page stalled between its first and last beat has spent every credit,
    // so its next beat shows the latency
    if (sent > 0 && sent < 260) begin
      while (media_beat_cycle == last_beat && longint'(cycle) < release_edge + 100)
        @(posedge clk);
      if (media_beat_cycle == last_beat) begin
        bench_error("page end: no beat after credits were returned to a stalled page");
        env.credit_budget = -1;
        return;
      end
      if (credit_beat_latency >= 0 && media_beat_cycle - release_edge != credit_beat_latency)
        bench_error($sformatf("page end: a credit returned at %0d paid for a beat at %0d, %0d cycles later, before %0d",
                              release_edge, media_beat_cycle, media_beat_cycle - release_edge, credit_beat_latency));
      credit_beat_latency = int'(media_beat_cycle - release_edge);
    end
    while (env.credit_budget > 0 && longint'(cycle) < release_edge + 2000)
      @(posedge clk);
    wait_cycles(credit_beat_latency + 4);
    wait_media_quiet(24, 2000);
    ok = media_page_beats == 260 && env.credit_budget == 0;
    if (!ok) begin
      bench_note($sformatf("page end: the page stalled after %0d beats, not 260", media_page_beats));
      env.credit_budget = -1;
    end
  endtask

  // Return the last credit so that the last beat is seen at a clk edge, then
  // let credits flow again
  task automatic page_last_beat_at(longint edge_at);
    @(negedge clk);
    while (longint'(cycle) < edge_at - credit_beat_latency)
      @(negedge clk);
    if (longint'(cycle) > edge_at - credit_beat_latency)
      bench_error($sformatf("page end: too late to place the last beat at %0d", edge_at));
    env.credit_budget = 1;
    @(negedge clk);
    env.credit_budget = -1;
  endtask

  // Time at which to raise reg_req, three or more reg_clk edges ahead. The
  // block takes reg_req at the reg_clk edge after that, and the first clk edge
  // after it is the request edge, which timed accesses are placed against.
  // Returns the first request edge from a given edge on.
  function automatic longint reg_access_edge(longint not_before, output realtime raise_at);
    longint request_edge;
    raise_at = reg_edge_time + 3.0 * REG_PERIOD_NS;
    forever begin
      request_edge = clk_edge_after(raise_at + REG_PERIOD_NS);
      if (request_edge >= not_before && clk_edge_after(raise_at) >= 0)
        return request_edge;
      raise_at += REG_PERIOD_NS;
    end
  endfunction

  // Queue an access in the reg_clk cycle before it is to start, with the
  // register reset that is to cut it, if any
  task automatic reg_raise_at(wab_reg_request request, realtime raise_at, int reset_after = 0, int reset_length = 0,
                              wab_reg_request reset_bus = null);
    while ($realtime < raise_at - REG_PERIOD_NS / 2.0 - 1.0)
      @(negedge reg_clk);
    if (u_reg.current != null || env.reg_queue.size() > 0 || reg_ack !== 1'b0)
      bench_error($sformatf("the register port is busy at a timed access to 0x%03h", request.address));
    env.reg_reset_after = reset_after;
    env.reg_reset_length = reset_length;
    env.reg_reset_bus = reset_bus;
    env.reg_queue.push_back(request);
  endtask

  // STATUS reads whose request edge lies from 3 cycles before to 1 after the
  // last beat of a page, with another page ready and zones free. A page waits
  // for the stream only in the cycle after the last beat, and ZONE_WAIT must
  // stay 0 there, since a zone is free. Each offset counts once the next
  // header has followed at the shortest gap seen, so that a page was ready at
  // the end.
  task automatic zone_wait_page_end_reads();
    localparam int FIRST = -1;
    localparam int LAST = 3;
    bit [31:0] value;
    longint gap [FIRST:LAST];
    int pages;
    int placed;
    int offset;
    longint narrowest;
    string seen;

    bench_note("zone wait: STATUS reads placed on page ends while zones are free");
    reg_read_unchecked(REG_ZONE_FREE, value);
    if (value < 16)
      load_zones(16 - int'(value));
    foreach (gap[k])
      gap[k] = -1;
    pages = 0;
    placed = 0;
    offset = FIRST;
    while (offset <= LAST && pages < 12) begin
      bit ok;
      int headers;
      realtime raise_at;
      longint request_edge;
      longint last_edge;
      wab_reg_request read;
      pages++;
      page_supply(2);
      page_stall_before_last(ok);
      if (!ok)
        continue;

      // The last beat lands the offset after the request edge
      request_edge = reg_access_edge(longint'(cycle) + 3 + credit_beat_latency - offset, raise_at);
      last_edge = request_edge + offset;
      read = new(1'b0, REG_STATUS, '0, 1'b0);
      headers = media_headers;
      fork
        reg_raise_at(read, raise_at);
        page_last_beat_at(last_edge);
      join
      while (!read.finished)
        @(posedge reg_clk);
      while (media_headers == headers && longint'(cycle) < last_edge + 200)
        @(posedge clk);

      if (read.rdata !== 32'h0000_00F1)
        bench_error($sformatf("zone wait: STATUS 0x%08h with zones free, request edge %0d, last beat %0d, expected 0x000000F1",
                              read.rdata, request_edge, media_last_cycle));
      if (read.start_cycle != clk_edge_after(raise_at) || media_last_cycle != last_edge || media_headers == headers) begin
        bench_note($sformatf("zone wait: page end at %0d, planned for %0d, with reg_req at %0d; placed again",
                             media_last_cycle, last_edge, read.start_cycle));
        continue;
      end
      gap[offset] = media_header_cycle - media_last_cycle;
      placed++;
      offset++;
    end

    // Every offset with a page ready
    narrowest = 1000;
    foreach (gap[k])
      if (gap[k] >= 0 && gap[k] < narrowest)
        narrowest = gap[k];
    seen = "";
    foreach (gap[k]) begin
      seen = {seen, $sformatf(" %0d:%0d", k, gap[k])};
      if (gap[k] != narrowest)
        bench_error($sformatf("zone wait: no STATUS read at offset %0d from a page end with the next page ready", k));
    end
    bench_note($sformatf("zone wait: %0d STATUS reads over %0d page ends, offset:gap%s", placed, pages, seen));
  endtask

  // A ZONE_COUNT write cut by a register reset while a page takes its zone,
  // so that the allocator starts the write only after the pick. During the
  // reset the host leaves a write of another zone to an unlisted alias of
  // ZONE_FREE on the bus, which must not reach the cut write. The zone must
  // count as it did or as written, stay allocated, and the other zone must
  // keep its count.
  task automatic zone_wait_cut_count_write(int reserve);
    localparam bit [31:0] OLD_COUNT = 32'd500;
    localparam bit [31:0] NEW_COUNT = 32'd600;
    localparam bit [31:0] OTHER_COUNT = 32'd700;
    bit [31:0] value;
    bit ok;
    int zone;
    int other;
    realtime raise_at;
    longint request_edge;
    longint last_edge;
    wab_reg_request cut;
    wab_reg_request bus;

    bench_note("zone wait: ZONE_COUNT write cut by a register reset while a page takes its zone");
    page_supply(3);
    zone = -1;
    other = -1;
    for (int z = 1023; z >= 0 && other < 0; z--)
      if (!model.zone_free[z] && z != reserve) begin
        if (zone < 0)
          zone = z;
        else
          other = z;
      end
    reg_write_task(REG_ZONE_INDEX, 32'(other));
    reg_write_task(REG_ZONE_COUNT, OTHER_COUNT);
    reg_write_task(REG_ZONE_INDEX, 32'(zone));
    reg_write_task(REG_ZONE_COUNT, OLD_COUNT);
    ok = 0;
    for (int attempt = 0; attempt < 3 && !ok; attempt++)
      page_stall_before_last(ok);
    if (!ok) begin
      bench_error("zone wait: no page stalled before its last beat for the cut write");
      return;
    end

    // The pick starts at the last beat, one cycle after the request edge
    request_edge = reg_access_edge(longint'(cycle) + 2 + credit_beat_latency, raise_at);
    last_edge = request_edge + 1;
    cut = new(1'b1, REG_ZONE_COUNT, NEW_COUNT, 1'b1);
    bus = new(1'b1, REG_ZONE_FREE + 12'h040, 32'(other), 1'b0);
    fork
      reg_raise_at(cut, raise_at, 2, 4, bus);
      page_last_beat_at(last_edge);
    join
    while (!cut.finished)
      @(posedge reg_clk);
    while (!reg_rst_n)
      @(posedge reg_clk);
    if (cut.done)
      bench_error("zone wait: the ZONE_COUNT write ended before the register reset");
    if (media_last_cycle != last_edge)
      bench_note($sformatf("zone wait: page end at %0d, planned for %0d", media_last_cycle, last_edge));

    // Counts and states of both zones, then the free count
    reg_read_unchecked(REG_ZONE_COUNT, value);
    bench_note($sformatf("zone wait: zone %0d counts %0d after the cut write of %0d", zone, value, NEW_COUNT));
    if (value != OLD_COUNT && value != NEW_COUNT)
      bench_error($sformatf("zone wait: zone %0d counts %0d after a cut write of %0d, was %0d", zone, value, NEW_COUNT, OLD_COUNT));
    reg_write_task(REG_ZONE_COUNT, OLD_COUNT);
    reg_read_task(REG_ZONE_STATE, value);
    reg_write_task(REG_ZONE_INDEX, 32'(other));
    reg_read_unchecked(REG_ZONE_COUNT, value);
    if (value != OTHER_COUNT)
      bench_error($sformatf("zone wait: zone %0d counts %0d after a cut write to zone %0d, was %0d", other, value, zone, OTHER_COUNT));
    reg_read_task(REG_ZONE_STATE, value);
    reg_read_task(REG_ZONE_FREE, value);
  endtask

  // Zone accesses at page ends while zones are free. Each burst starts with a
  // zone access whose request edge lies in one of five windows after the
  // predicted last beat of a page, and the four kinds of burst rotate so that
  // every kind meets every window once. A request edge can be placed only at
  // one clk edge in each reg_clk period, so each window is one reg_clk period
  // long, and together they cover the cycles from 15 before the last beat to
  // five reg_clk periods after that.
  task automatic zone_wait_allocator_work();
    localparam int BURSTS = 20;
    localparam int FIRST_OFFSET = -15;
    int window;
    bit [31:0] value;
    bit [31:0] waits;
    int reserve;
    int bursts;
    int status_reads;
    int seen;
    int header_count;
    longint gap;
    longint narrowest_gap;
    longint widest_gap;
    longint last_beat;
    longint target;
    longint request_edge;
    longint start;
    realtime raise_at;
    wab_reg_request access;

    bench_note("zone wait: zone accesses at page ends while zones are free");
    window = int'($floor(REG_PERIOD_NS / period_ns));
    reg_read_unchecked(REG_ZONE_WAITS, waits);
    reg_read_unchecked(REG_ZONE_FREE, value);
    if (value < 36)
      load_zones(36 - int'(value));
    reserve = last_free_zone();
    bench_note($sformatf("zone wait: %0d zones free, zone %0d freed again at page ends", model.free_zones(), reserve));

    // Hold credits so that the first page stops after 64 beats and every page
    // buffer fills behind it. The held page is being sent, so this is no wait.
    env.credit_hold = 1;
    for (int slice = 0; slice < 4; slice++)
      for (int i = 0; i < 128; i++)
        push_write(make_line(20'(rng.next()), 8'((i * 8 + slice * 2) % 256 + i / 32), slice[1:0]), 2'(i % 4));
    wait_idle(4000, "allocator work lines");
    set_threshold(0);
    start = longint'(cycle);
    while (model.destage_reads < 144 && longint'(cycle) < start + 6000)
      @(posedge clk);
    reg_read_unchecked(REG_STATUS, value);
    if (value !== 32'h0000_00F1)
      bench_error($sformatf("zone wait: STATUS 0x%08h with pages held for credits and zones free, expected 0x000000F1", value));
    seen = media_headers;
    env.credit_hold = 0;

    bursts = 0;
    status_reads = 0;
    header_count = 0;
    narrowest_gap = 261;
    widest_gap = 0;
    start = longint'(cycle);
    while (bursts < BURSTS && longint'(cycle) < start + 20000) begin
      while (media_headers == seen && longint'(cycle) < start + 20000)
        @(posedge clk);
      if (media_headers == seen)
        break;
      seen = media_headers;
      header_count++;

      // Gap from the last beat of the page before, if that page was seen whole
      gap = media_header_cycle - media_last_cycle;
      if (header_count > 1 && gap < 261) begin
        if (gap < narrowest_gap)
          narrowest_gap = gap;
        if (gap > widest_gap)
          widest_gap = gap;
      end
      last_beat = media_header_cycle + 260;
      target = last_beat + FIRST_OFFSET + (bursts % 5) * window;
      request_edge = reg_access_edge(target, raise_at);
      if (request_edge >= target + reg_period_edges())
        continue;

      // Zone access in the window, then the index for the next burst or a
      // STATUS read. The index names the zone that the next page end takes,
      // for the reads of kinds 0 and 2, or one that is no longer free, for the
      // write of kind 1.
      case (bursts % 4)
        0: access = new(1'b0, REG_ZONE_STATE, '0, 1'b1);
        1: access = new(1'b1, REG_ZONE_COUNT, 32'd1000 + 32'(bursts), 1'b1);
        2: access = new(1'b0, REG_ZONE_COUNT, '0, 1'b1);
        default: access = new(1'b1, REG_ZONE_FREE, 32'(reserve), 1'b1);
      endcase
      reg_raise_at(access, raise_at);
      while (!access.finished)
        @(posedge reg_clk);
      case (bursts % 4)
        0: access = new(1'b1, REG_ZONE_INDEX, 32'(model.last_zone), 1'b1);
        2: access = new(1'b0, REG_STATUS, '0, 1'b0);
        default: access = new(1'b1, REG_ZONE_INDEX, 32'(model.pick_zone()), 1'b1);
      endcase
      env.reg_queue.push_back(access);
      while (!access.finished)
        @(posedge reg_clk);
      if (access.address == REG_STATUS) begin
        status_reads++;
        if (access.rdata !== 32'h0000_00F1)
          bench_error($sformatf("zone wait: STATUS 0x%08h after the end of page %0d with zones free, expected 0x000000F1",
                                access.rdata, header_count));
      end
      bursts++;
    end

    zone_wait_page_end_reads();
    zone_wait_cut_count_write(reserve);

    // ZONE_WAITS holds every rise that the STATUS reads could miss
    reg_read_unchecked(REG_ZONE_WAITS, value);
    bench_note($sformatf("zone wait: %0d bursts over %0d page ends, %0d STATUS reads, %0d to %0d cycles from a last beat to the next header, ZONE_WAITS %0d",
                         bursts, header_count, status_reads, narrowest_gap, widest_gap, value));
    if (bursts < BURSTS)
      bench_error($sformatf("zone wait: only %0d of %0d bursts placed at page ends", bursts, BURSTS));
    if (value !== waits)
      bench_error($sformatf("zone wait: ZONE_WAITS went from %0d to %0d with zones free", waits, value));
    drain("allocator work");
    reg_read_unchecked(REG_ZONE_WAITS, value);
    if (value !== waits)
      bench_error($sformatf("zone wait: ZONE_WAITS %0d after the flush, expected %0d", value, waits));
  endtask

  // Reads of ZONE_WAITS at a count of three, each cut by a core reset 1 to 20
  // clk cycles after reg_req rises. An access that the core had taken returns
  // the word before the reset, and one that it had not is served after the
  // reset ends and reads 0. Any other value mixes the two. The count restarts
  // from 0 at every core reset and each rise takes a page, so three rises, two
  // bits of the word, are all that each of the twenty reads can have.
  task automatic zone_wait_cut_reads();
    bit [31:0] count;
    bit [31:0] value;
    bit [9:0] zones [2];
    int reads_before;
    int length;
    int cut_offsets;
    real rise_time;
    real phase;
    longint rise;
    longint start;
    wab_reg_request control;
    wab_reg_request cut;
    string taken;
    string served;

    bench_note("zone wait: reads of ZONE_WAITS cut by a core reset");
    @(posedge clk);
    pulse_core_reset(2);
    wait_ready(2000);

    // Two zones with known counts, freed one at a time after every reset
    for (int i = 0; i < 2; i++) begin
      zones[i] = table_zone(zone_cursor);
      reg_write_task(REG_ZONE_INDEX, 32'(zones[i]));
      reg_write_task(REG_ZONE_COUNT, table_count(zone_cursor));
      zone_cursor++;
    end

    // Cut the read from the first clk edge after reg_req rises to four reg_clk
    // periods after it, past the edge at which reg_clk takes the word
    cut_offsets = int'($ceil(4.0 * REG_PERIOD_NS / period_ns));
    taken = "";
    served = "";
    for (int offset = 1; offset <= cut_offsets; offset++) begin
      // Three pages of one line each, destaged at once
      control = new(1'b1, REG_CONTROL, 32'd0, 1'b1);
      env.reg_queue.push_back(control);
      reads_before = model.destage_reads;
      for (int slice = 0; slice < 3; slice++)
        push_write(make_line(20'(rng.next()), 8'(offset * 37 + slice * 85), slice[1:0]), 2'(slice));
      wait_idle(2000, "cut read lines");
      while (!control.finished)
        @(posedge reg_clk);
      start = longint'(cycle);
      while (model.destage_reads < reads_before + 3 && longint'(cycle) < start + 2000)
        @(posedge clk);
      wait_for_zone_wait("three pages");

      // Two more rises, one for each page sent
      for (int i = 0; i < 2; i++) begin
        int decoded;
        decoded = env.pages_decoded;
        reg_write_task(REG_ZONE_FREE, 32'(zones[i]));
        start = longint'(cycle);
        while (env.pages_decoded == decoded && longint'(cycle) < start + 2000)
          @(posedge clk);
        if (env.pages_decoded == decoded)
          bench_error("zone wait: no page sent with one zone freed");
        value = '0;
        while (!value[8] && longint'(cycle) < start + 3000)
          reg_read_unchecked(REG_STATUS, value);
        if (!value[8])
          bench_error("zone wait: ZONE_WAIT still 0 after a page was sent with two more waiting");
      end
      reg_read_unchecked(REG_ZONE_WAITS, count);
      if (count !== 32'd3)
        bench_error($sformatf("zone wait: ZONE_WAITS %0d before the cut read, expected 3", count));

      // Assert rst_n a set number of clk edges after reg_req rises
      cut = new(1'b0, REG_ZONE_WAITS, '0, 1'b0);
      env.reg_queue.push_back(cut);
      @(posedge reg_req);
      rise_time = $realtime - clk_low_ns;
      phase = rise_time - period_ns * $floor(rise_time / period_ns);
      length = 1 + offset % 4;
      repeat (offset) @(posedge clk);
      pulse_core_reset(length);
      rise = longint'(cycle);
      while (!cut.finished)
        @(posedge reg_clk);

      // Check the word against both sides of the reset
      if (!cut.done) begin
        bench_error($sformatf("zone wait: read cut %0d cycles after reg_req rose was not completed", offset));
      end else if (cut.rdata === count) begin
        taken = {taken, $sformatf(" %0d", offset)};
      end else if (cut.rdata === '0) begin
        served = {served, $sformatf(" %0d", offset)};
        if (reg_ack_rise_cycle < rise + 16)
          bench_error($sformatf("zone wait: read cut %0d cycles after reg_req rose read 0, acknowledged %0d cycles after rst_n rose, before the core reset ended",
                                offset, reg_ack_rise_cycle - rise));
      end else begin
        bench_error($sformatf("zone wait: read cut %0d cycles after reg_req rose returned 0x%08h, neither 0x%08h nor 0",
                              offset, cut.rdata, count));
      end
      bench_note($sformatf("zone wait: %0d-cycle core reset %0d cycles after reg_req rose (at %0.3f ns after a clk edge): ZONE_WAITS 0x%08h",
                           length, offset, phase, cut.rdata));
      wait_ready(2000);
    end
    bench_note($sformatf("zone wait: cut reads returned the word before the reset at offsets%s", taken));
    bench_note($sformatf("zone wait: cut reads were served after the reset at offsets%s", served));
    check_zone_wait("idle after the cut reads", 0, 0);
  endtask

  task automatic test_zone_wait();
    bit [31:0] value;
    int unsigned waits;
    int decoded;
    longint start;
    wab_reg_request cut;
    wab_reg_request first;
    watchdog_cycles = 200000;
    env.initial_credits = 0;
    startup(0, 7);
    check_zone_wait("idle after start-up", 0, 0);

    // The count is checked from 0 up to a few rises. Its wrap from 0xFFFFFFFF
    // to 0 is left unchecked, because every rise takes a page of 261 beats and
    // the bench has no way to preset the count.
    waits = 0;

    // Three pages, no zone and no credit
    bench_note("zone wait: three pages filled with no zone free and no credit");
    zone_wait_lines(4'b0111, 4);
    wait_for_zone_wait("three pages");
    waits++;
    check_zone_wait("three pages wait", 1, waits);
    reg_read_unchecked(REG_CREDITS, value);
    if (value != 0)
      bench_error($sformatf("zone wait: CREDITS %0d with none returned", value));

    // Credits returned during the wait
    env.initial_credits = 64;
    env.credits_owed = 64;
    wait_cycles(1500);
    check_zone_wait("three pages wait with credits", 1, waits);
    if (model.pages_sent != 0)
      bench_error($sformatf("zone wait: %0d pages sent with no zone free", model.pages_sent));

    // One zone: the page stalls for credits after its header. A page between
    // its first and last beat is being sent, so this stall is no zone wait.
    bench_note("zone wait: one zone freed, credits held once the page has started");
    decoded = env.pages_decoded;
    fork
      begin
        longint limit;
        limit = longint'(cycle) + 4000;
        while (model.pages_sent == 0 && longint'(cycle) < limit)
          @(posedge clk);
        if (model.pages_sent != 0)
          env.credit_hold = 1;
      end
    join_none
    load_zones(1);
    start = longint'(cycle);
    while ((model.pages_sent == 0 || env.credits_held > 0) && longint'(cycle) < start + 3000)
      @(posedge clk);
    wait_cycles(20);
    if (model.pages_sent != 1 || env.pages_decoded != decoded)
      bench_error($sformatf("zone wait: %0d pages started and %0d ended with one zone and credits held",
                            model.pages_sent, env.pages_decoded - decoded));
    check_zone_wait("page held for credits", 0, waits);
    if (env.pages_decoded != decoded)
      bench_error("zone wait: the held page ended before both reads");
    env.credit_hold = 0;
    start = longint'(cycle);
    while (env.pages_decoded == decoded && longint'(cycle) < start + 3000)
      @(posedge clk);
    if (!model.page_may_wait())
      bench_error("zone wait: no page left after the first");
    wait_for_zone_wait("two pages left");
    waits++;
    check_zone_wait("two pages wait", 1, waits);

    // A zone for each of the other two pages
    bench_note("zone wait: one zone a page for the last two");
    zone_wait_send("second page");
    wait_for_zone_wait("one page left");
    waits++;
    check_zone_wait("one page waits", 1, waits);
    zone_wait_send("third page");
    start = longint'(cycle);
    while (model.pages_out.size() > 0 && longint'(cycle) < start + 2000)
      @(posedge clk);
    wait_cycles(600);
    if (model.page_may_wait() || model.pages_sent != 3)
      bench_error($sformatf("zone wait: %0d pages sent, lines still waiting %0b", model.pages_sent, model.page_may_wait()));
    check_zone_wait("stream idle", 0, waits);

    // A later wait
    bench_note("zone wait: a fourth page after the idle stream");
    zone_wait_lines(4'b1000, 3);
    wait_for_zone_wait("fourth page");
    waits++;
    check_zone_wait("fourth page waits", 1, waits);

    // Register reset in mid-access, STATUS read first
    bench_note("zone wait: register reset in mid-access during the wait");
    cut = new(1'b0, REG_ZONE_WAITS, '0, 1'b0);
    first = new(1'b0, REG_STATUS, '0, 1'b0);
    env.reg_reset_after = 2;
    env.reg_reset_length = 2;
    env.reg_queue.push_back(cut);
    env.reg_queue.push_back(first);
    while (!first.finished)
      @(posedge reg_clk);
    bench_note($sformatf("zone wait: first read after the register reset: STATUS 0x%08h", first.rdata));
    if (first.start_cycle != env.reg_release_cycle)
      bench_error("zone wait: the read after the register reset was not raised as the reset ended");
    if (!first.done || first.rdata !== 32'h0000_01F1)
      bench_error($sformatf("zone wait: STATUS 0x%08h after the register reset, expected 0x000001F1", first.rdata));
    if (cut.done && cut.rdata !== 32'(waits))
      bench_error($sformatf("zone wait: ZONE_WAITS %0d before the register reset, expected %0d", cut.rdata, waits));
    check_zone_wait("wait through the register reset", 1, waits);

    // Register reset between accesses, ZONE_WAITS read first
    bench_note("zone wait: register reset between accesses during the wait");
    env.reg_reset_length = 3;
    while (reg_rst_n)
      @(posedge reg_clk);
    first = new(1'b0, REG_ZONE_WAITS, '0, 1'b0);
    env.reg_queue.push_back(first);
    while (!first.finished)
      @(posedge reg_clk);
    bench_note($sformatf("zone wait: first read after the register reset: ZONE_WAITS %0d", first.rdata));
    if (first.start_cycle != env.reg_release_cycle)
      bench_error("zone wait: the read after the register reset was not raised as the reset ended");
    if (!first.done || first.rdata !== 32'(waits))
      bench_error($sformatf("zone wait: ZONE_WAITS %0d after the register reset, expected %0d", first.rdata, waits));
    check_zone_wait("wait through the second register reset", 1, waits);

    // Core reset, STATUS read first
    bench_note("zone wait: core reset during the wait");
    zone_wait_core_reset(5, REG_STATUS, value);
    if (value[31:8] !== '0)
      bench_error($sformatf("zone wait: STATUS 0x%08h after the core reset, expected ZONE_WAIT 0", value));
    reg_read_unchecked(REG_ZONE_WAITS, value);
    if (value !== '0)
      bench_error($sformatf("zone wait: ZONE_WAITS %0d after the core reset, expected 0", value));
    startup(0, 7);
    check_zone_wait("idle after the core reset", 0, 0);

    // Counting starts again from 0
    bench_note("zone wait: a page waits after the core reset");
    zone_wait_lines(4'b0010, 3);
    wait_for_zone_wait("page after the core reset");
    check_zone_wait("page waits after the core reset", 1, 1);

    // One-cycle core reset, ZONE_WAITS read first
    bench_note("zone wait: one-cycle core reset during the wait");
    zone_wait_core_reset(1, REG_ZONE_WAITS, value);
    if (value !== '0)
      bench_error($sformatf("zone wait: ZONE_WAITS %0d after the core reset, expected 0", value));
    reg_read_unchecked(REG_STATUS, value);
    if (value[31:8] !== '0)
      bench_error($sformatf("zone wait: STATUS 0x%08h after the core reset, expected ZONE_WAIT 0", value));

    // Zones free ahead of the pages
    startup(8, 7);
    check_zone_wait("idle with zones free", 0, 0);
    zone_wait_lines(4'b1111, 5);
    drain("zone wait");
    reg_read_unchecked(REG_STATUS, value);
    if (value !== 32'h0000_00F1)
      bench_error($sformatf("zone wait: STATUS 0x%08h after the flush, expected 0x000000F1", value));
    reg_read_unchecked(REG_ZONE_WAITS, value);
    bench_note($sformatf("zone wait: ZONE_WAITS %0d after %0d pages with zones free", value, model.pages_sent));
    if (value !== '0)
      bench_error($sformatf("zone wait: ZONE_WAITS %0d after pages that always had a zone free, expected 0", value));

    zone_wait_allocator_work();
    zone_wait_cut_reads();
  endtask

  // Core reset entry, idle or in mid-traffic, host read offered throughout
  task automatic reset_entry_case(int length, bit traffic);
    wab_request first;
    longint start;
    bench_note($sformatf("reset entry: %0d-cycle pulse, %s", length, traffic ? "mid-traffic" : "idle"));
    if (traffic) begin
      env.busy_ports();
      env.read_latency_min = 20;
      env.read_latency_max = 40;
      env.credit_delay_min = 20;
      env.credit_delay_max = 40;
      traffic_stop = 0;
      fork
        random_traffic(100000, 70);
      join_none
      start = longint'(cycle);
      while (!(env.dram_reads_pending > 0 && env.outstanding > 0) && longint'(cycle) < start + 4000)
        @(posedge clk);
    end else begin
      // Reads back to back up to the reset
      for (int i = 0; i < 8; i++)
        push_read(make_line(20'(rng.next()), 8'(rng.range(0, 255)), 2'(i % 4)), 2'(i % 4));
      wait_cycles(4);
    end

    entry_transfers = 0;
    first = read_request(make_line(20'(rng.next()), 8'(rng.range(0, 255)), 2'(rng.range(0, 3))), 2'd0);
    pulse_core_reset(length, first);
    while (traffic_running)
      @(posedge clk);
    env.defaults();
    wait_ready(1000);
    wait_idle(1000, "first request after reset");
    env.offer_in_reset = 0;
    if (first.accept_cycle != ready_edge)
      bench_error($sformatf("reset entry: first request taken at %0d, ready rose at %0d", first.accept_cycle, ready_edge));
    if (!first.responded || first.rsp_hit)
      bench_error("reset entry: the first read after the reset did not get its miss response");
    bench_note($sformatf("reset entry: %0d transfers at edges f to f+2, ready %0d cycles after rst_n rose",
                         entry_transfers, ready_edge - rise_edge));
  endtask

  task automatic test_reset_entry();
    watchdog_cycles = 60000;
    entry_check = 1;
    startup(4, 7);
    reset_entry_case(1, 0);
    reset_entry_case(2, 0);
    reset_entry_case(5, 0);
    startup(4, 1);
    build_pool(32);
    reset_entry_case(1, 1);
    startup(4, 1);
    reset_entry_case(5, 1);
    entry_check = 0;
    startup(0, 7);
  endtask

  // Read of the held sector
  function automatic void check_held_read(wab_request read, bit [12:0] slot, bit hit, string when);
    if (!read.responded)
      bench_error($sformatf("page reuse: read of the held line %s got no response", when));
    else if (hit && !read.rsp_hit)
      bench_error($sformatf("page reuse: read of the held line %s missed, its page is not acknowledged", when));
    else if (hit && read.rsp_slot != slot)
      bench_error($sformatf("page reuse: read of the held line %s hit slot 0x%04h, the line is at 0x%04h", when, read.rsp_slot, slot));
    else if (!hit && read.rsp_hit)
      bench_error($sformatf("page reuse: read of the held line %s hit slot 0x%04h, expected a miss", when, read.rsp_slot));
  endfunction

  // Page numbers of a slice reused while a page is outstanding
  task automatic test_page_reuse();
    bit [1:0] slice;
    bit [29:0] held_line;
    bit [7:0] held_number;
    bit [12:0] held_slot;
    wab_request held_write;
    wab_request read;
    wab_request reads [$];
    int held_page;
    int pages_after;
    int lines_written;
    int set;
    bit stopped;
    longint start;
    watchdog_cycles = 60000;
    startup(4, 7);
    fork
      zone_recycle_loop();
    join_none
    env.ack_delay_min = 10;
    env.ack_delay_max = 30;

    // Held line: sector 0 of one line, alone in its page
    slice = 2'((seed - 1) % 4);
    held_line = make_line(20'(rng.next()), 8'(rng.range(0, 255)), slice);
    held_write = write_request(held_line, 2'd0);
    env.push(held_write);
    wait_idle(2000, "held line");
    held_slot = held_write.slot;
    env.ack_hold_next = 1;
    set_threshold(0);
    wait_for_page(held_line, 3000);
    held_page = env.find_page(held_line);
    if (held_page < 0)
      return;
    held_number = env.page_log[held_page].number;
    bench_note($sformatf("page reuse: %s in page 0x%02h, its acknowledge held", model.line_text(held_line), held_number));
    read = read_request(held_line, 2'd0);
    env.push(read);
    wait_idle(2000, "held line read");
    check_held_read(read, held_slot, 1, "before the new pages");

    // Bursts of 16 new lines, each followed by a read of the held sector
    lines_written = 0;
    set = 0;
    stopped = 0;
    pages_after = 0;
    while (pages_after < 72 && !stopped) begin
      for (int i = 0; i < 16; i++) begin
        set = (set + 1) % 256;
        if (8'(set) == held_line[9:2])
          set = (set + 1) % 256;
        push_write(make_line(20'(rng.next()), 8'(set), slice), 2'(i % 4));
      end
      lines_written += 16;
      read = read_request(held_line, 2'd0);
      reads.push_back(read);
      env.push(read);
      start = longint'(cycle);
      forever begin
        @(posedge clk);
        pages_after = env.page_log.size() - held_page - 1;
        if (lines_written <= 16 * (pages_after + 2))
          break;
        // Stop waiting once the slice has sent nothing for 1200 cycles
        if (longint'(cycle) > media_header_cycle + 1200 && longint'(cycle) > start + 1200) begin
          stopped = 1;
          break;
        end
      end
      while (reads.size() > 0 && reads[0].responded) begin
        check_held_read(reads[0], held_slot, 1, $sformatf("after %0d new pages", pages_after));
        void'(reads.pop_front());
      end
    end
    wait_idle(4000, "new lines");
    foreach (reads[i])
      check_held_read(reads[i], held_slot, 1, "after the new pages");
    pages_after = env.page_log.size() - held_page - 1;
    if (stopped)
      bench_note($sformatf("page reuse: slice %0d stopped after %0d pages behind page 0x%02h", slice, pages_after, held_number));
    else
      bench_note($sformatf("page reuse: slice %0d sent %0d pages behind page 0x%02h without stopping", slice, pages_after, held_number));

    // Release the held acknowledge
    if (!env.release_ack(held_number, longint'(cycle) + 2))
      bench_error($sformatf("page reuse: page 0x%02h was not held", held_number));
    start = longint'(cycle);
    while (env.page_log.size() - held_page - 1 == pages_after && longint'(cycle) < start + 3000)
      @(posedge clk);
    if (stopped && env.page_log.size() - held_page - 1 == pages_after)
      bench_error($sformatf("page reuse: slice %0d sent no page after page 0x%02h was acknowledged", slice, held_number));
    wait_cycles(100);
    read = read_request(held_line, 2'd0);
    env.push(read);
    wait_idle(2000, "held line read after its acknowledge");
    check_held_read(read, held_slot, 0, "after its acknowledge");
    stop_firmware();
    drain("page reuse");
    bench_note($sformatf("page reuse: %0d pages of slice %0d after page 0x%02h", env.page_log.size() - held_page - 1, slice, held_number));
  endtask

  // Register access cut by a one-cycle core reset
  // A write's reset is placed from the first edge at which reg_ack is high, a
  // read's from its request edge. placed is 0 when reg_ack rose within 20 ps
  // of a clk edge, which leaves the edge open.
  task automatic reg_cut_case(bit write, int lower_delay, int offset, output bit placed, output longint ack_after);
    wab_reg_request access;
    wab_reg_request next_access;
    realtime raise_at;
    longint request_edge;
    longint ack_edge;
    bit [31:0] free;
    bit [31:0] control;
    string where;
    placed = 1;
    ack_after = 0;
    next_access = new(1'b1, REG_ZONE_FREE, 32'd101, 1'b0);
    if (write) begin
      access = new(1'b1, REG_CONTROL, 32'd6, 1'b0);
      env.reg_lower_delay = lower_delay;
      env.reg_lower_bus = next_access;
      env.reg_queue.push_back(access);
      @(posedge reg_ack);
      ack_edge = clk_edge_after($realtime);
      if (ack_edge < 0)
        placed = 0;
      else
        pulse_core_reset_at(ack_edge + offset);
      where = $sformatf("write of CONTROL cut %0d edges after reg_ack rose, reg_req lowered %0d reg_clk cycles after it",
                        offset, lower_delay);
    end else begin
      reg_write_task(REG_CONTROL, 32'd5);
      access = new(1'b0, REG_CONTROL, '0, 1'b0);
      env.reg_lower_delay = lower_delay;
      env.reg_lower_bus = next_access;
      request_edge = reg_access_edge(longint'(cycle) + 2, raise_at);
      fork
        reg_raise_at(access, raise_at);
      join_none
      pulse_core_reset_at(request_edge + offset);
      where = $sformatf("read of CONTROL cut %0d edges after its request edge, reg_req lowered %0d reg_clk cycles after reg_ack",
                        offset, lower_delay);
    end
    while (!access.finished)
      @(posedge reg_clk);
    if (!placed)
      return;
    if (!access.done)
      bench_error($sformatf("reg cut: %s: the access was not completed", where));
    if (!write) begin
      ack_after = reg_ack_rise_cycle - request_edge;
      if (access.rdata != 32'd5)
        bench_error($sformatf("reg cut: %s: the read returned %0d, expected 5", where, access.rdata));
      return;
    end

    // Read back once the core is out of reset
    while (rise_edge < 0 || longint'(cycle) < rise_edge + 20)
      @(posedge clk);
    model.threshold = 3'd4;
    reg_read_unchecked(REG_ZONE_FREE, free);
    reg_read_unchecked(REG_CONTROL, control);
    if (free != 0)
      bench_error($sformatf("reg cut: %s: ZONE_FREE reads %0d after the reset, expected 0", where, free));
    if (control != CONTROL_RESET)
      bench_error($sformatf("reg cut: %s: CONTROL reads %0d after the reset, expected %0d", where, control, CONTROL_RESET));
  endtask

  // ZONE_COUNT write to a zone other than 0, cut by a one-cycle core reset at
  // a given edge after its request edge. The zone is selected on entry and on
  // return. The reset returns ZONE_INDEX to 0, so a write that is performed
  // again after it lands in zone 0.
  task automatic reg_cut_count_case(bit [9:0] zone, bit [31:0] zero_count, int offset, inout bit [31:0] count);
    wab_reg_request access;
    realtime raise_at;
    longint request_edge;
    bit [31:0] written;
    bit [31:0] value;
    string where;
    written = count + 1;
    access = new(1'b1, REG_ZONE_COUNT, written, 1'b0);
    request_edge = reg_access_edge(longint'(cycle) + 2, raise_at);
    fork
      reg_raise_at(access, raise_at);
    join_none
    pulse_core_reset_at(request_edge + offset);
    while (!access.finished)
      @(posedge reg_clk);
    where = $sformatf("ZONE_COUNT write of %0d to zone %0d cut %0d edges after its request edge", written, zone, offset);
    if (!access.done) begin
      bench_error($sformatf("reg cut: %s: the access was not completed", where));
      return;
    end

    // Read zone 0, which the reset selected, then the written zone
    reg_read_unchecked(REG_ZONE_COUNT, value);
    if (value != zero_count) begin
      bench_error($sformatf("reg cut: %s: zone 0 counts %0d after the reset, was %0d", where, value, zero_count));
      reg_write_task(REG_ZONE_COUNT, zero_count);
    end
    reg_write_task(REG_ZONE_INDEX, 32'(zone));
    reg_read_unchecked(REG_ZONE_COUNT, value);
    if (value != count && value != written)
      bench_error($sformatf("reg cut: %s: zone %0d counts %0d after the reset, expected %0d or %0d",
                            where, zone, value, count, written));
    count = value;

    // Set the model's counts to those read, because it took the write as one to zone 0
    model.zone_count[0] = zero_count;
    model.zone_band[0] = model.band_of(zero_count);
    model.zone_count[zone] = value;
    model.zone_band[zone] = model.band_of(value);
  endtask

  // The host's delay in lowering reg_req turns with the placement and the
  // seed, so that seeds 1 to 3 together cover every delay at every placement.
  task automatic test_reg_cut();
    localparam bit [9:0] CUT_ZONE = 10'd613;
    localparam bit [31:0] ZERO_COUNT = 32'd7000;
    int last;
    bit placed;
    longint ack_after;
    wab_reg_request access;
    realtime raise_at;
    longint request_edge;
    bit [31:0] count;
    watchdog_cycles = 60000;
    startup(0, 7);

    // Writes cut from reg_ack until the core has seen reg_req fall
    // The fall reaches the core within two reg_clk periods and the host's
    // delay after reg_ack rises, and four edges are added as margin.
    last = int'($ceil(4.0 * REG_PERIOD_NS / period_ns)) + 4;
    bench_note($sformatf("reg cut: CONTROL writes, resets at edges 0 to %0d after reg_ack rises", last));
    for (int offset = 0; offset <= last; offset++) begin
      reg_cut_case(1'b1, (offset + seed) % 3, offset, placed, ack_after);
      if (!placed)
        offset--;
    end

    // Reads cut from the edge after the core takes them until reg_ack
    // The core takes a request two edges after its request edge.
    ack_after = 1000;
    for (int offset = 3; offset <= ack_after + 2; offset++)
      reg_cut_case(1'b0, (offset + seed) % 3, offset, placed, ack_after);
    bench_note($sformatf("reg cut: CONTROL reads, resets at edges 3 to %0d after the request edge, reg_ack at %0d",
                         ack_after + 2, ack_after));

    // Load zone 0 and the cut zone, the latter by a timed write whose
    // acknowledge bounds the sweep below
    count = 32'd300;
    reg_write_task(REG_ZONE_INDEX, 32'd0);
    reg_write_task(REG_ZONE_COUNT, ZERO_COUNT);
    reg_write_task(REG_ZONE_INDEX, 32'(CUT_ZONE));
    access = new(1'b1, REG_ZONE_COUNT, count, 1'b1);
    request_edge = reg_access_edge(longint'(cycle) + 2, raise_at);
    fork
      reg_raise_at(access, raise_at);
    join_none
    while (!access.finished)
      @(posedge reg_clk);

    // Cut ZONE_COUNT writes from the take to the end of the zone operation
    // A pulse at the request edge reaches the core with the take, and the
    // write is then served after the reset in zone 0, so the sweep starts one
    // edge later. The core's acknowledge at the end of the operation passes
    // two reg_clk stages, so it rose at least two reg_clk periods before
    // reg_ack.
    last = int'(longint'($floor((reg_ack_rise_time - 2.0 * REG_PERIOD_NS - clk_low_ns) / period_ns)) - request_edge) - 2;
    bench_note($sformatf("reg cut: ZONE_COUNT writes to zone %0d, resets at edges 1 to %0d after the request edge",
                         CUT_ZONE, last));
    for (int offset = 1; offset <= last; offset++)
      reg_cut_count_case(CUT_ZONE, ZERO_COUNT, offset, count);
    wait_ready(1000);
  endtask

  // CONTROL access followed by a register reset of some reg_clk cycles, first
  // sampled low at a given edge after edge a, at which the host sees reg_ack.
  // The next read is raised only a few edges after the reset, so that no
  // request is up at the edges where a stale acknowledge could show.
  task automatic reg_pulse_case(bit write, int lower_delay, int after, int length, inout int cut);
    localparam int NEXT_GAP = 4;
    wab_reg_request access;
    wab_reg_request next_access;
    bit [31:0] control;
    bit [31:0] wdata;
    bit [31:0] expected;
    int edge_index;
    int first_low;
    int last_low;
    int first_high;
    bit requested;
    string where;
    control = 32'(model.threshold);
    wdata = write ? (control % 3) + 1 : '0;
    where = $sformatf("CONTROL %s, reg_req lowered after edge a+%0d, reg_rst_n low at edge%s a+%0d%s",
                      write ? "write" : "read", lower_delay, length > 1 ? "s" : "", after,
                      length > 1 ? $sformatf(" to a+%0d", after + length - 1) : " only");
    access = new(write, REG_CONTROL, wdata, 1'b0);
    if (write)
      next_access = new(1'b0, REG_CONTROL, '0, 1'b0);
    else
      next_access = new(1'b0, REG_ID, '0, 1'b0);
    env.reg_lower_delay = lower_delay;
    env.reg_ack_reset_after = after;
    env.reg_ack_reset_length = length;
    @(negedge reg_clk);
    env.reg_queue.push_back(access);

    // Find edge a
    edge_index = 0;
    do begin
      @(posedge reg_clk);
      edge_index++;
    end while (reg_ack !== 1'b1 && edge_index < 40);
    if (reg_ack !== 1'b1) begin
      bench_error($sformatf("reg pulse: %s: reg_ack never rose", where));
      return;
    end

    // Follow every edge from a until the next access is answered
    edge_index = 0;
    first_low = -1;
    last_low = -1;
    first_high = -1;
    requested = 0;
    while (edge_index < 60) begin
      @(posedge reg_clk);
      edge_index++;
      if (reg_rst_n === 1'b0) begin
        if (first_low < 0)
          first_low = edge_index;
        last_low = edge_index;
      end else if (first_low >= 0 && first_high < 0) begin
        first_high = edge_index;
      end
      // An answer comes at the earliest one edge after reg_req is seen high
      if (first_low >= 0) begin
        if (reg_ack === 1'b1 && requested)
          break;
        if (reg_ack !== 1'b0)
          bench_error($sformatf("reg pulse: %s: reg_ack %b at edge a+%0d with no request since the reset",
                                where, reg_ack, edge_index));
        if (reg_req === 1'b1)
          requested = 1;
      end
      if (first_high >= 0 && edge_index == first_high + NEXT_GAP - 1) begin
        @(negedge reg_clk);
        env.reg_queue.push_back(next_access);
      end
    end
    if (first_low != after || last_low != after + length - 1)
      bench_error($sformatf("reg pulse: %s: reg_rst_n sampled low from edge a+%0d to a+%0d", where, first_low, last_low));
    if (first_high < 0) begin
      bench_error($sformatf("reg pulse: %s: reg_rst_n still low at edge a+%0d", where, edge_index));
      return;
    end
    if (reg_ack !== 1'b1)
      bench_error($sformatf("reg pulse: %s: the next access was not answered by edge a+%0d", where, edge_index));

    // The acknowledged access took effect
    while (!access.finished || !next_access.finished)
      @(posedge reg_clk);
    if (!access.done)
      cut++;
    if (!write && access.rdata !== control)
      bench_error($sformatf("reg pulse: %s: read 0x%08h, expected 0x%08h", where, access.rdata, control));
    if (write)
      model.threshold = wdata[2:0];
    expected = write ? wdata : ID_VALUE;
    if (!next_access.done || next_access.rdata !== expected)
      bench_error($sformatf("reg pulse: %s: the next read of 0x%03h returned 0x%08h, expected 0x%08h",
                            where, next_access.address, next_access.rdata, expected));
  endtask

  // Register write raised in a register reset of some reg_clk cycles, from
  // an idle port. reg_req is first sampled high at edge L+raise_edge, where
  // L is the first edge that samples reg_rst_n low, so at the first edge after
  // the reset when the reset is one cycle long and raise_edge is 1. A
  // ZONE_FREE write is raised while pages wait for a zone. The page that
  // takes the zone must start after the reset, and no other page may take it.
  task automatic reg_pulse_raised_case(bit [11:0] address, bit [31:0] wdata, int length, int raise_edge);
    wab_reg_request held;
    bit [31:0] value;
    bit [9:0] zone;
    int taken;
    int taken_in_reset;
    int decoded;
    int edge_index;
    int first_low;
    int last_low;
    int first_high;
    int first_request;
    longint start;
    string where;
    zone = wdata[9:0];
    where = $sformatf("%s write raised in a %0d-cycle register reset, reg_req first high at edge L+%0d",
                      address == REG_ZONE_FREE ? $sformatf("ZONE_FREE of zone %0d", zone) : "CONTROL",
                      length, raise_edge);

    // Check that a page waits and no zone is free, once the stream is idle
    if (address == REG_ZONE_FREE) begin
      while (longint'(cycle) < media_beat_cycle + 32)
        @(posedge clk);
      reg_read_unchecked(REG_STATUS, value);
      if (!value[8]) begin
        bench_error($sformatf("reg pulse: %s: no page waits for a zone, STATUS 0x%08h", where, value));
        return;
      end
    end

    // Raise the write in the reset and follow every edge until it is answered
    held = new(1'b1, address, wdata, 1'b0);
    taken = zone_pages[zone];
    taken_in_reset = 0;
    decoded = env.pages_decoded;
    @(negedge reg_clk);
    env.reg_offer = held;
    env.reg_offer_edges = raise_edge;
    env.reg_reset_length = length;
    edge_index = 0;
    first_low = -1;
    last_low = -1;
    first_high = -1;
    first_request = -1;
    while (!held.finished && edge_index < 100) begin
      @(posedge reg_clk);
      edge_index++;
      if (reg_rst_n === 1'b0) begin
        if (first_low < 0)
          first_low = edge_index;
        last_low = edge_index;
      end else if (first_low >= 0 && first_high < 0) begin
        first_high = edge_index;
        taken_in_reset = zone_pages[zone] - taken;
      end
      if (first_request < 0 && reg_req === 1'b1)
        first_request = edge_index;
    end
    if (!held.finished) begin
      bench_error($sformatf("reg pulse: %s: reg_ack never answered it", where));
      return;
    end
    if (first_low < 0 || last_low - first_low + 1 != length || first_request - first_low != raise_edge)
      bench_error($sformatf("reg pulse: %s: reg_rst_n sampled low at edges %0d to %0d, reg_req first high at edge %0d",
                            where, first_low, last_low, first_request));
    if (!held.done)
      bench_error($sformatf("reg pulse: %s: the write was not completed", where));
    if (address == REG_CONTROL) begin
      reg_read_unchecked(REG_CONTROL, value);
      if (value !== wdata)
        bench_error($sformatf("reg pulse: %s: CONTROL reads 0x%08h", where, value));
      return;
    end

    // Wait for the page that takes the zone, then give a second one time to follow
    if (taken_in_reset != 0)
      bench_error($sformatf("reg pulse: %s: a page took the zone before the reset ended", where));
    start = longint'(cycle);
    while (env.pages_decoded == decoded && longint'(cycle) < start + 3000)
      @(posedge clk);
    wait_cycles(32);
    if (zone_pages[zone] - taken != 1)
      bench_error($sformatf("reg pulse: %s: the zone went to %0d pages", where, zone_pages[zone] - taken));
    reg_read_unchecked(REG_ZONE_FREE, value);
    if (value != 0)
      bench_error($sformatf("reg pulse: %s: ZONE_FREE reads %0d after the page took the zone", where, value));
    bench_note($sformatf("reg pulse: %s: page 0x%02h took the zone", where, env.page_log[env.page_log.size() - 1].number));
  endtask

  // Fill both page buffers of every slice with a page of one line, with no
  // zone free. A page closes within two sweep passes of its line's read.
  task automatic reg_pulse_fill_pages();
    for (int round = 0; round < 2; round++) begin
      zone_wait_lines(4'b1111, 1);
      wait_cycles(600);
    end
  endtask

  // ZONE_FREE and CONTROL writes raised in register resets of 1, 2 and 6
  // cycles. Each freed zone is taken at once, and other pages still wait to
  // take it again. The buffers are filled again only when a zone handed out
  // twice has used up the pages.
  task automatic reg_pulse_raised_writes();
    localparam bit [9:0] FREED_ZONE = 10'd517;
    localparam int PAGES = 8;
    int lengths [3] = '{1, 2, 6};
    int filled;
    int sent;
    reg_pulse_fill_pages();
    filled = model.pages_sent;
    reg_write_task(REG_ZONE_INDEX, 32'(FREED_ZONE));
    reg_write_task(REG_ZONE_COUNT, 32'd20);
    bench_note("reg pulse: ZONE_FREE and CONTROL writes raised at edges L and L+1 of register resets of 1, 2 and 6 cycles");
    foreach (lengths[i])
      for (int raise_edge = 0; raise_edge < 2; raise_edge++) begin
        if (model.pages_sent - filled > PAGES - 2) begin
          reg_pulse_fill_pages();
          filled = model.pages_sent;
        end
        reg_pulse_raised_case(REG_ZONE_FREE, 32'(FREED_ZONE), lengths[i], raise_edge);
      end
    foreach (lengths[i])
      for (int raise_edge = 0; raise_edge < 2; raise_edge++)
        reg_pulse_raised_case(REG_CONTROL, 32'(2 * i + raise_edge + 1), lengths[i], raise_edge);

    // Free zones for the pages that still wait
    sent = model.pages_sent;
    load_zones(32);
    set_threshold(2);
    wait_cycles(300);
    bench_note($sformatf("reg pulse: %0d waiting pages went out once zones were free", model.pages_sent - sent));
  endtask

  // Register resets of one to three cycles around the end of an access,
  // with core traffic running: one cycle first sampled low at edges a+1 to
  // a+5, two and three cycles at a+1 to a+3
  task automatic test_reg_pulse();
    int cases;
    int cut;
    watchdog_cycles = 150000;
    startup(0, 2);
    reg_pulse_raised_writes();
    build_pool(64);
    env.busy_ports();
    traffic_stop = 0;
    fork
      random_traffic(100000, 60);
    join_none
    bench_note("reg pulse: one-cycle resets from edge a+1 to a+5 after reg_ack is seen, longer ones from a+1 to a+3");
    cases = 0;
    cut = 0;
    for (int length = 1; length <= 3; length++)
      for (int after = 1; after <= (length == 1 ? 5 : 3); after++)
        for (int lower_delay = 0; lower_delay < 2; lower_delay++)
          for (int write = 0; write < 2; write++) begin
            // Longer resets take a read or a write in turn
            if (length > 1 && write != (after + lower_delay + length) % 2)
              continue;
            wait_cycles(rng.range(0, 20));
            reg_pulse_case(write[0], lower_delay, after, length, cut);
            cases++;
            if (cases % 12 == 0)
              top_up_zones();
          end
    bench_note($sformatf("reg pulse: %0d cases, %0d with the reset before reg_ack was seen low", cases, cut));
    traffic_stop = 1;
    while (traffic_running)
      @(posedge clk);
    drain("register reset pulses");
  endtask

  task automatic run_test(string name);
    case (name)
      "workload":    test_workload();
      "latency":     test_latency();
      "random":      test_random();
      "hazards":     test_hazards();
      "model_cases": test_model_cases();
      "fullset":     test_fullset();
      "flush":       test_flush();
      "core_reset":  test_core_reset();
      "reg_reset":   test_reg_reset();
      "credits":     test_credits();
      "registers":   test_registers();
      "zone_wait":   test_zone_wait();
      "reset_entry": test_reset_entry();
      "page_reuse":  test_page_reuse();
      "reg_cut":     test_reg_cut();
      "reg_pulse":   test_reg_pulse();
      default:       bench_error($sformatf("unknown test %s", name));
    endcase
  endtask

  // Random stream from its start, for each test of a run
  function automatic void restart_random();
    rng = new(64'(seed) * 64'd2654435761 + 64'd17);
  endfunction

  // Reset both domains between two tests of a run, as at power-on, and start
  // the agents, the model and the test state again from there
  task automatic restart_bench();
    // Stop what the last test left running
    disable fork;
    env.host_queue.delete();
    env.reg_queue.delete();
    env.reg_offer = null;

    // Let an access in flight end, so that the register reset cuts no write
    while (u_reg.current != null)
      @(posedge reg_clk);

    // Assert the register reset first and the core reset inside it
    env.reg_reset_after = 0;
    env.reg_reset_length = 8;
    while (reg_rst_n)
      @(posedge reg_clk);
    @(negedge clk);
    rst_n = 1'b0;
    test_start_cycle = longint'(cycle);
    env = new();
    env.quiet_until = test_start_cycle + 8 + 6;
    model.restart(test_start_cycle);

    // Restart every random stream and the test state
    restart_random();
    u_host.restart_random();
    u_dram.restart_random();
    u_media.restart_random();
    watchdog_cycles = 200000;
    zone_cursor = 0;
    traffic_stop = 0;
    traffic_running = 0;
    firmware_stop = 0;
    firmware_running = 0;
    hot_lines.delete();
    pool_lines.delete();
    measuring = 0;
    window_start = 0;
    window_end = 0;
    window_beats = 0;
    window_pages = 0;
    reset_request = null;
    ready_edge = -1;
    first_accept_edge = -1;
    entry_check = 0;
    entry_transfers = 0;
    foreach (slice_reads[i])
      slice_reads[i] = 0;
    foreach (slice_slots[i])
      slice_slots[i] = 0;
    host_second_beat = 0;
    nomination_attempt = -1;
    timed_requests.delete();
    nomination_events.delete();
    flexible_requests.delete();
    host_taken.delete();

    // Release the core reset at the same edge as after power-on
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
  endtask

  // Run
  initial begin : main
    string list;
    string tests [$];
    int first;
    #0;
    if (!$value$plusargs("test=%s", list))
      list = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    restart_random();
    trace = $test$plusargs("trace");
    bench_note($sformatf("test %s, seed %0d, clk period %0.3f ns", list, seed, period_ns));

    // Split a comma-separated list of tests
    first = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        tests.push_back(list.substr(first, i - 1));
        first = i + 1;
      end

    // Power-on reset; the register agent releases its own
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;

    foreach (tests[i]) begin
      int errors_before;
      if (i > 0) begin
        bench_note($sformatf("reset of both domains before test %s", tests[i]));
        restart_bench();
      end
      test_name = tests[i];
      errors_before = error_count;
      run_test(test_name);
      if (tests.size() > 1)
        bench_note($sformatf("test %s: %s", test_name,
                             error_count == errors_before ? "passed" : $sformatf("%0d errors", error_count - errors_before)));
    end

    bench_note($sformatf("register accesses %0d, slowest %0d reg_clk cycles", u_reg.accesses, u_reg.worst_cycles));
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  end

endmodule
