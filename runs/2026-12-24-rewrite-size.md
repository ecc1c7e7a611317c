# Size of the rewrite, and head placed with the receive buffer fix

## Size of the rewrite

`flow/unit_size.sh` synthesized tx_top, sched_top, slip_loop and rx_port alone
(`synth_ecp5 -nowidelut`, as `flow/ooc.sh` does), and `tools/unit_size.py`
compared the counts. LUT positions count a LUT4 as one, a carry cell as two and
a 16x4 LUT RAM as four.

The change has two parts. The ring entry took its wire length and rewrite
choice in 9b85775 (1029a05 to 9b85775), and the scheduler, stamper, profile
tables and receive tag skip came with the branches merged later (9c8b937 to
the same branches merged alone, without the region links of 406a25b).

| Unit | Ring entry fields | Scheduler, stamper, tables, tag skip |
|---|---|---|
| tx_top | -73 | +496 (2 block RAMs, 16 LUT RAMs) |
| sched_top | +22 | +163 |
| slip_loop | +5 | -52 |
| rx_port, each of four | 0 | -7 |
| whole change | -46 | +579 |

The change takes 533 LUT positions and 2 block RAMs against the tenth of the
transmit unit, 1,000 LUTs and about 3.2 block RAMs. It adds 235 + 750 + 3 x 4
flip-flops, mostly the wider ring entry in the transmit links and the edit state
of the four MACs. The whole design on 20006b0 synthesizes to 37,025 LUT4 and
57,337 flip-flops with 183 block RAMs, and packs to 64,049 LUT cells (76 %) and
57,099 flip-flops.

Out of context, rx_port on 20006b0 reaches 174.37 and 178.13 MHz on seeds 1 and
2 against 167. The scheduler and one port's transmit side are in
`runs/ooc-sched-rewrite.md` and `runs/ooc-rewrite.md`.

## Head placed with the receive buffer fix (02f15bd)

Before the rewrite was merged, the netlist of 02f15bd (the rule-check frame
buffer read through two fabric registers, addresses a cycle early) was placed
and routed on seeds 1 and 4 with `flow/pnr.sh`, beside eight other jobs.

| Clock (MHz) | Target | Seed 1 | Seed 4 |
|---|---|---|---|
| clk_tx | 125 | 135.30 | 131.53 |
| clk_mem | 133.33 | 120.21 | 153.37 |
| clk_sched | 85.01 | 97.01 | 101.92 |
| clk_rx[0] to [2] | 125 | 140.77 to 154.08 | 139.28 to 155.30 |
| clk_rx[3] (port 0) | 125 | 123.85 | 132.07 |
| clk_host | 60 | 123.92 | 130.96 |

Both routed with no hold violation. Seed 4 meets every clock, and port 0's
receive clock rose from 122.17 on ffecef5 to 132.07. Seed 1 misses clk_mem on a
path inside channel 1's controller (8.32 ns) and port 0's receive clock on the
frame buffer again: 4.26 ns from the block RAM output and 3.81 ns of route to the
first of the two registers, which the placer put far from the RAM. Two fabric
registers do not keep the first one beside the block RAM, so the block RAM's own
output register remains the fix to try.

No placement of 20006b0, with the rewrite and the region links, was made, and
no placement picture was drawn from these runs.
