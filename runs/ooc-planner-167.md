# Launch planner out of context at 167 MHz

The launch planner (`tx_planner` with its arbiter and the four port copies)
was timed alone against 167 MHz on clk_tx and 113 MHz on clk_sched, seeds 1
and 2 side by side:

```
bash flow/ooc.sh tx_planner flow/units/planner.f 167 OUT SEED flow/units/planner_clocks.py
```

It reached 148.7 and 148.5 MHz on main at f3cbefe, whose planner is that of
cebe7bc, and 173.1 and 168.4 MHz on f163825. Main then gained the group epoch
on posts (566f34b), which added a path across the ports, and after the merge
the planner reaches 162.9 and 167.3 MHz on b35cb14, so 167 MHz is met on
seed 2 only. No decision, no decision cycle and no output cycle changed.

## Cause

The worst path of each run only named the first of many. To see the rest we
routed seed 1 of f3cbefe again with nextpnr's `--post-route` hook writing the
routed delay of every arc, and summed those along every register-to-register
path. 479 clk_tx endpoints were over 5.99 ns, in about ten groups, and every
one had 4 to 5.5 ns of routing. Almost all combined registers from different
parts of a port's copy in several LUTs, so the placer split the LUTs between
the parts and the path crossed the port twice. The groups were these:

- the late count's enable and the due test, from the three due compares, the
  head's age and valid bit, the pause state and data_ready;
- the head queue's enables and its drop bits, from the queue count and
  leave_q through the fill slot, the clear compare and the push drop;
- the seen block RAM's output (4.26 ns to its pin) through two LUTs of the
  sent test, also reached from leave_q through queue_next;
- 61- to 64-bit carry chains in one cycle: the decision-time counters, the
  pause end (start select plus length), the ends of a launch and the
  start-against-decision compare of a pause;
- the watermark's enable through a subtraction of the entry counts;
- the report head: synthesis read the bypass in front of `rep` as a
  transparent read, registered the LUT RAM's read address in its place, and
  so put each port's LUT RAM read in front of the planner's select and LUT RAM
  write;
- the arbiter's decision loop, which read `launched` from a register merged
  with a port's 64-bit select copy, and each port's dropping state from
  registers placed in the port;
- the planner's collection count through the report crossing's ready, and the
  collect decision driving the report queue's write enables.

## Fix

Every change keeps the registers' values in every cycle, except where noted.

| Group | Change |
|---|---|
| due test, late count | The timer part of the due test is registered from the next state of its terms (`le_next` of each compare, the next count and age, the pause state of the next cycle), in one register beside each compare. `tx_time_le` gained the `le_next` output and splits its upper equality in two. |
| head queue | The fill of an empty queue, the head change and the slot the next entry loads into are registered from the next count. A clear only comes with the shift, so each slot compares the entry it shifts in with the head and no select comes before the compare. The clears take their own copy of leave_q, and whether a clear hits the pushed stream is registered a cycle ahead. |
| seen, sent test | Both outcomes of the sent test are registered and the registered seen bit picks. The block RAM feeds head_seen alone. Each bitmap is written through one port whose address depends only on the sweep or forget state. |
| carry chains | The counters step their upper bits from a copy incremented in the cycle before (valid because the next step is at least 16 cycles or a 3-cycle load hold later). The launch ends and the pause end add over their lower bits only and pick the upper bits or a copy plus one, the pause end from both starts in parallel and over its 512 ns units. The pause start is compared in halves. |
| watermark | Whether the pushes have caught up is registered from the next counts. |
| report head | `rep` holds while nothing moves, reads only the entry after the head from an index register of its own, and both outcomes of the bypass are registered for the grant to pick. While the queue is empty `rep` may hold an older report than the head slot; rep_valid is low then and the collecting turn never takes it. |
| arbiter | `launched` has a keep block of its own. Each port gives the arbiter kept copies of its due, sent, recent-leave and dropping registers. The upper equalities of the key compares are registered in two halves. |
| collection | The planner's count is worked out for both values of the crossing's ready, which picks in the last LUT. The report queue's tail slot is written in every cycle, which is safe because the grant keeps the count at three or less. |

Three tries were dropped: the report read index registered from the planner's
next grant (two long hops, seed 2 at 151.8 MHz), the seen bitmap in LUT RAM
(its read mux spread out, 153.1 and 140.9 MHz) and a third copy of the seen bit
for the counts (156.4 and 154.0 MHz).

## Figures

clk_tx in MHz. clk_sched passed 113 MHz in every run (134 to 197 MHz).

| Commit | Step | Seed 1 | Seed 2 |
|---|---|---:|---:|
| f3cbefe | main, the planner of cebe7bc | 148.70 | 148.46 |
| 16427bb | due timers, queue control, adders and counters split, arbiter equality | 163.37 | 156.30 |
| 1329ddd | pause end from both starts, report head holds | 171.06 | 157.53 |
| 59e40f8 | own `launched` and seen copies, collection count by ready | 169.43 | 162.89 |
| bebf8eb | bypass outcomes registered, one write port per bitmap | 161.89 | 168.32 |
| 6181a56 | arbiter copies of the port registers | 161.92 | 170.15 |
| c5af87a | equalities halved, pause in 512 ns units, clear copy, push match | 168.61 | 160.33 |
| a173793 | report queue written in every cycle | 175.38 | 162.84 |
| 96f71a8 | seen block RAM to head_seen alone | 173.13 | 168.41 |
| f163825 | merge with main, same RTL as 96f71a8 | 173.13 | 168.41 |

The same netlist gives 168.04 and 164.07 MHz on seeds 3 and 4, so the margin
of a third held on three of four seeds and was thin.

```
f163825 seed 1: Max frequency for clock    'clk_tx': 173.13 MHz (PASS at 167.00 MHz)
f163825 seed 2: Max frequency for clock    'clk_tx': 168.41 MHz (PASS at 167.00 MHz)
seed 1: g_plan[0].plan pause end -> gap_pause upper compare                5.78 ns (2.36 logic, 3.42 routing)
seed 2: g_plan[1].plan clear_leave -> clear_valid -> queue_next drop -> sent test   5.94 ns (1.29 logic, 4.64 routing)
```

## After the merge with the group epoch

Main's group epoch (3ea95dc to 566f34b) gives each port an epoch that steps
with an event of any port of its group. The event was a LUT over five port
registers, the planner spread it over the group with another two LUTs, and
each port's epoch register and post slots took the result in the same cycle,
so the path crossed between ports twice. Registering the event from the next
state of its terms leaves one crossing.

| Commit | Step | Seed 1 | Seed 2 |
|---|---|---:|---:|
| a6d2b42 | merge with main at 566f34b | 157.18 | 154.37 |
| b35cb14 | epoch event registered | 162.87 | 167.34 |

A further try tested the restart term without its age (exact, since a restart
only starts with the age at zero) and gave 153.96 and 165.48 MHz, so it was
dropped. The worst paths of b35cb14 and of the runs around it all start in
the group epoch logic or in the report crossing:

```
b35cb14 seed 1: g_plan[0] forgetting -> restart_source -> epoch event                    6.14 ns (1.12 logic, 5.03 routing)
b35cb14 seed 2: g_plan[3] epoch register -> post epoch compare -> post slot enables     5.98 ns (1.12 logic, 4.86 routing)
a6d2b42 seed 2: report_fifo link ready -> push (beside its LUT RAM) -> write pointer      6.48 ns (1.29 logic, 5.18 routing)
```

The first starts at a register that also drives the restart copies, so the
placer keeps it away from the event register. The second is the post epoch
compare in front of the post slots' enables, which the post FIFO's output
feeds in the same cycle. The third lies inside `async_fifo`: its push enables
every cell of the FIFO's LUT RAM, so the placer puts the push LUT among them,
and the write pointer, beside the link logic, takes push back in the same
cycle. That one reached 6.0 to 6.5 ns on several placements before the merge
too. The first two lie in the port's group epoch and post logic, the third in
`async_fifo`, which this change left alone.

## Cost

On f163825 against f3cbefe, the planner alone grew from 6,805 to 7,844 LUT4, 2,563 to 2,575 CCU2C and
9,800 to 11,315 flip-flops (15,613 to 16,756 packed LUT cells), about 265 LUT4
and 370 flip-flops a port, most of them in the report head register with its
hold select and in the copies of the counters' and sums' upper bits. LUT RAM
(494) and block RAM (8) are unchanged.

## How behaviour was checked

`formal/equiv/cosim.sh f3cbefe 2000000 OUT` ran the port copy against its
form on f3cbefe on seeds 1 and 2 with no mismatch (6,291 and 8,434 launches,
459 and 514 tx resets, 674 and 636 pauses). Two changes were made to its
testbench. Half of the time loads now jump to just below a multiple of
2^44 ns, so the upper bits of the times and of the split sums carry. The
report word is compared only while rep_valid is high, for the reason given
above. Planted copies of the port were caught: the pause end without the carry
of the decision-time start (10,424 and 1,781 mismatches), without the carry of
the frame-end start (0 and 261), the far counter without its carry (1,739,406
and 1,780,574), and the report index starting at the head (32 and 52). Before
the jumps were moved to 2^44 ns, the first of these went unseen.

After the merge the testbench also drives the epoch step, compares the epoch
event, and gives three posts in four the port's current epoch.
`formal/equiv/cosim.sh 566f34b 2000000 OUT` then ran b35cb14's port against
main's on seeds 1 and 2 with no mismatch (5,314 and 7,826 launches, 474 and
454 tx resets, 651 and 650 pauses).

`formal/equiv/run.sh tx_arbiter f3cbefe 10 OUT` found no cycle in 10 in which
a launch output of the arbiter differs. The planner's own collection changes
were not checked formally. They are covered by the top-level scenarios.

| Check | e58630a (before the merge) | b35cb14 (after the merge) |
|---|---|---|
| `make lint` | clean | clean |
| top-level scenarios (`runall.sh`) | 63 of 65 pass, the two listed zero-quanta misses fail as listed (`tools/known_miss.py` accepts both) | 66 of 66 pass (65 scenarios and smoke, no listed miss left) |
| tx unit testbench, power-up seeds 1 and 2 | pass | pass |
| planner time-copy and host unit testbenches | pass | pass |
| `make pytest docs` | 411 tests and 9 documents pass | 411 tests and 9 documents pass |

Whole-device synthesis, place and route, the netlist smoke run, the four-state
run and the unit testbenches that take no transmit RTL were not run, so the
whole design's utilization after this change was not measured. The out-of-context
run of main at 566f34b alone was not made, so the cost of the group epoch
before this change's last step is known only from a6d2b42.
