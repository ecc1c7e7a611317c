# Launch-order models and the slip loop

## Murphi models

`make -C formal/murphi model` with rumur v2025.02.02, two threads, stuttering
deadlock check off (progress is checked by the liveness properties):

```
launch_messages:  2250217 states, 11577585 rules fired in 68s.   no error
slip_pipeline:    3471296 states,  5351183 rules fired in 41s.   no error
```

The first run of the message model had passed 28 million states when it was
stopped at five minutes. The mark crossing had a sender register, a two-deep
FIFO, a waiting register and the applied value, and posts were modelled too.
We merged the sender register and the FIFO into one register that the newest
mark overwrites, left posts to the pipeline model, and let each run carry one
event (pause, link drop, sched reset or tx reset) instead of all four. That
brought it to 2.25 million states.

With the block rule as first written, the message model failed on group order
after eleven rule firings. A candidate port with only its head visible offers its
watermark as the block key, and a stale watermark then holds the peer back
while the candidate leaves. The two one-sided reset races came out of the
handshake as first modelled, with the acknowledge sent in the same step as the
clear and the pointers cleared at the assertion of a reset. The decided
protocol in doc/launch_protocol.rst passes.

`make -C formal/murphi planted` flips one constant per run and expects an
error trace from each (run here with one thread):

| Run | Change | Normal run | Planted run |
|---|---|---|---|
| launch_messages-plant-mark-early | watermark applied before its index | no error | 14,217 states, frame leaves before a group peer with a smaller or equal key |
| launch_messages-mark-beyond-visible | block rule as first written | no error | 54,751 states, same message |
| launch_messages-pointer-clear-at-release | pointers cleared at reset assertion | no error | 18,885 states, tx reads a ring slot that holds no committed entry |
| launch_messages-ack-after-pointers | acknowledge sent with the clear | no error | 67,619 states, same message |
| slip_pipeline-plant-post-off-by-one | post matched one index early | no error | 476,539 states, posted time is later than the launch |

The pipeline model did not catch a planted peer bound taken from peer frames
with a larger key. At three frames per port with s below 8, no post of such a
frame reaches its peer before the peer's launch. With the engine at 9 cycles a
post, it did not catch the off-by-one post either, because every post then
arrived after its frame had left. We shortened the engine to 3 cycles and
lengthened the frames to 5 and 7 cycles.

## Launch planner models

`make -C formal/murphi model` on commit 0b6483a's models, rumur v2025.02.02-1,
two threads, stuttering deadlock check off. The four models took 3 min 48 s
together, compilation included:

```
launch_messages:   2250217 states, 11577585 rules fired in 45s.   no error
slip_pipeline:     3471296 states,  5351183 rules fired in 24s.   no error
planner_messages:  5833370 states, 30401674 rules fired in 68s.   no error
planner_pipeline:  8771001 states, 15682663 rules fired in 78s.   no error
```

The arbiter's two models are unchanged and ran faster than in the first record
above on the same machine.

The first form of the message model had 5 frames and three stages on each sched
link. It was stopped at five minutes with 38.7 million states explored and 1.2
million still queued. With 4 frames and two stages a link it explored 11.3
million states in 83 s, but rumur then proved the two liveness properties at
about 15,000 states a second. Taking the report credits out (the report FIFO
now holds every frame, and the ring and copy credits keep the same epoch rule)
brought it to 5.8 million states and 68 s with both properties.

Before that cut, the message model found one fault in the protocol as first
written. The sched side took steps of the tx read pointer as soon as its own
clear was done, so after a sched reset it synced tx's read pointer of 1 before
tx had cleared it and returned a credit in the new epoch, reaching 3 credits
for a ring of 2. A side now takes partner pointer steps only while it is ready
(decision 1 of the planner in doc/launch_protocol.rst, scenario
`planner_credit_after_clear`).

The pipeline model ended in two errors of the model itself while it was
written: its decision links shifted in the wrong order, and its MAC took a new
decision before starting the one it held. Neither is in the planner. The
second showed that one held decision per MAC needs the lead, less the decision
delay, to be shorter than a minimum frame, which the specification now states.

`make -C formal/murphi planted` passed all ten variants. The five new ones:

| Run | Change | Normal run | Planted run |
|---|---|---|---|
| planner_messages-plant-old-credit | credit returns of an older epoch counted | no error | 1,790 states, ring credit returned beyond the ring depth |
| planner_messages-plant-decision-survives | MAC ignores the flush epoch | no error | 10,681 states, MAC starts a frame whose buffer was flushed |
| planner_messages-plant-old-post | posts of an older link epoch accepted | no error | 115,984 states, planner applies a post to another entry |
| planner_pipeline-plant-stale-post | group epoch of a post ignored | no error | 192,265 states, a post holds a frame that the launch rule launches |
| planner_pipeline-plant-time-no-depth | time copy loaded without its depth | no error | 256,005 states, decision reaches a MAC still holding one |

The old-credit variant fails first with a sched reset. Run with the event fixed
to a tx reset it fails in 2,011 states in the same way, which is case C4 of the
review table. The time-copy variant stops at the held decision before the late
start itself is checked.

### Not checked

- The planner RTL does not exist, so none of this has run in simulation and
  no scenario of the planner counterexamples has been written.
- The message model has two stages a link where the sched links need three,
  and one port. The pipeline model has no resets, no rejoin and no watermark.
- The time copy across a tx soft reset or a time set is in neither model.

## slip_loop

Unit testbench, `tb/unit/slip/run.sh` (Verilator 5.046), post counts
cumulative:

```
single_port_exact: 60 frames, 60 posts, pass
one_group: 320 frames, 380 posts, pass
one_group_pauses: 320 frames, 700 posts, pass
two_groups_mixed_speed: 160 frames, 860 posts, pass
slow_single_exact: 30 frames, 890 posts, pass
posts_held: 240 frames, 1088 posts, pass
after_ring_clear: 160 frames, 1248 posts, pass
registers: pass
tb_slip_loop: 1841 checks, 1248 posts, 0 errors
```

On copies of the RTL with planted bugs, the gap counted twice in the span
failed on the first back-to-back pair (`port 0 entry 1 posted 2784 after its
launch 2688`), and a report that does not pop an unposted entry failed in
posts_held (`port 0 entry 1 posted 8640 after its launch 2840`). A peer compare
made `<=` instead of `<` still passed.

Out-of-context timing, `flow/ooc.sh slip_loop flow/units/slip.f 113`, seed 1.
Each row is one fix on top of the row above.

| Version | LUT4 | FF | EBR | Max frequency |
|---|---|---|---|---|
| entry FIFOs in LUT RAM | 14,910 | 4,289 | 1 | placement stopped |
| FIFO read register next to the memory, peers compared in place | 4,949 | 4,764 | 13 | 64.65 MHz |
| EBR output registered, balanced nibble sum | 5,061 | 4,757 | 13 | 64.71 MHz |
| residue mod 5 as a table instead of `%` | 5,192 | 5,104 | 13 | 76.58 MHz |
| report span from the registered entry | not kept | not kept | 13 | 96.56 MHz |
| post choice registered | not kept | not kept | 13 | 103.43 MHz |
| previous bound picked in IDLE, entry registered for the post | 5,151 | 5,264 | 13 | 95.96 MHz |
| report operands picked a cycle ahead | 5,125 | 5,488 | 13 | 111.72 MHz |
| pop of an unposted entry decided a cycle ahead | 5,124 | 5,489 | 13 | 111.06 MHz |

Yosys kept the 512-entry FIFOs in LUT RAM until the read register sat next to
the memory inside the generate block. The `%` by 5 on the 8-bit nibble sum
became a divider, six carry chains in series. After that the critical paths
were port selections in front of a 64-bit add or compare, or in front of a
FIFO pointer enable, and each was cut by selecting the operand one cycle
earlier, in a cycle where the tables cannot change.

The last run ends at 111.06 MHz against 113 MHz (8.85 ns), which is 1.7%
short. Its critical path (9.0 ns) runs from the latched report's port through
the 4:1 selection of the span into `rep_span`. It is the only run on seed 1 of
the final RTL, and no other seed was tried. The unit is 5,124 LUT4 and 13 EBR
on its own, against 5,500 LUTs planned for the whole scheduler unit.

## Not checked

- The OOC figure misses the 113 MHz target by 1.7%, and only seed 1 was run.
- The pipeline model has no link drop, so decision 9 of doc/launch_protocol.rst
  (posts after a dropped entry) is unchecked, and the unit testbench drops no
  entries either.
- The two reset counterexamples need synchronizer skew, which Verilator does
  not model. Their testbench scenarios are described, not written.
- The testbench stimulus is fixed per build, because `$urandom` ignored the
  seed we passed, so every run repeats the same sequence.
- Nothing here ran the slip loop in the top level, whose instance does not yet
  connect `ring_clear`, `wm_valid` or `wm_value`.

## Dropped entries in the group order

The message model's block rule let a dropping port hold nothing, and its group
order property skipped every peer that was not up. With the rule that only
dropped entries take no part, a dropping port's head (never first of set in
that state) is passed over like a leaving head, and the property exempts only
a down peer and the frames a dropping peer will drop before its next first of
set. `make model` then gives, with two threads:

```
launch_messages:  1982481 states, 10218308 rules fired in 48s.   no error
slip_pipeline:    3471296 states,  5351183 rules fired in 27s.   no error
planner_messages: 5833370 states, 30401674 rules fired in 81s.   no error
planner_pipeline: 8771001 states, 15682663 rules fired in 95s.   no error
```

The old exemption is kept as the planted constant `PLANT_DROPPING_EXEMPT`,
caught after 4,491 states with "frame leaves before a group peer with a smaller
or equal key". `make planted` with one thread caught all 11 variants.

## Waited entries, end markers and the order of sent frames

Both order checks of the message model looked only at peers not yet launched
when a frame leaves, so a frame sent after its peers had passed it went
unseen. We added a check over every sent frame: a frame must not leave after
a peer frame with an equal or larger key has left in an earlier cycle. The
message model without the drop of waited entries then failed after 45,284
states, with two threads:

```
Rule "ring write", p: 0 fired.            port 0's s = 0 entry, not yet crossed
Rule "link down on port 0" fired.
Rule "tx cycle" fired.                    now 1: port 1 sends (1, 0), port 0 down
Rule "write pointer sync", p: 0 fired.
Rule "link up on port 0" fired.           port 0 dropping
Rule "tx cycle" fired.                    now 2: port 0 sends (0, 0) as a first of set
frame leaves after a group peer with an equal or larger key
```

The model now drops an entry whose port was down at any time after its s, and
such an entry no longer ends the dropping state as a first of set, as in
`tx_plan_port`. The new model `planner_drops.m` adds what the message model
has no room for: two streams on a port, stream end markers and a port marker,
the seen-stream set, the bitmap of dropping streams and the count that makes
the port dropping, with two link drops and a pause on port 0 and one link drop
on port 1. Its first form, with link drops on both ports and the watermark
applied in a step of its own, was stopped at five minutes with 17.8 million
states explored. With one drop a port it took 250 s for 7.4 million. A
watermark that lags only holds peers longer, so the model now takes it as the
s of the first entry that has not reached the copy, and keeps two drops on
port 0.

`make -C formal/murphi model` on this branch, rumur v2025.02.02-1, two
threads, 5 min 54 s for the five models with compilation:

```
launch_messages:   2838702 states, 14919108 rules fired in 79s.   no error
slip_pipeline:     3471296 states,  5351183 rules fired in 30s.   no error
planner_messages:  5833370 states, 30401674 rules fired in 82s.   no error
planner_pipeline:  8771001 states, 15682663 rules fired in 96s.   no error
planner_drops:     1586655 states,  5431369 rules fired in 47s.   no error
```

| Model | Before | After |
|---|---|---|
| launch_messages | 1,982,481 states, 47 s, order checked against unlaunched peers only | 2,838,702 states, 79 s, every sent frame checked, waited entries dropped |
| planner_drops | none | 1,586,655 states, 47 s |

`make -C formal/murphi planted` caught all 19 variants in 1 min 29 s with
two threads. With two threads the number of states at the error varies a
little from run to run. The eight new ones:

| Run | Change | Normal run | Planted run |
|---|---|---|---|
| launch_messages-plant-waited-sent | an entry whose port was down after its s is sent | no error | 52,278 states, frame leaves after a group peer with an equal or larger key |
| planner_drops-plant-waited-sent | the same in the planner's copy | no error | 11,109 states, same message |
| planner_drops-plant-marker-sent | an end marker is taken as a frame | no error | 3,577 states, an end marker is sent as a frame |
| planner_drops-plant-marker-ranked | markers take a rank | no error | 7,931 states, frame leaves after a group peer with an equal or larger key |
| planner_drops-plant-marker-blocks-next | a lone passed-over marker bounds at (s, k + 1) | no error | 9,073 states, same message |
| planner_drops-plant-marker-keeps-dropping | a marker leaves its stream counted as dropping | no error | 322,076 states, a port is dropping only while a stream of its seen set is |
| planner_drops-plant-marker-stays-seen | a marker leaves its stream in the seen set | no error | 192,485 states, a port has rejoined and its seen set is empty once every stream has ended |
| planner_drops-plant-rejoin-at-first | the port rejoins at any first of set it sends | no error | 11,833 states, a port has rejoined only once no stream of its seen set is dropping |

In the waited trace of `planner_drops`, port 0's s = 0 entry reaches the copy
only after the link has come back, and port 1 has sent (1, 0) while port 0
was down. The two rank traces stop the span at its first entry, so the marker
at s = 1 sits between port 0's frames at s = 0 and s = 1. A ranked marker
gives the frame behind it (1, 1), and a lone marker bounding at (1, 1) lets
port 1's (1, 0) pass before that frame has arrived. In both, port 1's (1, 0)
leaves a cycle before port 0's frame with the same key. The dropping traces
drop the link before the set and the span have left their first entries, and
bring it back before the stopped stream's marker leaves.

Two checks of `planner_drops` are not met by any planted variant, and we saw
each fail on a copy once. Taking an entry as waited when its s is at the end
of the last down spell, which is 0 before any drop, fails "an entry is dropped
on a port that was never down" after 28 states. A marker that is never due
fails the liveness property "every entry leaves" after 1,343,009 states and
122 s.

### What the models hold now, and what they do not

The message model and the drop model now hold both drop rules of the planner
and check the order of every sent frame across two ports, whatever the link,
pause and dropping state of each. An entry whose port was down after its s is
dropped even as a first of set, and its stream stays dropping. A marker is
never sent, takes no rank, bounds its peers at its own key when nothing is
visible behind it, and takes its stream out of the seen set and the dropping
count, and a port counts as dropping exactly while a stream of its seen set
is. Both models pass, and each rule has a planted variant that ends in an
error trace.

The drop model decides from the state of the cycle, so the registered inputs
of the arbiter, the head versions, the 5 and 6 cycles before a new head shows
and the spacing of leaves after a drop are not in it. It has no posts, no
restart or flush, so the forgetting of the seen set and the epoch steps of a
rejoin are not in it either, and no tx reset. A stop-all writes one port
marker and no streams follow it, so the bank clear and a second port marker
waiting for it are not modelled. Streams join the set only at their first
entry, and the DROPPED count, which leaves markers out, is not kept. The
watermark is exact, so a stale watermark holding a peer is left to the message
model. Only port 0 is paused.

### Tests for two of the traces

Two traces had no test on the RTL. In the waited traces the entry reaches the
planner only after its link has come back, where every test held it by a
pause. In `planner_drops-plant-marker-keeps-dropping` a stopped stream's
marker leaves after the link's return while the stream is dropping, and
`link_drop_stopped_stream_rejoins` has its marker leave long before the drop.
The tx unit testbench now has both cases, after the sched reset that empties
every seen set. Before that reset, ports 1 to 3 were still dropping from
earlier cases.

- Marker after a return, on port 3. Stream 61 sends its first entry, the link
  drops and returns, and the stream's marker is written after the return.
  PORT_STATUS bit 3 must read set before the marker and clear after it, and
  stream 61 must be alone in the port's seen set.
- Late waited entry, on ports 2 and 3 in one group with port 2's watermark at
  t7. Port 3's frame at t7 + 1000 leaves while port 2 is down, and port 2's
  first of set at t7, written after the return, must be dropped. Its stream is
  then dropping until its next first of set at t7 + 12000, which is sent.

| Run | RTL | Result |
|---|---|---|
| `UNIT_SEEDS="1" bash tb/unit/tx/run.sh` | this branch | PASS, 163 frames, 769 requests checked |
| the same, seeds 2 and 3, then 6 and 9 | this branch | PASS on each seed |
| the same, seed 1 | a copy in which a marker leaves its stream counted as dropping (`marked_final` without markers) | FAIL, 1 error: `port 3 still dropping after the end marker of its only dropping stream` |
| the same, seed 1 | a copy without the waited drop (`waited_next` tied low) | FAIL, 16 errors, among them `report port 2 stream 63 s 1975000 launch 1982792 dropped 0 ... expected ... dropped 1` and the existing waited entries case |

No other check of the testbench failed on the first copy, so the marker case
is the only test of that fault.

## A tx reset in the drop model

The drop model had no tx reset, so nothing checked the counts across one, and
a stream whose FINAL entry or marker was cleared with its ring kept the port
dropping. Since 8660b17 a run of `planner_drops` can have one tx reset. It
takes both ports down, clears both copies and any of port 0's entries that
can already be in its ring, and clears the counted bits that the planner now
keeps (f84bbaf). Leaves until the link returns change the set only. The count
invariants speak of counted members, and the end-state invariant asks that a
port has rejoined once every entry has left, with its set empty unless the
reset lost an entry.

The first form let the reset come at any time and ended the sweep in a rule of
its own. It passed 32.7 million states in five minutes with 6 million in the
queue, and was stopped. Taking the reset out of runs with a pause still left
more than 11 million states after four minutes on one thread. Ending the sweep
at the link's return as well gave 6.6 million states, but the liveness check
had not ended after four minutes. The kept form in addition allows the reset
only before port 0's link has returned from a drop, and leaves out the script
with the span stopped at its first entry. `make -C formal/murphi model` on 8660b17, two threads:

```
launch_messages:   2838702 states, 14919108 rules fired in 81s.   no error
slip_pipeline:     3471296 states,  5351183 rules fired in 31s.   no error
planner_messages:  5833370 states, 30401674 rules fired in 81s.   no error
planner_pipeline:  8771001 states, 15682663 rules fired in 89s.   no error
planner_drops:     5194374 states, 16092881 rules fired in 147s.  no error
```

`planner_drops` alone took 139 s when run again on 845cf76, whose model
differs only in comments. `make -C formal/murphi planted` caught all 20
planted bugs. The older drop-model plants that ended in an invariant now end
in the renamed ones, `marker-stays-seen` in another invariant than before, and
the new plant ends as follows.

| Run | Change | Trace ends with |
|---|---|---|
| planner_drops-plant-marker-stays-seen | a marker leaves its stream in the seen set | a port has rejoined only once no counted stream of its seen set is dropping |
| planner_drops-plant-marker-keeps-dropping | a marker leaves its stream counted as dropping | a port is dropping only while a counted stream of its seen set is |
| planner_drops-plant-rejoin-at-first | the port rejoins at any first of set it sends | a port has rejoined only once no counted stream of its seen set is dropping |
| planner_drops-plant-reset-keeps-count | a tx reset keeps the counts and counts every stream of the set | a port has rejoined once every entry has left, and its seen set is empty unless a reset lost an entry (1,158 states) |

The planted trace is a stop-all whose port marker the reset clears. Stream A,
sent before the reset, stays counted, and the port is still dropping once
every entry has left. The model still leaves out a leave counted while the
port is down after the sweep, which the link drops cover, and more than one
reset in a run, which the tx unit testbench covers with two resets 300 cycles
apart.

## Lost ends written again after a tx reset

The slip loop now walks the entries a ring clear lost unreported, and the
scheduler writes every end among them again as a marker ahead of the port's
new entries (c4e150d, 923fc93), so the planner keeps its set and its count
through a tx reset and its counted bits are gone (078685a). `planner_drops.m`
follows in 2402370. The reset takes both ports down and sets every bitmap bit, so the
count follows the set, and the ends of the lost entries, with that of the
entry before them on port 0, come back as markers in ring order, ahead of
the new entries. The rejoin invariants speak of every stream of the set
again, and the end state asks for an empty set once every entry and marker
has left, with no exception for a lost entry.

A first form kept the position where the walk began as a state variable and
took 9,631,670 states in 267 s. The position only picks the first end, so it
is now local to the reset rule. `make -C formal/murphi model` on 2402370,
two threads, 7 min 52 s in all:

```
launch_messages:   2838702 states, 14919108 rules fired in 71s.   no error
slip_pipeline:     3471296 states,  5351183 rules fired in 27s.   no error
planner_messages:  5833370 states, 30401674 rules fired in 76s.   no error
planner_pipeline:  8771001 states, 15682663 rules fired in 84s.   no error
planner_drops:     6378839 states, 19545728 rules fired in 194s.  no error
```

The machine ran unit testbenches beside it, so the drop model's 194 s is an
upper figure. `make -C formal/murphi planted` caught all 21 planted bugs in
1 min 39 s. PLANT_RESET_KEEPS_COUNT went with the counted bits, and two
plants replace it:

| Run | Change | Trace ends with |
|---|---|---|
| planner_drops-plant-end-not-reissued | a tx reset writes no lost end again | a port has rejoined and its seen set is empty once every entry and marker has left (1,357 states) |
| planner_drops-plant-reset-empties-count | a tx reset empties the counts | a port has rejoined only once no stream of its seen set is dropping (233 states) |
| planner_drops-plant-marker-stays-seen | a marker leaves its stream in the seen set | a port has rejoined and its seen set is empty once every entry and marker has left |
| planner_drops-plant-marker-keeps-dropping | a marker leaves its stream counted as dropping | a port is dropping only while a stream of its seen set is |
| planner_drops-plant-rejoin-at-first | the port rejoins at any first of set it sends | a port has rejoined only once no stream of its seen set is dropping |

The first trace is a stop-all whose port marker the reset clears, which leaves
stream A in the set for good. The second is the reported defect itself: stream
A is under way and dropping after the reset, and the port reads as rejoined.
The model still has one reset a run and no stream armed again, so a marker
written again never meets a new stream of the same number.

## Leaves three cycles apart, and drops of a port that stays down

With d78bff9 a leave can follow a drop 3 tx cycles later and a launch 4, and a
port that is down drops an entry whose s lies before any return, whatever its
gap and a pause (specification, Link down and rejoin). `planner_pipeline.m`
holds each port's next leave by the spacing, in a slot time beside the gap end,
and drops the head of a down port at its s without the gap and pause terms.
`planner_drops.m` takes an entry of a port that is down from its s on as
certain. The arbiter's sampling of a leaving port one entry on is not in either
model, as its sampled keys were not before. `make -C formal/murphi model` on
d78bff9's models, two threads:

```
launch_messages:   2838702 states, 14919108 rules fired in 70s.   no error
slip_pipeline:     3471296 states,  5351183 rules fired in 26s.   no error
planner_messages:  5833370 states, 30401674 rules fired in 78s.   no error
planner_pipeline:  8809828 states, 15746797 rules fired in 87s.   no error
planner_drops:     5346446 states, 16567453 rules fired in 151s.  no error
```

`make -C formal/murphi planted` caught all 20 planted bugs in 1 min 32 s, each
with the message of the table above. No plant was added, since a planner that
drops these entries at their E instead keeps every property the models check
and only leaves the frames behind them later.

## Entries of streams outside the set, and numbered port markers

The planner now drops an entry that is not first of set of a stream outside
the seen set and puts the stream in the set dropping, and ignores a port marker
written again after a tx reset whose number it has applied already (1dfd3b7).
`planner_drops.m` follows in b08362b. Its stop-all script arms the span again
behind the port marker, so the reset can find the port marker and the span's
new first entry left with their reports cut off, and the model keeps as a ghost
the streams under way at the reset. None may send an entry that is not first of
set before its next first of set, and each must be in the set with its bit set
from the reset on if its run had begun leaving before it, or else from its
first leave after it. `make -C formal/murphi model` on 4c16243, two threads,
8 min 58 s in all:

```
launch_messages:   2838702 states, 14919108 rules fired in 68s.   no error
slip_pipeline:     3471296 states,  5351183 rules fired in 26s.   no error
planner_messages:  5833370 states, 30401674 rules fired in 75s.   no error
planner_pipeline:  8809828 states, 15746797 rules fired in 87s.   no error
planner_drops:     7673350 states, 23775307 rules fired in 262s.  no error
```

The drop model grew from 5,346,446 states and 151 s, and now runs within 38 s
of the five-minute limit. `make -C formal/murphi planted` caught all 23
planted bugs in 3 min 1 s, the two new ones as follows.

| Run | Change | Trace ends with |
|---|---|---|
| planner_drops-plant-stray-sent | an entry not first of set of a stream outside the set is sent | a stream under way at the tx reset sends a frame before its next first of set |
| planner_drops-plant-stale-marker-applies | a port marker written again empties the set although it had left | a stream under way at the tx reset counts as dropping from the reset or its first leave after it |

A first form of the ghost counted every stream of the set at the reset, and it
failed at once on the stop-all script: the port marker had not left, B's new
run had not left either, and B was in the set from its first run. The marker
written again then rightly ends that run, and the new run counts only from its
first leave, as the specification states.

## A drop lead longer than a frame

The transmitter now drops a certain entry from 1,024 ns before its s, longer
than the shortest frame with its gap (672 ns), where 96 ns was shorter. In
`planner_drops.m` a frame takes 2 time units, so DROP_LEAD goes from 1 to 3.
An entry reaches the copy at most one unit before its s, so a certain entry is
now due as soon as it is there. `make model` on cfcae8d, two threads:

```
launch_messages:   2838702 states, 14919108 rules fired in 69s.   no error
slip_pipeline:     3471296 states,  5351183 rules fired in 25s.   no error
planner_messages:  5833370 states, 30401674 rules fired in 79s.   no error
planner_pipeline:  8809828 states, 15746797 rules fired in 82s.   no error
planner_drops:     6539214 states, 20017794 rules fired in 193s.  no error
```

`make -C formal/murphi planted` caught all 21 planted bugs. The drop model has
no report path or refill, which bound a run of drops in the transmitter before
the lead does.

## Join markers after a tx reset

The slip loop's walk now also hands over a join for each lost first of set that
is its stream's latest with no end or stop behind it, and the planner puts a
stream outside the seen set into it, dropping, at that marker. In
`planner_drops.m` the walk's items include the joins, a join marker joins a
stream outside the set, and the ghost for streams under way at the reset now
requires every one of them in the set, dropping, once the last marker written
again has left. With that the model grew to 10,974,007 states and 361 s, past
the limit, so the reset now comes only while port 1's copy holds no entry.
Restricting it instead to a port 0 that has never been down left about 8.8
million states. `make model` on 9cad45a, two threads, beside one
out-of-context run:

```
launch_messages:   2838702 states, 14919108 rules fired in 58s.   no error
slip_pipeline:     3471296 states,  5351183 rules fired in 22s.   no error
planner_messages:  5833370 states, 30401674 rules fired in 69s.   no error
planner_pipeline:  8809828 states, 15746797 rules fired in 73s.   no error
planner_drops:     6269785 states, 20120494 rules fired in 210s.  no error
```

`make -C formal/murphi planted` on f8e628d caught all 24 planted bugs in 6 min
15 s, the two new ones with the ghost's invariant:

| Run | Change | Trace ends with |
|---|---|---|
| planner_drops-plant-join-not-reissued | a tx reset writes no join again | a stream under way at the tx reset counts as dropping from the reset or from the last marker written again |
| planner_drops-plant-join-ends | a join is written again as an end marker | the same |

`planner_drops-plant-stray-sent` was not caught on 9cad45a. Its run explores
6,269,785 states, exactly the model's, because with the joins no stream under
way at the reset is outside the set when its next entry arrives, so the case
it plants is never reached. It now runs in the Makefile's list of equivalent
variants, which must end without an error.
