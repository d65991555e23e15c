-- ============================================================================
-- merge_engine.m : engine and merge run protocol, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  ENGINES       : 2;
  TAGS          : 8;    -- tag modulus, newer means 1 to 3 ahead
  NEWER_SPAN    : 3;
  EVENTS        : 3;    -- distributor batches and headers in all
  DESCRIPTORS   : 2;    -- batches held per engine
  MAX_RUNS      : 3;
  MAX_GRANT     : 2;
  MAX_REQUESTS  : 2;    -- outstanding per engine
  OPEN_REQUESTS : 2;    -- outstanding per open batch
  NOTICES       : 1;    -- notice slots in the merge per engine, also the credits
  BUFFER_RUNS   : 4;    -- prefetch buffer space
  RESPONSE      : 2;    -- request issue to first beat at the merge
  RESETS        : 1;

type
  EngineId   : 0..ENGINES-1;
  Tag        : 0..TAGS-1;
  RunCount   : 0..MAX_RUNS;
  Grant      : 1..MAX_GRANT;
  GrantLeft  : 0..MAX_GRANT;
  Slot       : 0..DESCRIPTORS-1;
  RequestSlot : 0..MAX_REQUESTS-1;
  HeaderSlot : 0..EVENTS-1;
  HeaderPtr  : 0..EVENTS;
  Window     : 0..RESPONSE+MAX_GRANT*MAX_REQUESTS*ENGINES;

  -- Capture actions of one engine in one cycle
  Capture : enum { IDLE, OPEN_RUN, CLOSE_RUN, LAST_BEAT };

  -- Distributor events. A repeated header carries the tag of its engine's
  -- previous event, and an earlier header that of the event before, so
  -- their batch, if any, came before them.
  EventKind : enum { NO_EVENT, BATCH_AND_HEADER, BATCH_ONLY, HEADER_ONLY, REPEAT_HEADER,
                     EARLIER_HEADER };

  Batch : record
    tag      : Tag;
    runs     : RunCount;
    sent     : RunCount;
    open_run : boolean;
    closed   : boolean;
    noticed  : boolean;
    headed   : boolean;    -- ghost: the distributor sent its header
  end;

  Request : record
    tag   : Tag;
    grant : Grant;
  end;

  -- The engine sends no tag with a beat. The tag here is a ghost that only
  -- the checks read, that of the batch served or, for an empty beat, that
  -- of the request.
  Beat : record
    valid : boolean;
    tag   : Tag;           -- ghost
    index : 0..MAX_RUNS-1;
    last  : boolean;
    stop  : boolean;       -- run_end
    drop  : boolean;
    empty : boolean;       -- run_count 0 without run_drop
  end;

  Notice : record
    valid : boolean;
    tag   : Tag;
    count : RunCount;
  end;

  RequestPipe : record
    valid : boolean;
    tag   : Tag;
    grant : Grant;
  end;

  Engine : record
    batches    : array [Slot] of Batch;
    held       : 0..DESCRIPTORS;
    dropping   : boolean;
    requests   : array [RequestSlot] of Request;
    queued     : 0..MAX_REQUESTS;
    credits    : 0..NOTICES;
    next_tag   : Tag;
    done_valid : boolean;
    done_tag   : Tag;
  end;

  Header : record
    engine  : EngineId;
    tag     : Tag;
    batched : boolean;     -- ghost: a batch goes with it
  end;

  -- Outstanding request as the merge counts it
  Pending : record
    tag   : Tag;           -- ghost
    left  : GrantLeft;
    timed : boolean;
    open  : boolean;       -- ghost
  end;

  Merge : record
    headers         : array [HeaderSlot] of Header;
    count           : HeaderPtr;
    prefetch        : HeaderPtr;
    receive         : HeaderPtr;
    got             : RunCount;

    -- Batch register
    active          : boolean;
    known           : boolean;          -- its notice gave the run count
    first           : boolean;          -- no request issued yet
    probe           : boolean;          -- first open request, no beat yet
    grants          : 0..OPEN_REQUESTS;
    older           : 0..MAX_REQUESTS;  -- end beats due from earlier requests
    asked           : RunCount;

    notices         : array [EngineId] of Notice;
    requests        : array [EngineId] of array [RequestSlot] of Pending;
    outstanding     : array [EngineId] of 0..MAX_REQUESTS;
    last_valid      : array [EngineId] of boolean;
    last_tag        : array [EngineId] of Tag;
    owed            : array [EngineId] of 0..NOTICES+2;
    completed_valid : array [EngineId] of boolean;    -- ghost
    completed_tag   : array [EngineId] of Tag;        -- ghost
    tail            : Window;
    tail_engine     : EngineId;
    stored          : 0..BUFFER_RUNS;
    reserved        : 0..BUFFER_RUNS;
  end;

var
  engines     : array [EngineId] of Engine;
  merge       : Merge;
  request_in  : array [EngineId] of RequestPipe;
  credit_in   : array [EngineId] of boolean;
  beat_out    : array [EngineId] of Beat;
  notice_out  : array [EngineId] of Notice;
  events_left : 0..EVENTS;
  resets_left : 0..RESETS;
  stalled     : boolean;     -- the distributor waits for the raster from now on

-- ----------------------------------------------------------------------------
-- Tags
-- ----------------------------------------------------------------------------

function newer(a : Tag; b : Tag) : boolean;
begin
  return (a + TAGS - b) % TAGS >= 1 & (a + TAGS - b) % TAGS <= NEWER_SPAN;
end;

function min(a : 0..BUFFER_RUNS+MAX_RUNS; b : 0..BUFFER_RUNS+MAX_RUNS) : 0..BUFFER_RUNS+MAX_RUNS;
begin
  if a < b then return a; else return b; end;
end;

-- ----------------------------------------------------------------------------
-- Clearing
-- ----------------------------------------------------------------------------

procedure clear_engine(e : EngineId);
begin
  undefine engines[e].batches;
  undefine engines[e].requests;
  engines[e].held := 0;
  engines[e].dropping := false;
  engines[e].queued := 0;
  engines[e].credits := NOTICES;
  engines[e].next_tag := 0;
  engines[e].done_valid := false;
  undefine engines[e].done_tag;
end;

procedure clear_pipes(e : EngineId);
begin
  request_in[e].valid := false;
  undefine request_in[e].tag;
  undefine request_in[e].grant;
  credit_in[e] := false;
  beat_out[e].valid := false;
  undefine beat_out[e].tag;
  undefine beat_out[e].index;
  undefine beat_out[e].last;
  undefine beat_out[e].stop;
  undefine beat_out[e].drop;
  undefine beat_out[e].empty;
  notice_out[e].valid := false;
  undefine notice_out[e].tag;
  undefine notice_out[e].count;
end;

procedure clear_batch_register();
begin
  merge.active := false;
  undefine merge.known;
  undefine merge.first;
  undefine merge.probe;
  undefine merge.grants;
  undefine merge.older;
  undefine merge.asked;
end;

procedure clear_merge();
begin
  undefine merge.headers;
  merge.count := 0;
  merge.prefetch := 0;
  merge.receive := 0;
  merge.got := 0;
  clear_batch_register();
  for e : EngineId do
    merge.notices[e].valid := false;
    undefine merge.notices[e].tag;
    undefine merge.notices[e].count;
    undefine merge.requests[e];
    merge.outstanding[e] := 0;
    merge.last_valid[e] := false;
    undefine merge.last_tag[e];
    merge.owed[e] := 0;
    merge.completed_valid[e] := false;
    undefine merge.completed_tag[e];
  end;
  merge.tail := 0;
  undefine merge.tail_engine;
  merge.stored := 0;
  merge.reserved := 0;
end;

procedure clear_all();
begin
  for e : EngineId do
    clear_engine(e);
    clear_pipes(e);
  end;
  clear_merge();
end;

-- ----------------------------------------------------------------------------
-- Engine
-- ----------------------------------------------------------------------------

function newest_open(e : EngineId) : boolean;
begin
  return engines[e].held > 0 & !engines[e].batches[engines[e].held - 1].closed;
end;

procedure free_oldest(e : EngineId);
begin
  for s := 0 to DESCRIPTORS - 2 do
    engines[e].batches[s] := engines[e].batches[s + 1];
  end;
  undefine engines[e].batches[DESCRIPTORS - 1];
  engines[e].held := engines[e].held - 1;
end;

procedure pop_request(e : EngineId);
begin
  for r := 0 to MAX_REQUESTS - 2 do
    engines[e].requests[r] := engines[e].requests[r + 1];
  end;
  undefine engines[e].requests[MAX_REQUESTS - 1];
  engines[e].queued := engines[e].queued - 1;
end;

procedure forget_done(e : EngineId);
begin
  engines[e].done_valid := false;
  undefine engines[e].done_tag;
end;

procedure send_beat(e : EngineId; tag : Tag; index : 0..MAX_RUNS-1; last : boolean; stop : boolean;
                    drop : boolean; empty : boolean);
begin
  beat_out[e].valid := true;
  beat_out[e].tag := tag;
  beat_out[e].index := index;
  beat_out[e].last := last;
  beat_out[e].stop := stop;
  beat_out[e].drop := drop;
  beat_out[e].empty := empty;
end;

procedure open_batch(e : EngineId; headed : boolean);
var n : Slot;
begin
  n := engines[e].held;
  engines[e].batches[n].tag := engines[e].next_tag;
  engines[e].batches[n].runs := 1;           -- first beat closes its run
  engines[e].batches[n].sent := 0;
  engines[e].batches[n].open_run := false;
  engines[e].batches[n].closed := false;
  engines[e].batches[n].noticed := false;
  engines[e].batches[n].headed := headed;
  engines[e].held := n + 1;
end;

procedure capture(e : EngineId; action : Capture);
var n : Slot;
begin
  if action != IDLE then
    n := engines[e].held - 1;
    switch action
    case OPEN_RUN:
      engines[e].batches[n].open_run := true;
    case CLOSE_RUN:
      engines[e].batches[n].runs := engines[e].batches[n].runs + 1;
      engines[e].batches[n].open_run := false;
    case LAST_BEAT:
      -- The last beat carries IDs, so it always leaves a run to close.
      engines[e].batches[n].runs := engines[e].batches[n].runs + 1;
      engines[e].batches[n].open_run := false;
      engines[e].batches[n].closed := true;
    end;
  end;
end;

procedure serve(e : EngineId; var dropped : boolean);
var tag : Tag;
var oldest : Tag;
var run : RunCount;
var last : boolean;
var stop : boolean;
begin
  if engines[e].queued = 0 then return; end;
  tag := engines[e].requests[0].tag;

  -- Batch being dropped
  if engines[e].dropping then
    if engines[e].batches[0].closed then
      free_oldest(e);
      engines[e].dropping := false;
    else
      engines[e].batches[0].sent := engines[e].batches[0].runs;
    end;
    return;
  end;

  -- Request for the batch completed last
  if engines[e].done_valid & engines[e].done_tag = tag then
    send_beat(e, tag, 0, false, true, false, true);
    pop_request(e);
    return;
  end;

  if engines[e].held = 0 then return; end;
  oldest := engines[e].batches[0].tag;

  -- Header without a batch
  if oldest != tag & !newer(tag, oldest) then
    send_beat(e, oldest, 0, false, true, true, false);
    pop_request(e);
    forget_done(e);
    return;
  end;

  -- Batch without a header
  if oldest != tag then
    assert !engines[e].batches[0].headed "engine drops a batch that has a header";
    dropped := true;
    engines[e].dropping := true;
    engines[e].batches[0].sent := engines[e].batches[0].runs;
    forget_done(e);
    return;
  end;

  -- Runs of the batch asked for
  if engines[e].batches[0].sent < engines[e].batches[0].runs then
    run := engines[e].batches[0].sent;
    engines[e].batches[0].sent := run + 1;
    last := engines[e].batches[0].closed & run + 1 = engines[e].batches[0].runs;
    stop := last | engines[e].requests[0].grant = 1;
    send_beat(e, tag, run, last, stop, false, false);
    if stop then
      pop_request(e);
    else
      engines[e].requests[0].grant := engines[e].requests[0].grant - 1;
    end;
    if last then
      free_oldest(e);
      engines[e].done_valid := true;
      engines[e].done_tag := tag;
    end;
  elsif !engines[e].batches[0].closed & engines[e].batches[0].open_run then
    -- Open-run flush: the merge waits for IDs that no length rule would close.
    engines[e].batches[0].runs := engines[e].batches[0].runs + 1;
    engines[e].batches[0].open_run := false;
  end;
end;

procedure send_notice(e : EngineId);
var found : boolean;
begin
  found := false;
  for s : Slot do
    if !found & s < engines[e].held then
      if engines[e].batches[s].closed & !engines[e].batches[s].noticed then
        found := true;
        if engines[e].credits > 0 then
          engines[e].credits := engines[e].credits - 1;
          engines[e].batches[s].noticed := true;
          notice_out[e].valid := true;
          notice_out[e].tag := engines[e].batches[s].tag;
          notice_out[e].count := engines[e].batches[s].runs;
        end;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Merge receive side
-- ----------------------------------------------------------------------------

procedure finish_header();
begin
  undefine merge.headers[merge.receive];
  merge.receive := merge.receive + 1;
  merge.got := 0;
end;

procedure end_request(e : EngineId);
begin
  merge.reserved := merge.reserved - merge.requests[e][0].left;
  for r := 0 to MAX_REQUESTS - 2 do
    merge.requests[e][r] := merge.requests[e][r + 1];
  end;
  undefine merge.requests[e][MAX_REQUESTS - 1];
  merge.outstanding[e] := merge.outstanding[e] - 1;
end;

-- The merge takes every end beat in answer to the probe, other than the
-- batch's last run or a drop beat, as an empty beat, and drops the header.
procedure take_beat(e : EngineId; beat : Beat; probe_empty : boolean);
var h : Header;
var pending : Pending;
begin
  assert merge.outstanding[e] > 0 "run beat without a request";
  pending := merge.requests[e][0];

  if probe_empty then
    assert beat.empty "first beat ends its request with runs of the batch left";
    assert merge.receive = merge.prefetch "empty beat out of header order";
    h := merge.headers[merge.receive];
    assert h.tag = beat.tag "empty beat for another header";
    assert !h.batched "header dropped although its batch exists";
    assert merge.got = 0 "empty beat after runs";
    finish_header();
  elsif beat.empty then
    assert pending.open "empty beat for a request of known length";
  end;

  -- A request gets an empty beat exactly when its tag is the completed tag
  -- that section 7.2 lets the engine keep.
  if beat.empty then
    assert pending.tag = beat.tag "empty beat with the wrong tag";
    assert merge.completed_valid[e] & merge.completed_tag[e] = pending.tag
      "empty beat for a batch not delivered, or for a tag already forgotten";
  else
    assert !(merge.completed_valid[e] & merge.completed_tag[e] = pending.tag)
      "request for the batch completed last not answered by an empty beat";
  end;

  if beat.drop then
    assert merge.receive < merge.count "drop beat without a header";
    h := merge.headers[merge.receive];
    assert h.engine = e & pending.tag = h.tag "drop beat out of header order";
    assert newer(beat.tag, h.tag) "drop beat with a tag that is not newer";
    assert !h.batched "header dropped although its batch exists";
    assert merge.got = 0 "drop beat after runs";
    finish_header();
  elsif !beat.empty then
    assert merge.receive < merge.count "run beat without a header";
    h := merge.headers[merge.receive];
    assert h.engine = e "run beat out of header order";
    assert beat.tag = h.tag & pending.tag = h.tag "run beat with the wrong tag";
    assert beat.index = merge.got "run lost or repeated";
    assert pending.left > 0 "run beat beyond the grant";
    merge.requests[e][0].left := pending.left - 1;
    merge.got := merge.got + 1;
    merge.reserved := merge.reserved - 1;
    merge.stored := merge.stored + 1;
    if beat.last then
      merge.completed_valid[e] := true;
      merge.completed_tag[e] := beat.tag;
      finish_header();
    end;
  end;

  if beat.drop then
    merge.completed_valid[e] := false;
    undefine merge.completed_tag[e];
  end;

  if beat.stop then
    end_request(e);
  end;
end;

procedure take_notice(e : EngineId; notice : Notice);
begin
  if merge.last_valid[e] & !newer(notice.tag, merge.last_tag[e]) then
    -- Stale: its batch was already asked for without it
    merge.owed[e] := merge.owed[e] + 1;
  else
    assert !merge.notices[e].valid "notice without a free slot";
    merge.notices[e] := notice;
  end;
end;

procedure pop_notice(e : EngineId);
begin
  merge.notices[e].valid := false;
  undefine merge.notices[e].tag;
  undefine merge.notices[e].count;
  merge.owed[e] := merge.owed[e] + 1;
end;

-- ----------------------------------------------------------------------------
-- Merge prefetch side
-- ----------------------------------------------------------------------------

procedure issue(e : EngineId; tag : Tag; grant : Grant; timed : boolean);
var n : RequestSlot;
begin
  request_in[e].valid := true;
  request_in[e].tag := tag;
  request_in[e].grant := grant;
  n := merge.outstanding[e];
  merge.requests[e][n].tag := tag;
  merge.requests[e][n].left := grant;
  merge.requests[e][n].timed := timed;
  merge.requests[e][n].open := !merge.known;
  merge.outstanding[e] := n + 1;
  merge.last_valid[e] := true;
  merge.last_tag[e] := tag;
  merge.reserved := merge.reserved + grant;
end;

function untimed(e : EngineId) : 0..MAX_REQUESTS;
var count : 0..MAX_REQUESTS;
begin
  count := 0;
  for r : RequestSlot do
    if r < merge.outstanding[e] then
      if !merge.requests[e][r].timed then count := count + 1; end;
    end;
  end;
  return count;
end;

function others_idle(e : EngineId) : boolean;
begin
  for o : EngineId do
    if o != e & merge.outstanding[o] > 0 then return false; end;
  end;
  return true;
end;

function others_timed(e : EngineId) : boolean;
begin
  for o : EngineId do
    if o != e & untimed(o) > 0 then return false; end;
  end;
  return true;
end;

-- Decides from the batch register as it stood at the start of the cycle,
-- whose header may have been finished by this cycle's beat. Returns true
-- when the request issued is the batch's last.
function prefetch_issue(h : Header; var issued : boolean) : boolean;
var e : EngineId;
var free : 0..BUFFER_RUNS;
var grant : 0..BUFFER_RUNS+MAX_RUNS;
var first : Window;
var timed : boolean;
begin
  issued := false;
  if !merge.active then return false; end;
  e := h.engine;
  free := BUFFER_RUNS - merge.stored - merge.reserved;
  if merge.outstanding[e] = MAX_REQUESTS then return false; end;

  if merge.known then
    grant := min(MAX_GRANT, merge.notices[e].count - merge.asked);
    if free < grant then return false; end;

    -- Timed requests land behind the predicted tail of the buffer writes
    timed := untimed(e) = 0;
    if timed then
      if !others_timed(e) then return false; end;
      if merge.tail > 0 & merge.tail_engine != e & merge.tail >= RESPONSE then return false; end;
    else
      if !others_idle(e) then return false; end;
    end;

    issue(e, h.tag, grant, timed);
    issued := true;
    if timed then
      if merge.tail > 0 & merge.tail_engine = e & merge.tail >= RESPONSE then
        first := merge.tail + 1;
      else
        first := RESPONSE;
      end;
      merge.tail := first + grant - 1;
      merge.tail_engine := e;
    end;
    merge.asked := merge.asked + grant;
    if merge.asked = merge.notices[e].count then
      pop_notice(e);
      return true;
    end;
  else
    -- Open batch: alone on the buffers, a single probe, then up to two
    if merge.probe | merge.grants = OPEN_REQUESTS then return false; end;
    if !others_idle(e) then return false; end;
    if free < MAX_GRANT then return false; end;
    issue(e, h.tag, MAX_GRANT, false);
    issued := true;
  end;
  return false;
end;

procedure start_header();
var h : Header;
var e : EngineId;
begin
  h := merge.headers[merge.prefetch];
  e := h.engine;
  merge.active := true;
  merge.known := false;
  merge.first := true;
  merge.probe := false;
  merge.grants := 0;
  merge.older := merge.outstanding[e];
  merge.asked := 0;
  if merge.notices[e].valid then
    if merge.notices[e].tag = h.tag then
      merge.known := true;
    elsif newer(h.tag, merge.notices[e].tag) then
      -- Its batch will be dropped by the engine
      pop_notice(e);
    end;
  end;
end;

procedure stop_header(h : Header);
var e : EngineId;
begin
  e := h.engine;
  merge.prefetch := merge.prefetch + 1;
  clear_batch_register();
  if merge.notices[e].valid then
    if !newer(merge.notices[e].tag, h.tag) then
      pop_notice(e);
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Environment
-- ----------------------------------------------------------------------------

function capture_allowed(e : EngineId; action : Capture) : boolean;
var n : Slot;
begin
  if action = IDLE then return true; end;
  if !newest_open(e) then return false; end;
  n := engines[e].held - 1;
  switch action
  case OPEN_RUN:
    return !engines[e].batches[n].open_run & engines[e].batches[n].runs + 2 <= MAX_RUNS;
  case CLOSE_RUN:
    return engines[e].batches[n].open_run;
  case LAST_BEAT:
    return engines[e].batches[n].runs + 1 <= MAX_RUNS;
  end;
  return false;
end;

function has_batch(kind : EventKind) : boolean;
begin
  return kind = BATCH_AND_HEADER | kind = BATCH_ONLY;
end;

function repeats(kind : EventKind) : 0..2;
begin
  switch kind
  case REPEAT_HEADER:  return 1;
  case EARLIER_HEADER: return 2;
  end;
  return 0;
end;

function event_allowed(kind : EventKind; e : EngineId) : boolean;
begin
  if kind = NO_EVENT then return e = 0; end;
  if events_left = 0 then return false; end;
  if has_batch(kind) & (newest_open(e) | engines[e].held = DESCRIPTORS) then return false; end;
  if engines[e].next_tag < repeats(kind) then return false; end;
  return true;
end;

-- ----------------------------------------------------------------------------
-- Rules
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  clear_all();
  events_left := EVENTS;
  resets_left := RESETS;
  stalled := false;
end;

ruleset kind : EventKind; target : EngineId; capture0 : Capture; capture1 : Capture; drain : boolean do
  rule "cycle"
    event_allowed(kind, target)
    & capture_allowed(0, capture0)
    & capture_allowed(1, capture1)
    & !(has_batch(kind) & target = 0 & capture0 != IDLE)
    & !(has_batch(kind) & target = 1 & capture1 != IDLE)
    & (!drain | merge.stored > 0)
    & (!stalled | (kind = NO_EVENT & capture0 = IDLE & capture1 = IDLE))
  ==>
  var requests : array [EngineId] of RequestPipe;
  var credits : array [EngineId] of boolean;
  var beats : array [EngineId] of Beat;
  var notices : array [EngineId] of Notice;
  var h : Header;
  var batch : Header;
  var own_beat : boolean;
  var own_end : boolean;
  var batch_stop : boolean;
  var batch_done : boolean;
  var issued : boolean;
  var ended : boolean;
  var dropped : array [EngineId] of boolean;
  begin
    requests := request_in;
    credits := credit_in;
    beats := beat_out;
    notices := notice_out;
    for e : EngineId do clear_pipes(e); end;

    -- Predicted buffer writes move one cycle closer
    if merge.tail > 0 then
      merge.tail := merge.tail - 1;
      if merge.tail = 0 then undefine merge.tail_engine; end;
    end;

    -- Distributor
    if kind != NO_EVENT then
      events_left := events_left - 1;
      if has_batch(kind) then
        open_batch(target, kind = BATCH_AND_HEADER);
      end;
      if kind != BATCH_ONLY then
        h.engine := target;
        h.tag := (engines[target].next_tag + TAGS - repeats(kind)) % TAGS;
        h.batched := kind = BATCH_AND_HEADER;
        merge.headers[merge.count] := h;
        merge.count := merge.count + 1;
      end;
      if repeats(kind) = 0 then
        engines[target].next_tag := (engines[target].next_tag + 1) % TAGS;
      end;
    end;

    -- Engines
    for e : EngineId do
      if credits[e] then
        assert engines[e].credits < NOTICES "credit beyond the notice slots";
        engines[e].credits := engines[e].credits + 1;
      end;
      if requests[e].valid then
        assert engines[e].queued < MAX_REQUESTS "request beyond the outstanding limit";
        engines[e].requests[engines[e].queued].tag := requests[e].tag;
        engines[e].requests[engines[e].queued].grant := requests[e].grant;
        engines[e].queued := engines[e].queued + 1;
      end;
    end;
    capture(0, capture0);
    capture(1, capture1);
    for e : EngineId do
      dropped[e] := false;
      serve(e, dropped[e]);
      send_notice(e);
    end;

    -- Merge: beats of the open batch follow the end beats still due
    assert !(beats[0].valid & beats[1].valid) "two engines write the prefetch buffers in one cycle";
    own_beat := false;
    own_end := false;
    batch_stop := false;
    ended := false;
    if merge.active then
      batch := merge.headers[merge.prefetch];
    else
      undefine batch;
    end;
    for e : EngineId do
      if beats[e].valid then
        if merge.active then
          ended := beats[e].stop & e = batch.engine;
          own_beat := !merge.known & e = batch.engine & merge.older = 0;
          own_end := own_beat & beats[e].stop;
          batch_stop := own_end & (beats[e].last | beats[e].drop | merge.probe);
        end;
        take_beat(e, beats[e], own_end & merge.probe & !beats[e].last & !beats[e].drop);
      end;
    end;
    for e : EngineId do
      if notices[e].valid then take_notice(e, notices[e]); end;
    end;

    -- A batch drop ends the completed tag for every later request, and it
    -- comes after the beats that arrive in this cycle.
    for e : EngineId do
      if dropped[e] then
        merge.completed_valid[e] := false;
        undefine merge.completed_tag[e];
      end;
    end;

    -- Merge: request from the batch register, then its update
    batch_done := prefetch_issue(batch, issued);
    if merge.active then
      if batch_done | batch_stop then
        stop_header(batch);
      else
        if issued & !merge.known & merge.first then
          merge.probe := true;
        elsif own_beat then
          merge.probe := false;
        end;
        if issued then merge.first := false; end;
        if !merge.known then
          assert !own_end | merge.grants > 0 "end beat of an earlier request taken as the batch's own";
          merge.grants := merge.grants + (issued ? 1 : 0) - (own_end ? 1 : 0);
        end;
        if ended & merge.older > 0 then
          merge.older := merge.older - 1;
        end;
      end;
    end;
    if !merge.active & merge.prefetch < merge.count then
      start_header();
    end;

    for e : EngineId do
      if merge.owed[e] > 0 then
        credit_in[e] := true;
        merge.owed[e] := merge.owed[e] - 1;
      end;
    end;
    if drain then
      merge.stored := merge.stored - 1;
    end;
  end;
end;

rule "core reset"
  resets_left > 0
==>
begin
  clear_all();
  resets_left := resets_left - 1;
end;

-- Each state has a twin without further resets, so that a reset can never
-- be the way out of a state that fails a liveness property.
rule "no further reset"
  resets_left > 0
==>
begin
  resets_left := 0;
end;

rule "distributor waits for the raster"
  !stalled
==>
begin
  stalled := true;
  resets_left := 0;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "buffer space"
  merge.stored + merge.reserved <= BUFFER_RUNS;

function grants_held() : 0..BUFFER_RUNS*ENGINES;
var count : 0..BUFFER_RUNS*ENGINES;
begin
  count := 0;
  for e : EngineId do
    for r : RequestSlot do
      if r < merge.outstanding[e] then
        count := count + merge.requests[e][r].left;
      end;
    end;
  end;
  return count;
end;

invariant "reserved space matches the grants"
  merge.reserved = grants_held();

invariant "open requests per batch"
  !merge.active | merge.known | merge.grants <= OPEN_REQUESTS;

function credits_held(e : EngineId) : 0..NOTICES+4;
var count : 0..NOTICES+4;
begin
  count := engines[e].credits + merge.owed[e];
  if notice_out[e].valid then count := count + 1; end;
  if merge.notices[e].valid then count := count + 1; end;
  if credit_in[e] then count := count + 1; end;
  return count;
end;

invariant "notice credits kept"
  forall e : EngineId do credits_held(e) = NOTICES end;

-- A header may wait for a batch that cannot come, or for the rest of an open
-- batch once the distributor has stopped. A header with the completed tag
-- that section 7.2 lets its engine keep never waits.
function allowed_wait() : boolean;
var h : Header;
var e : EngineId;
begin
  if merge.receive >= merge.count then return false; end;
  h := merge.headers[merge.receive];
  e := h.engine;
  if engines[e].held = 0 then
    return (events_left = 0 | stalled)
         & !(merge.completed_valid[e] & merge.completed_tag[e] = h.tag);
  end;
  return stalled
       & !engines[e].batches[0].closed
       & (engines[e].batches[0].tag = h.tag | newer(h.tag, engines[e].batches[0].tag));
end;

liveness "headers served"
  merge.receive = merge.count | allowed_wait();

-- IDs already captured for the batch asked for reach the merge, even when
-- no further beat arrives to close their run.
liveness "captured IDs sent"
  forall e : EngineId do
    engines[e].queued = 0
    | engines[e].held = 0
    | engines[e].dropping
    | (engines[e].batches[0].sent = engines[e].batches[0].runs & !engines[e].batches[0].open_run)
  end;
