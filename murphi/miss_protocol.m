-- FAULT plants one known bug for the mutant runs, 0 is the design
const
  FAULT: 0;

  WAYS: 2;
  SERIES: 3;
  ENTRIES: 2;
  PARK_DEPTH: 2;
  VB_DEPTH: 2;
  CMD_DEPTH: 1;
  DONE_DEPTH: 1;
  VALUES: 2;
  SRAM_RESETS: 1;
  READS: false;
  QUIET: false;
  ERAS: false;
  CORE_RESETS: 0;

  -- updated is 0 when zero, else one more than the era boundaries its value has seen, up to
  -- AGE_TOP, which also marks a record left in the SRAM by an earlier run or an expired note
  AGE_TOP: 8;
  ALIAS_AGE: 7;
  CACHE_AGE: 3;
  NOTE_AGE: 5;
  EXPIRED: 3;

  -- every backing record starts with this value, which no operation expects
  JUNK: VALUES;
  REQUESTS: ENTRIES + VB_DEPTH;

type
  series_t: scalarset(SERIES);
  way_t: scalarset(WAYS);
  entry_t: scalarset(ENTRIES);
  slot_t: 0..VB_DEPTH - 1;
  value_t: 0..VALUES - 1;
  word_t: 0..VALUES;
  generation_t: 0..1;
  age_t: 0..AGE_TOP;

  -- a note is held as E minus the era it names, modulo 3, which is all that the lookup and
  -- the pass compare, so the era number itself is left out
  note_t: 0..EXPIRED;

  -- quiet changes the record but builds no delta, so it leaves updated as it is
  kind_t: enum { update, quiet, read };
  pass_t: enum { pass_idle, pass_waiting, pass_holding };
  source_t: enum { from_victim, from_empty, from_sram };
  request_t: enum { refill_read, write_back };

  map_bits_t: record
    valid: boolean;
    note: note_t;
  end;

  operation_t: record
    series: series_t;
    kind: kind_t;
    expect: value_t;
  end;

  way_state_t: record
    valid: boolean;
    pending: boolean;
    dirty: boolean;
    tag: series_t;
    data: word_t;
    updated: age_t;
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

  miss_request_t: record
    entry: entry_t;
    series: series_t;
    dirty: boolean;
    victim: series_t;
    data: word_t;
    updated: age_t;
    note: note_t;
  end;

  victim_t: record
    series: series_t;
    data: word_t;
    updated: age_t;
    spanned: boolean;
    note: note_t;
  end;

  -- note is the era note of a refill read, noted that of the valid map set of a write-back,
  -- which must be written before the write-back is sent
  outstanding_t: record
    kind: request_t;
    entry: entry_t;
    slot: slot_t;
    series: series_t;
    sent: boolean;
    note: note_t;
    noted: boolean;
  end;

  command_t: record
    kind: request_t;
    series: series_t;
    data: word_t;
    updated: age_t;
    entry: entry_t;
    slot: slot_t;
    generation: generation_t;
  end;

  fill_t: record
    entry: entry_t;
    data: word_t;
    updated: age_t;
    from_sram: boolean;
    note: note_t;
  end;

var
  -- operation source
  head_valid: boolean;
  head: operation_t;
  truth: array [series_t] of value_t;
  applied: array [series_t] of value_t;

  -- directory and miss entries
  way: array [way_t] of way_state_t;
  lru: way_t;
  entry: array [entry_t] of entry_state_t;

  -- miss request channel, cache to spill engine
  miss_valid: boolean;
  miss: miss_request_t;

  -- spill engine
  victim_buffer: array [slot_t] of victim_t;
  vb_head: slot_t;
  vb_count: 0..VB_DEPTH;
  vb_issued: 0..VB_DEPTH;
  out_count: 0..REQUESTS;
  outstanding: array [0..REQUESTS - 1] of outstanding_t;
  generation: generation_t;
  valid_map: array [series_t] of boolean;
  note: array [series_t] of note_t;
  resets_left: 0..1;
  sram_held: boolean;

  -- valid map read-modify-writes of a write-back's set and of the era pass
  set_busy: boolean;
  set_slot: slot_t;
  set_copy: array [series_t] of map_bits_t;
  pass: pass_t;
  pass_copy: array [series_t] of map_bits_t;

  -- updated and the era note are followed for one series, which by symmetry stands for each,
  -- because neither changes what the protocol does with a record
  watched: series_t;

  -- time and the age sweep
  recent: boolean;
  visited: array [way_t] of boolean;
  core_resets_left: 0..1;

  -- fill channel, spill engine to cache
  fill_valid: boolean;
  fill: fill_t;

  -- crossing FIFOs and the SRAM
  cmd_count: 0..CMD_DEPTH;
  cmd: array [0..CMD_DEPTH - 1] of command_t;
  done_count: 0..DONE_DEPTH;
  done: array [0..DONE_DEPTH - 1] of command_t;
  sram: array [series_t] of word_t;
  sram_updated: array [series_t] of age_t;

  -- only used by FAULT 1
  late_valid: boolean;
  late: victim_t;

-- lookups

function entry_for(s: series_t): boolean;
begin
  return exists e: entry_t do entry[e].live & entry[e].series = s end;
end;

function cached(s: series_t): boolean;
begin
  return exists w: way_t do (way[w].valid | way[w].pending) & way[w].tag = s end;
end;

function victim_way(): way_t;
begin
  if !way[lru].pending then return lru; endif;
  for w: way_t do
    if !way[w].pending then return w; endif;
  endfor;
  error "every way pending";
end;

function miss_lookup(s: series_t): boolean;
begin
  if FAULT = 10 then
    return !exists w: way_t do way[w].valid & !way[w].pending & way[w].tag = s end;
  endif;
  if FAULT = 12 then
    return !entry_for(s) & !exists w: way_t do way[w].pending & way[w].tag = s end;
  endif;
  return !entry_for(s) & !cached(s);
end;

function has_victim_way(): boolean;
begin
  return exists w: way_t do !way[w].pending end;
end;

function slot_at(i: 0..VB_DEPTH - 1): slot_t;
begin
  return (vb_head + i) % VB_DEPTH;
end;

-- youngest entry of the series, -1 when none
function youngest_victim(s: series_t): -1..VB_DEPTH - 1;
var found: -1..VB_DEPTH - 1;
begin
  found := -1;
  for i: 0..VB_DEPTH - 1 do
    if i < vb_count then
      if victim_buffer[slot_at(i)].series = s then found := slot_at(i); endif;
    endif;
  endfor;
  return found;
end;

function oldest_victim(s: series_t): -1..VB_DEPTH - 1;
begin
  for i: 0..VB_DEPTH - 1 do
    if i < vb_count then
      if victim_buffer[slot_at(i)].series = s then return slot_at(i); endif;
    endif;
  endfor;
  return -1;
end;

function refill_victim(s: series_t): -1..VB_DEPTH - 1;
begin
  if FAULT = 2 then return oldest_victim(s); endif;
  return youngest_victim(s);
end;

function refill_source(s: series_t): source_t;
begin
  if FAULT = 3 & !valid_map[s] then return from_empty; endif;
  if youngest_victim(s) != -1 then return from_victim; endif;
  if !valid_map[s] then return from_empty; endif;
  return from_sram;
end;

function all_sent(): boolean;
begin
  return forall i: 0..REQUESTS - 1 do i >= out_count | outstanding[i].sent end;
end;

function oldest_unsent(): 0..REQUESTS - 1;
begin
  for i: 0..REQUESTS - 1 do
    if i < out_count then
      if !outstanding[i].sent then return i; endif;
    endif;
  endfor;
  error "every request sent";
end;

-- a write-back is sent once the valid map set of its series has been written
function may_send(): boolean;
begin
  if all_sent() | cmd_count >= CMD_DEPTH then return false; endif;
  alias r: outstanding[oldest_unsent()] do
    return !ERAS | r.kind = refill_read | r.noted;
  end;
end;

function needs_set(): boolean;
begin
  if all_sent() then return false; endif;
  alias r: outstanding[oldest_unsent()] do
    return r.kind = write_back & !r.noted;
  end;
end;

-- era notes and ages of updated

function note_current(n: note_t): boolean;
begin
  if FAULT = 15 then return n != EXPIRED; endif;
  if FAULT = 21 then return n = 0; endif;
  return n = 0 | n = 1;
end;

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

procedure grow(var a: age_t);
begin
  if !isundefined(a) then
    if a != 0 & a < AGE_TOP then a := a + 1; endif;
  endif;
end;

-- the distance from U to a value is exact below 2^30 - 1 units, which a value that has seen
-- at most six era boundaries always is
procedure check_alias(a: age_t);
begin
  assert a <= ALIAS_AGE "a value of updated read beyond the aliasing bound";
end;

-- the SRAM domain can be held in reset for hours, so while it is held a victim buffer entry
-- and a miss whose refill has not been handed over may wait across any number of events
function time_may_pass(): boolean;
begin
  return !(exists e: entry_t do
             entry[e].live & entry[e].spanned
             & !(sram_held & !entry[e].filled & !(fill_valid & fill.entry = e))
           end)
    & (sram_held | forall i: 0..VB_DEPTH - 1 do i >= vb_count | !victim_buffer[slot_at(i)].spanned end);
end;

procedure mark_spanned();
begin
  for e: entry_t do
    if entry[e].live then entry[e].spanned := true; endif;
  endfor;
  for i: 0..VB_DEPTH - 1 do
    if i < vb_count then victim_buffer[slot_at(i)].spanned := true; endif;
  endfor;
end;

-- the age of an SRAM record whose note has expired, which every refill clears, is set to the
-- top to keep the states few, unless a read that found the note current is still out
procedure forget_expired();
begin
  if note[watched] = EXPIRED
     & !exists i: 0..REQUESTS - 1 do
          i < out_count & outstanding[i].kind = refill_read & outstanding[i].series = watched
          & outstanding[i].note != EXPIRED
        end then
    sram_updated[watched] := AGE_TOP;
  endif;
end;

-- where the protocol reads a series next, and what it finds there

function spill_value(s: series_t): word_t;
var slot: -1..VB_DEPTH - 1;
begin
  if miss_valid & miss.dirty & miss.victim = s then return miss.data; endif;
  slot := youngest_victim(s);
  if slot != -1 then return victim_buffer[slot].data; endif;
  if valid_map[s] then return sram[s]; endif;
  return 0;
end;

function in_flight_value(e: entry_t; s: series_t): word_t;
begin
  if fill_valid & fill.entry = e then return fill.data; endif;
  for i: 0..DONE_DEPTH - 1 do
    if i < done_count then
      if done[i].generation = generation & done[i].kind = refill_read & done[i].entry = e then
        return done[i].data;
      endif;
    endif;
  endfor;
  for i: 0..REQUESTS - 1 do
    if i < out_count then
      if outstanding[i].kind = refill_read & outstanding[i].entry = e then return sram[s]; endif;
    endif;
  endfor;
  return spill_value(s);
end;

function next_value(s: series_t): word_t;
begin
  for w: way_t do
    if way[w].valid & way[w].tag = s then return way[w].data; endif;
  endfor;
  for e: entry_t do
    if entry[e].live & entry[e].series = s then return in_flight_value(e, s); endif;
  endfor;
  return spill_value(s);
end;

function waiting_updates(s: series_t): 0..PARK_DEPTH * ENTRIES + 1;
var n: 0..PARK_DEPTH * ENTRIES + 1;
begin
  n := 0;
  if head_valid & head.series = s & head.kind != read then n := n + 1; endif;
  for e: entry_t do
    for i: 0..PARK_DEPTH - 1 do
      if entry[e].live & i < entry[e].count then
        if entry[e].park[i].series = s & entry[e].park[i].kind != read then n := n + 1; endif;
      endif;
    endfor;
  endfor;
  return n;
end;

-- record update

procedure apply(var data: word_t; var updated: age_t; var dirty: boolean; op: operation_t);
begin
  assert data = op.expect "operation applied to a value that is not the newest of its series";
  if op.kind != read then
    data := (data + 1) % VALUES;
    applied[op.series] := (applied[op.series] + 1) % VALUES;
    dirty := true;
  endif;
  if ERAS & op.kind = update & op.series = watched then
    check_alias(updated);
    updated := 1;
  endif;
end;

-- two ways, so the other one becomes least recently used
procedure touch(w: way_t);
begin
  for v: way_t do
    if v != w then lru := v; endif;
  endfor;
end;

procedure free_way(w: way_t);
begin
  way[w].valid := false;
  way[w].pending := false;
  way[w].dirty := false;
  undefine way[w].tag;
  undefine way[w].data;
  undefine way[w].updated;
end;

procedure push_done(c: command_t);
begin
  assert done_count < DONE_DEPTH "completion FIFO overflow";
  done[done_count] := c;
  done_count := done_count + 1;
end;

procedure push_fill(e: entry_t; data: word_t; updated: age_t; from_sram: boolean; n: note_t);
begin
  assert !fill_valid "fill channel overflow";
  fill_valid := true;
  fill.entry := e;
  fill.data := data;
  fill.updated := updated;
  if ERAS then
    fill.from_sram := from_sram & entry[e].series = watched;
    if entry[e].series = watched then fill.note := n; else fill.note := 0; endif;
  endif;
end;

-- a note that is not current when it enters the read list is stored as expired
procedure push_read(e: entry_t; s: series_t; n: note_t);
begin
  assert out_count < REQUESTS "too many outstanding requests";
  outstanding[out_count].kind := refill_read;
  outstanding[out_count].entry := e;
  outstanding[out_count].series := s;
  outstanding[out_count].sent := false;
  if ERAS & s = watched & note_current(n) then
    outstanding[out_count].note := n;
  elsif ERAS & s = watched then
    outstanding[out_count].note := EXPIRED;
  else
    outstanding[out_count].note := 0;
  endif;
  out_count := out_count + 1;
end;

-- a note held in a register expires at the next advance of the era
procedure advance_register_note(var n: note_t);
begin
  if !isundefined(n) then
    if FAULT = 24 then
      if n != EXPIRED then n := (n + 1) % 3; endif;
    elsif n = 0 then
      n := 1;
    else
      n := EXPIRED;
    endif;
  endif;
end;

procedure push_write(slot: slot_t; s: series_t);
begin
  assert out_count < REQUESTS "too many outstanding requests";
  outstanding[out_count].kind := write_back;
  outstanding[out_count].slot := slot;
  outstanding[out_count].series := s;
  outstanding[out_count].sent := false;
  outstanding[out_count].noted := false;
  out_count := out_count + 1;
end;

procedure pop_outstanding();
begin
  for i: 0..REQUESTS - 1 do
    if i + 1 < out_count then outstanding[i] := outstanding[i + 1]; endif;
  endfor;
  out_count := out_count - 1;
  undefine outstanding[out_count];
end;

procedure pop_victim();
begin
  undefine victim_buffer[vb_head];
  vb_head := (vb_head + 1) % VB_DEPTH;
  vb_count := vb_count - 1;
end;

procedure send_oldest();
var i: 0..REQUESTS;
begin
  assert cmd_count < CMD_DEPTH "command FIFO overflow";
  i := 0;
  while outstanding[i].sent do i := i + 1; end;
  outstanding[i].sent := true;

  cmd[cmd_count].kind := outstanding[i].kind;
  cmd[cmd_count].series := outstanding[i].series;
  cmd[cmd_count].generation := generation;
  if outstanding[i].kind = refill_read then
    cmd[cmd_count].entry := outstanding[i].entry;
  else
    cmd[cmd_count].slot := outstanding[i].slot;
    cmd[cmd_count].data := victim_buffer[outstanding[i].slot].data;
    cmd[cmd_count].updated := victim_buffer[outstanding[i].slot].updated;
    if FAULT = 4 & vb_count > 0 & outstanding[i].slot = vb_head then
      pop_victim();
      vb_issued := vb_issued - 1;
    endif;
  endif;
  cmd_count := cmd_count + 1;
end;

-- all that a core reset clears, which is everything but the SRAM
procedure clear_core();
begin
  head_valid := false;
  undefine head;
  for s: series_t do
    truth[s] := 0;
    applied[s] := 0;
    valid_map[s] := false;
    note[s] := 0;
  endfor;
  for w: way_t do
    free_way(w);
    lru := w;
    visited[w] := false;
  endfor;
  for e: entry_t do
    entry[e].live := false;
    entry[e].filled := false;
    entry[e].count := 0;
    entry[e].spanned := false;
    undefine entry[e].series;
    undefine entry[e].way;
    undefine entry[e].park;
  endfor;
  miss_valid := false;
  undefine miss;
  undefine victim_buffer;
  vb_head := 0;
  vb_count := 0;
  vb_issued := 0;
  out_count := 0;
  undefine outstanding;
  generation := 0;
  fill_valid := false;
  undefine fill;
  cmd_count := 0;
  undefine cmd;
  done_count := 0;
  undefine done;
  late_valid := false;
  undefine late;
  set_busy := false;
  undefine set_slot;
  undefine set_copy;
  sram_held := false;
  pass := pass_idle;
  undefine pass_copy;
  recent := true;
end;

ruleset chosen: series_t do
startstate
begin
  clear_core();
  for s: series_t do
    sram[s] := JUNK;
    sram_updated[s] := AGE_TOP;
  endfor;
  resets_left := SRAM_RESETS;
  core_resets_left := CORE_RESETS;
  if ERAS then watched := chosen; else undefine watched; endif;
end;
end;

-- operations arrive in order, one at the head at a time

ruleset s: series_t; k: kind_t do
  rule "arrive"
    !head_valid & (k = read -> READS) & (k = quiet -> QUIET)
  ==>
  begin
    head_valid := true;
    head.series := s;
    head.kind := k;
    head.expect := truth[s];
    if k != read then truth[s] := (truth[s] + 1) % VALUES; endif;
  end;
end;

-- directory

ruleset e: entry_t do
  rule "park behind a live miss entry"
    head_valid & entry[e].live & entry[e].series = head.series & FAULT != 10
    & (FAULT = 7 -> !entry[e].filled)
    & (entry[e].count < PARK_DEPTH | FAULT = 8)
  ==>
  begin
    if entry[e].count < PARK_DEPTH then
      entry[e].park[entry[e].count] := head;
      entry[e].count := entry[e].count + 1;
    endif;
    head_valid := false;
    undefine head;
  end;
end;

ruleset w: way_t do
  rule "hit"
    head_valid & (!entry_for(head.series) | FAULT = 7) & way[w].valid & way[w].tag = head.series
    & (!way[w].pending | FAULT = 7)
  ==>
  begin
    apply(way[w].data, way[w].updated, way[w].dirty, head);
    touch(w);
    head_valid := false;
    undefine head;
  end;
end;

ruleset e: entry_t do
  rule "miss"
    head_valid & miss_lookup(head.series)
    & !entry[e].live & has_victim_way() & !miss_valid
    & (way[victim_way()].valid & way[victim_way()].dirty -> vb_count < VB_DEPTH | FAULT = 13)
    & !late_valid
  ==>
  var w: way_t;
  begin
    w := victim_way();

    miss_valid := true;
    miss.entry := e;
    miss.series := head.series;
    miss.dirty := false;
    undefine miss.victim;
    undefine miss.data;
    undefine miss.updated;
    undefine miss.note;
    if way[w].valid & way[w].dirty then
      if FAULT = 1 then
        late_valid := true;
        late.series := way[w].tag;
        late.data := way[w].data;
        late.updated := way[w].updated;
        late.spanned := false;
      else
        miss.dirty := true;
        miss.victim := way[w].tag;
        miss.data := way[w].data;
        miss.updated := way[w].updated;
        miss.note := 0;
      endif;
    endif;

    free_way(w);
    way[w].pending := true;
    way[w].tag := head.series;
    touch(w);

    entry[e].live := true;
    entry[e].filled := false;
    entry[e].series := head.series;
    entry[e].way := w;
    entry[e].count := 1;
    entry[e].park[0] := head;
    head_valid := false;
    undefine head;
  end;
end;

-- the late victim stands for a record that waits for a cache slot of its own
rule "late victim write"
  late_valid & vb_count < VB_DEPTH
==>
begin
  victim_buffer[slot_at(vb_count)] := late;
  vb_count := vb_count + 1;
  late_valid := false;
  undefine late;
end;

-- spill engine

-- the lookup of the valid map waits while the era pass holds the word
rule "accept miss request"
  miss_valid & all_sent() & (ERAS -> pass != pass_holding)
  & (refill_source(miss.series) = from_sram -> cmd_count < CMD_DEPTH & !sram_held)
  & (refill_source(miss.series) != from_sram -> !fill_valid)
==>
var slot: -1..VB_DEPTH - 1;
begin
  if miss.dirty then
    assert vb_count < VB_DEPTH "victim buffer overflow";
    victim_buffer[slot_at(vb_count)].series := miss.victim;
    victim_buffer[slot_at(vb_count)].data := miss.data;
    victim_buffer[slot_at(vb_count)].updated := miss.updated;
    victim_buffer[slot_at(vb_count)].spanned := false;
    -- a dirty victim can wait hours in the miss request register while the SRAM domain is held
    -- in reset with the victim buffer full, so its note is dated at the eviction, not here
    if FAULT = 25 then
      victim_buffer[slot_at(vb_count)].note := 0;
    else
      victim_buffer[slot_at(vb_count)].note := miss.note;
    endif;
    vb_count := vb_count + 1;
  endif;

  switch refill_source(miss.series)
  case from_victim:
    slot := refill_victim(miss.series);
    push_fill(miss.entry, victim_buffer[slot].data, victim_buffer[slot].updated, false, victim_buffer[slot].note);
  case from_empty:
    push_fill(miss.entry, 0, 0, false, 0);
  case from_sram:
    push_read(miss.entry, miss.series, note[miss.series]);
    send_oldest();
  endswitch;
  miss_valid := false;
  undefine miss;
end;

-- refill reads go first, so a write-back waits while a miss request does
rule "issue write-back"
  !miss_valid & all_sent() & vb_issued < vb_count & cmd_count < CMD_DEPTH
==>
var slot: slot_t;
begin
  slot := slot_at(vb_issued);
  push_write(slot, victim_buffer[slot].series);
  vb_issued := vb_issued + 1;
  if !ERAS then
    valid_map[victim_buffer[slot].series] := true;
    send_oldest();
  endif;
end;

-- the set of a write-back reads the whole map word and writes it back with the series'
-- valid bit and the note of its victim buffer entry
rule "valid map set reads"
  ERAS & !set_busy & needs_set() & (pass != pass_holding | FAULT = 17)
==>
begin
  set_busy := true;
  set_slot := outstanding[oldest_unsent()].slot;
  for s: series_t do
    set_copy[s].valid := valid_map[s];
    set_copy[s].note := note[s];
  endfor;
end;

rule "valid map set writes"
  set_busy
==>
var series: series_t;
begin
  series := victim_buffer[set_slot].series;
  for s: series_t do
    valid_map[s] := set_copy[s].valid;
    note[s] := set_copy[s].note;
  endfor;
  valid_map[series] := true;
  if series = watched & FAULT = 23 then
    note[series] := 0;
  elsif series = watched then
    note[series] := victim_buffer[set_slot].note;
  endif;
  for i: 0..REQUESTS - 1 do
    if i < out_count then
      if outstanding[i].kind = write_back then
        if outstanding[i].slot = set_slot then outstanding[i].noted := true; endif;
      endif;
    endif;
  endfor;
  set_busy := false;
  undefine set_slot;
  undefine set_copy;
end;

-- new write-backs, and every outstanding request after an SRAM reset, oldest first
rule "send request"
  may_send() & !sram_held
==>
begin
  send_oldest();
end;

-- the era pass expires the notes of the era before last in one read-modify-write of the word,
-- and must not read it between the read and the write of a set, or its write undoes the set
rule "era pass reads"
  pass = pass_waiting & (!set_busy | FAULT = 18)
==>
begin
  for s: series_t do
    pass_copy[s].valid := valid_map[s];
    pass_copy[s].note := note[s];
  endfor;
  pass := pass_holding;
end;

rule "era pass writes"
  pass = pass_holding
==>
begin
  for s: series_t do
    valid_map[s] := pass_copy[s].valid;
    note[s] := pass_copy[s].note;
    if note[s] = 2 then note[s] := EXPIRED; endif;
  endfor;
  pass := pass_idle;
  undefine pass_copy;
  forget_expired();
end;

rule "take completion"
  done_count > 0
  & (done[0].generation != generation | done[0].kind = write_back | !fill_valid)
==>
var d: command_t;
begin
  d := done[0];
  for i: 0..DONE_DEPTH - 1 do
    if i + 1 < done_count then done[i] := done[i + 1]; endif;
  endfor;
  done_count := done_count - 1;
  undefine done[done_count];

  if d.generation = generation | FAULT = 5 then
    if out_count = 0 then error "completion with nothing outstanding"; endif;
    if outstanding[0].kind != d.kind | !outstanding[0].sent then
      error "completion out of order";
    endif;
    if d.kind = refill_read then
      if outstanding[0].entry != d.entry then error "refill completion for another entry"; endif;
      push_fill(d.entry, d.data, d.updated, true, outstanding[0].note);
    else
      if outstanding[0].slot != d.slot then error "write-back completion for another slot"; endif;
      if FAULT != 4 then
        pop_victim();
        vb_issued := vb_issued - 1;
      endif;
    endif;
    pop_outstanding();
    if ERAS then forget_expired(); endif;
  endif;
end;

-- SRAM side

rule "sram"
  cmd_count > 0 & done_count < DONE_DEPTH & !sram_held
==>
var c: command_t;
begin
  c := cmd[0];
  for i: 0..CMD_DEPTH - 1 do
    if i + 1 < cmd_count then cmd[i] := cmd[i + 1]; endif;
  endfor;
  cmd_count := cmd_count - 1;
  undefine cmd[cmd_count];

  if c.kind = refill_read then
    c.data := sram[c.series];
    c.updated := sram_updated[c.series];
  else
    sram[c.series] := c.data;
    sram_updated[c.series] := c.updated;
    undefine c.data;
    undefine c.updated;
  endif;
  push_done(c);
end;

-- the reset clears the command FIFO but, to cover the completion that the
-- core side has already taken, leaves the completion FIFO as it was
rule "sram domain reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  sram_held := ERAS;
  generation := 1 - generation;
  cmd_count := 0;
  undefine cmd;
  for i: 0..REQUESTS - 1 do
    if i < out_count then
      outstanding[i].sent := false;
      if ERAS & outstanding[i].kind = write_back then outstanding[i].noted := false; endif;
    endif;
  endfor;
end;

rule "sram domain leaves reset"
  sram_held
==>
begin
  sram_held := false;
end;

-- refill landing and replay

-- old is the answer of the compare with 65,535 while the value's age does not yet fix it
ruleset old: boolean do
  rule "refill lands"
    fill_valid & (FAULT = 9 -> !head_valid)
  ==>
  var e: entry_t; w: way_t;
  begin
    e := fill.entry;
    if !entry[e].live | entry[e].filled then error "refill for an entry that does not wait for one"; endif;
    w := entry[e].way;
    if !way[w].pending | way[w].tag != entry[e].series then error "refill into a way of another series"; endif;
    way[w].valid := true;
    way[w].data := fill.data;
    way[w].updated := fill.updated;

    -- refill check
    if ERAS & !(fill.from_sram & FAULT = 14) then
      if !note_current(fill.note) & FAULT != 22 then
        assert fill.updated = 0 | fill.updated >= 3 "a value cleared for its note had not seen two era boundaries";
        way[w].updated := 0;
      elsif fill.updated != 0 then
        check_alias(fill.updated);
        way[w].updated := cleared(fill.updated, old);
      endif;
    endif;
    if FAULT = 6 then way[w].pending := false; endif;
    entry[e].filled := true;
    fill_valid := false;
    undefine fill;
  end;
end;

ruleset e: entry_t do
  rule "replay"
    entry[e].live & entry[e].filled & entry[e].count > 0
  ==>
  var w: way_t;
  begin
    w := entry[e].way;
    if !way[w].valid | way[w].tag != entry[e].series then
      error "replay into a way of another series";
    endif;
    apply(way[w].data, way[w].updated, way[w].dirty, entry[e].park[0]);
    for i: 0..PARK_DEPTH - 1 do
      if i + 1 < entry[e].count then entry[e].park[i] := entry[e].park[i + 1]; endif;
    endfor;
    entry[e].count := entry[e].count - 1;
    undefine entry[e].park[entry[e].count];

    if entry[e].count = 0 then
      if FAULT != 11 then way[w].pending := false; endif;
      entry[e].live := false;
      entry[e].filled := false;
      entry[e].spanned := false;
      undefine entry[e].series;
      undefine entry[e].way;
    endif;
  end;
end;

-- time: the sweep passes a way, the first 65,535 units of an era pass, the era ends

ruleset w: way_t; old: boolean do
  rule "sweep"
    ERAS & !visited[w]
  ==>
  begin
    visited[w] := true;
    if way[w].valid & !way[w].pending & FAULT != 20 then
      if way[w].updated != 0 then
        check_alias(way[w].updated);
        way[w].updated := cleared(way[w].updated, old);
      endif;
    endif;
  end;
end;

rule "first 65,535 units of the era pass"
  ERAS & recent & pass = pass_idle & time_may_pass()
==>
begin
  recent := false;
  mark_spanned();
end;

rule "era boundary"
  ERAS & !recent & pass = pass_idle & time_may_pass() & (forall w: way_t do visited[w] end)
==>
begin
  recent := true;
  if note[watched] != EXPIRED then note[watched] := (note[watched] + 1) % 3; endif;
  if set_busy then
    if set_copy[watched].note != EXPIRED then
      set_copy[watched].note := (set_copy[watched].note + 1) % 3;
    endif;
  endif;
  for i: 0..VB_DEPTH - 1 do
    if i < vb_count then advance_register_note(victim_buffer[slot_at(i)].note); endif;
  endfor;
  for i: 0..REQUESTS - 1 do
    if i < out_count then
      if outstanding[i].kind = refill_read then advance_register_note(outstanding[i].note); endif;
    endif;
  endfor;
  if fill_valid then advance_register_note(fill.note); endif;
  if miss_valid & miss.dirty then advance_register_note(miss.note); endif;
  mark_spanned();
  for w: way_t do
    visited[w] := false;
    if way[w].valid then grow(way[w].updated); endif;
  endfor;
  if miss_valid & miss.dirty then grow(miss.updated); endif;
  for i: 0..VB_DEPTH - 1 do
    if i < vb_count then grow(victim_buffer[slot_at(i)].updated); endif;
  endfor;
  if late_valid then grow(late.updated); endif;
  for i: 0..CMD_DEPTH - 1 do
    if i < cmd_count then grow(cmd[i].updated); endif;
  endfor;
  for i: 0..DONE_DEPTH - 1 do
    if i < done_count then grow(done[i].updated); endif;
  endfor;
  if fill_valid then grow(fill.updated); endif;
  for s: series_t do grow(sram_updated[s]); endfor;
  if FAULT != 16 then pass := pass_waiting; endif;
end;

-- the SRAM keeps its records, which the cleared valid map no longer reaches
rule "core reset"
  core_resets_left > 0
==>
var kept_valid: array [series_t] of boolean; kept_note: array [series_t] of note_t;
begin
  core_resets_left := core_resets_left - 1;
  kept_valid := valid_map;
  kept_note := note;
  clear_core();
  if FAULT = 19 then
    valid_map := kept_valid;
    note := kept_note;
  endif;
  -- the records left from before are unreachable and read as junk when a fault reaches them
  for s: series_t do
    if !valid_map[s] then sram[s] := JUNK; endif;
    sram_updated[s] := AGE_TOP;
  endfor;
end;

-- ownership

invariant "one miss entry per series"
  forall a: entry_t do forall b: entry_t do
    a = b | !(entry[a].live & entry[b].live & entry[a].series = entry[b].series)
  end end;

invariant "one way per series"
  forall a: way_t do forall b: way_t do
    a = b | !((way[a].valid | way[a].pending) & (way[b].valid | way[b].pending) & way[a].tag = way[b].tag)
  end end;

invariant "a live entry keeps its way pending"
  forall e: entry_t do
    entry[e].live -> (way[entry[e].way].pending & way[entry[e].way].tag = entry[e].series)
  end;

invariant "a pending way has its entry"
  forall w: way_t do
    way[w].pending -> exists e: entry_t do entry[e].live & entry[e].way = w end
  end;

invariant "newest data where it is read next"
  forall s: series_t do next_value(s) = applied[s] end;

invariant "no lost update"
  forall s: series_t do (applied[s] + waiting_updates(s)) % VALUES = truth[s] end;


invariant "level cache value within two era boundaries"
  ERAS -> forall w: way_t do way[w].valid -> way[w].updated <= CACHE_AGE end;

-- the SRAM copy counts once no newer copy waits to be written
invariant "a current note vouches for a value within four era boundaries"
  ERAS -> forall s: series_t do
    (s = watched & valid_map[s] & note_current(note[s]) & youngest_victim(s) = -1
     & !(miss_valid & miss.dirty & miss.victim = s) & !(late_valid & late.series = s))
    -> sram_updated[s] <= NOTE_AGE
  end;

invariant "a note outside the map is current or expired"
  ERAS -> (forall i: 0..VB_DEPTH - 1 do i >= vb_count | victim_buffer[slot_at(i)].note != 2 end)
    & (forall i: 0..REQUESTS - 1 do
         i >= out_count | outstanding[i].kind != refill_read | outstanding[i].note != 2
       end)
    & (fill_valid -> fill.note != 2);

-- a copy in a register counts as the SRAM copy does
invariant "a current note outside the map vouches for a value within four era boundaries"
  ERAS -> (forall i: 0..VB_DEPTH - 1 do
             i >= vb_count
             | !(victim_buffer[slot_at(i)].series = watched & note_current(victim_buffer[slot_at(i)].note))
             | victim_buffer[slot_at(i)].updated <= NOTE_AGE
           end)
    & (fill_valid & note_current(fill.note) -> fill.updated <= NOTE_AGE);

invariant "a series in the SRAM keeps its valid bit"
  forall s: series_t do sram[s] != JUNK -> valid_map[s] end;
