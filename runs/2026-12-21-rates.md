# Full-length rate runs at line rate

The full-length scenarios were run with `TB_TIME_LIMIT=7200 bash tb/top/run.sh`
and their names on commit b178849. `rate_64_4port` and `rate_65_4port` each put four gigabit ports of back-to-back
frames, four streams a port, on the SDRAM models for 2.5 ms of simulated time,
with ports 0 and 1 in one ordering group (a tap capture with equal times) and
ports 2 and 3 in another, port 3 half a frame behind port 2. The figures are
taken over the window from 501 us to the last departure, after the image
load and the go.

Both runs matched the model frame for frame (11,392 departures each, no
mismatch, no order violation, no counter difference) in 82 s and 110 s of
simulation. The figures are the same as on commit 37bebff, before the slip
loop's snoop FIFO was enlarged.

| Figure | `rate_64_4port` | `rate_65_4port` |
|---|---|---|
| Departures a second, all ports | 5.682 M | 5.618 M |
| Departures a second, each port | 1.4204 M (port 3 1.4210 M) | 1.4047 M (port 3 1.4042 M) |
| SDRAM read, channel A / B | 227.4 / 227.1 MB/s | 269.9 / 269.3 MB/s |
| Row activates, channel A / B | 5.697 / 5.691 M/s | 7.588 / 7.569 M/s |
| Read bytes a departure | 80.0 | 96.0 |
| Refreshes, A / B | 308 / 309 | 311 / 311 |
| Slip, ports 0 to 2 | 0 ns for every frame | 0 ns for every frame |
| Slip, port 3 | 0 ns for every frame | 4 ns for every frame |

A 64-byte frame (68 bytes with its FCS) takes 88 byte times with preamble and
gap, 704 ns, so 1.4205 M frames a second is line rate on each port. Port 3's
4 ns in the 65-byte run comes from its start at 400,356 ns, which is not on the
8 ns grid; the model gives the same.

The controller opens a row for nearly every request (5.7 M activates a second
for 5.7 M line reads at 64 bytes), where the memory budget planned on about
1.14 M. The line rate still holds because the activates overlap across banks in
the model's part timing, so the budget's row-hit assumption needs revising from
these counts. `rate_aligned_sets` (cyclic sets whose departures coincide on all four ports)
and `rate_1024_streams_one_port` also match the model:

| Figure | `rate_aligned_sets` | `rate_1024_streams_one_port` |
|---|---|---|
| Departures compared | 11,920 | 3,072 |
| Departures a second | 5.952 M (1.4881 M each port) | 1.4202 M on port 0 |
| SDRAM read, channel A / B | 190.5 / 190.5 MB/s | 48.6 / 49.5 MB/s |
| Row activates, channel A / B | 2.765 / 2.430 M/s | 0.761 / 0.807 M/s |
| Slip | 0 ns for every frame | 0 ns for every frame |
| Simulation | 87 s for 2.5 ms | 292 s for 8.4 ms |

`rate_quarter_second_65` was prepared (1,404,496
frames, a 123.6 MB image) but not simulated, because it takes about three hours
and keeps every frame in memory.
