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
