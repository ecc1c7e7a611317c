# Launch planner out of context with the pause rebase at a time-base load

Each port copy now keeps a running pause across a load. At the load it takes
the decision time of the load cycle, three cycles later the pause's remaining
time (low words only), then the new end from `decide_load` and the rest, split
at bit 32 with the upper word and its copy plus one ready, and writes it in the
fifth cycle. All of it runs while time valid is low, and the only new input of
the decision loop is one more term of the `pause_end` write. The end of frame
now also clears in the load cycle itself.

The command was that of `runs/ooc-planner-waited.md`, seeds 1 and 2, at
167 MHz, side by side:

```
bash flow/ooc.sh tx_planner flow/units/planner.f 167 OUT SEED flow/units/planner_clocks.py
```

| Seed | clk_tx on c467726 | clk_tx with the rebase | clk_sched with the rebase |
|---|---|---|---|
| 1 | 148.3 | 152.30 | 175.38 |
| 2 | 153.4 | 163.43 | 176.83 |

```
ERROR: Max frequency for clock    'clk_tx': 152.30 MHz (FAIL at 167.00 MHz)
ERROR: Max frequency for clock    'clk_tx': 163.43 MHz (FAIL at 167.00 MHz)
```

Neither seed is worse, and 167 MHz is still missed on both. The worst path of
seed 1 is the group epoch path of known issue 6 (`epoch_step` of port 3, 1.29
ns of logic and 5.27 ns of routing). On seed 2 it runs from port 2's
`restart_source` to a register whose input logic takes port 0's new
`rebase_upper` (1.89 ns of logic, 4.23 ns of routing), so the rebase now lies
on the worst path there.
Seed 3 was not run, and the gain on both seeds may come from placement alone.
