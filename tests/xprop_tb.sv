// Reset X-propagation bench

module xprop_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 40;
  localparam int POWER_UP_CYCLES = 600;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int REG_RESET_CYCLES = 3;
  localparam int AFTER_RESET_CYCLES = 400;
  localparam int REPORT_LIMIT = 20;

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

  // Clocks
  // reg_clk starts off the core clock's grid, since the two are asynchronous.
  initial begin
    clk = 1'b0;
    forever #0.588 clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    #0.31;
    forever #5.0 reg_clk = ~reg_clk;
  end

  // Idle inputs
  initial begin
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    host_req_valid = 1'b0;
    host_req_cmd = '0;
    host_req_data = '0;
    host_rsp_ready = 1'b1;
    dram_wr_ready = 1'b1;
    dram_rd_ready = 1'b1;
    dram_rdata_valid = 1'b0;
    dram_rdata = '0;
    media_credit = 1'b0;
    media_ack_valid = 1'b0;
    media_ack_page = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  // Output checks
  // Data buses count only while their valid is high. With idle inputs they are
  // not expected to be, so only the controls are really exercised.
  bit checking;
  int unsigned cycle;
  int unsigned checked_cycles;
  int unsigned errors;
  int unsigned ready_cycle;
  int unsigned credit_ready_cycle;
  int unsigned unknown_count[string];

  task automatic expect_known(string name, logic [255:0] value, int width);
    logic [255:0] mask;
    mask = (width == 256) ? '1 : ((256'd1 << width) - 1);
    if ($isunknown(value & mask)) begin
      errors++;
      unknown_count[name]++;
      if (errors <= REPORT_LIMIT) begin
        $display("xprop: cycle %0d: %s is %b", cycle, name, value[31:0]);
      end
    end
  endtask

  always @(negedge clk) begin
    cycle++;
    if (checking) begin
      checked_cycles++;
      expect_known("host_req_ready", 256'(host_req_ready), 1);
      expect_known("host_rsp_valid", 256'(host_rsp_valid), 1);
      expect_known("dram_wr_valid", 256'(dram_wr_valid), 1);
      expect_known("dram_rd_valid", 256'(dram_rd_valid), 1);
      expect_known("dram_rdata_ready", 256'(dram_rdata_ready), 1);
      expect_known("media_wr_valid", 256'(media_wr_valid), 1);
      expect_known("media_wr_first", 256'(media_wr_first), 1);
      expect_known("media_wr_last", 256'(media_wr_last), 1);
      expect_known("media_credit_ready", 256'(media_credit_ready), 1);
      expect_known("reg_ack", 256'(reg_ack), 1);
      expect_known("scan_out", 256'(scan_out), 9);
      if (host_rsp_valid === 1'b1) begin
        expect_known("host_rsp_data", 256'(host_rsp_data), 32);
      end
      if (dram_wr_valid === 1'b1) begin
        expect_known("dram_wr_addr", 256'(dram_wr_addr), 16);
        expect_known("dram_wr_data", dram_wr_data, 256);
      end
      if (dram_rd_valid === 1'b1) begin
        expect_known("dram_rd_addr", 256'(dram_rd_addr), 13);
      end
      if (media_wr_valid === 1'b1) begin
        expect_known("media_wr_data", 256'(media_wr_data), 128);
      end
      if (reg_ack === 1'b1) begin
        expect_known("reg_rdata", 256'(reg_rdata), 32);
      end
      if (ready_cycle == 0 && host_req_ready === 1'b1) begin
        ready_cycle = cycle;
      end
      if (credit_ready_cycle == 0 && media_credit_ready === 1'b1) begin
        credit_ready_cycle = cycle;
      end
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_reg_cycles(int count);
    repeat (count) @(negedge reg_clk);
  endtask

  // Reset sequences
  initial begin
    $display("xprop: power-up, rst_n low for %0d cycles and reg_rst_n for %0d reg_clk cycles, inputs idle",
             RESET_CYCLES, REG_RESET_CYCLES);
    wait_reg_cycles(REG_RESET_CYCLES);
    reg_rst_n = 1'b1;
    wait_cycles(RESET_CYCLES);
    rst_n = 1'b1;
    checking = 1'b1;
    wait_cycles(POWER_UP_CYCLES);
    $display("xprop: %0d cycles checked after power-up reset, %0d errors", checked_cycles, errors);
    if (ready_cycle != 0) begin
      $display("xprop: host_req_ready rose at cycle %0d", ready_cycle);
    end else begin
      $display("xprop: note: host_req_ready did not rise");
    end
    if (credit_ready_cycle != 0) begin
      $display("xprop: media_credit_ready rose at cycle %0d", credit_ready_cycle);
    end

    $display("xprop: core reset alone, rst_n low for %0d cycles", CORE_RESET_CYCLES);
    rst_n = 1'b0;
    wait_cycles(CORE_RESET_CYCLES);
    rst_n = 1'b1;
    wait_cycles(AFTER_RESET_CYCLES);
    $display("xprop: %0d cycles checked, %0d errors", checked_cycles, errors);

    $display("xprop: register reset alone, reg_rst_n low for %0d reg_clk cycles", REG_RESET_CYCLES);
    reg_rst_n = 1'b0;
    wait_reg_cycles(REG_RESET_CYCLES);
    reg_rst_n = 1'b1;
    wait_cycles(AFTER_RESET_CYCLES);
    $display("xprop: %0d cycles checked, %0d errors", checked_cycles, errors);

    $display("xprop: not checked: data buses while their valid is low, traffic, and timing");
    foreach (unknown_count[name]) begin
      $display("xprop: %s unknown in %0d samples", name, unknown_count[name]);
    end
    if (errors == 0) begin
      $display("xprop: PASS, no unknown control output in %0d cycles", checked_cycles);
    end else begin
      $error("xprop: FAIL, %0d unknown output samples in %0d cycles", errors, checked_cycles);
    end
    $finish;
  end

  // Give up on a hung run
  initial begin
    #10us;
    $fatal(1, "xprop: FAIL, time-out at cycle %0d", cycle);
  end

endmodule
