# Eleventh whole-device placement: the die is full at the slice level

The planner's logic cut (57a0ca1, RTL of cebe7bc) had only been placed. We routed
it on the committed flow (`flow/pnr.sh` settings: static placer, router2 with
its alternative weights, EBR plan) on seeds 1 and 2, timing-driven, and on seed
1 untimed, and routed a HeAP placement of seed 1 timing-driven beside them. The
runs had a limit of 3.5 hours each.

| Run (57a0ca1) | Placement estimate, MHz: tx / mem / sched / rx | Router at the end | Outcome |
|---|---|---|---|
| static, seed 1, timing-driven | 83.5 / 113.4 / 82.5 / 90.1 to 113.8 | iteration 298, 8,693 overused | 3.5-hour limit |
| static, seed 2, timing-driven | 84.8 / 120.0 / 76.1 / 88.7 to 126.9 | iteration 197, 8,145 overused | stopped at 11:47 |
| HeAP, seed 1, timing-driven | 97.7 / 138.6 / 102.0 / 113.8 to 143.5 | iteration 79, 15,452 overused | stopped at 11:47 |
| static, seed 1, untimed | 78.3 / 96.4 / 65.1 / 96.8 to 107.0 | iteration 283, 4,144 overused | 3.5-hour limit |

```
t1 (static seed 1, timing-driven): Info:     iter=298 wires=1361679 overused=8693 overuse=8711 archfail=NA
u1 (static seed 1, untimed):       Info:     iter=283 wires=1346790 overused=4144 overuse=4148 archfail=NA
```

None routed, so there is still no routed clock, hold or crossing figure of the
planner design. The timing-driven runs level out as before, and the untimed run
now levels out too, which rules out the router's criticality weighting as the
only cause.

## Slices, not LUTs

`tools/slice_use.py` counts the slices that hold any cell. By LUT cells the
design fills 73 % of the die, but its flip-flops fill many slices of their own,
because 29,666 of the 52,147 are fed from routing (link stages, copies,
synchronizers) and not from a LUT of their slice.

| Placement | Slices with any cell | Flip-flops fed from routing | Wires at the last iteration | Routed |
|---|---:|---:|---:|---|
| b4c1552 seed 2, untimed (before the planner) | 36,975 (88.4 %) | 21,557 | 1,218,301 | yes, iteration 644 |
| 57a0ca1 seed 1, static | 38,089 (91.1 %) | 29,666 | 1,346,790 (untimed) | no |
| 57a0ca1 seed 1, HeAP | 38,981 (93.2 %) | 29,666 | 1,341,345 (timing-driven) | no |

The placers spread cells evenly, so every band of eight rows holds 4,700 to
5,800 LUT cells. The overuse does not spread the same way: in the untimed run
at iteration 190, 4,753 of 8,842 overused wire uses lie in the launch region
and 4,884 in rows 64 to 95, where the planner and the four transmit ports sit
(26,729 and about 21,000 of their cells). The transmit logic needs more wire
per cell than the rest, and the planner's port copies are each about 5,500
cells, 30 to 45 tiles across, so their own single-cycle paths run 10 to 15 ns
by `tools/place_sta.py` (now grouped by start and end unit):

```
static seed 1, clk_tx: 4125 of 52029 endpoints over
       520 up to  13.08 ns  transmit.planner.g_plan[0] -> transmit.planner.report_queue
       479 up to  14.72 ns  transmit.planner.g_plan[0] -> transmit.planner.g_plan[0]
       328 up to  12.16 ns  transmit.planner.g_plan[1] -> transmit.planner.g_plan[1]
```

The same holds in the other domains: clk_mem fails mostly inside one channel
(215 endpoints), the receive clocks inside one port's rule check and counters.
Out of context each of these units meets its clock.

## HeAP

The HeAP placer gives much better estimates on this netlist than the static
placer (tx 97.7 against 83.5 MHz, sched 102.0 against 82.5), but it packs
denser (93.2 % of the slices) and its routing started from about twice the
overuse. On 2ab0bc6 it had been no better than the static placer, so this is
within what seeds and netlists change.

## Fix tried in this run

The worst clk_tx path of the HeAP placement ran from the time base's freeze
count and digit sum through two LUTs to the phase copies of every port, and the
time-valid register fed 271 pins in all four planner copies (250 endpoints
over). Each phase copy now keeps its own freeze count and digit sum and each
planner copy its own time-valid register (d63552a), all equal to the time
base's and checked equal by a simulation assertion, which was seen to fail on a
copy whose reset value differs. On 566f34b (with the group epoch on
posts, before the planner's retiming) the HeAP placement of seed 1 gives:

| HeAP seed 1 | tx | mem | sched | rx |
|---|---:|---:|---:|---|
| 57a0ca1, nextpnr estimate | 97.7 | 138.6 | 102.0 | 113.8 to 143.5 |
| 566f34b, nextpnr estimate | 94.6 | 121.6 | 87.4 | 90.7 to 146.4 |

The time-base paths are gone from the failing list; the worst clk_tx path is now
the new group epoch's step, an OR of the four copies' events that reaches every
copy's epoch register in one cycle (13.2 ns by `tools/place_sta.py`). The other
figures moved within the spread between placements.

## Not run

566f34b was placed only, and 081fc3a, which registers each port's epoch event, was not placed. No run routed, so the crossing check, the C5
review case and the hold figures still wait for a routed design.
