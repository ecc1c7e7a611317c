# Launch planner out of context with the drop of entries that waited through a link drop

Each port copy now keeps the decision time of its last down cycle
(`down_last`) and of the cycle after it (`down_ahead`), compares the head's s
with both in the two-stage form of `tx_time_le`, and folds the result, picked
by the registered `up`, into the sent registers and one more kept register
beside the arbiter (`arbiter_pass_waited`). The decision loop gains no term.

A first form compared once, on the value that `down_last` takes at the next
edge, which needs the unregistered `up_next` to select the compare's 61-bit
input. That path (`sweeping` through `up_next`, 2.1 ns of routing, into the
carry chains) became the worst clk_tx path, so we went back to two compares.

The command was that of `runs/ooc-planner-pass-over.md`, seeds 1 to 3, at
167 MHz, two or three side by side:

```
bash flow/ooc.sh tx_planner flow/units/planner.f 167 OUT SEED flow/units/planner_clocks.py
```

| Seed | clk_tx on 28ee80d | one compare | two compares (kept) | clk_sched, two compares |
|---|---|---|---|---|
| 1 | 154.32 | 140.17 | 154.68 | 180.18 |
| 2 | 157.51 | 143.82 | 159.64 | 192.05 |
| 3 | 163.16 | not run | 147.93 | 172.18 |

With two compares the worst clk_tx path of seed 1 is the new select itself
(`waited_early.low_le` to the sent registers, 6.47 ns with 5.35 ns of
routing). Seed 2 was not read. Seed 3 loses 15 MHz on the group epoch path of
known issue 6 (`epoch_step`, five LUTs with 5.28 ns of routing), which the
change does not touch, so the loss comes from placement, but it is a loss and
stays open. No run tried to win it back.
