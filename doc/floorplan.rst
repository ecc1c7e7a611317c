=========
Floorplan
=========

The floorplan follows the pins. Each port's logic sits next to its PHY bank, the
memory channels sit along the top next to their banks, and the logic shared by
all ports sits between them. Pins and banks are in :doc:`pins`.

``flow/floorplan.py`` writes the regions for nextpnr as rectangles of tiles (x
counts from the left edge, y from the top edge, both bounds included) and holds
the slice cells of each unit to its region by instance name. Neighbouring
regions overlap, because the legaliser stalls when a region is nearly full.

.. list-table::
   :header-rows: 1
   :widths: 14 18 38 30

   * - Region
     - Tiles
     - Units
     - Reason
   * - ``ports_left``
     - x 1 to 70, y 40 to 93
     - ports 0 and 1: the receive port (RX MAC, classifier, counters,
       histogram) with its time-base synchronizer, and the transmit port
       (ring, refill DMA, transmit buffer, MAC and stamper, time copy)
     - the RGMII DDR cells are in bank 6, and the receive clocks enter on
       PCLKT6_0 and PCLKT6_1
   * - ``ports_right``
     - x 55 to 124, y 40 to 93
     - ports 2 and 3, as for ports 0 and 1
     - RGMII in bank 3, receive clocks on PCLKT3_0 and PCLKT3_1
   * - ``memory``
     - x 1 to 124, y 1 to 20
     - ``mem_top`` but its descriptor return: both controllers and their
       I/O, each channel's arbiter with its request slots, the held requests
       and request FIFOs, the landing and write buffers, the loader and the
       other crossing FIFOs of ``mem_core``
     - channel A in banks 7 and 0, channel B in banks 0, 1 and 2
   * - ``sched``
     - x 1 to 124, y 12 to 52
     - stream table, heaps, rate scaling, slip loop, the time-base
       synchronizer into sched, and the descriptor response FIFO of
       ``mem_core`` with the landing FIFOs and the merge that fill it
     - descriptor fetches come in from both corners, and the ring writes and
       posts fan out to both port halves over similar distances
   * - ``launch``
     - x 40 to 85, y 36 to 93
     - the rest of ``tx_top``: the launch planner (the arbiter and every
       port's launch state), the time base, ``tx_regs``
     - the arbiter's loop stays inside one region, and each port lies within
       half the die
   * - ``host``
     - x 96 to 124, y 10 to 52
     - all of ``host_top``: bridge interface, command decoder, register
       master, loader front end, global registers, MDIO
     - bridge pins and CLKOUT on PCLKT2_0 in bank 2

No region holds the link stages between the planner and the ports, the time
copies' link stages, the middle registers of the time base crossings or the
descriptor request link, so the placer spreads them along their routes, and none
holds the top-level cells (clock generation, reset controller and the level
synchronizers of ``jcr_top``). Note that ``mem_core`` also contains each
port's line request sender, which is meant to sit beside its port (see `Line
requests`_), and the script holds it in the memory region with the rest.

The planner's decisions reach each port through a link of three registers, and
each MAC starts its frame when its own time copy reaches the named cycle, so the
links need not be of equal length. The ring writes are the longest sched paths,
from the scheduler down to each port region, and they cross on a registered link
(below).

The time base reaches its five destinations (sched and the four receive clocks)
through five ``gray_count_sync`` instances (:doc:`clocks_resets`). Each of them
encodes the count in a Gray register of its own, which the script holds with the
time base in the launch region, copies it into a middle register, which no
region holds, and then into its last tx register, which the script holds with
the destination in the sched region or a port half. The crossing's
8 ns bound therefore covers a short route, and the way out of the launch region
is a registered link like the others (below). The two stages delay the count by
two tx cycles at every destination.

Block RAM and multiplier rows run across the whole die, which gives each region
EBR nearby. In the synthesis of f3cbefe the scheduler has 80 EBRs (46 of them in
its heaps), the slip loop 21, each transmit port 14, each receive port 4 and
each of the planner's port copies 2.

Links between regions
=====================

A route across the LFE5U-85F takes about as long as a 125 MHz cycle, so no
signal that leaves one region may reach another region's decision logic in the
same cycle. A link between regions therefore leaves from a register and arrives
in a register, with a middle register for each half of the die it crosses, and
it carries data and flow control only. Where the receiver cannot always take a
word, the sender counts credits, and the receiver returns them over a link of
the same depth. The table counts the registers in each direction, launch and
arrival included.

.. list-table::
   :header-rows: 1
   :widths: 30 10 12 24 24

   * - Link
     - Clock
     - Registers
     - Flow control
     - Added latency
   * - ring entries and watermarks, scheduler to each port's ring
     - sched
     - 3
     - 511 credits a port, counted in the scheduler
     - 2 cycles before the ring write
   * - ring link state, epoch and freed pointer, ring to scheduler
     - sched
     - 4
     - none, the freed pointer is sent every cycle
     - 4 cycles before the room flag, which adds one
   * - port words, each memory channel to each port
     - mem
     - 4
     - 16 credits for each channel and port
     - 5 cycles before the buffer write
   * - credit returns, each port to each channel
     - mem
     - 4
     - none
     - a credit is away for at least 9 cycles
   * - requests, the held requests to each channel's request slots
     - mem
     - 3
     - one slot for each source and channel, counted beside the held
       requests
     - 2 cycles before the arbiter can pick
   * - request credits, each channel's arbiter to the held requests
     - mem
     - 3
     - none
     - a slot is taken for at least 7 cycles
   * - line accepts, held requests to each port's retire scoreboard
     - mem
     - 3
     - none
     - 2 cycles
   * - line requests, each port to its request FIFO beside the arbiter
     - tx
     - 4
     - 16 requests for each port, counted beside the port
     - 4 cycles before the FIFO write
   * - freed count, link state and epoch, each request FIFO to its port
     - tx
     - 4
     - none, the freed count is sent every cycle
     - 4 cycles before the room flag, which adds one
   * - descriptor words, each memory channel to the descriptor response FIFO
     - mem
     - 3
     - 16 credits for each channel
     - 5 or 6 cycles before the response FIFO write
   * - descriptor credit returns, response FIFO to each channel
     - mem
     - 3
     - none
     - a credit is away for at least 9 cycles
   * - loader words, each memory channel to the loader read FIFO
     - mem
     - 4
     - none, the loader reserves room before each burst
     - 3 cycles before the read FIFO write
   * - loader write words, loader to the write buffer beside each channel
     - mem
     - 3
     - none, a burst is requested only after its last word has landed
     - 3 cycles before the request
   * - end of a write burst, both channels to the loader
     - mem
     - 2
     - none
     - 2 cycles before the loader plans the next burst
   * - descriptor requests, scheduler to the request FIFO beside the held
       requests
     - sched
     - 2
     - 16 requests, counted beside the scheduler
     - 2 cycles before the FIFO write
   * - freed count, link state and epoch, descriptor request FIFO to the
       scheduler
     - sched
     - 2
     - none, the freed count is sent every cycle
     - 2 cycles before the room flag, which adds one
   * - flush level, its synchronizer to the scheduler
     - sched
     - 2
     - none
     - 1 cycle
   * - time base count, time base to each crossing's last tx register
     - tx
     - 3
     - none
     - 2 cycles
   * - register requests and responses, each crossing to its target
     - target
     - 3 each way, 4 for requests into the scheduler
     - one access at a time
     - 4 target cycles an access, 5 in the scheduler

The links between the launch planner and the ports, and the time links into the
ports' time copies, are all on tx and are listed in :doc:`launch_protocol`
("Links and their depth").

Ring credits
------------

The scheduler counts the entries it has sent to each ring in the current link
session, and a port pops only while that count less the freed pointer that the
ring reported is below 511. The room flag is a register, so it lags the count
by a cycle, and we keep one entry of the 512 spare for that. A port cannot pop
twice within four slots (16 cycles), and the first pop's write has reached the
count long before then.

The ring sends its link state, its session epoch and the pointer that tx has
freed through two registers on the sched side of the ring memory. The scheduler
takes them into landing registers and registers them once more before the count
reads them. With only the landing registers, the untimed route of b4c1552 on
seed 2 put a credit register of the count beside port 0's ring, and the path
from there reached the pop choice over 4.36 ns of routing
(``runs/ooc-sched-close.md``). The write side works the same
way in reverse: the ring's valid flag, epoch and the watermark leave from
registers of their own, and the pop choice, the count and the watermark compare
read separate copies. The epoch bit steps each time the ring's link comes up. A
session starts when the scheduler sees the link up after it was down, from a
count of zero, and a report that carries another epoch is ignored. Writes carry
the scheduler's epoch too, and the ring drops a write of another session. For
example, after a tx soft reset the new session starts at a count of zero, and a
freed pointer of 300 that was still on the way from before the reset cannot
lower the new count. The sched unit testbench sends such reports after a reset
of every ring and checks that the scheduler never counts more freed entries
than the ring has freed.

Line requests
-------------

Each port's line request FIFO sits beside the held requests that feed the
arbiters, and its write side is in the same place. A request leaves a register beside the port and
reaches the write side through two middle registers and an arrival register, all
clocked by clk_tx. The sender counts the requests it has sent in the current
session, and it accepts a request from the refill DMA only while that count,
less the freed count that the write side last reported, is below 16, the depth
of the FIFO. The write side reports the freed count (the requests it has written
less the FIFO's registered level), its link state and its session epoch through
four more registers, and the room flag is registered once more, so the sender
sees a freed entry five cycles after the write side does.

A session starts from a count of zero when the sender sees the link up, and the
write side steps its epoch each time its link comes up. A request that carries
another epoch, or that arrives while the link is down, is dropped at the write
side. A mem reset therefore loses the requests on the way, as it loses those in
the FIFO, and the port flushes them with the rest of its traffic. A tx reset
clears both ends and every stage at once. A simulation assertion stops the run
if a request ever meets a full FIFO with its link up.

Request slots
-------------

Each memory channel has its own arbiter in its corner, and each arbiter picks
only from request slots of its own, one for each of the six sources
(descriptors, the four ports and the loader). The request FIFOs and the loader
sit between the corners. Each source's next request waits there in a held
register with its channel, worked out from the address, and it leaves for that
channel's slot only while the slot is free. The held requests count the slots
themselves, one credit for each source and channel. A request reaches its slot
through a middle register, so the arbiter can pick it two cycles after it left.
The arbiter picks from its slots in one cycle and grants in the next, as
before, and the grant frees the slot at once and returns the credit through
two registers and an arrival register. From its send to the next send a slot is
taken for at least 7 cycles.

One source thus keeps one request in each channel at most, and two requests of
one source for one channel are served in the order they were asked for. A
source whose lines alternate between the channels can send a request every
other cycle. For example, port 0 asks for a line in channel A at cycle 0 and for
the next line, in channel B, at cycle 2, and channel B may serve its line first.
The retire scoreboard still retires them in the port's order, because both
lines were accepted when they left. A full line of four units keeps its channel's data pins busy
for 16 cycles, longer than its slot is taken, and short reads come only with
short frames, one or two a frame. Descriptors for four ports at line rate need
one request every 22 mem cycles, against one every 7 cycles that each channel
takes from the descriptor source.

Both ends of the request and credit links are in the mem domain and are reset
together, so the credits carry no epoch. A request stays in its slot until it
is granted, even after its source's link has gone down, because its epoch is
old by then and its words are dropped where they land. The loader waits for
every burst it has handed over, and it hands one over only while its link is up,
so its held request is not dropped when the host is reset.

Scheduler inputs
----------------

The descriptor request FIFO sits beside the held requests, and the scheduler's
requests reach it through a credited link as the line requests do, with a
launch register beside the scheduler and an arrival register at the FIFO. The
scheduler sits at the top centre next to the held requests, so no middle
register is needed at 85 MHz. The sender counts 16 requests, the depth of the
FIFO, and the write side returns its freed count, link state and epoch through
two registers. A request of another session, or one that arrives while the
link is down, is dropped at the write side, as a mem reset drops those in the
FIFO.

The flush level comes from its synchronizer among the top-level cells and
lands in a register of the scheduler's own before the clear, the request
queue, the descriptor holding register and the ring writes read it. A flush
therefore starts and ends one sched cycle later than before. It lasts at least
the 32 ref cycles of a mem reset's hold, so the cycle does not show.

Memory return
-------------

Each channel's return register sits in its corner, and a port word leaves it
only on a credit for the channel's own landing FIFO at that port (16 words of
LUT RAM). From the send to the credit coming back, a credit is away for at
least 9 mem cycles, so 16 credits let one channel deliver a word every cycle to
one port.
The port takes one word a cycle from its two FIFOs, in turn while both hold
words, writes its transmit buffer from a register, and returns one credit for
each word it takes. A word whose epoch differs from the port's registered copy
of its source epoch, or that arrives while the port's registered link bit is
low, is taken without a buffer write. The port's copies lag the arbiter's by a
cycle, so the buffer can be written for up to four cycles after the line
request FIFO's link has dropped, long before the link can come back. The retire
scoreboard of each port takes the accept of each line through two registers
and its own, and the done mark of a line from the port's buffer write. A line
is accepted when its request leaves for its channel's slot (see `Request
slots`_), so the scoreboard keeps the order in which the port asked, whichever
channel serves a line first.

Descriptor words land in a FIFO of 16 words for each channel beside the
descriptor response FIFO, with credits as for port words. The response FIFO,
these landing FIFOs and the merge between them sit beside the scheduler, which
reads the FIFO and hands back its ready in the same cycle. The link state of
the response FIFO's write side lands in a register beside the held requests
before it enters the source's epoch. A descriptor crosses
to the scheduler as its four words in order, so the merge takes the channels in
turn but stays with one channel from a descriptor's first word to its last. Like
the arbiter, it picks a channel in one cycle and takes the word in the next, so
it moves one word every two cycles at most. That is 67 million words a second,
against the 24 million that the descriptors of four ports at line rate need.
Its push into the response FIFO is registered, so it goes ahead only while the
FIFO's registered level is 13 or less, which leaves room for the pushes that the
level may not show yet. Stale words are taken and dropped, and while the link is
down they are taken whether or not the FIFO has room.

A loader write burst takes its words from a buffer of 16 words beside the
channel that writes them. The loader sends each word there as it takes it from
the host, and it asks for the burst only once the last word has landed, so the
controller reads its write data in its own corner.

Loader read words need no credit, because the loader asks for a burst only when its
read FIFO has room for the whole burst. Only one loader burst is in flight, so
the two channels never deliver loader words in the same cycle. The burst's done
mark is taken from its last word where that word is pushed, so the loader sees
the word in the FIFO level before it plans the next burst.

Regions in the flow
===================

``flow/floorplan.py`` gives the regions to nextpnr for slice cells only (LUTs,
flip-flops and LUT RAM) and stops before placement when a region's LUT cells
would fill more than 88 % of its logic slots. Block RAM, multipliers and the I/O
registers are left to the placer, because the EBR and multiplier rows do not
reach every region and the I/O registers are already fixed at their pads.
nextpnr places a carry chain, a LUT with the flip-flops it feeds and a LUT RAM
with its write port as one cluster, so the script gives every cell of such a
group the region of most of its named cells.

Both rules come from runs that stalled. With I/O registers held to a region
that does not contain their pads, or with one cluster split between two
regions, the cell has no legal place and the placer retries it without end.
With the rules the design of b178849 placed inside the regions, but the router
started from 62,868 and 61,718 overused wires against 60,077 for free placement
(``runs/2026-12-22-fifth-place.md``), and on 2e2fccf the regions raised the
overused wires at the sixth iteration from 9,913 to 25,491
(``runs/2026-12-22-sixth-place.md``). ``flow/pnr.sh`` therefore places freely
and uses only the block RAM plan below.

With the launch planner the regions no longer place at all. On 2ab0bc6 the
planner's 19,212 LUT cells filled the launch region to 97 %, and with the region
widened to columns 30 to 94 neither placer finished: the static placer's
legaliser ran for more than 35 minutes on two seeds and the HeAP placer did not
finish its first legalisation in 30 minutes (``runs/2026-12-23-tenth-place.md``).
The static placer solves without the regions and only then moves every held
cell into its region, searching outwards from where the solution left it, so a
large held unit far from its region takes very long. On f3cbefe, after the
planner's logic cut, the script still counts the launch region at 90 %:

.. table:: Region fill on f3cbefe (``flow/floorplan.py`` after packing)

   ===============  =========  ===========  ====
   Region           LUT cells  Logic slots  Fill
   ===============  =========  ===========  ====
   ``ports_left``   9,078      27,600       33 %
   ``ports_right``  9,128      28,000       33 %
   ``memory``       9,139      17,712       52 %
   ``sched``        14,311     37,392       38 %
   ``launch``       17,865     19,872       90 %
   ``host``         1,247      9,048        14 %
   ===============  =========  ===========  ====

Free placement, in turn, spreads a unit far from its pins and puts the two ends
of a link wherever their other loads pull them, which the registered links do
not protect against (``runs/2026-12-23-tenth-place.md``).

Block RAM plan
==============

Left to itself the placer scattered the EBRs of one memory along a whole row and
over several rows. In the fifth placement the heap's level 4 sat at columns 44 to
114 of the upper row, and transmit port 0's EBRs spread over rows 22 to 70 from
column 4 to 96, so each memory's 36-bit buses crossed the die.
``flow/ebr_plan.py`` therefore fixes every EBR before placement, each memory's
EBRs side by side. The plan places all 187 EBRs of the netlist of f84bbaf and
leaves none to the placer, with the counts below.

.. list-table::
   :header-rows: 1
   :widths: 10 36 54

   * - Row
     - EBRs
     - Placed from
   * - 22
     - heap levels 4 to 10 (46)
     - the right end, level 4 first, so that each stage sits between the two
       levels it reads and writes
   * - 46
     - receive ports (4 each), scheduler tables and the slip loop's histogram
       (35)
     - ports 0 and 1 at the left end and ports 2 and 3 at the right end, next to
       their receive pins in rows 47 to 53, the tables and the histogram in the
       middle, beside the scheduler that reads them in one cycle
   * - 70
     - transmit ports 0 and 2 (14 each), slip loop FIFOs (20)
     - port 0 at the left end, port 2 at the right end, the FIFOs between them
   * - 82
     - transmit ports 1 and 3 (14 each) with their side's profile table (1
       each), the planner's port copies (12)
     - as row 70, each profile table beside its port, the planner in the middle

``flow/pnr.sh`` runs the plan in every placement. In the sixth placement it cut
the wires in use by 2 to 3 % at the first routing iteration and by 3 to 4 % at
the last, and it let router2 finish where free placement levelled out
(``runs/2026-12-22-sixth-place.md``). The slip loop's histogram sat in row 82 until
the tenth placement, which found the scheduler reading it across the die at
17.5 ns against 11.76 (``runs/2026-12-23-tenth-place.md``).

Control sets
============

The eight flip-flops of a logic tile share one clock and one LSR signal, and the two
flip-flops of a slice share one clock enable. Every distinct pair of clock and LSR
therefore claims whole tiles of its own, and the placer's legaliser has to find a tile
of the right pair, or an empty one, for every flip-flop. Near 70 % of the flip-flops in
use, that search ran out of tiles when the pairs were many and small.

Most pairs came from synchronous resets, which yosys puts on LSR whenever a register
clears on a condition, so a counter that clears on its own wrap made a pair of a few
flip-flops. ``flow/synth.sh`` stops ``synth_ecp5`` before it maps the flip-flops and
builds every synchronous set and reset in LUT logic, which leaves LSR to the
asynchronous reset copies (:doc:`clocks_resets`, "Distribution") and the link
synchronizers. ``tools/control_sets.py`` runs after every synthesis and fails on any
flip-flop that still takes a synchronous set or reset on LSR.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Clock and LSR pairs
     - Fewest tiles
     - LUT4
   * - synchronous resets on LSR
     - 462
     - 7,721
     - 38,551
   * - synchronous resets in logic
     - 221
     - 7,577
     - 41,276

The fewest tiles assume every tile and slice packed full, against 10,455 logic tiles on
the device.
