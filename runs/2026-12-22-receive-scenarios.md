# Receive side at the top level

Until this run the receive side was checked only by its unit testbench. The
top-level bench compared transmitted frames alone, and its receive check read
counters 0 to 8 against a count of the PHY actions. We added a receive model
(`jcrmodel.receive`, written from the receive sections of the specification,
including the nibble-wise SFD search at 100 Mb/s and the rule that counter 9
also counts rejected frames), let the PHY models drive frames byte for byte and
log every burst, and compared every receive register the host reads with the
model. The five `rx_*` scenarios below were run with
`TB_OUT=build/tb2 bash tb/top/run.sh NAME` on commit 09f2408, alongside the 29
scenarios that were there before, which all still pass. The same 34 scenarios
were run again on the merge commit cab854e with the same results.

| Scenario | Bursts | Registers compared | Simulated, wall time | Result |
|---|---|---|---|---|
| `rx_classes_1000` | 28 (12 good, 4 CRC, 4 symbol, 3 runt, 4 oversized, 1 without SFD) | 578 | 1.0 ms, 32 s | pass |
| `rx_classes_100` | 26 (7 good, 2 CRC, 3 symbol, 5 dribble, 4 alignment, 2 runt, 2 oversized, 1 without SFD) | 578 | 2.1 ms, 49 s | fails, 5 differences |
| `rx_rules` | 24 | 578 | 0.7 ms, 29 s | pass |
| `rx_latency` | 59, 56 of them stamped | 867 | 1.8 ms, 39 s | pass |
| `rx_back_to_back` | 6,000, all stamped | 1,156 at the end, 180 while counting | 2.6 ms, 71 s | pass |

In `rx_back_to_back` each port received 1,500 frames of 64 bytes with FCS, one
every 672 ns from 200,000 to 1,207,896 ns, all four ports at once. The final
reads match the model in every counter, rule counter, bin and LAT_REJECTED, so
no count, rule hit or histogram entry was lost at line rate. Port 1 of
`rx_latency` received port 0's stamped frames 2 us after each left and put all
30 into bin 9. Port 3 received port 2's frames at 100 Mb/s through a chained
latency rule and put all 15 into bin 12.

## What failed

`rx_classes_100` shows two faults of the receive RTL on this commit.

```
  receive: RX.0.COUNTER.4 is 2, model 3
  receive: RX.0.COUNTER.5 is 4, model 3
  receive: RX.1.COUNTER.0 is 1, model 2
  receive: RX.1.COUNTER.1 is 64, model 164
  receive: RX.1.COUNTER.5 is 1, model 2
```

A 64-byte frame with a good FCS and RX_ER asserted only on its trailing half
byte counts as dribble instead of symbol. `rx_port` takes RX_ER into its symbol
flag only when a whole byte completes, so the error on the last nibble is lost.

Two frames behind a preamble of 15 nibbles (one 0x5 nibble ahead of the usual
preamble) are not counted at all, a 100-byte good frame and a 64-byte dribble
frame. `rx_port` pairs nibbles from the start of the burst, never sees a 0xD5
byte and takes the burst for a carrier event without SFD. The specification
requires the byte boundaries to follow the SFD nibble.

Both are listed in `tests/known_misses.tsv`. The receive RTL of commit
84274a2, which searches for the SFD nibble by nibble, was built with this bench
and passes all five `rx_*` scenarios, `rx_classes_100` with no difference, so
the two rows can go once that RTL is merged. On that commit `register_map`
fails (`write 400000 = 00000000: status 0, expected 3`), because RX_STATUS
gained bits that a write clears and is no longer read-only. The comparison was seen to fail on
a bad input: `scenario_check.py receive build/tb2/rx_back_to_back --change
RX.3.COUNTER.21` reports `RX.3.COUNTER.21 is 750, model 751` and exits 1.

## Not checked

No case sets the time base while stamped frames arrive, so LAT_REJECTED for a
time that is not valid in the rx domain is not reached. No counter comes near
2^32 in simulation, so the single-instant read of the two halves is checked
only with HI at zero. Bins 0 to 6 are narrower than the lag window of 12 rx
cycles either side that the check allows, and bins 16 to 31 need a latency
above 262 us, so no case uses them. RX_CTRL, the sticky RX_STATUS bits, a
rule written while a frame arrives and counters kept across a stopped receive
clock are not covered by these scenarios.
