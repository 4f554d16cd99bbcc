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
  end

  function automatic void start_access();
    current = env.reg_queue.pop_front();
    start_cycle = longint'(cycle);
    current.start_cycle = start_cycle;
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

  function automatic void start_reset();
    if (current != null) begin
      model.reg_abort(current.write, current.address, current.wdata);
      finish_access(0);
    end
    reg_rst_n <= 1'b0;
    reg_req <= 1'b0;
    reset_left = env.reg_reset_length;
    env.reg_reset_length = 0;
    state = PORT_RESET;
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
          reg_req <= 1'b0;
          edges = 0;
          state = PORT_WAIT_LOW;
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
        if (reset_left > 1) begin
          reset_left--;
          // A request raised in the reset stays up until it is acknowledged
          if (env.reg_offer != null && current == null && reset_edges >= 2) begin
            current = env.reg_offer;
            env.reg_offer = null;
            start_cycle = longint'(cycle);
            current.start_cycle = start_cycle;
            model.reg_start(current.write, current.address, current.wdata);
            reg_addr <= current.address;
            reg_write <= current.write;
            reg_wdata <= current.wdata;
            reg_req <= 1'b1;
          end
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
  end

endmodule
