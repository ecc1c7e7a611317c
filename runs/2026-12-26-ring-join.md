# Join markers for streams whose entries a tx reset cleared

On 41cba78 a stream whose entries were all still in the ring at a tx reset,
none having left, dropped as it should but was not in the seen set, so
PORT_STATUS bit 3 and the group's rule that ignores posts missed it until its
first entry after the reset was dropped. `reset_tx_ring_only_stream_drops`
read 0x23 at 460,000 instead of 0x2B (a listed miss). The seen set holds only
streams that have left an entry, and the slip loop's walk handed the scheduler
the lost ends alone.

The walk now hands over joins as well (636c9f2). Each port of the slip loop
keeps a table in one block RAM, written from the scheduler's own ring writes,
of each stream's latest first of set by snoop FIFO index, or that an end of
the stream followed it, and the index of the last port marker or mem reset.
A lost first of set becomes a join if it is its stream's latest, with no end
and no stop behind it; a join marker written again becomes one unless a stop
follows it. The scheduler writes a join as a marker (FINAL and bit 0) in ring
order with the ends, and the planner puts a stream outside the set into it,
dropping, and leaves one in the set alone. So one item at most goes out per
stream, and the marker bound stays below H. A second clear during a walk now
starts the walk again from its first entry, since carrying on would put a
join ahead of a later end of its stream.

## Bound

The unreported count was recounted from the RTL: 512 in the ring (the
scheduler's room test with its one spare entry), 8 loaded in tx (the port's
credits between a load and its decision, where the older figure had 3 loaded
heads), and 28 reports (8 in the port's queue, 3 in the collecting queue, 16 in
the crossing FIFO, 1 in the loop), 548 in all, not 540. A first of set costs
the walk two more cycles for its look-up, so the first new entry follows the
ring's return by at most 3 x 548 + 4 x (1,024 + 548) = 7,932 sched cycles
(93.3 us), against 80.0 us before and H = 100 us.

## Results

RESULTS

## Not run or not checked

NOTRUN
