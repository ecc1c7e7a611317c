# Run records

This folder keeps a short record of every release run that decided something, failed runs included, with the fix that followed. The runs themselves come from `make full`, which ends with one table of every step in `build/full/summary.md`, giving each step as pass, fail or not run with its figure, and leaves each step's log beside it as `build/full/NAME.log`. It exits 0 when every step passed, 1 when every step ran and one failed, and 3 when a step did not run. Logs, netlists and bitstreams are not committed, so a record quotes the lines it needs.

## Writing a record

A record is a Markdown file named after the step and its subject, for example `crossings-ring-pointer.md` or `pnr_seed3-sched-hold.md`. It contains:

- the command that was run and the commit it ran on,
- a few short paragraphs on the cause and the fix,
- the report lines that show it, quoted exactly,
- a before-and-after table of the figures that changed,
- whatever failed or went unchecked in that run.

A step that could not run (a missing scenario, tool or report) is recorded as failed, never as passed.

## Steps and their reports

| Step | Command | Report |
|---|---|---|
| synth | `make synth` | `build/synth/stat.txt` |
| smoke | `tb/top/run.sh smoke`, building the testbench that the rate runs share | `build/full/tb/smoke/compare.log` |
| pnr_seedN | `flow/pnr.sh` on the committed seed and three others, timing-driven | `build/full/seedN/pnr.log`, `report.json` |
| timing | `tools/timing_summary.py` | `build/full/timing.log` |
| crossings | `tools/crossings.py` on the committed seed's run, if it routed | `build/full/crossings.log` |
| bitstream | `ecppack --compress` | `build/full/jcr_top.bit` |
| coverage | `flow/coverage.sh` over every top-level scenario | `build/full/coverage/coverage.txt` |
| netlist_smoke | `flow/netlist_sim.sh` | `build/full/netlist/smoke/compare.log` |
| fourstate | `flow/fourstate.sh` | `build/full/fourstate/fourstate.log` |
| rate_* | `tb/top/run.sh` with each full-length scenario on the testbench of the smoke step. A run is named by its frame length with the FCS, so `rate_64_4port` stores 60 bytes a frame | `build/full/rates/<scenario>/compare.log`, `rates.txt` |

The crossing check reads the crossing table of `doc/clocks_resets.rst` and fails on a routed delay or Gray-code skew above its bound, on a table row it cannot find in the netlist, and on a crossing that no row covers. Note that data held in a dual-clock RAM has no routed path, so the check lists those RAMs without a delay. Coverage counts a line as covered only when every coverage point on it was reached, and the target is 90% of the lines in `rtl/`.

## Index

| Record | Step | Outcome |
|---|---|---|
| `murphi.md` | Murphi models of the launch-order protocol | both pass, five planted faults caught |
| `2026-12-21-first-place.md` | first whole-device placement | does not fit at 95 to 99 % |
| `2026-12-21-second-place.md` | placement after the logic reduction | placed on four seeds at 79 %, routing stopped unfinished |
| `2026-12-21-third-place.md` | third placement, router2 | placed, routing levelled out near 13,000 overused wires |
| `2026-12-21-fourth-place.md` | fourth placement, globals fixed | placed on four seeds, routing stopped at 25,550 to 32,614 overused wires |
| `2026-12-21-rates.md` | 2.5 ms rate runs | four-port runs of 64 and 65 stored bytes (now `rate_68_4port` and `rate_69_4port`) and two more match the model |
| `2026-12-22-fifth-place.md` | fifth placement, 12 % fewer LUT cells | placed at 70 % on four seeds, routing levelled out at 6,616 to 12,611 overused wires |
| `2026-12-22-sixth-place.md` | sixth placement, EBR plan, untimed placement and routing | routed on two seeds, every clock but clk_ref and clk_host misses; crossings 207 of 213 groups pass |
| `2026-12-22-rx-out-of-context.md` | rx_port out of context after the full receive side | 184.7 and 181.4 MHz against 167 on seeds 1 and 2 |
| `2026-12-22-rate-names-one-bank.md` | rate runs named by frame length, one-bank layout | true 64-byte frames at 5.95 M a second and 69-byte frames with every frame in one bank both match the model at line rate |
| `ooc-decision-copies.md` | transmit unit out of context and whole device untimed, with per-port decision times | no out-of-context gain beyond the seed spread (clk_tx 110.9 and 124.6 MHz against 132.4 and 122.2 on main, target 167), the whole device still routes untimed |
| `ooc-sched-close.md` | scheduler out of context with registered ring status, link copies and a watermark stage | clk_sched 128.8, 129.9 and 124.8 MHz against 113 on seeds 1 to 3 (127.1, 127.8 and 128.2 before), departures of every scenario unchanged; untimed whole device seed 2 clk_sched 75.3 MHz against 82.1 before, limited by the sched reset into port 3's ring |
| `ooc-sched-rewrite.md` | scheduler and slip loop out of context with the wire length, offset moves and rewrite choice settled at the pop | clk_sched 131.8 and 132.0 MHz against 113 on seeds 1 and 2 (126.8 and 118.3 before), 80 block RAMs before and after; slip loop 126.8 and 131.8 MHz (124.7 and 127.0 before) |
| `2026-12-23-release-steps.md` | coverage, netlist smoke, four-state and rate runs by hand, summary table of `make full` | coverage 94.5 % (737a5d3) and 94.7 % (merged), netlist smoke passes on 737a5d3 after a probe fix and is not run on the merged commit, four-state and six rate runs pass, the quarter second did not finish on those; it passes on 2ab0bc6 (1,404,496 departures, 2 h 38 min) |
| `ooc-planner.md` | launch planner and one port out of context | planner 146.4 and 155.2 MHz, one port's transmit side 171.6 and 161.5 MHz against 167 (ceaf885); the decision loop is no longer the planner's worst path |
| `ooc-planner-167.md` | launch planner out of context, paths cut without a change of cycle | 173.1 and 168.4 MHz against 167 on f163825 (148.7 and 148.5 before); after the merge with the group epoch 162.9 and 167.3 MHz on b35cb14, limited by the epoch event, the post epoch compare and the report crossing's write side |
| `ooc-mem-links.md` | memory unit out of context with descriptor, loader and line-request links | 187.3, 187.0 and 185.4 MHz against 178 on seeds 1 to 3 |
| `2026-12-23-planner-place.md` | ninth placement, the launch planner | no run routed: timing-driven seeds 1 and 2 levelled out near 6,000 overused wires, over half of them in the planner's region |
| `synth-reset-copies.md` | synthesis with a local copy of each domain reset per unit | largest reset net 621 flip-flops (3,369 before), `tools/reset_fanout.py` fails on main's old netlist and passes |
| `2026-12-23-tenth-place.md` | tenth placement, placements without routing read with `tools/place_sta.py` | why the timing-driven router stalls: near-critical arcs ignore congestion, thousands of endpoints fail after placement; regions do not legalise; reset copies and EBR plan changes made |
| `2026-12-23-eleventh-place.md` | eleventh placement, 57a0ca1 routed on the committed flow and with HeAP, slices counted with `tools/slice_use.py` | not routed, untimed runs level out too: 91 to 93 % of the slices hold a cell, transmit rows carry most overuse; time-base copies made |
| `2026-12-23-twelfth-place.md` | HeAP placements at several timing weights, routed with router2 and router1 | static placer stalls; router1 routes every HeAP placement; seed 1 at weight 60 and seed 2 at weight 30 meet every clock with no hold violation, crossings 219 of 219 (saved placements, clocks set by script); flow moved to HeAP at weight 60 with router1; memory landing registers kept per port |
| `2026-12-23-handoff-checks.md` | pin plan, clock and reset plan, floorplan and budgets against f3cbefe, four short rate runs | crossing table matched to the netlist (MDIO row added, the tool now sees bidirectional pads), 30 tx reset copies, EBR rows and region fills of f3cbefe, rate runs match the model with read bandwidth within 0.1 MB/s and ACTIVATEs within 0.8 % of 18be0be |
| `rate_quarter_second_69-build-speed.md` | where the quarter-second run spends its time, testbench built at Verilator `-O3` and C++ `-O2` with a profile | simulation 1.8 times as fast with the same outputs on six short runs; the quarter second passes in 2 h 25 min (1,404,496 departures); two threads gain nothing |
| `release-1.0.md` | `make full` on c71d661, release 1.0 | seeds 1 and 4 meet every clock with no hold violation, crossings 219 of 219, bitstream, coverage 95.0 %, netlist smoke, four-state and six short rate runs pass; seeds 2 and 3 and `rate_quarter_second_69` reached their time limits; the rx power-up fault found after it |
| `ooc-rewrite.md` | transmit side and receive port out of context and per-unit synthesis, before and after the address and VLAN rewrite | 500 LUT4 more on the transmit side (125 a port, a CCU2C counted as two) and 20 a receive port, 2 block RAMs; clk_tx 175.8 and 168.3 MHz against 167 on eb73979; rx_port misses 167 before and after (150.4 and 156.7 MHz), on a path the change does not touch |
| `2026-12-24-rewrite-scenarios.md` | the rewrite's top-level scenarios and `rate_64_4port_tag` on the merged rewrite | fourteen cases and the rate run (11,904 departures, 5.682 M a second) match the model; `rewrite_short_frame_profile` fails because the model and the stamper place profile addresses differently in frames below 12 bytes |
| `2026-12-24-rewrite-size.md` | per-unit size of the rewrite, and head placed with the receive buffer fix | 533 LUT positions and 2 block RAMs; seed 4 of 02f15bd meets every clock, seed 1 misses clk_mem and port 0 rx |
| `ooc-planner-resets-in-luts.md` | launch planner out of context with the synchronous resets in LUTs, paths cut without a change of cycle | 166.64, 153.66 and 163.13 MHz on seeds 1 to 3 of c4d380b (130.46, 147.08 and 134.54 on 60091b3), against 164.0, 167.1 and 164.5 before the mends; limited by the report crossing's write side and the arbiter's loop through the seen select |
| `ooc-planner-second-round.md` | launch planner's clk_tx out of context after the merge of the first round's mends, paths cut without a change of cycle | 157.53, 150.01 and 163.67 MHz on seeds 1 to 3 of 0b6eef3 (156.37, 154.20 and 155.81 on af1dfea), against 164.0, 167.1 and 164.5; limited by the push drop into the due registers, the arbiter's loop through head_passed and the report crossing's write side, and six further cuts did not gain |
| `planner-compare-width.md` | launch planner's 64-bit time compares checked for a bound on their operands, decision counters sharing one incrementer | no compare narrowed, as each has an operand that can lag the other by any time, and the gap end's compare with a held result differs under the co-simulation's loads (4, 10 and 18 mismatches); a7af6a9 keeps one incrementer of three per port, 237 CCU2C, 456 flip-flops and 745 packed LUT cells fewer (70,028 of 83,640); planner clk_tx 159.69, 151.45 and 153.14 MHz on seeds 1 to 3 against 167.62, 155.55 and 147.71 |
| `ooc-planner-kept-copies.md` | launch planner out of context with the flip-flops behind kept wires kept, as in the device, head against 3801485 on one flow | head 167.62, 155.55 and 147.71 MHz on seeds 1 to 3, 3801485 151.95, 156.52 and 158.35; the mends cost nothing on average and the loss against the stated 164.0, 167.1 and 164.5 comes from the flow |
| `2026-12-25-full.md` | `make full` on 5752962, synchronous resets in LUTs | every simulation step passes; HeAP places all four seeds, router1 stopped by hand after 2 h 19 min with 140,000 to 161,000 arcs left |
| `2026-12-25-full-c27ba6e.md` | `make full` on c27ba6e (RTL of af1dfea), router2 on seed 1's placement | every simulation step passes; router1 reaches the four-hour limit on every seed with 64,446 to 118,215 arcs left, router2 diverges after 45,839 overused wires; the fill of 84 % stops routing |
| `tx-reset-lost-ends.md` | the lost ends of a tx reset written again as markers, unit benches, every top-level scenario, co-simulation and synthesis on 82c1caf; then the dropped entry of a stream outside the set and the numbered port markers on 4c16243 | 123 of 123 scenarios and every unit bench pass; 42,589 LUT4, 8,302 CCU2C, 60,097 flip-flops and 183 DP16KD (42,211, 8,260, 59,627 and 187 on main); markers of one reset bounded at 80.0 us; on 4c16243 134 of 139 scenarios pass with 4 listed misses, 45,891 LUT4 and 61,017 flip-flops against 45,813 and 60,913; no place, route or out-of-context timing |
| `planner-drop-spacing.md` | leaves three tx cycles after a drop: scenarios, unit testbench, co-simulation, synthesis and the launch planner out of context | frames behind four certain drops, a drop of a down port or waited entries leave at their s; planner 141.54, 142.65 and 131.56 MHz against 167 on seeds 1 to 3 (167.62, 155.55 and 147.71 on 0f0378f), 75,193 LUT cells packed (89 %); 45,407 LUT4, 8,801 CCU2C and 60,447 FF synthesized on d4755c7 (42,211, 8,260 and 59,627 on 0f0378f) |
| `2026-12-26-merged-head.md` | the merged head of the drop spacing, the longer drop lead and the lost ends: scenarios, models, unit testbenches, synthesis, pack and the planner out of context on 39966a0 | 138 of 142 scenarios pass with 4 listed misses; 75,957 LUT cells packed (90 %); planner 129.79, 152.84 and 146.11 MHz against 167 |
| `2026-12-26-lutram-block-ram.md` | LUT RAM outside the launch planner moved into block RAM, each move with its unit out of context, synthesis and pack | nothing lands: the payload ring saves 568 LUT cells for 12 block RAMs but costs the port 2.2 to 5.7 MHz of clk_tx on four seeds (164.20 and 165.73 against 167 on seeds 1 and 2), the loader FIFOs would take clk_host to a block RAM, the descriptor response FIFO packs no smaller; `tools/reset_fanout.py` fails on one tried netlist by a register's name alone |
| `slip-walk-rate.md` | slip loop walk after a ring clear pipelined to one entry a sched cycle: unit testbench, the reset and stop-all scenarios, the slip loop out of context, synthesis and pack | a walk of 744 entries with no item takes 747 cycles (1,229 on 39bb515), bound 7,816 sched cycles (92.0 us) against 9,304; slip loop 119.83 and 122.17 MHz against 113 on seeds 1 and 2 (115.47 and 114.69); 716 flip-flops more, 77,223 LUT cells packed (77,278); 23 of 24 scenarios pass, `reset_tx_rearmed_stream_status` fails the same on 39bb515 |
| `2026-12-26-integrated-head.md` | the merged drop runs, refill skip, join markers, report-room mend, walk rate and flush tail checked together: unit testbenches, scenarios, models, synthesis and pack, the planner out of context | 162 of 168 scenarios pass with 4 listed misses and 2 unlisted failures of the walk's snoop FIFO; 77,213 LUT cells (92 %); planner 143.64, 127.08 and 135.74 MHz against 167 |
