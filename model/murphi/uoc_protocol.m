-- Messages between the front end, the decoders, the load-store unit and the block

const
  THREADS: 2;
  LINES: 2;
  WAYS: 2;
  PENDING_DEPTH: 2;
  BUILD_DEPTH: 2;

type
  thread_t: 0..THREADS-1;
  line_t: 0..LINES-1;
  way_t: 0..WAYS-1;
  front_state_t: enum { FRONT_RUN, FRONT_MISS, FRONT_BUILT };

  entry_t: record
    valid: boolean;
    owner: thread_t;
    line: line_t;
  end;

  build_t: record
    thread: thread_t;
    line: line_t;
  end;

  -- Requests accepted and not yet decided, whether still buffered or granted. Granting moves
  -- nothing that another agent sees, so the two are one queue here.
  block_t: record
    halted: boolean;
    pending: array [0..PENDING_DEPTH-1] of line_t;
    pending_count: 0..PENDING_DEPTH;
    miss_valid: boolean;
    miss_line: line_t;
  end;

  front_t: record
    state: front_state_t;
    pc: line_t;
    missed: line_t;
    build_wanted: boolean;
    expect: line_t;
  end;

var
  -- one set of one bank, so that every line competes for the same ways
  cache: array [way_t] of entry_t;
  block: array [thread_t] of block_t;
  front: array [thread_t] of front_t;
  builds: array [0..BUILD_DEPTH-1] of build_t;
  build_count: 0..BUILD_DEPTH;

  -- a delivery in the last step
  delivered: array [thread_t] of boolean;

  -- Once cleared, no further flush happens, so that the progress check cannot lean on a flush.
  flush_allowed: boolean;

function next_line(line: line_t): line_t;
begin
  if line = LINES - 1 then return 0; else return line + 1; endif;
end;

procedure begin_step();
begin
  for t: thread_t do delivered[t] := false; endfor;
end;

procedure clear_pending(t: thread_t);
begin
  for i: 0..PENDING_DEPTH-1 do undefine block[t].pending[i]; endfor;
  block[t].pending_count := 0;
end;

procedure pop_build();
begin
  for i: 0..BUILD_DEPTH-2 do
    if i + 1 < build_count then builds[i] := builds[i+1]; else undefine builds[i]; endif;
  endfor;
  undefine builds[BUILD_DEPTH-1];
  build_count := build_count - 1;
end;

function find_way(t: thread_t; line: line_t): 0..WAYS;
begin
  for w: way_t do
    if cache[w].valid & cache[w].owner = t & cache[w].line = line then return w; endif;
  endfor;
  return WAYS;
end;

procedure write_way(w: way_t; b: build_t);
begin
  cache[w].valid := true;
  cache[w].owner := b.thread;
  cache[w].line := b.line;
end;

startstate
begin
  for w: way_t do
    cache[w].valid := false;
    undefine cache[w].owner;
    undefine cache[w].line;
  endfor;
  for t: thread_t do
    block[t].halted := false;
    clear_pending(t);
    block[t].miss_valid := false;
    undefine block[t].miss_line;
    front[t].state := FRONT_RUN;
    front[t].pc := 0;
    undefine front[t].missed;
    front[t].build_wanted := false;
    front[t].expect := 0;
    delivered[t] := false;
  endfor;
  for i: 0..BUILD_DEPTH-1 do undefine builds[i]; endfor;
  build_count := 0;
  flush_allowed := true;
end;

ruleset t: thread_t do

  -- request, accepted while lkp_ready is high
  rule "front end presents a request"
    front[t].state = FRONT_RUN & !block[t].halted & block[t].pending_count < PENDING_DEPTH
  ==>
  begin
    begin_step();
    block[t].pending[block[t].pending_count] := front[t].pc;
    block[t].pending_count := block[t].pending_count + 1;
    front[t].pc := next_line(front[t].pc);
  end;

  -- the oldest lookup of the thread is decided first
  rule "block decides the oldest lookup"
    block[t].pending_count > 0
  ==>
  var line: line_t; way: 0..WAYS;
  begin
    begin_step();
    line := block[t].pending[0];
    way := find_way(t, line);
    if way != WAYS then
      assert cache[way].owner = t "line delivered to another thread";
      assert line = front[t].expect "micro-ops out of request order";
      front[t].expect := next_line(line);
      delivered[t] := true;
      for i: 0..PENDING_DEPTH-2 do
        if i + 1 < block[t].pending_count then
          block[t].pending[i] := block[t].pending[i+1];
        else
          undefine block[t].pending[i];
        endif;
      endfor;
      undefine block[t].pending[PENDING_DEPTH-1];
      block[t].pending_count := block[t].pending_count - 1;
    else
      assert !block[t].miss_valid "second miss report while one is pending";
      block[t].halted := true;
      block[t].miss_valid := true;
      block[t].miss_line := line;
      clear_pending(t);
    endif;
  end;

  rule "front end takes the miss report"
    block[t].miss_valid
  ==>
  begin
    begin_step();
    switch front[t].state
    case FRONT_RUN:
      assert block[t].miss_line = front[t].expect "miss reported out of order";
      front[t].state := FRONT_MISS;
      front[t].missed := block[t].miss_line;
      undefine front[t].pc;
      front[t].build_wanted := true;
    else
      error "miss report not expected";
    endswitch;
    block[t].miss_valid := false;
    undefine block[t].miss_line;
  end;

  -- the decoders build the missed line, accepted while bld_ready is high
  rule "decoders send the build"
    front[t].build_wanted & build_count < BUILD_DEPTH
  ==>
  begin
    begin_step();
    builds[build_count].thread := t;
    builds[build_count].line := front[t].missed;
    build_count := build_count + 1;
    front[t].build_wanted := false;
    if front[t].state = FRONT_MISS then
      front[t].state := FRONT_BUILT;
    else
      undefine front[t].missed;
    endif;
  end;

  rule "front end resumes"
    front[t].state = FRONT_BUILT
  ==>
  begin
    begin_step();
    if !block[t].halted then error "resume not expected"; endif;
    block[t].halted := false;
    front[t].state := FRONT_RUN;
    front[t].pc := front[t].missed;
    undefine front[t].missed;
  end;

  ruleset target: line_t do
    rule "front end flushes"
      flush_allowed
    ==>
    begin
      begin_step();
      clear_pending(t);
      block[t].halted := false;

      -- A miss report seen in the flush cycle belongs to the old path, so the front end drops it.
      block[t].miss_valid := false;
      undefine block[t].miss_line;

      front[t].state := FRONT_RUN;
      front[t].pc := target;
      front[t].expect := target;
      if !front[t].build_wanted then undefine front[t].missed; endif;
    end;
  endruleset;

  -- a build of the thread still in the buffer is cancelled
  rule "load-store unit invalidates the thread"
    true
  ==>
  var kept: 0..BUILD_DEPTH;
  begin
    begin_step();
    for w: way_t do
      if cache[w].valid & cache[w].owner = t then
        undefine cache[w];
        cache[w].valid := false;
      endif;
    endfor;
    kept := 0;
    for i: 0..BUILD_DEPTH-1 do
      if i < build_count then
        if builds[i].thread != t then
          builds[kept] := builds[i];
          kept := kept + 1;
        endif;
      endif;
    endfor;
    for i: 0..BUILD_DEPTH-1 do
      if i >= kept then undefine builds[i]; endif;
    endfor;
    build_count := kept;
  end;

endruleset;

rule "front end flushes no more"
  flush_allowed
==>
begin
  begin_step();
  flush_allowed := false;
end;

-- Own line first, then an invalid way, then any way as the victim. Only the victim choice
-- branches, so the other two cases fire once, as victim 0.
ruleset victim: way_t do
  rule "bank completes the head build"
    build_count > 0
  ==>
  var b: build_t; own: 0..WAYS; free: 0..WAYS;
  begin
    begin_step();
    b := builds[0];
    own := find_way(b.thread, b.line);
    free := WAYS;
    for w: way_t do
      if !cache[w].valid & free = WAYS then free := w; endif;
    endfor;
    if own != WAYS then
      if victim = 0 then write_way(own, b); pop_build(); endif;
    elsif free != WAYS then
      if victim = 0 then write_way(free, b); pop_build(); endif;
    else
      write_way(victim, b);
      pop_build();
    endif;
  end;
endruleset;

invariant "one way per line and owner"
  forall w1: way_t do forall w2: way_t do
    (w1 != w2 & cache[w1].valid & cache[w2].valid) ->
      !(cache[w1].owner = cache[w2].owner & cache[w1].line = cache[w2].line)
  endforall endforall;

invariant "a halted thread has no lookup in flight"
  forall t: thread_t do block[t].halted -> block[t].pending_count = 0 endforall;

liveness "thread 0 makes progress" delivered[0];
liveness "thread 1 makes progress" delivered[1];
