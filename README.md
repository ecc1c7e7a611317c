# jacinth-pcr

jacinth-pcr is the production image of a four-port gigabit capture-replay tester on the
LFE5U-85F (CABGA381, speed grade 8). It replays up to 1,024 stored streams from two SDR SDRAM
channels on four RGMII ports, holding each frame within 16 ns of its captured gap and the captured
order across the ports of an ordering group, and it classifies and counts the traffic that comes
back. The design is described in `doc/specification.rst`, its ports and registers in
`doc/interface.rst`.

## Running the tests

The test command is `make ci`, which `.ci/run` calls after installing pytest and docutils. It
takes 20 to 30 minutes on a 15-core machine from a fresh clone. The unit testbenches run five
power-up seeds side by side.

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
(`python3 tools/known_miss.py NAME...` accepts a listed miss of `tests/known_misses.tsv`), and
`make full` runs the release checks side by side: timing-driven place and route of four seeds,
line coverage, the netlist smoke run, the four-state run and the full-length rate runs, then the
timing summary, crossing delays and the bitstream, and ends with one table of every step in
`build/full/summary.md`. Each place-and-route run and `rate_quarter_second_69` have four hours,
so `make full` takes up to four hours and a few minutes. Synthesis and place and route are
repeated only when the content of their inputs changes.

## Status

**Release 1.0 is commit c71d661** (RTL of a2fc522). It is the last commit that was laid out and
signed off: `make full` from a fresh clone met every clock with no hold violation on the
committed seed and on seed 4, passed all 219 crossing groups and built the bitstream
(`runs/release-1.0.md`, known issue 3).

**Head** is the main line; its figures below come from a03b0d9, and the commits after it change
only this README, run records and documents. Its RTL holds the per-stream MAC and VLAN rewrite
and every mend made since the release, each with a test that fails on the commit before it:
every memory read carries its 4N data bytes whatever its status; a sent frame holds its peers
whatever its port's state; stopped streams end with end markers, so a port rejoins after a link
drop; entries whose port was down while they waited are dropped; time-base loads restart the
watermarks, posts and reports; a tx reset keeps the seen-stream set, and the slip loop's walk
writes the lost ends and joins again as markers, so every stream under way counts as dropping;
a port leaves again 3 tx cycles after a drop; certain drops lead by 20,800 ns and are reported in
runs of up to 8, so no frame waits for the certain drops of its port; a drop needs no data, and
the refill skips the frames of entries already dropped; a group peer waits for a port's report
room only where that port's key bounds it; and a tx reset together with a sched or mem reset
makes the planner forget its streams. Head has not been laid out: it packs to 92 % of the LUT
cells, where the release routed at 75 % and the last layout attempt, at 84 %, did not route
(known issue 1). So no crossing report or bitstream exists for it, and release 1.1 is not made.
The table gives each target as it stands on head, with the run record of each figure.

| Item | Target | State |
|---|---|---|
| Specification, interface, clock and reset plan, pin plan, budgets, review table | written | met (`doc/`); the design review's rows J1 to J4 and B1 to B2 of the join markers and the refill skip are in `doc/design_review.rst`, J2 to J4 open (known issue 7) |
| Bit-exact model, image builder, their tests | in CI | met: 673 pytest tests on head |
| Murphi models of the launch-order protocol | pass, under 5 minutes each | met on head: `make model` passes, launch_messages 3,358,905 states in 70 s, slip_pipeline 3,471,296 in 23 s, planner_messages 5,833,370 in 66 s, planner_pipeline 8,809,828 in 74 s and planner_drops 6,269,785 in 207 s; `make -C formal/murphi planted` catches 26 of 26 planted variants, and the one listed as unreachable ends without an error (`runs/murphi.md`); what the models leave out is in known issue 10 |
| Lint of the whole design | clean | met on head |
| Unit testbenches | pass | met on head: `make unit`, each on power-up seeds 1, 2, 3, 6 and 9 (the rewrite testbench on 1 and 2) |
| Top-level `smoke` against the model, in CI | pass | met on head |
| All top-level scenarios but the full-length ones | pass | not met on head: of the 168 scenarios, 162 pass through `tools/known_miss.py`, 4 are listed misses (`drop_at_return_three_entries` and `report_room_holds_peer`, known issues 5 and 6; `review_tx_reset_join_behind_ends` and `review_tx_reset_markers_starve_go`, known issue 7), and 2 fail unlisted, `review_tx_reset_full_ring_walk` and `review_tx_reset_second_during_walk`, which stop at the slip loop's snoop FIFO overflow assertion (known issue 7). The cases of the mends since the release each fail on the commit before their mend (`runs/2026-12-26-integrated-head.md` lists them) |
| Receive side at the top level | against the model, every counter read | met: `rx_classes_1000`, `rx_classes_100`, `rx_rules`, `rx_latency` and `rx_back_to_back` pass on head |
| Full-length rate runs | line rate, frame for frame | not run on head. On c27ba6e all eight matched the model frame for frame (`rate_64_4port` 5.95 M departures a second, `rate_quarter_second_69` 1,404,496 departures in 1 h 35 min; `runs/2026-12-25-full-c27ba6e.md`) |
| Line coverage of `rtl/` over the scenarios | 90 % | not run on head; 95.7 % of 2,253 lines on c27ba6e |
| Smoke on the synthesized netlist | pass | not run on head; 119 of 119 departures on c27ba6e and on 04b3c60 (`runs/planner-drop-runs.md`) |
| Four-state run after reset (Icarus) | no unknown control output | not run on head; 0 unknown pin values on c27ba6e |
| Planted faults | each caught | not met: 3 of the 4 drawn rows caught by `make planted` in CI, P5 a listed miss (known issue 22) |
| Utilization | about 50,300 LUTs, 132 EBR, 8 multipliers | not met: 77,213 of 83,640 LUT cells (92 %), 62,188 flip-flops and 187 of 208 block RAMs packed on head (46,585 LUT4, 9,083 CCU2C, 62,426 flip-flops synthesized, 6 multipliers, 188 I/O; known issue 2); the release packed to 63,016 LUT cells (75 %) and 181 EBR |
| Reset fan-out, copy merge, synchronizer inputs, control sets | each check passes after every synthesis | met on head (`tools/reset_fanout.py`, `tools/copy_merge.py`, `tools/sync_inputs.py`, `tools/control_sets.py`, in CI) |
| Out-of-context timing, a third over each clock | tx 167, mem 178, sched 113, rx 167, host 80 MHz | not met: the launch planner 143.64, 127.08 and 135.74 MHz on seeds 1 to 3 of head (known issue 4). The slip loop 119.83 and 122.17 MHz on seeds 1 and 2 of f892c29 (`runs/slip-walk-rate.md`), one port's transmit side 172.24 and 171.61 MHz (`runs/refill-skips-drops.md`); the other units' figures are in their run records |
| Whole-device place and route, every clock and hold | met on the committed seed and one other | not met on head, not placed (known issue 1). Met on the release: seed 1 clk_tx 137.04, clk_mem 138.89, clk_sched 113.39, receive 135.26 to 159.57, clk_host 126.42 MHz, seed 4 likewise, no hold violation (`runs/release-1.0.md`) |
| Crossing delays | every crossing within its bound | not run on head; 219 of 219 groups on the release's seed 1 |
| Bitstream | built from the routed design | not built on head; built from the release's seed 1 |
| Per-stream MAC and VLAN rewrite | under a tenth of the transmit unit, closed on the same pins | built and tested (its scenarios and `rate_64_4port_tag` pass), 533 LUT positions and 2 block RAMs (`runs/2026-12-24-rewrite-size.md`); not laid out |

## Known issues

### Layout, size and timing

1. **Head is not laid out.** Release 1.0 (c71d661, RTL of a2fc522) is the last finished layout and
   sign-off. Head packs to 92 % of the 83,640 LUT cells, where the release routed at 75 %.
   The last layout attempt, `make full` on c27ba6e at 84 %, placed all four seeds with HeAP (clk_tx
   estimated at 79.4 to 100.2 MHz against 125), but router1 reached its four hours on every seed
   with 64,446 to 118,215 of about 324,000 arcs left, and router2 on seed 1's placement diverged
   after 45,839 overused wires at its fifth iteration (`runs/2026-12-25-full-c27ba6e.md`). On
   5752962, at 83 %, router1 was stopped after 2 h 19 min with 140,000 to 161,000 arcs left
   (`runs/2026-12-25-full.md`). The fill stops the routers, not a setting: placement had stalled
   on clock and LSR pairs, which the synchronous resets in LUTs mended (`runs/pnr-control-sets.md`),
   and timing weights, density, the static placer, router1 and router2 were each tried on those
   placements. Head has therefore not been placed, no crossing report or bitstream exists for any
   RTL after a2fc522, and the design must lose about 14,200 LUT cells before a layout can
   route. What fills the device is in known issue 2.
2. **Size.** Head synthesizes to 46,585 LUT4, 9,083 CCU2C, 1,428 DPR16X4, 62,426 flip-flops, 187 DP16KD and 6 multipliers and packs to 77,213 of 83,640 LUT cells (92 %), 62,188 flip-flops and 187 of 208 block RAMs, against the
   requirements' estimate of 50,300 LUTs and 132 block RAMs. Counted by unit on 60091b3
   (`runs/synth-size-survey.md`), the packed cells were about 41,300 of logic, 19,600 of carries
   (many of them 64-bit time compares and sums) and 8,460 of LUT RAM with the slots its write ports
   block (1,410 DPR16X4, each six LUT cells). The launch planner alone has 14,549 LUT4, 3,835 CCU2C and 14,789 flip-flops out of
   context, against 8,676 LUT4 and 2,587 CCU2C on the release's RTL; the mends since the release
   (end markers, waited entries, leaves three cycles after a drop, the drop lead and runs, the join
   markers) account for most of the growth, and the synchronous resets in LUTs for 2,725 LUT4. The
   registered links and time copies add about 9,000 flip-flops. Tried and left out: the planner's
   time compares cannot be narrowed, because a head's s can lie any distance behind the decision
   time (`runs/planner-compare-width.md`); the decision counters' shared incrementer saves 745
   cells at a cost in the planner's timing (`runs/planner-compare-width.md`); the rings read through the block RAM
   output register save flip-flops only (`runs/synth-size-survey.md`); the transmit ports' payload
   rings in 12 block RAMs save 568 LUT cells but cost one port's clk_tx 2.2 to 5.7 MHz out of
   context, the loader FIFOs cannot take block RAM because clk_host would need one of globals 0 to
   7, which are all taken, and the descriptor response FIFO in block RAM packs no smaller
   (`runs/2026-12-26-lutram-block-ram.md`). What is left is an architecture change of the launch
   planner, which needs its own design review.
3. **Release seeds.** On the release, seeds 1 and 4 meet every clock and seeds 2 and 3 reached the
   three-hour limit while routing. Their single runs on the same netlist missed clk_mem (seed 3,
   126.37 MHz) and clk_tx, clk_mem and one receive clock (seed 2, 118.65, 121.36 and 109.83 MHz)
   (`runs/release-1.0.md`, `runs/2026-12-23-twelfth-place.md`). The placer's timing weight of 60
   was chosen from two seeds' placements, so the margin depends on the placement.
4. **Out-of-context margins.** The launch planner reaches 143.64, 127.08 and 135.74 MHz on seeds 1 to 3 of head
   against 167, and the figures to hold are those of 0f0378f, 167.62, 155.55 and 147.71. Every
   worst path is a cone of five to seven LUTs inside one port copy, with 70 to 85 % of its delay in
   routing, and single seeds move by about 15 MHz between trees of nearly the same logic. Three
   rounds of restructuring moved single paths and gained on no three seeds: the second round
   (`runs/ooc-planner-second-round.md`), leaves three cycles after a drop
   (`runs/planner-drop-spacing.md`), and the third, whose eight variants reached 116 to 156 MHz
   and which was reverted because it cost 336 LUT cells (`runs/ooc-planner-third-round.md`). Also
   missed out of context: the memory unit's clk_tx 164.58 MHz on seed 1 of
   f3a000e (worst path inside a line request FIFO's write side in `async_fifo`, the same write side
   as the planner's report crossing), and one port's transmit side 151.75 MHz on seed 2 of 60091b3.
   Other units meet a third over their clocks on the seeds run (README figures of their run
   records: `runs/refill-skips-drops.md` for a port, `runs/ooc-region-links.md` for the memory unit,
   `runs/ooc-sched-close.md` for the scheduler, `runs/ooc-links.md` for the host).

### Drops, rejoin and the tx reset

5. **Entries that become drops near their s still take a leave slot each.** A certain drop leaves
   from 20,800 ns before its s, which covers every entry a port can hold ahead of a frame, and a
   launch report stands for a run of up to 8 drops, so neither the leave slots nor the report path
   hold a frame behind the certain drops of its port. An entry that becomes a drop only near its s
   gets no lead: one dropped because its port is down at its E, or a waited entry at a return. Such
   drops still leave 3 tx cycles apart, so a frame 24 ns behind three of them leaves 40 ns late
   (`drop_at_return_three_entries`, a listed miss: B leaves 40 ns after its s in three of the 58
   passes), behind two 16 ns late. Leaving several entries in one step was weighed and not built,
   because a dropped FINAL entry, a first of set dropped while the port is up and an entry of a
   stream outside the set each write the seen set or the bitmap, which have one write port
   (`runs/planner-drop-runs.md`). A certain drop of a FINAL entry ends its stream's dropping state
   when it leaves, so PORT_STATUS bit 3 can clear up to 20.8 us before the s of the last dropped
   entry.
6. **Drops and the transmit buffer.** A dropped entry needs no data, and the refill skips the
   frames of entries dropped before it reaches them (specification, Memory reads and return
   order). A waited first of set still waits for its data, because a time load clears its waited
   state. The frame behind a run of drops whose frames overflow the transmit buffer is read only
   after the run's last drop, so it is late only when that drop comes less than about 700 ns before
   its s, which the drop lead leaves to entries that become drops near their s. While three or
   four ports report at once their drops come more than 16 tx cycles apart and the refill reads
   the frames of the drops it reaches; no test covers that. With several ports dropping at once,
   drops wait for room in their report queues and leave later than the model, which has no report
   path, gives them (`report_room_holds_peer`, a listed miss on those lines only; port 1's frame,
   which no key of port 0 bounds, leaves at its s). The argument that a dropped frame's late lines
   never land in reused units (at least 192 later lines against 32 outstanding) is not tested.
7. **Join markers.** After a tx reset the slip loop's walk hands the scheduler an end for each lost
   FINAL entry or marker and a join for each stream whose latest first of set was lost with nothing
   ending it, and the scheduler writes them as markers ahead of the port's new entries
   (specification, Link down and rejoin). A port can have 744 entries unreported at a clear, and
   the walk reads one a sched cycle, so the markers follow the ring's return by at most 7,816
   sched cycles (92.0 us), below H (`runs/slip-walk-rate.md`); cycles in which a report reads the
   FIFO head during a walk are not counted. Three faults of the design review are open
   (`doc/design_review.rst`). J2: with many lost items and a host quick to enable the port, bit 3
   reads clear after the return until the join markers have left (`review_tx_reset_join_behind_ends`,
   a listed miss). J3: the bound takes at most 1,024 items, which streams armed again while their
   ends wait can exceed, and 1,240 lost ends hold a running go sweep for about 58 us, so two streams
   released just after the go leave 4,424 and 5,424 ns late (`review_tx_reset_markers_starve_go`,
   a listed miss). J4: the walk's own markers are snooped into the FIFO behind the lost entries, so
   a walk of 519 lost finals overflows its 1,024 slots and the slip loop's assertion stops the
   run, and a second clear during such a walk makes the restarted walk read its own markers and
   lose ends (`review_tx_reset_full_ring_walk`, `review_tx_reset_second_during_walk`). Both stop at
   the assertion before every check has run, so `tools/known_miss.py` cannot accept them and
   `bash tb/top/run.sh all` fails on them. No
   top-level test arms a stream again after its end was lost or clears the rings twice during a
   walk; the slip and tx unit testbenches and the planner drop model check those cases. The time
   the markers take is checked in the scheduler's unit testbench alone, and the 744 unreported
   entries a port are counted from the RTL, not simulated at their worst case. The walk's table
   has no reset, and a stop older than 1,024 snoop entries is forgotten.
8. **Stopping streams.** A stream stopped before the end of its last loop ends with an end marker
   in its ring instead of a FINAL entry, and a stop-all with one port marker in every ring, so the
   port rejoins after a later link drop. The model has no port marker and stands in for a stop-all
   with a stop time after which nothing is compared. The scheduler's FINAL flag and the markers are
   checked by its unit testbench only. A second stop of a stopping stream keeps the first limit and
   is answered with status 0 (`stream_stop_twice`). A stopped stream stays active, and keeps
   SCHED_STATUS bit 4 set, until the pop of its first entry above the stop limit, so a stream with
   a long gap holds the configuration lock that long (a stop-all ends it at once). Entries in
   flight on any port lock the speed of every port (PORT_STATUS bit 5).

### Launch planner and models

9. **Departures from the model-checked protocol.** A flush holds the port's restart until every
   decision in flight has left, so decided frames keep their data and reports and no flush epoch
   is carried, and each post carries the group epoch of its port's last report rather than the
   current one. The planner's events count 6 and 7 cycles later than the arbiter's (a pause 13
   cycles after the port reads it, a link change 12 cycles after its in-band state).
   `planner_post_across_reset` reaches its fault only with the `drop_posts` hook, because the slip
   loop posts every new entry again about 100 us ahead, and `planner_link_drop_post` needs the
   `stale_post` hook.
10. **What the Murphi models leave out.** The planner models leave out more than one port in the
    message model, the third stage of the sched links, and resets, rejoin and watermarks in the
    pipeline model. The launch message model gives each port a report queue of one place, so a
    port never holds two reports there, and a drop joins the run at its tail without room of its
    own. The planner drop model decides from the state of each cycle and has no posts, restarts,
    second port marker or report runs, makes a certain drop due three time units before s, has at
    most one tx reset per run, only while port 1's copy holds no entry, and takes the walk's join
    rule as given without its table (`doc/launch_protocol.rst`, `runs/murphi.md`). No model checks
    the wrap of the 5-bit group epoch, and `slip_pipeline` takes reports in launch order across
    ports, which the planner's turn does not give. The unit testbench pins the spacing of leaves
    after a drop (3 tx cycles) and the arbiter's view of a new head at 1000 Mb/s only.
11. **Posts and epochs.** Posts carry a 5-bit group epoch. The planner steps it on a link change,
    the end of a dropping state, a restart and a pause request that can end or shorten a pause, and
    a post is used only if it carries its port's epoch and the port has reported since the last
    step. The count advances only once between two leaves of its port, and a port leaves only
    while its report queue has room, so a post in flight is at most 29 advances old and the wrap
    cannot be reached; the top-level bench checks this in every scenario of the RTL build. Our slip
    loop never posts a pause bound, so the zero-quanta cases are reached only through the
    `stale_post` hook. The slip loop posts only 76 to 79 % of departures at line rate with four
    ports, as it needs about 17 scheduler cycles per frame per port (harmless, since posts are
    lower bounds), and a go sweeps for up to 96.4 us with all 1,024 streams on one port, close to
    the 100 us lookahead.
12. **Proofs of restructured logic.** The planner's logic cut (cebe7bc) was checked by a bounded
    SAT equivalence of the arbiter over 10 cycles and by random co-simulation, not by a full proof
    (`runs/planner-logic-cut.md`). `formal/equiv/cosim.sh` prints its PASS line only above one
    launch per 500 cycles, which its random traffic rarely reaches, so its verdict is read from the
    mismatch count, and a wrong carry into the pause end's upper bits was caught only at 4,000,000
    cycles (`runs/ooc-planner-resets-in-luts.md`). The time base's freeze count, digit sum and
    time-valid copies are equal by construction and checked only by a simulation assertion in
    `tx_top`.

### Other open points

13. **Memory budget.** The controller opens a row for 0.88 to 1.00 of all requests in the rate
    runs, so the budget charges a row per request. At the worst stored length (65 bytes) a channel
    needs 50.9 % of its cycles for data, 71.4 % with the banks spread and 90.7 % with every frame in
    one bank. The specification's 70 % efficiency holds only with the banks spread; in one bank it
    is 56.1 % by the model, yet `rate_69_4port_one_bank` keeps line rate (89.6 % of cycles).
14. **I/O timing rests on assumed figures:** the PHY clock delay, the SDRAM part timing, the
    bridge timing, equal output delays of the SDRAM clock and command pins, and the pairing of
    IDDRX1F outputs in the behavioural DDR model. The RGMII receive path may need input delays once
    the clock insertion is measured, and the bridge read hold margin is 0 ns. nextpnr's detailed
    timing report lists no clock net, so the flow cannot read the insertion delay of `clk_mem` at
    the command registers nor that of `clk_mem_shift` at the clock pin. On a board, the order of
    the data bits of a 36-bit block RAM port between yosys's mapping and nextpnr's lowering
    (`lattice/brams_map_16kd.v` against `ecp5/pack.cc`) is not checked.
15. **Receive side.** The tester works in full duplex only: a half-duplex link shows in RX_STATUS
    bit 2 and RX_EVENTS bit 1, but the transmitter neither defers nor detects collisions. MDIO
    reads were checked only against our own PHY model. A reset caused by a stopped receive clock
    keeps the counters and rules, and frames that ended in the last 128 rx cycles before it can be
    lost. The receive scenarios judge each latency to within 12 rx cycles, because the lag of the rx
    time base is not specified, so bins 0 to 6 are not checked. Not covered at the top level: an
    RX_EVENTS write in the rx cycle of a link loss, frames between a receive clock's return and the
    reset release, clock stops under 2.5 us, rule writes inside a frame at 100 Mb/s, and RX_STATUS
    bits 1 and 2 while the link is down, which the specification leaves open. A returned frame above
    1,518 bytes counts as oversized unless it carries one 0x8100 tag (1,522), so a frame with an
    0x88A8 tag or two tags is oversized; the image builder takes captured frames up to 2,047 bytes.
    `rx_reset_kind` takes no rise as a new reset for 16 ref cycles after power-up, which on the
    device relies on flip-flop initial values, as the power-up counter in `reset_ctrl` does.
16. **Flushes, resets and gos.** A sched flush does not clear the line FIFO from tx to mem, so a
    line that retires after a port's restart would be counted against the new refill (no scenario
    reaches this, because the scheduler writes no ring entry for 1,024 sched cycles after its
    release). During a tx reset the MAC holds TXC low. One GO can wait behind a running go sweep and
    is judged when its own sweep starts; a further GO before that is refused with status 3.
    Time-base loads tag watermarks with a 3-bit count whose wrap is excluded by timing, a mem flush
    does not clear the slip statistics, and the equal-s ordering key of `tx_port` survives a load,
    so a first entry after a load backwards with exactly the s of the last one before it would get
    k = 1. A pause holds only the ring, not the heap, as the specification's pop rule says.
17. **Bridge.** A memory write's data time-out also counts a slow host, so a 68.3 us gap in a
    write's data ends it with status 2 and discards the rest. A time-out in the middle of a read
    sends zeros under the status 0 already sent. Words of a timed-out read that arrive after the
    next read has gone to memory could be taken as that read's data. `host_cmd` has no time-out
    while it waits for the memory's status, and the status of a read that is both refused and meets
    a mem reset is not specified. A host profile access waits while a port reads its profile, at
    most 320 tx cycles (2.6 us).
18. **Simulation limits.** Unit testbenches run power-up seeds 1, 2, 3, 6 and 9, which randomise
    only registers that the RTL neither resets nor initialises; the top-level bench does not
    randomise power-up values. The netlist smoke run covers `smoke` only, as a zero-delay
    simulation, takes the launch reports' stream and length bits from the ring entries because they
    do not survive synthesis, and fails any report that carries a run of drops, so it cannot run a
    scenario with runs. Icarus rejects some constructs in the memory, receive and scheduler RTL, so
    the four-state run uses the RTL as elaborated by yosys. Line coverage was last measured on
    c27ba6e (95.7 % of 2,253 lines); below 90 % were `loader_front`, `reg_master`, `tx_regs`,
    `host_cmd`, `gray_count_sync`, `tx_refill` and `clocks`, mostly function branches, state
    machine defaults and error paths that no scenario causes.
19. **Scenario gaps.** `pll_relock_traffic` relocks only the tx PLL; after a relock the heaps keep
    their keys, which the specification leaves open. Several scenarios are timed to one cycle
    against host and PHY timing and fail with "must be retimed" when it moves. The top-level check
    accepts a post later than the rule after a peer's link drop when the frame still leaves at the
    model's time. No scenario exercises the epoch compare in the scheduler's ring credit count.
20. **Flow and tool limits.** yosys merges registers of equal inputs even under keep, so
    `flow/synth.sh` marks every flip-flop that drives a kept wire as kept, and a replicated vector
    or an unpacked array of copies still loses its keep. `tools/reset_fanout.py` and
    `tools/copy_merge.py` read units by name, and yosys names some cells after another unit's net,
    so a netlist change elsewhere can move a register across a unit in their count.
    `tools/sync_inputs.py` accepts a one-input inverter and same-clock gating in front of a first
    stage, and finds first stages by name. Placement regions cannot be used at this fill: the
    legalisers of both placers did not finish with them (`runs/2026-12-23-tenth-place.md`), and
    `flow/floorplan.py` counts the launch region above its limit. Routing a saved placement drops
    the clock constraints nextpnr derives, so the flow never does it. nextpnr prints its hold count
    only when it is not zero, so `tools/timing_summary.py` reads its absence as no hold violation.
    `tools/known_miss.py` does not report a listed row that no failing line matches.
21. **Routed paths never measured on head.** The registered links between regions, the planner's
    decision-time copies and the time base's middle registers were timed out of context only. The
    host reset has no copies and reaches 621 registers. The scheduler's heap stages copy their block
    RAM outputs into registers, because the output register put two RAM hops in one cycle (118.2 and
    108.1 MHz out of context against 113). Port 0's receive-side frame buffer is read through the
    block RAM's own output register; its counter memory keeps the collision logic that a read of a
    word written in the same cycle needs, which was the receive clock's worst path.
22. **Planted fault P5** (`rtl/rx/rx_port.sv`, reset value of `match_read_open` set to 1) is not
    caught, and `tests/planted.tsv` lists it as a miss, because no port shows it
    (`runs/planted-p1-retired.md`).
23. **Full-length runs.** `rate_quarter_second_69` took 1 h 35 min inside `make full` on c27ba6e
    with the trained testbench build; on the release it reached its four-hour limit. The rate runs
    were last made on c27ba6e and have not been run on head.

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
| `tests/` | pytest tests, scenario definitions (`tests/cases/`), planted-fault table, listed misses |
| `doc/` | specification, interface, clocks and resets, pins, budgets, floorplan, design review, launch protocol, image builder |
| `runs/` | run records with report excerpts |

## Tools

yosys 0.69 with its built-in `read_slang`, nextpnr-ecp5 0.11.1 and ecppack, Verilator 5.046,
Icarus Verilog 13, Python 3.11 with pytest and docutils, and rumur 2025.02.02 from Debian.
