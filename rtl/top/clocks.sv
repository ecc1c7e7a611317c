// Clock generation and the clocks taken straight from pins
module clocks
  import jcr_pkg::*;
(
  input  logic       clk_ref,
  input  logic       usb_clk,
  input  logic [3:0] rgmii_rxc,

  output logic       clk_tx,
  output logic       clk_mem,
  output logic       clk_mem_shift,
  output logic       clk_sched,
  output logic       clk_host,
  output logic       clk_rx [NUM_PORTS],
  output logic [2:0] pll_locked
);

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_rx
    assign clk_rx[p] = rgmii_rxc[p];
  end

`ifdef SYNTHESIS
  // nextpnr gives a global that also reaches block RAM or PLL inputs only from
  // the first eight, and takes them in reverse order of promotion, so the two
  // clocks that reach flip-flops and I/O registers alone would use two of those
  // eight and leave clk_tx and clk_sched on fabric routing. Explicit buffers on
  // these two are routed after every promoted clock, on the upper eight.
  DCCA host_buffer (.CLKI(usb_clk), .CE(1'b1), .CLKO(clk_host));

  // tx: 25 x 5 / 1 = 125 MHz, VCO 625 MHz
  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(5), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(5), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0),
    .OUTDIVIDER_MUXA("DIVA"), .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"),
    .STDBY_ENABLE("DISABLED"), .DPHASE_SOURCE("DISABLED")
  ) pll_tx (
    .CLKI(clk_ref), .CLKFB(clk_tx), .CLKOP(clk_tx), .LOCK(pll_locked[0]),
    .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1),
    .PHASESTEP(1'b1), .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0),
    .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOS(), .CLKOS2(), .CLKOS3(), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  logic mem_shift_pll;

  // mem: 25 x 16 / 3 = 133.33 MHz, VCO 666.7 MHz
  // CLKOS lags CLKOP by 2.25 ns (108 degrees, one VCO cycle and 4/8 of one),
  // the lag sdram_ctrl derives its read capture edge from. The SDRAM clock
  // leaves an ODDRX1F while commands leave output registers on CLKOP, so a part
  // samples a command 2.25 ns after it changes if both pin delays are equal
  // (0.75 ns over the assumed 1.5 ns setup) and 5.75 ns after it changes
  // if the clock pin is 4 ns faster, as the top-level testbench models it.
  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV(3), .CLKFB_DIV(16), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(5), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(5), .CLKOS_CPHASE(3), .CLKOS_FPHASE(4),
    .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"), .PLLRST_ENA("DISABLED"),
    .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"), .DPHASE_SOURCE("DISABLED")
  ) pll_mem (
    .CLKI(clk_ref), .CLKFB(clk_mem), .CLKOP(clk_mem), .CLKOS(mem_shift_pll), .LOCK(pll_locked[1]),
    .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1),
    .PHASESTEP(1'b1), .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0),
    .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOS2(), .CLKOS3(), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  DCCA mem_shift_buffer (.CLKI(mem_shift_pll), .CE(1'b1), .CLKO(clk_mem_shift));

  // sched: 25 x 17 / 5 = 85 MHz, VCO 510 MHz
  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV(5), .CLKFB_DIV(17), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(6), .CLKOP_CPHASE(3), .CLKOP_FPHASE(0),
    .OUTDIVIDER_MUXA("DIVA"), .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"),
    .STDBY_ENABLE("DISABLED"), .DPHASE_SOURCE("DISABLED")
  ) pll_sched (
    .CLKI(clk_ref), .CLKFB(clk_sched), .CLKOP(clk_sched), .LOCK(pll_locked[2]),
    .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1),
    .PHASESTEP(1'b1), .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0),
    .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOS(), .CLKOS2(), .CLKOS3(), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );
`else
  assign clk_host = usb_clk;

  // Simulation stands in for the PLLs with free-running clocks of the same
  // frequency and phase that lock after 100 reference cycles.
  logic       tx_model, mem_model, mem_shift_model, sched_model;
  logic [6:0] lock_count;

  initial begin
    tx_model        = 1'b0;
    mem_model       = 1'b0;
    mem_shift_model = 1'b0;
    sched_model     = 1'b0;
    lock_count      = '0;
  end

  always #4000ps tx_model = ~tx_model;
  always #3750ps mem_model = ~mem_model;
  always #5882ps sched_model = ~sched_model;

  initial begin
    #2250ps;
    forever #3750ps mem_shift_model = ~mem_shift_model;
  end

  always @(posedge clk_ref) begin
    if (lock_count != 7'd100) lock_count <= lock_count + 1'b1;
  end

  assign clk_tx        = tx_model;
  assign clk_mem       = mem_model;
  assign clk_mem_shift = mem_shift_model;
  assign clk_sched     = sched_model;
  assign pll_locked    = {3{lock_count == 7'd100}};
`endif

endmodule
