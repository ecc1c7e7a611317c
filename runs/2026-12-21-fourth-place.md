# Fourth whole-device placement: commit b178849, still not routed

Commit b178849 was synthesized (`flow/synth.sh`) and placed and routed with
`flow/pnr.sh` on seeds 1 to 4 side by side: static placer, router2 with its
alternative weights, every clock at its real frequency, no allow-fail or
allow-unconstrained option. Since the third placement the scheduler and
transmit side were pipelined, the resets came off the datapath registers, the
slip loop's snoop FIFO doubled and the memory unit was pipelined.

```
Info:           DP16KD:     177/    208    85%
Info:       MULT18X18D:       6/    156     3%
Info:       TRELLIS_FF:   48975/  83640    58%
Info:     TRELLIS_COMB:   66242/  83640    79%
global_check: pass, 10 clocks on globals
```

nextpnr's timing estimate after placement, in MHz (not a routed figure):

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_tx | 125 | 71.0 | 86.6 | 82.7 | 85.2 |
| clk_mem | 133.33 | 93.8 | 82.8 | 89.7 | 102.7 |
| clk_sched | 85.01 | 71.0 | 72.9 | 73.6 | 84.3 |
| clk_rx[0] | 125 | 72.2 | 70.3 | 84.7 | 95.8 |
| clk_rx[1] | 125 | 74.0 | 77.8 | 62.4 | 68.5 |
| clk_rx[2] | 125 | 70.3 | 60.0 | 75.1 | 64.9 |
| clk_rx[3] | 125 | 43.8 | 63.4 | 67.4 | 73.8 |
| clk_host | 60 | 66.6 | 65.7 | 90.4 | 57.6 |
| clk_ref | 25 | 209.0 | 179.2 | 140.3 | 212.2 |

Against the third placement, the estimates of clk_sched and clk_tx rose on
every seed (by 5 to 7 and 2 to 32 MHz), but every clock except clk_ref, and
clk_host on three seeds, still misses, clk_sched on seed 4 by 1 % and clk_rx[3]
on seed 1 by 65 %.

## Routing

router2 with the alternative weights fell steadily but slowly on every seed.
The runs were stopped after 35 to 40 minutes of routing, at the last
iteration in the table, to land this record:

| Seed | Overused wires, iteration 1 | Last (iteration) |
|---|---|---|
| 1 | 60,118 | 27,137 (22) |
| 2 | 61,650 | 29,813 (19), least 29,371 (18) |
| 3 | 61,434 | 32,614 (15) |
| 4 | 60,077 | 25,550 (23) |

At 400 to 600 fewer a iteration and about 90 s an iteration on a loaded
machine, none was on course to reach zero within hours, so again there is no
routed figure, hold check, crossing check or bitstream.
`tools/timing_summary.py` on the four logs reports every clock's estimate, no
clock off the globals, and "routed: no" for each seed.

## Where the cells went

Seed 1's placement of this commit was drawn from the placed netlist by
`tools/placement_png.py` (`placement.png` now shows the fifth placement).
The placer follows the pins only loosely. In this placement each transmit
port's cells spread over most of the die width (the middle 80 % of port 0 lie
between columns 7 and 96 of 126), receive ports 2 and 3 sit along the bottom
between columns 23 and 94 although their pins are on the right edge, the heap
fills the right edge from row 6 to row 88, and the launch arbiter sits on the
right (columns 84 to 122) while the transmit ports it serves are spread across
the middle. Wires between these pieces cross the die, which is where the wiring
demand comes from rather than from any one dense spot.

## A first try at placement regions

`flow/floorplan.py` holds each unit to its region of the floorplan document as
a pre-place script: ports 0 and 1 with their receive ports low on the left,
ports 2 and 3 low on the right, memory along the top, scheduler and slip loop
below it, the launch arbiter and shared transmit logic low in the centre and
the host side on the right. It counts each region's LUT cells against the
logic slots inside it and stops if one is fuller than 88 %:

```
floorplan: ports_left    14880 LUT cells in  18000 slots (83 %)
floorplan: ports_right   14775 LUT cells in  18360 slots (80 %)
floorplan: memory         8645 LUT cells in  11808 slots (73 %)
floorplan: sched         16392 LUT cells in  21056 slots (78 %)
floorplan: launch         6565 LUT cells in   7920 slots (83 %)
floorplan: host           1027 LUT cells in   2912 slots (35 %)
```

With these regions on seed 1, the heap placer printed nothing after entering
its analytical stage and the static placer nothing after "Strict legalising
540 cells", and both were stopped after 35 minutes. The regions are therefore
untried, not shown to fail; `flow/pnr.sh` does not use them. The next steps are
to find what holds the placers (most likely carry chains or LUT RAM that cannot
be legalised inside a region at that fill), give the regions more room by
cutting the wiring-heavy logic (narrower key compares in the launch arbiter and
the heap), and then route again.
