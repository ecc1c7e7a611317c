# Receive port out of context after the full receive side

`flow/ooc.sh rx_port flow/units/rx.f 167 OUT SEED` on seeds 1 and 2, with the
base run on commit 18be0be and the final run on commit 782612b.

The receive side gained the reset-kind lookup, the RX_CTRL clear, the sticky
RX_EVENTS bits and the 100 Mb/s SFD search. In the routed whole device the worst
receive paths were register reads from the host crossing's request register
(`host.g_domain[k].crossing.reg_req`) straight into the port's read decode, so
the port now copies the request into a plain register, decodes the address in a
second stage and sends the response from a plain register.

The first run of the new RTL lost 14 MHz against the base. On seed 1 the worst
path ran from `memory_clearing` through the pending-slot pick into `pick_valid`,
because the clear gated every slot's increment. On seed 2 it ran from the
registered request through the counter address range compare (a carry chain)
into the response, and a later run from `byte_count` through the oversized
compare into `pause_valid`. We registered the size, FCS and pause checks as
RX_DV falls, registered the decode flags and the clear start, and let a clear
pass empty the pending slots in every cycle instead of gating their inputs.
The worst path is now the counter block RAM output into `stage_value`, as in
the base.

```
Info: Max frequency for clock 'clk': 184.71 MHz (PASS at 167.00 MHz)
Info:   clk-to-q  4.10  4.10 Source counter_memory.counters.0.0.DOA14
Info: 4.28 ns logic, 1.13 ns routing
```

| Run | TRELLIS_COMB | TRELLIS_FF | DP16KD | Seed 1 | Seed 2 |
|---|---|---|---|---|---|
| base, 18be0be | 2,009 | 1,943 | 4 | 185.94 MHz | not run |
| first full receive side, f5ecbca | 2,106 | 2,042 | 4 | 172.15 MHz | 171.20 MHz |
| counter range as bit tests | not kept | not kept | 4 | 153.37 MHz | not run |
| range compare again, decode flags registered | not kept | not kept | 4 | 179.18 MHz | 159.90 MHz |
| frame checks registered at RX_DV fall | not kept | not kept | 4 | 169.03 MHz | 171.88 MHz |
| clear start registered, slots emptied by the pass, 782612b | 2,060 | 2,099 | 4 | 184.71 MHz | 181.39 MHz |

## Not checked

- The whole device was not placed and routed with this RTL, so the routed delay
  from the crossing's request register into the port's request register is not
  measured. Out of context the port's inputs are unconstrained pins.
- The rx clock at 25 MHz (100 Mb/s) is covered by the 167 MHz figure and was
  not run separately.
