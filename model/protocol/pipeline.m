const
  REQUEST_BUDGET: 3;
  ROUND_BUDGET: 0;
  REPLAY_WAIT_BOUND: 2;

  -- plan rules from before the review, restored one at a time
  restore_r1_wake_at_walk_end: false;
  restore_r2_replay_kept: false;
  restore_r4_merge_until_end: false;
  restore_ownerless_fault_sent: false;

  -- rules this model added to the plan, switched off to show why
  fill_before_sweep: true;
  ack_waits_for_answers: true;
  replay_wins_at_answer_edge: true;
  merge_compare_bypass: true;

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
  wait_t: 0..REPLAY_WAIT_BOUND;

  size_t: enum { page_size, block_size };
  status_t: enum { translation, fault };
  outcome_t: enum { leaf_page, leaf_block, bad_entry };
  line_t: enum { no_line, table_line, leaf_page_line, leaf_block_line, bad_line };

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

  directory_r: record
    valid: boolean;
    generation: generation_t;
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

  walker_state_t: enum { idle, held, directory_read, leaf_read, stepping, finishing };

  walker_r: record
    state: walker_state_t;
    hold_entry: entry_t;
    context: context_t;
    page: page_t;
    open: boolean;
    marked: boolean;
    owned: boolean;
    owner: entry_t;
    outcome: outcome_t;
    generation: generation_t;
    line: line_t;
    filled: boolean;
  end;

  operation_t: enum { no_operation, lookup, replay };

  -- the check fields are registered at the third edge
  stage_r: record
    operation: operation_t;
    request: request_r;
    entry: entry_t;
    walker: walker_t;
    hit: translation_r;
    enabled: boolean;
    matched: boolean;
    match: walker_t;
  end;

  ingress_r: record
    valid: boolean;
    request: request_r;
  end;

  engine_state_t: enum { engine_idle, stopping, sweeping_tlb, sweeping_walk_cache, waiting_for_walks };
  engine_r: record
    state: engine_state_t;
    context: context_t;
    generation: generation_t;
    next_set: set_t;
  end;

  software_state_t: enum { software_idle, rewritten, invalidating, acknowledged };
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
  ingress: array[port_t] of ingress_r;
  budget: budget_t;

  enabled: array[context_t] of boolean;
  generation: array[context_t] of generation_t;
  acked: array[context_t] of generation_t;
  software: software_r;

  tlb_page: array[set_t] of translation_r;
  tlb_block: array[block_t] of translation_r;
  walk_cache: array[context_t] of directory_r;
  fill: translation_r;

  stage_read: stage_r;
  stage_compare: stage_r;
  entries: array[entry_t] of entry_r;
  walkers: array[walker_t] of walker_r;
  engine: engine_r;

  walk_ended: boolean;
  replay_wait: wait_t;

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

function tlb_lookup(c: context_t; p: page_t): translation_r;
var t: translation_r;
begin
  if covers(tlb_block[block_of(p)], c, p) then return tlb_block[block_of(p)]; end;
  if covers(tlb_page[page_set(p)], c, p) then return tlb_page[page_set(p)]; end;
  undefine t;
  t.valid := false;
  return t;
end;

-- conditions on the state before the edge

function stopped(): boolean;
begin
  return engine.state = stopping | engine.state = sweeping_tlb;
end;

function walk_busy(w: walker_t): boolean;
begin
  return walkers[w].state = directory_read | walkers[w].state = leaf_read
         | walkers[w].state = stepping | walkers[w].state = finishing;
end;

function walker_free(w: walker_t): boolean;
begin
  return walkers[w].state = idle;
end;

function any_walker_free(): boolean;
begin
  return exists w: walker_t do walker_free(w) endexists;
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

function port_has_done(p: port_t): boolean;
begin
  return exists e: entry_t do
           entries[e].state = done & entries[e].request.port = p
         endexists;
end;

function port_load(p: port_t): 0..5;
var n: 0..5;
begin
  n := 0;
  for e: entry_t do
    if entries[e].state != free then
      if entries[e].request.port = p then n := n + 1; end;
    end;
  end;
  if stage_read.operation = lookup then
    if stage_read.request.port = p then n := n + 1; end;
  end;
  if stage_compare.operation = lookup then
    if stage_compare.request.port = p then n := n + 1; end;
  end;
  return n;
end;

function open_walk(w: walker_t; r: request_r): boolean;
begin
  return walk_busy(w) & walkers[w].open & !walkers[w].marked
         & walkers[w].context = r.context & block_of(walkers[w].page) = block_of(r.page);
end;

function any_open_walk(r: request_r): boolean;
begin
  return exists w: walker_t do open_walk(w, r) endexists;
end;

function wants_fill(w: walker_t): boolean;
begin
  return walkers[w].state = stepping & walkers[w].outcome != bad_entry & !walkers[w].marked;
end;

function leaves_step(w: walker_t; handover: walker_t): boolean;
begin
  if walkers[w].state != stepping then return false; end;
  if !wants_fill(w) then return true; end;
  return !fill.valid & w = handover;
end;

function port_eligible(p: port_t): boolean;
begin
  return ingress[p].valid & !stopped() & !port_has_done(p) & port_load(p) < share(p);
end;

function replay_candidate(e: entry_t): boolean;
begin
  return oldest_waiting(e) & !stopped() & any_walker_free()
         & !port_has_done(entries[e].request.port)
         & (!restore_r1_wake_at_walk_end | walk_ended);
end;

function arbiter_takes_fill(): boolean;
begin
  return fill.valid & (fill_before_sweep | engine.state != sweeping_tlb);
end;

function arbiter_takes_sweep(): boolean;
begin
  return engine.state = sweeping_tlb & !arbiter_takes_fill();
end;

function ends_now(w: walker_t): boolean;
begin
  if walkers[w].state != finishing then return false; end;
  if !walkers[w].filled then return true; end;
  return arbiter_takes_fill();
end;

function arbiter_takes_replay(): boolean;
begin
  return !arbiter_takes_fill() & !arbiter_takes_sweep()
         & exists e: entry_t do replay_candidate(e) endexists;
end;

function arbiter_takes_lookup(): boolean;
begin
  return !arbiter_takes_fill() & !arbiter_takes_sweep() & !arbiter_takes_replay()
         & exists p: port_t do port_eligible(p) endexists;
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

function walk_translation(w: walker_r): translation_r;
var t: translation_r;
begin
  undefine t;
  t.valid := false;
  if w.state = finishing then t.valid := w.outcome != bad_entry; end;
  if t.valid then
    t.context := w.context;
    t.leaf_page := w.page;
    t.size := (w.outcome = leaf_block ? block_size : page_size);
    t.generation := w.generation;
  end;
  return t;
end;

procedure start_walk(w: walker_t; e: entry_t; r: request_r; d: directory_r; enable: boolean);
begin
  walkers[w].context := r.context;
  walkers[w].page := r.page;
  walkers[w].open := true;
  walkers[w].marked := false;
  walkers[w].owned := true;
  walkers[w].owner := e;
  walkers[w].filled := false;
  undefine walkers[w].hold_entry;
  undefine walkers[w].outcome;
  undefine walkers[w].generation;
  walkers[w].line := no_line;
  if !enable then
    -- the context fell disabled after the lookup's check: abort, taking no merge
    walkers[w].outcome := bad_entry;
    walkers[w].state := stepping;
    walkers[w].open := restore_r4_merge_until_end;
    undefine walkers[w].line;
  elsif d.valid then
    walkers[w].generation := d.generation;
    walkers[w].state := leaf_read;
  else
    walkers[w].state := directory_read;
  end;
end;

procedure make_idle(w: walker_t);
begin
  undefine walkers[w];
  walkers[w].state := idle;
end;

startstate
begin
  undefine outstanding;
  undefine ingress;
  for p: port_t do
    for t: tag_t do outstanding[p][t].valid := false; end;
    ingress[p].valid := false;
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
  undefine walk_cache;
  for s: set_t do tlb_page[s].valid := false; end;
  for b: block_t do tlb_block[b].valid := false; end;
  for c: context_t do walk_cache[c].valid := false; end;
  undefine fill;
  fill.valid := false;

  undefine stage_read;
  stage_read.operation := no_operation;
  undefine stage_compare;
  stage_compare.operation := no_operation;
  undefine entries;
  for e: entry_t do entries[e].state := free; end;
  undefine walkers;
  for w: walker_t do walkers[w].state := idle; end;
  undefine engine;
  engine.state := engine_idle;

  walk_ended := false;
  replay_wait := 0;
end;

-- environment: L1 ports, memory and software, between two edges

ruleset p: port_t; t: tag_t; c: context_t; g: page_t do
  rule "L1 request into the ingress register"
    budget > 0 & !ingress[p].valid & !outstanding[p][t].valid & (p = 1 -> t = 0)
  ==>
  begin
    budget := budget - 1;
    outstanding[p][t].valid := true;
    outstanding[p][t].context := c;
    outstanding[p][t].page := g;
    ingress[p].valid := true;
    ingress[p].request.port := p;
    ingress[p].request.tag := t;
    ingress[p].request.context := c;
    ingress[p].request.page := g;
  end;
end;

ruleset w: walker_t; l: line_t do
  rule "read data returns"
    l != no_line
    & ((walkers[w].state = directory_read & (l = table_line | l = bad_line))
       | (walkers[w].state = leaf_read
          & (l = leaf_page_line | l = bad_line
             | (l = leaf_block_line & block_of(walkers[w].page) = 0))))
    & walkers[w].line = no_line
  ==>
  begin
    walkers[w].line := l;
  end;
end;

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

rule "software writes INVALIDATE"
  software.state = rewritten
==>
begin
  software.state := invalidating;
end;

rule "software takes the acknowledge"
  software.state = acknowledged
==>
begin
  if software.disabled then enabled[software.context] := true; end;
  undefine software.context;
  undefine software.disabled;
  software.state := software_idle;
end;

-- one core_clk edge

-- free entries and idle walkers hold no data, so taking the first one found loses no case
ruleset handover: walker_t; chosen_port: port_t do
  rule "clock edge"
    (wants_fill(handover) | forall w: walker_t do !wants_fill(w) endforall)
    & (port_eligible(chosen_port) | (chosen_port = 0 & forall p: port_t do !port_eligible(p) endforall))
  ==>
  var
    before_entries: array[entry_t] of entry_r;
    before_walkers: array[walker_t] of walker_r;
    before_read: stage_r;
    before_compare: stage_r;
    before_fill: translation_r;
    before_engine: engine_r;
    before_ingress: array[port_t] of ingress_r;
    before_walk_cache: array[context_t] of directory_r;
    before_tlb_page: array[set_t] of translation_r;
    before_tlb_block: array[block_t] of translation_r;
    slot: entry_t;
    pick: walker_t;
    take_fill: boolean;
    take_sweep: boolean;
    take_replay: boolean;
    take_lookup: boolean;
    replay_entry: entry_t;
    replay_due: boolean;
    can_start: boolean;
    read_matched: boolean;
    read_match: walker_t;
    steps: array[walker_t] of boolean;
    ends: array[walker_t] of boolean;
    installs: array[walker_t] of boolean;
    walks: array[walker_t] of translation_r;
    answered: array[entry_t] of boolean;
    answers: array[entry_t] of answer_r;
    old: array[entry_t] of boolean;
    freed: array[entry_t] of boolean;
    allocated: array[entry_t] of boolean;
    responded: array[port_t] of boolean;
    starts: array[walker_t] of boolean;
    start_request: array[walker_t] of request_r;
    start_entry: array[walker_t] of entry_t;
    oldest: entry_t;
    ranks: array[entry_t] of 0..3;
    n: 0..3;
    ended_now: boolean;
    marked_left: boolean;
    old_left: boolean;
  begin
    -- decisions, all taken on the state before the edge
    before_entries := entries;
    before_walkers := walkers;
    before_read := stage_read;
    before_compare := stage_compare;
    before_fill := fill;
    before_engine := engine;
    before_ingress := ingress;
    before_walk_cache := walk_cache;
    before_tlb_page := tlb_page;
    before_tlb_block := tlb_block;

    undefine slot;
    for e: entry_t do
      if entries[e].state = free then slot := e; end;
    end;
    undefine pick;
    for w: walker_t do
      if walker_free(w) then pick := w; end;
    end;

    take_fill := arbiter_takes_fill();
    take_sweep := arbiter_takes_sweep();
    take_replay := arbiter_takes_replay();
    take_lookup := arbiter_takes_lookup();
    undefine replay_entry;
    for e: entry_t do
      if replay_candidate(e) then replay_entry := e; end;
    end;
    replay_due := any_waiting() & any_walker_free() & !stopped();

    -- order
    if take_replay then
      assert forall e: entry_t do
               entries[e].state = waiting -> entries[replay_entry].rank <= entries[e].rank
             endforall "replay of an entry that is not the oldest waiting";
    end;
    -- a new miss takes a walker only when no entry waits
    can_start := any_walker_free() & !any_waiting();
    if before_compare.operation = lookup
       | (before_compare.operation = replay & entries[before_compare.entry].state = replaying) then
      if before_compare.enabled & !before_compare.hit.valid & !before_compare.matched then
        assert !any_open_walk(before_compare.request) "miss missed an open walk of its block";
      end;
    end;

    -- the lookup check of the operation that reaches the third edge
    read_matched := false;
    undefine read_match;
    if before_read.operation != no_operation then
      for w: walker_t do
        if open_walk(w, before_read.request) then
          read_matched := true;
          read_match := w;
        end;
      end;
    end;

    for w: walker_t do
      steps[w] := leaves_step(w, handover);
      ends[w] := ends_now(w);
      installs[w] := ends[w] & walkers[w].filled & !walkers[w].marked;
      walks[w] := walk_translation(walkers[w]);
      starts[w] := false;
      undefine start_request[w];
      undefine start_entry[w];
    end;
    for e: entry_t do
      answered[e] := false;
      undefine answers[e];
      old[e] := false;
      freed[e] := false;
      allocated[e] := false;
    end;
    for p: port_t do responded[p] := false; end;

    -- answers of the walks that end at this edge
    for w: walker_t do
      if installs[w] then
        for e: entry_t do
          alias x: before_entries[e] do
            if x.state = waiting | x.state = replaying | x.state = walking | x.state = merged then
              if covers(walks[w], x.request.context, x.request.page) then
                -- the replay at its fourth edge keeps its own result
                if !(replay_wins_at_answer_edge & x.state = replaying
                     & before_compare.operation = replay & before_compare.entry = e) then
                  answered[e] := true;
                  answers[e] := leaf_answer(walks[w]);
                end;
              end;
            end;
          end;
        end;
      end;
    end;
    for w: walker_t do
      if ends[w] & walks[w].valid & walkers[w].marked then
        -- a marked walk answers only its own entries, from the old tables
        for e: entry_t do
          alias x: before_entries[e] do
            if x.state = walking | x.state = merged then
              if x.walker = w & !answered[e] & covers(walks[w], x.request.context, x.request.page) then
                answered[e] := true;
                answers[e] := leaf_answer(walks[w]);
                old[e] := true;
              end;
            end;
          end;
        end;
      end;
    end;
    for w: walker_t do
      if ends[w] & !walks[w].valid then
        alias o: before_walkers[w].owner do
          if before_walkers[w].owned then
            if !answered[o] then
              answered[o] := true;
              answers[o] := fault_answer();
            end;
          elsif restore_ownerless_fault_sent then
            if before_entries[o].state = done | before_entries[o].state = free | answered[o] then
              error "second answer to one request";
            end;
            answered[o] := true;
            answers[o] := fault_answer();
          end;
        end;
      end;
    end;

    -- walk ends
    for e: entry_t do
      alias x: entries[e] do
        if answered[e] then
          if x.state = walking then
            if !ends[x.walker] then walkers[x.walker].owned := false; end;
          end;
          x.state := done;
          undefine x.walker;
          x.answer := answers[e];
          x.old_answer := old[e];
        elsif x.state = merged then
          if ends[x.walker] then
            x.state := waiting;
            undefine x.walker;
          end;
        end;
      end;
    end;
    ended_now := false;
    for w: walker_t do
      if ends[w] then
        make_idle(w);
        ended_now := true;
      end;
    end;

    -- walk step: a leaf goes to the fill unit, anything else to the end
    for w: walker_t do
      if steps[w] then
        if wants_fill(w) then
          fill.valid := true;
          fill.context := walkers[w].context;
          fill.leaf_page := walkers[w].page;
          fill.size := (walkers[w].outcome = leaf_block ? block_size : page_size);
          fill.generation := walkers[w].generation;
          walkers[w].filled := true;
        end;
        walkers[w].state := finishing;
      end;
    end;

    -- fourth edge
    alias s: before_compare do
      if s.operation = lookup then
        if !s.enabled then
          deliver(s.request, fault_answer());
          responded[s.request.port] := true;
        elsif s.hit.valid then
          deliver(s.request, leaf_answer(s.hit));
          responded[s.request.port] := true;
        else
          if isundefined(slot) then error "miss with no free queue entry"; end;
          entries[slot].request := s.request;
          allocated[slot] := true;
          if s.matched then
            entries[slot].state := merged;
            entries[slot].walker := s.match;
          elsif can_start then
            starts[pick] := true;
            start_request[pick] := s.request;
            start_entry[pick] := slot;
            entries[slot].state := walking;
            entries[slot].walker := pick;
          else
            entries[slot].state := waiting;
          end;
        end;
      elsif s.operation = replay then
        if before_entries[s.entry].state != replaying & !restore_r2_replay_kept then
          make_idle(s.walker);
        elsif answered[s.entry] & !restore_r2_replay_kept then
          -- reached only when the walk end does not leave this entry to its replay
          error "walk answered an entry at its replay's fourth edge";
        elsif !s.enabled | s.hit.valid then
          if s.enabled then
            deliver(s.request, leaf_answer(s.hit));
          else
            deliver(s.request, fault_answer());
          end;
          responded[s.request.port] := true;
          make_idle(s.walker);
          if entries[s.entry].state != free then freed[s.entry] := true; end;
        else
          if entries[s.entry].state = done then
            error "walk started for an answered request";
          end;
          if entries[s.entry].state = free then
            -- faulty rule only: the entry comes back to life
            entries[s.entry].request := s.request;
            allocated[s.entry] := true;
          end;
          if s.matched then
            make_idle(s.walker);
            entries[s.entry].state := merged;
            entries[s.entry].walker := s.match;
          else
            starts[s.walker] := true;
            start_request[s.walker] := s.request;
            start_entry[s.walker] := s.entry;
            entries[s.entry].state := walking;
            entries[s.entry].walker := s.walker;
          end;
        end;
      end;
    end;

    -- third edge: the lookup check registers the enable and the open walk of the block
    stage_compare := before_read;
    if before_read.operation != no_operation then
      stage_compare.enabled := enabled[before_read.request.context];
      stage_compare.matched := read_matched;
      undefine stage_compare.match;
      if read_matched then stage_compare.match := read_match; end;
      -- a walk that the operation ahead starts at this edge
      for w: walker_t do
        if starts[w] & merge_compare_bypass then
          if start_request[w].context = before_read.request.context
             & block_of(start_request[w].page) = block_of(before_read.request.page) then
            stage_compare.matched := true;
            stage_compare.match := w;
          end;
        end;
      end;
    end;

    -- arbiter grant for the cycle that this edge ends
    undefine stage_read;
    stage_read.operation := no_operation;
    if take_fill then
      if before_fill.size = block_size then
        tlb_block[block_of(before_fill.leaf_page)] := before_fill;
      else
        tlb_page[page_set(before_fill.leaf_page)] := before_fill;
      end;
      undefine fill;
      fill.valid := false;
    elsif take_sweep then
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
          engine.state := sweeping_walk_cache;
          undefine engine.next_set;
        else
          s := s + 1;
        end;
      end;
    elsif take_replay then
      walkers[pick].state := held;
      walkers[pick].hold_entry := replay_entry;
      -- an answer at this edge wins over the replay, which is dropped later
      if !answered[replay_entry] then
        entries[replay_entry].state := replaying;
      end;
      stage_read.operation := replay;
      stage_read.request := before_entries[replay_entry].request;
      stage_read.entry := replay_entry;
      stage_read.walker := pick;
      stage_read.hit := tlb_lookup(stage_read.request.context, stage_read.request.page);
    elsif take_lookup then
      stage_read.operation := lookup;
      stage_read.request := before_ingress[chosen_port].request;
      stage_read.hit := tlb_lookup(stage_read.request.context, stage_read.request.page);
      undefine ingress[chosen_port];
      ingress[chosen_port].valid := false;
    end;

    -- answered entries drain in a cycle without a response from the pipeline
    for p: port_t do
      if !responded[p] then
        n := 3;
        for e: entry_t do
          if before_entries[e].state = done & before_entries[e].request.port = p then
            if n = 3 then
              n := before_entries[e].rank;
              oldest := e;
            elsif before_entries[e].rank < n then
              n := before_entries[e].rank;
              oldest := e;
            end;
          end;
        end;
        if n != 3 then
          deliver(before_entries[oldest].request, before_entries[oldest].answer);
          freed[oldest] := true;
        end;
      end;
    end;

    -- read data captured; a beat of a disabled context is dropped and ends the walk
    for w: walker_t do
      alias v: walkers[w] do
        if (v.state = directory_read | v.state = leaf_read) then
          if v.line != no_line then
            if !enabled[v.context] | v.line = bad_line then
              v.outcome := bad_entry;
              v.state := stepping;
              v.open := restore_r4_merge_until_end;
            elsif v.line = table_line then
              v.generation := generation[v.context];
              if !v.marked then
                walk_cache[v.context].valid := true;
                walk_cache[v.context].generation := v.generation;
              end;
              v.state := leaf_read;
            else
              v.outcome := (v.line = leaf_block_line ? leaf_block : leaf_page);
              v.state := stepping;
              v.open := restore_r4_merge_until_end;
            end;
            if v.state = leaf_read then v.line := no_line; else undefine v.line; end;
          end;
        end;
      end;
    end;

    -- walks that start at this edge probe the walk cache
    for w: walker_t do
      if starts[w] then
        start_walk(w, start_entry[w], start_request[w], before_walk_cache[start_request[w].context],
                   enabled[start_request[w].context]);
      end;
    end;

    -- invalidation engine
    switch before_engine.state
    case engine_idle:
      if software.state = invalidating then
        engine.state := stopping;
        engine.context := software.context;
        engine.generation := generation[software.context];
      end;
    case stopping:
      if before_read.operation = no_operation & before_compare.operation = no_operation then
        for w: walker_t do
          if walk_busy(w) then
            if walkers[w].context = engine.context then walkers[w].marked := true; end;
          end;
        end;
        -- answers already in the queue were read from the old tables
        for e: entry_t do
          if entries[e].state = done then
            if entries[e].request.context = engine.context then entries[e].old_answer := true; end;
          end;
        end;
        engine.state := sweeping_tlb;
        engine.next_set := 0;
      end;
    case sweeping_walk_cache:
      if walk_cache[engine.context].valid then
        undefine walk_cache[engine.context];
        walk_cache[engine.context].valid := false;
      end;
      engine.state := waiting_for_walks;
    case waiting_for_walks:
      marked_left := exists w: walker_t do
                       (before_walkers[w].state = directory_read | before_walkers[w].state = leaf_read
                        | before_walkers[w].state = stepping | before_walkers[w].state = finishing)
                       & before_walkers[w].marked
                     endexists;
      old_left := exists e: entry_t do
                    before_entries[e].state = done & before_entries[e].old_answer
                  endexists;
      if !marked_left & (!ack_waits_for_answers | !old_left) then
        acked[engine.context] := engine.generation;
        undefine engine;
        engine.state := engine_idle;
        software.state := acknowledged;
        for e: entry_t do
          if entries[e].state = done then entries[e].old_answer := false; end;
        end;
      end;
    else
    end;

    -- replay progress
    if replay_due & !take_replay then
      if replay_wait = REPLAY_WAIT_BOUND then
        error "waiting entry not replayed within the bound";
      end;
      replay_wait := replay_wait + 1;
    else
      replay_wait := 0;
    end;
    walk_ended := ended_now;

    -- free and renumber the queue, oldest first
    for e: entry_t do
      if freed[e] then
        undefine entries[e];
        entries[e].state := free;
      end;
    end;
    for e: entry_t do
      if entries[e].state = free | allocated[e] then
        ranks[e] := 3;
      else
        ranks[e] := before_entries[e].rank;
      end;
    end;
    for e: entry_t do
      if entries[e].state != free then
        n := 0;
        for f: entry_t do
          if entries[f].state != free & f != e then
            if ranks[f] < ranks[e] then n := n + 1; end;
          end;
        end;
        entries[e].rank := n;
        if entries[e].state != done then undefine entries[e].old_answer; end;
      end;
    end;

    -- an edge that changes nothing while work is left and no read is out is a deadlock
    if entries = before_entries & walkers = before_walkers & stage_read = before_read
       & stage_compare = before_compare & fill = before_fill & engine = before_engine
       & ingress = before_ingress & walk_cache = before_walk_cache
       & tlb_page = before_tlb_page & tlb_block = before_tlb_block
       & forall w: walker_t do walkers[w].state != directory_read & walkers[w].state != leaf_read endforall
       & (exists e: entry_t do entries[e].state != free endexists
          | exists p: port_t do ingress[p].valid endexists
          | engine.state != engine_idle | fill.valid) then
      error "deadlock";
    end;
  end;
end;

-- ownership

invariant "walking entry owns its walker"
  forall e: entry_t do
    entries[e].state = walking ->
      (walk_busy(entries[e].walker) & walkers[entries[e].walker].owned
       & walkers[entries[e].walker].owner = e)
  endforall;

invariant "merged entry waits on a walk of its block"
  forall e: entry_t do
    entries[e].state = merged ->
      (walk_busy(entries[e].walker)
       & walkers[entries[e].walker].context = entries[e].request.context
       & block_of(walkers[entries[e].walker].page) = block_of(entries[e].request.page))
  endforall;

invariant "owned walk has its walking entry"
  forall w: walker_t do
    (walk_busy(w) & walkers[w].owned) ->
      (entries[walkers[w].owner].state = walking & entries[walkers[w].owner].walker = w)
  endforall;

invariant "replaying entry has its replay in the pipeline"
  forall e: entry_t do
    entries[e].state = replaying ->
      ((stage_read.operation = replay & stage_read.entry = e)
       | (stage_compare.operation = replay & stage_compare.entry = e))
  endforall;

invariant "held walker has exactly one replay in the pipeline"
  forall w: walker_t do
    walkers[w].state = held ->
      ((stage_read.operation = replay & stage_read.walker = w)
       != (stage_compare.operation = replay & stage_compare.walker = w))
  endforall;

-- the pipeline is short enough that a replay never meets its entry reused
invariant "replay refers to its own entry"
  (stage_read.operation = replay ->
     (entries[stage_read.entry].state = replaying | entries[stage_read.entry].state = done))
  & (stage_compare.operation = replay ->
       (entries[stage_compare.entry].state = replaying | entries[stage_compare.entry].state = done
        | entries[stage_compare.entry].state = free));

invariant "at most one open walk for a context and 64 KB block"
  forall v: walker_t do forall w: walker_t do
    (v != w & walk_busy(v) & walk_busy(w) & walkers[v].open & walkers[w].open
     & !walkers[v].marked & !walkers[w].marked) ->
      !(walkers[v].context = walkers[w].context
        & block_of(walkers[v].page) = block_of(walkers[w].page))
  endforall endforall;

invariant "fill unit holds the leaf of one finishing walk"
  fill.valid = exists w: walker_t do walkers[w].state = finishing & walkers[w].filled endexists
  & forall v: walker_t do forall w: walker_t do
      (v != w & walkers[v].state = finishing & walkers[w].state = finishing) ->
        !(walkers[v].filled & walkers[w].filled)
    endforall endforall;

invariant "port within its share"
  forall p: port_t do port_load(p) <= share(p) endforall;

-- data

invariant "no installed entry older than an acknowledged invalidation"
  forall s: set_t do
    (tlb_page[s].valid -> tlb_page[s].generation >= acked[tlb_page[s].context])
    & (tlb_block[s].valid -> tlb_block[s].generation >= acked[tlb_block[s].context])
  endforall
  & forall c: context_t do
      walk_cache[c].valid -> walk_cache[c].generation >= acked[c]
    endforall;

-- progress

liveness "every request answered" forall p: port_t do forall t: tag_t do !outstanding[p][t].valid endforall endforall;
liveness "every invalidation acknowledged" engine.state = engine_idle;
