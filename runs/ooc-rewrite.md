# Rewrite stamper and receive tag skip, size and out-of-context timing

The address and VLAN rewrite added the stamper's edit, the two profile tables
and TAG_MISMATCH to the transmit side, and the tag skip of the latency offset to
each receive port. We measured both units before the change (9b85775) and after
it (eb73979 for the transmit side, c663ae3 for the receive port, which eb73979
leaves as it is).

```
yosys: read_slang, synth_ecp5 -nowidelut -top tx_top, then -top rx_port, as flow/ooc.sh does
bash flow/ooc.sh port_unit flow/units/port.f 167 OUT SEED flow/units/port_clocks.py
bash flow/ooc.sh rx_port flow/units/rx.f 167 OUT SEED
```

## Size

| Unit | Run | LUT4 | CCU2C | TRELLIS_DPR16X4 | DP16KD | TRELLIS_FF |
|---|---|---|---|---|---|---|
| tx_top | 9b85775 | 14,928 | 3,927 | 736 | 64 | 26,068 |
| tx_top | eb73979 | 15,402 | 3,940 | 752 | 66 | 26,670 |
| rx_port | 9b85775 | 1,297 | 220 | 28 | 4 | 2,133 |
| rx_port | c663ae3 | 1,307 | 225 | 28 | 4 | 2,136 |

Counting a CCU2C as two LUT4, the transmit side grew by 500 LUT4, or 125 for
each port with its share of the profile tables and the register slave, and each
receive port by 20. The four ports' payload rings hold 16 more bits of each
entry (the low six bits of the wire length and the rewrite choice), which is 16
more LUT RAM cells, and the two profile tables take the two new block RAMs. Our
part of the change is therefore 580 LUT4, 16 LUT RAM cells and 2 block RAMs.
Alone, tx_mac went from 656 LUT4 and 71 CCU2C to 750 and 76, tx_regs from 894
and 176 to 941 and 173, and one tx_profile takes 24 LUT4 and 112 flip-flops.

Two reductions came from these figures. The TAG_MISMATCH count first had an
8-bit pending count in tx_regs like the other kinds, 107 LUT4 for the four
ports. A mismatch comes at most once a frame, so one pending bit holds it. The
padding was first the full 12-bit difference of the wire length and the data
length, and now is the difference of the low six bits, since only frames below
60 bytes are padded.

The whole design (`make synth`) went from 36,304 LUT4, 7,495 CCU2C and 181
DP16KD on 9b85775 to 36,796 LUT4, 7,535 CCU2C and 183 DP16KD, and packs with
63,670 of 83,640 TRELLIS_COMB. Its first netlist with the change failed two
checks. `tools/copy_merge.py` found the two profile tables sharing one set of
request registers:

```
copy_merge: transmit.g_profile[1].profiles.request_data: 32 flip-flops also drive transmit.g_profile[0].profiles.words
```

Those registers are now kept. `tools/reset_fanout.py` failed on the same
netlist on two reset nets whose sinks yosys had named after nets of another
unit, although the `src` attribute of every sink points at the driver's own
module (50 of 50 in `rtl/mem/mem_retire.sv` for port 2's retire reset, the same
as on 9b85775, where the names differed):

```
FAIL memory.core.g_port[2].retire.local_reset.rst_out: 35 of 50 reset sinks lie in other units (transmit[2])
FAIL transmit.planner.g_plan[1].plan.rst_post: 149 of 177 reset sinks lie in other units (transmit[2])
```

The netlist with the kept registers passes both checks, but only because the
names came out differently. The check reads units from cell names, so any
change can trip it again.

## Timing

Frequencies in MHz against 167. The transmit figure is clk_tx of port_unit,
which now holds one profile table with the partner port's claim and address on
pins. The receive figures are rx_port alone, and clk_rx of port_unit beside it.

| Run | clk_tx, seed 1 | clk_tx, seed 2 | rx_port, seed 1 | rx_port, seed 2 | port_unit clk_rx, seeds 1 and 2 |
|---|---|---|---|---|---|
| 9b85775 | 166.64 | 172.56 | 154.75 | 154.82 | 141.48, 145.43 |
| c663ae3 | 171.94 | 174.31 | 150.38 | 156.72 | 147.41, 150.38 |
| eb73979 | 175.81 | 168.29 | not run, as c663ae3 | not run, as c663ae3 | 152.44, 156.03 |

On c663ae3 the worst transmit path of seed 1 ran from the edit flags through the
constant select and the stamp priority into the queue head (5.82 ns, 1.48 logic
and 4.34 routing). eb73979 puts the tag constants into the lane select instead, and the
worst paths are then the port's own ring and payload logic that was there before:

```
eb73979 seed 1: payload_read -> unit_counts -> unit pointer adder -> read_fetch        5.69 ns
eb73979 seed 2: ring.link.side_b.seen -> load_issue -> fetch_issue (clock enable)     5.94 ns, 1.48 logic, 4.47 routing
```

The receive port misses 167 MHz before and after the change, on the same path
each time, which the tag skip does not touch. Since 1029a05 the walker presents
the frame buffer address a cycle early, so the rule control LUT RAM output goes
through the address select and the word adder straight into the block RAM
address:

```
9b85775 seed 1: rule_check.walking -> fetch_rule -> control_ram -> buffer_address (CCU2C) -> frame_low ADB
c663ae3 seed 1: match_addr -> fetch_rule -> control_ram -> buffer_address (CCU2C) -> frame_low ADB10   6.65 ns, 2.08 logic, 4.57 routing
```

## Not checked

- The whole device was not placed and routed with the change. `flow/ebr_plan.py`
  does not name the profile tables (`transmit.g_profile[0]` and `[1]`), so the
  placer places their two block RAMs.
- The receive port's 167 MHz miss is left as it was found.
- eb73979 was not run for rx_port alone, since it changes no receive file.
