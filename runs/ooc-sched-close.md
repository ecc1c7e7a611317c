# Scheduler links and copies, out of context and untimed

`flow/ooc.sh sched_top flow/units/sched.f 113 OUT SEED` on seeds 1 to 3, with
the base run on main at 737a5d3 and the final run on 5397f0a (its merge with
main, 9023e9a, synthesizes to the same `sched_top` netlist). The whole device was
placed and routed untimed with `flow/pnr.sh NETLIST OUT SEED --no-tmdriv`, seed 2
on 5397f0a and seed 1 on 3874633, which differs from it only in how the
watermark copy for the rings is loaded. Both precede the launch planner that
main gained at fb3d1a5.

## Cause

In the untimed routes of b4c1552 (the eighth placement) clk_sched reached 78.8
and 82.1 MHz against 85.01, and both worst paths crossed into the scheduler's
decisions with about 10.3 ns of routing. On seed 1 the lookahead limit ran
through the heap-top compare and the port select into the watermark candidate.
On seed 2 the path started at a credit register of the scheduler itself (its
source is line 1259 of `sched_top.sv`, the ring credit block), which the placer
had put beside port 0's ring at X2/Y55, and nextpnr had named after the ring's
epoch input:

```
Info:   clk-to-q  0.40  0.40 Source scheduler.limit_TRELLIS_FF_Q_39.Q
Info:    routing  5.05  5.44 Net scheduler.due_TRELLIS_FF_Q_DI_LUT4_D_Z_LUT4_D_Z_LUT4_D_Z_LUT4_Z_14_C[0] (82,31) -> (87,33)
Info:      setup  0.29 12.70 Source scheduler.wm_candidate_TRELLIS_FF_Q_3.LSR
Info: 2.46 ns logic, 10.23 ns routing

Info:   clk-to-q  0.40  0.40 Source transmit.g_port[0].port.ring.wr_epoch_LUT4_B_Z_LUT4_C_Z_TRELLIS_FF_DI.Q
Info:    routing  4.36  4.76 Net transmit.g_port[0].port.ring.wr_epoch_LUT4_B_Z_LUT4_C_Z_TRELLIS_FF_DI_Q[0] (2,55) -> (73,39)
Info:      setup  0.00 12.18 Source scheduler.pop_hot_TRELLIS_FF_Q.M
Info: 1.84 ns logic, 10.35 ns routing
```

The credit count read the landing registers of the ring status in the same
cycle, and the ring link's valid flag, epoch and watermark were the registers
that the pop choice, the count and the watermark compare read. The placer was
free to pull that whole group towards the ring. Out of context the worst path of
the base was the stop limit block RAM output straight into the stop compare
(4.26 ns clock to output, 7.87 ns in all).

## Changes

- The ring status is registered once more (`seen_*`) before the credit count
  reads it, and the register request and the time-valid level land in registers
  of their own before any decode. Register accesses take one sched cycle more.
- The ring link's valid flag, epoch and watermark leave from registers that no
  decision reads (`ring_valid_link`, `epoch_link`, `wm_link`), and the decisions
  read copies (`ring_sending`, `session_epoch`, `wm_candidate`).
- Each port forms its watermark candidate in a register of its own (`wm_top`)
  from a limit copy of its own, and the port select reads those registers. The
  watermark can therefore trail a rising heap top by a cycle, which only lowers
  it. The sent value loads from a copy of the send flag a cycle after the
  compare.
- The stop limit is copied out of its block RAM in the idle second cycle of the
  slot, before the stop compare.
- Every heap stage follows the clear flag in its own copy.

The first netlist of these changes kept none of the copies: yosys merged the
four limit copies into `limit`, because an unpacked array goes through a memory
and loses its keep, and it merged `ring_sending` and `session_epoch` into the
link registers even as packed vectors with keep blocks of their own. The limit
copies are now packed, and the two decision copies have no reset, so they differ
from the link registers in kind. The final netlist has 64 + 256 limit registers
and both copies of each ring flag.

## Out of context

| Run | LUT4 | TRELLIS_FF | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|
| main 737a5d3 | 6,605 | 6,987 | 127.06 | 127.76 | 128.24 |
| 3874633, watermark copy through its own port select | 7,081 | 7,759 | 123.79 | 126.36 | 132.98 |
| 5397f0a, final | 6,826 | 7,753 | 128.75 | 129.85 | 124.75 |

Figures are clk_sched in MHz after routing, against the 113 MHz margin target.
Every run meets it. The worst paths of the final runs all stay inside the
scheduler: the register request decode into the RATE write enable (seeds 1 and
2), and the heap top through the pending-stream compare and the pop choice into
`pop_hot` (seed 3).

```
Info: Max frequency for clock 'clk': 128.75 MHz (PASS at 113.00 MHz)
Info:   clk-to-q  0.40  0.40 Source req_q_TRELLIS_FF_Q_41.Q
Info: 1.84 ns logic, 5.93 ns routing
Info: Max frequency for clock 'clk': 124.75 MHz (PASS at 113.00 MHz)
Info:   clk-to-q  0.40  0.40 Source ev_stream_TRELLIS_FF_Q_6.Q
Info: 2.02 ns logic, 6.00 ns routing
```

`slip_loop.sv` did not change. On the merge (9023e9a), `flow/ooc.sh slip_loop
flow/units/slip.f 113` gives 124.53 and 118.60 MHz on seeds 1 and 2, the
figures of its last record.

## Whole device, untimed

`flow/synth.sh` gives 35,249 LUT4 and 43,825 flip-flops on 3874633 and 35,083
and 43,819 on 5397f0a, against 34,809 and 43,065 on b4c1552. 5397f0a seed 2
routed in 1,417 router2 iterations (about an hour) with no hold violation
reported. 3874633 seed 1 was stopped at iteration 2,075 with 59 overused wires,
after hovering between 100 and 300 from iteration 600 on (b4c1552 seed 1 had
routed in 978).

| Clock | Target | b4c1552 seed 2 | 5397f0a seed 2 |
|---|---|---|---|
| clk_sched | 85.01 | 82.1 | 75.26 |
| clk_tx | 125 | 70.1 | 65.98 |
| clk_mem | 133.33 | 78.4 | 75.29 |
| clk_host | 60 | 71.1 | 63.01 |

clk_sched got worse. Its worst path is now the sched reset, from its
synchronizer into port 3's ring write pointer, which these changes do not touch:

```
Info:   clk-to-q  0.40  0.40 Source gigabit_to_sched.rst_TRELLIS_FF_Q.Q
Info:    routing  12.60  13.00 Net domain_rst[5] (29,19) -> (94,91)
Info:      setup  0.29  13.29 Source transmit.g_port[3].port.ring.wr_ptr_TRELLIS_FF_Q_1.LSR
Info: 0.68 ns logic, 12.60 ns routing
```

The paths that these changes aimed at did shorten. Latest arrival in ns at
each group of endpoints, from the detailed net timing of the two seed 2 runs:

| Endpoints | b4c1552 | 5397f0a |
|---|---|---|
| `wm_candidate` | 11.38 | 5.16 |
| `wm_top` (new stage) | | 10.10 |
| `wm_sent` | 10.42 | 4.66 |
| `cond_stop_sent` | 10.24 | 6.14 |
| `pop_hot` | 12.18 | 12.26 |

The pop choice itself stays at 12.3 ns, now without a source outside the
scheduler, and the scheduler's stream index into the stop limit block RAM
address (12.59 ns) and the decision into `dyn_r` (12.10 ns) follow it. The
untimed placer spreads the scheduler across its EBR rows, so these internal
paths decide clk_sched in an untimed route, and only a timing-driven run with
the floorplan can show whether the unit closes.

Over the last hundred iterations of the seed 1 run, 61 % of the overused wire
uses by net were the scheduler's and the slip loop's, about the share that
b4c1552 had at the same stage (59 %). The heap key and child nets lead as
before, and the heap tops (`top_key`) and the new limit copies (`limit_port`)
come next, because every top now feeds its own candidate register and every
limit copy reaches a compare and a candidate.

## Scenarios

Every non-rate scenario and `smoke` ran on 3874633 and again on the merge with
main (9023e9a). 56 of 57 scenarios and `smoke` pass, and
`review_zero_quanta_stale_post` fails only on its listed lines
(`tools/known_miss.py`). The observed departures (`observed.jsonl`) of all 58 runs
on 3874633 are byte for byte those of main at 737a5d3,, and those of the merge are
those of main at ceaf885, so the added stages delayed no pop far enough to move
a launch. On the last merge with main (a23edf9) 62 of 64 scenarios and
`smoke` pass, and `review_zero_quanta_stale_post` and
`planner_stale_post_zero_quanta` fail only on their listed lines. All unit testbenches pass on power-up seeds 1 and 2, lint is clean,
376 pytest tests pass and the four planted faults are caught, all on the
merge.

## Not run

No timing-driven whole-device run was made. Of the untimed runs, only 5397f0a
seed 2 routed, 3874633 seed 1 was stopped unfinished, and seeds 3 and 4 were not
placed, so the seed 2 figures are one placement each and within the spread
that earlier records show between seeds. Crossing delays were not checked, and
the rate scenarios were not run.
