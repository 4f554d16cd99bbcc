// Media controller model

module wab_media_model
  import wab_ref_pkg::*;
  import wab_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [63:0]  cycle,
  input  logic         media_wr_valid,
  input  logic         media_wr_first,
  input  logic         media_wr_last,
  input  logic [127:0] media_wr_data,
  output logic         media_credit,
  input  logic         media_credit_ready,
  output logic         media_ack_valid,
  output logic [7:0]   media_ack_page
);

  wab_rng      rng;
  int unsigned seed;
  int          reset_count;
  bit          started;
  longint      credit_due [$];
  ack_entry_t  ack_wait [$];
  bit [127:0]  beats [261];
  int          beat_index;
  bit          in_page;
  bit          stray;
  bit          reset_seen;
  longint      fall_cycle;

  initial begin
    media_credit = 1'b0;
    media_ack_valid = 1'b0;
    media_ack_page = '0;
    reset_count = 0;
    started = 0;
    credit_due.delete();
    ack_wait.delete();
    beat_index = 0;
    in_page = 0;
    stray = 0;
    reset_seen = 0;
    fall_cycle = 0;
    for (int i = 0; i < 261; i++)
      beats[i] = '0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    restart_random();
  end

  // Random stream from its start, for each test of a run
  function automatic void restart_random();
    rng = new(64'(seed) * 64'd104729 + 64'd5);
  endfunction

  function automatic void log_page(longint now);
    page_log_t entry;
    entry.number = beats[0][17:10];
    entry.zone = beats[0][9:0];
    entry.count = int'(beats[0][22:18]);
    entry.header_cycle = now - 260;
    entry.done_cycle = now;
    for (int i = 0; i < 16; i++) begin
      bit [31:0] line_entry;
      line_entry = beats[1 + i / 4][32 * (i % 4) +: 32];
      entry.line[i] = {line_entry[19:0], line_entry[27:20], entry.number[7:6]};
      entry.mask[i] = line_entry[31:28];
    end
    env.page_log.push_back(entry);
  endfunction

  always @(posedge clk) begin
    longint now;
    bit quiet;
    int held_before;
    now = longint'(cycle);
    quiet = !rst_n || now <= env.quiet_until || reset_count > 0;

    // Credits as the block counts them
    held_before = env.credits_held;
    if (!media_credit_ready) begin
      env.credits_held = 0;
    end else begin
      if (media_wr_valid && !quiet) begin
        if (held_before < 1)
          bench_error("media beat sent without a credit");
        env.credits_held--;
      end
      if (media_credit && !stray)
        env.credits_held++;
      else if (media_credit)
        bench_error("media credit counted while the core is in reset");
    end
    if (env.credits_held > 255)
      bench_error($sformatf("media credits held %0d, above 255", env.credits_held));

    // Page stream
    if (media_wr_valid && !quiet) begin
      if (!in_page) begin
        if (!media_wr_first)
          bench_error("media beat outside a page without media_wr_first");
        in_page = 1;
        beat_index = 0;
      end else if (media_wr_first) begin
        bench_error($sformatf("media_wr_first on beat %0d of a page", beat_index));
      end
      if (media_wr_last != (beat_index == 260))
        bench_error($sformatf("media_wr_last %0b on beat %0d", media_wr_last, beat_index));
      beats[beat_index] = media_wr_data;
      // Padding beats of unused entries and unmasked sectors may be unknown
      if (beat_index < 5 && $isunknown(media_wr_data))
        bench_error($sformatf("media header or entry beat %0d unknown", beat_index));
      if (beat_index >= 5) begin
        int entry;
        int sector;
        entry = (beat_index - 5) / 16;
        sector = ((beat_index - 5) % 16) / 4;
        if (entry < int'(beats[0][22:18]) && beats[1 + entry / 4][32 * (entry % 4) + 28 + sector]
            && $isunknown(media_wr_data))
          bench_error($sformatf("media data beat %0d of a masked sector unknown", beat_index));
      end
      if (beat_index == 0)
        model.page_header(media_wr_data, now);
      credit_due.push_back(now + rng.range(env.credit_delay_min, env.credit_delay_max));
      if (beat_index == 260) begin
        model.page_complete(beats, now);
        log_page(now);
        env.pages_decoded++;
        env.last_page_done = now;
        if (env.ack_manual || env.ack_hold_next)
          env.ack_held.push_back('{number: beats[0][17:10], due: 0});
        else
          ack_wait.push_back('{number: beats[0][17:10], due: now + rng.range(env.ack_delay_min, env.ack_delay_max)});
        env.ack_hold_next = 0;
        in_page = 0;
        beat_index = 0;
      end else begin
        beat_index++;
      end
    end

    // Acknowledge taken at this edge
    if (media_ack_valid && !quiet) begin
      model.page_acked(media_ack_page, now);
      env.acks_sent++;
    end

    // Reset follows rst_n through a synchronizer of its own
    if (!rst_n)
      reset_count = 3;
    else if (reset_count > 0)
      reset_count--;

    // Credits offered while the core is in reset, which the block must not count
    if (!rst_n && !reset_seen)
      fall_cycle = now;
    reset_seen = !rst_n;
    stray = env.offer_in_reset && now >= fall_cycle + 4 && (!rst_n || reset_count > 0 || now < env.reset_rise_cycle + 16);

    if (reset_count > 0 || stray) begin
      started = 0;
      credit_due.delete();
      ack_wait.delete();
      in_page = 0;
      beat_index = 0;
      env.credits_owed = 0;
      env.credits_due = 0;
      media_credit <= stray;
      media_ack_valid <= 1'b0;
    end else begin
      // Full count once the counter is out of reset
      if (!started && media_credit_ready) begin
        started = 1;
        env.credits_owed = env.initial_credits;
      end
      for (int i = credit_due.size() - 1; i >= 0; i--) begin
        if (credit_due[i] <= now) begin
          credit_due.delete(i);
          env.credits_owed++;
        end
      end
      env.credits_due = credit_due.size();
      if (media_credit_ready && env.credits_owed > 0 && !env.credit_hold && env.credit_budget != 0
          && rng.percent(env.credit_percent)) begin
        media_credit <= 1'b1;
        env.credits_owed--;
        if (env.credit_budget > 0)
          env.credit_budget--;
      end else begin
        media_credit <= 1'b0;
      end

      // One acknowledge a cycle, earliest due first
      foreach (env.ack_release[i])
        ack_wait.push_back(env.ack_release[i]);
      env.ack_release.delete();
      begin
        int pick;
        pick = -1;
        foreach (ack_wait[i])
          if (ack_wait[i].due <= now + 1 && (pick < 0 || ack_wait[i].due < ack_wait[pick].due))
            pick = i;
        if (pick >= 0) begin
          media_ack_valid <= 1'b1;
          media_ack_page <= ack_wait[pick].number;
          ack_wait.delete(pick);
        end else begin
          media_ack_valid <= 1'b0;
        end
      end
    end
  end

endmodule
