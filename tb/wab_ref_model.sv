// Reference model of the buffer

package wab_ref_pkg;

  typedef enum bit [1:0] {
    SECTOR_CLEAN  = 2'd0,
    SECTOR_DIRTY  = 2'd1,
    SECTOR_EITHER = 2'd2
  } sector_state_e;

  // An acknowledge reaches the tag store a few cycles after the port sees it.
  localparam int ACK_SETTLE_CYCLES = 64;
  localparam int HIT_HOLD_CYCLES = 256;

  localparam bit [31:0] ID_VALUE = 32'h5741_4201;
  localparam bit [31:0] CONTROL_RESET = 32'h0000_0004;

  // Error reporting
  int unsigned error_count = 0;
  bit          trace = 0;
  int unsigned error_limit = 20;

  function automatic void bench_error(string text);
    error_count++;
    $display("ERROR [%0t] %s", $time, text);
    if (error_count >= error_limit) begin
      $display("BENCH FAIL: %0d errors", error_count);
      $finish;
    end
  endfunction

  function automatic void bench_note(string text);
    $display("[%0t] %s", $time, text);
  endfunction

  // Random numbers, the same in every simulator
  class wab_rng;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'h1;
    endfunction

    function bit [63:0] next64();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int unsigned next();
      bit [63:0] value;
      value = next64();
      return value[47:16];
    endfunction

    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit percent(int chance);
      return int'(next() % 100) < chance;
    endfunction

    function bit [255:0] data256();
      bit [255:0] value;
      for (int i = 0; i < 4; i++)
        value[64*i +: 64] = next64();
      return value;
    endfunction
  endclass

  // Address fields
  function automatic bit [29:0] line_of(bit [37:0] addr);
    return addr[37:8];
  endfunction

  function automatic bit [1:0] slice_of(bit [37:0] addr);
    return addr[9:8];
  endfunction

  function automatic bit [7:0] set_of(bit [37:0] addr);
    return addr[17:10];
  endfunction

  function automatic bit [19:0] tag_of(bit [37:0] addr);
    return addr[37:18];
  endfunction

  function automatic bit [1:0] sector_of(bit [37:0] addr);
    return addr[7:6];
  endfunction

  function automatic bit [37:0] make_addr(bit [19:0] tag, bit [7:0] set, bit [1:0] slice, bit [1:0] sector);
    return {tag, set, slice, sector, 6'b0};
  endfunction

  function automatic bit [31:0] sector_key(bit [29:0] line, bit [1:0] sector);
    return {line, sector};
  endfunction

  // One host request
  class wab_request;
    int unsigned seq;
    bit          write;
    bit [37:0]   addr;
    bit [7:0]    tag;
    bit [255:0]  beat0;
    bit [255:0]  beat1;
    longint      not_before;
    int          beat_gap;
    bit          measure;

    longint      accept_cycle;
    int          dram_beats;
    longint      dram_beat0_cycle;
    longint      dram_beat1_cycle;
    bit [12:0]   slot;
    bit          expect_hit;
    bit          responded;
    bit          rsp_hit;
    bit [12:0]   rsp_slot;

    bit            read_forced;
    sector_state_e read_state;
    bit            read_written;
    int unsigned   read_min_seq;
    bit [511:0]    read_latest;

    function new();
      seq = 0;
      write = 0;
      addr = '0;
      tag = '0;
      beat0 = '0;
      beat1 = '0;
      not_before = 0;
      beat_gap = 0;
      measure = 0;
      accept_cycle = 0;
      dram_beats = 0;
      dram_beat0_cycle = 0;
      dram_beat1_cycle = 0;
      slot = '0;
      expect_hit = 0;
      responded = 0;
      rsp_hit = 0;
      rsp_slot = '0;
      read_forced = 0;
      read_state = SECTOR_CLEAN;
      read_written = 0;
      read_min_seq = 0;
      read_latest = '0;
    endfunction
  endclass

  // DRAM line as seen by a destage read
  class wab_snapshot;
    bit [12:0]  slot;
    longint     cycle;
    bit [255:0] data [8];
    bit [29:0]  line [8];
    bit         known [8];

    function new();
      slot = '0;
      cycle = 0;
      for (int i = 0; i < 8; i++) begin
        data[i] = '0;
        line[i] = '0;
        known[i] = 0;
      end
    endfunction
  endclass

  // Page sent and not yet acknowledged
  class wab_page_record;
    bit [7:0]   number;
    bit [9:0]   zone;
    int         count;
    bit [29:0]  line [16];
    bit [12:0]  slot [16];
    bit [3:0]   mask [16];
    longint     read_cycle [16];
    bit [511:0] data [16][4];
    longint     sent_cycle;

    function new();
      number = '0;
      zone = '0;
      count = 0;
      sent_cycle = 0;
      for (int i = 0; i < 16; i++) begin
        line[i] = '0;
        slot[i] = '0;
        mask[i] = '0;
        read_cycle[i] = 0;
        for (int s = 0; s < 4; s++)
          data[i][s] = '0;
      end
    endfunction
  endclass

  // Expected read of a hit slot by the transaction layer
  typedef struct {
    longint    due;
    bit [12:0] slot;
    bit [1:0]  sector;
    bit [29:0] line;
  } host_dram_read_t;

  class wab_ref_model;

    // Tag state by slot {slice, set, way}
    bit            slot_valid [8192];
    bit [29:0]     slot_line [8192];
    sector_state_e slot_sector [8192][4];
    bit            slot_inflight [8192];
    longint        slot_read_cycle [8192];
    bit            slot_hit_seen [8192];
    longint        slot_hit_cycle [8192];
    bit [29:0]     slot_hit_line [8192];
    int            line_slot [bit [29:0]];

    // Sector history by {line, sector}
    bit [511:0]    latest_data [bit [31:0]];
    int unsigned   last_write_seq [bit [31:0]];
    longint        last_accept [bit [31:0]];
    int            pending_writes [bit [31:0]];
    bit [511:0]    media_data [bit [31:0]];
    longint        ack_seen [bit [31:0]];

    // DRAM region in 32-byte units
    bit [255:0]    dram_data [bit [15:0]];
    bit [29:0]     dram_line [bit [15:0]];
    int unsigned   dram_seq [bit [15:0]];

    // Transactions in flight
    wab_request      rsp_queue [$];
    wab_request      wr_queue [$];
    wab_snapshot     snapshots [$];
    wab_page_record  pages_out [bit [7:0]];
    host_dram_read_t host_reads [$];
    int unsigned     next_seq;

    // Zone allocator
    bit            zone_free [1024];
    bit [1:0]      zone_band [1024];
    bit [31:0]     zone_count [1024];
    bit            zone_known [1024];
    longint        zone_alloc_cycle [1024];
    bit [31:0]     band_limit [4];
    bit [9:0]      last_zone;
    bit            last_zone_valid;
    bit            pending_free_valid;
    bit [9:0]      pending_free_zone;
    bit            pending_free_taken;
    bit            pending_count_valid;
    bit [9:0]      pending_count_zone;
    bit [31:0]     pending_count_value;
    bit            pending_count_raced;
    longint        last_header_cycle;

    // Registers
    bit [2:0]      threshold;
    bit [9:0]      zone_index;

    // Counts since the last core reset
    int unsigned   pages_sent;
    int unsigned   pages_acked;
    int unsigned   lines_destaged;
    int unsigned   destage_reads;
    int unsigned   writes_done;
    int unsigned   reads_done;
    int unsigned   read_hits;
    int unsigned   write_hits;
    int unsigned   evictions;
    int unsigned   resolved;

    // Latency of marked requests
    int            max_write_latency;
    int            max_read_latency;
    int            write_samples;
    int            read_samples;

    function new();
      for (int z = 0; z < 1024; z++) begin
        zone_count[z] = '0;
        zone_known[z] = 0;
      end
      for (int s = 0; s < 8192; s++) begin
        slot_hit_seen[s] = 0;
        slot_hit_cycle[s] = 0;
        slot_hit_line[s] = '0;
      end
      max_write_latency = 0;
      max_read_latency = 0;
      write_samples = 0;
      read_samples = 0;
      reset_core(0);
    endfunction

    // Core reset: every line and queue is lost, zone counts stay
    function void reset_core(longint now);
      for (int s = 0; s < 8192; s++) begin
        slot_valid[s] = 0;
        slot_line[s] = '0;
        for (int k = 0; k < 4; k++)
          slot_sector[s][k] = SECTOR_CLEAN;
        slot_inflight[s] = 0;
        slot_read_cycle[s] = 0;
        slot_hit_seen[s] = 0;
      end
      line_slot.delete();
      latest_data.delete();
      last_write_seq.delete();
      last_accept.delete();
      pending_writes.delete();
      media_data.delete();
      ack_seen.delete();
      rsp_queue.delete();
      wr_queue.delete();
      snapshots.delete();
      pages_out.delete();
      host_reads.delete();
      next_seq = 1;
      for (int z = 0; z < 1024; z++) begin
        zone_free[z] = 0;
        zone_band[z] = 0;
        if (zone_known[z] && now > 0 && now - zone_alloc_cycle[z] < 32)
          zone_known[z] = 0;
        zone_alloc_cycle[z] = -1000;
      end
      for (int b = 0; b < 4; b++)
        band_limit[b] = 32'hFFFF_FFFF;
      last_zone = '0;
      last_zone_valid = 0;
      pending_free_valid = 0;
      pending_free_zone = '0;
      pending_free_taken = 0;
      pending_count_valid = 0;
      pending_count_zone = '0;
      pending_count_value = '0;
      pending_count_raced = 0;
      last_header_cycle = -1000;
      threshold = 3'd4;
      zone_index = '0;
      pages_sent = 0;
      pages_acked = 0;
      lines_destaged = 0;
      destage_reads = 0;
      writes_done = 0;
      reads_done = 0;
      read_hits = 0;
      write_hits = 0;
      evictions = 0;
      resolved = 0;
    endfunction

    // Next test of a run: a core reset, with DRAM contents and latency samples
    // cleared as at power-on. Zone counts stay known, as the block keeps them.
    function void restart(longint now);
      reset_core(now);
      dram_data.delete();
      dram_line.delete();
      dram_seq.delete();
      max_write_latency = 0;
      max_read_latency = 0;
      write_samples = 0;
      read_samples = 0;
    endfunction

    function string line_text(bit [29:0] line);
      return $sformatf("line 0x%010h (slice %0d set %0d tag 0x%05h)", {line, 8'h00}, line[1:0], line[9:2], line[29:10]);
    endfunction

    function int outstanding();
      return rsp_queue.size();
    endfunction

    // Host side
    function void host_accept(wab_request request, longint now);
      bit [29:0] line;
      bit [31:0] key;
      line = line_of(request.addr);
      key = sector_key(line, sector_of(request.addr));
      request.seq = next_seq;
      next_seq++;
      if (trace)
        bench_note($sformatf("accept %s tag 0x%02h addr 0x%010h seq %0d", request.write ? "write" : "read", request.tag, request.addr, request.seq));
      request.accept_cycle = now;
      rsp_queue.push_back(request);
      if (request.write) begin
        wr_queue.push_back(request);
        if (pending_writes.exists(key))
          pending_writes[key] = pending_writes[key] + 1;
        else
          pending_writes[key] = 1;
        last_write_seq[key] = request.seq;
        last_accept[key] = now;
      end else begin
        request.read_forced = pending_writes.exists(key) && pending_writes[key] > 0;
        request.read_written = last_write_seq.exists(key);
        request.read_min_seq = request.read_written ? last_write_seq[key] : 0;
        request.read_latest = latest_data.exists(key) ? latest_data[key] : '0;
        for (int i = wr_queue.size() - 1; i >= 0; i--)
          if (sector_key(line_of(wr_queue[i].addr), sector_of(wr_queue[i].addr)) == key) begin
            request.read_latest = {wr_queue[i].beat1, wr_queue[i].beat0};
            break;
          end
        if (line_slot.exists(line))
          request.read_state = slot_sector[line_slot[line]][sector_of(request.addr)];
        else
          request.read_state = SECTOR_CLEAN;
      end
    endfunction

    function void host_response(bit [31:0] response, longint now);
      wab_request request;
      bit [29:0] line;
      bit [1:0] sector;
      bit [31:0] key;
      bit hit;
      bit [12:0] slot;
      sector_state_e expected;
      if (rsp_queue.size() == 0) begin
        bench_error($sformatf("host response 0x%08h with no request outstanding", response));
        return;
      end
      request = rsp_queue.pop_front();
      if (trace)
        bench_note($sformatf("response 0x%08h for seq %0d", response, request.seq));
      line = line_of(request.addr);
      sector = sector_of(request.addr);
      key = sector_key(line, sector);
      hit = response[22];
      slot = response[12:0];
      request.responded = 1;
      request.rsp_hit = hit;
      request.rsp_slot = slot;
      if (response[31:24] != request.tag)
        bench_error($sformatf("response tag 0x%02h, expected 0x%02h (responses out of order?)", response[31:24], request.tag));
      if (response[23] != request.write)
        bench_error($sformatf("response write bit %0b for request tag 0x%02h", response[23], request.tag));
      if (response[21:13] != 0)
        bench_error($sformatf("response reserved bits set: 0x%08h", response));

      if (request.write) begin
        writes_done++;
        if (request.dram_beats != 2)
          bench_error($sformatf("write response tag 0x%02h before both DRAM beats (%0d seen)", request.tag, request.dram_beats));
        else if (now < request.dram_beat1_cycle + 1)
          bench_error($sformatf("write response tag 0x%02h at edge %0d, second DRAM beat at %0d", request.tag, now, request.dram_beat1_cycle));
        if (hit != request.expect_hit)
          bench_error($sformatf("write to %s: hit %0b, expected %0b", line_text(line), hit, request.expect_hit));
        if (slot != request.slot)
          bench_error($sformatf("write to %s: response slot 0x%04h, DRAM slot 0x%04h", line_text(line), slot, request.slot));
        if (hit)
          write_hits++;
        return;
      end

      reads_done++;
      if (request.measure) begin
        read_samples++;
        if (now - request.accept_cycle > max_read_latency)
          max_read_latency = int'(now - request.accept_cycle);
      end
      expected = request.read_forced ? SECTOR_DIRTY : request.read_state;
      if (request.read_forced && ack_seen.exists(key) && ack_seen[key] > request.accept_cycle)
        expected = SECTOR_EITHER;
      if (!request.read_forced && ack_seen.exists(key) && ack_seen[key] + ACK_SETTLE_CYCLES >= request.accept_cycle)
        expected = SECTOR_EITHER;
      if (expected == SECTOR_DIRTY && !hit)
        bench_error($sformatf("read of %s sector %0d missed, sector is dirty", line_text(line), sector));
      if (expected == SECTOR_CLEAN && hit)
        bench_error($sformatf("read of %s sector %0d hit slot 0x%04h, sector is clean", line_text(line), sector, slot));

      if (hit) begin
        read_hits++;
        if (!line_slot.exists(line)) begin
          bench_error($sformatf("read hit for %s, which is no longer buffered when the host takes the response", line_text(line)));
          return;
        end
        if (line_slot[line] != slot)
          bench_error($sformatf("read hit for %s at slot 0x%04h, line is at 0x%04h", line_text(line), slot, line_slot[line]));
        for (int beat = 0; beat < 2; beat++) begin
          bit [15:0] address;
          address = {slot, sector, beat[0]};
          if (!dram_line.exists(address) || dram_line[address] != line || dram_seq[address] < request.read_min_seq)
            bench_error($sformatf("read hit for %s sector %0d: DRAM at slot 0x%04h does not hold its latest data", line_text(line), sector, slot));
        end
        slot_hit_seen[slot] = 1;
        slot_hit_cycle[slot] = now;
        slot_hit_line[slot] = line;
        host_reads.push_back('{due: now + HIT_HOLD_CYCLES, slot: slot, sector: sector, line: line});
        if (expected == SECTOR_EITHER && settled_since(key, request) && slot_sector[slot][sector] == SECTOR_EITHER) begin
          slot_sector[slot][sector] = SECTOR_DIRTY;
          resolved++;
        end
      end else begin
        if (slot != 0)
          bench_error($sformatf("read miss with slot 0x%04h", slot));
        if (request.read_written && (!media_data.exists(key) || media_data[key] != request.read_latest))
          bench_error($sformatf("read of %s sector %0d missed, its latest data never reached media", line_text(line), sector));
        if (line_slot.exists(line) && expected == SECTOR_EITHER && settled_since(key, request)
            && slot_sector[line_slot[line]][sector] == SECTOR_EITHER) begin
          slot_sector[line_slot[line]][sector] = SECTOR_CLEAN;
          resolved++;
        end
      end
    endfunction

    // No acknowledge and no write touched the sector around the read
    function bit settled_since(bit [31:0] key, wab_request request);
      if (ack_seen.exists(key) && ack_seen[key] + ACK_SETTLE_CYCLES >= request.accept_cycle)
        return 0;
      if (last_write_seq.exists(key) && last_write_seq[key] > request.seq)
        return 0;
      return 1;
    endfunction

    // DRAM write port
    function void dram_write_beat(bit [15:0] address, bit [255:0] data, longint now);
      wab_request request;
      bit [12:0] slot;
      bit [1:0] sector;
      bit beat;
      bit [29:0] line;
      bit [31:0] key;
      slot = address[15:3];
      sector = address[2:1];
      beat = address[0];
      dram_data[address] = data;
      if (trace)
        bench_note($sformatf("DRAM write 0x%04h", address));
      if (wr_queue.size() == 0) begin
        bench_error($sformatf("DRAM write to 0x%04h with no host write outstanding", address));
        dram_line[address] = '1;
        dram_seq[address] = 0;
        return;
      end
      request = wr_queue[0];
      line = line_of(request.addr);
      key = sector_key(line, sector_of(request.addr));
      dram_line[address] = line;
      dram_seq[address] = request.seq;
      if (beat != request.dram_beats[0])
        bench_error($sformatf("DRAM write beat %0d, expected beat %0d of write tag 0x%02h", beat, request.dram_beats, request.tag));
      if (sector != sector_of(request.addr))
        bench_error($sformatf("DRAM write sector %0d, host wrote sector %0d of %s", sector, sector_of(request.addr), line_text(line)));
      if (data != (request.dram_beats == 0 ? request.beat0 : request.beat1))
        bench_error($sformatf("DRAM write data of beat %0d differs from host write tag 0x%02h to %s", request.dram_beats, request.tag, line_text(line)));
      if (slot_hit_seen[slot] && slot_hit_line[slot] != line && now - slot_hit_cycle[slot] < HIT_HOLD_CYCLES)
        bench_error($sformatf("slot 0x%04h rewritten by %s %0d cycles after a read hit of %s", slot, line_text(line), now - slot_hit_cycle[slot], line_text(slot_hit_line[slot])));

      if (request.dram_beats == 0) begin
        request.dram_beat0_cycle = now;
        if (request.measure) begin
          write_samples++;
          if (now - request.accept_cycle > max_write_latency)
            max_write_latency = int'(now - request.accept_cycle);
        end
        apply_write(request, slot, now);
        request.dram_beats = 1;
      end else begin
        if (slot != request.slot)
          bench_error($sformatf("DRAM beat 1 at slot 0x%04h, beat 0 went to 0x%04h", slot, request.slot));
        request.dram_beat1_cycle = now;
        request.dram_beats = 2;
        void'(wr_queue.pop_front());
        latest_data[key] = {request.beat1, request.beat0};
        pending_writes[key] = pending_writes[key] - 1;
      end
    endfunction

    // Tag state change of one write, in request order
    function void apply_write(wab_request request, bit [12:0] slot, longint now);
      bit [29:0] line;
      bit [1:0] sector;
      int invalid_way;
      line = line_of(request.addr);
      sector = sector_of(request.addr);
      request.slot = slot;
      if (slot[12:11] != line[1:0] || slot[10:3] != line[9:2])
        bench_error($sformatf("write to %s placed at slot 0x%04h of another set", line_text(line), slot));
      if (line_slot.exists(line)) begin
        request.expect_hit = 1;
        if (line_slot[line] != slot)
          bench_error($sformatf("write to buffered %s went to slot 0x%04h, line is at 0x%04h", line_text(line), slot, line_slot[line]));
      end else begin
        request.expect_hit = 0;
        invalid_way = -1;
        for (int way = 0; way < 8; way++)
          if (!slot_valid[{slot[12:3], way[2:0]}] && invalid_way < 0)
            invalid_way = way;
        if (slot_valid[slot]) begin
          bit [29:0] victim;
          victim = slot_line[slot];
          evictions++;
          if (invalid_way >= 0)
            bench_error($sformatf("write miss of %s evicted %s while way %0d is invalid", line_text(line), line_text(victim), invalid_way));
          if (slot_inflight[slot])
            bench_error($sformatf("write miss of %s evicted %s, which is being destaged", line_text(line), line_text(victim)));
          for (int k = 0; k < 4; k++) begin
            bit [31:0] victim_key;
            victim_key = sector_key(victim, k[1:0]);
            if (slot_sector[slot][k] == SECTOR_DIRTY)
              bench_error($sformatf("write miss of %s evicted dirty %s (sector %0d)", line_text(line), line_text(victim), k));
            else if (slot_sector[slot][k] == SECTOR_EITHER
                     && (!media_data.exists(victim_key) || media_data[victim_key] != latest_data[victim_key]))
              bench_error($sformatf("evicted %s sector %0d before its data reached media", line_text(victim), k));
          end
          line_slot.delete(victim);
        end
        slot_valid[slot] = 1;
        slot_line[slot] = line;
        for (int k = 0; k < 4; k++)
          slot_sector[slot][k] = SECTOR_CLEAN;
        slot_inflight[slot] = 0;
        line_slot[line] = slot;
      end
      slot_sector[slot][sector] = SECTOR_DIRTY;
    endfunction

    // Destage read accepted by DRAM: the line as it stands now
    function wab_snapshot dram_read(bit [12:0] slot, longint now);
      wab_snapshot snapshot;
      bit any_dirty;
      snapshot = new();
      snapshot.slot = slot;
      snapshot.cycle = now;
      for (int beat = 0; beat < 8; beat++) begin
        bit [15:0] address;
        address = {slot, beat[2:0]};
        if (dram_data.exists(address)) begin
          snapshot.data[beat] = dram_data[address];
          snapshot.known[beat] = dram_line.exists(address);
          snapshot.line[beat] = dram_line.exists(address) ? dram_line[address] : '0;
        end
      end
      snapshots.push_back(snapshot);
      destage_reads++;
      if (!slot_valid[slot]) begin
        bench_error($sformatf("destage read of slot 0x%04h, which holds no line", slot));
        return snapshot;
      end
      any_dirty = 0;
      for (int k = 0; k < 4; k++)
        if (slot_sector[slot][k] != SECTOR_CLEAN)
          any_dirty = 1;
      if (!any_dirty)
        bench_error($sformatf("destage read of clean %s", line_text(slot_line[slot])));
      if (slot_inflight[slot])
        bench_error($sformatf("second destage read of %s before its acknowledge", line_text(slot_line[slot])));
      slot_inflight[slot] = 1;
      slot_read_cycle[slot] = now;
      if (trace)
        bench_note($sformatf("destage read of slot 0x%04h, %s", slot, line_text(slot_line[slot])));
      return snapshot;
    endfunction

    // Zone allocator prediction
    function int pick_zone();
      for (int band = 0; band < 4; band++)
        for (int z = 0; z < 1024; z++)
          if (zone_free[z] && zone_band[z] == band[1:0])
            return z;
      return -1;
    endfunction

    function bit [1:0] band_of(bit [31:0] count);
      int band;
      band = 0;
      for (int b = 1; b < 4; b++)
        if (band_limit[b] <= count)
          band++;
      return band[1:0];
    endfunction

    function int free_zones();
      int count;
      count = 0;
      for (int z = 0; z < 1024; z++)
        if (zone_free[z])
          count++;
      return count;
    endfunction

    function void page_header(bit [127:0] header, longint now);
      bit [9:0] zone;
      bit [7:0] number;
      int predicted;
      int alternative;
      zone = header[9:0];
      number = header[17:10];
      last_header_cycle = now;
      if (trace)
        bench_note($sformatf("page 0x%02h header: zone %0d, %0d lines", number, zone, header[22:18]));
      pages_sent++;
      if (header[127:23] != 0)
        bench_error($sformatf("page header upper bits set: 0x%032h", header));
      if (header[22:18] > 16)
        bench_error($sformatf("page header line count %0d", header[22:18]));
      if (pages_out.exists(number))
        bench_error($sformatf("page number 0x%02h sent again before its acknowledge", number));

      predicted = pick_zone();
      alternative = predicted;
      if (pending_free_valid && !pending_free_taken && !zone_free[pending_free_zone]) begin
        zone_free[pending_free_zone] = 1;
        alternative = pick_zone();
        zone_free[pending_free_zone] = 0;
      end else if (pending_count_valid && zone_free[pending_count_zone]) begin
        bit [1:0] saved;
        saved = zone_band[pending_count_zone];
        zone_band[pending_count_zone] = band_of(pending_count_value);
        alternative = pick_zone();
        zone_band[pending_count_zone] = saved;
      end
      if (predicted < 0 && alternative < 0) begin
        bench_error($sformatf("page 0x%02h sent to zone %0d with no zone free", number, zone));
      end else if (zone != predicted && zone != alternative) begin
        bench_error($sformatf("page 0x%02h sent to zone %0d (band %0d), expected zone %0d", number, zone, zone_band[zone], predicted));
      end
      if (pending_free_valid && zone == pending_free_zone && !zone_free[zone])
        pending_free_taken = 1;
      if (pending_count_valid && zone == pending_count_zone)
        pending_count_raced = 1;
      zone_free[zone] = 0;
      zone_count[zone] = zone_count[zone] + 1;
      zone_band[zone] = band_of(zone_count[zone]);
      zone_alloc_cycle[zone] = now;
      last_zone = zone;
      last_zone_valid = 1;
    endfunction

    // Whole page, checked against the lines and the DRAM reads
    function void page_complete(bit [127:0] beats [261], longint now);
      wab_page_record page;
      bit [7:0] number;
      int count;
      page = new();
      number = beats[0][17:10];
      count = int'(beats[0][22:18]);
      page.number = number;
      page.zone = beats[0][9:0];
      page.count = count;
      page.sent_cycle = now;
      for (int i = 0; i < 16; i++) begin
        bit [31:0] entry;
        bit [29:0] line;
        bit [12:0] slot;
        int found;
        entry = beats[1 + i / 4][32 * (i % 4) +: 32];
        line = {entry[19:0], entry[27:20], number[7:6]};
        page.line[i] = line;
        page.mask[i] = entry[31:28];
        if (i >= count) begin
          if (entry[31:28] != 0)
            bench_error($sformatf("page 0x%02h entry %0d beyond line count %0d has mask 0x%h", number, i, count, entry[31:28]));
          continue;
        end
        if (entry[31:28] == 0)
          bench_error($sformatf("page 0x%02h entry %0d has an empty mask", number, i));
        for (int j = 0; j < i; j++)
          if (page.line[j] == line)
            bench_error($sformatf("page 0x%02h holds %s twice", number, line_text(line)));
        if (!line_slot.exists(line)) begin
          bench_error($sformatf("page 0x%02h entry %0d: %s is not buffered", number, i, line_text(line)));
          continue;
        end
        slot = line_slot[line];
        page.slot[i] = slot;
        if (!slot_inflight[slot])
          bench_error($sformatf("page 0x%02h entry %0d: %s was not read from DRAM", number, i, line_text(line)));
        found = -1;
        foreach (snapshots[n])
          if (found < 0 && snapshots[n].slot == slot)
            found = n;
        if (found < 0) begin
          bench_error($sformatf("page 0x%02h entry %0d: no destage read of slot 0x%04h", number, i, slot));
          continue;
        end
        page.read_cycle[i] = snapshots[found].cycle;
        for (int s = 0; s < 4; s++) begin
          bit [511:0] page_data;
          bit [511:0] dram_sector;
          page_data = {beats[5 + 16 * i + 4 * s + 3], beats[5 + 16 * i + 4 * s + 2],
                       beats[5 + 16 * i + 4 * s + 1], beats[5 + 16 * i + 4 * s]};
          page.data[i][s] = page_data;
          if (!entry[28 + s])
            continue;
          dram_sector = {snapshots[found].data[2 * s + 1], snapshots[found].data[2 * s]};
          if (page_data != dram_sector)
            bench_error($sformatf("page 0x%02h %s sector %0d: data differs from its DRAM read", number, line_text(line), s));
          if (!snapshots[found].known[2 * s] || snapshots[found].line[2 * s] != line
              || !snapshots[found].known[2 * s + 1] || snapshots[found].line[2 * s + 1] != line)
            bench_error($sformatf("page 0x%02h %s sector %0d: slot 0x%04h held no data of this line", number, line_text(line), s, slot));
          if (slot_sector[slot][s] == SECTOR_CLEAN)
            bench_error($sformatf("page 0x%02h %s sector %0d is in the mask but clean", number, line_text(line), s));
        end
        snapshots.delete(found);
        lines_destaged++;
        if (trace)
          bench_note($sformatf("page 0x%02h entry %0d: %s mask 0x%h read at %0d", number, i, line_text(line), entry[31:28], page.read_cycle[i]));
      end
      pages_out[number] = page;
    endfunction

    function void page_acked(bit [7:0] number, longint now);
      wab_page_record page;
      if (!pages_out.exists(number))
        return;
      page = pages_out[number];
      pages_out.delete(number);
      pages_acked++;
      if (trace)
        bench_note($sformatf("acknowledge of page 0x%02h", number));
      for (int i = 0; i < page.count; i++) begin
        bit [12:0] slot;
        if (!line_slot.exists(page.line[i]))
          continue;
        slot = line_slot[page.line[i]];
        for (int s = 0; s < 4; s++) begin
          bit [31:0] key;
          if (!page.mask[i][s])
            continue;
          key = sector_key(page.line[i], s[1:0]);
          ack_seen[key] = now;
          media_data[key] = page.data[i][s];
          // A write still queued in its slice may be looked up after the clear,
          // and then it finds the line clean or gone, so the sector is undecided.
          if (pending_writes.exists(key) && pending_writes[key] > 0)
            slot_sector[slot][s] = SECTOR_EITHER;
          else if (last_accept.exists(key) && last_accept[key] > page.read_cycle[i])
            slot_sector[slot][s] = SECTOR_DIRTY;
          else if (!latest_data.exists(key) || latest_data[key] != page.data[i][s])
            slot_sector[slot][s] = SECTOR_DIRTY;
          else if (slot_sector[slot][s] != SECTOR_CLEAN)
            slot_sector[slot][s] = SECTOR_EITHER;
        end
        slot_inflight[slot] = 0;
      end
    endfunction

    function bit page_outstanding(bit [7:0] number);
      return pages_out.exists(number);
    endfunction

    // A page can wait for a zone only once its lines have been read from DRAM.
    // A page of no lines, which the header format allows, is not covered.
    function bit page_may_wait();
      return snapshots.size() > 0;
    endfunction

    // Lines that a page has still to carry: read for destage and not yet in a
    // whole page, or dirty and not yet read. A sector that an acknowledge left
    // undecided is taken as clean.
    function int lines_to_send();
      int count;
      count = snapshots.size();
      for (int s = 0; s < 8192; s++) begin
        bit dirty;
        dirty = 0;
        for (int k = 0; k < 4; k++)
          if (slot_sector[s][k] == SECTOR_DIRTY)
            dirty = 1;
        if (slot_valid[s] && !slot_inflight[s] && dirty)
          count++;
      end
      return count;
    endfunction

    // Transaction layer reads of hit slots, 256 cycles after the response
    function void tick(longint now);
      while (host_reads.size() > 0 && host_reads[0].due <= now) begin
        host_dram_read_t entry;
        entry = host_reads.pop_front();
        for (int beat = 0; beat < 2; beat++) begin
          bit [15:0] address;
          address = {entry.slot, entry.sector, beat[0]};
          if (!dram_line.exists(address) || dram_line[address] != entry.line)
            bench_error($sformatf("slot 0x%04h no longer holds %s when the host reads it", entry.slot, line_text(entry.line)));
        end
      end
    endfunction

    // Dirty line count bounds
    function void dirty_bounds(output int low, output int high);
      low = 0;
      high = 0;
      for (int s = 0; s < 8192; s++) begin
        bit dirty;
        bit either;
        if (!slot_valid[s])
          continue;
        dirty = 0;
        either = 0;
        for (int k = 0; k < 4; k++) begin
          if (slot_sector[s][k] == SECTOR_DIRTY)
            dirty = 1;
          if (slot_sector[s][k] == SECTOR_EITHER)
            either = 1;
        end
        if (dirty)
          low++;
        if (dirty || either)
          high++;
      end
    endfunction

    // DIRTY_LINES read 0 with nothing in flight
    function void all_clean();
      for (int s = 0; s < 8192; s++) begin
        if (!slot_valid[s])
          continue;
        for (int k = 0; k < 4; k++) begin
          if (slot_sector[s][k] == SECTOR_DIRTY)
            bench_error($sformatf("no dirty line reported, but %s sector %0d must be dirty", line_text(slot_line[s]), k));
          slot_sector[s][k] = SECTOR_CLEAN;
        end
      end
    endfunction

    function void check_idle(string where);
      if (rsp_queue.size() != 0)
        bench_error($sformatf("%s: %0d host requests without response", where, rsp_queue.size()));
      if (wr_queue.size() != 0)
        bench_error($sformatf("%s: %0d host writes not written to DRAM", where, wr_queue.size()));
      if (snapshots.size() != 0)
        bench_error($sformatf("%s: %0d destage reads never sent in a page", where, snapshots.size()));
      if (pages_out.size() != 0)
        bench_error($sformatf("%s: %0d pages not acknowledged", where, pages_out.size()));
    endfunction

    // Register port
    function void reg_start(bit write, bit [11:0] address, bit [31:0] wdata);
      if (!write)
        return;
      case (address[11:2])
        10'h008: begin
          pending_free_valid = 1;
          pending_free_zone = wdata[9:0];
          pending_free_taken = 0;
        end
        10'h00A: begin
          pending_count_valid = 1;
          pending_count_zone = zone_index;
          pending_count_value = wdata;
          pending_count_raced = 0;
        end
        default: ;
      endcase
    endfunction

    // A write that the register reset cut short may or may not have acted
    function void reg_abort(bit write, bit [11:0] address, bit [31:0] wdata);
      pending_free_valid = 0;
      pending_count_valid = 0;
      if (!write)
        return;
      case (address[11:2])
        10'h008: bench_error("a zone free cut short by the register reset leaves the model unsure; the test must not do that");
        10'h00A: zone_known[zone_index] = 0;
        default: ;
      endcase
    endfunction

    function void reg_write(bit [11:0] address, bit [31:0] wdata);
      if (trace)
        bench_note($sformatf("register write 0x%03h = 0x%08h", address, wdata));
      case (address[11:2])
        10'h001: threshold = wdata[2:0];
        10'h008: begin
          if (!(pending_free_valid && pending_free_taken))
            zone_free[wdata[9:0]] = 1;
          pending_free_valid = 0;
        end
        10'h009: zone_index = wdata[9:0];
        10'h00A: begin
          if (pending_count_valid && pending_count_raced) begin
            zone_known[zone_index] = 0;
            zone_band[zone_index] = band_of(wdata);
          end else begin
            zone_count[zone_index] = wdata;
            zone_known[zone_index] = 1;
            zone_band[zone_index] = band_of(wdata);
          end
          pending_count_valid = 0;
        end
        10'h00C: band_limit[1] = wdata;
        10'h00D: band_limit[2] = wdata;
        10'h00E: band_limit[3] = wdata;
        default: ;
      endcase
    endfunction

    // Expected read value of registers that do not move on their own
    function bit reg_expected(bit [11:0] address, output bit [31:0] value);
      value = '0;
      case (address[11:2])
        10'h000: value = ID_VALUE;
        10'h001: value = {29'b0, threshold};
        10'h002, 10'h003, 10'h004, 10'h005, 10'h006, 10'h007: return 0;
        10'h008: value = 32'(free_zones());
        10'h009: value = {22'b0, zone_index};
        10'h00A: begin
          if (!zone_known[zone_index])
            return 0;
          value = zone_count[zone_index];
        end
        10'h00B: value = {last_zone_valid, 21'b0, last_zone};
        10'h00C: value = band_limit[1];
        10'h00D: value = band_limit[2];
        10'h00E: value = band_limit[3];
        10'h00F: value = {29'b0, zone_band[zone_index], zone_free[zone_index]};
        default: value = '0;
      endcase
      return 1;
    endfunction

  endclass

  wab_ref_model model;

endpackage
