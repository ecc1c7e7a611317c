# Slip loop walk at one entry a sched cycle

After a ring clear the slip loop walks the port's unreported entries and hands
each lost end and join to the scheduler. On 39bb515 the walk read one snoop
entry a cycle, but a first of set stopped the reads until its table look-up
was decided two cycles later. With launch reports standing for runs of up to 8
drops a port can have 744 entries unreported at a clear, so the bound of the
specification (Link down and rejoin) came to 3 x 744 + 4 x (1,024 + 744) =
9,304 sched cycles (109.4 us), above the lookahead H of 100 us.

The walk is now a pipeline of three stages: the snoop FIFO read, the table
read with its compare into a register, and the decision. The table is written
only by the scheduler's own writes, never by markers written again, and the
port's pops wait for its walk, so the look-ups of consecutive entries do not
depend on each other and the reads go on without
waiting for a decision. An item decided while the output still holds one stays
in the last stage and is offered in the cycle the held one is taken (as the
read-ahead end was before). The two reads behind it are dropped and made again
from the entry after it. We chose this over a queue of four items because it
adds only the two stages' data registers and no output multiplexer, and the
reads run at the same rate while no item waits. The bound is now
744 + 4 x (1,024 + 744) = 7,816 sched cycles (92.0 us), plus the three cycles
by which the last decision trails its read.

## Unit testbench

`tb/unit/slip/run.sh` gained `walk_rate`. Every port writes up to 744 entries,
a third of them firsts of set of eight streams and the rest plain frames, a
flush stops every stream, and the walk after the clear must end within its
entry count plus 6 cycles with no item offered. The testbench of 5519932 (the
same as c430c8a's) on the RTL of 39bb515 fails on seed 1:

```
walk_rate: port 3 walked 744 entries (242 firsts of set) in 1229 cycles
22423137000 ERROR walk_rate: port 3 walked 744 entries in 1229 cycles, above 750
tb_slip_loop: FAIL
```

On f892c29 (c430c8a changes only a comment) every seed passes, for example:

```
walk_rate: port 3 walked 744 entries (253 firsts of set) in 747 cycles
tb_slip_loop: 334559 checks, 4056 posts, 0 errors
tb_slip_loop: PASS
```

The three lost-end rounds, which compare every item handed over with the
testbench's reference of the walk, pass on seeds 1, 2, 3, 6 and 9. A probe in a
copy of the testbench counted 414 to 636 held items a seed whose reads behind
were made again. A restart from the first stage's entry with the second stage
empty was never reached, because a report holds the FIFO read for three
cycles and so cannot leave a gap of one.

## Figures

| Figure | 39bb515 | f892c29 |
|---|---|---|
| walk of 744 entries, no item, unit testbench seed 1 | 1,229 cycles (242 firsts of set) | 747 cycles |
| bound of the specification | 9,304 sched cycles (109.4 us) | 7,816 sched cycles (92.0 us) |
| `slip_loop` out of context, seed 1 | 115.47 MHz | 119.83 MHz |
| `slip_loop` out of context, seed 2 | 114.69 MHz | 122.17 MHz |
| `slip_loop` LUT4, CCU2C, flip-flops, DP16KD | 3,310, 537, 2,279, 25 | 3,297, 537, 2,995, 25 |
| whole design LUT4, synthesized | 46,650 | 46,583 |
| whole design CCU2C, synthesized | 9,083 | 9,087 |
| whole design flip-flops, synthesized | 61,705 | 62,421 |
| whole design DP16KD | 187 | 187 |
| LUT cells, packed | 77,278 of 83,640 (92 %) | 77,223 (92 %) |
| flip-flops, packed | 61,467 | 62,183 |

Out of context is `flow/ooc.sh slip_loop flow/units/slip.f 113 OUT SEED` (target
113 MHz for clk_sched at 85 MHz). On 39bb515 both seeds were limited by the walk:

```
Info:   clk-to-q  4.26  4.26 Source g_fifo[0].entries.0.4.DOB16
Info:      setup  0.17  8.66 Source g_fifo[0].entries.0.3.ADB4
```

That is the FIFO's block RAM output deciding the next read address. On
f892c29 the worst paths of both seeds run from the engine's peer flags and
post pick into the span table's LUT RAM. The 716 flip-flops more are the two
stages' copies of each port's entry. Synthesis is `make synth` on f892c29, whose
reset fan-out, copy merge, synchronizer input and control-set checks pass, and
the figures of 39bb515 come from `flow/synth.sh` on it. Both were packed with
the `make pack` command line.

## Top-level scenarios

`tools/known_miss.py` on smoke and the 23 cases `reset_tx_*`, `tx_reset_*`,
`reset_sched*`, `reset_mem*` and `stop_all_*` on f892c29: 23 pass and
`reset_tx_rearmed_stream_status` fails, with lines not in the list:

```
tb: ERROR at 928.000 us: port 1: more reports than departures
tb: ERROR at 928.000 us: port 3: more reports than departures
```

It fails in the same way on 39bb515, and every one of the 24 cases gives the
same observed departures on both commits (`compared_observed.jsonl` equal).
`reset_tx_ring_only_stream_drops`, a listed miss, passes on both.

`flow/fourstate.sh` on 8b644c1 (RTL of c430c8a) passes with 0 unknown pin
values after reset (407 host, 747 mem and 699 tx samples), and `make pytest`
passes its 673 tests.

## Not run

No whole-device placement, `make full`, coverage, netlist smoke run, Murphi
model or other top-level scenario was run. The walk's rate was measured in the unit testbench
only. The bound leaves out the cycles in which a report of the port reads the
FIFO head during a walk (three for each), as it did before.
