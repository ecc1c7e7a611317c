# First whole-device placement: the design does not fit

The first whole-design netlists were placed on the LFE5U-85F (CABGA381, speed 8)
with the committed pin plan and every clock at its real frequency, no
allow-fail or allow-unconstrained option. None of the runs reached routing, so
there is no clock figure yet.

| Run | Netlist | TRELLIS_COMB | Placer | Result |
|---|---|---|---|---|
| 1 | 54,451 LUT4, 8,955 CCU2C, 153 EBR, 6 MULT18 (without the match rules and histogram) | about 80,000 | static, seed 1 | strict legaliser still running after 30 minutes, stopped |
| 2 | same | 79,779 / 83,640 (95 %) | heap (default), seed 1 | no legal placement for a heap-level memory register after 10,001 attempts |
| 3 | whole receive side, synth_ecp5 -abc9 | 83,176 / 83,640 (99 %) | heap, --placer-heap-beta 0.99 | no legal placement |
| 4 | same as 3 | 99 % | sa | initial placement stalled at 107,000 of 144,927 cells, stopped |

```
Info:           TRELLIS_FF:   58455/  83640    69%
Info:         TRELLIS_COMB:   79779/  83640    95%
Info:           DP16KD:         153/    208    73%
ERROR: Unable to find legal placement for cell 'scheduler.u_heap.g_level[10].mem_left.0.3_DIA7_TRELLIS_FF_Q'
       of type 'TRELLIS_FF' after 10001 attempts, check constraints and utilisation.
```

## Cause

The logic is about 60 % above the 50,300 LUTs of the unit estimates. Per unit,
from out-of-context synthesis (LUT4 + 2 x CCU2C, LUT RAM not counted):

| Unit | Estimate | Synthesized |
|---|---|---|
| Heap scheduler, rate scaling | 5,500 with the slip loop | 17,300 |
| Slip-correction loop | (in the line above) | 5,100 |
| Transmit side of four ports (rings, refill, buffers, stampers, MACs, arbiter, time base) | 4 x (MAC share) + 10,000 + 4,800 | 28,200 |
| Receive side of four ports | 16,000 and the MAC share | 16,400 |
| SDRAM controllers and arbiter | 3,000 | 7,000 |
| Host bridge, register bus, loader | 3,000 | 1,300 |

The heap's ten stages of 74-bit compare-and-swap logic (about 14,000) and the
transmit side's 64-bit time compares in the launch arbiter and launch registers
(about 9,000 together) are the largest contributors.

## Fix

Placement settings cannot fix a device that is 95 to 99 % full, and the design
is not cut to fit. The next step is the same function with less logic: the heap
compares spread over the four cycles each stage already has, narrower time
compares in the arbiter, and counters kept in block RAM on the transmit side
as the receive side already does. The placement is rerun after those changes.
Not run: routing, timing, hold, crossings and bitstream of the whole design.
