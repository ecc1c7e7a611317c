# A peer no longer waits for a port's report room

While a port that was up held more than 6 of its 8 queued reports, the arbiter
held every launch of the port's group (`group_room` in `tx_arbiter`). A certain
drop leaves 1,024 ns ahead of its s, so a run of them fills the port's queue
well before the frames of its peers are due, and a peer's frame that no key of
the port bounds then left late. In `report_room_holds_peer` port 1's frame at
470,200 left at 470,520 on 41cba78, 320 ns after its s.

The port's own due test already takes its report room, and the arbiter's
candidate and the group term were registered from the same `report_free` value.
A port without room is therefore no candidate. Its head stays in place and
bounds its peers at its own key, so a peer with a key at or above it still
waits and equal keys still leave together, as rule 4 asks. A head that will be
dropped is passed over whether or not its port has room, and such a head stays
a drop while it waits, as it does while it waits for its s or its data. The
peers' terms of `group_room` only held frames that no key bounds, and the port's
own term repeated its due test, so the term and the `report_room` output go.
The hold came from the first arbiter, whose message model had one report queue
for both ports and held the whole group when it could not take every report of
a cycle.

## Checks

| Check | 41cba78 | 92f4157 |
|---|---|---|
| tx unit testbench, report-room case: port 1's frame below port 0's key, past port 0's waiting end marker | left at 353,144, expected 350,200 (3 errors, seed 1) | leaves at its s, and its frame with port 0's key leaves together with port 0's |
| tx unit testbench, power-up seeds 1, 2, 3, 6 and 9 | not run whole | pass |
| `report_room_holds_peer` | port 1 320 ns late, listed | port 1 at its s (slip 0); fails only on the listed lines of the drops of ports 0, 2 and 3, which the model gives without a report path |
| top-level scenarios but `rate_*`, through `tools/known_miss.py` | 138 of 142 pass, 4 listed misses (39966a0) | 45 of the first 47 in name order pass and 2 are listed misses on 92f4157; on c6bee17, which adds the planner's timing changes, 138 of 142 pass and the same 4 are listed misses, no line unlisted |
| `make model` | every model without error | every model without error on 92f4157 and on 6aba9e6, `launch_messages` 3,095,853 states in 67 s on 6aba9e6 |

The message model now gives each port its own report queue, which the sched
side takes in either order, and takes the room into the due test without the
group hold. With the room applied after the block keys instead
(`PLANT_ROOM_AFTER_BLOCK`) a peer passes a head that then stays. A first form
with two places for each port (92f4157) was not enough: with the model's frame
script no port was ever without room while it still had a head, and `make
planted` reported that variant as not caught. With one place for each port
(6aba9e6) it is caught, and so are the six older plants of the model:

```
launch_messages-plant-room-after-block: caught: frame leaves before a group peer with a smaller or equal key
launch_messages-plant-mark-early: caught: frame leaves before a group peer with a smaller or equal key
launch_messages-plant-dropping-exempt: caught: frame leaves before a group peer with a smaller or equal key
launch_messages-plant-waited-sent: caught: frame leaves after a group peer with an equal or larger key
launch_messages-mark-beyond-visible: caught: frame leaves before a group peer with a smaller or equal key
launch_messages-pointer-clear-at-release: caught: Assertion failed: ... tx reads a ring slot that holds no committed entry
launch_messages-ack-after-pointers: caught: Assertion failed: ... tx reads a ring slot that holds no committed entry
```

`make model` on 6aba9e6, one place for each port:

```
launch_messages:   3095853 states, 16851204 rules fired in 67s.   no error
slip_pipeline:     3471296 states,  5351183 rules fired in 22s.   no error
planner_messages:  5833370 states, 30401674 rules fired in 73s.   no error
planner_pipeline:  8809828 states, 15746797 rules fired in 72s.   no error
planner_drops:     7673350 states, 23775307 rules fired in 217s.  no error
```

and on 92f4157, two places for each port:

```
launch_messages:   4094796 states, 23041035 rules fired in 94s.   no error
slip_pipeline:     3471296 states,  5351183 rules fired in 23s.   no error
planner_messages:  5833370 states, 30401674 rules fired in 65s.   no error
planner_pipeline:  8809828 states, 15746797 rules fired in 71s.   no error
planner_drops:     7673350 states, 23775307 rules fired in 210s.  no error
```

The other four models have no report room and do not hold a group for it.
`slip_pipeline` keeps one report queue of every frame, and its reports reach
the loop in launch order across the ports, which the design's turn does not
give either before or after this change.

Since peers now leave while a port waits for room, their reports take places
in the report path that the waiting port's reports took before. The turn
visits the ports in order, so the waiting port's own leaves can come a few
turns later than before. In `report_room_holds_peer` port 0's eighth drop left
at 470,168 on both 41cba78 and 92f4157. No case measures this more widely.

`make -C formal/murphi planted` ran for the seven variants of the message
model only, not for the sixteen of the other models, whose files did not
change. Not run on 92f4157 alone: the top-level scenarios after the first 47 in name
order (they ran on c6bee17, which adds only the planner's timing changes), the
whole-design synthesis and packing, and the other unit testbenches.
