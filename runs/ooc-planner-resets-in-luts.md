# Launch planner out of context with the synchronous resets in LUTs

Since the flow builds every synchronous set and reset in LUTs, and since the
drop of waited entries and the pass-over of dropped heads, the launch planner
lost most of its margin on clk_tx. We timed it alone on seeds 1 to 3, after
every change, three seeds side by side:

```
bash flow/ooc.sh tx_planner flow/units/planner.f 167 OUT SEED flow/units/planner_clocks.py
```

On 60091b3 it gave 130.46, 147.08 and 134.54 MHz, against 163.99, 167.08 and
164.53 on 3801485 (`runs/ooc-planner-pass-over.md`). No change below alters
what a port copy shows the arbiter or the rest of the design in any cycle.
The waited pick of c0bec8b can differ inside the copy in the first cycle of
a tx reset, which rst_port hides.

## Cause

Each worst path was read in the detailed report of its run, with the source
line of every flip-flop taken from the synthesized netlist. The netlist names
of the LUTs are misleading here: the path that the report names after
`data_ready` and `head_marker_all` starts at `up` and ends at the sent
registers. The paths of 60091b3 were these:

```
seed 1: up -> bitmap_write (2 LUTs) -> push_drop (2) -> queue_next[0].drop -> sent_if_seen        7.66 ns (1.48 logic, 6.19 routing)
seed 2: leave_q -> counted_leave (restart) -> stream_ends -> seen count select -> marked_count     6.80 ns
seed 3: leave_q -> counted_leave (restart) -> seen write -> seen block RAM address (ADA8)          7.43 ns
```

Each mend had added a term of the port's own state in front of a register
that was already several LUTs deep. Where such a register also has a
synchronous clear, as the counts have while the seen set is forgotten, the
clear now takes a LUT of its own in front of it. The changes below register such terms a cycle ahead from
their next state, as the planner already does elsewhere, or keep the late
input out of the front of a select. Several of them needed `keep` on a net,
because synthesis otherwise moved the late signal back to the front.

## Changes and figures

clk_tx and clk_sched in MHz, routed, with the change listed against the
commit that made it. clk_sched passed its 113 MHz in every run.

| Commit | Change | clk_tx seed 1 | seed 2 | seed 3 | clk_sched seeds 1 to 3 |
|---|---|---:|---:|---:|---|
| 3801485 | before the mends | 163.99 | 167.08 | 164.53 | 192.49, 186.99, 167.76 |
| 60091b3 | start | 130.46 | 147.08 | 134.54 | 169.09, 161.89, 161.58 |
| 16b3312 | a leave's bitmap write registered in the decision cycle, push drop rebuilt around it | 146.43 | 151.88 | 149.10 | 155.16, 155.47, 175.53 |
| d3afbb5 | whether the counts take a leave registered a cycle ahead | 145.92 | 161.26 | 156.15 | 143.08, 188.89, 186.36 |
| 49c3c3e | pause start's upper bits plus one kept beside both frame ends | 147.99 | 153.63 | 147.54 | 157.85, 190.77, 175.84 |
| c0bec8b | waited compares picked by up_next ahead of their registers | 148.41 | 154.77 | 147.38 | 147.93, 169.49, 165.84 |
| 19623ea | sent test takes the pushed entry's drop in its last LUT | 153.61 | 157.31 | 163.21 | 178.60, 187.16, 196.16 |
| 3eeaa2a | marked count's first-of-set terms registered with up_next | 153.05 | 158.55 | 167.87 | 172.74, 186.64, 163.19 |
| c4d380b | each step of the seen and marked counts registered with the leave | 166.64 | 153.66 | 163.13 | 195.62, 193.84, 170.39 |

The figures move by up to 10 MHz from one placement to the next, so a single
step is judged by its paths rather than by its figures. For example, c0bec8b
took the waited test off every worst path, and its three worst paths moved
to the post and report crossings. Without the `keep` on its compare parts it
gave 167.45, 157.83 and 156.64 MHz, but synthesis had moved the pick in front
of the compares and up_next led the worst path of seed 3.

The planner alone grew from 10,500 to 10,883 LUT4 and from 12,746 to 13,078
flip-flops (20,516 to 20,899 packed LUT cells), about 96 LUT4 and 83
flip-flops a port. CCU2C (3,011), LUT RAM (508) and block RAM (8) are
unchanged.

## What limits it now

The target (164.0, 167.1 and 164.5 MHz on seeds 1 to 3) is not met. On the
last commit two kinds of path remain:

```
seed 1: report_fifo.link side_a epoch_sync -> ready -> push -> write pointer and level     6.00 ns (1.48 logic, 4.53 routing)
seed 2: port 3 head_seen -> passing -> clear of port 0 -> launch[0] -> moved0              6.51 ns (1.30 logic, 5.21 routing)
seed 3: report_fifo.link side_a epoch_sync -> ready -> push -> write pointer and level     6.13 ns (1.48 logic, 4.66 routing)
```

Seed 4 of c4d380b gives 164.23 MHz (clk_sched 182.18), on the arbiter's
loop from `launched` to `moved0`.

The first is the report crossing's write side inside `async_fifo`. The
link's ready is two LUTs over the handshake registers, and the push it makes
enables the FIFO's LUT RAM and steps the write pointer, level and full flag
in the same cycle. That module serves every crossing of the design, so it
was left alone. The second is the arbiter's single-cycle loop. The pass-over
of dropped heads put a select by each peer's seen bit in front of its clear
terms. Cutting it means forming each clear for both values of that bit, so
that the bit picks in the last LUT, which changes what the port copies hand
the arbiter.

Two other tries were dropped. Forming the post slots' valid bits from a kept
"stays full" net and a late take gave 142.47 and 142.53 MHz on seeds 1 and 2,
because the kept epoch compare came out four LUTs deep. A kept copy of the
seen bit for the arbiter's selects, on top of c4d380b, gave 152.56, 147.32
and 144.53 MHz, with the worst paths moved into the post slots and the entry
FIFO, much as a third copy of the seen bit did before.

## How behaviour was checked

`formal/equiv/cosim.sh 60091b3 CYCLES OUT SEEDS` ran the port copy against
that of 60091b3 after every change, on two to six seeds of 2,000,000
cycles for the first two and on seven of 4,000,000 from the third on, with
no mismatch. On the last commit each seed made about 7,000 launches, 17,000
drops, 1,000 tx resets and 1,350 pauses. The bench now also compares
head_passed and head_marker. Its PASS line needs more than one launch in 500
cycles, which most seeds of 60091b3 itself no longer reach, so those seeds
end with FAIL and zero mismatches. Planted
copies were caught: the frame end's upper copy without its plus one on all
six seeds of 4,000,000 cycles (but on neither of two of 2,000,000), the
marked join without up on four seeds of four, and the seen end without the
leave on two of two. A plant of the frame end's upper copy taking one where
it must take two was not caught on seven seeds. That sum is only read when a
pause end carries out of bit 44 just after a frame end has carried into it,
which needs a pause of about 2^44 ns, far beyond 65,535 quanta.

The first change carries a simulation check of its own, which compares the
registered bitmap write with the head's terms of the cycle after the
decision. No run reported a difference.

The tx unit testbench first failed on the last commit on power-up seeds 3 and
6 ("port 1 still dropping after its last stream rejoined"). The seen count
has no reset and takes its first step at the first clock edge, before any
reset edge has cleared the new step registers, so a power-up value of
`seen_end` stepped it to 2047. The step registers now start cleared, as the
counts do, and every seed passes. The same first edge reads counted_leave on
d3afbb5 to 3eeaa2a and leave_q with restart on 60091b3, so those commits can
count a power-up value too, on seeds that happen to set it. This concerns
simulation, where registers start at random values.

| Check | Result |
|---|---|
| `make lint` | clean on every commit |
| tx unit testbench | seeds 1 to 9 pass on c4d380b, seeds 1, 3, 6 and 9 on 3eeaa2a, seeds 1 and 2 on 16b3312, seeds 1 and 3 on d3afbb5. The three commits between were not run alone |
| top-level scenarios planner_*, review_*, link_drop_*, marker, stop, rate_64_4port, smoke (37) | 35 pass on 16b3312, 3eeaa2a and c4d380b. review_drop_equal_s and review_drop_spacing_slip fail on each with exactly their two listed lines (left 48 and 40 ns after s, and the ignored stale post) |

Whole-device synthesis, place and route, the other unit testbenches,
`make pytest docs` and the Murphi models were not run.
