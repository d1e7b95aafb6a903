-- the allocation stage and its tables, one rule firing per clock cycle

const
  LINES: 2;
  LEVELS: 2;
  ENTRIES: 1;
  TARGETS: 2;
  REQUESTERS: 4;
  QUEUE_DEPTH: 2;
  OUTPUT_DEPTH: 2;
  VERSIONS: 1;
  DRAIN_LIMIT: 40;
  MSHRS: LEVELS * ENTRIES;
  NONE: MSHRS;

  -- set to show that the checks fail: victims wait in a queue that drains
  -- only when the stage is idle, or the free-entry and free-target vectors
  -- are registered from the current state
  QUEUE_VICTIMS: false;
  STALE_FREE_VECTORS: false;

  -- set to copy the target list into the fill output at the grant, which
  -- loses a miss merged in the grant cycle
  TARGETS_AT_GRANT: false;

  -- set to release park registers from the fill transfer itself instead of
  -- its registered copy, which misses a miss parked in the transfer cycle,
  -- or to leave unmarked the miss that arrives in the transfer cycle
  LIVE_PARK_RELEASE: false;
  UNMARKED_ARRIVAL: false;

type
  line_t: scalarset(LINES);
  requester_t: scalarset(REQUESTERS);
  level_t: 0..LEVELS-1;
  mshr_t: 0..MSHRS-1;
  mshr_or_none_t: 0..MSHRS;
  target_t: 0..TARGETS-1;
  version_t: 0..VERSIONS;

  cache_state_t: enum { CACHE_INVALID, CACHE_CLEAN, CACHE_DIRTY };
  mshr_state_t: enum { MSHR_FREE, MSHR_DEPENDENT, MSHR_READY, MSHR_AR, MSHR_DATA,
                       MSHR_CLOSED };
  victim_state_t: enum { VICTIM_FREE, VICTIM_WAITING, VICTIM_CAPTURE, VICTIM_TABLE,
                         VICTIM_ISSUED };
  outcome_t: enum { OUTCOME_NONE, OUTCOME_STAY_FOR_ENTRY, OUTCOME_STAY_FOR_REPLAY,
                    OUTCOME_MERGE, OUTCOME_PARK, OUTCOME_REPLAY, OUTCOME_ALLOCATE };
  output_kind_t: enum { OUT_FILL, OUT_REPLAY };

  requester_rec: record
    waiting: boolean;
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

  output_rec: record
    kind: output_kind_t;
    mshr: mshr_t;
    count: 0..TARGETS;
    level: level_t;
    from_park: boolean;
  end;

var
  -- slice
  requester: array [requester_t] of requester_rec;
  cache: array [line_t] of cache_state_t;
  latest: array [line_t] of version_t;

  -- memory
  memory: array [line_t] of version_t;

  -- block
  queue: array [level_t] of record
    count: 0..QUEUE_DEPTH;
    entry: array [0..QUEUE_DEPTH-1] of queue_entry_rec;
  end;
  stage_valid: boolean;
  stage_level: level_t;
  blocked_for_entry: array [level_t] of boolean;
  blocked_for_replay: array [level_t] of boolean;
  mshr: array [mshr_t] of mshr_rec;
  completed: record
    count: 0..MSHRS;
    entry: array [mshr_t] of mshr_t;
  end;
  victim: array [mshr_t] of victim_rec;
  park: array [level_t] of record
    valid: boolean;
    ready: boolean;
    granted: boolean;
    requester: requester_t;
    mshr: mshr_t;
  end;
  replay: array [level_t] of record
    valid: boolean;
    granted: boolean;
    requester: requester_t;
  end;
  output: record
    count: 0..OUTPUT_DEPTH;
    entry: array [0..OUTPUT_DEPTH-1] of output_rec;
  end;
  stale_free: array [mshr_t] of boolean;
  stale_count: array [mshr_t] of 0..TARGETS;

  -- fill transfer of the previous cycle, as the stage sees it
  transferred: record
    valid: boolean;
    mshr: mshr_t;
    line: line_t;
    arrival: 0..LEVELS;
  end;

  -- drain check
  draining: boolean;
  drain_cycles: 0..DRAIN_LIMIT;

  -- port inputs of the cycle, undefined between cycles
  in_miss: boolean;
  in_miss_requester: requester_t;
  in_miss_line: line_t;
  in_miss_level: level_t;
  in_victim: boolean;
  in_victim_line: line_t;
  in_victim_level: level_t;
  in_fill_ready: boolean;
  in_r: mshr_or_none_t;
  in_b: mshr_or_none_t;

-- table queries

function level_of(m: mshr_t): level_t;
begin
  return m / ENTRIES;
end;

function mshr_of_line(l: line_t): mshr_or_none_t;
begin
  for m: mshr_t do
    if mshr[m].state != MSHR_FREE & mshr[m].line = l then
      return m;
    end;
  end;
  return NONE;
end;

function victim_match(l: line_t; retiring: mshr_or_none_t): mshr_or_none_t;
begin
  for v: mshr_t do
    if v != retiring &
       (victim[v].state = VICTIM_CAPTURE | victim[v].state = VICTIM_TABLE |
        victim[v].state = VICTIM_ISSUED) & victim[v].line = l then
      return v;
    end;
  end;
  return NONE;
end;

function free_mshr(lv: level_t): mshr_or_none_t;
begin
  for i: 0..ENTRIES-1 do
    if STALE_FREE_VECTORS then
      if stale_free[lv * ENTRIES + i] then
        return lv * ENTRIES + i;
      end;
    elsif mshr[lv * ENTRIES + i].state = MSHR_FREE then
      return lv * ENTRIES + i;
    end;
  end;
  return NONE;
end;

function target_count(m: mshr_t): 0..TARGETS;
begin
  if STALE_FREE_VECTORS then
    return stale_count[m];
  end;
  return mshr[m].count;
end;

function free_victim(lv: level_t): mshr_or_none_t;
begin
  for i: 0..ENTRIES-1 do
    if victim[lv * ENTRIES + i].state = VICTIM_FREE then
      return lv * ENTRIES + i;
    end;
  end;
  return NONE;
end;

function effective_level(m: mshr_t): level_t;
var
  e: level_t;
begin
  e := level_of(m);
  for t: target_t do
    if t < mshr[m].count then
      if requester[mshr[m].target[t]].level < e then
        e := requester[mshr[m].target[t]].level;
      end;
    end;
  end;
  for lv: level_t do
    if park[lv].valid & !park[lv].ready then
      if park[lv].mshr = m & lv < e then
        e := lv;
      end;
    end;
  end;
  return e;
end;

function victim_level(v: mshr_t): level_t;
var
  e: level_t;
begin
  e := level_of(v);
  for m: mshr_t do
    if mshr[m].state = MSHR_DEPENDENT then
      if mshr[m].dependency = v & effective_level(m) < e then
        e := effective_level(m);
      end;
    end;
  end;
  return e;
end;

procedure answer(r: requester_t; l: line_t);
begin
  assert requester[r].waiting "answer to a requester that has no miss accepted";
  assert requester[r].line = l "answer for another line";
  undefine requester[r];
  requester[r].waiting := false;
end;

-- one clock cycle

procedure clock();
var
  transfer: boolean;
  transfer_mshr: mshr_or_none_t;
  transfer_line: line_t;
  transfer_level: level_t;
  transfer_from_park: boolean;
  presented_fill: boolean;
  presented_replay: boolean;
  presented_level: level_t;
  head: requester_t;
  head_line: line_t;
  hit: mshr_or_none_t;
  hit_sent: boolean;
  dependency: mshr_or_none_t;
  outcome: outcome_t;
  chosen: mshr_or_none_t;
  ar_grant: mshr_or_none_t;
  aw_grant: mshr_or_none_t;
  fill_grant: mshr_or_none_t;
  replay_level: 0..LEVELS;
  replay_from_park: boolean;
  capture: mshr_or_none_t;
  drained: boolean;
  n: 0..QUEUE_DEPTH;
  old_free: array [mshr_t] of boolean;
  old_count: array [mshr_t] of 0..TARGETS;
  all_taken: array [level_t] of boolean;
  replay_taken: array [level_t] of boolean;
  replay_leaving: array [level_t] of boolean;
  open_level: array [level_t] of boolean;
begin
  for m: mshr_t do
    old_free[m] := mshr[m].state = MSHR_FREE;
    old_count[m] := (mshr[m].state = MSHR_FREE ? 0 : mshr[m].count);
  end;
  for lv: level_t do
    all_taken[lv] := true;
    for i: 0..ENTRIES-1 do
      if mshr[lv * ENTRIES + i].state = MSHR_FREE then
        all_taken[lv] := false;
      end;
    end;
    replay_taken[lv] := replay[lv].valid;
    replay_leaving[lv] := false;
  end;

  -- last cycle's fill transfer marks the queued misses of its line and
  -- releases the park registers that wait on its MSHR
  hit_sent := false;
  if transferred.valid then
    if stage_valid then
      hit_sent := requester[queue[stage_level].entry[0].requester].line = transferred.line;
    end;
    for lv: level_t do
      for i: 0..QUEUE_DEPTH-1 do
        if i < queue[lv].count then
          if requester[queue[lv].entry[i].requester].line = transferred.line &
             !(UNMARKED_ARRIVAL & transferred.arrival = lv & i + 1 = queue[lv].count) then
            queue[lv].entry[i].replay := true;
          end;
        end;
      end;
      if !LIVE_PARK_RELEASE & park[lv].valid then
        if !park[lv].ready & park[lv].mshr = transferred.mshr then
          park[lv].ready := true;
          undefine park[lv].mshr;
        end;
      end;
    end;
  end;
  undefine transferred;
  transferred.valid := false;

  -- fill port
  presented_fill := false;
  presented_replay := false;
  undefine presented_level;
  if output.count > 0 then
    if output.entry[0].kind = OUT_FILL then
      presented_fill := true;
      presented_level := level_of(output.entry[0].mshr);
    else
      presented_replay := !output.entry[0].from_park;
      presented_level := output.entry[0].level;
    end;
  end;
  transfer := output.count > 0 & in_fill_ready;
  transfer_mshr := NONE;
  if transfer then
    if output.entry[0].kind = OUT_FILL then
      transfer_mshr := output.entry[0].mshr;
      transfer_line := mshr[transfer_mshr].line;
    else
      transfer_level := output.entry[0].level;
      transfer_from_park := output.entry[0].from_park;
    end;
  end;

  -- match and allocation decision
  outcome := OUTCOME_NONE;
  chosen := NONE;
  dependency := NONE;
  if stage_valid then
    head := queue[stage_level].entry[0].requester;
    head_line := requester[head].line;
    hit := mshr_of_line(head_line);
    if queue[stage_level].entry[0].replay | hit_sent then
      if !replay[stage_level].valid then
        outcome := OUTCOME_REPLAY;
      else
        outcome := OUTCOME_STAY_FOR_REPLAY;
      end;
    elsif hit != NONE then
      if mshr[hit].state != MSHR_CLOSED & target_count(hit) < TARGETS then
        outcome := OUTCOME_MERGE;
        chosen := hit;
      elsif !park[stage_level].valid then
        outcome := OUTCOME_PARK;
        chosen := hit;
      elsif !replay[stage_level].valid then
        outcome := OUTCOME_REPLAY;
      else
        outcome := OUTCOME_STAY_FOR_REPLAY;
      end;
    else
      chosen := free_mshr(stage_level);
      if chosen != NONE then
        outcome := OUTCOME_ALLOCATE;
        dependency := victim_match(head_line, in_b);
      else
        outcome := OUTCOME_STAY_FOR_ENTRY;
      end;
    end;
  end;

  -- read channel arbiter
  ar_grant := NONE;
  for m: mshr_t do
    if mshr[m].state = MSHR_READY then
      if ar_grant = NONE then
        ar_grant := m;
      elsif effective_level(m) < effective_level(ar_grant) then
        ar_grant := m;
      end;
    end;
  end;

  -- write channel arbiter
  aw_grant := NONE;
  for v: mshr_t do
    if victim[v].state = VICTIM_TABLE then
      if aw_grant = NONE then
        aw_grant := v;
      elsif victim_level(v) < victim_level(aw_grant) then
        aw_grant := v;
      end;
    end;
  end;

  -- fill output arbiter, completed fills first and then replays
  fill_grant := NONE;
  replay_level := LEVELS;
  replay_from_park := false;
  if output.count < OUTPUT_DEPTH then
    if completed.count > 0 then
      fill_grant := completed.entry[0];
    else
      for lv: level_t do
        if replay_level = LEVELS then
          if park[lv].valid & park[lv].ready & !park[lv].granted then
            replay_level := lv;
            replay_from_park := true;
          elsif replay[lv].valid & !replay[lv].granted then
            replay_level := lv;
          end;
        end;
      end;
    end;
  end;

  -- slice takes the fill or replay
  if transfer then
    if transfer_mshr != NONE then
      assert mshr[transfer_mshr].state = MSHR_CLOSED "fill of an MSHR that is not closed";
      assert cache[transfer_line] = CACHE_INVALID "fill of a line that the slice holds";
      assert mshr[transfer_mshr].data = latest[transfer_line] "fill returns stale data";
      cache[transfer_line] := CACHE_CLEAN;
      for t: target_t do
        if t < (TARGETS_AT_GRANT ? output.entry[0].count : mshr[transfer_mshr].count) then
          answer(mshr[transfer_mshr].target[t], transfer_line);
        end;
      end;
      if LIVE_PARK_RELEASE then
        for lv: level_t do
          if park[lv].valid then
            if !park[lv].ready & park[lv].mshr = transfer_mshr then
              park[lv].ready := true;
              undefine park[lv].mshr;
            end;
          end;
        end;
      end;
      undefine mshr[transfer_mshr];
      mshr[transfer_mshr].state := MSHR_FREE;
      transferred.valid := true;
      transferred.mshr := transfer_mshr;
      transferred.line := transfer_line;
      if UNMARKED_ARRIVAL then
        transferred.arrival := LEVELS;
      end;
    elsif transfer_from_park then
      answer(park[transfer_level].requester, requester[park[transfer_level].requester].line);
      undefine park[transfer_level];
      park[transfer_level].valid := false;
    else
      answer(replay[transfer_level].requester, requester[replay[transfer_level].requester].line);
      undefine replay[transfer_level];
      replay[transfer_level].valid := false;
      replay_leaving[transfer_level] := true;
    end;
    for i: 0..OUTPUT_DEPTH-1 do
      if i + 1 < output.count then
        output.entry[i] := output.entry[i + 1];
      end;
    end;
    undefine output.entry[output.count - 1];
    output.count := output.count - 1;
  end;

  -- read data, sampled before this cycle's write response
  if in_r != NONE then
    mshr[in_r].data := memory[mshr[in_r].line];
    mshr[in_r].state := MSHR_DATA;
    completed.entry[completed.count] := in_r;
    completed.count := completed.count + 1;
  end;

  -- write response retires a victim
  if in_b != NONE then
    memory[victim[in_b].line] := victim[in_b].data;
    for m: mshr_t do
      if mshr[m].state = MSHR_DEPENDENT then
        if mshr[m].dependency = in_b then
          mshr[m].state := MSHR_READY;
          undefine mshr[m].dependency;
        end;
      end;
    end;
    undefine victim[in_b];
    victim[in_b].state := VICTIM_FREE;
  end;

  -- issue
  if ar_grant != NONE then
    for v: mshr_t do
      assert !(victim[v].state != VICTIM_FREE & victim[v].line = mshr[ar_grant].line)
        "AR issued while a victim of the line is pending";
    end;
    mshr[ar_grant].state := MSHR_AR;
  end;
  if aw_grant != NONE then
    victim[aw_grant].state := VICTIM_ISSUED;
  end;

  -- fill output grant closes the MSHR, and a replay keeps its register
  -- until it transfers
  if fill_grant != NONE then
    mshr[fill_grant].state := MSHR_CLOSED;
    for i: 0..MSHRS-1 do
      if i + 1 < completed.count then
        completed.entry[i] := completed.entry[i + 1];
      end;
    end;
    undefine completed.entry[completed.count - 1];
    completed.count := completed.count - 1;
    undefine output.entry[output.count];
    output.entry[output.count].kind := OUT_FILL;
    output.entry[output.count].mshr := fill_grant;
    if TARGETS_AT_GRANT then
      output.entry[output.count].count := mshr[fill_grant].count;
    end;
    output.count := output.count + 1;
  elsif replay_level != LEVELS then
    undefine output.entry[output.count];
    output.entry[output.count].kind := OUT_REPLAY;
    output.entry[output.count].level := replay_level;
    output.entry[output.count].from_park := replay_from_park;
    if replay_from_park then
      park[replay_level].granted := true;
    else
      replay[replay_level].granted := true;
    end;
    output.count := output.count + 1;
  end;

  -- victim capture register, then the table
  for v: mshr_t do
    if victim[v].state = VICTIM_CAPTURE then
      victim[v].state := VICTIM_TABLE;
    end;
  end;
  drained := false;
  if QUEUE_VICTIMS & !stage_valid then
    for v: mshr_t do
      if !drained & victim[v].state = VICTIM_WAITING then
        victim[v].state := VICTIM_CAPTURE;
        drained := true;
      end;
    end;
  end;
  if in_victim then
    capture := free_victim(in_victim_level);
    assert capture != NONE "victim accepted with no free entry";
    assert victim_match(in_victim_line, NONE) = NONE "victim hits a pending victim";
    assert mshr_of_line(in_victim_line) = NONE "victim hits an MSHR";
    victim[capture].line := in_victim_line;
    victim[capture].data := latest[in_victim_line];
    victim[capture].state := (QUEUE_VICTIMS ? VICTIM_WAITING : VICTIM_CAPTURE);
    cache[in_victim_line] := CACHE_INVALID;
  end;

  -- stage writes the tables
  if outcome = OUTCOME_MERGE then
    assert target_count(chosen) = mshr[chosen].count "target given twice";
    mshr[chosen].target[mshr[chosen].count] := head;
    mshr[chosen].count := mshr[chosen].count + 1;
  elsif outcome = OUTCOME_PARK then
    park[stage_level].valid := true;
    park[stage_level].ready := false;
    park[stage_level].granted := false;
    park[stage_level].requester := head;
    park[stage_level].mshr := chosen;
  elsif outcome = OUTCOME_REPLAY then
    replay[stage_level].valid := true;
    replay[stage_level].granted := false;
    replay[stage_level].requester := head;
  elsif outcome = OUTCOME_ALLOCATE then
    assert mshr[chosen].state = MSHR_FREE "entry given twice";
    mshr[chosen].line := head_line;
    mshr[chosen].count := 1;
    mshr[chosen].target[0] := head;
    if dependency != NONE then
      mshr[chosen].state := MSHR_DEPENDENT;
      mshr[chosen].dependency := dependency;
    else
      mshr[chosen].state := MSHR_READY;
    end;
  end;
  if outcome = OUTCOME_MERGE | outcome = OUTCOME_PARK | outcome = OUTCOME_REPLAY |
     outcome = OUTCOME_ALLOCATE then
    n := queue[stage_level].count;
    for i: 0..QUEUE_DEPTH-1 do
      if i + 1 < n then
        queue[stage_level].entry[i] := queue[stage_level].entry[i + 1];
      end;
    end;
    undefine queue[stage_level].entry[n - 1];
    queue[stage_level].count := n - 1;
  end;

  -- miss port
  if in_miss then
    n := queue[in_miss_level].count;
    queue[in_miss_level].entry[n].requester := in_miss_requester;
    queue[in_miss_level].entry[n].replay := false;
    queue[in_miss_level].count := n + 1;
    requester[in_miss_requester].waiting := true;
    requester[in_miss_requester].line := in_miss_line;
    requester[in_miss_requester].level := in_miss_level;
    if UNMARKED_ARRIVAL & transfer_mshr != NONE then
      transferred.arrival := in_miss_level;
    end;
  end;

  -- a blocked level is offered again while the port presents what it waits
  -- for, since the stage cannot see whether the slice takes it
  for lv: level_t do
    open_level[lv] :=
      !(blocked_for_entry[lv] & all_taken[lv] & !(presented_fill & presented_level = lv)) &
      !(blocked_for_replay[lv] & !(presented_replay & presented_level = lv));
  end;
  for lv: level_t do
    blocked_for_entry[lv] :=
      (blocked_for_entry[lv] |
       (stage_valid & stage_level = lv & outcome = OUTCOME_STAY_FOR_ENTRY)) &
      all_taken[lv];
    blocked_for_replay[lv] :=
      (blocked_for_replay[lv] |
       (stage_valid & stage_level = lv & outcome = OUTCOME_STAY_FOR_REPLAY)) &
      replay_taken[lv] & !replay_leaving[lv];
  end;

  -- stage register from the queues' next state, leaving out a level whose
  -- miss stays at the stage this cycle
  for lv: level_t do
    if stage_valid & stage_level = lv &
       (outcome = OUTCOME_STAY_FOR_ENTRY | outcome = OUTCOME_STAY_FOR_REPLAY) then
      open_level[lv] := false;
    end;
  end;
  stage_valid := false;
  undefine stage_level;
  for lv: level_t do
    if !stage_valid & queue[lv].count > 0 & open_level[lv] then
      stage_valid := true;
      stage_level := lv;
    end;
  end;

  if STALE_FREE_VECTORS then
    for m: mshr_t do
      stale_free[m] := old_free[m];
      stale_count[m] := old_count[m];
    end;
  end;
  undefine in_miss_requester;
  undefine in_miss_line;
  undefine in_miss_level;
  undefine in_victim_line;
  undefine in_victim_level;
  undefine in_fill_ready;
  undefine in_r;
  undefine in_b;
  undefine in_miss;
  undefine in_victim;
end;

function idle(): boolean;
begin
  return (forall r: requester_t do !requester[r].waiting end) &
         (forall lv: level_t do
            queue[lv].count = 0 & !park[lv].valid & !replay[lv].valid end) &
         (forall m: mshr_t do
            mshr[m].state = MSHR_FREE & victim[m].state = VICTIM_FREE end) &
         output.count = 0;
end;

-- slice activity between edges

ruleset l: line_t do
  rule "slice stores"
    !draining & cache[l] != CACHE_INVALID & latest[l] < VERSIONS
  ==>
    latest[l] := latest[l] + 1;
    cache[l] := CACHE_DIRTY;
  end;

  rule "slice drops clean line"
    !draining & cache[l] = CACHE_CLEAN
  ==>
    cache[l] := CACHE_INVALID;
  end;
end;

-- clock edges, one rule per combination of port inputs

function inputs_legal(ready: boolean; r: mshr_or_none_t; b: mshr_or_none_t): boolean;
begin
  return !draining &
         (output.count > 0 | !ready) &
         (r = NONE | mshr[r].state = MSHR_AR) &
         (b = NONE | victim[b].state = VICTIM_ISSUED);
end;

-- idle requesters hold no fields, so any one of them stands for all

function idle_requester(): requester_t;
begin
  for r: requester_t do
    if !requester[r].waiting then
      return r;
    end;
  end;
  error "no idle requester";
end;

function miss_legal(l: line_t; lv: level_t; victim_line_now: boolean): boolean;
begin
  return queue[lv].count < QUEUE_DEPTH &
         (cache[l] = CACHE_INVALID | victim_line_now) &
         (exists r: requester_t do !requester[r].waiting end);
end;

function victim_legal(l: line_t; lv: level_t): boolean;
begin
  return cache[l] = CACHE_DIRTY & free_victim(lv) != NONE;
end;

-- guards test the port inputs of their own ruleset first, as most are off
ruleset ready: boolean; r: mshr_or_none_t; b: mshr_or_none_t do

  rule "cycle"
    inputs_legal(ready, r, b)
  ==>
    in_miss := false;
    in_victim := false;
    in_fill_ready := ready;
    in_r := r;
    in_b := b;
    clock();
  end;

  ruleset ml: line_t; mlv: level_t do
    rule "cycle with miss"
      miss_legal(ml, mlv, false) & inputs_legal(ready, r, b)
    ==>
      in_miss := true;
      in_miss_requester := idle_requester();
      in_miss_line := ml;
      in_miss_level := mlv;
      in_victim := false;
      in_fill_ready := ready;
      in_r := r;
      in_b := b;
      clock();
    end;
  end;

  ruleset vl: line_t; vlv: level_t do
    rule "cycle with victim"
      victim_legal(vl, vlv) & inputs_legal(ready, r, b)
    ==>
      in_miss := false;
      in_victim := true;
      in_victim_line := vl;
      in_victim_level := vlv;
      in_fill_ready := ready;
      in_r := r;
      in_b := b;
      clock();
    end;

    ruleset ml: line_t; mlv: level_t do
      rule "cycle with miss and victim"
        victim_legal(vl, vlv) & miss_legal(ml, mlv, ml = vl) & inputs_legal(ready, r, b)
      ==>
        in_miss := true;
        in_miss_requester := idle_requester();
        in_miss_line := ml;
        in_miss_level := mlv;
        in_victim := true;
        in_victim_line := vl;
        in_victim_level := vlv;
        in_fill_ready := ready;
        in_r := r;
        in_b := b;
        clock();
      end;
    end;
  end;
end;

-- drain: from any state, with no new requests, the slice ready and the
-- fabric answering at once, the block must empty within DRAIN_LIMIT cycles

rule "start drain"
  !draining & !idle()
==>
  draining := true;
  drain_cycles := 0;
end;

rule "drain cycle"
  draining
==>
var
  r: mshr_or_none_t;
  b: mshr_or_none_t;
begin
  r := NONE;
  b := NONE;
  for m: mshr_t do
    if r = NONE & mshr[m].state = MSHR_AR then
      r := m;
    end;
    if b = NONE & victim[m].state = VICTIM_ISSUED then
      b := m;
    end;
  end;
  in_miss := false;
  in_victim := false;
  in_fill_ready := true;
  in_r := r;
  in_b := b;
  clock();
  if idle() then
    draining := false;
    undefine drain_cycles;
  else
    drain_cycles := drain_cycles + 1;
  end;
end;

-- reset

startstate
begin
  for r: requester_t do
    undefine requester[r];
    requester[r].waiting := false;
  end;
  for l: line_t do
    cache[l] := CACHE_INVALID;
    latest[l] := 0;
    memory[l] := 0;
  end;
  for lv: level_t do
    undefine queue[lv];
    queue[lv].count := 0;
    blocked_for_entry[lv] := false;
    blocked_for_replay[lv] := false;
    undefine park[lv];
    park[lv].valid := false;
    undefine replay[lv];
    replay[lv].valid := false;
  end;
  stage_valid := false;
  undefine stage_level;
  for m: mshr_t do
    undefine mshr[m];
    mshr[m].state := MSHR_FREE;
    undefine victim[m];
    victim[m].state := VICTIM_FREE;
    if STALE_FREE_VECTORS then
      stale_free[m] := true;
      stale_count[m] := 0;
    else
      undefine stale_free[m];
      undefine stale_count[m];
    end;
  end;
  undefine completed;
  completed.count := 0;
  undefine output;
  output.count := 0;
  undefine transferred;
  transferred.valid := false;
  undefine in_miss;
  undefine in_miss_requester;
  undefine in_miss_line;
  undefine in_miss_level;
  undefine in_victim;
  undefine in_victim_line;
  undefine in_victim_level;
  undefine in_fill_ready;
  undefine in_r;
  undefine in_b;
  draining := false;
  undefine drain_cycles;
end;

-- properties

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
  return n;
end;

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
    (mshr[m].state = MSHR_AR & victim[v].state != VICTIM_FREE)
      -> mshr[m].line != victim[v].line
  end end;

invariant "no MSHR for a line that the slice holds"
  forall m: mshr_t do
    mshr[m].state != MSHR_FREE -> cache[mshr[m].line] = CACHE_INVALID
  end;

invariant "every accepted miss is held exactly once"
  forall r: requester_t do
    holds(r) = (requester[r].waiting ? 1 : 0)
  end;

invariant "park waits on a live MSHR of its line"
  forall lv: level_t do
    (park[lv].valid & !park[lv].ready) ->
      ((mshr[park[lv].mshr].state != MSHR_FREE &
        mshr[park[lv].mshr].line = requester[park[lv].requester].line) |
       (transferred.valid & transferred.mshr = park[lv].mshr))
  end;

invariant "block drains within the limit"
  draining -> drain_cycles < DRAIN_LIMIT;

-- reach of the collisions

cover "miss merges as last target"
  exists m: mshr_t do mshr[m].state != MSHR_FREE & mshr[m].count = TARGETS end;

cover "miss parked on a closed MSHR"
  exists lv: level_t do park[lv].valid & !park[lv].ready &
    mshr[park[lv].mshr].state = MSHR_CLOSED end;

cover "park and replay registers both full"
  exists lv: level_t do park[lv].valid & replay[lv].valid end;

cover "queued miss marked for replay"
  exists lv: level_t do queue[lv].count > 0 & queue[lv].entry[0].replay end;

cover "level blocked for want of an MSHR"
  exists lv: level_t do blocked_for_entry[lv] end;

cover "level blocked for want of a replay register"
  exists lv: level_t do blocked_for_replay[lv] end;

cover "blocked level offered while its fill or replay is presented"
  stage_valid & (blocked_for_entry[stage_level] | blocked_for_replay[stage_level]);

cover "miss parked in the cycle of its fill transfer"
  exists lv: level_t do park[lv].valid & !park[lv].ready &
    mshr[park[lv].mshr].state = MSHR_FREE end;

cover "miss at the stage in the cycle after its fill transfer"
  stage_valid & transferred.valid &
  requester[queue[stage_level].entry[0].requester].line = transferred.line;

cover "read waits for a victim"
  exists m: mshr_t do mshr[m].state = MSHR_DEPENDENT end;

cover "read waits for a victim still in capture"
  exists m: mshr_t do mshr[m].state = MSHR_DEPENDENT &
    victim[mshr[m].dependency].state = VICTIM_TABLE end;
