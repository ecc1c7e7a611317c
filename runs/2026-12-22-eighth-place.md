# Eighth whole-device placement: registered links between regions

Commit b4c1552 adds the first part of the closure structure: ring entries and
watermarks cross to the ring memory through three registers with credits and
an epoch, each memory channel returns port words from a register in its corner
on credits through three more, the register bus is registered at both ends of
every domain's crossing, and each transmit port counts its own decision times.
The receive side gained its missing functions in the same commit range. Its
netlist (34,809 LUT4, 43,065 flip-flops, 181 EBR, 6 multipliers; 60,297 LUT
cells and 42,827 flip-flops packed) was synthesized from a clean checkout and
placed and routed untimed (`flow/pnr.sh --no-tmdriv`, EBR plan) on seeds 1
and 2. Both routed, in 978 and 644 router2 iterations, about 40 and 30
minutes each with eight other jobs on the machine. No hold violation is
reported, and `ecppack` packs seed 2 into a 1.72 MB compressed bitstream (not
committed). `placement.png` now shows b4c1552 seed 2.

## Routed timing

Figures in MHz, untimed runs. 70bb593 is the tree with the links but before
the receive-side, reset, slip-loop and decision-time changes.

| Clock | Target | 48f4871 seed 1 | 70bb593 seed 1 | 70bb593 seed 2 | b4c1552 seed 1 | b4c1552 seed 2 |
|---|---|---|---|---|---|---|
| clk_tx | 125 | 68.1 | 61.9 | 65.3 | 65.8 | 70.1 |
| clk_mem | 133.33 | 114.7 | 89.6 | 97.4 | 88.2 | 78.4 |
| clk_sched | 85.01 | 64.5 | 67.4 | 66.6 | 78.8 | 82.1 |
| rx port 0 (`clk_rx[3]`) | 125 | 103.9 | 108.9 | 106.7 | 107.3 | 104.7 |
| rx port 1 (`clk_rx[2]`) | 125 | 106.4 | 99.5 | 100.6 | 98.0 | 107.6 |
| rx port 2 (`clk_rx[1]`) | 125 | 100.5 | 91.3 | 107.3 | 95.0 | 105.9 |
| rx port 3 (`clk_rx[0]`) | 125 | 96.6 | 102.8 | 112.2 | 108.1 | 118.2 |
| clk_host | 60 | 73.3 | 75.2 | 66.9 | 69.2 | 71.1 |
| clk_ref | 25 | 213.3 | 210.0 | 161.1 | 183.4 | 187.7 |

The scheduler gained most. On 70bb593 its worst path ran from the report
FIFO's handshake epoch into port 3's watermark link (14.8 and 15.0 ns), because
yosys had merged the pending and epoch registers of every sched-side link into
one. Commit a76b35d keeps them apart, and clk_sched rose to 78.8 and 82.1 MHz.
Its worst paths are now the ring link's epoch step into the pop choice and the
stop limit into the watermark candidate, both about 10.3 ns of routing.

clk_mem fell. The mem reset is used as data by each port's retired-line
counter in the transmit region, and the route from its synchronizer near the
host now takes 10.7 to 12.1 ns:

```
1 $glbnet$clk_mem 11.34 logic 0.68 route 10.66 host.g_domain[2].crossing.link.rst_b => transmit.g_port[2].port.retired_mem
2 $glbnet$clk_mem 12.76 logic 0.68 route 12.08 host.g_domain[2].crossing.link.rst_b => transmit.g_port[3].port.retired_mem
```

On 70bb593 seed 1 the same reset into the DQ output registers was the worst
path (11.16 ns), which commit 9214195 removed by taking the reset through two
registers near each channel's pins. The retired-line counter needs the same
treatment, which is not done.

clk_tx stays at the launch arbiter's loop (13.5 and 12.4 ns of routing, from
the launch register or a port's seen-stream read into another port's head
step). The receive ports' register reads are no longer their worst paths; the
time base decode, the latency rule and the register response remain, at 8.5 to
9.6 ns.

## Crossings

`tools/crossings.py` now adds each capture pin's setup time and checks the PLL
lock synchronizers by structure.

| Run | Groups | Pass | Fails |
|---|---|---|---|
| 18be0be seed 1 | 213 | 210 | ring RAM write side (up to 13.53 ns, bound 11.76), time valid into port 0 (8.04 ns, bound 8) |
| 70bb593 seed 2 | 213 | 212 | line request FIFO write side (8.25 ns, bound 8) |
| b4c1552 seed 1 | 218 | 214 | time valid into ports 0 and 1 (10.05 and 10.57 ns), one time base bit into port 0 (8.14 ns), frame data write side (7.51 ns, bound 7.5) |
| b4c1552 seed 2 | 218 | 217 | frame data write side of port 1 (7.92 ns, bound 7.5) |

The ring RAM write side, which missed on every earlier placement, now meets
its bound on every run, and the PLL lock rows pass by structure:

```
| PLLs -> host: PLL locks | host.sync_status | level | host | 3 | 0.00 |  | 16.70 | pass, 3 checked by structure, untimed |
crossings: 1379 endpoints and 357 dual-clock RAMs in 218 groups, 217 pass, 1 fail, 29 table rows, 2 problems
```

## Timing-driven runs

The timing-driven router still does not finish. On 18be0be seed 1 it came down
to about 1,100 overused wires by iteration 250 and stayed there until it was
stopped at iteration 437, about two hours after it started. Its congestion map put
70 % of the overuse in the right-hand ports' region and 37 % in the
scheduler's, with the transmit ports' internals, the heap, the shared
decision time and the arbiter's compare pipeline as the worst net groups:

```
iteration 436: 2307 overused wire uses
  ports_right     1606 (69.6 %)
  sched            841 (36.5 %)
  launch           691 (30.0 %)
```

The two timing-driven runs of 70bb593 (with the registered links, before the
decision time was counted in each port) went lower, to 132 and 138 overused
wires at iterations 497 and 673, then rose again to about 800 at iterations
642 and 775 when their two-hour limit ended them. No timing-driven run of
b4c1552 was made. The launch arbiter, which pulls the four ports together, is
the cause that remains, and the launch planner of `doc/launch_protocol.rst` is
the fix, not yet built.

## Not run

The line coverage, netlist smoke, four-state and full-length rate steps were
not run on b4c1552, and seeds 3 and 4 were not placed.
