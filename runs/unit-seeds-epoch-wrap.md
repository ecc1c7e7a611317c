# Power-up seeds 3, 6 and 9, and the group epoch wrap

## Unit testbenches on five power-up seeds

Every unit testbench was run with `UNIT_SEEDS="1 2 3 6 9" bash tb/unit/NAME/run.sh` on
9b85775. Seven passed on all five seeds. `tb_sched_top` failed on seeds 3 and 6, from the
first clock edge on:

```
ERROR [6000] port 0 watermark 964391044645774483 sent, 13379886158147132232 compared
ERROR [6000] port 3 ring write while the link is down or from another epoch
ERROR [12182000] port 2 watermark went back
ERROR [1022709000] run: port 1 unknown stream 373
ERROR [1022851000] stream 40 STATE 00000001, expected finished
tb_sched_top FAILED with 25 errors
```

The scheduler's registers take their reset through a local reset copy, which powers up
high, so they are reset at the first clock edge. The bench's ring and watermark monitors
sampled the outputs at that same edge, took their power-up values for a ring write and a
watermark, and carried the random entry (stream 373) and watermark into the rest of the run.
The bench now takes nothing from the scheduler while `rst` is high (8dcfaf0), and the RTL is
unchanged. The planner testbench had no seed loop and now has one (118afae).

| Testbench | Seeds 1, 2 on 9b85775 | Seeds 3, 6, 9 on 9b85775 | All five on 4e80d44 |
|---|---|---|---|
| common, host, mem, rx, slip, tx | pass | pass | pass |
| sched (`tb_sched_heap`, `tb_sched_top`) | pass | 3 and 6 fail, 9 passes | pass |
| planner (time copy) | no seeds | no seeds | pass |

The seeds run side by side since 4e80d44. `make unit` with the builds in place, on a
machine shared with other jobs:

| Scripts | Seeds | Cores | Time |
|---|---|---|---|
| 8dcfaf0, one seed after another | 1, 2 | 4 (`taskset`) | 164 s |
| 49407ac, one seed after another | 1, 2, 3, 6, 9 | not limited | 314 s |
| 4e80d44, side by side | 1, 2, 3, 6, 9 | 4 (`taskset`) | 168 s |
| 4e80d44, side by side | 1, 2 | 4 (`taskset`) | 90 s |

`make planted`, whose unit rows run the rx, sched and host testbenches in copies of the tree,
took 480 s with the scripts of 8dcfaf0 and 529 s with those of 4e80d44, both on three cores
(`taskset`), and caught 4 of 4 both times.

One seed of each testbench took 36 s of simulation in all (slip 15 s, mem 8.3 s, tx 5.5 s),
so three more seeds one after another would add about 110 to 150 s. A planner copy built
with its time copies off by one still fails every seed with the new script. `make ci` as a
whole was not timed.

## Group epoch wrap

The top-level bench now traces each port's group epoch without a wrap (2390139) and fails a
run where a post reaches the planner 32 or more steps old after the port has reported in its
epoch (`doc/launch_protocol.rst`, "Wrap check"). `TB_OUT=build/tb bash tb/top/run.sh` was run
on every scenario of `all`, in three lanes: 77 pass, and in all of them every post that
arrived after a report of its epoch carried that epoch.

| Figure, over the 77 scenarios | Value |
|---|---|
| oldest post on arrival after a report of its epoch | 0 steps |
| oldest post on arrival at any time | 3 steps (`config_change_drain`) |
| leave to the slip loop's intake of its report | 298 ns, 5.7 us across a sched flush |
| post write to the planner | 52 ns |

The new scenario `epoch_wrap_idle_port` fails the check on the unchanged RTL:

```
tb: ERROR at 1200.428 us: port 0: post for ring index 9 reached the planner 32 epoch steps old, after the port had reported in its epoch, and was taken as current
tb: ERROR at 1599.324 us: port 0: post for ring index 13 reached the planner 32 epoch steps old, after the port had reported in its epoch, and was taken as current
compared 26 observed with 26 expected departures, 0 mismatches, 0 order violations
```

Port 0 was idle while port 1 took 32 pause frames of zero quanta, and the slip loop posted
port 0's next entry just before port 0's next leave, with the epoch of the leave before. The
timing argument of the launch protocol bounds only the steps after the latest leave, so the
wrap is reachable. The posts' bounds were right here and every departure matches the model.
The scenario is listed in `tests/known_misses.tsv`. A first form with 40 pause frames per
gap and a wider sweep failed the same way on four posts, 40 steps old and not taken.

The tracing was checked on a copy of the RTL whose slip loop never takes a report's epoch
(`report_epoch` stays 0). `smoke` then fails at the first report of each port, while every
other check passes:

```
tb: ERROR at 405.558 us: port 0: slip loop holds epoch 0, the bench traced 1
compared 119 observed with 119 expected departures, 0 mismatches, 0 order violations
```

Not checked: the netlist build, where the epoch registers do not survive synthesis; the
full-length `rate_*` scenarios; a case in which a wrapped post holds a frame late, which
needs a post made from a peer's stale state.
