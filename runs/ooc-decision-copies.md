# Decision-time copies in the transmit ports

The timing-driven place and route of commit 18be0be (`flow/pnr.sh`, seed 1,
router2) stopped falling at about 1,100 overused wires after 400 iterations.
Its last heatmap (iteration 436, summed with `tools/congestion.py`) put 66 to
70 % of the overuse in the right-hand port region, and the largest single net
group was `transmit.decide_far`, with 120 overused wire uses on 37 of its bits.
In that netlist `decide_far` left one register in `tx_top` for the sixteen
`tx_time_le` compares of the four ports, on both halves of the die, with 33 to
45 sinks on each upper bit. `decide_time` went the same way to three loads in
every port.

## Changes

Each port now counts its own decision times (commit 33a135e). The copies are
loaded, held for three cycles and stepped exactly as the time base, and only
`rst_time` clears them. `tx_top` sums the two load values (`decide_load`,
`far_load`) a cycle ahead, so the only nets that still leave it for the ports
are these and `time_load`, and they change only at a time load. Every copy has
a keep block of its own (known issue on keep). The netlist keeps all four: each
load bit now has four sinks, one per port.

The tx unit testbench rebuilds the shared counter from `time_load`, `time_set`
and `freeze` and compares every port's two copies with it in every cycle. It
checks 202,375 cycles in each of its two power-up seeds, across one time load
and one relock. We saw it fail on two planted faults, both in a copy of
`tx_port.sv` outside the tree:

| Fault | First report |
|---|---|
| `far_tick` also steps in the last hold cycle | `124000 ERROR port 0 decision times 32 and 64, shared 32 and 56`, on all four ports |
| port 3 loads `decide_load + 1` | `1615828000 ERROR port 3 decision times 267242448 and 267242464, shared 267242440 and 267242464`, port 3 only |

Each port also took `rst_tx`, which reached about 390 flip-flops in every port
(2,084 sinks in all), through one kept register of its own (`rst_local`,
commit 04a159c), which left `rst_tx` with 838 sinks. It was dropped again
before the last merge, because the tx unit testbench failed on its second
power-up seed (70 errors). Port 0 issued a line request at the first clock
edge, while `rst_tx` was still high, and the ports then lost their first
frames. The same tree with `rst_tx` in place of `rst_local` passes. We
suspected the first edge, before `rst_local` is set, but an initial value of 1
on the register did not cure it, and the cause was not found in the time left.

```
4000 ERROR port 0 before any frame: extra line request for line 572205 first unit 1 unit count 1
FAIL tx unit testbench: 70 errors
```

A copy of the scheduler's `cond_field` for the register read-back mux was
tried and dropped again (commits 04a159c to b169231). yosys first merged it
back into one register, because only the copy had a keep block. With both kept,
the netlist showed that the read-back mux was the whole fan-out (42 sinks on
each of two bits) and the decision logic a single sink, so the copy moved the
load without splitting it.

## Out-of-context timing

`flow/ooc.sh tx_top flow/units/tx.f 167 OUT SEED flow/units/tx_clocks.py`.
clk_tx in MHz against the 167 MHz margin target. The seed 1 run of b169231 was
made on 15b06a3, whose transmit files are the same.

| Commit | Content | Seed 1 | Seed 2 |
|---|---|---|---|
| a24f8cf | main before the change | 119.16 | not run |
| 33a135e | decision-time copies | 134.50 | not run |
| 04a159c | and the port reset register, since dropped | 130.36 | not run |
| 70bb593 | main with the registered links | 132.40 | 122.16 |
| b169231 | this change merged with that main, with the port reset register | 110.91 | 124.61 |

```
ERROR: Max frequency for clock    'clk_tx': 132.40 MHz (FAIL at 167.00 MHz)
ERROR: Max frequency for clock    'clk_tx': 110.91 MHz (FAIL at 167.00 MHz)
```

Only on a24f8cf does the worst path touch the launch logic (the arbiter's
launch through port 2's rejoin logic to port 0's `due_posted` compare, 1.48 ns
logic and 6.92 ns routing). Every other worst path lies inside one port, with
6 to 8 ns of routing across its placement: the head queue fill
(`sized_valid`), the ring read index into `load_issue`, the stream bitmap into
the head queue, or the buffer EBR into the MAC's byte select. The decision-time
nets are on none of them. Over the two seeds of the merged pair the change
moves clk_tx by -21.5 and +2.5 MHz, which is within the spread between seeds,
so these runs show no gain out of context, and the margin target stays missed.

On seed 2, b169231 also misses the 113 MHz margin on clk_sched (110.90 MHz).
That path runs through handshake registers that yosys had merged between port
1's ring link and the report FIFO, which commit a76b35d on main keeps apart.

## Whole device, untimed

`bash flow/synth.sh build/synth && bash flow/pnr.sh build/synth/jcr_top.json
build/pnr_u1 1 --no-tmdriv` on commit 04a159c (34,162 LUT4, 39,751 flip-flops,
181 DP16KD). It routed in 587 router2 iterations.

| Clock | Target | 48f4871 seed 1 | 04a159c seed 1 |
|---|---|---|---|
| clk_tx | 125 | 68.1 | 64.6 |
| clk_mem | 133.33 | 114.7 | 80.5 |
| clk_sched | 85.01 | 64.5 | 60.7 |
| receive clocks | 125 | 96.6 to 106.4 | 98.8 to 111.5 |
| clk_host | 60 | 73.3 | 71.9 |
| clk_ref | 25 | 213.3 | 186.3 |

The 48f4871 column is the untimed seed-1 run of that RTL (the README's
figures). The RTL of main changed in nine files between it and a24f8cf, so the
columns differ by more than this change. The worst clk_mem path is now the mem
reset, from its synchronizer near the host to port 3's retired-line counter,
with 11.73 ns of routing (nextpnr names the flattened bit, so `domain_rst[4]`
is `rst_mem`):

```
Info:   clk-to-q  0.40  0.40 Source host.g_domain[2].crossing.link.rst_b_TRELLIS_FF_Q.Q
Info:    routing 11.73 12.13 Net domain_rst[4] (55,24) -> (124,57)
Info:      setup  0.29 12.42 Source transmit.g_port[3].port.retired_mem_TRELLIS_FF_Q.LSR
```

The untimed placer does not shorten the new load buses, so in this run they
take over the congestion that `decide_far` had. Overused wire uses by group
against the same 48f4871 run, from the router's heatmaps:

| Iteration | 48f4871 all | 48f4871 `decide_far` and `decide_time` | 04a159c all | 04a159c copies and load buses |
|---|---|---|---|---|
| 1 | 90,698 | 1,660 | 93,964 | 1,602 |
| 10 | 11,360 | 167 | 12,864 | 434 |
| 50 | 2,274 | 32 | 1,928 | 35 |
| 100 | 896 | 34 | 960 | 25 |

## Not run

The timing-driven whole-device run, where the old broadcast sat on critical
compares, was not repeated, so the effect on the stalled route is not measured.
No second seed was run for the whole device, and out of context only the merged
pair has two. The untimed run and the merged pair out of context include the
port reset register that the final tree no longer has. The untimed run is of
04a159c, whose scheduler copy yosys had merged away, so its scheduler is that
of main, and it predates the merge of the registered links. The mem reset path above is not addressed here.
