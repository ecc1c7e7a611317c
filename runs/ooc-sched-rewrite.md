# Scheduler and slip loop out of context with the rewrite at the pop

`flow/ooc.sh sched_top flow/units/sched.f 113 OUT SEED` and `flow/ooc.sh slip_loop
flow/units/slip.f 113 OUT SEED` on seeds 1 and 2. The base is 9b85775, which
fills the ring entry's wire length with the rule for no rewrite. The scheduler
was run on each of its three pop designs (c122f3c, 03e7f2e and 7481545). The slip
loop is the same from c122f3c on. The unit statistics are yosys `stat` of the
out-of-context synthesis.

## Cause

The descriptors are read into the block RAM output registers, which have 4.26 ns
from clock to output, and the ring entry is loaded from them through a select.
On the base the worst path of both seeds already ran that way, from a descriptor
bit through the pad-to-60 test into the set and reset inputs of `ring_entry`
(7.89 and 8.46 ns).

The first form of the rewrite (c122f3c) registered W and the moved offsets in the
third cycle of the slot, but it formed them straight from the block RAM output.
The tag rule, the choice of d and the offset adders then lay in series behind the
4.26 ns, and seed 2 missed the target by a wide margin:

```
ERROR: Max frequency for clock 'clk': 94.72 MHz (FAIL at 113.00 MHz)
Info:   clk-to-q  4.26  4.26 Source desc1_mem.0.1.DOB13
Info:    routing  0.99  5.25 Net desc1_q[31] (40,46) -> (42,47)
Info: 5.70 ns logic, 4.85 ns routing
```

Seed 1 of c122f3c was stopped while routing once the seed 2 result was in.

## Changes

- 03e7f2e registers only the stored frame's terms and one sum per length and
  offset in the third cycle. The sum is +4 with mode set and -4 with mode strip,
  since an insert needs set and a removal needs strip. The rule is decided from
  those registers in the fourth cycle, as the entry loads. The worst path was
  then the block RAM output through the select and three LUTs into the tagged
  term (119.55 and 114.97 MHz).
- 7481545 registers the terms of both descriptors (length at least 16, tagged,
  below 56, 60 and 64) from their own block RAM outputs in the second cycle, when
  the descriptors are already valid, and picks the current one's in the third.
  The length sum moves to the fourth cycle, where it starts from a register.

The worst path of 7481545 is now a descriptor output into one of the term
registers, with no select in between (7.58 ns on both seeds):

```
Info: Max frequency for clock 'clk': 131.80 MHz (PASS at 113.00 MHz)
Info: Max frequency for clock 'clk': 132.03 MHz (PASS at 113.00 MHz)
Info:   clk-to-q  4.26  4.26 Source desc0_mem.0.1.DOB15
Info:    routing  0.99  5.26 Net desc0_q[33] (64,22) -> (64,23)
```

## Figures

| Unit and commit | LUT4 | CCU2C | TRELLIS_FF | DP16KD | Seed 1 | Seed 2 |
|---|---|---|---|---|---|---|
| `sched_top` 9b85775 | 6,867 | 1,598 | 7,766 | 80 | 126.79 | 118.26 |
| `sched_top` c122f3c | 6,930 | 1,634 | 7,847 | 80 | stopped | 94.72 |
| `sched_top` 03e7f2e | 6,926 | 1,614 | 7,864 | 80 | 119.55 | 114.97 |
| `sched_top` 7481545 | 6,998 | 1,614 | 7,868 | 80 | 131.80 | 132.03 |
| `slip_loop` 9b85775 | 2,211 | 475 | 1,683 | 21 | 124.66 | 127.02 |
| `slip_loop` c122f3c | 2,159 | 475 | 1,684 | 21 | 126.81 | 131.77 |

Figures are clk in MHz after routing, against the 113 MHz margin target for
clk_sched (85.01 MHz). `sched_top` keeps its 80 block RAMs, as the stream
profile takes 7 spare bits of the configuration word and the VLAN mode 2 spare
bits of the state word. The scheduler gains 131 LUT4s and 102 flip-flops. The
slip loop loses 52 LUT4s, because it now copies W from the ring entry instead of
working out the padded length itself.

## Not run

Seed 3 was not run on any commit, and seed 1 of c122f3c was not finished. No
whole-device run was made with these changes, so the routed figures of
clk_sched on the device are unchanged from the last whole-device record.
