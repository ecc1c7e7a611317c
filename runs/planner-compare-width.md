# Launch planner: width of the time compares

On 0c12407 the whole design packs to 70,773 of 83,640 LUT cells (84 %) and
does not route at that fill. Carry chains are a large share of it (8,260
CCU2C), and the launch planner compares 64-bit times in full width in many
places. We went through each of these compares to see whether its two operands
stay within a bound for as long as its result is read, so that the sign of a
narrower difference could take its place. None does, under the planner's own
co-simulation, so no compare was narrowed. What did shrink is the set of
incrementers behind the planner's three decision counters, which were listed
with the compares: each port now keeps one of its three.

## Where the carry chains are

CCU2C cells of 0c12407 by source line, read from the `src` attribute of every
CCU2C in `build/synth/jcr_top.json`. The planner figures are for all four ports.

| Source | What it computes | CCU2C |
|---|---|---:|
| `tx_time_le`, seven per port | due of head, gap, pause, post and early drop, and the two short-gap compares | 872 |
| `tx_arbiter` stage 2 | next key and head key of each port pair, in two slices | 666 |
| `tx_plan_port`, waited compares | s against the last and the next down time | 240 |
| `tx_plan_port`, decision, far and early counters | upper bits plus one, 57 bits each | 348 |
| `tx_plan_port`, frame and pause ends | upper bits plus one (`decide_upper_up`, `decide_upper_up_up`, `decide_q_up` with `pause_decide_up`) | 172 |
| `tx_plan_port`, frame and pause ends | lower sums and their scaling at 100 Mb/s | 300 |
| `tx_plan_port`, pause start | decision time against the end of the last frame | 128 |
| `tx_plan_port`, pause rebase | new end after a load | 76 |

## Why the compares stay wide

The pop rule bounds a head from above only. An entry is popped once its s is
at or below now + H, but only while the ring has room, so a port that is
offered more than its link can send falls behind by an amount that grows
without limit. That happens with a cyclic set whose period is shorter than its
frames' wire time and a loop count of 0, with a rate factor that squeezes the
gaps, or with a link partner that renews its pause before it ends. SLIP_MAX
saturates at 2^32 - 1 ns for this reason. A head's s can therefore lie any
distance behind the decision time, and within a group any distance behind a
peer's head. The stored times behave the same way from the other side. The end
of the last frame, its gap, the end of a pause and the last down time stay in
place while a port is idle, and a clear sets them to 0.

| Compare | Operands | Bound while the result is read | Outcome |
|---|---|---|---|
| `due_head`, `due_early` | head s, decision time (far, early) | s at most about H ahead, no bound behind (slip) | left |
| `due_gap` | end of gap, far decision time | written at most 2^18 ns ahead (15-bit `gap_units` of 8 ns), no bound behind once idle, 0 after a clear | tried with a held result, dropped (below) |
| `due_pause` | end of pause, far decision time | written at most 335.5 ms plus one frame ahead (65,535 quanta at 100 Mb/s), no bound behind, old time base for 5 cycles after a load | tried, dropped (below) |
| `due_posted` | matched post or 0, far decision time | a post can wait in its slot while its head waits for a late peer | left |
| `gap_head` | end of gap, head s | read at every launch, the end can be old and s late | left |
| `gap_pause` | end of gap, end of pause | both can be old | left |
| pause start (`after_upper_less`, `after_lower_less`) | decision time, end of the last frame | the end can be old or 0 | left |
| waited (`end_parts`, `early_parts`) | head s, last and next down time | the down time can be old, s late | left |
| arbiter stage 2 | head and next keys of two ports of a group, watermark key | a late port's head lies its slip behind a peer's, the watermark is 0 after a load | left |
| `decide_tick_up`, `far_tick_up`, `early_tick_up` | not compares | the counters are read in full by the compares above | two of three removed (below) |
| `decide_upper_up`, `decide_q_up`, `decide_upper_up_up`, `pause_decide_up`, rebase sums | not compares, upper bits of 64-bit ends | the ends are read in full by the compares above | left |

`pause_decide_up` could take `decide_q_up` a cycle later, but two pause
requests in consecutive cycles would then pair one cycle's decision time with
the other's upper bits, so it was left.

## The gap and pause compares, tried and dropped

The gap end only moves ahead of the far decision time when a launch writes it,
and the decision time only moves back at a load, which clears the end. So we
compared the low 24 bits of the difference and held the result from the first
cycle it showed the end reached until the next write, with a clear counting as
reached. The compare was a module of its own (`tx_time_reached`, not
committed), whose simulation check fired when the operands were farther apart
than 2^23 ns while the difference decided, or when the decision time fell below
a held result. The pause end was tried the same way with 32 bits, taking a
write from a change of its value, so that no write could be missed.

The co-simulation against 0c12407 found the gap form different:

```
seed 1: cycles 4000000, launches 6412, drops 16382, reports 22780, short gaps 5221, tx resets 972, pauses 1368, mismatches 4
seed 2: cycles 4000000, launches 8573, drops 17338, reports 25895, short gaps 7296, tx resets 1001, pauses 1357, mismatches 10
seed 3: cycles 4000000, launches 7249, drops 17609, reports 24844, short gaps 6031, tx resets 978, pauses 1420, mismatches 18
[1859652] %Error: tx_time_reached.sv:49: Assertion failed in tb_port_equiv.after_form.due_gap: tx_time_reached: a and b are 466843841060351808 ns apart, beyond the 24-bit difference
```

The testbench loads the time base with entries in the head queue and raises
time valid in the cycle after the load. A launch in either of the next two
cycles then writes a gap end summed from `decide_time_q`, which still holds the
old time base, and the full compare of that end against the new decision time
gives an answer that no narrow difference can reproduce. The design itself
never meets this, because a load is refused while PORT_STATUS bit 5 is set and
time valid stays low for 66 cycles after it. The 51 top-level scenarios listed
below passed with the gap form on a copy of the tree, and its check did not
fire in any of them. On top of a7af6a9 it would have saved 83 CCU2C and 118
LUT4, or 288 packed LUT cells (69,740 against 70,028). We still dropped it,
because the co-simulation must match.
The pause form is worse, as the end stays in the old time base for five
cycles after every load while `pause_due` drives the port status:

```
seed 1: ... mismatches 195   (13,772 checks beyond the difference, 135 below a held result)
seed 2: ... mismatches 3263  (3,479 and 165)
seed 3: ... mismatches 175   (7,855 and 130)
```

## The decision counters

Each port counts three decision times, each in its own keep block, and each
stepped its upper 57 bits from a copy of them plus one made in the cycle
before. The far counter runs 3 ticks ahead of the decision counter and the
early counter 12 ahead of the far one, both fixed by the loads and the reset
values. When the decision counter carries, the far counter has carried three
cycles before, so its upper bits are the new ones. When the early counter
carries, the far counter is 3 ticks past its own carry, so its incremented
copy already holds the new value. a7af6a9 therefore takes the decision
counter's upper bits from the far counter and the early counter's from the
far counter's copy, and removes the other two copies. This holds in every
cycle whatever the inputs, so the co-simulation matches exactly. A simulation
check fires when the counters are not their fixed distances apart. Loading
`far_load` one tick further ahead in a copy of the co-simulation testbench
shows it:

```
[138052] %Error: tx_plan_port.sv:779: Assertion failed in tb_port_equiv.after_form: tx_plan_port 1: the decision counters are not their fixed distance apart
```

## Commands

```
make lint
UNIT_SEEDS="1 2 3" bash tb/unit/tx/run.sh      # then UNIT_SEEDS="6 9", three simulations at a time
bash formal/equiv/cosim.sh 0c12407 4000000 OUT "1 2 3"
TB_OUT=OUT/tb bash tb/top/run.sh smoke
TB_OUT=OUT/tb bash tb/top/run.sh NAMES       # three lists side by side
bash flow/synth.sh OUT/synth                 # then the pack line of the Makefile's pack target
bash flow/ooc.sh tx_planner flow/units/planner.f 167 OUT SEED flow/units/planner_clocks.py
```

The scenarios were smoke and every case named planner_*, review_*, link_drop_*,
drop_behind_*, tx_reset_*, reset_tx*, time_load* or rate_64_4port, or
containing marker or stop, 51 in all.

## Figures

| | 0c12407 | a7af6a9 |
|---|---:|---:|
| LUT4 (synthesis) | 42,211 | 41,976 |
| CCU2C (synthesis) | 8,260 | 8,023 |
| TRELLIS_FF (synthesis) | 59,627 | 59,171 |
| TRELLIS_COMB (packed) | 70,773 (84 %) | 70,028 (83 %) |
| TRELLIS_FF (packed) | 59,389 | 58,933 |
| Planner out of context, LUT4 | 20,894 | 20,206 |
| Planner out of context, DFF | 13,826 | 13,370 |
| Planner clk_tx, seeds 1 to 3 (MHz) | 167.62, 155.55, 147.71 | 159.69, 151.45, 153.14 |
| Planner clk_sched, seeds 1 to 3 (MHz) | 163.24, 177.09, 184.13 | 169.49, 177.62, 188.96 |

The planner is slower on seeds 1 and 2 (7.9 and 4.1 MHz) and faster on seed 3
(5.4 MHz). None of the three worst clk_tx paths of a7af6a9 runs through the
decision counters. Seed 1 ends in the waited compare's carry chain, and seeds
2 and 3 run through the arbiter's stay and launch LUTs to a port's head step.
The report names their start after `due_posted.le`, a name that earlier
records found misleading, and we did not trace it to its flip-flop.

```
seed 1: g_plan[3].plan.queue -> end_parts carry chain -> waited_low_le                                     6.26 ns (2.05 logic, 4.21 routing)
seed 2: g_plan[2].plan.due_posted.le -> arbiter stay0, stay1 -> launch -> g_plan[0] version_step register   6.60 ns (1.29 logic, 5.31 routing)
seed 3: g_plan[0].plan.due_posted.le -> arbiter stay0 -> g_plan[1] queue_next -> launch -> g_plan[2]        6.53 ns (1.29 logic, 5.24 routing)
```

## Checked and not checked

Lint passes. The tx unit testbench passes on power-up seeds 1, 2, 3, 6 and 9.
The co-simulation shows 0 mismatches on seeds 1 to 3. Its PASS line prints on
seed 2 only, because seeds 1 and 3 stay below its launch threshold (8,000)
with 6,412 and 7,249 launches. All 51 scenarios pass. The whole device was
neither placed nor routed, so whether 745 fewer LUT cells let it route is not
known. It is about a tenth of the 7,757 cells between 0c12407 and the last
routed release. The rest of `make ci` (docs, pytest, planted faults) was not run.

## Outcome

a7af6a9 is not merged, because the planner is slower on seeds 1 and 2. It stays on the branch
`size2` for the layout work, where its 745 cells count against the router's fill.
