# jacinth-pcr

jacinth-pcr is the production image of a four-port gigabit capture-replay tester on the
LFE5U-85F (CABGA381, speed grade 8). It replays up to 1,024 stored streams from two SDR SDRAM
channels on four RGMII ports, holding each frame within 16 ns of its captured gap and the captured
order across the ports of an ordering group, and it classifies and counts the traffic that comes
back. The design is described in `doc/specification.rst`, its ports and registers in
`doc/interface.rst`.

## Running the tests

The test command is `make ci`, which `.ci/run` calls after installing pytest and docutils. It
takes about 24 minutes on this 15-core machine, from a fresh clone.

| Target | What it runs |
|---|---|
| `make lint` | Verilator lint of the whole design, warnings are errors |
| `make docs` | docutils parse of every document |
| `make pytest` | bit-exact model, image builder, pin plan and budget tests |
| `make unit` | the unit testbenches in `tb/unit/` |
| `make tb` | the top-level `smoke` scenario, compared frame for frame with the model |
| `make synth pack` | whole-design synthesis with yosys and packing with nextpnr-ecp5 |
| `make planted` | the planted faults of `tests/planted.tsv`, each of which must be caught |

Outside CI, `make model` runs the two Murphi models (rumur from Debian, compiled with
`-O2 -mcx16`), `bash tb/top/run.sh all` runs every top-level scenario, and `make full` runs the
release checks: place and route on four seeds, timing summary, crossing delays, line coverage,
the netlist smoke run, the four-state run, the bitstream and the full-length rate runs.
Synthesis and place and route are repeated only when the content of their inputs changes.

## Status

The figures below come from commit b178849 (its RTL, synthesis and testbench runs) unless a row
names another run. Targets are the specification's and have not been eased.

| Item | Target | State |
|---|---|---|
| Specification, interface, clock and reset plan, pin plan, budgets, review table | written | met (`doc/`) |
| Bit-exact model, image builder, their tests | in CI | met, 201 pytest tests |
| Murphi models of the launch-order protocol | pass, under 5 minutes each | met, 68 s and 41 s (`runs/murphi.md`) |
| Lint of the whole design | clean | met |
| Unit testbenches (common, host, mem, rx, sched, slip, tx) | pass | met |
| Top-level `smoke` against the model, in CI | pass | met |
| All 26 top-level scenarios | pass | met, 26 of 26 |
| Full-length rate runs | line rate, frame for frame | met for four: `rate_64_4port` 5.68 M and `rate_65_4port` 5.62 M departures a second, `rate_aligned_sets` and `rate_1024_streams_one_port` all match the model frame for frame (`runs/2026-12-21-rates.md`); `rate_quarter_second_65` not run (about three hours) |
| Line coverage of `rtl/` over the scenarios | 90 % | met, 92.9 % of 1,591 lines (`flow/coverage.sh`) |
| Smoke on the synthesized netlist | pass | met, 119 of 119 departures match the model (`flow/netlist_sim.sh`, about 20 minutes) |
| Four-state run after reset (Icarus) | no unknown control output | met on commit 4a8868e, on the RTL as elaborated by yosys |
| Planted faults | each caught | 4 of 4 |
| Utilization | about 50,300 LUTs, 132 EBR, 8 multipliers | 66,242 of 83,640 LUT cells (79 %), 48,975 FF, 177 of 208 EBR, 6 multipliers, 188 I/O |
| Out-of-context timing, a third over each clock | tx 167, mem 178, sched 113, rx 167, host 80 MHz | sched 130 to 144, slip loop 116, rx 182 (met); tx 133.4 and 136.6, mem 165.7 to 174.6 (clocks met, margin not); host 142 on an older tree |
| Whole-device place and route, every clock and hold on four seeds | met on the committed seed and one other | not met: places at 79 % on four seeds, routing stopped with 25,550 to 32,614 overused wires (13,000 at best on the third placement); estimates after placement miss every clock but clk_ref and, on three seeds, clk_host (`runs/2026-12-21-fourth-place.md`) |
| Crossing delays, hold, bitstream | release checks | not run, because no run has routed |
| Per-stream MAC and VLAN rewrite | later change | not started |

## Known issues

1. The whole device does not route. With every clock on a global line, router2 with its alternative
   weights reached about 13,000 overused wires on the third placement (seed 2) and 25,550 to 32,614
   on the fourth (commit b178849) when the runs were stopped, falling by a few hundred an iteration.
   Three routing attempts have missed, each after a different cause was found and fixed (router1's
   slow negotiation, two clocks left off the globals, router2's default weights turning back). The
   placement pictures show the cause that remains: each transmit port spreads over most of the die
   width, the right-hand receive ports sit at the bottom centre, and the scheduler is split, so wires
   cross the die everywhere. Placement regions from `doc/floorplan.rst` (`flow/floorplan.py`) stalled
   both placers and are untried. nextpnr's estimates after placement miss every clock but clk_ref and,
   on three seeds, clk_host, so there are no routed timing, hold or crossing figures and no bitstream
   (`runs/2026-12-21-third-place.md`, `runs/2026-12-21-fourth-place.md`).
2. The design is larger than the unit estimates: 66,242 LUT cells against 50,300, and 177 block RAMs
   against 132 (8 of them for the slip loop's 1,024-entry snoop FIFO). The transmit side (about
   27,000 LUT cells with the launch arbiter) and the memory unit (8,650 against 3,000) are the largest
   overruns.
3. Out-of-context timing margins missed: the transmit side routes at 136.6 and 133.4 MHz against the
   167 MHz margin target (its 125 MHz clock is met), limited by the shared decision time fanning out to
   every port's compares and by the MAC's byte select; the memory core routes at 165.7 to 174.6 MHz
   against 178, limited by the controller's one-cycle decision loop and the crossing FIFOs' combinational
   link ready (`xdom_link_side`).
4. The transmit side ends a stream's dropping mark at a last-of-set entry, because it cannot tell a
   stream's final pass, while the model ends it at the final departure. A cyclic stream that is between
   passes when its link returns is therefore not marked by the RTL. A final-departure flag from the
   scheduler in the ring entry would make the two agree.
5. The time base has no reset of its own in the transmit unit, so a PLL relock does not reset it as
   the clock and reset plan states. PORT_STATUS bit 4 (PHY speed differs from PORT_CFG) is not built,
   because the transmit unit has no receive-speed input.
6. SDRAM efficiency: in the memory unit test, with four ports missing in one bank on every request,
   a channel reaches 62.9 % for 65-byte and 71.3 % for 1,514-byte frames; kept in the specified order,
   such a channel cannot pass n/(n+6) of its cycles for n-word bursts. With each port in its own bank
   it reaches 83.5 %, so the assumed 70 % rests on concurrent streams starting in different banks,
   as the image builder places them. Even so the rate runs open a row for nearly every line read
   (5.7 M activates a second per channel at 64 bytes, where the memory budget planned 1.14 M), so
   the budget's row-hit figure must be revised.
7. I/O timing rests on assumed figures: the PHY clock delay, the SDRAM part timing, the bridge timing,
   equal output delays of the SDRAM clock and command pins, and the pairing of IDDRX1F outputs in the
   behavioural DDR model. The RGMII receive path may need input delays once the clock insertion is
   measured, and the bridge read hold margin is 0 ns.
8. The slip loop needs 16 scheduler cycles per frame per port, so at line rate with four ports only
   76 to 79 % of departures get a posted time (harmless, since posts are only lower bounds). A go
   sweeps for up to 96.4 us with all 1,024 streams on one port, close to the 100 us lookahead.
9. Receive side: a cable pull that stops the receive clock clears that port's counters and rules, and
   half duplex is not detected. MDIO reads were checked only against our own PHY model. The receive
   classifier, counters and histogram are reduced to what the replay path needs.
10. The netlist smoke run covers `smoke` only, as a zero-delay simulation; the launch reports' stream
    and length bits do not survive synthesis, so the netlist build takes them from the ring entries.
11. Icarus rejects some constructs in the memory and receive RTL, so the four-state run uses the
    RTL as elaborated by yosys, where a mux with an unknown select gives an unknown output.
12. Only the receive and memory unit testbenches also start from random power-up values, so in other
    units a register that lost a reset it needs would go unseen (in the memory test, `pipe_valid`
    without reset is not caught either).
13. Lines left uncovered are listed in `tb/top/README.md`: malformed host commands and refused memory
    commands (the bridge model sends only well-formed ones), the register time-out, unaligned
    receive accesses, carrier without SFD, defensive defaults, and three reachable cases not yet
    driven (stopping an active stream, pops waiting for a descriptor, FCS kept as stored).
14. PORT_CFG speed, GROUP_MAP and RATE changes are refused only while a stream is armed or active,
    while the rings may still hold up to 100 us of entries. MEM_LOST reads 1 after power-up.
15. tx_ring carries its own copy of the Gray pointer crossing that async_fifo has.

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
