# LUT RAM into block RAM outside the launch planner

41cba78 packs to 75,957 of 83,640 LUT cells, and 1,410 TRELLIS_DPR16X4 of its LUT RAM take
about six cells each. 25 of the 208 block RAMs are free. We tried moving the LUT RAMs outside
the planner, the slip loop, the scheduler and the port's buffer accounting into block RAM where
the read could absorb the block RAM's extra cycle. Each change had to leave every port's
behaviour alone and keep its unit's out-of-context clock on seeds 1 and 2 no slower than on
41cba78. None of them met all of that, so the branch leaves the RTL as it was. The payload ring
of the transmit port (557d66e, on the wrapper of 7b40f7b) is the one worth taking up again.

## Commands

```
make synth pack                                                                     # each tree
bash flow/ooc.sh port_unit flow/units/port.f 167 OUT SEED flow/units/port_clocks.py  # seeds 1, 2
bash flow/ooc.sh mem_core flow/units/mem.f 178 OUT SEED flow/units/mem_clocks.py     # seeds 1, 2
bash tb/unit/common/run.sh; bash tb/unit/tx/run.sh; bash tb/unit/mem/run.sh         # seeds 1, 2, 3, 6, 9
python3 tools/known_miss.py CASE...                                                 # top level
```

The unit testbenches ran one seed at a time (`UNIT_SEEDS`) to stay within two cores.

## Candidates

A DP16KD in its 512 x 36 mode holds a memory of up to 36 bits a cell, so a cell saves most where
the memory is wide and shallow. 7b40f7b added `ebr_wide_ram` (36-bit cells, no output register,
a read enable on CEB) and a `BLOCK_RAM` option of `async_fifo`, whose read already was a
registered read with an enable. The common unit testbench compared the wrapper's behavioural
form with its cell form on the netlist simulation's DP16KD model for 20,000 cycles, and ran the
FIFO on that model under 40 one-sided resets a seed. Both passed on five seeds, and the wrapper
check failed on a copy with bit 18 wired to the wrong data pin.

| Memory | Copies | DPR16X4 | DP16KD | Outcome |
|---|---:|---:|---:|---|
| transmit port payload ring, 8 x 104 | 4 | 104 | 12 | left out, port clk_tx slower on seeds 1 and 2 |
| loader read data FIFO, 32 x 33 | 1 | 18 | 1 | left out, takes clk_host to a block RAM |
| loader command FIFO, 4 x 42 | 1 | 11 | 2 | left out, clk_host, and clk_mem slower on seed 2 |
| loader write data FIFO, 16 x 32 | 1 | 8 | 1 | left out, clk_host, and clk_mem slower on seed 2 |
| descriptor response FIFO, 16 x 48 | 1 | 11 | 2 | left out, clk_mem slower on seed 2, no saving after packing |

The payload ring is read in every cycle at the read pointer plus the decision, so its word is
out in the cycle the decision comes. A simulation check in `tx_port` fails a decision that takes
a word read in the cycle it was written. It never fired in the tx unit testbench, which also
passed with the write held back by 7, 10, 14 and 20 cycles, so that testbench never decides an
entry within 20 cycles of its load, and the check has not yet been seen to fail.

The loader FIFOs cannot take block RAM. `make pack` on 6706730 stopped in `tools/global_check.py`:

```
global_check: clk_host reaches fabric and gets no global
global_check: FAIL, 1 clocks without a global
```

A clock that reaches a block RAM may only use globals 0 to 7, which ref, tx, mem, sched and the
four receive clocks fill (Clocks and resets, "Global clock lines"). Every loader FIFO has one
port on clk_host. The out-of-context runs cannot show this, since they have no global limit.

`tools/reset_fanout.py` failed on the netlist of af3af96, with six registers of the descriptor
request link's sender named after a scheduler net that they reach through a register's clock
enable and a LUT (`scheduler.req_rd_ptr_TRELLIS_FF_Q_CE_TRELLIS_FF_CE_Q_LUT4_D_Z_TRELLIS_FF_Q`).
Such a name now counts as named behind logic, as one through a LUT already did (1132c3e). Its
new test fails on the checker of 41cba78.

## Whole design

| Tree | LUT4 | CCU2C | DPR16X4 | DP16KD | FF (synth) | LUT cells packed | FF packed |
|---|---:|---:|---:|---:|---:|---:|---:|
| 41cba78 | 45,833 | 8,929 | 1,410 | 183 | 61,077 | 75,957 | 60,839 |
| payload ring (557d66e) | 45,853 | 8,943 | 1,306 | 195 | 61,077 | 75,389 | 60,839 |
| payload ring and three loader FIFOs (af3af96) | 45,858 | 8,943 | 1,269 | 199 | 60,970 | not packed | |
| loader read data FIFO (6706730) | 45,791 | 8,939 | 1,392 | 184 | 61,044 | 75,831, global check fails | 60,806 |
| descriptor response FIFO (e8c0e51) | 45,838 | 8,952 | 1,401 | 185 | 61,047 | 75,966 | 60,809 |
| branch head | as 41cba78 | | | | | | |

The payload ring saves 568 packed LUT cells for 12 block RAMs, 47 a block RAM, where 104
DPR16X4 at six cells give 624. The descriptor response FIFO saves nine DPR16X4, and synthesis
moved LUT4 and CCU2C by more than that, so its tree packs nine cells larger.

## Out-of-context timing

Port (`port_unit`), MHz against 167:

| Tree | clk_tx seed 1 | clk_tx seed 2 | clk_rx seed 1 | clk_rx seed 2 |
|---|---:|---:|---:|---:|
| 41cba78 | 167.45 | 171.44 | 184.50 | 174.92 |
| payload ring (557d66e) | 164.20 | 165.73 | 174.40 | 178.60 |
| no logic change (7b40f7b) | 160.23 | 175.41 | 178.54 | 176.83 |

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

The payload ring's worst clk_tx paths run inside the MAC on both seeds, not through the block
RAM:

```
Info:   clk-to-q  0.40  0.40 Source transmit.mac.head_tag_TRELLIS_FF_Q_2.Q
Info:      setup  0.00  6.09 Source transmit.mac.txd_fall_high_..._TRELLIS_FF_Q.DI
Info: 1.65 ns logic, 4.43 ns routing
```

The command FIFO's block RAM was the worst clk_mem path on seed 1 of af3af96 (4.26 ns from the
clock to DOB13, then `loader.word_addr`, 5.50 ns in all). The clk_host paths of the loader FIFOs
start at the block RAM output, 7.1 to 7.3 ns against 12.5. On seed 2 every changed tree's worst
clk_mem path is `regs.turn_high` to the `high_mem` LUT RAM, 5.56 to 5.60 ns, which none of the
changes touch.

The row "no logic change" is 7b40f7b, which only moves the LUT RAM of every dual-clock FIFO into
a generate block. It moves the port's clk_tx by -7.2 and +4.0 MHz and its clk_rx by -6.0 and
+1.9 MHz, as much as the payload ring does. With two seeds, a change that keeps a unit no slower
than before cannot be told from one that only draws new placements.

## Top level

The payload ring and the three loader FIFOs (af3af96) passed `smoke`. 6706730 (loader read data
FIFO) passed 39 of 41 scenarios before the run was stopped, with the two others
(`drop_run_38_certain`, `drop_run_long_frames`) failing as listed. The payload ring alone
(557d66e) was run on every scenario but the `rate_*` ones, given below.

## Not run

No change landed, so the head's own synthesis is that of 41cba78 and nothing else was run on
it but `make lint`, `make pytest` and the common unit testbench. Not run on any tree: the unit
testbenches of rx and the rewrite, place and route, the netlist smoke run (so the 36-bit
DP16KD mode was only checked on the cell model in the unit testbench), the crossing check and the
full-length rate runs. Seeds beyond 1 and 2 were not timed.
