# Ninth whole-device placement: the launch planner

Commit ceaf885 is the first whole device with the launch planner: every port's
launch state sits beside the arbiter at the bottom centre, and the ports keep
the ring, refill, buffer and MAC (`doc/launch_protocol.rst`, "Launch planner").
Its netlist has 35,424 LUT4, 48,770 flip-flops, 181 EBR and 6 multipliers. It
was placed and routed timing-driven on seeds 1 and 2 (`flow/pnr.sh`, router2,
EBR plan) and untimed on seed 1 (`--no-tmdriv`), side by side with other jobs
on the machine. The untimed seed 2 run of the first planner commit fb3d1a5 ran
before them. None of the four routed, so this record has no routed clock or
crossing figure.

## Routing

| Run | Started | Router iterations | Overused wires at the last iteration | Outcome |
|---|---|---|---|---|
| fb3d1a5 seed 2, untimed | 00:16 | 220 | 2,828 | stopped at 01:45 |
| ceaf885 seed 1, timing-driven | 01:11 | 198 | 6,476 | stopped at 03:49 |
| ceaf885 seed 2, timing-driven | 01:11 | 194 | 6,330 | stopped at 03:49 |
| ceaf885 seed 1, untimed | 01:45 | 332 | 2,494 | stopped at 03:49 |

The b4c1552 untimed runs routed in 644 and 978 iterations, so an untimed run
here could still have finished. The timing-driven runs fell from about 32,000
overused wires to about 6,500 in their first 180 iterations and then stayed
there, as every earlier timing-driven run did at a higher or lower level.

```
ceaf885 seed 1 timing-driven: Info:     iter=198 wires=1319806 overused=6476 overuse=6495 archfail=NA
ceaf885 seed 2 timing-driven: Info:     iter=194 wires=1322115 overused=6330 overuse=6345 archfail=NA
ceaf885 seed 1 untimed:       Info:     iter=332 wires=1313993 overused=2494 overuse=2495 archfail=NA
```

## Where the overuse lies

`tools/congestion.py` on the last heatmap of the timing-driven seed 1 run
(iteration 189):

```
overuse by region (regions overlap):
  ports_left      5668 (42.8 %)
  ports_right     7573 (57.2 %)
  memory          1062 ( 8.0 %)
  sched           4476 (33.8 %)
  launch          7050 (53.2 %)
```

Before the planner the right-hand ports' region held 70 % of the overuse and the
launch region 30 % (18be0be). The planner has moved it towards the centre: the
launch region, which now holds the arbiter's key compares for all four ports,
the four head queues with their 64-bit timers and the four reports, carries
over half of it, and the columns with the most overuse are 74 to 94, just right
of the centre line, over most of the die's height. The arbiter's compare matrix
reads each of the twelve 74-bit keys at up to nine compares, and those buses
now meet in one place instead of being spread over the ports.

The cause is therefore the planner's density at the bottom centre together with
the long links into it, and the next attempt is to spread it: each port's copy
placed towards its own side of the centre line, and fewer key bits on the
compare matrix. Neither was tried in this session.

## Out of context

The planner and one port were timed alone (`runs/ooc-planner.md`): the planner
reaches 146.4 and 155.2 MHz and one port's transmit side 171.6 and 161.5 MHz
against 167 on ceaf885, and its receive clock passes. The decision loop is no
longer the planner's worst path.

## Not run

No crossing check, timing summary or bitstream, because no run routed. The
memory links (f5bdee0) and the scheduler's registered inputs (05d9784) came in
after ceaf885 and were not placed with the planner.
