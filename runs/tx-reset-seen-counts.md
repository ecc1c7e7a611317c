# Seen-stream counts after a tx reset

On 60091b3 a port could stay dropping after a tx reset until a sched or mem
reset. The reset clears the rings, and a FINAL entry or an end marker still in
one never leaves, so its stream stayed in the planner's seen set and in its
counts. The stream was marked at every link return and never left the marked
count again, so PORT_STATUS bit 3 stayed set and the group kept ignoring posts.

We keep the set through the reset, as the drop decisions need it, and empty
only the counts (f84bbaf). A counted bit for each stream (`counted`, 1024 x 1,
one DP16KD a port) is cleared by the bitmap sweep that follows the reset, and
the counts are held at zero until that sweep ends. Every counted leave sets its
stream's bit. A member without the bit is counted at its next leave as a join
is, and is marked if it is still dropping after that leave. A stream whose end
was lost never leaves again, so it never counts.

## Unit testbench

`UNIT_SEEDS=1 bash tb/unit/tx/run.sh` with the new case (two tx resets in a
row while stream 70's final entry waits in port 0's ring), on a copy of
60091b3's RTL and on f84bbaf:

| RTL | Result |
|---|---|
| 60091b3 | FAIL, 6 errors |
| f84bbaf | PASS on seeds 1, 2, 3, 6 and 9 |

```
2041932000 ERROR lost final: port 0 counts 4 seen and 4 marked after the tx resets
2058996000 ERROR lost final: port 0 still dropping after stream 71 rejoined
2065996000 ERROR lost final: port 0 still dropping after the final entry of stream 72
2098996000 ERROR lost final: port 0 still dropping after stream 71 rejoined at its link return
```

## Top-level scenarios

`reset_tx_lost_final_rejoins` plays the specification's example of streams A
and B (Link down and rejoin) on port 0 from 400,000 and reads PORT_STATUS at
525,000, 559,000 and 565,000. On 60091b3 both reads that expect bit 3 clear
fail, and on f84bbaf it passes with 8 departures compared.

```
bridge: ERROR at 531.070 us: read 101004: 0000002b, expected 00000000 under mask 00000008
bridge: ERROR at 571.052 us: read 101004: 0000002b, expected 00000000 under mask 00000008
```


`bash tb/top/run.sh smoke` and every scenario of `tests/cases/top` whose name
contains link, drop, stop, marker, reset, flush or review (51 cases), in three
batches side by side, on f84bbaf. Smoke and 49 cases passed.
`review_drop_equal_s` and `review_drop_spacing_slip` failed, and
`tools/known_miss.py` accepted both as their listed misses (known issue 50).
The other 62 scenarios that `all` runs passed as well, so every scenario but
the full-length `rate_*` ones ran on this change.

## Launch planner out of context

`flow/ooc.sh tx_planner flow/units/planner.f 167 OUT SEED flow/units/planner_clocks.py`
on 60091b3 and on f84bbaf, two runs side by side:

| Seed | clk_tx, 60091b3 | clk_tx, f84bbaf | clk_sched, 60091b3 | clk_sched, f84bbaf |
|---|---|---|---|---|
| 1 | 130.46 | 151.84 | 169.09 | 168.01 |
| 2 | 147.08 | 140.17 | 161.89 | 172.03 |
| 3 | 134.54 | 153.56 | 161.58 | 175.56 |

```
ERROR: Max frequency for clock    'clk_tx': 147.08 MHz (FAIL at 167.00 MHz)
ERROR: Max frequency for clock    'clk_tx': 140.17 MHz (FAIL at 167.00 MHz)
```

On 60091b3 the worst clk_tx path of seeds 2 and 3 ran through the seen counts
(`leave_q` to `marked_count`, 6.80 ns, and `leave_q` to the seen RAM's write
address, 7.43 ns). On f84bbaf no worst path touches the set. Seed 1 ends in the
head queue's `head_marker_all` registers, seed 2 in port 1's pause rebase
(`rebase_upper`, from a decision register, 1.72 ns of logic and 5.42 ns of
routing) and seed 3 in the arbiter's launch register. The seed 2 loss of 6.9
MHz is therefore on a path that the change does not touch, and the worst seed
rose from 130.46 to 140.17 MHz. 167 MHz is still missed on every seed.

The planner grew by 79 LUT4, 20 flip-flops and 4 DP16KD (10,579 LUT4, 12,766
flip-flops and 12 DP16KD). `make synth` of the whole design on f84bbaf's RTL
gives 41,505 LUT4, 8,010 CCU2C, 58,815 flip-flops and 187 DP16KD, and
`flow/ebr_plan.py`, run as a pre-place script before `tools/global_check.py`,
placed all 187 with 12 in the middle of row 82.

## Not run

No placement or route of the whole design, so no figure of the release flow
covers the change. The netlist smoke test, coverage and the four-state run were
not run.
