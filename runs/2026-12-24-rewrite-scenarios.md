# Rewrite scenarios on the merged rewrite

We ran the fifteen top-level scenarios of the address and VLAN rewrite, and the
full-length `rate_64_4port_tag`, on 6ba1902. That commit merges the image
builder and model, the scheduler's pop rule and the stamper with the receive tag
skip. Each case ran alone with `TB_OUT=build/tb tb/top/run.sh NAME`, four at a
time.

Fourteen cases pass frame for frame, bytes on the wire included, with the
group order, the counters (TAG_MISMATCH and BYTES_SENT among them), the launch
checks each case names and, for `rewrite_latency_tags`, the receive check.
`rewrite_short_frame_profile` fails.

## The miss

Frames shorter than 12 bytes whose profile replaces both addresses leave with
other bytes than the model's. The model places the destination and source in
bytes 0 to 11 as sent, over the padding, as the specification's "Address and
VLAN rewrite" says on this commit. The stamper replaces only stored bytes and
leaves the padding zero, which is what its own branch had written into the same
paragraph. The merge kept the model's sentence, so the RTL is the side that
differs. One of the two rules has to be chosen in the specification, and the
model or the stamper changed to match. Frames of 12 bytes and more agree.

```
0 1 0 1 model 023333333303023333333313000000000000 design 020000000000000000000000000000000000
0 1 3 11 model 023333333303023333333313000000000000 design 023333333303023333333300000000000000
2 2 0 0 model 023333333303023333333313000000000000 design 000000000000000000000000000000000000
compared 29 observed with 29 expected departures, 18 mismatches, 0 order violations
```

## Results

| Scenario | Departures compared | Wall time | Result |
|---|---|---|---|
| `rewrite_modes_one_port` | 165 | 63 s | pass |
| `rewrite_modes_four_ports` | 132 | 79 s | pass |
| `rewrite_set_line_rate` | 200 (100 equal keys in one cycle) | 64 s | pass |
| `rewrite_set_line_rate_100` | 80 (40 equal keys in one cycle) | 52 s | pass |
| `rewrite_strip_min_length` | 132 | 56 s | pass |
| `rewrite_strip_min_length_100` | 68 | 67 s | pass |
| `rewrite_stamps_checksums` | 152 | 68 s | pass |
| `rewrite_stamps_checksums_insert` | 40 | 78 s | pass |
| `rewrite_profile_write` | 70, two gos | 90 s | pass |
| `rewrite_old_image_format` | 25, three arms refused | 68 s | pass |
| `rewrite_latency_tags` | 72, 77 bursts, 289 receive registers | 74 s | pass |
| `rewrite_pause_link_drop` | 68 | 172 s | pass |
| `rewrite_tag_mismatch` | 30 | 42 s | pass |
| `rewrite_short_frame_profile` | 29 | 43 s | fail, 18 frames differ |
| `rate_64_4port_tag` | 11,904 | 293 s | pass |

The rate run sends every frame as 68 bytes on the wire (a 60-byte frame with an
inserted tag or a 64-byte tagged one with its TCI replaced), 704 ns a frame on
each port. Its name follows `rate_64_4port`, although its frames are 68 bytes
long on the wire.

```
rates: window 501000 to 2394000 ns (1893.0 us) of a run of 2.623 ms simulated in 285 s
rates:     all             10756  5.6820
rates:       A      227.1         0.0         5.687      107494            0      10766
rates:       B      227.3         0.0         5.689      107592            0      10770
```

Every port keeps a slip of 0 ns and reads 80 bytes a departure, the figure of
`rate_64_4port`.

## Checks seen to fail

Each passing case was checked once more on a scratch copy of its run folder
with one wrong expectation, and failed as it should.

| Scenario | Wrong expectation | Failed check |
|---|---|---|
| `rewrite_modes_one_port`, `_four_ports`, `rewrite_stamps_checksums`, `_insert`, `rewrite_profile_write`, `rate_64_4port_tag` | TCI of one profile one higher in the model | frame compare |
| `rewrite_strip_min_length`, `_100` | one strip stream as keep in the model | frame compare (launch time, short gap) |
| `rewrite_set_line_rate`, `_100` | one launch of port 1 moved by 8 ns | `same_cycle` |
| `rewrite_old_image_format` | no arm expected refused | frame compare (extra departures) |
| `rewrite_latency_tags` | the receive model with its tag skip removed, and one more in HIST.11 | receive check (37 tagged returns in other bins) |
| `rewrite_pause_link_drop` | pause events left out of the model | frame compare (launch times) |
| `rewrite_tag_mismatch` | one more TAG_MISMATCH in the model | counters |
| `rewrite_modes_one_port` | BYTES_SENT 4 bytes short in the model | counters |

## After the stamper's last changes

The stamper's profile request registers (3bd50f9) and its other changes up to
2daca41 were merged as b1e6b94. On that commit the fifteen rewrite cases, the
rate run, `smoke` and `fcs_stored_wrong` were run again with the same results:
fourteen rewrite cases and the rate run (180 s this time) pass, `rewrite_short_frame_profile`
fails with the same 18 frames. The older scenarios below were not run again.

## Older scenarios and what was not checked

Every scenario that `run.sh all` runs was then run on 89159c5 (the same RTL,
model and tools), by name in four parallel lists rather than with `all`. Of the
91, 90 pass and `rewrite_short_frame_profile` fails as above, which
`tools/known_miss.py` accepts as the listed miss. TAG_MISMATCH and BYTES_SENT
are read only in cases whose streams set or strip tags. The netlist smoke and
coverage were not run.
