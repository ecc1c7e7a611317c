# Leaves three cycles after a drop

On 0f0378f a leave held the port's next one for 6 tx cycles after a drop and 7
after a launch. The planner settled its next head only once the head had
shifted: the shift was registered, the seen bit came from a block RAM in two
stages, the due compares took two more, and the arbiter launched a head only
three stages after its keys changed. Every drop therefore took 48 ns from the
frame behind it, and the 96 ns lead of a certain drop covered two of them. A
drop at E on a port that was down, waited entries at the return and a marker
behind drops all delayed the frame behind, which the specification listed as
cases where a frame can still leave late.

## What changed

- The head queue shifts at the edge that ends a leave and holds four entries.
  Each entry carries its drop and seen bits, read in the load pipeline, and a
  leave's bitmap and seen writes are applied to the entries behind it in the
  same step. The head's due, early and waited compares take the parts of the
  second entry when the queue shifts. A leave can follow a drop 3 tx cycles
  later and a launch 4 (decision times).
- The arbiter samples a port that leaves one entry on, so its keys show the
  new head 3 cycles after a drop, and the port can launch it then.
- A port that is down drops an entry once it stays down for the next two
  decisions and s lies before the end of the second, whatever its gap and a
  pause. The link word is held one more cycle for that, so a link change counts
  12 tx cycles after the in-band state instead of 11. A waited entry leaves at
  the return instead of 16 ns after it.
- The report queue of each port holds eight, for runs of drops.
- The model: DROP_CYCLES 3, LAUNCH_CYCLES 4, PASS_CYCLES 4, UP_CYCLES 0 and the
  drop of a down port at the first decision T with s before T + 16 while the
  port is down in T and T + 8.

Four certain drops now fit in the 96 ns lead. A fifth and later one, or two
entries of a down port with s in its last cycles before the return, delay the
frame behind by up to 24 ns each, which the specification states as the
planner's limit.

## Results

| Check | 0f0378f | cb29f6c |
|---|---|---|
| `drop_behind_three_certain`, frame's slip | 24 ns | 0 |
| `drop_behind_three_certain_equal_s` | 48 ns | 0 |
| `drop_behind_four_certain` | 72 ns | 0 |
| `drop_behind_marker_run` | 32 ns | 0 |
| `drop_at_e_link_return`, passes up by B's s | 24 ns | 0 (A dropped 8 ns before its s) |
| `drop_behind_waited_return` | 144 ns | 0 (W dropped while down) |
| model test, five certain drops at one s | not present | frame 24 ns late, as stated |
| top-level scenarios other than `rate_*` | 123 of 123 (c27ba6e) | 129 of 129 on cb29f6c (RTL of d4755c7), the six above included |
| tx unit testbench, power-up seeds 1, 2, 3, 6 and 9 | pass | pass on cb29f6c |

The six `drop_*` cases above were written from the specification apart from
this change, and were run here from copies of their case files that this
commit does not contain. Three existing
scenarios were retimed, since the link word takes one more cycle and drops
of a down port leave 8 ns earlier: `planner_link_drop_post` and
`review_link_drop_post` move their link drop 8 ns earlier, and
`planner_old_credit` its tx reset from 600,272 to 600,232 so that a ring return
is still in flight at it.

Two faults of the first form showed only in the tx unit testbench. A leaving
head cleared the post slot that matched the next head, so a posted time later
than the rule no longer held it. With a queue of three, a run of drops three
cycles apart left one or two entries in it, and the arbiter's next key fell
back to a watermark that the testbench had set above them, so a peer passed a
head that was about to be dropped. Both are mended in d78bff9.

## Launch planner out of context

`bash flow/ooc.sh tx_planner flow/units/planner.f 167 OUT SEED flow/units/planner_clocks.py`,
clk_tx in MHz against 167. Each row is the tree at that step.

| Tree | Seed 1 | Seed 2 | Worst path |
|---|---|---|---|
| 0f0378f (`runs/ooc-planner-kept-copies.md`, seed 3 147.71) | 167.62 | 155.55 | |
| d78bff9 | 120.57 | 113.07 | a port's seen pick through `drop_ready` into the arbiter's sampled-key selects |
| the same, `drop_ready` registered, the shift from copies of its own | 151.24 | 141.74 | a pause-end adder on seed 1, the count of the next cycle on seed 2 |
| 8e89c38 (also both outcomes of the shift formed first) | 127.13 | 124.39 | the queue's leave writes into the drop registers |
| the same, drop registers and due terms without the shift | 143.29 | 141.54 | the arbiter's decision loop |
| aab4b14 (also the arbiter's own seen copy) | 147.02 | 142.29 | the decision loop into the launch copy that selected the sampled keys |
| d4755c7 (launches not sampled ahead) | 141.54 | 142.65 | the decision loop, 7.2 to 7.9 ns of its 8.7 ns routing |

```
d4755c7 seed 1: ERROR: Max frequency for clock    'clk_tx': 141.54 MHz (FAIL at 167.00 MHz)
d4755c7 seed 2: ERROR: Max frequency for clock    'clk_tx': 142.65 MHz (FAIL at 167.00 MHz)
```

Seed 3 of d4755c7 (cb29f6c, which differs in comments) reaches 131.56 MHz
against 147.71, its worst path from a port's sweep state through the link's
next state, the leave's bitmap write and the load of an empty queue, with
8.33 ns of routing. The planner loses 26, 13 and 16 MHz on seeds 1 to 3
against 0f0378f and stays above the 125 MHz of clk_tx. The decision loop
itself is unchanged, and it now routes longer, as each port copy has grown (a
fourth queue slot, the second entry's compares, the leaving entry's copy).

## Checks

`formal/equiv/cosim.sh` compares the port copy with an earlier form, so it can
only vouch for steps that keep the behaviour. Against 0f0378f it reports about
971,000 mismatches in 1,000,000 cycles on each of seeds 1 to 3, as expected.
Against d78bff9 (the tree of 8e89c38) and against 8e89c38 (the trees of
aab4b14) it reports 0 mismatches on seeds 1, 2 and 3 over 4,000,000 cycles
each, with 970 to 980 tx resets a seed. Its PASS line is not printed, as known
issue 51 explains.

## Size

`make synth`, whole design, and the planner alone as synthesized by the
out-of-context flow:

| Tree | LUT4 | CCU2C | FF | DP16KD |
|---|---:|---:|---:|---:|
| 0f0378f, whole design | 42,211 | 8,260 | 59,627 | 187 |
| d78bff9, whole design | 45,268 | 8,818 | 60,443 | 187 |
| d4755c7, whole design | 45,407 | 8,801 | 60,447 | 187 |
| planner on `runs/ooc-planner-kept-copies.md`'s head | 11,336 | 3,255 | 13,826 | 12 |
| planner on d4755c7 | 14,524 | 3,807 | 14,678 | 12 |

The planner grows by 3,188 LUT4, 552 CCU2C and 852 flip-flops, about 800 LUT4
a port copy and 900 in the arbiter. The port copies gain a fourth queue slot
with its load and shift selects, the second entry's due, early and waited
compares, the drop-at-s compare of a down port and the leaving entry's copy,
and the arbiter gains the selects that sample a dropping port one entry on.
`tools/reset_fanout.py`, `copy_merge.py`, `sync_inputs.py` and
`control_sets.py` pass on the netlist of cb29f6c, and `make pack` packs it
with the global check passing:

```
Info: 	        TRELLIS_COMB:   75193/  83640    89%
Info: 	          TRELLIS_FF:   60209/  83640    71%
Info: 	              DP16KD:     187/    208    89%
```

That is 4,420 LUT cells more than the 70,773 (84 %) of c27ba6e. The design was
not placed or routed here.

## Not run

The full-length `rate_*` scenarios, the netlist smoke run, coverage and the
four-state run were not run, nor was the design placed and routed. `make
planted` catches 3 planted faults with 1 listed miss, as before.

## A lead of 1,024 ns

With leaves three cycles apart, the 96 ns lead of a certain drop took four such
drops out of a frame's way, and `drop_behind_six_certain(_equal_s)` left their
frame 24 and 48 ns late. The lead is now 128 tx cycles (1,024 ns), enough for
42 drops of one s at the planner's spacing and more than the report path lets a
port leave at that spacing. The early counter no longer adds its lead in the
load's hold, which four bits could not carry. `tx_top` makes an early load
value beside `decide_load` and `far_load` (`EARLY_AHEAD`, registered a cycle
ahead like them), and each port copy loads it at a time load and `EARLY_START`
at `rst_time`, then steps exactly as the far counter, hold cycles included.
RTL in aacaa82, documents in cfcae8d.

The report path bounds a run before the lead does. In `drop_run_38_certain` a
port alone drops its first 22 entries 24 ns apart and the rest 32 ns apart, so
37 drops of one s fit the lead and the frame behind 38 leaves 24 ns late:

```
  mismatch: port 0 departure 23 (stream 0 seq 23 s 460000): launch_time expected 459504, observed 459512
  counter: port 0 stream 1 seq 0: left 24 ns after its s, more than 16
```

A certain drop also waits for its data. The refill reads ring entries in order
into the port's buffer of 1,024 units of 16 bytes, so the data of a drop is
there 1 us ahead unless the unlaunched frames ahead of it fill the buffer. The
top testbench now counts, per port, certain drops that are due but wait for
their data (`certain_data_waits_P` and `certain_data_wait_max_ns_P` in
`tb_summary.txt`). Over the whole set only `drop_run_long_frames` shows any:
of twelve drops of 1,514 bytes at 460,000 the first ten leave from 458,976,
the eleventh waits 3,152 ns for its data, and the frame behind leaves 5,240 ns
late. Every other certain drop of the 142 scenarios had its data when it was
due.

| Check | 0aae2dc | this branch |
|---|---|---|
| `drop_behind_six_certain`, frame's slip | 24 ns, listed | 0 |
| `drop_behind_six_certain_equal_s` | 48 ns, listed | 0 |
| model, frame behind 5 / 42 / 44 drops of one s | 24 ns / - / - | 0 / 0 / 32 ns |
| `drop_run_22_certain` (new) | not present | passes |
| `drop_run_38_certain` (new) | not present | 24 ns, listed |
| `drop_run_long_frames` (new) | not present | 5,240 ns, listed |
| `report_room_holds_peer` as written on 0aae2dc | port 1 320 ns late | port 1 at its s, as port 0's drops leave from 468,976 |
| `report_room_holds_peer`, port 0's drops at s = 470,928 | not run | port 1 320 ns late, listed as before |
| top-level scenarios but `rate_*`, through `tools/known_miss.py` | not run here | 138 of 142 pass, 4 listed misses, none unlisted |
| tx unit testbench, seeds 1, 2, 3, 6, 9 | pass | pass |
| planner out of context, seed 1, clk_tx | 141.54 MHz (d4755c7) | 143.58 MHz |
| whole design synthesized, LUT4 / CCU2C / FF / DP16KD | 45,813 / 8,860 / 60,913 / 183 | 45,761 / 8,894 / 60,973 / 183 |

`report_room_holds_peer` no longer showed the report-room hold with the longer
lead, so its eight drops moved to s = 470,928, where they leave from 469,904 as
before and the same 320 ns wait comes back. `drop_waited_first_next_entry`
failed on 0aae2dc as well, on the time its link drop is logged (420,144 for
420,136), and its link actions move 8 ns earlier like the two cases retimed in
11167c7. The three `reset_tx_*_status` and `reset_tx_marker_left_stream_drops`
cases with rows under known issue 11 pass on 0aae2dc and here, and their rows
were left as they are.

## Checks of the lead change

`formal/equiv/cosim.sh` now takes the lead of the current form (`DROP_LEAD`,
128 by default) and gives the early load to the earlier form only when it has
that input. Against 0aae2dc with `DROP_LEAD=12` it reports 0 mismatches over
2,000,000 cycles on each of seeds 1, 2 and 3 (462 to 506 tx resets a seed), so
the new counter behaves as the old one at the old lead. With the lead of 128
it reports 35,271 mismatches in 500,000 cycles of seed 1, as it should. The
PASS line is not printed (known issue 51). Against its own commit it reports 0.

`bash flow/ooc.sh tx_planner flow/units/planner.f 167 OUT 1 flow/units/planner_clocks.py`
on aacaa82's RTL:

```
Info: Max frequency for clock 'clk_sched': 178.38 MHz (PASS at 113.01 MHz)
ERROR: Max frequency for clock    'clk_tx': 143.58 MHz (FAIL at 167.00 MHz)
```

The worst path is the decision loop, from a port's posted-time compare through
the arbiter's seen pick and `launch` into `version_step`, with 5.49 ns of its
6.97 ns in routing. The planner synthesizes to 14,395 LUT4, 3,807 CCU2C and
14,662 flip-flops (14,524, 3,807 and 14,678 on d4755c7). Only seed 1 was run.
The whole design gains 60 flip-flops and 34 CCU2C, the early load and its
adder in `tx_top`, and loses 52 LUT4, the four ports' lead adders and hold
selects. It was not packed, placed or routed here.

Not run: the full-length `rate_*` scenarios, the netlist smoke run, coverage,
the four-state run, `make planted` and the planner out of context on other
seeds. The 100 Mb/s figure (25 drops of one s) comes from the model, not from
a scenario.
