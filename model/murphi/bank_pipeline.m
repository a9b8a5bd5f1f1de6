-- ============================================================================
-- bank_pipeline.m: bank pipeline, write buffer, credits and sweep
-- ============================================================================

-- ---------------------------------------------------------------------------
-- Sizes
-- ---------------------------------------------------------------------------

-- One rule firing is one clock edge. The frontend picks its request and
-- exp_ready for the cycle, and the bank does the rest deterministically.
-- Inserts install queue 0 and commits move a flow to queue 1, and exp_ready
-- is only raised with an event waiting. Every way is taken as older than the
-- timeout, so only its hit bit or its migrating bit keeps it through a visit.
-- Stamps are still written as whole rows, with a single value.
const
  BUCKETS    : 1;
  WAYS       : 2;
  STASH      : 1;
  KEYS       : 2;
  QUEUES     : 2;
  TICKS      : 1;
  WB_DEPTH   : 3;
  FE_CREDITS : 2;
  EXP_DEPTH  : 2;

type
  bucket_t  : 0..BUCKETS-1;
  visit_t   : 0..BUCKETS;
  way_t     : 0..WAYS-1;
  way_find  : 0..WAYS;
  stash_t   : 0..STASH-1;
  stash_find: 0..STASH;
  slot_t    : 0..WAYS+STASH-1;
  key_t     : 0..KEYS-1;
  queue_t   : 0..QUEUES-1;
  tick_t    : 0..TICKS-1;
  wb_index  : 0..WB_DEPTH-1;
  wb_fill   : 0..WB_DEPTH;
  credit_t  : 0..FE_CREDITS;
  exp_fill  : 0..EXP_DEPTH;

  op_kind   : enum { LOOKUP, INSERT, UPDATE, COMMIT, SWEEP };
  status_t  : enum { OK, DUPLICATE, FULL };

  word : record
    valid     : boolean;
    migrating : boolean;
    queue     : queue_t;
  end;

  -- A bucket as the three kinds of macro hold it
  row : record
    key   : array [way_t] of key_t;
    state : array [way_t] of word;
    stamp : array [way_t] of tick_t;
  end;

  -- A posted write: key macro of one way, the state row, the stamp row
  write : record
    bucket    : bucket_t;
    key_way   : way_find;
    key       : key_t;
    has_state : boolean;
    state     : array [way_t] of word;
    has_stamp : boolean;
    stamp     : array [way_t] of tick_t;
    sweep     : boolean;
  end;

  operation : record
    kind   : op_kind;
    bucket : visit_t;
    key    : key_t;
    slot   : slot_t;
    queue  : queue_t;
  end;

  stash_entry : record
    valid     : boolean;
    migrating : boolean;
    key       : key_t;
    queue     : queue_t;
    stamp     : tick_t;
    hit       : boolean;
  end;

-- ---------------------------------------------------------------------------
-- State
-- ---------------------------------------------------------------------------

var
  -- Macros and flops
  sram    : array [bucket_t] of row;
  stash   : array [stash_t] of stash_entry;
  hit_map : array [bucket_t] of array [way_t] of boolean;
  now     : tick_t;
  visit   : visit_t;

  -- Pipeline registers
  req_valid : boolean;
  req       : operation;
  rd_valid  : boolean;
  rd        : operation;
  rd_data   : row;
  dec_valid : boolean;
  dec       : operation;
  dec_posts : boolean;
  dec_write : write;
  rsp_credit_flag : boolean;

  -- Write buffer, oldest first
  wb_count : wb_fill;
  wb       : array [wb_index] of write;
  drain_credit_flag : boolean;

  exp_count : exp_fill;
  fe_credits : credit_t;

  -- Reference: the table with every decided operation applied in order
  table : array [bucket_t] of row;

-- ---------------------------------------------------------------------------
-- Helpers
-- ---------------------------------------------------------------------------

function frontend_write(op : operation) : boolean;
begin
  return op.kind = INSERT | op.kind = UPDATE | op.kind = COMMIT;
end;

function same_way(a : row; b : row; w : way_t) : boolean;
begin
  if a.state[w].valid != b.state[w].valid then
    return false;
  end;
  if !a.state[w].valid then
    return true;
  end;
  return a.key[w] = b.key[w] & a.state[w].migrating = b.state[w].migrating
       & a.state[w].queue = b.state[w].queue & a.stamp[w] = b.stamp[w];
end;

function same_row(a : row; b : row) : boolean;
begin
  for w : way_t do
    if !same_way(a, b, w) then
      return false;
    end;
  end;
  return true;
end;

function normal(data : row) : row;
var result : row;
begin
  result := data;

  -- Fields of a free way are don't-care
  for w : way_t do
    if !result.state[w].valid then
      undefine result.key[w];
      undefine result.state[w].migrating;
      undefine result.state[w].queue;
      undefine result.stamp[w];
    end;
  end;
  return result;
end;

function apply(base : row; entry : write) : row;
var result : row;
begin
  result := base;
  if entry.key_way < WAYS then
    result.key[entry.key_way] := entry.key;
  end;
  if entry.has_state then
    result.state := entry.state;
  end;
  if entry.has_stamp then
    result.stamp := entry.stamp;
  end;
  return normal(result);
end;

-- Read data merged with the buffer and the decision register, youngest last
function merged(bucket : bucket_t; data : row) : row;
var result : row;
begin
  result := data;
  for i : wb_index do
    if i < wb_count then
      if wb[i].bucket = bucket then
        result := apply(result, wb[i]);
      end;
    end;
  end;
  if dec_valid & dec_posts then
    if dec_write.bucket = bucket then
      result := apply(result, dec_write);
    end;
  end;
  return result;
end;

function current(bucket : bucket_t) : row;
begin
  return merged(bucket, sram[bucket]);
end;

-- Rumur cannot pass one call's record result straight into another call
function holds_table(bucket : bucket_t) : boolean;
var data : row;
begin
  data := current(bucket);
  return same_row(data, table[bucket]);
end;

function sweep_busy() : boolean;
begin
  if (req_valid & req.kind = SWEEP) | (rd_valid & rd.kind = SWEEP) | (dec_valid & dec.kind = SWEEP) then
    return true;
  end;
  for i : wb_index do
    if i < wb_count then
      if wb[i].sweep then
        return true;
      end;
    end;
  end;
  return false;
end;

function frontend_entries() : wb_fill;
var count : wb_fill;
begin
  count := 0;
  for i : wb_index do
    if i < wb_count then
      if !wb[i].sweep then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function credits_held() : 0..FE_CREDITS * 4;
var count : 0..FE_CREDITS * 4;
begin
  count := fe_credits + frontend_entries();
  if req_valid & frontend_write(req) then count := count + 1; end;
  if rd_valid & frontend_write(rd) then count := count + 1; end;
  if dec_valid & frontend_write(dec) then count := count + 1; end;
  if rsp_credit_flag then count := count + 1; end;
  if drain_credit_flag then count := count + 1; end;
  return count;
end;

function key_in_way(data : row; key : key_t) : way_find;
begin
  for w : way_t do
    if data.state[w].valid then
      if data.key[w] = key then
        return w;
      end;
    end;
  end;
  return WAYS;
end;

function key_in_stash(key : key_t) : stash_find;
begin
  for e : stash_t do
    if stash[e].valid then
      if stash[e].key = key then
        return e;
      end;
    end;
  end;
  return STASH;
end;

function free_way(data : row) : way_find;
begin
  for w : way_t do
    if !data.state[w].valid then
      return w;
    end;
  end;
  return WAYS;
end;

function free_stash() : stash_find;
begin
  for e : stash_t do
    if !stash[e].valid then
      return e;
    end;
  end;
  return STASH;
end;

function old(stamp : tick_t) : boolean;
begin
  return true;
end;

-- A commit names a slot that holds a migrating flow and no commit of it is
-- already in flight, as the frontend's migration table ensures.
function commit_allowed(slot : slot_t) : boolean;
var data : row;
begin
  if (req_valid & req.kind = COMMIT & req.slot = slot) | (rd_valid & rd.kind = COMMIT & rd.slot = slot)
     | (dec_valid & dec.kind = COMMIT & dec.slot = slot) then
    return false;
  end;
  if slot < WAYS then
    data := table[0];
    return data.state[slot].valid & data.state[slot].migrating;
  else
    return stash[slot - WAYS].valid & stash[slot - WAYS].migrating;
  end;
end;

-- ---------------------------------------------------------------------------
-- Start: after the init sweep
-- ---------------------------------------------------------------------------

startstate "bank ready"
begin
  undefine sram;
  undefine stash;
  undefine table;
  for b : bucket_t do
    for w : way_t do
      sram[b].state[w].valid := false;
      table[b].state[w].valid := false;
      hit_map[b][w] := false;
    end;
  end;
  for e : stash_t do
    stash[e].valid := false;
  end;
  now := 0;
  visit := 0;
  req_valid := false;
  undefine req;
  rd_valid := false;
  undefine rd;
  undefine rd_data;
  dec_valid := false;
  undefine dec;
  dec_posts := false;
  undefine dec_write;
  rsp_credit_flag := false;
  wb_count := 0;
  undefine wb;
  drain_credit_flag := false;
  exp_count := 0;
  fe_credits := FE_CREDITS;
end;

-- ---------------------------------------------------------------------------
-- Clock edge
-- ---------------------------------------------------------------------------

-- kind: 0 none, 1 lookup, 2 insert, 3 update, 4 commit
procedure edge(kind : 0..4; key : key_t; queue : queue_t; slot : slot_t; exp_ready : boolean);
var view : row;
var next : row;
var decided : boolean;
var posts : boolean;
var entry : write;
var credit_now : boolean;
var w : way_find;
var e : stash_find;
var free_events : exp_fill;
var expirable : 0..WAYS+STASH;
var expired : 0..WAYS+STASH;
var pushes : exp_fill;
var drained : boolean;
var drained_entry : write;
var next_wb_count : wb_fill;
var returned : 0..2;
var sweep_free : boolean;
begin
  sweep_free := !sweep_busy();

  -- ------------------------------------------------------------------
  -- Decision of the operation in the read stage
  -- ------------------------------------------------------------------
  decided := rd_valid;
  posts := false;
  credit_now := false;
  pushes := 0;
  undefine entry;
  if rd_valid then
    if rd.kind != SWEEP | rd.bucket < BUCKETS then
      view := merged(rd.bucket, rd_data);
      assert same_row(view, table[rd.bucket]) "decision sees a table other than the sequential one";
      next := view;
    end;

    switch rd.kind
    case LOOKUP:
      w := key_in_way(view, rd.key);
      if w < WAYS then
        hit_map[rd.bucket][w] := true;
      else
        e := key_in_stash(rd.key);
        if e < STASH then
          stash[e].hit := true;
        end;
      end;

    case INSERT:
      if key_in_way(view, rd.key) < WAYS | key_in_stash(rd.key) < STASH then
        credit_now := true;
      else
        w := free_way(view);
        if w < WAYS then
          next.key[w] := rd.key;
          next.state[w].valid := true;
          next.state[w].migrating := false;
          next.state[w].queue := rd.queue;
          next.stamp[w] := now;
          hit_map[rd.bucket][w] := false;
          posts := true;
          entry.key_way := w;
          entry.key := rd.key;
          entry.has_state := true;
          entry.has_stamp := true;
        else
          e := free_stash();
          if e < STASH then
            stash[e].valid := true;
            stash[e].migrating := false;
            stash[e].key := rd.key;
            stash[e].queue := rd.queue;
            stash[e].stamp := now;
            stash[e].hit := false;
          end;
          credit_now := true;
        end;
      end;

    case UPDATE:
      w := key_in_way(view, rd.key);
      if w < WAYS then
        next.state[w].migrating := true;
        posts := true;
        entry.key_way := WAYS;
        entry.has_state := true;
        entry.has_stamp := false;
      else
        e := key_in_stash(rd.key);
        if e < STASH then
          stash[e].migrating := true;
        end;
        credit_now := true;
      end;

    case COMMIT:
      if rd.slot < WAYS then
        assert view.state[rd.slot].valid & view.state[rd.slot].migrating "commit to a way that is not migrating";
        next.state[rd.slot].queue := rd.queue;
        next.state[rd.slot].migrating := false;
        posts := true;
        entry.key_way := WAYS;
        entry.has_state := true;
        entry.has_stamp := false;
      else
        assert stash[rd.slot - WAYS].valid & stash[rd.slot - WAYS].migrating "commit to a stash entry that is not migrating";
        stash[rd.slot - WAYS].queue := rd.queue;
        stash[rd.slot - WAYS].migrating := false;
        credit_now := true;
      end;

    case SWEEP:
      -- Events pushed at this edge must fit beside those already queued
      free_events := EXP_DEPTH - exp_count;
      expirable := 0;
      expired := 0;
      if rd.bucket < BUCKETS then
        entry.key_way := WAYS;
        entry.has_state := false;
        entry.has_stamp := false;
        for x : way_t do
          if view.state[x].valid then
            if hit_map[rd.bucket][x] then
              next.stamp[x] := now;
              hit_map[rd.bucket][x] := false;
              entry.has_stamp := true;
            elsif !view.state[x].migrating & old(view.stamp[x]) then
              expirable := expirable + 1;
              if expired < free_events then
                expired := expired + 1;
                next.state[x].valid := false;
                entry.has_state := true;
              end;
            end;
          end;
        end;
        posts := entry.has_state | entry.has_stamp;
      else
        for x : stash_t do
          if stash[x].valid then
            if stash[x].hit then
              stash[x].stamp := now;
              stash[x].hit := false;
            elsif !stash[x].migrating & old(stash[x].stamp) then
              expirable := expirable + 1;
              if expired < free_events then
                expired := expired + 1;
                stash[x].valid := false;
                undefine stash[x].migrating;
                undefine stash[x].key;
                undefine stash[x].queue;
                undefine stash[x].stamp;
                undefine stash[x].hit;
              end;
            end;
          end;
        end;
      end;
      pushes := expired;

      -- Stay on the bucket while something in it is left to expire
      if expirable = expired then
        visit := (visit + 1) % (BUCKETS + 1);
      end;
    end;

    if rd.kind != SWEEP | rd.bucket < BUCKETS then
      table[rd.bucket] := normal(next);
      if posts then
        entry.bucket := rd.bucket;
        entry.sweep := rd.kind = SWEEP;
        if entry.has_state then
          entry.state := next.state;
        end;
        if entry.has_stamp then
          entry.stamp := next.stamp;
        end;
        for x : way_t do
          if !next.state[x].valid then
            undefine entry.state[x].migrating;
            undefine entry.state[x].queue;
            undefine entry.stamp[x];
          end;
        end;
        if !entry.has_state then
          undefine entry.state;
        end;
        if !entry.has_stamp then
          undefine entry.stamp;
        end;
      end;
    end;
  end;

  -- ------------------------------------------------------------------
  -- Credits seen by the frontend at this edge
  -- ------------------------------------------------------------------
  returned := 0;
  if rsp_credit_flag then returned := returned + 1; end;
  if drain_credit_flag then returned := returned + 1; end;

  -- ------------------------------------------------------------------
  -- Write buffer: drain in a read-free cycle, then post from decision
  -- ------------------------------------------------------------------
  drained := false;
  next_wb_count := wb_count;
  if !req_valid & wb_count > 0 then
    drained := true;
    drained_entry := wb[0];
    sram[drained_entry.bucket] := apply(sram[drained_entry.bucket], drained_entry);
    for i : 0..WB_DEPTH-2 do
      wb[i] := wb[i + 1];
    end;
    undefine wb[WB_DEPTH-1];
    next_wb_count := wb_count - 1;
  end;
  if dec_valid & dec_posts then
    assert next_wb_count < WB_DEPTH "write buffer overflow";
    wb[next_wb_count] := dec_write;
    next_wb_count := next_wb_count + 1;
  end;
  wb_count := next_wb_count;
  drain_credit_flag := drained & !drained_entry.sweep;

  -- ------------------------------------------------------------------
  -- Response stage
  -- ------------------------------------------------------------------
  rsp_credit_flag := dec_valid & frontend_write(dec) & !dec_posts;

  -- ------------------------------------------------------------------
  -- Decision register
  -- ------------------------------------------------------------------
  dec_valid := decided;
  if decided then
    dec := rd;
    dec_posts := posts;
    if frontend_write(rd) then
      assert posts != credit_now "write operation both posts and returns its credit";
    end;
    if posts then
      dec_write := entry;
    else
      undefine dec_write;
    end;
  else
    undefine dec;
    dec_posts := false;
    undefine dec_write;
  end;

  -- ------------------------------------------------------------------
  -- Read stage: all macros sample the request register's bucket
  -- ------------------------------------------------------------------
  rd_valid := req_valid;
  if req_valid then
    rd := req;
    if req.kind != SWEEP | req.bucket < BUCKETS then
      rd_data := sram[req.bucket];
    else
      undefine rd_data;
    end;
  else
    undefine rd;
    undefine rd_data;
  end;

  -- ------------------------------------------------------------------
  -- Request register: the frontend's request, else a sweep visit
  -- ------------------------------------------------------------------
  undefine req;
  if kind != 0 then
    req_valid := true;
    req.key := key;
    req.bucket := key % BUCKETS;
    switch kind
    case 1:
      req.kind := LOOKUP;
    case 2:
      req.kind := INSERT;
      req.queue := queue;
    case 3:
      req.kind := UPDATE;
    case 4:
      req.kind := COMMIT;
      req.bucket := 0;
      req.slot := slot;
      req.queue := queue;
      undefine req.key;
    end;
    if kind != 4 then
      undefine req.slot;
    end;
    if kind != 2 & kind != 4 then
      undefine req.queue;
    end;
  elsif sweep_free then
    req_valid := true;
    req.kind := SWEEP;
    req.bucket := visit;
  else
    req_valid := false;
  end;

  -- ------------------------------------------------------------------
  -- Frontend credits, expiry queue
  -- ------------------------------------------------------------------
  fe_credits := fe_credits + returned - (kind >= 2 ? 1 : 0);

  if exp_ready & exp_count > 0 then
    exp_count := exp_count - 1;
  end;
  assert exp_count + pushes <= EXP_DEPTH "expiry event lost";
  exp_count := exp_count + pushes;
end;

-- ---------------------------------------------------------------------------
-- Clock edges, one for each request the frontend can present
-- ---------------------------------------------------------------------------

ruleset exp_ready : boolean do
  rule "idle cycle"
    exp_ready -> exp_count > 0
  ==>
  begin
    edge(0, 0, 0, 0, exp_ready);
  end;
end;

ruleset key : key_t; exp_ready : boolean do
  rule "lookup"
    exp_ready -> exp_count > 0
  ==>
  begin
    edge(1, key, 0, 0, exp_ready);
  end;
end;

ruleset key : key_t; exp_ready : boolean do
  rule "insert"
    fe_credits > 0 & (exp_ready -> exp_count > 0)
  ==>
  begin
    edge(2, key, 0, 0, exp_ready);
  end;
end;

ruleset key : key_t; exp_ready : boolean do
  rule "update"
    fe_credits > 0 & (exp_ready -> exp_count > 0)
  ==>
  begin
    edge(3, key, 0, 0, exp_ready);
  end;
end;

ruleset slot : slot_t; exp_ready : boolean do
  rule "commit"
    fe_credits > 0 & commit_allowed(slot) & (exp_ready -> exp_count > 0)
  ==>
  begin
    edge(4, 0, 1, slot, exp_ready);
  end;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "credits are conserved"
  credits_held() = FE_CREDITS;

invariant "the sweep has one operation or entry at most"
  (wb_count > 0 -> frontend_entries() <= FE_CREDITS)
  & !(rd_valid & rd.kind = SWEEP & dec_valid & dec.kind = SWEEP);

invariant "the pipeline holds the sequential table"
  forall b : bucket_t do holds_table(b) end;

liveness "every credit can come back"
  fe_credits = FE_CREDITS & wb_count = 0;

liveness "the sweep can come round"
  visit = BUCKETS;
