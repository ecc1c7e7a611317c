=============================
jacinth-pcr specification
=============================

jacinth-pcr replays stored Ethernet traffic on four RGMII ports and classifies
what comes back. It keeps the captured gaps on each port and the captured order
across the ports of an ordering group. Up to 1,024 streams are loaded into two
SDR SDRAM channels of 64 MiB each over a USB FIFO bridge, and each port sends
and receives at 1000 or 100 Mb/s. The image targets the LFE5U-85F in the
CABGA381 package at speed grade 8.

All times in this document are in ns on the design's 64-bit time base. It is
kept in the tx domain as a 61-bit count of 8 ns cycles, and its values are
multiples of 8. Pins are listed in :doc:`pins`, the timing and memory budgets
in :doc:`budgets`, what is seen at the ports and registers in :doc:`interface`
and the clocks, resets and crossings in :doc:`clocks_resets`.


Units and data flow
===================

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Unit
     - Clock
     - Job
   * - host (``rtl/host``)
     - host, 60 MHz
     - USB FIFO bridge, command decoder, register bus master, loader front end,
       global registers, MDIO
   * - sched_top (``rtl/sched``)
     - sched, 85 MHz
     - stream table, descriptor prefetch, rate scaling, four heaps, ring writes,
       watermarks
   * - slip_loop (``rtl/sched``)
     - sched
     - posted launch times, slip statistics
   * - mem_top (``rtl/mem``)
     - mem, 133.33 MHz
     - two SDRAM controllers, arbiter, return ordering, transmit buffer writes
   * - tx_top (``rtl/tx``)
     - tx, 125 MHz
     - time base, rings, refill DMA, transmit buffers, launch planner, stamper,
       four TX MACs
   * - rx_port (``rtl/rx``), four
     - rx0 to rx3
     - RGMII receive, error classes, match rules, 256 counters, latency
       histogram, pause detection

A replay starts with the host writing frames and descriptors into SDRAM, the
stream table, the port settings and the time base. It then arms the streams and
writes GO. From then on the host only watches.

For each port the scheduler keeps a heap of the streams that play on it, keyed
by the scheduled time of each stream's next frame. When the top of a heap is due
within the lookahead it is popped. The pop writes a departure into the port's
ring (``ring_entry_t``) and puts the stream back with the time of its following
frame. The tx side reads ring entries well ahead of time and asks the memory
unit for the frame's data, which lands in the port's transmit buffer. The launch
planner then picks the cycle in which each frame leaves, and the stamper writes
the sequence number and launch time into the frame on its way to the pins. Each
departure, sent or dropped, goes back to the slip loop as a launch report.

The receive side of each port decodes RGMII, sorts each frame into one of the
error classes or counts it as good, runs the match rules, and feeds stamped
frames into the latency histogram. Good pause frames are handed to the
transmitter of the same port.


Stored format
=============

Descriptors
-----------

A stream is a list of 16-byte descriptors in SDRAM, each a little-endian 128-bit
word. It follows the timed transmission queue of the network agent reference
(FPGA network agent for industrial Ethernet), section 5.3, with one change. The
delay in descriptor i is the gap from frame i to frame i+1, not from the frame
before. This lets the scheduler put a stream back into its heap the moment it is
popped, before the next descriptor has arrived. On the descriptor flagged last of
set the delay reaches the first frame of the next pass, which makes the period
of a cyclic set exact.

.. list-table::
   :header-rows: 1
   :widths: 12 25 63

   * - Bits
     - Field
     - Meaning
   * - 23:0
     - frame address
     - byte address of the frame divided by 8
   * - 34:24
     - length
     - frame bytes without FCS, 0 to 2,047 (see `Frame lengths`_)
   * - 42:35
     - flags
     - bit 0 stamp sequence, 1 stamp time, 2 FCS kept as stored, 3 first of
       set, 4 last of set, 5 reserved (zero), 6 stored frame tagged, 7 stored
       FCS wrong (see `Address and VLAN rewrite`_)
   * - 90:43
     - delay
     - ns from this frame to the next frame of the stream, before rate scaling
   * - 127:91
     - reserved
     - zero

For example a 60-byte frame at byte address 0x1000, flagged stamp sequence, first
and last of set, and repeated every 1 ms, is stored as the bytes
``00 02 00 3C C8 00 12 7A 00 00 00 00 00 00 00 00``.

A stream's descriptors are contiguous, from its first descriptor to the one
flagged last of set, and then wrap back to the first. One pass over them is one
loop. A capture span is usually played once, and a cyclic frame set loops with
the period its delays add up to. The first descriptor of a stream is flagged
first of set, which also marks where a port may rejoin after a link drop (see
`Link down and rejoin`_).

A ring entry carries the descriptor's flags, except that the scheduler writes
bit 5 itself, whatever the descriptor holds there. Bit 5 of a ring entry is
FINAL, set on the stream's final entry (see `Stream table`_). A final entry is
always the last of its set, so an entry with bit 5 set and bit 4 clear is not a
frame but an end marker, which the scheduler writes when a stream ends without a
final entry. Its length and frame address are zero. With
bit 3 also set it is a port marker and ends every stream of its port, otherwise
it ends the stream it names (see `Stopping a stream`_ and `Link down and
rejoin`_).


Frames and memory layout
------------------------

SDRAM is one 128 MiB byte space. Byte b of memory is byte lane b mod 4 of 32-bit
word b/4. Frames start on 8-byte boundaries and are read in 16-byte units, and a
read fetches only the units the frame covers. A frame of L bytes at byte address
a therefore reads units a/16 to (a + L' - 1)/16 (integer division), where L' is
L, or L + 4 when the FCS is kept as stored. A 65-byte frame at an aligned
address reads 80 bytes. The image builder places frames of 64 bytes or less
within one 64-byte line.

The space is split into 64-byte lines, line n holding bytes 64n to 64n + 63. The
channel of a line is the parity of its line number (the XOR of byte address bits
26:6), 0 for channel A and 1 for channel B. Lines whose numbers differ in one bit
are on opposite channels, which spreads any power-of-two stride of lines over
both. Within a channel the 32-bit word address is
{row = a[26:14], bank = a[13:12], column = {a[11:7], a[5:2]}}. Address bit 6 is
dropped because the channel already tells the two lines of an aligned pair apart.

.. list-table::
   :header-rows: 1

   * - Byte address
     - Line
     - Channel
     - Row
     - Bank
     - Column
   * - 0x0000
     - 0
     - A
     - 0
     - 0
     - 0
   * - 0x0040
     - 1
     - B
     - 0
     - 0
     - 0
   * - 0x0080
     - 2
     - B
     - 0
     - 0
     - 16
   * - 0x00C0
     - 3
     - A
     - 0
     - 0
     - 16
   * - 0x1000
     - 64
     - B
     - 0
     - 1
     - 0

An earlier form of the map chose the channel by bit 6 alone. Four one-frame
cyclic sets at 0x000, 0x080, 0x100 and 0x180 then all fell into channel A. With
the parity they fall into A, B, B and A. The image builder balances each port's
bytes over both channels and starts concurrent streams in different banks. The
bandwidth for each frame length is derived in :doc:`budgets`.


Frame lengths
-------------

Every length that the field can hold is sent, and none is refused. A frame of
length L goes out as its L stored bytes, padded with zero bytes to 60 when L is
below 60, and followed by an FCS computed over the bytes sent. L = 0 therefore
sends 60 zero bytes and an FCS. With the FCS kept as stored, the L + 4 stored
bytes go out as they are, without padding, so L = 0 sends just the 4 stored
bytes. A stamp must still lie within the L bytes.

Lengths above 1,518 are sent in full, because a tester is also used to send
oversized frames to a device under test. The image builder takes captured frames
up to the 2,047 bytes that the length field holds, so VLAN-tagged frames of 1,522
bytes and jumbo frames cut to that size can be replayed. The largest
case, 2,047 bytes with the FCS kept and a start at offset 8 of a unit, needs 129
units (2,064 bytes) of the 1,024-unit transmit buffer and 33 line reads.

The wire time of a frame is its preamble, the bytes after the SFD and the
minimum gap, (8 + W + 4 + 12) byte times with W as in `Grids, byte times and
ends`_. The lengths below are those the unit tests use, each without a kept FCS.

.. list-table::
   :header-rows: 1

   * - L
     - Bytes after the SFD
     - Units at offset 0 and 8
     - Wire time at 1000 Mb/s (ns)
     - Wire time at 100 Mb/s (ns)
   * - 1,518
     - 1,522
     - 95, 96
     - 12,336
     - 123,360
   * - 1,519
     - 1,523
     - 95, 96
     - 12,344
     - 123,440
   * - 1,618
     - 1,622
     - 102, 102
     - 13,136
     - 131,360
   * - 1,619
     - 1,623
     - 102, 102
     - 13,144
     - 131,440
   * - 2,024
     - 2,028
     - 127, 127
     - 16,384
     - 163,840
   * - 2,047
     - 2,051
     - 128, 129
     - 16,568
     - 165,680


Stream table
============

The stream table lives in the scheduler and holds 1,024 entries, written through
the registers of domain 2 (listed in :doc:`interface`).

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Field
     - Meaning
   * - port
     - transmit port 0 to 3
   * - checksum kind
     - ``CSUM_NONE``, ``CSUM_UDP`` or ``CSUM_IPID_UDP`` (see `Stamper`_)
   * - first descriptor
     - descriptor byte address divided by 16
   * - loops
     - passes to play, 0 plays until stopped
   * - start
     - absolute start time in 64.16 fixed point (integer ns and 16 fraction
       bits)
   * - stamp offsets
     - byte offsets of the sequence stamp, the time stamp and the IPv4 header,
       counted from the first byte of the destination address, in the stored
       frame
   * - profile
     - rewrite profile 0 to 127, or none
   * - VLAN mode
     - keep, set or strip (see `Address and VLAN rewrite`_)
   * - armed
     - set by the host, cleared when the stream finishes, is stopped or refused

A stream is idle, armed, active, finished or refused. The host fills an idle
entry and sets armed. Arming also starts the prefetch of the stream's first two
descriptors, so SDRAM must hold the image before a stream is armed. A GO write
releases the streams armed at that moment. A released stream whose start is
earlier than now + H (H = 100 us) is refused and counted in REFUSED, and the
others become active. All streams of one go are judged against the same time,
the time base at the cycle in which the GO write reaches the scheduler, or for
a GO that has to wait, the cycle in which its sweep starts.

An active stream finishes at the pop of its final entry, the ring entry of the
last-of-set descriptor of its last loop, about H before that entry's s. The
entry carries FINAL (flag bit 5). STATE then reads 0x2 and SCHED_STATUS bit 0
may clear, while bits 3 and 4 stay set until the entry's launch report is back.
A capture span played once has its final entry at its last descriptor. A
stream with LOOPS at 0 has no final entry, and neither has a stopped stream
unless it plays its last loop to the end before its stop limit, because its
last entry at or below the limit is popped before the scheduler knows that the
next one lies above it. A stopped stream ends with an end marker instead.
Writes to an armed or active entry are refused, except a CTRL write
with armed clear, which disarms an armed stream and stops an active one (see
`Stopping a stream`_).

A GO written while another go still sweeps waits for that sweep to end, and its
own sweep starts one sched cycle later. It releases the streams armed before
its write, including those armed during the first sweep, and none that the
first go released. It is judged when its sweep starts rather than at its write,
because from the write its last insert could come up to two sweeps (192.8 us)
later, and a stream starting at the limit would then be inserted after its own
time. One GO can wait in this way, and another GO write in that time is refused
with status 3.

Sequence numbers count per stream, starting at 0 with the first departure after
the go and adding 1 for each departure, dropped ones included.

Stopping a stream
-----------------

A CTRL write with bit 4 clear to an active stream stops it. The scheduler takes
the write in one sched cycle and records the stop limit L = t + H, where t is
its copy of the time base in that cycle. Every entry of the stream with s at or
below L still departs, and the stream ends before its first entry with s above
L. Entries up to L may already be in the ring at the stop or may be popped
after it (for example on a paused port whose ring is full), and both are sent,
or dropped if the port is down, as usual. The first entry above L is not
written to a ring. Its pop removes the stream from its heap and writes an end
marker for the stream in its place, with its s, and no sequence number is spent
on it. The marker needs ring room like an entry, so on a full ring it waits
behind the entries up to L.

Nothing is popped above now + H, so the boundary does not depend on how far
the heap has run. For example, a stream with a frame every 20 us from
s = 400,000 that is stopped when the scheduler's time base reads 450,000 gets
L = 550,000. Its frames up to s = 540,000 leave and the frame at 560,000 is the
first one not sent. A second stop write to a stream that is already stopping is
answered with status 0 and keeps the first L. The other streams of the port
play on.

After a stop the stream's registers read as follows.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Register
     - Reads
   * - STATE
     - 0x1 (active) until the pop that removes the stream, then 0x0. That pop
       comes when the first entry above L is due, H before its s, so a stream
       with a long gap stays active that long. If the stream plays its last
       loop to the end with every entry at or below L, it finishes as usual and
       STATE reads 0x2.
   * - CTRL
     - bit 4 clear from the stop write on, with port, checksum kind, profile
       and VLAN mode as before. The write's other bits are ignored, so it is
       never refused for them.
   * - SEQ
     - the number of departures of the stream, sent and dropped, which is the
       sequence number the first unsent entry would have had
   * - LOOPS_LEFT
     - the value after the last entry that departed. The pass that the stop
       cut short is still counted, so a stream with LOOPS = 3 stopped in its
       second pass reads 2. A stream that plays until stopped reads 0.

A stop-all (GO bit 1) works differently. In one sweep of 1,024 sched cycles it
clears every stream's armed and active bits and its heap entry, which disarms
the armed streams and ends the active ones at once. SEQ, LOOPS_LEFT and the
finished and refused bits of STATE keep their values. Entries already written to a ring still leave, and
entries not yet popped are never sent, whatever their s. The entry waiting in
the ring's write register at the sweep is dropped. In normal operation (ring
not full, port not paused) the last entry sent has s close to t + H, but the
boundary depends on the pop timing, so scenarios keep every s clear of it.
When the sweep is done, the scheduler writes one port marker into every ring,
with s = now + H, before it pops anything else for that port. Each port marker
carries its port's count of port markers in its stream field (see `Link down
and rejoin`_). A sched or mem reset writes no port marker of its own, as the
transmitter forgets every stream at a flush. A marker that a tx reset clears
from a ring is written again, as every lost end is (see `Link down and
rejoin`_).


Schedule
========

Scheduled time and rate scaling
-------------------------------

The scheduled time of a frame is s = floor(start + r x D), where D is the sum of
the stream's delays before that frame and r is the rate of the port's group, a
16.16 value (0x00010000 is 1.0). The rate scales time. 0x00020000 doubles each
gap and 0x00008000 halves it. The scheduler carries the full 64.16 value for
each stream and adds delay x r for each frame (a 48-bit by 32-bit product, exact
in 64.16), and the sum does not drift. Only the integer part is used as s.

For example a stream starting at 200,000.0 with r = 0x00008000 and delays of
1,001 ns has s = 200,000, then 200,500 (200,500.5 carried), then 201,001.

Heap scheduler
--------------

There are four binary heaps, one per port, each of 1,024 entries because all
streams may play on one port. They share one pipeline through a port tag, and
each level of all four heaps shares one memory. The key is {time[63:0],
stream[9:0]}. Equal times are ordered by stream number, which keeps the order
deterministic. The pipeline accepts one replace-top or insert per four cycles,
21.25 million operations per second against at most 5.95 million departures
(four gigabit ports of 64-byte frames). A departure costs one operation.

A port's heap is popped while its ring has space and its top key is at or below
now + H. The lookahead keeps a stopped or slow port from running ahead. At line
rate a gigabit port has at most 149 departures within H (100 us / 672 ns), so
the 512-entry ring is not the brake in normal operation. A full ring stops the
pops, and nothing leaves a heap out of order. A pause does not enter the pop rule.
A paused port stops draining its ring, so its heap goes on popping as far as the
lookahead until the ring is full.
A stream that has played its loops, or was stopped, is removed at its pop.

For each stream the scheduler holds the next two descriptors, the descriptor
pointer, the remaining loops, the 16 carried fraction bits and the sequence
number. A set of one or two descriptors is not fetched again after its first
pass. Descriptor fetches have the top priority at the memory arbiter. A go
sweeps all 1,024 entries in 4,096 sched cycles (48.2 us), or in up to 8,192
(96.4 us) when consecutive armed streams belong to one port, because such an entry
takes eight cycles instead of four. Both are less than H. A stream released with a start of now + H is therefore in its heap in
time.

After each heap operation, and whenever it has risen, the scheduler publishes a
watermark for the port, the smaller of the heap's top time and now + H. The rise
is checked at the port's turn, every eighth sched cycle, so an idle port's
watermark follows now + H. The top time and the limit are
sampled two cycles before the watermark is sent, so a watermark can trail a top
that has just moved up, which only lowers it. All later departures of that port
have s at or above the watermark. The watermark crosses to tx together with the
ring write index it belongs to, and tx applies it only once its copy of the
write pointer has reached that index. A stale watermark can only hold a frame
longer.

A port sends a new watermark only when it is above the last one it sent, so
between two time-base loads a port's watermark never decreases. A load starts
the watermarks again on both sides. The tx side sets every port's watermark to
0 at the load, and the scheduler sends 0 while it sees time valid low and then
the new smaller of the top and now + H, whatever it sent before. Each watermark
carries the scheduler's count of loads, and tx drops one whose count is not
that of its latest load. After a load every port's watermark is therefore at
most now + H, and at most the heap top's s once an insert is done. How the
count and the marks cross is given in :doc:`launch_protocol`.


Launch rule
===========

Grids, byte times and ends
--------------------------

A frame can leave only on its port's launch grid. At 1000 Mb/s the grid is each
tx cycle. At 100 Mb/s all ports use one common grid, the tx cycles whose time
base is a multiple of 40. An earlier form of the design gave each 100 Mb/s port
the phase of its 25 MHz clock. The transmitter runs on tx with a one-in-five
enable, though, and one common grid lets equal-time frames of two 100 Mb/s ports
leave together.

A byte time is 8 ns at 1000 Mb/s and 80 ns at 100 Mb/s. A frame that launches at
T ends at T + (8 + W + 4) byte times, where W is the frame's wire length, the
number of frame bytes sent before the FCS. It is max(L, 60) normally and L with
the FCS kept as stored (the stored FCS is then the last 4 bytes). A rewrite
changes it as `Address and VLAN rewrite`_ gives. The minimum gap is 12 byte
times.

Ordering groups and the key
---------------------------

GROUP_MAP puts each port into one of four groups, by default port p into group
p. All frames on the ports of a group form one ordering group. The ordering key
of a frame is (s, k), where k counts the earlier frames of the same port with
the same s (0 for the first). Keys compare by s, then k. Dropped entries count
in k like frames that are sent. End markers (see `Stopping a stream`_) do not.
A marker carries the k that the next frame of its port with the same s will
take, so a port with two frames at 600,000 and a marker between them ranks the
frames 0 and 1 and the marker 1.

The rule
--------

Frame f on port p has an earliest time E_f, the first grid point of p at or
after the latest of:

1. its scheduled time s_f,
2. the end of the previous frame sent on p plus 12 byte times,
3. the end of the last pause that took effect on p before the frame launches.

Rule 4 is the group rule. Frame f launches at the first grid point T at or after
E_f at which all frames g on other ports of its group, with key(g) at or below
key(f), have launched at or before T. Entries that are dropped take no part,
and a port that is down holds no peer (see `Link down and rejoin`_). Frames of
a group with equal keys therefore leave in the same cycle, and a frame may leave in the same cycle as
peers with a smaller s.

The tx side makes this decision one cycle at a time. For cycle T and group G:

- cand_p holds when port p has a head frame with E at or before T, T is on p's
  grid, the frame's data is retired, and p's report queue has room.
- block_q bounds the keys that port q may still hold back. When cand_q holds
  and q's second frame is visible, it is that frame's key. When cand_q holds
  and only the head is visible, it is the larger of (watermark_q, 0) and
  (s, k + 1) of the head. When cand_q does not hold, it is the key of q's head,
  or (watermark_q, 0) when q shows no frame. When q's head will be dropped it
  is passed over, and block_q is taken as for a candidate, except that a
  marker with no entry visible behind it gives the larger of (watermark_q, 0)
  and its own key, as the next frame with its s takes its k. A port that is
  down counts as infinity.
- The watermark term keeps a peer from passing a frame of q that has not
  crossed yet. It is never taken below the head's own key, because a stale
  watermark must not hold a peer back while q itself leaves (the Murphi models
  found that case, see :doc:`launch_protocol`).
- launch_p holds when cand_p holds and block_q is above key(head_p) for all
  other ports q of G.

An earlier form of rule 4 let a frame leave only after all frames of the group
with an earlier s had left. Four gigabit ports with s = 1,001, 1,002, 1,003 and
1,004 then left one cycle apart. Now all four leave at 1,008. Two gigabit ports
with s = 1,000, one of them held by its minimum gap until 1,096, both leave at
1,096. A gigabit port and a 100 Mb/s port with equal keys both leave on the
next point of the 40 ns grid.

Slip is the launch time minus s. A late frame leaves as early as the rules allow,
so a port returns to schedule at the first idle time the capture gives. The time
base counts the 25 MHz oscillator, and the 16 ns bound of the specification (160
ns at 100 Mb/s) holds in time-base units. The oscillator tolerance is an assumed
board figure in :doc:`budgets`.

Short gaps
----------

A frame is counted in SHORT_GAPS when rule 2 sets its E, that is when the end of
the previous frame plus 12 byte times is later than both s and the end of the
last pause that took effect on p before the frame launches. Such a frame had a captured gap shorter than the link allows. The count
is reported, and the frame is not dropped for it.

Pause
-----

A good pause frame received on a port (destination 01-80-C2-00-00-01, EtherType
0x8808, opcode 0x0001) stops that port's transmitter. The pause reaches the
transmitter within 64 byte times after the end of the pause frame has been
received. It takes effect there if the transmitter is idle, or else at the end
of the frame being sent, and lasts quanta x 512 bit times from that point. A
pause received during a pause replaces the time left, and quanta 0 ends it.
A pause counts for launch cycles from 13 tx cycles after the port reads it from
its crossing FIFO (see `Slip-correction loop and launch planner`_), and a frame
the planner decided before then leaves as the frame in progress. Those 13
cycles lie within the 64 byte times. A
paused port still holds its group, and peers with larger keys wait for it. The
delay a pause adds is the pause plus at most one frame in progress.

A pause runs its full length across a time-base load. At the load the planner
takes the time the pause has left, counted from the decision time of the load
cycle, and places the end that far after the decision time of the cycle after
the load, less the 4 cycles in which the new time base holds. The pause
therefore ends in the same tx cycle as it would have without the load. A pause
with nothing left beyond those 4 cycles has ended, and a pause that takes
effect while time valid is low is timed in the new time base. For example, port
0 is paused for 1,000 quanta (512 us) from 401,752, so its pause ends at
913,752. The load cycle decides at 404,720 and the time base is loaded to
410,000, so the next cycle decides at 410,056. The 509,000 ns left beyond the
hold put the end at 919,056 of the new time base, and a frame with s = 540,000
leaves there.

Link down and rejoin
--------------------

A port is down while any of these hold: the PHY's in-band status shows no link,
its receive clock has stopped for 2 us, PORT_CFG has transmit enable clear, the
PHY reports a speed other than the one PORT_CFG selects, or the tx domain is in
reset. The heap of a down port keeps popping on time and its ring keeps filling.
A dropped entry is not sent. It is counted in DROPPED and reported with the
dropped flag, and it takes no wire time, so rule 2 then refers to the last
frame sent. An entry whose port is down at its E is dropped at its E, which is
at or after s, because the link may return before then.

The transmitter keeps, for each port, the set of streams that are under way on
it. An entry that leaves, sent or dropped, adds its stream to the set, unless
the entry carries FINAL, which takes the stream out. The end marker of a stopped
stream takes it out as well, and a port marker empties the set. A stream is
therefore in the set from its first departure until its final one or its
marker, and between two passes of a cyclic set it stays in.

Every stream starts with a first-of-set entry, a stop-all ends every stream
before its port marker, and a sched or mem reset stops every stream and makes
the transmitter forget the set. A link drop, a pause and the turn from one
pass to the next leave a stream in the set, a FINAL entry or a stream marker
is the last entry of its stream's run, and entries that leave in a restart
belong to a ring that the restart has cleared. A tx reset keeps the set
right with the markers it writes again (below). In normal operation, then, an
entry that is not first of set always belongs to a stream in the set. Should
such an entry of a stream outside the set reach the head all the same, it is
dropped, and its stream joins the set in the dropping state, as after a waited
first of set, so the stream drops until its next first of set and counts
toward PORT_STATUS bit 3.

When the port comes up again every stream in the set is in the dropping state.
A stream leaves that state at its next entry flagged first of set that is
sent, which plays on its original schedule, or at its final departure, which
is dropped unless it is also first of set. Streams that join the set after the
link has returned are not dropping. The port counts as dropping (PORT_STATUS
bit 3) until the last of its streams has left that state.

An entry whose port was down at any time between its s and its leave is
dropped too, whatever the state of its stream and even when it is first of
set, because its peers have passed it while the port was down. Counted in
launch cycles, these are the entries with s before the first cycle in which
the port is up again.

A port that is down holds no peer. Once it is up, every frame it sends holds
its peers by rule 4, whether the port is dropping or not, and only its dropped
entries take no part. The planner passes over a head that will be dropped, so
the entry behind it bounds the peers in its place, or the watermark when no
entry is visible. That entry bounds at its own key even when it will be
dropped as well, until it is the head itself. The planner sees a new head 5 tx
cycles after the port's previous launch and 3 after its previous drop, and
until then a head that will be dropped bounds its peers at its own key.

A link change counts for launch cycles from 12 tx cycles after the port's
in-band link state changes. A frame decided before then is sent, and its peers
wait for the port until then. A port that goes down stays down for at least
1,025 tx cycles while the planner marks its streams, so a link that returns
sooner counts from the end of that time.

For example a 1 ms cyclic set on port 2 whose link is down from 10.2 ms to
15.2 ms drops its entries from 10.2 ms on, keeps dropping the rest of the pass
that began at 15 ms, and plays again from 16 ms. If the same set has a pass that
ends at 10.4 ms and the link is down only from 10.5 ms to 10.7 ms, between two
passes, the stream is still dropping when the link returns. It rejoins at
11 ms, and its entries until then are dropped and hold no peer, while the
frames of port 2's other streams hold their peers as usual. A span played once
has only one first of set and stays silent after a link drop until its final
departure.

A stream that is stopped, by CTRL or a stop-all, leaves the set at its marker,
which follows its last entry in the ring. Its entries still in the ring are
sent, or dropped while the stream is dropping, as before, and the port rejoins
once its other streams have. For example, a stream on port 0 stopped with its
entries up to 420,000 in the ring, whose link drops at 462,500 and returns at
482,500, leaves the set at its marker for 430,000 long before the drop, so the
port reads as rejoined as soon as its other streams have passed a first of set.

A marker leaves as soon as it is the head of its port's queue, on a grid point
of the port, whatever its s, the gap and a pause. It is passed over by the peers
as a head that will be dropped, and it is neither sent nor counted in DROPPED,
the slip statistics or any report to the host. It takes a grid point as a drop
does. A port marker switches the port to a second,
cleared copy of the set and clears the old copy in the background in 1,024 tx
cycles. A leave that adds a stream to the set or takes one out holds the clear
for a cycle, and leaves are at least 3 tx cycles apart, so the clear takes up to
1,536 cycles (12.3 us). A flush that makes the planner forget the set holds it
for the 1,024 cycles of the forgetting as well. A second port marker that
reaches the head before that clear is done waits for it, and so do the entries
behind it.

Most drops are known before the entry is due. Three kinds of entry are
dropped whatever happens before their E:

- an entry that is not first of set, of a stream in the seen set while the
  port is down or the stream is dropping, or of a stream outside the set,
- once the port is up, an entry with s before the first cycle up (a waited
  entry),
- while the port is down, an entry whose s lies before the end of the next
  launch cycle, if the port is down in that cycle too, because it will be a
  waited entry at any return.

An entry of the first two kinds leaves at the first grid point of its port at
or after s - 20,800 ns (the drop lead of 2,600 tx cycles), whatever the gap and
a pause, or as soon as the port can leave again if that is later. An entry of the
third kind leaves in the first launch cycle T in which the port is down in T
and in T + 8 ns and s lies before T + 16 ns, up to 16 ns ahead of its s,
whatever the gap and a pause. An entry that becomes
certain at a link drop counts from 3 tx cycles after the drop takes effect if
it is of the first kind, and from the drop itself if it is of the third. A
waited entry counts from the first cycle up.

A leave holds the port's next leave, sent or dropped, until the first grid
point of the port at least 3 tx cycles (24 ns) after a drop or a marker, or 4
(32 ns) after a launch. The planner settles the entry behind the head while the
head waits, so the next head is ready when the head leaves. After a launch rule
2 holds every frame longer than that.

The lead is sized so that no run of certain drops delays the frame behind it. A
port holds at most 520 entries, the 512 of its ring and the 8 that the planner
holds on its credits, so at most 519 can be ahead of a frame. A drop holds the
next leave for 3 tx cycles, which the 40 ns grid rounds up to 5 at 100 Mb/s, so
a lead of 520 x 5 = 2,600 cycles takes every certain drop ahead of a frame with
the same s or a later one out of its way at either speed, and the frame leaves
at its s. At 1000 Mb/s the lead would cover 866 drops with one s. For example,
stream A on gigabit port 0 is dropping after a link drop from 420,000 and has
an entry at 460,000, and stream B, which joined the set after the return, has a
frame at 460,008. A's entry is dropped at 439,200 and B's frame leaves at
460,008. With a frame of port 1 at 460,000 in the same group, and B's frame at
460,000 as well, both frames leave at 460,000. If A has 519 entries at 460,000,
as many as the port can hold ahead of B, they are dropped 24 ns apart from
439,200 to 451,632, and B's frame at 460,000 still leaves at its s. A certain
drop of a FINAL entry ends its stream's dropping state when it leaves, so
PORT_STATUS bit 3 can clear up to the lead before the s of the last dropped
entry.

Entries of a port that is down are therefore dropped by their s, whatever
a pause, and none is left waiting at the return unless several share its last
cycles. For example, port 1's frame at 110,000 is held by a pause until
124,120, and the port is down for launch cycles from 111,000 to 120,000. Port
0's frame at 111,000, in the same group, leaves at 111,000. Port 1's frame is
dropped at 111,000 as the link drop takes effect, a frame of port 1 at 119,999
at 119,984, and one of another stream at 120,000 is sent at 124,120. A frame
that the port sends once it is up again leaves within 8 ns of its s behind a
single entry dropped in the last cycles of the down spell.

Entries that become drops only near their s get no lead. One leave in three
tx cycles after a drop is still the limit of the planner for them, so k such
drops that can leave no earlier than T hold the entry behind them until
T + 24k ns. A frame behind two or more entries of a down port whose s lie in
the last few cycles before the return, or that the port drops at their E
because it is down there, therefore leaves up to 24 ns late for each of them
(40 ns at 100 Mb/s). Such a frame is not counted as a short gap.

Every leave, a marker's included, is reported to the slip loop. The planner
keeps each port's reports in a queue of 8, and the port leaves only while at
most 6 are held, as one more leave can be on its way into the queue. A turn
that visits one port a tx cycle moves them into a collecting queue of 3 in
front of the crossing FIFO of 16, and the loop takes one report per 5 sched
cycles (58.8 ns) for all four ports together. A report can stand for a run of
up to 8 dropped entries in ring order. A drop is counted in the run of the drop
report at the tail of its port's queue when the queue holds at least three
reports, so that the turn cannot take that report in the same cycle, and when
the port's group epoch has not stepped since that report was made. The loop
moves past every entry of a run as it applies the report. A run of drops 24 ns
apart on one port therefore keeps the port's queue at three or four reports,
and the report path never holds the port back. While several ports drop at
once, the reports that entered the path before it filled carry one drop each,
and a port can wait for room until the loop has taken them. The loop takes up
to 8 drops per 58.8 ns, which four ports dropping at once at 24 ns apart
exceed, so their queues then fill and each port leaves a drop about every
29.4 ns. The lead still covers 707 drops at that pace, more than a port can
hold ahead of a frame.

A port that waits for room in its report queue is not due, so its head stays
in place and bounds its peers as a head that waits for its s does, at its own
key, or by the entry behind it when it will be dropped. A peer's frame with a
key at or above that bound waits with it, and frames with equal keys leave
together once the port has room. A frame that no key of the port bounds leaves
at its own time. For example, in the scenario ``report_room_holds_peer`` ports
0 and 1 form a gigabit group, and ports 2 and 3 drop about 290 entries each
when their links drop at 459,000 behind a pause. Port 0 has eight certain drops
at 470,928, which leave from 450,128 on, and port 1's frame at 470,200, which
lies below every key of port 0, leaves at its s.

A first-of-set entry dropped because its port was down after its s puts its
stream into the dropping state after the port is up, whether the stream was in
it or had just joined the set, so the stream rejoins at its next pass and a
span stays silent until its final departure. For example a cyclic set of three
frames at 0, 20 and 40 us of each 100 us pass from 400,000 plays on gigabit port
1, a pause holds the port from 495,752 to 511,112, and the link is down from
498,136 to 506,336. The entry at 500,000 is dropped at 499,992, those at 520,000
and 540,000 are dropped at 500,016 and 519,200, and the pass from 600,000 is
sent.

A tx reset keeps the set and its count, and takes every port down, so every
stream in the set is dropping after the reset as after a link drop and counts
toward PORT_STATUS bit 3 once the port is up again. The reset clears the rings,
and with them entries that the set still has to see: a FINAL entry or an end
marker, without which its stream would stay in the set for good, and the first
of set of a stream whose entries had all been popped into the ring, without
which the stream would be under way but outside the set. The slip loop
therefore walks, at the ring clear, every entry written to the port's ring and
not yet reported back, and hands two kinds of item to the scheduler:

- an end for each FINAL frame or end marker among them, of its stream, or of
  every stream of the port for a port marker,
- a join for each first of set that is its stream's latest one written, with
  no end of the stream and no stop (a port marker or a mem reset) after it,
  and for each join marker among them with no stop after it.

The scheduler writes each item as a marker with the s of the lost entry, ahead
of any new entry of the port, and a port marker of a stop-all only after them.
No later entry of the port has a smaller s, as each was popped after the lost
entry. An end marker takes its stream out of the set when it leaves. A join
marker (FINAL and bit 0, neither LAST nor FIRST) puts a stream that is not in
the set into it in the dropping state, as a waited first of set does, and
leaves a stream that is in the set as it is, which after the reset is dropping
already. Every stream under way at the reset is therefore in the set, dropping,
once the markers have left and before any new entry of the port leaves, and
every stream whose end the reset cleared is out of it. With a few lost items
the markers have left before the sweep after the reset lets the port up again,
so bit 3 reads set from the port's return. With many, and the host quick to
enable the port, bit 3 can read clear after the return until the join markers
have left, which the bound below limits. The group's rule that ignores posts
follows the same state.

The walk takes the latest first of set of each stream from a table of the
slip loop, one block RAM a port, which holds for every stream the FIFO index of
its latest first of set, or that an end of the stream was written after it,
from the scheduler's own writes only, never from markers written again. The
last port marker written and the last mem reset are kept as stops, because
both end every stream written before them. So a stream armed again, whose old
run's end and new run's first of set were both cleared, leaves the set at the
end and joins it again at the join, and a stream whose end follows its lost
first of set gets its end alone. A join is never written for a stream
stopped by a port marker or a mem reset.

A lost entry that had left before the reset, with its report cut off, has its
item written again as well. Such an end marker or join marker does nothing,
since the set has taken in the entry already. A port marker would empty the
set a second time and take out the streams that joined behind it before the
reset, so port markers are numbered. The scheduler counts each port's port
markers modulo 1,024 and writes the count in the marker's stream field, which
a port marker does not otherwise use, and a marker written again keeps its
number. The planner keeps the number of the last port marker it applied
through a tx reset, and ignores a port marker whose number lies within the 32
numbers up to and including that one. A port leaves only while its report queue
has room, so at a clear at most 28 of its reports are on their way to the slip
loop (8 in the port's queue, 3 in the collecting queue, 16 in the crossing FIFO
and 1 in the loop). A port marker is never part of a run, so at most 28 port
markers have left unreported. Every port marker applied before the reset and
written again therefore lies within the 32, and the at most 520 that had not
left (512 in the ring and 8 loaded, as the port holds 8 credits between a load
and its decision) follow the last one applied, outside them. A flush forgets
the number, and the next port marker applies whatever its number.

A second ring clear during a walk starts the walk again from its first entry,
and the markers written since are left out, because a join must never come to
follow a later end of its stream in the ring. A mem reset clears the rings
too. It stops every stream, so its walk writes ends alone, which are harmless
because the transmitter forgets every stream at the flush.

The walk and the markers take a bounded time. A port has at most 744 entries
unreported at a clear (the 520 that had not left and 28 reports of up to 8
entries each on their way back), within the 1,024 of its snoop FIFO. Once the
clear has ended, which is before the ring is back, the loop reads one of them
every sched cycle, whatever its kind, while no item waits for the scheduler.
The look-up of a first of set runs in a pipeline behind the reads, and each
entry is decided three cycles after its read, in ring order. The scheduler
writes one marker a slot of four sched cycles, at most every other slot for one
port, and pops nothing while a marker waits (descriptor returns and register
accesses still go first). With E items on all ports and E_p on the busiest
one, the first new entry of a port therefore follows the ring's return by at
most 744 + 4 x (E + E_p) sched cycles, plus the three by which the last
decision trails its read. A stream has at most one item in the rings, its end or its join,
unless it is armed again while its end still waits, so E is at most 1,024, and
E_p at most 744. The bound is 744 + 4 x (1,024 + 744) = 7,816 sched cycles
(92.0 us). With the last decision it stays 681 cycles (8.0 us) below the
lookahead H with which entries are popped, so the first entries popped after
the walk are not late. The walk of a port counts as a ring write that waits
(SCHED_STATUS bit 3).

For example, gigabit port 0 plays stream A, one loop of two 80-byte frames at
0 and 5,000, and stream B, one 80-byte frame flagged first and last of set
every 20,000 from 2,000. A tx reset at 3,000, while A's final entry waits in
the ring, clears B's entries up to about 103,000 as well, and the host enables
the port again at 10,000. As soon as the ring is back the scheduler writes A's
end marker with s = 5,000 and a join marker for B with s = 102,000, B's latest
first of set, which does nothing, as B's entry at 2,000 had put it in the set
before the reset. A leaves the set, and B is dropping from the port's return
until its entry at 122,000, the first one popped after the reset, is sent, so
bit 3 reads set at 110,000 and clear at 125,000. If the link then drops at
145,000 and returns at 155,000, B alone makes the port dropping until its
frame at 162,000 leaves. A stream that has had no entry leave needs its join.
A cyclic set D of two frames at 50 and 130 us of each 200 us pass, started at
0 on a port reset at 10 us, is under way, but the reset clears its first
entry from the ring before it has left. D's join marker with s = 50 us puts
it into the set, so bit 3 reads set from the port's return at about 15 us
until D's pass from 200 us is sent at 250 us. D's entry at 130 us, the first
popped after the reset, is dropped.

Slip-correction loop and launch planner
---------------------------------------

One launch planner in the tx domain makes the per-cycle decision for all four
ports. It keeps its own copy of every port's head and second entries, pause,
link and dropping state and watermark, beside the arbiter that applies the
rule, and updates that copy from its own decisions. It decides each launch 7 tx
cycles ahead and names the launch cycle, which each MAC meets with its own copy
of the time base. Frames decided for one cycle leave in that cycle on all
ports. The 64-bit compares are kept out of the single-cycle loop. A head changes
at most once in three cycles, and the pairwise key relations and the E compares
are computed ahead in pipelined form. The planner's links, restart and event timing
are in :doc:`launch_protocol`.

The slip-correction loop runs in the sched domain. For each port it computes
posted launch times for the next two unlaunched entries from rules 1, 2 and 4,
with predicted ends rebased on the launch reports, and posts them to the port's
launch register. A posted time is a lower bound that the launch register also
waits for. A post that the launch register takes must not exceed the launch
time the rule gives, which the testbench asserts. A post assumes that the
entries before it were sent, so after a drop in the group it can be later than
the rule, and the launch register then ignores it (decision 9 of
:doc:`launch_protocol`). The loop can speed up the decision but not delay a
frame.
Each post carries the group epoch of its port's last launch report, and the
planner ignores a post once the epoch has stepped, which it does on every
event that can bring a launch earlier than the loop assumed. The epoch has 5
bits and advances only once between two leaves of its port, so no post in
flight can be 32 advances old (see :doc:`launch_protocol`).

The loop also keeps each port's slip statistics (SLIP_MAX, SLIP_SUM, SLIP_COUNT
and a 16-bin histogram). With q = floor(slip / 8), bin 0 counts q = 0, bin b
from 1 to 14 counts q from 2^(b-1) to 2^b - 1, and bin 15 counts q of 2^14 and
above. A sched reset clears the statistics, and they take no launch report
from before it afterwards, because the planner drops the reports that have not
crossed by then while the crossing that the reset clears is down. A frame that
the planner has decided before a sched or mem flush leaves, and FRAMES_SENT and
BYTES_SENT count it once. A decision made in the first cycle of the planner's
restart sends nothing. The protocol between the loop and the planner, and what
the Murphi models check of it, is in :doc:`launch_protocol`.


Stamper
=======

Stamps are written as the bytes leave, using the entry's flags and stamp fields.
Offsets count from the first byte after the SFD.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stamp
     - What is sent
   * - sequence (flag bit 0)
     - the stream's 32-bit sequence number, big-endian, at the sequence offset
   * - launch time (flag bit 1)
     - the 64-bit launch time in ns, big-endian, at the time offset. It is the
       time base of the tx cycle in which TX_EN rises with the first preamble
       nibble. At 1000 Mb/s the TXC rising edge that latches it is in the same
       cycle, at 100 Mb/s one tx cycle (8 ns) later.
   * - IPv4 identification (``CSUM_IPID_UDP``)
     - sequence bits 15:0 at IP offset + 4, and the header checksum at IP offset
       + 10 adjusted for it
   * - UDP checksum (``CSUM_UDP``, ``CSUM_IPID_UDP``)
     - adjusted for the stamp words, at IP offset + 4 x IHL + 6
   * - FCS
     - CRC-32 over the bytes sent, after padding to 60 bytes

The image builder stores zeros at the stamp positions and computes the stored
checksums with those zeros. The stamper adds the stamp words into the UDP
checksum in ones' complement, and a result of 0x0000 is sent as 0xFFFF. A stored
UDP checksum of 0 means that the frame carries none, and it stays 0. Stamps
must lie inside the frame, and with a checksum kind other than ``CSUM_NONE``
they must lie in the UDP payload at an even distance from the IP offset. The
image builder refuses other offsets.

With the FCS kept as stored, L + 4 bytes are read and sent as they are, with no
padding and no FCS added. Stamps are still written if flagged, and the FCS
is then wrong on purpose. This is how test traffic with CRC errors or runts is
made. A rewritten frame is the exception, described next.


Address and VLAN rewrite
========================

Each stream can send its stored frames with a new destination address, a new
source address and a new VLAN tag, so a capture from one network can be played
against a device under test on another without a new image. The addresses and
tags live in a table of 128 rewrite profiles that the streams share, and each
stream names its own profile, or none, and its own VLAN mode. A replay that needs
more than 128 address and tag sets is rewritten by the image builder instead.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - VLAN mode
     - Effect on the stored frame
   * - keep (0)
     - none
   * - set (1)
     - a tagged frame gets the profile's TCI in bytes 14 and 15. An untagged
       frame gets a tag (0x8100 and the TCI) inserted after byte 11.
   * - strip (2)
     - a tagged frame loses bytes 12 to 15. An untagged frame is left alone.

A frame counts as tagged when its descriptor has bit 6 set and L is at least
16. Below 16 bytes no tag is inserted, changed or removed. The profile's
destination replaces bytes 0 to 5 and its source bytes 6 to 11 of the frame as
sent, each only when the profile's replace bit for it is set. Only stored bytes
are replaced, so a frame shorter than 12 bytes keeps its zero padding. A stream
without a profile is edited as with an all-zero profile, so set gives it a TCI
of 0. A frame is rewritten when its stream has a profile or its tag is inserted,
changed or removed. The image builder sets bit 6 when the stored bytes 12 and 13
are 0x81 0x00, and bit 7 when the FCS is kept and the stored FCS is not the
CRC-32 of the L stored bytes.

The scheduler settles the wire length at the pop, because every user of a
length needs it before the frame's data arrives. With d = +4 for an insert, -4
for a removal and 0 otherwise, the wire length is

- W = L for a frame that keeps its FCS as stored and is not rewritten,
- W = max(L + d, 60) for every other frame.

It is carried in 12 bits, and the largest value is 2,051 (2,047 stored bytes and
an inserted tag). No length is refused, since a first-of-set entry that was
refused could never let its stream rejoin after a link drop. The scheduler also
moves the sequence, time and IP offsets that are at or above 12 by d, and writes
W, the moved offsets, the profile and the mode into the ring entry. The memory
reads and the transmit buffer still hold the stored bytes. Stamps and the IPv4
header (20 bytes) must not overlap the tag that is inserted or removed, which is
bytes 12 to 15 as sent for an insert and as stored for a removal. An IPv4
header at 14 of an untagged frame with set is thus allowed and moves to 18,
while a stamp at 10 of that frame is not.

The stamper makes the edit in the byte stream on its way to the MAC. It
substitutes the addresses, holds the buffer read for 4 byte times to insert a
tag, or skips 4 stored bytes to remove one, then pads to W, writes the stamps at
the moved offsets and fixes the checksums as before. The IP and UDP checksums do
not cover the edited bytes and stay as they are. A rewritten frame always gets
an FCS computed over the bytes sent. When the FCS is kept as stored, the stored
4 bytes are read into the transmit buffer but not sent, and the computed FCS is
inverted if bit 7 is set, so a good stored FCS stays good and a bad one stays
bad.

For example, a stored 60-byte untagged frame of a stream with mode set goes out
as 64 bytes and an FCS, with 0x81 0x00 and the TCI at bytes 12 to 15 and the
stored bytes 12 to 59 at 16 to 63. A stored 64-byte tagged frame with mode strip
goes out as 60 bytes. A stored 62-byte tagged frame with strip goes out as 58
bytes padded to 60.

The stamper counts in TAG_MISMATCH each frame it sends with mode set or strip,
L of 16 or more, whose stored bytes 12 and 13 disagree with bit 6 (0x81 0x00
without the bit, or other bytes with it). It still makes the edit that bit 6
calls for, so the frame keeps the length the scheduler planned.

Profiles
--------

Each side of the die keeps one copy of the profile table for its two ports, one
block RAM holding 128 profiles of four 32-bit words, with a read port for each
of its ports. The stamper reads its frame's profile as it fetches the frame's
first 16 bytes, each 16-bit half of a profile word beside the stored bytes that
it replaces, and the replace bits in the cycle the frame starts. It holds no
copy of a profile. We do not read the profile ahead, while the frame before is
sent, because the frame that is sent next is known only from its own launch
decision, a few tx cycles before it starts. The entries ahead of it may be
dropped.

A host access to a profile goes to both copies and takes, in each, a cycle in
which neither of its ports reads, both read ports serving one word. It waits
while a port reads. A port claims its copy from its launch decision until it has
fetched byte 15, which is 19 tx cycles at 1000 Mb/s and 154 at 100 Mb/s, so an
access waits at most 320 tx cycles (2.6 us). A read is answered from the copy of
ports 0 and 1. A profile write is refused while any port has PORT_STATUS bit 5
set, as a speed change is, so no frame in flight can see a profile change.
Profiles are not cleared by a reset. Their content after configuration is zero,
which replaces nothing and gives a TCI of 0.

Image format
------------

An image built before bits 6 and 7 had a meaning leaves them clear, so its
tagged frames look untagged. Strip would then send their tags, and set would
put a second tag in front of the first. The image therefore carries a format
version, which the host writes to IMAGE_FORMAT before it arms streams. Images
with bits 6 and 7 are format 2, and a register left at its reset value of 1
means an older image. While IMAGE_FORMAT is below 2, a CTRL write that names a
profile or a VLAN mode other than keep is refused. A CTRL write with VLAN mode 3
is always refused. Both rules also apply to a write that disarms an armed
stream, because it stores its bits, but not to one that stops an active stream.
A stream can be armed only by a CTRL write, so a stream never plays with a
profile or mode that its image format forbids, even if IMAGE_FORMAT is lowered
after the stream was written.


Memory reads and return order
=============================

The refill DMA of each port reads ring entries ahead of their launch, allocates
units in the port's transmit buffer (16 KiB, 1,024 units of 16 bytes, used as a
ring) and splits each frame into line requests, one per 64-byte line, each
covering only the units the frame needs. A frame starts at a unit boundary in
the buffer and carries its start offset in the first unit (0 or 8). A port has
at most 32 lines outstanding, each with a slot tag.

The two channels return data in any order, for example when one of them is busy
with a refresh (R12 in :doc:`design_review`). The memory unit writes returned
data straight into the port's buffer and retires each port's lines in request
order across both channels, at most one line per mem cycle. The retired-line
count crosses to tx in Gray code, and tx launches a frame only when all of its
lines are retired. A frame whose data is not retired at its launch point waits,
counts in LATE_DATA and keeps holding its group as any unlaunched frame does.
Late data must not occur at the specified rates.

The buffer holds ten 1,518-byte frames (96 units each at offset 8, 123 us of
gigabit wire time) or 204 64-byte frames, well beyond the memory latency.

Only a frame that is sent needs its data. A dropped entry leaves without it,
except a waited entry that is first of set (see `Link down and rejoin`_), which
waits for its data as a frame does, and no drop counts in LATE_DATA. An entry
that the planner has decided before the refill reaches it is therefore always a
drop, and the refill skips it. It issues no line request and writes no unit,
its units are passed over in the buffer, and its lines count as retired at
once, so the planner's count of retired lines stays in step with the lines of
the entries that have left. A drop whose frame the refill has already begun to
read lets those reads finish. Units are freed up to the next undecided entry,
or up to a launched frame that waits for its cycle or is on the wire, so a
dropped frame's units are free at once, even while its lines are still in
memory. Without a skip a unit is taken again only after at least 192 later
lines have been requested, and at most 32 are outstanding, so those lines have
landed by then. After a skip the refill therefore begins the next frame only
once none of its lines is outstanding.

While a port drops a run of entries, the units that each drop frees would let
the refill begin to read the next entry in the ring, which may be the next
drop. The refill therefore begins to read an entry within 32 entries of the
port's next decision only once 16 tx cycles have passed since the port's last
drop, which covers the spacing of a run at both speeds and under the report
pacing of one or two ports. For example, port 0 sends a frame of stream A at
400,000, its link is down from 420,000 to 430,000, and A has twelve more
entries of 1,514 bytes at 460,000, so A is dropping and they are certain drops.
Stream B, which joined after the return, has a 60-byte frame at 460,000. The
buffer holds the data of ten of A's entries. All twelve are dropped from
439,200 to 439,464, 24 ns apart, the refill skips those it has not reached, and
B's frame, read after the last drop, leaves at 460,000.

The frame behind such a run is read only after the run's last drop, and its
data take about 700 ns from there to retire. A run whose frames overflow the
buffer therefore makes that frame late only when its last drop comes less than
about 700 ns before the frame's s, which the drop lead of 20,800 ns leaves to
runs of entries that become drops near their s. While three or four ports
report at once their drops come more than 16 tx cycles apart, so the refill
begins to read the entries it reaches in a run, and the frame behind it waits
for those reads as well.


Receive side
============

Frames and in-band status
-------------------------

The receiver runs on the PHY's RXC and follows the speed the PHY reports. At
1000 Mb/s each RXC cycle carries one byte, low nibble on the rising edge. At
100 Mb/s each cycle carries one nibble and a byte is two nibbles, low nibble
first. RX_CTL gives RX_DV on the rising edge and RX_DV XOR RX_ER on the falling
edge. Between frames the PHY's in-band status gives link, speed and duplex
(RX_STATUS), which we assume the PHYs are set up to send.

A frame starts with the SFD (0xD5) after a run of preamble bytes (0x55) while
RX_DV is asserted, and ends when RX_DV falls. At 100 Mb/s we look for the SFD
nibble by nibble, as a 0xD nibble right after a 0x5 nibble, and take the byte
boundaries of the frame from it. A preamble with an odd number of nibbles is
therefore received normally. The size N of a frame counts the bytes from the
destination address through the FCS. A carrier event without an SFD is not a
frame and is not counted.

The tester works in full duplex only. On a half-duplex link the transmitter
would neither defer to the partner's carrier nor notice a collision, so the host
must not replay onto one. RX_STATUS shows the duplex that the PHY reports, and
two sticky bits in RX_EVENTS record what the host may have missed between two
reads. Bit 0 is set when the link reported in the in-band status goes from up to
down, and when the port comes out of a reset caused by its stopped receive
clock. Bit 1 is set whenever the PHY reports a link up in half duplex. Both stay
set until the host writes 1 to them.

Error classes
-------------

The six classes follow the error conditions of the network agent reference,
section 6. A frame is checked in the order of the table and only the first class
that applies is counted. A frame with none of them is good and counts in
counter 0, so each frame increments exactly one of counters 0 and 2 to 7.

.. list-table::
   :header-rows: 1
   :widths: 8 14 10 68

   * - Order
     - Class
     - Counter
     - Condition
   * - 1
     - symbol
     - 4
     - RX_ER asserted in any cycle with RX_DV asserted after the SFD,
       including a trailing half byte
   * - 2
     - dribble
     - 5
     - at 100 Mb/s an odd number of nibbles after the SFD, and a good FCS over
       the whole bytes
   * - 3
     - alignment
     - 3
     - at 100 Mb/s an odd number of nibbles after the SFD, and a bad FCS over
       the whole bytes
   * - 4
     - runt
     - 6
     - N below 64
   * - 5
     - oversized
     - 7
     - N above 1,518, or above 1,522 with EtherType 0x8100
   * - 6
     - CRC
     - 2
     - bad FCS

At 1000 Mb/s RGMII carries whole bytes. Dribble and alignment cannot occur
there, and their counters stay at zero. Symbol comes first because the PHY has
already marked the data as damaged, and the odd-nibble classes come before the
size checks because the byte count of such a frame is not meaningful. A runt
with a bad FCS counts as a runt. A VLAN-tagged frame of 1,522 bytes is good and
one of 1,523 bytes is oversized, while an untagged frame is oversized from
1,519 bytes. Only the EtherType right after the source address is looked at, so
a frame with an 802.1ad outer tag (0x88A8) is held to 1,518 bytes.

Counters
--------

Each port has 256 counters of 64 bits, which the host can read while they
count.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Index
     - Counts
   * - 0
     - good frames
   * - 1
     - bytes of good frames (N)
   * - 2 to 7
     - CRC, alignment, symbol, dribble, runt, oversized
   * - 8
     - good pause frames (also counted as good frames)
   * - 9
     - stamped frames, including those counted in LAT_REJECTED
   * - 10 to 255
     - match-rule counters

A frame is in the counters, and its latency in the histogram, 128 rx cycles
after RX_DV falls at the latest. A counter read that reaches the port later
sees it.

The counters and the histogram bins share one block RAM per port, and every
increment is a read-modify-write of the whole 64-bit word in one pipeline. A
host read of a counter's LO half takes its place in that same pipeline and reads
all 64 bits at once. The HI half goes into the domain's latch, where the
following HI read finds it. The two halves therefore always come from one
instant between two increments, and no increment is lost to a read. For
example, if counter 1 holds 0x0000_0000_FFFF_FFC0 when a 64-byte good frame is
counted during the read, the host gets that value or 0x0000_0001_0000_0000,
never 0x0000_0000_0000_0000 or 0x0000_0001_FFFF_FFC0.

Counters are cleared as the table below shows. A user expects counts to
survive a cable pull, as they do on other testers, so a reset caused by a
stopped receive clock keeps the counters and the rule settings.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Event
     - Counters, bins, LAT_REJECTED
     - Match rules, LAT_CTRL
   * - power-up
     - cleared
     - cleared
   * - SOFT_RESET bit 3 + p
     - cleared
     - cleared
   * - RXC of port p stopped for 2 us (cable pull, speed change)
     - kept
     - kept
   * - RX_CTRL bit 0 written with 1
     - cleared
     - kept

A clear is a pass of 289 rx cycles over the counter memory. Counter, bin and
LAT_REJECTED reads are refused (status 3) during its first 256 cycles and
answered after its end. Frames that end before the pass ends are not counted,
and every frame that ends after it is counted. A reset that keeps the counters
loses the counts of the frame being received and of frames that ended up to
128 rx cycles before the reset started.

Match rules
-----------

Each port has 16 match rules, which run on good frames. A rule holds a byte
offset (counted from the first byte of the destination address), a 32-bit value,
a 32-bit mask, a counter index, a chain bit and an enable bit. An enabled rule
matches when the four frame bytes at the offset, taken big-endian, equal the
value in each bit set in the mask. A frame too short to hold all four bytes
before its FCS does not match.

A rule hits when it matches and, if its chain bit is set, the rule before it
hits as well, which builds AND conditions over any run of consecutive rules.
Rule 0 ignores its chain bit. A disabled rule never hits, so every rule chained
behind it never hits either. A hit increments the counter at the rule's index.
Rules with the same index increment it once per frame, which builds OR
conditions. An index below 10 counts nothing, for a rule that serves only as a
link of a chain or as the latency rule's selector.

For example, rule 0 with offset 12, value 0x08000000 and mask 0xFFFF0000
matches IPv4 frames, and rule 1 chained to it with offset 36, value 0x13880000,
mask 0xFFFF0000 and index 20 counts IPv4 frames to UDP or TCP destination port
5000 (with a 20-byte IPv4 header) in counter 20. Rules 2 and 3 can add the
source port. Rule 2 repeats rule 0 with index 0, and rule 3 is chained to it
with offset 34, the value and mask of rule 1 and index 20. Counter 20 then
counts IPv4 frames with port 5000 as source or destination, once for a frame
that has both.

Latency histogram
-----------------

The latency rule (LAT_CTRL) names one match rule and the offset of the launch
stamp. A good frame hit by that rule (with its chain), long enough to hold 8
bytes at the offset before its FCS, is a stamped frame. It is counted in counter
9, and its latency L = t_rx - stamp is entered into the histogram. The stamp is
read big-endian, and t_rx is the rx-domain time base in the cycle in which the
SFD was recognised, less 8 byte times. Both ends then refer to the first
preamble byte. L includes the PHY and cable delays and the lag of the
rx-domain time base (three tx cycles and a few rx cycles), which are not
corrected.

The offset counts in the untagged layout. The receiver adds 4 bytes for each tag
it finds at byte 12, that is for bytes 12 and 13 holding 0x8100 or 0x88A8, and
for a second tag, bytes 16 and 17 holding one of them after a first. At most two
tags are skipped. One setting thus serves a stream that comes back tagged and
one that comes back untagged, whatever the device under test did to them. The
length test above uses the offset after the skip.

The histogram has 32 bins of 64 bits. With q = floor(L / 8), bin 0 counts q = 0,
bin b from 1 to 30 counts q from 2^(b-1) up to 2^b - 1, and bin 31 counts q of
2^30 and above (8.6 s). A stamped frame whose L is negative, or that arrives
while the time base is not valid in the rx domain, goes into LAT_REJECTED
instead of a bin. Counter 9 therefore equals the sum of the bins and
LAT_REJECTED whenever no clear has cut a frame in two.

All ports share the time base, so a stamp can come from any port. For example,
a stream on port 0 stamps its launch time at offset 46, the device under test
forwards the frames to port 2, and port 2's latency rule names a rule that
matches the stream's UDP port and offset 46.


Host bridge
===========

The host talks to the FPGA through an FT245-style synchronous FIFO bridge at
60 MHz. Each command from the host gets one reply, and commands are served one
at a time in the order received. Register commands reach the target domain over
the register bus. An access to a domain that is in reset, has lost its clock or
does not answer ends with an error status rather than waiting, and a stopped
domain cannot hang the bridge (R13 in :doc:`design_review`). Memory commands go
to the loader, which the arbiter serves after descriptor fetches and port reads.
The commands, replies, status codes and examples are in :doc:`interface`.


Configuration changes
=====================

The speed in PORT_CFG bit 0, GROUP_MAP and the RATE registers shape the
schedule and the launch of every entry already handed to the tx side. The grid,
the byte time and the group rule of a queued frame depend on them, and a speed
change under a frame on the wire would corrupt it. We therefore refuse such a
write with status 3 until nothing is left that it could affect. BUS_ERRORS
counts the refusal and BUS_ERROR_ADDR keeps its address, as for any other
refused access.

We refuse rather than flush the rings. A flush would silently drop entries that
the host has already committed to sending, and the model and the host's own
counts would then disagree about what left. A host that wants its change at
once writes a stop-all first and waits for the drain.

The scheduler shows the state in SCHED_STATUS bit 4 (configuration locked),
which is set while any of these hold:

- a stream is armed or active, or a go or a clear is in progress,
- a pop has written an entry that still waits in the ring's write register,
- some port has entries in its ring, its heads or its report path whose launch
  reports have not come back (RING_LEVEL of that port is not 0).

An entry counts until its report reaches the scheduler, and a dropped entry is
reported like a sent one, so bit 4 clears once every entry has been launched or
dropped. A GROUP_MAP or RATE write is accepted exactly when bit 4 is clear in
the sched cycle that decides the write. Only the host can set bit 4 again, by
arming a stream or writing GO, so a host that reads SCHED_STATUS with bit 4
clear and then writes GROUP_MAP or RATE is accepted. To test a change in the
first cycle it is allowed, the host polls SCHED_STATUS until bit 4 reads 0 and
writes at once.

The tx side keeps a copy of bit 4, which follows it within 3 tx cycles, and adds
the port's own frame on the wire. PORT_STATUS bit 5 (speed locked) is set while
the copy is set or a frame of that port is between its launch decision and its
last byte. A PORT_CFG write that changes bit 0 is accepted exactly when bit 5 of
that port is clear in the tx cycle that decides the write, so a host that reads
bit 5 clear and then writes PORT_CFG is accepted. A PORT_CFG write that leaves
bit 0 as it is (transmit enable only) is never refused. A load of the time base
through TIME_CTRL bit 0 is refused while bit 5 of any port is set, because the
planner forgets the end of the frame on the wire at a load and would start the
next frame over it. The last frame of a replay is reported at its launch
decision, so bit 4 can clear while that frame is still being sent, for up to
164.7 us (2,051 bytes and the preamble at 100 Mb/s). A host that loads right
after a replay therefore polls bit 5 of every port until it reads 0 and then
writes TIME_CTRL, and the load is accepted. Nothing but the host can set bit 5
again once every port reads it clear, so this cannot wait for ever.

How long the drain takes depends on the ports. After the last stream has
finished, its entries leave within about H of the finish, plus the slip of the
port. A pause extends this by up to its length (33.6 ms at 1000 Mb/s), and a
port that is down drops its entries on schedule. A stopped stream counts as
active until the pop that removes it.

Speed and the receiver
----------------------

The receiver follows the speed in the PHY's in-band status by itself. While the
in-band status shows the link up at a speed other than PORT_CFG bit 0, the port
counts as down and PORT_STATUS bit 4 is set. Its entries are then dropped and
counted rather than sent at the wrong rate. Once the speeds agree again the port
rejoins as after any link drop. While the in-band status shows no link, bit 4 is
clear and the port is down for that reason alone. A change of the PHY's speed
always passes through link down, and the receive clock may stop for a while. A
frame being received at that moment is lost without being counted, and a clock
stop of 2 us resets the rx domain (see :doc:`clocks_resets`), which keeps its
counters and match rules.

The in-band link and speed bits cross from the rx domain to tx through one
synchronizer, and the transmitter takes a new pair only when it has read the
same pair in two tx cycles in a row. The two bits change together when the link
comes up at a new speed, and one of them may arrive a cycle before the other.
Without the check the port could see a mismatch for one cycle and go down.


Resets
======

Each clock domain has a reset of its own, and a reset of one domain alone has a
defined effect on traffic, registers and crossings. In short, a sched or mem
reset stops all streams and empties the rings and buffers, a tx reset takes all
ports down, an rx reset takes its port down and clears its counters unless the
receive clock had stopped, and a host reset leaves traffic running. The full
account is in :doc:`clocks_resets`.
