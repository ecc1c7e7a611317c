=====================
jacinth-pcr interface
=====================

The host reaches jacinth-pcr through the USB FIFO bridge, which carries
register and memory commands. The design also drives four RGMII PHYs and two
SDR SDRAM channels. The behaviour behind the registers is in
:doc:`specification`, and ball numbers are in :doc:`pins`.


Top-level ports
===============

Banks 0, 1, 2 and 7 run at 3.3 V (LVCMOS33) and banks 3 and 6 at 2.5 V
(LVCMOS25). Port p of a four-port vector is bit p, and its RGMII data is bits
4p+3 to 4p. Index 0 of ``mdc`` and ``mdio`` serves ports 0 and 1, index 1 serves
ports 2 and 3. The 188 pins are these.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 12 36

   * - Port
     - Dir
     - Width
     - Bank
     - Standard
     - Use
   * - clk_ref
     - in
     - 1
     - 6
     - LVCMOS25
     - 25 MHz oscillator on LLC_GPLL0T_IN
   * - ref_in
     - in
     - 1
     - 6
     - LVCMOS25
     - reserved for an external frequency reference, unused
   * - usb_clk
     - in
     - 1
     - 2
     - LVCMOS33
     - bridge CLKOUT, 60 MHz, on PCLKT2_0
   * - usb_d
     - inout
     - 8
     - 2
     - LVCMOS33
     - bridge data
   * - usb_rxf_n
     - in
     - 1
     - 2
     - LVCMOS33
     - low when the bridge holds a byte for us
   * - usb_txe_n
     - in
     - 1
     - 2
     - LVCMOS33
     - low when the bridge can take a byte
   * - usb_rd_n, usb_wr_n, usb_oe_n
     - out
     - 1 each
     - 2
     - LVCMOS33
     - bridge strobes, active low
   * - sdr_a_clk, sdr_a_cke
     - out
     - 1 each
     - 0
     - LVCMOS33
     - channel A clock and clock enable
   * - sdr_a_ras_n, sdr_a_cas_n, sdr_a_we_n
     - out
     - 1 each
     - 0
     - LVCMOS33
     - channel A command
   * - sdr_a_ba, sdr_a_a
     - out
     - 2, 13
     - 0
     - LVCMOS33
     - channel A bank and address
   * - sdr_a_dqm
     - out
     - 4
     - 0
     - LVCMOS33
     - channel A byte masks
   * - sdr_a_dq
     - inout
     - 32
     - 7
     - LVCMOS33
     - channel A data
   * - sdr_b_clk, sdr_b_cke
     - out
     - 1 each
     - 2
     - LVCMOS33
     - channel B clock and clock enable
   * - sdr_b_ras_n, sdr_b_cas_n, sdr_b_we_n
     - out
     - 1 each
     - 2
     - LVCMOS33
     - channel B command
   * - sdr_b_ba, sdr_b_a
     - out
     - 2, 13
     - 2
     - LVCMOS33
     - channel B bank and address
   * - sdr_b_dqm
     - out
     - 4
     - 1
     - LVCMOS33
     - channel B byte masks
   * - sdr_b_dq
     - inout
     - 32
     - 0, 1
     - LVCMOS33
     - channel B data
   * - rgmii_txc
     - out
     - 4
     - 6 (ports 0, 1), 3 (ports 2, 3)
     - LVCMOS25
     - transmit clock, 125 or 25 MHz
   * - rgmii_tx_ctl
     - out
     - 4
     - 6, 3
     - LVCMOS25
     - TX_EN and TX_ER
   * - rgmii_txd
     - out
     - 16
     - 6, 3
     - LVCMOS25
     - transmit data
   * - rgmii_rxc
     - in
     - 4
     - 6, 3
     - LVCMOS25
     - receive clock on PCLKT6_0, PCLKT6_1, PCLKT3_0, PCLKT3_1
   * - rgmii_rx_ctl
     - in
     - 4
     - 6, 3
     - LVCMOS25
     - RX_DV and RX_ER
   * - rgmii_rxd
     - in
     - 16
     - 6, 3
     - LVCMOS25
     - receive data
   * - phy_reset_n
     - out
     - 4
     - 6, 3
     - LVCMOS25
     - PHY reset, active low
   * - phy_int_n
     - in
     - 4
     - 6, 3
     - LVCMOS25
     - PHY interrupt, active low
   * - mdc
     - out
     - 2
     - 6, 3
     - LVCMOS25
     - management clock, at most 2.5 MHz
   * - mdio
     - inout
     - 2
     - 6, 3
     - LVCMOS25
     - management data

We assume the PHYs add the 2 ns RGMII clock delay in both directions and send
in-band status between frames. The budgets for these interfaces are in
:doc:`budgets`.


Registers
=========

Registers are 32 bits wide at 4-byte aligned byte addresses. Address bits 23:20
select the domain and bits 19:0 the register inside it. An unknown or unaligned
address, a write to a read-only register and a refused write end with status 3.
Reads of a write-only register return 0. Bits that a register's table does not
list read 0, and writes to them are ignored.

A 64-bit register is read LO first. The LO read copies the HI half of the same
value into a latch, one per domain, and a read of any HI address returns that
latch. Both halves therefore come from one instant. "Live" in the reset column
means the register shows a state rather than a stored value.

Domain 0, global (host clock)
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 18 12 12 44

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000000
     - ID
     - RO
     - 0x4A435231
     -
   * - 0x000004
     - VERSION
     - RO
     - 0x00010000
     -
   * - 0x000008
     - SOFT_RESET
     - RW
     - 0
     - 0 tx, 1 sched, 2 mem, 3 to 6 rx0 to rx3. A set bit holds that domain
       in reset.
   * - 0x00000C
     - RESET_STATUS
     - RO, bit 16 W1C
     - live, bit 16 set
     - 0 to 6 domain in reset (order as SOFT_RESET), 8 to 11 rx clock present,
       12 tx PLL lock, 13 mem PLL lock, 14 sched PLL lock, 16 MEM_LOST (sticky)
   * - 0x000010
     - BUS_ERRORS
     - RO, write clears
     - 0
     - register accesses that ended with a status other than 0. Memory
       commands are not counted.
   * - 0x000014
     - BUS_ERROR_ADDR
     - RO
     - 0
     - 23:0 address of the last of them
   * - 0x000018
     - SCRATCH
     - RW
     - 0
     -
   * - 0x000020
     - MDIO_CTRL
     - RW
     - 0
     - 4:0 register, 9:5 PHY address, 10 bus (0 for ports 0 and 1, 1 for ports
       2 and 3), 11 write, 31 start (reads 1 while busy)
   * - 0x000024
     - MDIO_DATA
     - RW
     - 0
     - 15:0 data to write, or the data read
   * - 0x000028
     - PHY_RESET
     - RW
     - 0
     - bits 0 to 3 drive ``phy_reset_n`` low
   * - 0x00002C
     - PHY_INT
     - RO
     - live
     - bits 0 to 3 ``phy_int_n`` asserted

Domain 1, tx
------------

Port registers sit at 0x101000 + 0x100 p for ports p = 0 to 3, and rewrite
profile n at 0x102000 + 0x10 n for n = 0 to 127. The 64-bit counters are cleared
by a tx reset. The profile words hold frame bytes in the order they are sent,
the first byte in bits 31:24, so PROFILE_W0 to W2 are bytes 0 to 11 of a
rewritten frame. A profile keeps its words through every reset, and a write is
refused while PORT_STATUS bit 5 of any port is set. A profile read returns the
word as written.

.. list-table::
   :header-rows: 1
   :widths: 14 18 12 12 44

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x100000
     - TIME_NOW_LO
     - RO
     - live
     - time base in ns, bits 31:0
   * - 0x100004
     - TIME_NOW_HI
     - RO
     - live
     - bits 63:32
   * - 0x100008
     - TIME_SET_LO
     - RW
     - 0
     - bits 2:0 are ignored at the load
   * - 0x10000C
     - TIME_SET_HI
     - RW
     - 0
     -
   * - 0x100010
     - TIME_CTRL
     - W bit 0, RO bit 1
     - 0x00000002
     - 0 load TIME_SET into the time base (refused while PORT_STATUS bit 5 of
       any port is set), 1 time valid
   * - port + 0x00
     - PORT_CFG
     - RW
     - 0x00000001
     - 0 gigabit (1) or 100 Mb/s (0), 8 transmit enable
   * - port + 0x04
     - PORT_STATUS
     - RO
     - live
     - 0 in-band link up, as the PHY last reported it, 1 rx clock present,
       2 paused, 3 dropping (a stream under way on the port drops until its
       next first of set, after a link drop or a tx reset), 4 speed mismatch
       (in-band link up at the speed PORT_CFG does not select), 5 speed
       locked. With the PHY up at the
       other speed, bits 0 and 4 read 1 and the port is down. The port is up
       only while bits 0 and 1 are set, bit 4 is clear and transmit is
       enabled.
   * - port + 0x08, 0x0C
     - FRAMES_SENT
     - RO 64
     - 0
     -
   * - port + 0x10, 0x14
     - BYTES_SENT
     - RO 64
     - 0
     - bytes after the SFD, FCS included
   * - port + 0x18, 0x1C
     - SHORT_GAPS
     - RO 64
     - 0
     -
   * - port + 0x20, 0x24
     - DROPPED
     - RO 64
     - 0
     - entries dropped while down or dropping
   * - port + 0x28, 0x2C
     - PAUSES
     - RO 64
     - 0
     - good pause frames received, including those of quanta 0 and those
       that replace a running pause
   * - port + 0x30, 0x34
     - LATE_DATA
     - RO 64
     - 0
     - frames held because their data was not retired
   * - port + 0x38, 0x3C
     - TAG_MISMATCH
     - RO 64
     - 0
     - frames sent with VLAN mode set or strip whose stored bytes 12 and 13
       disagree with descriptor bit 6
   * - profile + 0x0
     - PROFILE_W0
     - RW
     - none
     - destination bytes 0 to 3
   * - profile + 0x4
     - PROFILE_W1
     - RW
     - none
     - destination bytes 4 and 5, source bytes 0 and 1
   * - profile + 0x8
     - PROFILE_W2
     - RW
     - none
     - source bytes 2 to 5
   * - profile + 0xC
     - PROFILE_W3
     - RW
     - none
     - 15:0 TCI, 16 replace destination, 17 replace source

Domain 2, sched
---------------

Stream n (0 to 1,023) has its table entry at 0x200000 + 0x20 n and its state
at 0x208000 + 0x10 n. The slip registers (0x210100 to 0x211FFF) are served by
the slip loop, per port p at 0x210100 + 0x40 p. A sched reset returns all
registers here to their reset values. Clearing the stream table takes 1,024
sched cycles after the reset ends. An access to a stream's entry or state in
that time is answered when the clear is done, the other registers of the domain
answer at once, and a GO write with bit 0 alone is refused with status 3 until
the clear is done. The same holds during the sweep of a stop-all or a flush.

.. list-table::
   :header-rows: 1
   :widths: 16 18 10 12 44

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - entry + 0x00
     - CTRL
     - RW
     - 0
     - 1:0 port, 4 armed, 9:8 checksum kind (0 none, 1 UDP, 2 IPv4
       identification and UDP), 13:12 VLAN mode (0 keep, 1 set, 2 strip),
       22:16 profile, 23 profile used
   * - entry + 0x04
     - FIRST_DESC
     - RW
     - 0
     - 22:0 descriptor byte address / 16
   * - entry + 0x08
     - LOOPS
     - RW
     - 0
     - passes, 0 plays until stopped
   * - entry + 0x0C
     - START_FRAC
     - RW
     - 0
     - 15:0 fraction of the start time
   * - entry + 0x10, 0x14
     - START_LO, START_HI
     - RW
     - 0
     - start time, integer ns
   * - entry + 0x18
     - STAMP_OFFSETS
     - RW
     - 0
     - 10:0 sequence offset, 26:16 time offset
   * - entry + 0x1C
     - IP_OFFSET
     - RW
     - 0
     - 10:0
   * - state + 0x00
     - STATE
     - RO
     - 0
     - 0 active, 1 finished, 2 refused
   * - state + 0x04
     - SEQ
     - RO
     - 0
     - next sequence number
   * - state + 0x08
     - LOOPS_LEFT
     - RO
     - 0
     -
   * - 0x210000
     - GO
     - W
     - 0
     - 0 go, releases the armed streams, 1 stop all
   * - 0x210004
     - SCHED_STATUS
     - RO
     - 0
     - 0 some stream active, 1 go in progress, 2 clear in progress, 3 entries
       in flight, 4 configuration locked
   * - 0x210008
     - REFUSED
     - RO
     - 0
     - starts refused at a go, since reset, final once bit 1 of SCHED_STATUS
       is clear
   * - 0x21000C
     - DESC_WAITS
     - RO
     - 0
     - pops that waited for a descriptor
   * - 0x210010
     - GROUP_MAP
     - RW
     - 0x000000E4
     - bits 2p+1:2p group of port p
   * - 0x210014
     - IMAGE_FORMAT
     - RW
     - 1
     - 7:0 format of the loaded image, 2 when descriptor bits 6 and 7 are
       set from the stored bytes
   * - 0x210020 + 4 g
     - RATE g
     - RW
     - 0x00010000
     - 16.16 time scale of group g
   * - slip + 0x00
     - RING_LEVEL
     - RO
     - 0
     - entries written to port p's ring whose launch report has not come
       back, at most 744 (the ring's 512, the 8 that tx holds loaded and the
       entries of 28 queued reports, a run of drops counting up to 8). Markers
       are not counted.
   * - slip + 0x08, 0x0C
     - WATERMARK
     - RO 64
     - live
     - ns
   * - slip + 0x10
     - SLIP_MAX
     - RO
     - 0
     - ns
   * - slip + 0x18, 0x1C
     - SLIP_SUM
     - RO 64
     - 0
     - ns
   * - slip + 0x20
     - SLIP_COUNT
     - RO
     - 0
     - frames reported
   * - 0x211000 + 0x40 p + 4 b
     - SLIP_HIST
     - RO
     - 0
     - port p, bin b = 0 to 15

Writes to a stream entry while it is armed or active are refused, except a CTRL
write with armed clear, which disarms an armed stream and stops an active one.
SCHED_STATUS bit 3 is set while a ring write waits or any port's RING_LEVEL is
not 0. Bit 4 is set while a stream is armed or any of bits 0 to 3 is set.
GROUP_MAP, RATE and IMAGE_FORMAT writes are refused while bit 4 is set. A CTRL
write that sets bit 23 or a VLAN mode other than 0 is refused while IMAGE_FORMAT
is below 2, and one with VLAN mode 3 always. These two rules cover every CTRL
write that stores its bits, a disarm included, but not the write that stops an
active stream, whose other bits are ignored. PORT_STATUS bit 5 is
set while the tx copy of SCHED_STATUS bit 4 is set or a frame of the port is on
the wire. A PORT_CFG write that changes bit 0 is refused while it is set, and a
TIME_CTRL load while it is set on any port.
The rules are explained in :doc:`specification`, under Configuration changes
and Stopping a stream.

MEM_LOST reads 1 after power-up and after a host reset, because SDRAM holds no
image then that the host has loaded, and it is set again whenever the mem
domain is in reset. The host writes 1 to bit 16 to clear it before it loads the
image. If the bit reads 1 after the load, a mem reset has come in between and
the image must be loaded again.

Domain 3, mem
-------------

Channel c (0 for A, 1 for B) has its counters at 0x300010 + 0x20 c.

.. list-table::
   :header-rows: 1
   :widths: 16 18 10 12 44

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x300000
     - MEM_STATUS
     - RO
     - 0
     - 0 channel A ready, 1 channel B ready (power-up sequence done)
   * - channel + 0x00, 0x04
     - READ_WORDS
     - RO 64
     - 0
     -
   * - channel + 0x08, 0x0C
     - WRITE_WORDS
     - RO 64
     - 0
     -
   * - channel + 0x10, 0x14
     - ACTIVATES
     - RO 64
     - 0
     -
   * - channel + 0x18
     - REFRESHES
     - RO
     - 0
     -

Domains 4 to 7, rx0 to rx3
--------------------------

Port p is domain 4 + p, at 0x400000 + 0x100000 p. Counter i is at 0x100 + 8 i,
match rule r at 0x900 + 0x10 r and histogram bin b at 0xA00 + 8 b. The counters,
the bins and LAT_REJECTED are cleared at power-up, by SOFT_RESET bit 3 + p and by
RX_CTRL bit 0, and reads of them return status 3 during the first 256 cycles of
the clear pass. A reset caused by a stopped receive clock keeps them, and keeps
the match rules and LAT_CTRL as well (see :doc:`specification`, Counters). The
reset column gives the value after power-up.

.. list-table::
   :header-rows: 1
   :widths: 16 18 10 12 44

   * - Offset
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - RX_STATUS
     - RO
     - 0
     - from in-band status: 0 link up, 1 gigabit, 2 full duplex
   * - 0x004
     - LAT_CTRL
     - RW
     - 0
     - 10:0 time stamp offset, 19:16 match rule, 31 enable
   * - 0x008, 0x00C
     - LAT_REJECTED
     - RO 64
     - 0
     - stamped frames with negative latency or no valid time
   * - 0x010
     - RX_CTRL
     - RW
     - 0
     - 0 clear counters, bins and LAT_REJECTED (write 1, reads 1 while the
       clear pass runs, and a write of 1 during a pass starts it again)
   * - 0x014
     - RX_EVENTS
     - RO, W1C
     - 0
     - sticky: 0 link lost, 1 half duplex seen
   * - 0x100 + 8 i, + 4
     - COUNTER i
     - RO 64
     - 0
     - index table in :doc:`specification`
   * - rule + 0x0
     - MATCH_CTRL
     - RW
     - 0
     - 10:0 offset, 23:16 counter index, 24 chain, 31 enable
   * - rule + 0x4
     - MATCH_VALUE
     - RW
     - 0
     -
   * - rule + 0x8
     - MATCH_MASK
     - RW
     - 0
     -
   * - 0xA00 + 8 b, + 4
     - LAT_HIST b
     - RO 64
     - 0
     - bin b = 0 to 31


Bridge protocol
===============

The host sends commands through the FT245-style synchronous FIFO, clocked by the
bridge's CLKOUT at 60 MHz. We read while ``usb_rxf_n`` is low and write while
``usb_txe_n`` is low. The bridge drives ``usb_d`` while ``usb_oe_n`` is low, so
we drive it only after ``usb_oe_n`` has been high for a full cycle. Multi-byte
fields are little-endian. Memory data are the bytes of SDRAM in address order.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Command
     - Bytes after the command byte
     - Reply
   * - 0x01 register write
     - address 3, data 4
     - 0x81, status
   * - 0x02 register read
     - address 3
     - 0x82, status, data 4
   * - 0x03 memory write
     - byte address 4, word count N 2, data 4N
     - 0x83, status, after the last word is written
   * - 0x04 memory read
     - byte address 4, word count N 2
     - 0x84, status, data 4N
   * - any other
     - none
     - 0xFF, the byte received

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Status
     - Meaning
   * - 0
     - done
   * - 1
     - the target domain is in reset, has no clock or its link is not ready
   * - 2
     - no acknowledge within 4,096 host cycles (68.3 us)
   * - 3
     - refused by the target, or an unknown or unaligned address

A register read that does not end with status 0 returns 4 zero bytes. A memory
command always carries its 4N data bytes in both directions, whatever its
status, which keeps the byte stream in step. A memory command is refused
(status 3) when the address is not 4-aligned, N is 0 or the range passes
128 MiB. A memory write that meets a mem reset discards the remaining words and
replies with status 1. A memory read replies with status 1 when the mem domain
is in reset at its start or goes into reset before its first word, and any word
it cannot read is sent as zero.
RESET_STATUS bit 16 (MEM_LOST) tells the host that this happened.

Examples, host bytes then reply bytes:

.. list-table::
   :header-rows: 1
   :widths: 34 38 28

   * - Action
     - Host sends
     - Reply
   * - write 0x12345678 to SCRATCH
     - ``01 18 00 00 78 56 34 12``
     - ``81 00``
   * - read ID
     - ``02 00 00 00``
     - ``82 00 31 52 43 4A``
   * - read TIME_NOW_LO
     - ``02 00 00 10``
     - ``82 00`` and 4 bytes
   * - write bytes 00 to 07 at 0x1000
     - ``03 00 10 00 00 02 00 00 01 02 03 04 05 06 07``
     - ``83 00``
   * - read them back
     - ``04 00 10 00 00 02 00``
     - ``84 00 00 01 02 03 04 05 06 07``
   * - read rx2 counter 0 with rx2's clock stopped
     - ``02 00 01 60``
     - ``82 01 00 00 00 00``
   * - write CTRL of an active stream 5 (0x2000A0)
     - ``01 A0 00 20 00 00 00 00``
     - ``81 00``, the stream stops after its entries up to s = t + H
   * - unknown command 0x55
     - ``55``
     - ``FF 55``


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - A counter read while the counter increments
     - The LO read takes both halves from one instant, either just before or
       just after the increment. No increment is lost.
   * - A host write to an SDRAM line that a refill is reading
     - The order is free. A line request is served whole on its channel, and a
       read sees the line entirely before or entirely after the write. A
       frame spanning two lines can see one old and one new line. Its FCS is
       computed as it leaves and is valid, unless the FCS is kept as stored.
       The host should not rewrite the image of an armed or active stream.
   * - Two ports reading the same SDRAM line
     - Both are served and get the same data. The order is free.
   * - A memory write, then an arm of a stream whose descriptors or frames it
       wrote
     - The write's reply comes after its last word is in SDRAM, and the arm
       comes later on the register bus. The prefetch started by the arm reads
       the new data.
   * - A register write to an armed or active stream
     - Refused with status 3, except a CTRL write with armed clear, which
       disarms an armed stream and stops an active one. Its other CTRL bits
       are ignored.
   * - A stop of one stream while another of the same port plays
     - The stopped stream sends its entries with s up to L = t + H, t being
       the scheduler's time base when it takes the write, and none after. The
       other stream is not affected. A second stop keeps the first L.
   * - A stop while the stream's entries up to L wait behind a paused port
     - They are popped after the stop and still sent, in order.
   * - Arm during a go
     - The register bus carries one access at a time. The go releases the
       streams armed when the GO write reaches the scheduler. A stream armed by
       a later write waits for the next go.
   * - A second GO while the first go's streams are still being inserted
     - The second go is applied after the first, with status 0. Streams that
       the first released are not released again. Its starts are judged
       against the time base in the cycle in which its sweep starts, one sched
       cycle after the first sweep ends, and SCHED_STATUS bit 1 stays set until
       its sweep ends. A further GO written before its sweep starts is refused
       with status 3.
   * - Reading REFUSED or popping during a go
     - The GO write is answered at once. The go sweeps all 1,024 entries in
       at least 48 us (96 us with 1,024 armed streams on one port) and no
       port pops during the sweep, so REFUSED is final once SCHED_STATUS bit 1
       clears. Arming fetches a stream's first descriptors, so SDRAM must be
       loaded before CTRL is written with armed set.
   * - Stop all while streams run
     - The heaps and stream states are cleared in a sweep of 1,024 sched
       cycles (12 us). A ring entry already in the ring's write register is
       dropped.
   * - GO with both bits set
     - The stop is applied first, and nothing is released.
   * - A time-base set
     - TIME_CTRL bit 0 is refused with status 3 while PORT_STATUS bit 5 of any
       port is set, that is while any stream is armed or active, any entry has
       not been launched or dropped and reported, or a frame is on the wire.
       Otherwise the time base takes TIME_SET (bits 2:0 cleared) and time
       valid is low in every domain around the jump. A running pause ends in
       the tx cycle it would have ended in without the load. TIME_NOW reads the new time once the reply has come.
       Every port's WATERMARK reads 0 while the scheduler sees time valid low
       and then at most now + H of the new time, and at most the heap top's s
       once an insert is done, whatever it read before the load.
   * - Two ports of a group with equal s
     - Their frames leave in the same tx cycle, on the first point of both
       grids at which both may leave. If a gap or pause holds one, the other
       waits for it.
   * - A register access to a domain in reset or without clock
     - Status 1 at once when the domain's link is not ready, status 2 after
       4,096 host cycles without acknowledge. BUS_ERRORS counts it and
       BUS_ERROR_ADDR keeps its address. A write with status 1 had no effect.
       A write with status 2 may or may not have taken effect. A late
       acknowledge is discarded.
   * - An access in the first cycle after a reset ends
     - Status 1 until the crossing's link is ready again, within 1 us of the
       release. After that it is served normally.
   * - A mem reset in mid-traffic
     - All streams stop and become finished, as after a sched reset. Rings,
       launch registers, transmit buffers and pending descriptor fetches are
       emptied, and entries still queued are not sent or reported. A frame
       already on the wire completes. MEM_LOST is set, a memory command in
       progress ends as under Bridge protocol, and SDRAM content must be
       reloaded before streams are armed again.
   * - GROUP_MAP or RATE written while entries are in flight
     - Refused with status 3 while SCHED_STATUS bit 4 is set, also after the
       last stream has finished. Accepted from the first sched cycle in which
       bit 4 is clear.
   * - A PORT_CFG speed change while entries are in flight or a frame is on
       the wire
     - Refused with status 3 while PORT_STATUS bit 5 of the port is set.
       Accepted from the first tx cycle in which it is clear. The other ports
       do not lock it, except through SCHED_STATUS bit 4.
   * - A profile read or write while frames leave
     - A write is refused with status 3 while PORT_STATUS bit 5 of any port
       is set. A read, or a write that is not refused, waits until neither
       port of each profile table reads it, at most 320 tx cycles, and is
       then served.
   * - A match rule written while a frame is being received
     - The frame is judged by the old or the new rule. The order is free. The
       next frame uses the new rule. Rules and LAT_CTRL are applied when the
       rules are walked after the frame ends.
   * - A match-rule read while the rules are being walked
     - The read is answered when the walk ends, at most about 45 rx cycles
       later.
   * - A rule write in the first 24 rx cycles after an rx reset, or a counter
       read between rx cycles 256 and 288 of a clear pass
     - Answered once the port has read the reset kind (8 rx cycles) and, if
       it clears, once the clear of that memory has finished. Counter reads in
       the first 256 cycles of a clear pass are refused with status 3.
   * - RX_CTRL bit 0 written while frames arrive
     - Frames that end before the clear pass ends are not counted, frames
       that end after it are. A frame whose counts are still being written
       when the pass starts is not counted at all.
   * - The receive clock stops while frames arrive
     - The frame being received and the frames that ended in the last 128 rx
       cycles may be missing from the counters. Every earlier count is kept.
   * - RX_EVENTS written while the link drops
     - A write of 1 clears a sticky bit that was set before the write reached
       the port. A link loss seen in the same rx cycle keeps the bit set.
   * - A MDIO_CTRL or MDIO_DATA write while MDIO is busy
     - Refused with status 3.
   * - A pause received while a frame is leaving
     - The frame completes, and the pause starts at its end.
   * - Link loss while a frame is leaving
     - The frame is sent to its end, and later entries are dropped.
   * - The PHY comes up at the other speed while streams run
     - The port stays down and PORT_STATUS bit 4 is set. Entries are dropped
       and counted in DROPPED until the speeds agree.
   * - A descriptor length above 1,518 or below 60
     - Sent, as the specification's frame lengths section states. No length
       is refused.
