-- FAULT plants one known bug for the mutant runs, 0 is the design
const
  FAULT: 0;

  WAYS: 2;
  SERIES: 3;
  ENTRIES: 2;
  PARK_DEPTH: 2;
  VB_DEPTH: 1;
  VALUES: 2;
  EPOCHS: 1;
  UPDATES: true;
  SNAPSHOTS: false;

type
  series_t: scalarset(SERIES);
  way_t: scalarset(WAYS);
  entry_t: scalarset(ENTRIES);
  value_t: 0..VALUES - 1;
  epoch_t: 0..EPOCHS - 1;

  kind_t: enum { update, snapshot_start, snapshot_end };
  slot_kind_t: enum { access, replay, refill_write, victim_read };

  record_t: record
    value: value_t;
    snap_epoch: epoch_t;
    snap_open: boolean;
    fresh: boolean;
  end;

  operation_t: record
    series: series_t;
    kind: kind_t;
    epoch: epoch_t;
    expect: value_t;
    expect_stale: boolean;
  end;

  way_state_t: record
    valid: boolean;
    pending: boolean;
    dirty: boolean;
    tag: series_t;
  end;

  entry_state_t: record
    live: boolean;
    filled: boolean;
    series: series_t;
    way: way_t;
    count: 0..PARK_DEPTH;
    park: array [0..PARK_DEPTH - 1] of operation_t;
  end;

  -- one record slot as it moves through read, modify and write
  slot_t: record
    valid: boolean;
    kind: slot_kind_t;
    way: way_t;
    entry: entry_t;
    op: operation_t;
    victim: series_t;
    victim_dirty: boolean;
    data: record_t;
  end;

  miss_request_t: record
    entry: entry_t;
    series: series_t;
    dirty: boolean;
    victim: series_t;
    data: record_t;
  end;

  fill_t: record
    entry: entry_t;
    data: record_t;
  end;

  ghost_snapshot_t: record
    open: boolean;
    epoch: epoch_t;
    fresh: boolean;
  end;

var
  -- arbiter side
  epoch: epoch_t;
  head_valid: boolean;
  head: operation_t;
  truth: array [series_t] of value_t;
  applied: array [series_t] of value_t;
  ghost: array [series_t] of ghost_snapshot_t;

  -- directory, miss entries and record RAM
  way: array [way_t] of way_state_t;
  lru: way_t;
  entry: array [entry_t] of entry_state_t;
  ram: array [way_t] of record_t;

  -- record slots in the read, modify and write stages
  pipe: array [1..3] of slot_t;

  -- only used by FAULT 5
  victim_wait: boolean;
  victim_slot: slot_t;

  -- spill engine, seen from the cache
  miss_valid: boolean;
  miss: miss_request_t;
  requested: array [entry_t] of boolean;
  vb_used: 0..VB_DEPTH;
  backing: array [series_t] of record_t;
  fill_valid: boolean;
  fill: fill_t;

function entry_for(s: series_t): boolean;
begin
  return exists e: entry_t do entry[e].live & entry[e].series = s end;
end;

function cached(s: series_t): boolean;
begin
  return exists w: way_t do (way[w].valid | way[w].pending) & way[w].tag = s end;
end;

function has_victim_way(): boolean;
begin
  return exists w: way_t do !way[w].pending end;
end;

function victim_way(): way_t;
begin
  if !way[lru].pending then return lru; endif;
  for w: way_t do
    if !way[w].pending then return w; endif;
  endfor;
  error "every way pending";
end;

function pipe_empty(): boolean;
begin
  return !pipe[1].valid & !pipe[2].valid & !pipe[3].valid;
end;

-- a new slot may start only when the previous one has written its record
function port_free(): boolean;
begin
  if FAULT = 2 then return !pipe[1].valid; endif;
  return pipe_empty();
end;

function replay_ready(e: entry_t): boolean;
begin
  return entry[e].live & entry[e].filled & entry[e].count > 0;
end;

function stale_for(r: record_t; e: epoch_t): boolean;
begin
  return !(r.fresh & r.snap_epoch = e);
end;

function waiting_updates(s: series_t): 0..PARK_DEPTH * ENTRIES + 4;
var n: 0..PARK_DEPTH * ENTRIES + 4;
begin
  n := 0;
  if head_valid & head.series = s & head.kind = update then n := n + 1; endif;
  for e: entry_t do
    for i: 0..PARK_DEPTH - 1 do
      if entry[e].live & i < entry[e].count then
        if entry[e].park[i].series = s & entry[e].park[i].kind = update then n := n + 1; endif;
      endif;
    endfor;
  endfor;
  -- a slot in the write stage has already been counted as applied
  for i: 1..2 do
    if pipe[i].valid & (pipe[i].kind = access | pipe[i].kind = replay) then
      if pipe[i].op.series = s & pipe[i].op.kind = update then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

-- the book update of one operation

function update_record(r: record_t; op: operation_t): record_t;
var next: record_t; e: epoch_t;
begin
  next := r;
  e := op.epoch;
  if FAULT = 6 then e := epoch; endif;
  switch op.kind
  case update:
    next.value := (r.value + 1) % VALUES;
  case snapshot_start:
    next.snap_open := true;
    next.fresh := false;
    next.snap_epoch := e;
  case snapshot_end:
    if r.snap_open & r.snap_epoch = e then next.fresh := true; endif;
    next.snap_open := false;
  endswitch;
  return next;
end;

procedure check_and_count(r: record_t; op: operation_t);
begin
  assert r.value = op.expect "operation read a value that is not the newest of its series";
  if op.kind = update then
    applied[op.series] := (applied[op.series] + 1) % VALUES;
  endif;
end;

procedure touch(w: way_t);
begin
  for v: way_t do
    if v != w then lru := v; endif;
  endfor;
end;

procedure clear_slot(i: 1..3);
begin
  pipe[i].valid := false;
  undefine pipe[i].kind;
  undefine pipe[i].way;
  undefine pipe[i].entry;
  undefine pipe[i].op;
  undefine pipe[i].victim;
  undefine pipe[i].victim_dirty;
  undefine pipe[i].data;
end;

procedure free_entry(e: entry_t);
begin
  entry[e].live := false;
  entry[e].filled := false;
  entry[e].count := 0;
  undefine entry[e].series;
  undefine entry[e].way;
  undefine entry[e].park;
end;

procedure pop_park(e: entry_t);
begin
  for i: 0..PARK_DEPTH - 1 do
    if i + 1 < entry[e].count then entry[e].park[i] := entry[e].park[i + 1]; endif;
  endfor;
  entry[e].count := entry[e].count - 1;
  undefine entry[e].park[entry[e].count];
end;

-- a replay of a ready entry, first named entry before the other
procedure try_replay(first: entry_t; var s: slot_t; var launched: boolean);
begin
  for n: 0..1 do
    for x: entry_t do
      if !launched & (n = 1 | x = first) & replay_ready(x) then
        s.valid := true;
        s.kind := replay;
        s.entry := x;
        s.way := entry[x].way;
        s.op := entry[x].park[0];
        if FAULT != 4 then way[s.way].dirty := true; endif;
        pop_park(x);
        launched := true;
      endif;
    endfor;
  endfor;
end;

procedure take_head();
begin
  head_valid := false;
  undefine head;
end;

startstate
begin
  epoch := 0;
  head_valid := false;
  undefine head;
  for s: series_t do
    truth[s] := 0;
    applied[s] := 0;
    ghost[s].open := false;
    ghost[s].epoch := 0;
    ghost[s].fresh := false;
    backing[s].value := 0;
    backing[s].snap_epoch := 0;
    backing[s].snap_open := false;
    backing[s].fresh := false;
  endfor;
  for w: way_t do
    way[w].valid := false;
    way[w].pending := false;
    way[w].dirty := false;
    undefine way[w].tag;
    undefine ram[w];
    lru := w;
  endfor;
  for e: entry_t do
    free_entry(e);
    requested[e] := false;
  endfor;
  for i: 1..3 do clear_slot(i); endfor;
  victim_wait := false;
  undefine victim_slot;
  miss_valid := false;
  undefine miss;
  vb_used := 0;
  fill_valid := false;
  undefine fill;
end;

-- arbiter and decoder

ruleset s: series_t; k: kind_t do
  rule "arrive"
    !head_valid & (k = update -> UPDATES) & (k != update -> SNAPSHOTS)
  ==>
  begin
    head_valid := true;
    head.series := s;
    head.kind := k;
    head.epoch := epoch;
    head.expect := truth[s];
    switch k
    case update:
      truth[s] := (truth[s] + 1) % VALUES;
    case snapshot_start:
      ghost[s].open := true;
      ghost[s].epoch := epoch;
      ghost[s].fresh := false;
    case snapshot_end:
      if ghost[s].open & ghost[s].epoch = epoch then ghost[s].fresh := true; endif;
      ghost[s].open := false;
    endswitch;
    head.expect_stale := !(ghost[s].fresh & ghost[s].epoch = epoch);
  end;
end;

rule "confirm gap"
  epoch < EPOCHS - 1
==>
begin
  epoch := epoch + 1;
end;

-- spill engine, reduced to what the cache sees

rule "spill takes miss request"
  miss_valid
==>
begin
  if miss.dirty then
    assert vb_used < VB_DEPTH "victim buffer overflow";
    vb_used := vb_used + 1;
    backing[miss.victim] := miss.data;
  endif;
  requested[miss.entry] := true;
  miss_valid := false;
  undefine miss;
end;

rule "write-back completes"
  vb_used > 0
==>
begin
  vb_used := vb_used - 1;
end;

ruleset e: entry_t do
  rule "refill arrives"
    requested[e] & !fill_valid
  ==>
  begin
    requested[e] := false;
    fill_valid := true;
    fill.entry := e;
    fill.data := backing[entry[e].series];
  end;
end;

-- one core clock: the read, modify and write stages, then the slot decision

-- first names the entry whose replay goes first when two are ready, and with head_first a
-- head operation that can proceed goes ahead of a ready replay
ruleset first: entry_t; head_first: boolean do
  rule "clock"
    true
  ==>
  var s: slot_t; w: way_t; e: entry_t; op: operation_t; launched: boolean; busy: boolean;
  begin
    -- read stage samples the RAM before this cycle's write lands
    if pipe[1].valid & pipe[1].kind != refill_write then
      pipe[1].data := ram[pipe[1].way];
    endif;

    -- modify stage
    if pipe[2].valid then
      alias slot: pipe[2] do
        switch slot.kind
        case access, replay:
          if !way[slot.way].valid | way[slot.way].tag != slot.op.series then
            error "record slot on a way of another series";
          endif;
          check_and_count(slot.data, slot.op);
          slot.data := update_record(slot.data, slot.op);
          assert stale_for(slot.data, slot.op.epoch) = slot.op.expect_stale "stale state differs from the epoch rule";
        case victim_read:
          if FAULT = 5 then
            backing[slot.victim] := slot.data;
          else
            assert !miss_valid "miss request register busy";
            miss_valid := true;
            miss.entry := slot.entry;
            miss.series := entry[slot.entry].series;
            miss.dirty := slot.victim_dirty;
            if slot.victim_dirty then
              miss.victim := slot.victim;
              miss.data := slot.data;
            else
              undefine miss.victim;
              undefine miss.data;
              if !isundefined(slot.victim) then
                assert slot.data = backing[slot.victim] "clean victim differs from its backing copy";
              endif;
            endif;
          endif;
        case refill_write:
        endswitch;
      end;
    endif;

    -- write stage
    if pipe[3].valid then
      alias slot: pipe[3] do
        switch slot.kind
        case access:
          ram[slot.way] := slot.data;
        case replay:
          ram[slot.way] := slot.data;
          if entry[slot.entry].count = 0 then
            way[slot.way].pending := false;
            free_entry(slot.entry);
          endif;
        case refill_write:
          ram[slot.way] := slot.data;
          way[slot.way].valid := true;
          if FAULT = 8 then way[slot.way].pending := false; endif;
          entry[slot.entry].filled := true;
        case victim_read:
        endswitch;
      end;
    endif;

    busy := !port_free();
    pipe[3] := pipe[2];
    pipe[2] := pipe[1];
    clear_slot(1);

    -- slot decision at the cache port: refill write, then replay and new operation in either order
    launched := false;
    undefine s;
    s.valid := false;
    if !busy & fill_valid & (FAULT = 3 -> !head_valid) then
      e := fill.entry;
      if !entry[e].live | entry[e].filled then error "refill for an entry that does not wait for one"; endif;
      s.valid := true;
      s.kind := refill_write;
      s.entry := e;
      s.way := entry[e].way;
      s.data := fill.data;
      fill_valid := false;
      undefine fill;
      launched := true;
    endif;

    if !busy & !launched & victim_wait then
      s := victim_slot;
      victim_wait := false;
      undefine victim_slot;
      launched := true;
    endif;

    if !busy & !launched & !head_first then
      try_replay(first, s, launched);
    endif;

    if !busy & !launched & head_valid then
      op := head;

      -- park behind a live miss entry
      for x: entry_t do
        if !launched & entry[x].live & entry[x].series = op.series & FAULT != 7 then
          if entry[x].count < PARK_DEPTH then
            entry[x].park[entry[x].count] := op;
            entry[x].count := entry[x].count + 1;
            take_head();
          endif;
          launched := true;
        endif;
      endfor;

      -- hit
      if !launched then
        for v: way_t do
          if !launched & way[v].valid & !way[v].pending & way[v].tag = op.series then
            s.valid := true;
            s.kind := access;
            s.way := v;
            s.op := op;
            way[v].dirty := true;
            touch(v);
            take_head();
            launched := true;
          endif;
        endfor;
      endif;

      -- miss, with the victim read in the same slot
      if !launched & has_victim_way() & !miss_valid & !victim_wait
         & (FAULT = 7 | !cached(op.series))
         & (exists x: entry_t do !entry[x].live end) then
        w := victim_way();
        if !(way[w].valid & way[w].dirty) | vb_used < VB_DEPTH then
          for x: entry_t do
            if !launched & !entry[x].live then
              s.valid := true;
              s.kind := victim_read;
              s.way := w;
              s.entry := x;
              s.victim_dirty := way[w].valid & way[w].dirty;
              if way[w].valid then s.victim := way[w].tag; endif;

              entry[x].live := true;
              entry[x].filled := false;
              entry[x].series := op.series;
              entry[x].way := w;
              entry[x].count := 1;
              entry[x].park[0] := op;

              way[w].valid := false;
              way[w].pending := true;
              way[w].dirty := false;
              way[w].tag := op.series;
              touch(w);
              take_head();
              launched := true;

              -- the victim waits for a later slot behind refill writes
              if FAULT = 5 then
                miss_valid := true;
                miss.entry := x;
                miss.series := op.series;
                miss.dirty := false;
                undefine miss.victim;
                undefine miss.data;
                if s.victim_dirty then
                  victim_slot := s;
                  victim_wait := true;
                endif;
                undefine s;
                s.valid := false;
              endif;
            endif;
          endfor;
        endif;
      endif;
    endif;

    -- a head operation that stalls does not take the slot
    if !busy & !launched & head_first then
      try_replay(first, s, launched);
    endif;

    if s.valid then pipe[1] := s; endif;
  end;
end;

-- properties

invariant "one way per series"
  forall a: way_t do forall b: way_t do
    a = b | !((way[a].valid | way[a].pending) & (way[b].valid | way[b].pending) & way[a].tag = way[b].tag)
  end end;

invariant "one miss entry per series"
  forall a: entry_t do forall b: entry_t do
    a = b | !(entry[a].live & entry[b].live & entry[a].series = entry[b].series)
  end end;

invariant "a live entry keeps its way pending"
  forall e: entry_t do
    entry[e].live -> (way[entry[e].way].pending & way[entry[e].way].tag = entry[e].series)
  end;

-- the second read of a record must come after the first write, never with it
invariant "no read waits on a write in flight"
  forall i: 2..3 do
    !(pipe[1].valid & pipe[i].valid & pipe[1].kind != refill_write
      & pipe[i].kind != victim_read & pipe[1].way = pipe[i].way)
  end;

invariant "no lost update"
  forall s: series_t do (applied[s] + waiting_updates(s)) % VALUES = truth[s] end;

