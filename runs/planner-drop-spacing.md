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
