# Release steps on 5752962: every simulation step passes, no seed routes

`make full` from a fresh clone of 5752962 (RTL of 7af6687, synchronous resets built in LUTs),
started at 09:39 and ended at 12:04, when the four place-and-route runs were stopped by hand
after 2 h 19 min (below). A CI run and the runs listed at the end shared the
machine for part of the time. The summary table of `tools/release_summary.py`:

| Step | Result | Figure | Time |
|---|---|---|---|
| synth | pass | 41,276 LUT4, 58,795 TRELLIS_FF, 183 DP16KD, 6 MULT18X18D | 0 s |
| smoke | pass | 119 departures frame for frame | 312 s |
| pnr_seed1 | fail | routing unfinished after 574,000 router1 iterations with 150,460 arcs left | 8,367 s |
| pnr_seed2 | fail | routing unfinished after 538,000 router1 iterations with 161,017 arcs left | 8,366 s |
| pnr_seed3 | fail | routing unfinished after 601,000 router1 iterations with 158,394 arcs left | 8,366 s |
| pnr_seed4 | fail | routing unfinished after 662,000 router1 iterations with 139,832 arcs left | 8,367 s |
| coverage | pass | 95.6 % of 2,223 lines, target 90 % | 5,204 s |
| netlist_smoke | pass | 119 departures frame for frame | 1,216 s |
| fourstate | pass | 0 unknown pin values after reset | 207 s |
| rate_64_4port | pass | 11,904 departures frame for frame, 5.952 M a second | 71 s |
| rate_68_4port | pass | 11,392 departures frame for frame, 5.682 M a second | 69 s |
| rate_69_4port | pass | 11,392 departures frame for frame, 5.618 M a second | 73 s |
| rate_69_4port_one_bank | pass | 11,392 departures frame for frame, 5.618 M a second | 74 s |
| rate_1024_streams_one_port | pass | 3,072 departures frame for frame, 1.420 M a second | 200 s |
| rate_aligned_sets | pass | 11,920 departures frame for frame, 5.952 M a second | 72 s |
| rate_quarter_second_69 | pass | 1,404,496 departures frame for frame, 5.618 M a second | 6,573 s |
| rate_64_4port_tag | pass | 11,904 departures frame for frame, 5.682 M a second | 73 s |
| timing | fail | committed seed meets every clock: no; another seed does: no | 0 s |
| crossings | not run | no routed run of seed 1 | |
| bitstream | not run | no routed run of seed 1 | |

## Placement

HeAP placed every seed (69,334 LUT cells, 83 %, and 58,557 flip-flops), which it had not done
since the region links were merged, but the placements are poor. By nextpnr's estimate after
placement, in MHz:

| Seed | HeAP time | Final wirelength | clk_tx (125) | clk_mem (133.33) | clk_sched (85.01) | Receive clocks (125) | clk_host (60) |
|---|---|---|---|---|---|---|---|
| 1 | 5,453 s | 708,452 | 84.41 | 115.14 | 96.13 | 99.69 to 153.35 | 108.92 |
| 2 | 5,702 s | 726,092 | 87.71 | 92.70 | 77.25 | 85.84 to 140.15 | 102.16 |
| 3 | 5,440 s | 745,717 | 91.65 | 103.94 | 87.71 | 90.67 to 160.69 | 94.83 |
| 4 | 4,223 s | 728,588 | 89.57 | 111.87 | 78.00 | 99.63 to 142.88 | 104.00 |

The lowest receive clock is `clk_rx[3]` (port 0) on every seed. The legaliser still moves cells
far from where the analytic solver put them. On seed 1 the legal wirelength was 1.40 times the
solved one at iteration 21, against 1.25 on the copy of the netlist with every LSR tied off
(`runs/pnr-control-sets.md`). In the last nine minutes before the stop router1 cut the arcs
left by 19,800, 13,000, 9,700 and 10,600 on seeds 1 to 4, with 140,000 to 161,000 still to
route. At those rates seed 1 needed about another hour and the others two to two and a half,
against 1 h 40 min left of the step's four hours. They were stopped to leave time for the
records, which is a judgement, not a time-out, and it leaves the routed figures unknown. On the
release the placement estimates of clk_tx (86.3 to 111.2 MHz) routed 20 to 37 % faster (118.65
to 137.04, `runs/release-1.0.md`); by that margin head's seeds would reach about 101 to 126 MHz,
so a seed might close clk_tx, but none is likely to meet every clock.

## Runs beside it

The static placer on the same netlist (seed 1, block RAM plan) reached `Strict legalising
75091 cells...` after its spreading (HPWL 543,927, overlap COMB 9.9 %, FF 2.6 %) and had not
finished that legalisation 25 minutes later, when it was stopped.

The launch planner out of context (`flow/ooc.sh tx_planner flow/units/planner.f 167`, merged
RTL of 7af6687, first timed here) shows what the resets in logic cost:

| Synthesis | Seed 1 clk_tx | Seed 2 clk_tx | Seed 1 clk_sched | Seed 2 clk_sched |
|---|---|---|---|---|
| synchronous resets on LSR (as before) | 159.69 | 150.67 | 177.71 | 145.18 |
| synchronous resets in LUTs (committed) | 130.46 | 147.08 | 169.09 | 161.89 |

The port (`flow/ooc.sh port_unit flow/units/port.f 167`, its clock file) and the scheduler
(`flow/ooc.sh sched_top flow/units/sched.f 113`) went the other way on seed 1:

| Synthesis | Port clk_tx | Port receive clock | Scheduler |
|---|---|---|---|
| synchronous resets on LSR (as before) | 150.81 | 164.37 | 128.35 |
| synchronous resets in LUTs (committed) | 175.75 | 181.69 | 134.79 |

These are single seeds, and out-of-context figures have moved by 10 MHz between seeds before,
so we read them only as showing that the resets in logic do not cost every unit. Both port runs
had the ring's watermark load count open in the wrapper (`flow/units/port_unit.sv`), which
`make lint` now lints. With it connected, the committed mapping gives clk_tx 178.57 and 151.75
MHz and the receive clock 181.49 and 173.97 on seeds 1 and 2, so the port's transmit side
misses 167 on seed 2. The worst path of the
planner's seed 1 with the resets in logic runs through five LUTs and three routes of
1.5 to 1.8 ns from `data_ready` to `head_marker_all`. `flow/ooc.sh` and `flow/unit_size.sh` now
map flip-flops as the whole-design synthesis does.

## What the diagnostic copies say about timing

The copies of the bb5e125 netlist in `runs/pnr-control-sets.md` that placed also printed
placement estimates. They do not work as designs, so only their placement quality counts.

| Netlist copy | HeAP time | Final wirelength | clk_tx | clk_mem | clk_sched | Receive clocks | clk_host |
|---|---|---|---|---|---|---|---|
| every LSR tied off | 212 s | 602,658 | 91.60 | 132.01 | 93.45 | 133.10 to 167.87 | 130.50 |
| 5,783 flip-flops bypassed | 1,627 s | 683,545 | 89.97 | 115.89 | 85.71 | 76.74 to 130.29 | 97.93 |

With the legaliser out of the way clk_mem, the receive clocks and clk_host come near or above
their targets, but clk_tx stays near 90 MHz, as on every seed of the real netlist. So the
transmit clock is limited by its own logic and spread as well, not by control sets alone. The
release's seeds had estimates of 86.3 to 111.2 MHz for clk_tx.

## What follows

Placement no longer stalls, but neither closure nor routing is near. The flip-flops fill 70 % of
their sites and come in 221 clock and LSR pairs, and the legaliser's displacement costs both wire
and timing. The next layout needs fewer flip-flops or fewer pairs before anything else: the
2,783 registers behind block RAM outputs could move into the block RAM output registers where the
timing allows, the four rings' first write stages could be one, and registers that need no reset
could drop it. The 2,725 LUT4 of the synchronous resets should be weighed against that, since
putting back only the large synchronous pairs did not let the legaliser finish either.

No placement picture was made, because nextpnr writes its design only at the end of routing.
