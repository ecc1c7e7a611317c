# Head with the drop spacing, the longer drop lead and the lost ends written again

Three branches landed on one head: leaves three tx cycles after a drop (`runs/planner-drop-spacing.md`),
the ends a ring clear lost written again as markers with the entries of streams outside the set
dropped (`runs/tx-reset-lost-ends.md`), and a certain-drop lead of 1,024 ns. Each branch had passed
its own runs. These are the runs of the merged tree, 39966a0, and of 254d1b3, which changes only
two unit testbenches.

## Commands

```
make pack model unit                      # 39966a0
make -C formal/murphi planted
python3 tools/known_miss.py $(every case in tests/cases/top but rate_*)   # four runners
bash flow/ooc.sh tx_planner flow/units/planner.f 167 OUT SEED flow/units/planner_clocks.py   # seeds 1 to 3
bash tb/unit/rewrite/run.sh; bash tb/unit/tx/run.sh   # 254d1b3
```

## Results

| Check | 39966a0 |
|---|---|
| Scenarios but `rate_*` | 138 of 142 pass, 4 listed misses, no other failure |
| `make model` | every model without error, planner drop model 7,673,350 states in 263 s |
| Murphi plants | 23 of 23 caught |
| Unit testbenches | all pass on 254d1b3 (common, host, mem, planner, rewrite, rx, sched, slip, tx) |
| Synthesis | 45,833 LUT4, 8,929 CCU2C, 61,077 FF, 183 DP16KD, 1,410 DPR16X4; reset fan-out, copy merge, synchronizer inputs and control sets pass (221 pairs) |
| Pack | 75,957 of 83,640 LUT cells (90 %), 60,839 FF, 183 of 208 EBR |
| Planner out of context, clk_tx | 129.79, 152.84 and 146.11 MHz on seeds 1 to 3 against 167 |

`make unit` on 39966a0 stopped at the rewrite testbench (429 errors). Its streams began with an
entry that was not first of set, which the planner now drops as the entry of a stream outside the
set, and the tx testbench still expected one such drop 96 ns ahead of its s. With every stream
beginning with a first of set, as the scheduler writes it, and the drop expected 1,024 ns ahead,
both pass (254d1b3).

Seed 1's worst clk_tx path runs from port 0's registered leave to `fills_empty` of the same port
copy, 1.48 ns of logic and 6.23 ns of routing:

```
Info: Max frequency for clock    'clk_tx': 129.79 MHz (FAIL at 167.00 MHz)
Info: Max frequency for clock    'clk_tx': 152.84 MHz (FAIL at 167.00 MHz)
Info: Max frequency for clock    'clk_tx': 146.11 MHz (FAIL at 167.00 MHz)
```

Not run: place and route of the whole device, the crossing check, the bitstream, coverage, the
netlist smoke run, the four-state run and the full-length rate runs. At 90 % of the LUT cells no
layout is expected to route (known issue 44).
