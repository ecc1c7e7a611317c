# Release steps on c27ba6e: every simulation step passes, no seed routes

`make full` from a fresh clone of c27ba6e (RTL of af1dfea: the certain drops 96 ns ahead of s,
the seen counts emptied at a tx reset and the planner's registered count steps), started at
18:51 and ended at 22:52, when the four place-and-route runs reached their four hours. The
machine also ran the top-level scenarios, the planner out of context, the Murphi models and the
runs below. The summary table of `tools/release_summary.py`:

| Step | Result | Figure | Time |
|---|---|---|---|
| synth | pass | 42,211 LUT4, 59,627 TRELLIS_FF, 187 DP16KD, 6 MULT18X18D | 0 s |
| smoke | pass | 119 departures frame for frame | 270 s |
| pnr_seed1 | fail | time-out, routing unfinished after 1,071,000 router1 iterations with 79,284 arcs left | 14,400 s |
| pnr_seed2 | fail | time-out, routing unfinished after 1,008,000 router1 iterations with 118,215 arcs left | 14,400 s |
| pnr_seed3 | fail | time-out, routing unfinished after 1,197,000 router1 iterations with 64,446 arcs left | 14,400 s |
| pnr_seed4 | fail | time-out, routing unfinished after 1,103,000 router1 iterations with 95,523 arcs left | 14,400 s |
| coverage | pass | 95.7 % of 2,253 lines, target 90 % | 4,464 s |
| netlist_smoke | pass | 119 departures frame for frame | 1,394 s |
| fourstate | pass | 0 unknown pin values after reset | 195 s |
| rate_64_4port | pass | 11,904 departures frame for frame, 5.952 M a second | 131 s |
| rate_68_4port | pass | 11,392 departures frame for frame, 5.682 M a second | 135 s |
| rate_69_4port | pass | 11,392 departures frame for frame, 5.618 M a second | 132 s |
| rate_69_4port_one_bank | pass | 11,392 departures frame for frame, 5.618 M a second | 128 s |
| rate_1024_streams_one_port | pass | 3,072 departures frame for frame, 1.420 M a second | 256 s |
| rate_aligned_sets | pass | 11,920 departures frame for frame, 5.952 M a second | 122 s |
| rate_quarter_second_69 | pass | 1,404,496 departures frame for frame, 5.618 M a second | 5,685 s |
| rate_64_4port_tag | pass | 11,904 departures frame for frame, 5.682 M a second | 127 s |
| timing | fail | committed seed meets every clock: no; another seed does: no | 0 s |
| crossings | not run | no routed run of seed 1 |  |
| bitstream | not run | no routed run of seed 1 |  |

release steps: 20, 13 pass, 5 fail, 2 not run

An earlier `make full` of the same RTL (af1dfea) on another machine had passed synthesis,
smoke, the four-state run, the six short rate runs, `rate_1024_streams_one_port`, the netlist
smoke run (1,095 s) and coverage (95.7 % of 2,253 lines) when its `rate_quarter_second_69`
wrapper was killed by a stray kill pattern, and the machine was then replaced, which ended
every run. So it
has no result of its own and this run repeats it whole.

## Placement

HeAP placed every seed again, with estimates close to those of 5752962. Synthesis gives 42,211
LUT4, 8,260 CCU2C, 1,410 LUT RAM and 59,627 flip-flops, which pack to 70,773 of 83,640 LUT
cells (84 %). By nextpnr's estimate after placement, in MHz:

| Seed | HeAP time | clk_tx (125) | clk_mem (133.33) | clk_sched (85.01) | Receive clocks (125) | clk_host (60) |
|---|---|---|---|---|---|---|
| 1 | 7,964 s | 96.37 | 90.47 | 88.44 | 84.94 to 152.88 | 111.54 |
| 2 | 5,209 s | 79.36 | 92.55 | 80.73 | 82.25 to 141.26 | 106.06 |
| 3 | 6,832 s | 100.19 | 92.02 | 96.02 | 84.98 to 124.86 | 97.65 |
| 4 | 6,999 s | 90.69 | 100.01 | 84.41 | 89.02 to 140.51 | 97.34 |

The lowest receive clock is again `clk_rx[3]` (port 0) on every seed. The flow is deterministic
for one netlist and seed: two more runs of seed 1 beside this one printed the same figures at
every HeAP iteration they shared.

## Routing

Router1 started every seed with about 324,000 arcs to route and was still at work when the
step's four hours ended. In router time (its own clock, close to the wall clock here):

| Seed | Arcs at the start | Arcs left an hour before the end | Arcs left at the end | Router time |
|---|---:|---:|---:|---:|
| 1 | 324,120 | 144,079 | 79,284 | 5,811 s |
| 2 | 324,348 | 144,839 | 118,215 | 8,311 s |
| 3 | 324,115 | 123,121 | 64,446 | 6,627 s |
| 4 | 324,423 | 146,846 | 95,523 | 6,769 s |

Seed 3 was clearing about 12 arcs a second in its last 20 minutes, so at that rate it would
have needed one and a half hours more, and router1 slows as the last arcs get harder. Even a
routed seed would not close: the release's estimates routed 20 to 37 % faster, which would put
clk_tx at 95 to 137 MHz, clk_mem at 108 to 137 and port 0's receive clock at 99 to 122 against
125, 133.33 and 125.

router2 on the same placement of seed 1 (the committed flow's options with `--router router2
--router2-heatmap`) shows why. Its overused wires fell to 45,839 at iteration 5 and rose in every
iteration after, so we stopped it at iteration 15, after about 80 minutes of routing:

```
iter=1 wires=1427993 overused=112560 overuse=133440
iter=5 wires=1539305 overused=45839 overuse=47376
iter=8 wires=1581156 overused=50689 overuse=52449
iter=15 wires=1670495 overused=86035 overuse=89784
```

The overuse of iteration 5 is spread over the die rather than gathered in one unit
(`tools/congestion.py`): every region of the floorplan holds 8 to 52 % of it (regions overlap),
and every band of eight rows of the die holds 2,300 to 13,000 of it. The general wires are 53 to
72 % used. On 081fc3a, at 75 % of the LUT cells, router2 had levelled out near 9,600 overused
wires while router1 routed. So at 84 % router2 diverges and router1 converges too slowly for the
step, and the cause is the fill, not a hot spot.

The same held for the 60091b3 netlist in the last session's diagnostic run, seeds 1 and 4 with
no time limit, whose logs were lost with that machine (figures as noted while it ran). HeAP took
4,652 and 3,664 s, router1 started with 319,504 arcs, and seed 1 had 104,405 left after 3,650 s
of routing and 79,753 after 7,357 s, seed 4 78,282 after 8,340 s, still falling slowly when the
machine was replaced.

`placement.png` now shows this placement of seed 1, drawn by `tools/placement_png.py` from a
third run of it with `--no-route --write` (transmit blue, scheduler orange, slip loop yellow,
memory green, host purple, receive ports red). The transmit side, the launch planner with the
four ports, covers most of the die.

## What follows

The device needs fewer LUT cells before any seed can route, and the release routed at 63,016
(75 %), 7,757 fewer. The packed cells split roughly into 42,000 of logic, 19,600 of carries and
8,460 of LUT RAM and the write ports it blocks (`runs/synth-size-survey.md` for 60091b3). The
launch planner is the largest unit, 11,336 LUT4, 3,255 CCU2C and 13,826 flip-flops alone, a
third more than before the mends (`runs/ooc-planner-kept-copies.md`). Its 64-bit time compares
cannot be narrowed, as their operands can lie any time apart, and sharing the decision
counters' incrementers saves 745 cells but slows the planner on two seeds
(`runs/planner-compare-width.md`, branch `size2`). No placement option was swept, since the
fill, not a setting, stops the routers.
