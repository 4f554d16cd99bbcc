-- Destage protocol

const
  WAYS: 2;
  SECTORS: 2;
  LINES: 3;
  VALUES: 2;
  ENTRIES: 1;
  PAGE_LINES: 2;
  BUFFERS: 2;
  PAGE_IDS: 2;
  REQUESTS: 1;
  CHANNEL_DEPTH: 3;
  DRAM_DEPTH: 3;
  AGE_MAX: 2;
  THRESHOLD: 1;
  HOST_WRITES: 3;
  HOST_READS: 1;

  -- The slice holds its own aging from a read hit until the top's hold
  -- arrives. Without it a sweep visit in that window ages the hit way.
  HOLD_AT_HIT: true;

  -- Seeded faults, all false in the checked model
  WAIT_ON_SET: false;

type
  way_t: 0..WAYS-1;
  sector_t: 0..SECTORS-1;
  line_t: 0..LINES-1;
  value_t: 0..VALUES-1;
  entry_t: 0..ENTRIES-1;
  buffer_t: 0..BUFFERS-1;
  page_t: 0..PAGE_IDS-1;
  request_t: 0..REQUESTS-1;
  age_t: 0..AGE_MAX;
  mask_t: array [sector_t] of boolean;

  -- DRAM word with the line that wrote it
  word_t: record
    owner: line_t;
    value: value_t;
  end;

  way_state_t: record
    valid: boolean;
    tag: line_t;
    dirty: mask_t;
    age: age_t;
  end;

  entry_state_t: record
    busy: boolean;
    way: way_t;
    tag: line_t;
    nominated: mask_t;
    redirty: mask_t;
    page: page_t;
    filled: boolean;
    data: array [sector_t] of word_t;
  end;

  -- QUEUED: in the slice's lookup queue; LOOKED_UP: response on its way;
  -- SLOTTED: write has its slot or read has its result; ACCEPTED: write in DRAM
  stage_t: enum { QUEUED, LOOKED_UP, SLOTTED, ACCEPTED };

  request_state_t: record
    stage: stage_t;
    write: boolean;
    line: line_t;
    sector: sector_t;
    value: value_t;
    hit: boolean;
    way: way_t;
    blocks: array [entry_t] of boolean;
    aged: boolean;
    newer: boolean;
  end;

  message_kind_t: enum { RESPONSE, DESTAGE_READ };

  message_t: record
    kind: message_kind_t;
    hit: boolean;
    way: way_t;
    entry: entry_t;
  end;

  access_kind_t: enum { DRAM_WRITE, DRAM_DESTAGE, DRAM_HOST_READ };

  access_t: record
    kind: access_kind_t;
    slot: way_t;
    sector: sector_t;
    data: word_t;
    entry: entry_t;
  end;

  buffer_state_t: enum { FREE, FILLING, CLOSED };

  page_buffer_t: record
    state: buffer_state_t;
    page: page_t;
    lines: 0..PAGE_LINES;
  end;

  -- Host read of a hit slot, after its response
  host_read_state_t: enum { IDLE, ISSUE, IN_DRAM };

  host_read_t: record
    state: host_read_state_t;
    slot: way_t;
    sector: sector_t;
    line: line_t;
    value: value_t;
    newer: boolean;
    aged: boolean;
  end;

var
  ways: array [way_t] of way_state_t;
  tracker: array [entry_t] of entry_state_t;
  held: boolean;

  requests: array [request_t] of request_state_t;
  request_count: 0..REQUESTS;

  channel: array [0..CHANNEL_DEPTH-1] of message_t;
  channel_count: 0..CHANNEL_DEPTH;

  read_queue: array [entry_t] of entry_t;
  read_count: 0..ENTRIES;

  dram: array [way_t] of array [sector_t] of word_t;
  dram_queue: array [0..DRAM_DEPTH-1] of access_t;
  dram_count: 0..DRAM_DEPTH;

  buffers: array [buffer_t] of page_buffer_t;
  next_page: page_t;
  outstanding: array [page_t] of boolean;

  media: array [line_t] of array [sector_t] of value_t;
  latest: array [line_t] of array [sector_t] of value_t;
  host_read: host_read_t;
  writes_left: 0..HOST_WRITES;
  reads_left: 0..HOST_READS;

-- Helpers

function tracked(w: way_t): boolean;
begin
  return exists e: entry_t do tracker[e].busy & tracker[e].way = w endexists;
end;

function is_clean(w: way_t): boolean;
begin
  return forall s: sector_t do !ways[w].dirty[s] endforall;
end;

function buffered(l: line_t): boolean;
begin
  return exists w: way_t do ways[w].valid & ways[w].tag = l endexists;
end;

function next_value(l: line_t; s: sector_t): value_t;
var v: 0..VALUES+REQUESTS;
begin
  v := latest[l][s] + 1;
  for r: request_t do
    if r < request_count & requests[r].stage = QUEUED & requests[r].write
       & requests[r].line = l & requests[r].sector = s then
      v := v + 1;
    endif;
  endfor;
  return v % VALUES;
end;

function filling_buffer(): 0..BUFFERS;
begin
  for b: buffer_t do
    if buffers[b].state = FILLING then
      return b;
    endif;
  endfor;
  return BUFFERS;
end;

-- Hit responses still travelling to the top, or waiting for the host
function hold_pending(): boolean;
begin
  return exists r: request_t do
    r < request_count & !requests[r].write
    & (requests[r].stage = SLOTTED | (HOLD_AT_HIT & requests[r].stage = LOOKED_UP))
    & requests[r].hit
  endexists;
end;

procedure send(m: message_t);
begin
  assert channel_count < CHANNEL_DEPTH "slice channel overflow";
  channel[channel_count] := m;
  channel_count := channel_count + 1;
end;

procedure pop_channel();
begin
  for i: 0..CHANNEL_DEPTH-2 do
    channel[i] := channel[i+1];
  endfor;
  undefine channel[CHANNEL_DEPTH-1];
  channel_count := channel_count - 1;
end;

procedure push_dram(a: access_t);
begin
  assert dram_count < DRAM_DEPTH "DRAM queue overflow";
  dram_queue[dram_count] := a;
  dram_count := dram_count + 1;
end;

procedure open_page();
begin
  for b: buffer_t do
    if filling_buffer() = BUFFERS & buffers[b].state = FREE then
      buffers[b].state := FILLING;
      buffers[b].page := next_page;
      buffers[b].lines := 0;
      next_page := (next_page + 1) % PAGE_IDS;
    endif;
  endfor;
end;

-- An empty page is left open, so idle passes send nothing
procedure close_page();
var b: 0..BUFFERS;
begin
  b := filling_buffer();
  if b != BUFFERS then
    if buffers[b].lines > 0 then
      buffers[b].state := CLOSED;
      open_page();
    endif;
  endif;
end;

procedure free_entry(e: entry_t);
begin
  undefine tracker[e];
  tracker[e].busy := false;
end;

-- Start

startstate "reset"
begin
  for w: way_t do
    undefine ways[w];
    ways[w].valid := false;
  endfor;
  for e: entry_t do
    free_entry(e);
  endfor;
  held := false;
  undefine requests;
  request_count := 0;
  undefine channel;
  channel_count := 0;
  undefine read_queue;
  read_count := 0;
  for w: way_t do
    for s: sector_t do
      dram[w][s].owner := 0;
      dram[w][s].value := 0;
    endfor;
  endfor;
  undefine dram_queue;
  dram_count := 0;
  for b: buffer_t do
    undefine buffers[b];
    buffers[b].state := FREE;
  endfor;
  next_page := 0;
  open_page();
  for p: page_t do
    outstanding[p] := false;
  endfor;
  for l: line_t do
    for s: sector_t do
      media[l][s] := 0;
      latest[l][s] := 0;
    endfor;
  endfor;
  undefine host_read;
  host_read.state := IDLE;
  writes_left := HOST_WRITES;
  reads_left := HOST_READS;
end;

-- Host requests

ruleset l: line_t; s: sector_t; write: boolean do
  rule "host request"
    request_count < REQUESTS & (write -> writes_left > 0) & (!write -> reads_left > 0)
  ==>
  begin
    if write then
      writes_left := writes_left - 1;
    else
      reads_left := reads_left - 1;
    endif;
    undefine requests[request_count];
    requests[request_count].stage := QUEUED;
    requests[request_count].write := write;
    requests[request_count].line := l;
    requests[request_count].sector := s;
    if write then
      requests[request_count].value := next_value(l, s);
    endif;
    for e: entry_t do
      requests[request_count].blocks[e] := false;
    endfor;
    request_count := request_count + 1;
  endrule;
endruleset;

rule "host accepts response"
  request_count > 0
  & ((requests[0].write & requests[0].stage = ACCEPTED)
     | (!requests[0].write & requests[0].stage = SLOTTED))
  & (host_read.state = IDLE | requests[0].write | !requests[0].hit)
==>
begin
  if !requests[0].write & requests[0].hit then
    host_read.state := ISSUE;
    host_read.slot := requests[0].way;
    host_read.sector := requests[0].sector;
    host_read.line := requests[0].line;
    host_read.value := requests[0].value;
    host_read.newer := requests[0].newer;
    host_read.aged := false;
  endif;
  for r: request_t do
    if r + 1 < request_count then
      requests[r] := requests[r+1];
    endif;
  endfor;
  undefine requests[request_count-1];
  request_count := request_count - 1;
end;

rule "host reads hit slot"
  host_read.state = ISSUE & dram_count < DRAM_DEPTH
==>
var a: access_t;
begin
  undefine a;
  a.kind := DRAM_HOST_READ;
  a.slot := host_read.slot;
  a.sector := host_read.sector;
  push_dram(a);
  host_read.state := IN_DRAM;
  undefine host_read.aged;
end;

-- Slice lookup

rule "slice lookup"
  exists r: request_t do r < request_count & requests[r].stage = QUEUED endexists
  & channel_count < CHANNEL_DEPTH
==>
var r: request_t;
var found: boolean;
var way: 0..WAYS;
var best: 0..WAYS;
var m: message_t;
begin
  -- Find the oldest queued lookup
  found := false;
  for i: request_t do
    if !found & i < request_count & requests[i].stage = QUEUED then
      r := i;
      found := true;
    endif;
  endfor;

  alias q: requests[r] do
  way := WAYS;
  for w: way_t do
    if way = WAYS & ways[w].valid & ways[w].tag = q.line then
      way := w;
    endif;
  endfor;

  undefine m;
  m.kind := RESPONSE;

  if q.write then
    if way = WAYS then
      -- Allocate an invalid way, else the oldest clean untracked way of age 2 or more
      best := WAYS;
      for w: way_t do
        if best = WAYS & !ways[w].valid then
          best := w;
        endif;
      endfor;
      if best = WAYS then
        for w: way_t do
          if ways[w].valid & is_clean(w) & !tracked(w) & ways[w].age >= 2 then
            if best = WAYS then
              best := w;
            elsif ways[w].age > ways[best].age then
              best := w;
            endif;
          endif;
        endfor;
      endif;
      if best = WAYS then
        if !held then
          held := true;
          close_page();
        endif;
      else
        held := false;
        ways[best].valid := true;
        ways[best].tag := q.line;
        for s: sector_t do
          ways[best].dirty[s] := false;
        endfor;
        way := best;
        m.hit := false;
      endif;
    else
      m.hit := true;
      for e: entry_t do
        if tracker[e].busy & tracker[e].way = way then
          tracker[e].redirty[q.sector] := true;
        endif;
      endfor;
    endif;

    if way != WAYS then
      ways[way].dirty[q.sector] := true;
      ways[way].age := 0;
      latest[q.line][q.sector] := q.value;
      if host_read.state != IDLE & host_read.line = q.line & host_read.sector = q.sector then
        host_read.newer := true;
      endif;
      for i: request_t do
        if i < request_count & !requests[i].write & requests[i].stage != QUEUED
           & requests[i].hit & requests[i].line = q.line & requests[i].sector = q.sector then
          requests[i].newer := true;
        endif;
      endfor;
    endif;
  else
    if way != WAYS & ways[way].dirty[q.sector] then
      m.hit := true;
      ways[way].age := 0;
      q.value := latest[q.line][q.sector];
      q.aged := false;
      q.newer := false;
    else
      m.hit := false;
      way := WAYS;
      if media[q.line][q.sector] != latest[q.line][q.sector] then
        error "read miss while media does not hold the latest data";
      endif;
    endif;
  endif;

  if q.write & way = WAYS then
    -- held: nothing leaves the slice
  else
    q.stage := LOOKED_UP;
    q.hit := m.hit;
    if way != WAYS then
      m.way := way;
    endif;
    send(m);
  endif;
  endalias;
end;

-- Sweep visit of the set. One visit ends a pass in this one-set model.

rule "sweep visit"
  -- A pass takes 256 cycles or more: at most one visit while a hit response
  -- travels to the top, and none beyond the first while the host's read of
  -- a hit slot is outstanding.
  !(exists r: request_t do r < request_count & !requests[r].write
      & requests[r].stage = LOOKED_UP & requests[r].hit & requests[r].aged endexists)
  & !(host_read.state = ISSUE & host_read.aged)
  & channel_count < CHANNEL_DEPTH
==>
var best: 0..WAYS;
var e: 0..ENTRIES;
var b: 0..BUFFERS;
var m: message_t;
begin
  for r: request_t do
    if r < request_count & !requests[r].write & requests[r].stage = LOOKED_UP & requests[r].hit then
      requests[r].aged := true;
    endif;
  endfor;
  if host_read.state = ISSUE then
    host_read.aged := true;
  endif;

  -- Raise ages unless a read hit waits
  if !hold_pending() then
    for w: way_t do
      if ways[w].valid & ways[w].age < AGE_MAX then
        ways[w].age := ways[w].age + 1;
      endif;
    endfor;
  endif;

  -- Nominate the oldest dirty untracked line at or above the threshold
  best := WAYS;
  for w: way_t do
    if ways[w].valid & !is_clean(w) & !tracked(w) & ways[w].age >= THRESHOLD then
      if best = WAYS then
        best := w;
      elsif ways[w].age > ways[best].age then
        best := w;
      endif;
    endif;
  endfor;

  e := ENTRIES;
  for i: entry_t do
    if e = ENTRIES & !tracker[i].busy then
      e := i;
    endif;
  endfor;

  b := filling_buffer();

  if best != WAYS & e != ENTRIES & b != BUFFERS then
    tracker[e].busy := true;
    tracker[e].way := best;
    tracker[e].tag := ways[best].tag;
    tracker[e].nominated := ways[best].dirty;
    for s: sector_t do
      tracker[e].redirty[s] := false;
    endfor;
    tracker[e].page := buffers[b].page;
    tracker[e].filled := false;
    buffers[b].lines := buffers[b].lines + 1;
    if buffers[b].lines = PAGE_LINES then
      buffers[b].state := CLOSED;
      open_page();
    endif;
    undefine m;
    m.kind := DESTAGE_READ;
    m.way := best;
    m.entry := e;
    send(m);
  else
    close_page();
  endif;
end;

-- Media acknowledge and clear

ruleset p: page_t do
  rule "media acknowledge"
    outstanding[p]
  ==>
  var found: boolean;
  begin
    outstanding[p] := false;
    found := false;
    for e: entry_t do
      if tracker[e].busy then
        if tracker[e].page = p then
          found := true;
          for s: sector_t do
            if tracker[e].nominated[s] & !tracker[e].redirty[s] then
              ways[tracker[e].way].dirty[s] := false;
            endif;
          endfor;
          free_entry(e);
        endif;
      endif;
    endfor;
    if !found then
      error "acknowledge of a page with no tracked line";
    endif;
  endrule;
endruleset;

-- Top: slice channel

rule "top takes slice message"
  channel_count > 0
==>
var r: 0..REQUESTS;
begin
  alias m: channel[0] do
  if m.kind = RESPONSE then
    r := REQUESTS;
    for i: request_t do
      if r = REQUESTS & i < request_count & requests[i].stage = LOOKED_UP then
        r := i;
      endif;
    endfor;
    if r = REQUESTS then
      error "response with no lookup outstanding";
    else
      requests[r].stage := SLOTTED;
      if m.hit | requests[r].write then
        requests[r].way := m.way;
      endif;
      undefine requests[r].aged;
    endif;
  else
    if !tracker[m.entry].busy | tracker[m.entry].filled then
      error "destage read for an entry that is not waiting";
    endif;
    -- Mark the earlier staged writes to the slot that the read must wait for
    for i: request_t do
      if i < request_count then
        requests[i].blocks[m.entry] := requests[i].write & requests[i].stage = SLOTTED
                                       & requests[i].way = m.way;
      endif;
    endfor;
    read_queue[read_count] := m.entry;
    read_count := read_count + 1;
  endif;
  endalias;
  pop_channel();
end;

-- Top: DRAM write arbiter, in request order

rule "DRAM accepts write"
  exists r: request_t do r < request_count & requests[r].write & requests[r].stage = SLOTTED
    & forall i: request_t do i >= r | !requests[i].write | requests[i].stage = ACCEPTED endforall
  endexists
  & dram_count < DRAM_DEPTH
==>
var r: request_t;
var found: boolean;
var a: access_t;
begin
  found := false;
  for i: request_t do
    if !found & i < request_count & requests[i].write & requests[i].stage = SLOTTED then
      r := i;
      found := true;
    endif;
  endfor;
  alias q: requests[r] do
  if !ways[q.way].valid | ways[q.way].tag != q.line then
    error "write accepted for a slot that its line does not own";
  endif;
  undefine a;
  a.kind := DRAM_WRITE;
  a.slot := q.way;
  a.sector := q.sector;
  a.data.owner := q.line;
  a.data.value := q.value;
  push_dram(a);
  q.stage := ACCEPTED;
  for e: entry_t do
    q.blocks[e] := false;
  endfor;
  endalias;
end;

-- Top: destage read arbiter

rule "DRAM accepts destage read"
  read_count > 0 & dram_count < DRAM_DEPTH
  & (WAIT_ON_SET
     -> !(exists r: request_t do r < request_count & requests[r].write
           & requests[r].stage != ACCEPTED endexists))
  & (!WAIT_ON_SET
     -> !(exists r: request_t do r < request_count & requests[r].write
           & requests[r].stage != QUEUED & requests[r].blocks[read_queue[0]] endexists))
==>
var a: access_t;
begin
  undefine a;
  a.kind := DRAM_DESTAGE;
  a.slot := tracker[read_queue[0]].way;
  a.entry := read_queue[0];
  push_dram(a);
  for r: request_t do
    if r < request_count then
      requests[r].blocks[read_queue[0]] := false;
    endif;
  endfor;
  for i: entry_t do
    if i + 1 < read_count then
      read_queue[i] := read_queue[i+1];
    endif;
  endfor;
  undefine read_queue[read_count-1];
  read_count := read_count - 1;
end;

-- DRAM: one address completes in acceptance order

ruleset i: 0..DRAM_DEPTH-1 do
  rule "DRAM completes access"
    i < dram_count
    & forall j: 0..DRAM_DEPTH-1 do j >= i | dram_queue[j].slot != dram_queue[i].slot endforall
  ==>
  begin
    alias a: dram_queue[i] do
    switch a.kind
    case DRAM_WRITE:
      dram[a.slot][a.sector] := a.data;
    case DRAM_DESTAGE:
      alias t: tracker[a.entry] do
      if !t.busy | t.filled | t.way != a.slot then
        error "fill for an entry that is not waiting";
      endif;
      t.filled := true;
      for s: sector_t do
        if t.nominated[s] then
          t.data[s] := dram[a.slot][s];
        endif;
      endfor;
      endalias;
    case DRAM_HOST_READ:
      if host_read.state != IN_DRAM then
        error "host read data with no read outstanding";
      endif;
      if dram[a.slot][a.sector].owner != host_read.line then
        error "hit slot rewritten by another line before the host read it";
      endif;
      if !host_read.newer & dram[a.slot][a.sector].value != host_read.value then
        error "hit slot does not hold the latest data";
      endif;
      undefine host_read;
      host_read.state := IDLE;
    endswitch;
    endalias;
    for j: 0..DRAM_DEPTH-2 do
      if j >= i then
        dram_queue[j] := dram_queue[j+1];
      endif;
    endfor;
    undefine dram_queue[DRAM_DEPTH-1];
    dram_count := dram_count - 1;
  endrule;
endruleset;

-- Page packer: send a closed page once every line has been read

ruleset b: buffer_t do
  rule "media takes page"
    buffers[b].state = CLOSED
    & forall e: entry_t do !tracker[e].busy | tracker[e].page != buffers[b].page | tracker[e].filled endforall
  ==>
  begin
    if outstanding[buffers[b].page] then
      error "page number reused while outstanding";
    endif;
    for e: entry_t do
      if tracker[e].busy & tracker[e].page = buffers[b].page then
        for s: sector_t do
          if tracker[e].nominated[s] then
            if tracker[e].data[s].owner != tracker[e].tag then
              error "page carries data of another line";
            endif;
            media[tracker[e].tag][s] := tracker[e].data[s].value;
          endif;
        endfor;
      endif;
    endfor;
    outstanding[buffers[b].page] := true;
    undefine buffers[b];
    buffers[b].state := FREE;
    open_page();
  endrule;
endruleset;

-- Properties

invariant "a line owns at most one way"
  forall w: way_t do forall v: way_t do
    (w != v & ways[w].valid & ways[v].valid) -> ways[w].tag != ways[v].tag
  endforall endforall;

invariant "a tracked way holds its line"
  forall e: entry_t do
    tracker[e].busy -> (ways[tracker[e].way].valid & ways[tracker[e].way].tag = tracker[e].tag)
  endforall;

invariant "a way is tracked at most once"
  forall e: entry_t do forall f: entry_t do
    (e != f & tracker[e].busy & tracker[f].busy) -> tracker[e].way != tracker[f].way
  endforall endforall;

invariant "a clean or unbuffered sector has its latest data on media"
  forall l: line_t do forall s: sector_t do
    (forall w: way_t do !(ways[w].valid & ways[w].tag = l & ways[w].dirty[s]) endforall)
    -> media[l][s] = latest[l][s]
  endforall endforall;

liveness "a held write proceeds"
  !held;

liveness "every request completes"
  request_count = 0;

liveness "every dirty line is destaged"
  forall w: way_t do !ways[w].valid | is_clean(w) endforall
  & forall e: entry_t do !tracker[e].busy endforall;
