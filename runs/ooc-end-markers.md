# Out-of-context timing with the end markers

`flow/ooc.sh` on seed 1 of each unit that the end markers touch, on the RTL of
the commit that adds this record. Targets are the README's (a third over each
clock).

| Unit | Command | Result | Target | Before |
|---|---|---|---|---|
| `sched_top` | `flow/ooc.sh sched_top flow/units/sched.f 113 OUT 1` | 130.62 MHz | 113 | 120.5 and 123.2 (f3a000e) |
| `slip_loop`, first form | `flow/ooc.sh slip_loop flow/units/slip.f 113 OUT 1` | 108.89 MHz | 113 | 124.7 and 127.0 (f3a000e) |
| `slip_loop`, with the bit registered | as above | 126.53 MHz | 113 | as above |
| `tx_planner` | `flow/ooc.sh tx_planner flow/units/planner.f 167 OUT 1 flow/units/planner_clocks.py` | clk_tx 140.92, clk_sched 178.92 MHz | 167, 113 | clk_tx 154.3, 157.5 and 163.2 (3801485 with the pass-over) |

The first form of the slip loop read the marker bit of the snoop FIFO's head
straight from the block RAM output into the post choice:

```
clk-to-q  4.26  4.26 Source g_fifo[2].entries.0.4.DOB4
routing   1.17  5.43 Net head_marker[1] (69,46) -> (69,26)
...
setup     0.00  9.18 Source post_pick_q_TRELLIS_FF_Q.DI
5.34 ns logic, 3.84 ns routing
```

The bit is now registered once more, a port whose FIFO head has just moved
waits two cycles for that copy, and an entry written into an empty FIFO gives
its bit from the snoop. The form with the registered bit and the two-cycle wait
closes the unit again. The snoop bypass was added after that run, to keep the
first post after a write into an empty FIFO on time, and was not timed.

The planner misses clk_tx on this seed. Its worst path is the report
crossing's write side, the path of known issue 6, with 5.98 of its 7.10 ns in
routing:

```
clk-to-q  0.40  0.40 Source report_fifo.link.side_a.seen_LUT4_C_Z_TRELLIS_FF_Q.Q
routing   2.26  6.24 Net report_moved_LUT4_D_Z[0] (43,63) -> (22,42)
1.12 ns logic, 5.98 ns routing
```

No marker logic lies on it, but the report gained its marker bit, which widens
the crossing's LUT RAM, and that may have moved its placement. Only seed 1 was
run, so this is one sample against three of the earlier commit.
