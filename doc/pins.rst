Pin and bank plan
=================

The tester uses 188 of the 205 user pins of the LFE5U-85F in the CABGA381 package. The board
is laid out from this plan, so it is fixed. The plan lives as a table in ``tools/pinplan.py``,
which writes ``constr/jacinth.lpf`` and the per-bank tables below (``--write``) and checks both
against the device database (``--check``).

Banks
-----

The two SDRAM channels take the 3.3 V banks around the top corners, the PHYs sit low on the
left and right sides at 2.5 V, and the bridge and the oscillator fill what is left. Bank 8 along
the bottom shares every pin with configuration and is not used.

.. table:: Bank split

   ====  ============  =====  ====  ===============================================
   Bank  Side          VCCIO  Used  Use
   ====  ============  =====  ====  ===============================================
   7     left, upper   3.3 V  32    channel A data
   0     top, left     3.3 V  27    channel A masks, address and control (24),
                                    channel B data at the right end (3)
   1     top, right    3.3 V  33    channel B data and masks
   2     right, upper  3.3 V  34    channel B address and control (20),
                                    bridge in the lower part (14)
   6     left, lower   2.5 V  32    ports 0 and 1 (30), ``clk_ref``, ``ref_in``
   3     right, lower  2.5 V  30    ports 2 and 3
   ====  ============  =====  ====  ===============================================

Every pin in banks 0, 1, 2 and 7 is used, so no spare is left in the 3.3 V banks. Bank 6 keeps
P4 (the complement of the PLL input) free, and bank 3 keeps T16, U16 and T17 free.

A memory channel takes 56 pins: 32 data, 13 address, 2 bank address, 4 masks, and the clock,
CKE, RAS_N, CAS_N and WE_N. CS_N is tied low on the board because each channel has one device.
Each channel keeps its data in one place and its address and control in another. Channel A has
its data in bank 7, in byte lanes that follow the two DQS groups of that bank, and its masks,
address and control in the left part of bank 0. Channel B has its four byte lanes (eight DQ and
the lane's mask each) in the last three pins of bank 0 and all of bank 1, and its address and
control in the upper part of bank 2, next to the top-right corner.

Clock pins
----------

The clocks that enter from pins use dedicated clock inputs. The receive clocks and the bridge
clock enter on primary clock pins (PCLK), which reach the global network without general
routing. The oscillator enters on the input of the lower-left PLL, which makes ``clk_tx``.
nextpnr puts the sched PLL in the upper-left corner and the mem PLL in the lower-right one
(``make pack`` on f3cbefe), and those two take the reference from the global network.

.. table:: Clock inputs

   ================  ====  ==============  =========
   Signal            Ball  Function        Frequency
   ================  ====  ==============  =========
   ``clk_ref``       P3    LLC_GPLL0T_IN   25 MHz
   ``usb_clk``       J20   PCLKT2_0        60 MHz
   ``rgmii_rxc[0]``  H2    PCLKT6_0        125 MHz
   ``rgmii_rxc[1]``  G2    PCLKT6_1        125 MHz
   ``rgmii_rxc[2]``  L19   PCLKT3_0        125 MHz
   ``rgmii_rxc[3]``  L20   PCLKT3_1        125 MHz
   ================  ====  ==============  =========

The receive clocks run at 25 MHz when a port links at 100 Mb/s. The LPF constrains them at
125 MHz, which covers both cases. ``ref_in`` is a reserved input for an external frequency
reference and is not used by this release. It has its pin and I/O standard, and nothing inside
the design reads it.

PHY pins
--------

In each 2.5 V bank the receive pins of both ports (clock, RX_CTL and four RXD each) sit in rows
47 to 53, in the DQS group that holds the two PCLK inputs. MDC, MDIO and the two RESET_N outputs
take the last row of that group (row 56). The transmit pins of both ports sit in the lower DQS
group (rows 83 to 92), each port's TXC among its own five signals, followed by the two INT_N
inputs. Bank 6 also uses M5 in row 77, the one bonded pin of the DQS group above, for
``rgmii_txd[0]``, and the last pins of its lower group carry ``ref_in`` and ``clk_ref``. The
check requires every RGMII pin to lie within 9 PIO rows of its own clock pin.

MDC and MDIO are shared by a PHY pair, so index 0 serves ports 0 and 1 and index 1 serves ports
2 and 3. The bridge pins fill the lower part of bank 2 with CLKOUT on ``usb_clk``.

Electrical settings
-------------------

.. table:: I/O settings

   ==================================  ========  ===========  ====
   Pins                                Standard  Drive        Slew
   ==================================  ========  ===========  ====
   SDRAM outputs and data              LVCMOS33  8 mA         fast
   Bridge outputs and data             LVCMOS33  4 mA         slow
   RGMII outputs                       LVCMOS25  default      fast
   MDC, MDIO and RESET_N               LVCMOS25  default      slow
   Inputs                              bank      none         none
   ==================================  ========  ===========  ====

Trellis can set the drive strength only on 3.3 V pins and warns on any other, so the 2.5 V
outputs carry no DRIVE setting and keep the device default.

Pull-ups are enabled on ``usb_rxf_n`` and ``usb_txe_n`` so the bridge reads as idle while the
FT245-style device is unpowered, and on ``phy_int_n`` and ``mdio``, which are open-drain on the
PHY side. The board is still expected to fit its own MDIO pull-up, because the internal one is
weak for a 2.5 MHz management clock.

I/O cells
---------

The RGMII and SDRAM pins are registered in their I/O cells, so their pin timing does not depend
on placement. The bridge, MDIO and PHY control pins use fabric registers, which leaves the
bridge's pin timing to the routed design (:doc:`budgets`). The netlist of f3cbefe holds 20
IDDRX1F and 26 ODDRX1F cells, and after packing it uses 96 IOLOGIC and 60 SIOLOGIC sites, one
for each of the 156 registered pins.

.. list-table:: I/O cells by interface
   :header-rows: 1
   :widths: 28 48 24

   * - Pins
     - Cell
     - Clock
   * - RGMII RX_CTL and RXD
     - IDDRX1F
     - the port's RXC
   * - RGMII TXC, TX_CTL and TXD
     - ODDRX1F, with TXC made as data
     - ``clk_tx``
   * - SDRAM command, address and masks
     - output register (OFS1P3BX or OFS1P3DX)
     - ``clk_mem``
   * - SDRAM DQ
     - output register, registered output enable and input register
       (IFS1P3DX) in each pad
     - ``clk_mem``
   * - SDRAM clock
     - ODDRX1F
     - ``clk_mem_shift``
   * - bridge data and control
     - fabric registers, bidirectional pads for the data
     - ``usb_clk``
   * - MDC, MDIO, RESET_N and INT_N
     - fabric logic, with MDIO read data and INT_N through two-stage
       synchronizers
     - host clock

Pins by bank
------------

The tables below are generated from the script and list each used ball with its signal.

.. generated pin tables begin

Bank 7
~~~~~~

.. table:: Bank 7 at 3.3 V, 32 pins

   ====  ============  =========  ========
   Ball  Signal        Direction  Standard
   ====  ============  =========  ========
   A4    sdr_a_dq[0]   inout      LVCMOS33
   A5    sdr_a_dq[1]   inout      LVCMOS33
   B5    sdr_a_dq[2]   inout      LVCMOS33
   C5    sdr_a_dq[3]   inout      LVCMOS33
   C4    sdr_a_dq[4]   inout      LVCMOS33
   B4    sdr_a_dq[5]   inout      LVCMOS33
   A3    sdr_a_dq[6]   inout      LVCMOS33
   B3    sdr_a_dq[7]   inout      LVCMOS33
   E4    sdr_a_dq[8]   inout      LVCMOS33
   D5    sdr_a_dq[9]   inout      LVCMOS33
   C3    sdr_a_dq[10]  inout      LVCMOS33
   D3    sdr_a_dq[11]  inout      LVCMOS33
   F4    sdr_a_dq[12]  inout      LVCMOS33
   E3    sdr_a_dq[13]  inout      LVCMOS33
   E5    sdr_a_dq[14]  inout      LVCMOS33
   F5    sdr_a_dq[15]  inout      LVCMOS33
   A2    sdr_a_dq[16]  inout      LVCMOS33
   B1    sdr_a_dq[17]  inout      LVCMOS33
   B2    sdr_a_dq[18]  inout      LVCMOS33
   C2    sdr_a_dq[19]  inout      LVCMOS33
   C1    sdr_a_dq[20]  inout      LVCMOS33
   D1    sdr_a_dq[21]  inout      LVCMOS33
   D2    sdr_a_dq[22]  inout      LVCMOS33
   E1    sdr_a_dq[23]  inout      LVCMOS33
   H4    sdr_a_dq[24]  inout      LVCMOS33
   G5    sdr_a_dq[25]  inout      LVCMOS33
   H5    sdr_a_dq[26]  inout      LVCMOS33
   H3    sdr_a_dq[27]  inout      LVCMOS33
   G3    sdr_a_dq[28]  inout      LVCMOS33
   F3    sdr_a_dq[29]  inout      LVCMOS33
   F2    sdr_a_dq[30]  inout      LVCMOS33
   E2    sdr_a_dq[31]  inout      LVCMOS33
   ====  ============  =========  ========

Bank 0
~~~~~~

.. table:: Bank 0 at 3.3 V, 27 pins

   ====  ============  =========  ========
   Ball  Signal        Direction  Standard
   ====  ============  =========  ========
   A6    sdr_a_dqm[0]  out        LVCMOS33
   B6    sdr_a_dqm[1]  out        LVCMOS33
   E6    sdr_a_dqm[2]  out        LVCMOS33
   D6    sdr_a_dqm[3]  out        LVCMOS33
   E7    sdr_a_clk     out        LVCMOS33
   D7    sdr_a_cke     out        LVCMOS33
   C6    sdr_a_ras_n   out        LVCMOS33
   C7    sdr_a_cas_n   out        LVCMOS33
   E8    sdr_a_we_n    out        LVCMOS33
   D8    sdr_a_ba[0]   out        LVCMOS33
   C8    sdr_a_ba[1]   out        LVCMOS33
   B8    sdr_a_a[0]    out        LVCMOS33
   A7    sdr_a_a[1]    out        LVCMOS33
   A8    sdr_a_a[2]    out        LVCMOS33
   D9    sdr_a_a[3]    out        LVCMOS33
   E9    sdr_a_a[4]    out        LVCMOS33
   C9    sdr_a_a[5]    out        LVCMOS33
   D10   sdr_a_a[6]    out        LVCMOS33
   E10   sdr_a_a[7]    out        LVCMOS33
   B9    sdr_a_a[8]    out        LVCMOS33
   C10   sdr_a_a[9]    out        LVCMOS33
   A9    sdr_a_a[10]   out        LVCMOS33
   B10   sdr_a_a[11]   out        LVCMOS33
   A10   sdr_a_a[12]   out        LVCMOS33
   A11   sdr_b_dq[0]   inout      LVCMOS33
   B11   sdr_b_dq[1]   inout      LVCMOS33
   C11   sdr_b_dq[2]   inout      LVCMOS33
   ====  ============  =========  ========

Bank 1
~~~~~~

.. table:: Bank 1 at 3.3 V, 33 pins

   ====  ============  =========  ========
   Ball  Signal        Direction  Standard
   ====  ============  =========  ========
   D11   sdr_b_dq[3]   inout      LVCMOS33
   E11   sdr_b_dq[4]   inout      LVCMOS33
   B12   sdr_b_dq[5]   inout      LVCMOS33
   C12   sdr_b_dq[6]   inout      LVCMOS33
   D12   sdr_b_dq[7]   inout      LVCMOS33
   E12   sdr_b_dqm[0]  out        LVCMOS33
   A12   sdr_b_dq[8]   inout      LVCMOS33
   A13   sdr_b_dq[9]   inout      LVCMOS33
   B13   sdr_b_dq[10]  inout      LVCMOS33
   C13   sdr_b_dq[11]  inout      LVCMOS33
   D13   sdr_b_dq[12]  inout      LVCMOS33
   E13   sdr_b_dq[13]  inout      LVCMOS33
   A14   sdr_b_dq[14]  inout      LVCMOS33
   C14   sdr_b_dq[15]  inout      LVCMOS33
   D14   sdr_b_dqm[1]  out        LVCMOS33
   E14   sdr_b_dq[16]  inout      LVCMOS33
   A15   sdr_b_dq[17]  inout      LVCMOS33
   B15   sdr_b_dq[18]  inout      LVCMOS33
   C15   sdr_b_dq[19]  inout      LVCMOS33
   D15   sdr_b_dq[20]  inout      LVCMOS33
   E15   sdr_b_dq[21]  inout      LVCMOS33
   A16   sdr_b_dq[22]  inout      LVCMOS33
   B16   sdr_b_dq[23]  inout      LVCMOS33
   C16   sdr_b_dqm[2]  out        LVCMOS33
   D16   sdr_b_dq[24]  inout      LVCMOS33
   B17   sdr_b_dq[25]  inout      LVCMOS33
   C17   sdr_b_dq[26]  inout      LVCMOS33
   A17   sdr_b_dq[27]  inout      LVCMOS33
   B18   sdr_b_dq[28]  inout      LVCMOS33
   A18   sdr_b_dq[29]  inout      LVCMOS33
   B19   sdr_b_dq[30]  inout      LVCMOS33
   A19   sdr_b_dq[31]  inout      LVCMOS33
   B20   sdr_b_dqm[3]  out        LVCMOS33
   ====  ============  =========  ========

Bank 2
~~~~~~

.. table:: Bank 2 at 3.3 V, 34 pins

   ====  ===========  =========  ========
   Ball  Signal       Direction  Standard
   ====  ===========  =========  ========
   C18   sdr_b_clk    out        LVCMOS33
   D17   sdr_b_cke    out        LVCMOS33
   E16   sdr_b_ras_n  out        LVCMOS33
   F16   sdr_b_cas_n  out        LVCMOS33
   D18   sdr_b_we_n   out        LVCMOS33
   E17   sdr_b_ba[0]  out        LVCMOS33
   E18   sdr_b_ba[1]  out        LVCMOS33
   F18   sdr_b_a[0]   out        LVCMOS33
   F17   sdr_b_a[1]   out        LVCMOS33
   G18   sdr_b_a[2]   out        LVCMOS33
   G16   sdr_b_a[3]   out        LVCMOS33
   H16   sdr_b_a[4]   out        LVCMOS33
   H18   sdr_b_a[5]   out        LVCMOS33
   H17   sdr_b_a[6]   out        LVCMOS33
   J17   sdr_b_a[7]   out        LVCMOS33
   J16   sdr_b_a[8]   out        LVCMOS33
   K16   sdr_b_a[9]   out        LVCMOS33
   K17   sdr_b_a[10]  out        LVCMOS33
   C20   sdr_b_a[11]  out        LVCMOS33
   D19   sdr_b_a[12]  out        LVCMOS33
   J20   usb_clk      in         LVCMOS33
   D20   usb_d[0]     inout      LVCMOS33
   E19   usb_d[1]     inout      LVCMOS33
   E20   usb_d[2]     inout      LVCMOS33
   F19   usb_d[3]     inout      LVCMOS33
   F20   usb_d[4]     inout      LVCMOS33
   G20   usb_d[5]     inout      LVCMOS33
   G19   usb_d[6]     inout      LVCMOS33
   H20   usb_d[7]     inout      LVCMOS33
   J18   usb_rxf_n    in         LVCMOS33
   K18   usb_txe_n    in         LVCMOS33
   J19   usb_rd_n     out        LVCMOS33
   K19   usb_wr_n     out        LVCMOS33
   K20   usb_oe_n     out        LVCMOS33
   ====  ===========  =========  ========

Bank 6
~~~~~~

.. table:: Bank 6 at 2.5 V, 32 pins

   ====  ===============  =========  ========
   Ball  Signal           Direction  Standard
   ====  ===============  =========  ========
   H2    rgmii_rxc[0]     in         LVCMOS25
   G2    rgmii_rxc[1]     in         LVCMOS25
   F1    rgmii_rx_ctl[0]  in         LVCMOS25
   G1    rgmii_rxd[0]     in         LVCMOS25
   J4    rgmii_rxd[1]     in         LVCMOS25
   J5    rgmii_rxd[2]     in         LVCMOS25
   J3    rgmii_rxd[3]     in         LVCMOS25
   K3    rgmii_rx_ctl[1]  in         LVCMOS25
   K2    rgmii_rxd[4]     in         LVCMOS25
   J1    rgmii_rxd[5]     in         LVCMOS25
   H1    rgmii_rxd[6]     in         LVCMOS25
   K1    rgmii_rxd[7]     in         LVCMOS25
   K4    mdc[0]           out        LVCMOS25
   K5    mdio[0]          inout      LVCMOS25
   L4    phy_reset_n[0]   out        LVCMOS25
   L5    phy_reset_n[1]   out        LVCMOS25
   P3    clk_ref          in         LVCMOS25
   M5    rgmii_txd[0]     out        LVCMOS25
   M4    rgmii_txd[1]     out        LVCMOS25
   N5    rgmii_txc[0]     out        LVCMOS25
   N4    rgmii_tx_ctl[0]  out        LVCMOS25
   P5    rgmii_txd[2]     out        LVCMOS25
   N3    rgmii_txd[3]     out        LVCMOS25
   M3    rgmii_txd[4]     out        LVCMOS25
   L3    rgmii_txd[5]     out        LVCMOS25
   L2    rgmii_txc[1]     out        LVCMOS25
   N2    rgmii_tx_ctl[1]  out        LVCMOS25
   M1    rgmii_txd[6]     out        LVCMOS25
   L1    rgmii_txd[7]     out        LVCMOS25
   N1    phy_int_n[0]     in         LVCMOS25
   P1    phy_int_n[1]     in         LVCMOS25
   P2    ref_in           in         LVCMOS25
   ====  ===============  =========  ========

Bank 3
~~~~~~

.. table:: Bank 3 at 2.5 V, 30 pins

   ====  ===============  =========  ========
   Ball  Signal           Direction  Standard
   ====  ===============  =========  ========
   L19   rgmii_rxc[2]     in         LVCMOS25
   L20   rgmii_rxc[3]     in         LVCMOS25
   M20   rgmii_rx_ctl[2]  in         LVCMOS25
   M19   rgmii_rxd[8]     in         LVCMOS25
   L16   rgmii_rxd[9]     in         LVCMOS25
   L17   rgmii_rxd[10]    in         LVCMOS25
   L18   rgmii_rxd[11]    in         LVCMOS25
   M18   rgmii_rx_ctl[3]  in         LVCMOS25
   N16   rgmii_rxd[12]    in         LVCMOS25
   M17   rgmii_rxd[13]    in         LVCMOS25
   N18   rgmii_rxd[14]    in         LVCMOS25
   P17   rgmii_rxd[15]    in         LVCMOS25
   N17   mdc[1]           out        LVCMOS25
   P16   mdio[1]          inout      LVCMOS25
   R16   phy_reset_n[2]   out        LVCMOS25
   R17   phy_reset_n[3]   out        LVCMOS25
   N19   rgmii_txd[8]     out        LVCMOS25
   N20   rgmii_txd[9]     out        LVCMOS25
   P19   rgmii_txc[2]     out        LVCMOS25
   P18   rgmii_tx_ctl[2]  out        LVCMOS25
   P20   rgmii_txd[10]    out        LVCMOS25
   R20   rgmii_txd[11]    out        LVCMOS25
   T20   rgmii_txd[12]    out        LVCMOS25
   U20   rgmii_txd[13]    out        LVCMOS25
   T19   rgmii_txc[3]     out        LVCMOS25
   R18   rgmii_tx_ctl[3]  out        LVCMOS25
   U19   rgmii_txd[14]    out        LVCMOS25
   T18   rgmii_txd[15]    out        LVCMOS25
   U18   phy_int_n[2]     in         LVCMOS25
   U17   phy_int_n[3]     in         LVCMOS25
   ====  ===============  =========  ========

.. generated pin tables end
