const
  ENTRIES : 3;
  LINES : 4;
  WAVES : 2;

  -- 8 in the design, set below ENTRIES here so that requests wait for credits
  CREDITS : 2;
  QUEUE_DEPTH : 2;

  -- a prefetch allocates only while more than this many entries are free
  PREFETCH_FREE : 1;

  RESETS : 2;

  -- variant that counts the credits arriving during the tag walk
  COUNT_WALK_CREDITS : false;

type
  entry_t : scalarset(ENTRIES);
  line_t : scalarset(LINES);
  wave_t : scalarset(WAVES);

  entry_state_t : enum { FREE, WAIT_FILL, BEAT0 };
  wave_state_t : enum { IDLE, WAITING, HELD, ELIGIBLE };
  l2_state_t : enum { L2_IDLE, L2_QUEUED, L2_SERVING, L2_BEAT1 };
  core_t : enum { RESET, WALK, RUN };

  entry_rec : record
    state : entry_state_t;
    line : line_t;
    waiters : array [wave_t] of boolean;
    old : boolean;
  end;

  l2_rec : record
    state : l2_state_t;
    line : line_t;
    stale : boolean;
    old : boolean;
  end;

  wave_rec : record
    state : wave_state_t;
    line : line_t;
  end;

  tag_rec : record
    valid : boolean;
    old : boolean;
  end;

var
  core : core_t;
  resets_left : 0..RESETS;
  invalidating : boolean;

  entry : array [entry_t] of entry_rec;
  tag : array [line_t] of tag_rec;
  wave : array [wave_t] of wave_rec;

  miss_queue : array [0..ENTRIES-1] of entry_t;
  miss_count : 0..ENTRIES;
  queue_credits : 0..QUEUE_DEPTH;
  top_queue : array [0..QUEUE_DEPTH-1] of entry_t;
  top_count : 0..QUEUE_DEPTH;
  credits : 0..CREDITS;

  l2 : array [entry_t] of l2_rec;
  credits_returning : 0..CREDITS;
  stale_credits : 0..CREDITS;
  fill_busy : boolean;

-- helpers

function free_entries() : 0..ENTRIES;
var count : 0..ENTRIES;
begin
  count := 0;
  for e : entry_t do
    if entry[e].state = FREE then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function matching_entry_exists(l : line_t) : boolean;
begin
  return exists e : entry_t do entry[e].state != FREE & entry[e].line = l endexists;
end;

function queued_requests() : 0..ENTRIES;
var count : 0..ENTRIES;
begin
  count := 0;
  for e : entry_t do
    if l2[e].state = L2_QUEUED & !l2[e].stale then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function l2_stale_items() : boolean;
begin
  return stale_credits > 0 | exists e : entry_t do l2[e].state != L2_IDLE & l2[e].stale endexists;
end;

procedure clear_entry(e : entry_t);
begin
  entry[e].state := FREE;
  undefine entry[e].line;
  for w : wave_t do
    entry[e].waiters[w] := false;
  endfor;
  undefine entry[e].old;
end;

procedure clear_wave(w : wave_t);
begin
  wave[w].state := IDLE;
  undefine wave[w].line;
end;

procedure clear_l2(e : entry_t);
begin
  l2[e].state := L2_IDLE;
  undefine l2[e].line;
  undefine l2[e].stale;
  undefine l2[e].old;
end;

procedure respond(w : wave_t; l : line_t; old : boolean);
begin
  assert wave[w].state != HELD "response to a held fetch";
  assert isundefined(wave[w].line) | wave[w].line = l "response with another line";
  assert old -> invalidating "line from before invalidate all returned after it ended";
  clear_wave(w);
end;

procedure wake_held();
begin
  for w : wave_t do
    if wave[w].state = HELD then
      wave[w].state := ELIGIBLE;
    endif;
  endfor;
end;

procedure allocate(e : entry_t; l : line_t);
begin
  assert entry[e].state = FREE "allocation of a live entry";
  entry[e].state := WAIT_FILL;
  entry[e].line := l;
  entry[e].old := false;
  miss_queue[miss_count] := e;
  miss_count := miss_count + 1;
end;

-- lookup of a demand: hit, merge, allocate or retry
procedure demand(w : wave_t; l : line_t);
var done : boolean;
begin
  if tag[l].valid then
    respond(w, l, tag[l].old);
  elsif matching_entry_exists(l) then
    for e : entry_t do
      if entry[e].state != FREE & entry[e].line = l then
        assert !entry[e].waiters[w] "waiter bit already set";
        cover "a second wave merges into an entry" true;
        entry[e].waiters[w] := true;
      endif;
    endfor;
    wave[w].state := WAITING;
    wave[w].line := l;
  elsif free_entries() > 0 then
    done := false;
    for e : entry_t do
      if !done & entry[e].state = FREE then
        allocate(e, l);
        entry[e].waiters[w] := true;
        done := true;
      endif;
    endfor;
    wave[w].state := WAITING;
    wave[w].line := l;
  else
    cover "a demand miss finds no free entry" true;
    wave[w].state := HELD;
    wave[w].line := l;
  endif;
end;

-- start state

startstate
begin
  core := RUN;
  resets_left := RESETS;
  invalidating := false;
  for e : entry_t do
    clear_entry(e);
    clear_l2(e);
  endfor;
  for l : line_t do
    tag[l].valid := false;
    tag[l].old := false;
  endfor;
  for w : wave_t do
    clear_wave(w);
  endfor;
  undefine miss_queue;
  miss_count := 0;
  queue_credits := QUEUE_DEPTH;
  undefine top_queue;
  top_count := 0;
  credits := CREDITS;
  credits_returning := 0;
  stale_credits := 0;
  fill_busy := false;
end;

-- schedulers

ruleset w : wave_t; l : line_t do
  rule "fetch"
    core = RUN & !invalidating & wave[w].state = IDLE
  ==>
  begin
    demand(w, l);
  end;
end;

ruleset w : wave_t do
  rule "reissue held fetch"
    core = RUN & !invalidating & wave[w].state = ELIGIBLE
  ==>
  var l : line_t;
  begin
    l := wave[w].line;
    cover "a held fetch is issued again" true;
    demand(w, l);
  end;
end;

ruleset l : line_t do
  rule "prefetch"
    core = RUN & !invalidating
  ==>
  var done : boolean;
  begin
    if !tag[l].valid & !matching_entry_exists(l) & free_entries() > PREFETCH_FREE then
      done := false;
      for e : entry_t do
        if !done & entry[e].state = FREE then
          allocate(e, l);
          done := true;
        endif;
      endfor;
    endif;
  end;
end;

-- the victim way is abstract here: any line without a live entry may leave the cache
ruleset l : line_t do
  rule "evict"
    core = RUN & tag[l].valid
  ==>
  begin
    tag[l].valid := false;
    tag[l].old := false;
  end;
end;

-- bank miss queue to the top's queue, on queue credits

rule "miss to top queue"
  core = RUN & miss_count > 0 & queue_credits > 0
==>
begin
  cover "a request waits at the top for an L2 credit" top_count > 0 & credits = 0;
  top_queue[top_count] := miss_queue[0];
  top_count := top_count + 1;
  queue_credits := queue_credits - 1;
  for i : 0..ENTRIES-2 do
    if i + 1 < miss_count then
      miss_queue[i] := miss_queue[i + 1];
    endif;
  endfor;
  miss_count := miss_count - 1;
  undefine miss_queue[miss_count];
end;

-- top queue onto the L2 request channel, one credit a request

rule "l2 request"
  core = RUN & top_count > 0 & credits > 0
==>
var e : entry_t;
begin
  e := top_queue[0];
  assert entry[e].state = WAIT_FILL "L2 request for an entry that is not waiting";
  assert l2[e].state = L2_IDLE "second L2 request for one fill ID";
  l2[e].state := L2_QUEUED;
  l2[e].line := entry[e].line;
  l2[e].stale := false;
  credits := credits - 1;
  for i : 0..QUEUE_DEPTH-2 do
    if i + 1 < top_count then
      top_queue[i] := top_queue[i + 1];
    endif;
  endfor;
  top_count := top_count - 1;
  undefine top_queue[top_count];
  assert queue_credits < QUEUE_DEPTH "queue credit above its initial count";
  queue_credits := queue_credits + 1;
end;

-- L2 side

ruleset e : entry_t do
  rule "l2 takes request off its queue"
    l2[e].state = L2_QUEUED
  ==>
  begin
    l2[e].state := L2_SERVING;
    if l2[e].stale then
      stale_credits := stale_credits + 1;
    else
      credits_returning := credits_returning + 1;
    endif;
  end;

  rule "l2 fill beat 0"
    l2[e].state = L2_SERVING & !fill_busy
  ==>
  begin
    l2[e].state := L2_BEAT1;
    l2[e].old := false;
    fill_busy := true;
    if core = RUN then
      assert !l2[e].stale "fill for a request made before reset arrives after the walk";
      if entry[e].state = WAIT_FILL & entry[e].line = l2[e].line then
        entry[e].state := BEAT0;
        entry[e].old := l2[e].old;
      else
        error "fill beat 0 for an entry that is not waiting";
      endif;
    endif;
  end;

  rule "l2 fill beat 1"
    l2[e].state = L2_BEAT1
  ==>
  var l : line_t;
  var old : boolean;
  begin
    l := l2[e].line;
    old := l2[e].old;
    fill_busy := false;
    if core = RUN then
      assert !l2[e].stale "fill for a request made before reset arrives after the walk";
      if entry[e].state = BEAT0 & entry[e].line = l then
        old := old | entry[e].old;
        tag[l].valid := true;
        tag[l].old := old;
        for w : wave_t do
          if entry[e].waiters[w] then
            assert wave[w].state = WAITING & wave[w].line = l "replay to a wave that does not wait for the line";
            respond(w, l, old);
          endif;
        endfor;
        clear_entry(e);
        wake_held();
      else
        error "fill beat 1 for an entry that holds no beat 0";
      endif;
    endif;
    clear_l2(e);
  end;

  -- the L2 side drops requests made before a core reset
  rule "l2 discards a request made before reset"
    l2[e].state != L2_IDLE & l2[e].stale
  ==>
  begin
    if l2[e].state = L2_BEAT1 then
      fill_busy := false;
    endif;
    clear_l2(e);
  end;
end;

rule "l2 drops a credit of a request made before reset"
  stale_credits > 0
==>
begin
  stale_credits := stale_credits - 1;
end;

rule "l2 credit"
  credits_returning > 0
==>
begin
  credits_returning := credits_returning - 1;
  assert core = RUN "credit of the current epoch during reset";
  assert credits < CREDITS "credit count above its initial value";
  credits := credits + 1;
end;

rule "l2 credit of a request made before reset"
  stale_credits > 0
==>
begin
  stale_credits := stale_credits - 1;
  cover "a credit of a request made before reset arrives in the walk" core = WALK;
  if core = RUN then
    error "credit of a request made before reset arrives after the walk";
  elsif core = WALK & COUNT_WALK_CREDITS then
    assert credits < CREDITS "credit count above its initial value";
    credits := credits + 1;
  endif;
end;

-- invalidate all

rule "invalidate command"
  core = RUN & !invalidating
==>
begin
  invalidating := true;
  for l : line_t do
    if tag[l].valid then
      tag[l].old := true;
    endif;
  endfor;
  for e : entry_t do
    if entry[e].state = BEAT0 then
      entry[e].old := true;
    endif;
    if l2[e].state = L2_BEAT1 then
      l2[e].old := true;
    endif;
  endfor;
end;

rule "invalidate walk"
  core = RUN & invalidating & free_entries() = ENTRIES
==>
begin
  cover "invalidate all ends after a fill that it waited for" exists l : line_t do tag[l].valid & !tag[l].old endexists;
  for l : line_t do
    tag[l].valid := false;
    tag[l].old := false;
  endfor;
  invalidating := false;
end;

-- core reset

rule "core reset"
  resets_left > 0
==>
begin
  cover "a core reset with a request at the L2 side" exists e : entry_t do l2[e].state != L2_IDLE endexists;
  cover "a core reset between the two beats of a fill" fill_busy;
  resets_left := resets_left - 1;
  core := RESET;
  invalidating := false;
  for e : entry_t do
    clear_entry(e);
    if l2[e].state != L2_IDLE then
      l2[e].stale := true;
    endif;
  endfor;
  for w : wave_t do
    clear_wave(w);
  endfor;
  undefine miss_queue;
  miss_count := 0;
  queue_credits := QUEUE_DEPTH;
  undefine top_queue;
  top_count := 0;
  credits := CREDITS;
  stale_credits := stale_credits + credits_returning;
  credits_returning := 0;
end;

rule "reset released"
  core = RESET
==>
begin
  core := WALK;
end;

-- the L2 side has discarded every request made before the reset by the end of the walk
rule "tag walk ends"
  core = WALK & !l2_stale_items()
==>
begin
  for l : line_t do
    tag[l].valid := false;
    tag[l].old := false;
  endfor;
  core := RUN;
end;

-- ownership and order

invariant "at most one entry per line"
  forall a : entry_t do forall b : entry_t do
    (a != b & entry[a].state != FREE & entry[b].state != FREE) -> entry[a].line != entry[b].line
  endforall endforall;

invariant "a line with a live entry is not in the cache"
  forall e : entry_t do
    entry[e].state != FREE -> !tag[entry[e].line].valid
  endforall;

invariant "one L2 request per outstanding line"
  core = RUN ->
  forall e : entry_t do
    entry[e].state != FREE ->
      ((exists i : 0..ENTRIES-1 do i < miss_count & miss_queue[i] = e endexists) |
       (exists i : 0..QUEUE_DEPTH-1 do i < top_count & top_queue[i] = e endexists) |
       (l2[e].state != L2_IDLE & !l2[e].stale & l2[e].line = entry[e].line))
  endforall;

invariant "no lost waiter"
  forall w : wave_t do
    wave[w].state = WAITING ->
      exists e : entry_t do
        entry[e].state != FREE & entry[e].line = wave[w].line & entry[e].waiters[w]
      endexists
  endforall;

invariant "waiter bits only for waiting waves"
  forall e : entry_t do forall w : wave_t do
    entry[e].waiters[w] -> (entry[e].state != FREE & wave[w].state = WAITING & wave[w].line = entry[e].line)
  endforall endforall;

invariant "a held fetch has a live entry to wait for"
  forall w : wave_t do
    wave[w].state = HELD -> free_entries() < ENTRIES
  endforall;

invariant "credits are conserved"
  (core = RUN & !COUNT_WALK_CREDITS) -> credits + credits_returning + queued_requests() = CREDITS;

invariant "queue credits are conserved"
  queue_credits + top_count = QUEUE_DEPTH;

-- progress, as reachability from every state

liveness "every fetch is answered"
  forall w : wave_t do wave[w].state = IDLE endforall;

liveness "invalidate all ends"
  !invalidating;

liveness "the fill buffer drains"
  free_entries() = ENTRIES;
