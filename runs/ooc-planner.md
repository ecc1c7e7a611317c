# Launch planner and one port, out of context

The launch planner (`tx_planner`: the arbiter, every port's launch state and
the report collection) and one port's region (`port_unit`: `tx_port` with its
`rx_port`) were timed alone with `flow/ooc.sh`, against 167 MHz on tx and the
receive clock, 113 on sched and 178 on mem:

```
bash flow/ooc.sh tx_planner flow/units/planner.f 167 OUT SEED flow/units/planner_clocks.py
bash flow/ooc.sh port_unit flow/units/port.f 167 OUT SEED flow/units/port_clocks.py
```

Before the planner the whole transmit side was one unit, and its worst paths
were the arbiter's loop through the ports' head registers and paths across a
port's placement (110.9 and 124.6 MHz on b169231, `runs/ooc-decision-copies.md`).

## Figures

clk_tx in MHz, seeds 1 and 2. The receive clock of the port unit passed
167 MHz in every routed figure (173.3 to 189.5 MHz), and sched and mem passed
their margins everywhere.

| Commit | Change | Planner | Port |
|---|---|---|---|
| fb3d1a5 | planner built | 121.9, 136.7 | 152.1, 147.7 |
| e6fc38c | registered post release and peer state in the arbiter, MAC buffer word registered, byte tag resolved early, bitmaps without write bypass | 142.6, 140.8 | 160.0, 150.5 |
| ceaf885 | registered MAC start, header offsets a stage early, IPv4 checksum in two cycles, head report registered | 146.4, 155.2 | 171.6, 161.5 |

## What limited each step

On fb3d1a5 the planner's worst path was the arbiter's loop, six LUTs from the
launch register through a port's dropping state and the peers' clears back to
the launch register (1.48 ns logic, 6.73 ns routing). The arbiter now forms each
head's release from its post, and whether a peer is in another group or down,
as registers from the next state of their inputs, so a clear is one LUT after
the candidate pick. On e6fc38c the seen bitmap's block RAM output (4.26 ns
without its output register) ran through three LUTs of write bypass; both
bitmaps are read again in every cycle, so they now carry `no_rw_check`.

The port was limited by the transmit buffer's block RAM output into the MAC's
lane select, then by the byte tag priority into the UDP adder, then by the
8-bit compare of the held decision's cycle into the MAC's strobe. Each is now
one register shorter.

```
ceaf885 planner seed 1:  g_plan[1].plan ... due_gap.le -> data_ready -> late_event CE   6.83 ns (1.29 logic, 5.54 routing)
ceaf885 planner seed 2:  arbiter.key_a[2] -> gt_high[3] carry -> eq_high[2] -> gt_high[2]   6.44 ns (1.48 logic, 4.97 routing)
ceaf885 port seed 2:     mac.ip_rel -> udp_known -> seq_hit -> stamped_tag_ahead LSR         6.19 ns (1.94 logic, 4.25 routing)
```

The planner's remaining worst paths are no longer the decision loop. They are
the late-data count's enable and the arbiter's 32-bit key compare, with four
to five LUTs and about 5 ns of routing each. The margin of a third is met by
the port on seed 1 only and missed by the planner on both seeds, by 7 to 12 %.
