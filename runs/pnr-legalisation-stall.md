# Placement of head stops in HeAP's strict legalisation

Run with `flow/pnr.sh` (HeAP, timing weight 60, router1) and with single nextpnr-ecp5 0.11.1
commands of the same options, on the netlists of 3801485 and ebc5567 and on netlists of older
commits, beside other jobs on one machine. None of these placements finished, so this record
has no timing figures.

## The attempt limit

With the committed options every seed of 3801485 stopped within three minutes:

```
Info: Running main analytical placer, max placement attempts per cell = 10000.
ERROR: Unable to find legal placement for cell 'g_port[2].receive.ether_type_TRELLIS_FF_Q_8' of type 'TRELLIS_FF' after 10001 attempts
```

Seed 4 named `ether_type_TRELLIS_FF_Q_7` and seed 2 `g_port[2].receive.latency_rule.arrival_now_TRELLIS_FF_Q_57`,
both of port 2's receive side. nextpnr takes the limit as the larger of 10,000 and the square of
its cell count over the option's divisor, with the square in a 32-bit int, so at this size the
product wraps and the limit falls to its floor. On 02f15bd the wrapped value happened to be
positive (`max placement attempts per cell = 172686184`). A divisor of 1,000 or 100,000 still
gives 10,000, a timing weight change does not help, and `--placer-heap-beta 0.8` and
`--placer-heap-no-ctrl-set` fail on the same cell. A divisor of 0 takes the limit off, and
`flow/pnr.sh` now passes it (9e01ed4).

## With the limit off

The first strict legalisation then does not end:

| Netlist | Cells placed by HeAP | Options | First iteration |
|---|---|---|---|
| 02f15bd | 68,893 | committed | 393 s |
| ae15b51 (before the region links) | 69,007 | limit off | 70 s |
| 406a25b (the region links merged) | 70,938 | limit off | not done after 9 min, stopped |
| 3801485 seed 1 | 71,838 | limit off | not done after 62 min, stopped |
| ebc5567 seed 1 | 71,685 | limit off | not done after 55 min, stopped |
| ebc5567 seed 1 | 71,685 | limit off, beta 0.7 | not done after 20 min, stopped |
| ebc5567 seed 1 | 71,685 | limit off, no control-set awareness | not done after 15 min, stopped |
| 533aa5c, time-base crossings to rx without source stages | 72,471 | limit off | not done after 5 min |
| 533aa5c, every time-base crossing without source stages | | limit off | not done after 5 min, stopped |

| ebc5567 seed 1 | 71,685 | limit off, timing weight 30 | 371 s; the second not done after 95 min, stopped |
| ebc5567 seed 1 | 71,685 | limit off, timing weight 10 | 330 s; the second not done after 30 min, stopped |
| c6c5c3c seed 1 | | limit off, timing weight 30 | not done after 80 min, stopped |
| c6c5c3c seed 1 | | limit off, timing weight 30, beta 0.8 | not done after 15 min, stopped |
| c6c5c3c seed 1 | | limit off, timing weight 20 | not done after 15 min, stopped |

The static placer on ebc5567 reached `Strict legalising 72036 cells...` after 19 minutes of
spreading (overlap COMB 9.9 %, FF 2.9 %) and had not finished it 25 minutes later.

So placement stopped working with the merge of the registered region links (406a25b), which
added about 1,830 flip-flops: per-corner request slots in the memory unit, the credited
descriptor request link, the flush landing register and two source stages before each time-base
Gray crossing. Taking the source stages out again does not bring it back. Of the 57,215
flip-flops of ebc5567, 27,688 take their input from another flip-flop, 2,979 from LUT RAM and
2,783 from block RAM, so more than half have no LUT of their own to share a slice with, and the
netlist has 1,950 clock, reset and enable sets.

A run of ebc5567 with `--debug` (limit off, weight 60) logged 341,713 legalisations in its
first five minutes of strict legalisation. Of the last 200,000, the cells placed again most often
were port 2's receive side and its neighbours, which the legaliser keeps ripping up and placing
again:

```
  17963 g_time_rx[2].time_to_rx.dst_gray
  15283 g_port[2].receive.config_data
  14965 g_port[2].receive.latency_rule.held_arrival
  13988 host.g_domain[5].crossing.req_data_stage
  10195 g_port[2].receive.latency_rule.now_delayed
   8360 host.g_domain[5].crossing.resp_data_stage
   5610 host.g_domain[2].crossing.req_hold
   3165 transmit.g_link[2].port_data
   2145 memory.core.g_port[3].g_land[1].word_here
```

These are flip-flops of four clocks (receive port 2, host, tx and mem) in one part of the die,
most without a LUT of their own.

Not found yet: which cell or cluster the legaliser cannot place once the limit is off, and
whether the slices around port 2's receive side are filled by the memory unit's corner slots.
