# Launch planner out of context, third round on clk_tx

Head (39966a0, the RTL of 41cba78) reached clk_tx 129.79, 152.84 and 146.11 MHz
on seeds 1 to 3 against 167, where 0f0378f reached 167.62, 155.55 and 147.71.
We timed the launch planner after the report-room mend (92f4157) and after each
round of restructuring of the port copy, three seeds side by side, one core each:

```
bash flow/ooc.sh tx_planner flow/units/planner.f 167 OUT SEED flow/units/planner_clocks.py
```

Each worst path was read with the source line of its first and last flip-flop
from the placed netlist, as the LUT names mislead. Seed 1's path of head, which
the earlier record names after port 0's leave and `fills_empty`, starts at the
arbiter's `port_launch_wide` copy, runs through the shift into the head queue's
next state and ends in the 10-bit compare in front of `sized_head_match`.

## Cause

Every worst path of head and of the rounds below lies inside one port copy and
is 70 to 85 % routing. They are cones of five to seven LUTs from registers with
a wide fan-out (the link state, the waited compare's parts, the queue's load
slots, the arbiter's launch copies) into the drop registers, the head queue's
next state or the arbiter's sent registers:

```
head seed 1: port_launch_wide -> shift -> queue_next stream -> compare -> sized_head_match   7.70 ns (1.48 logic, 6.23 routing)
head seed 2: phys_up -> up_next, up_ahead -> certain drop -> due -> drop_due                 6.54 ns (1.48 logic, 5.07 routing)
head seed 3: waited_parts -> waited_next -> due -> drop_due                                  6.84 ns (1.48 logic, 5.37 routing)
```

## Changes

Each change keeps the value of every register in every cycle, so the port's
behaviour is unchanged. They are separate commits:

| Commit | Change |
|---|---|
| 235e5c7 | `up_next` and `sweeping_next` registered from the state of the cycle before, the last sweep address tested in LUTs |
| 8dfad4c | `sized_head_match` and the queue's stream matches registered from both outcomes of the shift |
| afb6faf | the drop registers' sent test reads the head, with a simulation check that no entry is loaded into the head slot of a due head |
| ab48bfb | `restart_source` from `restart_held` |
| c6bee17 | `decide_upper_up_up` from one sum |

## Figures

clk_tx in MHz against 167, and the planner's cells as the out-of-context flow
synthesizes them. Rounds 1 to 8 were timed on trees outside the repository
that differ from the commits only as the table says.

| Tree | Seed 1 | Seed 2 | Seed 3 | LUT4 | CCU2C | FF |
|---|---:|---:|---:|---:|---:|---:|
| 0f0378f (stated before) | 167.62 | 155.55 | 147.71 | | | |
| head, 41cba78 | 129.79 | 152.84 | 146.11 | 14,427 | 3,835 | 14,726 |
| 92f4157, report-room mend | 136.39 | 132.63 | 139.24 | 14,410 | 3,835 | 14,722 |
| round 1: 92f4157, up_next registered (sweep on a carry chain), sized_head_match split, a kept copy of the waited parts for the drop registers | 142.84 | 145.50 | 148.06 | 14,481 | 3,851 | 14,746 |
| round 2: round 1 and the sent test from the head | 149.28 | 148.26 | 136.89 | 14,470 | 3,851 | 14,746 |
| round 3: round 2, restart_held, the sum, the sweep in LUTs, the arbiter's sent tests split by the shift | 129.15 | 139.78 | 116.25 | 14,467 | 3,887 | 14,746 |
| round 4: round 3 without the split sent tests, the queue's stream matches registered | 141.04 | 149.57 | 141.56 | 14,544 | 3,887 | 14,758 |
| round 5: round 4 without the copy of the waited parts, c6bee17 | 146.26 | 137.16 | 152.11 | 14,508 | 3,887 | 14,742 |
| round 6: round 5 with the due test built from kept parts | 135.46 | 142.92 | 142.51 | 14,508 | 3,887 | 14,742 |
| round 7: round 5 without the sum and the registered stream matches | 143.00 | 147.62 | 141.10 | 14,463 | 3,835 | 14,730 |
| round 8: c6bee17 with a kept copy of `up` for the queue's drop terms | 131.68 | 139.39 | 156.32 | 14,516 | 3,887 | 14,746 |

```
c6bee17 seed 1: ERROR: Max frequency for clock    'clk_tx': 146.26 MHz (FAIL at 167.00 MHz)
c6bee17 seed 2: ERROR: Max frequency for clock    'clk_tx': 137.16 MHz (FAIL at 167.00 MHz)
c6bee17 seed 3: ERROR: Max frequency for clock    'clk_tx': 152.11 MHz (FAIL at 167.00 MHz)
```

clk_sched passed its 113 MHz in every run (140.31 to 196.77 MHz).

The target is not met. c6bee17 reaches the figure of 0f0378f on seed 3 only,
and is 21.4 and 18.4 MHz short on seeds 1 and 2. Against head it gains 16.5
and 6.0 MHz on seeds 1 and 3 and loses 15.7 MHz on seed 2. The eight rounds
and 92f4157 range over 129 to 149 MHz on seed 1, 133 to 150 on seed 2 and 116
to 156 on seed 3 for trees of nearly the same logic, so a single seed moves by about
15 MHz with any change, and no round beat head on seed 2. Each change took its
path off the worst list, and the next path was of the same kind, in another
port copy or another cone of the same copy:

```
round 5 seed 1: up -> pushed drop -> leave effects -> queue_next -> arbiter's sent registers   6.84 ns (1.48 logic, 5.36 routing)
round 5 seed 2: due window compare -> certain drop -> due -> drop_due                           7.29 ns (1.48 logic, 5.82 routing)
round 5 seed 3: post due -> arbiter decision loop -> launch -> version step                     6.57 ns (1.48 logic, 5.10 routing)
round 7 seeds 1 to 3: queue load slots -> leave effects -> queue_next -> arbiter's sent registers, 6.77 to 7.09 ns
```

The kept copy of the waited parts (rounds 1, 2 and 4) moved the drop
registers' path off the worst list, but the copy's own select made the waited
compares the worst path on seeds 1 and 2 of round 4, so it went. The split
sent tests of round 3 put the leave's effects in front of a kept net and made
that path longer on two seeds, and the kept parts of the due test in round 6
gave a cone of six LUTs behind the shared `waited_next` LUT. The copy of `up`
in round 8, against the long first route from `up` on seed 1 of round 5, lost
15 and 18 MHz on seeds 1 and 2. None of these was kept.

## Size

Against head, c6bee17 adds 81 LUT4, 52 CCU2C and 16 flip-flops to the planner
(about 1 % of it), and 92f4157 alone takes 17 LUT4 and 4 flip-flops out. The
sum of c6bee17 accounts for the CCU2C (a 45-bit chain per port in place of a
20-bit one and a 25-bit AND), and the registered stream matches for most of the
LUT4 (five compares of 10 bits per port in place of three). Without those two
(round 7) the planner has 36 LUT4 and 4 flip-flops more than head and the same
CCU2C, and reaches 143.00, 147.62 and 141.10 MHz.

`make pack` on a18cb2a (the RTL of c6bee17) synthesizes the whole design to
46,045 LUT4, 8,989 CCU2C and 61,093 flip-flops, against 45,833, 8,929 and
61,077 on head, and packs it to 76,293 LUT cells (91 %) against 75,957 (90 %).
The reset fan-out, copy merge, synchronizer input, control set and global
checks pass:

```
Info: 	        TRELLIS_COMB:   76293/  83640    91%
Info: 	          TRELLIS_FF:   60855/  83640    72%
Info: 	              DP16KD:     183/    208    87%
copy_merge: 61093 flip-flops read, 0 merged across copies
control_sets: 61093 flip-flops in 221 clock and LSR pairs, at least 7867 tiles
```

So the design grows by 336 LUT cells where it must shrink. The whole design
was not packed without the sum and the registered stream matches.

## How behaviour was checked

| Check | Result on c6bee17 |
|---|---|
| `make lint` | clean, and on every commit above |
| tx unit testbench, power-up seeds 1, 2, 3, 6 and 9 | pass |
| rewrite unit testbench, power-up seeds 1 and 2 | pass, 359 frames |
| planner unit testbench (time copy), seeds 1, 2, 3, 6 and 9 | pass |
| `formal/equiv/cosim.sh 92f4157 2000000 OUT`, seeds 1, 2 and 3 | 0 mismatches on each, with 5,722 to 6,955 launches, 32,911 to 39,228 drops and 450 to 513 tx resets a seed |
| the same against a planted copy whose drop registers ignore the seen bit | 224,962 mismatches in 400,000 cycles, the first at cycle 6,698 |
| top-level scenarios but `rate_*`, through `tools/known_miss.py` (three runners) | 138 of 142 pass and 4 are listed misses, as on head (`drop_run_38_certain`, `drop_run_long_frames`, `report_room_holds_peer`, `reset_tx_ring_only_stream_drops`), no line unlisted; `smoke`, `link_drop_rejoin`, `drop_behind_three_certain`, `drop_behind_waited_return`, `reset_tx_dropping_status` and the eight `planner_*` cases among the passes |

The co-simulation compares every output of the port copy, so it stands for
each step above only together with the others. Its PASS line is not printed
(known issue 51). The simulation check of afb6faf did not fire in the tx unit
testbench on seed 1 of five planted copies: a due test without
`!head_changed`, the head timer without its count test, the same also without
`data_ready`, a load slot one place too high, and a head due in every cycle
that does not follow a change. Each failed the testbench in
other ways first. With its condition taken on `timers_due` instead of `due` it
did not fire either and the testbench passed, so the terms of the due gate keep
a head from being due beside a load. It fired at 604 ns on a copy whose
condition leaves out `due`, so it is known to run, but no planted fault was
seen to reach it.

## Not run

Place and route of the whole device, the full-length `rate_*` scenarios, the
netlist smoke run, coverage, the four-state run and the unit testbenches other
than tx, planner and rewrite. `make pytest` passed (673 tests). The rounds'
intermediate trees had lint and out-of-context timing only, and the commits
between 92f4157 and c6bee17 were not timed or tested one by one.

## Not merged

The five timing commits (235e5c7, 8dfad4c, afb6faf, ab48bfb, c6bee17) are reverted before the
merge, and only the report-room mend (92f4157) and its model and documents go into the main line.
The final tree gained 16.5 and 6.0 MHz on seeds 1 and 3 and lost 15.7 MHz on seed 2, which is
within the 15 MHz that a seed moves between nearly equal trees, and it cost 212 LUT4 and 52 CCU2C
(336 packed LUT cells), while the design must shrink before it can be laid out. The drop runs and
the join markers also change the planner's port copy, so these paths are timed again on the
merged tree.
