// Scan shift bench

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import scan_chains_pkg::*;

  localparam int REPORT_LIMIT = 5;

  function automatic int longest();
    int result = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      result = (CHAIN_LENGTH[chain] > result) ? CHAIN_LENGTH[chain] : result;
    end
    return result;
  endfunction

  // The pattern is longer than every chain, and the run lasts until all of it
  // has come out again. Its toggling bits come in short bursts, because every
  // toggling flop also drives the functional logic, which sets the run time.
  localparam int BURST_BITS = 64;
  localparam int PATTERN_BITS = (longest() + 16 > 4 * BURST_BITS + 48) ? longest() + 16 : 4 * BURST_BITS + 48;
  localparam int TOTAL_CYCLES = PATTERN_BITS + longest() + 4;

  logic                   shift_clk;
  logic [CHAIN_COUNT-1:0] chain_in;
  logic [CHAIN_COUNT-1:0] chain_out;

  scan_dut u_scan_dut (
    .shift_clk (shift_clk),
    .chain_in  (chain_in),
    .chain_out (chain_out)
  );

  // Shift clock, 100 MHz on every clock port
  initial begin
    shift_clk = 1'b0;
    forever #5.0 shift_clk = ~shift_clk;
  end

  // Pattern: a walking one, bursts of alternating, paired and pseudo-random
  // bits, zeros, and a last walking one
  function automatic logic pattern(int chain, int cycle);
    int unsigned hash;
    int offset;
    offset = cycle - 16;
    if (cycle < 16) begin
      return cycle == 0;
    end
    if (offset < BURST_BITS) begin
      return 1'((offset + chain) % 2);
    end
    if (offset < 2 * BURST_BITS) begin
      return 1'(((offset + chain) / 2) % 2);
    end
    if (offset < 3 * BURST_BITS) begin
      hash = (cycle * 32'd2654435761) ^ (chain * 32'd40503) ^ 32'h5bd1e995;
      hash = hash ^ (hash >> 15);
      hash = hash * 32'd2246822519;
      return hash[13];
    end
    return cycle == PATTERN_BITS - 16;
  endfunction

  logic history [CHAIN_COUNT][TOTAL_CYCLES];
  int   errors [CHAIN_COUNT];
  int   checked [CHAIN_COUNT];
  int   measured [CHAIN_COUNT];
  int   failures;

  // Compare the outputs after the shift edge of one cycle
  // The walking one follows only zeros, so the first one at an output gives
  // the length that the chain shifts.
  task automatic check_cycle(int cycle);
    int source;
    logic expected;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      source = cycle - CHAIN_LENGTH[chain] + 1;
      if (measured[chain] == 0 && chain_out[chain] === !CHAIN_INVERTS[chain]) begin
        measured[chain] = cycle + 1;
      end
      if (CHAIN_LENGTH[chain] == 0 || source < 0) begin
        continue;
      end
      expected = history[chain][source] ^ CHAIN_INVERTS[chain];
      checked[chain]++;
      if (chain_out[chain] !== expected) begin
        errors[chain]++;
        if (errors[chain] <= REPORT_LIMIT) begin
          $display("scan shift: chain %0d cycle %0d: out %b, expected %b (input of cycle %0d)",
                   chain, cycle, chain_out[chain], expected, source);
        end
      end
    end
  endtask

  initial begin
    chain_in = '0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("scan shift: chain %0d: %0d flops, %s at its output", chain, CHAIN_LENGTH[chain],
               CHAIN_INVERTS[chain] ? "inverted" : "true");
      if (CHAIN_LENGTH[chain] == 0) begin
        $display("scan shift: chain %0d has no flops", chain);
      end
    end
    $display("scan shift: %0d pattern bits (walking ones and bursts of %0d alternating, paired and pseudo-random bits) in %0d cycles",
             PATTERN_BITS, BURST_BITS, TOTAL_CYCLES);

    for (int cycle = 0; cycle < TOTAL_CYCLES; cycle++) begin
      @(negedge shift_clk);
      #1.0;
      if (cycle > 0) begin
        check_cycle(cycle - 1);
      end
      if (cycle % 1000 == 0) begin
        $display("scan shift: cycle %0d", cycle);
      end
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        history[chain][cycle] = pattern(chain, cycle);
        chain_in[chain] = history[chain][cycle];
      end
    end
    @(negedge shift_clk);
    #1.0;
    check_cycle(TOTAL_CYCLES - 1);

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("scan shift: chain %0d: %0d samples compared, %0d mismatches, walking one after %0d shifts (netlist %0d)",
               chain, checked[chain], errors[chain], measured[chain], CHAIN_LENGTH[chain]);
      if (errors[chain] != 0 || measured[chain] != CHAIN_LENGTH[chain] || checked[chain] < PATTERN_BITS) begin
        failures++;
      end
    end
    $display("scan shift: not checked: capture, and shift timing, since the netlist runs without delays");
    if (failures == 0) begin
      $display("scan shift: PASS, %0d chains shifted %0d cycles without a mismatch", CHAIN_COUNT, TOTAL_CYCLES);
    end else begin
      $error("scan shift: FAIL, %0d of %0d chains failed", failures, CHAIN_COUNT);
    end
    $finish;
  end

  // Give up on a hung run
  initial begin
    #(20.0 * TOTAL_CYCLES + 1000.0);
    $fatal(1, "scan shift: FAIL, time-out");
  end

endmodule
