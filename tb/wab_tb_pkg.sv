// Testbench settings and agent state

package wab_tb_pkg;

  import wab_ref_pkg::*;

  // Page as decoded by the media model
  typedef struct {
    bit [7:0]  number;
    bit [9:0]  zone;
    int        count;
    longint    header_cycle;
    longint    done_cycle;
    bit [29:0] line [16];
    bit [3:0]  mask [16];
  } page_log_t;

  typedef struct {
    bit [7:0] number;
    longint   due;
  } ack_entry_t;

  // Register access handed to the register agent
  class wab_reg_request;
    bit        write;
    bit [11:0] address;
    bit [31:0] wdata;
    bit        check;
    bit [31:0] rdata;
    bit        done;
    bit        finished;
    longint    start_cycle;
    realtime   start_time;
    longint    finish_cycle;

    function new(bit write, bit [11:0] address, bit [31:0] wdata, bit check);
      this.write = write;
      this.address = address;
      this.wdata = wdata;
      this.check = check;
      rdata = '0;
      done = 0;
      finished = 0;
      start_cycle = -1;
      start_time = 0.0;
      finish_cycle = 0;
    endfunction
  endclass

  class wab_env;

    // Host request port
    int host_gap_percent;
    int host_beat_gap_percent;
    int host_beat_gap_max;
    int rsp_ready_percent;
    bit rsp_hold;

    // DRAM ports
    int wr_ready_percent;
    int rd_ready_percent;
    int rdata_percent;
    int read_latency_min;
    int read_latency_max;
    bit wr_hold;
    bit rd_hold;

    // Media stream
    int initial_credits;
    bit credit_hold;
    int credit_budget;
    int credit_percent;
    int credit_delay_min;
    int credit_delay_max;
    int ack_delay_min;
    int ack_delay_max;
    bit ack_manual;
    bit ack_hold_next;

    // Agent state
    wab_request     host_queue [$];
    wab_reg_request reg_queue [$];
    int         outstanding;
    bit         host_busy;
    bit [7:0]   next_tag;
    longint     quiet_until;
    longint     reset_rise_cycle;
    bit         core_running;
    bit         offer_in_reset;
    int         credits_held;
    int         credits_owed;
    int         credits_due;
    int         pages_decoded;
    int         acks_sent;
    int         dram_reads_pending;
    page_log_t  page_log [$];
    ack_entry_t ack_held [$];
    ack_entry_t ack_release [$];
    longint     last_page_done;
    int         reg_reset_length;
    int         reg_reset_after;
    wab_reg_request reg_offer;
    int         reg_offer_edges;
    wab_reg_request reg_reset_bus;
    longint     reg_release_cycle;
    int         reg_lower_delay;
    wab_reg_request reg_lower_bus;
    int         reg_ack_reset_after;
    int         reg_ack_reset_length;

    function new();
      defaults();
      host_queue.delete();
      reg_queue.delete();
      outstanding = 0;
      host_busy = 0;
      next_tag = 0;
      quiet_until = 0;
      reset_rise_cycle = 0;
      core_running = 0;
      offer_in_reset = 0;
      credits_held = 0;
      credits_owed = 0;
      credits_due = 0;
      pages_decoded = 0;
      acks_sent = 0;
      dram_reads_pending = 0;
      page_log.delete();
      ack_held.delete();
      ack_release.delete();
      last_page_done = 0;
      reg_reset_length = 0;
      reg_reset_after = 0;
      reg_offer = null;
      reg_offer_edges = 2;
      reg_reset_bus = null;
      reg_release_cycle = -1;
      reg_lower_delay = 0;
      reg_lower_bus = null;
      reg_ack_reset_after = 0;
      reg_ack_reset_length = 0;
    endfunction

    // Every port ready and prompt
    function void defaults();
      host_gap_percent = 0;
      host_beat_gap_percent = 0;
      host_beat_gap_max = 0;
      rsp_ready_percent = 100;
      rsp_hold = 0;
      wr_ready_percent = 100;
      rd_ready_percent = 100;
      rdata_percent = 100;
      read_latency_min = 4;
      read_latency_max = 4;
      wr_hold = 0;
      rd_hold = 0;
      initial_credits = 64;
      credit_hold = 0;
      credit_budget = -1;
      credit_percent = 100;
      credit_delay_min = 2;
      credit_delay_max = 2;
      ack_delay_min = 16;
      ack_delay_max = 16;
      ack_manual = 0;
      ack_hold_next = 0;
    endfunction

    // Backpressure on every port
    function void busy_ports();
      host_gap_percent = 30;
      host_beat_gap_percent = 25;
      host_beat_gap_max = 4;
      rsp_ready_percent = 70;
      wr_ready_percent = 75;
      rd_ready_percent = 60;
      rdata_percent = 70;
      read_latency_min = 3;
      read_latency_max = 40;
      credit_percent = 80;
      credit_delay_min = 1;
      credit_delay_max = 30;
      ack_delay_min = 10;
      ack_delay_max = 600;
    endfunction

    function wab_request make_request(bit write, bit [37:0] addr, bit [255:0] beat0, bit [255:0] beat1);
      wab_request request;
      request = new();
      request.write = write;
      request.addr = {addr[37:6], 6'b0};
      request.tag = next_tag;
      next_tag++;
      request.beat0 = beat0;
      request.beat1 = beat1;
      return request;
    endfunction

    function void push(wab_request request);
      host_queue.push_back(request);
    endfunction

    // Acknowledge a held page at a given edge
    function bit release_ack(bit [7:0] number, longint due);
      foreach (ack_held[i]) begin
        if (ack_held[i].number == number) begin
          ack_release.push_back('{number: number, due: due});
          ack_held.delete(i);
          return 1;
        end
      end
      return 0;
    endfunction

    function void release_all_acks(longint due);
      foreach (ack_held[i])
        ack_release.push_back('{number: ack_held[i].number, due: due + i});
      ack_held.delete();
    endfunction

    function int find_page(bit [29:0] line);
      for (int i = page_log.size() - 1; i >= 0; i--)
        for (int j = 0; j < page_log[i].count; j++)
          if (page_log[i].line[j] == line)
            return i;
      return -1;
    endfunction

    function void core_reset();
      host_queue.delete();
      outstanding = 0;
      credits_held = 0;
      credits_owed = 0;
      credits_due = 0;
      dram_reads_pending = 0;
      ack_held.delete();
      ack_release.delete();
    endfunction

  endclass

  wab_env env;

endpackage
