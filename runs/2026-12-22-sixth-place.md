# Sixth whole-device placement: the first route

The design routed for the first time once the block RAMs were fixed in a plan
and timing-driven placement and routing were turned off. Every clock now has a
routed figure, and all but clk_ref and clk_host miss. The runs used
`flow/pnr.sh` (static placer, router2 with its alternative weights, every clock
at its real frequency, no allow-fail or allow-unconstrained option) on two
netlists: commit 84ff110, which is the RTL of ede3bd9 with the LUT RAM tie fix,
and commit 2e2fccf, which adds the scheduler and heap fan-out cuts (57,638 LUT
cells and 38,327 flip-flops packed, 177 EBR). Each netlist was synthesized from
a clean checkout of its commit.

## Three causes, three fixes

**The constant-0 net.** The pre-place check listed the sinks of the chip-wide
constant nets: 6,340 of the 6,876 constant-0 pins were LUT RAM address pins,
the upper write and read address bits of LUT RAMs shallower than 16 words,
all routed from one driver. `flow/lutram_ties.v` now drives each such bit from
a used address bit on both ports (the pytest compares mapped LUT RAMs of 2 to
16 words with their RTL), and the check fails on any LUT RAM address pin left
on a constant net. 1,160 constant pins remain.

```
global_check: pass, no LUT RAM address pin on a constant net (1160 constant pins in all)
```

On its own this helped little (seed 1 came down to 3,708 overused wires at
best instead of 7,526, seed 2 levelled out near 7,700 as before).

**Scattered block RAM.** The fifth placement had spread each memory's EBRs along
whole rows and over several rows (heap level 4 at columns 44 to 114 of row 22,
transmit port 0 over rows 22 to 70 from column 4 to 96). `flow/ebr_plan.py`
fixes every EBR before placement, each memory's side by side (`doc/floorplan.rst`).
It cut the wires in use by 2 to 3 % at the first routing iteration and by 3 to
4 % at the last.

**Timing-driven placement and routing.** Every clock misses by a quarter or
more, so the timing weights pull the critical logic together and hold the
router to congested paths that it can never make meet. With `--no-tmdriv` the
placer spreads by wire length alone and router2 negotiates congestion alone.

Overused wires on the 84ff110 netlist (router2, seeds 1 and 2):

| Run | Wires at iteration 1 | Overused, iteration 1 | Least (iteration) | Result |
|---|---|---|---|---|
| timing-driven, seed 1 | 1,119,884 | 46,401 | 3,708 (106) | stopped at 128 |
| timing-driven, seed 2 | 1,121,146 | 46,265 | 7,696 (39) | stopped at 50 |
| untimed, seed 1 | 1,128,198 | 43,096 | 3,137 (82) | stopped at 90 |
| untimed, seed 2 | 1,124,852 | 43,104 | 770 (215) | stopped at 240 |
| EBR plan, timing-driven, seed 1 | 1,098,628 | 43,147 | 922 (223) | stopped at 245 |
| EBR plan, timing-driven, seed 2 | 1,100,045 | 42,961 | 197 (288) | stopped at 350 (785) |
| EBR plan, untimed, seed 1 | 1,095,347 | 39,899 | 0 (357) | routed |
| EBR plan, untimed, seed 2 | 1,094,782 | 40,347 | 0 (308) | routed |

A try with the heap placer (`--placer-heap-beta 0.75`, seed 2) started from
31,482 overused wires at iteration 4 against 22,716 for the static placer and
was stopped. A try that placed timing-driven and then routed the placed
netlist untimed (`--no-pack --no-place`) was stopped: loaded that way, nextpnr
ran router1 and gave globals 0 and 1 to clk_mem_shift and clk_host, which left
clk_mem and clk_ref off the globals (the fault `tools/global_check.py` guards
against in the normal flow). Adding the placement regions of `flow/floorplan.py`
(with the slip loop moved to the launch region, next to its FIFOs) to an untimed
run of 2e2fccf raised the wires in use at iteration 6 from 1,112,568 to
1,183,522 and the overused wires from 9,913 to 25,491 (seed 1), so those runs
were stopped too.

## Routed timing

Commit 2e2fccf, untimed with the EBR plan, routed on seed 1 after 368
iterations; seed 2 came down to 22 overused wires at iteration 481, moved
between about 20 and 200 after that, and was stopped at iteration 651 (52). Commit 84ff110 routed
on both seeds. Routed figures in MHz:

| Clock | Target | 2e2fccf seed 1 | 84ff110 seed 1 | 84ff110 seed 2 |
|---|---|---|---|---|
| clk_tx | 125 | 75.3 | 55.1 | 62.8 |
| clk_mem | 133.33 | 113.5 | 94.8 | 87.0 |
| clk_sched | 85.01 | 65.2 | 54.7 | 56.5 |
| rx port 0 (`clk_rx[3]`) | 125 | 53.4 | 52.2 | 55.8 |
| rx port 1 (`clk_rx[2]`) | 125 | 53.0 | 52.8 | 52.7 |
| rx port 2 (`clk_rx[1]`) | 125 | 55.8 | 50.7 | 50.0 |
| rx port 3 (`clk_rx[0]`) | 125 | 47.3 | 52.8 | 52.4 |
| clk_host | 60 | 73.0 | 67.2 | 70.8 |
| clk_ref | 25 | 207.2 | 226.9 | 188.1 |

The receive clocks appear in nextpnr's log as `$glbnet$clk_rx[k]`, where k
counts from the other end of the array: `clk_rx[3]` is port 0's clock, as the
critical paths show (`g_time_rx[3]` runs on `clk_rx[0]`). No hold violation is
reported, and `ecppack` turns the routed configuration into a bitstream
(1.65 MB compressed for 84ff110 seed 2; not committed).

Worst paths of commit 2e2fccf, seed 1, from the log's critical path reports:

| Clock | From | To | Logic ns | Routing ns |
|---|---|---|---|---|
| clk_tx | `transmit.arbiter.launch` | port 0 `seen_read` | 1.29 | 11.99 |
| clk_sched | port 3 `ring.link.side_a.seen` | `scheduler.pop_hot` | 2.84 | 12.50 |
| clk_mem | channel A `ctrl.queue` | `ctrl.hit_next` | 1.65 | 7.16 |
| rx (each) | `g_time_rx[p].time_to_rx.dst_gray` | `dst_count` | 3.99 | 13.9 to 17.2 |
| clk_host | `host.bridge.tx_wr_ptr` | `tx_mem` LUT RAM write enable | 1.92 | 11.77 |

Routing is most of every worst path, because the untimed placement puts
related logic where wire length alone wants it. On the receive clocks the
worst path is the 61-bit Gray decode of the time base, a single cycle after the
synchronizer, whose registers sit between the time base in the middle of the
die and the receive ports at its edges.

Timing-driven runs with the EBR plan came close but did not finish. On the
84ff110 netlist seed 2 reached 197 overused wires at iteration 288 and then
moved between about 300 and 800, and seed 1 stayed above 900. On 2e2fccf the
four timing-driven seeds came down to 178 (seed 1, iteration 509), 548, 1,012
and 922 overused wires and were stopped at iterations 606, 326, 208 and 230
still above those. At seed 1's iteration 440 the remaining overuse lay mostly
in the right-hand transmit ports (rows 56 to 87), with the scheduler next.

## Crossings

`tools/crossings.py` had never met a routed report and was made to run on it
(global clock names, dual-clock LUT RAM writes, registers without a source
line). On 2e2fccf seed 1 it checks 1,367 endpoints and 357 dual-clock RAMs in
213 groups: 206 pass and 7 fail.

```
crossings: 1367 endpoints and 357 dual-clock RAMs in 213 groups, 206 pass, 7 fail, 28 table rows, 23 problems
FAIL sched -> tx: ring entries, per port: write side of transmit.g_port[1].port.ring.entries.0.4 arrives after 12.60 ns, bound 11.76 ns
FAIL tx -> mem: line requests, per port: write side of memory.core.g_line_fifo[2].line_fifo.mem.0.7 arrives after 8.65 ns, bound 8.00 ns
FAIL PLLs -> host: PLL locks: host.sync_status.stage_TRELLIS_FF_Q_6.DI (sync_bits.stage in host.sync_status) cannot be checked, crossing from ['pll'] has no routed delay in the report
```

The misses are the ring RAM write side of ports 1 and 3 (up to 12.60 ns
against 11.76 ns, through the byte-enable address pins), the write side of port
2's line request FIFO (up to 8.65 ns against 8 ns), and the PLL lock outputs into
ref and host, which nextpnr does not time from the PLL, so they stay unchecked
and fail. On 84ff110 seed 2 the ring write side also missed, and so did time
valid into rx ports 2 and 3 (9.08 and 8.62 ns against 8 ns); 207 of 213 groups
passed there.

## Not done

No clock that missed is met, so the place-and-route target stays unmet, and the
routed design is no faster than the untimed placement allows. The netlist smoke
and the four-state run were not repeated on the 84ff110 netlist; on 2e2fccf
they are in the README's status table.
