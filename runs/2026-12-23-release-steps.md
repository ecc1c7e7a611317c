# Release steps outside place and route

We ran every step of `make full` except place and route by hand, first on commit 737a5d3 and
again after merging main with the launch planner (merge commit 77395ec). Each step ran as its
script runs it inside `flow/full.sh`, in a build folder of its own, with at most three steps
side by side on the shared machine. Place and route, the timing summary, the crossing check and
the bitstream were not run, because they need the routed design.

## What had rotted

The netlist smoke run no longer built. Synthesis leaves `transmit.tick` without a driver on 60
of its 61 bits, because the mapped flip-flops of the time base drive nets of other names, and
the probe mapping stopped there:

```
gate_probes: 1 probe points are not in the netlist:
  PROBE_TICK: transmit.tick (60 of 61 bits not driven)
netlist_sim: smoke not run
```

`tb/gate/gate_probes.py` now reads such a register from the flip-flops whose D inputs are its
`_next` net, which names each bit of the time base. With that, smoke matched the model on the
netlist of 737a5d3 again, 119 of 119 departures.

On the merged commit the same mapping stops at a register of the launch planner, `sweeping` in
`tx_plan_port`, which has no net of its own in the netlist and no `_next` net to find it by:

```
gate_probes: 4 probe points are not in the netlist:
  PROBE_SWEEPING: transmit.planner.g_plan[0].plan.sweeping
netlist_sim: not run: the probe points could not be mapped onto the netlist
```

Coverage, the four-state run and the rate runs still ran, but the scripts could not tell a step
that failed its check from one that never ran, and `make full` listed only an exit status per
step. Each script now exits 3 with a `not run` line when a tool, its input or its build is
missing, and `flow/full.sh` ends with one table in `summary.md` that gives every step as pass,
fail or not run with its figure. It exits 3 when a step did not run. The rate runs now share the
testbench of the smoke step instead of building seven copies side by side.

## Results

| Step | 737a5d3 | Time | 77395ec (merged) | Time |
|---|---|---|---|---|
| synth | 34,809 LUT4, 43,065 FF, 181 DP16KD | 301 s | 35,278 LUT4, 48,586 FF, 181 DP16KD | 332 s |
| smoke (RTL, with the build) | 119 departures frame for frame | 72 s | 119 departures frame for frame | 88 s |
| coverage | 94.5 % of 1,864 lines | 1,946 s | 94.7 % of 1,934 lines | 1,876 s |
| netlist smoke | 119 of 119 departures match | 951 s | not run, `PROBE_SWEEPING` not in the netlist | 9 s |
| four-state run | 0 unknown pin values | 297 s | 0 unknown pin values | 282 s |
| `rate_64_4port` | 11,904 departures, 5.952 M/s | 94 s | the same | 89 s |
| `rate_68_4port` | 11,392 departures, 5.682 M/s | 94 s | the same | 95 s |
| `rate_69_4port` | 11,392 departures, 5.618 M/s | 93 s | the same | 101 s |
| `rate_69_4port_one_bank` | 11,392 departures, 5.618 M/s | 100 s | the same | 100 s |
| `rate_aligned_sets` | 11,920 departures, 5.952 M/s | 94 s | the same | 96 s |
| `rate_1024_streams_one_port` | 3,072 departures, 1.420 M/s on port 0 | 306 s | the same | 258 s |
| `rate_quarter_second_69` | stopped unfinished, see below | 12,500 s | stopped unfinished | 7,100 s |

Every short rate run matched the model frame for frame with no order violation, on both
commits. The quarter second did not finish. On 737a5d3 the bench made its last register read at
250.57 ms of simulated time about 8,800 s after the start, and it was still in the bench's
pairing of launch pulses with launch reports after the run. That pairing, added with
the flush scenarios in 1708db0, compares every pulse of a port with every report of the port,
which is about 1.2 x 10^11 comparisons a port for 351,124 departures. A backtrace of the running
simulator was inside that loop (`VlQueue<VlWide<5>>::at` called from `tb_top`). We stopped it
after 12,500 s, 62 minutes after that last read, with no result. The run on the merged commit
was stopped unfinished after about 7,100 s. Note that the simulation
itself is slower than on 8f095aa, where the whole run took 4,203 s, because the short runs now
simulate about 28 us a second.

The netlist of the merged commit passes smoke once its two testbench problems are worked around
in a copy of the flow that was not committed. We gave `PROBE_SWEEPING` the flip-flop of each
port's `sweeping` register (the one flip-flop of that block that is set by reset), and gave the
written netlist a `TX_EXTRA_STAGE` parameter at its synthesized value of zero, because `tb_top`
sets that parameter on `jcr_top` and the build otherwise stops with
`%Error-PINNOTFOUND: ... Parameter not found: 'TX_EXTRA_STAGE'`. With both, smoke matched the
model for 119 of 119 departures in 938 s.

The line coverage target of 90 % is met on both commits. The files below it are the same eight
with the same lines on both, and on 737a5d3 they are:

```
missed in rtl/common/gray_count_sync.sv (84.6 %): 45, 62
missed in rtl/host/host_cmd.sv (81.8 %): 65-68, 114, 171, 187, 203
missed in rtl/host/loader_front.sv (47.6 %): 72, 100, 102, 105, 107, 122, 124-125, 129, 140-141, 151, 153, 158-159, 161, 175, 177, 188-189, 195, 198
missed in rtl/host/reg_master.sv (80.0 %): 111, 114, 125, 127, 138
missed in rtl/rx/rx_port.sv (89.2 %): 148, 151, 158, 168, 403, 405-406, 434, 439, 442
missed in rtl/top/clocks.sv (87.5 %): 105
missed in rtl/tx/tx_refill.sv (82.8 %): 92-95, 169
missed in rtl/tx/tx_regs.sv (78.7 %): 143-146, 150-158
coverage: 94.5% of 1864 RTL lines against a target of 90%: met
```

Most of the loader front end's missed lines are its error exits (a bad address or length, a
memory reset or a time-out during a load, and the discard of a refused write), which no
top-level scenario causes. The lines in `host_cmd`, `tx_refill` and `tx_regs` are mostly function
branches ending in `return`, which Verilator does not count as hit, and state machine defaults.

After a second merge of main (commit a746d23, which changes the memory unit) we repeated only
smoke and `rate_64_4port` on the RTL (119 and 11,904 departures frame for frame, 171 s with the
build) and the four-state run (0 unknown pin values, 243 s).

## Checks of the checks

Each script was run once on a bad input and failed with its reason: `coverage.sh` without
`verilator_coverage` on the path, `netlist_sim.sh` with a missing netlist and `fourstate.sh`
without `iverilog` each printed a `not run` line and exited 3. The pytest tests of
`tools/release_summary.py`, `tools/coverage.py`, `tb/gate/gate_probes.py` and `flow/full.sh` (the
latter on stand-in tools) include bad inputs, and each was seen to fail once with the tool
broken on purpose.

## Not run

Place and route of the four seeds, the timing summary, the crossing check and the bitstream
were not run here, and `make full` was not run as a whole. The table of `flow/full.sh` was
checked on stand-in tools, and `tools/release_summary.py` on the outputs of the runs above laid
out as `flow/full.sh` lays them out. Its table for the merged commit, with the steps not run
here marked so, ends like this:

```
| netlist_smoke | not run | netlist_sim: not run: the probe points could not be mapped onto the netlist | 9 s |
| fourstate | pass | 0 unknown pin values after reset | 282 s |
| rate_64_4port | pass | 11,904 departures frame for frame, 5.952 M a second | 89 s |
| rate_quarter_second_69 | not run | unfinished when this table was made |  |
release steps: 23, 10 pass, 0 fail, 13 not run
```

## Quarter-second run on 2ab0bc6

With the bench's pairing of launches and reports done through a table (06b5cbd),
`rate_quarter_second_69` ran to its end on 2ab0bc6, built once by the smoke step and then run on
its own (`TB_TIME_LIMIT=14400 bash tb/top/run.sh rate_quarter_second_69`), beside place and route
runs on the same machine:

```
compared 1404496 observed with 1404496 expected departures, 0 mismatches, 0 order violations
rates:     all           1403360  5.6180
rates:       A      269.7         0.0         7.581    16840604            0    1893826
tb: rate_quarter_second_69 passed in 9478 s
```

That is 5.62 M departures a second over 249.8 ms, 269.7 MB/s read per channel, 9,334 s of
simulation (26.9 us a second) and 2 h 38 min in all, inside the run's four-hour limit.
