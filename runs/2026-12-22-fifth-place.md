# Fifth whole-device placement: 12 % fewer LUT cells

Commit ede3bd9 was synthesized with `flow/synth.sh` and placed and routed with
`flow/pnr.sh` on seeds 1 to 4 side by side: static placer, router2 with its
alternative weights and two threads, every clock at its real frequency, no
allow-fail or allow-unconstrained option.

## Why the fourth netlist did not route

router2 now writes its congestion maps, and `tools/congestion.py` sums them.
On the fourth placement's netlist (commit b178849, seed 4, free placement) the
general routing was about 60 % used across the whole die after 18 iterations,
with 26,386 wires still overused:

```
iteration 18: 53233 overused wire uses
  H02   123871 of  191008 (64.9 %),   2591 overused
  V02   124543 of  192000 (64.9 %),   6245 overused
  H06    55057 of   95504 (57.6 %),   4578 overused
  V06    55166 of   96000 (57.5 %),   1343 overused
```

The overuse lay over the whole die, most of it in rows 56 to 79 where the
transmit ports sit, and the nets with the most overused wires were the
domain resets, the constant-0 net (6,635 pins; this record first called them mostly carry
inputs, but the sixth placement's check found them to be LUT RAM address pins)
and wide registers' load enables and LUT RAM write addresses in the transmit
ports, the slip loop and the scheduler. The design needed too many wires, not
just wires in the wrong place.

## Placement regions

The placement regions of `doc/floorplan.rst` had stalled both placers. Two
causes were found, each from a run that named the cell it could not place:
the I/O registers, already fixed at their pads, were held to regions that do
not contain the pads, and carry chains, LUTs with their flip-flops and LUT RAMs
were split between regions (or between a region and none) because the packer
renames some of their cells. `flow/floorplan.py` now holds slice cells only and
gives each such cluster the region of most of its named cells, and with larger,
overlapping regions the design places inside them. It did not help the router:

| Run (commit b178849) | Overused, iteration 1 | Later |
|---|---|---|
| free placement, seed 4 | 60,077 | 26,386 (iteration 18) |
| regions, seed 1 | 62,868 | 38,548 (iteration 9) |
| regions, seed 3 | 61,718 | 34,218 (iteration 11) |

The two region runs were stopped there, and `flow/pnr.sh` still places freely.

## Less logic

Each unit was then cut without a change of behaviour: the unit testbenches
pass, all 26 top-level scenarios and the four rate runs match the model with
the same figures as before, and the transmit side and slip loop were also
compared cycle for cycle with their old versions on their unit stimulus. The
main changes were registers that only copied others, yosys's read-during-write
bypass on block RAMs whose word is never used in the cycle it is written (now
asserted in simulation), LUT RAM tables merged, compares against constants
written as bit tests, wide enables split into registered copies, and
`flow/compare_swap.v`, which turns every `>` and `<=` into `<` and `>=` before
mapping (yosys builds the first pair from a carry chain and an equality tree,
the second from the carry alone).

| Unit (LUT cells = LUT4 + 2 x CCU2C + 3 x DPR16X4) | b178849 LUT cells | FF | ede3bd9 LUT cells | FF |
|---|---|---|---|---|
| transmit side | 27,248 | 19,241 | 22,779 | 15,683 |
| scheduler (heap, rate, tables) | 12,463 | 12,218 | 10,244 | 6,557 |
| slip loop | 3,095 | 1,854 | 3,492 | 1,710 |
| memory | 7,952 | 5,159 | 6,654 | 3,788 |

The slip loop's figures are counted by cell name in the flattened netlist,
which moves about 200 LUT4 between it and its neighbours; in whole-design runs
differing only in the slip loop its change saved 201 LUT cells and 288 FF.

| Whole design | b178849 | ede3bd9 |
|---|---|---|
| LUT4 | 39,700 | 34,269 |
| CCU2C | 8,481 | 7,266 |
| TRELLIS_DPR16X4 | 1,017 | 1,109 |
| TRELLIS_FF | 49,213 | 38,467 |
| packed LUT cells (TRELLIS_COMB) | 66,242 (79 %) | 58,497 (70 %) |
| packed flip-flops | 48,975 (58 %) | 38,229 (45 %) |
| DP16KD | 177 | 177 |

## Routing

router2 came down much further than on the fourth netlist, from about 46,000
overused wires instead of 60,000, but levelled out again. The runs were stopped
after about 80 minutes of routing, at the last iteration in the table, to land
this record (seed 3 placed last and routed slowest):

| Seed | Overused wires, iteration 1 | Last (iteration) | Least (iteration) |
|---|---|---|---|
| 1 | 46,542 | 7,778 (70) | 7,526 (58) |
| 2 | 45,874 | 7,319 (75) | 6,616 (69) |
| 3 | 48,174 | 13,041 (39) | 12,611 (38) |
| 4 | 46,135 | 7,829 (55) | 7,748 (46) |

Seed 2 reached 6,616 at iteration 69 and rose again to 7,319, and the other
seeds had stopped falling, so none was on course to reach zero. Again there is
no routed figure, hold check, crossing check or bitstream. `tools/timing_summary.py`
on the four logs reports every clock's estimate, no clock off the globals and
"routed: no" for each seed.

On seed 2's map at iteration 72 (`tools/congestion.py`) general routing is 43
to 56 % used, and most of the overuse lies in the scheduler's part of the die,
around the heap's block RAM row:

```
iteration 72: 13715 overused wire uses
  H02   106798 of  191008 (55.9 %),    753 overused
  V02   104876 of  192000 (54.6 %),   1504 overused
overuse by region (regions overlap):
  sched           8713 (63.5 %)
  ports_right     6318 (46.1 %)
  rows 16-23    2431
  rows 24-31    1768
```

The nets with the most overused wires are the scheduler's pop port, its
configuration write address, its next watermark and the heap stages' infinity
flags, then the transmit ports' leave and the decision time. The next cut belongs there: split those fan-outs, and
move the heap's deeper stages onto the block RAM output registers instead of
copies (which needs a DP16KD output register in the gate-level models).

## Where the cells went

Seed 2's placement of this commit was drawn (`placement.png` now shows the sixth placement) from the placed
netlist of a `--no-route` run with the same seed and settings (its timing
estimate is the same to the last digit) by `tools/placement_png.py` (blue
transmit, orange scheduler, yellow slip loop, green memory, violet host side,
red receive ports, grey other). The memory lies along the top left, the
scheduler across the top centre and right, the slip loop at the right edge,
the receive ports at the left and right edges near their pins, and the
transmit side fills the lower two thirds. The host side sits left of centre
although the bridge pins are on the right edge.

## Timing after placement

nextpnr's estimate after placement, in MHz (not a routed figure):

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_tx | 125 | 89.9 | 86.4 | 87.2 | 72.2 |
| clk_mem | 133.33 | 92.2 | 99.0 | 91.7 | 99.6 |
| clk_sched | 85.01 | 62.3 | 67.0 | 63.2 | 66.7 |
| clk_rx[0] | 125 | 80.5 | 81.3 | 80.9 | 90.4 |
| clk_rx[1] | 125 | 81.3 | 77.4 | 81.3 | 79.7 |
| clk_rx[2] | 125 | 93.0 | 90.4 | 90.9 | 94.6 |
| clk_rx[3] | 125 | 76.7 | 72.5 | 74.9 | 90.4 |
| clk_host | 60 | 58.7 | 89.9 | 80.5 | 62.6 |
| clk_ref | 25 | 192.0 | 198.9 | 201.6 | 179.1 |

Every clock but clk_ref, and clk_host on three seeds, still misses, clk_sched
by about a quarter.
