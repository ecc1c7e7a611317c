======================
Launch-order protocol
======================

Frames leave in group order because three units agree on a small protocol. The
scheduler (sched, 85 MHz) writes departures into each port's ring and publishes
a watermark with the ring index it belongs to. The slip loop (sched) posts a
launch lower bound for each port's next two unlaunched entries. The launch
arbiter (tx, 125 MHz) decides every cycle which ring heads leave and sends a
launch report for each entry it sends and for each entry or run of entries it
drops. Every crossing between the two
domains carries the xdom_link reset handshake, so a reset of either side clears
both. The launch rule itself is in :doc:`specification`.

We checked this protocol with two Murphi models before the tx and slip-loop RTL
was written. The launch planner, which keeps the arbiter's decision inside one
region, has two models of its own, written before its RTL and described in
`Planner message model`_ and `Planner pipeline model`_. A third, described in
`Planner drop model`_, follows the planner as built through link drops, end
markers and rejoins. ``make -C formal/murphi model`` builds and runs all five
and fails unless each ends with no error. ``make -C formal/murphi planted`` runs the rejected variants
and the planted bugs of both protocols and fails unless each of them ends with
an error trace.


Message model
=============

``formal/murphi/launch_messages.m`` has two ports in one group with ring depth
2. Port 0 carries frames at s = 0, 1 and 3 and port 1 frames at s = 1 and 1,
so there are equal keys across the ports, a k of 1 and a ring that wraps. A
frame lasts 2 time units with its gap, and the lookahead is 1. Time saturates
at 4, which is past every s, and the timers keep running there, so every run
can finish. The sched side writes the ring, sends marks and takes reports. The
tx side syncs the write pointer, takes and applies marks, runs the arbiter and
sends reports. Each port has a report queue of one, and the sched side takes
from either port's queue, so a port often has no room while its peer does.
Each pointer copy, mark and side of the handshake crosses in a step of its
own, so every ordering of the crossings is explored.

Each run has one event, chosen at the start: a pause on port 1, a link drop
and rejoin on port 0, a sched reset or a tx reset. That keeps the state count a
sum over the events instead of a product. A drop whose port has a drop report
at the tail of the report queue, with another report ahead of it, joins that
report's run instead of taking a place of its own, and the sched side counts
every entry of a run as reported.

The model checks these properties.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Property
     - Check
   * - Group order
     - When a frame leaves, every frame with a smaller or equal key of a peer
       that is not down has left in this cycle or before, or was dropped or
       flushed, or is one that its peer will drop. Those are the entries with
       s before the end of the peer's last down spell, and the entries that a
       dropping peer drops before its next first of set that has not waited.
       No frame leaves after a peer frame with an equal or larger key has left
       in an earlier cycle.
   * - Ring ownership
     - The writer never writes a slot that holds an unlaunched entry, and the
       reader never reads or consumes a slot that holds no committed entry.
   * - Data
     - The entry launched is the entry committed in that slot, and no entry
       leaves twice.
   * - Messages
     - A report must be for the oldest unreported entry of its port, and a run
       must end at an entry that has been written. A watermark never moves
       backwards within an epoch. Anything else is an error.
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
liveness properties instead. The figures below come from ``make model`` on
6aba9e6, whose message model has a report queue for each port.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 12 24

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - launch_messages
     - 3,095,853
     - 16,851,204
     - 67 s
     - no error
   * - slip_pipeline
     - 3,471,296
     - 5,351,183
     - 22 s
     - no error


What the models leave out
=========================

- Three and four ports, and several groups. The arbiter rule is per group and
  the models keep one group of two.
- End markers and more than one stream on a port in the message model. The
  planner drop model has them.
- The 100 Mb/s grid. The message model has one grid point per time unit and
  the pipeline model one per tx cycle.
- Watermarks in the pipeline model. Its rings are written before the first
  launch, as they are in steady operation, so no mark is needed.
- Link drop and resets in the pipeline model, and with them the case of a post
  computed for the entry after a dropped one (see decision 9).
- Posts in the message model. The pipeline model covers them.
- Runs of drops outside the message model. The message model forms runs at
  the tail of its report queue and checks that each covers its entries once.
  The slip loop's take-back of posts at a run, the rule of three queued
  reports and the epoch condition are covered only by the slip and tx unit
  testbenches, and the pipeline model has no drops.
- The length of the drop lead. The planner drop model makes a certain drop due
  as soon as it reaches the copy, which the lead of 2,600 cycles gives for
  every entry a port can hold.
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
- Watermarks driven by time (now + H), and with them time-base loads, which
  restart the marks (decision 2) and clear the posts and last reports of the old
  time base (`Time-base loads`_). Marks here come only from ring writes, and a
  stream that has ended publishes infinity.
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
   cross, and a mark never decreases within an epoch. A time-base load
   starts the marks again from 0 on both sides, and the planner drops every
   mark made before the scheduler saw the load (see `Time-base loads`_).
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
6. A port sends or drops its head only while its own report queue has room.
   A port without room is no candidate, so its head stays in place and bounds
   its peers as any head that is not due, at its own key or, when it will be
   dropped, by the entry behind it. Frames with equal keys still leave
   together, and a peer whose key no entry of the port bounds does not wait
   for that room.
   The room must be part of the candidate test. Taken after the block keys,
   it lets a peer pass a head that then stays (planted constant
   ``PLANT_ROOM_AFTER_BLOCK``).
7. Reports return in ring order per port. A report for an entry that the
   loop has not posted yet advances the post pointer past it, and the entry
   is never posted. A report of a drop can carry a run, the count of further
   dropped entries behind it in ring order, up to 7. The loop moves its FIFO
   head past the whole run and takes back the port's posts beyond the first,
   which it then posts again from behind the run, so every ring index is
   covered by exactly one report. A drop joins a run only while at least
   three reports are queued in its port, so that the turn never takes the
   report it changes in the same cycle, and never after a step of the group
   epoch, so that a run carries the epoch of each of its drops and the wrap
   argument of `Epochs and posts`_ holds for runs as for single reports. Runs
   keep the report path from pacing the drops (specification, Link down and
   rejoin). The planted constant ``PLANT_RUN_COUNTED_ONCE`` of the message
   model counts a run as one entry and is caught as an unexpected report.
8. A launch does not need a post. A post applies only to the launch
   register holding its ring index, and a post for an index that has left is
   discarded. The loop posts an entry only while fewer than two posted
   entries of its port wait for a report.
9. The bound of a post assumes that the entries before it are sent. After a
   dropped entry, the posts of the next two entries can be later than the
   rule. The launch register ignores posts while any port of its group is
   down or dropping, and for the two entries after a dropped one. The first
   dropped report after a sent one makes the loop take back and post again
   every entry of the group still waiting for its report, and until the port
   reports a sent frame its entries count neither as its previous frame nor as
   a peer. The models do not cover this decision.
10. The loop takes peer bounds only from peer frames with a smaller s. The k
    of a key is not kept in the loop, and a peer frame with equal s and a
    larger k would otherwise raise the bound above the rule.
11. The slip loop clears its tables for a port when that port's ring is
    cleared, which needs the ``ring_clear`` input (the sched-side clear of the
    ring's link). Without it, the loop's ring indexes run on after a tx reset
    while the ring restarts at 0. The entries it snooped and had no report
    for are kept and walked, and the new session's ring index 0 is the next
    FIFO slot behind them. The loop snoops every write the scheduler sends,
    also one sent as the session goes down, which never reaches the ring.
12. The slip statistics count sent frames only. Dropped entries are reported
    but take no part in SLIP_MAX, SLIP_SUM, SLIP_COUNT or the histogram.
13. A dropping port takes part in rule 4 with the frames it sends. Its head
    that will be dropped is passed over, and its block key is taken as for a
    candidate, from the second frame or the watermark. Exempting the whole
    port while it is dropping lets a peer leave before a first-of-set frame
    with a smaller key that the port sends (planted constant
    ``PLANT_DROPPING_EXEMPT``).
14. An end marker (see the specification, Stopping a stream) takes a ring
    index and comes back as a report in ring order like any entry, flagged as
    a marker, and never as part of a run. Every ring index thus still has
    exactly one report, which is the order the message model checks, and the models need no marker of their
    own. The loop posts nothing past a marker at its FIFO head until that
    report has taken it out, so the posted entries of a port always have
    consecutive ring indexes, as the two post slots by index parity and the
    rewind by the posted count assume. A posted bound can only get later than
    the rule through a report, and a marker's report changes neither the
    loop's bounds nor its statistics, its dropping state or the epoch it
    writes into posts. The planner counts a marker's leave neither as a leave
    nor as a report for the group epoch, and a marker sets no skip of posts in
    its group, so the wrap argument of `Epochs and posts`_ holds unchanged.
15. An entry whose port was down at any time between its s and its leave is
    dropped, even as a first of set, and its stream stays dropping (see the
    specification, Link down and rejoin). Without that drop the message model
    sends port 0's frame at s = 0 after port 1's frame at s = 1, which left
    while port 0 was down. Port 0's entry crossed only after its link had come
    back, and as a first of set it ended the dropping state (planted constant
    ``PLANT_WAITED_SENT``).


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


Launch planner
==============

The launch planner replaces the arbiter's reach across the die. The arbiter
itself is unchanged, but it now sits in one block, ``tx_planner`` at the
bottom centre, beside a copy of every port's launch state (``tx_plan_port``).
Each copy holds the port's head queue of four entries and its entry FIFO of
eight, the end of the last frame it decided, the pause end, the link, sweep and
dropping state, the seen-stream set, the posts and the watermark. The copy is
updated from the planner's own decisions in the cycle they are made, so the
arbiter's single-cycle loop never leaves the block. What stays in the port
region (``tx_port``) is the ring, its reads and sizing, the refill DMA, the
transmit buffer, the MAC and a time copy.

The arbiter decides the launches of cycle T in cycle T - 7 and each decision
names T. The decision reaches the port three registers later, and the port
starts its MAC when its own copy of the time base reaches T, so frames decided
for one cycle leave in that cycle on every port whatever the length of each
port's link.

For example, frames with s = 1,000 on ports 0 and 3 of one gigabit group are
decided in the cycle whose time base reads 944. The launch registers hold
them at 952, both ports take them into their hold registers at 984, both MACs
start at 992, and both frames leave at 1,000 and are stamped 1,000.

The launch rule is unchanged, and so are the departures it gives. What changes
is the point at which a pause or link event starts to count, described under
`Events inside the lead`_.

Links and their depth
---------------------

Every link between the planner and a port is three registers, the sender's
own, one midway and one at the receiver, all on tx, with no logic between them.
``tx_top`` takes a parameter that gives any port one more stage in both
directions and on its time link, for a port region that needs it after
placement. The lead of 7 cycles has one cycle of slack for that stage.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Link
     - Registers
     - Carries
   * - port to planner
     - 3 (4)
     - sized entries with their credits taken, the watermark, restart
       request, link state, retired lines and pause requests
   * - planner to port
     - 3 (4)
     - decisions (launch or drop, the low 8 bits of T), which are also the
       entry credits, and the planner's restart
   * - time base to port
     - 3 (4)
     - the time copy's load and the tick it loads

The lead of 7 cycles is one cycle from the arbiter to its launch register,
one to the planner's decision register, two more to the port's register, one
into the port's hold register, one of slack and the MAC's start cycle.
A MAC holds one launch at a time, which is enough while the lead is shorter
than a minimum frame with its gap (84 cycles at 1000 Mb/s). A drop is not held.
In the cycle it reaches the port it moves the buffer pointer past the dropped
frame and frees its units, behind those of a frame on the wire, and it writes
the hold registers without marking them full. A drop that arrived in the cycle
before a held launch starts would hide that launch from the start compare, and
only the spacing of leaves keeps that from happening. A launch for cycle T
reaches the port at T - 24 ns and starts the MAC at T - 8, while a drop, which
leaves the planner a cycle earlier against the cycle it names, reaches the port
32 ns before that cycle. A drop decided for T - 24 or earlier, the closest
before a launch for T, therefore arrives by T - 56, and one for T + 32 or later,
the closest after, arrives at T or later, when the MAC has taken the launch. For
example, a drop for 1,000 and a launch for 1,024 reach port 0 at 968 and 1,000,
and the MAC starts at 1,016. The extra link stage delays both by a cycle alike.

The port reads an entry for the planner only with a credit. It starts with
eight, one for each place of the planner's FIFO, and gets one back with every
decision, so no entry ever waits on the planner. Posts cross from the slip loop
into a dual-clock FIFO beside the planner, and reports leave the planner
through another to the slip loop, as before.

Time copies
-----------

Each port's time copy is a counter without a reset. The time base sends it its
tick in the first cycle in which the count steps after a load, that is after
power-up, PLL lock and every time set, and the copy adds the link's depth and
one more. The copy therefore reads one cycle ahead of the time base, the MAC
starts when it equals T, and the stamp is the copy's value. A tx soft reset
does not touch it. Without the added depth a copy would read 3 cycles late, a
frame named for 1,000,000 would leave at 1,000,024 and be stamped 1,000,000.

Inputs of the planner
---------------------

Entries, retired lines, pause requests, link state and watermarks reach the
planner 3 cycles after the port's register. An entry is read from the ring
long before its launch, because the heap runs up to H = 100 us ahead. Retired
lines that arrive late can only hold a frame longer, which counts as late data.
A watermark is applied once every entry that arrived before it has reached the
head queue. It travels in the same words as the entries, so it never passes an
entry loaded before it. None of these inputs can reorder a frame.

Time-base loads
---------------

A watermark bounds a port by the time base it was computed from, so a load of
the time base, backwards in particular, makes every mark from before it wrong.
TIME_CTRL loads only while no entry is in flight, so at a load the rings and
the planner's queues are empty and no mark waits for an entry. Three things
cross for a load:

- the load itself, which reaches the planner's copies in the tx cycle it
  happens, because they sit beside the time base,
- time valid, low in tx for the 66 cycles after the load and seen low by the
  scheduler for about 45 of its own cycles through its synchronizer,
- a 3-bit Gray count of loads, kept beside the time base and taken by the
  scheduler through a level synchronizer of its own.

The planner sets every port's watermark to 0 in the cycle of the load, and
drops a mark still waiting for its pushes. The scheduler takes every port's
last value as 0 while it sees time valid low, sends a mark of 0 at each of the
port's turns from the second invalid cycle, and takes the count of loads as the
tag of its marks in the same cycles. The tag then stays fixed while time valid
is high. Its first mark once time valid is high again is the new smaller of the
top and now + H. Every mark carries its tag through the ring's mark FIFO, the
ring and the port, and the planner takes a mark only if the tag equals the
count of its own latest load.

A mark that the scheduler made before it saw the load therefore carries an
older count, and it is dropped wherever it still is when it reaches the
planner: in the crossing FIFO, in the ring's mark register, from which the
port sends it again after a restart, or in the link. A mark made with a time
base that had not yet jumped cannot carry the new count, because the scheduler
takes the count only while time valid is low, and the count settles within 3
of its cycles of the load. The count wraps after 8 loads. Within about 300 ns
of a load the zeros have replaced every older mark on the tx side, and 8 loads
take 8 TIME_CTRL writes of at least 133 ns each at the bridge, so a wrapped
count never meets an old mark. A go or a table sweep can hold the zeros back,
but TIME_CTRL is refused while either runs.

For example, a replay runs after a load to 0x1000_0000_0000 ns, and every
port's watermark is about 17,592,186,449,320 when it ends, the now + H of that
replay. The time base is then loaded back to 0x1_0000_0000 (4,294,967,296 ns).
WATERMARK reads 0 for about 530 ns and then follows now + H from about
4,295,067,296. Once a go has inserted port 0's first entry at 4,295,176,880,
port 0's watermark is at most that s, and the marks of the first replay never
bound the port again.

Posts carry times as well, and two rules keep the old ones out. The slip loop
forgets every port's last launch report while it sees time valid low, so its
first post after a load is made from the entry's own s and the bounds of
entries written since. The planner empties both post slots of every port and
drops each post it pops while its own time valid is low. No entry is in flight
at a load, so the posts dropped this way are ones that arrived after their
entry had left. Such a post waits in its slot until a post of the same parity
replaces it, and after a load backwards its old time would hold the next entry
that takes its ring index. The order of posts and reports does not change.

Events inside the lead
----------------------

A port reads a pause request from its crossing FIFO, or takes a change of its
in-band link state, in tx cycle t. The planner takes the pause at t + 6 and the
link change at t + 5, and each counts for the decisions it makes from then on,
that is for launch cycles from t + 13 and t + 12. That is 6 and 7 cycles later
than with the arbiter alone. The link change waits one cycle more than it needs,
so that the planner knows two cycles ahead whether the port is still down. The testbench records the cycle in which the planner
takes the event plus the lead, and the Python model takes the event there, so
its departures stay valid.

- A pause starts at the end of the last frame already decided or at the first
  undecided launch cycle, whichever is later, and lasts quanta x 512 bit times
  from there. A frame decided earlier leaves as the frame in progress. A pause
  of zero quanta ends the pause at that point.
- A link drop makes the port's entries dropped from that cycle on, and its
  peers stop waiting for it in the same cycle, posts included. A frame decided
  earlier still leaves and is counted as sent. A link coming up makes the port
  dropping, as before.
- A tx reset resets the planner and the ports together, so a decided frame is
  lost with the frame on the wire. The time copies keep counting. The
  seen-stream set and its counts live through the reset, and the port is down
  until the bitmap sweep after it has ended, so every stream of the set counts
  as dropping. The ends that the reset cleared from the ring come back as
  markers ahead of the new entries (see the specification, Link down and
  rejoin).

The planner's part of the pause response is the 13 cycles (104 ns) from the
FIFO read, within the 64 byte times of the specification.

Flush and restart
-----------------

A sched or mem flush, or a ring link that is down, makes the port ask the
planner for a restart and stop reading its ring. The planner empties its copy
when the request arrives and stays in restart for at least 24 cycles, which
covers the port's load pipeline and both links, so every entry the port sent
before the request is dropped on arrival. The restart goes back to the port
behind every decision made before it. The port sends each of those decisions
first, a launch in its named cycle, and restarts only then. It keeps the
restart until its MAC has finished the frame on the wire, because a refill
after the restart would write over that frame's units.

A decision therefore never meets an emptied buffer, and no decision is
discarded on the way. Every decided frame leaves with its data and keeps its
report. Only a decision that the arbiter makes in the cycle in which the
planner's restart begins is dropped at the planner, with no frame, count,
report or end of frame, because the restart clears it at the next edge and
its head is gone. The seen-stream set is forgotten after a flush longer than 4
cycles, as before, and the planner restarts while it is forgotten.

This replaces the flush epoch of the specified planner. An epoch would discard
the decisions in flight and their reports. Holding the port's restart until
they are sent keeps them, and keeps the order of the reports without an epoch.

A sched reset clears the report crossing, and with it the slip loop and its
statistics. While the crossing is down, the planner's report queues empty
without writing it, so the reports of frames decided before the reset are
dropped there and none reaches the loop after it. The crossing stays down for
the whole reset and the handshake after it, at least 1.28 us, and the queues
drain within about 35 cycles, as the turn takes one of a port's 8 reports
every 4 cycles. No report is made meanwhile, because the ring
links are down too and keep every port in restart, and the rings stay empty
until the scheduler's table sweep after the reset has ended. After a tx reset
the report crossing and the ring links come up within a few cycles of each
other, and the first report follows the write, load and decision of an entry
written after the ring is up, more than 20 cycles later, so no report of a
dropped entry is lost there. A mem flush leaves the crossing up, and the loop takes the reports
of frames decided before it. A mem reset does not clear the statistics, so they
count those frames as before the flush.

Epochs and posts
----------------

The ring writes and ring credits carry the link epoch of the sched side, as in
the registered links before the planner. The planner has no flush epoch (see
above), but every port's copy keeps a group epoch of 5 bits, and posts carry
it. The epoch steps in the cycle after any port of the group has one of these
events:

- a link change, that is a drop, or the link up again after the bitmap sweep,
- the end of the port's dropping state,
- the start of a restart,
- a pause request of zero quanta, or one that arrives while a pause runs or is
  being taken, since either can end or shorten it.

A pause request that finds no pause running only holds frames longer, so it
leaves the epoch alone. The pause term is taken from the port's link word, one
cycle before the planner takes the pause, so the epoch has stepped by the
first decision that the shorter pause can release.

Each port's copy steps its own count from the events of its group, and the
ports of a group need not agree, because the slip loop learns a port's epoch
only from that port's reports. Every launch report carries the port's epoch at
the leave. The loop keeps the epoch of each port's last report, zero after a
reset or a ring clear, and writes it into every post of that port. A tx reset
sets every count back to 0, together with the loop's clear. A sched or mem
flush leaves the counts running, and the restart steps them.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Post field
     - Bits
     - Meaning
   * - ``ring_index``
     - 9
     - ring index of the entry the post is for
   * - ``posted_time``
     - 64
     - lower bound of the entry's launch, in ns, on the port's grid
   * - ``epoch``
     - 5
     - group epoch of the port's last report before the post was made

The planner uses a post only while it is current. A post is current when it
arrives with the port's epoch and the port has reported in that epoch, and it
stays current until the next step, which empties both post slots. After a step
no post of the port can be current until its next leave has reported the new
epoch, so the head ignores its post from the cycle after the step. On top of
this, the head ignores its post while any port of the group is down or
dropping, and for the two leaves after a dropped entry, as before. A peer that
goes down counts in the cycle its clear does, so a post made before a link drop
never holds the head.

For example, in ``planner_stale_post_zero_quanta`` a post of 451,200 is held on
port 0's first frame from 410,000, current in its epoch. Port 1's zero-quanta
pause at 420,000 steps group 0's epoch, port 0's head ignores the post from the
cycle in which that pause releases it, and both first frames leave together at
420,176.

The count wraps at 32. A post held in a slot never meets a wrap, because every
step empties the slots. A post in flight is compared as it arrives, and it would
be taken wrongly if the port's count had advanced a multiple of 32 times since
the report whose epoch it carries. A port that has nothing to send for a while
can see any number of group events between two of its leaves, so the count
advances only at the first step after each leave of the port, or at a step in
the cycle of a leave. Later steps before the next leave need no advance,
because every post is stale already and none can carry the new epoch until the
leave reports it. The epochs of two consecutive reports of a port are then at
most one apart.

The loop writes into a post the epoch of the last report it has taken for the
port. When the post arrives it is therefore at most as many advances old as the
port has made leaves from that report's own on, because the advance that the
report's leave allows can come after the report was made. Each of the later
leaves is a report still on its way to the loop, or one the loop took while the
post crossed. The port leaves only while its report queue has room, however
closely its leaves follow each other, so the reports on their way are at most
those the path holds: 8 in the port's queue, 3 in the collecting queue and 16 in
the crossing FIFO. A post crosses in about 52 ns, less than the 58.8 ns the loop
takes for a report, so the loop takes at most one more meanwhile. A post is
thus at most 1 + 27 + 1 = 29 advances old, and the wrap cannot be reached.

``epoch_wrap_idle_port`` is the case that showed the wrap while every step
advanced the count. Port 0 sends one 60-byte frame about every 100 us, and
between two of its frames port 1, in its group, takes 32 pause frames of zero
quanta, which step the epoch 32 times in 18.4 us. The loop posts port 0's next
entry when the scheduler writes it, one lookahead before its s, and the gaps
are swept so that this happens at different points around the leave of the
frame before. For five of the 25 gaps (ring indexes 9 to 13) the post was made
shortly before that leave, carried the epoch of the leave before, 32 steps
old, reached the planner after the leave and was taken as current. Its bound
was still right, because port 1 sends nothing, but a post made from a peer's
stale state could have held its frame past the rule in the same way. With the
count advancing once between leaves the scenario passes, and its posts arrive
at most one advance old.

Wrap check
~~~~~~~~~~

Every top-level scenario checks the wrap in ``tb/top/tb_top.sv``. The
testbench counts each port's epoch advances without a wrap and tags each report
with the count at its leave. When the loop takes a report, its tag goes with
every later post of that port, and after a reset or a ring clear the loop's
posts carry the count of the port's last tx reset, which is where their epoch
of 0 belongs. A post that reaches the planner while the port has reported in
its epoch must be fewer than 32 advances old, or the run fails. The testbench also
fails the run if its counts disagree with the epoch registers of the port or
the loop in any cycle, or if a report or post reaches the loop or the planner
without a tag, so the check cannot go quiet. A copy of the loop that never
takes a report's epoch fails ``smoke`` this way at the first report, although
every departure still matches the model. For each port it prints the oldest
post on arrival and the longest times from a leave to the loop and from a post
write to the planner. The planner's and the loop's epoch registers do not
survive synthesis, so the netlist build leaves the check out.

On 2390139 (RTL of 9b85775) every other scenario of ``tb/top/run.sh all``
passes it, 77 in all. Every post that arrived after its port had reported in
its epoch carried that epoch, and the oldest post on arrival was 3 steps old
(``config_change_drain``), ahead of the port's next leave. Reports reached the
loop within 298 ns of their leave, except in ``planner_decision_after_flush``
and ``review_sched_flush_lead``, where reports waited 5.7 us across a sched
flush while the loop cleared, and every post reached the planner 52 ns after
the loop wrote it.

Planner message model
---------------------

``formal/murphi/planner_messages.m`` follows one port's entries from the
scheduler through the ring, the planner's copy and the decision link to the
MAC, with the launch reports back to the slip loop and one post per entry.
There are 4 frames, a ring of 2, a copy of 2 and a link stage for every
register of each link, two each here. Every word takes one step for each
stage, and the ring, copy and report credits go back through links of their
own, so every ordering of the crossings is explored. Each run has one
one-sided reset, of sched or of tx, chosen at the start.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Property
     - Check
   * - Ring ownership
     - The ring write never lands on an unread entry, and tx never reads a
       slot that holds none.
   * - Credits
     - No credit return raises a count above its depth, and the planner never
       receives an entry beyond its copy.
   * - Flush
     - A MAC never starts a frame whose buffer was flushed.
   * - Messages
     - Entries reach the planner and reports reach the slip loop in ring
       order, and a post is applied only to the entry it was made for.
   * - Progress
     - Both sides come up again, and every frame is sent or lost to the reset.

Planner pipeline model
----------------------

``formal/murphi/planner_pipeline.m`` runs the planner cycle by cycle with two
gigabit ports of one group and two frames each. The start state picks each
port's first s (10, 11 or 12 cycles) and whether its second frame follows 4
cycles later or has the same s. It also picks the event script of port 1: none,
one pause, a pause and then a pause of zero quanta, or a link drop, each logged
in any cycle up to 12. Frames take 3 cycles on the wire and 4 with the gap, and
a pause 5 cycles. A drop holds the port's next leave for 3 cycles and a launch
for 4, and a port that is down drops its head at s, whatever the gap and a
pause. The lead, the event link and the links of port 0 have their
real depths of 6 and 3 cycles, and port 1's decision and time links are 2
cycles deep so that the two copies load through links of unequal depth.

The planner's tables are its copy (head index, gap end, end of the last
decided frame, pause end and link state of each port), the group epoch and one
held post per port. A second copy runs the same decision without posts. The
slip loop is abstract: at any time it may post a port's next entry with the
launch that rule gives if nothing else happens, tagged with the current group
epoch, and the post reaches the planner 2 cycles later. There are no stalls or
bypasses beyond these.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Property
     - Check
   * - Decision
     - In every cycle the planner launches exactly the heads that the launch
       rule launches, computed as a fixed point over every unlaunched frame.
   * - Posts
     - A post never holds a frame that the rule launches.
   * - Named cycle
     - Every decision reaches its MAC before its launch cycle, and the MAC
       starts it in that cycle by the time base.
   * - Progress
     - At the end of the run every frame has been decided and started.

Planner drop model
------------------

``formal/murphi/planner_drops.m`` runs the planner's decision for two ports
of one group, one tx cycle at a time, with what each port's copy keeps for
its drops: the heads, the link state, the end of the last down spell, the
seen-stream set, the bitmap of dropping streams and the count of seen streams
whose bit is set. Port 0 carries a cyclic set A
and a span B, with entries of A, B, A, B and A at s = 0, 1, 1, 2 and 3. The start state picks one of five
scripts: no stop, B stopped at its first or at its final entry, A stopped
before its last pass, or a stop-all before the fourth entry. A stop puts the
stream's end marker in place of that entry. The stop-all puts a port marker in
its place and arms B again behind it as a span of two entries at s = 3 and 4,
in place of A's last pass. Port 1 carries single-entry passes at s = 1 and
2.

Port 0 can lose its link twice and be paused once, and port 1 can lose its
link once, each at any time. A link drop sets every bit of the port's bitmap,
as the sweep does. A run can instead have one tx reset, in place of the pause,
of port 0's second link drop and of a link drop of port 1 after the reset,
and only while port 1's copy holds no entry. The reset takes both ports down,
as the sweep after it does, and clears port 0's copy and any of its entries
that can already be in its ring. The entry of port 0 before them may have left
with its report cut off, and behind the stop-all so may the two before them,
the port marker and B's first entry of its new run. The ends among these lost
entries (a final entry, a stream marker or the port marker) come back as
markers, in ring order and ahead of the port's new entries, and so does a join
marker for each first of set that is its stream's latest with no end and no
port marker behind it. Each reaches the copy at any time. A port marker written
again after the one it stands for has left is ignored, as its number shows. A
join marker puts a stream outside the seen set into it dropping and leaves one
in the set as it is. An entry that is not first of set, of a stream outside
the seen set, is dropped and puts its stream in the set dropping. Each entry reaches
the copy at any time from one time unit before its s, and the watermark is the s of the first entry that has not. A
lower watermark only holds peers longer, so this is the hardest case for the
order. A sent frame takes 2 time units with its gap and a pause 2, and time
saturates at 4, which is past every s. An entry whose drop nothing can undo is
due three time units before its s, whatever the gap and a pause, as the planner
drops it ahead of s by more than a frame (specification, Link down and rejoin),
so in effect it is due as soon as it reaches the copy. A waited entry
counts as such once its port is up, and an entry of a port that is down from
its s on is due at once, as any return comes after its s.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Property
     - Check
   * - Group order
     - No frame leaves after a peer frame with an equal or larger key has left
       in an earlier cycle.
   * - Markers
     - No end marker is sent.
   * - Drops
     - A port that has never been down drops no entry.
   * - Rejoin
     - A port counts as dropping exactly while a stream of its seen set has
       its bit set. Once every entry and every marker written again has left,
       the port has rejoined and its seen set is empty.
   * - Streams under way at a tx reset
     - No such stream sends an entry that is not first of set before its next
       first of set is sent or its end leaves. Each is in the set with its bit
       set from the reset on if its run had begun leaving before the reset,
       and every one is once the last marker written again has left, which
       is before any new entry of the port leaves.
   * - Progress
     - From every state, a state is reachable in which every entry and every
       marker written again has left.

Planner results
---------------

The planner models run with two threads and rumur's stuttering deadlock
check off, as the arbiter's models do. The figures are recorded in
``runs/murphi.md``.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 12 24

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - planner_messages
     - 5,833,370
     - 30,401,674
     - 75 s
     - no error
   * - planner_pipeline
     - 8,809,828
     - 15,746,797
     - 87 s
     - no error
   * - planner_drops
     - 6,269,785
     - 20,120,494
     - 210 s
     - no error

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Planted bug
     - Change
     - Error trace ends with
   * - planner_messages-plant-old-credit
     - credit returns of an older epoch are counted
     - ring credit returned beyond the ring depth
   * - planner_messages-plant-decision-survives
     - the MAC ignores the flush epoch
     - MAC starts a frame whose buffer was flushed
   * - planner_messages-plant-old-post
     - posts of an older link epoch are accepted
     - planner applies a post to another entry
   * - planner_pipeline-plant-stale-post
     - the planner ignores the group epoch of a post
     - a post holds a frame that the launch rule launches
   * - planner_pipeline-plant-time-no-depth
     - the time copy is loaded without its link depth
     - decision reaches a MAC still holding one
   * - planner_drops-plant-waited-sent
     - an entry whose port was down after its s is sent
     - frame leaves after a group peer with an equal or larger key
   * - planner_drops-plant-marker-sent
     - an end marker is taken as a frame
     - an end marker is sent as a frame
   * - planner_drops-plant-marker-ranked
     - markers take a rank
     - frame leaves after a group peer with an equal or larger key
   * - planner_drops-plant-marker-blocks-next
     - a passed-over marker with nothing behind it bounds at (s, k + 1)
     - frame leaves after a group peer with an equal or larger key
   * - planner_drops-plant-marker-keeps-dropping
     - a marker leaves its stream counted as dropping
     - a port is dropping only while a stream of its seen set is
   * - planner_drops-plant-marker-stays-seen
     - a marker leaves its stream in the seen set
     - a port has rejoined and its seen set is empty once every entry and
       marker has left
   * - planner_drops-plant-rejoin-at-first
     - the port rejoins at any first of set it sends
     - a port has rejoined only once no stream of its seen set is dropping
   * - planner_drops-plant-end-not-reissued
     - a tx reset writes no lost end again
     - a port has rejoined and its seen set is empty once every entry and
       marker has left
   * - planner_drops-plant-reset-empties-count
     - a tx reset empties the counts
     - a port has rejoined only once no stream of its seen set is dropping
   * - planner_drops-plant-stale-marker-applies
     - a port marker written again empties the set although it had left
     - a stream under way at the tx reset counts as dropping from the reset or
       from the last marker written again
   * - planner_drops-plant-join-not-reissued
     - a tx reset writes no join again
     - the same
   * - planner_drops-plant-join-ends
     - a join is written again as an end marker
     - the same

``planner_drops-plant-stray-sent`` sends an entry that is not first of set, of
a stream outside the seen set. No state of the model reaches that case, because
every stream under way at a tx reset joins the set before a new entry of its
port leaves, so the plant ends without an error, with as many states as the
model itself. ``make planted`` runs it and fails should it ever be caught,
which would mean that the case is reachable again.

With the time copy loaded without its depth, the MAC's copy runs 3 cycles
behind, its first frame is still held when the next decision arrives, and the
run stops there before the late start is checked.

What the planner models leave out
---------------------------------

- More than one port in the message model, and more than two ports or one
  group in the pipeline model. Group order across ports is checked in the
  pipeline model only.
- The real link depths in the message model, which has two stages per link.
  Three sched stages per link, as the table above gives, passed 38 million
  states without ending in five minutes. Two stages already hold two words in
  flight, which is what the credit and flush cases need.
- Report credits in the message model. Its report FIFO holds every frame. Ring
  and copy credits use the same epoch rule.
- Watermarks, data-retired status, late data and the 100 Mb/s grid in both
  models.
- Resets in the pipeline model, and with them a time copy across a tx soft
  reset or a time set. The message model has the resets but no time.
- Link rejoin and the dropping state in the pipeline model. They can only make
  a port hold its peers again, which delays launches and leaves a post a valid
  bound.
- How the slip loop learns the epoch. The pipeline model's loop tags a post
  with the current epoch, while ours tags it with the epoch of the port's last
  report, and the planner also ignores every post of a port that has not
  reported since the last step (`Epochs and posts`_). That rule only ignores
  more posts, and posts only hold frames. The wrap of the 5-bit count is not
  modelled either.
- The slip loop's own arithmetic, which ``slip_pipeline.m`` covers for the
  arbiter. The pipeline model's loop posts the rule's own prediction, which is
  later than the real loop's bound and the harder case for a stale post.
- Frames as long as real ones. Frames of 4 cycles with the gap are shorter
  than the lead, so two decisions of one port can be in flight at once.
- The pipelining of the decision in the drop model, which decides from the
  state of the cycle. The arbiter's registered inputs, the head versions, the
  3 and 5 cycles before a new head shows and the spacing of leaves after a
  drop are not in it. A head that the arbiter does not see yet stays in place
  and only holds its peers.
- Posts, restarts and flushes in the drop model, and with them the forgetting
  of the seen set and the epoch steps of a rejoin. Its tx reset comes at most
  once in a run, never in a run with a pause or in the script where the span
  is stopped at its first entry, never after port 0's link has returned from
  a drop, and only while port 1's copy holds no entry, so port 1 loses no
  entry and has nothing written again. At most two entries that left before
  the reset have their items written again, and only B is armed again, behind
  the port marker, so a stream marker written again never meets a stream that
  started anew, and the port markers carry one number. The join markers come
  from the walk's rule as the slip loop applies it, and the model does not
  check the table and the stops behind it, which the slip loop's unit
  testbench does.
- A second port marker, and with it the bank clear behind a port marker and
  the wrap of the numbers. The DROPPED count is not kept.

Planner decisions
-----------------

These choices came out of writing the planner models. They are part of the
specification.

1. A side of a crossing takes steps of its partner's pointer, and returns
   credits for them, only while it is ready. After a clear it must wait for
   the handshake, or it counts a step of a pointer that the partner has not
   cleared yet (counterexample ``planner_credit_after_clear``).
2. Every word in a link between regions carries the epoch of its side, and its
   destination drops a word of an older epoch. A link's stages have no reset
   of their own, so a partner's clear cannot empty them.
3. The MAC compares a decision's flush epoch in its launch cycle, not on
   arrival, because the flush can reach it between the two.
4. The planner ignores posts while any port of the group is down or dropping,
   and posts of an older group epoch at any time. The first rule is decision 9
   of the arbiter carried over, and the second covers a pause that ends early,
   where no port is down.
5. The group epoch must step on every event that can bring a launch earlier,
   which are a link drop and a pause ended or shortened. A pause that starts or
   grows only holds frames longer, and the pipeline model shows that posts stay
   valid across it without a step. A rejoin and the end of a dropping state
   step the epoch too, which costs only the posts in flight. The pipeline model
   has neither.
6. A sender sends nothing in the cycle in which its side clears. A word sent
   then would carry the new epoch without having taken a credit, and the
   receiver would count one word more than its depth. The message model sends
   only while the side is ready.

Planner counterexamples and scenarios
-------------------------------------

Each counterexample below is a rumur error trace, from the first form of a
model or from a planted bug, and each is a top-level scenario under its name.
Times in the models are tx cycles, and the scenarios give them in ns. The
scenarios follow the planner as built, so a decision is made in cycle T - 7,
pause and link events count from the cycles that `Events inside the lead`_
gives, and a flush lets every decided frame leave with its report. Every run
also checks in each sched cycle that the scheduler's credits for each ring stay
between 0 and 512.

planner_credit_after_clear
~~~~~~~~~~~~~~~~~~~~~~~~~~

From the first form of the message model. The scheduler writes one entry, and
tx reads it, so tx's read pointer is 1. A sched reset is asserted and
released, and the sched side clears its copy of the read pointer to 0 and its
credits to 2. Before tx has cleared its own read pointer, the sched side syncs
it, steps its copy to 1 and returns a credit in the new epoch, which raises the
count to 3 against a ring of 2.

Scenario: cyclic sets on all four ports, each port a group of its own, and a
sched soft reset asserted at 510,392 ns, when port 0 has sent 18 frames. The
``delay_ring_clear`` hook holds the read pointer that each ring publishes from
tx at its value from before the reset until 4 sched cycles after the release.
A later go writes the stream table again and starts new streams on every
port, which must match the model frame for frame. The scheduler starts a ring
session only once the handshake has brought the ring up, and takes the freed
pointer from then on, so the held pointer is never counted.

planner_old_credit
~~~~~~~~~~~~~~~~~~

From the planted bug of credits counted whatever their epoch (case C4 of
:doc:`design_review`). Port 0 writes one entry, tx reads it and its credit
return enters the first link stage. A sched reset follows, the sched side
clears with 2 credits, and the return of the older epoch then arrives and
would raise the count to 3. With the event fixed to a tx reset the trace is the
same up to the reset, after which the sched side clears for the new tx epoch
before the return arrives, as in case C4.

Scenario: port 0 sends 60-byte frames back to back (672 ns apart) from
400 us, in group 0 with port 1, which sends one frame every 8 us. A tx reset
cuts the frame on the wire, so port 0's link is down from 596 to 606 us and
its entries are dropped at line rate meanwhile, each freeing its slot. The tx
soft reset is asserted at 600,272 ns, 16 ns after the drop of the entry at
600,256, while that return crosses to the scheduler, and the case fails unless
the testbench counts at least one return in flight there. A pause of 1,000
quanta on port 1 at 760 us then holds port 0 until its ring fills. The ring
must reach 511 entries and never pass 512, and every frame sent must match the
model.

The trace asks for a pause of 33.6 ms (65,535 quanta). A shorter one fills the
ring just as well, because the heap pops only up to 100 us ahead. With entries
672 ns apart the 512 entries reach 100 us past the held frame once port 0 has
been held 512 x 672 ns - 100 us = 244 us, so the 512 us pause fills the ring.
A longer pause only keeps it full, and would take the run from 2 ms of
simulated time to about 35 ms.

planner_decision_after_flush
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the planted bug of a MAC that ignores the flush epoch (case C3). The
planner decides port 0's entry, and the decision enters the decision link. A
sched reset follows, and the tx side flushes its copy and the transmit buffer.
The decision then reaches the MAC, which starts a frame whose buffer was
flushed.

As built, the port restarts only behind the decisions made before the flush,
so such a frame leaves with its own bytes and its report. Scenario: every port,
each a group of its own, launches a frame at 510,432 ns, decided at 510,376, and
a sched soft reset is asserted at 510,392, 2 cycles after the decision. A later
go writes the stream table again and starts new streams, whose frame on every
port launches at 700,392, and a mem soft reset is asserted at 700,352, again 2
cycles after the decision. Each decided frame must leave in its named cycle with
the model's bytes and its report (``every_decision_reported``). The reset ends
the old streams in the model alone (``cut_streams``), so any later frame of
theirs fails as an extra departure, and the first frames after the sched reset
must be the first frames of the new streams.

planner_post_across_reset
~~~~~~~~~~~~~~~~~~~~~~~~~

From the planted bug of posts accepted whatever their link epoch. Port 0
writes entry 0 and the slip loop posts it. A tx reset clears both sides while
the post is in the post link. The post then enters the planner, the scheduler
writes a new entry 0, and the planner applies the old post to it.

Scenario: port 0, a group of its own, has a 1,514-byte frame at s = 330,000 ns
and a cyclic set of one 60-byte frame every 1 us from 331,000. The heap writes
the two first frames to ring indexes 0 and 1 at 230,000 and 231,000, and the
slip loop posts index 1 for the end of the long frame with its gap, 342,304.
The tx soft reset is asserted at 231,352, while that post waits in the
planner's post FIFO, and the case fails unless the testbench finds it there.
The next short frame is popped after the reset, so the frame with s = 333,000
takes index 1 again. It must leave at 333,000, and every frame sent must match
the model, whose return is moved one lookahead past the reset. Our slip loop
posts each new entry as it is written, 100 us ahead, and that post would write
over a stale one of the same index. The ``drop_posts`` hook therefore drops port
0's posts from the reset until 240 us, as a loop too busy to post would, so that
a post from before the reset would be the only one.

planner_stale_post_zero_quanta
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the planted bug of posts used whatever their group epoch (case C1). Ports
0 and 1 form a gigabit group, and each has two frames with s = 10 cycles. Port
1 logs a pause in cycle -1, which applies from launch cycle 8 and ends at 13,
so by the rule all four frames wait for 13. The slip loop posts 13 for port
0's first frame. Port 1 then logs a pause of zero quanta in cycle 2, which ends
the pause at launch cycle 11. The rule now launches both first frames at 11,
but the old post holds port 0's frame until 13, and port 1's frame waits with
it because port 0's head still blocks its key.

Scenario: ports 0 and 1 in group 0 at 1000 Mb/s, each with two 60-byte frames
at s = 400,000 ns. Port 1 receives a pause of 100 quanta whose frame ends at
399,000 ns and a pause of 0 quanta whose frame ends at 420,000 ns. The RTL slip
loop leaves rule 3 out, so its own post cannot carry the pause, and the
``stale_post`` hook holds a post of 451,200 ns on port 0's first frame from
410,000, and marks the port's epoch as reported there, so that the post is
current when it is made. Both first frames must leave together at 420,176, the
launch cycle the testbench records for the zero-quanta pause, which steps the
group epoch. ``review_zero_quanta_stale_post`` is the same case timed for the
arbiter.

planner_link_drop_post
~~~~~~~~~~~~~~~~~~~~~~

Case C1 of :doc:`design_review`, which decision 4 covers. Ports 0 and 1 form a
gigabit group. Port 1 has a 1,514-byte frame at s = 409,000 ns, which ends with
its gap at 421,304, and a 60-byte frame B at s = 410,000. Port 0 has a 60-byte
frame f at s = 410,004. A post of 421,304 is held on f from 409,500 with the
``stale_post`` hook. Our slip loop posts f again once B's dropped report has
come back, and its own posts for f in this case never exceeded 410,008, so the
hook stands for a loop that has not yet heard of the drop. Port 1's link drops
so that the port logs the drop at 410,064, 60 ns after f's s, and f waits for B
until then. B is dropped, and f must leave at 410,064, the first launch cycle
in which the drop counts, not at 421,304. ``review_link_drop_post`` is the same
case with the drop logged at 409,992, before f's s.

planner_rejoin_stale_post
~~~~~~~~~~~~~~~~~~~~~~~~~

A post that outlives a link drop and rejoin, which only the group epoch
catches, because the peer is neither down nor dropping by the time the frame
is due and has dropped no entry. Ports 0 and 1 form a gigabit group. Port 1
plays a set of one 60-byte frame every 50 us from 400,000 ns, so each of its
entries is first of its set. Port 0 has one frame f at s = 504,000, which by
the rule waits only for port 1's frame at 500,000 and leaves at its own s. The
``stale_post`` hook holds a post of 530,000 on f from 410,000, current in its
epoch. Port 1's link is down from 420,000 to 440,000, when none of its entries
is due, and port 1 is dropping after the rejoin until its frame at 450,000
leaves. The drop, the rejoin and the end of the dropping state each step the
epoch, and f must leave at 504,000. An earlier form of the case dropped port
1's entries while it was down, and then port 0 skipped the post for its two
leaves after the drop whatever the epoch, so a copy without the epoch passed.

The tx unit testbench has the same case with the post in flight: a post for
port 0's frame at 726,000 that carries the epoch from before port 2's link
drop reaches the planner after port 2 has rejoined and port 0 has reported a
frame in the new epoch. The arrival compare must drop it. On a copy that
keeps a post whatever its epoch, the frame leaves at 728,000, the post's bound.

planner_copy_without_depth
~~~~~~~~~~~~~~~~~~~~~~~~~~

From the planted bug of a time copy loaded without its depth (case C2). Both
ports have frames at s = 10 and 14 cycles. Port 0's copy, loaded through 3
stages, reads 3 cycles late. Its frame named for 10 is still held at 12, when
the decision for 14 arrives.

Scenario: ``review_time_copy`` built with ``TX_EXTRA_STAGE = 4'b0101``, so the
decision and time links of ports 0 and 2 have 4 registers and those of ports 1
and 3 have 3. The time base is set to 10 s before the go, and a tx soft reset
falls in mid-traffic. Every frame's first preamble nibble must reach the pins in
the cycle the model names, by the time base less the output register.
``tb/top/run.sh`` builds the case in a build folder of its own.

Planner scenario results
~~~~~~~~~~~~~~~~~~~~~~~~

The results below are from commit c645128, except where a row names another.
Each scenario was also run once on a copy of that commit's RTL with the fault
in the third column, to see its checks fail.

.. list-table::
   :header-rows: 1
   :widths: 24 20 30 26

   * - Scenario
     - Result
     - Fault planted in a copy
     - What failed there
   * - ``planner_credit_after_clear``
     - passes, 108 frames, 25 s
     - the scheduler takes a ring as up at its own release once it has been
       up before
     - 538 credits counted on every port, and the new streams never start.
       Without the hook the credit check stays silent.
   * - ``planner_old_credit``
     - passes, 1,446 frames, ring at 511 entries, 65 s
     - one freed slot counted twice in every session after a reset
     - 513 credits, the ring reaches only 447 entries, frames missing
   * - ``planner_decision_after_flush``
     - passes, 308 frames, 26 s
     - the port discards a decision that reaches it after its flush
     - the decided frame never reaches the pins, frames differ from the
       model
   * - ``planner_post_across_reset``
     - passes, 29 frames, 13 s
     - the post FIFO and the post slots keep their posts across a restart
     - the frames after the reset leave up to 9.3 us late
   * - ``planner_stale_post_zero_quanta``
     - passes, 4 frames (39f7958)
     - the planner ignores the group epoch of posts (a copy of 3ea95dc)
     - both first frames leave at 451,200 instead of 420,176
   * - ``planner_rejoin_stale_post``
     - passes, 5 frames (39f7958)
     - as above
     - f leaves at 530,000 instead of 504,000
   * - ``planner_link_drop_post``
     - passes, 3 departures, 16 s
     - a post holds its head while a peer is down or dropping
     - f leaves at 421,304 instead of 410,064
   * - ``planner_copy_without_depth``
     - passes, 84 frames, 26 s
     - a time copy behind 4 registers adds the depth of 3
     - 42 frames of ports 0 and 2 start 8 ns late on the pins

Two planted faults were not caught. A scheduler that counts freed pointers
whatever their epoch still passes ``planner_old_credit``, because each session
restarts its count from the pointer the handshake has cleared, so we planted
the double count itself. A planner that keeps posts across a restart passed
``planner_post_across_reset`` until the ``drop_posts`` hook was added, because
the slip loop's fresh post for the reused index wrote over the stale one.

Drop model traces and their tests
---------------------------------

The traces of the drop model's planted variants, and the message model's trace
without the drop of waited entries, are the cases of the tests below. All but
the tx unit testbench's late waited entry and marker after a return were
written for the RTL before the drop model.

.. list-table::
   :header-rows: 1
   :widths: 28 38 34

   * - Trace
     - Case
     - Test
   * - waited entry sent
     - A peer with a larger key leaves while the port is down, and the port
       sends an entry with s before the end of that spell after its return.
     - ``link_drop_during_pause``, ``review_waited_first_partial_pass`` and
       the tx unit testbench's waited entries, all with the entry held by a
       pause, and the tx unit testbench's late waited entry, which is written
       only after the link's return, as in the traces.
   * - marker sent
     - A stopped stream's marker leaves as a frame.
     - every scenario with a stop, whose frames are compared with the model
   * - marker ranked
     - A marker at s = 1 between port 0's frames at s = 0 and 1 gives the
       frame behind it (1, 1), and port 1's (1, 0) leaves a cycle earlier.
     - ``review_marker_rank``, the tx unit testbench's marker rank
   * - lone marker at (s, k + 1)
     - The same marker with nothing visible behind it lets port 1's (1, 0)
       pass before port 0's frame at s = 1 has arrived.
     - the tx unit testbench's marker bound
   * - marker keeps dropping
     - A stream seen before a link drop is stopped, and its marker leaves after
       the return while the stream is dropping.
     - the tx unit testbench's marker after a return, which reads PORT_STATUS
       bit 3 clear once the marker of port 3's only stream has left.
       ``link_drop_stopped_stream_rejoins`` has its marker leave before the
       drop, while its stream is not dropping.
   * - marker stays seen
     - A marker leaves its stream in the seen set, so the port stays dropping
       after a later drop.
     - ``link_drop_stopped_stream_rejoins``, ``stop_all_link_rejoin``
   * - rejoin at first of set
     - The port rejoins at a first of set of one stream while another is still
       dropping.
     - the tx unit testbench, which reads PORT_STATUS bit 3 set while stream 7
       of port 1 is still dropping after stream 2 has rejoined
   * - end not written again
     - A stop-all whose port marker a tx reset clears leaves stream A in the
       seen set for good.
     - ``tx_reset_lost_final_rejoins``, ``tx_reset_lost_marker_rejoins``,
       ``reset_tx_lost_final_rejoins``, the slip loop's and the scheduler's
       unit testbenches (lost ends handed over and written in ring order)
   * - counts emptied at a tx reset
     - Stream A is under way and dropping after a tx reset, and the port
       reads as rejoined.
     - the tx unit testbench (two tx resets that clear a final entry), which
       reads PORT_STATUS bit 3 set while stream 72 still drops
