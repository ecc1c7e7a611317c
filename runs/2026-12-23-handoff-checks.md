# Hand-off documents checked against f3cbefe

We checked the pin plan, the clock and reset plan, the floorplan and the budgets
against the design of commit f3cbefe, whose RTL is that of cebe7bc. Its netlist
(`bash flow/synth.sh build/synth`) has the same digest as that of 39b7b39. No
whole-device run was placed or routed for this record.

## Commands

- `python3 tools/reset_fanout.py build/synth/jcr_top.json`, and the first stage
  of every `reset_copy` in the netlist traced back to its reset.
- `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json build/synth/jcr_top.json
  --lpf constr/jacinth.lpf --pre-place P`, once with a script P that runs
  `flow/ebr_plan.py` and then `tools/global_check.py`, and once with one that
  runs `flow/floorplan.py` and stops. Both stop before placement.
- The netlist steps of `tools/crossings.py` (`find_crossings`, `assign_rows`,
  `ram_rows`) on the netlist with an empty report, to match every crossing to a
  row of the table. This checks coverage only, no delay.
- `tools/crossings.py` on the routed report of b4c1552 seed 2 (the eighth
  placement) with that commit's netlist and RTL and the new table.
- `TB_OUT=build/tb bash tb/top/run.sh smoke`, then the four short rate runs of
  `doc/budgets.rst` side by side on that build.

## What was out of date

The crossing table gave the time-valid synchronizer three stages and the
register request tag three, where `sync_bits` has two in both, and it gave the
retired-line count and the link state an `xdom_link` that neither has. The ring
clear level (tx or mem in reset, into sched) rode in the flush row unnamed, and
the MDIO read data synchronizer had no row. `tools/crossings.py` did not see
that crossing, because it followed a bidirectional pad's output back to the
pad's own drivers in the host domain. It now takes the pad's output as a pin:

```
1381 endpoints, 357 dual-clock RAMs, 29 rows, 2 problems
PROBLEM crossing pins -> host at host.globals.mdio_unit.sync_in.stage_TRELLIS_FF_Q_2.DI (sync_bits.stage in host.globals.mdio_unit.sync_in) is covered by no table row
```

With the row added the same check gives:

```
1381 endpoints, 357 dual-clock RAMs, 30 rows, 0 problems
```

On the routed b4c1552 seed 2 the new table and tool give the old result plus
the MDIO row:

```
| pins -> host: MDIO read data | host.globals.mdio_unit.sync_in | level | host | 2 | 4.21 |  | 16.70 | pass |
crossings: 1381 endpoints and 357 dual-clock RAMs in 219 groups, 218 pass, 1 fail, 30 table rows, 2 problems
FAIL mem -> tx: frame data, per port: write side of transmit.g_port[1].port.buffer.words.0.7 arrives after 7.92 ns, bound 7.50 ns
```

The one failing group is the frame data write side of port 1, as in the eighth
placement.

The reset plan counted 26 copies of `rst_tx`, and the netlist has 30, because
each planner port takes a second copy for its end-time clear. The host reset
reaches 621 registers, 116 of them on the host side of the loader FIFOs in
`mem_core`, not only in the bridge region.

The floorplan described two memory corners, a top-centre scheduler region and a
single Gray register of the time base at the centre. `flow/floorplan.py` has one
memory band along the top, a scheduler band across the die and a Gray register
in each of the five `gray_count_sync` instances, held with its destination. The
EBR rows had moved (the slip histogram to row 46, the planner's 8 EBRs into row
82) and each transmit port has 14 EBRs, not 16:

```
ebr_plan: row 22 right: 46 EBRs from X120/Y22/EBR3 to X17/Y22/EBR2
ebr_plan: row 46 middle: 35 EBRs from X22/Y46/EBR0 to X100/Y46/EBR2
ebr_plan: row 70 left: 14 EBRs from X4/Y70/EBR0 to X33/Y70/EBR1
ebr_plan: row 82 middle: 8 EBRs from X53/Y82/EBR2 to X71/Y82/EBR1
ebr_plan: 181 of 181 EBRs planned, 0 left to the placer
floorplan: launch        17865 LUT cells in  19872 slots (90 %)
global_check: pass, 10 clocks on globals
```

The budgets gave no figure for how the design makes the SDRAM clock shift. It
now derives the margins of the built 2.25 ns PLL lag with the assumed 4 ns pin
delay, and a test reads the lag from the PLL's phase settings.

## Rate runs

Every run matched the model frame for frame with no order violation. Per
channel A and B:

| Run | Read MB/s, 18be0be | Read MB/s, f3cbefe | ACTIVATEs M/s, 18be0be | ACTIVATEs M/s, f3cbefe |
|---|---|---|---|---|
| `rate_64_4port` | 238.0, 238.1 | 238.0, 238.1 | 5.952, 5.961 | 5.953, 5.959 |
| `rate_68_4port` | 227.4, 227.1 | 227.4, 227.1 | 5.691, 5.689 | 5.697, 5.683 |
| `rate_69_4port` | 269.9, 269.4 | 269.9, 269.3 | 7.597, 7.565 | 7.568, 7.550 |
| `rate_69_4port_one_bank` | 269.7, 269.6 | 269.7, 269.6 | 7.456, 7.459 | 7.421, 7.404 |

```
compared 11392 observed with 11392 expected departures, 0 mismatches, 0 order violations
rates:       A      269.7         0.0         7.421      123104            0      13551
tb: rate_69_4port_one_bank passed in 107 s
```

## Memory unit test

`TB_OUT=build/unit/mem UNIT_SEEDS=1 bash tb/unit/mem/run.sh` passed. Its
efficiency lines give the loss per request that the memory budget charges. With
10 words a request at 65 bytes and 16 at 1,514 bytes, the spread layout loses
0.5 and 1.3 cycles a request and the one-bank layout 5.8 and 6.3, where the
budget had quoted 2.2 to 3.1 for the spread layout from an earlier run. The
budget keeps its charge of 3 cycles.

```
efficiency of 65-byte frames, conflict layout: channel A 0.633, channel B 0.633, both 0.633 (24000 words in 18967 cycles), errors 0
efficiency of 1514-byte frames, conflict layout: channel A 0.717, channel B 0.717, both 0.717 (30400 words in 21203 cycles), errors 0
efficiency of 65-byte frames, spread layout: channel A 0.951, channel B 0.947, both 0.949 (24000 words in 12644 cycles), errors 0
efficiency of 1514-byte frames, spread layout: channel A 0.925, channel B 0.925, both 0.925 (30400 words in 16426 cycles), errors 0
PASS tb_mem
```

## Not checked

No routed run of the planner design exists, so no crossing delay, reset route,
I/O delay or PLL placement of a routed planner design was read. The structural
crossing check does not replace the routed one. The quarter second,
`rate_aligned_sets` and `rate_1024_streams_one_port` were not run.
