# Lost ends written again after a tx reset

On 0f0378f a port read as not dropping (PORT_STATUS bit 3 clear) after a tx
reset while a stream under way on it still had entries to drop. The planner
held its counts at zero from the reset until the bitmap sweep ended and then
counted a stream of its seen set only from its next leave, because the rings
lose their FINAL entries and end markers at the reset and the transmitter
cannot tell which streams lost their end. A stream popped again only after the
reset therefore read as rejoined until it dropped its next entry.

The scheduler side knows which entries were lost: the slip loop's snoop FIFO
holds every entry written to a ring and not yet reported, from fifo_rd less
the posted count to fifo_wr. At a ring clear the loop now walks that range and
hands each end to the scheduler (c4e150d), which writes it again as a marker,
with the lost entry's s, ahead of the port's new entries and ahead of a
stop-all's port marker (923fc93). The planner keeps its set and its count
through the reset, the reset takes the port down so every stream of the set
counts as dropping, and the counted memory goes (078685a, 4 DP16KD fewer).

Two faults of the first form came out in testing. A marker that the scheduler
sent as the ring session went down was lost without a trace, because the loop
snooped only writes with the session up: `reset_tx_lost_final_dropping_status`,
a scenario written for this defect that lands separately, read 0x2B at 605,000
instead of 0x23. The loop now snoops every write the scheduler sends (534a0a4).
And a port's next end was offered one slot after the scheduler could take it,
so one port's markers went every third slot. The walk now reads the entry
behind a held end ahead (d0d099d), which with the bound below keeps the worst
case within the lookahead.

## Bound

A port has at most 540 entries unreported at a clear, the scheduler writes one
marker a slot and one port's every other slot, so the first new entry of a
port follows the ring's return by at most 540 + 4 x (E + E_p) sched cycles,
with E lost ends in all and E_p on the busiest port: 6,796 sched cycles
(80.0 us) with the ends of all 1,024 streams. The scheduler's unit testbench
offers ends back to back as the walk does:

```
lost ends back to back: 60 on 1 ports written in 483 sched cycles
lost ends back to back: 160 on 4 ports written in 648 sched cycles
```

## Runs

Unit testbenches on seeds 1, 2, 3, 6 and 9 (82c1caf's RTL):

| Bench | Result |
|---|---|
| `tb/unit/slip` | pass (bench of f0647bb); the lost-end rounds hand over up to 204 ends a port, up to 88 of them from the read-ahead, and take up to 39 marker reports a port during a walk on seeds 1 and 2 |
| `tb/unit/sched` | pass; 224 lost ends written with their fields, none behind an entry or a stop-all marker |
| `tb/unit/tx` | pass |
| `tb/unit/planner` | pass |
| `tb/unit/rewrite` (seeds 1 and 2) | pass |

The new checks were seen to fail on copies with a fault each:

| Copy | Bench | What failed |
|---|---|---|
| 0f0378f's `tx_plan_port` | tx, seed 1 | `lost final: port 0 counts 0 seen and 0 marked after the tx resets, expected 3 and 3`, bit 3 clear at t8 + 21,000 and + 25,000 |
| walk from fifo_rd, posted entries left out | slip, seeds 1 and 2 | seed 1, 39 errors (hand-over order); seed 2 passed |
| snoop gated off during the clear | slip, seeds 1 and 2 | 49 and 57 errors |
| posts indexed without the session base | slip, seeds 1 and 2 | 88 errors each |
| walk that does not give way to a report | slip, seeds 1 and 2 | `port 3 report of a marker and the FIFO head disagree` |
| bench writing 1,030 entries to port 3 with none reported | slip, seed 1 | `port 3 snoop FIFO overflow` |
| pops that ignore the walk | sched, seeds 1 and 2 | `port 1 writes ... before its lost ends` |
| stop-all marker not waiting for the walk | sched, seed 1 | `stop all: port 2 took a marker while its lost ends were walked` |

`tb/top/run.sh all` on one build of 82c1caf's RTL, in three runners side by
side: 123 of 123 pass (smoke and 122 scenarios), among them
`tx_reset_lost_final_rejoins`, `tx_reset_lost_marker_rejoins`,
`reset_tx_lost_final_rejoins`, `reset_tx`, `reset_tx_ack_before_pointer`,
`review_ring_full_after_tx_reset`, `reset_mem`, `stream_stop_full_ring` and
`stop_all_link_rejoin`. The two scenarios written for this defect elsewhere,
`reset_tx_dropping_status` and `reset_tx_lost_final_dropping_status`, copied
in for the run and not committed here, pass on the same build.

`formal/equiv/cosim.sh 0f0378f 200000` fails as expected, from cycles 86 and
59 on seeds 1 and 2: in the down spell after the power-up reset the planner
counts a join that 0f0378f held back, and `marked_any` differs first. Against 0f0378f's planner with the counted memory tied off
(uncounting never set, every counted bit read as 1), run by hand with the same
harness for 2,000,000 cycles, both seeds end with 0 mismatches over 484 and
477 tx resets (seed 1 prints FAIL for its 2,969 launches, below the harness's
one in 500, known issue 51).

`make model`, `make -C formal/murphi planted`: see `murphi.md`. `make lint`,
`make pytest` (673 passed) and `make planted` (3 caught, P5 a listed miss)
pass.

## Synthesis

`make synth` and `make pack` on 82c1caf, against main's figures as the README
gives them (netlist of 35037ec, the same RTL as 0f0378f; not run again here):

| | main | 82c1caf |
|---|---|---|
| LUT4 | 42,211 | 42,589 |
| CCU2C | 8,260 | 8,302 |
| flip-flops | 59,627 | 60,097 |
| DP16KD | 187 | 183 |
| packed LUT cells | 70,773 | 71,271 |
| packed flip-flops | 59,389 | 59,859 |

```
Info: 	              DP16KD:     183/    208    87%
Info: 	          TRELLIS_FF:   59859/  83640    71%
Info: 	        TRELLIS_COMB:   71271/  83640    85%
```

The walk, the held ends and the scheduler's copy of the end it writes add
about 470 flip-flops and 380 LUT4, and the counted memory's four DP16KD go.

## Not run

No placement, routing or out-of-context timing of the slip loop or the
scheduler, so the walk's read-address select in front of the snoop FIFO and
the scheduler's wider ring-entry select are untimed. No netlist smoke,
coverage or four-state run. No test re-arms a stream whose end was lost, and
no top-level scenario loses more than a few ends at once. The change to the
protocol between the scheduler and the transmitter has had no review by
anyone outside the work.

## Streams outside the set after a tx reset

Two cases still failed on 3aad3a4. In `reset_tx_ring_only_stream_drops` stream
D had no entry leave before the reset, so it was not in the seen set, and its
entries at 540,000 and 590,000 were sent. In `reset_tx_marker_left_stream_drops`
a port marker that had left with its report queued was written again and
emptied the set a second time, so stream Z, which had joined behind it, was
sent from its next entry. That case no longer reached its fault on 3aad3a4:
with drops three cycles apart, E's entries were dropped at the link drop near
410,000 and the marker's report was back long before the reset, so it passed.
It was retimed (a601ff6) so that the link drops near 419,650, the marker leaves
near 420,240, Z's first entry is dropped at 420,392 and the reset comes at
420,512, and it fails again on 3aad3a4's build.

Every stream starts with a first of set, so the planner now drops an entry
that is not first of set of a stream outside the set, as certain, and puts the
stream in the set dropping (1dfd3b7). The scheduler numbers each port's port
markers in the stream field, and the planner ignores a port marker whose number
lies within the 32 up to the last one it applied, which it keeps through a tx
reset. The model drops such an entry in the same way.

| Case | 3aad3a4 | 4c16243 |
|---|---|---|
| `reset_tx_ring_only_stream_drops` | bit 3 clear at the reads of 460,000 and 560,000, D's entries at 540,000 and 590,000 sent, 17 mismatches | frames match the model, bit 3 set at the read of 560,000 and clear at that of 460,000 (listed miss) |
| `reset_tx_marker_left_stream_drops`, retimed | bit 3 clear at the reads of 460,000 and 555,000, Z's entries at 540,400 and 570,400 sent | passes |
| `drop_waited_first_next_entry` | link drop logged at 420,144, not 420,136 | passes once retimed 8 ns earlier (925bf68), as main did for its two siblings |

```
bridge: ERROR at 466.073 us: read 101004: 00000023, expected 0000002b under mask ffffffff
```

That read is what `reset_tx_ring_only_stream_drops` still misses: D counts
toward bit 3 only from its drop at 539,904.

Runs on 4c16243 (this work merged with main at 0aae2dc):

| Check | Result |
|---|---|
| `tb/unit/tx`, seeds 1, 2, 3, 6, 9 | pass; the first entry of each stream now carries first of set, and a stale and a new port marker are checked |
| `tb/unit/sched`, same seeds | pass, with a second stop-all whose port markers are numbered 1 |
| `tb/unit/slip`, `tb/unit/planner`, same seeds | pass (RTL of 1dfd3b7, which differs from 4c16243 in neither unit) |
| `tools/known_miss.py` on smoke and all 138 scenarios, three runners | 134 pass, 4 listed misses, 1 failure (`drop_waited_first_next_entry`, fails on 3aad3a4 as well, passes after 925bf68); `reset_tx_dropping_status` and `reset_tx_lost_final_dropping_status` pass, here and on 3aad3a4, and their rows went (ccfd994) |
| `make lint`, `make pytest` | pass, 673 passed |

The new checks were seen to fail on copies with a fault each: the planner's
stale bit tied to 0 (tx, seed 1, `stale port marker: port 0: 1 frames not
seen`), and the scheduler's count never stepped (sched, seed 1, `second stop
all: port 0 last marker ... expected a port marker numbered 1`).

`make synth` and `make pack` on 4c16243 against main's netlist and packing of 3aad3a4:

| | main | 4c16243 |
|---|---|---|
| LUT4 | 45,813 | 45,891 |
| CCU2C | 8,860 | 8,903 |
| flip-flops | 60,913 | 61,017 |
| DP16KD | 183 | 183 |
| packed LUT cells | 75,759 | 75,959 |
| packed flip-flops | 60,675 | 60,779 |

By count, the ten-bit number of each port in the scheduler (40) and the last
number, its flag and the stale bits of each port's copy (4 x 16) come to the
104 more flip-flops. `make pack` passes its global check on 4c16243:

```
Info: 	              DP16KD:     183/    208    87%
Info: 	          TRELLIS_FF:   60779/  83640    72%
Info: 	        TRELLIS_COMB:   75959/  83640    90%
```

The planner's certain-drop and sent terms and a port marker's due term each
gain an input, so the planner was timed out of context on three seeds, on
28df0da and on main (0aae2dc, whose planner is 3aad3a4's) side by side, with
`flow/ooc.sh tx_planner flow/units/planner.f 167 OUT SEED
flow/units/planner_clocks.py`:

| Tree | clk_tx seed 1 | seed 2 | seed 3 | clk_sched seeds 1 to 3 |
|---|---|---|---|---|
| main | 144.30 | 135.63 | 117.29 | 164.34, 161.84, 168.18 |
| 28df0da | 148.17 | 153.59 | 141.22 | 168.61, 180.60, 162.60 |

Neither meets 167 MHz on any seed (known issue 6), and the seeds spread more
than the two trees differ. Seed 1's worst clk_tx path on 28df0da runs from
port 3's push_drop through the bitmap hold to the leave register, 6.75 ns
(1.48 ns logic, 5.27 ns routing).

Not run: place and route of the whole design, `formal/equiv/cosim.sh`, the
netlist smoke run and coverage. No scenario arms
a stream again while an end of its previous run waits, and no scenario has two
stop-alls, so the numbering is checked end to end with one port marker only.
