# Join markers for streams whose entries a tx reset cleared

On 41cba78 a stream whose entries were all still in the ring at a tx reset,
none having left, dropped as it should but was not in the seen set, so
PORT_STATUS bit 3 and the group's rule that ignores posts missed it until its
first entry after the reset was dropped. `reset_tx_ring_only_stream_drops`
read 0x23 at 460,000 instead of 0x2B (a listed miss). The seen set holds only
streams that have left an entry, and the slip loop's walk handed the scheduler
the lost ends alone.

The walk now hands over joins as well (636c9f2, timing mended in f8e628d and
4d268e4). Each port of the slip loop
keeps a table in one block RAM, written from the scheduler's own ring writes,
of each stream's latest first of set by snoop FIFO index, or that an end of
the stream followed it, and the index of the last port marker or mem reset.
A lost first of set becomes a join if it is its stream's latest, with no end
and no stop behind it; a join marker written again becomes one unless a stop
follows it. The scheduler writes a join as a marker (FINAL and bit 0) in ring
order with the ends, and the planner puts a stream outside the set into it,
dropping, and leaves one in the set alone. So one item at most goes out per
stream, and the marker bound stays below H. A second clear during a walk now
starts the walk again from its first entry, since carrying on would put a
join ahead of a later end of its stream.

## Bound

The unreported count was recounted from the RTL: 512 in the ring (the
scheduler's room test with its one spare entry), 8 loaded in tx (the port's
credits between a load and its decision, where the older figure had 3 loaded
heads), and 28 reports (8 in the port's queue, 3 in the collecting queue, 16 in
the crossing FIFO, 1 in the loop), 548 in all, not 540. A first of set costs
the walk two more cycles for its look-up, so the first new entry follows the
ring's return by at most 3 x 548 + 4 x (1,024 + 548) = 7,932 sched cycles
(93.3 us), against 80.0 us before and H = 100 us.

The first form compared the table's block RAM output with the walk pointer in
the cycle that decides the next read address, and the slip loop reached 95.78
MHz out of context on seed 1. The compare is now registered, a first of set is
decided two cycles after its read, and the rest of the read-address test is a
kept wire apart from the entry just read:

```
Info: Max frequency for clock 'clk': 115.05 MHz (PASS at 113.00 MHz)     slip_loop seed 1, 4d268e4
Info: Max frequency for clock 'clk': 119.99 MHz (PASS at 113.00 MHz)     slip_loop seed 2, 4d268e4
```

## Results

| Check | 41cba78 | ring_join |
|---|---|---|
| `reset_tx_ring_only_stream_drops` | fails, bit 3 reads 0x23 at 460,000 (listed miss) | passes (636c9f2 and 4d268e4) |
| reset, link drop, stop-all, smoke, planner and review scenarios (50) | 49 pass and the listed miss (head run of 39966a0, not run again) | 50 of 50 on 636c9f2 and on 4d268e4 |
| the other 92 scenarios but `rate_*` | 89 pass and 3 listed misses (head run of 39966a0) | 89 pass and 3 listed misses of known issue 50, accepted by `tools/known_miss.py` (3169813) |
| tx unit testbench, the ring-only case | 2 errors (bit 3 clear, 0 seen and 0 marked) | passes, seeds 1 and 2 on f347c2d |
| slip and sched unit testbenches | do not build (no join field) | pass |
| `make unit` | | every testbench passes on seeds 1 to 3 of 0490ebc, and the slip, sched and tx ones on seeds 6 and 9 of 3169813 |
| slip testbench against copies with no join, no stop or no latest test | | each fails |
| `make model` | planner drop model 7,673,350 states, 263 s | 6,269,785 states, 210 s (9cad45a) |
| `make -C formal/murphi planted` | 23 of 23 caught | 24 of 24 caught, stray-sent equivalent (f8e628d) |
| Synthesis, LUT4 / CCU2C / FF | 45,833 / 8,929 / 61,077 | 46,215 / 8,962 / 61,265 (0490ebc) |
| Pack, LUT cells / FF / EBR | 75,957 / 60,839 / 183 | 76,433 (91 %) / 61,027 / 187 (0490ebc) |
| Planner out of context, clk_tx seeds 1, 2 | 129.79, 152.84 (head figures) | 148.17, 145.90 (636c9f2, planner RTL unchanged since) |
| Slip loop out of context, seeds 1, 2 | 113.68, 109.10 | 115.05, 119.99 (4d268e4) |
| Scheduler out of context, seeds 1, 2 | 131.41 (seed 1) | 132.75, 125.22 (4d268e4) |

The slip loop alone grows from 2,894 to 3,241 LUT4, 528 to 552 CCU2C, 2,110 to
2,266 flip-flops and 21 to 25 DP16KD (out-of-context synthesis), about 87 LUT4
a port for the table's write and compare, the stop pointer and its age, the
look-up states and the restart pointer. The whole design gains 476 packed LUT
cells, against a target that asks it to shrink.

## Not run or not checked

Place and route of the whole device, coverage, the netlist and four-state runs
and the full-length rate runs were not run. The base
slip and scheduler out-of-context seeds 2 and 1 were run for this record, the
planner's base figures are the head's recorded ones. No design review was made
of this change. The bound of 93.3 us leaves 6.7 us below H, and a test of the
bound exists only for the scheduler's half (its unit testbench times back to
back items); the walk's read cost per entry is taken from the RTL. The table
cannot tell a stop older than 1,024 FIFO entries, which it forgets, and the
model leaves the table out and takes the walk's rule as given.
