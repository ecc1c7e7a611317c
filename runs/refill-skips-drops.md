# Dropped entries need no data

On 41cba78 a drop waited for its data as a frame does. The planner's due test
read `data_ready` (retired lines at least the head's lines) for every head, and
the refill read every entry's frame in ring order into the transmit buffer of
1,024 units. Behind a run of certain drops of 1,514 bytes the buffer held the
data of ten, and each further drop waited about 3 us for its frame to be read,
while the frame behind the run waited for all of them. `drop_run_long_frames`
(twelve such drops at 460,000 and B, 60 bytes, at 460,000) left B 5,240 ns late
with LATE_DATA at 1, a listed miss of known issue 50.

## What changed

- Planner (`tx_plan_port`, the `data_ready` line only): a head outside the first
  of set whose drop bit is set or whose stream is not seen, or whose port is
  down for the next two cycles, counts as ready, since it is never sent in the
  cycle that reads the register. The retired count is compared as signed,
  because drops now leave ahead of their data. A waited first of set still
  waits, as a time load clears its waited state.
- Refill: it counts the entries it takes and compares the count with the port's
  decisions. An entry already decided when it reaches ALLOCATE is a drop and is
  skipped: no line request, the allocation pointer moves over its units, and
  its lines are taken off the port's retired-line base, so they count as
  retired at once. A claim within 32 entries of the decisions waits 16 tx cycles
  after each drop, so the units that a run's first drops free do not go to the
  run's later entries. The first claim after a skip waits until no line is
  outstanding.
- Port: units are freed by position. Every unit below the first unit of the
  next undecided entry, or of the launched frame that waits for its cycle or is
  on the wire, is free. The pointers take 18 bits and the room is read as
  signed, because frees can lead allocation by a ring of frames. A skip waits
  while the room is below -65,536 units, which bounds the other side.
- The refill's line split keeps the units left after the current request in a
  register that steps down by four, which took a path of the port out of
  context back under its figure of 41cba78.

A first form also held the units of every drop until the lines of all decided
entries had retired (two 16-bit counts a port). It was replaced by the wait for
outstanding lines after a skip: without a skip a unit is reused only after at
least 224 later line requests, and at most 32 are outstanding.

## Results

| Check | 41cba78 | 71138b9 (fb418fc and 86a03a4 change only comments and documents) |
|---|---|---|
| `drop_run_long_frames`, B's slip and LATE_DATA.0 | 5,240 ns, 1 (listed miss) | 0, 0 (pass; `known_miss.py`: "passes now, its rows in known_misses.tsv can go") |
| Copies of it with 14, 16, 20 and 30 drops, B's slip | 10,944, 16,664 and 28,064 ns; with 30 B had not left when the run ended (24 of 32 departures seen) | 0, 112, 336 and 904 ns |
| tx unit testbench, new long-drop checks | 24 errors (drops 11 to 14 of the run 4.1 to 16.6 us late, B dropped at the next link drop, no entry skipped, the held drop 3,216 ns late) | pass on seeds 1, 2, 3, 6 and 9 (71138b9), 4 dropped entries skipped; with the flush in a run of long drops (2b837e9) again on all five seeds |
| rewrite and host unit testbenches | | pass (rewrite seeds 1 and 2, host seeds 1, 2, 3, 6 and 9) |
| Top-level scenarios but `rate_*` | 138 of 142, 4 listed misses (39966a0) | 139 of 142, 3 listed misses (`drop_run_38_certain`, `report_room_holds_peer`, `reset_tx_ring_only_stream_drops`), each failing only as listed |
| `make pytest`, `make docs`, `make lint` | | 673 passed, 9 documents, clean |
| Synthesis | 45,833 LUT4, 8,929 CCU2C, 61,077 FF, 1,410 DPR16X4 | 46,075 LUT4, 9,068 CCU2C, 61,325 FF, 1,410 DPR16X4; reset fan-out, copy merge, synchronizer inputs and control sets pass |
| Pack | 75,957 LUT cells (90.8 %), 60,839 FF, 183 EBR | 76,557 LUT cells (91.5 %), 61,087 FF, 183 EBR |
| One port out of context, clk_tx, seeds 1 and 2 | 167.45, 171.44 MHz | 172.24, 171.61 MHz |

The top-level copies of `drop_run_long_frames` changed only the number of A's
entries at 460,000 (`lengths` and `offsets_ns` of capture and stream A, `count`
of capture a). They were run from files that are not committed, because they
fail and would have to be listed. Every certain drop leaves as the model gives
it up to the 22nd (the report path paces the later ones, known issue 50), and
the tb summaries count no certain drop waiting for data (`certain_data_waits`
0 on every port). The SDRAM models read 4,260 words in `drop_run_long_frames`
and 4,268 with fourteen drops, so four of the fourteen were skipped.

```
tb: drop_run_long_frames passed in 9 s
known_miss: drop_run_long_frames passes now, its rows in known_misses.tsv can go
tb: 1 passed, 0 failed, 3 known misses
  mismatch: port 0 departure 17 (stream 1 seq 0 s 460000): launch_time expected 460000, observed 460112
```

## Port out of context

`flow/ooc.sh port_unit flow/units/port.f 167 OUT SEED flow/units/port_clocks.py`, clk_tx in MHz.

| Tree | Seed 1 | Seed 2 | Worst clk_tx path |
|---|---|---|---|
| 41cba78 | 167.45 | 171.44 | seed 1 the payload read into the old unit frees, seed 2 the MAC's tag insertion into `txd_fall_high` |
| abc5f67 | 173.61 | 160.38 | seed 2 the MAC's tag insertion (6.24 ns, 3.8 ns of it routing) |
| 06ed9f0, line split registered | 168.41 | 171.94 | |
| b41acd8 and 71138b9 | 172.24 | 171.61 | the MAC's `udp_known` and tag insertion paths |
| 88eb205, `units_left` read as `unit_count` | 172.32 | 163.69 | seed 2 the port's start compare on the time copy, 3.99 ns of routing |

Two smaller forms were tried on top of 71138b9 and not committed. One
counted the decisions less the refill's entries in one up-down counter in the
refill, in place of two counts and their difference (per port 544 CCU2C, 3,157
LUT4 and 5,438 FF against 562, 3,165 and 5,451, about 180 LUT cells on the
device): 166.28 and 178.86 MHz, seed 1 limited by the port's start compare on
the time copy. The same with that compare made against the named cycle less
one: 168.35 and 168.07 MHz. Both miss a figure of 41cba78 on one seed, so
neither was taken.

Seed 2 of 2262b9d ended at 168.89 MHz on the refill's line split
(`line_req_unit_count` through the `units_after` adder, 5.92 ns), which
06ed9f0 took off the path. The 88eb205 row shows how far a change that removes
one duplicate register moves the placement; it was reverted in 71138b9.

## Launch planner out of context

The planner changes in its `data_ready` line only.
`flow/ooc.sh tx_planner flow/units/planner.f 167 OUT SEED flow/units/planner_clocks.py`, clk_tx in MHz.

| Tree | Seed 1 | Seed 2 |
|---|---|---|
| 41cba78 | 129.79 | 152.84 |
| 71138b9 | 137.67 | 135.06 |

Every worst path of the four runs has 1.48 ns of logic and 5.07 to 6.23 ns of
routing. On seed 2 of 71138b9 it runs from a head queue register of port 1
through `push_drop` and the due terms into `leave`, a path that the change
does not touch, so the loss is of the placement, but it is a loss on a unit
that already misses its target (known issue 6).

## Failed or not run

- The synthesis of the tree of 2262b9d with a first form of the planner's
  line, which read `head_certain` and was not kept, failed
  `tools/reset_fanout.py`:
  `FAIL memory.core.desc_req_link.rst_sender: 6 of 11 reset sinks lie in other units (scheduler)`.
  Neither the memory unit nor the scheduler changed, and the synthesis of every
  later tree passes, so the check depends on how synthesis happens to merge
  registers elsewhere in the design.
- The frame behind a run of long drops that overflow the buffer is still late
  once the run ends less than about 700 ns before its s (the table above), and
  while three or four ports report at once their drops come more than 16 cycles
  apart, so the refill reads entries that are dropped next; neither has a test.
- A waited first of set still waits for its data.
- The unit testbench's flush in the middle of a run of long drops passes, but
  it was not seen to fail on its own: on 41cba78 it fails only behind the
  earlier long-drop checks, and a planted port whose decision count keeps its
  value through a restart (158 errors) is caught first by the older sched
  reset block.
- The late write of a dropped frame's line onto a reused unit, which the wait
  after a skip prevents, has no test: the unit testbench's memory returns lines
  in order and no scenario drops a claimed frame ahead of a run of skips.
- Not run: `make model` and the Murphi plants (no model reads data
  readiness), `make planted`, the unit testbenches other than tx, rewrite and
  host, the full-length rate runs, whole-device place and route.
