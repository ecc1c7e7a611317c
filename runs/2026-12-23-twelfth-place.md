# Twelfth whole-device run: HeAP with a timing weight and router1 route the planner design

The netlist of 081fc3a (synthesized from ad8d8d5, whose RTL is the same) was placed with the
committed flow and with the HeAP placer at several timing weights, and the placements were
routed with router2 and router1. Runs named a2fc522 use the netlist of that commit, which keeps
each port's memory landing register (below). Every run used nextpnr-ecp5 0.11.1 with the
committed constraints and block RAM plan, two threads, and 10 to 14 other jobs on the machine.

## Placement

The static placer of the committed flow did not finish timing-driven: on seed 1 its final strict
legalisation of 68,539 cells ran from 16:05 to 17:25 without a line of progress and was stopped,
with and without placement regions (on 57a0ca1 the whole placement had taken 9 minutes). Its
untimed placement of seed 1 did finish and was routed (below). The HeAP placer
finished every run that had no regions, in 45 to 60 minutes. Its timing weight changes the result
more than the seed does. nextpnr's estimates after placement, in MHz:

| Run | Seed | HeAP timing weight | tx | mem | sched | rx 0 to 3 | host |
|---|---|---|---:|---:|---:|---|---:|
| hp1 | 1 | default | 79.4 | 124.6 | 78.3 | 137.7, 93.9, 95.5, 91.7 | 106.3 |
| hp1w | 1 | 30 | 103.5 | 114.3 | 92.3 | 115.5, 115.5, 95.5, 79.9 | 108.1 |
| hp2w30 | 2 | 30 | 106.8 | 140.3 | 97.3 | 144.2, 134.2, 135.5, 95.6 | 113.0 |
| hp1w60 | 1 | 60 | 109.7 | 115.1 | 96.1 | 130.4, 126.2, 127.3, 99.7 | 110.0 |
| hp1w100 | 1 | 100 | 110.6 | 115.0 | 88.7 | 134.7, 130.3, 109.9, 89.7 | 110.0 |

A criticality exponent of 4 beside the weight of 30 gave a placement identical to the weight of
30 alone. `tools/place_sta.py` counts 2,877 clk_tx endpoints over on hp1, 2,803 on hp1w and 1,654
on hp1w60; on every placement the worst remain paths inside one planner copy, one transmit port
or one receive port.

## Placement regions per unit

One region per planner copy, one for the arbiter and report logic and one per transmit port
(nine, 43 to 69 % full by LUT cells) did not help the placers either. HeAP stopped after its first
solve with `ERROR: Unable to find legal placement for all cells, design is probably at utilisation
limit.`, the static placer stalled in its strict legalisation as without regions, and the
annealing placer stalled in its initial placement at 89,500 of 118,107 cells for 30 minutes.

## Routing

router2 did not converge on these placements either. The untimed route of the static placement
(seed 1) stood at 10,079 overused wires after 80 iterations, against 4,815 after 90 for 57a0ca1,
and the untimed route of hp1w at 9,585 after 75:

```
u1 (static, seed 1, untimed):  Info:     iter=80 wires=1386559 overused=10079 overuse=10107 archfail=NA
hp1w_u (hp1w, untimed):       Info:     iter=75 wires=1365249 overused=9585 overuse=9635 archfail=NA
```

router1, which the flow had left after an earlier netlist (about 180,000 wires overused after
1,000 s), routed every one of these placements in 30 to 46 minutes.

These routes start from a saved placement (`--no-pack --no-place`). Two things differ from a
single run there, and both were found on the way. The router and timing-driven settings stored in
the saved netlist override the command line, so they were set in the netlist; and without packing
nextpnr loses the clock constraints it derives from the PLLs and pins and times every clock at its
default of 12 MHz. A first router1 route of hp1w ran that way (routed in 1,819 s) and is a
diagnostic only. The routes below add every clock at its real frequency in a pre-route script
(tx and rx 0 to 3 at 125 MHz, mem 133.33, sched 85.01, host 60, ref 25, the figures the single runs
derive) and were timing-driven:

| Placement | tx | mem | sched | rx 0 to 3 | host | ref | Hold | Router1 time | Result |
|---|---:|---:|---:|---|---:|---:|---|---:|---|
| hp1w (seed 1, weight 30) | 124.72 | 149.57 | 111.72 | 150.24, 151.45, 124.50, 115.41 | 117.58 | 160.98 | no violation | 2,074 s | tx, rx 2 and rx 3 fail |
| hp1w60 (seed 1, weight 60) | 129.27 | 142.45 | 104.81 | 155.13, 147.75, 146.84, 129.37 | 127.55 | 225.43 | no violation | 2,172 s | every clock met, exit 0 |
| hp2w30 (seed 2, weight 30) | 137.76 | 158.96 | 110.83 | 159.13, 156.79, 169.92, 130.43 | 122.71 | 226.14 | no violation | 2,749 s | every clock met, exit 0 |

```
Info: Max frequency for clock                '$glbnet$clk_tx': 129.27 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock               '$glbnet$clk_mem': 142.45 MHz (PASS at 133.33 MHz)
Info: Max frequency for clock             '$glbnet$clk_sched': 104.81 MHz (PASS at 85.01 MHz)
Info: Max frequency for clock             '$glbnet$clk_rx[3]': 129.37 MHz (PASS at 125.00 MHz)
```

nextpnr prints its hold count only when it is not zero; none of the three logs has a `Hold/min
time violations` line.

On the hp1w60 and hp2w30 routes `tools/crossings.py` passes every group (1,381 endpoints and 361
dual-clock RAMs in 219 groups, 219 pass, 0 fail), the PLL lock rows by structure. The review's case C5 had
measured 13.33 to 13.78 ns on the ring RAM writes against 11.76 ns; on hp1w60 they take 5.78, 7.46,
6.12 and 6.02 ns on ports 0 to 3 (6.76, 6.56, 5.83 and 5.82 on hp2w30), the watermark FIFO writes
4.9 ns, and clk_sched is met with 2.2 ns to spare on hp1w60 and 2.7 on hp2w30. `ecppack --compress` made a bitstream of it (1,800,382 bytes, not committed).

## The committed flow on a2fc522

`flow/pnr.sh` now places with HeAP at a timing weight of 60 and routes with router1 in one
nextpnr run. The same options run on the netlist of a2fc522 (one nextpnr run per seed, no saved
placement, constraints as nextpnr derives them) give on the committed seed 1:

```
Info: Max frequency for clock               '$glbnet$clk_mem': 138.89 MHz (PASS at 133.33 MHz)
Info: Max frequency for clock                      'clk_host': 126.42 MHz (PASS at 60.00 MHz)
Info: Max frequency for clock             '$glbnet$clk_rx[0]': 159.31 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock             '$glbnet$clk_rx[1]': 138.03 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock             '$glbnet$clk_rx[2]': 159.57 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock             '$glbnet$clk_rx[3]': 135.26 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock                '$glbnet$clk_tx': 137.04 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock '$glbnet$clk_ref$TRELLIS_IO_IN': 226.76 MHz (PASS at 25.00 MHz)
Info: Max frequency for clock             '$glbnet$clk_sched': 113.39 MHz (PASS at 85.01 MHz)
```

Every clock is met with no hold violation and nextpnr exits 0 without `--timing-allow-fail`
(HeAP 2,598 s, annealing 504 s, router1 3,192 s; 6,342 s in all beside 9 to 12 other jobs).
`tools/timing_summary.py` reads it as routed, no clock off the globals, and the committed seed
meeting every clock. `tools/crossings.py` passes all 219 groups again (ring RAM writes 6.12, 6.75,
5.31 and 5.18 ns on ports 0 to 3), and `ecppack --compress` made a bitstream of 1,807,260 bytes
(not committed). `placement.png` now shows this run (blue transmit, orange scheduler, yellow slip
loop, green memory, purple host, red receive ports).

Seeds 2, 3 and 4 ran beside it with the same options, and seeds 1 and 2 at the weight of 30:

| Seed, weight | Estimate after placement, tx / mem / sched / rx 3 | After routing | Result |
|---|---|---|---|
| 1, 60 (committed) | 111.2 / 117.7 / 104.4 / 99.7 | tx 137.04, mem 138.89, sched 113.39, rx 135.26 to 159.57, host 126.42 | every clock met, exit 0 |
| 4, 60 | 102.8 / 123.1 / 94.4 / 92.7 | tx 126.58, mem 148.81, sched 110.01, rx 126.29 to 165.29, host 129.94 | every clock met, exit 0 |
| 2, 60 | 86.3 / 100.8 / 88.0 / 76.8 | tx 118.65, mem 121.36, sched 102.80, rx 109.83 to 155.16, host 122.67 | tx, mem and rx 3 fail |
| 3, 60 | 101.4 / 109.5 / 106.7 / 93.9 | tx 132.28, mem 126.37, sched 113.95, rx 128.04 to 152.98, host 132.71 | mem fails |
| 1, 30 | 92.2 / 103.4 / 99.7 / 91.7 | tx 124.16, mem 133.17, sched 119.16, rx 124.80 to 152.21, host 126.04 | tx, mem and rx 3 fail |
| 2, 30 | 100.8 / 105.2 / 96.5 / 73.7 | tx 131.32, mem 138.93, sched 111.57, rx 108.10 to 150.83, host 130.99 | rx 3 fails |

None of the six logs has a hold violation line. So two of the four seeds at the weight of 60 meet
every clock; seed 3 misses only clk_mem (126.37 against 133.33) and seed 2 misses three clocks.
`tools/timing_summary.py` on seeds 1 and 4: "committed seed meets every clock: yes; another seed
does: yes". `tools/crossings.py` passes all 219 groups on seed 4 as well. On seed 4 HeAP took
3,349 s and router1 2,225 s.

## Memory landing register

The placement estimates showed 780 clk_mem endpoints over on paths from one register,
`memory.core.g_port[1].arrive_word[0]`, to the landing memories of all four ports: every port
lands the same channel word, and synthesis had merged the four ports' registers into one. Each
port's register is now kept (a2fc522, 306 flip-flops more), and `tools/copy_merge.py`, run after
every synthesis, fails on a register that drives the same named register or memory in its own
and another copy of a generate block. It fails on the netlist before the change and passes after
it. Lint, the memory unit testbench and all 66 scenarios pass on a2fc522.

## Not run

`make full` was not run with the new flow, so the four seeds, each timing-driven and untimed,
with coverage, the netlist smoke, four-state and rate runs beside them on one commit, are not yet
reported by it, and release 1.0 waits for that run.
