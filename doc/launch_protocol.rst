======================
Launch-order protocol
======================

Frames leave in group order because three units agree on a small protocol. The
scheduler (sched, 85 MHz) writes departures into each port's ring and publishes
a watermark with the ring index it belongs to. The slip loop (sched) posts a
launch lower bound for each port's next two unlaunched entries. The launch
arbiter (tx, 125 MHz) decides every cycle which ring heads leave and sends a
launch report for each entry it sends or drops. Every crossing between the two
domains carries the xdom_link reset handshake, so a reset of either side clears
both. The launch rule itself is in :doc:`specification`.

We checked this protocol with two Murphi models before the tx and slip-loop RTL
was written. ``make -C formal/murphi model`` builds and runs both and fails
unless both end with no error. ``make -C formal/murphi planted`` runs the
rejected variants and the planted bugs below and fails unless each of them ends
with an error trace.


Message model
=============

``formal/murphi/launch_messages.m`` has two ports in one group with ring depth
2. Port 0 carries frames at s = 0, 1 and 3 and port 1 frames at s = 1 and 1,
so there are equal keys across the ports, a k of 1 and a ring that wraps. A
frame lasts 2 time units with its gap, and the lookahead is 1. Time saturates
at 4, which is past every s, and the timers keep running there, so every run
can finish. The sched side writes the ring, sends marks and takes reports. The
tx side syncs the write pointer, takes and applies marks, runs the arbiter and
sends reports. Each pointer copy, mark and side of the handshake crosses in a
step of its own, so every ordering of the crossings is explored.

Each run has one event, chosen at the start: a pause on port 1, a link drop
and rejoin on port 0, a sched reset or a tx reset. That keeps the state count a
sum over the events instead of a product.

The model checks these properties.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Property
     - Check
   * - Group order
     - When a frame leaves, every frame of an up peer with a smaller or equal
       key has left in this cycle or before, or was dropped or flushed.
   * - Ring ownership
     - The writer never writes a slot that holds an unlaunched entry, and the
       reader never reads or consumes a slot that holds no committed entry.
   * - Data
     - The entry launched is the entry committed in that slot, and no entry
       leaves twice.
   * - Messages
     - A report must be for the oldest unreported entry of its port, and a
       watermark never moves backwards within an epoch. Anything else is an
       error.
   * - Progress
     - From every state, a state is reachable in which every frame has left,
       been dropped or been flushed, and one in which both sides are up again.


Pipeline model
==============

``formal/murphi/slip_pipeline.m`` runs the slip loop and the launch arbiter
cycle by cycle. The two clocks interleave freely, with the sched clock between
half and all of the tx rate. There are two ports in one group with three
frames each. The start state picks each port's script: s of the first frame 0
or 1, each later frame 0 or 3 after the one before, and a first frame of 5 or 7
cycles where the others take 5. One pause of 4 cycles can arrive on port 1 at
any time. Posts cross in 2 tx cycles and reports in 2 sched cycles.

The tables are the ones of the RTL: per port the head, the launch register
with its post, the rule-2 and pause timers, the post queue, and in the loop the
reported and posted counts and the bound of every entry between the last
report and the last post. The loop is one engine that takes a report or a post
at a time (2 and 3 sched cycles here), with reports first. A post is made for
an entry only while fewer than two posted entries wait for a report. There are
no other stalls or bypasses.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Property
     - Check
   * - Decision
     - In every tx cycle the arbiter launches exactly the heads that the launch
       rule launches, computed as a fixed point over the due heads.
   * - Lower bound
     - A posted bound is never later than the launch of its entry, checked as
       an invariant and again when a post arrives after its entry has left.
   * - Reports
     - Reports reach the loop in ring order.
   * - Progress
     - From every state, a state is reachable in which every frame has left.


Results
=======

Both models run with two threads, with rumur's stuttering deadlock check off
because the last state stutters at the time bound. Progress is checked by the
liveness properties instead.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 12 24

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - launch_messages
     - 2,250,217
     - 11,577,585
     - 68 s
     - no error
   * - slip_pipeline
     - 3,471,296
     - 5,351,183
     - 41 s
     - no error


What the models leave out
=========================

- Three and four ports, and several groups. The arbiter rule is per group and
  the models keep one group of two.
- The 100 Mb/s grid. The message model has one grid point per time unit and
  the pipeline model one per tx cycle.
- Watermarks in the pipeline model. Its rings are written before the first
  launch, as they are in steady operation, so no mark is needed.
- Link drop and resets in the pipeline model, and with them the case of a post
  computed for the entry after a dropped one (see decision 9).
- Posts in the message model. The pipeline model covers them.
- The data-retired condition and late data, which only hold a head longer.
- The real engine latency. The RTL loop takes 5 sched cycles for a report and
  11 for a post. The pipeline model uses 2 and 3 with frames of 5 to 7 tx
  cycles. Its report round trip is then longer than a frame, where in the
  hardware it is about 300 ns against 704 ns for a minimum frame, so the model
  is the harder case for posts arriving in time.
- The bit-level skew inside a Gray pointer. A pointer copy jumps to the
  writer's value in one step.
- Skew between the epoch, up and acknowledge bits of one side. They cross
  together, and a reset lasts until the partner has seen it, which stands for
  the 1.28 us minimum reset.
- Watermarks driven by time (now + H). Marks here come only from ring writes,
  and a stream that has ended publishes infinity.
- The ring index wrap at 512. Indexes are counts within an epoch.


Decisions
=========

Writing the models needed the following choices. They are part of the
specification.

1. A watermark bounds only the frames a port has not yet made visible. For
   port q the block key is the key of q's second frame when q is a candidate
   and that frame is visible. When q is a candidate with only its head
   visible it is the larger of (watermark_q, 0) and (s, k + 1) of the head.
   When q is not a candidate it is the key of the head, or (watermark_q, 0)
   when no head is visible. The form with the smaller of the watermark and the
   frame key lets a stale watermark hold a candidate back while a peer passes
   it (counterexample ``group_stale_mark_candidate``).
2. tx applies a watermark only once its copy of the write pointer has reached
   the watermark's index. The newest mark overwrites one still waiting to
   cross, and a mark never decreases within an epoch.
3. After a clear, tx holds each port's watermark at 0 until the first mark
   arrives, and sched sends a mark for index 0 whenever its side comes up.
4. A reader must stop before it can see a partner's reset pointer. The
   partner's up must fall at the reader before the pointer moves, or the
   pointer must be cleared only at the release of the reset
   (counterexample ``reset_sched_stale_pointer``). The current xdom_link
   clears the copy of the partner's up asynchronously, which meets this.
5. A side's acknowledge must reach the partner after its cleared pointers.
   Otherwise the partner comes up on a stale pointer for a cycle
   (counterexample ``reset_tx_ack_before_pointer``). The current xdom_link
   sends the acknowledge two cycles after the clear and raises up only after
   three cycles of a matching acknowledge.
6. When the report FIFO has no room for all reports of a cycle, the arbiter
   holds the whole group for that cycle, so that equal keys still leave
   together.
7. Reports return in ring order per port. A report for an entry that the
   loop has not posted yet advances the post pointer past it, and the entry
   is never posted.
8. A launch does not need a post. A post applies only to the launch
   register holding its ring index, and a post for an index that has left is
   discarded. The loop posts an entry only while fewer than two posted
   entries of its port wait for a report.
9. The bound of a post assumes that the entries before it are sent. After a
   dropped entry, the posts of the next two entries can be later than the
   rule. The launch register ignores posts while any port of its group is
   down or dropping, and for the two entries after a dropped one. The models
   do not cover this decision.
10. The loop takes peer bounds only from peer frames with a smaller s. The k
    of a key is not kept in the loop, and a peer frame with equal s and a
    larger k would otherwise raise the bound above the rule.
11. The slip loop clears its tables for a port when that port's ring is
    cleared, which needs the ``ring_clear`` input (the sched-side clear of the
    ring's link). Without it, the loop's ring indexes run on after a tx reset
    while the ring restarts at 0.
12. The slip statistics count sent frames only. Dropped entries are reported
    but take no part in SLIP_MAX, SLIP_SUM, SLIP_COUNT or the histogram.


Counterexamples and testbench scenarios
=======================================

Each counterexample below is a rumur error trace, and each is to become a
top-level or unit testbench scenario under the name given.

group_stale_mark_candidate
--------------------------

From the message model with the watermark term of the earlier block rule.
Port 0 has s = 0, 1 and port 1 has s = 1, 1, one group. Both ports write two
entries and both write pointers cross. The mark of port 1 (index 2, infinity)
crosses and is applied, while the mark of port 0 for index 2 stays behind, so
tx still holds port 0's initial mark of 0. Port 0 sends its s = 0 frame at 0.
At time 2 both heads have key (1, 0) and both are due. Port 1 is blocked by
port 0's mark of 0, while port 0 sees port 1 as a candidate and compares with
its second frame (1, 1). Port 0 leaves alone and port 1's (1, 0) stays.

Scenario: two gigabit ports in one group with frames at s = 1,000, 1,000 on
port 1 and s = 0, 1,000 on port 0. The testbench delays the watermark crossing
of port 0 (a hold on the watermark FIFO's read side) for 200 ns after the ring
pointer has crossed. Both frames at s = 1,000 must leave in the same cycle.

mark_before_index
-----------------

From the message model with the planted bug of a watermark applied before its
index. Port 0 writes its frames at s = 0 and 1, and the mark (index 2, s = 3)
reaches tx while tx still sees port 0's write pointer at 0. Port 1 writes its
s = 1 frame, which crosses. At time 1 port 1 sees port 0's mark of 3, takes
port 0 as empty and sends s = 1 while port 0's s = 0 frame has not crossed.

Scenario: two ports in one group. The testbench holds the ring pointer
crossing of port 0 (the Gray pointer copy on the tx side) for 300 ns while the
watermark crosses. Port 1's frame with the larger s must not leave before
port 0's frame.

reset_sched_stale_pointer
-------------------------

From the message model with pointers cleared at the assertion of a reset.
Both ports write one entry each, and port 0's entry leaves. A sched reset
clears the write pointers. tx copies port 0's write pointer of 0 while its
copy of sched's up is still set, sees three entries between read pointer 1 and
write pointer 0, and reads slot 1, which holds no entry.

Scenario (``reset_sched`` variant): sched soft reset in mid-traffic with a
testbench hook that delays the tx copy of the sched up bit by one cycle
against the pointer copy. No frame may be sent between the reset and the end
of the handshake, and the first frame after it must be the first frame
written after it.

reset_tx_ack_before_pointer
---------------------------

From the message model with the acknowledge sent together with the clear.
Port 0 writes one entry. A tx reset and release follow, and tx clears its
side. Before sched has cleared, tx copies sched's stale write pointer 1.
Sched then clears its pointers and acknowledges in one step. tx sees the
acknowledge, comes up and reads slot 0, which holds no entry.

Scenario (``reset_tx`` variant): tx soft reset while port 0 has entries in its
ring, with a testbench hook that delays the tx copy of the write pointer by one
cycle against the acknowledge. The ring must come back empty, and no entry
written before the reset may leave.

Note that Verilator models no synchronizer skew, so the two reset scenarios
need the named hooks to force the skew. Without them they pass on any design.

post_index_off_by_one
---------------------

From the pipeline model with the planted bug of a post matched one ring index
early. Both ports have their first frame at s = 0, and a pause holds port 1
for 4 cycles, so both first frames leave together at 4. Port 0's second post
(bound 5) arrives after its first frame has left, is taken for that frame, and
its bound is later than that frame's launch.

Scenario: unit test of the launch register with two posts queued for entries
n and n + 1 while entry n - 1 is in the register. The register must take
neither, and must take post n when entry n arrives.
