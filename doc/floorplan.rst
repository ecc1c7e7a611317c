=========
Floorplan
=========

The floorplan follows the pins. Each port's logic sits next to its PHY bank, the
memory controllers sit in the top corners next to their channels, and the logic
shared by all ports sits on the vertical centre line between them. Pins and
banks are in :doc:`pins`.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Region
     - Units
     - Reason
   * - left, lower (bank 6)
     - ports 0 and 1: RX MAC, classifier, counters, histogram, TX MAC,
       stamper, transmit buffer, refill DMA, ring
     - the RGMII DDR cells are in bank 6, and the receive clocks enter on
       PCLKT6_0 and PCLKT6_1
   * - right, lower (bank 3)
     - ports 2 and 3, as for ports 0 and 1
     - RGMII in bank 3, receive clocks on PCLKT3_0 and PCLKT3_1
   * - top left (banks 7 and 0)
     - channel A controller and its side of the arbiter
     - channel A pins
   * - top right (banks 1 and 2, upper part)
     - channel B controller and its side of the arbiter
     - channel B pins
   * - right, middle (bank 2, lower part)
     - bridge interface, command decoder, register master, loader front end
     - bridge pins and CLKOUT on PCLKT2_0
   * - top centre
     - stream table, heaps, rate scaling, slip loop
     - descriptor fetches come in from both corners, and the launch posts and
       ring writes fan out to both port halves over similar distances
   * - bottom centre
     - launch arbiter, time base and its Gray register
     - equal pipelines to the MACs on both sides, and each time-base
       destination within half the die

The launch arbiter's decisions must reach all four MACs in the same cycle, so
its pipeline registers are split evenly between the left and right halves. The
Gray register of the time base feeds five domains (sched and the four receive clocks) with a bound of 8 ns per bit
(see :doc:`clocks_resets`), and placing it at the centre keeps its longest route
to about half the die width. The ring writes are the longest sched paths, from
the top centre down to each port region, and they get a pipeline register on
the way. Block RAM and multiplier rows run across the whole die, which gives
each region EBR nearby (the scheduler needs about 40 and each port about 26).

The regions guide the placer. ``flow/floorplan.py`` gives them to nextpnr as
placement regions for slice cells only (LUTs, flip-flops and LUT RAM) and checks
each region's fill against its logic slots. Block RAM, multipliers and the I/O
registers are left to the placer, because the EBR and multiplier rows do not
reach every region and the I/O registers are already fixed at their pads. The
regions overlap by 15 columns or 8 rows at each border, which the table above
does not show. nextpnr places a carry chain, a LUT with the flip-flops it feeds
and a LUT RAM with its write port as one cluster, so the script gives every cell
of such a group the region of most of its named cells.

Both rules come from runs that stalled. With I/O registers held to a region
that does not contain their pads, or with one cluster split between two
regions, the cell has no legal place and the placer retries it without end.
With the rules the whole design places inside the regions, but the first
routing iteration needs as many wires as free placement does (about 1.33
million, 62,000 of them overused), so the regions alone do not make the design
routable and ``flow/pnr.sh`` does not use them.

Block RAM plan
==============

Left to itself the placer scattered the EBRs of one memory along a whole row and
over several rows. In the fifth placement the heap's level 4 sat at columns 44 to
114 of the upper row, and transmit port 0's sixteen EBRs spread over three rows
from column 4 to 96, so each memory's 36-bit buses crossed the die.
``flow/ebr_plan.py`` therefore fixes every EBR before placement, each memory's
EBRs side by side:

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Row
     - EBRs
     - Placed from
   * - 22
     - heap levels 4 to 10 (46)
     - the right end, level 4 first, so that each stage sits between the two
       levels it reads and writes
   * - 46
     - receive ports (16), scheduler tables (30)
     - ports 0 and 1 at the left end and ports 2 and 3 at the right end, next to
       their receive pins in rows 47 to 53, the tables in the middle
   * - 70
     - transmit ports 0 and 2 (32), slip loop FIFOs (20)
     - port 0 at the left end, port 2 at the right end, the FIFOs between them
   * - 82
     - transmit ports 1 and 3 (32), slip loop histogram (1)
     - as row 70

``flow/pnr.sh`` runs the plan in every placement. In the sixth placement it cut
the wires in use by 2 to 3 % at the first routing iteration and by 3 to 4 % at
the last, and it let router2 finish where free placement levelled out.
