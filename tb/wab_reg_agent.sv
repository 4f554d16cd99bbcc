// Register port agent

module wab_reg_agent
  import wab_ref_pkg::*;
  import wab_tb_pkg::*;
(
  input  logic        reg_clk,
  input  logic [63:0] cycle,
  output logic        reg_rst_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  typedef enum int {
    PORT_IDLE,
    PORT_WAIT_ACK,
    PORT_WAIT_LOW,
    PORT_RESET
  } port_state_e;

  port_state_e    state;
  wab_reg_request current;
  int             edges;
  bit             slow;
  longint         start_cycle;
  int             reset_edges;
  int             reset_left;
  int             accesses;
  int             worst_cycles;
  int             lower_left;
  int             ack_reset_wait;
  int             ack_reset_length;
  logic           ack_before;

  initial begin
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    state = PORT_RESET;
    current = null;
    edges = 0;
    slow = 0;
    start_cycle = 0;
    reset_edges = 0;
    reset_left = 8;
    accesses = 0;
    worst_cycles = 0;
    lower_left = 0;
    ack_reset_wait = 0;
    ack_reset_length = 0;
    ack_before = 1'b0;
  end

  function automatic void start_access();
    current = env.reg_queue.pop_front();
    start_cycle = longint'(cycle);
    current.start_cycle = start_cycle;
    current.start_time = $realtime;
    model.reg_start(current.write, current.address, current.wdata);
    reg_addr <= current.address;
    reg_write <= current.write;
    reg_wdata <= current.wdata;
    reg_req <= 1'b1;
    edges = 0;
    slow = !env.core_running;
    state = PORT_WAIT_ACK;
  endfunction

  function automatic void finish_access(bit done);
    current.done = done;
    current.finished = 1;
    current.finish_cycle = longint'(cycle);
    current = null;
  endfunction

  // Raise the request offered for the register reset
  // The agent raises it at the edge by which reg_offer_edges edges have
  // sampled reg_rst_n low, or together with reg_rst_n when the count is 0.
  function automatic void raise_offer();
    current = env.reg_offer;
    env.reg_offer = null;
    start_cycle = longint'(cycle);
    current.start_cycle = start_cycle;
    current.start_time = $realtime;
    model.reg_start(current.write, current.address, current.wdata);
    reg_addr <= current.address;
    reg_write <= current.write;
    reg_wdata <= current.wdata;
    reg_req <= 1'b1;
  endfunction

  function automatic void start_reset();
    if (current != null) begin
      model.reg_abort(current.write, current.address, current.wdata);
      finish_access(0);
    end
    reg_rst_n <= 1'b0;
    reg_req <= 1'b0;
    // The access has ended, so the bus may take other values during the reset
    if (env.reg_reset_bus != null) begin
      reg_addr <= env.reg_reset_bus.address;
      reg_write <= env.reg_reset_bus.write;
      reg_wdata <= env.reg_reset_bus.wdata;
      env.reg_reset_bus = null;
    end
    reset_left = env.reg_reset_length;
    env.reg_reset_length = 0;
    state = PORT_RESET;
    if (env.reg_offer != null && env.reg_offer_edges == 0)
      raise_offer();
  endfunction

  // Lower reg_req, then drive the next access's bus without a request
  function automatic void lower_request();
    reg_req <= 1'b0;
    if (env.reg_lower_bus != null) begin
      reg_addr <= env.reg_lower_bus.address;
      reg_write <= env.reg_lower_bus.write;
      reg_wdata <= env.reg_lower_bus.wdata;
      env.reg_lower_bus = null;
    end
  endfunction

  // Result of a read that has completed
  function automatic void check_read();
    bit racing;
    bit [31:0] expected;
    racing = (current.address[11:2] == 10'h008 || current.address[11:2] == 10'h00A
              || current.address[11:2] == 10'h00B || current.address[11:2] == 10'h00F)
             && model.last_header_cycle >= start_cycle - 8;
    if (current.check && !racing && model.reg_expected(current.address, expected) && current.rdata !== expected)
      bench_error($sformatf("register 0x%03h read 0x%08h, expected 0x%08h", current.address, current.rdata, expected));
  endfunction

  always @(posedge reg_clk) begin
    // Acknowledge low during a register reset
    if (!reg_rst_n)
      reset_edges++;
    else
      reset_edges = 0;
    if (reset_edges >= 1 && reg_ack)
      bench_error("reg_ack high during the register reset");

    // Acknowledge rises only while a request is up
    if (ack_before === 1'b0 && reg_ack === 1'b1 && reg_req !== 1'b1)
      bench_error("reg_ack rose at a reg_clk edge at which reg_req was low");
    ack_before = reg_ack;

    case (state)
      PORT_IDLE: begin
        if (reg_ack)
          edges++;
        else
          edges = 0;
        if (edges == 8)
          bench_error("reg_ack high with no access in progress");
        if (env.reg_queue.size() > 0 && !reg_ack)
          start_access();
        else if (env.reg_reset_length > 0)
          start_reset();
      end

      PORT_WAIT_ACK: begin
        edges++;
        if (!env.core_running)
          slow = 1;
        if (env.reg_reset_length > 0 && edges >= env.reg_reset_after) begin
          start_reset();
        end else if (reg_ack) begin
          accesses++;
          if (!slow && edges > worst_cycles)
            worst_cycles = edges;
          // The acknowledge is seen one edge after it rises
          if (!slow && edges > 13)
            bench_error($sformatf("register access to 0x%03h took %0d reg_clk cycles", current.address, edges));
          if (!current.write && $isunknown(reg_rdata))
            bench_error($sformatf("register 0x%03h read an unknown value", current.address));
          current.rdata = reg_rdata;
          lower_left = env.reg_lower_delay;
          env.reg_lower_delay = 0;
          if (lower_left == 0)
            lower_request();
          edges = 0;
          state = PORT_WAIT_LOW;
          if (env.reg_ack_reset_after > 0) begin
            ack_reset_wait = env.reg_ack_reset_after;
            ack_reset_length = env.reg_ack_reset_length;
            env.reg_ack_reset_after = 0;
            env.reg_ack_reset_length = 0;
          end
        end else if (edges > 4000) begin
          bench_error($sformatf("register access to 0x%03h never acknowledged", current.address));
          model.reg_abort(current.write, current.address, current.wdata);
          finish_access(0);
          reg_req <= 1'b0;
          state = PORT_IDLE;
        end
      end

      PORT_WAIT_LOW: begin
        edges++;
        if (env.reg_reset_length > 0) begin
          start_reset();
        end else if (lower_left > 0) begin
          lower_left--;
          if (lower_left == 0)
            lower_request();
        end else if (!reg_ack) begin
          if (current.write)
            model.reg_write(current.address, current.wdata);
          else
            check_read();
          finish_access(1);
          state = PORT_IDLE;
          if (env.reg_queue.size() > 0)
            start_access();
        end else if (edges > 4000) begin
          bench_error("reg_ack never fell");
          finish_access(0);
          state = PORT_IDLE;
        end
      end

      default: begin
        // A request raised in the reset stays up until it is acknowledged
        if (env.reg_offer != null && current == null && reset_edges >= env.reg_offer_edges)
          raise_offer();
        if (reset_left > 1) begin
          reset_left--;
        end else begin
          // The first access goes out at the edge that ends the reset
          reg_rst_n <= 1'b1;
          env.reg_release_cycle = longint'(cycle);
          edges = 0;
          if (current != null) begin
            slow = 1;
            state = PORT_WAIT_ACK;
          end else begin
            state = PORT_IDLE;
            if (env.reg_queue.size() > 0 && !reg_ack)
              start_access();
          end
        end
      end
    endcase

    // Register reset placed after an acknowledge
    // The count includes the edge at which reg_ack is seen, so that a wait of
    // k lets edge k after it be the first to sample reg_rst_n low.
    if (ack_reset_wait > 0) begin
      ack_reset_wait--;
      if (ack_reset_wait == 0) begin
        env.reg_reset_length = ack_reset_length;
        start_reset();
      end
    end
  end

endmodule
