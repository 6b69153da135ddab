-- CONSTANTS

const
  W: 4;                         -- TRACK.window at reset
  G: 5;                         -- TRACK.gap at reset
  BURST: 16;
  RL_LONG: 12;                  -- CK, scaled down from the supported 40 to 88
  RL_SHORT: 8;
  SLOTS: 20;                    -- slot array length in CK, deepest latency plus 8
  QUEUE: 3;                     -- commands in the delay lines at once
  BURSTS: 3;
  LOOKBACK: 4;                  -- G - 1
  FAR: -17;                     -- B_end and S_prev + 16 below this act as minus infinity
  RECORDS_PER_CYCLE: 3;         -- evt_burst allows 2, which one cycle can exceed
  CAPACITY: 2;                  -- records held, rec_data included, scaled down from 128
  DROP_LIMIT: 3;                -- drops field saturation, scaled down from 255
  COMMANDS: 3;                  -- column commands in one run
  ORPHANS: 1;                   -- orphan bursts in one run

  -- Each switch below reproduces one finding of the model check.
  OFFSET_BYPASS: true;          -- false: window bounds for a cycle come from the offset a cycle older
  STRADDLE_LATE: false;         -- true: a straddling command reaches the tracker one cycle late
  CHAIN_AS_WRITTEN: false;      -- true: a chained burst needs only an edge at P
  RELEASE_AT_RESOLUTION: false; -- true: a command keeps its slot until it is resolved

-- TYPES

type
  rel_t: -40..63;               -- UI relative to UI 0 of the cycle at the fe pins
  offset_t: -16..15;
  dir_t: enum { RD, WR };
  plan_t: enum { NO_BURST, EARLY2, ON_TIME };
  pattern_t: enum { NOTHING, COL0, COL3, MRW_COL2, COL0_MRW };
  orphan_t: enum { NO_ORPHAN, ORPHAN_UI6 };
  status_t: enum { OK, EARLY, LATE, MISSING, ORPHAN };
  slot_t: 0..QUEUE-1;
  burst_index_t: 0..BURSTS-1;
  seq_t: 0..3;
  drops_t: 0..DROP_LIMIT;

  command_t: record
    dir: dir_t;
    e: rel_t;                   -- expected start E
    first: rel_t;               -- UI of the first slot
  end;

  record_t: record
    seq: seq_t;
    drops: drops_t;
    ready: boolean;             -- has passed the output register stage
  end;

-- STATE

var
  -- decoder
  rl: 0..RL_LONG;               -- LATENCY.rl, wl is rl - 2
  straddle: boolean;            -- first half of a column command seen in slot 3
  straddle_dir: dir_t;
  straddle_rl: 0..RL_LONG;
  commands_left: 0..COMMANDS;
  orphans_left: 0..ORPHANS;

  -- delay lines, kept in order of E
  queue: array [slot_t] of command_t;
  count: 0..QUEUE;

  -- strobe
  bursts: array [burst_index_t] of rel_t;   -- start UI, undefined when free
  claimed: array [burst_index_t] of boolean;

  -- tracker
  offset: offset_t;
  offset_before: offset_t;      -- offset at the start of the previous cycle, without the bypass
  chain_base: rel_t;
  burst_end: rel_t;
  searched_from: rel_t;
  searched_to: rel_t;
  last_resolved: rel_t;
  last_orphan: rel_t;

  -- record FIFO
  fifo: array [0..CAPACITY-1] of record_t;
  level: 0..CAPACITY;
  next_seq: seq_t;
  pending_drops: drops_t;
  expect_seq: seq_t;

-- STROBE

function in_burst(t: rel_t): boolean;
begin
  for b: burst_index_t do
    if !isundefined(bursts[b]) then
      if bursts[b] <= t & t < bursts[b] + BURST then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function burst_at(t: rel_t): 0..BURSTS;
begin
  for b: burst_index_t do
    if !isundefined(bursts[b]) then
      if bursts[b] = t then
        return b;
      endif;
    endif;
  endfor;
  return BURSTS;
end;

function preamble_start(t: rel_t): boolean;
begin
  return burst_at(t) != BURSTS & !in_burst(t - 1) & !in_burst(t - 2);
end;

function overlaps(start: rel_t): boolean;
begin
  for b: burst_index_t do
    if !isundefined(bursts[b]) then
      if start < bursts[b] + BURST & bursts[b] < start + BURST then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function free_burst(): 0..BURSTS;
begin
  for b: burst_index_t do
    if isundefined(bursts[b]) then
      return b;
    endif;
  endfor;
  return BURSTS;
end;

procedure plan_burst(start: rel_t);
var
  b: 0..BURSTS;
begin
  b := free_burst();
  bursts[b] := start;
  claimed[b] := false;
end;

-- RECORD FIFO

procedure drop_record();
begin
  if pending_drops < DROP_LIMIT then
    pending_drops := pending_drops + 1;
  endif;
  next_seq := (next_seq + 1) % 4;
end;

-- Every record is either held or dropped and counted, so a FIFO that is full drops and never stalls. A command
-- replaced in a delay line counts as a dropped record too.
procedure make_record(var made: 0..8);
begin
  made := made + 1;
  if level < CAPACITY then
    fifo[level].seq := next_seq;
    fifo[level].drops := pending_drops;
    fifo[level].ready := false;
    level := level + 1;
    pending_drops := 0;
    next_seq := (next_seq + 1) % 4;
  else
    drop_record();
  endif;
end;

procedure deliver();
begin
  if fifo[0].drops < DROP_LIMIT then
    assert fifo[0].seq = (expect_seq + fifo[0].drops) % 4 "record lost or out of order at rec_data";
  endif;
  expect_seq := (fifo[0].seq + 1) % 4;
  for i: 0..CAPACITY-1 do
    if i < level - 1 then
      fifo[i] := fifo[i + 1];
    endif;
  endfor;
  level := level - 1;
  undefine fifo[level];
end;

-- TRACKER

function saturate(v: rel_t): offset_t;
begin
  if v < -16 then return -16; endif;
  if v > 15 then return 15; endif;
  return v;
end;

procedure check_order(resolved: rel_t);
begin
  if !isundefined(last_resolved) then
    assert resolved >= last_resolved "records leave out of resolution order";
  endif;
  last_resolved := resolved;
end;

procedure claim(t: rel_t);
var
  b: 0..BURSTS;
begin
  b := burst_at(t);
  assert b != BURSTS "record signs data that does not start a burst";
  assert !claimed[b] "burst owned by two records";
  claimed[b] := true;
end;

procedure pop();
begin
  for i: slot_t do
    if i < count - 1 then
      queue[i] := queue[i + 1];
    endif;
  endfor;
  count := count - 1;
  undefine queue[count];
end;

procedure command_record(status: status_t; resolved: rel_t; var made: 0..8);
begin
  check_order(resolved);
  if status = MISSING then
    undefine chain_base;
  endif;
  undefine searched_from;
  undefine searched_to;
  pop();
  make_record(made);
end;

-- One UI of the tracker. Window bounds for a cycle are prepared in the cycle before, so without the bypass they
-- see the offset a cycle older than the one the specification uses.
procedure track(at: rel_t; var made: 0..8);
var
  c: command_t;
  p: rel_t;
  bypassed: rel_t;
  low: rel_t;
  high: rel_t;
  t: rel_t;
  found: boolean;
  waiting: boolean;
  chained: boolean;
  fresh: boolean;
begin
  waiting := false;
  fresh := false;
  while count > 0 & !waiting do
    c := queue[0];
    bypassed := c.e + offset;
    if OFFSET_BYPASS then
      p := bypassed;
    else
      p := c.e + offset_before;
    endif;
    chained := false;
    if !isundefined(chain_base) then
      chained := p - chain_base >= 0 & p - chain_base < G;
    endif;

    -- collision, reported when the tracker reaches P
    if !isundefined(burst_end) & p < burst_end & p > at then
      waiting := true;
    elsif !isundefined(burst_end) & p < burst_end then
      assert bypassed < burst_end "offset a cycle old turns a match into a collision";
      if isundefined(last_resolved) then
        command_record(MISSING, p, made);
      elsif p < last_resolved then
        command_record(MISSING, last_resolved, made);
      else
        command_record(MISSING, p, made);
      endif;

    -- chained
    elsif chained & p > at then
      waiting := true;
    elsif chained & in_burst(at) & (CHAIN_AS_WRITTEN | p = chain_base | !in_burst(at - 1)) then
      assert p = at "chain check behind the UI being processed";
      assert p = bypassed "offset a cycle old chains a command at the wrong UI";
      claim(at);
      chain_base := at + BURST;
      burst_end := at + BURST;
      command_record(OK, at, made);
    elsif chained & !in_burst(at) then
      assert p = bypassed "offset a cycle old fails a chain at the wrong UI";
      command_record(MISSING, at, made);

    -- search
    else
      low := p - W;
      if !isundefined(burst_end) & burst_end > low then
        low := burst_end;
      endif;
      high := p + W;
      if low > at then
        waiting := true;
      else
        if fresh & low < at - LOOKBACK then
          assert !isundefined(searched_from) "new head searches behind the strobe history";
          assert searched_from <= low & searched_to >= at - LOOKBACK - 1 "new head searches behind the strobe history";
        endif;
        if !fresh then
          t := at;
        elsif low < at - LOOKBACK then
          t := at - LOOKBACK;
        else
          t := low;
        endif;
        found := false;
        while !found & t <= high & t <= at do
          if preamble_start(t) then
            found := true;
          else
            t := t + 1;
          endif;
        endwhile;
        if found then
          assert p = bypassed "offset a cycle old matches a burst with the wrong window";
          claim(t);
          offset := saturate(t - c.e);
          chain_base := t + BURST;
          burst_end := t + BURST;
          if t = p then
            command_record(OK, t, made);
          elsif t < p then
            command_record(EARLY, t, made);
          else
            command_record(LATE, t, made);
          endif;
        elsif high <= at then
          assert p = bypassed "offset a cycle old ends a search at the wrong UI";
          command_record(MISSING, high, made);
          searched_from := low;
          searched_to := high;
        else
          waiting := true;
        endif;
      endif;
    endif;
    if !waiting then
      fresh := true;
    endif;
  endwhile;
end;

procedure orphan(at: rel_t; var made: 0..8);
var
  busy: boolean;
begin
  busy := false;
  for i: slot_t do
    if i < count then
      if queue[i].first <= at then
        busy := true;
      endif;
    endif;
  endfor;
  if !busy & preamble_start(at) then
    if isundefined(burst_end) | burst_end <= at then
      claim(at);
      check_order(at);
      burst_end := at + BURST;
      undefine searched_from;
      undefine searched_to;
      last_orphan := at;
      make_record(made);
    endif;
  endif;
end;

-- DECODER AND DELAY LINES

-- The slot array is indexed by E in CK, so a second command of one direction at the same E overwrites the first,
-- and one a whole array length later would overwrite a command still in the array. A command leaves the array
-- for the tracker when its window opens.
procedure insert(d: dir_t; first: rel_t; e: rel_t);
var
  position: 0..QUEUE;
begin
  if !isundefined(last_orphan) then
    assert first > last_orphan "orphan recorded while a command was waiting";
  endif;
  for i: slot_t do
    if i < count then
      if queue[i].dir = d & queue[i].e = e then
        drop_record();
        for j: slot_t do
          if j >= i & j < count - 1 then
            queue[j] := queue[j + 1];
          endif;
        endfor;
        count := count - 1;
        undefine queue[count];
      endif;
    endif;
  endfor;
  for i: slot_t do
    if i < count then
      if RELEASE_AT_RESOLUTION | queue[i].e + offset - W >= -8 then
        assert queue[i].dir != d | (queue[i].e - e) % (2 * SLOTS) != 0 "slot array overwrites a waiting command";
      endif;
    endif;
  endfor;
  assert count < QUEUE "delay lines hold more commands than the model";
  assert e + offset - W >= -8 "command decoded after its window opened";
  position := count;
  for i: slot_t do
    if i < count & position = count then
      if e < queue[i].e | (e = queue[i].e & d = RD) then
        position := i;
      endif;
    endif;
  endfor;
  for i: slot_t do
    if QUEUE - 1 - i > position & QUEUE - 1 - i <= count then
      queue[QUEUE - 1 - i] := queue[QUEUE - 2 - i];
    endif;
  endfor;
  if position = 0 & count > 0 then
    assert queue[0].e + offset - W > -8 "command decoded ahead of a window that is open";
  endif;
  queue[position].dir := d;
  queue[position].first := first;
  queue[position].e := e;
  count := count + 1;
end;

function latency(d: dir_t; rl_now: 0..RL_LONG): 0..RL_LONG;
begin
  if d = RD then
    return rl_now;
  endif;
  return rl_now - 2;
end;

function plan_shift(plan: plan_t): -2..0;
begin
  switch plan
  case EARLY2: return -2;
  case ON_TIME: return 0;
  else error "no shift for a missing burst";
  endswitch;
end;

function burst_allowed(start: rel_t; plan: plan_t): boolean;
begin
  if plan = NO_BURST then
    return true;
  endif;
  return !overlaps(start) & free_burst() != BURSTS;
end;

function column_slot(pattern: pattern_t): 0..4;
begin
  switch pattern
  case COL0, COL0_MRW: return 0;
  case MRW_COL2: return 2;
  case COL3: return 3;
  else return 4;
  endswitch;
end;

function uses_slot0(pattern: pattern_t): boolean;
begin
  return pattern = COL0 | pattern = MRW_COL2 | pattern = COL0_MRW;
end;

function latency_after(pattern: pattern_t): 0..RL_LONG;
begin
  if pattern = MRW_COL2 then
    return (rl = RL_LONG ? RL_SHORT : RL_LONG);
  endif;
  return rl;
end;

function free_bursts(): 0..BURSTS;
var
  n: 0..BURSTS;
begin
  n := 0;
  for b: burst_index_t do
    if isundefined(bursts[b]) then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function orphan_start(choice: orphan_t): rel_t;
begin
  return 14;
end;

function command_allowed(pattern: pattern_t; d: dir_t; plan: plan_t; choice: orphan_t): boolean;
var
  s: 0..4;
  start: rel_t;
begin
  if choice != NO_ORPHAN then
    if orphans_left = 0 | !burst_allowed(orphan_start(choice), ON_TIME) then
      return false;
    endif;
  endif;
  if pattern = NOTHING then
    return plan = NO_BURST;
  endif;
  if commands_left = 0 | (straddle & uses_slot0(pattern)) then
    return false;
  endif;
  if plan = NO_BURST then
    return true;
  endif;
  s := column_slot(pattern);
  start := 2 * (s + latency(d, latency_after(pattern))) + plan_shift(plan);
  if !burst_allowed(start, plan) then
    return false;
  endif;
  if choice = NO_ORPHAN then
    return true;
  endif;
  return free_bursts() >= 2 & (start >= orphan_start(choice) + BURST | orphan_start(choice) >= start + BURST);
end;

-- TIME

procedure shift(var t: rel_t; floor: rel_t);
begin
  if !isundefined(t) then
    if t - 8 < floor then
      undefine t;
    else
      t := t - 8;
    endif;
  endif;
end;

procedure advance();
begin
  for b: burst_index_t do
    if !isundefined(bursts[b]) then
      if bursts[b] + BURST <= -(10 + LOOKBACK) then
        undefine bursts[b];
        undefine claimed[b];
      else
        bursts[b] := bursts[b] - 8;
      endif;
    endif;
  endfor;
  for i: slot_t do
    if i < count then
      queue[i].e := queue[i].e - 8;
      queue[i].first := queue[i].first - 8;
    endif;
  endfor;
  shift(chain_base, FAR);
  shift(burst_end, FAR);
  shift(searched_from, FAR);
  shift(searched_to, FAR);
  shift(last_resolved, -8 - LOOKBACK);
  shift(last_orphan, -8);
end;

-- CYCLE

-- One rule is one clk cycle: decode the cycle at the fe pins, track the UI of the cycle before it, move records.
ruleset pattern: pattern_t; d: dir_t; plan: plan_t; orphan_choice: orphan_t; rec_ready: boolean do
  rule "cycle"
    command_allowed(pattern, d, plan, orphan_choice)
    & (pattern = NOTHING -> d = RD)
  ==>
  var
    s: 0..4;
    e: rel_t;
    made: 0..8;
    registered: offset_t;
    late_dir: dir_t;
    late_rl: 0..RL_LONG;
    late: boolean;
  begin
    -- record FIFO output
    if level > 0 & rec_ready then
      if fifo[0].ready then
        deliver();
      endif;
    endif;
    for i: 0..CAPACITY-1 do
      if i < level then
        fifo[i].ready := true;
      endif;
    endfor;

    -- decode
    late := false;
    if straddle then
      if STRADDLE_LATE then
        late := true;
        late_dir := straddle_dir;
        late_rl := straddle_rl;
      else
        insert(straddle_dir, -2, 2 * (-1 + latency(straddle_dir, straddle_rl)));
      endif;
      straddle := false;
      undefine straddle_dir;
      undefine straddle_rl;
    endif;
    if pattern = MRW_COL2 then
      rl := latency_after(pattern);
    endif;
    s := column_slot(pattern);
    if s < 4 then
      e := 2 * (s + latency(d, rl));
      if plan != NO_BURST then
        plan_burst(e + plan_shift(plan));
      endif;
      if s = 3 then
        straddle := true;
        straddle_dir := d;
        straddle_rl := rl;
      else
        insert(d, 2 * s, e);
      endif;
      commands_left := commands_left - 1;
    endif;
    if pattern = COL0_MRW then
      rl := (rl = RL_LONG ? RL_SHORT : RL_LONG);
    endif;
    if orphan_choice != NO_ORPHAN then
      plan_burst(orphan_start(orphan_choice));
      orphans_left := orphans_left - 1;
    endif;

    -- tracker, one cycle behind the pins
    made := 0;
    registered := offset;
    for u: 0..7 do
      track(u - 8, made);
      orphan(u - 8, made);
    endfor;
    assert made <= RECORDS_PER_CYCLE "more records in one cycle than evt_burst can count";

    if late then
      insert(late_dir, -2, 2 * (-1 + latency(late_dir, late_rl)));
    endif;
    if !OFFSET_BYPASS then
      offset_before := registered;
    endif;

    advance();
  end;
endruleset;

-- START

startstate
begin
  rl := RL_LONG;
  straddle := false;
  undefine straddle_dir;
  undefine straddle_rl;
  commands_left := COMMANDS;
  orphans_left := ORPHANS;
  undefine queue;
  count := 0;
  undefine bursts;
  undefine claimed;
  offset := 0;
  offset_before := 0;
  undefine chain_base;
  undefine burst_end;
  undefine searched_from;
  undefine searched_to;
  undefine last_resolved;
  undefine last_orphan;
  undefine fifo;
  level := 0;
  next_seq := 0;
  pending_drops := 0;
  expect_seq := 0;
end;

-- PROPERTIES

invariant "every waiting command is still in time"
  forall i: slot_t do
    i < count -> queue[i].e + offset + W >= -8
  endforall;
