-- CONSTANTS

const
  W: 4;                         -- TRACK.window at reset
  G: 5;                         -- TRACK.gap at reset
  BURST: 16;
  LEAD_RD: 24;                  -- 2 RL in UI, scaled down from 128
  LEAD_WR: 20;                  -- 2 WL, WL = RL - 2 CK as the MRW snoop sets it
  QUEUE: 2;                     -- column commands waiting at once
  BURSTS: 3;                    -- bursts planned or on the strobe at once
  LOOKBACK: 4;                  -- UI a new head may search behind now, G - 1
  FAR: -9;                      -- B_end and S_prev + 16 below this act as minus infinity
  ORPHAN_ON: true;              -- CTRL.orphan

  -- Each switch below, set to true, reproduces one finding of the model check.
  CHAIN_AS_WRITTEN: false;      -- a chained burst needs only an edge at P
  COLLISION_AT_P: false;        -- a collision is resolved at P, before the record ahead of it
  EVERY_BURST_REPORTED: false;  -- a burst that gets no record is an error

-- TYPES

type
  rel_t: -32..48;               -- UI relative to the UI being processed
  offset_t: -16..15;
  dir_t: enum { RD, WR };
  plan_t: enum { NO_BURST, EARLY2, ON_TIME, LATE5 };
  status_t: enum { OK, EARLY, LATE, MISSING, ORPHAN };
  slot_t: 0..QUEUE-1;
  burst_index_t: 0..BURSTS-1;

  command_t: record
    dir: dir_t;
    e: rel_t;                   -- expected start E
  end;

  burst_t: record
    start: rel_t;
    claimed: boolean;
  end;

-- STATE

var
  queue: array [slot_t] of command_t;
  count: 0..QUEUE;
  bursts: array [burst_index_t] of burst_t;

  offset: offset_t;             -- O
  chain_base: rel_t;            -- S_prev + 16, undefined while S_prev is clear
  burst_end: rel_t;             -- B_end, undefined before the first capture
  recent: array [1..LOOKBACK] of boolean;  -- preamble starts in the UI behind now
  searched_from: rel_t;         -- window of the last failed search
  searched_to: rel_t;

  since: 0..24;                 -- UI since the last column command, saturating
  phase: 0..1;                  -- UI parity, commands start on CK edges

  last_resolved: rel_t;         -- resolution time of the last record

-- STROBE

function in_burst(t: rel_t): boolean;
begin
  for b: burst_index_t do
    if !isundefined(bursts[b].start) then
      if bursts[b].start <= t & t < bursts[b].start + BURST then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function burst_at(t: rel_t): 0..BURSTS;
begin
  for b: burst_index_t do
    if !isundefined(bursts[b].start) then
      if bursts[b].start = t then
        return b;
      endif;
    endif;
  endfor;
  return BURSTS;
end;

-- Bursts never overlap, so a preamble start is a burst start after a gap of two UI or more.
function preamble_start(t: rel_t): boolean;
begin
  return burst_at(t) != BURSTS & !in_burst(t - 1) & !in_burst(t - 2);
end;

function overlaps(start: rel_t): boolean;
begin
  for b: burst_index_t do
    if !isundefined(bursts[b].start) then
      if start < bursts[b].start + BURST & bursts[b].start < start + BURST then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function free_burst(): 0..BURSTS;
begin
  for b: burst_index_t do
    if isundefined(bursts[b].start) then
      return b;
    endif;
  endfor;
  return BURSTS;
end;

-- RECORDS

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
  assert !bursts[b].claimed "burst owned by two records";
  bursts[b].claimed := true;
end;

procedure command_record(status: status_t; resolved: rel_t);
begin
  check_order(resolved);
  if status = MISSING then
    undefine chain_base;
  endif;
  undefine searched_from;
  undefine searched_to;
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

-- TRACKER

function saturate(v: rel_t): offset_t;
begin
  if v < -16 then return -16; endif;
  if v > 15 then return 15; endif;
  return v;
end;

function preamble_before(t: rel_t): boolean;
begin
  if t = 0 then
    return preamble_start(0);
  endif;
  assert t < 0 & t >= -LOOKBACK "strobe history read outside its depth";
  return recent[-t];
end;

procedure matched(c: command_t; p: rel_t; t: rel_t);
begin
  claim(t);
  if t = p then
    command_record(OK, t);
  elsif t < p then
    command_record(EARLY, t);
  else
    command_record(LATE, t);
  endif;
  offset := saturate(t - c.e);
  chain_base := t + BURST;
  burst_end := t + BURST;
  pop();
end;

procedure resolve();
var
  c: command_t;
  p: rel_t;
  low: rel_t;
  high: rel_t;
  t: rel_t;
  found: boolean;
  waiting: boolean;
  fresh: boolean;
  chained: boolean;
begin
  waiting := false;
  fresh := false;
  while count > 0 & !waiting do
    c := queue[0];
    p := c.e + offset;
    chained := false;
    if !isundefined(chain_base) then
      chained := p - chain_base >= 0 & p - chain_base < G;
    endif;

    -- collision, reported when the tracker reaches P
    if !isundefined(burst_end) & p < burst_end & p > 0 then
      waiting := true;
    elsif !isundefined(burst_end) & p < burst_end then
      if COLLISION_AT_P | isundefined(last_resolved) then
        command_record(MISSING, p);
      elsif p < last_resolved then
        command_record(MISSING, last_resolved);
      else
        command_record(MISSING, p);
      endif;
      pop();

    -- chained
    elsif chained & p > 0 then
      waiting := true;
    elsif chained & in_burst(0) & (CHAIN_AS_WRITTEN | p = chain_base | !in_burst(-1)) then
      assert p = 0 "chain check behind the UI being processed";
      claim(0);
      command_record(OK, 0);
      chain_base := BURST;
      burst_end := BURST;
      pop();
    elsif chained & !in_burst(0) then
      command_record(MISSING, 0);
      pop();

    -- search
    else
      low := p - W;
      if !isundefined(burst_end) & burst_end > low then
        low := burst_end;
      endif;
      high := p + W;
      if low > 0 then
        waiting := true;
      else
        if fresh & low < -LOOKBACK then
          assert !isundefined(searched_from) "new head searches behind the strobe history";
          assert searched_from <= low & searched_to >= -LOOKBACK - 1 "new head searches behind the strobe history";
        endif;
        if !fresh then
          t := 0;
        elsif low < -LOOKBACK then
          t := -LOOKBACK;
        else
          t := low;
        endif;
        found := false;
        while !found & t <= high & t <= 0 do
          if preamble_before(t) then
            found := true;
          else
            t := t + 1;
          endif;
        endwhile;
        if found then
          assert !fresh | t >= -LOOKBACK "new head matches behind the strobe history";
          matched(c, p, t);
        elsif high <= 0 then
          command_record(MISSING, high);
          searched_from := low;
          searched_to := high;
          pop();
        else
          waiting := true;
        endif;
      endif;
    endif;
    fresh := true;
  endwhile;
end;

procedure orphan();
begin
  if ORPHAN_ON & count = 0 & preamble_start(0) then
    if isundefined(burst_end) | burst_end <= 0 then
      claim(0);
      check_order(0);
      burst_end := BURST;
      undefine searched_from;
      undefine searched_to;
    endif;
  endif;
end;

-- TIME

procedure shift(var t: rel_t; floor: rel_t);
begin
  if !isundefined(t) then
    if t - 1 < floor then
      undefine t;
    else
      t := t - 1;
    endif;
  endif;
end;

procedure advance();
begin
  for i: 1..LOOKBACK do
    if i < LOOKBACK then
      recent[LOOKBACK + 1 - i] := recent[LOOKBACK - i];
    endif;
  endfor;
  recent[1] := preamble_start(0);
  for b: burst_index_t do
    if !isundefined(bursts[b].start) then
      if bursts[b].start + BURST <= -2 then
        assert bursts[b].claimed | !EVERY_BURST_REPORTED "burst left without a record";
        undefine bursts[b];
      else
        bursts[b].start := bursts[b].start - 1;
      endif;
    endif;
  endfor;
  for i: slot_t do
    if i < count then
      queue[i].e := queue[i].e - 1;
    endif;
  endfor;
  shift(chain_base, FAR);
  shift(burst_end, FAR);
  shift(searched_from, FAR);
  shift(searched_to, FAR);
  shift(last_resolved, -LOOKBACK);
  if since < 24 then
    since := since + 1;
  endif;
  phase := 1 - phase;
end;

-- BUS

function plan_shift(plan: plan_t): -2..5;
begin
  switch plan
  case EARLY2: return -2;
  case ON_TIME: return 0;
  case LATE5: return 5;
  else error "no shift for a missing burst";
  endswitch;
end;

-- Gapless trains and gaps of one to three CK come from these spacings of column commands.
function spacing_allowed(s: 0..24): boolean;
begin
  return s = 4 | s = 16 | s = 18 | s = 20 | s = 22 | s = 24;
end;

function plan_allowed(start: rel_t): boolean;
begin
  return !overlaps(start) & free_burst() != BURSTS;
end;

ruleset d: dir_t; plan: plan_t do
  rule "column command"
    phase = 0 & count < QUEUE & spacing_allowed(since)
    & (plan = NO_BURST | plan_allowed((d = RD ? LEAD_RD : LEAD_WR) + plan_shift(plan)))
  ==>
  var
    e: rel_t;
    b: 0..BURSTS;
  begin
    if d = RD then
      e := LEAD_RD;
    else
      e := LEAD_WR;
    endif;
    for i: slot_t do
      if i < count then
        assert !(queue[i].dir = d & queue[i].e = e) "two commands of one direction share E";
        assert queue[i].e <= e "command decoded behind a later E";
      endif;
    endfor;
    queue[count].dir := d;
    queue[count].e := e;
    count := count + 1;
    since := 0;
    if plan != NO_BURST then
      b := free_burst();
      bursts[b].start := e + plan_shift(plan);
      bursts[b].claimed := false;
    endif;
  end;
endruleset;

rule "orphan burst"
  phase = 0 & plan_allowed(3)
==>
var
  b: burst_index_t;
begin
  b := free_burst();
  bursts[b].start := 3;
  bursts[b].claimed := false;
end;

rule "next UI"
  true
==>
begin
  resolve();
  orphan();
  advance();
end;

-- START

startstate
begin
  undefine queue;
  count := 0;
  undefine bursts;
  offset := 0;
  undefine chain_base;
  undefine burst_end;
  for i: 1..LOOKBACK do
    recent[i] := false;
  endfor;
  undefine searched_from;
  undefine searched_to;
  since := 24;
  phase := 0;
  undefine last_resolved;
end;

-- PROPERTIES

invariant "every waiting command is still in time"
  forall i: slot_t do
    i < count -> queue[i].e + offset + W >= 0
  endforall;
