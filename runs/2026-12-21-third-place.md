# Third whole-device placement: clocks on globals, routing does not converge

The netlist of commit b80d7f9 (55781ff's RTL with explicit DCCA buffers on the
bridge clock and `clk_mem_shift`) was placed with `flow/pnr.sh` on seeds 1 to 4,
static placer, router2, every clock at its real frequency and no allow-fail or
allow-unconstrained option.

## Two clocks on fabric routing

The second placement's router1 runs, and a first router2 run on the same
netlist, stopped with about 180,000 and then 25,000 overused wires. Their logs
promote ten clocks but route only eight on globals:

```
Info:     promoting clock net clk_tx to global network
Info:     promoting clock net clk_sched to global network
...
Info:     routing clock net $glbnet$clk_mem_shift using global 0
...
Info:     routing clock net $glbnet$clk_mem using global 7
```

nextpnr lets a clock that reaches block RAM or PLL inputs take only globals 0
to 7, hands globals out in reverse order of promotion and skips a clock without
a warning when none of those is left. The shifted memory clock and the bridge
clock reach flip-flop and I/O register clock pins only, but took globals 0 and
2, so clk_tx and clk_sched (18,800 and 16,000 clock pins) were routed as
ordinary nets. Explicit DCCA buffers on the two small clocks move them to
globals 8 and 9, and all ten clocks are on globals in every run since.
`tools/global_check.py` replays the rule after packing (`make pack` fails on
commit 55781ff's netlist and passes on b80d7f9's), and
`tools/timing_summary.py` fails a routed log with a promoted clock left off the
globals.

## Placement

| Resource | Used | Available | Estimate |
|---|---|---|---|
| TRELLIS_COMB (LUT cells) | 66,342 | 83,640 (79 %) | 50,300 LUTs |
| TRELLIS_FF | 48,948 | 83,640 (58 %) | |
| DP16KD | 165 | 208 (79 %) | 132 |
| MULT18X18D | 6 | 156 | 8 |
| TRELLIS_RAMW | 840 | 10,455 | |
| DCCA | 10 | 56 | |

nextpnr's timing estimate after placement, in MHz (not a routed figure):

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_tx | 125 | 66.0 | 84.2 | 66.0 | 53.4 |
| clk_mem | 133.33 | 92.4 | 76.6 | 81.0 | 80.0 |
| clk_sched | 85.01 | 66.3 | 66.3 | 67.8 | 77.4 |
| clk_rx[0] | 125 | 88.9 | 78.9 | 77.0 | 77.1 |
| clk_rx[1] | 125 | 67.6 | 87.5 | 74.2 | 74.1 |
| clk_rx[2] | 125 | 82.1 | 71.9 | 88.9 | 70.3 |
| clk_rx[3] | 125 | 83.6 | 80.9 | 63.9 | 81.1 |
| clk_host | 60 | 77.9 | 71.4 | 80.1 | 67.5 |
| clk_ref | 25 | 201.4 | 209.3 | 168.0 | 215.1 |

## Routing

router2 brought the overused wires down from about 97,000 to a minimum near
the eighth to tenth iteration and then lost ground on every seed:

| Seed | Iteration 1 | Least (iteration) | Last (iteration) |
|---|---|---|---|
| 1 | 100,847 | 30,236 (7) | 33,384 (10) |
| 2 | 95,029 | 19,575 (9) | 30,597 (16) |
| 3 | 99,488 | 27,924 (7) | 30,473 (10) |
| 4 | 101,550 | 26,646 (8) | 31,345 (12) |

The runs were stopped there. A router2 congestion map (`--router2-heatmap`,
seed 1, second iteration) shows overuse over most of the die rather than in one
spot, somewhat heavier in the lower middle, and by net it is led by the launch
arbiter (14,275), the scheduler and heap (23,537), the four transmit ports
(8,000 to 9,000 each) and the slip loop (7,492). Two more attempts did not
change the picture: the heap placer at a density of 0.8 placed with about 20 %
more wire and started routing with 50,333 overused wires at its fourth
iteration, and a run without timing-driven placement and routing
(`--no-tmdriv`, seeds 1 and 2) reached 26,424 at the seventh iteration and then
rose again like the timing-driven runs, so timing pressure on the router is not
the cause.

Seed 2's placement was then saved (`--no-route --write`) and routed again from
the saved file, with router1 and with router2's alternative weights. router1 was at
204,815 unrouted arcs after 1,296 s and gaining nothing, and was stopped.
router2 with its alternative weights (`--router2-alt-weights`) did not turn
back as early: it started from 56,407 overused wires, passed the default
weights' best (19,575) at the twelfth iteration and then levelled out between
12,900 and 13,600 from the fortieth iteration on (about 40 s each). It was
stopped after 48 iterations. `flow/pnr.sh` now uses these weights.

| Router on seed 2's placement | Iteration 1 | Iteration 10 | Least so far | After |
|---|---|---|---|---|
| router2, default weights | 95,029 | 19,933 | 19,575 (9) | rises from iteration 10 |
| router2, alternative weights | 56,407 | 21,155 | 12,949 (46) | level from iteration 40, 13,555 at 48 |
| router1 | 294,299 arcs left | | 204,036 arcs left | stalled after 850 s |

So there is still no routed figure, hold check, crossing check or bitstream.
The cause is wiring demand: the launch arbiter's and the heap's wide key
compares, the transmit ports and the chip-wide reset nets together need more
general routing than the device offers at 79 % fill, and no router setting
closes a gap of about 13,000 wires. The next steps cut the demand itself: the
resets come off datapath registers (commit de9284e for the scheduler, slip
loop, receive ports and host side), and the key compares of the launch arbiter
and the heap can be narrowed to the span of times that can be live at once.
