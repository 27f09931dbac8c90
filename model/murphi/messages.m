-- Reassembly rules of reasm_ctx as messages, at collision size

const
  -- rule switches
  FIX_FALSE_LAST: true;
  FIX_TRIGGER_DROP: true;
  FIX_QUEUED: true;
  FIX_DROP_ROOM: true;

  -- late overlap rule, true in the ECO build
  ECO_OVERLAP: false;

  -- sizes
  KEYS: 3;
  WAYS: 2;
  HOLES: 2;
  LAST_UNIT: 4;
  MAX_LENGTH: 2;
  CELLS: 3;
  DESCS: 2;

  -- queue depths
  FRAG_DEPTH: 2;
  DONE_DEPTH: WAYS;
  DROP_DEPTH: 2;
  CHAIN_DEPTH: 2;
  JOB_DEPTH: 2;
  DESC_DEPTH: 2;

type
  key_t: scalarset(KEYS);
  cell_t: scalarset(CELLS);
  desc_t: scalarset(DESCS);
  way_t: 0..WAYS-1;
  rank_t: 0..DONE_DEPTH+JOB_DEPTH;
  unit_t: 0..LAST_UNIT;
  length_t: 1..MAX_LENGTH;
  total_t: 0..LAST_UNIT+1;
  hole_index_t: 0..HOLES-1;
  hole_count_t: 0..HOLES;
  kind_t: enum { COMPLETE, DROP_DATAGRAM, DROP_FRAGMENT };

  frag_r: record
    key: key_t;
    offset: unit_t;
    length: length_t;
    mf: boolean;
    bad: boolean;
    cell: cell_t;
  end;

  -- pred undefined: no descriptor before the hole
  hole_r: record
    first: unit_t;
    last: unit_t;
    pred: desc_t;
  end;

  hole_list_t: array [0..HOLES] of hole_r;

  context_r: record
    valid: boolean;
    queued: boolean;
    last_seen: boolean;
    key: key_t;
    holes: hole_count_t;
    hole: array [hole_index_t] of hole_r;
    head: desc_t;
    total: total_t;
  end;

  -- key is the datagram of the fragment, kept for the walker's check, and
  -- closer marks a fragment that filled a hole before the final one, kept
  -- for a cover
  desc_r: record
    used: boolean;
    next: desc_t;
    offset: unit_t;
    length: length_t;
    cell: cell_t;
    key: key_t;
    closer: boolean;
  end;

  -- kind is the decision that queued the context and rank the number of
  -- context jobs queued before it, both kept for checks
  done_r: record
    way: way_t;
    kind: kind_t;
    rank: rank_t;
  end;

  seen_t: enum { ANY_DATA, SAME_RANGE, CLOSER, LAST_FRAGMENT };

  -- head is the next descriptor to send, single a one-fragment drop
  chain_r: record
    single: boolean;
    head: desc_t;
    cell: cell_t;
  end;

  job_r: record
    kind: kind_t;
    key: key_t;
    total: total_t;
    rank: rank_t;
  end;

  out_r: record
    last: boolean;
    cell: cell_t;
    offset: unit_t;
    length: length_t;
    key: key_t;
  end;

  walker_r: record
    active: boolean;
    kind: kind_t;
    key: key_t;
    total: total_t;
    covered: total_t;
  end;

var
  cell_free: array [cell_t] of boolean;

  frag_count: 0..FRAG_DEPTH;
  frag_queue: array [0..FRAG_DEPTH-1] of frag_r;

  ctx: array [way_t] of context_r;
  desc: array [desc_t] of desc_r;

  done_count: 0..DONE_DEPTH;
  done_queue: array [0..DONE_DEPTH-1] of done_r;
  drop_count: 0..DROP_DEPTH;
  drop_queue: array [0..DROP_DEPTH-1] of cell_t;

  chain_count: 0..CHAIN_DEPTH;
  chain_queue: array [0..CHAIN_DEPTH-1] of chain_r;

  job_count: 0..JOB_DEPTH;
  job_queue: array [0..JOB_DEPTH-1] of job_r;
  out_count: 0..DESC_DEPTH;
  out_queue: array [0..DESC_DEPTH-1] of out_r;

  walker: walker_r;

-- Queues

function context_jobs(): rank_t;
var n: rank_t;
begin
  n := done_count;
  for i := 0 to JOB_DEPTH-1 do
    if i < job_count then
      if job_queue[i].kind != DROP_FRAGMENT then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

procedure push_done(w: way_t; kind: kind_t);
begin
  if done_count = DONE_DEPTH then
    error "completion queue overflow";
  end;
  done_queue[done_count].way := w;
  done_queue[done_count].kind := kind;
  done_queue[done_count].rank := context_jobs();
  done_count := done_count + 1;
end;

procedure push_drop(c: cell_t);
begin
  if drop_count = DROP_DEPTH then
    error "drop queue overflow";
  end;
  drop_queue[drop_count] := c;
  drop_count := drop_count + 1;
end;

procedure pop_frag();
begin
  for i := 0 to FRAG_DEPTH-1 do
    if i + 1 < frag_count then
      frag_queue[i] := frag_queue[i+1];
    else
      undefine frag_queue[i];
    end;
  end;
  frag_count := frag_count - 1;
end;

procedure pop_done();
begin
  for i := 0 to DONE_DEPTH-1 do
    if i + 1 < done_count then
      done_queue[i] := done_queue[i+1];
    else
      undefine done_queue[i];
    end;
  end;
  done_count := done_count - 1;
end;

procedure pop_drop();
begin
  for i := 0 to DROP_DEPTH-1 do
    if i + 1 < drop_count then
      drop_queue[i] := drop_queue[i+1];
    else
      undefine drop_queue[i];
    end;
  end;
  drop_count := drop_count - 1;
end;

procedure pop_chain();
begin
  for i := 0 to CHAIN_DEPTH-1 do
    if i + 1 < chain_count then
      chain_queue[i] := chain_queue[i+1];
    else
      undefine chain_queue[i];
    end;
  end;
  chain_count := chain_count - 1;
end;

procedure pop_job();
begin
  for i := 0 to JOB_DEPTH-1 do
    if i + 1 < job_count then
      job_queue[i] := job_queue[i+1];
    else
      undefine job_queue[i];
    end;
  end;
  job_count := job_count - 1;
end;

procedure pop_out();
begin
  for i := 0 to DESC_DEPTH-1 do
    if i + 1 < out_count then
      out_queue[i] := out_queue[i+1];
    else
      undefine out_queue[i];
    end;
  end;
  out_count := out_count - 1;
end;

-- Context state

-- Without the queued flag a context is skipped only once no hole is left.
function skipped(c: context_r): boolean;
begin
  if FIX_QUEUED then
    return c.queued;
  end;
  return c.holes = 0;
end;

function descriptor_left(): boolean;
begin
  return exists d: desc_t do !desc[d].used end;
end;

-- Units first to stop against the descriptors on a context's chain, without
-- the hole list
function chain_touches(c: context_r; first: unit_t; stop: unit_t; which: seen_t): boolean;
var
  p: desc_t;
  more: boolean;
  touched: boolean;
begin
  undefine p;
  if !isundefined(c.head) then
    p := c.head;
  end;
  more := !isundefined(p);
  while more do
    touched := desc[p].offset <= stop & first < desc[p].offset + desc[p].length;
    if which = SAME_RANGE then
      touched := desc[p].offset = first & desc[p].offset + desc[p].length = stop + 1;
    elsif which = CLOSER then
      touched := touched & desc[p].closer;
    elsif which = LAST_FRAGMENT then
      touched := touched & c.last_seen & desc[p].offset + desc[p].length = c.total;
    end;
    if touched then
      return true;
    end;
    if isundefined(desc[p].next) then
      more := false;
    else
      p := desc[p].next;
    end;
  end;
  return false;
end;

function hole_touched(c: context_r; first: unit_t; stop: unit_t): boolean;
begin
  for i := 0 to HOLES-1 do
    if i < c.holes then
      if c.hole[i].first <= stop & first <= c.hole[i].last then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Merge of one fragment

procedure merge(f: frag_r; d: desc_t);
var
  hit: boolean;
  found: boolean;
  inside: boolean;
  w: way_t;
  h: hole_index_t;
  c: context_r;
  list: hole_list_t;
  n: 0..HOLES+1;
  stop: unit_t;
  pred: desc_t;
begin
  -- bad frame
  if f.bad then
    cover "short frame dropped" true;
    push_drop(f.cell);
    return;
  end;

  -- lookup
  hit := false;
  for i: way_t do
    if !hit & ctx[i].valid then
      if !skipped(ctx[i]) & ctx[i].key = f.key then
        hit := true;
        w := i;
      end;
    end;
  end;

  -- new context
  if hit then
    c := ctx[w];
  else
    found := false;
    for i: way_t do
      if !found & !ctx[i].valid then
        found := true;
        w := i;
      end;
    end;
    if !found then
      cover "table_full" true;
      push_drop(f.cell);
      return;
    end;
    undefine c;
    c.valid := true;
    c.queued := false;
    c.last_seen := false;
    c.key := f.key;
    c.holes := 1;
    c.hole[0].first := 0;
    c.hole[0].last := LAST_UNIT;
  end;

  -- hole that holds the fragment
  stop := f.offset + f.length - 1;
  found := false;
  for i := 0 to HOLES-1 do
    if !found & i < c.holes then
      if c.hole[i].first <= f.offset & stop <= c.hole[i].last then
        found := true;
        h := i;
      end;
    end;
  end;

  -- A fragment lies in no hole exactly when it touches received data or runs
  -- past a received end.
  if found = (chain_touches(c, f.offset, stop, ANY_DATA) | c.last_seen & stop >= c.total) then
    error "hole list differs from the received data";
  end;

  -- overlap rule of the ECO build, ahead of rule 1
  if !found then
    cover "partial overlap" hole_touched(c, f.offset, stop);
    cover "exact duplicate" chain_touches(c, f.offset, stop, SAME_RANGE);
    cover "overlap with a fragment that closed a hole"
      chain_touches(c, f.offset, stop, CLOSER);
    cover "overlap with the last fragment"
      chain_touches(c, f.offset, stop, LAST_FRAGMENT);
    cover "fragment wholly past a received end" c.last_seen & f.offset >= c.total;
  end;
  if ECO_OVERLAP & !found then
    if !hit then
      error "a new context overlaps";
    end;
    ctx[w].queued := true;
    push_done(w, DROP_DATAGRAM);
    if FIX_TRIGGER_DROP then
      push_drop(f.cell);
    end;
    return;
  end;

  -- rules 1 and 2
  inside := found;
  if FIX_FALSE_LAST & !f.mf & found then
    if c.last_seen | c.hole[h].last != LAST_UNIT then
      cover "false last fragment refused" true;
      inside := false;
    end;
  end;
  if !inside then
    cover "overlap" true;
    push_drop(f.cell);
    return;
  end;

  -- rules 3 and 4: split the hole, and after a last fragment keep nothing past it
  undefine list;
  n := 0;
  for i := 0 to HOLES-1 do
    if i < c.holes then
      if i = h then
        if c.hole[i].first < f.offset then
          list[n] := c.hole[i];
          list[n].last := f.offset - 1;
          n := n + 1;
        end;
        if f.mf & stop < c.hole[i].last then
          list[n].first := stop + 1;
          list[n].last := c.hole[i].last;
          list[n].pred := d;
          n := n + 1;
        end;
      elsif f.mf | i < h then
        list[n] := c.hole[i];
        n := n + 1;
      end;
    end;
  end;

  -- fifth hole
  if n > HOLES then
    if !hit then
      error "a new context makes too many holes";
    end;
    cover "too_many_holes" true;
    ctx[w].queued := true;
    push_done(w, DROP_DATAGRAM);
    if FIX_TRIGGER_DROP then
      push_drop(f.cell);
    end;
    return;
  end;

  -- no descriptor
  if desc[d].used then
    cover "no_resource for a descriptor" true;
    push_drop(f.cell);
    return;
  end;
  cover "descriptor taken while a freed one's cell is still with the walker"
    out_count > 0 & !isundefined(out_queue[0].key);
  cover "last fragment splits a hole of a full list"
    !f.mf & c.holes = HOLES & n = HOLES & stop < c.hole[h].last;

  -- link in offset order behind the hole's predecessor
  desc[d].used := true;
  desc[d].offset := f.offset;
  desc[d].length := f.length;
  desc[d].cell := f.cell;
  desc[d].key := f.key;
  desc[d].closer := f.mf & c.hole[h].first = f.offset & stop = c.hole[h].last;
  undefine pred;
  if !isundefined(c.hole[h].pred) then
    pred := c.hole[h].pred;
  end;
  if isundefined(pred) then
    if !isundefined(c.head) then
      desc[d].next := c.head;
    end;
    c.head := d;
  else
    if !desc[pred].used then
      error "predecessor descriptor is free";
    end;
    if !isundefined(desc[pred].next) then
      desc[d].next := desc[pred].next;
    end;
    desc[pred].next := d;
  end;

  -- new hole list
  c.holes := n;
  for i := 0 to HOLES-1 do
    if i < n then
      c.hole[i] := list[i];
    else
      undefine c.hole[i];
    end;
  end;
  if !f.mf then
    c.last_seen := true;
    c.total := stop + 1;
  end;

  -- completion
  if n = 0 then
    if !c.last_seen then
      error "datagram complete without its last fragment";
    end;
    cover "datagram complete" true;
    c.queued := true;
    push_done(w, COMPLETE);
  end;
  ctx[w] := c;
end;

-- Checks

function cell_owners(c: cell_t): 0..CELLS+DESCS+FRAG_DEPTH+DROP_DEPTH+CHAIN_DEPTH+DESC_DEPTH+1;
var n: 0..CELLS+DESCS+FRAG_DEPTH+DROP_DEPTH+CHAIN_DEPTH+DESC_DEPTH+1;
begin
  n := 0;
  if cell_free[c] then
    n := n + 1;
  end;
  for i := 0 to FRAG_DEPTH-1 do
    if i < frag_count then
      if frag_queue[i].cell = c then
        n := n + 1;
      end;
    end;
  end;
  for e: desc_t do
    if desc[e].used then
      if desc[e].cell = c then
        n := n + 1;
      end;
    end;
  end;
  for i := 0 to DROP_DEPTH-1 do
    if i < drop_count then
      if drop_queue[i] = c then
        n := n + 1;
      end;
    end;
  end;
  for i := 0 to CHAIN_DEPTH-1 do
    if i < chain_count then
      if chain_queue[i].single then
        if chain_queue[i].cell = c then
          n := n + 1;
        end;
      end;
    end;
  end;
  for i := 0 to DESC_DEPTH-1 do
    if i < out_count then
      if out_queue[i].cell = c then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- Every used descriptor sits on exactly one chain, reached from a context's
-- head or from the chain reader's next descriptor.
function chains_owned(): boolean;
var
  seen: array [desc_t] of boolean;
  p: desc_t;
  more: boolean;
begin
  for e: desc_t do
    seen[e] := false;
  end;
  for r := 0 to WAYS+CHAIN_DEPTH-1 do
    undefine p;
    if r < WAYS then
      if ctx[r].valid then
        p := ctx[r].head;
      end;
    elsif r - WAYS < chain_count then
      if !chain_queue[r-WAYS].single then
        p := chain_queue[r-WAYS].head;
      end;
    end;
    more := !isundefined(p);
    while more do
      if seen[p] | !desc[p].used then
        return false;
      end;
      seen[p] := true;
      if isundefined(desc[p].next) then
        more := false;
      else
        p := desc[p].next;
      end;
    end;
  end;
  return forall e: desc_t do seen[e] = desc[e].used end;
end;

-- The chain and the holes of a context tile units 0 to its end in offset
-- order, every hole's pred is the descriptor before it, and every
-- descriptor carries the context's key.
function context_tiled(c: context_r): boolean;
var
  position: 0..LAST_UNIT+1;
  stop: 0..LAST_UNIT+1;
  i: 0..HOLES;
  p: desc_t;
  before: desc_t;
begin
  if c.last_seen then
    stop := c.total;
  else
    stop := LAST_UNIT + 1;
  end;
  position := 0;
  i := 0;
  undefine p;
  undefine before;
  if !isundefined(c.head) then
    p := c.head;
  end;

  while position < stop do
    if i < c.holes & c.hole[i].first = position then
      if c.hole[i].last < c.hole[i].first then
        return false;
      end;
      if isundefined(before) != isundefined(c.hole[i].pred) then
        return false;
      end;
      if !isundefined(before) then
        if before != c.hole[i].pred then
          return false;
        end;
      end;
      position := c.hole[i].last + 1;
      i := i + 1;

      -- two holes never touch
      if i < c.holes & position <= LAST_UNIT then
        if c.hole[i].first = position then
          return false;
        end;
      end;
    elsif isundefined(p) then
      return false;
    else
      if desc[p].offset != position | desc[p].key != c.key then
        return false;
      end;
      if position + desc[p].length > stop then
        return false;
      end;
      position := position + desc[p].length;
      before := p;
      if isundefined(desc[p].next) then
        undefine p;
      else
        p := desc[p].next;
      end;
    end;
  end;
  return i = c.holes & isundefined(p);
end;

function queued_entries(w: way_t): 0..DONE_DEPTH;
var n: 0..DONE_DEPTH;
begin
  n := 0;
  for i := 0 to DONE_DEPTH-1 do
    if i < done_count then
      if done_queue[i].way = w then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- Ingress: the distribution stores a fragment whole in one cell

ruleset k: key_t; offset: unit_t; length: length_t; mf: boolean; c: cell_t do
  rule "fragment stored"
    cell_free[c] & frag_count < FRAG_DEPTH &
    (mf | offset > 0) &
    (mf -> offset + length <= LAST_UNIT) &
    offset + length <= LAST_UNIT + 1
  ==>
  begin
    cell_free[c] := false;
    frag_queue[frag_count].key := k;
    frag_queue[frag_count].offset := offset;
    frag_queue[frag_count].length := length;
    frag_queue[frag_count].mf := mf;
    frag_queue[frag_count].bad := false;
    frag_queue[frag_count].cell := c;
    frag_count := frag_count + 1;
  end;
end;

ruleset c: cell_t do
  rule "short frame stored"
    cell_free[c] & frag_count < FRAG_DEPTH
  ==>
  begin
    cell_free[c] := false;
    frag_queue[frag_count].bad := true;
    frag_queue[frag_count].cell := c;
    frag_count := frag_count + 1;
  end;
end;

-- Context engine

-- d is the descriptor that the bitmap offers, any one when none is free.
ruleset d: desc_t do
  rule "fragment merged"
    frag_count > 0 &
    (drop_count < DROP_DEPTH | !FIX_DROP_ROOM) &
    (!desc[d].used | !descriptor_left())
  ==>
  var f: frag_r;
  begin
    f := frag_queue[0];
    pop_frag();
    merge(f, d);
  end;
end;

ruleset w: way_t do
  rule "context aged"
    ctx[w].valid & !skipped(ctx[w])
  ==>
  begin
    cover "context aged" true;
    ctx[w].queued := true;
    push_done(w, DROP_DATAGRAM);
  end;
end;

-- Job engine and chain reader

rule "context job built"
  done_count > 0 & job_count < JOB_DEPTH & chain_count < CHAIN_DEPTH
==>
var
  e: done_r;
  kind: kind_t;
begin
  e := done_queue[0];
  pop_done();
  if !ctx[e.way].valid | !ctx[e.way].queued then
    error "job for a context that is not queued";
  end;
  if ctx[e.way].holes = 0 then
    kind := COMPLETE;
  else
    kind := DROP_DATAGRAM;
  end;
  if kind != e.kind then
    error "job kind differs from the decision";
  end;

  job_queue[job_count].kind := kind;
  job_queue[job_count].key := ctx[e.way].key;
  job_queue[job_count].rank := e.rank;
  if kind = COMPLETE then
    job_queue[job_count].total := ctx[e.way].total;
  end;
  job_count := job_count + 1;

  chain_queue[chain_count].single := false;
  chain_queue[chain_count].head := ctx[e.way].head;
  chain_count := chain_count + 1;

  undefine ctx[e.way];
  ctx[e.way].valid := false;
end;

rule "fragment drop job built"
  drop_count > 0 & job_count < JOB_DEPTH & chain_count < CHAIN_DEPTH
==>
begin
  job_queue[job_count].kind := DROP_FRAGMENT;
  job_count := job_count + 1;
  chain_queue[chain_count].single := true;
  chain_queue[chain_count].cell := drop_queue[0];
  chain_count := chain_count + 1;
  pop_drop();
end;

rule "descriptor sent"
  chain_count > 0 & out_count < DESC_DEPTH
==>
var p: desc_t;
begin
  if chain_queue[0].single then
    out_queue[out_count].last := true;
    out_queue[out_count].cell := chain_queue[0].cell;
    out_count := out_count + 1;
    pop_chain();
  else
    p := chain_queue[0].head;
    if !desc[p].used then
      error "chain reader reads a free descriptor";
    end;
    out_queue[out_count].last := isundefined(desc[p].next);
    out_queue[out_count].cell := desc[p].cell;
    out_queue[out_count].offset := desc[p].offset;
    out_queue[out_count].length := desc[p].length;
    out_queue[out_count].key := desc[p].key;
    out_count := out_count + 1;
    if isundefined(desc[p].next) then
      pop_chain();
    else
      chain_queue[0].head := desc[p].next;
    end;

    -- freed as it leaves, because the walker needs only the copy
    undefine desc[p];
    desc[p].used := false;
  end;
end;

-- Walker

rule "job taken"
  !walker.active & job_count > 0
==>
begin
  -- order
  if job_queue[0].kind != DROP_FRAGMENT then
    if job_queue[0].rank != 0 then
      error "context job overtakes an earlier one";
    end;
    for i := 0 to DONE_DEPTH-1 do
      if i < done_count then
        done_queue[i].rank := done_queue[i].rank - 1;
      end;
    end;
    for i := 0 to JOB_DEPTH-1 do
      if 0 < i & i < job_count then
        if job_queue[i].kind != DROP_FRAGMENT then
          job_queue[i].rank := job_queue[i].rank - 1;
        end;
      end;
    end;
  end;

  walker.active := true;
  walker.kind := job_queue[0].kind;
  if walker.kind != DROP_FRAGMENT then
    walker.key := job_queue[0].key;
  end;
  if walker.kind = COMPLETE then
    walker.total := job_queue[0].total;
  end;
  walker.covered := 0;
  pop_job();
end;

rule "descriptor taken"
  out_count > 0 & (walker.active | job_count = 0)
==>
var o: out_r;
begin
  o := out_queue[0];
  pop_out();
  if !walker.active then
    error "descriptor without a job";
  end;

  -- data
  if walker.kind = DROP_FRAGMENT then
    if !o.last | !isundefined(o.key) then
      error "fragment drop job with a chain";
    end;
  else
    if isundefined(o.key) then
      error "fragment drop descriptor in a datagram job";
    end;
    if o.key != walker.key then
      error "descriptor of another datagram";
    end;
    if walker.kind = COMPLETE & o.offset != walker.covered then
      error "gap or overlap in a complete datagram";
    end;
    if o.offset < walker.covered then
      error "chain out of offset order";
    end;
    walker.covered := o.offset + o.length;
    if o.last & walker.kind = COMPLETE & walker.covered != walker.total then
      error "complete datagram length differs from its total";
    end;
    cover "complete datagram streamed" o.last & walker.kind = COMPLETE;
  end;

  -- cells back to the free list
  if cell_free[o.cell] then
    error "cell freed twice";
  end;
  cell_free[o.cell] := true;

  if o.last then
    undefine walker;
    walker.active := false;
  end;
end;

-- Reset

startstate "reset"
begin
  undefine frag_queue;
  undefine ctx;
  undefine desc;
  undefine done_queue;
  undefine drop_queue;
  undefine chain_queue;
  undefine job_queue;
  undefine out_queue;
  undefine walker;
  for c: cell_t do
    cell_free[c] := true;
  end;
  for w: way_t do
    ctx[w].valid := false;
  end;
  for e: desc_t do
    desc[e].used := false;
  end;
  frag_count := 0;
  done_count := 0;
  drop_count := 0;
  chain_count := 0;
  job_count := 0;
  out_count := 0;
  walker.active := false;
end;

-- Properties

invariant "every cell has exactly one owner"
  forall c: cell_t do cell_owners(c) = 1 end;

invariant "every used descriptor is on exactly one chain"
  chains_owned();

invariant "chain and holes tile every context"
  forall w: way_t do ctx[w].valid -> context_tiled(ctx[w]) end;

invariant "a queued context is queued once"
  forall w: way_t do
    queued_entries(w) = (ctx[w].valid & ctx[w].queued ? 1 : 0)
  end;

invariant "one open context for each key"
  forall w: way_t do
    forall v: way_t do
      (w != v & ctx[w].valid & ctx[v].valid & !ctx[w].queued & !ctx[v].queued)
        -> ctx[w].key != ctx[v].key
    end
  end;

cover "every cell in use"
  forall c: cell_t do !cell_free[c] end;

cover "both queues hold a job"
  done_count > 0 & drop_count > 0;

liveness "everything drains"
  frag_count = 0 & done_count = 0 & drop_count = 0 & chain_count = 0 &
  job_count = 0 & out_count = 0 & !walker.active &
  (forall w: way_t do !ctx[w].valid end) &
  (forall e: desc_t do !desc[e].used end) &
  (forall c: cell_t do cell_free[c] end);
