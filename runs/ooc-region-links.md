# Last single-cycle links between regions, out of context

Three kinds of path still crossed between regions in one cycle on 9b85775. Inside
the memory unit each channel's arbiter picked from the per-source request
registers that both corners read, and cleared them with its grant in the same
cycle; the loader's request and grant worked the same way. The scheduler took
the descriptor request FIFO's ready from the memory unit and the flush level
from its synchronizer straight into its decisions. The time base count reached
each of the five Gray registers of its crossings, which are held with their
destinations, in one tx cycle from the launch region.

Each was timed with the commands of `runs/ooc-mem-links.md` and
`runs/ooc-sched-close.md`:

```
flow/ooc.sh mem_core flow/units/mem.f 178 OUT SEED flow/units/mem_clocks.py
flow/ooc.sh sched_top flow/units/sched.f 113 OUT SEED
flow/ooc.sh slip_loop flow/units/slip.f 113 OUT SEED
```

The base runs were made on 9b85775 and the final ones on the RTL of f3a000e.

## Fix

Each channel's arbiter now picks from request slots of its own in its corner,
one for each source. A source's next request waits in its held register between
the corners, as before, and leaves for its channel's slot through a middle
register only while the held requests count that slot free. The grant frees the
slot at once and returns the credit through three registers. A port's line is
accepted for the retire scoreboard when its request leaves, so the scoreboard
keeps the port's order when the two channels serve its lines out of order. The
loader's request is held and sent like the others. Descriptor requests reach
their FIFO through the credited link that the line requests use, now one module
(`mem_request_link`) with two registers for sched and four for tx. The
descriptor response FIFO with its landing FIFOs and merge is held with the
scheduler by the floorplan script, and its link state lands in a register beside
the held requests. The scheduler lands the flush level in a register of its own.
Each time base crossing encodes the count in a register beside the time base and
passes it through a middle register into its last tx register, which stays with
its destination.

## Figures

clk_mem and clk_tx of `mem_core` in MHz against 178 and 167:

| Run | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| 9b85775, base | 183.49, 191.68 | 183.96, 184.33 | 186.36, 195.24 |
| f3a000e, final | 182.52, 164.58 | 182.95, 167.70 | 183.15, 196.89 |

clk_sched of `sched_top` and `slip_loop` in MHz against 113:

| Run | Seed 1 | Seed 2 |
|---|---|---|
| `sched_top` 9b85775, base | 126.79 | 118.26 |
| `sched_top` f3a000e, final | 120.45 | 123.18 |
| `slip_loop` f3a000e (no changed file in its netlist) | 124.66 | 127.02 |

The worst clk_mem paths of the final runs lie in the counters of `mem_regs`
(seeds 1 and 2) and inside channel 0's controller queue (seed 3), as on the base
(`mem_regs` on seeds 1 and 3, the controller's refresh count on seed 2), and no
path through the slots, the credits or the held requests is the worst on any
seed. The worst `sched_top` path is the same on all four
runs, from the descriptor block RAM's unregistered output (4.26 ns clock to
output) through the ring entry's fields into the ring entry register's clear,
and the spread between seeds is larger than the change between the netlists:

```
Info: Max frequency for clock 'clk': 120.45 MHz (PASS at 113.00 MHz)
Info:   clk-to-q  4.26  4.26 Source desc1_mem.0.1.DOB12
Info:      setup  0.29  8.30 Source ring_entry_TRELLIS_FF_Q_22.LSR
Info: 5.65 ns logic, 2.65 ns routing
```

clk_tx of the memory unit misses its 167 MHz margin on seed 1 (164.58 MHz) and
barely meets it on seed 2. The path lies inside a line request FIFO's write side
in `async_fifo`, from the epoch synchronizer through the link's ready term and
the push into the write pointer's carry chain, the path that base seed 2 also
had as its worst at 5.42 ns. The line request logic is the same in both
netlists, only moved into `mem_request_link`, and seed 3 reaches 196.89 MHz, so
we take it for placement spread around a path that was already short of margin.
It is not fixed here:

```
ERROR: Max frequency for clock    'clk_tx': 164.58 MHz (FAIL at 167.00 MHz)
Info:   clk-to-q  0.40  0.40 Source g_line_fifo[2].line_link.fifo.link.side_a.epoch_sync_TRELLIS_FF_Q_1.Q
Info: 1.85 ns logic, 4.22 ns routing
```

Cells of `mem_core` after packing, and of the whole design after `make synth`:

| Cells | 9b85775 | f3a000e |
|---|---|---|
| `mem_core` TRELLIS_FF | 5,441 | 6,653 |
| `mem_core` TRELLIS_COMB | 9,136 | 9,284 |
| design LUT4 | 36,304 | 36,403 |
| design CCU2C | 7,495 | 7,502 |
| design TRELLIS_FF | 54,591 | 56,417 |

The request slots and their middle registers take 980 flip-flops, each time base
crossing 122 more, the descriptor request link about 100, and the loader's held
request, the slot flags and the credits the rest. `reset_fanout`
and `copy_merge` pass on the synthesis of f3a000e, where every crossing keeps its
own three time base stages of 61 flip-flops and each channel its own 245 middle
and 245 slot registers.

## Latency

| Path | Added |
|---|---|
| held request to the arbiter's pick, every source | 2 mem cycles |
| requests of one source to one channel | one every 7 mem cycles at most, from one every 3 |
| descriptor request to its FIFO | 2 sched cycles |
| flush into the scheduler | 1 sched cycle |
| time base count at sched and each receive port | 2 tx cycles |

In the mem unit testbench the loader's writes and read-back end at 621.8 us
instead of 602.5 us, and with every frame in one bank 65-byte reads use 0.623 of
the cycles instead of 0.633 (0.717 and 0.718 for 1,514 bytes). With the banks
spread they reach 0.951 and 0.932 instead of 0.949 and 0.925. `rate_64_4port`
still leaves 5.9516 M departures a second. The time base's two cycles keep the
time-valid level ahead of the count (27 tx cycles to the slowest destination
against 66) and add 16 ns to the uncorrected lag in a latency, within the 12 rx
cycles that the receive scenarios allow.

## Checks

Lint is clean. The common, mem, sched, slip, tx and planner unit testbenches
pass on power-up seeds 1 and 2 (the planner's time copy testbench takes no
seed). `smoke` and the scenarios `reset_mem`, `reset_mem_frame_leaving`, the
four `reset_sched*`, the eight `review_*`, `return_order_two_channels`,
`loader_write_read`, `time_set`, `time_base_relock` and `rate_64_4port` pass, and
so do `rx_latency`, `rx_latency_rejected`, `rx_reset_latency`,
`late_start_refused`, `stream_stop_registers` and `stream_stop_paused`, which
read the time base in sched or rx. The other 52 scenarios but the full-length
ones pass too, so all 77 that `tb/top/run.sh all` names pass, with no listed
miss. The first 21 ran on fd48bd2, whose RTL differs from f3a000e only in a keep
attribute, and the others on f3a000e. All 427 pytest tests pass, the crossing
tool's among them.

Two checks were seen to fail on a bad copy. With the held requests ignoring the
slot credit, the mem unit testbench times out with port reads lost; with four
stages in front of the Gray register, the staged count leaves the gray
testbench's window of two:

```
FAIL tb_mem: time-out
tb_gray_count_sync: 5392 checks, 9 after far resets, 3177 errors
```

## Not run

No whole-device placement or route was made, so the routed delays of the new
links, the crossings and every clock of the whole device are unknown. The rate
runs other than `rate_64_4port`, line coverage, the netlist smoke run and the
four-state run were not run. `make pack` on 772ac11 (comments changed since
f3a000e) packs 63,117 LUT cells (75 %) and 56,179 flip-flops with the global
check passing, and `make planted` catches its four faults.
