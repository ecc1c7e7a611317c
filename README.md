# jacinth-pcr

jacinth-pcr is the production image of a four-port gigabit capture-replay tester on the
LFE5U-85F (CABGA381, speed grade 8). It replays up to 1,024 stored streams from two SDR SDRAM
channels on four RGMII ports, holding each frame within 16 ns of its captured gap and the captured
order across the ports of an ordering group, and it classifies and counts the traffic that comes
back. The design is described in `doc/specification.rst`, its ports and registers in
`doc/interface.rst`.

## Running the tests

The test command is `make ci`, which `.ci/run` calls after installing pytest and docutils. It
takes 20 to 27 minutes on this 15-core machine, from a fresh clone (19 minutes on 7af6687, 27 on
304513f, and 33 on 725085b beside a `make full`).
The unit testbenches run five power-up seeds side by side, and `make unit` with the builds in
place took 168 s on four cores, against 164 s for the two sequential seeds before, and
`make planted` 529 s on three cores against 480 s (4e80d44).

| Target | What it runs |
|---|---|
| `make lint` | Verilator lint of the whole design, warnings are errors |
| `make docs` | docutils parse of every document |
| `make pytest` | bit-exact model, image builder, pin plan and budget tests |
| `make unit` | the unit testbenches in `tb/unit/` |
| `make tb` | the top-level `smoke` scenario, compared frame for frame with the model |
| `make synth pack` | whole-design synthesis with yosys, its reset fan-out, copy merge, synchronizer input and control-set checks, and packing with nextpnr-ecp5 |
| `make planted` | the planted faults of `tests/planted.tsv`: each drawn row must be caught and each listed miss must stay missed |

Outside CI, `make model` runs the five Murphi models (rumur from Debian, compiled with
`-O2 -mcx16`), `bash tb/top/run.sh all` runs every top-level scenario but the full-length ones
(`python3 tools/known_miss.py NAME` accepts a listed miss), and `make full` runs the
release checks side by side: timing-driven place and route of four seeds, line
coverage, the netlist smoke run, the four-state run and the full-length rate runs, then the timing
summary, crossing delays and the bitstream, and ends with one table of every step in
`build/full/summary.md`. It takes up to four hours and a few minutes. `rate_quarter_second_69`
has a four-hour limit and took 1 h 50 min inside `make full` on 5752962 and 1 h 35 min on c27ba6e
with the trained testbench build, against 3 to 3.6 hours with the old build on earlier commits and over four on c71d661;
each place-and-route run (HeAP placer, router1) has four hours; beside the others on c71d661
seeds 1 and 4 took 2.6 and 2.7 hours and seeds 2 and 3 more than three. Synthesis and place and route are repeated only when the content of their
inputs changes.

## Status

**Release 1.0 is commit c71d661** (RTL of a2fc522). `make full` from a fresh clone of it
(`runs/release-1.0.md`) meets every clock with no hold violation on the committed seed and on
seed 4, passes all 219 crossing groups, builds the bitstream, and passes coverage, the netlist
smoke run, the four-state run and the six short rate runs. Three steps reached their time limits
and are failed, not met: seeds 2 and 3 were still routing at three hours (their earlier single runs
on the same netlist missed clocks, known issue 1), and `rate_quarter_second_69` did not end within
its four hours (known issue 24). Targets are the specification's and have not been eased.

Since the release the per-stream MAC and VLAN rewrite has landed, with its specification,
model, RTL, unit testbench, fifteen scenarios and `rate_64_4port_tag`, at 533 LUT positions and 2 block RAMs against
1,000 and 3.2 (`runs/2026-12-24-rewrite-size.md`). After it the defects found at the top-level
ports of 3801485 are mended, each with a test that fails on 3801485: every memory read carries its
4N data bytes whatever its status, a sent frame holds its peers whatever its port's state, a
stopped stream leaves its port's set at an end marker so the port rejoins without a reset, an
entry whose port was down while it waited is dropped, a time-base load restarts the watermarks,
posts and last reports, a decision in the first cycle of a restart is dropped whole and no report
from before a sched reset reaches the statistics, and the ORs of reset holds are registered
before they cross. A design review of those mends found seven faults (D1 to D7 of
`doc/design_review.rst`); six are fixed and one is documented. The last fixed, D4, was a frame
left up to 48 ns late behind a dropped entry: an entry whose drop nothing can undo now leaves
up to 1,024 ns ahead of its s. After a tx reset the scheduler writes every final entry and end marker lost
with the rings again as a marker, so a stream whose end was lost leaves its port's seen set while
the streams still under way count as dropping. The tests of both fail on 60091b3.

The release sign-off was repeated by `make full` from a fresh clone of c27ba6e (RTL of af1dfea,
`runs/2026-12-25-full-c27ba6e.md`), as on 5752962 before (`runs/2026-12-25-full.md`). Every
simulation step passes: coverage, the netlist smoke run, the four-state run and all eight rate
runs, `rate_quarter_second_69` among them. Place and route does not. HeAP places all four seeds,
with clk_tx estimated at 79 to 100 MHz against 125, but at 84 % of the LUT cells neither router1
(four seeds, four hours each) nor router2 (seed 1) comes near a complete route (known issue 44).
So no crossing delays or bitstream come from it, and release 1.1 is not made.

Since then a port can leave again 3 tx cycles after a drop or end marker and 4 after a launch (6
and 7 before), certain drops leave from 1,024 ns before their s, and a port that stays down past
an entry's s drops it from 8 ns before it, so a frame behind up to 37 certain drops, an entry
dropped at its E or waited entries at a return leaves at its s (known issue 50 gives the runs that
the report path and the transmit buffer still bound). After a tx reset every stream of a port's
seen set counts as dropping at once, the slip loop walks the entries the reset cleared unreported
and the scheduler writes each end among them again as a marker, a non-first entry of a stream
outside the set is dropped and makes its stream dropping, and a port marker written again after
it left is ignored (known issue 11 gives what PORT_STATUS bit 3 still misses). Each of these has
a top-level case that fails on 0f0378f. They cost about 3,600 LUT4, most of them in the planner, and the planner's margin: head
(39966a0) packs to 75,957 LUT cells (90 %), and the planner reaches 129.8, 152.8 and 146.1 MHz out
of context against 167 (known issues 5 and 6, `runs/2026-12-26-merged-head.md`), so the layout
is further off than before (known issue 44). Rows below name the commit of each figure. "Release" means c71d661, and "head" means
39966a0 and the later commits, which change only two unit testbenches, run records and this
README. The `make full`
figures come from c27ba6e, whose RTL the mends above have changed since.

| Item | Target | State |
|---|---|---|
| Specification, interface, clock and reset plan, pin plan, budgets, review table | written | met (`doc/`) |
| Bit-exact model (transmit and receive), image builder, their tests | in CI | met, 673 pytest tests (model, image builder, scenario checks and flow tools) in CI on head |
| Murphi models of the launch-order protocol | pass, under 5 minutes each | met on head (`make model` on 39966a0): arbiter models 71 s and 29 s, launch planner models 83 s and 88 s, planner drop model 263 s (7,673,350 states, within 37 s of the limit), with waited entries, end markers, the lost ends written again after a tx reset, entries of streams outside the set, numbered port markers, a drop lead longer than a frame and the order of every sent frame; `make -C formal/murphi planted` catches 23 of 23 planted variants on 39966a0 (`runs/murphi.md`) |
| Lint of the whole design | clean | met |
| Unit testbenches (common, host, mem, planner time copy, rewrite, rx, sched, slip, tx) | pass | met on head (`make unit` and the rx, sched, slip and tx runs on 39966a0 and the next commit, whose testbenches of the rewrite and tx give every stream a first of set and the drop lead of 1,024 ns), each from random power-up values on seeds 1, 2, 3, 6 and 9 (the rewrite testbench on 1 and 2), with the new checks of the mends and the block RAM wrapper against the DP16KD model; `tb_sched_top` failed on seeds 3 and 6 until its monitors stopped taking outputs while its reset is applied (known issue 15) |
| Top-level `smoke` against the model, in CI | pass | met |
| All top-level scenarios but the full-length ones | pass | not met: on head (39966a0) 138 of 142 pass through `tools/known_miss.py` and 4 are listed misses (`runs/2026-12-26-merged-head.md`), `drop_run_38_certain`, `drop_run_long_frames` and `report_room_holds_peer` (known issue 50) and `reset_tx_ring_only_stream_drops` (known issue 11). The cases of the drops and of the tx reset written for 0f0378f fail on it and pass on head (`drop_behind_three_certain`, `drop_behind_three_certain_equal_s`, `drop_behind_four_certain`, `drop_behind_six_certain`, `drop_behind_six_certain_equal_s`, `drop_behind_marker_run`, `drop_at_e_link_return`, `drop_behind_waited_return`, `drop_waited_return_peer_equal_s`, `drop_waited_last_ns_before_return`, `reset_tx_dropping_status`, `reset_tx_lost_final_dropping_status`, `reset_tx_marker_left_stream_drops`; `drop_waited_first_next_entry` passes on both). 123 of 123 (122 and smoke) passed on c27ba6e (RTL of af1dfea), with no listed miss. Among them are the tests of the mended defects of 3801485 (`loader_read_refused`, `link_drop_rejoined_stream_holds`, `link_drop_stopped_stream_rejoins`, `stop_all_link_rejoin`, `stream_stop_full_ring`, `link_drop_leave_spacing`, `link_drop_during_pause`, `time_load_back_watermark` and six `reset_sched_counted_*` cases drawn by `tools/reset_count_cases.py`), each seen to fail on 3801485, those of the design review's fixes (`review_marker_rank`, `review_waited_first_partial_pass`, `review_load_frame_on_wire`, `review_load_during_pause`, `time_load_after_frame`, `time_load_pause_in_hold`, `review_drop_spacing_slip`, `review_drop_equal_s`), and those of the certain drops and the seen counts (`drop_behind_8`, `drop_behind_16`, `drop_behind_24`, `drop_behind_equal_s`, `drop_behind_marker`, `tx_reset_lost_final_rejoins`, `tx_reset_lost_marker_rejoins`, `reset_tx_lost_final_rejoins`), each seen to fail on 60091b3. 66 of 66 passed on the release RTL (a2fc522), where `rx_ctrl_sticky`, written after it, fails (known issue 38) |
| Receive side at the top level | against the model, every counter read | met: `rx_classes_1000`, `rx_classes_100`, `rx_rules`, `rx_latency` and `rx_back_to_back` (four ports of back-to-back 64-byte frames for 1.008 ms, no count, rule hit or bin lost) pass (`runs/2026-12-22-receive-scenarios.md`) |
| Closure review cases C1 to C5 and the planner's counterexamples | scenarios on the design | 8 `review_*` and 8 `planner_*` scenarios, all pass on 566f34b and on ffecef5 (`planner_rejoin_stale_post` is new). Each planner scenario's check was seen to fail on a planted copy of the RTL (`doc/launch_protocol.rst`). C5 from the release's `make full`: clk_sched 113.39 and 110.01 MHz against 85.01 on seeds 1 and 4, which meet every clock, ring RAM writes 5.18 to 6.75 ns against 11.76 on seed 1; seeds 2 and 3 did not finish routing, and their single runs on the same netlist met clk_sched at 102.80 and 113.95 MHz (`runs/release-1.0.md`) |
| Full-length rate runs | line rate, frame for frame | met on head: all eight rate runs of `make full` on c27ba6e match the model frame for frame (`rate_64_4port` 5.95 M departures a second, `rate_68_4port` 5.68 M, `rate_69_4port` and `rate_69_4port_one_bank` 5.62 M, `rate_aligned_sets` 5.95 M, `rate_1024_streams_one_port` 1.42 M, `rate_64_4port_tag` 5.68 M), and `rate_quarter_second_69` matched 1,404,496 departures (5.62 M a second) in 1 h 35 min (known issue 24); the same on 5752962. On the release the quarter-second run reached its four-hour limit |
| Line coverage of `rtl/` over the scenarios | 90 % | met: 95.7 % of 2,253 lines on head (`make full` on c27ba6e), 95.0 % of 2,061 on the release; files below 90 % in known issue 18 |
| Smoke on the synthesized netlist | pass | met: 119 of 119 departures on head (`make full` on c27ba6e) and on the release |
| Four-state run after reset (Icarus) | no unknown control output | met on head (`make full` on c27ba6e: 407 host, 747 mem and 699 tx samples, 0 unknown pin values) and on the release |
| Planted faults | each caught | not met: 3 of the 4 drawn rows caught by `make planted` in CI on head and on c6c5c3c (P2, P3, P4); P5 is not caught and is listed as a miss (known issue 45); P1 was retired because the statement it was drawn on was deleted (`runs/planted-p1-retired.md`) |
| Utilization | about 50,300 LUTs, 132 EBR, 8 multipliers | 75,957 of 83,640 LUT cells (90 %), 60,839 FF, 183 of 208 EBR on head (39966a0; 45,833 LUT4, 8,929 CCU2C, 61,077 FF synthesized; known issue 5); 70,773 of 83,640 LUT cells (84 %), 59,389 FF, 187 of 208 EBR on head (c27ba6e, and packed in CI on 35037ec with the same netlist; 42,211 LUT4, 8,260 CCU2C, 59,627 FF synthesized; known issue 5); 69,334 LUT cells (83 %), 58,557 FF, 183 EBR on 5752962 with the synchronous resets in logic (41,276 LUT4, 8,022 CCU2C, 58,795 FF synthesized); 66,555 LUT cells (79 %) on bb5e125 (38,551 LUT4, 8,005 CCU2C); 64,049 LUT cells (76 %) and 57,099 FF on 20006b0 with the rewrite and the region links; 63,016 of 83,640 LUT cells (75 %), 54,077 FF, 181 of 208 EBR (db9c5f0, packed in CI; 36,328 LUT4, 7,496 CCU2C, 54,315 FF synthesized, RTL of a2fc522); 62,937 LUT cells and 53,771 FF on 081fc3a; 61,642 LUT cells and 52,147 FF on cebe7bc (`runs/planner-logic-cut.md`), 6 multipliers, 188 I/O; 63,152 LUT cells with the reset copies before the planner's logic cut (1bbd913) |
| Reset fan-out | no reset net above 1,200 flip-flops, each driven from its own unit | met: largest 621 (host), 3,369 before the copies (`tools/reset_fanout.py` after every synthesis, in CI) |
| Registers merged across generate copies | none | met on a2fc522: `tools/copy_merge.py` after every synthesis, in CI; it found each port's memory landing register merged into one that wrote all four ports' landing memories, now kept per port (`runs/2026-12-23-twelfth-place.md`) |
| Synchronizer inputs | every first synchronizer stage takes one register of another domain, a pin or a PLL lock, with no logic that combines two of them | met on head: `tools/sync_inputs.py` after every synthesis, in CI, reads 929 first stages and passes; on 3801485 it failed on `tx_levels` (sched or mem hold) and bit 0 of `sched_levels` (tx or mem hold), each an OR of two ref registers, now registered in `reset_ctrl` |
| Control sets | no synchronous set or reset on the tile-wide LSR | met on head: `tools/control_sets.py` after every synthesis, in CI, 59,627 flip-flops in 221 clock and LSR pairs, at least 7,680 of 10,455 tiles (c27ba6e); the netlist of bb5e125 fails it (3,276 flip-flops from 240 signals) and did not place (`runs/pnr-control-sets.md`) |
| Out-of-context timing, a third over each clock | tx 167, mem 178, sched 113, rx 167, host 80 MHz | not met: the launch planner reaches 129.8, 152.8 and 146.1 MHz on seeds 1 to 3 of head (39966a0), with leaves three cycles after a drop, and 167.6, 155.6 and 147.7 on 0f0378f, with the flip-flops behind kept wires kept, as the device has them (`runs/ooc-planner-kept-copies.md`; 152.0, 156.5 and 158.4 on 3801485 on the same flow). Out-of-context flows before 0c12407 merged those copies, and the other figures here come from them: with the committed flip-flop mapping one port's clk_tx 178.6 on seed 1 and its receive clock 181.5 and 174.0 on seeds 1 and 2, the scheduler 134.8 on seed 1 (`runs/2026-12-25-full.md`); before it mem 182.5, 183.0 and 183.2 with the request slots (f3a000e, `runs/ooc-region-links.md`; 187.3, 187.0 and 185.4 on 8d3f34a, `runs/ooc-mem-links.md`), sched 124.1, 129.6 and 133.1 with the watermark restart (15bfeba) and 130.6 on seed 1 with the end markers (3beef0d, `runs/ooc-end-markers.md`; 120.5 and 123.2 on f3a000e, 128.8, 129.9 and 124.8 on 5397f0a, `runs/ooc-sched-close.md`), slip loop 129.7 and 128.2 (c467726; 124.7 and 127.0 on f3a000e), host 147.0 and 147.3 (`runs/ooc-links.md`), one port's transmit side 171.6 on seed 1 and its receive clock 178.2 to 189.5 (ceaf885, `runs/ooc-planner.md`). Earlier planner figures: 163.2 and 156.7 on seeds 1 and 2 of f5c071d and 152.3 and 163.4 on 7602801 (`runs/ooc-planner-marker-rank.md`, `runs/ooc-planner-time-load.md`), and their merge 159.7 and 150.7 with the synchronous resets on LSR and 130.5 and 147.1 with them in LUTs, as the flow now builds them (`runs/2026-12-25-full.md`), 156.4, 154.2 and 155.8 on af1dfea (`runs/ooc-planner-second-round.md`), 148.3 and 153.4 on seeds 1 and 2 of c467726, with the pass-over of dropped heads, the drop of entries whose port was down and the post clear at a time-base load (164.0, 167.1 and 164.5 on 3801485; `runs/ooc-planner-pass-over.md`, `runs/ooc-planner-waited.md`; 162.9 and 167.3 on e88a185, `runs/ooc-planner-167.md`; 173.1 and 168.4 on f163825 before the group epoch on posts, 148.7 and 148.5 on cebe7bc). Also missed: one port's transmit side 161.5 on seed 2 of ceaf885 and 151.75 on seed 2 of 60091b3, the memory unit's clk_tx 164.6 on seed 1 of f3a000e (known issue 40) |
| Whole-device place and route, every clock and hold | met on the committed seed and one other | not met on head: `make full` on c27ba6e placed all four seeds, with clk_tx estimated at 79.4 to 100.2 MHz, and router1 reached the four-hour limit on every seed with 64,446 to 118,215 of about 324,000 arcs left, while router2 diverged on seed 1's placement after 45,839 overused wires (`runs/2026-12-25-full-c27ba6e.md`, known issue 44). Met on the release by `make full`: seed 1 (committed) clk_tx 137.04, clk_mem 138.89, clk_sched 113.39, receive 135.26 to 159.57, clk_host 126.42, clk_ref 226.76 MHz against 125, 133.33, 85.01, 125, 60 and 25, and seed 4 clk_tx 126.58, clk_mem 148.81, clk_sched 110.01, receive 126.29 to 165.29, clk_host 129.94 MHz, no hold violation, exit 0 without `--timing-allow-fail`; `tools/timing_summary.py` passes. Seeds 2 and 3 reached the three-hour limit while routing; their single runs on the same netlist missed clocks (known issue 1) (`runs/release-1.0.md`). Head (ffecef5, with the rx power-up fix, so the placements are drawn anew): seed 4 meets every clock but the receive clock of port 0 (`clk_rx[3]` 122.17 MHz against 125; clk_tx 140.45, clk_mem 153.85, clk_sched 116.74, clk_host 128.42, other receive clocks 151.06 to 160.57 MHz, no hold violation), limited by port 0's rule-check block RAM output (4.26 ns clock to output, no output register) routed 3.92 ns to a register placed 41 columns and 42 rows away. Seeds 1, 2 and 3 were stopped while routing (42,150, 60,867 and 22,520 arcs left) to land this session; seed 1's placement estimate was clk_tx 107.7, clk_mem 104.6 MHz. Not run as `make full` (`runs/release-1.0.md`). 02f15bd (receive buffer fix, before the rewrite): seed 4 meets every clock with no hold violation (clk_tx 131.53, clk_mem 153.37, clk_sched 101.92, receive 132.07 to 155.30, clk_host 130.96 MHz), seed 1 misses clk_mem (120.21) and port 0's receive clock (123.85, known issue 42), so the committed seed does not close (`runs/2026-12-24-rewrite-size.md`). Head (`make full` on 5752962): not met. HeAP places all four seeds again, but by the placement estimate clk_tx reaches 84.41 to 91.65 MHz, clk_mem 92.70 to 115.14, port 0's receive clock 85.84 to 99.69 and clk_sched 77.25 to 96.13 on seeds 1 to 4, and router1 was stopped after 2 h 19 min with 140,000 to 161,000 arcs left on every seed (`runs/2026-12-25-full.md`, known issue 44) |
| Crossing delays | every crossing within its bound, setup included | met on the release's seed 1: 219 of 219 groups (1,381 endpoints, 361 dual-clock RAMs), ring RAM writes 5.18 to 6.75 ns against 11.76, the PLL lock rows by structure (`runs/release-1.0.md`). Not run on head (c27ba6e), as no seed routed |
| Bitstream | built from the routed design | built by `make full` from the release's seed 1 (1,807,260 bytes, not committed); not built on head (c27ba6e), as no seed routed |
| Launch planner (closure structure) | built, every clock met | built (fb3d1a5 to ceaf885): the arbiter and every port's launch state in one region, three-register links, lead of 7 cycles, time copies; every clock met on seeds 1 and 4 of the release |
| Per-stream MAC and VLAN rewrite | later change, under a tenth of the transmit unit, closed again on the same pins | built and tested, not closed: 91 of 91 scenarios but the full-length ones pass on 20006b0, fifteen of them the rewrite's, `rate_64_4port_tag` matches the model (5.68 M departures a second), the rewrite unit testbench passes (359 frames, eea3ed8); 533 LUT positions and 2 block RAMs against 1,000 and 3.2; no whole-device placement of it yet, and the pin, bank and I/O lines of the LPF were not changed (`constr/jacinth.lpf` untouched since release 1.0) |

## Known issues

1. Two of four seeds close. In the release's `make full` seeds 1 and 4 meet every clock, and
   seeds 2 and 3 were stopped at the three-hour limit while routing (now four hours). They placed
   exactly as in their single runs of the same netlist on a2fc522, where seed 3 missed clk_mem
   (126.37 MHz) and seed 2 missed clk_tx, clk_mem and one receive clock (118.65, 121.36 and 109.83
   MHz). The placer's timing weight of 60 was chosen from placements of two seeds (by nextpnr's
   estimate clk_tx 79 MHz at the default weight, 103 and 107 at 30, 110 at 60), and at 30 seed 1
   missed clk_tx, clk_mem and a receive clock by under 1 MHz (124.16, 133.17 and 124.80) after
   routing, so the margin depends on the placement (`runs/2026-12-23-twelfth-place.md`), and any
   change of the netlist draws the placements anew. The design still fills 75 % of the LUT cells;
   router2 did not converge on it (about 9,600 overused wires untimed), and router1 took 1.0 to
   1.3 hours beside the other release steps. On ffecef5, whose rx change draws the placements anew, seed 4 misses
   only port 0's receive clock (122.17 MHz), on a path from a block RAM output without a register
   to a register placed across the die, and seeds 1 to 3 were not routed to the end.
2. The launch planner is built (`doc/launch_protocol.rst`). It departs from its model-checked
   specification in two places: a flush holds the port's restart until every decision in flight has
   left, so decided frames keep their data and reports and no flush epoch is carried, and each
   post carries the group epoch of its port's last report rather than the current one (known issue
   4). The planner's events count 6 and 7 cycles later than the
   arbiter's (a pause 13 cycles after the port reads it, a link change 12 cycles after its in-band
   state). Out of context the planner reaches 162.9 and 167.3 MHz against 167 on e88a185 (148.7
   and 148.5 on cebe7bc; known issue 6). Its
   seven counterexamples are top-level scenarios (`planner_*`); `planner_post_across_reset` reaches
   its fault only with the `drop_posts` hook, because our slip loop posts every new entry again
   about 100 us ahead, and `planner_link_drop_post` needs the `stale_post` hook, because our loop
   never posted f above 410,008. The planner models leave out more than one port in the message
   model, the third stage of the sched links, and resets, rejoin and watermarks in the pipeline
   model.
3. Registered links with credits now carry ring writes, line and descriptor requests, memory
   requests from the held requests into each channel's request slots and their credits, memory
   port, descriptor and loader words, loader write data, retire accepts and register accesses
   between regions, and the planner's links to the ports. The flush level lands in a register of
   the scheduler's own. The descriptor response FIFO, its landing FIFOs and the merge sit with the
   scheduler, which still hands its ready back to that FIFO in the same cycle, so the handshake
   stays inside one region only where the placer keeps them together (regions are not used,
   known issue 28). These links were timed out of context only (`runs/ooc-region-links.md`); no
   whole-device route has been made with them and no routed figure per link has been read.
4. Posts carry a 5-bit group epoch (566f34b). The planner steps it on a link change, the end of a
   dropping state, a restart, and a pause request that can end or shorten a pause, and the slip
   loop learns it from each port's launch reports. A post is used only if it carries its port's
   epoch and the port has reported since the last step, so after each group event a port's posts
   are ignored, and its held posts dropped, until its next leave. The count advances only once
   between two leaves of its port (9c8b937), and a port leaves only while its report queue has
   room, so a post in flight is at most 29 advances old and the 5-bit wrap cannot be reached;
   before that, `epoch_wrap_idle_port` showed an idle port take a post 32 steps old as current. The top-level bench checks the wrap in every scenario of the RTL
   build (`doc/launch_protocol.rst`, "Wrap check"). No model checks the wrap, and the Murphi pipeline model tags posts with the current epoch rather than the last
   report's. Our slip loop never posts a pause bound,
   so the zero-quanta cases are reached only through the `stale_post` hook, which marks the port's
   epoch as reported when it injects. The tx unit testbench no longer exercises the two-leave skip
   after a dropped entry on its own, because the epoch now ignores those posts first, and no test
   tells the rejoin and end-of-dropping steps apart from the drop step. The step is an OR of the
   four copies' events that reaches every copy's epoch register in one cycle. On 566f34b it was the
   worst clk_tx path of the HeAP placement (13.2 ns estimated, from a port's restart through the
   event logic); e88a185 registers each port's event from the next state of its terms, in the same
   cycle, so the OR now starts from one register per port. That path is within clk_tx on the
   committed seed's route of a2fc522, where every clock is met.
5. The design is larger than the unit estimates: 75,957 LUT cells (90 %), 60,839 flip-flops and
   183 block RAMs on head (39966a0; 70,773 LUT cells, 84 %, on c27ba6e), against 50,300 LUTs and 132 block RAMs (20 EBR for the slip loop's
   four 1,024-entry snoop FIFOs, 4 for per-stream stop limits). Split as measured on 60091b3
   (`runs/synth-size-survey.md`), the packed cells are about 42,000 of logic, 19,600 of carries (8,260 CCU2C, many of them 64-bit time compares and sums) and
   8,460 of LUT RAM with the slots its write ports block (1,410 DPR16X4 in some 40 small
   memories, the largest the planner's report queue at 36 a port, so the 21 free block RAMs could
   take only part of it). The transmit side, the memory unit and the scheduler
   with its slip loop are the overruns. The registered links add about 2,000 sched flip-flops to
   the transmit side, the planner's links and copies about 5,500 flip-flops, the memory links
   about 1,200, the scheduler's copies about 800 and the rings' write stages about 1,500. The
   launch planner alone has 11,336 LUT4, 3,255 CCU2C and 13,826 flip-flops out of context, a
   third more than before the mends of 3801485 (8,676, 2,587 and 11,437;
   `runs/ooc-planner-kept-copies.md`). With leaves three cycles after a drop (d4755c7) it has
   14,524 LUT4, 3,807 CCU2C and 14,678 flip-flops, and the whole design synthesizes to 45,407
   LUT4, 8,801 CCU2C and 60,447 flip-flops against 42,211, 8,260 and 59,627 on 0f0378f
   (`runs/planner-drop-spacing.md`); it packs to 75,193 LUT cells (89 %), and head, with the
   lost ends written again and the longer drop lead, to 75,957 (45,833 LUT4, 8,929 CCU2C and
   61,077 flip-flops synthesized). Neither has been placed. On 60091b3, 2,725 of the LUT4 built the synchronous resets
   that were on LSR before (known issue 44). The design as released packed to 63,016 LUT cells (75 %) and
   54,077 flip-flops (a2fc522). Its 64-bit time compares cannot be narrowed, since their operands
   can lie any time apart, and the planner's decision counters can share one incrementer per
   port for 745 fewer cells, at a cost in its timing (`runs/planner-compare-width.md`, branch
   `size2`, not merged).
6. Out-of-context margins missed: the launch planner of head reaches clk_tx 167.62, 155.55 and
   147.71 MHz on seeds 1 to 3 against 167, with the synchronous resets in LUTs and the flip-flops
   behind kept wires kept, as the whole design has them (`runs/ooc-planner-kept-copies.md`). On
   that flow the planner of 3801485, before the mends, reaches 151.95, 156.52 and 158.35, so the
   mends cost nothing on average (157.0 against 155.6 MHz), and the drop from the figures stated
   before them (164.0, 167.1 and 164.5 on 3801485) comes from the flow. Out-of-context flows
   merged the kept copies until 0c12407, so every other unit figure in this README, and the
   planner's figures in the run records before it, come from netlists with fewer reset copies
   than the device has. Single seeds move by 10 to 20 MHz between trees of nearly the same logic.
   The second round of timing changes on the planner (`runs/ooc-planner-second-round.md`, the
   branches `timing2` and `timing2-tried`) moved single paths but gained on no three seeds. Its worst paths
   are the group epoch's step, fed by every port's link state and marked count, the waited
   compares from the head queue, the post slots' due test, and the report crossing's write side
   inside `async_fifo`, with routing 64 to 80 % of each. Also missed, on seed 2 of ceaf885, one
   port's transmit side (161.5 MHz, limited by the MAC's header offset compares into the byte
   tag), and on seed 2 of 60091b3 (151.75 MHz, seed 1 178.57, `runs/2026-12-25-full.md`).
   With leaves three cycles after a drop (d4755c7) the planner reaches 141.54, 142.65 and 131.56
   MHz on seeds 1 to 3, head (39966a0) 129.79, 152.84 and 146.11 (144.30 and 135.63 on seeds 1 and
   2 of 3aad3a4), limited on seeds 1 and 2 by the arbiter's decision loop with 83 to 90 %
   of it routing (`runs/planner-drop-spacing.md`).
7. Memory budget: the controller opens a row for 0.88 to 1.00 of all requests in the rate runs, so
   the budget now charges a row per request. At the worst stored length (65 bytes) a channel needs
   50.9 % of its cycles for data, 71.4 % with the banks spread and 90.7 % with every frame in one
   bank. The specification's 70 % efficiency holds only with the banks spread (71.3 %); in one bank
   it is 56.1 % by the model, yet `rate_69_4port_one_bank` keeps line rate (89.6 % of cycles).
8. I/O timing rests on assumed figures: the PHY clock delay, the SDRAM part timing, the bridge
   timing, equal output delays of the SDRAM clock and command pins, and the pairing of IDDRX1F
   outputs in the behavioural DDR model. The RGMII receive path may need input delays once the clock
   insertion is measured, and the bridge read hold margin is 0 ns.
9. The slip loop needs about 17 scheduler cycles per frame per port, so at line rate with four ports
   only 76 to 79 % of departures get a posted time (harmless, since posts are only lower bounds). A
   go sweeps for up to 96.4 us with all 1,024 streams on one port, close to the 100 us lookahead.
10. Receive side: the tester works in full duplex only. A half-duplex link shows in RX_STATUS bit 2
    and is latched in RX_EVENTS bit 1, but the transmitter neither defers nor detects collisions.
    MDIO reads were checked only against our own PHY model. A reset caused by a stopped receive
    clock keeps the counters and rules, and only frames that ended in the last 128 rx cycles before
    it can be lost; `rx_clock_stop_counters` reads every counter after such a reset and accepts
    either outcome for a frame that ended in that span. The receive scenarios judge each latency to
    within 12 rx cycles, because the lag of the rx time base is not specified, so bins 0 to 6 are
    not checked, and `rx_latency_rejected` accepts either outcome for a frame whose SFD lies within
    16 rx cycles of either end of the invalid span, because the rx cycle in which the SFD is taken
    is not specified either. `rx_ctrl_sticky` and `rx_rule_write_during_frame` cover RX_CTRL, the
    sticky RX_EVENTS bits and rule and LAT_CTRL writes inside a frame. Not covered at the top level:
    an RX_EVENTS write in the rx cycle of a link loss, frames between a receive clock's return and
    the reset release, clock stops under 2.5 us (the receive check refuses them), rule writes inside
    a frame at 100 Mb/s, and RX_STATUS bits 1 and 2 while the link is down, which the specification
    leaves open.
11. A stream stopped before the end of its last loop ends with an end marker in its ring instead of
    a FINAL entry, and a stop-all with one port marker in every ring, so the port rejoins after a
    later link drop (`link_drop_stopped_stream_rejoins`, `stop_all_link_rejoin`). A tx reset keeps
    the seen set and its count, so every stream under way counts as dropping in PORT_STATUS bit 3,
    and in the group's rule that ignores posts, until it rejoins or ends. The slip loop walks the
    entries that the reset cleared unreported, and the scheduler writes each FINAL entry and marker
    among them again as a marker ahead of the port's new entries (specification, Link down and
    rejoin), so a stream whose end the reset lost stops counting at that marker
    (`tx_reset_lost_final_rejoins`, `tx_reset_lost_marker_rejoins`, `reset_tx_lost_final_rejoins`).
    An entry that is not first of set, of a stream outside the set, is dropped and puts its stream
    in the set dropping, and port markers are numbered, so one that had left before the reset is
    ignored when it is written again (`reset_tx_marker_left_stream_drops`). Not met: a stream
    whose entries were all still in the ring at the reset, none having left, drops as it should
    but counts toward bit 3 only from its first entry after the reset
    (`reset_tx_ring_only_stream_drops`, a listed miss: bit 3 reads clear at 460,000 and set at
    560,000). A stream number armed again whose first entry left unreported just before the reset,
    together with the end of its previous run, leaves the set at that run's marker, and its next
    entry is dropped and makes it dropping again, so bit 3 misses it in between. No test re-arms a
    stream whose end was lost, and the time the
    markers take is checked in the scheduler's unit testbench alone. The figure of 540 unreported
    entries a port, in the specification (Link down and rejoin), RING_LEVEL's description and the
    slip loop's comment, predates the head queue of four and the report queue of eight. Counted
    from the queues it is about 543 to 548, which would move the markers' bound from 80.0 to
    about 80.4 us, still below H, and stays well within the snoop FIFO's 1,024; it has not been
    recounted from the RTL line by line. The model has no port marker
    and stands in for a stop-all with a stop time after which nothing is compared. The scheduler's
    FINAL flag and the markers are checked by its unit testbench only. A second stop of a stopping
    stream keeps the first limit and is answered with status 0 (`stream_stop_twice`). A stopped
    stream stays active, and keeps SCHED_STATUS bit 4 set, until the pop of its first entry above
    the stop limit, so a stream with a long gap holds the configuration lock that long (a stop-all
    ends it at once). Entries in flight on any port lock the speed of every port (PORT_STATUS bit
    5).
12. The image builder takes captured frames up to 2,047 bytes. The receive side still counts a
    returned frame above 1,518 bytes as oversized unless it carries one 0x8100 tag (1,522), so a
    frame with an 0x88A8 tag or two tags above 1,518 is counted as oversized.
13. One GO can wait behind a running go sweep and is judged when its own sweep starts; a further GO
    before that is refused with status 3. The netlist smoke bench takes a go's time from the GO
    write, so it would judge a waiting go too early. `arm_during_sweep` arms two streams while the
    first sweep runs, at entries it has not reached.
14. Flushes and resets: a sched flush does not clear the line FIFO from tx to mem, so a line that
    retires after a port's restart would be counted against the new refill (no scenario reaches
    this, because the scheduler writes no ring entry for 1,024 sched cycles after its release).
    During a tx reset the MAC holds TXC low, so the RGMII transmit clock stops while the reset
    lasts.
15. Power-up values in simulation: a registered reset copy that powers up high gives the simulator
    no reset edge, so registers without a reset could take values from the first cycle's unreset
    inputs. The planner now counts a leave into its seen-stream set only outside a restart
    (ceaf885). Every unit testbench runs power-up seeds 1, 2, 3, 6 and 9 and passes on all five
    (4e80d44). `tb_sched_top` failed on seeds 3 and 6 because its monitors took the scheduler's
    ring write and watermark at the first clock edge, before the reset copy had acted, and no RTL
    change was needed. The seeds randomise only registers that the RTL neither resets nor
    initialises, and the top-level bench does not randomise power-up values at all.
16. The netlist smoke run covers `smoke` only, as a zero-delay simulation; the launch reports'
    stream and length bits do not survive synthesis, so the netlist build takes them from the ring
    entries. The time base `transmit.tick` loses its driver on 60 of 61 bits in mapping, so
    `gate_probes.py` reads it from the flip-flops loaded from `tick_next`, and the planner's sweep
    register is kept by name for the bench. `gate_probes.py` prints that 16 of the 159 bits of the
    report crossing's write data have no driver in the netlist (on 5752962 and c27ba6e), and the
    run passes with them; we did not check which report fields they belong to.
17. Icarus rejects some constructs in the memory, receive and scheduler RTL, so the four-state run
    uses the RTL as elaborated by yosys, where a mux with an unknown select gives an unknown output.
18. Line coverage is 95.6 % of 2,223 lines on 5752962. Below 90 % are `loader_front` (60.5 %, its
    error exits for a bad address, a reset or time-out during a load, and the discard of a refused
    write), `reg_master` (80.0 %), `tx_regs` (80.3 %), `host_cmd` (80.4 %), `gray_count_sync`
    (81.2 %), `tx_refill` (82.8 %), `clocks` (87.5 %) and `tx_planner` (88.9 %). Most of their missed lines
    are function branches ending in `return`, state machine defaults and error paths that no scenario
    causes. Coverage skips a scenario with build parameters (`planner_copy_without_depth`).
19. yosys merges registers of equal inputs even when the declaration carries keep, so
    `flow/synth.sh` now marks every flip-flop that drives a kept wire as kept itself (1,012 cells on
    1bbd913). Before that, a register copied to split a wide fan-out, and its original, had to carry
    keep on an always block of their own and be a variable or array element of their own. A
    replicated vector such as `{2{x}}` in a keep block is still merged. An unpacked array of copies
    is mapped through a memory and loses its keep, and one-bit copies with an asynchronous reset
    were merged into their link registers even in keep blocks of their own, so the scheduler's
    decision copies of the ring valid flag and epoch have no reset. nextpnr names `domain_rst` and
    `clk_rx` by flattened bit, so `clk_rx[3]` and `domain_rst[3]` belong to port 0.
    `flow/floorplan.py` assigns cells to regions by name prefix, but yosys names some cells after
    their input net (93 cells of 5397f0a carry another unit's prefix), so a floorplanned run would
    hold them in the wrong region.
20. The scheduler's heap stages 3 to 9 still copy their block RAM outputs into registers and run
    three 74-bit compares each. The DP16KD output register was tried in place of the copies and
    dropped, because a child then goes from one level's block RAM through the write multiplexer into
    the next level's in one cycle (118.2 and 108.1 MHz out of context against 113).
21. `sched_rate` reads its operands for four cycles after `in_valid` and relies on the caller to
    hold them, which only a simulation assertion checks; RATE writes are refused while SCHED_STATUS
    bit 4 is set, which is what keeps the rate stable.
22. Each planner copy counts its own decision times from load values that `tx_top` sends only at a
    time load, and each port's time copy is loaded the same way; no routed run has shown whether
    these nets are congested, beyond clk_tx being met on the committed seed's route of a2fc522, where every clock is met (`runs/2026-12-23-twelfth-place.md`).
23. Scenario gaps: `pll_relock_traffic` relocks only the tx PLL, with every port at 1000 Mb/s; no
    scenario relocks the mem or sched PLL during traffic, and the 66 tx cycles of time valid around
    the relock are not checked there. After a relock the heaps keep their keys, so streams play on
    at their scheduled times on the restarted time base; the specification leaves this open.
    `config_write_first_cycle` and `config_speed_write_first_cycle` write GROUP_MAP and PORT_CFG
    in the first cycle after the lock bit clears and the two `last_locked_cycle` cases one cycle
    earlier; RATE writes share GROUP_MAP's decision and are not timed to the cycle. These four,
    the C1 and C3 review scenarios, `planner_old_credit`, `planner_post_across_reset` and
    `planner_decision_after_flush` are timed to one cycle against host and PHY timing and fail
    with "must be retimed" when it moves. The top-level check accepts a
    post later than the rule after a peer's link drop when the frame still leaves at the model's
    time. No scenario exercises the epoch compare in the scheduler's ring credit count: a copy
    without it passes `planner_old_credit`, because each session restarts the count from the freed
    pointer that the handshake has cleared.
24. `rate_quarter_second_69` has no result on the release: it reached its four-hour limit in the
    release's `make full`, beside four place-and-route runs. With the trained `-O3` testbench build
    it matched frame for frame in 2 h 25 min on 9b85775, in 1 h 50 min inside `make full` on
    5752962 and in 1 h 35 min on c27ba6e (1,404,496 departures, 5.62 M a second, 269.7 MB/s read
    per channel).
25. The summary table of the release run called seeds 2 and 3 "placement unfinished" and the
    quarter-second run "not run", because `tools/release_summary.py` read only router2's progress
    and gave a simulation time-out no figure. c5dfdd7 fixes both, and `runs/release-1.0.md` quotes
    the table the fixed tool makes from the same run.
26. Register accesses to the scheduler take one sched cycle more than to other domains, and its
    watermark can trail a rising heap top by one cycle. Line requests take 4 more tx cycles,
    descriptors 5 to 6 more mem cycles and loader bursts 3 more cycles than before the memory links.
    The request slots add 2 mem cycles between a held request and the arbiter's pick for every
    source, and a source sends one request per channel every 7 mem cycles at most; descriptor
    requests take 2 more sched cycles to their FIFO; a flush starts and ends one sched cycle later;
    and the time base reaches sched and the receive ports two tx cycles later, which adds 16 ns to
    the uncorrected lag in every latency L. In the mem unit testbench the loader's write and
    read-back takes 621.8 us instead of 602.5 us, and with every frame in one bank the 65-byte
    reads reach 0.623 of the cycles instead of 0.633 (spread layouts 0.951 and 0.932, from 0.949
    and 0.925).
27. Every domain reset but the host's reaches its registers through local two-register copies
    (doc/clocks_resets.rst, "Distribution"), so every register sees it two cycles after its
    `reset_sync`. Each `reset_sync` output still reaches every first stage of its domain's copies
    (30 for tx) in one cycle as data. That path is within its clock on the committed seed's route of a2fc522, where every clock is met (`runs/2026-12-23-twelfth-place.md`), and in the static
    placement of ad93275 (seed 1) the distance estimate puts it at up to 11.0 ns for tx, 9.9 ns for
    mem and 10.7 ns for the time base, against 8, 7.5 and 8 ns. While a clock is stopped its
    registers keep their last values and enter reset two cycles after the clock runs again, within
    the 32 ref-cycle hold. Six reset scenarios were retimed for the copies (a host write or reset
    time moved by 8 or 16 ns), and in `review_sched_flush_on_wire` port 0's frame now leaves in the
    reset cycle instead of one cycle before it.
28. Placement regions cannot be used with nextpnr at this fill: with the floorplan's regions the
    static placer's legaliser ran for more than 35 minutes without finishing on two seeds, and the
    HeAP placer did not finish its first legalisation in 30 minutes; holding the four receive ports
    alone, the static legaliser ran for over 25 minutes and was stopped
    (`runs/2026-12-23-tenth-place.md`). The static placer solves without the regions and legalises
    each held cell outwards from where the solution left it.
29. The planner's logic cut (cebe7bc) was checked by a bounded SAT equivalence of the arbiter over
    10 cycles from zero registers and by random co-simulation of the port copy against its earlier
    form (2 million cycles on each of two seeds), besides every testbench, not by a full proof
    (`runs/planner-logic-cut.md`). The seen bitmap's block RAM output has no output register (4.26 ns
    clock to output) and limited the planner's out-of-context seed 2 on ad93275 where it was
    placed far from its reader.
30. Each time base crossing encodes the count in a Gray register beside the time base and passes it
    through a middle register into its last tx register, which `flow/floorplan.py` holds with its
    destination, so the count leaves the launch region on a registered link, at the cost of 610
    flip-flops. No whole-device route has measured these stages.
31. The host reset has no copies and reaches 621 registers, 116 of them on the host side of the
    loader FIFOs in `mem_core`, so it runs from the bridge to the memory unit; it is within clk_host
    on the committed seed's route of a2fc522, where every clock is met (`runs/2026-12-23-twelfth-place.md`).
32. On f3cbefe `flow/floorplan.py` counts the launch region at 90 %, above its 88 % limit, so a
    run with regions stops before placement (known issue 28 gives why regions are not used). The
    script also holds each port's line request sender in the memory region instead of beside its
    port. It holds the descriptor return with the scheduler by a list of register names, so a
    register renamed in `mem_core` falls back to the memory region, and it leaves the descriptor
    request link and the time base's middle registers free.
33. The SDRAM margins as built (doc/budgets.rst) assume the same 4 ns output delay on the SDRAM
    clock and command pins; no routed report has confirmed it. The flow cannot read it either:
    nextpnr's detailed timing report lists no clock net, so it gives neither the insertion delay of
    `clk_mem` at the command registers nor that of `clk_mem_shift` at the clock pin's ODDRX1F
    (seen on a small design with one PLL, that ODDRX1F and two command registers on the same pads).
34. The time base's freeze count, digit sum and time-valid register are kept in one copy per phase
    register and per planner copy (d63552a), equal by construction and checked equal only by a
    simulation assertion in `tx_top`, which the unit and top-level runs exercise.
35. The static placer's final legalisation did not finish within 80 minutes on 081fc3a, with and
    without placement regions, which is why the flow moved to HeAP. HeAP took 45 to 60 minutes a
    seed beside other jobs, and one region per planner copy and transmit port (43 to 69 % full)
    stopped it with `Unable to find legal placement for all cells`, so the floorplan's regions are
    still not used (known issue 28).
36. Routing a saved placement (`--no-pack --no-place`) drops the clock constraints nextpnr derives
    from the PLLs and pins and keeps the router settings stored in the netlist, so such a route
    times every clock at 12 MHz unless the clocks are set again. The saved-placement figures in
    `runs/2026-12-23-twelfth-place.md` set them in a pre-route script; the flow itself never routes
    a saved placement.
37. nextpnr prints its hold count only when it is not zero, so `tools/timing_summary.py` reads the
    absence of that line as no hold violation.
38. On the release RTL, RX_EVENTS bit 0 reads 1 on every port after power-up in simulation, and
    the ports skip their power-up clear pass (`rx_ctrl_sticky`). The domain holds rise one ref
    cycle after power-up begins, and `rx_reset_kind` took that rise for the reset of a stopped
    receive clock. Whether it shows on the device depends on the power-up values of the reset
    flip-flops. ffecef5 makes `rx_reset_kind` take no rise as a new reset for 16 ref cycles after
    power-up; on the device that relies on flip-flop initial values, as the power-up counter in
    `reset_ctrl` already does. ffecef5's whole-device figures are in the place-and-route row.
39. The plan says a paused port stops popping its heap; the design, like the pop rule of the
    specification, lets a pause hold only the ring, so the heap goes on popping as far as the
    lookahead until the ring is full. Stop limits are judged at the pop, so a stream stopped during
    a pause can be removed before the pause ends. The specification now says so.
40. Out of context the memory unit's clk_tx reaches 164.58, 167.70 and 196.89 MHz against 167 on
    seeds 1 to 3 of f3a000e (191.68, 184.33 and 195.24 on 9b85775), although the line request
    logic that it times did not change. The worst path of seeds 1 and 2 runs inside a line
    request FIFO's write side in `async_fifo`, from the link's epoch synchronizer through the
    ready term and the push into the write pointer's carry chain (1.85 ns of logic and about 4.2
    ns of routing), the path that was already the worst of base seed 2. It is the same FIFO write
    side as the planner's report crossing in known issue 6, and it is not fixed.
41. The request slots, their links and the time base stages add about 1,830 flip-flops
    (56,417 synthesized on f3a000e against 54,591 on 9b85775) and 99 LUT4, which adds to the slice
    fill of known issue 1. From their merge on the design does not place (known issue 44).
42. Port 0's receive clock missed on seed 1 of 02f15bd (123.85 MHz against 125), where the frame
    buffer's block RAM output (4.26 ns clock to output) was routed 3.81 ns to a register that the
    placer put far from the RAM. The frame buffer is now read through the block RAM's own output
    register (0.70 ns clock to output) and one fabric register. yosys does not infer that register,
    so `rtl/common/ebr_ram.sv` instantiates the DP16KD when synthesis defines `EBR_CELLS` and is
    behavioural otherwise, and the rx unit run compares the two forms on the DP16KD model of the
    netlist simulation. Out of context, rx_port reaches 170.91 and 177.27 MHz against 167 on seeds
    1 and 2 (174.37 and 178.13 before), limited by the counter logic, and the buffer's slowest arc
    on seed 1 fell from 5.13 to 2.20 ns. No whole-device placement has been made with the change,
    so seed 1 is not yet shown to close. Seed 1 of 02f15bd also missed clk_mem (120.21 MHz) on a
    path inside channel 1's controller.
43. The stamper reads each profile during its frame, beside the stored bytes it replaces, and not
    ahead while the frame before is sent as the plan has it, because the next frame sent is known
    only from its own launch decision. A host profile access therefore waits while a port reads,
    at most 320 tx cycles (2.6 us).
44. Head does not route, so release 1.1 is not made. It fills 90 % of the LUT cells (75,957 on
    39966a0, 84 % and 70,773 on c27ba6e, known issue 5), where the release routed at 75 %. In `make full` on c27ba6e HeAP placed
    all four seeds in 87 to 133 minutes, with estimates of clk_tx 79.4 to 100.2 MHz against 125,
    clk_mem 90.5 to 100.0 against 133.33, port 0's receive clock 82.3 to 89.0 against 125 and
    clk_sched 80.7 to 96.0 against 85.01. Router1 started each seed with about 324,000 arcs and
    had 64,446 to 118,215 left when the step's four hours ended, seed 3 clearing about 12 a
    second. router2 on seed 1's placement came down to 45,839 overused wires at its fifth
    iteration and rose in every one after, with the overuse spread over the whole die
    (`runs/2026-12-25-full-c27ba6e.md`). On 5752962 (83 %) router1 was stopped after 2 h 19 min
    with 140,000 to 161,000 arcs left (`runs/2026-12-25-full.md`). Even a seed that routed would
    not close: the release's estimates routed 20 to 37 % faster, which would put clk_tx at 95 to
    137 MHz and port 0's receive clock below 125 MHz on every seed. Tried since
    the release: placement had stalled on clock and LSR pairs, which the synchronous resets in
    LUTs mended at a cost of 2,725 LUT4 (`runs/pnr-control-sets.md`); the static placer's strict
    legalisation did not finish in 25 minutes; timing weights, density and control-set awareness
    were tried on the stall, not on routing; router1 and router2 on these placements. What limits
    it is the fill, so the design must lose about 7,800 LUT cells from c27ba6e's count, and about
    12,900 from head's, before a layout can succeed.
    The largest shares are the launch planner (11,336 LUT4, 3,255 CCU2C, a third more than before
    the mends of 3801485), the carries (19,600 cells on 60091b3, many of them 64-bit times) and the LUT RAM (8,460
    cells with the slots its write ports block). Measured savings so far: the decision counters'
    shared incrementer (745 cells, branch `size2`, slower on two planner seeds) and the rings read
    through the block RAM output register (824 flip-flops, no LUT cells, `runs/synth-size-survey.md`).
45. Planted fault P5 (`rtl/rx/rx_port.sv`, reset value of `match_read_open` set to 1) is not caught,
    and `tests/planted.tsv` lists it as a miss. The flag picks only the data sent with a rule
    access's response, a rule read sets it before its own response, and the bridge sends no data
    with a register write reply, so no port shows the fault (`runs/planted-p1-retired.md`).
46. The Murphi launch models hold the pass-over of dropped heads, the drop of entries whose port was
    down after their s, and the end markers (never sent, no rank, a lone marker's bound, the seen
    set and the rejoin), and check every sent frame against the peer frames sent before it
    (`launch_messages`, `planner_drops`). The drop model decides from the state of each cycle and
    has no posts, restarts or second port marker. Its certain drops are due three time units before
    s, as soon as they reach the copy, and it has at most one tx reset per run, which loses ring entries and clears the counted
    bits, only before port 0's link has returned and never in a run with a pause, to stay under
    five minutes (6,539,214 states in 193 s on cfcae8d, 21 of 21 planted variants caught). Each of their traces has a test on the RTL
    (`doc/launch_protocol.rst`, "Drop model traces and their tests"). The spacing of leaves after a drop
    (3 tx cycles) and the arbiter's view of a new head (5 cycles after a launch, 3 after a drop)
    are pinned by the tx unit testbench at 1000 Mb/s; the 3-cycle view after a drop is not tested
    at 100 Mb/s.
47. Bridge: a memory write's data time-out also counts a slow host, so a 68.3 us gap in a write's
    data ends it with status 2 and discards the rest (its 4N bytes are still taken). A time-out in
    the middle of a read sends zeros under the status 0 already sent, and nothing tells the host.
    Words of a timed-out read that arrive after the next read has gone to memory could be taken
    as that read's data; they are discarded only while the loader is idle or padding. `host_cmd`
    has no time-out while it waits for the memory's status. The status of a read that is both
    refused and meets a mem reset is not specified.
48. `tools/sync_inputs.py` accepts a one-input inverter in front of a first stage (the four
    `phy_int_n` pins and 66 up-copy clears) and gating by registers of the stage's own clock (258
    Gray pointer clears), as neither can glitch. It requires only that the source clock differs
    from the stage's, not that it is the one the crossing table names, and it finds first stages
    by name, printing their count (926) rather than checking it against an expected one.
49. Time-base loads: the count of loads that tags the watermarks is 3 bits, and its wrap is
    excluded by timing (the zero marks replace old ones within about 300 ns, while 8 loads need 8
    TIME_CTRL writes of at least 133 ns each). Reports from before a sched reset are dropped while
    the report crossing is down, at least 1.28 us against a drain of about 35 cycles, and a mem
    flush does not clear the slip statistics, so reports from before it still count. The
    equal-s ordering key of `tx_port` (`last_time`, `last_seen`) survives a load, so a first
    entry after a load backwards with exactly the s of the last one before it would get k = 1.
50. One leave in three tx cycles after a drop is the planner's limit (specification, Link down and
    rejoin). Certain drops leave from 1,024 ns before their s, which would keep 42 of them with one
    s out of the way of the frame behind (25 at 100 Mb/s, the model test
    `test_run_of_drops_and_the_frame_behind` gives 42 and 44). The report path bounds a run first.
    A port alone leaves its first 22 drops 24 ns apart and the later ones 32 ns apart, the pace of
    its turn, so a frame behind more than 37 certain drops with s at or below its own leaves late,
    24 ns behind 38 and 32 ns more for each further drop, without counting as a short gap. A frame
    behind two or more entries of a down port whose s lie in the last cycles before the return
    leaves up to 24 ns late for each. The report path paces longer runs still (a port leaves only
    while at most 6 of its 8 queued reports are held, the turn collects a port's reports every 4 tx
    cycles and the slip loop takes one report per 58.8 ns for all ports), and while a port that is
    up holds more than 6 reports the arbiter holds every launch of its group, so a peer's frame can
    leave late although no key of the port bounds it. A certain drop also waits for its data,
    which the model takes as retired. The transmit buffer holds about ten frames of 1,514 bytes,
    and each drop of a longer run of such frames waits for the refill, about 3 us a frame.
    `drop_run_38_certain` fails by 24 ns, and `drop_run_long_frames`, twelve drops of 1,514 bytes,
    by 5,240 ns. `report_room_holds_peer` fails: port 0 holds 7 reports after eight certain drops
    while ports 2 and 3 fill the path with their drops at a link drop, and port 1's frame at
    470,200 leaves 320 ns late. In these cases the drops leave later than the model, which has no
    report path or refill, gives them.
51. `formal/equiv/cosim.sh` prints its PASS line only above one launch per 500 cycles, which the
    random traffic of its bench no longer reaches on most seeds, so its verdict on the planner's
    timing changes is read from its mismatch count (0 on seeds 1 to 3 over 4,000,000 cycles of
    af1dfea against 87612f8, with 972 to 1,001 tx resets each). A wrong carry into the pause end's
    upper bits is caught only at 4,000,000 cycles (`runs/ooc-planner-resets-in-luts.md`).
52. Block RAMs with a 36-bit port: yosys's mapping (`lattice/brams_map_16kd.v`) writes data bits
    0 to 17 on DIA and reads them on DOA of the DP16KD, while nextpnr's lowering of the PDPW16KD
    primitive, read in its public source (`ecp5/pack.cc`), takes them from DOB. The design uses
    only yosys's mapping, whose cell model the netlist smoke run simulates, so which order the
    silicon has is not checked, as there is no board.

## Layout

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog by unit: `host`, `sched`, `mem`, `tx`, `rx`, `top`, shared `pkg` and `common` |
| `constr/jacinth.lpf` | pin plan, generated and checked by `tools/pinplan.py` |
| `flow/` | synthesis, place-and-route, out-of-context and release scripts, unit file lists |
| `model/jcrmodel/` | bit-exact model and comparer |
| `tools/jcrimage/` | host-side image builder and capture reader |
| `formal/murphi/` | launch-order protocol models |
| `tb/` | unit testbenches, top-level testbench and models, gate-level helpers |
| `tests/` | pytest tests, scenario definitions (`tests/cases/`), planted-fault table |
| `doc/` | specification, interface, clocks and resets, pins, budgets, floorplan, design review, launch protocol, image builder |
| `runs/` | run records with report excerpts |

## Tools

yosys 0.69 with its built-in `read_slang`, nextpnr-ecp5 0.11.1 and ecppack, Verilator 5.046,
Icarus Verilog 13, Python 3.11 with pytest and docutils, and rumur 2025.02.02 from Debian.
