# Tenth whole-device placement: why the timing-driven router stalls

The ninth placement (ceaf885) left the timing-driven router at about 6,500
overused wires. Commit 2ab0bc6 adds the memory links and the scheduler's
registered inputs to the launch planner, and was run the same way: timing-driven
on seed 1 and untimed on seed 1 (`flow/pnr.sh`). Before changing anything we
placed it without routing (`nextpnr-ecp5 --no-route`, static and HeAP placers,
with and without the floorplan's regions) to find out what the router is given.

## What the router is given

nextpnr writes no critical path for an unrouted placement, so
`tools/place_sta.py` estimates one from the placed netlist (distance-based net
delays, same-clock paths only). The placer's own estimate and this one agree on
the picture:

| Placement of 2ab0bc6 | tx | mem | sched | rx (four ports) | tx endpoints over |
|---|---|---|---|---|---|
| static, seed 1, nextpnr estimate | 78.3 | 112.0 | 74.5 | 92.8 to 128.3 | |
| static, seed 1, `place_sta.py` | 62.3 | 85.6 | 57.1 | 71.8 to 91.0 | 7,112 of 51,931 |
| static, seed 2, nextpnr estimate | 76.4 | 120.4 | 72.1 | 80.7 to 118.9 | |
| static, seed 2, `place_sta.py` | 64.1 | 87.7 | 55.7 | 59.7 to 87.8 | 7,350 of 51,931 |
| HeAP, seed 1, nextpnr estimate | 81.8 | 87.2 | 85.1 | 93.7 to 122.1 | |
| HeAP, seed 1, `place_sta.py` | 66.7 | 66.6 | 67.8 | 76.4 to 99.6 | 5,149 of 51,931 |

MHz against 125 (tx, rx), 133.33 (mem) and 85 (sched).

Three causes stand out.

1. Every domain reset was one net from one flip-flop to every register of the
   domain. Synthesis had merged the reset copies of all units into one register
   (keep on a wire does not stop yosys's opt_merge), so rst_tx reached 3,369
   reset pins from x = 2 to 124 and y = 11 to 93, and rst_sched 2,189, at 10 to
   15 ns against 8. The ports' flush_seen and the four rings' write stages were
   merged across ports in the same way.
2. Units are spread far from their pins and EBRs. A receive port's registers sit
   up to 60 columns from its PHY (seed 1 put port 0's EtherType register at
   column 67, row 17), and the
   slip loop's histogram and statistics sat at the bottom (EBR row 82) while
   the scheduler that reads them in one cycle is at the top (17.5 ns against
   11.76).
3. Single-cycle paths still cross regions: the slip loop's engine reads the
   fill state of each planner port's post FIFO, whose write side is in the
   planner at the bottom (18.0 ns on the EBR-plan placement below), the memory
   channels' write-done stage into each controller, and the planner's loop
   through its port copies.

router2 weighs an arc's congestion cost by one minus the square of its
criticality, so arcs on paths close to the worst slack of their clock ignore
congestion altogether. With thousands of endpoints failing by up to 8 ns, a
large set of such arcs keeps sharing wires, which is where every timing-driven
run has levelled out. The untimed runs, which weigh every arc the same, keep
converging slowly.

## Regions

With the floorplan's regions (`flow/floorplan.py`, with the launch region widened for the trial to
columns 30 to 94 because the planner's 19,212 LUT cells filled the old one to
97 %), neither placer finished: the static placer's legaliser ran for more than
35 minutes on both seeds and the HeAP placer did not finish its first
legalisation in 30 minutes, and both were stopped. Holding only the four
receive ports and their time copies (about 8,000 LUT cells, narrower port
regions) on ad93275, the static legaliser ran for 26 minutes and was stopped
too. The static placer ignores
region constraints until it legalises, so every cell that the analytic solution
left outside its region is searched for at a growing radius. Placement regions
therefore stay out of `flow/pnr.sh`.

## Fixes

- Every unit now takes its own two-register copy of each domain reset
  (`rtl/common/reset_copy.sv`, doc/clocks_resets.rst "Distribution"), and
  synthesis keeps every flip-flop that drives a kept wire. The largest reset net
  is now 621 registers (host) and `tools/reset_fanout.py` checks this after
  synthesis (`runs/synth-reset-copies.md`).
- The slip histogram and the stop table's EBRs moved into the scheduler's row
  46. On 2ab0bc6 this gave tx 90.6, mem 99.6, sched 76.2 and rx 88.2 to 133.6
  MHz (nextpnr estimate, static seed 1), within the spread between seeds; the
  sched path moved to the post FIFO read (cause 3).

## Runs

Place and route with `flow/pnr.sh` (static placer, router2, EBR plan), side by
side with other work on the machine. MHz are nextpnr's estimates after
placement, against 125 (tx, rx), 133.33 (mem) and 85 (sched).

| Commit and run | tx | mem | sched | rx | Router | Outcome |
|---|---|---|---|---|---|---|
| 2ab0bc6 seed 1, timing-driven | 78.3 | 112.0 | 74.5 | 92.8 to 128.3 | iteration 99, 12,163 overused | stopped at 07:15 |
| 2ab0bc6 seed 1, untimed | | | | | iteration 225, 4,748 overused | three-hour limit |
| ad93275 seed 1, timing-driven | 85.8 | 117.7 | 75.8 | 77.2 to 101.6 | iteration 148, 14,041 overused | stopped at 10:03 |
| ad93275 seed 2, timing-driven | 80.4 | 112.7 | 75.3 | 62.6 to 101.0 | iteration 138, 16,896 overused | stopped at 10:03 |
| ad93275 seed 1, untimed | 74.3 | 109.7 | 63.4 | 83.8 to 122.4 | iteration 157, 5,517 overused | stopped at 10:03 |
| 57a0ca1 seed 1, placement only | 83.5 | 113.4 | 82.5 | 90.1 to 113.8 | | |
| 57a0ca1 seed 2, placement only | 84.8 | 120.0 | 76.1 | 88.7 to 126.9 | | |

```
ad93275 seed 1 timing-driven: Info:     iter=148 wires=1385150 overused=14041 overuse=14113 archfail=NA
ad93275 seed 1 untimed:       Info:     iter=157 wires=1363846 overused=5517 overuse=5529 archfail=NA
```

The reset copies take the reset pins out of the failing endpoints (by
`tools/place_sta.py`, 1,681 of the 7,112 failing tx endpoints on 2ab0bc6 seed 1
were reset pins, 113 of 4,742 on ad93275), but the copies and the rings' kept
write stages add 1,951 flip-flops, and the router starts from more
overuse than before (32,118 overused wires at the fifth iteration of the
timing-driven seed 1 run against 27,046 on 2ab0bc6). The planner's logic cut
(57a0ca1, 61,642 LUT cells) was placed but not routed. `placement.png` now
shows ad93275 seed 1 placed without routing: blue transmit, orange
scheduler, yellow slip loop, green memory, purple host, red receive ports. The
receive ports and the slip loop are spread far from their pins and rows.

## Not run

No run routed, so there is no routed clock, hold or crossing figure and no
bitstream of the planner design. The crossing check, the C5 review case (85 MHz
links across the full die height) and the root hops of the reset copies still
need a routed run.
