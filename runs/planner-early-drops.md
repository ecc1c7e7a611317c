# Certain drops 96 ns ahead of s

On 60091b3 every drop was made at the entry's E, and the planner then needs
6 tx cycles to settle the next head (load, age, `due_q`, `drop_ready`). A frame
right behind a dropped entry therefore left 48 ns after the drop, whatever its
own s. `review_drop_spacing_slip` (B at 460,008 behind A's dropped entry at
460,000) and `review_drop_equal_s` (B and a peer's frame at 460,000) showed it:

```
  counter: port 0 stream 1 seq 0: left 40 ns after its s, more than 16
  counter: port 0 stream 1 seq 0: left 48 ns after its s, more than 16
```

In 6c1406b a head whose drop nothing can undo (not first of set, of a seen
stream with its drop bit set, or waited once the port is up) is due 12 tx
cycles before s in the register that already makes a marker due, whatever the
gap and a pause. The compare runs against a fourth decision counter 12 ticks
ahead of the far one. A drop at settle time, with no lead, was not taken,
because its time would follow the ring and refill timing, which the model does
not have, and could move the end of the dropping state far ahead of s.

## Scenarios and testbenches

| Check | 60091b3 | 6c1406b |
|---|---|---|
| `review_drop_spacing_slip`, B's slip | 40 ns, fails | 0 ns, passes (A dropped at 459,904) |
| `review_drop_equal_s`, B's slip | 48 ns, fails | 0 ns, passes, B and the peer at 460,000 |
| tx unit testbench with the new case (frame 8 ns behind a drop) | fails, frames 40 and 48 ns late, 34 errors in all on seed 1 | passes on power-up seeds 1, 2, 3, 6 and 9 |
| 60 scenarios matching link, drop, stop, marker, reset, pause, planner_, review_ and smoke | not run here (the two review scenarios were listed misses) | 60 pass, 0 known misses |

The other 61 scenarios and the new `link_drop_certain_near_s` pass on c342f50's
RTL as well (the drop takes effect at 439,928 and A's entry leaves at 439,952).
`rate_quarter_second_69`, a full-length run, was stopped after 10 minutes and
has no result.

The stale-post note of both review scenarios is still printed. The loop
re-posts B after the drop report, but that post reaches the planner after B
has left, so the last post B saw is still the one computed before the drop.

## Launch planner out of context

`flow/ooc.sh tx_planner flow/units/planner.f 167 OUT SEED flow/units/planner_clocks.py`,
60091b3 from a clean export and 6c1406b's RTL, the two seeds side by side:

| Seed | clk_tx 60091b3 | clk_tx 6c1406b | clk_sched 60091b3 | clk_sched 6c1406b |
|---|---|---|---|---|
| 1 | 130.46 | 145.92 | 169.09 | 154.37 |
| 2 | 147.08 | 133.32 | 161.89 | 172.62 |

Flip-flops rise from 12,746 to 13,234 and LUTs from 20,516 to 21,481, mostly
the four early counters with their upper copies and the four compares. The
worst clk_tx path of both new runs starts at `leave_q` or `bitmap_leave` and
runs through `stream_ends` into `marked_count` (seed 1) or the seen-set address
(seed 2). The change does not touch that logic, and none of the new registers
is on either path. The clk_sched side is unchanged, so its
swing of about 15 MHz either way is placement. Over the two seeds the slower
clk_tx figure rose from 130.46 to 133.32 MHz, but one seed lost 14 MHz, and two
seeds cannot show a gain or loss of that size.

## Murphi

`planner_drops.m` makes a certain entry due one time unit before its s. It ran
to 1,614,086 states and 5,529,701 rules in 48 s with no error (1,586,655 states
before), and `make -C formal/murphi planted` caught all 19 variants.

## Not checked

No full-design synthesis, place and route or netlist run was made, and of the
Murphi models only `planner_drops` was run again, as the other four are
unchanged. The 100 Mb/s
spacing after a certain drop is covered only by `link_drop_leave_spacing` and
the unit testbench's port 3 case, and runs of three or more certain drops with
one s only by the unit testbench.
