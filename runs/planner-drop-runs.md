# Runs of drops in one report, and a drop lead of 20,800 ns

On 41cba78 a frame could leave late because of the entries dropped ahead of it
in its port. Two limits did it. Every drop took a leave slot of its own, 3 tx
cycles apart, and a certain drop led its s by only 1,024 ns, so at most 42
drops with one s fitted ahead of the frame. Before that the report path
bound: every drop made a report, the port left only while it held at most 6
of its 8, the turn took one every 4 tx cycles and the slip loop one per
58.8 ns for all ports. A lone port's drops went 24 ns apart for 22, then
32 ns, and `drop_run_38_certain` left its frame 24 ns late. The
specification and known issue 50 stated both limits as behaviour.

## What changed

- A report of a drop carries a run (3 bits), the count of further dropped
  entries behind it in ring order. A drop is counted in the tail report of its
  port's queue when that report is a drop report, at least three reports are
  queued, so the turn cannot take the one being changed, and the group epoch
  has not stepped since it was made. A run of drops 24 ns apart keeps the
  port's queue at three or four reports, so the port never waits for room.
- The slip loop moves its FIFO head past a run as it applies the report,
  takes back the port's posts beyond the first entry, and lowers the ring
  level by the whole run.
- The drop lead grows from 128 to 2,600 tx cycles. A port holds at most 520
  entries (512 in its ring, 8 on the planner's credits), and each drop takes 3
  cycles, or 5 on the 40 ns grid at 100 Mb/s.
- The model's DROP_LEAD_NS is 20,800. DROP_CYCLES, LAUNCH_CYCLES, PASS_CYCLES
  and PASS_DROP_CYCLES are unchanged, and the model has no report path, as
  before.
- The top-level testbench takes each leave's report as its port makes it,
  because the turn collects a run as one report.

## What decided the design

The run is capped at 8 entries so that the bounds that rest on reported
entries still hold. With 28 reports on their way back, at most 744 entries of
a port are unreported (512 + 8 + 28 x 8) against the 1,024 of the snoop FIFO,
and the walk after a ring clear ends within 744 + 4 x (1,024 + 744) = 7,816
sched cycles (92.0 us), under the 100 us lookahead. A cap of 16 would give 968
entries and 105.5 us, over it. With 8 the loop takes 136 drops a microsecond,
below the 167 that four gigabit ports leave when all drop at once 24 ns apart, and then
each port's drops go about 29.4 ns apart. The lead covers 707 drops at that
pace.

Leaving several entries in one step was weighed and not built. A dropped FINAL
entry, a first of set dropped while the port is up and an entry of a stream
outside the set each write the seen set or the bitmap, which have one write
port, and input (a) is a run of FINAL drops. The arbiter sees three keys of a
port, the port takes one decision per entry, and DROPPED counts one a pulse,
so a step of four would have reached the arbiter, the port and the counters.
The lead and the runs cover every certain drop without it. Entries that become
drops only near their s (input (c)) still take a slot each.

## Results

| Check | 41cba78 | after (bd1e244 unless named) |
|---|---|---|
| `drop_run_38_certain`, frame's slip | 24 ns (listed miss) | 0, passes |
| tx unit testbench, frame behind 100 certain drops with its s | 1,984 ns late | at its s, 24 reports stood for 54 drops |
| input (a), 44 dropping streams, B at 760,000 and 760,024 (local case) | not run, 128 to 136 ns given for 42 | 0 (abb3795) |
| input (a), 40 streams with 12 drops each, 480 drops (local case) | not run | first 210 drops 24 ns apart, then 456 to 504 ns apart waiting for the refill, B 105 us late (abb3795) |
| input (c), n = 2 and 3, 58 passes (local cases) | 16 and 40 ns given | 16 and 40 ns, unchanged (abb3795) |
| `report_room_holds_peer`, port 1's frame | 320 ns late | 0; ports 2 and 3 still drop later than the model while they wait for the refill |
| `drop_run_long_frames`, frame behind | 5,240 ns late | 0; drops 11 and 12 at 442,584 and 445,408 against 439,440 and 439,464 in the model |
| slip unit testbench, runs of 2 to 24 drops | not present | pass on seeds 1, 2, 3, 6 and 9 (3b6f479, and in `make unit` on 9adff84) |
| tx unit testbench | pass | pass on seeds 1, 2, 3, 6 and 9 (abb3795, and in `make unit` on 9adff84) |
| `launch_messages` Murphi model | 2,250,217 states in the models' earlier record | 2,984,898 states in 67 s, no error (abb3795) |
| other Murphi models | pass | unchanged, pass on abb3795: slip_pipeline 23 s, planner_messages 66 s, planner_pipeline 71 s, planner_drops 232 s (7,673,350 states) |
| `make -C formal/murphi planted` | 23 of 23 caught | 24 of 24 caught on abb3795, `PLANT_RUN_COUNTED_ONCE` added |
| the 62 top-level scenarios of drops, markers, link drops, tx resets, planner, review and time-load cases with smoke | 58 pass and 4 listed misses by the record of 39966a0, not run here | 59 pass, `report_room_holds_peer` and `reset_tx_ring_only_stream_drops` fail as listed, `drop_run_long_frames` fails outside its listed lines (the times of its eleventh and twelfth drops), on 099d89f and again on bd1e244 |
| the other 80 top-level scenarios (all but the full-length `rate_*`) | pass by the record of 39966a0, not run here | 80 pass (78c141e) |
| `make unit` (every unit testbench, its power-up seeds) | pass | pass on 9adff84, whose RTL is bd1e244's |
| `make planted` | 3 caught, P5 a listed miss | 3 caught, P5 a listed miss (04b3c60) |
| `flow/netlist_sim.sh`, smoke on the synthesized netlist | 119 of 119 (c27ba6e) | 119 of 119, frame for frame (04b3c60) |

The local cases of inputs (a) and (c) were written from the task text, run
from files outside the repository, and are not committed. The first ones,
with A starting at 400,000, were refused at the go (it came at 444 us) and
count for nothing; the rows above are from cases starting at 700,000.

`make synth pack` on bd1e244 passes its reset fan-out, copy merge, synchronizer
input, control-set and global checks:

| Figure | 39966a0 (same RTL as 41cba78), by its record | bd1e244 |
|---|---|---|
| LUT4, synthesized | 45,833 | 46,145 |
| CCU2C, synthesized | 8,929 | 8,921 |
| flip-flops, synthesized | 61,077 | 61,273 |
| LUT cells, packed | 75,957 (90 %) | 76,361 of 83,640 (91 %) |
| flip-flops, packed | 60,839 | 61,035 |
| block RAMs | 183 | 183 |

Out of context (`flow/ooc.sh tx_planner flow/units/planner.f 167 OUT SEED
flow/units/planner_clocks.py`):

| Figure | 41cba78 | 3b6f479 | 099d89f |
|---|---|---|---|
| clk_tx, seed 1 | 129.79 MHz | 147.30 MHz | 148.92 MHz |
| clk_tx, seed 2 | 152.84 MHz | 144.36 MHz | 146.46 MHz |
| clk_tx, seed 3 | 146.11 MHz | not run | 147.47 MHz (on bd1e244, whose planner RTL is 099d89f's) |
| LUT4 | 14,427 | 14,506 | 14,547 |
| CCU2C | 3,835 | 3,835 | 3,835 |
| TRELLIS_FF | 14,726 | 14,757 | 14,765 |

On 3b6f479 the worst path of seed 2 ran through the new merge test:

```
Info:   clk-to-q  0.40  0.40 Source g_plan[3].plan.report_count_next_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q
Info:      logic  0.18  2.13 Source g_plan[3].plan.report_write_LUT4_Z_D_LUT4_Z.F
Info:      logic  0.18  5.61 Source g_plan[3].plan.report_count_next_LUT4_Z_D_LUT4_Z.F
Info:      setup  0.00  6.93 Source g_plan[3].plan.report_queue.0.33_DO_LUT4_Z_B_TRELLIS_FF_Q_DI_LUT4_Z_C_LUT4_B_Z_TRELLIS_FF_DI.DI
```

099d89f registers the merge's terms, and the worst paths of both seeds are
then paths that 41cba78 has as well (seed 1 from `waited_parts` into the
leave, seed 2 from `phys_up` into the due window compare). Neither seed
reaches 167 MHz, nor the 167.62 and 155.55 MHz of 0f0378f, as 41cba78 did not.
Seed 2 is 6.4 MHz below 41cba78 on a path this change does not touch.

The slip loop, out of context (`flow/ooc.sh slip_loop flow/units/slip.f 113 OUT
SEED`):

| Figure | 41cba78 | 7770fd5 | bd1e244 |
|---|---|---|---|
| clk, seed 1 | 113.68 MHz | 97.26 MHz | 101.34 MHz |
| clk, seed 2 | 109.10 MHz | 96.67 MHz | 107.98 MHz |
| clk, seed 3 | 103.23 MHz | not run | 98.97 MHz |
| LUT4 | 2,894 | 3,000 | 3,058 |
| CCU2C | 528 | 528 | 513 |
| TRELLIS_FF | 2,110 | 2,113 | 2,123 |

On 7770fd5 seed 2 ran its worst path through the new saturating step of the
ring level (10.34 ns, 7.02 ns of it routing), and bd1e244 takes that step in
CALC. On bd1e244 every seed's worst path is the walk's, from the snoop FIFO's
output into its read address, as on 41cba78, with 5.16 ns of logic on both
commits and 0.1 to 1.1 ns more routing. All three seeds stay above the 85 MHz
of clk_sched and below the 113 MHz out-of-context target, which 41cba78 met on
seed 1 only.

A debug build of 3b6f479 (not committed) counted the cycles in which a due head of a
port waited for its data or for report room. In `report_room_holds_peer`
port 2 waited 481 cycles for data and none for room, and port 3 waited 382
for data and 98 for room, at the start of the two ports' drops, while the
crossing FIFO still held the single reports made before the path filled. In
the local case of 480 drops port 0 waited 5,201 cycles for data and none for
room.

## Not done or not checked

- Input (c): entries that the port drops at their E, or waited entries at a
  return, still take a leave slot each, 24 ns apart. The local cases leave B,
  24 ns behind their s, 16 ns late behind two such drops and 40 ns late behind
  three, as on 41cba78.
- Runs of drops that wait for their data. With 480 drops of 60 or 80 bytes the
  refill gives about one frame per 470 ns once the transmit buffer is used up,
  and the frame behind leaves about 105 us late. The drop waiting for its data
  is the limit of the transmit buffer and the refill, outside this change.
- The Murphi planner models and the pipeline model have no runs. The run's
  take-back of posts, the rule of three queued reports and the epoch condition
  are checked by the slip and tx unit testbenches only.
- The netlist testbench fails a run report, as it has only the collected
  reports, so a netlist run of a scenario with runs of drops fails. The smoke
  scenario has no drops and passes.
