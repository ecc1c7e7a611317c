# jacinth-pcr

jacinth-pcr is the production image of a four-port gigabit capture-replay tester on the
LFE5U-85F (CABGA381, speed grade 8). It replays up to 1,024 stored streams from two SDR SDRAM
channels on four RGMII ports, holding each frame within 16 ns of its captured gap and the captured
order across the ports of an ordering group, and it classifies and counts the traffic that comes
back. The design is described in `doc/specification.rst`, its ports and registers in
`doc/interface.rst`.

## Running the tests

The test command is `make ci`, which `.ci/run` calls after installing pytest and docutils. It
takes about 17 minutes on this 15-core machine, from a fresh clone (commit 41413db).

| Target | What it runs |
|---|---|
| `make lint` | Verilator lint of the whole design, warnings are errors |
| `make docs` | docutils parse of every document |
| `make pytest` | bit-exact model, image builder, pin plan and budget tests |
| `make unit` | the unit testbenches in `tb/unit/` |
| `make tb` | the top-level `smoke` scenario, compared frame for frame with the model |
| `make synth pack` | whole-design synthesis with yosys and packing with nextpnr-ecp5 |
| `make planted` | the planted faults of `tests/planted.tsv`, each of which must be caught |

Outside CI, `make model` runs the four Murphi models (rumur from Debian, compiled with
`-O2 -mcx16`), `bash tb/top/run.sh all` runs every top-level scenario but the full-length ones
(`python3 tools/known_miss.py NAME` accepts a listed miss), and `make full` runs the
release checks side by side: place and route of four seeds, each timing-driven and untimed, line
coverage, the netlist smoke run, the four-state run and the full-length rate runs, then the timing
summary, crossing delays and the bitstream. It takes up to a little over three hours, set by the
three-hour limit on each place-and-route run, which the timing-driven runs have so far reached.
Synthesis and place and route are repeated only when the content of their inputs changes.

## Status

The figures below come from commit b4c1552 (its RTL, synthesis, testbench and untimed
place-and-route runs) unless a row names another run. The whole-device runs are recorded in
`runs/2026-12-22-eighth-place.md`. Targets are the specification's and have not been eased.

| Item | Target | State |
|---|---|---|
| Specification, interface, clock and reset plan, pin plan, budgets, review table | written | met (`doc/`) |
| Bit-exact model (transmit and receive), image builder, their tests | in CI | met, 376 pytest tests |
| Murphi models of the launch-order protocol | pass, under 5 minutes each | met: arbiter models 45 s and 24 s, launch planner models 68 s and 78 s, 10 of 10 planted variants caught (`runs/murphi.md`) |
| Lint of the whole design | clean | met |
| Unit testbenches (common, host, mem, rx, sched, slip, tx) | pass | met, each from random power-up values on seeds 1 and 2 |
| Top-level `smoke` against the model, in CI | pass | met |
| All top-level scenarios but the full-length ones | pass | 57 of 58 pass on b4c1552; `review_zero_quanta_stale_post` fails as listed in `tests/known_misses.tsv` (known issue 4) |
| Receive side at the top level | against the model, every counter read | met: `rx_classes_1000`, `rx_classes_100`, `rx_rules`, `rx_latency` and `rx_back_to_back` (four ports of back-to-back 64-byte frames for 1.008 ms, no count, rule hit or bin lost) pass (`runs/2026-12-22-receive-scenarios.md`) |
| Closure review cases C1 to C4 at the top level | scenarios on the design | 8 `review_*` scenarios, 7 pass; `review_zero_quanta_stale_post` is a listed miss (known issue 4) |
| Full-length rate runs | line rate, frame for frame | met: `rate_64_4port` (60 stored bytes and FCS) 5.95 M departures a second, `rate_68_4port` 5.68 M, `rate_69_4port` and `rate_69_4port_one_bank` 5.62 M, `rate_aligned_sets` and `rate_1024_streams_one_port` frame for frame on 6bcb50c (`runs/2026-12-22-rate-names-one-bank.md`); `rate_quarter_second_69` matched for 1,404,496 departures on 8f095aa and has not been run since |
| Line coverage of `rtl/` over the scenarios | 90 % | last measured 93.6 % of 1,756 lines on 48f4871; not measured on b4c1552 |
| Smoke on the synthesized netlist | pass | last passed on 48f4871 (119 of 119 departures); not run on b4c1552 |
| Four-state run after reset (Icarus) | no unknown control output | last passed on 48f4871; not run on b4c1552 |
| Planted faults | each caught | 4 of 4 (CI) |
| Utilization | about 50,300 LUTs, 132 EBR, 8 multipliers | 60,297 of 83,640 LUT cells (72 %), 42,827 FF, 181 of 208 EBR, 6 multipliers, 188 I/O |
| Out-of-context timing, a third over each clock | tx 167, mem 178, sched 113, rx 167, host 80 MHz | sched 132.0 and 124.2, host 147.0 and 147.3 (70bb593's units, `runs/ooc-links.md`), slip loop 124.5 and 118.6, rx 184.7 and 181.4 (`runs/2026-12-22-rx-out-of-context.md`): met. mem 166.6, 160.2 and 180.2 (one seed of three), tx 110.9 and 124.6 (`runs/ooc-decision-copies.md`): margin not met |
| Whole-device place and route, every clock and hold | met on the committed seed and one other | not met: untimed placement and routing of b4c1552 routes seeds 1 and 2 with no hold violation (clk_tx 65.8 and 70.1, clk_mem 88.2 and 78.4, clk_sched 78.8 and 82.1, receive 95.0 to 118.2 MHz; clk_host and clk_ref met); timing-driven runs do not finish, and seeds 3 and 4 were not run (`runs/2026-12-22-eighth-place.md`) |
| Crossing delays | every crossing within its bound, setup included | not met: 214 of 218 groups pass on b4c1552 seed 1 and 217 on seed 2; the frame data write side misses its 7.5 ns bound by up to 0.42 ns, and on seed 1 the time valid level and one time base bit miss their 8 ns bound into two receive ports. The ring RAM write side now meets its bound, and the PLL lock rows pass by structure |
| Bitstream | built from the routed design | built by `ecppack` from b4c1552 seed 2, an untimed route (not committed) |
| Launch planner (closure structure) | built, every clock met | specified and model-checked (`doc/launch_protocol.rst`), RTL not built |
| Per-stream MAC and VLAN rewrite | later change | not started |

## Known issues

1. The whole device misses every clock but clk_ref and clk_host, and only untimed placement and
   routing finish. Commit b4c1552 routes untimed on seeds 1 and 2 (clk_tx 65.8 and 70.1, clk_mem
   88.2 and 78.4, clk_sched 78.8 and 82.1, the receive clocks 95.0 to 118.2 MHz against 125, 133.33,
   85 and 125). The worst paths are the launch arbiter's loop (tx), the mem reset used as data by
   each port's retired-line counter (mem), the ring link's epoch step into the pop choice and the
   stop limit into the watermark candidate (sched), and the time base decode, the latency rule and
   the register response in rx (`runs/2026-12-22-eighth-place.md`). The timing-driven router stalls
   near 1,100 overused wires (18be0be seed 1, 437 iterations in about two hours), two thirds of them in
   the right-hand ports' region and in the scheduler's heap, where the launch arbiter's loop pulls
   the ports' logic together. With the registered links (70bb593, seeds 1 and 2) it came down to
   132 and 138 overused wires and then rose again to about 800 by its two-hour limit.
2. The launch planner that replaces the launch arbiter to close tx is specified and model-checked in
   `doc/launch_protocol.rst`, but its RTL is not built, so the design still launches through the
   arbiter, whose single-cycle loop reads every port's head across the die (clk_tx 61.9 to 72.7 MHz
   on the routed runs). Its seven counterexample scenarios are written out in that document but not
   as scenarios, and two need testbench hooks. The planner models leave out more than one port in
   the message model, the third stage of the sched links, and resets, rejoin and watermarks in the
   pipeline model, and the time copy across a tx soft reset.
3. Registered links with credits now carry ring writes, memory port returns, retire accepts and
   register accesses between regions, but descriptor and loader words are still taken straight from
   each channel's return register (the descriptor take reads both channels in the same cycle), the
   line-request FIFOs are written from the tx ports across the die (their write side misses its 8 ns
   bound), and the mem reset reaches each port's retired-line counter straight from its synchronizer
   (the worst clk_mem path of one untimed route, 11.73 ns of routing).
4. The launch arbiter keeps a post across a pause ended early by a zero-quanta frame, because posts
   carry no group epoch. Our slip loop never puts a pause into a post, so only the bench's
   `stale_post` hook reaches this (`review_zero_quanta_stale_post`, a listed miss). A post made
   before the slip loop has seen a dropped report can be later than the rule for about one report
   round trip until the loop posts the entry again; the arbiter ignores posts after a drop, so no
   frame is delayed.
5. The design is larger than the unit estimates: 60,297 LUT cells and 181 block RAMs against 50,300
   LUTs and 132 block RAMs (20 EBR for the slip loop's four 1,024-entry snoop FIFOs, 4 for
   per-stream stop limits). The transmit side, the memory unit and the scheduler with its slip loop
   are the overruns, and the registered ring links add about 2,000 sched flip-flops to the transmit
   side.
6. Out-of-context margins missed: the memory core reaches 166.6, 160.2 and 180.2 MHz against 178
   (seeds 1 to 3), limited inside each controller's next-command choice, and the transmit side 110.9
   and 124.6 MHz against 167, limited by the launch arbiter's loop.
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
    it can be lost; this is checked in the rx unit testbench, and no top-level scenario stops a
    receive clock and then reads the counters. The receive scenarios judge each latency to within 12
    rx cycles, because the lag of the rx time base is not specified, so bins 0 to 6 are not checked.
    LAT_REJECTED for an invalid time, RX_CTRL, the sticky status bits and a rule written during a
    frame are not covered at the top level.
11. A stream stopped before the end of its last loop gets no FINAL entry, so it stays under way on
    its port; after a later link drop that port counts as dropping and holds no peer until a sched
    or mem reset. The scheduler's FINAL flag is checked by its unit testbench only. A stopped stream
    stays active, and keeps SCHED_STATUS bit 4 set, until the pop of its first entry above the stop
    limit, so a stream with a long gap holds the configuration lock that long (a stop-all ends it at
    once). Entries in flight on any port lock the speed of every port (PORT_STATUS bit 5).
12. The image builder refuses captured frames over 1,518 bytes, although the transmit side sends
    every length up to 2,047; longer frames need descriptors written by the host.
13. One GO can wait behind a running go sweep and is judged when its own sweep starts; a further GO
    before that is refused with status 3. The netlist smoke bench takes a go's time from the GO
    write, so it would judge a waiting go too early. No top-level scenario arms a stream during a
    sweep at an index the sweep has not reached; the sched unit testbench covers it.
14. Flushes and resets: a sched flush does not clear the line FIFO from tx to mem, so a line that
    retires after a port's restart would be counted against the new refill (no scenario reaches
    this, because the scheduler writes no ring entry for 1,024 sched cycles after its release). A
    launch report of a frame that left just before a sched reset can still reach the slip loop after
    it, because reports carry no flush epoch. During a tx reset the MAC holds TXC low, so the RGMII
    transmit clock stops while the reset lasts.
15. Power-up values in simulation: the tx unit testbench fails group and dropping checks on some
    power-up seeds beyond the two it runs (seeds 3 and 6 fail and seed 9 passes on b4c1552). A
    registered reset copy that powers up high gives the simulator no reset edge, so registers
    without a reset, such as `tx_port`'s seen-stream counts, take values from the first cycle's
    unreset inputs. On the device every flip-flop starts from its configuration value, so this is a
    gap of the test, not a seen fault. A per-port copy of the tx reset made seed 2 fail the same way
    and was dropped.
16. The netlist smoke run covers `smoke` only, as a zero-delay simulation; the launch reports'
    stream and length bits do not survive synthesis, so the netlist build takes them from the ring
    entries.
17. Icarus rejects some constructs in the memory, receive and scheduler RTL, so the four-state run
    uses the RTL as elaborated by yosys, where a mux with an unknown select gives an unknown output.
18. The uncovered-line list in `tb/top/README.md` is from 2e2fccf: 54 lines could be reached by
    scenarios not yet written, 15 need a new action in the PHY or bridge model, and 58 cannot be
    reached in simulation (28 are function branches ending in `return`, which Verilator never counts
    as hit). Coverage has not been measured since the scenarios of this release were added.
19. yosys merges registers of equal inputs even when the declaration carries keep, so a register
    copied to split a wide fan-out, and its original, must each carry keep on an always block of
    their own and be a variable or array element of their own. A replicated vector such as `{2{x}}`
    in a keep block is still merged. nextpnr names `domain_rst` and `clk_rx` by flattened bit, so
    `clk_rx[3]` and `domain_rst[3]` belong to port 0.
20. The scheduler's heap stages 3 to 9 still copy their block RAM outputs into registers and run
    three 74-bit compares each. The DP16KD output register was tried in place of the copies and
    dropped, because a child then goes from one level's block RAM through the write multiplexer into
    the next level's in one cycle (118.2 and 108.1 MHz out of context against 113).
21. `sched_rate` reads its operands for four cycles after `in_valid` and relies on the caller to
    hold them, which only a simulation assertion checks; RATE writes are refused while SCHED_STATUS
    bit 4 is set, which is what keeps the rate stable.
22. Each transmit port counts its own decision times from load values that `tx_top` sends only at a
    time load; in an untimed route those 122 nets were as congested early on as the shared decision
    time had been, and no timing-driven route has been made with them.
23. Scenario gaps: a PLL relock during traffic, a second stop of a stopping stream and a
    configuration write in the measured first allowed cycle (the scenarios write one host poll after
    the lock bit reads clear) are not covered. The C1 and C3 review scenarios are timed to one cycle
    against host and PHY timing and fail with "must be retimed" when it moves. The top-level check
    accepts a post later than the rule after a peer's link drop when the frame still leaves at the
    model's time.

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
