-- Merge pipeline of reasm_ctx, cycle by cycle, at collision size

const
  -- rule switches
  FIX_FORWARD: true;
  FIX_JOB_WAIT: true;
  FIX_OTHER_QUARTER: true;
  FIX_DROP_ROOM: true;

  -- late overlap rule, true in the ECO build
  ECO_OVERLAP: false;

  -- sizes
  SETS: 2;
  WAYS: 2;
  KEYS: 4;
  LAST_UNIT: 4;
  HOLES: 2;
  QUARTERS: 2;
  PER_QUARTER: 2;
  DESCS: 4;
  NONE: 4;
  CELLS: 4;
  FRAG_DEPTH: 2;
  DROP_DEPTH: 1;
  DONE_DEPTH: 4;
  CHAIN_DEPTH: 2;
  JOB_DEPTH: 2;
  DESC_DEPTH: 1;
  AGE_LIMIT: 0;
  MENU: 9;
  SCENARIOS: 10;
  STEPS: 4;

type
  set_t: 0..SETS-1;
  way_t: 0..WAYS-1;
  key_t: 0..KEYS-1;
  unit_t: 0..LAST_UNIT;
  total_t: 0..LAST_UNIT+1;
  hole_index_t: 0..HOLES-1;
  hole_count_t: 0..HOLES;
  desc_t: 0..NONE;
  desc_index_t: 0..DESCS-1;
  quarter_t: 0..QUARTERS-1;
  slot_t: 0..PER_QUARTER-1;
  cell_t: 0..CELLS-1;
  -- A record keeps its age since the last merge instead of a stamp, held at
  -- one past the limit. That folds the 256 counter values into two, and the
  -- wrap of the stamp difference is left out.
  age_t: 0..AGE_LIMIT+1;
  menu_t: 1..MENU;
  scenario_t: 1..SCENARIOS;
  step_t: 0..STEPS;

  hole_r: record
    first: unit_t;
    last: unit_t;
    pred: desc_t;
  end;

  context_r: record
    valid: boolean;
    queued: boolean;
    key: key_t;
    holes: hole_count_t;
    hole: array [hole_index_t] of hole_r;
    head: desc_t;
    total: total_t;
    age: age_t;
  end;

  frag_r: record
    key: key_t;
    first: unit_t;
    last: unit_t;
    mf: boolean;
    bad: boolean;
    cell: cell_t;
  end;

  desc_r: record
    next: desc_t;
    first: unit_t;
    last: unit_t;
    cell: cell_t;
  end;

  op_t: enum { OP_FRAG, OP_SCAN };

  -- lookup stage
  lookup_r: record
    valid: boolean;
    kind: op_t;
    set: set_t;
    frag: frag_r;
  end;

  -- merge stage
  merge_r: record
    valid: boolean;
    kind: op_t;
    set: set_t;
    frag: frag_r;
    rec: context_r;
    way: way_t;
    hit: boolean;
    full: boolean;
    found: boolean;
  end;

  -- write stage
  write_r: record
    valid: boolean;
    kind: op_t;
    frag: frag_r;
    write: boolean;
    set: set_t;
    way: way_t;
    rec: context_r;
    link: boolean;
    pred: desc_t;
    new_desc: desc_index_t;
    old_head: desc_t;
    done_push: boolean;
    drop_push: boolean;
  end;

  -- link stage: predecessor data arrives
  link_r: record
    valid: boolean;
    pred: desc_t;
    new_desc: desc_index_t;
    old_head: desc_t;
    data: desc_r;
  end;

  -- link write stage
  link_write_r: record
    valid: boolean;
    pred: desc_t;
    pred_data: desc_r;
    new_desc: desc_index_t;
    new_data: desc_r;
  end;

  job_state_t: enum { J_IDLE, J_ACCESS, J_RECORD, J_HEAD, J_EMIT };

  job_r: record
    valid: boolean;
    kind: 0..2;
    key: key_t;
    total: total_t;
    cell: cell_t;
  end;

  chain_entry_r: record
    inline: boolean;
    head: desc_t;
    frag: frag_r;
  end;

  desc_out_r: record
    valid: boolean;
    last: boolean;
    first: unit_t;
    last_unit: unit_t;
    cell: cell_t;
  end;

  walker_r: record
    active: boolean;
    kind: 0..2;
    key: key_t;
    total: total_t;
    expect: total_t;
    cell: cell_t;
  end;

  state_t: record
    even: boolean;

    -- top side
    scenario: scenario_t;
    sent: step_t;
    draining: boolean;
    frag_credits: 0..FRAG_DEPTH;
    cell_held: array [cell_t] of boolean;
    cell_frag: array [cell_t] of frag_r;

    -- fragment input and queue
    in_reg_valid: boolean;
    in_reg: frag_r;
    frag_count: 0..FRAG_DEPTH;
    frag_queue: array [0..FRAG_DEPTH-1] of frag_r;
    frag_credit_out: boolean;
    frag_wait: 0..3;
    scan_set: set_t;

    -- SRAMs and their read registers
    ctx: array [set_t] of array [way_t] of context_r;
    ctx_rd: array [way_t] of context_r;
    desc: array [desc_index_t] of desc_r;
    desc_rd: array [quarter_t] of desc_r;

    -- pipeline
    lookup: lookup_r;
    merge: merge_r;
    wr: write_r;
    link: link_r;
    link_write: link_write_r;

    -- descriptor bitmap
    used: array [desc_index_t] of boolean;
    ready_valid: array [quarter_t] of boolean;
    ready_slot: array [quarter_t] of slot_t;

    -- queues
    done_count: 0..DONE_DEPTH;
    done_set: array [0..DONE_DEPTH-1] of set_t;
    done_queue: array [0..DONE_DEPTH-1] of way_t;
    drop_count: 0..DROP_DEPTH;
    drop_queue: array [0..DROP_DEPTH-1] of frag_r;

    -- job engine
    job_state: job_state_t;
    job_set: set_t;
    job_way: way_t;
    job_key: key_t;
    job_total: total_t;
    job_head: desc_t;
    job_complete: boolean;
    job_last_drop: boolean;
    job_credits: 0..JOB_DEPTH;
    job_credit_in: boolean;
    job_out: job_r;

    -- chain reader
    chain_count: 0..CHAIN_DEPTH;
    chain_queue: array [0..CHAIN_DEPTH-1] of chain_entry_r;
    chain_started: boolean;
    chain_wait: boolean;
    chain_ptr: desc_t;
    desc_credits: 0..DESC_DEPTH;
    desc_credit_in: boolean;
    desc_out: desc_out_r;

    -- walker
    walker_job_count: 0..JOB_DEPTH;
    walker_jobs: array [0..JOB_DEPTH-1] of job_r;
    walker_desc_count: 0..DESC_DEPTH;
    walker_descs: array [0..DESC_DEPTH-1] of desc_out_r;
    walker: walker_r;

    -- sequential view of the table
    shadow: array [set_t] of array [way_t] of context_r;
  end;

var
  s: state_t;

-- Helpers

function quarter_of(d: desc_index_t): quarter_t;
begin
  return d / PER_QUARTER;
end;

function set_of(k: key_t): set_t;
begin
  return k = 3 ? 1 : 0;
end;

function aged(age: age_t): boolean;
begin
  return age > AGE_LIMIT;
end;

procedure grow_older(var c: context_r);
begin
  if c.valid & c.age <= AGE_LIMIT then
    c.age := c.age + 1;
  endif;
end;

function empty_context(): context_r;
var c: context_r;
begin
  undefine c;
  c.valid := false;
  return c;
end;

function same_context(a: context_r; b: context_r): boolean;
begin
  if a.valid != b.valid then
    return false;
  endif;
  if !a.valid then
    return true;
  endif;
  if a.queued != b.queued | a.key != b.key |
     a.holes != b.holes | a.head != b.head | a.total != b.total |
     a.age != b.age then
    return false;
  endif;
  for i: hole_index_t do
    if i < a.holes then
      if a.hole[i].first != b.hole[i].first | a.hole[i].last != b.hole[i].last |
         a.hole[i].pred != b.hole[i].pred then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

function new_context(key: key_t): context_r;
var c: context_r;
begin
  undefine c;
  c.valid := true;
  c.queued := false;
  c.key := key;
  c.holes := 1;
  c.hole[0].first := 0;
  c.hole[0].last := LAST_UNIT;
  c.hole[0].pred := NONE;
  c.head := NONE;
  c.total := 0;
  c.age := 0;
  return c;
end;

function menu_frag(m: menu_t; cell: cell_t): frag_r;
var f: frag_r;
begin
  f.cell := cell;
  f.bad := false;
  f.mf := true;
  f.key := 0;
  switch m
    case 1:
      f.first := 0;
      f.last := 1;
    case 2:
      f.first := 2;
      f.last := 4;
      f.mf := false;
    case 3:
      f.first := 1;
      f.last := 1;
    case 4:
      f.first := 3;
      f.last := 3;
    case 5:
      f.key := 1;
      f.first := 1;
      f.last := 4;
      f.mf := false;
    case 6:
      f.key := 2;
      f.first := 1;
      f.last := 4;
      f.mf := false;
    case 7:
      f.first := 0;
      f.last := 1;
      f.bad := true;
    case 8:
      f.key := 1;
      f.first := 0;
      f.last := 0;
    case 9:
      f.key := 3;
      f.first := 1;
      f.last := 4;
      f.mf := false;
  endswitch;
  return f;
end;

-- Fragment sequences, one collision each; 0 ends the sequence
function scenario_step(sc: scenario_t; i: step_t): 0..MENU;
begin
  if i = STEPS then
    return 0;
  endif;
  switch sc
    case 1:
      -- in order, chain across quarters
      return i = 0 ? 1 : (i = 1 ? 2 : 0);
    case 2:
      -- last fragment first, head insertion
      return i = 0 ? 2 : (i = 1 ? 1 : 0);
    case 3:
      -- a third hole drops the datagram, then a new context
      return i = 0 ? 3 : (i = 1 ? 4 : (i = 2 ? 1 : 0));
    case 4:
      -- both ways taken by other keys
      return i = 0 ? 5 : (i = 1 ? 6 : (i = 2 ? 1 : 0));
    case 5:
      -- overlap with received data, then completion
      return i = 0 ? 1 : (i = 1 ? 3 : (i = 2 ? 2 : 0));
    case 6:
      -- a bad fragment ahead of a datagram
      return i = 0 ? 7 : (i = 1 ? 1 : (i = 2 ? 2 : 0));
    case 7:
      -- duplicate
      return i = 0 ? 1 : (i = 1 ? 1 : (i = 2 ? 2 : 0));
    case 8:
      -- quarter 0 held by a queued chain, so the predecessor's quarter is the only one left
      return i = 0 ? 5 : (i = 1 ? 8 : (i = 2 ? 1 : (i = 3 ? 2 : 0)));
    case 9:
      -- a context of the other set on the job's way
      return i = 0 ? 1 : (i = 1 ? 9 : (i = 2 ? 2 : 0));
    case 10:
      -- fragment drops faster than a stalled walker takes jobs
      return i < 4 ? 7 : 0;
  endswitch;
end;

function cell_free_any(): boolean;
begin
  for c: cell_t do
    if !s.cell_held[c] then
      return true;
    endif;
  endfor;
  return false;
end;

function first_free_cell(): cell_t;
begin
  for c: cell_t do
    if !s.cell_held[c] then
      return c;
    endif;
  endfor;
  error "no free cell";
end;

function frag_desc_matches(f: frag_r; first: unit_t; last: unit_t; cell: cell_t): boolean;
begin
  return f.first = first & f.last = last & f.cell = cell;
end;

-- All cells and descriptors free and nothing in flight
function drained(): boolean;
begin
  for c: cell_t do
    if s.cell_held[c] then
      return false;
    endif;
  endfor;
  for d: desc_index_t do
    if s.used[d] then
      return false;
    endif;
  endfor;
  for st: set_t do
    for w: way_t do
      if s.ctx[st][w].valid then
        return false;
      endif;
    endfor;
  endfor;
  -- the scanner keeps the pipeline busy, so only fragments count
  if s.lookup.valid & s.lookup.kind = OP_FRAG | s.merge.valid & s.merge.kind = OP_FRAG |
     s.wr.valid & s.wr.kind = OP_FRAG then
    return false;
  endif;
  return !s.in_reg_valid & s.frag_count = 0 & !s.link.valid & !s.link_write.valid & s.done_count = 0 &
         s.drop_count = 0 & s.job_state = J_IDLE & s.chain_count = 0 &
         !s.walker.active & s.frag_credits = FRAG_DEPTH & s.job_credits = JOB_DEPTH &
         s.desc_credits = DESC_DEPTH;
end;

-- One clock cycle

procedure cycle(send: 0..MENU; take: boolean; tick: boolean);
var
  o: state_t;
  ctx_access: array [way_t] of 0..3;
  desc_access: array [quarter_t] of 0..3;
  src_valid: boolean;
  src_from_queue: boolean;
  src: frag_r;
  issue_frag: boolean;
  view: array [way_t] of context_r;
  match_any: boolean;
  free_any: boolean;
  way: way_t;
  f: frag_r;
  r: context_r;
  inside: boolean;
  h: hole_index_t;
  before: boolean;
  after: boolean;
  outside: boolean;
  false_last: boolean;
  too_many: boolean;
  pred: desc_t;
  new_found: boolean;
  new_desc: desc_index_t;
  q: quarter_t;
  tries: 0..QUARTERS;
  n: 0..HOLES+1;
  job_read: boolean;
  job_quarter: quarter_t;
  job_start_done: boolean;
  job_start_drop: boolean;
  ptr: desc_t;
  data: desc_r;
  wd: desc_out_r;
  pop_job: boolean;
  pop_desc: boolean;
begin
  o := s;
  for w: way_t do
    ctx_access[w] := 0;
    undefine s.ctx_rd[w];
  endfor;
  for qq: quarter_t do
    desc_access[qq] := 0;
    undefine s.desc_rd[qq];
  endfor;
  s.even := !o.even;

  -- Issue: a fragment if one is ready and allowed, else a scan
  src_valid := o.frag_count > 0 | o.in_reg_valid;
  src_from_queue := o.frag_count > 0;
  if src_from_queue then
    src := o.frag_queue[0];
  else
    src := o.in_reg;
  endif;
  issue_frag := o.even & src_valid & o.frag_wait = 0 & (o.drop_count < DROP_DEPTH | !FIX_DROP_ROOM);
  cover "fragment held back by a full drop queue"
    o.even & src_valid & o.frag_wait = 0 & o.drop_count = DROP_DEPTH;
  cover "fragment issued from the input register" issue_frag & !src_from_queue;
  cover "fragment issued from the queue" issue_frag & src_from_queue;
  if o.frag_wait > 0 then
    s.frag_wait := o.frag_wait - 1;
  endif;
  undefine s.lookup;
  s.lookup.valid := false;
  if o.even then
    s.lookup.valid := true;
    if issue_frag then
      s.lookup.kind := OP_FRAG;
      s.lookup.frag := src;
      s.lookup.set := set_of(src.key);
      s.frag_wait := 3;
    else
      s.lookup.kind := OP_SCAN;
      s.lookup.set := o.scan_set;
      s.scan_set := (o.scan_set + 1) % SETS;
    endif;
    for w: way_t do
      s.ctx_rd[w] := o.ctx[s.lookup.set][w];
      ctx_access[w] := ctx_access[w] + 1;
    endfor;
  endif;

  -- Fragment queue and credit
  s.frag_credit_out := issue_frag;
  if src_from_queue & issue_frag then
    for i: 0..FRAG_DEPTH-1 do
      if i + 1 < o.frag_count then
        s.frag_queue[i] := o.frag_queue[i+1];
      endif;
    endfor;
    undefine s.frag_queue[FRAG_DEPTH-1];
    s.frag_count := o.frag_count - 1;
  endif;
  if o.in_reg_valid & !(issue_frag & !src_from_queue) then
    assert s.frag_count < FRAG_DEPTH "fragment queue overflow";
    s.frag_queue[s.frag_count] := o.in_reg;
    s.frag_count := s.frag_count + 1;
  endif;

  -- Lookup: the SRAM data, with the way written by the write stage forwarded
  undefine s.merge;
  s.merge.valid := false;
  if o.lookup.valid then
    for w: way_t do
      if FIX_FORWARD & o.wr.valid & o.wr.write & o.wr.set = o.lookup.set & o.wr.way = w then
        view[w] := o.wr.rec;
        cover "record forwarded to a fragment" o.lookup.kind = OP_FRAG;
        cover "record forwarded to a scan" o.lookup.kind = OP_SCAN;
        cover "fragment sees its context queued by the scan ahead"
          o.lookup.kind = OP_FRAG & o.wr.kind = OP_SCAN & o.wr.rec.key = o.lookup.frag.key;
        cover "scan ages the record that the fragment ahead merged"
          o.lookup.kind = OP_SCAN & o.wr.kind = OP_FRAG & !o.wr.rec.queued & aged(o.wr.rec.age);
      else
        view[w] := o.ctx_rd[w];
      endif;
      assert same_context(view[w], o.shadow[o.lookup.set][w]) "lookup differs from the sequential table";
    endfor;
    cover "fragment reads the set that the fragment ahead wrote"
      o.lookup.kind = OP_FRAG & o.link_write.valid &
      set_of(o.cell_frag[o.link_write.new_data.cell].key) = o.lookup.set;
    s.merge.valid := true;
    s.merge.kind := o.lookup.kind;
    s.merge.set := o.lookup.set;
    if o.lookup.kind = OP_FRAG then
      f := o.lookup.frag;
      s.merge.frag := f;
      match_any := false;
      free_any := false;
      for w: way_t do
        if !match_any & view[w].valid & !view[w].queued & view[w].key = f.key then
          match_any := true;
          way := w;
        endif;
      endfor;
      if !match_any then
        for w: way_t do
          if !free_any & !view[w].valid then
            free_any := true;
            way := w;
          endif;
        endfor;
      endif;
      s.merge.hit := match_any;
      cover "fragment opens a context beside a queued one of its key"
        !match_any & free_any &
        exists w: way_t do view[w].valid & view[w].queued & view[w].key = f.key end;
      s.merge.full := !match_any & !free_any;
      if match_any then
        s.merge.rec := view[way];
        s.merge.way := way;
      elsif free_any then
        s.merge.rec := new_context(f.key);
        s.merge.way := way;
      endif;
    else
      s.merge.found := false;
      for w: way_t do
        if !s.merge.found & view[w].valid & !view[w].queued & aged(view[w].age) then
          s.merge.found := true;
          s.merge.way := w;
          s.merge.rec := view[w];
        endif;
      endfor;
    endif;
  endif;

  -- Merge: the fragment rules, or the scan's drop request
  undefine s.wr;
  s.wr.valid := false;
  if o.merge.valid then
    s.wr.valid := true;
    s.wr.kind := o.merge.kind;
    s.wr.set := o.merge.set;
    s.wr.write := false;
    s.wr.link := false;
    s.wr.done_push := false;
    s.wr.drop_push := false;
    if o.merge.kind = OP_SCAN then
      cover "aged" o.merge.found;
      if o.merge.found then
        r := o.merge.rec;
        r.queued := true;
        s.wr.write := true;
        s.wr.way := o.merge.way;
        s.wr.rec := r;
        s.wr.done_push := true;
      endif;
    else
      f := o.merge.frag;
      s.wr.frag := f;
      r := o.merge.rec;
      cover "bad fragment" f.bad;
      cover "table full" !f.bad & o.merge.full;
      if f.bad | o.merge.full then
        s.wr.drop_push := true;
      else
        inside := false;
        for i: hole_index_t do
          if i < r.holes then
            if r.hole[i].first <= f.first & f.last <= r.hole[i].last then
              inside := true;
              h := i;
            endif;
          endif;
        endfor;
        outside := !inside;
        -- No hole ends at the last unit once a last fragment is in, so the
        -- hole alone decides, as in the RTL.
        false_last := false;
        if inside & !f.mf then
          false_last := r.hole[h].last != LAST_UNIT;
        endif;
        cover "overlap" outside | false_last;
        if ECO_OVERLAP & outside then
          -- overlap rule of the ECO build, dropped like too_many_holes
          assert o.merge.hit "a new context overlaps";
          r.queued := true;
          s.wr.write := true;
          s.wr.way := o.merge.way;
          s.wr.rec := r;
          s.wr.done_push := true;
          s.wr.drop_push := true;
        elsif outside | false_last then
          s.wr.drop_push := true;
        else
          before := f.first > r.hole[h].first;
          after := f.mf & f.last < r.hole[h].last;
          too_many := r.holes = HOLES & before & after;
          pred := r.hole[h].pred;
          -- The RTL keeps no value for "none" and tests hole 0 for unit 0.
          assert (pred = NONE) = (r.hole[h].first = 0) & (h = 0 | r.hole[h].first != 0)
            "predecessor differs from the hole's start";
          new_found := false;
          if pred = NONE then
            q := 0;
          else
            q := (quarter_of(pred) + 1) % QUARTERS;
          endif;
          tries := 0;
          while !new_found & tries < QUARTERS do
            if (pred = NONE | q != quarter_of(pred) | !FIX_OTHER_QUARTER) & o.ready_valid[q] then
              new_found := true;
              new_desc := q * PER_QUARTER + o.ready_slot[q];
            endif;
            q := (q + 1) % QUARTERS;
            tries := tries + 1;
          endwhile;
          cover "too many holes" too_many;
          cover "no descriptor outside the predecessor's quarter" !too_many & !new_found;
          if too_many then
            r.queued := true;
            s.wr.write := true;
            s.wr.way := o.merge.way;
            s.wr.rec := r;
            s.wr.done_push := true;
            s.wr.drop_push := true;
          elsif !new_found then
            s.wr.drop_push := true;
          else
            s.wr.link := true;
            s.wr.pred := pred;
            s.wr.new_desc := new_desc;
            s.wr.old_head := r.head;
            if pred = NONE then
              r.head := new_desc;
            endif;
            -- rebuild the hole list
            n := 0;
            for i: hole_index_t do
              if i < o.merge.rec.holes then
                if i = h then
                  if before then
                    r.hole[n].first := o.merge.rec.hole[h].first;
                    r.hole[n].last := f.first - 1;
                    r.hole[n].pred := pred;
                    n := n + 1;
                  endif;
                  if after then
                    r.hole[n].first := f.last + 1;
                    r.hole[n].last := o.merge.rec.hole[h].last;
                    r.hole[n].pred := new_desc;
                    n := n + 1;
                  endif;
                else
                  r.hole[n] := o.merge.rec.hole[i];
                  n := n + 1;
                endif;
              endif;
            endfor;
            for i: hole_index_t do
              if i >= n then
                undefine r.hole[i];
              endif;
            endfor;
            r.holes := n;
            if !f.mf then
              r.total := f.last + 1;
            endif;
            r.age := 0;
            cover "complete" n = 0;
            cover "new descriptor becomes the head" pred = NONE & r.head != NONE & o.merge.rec.head != NONE;
            if n = 0 then
              r.queued := true;
              s.wr.done_push := true;
            endif;
            s.wr.write := true;
            s.wr.way := o.merge.way;
            s.wr.rec := r;
          endif;
        endif;
      endif;
    endif;
    if s.wr.write then
      s.shadow[s.wr.set][s.wr.way] := s.wr.rec;
    endif;
  endif;

  -- Write: record, descriptor used, predecessor read, queue pushes
  undefine s.link;
  s.link.valid := false;
  if o.wr.valid then
    assert !o.even "write stage in an even cycle";
    if o.wr.write then
      s.ctx[o.wr.set][o.wr.way] := o.wr.rec;
      ctx_access[o.wr.way] := ctx_access[o.wr.way] + 1;
    endif;
    if o.wr.done_push then
      assert s.done_count < DONE_DEPTH "completion queue overflow";
      s.done_set[s.done_count] := o.wr.set;
      s.done_queue[s.done_count] := o.wr.way;
      s.done_count := s.done_count + 1;
    endif;
    if o.wr.drop_push then
      assert s.drop_count < DROP_DEPTH "drop queue overflow";
      s.drop_queue[s.drop_count] := o.wr.frag;
      s.drop_count := s.drop_count + 1;
    endif;
    if o.wr.link then
      assert !o.used[o.wr.new_desc] "descriptor taken twice";
      s.used[o.wr.new_desc] := true;
      if o.wr.pred != NONE then
        s.desc_rd[quarter_of(o.wr.pred)] := o.desc[o.wr.pred];
        desc_access[quarter_of(o.wr.pred)] := desc_access[quarter_of(o.wr.pred)] + 1;
      endif;
      s.link.valid := true;
      s.link.pred := o.wr.pred;
      s.link.new_desc := o.wr.new_desc;
      s.link.old_head := o.wr.old_head;
      undefine s.link.data;
      s.link.data.first := o.wr.frag.first;
      s.link.data.last := o.wr.frag.last;
      s.link.data.cell := o.wr.frag.cell;
    endif;
  endif;

  -- Link: the new descriptor takes the predecessor's next
  undefine s.link_write;
  s.link_write.valid := false;
  if o.link.valid then
    s.link_write.valid := true;
    s.link_write.pred := o.link.pred;
    s.link_write.new_desc := o.link.new_desc;
    s.link_write.new_data := o.link.data;
    if o.link.pred = NONE then
      s.link_write.new_data.next := o.link.old_head;
    else
      data := o.desc_rd[quarter_of(o.link.pred)];
      s.link_write.new_data.next := data.next;
      s.link_write.pred_data := data;
      s.link_write.pred_data.next := o.link.new_desc;
    endif;
  endif;

  -- Link write: predecessor and new descriptor, two quarters
  if o.link_write.valid then
    s.desc[o.link_write.new_desc] := o.link_write.new_data;
    q := quarter_of(o.link_write.new_desc);
    desc_access[q] := desc_access[q] + 1;
    if o.link_write.pred != NONE then
      s.desc[o.link_write.pred] := o.link_write.pred_data;
      q := quarter_of(o.link_write.pred);
      desc_access[q] := desc_access[q] + 1;
    endif;
  endif;

  -- Job engine
  job_read := false;
  s.job_out.valid := false;
  undefine s.job_out;
  s.job_out.valid := false;
  s.job_credits := o.job_credits + (o.job_credit_in ? 1 : 0);
  switch o.job_state
    case J_IDLE:
      job_start_done := false;
      job_start_drop := false;
      if o.job_credits > 0 & o.chain_count < CHAIN_DEPTH then
        if o.done_count > 0 & o.drop_count > 0 then
          job_start_drop := !o.job_last_drop;
          job_start_done := o.job_last_drop;
        else
          job_start_drop := o.drop_count > 0;
          job_start_done := o.done_count > 0;
        endif;
      endif;
      if job_start_done then
        s.job_set := o.done_set[0];
        s.job_way := o.done_queue[0];
        for i: 0..DONE_DEPTH-1 do
          if i + 1 < s.done_count then
            s.done_set[i] := s.done_set[i+1];
            s.done_queue[i] := s.done_queue[i+1];
          endif;
        endfor;
        s.done_count := s.done_count - 1;
        undefine s.done_set[s.done_count];
        undefine s.done_queue[s.done_count];
        s.job_state := J_ACCESS;
        s.job_last_drop := false;
      endif;
      if job_start_drop then
        f := o.drop_queue[0];
        for i: 0..DROP_DEPTH-1 do
          if i + 1 < s.drop_count then
            s.drop_queue[i] := s.drop_queue[i+1];
          endif;
        endfor;
        s.drop_count := s.drop_count - 1;
        undefine s.drop_queue[s.drop_count];
        s.job_out.valid := true;
        s.job_out.kind := 2;
        s.job_out.key := f.key;
        s.job_out.total := 0;
        s.job_out.cell := f.cell;
        s.job_credits := s.job_credits - 1;
        s.chain_queue[o.chain_count].inline := true;
        s.chain_queue[o.chain_count].frag := f;
        s.chain_count := o.chain_count + 1;
        s.job_last_drop := true;
      endif;
    case J_ACCESS:
      cover "job access waits for a record write on its way"
        !o.even & o.wr.valid & o.wr.write & o.wr.way = o.job_way;
      if !o.even & !(FIX_JOB_WAIT & o.wr.valid & o.wr.write & o.wr.way = o.job_way) then
        s.ctx_rd[o.job_way] := o.ctx[o.job_set][o.job_way];
        s.ctx[o.job_set][o.job_way] := empty_context();
        s.shadow[o.job_set][o.job_way] := empty_context();
        ctx_access[o.job_way] := ctx_access[o.job_way] + 1;
        s.job_state := J_RECORD;
        cover "table full in a set whose way is freed after the read"
          o.lookup.valid & o.lookup.kind = OP_FRAG & o.lookup.set = o.job_set & s.merge.full;
      endif;
    case J_RECORD:
      r := o.ctx_rd[o.job_way];
      assert r.valid & r.queued "job engine reads a context that is not queued";
      s.job_key := r.key;
      s.job_total := r.total;
      s.job_head := r.head;
      s.job_complete := r.holes = 0;
      s.job_state := J_HEAD;
    case J_HEAD:
      if o.even then
        assert o.job_head != NONE "job without descriptors";
        job_read := true;
        job_quarter := quarter_of(o.job_head);
        s.desc_rd[job_quarter] := o.desc[o.job_head];
        desc_access[job_quarter] := desc_access[job_quarter] + 1;
        s.job_state := J_EMIT;
      endif;
    case J_EMIT:
      data := o.desc_rd[quarter_of(o.job_head)];
      s.job_out.valid := true;
      s.job_out.kind := o.job_complete ? 0 : 1;
      cover "datagram drop job" !o.job_complete;
      cover "complete job" o.job_complete;
      s.job_out.key := o.job_key;
      s.job_out.total := o.job_total;
      s.job_out.cell := data.cell;
      s.job_credits := s.job_credits - 1;
      s.chain_queue[o.chain_count].inline := false;
      s.chain_queue[o.chain_count].head := o.job_head;
      s.chain_count := o.chain_count + 1;
      s.job_state := J_IDLE;
      undefine s.job_key;
      undefine s.job_total;
      undefine s.job_head;
      undefine s.job_complete;
  endswitch;
  if s.job_state = J_IDLE then
    undefine s.job_set;
    undefine s.job_way;
  endif;

  -- Chain reader
  undefine s.desc_out;
  s.desc_out.valid := false;
  s.desc_credits := o.desc_credits + (o.desc_credit_in ? 1 : 0);
  if o.chain_wait then
    data := o.desc_rd[quarter_of(o.chain_ptr)];
    assert o.used[o.chain_ptr] "chain reader sends a free descriptor";
    s.used[o.chain_ptr] := false;
    undefine s.desc[o.chain_ptr];
    s.desc_out.valid := true;
    s.desc_out.last := data.next = NONE;
    s.desc_out.first := data.first;
    s.desc_out.last_unit := data.last;
    s.desc_out.cell := data.cell;
    s.chain_wait := false;
    if data.next = NONE then
      for i: 0..CHAIN_DEPTH-1 do
        if i + 1 < s.chain_count then
          s.chain_queue[i] := s.chain_queue[i+1];
        endif;
      endfor;
      s.chain_count := s.chain_count - 1;
      undefine s.chain_queue[s.chain_count];
      s.chain_started := false;
      s.chain_ptr := NONE;
    else
      s.chain_started := true;
      s.chain_ptr := data.next;
    endif;
  elsif o.chain_count > 0 then
    if o.chain_queue[0].inline then
      if o.desc_credits > 0 then
        f := o.chain_queue[0].frag;
        s.desc_out.valid := true;
        s.desc_out.last := true;
        s.desc_out.first := f.first;
        s.desc_out.last_unit := f.last;
        s.desc_out.cell := f.cell;
        s.desc_credits := s.desc_credits - 1;
        for i: 0..CHAIN_DEPTH-1 do
          if i + 1 < s.chain_count then
            s.chain_queue[i] := s.chain_queue[i+1];
          endif;
        endfor;
        s.chain_count := s.chain_count - 1;
        undefine s.chain_queue[s.chain_count];
      endif;
    elsif o.even then
      ptr := o.chain_started ? o.chain_ptr : o.chain_queue[0].head;
      cover "chain reader yields to the job engine"
        o.desc_credits > 0 & job_read & job_quarter = quarter_of(ptr);
      if o.desc_credits > 0 & !(job_read & job_quarter = quarter_of(ptr)) then
        s.desc_rd[quarter_of(ptr)] := o.desc[ptr];
        desc_access[quarter_of(ptr)] := desc_access[quarter_of(ptr)] + 1;
        s.chain_ptr := ptr;
        s.chain_wait := true;
        s.desc_credits := s.desc_credits - 1;
      endif;
    endif;
  endif;

  -- One user per SRAM per cycle
  for w: way_t do
    assert ctx_access[w] <= 1 "two accesses to one context SRAM in a cycle";
  endfor;
  for qq: quarter_t do
    assert desc_access[qq] <= 1 "two accesses to one descriptor SRAM in a cycle";
  endfor;

  -- Ready descriptors, one cycle behind the bitmap
  for qq: quarter_t do
    s.ready_valid[qq] := false;
    undefine s.ready_slot[qq];
    for i: slot_t do
      if !s.ready_valid[qq] & !o.used[qq * PER_QUARTER + i] then
        s.ready_valid[qq] := true;
        s.ready_slot[qq] := i;
      endif;
    endfor;
  endfor;

  -- Walker: job queue and descriptor FIFO, checks every descriptor
  pop_job := false;
  pop_desc := false;
  if take then
    if !o.walker.active & o.walker_job_count > 0 then
      pop_job := true;
    elsif o.walker.active & o.walker_desc_count > 0 then
      pop_desc := true;
    endif;
  endif;
  s.job_credit_in := pop_job;
  s.desc_credit_in := pop_desc;
  if pop_job then
    s.walker.active := true;
    s.walker.kind := o.walker_jobs[0].kind;
    s.walker.key := o.walker_jobs[0].key;
    s.walker.total := o.walker_jobs[0].total;
    s.walker.cell := o.walker_jobs[0].cell;
    s.walker.expect := 0;
    for i: 0..JOB_DEPTH-1 do
      if i + 1 < o.walker_job_count then
        s.walker_jobs[i] := o.walker_jobs[i+1];
      endif;
    endfor;
    s.walker_job_count := o.walker_job_count - 1;
    undefine s.walker_jobs[s.walker_job_count];
  endif;
  if pop_desc then
    wd := o.walker_descs[0];
    assert s.cell_held[wd.cell] "walker frees a free cell";
    assert s.cell_frag[wd.cell].key = o.walker.key "descriptor of another datagram";
    assert frag_desc_matches(s.cell_frag[wd.cell], wd.first, wd.last_unit, wd.cell)
      "descriptor differs from its fragment";
    switch o.walker.kind
      case 0:
        assert wd.first = o.walker.expect "complete datagram out of order or with a gap";
      case 1:
        assert wd.first >= o.walker.expect "dropped datagram out of order";
      case 2:
        assert wd.cell = o.walker.cell & wd.last "fragment drop with a wrong descriptor";
    endswitch;
    if o.walker.kind = 0 & wd.first = 0 then
      assert wd.cell = o.walker.cell "job head cell is not the first fragment's";
    endif;
    s.walker.expect := wd.last_unit + 1;
    s.cell_held[wd.cell] := false;
    undefine s.cell_frag[wd.cell];
    if wd.last then
      if o.walker.kind = 0 then
        assert wd.last_unit + 1 = o.walker.total "complete datagram ends short";
      endif;
      undefine s.walker;
      s.walker.active := false;
    endif;
    for i: 0..DESC_DEPTH-1 do
      if i + 1 < o.walker_desc_count then
        s.walker_descs[i] := o.walker_descs[i+1];
      endif;
    endfor;
    s.walker_desc_count := o.walker_desc_count - 1;
    undefine s.walker_descs[s.walker_desc_count];
  endif;
  if o.job_out.valid then
    assert s.walker_job_count < JOB_DEPTH "job sent without credit";
    s.walker_jobs[s.walker_job_count] := o.job_out;
    s.walker_job_count := s.walker_job_count + 1;
  endif;
  if o.desc_out.valid then
    assert s.walker_desc_count < DESC_DEPTH "descriptor sent without credit";
    s.walker_descs[s.walker_desc_count] := o.desc_out;
    s.walker_desc_count := s.walker_desc_count + 1;
  endif;

  -- Top: send a fragment with a credit and a free cell
  s.frag_credits := o.frag_credits + (o.frag_credit_out ? 1 : 0);
  undefine s.in_reg;
  s.in_reg_valid := false;
  if send > 0 then
    s.in_reg_valid := true;
    s.in_reg := menu_frag(send, first_free_cell());
    s.cell_held[s.in_reg.cell] := true;
    s.cell_frag[s.in_reg.cell] := s.in_reg;
    s.frag_credits := s.frag_credits - 1;
    s.sent := o.sent + 1;
  endif;

  -- Age tick on every stored and staged record
  if tick then
    for st: set_t do
      for w: way_t do
        grow_older(s.ctx[st][w]);
        grow_older(s.shadow[st][w]);
      endfor;
    endfor;
    for w: way_t do
      if !isundefined(s.ctx_rd[w].valid) then
        grow_older(s.ctx_rd[w]);
      endif;
    endfor;
    if s.merge.valid & !isundefined(s.merge.rec.valid) then
      grow_older(s.merge.rec);
    endif;
    if s.wr.valid & s.wr.write then
      grow_older(s.wr.rec);
    endif;
  endif;
end;

procedure reset(sc: scenario_t);
begin
  undefine s;
  s.scenario := sc;
  s.draining := false;
  s.even := true;
  s.sent := 0;
  s.frag_credits := FRAG_DEPTH;
  for c: cell_t do
    s.cell_held[c] := false;
  endfor;
  s.in_reg_valid := false;
  s.frag_count := 0;
  s.frag_credit_out := false;
  s.frag_wait := 0;
  for st: set_t do
    for w: way_t do
      s.ctx[st][w] := empty_context();
      s.shadow[st][w] := empty_context();
    endfor;
  endfor;
  s.scan_set := 0;
  s.lookup.valid := false;
  s.merge.valid := false;
  s.wr.valid := false;
  s.link.valid := false;
  s.link_write.valid := false;
  for d: desc_index_t do
    s.used[d] := false;
  endfor;
  for q: quarter_t do
    s.ready_valid[q] := true;
    s.ready_slot[q] := 0;
  endfor;
  s.done_count := 0;
  s.drop_count := 0;
  s.job_state := J_IDLE;
  s.job_last_drop := false;
  s.job_credits := JOB_DEPTH;
  s.job_credit_in := false;
  s.job_out.valid := false;
  s.chain_count := 0;
  s.chain_started := false;
  s.chain_wait := false;
  s.chain_ptr := NONE;
  s.desc_credits := DESC_DEPTH;
  s.desc_credit_in := false;
  s.desc_out.valid := false;
  s.walker_job_count := 0;
  s.walker_desc_count := 0;
  s.walker.active := false;
end;

ruleset sc: scenario_t do
  startstate "after initialization"
  begin
    reset(sc);
  end;
end;

-- Free choice of the sending time, walker stalls and age ticks
ruleset send: boolean; take: boolean; tick: boolean do
  rule "cycle"
    !s.draining & (!tick | s.even) &
    (!send | (scenario_step(s.scenario, s.sent) > 0 & s.frag_credits > 0 & cell_free_any()))
  ==>
  begin
    cycle(send ? scenario_step(s.scenario, s.sent) : 0, take, tick);
  end;
end;

-- Draining may start at any point of the sequence, and the rest of it is not
-- sent. The walker then takes in every cycle. A drain step is eight cycles
-- with two age ticks, so every set is scanned at both ages and a stuck engine
-- shows as a step that changes nothing, which the checker reports as a
-- deadlock.
rule "start draining"
  !s.draining
==>
begin
  s.draining := true;
end;

rule "drain"
  s.draining & !drained()
==>
begin
  for i: 0..7 do
    cycle(0, true, s.even & (i < 2 | (i >= 4 & i < 6)));
  endfor;
end;

rule "restart"
  s.draining & drained()
==>
begin
  reset(s.scenario);
end;

-- Every held cell is referenced exactly once, a free cell nowhere
function cell_refs(c: cell_t): 0..20;
var n: 0..20;
begin
  n := 0;
  if s.in_reg_valid & s.in_reg.cell = c then
    n := n + 1;
  endif;
  for i: 0..FRAG_DEPTH-1 do
    if i < s.frag_count then
      if s.frag_queue[i].cell = c then
        n := n + 1;
      endif;
    endif;
  endfor;
  if s.lookup.valid & s.lookup.kind = OP_FRAG then
    if s.lookup.frag.cell = c then
      n := n + 1;
    endif;
  endif;
  if s.merge.valid & s.merge.kind = OP_FRAG then
    if s.merge.frag.cell = c then
      n := n + 1;
    endif;
  endif;
  if s.wr.valid & s.wr.kind = OP_FRAG then
    if s.wr.frag.cell = c then
      n := n + 1;
    endif;
  endif;
  if s.link.valid & s.link.data.cell = c then
    n := n + 1;
  endif;
  if s.link_write.valid & s.link_write.new_data.cell = c then
    n := n + 1;
  endif;
  for d: desc_index_t do
    if s.used[d] & !isundefined(s.desc[d].cell) then
      if s.desc[d].cell = c then
        n := n + 1;
      endif;
    endif;
  endfor;
  for i: 0..DROP_DEPTH-1 do
    if i < s.drop_count then
      if s.drop_queue[i].cell = c then
        n := n + 1;
      endif;
    endif;
  endfor;
  for i: 0..CHAIN_DEPTH-1 do
    if i < s.chain_count then
      if s.chain_queue[i].inline then
        if s.chain_queue[i].frag.cell = c then
          n := n + 1;
        endif;
      endif;
    endif;
  endfor;
  if s.desc_out.valid & s.desc_out.cell = c then
    n := n + 1;
  endif;
  for i: 0..DESC_DEPTH-1 do
    if i < s.walker_desc_count then
      if s.walker_descs[i].cell = c then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

invariant "cell ownership"
  forall c: cell_t do
    cell_refs(c) = (s.cell_held[c] ? 1 : 0)
  end;
