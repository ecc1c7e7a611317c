# Release 1.0: `make full` on c71d661

`make full` ran from a fresh clone of c71d661 on this 15-core machine, from 21:42 to
01:59 (2026-12-23 to 24), with every step side by side as `flow/full.sh` starts them. Its RTL is
that of a2fc522. c71d661 changed `make full` itself: each of the four seeds is now placed and routed
once, timing-driven with the committed flow (HeAP at timing weight 60, router1), and the four
untimed runs it used to start beside them are gone, because an untimed route is a diagnostic only.
A first start on 983b781 was stopped after five minutes for that change.

## Summary

The summary table below is `tools/release_summary.py` of c5dfdd7 read over this run's folder.
The table the run itself wrote differs in three rows: it called seeds 2 and 3 "placement
unfinished", because the tool read only router2's progress lines, and it put
`rate_quarter_second_69` as not run, because a simulation time-out left no figure. Both are fixed
in the tool, with tests that fail on the old one.

```
| Step | Result | Figure | Time |
|---|---|---|---|
| synth | pass | 36,328 LUT4, 54,315 TRELLIS_FF, 181 DP16KD, 6 MULT18X18D | 0 s |
| smoke | pass | 119 departures frame for frame | 124 s |
| pnr_seed1 | pass | clk_host 126.4/60, clk_mem 138.9/133.33, clk_ref 226.8/25, clk_sched 113.4/85.01, clk_tx 137.0/125, clk_rx 135.3 to 159.6/125 MHz, 0 hold violations | 9,425 s |
| pnr_seed2 | fail | time-out, routing unfinished after 539,000 router1 iterations with 97,335 arcs left | 10,800 s |
| pnr_seed3 | fail | time-out, routing unfinished after 788,000 router1 iterations with 35,256 arcs left | 10,800 s |
| pnr_seed4 | pass | clk_host 129.9/60, clk_mem 148.8/133.33, clk_ref 255.0/25, clk_sched 110.0/85.01, clk_tx 126.6/125, clk_rx 126.3 to 165.3/125 MHz, 0 hold violations | 9,731 s |
| coverage | pass | 95.0 % of 2,061 lines, target 90 % | 3,471 s |
| netlist_smoke | pass | 119 departures frame for frame | 1,348 s |
| fourstate | pass | 0 unknown pin values after reset | 190 s |
| rate_64_4port | pass | 11,904 departures frame for frame, 5.952 M a second | 170 s |
| rate_68_4port | pass | 11,392 departures frame for frame, 5.682 M a second | 163 s |
| rate_69_4port | pass | 11,392 departures frame for frame, 5.618 M a second | 168 s |
| rate_69_4port_one_bank | pass | 11,392 departures frame for frame, 5.618 M a second | 182 s |
| rate_1024_streams_one_port | pass | 3,072 departures frame for frame, 1.420 M a second | 558 s |
| rate_aligned_sets | pass | 11,920 departures frame for frame, 5.952 M a second | 168 s |
| rate_quarter_second_69 | fail | time-out of the simulation | 14,443 s |
| timing | pass | committed seed meets every clock: yes; another seed does: yes | 0 s |
| crossings | pass | 219 of 219 groups pass, from seed1 | 12 s |
| bitstream | pass | 1,807,260 bytes, from seed1 | 5 s |

release steps: 19, 16 pass, 3 fail, 0 not run
```

`make full` exited 1. Three steps failed, each by reaching its time limit, none on a check. Synthesis shows
0 s because `make full` runs `make synth` with its checks first, and the step then found the
netlist up to date.

## Place and route

Each seed is one nextpnr-ecp5 0.11.1 run with the committed constraints, block RAM plan and
options, two threads, three hours at most. Seeds 1 and 4 meet every clock with no hold violation
and exit 0 without `--timing-allow-fail`:

```
seed 1
Info: Max frequency for clock               '$glbnet$clk_mem': 138.89 MHz (PASS at 133.33 MHz)
Info: Max frequency for clock                      'clk_host': 126.42 MHz (PASS at 60.00 MHz)
Info: Max frequency for clock             '$glbnet$clk_rx[0]': 159.31 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock             '$glbnet$clk_rx[1]': 138.03 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock             '$glbnet$clk_rx[2]': 159.57 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock             '$glbnet$clk_rx[3]': 135.26 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock                '$glbnet$clk_tx': 137.04 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock '$glbnet$clk_ref$TRELLIS_IO_IN': 226.76 MHz (PASS at 25.00 MHz)
Info: Max frequency for clock             '$glbnet$clk_sched': 113.39 MHz (PASS at 85.01 MHz)
seed 4
Info: Max frequency for clock               '$glbnet$clk_mem': 148.81 MHz (PASS at 133.33 MHz)
Info: Max frequency for clock                '$glbnet$clk_tx': 126.58 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock             '$glbnet$clk_sched': 110.01 MHz (PASS at 85.01 MHz)
```

| Seed | Placement estimate, tx / mem / sched / rx 3 MHz | After routing | Time (HeAP, annealing, router1) |
|---|---|---|---|
| 1 (committed) | 111.2 / 117.7 / 104.4 / 99.7 | every clock met: tx 137.04, mem 138.89, sched 113.39, rx 135.26 to 159.57, host 126.42, ref 226.76 | 9,425 s (3,776, 769, 4,802) |
| 4 | 102.8 / 123.1 / 94.4 / 92.7 | every clock met: tx 126.58, mem 148.81, sched 110.01, rx 126.29 to 165.29, host 129.94, ref 254.97 | 9,731 s (5,321, 704, 3,638) |
| 2 | 86.3 / 100.8 / 88.0 / 76.8 | stopped at the three-hour limit while routing, 97,335 arcs left | HeAP 7,967 s, annealing 964 s |
| 3 | 101.4 / 109.5 / 106.7 / 93.9 | stopped at the three-hour limit while routing, 35,256 arcs left | HeAP 6,321 s, annealing 635 s |

Seeds 2 and 3 placed exactly as in their single runs on a2fc522, which routed to the end: seed 3
missed only clk_mem (126.37 MHz against 133.33) and seed 2 missed clk_tx, clk_mem and rx 3
(118.65, 121.36 and 109.83 MHz). So two of the four seeds meet every clock, the committed one
among them, and none of the four has a hold violation where it routed. The place-and-route limit
is now four hours (dc23b3e).

Seeds 1 and 4 give exactly the figures of the single runs on a2fc522
(`runs/2026-12-23-twelfth-place.md`), placement estimates included, so nextpnr placed and routed
the same netlist the same way. The placement picture `placement.png` drawn from seed 1 of this run
is byte for byte the one committed from a2fc522, and is left as it is. The run took longer than
on a2fc522 (HeAP 3,776 s against 2,598 s on seed 1) beside the other steps.

Device use on seed 1: 63,016 of 83,640 LUT cells (75 %), 54,077 flip-flops (64 %), 1,393 LUT
RAM write cells, 181 of 208 EBR, 6 multipliers, 3 PLLs, 10 DCCA and 188 I/O.

## Timing, crossings and bitstream

`tools/timing_summary.py` over the four logs: "committed seed meets every clock: yes; another
seed does: yes", with no clock off the global network. `tools/crossings.py` on seed 1: "1381
endpoints and 361 dual-clock RAMs in 219 groups, 219 pass, 0 fail, 30 table rows, 0 problems".
The ring RAM writes take 6.12, 6.75, 5.31 and 5.18 ns on ports 0 to 3 against 11.76 ns, and the
PLL lock rows pass by structure. `ecppack --compress` made a bitstream of 1,807,260 bytes (not
committed).

## Simulation steps

Coverage is 95.0 % of 2,061 RTL lines, the netlist smoke run and the RTL smoke run compare 119 of
119 departures, the four-state run has no unknown pin value, and the six short rate runs match
the model frame for frame at the rates in the table. `rate_quarter_second_69` was stopped by its
four-hour limit before it ended, so it has no figure on this commit. It matched the model frame
for frame on ad8d8d5 (3 h 35 min), f3cbefe (3 h 2 min) and 2ab0bc6 (2 h 38 min), on earlier RTL.
On this run the placer, too, took about 45 % longer than on a2fc522, and the limit for the rate
runs is now six hours (167be1f).

## After the release

Eleven scenarios written after c71d661 cover gaps the top level had left. One of them,
`rx_ctrl_sticky`, failed on the release RTL: after power-up RX_EVENTS bit 0 read 1 on every port,
where the specification says 0. The domain holds rise one ref cycle after power-up begins, and
`rx_reset_kind` took that rise for the reset of a stopped receive clock, so the ports kept their
counts and flagged a clock stop instead of running their clear pass. Whether this shows on the
device depends on the power-up values of the reset flip-flops, which simulation does not settle.
ffecef5 makes `rx_reset_kind` ignore rises of the holds for 16 ref cycles after power-up. On it,
lint, the rx unit testbench (seeds 1 and 2, and it fails with the wait removed), all 77 scenarios,
synthesis with the reset fan-out and merged-register checks, the netlist smoke run, the four-state
run and coverage (95.4 % of 2,065 lines) pass, and CI passed on 3938998 (427 pytest, 63,045 LUT
cells and 54,082 flip-flops packed, 4 of 4 planted faults caught).

The change draws every placement anew. Four seeds of ffecef5 ran with the committed flow beside
the end of the release run; seed 4 routed:

```
Info: Max frequency for clock               '$glbnet$clk_mem': 153.85 MHz (PASS at 133.33 MHz)
ERROR: Max frequency for clock             '$glbnet$clk_rx[3]': 122.17 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock                '$glbnet$clk_tx': 140.45 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock             '$glbnet$clk_sched': 116.74 MHz (PASS at 85.01 MHz)
```

Every other clock passes (host 128.42, other receive clocks 151.06 to 160.57 MHz) with no hold
violation. The failing path runs from port 0's rule-check block RAM, whose output has no register
(4.26 ns clock to output), 3.92 ns to a register that the placer put 41 columns and 42 rows away
(`g_port[0].receive.rule_check.buffer_data`). Seeds 1, 2 and 3 were stopped while routing, with
42,150, 60,867 and 22,520 arcs left, so that the session could land; seed 1's placement estimate
(clk_tx 107.7, clk_mem 104.6, rx 3 89.3 MHz) was below the release's seed 1.

## Not run

`rate_quarter_second_69` has no result on c71d661 (above). The full-length rate runs and the four
seeds were not run on ffecef5 as one `make full`.

