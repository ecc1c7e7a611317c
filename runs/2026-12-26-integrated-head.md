# Integrated head: drop runs, refill skip, join markers, report room and the walk rate

Six lines of work were merged into the main line on 2026-12-26 and checked together on
a03b0d9: the report-room mend (`runs/report-room-peer.md`), the refill's skip of dropped
entries (`runs/refill-skips-drops.md`), the join markers after a tx reset
(`runs/2026-12-26-ring-join.md`), the drop runs with the lead of 20,800 ns
(`runs/planner-drop-runs.md`), the walk at one entry a sched cycle (`runs/slip-walk-rate.md`)
and the flush held past an overlapping tx hold (reset control). The planner's third timing round
was reverted before its merge (`runs/ooc-planner-third-round.md`), and the LUT RAM trials left no
change (`runs/2026-12-26-lutram-block-ram.md`).

## What the merge itself needed

- The launch message model had one report queue per port on one line and report runs on a
  shared queue on the other. The merged model keeps a queue of one place per port, and a drop
  joins the run at the tail of its port's queue without room of its own. 3,358,905 states in
  70 s; `PLANT_ROOM_AFTER_BLOCK` and `PLANT_RUN_COUNTED_ONCE` are both caught.
- With runs of up to 8 a port can have 744 entries unreported at a clear, and the walk's look-up
  cost a first of set two more cycles, so the walk's bound came to 9,304 sched cycles (109.4 us),
  above H. The walk now reads one entry a cycle and the bound is 7,816 (92.0 us).
- The tx unit testbench's long-drop and join blocks expected the lead of 1,024 ns; they take
  20,800 ns now, and the long-drop blocks start 10 us later so that their drops fall after the
  link's sweep.
- The top-level bench took every report as the port made it, which counted reports that a tx
  reset cleared before the turn took them, and `reset_tx_rearmed_stream_status` failed with "more
  reports than departures" on ports 1 and 3. The bench now pairs the made reports with the
  collected ones.
- `reset_tx_rearmed_stream_status` waited for its stream's stop with a read through a reset,
  which the first-answer check fails outside a reset; it polls instead.

## Results on a03b0d9

| Check | Result |
|---|---|
| `make lint`, `make docs`, `make pytest` | clean, 9 of 9, 673 passed (pytest on 3843de2, the same model and tools) |
| `make unit` | every unit testbench passes on seeds 1, 2, 3, 6 and 9 (rewrite on 1 and 2) |
| top-level scenarios but `rate_*`, through `tools/known_miss.py` | 162 of 168 pass, 4 listed misses, 2 unlisted failures (below) |
| `make model` (3843de2, same models) | all five pass, planner_drops 6,269,785 states in 207 s |
| `make -C formal/murphi planted` (3843de2) | 26 of 26 caught, the unreachable one ends without an error |
| `make synth pack` | 46,585 LUT4, 9,083 CCU2C, 1,428 DPR16X4, 62,426 FF, 187 DP16KD synthesized; 77,213 of 83,640 LUT cells (92 %), 62,188 FF packed; every synthesis check passes |
| launch planner out of context, seeds 1 to 3 (3843de2, same planner RTL) | 143.64, 127.08 and 135.74 MHz against 167; 14,549 LUT4, 3,835 CCU2C, 14,789 FF |

```
Info: 	          TRELLIS_FF:   62188/  83640    74%
Info: 	        TRELLIS_COMB:   77213/  83640    92%
ERROR: Max frequency for clock    'clk_tx': 143.64 MHz (FAIL at 167.00 MHz)
```

Failing scenarios on a03b0d9:

| Scenario | State | Cause |
|---|---|---|
| `drop_at_return_three_entries` | listed | entries that become drops at the return take a leave slot each, B 40 ns late |
| `report_room_holds_peer` | listed | drops wait for report room, which the model does not have |
| `review_tx_reset_join_behind_ends` | listed | bit 3 clear until 400 markers ahead of a join have left (review J2) |
| `review_tx_reset_markers_starve_go` | listed | 1,240 lost ends hold a go sweep, two frames 4.4 and 5.4 us late (J3) |
| `review_tx_reset_full_ring_walk` | fails | the snoop FIFO overflows with the walk's own markers (J4) |
| `review_tx_reset_second_during_walk` | fails | the same, with a second clear during the walk (J4) |

## Cases and the commits they fail on

| Cases | Fail on | Pass on |
|---|---|---|
| `report_queue_port_*_holds_port_*` (8) | 41cba78, B 24 to 320 ns late | a03b0d9 |
| `drop_run_40_streams`, `_41_`, `_42_` | 41cba78 and 2b00125, B 80 to 112 ns late | a03b0d9 |
| `drop_run_12_streams_long_frames`, `_14_` | 41cba78, 5,232 and 10,920 ns late | a03b0d9 |
| `reset_tx_ring_only_stream_status`, `reset_tx_rearmed_stream_status` | 41cba78, bit 3 clear | a03b0d9 |
| `drop_run_38_certain`, `drop_run_long_frames`, `reset_tx_ring_only_stream_drops` | 41cba78 (listed there) | a03b0d9 |
| `review_tx_sched_reset_together`, `review_tx_mem_reset_together` | 2b00125 | a03b0d9 |
| `review_drop_run_16_long_frames`, `review_drop_run_long_frames_100` | 2b00125 | a03b0d9 |
| `drop_run_30_streams`, `drop_at_return_two_entries`, `review_tx_sched_reset_staggered` | pass on 41cba78 as well | a03b0d9 |

## Not run

`make full`: place and route, crossings, bitstream, coverage, the netlist smoke run, the
four-state run and the full-length rate runs. The netlist bench fails any report that carries a
run of drops, so a netlist run of a scenario with runs cannot pass. The other units were not
timed out of context again on a03b0d9.
