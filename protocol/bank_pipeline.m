const
  WAYS : 2;
  ENTRIES : 3;
  LINES : 3;
  WAVES : 2;
  PORTS : 1;

  -- a prefetch allocates only while more than this many entries are free
  PREFETCH_FREE : 1;

  -- design rules, which the variants turn off one at a time
  INVALIDATE_PASSES_REPLAYS : true;
  OFFERS_IN_ADVANCE : true;
  FREED_WAKES_SAME_CYCLE_RETRY : true;
  FREE_WAITS_FOR_FILL : true;
  FREE_WAITS_FOR_DATA_WRITE : true;

  -- cycles from the last fetch to an idle bank, with the L2 side answering at once
  DRAIN_LIMIT : 30;

  -- slot choices: idle, fill, demand of a port, replay to a port, held demand of a wave, prefetch
  SLOT_FILL : 1;
  SLOT_DEMAND : 2;
  SLOT_REPLAY : SLOT_DEMAND + PORTS;
  SLOT_HELD : SLOT_REPLAY + PORTS;
  SLOT_PREFETCH : SLOT_HELD + WAVES;
  SLOTS : SLOT_PREFETCH + 1;

type
  way_t : scalarset(WAYS);
  entry_t : 0..ENTRIES-1;
  line_t : scalarset(LINES);
  wave_t : 0..WAVES-1;
  port_t : 0..PORTS-1;
  slot_t : 0..SLOTS-1;
  arrival_t : 0..ENTRIES;

  op_kind_t : enum { DEMAND, REPLAY, FILL, PREFETCH };

  op_rec : record
    valid : boolean;
    kind : op_kind_t;
    wave : wave_t;
    port : port_t;
    line : line_t;
    entry : entry_t;
    way : way_t;
    hit : boolean;
    old : boolean;
  end;

  out_rec : record
    valid : boolean;
    retry : boolean;
    wave : wave_t;
    port : port_t;
    line : line_t;
    old : boolean;
  end;

  entry_state_t : enum { FREE, WAIT, STAGED, WRITING, FILLED };

  entry_rec : record
    state : entry_state_t;
    line : line_t;
    way : way_t;
    waiters : array [wave_t] of boolean;
    old : boolean;
  end;

  tag_rec : record
    valid : boolean;
    line : line_t;
  end;

  data_rec : record
    line : line_t;
    old : boolean;
  end;

  request_rec : record
    wave : wave_t;
    line : line_t;
  end;

  skid_rec : record
    count : 0..2;
    item : array [0..1] of request_rec;
  end;

  wave_rec : record
    busy : boolean;
    line : line_t;
    port : port_t;
  end;

  held_t : enum { NONE, HELD, ELIGIBLE };

  offer_rec : record
    valid : boolean;
    entry : entry_t;
    wave : wave_t;
  end;

var
  tag : array [way_t] of tag_rec;
  data : array [way_t] of data_rec;
  entry : array [entry_t] of entry_rec;
  l2_outstanding : array [line_t] of boolean;

  s1 : op_rec;
  s2 : op_rec;
  s3 : op_rec;
  s4 : out_rec;
  s5 : out_rec;
  freed4 : boolean;
  freed5 : boolean;

  offer_fill : offer_rec;
  offer_replay : array [port_t] of offer_rec;

  walk : boolean;
  inval_done : boolean;

  skid : array [port_t] of skid_rec;
  ready : array [port_t] of boolean;
  inval_req : boolean;
  held : array [wave_t] of held_t;

  wave : array [wave_t] of wave_rec;

  stopped : boolean;
  drain : 0..DRAIN_LIMIT;

-- clearing, so that idle fields stay undefined

procedure clear_op(var op : op_rec);
begin
  undefine op;
  op.valid := false;
end;

procedure clear_out(var out : out_rec);
begin
  undefine out;
  out.valid := false;
end;

procedure clear_offer(var offer : offer_rec);
begin
  undefine offer;
  offer.valid := false;
end;

procedure clear_entry(e : entry_t);
begin
  undefine entry[e];
  entry[e].state := FREE;
  for w : wave_t do
    entry[e].waiters[w] := false;
  endfor;
end;

-- fill buffer queries

function live(e : entry_t) : boolean;
begin
  return entry[e].state != FREE;
end;

function free_entries() : 0..ENTRIES;
var count : 0..ENTRIES;
begin
  count := 0;
  for e : entry_t do
    if !live(e) then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function reserved(v : way_t) : boolean;
begin
  return exists e : entry_t do live(e) & entry[e].way = v endexists;
end;

function free_ways() : 0..WAYS;
var count : 0..WAYS;
begin
  count := 0;
  for v : way_t do
    if !reserved(v) then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function match(l : line_t) : boolean;
begin
  return exists e : entry_t do live(e) & entry[e].line = l endexists;
end;

function bitmap_empty(e : entry_t) : boolean;
begin
  return forall w : wave_t do !entry[e].waiters[w] endforall;
end;

function pipeline_empty() : boolean;
begin
  return !s1.valid & !s2.valid & !s3.valid & !s4.valid;
end;

-- an allocation at edge 4 picks its victim among the free ways
function allocating() : boolean;
begin
  return s3.valid & (s3.kind = DEMAND | s3.kind = PREFETCH) & !s3.hit & !match(s3.line) &
         free_entries() > 0 & free_ways() > 0 &
         (s3.kind = DEMAND | free_entries() > PREFETCH_FREE);
end;

-- slot arbiter

function held_candidate(w : wave_t) : boolean;
begin
  return held[w] = ELIGIBLE & !inval_req & skid[wave[w].port].count = 0;
end;

function replay_candidate(p : port_t) : boolean;
begin
  return offer_replay[p].valid & (skid[p].count = 0 | (inval_req & INVALIDATE_PASSES_REPLAYS));
end;

function demand_candidate(p : port_t) : boolean;
begin
  return skid[p].count > 0 & !inval_req;
end;

function any_candidate() : boolean;
begin
  return (exists p : port_t do demand_candidate(p) | replay_candidate(p) endexists) |
         (exists w : wave_t do held_candidate(w) endexists);
end;

function slot_allowed(slot : slot_t) : boolean;
begin
  if offer_fill.valid then
    return slot = SLOT_FILL;
  elsif slot = 0 then
    return !any_candidate();
  elsif slot = SLOT_FILL then
    return false;
  elsif slot < SLOT_REPLAY then
    return demand_candidate(slot - SLOT_DEMAND);
  elsif slot < SLOT_HELD then
    return replay_candidate(slot - SLOT_REPLAY);
  elsif slot < SLOT_PREFETCH then
    return held_candidate(slot - SLOT_HELD);
  else
    return !any_candidate() & !inval_req;
  endif;
end;

-- environment

function fetch_allowed(w : wave_t; p : port_t) : boolean;
begin
  return !stopped & !wave[w].busy & ready[p];
end;

-- a prefetch that the bank would drop has no effect beyond its slot, so only useful ones are offered
function prefetch_allowed(l : line_t) : boolean;
begin
  return !stopped & slot_allowed(SLOT_PREFETCH) & !match(l) &
         !(exists v : way_t do tag[v].valid & tag[v].line = l endexists);
end;


function quiet() : boolean;
begin
  return (forall w : wave_t do !wave[w].busy endforall) & !inval_req & !inval_done & !walk &
         free_entries() = ENTRIES & pipeline_empty() & !s5.valid;
end;

-- once fetches stop, the L2 side returns one waiting fill every cycle
function arrival_allowed(a : arrival_t) : boolean;
begin
  if stopped & (exists e : entry_t do entry[e].state = WAIT endexists) then
    return a != ENTRIES & entry[a].state = WAIT;
  endif;
  return a = ENTRIES | entry[a].state = WAIT;
end;

function inputs_allowed(a : arrival_t; command : boolean) : boolean;
begin
  return !(stopped & quiet()) & arrival_allowed(a) & (command -> (!stopped & !inval_req & !inval_done));
end;

-- registered offers

procedure compute_offers();
var found : boolean;
begin
  clear_offer(offer_fill);
  for e : entry_t do
    if !offer_fill.valid & entry[e].state = STAGED then
      offer_fill.valid := true;
      offer_fill.entry := e;
    endif;
  endfor;
  for p : port_t do
    clear_offer(offer_replay[p]);
    for e : entry_t do
      for w : wave_t do
        if !offer_replay[p].valid & entry[e].state = FILLED & entry[e].waiters[w] & wave[w].port = p then
          offer_replay[p].valid := true;
          offer_replay[p].entry := e;
          offer_replay[p].wave := w;
        endif;
      endfor;
    endfor;
  endfor;
end;

-- start state

startstate
begin
  for v : way_t do
    tag[v].valid := false;
    undefine tag[v].line;
    undefine data[v];
  endfor;
  for e : entry_t do
    clear_entry(e);
  endfor;
  for l : line_t do
    l2_outstanding[l] := false;
  endfor;
  clear_op(s1);
  clear_op(s2);
  clear_op(s3);
  clear_out(s4);
  clear_out(s5);
  stopped := false;
  undefine drain;
  freed4 := false;
  freed5 := false;
  clear_offer(offer_fill);
  for p : port_t do
    clear_offer(offer_replay[p]);
    undefine skid[p].item;
    skid[p].count := 0;
    ready[p] := true;
  endfor;
  walk := false;
  inval_done := false;
  inval_req := false;
  for w : wave_t do
    held[w] := NONE;
    wave[w].busy := false;
    undefine wave[w].line;
    undefine wave[w].port;
  endfor;
end;

-- one clock edge. The stages are updated from the oldest, so that each reads the state from
-- before the edge. Every choice of the environment and the arbiter is a rule parameter.

procedure cycle(fetching : boolean; fetch_wave : wave_t; fetch_port : port_t; var fetch_line : line_t;
                arrival : arrival_t; command : boolean; slot : slot_t; var prefetch_line : line_t;
                var victim : way_t);
var inval_was : boolean;
var ready_was : array [port_t] of boolean;
var e : entry_t;
var w : wave_t;
var p : port_t;
var done : boolean;
var op : op_rec;
var fill_offered : offer_rec;
var replay_offered : array [port_t] of offer_rec;
var late_fill : offer_rec;
var late_replay : array [port_t] of offer_rec;
begin
  inval_was := inval_req;
  ready_was := ready;
  if stopped then
    assert drain < DRAIN_LIMIT "the bank does not drain within DRAIN_LIMIT cycles after fetches stop";
    drain := drain + 1;
  endif;

  -- late offers are computed from the state before this edge and loaded at its end
  if !OFFERS_IN_ADVANCE then
    fill_offered := offer_fill;
    replay_offered := offer_replay;
    compute_offers();
    late_fill := offer_fill;
    late_replay := offer_replay;
    offer_fill := fill_offered;
    offer_replay := replay_offered;
  endif;

  -- top: responses, retries and freed reports
  if freed5 then
    for x : wave_t do
      if held[x] = HELD then
        held[x] := ELIGIBLE;
      endif;
    endfor;
  endif;
  if s5.valid then
    w := s5.wave;
    assert wave[w].busy & wave[w].port = s5.port "bank output for a wave with no fetch";
    assert held[w] = NONE "bank output for a held fetch";
    if s5.retry then
      cover "an entry is freed in the retry's own cycle" freed5;
      if freed5 & FREED_WAKES_SAME_CYCLE_RETRY then
        held[w] := ELIGIBLE;
      else
        held[w] := HELD;
      endif;
    else
      assert s5.line = wave[w].line "response carries another line";
      assert s5.old -> inval_was "line from before invalidate all returned after it ended";
      wave[w].busy := false;
      undefine wave[w].line;
      undefine wave[w].port;
    endif;
  endif;
  if inval_done then
    inval_req := false;
  endif;

  -- edge 5
  s5 := s4;
  freed5 := freed4;
  freed4 := false;

  -- edge 4: data read, fill data write, merge compare and update
  clear_out(s4);
  if s3.valid then
    switch s3.kind
    case PREFETCH:
      if allocating() then
        done := false;
        for x : entry_t do
          if !done & !live(x) then
            done := true;
            entry[x].state := WAIT;
            entry[x].line := s3.line;
            entry[x].way := victim;
          endif;
        endfor;
        assert !l2_outstanding[s3.line] "second L2 request for an outstanding line";
        l2_outstanding[s3.line] := true;
      endif;
    case DEMAND:
      if s3.hit then
        cover "a lookup reads the old line of a way whose fill has written its tag"
          s2.valid & s2.kind = FILL & s2.way = s3.way;
        s4.valid := true;
        s4.retry := false;
        s4.wave := s3.wave;
        s4.port := s3.port;
        s4.line := data[s3.way].line;
        s4.old := data[s3.way].old;
      elsif match(s3.line) then
        for x : entry_t do
          if live(x) & entry[x].line = s3.line then
            assert entry[x].state != FILLED "merge into an entry whose fill is written";
            cover "a miss that read the tags before the fill write merges" entry[x].state = WRITING;
            assert !entry[x].waiters[s3.wave] "waiter bit set twice";
            entry[x].waiters[s3.wave] := true;
          endif;
        endfor;
      elsif allocating() then
        done := false;
        for x : entry_t do
          if !done & !live(x) then
            done := true;
            entry[x].state := WAIT;
            entry[x].line := s3.line;
            entry[x].way := victim;
            entry[x].waiters[s3.wave] := true;
          endif;
        endfor;
        assert !l2_outstanding[s3.line] "second L2 request for an outstanding line";
        l2_outstanding[s3.line] := true;
      else
        cover "a demand miss is retried" true;
        s4.valid := true;
        s4.retry := true;
        s4.wave := s3.wave;
        s4.port := s3.port;
      endif;
    case REPLAY:
      s4.valid := true;
      s4.retry := false;
      s4.wave := s3.wave;
      s4.port := s3.port;
      s4.line := data[s3.way].line;
      s4.old := data[s3.way].old;
    case FILL:
      data[s3.way].line := s3.line;
      data[s3.way].old := s3.old;
      if entry[s3.entry].state = WRITING & entry[s3.entry].line = s3.line then
        entry[s3.entry].state := FILLED;
        undefine entry[s3.entry].old;
      else
        assert !FREE_WAITS_FOR_DATA_WRITE "fill data write for an entry that is not writing";
      endif;
    endswitch;
  endif;

  -- edge 3
  s3 := s2;

  -- edge 2: tag read, or the fill's tag write
  s2 := s1;
  if s1.valid then
    switch s1.kind
    case DEMAND, PREFETCH:
      s2.hit := false;
      for v : way_t do
        if tag[v].valid & tag[v].line = s1.line then
          assert !s2.hit "line in two ways";
          cover "a lookup hits a fill whose data write is still to come" s3.valid & s3.kind = FILL & s3.way = v;
          s2.hit := true;
          s2.way := v;
        endif;
      endfor;
    case FILL:
      cover "a fill replaces a valid line" tag[s1.way].valid;
      tag[s1.way].valid := true;
      tag[s1.way].line := s1.line;
    else
    endswitch;
  endif;

  -- edge 1: slot grant into the bank input register
  clear_op(op);
  if slot = SLOT_FILL then
    e := offer_fill.entry;
    assert entry[e].state = STAGED "fill write granted twice";
    entry[e].state := WRITING;
    op.valid := true;
    op.kind := FILL;
    op.entry := e;
    op.line := entry[e].line;
    op.way := entry[e].way;
    op.old := entry[e].old;
  elsif slot >= SLOT_DEMAND & slot < SLOT_REPLAY then
    p := slot - SLOT_DEMAND;
    cover "a request in the input register goes before a replay to its port" offer_replay[p].valid;
    op.valid := true;
    op.kind := DEMAND;
    op.wave := skid[p].item[0].wave;
    op.line := skid[p].item[0].line;
    op.port := p;
    if skid[p].count = 2 then
      skid[p].item[0] := skid[p].item[1];
    endif;
    undefine skid[p].item[skid[p].count - 1];
    skid[p].count := skid[p].count - 1;
  elsif slot >= SLOT_REPLAY & slot < SLOT_HELD then
    p := slot - SLOT_REPLAY;
    e := offer_replay[p].entry;
    w := offer_replay[p].wave;
    assert entry[e].state = FILLED & entry[e].waiters[w] "replay granted twice";
    cover "a replay passes a request held back by invalidate all" skid[p].count > 0;
    entry[e].waiters[w] := false;
    op.valid := true;
    op.kind := REPLAY;
    op.wave := w;
    op.port := p;
    op.line := entry[e].line;
    op.way := entry[e].way;
  elsif slot = SLOT_PREFETCH then
    op.valid := true;
    op.kind := PREFETCH;
    op.line := prefetch_line;
  elsif slot >= SLOT_HELD then
    w := slot - SLOT_HELD;
    cover "a retried demand is issued again" true;
    held[w] := NONE;
    op.valid := true;
    op.kind := DEMAND;
    op.wave := w;
    op.port := wave[w].port;
    op.line := wave[w].line;
  endif;
  s1 := op;

  -- entry freed once its fill data is written and its bitmap is empty
  for x : entry_t do
    if bitmap_empty(x) &
       (entry[x].state = FILLED |
        (!FREE_WAITS_FOR_FILL & (entry[x].state = WAIT | entry[x].state = STAGED)) |
        (!FREE_WAITS_FOR_DATA_WRITE & entry[x].state = WRITING)) then
      clear_entry(x);
      freed4 := true;
    endif;
  endfor;

  -- fill arrival from the L2 side, staged for its write slot
  if arrival != ENTRIES then
    entry[arrival].state := STAGED;
    entry[arrival].old := inval_was;
    l2_outstanding[entry[arrival].line] := false;
  endif;

  -- invalidate all: tag walk, one set here
  if walk then
    for v : way_t do
      tag[v].valid := false;
      undefine tag[v].line;
      undefine data[v];
    endfor;
    walk := false;
    inval_done := true;
    cover "invalidate all ends" true;
  elsif inval_done then
    inval_done := false;
  elsif inval_was & free_entries() = ENTRIES & pipeline_empty() then
    walk := true;
  endif;

  if OFFERS_IN_ADVANCE then
    compute_offers();
  else
    offer_fill := late_fill;
    offer_replay := late_replay;
  endif;

  -- fetch request into the port's input register
  if fetching then
    p := fetch_port;
    assert ready_was[p] & skid[p].count < 2 "input register overflow";
    skid[p].item[skid[p].count].wave := fetch_wave;
    skid[p].item[skid[p].count].line := fetch_line;
    skid[p].count := skid[p].count + 1;
    wave[fetch_wave].busy := true;
    wave[fetch_wave].line := fetch_line;
    wave[fetch_wave].port := p;
  endif;

  -- every line held in the bank at the command counts as old
  if command then
    inval_req := true;
    for v : way_t do
      if !isundefined(data[v].old) then
        data[v].old := true;
      endif;
    endfor;
    for x : entry_t do
      if entry[x].state = STAGED | entry[x].state = WRITING then
        entry[x].old := true;
      endif;
    endfor;
    if s1.valid & s1.kind = FILL then s1.old := true; endif;
    if s2.valid & s2.kind = FILL then s2.old := true; endif;
    if s3.valid & s3.kind = FILL then s3.old := true; endif;
  endif;

  for q : port_t do
    ready[q] := skid[q].count < 2 & !inval_req & !offer_replay[q].valid &
                !(exists x : wave_t do held[x] = ELIGIBLE & wave[x].port = q endexists);
  endfor;
end;

-- clock rules, which differ only in the choices they carry (fetch, prefetch line, victim way)

ruleset arrival : arrival_t; command : boolean do

  ruleset slot : slot_t do
    rule "clock"
      inputs_allowed(arrival, command) & slot != SLOT_PREFETCH & slot_allowed(slot) & !allocating()
    ==>
    var fetch_line : line_t;
    var prefetch_line : line_t;
    var victim : way_t;
    begin
      cycle(false, 0, 0, fetch_line, arrival, command, slot, prefetch_line, victim);
    end;

    ruleset victim : way_t do
      rule "clock, allocating"
        inputs_allowed(arrival, command) & slot != SLOT_PREFETCH & slot_allowed(slot) & allocating() &
        !reserved(victim)
      ==>
      var fetch_line : line_t;
      var prefetch_line : line_t;
      var choice : way_t;
      begin
        choice := victim;
        cycle(false, 0, 0, fetch_line, arrival, command, slot, prefetch_line, choice);
      end;
    end;

    ruleset fetch_wave : wave_t; fetch_port : port_t; fetch_line : line_t do
      rule "clock, fetch"
        inputs_allowed(arrival, command) & fetch_allowed(fetch_wave, fetch_port) & slot != SLOT_PREFETCH &
        slot_allowed(slot) & !allocating()
      ==>
      var line : line_t;
      var prefetch_line : line_t;
      var victim : way_t;
      begin
        line := fetch_line;
        cycle(true, fetch_wave, fetch_port, line, arrival, command, slot, prefetch_line, victim);
      end;

      ruleset victim : way_t do
        rule "clock, fetch, allocating"
          inputs_allowed(arrival, command) & fetch_allowed(fetch_wave, fetch_port) & slot != SLOT_PREFETCH &
          slot_allowed(slot) & allocating() & !reserved(victim)
        ==>
        var line : line_t;
        var prefetch_line : line_t;
        var choice : way_t;
        begin
          line := fetch_line;
          choice := victim;
          cycle(true, fetch_wave, fetch_port, line, arrival, command, slot, prefetch_line, choice);
        end;
      end;
    end;
  end;

  ruleset prefetch_line : line_t do
    rule "clock, prefetch"
      inputs_allowed(arrival, command) & prefetch_allowed(prefetch_line) & !allocating()
    ==>
    var fetch_line : line_t;
    var line : line_t;
    var victim : way_t;
    begin
      line := prefetch_line;
      cycle(false, 0, 0, fetch_line, arrival, command, SLOT_PREFETCH, line, victim);
    end;

    ruleset victim : way_t do
      rule "clock, prefetch, allocating"
        inputs_allowed(arrival, command) & prefetch_allowed(prefetch_line) & allocating() & !reserved(victim)
      ==>
      var fetch_line : line_t;
      var line : line_t;
      var choice : way_t;
      begin
        line := prefetch_line;
        choice := victim;
        cycle(false, 0, 0, fetch_line, arrival, command, SLOT_PREFETCH, line, choice);
      end;
    end;

    ruleset fetch_wave : wave_t; fetch_port : port_t; fetch_line : line_t do
      rule "clock, fetch, prefetch"
        inputs_allowed(arrival, command) & fetch_allowed(fetch_wave, fetch_port) &
        prefetch_allowed(prefetch_line) & !allocating()
      ==>
      var fetched : line_t;
      var line : line_t;
      var victim : way_t;
      begin
        fetched := fetch_line;
        line := prefetch_line;
        cycle(true, fetch_wave, fetch_port, fetched, arrival, command, SLOT_PREFETCH, line, victim);
      end;

      ruleset victim : way_t do
        rule "clock, fetch, prefetch, allocating"
          inputs_allowed(arrival, command) & fetch_allowed(fetch_wave, fetch_port) &
          prefetch_allowed(prefetch_line) & allocating() & !reserved(victim)
        ==>
        var fetched : line_t;
        var line : line_t;
        var choice : way_t;
        begin
          fetched := fetch_line;
          line := prefetch_line;
          choice := victim;
          cycle(true, fetch_wave, fetch_port, fetched, arrival, command, SLOT_PREFETCH, line, choice);
        end;
      end;
    end;
  end;
end;

-- ownership

invariant "at most one entry per line"
  forall a : entry_t do forall b : entry_t do
    (a != b & live(a) & live(b)) -> entry[a].line != entry[b].line
  endforall endforall;

invariant "a reserved way is held by exactly one live entry"
  forall a : entry_t do forall b : entry_t do
    (a != b & live(a) & live(b)) -> entry[a].way != entry[b].way
  endforall endforall;

invariant "at most WAYS live entries in the set"
  ENTRIES - free_entries() <= WAYS;

invariant "no line in two ways"
  forall a : way_t do forall b : way_t do
    (a != b & tag[a].valid & tag[b].valid) -> tag[a].line != tag[b].line
  endforall endforall;

invariant "a line waiting for its fill is not in the tags"
  forall e : entry_t do forall v : way_t do
    (entry[e].state = WAIT | entry[e].state = STAGED) -> !(tag[v].valid & tag[v].line = entry[e].line)
  endforall endforall;

invariant "one L2 request per outstanding line"
  forall l : line_t do
    l2_outstanding[l] = (exists e : entry_t do entry[e].state = WAIT & entry[e].line = l endexists)
  endforall;

-- data and order

invariant "tag and data agree outside a fill write"
  forall v : way_t do
    (tag[v].valid & !(s2.valid & s2.kind = FILL & s2.way = v) & !(s3.valid & s3.kind = FILL & s3.way = v)) ->
      (!isundefined(data[v].line) & data[v].line = tag[v].line)
  endforall;

-- waiters

function places(w : wave_t) : 0..8;
var count : 0..8;
begin
  count := 0;
  for p : port_t do
    for i : 0..1 do
      if i < skid[p].count & skid[p].item[i].wave = w then
        count := count + 1;
      endif;
    endfor;
  endfor;
  if s1.valid & (s1.kind = DEMAND | s1.kind = REPLAY) & s1.wave = w then count := count + 1; endif;
  if s2.valid & (s2.kind = DEMAND | s2.kind = REPLAY) & s2.wave = w then count := count + 1; endif;
  if s3.valid & (s3.kind = DEMAND | s3.kind = REPLAY) & s3.wave = w then count := count + 1; endif;
  if s4.valid & s4.wave = w then count := count + 1; endif;
  if s5.valid & s5.wave = w then count := count + 1; endif;
  for e : entry_t do
    if live(e) & entry[e].waiters[w] then
      count := count + 1;
    endif;
  endfor;
  if held[w] != NONE then
    count := count + 1;
  endif;
  return count;
end;

invariant "no lost waiter"
  forall w : wave_t do
    wave[w].busy -> places(w) = 1
  endforall;

invariant "no response without a fetch"
  forall w : wave_t do
    !wave[w].busy -> places(w) = 0
  endforall;

invariant "waiter bits name the fetched line"
  forall e : entry_t do forall w : wave_t do
    (live(e) & entry[e].waiters[w]) -> (wave[w].busy & wave[w].line = entry[e].line)
  endforall endforall;

invariant "a held fetch has a live entry to wait for"
  forall w : wave_t do
    held[w] = HELD -> (free_entries() < ENTRIES | freed4 | freed5)
  endforall;

-- progress. Fetches may stop in any state, and the bank must then drain within the limit.

rule "fetches stop"
  !stopped
==>
begin
  stopped := true;
  drain := 0;
end;

rule "fetches resume"
  stopped & quiet()
==>
begin
  stopped := false;
  undefine drain;
end;
