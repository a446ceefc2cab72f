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
  READS: false;
  SWEEPS: false;
  AGES: false;
  VOIDS: false;

  -- updated is 0 when zero, else one more than the era boundaries its value has seen
  AGE_TOP: 4;
  CACHE_AGE: 3;

  -- the clock's free choices of age, one when ages are off
  CHOICES: AGES ? 6 : 1;

type
  series_t: scalarset(SERIES);
  way_t: scalarset(WAYS);
  entry_t: scalarset(ENTRIES);
  value_t: 0..VALUES - 1;
  epoch_t: 0..EPOCHS - 1;
  age_t: 0..AGE_TOP;

  kind_t: enum { update, snapshot_start, snapshot_end, read };
  slot_kind_t: enum { access, replay, refill_write, victim_read, sweep_access };

  record_t: record
    value: value_t;
    snap_epoch: epoch_t;
    snap_open: boolean;
    fresh: boolean;
    updated: age_t;
  end;

  operation_t: record
    series: series_t;
    kind: kind_t;
    epoch: epoch_t;
    expect: value_t;
    expect_stale: boolean;
    way: way_t;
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
    spanned: boolean;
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
    tag: series_t;
    data: record_t;
    forced: boolean;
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

  -- host book read
  read_busy: boolean;

  -- age sweep, void pass and time
  due: boolean;
  due_way: way_t;
  queued: boolean;
  queued_way: way_t;
  swept_last: boolean;
  head_stalled: boolean;
  visited: array [way_t] of boolean;
  recent: boolean;
  holding: boolean;
  held_long: boolean;
  voiding: boolean;
  voided: array [way_t] of boolean;
  sram_held: boolean;

  -- for the checks only
  changed: array [way_t] of boolean;
  most_recent: way_t;
  stream_wait: 0..2;
  sweep_wait: 0..2;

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

function entry_filled_for(w: way_t): boolean;
begin
  return exists x: entry_t do entry[x].live & entry[x].way = w & entry[x].filled end;
end;

function replay_ready(e: entry_t): boolean;
begin
  return entry[e].live & entry[e].filled & entry[e].count > 0;
end;

function stale_for(r: record_t; e: epoch_t): boolean;
begin
  return !(r.fresh & r.snap_epoch = e);
end;

-- ages of updated

-- a value that has seen two boundaries, or one once the first 65,535 units of the era are over,
-- is old, and before that the rule that reads it chooses
function must_be_old(a: age_t): boolean;
begin
  return a >= 3 | (a = 2 & !recent);
end;

function cleared(a: age_t; old: boolean): age_t;
begin
  if a != 0 & (old | must_be_old(a)) then return 0; endif;
  return a;
end;

procedure grow(var r: record_t);
begin
  if !isundefined(r.updated) then
    if r.updated != 0 & r.updated < AGE_TOP then r.updated := r.updated + 1; endif;
  endif;
end;

function same_but_updated(a: record_t; b: record_t): boolean;
begin
  return a.value = b.value & a.snap_epoch = b.snap_epoch & a.snap_open = b.snap_open & a.fresh = b.fresh;
end;

function sweep_in_flight(): boolean;
begin
  return exists i: 1..3 do pipe[i].valid & pipe[i].kind = sweep_access end;
end;

-- a miss entry may live across one event of time, and a sweep across none, because they
-- take microseconds and the events of an era lie seconds apart. A commit held by a full delta
-- output stops the cache for as long as the host likes, so any number of events may pass then,
-- and so may a refill while the SRAM domain is held in reset.
function time_may_pass(): boolean;
begin
  if holding then return true; endif;
  return !due & !sweep_in_flight() & !voiding
    & !exists e: entry_t do entry[e].live & entry[e].spanned & !(sram_held & (requested[e] | miss_valid & miss.entry = e)) end;
end;

procedure mark_spanned();
begin
  for e: entry_t do
    if entry[e].live then entry[e].spanned := true; endif;
  endfor;
end;

-- the head as the directory would decide it now, for the checks only
function head_proceeds(): boolean;
begin
  if !head_valid then return false; endif;
  if exists x: entry_t do entry[x].live & entry[x].series = head.series end then
    return exists x: entry_t do
      entry[x].live & entry[x].series = head.series & entry[x].count < PARK_DEPTH
    end;
  endif;
  if exists v: way_t do way[v].valid & !way[v].pending & way[v].tag = head.series end then
    return true;
  endif;
  return has_victim_way() & !miss_valid & !victim_wait & exists x: entry_t do !entry[x].live end;
end;

-- sweeps taken while the head could go, and head operations taken while a sweep is due
procedure count_sweep();
begin
  if head_proceeds() then
    stream_wait := stream_wait + 1;
    assert stream_wait <= 1 "a stream operation waits behind more than one sweep";
  endif;
end;

procedure count_head();
begin
  stream_wait := 0;
  if due then
    sweep_wait := sweep_wait + 1;
    assert sweep_wait <= 1 "a due sweep waits behind more than one operation of the head";
  endif;
end;

function waiting_updates(s: series_t): 0..PARK_DEPTH * ENTRIES + 4;
var n: 0..PARK_DEPTH * ENTRIES + 4;
begin
  n := 0;
  if head_valid & head.kind = update & head.series = s then n := n + 1; endif;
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
    next.updated := 1;
  case snapshot_start:
    next.snap_open := true;
    next.fresh := false;
    next.snap_epoch := e;
    next.updated := 1;
  case snapshot_end:
    if r.snap_open & r.snap_epoch = e then
      next.fresh := true;
      next.updated := 1;
    endif;
    next.snap_open := false;
  case read:
  endswitch;
  if !AGES then next.updated := 0; endif;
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
  undefine pipe[i].tag;
  undefine pipe[i].data;
  pipe[i].forced := false;
end;

procedure free_entry(e: entry_t);
begin
  entry[e].live := false;
  entry[e].filled := false;
  entry[e].count := 0;
  entry[e].spanned := false;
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
        if s.op.kind != read then
          if FAULT != 4 then way[s.way].dirty := true; endif;
          changed[s.way] := true;
        endif;
        pop_park(x);
        launched := true;
        swept_last := false;
        stream_wait := 0;
      endif;
    endfor;
  endfor;
end;

procedure take_head();
begin
  if SWEEPS then count_head(); endif;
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
    backing[s].updated := 0;
  endfor;
  read_busy := false;
  due := false;
  undefine due_way;
  queued := false;
  undefine queued_way;
  swept_last := false;
  head_stalled := false;
  recent := true;
  holding := false;
  held_long := false;
  voiding := false;
  sram_held := false;
  undefine most_recent;
  stream_wait := 0;
  sweep_wait := 0;
  for w: way_t do
    way[w].valid := false;
    way[w].pending := false;
    way[w].dirty := false;
    undefine way[w].tag;
    undefine ram[w];
    lru := w;
    visited[w] := false;
    voided[w] := false;
    changed[w] := false;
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

-- one book read at a time is in flight, and it enters the stream as an operation does
ruleset s: series_t; k: kind_t do
  rule "arrive"
    !head_valid & (k = update -> UPDATES) & ((k = snapshot_start | k = snapshot_end) -> SNAPSHOTS)
    & (k = read -> READS & !read_busy)
  ==>
  begin
    if k = read then read_busy := true; endif;
    stream_wait := 0;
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

-- time: sweeps fall due, the first 65,535 units of an era pass, the era ends

-- Sweeps fall due seconds apart, so the head has been decided since the last one. During a
-- held commit the cursor can fall one more way behind, and both sweeps are due when it ends.
ruleset w: way_t do
  rule "sweep falls due"
    SWEEPS & !visited[w] & !queued
    & (!due & !(swept_last & head_valid) | due & holding)
  ==>
  begin
    if due then
      queued := true;
      queued_way := w;
    else
      due := true;
      due_way := w;
      sweep_wait := 0;
    endif;
    visited[w] := true;
  end;
end;

rule "first 65,535 units of the era pass"
  AGES & recent & time_may_pass()
==>
begin
  recent := false;
  mark_spanned();
  if holding then held_long := true; endif;
end;

-- the sweep stops during a hold, so a boundary then need not wait for it
rule "era boundary"
  SWEEPS & (AGES -> !recent) & time_may_pass()
  & (holding | forall w: way_t do visited[w] end)
==>
begin
  recent := true;
  if AGES then mark_spanned(); endif;
  if holding then held_long := true; endif;
  for w: way_t do
    visited[w] := false;
    grow(ram[w]);
  endfor;
  for i: 1..3 do
    if pipe[i].valid then grow(pipe[i].data); endif;
  endfor;
  if victim_wait then grow(victim_slot.data); endif;
end;

-- spill engine, reduced to what the cache sees

-- the spill engine takes a dirty victim only into a free victim buffer entry
rule "spill takes miss request"
  miss_valid & (miss.dirty -> vb_used < VB_DEPTH)
==>
begin
  if miss.dirty then
    vb_used := vb_used + 1;
    -- copies outside the level cache carry no age here, because the message model checks the
    -- refill check and a landing record takes any value that the check lets pass
    backing[miss.victim] := miss.data;
    backing[miss.victim].updated := 0;
  endif;
  requested[miss.entry] := true;
  miss_valid := false;
  undefine miss;
end;

rule "write-back completes"
  vb_used > 0 & !sram_held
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
    fill.data.updated := 0;
  end;
end;

-- with the SRAM domain held in reset for good, a dirty miss waits for the miss request register
-- as long as the model runs, and only the sweep keeps time going
rule "sram domain held in reset"
  VOIDS & !sram_held
==>
begin
  sram_held := true;
end;

-- delta output full while the transmit domain is held in reset
rule "delta output fills"
  VOIDS & !holding & pipe[3].valid & (pipe[3].kind = access | pipe[3].kind = replay)
  & pipe[3].op.kind != read
==>
begin
  holding := true;
end;

-- a hold across an event of time lasted 2^17 advances of U or more, so a void pass follows
rule "delta output drains"
  holding
==>
begin
  holding := false;
  if held_long & FAULT != 21 then
    voiding := true;
    for w: way_t do voided[w] := false; endfor;
  endif;
  held_long := false;
end;

-- one core clock: the read, modify and write stages, then the slot decision

-- first names the entry whose replay goes first when two are ready, and with head_first a
-- head operation that can proceed goes ahead of a ready replay. choice gives the sweep's answer
-- to the compare with 65,535 where the value's age does not decide it, and the updated of a
-- landing refill, which is any value that the refill check lets pass: zero, one taken in this
-- era, or early in an era one taken in the era before.
ruleset first: entry_t; head_first: boolean; choice: 0..CHOICES - 1 do
  rule "clock"
    !holding
  ==>
  var s: slot_t; w: way_t; e: entry_t; op: operation_t; launched: boolean; busy: boolean;
      next: record_t; old: boolean; landing: age_t; waiting: boolean; turn: boolean;
  begin
    old := choice % 2 = 1;
    landing := choice / 2;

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
          assert slot.data.updated <= CACHE_AGE | !AGES "level cache value within two era boundaries";
          slot.data := update_record(slot.data, slot.op);
          assert stale_for(slot.data, slot.op.epoch) = slot.op.expect_stale "stale state differs from the epoch rule";
          if slot.op.kind = read then read_busy := false; endif;
        case sweep_access:
          if !slot.forced
             & (!way[slot.way].valid | way[slot.way].pending | way[slot.way].tag != slot.tag) then
            error "sweep on a way of another series";
          endif;
          -- a way that was never written has no record to clear
          if !isundefined(slot.data.value) then
            next := slot.data;
            if slot.forced then
              next.updated := 0;
            elsif FAULT != 13 then
              next.updated := cleared(next.updated, old);
            endif;
            if FAULT = 15 then next.updated := 1; endif;
            assert same_but_updated(next, slot.data) & (next.updated = slot.data.updated | next.updated = 0)
              "a sweep changes more than an old value of updated";
            slot.data := next;
          endif;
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
                assert same_but_updated(slot.data, backing[slot.victim]) "clean victim differs from its backing copy";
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
        case sweep_access:
          if !slot.forced
             & (!way[slot.way].valid | way[slot.way].pending | way[slot.way].tag != slot.tag) then
            error "sweep on a way of another series";
          endif;
          if !isundefined(slot.data.value) then ram[slot.way] := slot.data; endif;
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

    -- slot decision at the cache port: refill write, then replay, sweep and head
    launched := false;
    undefine s;
    s.valid := false;
    s.forced := false;
    if !busy & fill_valid & (FAULT = 3 -> !head_valid) & (FAULT = 20 -> !voiding) then
      e := fill.entry;
      if !entry[e].live | entry[e].filled then error "refill for an entry that does not wait for one"; endif;
      s.valid := true;
      s.kind := refill_write;
      s.entry := e;
      s.way := entry[e].way;
      s.data := fill.data;
      if AGES & (landing < 2 | recent) then s.data.updated := landing; endif;
      if voiding then s.data.updated := 0; endif;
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

    -- void pass, every way whatever its state, and nothing else until it ends
    if !busy & !launched & voiding then
      for v: way_t do
        if !launched & !voided[v] then
          if FAULT = 20 & way[v].pending & !entry_filled_for(v) then
            launched := true;
          elsif FAULT = 19 & way[v].pending then
            voided[v] := true;
          else
            s.valid := true;
            s.kind := sweep_access;
            s.forced := true;
            s.way := v;
            voided[v] := true;
            launched := true;
          endif;
        endif;
      endfor;
      if forall v: way_t do voided[v] end then
        voiding := false;
        due := false;
        undefine due_way;
        queued := false;
        undefine queued_way;
        for v: way_t do visited[v] := true; endfor;
      endif;
      launched := true;
    endif;

    if !busy & !launched & !head_first then
      try_replay(first, s, launched);
    endif;

    -- a due sweep goes before the head, but not twice in a row while the head could go
    turn := due & (!(swept_last & head_valid & !head_stalled) | FAULT = 11)
            & (FAULT = 12 -> !head_valid | head_stalled);
    waiting := head_valid & !exists x: entry_t do entry[x].live & entry[x].series = head.series end
               & !exists v: way_t do way[v].valid & !way[v].pending & way[v].tag = head.series end
               & miss_valid;
    if FAULT = 17 & waiting & !exists x: entry_t do replay_ready(x) end then
      turn := false;
    endif;
    if !busy & !launched & turn then
      w := due_way;
      count_sweep();
      due := queued;
      undefine due_way;
      if queued then due_way := queued_way; endif;
      queued := false;
      undefine queued_way;
      sweep_wait := 0;
      swept_last := true;

      -- a head that stalled before this sweep may be free now, so it must be decided again
      -- before a second sweep can pass it
      if FAULT != 22 then head_stalled := false; endif;

      if way[w].valid & (!way[w].pending | FAULT = 18) then
        s.valid := true;
        s.kind := sweep_access;
        s.way := w;
        s.tag := way[w].tag;
        launched := true;
        if FAULT = 9 then way[w].dirty := true; endif;
        if FAULT = 10 then touch(w); endif;
        if FAULT = 16 then way[w].dirty := false; endif;
      endif;
    endif;

    -- a miss that waits for the miss request register holds the decision only under FAULT 17
    if !busy & !launched & FAULT = 17 & waiting & !turn & due then
      launched := true;
    endif;

    if !busy & !launched & head_valid then
      op := head;
      head_stalled := true;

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
            if op.kind != read then
              way[v].dirty := true;
              changed[v] := true;
            endif;
            touch(v);
            most_recent := v;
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
            most_recent := w;
            changed[w] := false;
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
              s.forced := false;
            endif;
          endif;
        endfor;
      endif;

      swept_last := false;
      if !head_valid then head_stalled := false; endif;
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

invariant "a way is dirty only after a change"
  forall w: way_t do way[w].dirty -> changed[w] end;

invariant "the LRU way is not the most recent"
  WAYS = 1 | isundefined(most_recent) | lru != most_recent;

-- a hold and the void pass after it leave old values that no slot reads
invariant "level cache value within two era boundaries"
  !holding & !voiding & !(exists i: 1..3 do pipe[i].valid & pipe[i].forced end) -> forall w: way_t do way[w].valid -> ram[w].updated <= CACHE_AGE end;

