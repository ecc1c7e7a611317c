# Launch planner out of context with the dropped-head pass-over

The arbiter no longer exempts a dropping port from rule 4. Its clear term for
peer q was `apart || dropping || (candidate ? when_leaving : when_staying)`,
where `dropping` chose between two of the port's marked-count registers by
`launched`, a register of the decision loop. It is now
`apart || ((candidate || head_passed) ? when_leaving : when_staying)`, and
`head_passed` is the registered seen bit of the head and one kept register of
the port, set when the next head is up, present and will be dropped. The
clear LUTs lose `launched`, `leave_recent` and the two marked-count registers
and gain that one register. The group's report room no longer excuses a
dropping peer.

Both trees were timed with the command of `runs/ooc-planner-167.md`, seeds 1
to 3, one at a time or two side by side, on 3801485 and on the change:

```
bash flow/ooc.sh tx_planner flow/units/planner.f 167 OUT SEED flow/units/planner_clocks.py
```

| Seed | clk_tx on 3801485 | clk_tx with the pass-over | clk_sched on 3801485 | clk_sched with the pass-over |
|---|---|---|---|---|
| 1 | 163.99 | 154.32 | 192.49 | 184.57 |
| 2 | 167.08 | 157.51 | 186.99 | 192.90 |
| 3 | 164.53 | 163.16 | 167.76 | 174.19 |

The packed planner has 16,983 LUT cells and 11,400 flip-flops against 17,016
and 11,396. On all three seeds of the change the worst clk_tx path is the
post crossing of one port copy into its group epoch registers
(`post_fifo.link` through `epoch_step`), five LUTs with 4.65 to 5.18 ns of
routing, the path of known issue 6. On 3801485 it was the same path on seeds
1 and 3 (4.78 to 4.80 ns of routing) and the seen block RAM's output on seed 2.
None of the worst paths runs through the arbiter's clear term, so the loss is
in the placement of the epoch path rather than in the decision loop, but only
the worst path of each run was read, and the decision loop's own margin was
not measured. 167 MHz, met on seed 2 of 3801485, is missed on every seed.
