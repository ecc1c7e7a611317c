-- Drops, end and join markers, rejoin and a tx reset in the launch planner's port copies, one decision a tx cycle

const
  NUM_PORTS: 2;
  NUM_POSITIONS: 6;
  NUM_STREAMS: 2;
  TIME_MAX: 4;
  INF: 5;
  RANKS: 6;
  KEY_INF: (INF + 1) * RANKS;
  FRAME_SPAN: 2;
  PAUSE_TIME: 2;
  LOOKAHEAD: 1;
  -- longer than a frame, as the transmitter's lead of 1,024 ns is
  DROP_LEAD: 3;

  -- planted bugs, off in the real model
  PLANT_WAITED_SENT: false;
  PLANT_MARKER_SENT: false;
  PLANT_MARKER_RANKED: false;
  PLANT_MARKER_BLOCKS_NEXT: false;
  PLANT_MARKER_KEEPS_DROPPING: false;
  PLANT_MARKER_STAYS_SEEN: false;
  PLANT_REJOIN_AT_FIRST: false;
  PLANT_END_NOT_REISSUED: false;
  PLANT_RESET_EMPTIES_COUNT: false;
  PLANT_STRAY_SENT: false;
  PLANT_STALE_MARKER_APPLIES: false;
  PLANT_JOIN_NOT_REISSUED: false;
  PLANT_JOIN_ENDS: false;

type
  port_t: 0..NUM_PORTS-1;
  position_t: 0..NUM_POSITIONS-1;
  count_t: 0..NUM_POSITIONS;
  stream_t: 0..NUM_STREAMS-1;
  time_t: 0..INF;
  key_t: 0..KEY_INF;
  timer_t: 0..FRAME_SPAN+PAUSE_TIME;
  kind_t: enum { FRAME, STREAM_MARKER, PORT_MARKER, JOIN_MARKER };
  stop_t: enum { NO_STOP, STOP_SPAN_FIRST, STOP_SPAN_FINAL, STOP_SET_LAST, STOP_ALL };

  -- A marker has FINAL set and LAST clear, and a port marker FIRST as well.
  -- A join marker has neither FIRST nor an end's meaning.
  entry_t: record
    stream: stream_t;
    s: time_t;
    kind: kind_t;
    first: boolean;
    final: boolean;
  end;

var
  stop: stop_t;
  now: time_t;

  -- each port's copy
  arrived: array [port_t] of count_t;
  next: array [port_t] of count_t;
  busy: array [port_t] of timer_t;
  paused: array [port_t] of timer_t;
  up: array [port_t] of boolean;
  down_end: array [port_t] of 0..TIME_MAX+1;

  -- The seen-stream set, the bitmap of dropping streams, which the sweep
  -- after a link drop sets for every stream, and the count of seen streams
  -- with the bit set, which makes the port dropping.
  seen: array [port_t] of array [stream_t] of boolean;
  bitmap: array [port_t] of array [stream_t] of boolean;
  marked: array [port_t] of 0..NUM_STREAMS;

  -- The ends among the entries that a tx reset cleared unreported, positions
  -- below lost_to, come back as markers ahead of the new entries, and so do
  -- the joins of the streams whose latest first of set is among them. Those
  -- of positions below lost_at have reached the copy and those below
  -- lost_next have left. Both point at an end, a join or at lost_to.
  lost_to: array [port_t] of count_t;
  lost_at: array [port_t] of count_t;
  lost_next: array [port_t] of count_t;

  -- Whether port 0's port marker has been applied. A port marker written
  -- again carries the number of the one it stands for, so the planner can
  -- tell one that left before the reset, and it ignores that one.
  marker_applied: boolean;

  -- events
  pause_sent: boolean;
  link_step: array [port_t] of 0..4;
  reset_done: boolean;

  -- ghost
  sent: array [port_t] of array [position_t] of boolean;

  -- Streams under way at the tx reset, until their next first of set is sent
  -- or their end leaves, and of those the ones that must count as dropping:
  -- every stream of the set at the reset, and every one once the markers
  -- written again have left, which is before any new entry leaves.
  owed: array [port_t] of array [stream_t] of boolean;
  owed_counted: array [port_t] of array [stream_t] of boolean;

-- Entry scripts in ring order. Port 0 carries a cyclic set (stream 0) with
-- two entries in its first pass and one in its last, and a span (stream 1)
-- of two entries. A stop replaces the span's first or final entry, or the
-- set's last pass, by the stream's end marker, and the stop-all replaces the
-- rest of the ring by a port marker, behind which stream 1 is armed again as
-- a span of two entries. Port 1 carries one cyclic set of single-entry
-- passes. Port 0 can lose its link twice and be paused once, port 1 can lose
-- its link once.
function script(i: 0..NUM_POSITIONS): entry_t;
var e: entry_t;
begin
  e.kind := FRAME;
  e.first := false;
  e.final := false;
  switch i
  case 0: e.stream := 0; e.s := 0; e.first := true;
  case 1: e.stream := 1; e.s := 1; e.first := true;
  case 2: e.stream := 0; e.s := 1;
  case 3: e.stream := 1; e.s := 2; e.final := true;
  case 4: e.stream := 0; e.s := 3; e.first := true; e.final := true;
  else    e.stream := 1; e.s := 4; e.final := true;
  end;
  return e;
end;

function count(p: port_t): count_t;
begin
  if p = 1 then return 2; end;
  if stop = STOP_SPAN_FIRST then return 4; end;
  if stop = STOP_ALL then return 6; end;
  return 5;
end;

function entry(p: port_t; i: position_t): entry_t;
var e: entry_t;
begin
  if p = 1 then
    e.stream := 0;
    e.s := i + 1;
    e.kind := FRAME;
    e.first := true;
    e.final := i = 1;
    return e;
  end;

  if stop = STOP_SPAN_FIRST & i >= 3 then return script(i + 1); end;
  e := script(i);
  if (stop = STOP_SPAN_FIRST & i = 1) | (stop = STOP_SPAN_FINAL & i = 3)
     | (stop = STOP_SET_LAST & i = 4) then
    e.kind := STREAM_MARKER;
    e.first := false;
    e.final := true;
  elsif stop = STOP_ALL & i = 3 then
    e.kind := PORT_MARKER;
    e.stream := 0;
    e.first := true;
    e.final := true;
  elsif stop = STOP_ALL & i = 4 then
    e.stream := 1;
    e.first := true;
    e.final := false;
  end;
  return e;
end;

function sched_time(p: port_t; i: position_t): time_t;
var e: entry_t;
begin
  e := entry(p, i);
  return e.s;
end;

function is_frame(p: port_t; i: position_t): boolean;
var e: entry_t;
begin
  e := entry(p, i);
  return e.kind = FRAME;
end;

-- Keys are s * RANKS + k. Markers take no rank, and a marker's own k is the
-- one that the next frame of its port with its s takes.
function rank(p: port_t; i: position_t; with_markers: boolean): 0..RANKS-1;
var k: 0..RANKS-1;
begin
  k := 0;
  for j: position_t do
    if j < i & sched_time(p, j) = sched_time(p, i) & (with_markers | is_frame(p, j)) then
      k := k + 1;
    end;
  end;
  return k;
end;

function true_key(p: port_t; i: position_t): key_t;
begin
  return sched_time(p, i) * RANKS + rank(p, i, false);
end;

function planner_key(p: port_t; i: position_t): key_t;
begin
  return sched_time(p, i) * RANKS + rank(p, i, PLANT_MARKER_RANKED);
end;

function max_key(a: key_t; b: key_t): key_t;
begin
  if a > b then return a; else return b; end;
end;

-- After a tx reset, port 0 can lose its link once in all and port 1 not again.
function link_changes(p: port_t): 0..4;
begin
  if reset_done then
    if p = 0 then return 2; else return 0; end;
  end;
  if p = 0 then return 4; else return 2; end;
end;

-- Whether the first of set at position j is its stream's latest among the
-- entries popped before the reset, with no end of its stream and no port
-- marker behind it, so that the walk hands over a join for it.
function joins_at(p: port_t; j: position_t): boolean;
var e, f: entry_t;
begin
  e := entry(p, j);
  if e.kind != FRAME | !e.first | e.final | PLANT_JOIN_NOT_REISSUED then return false; end;
  for k: position_t do
    if k > j & k < lost_to[p] then
      f := entry(p, k);
      if f.kind = PORT_MARKER | (f.stream = e.stream & (f.first | f.final)) then return false; end;
    end;
  end;
  return true;
end;

-- The entry at position i written again as a marker: a FINAL frame becomes
-- its stream's end marker, a first of set its join marker, and a marker stays
-- as it was.
function reissued(p: port_t; i: position_t): entry_t;
var e: entry_t;
begin
  e := entry(p, i);
  if e.kind = FRAME then
    if e.final then
      e.kind := STREAM_MARKER;
    elsif PLANT_JOIN_ENDS then
      e.kind := STREAM_MARKER;
      e.final := true;
    else
      e.kind := JOIN_MARKER;
      e.final := true;
    end;
    e.first := false;
  end;
  return e;
end;

-- the first end or join at or after position i of the lost entries, or lost_to
function next_end(p: port_t; i: count_t): count_t;
var e: entry_t;
begin
  for j: position_t do
    if j >= i & j < lost_to[p] then
      e := entry(p, j);
      if (e.final & !PLANT_END_NOT_REISSUED) | joins_at(p, j) then return j; end;
    end;
  end;
  return lost_to[p];
end;

-- Whether stream st is under way in the first n entries of port p: it has an
-- entry among them, and neither its end nor a port marker follows its last.
function under_way(p: port_t; st: stream_t; n: count_t): boolean;
var e: entry_t; u: boolean;
begin
  u := false;
  for j: position_t do
    if j < n then
      e := entry(p, j);
      if e.kind = PORT_MARKER then
        u := false;
      elsif e.stream = st then
        u := !e.final;
      end;
    end;
  end;
  return u;
end;

-- Whether the run of stream st under way in the first n entries of port p
-- had begun in the first m, which left before the reset, and so holds the
-- stream's place in the set.
function run_left(p: port_t; st: stream_t; m: count_t; n: count_t): boolean;
var e: entry_t; u: boolean;
begin
  u := under_way(p, st, m);
  for j: position_t do
    if j >= m & j < n then
      e := entry(p, j);
      if e.kind = PORT_MARKER | (e.stream = st & e.final) then u := false; end;
    end;
  end;
  return u;
end;

function seen_count(p: port_t): 0..NUM_STREAMS;
var n: 0..NUM_STREAMS;
begin
  n := 0;
  for st: stream_t do
    if seen[p][st] then n := n + 1; end;
  end;
  return n;
end;

function dropping_in_set(p: port_t): boolean;
begin
  return exists st: stream_t do seen[p][st] & bitmap[p][st] end;
end;

-- The watermark bounds the entries that have not reached the copy. A stale
-- one is lower and only holds peers longer, so the model takes it exact. A
-- marker written again has the s of an entry popped before the watermark was
-- made, so it bounds only the new entries.
function watermark(p: port_t): time_t;
begin
  if arrived[p] = count(p) then return INF; end;
  return sched_time(p, arrived[p]);
end;

-- What a leave does to the seen set, the bitmap and the count, as the
-- planner's copy works them out from the head's flags. A later entry than the
-- first of set of a stream not in the set joins it dropping, as a waited first
-- of set and a join marker do. A stale port marker does nothing, and so does a
-- join marker of a stream in the set.
procedure leave(p: port_t; e: entry_t; waited: boolean; stale: boolean);
var
  was_seen, bit, port_marker, join_marker, all, joins, ends, waited_first, joins_dropping: boolean;
  marked_final, marked_first, leaves_marked, joins_marked: boolean;
begin
  was_seen := seen[p][e.stream];
  bit := bitmap[p][e.stream];
  port_marker := e.kind = PORT_MARKER;
  join_marker := e.kind = JOIN_MARKER;
  all := port_marker & !stale;
  joins := !was_seen & (!e.final | join_marker);
  ends := was_seen & e.final & !port_marker & !join_marker & !(PLANT_MARKER_STAYS_SEEN & e.kind = STREAM_MARKER);
  waited_first := waited & e.first & !e.final;
  joins_dropping := waited_first | (!was_seen & !e.first & (!e.final | join_marker));
  marked_final := was_seen & bit & e.final & !port_marker & !join_marker;
  if (PLANT_MARKER_KEEPS_DROPPING | PLANT_MARKER_STAYS_SEEN) & e.kind = STREAM_MARKER then
    marked_final := false;
  end;
  marked_first := was_seen & bit & e.first & !port_marker;
  leaves_marked := marked_final | (marked_first & up[p] & !waited_first);
  joins_marked := joins_dropping & !marked_first & up[p];

  if all then
    for st: stream_t do seen[p][st] := false; end;
    if p = 0 then marker_applied := true; end;
  elsif joins then
    seen[p][e.stream] := true;
  elsif ends then
    seen[p][e.stream] := false;
  end;

  if up[p] & (e.first | !was_seen) & !port_marker then
    bitmap[p][e.stream] := joins_dropping;
  end;

  if (!up[p] | all) & !(port_marker & stale) then
    marked[p] := seen_count(p);
  elsif PLANT_REJOIN_AT_FIRST & e.first & !waited then
    marked[p] := 0;
  elsif joins_marked then
    marked[p] := marked[p] + 1;
  elsif leaves_marked then
    marked[p] := marked[p] - 1;
  end;
end;

ruleset st: stop_t do
startstate "power-up"
begin
  stop := st;
  now := 0;
  for p: port_t do
    arrived[p] := 0;
    next[p] := 0;
    busy[p] := 0;
    paused[p] := 0;
    up[p] := true;
    down_end[p] := 0;
    for s: stream_t do
      seen[p][s] := false;
      bitmap[p][s] := false;
    end;
    marked[p] := 0;
    lost_to[p] := 0;
    lost_at[p] := 0;
    lost_next[p] := 0;
    link_step[p] := 0;
    for i: position_t do sent[p][i] := false; end;
    for s: stream_t do
      owed[p][s] := false;
      owed_counted[p][s] := false;
    end;
  end;
  marker_applied := false;
  pause_sent := false;
  reset_done := false;
end;
end;

-- Entries reach the copy in ring order, at most LOOKAHEAD before their s, and
-- behind the markers written again after a tx reset, which reach it at any time.

ruleset p: port_t do
  rule "entry reaches the planner"
    lost_at[p] = lost_to[p] & arrived[p] < count(p) & sched_time(p, arrived[p]) <= now + LOOKAHEAD
  ==>
  begin
    arrived[p] := arrived[p] + 1;
  end;

  rule "lost end reaches the planner"
    lost_at[p] < lost_to[p]
  ==>
  begin
    lost_at[p] := next_end(p, lost_at[p] + 1);
  end;
end;

-- pause and link events

rule "pause on port 0"
  !pause_sent
==>
begin
  paused[0] := busy[0] + PAUSE_TIME;
  pause_sent := true;
end;

ruleset p: port_t do
  -- The sweep marks every stream before the port can count as up again.
  rule "link down"
    up[p] & link_step[p] < link_changes(p)
  ==>
  begin
    up[p] := false;
    link_step[p] := link_step[p] + 1;
    for s: stream_t do bitmap[p][s] := true; end;
    marked[p] := seen_count(p);
  end;

  -- A down spell that a tx reset began takes no link step.
  rule "link up"
    !up[p]
  ==>
  begin
    up[p] := true;
    if link_step[p] % 2 = 1 then link_step[p] := link_step[p] + 1; end;
  end;
end;

-- A tx reset clears both ports' copies and rings and takes the ports down.
-- Port 0 loses the entries in its copy and any further ones already popped
-- into its ring, up to LOOKAHEAD past now. The entry
-- before them may have left with its report lost, and then the walk takes it
-- in as well. The ends among the lost entries are written again as markers,
-- and so are the joins of the streams whose latest first of set is among them,
-- and the sweep marks every stream, so the count follows the seen set. To
-- stay within five minutes, a run has at most one reset, before port 0's link
-- has returned from a drop, in a run without a pause and while port 1's copy
-- holds no entry, and the script with the span stopped at its first entry has
-- none. Only behind the stop-all can
-- two entries have left with their reports lost, the port marker and the
-- first entry of the stream armed again behind it.

ruleset lost_end: 0..NUM_POSITIONS; back: 0..2 do
  rule "tx reset"
    !reset_done & !pause_sent & link_step[0] <= 1 & stop != STOP_SPAN_FIRST & arrived[1] = next[1]
    & lost_end >= arrived[0] & lost_end <= count(0)
    & (lost_end = arrived[0] | sched_time(0, lost_end - 1) <= now + LOOKAHEAD)
    & back <= next[0] & (back < 2 | stop = STOP_ALL)
  ==>
  var walk_from, left: count_t;
  begin
    reset_done := true;
    pause_sent := true;
    for p: port_t do
      left := next[p];
      walk_from := next[p];
      if p = 0 then
        arrived[p] := lost_end;
        walk_from := next[p] - back;
      end;
      lost_to[p] := arrived[p];
      for st: stream_t do
        owed[p][st] := under_way(p, st, lost_to[p]);
        owed_counted[p][st] := owed[p][st] & seen[p][st] & run_left(p, st, left, lost_to[p]);
      end;
      lost_next[p] := next_end(p, walk_from);
      lost_at[p] := lost_next[p];
      next[p] := arrived[p];
      up[p] := false;
      busy[p] := 0;
      paused[p] := 0;
      for st: stream_t do bitmap[p][st] := true; end;
      if PLANT_RESET_EMPTIES_COUNT then
        marked[p] := 0;
      else
        marked[p] := seen_count(p);
      end;
    end;
  end;
end;

-- one decision of the planner

rule "tx cycle"
  true
==>
var
  has_head, has_second, marker, waited, stray, stale, certain, passed, due, cand, go, drop, again: array [port_t] of boolean;
  head, block, second: array [port_t] of key_t;
  e: entry_t;
begin
  -- Heads. A marker written again heads its port until it has left, and
  -- the entry behind it is the next such marker or the first new entry.
  for p: port_t do
    again[p] := lost_next[p] < lost_at[p];
    if again[p] then
      has_head[p] := true;
      if next_end(p, lost_next[p] + 1) < lost_at[p] then
        has_second[p] := true;
        second[p] := planner_key(p, next_end(p, lost_next[p] + 1));
      elsif lost_at[p] = lost_to[p] & next[p] < arrived[p] then
        has_second[p] := true;
        second[p] := planner_key(p, next[p]);
      else
        has_second[p] := false;
        second[p] := KEY_INF;
      end;
    else
      has_head[p] := next[p] < arrived[p];
      has_second[p] := next[p] + 1 < arrived[p];
      if has_second[p] then second[p] := planner_key(p, next[p] + 1); else second[p] := KEY_INF; end;
    end;
    head[p] := KEY_INF;
    marker[p] := false;
    waited[p] := false;
    stray[p] := false;
    stale[p] := false;
    certain[p] := false;
    passed[p] := false;
    due[p] := false;
    if has_head[p] then
      if again[p] then
        e := reissued(p, lost_next[p]);
        head[p] := planner_key(p, lost_next[p]);
      else
        e := entry(p, next[p]);
        head[p] := planner_key(p, next[p]);
      end;
      marker[p] := e.kind != FRAME & !PLANT_MARKER_SENT;
      waited[p] := e.s < down_end[p] & !PLANT_WAITED_SENT;
      stray[p] := e.kind = FRAME & !e.first & !seen[p][e.stream] & !PLANT_STRAY_SENT;
      stale[p] := again[p] & e.kind = PORT_MARKER & p = 0 & marker_applied & !PLANT_STALE_MARKER_APPLIES;
      passed[p] := up[p] & (marker[p] | waited[p] | stray[p]
                            | (seen[p][e.stream] & bitmap[p][e.stream] & !e.first));
      -- A drop that nothing can undo is due DROP_LEAD before s, whatever the
      -- gap and a pause. A waited entry counts once the port is up, and an
      -- entry of a port that is down from s on, as any return comes after s.
      certain[p] := !marker[p] & ((seen[p][e.stream] & bitmap[p][e.stream] & !e.first) | stray[p]
                                  | (up[p] & waited[p]) | (!up[p] & e.s <= now));
      due[p] := marker[p] | (certain[p] & now + DROP_LEAD >= e.s)
                | (now >= e.s & busy[p] = 0 & paused[p] = 0);
    end;
    cand[p] := due[p] & up[p] & !passed[p];
    drop[p] := due[p] & !cand[p];
  end;

  -- Block keys. A head that will be dropped is passed over like a leaving
  -- one. A marker with no entry visible behind it bounds at its own key, as
  -- the next frame with its s takes its k.
  for q: port_t do
    if !up[q] then
      block[q] := KEY_INF;
    elsif cand[q] | passed[q] then
      if has_second[q] then
        block[q] := second[q];
      elsif marker[q] & !PLANT_MARKER_BLOCKS_NEXT then
        block[q] := max_key(watermark(q) * RANKS, head[q]);
      else
        block[q] := max_key(watermark(q) * RANKS, head[q] + 1);
      end;
    elsif has_head[q] then
      block[q] := head[q];
    else
      block[q] := watermark(q) * RANKS;
    end;
  end;

  for p: port_t do
    go[p] := cand[p];
    for q: port_t do
      if q != p & head[p] >= block[q] then go[p] := false; end;
    end;
  end;

  -- Group order over every sent frame, taken before this cycle's launches
  -- count. A frame may leave with peers of an equal key, never after them.
  for p: port_t do
    if go[p] then
      if again[p] then
        error "an end marker is sent as a frame";
      elsif !is_frame(p, next[p]) then
        error "an end marker is sent as a frame";
      end;
      e := entry(p, next[p]);
      if owed[p][e.stream] & !e.first then
        error "a stream under way at the tx reset sends a frame before its next first of set";
      end;
      for q: port_t do
        if q != p then
          for g: position_t do
            if g < count(q) & sent[q][g] & true_key(q, g) >= true_key(p, next[p]) then
              error "frame leaves after a group peer with an equal or larger key";
            end;
          end;
        end;
      end;
    end;
    if drop[p] & !again[p] & link_step[p] = 0 & !reset_done then
      if is_frame(p, next[p]) then
        error "an entry is dropped on a port that was never down";
      end;
    end;
  end;

  -- leaves
  for p: port_t do
    if again[p] & drop[p] then
      leave(p, reissued(p, lost_next[p]), waited[p], stale[p]);
      lost_next[p] := next_end(p, lost_next[p] + 1);
    elsif go[p] | drop[p] then
      e := entry(p, next[p]);
      leave(p, e, waited[p], false);
      if go[p] then sent[p][next[p]] := true; end;
      next[p] := next[p] + 1;

      -- ghost. A port marker written again ends only runs ahead of it, and
      -- the streams under way at the reset have entries behind it.
      if e.kind = PORT_MARKER then
        for st: stream_t do
          owed[p][st] := false;
          owed_counted[p][st] := false;
        end;
      elsif owed[p][e.stream] & (e.final | (go[p] & e.first)) then
        owed[p][e.stream] := false;
        owed_counted[p][e.stream] := false;
      elsif owed[p][e.stream] then
        owed_counted[p][e.stream] := true;
      end;
    end;
  end;

  for p: port_t do
    if reset_done & lost_next[p] = lost_to[p] then
      for st: stream_t do
        if owed[p][st] then owed_counted[p][st] := true; end;
      end;
    end;
  end;

  -- timers
  for p: port_t do
    if !up[p] then down_end[p] := now + 1; end;
    if busy[p] > 0 then busy[p] := busy[p] - 1; end;
    if paused[p] > 0 then paused[p] := paused[p] - 1; end;
    if go[p] then busy[p] := FRAME_SPAN - 1; end;
  end;

  if now < TIME_MAX then now := now + 1; end;
end;

-- properties

invariant "a port is dropping only while a stream of its seen set is"
  forall p: port_t do marked[p] != 0 -> dropping_in_set(p) end;

invariant "a port has rejoined only once no stream of its seen set is dropping"
  forall p: port_t do marked[p] = 0 -> !dropping_in_set(p) end;

invariant "a stream under way at the tx reset counts as dropping from the reset or from the last marker written again"
  forall p: port_t do
    forall st: stream_t do owed_counted[p][st] -> seen[p][st] & bitmap[p][st] end
  end;

invariant "a port has rejoined and its seen set is empty once every entry and marker has left"
  forall p: port_t do
    next[p] = count(p) & lost_next[p] = lost_to[p] -> marked[p] = 0 & !exists st: stream_t do seen[p][st] end
  end;

liveness "every entry leaves"
  forall p: port_t do next[p] = count(p) & lost_next[p] = lost_to[p] end;
