-- Lookup pipeline

const
  SETS: 2;
  WAYS: 2;
  LINES: 2;
  ENTRIES: 1;
  AGE_MAX: 1;
  THRESHOLD: 1;

  -- Seeded faults, all false in the checked model
  NO_L3_FORWARD: false;
  NO_MATCH_CORRECTION: false;

type
  set_t: 0..SETS-1;
  way_t: 0..WAYS-1;
  line_t: 0..LINES-1;
  entry_t: 0..ENTRIES-1;
  age_t: 0..AGE_MAX;

  way_state_t: record
    valid: boolean;
    tag: line_t;
    dirty: boolean;
    age: age_t;
  end;

  set_state_t: array [way_t] of way_state_t;

  -- Both sets of the one tag row
  row_t: array [set_t] of set_state_t;

  entry_state_t: record
    busy: boolean;
    set: set_t;
    way: way_t;
    redirty: boolean;
  end;

  tracker_t: array [entry_t] of entry_state_t;
  match_t: array [entry_t] of boolean;

  kind_t: enum { BUBBLE, WRITE, VISIT, ACK_CLEAR };

  stage_t: record
    kind: kind_t;
    set: set_t;
    tag: line_t;
    entry: entry_t;
    match: match_t;
    allocated: 0..ENTRIES;
    released: 0..ENTRIES;
    row: row_t;
  end;

var
  rf: row_t;
  reference: row_t;
  tracker: tracker_t;
  l0: stage_t;
  l1: stage_t;
  l2: stage_t;
  l3: stage_t;

-- One operation applied to one set, as the sequential reference does it and
-- as L1 does it with its own match vector

procedure free_entry(var e: entry_state_t);
begin
  e.busy := false;
  e.set := 0;
  e.way := 0;
  e.redirty := false;
end;

procedure execute(kind: kind_t; set: set_t; tag: line_t; entry: entry_t;
                  match: match_t;
                  var ways: set_state_t; var table: tracker_t;
                  var allocated: 0..ENTRIES; var released: 0..ENTRIES;
                  var held: boolean);
var hit: 0..WAYS;
var best: 0..WAYS;
var free: 0..ENTRIES;
var tracked: array [way_t] of boolean;
begin
  allocated := ENTRIES;
  released := ENTRIES;
  held := false;

  for w: way_t do
    tracked[w] := false;
    for e: entry_t do
      if match[e] then
        if table[e].way = w then
          tracked[w] := true;
        endif;
      endif;
    endfor;
  endfor;

  switch kind
  case WRITE:
    hit := WAYS;
    for w: way_t do
      if hit = WAYS & ways[w].valid then
        if ways[w].tag = tag then
          hit := w;
        endif;
      endif;
    endfor;
    if hit != WAYS then
      for e: entry_t do
        if match[e] then
          if table[e].way = hit then
            table[e].redirty := true;
          endif;
        endif;
      endfor;
    else
      best := WAYS;
      for w: way_t do
        if best = WAYS & !ways[w].valid then
          best := w;
        endif;
      endfor;
      if best = WAYS then
        for w: way_t do
          if ways[w].valid & !ways[w].dirty & !tracked[w] & ways[w].age >= 2 then
            if best = WAYS then
              best := w;
            elsif ways[w].age > ways[best].age then
              best := w;
            endif;
          endif;
        endfor;
      endif;
      if best = WAYS then
        held := true;
      else
        hit := best;
        ways[hit].valid := true;
        ways[hit].tag := tag;
      endif;
    endif;
    if hit != WAYS then
      ways[hit].dirty := true;
      ways[hit].age := 0;
    endif;

  case VISIT:
    for w: way_t do
      if ways[w].valid & ways[w].age < AGE_MAX then
        ways[w].age := ways[w].age + 1;
      endif;
    endfor;
    best := WAYS;
    for w: way_t do
      if ways[w].valid & ways[w].dirty & !tracked[w] & ways[w].age >= THRESHOLD then
        if best = WAYS then
          best := w;
        elsif ways[w].age > ways[best].age then
          best := w;
        endif;
      endif;
    endfor;
    free := ENTRIES;
    for e: entry_t do
      if free = ENTRIES & !table[e].busy then
        free := e;
      endif;
    endfor;
    if best != WAYS & free != ENTRIES then
      table[free].busy := true;
      table[free].set := set;
      table[free].way := best;
      table[free].redirty := false;
      allocated := free;
    endif;

  case ACK_CLEAR:
    if !table[entry].busy then
      error "clear of an entry that is not busy";
    endif;
    if !table[entry].redirty then
      ways[table[entry].way].dirty := false;
    endif;
    free_entry(table[entry]);
    released := entry;

  else
  endswitch;
end;

procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.kind := BUBBLE;
end;

startstate "reset"
begin
  for s: set_t do
    for w: way_t do
      rf[s][w].valid := false;
      rf[s][w].tag := 0;
      rf[s][w].dirty := false;
      rf[s][w].age := 0;
    endfor;
  endfor;
  reference := rf;
  for e: entry_t do
    free_entry(tracker[e]);
  endfor;
  clear_stage(l0);
  clear_stage(l1);
  clear_stage(l2);
  clear_stage(l3);
end;

-- One clock edge with a new operation presented to L0

ruleset kind: kind_t; set: set_t; tag: line_t; entry: entry_t do
  rule "clock"
    (kind = WRITE | tag = 0)
    & (kind = ACK_CLEAR | entry = 0)
    & (kind != VISIT & kind != WRITE -> set = 0)
    -- A clear names a busy entry that no clear ahead is releasing
    & (kind = ACK_CLEAR -> (tracker[entry].busy
                        & !(l0.kind = ACK_CLEAR & l0.entry = entry)
                        & !(l1.kind = ACK_CLEAR & l1.entry = entry)))
  ==>
  var row: row_t;
  var expect_row: row_t;
  var expect_tracker: tracker_t;
  var next_tracker: tracker_t;
  var match: match_t;
  var exact: match_t;
  var allocated: 0..ENTRIES;
  var released: 0..ENTRIES;
  var expect_allocated: 0..ENTRIES;
  var expect_released: 0..ENTRIES;
  var held: boolean;
  var expect_held: boolean;
  var next_l1: stage_t;
  begin
    next_tracker := tracker;

    -- L1: take the row from L2, then L3, then the register file
    if l1.kind != BUBBLE then
      if l2.kind != BUBBLE then
        row := l2.row;
      elsif l3.kind != BUBBLE & !NO_L3_FORWARD then
        row := l3.row;
      else
        if l3.kind != BUBBLE then
          error "L1 used a row read at the edge that wrote it";
        endif;
        row := rf;
      endif;

      -- Combine the registered match with entries changed by the operation ahead
      match := l1.match;
      if l2.kind != BUBBLE & !NO_MATCH_CORRECTION then
        if l2.allocated != ENTRIES then
          match[l2.allocated] := l2.set = l1.set;
        endif;
        if l2.released != ENTRIES then
          match[l2.released] := false;
        endif;
      endif;
      for e: entry_t do
        if !tracker[e].busy then
          match[e] := false;
        endif;
      endfor;

      execute(l1.kind, l1.set, l1.tag, l1.entry, match, row[l1.set],
              next_tracker, allocated, released, held);

      -- Compare with the sequential reference
      expect_row := reference;
      expect_tracker := tracker;
      for e: entry_t do
        exact[e] := false;
        if tracker[e].busy then
          exact[e] := tracker[e].set = l1.set;
        endif;
      endfor;
      execute(l1.kind, l1.set, l1.tag, l1.entry, exact, expect_row[l1.set],
              expect_tracker, expect_allocated, expect_released, expect_held);
      if row != expect_row then
        error "tag state differs from the sequential reference";
      endif;
      if next_tracker != expect_tracker then
        error "tracker differs from the sequential reference";
      endif;
      if held != expect_held then
        error "hold differs from the sequential reference";
      endif;
      reference := expect_row;
    endif;

    -- L0: compare the tracker's set fields
    undefine next_l1;
    next_l1 := l0;
    if l0.kind != BUBBLE then
      for e: entry_t do
        next_l1.match[e] := false;
        if tracker[e].busy then
          next_l1.match[e] := tracker[e].set = l0.set;
        endif;
      endfor;
    endif;

    -- A held write is replayed with the host write behind it
    if l1.kind = WRITE & held then
      if next_l1.kind = WRITE then
        clear_stage(next_l1);
      endif;
    endif;

    -- Edge: register file write from L2, then shift
    if l2.kind != BUBBLE then
      rf[l2.set] := l2.row[l2.set];
      clear_stage(l3);
      l3.kind := l2.kind;
      l3.row := l2.row;
    else
      clear_stage(l3);
    endif;

    if l1.kind != BUBBLE & !(l1.kind = WRITE & held) then
      clear_stage(l2);
      l2.kind := l1.kind;
      l2.set := l1.set;
      l2.allocated := allocated;
      l2.released := released;
      l2.row := row;
      tracker := next_tracker;
    else
      clear_stage(l2);
    endif;

    l1 := next_l1;

    clear_stage(l0);
    if kind != BUBBLE then
      l0.kind := kind;
      if kind = ACK_CLEAR then
        l0.set := tracker[entry].set;
        l0.entry := entry;
      else
        l0.set := set;
      endif;
      if kind = WRITE then
        l0.tag := tag;
      endif;
    endif;
  endrule;
endruleset;

invariant "the register file matches the reference once L2 is empty"
  l2.kind = BUBBLE -> rf = reference;

invariant "a line owns at most one way of its set"
  forall s: set_t do forall w: way_t do forall v: way_t do
    (w != v & reference[s][w].valid & reference[s][v].valid) -> reference[s][w].tag != reference[s][v].tag
  endforall endforall endforall;

invariant "a tracked way is dirty"
  forall e: entry_t do
    tracker[e].busy -> reference[tracker[e].set][tracker[e].way].dirty
  endforall;
