# Second whole-device placement: placed on four seeds, routing unfinished

After the heap, slip loop and receive port were rebuilt in less logic (commit
55781ff), the design was synthesized with `make synth` and placed with
`flow/pnr.sh` on seeds 1 to 4 side by side, static placer, every clock at its
real frequency, no allow-fail or allow-unconstrained option.

```
Info:           DP16KD:     165/    208    79%
Info:           TRELLIS_FF:   48948/  83640    58%
Info:           TRELLIS_COMB:   66429/  83640    79%
Info: Routing 295480 arcs.
```

All four seeds placed in about 30 minutes, against the placement failures of
the first attempt at 95 to 99 %. Routing was still removing congestion after
more than 1,000 seconds on every seed (about 180,000 overused wires left on
seeds 1, 2 and 4) when the runs were stopped, so there is no routed figure, no hold
check and no bitstream. The table gives nextpnr's timing estimate after
placement, in MHz, which is not a sign-off figure.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_tx | 125 | 73.2 | 61.6 | 75.6 | 66.6 |
| clk_mem | 133.33 | 79.5 | 83.6 | 88.9 | 55.7 |
| clk_sched | 85.01 | 64.0 | 72.6 | 65.5 | 55.1 |
| clk_rx[0] | 125 | 78.9 | 97.2 | 69.4 | 86.5 |
| clk_rx[1] | 125 | 48.5 | 77.0 | 91.4 | 72.2 |
| clk_rx[2] | 125 | 73.2 | 93.5 | 83.4 | 76.3 |
| clk_rx[3] | 125 | 73.2 | 65.5 | 84.3 | 78.3 |
| usb_clk | 60 | 61.6 | 67.5 | 68.1 | 70.2 |
| clk_ref | 25 | 177.1 | 218.0 | 212.0 | 148.0 |

Every clock but the bridge and reference clocks misses by a wide margin, and
the units that met their clock alone (receive ports at 173 to 179 MHz, memory
at 154 MHz) lose most of it in the full device. The next steps are to find the
placed critical paths once routing completes (the router needs longer runs
or the router2 algorithm), keep units inside their floorplan
regions, and continue the logic reduction on the transmit side.
No placement picture is committed, because the picture is drawn from the
routed configuration (`tools/placement_png.py`), which no run produced.
