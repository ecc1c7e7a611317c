# Launch-order models and the slip loop

## Murphi models

`make -C formal/murphi model` with rumur v2025.02.02, two threads, stuttering
deadlock check off (progress is checked by the liveness properties):

```
launch_messages:  2250217 states, 11577585 rules fired in 68s.   no error
slip_pipeline:    3471296 states,  5351183 rules fired in 41s.   no error
```

The first run of the message model had passed 28 million states when it was
stopped at five minutes. The mark crossing had a sender register, a two-deep
FIFO, a waiting register and the applied value, and posts were modelled too.
We merged the sender register and the FIFO into one register that the newest
mark overwrites, left posts to the pipeline model, and let each run carry one
event (pause, link drop, sched reset or tx reset) instead of all four. That
brought it to 2.25 million states.

With the block rule as first written, the message model failed on group order
after eleven rule firings. A candidate port with only its head visible offers its
watermark as the block key, and a stale watermark then holds the peer back
while the candidate leaves. The two one-sided reset races came out of the
handshake as first modelled, with the acknowledge sent in the same step as the
clear and the pointers cleared at the assertion of a reset. The decided
protocol in doc/launch_protocol.rst passes.

`make -C formal/murphi planted` flips one constant per run and expects an
error trace from each (run here with one thread):

| Run | Change | Normal run | Planted run |
|---|---|---|---|
| launch_messages-plant-mark-early | watermark applied before its index | no error | 14,217 states, frame leaves before a group peer with a smaller or equal key |
| launch_messages-mark-beyond-visible | block rule as first written | no error | 54,751 states, same message |
| launch_messages-pointer-clear-at-release | pointers cleared at reset assertion | no error | 18,885 states, tx reads a ring slot that holds no committed entry |
| launch_messages-ack-after-pointers | acknowledge sent with the clear | no error | 67,619 states, same message |
| slip_pipeline-plant-post-off-by-one | post matched one index early | no error | 476,539 states, posted time is later than the launch |

The pipeline model did not catch a planted peer bound taken from peer frames
with a larger key. At three frames per port with s below 8, no post of such a
frame reaches its peer before the peer's launch. With the engine at 9 cycles a
post, it did not catch the off-by-one post either, because every post then
arrived after its frame had left. We shortened the engine to 3 cycles and
lengthened the frames to 5 and 7 cycles.

## slip_loop

Unit testbench, `tb/unit/slip/run.sh` (Verilator 5.046), post counts
cumulative:

```
single_port_exact: 60 frames, 60 posts, pass
one_group: 320 frames, 380 posts, pass
one_group_pauses: 320 frames, 700 posts, pass
two_groups_mixed_speed: 160 frames, 860 posts, pass
slow_single_exact: 30 frames, 890 posts, pass
posts_held: 240 frames, 1088 posts, pass
after_ring_clear: 160 frames, 1248 posts, pass
registers: pass
tb_slip_loop: 1841 checks, 1248 posts, 0 errors
```

On copies of the RTL with planted bugs, the gap counted twice in the span
failed on the first back-to-back pair (`port 0 entry 1 posted 2784 after its
launch 2688`), and a report that does not pop an unposted entry failed in
posts_held (`port 0 entry 1 posted 8640 after its launch 2840`). A peer compare
made `<=` instead of `<` still passed.

Out-of-context timing, `flow/ooc.sh slip_loop flow/units/slip.f 113`, seed 1.
Each row is one fix on top of the row above.

| Version | LUT4 | FF | EBR | Max frequency |
|---|---|---|---|---|
| entry FIFOs in LUT RAM | 14,910 | 4,289 | 1 | placement stopped |
| FIFO read register next to the memory, peers compared in place | 4,949 | 4,764 | 13 | 64.65 MHz |
| EBR output registered, balanced nibble sum | 5,061 | 4,757 | 13 | 64.71 MHz |
| residue mod 5 as a table instead of `%` | 5,192 | 5,104 | 13 | 76.58 MHz |
| report span from the registered entry | not kept | not kept | 13 | 96.56 MHz |
| post choice registered | not kept | not kept | 13 | 103.43 MHz |
| previous bound picked in IDLE, entry registered for the post | 5,151 | 5,264 | 13 | 95.96 MHz |
| report operands picked a cycle ahead | 5,125 | 5,488 | 13 | 111.72 MHz |
| pop of an unposted entry decided a cycle ahead | 5,124 | 5,489 | 13 | 111.06 MHz |

Yosys kept the 512-entry FIFOs in LUT RAM until the read register sat next to
the memory inside the generate block. The `%` by 5 on the 8-bit nibble sum
became a divider, six carry chains in series. After that the critical paths
were port selections in front of a 64-bit add or compare, or in front of a
FIFO pointer enable, and each was cut by selecting the operand one cycle
earlier, in a cycle where the tables cannot change.

The last run ends at 111.06 MHz against 113 MHz (8.85 ns), which is 1.7%
short. Its critical path (9.0 ns) runs from the latched report's port through
the 4:1 selection of the span into `rep_span`. It is the only run on seed 1 of
the final RTL, and no other seed was tried. The unit is 5,124 LUT4 and 13 EBR
on its own, against 5,500 LUTs planned for the whole scheduler unit.

## Not checked

- The OOC figure misses the 113 MHz target by 1.7%, and only seed 1 was run.
- The pipeline model has no link drop, so decision 9 of doc/launch_protocol.rst
  (posts after a dropped entry) is unchecked, and the unit testbench drops no
  entries either.
- The two reset counterexamples need synchronizer skew, which Verilator does
  not model. Their testbench scenarios are described, not written.
- The testbench stimulus is fixed per build, because `$urandom` ignored the
  seed we passed, so every run repeats the same sequence.
- Nothing here ran the slip loop in the top level, whose instance does not yet
  connect `ring_clear`, `wm_valid` or `wm_value`.
