-- Launch-order messages between sched and tx for two ports of one group

const
  NUM_PORTS: 2;
  NUM_FRAMES: 3;
  RING_DEPTH: 2;
  QUEUE_DEPTH: 1;
  TIME_MAX: 4;
  INF: 5;
  FRAME_TIME: 2;
  PAUSE_TIME: 2;
  LOOKAHEAD: 1;

  -- Protocol choices, each true in the decided protocol. A stale watermark
  -- must not block a peer's visible head while that peer counts as a
  -- candidate, so a watermark only bounds the entries beyond the visible ring.
  MARK_BEYOND_VISIBLE: true;
  POINTER_CLEAR_AT_RELEASE: true;
  ACK_AFTER_POINTERS: true;

  -- A drop joins the run of a drop report of its port at the tail of that
  -- port's queue, so it needs no room of its own.
  DROP_RUNS: true;

  -- planted bugs, off in the real model
  PLANT_MARK_EARLY: false;
  PLANT_DROPPING_EXEMPT: false;
  PLANT_WAITED_SENT: false;
  PLANT_ROOM_AFTER_BLOCK: false;
  PLANT_RUN_COUNTED_ONCE: false;

type
  port_t: 0..NUM_PORTS-1;
  frame_t: 0..NUM_FRAMES-1;
  count_t: 0..NUM_FRAMES;
  slot_t: 0..RING_DEPTH-1;
  time_t: 0..INF;
  timer_t: 0..FRAME_TIME+PAUSE_TIME;
  fill_t: 0..QUEUE_DEPTH;
  link_t: enum { UP, DOWN, DROPPING };
  event_t: enum { PAUSE_EVENT, LINK_EVENT, SCHED_RESET_EVENT, TX_RESET_EVENT };
  status_t: enum { UNWRITTEN, IN_RING, SENT, DROPPED, LOST };

  key_t: record
    s: time_t;
    k: count_t;
  end;

  mark_t: record
    index: count_t;
    value: time_t;
  end;

  handshake_t: record
    epoch: boolean;
    up: boolean;
    ack: boolean;
  end;

  side_t: record
    in_reset: boolean;
    resets: 0..1;
    cleared: boolean;
    own: handshake_t;
    view: handshake_t;
  end;

  report_t: record
    frame: frame_t;
    last: frame_t;       -- last entry of a run of drops, else frame
    dropped: boolean;
  end;

  report_queue_t: record
    fill: fill_t;
    entry: array [0..QUEUE_DEPTH-1] of report_t;
  end;

  held_mark_t: record
    valid: boolean;
    mark: mark_t;
  end;

var
  event: event_t;
  now: time_t;

  -- sched side
  sched: side_t;
  stopped: boolean;
  next_frame: array [port_t] of count_t;
  wr_ptr: array [port_t] of count_t;
  rd_ptr_seen: array [port_t] of count_t;
  base: array [port_t] of count_t;
  reported: array [port_t] of count_t;
  mark_out: array [port_t] of held_mark_t;

  -- crossings
  ring: array [port_t] of array [slot_t] of frame_t;
  report_queue: array [port_t] of report_queue_t;

  -- tx side
  tx: side_t;
  rd_ptr: array [port_t] of count_t;
  wr_ptr_seen: array [port_t] of count_t;
  link: array [port_t] of link_t;
  down_end: array [port_t] of 0..TIME_MAX+1;
  busy: array [port_t] of timer_t;
  paused: array [port_t] of timer_t;
  mark_applied: array [port_t] of time_t;
  mark_waiting: array [port_t] of held_mark_t;

  -- receive events
  pause_sent: boolean;
  link_step: 0..2;

  -- ghost state
  committed: array [port_t] of array [slot_t] of boolean;
  status: array [port_t] of array [frame_t] of status_t;

-- frame script

function sched_time(p: port_t; f: frame_t): time_t;
begin
  if p = 0 then
    if f = 0 then return 0; elsif f = 1 then return 1; else return 3; end;
  else
    if f = 0 then return 1; elsif f = 1 then return 1; else return 2; end;
  end;
end;

function frames(p: port_t): count_t;
begin
  if p = 0 then return NUM_FRAMES; else return NUM_FRAMES - 1; end;
end;

function first_of_set(f: frame_t): boolean;
begin
  return f != 1;
end;

function key_of(p: port_t; f: frame_t): key_t;
var key: key_t;
begin
  key.s := sched_time(p, f);
  key.k := 0;
  for g: frame_t do
    if g < f & sched_time(p, g) = key.s then key.k := key.k + 1; end;
  end;
  return key;
end;

function key_inf(): key_t;
var key: key_t;
begin
  key.s := INF;
  key.k := 0;
  return key;
end;

function key_lt(a: key_t; b: key_t): boolean;
begin
  return a.s < b.s | (a.s = b.s & a.k < b.k);
end;

function key_min(a: key_t; b: key_t): key_t;
begin
  if key_lt(b, a) then return b; else return a; end;
end;

function key_max(a: key_t; b: key_t): key_t;
begin
  if key_lt(a, b) then return b; else return a; end;
end;

function next_mark(p: port_t): time_t;
begin
  if stopped | next_frame[p] = frames(p) then return INF; end;
  return sched_time(p, next_frame[p]);
end;

-- An entry whose port was down at any time from its s on is dropped, as its
-- peers may have passed it meanwhile.
function waited(q: port_t; g: frame_t): boolean;
begin
  return !PLANT_WAITED_SENT & sched_time(q, g) < down_end[q];
end;

-- A dropping port drops every entry up to its next first of set that has not
-- waited, so such a frame of a peer takes no part in the group order.
function drops_before_rejoin(q: port_t; g: frame_t): boolean;
begin
  for h: frame_t do
    if h <= g & first_of_set(h) & !waited(q, h)
       & (status[q][h] = UNWRITTEN | status[q][h] = IN_RING) then
      return false;
    end;
  end;
  return true;
end;

-- handshake

function sched_ready(): boolean;
begin
  return !sched.in_reset & sched.own.up & sched.view.up & sched.own.ack = sched.view.epoch;
end;

function tx_ready(): boolean;
begin
  return !tx.in_reset & tx.own.up & tx.view.up & tx.own.ack = tx.view.epoch;
end;

-- ring occupancy as the pointer hardware sees it, modulo twice the depth
function ring_count(written: count_t; read: count_t): 0..2*RING_DEPTH-1;
begin
  return (written + 2*RING_DEPTH - read) % (2*RING_DEPTH);
end;

function visible(p: port_t): 0..2*RING_DEPTH-1;
begin
  return ring_count(wr_ptr_seen[p], rd_ptr[p]);
end;

function ring_frame(p: port_t; index: count_t): frame_t;
begin
  assert committed[p][index % RING_DEPTH] "tx reads a ring slot that holds no committed entry";
  return ring[p][index % RING_DEPTH];
end;

-- queues

procedure push_report(p: port_t; f: frame_t; dropped: boolean);
begin
  assert report_queue[p].fill < QUEUE_DEPTH "report queue overflow";
  report_queue[p].entry[report_queue[p].fill].frame := f;
  report_queue[p].entry[report_queue[p].fill].last := f;
  report_queue[p].entry[report_queue[p].fill].dropped := dropped;
  report_queue[p].fill := report_queue[p].fill + 1;
end;

-- The tail of the port's queue as it stood before this cycle's pushes.
function joins_run(p: port_t): boolean;
begin
  return DROP_RUNS & report_queue[p].fill >= 1
         & report_queue[p].entry[report_queue[p].fill - 1].dropped;
end;

procedure extend_run(p: port_t; f: frame_t);
begin
  assert report_queue[p].entry[report_queue[p].fill - 1].last + 1 = f "a drop run skips an entry";
  report_queue[p].entry[report_queue[p].fill - 1].last := f;
end;

procedure pop_report(p: port_t);
begin
  for i: 0..QUEUE_DEPTH-1 do
    if i + 1 < report_queue[p].fill then
      report_queue[p].entry[i] := report_queue[p].entry[i+1];
    else
      undefine report_queue[p].entry[i];
    end;
  end;
  report_queue[p].fill := report_queue[p].fill - 1;
end;

procedure empty_queues();
begin
  for p: port_t do
    report_queue[p].fill := 0;
    undefine report_queue[p].entry;
  end;
end;

-- clears

procedure drop_ring_contents();
begin
  for p: port_t do
    for f: frame_t do
      if status[p][f] = IN_RING then status[p][f] := LOST; end;
    end;
    for i: slot_t do
      committed[p][i] := false;
    end;
    undefine ring[p];
  end;
end;

procedure clear_sched_side();
begin
  for p: port_t do
    wr_ptr[p] := 0;
    rd_ptr_seen[p] := 0;
    base[p] := next_frame[p];
    reported[p] := 0;
    mark_out[p].valid := true;
    mark_out[p].mark.index := 0;
    mark_out[p].mark.value := next_mark(p);
  end;
  drop_ring_contents();
  empty_queues();
end;

procedure clear_tx_side();
begin
  for p: port_t do
    rd_ptr[p] := 0;
    wr_ptr_seen[p] := 0;
    mark_applied[p] := 0;
    mark_waiting[p].valid := false;
    undefine mark_waiting[p].mark;
  end;
  empty_queues();
end;

-- One event per run keeps the state count a sum over the events.
ruleset e: event_t do
startstate "running"
begin
  event := e;
  now := 0;

  sched.in_reset := false;
  sched.resets := 0;
  sched.cleared := false;
  sched.own.epoch := true;
  sched.own.up := true;
  sched.own.ack := true;
  sched.view := sched.own;
  tx := sched;

  stopped := false;
  for p: port_t do
    next_frame[p] := 0;
    link[p] := UP;
    down_end[p] := 0;
    busy[p] := 0;
    paused[p] := 0;
    for i: slot_t do committed[p][i] := false; end;
    for f: frame_t do status[p][f] := UNWRITTEN; end;
  end;
  undefine ring;
  clear_sched_side();
  clear_tx_side();

  pause_sent := false;
  link_step := 0;
end;
end;

-- sched: pop the heap into the ring

ruleset p: port_t do
  rule "ring write"
    sched_ready() & !stopped & next_frame[p] < frames(p)
    & sched_time(p, next_frame[p]) <= now + LOOKAHEAD
    & ring_count(wr_ptr[p], rd_ptr_seen[p]) < RING_DEPTH
  ==>
  begin
    assert !committed[p][wr_ptr[p] % RING_DEPTH] "sched overwrites an unlaunched ring entry";
    ring[p][wr_ptr[p] % RING_DEPTH] := next_frame[p];
    committed[p][wr_ptr[p] % RING_DEPTH] := true;
    status[p][next_frame[p]] := IN_RING;
    wr_ptr[p] := wr_ptr[p] + 1;
    next_frame[p] := next_frame[p] + 1;

    mark_out[p].valid := true;
    mark_out[p].mark.index := wr_ptr[p];
    mark_out[p].mark.value := next_mark(p);
  end;

  rule "read pointer sync"
    rd_ptr_seen[p] != rd_ptr[p]
  ==>
  begin
    rd_ptr_seen[p] := rd_ptr[p];
  end;
end;

-- Each port has a report queue of its own, and the sched side takes them in
-- any order across the ports.
ruleset p: port_t do
  rule "report take"
    sched_ready() & report_queue[p].fill > 0
  ==>
  var r: report_t;
  begin
    r := report_queue[p].entry[0];
    if reported[p] + (r.last - r.frame) >= wr_ptr[p] | r.frame != base[p] + reported[p] then
      error "sched receives a launch report it does not expect";
    end;
    if PLANT_RUN_COUNTED_ONCE then
      reported[p] := reported[p] + 1;
    else
      reported[p] := reported[p] + (r.last - r.frame) + 1;
    end;
    pop_report(p);
  end;
end;

-- tx: crossings in

ruleset p: port_t do
  rule "write pointer sync"
    wr_ptr_seen[p] != wr_ptr[p]
  ==>
  begin
    wr_ptr_seen[p] := wr_ptr[p];
  end;

  -- The mark crossing is one register that the newest mark overwrites.
  rule "mark take"
    tx_ready() & mark_out[p].valid & !mark_waiting[p].valid
  ==>
  begin
    mark_waiting[p] := mark_out[p];
    mark_out[p].valid := false;
    undefine mark_out[p].mark;
  end;

  rule "mark apply"
    tx_ready() & mark_waiting[p].valid
    & (PLANT_MARK_EARLY | wr_ptr_seen[p] >= mark_waiting[p].mark.index)
  ==>
  begin
    if mark_waiting[p].mark.value < mark_applied[p] then
      error "watermark moves backwards";
    end;
    mark_applied[p] := mark_waiting[p].mark.value;
    mark_waiting[p].valid := false;
    undefine mark_waiting[p].mark;
  end;

end;

-- receive side events

rule "pause on port 1"
  event = PAUSE_EVENT & !pause_sent & !tx.in_reset
==>
begin
  paused[1] := busy[1] + PAUSE_TIME;
  pause_sent := true;
end;

rule "link down on port 0"
  event = LINK_EVENT & link_step = 0 & !tx.in_reset & link[0] = UP
==>
begin
  link[0] := DOWN;
  link_step := 1;
end;

rule "link up on port 0"
  link_step = 1 & !tx.in_reset & link[0] = DOWN
==>
begin
  link[0] := DROPPING;
  link_step := 2;
end;

-- tx cycle: one decision of the launch arbiter

rule "tx cycle"
  !tx.in_reset
==>
var
  head, second, block: array [port_t] of key_t;
  has_head, has_second, head_waited, room, due, cand, go, drop, joins: array [port_t] of boolean;
  passing: boolean;
  holding: array [port_t] of link_t;
  mark_key: key_t;
  f: frame_t;
begin
  -- read heads
  for p: port_t do
    has_head[p] := tx_ready() & visible(p) >= 1;
    has_second[p] := tx_ready() & visible(p) >= 2;
    head[p] := key_inf();
    second[p] := key_inf();
    head_waited[p] := false;
    if has_head[p] then
      head[p] := key_of(p, ring_frame(p, rd_ptr[p]));
      head_waited[p] := waited(p, ring_frame(p, rd_ptr[p]));
      if link[p] = DROPPING & first_of_set(ring_frame(p, rd_ptr[p])) & !head_waited[p] then
        link[p] := UP;
      end;
    end;
    if has_second[p] then
      second[p] := key_of(p, ring_frame(p, rd_ptr[p] + 1));
    end;
    -- A port without room for its report is not due, so its head stays in
    -- place and bounds its peers at its own key. A drop that joins the run at
    -- the tail of its queue needs no room.
    joins[p] := has_head[p] & (link[p] != UP | head_waited[p]) & joins_run(p);
    room[p] := report_queue[p].fill < QUEUE_DEPTH | joins[p];
    due[p] := has_head[p] & now >= head[p].s & busy[p] = 0 & paused[p] = 0
              & (room[p] | PLANT_ROOM_AFTER_BLOCK);
    cand[p] := due[p] & link[p] = UP & !head_waited[p];
    holding[p] := link[p];
  end;

  -- Block keys. A down port holds nothing. The head of a dropping port is
  -- never first of set here, or has waited, so it will be dropped and is
  -- passed over like a head that leaves.
  for q: port_t do
    mark_key.s := mark_applied[q];
    mark_key.k := 0;
    passing := cand[q] | ((link[q] = DROPPING | head_waited[q]) & has_head[q]);
    if link[q] = DOWN | (PLANT_DROPPING_EXEMPT & link[q] = DROPPING) then
      block[q] := key_inf();
    elsif MARK_BEYOND_VISIBLE then
      if passing & has_second[q] then
        block[q] := second[q];
      elsif passing then
        block[q] := head[q];
        block[q].k := block[q].k + 1;
        block[q] := key_max(block[q], mark_key);
      elsif has_head[q] then
        block[q] := head[q];
      else
        block[q] := mark_key;
      end;
    else
      if passing then
        block[q] := key_min(second[q], mark_key);
      else
        block[q] := key_min(head[q], mark_key);
      end;
    end;
  end;

  -- decisions
  for p: port_t do
    go[p] := cand[p];
    for q: port_t do
      if q != p & !key_lt(head[p], block[q]) then go[p] := false; end;
    end;
    drop[p] := due[p] & (link[p] != UP | head_waited[p]);
    if PLANT_ROOM_AFTER_BLOCK & !room[p] then
      go[p] := false;
      drop[p] := false;
    end;
  end;

  -- order over every sent frame, taken before this cycle's launches count
  for p: port_t do
    if go[p] then
      for q: port_t do
        if q != p then
          for g: frame_t do
            if g < frames(q) & status[q][g] = SENT & !key_lt(key_of(q, g), head[p]) then
              error "frame leaves after a group peer with an equal or larger key";
            end;
          end;
        end;
      end;
    end;
  end;

  -- launch and drop
  for p: port_t do
    if go[p] | drop[p] then
      f := ring_frame(p, rd_ptr[p]);
      if status[p][f] != IN_RING then error "tx launches an entry twice"; end;
      if go[p] then status[p][f] := SENT; else status[p][f] := DROPPED; end;
      committed[p][rd_ptr[p] % RING_DEPTH] := false;
      undefine ring[p][rd_ptr[p] % RING_DEPTH];
      rd_ptr[p] := rd_ptr[p] + 1;
      if drop[p] & joins[p] then
        extend_run(p, f);
      else
        push_report(p, f, drop[p]);
      end;
    end;
  end;

  -- group order
  for p: port_t do
    if go[p] then
      for q: port_t do
        if q != p & holding[q] != DOWN then
          for g: frame_t do
            if g < frames(q) & !key_lt(head[p], key_of(q, g))
               & (status[q][g] = UNWRITTEN | status[q][g] = IN_RING) & !waited(q, g)
               & !(holding[q] = DROPPING & drops_before_rejoin(q, g)) then
              error "frame leaves before a group peer with a smaller or equal key";
            end;
          end;
        end;
      end;
    end;
  end;

  -- timers
  for p: port_t do
    if link[p] = DOWN then down_end[p] := now + 1; end;
    if busy[p] > 0 then busy[p] := busy[p] - 1; end;
    if paused[p] > 0 then paused[p] := paused[p] - 1; end;
    if go[p] then busy[p] := FRAME_TIME - 1; end;
  end;

  if now < TIME_MAX then now := now + 1; end;
end;

-- one-sided resets and the link handshake

rule "sched reset"
  event = SCHED_RESET_EVENT & !sched.in_reset & sched.resets = 0
==>
begin
  sched.in_reset := true;
  sched.resets := 1;
  sched.cleared := false;
  sched.own.up := false;
  sched.own.ack := false;
  stopped := true;
  for p: port_t do
    for f: frame_t do
      if status[p][f] = UNWRITTEN then status[p][f] := LOST; end;
    end;
    mark_out[p].valid := false;
    undefine mark_out[p].mark;
    if !POINTER_CLEAR_AT_RELEASE then wr_ptr[p] := 0; end;
  end;
end;

rule "sched reset release"
  sched.in_reset & !tx.view.up
==>
begin
  sched.in_reset := false;
  sched.own.epoch := !sched.own.epoch;
  sched.own.ack := sched.view.epoch;
  clear_sched_side();
end;

rule "tx reset"
  event = TX_RESET_EVENT & !tx.in_reset & tx.resets = 0
==>
begin
  tx.in_reset := true;
  tx.resets := 1;
  tx.cleared := false;
  tx.own.up := false;
  tx.own.ack := false;
  if !POINTER_CLEAR_AT_RELEASE then
    for p: port_t do rd_ptr[p] := 0; end;
  end;
end;

rule "tx reset release"
  tx.in_reset & !sched.view.up
==>
begin
  tx.in_reset := false;
  tx.own.epoch := !tx.own.epoch;
  tx.own.ack := tx.view.epoch;
  clear_tx_side();
  for p: port_t do
    link[p] := DROPPING;
    busy[p] := 0;
    paused[p] := 0;
  end;
end;

rule "sched sees tx"
  sched.view != tx.own
==>
begin
  sched.view := tx.own;
end;

rule "tx sees sched"
  tx.view != sched.own
==>
begin
  tx.view := sched.own;
end;

-- The acknowledge must reach the partner after the cleared pointers do,
-- otherwise the partner comes up on a stale pointer for a cycle.
rule "sched clears for new tx epoch"
  !sched.in_reset & !sched.cleared & sched.view.epoch != sched.own.ack
==>
begin
  clear_sched_side();
  if ACK_AFTER_POINTERS then
    sched.cleared := true;
  else
    sched.own.ack := sched.view.epoch;
  end;
end;

rule "sched acknowledges"
  !sched.in_reset & sched.cleared
  & forall p: port_t do wr_ptr_seen[p] = wr_ptr[p] end
==>
begin
  sched.own.ack := sched.view.epoch;
  sched.cleared := false;
end;

rule "tx clears for new sched epoch"
  !tx.in_reset & !tx.cleared & tx.view.epoch != tx.own.ack
==>
begin
  clear_tx_side();
  if ACK_AFTER_POINTERS then
    tx.cleared := true;
  else
    tx.own.ack := tx.view.epoch;
  end;
end;

rule "tx acknowledges"
  !tx.in_reset & tx.cleared
  & forall p: port_t do rd_ptr_seen[p] = rd_ptr[p] end
==>
begin
  tx.own.ack := tx.view.epoch;
  tx.cleared := false;
end;

rule "sched up"
  !sched.in_reset & !sched.own.up & sched.view.ack = sched.own.epoch
==>
begin
  sched.own.up := true;
end;

rule "tx up"
  !tx.in_reset & !tx.own.up & tx.view.ack = tx.own.epoch
==>
begin
  tx.own.up := true;
end;

-- properties

invariant "no frame is both in the ring and uncommitted"
  forall p: port_t do
    forall i: slot_t do
      committed[p][i] -> !isundefined(ring[p][i])
    end
  end;

liveness "both sides come back up"
  sched_ready() & tx_ready();

liveness "every frame leaves, is dropped or is flushed"
  forall p: port_t do
    forall f: frame_t do
      f >= frames(p) | status[p][f] = SENT | status[p][f] = DROPPED | status[p][f] = LOST
    end
  end;
