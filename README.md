# jacinth-pcr

jacinth-pcr is the production image of a four-port gigabit capture-replay tester on the
LFE5U-85F (CABGA381, speed grade 8). It replays up to 1,024 stored streams from two SDR SDRAM
channels on four RGMII ports, holding each frame within 16 ns of its captured gap and the captured
order across the ports of an ordering group, and it classifies and counts the traffic that comes
back. The design is described in `doc/specification.rst`, its ports and registers in
`doc/interface.rst`.

## Running the tests

The test command is `make ci`, which `.ci/run` calls after installing pytest and docutils. It
takes about 27 minutes on this 15-core machine, from a fresh clone.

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
the netlist smoke run, the four-state run and the bitstream.

## Status

The figures below come from commit 55781ff (its RTL, synthesis and testbench runs). Targets are
the specification's and have not been eased.

| Item | Target | State |
|---|---|---|
| Specification, interface, clock and reset plan, pin plan, budgets, review table | written | met (`doc/`) |
| Bit-exact model, image builder, their tests | in CI | met, 195 pytest tests |
| Murphi models of the launch-order protocol | pass, under 5 minutes each | met, 68 s and 41 s (`runs/murphi.md`) |
| Lint of the whole design | clean | met |
| Unit testbenches (common, host, mem, rx, sched, slip, tx) | pass | met |
| Top-level `smoke` against the model | pass | one listed miss: 1 of 119 departures 8 ns late |
| All 22 top-level scenarios | pass | 19 pass; `smoke`, `tap_go`, `max_pause_interleaved` fail |
| Planted faults | each caught | 4 of 4 caught after the scheduler test gained a clear-length check |
| Utilization | about 50,300 LUTs, 132 EBR, 8 multipliers | 66,429 of 83,640 LUT cells (79 %), 48,948 FF, 165 EBR, 6 multipliers |
| Out-of-context timing, a third over each clock | tx 167, mem 178, sched 113, host 80, rx 167 MHz | tx 116 to 120 (below 125), mem 154, sched 83 (below 85), slip loop 114 to 121, host 142, rx 173 to 179 MHz |
| Whole-device place and route, every clock and hold on four seeds | met on the committed seed and one other | placed on all four seeds, routing unfinished; placement estimates miss every clock but usb_clk and clk_ref (`runs/2026-12-21-second-place.md`) |
| Crossing delays, coverage 90 %, netlist smoke, four-state run, bitstream | release checks | not run on the whole design, see known issues |
| Full-length rate runs (2 ms, 64- and 65-byte frames) | departures and SDRAM bytes per second | not built |
| Per-stream MAC and VLAN rewrite | later change | not started |

## Known issues

1. Place and route is not closed: the design places on four seeds at 79 % but routing did not finish
   before the runs were stopped, and the placement estimates give clk_tx 62 to 76 MHz, clk_mem 56 to 89 MHz,
   clk_sched 55 to 73 MHz and the receive clocks 48 to 97 MHz
   (`runs/2026-12-21-second-place.md`).
2. The design is larger than the unit estimates: 66,429 LUT cells against 50,300, 165 block RAMs
   against about 156. The first placements at 95 to 99 % did not fit (`runs/2026-12-21-first-place.md`);
   the heap, slip loop and receive port were then rebuilt in less logic. The transmit side
   (about 28,000 LUT cells) and the memory unit (about 7,000 against 3,000) are the largest overruns left.
3. Out-of-context timing misses: the transmit side reaches 116 to 120 MHz against its 125 MHz clock,
   mostly routing on port-local ring and rank paths; the scheduler reaches 83 MHz against 85 MHz after
   its logic reduction (99 MHz before), limited by the block RAM output into the heap's child compare;
   the memory unit reaches 154 MHz against the 178 MHz margin target (its clock is met).
4. `smoke`: one departure of 119 leaves 8 ns after the rule's launch time, because the arbiter holds a
   port for a cycle after a group peer shifted its head. It is listed in `tests/known_misses.tsv`, so CI
   accepts exactly this failure and no other.
5. `tap_go`: from departure 19 on port 0, frames leave 24 ns after the rule's time; not yet traced.
6. `max_pause_interleaved`: after a pause of zero quanta the transmitter stays held for its five-cycle
   pause window, so the next frames leave 48 ns late, while the specification ends the pause at once.
7. The transmitter takes the dropping state after a link drop per head entry, the specification and the
   model per port, so a rejoined stream's frames hold group peers in the RTL but not in the model.
8. The time base has no reset of its own in the transmit unit, so a PLL relock does not reset it as
   the clock and reset plan states. PORT_STATUS bit 4 (PHY speed differs from PORT_CFG) is not built,
   because the transmit unit has no receive-speed input.
9. Release checks not yet run on the whole design: crossing delays on a routed netlist, line coverage
   (79 % with all scenarios on an earlier tree, against 90 %), the netlist smoke run (53 testbench
   probe points are not kept in the netlist), the four-state run (Icarus 13 rejects named assignment
   patterns and other constructs, so it runs the yosys-elaborated RTL; its last run found the SDRAM bank
   pins unknown after reset, since fixed) and the bitstream.
10. The full-length rate runs (`rate_64_4port`, `rate_65_4port`, `rate_1024_streams_one_port`,
   `rate_aligned_sets`, `rate_quarter_second_65`) are not built, so R3, R4, R5 and R9 of the design review
   are only partly covered.
11. SDRAM channel efficiency in the memory unit test, with four ports reading rows that share banks, is
    59.5 % for 65-byte and 68.6 % for 1,514-byte frames, below the 70 % the requirements assume.
12. I/O timing rests on assumed figures: the PHY clock delay, the SDRAM part timing, the bridge timing,
    equal output delays of the SDRAM clock and command pins, and the pairing of IDDRX1F outputs in the
    behavioural DDR model. The RGMII receive path may need input delays once the clock insertion is
    measured, and the bridge read hold margin is 0 ns.
13. The slip loop needs 16 scheduler cycles per frame per port, so with four ports of 64-byte frames
    some posts are skipped (harmless, since posts are only lower bounds). A go stalls all pops for 48 to
    96 us, close to the 100 us lookahead.
14. Receive side: a cable pull that stops the receive clock clears that port's counters and rules, and
    half duplex is not detected. MDIO reads were checked only against our own PHY model.
15. Untested paths reported by the unit authors: descriptor reuse on the descriptor-return path, the
    arbiter's odd-index posts and MAC queue bypass, the receive counters' busy-slot interlock.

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
