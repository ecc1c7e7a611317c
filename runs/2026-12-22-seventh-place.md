# Seventh whole-device placement: the time base decode in two stages

The receive clocks were the furthest from their target in the first routed
design (47.3 to 55.8 MHz against 125), and each one's worst path was the
61-bit Gray decode of the time base, run in one cycle after the synchronizer.
Commit 48f4871 splits the decode into two registered stages: 16-bit chunks
decoded on their own, then each bit XORed with the parities of the chunks
above (`doc/clocks_resets.rst`, time base). It costs one more cycle of lag in
sched and rx, 309 LUT4 and 369 flip-flops. Its netlist (57,931 LUT cells,
38,696 flip-flops packed, 177 EBR) was synthesized from a clean checkout and
placed and routed untimed with the EBR plan (`flow/pnr.sh --no-tmdriv`) on
seeds 1 and 2. Both routed, in 433 and 452 router2 iterations, about ten
minutes each.

## Routed timing

Figures in MHz. The 2e2fccf columns are the untimed runs of `make full` on
commit 8f095aa, whose RTL is that of 2e2fccf.

| Clock | Target | 2e2fccf seed 1 | 2e2fccf seed 2 | 48f4871 seed 1 | 48f4871 seed 2 |
|---|---|---|---|---|---|
| clk_tx | 125 | 75.3 | 63.2 | 68.1 | 72.7 |
| clk_mem | 133.33 | 113.5 | 107.6 | 114.7 | 114.3 |
| clk_sched | 85.01 | 65.2 | 51.7 | 64.5 | 69.8 |
| rx port 0 (`clk_rx[3]`) | 125 | 53.4 | 50.0 | 103.9 | 108.0 |
| rx port 1 (`clk_rx[2]`) | 125 | 53.0 | 54.5 | 106.4 | 105.2 |
| rx port 2 (`clk_rx[1]`) | 125 | 55.8 | 54.8 | 100.5 | 111.8 |
| rx port 3 (`clk_rx[0]`) | 125 | 47.3 | 52.2 | 96.6 | 108.4 |
| clk_host | 60 | 73.0 | 66.5 | 73.3 | 71.2 |
| clk_ref | 25 | 207.2 | 207.2 | 213.3 | 210.1 |

No hold violation is reported on any of the four runs, and `ecppack` packs
48f4871 seed 1 into a 1.65 MB compressed bitstream (not committed).
`placement.png` now shows 48f4871 seed 1.

The receive clocks doubled and now miss by 11 to 23 %. Their worst paths on
48f4871 seed 1 are the register bus reads, from the host crossing's request
register, placed near the host, through the port's read decode into its
response register (1.84 ns logic, 7.8 to 8.5 ns routing), and on port 1 the
VLAN flag into the frame's good flag. The other clocks keep the worst paths of
the sixth placement:

| Clock | From | To | Logic ns | Routing ns |
|---|---|---|---|---|
| clk_tx | `transmit.arbiter.launch` | port 1 `due_posted` compare | 1.65 | 13.03 |
| clk_sched | port 0 `ring.link.side_a.seen` | `scheduler.pop_hot` | 2.02 | 13.49 |
| clk_mem | channel A `ctrl.ret_take` | `core.buf_wr_data` | 0.94 | 7.78 |
| rx port 3 (`clk_rx[0]`) | `host.g_domain[6].crossing.reg_req` | port 3 `receive.reg_resp` | 1.84 | 8.52 |
| clk_host | `host.bridge.tx_wr_ptr` | `tx_mem` LUT RAM write enable | 1.92 | 11.72 |

The transmit path runs from the launch register through port 3's rejoin
logic on the left of the die, to port 0's posted-time compare on the right,
and back into the launch decision and each port's head registers. Rule 4 needs
every peer's state in the cycle of a launch, so this path crosses the die
twice, and it will not meet 125 MHz without a placement that keeps the four
ports and the arbiter together, or a launch decision split over two cycles.

## Crossings

`tools/crossings.py` on 48f4871: 209 of 213 groups pass on both seeds, against
206 on 2e2fccf seed 1. The write side of port 2's line request FIFO now meets
its bound. The ring RAM write side still misses its 11.76 ns bound (ports 0
and 3 up to 13.33 ns on seed 1, ports 0 and 1 up to 13.78 ns on seed 2), and
the PLL lock crossings still cannot be measured and fail as unchecked.

```
crossings: 1367 endpoints and 357 dual-clock RAMs in 213 groups, 209 pass, 4 fail, 28 table rows, 13 problems
FAIL sched -> tx: ring entries, per port: write side of transmit.g_port[0].port.ring.entries.0.3 arrives after 13.33 ns, bound 11.76 ns
```

## Release runs of make full

`make full` ran as a whole for the first time, from a clean checkout of
commit 8f095aa, with its steps side by side. Synthesis gave the 2e2fccf
netlist again (33,454 LUT4, 38,565 flip-flops).

| Step | Result | Time |
|---|---|---|
| untimed place and route, seed 1 | routed in 368 iterations, clocks as the table above, exits 1 because timing fails | 664 s |
| untimed place and route, seed 2 | routed in 845 iterations, clocks as the table above, exits 1 | 855 s |
| timing-driven place and route, seeds 1 and 2 | still routing at 16:00 (seed 1 at iteration 1,165 with 519 overused wires, seed 2 at 771 with 236), three-hour limit | not finished |
| line coverage | 93.7 % of 1,748 lines | 346 s |
| netlist smoke | 119 of 119 departures match | 522 s |
| four-state run | no unknown pin value | 41 s |
| `rate_64_4port`, `rate_65_4port`, `rate_aligned_sets`, `rate_1024_streams_one_port` | frame for frame, figures as `runs/2026-12-21-rates.md` | 73 to 160 s |
| `rate_quarter_second_65` | 1,404,496 departures frame for frame | 4,203 s |

The quarter second of 65-byte frames on four ports ran for the first time:
5.618 M departures a second (1.4045 M a port), 269.7 MB/s read and 7.62 M
activates a second on each channel, no slip on ports 0 to 2 and 4 ns on every
frame of port 3, which starts off the 8 ns grid as in the 2.5 ms run.

```
compared 1404496 observed with 1404496 expected departures, 0 mismatches, 0 order violations
rates:       A      269.7         0.0         7.615    16840611            0    1902119
rates:    3  351124         4        4.0  0:351124
```

The timing and crossing steps and the bitstream of this `make full` run
follow the timing-driven runs, which had not finished when this record was
written, so their results are not in it.
