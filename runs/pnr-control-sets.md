# Placement stalled on control sets, not on flip-flop count

Head (bb5e125, RTL of 7af6687) did not place: HeAP's first strict legalisation had not ended
after an hour (`runs/pnr-legalisation-stall.md`). We took its synthesized netlist, changed copies
of it in one way each and ran the committed nextpnr options on seed 1 (HeAP, timing weight 60,
attempt limit off, block RAM plan) to see which change lets the legaliser finish. The changed
netlists are for diagnosis only and would not work. Up to eight runs shared the machine.

## What the legaliser needs

An ECP5 logic tile has one clock and one LSR for its eight flip-flops, and a slice one clock
enable for its two. The head netlist has 58,795 flip-flops in 462 clock and LSR pairs, which
fill at least 7,721 of the 10,455 tiles when every tile is packed full.

| Netlist copy | Flip-flops placed | Pairs | HeAP iterations (legalisation included) |
|---|---|---|---|
| as synthesized | 58,557 | 462 | first not done after 55 to 80 min on earlier commits (earlier record) |
| the 2,783 flip-flops fed by block RAM bypassed | 55,774 | | 185 s, second not done after 11 min |
| those and 1,500 flip-flop-to-flip-flop stages bypassed | 54,283 | | 9 in 87 to 357 s each |
| those and 3,000 | 52,789 | | 18 in 23 to 293 s, then routing |
| 1,500 stages bypassed only | 57,066 | | first not done after 14 min |
| every LSR tied off | 58,557 | 9 | 25 in 5 to 11 s, then routing |
| asynchronous reset nets merged into one per clock | 58,557 | | 14 in 50 to 262 s |
| LSR tied off in every pair under 100 flip-flops | 58,557 | | 10 in 117 to 277 s |
| synchronous LSR tied off | 58,557 | 222 | 219 and 193 s |
| synchronous LSR tied off and asynchronous nets merged per clock | 58,557 | | 17 in 37 to 127 s |
| synchronous LSR tied off in pairs under 8 or under 32 flip-flops only | 58,557 | | first not done after 9 min |

Taking out 1,500 flip-flops did nothing, and even 3,000 fewer left iterations of five minutes,
while the same count on nine pairs placed in seconds. So the legaliser runs out of tiles of the
right pair, not out of flip-flops. Of the 462 pairs, 240 came from synchronous resets that yosys
had put on LSR (3,276 flip-flops, 174 of the pairs under 8 flip-flops), and the other 222 are the
asynchronous reset copies, the link synchronizers and the registers without reset.

## Fix

`flow/synth.sh` stops `synth_ecp5` before `map_ffs` and runs `dfflegalize` without synchronous
reset cells, so yosys builds every synchronous set and reset in LUT logic, and
`tools/control_sets.py` fails after synthesis on any flip-flop left with one (fb67806, e2b70e1).
It fails on the bb5e125 netlist with `3276 flip-flops take a synchronous set or reset on LSR from
240 signals`.

| | bb5e125 | fb67806 |
|---|---|---|
| LUT4 | 38,551 | 41,276 |
| CCU2C | 8,005 | 8,022 |
| TRELLIS_FF | 58,795 | 58,795 |
| Clock and LSR pairs | 462 | 221 |
| Fewest tiles | 7,721 | 7,577 |
| HeAP iterations 1 to 3, seed 1 | first not done | 233, 99 and 338 s |
| HeAP iterations 1 to 3, seed 2 | | 244, 281 and 393 s |

The two runs of fb67806 were stopped after three iterations to leave the machine to `make full`.
Merging the asynchronous reset copies per clock would make the legaliser three times faster
again, but the copies keep each reset net short enough for its single-cycle timing
(`runs/synth-reset-copies.md`), so they stay. Not checked here: routing, timing and the cost of
the 2,725 extra LUTs in wire.
