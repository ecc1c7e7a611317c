# Launch planner: logic cut without a change of behaviour

The whole device packs to 75 % of its LUT cells and the launch planner is its
largest unit, so we looked for planner logic that can go without changing any
decision or the cycle in which it is made. We synthesized the planner alone as
`flow/ooc.sh` does and counted the cells of its netlist by instance and by
signal with `tools/cell_groups.py`:

```
bash flow/ooc.sh tx_planner flow/units/planner.f 167 OUT SEED flow/units/planner_clocks.py
python3 tools/cell_groups.py OUT/tx_planner.json --top tx_planner --inside 'g_plan[1].plan'
```

Yosys names each cell after the first named net it finds from the cell's
output, and the script groups cells by that name. A group is therefore a good
guide but not an exact owner: a mux in front of a register can take the name
of the register or of the net it reads, and the names move a little from one
netlist to the next.

## What the cells were

On ad93275 the planner had 7,436 LUT4, 2,947 CCU2C, 10,092 flip-flops and 494
LUT RAM cells. The arbiter held 1,050 of the CCU2C, nearly all of them in its
36 key compares (four ports, three keys each, against every other port's
head), and each port copy held 472, mostly in its six 64-bit time compares and
the adders of the frame ends, the pause end and the two decision counters.

## Changes

**Arbiter, one compare for the second key and the watermark** (91c15bd). Stage
3 reads the compare of a port's second key only when two heads are visible and
the compare of its watermark key only otherwise, and it picks by the count
that was sampled with the keys. Stage 1 now makes that pick itself, from the
same count, so one compare slot (`next_a`) serves both. The two compares of a
head pair, q above p and p above q, are now one less-than and one equality,
because keys can be equal across ports and equal heads are above neither way.
That leaves 18 key compares and 6 equalities of the low slice in place of 36
compares. The pick costs one LUT per key bit in front of stage 1, and those
LUTs are counted under the ports' names (about 74 per port).

**Port copies, end times cleared on the flip-flops' reset input** (cebe7bc).
`last_end_q` and `gap_end` took the tx reset asynchronously and the time-base
clear synchronously. An ECP5 flip-flop has one set/reset input, so synthesis
built the synchronous clear as a LUT in front of each of their 128 bits. Both
clears now go to the reset input, the tx reset through a copy of its own
(`end_reset`), so they clear one cycle later than the rest of the port at the
start of a tx reset. No output sees that cycle, as the port's restart holds
every decision for at least 24 cycles after the reset.

A third change was tried and dropped. Each port cleared its report register
whenever the collecting turn was elsewhere, so that the planner could OR the
four reports in place of its 4:1 select (445 LUT4). The select went down to
187 LUT4, but each port lost the report register that synthesis had folded
into its LUT RAM read and gained about 150 LUT4 and 160 flip-flops, and seed 1
of the planner fell to 117.6 MHz.

## Figures

Planner alone, synthesized by `flow/ooc.sh`:

| Instance | LUT4 before | LUT4 after | CCU2C before | CCU2C after | FF before | FF after |
|---|---:|---:|---:|---:|---:|---:|
| arbiter | 1,212 | 825 | 1,050 | 666 | 1,037 | 744 |
| four port copies | 5,639 | 5,408 | 1,888 | 1,888 | 8,745 | 8,747 |
| report select and queue control | 509 | 496 | 3 | 3 | 78 | 77 |
| report FIFO | 76 | 76 | 6 | 6 | 232 | 232 |
| planner | 7,436 | 6,805 | 2,947 | 2,563 | 10,092 | 9,800 |

LUT RAM stayed at 494 cells. Inside port 1 the groups that changed are these
(the rest stay within a few LUTs):

| Group in `g_plan[1].plan` | LUT4 before | LUT4 after |
|---|---:|---:|
| `last_end` (end-time clear and select) | 128 | 64 |
| `gap_before` (gap-end clear) | 61 | 0 |

Whole design, `bash flow/synth.sh` and the packing step of `make pack`:

| Figure | ad93275 | cebe7bc |
|---|---:|---:|
| LUT4 | 35,758 | 35,130 |
| CCU2C | 7,857 | 7,472 |
| TRELLIS_FF | 52,669 | 52,385 |
| LUT RAM (TRELLIS_DPR16X4) | 1,389 | 1,389 |
| packed LUT cells (TRELLIS_COMB) | 63,152 (75 %) | 61,642 (73 %) |
| packed flip-flops | 52,431 | 52,147 |

Out-of-context clk_tx of the planner, against 167 MHz (sched passed 113 MHz in
every run):

| Commit | Seed 1 | Seed 2 |
|---|---:|---:|
| ad93275 (before) | 144.8 | 148.5 |
| 91c15bd (arbiter) | 143.5 | 149.2 |
| cebe7bc (both) | 148.7 | 148.5 |

Seed 1 improved by 3.9 MHz and seed 2 stayed where it was. Both seeds of
ad93275 were already below ceaf885 (146.4 and 155.2 MHz), and the planner still
misses 167 MHz by 11 %. No worst path of these runs lies in the arbiter's
compares or on the new reset input. On ad93275 seed 2 it was the seen bitmap's
block RAM output, placed far from its reader, and after the change the
late-data count's enable and the head queue's shift enable:

```
ad93275 seed 2:  g_plan[3].plan seen.0.0.DOB0 -> two LUTs -> seen_read register          6.73 ns (4.62 logic, 2.11 routing)
cebe7bc seed 1:  g_plan[1].plan version_step ... -> due_gap.le -> data_ready -> late_event CE    6.72 ns (1.29 logic, 5.43 routing)
cebe7bc seed 2:  g_plan[2].plan queue_count -> leave_q -> queue CE                                6.74 ns (1.12 logic, 5.62 routing)
```

## How behaviour was checked

The arbiter was compared with its form on ad93275 by `formal/equiv/run.sh
tx_arbiter ad93275 10 OUT`: both forms start from zero registers and take the
same inputs, and a SAT search of 10 cycles finds no cycle in which any launch
output differs (3 minutes). The arbiter's compare registers depend only on its
inputs of the last three cycles, and the rest of its state is the same logic in
both forms, so a search deeper than the pipeline covers every cycle. The same
check found two faults while the change was written: an index of the low-slice
equality in the wrong dimension, and a watermark key whose rank bits were not
forced to zero (the earlier arbiter ignores them), both as failing traces at
cycle 10.

The port copy holds two 1,024-entry bitmaps and a restart of 24 cycles, which
puts a useful SAT depth out of reach (32 cycles gave 11 million variables).
`formal/equiv/cosim.sh ad93275 2000000 OUT` instead runs the port and its
earlier form side by side in Verilator on random entries, marks, posts, pauses,
link drops, flushes, tx and sched resets and time loads, with launches taken
from the due heads, and compares every output in every tx cycle. On seeds 1 and
2 it ran 2,000,000 cycles each with no mismatch (7,056 and 7,707 launches,
461 and 491 tx resets, 6,314 and 6,943 short gaps). It failed, as it should, on
two planted copies: without the time-base clear of the end times (41,361
mismatches, the first at cycle 7,027) and without their tx-reset clear (486,298,
the first at cycle 14,318).

| Check | 91c15bd (merged with main) | cebe7bc |
|---|---|---|
| `make lint` | clean | clean |
| top-level scenarios | 63 of 65 pass, the two listed zero-quanta misses fail | 63 of 65 pass, the same two misses fail with the same compare logs |
| tx unit testbench, seeds 1 and 2 | pass | pass |
| `make unit` (every bench, seeds 1 and 2) | not run | pass |
| `make pytest docs` | not run | 408 tests and 9 documents pass |

The netlist smoke run, the four-state run and place and route of the whole
device were not run.
