# Launch planner out of context with the marker rank and the waited first of set

The two mends touch the planner in two places. The arbiter samples each
port's marker bit beside its head key and picks, in stage 3, between the
(s, k + 1) bound of a candidate and the (s, k) bound of a passed-over marker,
so the decision loop gains no term. Each port copy writes its stream bitmap
with a value now (set for a first of set dropped as waited, clear otherwise),
and the push and the queued entries take that value instead of a plain clear.

Both seeds ran side by side, on the RTL of f5c071d:

```
bash flow/ooc.sh tx_planner flow/units/planner.f 167 OUT SEED flow/units/planner_clocks.py
```

| Seed | clk_tx before (c467726) | clk_tx now | clk_sched now |
|---|---|---|---|
| 1 | 148.3 | 163.19 | 186.15 |
| 2 | 153.4 | 156.67 | 179.76 |

Neither seed meets 167 MHz, as before. The worst clk_tx path of seed 1 is now
the bitmap write itself, from the registered leave through the write enable
and the push's drop select into the head queue (6.13 ns, 4.65 ns of it
routing):

```
clk-to-q  0.40  0.40 Source g_plan[2].plan.bitmap_leave_TRELLIS_FF_Q.Q
routing   1.40  1.79 Net g_plan[2].plan.bitmap_leave
...
routing   0.94  5.64 Net g_plan[2].plan.queue_next[204]
setup     0.00  6.13 Source g_plan[2].plan.head_marker_all_..._TRELLIS_FF_Q_1.M
```

Before the mend the clear reached the push through the same select. The path
could be cut by registering whether a write hits the entry being pushed,
together with its value, a cycle ahead. Seed 2's worst path starts at the
restart register of port 0 and was not read further. Seed 3 was not run.
