============================
Clocks, resets and crossings
============================

jacinth-pcr runs in nine clock domains. Three PLLs make the internal clocks from
the 25 MHz oscillator, and the receive and bridge clocks come in on pins. Each
domain has a separate reset. A crossing that carries words (a FIFO, a ring or a
register access) clears on both sides when either side is reset, and a level or
count crossing simply follows its source.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 14 34 40

   * - Clock
     - Frequency
     - Source
     - Users
   * - ref
     - 25 MHz
     - oscillator on LLC_GPLL0T_IN
     - PLL input, reset controller, clock monitors
   * - tx
     - 125 MHz
     - PLL, VCO 625 MHz divided by 5
     - time base, rings (read side), refill DMA, transmit buffers (read side),
       launch planner, stamper, TX MACs, line request senders and the write
       sides of the line request FIFOs
   * - mem
     - 133.33 MHz
     - PLL, 25 x 16 / 3, VCO 666.7 MHz divided by 5
     - SDRAM controllers, arbiter, transmit buffers (write side). A second
       output (``clk_mem_shift``) lags ``clk_mem`` by 2.25 ns (CLKOS one and a
       half VCO cycles after CLKOP) and drives the SDRAM clock pins through an
       ODDRX1F. :doc:`budgets` derives the shift.
   * - sched
     - 85 MHz
     - PLL, 25 x 17 / 5, VCO 510 MHz divided by 6
     - stream table, heaps, rate scaling, slip loop, descriptor fetch, rings
       (write side), post FIFOs (write side), report FIFO (read side)
   * - rx0 to rx3
     - 125 or 25 MHz
     - PHY RXC on PCLKT6_0, PCLKT6_1, PCLKT3_0 and PCLKT3_1
     - RX MAC, error classes, match rules, counters, latency histogram
   * - host
     - 60 MHz
     - bridge CLKOUT on PCLKT2_0
     - bridge interface, register bus master, loader front end, global
       registers, MDIO, the host sides of the loader FIFOs

No VCO in the PLL's range divides to two of 125, 133.33 and 85 MHz, and the
three clocks take three of the four PLLs.

Global clock lines
------------------

Every clock runs on a global line. nextpnr lets a clock that reaches block RAM,
multiplier or PLL inputs use only globals 0 to 7, and it hands out globals in
reverse order of promotion. Eight clocks need those lines (ref for the PLL
inputs, tx, mem, sched and the four rx clocks for block RAM). The host clock and
``clk_mem_shift`` reach only flip-flop and I/O register clock pins, and they
pass through explicit DCCA buffers in ``clocks`` so that they are routed last and
take globals 8 and 9. Without the buffers they took two of the first eight and
nextpnr left tx and sched on fabric routing without a warning. ``make pack``
replays the assignment after packing (``tools/global_check.py``), and the routed
logs are checked for a promoted clock that got no global. On f3cbefe the replay
puts ref, the four rx clocks, mem, sched and tx on globals 0 to 7 and
``clk_mem_shift`` and the host clock on 8 and 9.

A port at 100 Mb/s does not get a divided clock. Its transmitter stays on tx
and receives a one-in-five enable at its boundary, high in the tx cycles whose
time base is a multiple of 40 ns. Each port and each planner port keeps its own
register of the grid phase, and all of them count together from the time base,
so the enable is the same on every port. The 25 MHz TXC is made as data by the
ODDRX1F. All of its
paths are therefore timed as ordinary tx paths. The receiver at 100 Mb/s runs on
the PHY's 25 MHz RXC.

Time base
---------

The time base is a 61-bit count of tx cycles (ns = count x 8), which wraps after
584 years. It is cleared only at power-up and when the tx PLL loses lock, not by
a soft reset of tx, so the count takes a separate reset, ``rst_time``, not
``rst_tx``. A ``gray_count_sync`` carries it to sched and one more to each rx
domain. Each of the five encodes the count in a Gray register beside the time
base and copies it through a middle register into its last tx register, which
sits with its destination (:doc:`floorplan`). None of these
registers has a reset, and they simply follow the count. A Gray code only works
while the count steps by one, and a jump is covered by a time-valid level. No
other domain reads the time base.

Inside tx the count is not fanned out to the ports. Each port keeps its own time
copy and each planner port counts its own decision times, both loaded from the
time base after power-up, PLL lock and every time set and left alone by a tx
soft reset (:doc:`launch_protocol`, "Time copies").

While ``rst_time`` is asserted the count is 0, time valid is low and the
100 Mb/s grid phase is 0. After the release the count starts as after a load of
0. It is held for 3 tx cycles while the grid phase is worked out, and time valid
rises 63 tx cycles after that. The destinations see the jump to 0 as they see a
load, with time valid low first. A PLL relock also resets tx itself, so every
port is down meanwhile and all streams are dropping afterwards.

TIME_CTRL loads a new value only while no stream is armed or active, no ring
or launch register holds an entry and no port has a frame on the wire, that is
while PORT_STATUS bit 5 reads 0 on every port. Time valid is taken low in the tx cycle of
the jump and raised 66 tx cycles after it (3 frozen cycles and 63 more). The
count passes three tx registers (the Gray register beside the time base, the
middle register and the crossing's last one) and then four of the destination's (two
synchronizer stages and a decode of two stages), while the level passes one tx
register and two of the destination's. A synchronizer can add one destination
cycle, so the level arrives at least one destination cycle and two tx cycles
before the jumped count. The slowest destination (rx at 25 MHz) has taken both
within 27 tx cycles, so each domain sees the level low before its first sample
of the jumped count and high only after the count has settled. The count registers of a destination
carry no reset and follow the count whenever the destination's clock runs, and
a destination whose clock stopped stays in reset until the clock has been seen
again, longer than the four cycles the count needs to settle.

A time that bounds a launch and was taken before a load belongs to the old
time base, so every unit that holds one forgets it while it sees time valid
low. The planner clears each port's end of frame, end of gap and down time and
empties its posted times. A running pause is the exception, since the link
partner's pause goes on in real time, so the planner moves its end into the new
time base with the time it has left (:doc:`specification`, "Pause"). The slip loop forgets each port's last
launch report, which it would otherwise take as the port's previous frame and
as a peer bound, and the watermarks start again on both sides. The first frame
of a port after a load is therefore held only by its own s and by the frames
of the new time base. For example, a replay on port 0 ends at
0x1000_0000_0000 + 300 us, and the time base is loaded back to 0x1_0000_0000.
The next replay's first frame on port 0, at s = 4,295,187,296 ns, leaves at its
s, and its post is that s.

Beside the time base, tx keeps a 3-bit Gray count of its loads
(``time_loads``). The scheduler reads it only while it sees time valid low and
puts it on its watermarks, so the planner can tell a mark made after a load from
one made before (:doc:`launch_protocol`, "Time-base loads").

The decode splits the 61 bits into 16-bit chunks: the first stage decodes each
chunk on its own, the second adds the parity of the chunks above. Each stage is
then two LUT levels deep, where a one-cycle decode of the whole count puts a
61-input XOR, and the wires from the synchronizer to every bit, in one cycle.


Resets
======

A domain reset is asserted asynchronously and released synchronously by a
``reset_sync`` in the domain's clock, and it reaches the registers through
local copies (see Distribution below). The reset controller runs on ref and
holds each reset for at least 32 ref cycles (1.28 us) after its last request.
Each receive clock and the bridge clock divide themselves by 16, and the ref
domain takes the divided bits through three synchronizer stages. A clock counts
as stopped when its divided bit has not changed for 58 ref cycles, that is 2 us
plus the 8 ref cycles that a 25 MHz clock may run between two changes, so a
stopped clock is found 2.0 to 2.5 us after its last edge. A domain whose clock
has stopped stays in reset until the clock returns and the hold has passed.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Domain
     - Reset
     - Sources
   * - ref
     - ``rst_ref``
     - power-up
   * - tx
     - ``rst_tx``
     - power-up, tx PLL lock lost, SOFT_RESET bit 0
   * - tx (time base)
     - ``rst_time``
     - power-up, tx PLL lock lost
   * - sched
     - ``rst_sched``
     - power-up, sched PLL lock lost, SOFT_RESET bit 1
   * - mem
     - ``rst_mem``
     - power-up, mem PLL lock lost, SOFT_RESET bit 2
   * - rx p
     - ``rst_rx[p]``
     - power-up, SOFT_RESET bit 3 + p, RXC of port p stopped
   * - host
     - ``rst_host``
     - power-up, ``usb_clk`` stopped

Distribution
------------

The ``reset_sync`` output of a domain drives no register of the domain itself,
except in the ref and host domains, whose registers take it directly. It is
passed down the hierarchy as an ordinary signal, and every unit makes a
local copy of it with a ``reset_copy``: two flip-flops in series in the
domain's clock, with no asynchronous input and a power-up value of 1. The copy
drives the reset pins of the unit's registers and of the synchronizers and
crossing sides that sit with them. A module that has registers and child
modules takes one copy for its own registers and hands the raw reset to its
children, so every register sees its domain's reset through exactly one copy.

Every register of a domain therefore sees the reset asserted and released
exactly two cycles after the ``reset_sync`` output, and all of them in the same
cycle. Only ``reset_sync`` acts asynchronously. From the first stage of a copy
on, assertion is synchronous too. Cycle counts from a release in this document
and in :doc:`interface` start at the cycle in which the registers leave reset,
two domain cycles after the ``reset_sync`` output.

One copy is used as a synchronous clear instead. Each planner port clears its
end times from a second copy of ``rst_tx`` at a clock edge, so they clear and
release one cycle after the other tx registers. The planner's restart holds
every decision for longer than that, so the cycle does not show.

A copy is made wherever one instance sits in one floorplan region, so that no
reset net spans the die. For example, the tx reset reaches a port's MAC
through the MAC's own copy and the rest of the port through the port's copy,
and neither net leaves the port's region. The small synchronizers at the top
level share one copy per region. The flush resets of a port (the ring's tx
side, the refill and the planner copy's load and post resets) are registers
reset by the port's copy and are not copied again.

The host reset has no copies. In the synthesis of commit f3cbefe it reaches 621
registers, 505 in ``host_top`` and 116 on the host side of the loader FIFOs in
``mem_core``. Those 116 belong to the memory unit, so the net runs from the
bridge to the top corners. It is within clk_host on the committed seed's route
of a2fc522, where every clock is met (``runs/2026-12-23-twelfth-place.md``).

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - Reset
     - Copies
     - Units with a copy
   * - ``rst_tx``
     - 32
     - each ``tx_port`` and its ``tx_mac``, each ``tx_plan_port`` twice (its
       registers and its end-time clear), the arbiter, the rest of
       ``tx_planner``, ``tx_top``, ``tx_regs``, each ``tx_profile``, each
       port's line request sender and write side in ``mem_core``, the tx side
       of the register crossing, the flush synchronizer
   * - ``rst_time``
     - 13
     - the time base, each port's and each planner copy's grid phase, the
       decision times of each ``tx_plan_port``
   * - ``rst_sched``
     - 18
     - ``sched_top``, the heap, ``sched_rate``, ``slip_loop``, the sched side of
       each ring, of each post FIFO, of the report FIFO, of the descriptor
       response FIFO and of the register crossing, the descriptor request
       link's sender and write side, the level synchronizers
   * - ``rst_mem``
     - 22
     - each channel's ``sdram_ctrl``, ``sdram_io`` and part of ``mem_core``, the
       rest of ``mem_core``, ``mem_loader``, ``mem_regs``, each port's landing
       logic and ``mem_retire``, each port's retired-line counter, the mem side
       of the register crossing
   * - ``rst_rx[p]``
     - 7 each
     - ``rx_port`` and its matcher, latency and counter units, the time valid
       synchronizer, the rx side of the pause FIFO and of the register crossing

Every copy of one domain has the same input, so synthesis would merge the
copies back into one register driving the whole domain. The copies' stages are
marked keep, and ``flow/synth.sh`` also marks every flip-flop that drives a kept
wire, because keep on a wire alone does not stop yosys from merging the cells
that drive it. The counts in the table are those of the synthesis of f3cbefe,
in which every copy is a register of its own, with the two copies of the
descriptor request link added since. ``tools/reset_fanout.py`` checks the netlist after every
synthesis. It fails when a reset net has more than 1,200 flip-flops, or when its
driver lies in another unit than most of its flip-flops, and it lists the ten
largest reset nets.

One domain alone
----------------

A reset of one domain alone does the following. "Cleared" for a crossing means
that both sides drop what they hold and neither side transfers until both are
out of reset and the handshake below has completed.

tx
~~

All ports count as down. Nothing leaves, and a frame already leaving is cut
short. Whether the launch report of a frame cut short by the reset is counted
in the slip statistics is free. The rings, launch posts, watermarks, launch
reports and line requests are cleared. The link and pause crossings from the rx
domains are cleared as well, and a pause in transit is lost. The scheduler
cannot write the rings and its heaps stop. The memory unit drops queued line
requests of the tx side, lets the reads already issued finish into the buffers.
Each port counts its retired lines afresh from the count it sees after the
reset. The domain 1 registers return to their reset values, which clears
transmit enable in PORT_CFG, and the host must enable the ports again. The time
base keeps counting. The seen-stream sets and their counts live through the
reset, and all streams under way are in the dropping state until their next
first-of-set entries or their final departures. Bit 3 of PORT_STATUS reads set
meanwhile, once the port is up again and the walk's join markers below have
left, and each group ignores posts. A host that enables the port at once while
many markers wait sees bit 3 clear until they have left (see the specification,
Link down and rejoin). After the
reset the heaps pop their backlog. The slip loop walks the entries that each
cleared ring held and had not reported, and the scheduler writes, ahead of
anything else it writes for the port, every FINAL entry and end marker among
them again as an end marker, and a join marker for every stream whose latest
first of set is among them with no end behind it. A stream whose end the reset
cleared therefore leaves the set at its end marker, a stream whose entries had
all been in the ring joins the set, dropping, at its join marker, and the port
rejoins once its streams still under way have. A port marker that had already
left before the reset keeps its number when it is written again, and the
planner ignores it (see the specification, Link down and rejoin, for the
markers, their numbers and the time they take).

sched
~~~~~

All streams stop, and the rings, the planner's copies, transmit buffers and pending
descriptor fetches are flushed. Late descriptor returns are discarded by the
memory unit. A frame already leaving completes, and so does every frame that
the planner has already decided, with its data, and FRAMES_SENT and BYTES_SENT
count it. A decision that the planner makes in the first cycle of its restart
sends no frame and counts nothing. The domain 2 registers, the stream table and
the slip statistics return to their reset values, and no launch report from
before the reset enters the statistics afterwards, because the planner drops
the reports it holds while the report crossing is down
(:doc:`launch_protocol`, "Flush and restart"). The
clear of the stream table takes 1,024 sched cycles after the release.
GROUP_MAP and RATE return to their defaults, and tx sees them through its
static synchronizers. The descriptor, ring, post, watermark and report
crossings are cleared.

mem
~~~

A mem reset acts on traffic as a sched reset does, because it is ORed into the
stream flush of sched and tx. SDRAM content is lost, because refresh stops, so
RESET_STATUS bit 16 (MEM_LOST) is set and stays set until the host clears it.
After the release the controllers run the power-up sequence again (100 us) and
MEM_STATUS shows when each channel is ready. The domain 3 counters are cleared.
The descriptor, line request and loader crossings are cleared, and each port
takes a new base for its retired-line count. A loader command in progress ends
as the bridge protocol states (:doc:`interface`, "Bridge protocol").

rx p
~~~~

Frames being received are lost without being counted. Port p counts as down for
the transmitter until its link state has crossed again. Its entries are dropped
meanwhile, and its group peers are not held. A pause already applied runs to its
end. The link, pause, time-base and register crossings of port p are cleared.
The other ports are not affected.

What happens to the counters depends on the cause. After power-up or SOFT_RESET
bit 3 + p, the counters, the histogram and LAT_REJECTED are cleared by a pass of
289 rx cycles after the release, and LAT_CTRL and the match rules return to
their reset values, so the host must write them again. After a reset caused
only by the stopped receive clock, all of them keep their values, and only the
counts of frames that ended in the last 128 rx cycles before the reset can be
lost. The ref domain records the cause (``rx_reset_kind``), and the port reads
it through a synchronizer 8 rx cycles after the release. The holds rise only
after the first ref edges, so ``rx_reset_kind`` takes no rise as a new reset for
16 ref cycles after power-up and keeps its power-up value, which clears.

host
~~~~

Traffic continues. The domain 0 registers return to their reset values, which
releases any domain that SOFT_RESET was holding and any PHY that PHY_RESET was
holding, aborts an MDIO transfer, clears BUS_ERRORS and sets MEM_LOST. The
register and loader crossings are cleared. An access in flight is lost with its
reply, and a loader command stops after its current line. The command decoder
starts again at a command byte, and the host must resend the command it was
sending.

Stopped clock
-------------

When a domain's clock stops, its ``reset_sync`` output asserts at once, but the
copies follow only on the next two edges of that clock. The registers of the
domain keep their last values while the clock is stopped and go into reset two
cycles after it runs again. The request is held until 32 ref cycles after the
clock has been seen again (1.28 us, or 32 cycles of a 25 MHz receive clock),
so every copy asserts well before the release. While the clock is stopped, the
other domains take the stop from the ref domain's clock monitor (the receive
clock present level and the domain-in-reset levels), never from the stopped
domain's registers. A crossing side in the stopped domain keeps its up level
until the clock returns, and nothing is transferred meanwhile because the
stopped side neither writes nor reads.

Reset handshake
---------------

Each crossing that carries words uses ``xdom_link``, directly in ``reg_xdom``
or inside ``async_fifo`` and ``tx_ring``. Each side has an epoch bit, which toggles when the side leaves reset, and an
acknowledge, which holds the last partner epoch it has cleared for. When a side
sees the partner's epoch change, it pulses ``clear``, drops its crossing state
and acknowledges the new epoch. A side becomes up once its partner has
acknowledged its current epoch. ``ready`` needs both sides up, the latest
partner epoch acknowledged and no clear in progress, and only a ready side
transfers.

The epoch bits have no reset, because a reset shorter than the partner's
synchronizer would otherwise go unseen. With the 1.28 us hold, an epoch cannot
toggle twice between two samples of the slowest partner. The synchronizers that
carry the partner's epoch, up and acknowledge must not be cleared by the reset
of the side they feed. Cleared to zero, they could show the side's new epoch as
already acknowledged, and the side would become ready before the partner has
cleared its pointers. For the same reason a side acknowledges a new partner
epoch two cycles after its clear, once its cleared pointers are on their way,
and the partner comes up only after it has seen a matching acknowledge for
three of its cycles, when the cleared pointers have passed its synchronizers.

The level and count crossings have no handshake. A level synchronizer takes the
reset of its destination and starts again from the source's level. The time
base has its time-valid level (above). The retired-line count of each port is
cleared in mem by a mem reset, and the port takes a new base from the count it
sees while its restart after the flush lasts, so lines that retire after the
flush are counted from there and a jump of the Gray count is never used.


Clock crossings
===============

Every synchronizer takes its input straight from a register of the source
domain, or from a pin or a PLL output, with no logic in front. Each crossing
must meet a bound on its routed delay, which the release runs check. The bound
depends on the synchronizer:

- A Gray-coded pointer (``gray_pointer_sync``, used by ``async_fifo`` and
  ``tx_ring``) or count must have the delay of each bit, from its source
  register to the first synchronizer flop, below one source period. The skew
  between bits is then below one source period, and a sample is off by at most
  one step.
- Data qualified by a synchronized pointer, flag or toggle must settle at its
  destination register within two destination periods, the time the qualifier
  spends in the two synchronizer stages.
- A single-bit level or toggle must reach its first synchronizer flop within one
  destination period.

A delay here is the routed arrival at the capturing pin plus that pin's setup
time from the Trellis timing database for speed grade 8. The database gives the
slice data inputs a setup of zero and a hold of 0.20 to 0.23 ns, so we take the
larger of the two figures for every pin, which can only tighten the check.

nextpnr does not time a path that starts at a PLL output, so the PLL lock rows
are checked by structure instead of delay. Each LOCK pin must drive the data
input of a first synchronizer register with no logic in front, and that
register must drive only the data input of a second register on the same clock.
A lock is a level that changes rarely, so the two stages alone make it safe.

Data held in a dual-clock RAM (block RAM or LUT RAM) has no routed path between
the write and the read. There, the write must complete in the cycle before the
pointer or count that covers it moves, so the paths into the RAM's write data,
address and enable must arrive within one write-clock period.

.. list-table::
   :header-rows: 1
   :widths: 12 14 26 24 24

   * - From
     - To
     - What
     - Synchronizer
     - Bound
   * - tx
     - sched, rx p
     - time base count
     - ``gray_count_sync``, 61 bits, two tx registers in front of the last,
       which launches the crossing
     - 8 ns per bit
   * - tx
     - sched, rx p
     - time valid
     - ``sync_bits``, 2 stages
     - one destination period
   * - tx
     - sched
     - time-base loads
     - ``sync_bits``, 3-bit Gray count, read while time valid is low
     - one destination period
   * - sched
     - tx
     - ring entries, per port
     - dual-clock EBR, ``gray_pointer_sync``, ``xdom_link``
     - write pointer 11.7 ns, read pointer 8 ns
   * - sched
     - tx
     - watermark with ring index, per port
     - ``async_fifo``
     - pointers as above, data 16 ns
   * - sched
     - tx
     - posted launch times, per port
     - ``async_fifo``
     - pointers as above, data 16 ns
   * - tx
     - sched
     - launch reports
     - ``async_fifo``
     - pointers 8 and 11.7 ns, data 23.5 ns
   * - sched
     - tx
     - ``any_enabled``, ``group_map``
     - ``sync_bits``, static while streams run
     - 16 ns
   * - tx
     - sched
     - ``port_gigabit``
     - ``sync_bits``, static while streams run
     - 23.5 ns
   * - sched
     - mem
     - descriptor requests
     - ``async_fifo`` in ``mem_request_link``
     - pointers 11.7 and 7.5 ns, data 15 ns
   * - mem
     - sched
     - descriptor returns
     - ``async_fifo``
     - pointers 7.5 and 11.7 ns, data 23.5 ns
   * - tx
     - mem
     - line requests, per port
     - ``async_fifo`` in ``mem_request_link``
     - pointers 8 and 7.5 ns, data 15 ns
   * - mem
     - tx
     - frame data, per port
     - dual-clock EBR
     - write done before the retire count moves
   * - mem
     - tx
     - retired-line count, per port
     - ``gray_count_sync``, 16 bits
     - 7.5 ns per bit
   * - rx p
     - tx
     - link state and in-band speed
     - ``sync_bits``, the pair taken when steady for two cycles
     - 8 ns
   * - rx p
     - tx
     - pause request and quanta
     - ``async_fifo``
     - pointers 8 and 8 ns, data 16 ns
   * - rx p, host
     - ref
     - clock activity
     - toggle synchronizer
     - 40 ns
   * - ref
     - tx
     - receive clock present
     - ``sync_bits``
     - 8 ns
   * - ref
     - rx p
     - rx reset kind
     - ``sync_bits``
     - one destination period
   * - ref
     - sched, tx
     - stream flush and ring clear
     - ``sync_bits``, from ``held[2]``, ``flush_tx`` and ``ring_clear`` of
       ``reset_ctrl``
     - one destination period
   * - ref
     - every domain
     - reset release
     - ``reset_sync``
     - one destination period
   * - host
     - tx, sched, mem, rx p
     - register requests
     - ``reg_xdom``, tag in 2 stages, request held
     - tag one destination period, data two
   * - tx, sched, mem, rx p
     - host
     - register responses
     - ``reg_xdom``, tag in 2 stages, response held
     - tag 16.7 ns, data 33.3 ns
   * - host
     - mem
     - loader commands and write data
     - ``async_fifo``
     - pointers 16.7 and 7.5 ns, data 15 ns
   * - mem
     - host
     - loader read data and done tokens
     - ``async_fifo``
     - pointers 7.5 and 16.7 ns, data 33.3 ns
   * - host
     - ref
     - SOFT_RESET bits
     - ``sync_bits``
     - 40 ns
   * - ref
     - host
     - reset status, clock present, MEM_LOST
     - ``sync_bits``
     - 16.7 ns
   * - PLLs
     - host
     - PLL locks
     - ``sync_bits``
     - 16.7 ns
   * - PLLs
     - ref
     - lock outputs
     - ``sync_bits``
     - 40 ns
   * - pins
     - host
     - ``phy_int_n``
     - ``sync_bits``
     - 16.7 ns
   * - pins
     - host
     - MDIO read data
     - ``sync_bits``
     - 16.7 ns

The rx bounds are given for 125 MHz, which also covers 25 MHz. The handshake
bits inside each ``xdom_link`` are single-bit levels and take the single-bit
bound of their destination. The stream flush into sched is a mem reset and into
tx a sched or mem reset, and the ring clear tells the slip loop that a tx or mem
reset has emptied the rings. An OR of two holds could pulse low where one hold
ends in the cycle in which the other begins, so ``flush_tx`` (sched or mem) and
``ring_clear`` (tx or mem) are registers of their own. Each takes the OR of the
holds' next values, so it changes in the same ref cycle as the holds and the
reset order is as if the holds themselves crossed. A flush that overlaps a tx
hold would reach tx only while the flush synchronizer is still in reset, so
``flush_tx`` stays set for 7 ref cycles (280 ns) past the end of such a tx hold,
and the planner forgets its streams after a tx reset together with a sched or mem
reset as after either alone. The MDIO master takes the read data just before a
rising MDC edge, nearly 400 ns after the PHY began to drive it, so the two
synchronizer stages only add latency.
