# Where the cells are, and the rings read through the block RAM output register

Head (60091b3) packs to 69,334 LUT cells and 58,557 flip-flops, against 63,016 and 54,077 on
the release. We counted the cells of the synthesized netlist by unit, looked for registers that
the block RAM output register could take and for synchronous clears that no behaviour needs,
and tried the largest saving outside the launch planner. That change, the rings read through
their own DP16KD output register, is not committed, because the port got slower out of context
on seed 1 (below).

## Commands

```
make synth                                  # 60091b3, and with the change
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json build/synth/jcr_top.json \
  --lpf constr/jacinth.lpf --pre-place tools/global_check.py   # as make pack
bash flow/ooc.sh port_unit flow/units/port.f 167 OUT SEED flow/units/port_clocks.py
```

The count by unit takes the first level of each cell's name in the flattened netlist (the
second under `transmit`). A LUT is named after the net it drives, so the split of LUT4 between
units that share nets is rough by a few hundred cells. The cost of the synchronous resets comes
from a second synthesis of 60091b3 with plain `synth_ecp5`, which puts them on LSR. The two
synthesis runs also map untouched logic differently by about 100 LUT4 a unit, as the negative
entries show.

## Cells by unit (60091b3)

| Unit | LUT4 | CCU2C | LUT RAM | FF | EBR | LUT4 of the resets in logic |
|---|---|---|---|---|---|---|
| launch planner | 10,162 | 3,055 | 468 | 12,357 | 8 | 1,098 |
| scheduler | 7,418 | 1,652 | 115 | 7,924 | 80 | 410 |
| transmit ports, four | 6,539 | 1,129 | 220 | 12,298 | 56 | 422 |
| receive ports, four | 5,879 | 938 | 112 | 8,408 | 16 | 521 |
| memory | 5,524 | 518 | 358 | 7,228 | 0 | -18 |
| slip loop | 2,356 | 435 | 101 | 1,631 | 21 | 233 |
| rest of transmit (registers, profiles, time base) | 1,396 | 179 | 32 | 1,611 | 2 | -18 |
| planner-to-port link stages | 0 | 0 | 0 | 1,880 | 0 | 0 |
| time base copies to rx and sched | 584 | 0 | 0 | 2,148 | 0 | 0 |
| host | 1,023 | 60 | 4 | 2,970 | 0 | -82 |
| reset copies and the rest | 395 | 56 | 0 | 340 | 0 | 159 |
| whole design | 41,276 | 8,022 | 1,410 | 58,795 | 183 | 2,725 |

The packed LUT cells split into 41,278 of logic, 19,596 of carry, 5,640 of LUT RAM and 2,820
blocked by the LUT RAM write ports (counted by cell mode after nextpnr's packing). Each LUT RAM
cell thus costs six LUT cells, 8,460 in all, and the carries take 3,552 more than two for every
CCU2C.

## Synchronous clears

Of the 3,276 flip-flops with a synchronous set or reset, 1,192 are in `tx_plan_port` and 900
carry no source line. The rest sit mostly in `tx_mac` (300), `slip_loop` (204), `rx_port`
(184), `sched_top` (121), `rx_counters` (108), `rx_latency` (84) and `tx_regs` (64). The ones
we read are part of the behaviour: the UDP checksum accumulator that starts at zero with each
frame, the slip loop's peer scan counter, the watermark candidate that reads zero while the
time base is invalid, the counter sweep's zero during a clear and the latency rule that a wipe
clears. Each of them shows at a port or register, so we found no clear to remove outside the
planner. We did not read every line of the 900 without a source.

## Registers behind block RAM

2,779 flip-flops take their input straight from a DP16KD output.

| Registers | Flip-flops | Note |
|---|---|---|
| heap levels 4 to 10 (`sched_heap`) | 1,105 | copied on the reading stage's second cycle, where the output register would put two RAM hops in one cycle |
| ring entry, the `got` stage of each port (`tx_port`) | 824 | loads every cycle, tried below |
| stream table words (`sched_top`, `cfg_q` and `dyn_q`) | 305 | load in halves, and `dyn_rd` has other readers |
| sweep copy (`sched_top`) | 117 | |
| receive rule-check frame buffer | 128 | already behind the output register and one fabric register |
| transmit buffer data (`tx_mac`) | 128 | |
| stop times (`sched_top`) | 64 | |
| profile tables | 96 | |
| planner and other scheduler registers | 12 | |

Each receive port's counter memory also carries the collision logic that yosys adds for a read
of the word being written in the same cycle (the read port is non-transparent to both write
ports): per port 140 LUT4 and 139 flip-flops, 64 of the LUT4 a mux between the RAM output and
`stage_value`. That path, 4.26 ns out of the RAM and one LUT, is the receive clock's worst path
on seeds 1 and 4 of 60091b3 and on seed 3 of the change below. The logic can go only if such a
read never matters. A host read of a counter whose update is written in the same cycle is one
that does, so we left it.

## The rings through the output register

Each ring keeps its 206-bit entries in six DP16KD in the 512 x 36 mode, read into `rd_entry`
with no output register and copied into `got` in the next cycle. yosys does not map onto the
output register, so the change builds the cells in a new `ebr_wide_ram` wrapper when synthesis
defines `EBR_CELLS` (both ports in OUTREG, as the 36-bit mode needs), and `got` becomes the
RAM's output. The entry leaves two cycles after its index as before. The same patch drops the
reset of three data registers whose value is read only after a write: the ring's `wm_hold`
(read only with `wm_hold_valid`) and the port's `last_time` and `last_rank` (read only once
`last_seen` is set, by the entry that writes both). The DP16KD model of the netlist simulation
learned the 36-bit mode with the output register, and the tx unit run compares the wrapper's
two forms on it (19,996 cycles, 0 failed). With two output pins swapped in the cell form the
compare fails on 19,718 cycles.

| Whole design | 60091b3 | with the change |
|---|---|---|
| LUT4 | 41,276 | 41,405 |
| CCU2C | 8,022 | 8,010 |
| TRELLIS_FF | 58,795 | 57,971 |
| DP16KD | 183 | 183 |
| Clock and LSR pairs | 221 | 221 |
| Fewest tiles | 7,577 | 7,474 |
| Packed LUT cells | 69,334 | 69,423 |
| Packed flip-flops | 58,557 | 57,733 |

The flip-flops fall by exactly the 824 of the `got` stage. The LUT4 rise comes from units that
the change does not touch (the planner by 167, the scheduler by 92, the host by 64), where the
flattened netlist maps differently, while the transmit ports lose 171 LUT4 and one port alone
out of context goes from 3,116 to 3,080. So the change saves flip-flops only, and no LUT cells.

Out of context the port is slower on seed 1 in clk_tx, on both seeds in its receive clock and
on seed 2 in clk_mem. In MHz against 167, 113, 167 and 178:

| Seed | 60091b3 clk_tx | rx | sched | mem | change clk_tx | rx | sched | mem |
|---|---|---|---|---|---|---|---|---|
| 1 | 178.57 | 181.49 | 176.06 | 358.29 | 173.13 | 178.13 | 185.01 | 402.09 |
| 2 | 151.75 | 173.97 | 143.49 | 389.11 | 168.86 | 167.98 | 179.34 | 385.36 |
| 3 | 169.12 | 178.32 | 174.46 | 389.11 | 172.38 | 179.86 | 193.01 | 397.46 |
| 4 | 168.18 | 184.40 | 180.34 | 373.97 | 171.44 | 170.44 | 177.43 | 417.89 |

The output register alone, without the three resets dropped, gave clk_tx 166.86, 173.25,
171.47 and 172.44 on seeds 1 to 4 and the receive clock 179.63, 181.98, 168.52 and 178.25.

```
60091b3 seed 1:  Info: Max frequency for clock    'clk_tx': 178.57 MHz (PASS at 167.00 MHz)
change seed 1:   Info: Max frequency for clock    'clk_tx': 173.13 MHz (PASS at 167.00 MHz)
60091b3 seed 2:  ERROR: Max frequency for clock    'clk_tx': 151.75 MHz (FAIL at 167.00 MHz)
change seed 2:   Info: Max frequency for clock    'clk_tx': 168.86 MHz (PASS at 167.00 MHz)
```

With the change every clock meets its target on all four seeds, where 60091b3 misses clk_tx on
seed 2, and the worst clk_tx seed rises from 151.75 to 168.86 MHz. No worst path of a changed
run starts at the ring's output. The transmit side's worst paths run through the MAC's byte
select, the line request sizing or, on seed 1 of the output register alone, from the ring
pointers through `load_issue` and `fetch_issue` to the fetch pointer's enable (1.48 ns logic,
4.52 ns routing). The receive clock's worst paths lie in logic that the change leaves alone on
every run: the rule check into the counter queue, the counter memory's block RAM output (4.26 ns
clock to output) into `stage_value`, the latency rule and the register response. We read the
drop in the receive clock as placement spread, but the rule for this work is that a unit may
not get slower on seed 1 or 2, and the port does, so the change stays out.

## Checked and not checked

With the change these passed: `make lint`, `make docs`, `pytest`, the tx unit run (five seeds
and the wrapper compare), the rx unit run (seeds 1 and 2, with its own wrapper compare on the
changed model), `make synth` with its netlist checks, the pack, `flow/fourstate.sh` (0 unknown
pin values, on the behavioural form of the wrapper) and the scenarios smoke, reset_tx,
reset_sched, reset_rx, reset_mem, link_drop_rejoin, link_drop_during_pause,
review_ring_full_after_tx_reset, reset_sched_stale_pointer, review_sched_flush_lead,
review_mem_flush_lead and reset_tx_ack_before_pointer. The smoke scenario on the synthesized
netlist (`flow/netlist_sim.sh`), which runs the ring cells on the changed DP16KD model, passed
with 119 departures frame for frame and 0 mismatches.
Not run: the whole-device place and route, the routed crossing check and the other unit runs.
