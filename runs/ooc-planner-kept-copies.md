# Launch planner out of context with its kept copies

`flow/ooc.sh` did not mark the flip-flops that drive kept wires as kept, which `flow/synth.sh`
does. Without that step opt_merge folds every reset copy of clk_tx in the planner into one
flip-flop with about 1,700 loads, and it can fold per-port copies together, so the unit was
timed as a netlist the device never has. 0c12407 adds the step to `flow/ooc.sh` and
`flow/unit_size.sh`. With it we timed the launch planner of head and of 3801485, the commit
before the mends, on the same flow, three seeds side by side:

```
bash flow/ooc.sh tx_planner flow/units/planner.f 167 OUT SEED flow/units/planner_clocks.py
```

For 3801485 the tree was that commit's, with `flow/ooc.sh`, `flow/ff_mapping.sh` and
`flow/ecp5_cells.sv` of 0c12407, so both have their synchronous resets in LUTs and their kept
flip-flops. Head here is c27ba6e, whose RTL is that of af1dfea.

## Figures

clk_tx against 167 MHz and clk_sched against 113 MHz:

| Tree | clk_tx seed 1 | seed 2 | seed 3 | clk_sched seeds 1 to 3 |
|---|---:|---:|---:|---|
| 3801485, resets on LSR, copies merged (the stated figures) | 163.99 | 167.08 | 164.53 | 192.49, 186.99, 167.76 |
| 3801485, resets in LUTs, copies kept | 151.95 | 156.52 | 158.35 | 166.22, 179.53, 172.09 |
| head, resets in LUTs, copies merged (`runs/ooc-planner-second-round.md`) | 156.37 | 154.20 | 155.81 | 188.64, 180.31, 169.64 |
| head, resets in LUTs, copies kept | 167.62 | 155.55 | 147.71 | 163.24, 177.09, 184.13 |

| Tree | LUT4 | CCU2C | LUT RAM | FF | DP16KD |
|---|---:|---:|---:|---:|---:|
| 3801485 | 8,676 | 2,587 | 504 | 11,437 | 8 |
| head | 11,336 | 3,255 | 508 | 13,826 | 12 |

On one flow the planner of head is 15.7 MHz faster than that of 3801485 on seed 1, 1.0 MHz
slower on seed 2 and 10.6 MHz slower on seed 3 (157.0 against 155.6 MHz on average). The seeds
move by 10 to 20 MHz between trees of nearly the same logic, so we read this as no loss on
average from the mends, while the drop from the stated figures comes from the flow: the
synchronous resets in LUTs, which the device needs to place (`runs/pnr-control-sets.md`), and
the kept copies. Neither tree meets 167 MHz on every seed. The mends made the planner larger
by 2,660 LUT4, 668 CCU2C and 2,389 flip-flops, about a third.

The worst clk_tx paths, named by their first and last register (the LUT names mislead):

```
head seed 1:    port 2 queue -> waited_low_le                      5.97 ns (2.17 logic, 3.80 routing)
head seed 2:    port 0 marked_nonzero -> port 1 epoch_step         6.43 ns (1.29 logic, 5.13 routing)
head seed 3:    port 1 bitmap_leave -> due_posted                  6.77 ns (1.48 logic, 5.30 routing)
3801485 seed 1: port 2 post link epoch_sync -> epoch_step          6.58 ns (1.29 logic, 5.29 routing)
3801485 seed 2: port 0 post link epoch_sync -> epoch_step          6.39 ns (1.29 logic, 5.09 routing)
3801485 seed 3: port 2 epoch_step -> epoch_step                    6.32 ns (1.29 logic, 5.02 routing)
```

The group epoch's step, which every port's link state and marked count feed, is the worst path
on four of the six runs, and routing is 64 to 80 % of every path.

## Not run

The other units were not timed again with the new step, so their figures in the README come
from the flow before it. The whole-design synthesis was never affected.
