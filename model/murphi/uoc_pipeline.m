-- The S to Q pipeline, one rule firing per core clock cycle

-- Sizes are scaled so that a line holds two micro-ops. A queue of four slots then takes two
-- full lines, the fewest at which the cap on a pick matters, and a pick takes at most two.
-- model.mk can replace the constants with the design's own, QUEUE_DEPTH 12 included.
const
  THREADS: 2;
  BANKS: 2;
  WAYS: 2;
  LINES: 3;
  LINE_UOPS: 2;
  QUEUE_DEPTH: 4;
  PICK_UOPS: 4;
  RENAME_WIDTH: 2;
  BUFFER_DEPTH: 2;
  BUILD_DEPTH: 2;
  EPOCHS: 2;
  WAIT_LIMIT: 5;

  -- one event per cycle besides the requests, which the front end presents whenever it can
  EVENT_NONE: 0;
  EVENT_FLUSH: 1;        -- 1, 2: flush of thread (event - 1) to line 0
  EVENT_RESUME: 3;       -- 3, 4
  EVENT_INVALIDATE: 5;   -- 5, 6
  EVENT_PARITY: 7;       -- bad data parity on the X-stage line of bank 1
  EVENT_NO_FLUSH: 8;
  EVENTS: 9;

type
  thread_t: 0..THREADS-1;
  bank_t: 0..BANKS-1;
  way_t: 0..WAYS-1;
  line_t: 0..LINES-1;
  count_t: 1..LINE_UOPS;
  epoch_t: 0..EPOCHS-1;
  slots_t: 0..QUEUE_DEPTH;
  port_t: 0..1;
  front_state_t: enum { FRONT_RUN, FRONT_MISS, FRONT_BUILT };
  redirect_t: enum { REDIRECT_NONE, REDIRECT_RESUME, REDIRECT_FLUSH };

  -- Each bank has one set, so the line stands for the tag and entry offset of the start address.
  entry_t: record
    valid: boolean;
    owner: thread_t;
    line: line_t;
    count: count_t;
  end;

  -- hit, way and count are known from the compare in C on
  lookup_t: record
    valid: boolean;
    thread: thread_t;
    line: line_t;
    epoch: epoch_t;
    port: port_t;
    hit: boolean;
    way: way_t;
    count: count_t;
  end;

  build_t: record
    valid: boolean;
    thread: thread_t;
    line: line_t;
    count: count_t;
    cancelled: boolean;
  end;

  -- each thread's program is lines 0 to LINES-1 once, and pc = LINES when all are presented
  program_t: 0..LINES;

  front_t: record
    state: front_state_t;
    pc: program_t;
    missed: line_t;
  end;

  state_t: record
    -- arrays, one set per bank
    entries: array [bank_t] of array [way_t] of entry_t;
    lru: array [bank_t] of way_t;

    -- per thread
    buffer: array [thread_t] of array [0..BUFFER_DEPTH-1] of line_t;
    buffer_count: array [thread_t] of 0..BUFFER_DEPTH;
    ready: array [thread_t] of boolean;
    queued: array [thread_t] of slots_t;
    inflight: array [thread_t] of slots_t;
    halt: array [thread_t] of boolean;
    redirect: array [thread_t] of redirect_t;
    epoch: array [thread_t] of epoch_t;
    squash: array [thread_t] of boolean;
    miss_valid: array [thread_t] of boolean;
    miss_line: array [thread_t] of line_t;

    -- selection
    tie: thread_t;
    build_last_valid: boolean;
    build_last_bank: bank_t;

    -- builds and invalidate
    builds: array [0..BUILD_DEPTH-1] of build_t;
    build_count: 0..BUILD_DEPTH;
    bld_ready: boolean;
    build_t_stage: build_t;
    build_c_stage: build_t;
    invalidate_valid: boolean;
    invalidate_thread: thread_t;
    parity_valid: boolean;
    parity_bank: bank_t;
    parity_way: way_t;

    -- stage registers, one per bank, then one per port
    t_stage: array [bank_t] of lookup_t;
    c_stage: array [bank_t] of lookup_t;
    d_stage: array [bank_t] of lookup_t;
    x_stage: array [bank_t] of lookup_t;
    port: array [port_t] of lookup_t;

    -- rename output register
    ren_valid: boolean;
    ren_thread: thread_t;
    ren_count: 1..RENAME_WIDTH;
    drain_pointer: thread_t;

    -- front end and decoders
    front: array [thread_t] of front_t;

    -- next line due at Q, LINES once the program is complete
    expect: array [thread_t] of program_t;
    flush_allowed: boolean;
    invalidate_allowed: boolean;
    parity_allowed: boolean;

    -- cycles in a row that a thread was eligible at S and got no line
    waiting: array [thread_t] of 0..WAIT_LIMIT;
  end;

var
  s: state_t;

-- Lines 1 and 2 start in one 32-byte window, as 0x1020 and 0x1032 would, so they share bank 1
-- and differ only in the entry offset. Any later line starts in the next window.
function line_bank(line: line_t): bank_t;
begin
  if line = 0 then return 0; elsif line <= 2 then return 1; else return (line - 1) % BANKS; endif;
end;

-- Line 2 is built short, with one micro-op.
function line_count(line: line_t): count_t;
begin
  if line = 2 then return 1; else return LINE_UOPS; endif;
end;


function other(t: thread_t): thread_t;
begin
  return 1 - t;
end;

procedure clear_lookup(var lookup: lookup_t);
begin
  undefine lookup;
  lookup.valid := false;
end;

procedure clear_build(var build: build_t);
begin
  undefine build;
  build.valid := false;
end;

function occupancy(t: thread_t): 0..2*QUEUE_DEPTH;
begin
  return s.queued[t] + s.inflight[t];
end;

-- rank key: a flush redirect, a resume redirect, occupancy, then the rotating tie-break
function ranks_above(a: thread_t; b: thread_t): boolean;
begin
  if s.redirect[a] != s.redirect[b] then
    return s.redirect[a] = REDIRECT_FLUSH | s.redirect[b] = REDIRECT_NONE;
  endif;
  if occupancy(a) != occupancy(b) then return occupancy(a) < occupancy(b); endif;
  return a = s.tie;
end;

function eligible(t: thread_t): boolean;
begin
  return s.buffer_count[t] > 0 & !s.halt[t] & QUEUE_DEPTH - occupancy(t) >= LINE_UOPS;
end;

function allowed_lines(t: thread_t): 0..2;
var room: 0..2*QUEUE_DEPTH;
begin
  room := QUEUE_DEPTH - occupancy(t);
  if room > PICK_UOPS then room := PICK_UOPS; endif;
  return room / LINE_UOPS;
end;

procedure touch(bank: bank_t; way: way_t);
begin
  s.lru[bank] := (way + 1) % WAYS;
end;

startstate
begin
  undefine s;
  for b: bank_t do
    for w: way_t do
      undefine s.entries[b][w];
      s.entries[b][w].valid := false;
    endfor;
    s.lru[b] := 0;
    clear_lookup(s.t_stage[b]);
    clear_lookup(s.c_stage[b]);
    clear_lookup(s.d_stage[b]);
    clear_lookup(s.x_stage[b]);
  endfor;
  for p: port_t do clear_lookup(s.port[p]); endfor;
  for t: thread_t do
    s.buffer_count[t] := 0;
    s.ready[t] := true;
    s.queued[t] := 0;
    s.inflight[t] := 0;
    s.halt[t] := false;
    s.redirect[t] := REDIRECT_NONE;
    s.epoch[t] := 0;
    s.squash[t] := false;
    s.miss_valid[t] := false;
    s.front[t].state := FRONT_RUN;
    s.front[t].pc := 0;
    s.expect[t] := 0;
    s.waiting[t] := 0;
  endfor;
  s.tie := 0;
  s.build_last_valid := false;
  for i: 0..BUILD_DEPTH-1 do clear_build(s.builds[i]); endfor;
  s.build_count := 0;
  s.bld_ready := true;
  clear_build(s.build_t_stage);
  clear_build(s.build_c_stage);
  s.invalidate_valid := false;
  s.parity_valid := false;
  s.ren_valid := false;
  s.drain_pointer := 0;
  s.flush_allowed := true;
  s.invalidate_allowed := true;
  s.parity_allowed := true;
end;

ruleset event: 0..EVENTS-1 do
rule "cycle"
  (event < EVENT_RESUME -> event = EVENT_NONE | s.flush_allowed) &
  (event = EVENT_RESUME -> s.front[0].state = FRONT_BUILT) &
  (event = EVENT_RESUME + 1 -> s.front[1].state = FRONT_BUILT) &
  (event = EVENT_NO_FLUSH -> s.flush_allowed) &
  ((event = EVENT_INVALIDATE | event = EVENT_INVALIDATE + 1) -> s.invalidate_allowed) &
  (event = EVENT_PARITY -> (s.parity_allowed & s.x_stage[1].valid & s.x_stage[1].hit))
==>
var
  old: state_t;
  present: array [thread_t] of boolean;
  flush: array [thread_t] of boolean;
  resume: array [thread_t] of boolean;
  kill: array [thread_t] of boolean;
  target: line_t;
  added: array [thread_t] of 0..2*LINE_UOPS;
  drained: array [thread_t] of 0..RENAME_WIDTH;
  ren_ready: boolean;
  taken: boolean;
  chosen: 0..THREADS;
  miss_decided: array [thread_t] of boolean;
  lookup: lookup_t;
  bad: boolean;
  build: build_t;
  granted_build: build_t;
  held: array [bank_t] of boolean;
  build_held: array [bank_t] of boolean;
  blocked: boolean;
  first: 0..THREADS;
  second: 0..THREADS;
  granted: 0..2;
  popped: array [thread_t] of 0..2;
  accepted: array [thread_t] of boolean;
  way: 0..WAYS;
  kept: 0..BUILD_DEPTH;
  inflight: array [thread_t] of -QUEUE_DEPTH..2*QUEUE_DEPTH;
  builder: 0..THREADS;
begin
  old := s;

  -- inputs of this cycle
  for t: thread_t do
    present[t] := old.front[t].state = FRONT_RUN & old.front[t].pc < LINES;
    flush[t] := event = EVENT_FLUSH + t;
    resume[t] := event = EVENT_RESUME + t;
    kill[t] := flush[t] | old.squash[t];
    added[t] := 0;
    drained[t] := 0;
    miss_decided[t] := false;
    popped[t] := 0;
    inflight[t] := old.inflight[t];
  endfor;
  target := 0;
  if event = EVENT_NO_FLUSH | flush[0] | flush[1] then s.flush_allowed := false; endif;
  if event = EVENT_INVALIDATE | event = EVENT_INVALIDATE + 1 then s.invalidate_allowed := false; endif;
  if event = EVENT_PARITY then s.parity_allowed := false; endif;

  -- Q: compacting write, port 0 first
  for p: port_t do
    lookup := old.port[p];
    if lookup.valid then
      if lookup.epoch != old.epoch[lookup.thread] then
        assert flush[lookup.thread] "the epoch guard dropped a write that no kill had dropped";
      elsif !flush[lookup.thread] then
        assert lookup.line = s.expect[lookup.thread] "micro-ops reach the queue out of request order";
        s.expect[lookup.thread] := lookup.line + 1;
        added[lookup.thread] := added[lookup.thread] + lookup.count;
        inflight[lookup.thread] := inflight[lookup.thread] - lookup.count;
      endif;
    endif;
  endfor;

  -- Rename takes on alternate cycles. A free choice here multiplies the states by more than three.
  ren_ready := old.tie = 0;

  -- drain into the rename output register
  taken := old.ren_valid & ren_ready;
  if !old.ren_valid | taken then
    chosen := THREADS;
    for k: 0..THREADS-1 do
      if chosen = THREADS then
        if !flush[(old.drain_pointer + k) % THREADS] & old.queued[(old.drain_pointer + k) % THREADS] >= RENAME_WIDTH then
          chosen := (old.drain_pointer + k) % THREADS;
        endif;
      endif;
    endfor;
    if chosen = THREADS then
      for k: 0..THREADS-1 do
        if !flush[(old.drain_pointer + k) % THREADS] & old.queued[(old.drain_pointer + k) % THREADS] > 0 then
          if chosen = THREADS then
            chosen := (old.drain_pointer + k) % THREADS;
          elsif old.queued[(old.drain_pointer + k) % THREADS] > old.queued[chosen] then
            chosen := (old.drain_pointer + k) % THREADS;
          endif;
        endif;
      endfor;
    endif;
    if chosen = THREADS then
      s.ren_valid := false;
      undefine s.ren_thread;
      undefine s.ren_count;
    else
      if old.queued[chosen] > RENAME_WIDTH then
        drained[chosen] := RENAME_WIDTH;
      else
        drained[chosen] := old.queued[chosen];
      endif;
      s.ren_valid := true;
      s.ren_thread := chosen;
      s.ren_count := drained[chosen];
      s.drain_pointer := (chosen + 1) % THREADS;
    endif;
  elsif flush[old.ren_thread] then
    s.ren_valid := false;
    undefine s.ren_thread;
    undefine s.ren_count;
  endif;

  -- X: miss decision, oldest first within a thread
  for p: port_t do clear_lookup(s.port[p]); endfor;
  for t: thread_t do
    s.miss_valid[t] := false;
    undefine s.miss_line[t];
  endfor;
  s.parity_valid := false;
  undefine s.parity_bank;
  undefine s.parity_way;
  for p: port_t do
    for b: bank_t do
      lookup := old.x_stage[b];
      if lookup.valid then
        if lookup.port = p & !kill[lookup.thread] & !miss_decided[lookup.thread] then
          bad := event = EVENT_PARITY & b = 1 & lookup.hit;
          if !lookup.hit | bad then
            miss_decided[lookup.thread] := true;
            s.miss_valid[lookup.thread] := true;
            s.miss_line[lookup.thread] := lookup.line;
            if bad then
              s.parity_valid := true;
              s.parity_bank := b;
              s.parity_way := lookup.way;
            endif;
          else
            s.port[p] := lookup;
            touch(b, lookup.way);
          endif;
        endif;
      endif;
    endfor;
  endfor;

  -- D: short-line slot return, then on to X
  for b: bank_t do
    lookup := old.d_stage[b];
    if lookup.valid then
      if lookup.hit & lookup.count < LINE_UOPS then
        inflight[lookup.thread] := inflight[lookup.thread] - (LINE_UOPS - lookup.count);
      endif;
      if kill[lookup.thread] then clear_lookup(s.x_stage[b]); else s.x_stage[b] := lookup; endif;
    else
      clear_lookup(s.x_stage[b]);
    endif;
  endfor;

  -- C: compare against valid, owner and start address, and read the data
  for b: bank_t do
    lookup := old.c_stage[b];
    clear_lookup(s.d_stage[b]);
    if lookup.valid then
      assert !(old.build_c_stage.valid & line_bank(old.build_c_stage.line) = b) "a lookup and a build share a bank in C";
      if !kill[lookup.thread] then
        lookup.hit := false;
        for w: way_t do
          if old.entries[b][w].valid & old.entries[b][w].owner = lookup.thread & old.entries[b][w].line = lookup.line then
            lookup.hit := true;
            lookup.way := w;
            lookup.count := old.entries[b][w].count;
            assert lookup.count = line_count(lookup.line) "hit delivers another line's micro-ops";
          endif;
        endfor;
        s.d_stage[b] := lookup;
      endif;
    endif;
  endfor;

  -- T: on to C
  for b: bank_t do
    lookup := old.t_stage[b];
    clear_lookup(s.c_stage[b]);
    if lookup.valid then
      assert !(old.build_t_stage.valid & line_bank(old.build_t_stage.line) = b) "a lookup and a build share a bank in T";
      assert !(old.build_c_stage.valid & line_bank(old.build_c_stage.line) = b) "a lookup in T meets a build write";
      if !kill[lookup.thread] then s.c_stage[b] := lookup; endif;
    endif;
  endfor;

  -- registered invalidate: cancel that thread's builds in the buffer and in T and C
  if old.invalidate_valid then
    kept := 0;
    for i: 0..BUILD_DEPTH-1 do
      if i < old.build_count then
        if old.builds[i].thread != old.invalidate_thread then
          s.builds[kept] := old.builds[i];
          kept := kept + 1;
        endif;
      endif;
    endfor;
    for i: 0..BUILD_DEPTH-1 do
      if i >= kept then clear_build(s.builds[i]); endif;
    endfor;
    s.build_count := kept;
    if old.build_t_stage.valid then
      if old.build_t_stage.thread = old.invalidate_thread then old.build_t_stage.cancelled := true; endif;
    endif;
    if old.build_c_stage.valid then
      if old.build_c_stage.thread = old.invalidate_thread then old.build_c_stage.cancelled := true; endif;
    endif;
  endif;

  -- S: the build at the head of the buffer wins its bank
  clear_build(granted_build);
  if s.build_count > 0 then
    if !(old.build_last_valid & old.build_last_bank = line_bank(s.builds[0].line)) then
      granted_build := s.builds[0];
      for i: 0..BUILD_DEPTH-2 do
        if i + 1 < s.build_count then s.builds[i] := s.builds[i+1]; else clear_build(s.builds[i]); endif;
      endfor;
      clear_build(s.builds[BUILD_DEPTH-1]);
      s.build_count := s.build_count - 1;
    endif;
  endif;
  for b: bank_t do
    held[b] := (old.build_last_valid & old.build_last_bank = b) | (granted_build.valid & line_bank(granted_build.line) = b);
    build_held[b] := held[b];
  endfor;

  -- S: first and second pick among eligible threads
  first := THREADS;
  second := THREADS;
  for t: thread_t do
    if eligible(t) then
      if first = THREADS then
        first := t;
      elsif ranks_above(t, first) then
        second := first;
        first := t;
      else
        second := t;
      endif;
    endif;
  endfor;
  granted := 0;
  for b: bank_t do clear_lookup(s.t_stage[b]); endfor;
  if first != THREADS then
    if !held[line_bank(old.buffer[first][0])] then
      lookup.valid := true;
      lookup.thread := first;
      lookup.line := old.buffer[first][0];
      lookup.epoch := old.epoch[first];
      lookup.port := 0;
      undefine lookup.hit;
      undefine lookup.way;
      undefine lookup.count;
      s.t_stage[line_bank(lookup.line)] := lookup;
      held[line_bank(lookup.line)] := true;
      granted := 1;
      if allowed_lines(first) >= 2 & old.buffer_count[first] >= 2 &
         !(eligible(other(first)) & old.redirect[other(first)] != REDIRECT_NONE) then
        if !held[line_bank(old.buffer[first][1])] then
          lookup.line := old.buffer[first][1];
          lookup.port := 1;
          s.t_stage[line_bank(lookup.line)] := lookup;
          held[line_bank(lookup.line)] := true;
          granted := 2;
        endif;
      endif;
      popped[first] := granted;
    endif;
  endif;
  if second != THREADS & granted < 2 then
    if !held[line_bank(old.buffer[second][0])] then
      lookup.valid := true;
      lookup.thread := second;
      lookup.line := old.buffer[second][0];
      lookup.epoch := old.epoch[second];
      lookup.port := granted;
      undefine lookup.hit;
      undefine lookup.way;
      undefine lookup.count;
      s.t_stage[line_bank(lookup.line)] := lookup;
      popped[second] := 1;
    endif;
  endif;

  -- A redirected thread waits only for a build or for the other thread's head line in its bank.
  for t: thread_t do
    if eligible(t) & old.redirect[t] != REDIRECT_NONE & popped[t] = 0 then
      blocked := build_held[line_bank(old.buffer[t][0])];
      if first = other(t) then
        if popped[first] > 0 & line_bank(old.buffer[first][0]) = line_bank(old.buffer[t][0]) then
          blocked := true;
        endif;
      endif;
      assert blocked "a redirected thread is passed over";
    endif;
  endfor;

  for t: thread_t do
    if eligible(t) & popped[t] = 0 then
      assert old.waiting[t] + 1 < WAIT_LIMIT "an eligible thread waits too long for a grant";
      s.waiting[t] := old.waiting[t] + 1;
    else
      s.waiting[t] := 0;
    endif;
  endfor;

  -- a grant of a thread flushed in this cycle is dropped
  for b: bank_t do
    lookup := s.t_stage[b];
    if lookup.valid then
      if kill[lookup.thread] then
        clear_lookup(s.t_stage[b]);
      else
        inflight[lookup.thread] := inflight[lookup.thread] + LINE_UOPS;
        s.redirect[lookup.thread] := REDIRECT_NONE;
      endif;
    endif;
  endfor;

  -- request buffers
  for t: thread_t do
    accepted[t] := present[t] & old.ready[t];
    if flush[t] then
      for i: 0..BUFFER_DEPTH-1 do undefine s.buffer[t][i]; endfor;
      s.buffer_count[t] := 0;
      if present[t] then
        accepted[t] := old.ready[t];
        if accepted[t] then
          s.buffer[t][0] := target;
          s.buffer_count[t] := 1;
        endif;
      endif;
    elsif old.squash[t] then
      for i: 0..BUFFER_DEPTH-1 do undefine s.buffer[t][i]; endfor;
      s.buffer_count[t] := 0;
    else
      for i: 0..BUFFER_DEPTH-1 do
        if i + popped[t] < old.buffer_count[t] then
          s.buffer[t][i] := old.buffer[t][i + popped[t]];
        else
          undefine s.buffer[t][i];
        endif;
      endfor;
      s.buffer_count[t] := old.buffer_count[t] - popped[t];
      if accepted[t] then
        s.buffer[t][s.buffer_count[t]] := old.front[t].pc;
        s.buffer_count[t] := s.buffer_count[t] + 1;
      endif;
    endif;
  endfor;

  -- thread state
  for t: thread_t do
    if miss_decided[t] & !kill[t] then s.halt[t] := true; endif;
    if resume[t] then
      s.halt[t] := false;
      if old.redirect[t] = REDIRECT_FLUSH then
        s.redirect[t] := REDIRECT_FLUSH;
      else
        s.redirect[t] := REDIRECT_RESUME;
      endif;
    endif;
    if flush[t] then
      s.halt[t] := false;
      s.redirect[t] := REDIRECT_FLUSH;
      s.epoch[t] := (old.epoch[t] + 1) % EPOCHS;
    endif;
    if flush[t] | old.squash[t] then inflight[t] := 0; endif;
    assert inflight[t] >= 0 "occupancy went below zero";
    s.inflight[t] := inflight[t];
    s.squash[t] := miss_decided[t] & !kill[t];
  endfor;

  -- queues
  for t: thread_t do
    if flush[t] then
      s.queued[t] := 0;
    else
      assert old.queued[t] - drained[t] + added[t] <= QUEUE_DEPTH "queue overflow";
      s.queued[t] := old.queued[t] - drained[t] + added[t];
    endif;
    assert s.queued[t] + s.inflight[t] <= QUEUE_DEPTH "occupancy above QUEUE_DEPTH";
  endfor;

  -- arrays: clears first, so that a build writing the same way in this cycle wins
  if old.invalidate_valid then
    for b: bank_t do
      for w: way_t do
        if s.entries[b][w].valid & s.entries[b][w].owner = old.invalidate_thread then
          undefine s.entries[b][w];
          s.entries[b][w].valid := false;
        endif;
      endfor;
    endfor;
  endif;
  if old.parity_valid then
    undefine s.entries[old.parity_bank][old.parity_way];
    s.entries[old.parity_bank][old.parity_way].valid := false;
  endif;

  -- C: the build's read-modify-write, own line first, then an invalid way, then the victim
  if old.build_c_stage.valid & !old.build_c_stage.cancelled then
    build := old.build_c_stage;
    way := WAYS;
    for w: way_t do
      if old.entries[line_bank(build.line)][w].valid & old.entries[line_bank(build.line)][w].owner = build.thread &
         old.entries[line_bank(build.line)][w].line = build.line then
        way := w;
      endif;
    endfor;
    if way = WAYS then
      for w: way_t do
        if !old.entries[line_bank(build.line)][w].valid & way = WAYS then way := w; endif;
      endfor;
    endif;
    if way = WAYS then way := old.lru[line_bank(build.line)]; endif;
    s.entries[line_bank(build.line)][way].valid := true;
    s.entries[line_bank(build.line)][way].owner := build.thread;
    s.entries[line_bank(build.line)][way].line := build.line;
    s.entries[line_bank(build.line)][way].count := build.count;
    touch(line_bank(build.line), way);
  endif;

  -- build pipeline registers
  s.build_c_stage := old.build_t_stage;
  s.build_t_stage := granted_build;
  s.build_last_valid := granted_build.valid;
  if granted_build.valid then
    s.build_last_bank := line_bank(granted_build.line);
  else
    undefine s.build_last_bank;
  endif;

  -- the decoders present the build of a missed line, lowest thread first
  builder := THREADS;
  for t: thread_t do
    if old.front[t].state = FRONT_MISS & builder = THREADS then builder := t; endif;
  endfor;
  if builder != THREADS & old.bld_ready then
    s.builds[s.build_count].valid := true;
    s.builds[s.build_count].thread := builder;
    s.builds[s.build_count].line := old.front[builder].missed;
    s.builds[s.build_count].count := line_count(old.front[builder].missed);
    s.builds[s.build_count].cancelled := false;
    s.build_count := s.build_count + 1;
    s.front[builder].state := FRONT_BUILT;
  endif;
  s.bld_ready := s.build_count < BUILD_DEPTH;

  -- registers loaded at the end of the cycle
  if event = EVENT_INVALIDATE | event = EVENT_INVALIDATE + 1 then
    s.invalidate_valid := true;
    s.invalidate_thread := event - EVENT_INVALIDATE;
  else
    s.invalidate_valid := false;
    undefine s.invalidate_thread;
  endif;
  for t: thread_t do
    s.ready[t] := !s.halt[t] & s.buffer_count[t] < BUFFER_DEPTH;
  endfor;
  s.tie := other(old.tie);

  -- front end
  for t: thread_t do
    if flush[t] then
      -- a miss report in the flush cycle belongs to the old path and is dropped
      s.front[t].state := FRONT_RUN;
      undefine s.front[t].missed;
      s.expect[t] := target;
      if accepted[t] then s.front[t].pc := target + 1; else s.front[t].pc := target; endif;
    else
      if accepted[t] then s.front[t].pc := old.front[t].pc + 1; endif;
      if old.miss_valid[t] then
        assert old.front[t].state = FRONT_RUN "miss report not expected";
        assert old.miss_line[t] = s.expect[t] "miss reported out of order";
        s.front[t].state := FRONT_MISS;
        s.front[t].missed := old.miss_line[t];
        undefine s.front[t].pc;
      endif;
      if resume[t] then
        s.front[t].state := FRONT_RUN;
        s.front[t].pc := old.front[t].missed;
        undefine s.front[t].missed;
      endif;
    endif;
  endfor;
end;
endruleset;

invariant "one way per start address and owner"
  forall b: bank_t do forall w1: way_t do forall w2: way_t do
    (w1 != w2 & s.entries[b][w1].valid & s.entries[b][w2].valid) ->
      !(s.entries[b][w1].owner = s.entries[b][w2].owner & s.entries[b][w1].line = s.entries[b][w2].line)
  endforall endforall endforall;

-- Slots reserved by each thread's lookups in flight. The line that missed keeps its slots until
-- the squash in the next cycle.
function reserved(t: thread_t): 0..4*QUEUE_DEPTH;
var total: 0..4*QUEUE_DEPTH;
begin
  total := 0;
  for b: bank_t do
    if s.t_stage[b].valid then if s.t_stage[b].thread = t then total := total + LINE_UOPS; endif; endif;
    if s.c_stage[b].valid then if s.c_stage[b].thread = t then total := total + LINE_UOPS; endif; endif;
    if s.d_stage[b].valid then if s.d_stage[b].thread = t then total := total + LINE_UOPS; endif; endif;
    if s.x_stage[b].valid then
      if s.x_stage[b].thread = t then
        if s.x_stage[b].hit then total := total + s.x_stage[b].count; else total := total + LINE_UOPS; endif;
      endif;
    endif;
  endfor;
  for p: port_t do
    if s.port[p].valid then if s.port[p].thread = t then total := total + s.port[p].count; endif; endif;
  endfor;
  return total;
end;

invariant "occupancy counts exactly the slots of live lines"
  forall t: thread_t do
    s.squash[t] -> s.inflight[t] >= reserved(t)
  endforall &
  forall t: thread_t do
    !s.squash[t] -> s.inflight[t] = reserved(t)
  endforall;
