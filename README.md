# jacinth-pcr

jacinth-pcr is the production image of a four-port gigabit capture-replay tester on the
LFE5U-85F (CABGA381, speed grade 8). It replays up to 1,024 stored streams from two SDR SDRAM
channels on four RGMII ports, holding each frame within 16 ns of its captured gap and the captured
order across the ports of an ordering group, and it classifies and counts the traffic that comes
back. The design is described in `doc/specification.rst`, its ports and registers in
`doc/interface.rst`.

## Running the tests

The test command is `make ci`, which `.ci/run` calls after installing pytest and docutils. It
takes about 14 minutes on this 15-core machine, from a fresh clone (commit 699a540).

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
release checks side by side: place and route of two seeds, each timing-driven and untimed, line
coverage, the netlist smoke run, the four-state run and the full-length rate runs, then the timing
summary, crossing delays and the bitstream. It takes up to a little over three hours, set by the
three-hour limit on each place-and-route run, which the timing-driven runs have so far reached.
Synthesis and place and route are repeated only when the content of their inputs changes.

## Status

The figures below come from commit 48f4871 (its RTL, synthesis, testbench and place-and-route
runs) unless a row names another run. Commit 8f095aa has the RTL of 2e2fccf, and its `make full`
run is recorded in `runs/2026-12-22-seventh-place.md`. Targets are the specification's and have not been eased.

| Item | Target | State |
|---|---|---|
| Specification, interface, clock and reset plan, pin plan, budgets, review table | written | met (`doc/`) |
| Bit-exact model, image builder, their tests | in CI | met, 201 pytest tests |
| Murphi models of the launch-order protocol | pass, under 5 minutes each | met, 68 s and 41 s (`runs/murphi.md`) |
| Lint of the whole design | clean | met |
| Unit testbenches (common, host, mem, rx, sched, slip, tx) | pass | met (tx with its line-request check, commit 699a540) |
| Top-level `smoke` against the model, in CI | pass | met |
| All top-level scenarios but the full-length ones | pass | met, 29 of 29 |
| Full-length rate runs | line rate, frame for frame | met: `rate_64_4port` 5.68 M and `rate_65_4port` 5.62 M departures a second, `rate_aligned_sets` and `rate_1024_streams_one_port` all match the model frame for frame, with the figures of `runs/2026-12-21-rates.md`; `rate_quarter_second_65` matches for 1,404,496 departures at 5.62 M a second on 8f095aa (`make full`, 70 minutes) |
| Line coverage of `rtl/` over the scenarios | 90 % | met, 93.6 % of 1,756 lines (`flow/coverage.sh`), missed lines listed in `tb/top/README.md` (from 2e2fccf) |
| Smoke on the synthesized netlist | pass | met, 119 of 119 departures match the model (`flow/netlist_sim.sh`, about 20 minutes) |
| Four-state run after reset (Icarus) | no unknown control output | met, on the RTL as elaborated by yosys |
| Planted faults | each caught | 4 of 4 |
| Utilization | about 50,300 LUTs, 132 EBR, 8 multipliers | 57,931 of 83,640 LUT cells (69 %), 38,696 FF, 177 of 208 EBR, 6 multipliers, 188 I/O |
| Out-of-context timing, a third over each clock | tx 167, mem 178, sched 113, rx 167, host 80 MHz | sched 122.5 and 126.4 (met), slip loop 125.6 and 123.6 (ede3bd9, met), rx 185.9 (met), host 142 on an older tree (met); tx 127.8 and 135.4, mem 178.5 and 175.5 on ede3bd9 (clocks met, margin met on one seed of mem and none of tx) |
| Whole-device place and route, every clock and hold | met on the committed seed and one other | routed, timing not met: untimed placement and routing with the EBR plan routes 48f4871 on seeds 1 and 2 (clk_tx 68.1 and 72.7, clk_mem 114.7 and 114.3, clk_sched 64.5 and 69.8, receive 96.6 to 111.8 MHz; clk_host and clk_ref met), no hold violation; timing-driven runs have not finished (`runs/2026-12-22-seventh-place.md`) |
| Crossing delays | every crossing within its bound | not met: 209 of 213 groups pass on 48f4871 seeds 1 and 2; the ring RAM write side misses by up to 2.02 ns, and the PLL lock crossings cannot be measured from the report |
| Bitstream | built from the routed design | built by `ecppack` from 48f4871 seed 1 (not committed) |
| Per-stream MAC and VLAN rewrite | later change | not started |

## Known issues

1. The whole device routes only with timing-driven placement and routing turned off, and then misses
   every clock but clk_ref and clk_host. Commit 48f4871 routes on seeds 1 and 2 (clk_tx 68.1 and
   72.7, clk_mem 114.7 and 114.3, clk_sched 64.5 and 69.8, the receive clocks 96.6 to 111.8 MHz
   against 125, 133.33, 85 and 125). Timing-driven runs come down to a few hundred overused wires
   and stop falling. The two-stage time base decode doubled the receive clocks, whose worst paths
   are now the register bus reads from the host crossing's request register. The other worst
   routed paths cross the die: the launch arbiter through one port's rejoin logic and another
   port's posted-time compare back into the launch and each port's head (rule 4 needs every peer
   in the cycle of a launch), a port's ring link to the scheduler's pop select, and the memory
   controller's return into the line buffer write (`runs/2026-12-22-seventh-place.md`). nextpnr
   names a receive clock `$glbnet$clk_rx[k]` by the flattened bit, so `clk_rx[3]` is port 0's
   clock.
2. The design is larger than the unit estimates: 57,931 LUT cells against 50,300, although the receive
   classifier is far below its own estimate, and 177 block RAMs against 132 (20 of them for the slip
   loop's four 1,024-entry snoop FIFOs). Against the estimates the transmit side (22,800 LUT cells
   with the launch arbiter, 18,800 estimated), the memory unit (6,650 against 3,000) and the
   scheduler with its slip loop (13,700 against 5,500 on ede3bd9, about 940 fewer since) are the
   overruns.
3. Out-of-context timing margins missed: the transmit side routes at 127.8 and 135.4 MHz against the
   167 MHz margin target (its 125 MHz clock is met), limited on seed 1 by the head queue's fill
   (`sized_valid`) and on seed 2 by the head version step into the pause crossing's link; runs of
   the same unit during the cut were limited by the time base's 100 Mb/s phase sum, the ring link
   into the load issue and the transmit buffer's block RAM output into the MAC's byte select. The
   memory core routes at 178.5 and 175.5 MHz against 178 (met on seed 1), limited on seed 2 by the
   controller's queue match into its next-request choice (seven to eight LUT levels).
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
8. The slip loop needs about 17 scheduler cycles per frame per port, so at line rate with four ports only
   76 to 79 % of departures get a posted time (harmless, since posts are only lower bounds). A go
   sweeps for up to 96.4 us with all 1,024 streams on one port, close to the 100 us lookahead.
9. Receive side: a cable pull that stops the receive clock clears that port's counters and rules, and
   half duplex is not detected. MDIO reads were checked only against our own PHY model. The receive
   classifier, counters and histogram are reduced to what the replay path needs.
10. The netlist smoke run covers `smoke` only, as a zero-delay simulation; the launch reports' stream
    and length bits do not survive synthesis, so the netlist build takes them from the ring entries.
11. Icarus rejects some constructs in the memory, receive and scheduler RTL, so the four-state run uses the
    RTL as elaborated by yosys, where a mux with an unknown select gives an unknown output.
12. Only the receive and memory unit testbenches also start from random power-up values, so in other
    units a register that lost a reset it needs would go unseen (in the memory test, `pipe_valid`
    without reset is not caught either).
13. The 127 lines left uncovered on commit 2e2fccf (112 of 1,756 on 48f4871, not yet grouped) are listed by group in `tb/top/README.md`: 54
    could be reached by scenarios not yet written, 15 more need a new action in the PHY or bridge
    model, and 58 cannot be reached in simulation (28 of them are function branches ending in
    `return`, which Verilator never counts as hit).
14. PORT_CFG speed, GROUP_MAP and RATE changes are refused only while a stream is armed or active,
    while the rings may still hold up to 100 us of entries. MEM_LOST reads 1 after power-up.
15. tx_ring carries its own copy of the Gray pointer crossing that async_fifo has.
16. The transmit side relies on the image builder's 1,518-byte limit: the head queue keeps a frame's
    16-byte units in 7 bits, which wrap above about 2,024 bytes, and the frame duration's 17 bits
    overflow at 100 Mb/s above about 1,618 bytes. A descriptor written by hand with a longer length
    (the field allows 2,047) would be sent wrongly.
17. yosys merges registers of equal inputs even when the declaration carries keep, so a register
    copied to split a wide fan-out must carry keep on its own always block and be a variable or
    array element of its own (the transmit side's and the scheduler's copies are). A replicated
    vector such as `{2{x}}` in a keep block is still merged.
18. The scheduler's heap stages 3 to 9 still copy their block RAM outputs into registers and run three
    74-bit compares each. The DP16KD output register was tried in place of the copies and dropped,
    because a child then goes from one level's block RAM through the write multiplexer into the next
    level's in one cycle (118.2 and 108.1 MHz out of context against 113).
19. Routed crossings (48f4871, seeds 1 and 2, untimed): 209 of 213 groups pass. The ring RAM write
    side misses its 11.76 ns bound on two ports of each seed, by up to 2.02 ns, through the
    byte-enable address pins. The PLL lock crossings into ref and host cannot be measured, because
    nextpnr does not time paths from a PLL output, so the check fails them as unchecked. The check
    compares arrival times only, without the capture register's setup time.
20. `sched_rate` reads its operands for four cycles after `in_valid` and relies on the caller to
    hold them, which only a simulation assertion checks; RATE writes are refused while any stream is
    active, which is what keeps the rate stable.
21. Gaps in the top-level scenarios: the model has one stop time for all streams, so stopping one
    stream while another on the same port plays on cannot be compared frame for frame
    (`stream_stop` stands in a link drop on a port of its own); a stored FCS that is wrong for its
    bytes cannot be written, because the scenario captures carry no FCS, so `fcs_kept` covers only a
    stale FCS after stamping; a second go or GO with both bits set is refused by the bench; port 3
    never loses its link and port 2 never receives a pause; no slip register is read in the 64 sched
    cycles after a sched reset. The MAC's padding path cannot be reached from any image, because the
    image builder pads short frames itself. The specification leaves open whether the entry taken
    at the next pop after a stop is sent, and what STATE, CTRL and LOOPS_LEFT read after a stop.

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
