-- Slip loop and launch arbiter, cycle by cycle, two ports of one group

const
  NUM_PORTS: 2;
  NUM_FRAMES: 3;
  TIME_MAX: 30;
  PAUSE_TIME: 4;
  POST_LATENCY: 2;      -- tx cycles from post write to launch register
  REPORT_LATENCY: 2;    -- sched cycles from report write to the loop
  QUEUE_DEPTH: 2;
  POST_CYCLES: 3;       -- sched cycles from taking a post to writing it
  REPORT_CYCLES: 2;

  -- planted bug, off in the real model
  PLANT_POST_OFF_BY_ONE: false;

type
  port_t: 0..NUM_PORTS-1;
  frame_t: 0..NUM_FRAMES-1;
  count_t: 0..NUM_FRAMES;
  time_t: 0..TIME_MAX;
  age_t: 0..3;
  fill_t: 0..QUEUE_DEPTH;
  timer_t: 0..PAUSE_TIME+7;
  stage_t: enum { IDLE, REPORT, POSTING };

  key_t: record
    s: 0..TIME_MAX+1;
    k: count_t;
  end;

  post_t: record
    index: frame_t;
    value: time_t;
    age: age_t;
  end;

  report_t: record
    port: port_t;
    index: frame_t;
    launch: time_t;
    age: age_t;
  end;

var
  -- frame script, fixed at the start
  first_time: array [port_t] of 0..1;
  step: array [port_t] of array [1..NUM_FRAMES-1] of 0..1;
  long_first: array [port_t] of boolean;

  now: time_t;
  tx_run: 0..2;          -- tx cycles since the last sched cycle
  sched_ran: boolean;    -- a sched cycle since the last tx cycle

  -- tx: ring heads and launch registers
  head: array [port_t] of count_t;
  busy: array [port_t] of timer_t;
  paused: array [port_t] of timer_t;
  post_valid: array [port_t] of boolean;
  post_value: array [port_t] of time_t;
  pause_sent: boolean;

  -- crossings
  post_queue: array [port_t] of record
    fill: fill_t;
    entry: array [0..QUEUE_DEPTH-1] of post_t;
  end;
  report_queue: record
    fill: 0..NUM_PORTS*NUM_FRAMES;
    entry: array [0..NUM_PORTS*NUM_FRAMES-1] of report_t;
  end;

  -- sched: slip loop tables
  reported: array [port_t] of count_t;
  posted: array [port_t] of count_t;
  bound: array [port_t] of array [frame_t] of time_t;   -- launch lower bound, then launch time once reported
  stage: stage_t;
  remaining: 0..POST_CYCLES;
  work_port: port_t;
  held: report_t;

  -- ghost
  launched_at: array [port_t] of array [frame_t] of time_t;

-- Frame script in tx cycles. Frames of 5 to 7 cycles stand for minimum frames,
-- and the loop latencies are scaled down with them, though less, so the report
-- round trip is longer than a frame here and shorter in the hardware.

function sched_time(p: port_t; f: frame_t): time_t;
var t: time_t;
begin
  t := first_time[p];
  for g: 1..NUM_FRAMES-1 do
    if g <= f then t := t + 3 * step[p][g]; end;
  end;
  return t;
end;

function span(p: port_t; f: frame_t): time_t;
begin
  if f = 0 & long_first[p] then return 7; else return 5; end;
end;

function key_of(p: port_t; f: count_t): key_t;
var key: key_t;
begin
  if f = NUM_FRAMES then
    key.s := TIME_MAX + 1;
    key.k := 0;
    return key;
  end;
  key.s := sched_time(p, f);
  key.k := 0;
  for g: frame_t do
    if g < f & sched_time(p, g) = key.s then key.k := key.k + 1; end;
  end;
  return key;
end;

function key_lt(a: key_t; b: key_t): boolean;
begin
  return a.s < b.s | (a.s = b.s & a.k < b.k);
end;

function max_time(a: time_t; b: time_t): time_t;
begin
  if a > b then return a; else return b; end;
end;

function clip(t: 0..3*TIME_MAX): time_t;
begin
  if t > TIME_MAX then return TIME_MAX; else return t; end;
end;

-- rule 1 and 2 on the port itself
function due(p: port_t): boolean;
begin
  return head[p] < NUM_FRAMES & busy[p] = 0 & paused[p] = 0
         & now >= sched_time(p, head[p]);
end;

ruleset a0: 0..1; a1: 0..1; b01: 0..1; b02: 0..1; b11: 0..1; b12: 0..1;
        l0: boolean; l1: boolean do
startstate "idle"
begin
  first_time[0] := a0;
  first_time[1] := a1;
  step[0][1] := b01;
  step[0][2] := b02;
  step[1][1] := b11;
  step[1][2] := b12;
  long_first[0] := l0;
  long_first[1] := l1;
  now := 0;
  tx_run := 0;
  sched_ran := false;
  pause_sent := false;
  for p: port_t do
    head[p] := 0;
    busy[p] := 0;
    paused[p] := 0;
    post_valid[p] := false;
    undefine post_value[p];
    post_queue[p].fill := 0;
    undefine post_queue[p].entry;
    reported[p] := 0;
    posted[p] := 0;
    undefine bound[p];
    undefine launched_at[p];
  end;
  report_queue.fill := 0;
  undefine report_queue.entry;
  stage := IDLE;
  remaining := 0;
  undefine work_port;
  undefine held;
end;
end;

-- tx cycle

rule "tx cycle"
  tx_run < 2 & now < TIME_MAX
==>
var
  cand, go, rule_go: array [port_t] of boolean;
  block: array [port_t] of key_t;
  e: post_t;
begin
  -- posts into launch registers
  for p: port_t do
    if post_queue[p].fill > 0 & post_queue[p].entry[0].age >= POST_LATENCY then
      e := post_queue[p].entry[0];
      if PLANT_POST_OFF_BY_ONE & e.index > 0 then e.index := e.index - 1; end;
      if e.index < head[p] then
        if e.value > launched_at[p][e.index] then
          error "posted time is later than the launch";
        end;
        post_queue[p].entry[0] := post_queue[p].entry[1];
        undefine post_queue[p].entry[1];
        post_queue[p].fill := post_queue[p].fill - 1;
      elsif e.index = head[p] then
        post_valid[p] := true;
        post_value[p] := e.value;
        post_queue[p].entry[0] := post_queue[p].entry[1];
        undefine post_queue[p].entry[1];
        post_queue[p].fill := post_queue[p].fill - 1;
      end;
    end;
  end;

  -- arbiter
  for p: port_t do
    cand[p] := due(p) & (!post_valid[p] | now >= post_value[p]);
  end;
  for q: port_t do
    if cand[q] then block[q] := key_of(q, head[q] + 1); else block[q] := key_of(q, head[q]); end;
  end;
  for p: port_t do
    go[p] := cand[p];
    for q: port_t do
      if q != p & !key_lt(key_of(p, head[p]), block[q]) then go[p] := false; end;
    end;
  end;

  -- the rule itself, as a fixed point over the due heads
  for p: port_t do rule_go[p] := due(p); end;
  for round: port_t do
    for p: port_t do
      for q: port_t do
        if q != p & rule_go[p] then
          for g: frame_t do
            if g >= head[q] & !key_lt(key_of(p, head[p]), key_of(q, g))
               & !(g = head[q] & rule_go[q]) then
              rule_go[p] := false;
            end;
          end;
        end;
      end;
    end;
  end;

  for p: port_t do
    if go[p] != rule_go[p] then
      error "arbiter decision differs from the launch rule";
    end;
  end;

  -- launches and reports
  for p: port_t do
    if go[p] then
      launched_at[p][head[p]] := now;
      report_queue.entry[report_queue.fill].port := p;
      report_queue.entry[report_queue.fill].index := head[p];
      report_queue.entry[report_queue.fill].launch := now;
      report_queue.entry[report_queue.fill].age := 0;
      report_queue.fill := report_queue.fill + 1;
      busy[p] := span(p, head[p]) - 1;
      head[p] := head[p] + 1;
      post_valid[p] := false;
      undefine post_value[p];
    else
      if busy[p] > 0 then busy[p] := busy[p] - 1; end;
    end;
    if paused[p] > 0 then paused[p] := paused[p] - 1; end;
  end;

  -- post crossing ages in tx cycles
  for p: port_t do
    for i: 0..QUEUE_DEPTH-1 do
      if i < post_queue[p].fill & post_queue[p].entry[i].age < 3 then
        post_queue[p].entry[i].age := post_queue[p].entry[i].age + 1;
      end;
    end;
  end;

  now := now + 1;
  tx_run := tx_run + 1;
  sched_ran := false;
end;

-- A pause is taken at the next frame boundary, so it starts once busy runs out.
rule "pause on port 1"
  !pause_sent & head[1] < NUM_FRAMES
==>
begin
  paused[1] := busy[1] + PAUSE_TIME;
  pause_sent := true;
end;

-- sched cycle

function own_bound(p: port_t; f: frame_t): time_t;
begin
  if f = 0 then return sched_time(p, f); end;
  return max_time(sched_time(p, f), clip(bound[p][f-1] + span(p, f-1)));
end;

function group_bound(p: port_t; f: frame_t): time_t;
var t: time_t;
begin
  t := 0;
  for q: port_t do
    if q != p then
      for g: frame_t do
        if g < posted[q] & !isundefined(bound[q][g])
           & sched_time(q, g) < sched_time(p, f) then
          t := max_time(t, bound[q][g]);
        end;
      end;
    end;
  end;
  return t;
end;

-- The engine takes one report or one post at a time, and no table changes
-- while it works, so each operation reads its tables in its last cycle.
procedure sched_step(choice: port_t);
var
  r: report_t;
  f: frame_t;
  t: time_t;
begin
  if stage != IDLE & remaining > 1 then
    remaining := remaining - 1;
  else
    switch stage
    case IDLE:
      if report_queue.fill > 0 & report_queue.entry[0].age >= REPORT_LATENCY then
        held := report_queue.entry[0];
        for i: 0..NUM_PORTS*NUM_FRAMES-2 do
          report_queue.entry[i] := report_queue.entry[i+1];
        end;
        undefine report_queue.entry[NUM_PORTS*NUM_FRAMES-1];
        report_queue.fill := report_queue.fill - 1;
        stage := REPORT;
        remaining := REPORT_CYCLES;
      elsif posted[choice] < NUM_FRAMES & posted[choice] < reported[choice] + 2 then
        work_port := choice;
        stage := POSTING;
        remaining := POST_CYCLES;
      end;

    -- rebase the next entry on the reported launch
    case REPORT:
      r := held;
      if r.index != reported[r.port] then error "report out of order"; end;
      bound[r.port][r.index] := r.launch;
      if r.index + 1 < posted[r.port] then
        bound[r.port][r.index+1] :=
          max_time(bound[r.port][r.index+1], clip(r.launch + span(r.port, r.index)));
      end;
      if r.index > 0 then undefine bound[r.port][r.index-1]; end;
      reported[r.port] := reported[r.port] + 1;

      -- an entry that left before its post was made is not posted any more
      if posted[r.port] <= r.index then posted[r.port] := r.index + 1; end;
      undefine held;
      stage := IDLE;
      remaining := 0;

    case POSTING:
      f := posted[work_port];
      t := max_time(own_bound(work_port, f), group_bound(work_port, f));
      bound[work_port][f] := t;
      alias pq: post_queue[work_port] do
        if pq.fill = QUEUE_DEPTH then error "post queue overflow"; end;
        pq.entry[pq.fill].index := f;
        pq.entry[pq.fill].value := t;
        pq.entry[pq.fill].age := 0;
        pq.fill := pq.fill + 1;
      end;
      posted[work_port] := posted[work_port] + 1;
      undefine work_port;
      stage := IDLE;
      remaining := 0;
    end;
  end;

  -- report crossing ages in sched cycles
  for i: 0..NUM_PORTS*NUM_FRAMES-1 do
    if i < report_queue.fill & report_queue.entry[i].age < 3 then
      report_queue.entry[i].age := report_queue.entry[i].age + 1;
    end;
  end;
end;

-- The sched clock runs between half and all of the tx rate (85 against 125 MHz).
ruleset choice: port_t do
  rule "sched cycle"
    !sched_ran & (choice = 0 | stage = IDLE)
  ==>
  begin
    sched_step(choice);
    sched_ran := true;
    tx_run := 0;
  end;
end;

-- properties

invariant "posted bound never passes the launch"
  forall p: port_t do
    forall f: frame_t do
      (f < head[p] & f < posted[p] & !isundefined(bound[p][f]) & f >= reported[p])
        -> bound[p][f] <= launched_at[p][f]
    end
  end;

liveness "every frame launches"
  forall p: port_t do head[p] = NUM_FRAMES end;
