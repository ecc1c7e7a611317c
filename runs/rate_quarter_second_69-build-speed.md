# Quarter-second rate run: where the time goes, and a faster testbench build

`rate_quarter_second_69` set the length of `make full`. It took 3 to 3.6 hours on earlier commits
and reached its four-hour limit on c71d661 beside the place-and-route runs, which took 2.6 to 3
hours. We measured where its time goes, changed how the testbench is compiled and ran it again.
The RTL, the models, the scenario and every check are unchanged. All runs below were made on
9b85775 with the changes of this record, on the shared 15-core machine while four whole-device
place-and-route runs (two threads each) and other simulations and builds ran beside them. The
load average is given with each figure, because wall times on this machine move with it.

## Where the time goes

A run has five parts: the Verilator build, the preparation of the scenario, the simulation, the
model and the checks. `tb/top/run.sh` now prints the times of the last four for each scenario.
On `rate_69_4port` with the old build (load 14):

```
tb: rate_69_4port: prepare 1 s, simulation 176 s, model 1 s, checks 4 s
```

The build took 98 s. The quarter second prepares its 123.6 MB image in 65 s and loads it into
the SDRAM models in about 60 s, and its model and checks take minutes (figures below). Everything
else is simulation.

Inside the simulation, `perf` on the old build gives 33 % to `eval_act__0`, which makes about
1,550 tests of trigger bits (13 words of 64) on every pass of the active region to pick which of
its 1,900 calls to make, 15 % to working out those triggers, 9 % to the NBA region and about 8 % to Verilator's coroutine and
delay runtime. The time is spread thinly over the bit tests, so it follows the number of passes
rather than the logic done in each. Removing the 23 per-cycle probe blocks of `tb_top.sv` (a
measurement copy only) saved 2.5 % of the CPU time, and the 2 ns wire-start sampler alone less
than 1 %. Waking the PHY action loop by an event instead of a `wait` on the queue size saved
1.4 %, within the noise, so neither was changed.

The largest share we found is in the PHY model. Each receive clock changes data and clock four
times a cycle, and the four ports start 0.37 ns apart, so the receive side alone gives 16 time
slots in every 8 ns. A measurement copy of `rgmii_phy.sv` with all four ports in phase ran
`rate_69_4port` in 67.0 s of CPU against 95.6 s, with the same outputs. We did not change the
model, because the staggered phases are what the other scenarios use for the receive crossings
(see Not done).

## Build options

CPU time of one `rate_69_4port` simulation, measured in pairs running side by side. Every build
gave the same `observed.jsonl`, `events.json`, `rx_frames.jsonl`, `sdram_words.txt`, `reads.txt`
and `tb_summary.txt`.

| Build | CPU s | Load |
|---|---|---|
| Verilator default, C++ `-Os` (old) | 183 | 24 |
| C++ `-O2` | 123 to 135 | 20 to 29 |
| C++ `-O3` | 134 | 24 |
| Verilator `-O3`, C++ `-O2` | 90 to 121 | 11 to 25 |
| C++ `-O2`, profile from `rate_64_4port` | 101 | 17 |
| Verilator `-O3`, C++ `-O2`, profile from `rate_64_4port` | 89 | 21 |
| Verilator `-O3`, C++ `-O2`, `--threads 2` | 209 (105 s wall) | 13 |

Two threads doubled the CPU time and gained nothing on the wall clock, because the work is the
serial trigger and scheduling overhead, and only the NBA region (under a tenth of the time) is
divided between threads. The rate runs therefore stay on one thread.

The testbench now builds with Verilator `-O3` and C++ `-O2` by default, and `TB_TRAIN=SCENARIO`
adds a profile-guided compile trained on one run of that scenario. `make full` trains on
`rate_64_4port`, so the quarter second runs on a profile from another case. The trained build
takes about 7 minutes against 2 for the old one, and the smoke step of `make full` carries it.
CI does not train. Its smoke build and run took 115 s against 98 s with the old flags (load 7
to 10), since the longer compile outweighs the shorter simulation of a 0.6 ms run.

## Short rate runs, old and new build

Each pair ran side by side. Every file of the run is identical between the two builds, the
departure files included, and both match the model frame for frame.

| Run | Departures | Simulation, old | Simulation, new | Load |
|---|---|---|---|---|
| `rate_64_4port` | 11,904 | 242 s | 152 s | 19 to 21 |
| `rate_68_4port` | 11,392 | 208 s | 126 s | 20 to 22 |
| `rate_69_4port` | 11,392 | 216 s | 133 s | 16 to 19 |
| `rate_69_4port_one_bank` | 11,392 | 276 s | 176 s | 19 |
| `rate_aligned_sets` | 11,920 | 180 s | 115 s | 16 to 19 |
| `rate_1024_streams_one_port` | 3,072 | 642 s | 359 s | 12 to 16 |

## Quarter second

The trained build ran the whole scenario with `TB_TIME_LIMIT=21600 TB_PROGRESS_NS=5000000 bash
tb/top/run.sh rate_quarter_second_69`, started at 07:13, and it passed (load 4 to 22):

```
compared 1404496 observed with 1404496 expected departures, 0 mismatches, 0 order violations
posted times: 1096018 checked, 0 later than the rule
counters: 0 differences
rates:     all           1403360  5.6180
rates:       A      269.7         0.0         7.581    16840603            0    1893813
rates:       B      269.7         0.0         7.580    16839998            0    1893493
- Verilator: $finish at 251ms; walltime 8385.536 s; speed 30.947 us/s
tb: rate_quarter_second_69: prepare 66 s, simulation 8391 s, model 62 s, checks 154 s
tb: rate_quarter_second_69 passed in 8673 s
```

The simulation includes about 60 s of image load and 60 s from the end of the run to the
written results. The old build ran the same scenario beside it from 06:00. Over the 8,206 s in
which both simulated, it advanced 135 ms of simulated time (16.5 us a second) against 29.9 us a
second for the new build, 1.81 times as slow. It had reached 195 ms after 13,330 s when we
stopped it, so it would have needed about 4.6 hours in all (an extrapolation, not a run).

| Build | Quarter second, whole run | Simulated per second | Load |
|---|---|---|---|
| old, `-Os` | not finished, 195 ms in 13,330 s | 16.5 us | 4 to 29 |
| new, trained `-O3` and `-O2` | 8,673 s (2 h 25 min), pass | 29.9 us | 4 to 22 |
| old, 2ab0bc6 (earlier record) | 9,478 s, pass | 26.9 us | not recorded |

`make full` now gives the rate runs four hours, the limit of each place-and-route run.

## Not done

The quarter second was not run inside `make full`, so its time beside the other release steps
on this build is not measured. The old build's full time on this commit is extrapolated. The
instruction counters are not available on this machine, so every comparison is in CPU or wall
time and moves by about 10 % with the load; each pair was run side by side to limit that.

The PHY model's staggered receive clocks are the largest cost left that we measured (30 % of the
CPU time of `rate_69_4port`). Putting the ports in phase for the rate runs only would need an
option in `rgmii_phy.sv`, which this change did not touch. The SDRAM model's per-edge delayed
process and per-word fork were not measured on their own. `flow/coverage.sh` still builds at the
old optimization, and its line coverage build was not tried with the new flags.
