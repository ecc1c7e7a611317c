# Top-level testbench

The bench runs the whole of `jcr_top` in Verilator against models of its
neighbours: two SDR SDRAM channels, four RGMII PHYs and the host side of the USB
bridge. A scenario is a stream definition plus a timeline of host commands and
PHY actions. The image builder turns it into an SDRAM image and register writes,
the image is loaded into the SDRAM models through the back door, and the host
model writes the registers and the go. Every departure the design makes is
logged and compared frame for frame with the bit-exact model.

```sh
tb/top/run.sh smoke              # one scenario, as CI runs it
tb/top/run.sh all                # every file in tests/cases/top
tb/top/run.sh selftest           # the models on their own, with planted faults
```

The design is built once into `build/tb/obj` from `flow/units/top.f` and
rebuilt only when a source, the probe list or the flags change. The build
uses Verilator's `-O3` and compiles at `-O2` in place of Verilator's default
`-Os`. `TB_TRAIN=SCENARIO` adds a profile-guided compile. The build is
compiled with instrumentation, runs that scenario once (in `obj.train`, its
result unchecked) and compiles the model again from the profile. This takes a
few minutes more and pays off only on long runs, so `make full` trains on
`rate_64_4port` and CI does not train. A training run that does not end fails
the build. `TB_OUT`
moves the build and run folders elsewhere, and `TB_SIM` names a simulator
built elsewhere (a copy of the design with a planted fault, for example) and
skips the build. Each scenario runs in its own folder `NAME` beside `obj`. The last line is
`tb: N passed, M failed`, and the script exits non-zero on any failure.

A case that sets parameters of `tb_top` in its `build` table (only
`TX_EXTRA_STAGE` so far) runs on a build of its own, in `obj` followed by the
options, for example `obj-GTX_EXTRA_STAGE-4b0101`. That build is made from this
checkout whether or not `TB_SIM` is set, so a planted copy of the design runs
such a case through its own `run.sh`.

`all` leaves out the full-length `rate_*` scenarios, which take from minutes
to hours and are run by name (`make full` runs them with a four-hour limit, on a build trained on `rate_64_4port`).
`TB_PROGRESS_NS=N` makes the simulator print a `progress:` line every N ns of
simulated time, so a long run can be followed in its `sim.log`. Every scenario
ends with one line of its times (preparation, simulation, model and checks).

## What a run checks

A departure is taken from three places. The launch report of the port gives
stream, scheduled time, length and the dropped and short-gap flags, the
departing head gives the sequence number, the time base in the cycle of
`launch_pulse` gives the launch time, and the PHY model gives the bytes after
the SFD. These go to `observed.jsonl` in the model's format. An end marker (see the
specification, Stopping a stream) leaves the planner like a drop and has a
report, but it is no departure, so the bench leaves it out of the reports, the
departures and the epoch tags. The netlist build cannot tell its leave apart and
fails the run when one is written. Pause and link
events go to `events.json` at the tx cycle where they take effect, and the model
is then run with them and with the go time that the scheduler used. Each
time-base load is logged there too, on every port, with the decision times of
the cycles before and after the jump, so that the model can move a running
pause to the new time base. The model plays only forward loads through, and a
case with a backward load sets `model_from_go`.

| Check | Where | Fails on |
|---|---|---|
| Frame for frame | `jcrmodel.compare` | any field of any departure, or a missing or extra one |
| Group order | `jcrmodel.compare` | a frame leaving before a sent peer frame with a smaller or equal key, whatever state either port is in (only dropped entries take no part) |
| Counters | `tools/scenario_check.py` | FRAMES_SENT, SHORT_GAPS, DROPPED, PAUSES, LATE_DATA, SLIP_MAX, SLIP_COUNT or REFUSED differing from the model, and TAG_MISMATCH and BYTES_SENT when a stream sets or strips tags |
| Pin delay | `tb_top.sv` | first preamble nibble not exactly 8 tx cycles (9 at 100 Mb/s) after `launch_pulse` |
| Launch report | `tb_top.sv` | reported launch time not the time base of the pulse plus the 7-cycle decision lead |
| Ring credits | `tb_top.sv` | the scheduler's credits for a ring, 512 less the entries sent in the session and not yet freed, outside 0 to 512 in any sched cycle of a session |
| Watermark reads (`watermark_at_most`) | `tools/scenario_check.py` | a read of WATERMARK logged as `WATERMARK.P.LABEL` with `WATERMARK.P.LABEL.HI` above the time base at the reply of its low word plus H, or above the bound the case gives for that name |
| Wire counters (`wire_counters`) | `tools/scenario_check.py` | FRAMES_SENT or BYTES_SENT of a port other than the frames and bytes its PHY model saw on the pins over the whole run |
| Posted time | `tools/scenario_check.py` | a posted launch time later than the model's launch time of its departure |
| Group epoch wrap | `tb_top.sv` | a post reaching the planner 32 or more group epoch steps after the report whose epoch it carries, while the port has reported in its epoch; a report or post that the bench could not trace, or an epoch register that differs from the bench's count (RTL build only, see the launch protocol's "Wrap check") |
| Pause response | `tb_top.sv` | a pause taking effect later than 64 byte times after the pause frame, unless at the end of the frame on the wire |
| Wire format | `rgmii_phy.sv` | preamble, TX_ER, odd nibbles, gaps below 12 byte times, frames slower than the byte rate |
| SDRAM protocol | `sdram_model.sv` | timing, initialisation, refresh rate, setup and hold, unexpected commands |
| Host replies | `usb_bridge.sv` | reply code, status, read data, time-out |
| Access after a reset | `tools/scenario_check.py` | an access refused around a reset and not served within 1 us of the release plus its own bridge time |
| Late launch (`late_launch`) | `tools/scenario_check.py` | a compared frame leaving, at its decision or on the pins, later than the model's launch time |
| Named cycle (`wire_cycle`) | `tools/scenario_check.py` | a compared frame whose first preamble nibble, by the time base less the output register, is not at the model's launch time |
| Wire frames (`wire_frames`) | `tools/scenario_check.py` | any frame on the pins over the whole run, cut or not, with a bad FCS or other bytes than the model's frame at that place |
| Event timing (`reset_at_ns`, `link_down_at_ns = [port, ns]`) | `tools/scenario_check.py` | the first sched, mem or tx reset, or the port's first logged link drop, away from the time the case was timed for |
| Full ring (`ring_full_port`) | `tools/scenario_check.py` | that port's ring never reaching 511 entries (the scheduler keeps one spare), or passing 512 |
| Reset timing (`reset_at_ns = [ns, ...]`) | `tools/scenario_check.py` | the first sched, mem or tx resets asserted away from the times the case was timed for, in order |
| Work in flight (`returns_in_flight`, `posts_in_flight = [port, count]`) | `tools/scenario_check.py` | fewer ring returns crossing to the scheduler, or fewer posts queued for the planner, on that port at the first tx reset than the case was timed for |
| Arm ahead of a sweep (`arm_ahead_of_sweep = [streams]`) | `tools/scenario_check.py` | a named stream's arm applied while no go swept, or with the sweep already at or past its entry |
| Slip bound (`max_slip_ns = { stream = ns }`) | `tools/scenario_check.py` | a sent frame of a named stream leaving more than that many ns after its s, or no sent frame of those streams |
| One instant (`same_instant = { streams, within_ns }`) | `tools/scenario_check.py` | sent frames of the named streams that share one s on different ports launched more than `within_ns` apart, or no such s in the run |
| Equal keys in one cycle (`same_cycle = [[ports], ...]`) | `tools/scenario_check.py` | frames of the named ports with equal keys (s, k) launched in different tx cycles, or no such frames at all |
| Configuration write cycle (`config_write_cycles`, `speed_write_cycles = [offset, ...]`) | `tools/scenario_check.py` | a GROUP_MAP or RATE write after the go decided another number of sched cycles from the clear of SCHED_STATUS bit 4 than the case was timed for (0 is the first clear cycle, -1 the last locked one), a PORT_CFG speed change likewise in tx cycles from the clear of the port's PORT_STATUS bit 5, or another number of such writes |
| Frames cut by a tx reset (`frames_cut_at_reset = N`) | `tools/scenario_check.py` | a frame cut on the pins by a tx reset that is not a shorter start of the model's frame, or another number of cut frames than N |
| Every decision reported (`every_decision_reported`) | `tb_top.sv` | a launch pulse without its report, even within a flush (see Reset scenarios) |
| Receive side | `tools/scenario_check.py` | a receive counter, bin or LAT_REJECTED read by the host differing from the receive model (see below) |

A check that cannot run fails. A missing output file, a simulation that does
not print its summary, or a time-out counts as a failure. `TB_CORRUPT=1` flips
one bit of the first observed frame before the comparison, which must then fail.

## Models

The SDRAM model is one 16M x 32 part with CAS 3 and the assumed timing of the
memory budget (tRCD 3, tRP 3, tRC 9, tRAS 6, tWR 2, tMRD 2, tIS 1.5 ns, tIH 0.8
ns, tAC 5.4 ns, tOH 2.5 ns). It stops the simulation on a violation. Refresh may
fall at most two intervals of 7.8125 us behind the average rate. A CKE low after
initialisation wipes the content and requires the power-up sequence again.

Note that the board between the FPGA and the part is modelled too. Every SDRAM
input arrives at the part 0.5 ns of trace plus the clock-to-pin delay of the
FPGA output register after `clk_mem`, and that delay is not known before
routing. It is 4.0 ns by default, the figure `sdram_ctrl` is written for, and
`TB_SDRAM_OUT_NS` overrides it.

The PHY model samples TXD 2 ns after each TXC edge and ignores narrower TXC
pulses. Its receive side drives in-band status between frames, frames of each
error class (`good`, `crc`, `alignment`, `symbol`, `dribble`, `runt`,
`oversized`), pause frames, link loss, half duplex (`duplex` 0), a stopped RXC and a clock
offset in ppm.
It also drives frames given byte for byte by the scenario, queued while the gap
after the previous burst is still on the pins, so they follow at exactly the
minimum gap. In loopback it returns every frame it logs, and `tb_top.sv` can
copy one port's transmit into another port's receive.

The bridge model is the FT245 side at 60 MHz, with random flag stalls.

The PHYs' management side lives in `tb_top.sv`. Each MDIO bus carries the PHYs
of its two ports at addresses 0 and 1 (port 2 is bus 1, address 0). A PHY
answers clause 22 reads and writes to its 32 registers, clears them while its
`phy_reset_n` is low, and pulls its `phy_int_n` low while bit 15 of its
register 31 is set. A frame with a bad start or opcode fails the run.

## Scenario files

A scenario is `tests/cases/top/NAME.toml`. Times are time-base values in ns.

| Key | Meaning |
|---|---|
| `end_ns` | time base at which the run ends, after the last departure |
| `limit_ns` | simulated time after which the run has timed out (default `end_ns` + 2 ms) |
| `stall_percent` | chance of a bridge flag stall in each cycle |
| `check_rx` | read the receive counters after the run and expect what the PHY sent (default true) |
| `captures.NAME` | a generated capture: `lengths`, `gaps_ns` (start to start, both cycled) and `count`. `fcs = true` puts a 4-byte FCS after every frame, and `bad_fcs` lists the frames whose FCS is wrong. `vlan_tci` puts a tag (0x8100 and that TCI) at bytes 12 to 15 of every frame, or of the frames listed in `tagged`, which moves the IP header to 18. Lengths below 60 (64 tagged) give frames without an IP header |
| `image` | the image builder's definition (`scenario`, `ports`, `groups`, `profiles`, `streams`), captures by name |
| `refused_arms` | image streams whose arm write (CTRL) must end with status 3. They are left out of the model |
| `ports.N` | PHY settings: `ppm` |
| `phy` | list of actions: `at_ns`, `port`, `action`, `value`, `count` |
| `host` | extra host lines: `before` the image, `at_go` before the go, `after` the go, `end` after the final reads |
| `hook` | list of crossing hooks: `kind`, `port`, and `from_ns`, `to_ns`, `posted_ns` or `cycles` where the kind needs them |
| `stops` | list of single-stream stops: `stream` and `at_ns`, written as a CTRL write of zero after the host lines of that time. The testbench logs the cycle in which the scheduler takes each stop, the model ends the stream at its stop limit, and the run fails unless exactly these streams were stopped, each within 20 us of its time |
| `later_go` | list of later gos: `streams` whose arm writes are held back from the image, `at_ns`, host `lines` before the arm writes, `value` of the GO write (default 1) and its expected `status` (default 0). With `rewrite = true` every other stream table write of those streams is repeated before the arm, for a go after a sched reset has cleared the table. With `arm_in_first_sweep = true` the arm writes follow the first GO write at once, while its sweep runs |
| `renumber` | image streams moved to other stream table entries, such as `{ "2" = 700 }`; later keys name the new entries |
| `hand_streams` | streams of hand-written descriptors placed above the image: `port`, `start_ns`, `loops`, `lengths`, `delays_ns`, `keep_fcs`, `seq_offset`, `vlan_tci` for tagged frames, `profile`, `vlan`, and `flags` for descriptor bits 6 and 7 set whatever the bytes hold |
| `initial` | PORT_CFG (`port_cfg` by port), `group_map`, `rates` (by group), `image_format` and the four words of `profiles` (by profile) written in place of the image's, for a case that changes them later. The image and the model hold the values after the change |
| `compare` | `launched_before_ns` cut, `cut_streams`, `sent_only`, `order_only`, `counters = false`, `stop_time_ns`, `rejoin_after_lookahead` (with `time_restart` for a tx PLL relock), extra `events`, `slip_read_within_cycles`, `every_decision_reported`, `model_from_go`, and the checks `late_launch`, `wire_cycle`, `wire_frames`, `same_cycle`, `reset_at_ns`, `link_down_at_ns`, `ring_full_port = N`, `max_slip_ns`, `same_instant`, `returns_in_flight`, `posts_in_flight`, `arm_ahead_of_sweep`, `config_write_cycles`, `speed_write_cycles`, `frames_cut_at_reset`, `watermark_at_most` and `wire_counters`, and the receive minimums `rx_cut_frames`, `rx_writes_inside_frames` and `rx_time_invalid_frames` (see Receive side) |
| `build` | parameters of `tb_top` for the case's own build, such as `TX_EXTRA_STAGE = "4'b0101"` |
| `rates` | measure the run's rates (see below), optional `margin_ns` |
| `rx` | received frames given byte for byte (see Receive side) |
| `rx_rules` | match rules: `port`, `rule`, `offset`, `value`, `mask`, `index`, `chain`, `enable` (default true) |
| `rx_latency.N` | LAT_CTRL of port N: `rule`, `offset` (default 46), `enable` (default true) |
| `rx_forward` | each frame that port `from` sends is received on port `to`, `delay_ns` after it ends |
| `rx_reads` | reads while frames arrive: `port`, `from_ns`, `every_ns`, `times`, `names` such as `COUNTER.20` or `HIST.9` |

A stream table may carry `repeat = N` to stand for N streams. Copy i adds i
times each value of its `step` table to the same key, for example
`step = { start_ns = 1_408, first = 3 }`, and to every item of a list such as
`frames`.

Host lines are bridge commands:

| Command | Action |
|---|---|
| `W addr data [status]` | register write with its expected status |
| `R addr value mask [status]` | register read, compared under the mask |
| `P addr value mask limit_ns` | read repeated until it matches |
| `RR addr value mask limit_ns [statuses]` | read repeated through a reset, refusals allowed as a bit mask of statuses |
| `NZ addr` | read that must not return zero |
| `L addr name` | read logged to `reads.txt` |
| `WL addr data name` | write whose status is logged to `reads.txt` |
| `MR` / `MW addr count word...` | memory read compared word for word, memory write |
| `MF addr count status` | memory read that must end with that status and carry 4N zero bytes |
| `AT ns`, `DELAY ns`, `CLOCKSTOP ns`, `STALL percent` | timing and stalls |

## Crossing hooks

Verilator shows no synchronizer skew, so the scenarios taken from the launch
protocol's counterexamples force it with hooks. The fifth counterexample
(`post_index_off_by_one`) is a unit test of the launch register and has no
scenario here.

| Hook | Effect | Scenario |
|---|---|---|
| `hold_watermark` | holds the read side of a port's watermark FIFO in tx | `group_stale_mark_candidate` |
| `hold_pointer` | freezes the tx copy of a port's ring write pointer | `mark_before_index` |
| `delay_up` | lets the tx copy of the scheduler's up bit fall one tx cycle late | `reset_sched_stale_pointer` |
| `delay_pointer` | makes the tx copy of a port's ring write pointer lag one more tx cycle | `reset_tx_ack_before_pointer` |
| `stale_post` | holds a post of `posted_ns` on a port's head from `from_ns` until that head leaves | `review_link_drop_post`, `review_zero_quanta_stale_post`, `planner_link_drop_post`, `planner_stale_post_zero_quanta` |
| `drop_posts` | drops the slip loop's posts for a port before the planner's post FIFO from `from_ns` to `to_ns` | `planner_post_across_reset` |
| `delay_ring_clear` | holds the read pointer that a port's ring publishes from tx at its value from the first sched reset after the go until `cycles` sched cycles after the release | `planner_credit_after_clear` |

The `stale_post` hook stands for a bound that a slip loop made before a group event, which our loop never does for a pause, and its case is compared in full. A hook delays launches on purpose, so these cases are held to the group order
and to the model's departures per port (`order_only`) rather than to its launch
times.

One more hook, `pll_unlock`, is not a crossing. It holds PLL `port` (0 tx, 1
mem, 2 sched) unlocked from the time base `from_ns` for `to_ns - from_ns` of
simulated time, since a tx relock restarts the time base from zero
(`time_base_relock`).

In mid-traffic (`pll_relock_traffic`) the relock also restarts the host's and
the PHY actions' `AT` times, which then count on the new time base. The heaps
keep their keys, so the frames after the relock leave at their s on the new
time base, and the model, which knows one time base, takes them as they are.
With `time_restart` the events logged after the relock's link drops are moved
to one lookahead after the relock, by their place in the log, since their times
are new ones. The relock time is the time base of the tx cycle before the reset
(`tx_before` in `resets.txt`), because the reset clears the time base in its
first cycle. A frame on the pins when a tx reset asserts ends once TXC runs
again, short and slower than the byte rate. The PHY model logs such a frame as
cut instead of failing on its rate, and `frames_cut_at_reset` compares it with
the model's frame up to where it stopped.

## Register decisions

`decisions.txt` logs every clear of SCHED_STATUS bit 4 and every GROUP_MAP or
RATE write with the bit in the sched cycle that decides it, every clear of a
port's PORT_STATUS bit 5 and every PORT_CFG speed change with the bit in the tx
cycle that decides it, and every arm with the go sweep's entry when the arm is
applied. A write in the first allowed cycle is placed by its `AT`. Without
bridge stalls the latency from an `AT` to the deciding cycle is fixed (368 ns to
the scheduler on commit c71d661), so such a case is timed from one run and then
held to the cycle by `config_write_cycles` or `speed_write_cycles`.

## Later gos

The model knows one go. The testbench logs every go the scheduler starts and the
time against which it judged the starts, and the model input plays a stream
released by a later go as if the first go had released it, except that a start
earlier than that go's time plus H is refused there and counted with REFUSED.
Streams that no go releases, such as those armed before a GO with both bits
set, are left out of the model. A case that loads the time base backwards
between two gos sets `model_from_go = N`. The model then plays the streams of
later go N and after alone, judged from that go's time, and the departures of
the earlier streams are left out of the comparison, since the model knows one
time base. The check fails unless each later GO write ended
with its expected status and the design started one go for each write of 1 that
it accepted.

## Reset scenarios

The model knows no resets, so each reset case says how the model's departures
are cut. A sched or mem reset ends the traffic, so only departures launched
before the reset are compared. After a tx reset only frames actually sent are
compared, and each port's return is moved to one lookahead (100 us) after the
reset, because the cleared rings held every entry up to that point. An rx reset
and a stopped receive clock show up as link events and need no cut. A decision that the
planner makes in the first cycle of its restart is dropped with no report and no frame,
so a launch pulse without a report is accepted when it lies between seven tx cycles
before a sched or mem reset and nine after it, unless the case sets
`every_decision_reported`. At a tx reset the bench prints the ring slots freed in tx that
the scheduler has not yet seen, and the posts queued in each port's post FIFO.

A case can instead end chosen streams at a reset in the model alone, with
`cut_streams = [{ at_ns, streams }]`. The model's departures of those streams
launched at or after `at_ns` are left out, and the design's are kept, so that a
stale frame of such a stream after the reset is an extra departure. Streams
released by a later go after the reset are compared in full. An item may add
`open_ns`, and the design's departures of its streams launched within that
time from `at_ns` are left out too, for a decision that the flush may or may
not have discarded. Such a case counts its frames with `wire_counters`. The
`reset_sched_counted_N` cases are written by `tools/reset_count_cases.py`,
which draws three sched reset times and the start of each port within its pass
from a fixed seed, so that some resets meet a decision at the start of the
planner's restart or a report still on its way to the slip loop. The access
right after a reset ends is a read repeated from inside the reset until the
domain answers. The repeated reads land about every microsecond, so the first
one after the release is not exactly in the first cycle.

The slip loop clears its statistics in the first 64 sched cycles after a sched
reset, and `reset_sched_slip_read` reads the slip registers in that window. The
testbench logs every slip register access with the sched cycles since the last
release (`slip_accesses.txt`), and with `slip_read_within_cycles` the run fails
unless an access follows each release within that many cycles. On commit
aca28ef the first read arrived 34 cycles after the release.

## Receive side

A case that has any of the `rx` keys is checked against `jcrmodel.receive`, a
model written from the receive sections of the specification. The PHY models
log every burst they drive on RX_CTL and RXD to `rx_frames.jsonl`: its bytes
from the first preamble byte, the byte that carries RX_ER, whether a half byte
leads or trails, and the time base at its first and last cycle on the pins. The
check feeds these bursts, and the rule and LAT_CTRL writes of the host program,
into one model per port. Frames made by the PHY model's own actions (`phy`) and
frames returned in loopback are in the log too, so they are counted as well.

Each `rx` entry is one frame, sent `count` times back to back at the minimum gap
of 12 byte times.

| Key | Meaning |
|---|---|
| `at_ns`, `port`, `count` | when and where, and how many copies |
| `template` | `plain` (EtherType `ethertype`, default 0x88B5), `udp` (IPv4 and UDP, `udp_source`, `udp_port`, `protocol`), `vlan` (tag `vlan_id`) or `pause` (`quanta`) |
| `tags` | TPIDs of tags put after the source address, each with the TCI `vlan_id`, for example `[0x88A8, 0x8100]` |
| `length` | N, destination address through FCS (default 64) |
| `expect` | the class worked out by hand, `none` for a carrier event without SFD. It also sets the fault: a bad FCS for `crc` and `alignment`, a trailing half byte for `dribble` and `alignment`, RX_ER mid-frame for `symbol` |
| `fcs`, `odd_nibble`, `error_at` | the faults set directly. `error_at` counts bytes from the first byte after the SFD, a negative value lies in the preamble and the value N names the trailing half byte |
| `preamble`, `sfd`, `lead_nibble` | preamble bytes (default 7), no SFD, one 0x5 nibble ahead of the preamble at 100 Mb/s |
| `stamp_ns`, `latency_ns`, `stamp_offset` | a launch stamp at the offset (default 46) in the frame as sent, tags included, given directly or as `at_ns` less the latency |
| `stamp_spacing_ns` | copy i is stamped i spacings later, which gives back-to-back copies one latency each |

`fill`, `udp_port`, `stamp_ns` and `latency_ns` may be lists, which copy i
takes item i of, cycled.

The check fails when a burst the case asked for was not driven or was changed,
when the model's class of a frame is not the one the case expects, and when any
receive register the host read differs from the model. At the end of every case
the host reads all 256 counters, the 32 bins and LAT_REJECTED of each port that
receives, both halves of each, and counter 9 must equal the bins and
LAT_REJECTED together. A read taken while frames arrive (`rx_reads`) must lie
between the count of the frames that ended 128 rx cycles before the group's
first read (a read of RX_STATUS) and the count of those that ended before its
own reply. `scenario_check.py receive DIR --change RX.1.COUNTER.20` expects one
more in that register and must then fail.

The specification leaves the lag of the rx-domain time base and of SFD
recognition at "a few rx cycles". We judge each latency to within 12 rx cycles
either way (96 ns at 1000 Mb/s, 480 ns at 100 Mb/s). A stamped frame whose window
spans a bin edge fails the check rather than being guessed, so the cases place
their latencies well inside a bin. Bins 0 to 6 are narrower than that window
(bin 6 only barely wider) and are not used.

### Timing-dependent counts

Some frames count or not depending on when an event reaches the port, and the
specification allows either outcome. The check then keeps every outcome the
specification allows for such a frame, and passes when one choice for each of
these open frames explains every register read at the end together. A frame
counted in part (counter 0 without its bytes, say) therefore fails. The windows
come from the run itself, never from the design's internal signals.

| Event | Taken from | Frames the model judges |
|---|---|---|
| Rule, value, mask or LAT_CTRL write after the first `AT` | a `WL` line. It reached the port between the later of its `AT` and the reply before it, and its own reply | by the new setting when the write's reply came before the frame began, by the old one when the write was issued more than 140 rx cycles after the frame ended, by either otherwise |
| RX_CTRL bit 0 write | a `WL` line, with the same window | lost when the frame ended before the earliest end of the 289-cycle pass less 12 rx cycles, counted when it ended after the latest end plus 12 cycles, either otherwise. A second write restarts the pass, so each write counts on its own |
| Receive clock stop of 2.5 us or more | `rx_clock.txt` from the PHY model, and the release of the port's rx reset in `resets.txt` | lost when the stop cuts it, either when it ended within 140 rx cycles before the stop or starts before the release plus 20 rx cycles, counted otherwise |
| Time-base jump (a TIME_CTRL load) | `time_jumps.txt`, the first jump of the time base after the go | LAT_REJECTED when its SFD lies 16 rx cycles or more inside the 66 tx cycles from the jump in which time valid is low, a bin when it lies 16 rx cycles or more outside them, either otherwise |

Any other receive register written after the first `AT` fails the check, except
RX_EVENTS and RX_CTRL without bit 0, which change no count. Reads while frames
arrive (`rx_reads`) cannot be combined with these events. The 16 rx cycles
around the time-valid span are the 12 of the latency lag and up to four for the
level's crossing. Because open frames accept more than one outcome, a case says
in `compare` how many of the events it needs to have hit. The check fails when
fewer frames were cut by a clock stop than `rx_cut_frames`, fewer rule writes
reached the port inside a frame than `rx_writes_inside_frames`, or fewer stamped
frames arrived surely while the time was not valid than `rx_time_invalid_frames`.

| Scenario | What it shows |
|---|---|
| `rx_classes_1000` | every class that can occur at 1000 Mb/s: CRC, symbol (first, last and middle byte, on a runt), runts, oversized with and without a VLAN tag, 1,522-byte VLAN frames as good, an 802.1ad tag held to 1,518, RX_ER in the preamble, a short preamble, no SFD, a pause frame |
| `rx_classes_100` | the same at 100 Mb/s plus dribble and alignment, each before the size checks, RX_ER on the trailing half byte, a preamble of an odd number of nibbles |
| `rx_rules` | all 16 rules of port 1: a chain of three, an index below 10, shared indices, a disabled link, rules that need a longer frame, a masked value, rules skipped on bad frames. Port 2 counts a UDP port as source or destination once per frame |
| `rx_latency` | port 0 looped to port 1 at 1000 Mb/s (bin 9) and port 2 to port 3 at 100 Mb/s with a chained latency rule (bin 12), injected stamps in bins 7 to 15, negative latencies in LAT_REJECTED, frames that are not stamped |
| `rx_back_to_back` | 1,500 frames of 64 bytes at the minimum gap (1.008 ms) into all four ports at once, with rules, latencies in four bins and LAT_REJECTED, read while they count |
| `rx_clock_stop_counters` | port 2's receive clock stops for 30 us 0.3 us into a 1,518-byte frame while ports 2 and 3 transmit and all four ports receive. The cut frame is lost, a frame that ended 0.4 us before the stop may be, every other count of all four ports is kept, and rules and LAT_CTRL still apply afterwards. RX_EVENTS bit 0 is set on port 2 alone, and the status bits show the missing clock |
| `rx_latency_rejected` | the time base is loaded with 10 s while back-to-back stamped frames arrive on all four ports a quarter frame apart. Frames whose SFD falls in the time-invalid span go to LAT_REJECTED, those before it to bin 10, those after it to bin 31 and new-time stamps to bin 9 |
| `rx_ctrl_sticky` | RX_CTRL clears port 0 without traffic (reads refused, then zeros, rules kept) and port 1 at 100 Mb/s twice while frames arrive, the second write restarting the pass. RX_EVENTS of port 3 after power-up, on link loss, a short drop, half duplex, a write of 0 or of the other bit, and RX_CTRL |
| `rx_rule_write_during_frame` | a counter index, a rule value (twice) and LAT_CTRL written on port 2 while 1,518-byte frames arrive. Each frame in progress may take the old or the new setting, and every later frame takes the new one |

## Rewrite scenarios

The address and VLAN rewrite is compared with the model like any other
departure, bytes on the wire included, so a wrong tag, address, pad, stamp
offset or FCS shows up as a frame mismatch, and a wrong wire length as a
launch time. The captures make tagged frames themselves (`vlan_tci`), and the
image builder sets descriptor bit 6 from them.

| Scenario | What it shows |
|---|---|
| `rewrite_modes_one_port` | eleven streams on port 0 with keep, set and strip, profiles replacing both, one or no address, back-to-back frames of different profiles, stored FCS good and bad with set, strip and a profile, an untagged strip that is no rewrite |
| `rewrite_modes_four_ports` | profiles and modes on all four ports, one profile on both sides of the die, a strip on one port of a group against a set on its peer, a 100 Mb/s port |
| `rewrite_set_line_rate`, `_100` | back-to-back 64-byte frames on port 0 growing to 68 with a set, SHORT_GAPS on both ports of the group, port 1 launching each equal key in port 0's cycle (`same_cycle`) |
| `rewrite_strip_min_length`, `_100` | tagged frames of 60 to 66 bytes stripped to 60 and more, padded below, back to back at the stripped length, with stored FCS and moved stamps |
| `rewrite_stamps_checksums`, `_insert` | sequence and time stamps with `udp` and `ipid_udp` on kept, replaced and stripped tags, and on inserted ones with the IPv4 header moved from 14 to 18, stamps in frames without IPv4, a stamp over a replaced address |
| `rewrite_profile_write` | PORT_STATUS bit 5 set on a busy and an idle port, profile and IMAGE_FORMAT writes refused in flight, the profile taken after the drain and used by a later go on both sides, a CTRL with VLAN mode 3 refused |
| `rewrite_old_image_format` | IMAGE_FORMAT at 1: arms with set, strip or a profile refused with status 3 (`refused_arms`), keep streams played as stored |
| `rewrite_latency_tags` | set, untagged, kept and stripped stamped streams looped into port 1 under one latency offset, injected frames with two tags (0x88A8 then 0x8100), one, three and an unknown TPID |
| `rewrite_pause_link_drop` | pauses and a link drop with rejoin on ports that insert tags, with a 2,046-byte first-of-set frame (wire length 2,050) at both speeds and a 2,047-byte one (2,051) |
| `rewrite_tag_mismatch` | hand-written descriptors whose bit 6 or 7 disagrees with the bytes: TAG_MISMATCH with strip and set, the edit made as bit 6 says, frames below 16 bytes never tagged, a good stored FCS sent inverted for bit 7 |
| `rate_64_4port_tag` | `rate_64_4port` with a tag set on every frame, inserted or replacing the TCI, 704 ns a frame |

## Line coverage

`flow/coverage.sh OUTDIR` builds the bench with `--coverage-line`, runs every
scenario except `rate_*`, and prints the covered lines of each file of `rtl/`
against the 90 % target. A line counts only when every point on it was hit.
Points are summed over the instances of one parameter set, but the four
`tx_port` instances differ in `PORT` and keep their own, so a branch that one
port misses leaves its line uncovered. `OUTDIR/annotated` holds the
sources with their counts, missed lines marked `%000000`, and `JOBS` sets the
build jobs (2 by default).

On the RTL of commit 2e2fccf the 26 scenarios cover 92.7 % of 1,748 lines
(1,621). The 127 missed lines fall into the groups below, each line in exactly
one group. Line numbers are those of the sources at that commit (the annotated
copies carry one extra line at the top).

| Group | Lines | Count | Why no scenario reaches them | New scenario |
|---|---|---|---|---|
| branches ending in `return` | `host_cmd` 65-68, `tx_mac` 180-183, `tx_refill` 92-95, `tx_regs` 142-145 and 149-157, `tx_top` 119-120, `clocks` 105 | 28 | Verilator counts no hit on a branch of a function that ends in `return`, although the callers run and the fall-through points count. `mod5_table` runs only at elaboration, and the initial block of the simulated PLL's shifted clock, which loops for ever, shows no hit. | no |
| `default` arms | `host_cmd` 187, `loader_front` 198, `reg_master` 138, `usb_fifo_bridge` 190, `mem_loader` 154, `sdram_ctrl` 562, `rx_port` 152, `slip_loop` 550, `tx_refill` 169 | 9 | The state register takes no other value. | no |
| inputs refused upstream | `rx_port` 331, `mem_loader` 130, `tx_refill` 150, `tx_mac` 74 and 341, `slip_loop` 583 | 6 | `reg_master` refuses unaligned addresses and `loader_front` commands of zero words. The image builder pads frames shorter than 60 bytes itself unless the FCS is kept, so the MAC has nothing to pad and every frame has bytes to read. No frame launches before its scheduled time, so the slip cannot be negative. | no |
| constant or saturating terms | `async_fifo` 149, `sdram_ctrl` 545, `loader_front` 195, `tx_port` 373, `slip_loop` 361 | 5 | `tx_port` ties `rd_ready` of its pause and post FIFOs high, and the start-up precharge of `sdram_ctrl` begins with its timer at zero. A read's done token follows its last word through the same crossing, so it is always waiting. The same-time rank stops at 1,023 frames and SLIP_MAX at 2^32 ns. | no |
| host commands outside the bridge model | `host_cmd` 114, 171, 203, `usb_fifo_bridge` 149, `loader_front` 100, 102, 158, 159, 161 | 9 | The model sends only the four commands, waits for each reply before the next command, and expects status 0 from memory commands. So no unknown byte or refused memory command arrives, and the reply FIFO does not fill or hold a reply when a read burst ends. | needs a bridge model that sends raw bytes and queues commands |
| loader command met by a mem reset or time-out | `loader_front` 72, 105, 107, 122, 124, 125, 129, 140, 141, 151, 153, 175, 177, 188, 189 | 15 | `reset_mem` sends no memory command across the reset, and a time-out needs the memory side to stall for 4,096 host cycles, which does not happen in the bench. | the reset arms, with MW and MR across a mem reset. Lines 124, 129, 141, 153 and 177 also hold the time-out arm. |
| register access abandoned or timed out | `reg_master` 111, 114, 125, 127, `reg_xdom` 89, 99 | 6 | Every access is issued while its domain is up or already known to be down, and the host side is not reset while one is outstanding, so none is cut off in flight. A time-out (status 2) needs a domain that is up and silent for 4,096 host cycles, and line 114 waits for the late acknowledge that follows a time-out. | 125 only, by reading port 2's receive registers just after its clock stops and before the loss is detected |
| receive framing outside the PHY model | `rx_port` 132, 135, 137, 142, 150, `rx_match` 157 | 6 | The PHY model always sends seven 0x55 bytes and the SFD, and its oversized frame is far below the 2,047 bytes at which the byte count stops. | needs PHY actions for a short or broken preamble and a frame over 2,047 bytes |
| deep heap stages | `sched_heap` 242, 243, 349, 361, 362, 449 | 6 | No scenario has more than two streams active on one port, so no operation gets past stage 1. A third stream reaches stage 2 and a fifth the block RAM stages. | yes (`rate_1024_streams_one_port` runs them, outside coverage) |
| transmit cases on some ports only | `tx_port` 181, 575, 584, 780, 784, 787, 789, 791, 817, 821, 889, 933 | 12 | Port 3 keeps its link, ports 1 and 3 drop no frame and rejoin with no marked stream, port 2 receives no pause, and only port 0 takes a pause at 100 Mb/s or holds a frame for late data. | yes |
| stream stop and descriptor waits | `sched_top` 852, 854, 914, 926, 930, 1033, 1093, 1216 | 8 | No scenario writes CTRL with armed clear or GO bit 1 (stop all), and every descriptor returns before the pop that needs it. | yes for the stop lines. 1033 probably with three frames of one stream inside one descriptor round trip (three at one s, for example). For 854 we have not found a case. |
| resets that meet work in flight | `slip_loop` 489, 525, 526, 543, 626, 709, 711, 712, 715, `sched_top` 795 | 10 | No tx or mem reset lands in the few sched cycles in which the slip loop applies a report or writes a post, and no pop is decided while a ring write waits out a tx reset. No slip register read falls in the 64 sched cycles in which the loop clears its statistics after a sched reset. | yes, with a reset timed to a launch and a SLIP_MAX read right after a sched reset |
| slip loop under load | `slip_loop` 410, 603, `tx_top` 291 | 3 | At these rates the loop posts every entry before it launches and takes each report at once, so no report finds its entry unposted and the report queue in `tx_top` stays below three entries. | probably, at line rate on four ports (not checked) |
| frame options with no scenario | `tx_port` 337 and 934, `tx_mac` 247, `sdram_ctrl` 718 | 4 | No scenario keeps the stored FCS or drops a frame while another is on the wire, no generated capture has a UDP checksum of 0, and no loader write is one word long. | yes (the zero checksum needs an option in `tools/scenario_prepare.py`) |

`heap_deep_one_port`, `stream_stop` and `fcs_kept`, written after that run,
reach all of `sched_heap`, `sched_top` 914, 926, 930 and 1033, and `tx_port` 337
on every port (coverage run of those three alone). Up to 54 of the lines could be
reached by scenarios that were not written at the time
(for a few the case is still open, as the table says), 15 more need a new
action in the PHY or bridge model, and the other 58 cannot be reached in
simulation.

## Netlist build

`flow/netlist_sim.sh OUTDIR` runs `smoke` on the synthesized netlist
(`build/synth/jcr_top.json`) with the same models, host program and
comparison. It builds with `GATE_NETLIST` set, and `tb/gate/gate_probes.py`
maps the probes of that branch of `tb_probes.svh` onto the flattened net
names. It fails when a probe is missing from the netlist or has no driven bit.

Synthesis keeps few of the nets that the RTL build watches, so the netlist
build takes its records from these instead.

| Record | RTL build | Netlist build |
|---|---|---|
| launch report | each port's report strobe | write side of the report FIFO, sorted by the report's port |
| stream, length, sequence number | report and departing head | ring entries in write order (`slip.snoop`, `ring_wr_entry`), whose s must equal the report's |
| posted time | post strobes, head's ring index | post FIFO write, `head_index` |
| link events | `up`, `link_event` | rebuilt in the testbench from `phys_up` and `sweeping` |
| go time | rise of `go_active`, then `go_limit` | GO write reaching `req_q`, then `limit` |

The netlist keeps only the report bits that the slip loop reads, which is why
stream and length come from the ring. Taking them in write order assumes that
every ring entry leaves, so the netlist build is meant for scenarios without a
sched, mem or tx reset and with a single go, and the crossing hooks fail there.
Names of nets whose driver synthesis removed stay in the netlist (`go_limit`
is one), which is why `gate_probes.py` checks the drivers. The same branch
also builds on the RTL (`+define+GATE_NETLIST`), which checks it in minutes
rather than the 20 that a netlist run takes.

## Full-length runs

A scenario with a `rates` table also reports the figures of the run in
`rates.txt` and on the console. They are measured over one window, which
starts `margin_ns` (default 100 us, one lookahead) after the last port has
started and ends as long before the first port stops, so the filling of
rings and buffers at the start and their draining at the end are left out.

| Figure | Taken from |
|---|---|
| departures a second, per port and in all | launches in the window, from `observed.jsonl` |
| SDRAM read and write MB/s per channel | words that crossed the data pins of each SDRAM model, sampled every microsecond of time base from the go (`sdram_words.txt`) |
| activates a second per channel | ACTIVE commands seen by each SDRAM model, sampled with the words |
| refreshes per channel | REFRESHES read at the end of the run |
| slip per port | launch minus scheduled time of every frame sent, in the bins of SLIP_HIST |
| simulated and wall time | `tb_summary.txt` and the simulator's closing report |

A read word counts when the model drives it, so a word masked by DQM or cut
off by a WRITE does not. A write word counts when at least one byte lane
is written. The step fails when a figure is missing and in these cases:

* a port that carries streams sends nothing in the window;
* a channel reads no word in the window while frames leave;
* both channels together read fewer bytes over the run than the frames sent
  hold;
* READ_WORDS, WRITE_WORDS or ACTIVATES of a channel, read at the end,
  differs from what its SDRAM model counted;
* a port's SLIP_HIST differs from the slips of the frames it sent.

