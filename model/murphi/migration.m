-- ============================================================================
-- migration.m: migration exchange between frontend, bank and queues
-- ============================================================================

-- ---------------------------------------------------------------------------
-- Sizes
-- ---------------------------------------------------------------------------

-- Tags are kept modulo HORIZON, the stand-in for 2^16, and extended values
-- modulo EXTENDED, the stand-in for 2^24. Every tag that can still be read
-- (in flight, queued or reported) lies within HORIZON of the newest tag.
-- Extended values are held as their lag behind the newest decided tag,
-- which keeps the arithmetic of the hardware and removes the absolute count.
-- FIRST_LAG stands for 49,151 and STALE_LAG for 2^22. IDLE_LAG is the
-- largest step of T at one lookup, set by an idle time below 2^22 lookups.
const
  HORIZON           : 4;
  EXTENDED          : 16;
  QUEUES            : 2;
  ENTRIES           : 2;
  DEPTH             : 3;
  CREDITS           : 2;
  IDLE_LAG          : 3;
  FIRST_LAG         : 2;
  STALE_LAG         : 4;

  -- false: the first report is extended from T - FIRST_LAG
  -- true:  the chain starts at N - HORIZON + 1 when the entry opens
  FIRST_FROM_NEWEST : false;

  -- false: reports apply however far T has run ahead of R
  STALE_RULE        : true;

type
  tag_t      : 0..HORIZON-1;
  ext_t      : 0..EXTENDED-1;
  queue_t    : 0..QUEUES-1;
  entry_t    : 0..ENTRIES-1;
  entry_find : 0..ENTRIES;
  count_t    : 0..DEPTH;
  fill_t     : 0..HORIZON;
  credit_t   : 0..CREDITS;

  op_kind    : enum { LOOKUP_FLOW, LOOKUP_OTHER, UPDATE, INSERT, COMMIT };
  entry_kind : enum { FREE, RESERVED, OPEN, DRAINED, COMMITTING };

  -- One bank operation, request and response
  operation : record
    kind      : op_kind;
    done      : boolean;
    tag       : tag_t;
    queue     : queue_t;
    entry     : entry_t;
    hit       : boolean;
    old_queue : queue_t;
    migrating : boolean;
  end;

  packet : record
    tag  : tag_t;
    flow : boolean;
  end;

  queue_state : record
    fill    : fill_t;
    packets : array [0..HORIZON-1] of packet;
    removed : tag_t;
  end;

  migration_entry : record
    state      : entry_kind;
    old_queue  : queue_t;
    new_queue  : queue_t;
    last_lag   : ext_t;
    report_lag : ext_t;
    reported   : boolean;
    stale      : boolean;
  end;

-- ---------------------------------------------------------------------------
-- State
-- ---------------------------------------------------------------------------

var
  arrived    : tag_t;
  pipe       : array [0..DEPTH-1] of operation;
  pipe_fill  : count_t;
  credits    : credit_t;

  way_valid     : boolean;
  way_migrating : boolean;
  way_queue     : queue_t;

  newest  : tag_t;
  entries : array [entry_t] of migration_entry;

  queues       : array [queue_t] of queue_state;
  report_valid : boolean;
  report_queue : queue_t;
  report_index : tag_t;

  accepted_queue : queue_t;

-- ---------------------------------------------------------------------------
-- Helpers
-- ---------------------------------------------------------------------------

function distance(tag : tag_t) : tag_t;
begin
  return (arrived - tag + HORIZON) % HORIZON;
end;

function busy(e : entry_t) : boolean;
begin
  return entries[e].state = OPEN | entries[e].state = DRAINED | entries[e].state = COMMITTING;
end;

function busy_entry() : entry_find;
begin
  for e : entry_t do
    if busy(e) then
      return e;
    end;
  end;
  return ENTRIES;
end;

function free_entry() : entry_find;
begin
  for e : entry_t do
    if entries[e].state = FREE then
      return e;
    end;
  end;
  return ENTRIES;
end;

function flow_queued(q : queue_t) : boolean;
begin
  for i : 0..HORIZON-1 do
    if i < queues[q].fill then
      if queues[q].packets[i].flow then
        return true;
      end;
    end;
  end;
  return false;
end;

function flow_queued_elsewhere(q : queue_t) : boolean;
begin
  for other : queue_t do
    if other != q & flow_queued(other) then
      return true;
    end;
  end;
  return false;
end;

function window_open() : boolean;
begin
  for i : 0..DEPTH-1 do
    if i < pipe_fill then
      if (pipe[i].kind = LOOKUP_FLOW | pipe[i].kind = LOOKUP_OTHER) & distance(pipe[i].tag) > HORIZON - 2 then
        return false;
      end;
    end;
  end;
  for q : queue_t do
    for i : 0..HORIZON-1 do
      if i < queues[q].fill then
        if distance(queues[q].packets[i].tag) > HORIZON - 2 then
          return false;
        end;
      end;
    end;
  end;
  if report_valid & distance(report_index) > HORIZON - 2 then
    return false;
  end;

  -- The idle drain closes an entry before IDLE_LAG tags arrive after its
  -- last tag, so a lookup moves T by at most IDLE_LAG.
  for e : entry_t do
    if entries[e].state = OPEN & entries[e].last_lag + distance(newest) >= IDLE_LAG then
      return false;
    end;
  end;
  return true;
end;

function writes_in_flight() : count_t;
var count : count_t;
begin
  count := 0;
  for i : 0..DEPTH-1 do
    if i < pipe_fill then
      if pipe[i].kind = UPDATE | pipe[i].kind = INSERT | pipe[i].kind = COMMIT then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

procedure arrive();
begin
  for q : queue_t do
    if !isundefined(queues[q].removed) then
      if distance(queues[q].removed) = HORIZON - 1 then
        undefine queues[q].removed;
      end;
    end;
  end;
  arrived := (arrived + 1) % HORIZON;
end;

procedure push(kind : op_kind; tag : tag_t; q : queue_t; e : entry_t);
begin
  undefine pipe[pipe_fill];
  pipe[pipe_fill].kind := kind;
  pipe[pipe_fill].done := false;
  if kind = LOOKUP_FLOW | kind = LOOKUP_OTHER then
    pipe[pipe_fill].tag := tag;
  end;
  if kind = LOOKUP_OTHER | kind = UPDATE | kind = INSERT | kind = COMMIT then
    pipe[pipe_fill].queue := q;
  end;
  if kind = UPDATE | kind = COMMIT then
    pipe[pipe_fill].entry := e;
  end;
  pipe_fill := pipe_fill + 1;
end;

procedure pop();
begin
  for i : 0..DEPTH-2 do
    pipe[i] := pipe[i + 1];
  end;
  undefine pipe[DEPTH-1];
  pipe_fill := pipe_fill - 1;
end;

-- T - R read as a signed number is at least STALE_LAG
function runs_stale(e : entry_t) : boolean;
var lag : ext_t;
begin
  if !STALE_RULE | entries[e].state != OPEN | !entries[e].reported | entries[e].stale then
    return false;
  end;
  lag := (entries[e].report_lag - entries[e].last_lag + EXTENDED) % EXTENDED;
  return lag >= STALE_LAG & lag < EXTENDED / 2;
end;

procedure make_stale(e : entry_t);
begin
  entries[e].stale := true;
  undefine entries[e].report_lag;
end;

procedure decide(tag : tag_t);
var step : tag_t;
begin
  step := (tag - newest + HORIZON) % HORIZON;
  newest := tag;
  for e : entry_t do
    if runs_stale(e) then
      make_stale(e);
    end;
    if entries[e].state = OPEN then
      entries[e].last_lag := (entries[e].last_lag + step) % EXTENDED;
      if !isundefined(entries[e].report_lag) then
        entries[e].report_lag := (entries[e].report_lag + step) % EXTENDED;
      end;
    end;
  end;
end;

procedure steer(q : queue_t; tag : tag_t; flow : boolean);
begin
  if flow then
    assert !flow_queued_elsewhere(q) "flow steered past a packet on another queue";
  end;
  assert queues[q].fill < HORIZON "queue overflow";
  queues[q].packets[queues[q].fill].tag := tag;
  queues[q].packets[queues[q].fill].flow := flow;
  queues[q].fill := queues[q].fill + 1;
end;

procedure open_entry(e : entry_t; old_queue : queue_t; new_queue : queue_t);
begin
  entries[e].state := OPEN;
  entries[e].old_queue := old_queue;
  entries[e].new_queue := new_queue;
  entries[e].last_lag := 0;
  entries[e].reported := false;
  entries[e].stale := false;
  if FIRST_FROM_NEWEST then
    entries[e].report_lag := HORIZON - 1;
  else
    undefine entries[e].report_lag;
  end;
end;

procedure free(e : entry_t);
begin
  undefine entries[e];
  entries[e].state := FREE;
end;

-- ---------------------------------------------------------------------------
-- Start
-- ---------------------------------------------------------------------------

startstate "flow installed on queue 0"
begin
  undefine pipe;
  undefine entries;
  undefine queues;
  arrived := 0;
  pipe_fill := 0;
  credits := CREDITS;
  way_valid := true;
  way_migrating := false;
  way_queue := 0;
  newest := 0;
  for e : entry_t do
    entries[e].state := FREE;
  end;
  for q : queue_t do
    queues[q].fill := 0;
  end;
  report_valid := false;
  undefine report_queue;
  undefine report_index;
  accepted_queue := 0;
end;

-- ---------------------------------------------------------------------------
-- Parser and transmit side
-- ---------------------------------------------------------------------------

rule "lookup of the flow"
  pipe_fill < DEPTH & window_open()
==>
begin
  arrive();
  push(LOOKUP_FLOW, arrived, 0, 0);
end;

ruleset q : queue_t do
  rule "lookup of another flow"
    pipe_fill < DEPTH & window_open()
  ==>
  begin
    arrive();
    push(LOOKUP_OTHER, arrived, q, 0);
  end;
end;

-- An update with no free entry is dropped when sent and changes nothing.
ruleset q : queue_t do
  rule "update is sent"
    pipe_fill < DEPTH & credits > 0 & free_entry() < ENTRIES
  ==>
  var e : entry_t;
  begin
    e := free_entry();
    entries[e].state := RESERVED;
    credits := credits - 1;
    push(UPDATE, 0, q, e);
  end;
end;

-- The transmit side inserts only flows that it sees as absent.
ruleset q : queue_t do
  rule "insert is sent"
    pipe_fill < DEPTH & credits > 0 & !way_valid
  ==>
  begin
    credits := credits - 1;
    push(INSERT, 0, q, 0);
  end;
end;

ruleset e : entry_t do
  rule "commit is sent"
    entries[e].state = DRAINED & pipe_fill < DEPTH & credits > 0
  ==>
  begin
    assert entries[e].new_queue = accepted_queue "commit carries a queue other than the last accepted update";
    entries[e].state := COMMITTING;
    credits := credits - 1;
    push(COMMIT, 0, entries[e].new_queue, e);
  end;
end;

-- ---------------------------------------------------------------------------
-- Bank
-- ---------------------------------------------------------------------------

ruleset i : 0..DEPTH-1 do
  rule "bank decides"
    i < pipe_fill & !pipe[i].done & (i = 0 | pipe[i - 1].done)
  ==>
  begin
    switch pipe[i].kind
    case LOOKUP_FLOW:
      pipe[i].hit := way_valid;
      if way_valid then
        pipe[i].old_queue := way_queue;
        pipe[i].migrating := way_migrating;
      end;
    case LOOKUP_OTHER:
    case UPDATE:
      pipe[i].hit := way_valid;
      if way_valid then
        pipe[i].old_queue := way_queue;
        pipe[i].migrating := way_migrating;
        way_migrating := true;
      end;
    case INSERT:
      pipe[i].hit := way_valid;
      if !way_valid then
        way_valid := true;
        way_migrating := false;
        way_queue := pipe[i].queue;
      end;
    case COMMIT:
      assert way_valid & way_migrating "commit to a way that is not migrating";
      way_queue := pipe[i].queue;
      way_migrating := false;
    end;
    pipe[i].done := true;
  end;
end;

-- The timeout is longer than any queue residence, and a recent hit refreshes
-- the way instead of expiring it.
rule "sweep expires the flow"
  way_valid & !way_migrating & !flow_queued(0) & !flow_queued(1)
  & !(exists i : 0..DEPTH-1 do i < pipe_fill & pipe[i].kind = LOOKUP_FLOW & pipe[i].done end)
==>
begin
  way_valid := false;
  undefine way_queue;
  undefine accepted_queue;
end;

-- ---------------------------------------------------------------------------
-- Frontend responses
-- ---------------------------------------------------------------------------

rule "frontend takes a response"
  pipe_fill > 0 & pipe[0].done
==>
var e : entry_find;
begin
  switch pipe[0].kind
  case LOOKUP_FLOW:
    decide(pipe[0].tag);
    if pipe[0].hit then
      e := busy_entry();
      if !pipe[0].migrating then
        assert e = ENTRIES "migration entry open for a way that is not migrating";
        steer(pipe[0].old_queue, pipe[0].tag, true);
      else
        assert e < ENTRIES "migrating way without a migration entry";
        if entries[e].state = OPEN then
          entries[e].last_lag := 0;
          steer(entries[e].old_queue, pipe[0].tag, true);
        else
          steer(entries[e].new_queue, pipe[0].tag, true);
        end;
      end;
    end;
  case LOOKUP_OTHER:
    decide(pipe[0].tag);
    steer(pipe[0].queue, pipe[0].tag, false);
  case UPDATE:
    credits := credits + 1;
    assert entries[pipe[0].entry].state = RESERVED "update response without its reservation";
    if !pipe[0].hit then
      free(pipe[0].entry);
    elsif !pipe[0].migrating then
      assert busy_entry() = ENTRIES "second migration entry for one slot";
      open_entry(pipe[0].entry, pipe[0].old_queue, pipe[0].queue);
      accepted_queue := pipe[0].queue;
    else
      free(pipe[0].entry);
      e := busy_entry();
      assert e < ENTRIES "migrating way without a migration entry";
      if entries[e].state = OPEN then
        entries[e].new_queue := pipe[0].queue;
        accepted_queue := pipe[0].queue;
      end;
    end;
  case INSERT:
    credits := credits + 1;
    if !pipe[0].hit then
      accepted_queue := pipe[0].queue;
    end;
  case COMMIT:
    credits := credits + 1;
    assert entries[pipe[0].entry].state = COMMITTING "commit response for an entry that is not committing";
    free(pipe[0].entry);
  end;
  pop();
end;

-- ---------------------------------------------------------------------------
-- Queue manager and drain reports
-- ---------------------------------------------------------------------------

ruleset q : queue_t do
  rule "queue removes its head"
    queues[q].fill > 0
  ==>
  begin
    queues[q].removed := queues[q].packets[0].tag;
    for i : 0..HORIZON-2 do
      queues[q].packets[i] := queues[q].packets[i + 1];
    end;
    undefine queues[q].packets[HORIZON-1];
    queues[q].fill := queues[q].fill - 1;
  end;
end;

ruleset q : queue_t do
  rule "queue sends a drain report"
    !report_valid & !isundefined(queues[q].removed)
  ==>
  begin
    report_valid := true;
    report_queue := q;
    report_index := queues[q].removed;
  end;
end;

-- The stale flag is a register, so it may follow T - R by a while, but
-- never past the next decided lookup.
ruleset e : entry_t do
  rule "entry turns stale"
    runs_stale(e)
  ==>
  begin
    make_stale(e);
  end;
end;

rule "frontend takes a drain report"
  report_valid
==>
var base_lag : ext_t;
var index_lag : ext_t;
var ahead : -HORIZON..EXTENDED+2*HORIZON;
var advance : -EXTENDED-HORIZON..EXTENDED+2*HORIZON;
var within : boolean;
var drained : boolean;
begin
  for e : entry_t do
    -- Ghost: the true distance of the report past the last tag. A first
    -- report further behind than FIRST_LAG breaks the specification's first
    -- limit, which binds the queue manager, so it is not applied.
    if entries[e].state = OPEN then
      ahead := entries[e].last_lag + distance(newest) - distance(report_index);
    end;
    if entries[e].state = OPEN & entries[e].old_queue = report_queue & !entries[e].stale
       & (entries[e].reported | ahead >= -FIRST_LAG) then
      if entries[e].reported | FIRST_FROM_NEWEST then
        base_lag := entries[e].report_lag;
      else
        base_lag := (entries[e].last_lag + FIRST_LAG) % EXTENDED;
      end;
      index_lag := (base_lag
                    - (report_index - (newest - base_lag % HORIZON + HORIZON) % HORIZON + HORIZON) % HORIZON
                    + EXTENDED) % EXTENDED;
      drained := (entries[e].last_lag - index_lag + EXTENDED) % EXTENDED < EXTENDED / 2;

      -- Ghost: the specification's limits on the first and every later report
      if entries[e].reported then
        advance := entries[e].report_lag + distance(newest) - distance(report_index);
        within := advance >= 0 & advance < HORIZON;
      else
        within := ahead >= -FIRST_LAG & ahead < HORIZON - FIRST_LAG;
      end;
      assert !drained | ahead >= 0 "drain report read as passed before the last tag left";
      assert !within | drained = (ahead >= 0) "drain report within the limits misread";

      entries[e].report_lag := index_lag;
      entries[e].reported := true;
      if drained then
        entries[e].state := DRAINED;
        undefine entries[e].last_lag;
        undefine entries[e].report_lag;
        undefine entries[e].reported;
        undefine entries[e].stale;
      end;
    end;
  end;
  report_valid := false;
  undefine report_queue;
  undefine report_index;
end;

-- The idle timeout is longer than any queue residence, so it can only fire
-- once the flow's packets have left the old queue. It is the only way out
-- for a stale entry.
ruleset e : entry_t do
  rule "idle drain"
    entries[e].state = OPEN & !flow_queued(entries[e].old_queue)
  ==>
  begin
    entries[e].state := DRAINED;
    undefine entries[e].last_lag;
    undefine entries[e].report_lag;
    undefine entries[e].reported;
    undefine entries[e].stale;
  end;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "at most one entry per slot"
  forall a : entry_t do forall b : entry_t do
    (a != b & busy(a)) -> !busy(b)
  end end;

invariant "a migrating way has its migration entry"
  (way_valid & way_migrating) -> (busy_entry() < ENTRIES
    | exists i : 0..DEPTH-1 do i < pipe_fill & pipe[i].kind = UPDATE & pipe[i].done & pipe[i].hit & !pipe[i].migrating end);

invariant "an open entry has its migrating way"
  forall e : entry_t do
    (entries[e].state = OPEN | entries[e].state = DRAINED) -> (way_valid & way_migrating)
  end;

invariant "every reservation has its update in flight"
  forall e : entry_t do
    entries[e].state = RESERVED ->
      exists i : 0..DEPTH-1 do i < pipe_fill & pipe[i].kind = UPDATE & pipe[i].entry = e end
  end;

invariant "credits are conserved"
  credits + writes_in_flight() = CREDITS;

invariant "quiet bank holds the last accepted queue"
  (pipe_fill = 0 & busy_entry() = ENTRIES & way_valid) -> way_queue = accepted_queue;

liveness "every migration entry can be freed"
  forall e : entry_t do entries[e].state = FREE end;

liveness "an update can always be sent again"
  credits > 0 & pipe_fill < DEPTH & free_entry() < ENTRIES;
