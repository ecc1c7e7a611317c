-- Launch planner, its event links, decision links and MAC time copies, cycle by cycle in tx

const
  NUM_PORTS: 2;
  NUM_FRAMES: 2;
  TIME_MAX: 40;
  LEAD: 6;
  EVENT_DEPTH: 3;
  DURATION: 3;           -- tx cycles on the wire, preamble included
  SPAN: 4;               -- duration and the minimum gap
  PAUSE_TIME: 5;
  LOG_LAST: 12;          -- latest cycle in which an event is logged
  POST_MIN: 2;           -- tx cycles a post needs to reach the planner
  DROP_SPACING: 3;       -- tx cycles from a drop to the port's next leave
  LAUNCH_SPACING: 4;     -- the same from a launch
  NO_KEY: 2 * (TIME_MAX + 1);

  -- planted bugs, off in the real model
  PLANT_STALE_POST: false;
  PLANT_TIME_NO_DEPTH: false;

type
  port_t: 0..NUM_PORTS-1;
  frame_t: 0..NUM_FRAMES-1;
  count_t: 0..NUM_FRAMES;
  time_t: 0..TIME_MAX;
  wide_t: 0..2 * TIME_MAX + 2;
  key_t: 0..NO_KEY;
  depth_t: 2..3;
  script_t: enum { QUIET, PAUSE_ONLY, PAUSE_THEN_ZERO, LINK_DROP };
  event_t: enum { NO_EVENT, PAUSE, PAUSE_ZERO, DOWN };

  -- what the planner keeps of each port, updated by its own decisions
  plan_t: record
    next: array [port_t] of count_t;
    gap_end: array [port_t] of wide_t;
    last_end: array [port_t] of wide_t;
    pause_end: array [port_t] of wide_t;
    slot: array [port_t] of wide_t;
    down: array [port_t] of boolean;
    epoch: 0..3;
  end;

  post_t: record
    valid: boolean;
    index: frame_t;
    value: wide_t;
    epoch: 0..3;
    age: 0..POST_MIN;
  end;

  decision_t: record
    valid: boolean;
    launch: wide_t;
  end;

var
  -- script, fixed at the start
  script: script_t;
  start: array [port_t] of 10..12;
  step: array [port_t] of boolean;

  now: time_t;

  -- port 1's event logger and the link to the planner
  event_link: array [0..EVENT_DEPTH-1] of event_t;
  logged: 0..2;

  -- planner and the same rule without posts
  plan: plan_t;
  ideal: plan_t;
  post_link: array [port_t] of post_t;
  post_held: array [port_t] of post_t;
  loop_next: array [port_t] of count_t;

  -- decision links and MACs
  decision_link: array [port_t] of array [0..2] of decision_t;
  pending: array [port_t] of decision_t;
  time_link: array [port_t] of array [0..2] of decision_t;
  copy_valid: array [port_t] of boolean;
  time_copy: array [port_t] of wide_t;

  -- ghost
  started: array [port_t] of count_t;

-- Port 0's links are three stages deep and port 1's two, so that the
-- copies load through links of unequal depth.
function link_depth(p: port_t): depth_t;
begin
  if p = 0 then return 3; else return 2; end;
end;

function sched_time(p: port_t; f: frame_t): time_t;
begin
  if f = 0 | step[p] then return start[p] + 4 * f; else return start[p]; end;
end;

function key_of(p: port_t; f: count_t): key_t;
begin
  if f = NUM_FRAMES then return NO_KEY; end;
  if f = 1 & !step[p] then return 2 * sched_time(p, f) + 1; end;
  return 2 * sched_time(p, f);
end;

function max_of(a: wide_t; b: wide_t): wide_t;
begin
  if a > b then return a; else return b; end;
end;

-- rules 1 to 3 for the head at launch cycle t, and the port's leave spacing
function due(st: plan_t; p: port_t; t: wide_t): boolean;
begin
  return st.next[p] < NUM_FRAMES & sched_time(p, st.next[p]) <= t
         & st.gap_end[p] <= t & st.pause_end[p] <= t & st.slot[p] <= t;
end;

-- A port that is down drops its head at s, whatever the gap and a pause, as
-- any return comes after s.
function drop_due(st: plan_t; p: port_t; t: wide_t): boolean;
begin
  return st.next[p] < NUM_FRAMES & sched_time(p, st.next[p]) <= t & st.slot[p] <= t;
end;

-- A post is waited for only while it names the head, carries the group's
-- epoch and no port of the group is down.
function post_holds(st: plan_t; p: port_t; t: wide_t): boolean;
begin
  return post_held[p].valid & post_held[p].index = st.next[p]
         & (PLANT_STALE_POST | post_held[p].epoch = st.epoch)
         & !(exists q: port_t do st.down[q] end)
         & post_held[p].value > t;
end;

-- One decision for launch cycle t. The copy is updated in the same call, so
-- the next cycle's decision sees it.
procedure decide(var st: plan_t; t: wide_t; use_posts: boolean;
                 var go: array [port_t] of boolean; var drop: array [port_t] of boolean);
var
  cand: array [port_t] of boolean;
  block: array [port_t] of key_t;
begin
  for p: port_t do
    cand[p] := due(st, p, t) & !st.down[p] & !(use_posts & post_holds(st, p, t));
    drop[p] := drop_due(st, p, t) & st.down[p];
  end;
  for q: port_t do
    if st.down[q] then block[q] := NO_KEY;
    elsif cand[q] then block[q] := key_of(q, st.next[q] + 1);
    else block[q] := key_of(q, st.next[q]);
    end;
  end;
  for p: port_t do
    go[p] := cand[p];
    for q: port_t do
      if q != p & key_of(p, st.next[p]) >= block[q] then go[p] := false; end;
    end;
  end;
  for p: port_t do
    if go[p] then
      st.gap_end[p] := t + SPAN;
      st.last_end[p] := t + DURATION;
      st.slot[p] := t + LAUNCH_SPACING;
    end;
    if drop[p] then st.slot[p] := t + DROP_SPACING; end;
    if go[p] | drop[p] then st.next[p] := st.next[p] + 1; end;
  end;
end;

-- An event reaching the planner applies from launch cycle t. A pause starts
-- at t or at the end of the frame already decided, whichever is later.
procedure apply_event(var st: plan_t; e: event_t; t: wide_t);
var begins, ends: wide_t;
begin
  begins := max_of(t, st.last_end[1]);
  if e = PAUSE then ends := begins + PAUSE_TIME; else ends := begins; end;
  switch e
  case PAUSE, PAUSE_ZERO:
    if ends < st.pause_end[1] then st.epoch := (st.epoch + 1) % 4; end;
    st.pause_end[1] := ends;
  case DOWN:
    st.down[1] := true;
    st.epoch := (st.epoch + 1) % 4;
  else
  end;
end;

-- The launch the rule gives a frame if nothing else happens, as the slip
-- loop would post it.
function predict(p: port_t; f: frame_t): wide_t;
var
  st: plan_t;
  go, drop: array [port_t] of boolean;
begin
  st := ideal;
  for t: 0..TIME_MAX do
    if now + LEAD + t <= 2 * TIME_MAX then
      if st.next[p] = f & due(st, p, now + LEAD + t) & !st.down[p] then
        decide(st, now + LEAD + t, false, go, drop);
        if go[p] then return now + LEAD + t; end;
      else
        decide(st, now + LEAD + t, false, go, drop);
      end;
    end;
  end;
  return 0;
end;

ruleset sc: script_t; a0: 10..12; a1: 10..12; b0: boolean; b1: boolean do
startstate "power-up"
begin
  script := sc;
  start[0] := a0;
  start[1] := a1;
  step[0] := b0;
  step[1] := b1;
  now := 0;
  logged := 0;
  for i: 0..EVENT_DEPTH-1 do event_link[i] := NO_EVENT; end;
  for p: port_t do
    plan.next[p] := 0;
    plan.gap_end[p] := 0;
    plan.last_end[p] := 0;
    plan.pause_end[p] := 0;
    plan.slot[p] := 0;
    plan.down[p] := false;
    post_link[p].valid := false;
    undefine post_link[p].index;
    undefine post_link[p].value;
    undefine post_link[p].epoch;
    undefine post_link[p].age;
    post_held[p] := post_link[p];
    loop_next[p] := 0;
    for i: 0..2 do
      decision_link[p][i].valid := false;
      undefine decision_link[p][i].launch;
      time_link[p][i] := decision_link[p][i];
    end;
    pending[p] := decision_link[p][0];
    copy_valid[p] := false;
    undefine time_copy[p];
    started[p] := 0;

    -- The time base loads every copy at power-up.
    time_link[p][0].valid := true;
    time_link[p][0].launch := 0;
  end;
  plan.epoch := 0;
  ideal := plan;
end;
end;

-- port 1 logs a pause, a zero-quanta pause or a link drop

rule "log pause"
  (script = PAUSE_ONLY | script = PAUSE_THEN_ZERO) & logged = 0 & now <= LOG_LAST
  & event_link[0] = NO_EVENT
==>
begin
  event_link[0] := PAUSE;
  logged := 1;
end;

rule "log zero-quanta pause"
  script = PAUSE_THEN_ZERO & logged = 1 & now <= LOG_LAST & event_link[0] = NO_EVENT
==>
begin
  event_link[0] := PAUSE_ZERO;
  logged := 2;
end;

rule "log link drop"
  script = LINK_DROP & logged = 0 & now <= LOG_LAST & event_link[0] = NO_EVENT
==>
begin
  event_link[0] := DOWN;
  logged := 1;
end;

-- the slip loop posts each entry once, from what it knows now

ruleset p: port_t do
  rule "loop posts"
    loop_next[p] < NUM_FRAMES & !post_link[p].valid & ideal.next[p] <= loop_next[p]
  ==>
  begin
    post_link[p].valid := true;
    post_link[p].index := loop_next[p];
    post_link[p].value := predict(p, loop_next[p]);
    post_link[p].epoch := ideal.epoch;
    post_link[p].age := 0;
    loop_next[p] := loop_next[p] + 1;
  end;

  rule "post reaches planner"
    post_link[p].valid & post_link[p].age = POST_MIN
  ==>
  begin
    post_link[p].age := 0;
    post_held[p] := post_link[p];
    post_link[p].valid := false;
    undefine post_link[p].index;
    undefine post_link[p].value;
    undefine post_link[p].epoch;
    undefine post_link[p].age;
  end;
end;

-- one tx cycle

rule "tx cycle"
  now < TIME_MAX
==>
var
  go, drop, ideal_go, ideal_drop, rule_go: array [port_t] of boolean;
  e: event_t;
  t: wide_t;
  d: decision_t;
begin
  t := now + LEAD;

  -- event link into the planner
  e := event_link[EVENT_DEPTH-1];
  for i: 1..EVENT_DEPTH-1 do event_link[EVENT_DEPTH-i] := event_link[EVENT_DEPTH-1-i]; end;
  event_link[0] := NO_EVENT;
  apply_event(plan, e, t);
  apply_event(ideal, e, t);

  -- the launch rule as a fixed point over every unlaunched frame
  for p: port_t do rule_go[p] := due(ideal, p, t) & !ideal.down[p]; end;
  for round: port_t do
    for p: port_t do
      for q: port_t do
        if q != p & rule_go[p] & !ideal.down[q] then
          for g: frame_t do
            if g >= ideal.next[q] & key_of(q, g) <= key_of(p, ideal.next[p])
               & !(g = ideal.next[q] & rule_go[q]) then
              rule_go[p] := false;
            end;
          end;
        end;
      end;
    end;
  end;

  -- decisions
  decide(plan, t, true, go, drop);
  decide(ideal, t, false, ideal_go, ideal_drop);
  for p: port_t do
    if ideal_go[p] != rule_go[p] then
      error "planner decision differs from the launch rule";
    end;
    if go[p] != ideal_go[p] | drop[p] != ideal_drop[p] then
      error "a post holds a frame that the launch rule launches";
    end;
  end;

  -- stale posts
  for p: port_t do
    if post_held[p].valid & post_held[p].index < plan.next[p] then
      post_held[p].valid := false;
      undefine post_held[p].index;
      undefine post_held[p].value;
      undefine post_held[p].epoch;
      undefine post_held[p].age;
    end;
    if post_link[p].valid & post_link[p].age < POST_MIN then
      post_link[p].age := post_link[p].age + 1;
    end;
  end;

  -- MACs: start a held decision when the copy reaches its cycle, take the
  -- next one from the link, then step or load the copy
  for p: port_t do
    if pending[p].valid & copy_valid[p] & time_copy[p] = pending[p].launch then
      if now != pending[p].launch then
        error "MAC starts a frame outside its named cycle";
      end;
      started[p] := started[p] + 1;
      pending[p].valid := false;
      undefine pending[p].launch;
    end;

    d := decision_link[p][link_depth(p) - 1];
    if d.valid then
      if pending[p].valid then error "decision reaches a MAC still holding one"; end;
      if !copy_valid[p] | time_copy[p] >= d.launch then
        error "decision reaches the MAC after its named cycle";
      end;
      pending[p] := d;
    end;

    if copy_valid[p] then time_copy[p] := time_copy[p] + 1; end;
    d := time_link[p][link_depth(p) - 1];
    if d.valid then
      copy_valid[p] := true;
      if PLANT_TIME_NO_DEPTH then time_copy[p] := d.launch;
      else time_copy[p] := d.launch + link_depth(p);
      end;
    end;

    for i: 1..2 do
      if 3 - i < link_depth(p) then
        decision_link[p][3-i] := decision_link[p][2-i];
        time_link[p][3-i] := time_link[p][2-i];
      end;
    end;
    decision_link[p][0].valid := go[p];
    time_link[p][0].valid := false;
    undefine time_link[p][0].launch;
    if go[p] then decision_link[p][0].launch := t;
    else undefine decision_link[p][0].launch;
    end;
  end;

  now := now + 1;
end;

-- properties

invariant "every frame is decided and started by the end"
  now = TIME_MAX ->
    forall p: port_t do
      plan.next[p] = NUM_FRAMES & !pending[p].valid
      & forall i: 0..2 do !decision_link[p][i].valid end
    end;
