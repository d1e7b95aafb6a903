-- the slice, the block and memory exchange messages in abstract time, with
-- one atomic step per message

const
  LINES: 2;
  LEVELS: 2;
  ENTRIES: 1;
  TARGETS: 2;
  REQUESTERS: 3;
  QUEUE_DEPTH: 2;
  OUTPUT_DEPTH: 2;
  VERSIONS: 2;
  MSHRS: LEVELS * ENTRIES;

  -- set to show that the checks fail: a victim waits in a queue before the
  -- table sees it, or the slice keeps a miss up after accepting its line's fill
  QUEUE_VICTIMS: false;
  SLICE_KEEPS_MISS: false;

type
  line_t: scalarset(LINES);
  requester_t: scalarset(REQUESTERS);
  level_t: 0..LEVELS-1;
  mshr_t: 0..MSHRS-1;
  target_t: 0..TARGETS-1;
  version_t: 0..VERSIONS;

  requester_state_t: enum { REQ_IDLE, REQ_PRESENTED, REQ_WAITING };
  cache_state_t: enum { CACHE_INVALID, CACHE_CLEAN, CACHE_DIRTY, CACHE_EVICTING };
  mshr_state_t: enum { MSHR_FREE, MSHR_DEPENDENT, MSHR_READY, MSHR_AR, MSHR_R,
                       MSHR_DATA, MSHR_CLOSED };
  victim_state_t: enum { VICTIM_FREE, VICTIM_QUEUED, VICTIM_CAPTURED, VICTIM_W,
                         VICTIM_B };
  output_kind_t: enum { OUT_FILL, OUT_REPLAY };

  requester_rec: record
    state: requester_state_t;
    line: line_t;
    level: level_t;
  end;

  queue_entry_rec: record
    requester: requester_t;
    replay: boolean;
  end;

  mshr_rec: record
    state: mshr_state_t;
    line: line_t;
    dependency: mshr_t;
    data: version_t;
    count: 0..TARGETS;
    target: array [target_t] of requester_t;
  end;

  victim_rec: record
    state: victim_state_t;
    line: line_t;
    data: version_t;
  end;

  park_rec: record
    valid: boolean;
    ready: boolean;
    requester: requester_t;
    mshr: mshr_t;
  end;

  replay_rec: record
    valid: boolean;
    requester: requester_t;
  end;

  output_rec: record
    kind: output_kind_t;
    mshr: mshr_t;
    requester: requester_t;
  end;

var
  requester: array [requester_t] of requester_rec;
  cache: array [line_t] of cache_state_t;
  evict_level: array [line_t] of level_t;
  latest: array [line_t] of version_t;
  memory: array [line_t] of version_t;

  queue: array [level_t] of record
    count: 0..QUEUE_DEPTH;
    entry: array [0..QUEUE_DEPTH-1] of queue_entry_rec;
  end;
  mshr: array [mshr_t] of mshr_rec;
  victim: array [mshr_t] of victim_rec;
  park: array [level_t] of park_rec;
  replay: array [level_t] of replay_rec;
  output: record
    count: 0..OUTPUT_DEPTH;
    entry: array [0..OUTPUT_DEPTH-1] of output_rec;
  end;

-- helpers

function level_of(m: mshr_t): level_t;
begin
  return m / ENTRIES;
end;

function mshr_of_line(l: line_t): 0..MSHRS;
begin
  for m: mshr_t do
    if mshr[m].state != MSHR_FREE & mshr[m].line = l then
      return m;
    end;
  end;
  return MSHRS;
end;

function victim_of_line(l: line_t): 0..MSHRS;
begin
  for v: mshr_t do
    if victim[v].state != VICTIM_FREE & victim[v].line = l then
      if !(QUEUE_VICTIMS & victim[v].state = VICTIM_QUEUED) then
        return v;
      end;
    end;
  end;
  return MSHRS;
end;

function free_mshr(lv: level_t): 0..MSHRS;
begin
  for i: 0..ENTRIES-1 do
    if mshr[lv * ENTRIES + i].state = MSHR_FREE then
      return lv * ENTRIES + i;
    end;
  end;
  return MSHRS;
end;

function free_victim(lv: level_t): 0..MSHRS;
begin
  for i: 0..ENTRIES-1 do
    if victim[lv * ENTRIES + i].state = VICTIM_FREE then
      return lv * ENTRIES + i;
    end;
  end;
  return MSHRS;
end;

procedure pop_queue(lv: level_t);
begin
  for i: 0..QUEUE_DEPTH-1 do
    if i + 1 < queue[lv].count then
      queue[lv].entry[i] := queue[lv].entry[i + 1];
    end;
  end;
  undefine queue[lv].entry[queue[lv].count - 1];
  queue[lv].count := queue[lv].count - 1;
end;

procedure push_fill(m: mshr_t);
begin
  undefine output.entry[output.count];
  output.entry[output.count].kind := OUT_FILL;
  output.entry[output.count].mshr := m;
  output.count := output.count + 1;
end;

procedure push_replay(r: requester_t);
begin
  undefine output.entry[output.count];
  output.entry[output.count].kind := OUT_REPLAY;
  output.entry[output.count].requester := r;
  output.count := output.count + 1;
end;

procedure pop_output();
begin
  for i: 0..OUTPUT_DEPTH-1 do
    if i + 1 < output.count then
      output.entry[i] := output.entry[i + 1];
    end;
  end;
  undefine output.entry[output.count - 1];
  output.count := output.count - 1;
end;

procedure answer(r: requester_t; l: line_t);
begin
  assert requester[r].state = REQ_WAITING "answer to a requester that has no miss accepted";
  assert requester[r].line = l "answer for another line";
  undefine requester[r];
  requester[r].state := REQ_IDLE;
end;

-- slice

ruleset r: requester_t; l: line_t; lv: level_t do
  rule "slice presents miss"
    requester[r].state = REQ_IDLE & cache[l] = CACHE_INVALID
  ==>
    requester[r].state := REQ_PRESENTED;
    requester[r].line := l;
    requester[r].level := lv;
  end;
end;

ruleset r: requester_t do
  rule "block accepts miss"
    requester[r].state = REQ_PRESENTED &
    queue[requester[r].level].count < QUEUE_DEPTH
  ==>
  var lv: level_t;
  begin
    lv := requester[r].level;
    queue[lv].entry[queue[lv].count].requester := r;
    queue[lv].entry[queue[lv].count].replay := false;
    queue[lv].count := queue[lv].count + 1;
    requester[r].state := REQ_WAITING;
  end;
end;

ruleset l: line_t do
  rule "slice stores"
    (cache[l] = CACHE_CLEAN | cache[l] = CACHE_DIRTY) & latest[l] < VERSIONS
  ==>
    latest[l] := latest[l] + 1;
    cache[l] := CACHE_DIRTY;
  end;

  rule "slice drops clean line"
    cache[l] = CACHE_CLEAN
  ==>
    cache[l] := CACHE_INVALID;
  end;
end;

ruleset l: line_t; lv: level_t do
  rule "slice presents victim"
    cache[l] = CACHE_DIRTY
  ==>
    cache[l] := CACHE_EVICTING;
    evict_level[l] := lv;
  end;
end;

ruleset l: line_t do
  rule "block accepts victim"
    cache[l] = CACHE_EVICTING & free_victim(evict_level[l]) < MSHRS
  ==>
  var v: mshr_t;
  begin
    assert victim_of_line(l) = MSHRS "victim hits a pending victim";
    assert mshr_of_line(l) = MSHRS "victim hits an MSHR";
    v := free_victim(evict_level[l]);
    victim[v].line := l;
    victim[v].data := latest[l];
    if QUEUE_VICTIMS then
      victim[v].state := VICTIM_QUEUED;
    else
      victim[v].state := VICTIM_CAPTURED;
    end;
    cache[l] := CACHE_INVALID;
    undefine evict_level[l];
  end;
end;

-- victim queue of the first plan, kept for the bad-input run

ruleset v: mshr_t do
  rule "queued victim reaches the table"
    QUEUE_VICTIMS & victim[v].state = VICTIM_QUEUED
  ==>
    victim[v].state := VICTIM_CAPTURED;
  end;
end;

-- allocation and match

ruleset lv: level_t do
  rule "stage takes queue head"
    queue[lv].count > 0
  ==>
  var
    r: requester_t;
    l: line_t;
    m: 0..MSHRS;
    v: 0..MSHRS;
    handled: boolean;
  begin
    r := queue[lv].entry[0].requester;
    l := requester[r].line;
    m := mshr_of_line(l);
    handled := false;

    if queue[lv].entry[0].replay then
      if !replay[lv].valid then
        replay[lv].valid := true;
        replay[lv].requester := r;
        handled := true;
      end;

    elsif m < MSHRS then
      if mshr[m].state != MSHR_CLOSED & mshr[m].count < TARGETS then
        mshr[m].target[mshr[m].count] := r;
        mshr[m].count := mshr[m].count + 1;
        handled := true;
      elsif !park[lv].valid then
        park[lv].valid := true;
        park[lv].ready := false;
        park[lv].requester := r;
        park[lv].mshr := m;
        handled := true;
      elsif !replay[lv].valid then
        replay[lv].valid := true;
        replay[lv].requester := r;
        handled := true;
      end;

    else
      m := free_mshr(lv);
      if m < MSHRS then
        v := victim_of_line(l);
        mshr[m].line := l;
        mshr[m].count := 1;
        mshr[m].target[0] := r;
        if v < MSHRS then
          mshr[m].state := MSHR_DEPENDENT;
          mshr[m].dependency := v;
        else
          mshr[m].state := MSHR_READY;
        end;
        handled := true;
      end;
    end;

    if handled then
      pop_queue(lv);
    end;
  end;
end;

-- fabric

ruleset m: mshr_t do
  rule "block issues AR"
    mshr[m].state = MSHR_READY
  ==>
    for v: mshr_t do
      assert !(victim[v].state != VICTIM_FREE & victim[v].line = mshr[m].line)
        "AR issued while a victim of the line is pending";
    end;
    mshr[m].state := MSHR_AR;
  end;

  rule "memory answers AR"
    mshr[m].state = MSHR_AR
  ==>
    mshr[m].data := memory[mshr[m].line];
    mshr[m].state := MSHR_R;
  end;

  rule "block takes R"
    mshr[m].state = MSHR_R
  ==>
    mshr[m].state := MSHR_DATA;
  end;

  rule "block grants fill"
    mshr[m].state = MSHR_DATA & output.count < OUTPUT_DEPTH
  ==>
    mshr[m].state := MSHR_CLOSED;
    push_fill(m);
  end;
end;

ruleset v: mshr_t do
  rule "block issues AW and W"
    victim[v].state = VICTIM_CAPTURED
  ==>
    victim[v].state := VICTIM_W;
  end;

  rule "memory takes W"
    victim[v].state = VICTIM_W
  ==>
    memory[victim[v].line] := victim[v].data;
    victim[v].state := VICTIM_B;
  end;

  rule "block takes B"
    victim[v].state = VICTIM_B
  ==>
    for m: mshr_t do
      if mshr[m].state = MSHR_DEPENDENT & mshr[m].dependency = v then
        mshr[m].state := MSHR_READY;
        undefine mshr[m].dependency;
      end;
    end;
    undefine victim[v];
    victim[v].state := VICTIM_FREE;
  end;
end;

-- replays

ruleset lv: level_t do
  rule "block grants parked replay"
    park[lv].valid & park[lv].ready & output.count < OUTPUT_DEPTH
  ==>
    push_replay(park[lv].requester);
    undefine park[lv];
    park[lv].valid := false;
  end;

  rule "block grants replay"
    replay[lv].valid & output.count < OUTPUT_DEPTH
  ==>
    push_replay(replay[lv].requester);
    undefine replay[lv];
    replay[lv].valid := false;
  end;
end;

-- fill port transfer

rule "slice accepts fill"
  output.count > 0 & output.entry[0].kind = OUT_FILL
==>
var
  m: mshr_t;
  l: line_t;
begin
  m := output.entry[0].mshr;
  l := mshr[m].line;
  assert mshr[m].state = MSHR_CLOSED "fill of an MSHR that is not closed";
  assert cache[l] = CACHE_INVALID "fill of a line that the slice holds";
  assert mshr[m].data = latest[l] "fill returns stale data";
  cache[l] := CACHE_CLEAN;
  for t: target_t do
    if t < mshr[m].count then
      answer(mshr[m].target[t], l);
    end;
  end;

  for lv: level_t do
    if park[lv].valid & park[lv].mshr = m then
      park[lv].ready := true;
    end;
    for i: 0..QUEUE_DEPTH-1 do
      if i < queue[lv].count then
        if requester[queue[lv].entry[i].requester].line = l then
          queue[lv].entry[i].replay := true;
        end;
      end;
    end;
  end;

  if !SLICE_KEEPS_MISS then
    for r: requester_t do
      if requester[r].state = REQ_PRESENTED & requester[r].line = l then
        undefine requester[r];
        requester[r].state := REQ_IDLE;
      end;
    end;
  end;

  undefine mshr[m];
  mshr[m].state := MSHR_FREE;
  pop_output();
end;

rule "slice accepts replay"
  output.count > 0 & output.entry[0].kind = OUT_REPLAY
==>
var
  r: requester_t;
begin
  r := output.entry[0].requester;
  answer(r, requester[r].line);
  pop_output();
end;

-- start

startstate
begin
  for r: requester_t do
    undefine requester[r];
    requester[r].state := REQ_IDLE;
  end;
  for l: line_t do
    cache[l] := CACHE_INVALID;
    undefine evict_level[l];
    latest[l] := 0;
    memory[l] := 0;
  end;
  for lv: level_t do
    undefine queue[lv];
    queue[lv].count := 0;
    undefine park[lv];
    park[lv].valid := false;
    undefine replay[lv];
    replay[lv].valid := false;
  end;
  for m: mshr_t do
    undefine mshr[m];
    mshr[m].state := MSHR_FREE;
    undefine victim[m];
    victim[m].state := VICTIM_FREE;
  end;
  undefine output;
  output.count := 0;
end;

function holds(r: requester_t): 0..20;
var
  n: 0..20;
begin
  n := 0;
  for lv: level_t do
    for i: 0..QUEUE_DEPTH-1 do
      if i < queue[lv].count then
        if queue[lv].entry[i].requester = r then n := n + 1; end;
      end;
    end;
    if park[lv].valid then
      if park[lv].requester = r then n := n + 1; end;
    end;
    if replay[lv].valid then
      if replay[lv].requester = r then n := n + 1; end;
    end;
  end;
  for m: mshr_t do
    if mshr[m].state != MSHR_FREE then
      for t: target_t do
        if t < mshr[m].count then
          if mshr[m].target[t] = r then n := n + 1; end;
        end;
      end;
    end;
  end;
  for i: 0..OUTPUT_DEPTH-1 do
    if i < output.count then
      if output.entry[i].kind = OUT_REPLAY then
        if output.entry[i].requester = r then n := n + 1; end;
      end;
    end;
  end;
  return n;
end;

-- properties

invariant "one MSHR per line"
  forall m1: mshr_t do forall m2: mshr_t do
    (m1 != m2 & mshr[m1].state != MSHR_FREE & mshr[m2].state != MSHR_FREE)
      -> mshr[m1].line != mshr[m2].line
  end end;

invariant "one pending victim per line"
  forall v1: mshr_t do forall v2: mshr_t do
    (v1 != v2 & victim[v1].state != VICTIM_FREE & victim[v2].state != VICTIM_FREE)
      -> victim[v1].line != victim[v2].line
  end end;

invariant "no read of a line while its victim is pending"
  forall m: mshr_t do forall v: mshr_t do
    ((mshr[m].state = MSHR_AR | mshr[m].state = MSHR_R) & victim[v].state != VICTIM_FREE)
      -> mshr[m].line != victim[v].line
  end end;

invariant "no MSHR for a line that the slice holds"
  forall m: mshr_t do
    mshr[m].state != MSHR_FREE -> cache[mshr[m].line] = CACHE_INVALID
  end;

invariant "every accepted miss is held exactly once"
  forall r: requester_t do
    holds(r) = (requester[r].state = REQ_WAITING ? 1 : 0)
  end;

liveness "block drains to idle"
  (forall r: requester_t do requester[r].state != REQ_WAITING end) &
  (forall lv: level_t do queue[lv].count = 0 & !park[lv].valid & !replay[lv].valid end) &
  (forall m: mshr_t do mshr[m].state = MSHR_FREE & victim[m].state = VICTIM_FREE end) &
  output.count = 0;

-- reach of the collisions

cover "miss merges as second target"
  exists m: mshr_t do mshr[m].state != MSHR_FREE & mshr[m].count = TARGETS end;

cover "miss parked on a closed MSHR"
  exists lv: level_t do park[lv].valid & mshr[park[lv].mshr].state = MSHR_CLOSED end;

cover "park and replay registers both full"
  exists lv: level_t do park[lv].valid & replay[lv].valid end;

cover "queued miss marked for replay"
  exists lv: level_t do queue[lv].count > 0 & queue[lv].entry[0].replay end;

cover "read waits for a victim"
  exists m: mshr_t do mshr[m].state = MSHR_DEPENDENT end;

cover "fill waits behind a fill"
  output.count = 2 & output.entry[0].kind = OUT_FILL & output.entry[1].kind = OUT_FILL;
