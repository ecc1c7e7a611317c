# LUT RAM into block RAM outside the launch planner

41cba78 packs to 75,957 of 83,640 LUT cells, and its 1,410 TRELLIS_DPR16X4 of LUT RAM take about
six cells each. 25 of the 208 block RAMs are free. We tried moving LUT RAMs outside the planner,
the slip loop, the scheduler and the port's buffer accounting into block RAM where the read could
take the block RAM's cycle. A move had to leave every port's behaviour alone and keep its unit's
out-of-context clock no slower than on 41cba78 on seeds 1 and 2. None met all of that, so the
branch keeps the RTL of 41cba78 and adds only this record.

## Commands

```
make synth pack                                                                     # each tree
bash flow/ooc.sh port_unit flow/units/port.f 167 OUT SEED flow/units/port_clocks.py  # seeds 1 to 4
bash flow/ooc.sh mem_core flow/units/mem.f 178 OUT SEED flow/units/mem_clocks.py     # seeds 1, 2
bash tb/unit/common/run.sh; bash tb/unit/tx/run.sh; bash tb/unit/mem/run.sh         # seeds 1, 2, 3, 6, 9
python3 tools/known_miss.py CASE...                                                 # top level
```

The unit testbenches ran one seed at a time (`UNIT_SEEDS`) to stay within two cores.

## Candidates

A DP16KD in its 512 x 36 mode holds up to 36 bits a word, so a cell saves most where a memory is
wide and shallow. 7b40f7b added `ebr_wide_ram` (36-bit cells, no output register, a read enable
on CEB) and a `BLOCK_RAM` option of `async_fifo`, whose read was already a registered read with
an enable. The common unit testbench compared the wrapper's behavioural form with its cell form
on the netlist simulation's DP16KD model for 20,000 cycles and ran the FIFO on that model under
40 one-sided resets a seed. Both passed on five seeds, and the wrapper check failed on a copy with
bit 18 wired to the wrong data pin.

| Memory | Copies | DPR16X4 | DP16KD | Outcome |
|---|---:|---:|---:|---|
| transmit port payload ring, 8 x 104 (557d66e) | 4 | 104 | 12 | left out, port clk_tx slower on every seed timed |
| loader read data FIFO, 32 x 33 | 1 | 18 | 1 | left out, it takes clk_host to a block RAM |
| loader command FIFO, 4 x 42 | 1 | 11 | 2 | left out, clk_host, and with the read data FIFO clk_mem slower on seed 2 |
| loader write data FIFO, 16 x 32 | 1 | 8 | 1 | left out, clk_host, and with the read data FIFO clk_mem slower on seed 2 |
| descriptor response FIFO, 16 x 48 (e8c0e51) | 1 | 11 | 2 | left out, clk_mem slower on seed 2, no saving after packing |

The payload ring is read in every cycle at the read pointer plus the decision, so its word is out
in the cycle the decision comes. A simulation check in `tx_port` fails a decision that takes a
word read in the cycle it was written. It stayed silent in the tx unit testbench and in every
top-level scenario. It fired in `smoke` on a copy that writes the last loaded entry again, with
its own word, in every cycle:

```
[428764000] %Error: tx_port.sv:593: Assertion failed in tb_top.dut.transmit.g_port[2].port: tx_port: decision takes a payload word read as it was written
```

The tx unit testbench still passed with the payload write held back by 7, 10, 14 and 20 cycles,
so it never decides an entry within 20 cycles of its load.

The loader FIFOs cannot take block RAM. `make pack` on 6706730 stopped in `tools/global_check.py`:

```
global_check: clk_host reaches fabric and gets no global
global_check: FAIL, 1 clocks without a global
```

A clock that reaches a block RAM may only use globals 0 to 7, which ref, tx, mem, sched and the
four receive clocks fill (Clocks and resets, "Global clock lines"), and each loader FIFO has one
port on clk_host. Out of context nothing shows this, since those runs have no global limit.

`tools/reset_fanout.py` failed on the netlist of af3af96, on registers that did not move:

```
FAIL memory.core.desc_req_link.rst_sender: 6 of 11 reset sinks lie in other units (scheduler)
```

Six credit registers of the descriptor request link's sender were named after a scheduler net
that they reach through the clock enable of `req_rd_ptr` and a LUT
(`scheduler.req_rd_ptr_TRELLIS_FF_Q_CE_TRELLIS_FF_CE_Q_LUT4_D_Z_TRELLIS_FF_Q`), while 41cba78
names them after `desc_req_link.send`. 1132c3e taught the checker to treat a name with a second
cell type in its suffix as named behind logic, as it already treats a name through a LUT, with
a test that fails on the old checker. On 41cba78 that drops some sinks from the count of other
units (`host.bridge.rst` 90 to 65, `scheduler.local_reset.rst_out` 18 to 13,
`slip.local_reset.rst_out` 13 to 1), which makes the check less sensitive, so with no block RAM
move left the branch takes it out again. Any netlist change can draw such a name again.

## Whole design

| Tree | LUT4 | CCU2C | DPR16X4 | DP16KD | FF (synth) | LUT cells packed | FF packed |
|---|---:|---:|---:|---:|---:|---:|---:|
| 41cba78, and the branch head | 45,833 | 8,929 | 1,410 | 183 | 61,077 | 75,957 | 60,839 |
| payload ring (557d66e) | 45,853 | 8,943 | 1,306 | 195 | 61,077 | 75,389 | 60,839 |
| payload ring and three loader FIFOs (af3af96) | 45,858 | 8,943 | 1,269 | 199 | 60,970 | not packed | |
| loader read data FIFO (6706730) | 45,791 | 8,939 | 1,392 | 184 | 61,044 | 75,831, global check fails | 60,806 |
| descriptor response FIFO (e8c0e51) | 45,838 | 8,952 | 1,401 | 185 | 61,047 | 75,966 | 60,809 |

The payload ring saves 568 packed LUT cells for 12 block RAMs, 47 a block RAM, against 624 for
its 104 DPR16X4 at six cells. The descriptor response FIFO saves nine DPR16X4, synthesis moves
LUT4 and CCU2C by more than that, and its tree packs nine cells larger. The branch head has the
synthesis inputs of 41cba78 (same digest), so `make synth pack` reused that netlist, and its
reset fan-out, copy merge, synchronizer input, control set and global checks pass (the reset
fan-out check both as in 41cba78 and as changed in 1132c3e).

## Out-of-context timing

Port (`port_unit`), clk_tx in MHz against 167. "No logic change" is 7b40f7b, which only moves the
LUT RAM of every dual-clock FIFO into a generate block:

| Tree | seed 1 | seed 2 | seed 3 | seed 4 | mean |
|---|---:|---:|---:|---:|---:|
| 41cba78 | 167.45 | 171.44 | 169.35 | 170.91 | 169.79 |
| payload ring (557d66e) | 164.20 | 165.73 | 167.11 | 167.25 | 166.07 |
| no logic change (7b40f7b) | 160.23 | 175.41 | 173.13 | 150.88 | 164.91 |

clk_rx of the same runs, which none of the trees changes: 184.50, 174.92, 172.47 and 176.74 MHz
on 41cba78, 174.40, 178.60, 165.92 and 177.46 with the payload ring, 178.54, 176.83, 179.89 and
180.12 with no logic change.

The payload ring costs 2.2 to 5.7 MHz of clk_tx on each of the four seeds and misses 167 on
seeds 1 and 2, where 41cba78 meets it on all four. Its worst paths on seeds 1 and 2 run inside
the MAC, not through the block RAM, which we read as the placer spreading the port's logic
around three more EBRs:

```
Info:   clk-to-q  0.40  0.40 Source transmit.mac.head_tag_TRELLIS_FF_Q_2.Q
Info:      setup  0.00  6.09 Source transmit.mac.txd_fall_high_..._TRELLIS_FF_Q.DI
Info: 1.65 ns logic, 4.43 ns routing
```

Memory unit (`mem_core`), MHz against 178 (clk_host against 80):

| Tree | clk_mem seed 1 | clk_mem seed 2 | clk_host seed 1 | clk_host seed 2 |
|---|---:|---:|---:|---:|
| 41cba78 | 177.81 | 182.35 | 223.51 | 222.22 |
| three loader FIFOs (af3af96) | 181.92 | 179.95 | 148.17 | 144.18 |
| loader read data FIFO | 181.79 | 191.20 | 141.12 | 136.74 |
| read data and write data FIFOs | 184.30 | 178.64 | 142.94 | 148.02 |
| read data and command FIFOs | 178.95 | 179.76 | 147.65 | 134.77 |
| descriptor response FIFO (e8c0e51) | 180.18 | 179.15 | 224.06 | 205.80 |
| no logic change (7b40f7b) | 177.75 | 186.05 | 221.88 | 213.17 |

The command FIFO's block RAM was the worst clk_mem path on seed 1 of af3af96 (4.26 ns from the
clock to DOB13, then `loader.word_addr`, 5.50 ns in all). The loader FIFOs' clk_host paths start
at the block RAM output, 7.1 to 7.3 ns against 12.5. On seed 2 the worst clk_mem path of every
changed tree is `regs.turn_high` to the `high_mem` LUT RAM, 5.56 to 5.60 ns, which none of the
changes touch, while 41cba78's is 5.48 ns. Two seeds do not tell these small changes from new
placements: the tree without a logic change moves the port's clk_tx by -20.0 to +4.0 MHz.

## Top level

The payload ring alone (557d66e) passed 138 of the 142 scenarios but the `rate_*` ones, the
other four failing as listed (`drop_run_38_certain`, `drop_run_long_frames`,
`report_room_holds_peer`, `reset_tx_ring_only_stream_drops`), as on 41cba78. Two runners built
the testbench at once at first, and the two cases that met the broken build
(`link_drop_rejoin`, `arm_during_sweep`) were run again and passed. The payload ring with the
three loader FIFOs (af3af96) passed `smoke`, and 6706730 passed 39 of the first 41 scenarios
with the same two listed misses among them before that run was stopped.

## Not run

The branch head holds the RTL and tools of 41cba78. `make lint`, `make pytest` (673 passed),
`make docs` and `make synth pack` ran on it, and nothing else. The rx and rewrite unit testbenches, place and route,
the netlist smoke run (so the 36-bit DP16KD mode was only checked on the cell model in the unit
testbench), the crossing check and the full-length rate runs were run on no tree. The memory
unit was timed on seeds 1 and 2 only.
