-- Launch planner messages for one port: ring, planner copy, decisions, credits and reports

const
  NUM_FRAMES: 4;
  RING_DEPTH: 2;
  COPY_DEPTH: 2;
  REPORT_DEPTH: NUM_FRAMES;

  -- Register stages of each link after its source register. The sched links
  -- cross the full height and the tx links half the width.
  WRITE_STAGES: 2;
  RETURN_STAGES: 2;
  POST_STAGES: 2;
  ENTRY_STAGES: 2;
  COPY_RETURN_STAGES: 2;
  DECISION_STAGES: 2;
  REPORT_STAGES: 2;

  -- planted bugs, off in the real model
  PLANT_OLD_CREDIT: false;
  PLANT_DECISION_SURVIVES: false;
  PLANT_OLD_POST: false;

type
  frame_t: 0..NUM_FRAMES-1;
  count_t: 0..NUM_FRAMES;
  slot_t: 0..RING_DEPTH-1;
  credit_t: 0..RING_DEPTH;
  copy_count_t: 0..COPY_DEPTH;
  event_t: enum { SCHED_RESET_EVENT, TX_RESET_EVENT };
  status_t: enum { UNWRITTEN, PENDING, SENT, LOST };

  -- one register stage of a link
  word_t: record
    valid: boolean;
    frame: frame_t;
    index: count_t;
    epoch: boolean;
  end;

  handshake_t: record
    epoch: boolean;
    up: boolean;
    ack: boolean;
  end;

  -- gen steps at every clear of the side, whichever side was reset
  side_t: record
    in_reset: boolean;
    gen: boolean;
    resets: 0..1;
    cleared: boolean;
    own: handshake_t;
    view: handshake_t;
  end;

var
  event: event_t;

  -- sched side: scheduler at the top, ring write register at the port
  sched: side_t;
  stopped: boolean;
  next_frame: count_t;
  credits: credit_t;
  write_link: array [0..WRITE_STAGES-1] of word_t;
  return_link: array [0..RETURN_STAGES-1] of word_t;
  wr_ptr: count_t;
  rd_ptr_seen: count_t;
  ring: array [slot_t] of frame_t;
  committed: array [slot_t] of boolean;
  post_link: array [0..POST_STAGES-1] of word_t;
  sent_base: count_t;
  posts_sent: count_t;
  reports_taken: count_t;

  -- tx side: ring read at the port, planner at the bottom centre
  tx: side_t;
  rd_ptr: count_t;
  wr_ptr_seen: count_t;
  copy_credits: copy_count_t;
  entry_link: array [0..ENTRY_STAGES-1] of word_t;
  copy_return_link: array [0..COPY_RETURN_STAGES-1] of word_t;
  copy_fill: copy_count_t;
  copy: array [0..COPY_DEPTH-1] of frame_t;
  decided: count_t;
  post_held: word_t;
  flush_epoch: boolean;
  decision_link: array [0..DECISION_STAGES-1] of word_t;
  mac_epoch: boolean;
  report_link: array [0..REPORT_STAGES-1] of word_t;
  report_fill: 0..REPORT_DEPTH;
  report_queue: array [0..REPORT_DEPTH-1] of frame_t;

  -- ghost state
  status: array [frame_t] of status_t;
  buffered: array [frame_t] of boolean;

-- handshake

function sched_ready(): boolean;
begin
  return !sched.in_reset & sched.own.up & sched.view.up & sched.own.ack = sched.view.epoch;
end;

function tx_ready(): boolean;
begin
  return !tx.in_reset & tx.own.up & tx.view.up & tx.own.ack = tx.view.epoch;
end;

-- links

function empty_word(): word_t;
var w: word_t;
begin
  w.valid := false;
  undefine w.frame;
  undefine w.index;
  undefine w.epoch;
  return w;
end;

function make_word(f: frame_t; n: count_t; e: boolean): word_t;
var w: word_t;
begin
  w.valid := true;
  w.frame := f;
  w.index := n;
  w.epoch := e;
  return w;
end;

function make_credit(e: boolean): word_t;
var w: word_t;
begin
  w := empty_word();
  w.valid := true;
  w.epoch := e;
  return w;
end;

-- clears

-- The sched side drops the ring, refills the ring credits and counts its
-- entries from 0 again. Words still in its links keep their old gen.
procedure clear_sched_side();
begin
  sched.gen := !sched.gen;
  wr_ptr := 0;
  rd_ptr_seen := 0;
  credits := RING_DEPTH;
  sent_base := next_frame;
  posts_sent := 0;
  reports_taken := 0;
  for i: slot_t do
    if committed[i] then status[ring[i]] := LOST; end;
    committed[i] := false;
  end;
  undefine ring;
  report_fill := 0;
  undefine report_queue;
end;

-- A flush empties the planner's copy and the transmit buffer and steps the
-- flush epoch, which every tx word carries.
procedure clear_tx_side();
begin
  flush_epoch := !flush_epoch;
  mac_epoch := flush_epoch;
  rd_ptr := 0;
  wr_ptr_seen := 0;
  copy_credits := COPY_DEPTH;
  copy_fill := 0;
  undefine copy;
  decided := 0;
  post_held := empty_word();
  for f: frame_t do
    if buffered[f] then status[f] := LOST; end;
    buffered[f] := false;
  end;
  report_fill := 0;
  undefine report_queue;
end;

ruleset e: event_t do
startstate "running"
begin
  event := e;

  sched.in_reset := false;
  sched.gen := false;
  sched.resets := 0;
  sched.cleared := false;
  sched.own.epoch := true;
  sched.own.up := true;
  sched.own.ack := true;
  sched.view := sched.own;
  tx := sched;

  stopped := false;
  next_frame := 0;
  for f: frame_t do
    status[f] := UNWRITTEN;
    buffered[f] := false;
  end;
  for i: slot_t do committed[i] := false; end;
  undefine ring;
  for i: 0..WRITE_STAGES-1 do write_link[i] := empty_word(); end;
  for i: 0..RETURN_STAGES-1 do return_link[i] := empty_word(); end;
  for i: 0..POST_STAGES-1 do post_link[i] := empty_word(); end;
  for i: 0..ENTRY_STAGES-1 do entry_link[i] := empty_word(); end;
  for i: 0..COPY_RETURN_STAGES-1 do copy_return_link[i] := empty_word(); end;
  for i: 0..DECISION_STAGES-1 do decision_link[i] := empty_word(); end;
  for i: 0..REPORT_STAGES-1 do report_link[i] := empty_word(); end;
  flush_epoch := true;
  clear_sched_side();
  clear_tx_side();
end;
end;

-- sched: the scheduler pops into the ring write link

rule "ring write sent"
  sched_ready() & !stopped & next_frame < NUM_FRAMES & credits > 0 & !write_link[0].valid
==>
begin
  write_link[0] := make_word(next_frame, next_frame - sent_base, sched.gen);
  status[next_frame] := PENDING;
  next_frame := next_frame + 1;
  credits := credits - 1;
end;

ruleset i: 0..WRITE_STAGES-2 do
  rule "ring write link step"
    write_link[i].valid & !write_link[i+1].valid
  ==>
  begin
    write_link[i+1] := write_link[i];
    write_link[i] := empty_word();
  end;
end;

-- A write of an older gen is dropped at the ring, as the clear it missed
-- would have dropped it.
rule "ring write lands"
  write_link[WRITE_STAGES-1].valid & !sched.in_reset
  & (write_link[WRITE_STAGES-1].epoch != sched.gen | sched_ready())
==>
var w: word_t;
begin
  w := write_link[WRITE_STAGES-1];
  write_link[WRITE_STAGES-1] := empty_word();
  if w.epoch = sched.gen then
    if committed[wr_ptr % RING_DEPTH] then
      error "sched overwrites an unread ring entry";
    end;
    if w.index != wr_ptr then
      error "ring write lands at another index than it was sent for";
    end;
    ring[wr_ptr % RING_DEPTH] := w.frame;
    committed[wr_ptr % RING_DEPTH] := true;
    wr_ptr := wr_ptr + 1;
  else
    status[w.frame] := LOST;
  end;
end;

-- Each step of the synced read pointer frees one slot and returns one credit.
rule "read pointer step"
  sched_ready() & rd_ptr_seen < rd_ptr & !return_link[0].valid
==>
begin
  rd_ptr_seen := rd_ptr_seen + 1;
  return_link[0] := make_credit(sched.gen);
end;

ruleset i: 0..RETURN_STAGES-2 do
  rule "ring credit link step"
    return_link[i].valid & !return_link[i+1].valid
  ==>
  begin
    return_link[i+1] := return_link[i];
    return_link[i] := empty_word();
  end;
end;

rule "ring credit arrives"
  return_link[RETURN_STAGES-1].valid & !sched.in_reset
==>
var w: word_t;
begin
  w := return_link[RETURN_STAGES-1];
  return_link[RETURN_STAGES-1] := empty_word();
  if PLANT_OLD_CREDIT | w.epoch = sched.gen then
    if credits = RING_DEPTH then
      error "ring credit returned beyond the ring depth";
    end;
    credits := credits + 1;
  end;
end;

-- sched: the slip loop snoops each ring write and posts it once

rule "post sent"
  sched_ready() & sent_base + posts_sent < next_frame & !post_link[0].valid
==>
begin
  post_link[0] := make_word(sent_base + posts_sent, posts_sent, sched.gen);
  posts_sent := posts_sent + 1;
end;

ruleset i: 0..POST_STAGES-2 do
  rule "post link step"
    post_link[i].valid & !post_link[i+1].valid
  ==>
  begin
    post_link[i+1] := post_link[i];
    post_link[i] := empty_word();
  end;
end;

-- The post FIFO sits beside the planner, and its write side drops a post of
-- an older gen.
rule "post enters planner"
  post_link[POST_STAGES-1].valid & !post_held.valid & !sched.in_reset
  & (post_link[POST_STAGES-1].epoch != sched.gen | tx_ready())
==>
var w: word_t;
begin
  w := post_link[POST_STAGES-1];
  post_link[POST_STAGES-1] := empty_word();
  if PLANT_OLD_POST | w.epoch = sched.gen then
    post_held := w;
  end;
end;

-- A post for an entry already decided is dropped.
rule "post for a decided entry"
  post_held.valid & post_held.index < decided
==>
begin
  post_held := empty_word();
end;

-- sched: report FIFO beside the slip loop

rule "report taken"
  sched_ready() & report_fill > 0
==>
begin
  if report_queue[0] != sent_base + reports_taken then
    error "slip loop receives a report it does not expect";
  end;
  reports_taken := reports_taken + 1;
  for i: 0..REPORT_DEPTH-2 do
    if i + 1 < report_fill then report_queue[i] := report_queue[i+1]; else undefine report_queue[i]; end;
  end;
  undefine report_queue[REPORT_DEPTH-1];
  report_fill := report_fill - 1;
end;

-- tx: ring read at the port and the entry link to the planner

rule "write pointer sync"
  wr_ptr_seen != wr_ptr
==>
begin
  wr_ptr_seen := wr_ptr;
end;

-- The refill DMA fetches the frame as the entry is read, and the slot is freed.
rule "ring read"
  tx_ready() & rd_ptr < wr_ptr_seen & copy_credits > 0 & !entry_link[0].valid
==>
var f: frame_t;
begin
  if !committed[rd_ptr % RING_DEPTH] then
    error "tx reads a ring slot that holds no entry";
  end;
  f := ring[rd_ptr % RING_DEPTH];
  committed[rd_ptr % RING_DEPTH] := false;
  undefine ring[rd_ptr % RING_DEPTH];
  entry_link[0] := make_word(f, rd_ptr, flush_epoch);
  rd_ptr := rd_ptr + 1;
  buffered[f] := true;
  copy_credits := copy_credits - 1;
end;

ruleset i: 0..ENTRY_STAGES-2 do
  rule "entry link step"
    entry_link[i].valid & !entry_link[i+1].valid
  ==>
  begin
    entry_link[i+1] := entry_link[i];
    entry_link[i] := empty_word();
  end;
end;

rule "entry reaches planner"
  entry_link[ENTRY_STAGES-1].valid & !tx.in_reset
==>
var w: word_t;
begin
  w := entry_link[ENTRY_STAGES-1];
  entry_link[ENTRY_STAGES-1] := empty_word();
  if w.epoch = flush_epoch then
    if copy_fill = COPY_DEPTH then
      error "planner receives an entry beyond its credits";
    end;
    if w.index != decided + copy_fill then
      error "planner receives an entry out of ring order";
    end;
    copy[copy_fill] := w.frame;
    copy_fill := copy_fill + 1;
  end;
end;

-- tx: the planner decides its head, and sends a decision, a report and a
-- copy credit in the same cycle

rule "planner decides"
  tx_ready() & copy_fill > 0 & !decision_link[0].valid & !copy_return_link[0].valid
  & !report_link[0].valid
==>
var f: frame_t;
begin
  f := copy[0];
  if post_held.valid & post_held.index = decided then
    if post_held.frame != f then
      error "planner applies a post to another entry";
    end;
    post_held := empty_word();
  end;

  for i: 0..COPY_DEPTH-2 do
    if i + 1 < copy_fill then copy[i] := copy[i+1]; else undefine copy[i]; end;
  end;
  undefine copy[COPY_DEPTH-1];
  copy_fill := copy_fill - 1;
  decided := decided + 1;
  decision_link[0] := make_word(f, decided - 1, flush_epoch);
  copy_return_link[0] := make_credit(flush_epoch);
  report_link[0] := make_word(f, decided - 1, flush_epoch);
end;

ruleset i: 0..COPY_RETURN_STAGES-2 do
  rule "copy credit link step"
    copy_return_link[i].valid & !copy_return_link[i+1].valid
  ==>
  begin
    copy_return_link[i+1] := copy_return_link[i];
    copy_return_link[i] := empty_word();
  end;
end;

rule "copy credit arrives"
  copy_return_link[COPY_RETURN_STAGES-1].valid & !tx.in_reset
==>
var w: word_t;
begin
  w := copy_return_link[COPY_RETURN_STAGES-1];
  copy_return_link[COPY_RETURN_STAGES-1] := empty_word();
  if PLANT_OLD_CREDIT | w.epoch = flush_epoch then
    if copy_credits = COPY_DEPTH then
      error "copy credit returned beyond the planner's depth";
    end;
    copy_credits := copy_credits + 1;
  end;
end;

-- tx: decision link to the MAC, which starts the frame in its named cycle

ruleset i: 0..DECISION_STAGES-2 do
  rule "decision link step"
    decision_link[i].valid & !decision_link[i+1].valid
  ==>
  begin
    decision_link[i+1] := decision_link[i];
    decision_link[i] := empty_word();
  end;
end;

rule "MAC starts decided frame"
  decision_link[DECISION_STAGES-1].valid & !tx.in_reset
==>
var w: word_t;
begin
  w := decision_link[DECISION_STAGES-1];
  decision_link[DECISION_STAGES-1] := empty_word();
  if PLANT_DECISION_SURVIVES | w.epoch = mac_epoch then
    if !buffered[w.frame] then
      error "MAC starts a frame whose buffer was flushed";
    end;
    status[w.frame] := SENT;
    buffered[w.frame] := false;
  end;
end;

-- tx: report link to the FIFO beside the slip loop

ruleset i: 0..REPORT_STAGES-2 do
  rule "report link step"
    report_link[i].valid & !report_link[i+1].valid
  ==>
  begin
    report_link[i+1] := report_link[i];
    report_link[i] := empty_word();
  end;
end;

-- A report of an older flush epoch is dropped at the FIFO's write side.
rule "report enters FIFO"
  report_link[REPORT_STAGES-1].valid & !tx.in_reset
  & (report_link[REPORT_STAGES-1].epoch != flush_epoch | tx_ready())
==>
var w: word_t;
begin
  w := report_link[REPORT_STAGES-1];
  report_link[REPORT_STAGES-1] := empty_word();
  if w.epoch = flush_epoch then
    report_queue[report_fill] := w.frame;
    report_fill := report_fill + 1;
  end;
end;

-- one-sided resets and the handshake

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
  for f: frame_t do
    if status[f] = UNWRITTEN then status[f] := LOST; end;
  end;
end;

-- The sched link stages carry no reset, so their words keep the old gen.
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
end;

-- A tx reset clears the valid bits of every tx link stage.
rule "tx reset release"
  tx.in_reset & !sched.view.up
==>
begin
  tx.in_reset := false;
  tx.own.epoch := !tx.own.epoch;
  tx.own.ack := tx.view.epoch;
  for i: 0..ENTRY_STAGES-1 do entry_link[i] := empty_word(); end;
  for i: 0..COPY_RETURN_STAGES-1 do copy_return_link[i] := empty_word(); end;
  for i: 0..DECISION_STAGES-1 do decision_link[i] := empty_word(); end;
  for i: 0..REPORT_STAGES-1 do report_link[i] := empty_word(); end;
  clear_tx_side();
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

rule "sched clears for new tx epoch"
  !sched.in_reset & !sched.cleared & sched.view.epoch != sched.own.ack
==>
begin
  clear_sched_side();
  sched.cleared := true;
end;

rule "sched acknowledges"
  !sched.in_reset & sched.cleared & wr_ptr_seen = wr_ptr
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
  tx.cleared := true;
end;

-- The flush ends only once the decision link has drained.
rule "tx acknowledges"
  !tx.in_reset & tx.cleared & rd_ptr_seen = rd_ptr
  & forall i: 0..DECISION_STAGES-1 do !decision_link[i].valid end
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

invariant "a buffered frame is pending"
  forall f: frame_t do buffered[f] -> status[f] = PENDING end;

liveness "both sides come back up"
  sched_ready() & tx_ready();

liveness "every frame is sent or lost"
  forall f: frame_t do status[f] = SENT | status[f] = LOST end;
