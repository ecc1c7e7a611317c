# Launch planner out of context, second round on clk_tx

The merge af1dfea put the first round's mends onto the certain drops (a
fourth decision counter per port) and the seen counts after a tx reset (a
counted bit per stream). It gave clk_tx 156.37, 154.20 and 155.81 MHz on
seeds 1 to 3, against 164.0, 167.1 and 164.5 MHz on 3801485. We timed every
step alone, three seeds side by side:

```
bash flow/ooc.sh tx_planner flow/units/planner.f 167 OUT SEED flow/units/planner_clocks.py
```

Each worst path was read with the source line of every flip-flop taken from
the netlist that the run placed. The LUT names mislead here, as they did in
the first round. The path that the report names after `due_posted.le` and
`restart_source` starts at the arbiter's `free` and ends at
`port_launch_wide`, and the one named after `data_ready` starts at `up`.

## Cause

The worst clk_tx paths of af1dfea were these:

```
seed 1: arbiter free -> candidate (port 0 head_seen select) -> stay1, stay0 clears -> launch -> port_launch_wide[2]   6.40 ns (1.12 logic, 5.28 routing)
seed 2: port 2 queue[0] s -> waited compare (carry chain) -> up_next pick -> waited_lower_eq                          6.49 ns (1.48 logic, 5.01 routing)
seed 3: port 1 up -> marked count take (!up || seen_clear) -> marked_count step select -> marked_count                6.42 ns (1.30 logic, 5.12 routing)
```

The first comes back to the seen bit. The candidate that the arbiter forms
in its single-cycle loop picks between two registers by `head_seen`, which
is placed in the port next to its many other readers, so the LUT sits between
the port and the arbiter and the loop crosses that distance twice (1.60 and
1.62 ns). The second and third are port registers with long fan-outs (`up`,
the head queue) read a few LUTs in front of a register on the far side.

## Changes and figures

clk_tx in MHz on seeds 1 to 3 and clk_sched on the same seeds. clk_sched
passed its 113 MHz in every run.

| Commit | Change | clk_tx seed 1 | seed 2 | seed 3 | clk_sched seeds 1 to 3 |
|---|---|---:|---:|---:|---|
| 3801485 | before the first round | 163.99 | 167.08 | 164.53 | 192.49, 186.99, 167.76 |
| af1dfea | start | 156.37 | 154.20 | 155.81 | 188.64, 180.31, 169.64 |
| d63bed3 | due_sent and drop_ready from one register each | 157.46 | 145.94 | 150.35 | 150.06, 141.12, 165.37 |
| 1a686f2 | the counts' clear and seen-count take from one register each | 150.01 | 152.14 | 166.61 | 177.05, 175.28, 168.44 |
| 0b6eef3 | the waited compares read a copy of the head's s | 157.53 | 150.01 | 163.67 | 175.04, 170.53, 173.79 |

A head is due at the earliest in its fourth cycle in place, a cycle after its
seen bit has settled, and nothing writes that bit before the head leaves. So
d63bed3 registers due_sent and drop_ready with the seen bit of the cycle
before, and the candidate no longer reads head_seen. A simulation check
fires if the bit changes in a cycle that follows a due cycle. 1a686f2
registers `!up || seen_clear` and `forgetting || uncounting` from the next
state of their terms, so the counts start from one register each. 0b6eef3
gives the waited compares a copy of the head's s of their own. The copy and
the head queue each have a keep block, because synthesis otherwise merges the
queue's flip-flops into the copy.

None of the three worst paths of af1dfea is on the worst path of 0b6eef3.
Those are now the following:

```
seed 1: port 3 queue[0] -> queue_next drop (push) -> sent test -> due registers      6.35 ns (1.48 logic, 4.87 routing)
seed 2: port 3 head_seen -> head_passed -> clear of port 0 -> launch -> port_launch  6.67 ns (1.30 logic, 5.37 routing)
seed 3: report_fifo.link side_a seen -> ready -> push -> write pointer and level    6.11 ns (1.48 logic, 4.63 routing)
```

The first was made by d63bed3, which took the sent test's `queue_next` terms
into the due registers. The second is the arbiter's loop through the pass-over
select, which the first round also met, and the third is the report crossing's
write side in `async_fifo`, as in the first round.

The target is not met. 0b6eef3 is 6.5, 17.1 and 0.8 MHz short of 164.0,
167.1 and 164.5 MHz, and against af1dfea it gains 1.2 and 7.9 MHz on seeds 1
and 3 and loses 4.2 MHz on seed 2, on the arbiter path above.

The planner grew from 11,346 to 11,544 LUT4 and from 13,578 to 13,930
flip-flops. The flip-flops are the copy of s (64 a port) and 76 queue bits
that the keep block holds although nothing reads them.

## Tried and dropped

Six more changes were made on top of 0b6eef3 and timed in the same way. Each
took its path off the worst list, but none gained on three seeds, so the
branch ends at 0b6eef3. They are kept on the side branch `timing2-tried`, whose
first three commits have the trees of d63bed3, 1a686f2 and 0b6eef3.

| Commit | Change | clk_tx seed 1 | seed 2 | seed 3 |
|---|---|---:|---:|---:|
| 5b65168 | the due registers read the head itself, as in a due cycle it neither moves nor takes a bitmap write | 129.12 | 154.01 | 157.08 |
| c61f5dd | the arbiter forms each clear for both values of the peer's seen bit | 154.61 | 131.04 | 144.18 |
| 78f9531, 768c30d | the post slots' head index kept as a copy, and a register copy of the head's marker bit for the arbiter (timed together) | 147.19 | 154.89 | 148.99 |
| abee553, 10b209f | copies of the epoch for the post slots, and the report's launch time picked a cycle later off launch_wide (timed together) | 151.42 | 144.76 | 155.11 |
| 0b6eef3 with 5b65168 and 78f9531 | | 151.88 | 144.36 | 154.54 |
| the same with abee553 | | 142.80 | 151.95 | 131.37 |

The worst paths of these 18 runs were the post slots' epoch test, from
`epoch` or the post FIFO's read side to the slots' valid bits and enables
(8 runs), the post FIFO's fetch LUT, placed beside the slots and 2 ns from its
own pointers (2), the arbiter's loop and its inputs (2), the pass-over copies
through the waited and sent terms (2), and once each the report crossing, the
frame end's select from `port_launch_wide`, the watermark's count of pushed
entries and the post slots' head index. That last one (5b65168, seed 1) read
the queue's own flip-flops, because 0b6eef3 had merged `head_index` into the
kept queue, and 78f9531 keeps it as a copy again.

The arbiter change of c61f5dd was proved equal to the arbiter of af1dfea fed
with `head_passed = head_seen ? passed_if_seen : passed_if_unseen` by yosys
(`equiv_make`, `equiv_simple -seq 2`, `equiv_induct -seq 2`, 2,012 cells
proven). The same check with the two forms of the clear swapped left 12
cells unproven.

## How behaviour was checked

`formal/equiv/cosim.sh af1dfea 4000000 OUT "1 2 3"` ran the port copy of every
timed commit above against that of af1dfea. Every seed ended with 0 mismatches,
with 6,412, 8,573 and 7,249 launches, about 17,000 drops and 1,000 tx resets
each. Its PASS line needs more launches than the design makes, so each seed
printed FAIL. A planted fault (the sent test of 5b65168 without its first-of-set
term) gave 3 mismatches in 400,000 cycles, and the head check of 5b65168,
planted to fire on every due head, stopped the run at the first one.

| Check | Result on 0b6eef3 |
|---|---|
| `make lint` | clean, and on every commit above |
| tx unit testbench, power-up seeds 1, 2, 3, 6 and 9 | all pass, also on d63bed3 and 1a686f2 |
| top-level scenarios planner_\*, review_\*, link_drop_\*, drop_behind_\*, tx_reset_\*, reset_tx\*, \*marker\*, \*stop\*, rate_64_4port and smoke (48) | all pass, none listed as a miss. rate_64_4port compared 11,904 departures with 0 mismatches |

## Not run

Whole-device synthesis, place and route, the other unit testbenches,
`make pytest` and the Murphi models were not run. `make docs` passed. The commits of
`timing2-tried` had lint and the cosim only, apart from 12 of the scenarios
above on 768c30d, which passed, and the tx unit testbench on the two stacks of
the last rows, which passed on all five seeds.

`flow/ooc.sh` does not mark the flip-flops that drive kept wires as kept,
which `flow/synth.sh` does. In these out-of-context netlists every reset copy
of clk_tx in the planner is therefore one flip-flop with 1,666 loads, and
before 0b6eef3 the head's ring index and `head_index` were one set of
flip-flops. With that step added to a copy of the script, 0b6eef3 keeps 38
reset copy flip-flops instead of 6 (14,214 flip-flops in all) and gives
147.28, 149.63 and 139.00 MHz on seeds 1 to 3, on the post slots and the
arbiter's kept copies. The script itself was left as it is, so every figure
above comes from the flow that the earlier records used.

## Outcome

The branch is not merged, because it loses 4.2 MHz on seed 2 against af1dfea
and merges `head_index` into the queue. The RTL stays that of af1dfea, and the
commits above stay on the branches `timing2` and `timing2-tried`.
