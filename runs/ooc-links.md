# Out-of-context timing of the registered links

The ring, register bus and memory return links of `doc/floorplan.rst` (links
between regions) were timed out of context with `flow/ooc.sh` (static placer)
while they were built, and three of those runs changed the RTL.

## Runs that changed the design

The first `mem_core` run (`flow/ooc.sh mem_core flow/units/mem.f 178 ... 1
flow/units/mem_clocks.py`) missed clk_tx as well as clk_mem. Its clk_tx path
ran from the line request FIFO's link through `push` into the carry chain of
`wr_ptr + push` and on into the Gray register of the new pointer crossing.
The factored `async_fifo` had moved the strobe from the clock enable into the
adder. We now add one to the pointer and select the result with the strobe
(commit 00467bf), and the same was done in `tx_ring`.

```
ERROR: Max frequency for clock    'clk_tx': 163.08 MHz (FAIL at 167.00 MHz)
Info:      logic  0.35  4.90 Source g_line_fifo[3].line_fifo.write_pointer.from_gray_TRELLIS_FF_Q_DI_LUT4_Z_2_D_CCU2C_S0_CIN_CCU2C_COUT_CIN_CCU2C_COUT$CCU2_COMB0.FCO
```

The eight landing FIFOs were first declared as one two-dimensional array.
yosys kept them in flip-flops (10,685 against 3,542 for the unit before the
links). Each FIFO is now a memory of its own and maps to LUT RAM (commit
341514e).

The next run was limited by the memory counters. `mem_regs` took a counter
read from the adder output (`low_sum`) through the response multiplexer into
`reg_resp`. Reads now answer one cycle later from registered sums (commit 5b49e83), and
the controller's own choice of its next command is the worst path again.

```
ERROR: Max frequency for clock   'clk_mem': 172.68 MHz (FAIL at 178.03 MHz)
Info:   clk-to-q  0.40  0.40 Source regs.turn_low_TRELLIS_FF_Q_2.Q
```

## Figures

clk_mem of `mem_core` in MHz against the 178 MHz margin target. Both columns
ran the same script with the same seeds. The main column is commit 0ced846.

| Seed | main | links |
|---|---|---|
| 1 | 182.15 | 166.58 |
| 2 | 166.92 | 160.18 |
| 3 | 182.35 | 180.21 |

On every links run the worst clk_mem path lies inside one channel's
controller (`hit_next`, `queue_pop`, `issue_write`, seven LUT levels), as on
seed 2 of main. None of the new links is on it. The links add 615 flip-flops
and 104 LUT RAMs to `mem_core` (4,157 and 327 against 3,542 and 223).

The other units, against the figures that the README gives for older trees
(ede3bd9 for the scheduler and the transmit side).

| Unit | Clock | Target | Before | links, seed 1 | links, seed 2 |
|---|---|---|---|---|---|
| `sched_top` | clk_sched | 113 | 122.5, 126.4 | 132.01 | 124.16 |
| `host_top` | clk_host | 80 | 142 | 146.97 | 147.30 |
| `tx_top` | clk_tx | 167 | 127.8, 135.4 | 114.16 | 124.83 |
| `tx_top` | clk_sched | 113 | | 140.71 | 156.72 |

The scheduler's worst path on seed 1 runs from `ev_stream` through the
top-pending compare and the pop choice into `pop_hot`, inside the scheduler.
The ring link into the pop choice is gone from it. The worst clk_tx path of
`tx_top` on seed 1 is the launch arbiter's loop through port 0's rejoin logic
and port 2's head, which the links do not touch. Main at 0ced846 gives 126.61
(clk_tx) and 141.34 (clk_sched) on seed 1 with the same script, so the spread
between seeds is as large as the difference. The ring links add about 2,000
sched flip-flops to the transmit side (two stages of entry, watermark and
epoch for each port). The middle stage could be shared by the two ports of a
side, since all four ports get the same entry and watermark.

## Not run

The slip loop was not timed again, since it did not change, and no
whole-device placement was made with the links. Whole-design synthesis and
packing passed (41,385 flip-flops, 58,870 LUT cells, 181 EBR after packing,
with main merged at 0ced846).
