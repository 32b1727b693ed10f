const
  REQUEST_BUDGET: 3;
  ROUND_BUDGET: 0;
  PIPE_DEPTH: 3;

  -- plan rules from before the review, restored one at a time
  restore_r1_wake_at_walk_end: false;
  restore_r2_replay_kept: false;
  restore_r4_merge_until_end: false;
  restore_ownerless_fault_sent: false;

  -- rules this model added to the plan, switched off to show why
  sweep_waits_for_fill: true;
  ack_waits_for_answers: true;

type
  port_t: 0..1;
  tag_t: 0..1;
  page_t: 0..2;
  block_t: 0..1;
  set_t: 0..1;
  context_t: scalarset(2);
  entry_t: scalarset(3);
  walker_t: scalarset(2);
  generation_t: 0..ROUND_BUDGET;
  rank_t: 0..2;
  budget_t: 0..REQUEST_BUDGET;
  round_t: 0..ROUND_BUDGET;
  merge_count_t: 0..2;

  size_t: enum { page_size, block_size };
  status_t: enum { translation, fault };
  outcome_t: enum { leaf_page, leaf_block, bad_entry };

  request_r: record
    port: port_t;
    tag: tag_t;
    context: context_t;
    page: page_t;
  end;

  translation_r: record
    valid: boolean;
    context: context_t;
    leaf_page: page_t;
    size: size_t;
    generation: generation_t;
  end;

  answer_r: record
    status: status_t;
    translation: translation_r;
  end;

  entry_state_t: enum { free, waiting, replaying, walking, merged, done };

  entry_r: record
    state: entry_state_t;
    request: request_r;
    rank: rank_t;
    walker: walker_t;
    answer: answer_r;
    old_answer: boolean;
  end;

  walker_state_t: enum { idle, reading, closed };

  walker_r: record
    state: walker_state_t;
    held: boolean;
    hold_entry: entry_t;
    context: context_t;
    page: page_t;
    open: boolean;
    marked: boolean;
    owned: boolean;
    owner: entry_t;
    outcome: outcome_t;
    generation: generation_t;
    merges: merge_count_t;
    late_merges: merge_count_t;
  end;

  -- lookup pipeline to queue, in order
  lookup_kind_t: enum { new_lookup, replay_lookup };
  read_t: enum { hit, miss, disabled };
  result_r: record
    kind: lookup_kind_t;
    request: request_r;
    entry: entry_t;
    read: read_t;
    hit: translation_r;
  end;

  engine_state_t: enum { engine_idle, stopping, sweeping, finishing };
  engine_r: record
    state: engine_state_t;
    context: context_t;
    generation: generation_t;
    next_set: set_t;
    marks_cleared: boolean;
  end;

  software_state_t: enum { software_idle, rewritten, invalidating };
  software_r: record
    state: software_state_t;
    context: context_t;
    disabled: boolean;
    rounds: round_t;
  end;

  outstanding_r: record
    valid: boolean;
    context: context_t;
    page: page_t;
  end;

var
  outstanding: array[port_t] of array[tag_t] of outstanding_r;
  budget: budget_t;

  enabled: array[context_t] of boolean;
  generation: array[context_t] of generation_t;
  acked: array[context_t] of generation_t;
  software: software_r;

  tlb_page: array[set_t] of translation_r;
  tlb_block: array[block_t] of translation_r;
  fill: translation_r;

  entries: array[entry_t] of entry_r;
  walkers: array[walker_t] of walker_r;

  pipe: array[0..PIPE_DEPTH-1] of result_r;
  pipe_count: 0..PIPE_DEPTH;
  marks_cleared_sent: boolean;
  engine: engine_r;

-- address functions

function block_of(p: page_t): block_t;
begin
  if p = 2 then return 1; else return 0; end;
end;

function page_set(p: page_t): set_t;
begin
  if p = 1 then return 1; else return 0; end;
end;

function covers(t: translation_r; c: context_t; p: page_t): boolean;
begin
  return t.valid & t.context = c & block_of(t.leaf_page) = block_of(p)
         & (t.size = block_size | t.leaf_page = p);
end;

function share(p: port_t): 0..2;
begin
  if p = 0 then return 2; else return 1; end;
end;

function stopped(): boolean;
begin
  return engine.state = stopping | engine.state = sweeping;
end;

-- tables

function tlb_lookup(c: context_t; p: page_t): translation_r;
var t: translation_r;
begin
  if covers(tlb_block[block_of(p)], c, p) then return tlb_block[block_of(p)]; end;
  if covers(tlb_page[page_set(p)], c, p) then return tlb_page[page_set(p)]; end;
  undefine t;
  t.valid := false;
  return t;
end;

procedure read_lookup(var r: result_r; c: context_t; p: page_t);
begin
  if !enabled[c] then
    r.read := disabled;
  else
    r.hit := tlb_lookup(c, p);
    if r.hit.valid then
      r.read := hit;
    else
      r.read := miss;
      undefine r.hit;
    end;
  end;
end;

-- queue functions

function used_entries(): 0..3;
var n: 0..3;
begin
  n := 0;
  for e: entry_t do
    if entries[e].state != free then n := n + 1; end;
  end;
  return n;
end;

function port_load(p: port_t): 0..6;
var n: 0..6;
begin
  n := 0;
  for e: entry_t do
    if entries[e].state != free then
      if entries[e].request.port = p then n := n + 1; end;
    end;
  end;
  for i: 0..PIPE_DEPTH-1 do
    if i < pipe_count then
      if pipe[i].kind = new_lookup & pipe[i].request.port = p then n := n + 1; end;
    end;
  end;
  return n;
end;

function any_waiting(): boolean;
begin
  return exists e: entry_t do entries[e].state = waiting endexists;
end;

function oldest_waiting(e: entry_t): boolean;
begin
  return entries[e].state = waiting
         & forall f: entry_t do
             entries[f].state = waiting -> entries[e].rank <= entries[f].rank
           endforall;
end;

function entry_reusable(e: entry_t): boolean;
begin
  return entries[e].state = free
         & forall w: walker_t do !(walkers[w].held & walkers[w].hold_entry = e) endforall;
end;

function walker_free(w: walker_t): boolean;
begin
  return walkers[w].state = idle & !walkers[w].held;
end;

function open_walk(w: walker_t; r: request_r): boolean;
begin
  return walkers[w].state != idle & walkers[w].open & !walkers[w].marked
         & walkers[w].context = r.context & block_of(walkers[w].page) = block_of(r.page);
end;

function any_open_walk(r: request_r): boolean;
begin
  return exists w: walker_t do open_walk(w, r) endexists;
end;

procedure allocate(e: entry_t; r: request_r; s: entry_state_t);
begin
  assert entry_reusable(e) "allocation into a busy queue entry";
  entries[e].rank := used_entries();
  entries[e].state := s;
  entries[e].request := r;
  undefine entries[e].walker;
  undefine entries[e].answer;
end;

procedure release(e: entry_t);
begin
  for f: entry_t do
    if entries[f].state != free then
      if entries[f].rank > entries[e].rank then entries[f].rank := entries[f].rank - 1; end;
    end;
  end;
  undefine entries[e];
  entries[e].state := free;
end;

procedure pop_result();
begin
  for i: 0..PIPE_DEPTH-2 do
    if i + 1 < pipe_count then
      pipe[i] := pipe[i+1];
    else
      undefine pipe[i];
    end;
  end;
  undefine pipe[PIPE_DEPTH-1];
  pipe_count := pipe_count - 1;
end;

procedure push_result(r: result_r);
begin
  pipe[pipe_count] := r;
  pipe_count := pipe_count + 1;
end;

procedure begin_walk(w: walker_t; e: entry_t);
var c: context_t;
begin
  c := entries[e].request.context;
  walkers[w].held := false;
  undefine walkers[w].hold_entry;
  walkers[w].context := c;
  walkers[w].page := entries[e].request.page;
  walkers[w].marked := false;
  walkers[w].owned := true;
  walkers[w].owner := e;
  walkers[w].merges := 0;
  if enabled[c] then
    walkers[w].state := reading;
    walkers[w].open := true;
  else
    -- a walk of a disabled context ends at once and takes no merge
    walkers[w].state := closed;
    walkers[w].outcome := bad_entry;
    walkers[w].open := restore_r4_merge_until_end;
  end;
  entries[e].state := walking;
  entries[e].walker := w;
end;

procedure replay(e: entry_t; w: walker_t);
var r: result_r;
begin
  assert oldest_waiting(e) "replay of an entry that is not the oldest waiting";
  entries[e].state := replaying;
  walkers[w].held := true;
  walkers[w].hold_entry := e;
  undefine r;
  r.kind := replay_lookup;
  r.entry := e;
  r.request := entries[e].request;
  read_lookup(r, r.request.context, r.request.page);
  push_result(r);
end;

-- answers and the checks made on them

procedure deliver(r: request_r; a: answer_r);
begin
  alias o: outstanding[r.port][r.tag] do
    if !o.valid then error "second answer to one request"; end;
    if o.context != r.context | o.page != r.page then error "answer sent to another request"; end;
    if a.status = translation then
      if !covers(a.translation, r.context, r.page) then error "translation does not cover the page"; end;
      if a.translation.generation < acked[r.context] then
        error "answer older than an acknowledged invalidation";
      end;
    end;
    o.valid := false;
    undefine o.context;
    undefine o.page;
  end;
end;

procedure answer_entry(e: entry_t; a: answer_r; old: boolean);
begin
  if entries[e].state = done then error "second answer to one request"; end;
  if entries[e].state = free then error "answer for an empty queue entry"; end;
  if entries[e].state = walking then
    -- its own walk goes on without an owner
    alias v: walkers[entries[e].walker] do
      assert v.owned & v.owner = e "walking entry without its walker";
      v.owned := false;
    end;
  end;
  entries[e].state := done;
  undefine entries[e].walker;
  entries[e].answer := a;
  entries[e].old_answer := old;
end;

function fault_answer(): answer_r;
var a: answer_r;
begin
  undefine a;
  a.status := fault;
  a.translation.valid := false;
  return a;
end;

function leaf_answer(t: translation_r): answer_r;
var a: answer_r;
begin
  a.status := translation;
  a.translation := t;
  return a;
end;

startstate
begin
  undefine outstanding;
  for p: port_t do
    for t: tag_t do outstanding[p][t].valid := false; end;
  end;
  budget := REQUEST_BUDGET;

  for c: context_t do
    enabled[c] := true;
    generation[c] := 0;
    acked[c] := 0;
  end;
  undefine software;
  software.state := software_idle;
  software.rounds := ROUND_BUDGET;

  undefine tlb_page;
  undefine tlb_block;
  for s: set_t do tlb_page[s].valid := false; end;
  for b: block_t do tlb_block[b].valid := false; end;
  undefine fill;
  fill.valid := false;

  undefine entries;
  for e: entry_t do entries[e].state := free; end;
  undefine walkers;
  for w: walker_t do
    walkers[w].state := idle;
    walkers[w].held := false;
    walkers[w].merges := 0;
    walkers[w].late_merges := 0;
  end;

  undefine pipe;
  pipe_count := 0;
  marks_cleared_sent := false;
  undefine engine;
  engine.state := engine_idle;
end;

-- L1 ports and arbiter

ruleset p: port_t; t: tag_t; c: context_t; g: page_t do
  rule "request granted"
    budget > 0 & !outstanding[p][t].valid & (p = 1 -> t = 0)
    & !stopped() & pipe_count < PIPE_DEPTH & port_load(p) < share(p)
  ==>
  var r: result_r;
  begin
    budget := budget - 1;
    outstanding[p][t].valid := true;
    outstanding[p][t].context := c;
    outstanding[p][t].page := g;
    undefine r;
    r.kind := new_lookup;
    r.request.port := p;
    r.request.tag := t;
    r.request.context := c;
    r.request.page := g;
    read_lookup(r, c, g);
    push_result(r);
  end;
end;

-- queue takes the pipeline's results

rule "lookup answered in the pipeline"
  pipe_count > 0 & pipe[0].kind = new_lookup & pipe[0].read != miss
==>
begin
  if pipe[0].read = hit then
    deliver(pipe[0].request, leaf_answer(pipe[0].hit));
  else
    deliver(pipe[0].request, fault_answer());
  end;
  pop_result();
end;

ruleset e: entry_t; w: walker_t do
  rule "miss merges with an open walk"
    pipe_count > 0 & pipe[0].kind = new_lookup & pipe[0].read = miss
    & entry_reusable(e) & open_walk(w, pipe[0].request)
  ==>
  begin
    allocate(e, pipe[0].request, merged);
    entries[e].walker := w;
    walkers[w].merges := walkers[w].merges + 1;
    pop_result();
  end;

  rule "miss takes a free walker"
    pipe_count > 0 & pipe[0].kind = new_lookup & pipe[0].read = miss
    & entry_reusable(e) & !any_open_walk(pipe[0].request)
    & walker_free(w) & !any_waiting()
  ==>
  begin
    allocate(e, pipe[0].request, walking);
    begin_walk(w, e);
    pop_result();
  end;
end;

ruleset e: entry_t do
  rule "miss waits"
    pipe_count > 0 & pipe[0].kind = new_lookup & pipe[0].read = miss
    & entry_reusable(e) & !any_open_walk(pipe[0].request)
    & (any_waiting() | forall w: walker_t do !walker_free(w) endforall)
  ==>
  begin
    allocate(e, pipe[0].request, waiting);
    pop_result();
  end;
end;

rule "miss without a free queue entry"
  pipe_count > 0 & pipe[0].kind = new_lookup & pipe[0].read = miss
  & forall e: entry_t do !entry_reusable(e) endforall
==>
begin
  error "miss with no free queue entry";
end;

ruleset w: walker_t do
  rule "replay returns"
    pipe_count > 0 & pipe[0].kind = replay_lookup
    & walkers[w].held & walkers[w].hold_entry = pipe[0].entry
  ==>
  var e: entry_t;
  begin
    e := pipe[0].entry;
    if entries[e].state != replaying & !restore_r2_replay_kept then
      walkers[w].held := false;
      undefine walkers[w].hold_entry;
    else
      if entries[e].state = free then
        -- faulty rule only: the entry comes back to life
        entries[e].rank := used_entries();
        entries[e].request := pipe[0].request;
      end;
      if pipe[0].read = miss & any_open_walk(pipe[0].request) then
        -- a replay that misses merges like a new miss and gives its walker back
        for v: walker_t do
          if open_walk(v, pipe[0].request) then
            entries[e].state := merged;
            entries[e].walker := v;
            walkers[v].merges := walkers[v].merges + 1;
          end;
        end;
        walkers[w].held := false;
        undefine walkers[w].hold_entry;
      elsif pipe[0].read = miss then
        begin_walk(w, e);
      else
        if pipe[0].read = hit then
          deliver(pipe[0].request, leaf_answer(pipe[0].hit));
        else
          deliver(pipe[0].request, fault_answer());
        end;
        walkers[w].held := false;
        undefine walkers[w].hold_entry;
        release(e);
      end;
    end;
    pop_result();
  end;
end;

-- standing replay rule

ruleset e: entry_t; w: walker_t do
  rule "oldest waiting entry replayed"
    !restore_r1_wake_at_walk_end & !stopped() & oldest_waiting(e) & walker_free(w)
    & pipe_count < PIPE_DEPTH
  ==>
  begin
    replay(e, w);
  end;
end;

-- answered entries drain to their ports

ruleset e: entry_t do
  rule "answer sent"
    entries[e].state = done
  ==>
  begin
    deliver(entries[e].request, entries[e].answer);
    release(e);
  end;
end;

-- walkers

ruleset w: walker_t do
  rule "merge reaches the walker"
    walkers[w].merges > 0
  ==>
  begin
    if walkers[w].state = idle then error "merge reached a walk that has ended"; end;
    walkers[w].merges := walkers[w].merges - 1;
  end;

  rule "merge reaches a walker after its walk ended"
    walkers[w].late_merges > 0
  ==>
  begin
    error "merge reached a walk that has ended";
  end;

  rule "leaf line captured"
    walkers[w].state = reading & enabled[walkers[w].context]
  ==>
  begin
    walkers[w].generation := generation[walkers[w].context];
    walkers[w].outcome := leaf_page;
    walkers[w].state := closed;
    walkers[w].open := restore_r4_merge_until_end;
  end;

  rule "leaf line captured, 64 KB fragment"
    walkers[w].state = reading & block_of(walkers[w].page) = 0 & enabled[walkers[w].context]
  ==>
  begin
    walkers[w].generation := generation[walkers[w].context];
    walkers[w].outcome := leaf_block;
    walkers[w].state := closed;
    walkers[w].open := restore_r4_merge_until_end;
  end;

  -- also the only outcome once the context is disabled, whose beat is dropped
  rule "line captured, invalid entry or bus error"
    walkers[w].state = reading
  ==>
  begin
    walkers[w].outcome := bad_entry;
    walkers[w].state := closed;
    walkers[w].open := restore_r4_merge_until_end;
  end;

  rule "walk ends"
    walkers[w].state = closed
    & (restore_r4_merge_until_end | walkers[w].merges = 0)
    & (walkers[w].outcome = bad_entry | walkers[w].marked | !fill.valid)
  ==>
  var t: translation_r;
      installs: boolean;
      owned: boolean;
      late: merge_count_t;
  begin
    installs := walkers[w].outcome != bad_entry & !walkers[w].marked;
    owned := walkers[w].owned;
    undefine t;
    t.valid := false;
    if walkers[w].outcome != bad_entry then
      t.valid := true;
      t.context := walkers[w].context;
      t.leaf_page := walkers[w].page;
      t.size := (walkers[w].outcome = leaf_block ? block_size : page_size);
      t.generation := walkers[w].generation;
    end;
    if installs then fill := t; end;

    for e: entry_t do
      alias x: entries[e] do
        if installs then
          -- range answer over the whole queue
          if x.state = waiting | x.state = replaying | x.state = walking | x.state = merged then
            if covers(t, x.request.context, x.request.page) then answer_entry(e, leaf_answer(t), false); end;
          end;
        elsif t.valid then
          -- a marked walk answers only its own entries
          if (x.state = walking | x.state = merged) then
            if x.walker = w & covers(t, x.request.context, x.request.page) then
              answer_entry(e, leaf_answer(t), true);
            end;
          end;
        else
          if x.state = walking then
            if x.walker = w then answer_entry(e, fault_answer(), false); end;
          end;
        end;
        if x.state = merged then
          if x.walker = w then
            x.state := waiting;
            undefine x.walker;
          end;
        end;
      end;
    end;
    if !t.valid & !owned & restore_ownerless_fault_sent then
      answer_entry(walkers[w].owner, fault_answer(), false);
    end;

    if walkers[w].marked
       & forall v: walker_t do v = w | !(walkers[v].state != idle & walkers[v].marked) endforall then
      marks_cleared_sent := true;
    end;
    late := walkers[w].merges;
    undefine walkers[w];
    walkers[w].state := idle;
    walkers[w].held := false;
    walkers[w].merges := 0;
    walkers[w].late_merges := late;
    if restore_r1_wake_at_walk_end & !stopped() & pipe_count < PIPE_DEPTH then
      for e: entry_t do
        if oldest_waiting(e) & !walkers[w].held then replay(e, w); end;
      end;
    end;
  end;
end;

-- fill unit

rule "fill written"
  fill.valid
==>
begin
  if fill.size = block_size then
    tlb_block[block_of(fill.leaf_page)] := fill;
  else
    tlb_page[page_set(fill.leaf_page)] := fill;
  end;
  undefine fill;
  fill.valid := false;
end;

-- invalidation engine

rule "software writes INVALIDATE"
  software.state = rewritten
==>
begin
  assert engine.state = engine_idle "invalidation while one is running";
  software.state := invalidating;
  engine.state := stopping;
  engine.context := software.context;
  engine.generation := generation[software.context];
  engine.marks_cleared := false;
end;

-- the mark reaches every walker at one edge
rule "pipeline empty, walks marked"
  engine.state = stopping & pipe_count = 0
==>
var marked: boolean;
begin
  marked := false;
  for w: walker_t do
    if walkers[w].state != idle then
      if walkers[w].context = engine.context then
        walkers[w].marked := true;
        walkers[w].open := false;
        marked := true;
      end;
    end;
  end;
  -- answers already in the queue were read from the old tables
  for e: entry_t do
    if entries[e].state = done then
      if entries[e].request.context = engine.context then entries[e].old_answer := true; end;
    end;
  end;
  engine.marks_cleared := !marked;
  engine.state := sweeping;
  engine.next_set := 0;
end;

rule "engine takes marks cleared"
  marks_cleared_sent
==>
begin
  if engine.state != sweeping & engine.state != finishing | engine.marks_cleared then
    error "marks cleared without marks";
  end;
  engine.marks_cleared := true;
  marks_cleared_sent := false;
end;

rule "sweep step"
  engine.state = sweeping & (!sweep_waits_for_fill | !fill.valid)
==>
begin
  alias s: engine.next_set do
    if tlb_page[s].valid then
      if tlb_page[s].context = engine.context then
        undefine tlb_page[s];
        tlb_page[s].valid := false;
      end;
    end;
    if tlb_block[s].valid then
      if tlb_block[s].context = engine.context then
        undefine tlb_block[s];
        tlb_block[s].valid := false;
      end;
    end;
    if s = 1 then
      engine.state := finishing;
      undefine engine.next_set;
    else
      s := s + 1;
    end;
  end;
end;

rule "invalidation acknowledged"
  engine.state = finishing & engine.marks_cleared
  & (!ack_waits_for_answers
     | forall e: entry_t do entries[e].state = done -> !entries[e].old_answer endforall)
==>
begin
  for e: entry_t do
    if entries[e].state = done then entries[e].old_answer := false; end;
  end;
  acked[engine.context] := engine.generation;
  undefine engine;
  engine.state := engine_idle;
  if software.disabled then enabled[software.context] := true; end;
  undefine software.context;
  undefine software.disabled;
  software.state := software_idle;
end;

-- software rewrites a context's tables, then invalidates it

ruleset c: context_t do
  rule "software disables a context and rewrites its tables"
    software.state = software_idle & software.rounds > 0
  ==>
  begin
    software.rounds := software.rounds - 1;
    software.context := c;
    software.disabled := true;
    enabled[c] := false;
    generation[c] := generation[c] + 1;
    software.state := rewritten;
  end;

  rule "software rewrites an enabled context's tables"
    software.state = software_idle & software.rounds > 0
  ==>
  begin
    software.rounds := software.rounds - 1;
    software.context := c;
    software.disabled := false;
    generation[c] := generation[c] + 1;
    software.state := rewritten;
  end;
end;

rule "all answered"
  budget = 0 & software.state = software_idle & engine.state = engine_idle
  & forall p: port_t do forall t: tag_t do !outstanding[p][t].valid endforall endforall
  & forall w: walker_t do walker_free(w) endforall
  & !fill.valid & pipe_count = 0
==>
begin
end;

-- ownership

invariant "walking entry owns its walker"
  forall e: entry_t do
    entries[e].state = walking ->
      (walkers[entries[e].walker].state != idle & walkers[entries[e].walker].owned
       & walkers[entries[e].walker].owner = e)
  endforall;

invariant "merged entry waits on a walk of its block"
  forall e: entry_t do
    entries[e].state = merged ->
      (walkers[entries[e].walker].state != idle
       & walkers[entries[e].walker].context = entries[e].request.context
       & block_of(walkers[entries[e].walker].page) = block_of(entries[e].request.page))
  endforall;

invariant "owned walk has its walking entry"
  forall w: walker_t do
    (walkers[w].state != idle & walkers[w].owned) ->
      (entries[walkers[w].owner].state = walking & entries[walkers[w].owner].walker = w)
  endforall;

invariant "replaying entry holds one walker"
  forall e: entry_t do
    entries[e].state = replaying ->
      exists w: walker_t do walkers[w].held & walkers[w].hold_entry = e endexists
  endforall;

invariant "at most one open walk for a context and 64 KB block"
  forall v: walker_t do forall w: walker_t do
    (v != w & walkers[v].state != idle & walkers[w].state != idle
     & walkers[v].open & walkers[w].open & !walkers[v].marked & !walkers[w].marked) ->
      !(walkers[v].context = walkers[w].context
        & block_of(walkers[v].page) = block_of(walkers[w].page))
  endforall endforall;

invariant "held walker does not walk"
  forall w: walker_t do walkers[w].held -> walkers[w].state = idle endforall;

-- data

invariant "no installed entry older than an acknowledged invalidation"
  forall s: set_t do
    (tlb_page[s].valid -> tlb_page[s].generation >= acked[tlb_page[s].context])
    & (tlb_block[s].valid -> tlb_block[s].generation >= acked[tlb_block[s].context])
  endforall;

-- progress

liveness "every request answered" forall p: port_t do forall t: tag_t do !outstanding[p][t].valid endforall endforall;
liveness "every invalidation acknowledged" engine.state = engine_idle;
