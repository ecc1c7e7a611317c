# Rate runs named by frame length, and the one-bank run

The runs were made with `TB_TIME_LIMIT=7200 bash tb/top/run.sh NAME` on branch `tbmem`, with the
scenarios of commit 8dbd4cb and the RTL of commit 18be0be.

Until now the rate runs were named by the stored length, which leaves out the FCS. The run called
`rate_64_4port` therefore sent 68-byte frames at 1.42 M a port, and no four-port run sent true
64-byte frames, the case the specification sizes the design for (1.488 M frames a second a port,
5.95 M for four). We renamed the old runs by their frame length and wrote a new `rate_64_4port`
with 60 stored bytes, 744 frames for each of its 16 streams.

The new run holds line rate and matches the model frame for frame:

```
compared 11904 observed with 11904 expected departures, 0 mismatches, 0 order violations
rates:     all             10701  5.9516
rates:       A      238.0         0.0         5.952      106971            0      10702
rates:       B      238.1         0.0         5.961      107035            0      10718
```

Each port sent 1.4878 M frames a second in the 1,798 us window (port 3 1.4883 M), which is
2,675 frames against 2,675.6 at 672 ns each, and every frame left with 0 ns slip.

We also ran the 65 stored bytes of `rate_69_4port` with the image builder's `[layout] bank = 0`,
which puts every frame of all 16 streams into bank 0 of each channel. The memory unit test had
shown a channel reaching only 62.9 to 63.2 % efficiency in that layout. Line rate still holds:

```
rate_69_4port_one_bank
compared 11392 observed with 11392 expected departures, 0 mismatches, 0 order violations
rates:     all             10259  5.6183
rates:       A      269.7         0.0         7.456      123109            0      13614
rates:       B      269.6         0.0         7.459      123063            0      13621
```

| Run | Before | Stored bytes | Frame bytes | Departures M/s | Read MB/s, A / B | ACTIVATEs M/s, A / B | Time |
|---|---|---|---|---|---|---|---|
| `rate_64_4port` | none | 60 | 64 | 5.9516 | 238.0 / 238.1 | 5.952 / 5.961 | 94 s |
| `rate_68_4port` | `rate_64_4port` | 64 | 68 | 5.6822 | 227.4 / 227.1 | 5.691 / 5.689 | 62 s |
| `rate_69_4port` | `rate_65_4port` | 65 | 69 | 5.6183 | 269.9 / 269.4 | 7.597 / 7.565 | 63 s |
| `rate_69_4port_one_bank` | none | 65 | 69 | 5.6183 | 269.7 / 269.6 | 7.456 / 7.459 | 64 s |
| `rate_quarter_second_69` | `rate_quarter_second_65` | 65 | 69 | not run here | | | |

`rate_68_4port` and `rate_69_4port` give the figures of the earlier runs on commit b178849 within
0.2 %. Port 3 of the 69-byte runs slips 4 ns on every frame, because it starts off the 8 ns grid,
and the model gives the same. The memory budget now takes these counts as its measured figures.

After merging main (commit b38c914, which changes the scheduler and transmit RTL) we repeated
`rate_64_4port` and `rate_69_4port_one_bank` and got the same counts to the last word and
ACTIVATE. `rate_68_4port` and `rate_69_4port` were not repeated on that commit.

Not run here: `rate_quarter_second_69`, whose scenario only changed its comments and which last
matched the model on commit 8f095aa.
