Budgets
=======

The budgets below are the memory bandwidth and capacity, the scheduler load, the resources and
the I/O timing of each external interface. The tables between the ``generated`` comments come
from ``tools/membudget.py``. ``--write`` refreshes them and ``--check`` fails when they no longer
match the generator, which the Python tests run.

Figures marked as assumed come from no datasheet of a chosen part. They stand until the board
parts are fixed.

.. table:: Assumed figures

   ===============================  ==========================================================
   Item                             Assumed value
   ===============================  ==========================================================
   SDRAM timing at 133.33 MHz       CAS 3, tRCD 3, tRP 3, tRC 9, tRAS 6, tWR 2 cycles,
                                    refresh every 7.8 us taking tRC
   SDRAM output                     tAC 5.4 ns at CAS 3, tOH 2.5 ns
   SDRAM input                      tIS 1.5 ns, tIH 0.8 ns
   Board trace                      0.5 ns each way for SDRAM and bridge signals
   FPGA output delay, SDRAM pins    4.0 ns from the clock edge on every pin, the SDRAM clock's
                                    included
   RGMII PHY                        adds 2.0 ns clock delay on RXC and TXC, drives receive
                                    data at least 1.2 ns before and after each RXC edge,
                                    needs 1.0 ns setup and hold on transmit data
   RGMII board and FPGA skew        0.1 ns trace mismatch, 0.5 ns between TXD and TXC outputs
   Bridge (FT245-style, 60 MHz)     data valid 7.15 ns after CLKOUT, no hold after CLKOUT,
                                    needs 8 ns setup and 0 ns hold to CLKOUT
   Oscillator                       25 MHz, 20 ppm
   ===============================  ==========================================================

Memory bandwidth
----------------

Lengths in this section are stored lengths, without the FCS, because the FCS is never read from
the SDRAM. A 64-byte frame is stored as 60 bytes, so four gigabit ports of 64-byte frames give
4 x 125 M / 84 = 5.95 M departures a second.

Every departure reads the 16-byte units that its frame covers and one 16-byte descriptor. A
frame that crosses a 64-byte line becomes one request per line, and each request goes to the
channel of its line. The image builder packs a stream's frames at 8-byte alignment, so the
generator lays out 256 frames of each length the same way and counts units and requests per
channel from them. Descriptors sit four to a line, so each channel serves half of them.

The full-length rate runs show that the controller opens a row for nearly every request (see the
measured table below), because 16 concurrent streams share four banks in each channel. We
therefore charge every request its data words plus a fixed loss, and no longer count on row
hits:

* 4 cycles per unit on the 32-bit bus;
* 3 cycles per request when neighbouring requests go to different banks, which is what the
  image builder aims at. The ACTIVATE and PRECHARGE of the next bank then run under the current
  transfer. The memory unit test of f3cbefe loses 0.5 (65 bytes) to 1.3 (1,514 bytes) cycles a
  request in this layout, so the charge of 3 is on the safe side;
* 6 cycles (tRCD + tRP) per request when every request misses in one bank. The memory unit test
  of f3cbefe loses 5.8 (65 bytes) to 6.3 (1,514 bytes) cycles a request in this layout;
* 12 cycles (tRP + tRC) per refresh, every 7.8 us.

For example, 65 stored bytes leave each port 125 M / 89 = 1.404 M times a second. Stored at a
72-byte pitch, a frame touches 5 units and always spans two lines, so each departure makes three
requests (two frame pieces and a descriptor) and reads 96 bytes. That is the worst length,
because 65 bytes is the shortest frame that needs a second line and a fifth unit. Channel B
then moves 67.9 M words a second in 8.58 M requests, which takes 50.9 % of its cycles for data,
71.4 % with the spread loss and 90.7 % with the one-bank loss.

.. generated bandwidth begin

.. table:: Channel load at four gigabit ports line rate

   ======  =====  ==  ==============  =========  ============  =====  ============  ========
   Stored  Frame  Ch  Departures M/s  Read MB/s  Requests M/s  Data   Spread banks  One bank
   ======  =====  ==  ==============  =========  ============  =====  ============  ========
   60      64     A   5.952           238        5.95          44.6%  59.2%         72.6%
   60      64     B   5.952           238        5.95          44.6%  59.2%         72.6%
   64      68     A   5.682           227        5.68          42.6%  56.6%         69.3%
   64      68     B   5.682           227        5.68          42.6%  56.6%         69.3%
   65      69     A   5.618           268        8.27          50.2%  70.0%         88.6%
   65      69     B   5.618           271        8.58          50.9%  71.4%         90.7%
   72      76     A   5.208           248        7.67          46.6%  65.0%         82.2%
   72      76     B   5.208           252        7.95          47.2%  66.2%         84.1%
   73      77     A   5.155           247        7.63          46.4%  64.7%         81.9%
   73      77     B   5.155           247        7.83          46.4%  65.2%         82.8%
   128     132    A   3.289           237        4.93          44.4%  56.7%         67.8%
   128     132    B   3.289           237        4.93          44.4%  56.7%         67.8%
   129     133    A   3.268           263        6.52          49.3%  65.2%         79.8%
   129     133    B   3.268           260        6.55          48.7%  64.6%         79.3%
   256     260    A   1.786           243        4.46          45.5%  56.7%         66.8%
   256     260    B   1.786           243        4.46          45.5%  56.7%         66.8%
   512     516    A   0.933           246        4.20          46.2%  56.8%         66.2%
   512     516    B   0.933           246        4.20          46.2%  56.8%         66.2%
   1024    1028   A   0.477           248        4.06          46.5%  56.8%         65.9%
   1024    1028   B   0.477           248        4.06          46.5%  56.8%         65.9%
   1514    1518   A   0.325           250        4.14          46.8%  57.3%         66.6%
   1514    1518   B   0.325           250        4.15          46.8%  57.3%         66.6%
   ======  =====  ==  ==============  =========  ============  =====  ============  ========

.. generated bandwidth end

The worst case of each column over every stored length from 60 to 1,514 bytes is below. The
last column is the efficiency in the sense of the specification, the share of used cycles that
carry data.

.. generated worst begin

.. table:: Worst stored lengths from 60 to 1,514 bytes

   ======================================  ======  =======  ===============  ===========  =========================
   Case                                    Stored  Channel  Share of cycles  Cycles left  Data share of used cycles
   ======================================  ======  =======  ===============  ===========  =========================
   Data transfer only                      65      B        50.9%            49.1%        100.0%
   Every request a row miss, banks spread  65      B        71.4%            28.6%        71.3%
   Every request a row miss in one bank    65      B        90.7%            9.3%         56.1%
   ======================================  ======  =======  ===============  ===========  =========================

.. generated worst end

The specification assumes 70 % efficiency, and we keep that figure as the target. Its arithmetic
still holds where it matters. Four ports at the worst length need 50.9 % of a channel's cycles
for data, so the needed bandwidth stays 19.1 % below 70 % of the peak. With the banks spread, a
channel at that length spends 71.4 % of its cycles and 71.3 % of those carry data, just above the
70 %. With every frame in one bank the efficiency drops to 56.1 % (63.3 % for 65 bytes in the
saturated memory unit test of f3cbefe, whose requests carry no descriptors), below the specification's figure, yet the
channel still has 9.3 % of its cycles left. The 70 % is therefore met only when concurrent
streams are spread over the banks, and line rate also holds without that.

Measured rate runs
------------------

The rate runs count READ words and ACTIVATEs in the controller (the READ_WORDS and ACTIVATES
registers) over a window from 501 us to the last departure. Every run below is four gigabit
ports of back-to-back frames of one stored length, four streams a port, and each matched the
model frame for frame at line rate. The figures come from commit f3cbefe, whose RTL is that of
cebe7bc, with the launch planner, the registered links and the reset copies
(``runs/2026-12-23-handoff-checks.md``). Against the runs on commit 18be0be, before those
changes (``runs/2026-12-22-rate-names-one-bank.md``), the read bandwidth is the same within
0.1 MB/s and the ACTIVATEs within 0.8 %.
``rate_69_4port_one_bank`` is ``rate_69_4port`` with the image builder's ``[layout] bank = 0``,
which places every frame in bank 0 of each channel (the descriptor tables stay where they are).

.. generated measured begin

.. table:: Rate runs against the model, per channel

   ======================  ======  ========  ==============  =========  ===============  =============  ==================  =====================  =====================
   Run                     Stored  Layout    Departures M/s  Read MB/s  Model read MB/s  ACTIVATEs M/s  Model requests M/s  ACTIVATEs per request  Model share of cycles
   ======================  ======  ========  ==============  =========  ===============  =============  ==================  =====================  =====================
   rate_64_4port           60      spread    5.952           238.1      238.1            5.956          5.952               1.00                   59.2%
   rate_68_4port           64      spread    5.682           227.2      227.3            5.690          5.682               1.00                   56.6%
   rate_69_4port           65      spread    5.618           269.6      269.7            7.559          8.427               0.90                   70.7%
   rate_69_4port_one_bank  65      one bank  5.618           269.6      269.7            7.412          8.427               0.88                   89.6%
   ======================  ======  ========  ==============  =========  ===============  =============  ==================  =====================  =====================

.. generated measured end

Read bandwidth agrees with the model within 0.1 %. ACTIVATEs come to one per request for frames
of one line and to 0.88 to 0.90 per request at 65 stored bytes, so the model's charge of a row
per request is slightly pessimistic. The one-bank run keeps line rate, as the model's 89.6 % of
cycles predicts, although every reader shares a bank. Loader writes (tWR) do not overlap
playback and are left out. The quarter second of 65 stored bytes (``rate_quarter_second_69``)
gave the same 269.7 MB/s on channel A, with 7.615 M ACTIVATEs a second on commit 8f095aa
(``runs/2026-12-22-seventh-place.md``) and 7.581 M on 2ab0bc6
(``runs/2026-12-23-release-steps.md``).

Capacity
--------

A stored frame takes its length rounded up to 8 bytes, plus its 16-byte descriptor. The
generator places both cases with the image builder's own placement, so the image bytes include
the gaps that the builder leaves for bank rotation.

.. generated capacity begin

.. table:: SDRAM capacity

   ===============================================  =========  ===============================  ===========  ==========
   Case                                             Frames     Bytes per frame with descriptor  Image bytes  Free bytes
   ===============================================  =========  ===============================  ===========  ==========
   1,514 stored bytes (1,518-byte frames)           87,000     1536                             133,631,994  585,734
   65 stored bytes, a quarter second on four ports  1,404,496  88                               123,605,401  10,612,327
   ===============================================  =========  ===============================  ===========  ==========

.. generated capacity end

A quarter second of 65 stored bytes (69-byte frames) on four gigabit ports is 4 x 0.25 s x
1.404 M/s frames, and it would not fit with 16-byte alignment (96 bytes each). The case of
1,514 stored bytes leaves about half a megabyte.

Scheduler load
--------------

With the lookahead rule a port's heap pops only keys within 100 us of the time base, so every
departure costs exactly one replace-top and no entry is parked. The heap pipeline accepts one
operation every four sched cycles.

.. generated heap begin

.. table:: Scheduler load

   ========================================================  ==========
   Figure                                                    Value
   ========================================================  ==========
   Departures, four ports of 64-byte frames                  5.95 M/s
   Heap operations per departure (replace-top)               1
   Heap pipeline capacity, one operation per 4 sched cycles  21.25 M/s
   Heap pipeline load                                        28%
   Descriptor fetches per departure, sets of three or more   1
   Ring entries within the 100 us lookahead, one port        149 of 512
   ========================================================  ==========

.. generated heap end

Gap accuracy and the oscillator
-------------------------------

The time base counts the 25 MHz oscillator, so every gap is exact in time-base units and the
16 ns bound (160 ns at 100 Mb/s) is checked in those units. In absolute time a gap G is off by
up to G x 20 ppm. Gaps up to 800 us stay within 16 ns, and a 1 ms gap can be 20 ns long or
short. No rate factor can correct this, because the error belongs to the instrument's own clock.
The ``ref_in`` pin is reserved for an external frequency reference in a later release.

Resources
---------

The plan columns are the specification's table. The estimates come from the memory sizes of the
stored formats and the widths of the main datapaths. The measured figures follow in the next
table, by RTL unit, because the launch planner and the registered links have no row of their own
in the plan.

.. generated resources begin

.. table:: Resources per unit (all instances), planned and estimated

   ===============================================  =====  ========  ========  ========  ========  =========  =========
   Unit                                             Count  LUT plan  LUT est.  EBR plan  EBR est.  Mult plan  Mult est.
   ===============================================  =====  ========  ========  ========  ========  =========  =========
   MAC with RGMII, FIFOs, counters                  4      8,000     6,400     8         8         0          0
   Transmit buffer and stamper                      4      10,000    8,800     32        32        0          0
   Descriptor ring and refill DMA                   4      4,800     4,400     32        24        0          0
   Heap scheduler, slip correction, rate scaling    1      5,500     7,000     16        40        8          6
   Receive classifier, counters, latency histogram  4      16,000    16,000    32        32        0          0
   SDRAM controllers and arbiter                    2      3,000     3,200     8         4         0          0
   Host bridge, register bus, loader, time base     1      3,000     3,000     4         2         0          0
   Total                                                   50,300    48,800    132       142       8          6
   ===============================================  =====  ========  ========  ========  ========  =========  =========

.. generated resources end

.. generated basis begin

.. table:: Basis of the estimates

   ===============================================  ========================================================================
   Unit                                             Basis
   ===============================================  ========================================================================
   MAC with RGMII, FIFOs, counters                  receive FIFO 2 EBR per port, CRC-32 both ways, pause and link logic
   Transmit buffer and stamper                      16 KiB buffer per port (8 EBR), checksum and CRC fix-up on a byte stream
   Descriptor ring and refill DMA                   512 x 184-bit ring per port, 6 EBR wide at 512 x 36
   Heap scheduler, slip correction, rate scaling    stream table 19 EBR, four heaps 21 EBR, 48 x 32 multiply in six 18 x 18
   Receive classifier, counters, latency histogram  256 x 64-bit counters 2 EBR per port, match rules and histogram
   SDRAM controllers and arbiter                    crossing FIFOs in EBR for descriptor returns and the loader
   Host bridge, register bus, loader, time base     loader FIFOs, 61-bit time base and its Gray crossings
   ===============================================  ========================================================================

.. generated basis end

The synthesis of f3cbefe (``flow/synth.sh``) gives the figures below, counted by RTL unit with
``tools/cell_groups.py`` and, for block RAM and multipliers, from the netlist's cells. yosys names
some cells after a net of a neighbouring unit, so the split between units is close but not exact.
After packing (``make pack``) the design takes 61,642 of the 83,640 LUT cells (73 %), 52,147
flip-flops, 181 of the 208 EBR, 6 multipliers and 188 I/O.

.. table:: Cells by unit, synthesis of f3cbefe

   ===================================================  ======  =====  ======  =======  ===  ====
   Unit                                                 LUT4    CCU2C  FF      LUT RAM  EBR  Mult
   ===================================================  ======  =====  ======  =======  ===  ====
   Launch planner                                       7,764   2,775  10,139  468      8    0
   Transmit ports (four)                                5,844   1,054  11,525  200      56   0
   Rest of ``tx_top`` (time base, registers, links)     408     122    2,502   32       0    0
   Scheduler                                            6,716   1,632  7,794   115      80   6
   Slip loop                                            1,753   387    1,544   101      21   0
   Memory unit                                          5,420   494    5,717   357      0    0
   Receive ports (four)                                 5,281   880    8,332   112      16   0
   Host                                                 976     73     2,971   4        0    0
   Time-base synchronizers (five)                       584     0      1,526   0        0    0
   Clocks, resets and level synchronizers               384     55     335     0        0    0
   Total                                                35,130  7,472  52,385  1,389    181  6
   ===================================================  ======  =====  ======  =======  ===  ====

The scheduler takes 80 EBR against 16 planned and about 40 estimated. Its four heaps take 46
(levels 4 to 10), and the stream table with its descriptor, state, fraction and stop tables 34.
The slip loop adds 21 (four snoop FIFOs of 1,024 entries and its histogram) and the launch
planner 8, neither of which the plan has. That leaves 27 of the device's 208 EBR.

I/O timing
----------

nextpnr does not time paths against external parts, so each budget below ends in what is left
for the FPGA's own delays. Those delays must be read from the routed design (clock insertion
to the I/O registers and pin-to-register delays) and compared with the figures here.

RGMII transmit data and TXC leave the ODDRX1F cells on the same clock edge. The PHY delays TXC
by 2 ns, so the data has 2 ns on either side of the capture edge less skew and the PHY's own
setup or hold. At 100 Mb/s the half period is 20 ns, so only the setup side stays tight.

RGMII receive data arrives with RXC already delayed by the PHY, so the data is valid 1.2 ns
either side of each RXC edge at the PHY pins. RXC reaches the IDDRX1F cells through a PCLK pin
and the clock network, which adds more delay than the data path sees. That offset must stay
inside the receive window at 1000 Mb/s, so the data inputs may need a DELAYG that matches the
measured clock insertion. The RTL has no delay cell on them yet. At 100 Mb/s the window after the edge is wide enough for any
insertion delay.

For the SDRAM read, the data at the FPGA pins is valid from 6.4 ns to 11.0 ns after the SDRAM
clock edge at the pins (trace, tAC and trace, then the next edge plus tOH and both traces). We
shift the SDRAM clock ahead of ``clk_mem`` at the pins by half the difference between the two
sides, which centres that window on the next ``clk_mem`` edge. The command and write budget
uses the same shift, and its upper limit is the one that matters.

The design makes the shift with the mem PLL. ``clk_mem_shift`` lags ``clk_mem`` by 2.25 ns
(CLKOS one and a half VCO cycles after CLKOP), and its ODDRX1F drives the SDRAM clock pin. With
the assumed 4 ns output delay on that pin and on the command and data pins alike, the SDRAM clock
reaches its pin 6.25 ns after a ``clk_mem`` edge, 1.25 ns ahead of the next one, against the
1.20 ns that centres the window. The controller captures a read word on the fourth ``clk_mem``
edge after its READ leaves the I/O register (``rtl/mem/sdram_ctrl.sv``). The rows "as built"
below give the margins of that choice. They hold only while the clock pin and the command pins
have equal output delays, which no routed report has yet confirmed.

The bridge drives read data within 7.15 ns of CLKOUT, and hold is the risk on that path. The
bridge may change data right after CLKOUT, so the FPGA's data path from pin to register must not
be shorter than the clock path from the PCLKT2_0 pin. Write outputs must reach the bridge pins
early enough to leave its 8 ns setup before the next edge. The bridge pins go to fabric
registers, not I/O registers, so both paths depend on placement.

.. generated io begin

.. table:: I/O timing budgets

   =======================  ===========================================  =====
   Interface                Figure                                       ns
   =======================  ===========================================  =====
   RGMII 1000 transmit      setup at PHY                                 0.40
   RGMII 1000 transmit      hold at PHY                                  0.40
   RGMII 1000 receive       window before RXC edge at FPGA pins          1.10
   RGMII 1000 receive       window after RXC edge at FPGA pins           1.10
   RGMII 100 transmit       setup at PHY                                 0.40
   RGMII 100 transmit       hold at PHY                                  16.40
   RGMII 100 receive        window before RXC edge at FPGA pins          1.10
   RGMII 100 receive        window after RXC edge at FPGA pins           17.10
   SDRAM read               SDRAM clock shift at the pins                -1.20
   SDRAM read               setup left for the FPGA input register       2.30
   SDRAM read               hold left for the FPGA input register        2.30
   SDRAM command and write  largest clk_mem to pin delay                 4.80
   SDRAM command and write  smallest clk_mem to pin delay                -0.40
   SDRAM as built           SDRAM clock shift at the pins                -1.25
   SDRAM as built           read setup left for the FPGA input register  2.35
   SDRAM as built           read hold left for the FPGA input register   2.25
   SDRAM as built           command setup margin at the SDRAM            0.75
   SDRAM as built           command hold margin at the SDRAM             4.45
   Bridge read              setup left after data valid                  9.52
   Bridge read              hold left after CLKOUT                       0.00
   Bridge write             largest CLKOUT pin to output pin delay       7.67
   Bridge write             smallest CLKOUT pin to output pin delay      -1.00
   =======================  ===========================================  =====

.. generated io end
