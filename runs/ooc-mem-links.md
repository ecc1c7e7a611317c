# Out-of-context timing of the memory links

The memory unit's last direct paths between regions were replaced by
registered links (`doc/floorplan.rst`, links between regions): line requests now
reach a request FIFO beside the arbiter through tx-domain stages with credits,
descriptor words land beside the descriptor response FIFO with credits, loader
read words reach the loader's read FIFO through stages, and loader write words
go ahead of their burst into a buffer beside each channel. Every step was timed
with `flow/ooc.sh mem_core flow/units/mem.f 178 OUT SEED flow/units/mem_clocks.py`
(static placer) on seeds 1 to 3, and the worst clk_mem path of each run decided
the next change.

## Before

On main at 737a5d3 two seeds of three missed the 178 MHz margin. On both the
worst path ran inside channel 0's controller, from the burst state through the
head take (`take_rw`) and `issue_read` into the enable of the read-to-write turn
timer. `issue_read` also fed the whole read capture pipe, so the placer put its
LUT between the command logic and the capture pipe, about 16 columns away from
both.

```
ERROR: Max frequency for clock   'clk_mem': 166.14 MHz (FAIL at 178.03 MHz)
Info:    routing  1.96  3.23 Net pins_out_TRELLIS_FF_Q_16_CE_LUT4_Z_C[2] (83,31) -> (66,41)
Info:                          Sink g_channel[0].ctrl.issue_read_LUT4_Z.D
Info: 1.12 ns logic, 4.90 ns routing
```

## Changes

The links themselves (5982b5d) brought new paths of their own. The first
descriptor merge compared its landing pointers, read the landing RAM, checked
the epoch and pushed into the response FIFO in one cycle (seed 3, 1.48 ns of
logic and 4.33 ns of routing). Its push is now registered (102edbb), and it
picks a channel in one cycle and takes the word in the next (2ed4ae1), which it
can afford because descriptors need about 24 million words a second.

In the controllers we took fan-out off the command choice without changing the
command sequence. The read capture pipe starts a cycle after the READ from a
kept copy of `read_q` and a registered copy of the head, one stage shorter. The
turn timer reloads only from the running read burst, which always follows the
READ. The precharge flag after a burst compares the timer and the hold
separately instead of through their maximum, whose carry chain had been on the
seed 1 path (102edbb). The return FIFO keeps whether it holds a word as a
register worked out for both outcomes of the load, and the credit count
subtracts a registered debit (1e52cf3). The mem unit testbench gives the same
cycle counts before and after each of these.

The write side took three steps. The loader's staging registers were read by
both controllers through the beat number each sent back, so on seed 1 of
2ed4ae1 the controller's `issue_write` was drawn towards the loader and the path
into `pin_we_n` had 2.19 and 2.04 ns of routing. Write words now go to a buffer
beside each channel through three registers before the burst is requested
(0c7b107). On seed 1 of 1e52cf3 the write data FIFO's link-ready term then
reached the loader's fill count enable through the FIFO's valid (five LUTs, 4.4
ns of routing), so the loader now registers the valid and takes the word a
cycle later, one word every two cycles at most (1429241). That left
`issue_write` into `pin_we_n` on seed 1 again, with 2.13 and 1.95 ns of routing,
because the write state was now drawn to the write buffers. The write burst now
runs from a kept copy of the WRITE a cycle later, which presents beat 1 itself,
so the WRITE loads only that copy, the output enable and WE (8d3f34a).

Each port's landing FIFOs compared their pointers in front of the pop (seed 2
of 2ed4ae1, 176.27 MHz), and now keep the compare of the next cycle in a
register (99a36e0). One change touches a shared file: `async_fifo` now selects
the level plus one with the push instead of adding the push, which took the
link-ready term off the level's carry chain (seed 3 of f534487).

## Figures

clk_mem of `mem_core` in MHz against the 178 MHz margin target.

| Commit | Change | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| 737a5d3 | main | 166.14 | 180.73 | 165.04 |
| 5982b5d | line request, descriptor and loader read links | 157.83 | 173.79 | 172.27 |
| 102edbb | registered descriptor push, controller fan-out | 175.75 | not run | 175.38 |
| f534487 | write beat flag, FIFO level select | 165.21 | not run | 179.86 |
| 2ed4ae1 | descriptor merge in alternate cycles | 154.51 | 176.27 | 186.12 |
| 99a36e0 | landing FIFO ready flags | 184.03 | 179.82 | 175.81 |
| 1e52cf3 | loader write buffers, return FIFO flags | 175.78 | 180.15 | 179.50 |
| 1429241 | loader takes a write word a cycle after seeing it | 167.90 | 185.46 | 178.64 |
| 8d3f34a | write burst from a kept copy of the WRITE | 187.34 | 187.02 | 185.39 |

```
Info: Max frequency for clock   'clk_mem': 187.34 MHz (PASS at 178.03 MHz)
Info: Max frequency for clock   'clk_mem': 187.02 MHz (PASS at 178.03 MHz)
Info: Max frequency for clock   'clk_mem': 185.39 MHz (PASS at 178.03 MHz)
```

8d3f34a meets the margin on all three seeds. The seed-to-seed spread was as
large as most single changes (2ed4ae1 gave 154.51 and 186.12), so no step above
was judged on one seed. The worst paths of 8d3f34a are back inside the
controller's queue, from a queue entry into the plan choice (seed 1) and into
the row compare (seed 2), each 1.29 ns of logic and about 4.05 ns of routing, and on
seed 3 in the 32-bit adder between the two LUT RAM accesses of the counters in
`mem_regs`. A loader change that worked out the fill flags a cycle ahead
(7392ddf, not kept) gave 181.29 on seed 1 but 168.75 on seed 2, where it put the
chunk size compare of the plan step into the flag, so it was dropped.

The other clocks of `mem_core` on 8d3f34a: clk_tx 196.04, 204.71 and 189.25
against 167 (the line request links are now in it), clk_sched 219.83, 223.91
and 211.51 against 113, and clk_host 225.07, 208.64 and 222.67 against 80.

The links add flip-flops, most of them in the four line request links (four
stages of 42 bits out and 7 bits back for each port). The loader's 16 staging
registers became two LUT RAM buffers.

| Cells | 737a5d3 | 8d3f34a |
|---|---|---|
| TRELLIS_FF | 4,235 | 5,435 |
| TRELLIS_COMB | 8,586 | 9,167 |
| TRELLIS_RAMW | 327 | 361 |

## Checks

The mem unit testbench passes on power-up seeds 1 and 2. It gained a step that
holds the descriptor response back for 4 us and then takes one word in four,
which fills the response FIFO (314 cycles with a picked word held for room on
8d3f34a). Two faults were planted in copies of the tree outside the repository.
With the line request sender allowed 24 requests instead of 16 (on 5982b5d),
the overflow assertion stops the run. With the descriptor merge's room flag
always set (on 2ed4ae1), the stall step loses descriptors.

```
[451148000] %Error: mem_core.sv:221: Assertion failed in tb_mem.dut.core.g_line_fifo[3]: mem_core: port 3 line request FIFO overflow
ERROR at 504353000 ns: 43 descriptor fetches unanswered after the stall
```

The same tests were run again on 421b092, this branch merged with main at
ceaf885 (the launch planner). Lint is clean, every unit testbench passes on
power-up seeds 1 and 2, and `smoke` and 56 of the 57 other top-level scenarios
but the full-length ones pass. `review_zero_quanta_stale_post` fails as listed
in `tests/known_misses.tsv`. The three out-of-context runs of 421b092 give the
figures of 8d3f34a to the hundredth, since the merge added only types that the
memory unit does not use.

The mem unit testbench offers a write word in every host cycle, four times the bridge's
rate, so the slower take of 1429241 shows there: its four rows load by 602 us
instead of 481 us.

## Not run

No whole-device placement was made, so the routed crossing delay of the line
request FIFO's write side, which missed its 8 ns bound on 70bb593, has not been
measured again. The full-length rate runs, line coverage and the netlist smoke
run were not run on these commits.
