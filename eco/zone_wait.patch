diff --git a/rtl/top/wab_media_arbiter.sv b/rtl/top/wab_media_arbiter.sv
index 4e99634..e48f6d8 100644
--- a/rtl/top/wab_media_arbiter.sv
+++ b/rtl/top/wab_media_arbiter.sv
@@ -32,6 +32,7 @@ module wab_media_arbiter (
   output logic [5:0]        ack_page,
 
   // Status
+  output logic              page_waiting,
   output logic [31:0]       pages_sent,
   output logic [31:0]       pages_acked,
   output logic [8:0]        credits_held,
@@ -82,6 +83,9 @@ module wab_media_arbiter (
 
   assign zone_take = ~busy & zone_ready & waiting;
 
+  // A page is ready and the stream is free for it
+  assign page_waiting = waiting & ~busy;
+
   // Send one page credit per media credit reserved
   assign send = busy & (credits_left != 9'd0) & (credits_free != 9'd0);
 
diff --git a/rtl/top/wab_reg_port.sv b/rtl/top/wab_reg_port.sv
index 67a6866..a28dede 100644
--- a/rtl/top/wab_reg_port.sv
+++ b/rtl/top/wab_reg_port.sv
@@ -21,6 +21,7 @@ module wab_reg_port (
   input  logic [31:0]       pages_acked,
   input  logic [8:0]        credits_held,
   input  logic [10:0]       free_zones,
+  input  logic              page_waiting,
   input  logic              zone_allocated,
   input  logic [9:0]        last_zone,
   output logic [2:0]        age_threshold,
@@ -44,6 +45,7 @@ module wab_reg_port (
   localparam logic [3:0] ADDR_PAGES_SENT  = 4'h4;
   localparam logic [3:0] ADDR_PAGES_ACKED = 4'h5;
   localparam logic [3:0] ADDR_CREDITS     = 4'h6;
+  localparam logic [3:0] ADDR_ZONE_WAITS  = 4'h7;
   localparam logic [3:0] ADDR_ZONE_FREE   = 4'h8;
   localparam logic [3:0] ADDR_ZONE_INDEX  = 4'h9;
   localparam logic [3:0] ADDR_ZONE_COUNT  = 4'hA;
@@ -86,6 +88,8 @@ module wab_reg_port (
   logic [31:0] read_data;
   logic [9:0]  zone_index;
   logic [13:0] dirty_total;
+  logic        zone_wait;
+  logic [31:0] zone_waits;
 
   // Hold the request to the core until the core acknowledges it, and release it once the host lowers reg_req.
   // A reg_req that falls before the acknowledge, or rises before reg_ack has fallen, comes from a register
@@ -237,7 +241,7 @@ module wab_reg_port (
     end
   end
 
-  // Zone operation and read data
+  // Zone operation
   always_ff @(posedge clk) begin
     if (state == IDLE && request_core) begin
       zone_op_zone  <= (reg_write && index == ADDR_ZONE_FREE) ? reg_wdata[9:0] : zone_index;
@@ -249,16 +253,25 @@ module wab_reg_port (
       end else begin
         zone_op_kind <= OP_STATE_READ;
       end
+    end
+  end
+
+  // Read data
+  // Nothing is loaded during a core reset, because the register clock may be sampling read_data for an access
+  // that the reset cut, and a reload would mix two values in one read.
+  always_ff @(posedge clk) begin
+    if (rst_n && state == IDLE && request_core) begin
       read_data <= '0;
       if (listed && !reg_write) begin
         case (index)
           ADDR_ID:          read_data <= BLOCK_ID;
           ADDR_CONTROL:     read_data <= {29'd0, age_threshold};
-          ADDR_STATUS:      read_data <= {24'd0, init_done, 3'd0, &init_done};
+          ADDR_STATUS:      read_data <= {23'd0, zone_wait, init_done, 3'd0, &init_done};
           ADDR_DIRTY_LINES: read_data <= {18'd0, dirty_total};
           ADDR_PAGES_SENT:  read_data <= pages_sent;
           ADDR_PAGES_ACKED: read_data <= pages_acked;
           ADDR_CREDITS:     read_data <= {23'd0, credits_held};
+          ADDR_ZONE_WAITS:  read_data <= zone_waits;
           ADDR_ZONE_FREE:   read_data <= {21'd0, free_zones};
           ADDR_ZONE_INDEX:  read_data <= {22'd0, zone_index};
           ADDR_LAST_ZONE:   read_data <= {zone_allocated, 21'd0, last_zone};
@@ -269,11 +282,24 @@ module wab_reg_port (
           end
         endcase
       end
-    end else if (state == ZONE && zone_op_done) begin
+    end else if (rst_n && state == ZONE && zone_op_done) begin
       read_data <= zone_op_rdata;
     end
   end
 
+  // Waits of a ready page for a free zone, and their rises
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      zone_wait  <= 1'b0;
+      zone_waits <= '0;
+    end else begin
+      zone_wait <= page_waiting && free_zones == 11'd0;
+      if (page_waiting && free_zones == 11'd0 && !zone_wait) begin
+        zone_waits <= zone_waits + 32'd1;
+      end
+    end
+  end
+
   // Dirty lines over all slices
   always_ff @(posedge clk) begin
     dirty_total <= 14'(dirty_lines[0]) + 14'(dirty_lines[1]) + 14'(dirty_lines[2]) + 14'(dirty_lines[3]);
diff --git a/rtl/top/wab_top.sv b/rtl/top/wab_top.sv
index 88dfa15..e7e1f73 100644
--- a/rtl/top/wab_top.sv
+++ b/rtl/top/wab_top.sv
@@ -263,6 +263,7 @@ module wab_top (
   logic [8:0]  credits_held;
   logic        zone_allocated;
   logic [9:0]  last_zone;
+  logic        page_waiting;
 
   wab_media_arbiter u_media (
     .clk                (clk),
@@ -286,6 +287,7 @@ module wab_top (
     .media_ack_page     (media_ack_page),
     .ack_valid          (ack_valid),
     .ack_page           (ack_page),
+    .page_waiting       (page_waiting),
     .pages_sent         (pages_sent),
     .pages_acked        (pages_acked),
     .credits_held       (credits_held),
@@ -344,6 +346,7 @@ module wab_top (
     .pages_acked    (pages_acked),
     .credits_held   (credits_held),
     .free_zones     (free_zones),
+    .page_waiting   (page_waiting),
     .zone_allocated (zone_allocated),
     .last_zone      (last_zone),
     .age_threshold  (age_threshold),
diff --git a/tb/wab_dram_model.sv b/tb/wab_dram_model.sv
index 4181501..572d7df 100644
--- a/tb/wab_dram_model.sv
+++ b/tb/wab_dram_model.sv
@@ -60,9 +60,14 @@ module wab_dram_model
     fall_cycle = 0;
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
-    rng = new(64'(seed) * 64'd7919 + 64'd3);
+    restart_random();
   end
 
+  // Random stream from its start, for each test of a run
+  function automatic void restart_random();
+    rng = new(64'(seed) * 64'd7919 + 64'd3);
+  endfunction
+
   always @(posedge clk) begin
     longint now;
     bit quiet;
diff --git a/tb/wab_host_agent.sv b/tb/wab_host_agent.sv
index 350efb8..bf591d1 100644
--- a/tb/wab_host_agent.sv
+++ b/tb/wab_host_agent.sv
@@ -36,9 +36,14 @@ module wab_host_agent
     rsp_held = '0;
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
-    rng = new(64'(seed) * 64'd1000003 + 64'd11);
+    restart_random();
   end
 
+  // Random stream from its start, for each test of a run
+  function automatic void restart_random();
+    rng = new(64'(seed) * 64'd1000003 + 64'd11);
+  endfunction
+
   function automatic logic [63:0] command(wab_request request);
     return {request.write, 7'b0, request.tag, 10'b0, request.addr};
   endfunction
diff --git a/tb/wab_media_model.sv b/tb/wab_media_model.sv
index e65a34c..7ba28d8 100644
--- a/tb/wab_media_model.sv
+++ b/tb/wab_media_model.sv
@@ -47,9 +47,14 @@ module wab_media_model
       beats[i] = '0;
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
-    rng = new(64'(seed) * 64'd104729 + 64'd5);
+    restart_random();
   end
 
+  // Random stream from its start, for each test of a run
+  function automatic void restart_random();
+    rng = new(64'(seed) * 64'd104729 + 64'd5);
+  endfunction
+
   function automatic void log_page(longint now);
     page_log_t entry;
     entry.number = beats[0][17:10];
diff --git a/tb/wab_ref_model.sv b/tb/wab_ref_model.sv
index 0ed116a..90f9d6f 100644
--- a/tb/wab_ref_model.sv
+++ b/tb/wab_ref_model.sv
@@ -359,6 +359,19 @@ package wab_ref_pkg;
       resolved = 0;
     endfunction
 
+    // Next test of a run: a core reset, with DRAM contents and latency samples
+    // cleared as at power-on. Zone counts stay known, as the block keeps them.
+    function void restart(longint now);
+      reset_core(now);
+      dram_data.delete();
+      dram_line.delete();
+      dram_seq.delete();
+      max_write_latency = 0;
+      max_read_latency = 0;
+      write_samples = 0;
+      read_samples = 0;
+    endfunction
+
     function string line_text(bit [29:0] line);
       return $sformatf("line 0x%010h (slice %0d set %0d tag 0x%05h)", {line, 8'h00}, line[1:0], line[9:2], line[29:10]);
     endfunction
@@ -829,6 +842,12 @@ package wab_ref_pkg;
       return pages_out.exists(number);
     endfunction
 
+    // A page can wait for a zone only once its lines have been read from DRAM.
+    // A page of no lines, which the header format allows, is not covered.
+    function bit page_may_wait();
+      return snapshots.size() > 0;
+    endfunction
+
     // Transaction layer reads of hit slots, 256 cycles after the response
     function void tick(longint now);
       while (host_reads.size() > 0 && host_reads[0].due <= now) begin
@@ -959,7 +978,7 @@ package wab_ref_pkg;
       case (address[11:2])
         10'h000: value = ID_VALUE;
         10'h001: value = {29'b0, threshold};
-        10'h002, 10'h003, 10'h004, 10'h005, 10'h006: return 0;
+        10'h002, 10'h003, 10'h004, 10'h005, 10'h006, 10'h007: return 0;
         10'h008: value = 32'(free_zones());
         10'h009: value = {22'b0, zone_index};
         10'h00A: begin
diff --git a/tb/wab_tb.sv b/tb/wab_tb.sv
index f1973e5..cbec31e 100644
--- a/tb/wab_tb.sv
+++ b/tb/wab_tb.sv
@@ -16,6 +16,7 @@ module wab_tb;
   localparam bit [11:0] REG_PAGES_SENT  = 12'h010;
   localparam bit [11:0] REG_PAGES_ACKED = 12'h014;
   localparam bit [11:0] REG_CREDITS     = 12'h018;
+  localparam bit [11:0] REG_ZONE_WAITS  = 12'h01C;
   localparam bit [11:0] REG_ZONE_FREE   = 12'h020;
   localparam bit [11:0] REG_ZONE_INDEX  = 12'h024;
   localparam bit [11:0] REG_ZONE_COUNT  = 12'h028;
@@ -196,6 +197,7 @@ module wab_tb;
   string       test_name;
   int unsigned seed;
   wab_rng      rng;
+  longint      test_start_cycle;
   longint      watchdog_cycles;
   int          zone_cursor;
   bit          traffic_stop;
@@ -234,6 +236,35 @@ module wab_tb;
     if (rst_n && dram_rd_valid === 1'b1 && dram_rd_ready === 1'b1)
       slice_reads[dram_rd_addr[12:11]]++;
 
+  // Last rise of reg_ack, for reads cut by a core reset
+  longint      reg_ack_rise_cycle;
+
+  initial reg_ack_rise_cycle = -1;
+
+  always @(posedge reg_ack)
+    reg_ack_rise_cycle = longint'(cycle);
+
+  // Page headers and last beats on the media port, for accesses timed against them
+  int          media_headers;
+  longint      media_header_cycle;
+  longint      media_last_cycle;
+
+  initial begin
+    media_headers = 0;
+    media_header_cycle = -1;
+    media_last_cycle = -1;
+  end
+
+  always @(posedge clk)
+    if (rst_n && media_wr_valid === 1'b1) begin
+      if (media_wr_first === 1'b1) begin
+        media_headers++;
+        media_header_cycle = longint'(cycle);
+      end
+      if (media_wr_last === 1'b1)
+        media_last_cycle = longint'(cycle);
+    end
+
   // L0 slots of each slice taken by host lookups and acknowledge clears, counted
   // at the top's ports. Every remaining slot is a sweep visit.
   longint      slice_slots [4];
@@ -285,6 +316,7 @@ module wab_tb;
     firmware_stop = 0;
     firmware_running = 0;
     zone_cursor = 0;
+    test_start_cycle = 0;
     watchdog_cycles = 200000;
     env = new();
     model = new();
@@ -368,7 +400,7 @@ module wab_tb;
 
     model.tick(now);
 
-    if (now > watchdog_cycles) begin
+    if (now > test_start_cycle + watchdog_cycles) begin
       $display("BENCH FAIL: watchdog at cycle %0d in test %s", now, test_name);
       $finish;
     end
@@ -485,7 +517,8 @@ module wab_tb;
     wait_ready(2000);
     reg_read_task(REG_ID, value);
     reg_read_unchecked(REG_STATUS, value);
-    if (value !== 32'h0000_00F1)
+    // ZONE_WAIT may be set only while a line read for destage waits for its page
+    if (value !== 32'h0000_00F1 && !(value === 32'h0000_01F1 && model.page_may_wait()))
       bench_error($sformatf("STATUS 0x%08h after init, expected 0x000000F1", value));
 
     // Check that the reset left no line and no page behind: only lines written
@@ -694,7 +727,7 @@ module wab_tb;
 
     // Destage running before the window opens
     set_threshold(1);
-    while (model.pages_sent == 0 && cycle < 60000)
+    while (model.pages_sent == 0 && cycle < test_start_cycle + 60000)
       @(posedge clk);
     bench_note("workload: destage running, rewriting at full rate");
 
@@ -704,7 +737,7 @@ module wab_tb;
     window_pages = 0;
     for (int i = 0; i < writes; i++)
       push_write(lines[rng.range(0, lines.size() - 1)], 2'(rng.range(0, 3)));
-    while (window_beats < 2 * writes && cycle < 100000)
+    while (window_beats < 2 * writes && cycle < test_start_cycle + 100000)
       @(posedge clk);
     measuring = 0;
     wait_idle(20000, "rewrite");
@@ -2468,7 +2501,7 @@ module wab_tb;
   task automatic test_registers();
     bit [31:0] value;
     bit [31:0] expected;
-    bit [11:0] listed [15];
+    bit [11:0] listed [16];
     bit [11:0] unlisted [6];
     int zones [8];
     int counts [8];
@@ -2477,9 +2510,9 @@ module wab_tb;
     int order [$];
     watchdog_cycles = 150000;
     listed = '{REG_ID, REG_CONTROL, REG_STATUS, REG_DIRTY_LINES, REG_PAGES_SENT, REG_PAGES_ACKED, REG_CREDITS,
-               REG_ZONE_FREE, REG_ZONE_INDEX, REG_ZONE_COUNT, REG_LAST_ZONE, REG_BAND_LIMIT1, REG_BAND_LIMIT2,
-               REG_BAND_LIMIT3, REG_ZONE_STATE};
-    unlisted = '{12'h01C, 12'h040, 12'h044, 12'h100, 12'h800, 12'hFFC};
+               REG_ZONE_WAITS, REG_ZONE_FREE, REG_ZONE_INDEX, REG_ZONE_COUNT, REG_LAST_ZONE, REG_BAND_LIMIT1,
+               REG_BAND_LIMIT2, REG_BAND_LIMIT3, REG_ZONE_STATE};
+    unlisted = '{12'h040, 12'h044, 12'h0FC, 12'h100, 12'h800, 12'hFFC};
     zones = '{5, 3, 9, 7, 2, 1000, 4, 600};
     counts = '{25, 35, 5, 10, 9, 31, 19, 29};
     band_order = '{2, 9, 4, 7, 5, 600, 3, 1000};
@@ -2490,7 +2523,7 @@ module wab_tb;
 
     // Reset values
     bench_note("registers: reset values");
-    for (int i = 0; i < 15; i++) begin
+    foreach (listed[i]) begin
       if (listed[i] == REG_ZONE_COUNT)
         continue;
       reg_read_unchecked(listed[i], value);
@@ -2527,7 +2560,7 @@ module wab_tb;
     bench_note("registers: access types");
     foreach (listed[i]) begin
       if (listed[i] inside {REG_ID, REG_STATUS, REG_DIRTY_LINES, REG_PAGES_SENT, REG_PAGES_ACKED, REG_CREDITS,
-                            REG_LAST_ZONE, REG_ZONE_STATE}) begin
+                            REG_ZONE_WAITS, REG_LAST_ZONE, REG_ZONE_STATE}) begin
         reg_read_unchecked(listed[i], expected);
         reg_write_task(listed[i], ~expected);
         reg_read_unchecked(listed[i], value);
@@ -2581,7 +2614,7 @@ module wab_tb;
       line = make_line(20'(rng.next()), 8'(p * 3), 2'(p % 4));
       push_write(line, 2'(p % 4));
       wait_idle(2000, "band order");
-      while (model.pages_acked == previous && cycle < watchdog_cycles - 2000)
+      while (model.pages_acked == previous && cycle < test_start_cycle + watchdog_cycles - 2000)
         @(posedge clk);
       order.push_back(int'(model.last_zone));
       reg_read_task(REG_LAST_ZONE, value);
@@ -2617,35 +2650,650 @@ module wab_tb;
       bench_error($sformatf("STATUS 0x%08h", value));
   endtask
 
+  // STATUS and ZONE_WAITS of a running core
+  task automatic check_zone_wait(string where, bit waiting, int unsigned waits);
+    bit [31:0] status;
+    bit [31:0] count;
+    reg_read_unchecked(REG_STATUS, status);
+    reg_read_unchecked(REG_ZONE_WAITS, count);
+    bench_note($sformatf("zone wait: %s: STATUS 0x%08h, ZONE_WAITS %0d", where, status, count));
+    if (status !== {23'b0, waiting, 8'hF1})
+      bench_error($sformatf("zone wait: %s: STATUS 0x%08h, expected 0x%08h", where, status, {23'b0, waiting, 8'hF1}));
+    if (count !== 32'(waits))
+      bench_error($sformatf("zone wait: %s: ZONE_WAITS %0d, expected %0d", where, count, waits));
+  endtask
+
+  // Dirty lines in some slices, destaged at threshold 0, a page for each slice
+  task automatic zone_wait_lines(bit [3:0] slices, int per_slice);
+    int reads_before;
+    int count;
+    longint start;
+    reads_before = model.destage_reads;
+    count = 0;
+    for (int slice = 0; slice < 4; slice++) begin
+      if (!slices[slice])
+        continue;
+      for (int i = 0; i < per_slice; i++) begin
+        push_write(make_line(20'(rng.next()), 8'(i * 41 + slice * 7 + 3), slice[1:0]), 2'(i % 4));
+        count++;
+      end
+    end
+    wait_idle(2000, "zone wait lines");
+    set_threshold(0);
+    start = longint'(cycle);
+    while (model.destage_reads < reads_before + count && longint'(cycle) < start + 4000)
+      @(posedge clk);
+    if (model.destage_reads < reads_before + count)
+      bench_error($sformatf("zone wait: %0d of %0d lines read for destage", model.destage_reads - reads_before, count));
+  endtask
+
+  // Poll STATUS until ZONE_WAIT rises. Every line is read by now, so each page
+  // closes within two sweep passes, but the bench cannot see the cycle at which
+  // it does, and so not the cycle of the rise either.
+  task automatic wait_for_zone_wait(string where);
+    bit [31:0] value;
+    longint start;
+    start = longint'(cycle);
+    value = '0;
+    while (!value[8] && longint'(cycle) < start + 3000) begin
+      wait_cycles(150);
+      reg_read_unchecked(REG_STATUS, value);
+    end
+    if (!value[8])
+      bench_error($sformatf("zone wait: %s: ZONE_WAIT still 0 %0d cycles after the last line was read, with no zone free",
+                            where, longint'(cycle) - start));
+    else
+      bench_note($sformatf("zone wait: %s: ZONE_WAIT read 1 within %0d cycles", where, longint'(cycle) - start));
+  endtask
+
+  // Free one zone and wait for the page that takes it
+  task automatic zone_wait_send(string where);
+    int sent;
+    int decoded;
+    longint start;
+    sent = model.pages_sent;
+    decoded = env.pages_decoded;
+    load_zones(1);
+    start = longint'(cycle);
+    while (env.pages_decoded == decoded && longint'(cycle) < start + 3000)
+      @(posedge clk);
+    if (model.pages_sent != sent + 1 || env.pages_decoded != decoded + 1)
+      bench_error($sformatf("zone wait: %s: %0d pages sent with one zone freed", where, model.pages_sent - sent));
+    else
+      bench_note($sformatf("zone wait: %s: page 0x%02h sent to zone %0d", where,
+                           env.page_log[env.page_log.size() - 1].number, env.page_log[env.page_log.size() - 1].zone));
+  endtask
+
+  // Core reset pulse in mid-wait, then a register read raised in the first
+  // reg_clk cycle after rst_n rises. The core is still in reset when the
+  // request arrives, so the read is served as the reset ends.
+  task automatic zone_wait_core_reset(int length, bit [11:0] address, output bit [31:0] value);
+    wab_reg_request first;
+    longint rise;
+    @(posedge clk);
+    rst_n <= 1'b0;
+    model.reset_core(longint'(cycle));
+    env.core_reset();
+    env.quiet_until = longint'(cycle) + length + 6;
+    repeat (length) @(posedge clk);
+    rst_n <= 1'b1;
+    rise = longint'(cycle);
+    first = new(1'b0, address, '0, 1'b0);
+    env.reg_queue.push_back(first);
+    while (!first.finished)
+      @(posedge reg_clk);
+    value = first.rdata;
+    if (!first.done)
+      bench_error($sformatf("zone wait: read of 0x%03h after the core reset was not completed", address));
+    if (first.start_cycle > rise + 9)
+      bench_error($sformatf("zone wait: read of 0x%03h raised %0d cycles after rst_n rose, not in the first reg_clk cycle",
+                            address, first.start_cycle - rise));
+    bench_note($sformatf("zone wait: %0d-cycle core reset, first read 0x%03h = 0x%08h", length, address, value));
+  endtask
+
+  // Free zone that the allocator takes last: highest band, then highest number
+  function automatic int last_free_zone();
+    for (int band = 3; band >= 0; band--)
+      for (int zone = 1023; zone >= 0; zone--)
+        if (model.zone_free[zone] && model.zone_band[zone] == band[1:0])
+          return zone;
+    return -1;
+  endfunction
+
+  // Core reset pulse from the current edge
+  task automatic pulse_core_reset(int length);
+    rst_n <= 1'b0;
+    model.reset_core(longint'(cycle));
+    env.core_reset();
+    env.quiet_until = longint'(cycle) + length + 6;
+    repeat (length) @(posedge clk);
+    rst_n <= 1'b1;
+  endtask
+
+  // Zone accesses at page ends while zones are free. Each burst starts with a
+  // zone access queued at one of five offsets from the predicted last beat of
+  // a page, and the four kinds of burst rotate so that every kind meets every
+  // offset once. The core takes an access about 10 to 20 cycles after it is
+  // queued, depending on the reg_clk phase, so the offsets together cover the
+  // cycles from about 12 before the last beat to 20 after it.
+  task automatic zone_wait_allocator_work();
+    localparam int BURSTS = 20;
+    int offsets [5];
+    bit [31:0] value;
+    bit [31:0] waits;
+    int reserve;
+    int bursts;
+    int status_reads;
+    int seen;
+    int header_count;
+    longint gap;
+    longint narrowest_gap;
+    longint widest_gap;
+    longint last_beat;
+    longint target;
+    longint start;
+    wab_reg_request access;
+
+    bench_note("zone wait: zone accesses at page ends while zones are free");
+    offsets = '{-24, -16, -8, 0, 8};
+    reg_read_unchecked(REG_ZONE_WAITS, waits);
+    reg_read_unchecked(REG_ZONE_FREE, value);
+    if (value < 26)
+      load_zones(26 - int'(value));
+    reserve = last_free_zone();
+    bench_note($sformatf("zone wait: %0d zones free, zone %0d freed again at page ends", model.free_zones(), reserve));
+
+    // Hold credits so that the first page stops after 64 beats and every page
+    // buffer fills behind it. The held page is being sent, so this is no wait.
+    env.credit_hold = 1;
+    for (int slice = 0; slice < 4; slice++)
+      for (int i = 0; i < 96; i++)
+        push_write(make_line(20'(rng.next()), 8'((i * 8 + slice * 2) % 256 + i / 32), slice[1:0]), 2'(i % 4));
+    wait_idle(4000, "allocator work lines");
+    set_threshold(0);
+    start = longint'(cycle);
+    while (model.destage_reads < 144 && longint'(cycle) < start + 6000)
+      @(posedge clk);
+    reg_read_unchecked(REG_STATUS, value);
+    if (value !== 32'h0000_00F1)
+      bench_error($sformatf("zone wait: STATUS 0x%08h with pages held for credits and zones free, expected 0x000000F1", value));
+    seen = media_headers;
+    env.credit_hold = 0;
+
+    bursts = 0;
+    status_reads = 0;
+    header_count = 0;
+    narrowest_gap = 261;
+    widest_gap = 0;
+    start = longint'(cycle);
+    while (bursts < BURSTS && longint'(cycle) < start + 20000) begin
+      while (media_headers == seen && longint'(cycle) < start + 20000)
+        @(posedge clk);
+      if (media_headers == seen)
+        break;
+      seen = media_headers;
+      header_count++;
+
+      // Gap from the last beat of the page before, if that page was seen whole
+      gap = media_header_cycle - media_last_cycle;
+      if (header_count > 1 && gap < 261) begin
+        if (gap < narrowest_gap)
+          narrowest_gap = gap;
+        if (gap > widest_gap)
+          widest_gap = gap;
+      end
+      last_beat = media_header_cycle + 260;
+      target = last_beat + offsets[bursts % 5];
+      if (longint'(cycle) >= target)
+        continue;
+      while (longint'(cycle) < target)
+        @(posedge clk);
+
+      // Zone access at the target, then the index for the next burst or a
+      // STATUS read. The index names the zone that the next page end takes,
+      // for the reads of kinds 0 and 2, or one that is no longer free, for the
+      // write of kind 1.
+      case (bursts % 4)
+        0: access = new(1'b0, REG_ZONE_STATE, '0, 1'b1);
+        1: access = new(1'b1, REG_ZONE_COUNT, 32'd1000 + 32'(bursts), 1'b1);
+        2: access = new(1'b0, REG_ZONE_COUNT, '0, 1'b1);
+        default: access = new(1'b1, REG_ZONE_FREE, 32'(reserve), 1'b1);
+      endcase
+      env.reg_queue.push_back(access);
+      while (!access.finished)
+        @(posedge reg_clk);
+      case (bursts % 4)
+        0: access = new(1'b1, REG_ZONE_INDEX, 32'(model.last_zone), 1'b1);
+        2: access = new(1'b0, REG_STATUS, '0, 1'b0);
+        default: access = new(1'b1, REG_ZONE_INDEX, 32'(model.pick_zone()), 1'b1);
+      endcase
+      env.reg_queue.push_back(access);
+      while (!access.finished)
+        @(posedge reg_clk);
+      if (access.address == REG_STATUS) begin
+        status_reads++;
+        if (access.rdata !== 32'h0000_00F1)
+          bench_error($sformatf("zone wait: STATUS 0x%08h after the end of page %0d with zones free, expected 0x000000F1",
+                                access.rdata, header_count));
+      end
+      bursts++;
+    end
+
+    // ZONE_WAITS holds every rise that the STATUS reads could miss
+    reg_read_unchecked(REG_ZONE_WAITS, value);
+    bench_note($sformatf("zone wait: %0d bursts over %0d page ends, %0d STATUS reads, %0d to %0d cycles from a last beat to the next header, ZONE_WAITS %0d",
+                         bursts, header_count, status_reads, narrowest_gap, widest_gap, value));
+    if (bursts < BURSTS)
+      bench_error($sformatf("zone wait: only %0d of %0d bursts placed at page ends", bursts, BURSTS));
+    if (value !== waits)
+      bench_error($sformatf("zone wait: ZONE_WAITS went from %0d to %0d with zones free", waits, value));
+    drain("allocator work");
+    reg_read_unchecked(REG_ZONE_WAITS, value);
+    if (value !== waits)
+      bench_error($sformatf("zone wait: ZONE_WAITS %0d after the flush, expected %0d", value, waits));
+  endtask
+
+  // Reads of ZONE_WAITS at a count of three, each cut by a core reset 1 to 20
+  // clk cycles after reg_req rises. An access that the core had taken returns
+  // the word before the reset, and one that it had not is served after the
+  // reset ends and reads 0. Any other value mixes the two. The count restarts
+  // from 0 at every core reset and each rise takes a page, so three rises, two
+  // bits of the word, are all that each of the twenty reads can have.
+  task automatic zone_wait_cut_reads();
+    bit [31:0] count;
+    bit [31:0] value;
+    bit [9:0] zones [2];
+    int reads_before;
+    int length;
+    real rise_time;
+    real phase;
+    longint rise;
+    longint start;
+    wab_reg_request control;
+    wab_reg_request cut;
+    string taken;
+    string served;
+
+    bench_note("zone wait: reads of ZONE_WAITS cut by a core reset");
+    @(posedge clk);
+    pulse_core_reset(2);
+    wait_ready(2000);
+
+    // Two zones with known counts, freed one at a time after every reset
+    for (int i = 0; i < 2; i++) begin
+      zones[i] = table_zone(zone_cursor);
+      reg_write_task(REG_ZONE_INDEX, 32'(zones[i]));
+      reg_write_task(REG_ZONE_COUNT, table_count(zone_cursor));
+      zone_cursor++;
+    end
+
+    taken = "";
+    served = "";
+    for (int offset = 1; offset <= 20; offset++) begin
+      // Three pages of one line each, destaged at once
+      control = new(1'b1, REG_CONTROL, 32'd0, 1'b1);
+      env.reg_queue.push_back(control);
+      reads_before = model.destage_reads;
+      for (int slice = 0; slice < 3; slice++)
+        push_write(make_line(20'(rng.next()), 8'(offset * 37 + slice * 85), slice[1:0]), 2'(slice));
+      wait_idle(2000, "cut read lines");
+      while (!control.finished)
+        @(posedge reg_clk);
+      start = longint'(cycle);
+      while (model.destage_reads < reads_before + 3 && longint'(cycle) < start + 2000)
+        @(posedge clk);
+      wait_for_zone_wait("three pages");
+
+      // Two more rises, one for each page sent
+      for (int i = 0; i < 2; i++) begin
+        int decoded;
+        decoded = env.pages_decoded;
+        reg_write_task(REG_ZONE_FREE, 32'(zones[i]));
+        start = longint'(cycle);
+        while (env.pages_decoded == decoded && longint'(cycle) < start + 2000)
+          @(posedge clk);
+        if (env.pages_decoded == decoded)
+          bench_error("zone wait: no page sent with one zone freed");
+        value = '0;
+        while (!value[8] && longint'(cycle) < start + 3000)
+          reg_read_unchecked(REG_STATUS, value);
+        if (!value[8])
+          bench_error("zone wait: ZONE_WAIT still 0 after a page was sent with two more waiting");
+      end
+      reg_read_unchecked(REG_ZONE_WAITS, count);
+      if (count !== 32'd3)
+        bench_error($sformatf("zone wait: ZONE_WAITS %0d before the cut read, expected 3", count));
+
+      // Assert rst_n a set number of clk edges after reg_req rises
+      cut = new(1'b0, REG_ZONE_WAITS, '0, 1'b0);
+      env.reg_queue.push_back(cut);
+      @(posedge reg_req);
+      rise_time = $realtime - period_ns / 2.0;
+      phase = rise_time - period_ns * $floor(rise_time / period_ns);
+      length = 1 + offset % 4;
+      repeat (offset) @(posedge clk);
+      pulse_core_reset(length);
+      rise = longint'(cycle);
+      while (!cut.finished)
+        @(posedge reg_clk);
+
+      // Check the word against both sides of the reset
+      if (!cut.done) begin
+        bench_error($sformatf("zone wait: read cut %0d cycles after reg_req rose was not completed", offset));
+      end else if (cut.rdata === count) begin
+        taken = {taken, $sformatf(" %0d", offset)};
+      end else if (cut.rdata === '0) begin
+        served = {served, $sformatf(" %0d", offset)};
+        if (reg_ack_rise_cycle < rise + 16)
+          bench_error($sformatf("zone wait: read cut %0d cycles after reg_req rose read 0, acknowledged %0d cycles after rst_n rose, before the core reset ended",
+                                offset, reg_ack_rise_cycle - rise));
+      end else begin
+        bench_error($sformatf("zone wait: read cut %0d cycles after reg_req rose returned 0x%08h, neither 0x%08h nor 0",
+                              offset, cut.rdata, count));
+      end
+      bench_note($sformatf("zone wait: %0d-cycle core reset %0d cycles after reg_req rose (at %0.3f ns after a clk edge): ZONE_WAITS 0x%08h",
+                           length, offset, phase, cut.rdata));
+      wait_ready(2000);
+    end
+    bench_note($sformatf("zone wait: cut reads returned the word before the reset at offsets%s", taken));
+    bench_note($sformatf("zone wait: cut reads were served after the reset at offsets%s", served));
+    check_zone_wait("idle after the cut reads", 0, 0);
+  endtask
+
+  task automatic test_zone_wait();
+    bit [31:0] value;
+    int unsigned waits;
+    int decoded;
+    longint start;
+    wab_reg_request cut;
+    wab_reg_request first;
+    watchdog_cycles = 120000;
+    env.initial_credits = 0;
+    startup(0, 7);
+    check_zone_wait("idle after start-up", 0, 0);
+
+    // The count is checked from 0 up to a few rises. Its wrap from 0xFFFFFFFF
+    // to 0 is left unchecked, because every rise takes a page of 261 beats and
+    // the bench has no way to preset the count.
+    waits = 0;
+
+    // Three pages, no zone and no credit
+    bench_note("zone wait: three pages filled with no zone free and no credit");
+    zone_wait_lines(4'b0111, 4);
+    wait_for_zone_wait("three pages");
+    waits++;
+    check_zone_wait("three pages wait", 1, waits);
+    reg_read_unchecked(REG_CREDITS, value);
+    if (value != 0)
+      bench_error($sformatf("zone wait: CREDITS %0d with none returned", value));
+
+    // Credits returned during the wait
+    env.initial_credits = 64;
+    env.credits_owed = 64;
+    wait_cycles(1500);
+    check_zone_wait("three pages wait with credits", 1, waits);
+    if (model.pages_sent != 0)
+      bench_error($sformatf("zone wait: %0d pages sent with no zone free", model.pages_sent));
+
+    // One zone: the page stalls for credits after its header. A page between
+    // its first and last beat is being sent, so this stall is no zone wait.
+    bench_note("zone wait: one zone freed, credits held once the page has started");
+    decoded = env.pages_decoded;
+    fork
+      begin
+        longint limit;
+        limit = longint'(cycle) + 4000;
+        while (model.pages_sent == 0 && longint'(cycle) < limit)
+          @(posedge clk);
+        if (model.pages_sent != 0)
+          env.credit_hold = 1;
+      end
+    join_none
+    load_zones(1);
+    start = longint'(cycle);
+    while ((model.pages_sent == 0 || env.credits_held > 0) && longint'(cycle) < start + 3000)
+      @(posedge clk);
+    wait_cycles(20);
+    if (model.pages_sent != 1 || env.pages_decoded != decoded)
+      bench_error($sformatf("zone wait: %0d pages started and %0d ended with one zone and credits held",
+                            model.pages_sent, env.pages_decoded - decoded));
+    check_zone_wait("page held for credits", 0, waits);
+    if (env.pages_decoded != decoded)
+      bench_error("zone wait: the held page ended before both reads");
+    env.credit_hold = 0;
+    start = longint'(cycle);
+    while (env.pages_decoded == decoded && longint'(cycle) < start + 3000)
+      @(posedge clk);
+    if (!model.page_may_wait())
+      bench_error("zone wait: no page left after the first");
+    wait_for_zone_wait("two pages left");
+    waits++;
+    check_zone_wait("two pages wait", 1, waits);
+
+    // A zone for each of the other two pages
+    bench_note("zone wait: one zone a page for the last two");
+    zone_wait_send("second page");
+    wait_for_zone_wait("one page left");
+    waits++;
+    check_zone_wait("one page waits", 1, waits);
+    zone_wait_send("third page");
+    start = longint'(cycle);
+    while (model.pages_out.size() > 0 && longint'(cycle) < start + 2000)
+      @(posedge clk);
+    wait_cycles(600);
+    if (model.page_may_wait() || model.pages_sent != 3)
+      bench_error($sformatf("zone wait: %0d pages sent, lines still waiting %0b", model.pages_sent, model.page_may_wait()));
+    check_zone_wait("stream idle", 0, waits);
+
+    // A later wait
+    bench_note("zone wait: a fourth page after the idle stream");
+    zone_wait_lines(4'b1000, 3);
+    wait_for_zone_wait("fourth page");
+    waits++;
+    check_zone_wait("fourth page waits", 1, waits);
+
+    // Register reset in mid-access, STATUS read first
+    bench_note("zone wait: register reset in mid-access during the wait");
+    cut = new(1'b0, REG_ZONE_WAITS, '0, 1'b0);
+    first = new(1'b0, REG_STATUS, '0, 1'b0);
+    env.reg_reset_after = 2;
+    env.reg_reset_length = 2;
+    env.reg_queue.push_back(cut);
+    env.reg_queue.push_back(first);
+    while (!first.finished)
+      @(posedge reg_clk);
+    bench_note($sformatf("zone wait: first read after the register reset: STATUS 0x%08h", first.rdata));
+    if (first.start_cycle != env.reg_release_cycle)
+      bench_error("zone wait: the read after the register reset was not raised as the reset ended");
+    if (!first.done || first.rdata !== 32'h0000_01F1)
+      bench_error($sformatf("zone wait: STATUS 0x%08h after the register reset, expected 0x000001F1", first.rdata));
+    if (cut.done && cut.rdata !== 32'(waits))
+      bench_error($sformatf("zone wait: ZONE_WAITS %0d before the register reset, expected %0d", cut.rdata, waits));
+    check_zone_wait("wait through the register reset", 1, waits);
+
+    // Register reset between accesses, ZONE_WAITS read first
+    bench_note("zone wait: register reset between accesses during the wait");
+    env.reg_reset_length = 3;
+    while (reg_rst_n)
+      @(posedge reg_clk);
+    first = new(1'b0, REG_ZONE_WAITS, '0, 1'b0);
+    env.reg_queue.push_back(first);
+    while (!first.finished)
+      @(posedge reg_clk);
+    bench_note($sformatf("zone wait: first read after the register reset: ZONE_WAITS %0d", first.rdata));
+    if (first.start_cycle != env.reg_release_cycle)
+      bench_error("zone wait: the read after the register reset was not raised as the reset ended");
+    if (!first.done || first.rdata !== 32'(waits))
+      bench_error($sformatf("zone wait: ZONE_WAITS %0d after the register reset, expected %0d", first.rdata, waits));
+    check_zone_wait("wait through the second register reset", 1, waits);
+
+    // Core reset, STATUS read first
+    bench_note("zone wait: core reset during the wait");
+    zone_wait_core_reset(5, REG_STATUS, value);
+    if (value[31:8] !== '0)
+      bench_error($sformatf("zone wait: STATUS 0x%08h after the core reset, expected ZONE_WAIT 0", value));
+    reg_read_unchecked(REG_ZONE_WAITS, value);
+    if (value !== '0)
+      bench_error($sformatf("zone wait: ZONE_WAITS %0d after the core reset, expected 0", value));
+    startup(0, 7);
+    check_zone_wait("idle after the core reset", 0, 0);
+
+    // Counting starts again from 0
+    bench_note("zone wait: a page waits after the core reset");
+    zone_wait_lines(4'b0010, 3);
+    wait_for_zone_wait("page after the core reset");
+    check_zone_wait("page waits after the core reset", 1, 1);
+
+    // One-cycle core reset, ZONE_WAITS read first
+    bench_note("zone wait: one-cycle core reset during the wait");
+    zone_wait_core_reset(1, REG_ZONE_WAITS, value);
+    if (value !== '0)
+      bench_error($sformatf("zone wait: ZONE_WAITS %0d after the core reset, expected 0", value));
+    reg_read_unchecked(REG_STATUS, value);
+    if (value[31:8] !== '0)
+      bench_error($sformatf("zone wait: STATUS 0x%08h after the core reset, expected ZONE_WAIT 0", value));
+
+    // Zones free ahead of the pages
+    startup(8, 7);
+    check_zone_wait("idle with zones free", 0, 0);
+    zone_wait_lines(4'b1111, 5);
+    drain("zone wait");
+    reg_read_unchecked(REG_STATUS, value);
+    if (value !== 32'h0000_00F1)
+      bench_error($sformatf("zone wait: STATUS 0x%08h after the flush, expected 0x000000F1", value));
+    reg_read_unchecked(REG_ZONE_WAITS, value);
+    bench_note($sformatf("zone wait: ZONE_WAITS %0d after %0d pages with zones free", value, model.pages_sent));
+    if (value !== '0)
+      bench_error($sformatf("zone wait: ZONE_WAITS %0d after pages that always had a zone free, expected 0", value));
+
+    zone_wait_allocator_work();
+    zone_wait_cut_reads();
+  endtask
+
+  task automatic run_test(string name);
+    case (name)
+      "workload":    test_workload();
+      "latency":     test_latency();
+      "random":      test_random();
+      "hazards":     test_hazards();
+      "model_cases": test_model_cases();
+      "fullset":     test_fullset();
+      "flush":       test_flush();
+      "core_reset":  test_core_reset();
+      "reg_reset":   test_reg_reset();
+      "credits":     test_credits();
+      "registers":   test_registers();
+      "zone_wait":   test_zone_wait();
+      default:       bench_error($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
+  // Random stream from its start, for each test of a run
+  function automatic void restart_random();
+    rng = new(64'(seed) * 64'd2654435761 + 64'd17);
+  endfunction
+
+  // Reset both domains between two tests of a run, as at power-on, and start
+  // the agents, the model and the test state again from there
+  task automatic restart_bench();
+    // Stop what the last test left running
+    disable fork;
+    env.host_queue.delete();
+    env.reg_queue.delete();
+    env.reg_offer = null;
+
+    // Let an access in flight end, so that the register reset cuts no write
+    while (u_reg.current != null)
+      @(posedge reg_clk);
+
+    // Assert the register reset first and the core reset inside it
+    env.reg_reset_after = 0;
+    env.reg_reset_length = 8;
+    while (reg_rst_n)
+      @(posedge reg_clk);
+    @(negedge clk);
+    rst_n = 1'b0;
+    test_start_cycle = longint'(cycle);
+    env = new();
+    env.quiet_until = test_start_cycle + 8 + 6;
+    model.restart(test_start_cycle);
+
+    // Restart every random stream and the test state
+    restart_random();
+    u_host.restart_random();
+    u_dram.restart_random();
+    u_media.restart_random();
+    watchdog_cycles = 200000;
+    zone_cursor = 0;
+    traffic_stop = 0;
+    traffic_running = 0;
+    firmware_stop = 0;
+    firmware_running = 0;
+    hot_lines.delete();
+    pool_lines.delete();
+    measuring = 0;
+    window_start = 0;
+    window_end = 0;
+    window_beats = 0;
+    window_pages = 0;
+    reset_request = null;
+    ready_edge = -1;
+    first_accept_edge = -1;
+    foreach (slice_reads[i])
+      slice_reads[i] = 0;
+    foreach (slice_slots[i])
+      slice_slots[i] = 0;
+    host_second_beat = 0;
+    nomination_attempt = -1;
+    timed_requests.delete();
+    nomination_events.delete();
+    flexible_requests.delete();
+    host_taken.delete();
+
+    // Release the core reset at the same edge as after power-on
+    repeat (8) @(posedge clk);
+    rst_n <= 1'b1;
+  endtask
+
   // Run
   initial begin : main
+    string list;
+    string tests [$];
+    int first;
     #0;
-    if (!$value$plusargs("test=%s", test_name))
-      test_name = "random";
+    if (!$value$plusargs("test=%s", list))
+      list = "random";
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
-    rng = new(64'(seed) * 64'd2654435761 + 64'd17);
+    restart_random();
     trace = $test$plusargs("trace");
-    bench_note($sformatf("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns));
+    bench_note($sformatf("test %s, seed %0d, clk period %0.3f ns", list, seed, period_ns));
+
+    // Split a comma-separated list of tests
+    first = 0;
+    for (int i = 0; i <= list.len(); i++)
+      if (i == list.len() || list[i] == ",") begin
+        tests.push_back(list.substr(first, i - 1));
+        first = i + 1;
+      end
 
     // Power-on reset; the register agent releases its own
     repeat (8) @(posedge clk);
     rst_n <= 1'b1;
 
-    case (test_name)
-      "workload":   test_workload();
-      "latency":    test_latency();
-      "random":     test_random();
-      "hazards":    test_hazards();
-      "model_cases": test_model_cases();
-      "fullset":    test_fullset();
-      "flush":      test_flush();
-      "core_reset": test_core_reset();
-      "reg_reset":  test_reg_reset();
-      "credits":    test_credits();
-      "registers":  test_registers();
-      default:      bench_error($sformatf("unknown test %s", test_name));
-    endcase
+    foreach (tests[i]) begin
+      int errors_before;
+      if (i > 0) begin
+        bench_note($sformatf("reset of both domains before test %s", tests[i]));
+        restart_bench();
+      end
+      test_name = tests[i];
+      errors_before = error_count;
+      run_test(test_name);
+      if (tests.size() > 1)
+        bench_note($sformatf("test %s: %s", test_name,
+                             error_count == errors_before ? "passed" : $sformatf("%0d errors", error_count - errors_before)));
+    end
 
     bench_note($sformatf("register accesses %0d, slowest %0d reg_clk cycles", u_reg.accesses, u_reg.worst_cycles));
     if (error_count == 0) begin
