# Synthesis: local copies of the domain resets

A placement of 2ab0bc6 showed every domain reset as one net from one flip-flop
to every register of its domain, spread over the whole die. Yosys had merged
every register that copies a reset in the same clock (the reset synchronizers'
outputs, the crossings' reset registers, each port's flush register), because
keep on a wire does not stop `opt_merge` from merging the cells that drive it.
nextpnr times an asynchronous reset as a single-cycle path, and such a net is
10 to 15 ns long against 8 ns.

We now pass each raw reset down the hierarchy and take a two-register copy of
it in every unit (`reset_copy`, listed in `doc/clocks_resets.rst`,
"Distribution"), and `flow/synth.sh` marks every flip-flop that drives a kept
wire as kept itself (900 cells before the ring stages below, 1,012 after).
`tools/reset_fanout.py` reads the netlist and fails on a reset net above 1,200
flip-flops or one whose driver lies in another unit than most of its sinks.

The same scan found the write stages of the four rings merged into one set,
because the scheduler sends every ring the same entry bus, so each ring's
stages are kept too. That costs about 1,500 flip-flops.

## Commands

`bash flow/synth.sh build/synth` and `python3 tools/reset_fanout.py
build/synth/jcr_top.json`, on 2ab0bc6 and on the resets branch (f8cc89e, whose
synthesized RTL the later commits of the branch leave unchanged).

```
2ab0bc6:
  3369       3350  host.g_domain[0].crossing.link.rst_b
  2189       1276  gigabit_to_sched.rst
  1523         61  host.g_domain[2].crossing.link.rst_b
FAIL transmit.g_port[3].port.flush_seen: 408 of 544 reset sinks lie in other units (transmit[1], transmit[2], transmit[3])
reset_fanout: FAIL

f8cc89e:
   621        275  host.bridge.rst
   602         19  scheduler.local_reset.rst_out
   568          0  transmit.regs.local_reset.rst_out
reset_fanout: pass
```

## Figures

| | 2ab0bc6 | f8cc89e |
|---|---|---|
| LUT4 | 35,772 | 35,758 |
| TRELLIS_FF | 50,718 | 52,669 |
| Largest reset net (flip-flops) | 3,369 (tx) | 621 (host) |
| Largest tx, sched, mem reset net | 3,369, 2,189, 1,523 | 568, 602, 383 |
| Reset copies (tx, time base, sched, mem, each rx) | none | 26, 13, 16, 22, 7 |

## Not checked

No placement or route of the new netlist has been made, so the routed delay of
the copies' own inputs, which still reach every copy of a domain from one
`reset_sync` in one cycle, is not known. The host reset (621 flip-flops, the
bridge region) was left as it was.
